# VT SWAPS ON THE ROUTED WIRES
# The full reroute moves setup slack by tens of picoseconds on some paths (run r09: -13.8 ps at SS after a repair
# with 10 ps of margin). The L and SL cells share every pin and blockage shape and differ only in their implant
# layers, so a swap needs no new wire. Logic cells on the failing setup paths are swapped to SLVT until every path
# has the margin, and a swap that breaks hold at either corner is taken back. A path's pins run from its endpoint
# back to the clock source, so only those ahead of its startpoint are taken, and no cell on a clock net. Run r09's
# first try swapped launch clock buffers too and lost 23 ps.
set vt_margin 10.0
set vt_block [ord::get_db_block]

# The instance of a pin of the timing graph, or NULL for a port. It is taken from the pin and not looked up by the
# timer's name: the database keeps the escaped name of an instance under an array (g_lane\[5\].u_lane/_09760_), and
# up to run r18 the lookup by the timer's name missed every such cell, so the setup and hold swaps below reached only
# cells at the top level (r17: 6 to SLVT for setup, 3 to LVT for hold, with 185 endpoints under the hold margin).
proc vt_pin_inst {pin} {
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL" || $term eq ""} {
        return NULL
    }
    return [$term getInst]
}

proc vt_twin {master_name} {
    if {![regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_SL} twin]} {
        return ""
    }
    return $twin
}

proc vt_path_cells {path_end} {
    global vt_block
    set cells {}
    set start [get_full_name [get_property $path_end startpoint]]
    foreach pin [[$path_end path] pins] {
        set name [get_full_name $pin]
        if {$name eq $start} break
        set inst [vt_pin_inst $pin]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} continue
        if {[vt_twin [$master getName]] eq ""} continue
        set on_clock 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set on_clock 1
            }
        }
        if {$on_clock} continue
        dict set cells [$inst getName] $inst
    }
    return $cells
}

set swapped {}
for {set round 1} {$round <= 10} {incr round} {
    set failing [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                     -slack_max $vt_margin]
    if {[llength $failing] == 0} break
    set round_cells {}
    foreach path_end $failing {
        set round_cells [dict merge $round_cells [vt_path_cells $path_end]]
    }
    if {[dict size $round_cells] == 0} break
    dict for {name inst} $round_cells {
        set old [[$inst getMaster] getName]
        replace_cell $name [vt_twin $old]
        dict set swapped $name $old
    }
    puts "eco_vt: round $round, [llength $failing] endpoints under $vt_margin ps, [dict size $round_cells] cells to SLVT"
}

# Swaps on paths that now miss hold go back to LVT.
set restored 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
        set inst [vt_pin_inst $pin]
        if {$inst eq "NULL"} continue
        set inst_name [$inst getName]
        if {[dict exists $swapped $inst_name]} {
            replace_cell $inst_name [dict get $swapped $inst_name]
            dict unset swapped $inst_name
            incr restored
        }
    }
}

# HOLD
# Cells on data paths that still miss hold go one threshold slower where setup keeps its margin: SLVT to LVT, and
# from run r20 LVT on to RVT (flow/rvt.tcl), a step a round. In run r13 the worst hold path at FF (input port
# sym_data[6] to u_cdf/g_context[62].u_context.selected, -7.3 ps in the sign-off) ran through an SLVT input buffer and
# an SLVT AND4 that the setup repair had chosen; in run r19 the paths left at FF (-2.2 ps on 21 endpoints) had only
# LVT cells, most of them hold buffers, which the step to LVT cannot slow. A slower threshold is slower at every
# corner, so a swap stays only if the worst setup slack at each corner stays at or above vt_margin, or does not fall
# where it was already lower. The swaps aim at vt_hold_margin above the limit.
#
# A path with no logic cell left to slow (r19's worst at FF, u_nbr_scan/g_fill_list[2].g_entry[4].vector_q[4] to
# g_read_list[2].mv_n[1][4], is a flop feeding a flop with no cell between) has its launch flop taken one threshold
# slower instead, which delays its output. Such a swap also moves the flop's own setup and hold times and every path
# from it, so for flops and cells alike a swap stays only if, besides the setup rule, the total negative hold slack
# at FF does not grow and no new pin goes over its slew limit (an RVT driver has no SLVT twin for the slew swaps
# below). A trial on r17's sign-off parasitics took 177 cells to RVT and left that one flop-to-flop endpoint.
# The XOR2, XNOR2 and HAxp5 cells stay at LVT, since this session cannot time their RVT twins at FF (flow/rvt.tcl);
# with them left out, the stage times every cell as the sign-off does, one corner a session, and the margin is met
# on the sign-off's figures.
set vt_hold_margin 4.0

