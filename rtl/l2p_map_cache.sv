// Map cache pipeline

module l2p_map_cache
    import l2p_pkg::*;
#(
    parameter int ENTRIES = 32
) (
    input  logic                    clk,
    input  logic                    reset,

    // Configuration and status
    input  logic [39:5]             map_base,
    input  logic                    map_base_write,
    input  logic                    sticky_error,

    // Operation leaving I1
    input  op_t                     issue_op,
    input  logic                    m0_wait,
    input  logic                    location_take,
    input  logic                    location_no_run,
    input  logic [27:0]             location_page,
    input  logic [9:0]              location_offset,

    // Conditions that hold I1
    output logic                    write_hold_valid,
    output logic [1:0]              write_hold_bank,
    output logic                    fill_in_m2,
    output logic [2:0]              pipe_valid,
    output logic [2:0][1:0]         pipe_port,

    // In-flight table
    input  logic [ENTRIES-1:0]      fill_pending,
    input  logic [ENTRIES-1:0][7:0] entry_set,
    output logic                    outcome_valid,
    output logic [5:0]              outcome_entry,
    output logic [2:0]              outcome,
    output logic [1:0]              outcome_port,
    output logic                    kill_m0,
    output logic [5:0]              kill_m0_entry,
    output logic                    kill_m1,
    output logic [5:0]              kill_m1_entry,
    output logic                    writeback_busy,
    output logic                    fill_arrive,
    output logic [5:0]              fill_arrive_entry,
    output logic                    fill_arrive_error,
    output logic                    fill_leave,
    output logic [5:0]              fill_leave_entry,
    output logic                    fill_written,
    output logic [7:0]              fill_written_set,
    output logic                    fill_ready,
    input  logic                    fill_issue,

    // Flush walker
    input  logic                    walk_start,
    output logic                    walk_busy,
    output logic                    walk_request,
    output logic [7:0]              walk_set,
    input  logic                    walk_issue,

    // Journal credits and flush drain
    output logic                    journal_return,
    output logic                    record_in_w,

    // Fill returns
    input  logic                    rd_ret_valid,
    output logic                    rd_ret_ready,
    input  logic [5:0]              rd_ret_id,
    input  logic [255:0]            rd_ret_data,
    input  logic                    rd_ret_error,

    // Writeback
    output logic                    wb_req_valid,
    input  logic                    wb_req_ready,
    output logic [39:0]             wb_req_addr,
    output logic [255:0]            wb_req_data,
    input  logic                    wb_done_valid,
    input  logic                    wb_done_failed,

    // Counter updates
    output logic                    upd_valid,
    output logic                    upd_old_valid,
    output logic [27:0]             upd_old_page,
    output logic [9:0]              upd_old_offset,
    output logic [7:0]              upd_old_size,
    output logic [27:0]             upd_new_page,
    output logic [9:0]              upd_new_offset,
    output logic [7:0]              upd_new_size,

    // Journal records
    output logic                    rec_valid,
    output logic [63:0]             rec_data,

    // Responses
    output logic                    commit_resp_valid,
    input  logic                    commit_resp_ready,
    output logic [48:0]             commit_resp_data,
    output logic                    lookup_resp_valid,
    input  logic                    lookup_resp_ready,
    output logic [57:0]             lookup_resp_data,
    output logic                    relocation_resp_valid,
    input  logic                    relocation_resp_ready,
    output logic [10:0]             relocation_resp_data,
    output logic [2:0][2:0]         response_held
);

    op_t         m0_op;
    op_t         m1_op;
    op_t         m2_op;
    line_t       m2_line;
    logic        m2_hit;
    logic [ENTRIES-1:0] m2_same_set;
    logic        m1_flag_valid;
    logic        m1_flag_dirty;
    logic [255:0] line_valid;
    logic [255:0] line_dirty;

    // Write stage
    logic        w_write_bank;
    logic        w_write_tag;
    logic        w_forward;
    logic [7:0]  w_set;
    line_t       w_line;

    // Park event of the previous cycle
    logic        park_valid;
    logic [31:0] park_lba;

    // Fill buffer
    logic        fill_valid;
    logic        fill_issued;
    logic        fill_error;
    logic [255:0] fill_data;

    // Writeback buffer
    logic        wb_valid;
    logic        wb_sent;
    logic [29:0] wb_segment;
    logic [255:0] wb_data;
    logic        failed_valid;
    logic [29:0] failed_segment;

    function automatic logic is_request(input op_t op);
        return op.valid && (op.kind == OP_COMMIT || op.kind == OP_LOOKUP || op.kind == OP_RELOCATION);
    endfunction

    // Drop requests behind one of the same LBA that parked
    assign kill_m0 = m0_wait || park_valid && is_request(m0_op) && m0_op.request.lba == park_lba;
    assign kill_m0_entry = m0_op.entry;
    assign kill_m1 = park_valid && is_request(m1_op) && m1_op.request.lba == park_lba;
    assign kill_m1_entry = m1_op.entry;

    // M0: SRAM read
    logic [7:0] m0_set;
    logic       read_enable;

    assign m0_set = m0_op.request.lba[9:2];
    assign read_enable = m0_op.valid && m0_op.kind != OP_FILL;

    always_ff @(posedge clk) begin
        m0_op <= issue_op;
        if (reset) begin
            m0_op.valid <= 1'b0;
        end
    end

    // A new commit takes its location from the packer's register in M0
    logic m0_take;

    always_ff @(posedge clk) begin
        if (reset) begin
            m0_take <= 1'b0;
        end else begin
            m0_take <= location_take;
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

    logic [3:0][255:0] bank_rdata;
    logic [31:0]       tag_rdata;

    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic bank_write;

        assign bank_write = w_write_bank && w_set[1:0] == 2'(b);

        l2p_sram_64x256 u_bank (
            .clk   (clk),
            .ce    (read_enable || bank_write),
            .we    (bank_write),
            .addr  (bank_write ? w_set[7:2] : m0_set[7:2]),
            .wdata (w_line.data),
            .rdata (bank_rdata[b])
        );

        a_bank_port: assert property (@(posedge clk) disable iff (reset || before_reset)
            !(bank_write && read_enable && m0_set[1:0] == 2'(b)));
    end

    l2p_sram_256x32 u_tags (
        .clk   (clk),
        .ce    (read_enable || w_write_tag),
        .we    (w_write_tag),
        .addr  (w_write_tag ? w_set : m0_set),
        .wdata ({10'd0, w_line.tag}),
        .rdata (tag_rdata)
    );

    a_tag_port: assert property (@(posedge clk) disable iff (reset || before_reset)
        !(w_write_tag && read_enable));

    // Compare the sets a cycle early, since the op in M2 is the one in W when these reach M1 and M2
    logic m1_set_in_w;
    logic m2_set_in_w;

    always_ff @(posedge clk) begin
        m1_set_in_w <= m0_set == m2_op.request.lba[9:2];
        m2_set_in_w <= m1_op.request.lba[9:2] == m2_op.request.lba[9:2];
    end

    // Read the set flags
    always_ff @(posedge clk) begin
        m1_op <= m0_op;
        if (m0_take) begin
            m1_op.request.new_page <= location_page;
            m1_op.request.new_offset <= location_offset;
            if (location_no_run) begin
                m1_op.request.status <= STATUS_NO_RUN;
                m1_op.request.new_page <= '0;
                m1_op.request.new_offset <= '0;
            end
        end
        if (reset || kill_m0) begin
            m1_op.valid <= 1'b0;
        end
        m1_flag_valid <= line_valid[m0_set];
        m1_flag_dirty <= line_dirty[m0_set];
    end

    // M1: bank select, bypass and tag compare
    logic [7:0] m1_set;
    logic       m1_forward;
    line_t      m1_line;
    logic       m1_hit;
    logic [ENTRIES-1:0] m1_same_set;

    assign m1_set = m1_op.request.lba[9:2];
    assign m1_forward = w_forward && m1_set_in_w;

    always_comb begin
        if (m1_forward) begin
            m1_line = w_line;
        end else begin
            m1_line.valid = m1_flag_valid;
            m1_line.dirty = m1_flag_dirty;
            m1_line.tag = tag_rdata[21:0];
            m1_line.data = bank_rdata[m1_set[1:0]];
        end
        m1_hit = m1_line.valid && m1_line.tag == m1_op.request.lba[31:10];
        for (int i = 0; i < ENTRIES; i++) begin
            m1_same_set[i] = entry_set[i] == m1_set;
        end
    end

    always_ff @(posedge clk) begin
        m2_op <= m1_op;
        if (reset || kill_m1) begin
            m2_op.valid <= 1'b0;
        end
        m2_line <= m1_line;
        m2_hit <= m1_hit;
        m2_same_set <= m1_same_set;
    end

    // M2: bypass from W
    logic [7:0]  m2_set;
    logic [29:0] m2_segment;
    logic        m2_forward;
    line_t       line;
    logic        hit;

    assign m2_set = m2_op.request.lba[9:2];
    assign m2_segment = m2_op.request.lba[31:2];
    assign m2_forward = w_forward && m2_set_in_w;
    assign line = m2_forward ? w_line : m2_line;
    assign hit = m2_forward ? (w_line.valid && w_line.tag == m2_op.request.lba[31:10]) : m2_hit;

    // Entry compare, merge and responses
    logic [46:0]  current_entry;
    logic         apply;
    logic [2:0]   hit_status;
    logic [255:0] merged_segment;
    logic         respond;
    logic [2:0]   respond_status;

    l2p_commit u_commit (
        .clk                   (clk),
        .reset                 (reset),
        .op                    (m2_op),
        .segment               (line.data),
        .current_entry         (current_entry),
        .apply                 (apply),
        .hit_status            (hit_status),
        .merged_segment        (merged_segment),
        .respond_valid         (respond),
        .respond_status        (respond_status),
        .commit_resp_valid     (commit_resp_valid),
        .commit_resp_ready     (commit_resp_ready),
        .commit_resp_data      (commit_resp_data),
        .lookup_resp_valid     (lookup_resp_valid),
        .lookup_resp_ready     (lookup_resp_ready),
        .lookup_resp_data      (lookup_resp_data),
        .relocation_resp_valid (relocation_resp_valid),
        .relocation_resp_ready (relocation_resp_ready),
        .relocation_resp_data  (relocation_resp_data),
        .response_held         (response_held)
    );

    // M2: decision for a request
    logic request_m2;
    logic change_m2;
    logic forced;
    logic busy;
    logic own_in_writeback;
    logic victim_dirty;
    logic failed_match;
    logic do_apply;
    logic take_victim;

    assign request_m2 = is_request(m2_op);
    assign change_m2 = m2_op.kind == OP_COMMIT || m2_op.kind == OP_RELOCATION;
    assign forced = park_valid && m2_op.request.lba == park_lba;
    assign busy = |(fill_pending & m2_same_set & ~(ENTRIES'(1) << m2_op.entry));
    assign own_in_writeback = wb_valid && wb_segment == m2_segment;
    assign victim_dirty = line.valid && line.dirty && !hit;
    assign failed_match = failed_valid && failed_segment == m2_segment;

    always_comb begin
        outcome = OUTCOME_NONE;
        respond_status = STATUS_DONE;
        do_apply = 1'b0;
        take_victim = 1'b0;
        if (request_m2) begin
            if (forced) begin
                outcome = OUTCOME_WAIT;
            end else if (m2_op.request.status != STATUS_DONE) begin
                outcome = OUTCOME_RESPOND;
                respond_status = m2_op.request.status;
            end else if (m2_op.fill_failed || (change_m2 && sticky_error)) begin
                outcome = OUTCOME_RESPOND;
                respond_status = STATUS_AXI_ERROR;
            end else if (hit) begin
                outcome = OUTCOME_RESPOND;
                respond_status = hit_status;
                do_apply = apply;
            end else if (sticky_error && (victim_dirty || failed_match)) begin
                outcome = OUTCOME_RESPOND;
                respond_status = STATUS_AXI_ERROR;
            end else if (own_in_writeback) begin
                outcome = OUTCOME_PARK_WRITEBACK;
            end else if (busy) begin
                outcome = OUTCOME_PARK_SET;
            end else if (victim_dirty && wb_valid) begin
                outcome = OUTCOME_PARK_WRITEBACK;
            end else begin
                outcome = OUTCOME_OWNER;
                take_victim = 1'b1;
            end
        end
    end

    assign respond = outcome == OUTCOME_RESPOND;
    assign outcome_valid = request_m2;
    assign outcome_entry = m2_op.entry;
    assign outcome_port = m2_op.request.port;
    // A commit without a page run reserved its record before the packer found that out
    assign journal_return = respond && change_m2 && respond_status != STATUS_DONE
                         && (m2_op.request.status == STATUS_DONE || m2_op.request.status == STATUS_NO_RUN);

    // M2: fill and walker
    logic fill_m2;
    logic fill_install;
    logic walk_m2;
    logic walk_dirty;
    logic walk_take;
    logic walk_advance;
    logic writeback_load;

    assign fill_m2 = m2_op.valid && m2_op.kind == OP_FILL;
    assign fill_install = fill_m2 && !fill_error;
    assign walk_m2 = m2_op.valid && m2_op.kind == OP_WALK;
    assign walk_dirty = line.valid && line.dirty;
    assign walk_take = walk_m2 && walk_dirty && !wb_valid;
    assign walk_advance = walk_m2 && !(walk_dirty && wb_valid);
    assign writeback_load = (take_victim && victim_dirty) || walk_take;

    assign fill_in_m2 = fill_m2;
    assign fill_leave = fill_m2;
    assign fill_leave_entry = m2_op.entry;

    // Update the set flags
    // A write of MAP_BASE empties the cache without a writeback, since MAP_BASE may change only while no set
    // is dirty. The dirty flags need no clear, as every reader takes them with the valid flag.
    always_ff @(posedge clk) begin
        if (reset || map_base_write) begin
            line_valid <= '0;
        end else begin
            if (take_victim) begin
                line_valid[m2_set] <= 1'b0;
            end
            if (fill_install) begin
                line_valid[m2_set] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            line_dirty <= '0;
        end else begin
            if (take_victim) begin
                line_dirty[m2_set] <= 1'b0;
            end
            if (do_apply) begin
                line_dirty[m2_set] <= 1'b1;
            end
            if (fill_install) begin
                line_dirty[m2_set] <= 1'b0;
            end
            if (walk_take) begin
                line_dirty[m2_set] <= 1'b0;
            end
        end
    end

    // Remember a park for the requests behind it
    // Requests of the same LBA that were searched before the park are still in I1 to M1; they are
    // dropped from the pipe in the next cycle and wait behind the parked one.
    always_ff @(posedge clk) begin
        if (reset) begin
            park_valid <= 1'b0;
        end else begin
            park_valid <= request_m2 && outcome != OUTCOME_RESPOND;
        end
        park_lba <= m2_op.request.lba;
    end

    // W: segment and tag write
    logic        w_fill;
    logic        w_apply;

    always_ff @(posedge clk) begin
        if (reset) begin
            w_write_bank <= 1'b0;
            w_write_tag <= 1'b0;
            w_forward <= 1'b0;
            w_fill <= 1'b0;
            w_apply <= 1'b0;
        end else begin
            w_write_bank <= do_apply || fill_install;
            w_write_tag <= fill_install;
            w_forward <= do_apply || fill_install || take_victim || walk_take;
            w_fill <= fill_m2;
            w_apply <= do_apply;
        end
    end

    // Take the merged segment for any commit or relocation, not only for one that applies, so that the
    // decision stays off the segment path. The segment is used only when it is written or forwarded.
    always_ff @(posedge clk) begin
        w_set <= m2_set;
        w_line.valid <= !take_victim;
        w_line.dirty <= do_apply;
        w_line.tag <= fill_m2 ? m2_op.request.lba[31:10] : line.tag;
        if (fill_m2) begin
            w_line.data <= fill_data;
        end else if (change_m2) begin
            w_line.data <= merged_segment;
        end else begin
            w_line.data <= line.data;
        end
    end

    assign fill_written = w_fill;
    assign fill_written_set = w_set;
    assign record_in_w = w_apply;

    // W: counter update and journal record
    always_ff @(posedge clk) begin
        upd_old_valid <= current_entry[46];
        upd_old_page <= current_entry[27:0];
        upd_old_offset <= current_entry[37:28];
        upd_old_size <= current_entry[45:38];
        upd_new_page <= m2_op.request.new_page;
        upd_new_offset <= m2_op.request.new_offset;
        upd_new_size <= m2_op.request.size;
        rec_data <= {2'd0, (m2_op.kind == OP_COMMIT) ? 2'd1 : 2'd2, m2_op.request.new_page, m2_op.request.lba};
    end

    assign upd_valid = w_apply;
    assign rec_valid = w_apply;

    // Conditions for I1
    // The bank hold takes any commit or relocation in M2 before its decision, which keeps the
    // decision out of the slot select path at the cost of a rare extra cycle for a lookup.
    assign write_hold_valid = m2_op.valid && change_m2 && m2_op.request.status == STATUS_DONE && !m2_op.fill_failed;
    assign write_hold_bank = m2_op.request.lba[3:2];
    assign pipe_valid = {is_request(m2_op), is_request(m1_op), is_request(m0_op)};
    assign pipe_port = {m2_op.request.port, m1_op.request.port, m0_op.request.port};

    // Fill buffer
    assign rd_ret_ready = !fill_valid;
    assign fill_arrive = rd_ret_valid && !fill_valid;
    assign fill_arrive_entry = rd_ret_id;
    assign fill_arrive_error = rd_ret_error;
    assign fill_ready = fill_valid && !fill_issued;

    always_ff @(posedge clk) begin
        if (reset) begin
            fill_valid <= 1'b0;
            fill_issued <= 1'b0;
        end else if (fill_arrive) begin
            fill_valid <= 1'b1;
            fill_issued <= 1'b0;
        end else begin
            if (fill_issue) begin
                fill_issued <= 1'b1;
            end
            if (fill_m2) begin
                fill_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (fill_arrive) begin
            fill_error <= rd_ret_error;
        end
    end

    always_ff @(posedge clk) begin
        if (fill_arrive) begin
            fill_data <= rd_ret_data;
        end
    end

    // Writeback buffer
    assign writeback_busy = wb_valid;
    assign wb_req_valid = wb_valid && !wb_sent;
    assign wb_req_addr = {map_base + 35'(wb_segment), 5'd0};
    assign wb_req_data = wb_data;

    always_ff @(posedge clk) begin
        if (reset) begin
            wb_valid <= 1'b0;
            wb_sent <= 1'b0;
            failed_valid <= 1'b0;
        end else begin
            if (writeback_load) begin
                wb_valid <= 1'b1;
                wb_sent <= 1'b0;
            end else if (wb_done_valid) begin
                wb_valid <= 1'b0;
            end else if (wb_req_valid && wb_req_ready) begin
                wb_sent <= 1'b1;
            end
            if (wb_done_valid && wb_done_failed) begin
                failed_valid <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (writeback_load) begin
            wb_segment <= {line.tag, m2_set};
        end
        if (wb_done_valid && wb_done_failed) begin
            failed_segment <= wb_segment;
        end
    end

    always_ff @(posedge clk) begin
        if (writeback_load) begin
            wb_data <= line.data;
        end
    end

    a_writeback_room: assert property (@(posedge clk) disable iff (reset || before_reset)
        !(writeback_load) || (!wb_valid));

    // Flush walker
    logic walk_active;
    logic walk_wait;
    logic walk_checked;

    logic walk_dirty_flag;

    assign walk_busy = walk_active;
    assign walk_request = walk_active && !walk_wait && walk_checked && walk_dirty_flag;

    // Read the flags of the walker's set one cycle ahead of its request
    always_ff @(posedge clk) begin
        walk_dirty_flag <= line_valid[walk_set] && line_dirty[walk_set];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            walk_active <= 1'b0;
            walk_wait <= 1'b0;
            walk_checked <= 1'b0;
            walk_set <= 8'd0;
        end else if (walk_start) begin
            walk_active <= 1'b1;
            walk_wait <= 1'b0;
            walk_checked <= 1'b0;
            walk_set <= 8'd0;
        end else if (walk_active) begin
            walk_checked <= 1'b1;
            if (walk_issue) begin
                walk_wait <= 1'b1;
            end else if (walk_m2) begin
                walk_wait <= 1'b0;
                walk_checked <= 1'b0;
                if (walk_advance) begin
                    walk_set <= walk_set + 8'd1;
                    walk_active <= walk_set != 8'd255;
                end
            end else if (!walk_wait && walk_checked && !walk_dirty_flag) begin
                walk_checked <= 1'b0;
                walk_set <= walk_set + 8'd1;
                walk_active <= walk_set != 8'd255;
            end
        end
    end

endmodule
