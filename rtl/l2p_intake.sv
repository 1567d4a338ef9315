// Request intake and slot select

module l2p_intake
    import l2p_pkg::*;
(
    input  logic              clk,
    input  logic              reset,

    // Request ports
    input  logic              commit_valid,
    output logic              commit_ready,
    input  logic [63:0]       commit_data,
    input  logic              lookup_valid,
    output logic              lookup_ready,
    input  logic [39:0]       lookup_data,
    input  logic              relocation_valid,
    output logic              relocation_ready,
    input  logic [127:0]      relocation_data,

    // Control
    input  logic              core_ready,
    input  logic              ports_closed,
    input  logic              change_hold,
    input  logic              sticky_error,
    input  logic [31:0]       lba_count,
    input  logic              upd_hold,
    input  logic [2:0]        journal_released,
    input  logic              journal_return,
    output logic              journal_empty,
    output logic              changes_queued,

    // Packer
    output logic [2:0]        commit_stream,
    output logic [7:0]        commit_size,
    output logic [31:0]       commit_lba,
    input  logic              packer_room,
    output logic              packer_take,

    // In-flight table
    output logic [31:0]       search_lba,
    input  logic [5:0]        free_entry,
    input  logic [2:0]        allocate_allowed,
    output logic              allocate_valid,
    output request_t          allocate_request,
    output logic [2:0]        credit_available,
    input  logic              stage_valid,
    input  logic              stage_owner,
    input  logic              owner_slot,
    input  op_t               stage_op,
    output logic              stage_issue,
    output logic              fill_issue,

    // Map cache
    input  logic              write_hold_valid,
    input  logic [1:0]        write_hold_bank,
    input  logic              fill_in_m2,
    input  logic [2:0]        pipe_valid,
    input  logic [2:0][1:0]   pipe_port,
    input  logic [2:0][2:0]   response_held,
    input  logic              fill_ready,
    input  logic              walk_request,
    input  logic [7:0]        walk_set,
    output logic              walk_issue,
    output op_t               issue_op
);

    // Credit of a port by its code
    function automatic logic port_credit(input logic [1:0] port, input logic [2:0] credit);
        return (port == PORT_COMMIT && credit[0]) || (port == PORT_LOOKUP && credit[1])
            || (port == PORT_RELOCATION && credit[2]);
    endfunction

    // Two port register slots for each port
    // The head is the older slot. The offer is the slot that slot select may take: the younger one while
    // the head waits for a request of its LBA in another port, else the head.
    logic [2:0][1:0]          slot_valid;
    logic [2:0]               head;
    logic [2:0]               tail;
    logic [2:0]               offer;
    logic [2:0][1:0][5:0]     slot_block;
    logic [1:0][63:0]         commit_slot;
    logic [1:0][39:0]         lookup_slot;
    logic [1:0][127:0]        relocation_slot;
    logic [2:0][1:0][31:0]    slot_lba;

    logic [2:0]               accept;
    logic [2:0][31:0]         accept_lba;
    logic [2:0]               grant;
    logic [2:0]               port_ready;
    logic [2:0]               offer_valid;
    logic [2:0]               offer_blocked;
    logic [5:0]               pop_vector;

    assign accept_lba[0] = commit_data[31:0];
    assign accept_lba[1] = lookup_data[31:0];
    assign accept_lba[2] = relocation_data[31:0];

    always_comb begin
        for (int t = 0; t < 2; t++) begin
            slot_lba[0][t] = commit_slot[t][31:0];
            slot_lba[1][t] = lookup_slot[t][31:0];
            slot_lba[2][t] = relocation_slot[t][31:0];
        end
    end

    // Ready from registered state only
    // The table room is taken a cycle late, so one more request can enter a port register after the
    // table fills. It waits there like any other.
    logic [2:0] table_room;

    always_ff @(posedge clk) begin
        if (reset) begin
            table_room <= '0;
        end else begin
            table_room <= allocate_allowed;
        end
    end

    always_comb begin
        for (int p = 0; p < 3; p++) begin
            port_ready[p] = slot_valid[p] != 2'b11 && table_room[p] && core_ready && !ports_closed;
        end
        port_ready[0] = port_ready[0] && !change_hold;
        port_ready[2] = port_ready[2] && !change_hold;
    end

    assign commit_ready = port_ready[0];
    assign lookup_ready = port_ready[1];
    assign relocation_ready = port_ready[2];
    assign accept = {relocation_valid, lookup_valid, commit_valid} & port_ready;

    // Slots that leave in this cycle
    always_comb begin
        pop_vector = '0;
        for (int p = 0; p < 3; p++) begin
            pop_vector[2 * p + int'(offer[p])] = grant[p];
        end
    end

    // Block a new request behind older ones of the same LBA in the other ports
    logic [2:0][5:0] accept_block;

    always_comb begin
        for (int p = 0; p < 3; p++) begin
            accept_block[p] = '0;
            for (int q = 0; q < 3; q++) begin
                if (q != p) begin
                    for (int t = 0; t < 2; t++) begin
                        accept_block[p][2 * q + t] = slot_valid[q][t] && !pop_vector[2 * q + t]
                                                   && slot_lba[q][t] == accept_lba[p];
                    end
                    // Same-cycle arrivals are ordered by port number
                    if (q < p) begin
                        accept_block[p][2 * q + int'(tail[q])] = accept_block[p][2 * q + int'(tail[q])]
                                                               || accept[q] && accept_lba[q] == accept_lba[p];
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            slot_valid <= '0;
            head <= '0;
            tail <= '0;
        end else begin
            for (int p = 0; p < 3; p++) begin
                if (accept[p]) begin
                    slot_valid[p][tail[p]] <= 1'b1;
                    tail[p] <= !tail[p];
                end
                if (grant[p]) begin
                    slot_valid[p][offer[p]] <= 1'b0;
                    if (offer[p] == head[p]) begin
                        head[p] <= !head[p];
                    end else begin
                        tail[p] <= !tail[p];
                    end
                end
            end
        end
    end

    // Offer the younger slot while the head stays blocked
    // A younger request of the head's LBA waits for the same older request as the head, so only
    // requests of other LBAs pass it. A younger commit must also have a stream of its own, because each
    // stream gives out its locations in the order of acceptance. The younger slot leaves only a full port
    // register, which takes nothing in that cycle, and after any grant the port holds one request at most.
    logic       commit_own_stream;
    logic [2:0] pass_head;

    assign commit_own_stream = accept[0] ? commit_data[42:40] != commit_slot[head[0]][42:40]
                                         : commit_slot[0][42:40] != commit_slot[1][42:40];

    always_comb begin
        for (int p = 0; p < 3; p++) begin
            pass_head[p] = |(slot_block[p][head[p]] & ~pop_vector) && slot_valid[p][head[p]]
                        && (slot_valid[p][!head[p]] || accept[p]);
        end
        pass_head[0] = pass_head[0] && commit_own_stream;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            offer <= '0;
        end else begin
            for (int p = 0; p < 3; p++) begin
                if (grant[p]) begin
                    offer[p] <= !offer[p];
                end else begin
                    offer[p] <= head[p] ^ pass_head[p];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 3; p++) begin
            for (int t = 0; t < 2; t++) begin
                if (accept[p] && tail[p] == 1'(t)) begin
                    slot_block[p][t] <= accept_block[p];
                end else begin
                    slot_block[p][t] <= slot_block[p][t] & ~pop_vector;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept[0]) begin
            commit_slot[tail[0]] <= commit_data;
        end
        if (accept[1]) begin
            lookup_slot[tail[1]] <= lookup_data;
        end
        if (accept[2]) begin
            relocation_slot[tail[2]] <= relocation_data;
        end
    end

    // Offered request of each port
    logic [63:0]  commit_offer;
    logic [39:0]  lookup_offer;
    logic [127:0] relocation_offer;

    assign commit_offer = commit_slot[offer[0]];
    assign lookup_offer = lookup_slot[offer[1]];
    assign relocation_offer = relocation_slot[offer[2]];

    always_comb begin
        for (int p = 0; p < 3; p++) begin
            offer_valid[p] = slot_valid[p][offer[p]];
            offer_blocked[p] = |slot_block[p][offer[p]];
        end
    end

    assign changes_queued = |slot_valid[0] || |slot_valid[2];

    // Count the responses each port holds in the pipe and its queue
    logic [2:0][3:0] response_count;

    always_comb begin
        for (int p = 0; p < 3; p++) begin
            logic [3:0] held;
            held = 4'(response_held[p]);
            for (int s = 0; s < 3; s++) begin
                held = held + 4'(pipe_valid[s] && pipe_port[s] == 2'(p));
            end
            credit_available[p] = held < 4'(RESPONSE_SLOTS);
            response_count[p] = held;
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

    a_response_credit: assert property (@(posedge clk) disable iff (reset || before_reset)
        response_count[0] <= 4'(RESPONSE_SLOTS) && response_count[1] <= 4'(RESPONSE_SLOTS)
        && response_count[2] <= 4'(RESPONSE_SLOTS));

    // Journal credits
    // The reservation is counted one cycle after the grant, to keep slot select out of the credit adder.
    // Commits and relocations issue at most once in two cycles, so the next one always sees it counted.
    logic [7:0] journal_credit;
    logic       journal_reserve;
    logic       journal_reserved;

    assign journal_empty = journal_credit == 8'd0;

    always_ff @(posedge clk) begin
        if (reset) begin
            journal_reserved <= 1'b0;
        end else begin
            journal_reserved <= journal_reserve;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            journal_credit <= 8'(JOURNAL_CREDITS);
        end else begin
            journal_credit <= journal_credit - 8'(journal_reserved) + 8'(journal_released) + 8'(journal_return);
        end
    end

    // Requests built from the offered slots
    request_t commit_request;
    request_t lookup_request;
    request_t relocation_request;
    logic     commit_in_range;

    assign commit_stream = commit_offer[42:40];
    assign commit_size = commit_offer[39:32];
    assign commit_lba = commit_offer[31:0];
    assign commit_in_range = commit_offer[31:0] < lba_count;

    always_comb begin
        commit_request = '0;
        commit_request.port = PORT_COMMIT;
        commit_request.lba = commit_offer[31:0];
        commit_request.size = commit_offer[39:32];
        commit_request.tag = commit_offer[63:56];
        if (!commit_in_range) begin
            commit_request.status = STATUS_RANGE;
        end else if (sticky_error) begin
            commit_request.status = STATUS_AXI_ERROR;
        end else begin
            commit_request.status = STATUS_DONE;
        end

        lookup_request = '0;
        lookup_request.port = PORT_LOOKUP;
        lookup_request.lba = lookup_offer[31:0];
        lookup_request.tag = lookup_offer[39:32];
        lookup_request.status = (lookup_offer[31:0] < lba_count) ? STATUS_DONE : STATUS_RANGE;

        relocation_request = '0;
        relocation_request.port = PORT_RELOCATION;
        relocation_request.lba = relocation_offer[31:0];
        relocation_request.old_page = relocation_offer[59:32];
        relocation_request.old_offset = relocation_offer[69:60];
        relocation_request.new_page = relocation_offer[97:70];
        relocation_request.new_offset = relocation_offer[107:98];
        relocation_request.size = relocation_offer[115:108];
        relocation_request.tag = relocation_offer[127:120];
        if (relocation_offer[31:0] >= lba_count) begin
            relocation_request.status = STATUS_RANGE;
        end else if (sticky_error) begin
            relocation_request.status = STATUS_AXI_ERROR;
        end else begin
            relocation_request.status = STATUS_DONE;
        end
    end

    // Conditions shared by the slot candidates
    logic       change_issued;
    logic       change_allowed;
    logic [3:0] bank_free;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            bank_free[b] = !(write_hold_valid && write_hold_bank == 2'(b)) && !fill_in_m2;
        end
    end

    assign change_allowed = !change_issued && !upd_hold;

    // Slot candidates in priority order
    logic       stage_change;
    logic       fill_go;
    logic       stage_go;
    logic       walk_go;
    logic [2:0] port_go;
    logic [1:0] round_robin;

    assign stage_change = stage_op.request.port != PORT_LOOKUP;
    assign fill_go = fill_ready && stage_valid && stage_owner && !owner_slot;
    assign stage_go = stage_valid && (!stage_owner || owner_slot)
                   && port_credit(stage_op.request.port, credit_available)
                   && bank_free[stage_op.request.lba[3:2]]
                   && (!stage_change || change_allowed);
    assign walk_go = walk_request && bank_free[walk_set[1:0]];

    always_comb begin
        port_go[0] = offer_valid[0] && !offer_blocked[0] && credit_available[0] && allocate_allowed[0]
                  && bank_free[commit_offer[3:2]] && change_allowed && !journal_empty && packer_room;
        port_go[1] = offer_valid[1] && !offer_blocked[1] && credit_available[1] && allocate_allowed[1]
                  && bank_free[lookup_offer[3:2]];
        port_go[2] = offer_valid[2] && !offer_blocked[2] && credit_available[2] && allocate_allowed[2]
                  && bank_free[relocation_offer[3:2]] && change_allowed && !journal_empty;
        port_go = port_go & {3{core_ready && !ports_closed}};
    end

    // Round-robin grant among the ports
    logic port_slot;

    assign port_slot = !fill_go && !stage_go && !walk_go;

    // Rotate the requests so that the preferred port comes first
    logic [2:0] rotated;
    logic [2:0] rotated_grant;

    always_comb begin
        case (round_robin)
            2'd1:    rotated = {port_go[0], port_go[2], port_go[1]};
            2'd2:    rotated = {port_go[1], port_go[0], port_go[2]};
            default: rotated = port_go;
        endcase
        rotated_grant = rotated & ~(rotated - 3'd1);
        if (!port_slot) begin
            rotated_grant = '0;
        end
        case (round_robin)
            2'd1:    grant = {rotated_grant[1], rotated_grant[0], rotated_grant[2]};
            2'd2:    grant = {rotated_grant[0], rotated_grant[2], rotated_grant[1]};
            default: grant = rotated_grant;
        endcase
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            round_robin <= 2'd0;
        end else if (grant[0]) begin
            round_robin <= 2'd1;
        end else if (grant[1]) begin
            round_robin <= 2'd2;
        end else if (grant[2]) begin
            round_robin <= 2'd0;
        end
    end

    // Allocate the granted request
    request_t port_request;

    always_comb begin
        if (grant[0]) begin
            port_request = commit_request;
        end else if (grant[1]) begin
            port_request = lookup_request;
        end else begin
            port_request = relocation_request;
        end
    end

    assign search_lba = port_request.lba;
    assign allocate_valid = |grant;
    assign allocate_request = port_request;
    assign packer_take = grant[0] && commit_in_range && !sticky_error;
    assign journal_reserve = (grant[0] || grant[2]) && port_request.status == STATUS_DONE;

    // Operation leaving I1
    assign fill_issue = fill_go;
    assign stage_issue = !fill_go && stage_go;
    assign walk_issue = !fill_go && !stage_go && walk_go;

    always_comb begin
        issue_op = '0;
        if (fill_go) begin
            issue_op.valid = 1'b1;
            issue_op.kind = OP_FILL;
            issue_op.entry = stage_op.entry;
            issue_op.request = stage_op.request;
        end else if (stage_go) begin
            issue_op = stage_op;
        end else if (walk_go) begin
            issue_op.valid = 1'b1;
            issue_op.kind = OP_WALK;
            issue_op.request.lba = {22'd0, walk_set, 2'd0};
        end else if (|grant) begin
            issue_op.valid = 1'b1;
            issue_op.kind = {1'b0, port_request.port};
            issue_op.entry = free_entry;
            issue_op.request = port_request;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            change_issued <= 1'b0;
        end else begin
            change_issued <= (stage_issue && stage_change) || grant[0] || grant[2];
        end
    end

    a_journal_credit: assert property (@(posedge clk) disable iff (reset || before_reset)
        journal_credit <= 8'(JOURNAL_CREDITS));

    // Pass only a blocked head, and only with another LBA and, for commits, another stream
    a_head_passed: assert property (@(posedge clk) disable iff (reset || before_reset)
        (!grant[0] || offer[0] == head[0] || |slot_block[0][head[0]] && slot_lba[0][0] != slot_lba[0][1]
            && commit_slot[0][42:40] != commit_slot[1][42:40])
        && (!grant[1] || offer[1] == head[1] || |slot_block[1][head[1]] && slot_lba[1][0] != slot_lba[1][1])
        && (!grant[2] || offer[2] == head[2] || |slot_block[2][head[2]] && slot_lba[2][0] != slot_lba[2][1]));

endmodule
