// Register ring node

module l2p_ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_in_valid,
    input  logic [31:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [31:0] ring_out_data,
    input  logic        core_clk,
    input  logic        core_reset,
    input  logic        core_ready,
    output logic        reg_wr_valid,
    output logic [4:0]  reg_wr_addr,
    output logic [31:0] reg_wr_data,
    input  logic        reg_wr_done,
    output logic [4:0]  reg_rd_addr,
    input  logic [31:0] reg_rd_data
);

    localparam logic [4:0] STATUS_WORD = 5'h00;
    localparam logic [4:0] CONTROL_WORD = 5'h01;
    localparam logic [4:0] JOURNAL_BASE_LO_WORD = 5'h06;
    localparam logic [4:0] JOURNAL_BASE_HI_WORD = 5'h07;
    localparam logic [4:0] JOURNAL_BEATS_WORD = 5'h08;
    localparam logic [4:0] JOURNAL_WRITE_WORD = 5'h09;
    localparam logic [4:0] JOURNAL_READ_WORD = 5'h0A;
    localparam logic [4:0] COUNTER_DATA_WORD = 5'h0E;
    localparam logic [4:0] RUN_STATUS_WORD = 5'h0F;

    localparam logic [1:0] STATUS_OK = 2'd0;
    localparam logic [1:0] STATUS_RETRY = 2'd1;
    localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;

    // Ring domain
    logic        ring_reset;
    logic        ring_core_hold;
    logic        ring_core_holding;
    logic        ring_hold;
    logic        ring_hold_q;
    logic        ring_fifo_reset;

    logic        input_valid;
    logic [31:0] input_data;
    logic        stage_valid;
    logic [31:0] stage_data;
    logic        stage_header;
    logic        expect_header;

    logic        header_request;
    logic        header_write;
    logic [5:0]  header_hops;
    logic        header_in_map;
    logic [4:0]  header_word;
    logic        header_read_only;
    logic        header_for_node;
    logic [1:0]  header_status;

    logic        answer_pending;
    logic        answer_write;
    logic        answer_ok;
    logic [4:0]  answer_word;
    logic        data_for_node;
    logic [31:0] read_word;

    logic [31:0] shadow [32];
    logic [31:0] shadow_valid;
    logic [7:0]  queued_count;

    logic        write_queue_ready;
    logic        write_queue_push;

    logic        update_valid;
    logic [4:0]  update_word;
    logic [31:0] update_data;
    logic [7:0]  update_count;
    logic        update_accept;
    logic [31:0] invalidate_mask;

    // Core domain
    logic        core_hold_q;
    logic        core_pending;
    logic        core_request_q;
    logic        core_ring_hold;
    logic        core_side_reset;
    logic        core_side_reset_q;
    logic        core_fifo_reset;

    logic        write_valid;
    logic [4:0]  write_word;
    logic [31:0] write_data;
    logic        write_take;
    logic        write_counted;
    logic [7:0]  applied_count;

    logic [4:0]  sweep_word;
    logic        send_valid;
    logic [44:0] send_entry;
    logic        send_ready;
    logic        send_push;
    logic        send_load;

    // Synchronize the ring reset
    l2p_reset_sync u_ring_reset_sync (
        .clk      (ring_clk),
        .rst_n_in (ring_rst_n),
        .reset    (ring_reset)
    );

    // Take the core's hold request and its holding state into the ring domain
    l2p_sync #(.WIDTH(1)) u_core_request_sync (
        .clk   (ring_clk),
        .reset (1'b0),
        .d     (core_request_q),
        .q     (ring_core_hold)
    );

    l2p_sync #(.WIDTH(1)) u_core_holding_sync (
        .clk   (ring_clk),
        .reset (1'b0),
        .d     (core_side_reset_q),
        .q     (ring_core_holding)
    );

    // Hold the ring side while either domain is in reset. The FIFO pointers
    // are cleared only while both sides hold, so that neither side sees the
    // other's pointer jump back.
    assign ring_hold = ring_reset || ring_core_hold;

    always_ff @(posedge ring_clk) begin
        ring_hold_q <= ring_hold;
    end

    // Take the FIFO clears and enables from the registered hold. The ring
    // reset asserts between clock edges. On the enable of the queue's words
    // and write pointer it could let those flip-flops settle apart and queue
    // a write that firmware never sent.
    assign ring_fifo_reset = ring_hold_q && ring_core_holding;

    // Register the flit at the pins
    // The flit and the word address carry no reset, so that a reset edge
    // near a clock edge cannot leave a mixed value in a write that is queued
    // at the next edge.
    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= ring_in_valid;
        end
    end

    always_ff @(posedge ring_clk) begin
        input_data <= ring_in_data;
    end

    // Track framing
    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            stage_valid <= 1'b0;
            stage_header <= 1'b0;
            expect_header <= 1'b1;
        end else begin
            stage_valid <= input_valid;
            stage_header <= input_valid && expect_header;
            if (input_valid) begin
                expect_header <= !expect_header;
            end
        end
    end

    always_ff @(posedge ring_clk) begin
        stage_data <= input_data;
    end

    // Decode the header
    assign header_request = stage_data[31];
    assign header_write = stage_data[30];
    assign header_hops = stage_data[29:24];
    assign header_in_map = stage_data[15:5] == '0;
    assign header_word = stage_data[4:0];
    assign header_read_only = header_word == STATUS_WORD || header_word == JOURNAL_WRITE_WORD || header_word == RUN_STATUS_WORD;
    assign header_for_node = stage_valid && stage_header && header_request && header_hops == '0;

    always_comb begin
        if (!header_in_map) begin
            header_status = STATUS_NO_REGISTER;
        end else if (header_write && header_read_only) begin
            header_status = STATUS_NO_REGISTER;
        end else if (header_write && (ring_hold || !write_queue_ready)) begin
            header_status = STATUS_RETRY;
        end else if (!header_write && !shadow_valid[header_word]) begin
            header_status = STATUS_RETRY;
        end else begin
            header_status = STATUS_OK;
        end
    end

    // Remember the answer for the data flit
    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            answer_pending <= 1'b0;
            answer_write <= 1'b0;
            answer_ok <= 1'b0;
        end else if (header_for_node) begin
            answer_pending <= 1'b1;
            answer_write <= header_write;
            answer_ok <= header_status == STATUS_OK;
        end else if (stage_valid && !stage_header) begin
            answer_pending <= 1'b0;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (header_for_node) begin
            answer_word <= header_word;
        end
    end

    assign data_for_node = stage_valid && !stage_header && answer_pending;

    always_comb begin
        if (answer_word == CONTROL_WORD || !answer_ok) begin
            read_word = '0;
        end else begin
            read_word = shadow[answer_word];
        end
    end

    // Drive the output register
    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= '0;
        end else begin
            ring_out_valid <= stage_valid;
            if (header_for_node) begin
                ring_out_data <= {1'b0, stage_data[30:18], header_status, stage_data[15:0]};
            end else if (stage_valid && stage_header && header_request) begin
                ring_out_data <= {stage_data[31:30], header_hops - 6'd1, stage_data[23:0]};
            end else if (data_for_node && !answer_write) begin
                ring_out_data <= read_word;
            end else begin
                ring_out_data <= stage_data;
            end
        end
    end

    // Queue writes for the core
    assign write_queue_push = data_for_node && answer_write && answer_ok && !ring_hold_q;

    l2p_async_fifo #(.WIDTH(37)) u_write_queue (
        .write_clk   (ring_clk),
        .write_reset (ring_fifo_reset),
        .write_valid (write_queue_push),
        .write_ready (write_queue_ready),
        .write_data  ({answer_word, stage_data}),
        .read_clk    (core_clk),
        .read_reset  (core_fifo_reset),
        .read_valid  (write_valid),
        .read_ready  (write_take),
        .read_data   ({write_word, write_data})
    );

    always_ff @(posedge ring_clk) begin
        if (ring_fifo_reset) begin
            queued_count <= '0;
        end else if (write_queue_push && write_queue_ready) begin
            queued_count <= queued_count + 8'd1;
        end
    end

    // Take updates from the core
    l2p_async_fifo #(.WIDTH(45)) u_update_queue (
        .write_clk   (core_clk),
        .write_reset (core_fifo_reset),
        .write_valid (send_valid && !core_side_reset),
        .write_ready (send_ready),
        .write_data  (send_entry),
        .read_clk    (ring_clk),
        .read_reset  (ring_fifo_reset),
        .read_valid  (update_valid),
        .read_ready  (1'b1),
        .read_data   ({update_word, update_data, update_count})
    );

    // Drop the words that the queued write can change. A write of the
    // journal's base or size also sets both journal pointers to 0.
    always_comb begin
        invalidate_mask = '0;
        if (write_queue_push) begin
            invalidate_mask[answer_word] = 1'b1;
            invalidate_mask[STATUS_WORD] = 1'b1;
            invalidate_mask[RUN_STATUS_WORD] = 1'b1;
            invalidate_mask[COUNTER_DATA_WORD] = 1'b1;
            if (answer_word == JOURNAL_BASE_LO_WORD || answer_word == JOURNAL_BASE_HI_WORD
                || answer_word == JOURNAL_BEATS_WORD) begin
                invalidate_mask[JOURNAL_WRITE_WORD] = 1'b1;
                invalidate_mask[JOURNAL_READ_WORD] = 1'b1;
            end
        end
    end

    // Take an update of a valid word as it comes. A word that a queued write
    // made not valid takes only an update read after the core applied every
    // queued write, so that a read never returns a value older than an
    // answered write.
    assign update_accept = update_valid && !ring_hold_q && !invalidate_mask[update_word]
                        && (shadow_valid[update_word] || update_count == queued_count);

    always_ff @(posedge ring_clk) begin
        if (ring_hold) begin
            shadow_valid <= '0;
        end else begin
            for (int i = 0; i < 32; i++) begin
                if (invalidate_mask[i]) begin
                    shadow_valid[i] <= 1'b0;
                end else if (update_accept && update_word == 5'(i)) begin
                    shadow_valid[i] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge ring_clk) begin
        if (update_accept) begin
            shadow[update_word] <= update_data;
        end
    end

    // Hold the core side while the core is in reset or clearing, and until
    // the ring side has seen it
    l2p_sync #(.WIDTH(1)) u_ring_hold_sync (
        .clk   (core_clk),
        .reset (1'b0),
        .d     (ring_hold_q),
        .q     (core_ring_hold)
    );

    always_ff @(posedge core_clk) begin
        core_hold_q <= core_reset || !core_ready;
    end

    always_ff @(posedge core_clk) begin
        if (core_hold_q) begin
            core_pending <= 1'b1;
        end else if (core_ring_hold) begin
            core_pending <= 1'b0;
        end
    end

    always_ff @(posedge core_clk) begin
        core_request_q <= core_hold_q || core_pending;
    end

    // Take the core side's hold from registers alone. The core reset asserts
    // between clock edges when axi_rst_n falls, and must not reach the enable
    // of the update queue or of the write handed to the core.
    assign core_side_reset = core_hold_q || core_pending || core_ring_hold;
    assign core_fifo_reset = core_side_reset && core_ring_hold;

    always_ff @(posedge core_clk) begin
        core_side_reset_q <= core_side_reset;
    end

    // Hand one write at a time to the core
    assign write_take = write_valid && !core_side_reset && (!reg_wr_valid || reg_wr_done);

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            reg_wr_valid <= 1'b0;
        end else if (write_take) begin
            reg_wr_valid <= 1'b1;
        end else if (reg_wr_done) begin
            reg_wr_valid <= 1'b0;
        end
    end

    always_ff @(posedge core_clk) begin
        if (write_take) begin
            reg_wr_addr <= write_word;
            reg_wr_data <= write_data;
        end
    end

    // Count applied writes, leaving out one taken before a ring reset
    always_ff @(posedge core_clk) begin
        if (core_fifo_reset) begin
            write_counted <= 1'b0;
        end else if (write_take) begin
            write_counted <= 1'b1;
        end else if (reg_wr_done) begin
            write_counted <= 1'b0;
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_fifo_reset) begin
            applied_count <= '0;
        end else if (reg_wr_valid && reg_wr_done && write_counted) begin
            applied_count <= applied_count + 8'd1;
        end
    end

    // Send every word in turn with the applied-write count
    assign send_push = send_valid && send_ready && !core_side_reset;
    assign send_load = !send_valid || send_push;
    assign reg_rd_addr = sweep_word;

    always_ff @(posedge core_clk) begin
        if (core_side_reset) begin
            send_valid <= 1'b0;
            sweep_word <= '0;
        end else if (send_load) begin
            send_valid <= 1'b1;
            sweep_word <= sweep_word + 5'd1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (send_load) begin
            send_entry <= {sweep_word, reg_rd_data, applied_count};
        end
    end

endmodule
