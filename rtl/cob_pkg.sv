// ============================================================================
//  cob_pkg.sv  Shared types and codes of the slice
// ============================================================================

package cob_pkg;

    // Report kinds
    localparam logic [3:0] KIND_FILL       = 4'd1;
    localparam logic [3:0] KIND_ACK_REST   = 4'd2;
    localparam logic [3:0] KIND_ACK_DONE   = 4'd3;
    localparam logic [3:0] KIND_ACK_CANCEL = 4'd4;
    localparam logic [3:0] KIND_REJECT     = 4'd5;

    // Reject reasons
    localparam logic [3:0] REASON_NONE          = 4'd0;
    localparam logic [3:0] REASON_MALFORMED     = 4'd1;
    localparam logic [3:0] REASON_OFF_TICK      = 4'd2;
    localparam logic [3:0] REASON_PRICE_RANGE   = 4'd3;
    localparam logic [3:0] REASON_QTY_RANGE     = 4'd4;
    localparam logic [3:0] REASON_SET_FULL      = 4'd5;
    localparam logic [3:0] REASON_ROW_FULL      = 4'd6;
    localparam logic [3:0] REASON_AGG_OVERFLOW  = 4'd7;
    localparam logic [3:0] REASON_POOL_FULL     = 4'd8;
    localparam logic [3:0] REASON_UNKNOWN       = 4'd9;
    localparam logic [3:0] REASON_TAG_MISMATCH  = 4'd10;
    localparam logic [3:0] REASON_CANCEL_ONLY   = 4'd11;

    // Order opcodes
    localparam logic [1:0] OP_NEW    = 2'd0;
    localparam logic [1:0] OP_CANCEL = 2'd1;

    // Key of a level, mixed into the tag that its pool entries store. The
    // rotations spread a small price difference into the upper bits, and
    // they are invertible, so two prices of one signature never share a key.
    function automatic logic [23:0] level_key(logic [7:0] sig, logic [23:0] price);
        logic [23:0] folded;
        folded = price ^ {sig, 16'h0000};
        return folded ^ {folded[14:0], folded[23:15]} ^ {folded[6:0], folded[23:7]};
    endfunction

    // Canonical order as it leaves the directory
    typedef struct packed {
        logic        cancel;
        logic [3:0]  reason;
        logic [7:0]  seq;
        logic [7:0]  sig;
        logic        side;
        logic [23:0] price;
        logic [19:0] qty;
        logic [23:0] tag;
        logic [9:0]  handle;
    } order_t;

endpackage
