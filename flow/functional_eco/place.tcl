# Functional ECO: placement and electrical repair of the new cells

read_db $::env(ECO_IN)
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
set SIGNOFF_MODE func
read_sdc $::env(ECO_SDC)
source $::env(ECO_RC_TCL)
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc read_list {path} {
    set file [open $path]
    set items [split [string trim [read $file]] \n]
    close $file
    return $items
}

set new_insts {}
foreach name [read_list $::env(ECO_NEW_CELLS)] {
    lappend new_insts [$block findInst $name]
}
set touched [dict create]
foreach name [read_list $::env(ECO_TOUCHED)] {
    dict set touched $name 1
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Estimate each new cell's place: the mean of the placed cells, ports and
# other new cells on its nets
set is_new [dict create]
foreach inst $new_insts {
    dict set is_new [$inst getName] 1
}
set position [dict create]
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_insts {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[dict exists $is_new [$other_inst getName]]} {
                    if {![dict exists $position [$other_inst getName]]} {
                        continue
                    }
                    lassign [dict get $position [$other_inst getName]] x y
                } else {
                    lassign [center $other_inst] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
            }
        }
        if {$count} {
            dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

# Spacer cells (fill and decap) by row, west to east
set rows [dict create]
foreach row [$block getRows] {
    dict set rows [[$row getBBox] yMin] [$row getOrient]
}
set spacers [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    set decap [string match "*decap*" [$master getName]]
    dict lappend spacers [$box yMin] [list [$box xMin] [$box xMax] $decap $inst]
}
foreach row_y [dict keys $spacers] {
    dict set spacers $row_y [lsort -integer -index 0 [dict get $spacers $row_y]]
}

# Cheapest run of abutting spacers at least width wide near a point
# Each decap cell taken out costs as much as 2 um more distance, so that a
# cell goes into fill where fill is as near.
set decap_cost [expr {2 * $micron}]
set reach [expr {100 * $micron}]

proc best_run {x y width} {
    global spacers decap_cost reach
    set best ""
    dict for {row_y cells} $spacers {
        if {abs($row_y - $y) > $reach} {
            continue
        }
        set count [llength $cells]
        for {set first 0} {$first < $count} {incr first} {
            set start [lindex $cells $first 0]
            if {abs($start - $x) > $reach} {
                continue
            }
            set edge $start
            set decaps 0
            set taken {}
            for {set next $first} {$next < $count && $edge - $start < $width} {incr next} {
                lassign [lindex $cells $next] left right decap inst
                if {$left != $edge} {
                    break
                }
                incr decaps $decap
                lappend taken $next
                set edge $right
            }
            if {$edge - $start < $width} {
                continue
            }
            set cost [expr {abs($start + $width / 2.0 - $x) + abs($row_y - $y) + $decaps * $decap_cost}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $row_y $start $taken]
            }
        }
    }
    return $best
}

# Put a cell into the spacers nearest a point, taking them out
set decap_taken {}
set fill_taken 0
proc place_near {inst x y} {
    global spacers rows decap_taken fill_taken reach micron
    set width [[$inst getMaster] getWidth]
    set run [best_run $x $y $width]
    if {$run eq ""} {
        error "eco: no room for [$inst getName] within [expr {$reach / $micron}] um"
    }
    lassign $run cost row_y start taken
    set cells [dict get $spacers $row_y]
    foreach index $taken {
        lassign [lindex $cells $index] left right decap spacer
        if {$decap} {
            lappend decap_taken "[$spacer getName] [[$spacer getMaster] getName]"
        } else {
            incr fill_taken
        }
        odb::dbInst_destroy $spacer
    }
    dict set spacers $row_y [lreplace $cells [lindex $taken 0] [lindex $taken end]]
    $inst setOrient [dict get $rows $row_y]
    $inst setLocation $start $row_y
    $inst setPlacementStatus PLACED
}

# Place the widest cells first
set order {}
foreach inst $new_insts {
    if {![dict exists $position [$inst getName]]} {
        error "eco: [$inst getName] connects to nothing placed"
    }
    lappend order [list [[$inst getMaster] getWidth] [$inst getName] $inst]
}
foreach item [lsort -integer -decreasing -index 0 [lsort -index 1 $order]] {
    set inst [lindex $item 2]
    lassign [dict get $position [$inst getName]] x y
    place_near $inst $x $y
}

