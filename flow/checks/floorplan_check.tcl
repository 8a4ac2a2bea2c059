# Floorplan and scan check

set check_dir [file dirname [file normalize [info script]]]
set flow_dir [file dirname $check_dir]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set failures 0
set final [expr {[info exists ::env(FINAL)] && $::env(FINAL)}]

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc pass {message} {
    puts "ok   $message"
}

# Read the placed design
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro {1P_256x64 1P_256x16 1P_64x64 2P_256x32 2P_256x16} {
    read_lef $sram_dir/lef/RM_IHPSG13_${macro}_c2_bm_bist.lef
}
read_def $::env(DEF)
puts "floorplan check: $::env(DEF)[expr {$final ? ", final layout" : ""}]"
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set keepout_x [expr {[$die xMax] / 4}]
set keepout_y [expr {[$die yMax] / 4}]

# Lower-left corners of the segments and vias of a routed wire
proc wire_boxes {wire} {
    set corners {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT \
                || $opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
            lappend corners [$decoder getPoint]
        }
    }
    return $corners
}

proc overlaps_keepout {box} {
    global keepout_x keepout_y
    expr {[$box xMin] < $keepout_x && [$box yMin] < $keepout_y && [$box xMax] > 0 && [$box yMax] > 0}
}

# Utilization by the plan's definition
# Placed standard-cell area without fill, decap, tap or spare cells, over
# the core less the macros and the keep-out. The outline is set for 47% at
# base freeze, and the final revision must stay within 51%.
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($micron * $micron)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[$core dx] * double([$core dy]) / ($micron * $micron)}]
set keepout_area [expr {$keepout_x * double($keepout_y) / ($micron * $micron)}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area - $keepout_area)}]
set message [format "utilization %.1f%% (cells %.0f um2, free %.0f um2), allowed 40 to 51%%" \
    $utilization $cell_area [expr {$core_area - $macro_area - $keepout_area}]]
if {$utilization < 40.0 || $utilization > 51.0} {
    fail $message
} else {
    pass $message
}

# Keep-out: blocked on every layer, free of cells, rows and wires
set placement_blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $keepout_x && [$box yMax] >= $keepout_y} {
        set placement_blocked 1
    }
}
if {!$placement_blocked} {
    fail "keep-out has no placement blockage over all of it"
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $keepout_x && [$box yMax] >= $keepout_y} {
        lappend blocked_layers [[$box getTechLayer] getName]
    }
}
# The final DEF drops the routing blockages, as the block's abstract leaves
# the keep-out free for the chip, so there the wires themselves are checked.
if {!$final} {
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked_layers} {
            fail "keep-out has no routing blockage on [$layer getName]"
        }
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[overlaps_keepout [$inst getBBox]]} {
        incr intruders
        if {$intruders <= 5} {
            fail "cell [$inst getName] lies in the keep-out"
        }
    }
}
foreach row [$block getRows] {
    if {[overlaps_keepout [$row getBBox]]} {
        fail "row [$row getName] reaches into the keep-out"
    }
}
set wire_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps_keepout $box]} {
                incr wire_shapes
            }
        }
    }
}
if {$wire_shapes} {
    fail "$wire_shapes grid shapes lie in the keep-out"
}
set routed_nets 0
if {$final} {
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        incr routed_nets
        foreach box [wire_boxes $wire] {
            if {[lindex $box 0] < $keepout_x && [lindex $box 1] < $keepout_y} {
                incr wire_shapes
                if {$wire_shapes <= 5} {
                    fail "net [$net getName] has wire in the keep-out"
                }
                break
            }
        }
    }
    if {$routed_nets == 0} {
        fail "the final DEF holds no routed net"
    }
}
if {!$intruders && !$wire_shapes} {
    pass [format "keep-out 0 0 %.2f %.2f um is %s and free of cells, rows, grid%s" \
        [expr {$keepout_x / $micron}] [expr {$keepout_y / $micron}] \
        [expr {$final ? "placement-blocked" : "blocked"}] [expr {$final ? " and the wires of $routed_nets nets" : ""}]]
}

