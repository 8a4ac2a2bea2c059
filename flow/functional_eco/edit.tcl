# Functional ECO: netlist edit

read_db $::env(ECO_IN)
source $::env(ECO_PATCH)
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)
set max_fanout 8

# The database escapes the brackets of instance and net names
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

# Registers by their name without the synthesis suffix
set register_inst [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set dollar [string first {$} $name]
    if {$dollar > 0} {
        dict set register_inst [string range $name 0 [expr {$dollar - 1}]] $inst
    }
}

proc find_register {name} {
    global register_inst block
    if {[dict exists $register_inst $name]} {
        return [dict get $register_inst $name]
    }
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no register $name in the database"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_repeater {inst} {
    regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]
}

# Net at the root of a tree of buffers and delay cells
proc tree_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} {
            return $net
        }
        set net [[find_iterm [$driver getInst] A] getNet]
    }
    error "eco: buffer tree above [$net getName] is too deep"
}

# Every net of a tree of buffers and delay cells, each carrying the root's value
proc tree_nets {root} {
    set nets [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach load [loads_of $net] {
            set inst [$load getInst]
            if {[is_repeater $inst] && [[$load getMTerm] getName] eq "A"} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend nets [$iterm getNet]
                        lappend queue [$iterm getNet]
                    }
                }
            }
        }
    }
    return $nets
}

proc net_point {net} {
    set driver [driver_of $net]
    if {$driver ne ""} {
        return [inst_center [$driver getInst]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return ""
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Buffers and delay cells between a net and the root of its tree
proc net_depth {net} {
    set depth 0
    while {[set driver [driver_of $net]] ne "" && [is_repeater [$driver getInst]]} {
        set net [[find_iterm [$driver getInst] A] getNet]
        incr depth
    }
    return $depth
}

# Net of the same value as net with a free load, nearest a point
# A port's own net is never taken, so that ports keep their buffers, and a
# clock pin takes only a leaf net of its tree as deep as the given one, so
# that its latency stays that of the registers around it.
proc free_net {net point {leaf_only 0}} {
    global max_fanout
    set best ""
    set best_distance 0
    set depth [net_depth $net]
    foreach candidate [tree_nets [tree_root $net]] {
        if {$leaf_only && [net_depth $candidate] != $depth} {
            continue
        }
        set loads [loads_of $candidate]
        if {[llength $loads] + [llength [$candidate getBTerms]] >= $max_fanout} {
            continue
        }
        if {[llength [$candidate getBTerms]]} {
            continue
        }
        set inner 0
        foreach load $loads {
            if {[is_repeater [$load getInst]]} {
                set inner 1
            }
        }
        if {$leaf_only && $inner} {
            continue
        }
        set at [net_point $candidate]
        if {$at eq "" || $point eq ""} {
            set distance 0
        } else {
            set distance [expr {abs([lindex $at 0] - [lindex $point 0]) + abs([lindex $at 1] - [lindex $point 1])}]
        }
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq "" && $leaf_only} {
        error "eco: every leaf net of the tree of [$net getName] has $max_fanout loads"
    }
    if {$best eq ""} {
        set nearest ""
        foreach candidate [tree_nets [tree_root $net]] {
            if {[llength [$candidate getBTerms]]} {
                continue
            }
            set at [net_point $candidate]
            set distance [expr {$at eq "" ? 0 : abs([lindex $at 0] - [lindex $point 0]) + abs([lindex $at 1] - [lindex $point 1])}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $candidate
                set nearest_distance $distance
            }
        }
        if {$nearest eq ""} {
            error "eco: [$net getName] has no buffered net to take a load from"
        }
        set best [split_net $nearest $point]
    }
    return $best
}

# A buffer that takes over the load of a full net nearest a point, and has
# room for more
set buffer_index 0
proc split_net {net point} {
    global block db prefix buffer_index new_insts touched
    set moved ""
    set best_distance 0
    foreach load [loads_of $net] {
        lassign [inst_center [$load getInst]] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$moved eq "" || $distance < $best_distance} {
            set moved $load
            set best_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] ${prefix}_buffer_$buffer_index]
    set out [odb::dbNet_create $block ${prefix}_buffer_net_$buffer_index]
    incr buffer_index
    $moved disconnect
    $moved connect $out
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    lappend new_insts $buffer
    dict set touched [$net getName] 1
    dict set touched [$out getName] 1
    puts "eco: [$net getName] is full, [[$moved getInst] getName]/[[$moved getMTerm] getName] moves behind [$buffer getName]"
    return $out
}

# Leaves of the cones in the database
set leaf_net [dict create]
set leaf_of [dict create]
foreach leaf $eco_leaves {
    lassign $leaf net kind name pin
    dict set leaf_of $net [list $kind $name $pin]
}

# New register names
set new_register [dict create]
foreach register $eco_registers {
    dict set new_register [lindex $register 0] $register
}

proc leaf_base_net {net} {
    global leaf_of block
    lassign [dict get $leaf_of $net] kind name pin
    switch $kind {
        register {
            set db_net [[find_iterm [find_register $name] $pin] getNet]
        }
        macro - cell {
            set inst [$block findInst [db_name $name]]
            if {$inst eq "NULL"} {
                error "eco: no instance $name in the database"
            }
            set db_net [[find_iterm $inst $pin] getNet]
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "eco: no port $name"
            }
            set db_net [$bterm getNet]
        }
        default {
            error "eco: leaf $net of kind $kind"
        }
    }
    if {$db_net eq "NULL"} {
        error "eco: leaf $kind $name $pin has no net"
    }
    return $db_net
}

# Nets inside the cones, and the Q nets of new registers
set inside_net [dict create]
set net_index 0
set cone_nets {}
foreach cell $eco_cells {
    foreach {pin net} [lindex $cell 2] {
        lappend cone_nets $net
    }
}
foreach register $eco_registers {
    foreach {pin net} [lindex $register 3] {
        lappend cone_nets $net
    }
}
foreach endpoint $eco_endpoints {
    lappend cone_nets [lindex $endpoint 3]
}
foreach net [lsort -unique $cone_nets] {
    if {[dict exists $leaf_of $net]} {
        lassign [dict get $leaf_of $net] kind name pin
        if {!($kind eq "register" && [dict exists $new_register $name])} {
            continue
        }
    }
    dict set inside_net $net [odb::dbNet_create $block ${prefix}_net_$net_index]
    incr net_index
}

# Cells of the cones
set new_insts {}
set cell_inst [dict create]
set cell_index 0
foreach cell $eco_cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_cell_$cell_index]
    incr cell_index
    dict set cell_inst $name $inst
    lappend new_insts $inst
}