proc vt_slower_twin {master_name} {
    if {[regsub {_ASAP7_75t_SL$} $master_name {_ASAP7_75t_L} twin]} {
        return $twin
    }
    if {[regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_R} twin] && [rvt_timed $twin]} {
        return $twin
    }
    return ""
}

# Data cells of a hold path: every SLVT or LVT logic cell ahead of the startpoint (the pins run from the endpoint
# back), off the clock nets. With none, the launch flop if it has a slower twin: the startpoint's register (the
# timer names its output pin), other than the endpoint's own.
proc vt_hold_cells {path_end} {
    global vt_block
    set cells {}
    set launch NULL
    set start [get_full_name [get_property $path_end startpoint]]
    set end_inst [vt_pin_inst [get_property $path_end endpoint]]
    foreach pin [[$path_end path] pins] {
        set name [get_full_name $pin]
        set inst [vt_pin_inst $pin]
        if {$name eq $start} {
            # The startpoint is the launch flop's output pin.
            if {$inst ne "NULL" && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] &&
                ($end_inst eq "NULL" || [$inst getName] ne [$end_inst getName])} {
                set launch $inst
            }
            break
        }
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} continue
        if {[vt_slower_twin [$master getName]] eq ""} continue
        set on_clock 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set on_clock 1
            }
        }
        if {$on_clock} continue
        dict set cells [$inst getName] $inst
    }
    if {[dict size $cells] == 0 && $launch ne "NULL" && [vt_slower_twin [[$launch getMaster] getName]] ne ""} {
        dict set cells [$launch getName] $launch
    }
    return $cells
}

proc vt_setup_worst {} {
    set worst {}
    foreach corner {slow fast} {
        lappend worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
    }
    return $worst
}

proc vt_hold_state {} {
    list [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]] \
        [sta::max_slew_violation_count]
}

set to_slower {}
set kept_by_setup 0
set kept_by_hold 0
set tried {}
for {set round 1} {$round <= 6} {incr round} {
    # The cells are taken from every failing path before any swap, since a swap leaves the paths found stale.
    set failing [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                     -slack_max $vt_hold_margin]
    set round_cells {}
    foreach path_end $failing {
        set round_cells [dict merge $round_cells [vt_hold_cells $path_end]]
    }
    set endpoints [llength $failing]
    set round_swaps 0
    set current [vt_setup_worst]
    set state [vt_hold_state]
    dict for {name inst} $round_cells {
        set old [[$inst getMaster] getName]
        if {[dict exists $tried "$name $old"]} continue
        dict set tried "$name $old" 1
        set new [vt_slower_twin $old]
        replace_cell $name $new
        set after [vt_setup_worst]
        set after_state [vt_hold_state]
        set keep 1
        foreach b $current a $after {
            if {$a < $vt_margin && $a < $b} {
                set keep 0
            }
        }
        if {!$keep} {
            incr kept_by_setup
        } elseif {[lindex $after_state 0] < [lindex $state 0] - 0.01 || [lindex $after_state 1] > [lindex $state 1]} {
            set keep 0
            incr kept_by_hold
        }
        if {$keep} {
            set current $after
            set state $after_state
            regexp {_ASAP7_75t_(SL|L|R)$} $new -> flavour
            dict incr to_slower [expr {[[$inst getMaster] isSequential] ? "flop $flavour" : $flavour}]
            incr round_swaps
        } else {
            replace_cell $name $old
        }
    }
    puts "eco_vt: hold round $round, $endpoints endpoints under $vt_hold_margin ps, $round_swaps cells one threshold slower"
    if {$round_swaps == 0} break
}
set to_lvt [expr {[dict exists $to_slower L] ? [dict get $to_slower L] : 0}]
set to_rvt [expr {[dict exists $to_slower R] ? [dict get $to_slower R] : 0}]
set flops_slower [expr {([dict exists $to_slower "flop L"] ? [dict get $to_slower "flop L"] : 0) + \
                        ([dict exists $to_slower "flop R"] ? [dict get $to_slower "flop R"] : 0)}]
puts "eco_vt: $to_lvt cells to LVT and $to_rvt to RVT for hold, $flops_slower launch flops one threshold slower;\
      $kept_by_setup swaps taken back for setup, $kept_by_hold for hold or slew"
