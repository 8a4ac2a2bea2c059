# Elgafar-CRE synthesis

lassign $argv out_dir sdc_file threads
set rtl_files [lrange $argv 3 end]

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x16_c2_bm_bist
}

set_thread_count $threads

# Read the slow corner, cells first so they set the units
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform_dir/lef/sg13g2_tech.lef
read_lef -library $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $sram_dir/lef/$macro.lef
}

# Bar the platform's cells and the pads
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Keep every register and the three sequencer copies apart
# The copies must not share voters or next-state gates, so their module
# keeps its borders and every register stays under its own name.
set_register_policy keep
set_keep_registers
set_keep_hierarchy -ports cre_seq_copy
set_design_rules -same_polarity

read_rtl -top elgafar_cre {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the instantiated clock gates, also those that are always enabled
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# Price the switching of a workload test where one is given, with no
# clock gates beyond those of the RTL
if {[info exists ::env(SYNTH_ACTIVITY)]} {
    read_activity -scope tb_elgafar_cre/dut $::env(SYNTH_ACTIVITY)
    set_clock_gating -off
    synthesize -stages $out_dir/stages -power $::env(SYNTH_POWER)
} else {
    synthesize -stages $out_dir/stages
}
report_results
report_design_area
report_cell_usage

write_netlist -flat -paths $out_dir/elgafar_cre.v
