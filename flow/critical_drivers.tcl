# Setup-critical driver rule

# Drive strength from the size in the cell's name, 1 where it has none
proc drive_strength {master_name} {
    if {[regexp {_([0-9]+)$} $master_name -> size]} {
        return $size
    }
    return 1
}

# Limit the load of every output on a path under CRITICAL_SLACK_NS at slow
# CRITICAL_LOAD_FF per unit of drive keeps the output's slew near
# CRITICAL_SLEW_NS. Call this before setup repair, so that repair starts
# from drivers that can carry their wires.
proc limit_critical_drivers {label} {
    set slack_limit $::env(CRITICAL_SLACK_NS)
    # Capacitance in pF and time in ns, the session's units
    set load_per_drive [expr {$::env(CRITICAL_LOAD_FF) / 1000.0}]
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $slack_limit -sort_by_slack]
    set limited {}
    set worst_slew 0.0
    set worst_pin ""
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set name [get_full_name $pin]
            if {[dict exists $limited $name] || [catch {get_property [$pin instance] ref_name} cell]} {
                continue
            }
            if {[string match RM_IHPSG13_* $cell]} {
                continue
            }
            set load_limit [expr {$load_per_drive * [drive_strength $cell]}]
            set slew [get_property $pin slew_max]
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin $name
            }
            # Set the limit for this session only, never in the constraints
            dict set limited $name $load_limit
            set_max_capacitance $load_limit [get_pins $name]
        }
    }
    puts [format "critical drivers %s: %d paths under %.3f ns, %d driver pins limited, largest slew %.3f ns at %s" \
        $label [llength $paths] $slack_limit [dict size $limited] $worst_slew $worst_pin]
    # Upsize the limited drivers or buffer their nets
    set_max_transition $::env(CRITICAL_SLEW_NS) [get_clocks clk] -data_path
    repair_design_helper
}
