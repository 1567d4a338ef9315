// In-flight request table

module l2p_inflight
    import l2p_pkg::*;
#(
    parameter int ENTRIES = 32
) (
    input  logic                 clk,
    input  logic                 reset,

    // Allocation in I1
    input  logic [31:0]          search_lba,
    output logic [5:0]           free_entry,
    output logic [2:0]           allocate_allowed,
    input  logic                 allocate_valid,
    input  request_t             allocate_request,
    input  logic                 location_take,
    input  logic                 location_no_run,
    input  logic [27:0]          location_page,
    input  logic [9:0]           location_offset,
    output logic                 m0_wait,
    output logic [2:0][5:0]      port_entries,

    // Replay stage towards I1
    input  logic [2:0]           credit_available,
    output logic                 stage_valid,
    output logic                 stage_owner,
    output logic                 owner_slot,
    output op_t                  stage_op,
    input  logic                 stage_issue,
    input  logic                 fill_issue,

    // Fill return
    input  logic                 fill_arrive,
    input  logic [5:0]           fill_arrive_entry,
    input  logic                 fill_arrive_error,
    input  logic                 fill_leave,
    input  logic [5:0]           fill_leave_entry,
    input  logic                 fill_written,
    input  logic [7:0]           fill_written_set,

    // Outcome of the request in M2 and of the requests parked behind it
    input  logic                 outcome_valid,
    input  logic [5:0]           outcome_entry,
    input  logic [2:0]           outcome,
    input  logic [1:0]           outcome_port,
    input  logic                 kill_m0,
    input  logic [5:0]           kill_m0_entry,
    input  logic                 kill_m1,
    input  logic [5:0]           kill_m1_entry,
    input  logic                 writeback_busy,

    // Set busy search in M2
    output logic [ENTRIES-1:0]   fill_pending,
    output logic [ENTRIES-1:0][7:0] entry_set,

    // Fill reads
    input  logic [39:5]          map_base,
    output logic                 read_valid,
    input  logic                 read_ready,
    output logic [5:0]           read_id,
    output logic [39:0]          read_address
);

    // Credit of a port by its code, as it stood in the previous cycle
    // The replay pick takes last cycle's credits to stay off the path from the pipe contents. I1 checks
    // the staged replay against the credits of its own cycle.
    logic [2:0] credit_seen;

    always_ff @(posedge clk) begin
        if (reset) begin
            credit_seen <= '0;
        end else begin
            credit_seen <= credit_available;
        end
    end

    function automatic logic port_credit(input logic [1:0] port);
        return (port == PORT_COMMIT && credit_seen[0]) || (port == PORT_LOOKUP && credit_seen[1])
            || (port == PORT_RELOCATION && credit_seen[2]);
    endfunction

    logic [ENTRIES-1:0][2:0]          state;
    logic [ENTRIES-1:0][2:0]          state_next;
    logic [ENTRIES-1:0]               fill_failed;
    logic [ENTRIES-1:0]               read_request;
    logic [ENTRIES-1:0][ENTRIES-1:0]  wait_mask;
    logic [ENTRIES-1:0][ENTRIES-1:0]  older;
    request_t [ENTRIES-1:0]           payload;

    logic [ENTRIES-1:0] allocate_onehot;
    logic [ENTRIES-1:0] free_vector;
    logic [ENTRIES-1:0] leave_vector;
    logic [ENTRIES-1:0] match_vector;
    logic [ENTRIES-1:0] pipe_vector;
    logic [ENTRIES-1:0] ready_vector;
    logic               free_any;

    // Lowest set bit of a vector
    function automatic logic [ENTRIES-1:0] lowest_one(input logic [ENTRIES-1:0] vector);
        logic [ENTRIES-1:0] result;
        logic               found;
        result = '0;
        found = 1'b0;
        for (int i = 0; i < ENTRIES; i++) begin
            result[i] = vector[i] & ~found;
            found = found | vector[i];
        end
        return result;
    endfunction

    // Index of a one-hot vector
    function automatic logic [5:0] index_of(input logic [ENTRIES-1:0] onehot);
        logic [5:0] result;
        result = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            if (onehot[i]) begin
                result = result | 6'(i);
            end
        end
        return result;
    endfunction

    // Decode an entry index
    function automatic logic [ENTRIES-1:0] decode(input logic [5:0] index);
        logic [ENTRIES-1:0] result;
        for (int i = 0; i < ENTRIES; i++) begin
            result[i] = index == 6'(i);
        end
        return result;
    endfunction

    // Entry vectors by state
    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            free_vector[i] = state[i] == ENTRY_FREE;
            pipe_vector[i] = state[i] == ENTRY_PIPE;
            ready_vector[i] = state[i] == ENTRY_READY;
            entry_set[i] = payload[i].lba[9:2];
        end
    end

    // Pick the entry to allocate
    assign allocate_onehot = lowest_one(free_vector);
    assign free_any = |free_vector;
    assign free_entry = index_of(allocate_onehot);

    // Write the request of a new entry in the cycle after I1, when the packer has registered the location
    // of a commit. Until then the search takes the new entry's LBA from the pending register.
    logic               pending_valid;
    logic [ENTRIES-1:0] pending_onehot;
    logic               pending_take;
    request_t           pending_request;
    request_t           stored_request;
    logic               pending_match;

    always_ff @(posedge clk) begin
        if (reset) begin
            pending_valid <= 1'b0;
        end else begin
            pending_valid <= allocate_valid;
        end
        pending_onehot <= allocate_onehot;
        pending_take <= location_take;
        pending_request <= allocate_request;
    end

    always_comb begin
        stored_request = pending_request;
        if (pending_take) begin
            stored_request.new_page = location_page;
            stored_request.new_offset = location_offset;
            if (location_no_run) begin
                stored_request.status = STATUS_NO_RUN;
                stored_request.new_page = '0;
                stored_request.new_offset = '0;
            end
        end
    end

    // Search for older requests of the same LBA
    assign pending_match = pending_request.lba == search_lba;

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            if (pending_valid && pending_onehot[i]) begin
                match_vector[i] = pending_match;
            end else begin
                match_vector[i] = ~free_vector[i] & (payload[i].lba == search_lba);
            end
        end
    end

    // Entries that leave the table in this cycle
    assign leave_vector = (outcome_valid && outcome == OUTCOME_RESPOND) ? decode(outcome_entry) : '0;

    // Count the entries of each port
    logic [2:0][5:0] port_count;
    logic [5:0]      free_count;

    always_ff @(posedge clk) begin
        if (reset) begin
            port_count <= '0;
        end else begin
            for (int p = 0; p < 3; p++) begin
                port_count[p] <= port_count[p]
                    + 6'(allocate_valid && allocate_request.port == 2'(p))
                    - 6'(outcome_valid && outcome == OUTCOME_RESPOND && outcome_port == 2'(p));
            end
        end
    end

    assign port_entries = port_count;

    // Keep four entries for each port
    logic [2:0][5:0] port_reserve;

    always_comb begin
        free_count = 6'(ENTRIES) - port_count[0] - port_count[1] - port_count[2];
        for (int p = 0; p < 3; p++) begin
            port_reserve[p] = (port_count[p] < 6'(PORT_RESERVE)) ? 6'(PORT_RESERVE) - port_count[p] : 6'd0;
        end
        allocate_allowed[0] = free_any
                           && (port_count[0] < 6'(PORT_RESERVE) || free_count > port_reserve[1] + port_reserve[2]);
        allocate_allowed[1] = free_any
                           && (port_count[1] < 6'(PORT_RESERVE) || free_count > port_reserve[0] + port_reserve[2]);
        allocate_allowed[2] = free_any
                           && (port_count[2] < 6'(PORT_RESERVE) || free_count > port_reserve[0] + port_reserve[1]);
    end

    // Store the request of a new entry
    for (genvar k = 0; k < ENTRIES; k++) begin : g_payload
        request_t stored;

        always_ff @(posedge clk) begin
            if (pending_valid && pending_onehot[k]) begin
                stored <= stored_request;
            end
        end

        assign payload[k] = stored;
    end

    // A new request waits behind an older one of its LBA that is not in the pipe. It is checked in M0,
    // where the request is dropped from the pipe, to keep the search out of the slot select path.
    logic               m0_check;
    logic [ENTRIES-1:0] m0_match;

    always_ff @(posedge clk) begin
        if (reset) begin
            m0_check <= 1'b0;
        end else begin
            m0_check <= allocate_valid;
        end
        m0_match <= match_vector & ~leave_vector;
    end

    assign m0_wait = m0_check && |(m0_match & ~pipe_vector);

    // Wait masks and the age order
    always_ff @(posedge clk) begin
        for (int i = 0; i < ENTRIES; i++) begin
            if (allocate_valid && allocate_onehot[i]) begin
                wait_mask[i] <= match_vector & ~leave_vector;
            end else begin
                wait_mask[i] <= wait_mask[i] & ~leave_vector;
            end
        end
    end

    // A new entry is younger than every other, so it clears its own row and sets its column.
    always_ff @(posedge clk) begin
        for (int i = 0; i < ENTRIES; i++) begin
            for (int j = i + 1; j < ENTRIES; j++) begin
                if (allocate_valid && allocate_onehot[j]) begin
                    older[i][j] <= 1'b1;
                end else if (allocate_valid && allocate_onehot[i]) begin
                    older[i][j] <= 1'b0;
                end
            end
        end
    end

    // Pick the oldest replay that has a response credit
    logic [ENTRIES-1:0] stage_onehot;
    logic [ENTRIES-1:0] replay_candidate;
    logic [ENTRIES-1:0] replay_pick;

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            replay_candidate[i] = ready_vector[i] & ~(stage_valid & stage_onehot[i]) & port_credit(payload[i].port);
        end
        for (int i = 0; i < ENTRIES; i++) begin
            logic older_waiting;
            older_waiting = 1'b0;
            for (int j = 0; j < ENTRIES; j++) begin
                if (j < i) begin
                    older_waiting = older_waiting | (replay_candidate[j] & older[j][i]);
                end else if (j > i) begin
                    older_waiting = older_waiting | (replay_candidate[j] & ~older[i][j]);
                end
            end
            replay_pick[i] = replay_candidate[i] & ~older_waiting;
        end
    end

    // Replay stage
    logic [1:0]         owner_phase;
    logic [ENTRIES-1:0] stage_source;
    logic               stage_load;

    assign stage_owner = owner_phase != 2'd0;
    assign owner_slot = owner_phase == 2'd2;
    assign stage_load = fill_arrive || owner_phase == 2'd0 || owner_phase == 2'd2;
    assign stage_source = fill_arrive ? decode(fill_arrive_entry) : replay_pick;

    always_ff @(posedge clk) begin
        if (reset) begin
            owner_phase <= 2'd0;
        end else if (fill_arrive) begin
            owner_phase <= 2'd1;
        end else if (owner_phase == 2'd1 && fill_issue) begin
            owner_phase <= 2'd2;
        end else if (owner_phase == 2'd2) begin
            owner_phase <= 2'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            stage_valid <= 1'b0;
        end else if (stage_load) begin
            stage_valid <= |stage_source;
        end
    end

    // Read the staged request out of the table
    request_t stage_request;
    logic     stage_failed;

    always_comb begin
        stage_request = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            stage_request = stage_request | (payload[i] & {$bits(request_t){stage_source[i]}});
        end
        stage_failed = fill_arrive ? fill_arrive_error : |(fill_failed & stage_source);
    end

    always_ff @(posedge clk) begin
        if (stage_load) begin
            stage_onehot <= stage_source;
            stage_op.kind <= {1'b0, stage_request.port};
            stage_op.entry <= index_of(stage_source);
            stage_op.fill_failed <= stage_failed;
            stage_op.request <= stage_request;
        end
    end

    assign stage_op.valid = stage_valid;

    // Entry state changes
    logic [ENTRIES-1:0] outcome_onehot;
    logic [ENTRIES-1:0] kill_vector;
    logic [ENTRIES-1:0] owner_lost;

    assign outcome_onehot = outcome_valid ? decode(outcome_entry) : '0;
    assign kill_vector = (kill_m0 ? decode(kill_m0_entry) : '0) | (kill_m1 ? decode(kill_m1_entry) : '0);
    assign owner_lost = (owner_phase == 2'd2 && !stage_issue) ? stage_onehot : '0;

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            state_next[i] = state[i];
            case (state[i])
                ENTRY_FREE: begin
                    if (allocate_valid && allocate_onehot[i]) begin
                        state_next[i] = ENTRY_PIPE;
                    end
                end
                ENTRY_PIPE: begin
                    if (kill_vector[i]) begin
                        state_next[i] = ENTRY_WAIT;
                    end else if (outcome_onehot[i]) begin
                        case (outcome)
                            OUTCOME_RESPOND:        state_next[i] = ENTRY_FREE;
                            OUTCOME_OWNER:          state_next[i] = ENTRY_PARK_FILL;
                            OUTCOME_PARK_SET:       state_next[i] = ENTRY_PARK_SET;
                            OUTCOME_PARK_WRITEBACK: state_next[i] = ENTRY_PARK_WRITEBACK;
                            OUTCOME_WAIT:           state_next[i] = ENTRY_WAIT;
                            default:                state_next[i] = ENTRY_PIPE;
                        endcase
                    end
                end
                ENTRY_WAIT: begin
                    if (wait_mask[i] == '0) begin
                        state_next[i] = ENTRY_READY;
                    end
                end
                ENTRY_READY: begin
                    if (stage_issue && stage_onehot[i]) begin
                        state_next[i] = ENTRY_PIPE;
                    end
                end
                ENTRY_PARK_FILL: begin
                    if (stage_issue && stage_onehot[i] && owner_slot) begin
                        state_next[i] = ENTRY_PIPE;
                    end else if (owner_lost[i]) begin
                        state_next[i] = ENTRY_PARK_SET;
                    end
                end
                ENTRY_PARK_SET: begin
                    if (fill_written && entry_set[i] == fill_written_set) begin
                        state_next[i] = ENTRY_READY;
                    end
                end
                ENTRY_PARK_WRITEBACK: begin
                    if (!writeback_busy) begin
                        state_next[i] = ENTRY_READY;
                    end
                end
                default: begin
                    state_next[i] = ENTRY_FREE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            state <= '0;
        end else begin
            state <= state_next;
        end
    end

    // Fill flags of each entry
    logic [ENTRIES-1:0] fill_arrive_onehot;
    logic [ENTRIES-1:0] fill_leave_onehot;
    logic [ENTRIES-1:0] owner_onehot;
    logic [ENTRIES-1:0] read_onehot;
    logic [ENTRIES-1:0] read_pick;
    logic               read_load;
    logic [ENTRIES-1:0] allocate_vector;

    assign fill_arrive_onehot = fill_arrive ? decode(fill_arrive_entry) : '0;
    assign fill_leave_onehot = fill_leave ? decode(fill_leave_entry) : '0;
    assign owner_onehot = (outcome_valid && outcome == OUTCOME_OWNER) ? decode(outcome_entry) : '0;
    assign allocate_vector = allocate_valid ? allocate_onehot : '0;
    assign read_pick = lowest_one(read_request);
    assign read_load = (!read_valid || read_ready) && |read_request;
    assign read_onehot = read_load ? read_pick : '0;

    always_ff @(posedge clk) begin
        if (reset) begin
            fill_pending <= '0;
            read_request <= '0;
            fill_failed <= '0;
        end else begin
            fill_pending <= (fill_pending & ~fill_leave_onehot) | owner_onehot;
            read_request <= (read_request & ~read_onehot) | owner_onehot;
            fill_failed <= (fill_failed & ~allocate_vector) | (fill_arrive_error ? fill_arrive_onehot : '0);
        end
    end

    // Send the fill reads
    always_ff @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
        end else if (!read_valid || read_ready) begin
            read_valid <= |read_request;
        end
    end

    always_ff @(posedge clk) begin
        if (read_load) begin
            logic [31:0] lba;
            lba = '0;
            for (int i = 0; i < ENTRIES; i++) begin
                lba = lba | (payload[i].lba & {32{read_pick[i]}});
            end
            read_id <= index_of(read_pick);
            read_address <= {map_base + 35'(lba[31:2]), 5'd0};
        end
    end

    // One fill per set and one read per entry
    function automatic logic other_owner(input logic [5:0] entry);
        logic found;
        found = 1'b0;
        for (int j = 0; j < ENTRIES; j++) begin
            found = found | (fill_pending[j] && 6'(j) != entry && entry_set[j] == payload[entry].lba[9:2]);
        end
        return found;
    endfunction

    // Hold the checks off until the first reset
    // The start value is for simulation. Only the assertions read the flag, so synthesis removes it.
    logic before_reset = 1'b1;

    always_ff @(posedge clk) begin
        if (reset) begin
            before_reset <= 1'b0;
        end
    end

    a_one_owner: assert property (@(posedge clk) disable iff (reset || before_reset)
        !(outcome_valid && outcome == OUTCOME_OWNER) || !other_owner(outcome_entry));

    for (genvar k = 0; k < ENTRIES; k++) begin : g_check
        a_read_owner: assert property (@(posedge clk) disable iff (reset || before_reset)
            !(read_request[k]) || (state[k] == ENTRY_PARK_FILL || state[k] == ENTRY_PARK_SET));
        a_owner_once: assert property (@(posedge clk) disable iff (reset || before_reset)
            !(owner_onehot[k]) || (!fill_pending[k]));
        a_fill_expected: assert property (@(posedge clk) disable iff (reset || before_reset)
            !(fill_arrive_onehot[k]) || (fill_pending[k] && !read_request[k]));
    end

endmodule
