source flow/corners.tcl
read_stage build/flow/9_droute.odb
read_constraints_after_tree
set block [ord::get_db_block]

# PARASITICS OF THE ROUTED WIRES
# One set of extraction rules serves both corners, as at sign-off.
# Each extracted file is read into both corners. Read without -corner it reached the slow corner only, and the fast
# corner timed every wire on the estimator's figures: in run r15 this stage saw net6578 of the scan enable tree at
# 18.3 fF of wire at FF against 26.4 fF in the file, and its SE pins at 297.5 ps, which the sign-off read at 328.4 ps.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir build/flow/eco
write_spef build/flow/eco/9_droute.spef
foreach corner {slow fast} {
    read_spef -corner $corner build/flow/eco/9_droute.spef
}
puts "eco: before, [corner_summary 11_eco_before]"

# Cells before the repair, with their masters and places, so that only what the repair touched moves and reroutes.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
# Slew and capacitance first, with scan_en free so that its tree is repaired too, then setup and hold at both
# corners together. The margins are for the change that the full reroute below brings to wires that the repair
# did not touch: in run r10 one setup path lost 40 ps, hold at FF lost 12 ps (8 ps of margin to -3.9 ps) and 39
# pins at SS went over the slew limit after a repair with 15% of margin. Run r11 tried 30% and 15 ps: 1,040 slew
# buffers and 9,777 hold buffers (+2.1% area), some of them on input port paths, and setup at SS fell to -72.5 ps
# after the reroute (-43.3 ps after the Vt swaps, TNS -499 ps). So hold keeps r10's 8 ps, and slew takes 20%.
# Useful skew (flow/eco_skew.tcl) goes in ahead of the setup repair, where the clock tree's imbalance costs a
# register-to-register path its slack.
# Clock leaves whose sinks see too slow an edge are split first (flow/eco_leaves.tcl), and scan and port endpoints
# get a hold margin of their own after the hold repair (flow/eco_hold.tcl).
remove_fillers
source flow/eco_leaves.tcl
# Scan enable leaves with more than se_split_pins SE pins are cut into strips on buffers of their own before the
# whole reroute below (flow/se_split.tcl): on r20's route 17 SE pins were over the slew limit at FF, and the reroute
# moves each leaf's worst pin by 36 ps (one standard deviation).
source flow/se_split.tcl
set split [se_split eco]
puts "eco: [llength [dict get $split insts]] scan enable buffers added, leaves over $se_split_pins SE pins split"

# The placement estimates are made for every net, and the extracted file is read again over them, so that the repair
# estimates each net that it makes or changes: the file holds only the old wires, and in runs r10 to r13 the repair saw
# the scan enable tree's new buffers with no wire and left 30 SE pins over the slew limit at FF after the reroute. The
# leaves split above are estimated after the file. The estimator marks every net edited after its first estimate and
# stops the repair on them (EST-0104), so the leaves are split before it.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner build/flow/eco/9_droute.spef
}
leaf_estimate
foreach name [dict get $split nets] {
    est::estimate_parasitic_net [sta::find_net $name]
}
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
source flow/eco_skew.tcl
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 8
source flow/eco_hold.tcl
puts "eco: after the repair, [corner_summary 11_eco_repaired]"

# LEGALISATION
# Untouched cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# REROUTE
# Every signal and clock net loses its wires, the block is routed globally again with the settings of the global
# route stage, and the detailed router routes it all from the new guides in a session of its own. Run r07 rerouted only the changed nets and
# stopped with DRT-1231 on an untouched flop's SE pin beside a new cell. Run r08 rerouted those and their
# neighbours' nets, and the router took every net's guide again on top of the kept wires and diverged. Run r09 kept
# the old guides and gave the changed nets an incremental global route, which added no guide in a session that had
# not routed globally itself, so 456 new nets stayed unrouted with no router marker. Run r10 routed in detail in
# the session of its global route, and its router stacked V1 under V2 with no M2 wire (flow/eco_route.tcl).
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        incr changed
    }
}
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -verbose
puts "eco: $changed cells changed, $destroyed nets unrouted and routed again globally"

# SCAN ENABLE AND SETUP ON THE NEW GUIDES
# The scan enable tree's slew is read on the guides and logged, with 224 ps (70% of the limit) as its line: the
# guides read the worst leaves up to 40% below their routed figure (flow/se_split.tcl).
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
set se_worst 0.0
set se_over 0
set se_pins 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SE] eq "NULL"} continue
    set pin [sta::find_pin [$inst getName]/SE]
    if {$pin eq "" || $pin eq "NULL"} {
        error "eco: SE pin of [$inst getName] is not in the timing graph"
    }
    set slew [get_property $pin slew_max]
    incr se_pins
    set se_worst [expr {max($se_worst, $slew)}]
    if {$slew > 224.0} {
        incr se_over
    }
}
set_case_analysis 0 [get_ports scan_en]
puts [format "eco: scan enable on the guides: %d SE pins, worst %.1f ps, %d over 224 ps (70%% of the limit)" \
          $se_pins $se_worst $se_over]

# The repair above times the new and changed nets on placement estimates, which the route outgrows, and the whole
# reroute moves the wires of paths that it did not touch: in the masking revision's run r21m one input path lost
# 20.6 ps between its guides and its routed wires. So setup is repaired once more on the global route's parasitics,
# with 30 ps of margin: that loss, and the 10 ps that the post-route Vt swaps aim for. Hold is left to the post-route
# swaps, since the guides read FF hold about 8 ps below the routed wires (r21m: -4.8 ps against +3.4 ps). Cells that
# this repair resizes or adds are legalised with every other cell locked, and their nets get an incremental global
# route.
puts "eco: [corner_summary 11_eco_guides_before_repair]"
set on_guides {}
foreach inst [$block getInsts] {
    dict set on_guides [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
repair_timing -setup -setup_margin 30 -repair_tns 100
set locked {}
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set same [expr {[dict exists $on_guides $name] &&
                    [dict get $on_guides $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
    if {!$same} {
        incr touched
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
puts "eco: $touched cells added or resized by the setup repair on the guides"
puts "eco: [corner_summary 11_eco_guides]"

# The detailed route runs in a session of its own (flow/eco_route.tcl), from the guides in this database.
write_db build/flow/11_eco_groute.odb
