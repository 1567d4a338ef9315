// Core registers and flush control

module l2p_config_regs
    import l2p_pkg::*;
(
    input  logic              clk,
    input  logic              reset,

    // Ring node
    input  logic              reg_wr_valid,
    input  logic [4:0]        reg_wr_addr,
    input  logic [31:0]       reg_wr_data,
    output logic              reg_wr_done,
    input  logic [4:0]        reg_rd_addr,
    output logic [31:0]       reg_rd_data,

    // Configuration
    output logic [39:5]       map_base,
    output logic              map_base_write,
    output logic [39:5]       header_base,
    output logic [39:5]       journal_base,
    output logic [15:0]       journal_beats,
    output logic [15:0]       journal_read,
    output logic              journal_restart,
    output logic [31:0]       lba_count,
    output logic [27:0]       counter_window,

    // Page runs
    output logic              run_write,
    output logic [2:0]        run_stream,
    output logic [27:0]       run_start,
    output logic [15:0]       run_pages,
    input  logic [7:0]        run_given,
    input  logic [7:0]        page_open,

    // Counter access
    input  logic              clearing,
    output logic              counter_valid,
    output logic              counter_write,
    output logic [9:0]        counter_index,
    output logic [15:0]       counter_wdata,
    input  logic              counter_done,
    input  logic [15:0]       counter_rdata,
    input  logic              counter_saturated,
    input  logic              counter_underflow,

    // Journal
    input  logic [15:0]       journal_write,
    input  logic              journal_full,
    input  logic              journal_empty,

    // Errors
    input  logic              write_failed,
    output logic              sticky_error,

    // Flush
    input  logic              changes_queued,
    input  logic [2:0][5:0]   port_entries,
    input  logic              record_in_w,
    output logic              change_hold,
    output logic              walk_start,
    input  logic              walk_busy,
    output logic              close_start,
    input  logic              close_busy,
    output logic              journal_flush,
    input  logic              journal_flush_busy,
    input  logic              writeback_busy,

    output logic              core_ready
);

    localparam logic [4:0] STATUS_WORD = 5'h00;
    localparam logic [4:0] CONTROL_WORD = 5'h01;
    localparam logic [4:0] MAP_BASE_LO_WORD = 5'h02;
    localparam logic [4:0] MAP_BASE_HI_WORD = 5'h03;
    localparam logic [4:0] HEADER_BASE_LO_WORD = 5'h04;
    localparam logic [4:0] HEADER_BASE_HI_WORD = 5'h05;
    localparam logic [4:0] JOURNAL_BASE_LO_WORD = 5'h06;
    localparam logic [4:0] JOURNAL_BASE_HI_WORD = 5'h07;
    localparam logic [4:0] JOURNAL_BEATS_WORD = 5'h08;
    localparam logic [4:0] JOURNAL_WRITE_WORD = 5'h09;
    localparam logic [4:0] JOURNAL_READ_WORD = 5'h0A;
    localparam logic [4:0] LBA_COUNT_WORD = 5'h0B;
    localparam logic [4:0] COUNTER_WINDOW_WORD = 5'h0C;
    localparam logic [4:0] COUNTER_INDEX_WORD = 5'h0D;
    localparam logic [4:0] COUNTER_DATA_WORD = 5'h0E;
    localparam logic [4:0] RUN_STATUS_WORD = 5'h0F;

    localparam logic [2:0] FLUSH_IDLE = 3'd0;
    localparam logic [2:0] FLUSH_DRAIN = 3'd1;
    localparam logic [2:0] FLUSH_START = 3'd2;
    localparam logic [2:0] FLUSH_SETTLE = 3'd3;
    localparam logic [2:0] FLUSH_WAIT = 3'd4;

    logic [9:0]       index;
    logic [15:0]      counter_value;
    logic [7:0][27:0] run_start_word;
    logic [7:0][15:0] run_pages_word;
    logic             saturated;
    logic             underflow;
    logic [2:0]       flush_state;

    // Take one ring write at a time
    logic       write_busy;
    logic       write_new;
    logic       write_counter;
    logic       counter_busy;
    logic       counter_refresh;
    logic [5:0] refresh_timer;
    logic       counter_pending_done;
    logic       write_counter_start;

    assign write_new = reg_wr_valid && !write_busy && !counter_busy;
    assign write_counter = reg_wr_addr == COUNTER_WINDOW_WORD || reg_wr_addr == COUNTER_INDEX_WORD
                        || reg_wr_addr == COUNTER_DATA_WORD;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_busy <= 1'b0;
            reg_wr_done <= 1'b0;
            counter_pending_done <= 1'b0;
        end else begin
            reg_wr_done <= 1'b0;
            if (write_new) begin
                write_busy <= 1'b1;
                counter_pending_done <= write_counter;
                reg_wr_done <= !write_counter;
            end else if (counter_pending_done && counter_done) begin
                counter_pending_done <= 1'b0;
                reg_wr_done <= 1'b1;
            end else if (reg_wr_done) begin
                write_busy <= 1'b0;
            end
        end
    end

    // Registers written from the ring
    always_ff @(posedge clk) begin
        if (reset) begin
            map_base <= '0;
            header_base <= '0;
            journal_base <= '0;
            journal_beats <= 16'h0100;
            journal_read <= '0;
            lba_count <= 32'hffff_ffff;
            counter_window <= '0;
            index <= '0;
            run_start_word <= '0;
            run_pages_word <= '0;
        end else if (write_new) begin
            case (reg_wr_addr)
                MAP_BASE_LO_WORD:     map_base[31:5] <= reg_wr_data[31:5];
                MAP_BASE_HI_WORD:     map_base[39:32] <= reg_wr_data[7:0];
                HEADER_BASE_LO_WORD:  header_base[31:5] <= reg_wr_data[31:5];
                HEADER_BASE_HI_WORD:  header_base[39:32] <= reg_wr_data[7:0];
                JOURNAL_BASE_LO_WORD: begin
                    journal_base[31:5] <= reg_wr_data[31:5];
                    journal_read <= '0;
                end
                JOURNAL_BASE_HI_WORD: begin
                    journal_base[39:32] <= reg_wr_data[7:0];
                    journal_read <= '0;
                end
                JOURNAL_BEATS_WORD: begin
                    journal_beats <= reg_wr_data[15:0];
                    journal_read <= '0;
                end
                JOURNAL_READ_WORD:    journal_read <= reg_wr_data[15:0];
                LBA_COUNT_WORD:       lba_count <= reg_wr_data;
                COUNTER_WINDOW_WORD:  counter_window <= reg_wr_data[27:0];
                COUNTER_INDEX_WORD:   index <= reg_wr_data[9:0];
                default: begin
                    if (reg_wr_addr[4] && !reg_wr_addr[0]) begin
                        run_start_word[reg_wr_addr[3:1]] <= reg_wr_data[27:0];
                    end
                    if (reg_wr_addr[4] && reg_wr_addr[0]) begin
                        run_pages_word[reg_wr_addr[3:1]] <= reg_wr_data[15:0];
                    end
                end
            endcase
        end
    end

    // Empty the map cache after a write of MAP_BASE
    always_ff @(posedge clk) begin
        if (reset) begin
            map_base_write <= 1'b0;
        end else begin
            map_base_write <= write_new && (reg_wr_addr == MAP_BASE_LO_WORD || reg_wr_addr == MAP_BASE_HI_WORD);
        end
    end

    // Restart the journal pointers with JOURNAL_READ when the buffer moves or changes size
    assign journal_restart = write_new && (reg_wr_addr == JOURNAL_BASE_LO_WORD || reg_wr_addr == JOURNAL_BASE_HI_WORD
                                        || reg_wr_addr == JOURNAL_BEATS_WORD);

    // Give a run to the packer
    assign run_write = write_new && reg_wr_addr[4] && reg_wr_addr[0] && reg_wr_data[15:0] != 16'd0;
    assign run_stream = reg_wr_addr[3:1];
    assign run_start = run_start_word[reg_wr_addr[3:1]];
    assign run_pages = reg_wr_data[15:0];

    // Access one counter for the ring, and read the shown count again every 16 cycles
    always_ff @(posedge clk) begin
        if (reset) begin
            counter_busy <= 1'b0;
            counter_valid <= 1'b0;
            refresh_timer <= '0;
        end else begin
            counter_valid <= 1'b0;
            refresh_timer <= refresh_timer + 6'd1;
            if (counter_busy && counter_done) begin
                counter_busy <= 1'b0;
            end else if (!counter_busy && write_counter_start) begin
                counter_busy <= 1'b1;
                counter_valid <= 1'b1;
            end else if (!counter_busy && counter_refresh) begin
                counter_busy <= 1'b1;
                counter_valid <= 1'b1;
            end
        end
    end

    assign write_counter_start = write_new && write_counter;
    assign counter_refresh = refresh_timer[3:0] == 4'd0 && !clearing && !reg_wr_valid;

    always_ff @(posedge clk) begin
        if (write_counter_start) begin
            counter_write <= reg_wr_addr == COUNTER_DATA_WORD;
            counter_index <= (reg_wr_addr == COUNTER_INDEX_WORD) ? reg_wr_data[9:0] : index;
            counter_wdata <= reg_wr_data[15:0];
        end else if (!counter_busy && counter_refresh) begin
            counter_write <= 1'b0;
            counter_index <= index;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            counter_value <= '0;
        end else if (counter_busy && counter_done) begin
            counter_value <= counter_rdata;
        end
    end

    // Sticky bits
    always_ff @(posedge clk) begin
        if (reset) begin
            sticky_error <= 1'b0;
            saturated <= 1'b0;
        end else begin
            if (write_failed) begin
                sticky_error <= 1'b1;
            end
            if (counter_saturated) begin
                saturated <= 1'b1;
            end else if (write_new && reg_wr_addr == CONTROL_WORD && reg_wr_data[1]) begin
                saturated <= 1'b0;
            end
        end
    end

    // Underflow beside saturated, with its clear and its priority
    always_ff @(posedge clk) begin
        if (reset) begin
            underflow <= 1'b0;
        end else if (counter_underflow) begin
            underflow <= 1'b1;
        end else if (write_new && reg_wr_addr == CONTROL_WORD && reg_wr_data[1]) begin
            underflow <= 1'b0;
        end
    end

    // Flush sequence
    logic drained;

    assign drained = !changes_queued && port_entries[PORT_COMMIT] == 6'd0
                  && port_entries[PORT_RELOCATION] == 6'd0 && !record_in_w;

    always_ff @(posedge clk) begin
        if (reset) begin
            flush_state <= FLUSH_IDLE;
        end else begin
            case (flush_state)
                FLUSH_IDLE: begin
                    if (write_new && reg_wr_addr == CONTROL_WORD && reg_wr_data[0]) begin
                        flush_state <= FLUSH_DRAIN;
                    end
                end
                FLUSH_DRAIN: begin
                    if (drained) begin
                        flush_state <= FLUSH_START;
                    end
                end
                FLUSH_START: begin
                    flush_state <= FLUSH_SETTLE;
                end
                FLUSH_SETTLE: begin
                    flush_state <= FLUSH_WAIT;
                end
                FLUSH_WAIT: begin
                    if (!walk_busy && !close_busy && !journal_flush_busy && !writeback_busy) begin
                        flush_state <= FLUSH_IDLE;
                    end
                end
                default: begin
                    flush_state <= FLUSH_IDLE;
                end
            endcase
        end
    end

    assign change_hold = flush_state != FLUSH_IDLE;
    assign walk_start = flush_state == FLUSH_START;
    assign close_start = flush_state == FLUSH_START;
    assign journal_flush = flush_state == FLUSH_START;

    // Core ready once the counters are clear
    always_ff @(posedge clk) begin
        if (reset) begin
            core_ready <= 1'b0;
        end else begin
            core_ready <= !clearing;
        end
    end

    // Register reads for the ring copy
    logic [31:0] status_word;
    logic [31:0] run_status_word;

    assign status_word = {25'd0, underflow, journal_empty || change_hold, journal_full, saturated, sticky_error,
                          change_hold, clearing || !core_ready};
    assign run_status_word = {16'd0, page_open, run_given};

    always_comb begin
        case (reg_rd_addr)
            STATUS_WORD:          reg_rd_data = status_word;
            MAP_BASE_LO_WORD:     reg_rd_data = {map_base[31:5], 5'd0};
            MAP_BASE_HI_WORD:     reg_rd_data = {24'd0, map_base[39:32]};
            HEADER_BASE_LO_WORD:  reg_rd_data = {header_base[31:5], 5'd0};
            HEADER_BASE_HI_WORD:  reg_rd_data = {24'd0, header_base[39:32]};
            JOURNAL_BASE_LO_WORD: reg_rd_data = {journal_base[31:5], 5'd0};
            JOURNAL_BASE_HI_WORD: reg_rd_data = {24'd0, journal_base[39:32]};
            JOURNAL_BEATS_WORD:   reg_rd_data = {16'd0, journal_beats};
            JOURNAL_WRITE_WORD:   reg_rd_data = {16'd0, journal_write};
            JOURNAL_READ_WORD:    reg_rd_data = {16'd0, journal_read};
            LBA_COUNT_WORD:       reg_rd_data = lba_count;
            COUNTER_WINDOW_WORD:  reg_rd_data = {4'd0, counter_window};
            COUNTER_INDEX_WORD:   reg_rd_data = {22'd0, index};
            COUNTER_DATA_WORD:    reg_rd_data = {16'd0, counter_value};
            RUN_STATUS_WORD:      reg_rd_data = run_status_word;
            default: begin
                if (reg_rd_addr[4] && !reg_rd_addr[0]) begin
                    reg_rd_data = {4'd0, run_start_word[reg_rd_addr[3:1]]};
                end else if (reg_rd_addr[4]) begin
                    reg_rd_data = {16'd0, run_pages_word[reg_rd_addr[3:1]]};
                end else begin
                    reg_rd_data = 32'd0;
                end
            end
        endcase
    end

endmodule
