# ============================================================================
#  libraries.tcl  Timing views and wire values of the slow corner
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set library  $platform/lib/NLDM

# Standard cells, LVT and SLVT
foreach vt {LVT SLVT} {
    read_liberty $library/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $library/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Memories, typical view only
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    read_liberty $library/$macro.lib
}
