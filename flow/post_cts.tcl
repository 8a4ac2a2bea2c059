# Constraints and repair after the clock tree

# Buffer any clock that the tree builder left bare
# The builder can leave a clock of ten registers or fewer without a tree,
# and sign-off wants a built tree on every clock.
foreach port {clk ring_clk} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} {
            incr sinks
        }
    }
    if {$sinks > 0} {
        insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -buffer_name ${port}_root_buffer
        puts "clock tree: $port drove $sinks registers unbuffered, root buffer added"
    }
}

# Read the constraints again with the tree in place
# Port budgets count from the mean clock arrival at the port registers,
# which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(ELGAFAR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock the SRAMs ahead of the registers
# The tree builder balances a macro against the register leaves, but the
# read path (about 5.3 ns of the 7.5 ns period) gains from an early macro
# clock, and hold at the macro inputs eases with it. Each SRAM clock pin
# that is not at least 0.3 ns ahead of the mean register arrival of its
# clock moves up its own branch to a net that is, and has room under the
# fanout limit of 8.
set sram_lead 0.3
proc clock_arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}
foreach clock {clk ring_clk} {
    set sum 0.0
    set count 0
    set macro_pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
            lappend macro_pins [get_full_name $pin]
        } else {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    if {$count == 0} {
        continue
    }
    set target [expr {$sum / $count - $sram_lead}]
    puts [format "clock tree: %s register mean %.3f ns, SRAM target %.3f ns" $clock [expr {$sum / $count}] $target]
    foreach pin_name $macro_pins {
        set before [clock_arrival $pin_name]
        if {$before <= $target} {
            continue
        }
        regexp {^(.*)/([^/]+)$} $pin_name -> inst_name mterm_name
        set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $mterm_name]
        set net [$iterm getNet]
        set chosen ""
        for {set depth 0} {$depth < 32} {incr depth} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver $other
                }
            }
            if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set input [[$driver getInst] findITerm A]
            set net [$input getNet]
            set loads [expr {[llength [$net getITerms]] - 1}]
            set arrival [clock_arrival [[$input getInst] getName]/A]
            if {$arrival <= $target && $loads < 8} {
                set chosen $net
                break
            }
        }
        if {$chosen eq ""} {
            puts [format "clock tree: %s stays at %.3f ns, no earlier net with room" $pin_name $before]
            continue
        }
        $iterm disconnect
        $iterm connect $chosen
        puts [format "clock tree: %s moved from %.3f ns to net %s" $pin_name $before [$chosen getName]]
    }
}
estimate_parasitics -placement

# Slew and load rule on setup-critical drivers, where the flow settings ask for it
if {[info exists ::env(CRITICAL_SLACK_NS)]} {
    source [file join $::env(FLOW_DIR_ELGAFAR) critical_drivers.tcl]
    limit_critical_drivers "after the tree"
}

# Repair setup, then hold with its margin, then legalize
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# Report the tree and the timing after repair
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
