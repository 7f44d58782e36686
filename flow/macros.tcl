# ============================================================================
#  macros.tcl  Memory placement from the data flow
# ============================================================================

# Memories by hierarchy
proc macros_of {pattern} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

# The engine's level instances 0 to 7 hold the bid row, 8 to 15 the ask row
set bid_levels {}
set ask_levels {}
foreach name [macros_of *u_level_engine.g_level*] {
    regexp {g_level\\?\[([0-9]+)} $name -> index
    if {$index < 8} {
        lappend bid_levels $name
    } else {
        lappend ask_levels $name
    }
}
set directory [macros_of *u_directory.g_ram*]
set pool      [macros_of *u_pool.g_ram*]
set signature [macros_of *u_state_ram*]

foreach {group count} {bid_levels 8 ask_levels 8 directory 2 pool 4 signature 1} {
    if {[llength [set $group]] != $count} {
        error "floorplan: $count memories expected in $group, found [llength [set $group]]"
    }
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]
}

# Positions snap to the site and the row
proc place_memory {name x y orientation} {
    set x [expr {round($x / 0.054) * 0.054}]
    set y [expr {round($y / 0.270) * 0.270}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# Stacked memories keep this much room to each other.
set stack_gap  1.08

# ============================================================================
#  Level grid
# ============================================================================

# Four columns of four, west of the east strip. Each side's pair of columns
# faces its pins into a shared channel (west column MY, east column R0),
# bid west and ask east. Macro m holds levels 2m and 2m+1; macros alternate
# across the channel from the south, so level 0 of both sides lies at the
# south end.
lassign [macro_size [lindex $bid_levels 0]] level_width level_height
lassign [macro_size [lindex $pool 0]] pool_width pool_height
set level_channel 22.0
set pool_channel  20.0

# The four stacked level memories nearly fill the core's height, so the
# grid stands in the middle of it, the two bands beside it left to rows.
set grid_height [expr {4 * $level_height + 3 * $stack_gap}]
set grid_bottom [expr {($die_height - $grid_height) / 2.0}]
set grid_top    [expr {$grid_bottom + $grid_height}]
if {$grid_bottom < $core_margin + $macro_halo} {
    error "floorplan: the level grid needs [format %.2f [expr {$grid_height + 2 * ($core_margin + $macro_halo)}]] um of height"
}

# The engine's spine between the pairs holds the pool, the signature state
# and the directory. Every fill reads the pool and the level-0 rows and
# updates both rows in one cycle, so the engine lies midway between the
# sides. With the pool two by two west of the grid instead, the placed
# worst slack was 71 ps worse.
set spine_width [expr {4 * $macro_halo + 2 * $pool_width + $pool_channel}]

set reduced_core_right [expr {$die_width - $strip_width - $core_margin}]
set ask_east_x [expr {$reduced_core_right - $macro_halo - $level_width}]
set ask_west_x [expr {$ask_east_x - $level_channel - $level_width}]
set bid_east_x [expr {$ask_west_x - $spine_width - $level_width}]
set bid_west_x [expr {$bid_east_x - $level_channel - $level_width}]

foreach side {bid ask} {
    set west_x [set ${side}_west_x]
    set east_x [set ${side}_east_x]
    foreach name [set ${side}_levels] m {0 1 2 3 4 5 6 7} {
        set y [expr {$grid_bottom + ($m / 2) * ($level_height + $stack_gap)}]
        if {$m % 2 == 0} {
            place_memory $name $west_x $y MY
        } else {
            place_memory $name $east_x $y R0
        }
    }
}

# ============================================================================
#  Spine
# ============================================================================

# The spine's memories stand one halo pair off the level columns' backs,
# so those gaps hold no row.
set spine_west [expr {$bid_east_x + $level_width + 2 * $macro_halo}]
set spine_east [expr {$ask_west_x - 2 * $macro_halo}]

# Pool, two by two at the level-0 end, facing the queue manager in a shared
# channel. A single column was tried and lost 150 ps: the pool's buffers
# and links serve all four macros and need them close together.
set pool_west_x [expr {$spine_west}]
set pool_east_x [expr {$spine_east - $pool_width}]
foreach name $pool m {0 1 2 3} {
    set y [expr {$grid_bottom + ($m / 2) * ($pool_height + $stack_gap)}]
    if {$m % 2 == 0} {
        place_memory $name $pool_west_x $y MY
    } else {
        place_memory $name $pool_east_x $y R0
    }
}

# Signature state, above the pool, pins west to the engine's control
set signature_y [expr {$grid_bottom + 2 * ($pool_height + $stack_gap)}]
place_memory $signature $pool_east_x $signature_y R0

# Directory, at the north end toward the canonicalizer, pins west to its
# tag compare, its top level with the grid's
lassign [macro_size [lindex $directory 0]] directory_width directory_height
set directory_bottom [expr {$grid_top - 2 * $directory_height - $stack_gap}]
foreach name $directory k {0 1} {
    set y [expr {$directory_bottom + $k * ($directory_height + $stack_gap)}]
    place_memory $name [expr {$spine_east - $directory_width}] $y R0
}