# Pin sides
# West pins sit above the keep-out and south pins east of it; clk enters
# near the middle of the east edge.
set sides {
    acc_* west fe_* north upset* north ring_* south
    clk east rst_n east test_mode east scan_en east scan_in* east scan_out* east
}
set misplaced 0
set pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        set layers {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        if {[lsort -unique $layers] ne "TopMetal1"} {
            incr misplaced
            fail "supply pin $name is on [lsort -unique $layers], not TopMetal1 alone"
        }
        continue
    }
    set side ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} {
            set side $edge
            break
        }
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    switch -- $side {
        west { set good [expr {[$box xMin] == [$die xMin] && $y > $keepout_y}] }
        east { set good [expr {[$box xMax] == [$die xMax]}] }
        north { set good [expr {[$box yMax] == [$die yMax]}] }
        south { set good [expr {[$box yMin] == [$die yMin] && $x > $keepout_x}] }
        default { set good 0 }
    }
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        set good 0
    }
    if {!$good} {
        incr misplaced
        fail "pin $name on $layer at [expr {$x / $micron}] [expr {$y / $micron}] is not on its $side edge"
    }
    if {$name eq "clk" && abs($y - [$die yMax] / 2.0) > 0.15 * [$die yMax]} {
        incr misplaced
        fail "clk enters at [expr {$y / $micron}] um, away from the middle of the east edge"
    }
    incr pins
}
if {!$misplaced} {
    pass "$pins signal pins on their edges, on Metal2 to Metal5, supply pins on TopMetal1"
}

# Pins reach logic without crossing a macro
# The strip from each signal pin 60 um into the die must be free of macros,
# so that the pin faces a band or a channel.
set depth [expr {int(60.0 * $micron)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes $inst
    }
}
set blocked 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == [$die xMin]} {
        set strip [list 0 $y $depth $y]
    } elseif {[$box xMax] == [$die xMax]} {
        set strip [list [expr {[$die xMax] - $depth}] $y [$die xMax] $y]
    } elseif {[$box yMin] == [$die yMin]} {
        set strip [list $x 0 $x $depth]
    } else {
        set strip [list $x [expr {[$die yMax] - $depth}] $x [$die yMax]]
    }
    lassign $strip x1 y1 x2 y2
    foreach inst $macro_boxes {
        set macro [$inst getBBox]
        if {$x1 <= [$macro xMax] && $x2 >= [$macro xMin] && $y1 <= [$macro yMax] && $y2 >= [$macro yMin]} {
            incr blocked
            if {$blocked <= 5} {
                fail "pin [$bterm getName] faces macro [$inst getName] within 60 um"
            }
        }
    }
}
if {!$blocked} {
    pass "every signal pin faces a band or a channel for 60 um"
}

# Macros: orientation, grid, core and spacing
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set grid [$tech getManufacturingGrid]
set macro_faults 0
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MX}} {
        fail "macro $name is [$inst getOrient], not R0 or MX"
        incr macro_faults
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
        incr macro_faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
        incr macro_faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
        incr macro_faults
    }
    if {[overlaps_keepout $box]} {
        fail "macro $name lies in the keep-out"
        incr macro_faults
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        set x_gap [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]
        set y_gap [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]
        set pair "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
        if {$x_gap < 0 && $y_gap < 0} {
            fail "macros $pair overlap"
            incr macro_faults
        } elseif {$x_gap < 0 && $y_gap < 20.0 * $micron - 1} {
            fail "macros $pair are [expr {$y_gap / $micron}] um apart, under 20 um"
            incr macro_faults
        } elseif {$y_gap < 0 && $x_gap < 40.0 * $micron - 1} {
            fail "macros $pair are [expr {$x_gap / $micron}] um apart at their ends, under 40 um"
            incr macro_faults
        }
    }
}
if {[llength $macros] != 14} {
    fail "[llength $macros] macros, 14 planned"
    incr macro_faults
}
if {!$macro_faults} {
    pass "14 macros R0 or MX, fixed, on grid, in the core, 20 um between rows and 40 um at ends"
}

