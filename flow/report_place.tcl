# Placed design summary

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set report_dir [file normalize ../../../../reports/ihp-sg13g2/elgafar_cre/[file tail [pwd]]]
set summary [file join $report_dir 3_place_summary.txt]

# Load the slow corner and the flow's constraints
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $sram_dir/lib/RM_IHPSG13_*_c2_bm_bist_slow_1p08V_125C.lib] {
    if {[regexp {(1P_256x64|1P_256x16|1P_64x64|2P_256x32|2P_256x16)_c2} $lib]} {
        read_liberty $lib
    }
}
read_sdc 3_place.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Measure area by the plan's definition of utilization
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set area_unit [expr {$micron * $micron}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
set spares 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $area_unit}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match spare_* [$inst getName]]} {
        # Spare islands are left out of utilization and the scan count
        incr spares
        set spare_area [expr {$spare_area + $area}]
    } elseif {![string match {sg13g2_fill*} [$master getName]] && ![string match {sg13g2_decap*} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[$inst findITerm SCD] ne "NULL"} {
            incr flops
        }
    }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * double([$core dy]) / $area_unit}]
set keepout_area [expr {([$die xMax] / 4) * double([$die yMax] / 4) / $area_unit}]
set free_area [expr {$core_area - $macro_area - $keepout_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]

# Write the summary
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set out [open $summary w]
puts $out [format "place: wns %.3f ns, tns %.2f ns, hold %.3f ns (slow, estimated wires)" $wns $tns $hold]
puts $out [format "place: %d cells, %d scan flops, cell area %.0f um2, macros %.0f um2" $cells $flops $cell_area $macro_area]
puts $out [format "place: core %.0f um2, keep-out %.0f um2, free %.0f um2, utilization %.1f%%" \
    $core_area $keepout_area $free_area $utilization]
if {$spares} {
    puts $out [format "place: %d spare cells, %.0f um2, not counted above" $spares $spare_area]
}
close $out
puts [exec cat $summary]

# Report the worst paths and what is left unconstrained
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 > [file join $report_dir 3_place_paths.rpt]
report_checks -path_delay min -group_path_count 5 -digits 3 > [file join $report_dir 3_place_hold.rpt]
check_setup -verbose > [file join $report_dir 3_place_check_setup.rpt]
