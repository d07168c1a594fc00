source flow/corners.tcl
read_stage build/flow/6_placed.odb
set block [ord::get_db_block]

# MACRO CLOCK PINS OFF THE TREE
# The tree builder would put the macros on a tree of their own, clocked well before or after their flops. Their clock
# pins are taken off here and hung on the register tree afterwards. A snapshot RAM is clocked through its own gate,
# so the gate's clock pin is the one that moves.
set macro_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "fakeregfile_64x64"} {
        set clock_pins {rclk {ren_in raddr_in*} wclk {wen_in waddr_in* wdata_in* wmask_in*}}
    } else {
        set clock_pins {clk {we_in ce_in addr_in* wd_in*}}
    }
    foreach {clock_pin inputs} $clock_pins {
        set term [$inst findITerm $clock_pin]
        set net [$term getNet]
        if {[$net getName] eq "core_clk"} {
            set moved $term
        } else {
            set moved [[[$net getFirstOutput] getInst] findITerm CLK]
        }
        set moved_name "[[$moved getInst] getName]/[[$moved getMTerm] getName]"
        set input_pins {}
        foreach pattern $inputs {
            lappend input_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "name =~ $pattern"]
        }
        lappend macro_clocks [dict create pin "[$inst getName]/$clock_pin" moved $moved_name inputs $input_pins]
        $moved disconnect
    }
}

# CLOCK GATES AT THEIR SINKS
# Run r06 balanced 19,048 registers behind 525 clock gates against the free registers only on average (152 ps of
# skew at SS). Each gate is moved to the centroid of its own registers, so that its branch starts where its sinks
# are, and a gate whose registers lie in clusters far apart is cloned, one copy at each cluster. A clone takes the
# same clock, enable and test enable, so it gates exactly the registers it takes over.
proc sink_places {net} {
    set places {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal] && [$term getIoType] ne "INPUT"} continue
        lassign [[$term getInst] getLocation] x y
        set master [[$term getInst] getMaster]
        lappend places [list $term [ord::dbu_to_microns [expr {$x + [$master getWidth] / 2}]] \
                            [ord::dbu_to_microns [expr {$y + [$master getHeight] / 2}]]]
    }
    return $places
}

proc centroid {places} {
    set sum_x 0.0
    set sum_y 0.0
    foreach place $places {
        set sum_x [expr {$sum_x + [lindex $place 1]}]
        set sum_y [expr {$sum_y + [lindex $place 2]}]
    }
    list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]
}