# Placement legality and supplies
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
} else {
    pass "check_placement is clean"
}
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 5} {
                fail "supply pin [[$iterm getMTerm] getName] of [$inst getName] is unconnected"
            }
        }
    }
}
if {!$open_supplies} {
    pass "every supply pin is connected"
}

# Routing layers: signals on Metal1 to Metal5, nothing on TopMetal2
set config [read [open $flow_dir/config.mk]]
regexp {MIN_ROUTING_LAYER\s*=\s*(\S+)} $config -> min_layer
regexp {MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> max_layer
if {$min_layer ne "Metal2" || $max_layer ne "Metal5"} {
    fail "flow routes signals on $min_layer to $max_layer"
} else {
    pass "flow routes signals on Metal2 to Metal5"
}
set top_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                incr top_shapes
            }
        }
    }
}
if {$top_shapes} {
    fail "$top_shapes shapes on TopMetal2"
} else {
    pass "nothing on TopMetal2"
}

# Scan chains
# Follow each chain from scan_in through the SCD pins to scan_out, through
# any buffers and inverter pairs that repair put in.
proc loads_of {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                lappend found [list [[$iterm getMTerm] getName] $inst]
            }
        }
    }
    return $found
}

proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set inst [$other getInst]
                set input [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
                set next [$inst findITerm $input]
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
        incr scan_flops
    }
}
set chained 0
set chain_faults 0
for {set chain 0} {$chain < 8} {incr chain} {
    set clock [expr {$chain < 7 ? "clk" : "ring_clk"}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        fail "no port scan_in\[$chain\]"
        incr chain_faults
        continue
    }
    set net [$port getNet]
    set flops {}
    set ended 0
    while {[llength $flops] <= $scan_flops} {
        set next {}
        foreach load [loads_of $net] {
            lassign $load pin object
            if {$pin eq "port" && $object eq "scan_out\[$chain\]"} {
                set ended 1
            } elseif {$pin eq "SCD"} {
                lappend next $object
            }
        }
        if {$ended || [llength $next] != 1} {
            break
        }
        set flop [lindex $next 0]
        lappend flops $flop
        set net [[$flop findITerm Q] getNet]
    }
    if {!$ended} {
        fail "chain $chain does not reach scan_out\[$chain\] after [llength $flops] flops"
        incr chain_faults
        continue
    }
    set foreign 0
    foreach flop $flops {
        if {[clock_root [$flop findITerm CLK]] ne $clock} {
            incr foreign
        }
    }
    if {$foreign} {
        fail "chain $chain has $foreign flops not clocked by $clock"
        incr chain_faults
    }
    set last [[lindex $flops end] getName]
    if {[regexp {first_stage|u_reset_sync\.stages\[0\]|_sync\.stages\[0\]} $last]} {
        fail "chain $chain ends on the synchronizer first stage $last"
        incr chain_faults
    }
    puts "     chain $chain: [llength $flops] flops on $clock, ends on $last"
    incr chained [llength $flops]
}
if {$chained != $scan_flops} {
    fail "chains hold $chained of $scan_flops scan flops"
    incr chain_faults
}
if {!$chain_faults} {
    pass "8 chains hold all $scan_flops scan flops, 0 to 6 on clk and 7 on ring_clk"
}