# New registers, as scan flops
set scan_master [dict create sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2]
set register_db [dict create]
foreach register $eco_registers {
    lassign $register name instance master_name pins same_as
    if {![dict exists $scan_master $master_name]} {
        error "eco: register $name is a $master_name, which has no scan flop here"
    }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_master $master_name]] [db_name $instance]]
    dict set register_db $name $inst
    lappend new_insts $inst
}

# Estimate where each new cell goes: the mean of what it connects to
proc fixed_points {net} {
    global leaf_of inside_net endpoint_points
    if {[dict exists $leaf_of $net] && ![dict exists $inside_net $net]} {
        return [list [net_point [tree_root [leaf_base_net $net]]]]
    }
    if {[dict exists $endpoint_points $net]} {
        return [dict get $endpoint_points $net]
    }
    return {}
}

set endpoint_points [dict create]
foreach endpoint $eco_endpoints {
    lassign $endpoint kind name pin net
    if {$kind eq "register" && ![dict exists $new_register $name]} {
        dict lappend endpoint_points $net [inst_center [find_register $name]]
    } elseif {$kind eq "macro"} {
        dict lappend endpoint_points $net [inst_center [$block findInst [db_name $name]]]
    } elseif {$kind eq "port"} {
        error "eco: output port $name changes, which this script does not handle"
    }
}

set inst_nets [dict create]
set net_insts [dict create]
foreach cell $eco_cells {
    lassign $cell name master_name pins
    foreach {pin net} $pins {
        dict lappend inst_nets $name $net
        dict lappend net_insts $net $name
    }
}
foreach register $eco_registers {
    lassign $register name instance master_name pins same_as
    foreach {pin net} $pins {
        dict lappend inst_nets $name $net
        dict lappend net_insts $net $name
    }
    dict set endpoint_points same_as:$name [list [inst_center [find_register [dict get $same_as CLK]]]]
    dict lappend inst_nets $name same_as:$name
}

