// ============================================================================
//  cob_canon_leg_sort.sv  Leg sort by instrument
// ============================================================================

module cob_canon_leg_sort (
    input  logic [107:0] legs,
    input  logic [1:0]   last_leg,
    output logic [107:0] sorted_legs,
    output logic         duplicate
);

    localparam int LEG_BITS = 27;

    logic [26:0]     leg        [4];
    logic [19:0]     instrument [4];
    logic [3:0]      used;
    logic [1:0]      rank       [4];
    logic [3:0][3:0] ahead;

    // Leg fields
    for (genvar index = 0; index < 4; index++) begin : g_leg
        assign leg[index]        = legs[LEG_BITS*index +: LEG_BITS];
        assign instrument[index] = leg[index][19:0];
    end

    assign used = {last_leg == 2'd3, last_leg >= 2'd2, last_leg != 2'd0, 1'b1};

    // Pairwise order
    // Equal instruments keep their word order, so the ranks of the used legs
    // stay a permutation even for a malformed order. Each compare joins two
    // ten-bit halves, so its two short compares run side by side rather than
    // as one long chain.
    always_comb begin
        logic high_less;
        logic high_equal;
        logic low_less_or_equal;

        duplicate = 1'b0;
        ahead     = '0;
        for (int first = 0; first < 3; first++) begin
            for (int second = first + 1; second < 4; second++) begin
                high_less            = instrument[first][19:10] < instrument[second][19:10];
                high_equal           = instrument[first][19:10] == instrument[second][19:10];
                low_less_or_equal    = instrument[first][9:0] <= instrument[second][9:0];
                ahead[first][second] = high_less | (high_equal & low_less_or_equal);
                if (used[second] && instrument[first] == instrument[second]) begin
                    duplicate = 1'b1;
                end
            end
        end
    end

    // Ranks
    always_comb begin
        for (int index = 0; index < 4; index++) begin
            rank[index] = 2'd0;
            for (int other = 0; other < 4; other++) begin
                if (other < index && used[other] && ahead[other][index]) begin
                    rank[index] = rank[index] + 2'd1;
                end
                if (other > index && used[other] && !ahead[index][other]) begin
                    rank[index] = rank[index] + 2'd1;
                end
            end
        end
    end

    // Placement
    always_comb begin
        sorted_legs = '0;
        for (int position = 0; position < 4; position++) begin
            for (int index = 0; index < 4; index++) begin
                if (used[index] && rank[index] == 2'(position)) begin
                    sorted_legs[LEG_BITS*position +: LEG_BITS] |= leg[index];
                end
            end
        end
    end

endmodule