set hold_short [llength [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                             -slack_max $vt_hold_margin]]
set hold_miss [llength [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]]
puts "eco_vt: after the hold swaps, $hold_short endpoints under $vt_hold_margin ps, $hold_miss at or under 0 ps"

# CLOCK LEAF BUFFERS
# An endpoint that still misses after the data swaps is one whose clocks differ by more than its data path can give
# back. Run r15's reroute left one of each: the worst setup path at SS launched from a CDF context's record flop on a
# leaf 37 ps later than its capture leaf, and the worst hold path at FF captured on a leaf buffer (clkbuf_leaf_10)
# whose rerouted net took 49.6 ps against 22.4 ps at the launch. The leaf buffer that drives the launch clock pin of a
# failing setup endpoint, or the capture clock pin of a failing hold endpoint, goes to SLVT, which brings that leaf's
# edge earlier with no new wire. Such a swap moves every path to and from the leaf's registers (run r09's first try
# swapped whole launch paths of the tree and lost 23 ps), so each one is timed alone and kept only if no worst slack
# of setup or hold at either corner falls where it is under its margin, and the one it aims at gains. The masking
# revision keeps the base's clock tree as it is (its [frozen] table), so its timing session leaves this out.
proc vt_worst_all {} {
    set worst {}
    foreach corner {slow fast} {
        foreach type {max min} {
            lappend worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $type]]
        }
    }
    return $worst
}

proc vt_leaf_driver {clock_pin} {
    global vt_block
    set term [sta::sta_to_db_pin $clock_pin]
    if {$term eq "NULL"} {
        return NULL
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set inst [$other getInst]
            if {[string match BUF* [[$inst getMaster] getName]] && [vt_twin [[$inst getMaster] getName]] ne ""} {
                return $inst
            }
        }
    }
    return NULL
}

set leaf_swaps 0
set leaf_tried 0
if {[info exists ::env(ECO_TAG)] && $::env(ECO_TAG) eq "eco"} {
    # Candidates are read first, with the index of the figure that each aims at in vt_worst_all's order.
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
                          -slack_max 0] {
        # The startpoint is the launching register's output pin; its clock pin is on the same cell.
        set start [get_property $path_end startpoint]
        set cell [get_cells -quiet -of_objects $start]
        if {[llength $cell] != 1} continue
        set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        if {[llength $clock_pin] != 1} continue
        set inst [vt_leaf_driver $clock_pin]
        if {$inst ne "NULL"} {
            dict set candidates [$inst getName] 0
        }
    }
    foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
                          -slack_max 0] {
        set end [get_property $path_end endpoint]
        set clock_pin [get_pins -of_objects [get_cells -of_objects $end] -filter "lib_pin_name == CLK"]
        if {[llength $clock_pin] != 1} continue
        set inst [vt_leaf_driver $clock_pin]
        if {$inst ne "NULL" && ![dict exists $candidates [$inst getName]]} {
            dict set candidates [$inst getName] 3
        }
    }
    set margins [list $vt_margin $vt_hold_margin $vt_margin $vt_hold_margin]
    dict for {name aim} $candidates {
        incr leaf_tried
        set inst [$vt_block findInst $name]
        set old [[$inst getMaster] getName]
        set before [vt_worst_all]
        replace_cell $name [vt_twin $old]
        set after [vt_worst_all]
        set keep [expr {[lindex $after $aim] > [lindex $before $aim]}]
        foreach b $before a $after m $margins {
            if {$a < $m && $a < $b} {
                set keep 0
            }
        }
        if {$keep} {
            incr leaf_swaps
            puts "eco_vt: clock leaf buffer $name to SLVT, worst slacks (SS setup, SS hold, FF setup, FF hold) $before to $after"
        } else {
            replace_cell $name $old
        }
    }
}
puts "eco_vt: $leaf_swaps of $leaf_tried clock leaf buffers to SLVT"

# SLEW
# A pin still over the slew limit after the route is one whose net the repair sized on the old wires. Run r16's
# reroute left one at SS: u_cdf/_49325_/A at 322.7 ps, at the far end of an 80 um net that an INVx1 drives, whose own
# edge is already 310 ps there. The driver of each pin over the limit less vt_slew_margin percent goes to SLVT, which
# needs no new wire, and a swap stays only if that pin's edge gets faster and no worst slack of setup or hold at either
# corner falls where it is under its margin. A pin whose driver has no SLVT twin (a macro's, or an SLVT cell's) is
# left as it is and shows in the stage's report. The masking revision keeps the base's clock tree, so there a driver
# on a clock net is left too.
set vt_slew_limit 320.0
set vt_slew_margin 5.0

