# ============================================================================
#  pnr_hooks.tcl  Settings of laypnr beyond OpenROAD's commands
# ============================================================================

# Repair in every stage at high effort rebuilds the memory-read and divider
# cones that the normal effort left 34 to 62 ps short; the flow takes about
# 6 minutes instead of 3.
set_effort high

# The tree builder spends skew on timing unless bounded. Registers at the
# ports must sit within 30 ps of the clock's mean arrival. The latency that
# the tree script sets on the memories' clock pins is built as skew, and
# the pins are then timed through the tree.
set ::clock_tree_options {-max_skew 30 -latency_as_skew}

# The scan controls are held by case analysis, and their nets are left
# unbuffered unless named here.
set ::repair_design_options {-case_ports}

# Nets kept to a range of layers, as the clock structure's
proc route_on_layers {layers nets} {
    set_net_routing -layers $layers [lmap net $nets {get_nets [$net getName]}]
}

# Setup and hold repair on the extracted routes, which reroutes what it
# changes and keeps a round only when it gains. Hold repair pads only the
# ends that miss the margin: by default it also padded those that met it,
# and put 8,276 cells in where 3,316 did (run record 020).
proc repair_routed {} {
    unset_dont_use $::hold_cells
    repair_routed_timing -setup_margin $::routed_setup_margin -hold_margin $::hold_margin -hold_args {-hold_missed_only} \
        -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
    set_dont_use $::hold_cells
}

# Worst path of each register, with where its time goes
proc report_paths_by_register {file} {
    report_failing_paths -format tsv -file $file
}
