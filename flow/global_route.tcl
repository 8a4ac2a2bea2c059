# Global routing layers and capacity

# Route signals and clocks on Metal2 to Metal5
# Metal1 carries the rails and the cells' pins, and detailed routing reaches
# those pins from Metal2. TopMetal1 holds the grid and TopMetal2 is the chip's.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Keep capacity in hand on the lower layers
# Metal2 also carries every pin access, so global routing leaves 30% of it
# and of Metal3 free, and 10% of the upper pair. The vertical tracks in the
# gaps of the macro rows limit the route, and the earlier 0.65 on Metal2
# left only a third of them. The placement keeps its own setting.
# METAL2_ADJUSTMENT, where the flow settings give it, replaces the 30% on Metal2
set metal2_adjustment 0.3
if {[info exists ::env(METAL2_ADJUSTMENT)]} {
    set metal2_adjustment $::env(METAL2_ADJUSTMENT)
}
set_global_routing_layer_adjustment Metal2 $metal2_adjustment
set_global_routing_layer_adjustment Metal3 0.3
# UPPER_ADJUSTMENT, where the flow settings give it, replaces the 10% above
set upper_adjustment 0.1
if {[info exists ::env(UPPER_ADJUSTMENT)]} {
    set upper_adjustment $::env(UPPER_ADJUSTMENT)
}
set_global_routing_layer_adjustment Metal4-Metal5 $upper_adjustment

# Buffer each input port that reaches logic directly
# Sign-off wants a buffer at every port that switches, and setup repair
# takes out port buffers that cost time (acc_cap_valid, acc_cap_last) while
# the scan stitch wires scan_in straight to the first SCD pin. The new
# buffers are kept from later repair.
set block [ord::get_db_block]
set added 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk ring_clk}} {
        continue
    }
    set net [$bterm getNet]
    set direct 0
    foreach iterm [$net getITerms] {
        if {![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
            incr direct
        }
    }
    if {$direct == 0} {
        continue
    }
    incr added
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name port_buffer_$added]
    set_dont_touch $buffer
}
puts "ports: $added input ports buffered"
if {$added} {
    detailed_placement
}
