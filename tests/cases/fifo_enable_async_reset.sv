// Register queues with a reset in their write enable

module fifo_enable_async_reset (
    input  logic       write_clk,
    input  logic       write_rst_n,
    input  logic       read_clk,
    input  logic       read_rst_n,
    input  logic [2:0] push,
    input  logic [7:0] push_data,
    output logic [2:0] pop_valid,
    input  logic [2:0] pop,
    output logic [7:0] pop_data [3]
);

    logic write_reset;
    logic write_hold;
    logic read_reset;

    l2p_reset_sync u_write_reset_sync (
        .clk      (write_clk),
        .rst_n_in (write_rst_n),
        .reset    (write_reset)
    );

    l2p_reset_sync u_read_reset_sync (
        .clk      (read_clk),
        .rst_n_in (read_rst_n),
        .reset    (read_reset)
    );

    // Copy the write side's reset on a write clock edge
    always_ff @(posedge write_clk) begin
        write_hold <= write_reset;
    end

    // Gate the push with the synchronizer's output, asserted without a clock
    l2p_async_fifo #(.WIDTH(8)) u_synchronizer_gated (
        .write_clk   (write_clk),
        .write_reset (write_hold),
        .write_valid (push[0] && !write_reset),
        .write_ready (),
        .write_data  (push_data),
        .read_clk    (read_clk),
        .read_reset  (read_reset),
        .read_valid  (pop_valid[0]),
        .read_ready  (pop[0]),
        .read_data   (pop_data[0])
    );

    // Gate the push with the reset input itself
    l2p_async_fifo #(.WIDTH(8)) u_input_gated (
        .write_clk   (write_clk),
        .write_reset (write_hold),
        .write_valid (push[1] && write_rst_n),
        .write_ready (),
        .write_data  (push_data),
        .read_clk    (read_clk),
        .read_reset  (read_reset),
        .read_valid  (pop_valid[1]),
        .read_ready  (pop[1]),
        .read_data   (pop_data[1])
    );

    // Gate the push with the copy, which the check must pass
    l2p_async_fifo #(.WIDTH(8)) u_copy_gated (
        .write_clk   (write_clk),
        .write_reset (write_hold),
        .write_valid (push[2] && !write_hold),
        .write_ready (),
        .write_data  (push_data),
        .read_clk    (read_clk),
        .read_reset  (read_reset),
        .read_valid  (pop_valid[2]),
        .read_ready  (pop[2]),
        .read_data   (pop_data[2])
    );

endmodule
