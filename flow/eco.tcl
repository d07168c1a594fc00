source flow/corners.tcl
read_stage build/flow/9_droute.odb
read_constraints_after_tree
set block [ord::get_db_block]

# PARASITICS OF THE ROUTED WIRES
# One set of extraction rules serves both corners, as at sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir build/flow/eco
write_spef build/flow/eco/9_droute.spef
read_spef build/flow/eco/9_droute.spef
puts "eco: before, [corner_summary 11_eco_before]"

# Cells before the repair, with their masters and places, so that only what the repair touched moves and reroutes.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
# Slew and capacitance first, with scan_en free so that its tree is repaired too, then setup and hold at both
# corners together.
remove_fillers
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5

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
# Every net on a new, resized or moved cell loses its wires and is routed again from fresh guides. So do the nets
# of every cell within 2 um and one row of such a cell. Run r07 rerouted only the first kind and stopped with
# DRT-1231 on an untouched flop's SE pin beside a new cell, whose old wires left it no access point.
proc add_nets {inst} {
    global touched
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}

set touched {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    add_nets $inst
    lappend changed $inst
}
set bucket [ord::microns_to_dbu 5.0]
set buckets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match {FILLER*} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
        for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
            dict lappend buckets "$bx $by" $inst
        }
    }
}
set margin_x [ord::microns_to_dbu 2.0]
set margin_y [ord::microns_to_dbu 0.27]
set neighbours {}
foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin_x}]
    set y0 [expr {[$box yMin] - $margin_y}]
    set x1 [expr {[$box xMax] + $margin_x}]
    set y1 [expr {[$box yMax] + $margin_y}]
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
            if {![dict exists $buckets "$bx $by"]} continue
            foreach near [dict get $buckets "$bx $by"] {
                set near_box [$near getBBox]
                if {[$near_box xMax] < $x0 || [$near_box xMin] > $x1 || [$near_box yMax] < $y0 || [$near_box yMin] > $y1} {
                    continue
                }
                dict set neighbours [$near getName] $near
            }
        }
    }
}
dict for {name near} $neighbours {
    add_nets $near
}
puts "eco: [llength $changed] cells changed, [dict size $neighbours] cells beside them, [dict size $touched] nets to reroute"
global_route -start_incremental
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc build/flow/reports/11_eco_drc.rpt -verbose 1

# FILL
set fill_cells {}
foreach flavour {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db build/flow/11_eco.odb

set markers 0
if {[file exists build/flow/reports/11_eco_drc.rpt]} {
    set channel [open build/flow/reports/11_eco_drc.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $channel
}
puts "eco 11_eco: [dict size $touched] nets rerouted, $markers router markers left"

# TIMING ON THE NEW WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/flow/eco/11_eco.spef
read_spef build/flow/eco/11_eco.spef
puts "eco: after, [corner_summary 11_eco]"
report_check_types -max_slew -max_capacitance -violators > build/flow/reports/11_eco_electrical.txt
