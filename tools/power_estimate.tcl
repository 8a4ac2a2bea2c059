# Power estimate of a layout stage on the workload test

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {1P_256x64 1P_256x16 1P_64x64 2P_256x32 2P_256x16}

# Read the typical corner of sign-off's power figure and the layout
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macros {
    read_liberty $sram_dir/lib/RM_IHPSG13_${macro}_c2_bm_bist_typ_1p20V_25C.lib
}
if {[info exists ::env(ODB)]} {
    read_db $::env(ODB)
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $sram_dir/lef/RM_IHPSG13_${macro}_c2_bm_bist.lef
    }
    read_def $::env(DEF)
}
set SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# Play the workload's ports through the netlist, then report
report_power_profile -input_vcd $::env(VCD) -scope tb_elgafar_cre/dut
report_power > $::env(OUT)
report_power
