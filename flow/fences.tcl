# Sequencer copy fences

source [file join [file dirname [info script]] geometry.tcl]

# Fence each sequencer copy in the control region, 40 um apart
# The copies hold the state, pointers and reset synchronizers in triplicate.
# Their corresponding flops must sit at least 20 um apart, so that one
# particle strike cannot upset two of them, and the placer would otherwise
# pull them together around their shared voters.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set copy_area {0 0.0 1 0.0 2 0.0}
set members {0 {} 1 {} 2 {}}
foreach inst [$block getInsts] {
    if {[regexp {^u_seq\.u_copy([012])\.} [$inst getName] -> copy]} {
        set master [$inst getMaster]
        dict set copy_area $copy [expr {[dict get $copy_area $copy] + [$master getWidth] * double([$master getHeight]) / ($micron * $micron)}]
        dict lappend members $copy $inst
    }
}
if {[llength [dict get $members 0]] == 0} {
    error "fences: no cells of u_seq.u_copy0 found"
}

# Size each fence for half density, side by side in the east part of band 0
# There the copies sit between both lanes, the log and the index.
set gap 40.0
set bottom [expr {$geometry::band0_low + 5.0}]
set top [expr {$geometry::band0_high - 5.0}]
set height [expr {$top - $bottom}]
set width [expr {max([tcl::mathfunc::max {*}[dict values $copy_area]] / 0.5 / $height, 30.0)}]
set right [expr {$geometry::core_right - 10.0}]
foreach copy {2 1 0} {
    set x1 [expr {$right - $width}]
    set region [odb::dbRegion_create $block "seq_copy$copy"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {int($x1 * $micron)}] [expr {int($bottom * $micron)}] \
        [expr {int($right * $micron)}] [expr {int($top * $micron)}]
    set group [odb::dbGroup_create $region "seq_copy$copy"]
    foreach inst [dict get $members $copy] {
        $group addInst $inst
    }
    puts [format "fences: u_seq.u_copy%d, %d cells, %.0f um2, in %.1f %.1f %.1f %.1f" $copy \
        [llength [dict get $members $copy]] [dict get $copy_area $copy] $x1 $bottom $right $top]
    set right [expr {$x1 - $gap}]
}
