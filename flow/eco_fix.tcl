# POST-ROUTE ELECTRICAL FIX OF THE BASE: DRIVERS RESIZED ON THE ROUTED WIRES, THEN A WHOLE ROUTE
# Reads the database of flow/eco_timing.tcl and the parasitics that flow/eco_route.tcl extracted from the same wires
# (ECO_SPEF). The timing stage's Vt swaps are its only slew repair after the route, and they cannot speed a driver
# that is already SLVT. So if a pin is still over the slew or capacitance limit at either corner, the drivers of the
# pins over 95% of the slew limit are resized (flow/slew_resize.tcl), the resized cells are legalised with every
# other cell locked, every net loses its wire and the block is routed globally again with the settings of the ECO
# stage (flow/eco.tcl); the detailed route and the timing then run again in sessions of their own
# (flow/eco_route.tcl, flow/eco_timing.tcl), in a folder of their own (flow/layout.mk). Routing only the resized
# cells' nets among the kept wires failed on the masking revision's run r23m (the router stopped on untouched pins
# far from the resized cell for want of access, DRT-1231, as flow/mask_clear.tcl describes), so the whole block is
# routed again. The masking revision does the same resize in its clearing stage (flow/mask_clear.tcl).
#
# With no pin over a limit the stage writes its input unchanged and prints "nothing to fix", and the make rules
# take the input as the revision's database. The stage fails if a cell other than the resized ones moves.
#
# Environment: ECO_TAG (eco), ECO_IN (the database of flow/eco_timing.tcl), ECO_SPEF (its extracted parasitics),
# ECO_OUT (the globally routed database), ECO_DIR (the folder for the stage's reports).
source flow/corners.tcl
source flow/rvt.tcl
source flow/wire_patches.tcl
source flow/slew_resize.tcl
foreach name {ECO_TAG ECO_IN ECO_SPEF ECO_OUT ECO_DIR} {
    if {![info exists ::env($name)]} {
        error "eco_fix: $name is not set"
    }
}
set tag $::env(ECO_TAG)
set dir $::env(ECO_DIR)
file mkdir $dir/reports
read_stage $::env(ECO_IN)
read_rvt
read_constraints_after_tree
set block [ord::get_db_block]
set patches [count_patches $block]
if {$patches == 0} {
    error "eco_fix: $::env(ECO_IN) has no router patches; it was written after an extraction"
}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}

set resized [slew_resize $tag $block $dir 11_eco_fix limit]
if {[dict size $resized] == 0} {
    write_db $::env(ECO_OUT)
    puts "$tag 11_eco_fix: nothing to fix, database written unchanged"
    exit
}

# LEGALISATION
# The fill is taken out, so that a resized cell finds room beside its place; every other cell is locked.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $resized [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
        lappend moved $name
    }
}
foreach name $moved {
    if {![dict exists $resized $name]} {
        error "eco_fix: $name moved in the legalisation, though locked"
    }
}
puts "$tag: [llength $moved] resized cells moved by the legalisation"

# WHOLE ROUTE
# Every net, clock nets too, loses its wire, and the block is routed globally again with the settings of the ECO
# stage's reroute (flow/eco.tcl).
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
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
puts "$tag: [corner_summary ${tag}_11_eco_fix_guides]"
write_db $::env(ECO_OUT)
puts "$tag 11_eco_fix: [dict size $resized] drivers resized, [llength $moved] moved; $destroyed nets unrouted and\
      routed again globally"