# A net of 1.0 whose new loads lie far from its driver gives them to a
# buffer beside the driver, so that its own wire and load stay as they
# were signed off and the new wire hangs on a cell that the repair can size
set far [expr {$::env(ECO_FAR_UM) * $micron}]
set leaf_buffers 0
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match "${prefix}_*" $name]} {
        continue
    }
    set driver ""
    set new_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[dict exists $is_new [[$iterm getInst] getName]]} {
            lappend new_loads $iterm
        }
    }
    if {$driver eq "" || ![llength $new_loads]} {
        continue
    }
    lassign [center [$driver getInst]] driver_x driver_y
    set farthest 0
    foreach load $new_loads {
        lassign [center [$load getInst]] x y
        set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if {$farthest <= $far} {
        continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${prefix}_leaf_buffer_$leaf_buffers]
    set out [odb::dbNet_create $block ${prefix}_leaf_net_$leaf_buffers]
    incr leaf_buffers
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    foreach load $new_loads {
        $load disconnect
        $load connect $out
    }
    dict set is_new [$buffer getName] 1
    lappend new_insts $buffer
    dict set touched [$out getName] 1
    dict set position [$buffer getName] [list $driver_x $driver_y]
    place_near $buffer $driver_x $driver_y
}
puts "eco: $leaf_buffers nets of 1.0 give their new loads to a buffer beside the driver"

# Buffer and size the new nets against slew, capacitance and fanout
# Every cell that was there before is held. A new cell that the repair
# makes wider is placed again.
set width [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]]} {
        dict set width [$inst getName] [[$inst getMaster] getWidth]
    } else {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] || [$net getSigType] ne "SIGNAL"} {
        $net setDoNotTouch 1
    }
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set placed_count [llength $new_insts]
estimate_parasitics -placement
repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -cap_margin $::env(ECO_CAP_MARGIN_PCT)
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    if {![dict exists $before [$inst getName]]} {
        dict set is_new [$inst getName] 1
        lappend new_insts $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
    }
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

set repair_count [expr {[llength $new_insts] - $placed_count}]

# Put the repair's buffers, and the cells it made wider, into the spacers
# where the repair left them
set resized 0
foreach inst $new_insts {
    set name [$inst getName]
    if {![dict exists $position $name]} {
        lassign [center $inst] x y
        dict set position $name [list $x $y]
        place_near $inst $x $y
    } elseif {[[$inst getMaster] getWidth] != [dict get $width $name]} {
        lassign [center $inst] x y
        place_near $inst $x $y
        incr resized
    }
}
puts "eco: the repair made $resized new cells larger"

check_placement -verbose

# Report how far each new cell went from its estimate
set largest 0.0
foreach inst $new_insts {
    if {[dict exists $position [$inst getName]]} {
        lassign [dict get $position [$inst getName]] x y
        lassign [center $inst] cx cy
        set move [expr {(abs($cx - $x) + abs($cy - $y)) / $micron}]
        set largest [expr {max($largest, $move)}]
        if {$move > 20} {
            puts [format "eco: %s is %.1f um from its estimate" [$inst getName] $move]
        }
    }
}
set file [open $::env(ECO_PLACED_CELLS) w]
foreach inst $new_insts {
    puts $file [$inst getName]
}
close $file
set file [open $::env(ECO_PLACED_TOUCHED) w]
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} {
        puts $file $name
    }
}
close $file
set decap_area 0.0
foreach item $decap_taken {
    set master [[ord::get_db] findMaster [lindex $item 1]]
    set decap_area [expr {$decap_area + [$master getWidth] * double([$master getHeight]) / ($micron * $micron)}]
}
set file [open $::env(ECO_DECAP) w]
puts -nonewline $file [join $decap_taken \n]
close $file
puts [format "eco: %d new cells placed (%d from the repair), largest distance from an estimate %.1f um" \
    [llength $new_insts] $repair_count $largest]
puts [format "eco: %d fill and %d decap cells (%.1f um2) taken out" $fill_taken [llength $decap_taken] $decap_area]
write_db $::env(ECO_OUT)