# Sequencer copies apart
# Corresponding flops of the three copies, the reset synchronizers among
# them, must be at least 20 um apart.
set pairs 0
set close 0
foreach inst [$block getInsts] {
    if {![regexp {^u_seq\.u_copy0\.(.*)$} [$inst getName] -> suffix] || [$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set copies [list $inst]
    foreach copy {1 2} {
        set twin [$block findInst "u_seq.u_copy$copy.$suffix"]
        if {$twin eq "NULL"} {
            fail "u_seq.u_copy$copy.$suffix is missing"
            incr close
            continue
        }
        lappend copies $twin
    }
    for {set i 0} {$i < [llength $copies]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $copies]} {incr j} {
            set a [[lindex $copies $i] getBBox]
            set b [[lindex $copies $j] getBBox]
            set dx [expr {([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) / 2.0}]
            set dy [expr {([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax]) / 2.0}]
            set distance [expr {hypot($dx, $dy) / $micron}]
            incr pairs
            if {$distance < 20.0} {
                incr close
                if {$close <= 5} {
                    fail [format "copies of u_seq.u_copy*.%s are %.1f um apart" $suffix $distance]
                }
            }
        }
    }
}
set reset_sync_flops [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] {u_seq.u_copy0.u_reset_sync.*}]]
if {$pairs == 0} {
    fail "no flops of u_seq.u_copy0 found"
} elseif {$reset_sync_flops == 0} {
    fail "no reset synchronizer flops in u_seq.u_copy0"
} elseif {!$close} {
    pass "$pairs pairs of sequencer copy flops, each at least 20 um apart, $reset_sync_flops reset synchronizer stages among them"
}

