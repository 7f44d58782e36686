# ============================================================================
#  synth.tcl  Synthesis of cob_slice for gatesyn
# ============================================================================

lassign $argv out_dir levels threads
set rtl_files [lrange $argv 3 end]
set platform  $::env(FLOW_HOME)/platforms/asap7

# ============================================================================
#  Libraries
# ============================================================================

# Slow corner, LVT and SLVT; the first file sets the units (ps, fF)
foreach vt {LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Memories last, as black boxes with timing
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Only DFFHQN flops, whose scan twin SDFH replaces them after the
# floorplan; the smallest drives are barred as the platform does.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
}

# ============================================================================
#  Design
# ============================================================================

read_rtl -top cob_slice -parameter LEVELS=$levels $rtl_files

# Registers stay as written, holding their own polarity, so that the
# register checks of sign-off and the equivalence check pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff constraints/cob_slice.func.sdc

# ============================================================================
#  Build
# ============================================================================

set_thread_count $threads
synthesize -stages $out_dir/stages

report_results          > $out_dir/results.rpt
report_cell_usage       > $out_dir/cells.rpt
report_estimate         > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/cob_slice.v