# Pins over the given limit, in ps, at either corner; the design's limit is set back to the kit's afterwards.
proc vt_slew_pins {limit} {
    global vt_slew_limit
    set_max_transition $limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set_max_transition $vt_slew_limit [current_design]
    set pins {}
    foreach line [split $report \n] {
        if {[string match {*VIOLATED*} $line]} {
            lappend pins [lindex $line 0]
        }
    }
    return $pins
}

proc vt_pin_driver {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "eco_vt: pin $name of the slew report is not in the timing graph"
    }
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        return NULL
    }
    foreach other [[$term getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return NULL
}

set slew_swaps 0
set slew_tried {}
set margins [list $vt_margin $vt_hold_margin $vt_margin $vt_hold_margin]
foreach name [vt_slew_pins [expr {$vt_slew_limit * (1.0 - $vt_slew_margin / 100.0)}]] {
    set inst [vt_pin_driver $name]
    if {$inst eq "NULL" || [dict exists $slew_tried [$inst getName]]} continue
    dict set slew_tried [$inst getName] 1
    set old [[$inst getMaster] getName]
    if {[vt_twin $old] eq ""} continue
    if {[info exists ::env(ECO_TAG)] && $::env(ECO_TAG) eq "mask"} {
        set on_clock 0
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
                set on_clock 1
            }
        }
        if {$on_clock} continue
    }
    set pin [sta::find_pin $name]
    set slew_before [get_property $pin slew_max]
    set before [vt_worst_all]
    replace_cell [$inst getName] [vt_twin $old]
    set slew_after [get_property $pin slew_max]
    set after [vt_worst_all]
    set keep [expr {$slew_after < $slew_before}]
    foreach b $before a $after m $margins {
        if {$a < $m && $a < $b} {
            set keep 0
        }
    }
    if {$keep} {
        incr slew_swaps
        puts [format "eco_vt: %s drives %s, to SLVT: %.1f to %.1f ps" [$inst getName] $name $slew_before $slew_after]
    } else {
        replace_cell [$inst getName] $old
    }
}
set slew_left [vt_slew_pins $vt_slew_limit]
puts "eco_vt: $slew_swaps of [dict size $slew_tried] slew drivers to SLVT, [llength $slew_left] pins over $vt_slew_limit ps left"

# CLOCK SLEW
# The sign-off limits the edge at every register clock pin to 60 ps at TT. flow/eco_leaves.tcl splits the leaves over
# its limit on the wires before the reroute, and the reroute can still raise a pin: run r16's left four pins of one
# leaf over at TT, worst 61.0 ps at u_cdf/u_snap1/rdata[145] (64.0 ps at SS), on a BUFx12 placed 45 um from its ten
# sinks. The leaf buffer of each register clock pin over vt_clock_slew_limit at SS goes to SLVT, with no new wire,
# and stays there only if that pin's edge gets faster and no worst slack of setup or hold at either corner falls
# where it is under its margin. On r16's extracted wires this took that pin to 62.1 ps at SS and 59.9 ps at TT. The
# masking revision keeps the base's clock tree, so its timing session leaves this out.
set vt_clock_slew_limit 58.0
set clock_swaps 0
set clock_tried {}
set clock_over 0
if {[info exists ::env(ECO_TAG)] && $::env(ECO_TAG) eq "eco"} {
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew < $vt_clock_slew_limit} continue
        set term [sta::sta_to_db_pin $pin]
        if {$term eq "NULL" || ![[[$term getInst] getMaster] isSequential]} continue
        incr clock_over
        set inst [vt_leaf_driver $pin]
        if {$inst eq "NULL" || [dict exists $clock_tried [$inst getName]]} continue
        dict set clock_tried [$inst getName] 1
        set old [[$inst getMaster] getName]
        set before [vt_worst_all]
        replace_cell [$inst getName] [vt_twin $old]
        set slew_after [get_property $pin slew_max]
        set after [vt_worst_all]
        set keep [expr {$slew_after < $slew}]
        foreach b $before a $after m $margins {
            if {$a < $m && $a < $b} {
                set keep 0
            }
        }
        if {$keep} {
            incr clock_swaps
            puts [format "eco_vt: leaf %s of %s to SLVT: %.1f to %.1f ps at SS" [$inst getName] [get_full_name $pin] \
                      $slew $slew_after]
        } else {
            replace_cell [$inst getName] $old
        }
    }
    set clock_left 0
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew < $vt_clock_slew_limit} continue
        set term [sta::sta_to_db_pin $pin]
        if {$term ne "NULL" && [[[$term getInst] getMaster] isSequential]} {
            incr clock_left
        }
    }
    puts "eco_vt: $clock_over register clock pins over $vt_clock_slew_limit ps at SS, $clock_swaps of\
          [dict size $clock_tried] leaf buffers to SLVT, $clock_left pins over left"
}

