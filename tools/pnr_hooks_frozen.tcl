# ============================================================================
#  pnr_hooks_frozen.tcl  laypnr settings for the frozen netlist
# ============================================================================

source [file dirname [info script]]/pnr_hooks.tcl

# The outline change may size and buffer the frozen netlist but not rebuild
# its logic. The tool keeps the setting in the design, so the stage that
# reads the base's database applies it once.
set ::design_settings {{set_opt_config -keep_logic 1}}
