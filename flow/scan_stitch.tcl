# Scan chain stitching

# Stitch eight chains by location after the first global placement
# Chains 0 to 6 take the clk flops and chain 7 the ring_clk flops. Each
# chain runs as a serpentine over bands of the die. A synchronizer's first
# stage is always followed by its own next stage, so that no chain ends on
# it and its output feeds nothing but that stage.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core_chains 7
set band_height [expr {int(60.0 * $micron)}]

# Find the clock port behind a clock pin, through buffers and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
        set next [$inst findITerm $input]
        if {$next eq "NULL" || [$next getNet] eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# Sort flops by band, west to east in even bands and east to west in odd ones
proc serpentine {insts band_height} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {$y / $band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along [$inst getName] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lappend ordered [lindex $item 3]
    }
    return $ordered
}

# Collect the scan flops of each clock
set by_clock [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $by_clock $root]} {
        error "scan: [$inst getName] is clocked from '$root'"
    }
    dict lappend by_clock $root $inst
}

# Find the next stage of each flop that feeds one flop alone
# A synchronizer's first stage drives only the D pin of its next stage on
# the same clock. Shift registers are paired the same way, which costs nothing.
proc next_stages {clock_of} {
    set block [ord::get_db_block]
    set next_stage {}
    dict for {name clock} $clock_of {
        set q [[[$block findInst $name] findITerm Q] getNet]
        if {$q eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$q getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [llength [$q getBTerms]] != 0} {
            continue
        }
        set load [lindex $loads 0]
        set follower [[$load getInst] getName]
        if {[[$load getMTerm] getName] eq "D" && [dict exists $clock_of $follower]
            && [dict get $clock_of $follower] eq $clock} {
            dict set next_stage $name [$load getInst]
        }
    }
    return $next_stage
}

# Put each flop's next stage right behind it
proc follow_stages {ordered next_stage} {
    set taken {}
    foreach follower [dict values $next_stage] {
        dict set taken [$follower getName] 1
    }
    set result {}
    foreach inst $ordered {
        if {[dict exists $taken [$inst getName]]} {
            continue
        }
        lappend result $inst
        set name [$inst getName]
        while {[dict exists $next_stage $name]} {
            set follower [dict get $next_stage $name]
            lappend result $follower
            set name [$follower getName]
        }
    }
    return $result
}

set clock_of {}
dict for {clock insts} $by_clock {
    foreach inst $insts {
        dict set clock_of [$inst getName] $clock
    }
}
set next_stage [next_stages $clock_of]

# Connect one chain from its scan_in port to its scan_out port
proc stitch {block chain insts} {
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $insts {
        [$inst findITerm SCD] connect $source
        set source [[$inst findITerm Q] getNet]
    }

    # Drive scan_out through a buffer of its own
    # The RTL ties the port low, so the tie cell or its port buffer goes.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            foreach pin [$driver getITerms] {
                set net [$pin getNet]
                if {$net ne "NULL" && $net ne $port_net && [$pin isInputSignal]} {
                    $pin disconnect
                    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                        set tie [[lindex [$net getITerms] 0] getInst]
                        odb::dbInst_destroy $tie
                        odb::dbNet_destroy $net
                    }
                }
            }
            odb::dbInst_destroy $driver
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $port_net
    set last_location [[lindex $insts end] getLocation]
    $buffer setLocation [lindex $last_location 0] [lindex $last_location 1]
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain has [llength $insts] flops, from [[lindex $insts 0] getName] to [[lindex $insts end] getName]"
}

# Split the clk flops into equal runs of the serpentine
# A cut never falls behind a flop whose next stage would start the next run.
set core_flops [follow_stages [serpentine [dict get $by_clock clk] $band_height] $next_stage]
set per_chain [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
set first 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set last [expr {$chain == $core_chains - 1 ? [llength $core_flops] - 1 : $first + $per_chain - 1}]
    while {$last < [llength $core_flops] - 1 && [dict exists $next_stage [[lindex $core_flops $last] getName]]} {
        incr last
    }
    stitch $block $chain [lrange $core_flops $first $last]
    set first [expr {$last + 1}]
}
stitch $block 7 [follow_stages [serpentine [dict get $by_clock ring_clk] $band_height] $next_stage]

# Connect the supplies of the new buffers
global_connect
