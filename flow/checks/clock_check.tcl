# Clock tree check of the final layout

set check_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $check_dir]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CORNER)
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc pass {message} {
    puts "ok   $message"
}

# Targets
# Register skew is held to 0.3 ns on each clock, a third of what the setup
# uncertainty and the hold margin of repair leave on clk. Every SRAM clock pin
# must arrive ahead of the mean register arrival of its clock, because the
# read path needs the time and the macro inputs need the hold. Insertion delay
# is bounded at 40% of the clock's functional period.
set skew_limit 0.3
set insertion_share 0.4
set periods {clk 7.5 ring_clk 40.0}
# A grade's constraints and core period, where given
if {[info exists ::env(CLOCK_SDC)]} {
    set clock_sdc $::env(CLOCK_SDC)
} else {
    set clock_sdc flow/elgafar_cre.sdc
}
if {[info exists ::env(CLK_PERIOD)]} {
    dict set periods clk $::env(CLK_PERIOD)
}

# Read the layout and one corner
switch -- $corner {
    slow { set suffix {slow_1p08V_125C} ; set sram_suffix {slow_1p08V_125C} }
    fast { set suffix {fast_1p32V_m40C} ; set sram_suffix {fast_1p32V_m55C} }
    default { error "clock check: unknown corner $corner" }
}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro {1P_256x64 1P_256x16 1P_64x64 2P_256x32 2P_256x16} {
    read_lef $sram_dir/lef/RM_IHPSG13_${macro}_c2_bm_bist.lef
    read_liberty $sram_dir/lib/RM_IHPSG13_${macro}_c2_bm_bist_${sram_suffix}.lib
}
read_liberty $platform_dir/lib/sg13g2_stdcell_${suffix}.lib
read_def $::env(DEF)
puts "clock check: $::env(DEF) at the $corner corner"

# Read the functional constraints with the tree in place
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
cd $project_dir
read_sdc $clock_sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    puts "clock check: parasitics from $::env(SPEF)"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    puts "clock check: parasitics estimated from placement"
}

# Measure each clock
set block [ord::get_db_block]
foreach clock {clk ring_clk} {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            fail "$clock: no arrival at [get_full_name $pin]"
            continue
        }
        if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
            dict set macros [get_full_name $pin] $arrival
        } else {
            dict set registers [get_full_name $pin] $arrival
        }
    }
    if {[dict size $registers] == 0} {
        fail "$clock: no registers found"
        continue
    }
    set values [dict values $registers]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {$high - $low}]
    puts [format "     %s %s: %d registers, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
        $clock $corner [llength $values] $low $high $mean $skew]
    if {[dict size $macros]} {
        set macro_values [dict values $macros]
        puts [format "     %s %s: %d SRAM clock pins, insertion %.3f to %.3f ns" $clock $corner \
            [llength $macro_values] [tcl::mathfunc::min {*}$macro_values] [tcl::mathfunc::max {*}$macro_values]]
    }

    # Hold the register skew and the insertion delay to their targets
    set message [format "%s %s register skew %.3f ns, limit %.3f ns" $clock $corner $skew $skew_limit]
    if {$skew > $skew_limit} {
        fail $message
    } else {
        pass $message
    }
    set insertion_limit [expr {$insertion_share * [dict get $periods $clock]}]
    set message [format "%s %s insertion delay %.3f ns, limit %.3f ns" $clock $corner $high $insertion_limit]
    if {$high > $insertion_limit} {
        fail $message
    } else {
        pass $message
    }

    # Check that every SRAM is clocked ahead of the registers
    set late 0
    dict for {pin arrival} $macros {
        set lead [expr {$mean - $arrival}]
        puts [format "     %-36s %.3f ns, %+.3f ns ahead of the register mean" $pin $arrival $lead]
        if {$lead <= 0.0} {
            incr late
            fail [format "%s %s: %s arrives %.3f ns after the register mean" $clock $corner $pin [expr {-$lead}]]
        }
    }
    if {[dict size $macros] && !$late} {
        pass "$clock $corner: all [dict size $macros] SRAM clock pins ahead of the register mean"
    }
}

if {$failures} {
    puts "clock check: $failures failures"
    exit 1
}
puts "clock check: passed"