# Lloyd's k-means on the sink places, seeded along the longer side of their box.
proc split_sinks {places count} {
    set xs [lmap place $places {lindex $place 1}]
    set ys [lmap place $places {lindex $place 2}]
    set x_low [tcl::mathfunc::min {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set x_span [expr {[tcl::mathfunc::max {*}$xs] - $x_low}]
    set y_span [expr {[tcl::mathfunc::max {*}$ys] - $y_low}]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        set fraction [expr {($k + 0.5) / $count}]
        if {$x_span >= $y_span} {
            lappend centres [list [expr {$x_low + $fraction * $x_span}] [lindex [centroid $places] 1]]
        } else {
            lappend centres [list [lindex [centroid $places] 0] [expr {$y_low + $fraction * $y_span}]]
        }
    }
    for {set iteration 0} {$iteration < 20} {incr iteration} {
        set groups [lrepeat $count {}]
        foreach place $places {
            set best 0
            set least 1e9
            for {set k 0} {$k < $count} {incr k} {
                lassign [lindex $centres $k] cx cy
                set distance [expr {abs([lindex $place 1] - $cx) + abs([lindex $place 2] - $cy)}]
                if {$distance < $least} {
                    set least $distance
                    set best $k
                }
            }
            lset groups $best [concat [lindex $groups $best] [list $place]]
        }
        set filled {}
        foreach group $groups {
            if {[llength $group]} {
                lappend filled $group
            }
        }
        set groups $filled
        set centres [lmap group $groups {centroid $group}]
        set count [llength $groups]
    }
    return $groups
}

proc place_at {inst point} {
    lassign $point x y
    set master [$inst getMaster]
    $inst setLocation [ord::microns_to_dbu [expr {$x - [ord::dbu_to_microns [$master getWidth]] / 2}]] \
        [ord::microns_to_dbu [expr {$y - [ord::dbu_to_microns [$master getHeight]] / 2}]]
    $inst setPlacementStatus PLACED
}

set gates_moved 0
set gate_clones 0
set gate_list {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
        lappend gate_list $inst
    }
}
foreach gate $gate_list {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set places [sink_places $gated]
    if {![llength $places]} continue
    set xs [lmap place $places {lindex $place 1}]
    set ys [lmap place $places {lindex $place 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [expr {min(4, int(ceil($span / 60.0)))}]
    if {$count < 2 || [llength $places] < 20} {
        place_at $gate [centroid $places]
        incr gates_moved
        continue
    }
    set groups [split_sinks $places $count]
    place_at $gate [centroid [lindex $groups 0]]
    incr gates_moved
    set index 1
    foreach group [lrange $groups 1 end] {
        set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_clone_$index"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach place $group {
            set term [lindex $place 0]
            $term disconnect
            $term connect $net
        }
        place_at $clone [centroid $group]
        incr gate_clones
        incr index
    }
}
global_connect
detailed_placement
puts "cts: $gates_moved clock gates moved to their sinks, $gate_clones clones"

# ROOT AT THE CENTROID
# The L is its bounding box less the northeast quadrant, so its centroid lies at five twelfths of each side.
set die [$block getDieArea]
set centroid [list [expr {5.0 / 12 * [ord::dbu_to_microns [$die xMax]]}] [expr {5.0 / 12 * [ord::dbu_to_microns [$die yMax]]}]]
set root [insert_buffer -net core_clk -buffer_cell BUFx24_ASAP7_75t_L -location $centroid \
              -buffer_name core_clk_root -net_name core_clk_centroid]
set root [$block findInst [get_full_name $root]]
set root_net [[$root findITerm Y] getNet]

# A buffer at the port drives the trunk to the root, since the port's own driver took 99 ps over that wire.
set port [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_location [list [ord::dbu_to_microns [$port xMin]] [expr {[ord::dbu_to_microns [$port yMax]] + 2}]]
insert_buffer -net core_clk -load_pins [get_pins [$root getName]/A] -buffer_cell BUFx12_ASAP7_75t_L \
    -location $port_location -buffer_name core_clk_port -net_name core_clk_trunk

# CLOCK TREES
# The root nets keep the default rule, since repair after a tree with the doubled spacing stopped with ODB-0445.
# Leaves drive at most 10 sinks within 20 um from BUFx8 or larger. Run r06's leaves of up to 15 sinks within 30 um
# left 21 register clock pins over 60 ps of slew at TT.
estimate_parasitics -placement
set tree_start [clock seconds]
clock_tree_synthesis -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 20 -balance_levels \
    -repair_clock_nets -apply_ndr none
puts "cts: tree built in [expr {[clock seconds] - $tree_start}] s"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MACRO CLOCK TAPS
# Each macro clock pin is fed by a buffer on the register tree, from the net whose arrival puts it closest to 50 ps
# ahead of the mean of the flops that feed the macro. That skew covers the macro inputs' 50 ps hold and leaves hold
# buffers as the fallback.
proc arrival {pin corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [sta::time_sta_ui [dict get $times core_clk $corner]]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc feeding_clock_pins {inputs} {
    set pins {}
    foreach cell [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
        if {[string match ICG* [get_property $cell ref_name]]} continue
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "CLK"} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# The nearest tree net in arrival, within 150 um. Snapshot RAMs 1 and 3 found no net early enough within 60 um in
# run r06 and were clocked 30 and 5 ps after their flops, so a farther, earlier net is taken where the arrival
# needs it, at 0.1 ps a micron of cost.
proc choose_tap {taps place goal} {
    lassign $place px py
    set chosen {}
    set least 1e9
    foreach tap $taps {
        lassign $tap net arrival x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        set cost [expr {abs($arrival - $goal) + 0.1 * $distance + ($distance > 150 ? 1000 : 0)}]
        if {$cost < $least} {
            set least $cost
            set chosen $tap
        }
    }
    return $chosen
}

proc hang {buffer tap place} {
    lassign $tap net arrival x y
    lassign $place px py
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    $buffer setLocation [ord::microns_to_dbu [expr {($x + $px) / 2}]] [ord::microns_to_dbu [expr {($y + $py) / 2}]]
}

# Ungated buffer nets of the core_clk tree, found from the root. Dummy loads drive no net.
set tap_nets {}
set frontier [list $root_net]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        lappend tap_nets $net
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend next $output
                }
            }
        }
    }
    set frontier $next
}

sta::worst_slack_cmd max
set taps {}
foreach net $tap_nets {
    set driver [$net getFirstOutput]
    set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    lappend taps [list $net [arrival $driver_pin slow] {*}[location [$driver getInst]]]
}
puts "cts: [llength $taps] ungated tree nets to tap from"

