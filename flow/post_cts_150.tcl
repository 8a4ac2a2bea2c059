# Constraints and repair after the clock tree, 150 MHz grade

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
# read path gains from an early macro clock, and hold at the macro inputs
# eases with it. Each SRAM clock pin that is not at least 0.3 ns ahead of
# the mean register arrival of its clock moves up its own branch to a net
# that is, with the delay of its own buffer allowed for, and that has room
# under the fanout limit of 8. The pins that tap one net share one buffer.
set sram_lead 0.3
set sram_buffer_cell sg13g2_buf_4
set sram_buffer_delay 0.15
# Drivers too weak to take a buffer's input without slowing their leaves
set weak_drivers {sg13g2_buf_1 sg13g2_buf_2}
proc clock_arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}
set sram_taps [dict create]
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
            set taps [expr {[dict exists $sram_taps [$net getName]] ? 0 : 1}]
            set loads [expr {[llength [$net getITerms]] - 1 + $taps}]
            set arrival [clock_arrival [[$input getInst] getName]/A]
            set strong 1
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in $weak_drivers} {
                    set strong 0
                }
            }
            if {$arrival + $sram_buffer_delay <= $target && $loads <= 8 && $strong} {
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
        dict lappend sram_taps [$chosen getName] $pin_name
        puts [format "clock tree: %s moved from %.3f ns to a buffer on net %s" $pin_name $before [$chosen getName]]
    }
}

# One buffer for the SRAM pins on each tapped net, beside the net's driver
# Pins hung straight on a tree net, with the wire across to the macro, made
# the registers below that net the latest leaves of clk (0.441 ns of
# register skew on final 150 in release 2.0, run 025).
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tap_index 0
dict for {net_name pins} $sram_taps {
    set net [$block findNet $net_name]
    set location {}
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set box [[$other getInst] getBBox]
            set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        }
    }
    set buffer [insert_buffer -buffer_cell $sram_buffer_cell -net $net_name -load_pins $pins \
        -location $location -buffer_name sram_clock_buffer_$tap_index -net_name sram_clock_net_$tap_index]
    incr tap_index
}
estimate_parasitics -placement
dict for {net_name pins} $sram_taps {
    foreach pin_name $pins {
        puts [format "clock tree: %s at %.3f ns behind its own buffer on net %s" $pin_name \
            [clock_arrival $pin_name] $net_name]
    }
}
estimate_parasitics -placement

# Speed up the weak stages above the latest register leaves of clk
# The tree builder pads its early branches with chains of sg13g2_buf_1 and
# sg13g2_inv_1 to meet its skew bound by its own estimate. Such a chain's
# delay grows most with the wires that routing adds, and in the base grade's
# first layout with the SRAM buffers above, a branch of five buf_1 and three
# inv_1 in a row held the latest registers (the status counters and the
# ring's holding registers east of row 2), 0.23 ns after the mean and 0.35 ns
# after the earliest. Each round takes the latest register, tries one size up
# for every stage of drive 1 or 2 on its way from the root, and keeps the
# change that narrows the registers' spread the most, until the spread is
# 0.1 ns, or no change narrows it. The goal is a third of the own check's
# 0.3 ns because this estimate from placement read that base layout's
# spread as 0.165 ns where the routed layout had 0.349 ns: the weak chains
# slow most once routed.
set skew_goal 0.1
set skew_rounds 40
proc clk_register_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {![string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
            lappend arrivals [list $pin [get_property $pin arrival_max_rise]]
        }
    }
    return $arrivals
}
proc clk_spread {} {
    set values {}
    foreach pair [clk_register_arrivals] { lappend values [lindex $pair 1] }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
proc stages_above {pin} {
    set stages {}
    set current $pin
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -of_objects $current]
        if {$net eq ""} { break }
        set driver ""
        foreach p [get_pins -of_objects $net -filter "direction == output"] { set driver $p }
        if {$driver eq ""} { break }
        set inst [$driver instance]
        lappend stages $inst
        set inputs [get_pins -of_objects $inst -filter "direction == input"]
        if {[llength $inputs] != 1} { break }
        set current [lindex $inputs 0]
    }
    return $stages
}
set next_size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4}
lassign [clk_spread] low high
puts [format "clock tree: clk registers %.3f to %.3f ns, spread %.3f ns, before the stage sizing" $low $high [expr {$high - $low}]]
for {set round 0} {$round < $skew_rounds} {incr round} {
    lassign [clk_spread] low high
    set spread [expr {$high - $low}]
    if {$spread <= $skew_goal} {
        break
    }
    set latest ""
    foreach pair [clk_register_arrivals] {
        if {[lindex $pair 1] >= $high} { set latest [lindex $pair 0] }
    }
    set best ""
    set best_spread $spread
    foreach inst [stages_above $latest] {
        set cell [get_property $inst ref_name]
        if {![dict exists $next_size $cell]} { continue }
        set name [get_full_name $inst]
        replace_cell $name [dict get $next_size $cell]
        lassign [clk_spread] tlow thigh
        replace_cell $name $cell
        if {$thigh - $tlow < $best_spread - 0.002} {
            set best $name
            set best_cell [dict get $next_size $cell]
            set best_spread [expr {$thigh - $tlow}]
        }
    }
    if {$best eq ""} {
        puts [format "clock tree: no stage above [get_full_name $latest] narrows the spread of %.3f ns" $spread]
        break
    }
    replace_cell $best $best_cell
    puts [format "clock tree: %s to %s, spread %.3f to %.3f ns" $best $best_cell $spread $best_spread]
}
lassign [clk_spread] low high
puts [format "clock tree: clk registers %.3f to %.3f ns, spread %.3f ns, after the stage sizing" $low $high [expr {$high - $low}]]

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
lassign [clk_spread] low high
puts [format "clock tree: clk registers %.3f to %.3f ns, spread %.3f ns, after repair" $low $high [expr {$high - $low}]]
