# ============================================================================
#  settings.tcl  Flow settings of cob_slice by stage
# ============================================================================

# ============================================================================
#  Floorplan
# ============================================================================

# Base outline, fixed at RTL freeze from the routed area of run 011 so that
# the reduced outline is at 58% (specification, section 9.1). The strip
# that the outline change takes is 8% of the base width, snapped to the site.
set ::die_width     232.956
set ::die_height    348.570
set ::core_margin   1.080
set ::strip_width   18.630

# Every memory keeps this much room to rows.
set ::macro_halo    2.16

set ::site          asap7sc7p5t
set ::tap_cell      TAPCELL_ASAP7_75t_L
set ::tap_distance  25

# Signal routing stays below the power mesh on M8 and M9. M1 carries the
# cells' pins and rails, so routing starts on M2.
set ::MIN_ROUTING_LAYER M2
set ::MAX_ROUTING_LAYER M7

# ============================================================================
#  Placement
# ============================================================================

set ::place_density 0.60
set ::dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}

# ============================================================================
#  Clock tree and timing repair
# ============================================================================

set ::MIN_CLOCK_LAYER M4

# Tree cells of the subtrees below the taps, LVT
set ::clock_tree_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                        BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L
                        BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Planned structure of clk: a 4 by 4 tap grid over the core west of the
# strip, fed by an H-tree from a trunk (specification, section 10.1)
set ::tap_columns            4
set ::tap_rows               4
set ::clock_trunk_cell       BUFx24_ASAP7_75t_SL
set ::clock_htree_cell       BUFx24_ASAP7_75t_SL
set ::clock_branch_cell      BUFx12f_ASAP7_75t_L
set ::clock_gate_cell        ICGx3_ASAP7_75t_L
set ::clock_tree_gate_cell   ICGx5_ASAP7_75t_SL
set ::clock_skew_limit       30
set ::clock_lead_cell        BUFx12f_ASAP7_75t_L
set ::clock_structure_layers M6-M7

# The builder's subtrees gather up to 40 registers within 50 um under one
# leaf buffer. Its own choice, about 14 a buffer, took 1,033 buffers.
set ::subtree_leaf_size     40
set ::subtree_leaf_diameter 50

# Branches are evened by chains on each branch that is more than the
# threshold early. A chain's first buffer, of the branch cell's size,
# drives the branch and is worth about 26 ps at SS, and each small buffer
# ahead of it about 19 ps.
set ::evening_cell        BUFx2_ASAP7_75t_L
set ::evening_first_delay 26
set ::evening_delay       19
set ::evening_threshold 13
set ::evening_rounds    4

# After routing, a branch whose registers' mean is more than this late
# against the earliest branch's is sped up by threshold swaps.
set ::clock_vt_tolerance 4

# Every memory input has a 50 ps hold check, and the memories' data comes
# 240 ps after their edge, so their clock pins are placed 60 ps ahead of
# the registers around them. This took the hold buffers after the tree from
# 8,217 to 3,526 (run record 014).
set ::macro_clock_lead 60

# The extracted routes gave the memories' leads from 5 ps higher to 26 ps
# lower than the tree stage's global routes, most of the level macros' 15
# to 26 ps lower (run record 020). The tree stage aims this much higher,
# and the routing stage speeds up any memory still short of the planned
# lead (clock_vt.tcl).
set ::lead_route_allowance 12

# Hold is repaired to 16 ps. At 10 ps the reduced outline signed off at
# +6.3 ps (run 012), and the chip's flat timing can read a block's hold a
# few picoseconds worse than the block's own timing does.
set ::hold_margin     16

# Repairs on the extracted routes keep setup slack at SS to release 1.2's
# figure. Hold cells placed there without it took 40 ps of setup from the
# early clock gates' enables (run record 020).
set ::routed_setup_margin 37

# Hold delay cells. The weak-cell pattern above bars them from every other
# repair, so hold repair alone lifts it.
set ::hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ============================================================================
#  Routing
# ============================================================================

# Each threshold's implant needs fill of its own kind beside it.
set ::fill_cells {}
foreach vt {L SL} {
    foreach cell {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend ::fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# ============================================================================
#  Tool settings
# ============================================================================

# Options and settings that only the team's router takes come from the tool
# folder through FLOW_HOOKS; without them the stages run on plain OpenROAD.
set ::clock_tree_options    {}
set ::repair_design_options {}
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}

# Hold repair with the delay cells
proc repair_hold {} {
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $::hold_margin
    set_dont_use $::hold_cells
}

# Slack, clock skew, worst paths and electrical misses of a stage from the
# clock tree on
proc report_stage {reports} {
    report_worst_slack -max -digits 1 >  $reports/timing.rpt
    report_tns -max -digits 1         >> $reports/timing.rpt
    report_worst_slack -min -digits 1 >> $reports/timing.rpt
    report_tns -min -digits 1         >> $reports/timing.rpt
    report_clock_skew -digits 1       >> $reports/timing.rpt
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > $reports/paths.rpt
    report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > $reports/hold_paths.rpt
    report_register_paths $reports/failing.tsv
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
}

# Worst path of each register, where the tool can tell it
proc report_register_paths {file} {
    if {[llength [info commands report_paths_by_register]]} {
        report_paths_by_register $file
    }
}

# ============================================================================
#  Saving
# ============================================================================

# Each stage writes its database for the next stage and a DEF for the
# open tools and sign-off, which can't read the database.
proc save_stage {name} {
    set folder $::env(FLOW_OUT)
    write_db  $folder/$name.odb
    write_def $folder/$name.def
}
