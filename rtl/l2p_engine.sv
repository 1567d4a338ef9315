// Logical-to-physical map engine

module l2p_engine
    import l2p_pkg::*;
#(
    parameter int INFLIGHT_ENTRIES = 24
) (
    // Clocks and resets
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         axi_rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,

    // Commit port
    input  logic         commit_valid,
    output logic         commit_ready,
    input  logic [63:0]  commit_data,
    output logic         commit_resp_valid,
    input  logic         commit_resp_ready,
    output logic [48:0]  commit_resp_data,

    // Lookup port
    input  logic         lookup_valid,
    output logic         lookup_ready,
    input  logic [39:0]  lookup_data,
    output logic         lookup_resp_valid,
    input  logic         lookup_resp_ready,
    output logic [57:0]  lookup_resp_data,

    // Relocation port
    input  logic         relocation_valid,
    output logic         relocation_ready,
    input  logic [127:0] relocation_data,
    output logic         relocation_resp_valid,
    input  logic         relocation_resp_ready,
    output logic [10:0]  relocation_resp_data,

    // AXI4 manager
    output logic         m_axi_awvalid,
    input  logic         m_axi_awready,
    output logic [5:0]   m_axi_awid,
    output logic [39:0]  m_axi_awaddr,
    output logic         m_axi_wvalid,
    input  logic         m_axi_wready,
    output logic [255:0] m_axi_wdata,
    output logic [31:0]  m_axi_wstrb,
    output logic         m_axi_wlast,
    input  logic         m_axi_bvalid,
    output logic         m_axi_bready,
    input  logic [5:0]   m_axi_bid,
    input  logic [1:0]   m_axi_bresp,
    output logic         m_axi_arvalid,
    input  logic         m_axi_arready,
    output logic [5:0]   m_axi_arid,
    output logic [39:0]  m_axi_araddr,
    input  logic         m_axi_rvalid,
    output logic         m_axi_rready,
    input  logic [5:0]   m_axi_rid,
    input  logic [255:0] m_axi_rdata,
    input  logic [1:0]   m_axi_rresp,

    // Register ring
    input  logic         ring_in_valid,
    input  logic [31:0]  ring_in_data,
    output logic         ring_out_valid,
    output logic [31:0]  ring_out_data,

    // Scan
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    localparam int ENTRIES = INFLIGHT_ENTRIES;

    // Chains are stitched after placement
    assign scan_out = 8'd0;

    // Resets
    logic reset;
    logic axi_reset;
    logic quiesce;
    logic quiesce_done;
    logic ports_closed;

    l2p_reset_control u_reset_control (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .axi_rst_n    (axi_rst_n),
        .axi_reset    (axi_reset),
        .quiesce      (quiesce),
        .quiesce_done (quiesce_done),
        .core_reset   (reset),
        .ports_closed (ports_closed)
    );

    // Configuration
    logic [39:5]  map_base;
    logic         map_base_write;
    logic [39:5]  header_base;
    logic [39:5]  journal_base;
    logic [15:0]  journal_beats;
    logic [15:0]  journal_read;
    logic         journal_restart;
    logic [31:0]  lba_count;
    logic [27:0]  counter_window;
    logic         sticky_error;
    logic         core_ready;
    logic         change_hold;

    // AXI manager requests
    logic         rd_req_valid;
    logic         rd_req_ready;
    logic [5:0]   rd_req_id;
    logic [39:0]  rd_req_addr;
    logic         rd_ret_valid;
    logic         rd_ret_ready;
    logic [5:0]   rd_ret_id;
    logic [255:0] rd_ret_data;
    logic         rd_ret_error;
    logic [2:0]         wr_req_valid;
    logic [2:0]         wr_req_ready;
    logic [2:0][39:0]   wr_req_addr;
    logic [2:0][255:0]  wr_req_data;
    logic [2:0][31:0]   wr_req_strb;
    logic [2:0][3:0]    wr_req_cookie;
    logic         wr_done_valid;
    logic [1:0]   wr_done_source;
    logic [3:0]   wr_done_cookie;
    logic         wr_done_failed;
    logic         write_idle;
    logic [2:0]   wr_done_to;

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            wr_done_to[k] = wr_done_valid && wr_done_source == 2'(k);
        end
    end

    l2p_axi_manager #(
        .ENTRIES (ENTRIES)
    ) u_axi_manager (
        .clk            (core_clk),
        .reset          (reset),
        .axi_reset      (axi_reset),
        .quiesce        (quiesce),
        .quiesce_done   (quiesce_done),
        .rd_req_valid   (rd_req_valid),
        .rd_req_ready   (rd_req_ready),
        .rd_req_id      (rd_req_id),
        .rd_req_addr    (rd_req_addr),
        .rd_ret_valid   (rd_ret_valid),
        .rd_ret_ready   (rd_ret_ready),
        .rd_ret_id      (rd_ret_id),
        .rd_ret_data    (rd_ret_data),
        .rd_ret_error   (rd_ret_error),
        .wr_req_valid   (wr_req_valid),
        .wr_req_ready   (wr_req_ready),
        .wr_req_addr    (wr_req_addr),
        .wr_req_data    (wr_req_data),
        .wr_req_strb    (wr_req_strb),
        .wr_req_cookie  (wr_req_cookie),
        .wr_done_valid  (wr_done_valid),
        .wr_done_source (wr_done_source),
        .wr_done_cookie (wr_done_cookie),
        .wr_done_failed (wr_done_failed),
        .write_idle     (write_idle),
        .m_axi_awvalid  (m_axi_awvalid),
        .m_axi_awready  (m_axi_awready),
        .m_axi_awid     (m_axi_awid),
        .m_axi_awaddr   (m_axi_awaddr),
        .m_axi_wvalid   (m_axi_wvalid),
        .m_axi_wready   (m_axi_wready),
        .m_axi_wdata    (m_axi_wdata),
        .m_axi_wstrb    (m_axi_wstrb),
        .m_axi_wlast    (m_axi_wlast),
        .m_axi_bvalid   (m_axi_bvalid),
        .m_axi_bready   (m_axi_bready),
        .m_axi_bid      (m_axi_bid),
        .m_axi_bresp    (m_axi_bresp),
        .m_axi_arvalid  (m_axi_arvalid),
        .m_axi_arready  (m_axi_arready),
        .m_axi_arid     (m_axi_arid),
        .m_axi_araddr   (m_axi_araddr),
        .m_axi_rvalid   (m_axi_rvalid),
        .m_axi_rready   (m_axi_rready),
        .m_axi_rid      (m_axi_rid),
        .m_axi_rdata    (m_axi_rdata),
        .m_axi_rresp    (m_axi_rresp)
    );

    // Register ring node
    logic         reg_wr_valid;
    logic [4:0]   reg_wr_addr;
    logic [31:0]  reg_wr_data;
    logic         reg_wr_done;
    logic [4:0]   reg_rd_addr;
    logic [31:0]  reg_rd_data;

    l2p_ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .core_clk       (core_clk),
        .core_reset     (reset),
        .core_ready     (core_ready),
        .reg_wr_valid   (reg_wr_valid),
        .reg_wr_addr    (reg_wr_addr),
        .reg_wr_data    (reg_wr_data),
        .reg_wr_done    (reg_wr_done),
        .reg_rd_addr    (reg_rd_addr),
        .reg_rd_data    (reg_rd_data)
    );

    // Live-byte counters
    logic         clearing;
    logic         upd_valid;
    logic         upd_old_valid;
    logic [27:0]  upd_old_page;
    logic [9:0]   upd_old_offset;
    logic [7:0]   upd_old_size;
    logic [27:0]  upd_new_page;
    logic [9:0]   upd_new_offset;
    logic [7:0]   upd_new_size;
    logic         upd_hold;
    logic         counter_valid;
    logic         counter_write;
    logic [9:0]   counter_index;
    logic [15:0]  counter_wdata;
    logic         counter_done;
    logic [15:0]  counter_rdata;
    logic         counter_saturated;
    logic         counter_underflow;

    l2p_live_counters u_live_counters (
        .clk            (core_clk),
        .reset          (reset),
        .clearing       (clearing),
        .window_base    (counter_window),
        .upd_valid      (upd_valid),
        .upd_old_valid  (upd_old_valid),
        .upd_old_page   (upd_old_page),
        .upd_old_offset (upd_old_offset),
        .upd_old_size   (upd_old_size),
        .upd_new_page   (upd_new_page),
        .upd_new_offset (upd_new_offset),
        .upd_new_size   (upd_new_size),
        .upd_hold       (upd_hold),
        .ring_valid     (counter_valid),
        .ring_write     (counter_write),
        .ring_index     (counter_index),
        .ring_wdata     (counter_wdata),
        .ring_done      (counter_done),
        .ring_rdata     (counter_rdata),
        .saturated      (counter_saturated),
        .underflow      (counter_underflow)
    );

    // Journal
    logic         rec_valid;
    logic [63:0]  rec_data;
    logic [2:0]   journal_released;
    logic [15:0]  journal_write;
    logic         journal_full;
    logic         journal_flush;
    logic         journal_flush_busy;
    logic         journal_failed;

    l2p_journal u_journal (
        .clk            (core_clk),
        .reset          (reset),
        .rec_valid      (rec_valid),
        .rec_data       (rec_data),
        .released       (journal_released),
        .base           (journal_base),
        .beats          (journal_beats),
        .restart        (journal_restart),
        .read_ptr       (journal_read),
        .write_ptr      (journal_write),
        .full           (journal_full),
        .flush_req      (journal_flush),
        .flush_busy     (journal_flush_busy),
        .wr_req_valid   (wr_req_valid[2]),
        .wr_req_ready   (wr_req_ready[2]),
        .wr_req_addr    (wr_req_addr[2]),
        .wr_req_data    (wr_req_data[2]),
        .wr_req_strb    (wr_req_strb[2]),
        .wr_req_cookie  (wr_req_cookie[2]),
        .wr_done_valid  (wr_done_to[2]),
        .wr_done_cookie (wr_done_cookie),
        .wr_done_failed (wr_done_failed),
        .failed         (journal_failed)
    );

    // Core registers
    logic         run_write;
    logic [2:0]   run_stream;
    logic [27:0]  run_start;
    logic [15:0]  run_pages;
    logic [7:0]   run_given;
    logic [7:0]   page_open;
    logic         journal_empty;
    logic         changes_queued;
    logic [2:0][5:0] port_entries;
    logic         record_in_w;
    logic         walk_start;
    logic         walk_busy;
    logic         close_start;
    logic         close_busy;
    logic         writeback_busy;

    l2p_config_regs u_config_regs (
        .clk                (core_clk),
        .reset              (reset),
        .reg_wr_valid       (reg_wr_valid),
        .reg_wr_addr        (reg_wr_addr),
        .reg_wr_data        (reg_wr_data),
        .reg_wr_done        (reg_wr_done),
        .reg_rd_addr        (reg_rd_addr),
        .reg_rd_data        (reg_rd_data),
        .map_base           (map_base),
        .map_base_write     (map_base_write),
        .header_base        (header_base),
        .journal_base       (journal_base),
        .journal_beats      (journal_beats),
        .journal_read       (journal_read),
        .journal_restart    (journal_restart),
        .lba_count          (lba_count),
        .counter_window     (counter_window),
        .run_write          (run_write),
        .run_stream         (run_stream),
        .run_start          (run_start),
        .run_pages          (run_pages),
        .run_given          (run_given),
        .page_open          (page_open),
        .clearing           (clearing),
        .counter_valid      (counter_valid),
        .counter_write      (counter_write),
        .counter_index      (counter_index),
        .counter_wdata      (counter_wdata),
        .counter_done       (counter_done),
        .counter_rdata      (counter_rdata),
        .counter_saturated  (counter_saturated),
        .counter_underflow  (counter_underflow),
        .journal_write      (journal_write),
        .journal_full       (journal_full),
        .journal_empty      (journal_empty),
        .write_failed       (wr_done_valid && wr_done_failed),
        .sticky_error       (sticky_error),
        .changes_queued     (changes_queued),
        .port_entries       (port_entries),
        .record_in_w        (record_in_w),
        .change_hold        (change_hold),
        .walk_start         (walk_start),
        .walk_busy          (walk_busy),
        .close_start        (close_start),
        .close_busy         (close_busy),
        .journal_flush      (journal_flush),
        .journal_flush_busy (journal_flush_busy),
        .writeback_busy     (writeback_busy),
        .core_ready         (core_ready)
    );

    // Packer
    logic [2:0]   commit_stream;
    logic [7:0]   commit_size;
    logic [31:0]  commit_lba;
    logic         packer_room;
    logic         packer_no_run;
    logic [27:0]  packer_page;
    logic [9:0]   packer_offset;
    logic         packer_take;

    assign wr_req_cookie[1] = 4'd0;

    l2p_packer u_packer (
        .clk             (core_clk),
        .reset           (reset),
        .commit_stream   (commit_stream),
        .commit_size     (commit_size),
        .commit_lba      (commit_lba),
        .room            (packer_room),
        .location_no_run (packer_no_run),
        .location_page   (packer_page),
        .location_offset (packer_offset),
        .take            (packer_take),
        .run_write       (run_write),
        .run_stream      (run_stream),
        .run_start       (run_start),
        .run_pages       (run_pages),
        .run_given       (run_given),
        .page_open       (page_open),
        .close_start     (close_start),
        .close_busy      (close_busy),
        .header_base     (header_base),
        .wr_req_valid    (wr_req_valid[1]),
        .wr_req_ready    (wr_req_ready[1]),
        .wr_req_addr     (wr_req_addr[1]),
        .wr_req_data     (wr_req_data[1]),
        .wr_req_strb     (wr_req_strb[1]),
        .wr_done_valid   (wr_done_to[1])
    );

    // In-flight table
    logic [31:0]        search_lba;
    logic               m0_wait;
    logic [5:0]         free_entry;
    logic [2:0]         allocate_allowed;
    logic               allocate_valid;
    request_t           allocate_request;
    logic [2:0]         credit_available;
    logic               stage_valid;
    logic               stage_owner;
    logic               owner_slot;
    op_t                stage_op;
    logic               stage_issue;
    logic               fill_issue;
    logic               fill_arrive;
    logic [5:0]         fill_arrive_entry;
    logic               fill_arrive_error;
    logic               fill_leave;
    logic [5:0]         fill_leave_entry;
    logic               fill_written;
    logic [7:0]         fill_written_set;
    logic               outcome_valid;
    logic [5:0]         outcome_entry;
    logic [2:0]         outcome;
    logic [1:0]         outcome_port;
    logic               kill_m0;
    logic [5:0]         kill_m0_entry;
    logic               kill_m1;
    logic [5:0]         kill_m1_entry;
    logic [ENTRIES-1:0] fill_pending;
    logic [ENTRIES-1:0][7:0] entry_set;

    l2p_inflight #(
        .ENTRIES (ENTRIES)
    ) u_inflight (
        .clk               (core_clk),
        .reset             (reset),
        .search_lba        (search_lba),
        .free_entry        (free_entry),
        .allocate_allowed  (allocate_allowed),
        .allocate_valid    (allocate_valid),
        .m0_wait           (m0_wait),
        .allocate_request  (allocate_request),
        .location_take     (packer_take),
        .location_no_run   (packer_no_run),
        .location_page     (packer_page),
        .location_offset   (packer_offset),
        .port_entries      (port_entries),
        .credit_available  (credit_available),
        .stage_valid       (stage_valid),
        .stage_owner       (stage_owner),
        .owner_slot        (owner_slot),
        .stage_op          (stage_op),
        .stage_issue       (stage_issue),
        .fill_issue        (fill_issue),
        .fill_arrive       (fill_arrive),
        .fill_arrive_entry (fill_arrive_entry),
        .fill_arrive_error (fill_arrive_error),
        .fill_leave        (fill_leave),
        .fill_leave_entry  (fill_leave_entry),
        .fill_written      (fill_written),
        .fill_written_set  (fill_written_set),
        .outcome_valid     (outcome_valid),
        .outcome_entry     (outcome_entry),
        .outcome           (outcome),
        .outcome_port      (outcome_port),
        .kill_m0           (kill_m0),
        .kill_m0_entry     (kill_m0_entry),
        .kill_m1           (kill_m1),
        .kill_m1_entry     (kill_m1_entry),
        .writeback_busy    (writeback_busy),
        .fill_pending      (fill_pending),
        .entry_set         (entry_set),
        .map_base          (map_base),
        .read_valid        (rd_req_valid),
        .read_ready        (rd_req_ready),
        .read_id           (rd_req_id),
        .read_address      (rd_req_addr)
    );

    // Map cache
    op_t          issue_op;
    logic         write_hold_valid;
    logic [1:0]   write_hold_bank;
    logic         fill_in_m2;
    logic [2:0]   pipe_valid;
    logic [2:0][1:0] pipe_port;
    logic [2:0][2:0] response_held;
    logic         fill_ready;
    logic         walk_request;
    logic [7:0]   walk_set;
    logic         walk_issue;
    logic         journal_return;

    assign wr_req_strb[0] = '1;
    assign wr_req_cookie[0] = 4'd0;

    l2p_map_cache #(
        .ENTRIES (ENTRIES)
    ) u_map_cache (
        .clk                   (core_clk),
        .reset                 (reset),
        .map_base              (map_base),
        .map_base_write        (map_base_write),
        .sticky_error          (sticky_error),
        .issue_op              (issue_op),
        .location_take         (packer_take),
        .location_no_run       (packer_no_run),
        .location_page         (packer_page),
        .location_offset       (packer_offset),
        .m0_wait               (m0_wait),
        .write_hold_valid      (write_hold_valid),
        .write_hold_bank       (write_hold_bank),
        .fill_in_m2            (fill_in_m2),
        .pipe_valid            (pipe_valid),
        .pipe_port             (pipe_port),
        .fill_pending          (fill_pending),
        .entry_set             (entry_set),
        .outcome_valid         (outcome_valid),
        .outcome_entry         (outcome_entry),
        .outcome               (outcome),
        .outcome_port          (outcome_port),
        .kill_m0               (kill_m0),
        .kill_m0_entry         (kill_m0_entry),
        .kill_m1               (kill_m1),
        .kill_m1_entry         (kill_m1_entry),
        .writeback_busy        (writeback_busy),
        .fill_arrive           (fill_arrive),
        .fill_arrive_entry     (fill_arrive_entry),
        .fill_arrive_error     (fill_arrive_error),
        .fill_leave            (fill_leave),
        .fill_leave_entry      (fill_leave_entry),
        .fill_written          (fill_written),
        .fill_written_set      (fill_written_set),
        .fill_ready            (fill_ready),
        .fill_issue            (fill_issue),
        .walk_start            (walk_start),
        .walk_busy             (walk_busy),
        .walk_request          (walk_request),
        .walk_set              (walk_set),
        .walk_issue            (walk_issue),
        .journal_return        (journal_return),
        .record_in_w           (record_in_w),
        .rd_ret_valid          (rd_ret_valid),
        .rd_ret_ready          (rd_ret_ready),
        .rd_ret_id             (rd_ret_id),
        .rd_ret_data           (rd_ret_data),
        .rd_ret_error          (rd_ret_error),
        .wb_req_valid          (wr_req_valid[0]),
        .wb_req_ready          (wr_req_ready[0]),
        .wb_req_addr           (wr_req_addr[0]),
        .wb_req_data           (wr_req_data[0]),
        .wb_done_valid         (wr_done_to[0]),
        .wb_done_failed        (wr_done_failed),
        .upd_valid             (upd_valid),
        .upd_old_valid         (upd_old_valid),
        .upd_old_page          (upd_old_page),
        .upd_old_offset        (upd_old_offset),
        .upd_old_size          (upd_old_size),
        .upd_new_page          (upd_new_page),
        .upd_new_offset        (upd_new_offset),
        .upd_new_size          (upd_new_size),
        .rec_valid             (rec_valid),
        .rec_data              (rec_data),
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

    // Intake and slot select
    l2p_intake u_intake (
        .clk              (core_clk),
        .reset            (reset),
        .commit_valid     (commit_valid),
        .commit_ready     (commit_ready),
        .commit_data      (commit_data),
        .lookup_valid     (lookup_valid),
        .lookup_ready     (lookup_ready),
        .lookup_data      (lookup_data),
        .relocation_valid (relocation_valid),
        .relocation_ready (relocation_ready),
        .relocation_data  (relocation_data),
        .core_ready       (core_ready),
        .ports_closed     (ports_closed),
        .change_hold      (change_hold),
        .sticky_error     (sticky_error),
        .lba_count        (lba_count),
        .upd_hold         (upd_hold),
        .journal_released (journal_released),
        .journal_return   (journal_return),
        .journal_empty    (journal_empty),
        .changes_queued   (changes_queued),
        .commit_stream    (commit_stream),
        .commit_size      (commit_size),
        .commit_lba       (commit_lba),
        .packer_room      (packer_room),
        .packer_take      (packer_take),
        .search_lba       (search_lba),
        .free_entry       (free_entry),
        .allocate_allowed (allocate_allowed),
        .allocate_valid   (allocate_valid),
        .allocate_request (allocate_request),
        .credit_available (credit_available),
        .stage_valid      (stage_valid),
        .stage_owner      (stage_owner),
        .owner_slot       (owner_slot),
        .stage_op         (stage_op),
        .stage_issue      (stage_issue),
        .fill_issue       (fill_issue),
        .write_hold_valid (write_hold_valid),
        .write_hold_bank  (write_hold_bank),
        .fill_in_m2       (fill_in_m2),
        .pipe_valid       (pipe_valid),
        .pipe_port        (pipe_port),
        .response_held    (response_held),
        .fill_ready       (fill_ready),
        .walk_request     (walk_request),
        .walk_set         (walk_set),
        .walk_issue       (walk_issue),
        .issue_op         (issue_op)
    );

    // Hold the checks off until the first reset
    // The start value is for simulation. Only the assertions read the flag, so synthesis removes it.
    logic before_reset = 1'b1;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            before_reset <= 1'b0;
        end
    end

    // No read of a segment that waits for its writeback
    a_no_read_of_writeback: assert property (@(posedge core_clk) disable iff (reset || before_reset)
        !(rd_req_valid && writeback_busy && rd_req_addr == wr_req_addr[0]));

endmodule
