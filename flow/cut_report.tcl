# Net crossings through the macro rows

# Read the placed layout
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro {1P_256x64 1P_256x16 1P_64x64 2P_256x32 2P_256x16} {
    read_lef $sram_dir/lef/RM_IHPSG13_${macro}_c2_bm_bist.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set keepout_x [expr {[$die xMax] / 4}]
set keepout_y [expr {[$die yMax] / 4}]

# Usable share of each vertical layer, one less the global-route adjustment
set pitch 0.48
set metal2_share 0.7
set metal4_share 0.9
set tracks_per_um [expr {($metal2_share + $metal4_share) / $pitch}]

# Group the macros into rows by their vertical overlap
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros]
set rows {}
foreach inst $macros {
    set box [$inst getBBox]
    set placed 0
    for {set i 0} {$i < [llength $rows]} {incr i} {
        lassign [lindex $rows $i] low high members
        if {[$box yMin] < $high && [$box yMax] > $low} {
            lset rows $i [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}] [concat $members [list $inst]]]
            set placed 1
            break
        }
    }
    if {!$placed} {
        lappend rows [list [$box yMin] [$box yMax] [list $inst]]
    }
}

# Pin locations of every signal net
set net_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $ys] > 1} {
        lappend net_pins [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
    }
}

# Compare the nets across the middle of each row with its free tracks
puts [format "%-10s %-48s %8s %10s %8s %6s" "cut y" "macros" "nets" "free um" "tracks" "load"]
set over 0
foreach row $rows {
    lassign $row low high members
    set cut [expr {($low + $high) / 2}]
    set spans {}
    foreach inst $members {
        set box [$inst getBBox]
        lappend spans [list [$box xMin] [$box xMax]]
    }
    if {$cut < $keepout_y} {
        lappend spans [list 0 $keepout_x]
    }
    set spans [lsort -integer -index 0 $spans]
    set covered 0
    set reach 0
    foreach span $spans {
        lassign $span x1 x2
        set x1 [expr {max($x1, $reach)}]
        if {$x2 > $x1} {
            incr covered [expr {$x2 - $x1}]
            set reach $x2
        }
    }
    set free [expr {([$die xMax] - $covered) / $micron}]
    set crossing 0
    foreach pins $net_pins {
        if {[lindex $pins 0] < $cut && [lindex $pins 1] > $cut} {
            incr crossing
        }
    }
    set tracks [expr {$free * $tracks_per_um}]
    set names [lsort [lmap inst $members {regsub {\.u_sram$} [$inst getName] ""}]]
    set load [expr {$crossing / $tracks}]
    if {$load > 1.0} {
        incr over
    }
    puts [format "%-10.1f %-48s %8d %10.1f %8.0f %6.2f" [expr {$cut / $micron}] \
        [string range [join $names " "] 0 47] $crossing $free $tracks $load]
}
puts "cut report: $over of [llength $rows] macro rows carry more nets than tracks"
