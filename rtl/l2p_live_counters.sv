// Live-byte counters

module l2p_live_counters (
    input  logic        clk,
    input  logic        reset,
    output logic        clearing,
    input  logic [27:0] window_base,

    input  logic        upd_valid,
    input  logic        upd_old_valid,
    input  logic [27:0] upd_old_page,
    input  logic [9:0]  upd_old_offset,
    input  logic [7:0]  upd_old_size,
    input  logic [27:0] upd_new_page,
    input  logic [9:0]  upd_new_offset,
    input  logic [7:0]  upd_new_size,
    output logic        upd_hold,

    input  logic        ring_valid,
    input  logic        ring_write,
    input  logic [9:0]  ring_index,
    input  logic [15:0] ring_wdata,
    output logic        ring_done,
    output logic [15:0] ring_rdata,
    output logic        saturated,
    output logic        underflow
);

    localparam int DEPTH = 16;
    localparam int HOLD_FREE = 8;

    localparam logic [1:0] KIND_ADD = 2'd0;
    localparam logic [1:0] KIND_SET = 2'd1;
    localparam logic [1:0] KIND_READ = 2'd2;

    typedef struct packed {
        logic [6:0] word;
        logic [1:0] lane;
        logic       debit;
        logic [8:0] amount;
    } counter_op_t;

    // Update register
    logic        update_pending;
    logic        update_credit;
    logic        update_old_valid;
    logic [27:0] update_old_page;
    logic [9:0]  update_old_offset;
    logic [7:0]  update_old_size;
    logic [27:0] update_new_page;
    logic [9:0]  update_new_offset;
    logic [7:0]  update_new_size;

    // Location being split
    logic        split_valid;
    logic [27:0] split_page;
    logic [9:0]  split_offset;
    logic [8:0]  split_length;
    logic [10:0] split_room;
    logic        split_spill;
    logic [8:0]  first_amount;
    logic [8:0]  second_amount;
    logic [27:0] first_index;
    logic [27:0] second_index;
    logic        first_counted;
    logic        second_counted;

    logic [1:0]        push_valid;
    counter_op_t [1:0] push_op;

    // Queues
    counter_op_t     queue_front [2];
    logic [1:0][3:0] queue_head;
    logic [1:0][3:0] queue_tail;
    logic [1:0][4:0] queue_count;
    logic [1:0]      queue_pop;

    // Ring access
    logic        ring_pending;
    logic        ring_issued;
    logic        ring_file;
    logic [6:0]  ring_word;
    logic [1:0]  ring_lane;
    logic        ring_is_write;
    logic [15:0] ring_value;
    logic [1:0]  ring_issue;
    logic [1:0]  ring_finish;

    // Clearing
    logic [6:0]  clear_index;

    // Read-modify-write pipeline of each file
    logic [1:0]  read_enable;
    logic [6:0]  read_word [2];
    logic [63:0] read_data [2];
    logic [1:0]  modify_valid;
    logic [1:0]  modify_kind [2];
    counter_op_t modify_op [2];
    logic [15:0] modify_value [2];
    logic [63:0] current_word [2];
    logic [15:0] old_count [2];
    logic [16:0] sum [2];
    logic [15:0] new_count [2];
    logic [1:0]  new_saturated;
    logic [1:0]  new_underflow;
    logic [63:0] merged_word [2];
    logic [63:0] lane_mask [2];
    logic [1:0]  write_enable;
    logic [6:0]  write_word [2];
    logic [63:0] write_data [2];
    logic [63:0] write_mask [2];
    logic [1:0]  written_valid;
    logic [6:0]  written_word [2];
    logic [63:0] written_data [2];

    // Hold the update for its two steps, debits first
    always_ff @(posedge clk) begin
        if (reset) begin
            update_pending <= 1'b0;
            update_credit <= 1'b0;
        end else if (upd_valid) begin
            update_pending <= 1'b1;
            update_credit <= 1'b0;
        end else if (update_pending && !update_credit) begin
            update_credit <= 1'b1;
        end else begin
            update_pending <= 1'b0;
            update_credit <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (upd_valid) begin
            update_old_valid <= upd_old_valid;
            update_old_page <= upd_old_page;
            update_old_offset <= upd_old_offset;
            update_old_size <= upd_old_size;
            update_new_page <= upd_new_page;
            update_new_offset <= upd_new_offset;
            update_new_size <= upd_new_size;
        end
    end

    // Split the location over its one or two pages
    assign split_valid = update_pending && (update_credit || update_old_valid);
    assign split_page = update_credit ? update_new_page : update_old_page;
    assign split_offset = update_credit ? update_new_offset : update_old_offset;
    assign split_length = {1'b0, update_credit ? update_new_size : update_old_size} + 9'd1;
    assign split_room = 11'd1024 - {1'b0, split_offset};
    assign split_spill = {2'b00, split_length} > split_room;
    assign first_amount = split_spill ? split_room[8:0] : split_length;
    assign second_amount = split_length - split_room[8:0];
    assign first_index = split_page - window_base;
    assign second_index = first_index + 28'd1;
    assign first_counted = split_valid && first_index[27:10] == '0;
    assign second_counted = split_valid && split_spill && second_index[27:10] == '0;

    // Route each page to its file
    always_comb begin
        push_valid = '0;
        push_op = '0;
        if (first_counted) begin
            push_valid[first_index[0]] = 1'b1;
            push_op[first_index[0]] = '{word: first_index[9:3], lane: first_index[2:1], debit: !update_credit, amount: first_amount};
        end
        if (second_counted) begin
            push_valid[second_index[0]] = 1'b1;
            push_op[second_index[0]] = '{word: second_index[9:3], lane: second_index[2:1], debit: !update_credit, amount: second_amount};
        end
    end

    for (genvar f = 0; f < 2; f++) begin : g_file

        counter_op_t queue_entry [DEPTH];

        // Load the queue storage only on a push
        always_ff @(posedge clk) begin
            if (push_valid[f]) begin
                queue_entry[queue_tail[f]] <= push_op[f];
            end
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                queue_head[f] <= '0;
                queue_tail[f] <= '0;
                queue_count[f] <= '0;
            end else begin
                if (push_valid[f]) begin
                    queue_tail[f] <= queue_tail[f] + 4'd1;
                end
                if (queue_pop[f]) begin
                    queue_head[f] <= queue_head[f] + 4'd1;
                end
                queue_count[f] <= queue_count[f] + 5'(push_valid[f]) - 5'(queue_pop[f]);
            end
        end

        assign queue_front[f] = queue_entry[queue_head[f]];

        // Issue a ring access ahead of the queue
        assign ring_issue[f] = !clearing && ring_pending && !ring_issued && ring_file == f;
        assign queue_pop[f] = !clearing && !ring_issue[f] && queue_count[f] != '0;
        assign read_enable[f] = ring_issue[f] || queue_pop[f];
        assign read_word[f] = ring_issue[f] ? ring_word : queue_front[f].word;

        always_ff @(posedge clk) begin
            if (reset) begin
                modify_valid[f] <= 1'b0;
            end else begin
                modify_valid[f] <= read_enable[f];
            end
        end

        always_ff @(posedge clk) begin
            if (ring_issue[f]) begin
                modify_kind[f] <= ring_is_write ? KIND_SET : KIND_READ;
                modify_op[f] <= '{word: ring_word, lane: ring_lane, debit: 1'b0, amount: '0};
                modify_value[f] <= ring_value;
            end else if (queue_pop[f]) begin
                modify_kind[f] <= KIND_ADD;
                modify_op[f] <= queue_front[f];
            end
        end

        l2p_regfile_128x64 u_file (
            .clk          (clk),
            .read_enable  (read_enable[f]),
            .read_addr    (read_word[f]),
            .read_data    (read_data[f]),
            .write_enable (write_enable[f]),
            .write_addr   (write_word[f]),
            .write_data   (write_data[f]),
            .write_mask   (write_mask[f])
        );

        // Take the word written at the edge of the read from the last
        // result, because the file returns undefined data for it
        assign current_word[f] = written_valid[f] && written_word[f] == modify_op[f].word ? written_data[f] : read_data[f];
        assign old_count[f] = current_word[f][16 * modify_op[f].lane +: 16];

        // Add with saturation at 0 and 65,535
        always_comb begin
            sum[f] = '0;
            new_saturated[f] = 1'b0;
            new_underflow[f] = 1'b0;
            new_count[f] = old_count[f];
            if (modify_kind[f] == KIND_SET) begin
                new_count[f] = modify_value[f];
            end else if (modify_kind[f] == KIND_ADD && modify_op[f].debit) begin
                sum[f] = {1'b0, old_count[f]} - {8'd0, modify_op[f].amount};
                new_saturated[f] = sum[f][16];
                new_underflow[f] = sum[f][16];
                new_count[f] = sum[f][16] ? 16'd0 : sum[f][15:0];
            end else if (modify_kind[f] == KIND_ADD) begin
                sum[f] = {1'b0, old_count[f]} + {8'd0, modify_op[f].amount};
                new_saturated[f] = sum[f][16];
                new_count[f] = sum[f][16] ? 16'hFFFF : sum[f][15:0];
            end
        end

        assign lane_mask[f] = 64'hFFFF << (16 * modify_op[f].lane);

        assign merged_word[f] = (current_word[f] & ~lane_mask[f]) | ({4{new_count[f]}} & lane_mask[f]);

        // Write the counter, or zeros over the whole word while clearing
        assign write_enable[f] = clearing || modify_valid[f] && modify_kind[f] != KIND_READ;
        assign write_word[f] = clearing ? clear_index : modify_op[f].word;
        assign write_data[f] = clearing ? '0 : merged_word[f];
        assign write_mask[f] = clearing ? '1 : lane_mask[f];

        always_ff @(posedge clk) begin
            if (reset) begin
                written_valid[f] <= 1'b0;
            end else begin
                written_valid[f] <= modify_valid[f] && modify_kind[f] != KIND_READ;
            end
        end

        always_ff @(posedge clk) begin
            written_word[f] <= modify_op[f].word;
            written_data[f] <= merged_word[f];
        end

        assign ring_finish[f] = modify_valid[f] && modify_kind[f] != KIND_ADD;

    end

    // Hold new updates while either queue has room for fewer than four
    assign upd_hold = clearing || queue_count[0] > 5'(DEPTH - HOLD_FREE) || queue_count[1] > 5'(DEPTH - HOLD_FREE);

    // Clear both files after reset
    always_ff @(posedge clk) begin
        if (reset) begin
            clearing <= 1'b1;
            clear_index <= '0;
        end else if (clearing) begin
            clear_index <= clear_index + 7'd1;
            if (clear_index == 7'd127) begin
                clearing <= 1'b0;
            end
        end
    end

    // Take one ring access at a time
    always_ff @(posedge clk) begin
        if (reset) begin
            ring_pending <= 1'b0;
            ring_issued <= 1'b0;
        end else if (ring_pending) begin
            if (|ring_issue) begin
                ring_issued <= 1'b1;
            end
            if (|ring_finish) begin
                ring_pending <= 1'b0;
                ring_issued <= 1'b0;
            end
        end else if (ring_valid && !ring_done) begin
            ring_pending <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!ring_pending && ring_valid) begin
            ring_file <= ring_index[0];
            ring_word <= ring_index[9:3];
            ring_lane <= ring_index[2:1];
            ring_is_write <= ring_write;
            ring_value <= ring_wdata;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            ring_done <= 1'b0;
        end else begin
            ring_done <= |ring_finish;
        end
    end

    always_ff @(posedge clk) begin
        if (ring_finish[0]) begin
            ring_rdata <= new_count[0];
        end else if (ring_finish[1]) begin
            ring_rdata <= new_count[1];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            saturated <= 1'b0;
        end else begin
            saturated <= |(modify_valid & new_saturated);
        end
    end

    // Debits that stopped at 0, on the edge of saturated
    always_ff @(posedge clk) begin
        if (reset) begin
            underflow <= 1'b0;
        end else begin
            underflow <= |(modify_valid & new_underflow);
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

    // Keep the update rate and the queue depth
    update_rate: assert property (@(posedge clk) disable iff (reset || before_reset)
        !(upd_valid && update_pending && !update_credit));
    queue_in_range: assert property (@(posedge clk) disable iff (reset || before_reset)
        queue_count[0] <= 5'(DEPTH) && queue_count[1] <= 5'(DEPTH));

endmodule