set position [dict create]
foreach name [dict keys $inst_nets] {
    dict set position $name ""
}
for {set round 0} {$round < 20} {incr round} {
    foreach name [dict keys $inst_nets] {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach net [dict get $inst_nets $name] {
            set points [fixed_points $net]
            if {[dict exists $net_insts $net]} {
                foreach other [dict get $net_insts $net] {
                    if {$other ne $name && [dict get $position $other] ne ""} {
                        lappend points [dict get $position $other]
                    }
                }
            }
            foreach point $points {
                if {$point ne ""} {
                    set sum_x [expr {$sum_x + [lindex $point 0]}]
                    set sum_y [expr {$sum_y + [lindex $point 1]}]
                    incr count
                }
            }
        }
        if {$count} {
            dict set position $name [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}

# Connect a pin of a new cell to the database
set touched [dict create]
proc connect_pin {iterm net point} {
    global inside_net leaf_of touched
    if {[dict exists $inside_net $net]} {
        set db_net [dict get $inside_net $net]
    } elseif {[dict exists $leaf_of $net]} {
        set db_net [free_net [leaf_base_net $net] $point]
    } else {
        error "eco: net $net is neither a leaf nor inside a cone"
    }
    $iterm connect $db_net
    dict set touched [$db_net getName] 1
}

foreach cell $eco_cells {
    lassign $cell name master_name pins
    set inst [dict get $cell_inst $name]
    foreach {pin net} $pins {
        connect_pin [find_iterm $inst $pin] $net [dict get $position $name]
    }
}

# Each new register takes its clock, reset and scan enable from the trees
# of an existing register with the same ones, and follows it in its chain
set chain_links {}
foreach register $eco_registers {
    lassign $register name instance master_name pins same_as
    set inst [dict get $register_db $name]
    set point [dict get $position $name]
    foreach {pin net} $pins {
        if {$pin in {D Q}} {
            connect_pin [find_iterm $inst $pin] $net $point
        }
    }
    foreach {pin other} $same_as {
        set other_inst [find_register $other]
        set db_net [free_net [[find_iterm $other_inst $pin] getNet] $point [expr {$pin eq "CLK"}]]
        [find_iterm $inst $pin] connect $db_net
        dict set touched [$db_net getName] 1
    }
    set leader [find_register [dict get $same_as CLK]]
    set sce [free_net [[find_iterm $leader SCE] getNet] $point]
    [find_iterm $inst SCE] connect $sce
    dict set touched [$sce getName] 1

    # Insert after the leader: leader Q -> new SCD, new Q -> follower SCD
    set leader_q [[find_iterm $leader Q] getNet]
    set follower ""
    foreach net [tree_nets $leader_q] {
        foreach load [loads_of $net] {
            if {[[$load getMTerm] getName] eq "SCD"} {
                set follower $load
                set follower_net $net
            }
        }
    }
    if {$follower eq ""} {
        error "eco: [$leader getName] ends its scan chain"
    }
    $follower disconnect
    $follower connect [[find_iterm $inst Q] getNet]
    [find_iterm $inst SCD] connect $follower_net
    dict set touched [$follower_net getName] 1
    lappend chain_links "[$leader getName] -> [$inst getName] -> [[$follower getInst] getName]"
}

# Rewire the endpoints, keeping their old nets for the sweep
set old_nets [dict create]
foreach endpoint $eco_endpoints {
    lassign $endpoint kind name pin net
    if {$kind eq "register"} {
        if {[dict exists $new_register $name]} {
            continue
        }
        set inst [find_register $name]
    } else {
        set inst [$block findInst [db_name $name]]
    }
    set iterm [find_iterm $inst $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set old_nets [$old getName] $old
    }
    $iterm disconnect
    connect_pin $iterm $net [inst_center $inst]
}

# Sweep the gates that drive nothing any more
set removed {}
set queue [dict values $old_nets]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[llength [loads_of $net]] || [llength [$net getBTerms]]} {
        continue
    }
    set driver [driver_of $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || $inst in $new_insts} {
            continue
        }
        set busy 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                set busy 1
            }
        }
        if {$busy} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend queue [$iterm getNet]
                dict set touched [[$iterm getNet] getName] 1
            }
        }
        lappend removed "[$inst getName] [$master getName]"
        odb::dbInst_destroy $inst
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}

# Every pin of a new cell is connected
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            error "eco: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

# Lists for the later steps
set file [open $::env(ECO_NEW_CELLS) w]
foreach inst $new_insts {
    puts $file [$inst getName]
}
close $file
set file [open $::env(ECO_REMOVED) w]
puts -nonewline $file [join $removed \n]
close $file
set file [open $::env(ECO_TOUCHED) w]
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} {
        puts $file $name
    }
}
close $file

foreach link $chain_links {
    puts "eco: scan chain $link"
}
puts "eco: [llength $eco_cells] cone cells and [llength $eco_registers] registers added,\
    [llength $eco_endpoints] endpoints rewired, [llength $removed] dead cells removed,\
    [dict size $touched] nets touched"
write_db $::env(ECO_OUT)
