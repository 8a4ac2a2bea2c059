# Power test of the low-power revisions

# Price the workload's power in placement and repair, and let slack beyond
# the clock go to area and power
set_power_test -input_vcd $::env(LP_PORT_VCD) -scope tb_elgafar_cre/dut
set_opt_config -area_per_power $::env(LP_AREA_PER_POWER) -spend_slack 1
