# ============================================================================
#  pnr_hooks.tcl  Settings of laypnr beyond OpenROAD's commands
# ============================================================================

# Repair in every stage at high effort rebuilds the memory-read and divider
# cones that the normal effort left 34 to 62 ps short; the flow takes about
# 6 minutes instead of 3.
set_effort high

# The tree builder spends skew on timing unless bounded. Registers at the
# ports must sit within 30 ps of the clock's mean arrival.
set ::clock_tree_options {-max_skew 30}

# The scan controls are held by case analysis, and their nets are left
# unbuffered unless named here.
set ::repair_design_options {-case_ports}

# Worst path of each register, with where its time goes
proc report_paths_by_register {file} {
    report_failing_paths -format tsv -file $file
}