# Spare cell islands
# SPARES names the mix of one island. Every island holds the whole mix and
# ties of both polarities, every spare input is on a tie of its own island,
# spare outputs are open, so that no spare is on a clock tree or in a scan
# chain, and every logic cell has an island centre within 150 um.
set spare_names [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]
if {![info exists ::env(SPARES)]} {
    if {[llength $spare_names]} {
        fail "[llength $spare_names] spare cells, but no SPARES mix is given"
    }
} else {
    set spare_faults 0
    set reach 150.0
    set mix [dict create]
    set file [open $::env(SPARES)]
    foreach line [split [read $file] \n] {
        set line [string trim [lindex [split $line "#"] 0]]
        if {$line eq ""} {
            continue
        }
        set columns [split [regsub -all {\s{2,}} $line "\t"] "\t"]
        if {[llength $columns] != 4} {
            error "spare mix line needs four columns: $line"
        }
        dict set mix [lindex $columns 0] [lindex $columns 1]
    }
    close $file
    dict set mix tie_lo sg13g2_tielo
    dict set mix tie_hi sg13g2_tiehi

    # Islands and their cells
    set islands [dict create]
    foreach name $spare_names {
        set inst [$block findInst $name]
        if {![regexp {^spare_([0-9]+)_(.+)$} $name -> island function]} {
            set function ""
        }
        regsub {^(tie_(lo|hi))[0-9]+$} $function {\1} function
        if {![dict exists $mix $function]} {
            fail "spare cell $name has no island or no function of the mix"
            incr spare_faults
            continue
        }
        if {[[$inst getMaster] getName] ne [dict get $mix $function]} {
            fail "spare cell $name is [[$inst getMaster] getName], not [dict get $mix $function]"
            incr spare_faults
        }
        dict lappend islands $island $inst
    }
    set centres {}
    set complete 0
    set widest 0.0
    set widest_cell ""

    # SPARE_SPREAD_UM, where given, bounds the distance of every island
    # cell from its centre.
    set spread_limit [expr {[info exists ::env(SPARE_SPREAD_UM)] ? $::env(SPARE_SPREAD_UM) : ""}]
    set spread_over 0
    dict for {island insts} $islands {
        set functions {}
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $insts {
            regexp {^spare_[0-9]+_(.+)$} [$inst getName] -> function
            lappend functions [regsub {^(tie_(lo|hi))[0-9]+$} $function {\1}]
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set missing {}
        foreach function [dict keys $mix] {
            if {$function ni $functions} {
                lappend missing $function
            }
        }
        set x [expr {$sum_x / [llength $insts]}]
        set y [expr {$sum_y / [llength $insts]}]
        foreach inst $insts {
            set box [$inst getBBox]
            set spread [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $micron}]
            if {$spread > $widest} {
                set widest $spread
                set widest_cell "[$inst getName] of island $island"
            }
            if {$spread_limit ne "" && $spread > $spread_limit} {
                incr spread_over
                if {$spread_over <= 5} {
                    fail [format "spare cell %s of island %s lies %.1f um from its island centre, over %g um" \
                        [$inst getName] $island $spread $spread_limit]
                }
            }
        }
        if {[llength $missing]} {
            fail "spare island $island lacks [join $missing {, }]"
            incr spare_faults
            continue
        }
        incr complete
        lappend centres [list $x $y]
    }

    if {$spread_limit ne "" && $spread_over} {
        fail [format "%d spare cells lie over %g um from their island centre, the farthest %.1f um (%s)" \
            $spread_over $spread_limit $widest $widest_cell]
        incr spare_faults
    } elseif {$spread_limit ne ""} {
        pass [format "every island cell lies within %.1f um of its centre (%s), at most %g um allowed" \
            $widest $widest_cell $spread_limit]
    }

    # Ties: each spare input on a tie of its own island, outputs open
    set tie_nets 0
    set tied_inputs 0
    foreach name $spare_names {
        set inst [$block findInst $name]
        regexp {^spare_([0-9]+)_} $name -> island
        set is_tie [string match sg13g2_tie* [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set pin "$name/[[$iterm getMTerm] getName]"
            if {[$iterm isInputSignal]} {
                if {$net eq "NULL"} {
                    fail "spare input $pin is open"
                    incr spare_faults
                    continue
                }
                set drivers [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? [$other getInst] : [continue]}}]
                if {[llength $drivers] != 1 || [llength [$net getBTerms]]
                        || ![string match "spare_${island}_tie_*" [[lindex $drivers 0] getName]]} {
                    fail "spare input $pin is on [$net getName], not on a tie of island $island"
                    incr spare_faults
                    continue
                }
                incr tied_inputs
            } elseif {$is_tie} {
                if {$net eq "NULL"} {
                    continue
                }
                incr tie_nets
                set loads 0
                foreach other [$net getITerms] {
                    if {$other eq $iterm} {
                        continue
                    }
                    incr loads
                    if {![string match "spare_${island}_*" [[$other getInst] getName]]} {
                        fail "tie $name drives [[$other getInst] getName], outside its island"
                        incr spare_faults
                    }
                }
                if {$loads > 8} {
                    fail "tie $name drives $loads inputs, over the fanout limit of 8"
                    incr spare_faults
                }
                if {![string match spare_* [$net getName]]} {
                    fail "tie net [$net getName] of $name lacks the spare_ prefix"
                    incr spare_faults
                }
            } elseif {$net ne "NULL"} {
                fail "spare output $pin drives [$net getName]"
                incr spare_faults
            }
        }
    }

    # Reach: an island centre within 150 um of every logic cell
    set farthest 0.0
    set beyond 0
    set logic_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)} [$master getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        incr logic_cells
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest Inf
        foreach centre $centres {
            set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
            if {$distance < $nearest} {
                set nearest $distance
                if {$nearest <= $reach * $micron / 2} {
                    break
                }
            }
        }
        set nearest [expr {$nearest / $micron}]
        set farthest [expr {max($farthest, $nearest)}]
        if {$nearest > $reach} {
            incr beyond
            if {$beyond <= 5} {
                fail [format "%s has no spare island within %.0f um (nearest %.1f um)" [$inst getName] $reach $nearest]
            }
        }
    }
    if {$beyond} {
        fail "$beyond logic cells have no spare island within $reach um"
        incr spare_faults
    }
    if {$complete == 0} {
        fail "no complete spare island"
        incr spare_faults
    }
    if {!$spare_faults} {
        pass [format "%d spare cells in %d complete islands of %d functions, %d inputs on %d tie nets of their own island, outputs open" \
            [llength $spare_names] $complete [dict size $mix] $tied_inputs $tie_nets]
        pass [format "every one of %d logic cells has an island centre within %.1f um, at most %.0f um allowed; islands reach %.1f um from their centre" \
            $logic_cells $farthest $reach $widest]
        pass [format "spare cell area %.0f um2, left out of the utilization" $spare_area]
    }
}

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: passed"
