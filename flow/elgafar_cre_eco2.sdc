# Elgafar-CRE constraints of the ECO 2 revisions, whose core-ready flag
# enters the ring domain through a two-flop synchronizer

# Select the mode
# Sign-off sets SIGNOFF_MODE for each mode and holds test_mode and scan_en
# by case analysis. The flow leaves it unset, so both stay free and the
# shift paths get their repair at the functional period.
if {[info exists SIGNOFF_MODE]} {
    set mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
set held_by_case [expr {[info exists SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]}]

if {$mode eq "scan_shift"} {
    set clk_period 40.0
} else {
    set clk_period 7.5
}
set ring_period 40.0

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $clk_period}] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Register ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup [expr {0.03 * $ring_period}] [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls by mode
if {$held_by_case} {
    if {$mode eq "func"} {
        # Functional use: synchronizers in the reset path, clock gates by enable
        set_case_analysis 0 [get_ports test_mode]
        # Functional use: flops take their functional data
        set_case_analysis 0 [get_ports scan_en]
    } elseif {$mode eq "scan_shift"} {
        # Scan: reset synchronizers bypassed, clock gates open
        set_case_analysis 1 [get_ports test_mode]
        # Shift: flops take the chain input
        set_case_analysis 1 [get_ports scan_en]
    } else {
        # Scan: reset synchronizers bypassed, clock gates open
        set_case_analysis 1 [get_ports test_mode]
        # Capture: flops take their functional data at speed
        set_case_analysis 0 [get_ports scan_en]
    }
}

# Board drive and load
set clock_ports [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Accelerator streams, west edge
set acc_inputs [get_ports {acc_cap_valid acc_cap_data[*] acc_cap_last}]
set acc_outputs [get_ports {acc_cap_ready acc_restore_* acc_sample_* acc_ckpt_request acc_rollback}]
set_input_delay {*}$core_outside -max 3.0 $acc_inputs
set_input_delay {*}$core_outside -min 0.0 $acc_inputs
set_output_delay {*}$core_outside -max 3.0 $acc_outputs
set_output_delay {*}$core_outside -min 0.0 $acc_outputs

# Front-end samples and upset detectors, north edge
set fe_inputs [get_ports {fe_valid fe_data[*] fe_tag[*] upset[*]}]
set_input_delay {*}$core_outside -max 3.75 $fe_inputs
set_input_delay {*}$core_outside -min 0.0 $fe_inputs

# Register ring, south edge
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 18.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 18.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Scan ports
# The tester drives and strobes the scan pins a quarter of the shift period
# (10 ns) from the clock. At the functional period the same share (1.875 ns)
# keeps the chain ends short where the flow times shift at 7.5 ns.
set scan_budget [expr {0.25 * $clk_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$ring_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# Scan and test controls
# Both are static in each mode, where sign-off holds them by case analysis.
# The flow leaves them free and times them against clk with the scan budget,
# which gives scan_en its buffer tree and the shift paths their hold repair.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max $scan_budget $test_controls
set_input_delay {*}$core_outside -min 0.0 $test_controls
if {!$held_by_case} {
    # Static controls into ring_clk flops: bounded to one core period
    set_max_delay -ignore_clock_latency 7.5 -from $test_controls -to [get_clocks ring_clk]
    # Static controls into ring_clk flops: no hold relation between the clocks
    set_false_path -hold -from $test_controls -to [get_clocks ring_clk]
}

# Asynchronous resets
# Each reset asserts asynchronously and is released through two flops of its
# own domain, so its port has no clock. In test mode the pins also reach the
# flops directly through the synchronizers' bypass.
# Asynchronous core reset: bounded to one core period to every flop it reaches
set_max_delay -ignore_clock_latency 7.5 -from [get_ports rst_n]
# Asynchronous core reset: its release is synchronized, no hold check
set_false_path -hold -from [get_ports rst_n]
# Asynchronous ring reset: bounded to one core period to every flop it reaches
set_max_delay -ignore_clock_latency 7.5 -from [get_ports ring_rst_n]
# Asynchronous ring reset: its release is synchronized, no hold check
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# Only the four-phase handshake and the core-ready flag cross. Each request,
# acknowledge or flag enters a two-flop synchronizer, and each holding
# register is read only while the handshake holds it still. Every crossing
# is bounded to one core period, so that it settles well inside the
# synchronizer's two cycles.
set ring_request [get_cells {u_cdc.control_request$* u_cdc.status_acknowledge$*}]
set core_request_sync [get_cells {u_cdc.u_control_request_sync.first_stage* u_cdc.u_status_acknowledge_sync.first_stage*}]
set core_request [get_cells {u_cdc.control_acknowledge$* u_cdc.status_request$* u_cdc.core_ready$*}]
set ring_request_sync [get_cells {u_cdc.u_control_acknowledge_sync.first_stage* u_cdc.u_status_request_sync.first_stage* u_cdc.u_core_ready_sync.first_stage*}]

# Handshake ring to core: request and status acknowledge into their synchronizers
set_max_delay -ignore_clock_latency 7.5 -from $ring_request -to $core_request_sync
# Handshake ring to core: synchronized, no hold relation between the clocks
set_false_path -hold -from $ring_request -to $core_request_sync
# Handshake core to ring: acknowledge, status request and core-ready flag into their synchronizers
set_max_delay -ignore_clock_latency 7.5 -from $core_request -to $ring_request_sync
# Handshake core to ring: synchronized, no hold relation between the clocks
set_false_path -hold -from $core_request -to $ring_request_sync

# Control image holding register, read by the core only while it is held
set_max_delay -ignore_clock_latency 7.5 -from [get_cells u_cdc.control_holding*] -to [get_clocks clk]
# Control image holding register: stable while the core reads it, no hold check
set_false_path -hold -from [get_cells u_cdc.control_holding*] -to [get_clocks clk]
# Status snapshot holding register, read by the ring only while it is held
set_max_delay -ignore_clock_latency 7.5 -from [get_cells u_cdc.status_holding*] -to [get_clocks ring_clk]
# Status snapshot holding register: stable while the ring reads it, no hold check
set_false_path -hold -from [get_cells u_cdc.status_holding*] -to [get_clocks ring_clk]
