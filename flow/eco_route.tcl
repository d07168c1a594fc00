# DETAILED ROUTE OF A POST-ROUTE ECO, IN A SESSION OF ITS OWN
# The ECO stage (flow/eco.tcl) and the masking stage (flow/mask.tcl) repair, legalise, unroute every signal and clock
# net and route the block globally, and write that database. This session reads it and routes in detail from the
# guides in the database, as stages 8 and 9 do. Run r10 routed in detail in the session of its global route, and
# its router put 143,246 V1 vias straight under V2 vias with no M2 wire between them, against none in the databases
# of stage 9 and run r09. The sign-off's deck flags that pattern as V1.M2.EN.2 (the two vias' M2 pads enclose V1 by
# exactly 5 nm). Run r11, routed in this session of its own, still has 149,351 of them, so the session was not the
# cause; its guides at the pins equal stage 8's, and the cause is open. The count below is a figure for the run
# record and fails nothing: the sign-off's drc check judges the layout.
#
# Environment: ECO_TAG (eco or mask, the prefix of the log lines), ECO_IN (the globally routed database), ECO_OUT
# (the routed database) and ECO_DIR (the flow folder of the revision, for reports and parasitics).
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

# Every signal and clock net must come with a guide and without a wire.
set unguided {}
set wired 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] ne "NULL"} {
        incr wired
    }
    if {[llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided] > 0 || $wired > 0} {
    error "eco_route: [llength $unguided] nets without a guide (such as [lrange $unguided 0 4]), $wired with wires"
}

set route_start [clock seconds]
detailed_route -output_drc $dir/reports/11_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
puts "$tag: routed in detail in [expr {[clock seconds] - $route_start}] s"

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

# V1 under V2 with no M2 wire between them, counted over every wire. A point that repeats the last one (as a
# freshly routed wire has after a via) is no wire; run r11's first count reset on it and read 0.
set stacked 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last_via ""
    set last_point {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_TECH_VIA} {
            set via [[$decoder getTechVia] getName]
            if {[lsort [list $via $last_via]] eq {VIA12 VIA23}} {
                incr stacked
            }
            set last_via $via
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {$point ne $last_point} {
                set last_via ""
            }
            set last_point $point
        } elseif {$op != $odb::dbWireDecoder_ITERM && $op != $odb::dbWireDecoder_BTERM} {
            set last_via ""
        }
    }
}
puts "$tag: $stacked V1 vias stacked under V2 with no M2 wire"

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

# TIMING ON THE NEW WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $dir/eco/11_eco.spef
read_spef $dir/eco/11_eco.spef
puts "$tag: after, [corner_summary ${tag}_11_eco]"
report_check_types -max_slew -max_capacitance -violators > $dir/reports/11_eco_electrical.txt

# VT SWAPS
source flow/eco_vt.tcl
puts "$tag: after vt swaps, [corner_summary ${tag}_11_eco_vt]"
report_checks -path_delay max -format full_clock_expanded -digits 1 > $dir/reports/11_eco_setup.txt
report_checks -path_delay min -format full_clock_expanded -digits 1 > $dir/reports/11_eco_hold.txt
write_db $::env(ECO_OUT)

if {[llength $unrouted] > 0} {
    error "$tag: [llength $unrouted] nets have no wires, such as [lrange $unrouted 0 4]"
}