# REGISTER CLOCK ARRIVAL
# The sign-off keeps the core_clk arrival at every register on a port path within 5% of the period (62.5 ps) of the
# mean over the clock's registers, at every corner. Run r17's tree put 15 port registers of CDF contexts 16, 20, 62
# and 63 up to 67.6 ps after the mean at SS, behind five LVT leaf buffers under one branch. The leaf buffer of each
# register whose arrival at SS is more than vt_arrival_limit after the mean goes to SLVT, which brings that leaf's
# edge earlier with no new wire. The stage does not trace port paths, so every register is taken, and a swap stays
# only if the register's edge gets earlier and no worst slack of setup or hold at either corner falls where it is
# under its margin. A trial of this section on r17's final database with the sign-off's SS and FF parasitics took 14
# of 15 leaf buffers to SLVT (53 registers over 55 ps before, 24 after) and the five leaves' registers from up to
# 571.7 to at most 562.4 ps against a mean of 504.1 ps, with no worst setup or FF hold slack changed. The masking
# revision keeps the base's clock tree, so its timing session leaves this out.
set vt_arrival_limit 55.0
set arrival_swaps 0
set arrival_tried {}
if {[info exists ::env(ECO_TAG)] && $::env(ECO_TAG) eq "eco"} {
    proc vt_arrival {pin} {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        return [sta::time_sta_ui [dict get $times core_clk slow]]
    }
    proc vt_late_registers {limit} {
        set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
        set values {}
        dict for {pin corners} $latencies {
            lappend values [sta::time_sta_ui [dict get $corners slow]]
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
        set late {}
        dict for {pin corners} $latencies {
            if {[sta::time_sta_ui [dict get $corners slow]] - $mean > $limit} {
                lappend late $pin
            }
        }
        return [list $mean $late]
    }
    lassign [vt_late_registers $vt_arrival_limit] arrival_mean late
    set arrival_over [llength $late]
    foreach pin $late {
        set inst [vt_leaf_driver $pin]
        if {$inst eq "NULL" || [dict exists $arrival_tried [$inst getName]]} continue
        dict set arrival_tried [$inst getName] 1
        set old [[$inst getMaster] getName]
        set arrival_before [vt_arrival $pin]
        set before [vt_worst_all]
        replace_cell [$inst getName] [vt_twin $old]
        # The worst slacks are read first, since that query brings the clock arrivals up to date after the swap.
        set after [vt_worst_all]
        set arrival_after [vt_arrival $pin]
        set keep [expr {$arrival_after < $arrival_before}]
        foreach b $before a $after m $margins {
            if {$a < $m && $a < $b} {
                set keep 0
            }
        }
        if {$keep} {
            incr arrival_swaps
            puts [format "eco_vt: leaf %s of %s to SLVT: %.1f to %.1f ps at SS" [$inst getName] [get_full_name $pin] \
                      $arrival_before $arrival_after]
        } else {
            replace_cell [$inst getName] $old
        }
    }
    lassign [vt_late_registers $vt_arrival_limit] arrival_mean late
    puts [format "eco_vt: %d register clock pins more than %.1f ps after the mean at SS, %d of %d leaf buffers to SLVT,\
              %d left (mean %.1f ps)" $arrival_over $vt_arrival_limit $arrival_swaps [dict size $arrival_tried] \
              [llength $late] $arrival_mean]
}

set slvt 0
set logic 0
foreach inst [$vt_block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match {*FILLER*} $master] || [string match {DECAP*} $master] || [string match {TAPCELL*} $master] ||
        [[$inst getMaster] isBlock]} continue
    incr logic
    if {[string match {*_ASAP7_75t_SL} $master]} {
        incr slvt
    }
}
puts "eco_vt: [dict size $swapped] cells swapped to SLVT, $restored taken back for hold, SLVT [format %.1f [expr {100.0 * $slvt / $logic}]]% of $logic cells"
