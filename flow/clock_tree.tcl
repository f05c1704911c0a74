# ============================================================================
# clock_tree.tcl
# Clock trees of both clocks, SRAM clocks taken early
# ============================================================================

source flow/common.tcl
open_stage_corners 9_placed

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $place_layer_adjustment
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The builder would put the SRAMs on a tree of their own, clocked well
# before the registers. They are hung on the register tree afterwards. An
# SRAM whose clock passes its own gate is hung there by the gate's clock
# pin, and the gate is moved beside the SRAM's pin.
set srams {}
set sram_loads {}
set sram_gates {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    lappend srams $inst
    set load [$inst findITerm clk]
    set driver [[$load getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
        if {[info exists clock_sram_gate_cell]} {
            $gate swapMaster [[ord::get_db] findMaster $clock_sram_gate_cell]
        }
        dict set sram_gates [$inst getName] $gate
        set load [$gate findITerm CLK]
    }
    dict set sram_loads [$inst getName] $load
    $load disconnect
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_root_buffer -max_skew $clock_max_skew
detailed_placement

# Port budgets now count from the built tree.
read_modes_after_tree
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Mean register arrival of a clock at a scene, SRAMs and clock gates left out.
proc register_mean {clock scene} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell_name [get_property [get_property [$pin instance] liberty_cell] name]
        if {$cell_name in $::sram_masters || [string match ICG* $cell_name]} continue
        set at [clock_arrival $pin $scene $clock]
        if {$at eq ""} continue
        set total [expr {$total + $at}]
        incr count
    }
    expr {$total / $count}
}

# Nets of a tree below its port, through buffers only, as {net driver}.
proc tree_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} continue
        lappend found [list $out $inst]
        lappend found {*}[tree_nets $out]
    }
    return $found
}

proc centre_of {box} {
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# SRAM taps
# ----------------------------------------------------------------------------
set register_mean_ss [register_mean core_clk func_ss]

set candidates {}
foreach item [tree_nets [[block] findNet core_clk]] {
    lassign $item net driver
    set at [clock_arrival [get_pins [$driver getName]/Y] func_ss core_clk]
    if {$at eq ""} continue
    lappend candidates [list $net $at {*}[centre_of [$driver getBBox]] $driver]
}

# Each SRAM gets two buffers: one beside the tree buffer that drives the
# tap, so that the long wire loads only the tap and never the tree, and one
# beside the SRAM's clock pin. The first tap is the nearest tree net that
# leads the registers by the SS lead and an estimate of both buffers.
set aim [expr {$register_mean_ss - $clock_sram_lead_ss - $clock_sram_tap_delay}]
set taps {}
set index 0
foreach inst $srams {
    lassign [centre_of [[$inst findITerm clk] getBBox]] pin_x pin_y
    set best {}
    foreach candidate $candidates {
        lassign $candidate net at x y driver
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$at > $aim} continue
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $net $x $y] }
    }
    if {![llength $best]} { error "no tap for [$inst getName]" }
    lassign $best distance net x y
    set load [dict get $sram_loads [$inst getName]]
    $load connect $net
    set side [expr {[$inst getOrient] eq "MY" ? 2.0 : -2.0}]
    set load_pin [get_pins [$inst getName]/clk]
    if {[dict exists $sram_gates [$inst getName]]} {
        set gate [dict get $sram_gates [$inst getName]]
        $gate setLocation [dbu [expr {$pin_x + $side}]] [dbu $pin_y]
        $gate setPlacementStatus PLACED
        set load_pin [get_pins [$gate getName]/CLK]
        set side [expr {2.0 * $side}]
    }
    set near [insert_buffer -buffer_cell $clock_buffer -load_pins $load_pin \
        -location [list [expr {$pin_x + $side}] $pin_y] -buffer_name sram_clock_pin_$index -net_name sram_clock_pin_$index]
    set far [insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [get_full_name $near]/A] \
        -location [list $x [expr {$y + 0.54}]] -buffer_name sram_clock_tap_$index -net_name sram_clock_tap_$index]
    lappend taps $inst [[block] findInst [get_full_name $far]]
    puts [format "SRAM %-24s first tap %-28s %5.1f um away" [$inst getName] [$net getName] $distance]
    incr index
}
detailed_placement
estimate_parasitics -placement

