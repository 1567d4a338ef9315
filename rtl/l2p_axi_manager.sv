// AXI4 manager

module l2p_axi_manager #(
    parameter int ENTRIES = 32
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  axi_reset,
    input  logic                  quiesce,
    output logic                  quiesce_done,

    input  logic                  rd_req_valid,
    output logic                  rd_req_ready,
    input  logic [5:0]            rd_req_id,
    input  logic [39:0]           rd_req_addr,
    output logic                  rd_ret_valid,
    input  logic                  rd_ret_ready,
    output logic [5:0]            rd_ret_id,
    output logic [255:0]          rd_ret_data,
    output logic                  rd_ret_error,

    input  logic [2:0]            wr_req_valid,
    output logic [2:0]            wr_req_ready,
    input  logic [2:0][39:0]      wr_req_addr,
    input  logic [2:0][255:0]     wr_req_data,
    input  logic [2:0][31:0]      wr_req_strb,
    input  logic [2:0][3:0]       wr_req_cookie,
    output logic                  wr_done_valid,
    output logic [1:0]            wr_done_source,
    output logic [3:0]            wr_done_cookie,
    output logic                  wr_done_failed,
    output logic                  write_idle,

    output logic                  m_axi_awvalid,
    input  logic                  m_axi_awready,
    output logic [5:0]            m_axi_awid,
    output logic [39:0]           m_axi_awaddr,
    output logic                  m_axi_wvalid,
    input  logic                  m_axi_wready,
    output logic [255:0]          m_axi_wdata,
    output logic [31:0]           m_axi_wstrb,
    output logic                  m_axi_wlast,
    input  logic                  m_axi_bvalid,
    output logic                  m_axi_bready,
    input  logic [5:0]            m_axi_bid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]            m_axi_bresp,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic                  m_axi_arvalid,
    input  logic                  m_axi_arready,
    output logic [5:0]            m_axi_arid,
    output logic [39:0]           m_axi_araddr,
    input  logic                  m_axi_rvalid,
    output logic                  m_axi_rready,
    input  logic [5:0]            m_axi_rid,
    input  logic [255:0]          m_axi_rdata,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]            m_axi_rresp
    /* verilator lint_on UNUSEDSIGNAL */
);

    localparam int SLOTS = 8;
    localparam int READ_COUNT_BITS = $clog2(ENTRIES + 1);

    logic                       ready_enable;

    // Read address slice
    logic                       ar_valid;
    logic                       ar_skid_valid;
    logic [5:0]                 ar_skid_id;
    logic [39:0]                ar_skid_addr;
    logic                       ar_taken;
    logic                       ar_load;
    logic                       rd_req_take;
    logic [READ_COUNT_BITS-1:0] reads_outstanding;

    // Read data slice
    logic                       r_valid;
    logic                       r_skid_valid;
    logic [5:0]                 r_skid_id;
    logic [255:0]               r_skid_data;
    logic                       r_skid_error;
    logic                       r_taken;
    logic                       r_out_ready;

    // Write buffer
    logic [SLOTS-1:0]           slot_valid;
    logic [SLOTS-1:0]           slot_send;
    logic [39:0]                slot_addr [SLOTS];
    logic [255:0]               slot_data [SLOTS];
    logic [31:0]                slot_strb [SLOTS];
    logic [1:0]                 slot_source [SLOTS];
    logic [3:0]                 slot_cookie [SLOTS];
    logic [1:0]                 slot_failures [SLOTS];

    logic                       free_found;
    logic [2:0]                 free_slot;
    logic [1:0]                 source_pointer;
    logic [2:0]                 source_grant;
    logic [1:0]                 grant_source;
    logic                       accept;

    logic [2:0]                 send_pointer;
    logic                       send_found;
    logic [2:0]                 send_slot;
    logic                       aw_valid;
    logic                       w_valid;
    logic                       aw_free;
    logic                       w_free;
    logic                       issue;

    // Write response
    logic                       b_valid;
    logic [5:0]                 b_id;
    logic [2:0]                 b_slot;
    logic                       b_error;
    logic                       b_known;
    logic                       b_ok;
    logic                       b_final;

    // Keep the input readies low for one cycle after reset ends
    always_ff @(posedge clk) begin
        if (reset) begin
            ready_enable <= 1'b0;
        end else begin
            ready_enable <= 1'b1;
        end
    end

    // Read address: a skid entry behind the pin register keeps
    // rd_req_ready a register
    assign rd_req_ready = !ar_skid_valid && !quiesce && ready_enable;
    assign rd_req_take = rd_req_valid && rd_req_ready;
    assign ar_taken = m_axi_arvalid && m_axi_arready;
    assign ar_load = (!ar_valid || ar_taken) && !quiesce;

    always_ff @(posedge clk) begin
        if (reset) begin
            ar_valid <= 1'b0;
            ar_skid_valid <= 1'b0;
        end else if (ar_load) begin
            ar_valid <= ar_skid_valid || rd_req_take;
            ar_skid_valid <= 1'b0;
        end else begin
            if (ar_taken) begin
                ar_valid <= 1'b0;
            end
            if (rd_req_take) begin
                ar_skid_valid <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (ar_load && ar_skid_valid) begin
            m_axi_arid <= ar_skid_id;
            m_axi_araddr <= ar_skid_addr;
        end else if (ar_load) begin
            m_axi_arid <= rd_req_id;
            m_axi_araddr <= rd_req_addr;
        end
    end

    always_ff @(posedge clk) begin
        if (rd_req_take && !ar_load) begin
            ar_skid_id <= rd_req_id;
            ar_skid_addr <= rd_req_addr;
        end
    end

    assign m_axi_arvalid = ar_valid && !axi_reset;

    always_ff @(posedge clk) begin
        if (reset) begin
            reads_outstanding <= '0;
        end else if (ar_taken && !r_taken) begin
            reads_outstanding <= reads_outstanding + 1'b1;
        end else if (r_taken && !ar_taken) begin
            reads_outstanding <= reads_outstanding - 1'b1;
        end
    end

    // Read data: drop it while quiescing, since nobody waits for it
    assign m_axi_rready = !r_skid_valid && ready_enable;
    assign r_taken = m_axi_rvalid && m_axi_rready;
    assign r_out_ready = rd_ret_ready || quiesce;
    assign rd_ret_valid = r_valid && !quiesce;

    always_ff @(posedge clk) begin
        if (reset) begin
            r_valid <= 1'b0;
            r_skid_valid <= 1'b0;
        end else if (r_out_ready || !r_valid) begin
            r_valid <= r_skid_valid || r_taken;
            r_skid_valid <= 1'b0;
        end else if (r_taken) begin
            r_skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if ((r_out_ready || !r_valid) && r_skid_valid) begin
            rd_ret_id <= r_skid_id;
            rd_ret_data <= r_skid_data;
            rd_ret_error <= r_skid_error;
        end else if ((r_out_ready || !r_valid) && r_taken) begin
            rd_ret_id <= m_axi_rid;
            rd_ret_data <= m_axi_rdata;
            rd_ret_error <= m_axi_rresp[1];
        end
    end

    always_ff @(posedge clk) begin
        if (r_taken && r_valid && !r_out_ready) begin
            r_skid_id <= m_axi_rid;
            r_skid_data <= m_axi_rdata;
            r_skid_error <= m_axi_rresp[1];
        end
    end

    // Find a free slot
    always_comb begin
        free_found = 1'b0;
        free_slot = '0;
        for (int i = SLOTS - 1; i >= 0; i--) begin
            if (!slot_valid[i]) begin
                free_found = 1'b1;
                free_slot = 3'(i);
            end
        end
    end

    // Pick a write source round robin
    // The candidate is kept unsigned and the request vector padded to four, so that no read passes
    // the end of an array and synthesis cannot pick its own value there.
    logic [3:0] source_valid;
    logic [2:0] source_candidate;

    assign source_valid = {1'b0, wr_req_valid};

    always_comb begin
        grant_source = source_pointer;
        for (int k = 2; k >= 0; k--) begin
            source_candidate = {1'b0, source_pointer} + k[2:0];
            if (source_candidate >= 3'd3) begin
                source_candidate = source_candidate - 3'd3;
            end
            if (source_valid[source_candidate[1:0]]) begin
                grant_source = source_candidate[1:0];
            end
        end
    end

    // Select the granted source
    logic [39:0]  granted_addr;
    logic [255:0] granted_data;
    logic [31:0]  granted_strb;
    logic [3:0]   granted_cookie;

    always_comb begin
        granted_addr = '0;
        granted_data = '0;
        granted_strb = '0;
        granted_cookie = '0;
        for (int k = 0; k < 3; k++) begin
            if (grant_source == 2'(k)) begin
                granted_addr = wr_req_addr[k];
                granted_data = wr_req_data[k];
                granted_strb = wr_req_strb[k];
                granted_cookie = wr_req_cookie[k];
            end
        end
    end

    assign accept = free_found && !quiesce && ready_enable && |wr_req_valid;

    always_comb begin
        source_grant = '0;
        source_grant[grant_source] = accept;
    end

    assign wr_req_ready = source_grant;

    always_ff @(posedge clk) begin
        if (reset) begin
            source_pointer <= '0;
        end else if (accept) begin
            source_pointer <= grant_source == 2'd2 ? 2'd0 : grant_source + 2'd1;
        end
    end

    // Pick a slot to send round robin
    // Add the offset as an unsigned 3-bit value. A signed index reads slots 4 to 7 as negative in
    // synthesis, which then never sends them.
    logic [2:0] send_candidate;

    always_comb begin
        send_found = 1'b0;
        send_slot = send_pointer;
        for (int k = SLOTS - 1; k >= 0; k--) begin
            send_candidate = send_pointer + k[2:0];
            if (slot_send[send_candidate]) begin
                send_found = 1'b1;
                send_slot = send_candidate;
            end
        end
    end

    // Present AW and W of a beat together, and only when both registers
    // are free, so that data never goes ahead of its address
    assign aw_free = !aw_valid || (m_axi_awvalid && m_axi_awready);
    assign w_free = !w_valid || (m_axi_wvalid && m_axi_wready);
    assign issue = send_found && aw_free && w_free && !quiesce;

    always_ff @(posedge clk) begin
        if (reset) begin
            send_pointer <= '0;
        end else if (issue) begin
            send_pointer <= send_slot + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            aw_valid <= 1'b0;
            w_valid <= 1'b0;
        end else begin
            if (issue) begin
                aw_valid <= 1'b1;
            end else if (m_axi_awvalid && m_axi_awready) begin
                aw_valid <= 1'b0;
            end
            if (issue) begin
                w_valid <= 1'b1;
            end else if (m_axi_wvalid && m_axi_wready) begin
                w_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            m_axi_awid <= {3'b000, send_slot};
            m_axi_awaddr <= slot_addr[send_slot];
            m_axi_wdata <= slot_data[send_slot];
            m_axi_wstrb <= slot_strb[send_slot];
        end
    end

    assign m_axi_awvalid = aw_valid && !axi_reset;
    assign m_axi_wvalid = w_valid && !axi_reset;
    assign m_axi_wlast = 1'b1;

    // Register the write response
    always_ff @(posedge clk) begin
        if (reset) begin
            m_axi_bready <= 1'b0;
            b_valid <= 1'b0;
        end else begin
            m_axi_bready <= 1'b1;
            b_valid <= m_axi_bvalid && m_axi_bready;
        end
    end

    always_ff @(posedge clk) begin
        b_id <= m_axi_bid;
        b_error <= m_axi_bresp[1];
    end

    assign b_slot = b_id[2:0];
    assign b_known = b_valid && b_id[5:3] == '0 && slot_valid[b_slot] && !slot_send[b_slot];
    assign b_ok = !b_error;
    assign b_final = b_known && (b_ok || slot_failures[b_slot] == 2'd3);

    // Slot state
    always_ff @(posedge clk) begin
        if (reset) begin
            slot_valid <= '0;
            slot_send <= '0;
        end else begin
            for (int i = 0; i < SLOTS; i++) begin
                if (accept && free_slot == 3'(i)) begin
                    slot_valid[i] <= 1'b1;
                    slot_send[i] <= 1'b1;
                end else if (issue && send_slot == 3'(i)) begin
                    slot_send[i] <= 1'b0;
                end else if (b_known && b_slot == 3'(i)) begin
                    slot_valid[i] <= !b_final;
                    slot_send[i] <= !b_final;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < SLOTS; i++) begin
            if (accept && free_slot == 3'(i)) begin
                slot_failures[i] <= '0;
            end else if (b_known && !b_ok && b_slot == 3'(i)) begin
                slot_failures[i] <= slot_failures[i] + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < SLOTS; i++) begin
            if (accept && free_slot == 3'(i)) begin
                slot_addr[i] <= granted_addr;
                slot_data[i] <= granted_data;
                slot_strb[i] <= granted_strb;
                slot_source[i] <= grant_source;
                slot_cookie[i] <= granted_cookie;
            end
        end
    end

    // Report each beat once
    always_ff @(posedge clk) begin
        if (reset) begin
            wr_done_valid <= 1'b0;
        end else begin
            wr_done_valid <= b_final;
        end
    end

    always_ff @(posedge clk) begin
        if (b_final) begin
            wr_done_source <= slot_source[b_slot];
            wr_done_cookie <= slot_cookie[b_slot];
            wr_done_failed <= !b_ok;
        end
    end

    assign write_idle = slot_valid == '0;

    // Quiesce ends when no address is raised and every response is in
    always_ff @(posedge clk) begin
        if (reset) begin
            quiesce_done <= 1'b0;
        end else begin
            quiesce_done <= quiesce && !ar_valid && !aw_valid && !w_valid && reads_outstanding == '0 && (slot_valid & ~slot_send) == '0;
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

    // Send a slot only when it is not outstanding
    slot_not_outstanding: assert property (@(posedge clk) disable iff (reset || before_reset)
        !issue || slot_valid[send_slot] && slot_send[send_slot]);

    // Raise W alone only after its AW was taken
    data_after_address: assert property (@(posedge clk) disable iff (reset || before_reset)
        aw_valid || !w_valid || $past(aw_valid && m_axi_awready) || $past(w_valid && !aw_valid));

    // Expect every write response
    write_response_expected: assert property (@(posedge clk) disable iff (reset || before_reset)
        !b_valid || b_known);

    // Keep the read count in range
    reads_in_range: assert property (@(posedge clk) disable iff (reset || before_reset)
        reads_outstanding <= READ_COUNT_BITS'(ENTRIES));
    read_response_expected: assert property (@(posedge clk) disable iff (reset || before_reset)
        !r_taken || reads_outstanding != '0 || ar_taken);

endmodule
