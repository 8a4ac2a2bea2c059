# Functional ECO: drivers over the slew or load limit

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_def $::env(ECO_DEF)
set SIGNOFF_MODE func
read_sdc $::env(ECO_SDC)
set ::clock_tree_built 1
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

# Extract and scale to the slow corner, plus the capacitance margin
set spef [file rootname $::env(ECO_LIST)].spef
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $spef
set file [open $spef]
set text [read $file]
close $file
# ECO_CAP_MARGIN is 0 in the ECO stage. A margin also finds cells of 1.0
# close to their limits, and upsizing one of those can move it.
set scale [format %.4f [expr {1.12 * (1.0 + $::env(ECO_CAP_MARGIN))}]]
if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" text]} {
    error "eco: no '*C_UNIT 1 PF' line in the extracted parasitics"
}
set file [open $spef w]
puts -nonewline $file $text
close $file
read_spef $spef

# Slew limit of the library, less the margin
set limit ""
set file [open [lindex $::env(ECO_LIBS) 0]]
while {[gets $file line] >= 0} {
    if {[regexp {default_max_transition\s*:\s*([0-9.]+)} $line -> limit]} {
        break
    }
}
close $file
if {$limit eq ""} {
    error "eco: no default_max_transition in [lindex $::env(ECO_LIBS) 0]"
}
set threshold [expr {$limit * (1.0 - $::env(ECO_SLEW_MARGIN))}]
set_max_transition $threshold [current_design]

# Drivers of the pins over a limit
set drivers {}
foreach {check unit} {-max_slew ns -max_capacitance pF} {
    sta::redirect_string_begin
    report_check_types $check -violators -digits 4
    set text [sta::redirect_string_end]
    set count 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> name pin_limit value slack]} {
            continue
        }
        incr count
        puts "eco: $name $value $unit (at most $pin_limit)"
        set pin [get_pins $name]
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set cell [get_full_name [get_cells -of_objects $driver]]
            if {[lsearch -exact $drivers $cell] < 0} {
                lappend drivers $cell
            }
        }
    }
    puts "eco: [string range $check 5 end], $count pins over"
}
set file [open $::env(ECO_LIST) w]
foreach driver $drivers {
    puts $file $driver
}
close $file
puts [format "eco: slew over %.3f ns (%.4f ns less %.0f%%) or capacitance over its limit at %s times the sign-off figure, %d drivers" \
    $threshold $limit [expr {$::env(ECO_SLEW_MARGIN) * 100}] $scale [llength $drivers]]
