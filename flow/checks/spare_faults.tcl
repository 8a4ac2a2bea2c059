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
set drop ""
dict for {island count} $alone {
    if {$drop eq "" || $count > [dict get $alone $drop]} {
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

write_def $::env(FAULTY_DEF)
