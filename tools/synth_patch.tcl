# ============================================================================
#  synth_patch.tcl  Synthesis of an ECO's added logic for gatesyn
# ============================================================================

lassign $argv out_dir top sdc
set rtl_files [lrange $argv 3 end]
set platform  $::env(FLOW_HOME)/platforms/asap7

# Libraries of the slice's own synthesis
foreach vt {LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
}

# The logic joins nets of the layout, which drives and loads its ports, so
# it gets no port buffers. Its registers keep their names and polarity, as
# in the slice's synthesis.
read_rtl -top $top $rtl_files
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_port_buffer -none
read_sdc $sdc

set_thread_count 1
synthesize
report_cell_usage > $out_dir/cells.rpt
write_netlist $out_dir/$top.v
