// ============================================================================
//  cob_canon_ratio_divisor.sv  Common divisor of the leg ratios
// ============================================================================

module cob_canon_ratio_divisor (
    input  logic [23:0] ratios,
    input  logic [1:0]  last_leg,
    output logic [63:1] divisor_select
);

    logic [3:0]  used;
    logic [63:1] common;

    // Used legs
    assign used = {last_leg == 2'd3, last_leg >= 2'd2, last_leg != 2'd0, 1'b1};

    // Ratio values
    // Each ratio is decoded to the one value it holds, from its two halves,
    // so that every candidate's test is an OR of a few value lines.
    logic [63:0] decoded [4];

    for (genvar leg = 0; leg < 4; leg++) begin : g_decode
        logic [7:0] high;
        logic [7:0] low;

        for (genvar part = 0; part < 8; part++) begin : g_part
            assign high[part] = ratios[6*leg + 3 +: 3] == 3'(part);
            assign low[part]  = ratios[6*leg +: 3] == 3'(part);
        end

        for (genvar number = 0; number < 64; number++) begin : g_number
            assign decoded[leg][number] = high[number / 8] & low[number % 8];
        end
    end

    // Candidate divisors
    // Each candidate from 1 to 63 is tested against every used ratio at once.
    // A zero ratio passes every test and is rejected as malformed elsewhere.
    for (genvar candidate = 1; candidate < 64; candidate++) begin : g_candidate
        logic [63:0] multiples;
        logic [3:0]  divides;

        for (genvar number = 0; number < 64; number++) begin : g_number
            assign multiples[number] = number % candidate == 0;
        end

        for (genvar leg = 0; leg < 4; leg++) begin : g_leg
            assign divides[leg] = |(decoded[leg] & multiples) | ~used[leg];
        end

        assign common[candidate] = &divides;
    end

    // Prime test
    function automatic logic prime(int value);
        if (value < 2) begin
            return 1'b0;
        end
        for (int factor = 2; factor * factor <= value; factor++) begin
            if (value % factor == 0) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // Greatest common candidate
    // A common candidate is the divisor when no prime multiple of it is
    // common, so the select is one-hot without a priority chain.
    for (genvar candidate = 1; candidate < 64; candidate++) begin : g_select
        logic [63:1] multiples;

        for (genvar other = 1; other < 64; other++) begin : g_other
            assign multiples[other] = (other % candidate == 0) && prime(other / candidate);
        end

        assign divisor_select[candidate] = common[candidate] & ~|(common & multiples);
    end

endmodule
