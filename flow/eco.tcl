# Electrical ECO on the routed database

set in_db $::env(ECO_IN)
set out_db $::env(ECO_OUT)

# Read the cells' functions, which buffering needs, then the database
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_db $in_db
set block [ord::get_db_block]
set db [ord::get_db]

set file [open $::env(ECO_LIST)]
set drivers [split [string trim [read $file]] \n]
close $file

# Next size up within a family, two steps where the library has them
proc larger_master {db name} {
    if {![regexp {^(.*)_([0-9]+)$} $name -> family size]} {
        return ""
    }
    set steps {1 2 4 8 16}
    set index [lsearch $steps $size]
    foreach step {2 1} {
        set larger [lindex $steps [expr {$index + $step}]]
        if {$index >= 0 && $larger ne "" && [$db findMaster ${family}_$larger] ne "NULL"} {
            return ${family}_$larger
        }
    }
    return ""
}

# Spacer cells (decap and fill) in one row, abutting a span
proc spacers_beside {block inst side width} {
    set box [$inst getBBox]
    set row_y [$box yMin]
    set found {}
    set covered 0
    set edge [expr {$side eq "right" ? [$box xMax] : [$box xMin]}]
    while {$covered < $width} {
        set next ""
        foreach other [$block getInsts] {
            set master [$other getMaster]
            if {[$master getType] ne "CORE_SPACER"} {
                continue
            }
            set other_box [$other getBBox]
            if {[$other_box yMin] != $row_y} {
                continue
            }
            if {($side eq "right" && [$other_box xMin] == $edge) ||
                ($side eq "left" && [$other_box xMax] == $edge)} {
                set next $other
                break
            }
        }
        if {$next eq ""} {
            return {}
        }
        lappend found $next
        set covered [expr {$covered + [[$next getBBox] dx]}]
        set edge [expr {$side eq "right" ? [[$next getBBox] xMax] : [[$next getBBox] xMin]}]
    }
    return $found
}

# Runs of abutting spacer cells near a point, wide enough for a width
# Each run is {distance x y orient spacers}, the nearest first.
proc spacer_runs {block x y width reach} {
    set by_row [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        set box [$inst getBBox]
        if {abs([$box xMin] - $x) > $reach || abs([$box yMin] - $y) > $reach} {
            continue
        }
        dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set runs {}
    dict for {row_y cells} $by_row {
        set cells [lsort -integer -index 0 $cells]
        set count [llength $cells]
        for {set first 0} {$first < $count} {incr first} {
            set start [lindex $cells $first 0]
            set edge $start
            set taken {}
            for {set next $first} {$next < $count && $edge - $start < $width} {incr next} {
                lassign [lindex $cells $next] left right inst
                if {$left != $edge} {
                    break
                }
                lappend taken $inst
                set edge $right
            }
            if {$edge - $start >= $width} {
                set distance [expr {abs($start - $x) + abs($row_y - $y)}]
                lappend runs [list $distance $start $row_y [[lindex $taken 0] getOrient] $taken]
            }
        }
    }
    return [lsort -integer -index 0 $runs]
}

# Buffer a macro's output beside its pin, in the nearest free run
# A macro has no larger size, and its output pins carry load limits of
# their own (64 fF on the SRAMs). A gate without a larger size is buffered
# the same way.
proc buffer_macro_output {block inst pin_name reach} {
    set micron [$block getDbUnitsPerMicron]
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    set runs [spacer_runs $block $x $y [$master getWidth] $reach]
    if {$runs eq ""} {
        return {}
    }
    lassign [lindex $runs 0] distance run_x run_y orient spacers
    foreach spacer $spacers {
        odb::dbInst_destroy $spacer
    }
    set count [incr ::eco_buffers]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
        -location [list [expr {double($run_x) / $micron}] [expr {double($run_y) / $micron}]] \
        -buffer_name eco_buffer_$count -net_name eco_net_$count]
    set buffer_inst [$block findInst [get_full_name $buffer]]
    $buffer_inst setOrient $orient
    $buffer_inst setLocation $run_x $run_y
    $buffer_inst setPlacementStatus FIRM
    puts [format "eco: %s/%s buffered by %s, %.2f um away, %d spacer cells taken" \
        [$inst getName] $pin_name [$buffer_inst getName] [expr {double($distance) / $micron}] [llength $spacers]]
    set nets {}
    foreach buffer_iterm [$buffer_inst getITerms] {
        set buffer_net [$buffer_iterm getNet]
        if {$buffer_net ne "NULL" && [$buffer_net getSigType] eq "SIGNAL"} {
            lappend nets $buffer_net
        }
    }
    return $nets
}

# Upsize each driver, in place or in the nearest free run of its width
set rerouted [dict create]
set unrepaired 0
set ::eco_buffers 0
set reach [expr {60 * [$block getDbUnitsPerMicron]}]
foreach entry $drivers {
    set fields [split $entry \t]
    set name [lindex $fields 0]
    set pin_name [lindex $fields 1]
    set inst [$block findInst $name]
    set old_master [$inst getMaster]
    if {[$old_master isBlock] && $pin_name ne ""} {
        set nets [buffer_macro_output $block $inst $pin_name $reach]
        if {$nets eq ""} {
            puts "eco: $name has no room for a buffer beside $pin_name"
            incr unrepaired
        }
        foreach net $nets {
            dict set rerouted [$net getName] $net
        }
        continue
    }
    set new_name [larger_master $db [$old_master getName]]
    if {$new_name eq ""} {
        # Buffer a slow stage that cannot grow, where the list gives its delay
        set stage [lindex $fields 2]
        if {[info exists ::env(ECO_BUFFER_STAGE_NS)] && $stage ne "" && $stage >= $::env(ECO_BUFFER_STAGE_NS)} {
            set nets [buffer_macro_output $block $inst $pin_name $reach]
            if {$nets ne ""} {
                foreach net $nets {
                    dict set rerouted [$net getName] $net
                }
                continue
            }
        }
        puts "eco: $name ([$old_master getName]) has no larger size"
        incr unrepaired
        continue
    }
    set new_master [$db findMaster $new_name]
    set extra [expr {[$new_master getWidth] - [$old_master getWidth]}]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]

    # Take the width from spacer cells on the right, else on the left
    set where "in place"
    set spacers [spacers_beside $block $inst right $extra]
    if {$spacers eq ""} {
        set spacers [spacers_beside $block $inst left $extra]
        if {$spacers ne ""} {
            set x [expr {$x - $extra}]
        }
    }

    # Else move to the nearest run of spacer cells
    if {$spacers eq ""} {
        set runs [spacer_runs $block $x $y [$new_master getWidth] $reach]
        if {$runs eq ""} {
            puts "eco: $name has no room for $new_name"
            incr unrepaired
            continue
        }
        lassign [lindex $runs 0] distance x y orient spacers
        set where [format "moved %.2f um" [expr {$distance / double([$block getDbUnitsPerMicron])}]]
    }
    foreach spacer $spacers {
        odb::dbInst_destroy $spacer
    }
    $inst swapMaster $new_master
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "eco: $name [$old_master getName] -> $new_name, $where, [llength $spacers] spacer cells taken"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set rerouted [$net getName] $net
        }
    }
}

# Route the touched nets again
global_connect
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -start_incremental
foreach net [dict values $rerouted] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc [file rootname $out_db]_drc.rpt -verbose 0
filler_placement $::env(ECO_FILL_CELLS)
global_connect
puts "eco: [llength $drivers] drivers, [dict size $rerouted] nets routed again, $unrepaired not repaired"

write_db $out_db
