# ============================================================================
#  views.tcl  Hand-off views of the routed block
# ============================================================================

set flow_dir [file dirname [info script]]
set views    $::env(FLOW_OUT)

# Each timing model is written in a run of its own, named by FLOW_CORNER,
# because a session that holds several corners gives the fast model the
# slow corner's delays.
if {[info exists ::env(FLOW_CORNER)] && $::env(FLOW_CORNER) ne ""} {
    set model_corner $::env(FLOW_CORNER)
    set timing_corners [list $model_corner]
} else {
    set model_corner {}
    set timing_corners {slow fast}
}
set mode func
if {[info exists ::env(FLOW_MODE)] && $::env(FLOW_MODE) ne ""} {
    set mode $::env(FLOW_MODE)
}

source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl

read_db $::env(FLOW_IN)
set ::clock_tree_built 1

# ============================================================================
#  Timing model of one corner
# ============================================================================

if {$model_corner ne ""} {
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    read_spef $views/cob_slice.spef
    set library $views/cob_slice_$model_corner.lib
    write_timing_model -corner $model_corner -library_name cob_slice_$model_corner $library

    # The model's area is the sum of its cells. It is set to the die, which
    # the block takes in the chip, so that it agrees with the abstract.
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set area  [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
    set file [open $library]
    set text [read $file]
    close $file
    regsub {(cell\s*\(\s*"?cob_slice"?\s*\)\s*\{\s*area\s*:\s*)[0-9.]+} $text \
        "\\1[format %.3f $area]" text
    set file [open $library w]
    puts -nonewline $file $text
    close $file
    exit
}

# ============================================================================
#  Layout views, in the functional mode's run
# ============================================================================

if {$mode eq "func"} {
    # Abstract
    write_abstract_lef -bloat_occupied_layers $views/cob_slice.lef

    # The block's only M9 metal is the supply straps, which stand as pins, so
    # the obstruction over the die is taken off M9 for the bumps to land on.
    set file [open $views/cob_slice.lef]
    set lines [split [read -nonewline $file] \n]
    close $file
    set kept {}
    set obstruction 0
    set skip 0
    foreach line $lines {
        if {$line eq "  OBS"} {
            set obstruction 1
        } elseif {$line eq "  END"} {
            set obstruction 0
            set skip 0
        } elseif {$obstruction && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
            set skip [expr {$layer eq "M9"}]
        }
        if {!$skip} {
            lappend kept $line
        }
    }
    set file [open $views/cob_slice.lef w]
    puts $file [join $kept \n]
    close $file

    # Netlist without fill, decap and tap cells
    write_verilog -remove_cells [concat $fill_cells $tap_cell] $views/cob_slice.v

    # Parasitics
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/cob_slice.spef
}

# ============================================================================
#  Constraints of one mode
# ============================================================================

# The constraints are read over the routed parasitics. Each port delay is
# placed against the register nearest the mean clock arrival, and without
# the wires that register would be chosen from the cells alone.
read_spef $views/cob_slice.spef
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The mode's constraints are written flat, with each port delay counted
# from that register's clock pin, so they read without the sign-off helper
# that chose it.
write_sdc -digits 4 $views/cob_slice.$mode.sdc

# The hand-off copy names the port drivers' cell without the slow library,
# so that it resolves at every corner. The timing models are written from
# a copy of the functional mode without the drivers, since
# write_timing_model counts a driving cell into every arc of its port and
# the top adds its own.
set file [open $views/cob_slice.$mode.sdc]
set lines [split [read -nonewline $file] \n]
close $file
set hand_off [open $views/cob_slice.$mode.sdc w]
if {$mode eq "func"} {
    set model [open $::env(FLOW_WORK)/cob_slice.model.sdc w]
}
foreach line $lines {
    if {[string match "set_driving_cell *" $line]} {
        regsub { -library \S+} $line {} line
    } elseif {$mode eq "func"} {
        puts $model $line
    }
    puts $hand_off $line
}
close $hand_off
if {$mode eq "func"} {
    close $model
}
