// Commit decision and responses

module l2p_commit
    import l2p_pkg::*;
(
    input  logic                clk,
    input  logic                reset,

    // Request in M2 and its segment after the bypass
    input  op_t                 op,
    input  logic [255:0]        segment,
    output logic [46:0]         current_entry,
    output logic                apply,
    output logic [2:0]          hit_status,
    output logic [255:0]        merged_segment,

    // Response decided in M2
    input  logic                respond_valid,
    input  logic [2:0]          respond_status,

    // Response ports
    output logic                commit_resp_valid,
    input  logic                commit_resp_ready,
    output logic [48:0]         commit_resp_data,
    output logic                lookup_resp_valid,
    input  logic                lookup_resp_ready,
    output logic [57:0]         lookup_resp_data,
    output logic                relocation_resp_valid,
    input  logic                relocation_resp_ready,
    output logic [10:0]         relocation_resp_data,
    output logic [2:0][2:0]     response_held
);

    logic [1:0]  word;
    logic [46:0] new_entry;
    logic        location_match;

    // Select the entry of the LBA
    assign word = op.request.lba[1:0];
    assign current_entry = segment[64 * word +: 47];

    // Build the new entry and compare the expected location
    assign new_entry = {1'b1, op.request.size, op.request.new_offset, op.request.new_page};
    assign location_match = current_entry[46]
        && current_entry[27:0] == op.request.old_page
        && current_entry[37:28] == op.request.old_offset
        && current_entry[45:38] == op.request.size;

    always_comb begin
        apply = 1'b0;
        hit_status = STATUS_DONE;
        if (op.kind == OP_COMMIT) begin
            apply = 1'b1;
        end else if (op.kind == OP_RELOCATION) begin
            apply = location_match;
            hit_status = location_match ? STATUS_DONE : STATUS_REJECTED;
        end
    end

    // Merge the new entry into the segment
    assign merged_segment = (segment & ~({192'd0, {64{1'b1}}} << (64 * word))) | ({192'd0, 17'd0, new_entry} << (64 * word));

    // Format the responses
    logic [2:0][57:0] response_data;
    logic [2:0]       response_push;

    always_comb begin
        response_data = '0;
        response_data[0][48:0] = {op.request.tag, respond_status, op.request.new_offset, op.request.new_page};
        response_data[1] = {op.request.tag, respond_status, (respond_status == STATUS_DONE) ? current_entry : 47'd0};
        response_data[2][10:0] = {op.request.tag, respond_status};
        for (int p = 0; p < 3; p++) begin
            response_push[p] = respond_valid && op.request.port == 2'(p);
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

    // Output register and four-entry queue for each port
    logic [2:0] port_ready;
    logic [2:0] port_valid;
    logic [2:0][57:0] port_data;

    assign port_ready = {relocation_resp_ready, lookup_resp_ready, commit_resp_ready};
    assign commit_resp_valid = port_valid[0];
    assign commit_resp_data = port_data[0][48:0];
    assign lookup_resp_valid = port_valid[1];
    assign lookup_resp_data = port_data[1];
    assign relocation_resp_valid = port_valid[2];
    assign relocation_resp_data = port_data[2][10:0];

    for (genvar p = 0; p < 3; p++) begin : g_port
        localparam int WIDTH = (p == 0) ? COMMIT_RESPONSE_WIDTH
                             : (p == 1) ? LOOKUP_RESPONSE_WIDTH : RELOCATION_RESPONSE_WIDTH;

        logic [3:0][WIDTH-1:0] queue;
        logic [1:0]       head;
        logic [1:0]       tail;
        logic [2:0]       count;
        logic             out_valid;
        logic [WIDTH-1:0] out_data;
        logic             out_free;
        logic             take_queue;
        logic             take_direct;
        logic             push;

        assign out_free = !out_valid || port_ready[p];
        assign take_queue = out_free && count != 3'd0;
        assign take_direct = out_free && count == 3'd0 && response_push[p];
        assign push = response_push[p] && !take_direct;

        always_ff @(posedge clk) begin
            if (reset) begin
                head <= 2'd0;
                tail <= 2'd0;
                count <= 3'd0;
            end else begin
                head <= head + 2'(take_queue);
                tail <= tail + 2'(push);
                count <= count + 3'(push) - 3'(take_queue);
            end
        end

        // Store a queued response
        for (genvar k = 0; k < 4; k++) begin : g_slot
            logic [WIDTH-1:0] stored;

            always_ff @(posedge clk) begin
                if (push && tail == 2'(k)) begin
                    stored <= response_data[p][WIDTH-1:0];
                end
            end

            assign queue[k] = stored;
        end

        // Load the output register
        always_ff @(posedge clk) begin
            if (reset) begin
                out_valid <= 1'b0;
            end else if (out_free) begin
                out_valid <= take_queue || take_direct;
            end
        end

        always_ff @(posedge clk) begin
            if (take_queue) begin
                out_data <= queue[head];
            end else if (take_direct) begin
                out_data <= response_data[p][WIDTH-1:0];
            end
        end

        assign port_valid[p] = out_valid;
        assign port_data[p] = 58'(out_data);
        assign response_held[p] = count + 3'(out_valid);

        a_queue_room: assert property (@(posedge clk) disable iff (reset || before_reset)
            !(push) || (count != 3'd4 || take_queue));
    end

endmodule
