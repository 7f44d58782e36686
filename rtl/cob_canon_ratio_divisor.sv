// ============================================================================
//  cob_canon_ratio_divisor.sv  Common ratio divisor and its reciprocal
// ============================================================================

module cob_canon_ratio_divisor (
    input  logic [23:0] ratios,
    input  logic [1:0]  last_leg,
    output logic [5:0]  divisor,
    output logic [31:0] reciprocal,
    output logic [6:0]  ratio_scale
);

    logic [3:0]  used;
    logic [63:1] common;
    logic [31:0] reciprocal_table [64];
    logic [6:0]  ratio_scale_table [64];

    assign used = {last_leg == 2'd3, last_leg >= 2'd2, last_leg != 2'd0, 1'b1};

    // Candidate divisors
    // Each candidate from 1 to 63 is tested against every used ratio at once.
    // A zero ratio passes every test and is rejected as malformed elsewhere.
    for (genvar candidate = 1; candidate < 64; candidate++) begin : g_candidate
        logic [3:0] divides;

        for (genvar leg = 0; leg < 4; leg++) begin : g_leg
            assign divides[leg] = (ratios[6*leg +: 6] % 6'(candidate) == 6'd0) | ~used[leg];
        end

        assign common[candidate] = &divides;
    end

    // Greatest common candidate
    always_comb begin
        divisor = 6'd1;
        for (int candidate = 2; candidate < 64; candidate++) begin
            if (common[candidate]) begin
                divisor = 6'(candidate);
            end
        end
    end

    // Reciprocal table
    // Each entry is floor(2^31 / g). With a magnitude of at most 2^31 the
    // product then falls short of the quotient by less than one, so a single
    // remainder test corrects it.
    assign reciprocal_table[0] = 32'd0;

    for (genvar candidate = 1; candidate < 64; candidate++) begin : g_table
        assign reciprocal_table[candidate] = 32'h8000_0000 / 32'(candidate);
    end

    assign reciprocal = reciprocal_table[divisor];

    // Ratio scale table
    // Each entry is ceil(64 / g), which divides every multiple of g up to 63
    // exactly after a shift by six.
    assign ratio_scale_table[0] = 7'd0;

    for (genvar candidate = 1; candidate < 64; candidate++) begin : g_ratio_scale
        assign ratio_scale_table[candidate] = 7'((64 + candidate - 1) / candidate);
    end

    assign ratio_scale = ratio_scale_table[divisor];

endmodule