# Each tap whose lead falls short at FF moves one level up the tree; one
# that leads by far too much gets a delay buffer before its pin buffer.
proc sram_lead {inst scene} {
    set mean [register_mean core_clk $scene]
    expr {$mean - [clock_arrival [get_pins [$inst getName]/clk] $scene core_clk]}
}
set delays 0
for {set round 0} {$round < 8} {incr round} {
    set changed 0
    foreach {inst buffer} $taps {
        set lead [sram_lead $inst func_ff]
        if {$lead > $clock_sram_lead_ff + $clock_sram_spread} {
            set pin_buffer [[[[dict get $sram_loads [$inst getName]] getNet] getFirstOutput] getInst]
            set location [centre_of [$pin_buffer getBBox]]
            insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins [$pin_buffer getName]/A] \
                -location $location -buffer_name sram_clock_delay_$delays -net_name sram_clock_delay_$delays
            puts [format "SRAM %-24s lead %5.1f ps at FF, delay buffer added" [$inst getName] $lead]
            incr delays
            incr changed
            continue
        }
        if {$lead >= $clock_sram_lead_ff} continue
        set input [$buffer findITerm A]
        set output [[$input getNet] getFirstOutput]
        if {$output eq "NULL"} {
            puts [format "SRAM %-24s lead %5.1f ps at FF, already at the port" [$inst getName] $lead]
            continue
        }
        set driver [$output getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} continue
        # At the root the tap takes the port's net, beside the root buffer.
        set parent [[$driver findITerm A] getNet]
        set box [$driver getBBox]
        if {[$parent getFirstOutput] ne "NULL"} { set box [[[$parent getFirstOutput] getInst] getBBox] }
        $input disconnect
        $input connect $parent
        $buffer setLocation [$box xMin] [expr {[$box yMin] + [dbu 0.54]}]
        $buffer setPlacementStatus PLACED
        puts [format "SRAM %-24s lead %5.1f ps at FF, tap moved up to %s" [$inst getName] $lead [$parent getName]]
        incr changed
    }
    if {!$changed} break
    detailed_placement
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Balance of the two trees
# ----------------------------------------------------------------------------
# The AXI registers are few and near their port, so their tree is short.
# Buffers after the port delay it to the core tree's insertion.
set core_mean [register_mean core_clk func_ss]
set axi_port [[block] findBTerm axi_clk]
lassign [centre_of [[lindex [$axi_port getBPins] 0] getBBox]] port_x port_y
set step $clock_balance_step
set last [register_mean axi_clk func_ss]
for {set count 0} {$count < 40} {incr count} {
    set axi_mean [register_mean axi_clk func_ss]
    if {$count > 0} { set step [expr {$axi_mean - $last}] }
    set last $axi_mean
    if {$axi_mean + $step / 2.0 >= $core_mean} break
    insert_buffer -buffer_cell $clock_delay_buffer -net [$axi_port getNet] \
        -location [list [expr {$port_x + 2.0 + 0.5 * $count}] $port_y] \
        -buffer_name axi_clock_delay_$count -net_name axi_clock_delay_$count
    estimate_parasitics -placement
}
puts [format "axi_clk delayed by %d buffers: mean %.1f ps against core_clk %.1f ps at SS" $count \
    [register_mean axi_clk func_ss] $core_mean]
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement

set report_dir $place_dir/reports
set handle [open $report_dir/clock_arrivals.rpt w]
foreach scene {func_ss func_ff} {
    set mean [register_mean core_clk $scene]
    puts $handle [format "%-8s core_clk registers %6.1f ps, axi_clk registers %6.1f ps" $scene $mean \
        [register_mean axi_clk $scene]]
    foreach inst $srams {
        set at [clock_arrival [get_pins [$inst getName]/clk] $scene core_clk]
        puts $handle [format "  %-26s %6.1f ps, lead %5.1f ps" [$inst getName] $at [expr {$mean - $at}]]
    }
}
close $handle
foreach scene {func_ss func_ff} {
    report_clock_latency -scenes $scene
    report_clock_skew -scenes $scene
}
report_cts -out_file $report_dir/clock_tree.rpt

save_stage 10_clock_tree