# First pass with the buffer, its wire and any clock gate taken as 25 ps, or 60 ps through a gate. The buffers are
# made in the database, since insert_buffer refuses nets changed outside the resizer (EST-0104).
set tap_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set index 0
foreach macro_clock $macro_clocks {
    set feeding [feeding_clock_pins [dict get $macro_clock inputs]]
    set target [expr {[mean [lmap pin $feeding {arrival $pin slow}]] - 50}]
    set term [$block findITerm [dict get $macro_clock moved]]
    set place [location [$term getInst]]
    set allowance [expr {[$term getInst] eq [[$block findITerm [dict get $macro_clock pin]] getInst] ? 25 : 60}]
    set tap [choose_tap $taps $place [expr {$target - $allowance}]]
    set buffer [odb::dbInst_create $block $tap_master macro_clock_tap_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $term connect $net
    $buffer setPlacementStatus PLACED
    hang $buffer $tap $place
    lset macro_clocks $index [dict merge $macro_clock \
                                  [dict create feeding $feeding target $target place $place tap $tap buffer $buffer]]
    incr index
}

# Up to three more passes, each with the pin's own measured allowance, since moving a buffer changes its wire.
for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set moved 0
    for {set index 0} {$index < [llength $macro_clocks]} {incr index} {
        set macro_clock [lindex $macro_clocks $index]
        set actual [arrival [get_pins [dict get $macro_clock pin]] slow]
        set target [dict get $macro_clock target]
        if {abs($actual - $target) > 8} {
            set allowance [expr {$actual - [lindex [dict get $macro_clock tap] 1]}]
            set tap [choose_tap $taps [dict get $macro_clock place] [expr {$target - $allowance}]]
            hang [dict get $macro_clock buffer] $tap [dict get $macro_clock place]
            lset macro_clocks $index [dict replace $macro_clock tap $tap]
            incr moved
        }
    }
    puts "cts: macro clock pass [expr {$pass + 2}] moved $moved taps"
    if {!$moved} break
}

# CONSTRAINTS ON THE BUILT TREE
estimate_parasitics -placement
read_constraints_after_tree
estimate_parasitics -placement
puts "cts: after the tree, [corner_summary 7_cts]"

# SETUP AND HOLD REPAIR AT BOTH CORNERS
set repair_start [clock seconds]
repair_timing -setup -setup_margin 10 -repair_tns 20
puts "cts: setup repair in [expr {[clock seconds] - $repair_start}] s"

# Hold keeps 8 ps in hand, since flat timing of the block read 4 to 6 ps worse than alone.
set before [llength [$block getInsts]]
set repair_start [clock seconds]
repair_timing -hold -hold_margin 8
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
puts "cts: hold repair in [expr {[clock seconds] - $repair_start}] s, $hold_buffers hold buffers"

# LEGALISATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db build/flow/7_cts.odb

# REPORTS
file mkdir build/flow/reports
estimate_parasitics -placement
set summary [corner_summary 7_cts]
puts $summary

set report build/flow/reports/7_cts_timing.txt
set channel [open $report w]
puts $channel $summary
close $channel
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
    report_checks -path_delay min -scenes $corner -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
}
report_checks -path_delay max -scenes slow -from [get_ports ms_data*] -format full_clock_expanded -digits 1 >> $report

# Register latencies by the sign-off's own measure, macros left out.
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set clock_report build/flow/reports/7_cts_clock.txt
set channel [open $clock_report w]
set clock_line "clock 7_cts: core_clk at [dict size $latencies] registers"
foreach corner {slow fast} {
    set values {}
    dict for {pin corners} $latencies {
        lappend values [sta::time_sta_ui [dict get $corners $corner]]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    append clock_line [format ", %s insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
                           [dict get {slow SS fast FF} $corner] $low $high [mean $values] [expr {$high - $low}]]
}
puts $clock_line
puts $channel $clock_line

set clock_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
        incr clock_buffers
    }
}
puts $channel "clock buffers and loads from the tree builder: $clock_buffers"
puts $channel "hold buffers: $hold_buffers"

puts $channel "\nMACRO CLOCK PINS"
puts $channel [format "%-36s %5s %10s %10s %10s %10s %10s %10s" pin flops "SS pin" "SS flops" "SS ahead" \
                   "FF pin" "FF flops" "FF ahead"]
set worst_ahead {1e9 -1e9}
foreach macro_clock $macro_clocks {
    set pin [dict get $macro_clock pin]
    set feeding [dict get $macro_clock feeding]
    set row [list $pin [llength $feeding]]
    foreach corner {slow fast} {
        set own [arrival [get_pins $pin] $corner]
        set flops [mean [lmap flop $feeding {arrival $flop $corner}]]
        lappend row $own $flops [expr {$flops - $own}]
        if {$corner eq "slow"} {
            set worst_ahead [list [expr {min([lindex $worst_ahead 0], $flops - $own)}] \
                                 [expr {max([lindex $worst_ahead 1], $flops - $own)}]]
        }
    }
    puts $channel [format "%-36s %5d %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f" {*}$row]
}
puts [format "clock 7_cts: macro clock pins %.1f to %.1f ps ahead of their flops at SS, %d hold buffers" \
          {*}$worst_ahead $hold_buffers]

puts $channel "\nSKEW"
close $channel
report_clock_skew -setup >> $clock_report
report_clock_skew -hold >> $clock_report
report_clock_min_period >> $clock_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $clock_report
