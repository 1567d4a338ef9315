// Map engine package

package l2p_pkg;

    // Sizes
    localparam int PORT_RESERVE = 4;
    localparam int RESPONSE_SLOTS = 5;
    localparam int JOURNAL_CREDITS = 132;
    localparam int PAGE_UNITS = 1024;

    // Response widths
    localparam int COMMIT_RESPONSE_WIDTH = 49;
    localparam int LOOKUP_RESPONSE_WIDTH = 58;
    localparam int RELOCATION_RESPONSE_WIDTH = 11;

    // Status codes
    localparam logic [2:0] STATUS_DONE = 3'd0;
    localparam logic [2:0] STATUS_REJECTED = 3'd1;
    localparam logic [2:0] STATUS_RANGE = 3'd2;
    localparam logic [2:0] STATUS_NO_RUN = 3'd3;
    localparam logic [2:0] STATUS_AXI_ERROR = 3'd4;

    // Request ports
    localparam logic [1:0] PORT_COMMIT = 2'd0;
    localparam logic [1:0] PORT_LOOKUP = 2'd1;
    localparam logic [1:0] PORT_RELOCATION = 2'd2;

    // Pipeline operation kinds
    localparam logic [2:0] OP_COMMIT = 3'd0;
    localparam logic [2:0] OP_LOOKUP = 3'd1;
    localparam logic [2:0] OP_RELOCATION = 3'd2;
    localparam logic [2:0] OP_FILL = 3'd3;
    localparam logic [2:0] OP_WALK = 3'd4;

    // In-flight entry states
    localparam logic [2:0] ENTRY_FREE = 3'd0;
    localparam logic [2:0] ENTRY_PIPE = 3'd1;
    localparam logic [2:0] ENTRY_WAIT = 3'd2;
    localparam logic [2:0] ENTRY_READY = 3'd3;
    localparam logic [2:0] ENTRY_PARK_FILL = 3'd4;
    localparam logic [2:0] ENTRY_PARK_SET = 3'd5;
    localparam logic [2:0] ENTRY_PARK_WRITEBACK = 3'd6;

    // M2 outcomes for a request
    localparam logic [2:0] OUTCOME_NONE = 3'd0;
    localparam logic [2:0] OUTCOME_RESPOND = 3'd1;
    localparam logic [2:0] OUTCOME_OWNER = 3'd2;
    localparam logic [2:0] OUTCOME_PARK_SET = 3'd3;
    localparam logic [2:0] OUTCOME_PARK_WRITEBACK = 3'd4;
    localparam logic [2:0] OUTCOME_WAIT = 3'd5;

    // Request as kept in the in-flight table and carried down the pipe
    typedef struct packed {
        logic [1:0]  port;
        logic [31:0] lba;
        logic [7:0]  tag;
        logic [7:0]  size;
        logic [27:0] old_page;
        logic [9:0]  old_offset;
        logic [27:0] new_page;
        logic [9:0]  new_offset;
        logic [2:0]  status;
    } request_t;

    // Operation in a pipeline stage
    typedef struct packed {
        logic        valid;
        logic [2:0]  kind;
        logic [5:0]  entry;
        logic        fill_failed;
        request_t    request;
    } op_t;

    // Cached segment with its tag and flags
    typedef struct packed {
        logic         valid;
        logic         dirty;
        logic [21:0]  tag;
        logic [255:0] data;
    } line_t;

endpackage
