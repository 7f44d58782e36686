// ============================================================================
//  cancel_only_logic.sv  Logic that the cancel-only ECO adds to the layout
// ============================================================================

// The ECO joins this logic to the routed 1.1 layout. Its inputs are the
// inverted outputs of existing registers, two ports, and the nets that fed
// the data pins of the registers that change; its outputs drive those data
// pins. Only the registers here are new.
module cob_eco_cancel_only (
    input  logic        clk,

    // Core reset, as the reset synchronizer gives it
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        reset_stage_n,

    // Control registers
    input  logic        access_pending_n,
    input  logic        access_we_n,
    input  logic        access_bit0_n,
    input  logic [9:0]  access_index_n,
    input  logic        transfer_n,
    input  logic [3:0]  transfer_kind_n,
    input  logic [3:0]  transfer_reason_n,
    input  logic [31:0] read_value_old,
    output logic [31:0] read_value,

    // Reject priority of the canonicalizer
    input  logic        cancel_n,
    input  logic [3:0]  reason_old,
    output logic [3:0]  reason
);

    localparam logic [9:0] INDEX_ID         = 10'h000;
    localparam logic [9:0] INDEX_MODE       = 10'h006;
    localparam logic [9:0] INDEX_REJECTS_11 = 10'h01B;

    // Register values
    logic       core_rst_n;
    logic       access_pending;
    logic       access_we;
    logic       access_bit0;
    logic [9:0] access_index;
    logic       transfer_q;
    logic [3:0] transfer_kind;
    logic [3:0] transfer_reason;
    logic       cd2_cancel;

    assign core_rst_n      = scan_mode ? rst_n : !reset_stage_n;
    assign access_pending  = !access_pending_n;
    assign access_we       = !access_we_n;
    assign access_bit0     = !access_bit0_n;
    assign access_index    = ~access_index_n;
    assign transfer_q      = !transfer_n;
    assign transfer_kind   = ~transfer_kind_n;
    assign transfer_reason = ~transfer_reason_n;
    assign cd2_cancel      = !cancel_n;

    // ========================================================================
    //  MODE and REJECTS_11
    // ========================================================================

    logic        mode_cancel_only;
    logic [31:0] reject_count;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            mode_cancel_only <= 1'b0;
        end else if (access_pending && access_we && access_index == INDEX_MODE) begin
            mode_cancel_only <= access_bit0;
        end
    end

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            reject_count <= 32'd0;
        end else if (transfer_q && transfer_kind == 4'd5 && transfer_reason == 4'd11) begin
            reject_count <= reject_count + 32'd1;
        end
    end

    // ========================================================================
    //  Read data
    // ========================================================================

    // The old read value is zero at both new addresses, and the ID changes
    // from 0x434F4201 to 0x434F4202.
    logic read_id;
    logic read_mode;
    logic read_rejects;

    assign read_id      = access_pending && !access_we && access_index == INDEX_ID;
    assign read_mode    = access_pending && !access_we && access_index == INDEX_MODE;
    assign read_rejects = access_pending && !access_we && access_index == INDEX_REJECTS_11;

    always_comb begin
        read_value    = read_value_old | ({32{read_rejects}} & reject_count);
        read_value[0] = (read_value_old[0] && !read_id) || (read_mode && mode_cancel_only)
                        || (read_rejects && reject_count[0]);
        read_value[1] = read_value[1] || read_id;
    end

    // ========================================================================
    //  Reason 11
    // ========================================================================

    // The old reason is 0 to 4, and 0 where the word passed its checks.
    always_comb begin
        reason = reason_old;
        if (reason_old == 4'd0 && !cd2_cancel && mode_cancel_only) begin
            reason = 4'd11;
        end
    end

endmodule
