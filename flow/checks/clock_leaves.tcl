# Clock leaf report of clk

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CORNER)
set count [expr {[info exists ::env(LEAVES)] ? $::env(LEAVES) : 20}]
switch -- $corner {
    slow { set suffix {slow_1p08V_125C} ; set sram_suffix {slow_1p08V_125C} }
    fast { set suffix {fast_1p32V_m40C} ; set sram_suffix {fast_1p32V_m55C} }
    default { error "clock leaves: unknown corner $corner" }
}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro {1P_256x64 1P_256x16 1P_64x64 2P_256x32 2P_256x16} {
    read_lef $sram_dir/lef/RM_IHPSG13_${macro}_c2_bm_bist.lef
    read_liberty $sram_dir/lib/RM_IHPSG13_${macro}_c2_bm_bist_${sram_suffix}.lib
}
read_liberty $platform_dir/lib/sg13g2_stdcell_${suffix}.lib
read_def $::env(DEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc place_of {inst} {
    global dbu
    set box [[sta::sta_to_db_inst $inst] getBBox]
    return [format "(%.1f, %.1f)" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc xy_of {inst} {
    global dbu
    set box [[sta::sta_to_db_inst $inst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The chain of clock buffers above a clock pin, root first
proc chain_of {pin} {
    set chain {}
    set current $pin
    while {1} {
        set net [get_nets -of_objects $current]
        if {$net eq ""} { break }
        set driver ""
        foreach p [get_pins -of_objects $net -filter "direction == output"] { set driver $p }
        if {$driver eq ""} { break }
        set inst [$driver instance]
        # The arrival of the edge that reaches the leaf as a rising edge: the
        # earlier of the two at an inverter's output
        set rise [get_property $driver arrival_max_rise]
        set fall [get_property $driver arrival_max_fall]
        lappend chain [list $inst [get_property $inst ref_name] \
            [expr {min($rise, $fall)}] [get_full_name $net]]
        set inputs [get_pins -of_objects $inst -filter "direction == input"]
        if {[llength $inputs] != 1} { break }
        set current [lindex $inputs 0]
    }
    return [lreverse $chain]
}

proc show {pin arrival} {
    set inst [$pin instance]
    puts [format "  %.3f ns  %s %s %s" $arrival [get_full_name $pin] [get_property $inst ref_name] [place_of $inst]]
    set previous ""
    foreach stage [chain_of $pin] {
        lassign $stage bname cell barrival net
        set distance ""
        if {$previous ne ""} {
            lassign [xy_of $previous] x0 y0
            lassign [xy_of $bname] x1 y1
            set distance [format " %.0f um from the stage above" [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
        }
        puts [format "      %-32s %-16s %s out %.3f ns%s" [get_full_name $bname] $cell [place_of $bname] $barrival $distance]
        set previous $bname
    }
    lassign [xy_of $previous] x0 y0
    lassign [xy_of $inst] x1 y1
    puts [format "      leaf wire %.0f um" [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}

set leaves {}
set macros {}
foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
        lappend macros [list $pin $arrival]
    } else {
        lappend leaves [list $pin $arrival]
    }
}
set leaves [lsort -real -index 1 $leaves]
set n [llength $leaves]
set values {}
foreach leaf $leaves { lappend values [lindex $leaf 1] }
puts [format "clock leaves: clk %s, %d registers, %.3f to %.3f ns, mean %.3f ns" $corner $n \
    [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / $n}]]

puts "clock leaves: the $count latest"
foreach leaf [lrange [lreverse $leaves] 0 [expr {$count - 1}]] { show {*}$leaf }
puts "clock leaves: the $count earliest"
foreach leaf [lrange $leaves 0 [expr {$count - 1}]] { show {*}$leaf }
puts "clock leaves: SRAM clock pins"
foreach macro [lsort -real -index 1 $macros] { show {*}$macro }

# Histogram of the register arrivals in steps of 50 ps
puts "clock leaves: register arrivals by 50 ps"
set bins [dict create]
foreach v $values { dict incr bins [expr {int(floor($v / 0.05))}] }
foreach bin [lsort -integer [dict keys $bins]] {
    puts [format "  %.2f ns  %d" [expr {$bin * 0.05}] [dict get $bins $bin]]
}
