# Spare island faults for the floorplan check

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach macro {1P_256x64 1P_256x16 1P_64x64 2P_256x32 2P_256x16} {
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_${macro}_c2_bm_bist.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Island centres
set members [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> island]} {
        dict lappend members $island $inst
    }
}
set centres [dict create]
dict for {island insts} $members {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    dict set centres $island [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Find the island that alone reaches the most logic cells
set reach [expr {150.0 * [$block getDbUnitsPerMicron]}]
set alone [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)} [$master getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set near {}
    dict for {island centre} $centres {
        if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) <= $reach} {
            lappend near $island
            if {[llength $near] > 1} {
                break
            }
        }
    }
    if {[llength $near] == 1} {
        dict incr alone [lindex $near 0]
    }
}
set keep [list [regsub {^(spare_[0-9]+)_.*$} $::env(OPEN_PIN) {\1}]]
if {[info exists ::env(MOVE_CELL)]} {
    lappend keep [regsub {^(spare_[0-9]+)_.*$} $::env(MOVE_CELL) {\1}]
}
set drop ""
dict for {island count} $alone {
    if {$island ni $keep && ($drop eq "" || $count > [dict get $alone $drop])} {
        set drop $island
    }
}
if {$drop eq ""} {
    error "faults: every logic cell has two islands within reach"
}

# Remove that island whole
foreach inst [dict get $members $drop] {
    odb::dbInst_destroy $inst
}
puts "faults: $drop removed, the only island within 150 um of [dict get $alone $drop] logic cells"

# Leave one input of another island open
lassign [split $::env(OPEN_PIN) /] inst_name pin
[[$block findInst $inst_name] findITerm $pin] disconnect
puts "faults: $::env(OPEN_PIN) left open"

# Move one island cell 60 um east of its island centre
# With n cells the centre follows the moved cell by 1/n, so the cell goes
# n/(n-1) times as far from the mean of the others.
if {[info exists ::env(MOVE_CELL)]} {
    set inst [$block findInst $::env(MOVE_CELL)]
    if {$inst eq "NULL"} {
        error "faults: no cell $::env(MOVE_CELL)"
    }
    regexp {^(spare_[0-9]+)_} $::env(MOVE_CELL) -> island
    set others [lsearch -all -inline -not [dict get $members $island] $inst]
    set sum_x 0.0
    set sum_y 0.0
    foreach other $others {
        set box [$other getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set micron [$block getDbUnitsPerMicron]
    set count [expr {[llength $others] + 1}]
    set box [$inst getBBox]
    set rise [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $sum_y / [llength $others])}]
    set offset [expr {60.0 * $micron * $count / ($count - 1) - $rise}]
    set x [expr {round($sum_x / [llength $others] + $offset - [$box getDX] / 2.0)}]
    set site [expr {round(0.48 * $micron)}]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {($x + $site - 1) / $site * $site}] [$box yMin]
    puts [format "faults: %s moved 60 um east of the centre of %s" $::env(MOVE_CELL) $island]
}

write_def $::env(FAULTY_DEF)
