// Open pages and header records

module l2p_packer
    import l2p_pkg::*;
(
    input  logic              clk,
    input  logic              reset,

    // Commit at the head of its port, placed in I1
    input  logic [2:0]        commit_stream,
    input  logic [7:0]        commit_size,
    input  logic [31:0]       commit_lba,
    output logic              room,
    output logic              location_no_run,
    output logic [27:0]       location_page,
    output logic [9:0]        location_offset,
    input  logic              take,

    // Page runs from the registers
    input  logic              run_write,
    input  logic [2:0]        run_stream,
    input  logic [27:0]       run_start,
    input  logic [15:0]       run_pages,
    output logic [7:0]        run_given,
    output logic [7:0]        page_open,

    // Flush
    input  logic              close_start,
    output logic              close_busy,

    // Header beats
    input  logic [39:5]       header_base,
    output logic              wr_req_valid,
    input  logic              wr_req_ready,
    output logic [39:0]       wr_req_addr,
    output logic [255:0]      wr_req_data,
    output logic [31:0]       wr_req_strb,
    input  logic              wr_done_valid
);

    localparam int QUEUE_DEPTH = 8;

    // Stream state
    logic [7:0]         has_page;
    logic [7:0][27:0]   open_page;
    logic [7:0][15:0]   rest;
    logic [7:0][9:0]    fill;
    logic [7:0][4:0]    records;
    logic [7:0]         next_valid;
    logic [7:0][27:0]   next_start;
    logic [7:0][15:0]   next_pages;
    logic [7:0][2:0]    ring_group;
    logic [7:0][3:0]    free_groups;

    // Group queue
    typedef struct packed {
        logic [2:0]  stream;
        logic [2:0]  ring_group;
        logic [27:0] page;
        logic [2:0]  group;
        logic [2:0]  count;
        logic        last_held;
    } group_t;

    group_t     queue [QUEUE_DEPTH];
    logic [2:0] queue_head;
    logic [2:0] queue_tail;
    logic [3:0] queue_count;
    logic       push;
    group_t     push_group;
    logic       pop;

    // Page where the commit starts
    logic [2:0]  s;
    logic [8:0]  units;
    logic        start_open;
    logic [27:0] start_page;
    logic [9:0]  start_fill;
    logic [4:0]  start_records;
    logic [15:0] start_rest;
    logic        start_takes_run;
    logic [10:0] end_fill;
    logic        fits;
    logic        spill;
    logic        last_page;

    assign s = commit_stream;
    assign units = 9'(commit_size) + 9'd1;

    always_comb begin
        start_open = 1'b1;
        start_takes_run = 1'b0;
        start_page = open_page[s];
        start_fill = fill[s];
        start_records = records[s];
        start_rest = rest[s];
        if (!has_page[s]) begin
            start_fill = '0;
            start_records = '0;
            if (rest[s] != 16'd0) begin
                start_page = open_page[s] + 28'd1;
                start_rest = rest[s] - 16'd1;
            end else if (next_valid[s]) begin
                start_page = next_start[s];
                start_rest = next_pages[s] - 16'd1;
                start_takes_run = 1'b1;
            end else begin
                start_open = 1'b0;
            end
        end
    end

    assign end_fill = 11'(start_fill) + 11'(units);
    assign fits = end_fill <= 11'(PAGE_UNITS);
    assign last_page = start_rest == 16'd0;
    assign spill = !fits && !last_page;

    // Placement and next state of the stream
    logic        no_run;
    logic [27:0] page;
    logic [9:0]  offset;
    logic        place_new_run;
    logic        new_has_page;
    logic [27:0] new_page;
    logic [15:0] new_rest;
    logic [9:0]  new_fill;
    logic [4:0]  new_records;
    logic        new_takes_run;
    logic [4:0]  record_slot;
    logic        record_push;
    logic        close_push;
    logic [4:0]  close_records;

    assign place_new_run = start_open && !fits && last_page && next_valid[s] && !start_takes_run;
    assign no_run = !start_open || (!fits && last_page && !place_new_run);

    always_comb begin
        page = start_page;
        offset = start_fill;
        new_has_page = 1'b1;
        new_page = start_page;
        new_rest = start_rest;
        new_fill = end_fill[9:0];
        new_records = start_records + 5'd1;
        new_takes_run = start_takes_run;
        record_slot = start_records;
        record_push = start_records[1:0] == 2'd3;
        close_push = 1'b0;
        close_records = start_records;
        if (fits) begin
            if (end_fill == 11'(PAGE_UNITS) || start_records == 5'd31) begin
                new_has_page = 1'b0;
                record_push = 1'b1;
            end
        end else if (spill) begin
            new_page = start_page + 28'd1;
            new_rest = start_rest - 16'd1;
            new_fill = 10'(end_fill - 11'(PAGE_UNITS));
            new_records = 5'd0;
            record_push = 1'b1;
        end else begin
            // The last page closes and the block starts the next run
            close_push = start_open && start_records[1:0] != 2'd0;
            record_push = 1'b0;
            record_slot = 5'd0;
            if (place_new_run) begin
                page = next_start[s];
                offset = 10'd0;
                new_page = next_start[s];
                new_rest = next_pages[s] - 16'd1;
                new_fill = 10'(units);
                new_records = 5'd1;
                new_takes_run = 1'b1;
            end else begin
                new_has_page = 1'b0;
                new_page = start_page;
                new_rest = 16'd0;
            end
        end
    end

    assign room = free_groups[s] != 4'd0 && queue_count < 4'(QUEUE_DEPTH);

    // Flush closes the open pages one stream a cycle
    logic       close_active;
    logic [2:0] close_stream;
    logic       close_step;
    logic       flush_push;

    assign flush_push = close_active && has_page[close_stream] && records[close_stream][1:0] != 2'd0;
    assign close_step = close_active && (!flush_push || queue_count < 4'(QUEUE_DEPTH));

    always_ff @(posedge clk) begin
        if (reset) begin
            close_active <= 1'b0;
            close_stream <= 3'd0;
        end else if (close_start) begin
            close_active <= 1'b1;
            close_stream <= 3'd0;
        end else if (close_step) begin
            close_stream <= close_stream + 3'd1;
            close_active <= close_stream != 3'd7;
        end
    end

    // Register the location for the commit that leaves I1, which picks it up in M0
    always_ff @(posedge clk) begin
        location_no_run <= no_run;
        location_page <= page;
        location_offset <= offset;
    end

    // Queue a group that is full or ends its page
    logic commit_push;
    logic new_group;
    logic [2:0] record_group;

    assign commit_push = take && !no_run && record_push || take && close_push;
    assign new_group = take && !no_run && record_slot[1:0] == 2'd0;
    assign record_group = ring_group[s] + 3'(close_push);

    always_comb begin
        push = 1'b0;
        push_group = '0;
        if (take && close_push) begin
            push = 1'b1;
            push_group.stream = s;
            push_group.ring_group = ring_group[s];
            push_group.page = start_page;
            push_group.group = close_records[4:2];
            push_group.count = {1'b0, close_records[1:0]};
        end else if (take && !no_run && record_push) begin
            push = 1'b1;
            push_group.stream = s;
            push_group.ring_group = ring_group[s];
            push_group.page = start_page;
            push_group.group = record_slot[4:2];
            push_group.count = 3'(record_slot[1:0]) + 3'd1;
            push_group.last_held = 1'b1;
        end else if (close_step && flush_push) begin
            push = 1'b1;
            push_group.stream = close_stream;
            push_group.ring_group = ring_group[close_stream];
            push_group.page = open_page[close_stream];
            push_group.group = records[close_stream][4:2];
            push_group.count = {1'b0, records[close_stream][1:0]};
        end
    end

    logic       hand_over;
    logic [2:0] hand_over_stream;

    // Count a new group against its stream one cycle after the commit
    // The commit after it leaves I1 two cycles later at the earliest, so room already sees the count.
    logic [7:0] group_opened;

    always_ff @(posedge clk) begin
        if (reset) begin
            group_opened <= '0;
        end else begin
            for (int i = 0; i < 8; i++) begin
                group_opened[i] <= new_group && s == 3'(i);
            end
        end
    end

    // Update the stream state
    // A run written in the cycle in which a commit takes the previous run becomes the next run.

    always_ff @(posedge clk) begin
        if (reset) begin
            has_page <= '0;
            open_page <= '0;
            rest <= '0;
            fill <= '0;
            records <= '0;
            next_valid <= '0;
            next_start <= '0;
            next_pages <= '0;
            ring_group <= '0;
            free_groups <= {8{4'd8}};
        end else begin
            if (take) begin
                has_page[s] <= new_has_page && !no_run;
                if (!no_run) begin
                    open_page[s] <= new_page;
                    rest[s] <= new_rest;
                    fill[s] <= new_fill;
                    records[s] <= new_records;
                end
                if (!no_run && new_takes_run) begin
                    next_valid[s] <= 1'b0;
                end
                ring_group[s] <= record_group + 3'(commit_push && !close_push);
            end
            if (close_step && flush_push) begin
                ring_group[close_stream] <= ring_group[close_stream] + 3'd1;
            end
            if (close_step) begin
                has_page[close_stream] <= 1'b0;
            end
            if (run_write) begin
                next_valid[run_stream] <= 1'b1;
                next_start[run_stream] <= run_start;
                next_pages[run_stream] <= run_pages;
            end
            for (int i = 0; i < 8; i++) begin
                free_groups[i] <= free_groups[i]
                    - 4'(group_opened[i])
                    + 4'(hand_over && hand_over_stream == 3'(i));
            end
        end
    end

    assign run_given = next_valid;
    assign page_open = has_page;

    // Record write in the cycle after the commit leaves I1
    // The record that completes a group goes to a register beside its queue entry instead of the RAM.
    // Skipping its write and read leaves the RAM spare cycles, so the group queue drains at the full
    // commit rate.
    logic        record_taken;
    logic        record_last;
    logic        record_write;
    logic        record_held;
    logic [7:0]  record_address;
    logic [63:0] record_data;
    logic [2:0]  record_entry;
    logic [50:0] held_record [QUEUE_DEPTH];

    always_ff @(posedge clk) begin
        if (reset) begin
            record_taken <= 1'b0;
        end else begin
            record_taken <= take && !no_run;
        end
        record_last <= record_push;
        record_address <= {s, record_group, record_slot[1:0]};
        record_data <= {13'd0, spill, commit_size, offset, commit_lba};
        record_entry <= queue_tail;
    end

    assign record_write = record_taken && !record_last;
    assign record_held = record_taken && record_last;

    always_ff @(posedge clk) begin
        if (record_held) begin
            held_record[record_entry] <= record_data[50:0];
        end
    end

    // Group queue
    always_ff @(posedge clk) begin
        if (reset) begin
            queue_head <= '0;
            queue_tail <= '0;
            queue_count <= '0;
        end else begin
            queue_head <= queue_head + 3'(pop);
            queue_tail <= queue_tail + 3'(push);
            queue_count <= queue_count + 4'(push) - 4'(pop);
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            queue[queue_tail] <= push_group;
        end
    end

    // Read the records of the group at the queue head, one a cycle between record writes
    // A held last record needs no RAM cycle. It is taken in the return cycle, by which time it has
    // been written even when its group was pushed in the cycle before the read.
    group_t     head_group;
    logic [1:0] read_index;
    logic       read_held;
    logic       read_issue;
    logic       read_last;
    logic       read_target;
    logic       first_target;
    logic       next_target;
    logic       return_valid;
    logic [1:0] return_lane;
    logic       return_last;
    logic       return_target;
    logic       return_held;
    logic [2:0] return_entry;
    group_t     return_group;
    logic [1:0] beat_valid;
    logic       send_index;

    assign head_group = queue[queue_head];
    assign read_last = 3'(read_index) + 3'd1 == head_group.count;
    assign read_held = read_last && head_group.last_held;

    // Two beat registers take turns, so that a group is read while the previous beat waits for the AXI manager
    always_comb begin
        read_issue = 1'b0;
        if (queue_count != 4'd0 && (!record_write || read_held)) begin
            read_issue = read_index != 2'd0 || !beat_valid[next_target];
        end
    end

    assign pop = read_issue && read_last;
    assign first_target = (read_index == 2'd0) ? next_target : read_target;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_index <= 2'd0;
            next_target <= 1'b0;
            return_valid <= 1'b0;
        end else begin
            if (read_issue) begin
                read_index <= read_last ? 2'd0 : read_index + 2'd1;
            end
            if (read_issue && read_index == 2'd0) begin
                next_target <= !next_target;
            end
            return_valid <= read_issue;
        end
        return_lane <= read_index;
        return_last <= read_last;
        return_held <= read_held;
        return_entry <= queue_head;
        return_target <= first_target;
        return_group <= head_group;
    end

    always_ff @(posedge clk) begin
        if (read_issue && read_index == 2'd0) begin
            read_target <= next_target;
        end
    end

    logic [63:0] ram_rdata;
    logic [63:0] return_record;

    l2p_sram_256x64 u_headers (
        .clk   (clk),
        .ce    (record_write || read_issue && !read_held),
        .we    (record_write),
        .addr  (record_write ? record_address : {head_group.stream, head_group.ring_group, read_index}),
        .wdata (record_data),
        .rdata (ram_rdata)
    );

    assign return_record = return_held ? {13'd0, held_record[return_entry]} : ram_rdata;

    // Assemble the beats
    logic [1:0][255:0] beat_data;
    logic [1:0][31:0]  beat_strb;
    logic [1:0][39:0]  beat_address;
    logic [1:0][2:0]   beat_stream;
    logic [9:0]        outstanding;

    assign hand_over = beat_valid[send_index] && wr_req_ready;
    assign hand_over_stream = beat_stream[send_index];

    always_ff @(posedge clk) begin
        if (reset) begin
            beat_valid <= '0;
            send_index <= 1'b0;
        end else begin
            if (hand_over) begin
                beat_valid[send_index] <= 1'b0;
                send_index <= !send_index;
            end
            if (return_valid && return_last) begin
                beat_valid[return_target] <= 1'b1;
            end
        end
    end

    for (genvar b = 0; b < 2; b++) begin : g_beat
        logic [255:0] data;
        logic [31:0]  strb;
        logic [39:0]  address;
        logic [2:0]   stream;

        always_ff @(posedge clk) begin
            if (return_valid && return_target == 1'(b)) begin
                if (return_lane == 2'd0) begin
                    strb <= 32'h0000_00ff;
                end else begin
                    strb <= strb | (32'h0000_00ff << (8 * return_lane));
                end
                for (int lane = 0; lane < 4; lane++) begin
                    if (return_lane == 2'(lane)) begin
                        data[64 * lane +: 64] <= return_record;
                    end
                end
                address <= {header_base + 35'({return_group.page, return_group.group}), 5'd0};
                stream <= return_group.stream;
            end
        end

        assign beat_data[b] = data;
        assign beat_strb[b] = strb;
        assign beat_address[b] = address;
        assign beat_stream[b] = stream;
    end

    assign wr_req_valid = beat_valid[send_index];
    assign wr_req_addr = beat_address[send_index];
    assign wr_req_data = beat_data[send_index];
    assign wr_req_strb = beat_strb[send_index];

    // Count header beats handed over and not yet answered
    always_ff @(posedge clk) begin
        if (reset) begin
            outstanding <= '0;
        end else begin
            outstanding <= outstanding + 10'(hand_over) - 10'(wr_done_valid);
        end
    end

    assign close_busy = close_active || queue_count != 4'd0 || read_index != 2'd0 || return_valid
                     || beat_valid != 2'b00 || outstanding != 10'd0;

    // Hold the checks off until the first reset
    // The start value is for simulation. Only the assertions read the flag, so synthesis removes it.
    logic before_reset = 1'b1;

    always_ff @(posedge clk) begin
        if (reset) begin
            before_reset <= 1'b0;
        end
    end

    a_single_push: assert property (@(posedge clk) disable iff (reset || before_reset)
        !(take && close_active));
    a_queue_room: assert property (@(posedge clk) disable iff (reset || before_reset)
        !(push) || (queue_count < 4'(QUEUE_DEPTH) || pop));

endmodule
