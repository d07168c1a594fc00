source flow/corners.tcl
read_stage build/flow/7_cts.odb
estimate_parasitics -placement
read_constraints_after_tree
set block [ord::get_db_block]

# ROUTING LAYERS
# M8 and M9 carry the power mesh only.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
# The router is let through with overflow, so that a congested floorplan is judged from its map.
file mkdir build/flow/reports
set congestion build/flow/reports/8_groute_congestion.rpt
set route_start [clock seconds]
global_route -congestion_report_file $congestion -congestion_iterations 50 -allow_congestion -verbose
puts "groute: routed in [expr {[clock seconds] - $route_start}] s"

# CONGESTION BY REGION
# The CDF channel between the snapshot RAM columns, the bank pair channels and the inner corner of the L are the
# places to judge. The router writes its congestion report only where overflow is left.
proc bounds {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}

set regions {}
set snap_west [bounds [$block findInst u_cdf/u_snap0/u_ram]]
set snap_east [bounds [$block findInst u_cdf/u_snap1/u_ram]]
set snap_low [bounds [$block findInst u_cdf/u_snap2/u_ram]]
lappend regions "CDF channel" [list [lindex $snap_west 2] [lindex $snap_low 1] [lindex $snap_east 0] [lindex $snap_west 3]]
for {set pair 0} {$pair < 4} {incr pair} {
    set west [bounds [$block findInst "g_bank\\\[[expr {2 * $pair}]\\\].u_bank/u_ram"]]
    set east [bounds [$block findInst "g_bank\\\[[expr {2 * $pair + 1}]\\\].u_bank/u_ram"]]
    lappend regions "bank pair $pair channel" [list [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $west 3]]
}
set die [$block getDieArea]
set corner_x [expr {[ord::dbu_to_microns [$die xMax]] / 2}]
set corner_y [expr {[ord::dbu_to_microns [$die yMax]] / 2}]
lappend regions "inner corner" [list [expr {$corner_x - 20}] [expr {$corner_y - 20}] [expr {$corner_x + 20}] [expr {$corner_y + 20}]]

lappend regions "die" [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Usage against capacity of the routed gcells in each region, on the signal layers. A gcell layer counts as hot at
# 90% and as overflowed above 100%.
set grid [$block getGCellGrid]
set grid_x [lmap value [$grid getGridX] {ord::dbu_to_microns $value}]
set grid_y [lmap value [$grid getGridY] {ord::dbu_to_microns $value}]
set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set tech [[ord::get_db] getTech]

set channel [open build/flow/reports/8_groute_overflow.txt w]
puts $channel [format "%-22s %-6s %9s %9s %7s %6s %10s" region layer capacity usage "use %" "hot" overflowed]
set summary {}
foreach {name box} $regions {
    lassign $box left bottom right top
    set columns {}
    for {set i 0} {$i < [llength $grid_x]} {incr i} {
        set x [expr {[lindex $grid_x $i] + $step_x / 2}]
        if {$x >= $left && $x <= $right} {
            lappend columns $i
        }
    }
    set rows {}
    for {set j 0} {$j < [llength $grid_y]} {incr j} {
        set y [expr {[lindex $grid_y $j] + $step_y / 2}]
        if {$y >= $bottom && $y <= $top} {
            lappend rows $j
        }
    }
    set region_over 0
    set region_hot 0
    foreach layer_name {M2 M3 M4 M5 M6 M7} {
        set layer [$tech findLayer $layer_name]
        set capacity 0
        set usage 0
        set hot 0
        set over 0
        foreach i $columns {
            foreach j $rows {
                set cell_capacity [$grid getCapacity $layer $i $j]
                set cell_usage [$grid getUsage $layer $i $j]
                set capacity [expr {$capacity + $cell_capacity}]
                set usage [expr {$usage + $cell_usage}]
                if {$cell_capacity > 0 && $cell_usage >= 0.9 * $cell_capacity} {
                    incr hot
                }
                if {$cell_usage > $cell_capacity} {
                    incr over
                }
            }
        }
        set percent [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0}]
        puts $channel [format "%-22s %-6s %9.0f %9.0f %6.1f%% %6d %10d" $name $layer_name $capacity $usage $percent $hot $over]
        incr region_over $over
        incr region_hot $hot
    }
    lappend summary [format "%s %d hot, %d overflowed" $name $region_hot $region_over]
}
puts $channel "\nregions (um):"
foreach {name box} $regions {
    puts $channel [format "%-22s %s" $name $box]
}
close $channel
puts "groute 8_groute: gcell layers at 90% or over and above capacity: [join $summary {; }]"

# REPAIR ON GLOBAL ROUTE PARASITICS
# The routed wires add load and length that placement estimates missed. Slew and capacitance are repaired first,
# then setup and hold at both corners together, each followed by legalisation and an incremental route.
# scan_en is freed from its case analysis for the electrical repair, since its tree over every SE pin is a real
# path in shift mode (run r06 left 760 slew misses at SS, most on SE pins, to the routed database). The margins
# leave room for the extracted wires.
estimate_parasitics -global_routing
set repair_start [clock seconds]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "groute: [corner_summary 8_groute_before_repair]"
set before [llength [$block getInsts]]
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 20
repair_timing -hold -hold_margin 8
detailed_placement
global_route -end_incremental
puts "groute: repair in [expr {[clock seconds] - $repair_start}] s, [expr {[llength [$block getInsts]] - $before}] cells added"

# FILL
# Every row is filled before detailed routing, so that the router sees the final cells. Decap cells take the gaps
# they fit, filler cells the rest.
# The placer fills a gap with the threshold flavour of its neighbours, so both flavours are offered.
set fill_cells {}
foreach flavour {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db build/flow/8_groute.odb

# TIMING ON GLOBAL ROUTE PARASITICS
estimate_parasitics -global_routing
set summary [corner_summary 8_groute]
puts $summary
set report build/flow/reports/8_groute_timing.txt
set channel [open $report w]
puts $channel $summary
close $channel
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
    report_checks -path_delay min -scenes $corner -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_wire_length -net * -global_route -summary >> $report

# ENDPOINTS FOR CORRELATION
# The 100 worst setup endpoints at SS, to compare with the same endpoints on extracted parasitics.
set channel [open build/flow/reports/8_groute_endpoints.txt w]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    puts $channel [format "%s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $channel
