# DETAILED ROUTE OF A POST-ROUTE ECO, IN A SESSION OF ITS OWN
# The ECO stage (flow/eco.tcl) repairs, legalises, unroutes every signal and clock net, routes the block globally
# and writes that database; the masking stage (flow/mask.tcl) does the same but keeps the wires of the frozen clock
# tree. This session reads it, routes in detail from the
# guides in the database, as stages 8 and 9 do, fills, writes the routed database and extracts its parasitics into
# a SPEF file. The timing and the Vt swaps run in a session of their own (flow/eco_timing.tcl), which reads the
# routed database and this SPEF file.
#
# The database is written before the extraction and never after it. The extraction rewrites every net's wire in
# memory as an ordered tree and drops the router's patches (297,110 small M2 rectangles on stage 9's database, 0
# after an extraction in a scratch session). Runs r10 to r12 wrote the database once more after their extraction
# and Vt swaps, so their layouts lost the patches: the sign-off's deck then found V1 enclosed by the two vias' M2
# pads alone (V1.M2.EN.2, 42,555 in r12's sampled windows) and spacing markers beside them, which the router had
# not left. Run r09 wrote its database before its extraction and passed those rules.
#
# Environment: ECO_TAG (eco or mask, the prefix of the log lines), ECO_IN (the globally routed database), ECO_OUT
# (the routed database), ECO_DIR (the flow folder of the revision, for reports and parasitics; the SPEF file is
# ECO_DIR/eco/11_eco.spef), ECO_KEEP_CLOCKS (1 where clock nets keep their wires).
source flow/corners.tcl
foreach name {ECO_TAG ECO_IN ECO_OUT ECO_DIR} {
    if {![info exists ::env($name)]} {
        error "eco_route: $name is not set"
    }
}
set tag $::env(ECO_TAG)
set dir $::env(ECO_DIR)
read_stage $::env(ECO_IN)
read_constraints_after_tree
set_case_analysis 0 [get_ports scan_en]
set block [ord::get_db_block]
file mkdir $dir/reports $dir/eco

# Every signal and clock net must come with a guide and without a wire. With ECO_KEEP_CLOCKS set (the masking
# revision, flow/clock_wires.tcl), a clock net may instead keep its wire and have no guide: the router routes every
# other net among those wires, which it sees as special nets (flow/clock_special.tcl).
set keep_clocks [expr {[info exists ::env(ECO_KEEP_CLOCKS)] && $::env(ECO_KEEP_CLOCKS)}]
set clock_names {}
if {$keep_clocks} {
    source flow/clock_wires.tcl
    source flow/clock_special.tcl
    set clock_names [clock_nets $block]
}
set unguided {}
set wired {}
set kept 0
set kept_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set has_wire [expr {[$net getWire] ne "NULL"}]
    set has_guide [expr {[llength [$net getGuides]] > 0}]
    if {$has_wire && !$has_guide && [dict exists $clock_names [$net getName]]} {
        incr kept
        dict set kept_nets [$net getName] $net
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {$has_wire} {
        lappend wired [$net getName]
    }
    if {!$has_guide} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided] > 0 || [llength $wired] > 0} {
    error "eco_route: [llength $unguided] nets without a guide (such as [lrange $unguided 0 4]), [llength $wired]\
           with wires (such as [lrange $wired 0 4])"
}
puts "$tag: [expr {$keep_clocks ? "$kept clock nets keep their wires" : "every net routed anew"}]"

# Pin access as at stage 9 (flow/pin_access.tcl): the access points that stage 9 stored are cleared, and the
# router computes them afresh. The stage fails if one is left.
source flow/pin_access.tcl
set cleared [clear_pin_access $block]
set stored [stored_pin_access $block]
if {$stored > 0} {
    error "eco_route: $stored instances or pins keep stored access points"
}
puts "$tag: stored pin access cleared on $cleared instances"

if {$keep_clocks} {
    set originals [special_copies $kept_nets]
    puts "$tag: [dict size $originals] kept clock wires given to the router as special nets\
          ($::clock_special_shapes shapes)"
}
set route_start [clock seconds]
detailed_route -output_drc $dir/reports/11_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
puts "$tag: routed in detail in [expr {[clock seconds] - $route_start}] s"
if {$keep_clocks} {
    restore_originals $kept_nets $originals
    puts "$tag: [dict size $originals] kept clock wires put back"
}

# Every net with two or more pins must have wires, whatever the router's markers say. The stage fails at its end
# if one has none, once the database is written for inspection.
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
puts "$tag: [llength $unrouted] nets with two or more pins have no wires"

# FILL
# The placer fills each gap with cells of its neighbours' threshold implant, so the RVT fillers join the list where
# the database holds RVT cells: in the masking revision, which starts from the base's hold swaps (run r20m's first
# detailed route stopped here on DPL-0050, no fillers for RVTN). The base routes before any RVT cell exists, and its
# list is as before.
set fill_flavours {L SL}
if {[[ord::get_db] findMaster FILLER_ASAP7_75t_R] ne "NULL"} {
    lappend fill_flavours R
}
set fill_cells {}
foreach flavour $fill_flavours {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $::env(ECO_OUT)

set markers 0
if {[file exists $dir/reports/11_eco_drc.rpt]} {
    set channel [open $dir/reports/11_eco_drc.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $channel
}
puts "$tag 11_eco: $markers router markers left"

# PARASITICS OF THE NEW WIRES
# After the database is written, since the extraction rewrites the wires in memory (see above).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $dir/eco/11_eco.spef
puts "$tag: parasitics written to $dir/eco/11_eco.spef"

if {[llength $unrouted] > 0} {
    error "$tag: [llength $unrouted] nets have no wires, such as [lrange $unrouted 0 4]"
}
