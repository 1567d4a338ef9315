// Core reset sequencing

module l2p_reset_control (
    input  logic core_clk,
    input  logic core_rst_n,
    input  logic axi_rst_n,
    output logic axi_reset,
    output logic quiesce,
    input  logic quiesce_done,
    output logic core_reset,
    output logic ports_closed
);

    localparam int LIMIT = 4096;

    logic        core_request_n;
    logic        core_request;
    logic        core_hold;
    logic        reset_request;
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

    // Keep the request until the core reset has been applied
    // The hold follows the request a cycle late and lasts through the core reset, so a core_rst_n pulse
    // that ends before the quiesce does still resets the core.
    always_ff @(posedge core_clk) begin
        core_hold <= reset_request;
    end

    assign reset_request = core_request || core_hold && !quiesce_over;

    // Count the quiesce
    always_ff @(posedge core_clk) begin
        if (!quiesce) begin
            quiesce_cycles <= '0;
        end else begin
            quiesce_cycles <= quiesce_cycles + 12'd1;
        end
    end

    // End the quiesce when the manager is idle, and hold the core reset until the request ends
    always_ff @(posedge core_clk) begin
        if (!reset_request) begin
            quiesce_over <= 1'b0;
        end else if (axi_reset || quiesce_done || quiesce_cycles == 12'(LIMIT - 1)) begin
            quiesce_over <= 1'b1;
        end
    end

    assign quiesce = reset_request && !quiesce_over && !axi_reset;
    assign core_reset = axi_reset || quiesce_over;

    // Close the request ports from the start of the quiesce through the core reset
    // The quiesce ends in the cycle in which the core reset rises, and core_ready falls only at the end
    // of that cycle. The hold covers it, from flip-flops alone, to keep the port readies short.
    assign ports_closed = core_request || core_hold || axi_reset;

endmodule
