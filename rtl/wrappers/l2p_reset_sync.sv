// Reset synchronizer

module l2p_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    output logic reset
);

    logic [2:0] stages;

    // Assert at once, release on the third edge
    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stages <= 3'b111;
        end else begin
            stages <= {stages[1:0], 1'b0};
        end
    end

    assign reset = stages[2];

endmodule
