// Simulation model of fakeregfile_128x64

module fakeregfile_128x64 (
    input  logic         rclk,
    input  logic         ren_in,
    input  logic [6:0]   raddr_in,
    output logic [63:0]  rdata_out,
    input  logic         wclk,
    input  logic         wen_in,
    input  logic [6:0]   waddr_in,
    input  logic [63:0]  wdata_in,
    input  logic [63:0]  wmask_in
);

    logic [63:0] mem [128];

    // Write the bits whose mask bit is high
    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Return unknown data for a read of the word written at the same edge,
    // because the macro does not define it. Both clocks share one edge here.
    always @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && waddr_in == raddr_in) begin
                rdata_out <= 'x;
            end else begin
                rdata_out <= mem[raddr_in];
            end
        end
    end

endmodule
