// ============================================================================
//  cob_slice_tb_levels8.sv  Testbench top with eight levels a side
// ============================================================================

// Compiled as a second top beside cob_slice_tb, so that the bench itself
// keeps the parameters at their defaults.
module cob_slice_tb_levels8;

    defparam cob_slice_tb.dut.LEVELS = 8;

endmodule
