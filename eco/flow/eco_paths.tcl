# ============================================================================
#  eco_paths.tcl  Worst paths through the cancel-only ECO's logic
# ============================================================================

set flow_dir [file dirname [info script]]
set timing_corners {slow fast}
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl

read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set reports $::env(FLOW_OUT)
set mode     [get_cells u_control.mode_cancel_only*]
# A '?' stands for each bracket of a bus index
set counter  [get_cells u_control.reject_count?11??*]
set reasons  [get_cells {u_canonicalizer.out_order?95?* u_canonicalizer.out_order?96?* u_canonicalizer.out_order?98?*}]
set rdata    [get_cells {u_control.core_rdata*}]
if {[llength $mode] != 1 || [llength $counter] != 32 || [llength $reasons] < 3 || [llength $rdata] != 32} {
    error "eco paths: the ECO's registers are not all in the layout ([llength $mode] [llength $counter] [llength $reasons] [llength $rdata])"
}

set report $reports/eco_paths.rpt
file delete $report
foreach {title from to} [list \
        "Mode bit to the reason registers" $mode $reasons \
        "Into the reason registers" {} $reasons \
        "Into REJECTS_11" {} $counter \
        "Into the read data register" {} $rdata \
        "From the added registers" [concat $mode $counter] {}] {
    foreach {kind corner} {max slow min fast} {
        set args [list -path_delay $kind -corner $corner -format full_clock_expanded -digits 1]
        if {[llength $from]} { lappend args -from [get_pins -of_objects $from -filter "direction == output"] }
        if {[llength $to]} { lappend args -to [get_pins -of_objects $to -filter "name == D"] }
        set fh [open $report a]
        puts $fh "== $title, [expr {$kind eq "max" ? "setup at SS" : "hold at FF"}]"
        close $fh
        report_checks {*}$args >> $report
    }
}
