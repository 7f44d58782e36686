# ============================================================================
#  spares.tcl  Spare cell islands at the table's fixed sites
# ============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# Island table
set island_width ""
set island_rows  ""
set islands      {}
set table [open $flow_dir/cob_slice.spares]
foreach line [split [read $table] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} continue
    if {[regexp {^width\s+([0-9.]+)$} $line -> value]} {
        set island_width $value
    } elseif {[regexp {^rows\s+([0-9]+)$} $line -> value]} {
        set island_rows $value
    } elseif {[regexp {^([0-9]+)\s+([0-9.]+)\s+([0-9.]+)\s+(N|FS)$} $line -> id x y orient]} {
        lappend islands [list $id $x $y $orient]
    } else {
        error "spares: cannot read '$line' in cob_slice.spares"
    }
}
close $table
if {$island_width eq "" || $island_rows != 2 || ![llength $islands]} {
    error "spares: cob_slice.spares gives no island width, two rows and islands"
}

# Cells of an island, LVT, lower row first and each row from the west
set spare_masters {
    flop     SDFHx1_ASAP7_75t_L
    nand2    NAND2x1_ASAP7_75t_L
    nor2     NOR2x1_ASAP7_75t_L
    inverter INVx1_ASAP7_75t_L
    aoi22    AOI22x1_ASAP7_75t_L
    oai22    OAI22x1_ASAP7_75t_L
    buffer   BUFx2_ASAP7_75t_L
    tie      TIELOx1_ASAP7_75t_L
}
set island_layout {
    {flop nand2 nand2 tie nand2 nand2 flop}
    {nor2 nor2 tie nor2 nor2 inverter inverter buffer aoi22 tie oai22}
}

# The kit gives the tie cells no fanout or load limit. Each input takes the
# nearest tie cell in its row, which leaves at most ten pins on one.
set tie_pins_limit 10

# Rows of the floorplan by height, to place each island's rows on
set rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# The islands go over cells that global placement left on their sites. The
# legal placement after repair moves those cells off.
set clock       [[$block findBTerm clk] getNet]
set scan_en     [[$block findBTerm scan_en] getNet]
set row_height  [expr {round(0.270 * $micron)}]
set row_orients {N {R0 MX} FS {MX R0}}
set kept_cells  {}
set tie_nets    {}
set cells       0

foreach island $islands {
    lassign $island id x y orient
    set counts  [dict create]
    set left    [expr {round($x * $micron)}]
    set right   [expr {$left + round($island_width * $micron)}]

    for {set row 0} {$row < 2} {incr row} {
        set row_y      [expr {round($y * $micron) + $row * $row_height}]
        set row_orient [lindex [dict get $row_orients $orient] $row]
        set segments   {}
        if {[dict exists $rows_at $row_y]} {
            set segments [dict get $rows_at $row_y]
        }
        set on_row 0
        foreach segment $segments {
            lassign $segment x0 x1 segment_orient
            if {$x0 <= $left && $right <= $x1 && $segment_orient eq $row_orient} {
                set on_row 1
            }
        }
        if {!$on_row} {
            error "spares: island $id has no $row_orient row under it at y = [expr {double($row_y) / $micron}] um"
        }

        # Cells, abutted from the island's west edge. FIRM is the database's
        # name for the DEF's FIXED.
        set placed {}
        set cell_x $left
        foreach kind [lindex $island_layout $row] {
            set n [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            dict set counts $kind [expr {$n + 1}]
            set master [$db findMaster [dict get $spare_masters $kind]]
            set inst [odb::dbInst_create $block $master spare_${id}_${kind}_$n]
            $inst setOrient $row_orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            lappend placed [list $inst $kind $n [expr {$cell_x + [$master getWidth] / 2}]]
            incr cell_x [$master getWidth]
            incr cells
        }
        if {$cell_x > $right} {
            error "spares: row $row of island $id is wider than the table's [format %.3f $island_width] um"
        }

        # Tie nets
        set ties {}
        foreach cell $placed {
            lassign $cell inst kind n centre
            if {$kind ne "tie"} continue
            set net [odb::dbNet_create $block spare_${id}_low_$n]
            [$inst findITerm L] connect $net
            lappend ties [list $net $centre 0]
            lappend tie_nets [$net getName]
            lappend kept_cells [$inst getName]
        }

        # Inputs to the nearest tie. Flops take the scan enable and the clock
        # port's net, and leave their scan input to the chains. The chain
        # stitching carries on from each flop's output net, so a spare flop's
        # output gets a net of its own.
        foreach cell $placed {
            lassign $cell inst kind n centre
            if {$kind eq "tie"} continue
            set nearest 0
            for {set k 1} {$k < [llength $ties]} {incr k} {
                if {abs([lindex $ties $k 1] - $centre) < abs([lindex $ties $nearest 1] - $centre)} {
                    set nearest $k
                }
            }
            set tie [lindex $ties $nearest 0]
            if {$kind eq "flop"} {
                [$inst findITerm D] connect $tie
                [$inst findITerm SE] connect $scan_en
                [$inst findITerm CLK] connect $clock
                [$inst findITerm QN] connect [odb::dbNet_create $block spare_${id}_flop_${n}_qn]
                set pins 1
            } else {
                set pins 0
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                        $iterm connect $tie
                        incr pins
                    }
                }
                lappend kept_cells [$inst getName]
            }
            lset ties $nearest 2 [expr {[lindex $ties $nearest 2] + $pins}]
        }
        foreach tie $ties {
            if {[lindex $tie 2] > $tie_pins_limit} {
                error "spares: [[lindex $tie 0] getName] holds [lindex $tie 2] pins, over $tie_pins_limit"
            }
        }
    }
}
global_connect

# Gates and ties are kept from repair and buffering. The flops are not, as
# the tree builder and the chain stitching stop on a flop kept so.
set_dont_touch [get_cells $kept_cells]
set_dont_touch [get_nets $tie_nets]

puts "spares: [llength $islands] islands, $cells cells"
