# ============================================================================
#  grid.tcl  Power grid from rails to the M9 mesh
# ============================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
#  Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins {M9}

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps. M5 runs over the memories and crosses their M4 supply pins.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.480 -pitch 10.80 -offset 1.000

# Mesh. The level grid draws most of the memory power in a fifth of the
# die, so the mesh is as dense everywhere as it must be there: a pair of
# straps every 8.75 um, under bumps 35 um apart on each rail.
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 2.775 -pitch 8.75 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 2.775 -pitch 8.75 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Vias at the default pitch break the cut spacing rules of V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
#  Memory grid
# ============================================================================

define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
