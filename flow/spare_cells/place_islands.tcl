# Spare cell islands after global placement

set spare_dir [file dirname [file normalize [info script]]]
set block [ord::get_db_block]
set spare_plan $::env(RESULTS_DIR)/spare_plan.tcl

# Plan the islands on the globally placed cells
set spare_def $::env(RESULTS_DIR)/3_3_spare_gp.def
write_def $spare_def
puts [exec python3 $spare_dir/plan_islands.py $spare_def --placed --lef $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
    --mix $spare_dir/mix.txt --dense-units u_ring u_cdc u_seq u_status \
    --tcl $spare_plan --table $::env(RESULTS_DIR)/spare_islands.tsv]
file delete $spare_def

# Place each spare where the plan puts it, fixed
proc spare_place {name master_name x y orient} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare: no cell $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setOrient [dict get {N R0 FS MX} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# Tie one spare input to a tie cell of its island
proc spare_tie {net_name tie_name inst_name pin} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        foreach iterm [[$block findInst $tie_name] getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
    }
    set iterm [[$block findInst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "spare: no pin $pin on $inst_name"
    }
    $iterm connect $net
}

source $spare_plan
global_connect

# Keep the spares and their tie nets as placed
# Repair, the clock tree builder and hold repair would otherwise remove
# the unloaded cells, or size and buffer them.
set spare_cells [get_cells spare_*]
set tie_nets [get_nets spare_*]
set_dont_touch $spare_cells
set_dont_touch $tie_nets

# Check that every spare input is tied and no output is connected
set open_inputs 0
set used_outputs 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            incr open_inputs
        } elseif {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[$inst getMaster] getName]]
                  && [$iterm getNet] ne "NULL"} {
            incr used_outputs
        }
    }
}
if {$open_inputs || $used_outputs} {
    error "spare: $open_inputs spare inputs open, $used_outputs spare outputs connected"
}
puts [format "spare: %d spare cells placed and fixed, %d tie nets, all kept from repair" \
    [llength $spare_cells] [llength $tie_nets]]
