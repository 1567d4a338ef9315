// Asynchronous FIFO

module l2p_async_fifo #(
    parameter int WIDTH = 8
) (
    input  logic             write_clk,
    input  logic             write_reset,
    input  logic             write_valid,
    output logic             write_ready,
    input  logic [WIDTH-1:0] write_data,
    input  logic             read_clk,
    input  logic             read_reset,
    output logic             read_valid,
    input  logic             read_ready,
    output logic [WIDTH-1:0] read_data
);

    logic [WIDTH-1:0] words [4];

    logic [2:0] write_binary;
    logic [2:0] write_gray;
    logic [2:0] write_binary_next;
    logic [2:0] read_gray_synced;
    logic       write_full;
    logic       write_push;

    logic [2:0] read_binary;
    logic [2:0] read_gray;
    logic [2:0] read_binary_next;
    logic [2:0] write_gray_synced;
    logic       read_empty;
    logic       read_pop;

    // Write side
    assign write_full = write_gray == {~read_gray_synced[2:1], read_gray_synced[0]};
    assign write_ready = !write_full && !write_reset;
    assign write_push = write_valid && write_ready;
    assign write_binary_next = write_binary + 3'd1;

    always_ff @(posedge write_clk) begin
        if (write_reset) begin
            write_binary <= '0;
            write_gray <= '0;
        end else if (write_push) begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    always_ff @(posedge write_clk) begin
        if (write_push) begin
            words[write_binary[1:0]] <= write_data;
        end
    end

    l2p_sync #(.WIDTH(3)) u_read_pointer_sync (
        .clk   (write_clk),
        .reset (write_reset),
        .d     (read_gray),
        .q     (read_gray_synced)
    );

    // Read side
    assign read_empty = read_gray == write_gray_synced;
    assign read_valid = !read_empty && !read_reset;
    assign read_pop = read_valid && read_ready;
    assign read_binary_next = read_binary + 3'd1;
    assign read_data = words[read_binary[1:0]];

    always_ff @(posedge read_clk) begin
        if (read_reset) begin
            read_binary <= '0;
            read_gray <= '0;
        end else if (read_pop) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    l2p_sync #(.WIDTH(3)) u_write_pointer_sync (
        .clk   (read_clk),
        .reset (read_reset),
        .d     (write_gray),
        .q     (write_gray_synced)
    );

endmodule
