# ============================================================================
#  scan_swap.tcl  Scan flops in place of the plain flops
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl

read_db $::env(FLOW_IN)

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# Each DFFHQN takes the SDFH of the same drive and threshold. SDFH has
# the same clock, data and inverted output, plus the scan enable, which
# joins scan_en here, and the scan input, which the chains join after
# global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} [$master getName] -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name   [$inst getName]
    set nets   {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_en
    incr swapped
}
puts "scan_swap: $swapped flops now scan flops"

global_connect
save_stage scan
