// Map-update journal

module l2p_journal (
    input  logic         clk,
    input  logic         reset,
    input  logic         rec_valid,
    input  logic [63:0]  rec_data,
    output logic [2:0]   released,
    input  logic [39:5]  base,
    input  logic [15:0]  beats,
    input  logic         restart,
    input  logic [15:0]  read_ptr,
    output logic [15:0]  write_ptr,
    output logic         full,
    input  logic         flush_req,
    output logic         flush_busy,
    output logic         wr_req_valid,
    input  logic         wr_req_ready,
    output logic [39:0]  wr_req_addr,
    output logic [255:0] wr_req_data,
    output logic [31:0]  wr_req_strb,
    output logic [3:0]   wr_req_cookie,
    input  logic         wr_done_valid,
    input  logic [3:0]   wr_done_cookie,
    input  logic         wr_done_failed,
    output logic         failed
);

    localparam int RAM_RECORDS = 128;
    localparam int WINDOW = 8;

    // Gather register
    logic [63:0]  gather [4];
    logic [63:0]  gather_next [4];
    logic [2:0]   gather_count;
    logic [2:0]   gather_kept;
    logic         gather_enable;

    // Record RAM
    logic [6:0]   ram_head;
    logic [6:0]   ram_tail;
    logic [7:0]   ram_count;
    logic         ram_write;
    logic         ram_read;
    logic [63:0]  ram_rdata;

    // Beat register
    logic [63:0]  beat [4];
    logic         beat_valid;
    logic         beat_loading;
    logic         beat_free;
    logic         beat_enable;
    logic [2:0]   load_target;
    logic [2:0]   load_issued;
    logic         land_valid;
    logic [1:0]   land_slot;
    logic         load_start;
    logic         bypass;

    // Beats in DRAM
    logic [15:0]  sent_ptr;
    logic [15:0]  sent_ptr_next;
    logic [15:0]  write_ptr_next;
    logic [3:0]   sent_seq;
    logic [3:0]   write_seq;
    logic [3:0]   in_flight;
    logic [3:0]   unanswered;
    logic [WINDOW-1:0] beat_done;
    logic         send;
    logic         retire;
    logic         answer;

    // Move a whole group to the beat register while the RAM is empty, and
    // otherwise put records into the RAM one at a time, oldest first
    assign beat_free = !beat_valid && !beat_loading;
    assign bypass = beat_free && ram_count == '0 && (gather_count == 3'd4 || flush_busy && gather_count != '0);
    assign ram_write = gather_count != '0 && !bypass && ram_count != 8'(RAM_RECORDS) && (ram_count != '0 || gather_count == 3'd4);
    assign load_start = beat_free && !bypass && (ram_count >= 8'd4 || flush_busy && ram_count != '0 && gather_count == '0);
    assign ram_read = beat_loading && load_issued != load_target && !ram_write;

    // Gather records
    always_comb begin
        gather_next = gather;
        gather_kept = gather_count;
        if (bypass) begin
            gather_kept = '0;
        end else if (ram_write) begin
            gather_next[0] = gather[1];
            gather_next[1] = gather[2];
            gather_next[2] = gather[3];
            gather_kept = gather_count - 3'd1;
        end
        if (rec_valid) begin
            gather_next[gather_kept[1:0]] = rec_data;
        end
    end

    assign gather_enable = rec_valid || ram_write;

    always_ff @(posedge clk) begin
        if (gather_enable) begin
            gather <= gather_next;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            gather_count <= '0;
        end else begin
            gather_count <= gather_kept + 3'(rec_valid);
        end
    end

    // Record RAM as a FIFO
    l2p_sram_128x64 u_ram (
        .clk   (clk),
        .ce    (ram_write || ram_read),
        .we    (ram_write),
        .addr  (ram_write ? ram_tail : ram_head),
        .wdata (gather[0]),
        .rdata (ram_rdata)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            ram_head <= '0;
            ram_tail <= '0;
            ram_count <= '0;
        end else begin
            if (ram_write) begin
                ram_tail <= ram_tail + 7'd1;
            end
            if (ram_read) begin
                ram_head <= ram_head + 7'd1;
            end
            ram_count <= ram_count + 8'(ram_write) - 8'(ram_read);
        end
    end

    // Load the beat register from the RAM, padding a short group with zeros
    always_ff @(posedge clk) begin
        if (reset) begin
            beat_loading <= 1'b0;
            load_target <= '0;
            load_issued <= '0;
            land_valid <= 1'b0;
        end else begin
            land_valid <= ram_read;
            if (load_start) begin
                beat_loading <= 1'b1;
                load_target <= ram_count >= 8'd4 ? 3'd4 : ram_count[2:0];
                load_issued <= '0;
            end else if (ram_read) begin
                load_issued <= load_issued + 3'd1;
            end else if (beat_loading && load_issued == load_target && !land_valid) begin
                beat_loading <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        land_slot <= load_issued[1:0];
    end

    assign beat_enable = bypass || load_start || land_valid;

    always_ff @(posedge clk) begin
        if (beat_enable) begin
            for (int i = 0; i < 4; i++) begin
                if (bypass) begin
                    beat[i] <= 3'(i) < gather_count ? gather[i] : '0;
                end else if (load_start) begin
                    beat[i] <= '0;
                end else if (land_valid && land_slot == 2'(i)) begin
                    beat[i] <= ram_rdata;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            beat_valid <= 1'b0;
        end else if (bypass || beat_loading && load_issued == load_target && !ram_read && !land_valid) begin
            beat_valid <= 1'b1;
        end else if (send) begin
            beat_valid <= 1'b0;
        end
    end

    // Give back the room of records that left the gather register or the RAM
    always_ff @(posedge clk) begin
        if (reset) begin
            released <= '0;
        end else if (bypass) begin
            released <= gather_count;
        end else begin
            released <= 3'(ram_read);
        end
    end

    // Send a beat while the DRAM buffer has room and the window is open
    assign sent_ptr_next = sent_ptr + 16'd1 == beats ? '0 : sent_ptr + 16'd1;
    assign write_ptr_next = write_ptr + 16'd1 == beats ? '0 : write_ptr + 16'd1;
    assign in_flight = sent_seq - write_seq;
    assign wr_req_valid = beat_valid && sent_ptr_next != read_ptr && in_flight != 4'(WINDOW);
    assign send = wr_req_valid && wr_req_ready;
    assign wr_req_addr = {base + 35'(sent_ptr), 5'b00000};
    assign wr_req_data = {beat[3], beat[2], beat[1], beat[0]};
    assign wr_req_strb = '1;
    assign wr_req_cookie = sent_seq;

    always_ff @(posedge clk) begin
        if (reset) begin
            sent_seq <= '0;
        end else if (send) begin
            sent_seq <= sent_seq + 4'd1;
        end
    end

    // Start again at beat 0 when the buffer moves or changes size
    always_ff @(posedge clk) begin
        if (reset || restart) begin
            sent_ptr <= '0;
        end else if (send) begin
            sent_ptr <= sent_ptr_next;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            full <= 1'b0;
        end else begin
            full <= sent_ptr_next == read_ptr;
        end
    end

    // Move the write pointer over answered beats in order
    assign answer = wr_done_valid;
    assign retire = beat_done[write_seq[2:0]];

    always_ff @(posedge clk) begin
        if (reset) begin
            beat_done <= '0;
        end else begin
            for (int i = 0; i < WINDOW; i++) begin
                if (answer && !wr_done_failed && wr_done_cookie[2:0] == 3'(i)) begin
                    beat_done[i] <= 1'b1;
                end else if (retire && write_seq[2:0] == 3'(i)) begin
                    beat_done[i] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_seq <= '0;
        end else if (retire) begin
            write_seq <= write_seq + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset || restart) begin
            write_ptr <= '0;
        end else if (retire) begin
            write_ptr <= write_ptr_next;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            unanswered <= '0;
        end else begin
            unanswered <= unanswered + 4'(send) - 4'(answer);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            failed <= 1'b0;
        end else begin
            failed <= answer && wr_done_failed;
        end
    end

    // Flush until everything held is written and answered
    always_ff @(posedge clk) begin
        if (reset) begin
            flush_busy <= 1'b0;
        end else if (flush_req) begin
            flush_busy <= 1'b1;
        end else if (gather_count == '0 && ram_count == '0 && beat_free && unanswered == '0) begin
            flush_busy <= 1'b0;
        end
    end

    // Hold the checks off until the first reset
    // The start value is for simulation. Only the assertions read the flag, so synthesis removes it.
    logic before_reset = 1'b1;

    always_ff @(posedge clk) begin
        if (reset) begin
            before_reset <= 1'b0;
        end
    end

    // Keep the window, the RAM and the answers in range
    window_in_range: assert property (@(posedge clk) disable iff (reset || before_reset)
        in_flight <= 4'(WINDOW));
    ram_in_range: assert property (@(posedge clk) disable iff (reset || before_reset)
        ram_count <= 8'(RAM_RECORDS));
    answers_expected: assert property (@(posedge clk) disable iff (reset || before_reset)
        !answer || unanswered != '0 && wr_done_cookie - write_seq < 4'(WINDOW));
    gather_room: assert property (@(posedge clk) disable iff (reset || before_reset)
        !rec_valid || gather_kept != 3'd4);

endmodule
