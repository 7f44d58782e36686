// ============================================================================
//  cob_level_ram.sv  Sorted price-level memory wrapper
// ============================================================================

module cob_level_ram #(
    parameter int WIDTH = 128
) (
    input  logic             clk,
    input  logic             ce,
    input  logic             we,
    input  logic [7:0]       addr,
    input  logic [WIDTH-1:0] wdata,
    output logic [WIDTH-1:0] rdata
);

    if (WIDTH == 128) begin : g_two_levels
        fakeram_256x128 u_ram (
            .clk     (clk),
            .ce_in   (ce),
            .we_in   (we),
            .addr_in (addr),
            .wd_in   (wdata),
            .rd_out  (rdata)
        );
    end else begin : g_one_level
        fakeram_256x64 u_ram (
            .clk     (clk),
            .ce_in   (ce),
            .we_in   (we),
            .addr_in (addr),
            .wd_in   (wdata),
            .rd_out  (rdata)
        );
    end

endmodule
