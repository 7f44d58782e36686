# ============================================================================
#  libraries.tcl  Timing views of the slow, fast and typical corners
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set library  $platform/lib/NLDM

# Placement times setup alone, at the slow corner; the stages from the clock
# tree on set timing_corners to slow and fast, for hold. Only the hand-off
# views read the typical corner.
if {![info exists timing_corners]} {
    set timing_corners slow
}
define_corners {*}$timing_corners

# Standard cells, LVT and SLVT
foreach {corner tag} {slow SS fast FF typical TT} {
    if {$corner ni $timing_corners} continue
    foreach vt {LVT SLVT} {
        read_liberty -corner $corner $library/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $library/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $library/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $library/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $library/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
}

# Memories, typical view only, at every corner
foreach corner $timing_corners {
    foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
        read_liberty -corner $corner $library/$macro.lib
    }
}
