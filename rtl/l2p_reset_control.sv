// Core reset sequencing

module l2p_reset_control (
    input  logic core_clk,
    input  logic core_rst_n,
    input  logic axi_rst_n,
    output logic axi_reset,
    output logic quiesce,
    input  logic quiesce_done,
    output logic core_reset
);

    localparam int LIMIT = 4096;

    logic        core_request_n;
    logic        core_request;
    logic        quiesce_over;
    logic [11:0] quiesce_cycles;

    // Synchronize the interconnect reset, asserted without a clock
    l2p_reset_sync u_axi_reset_sync (
        .clk      (core_clk),
        .rst_n_in (axi_rst_n),
        .reset    (axi_reset)
    );

    // Synchronize the core reset request. It asserts on a clock edge
    // because it starts the quiesce, which must look the same to every
    // register of the AXI manager.
    l2p_sync #(.WIDTH(1)) u_core_request_sync (
        .clk   (core_clk),
        .reset (1'b0),
        .d     (core_rst_n),
        .q     (core_request_n)
    );

    assign core_request = !core_request_n;

    // Count the quiesce and end it when the manager is idle
    always_ff @(posedge core_clk) begin
        if (!quiesce) begin
            quiesce_cycles <= '0;
        end else begin
            quiesce_cycles <= quiesce_cycles + 12'd1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_request) begin
            quiesce_over <= 1'b0;
        end else if (axi_reset || quiesce_done || quiesce_cycles == 12'(LIMIT - 1)) begin
            quiesce_over <= 1'b1;
        end
    end

    assign quiesce = core_request && !quiesce_over && !axi_reset;
    assign core_reset = axi_reset || quiesce_over;

endmodule
