# POST-ROUTE ELECTRICAL FIX WITH AN INCREMENTAL ROUTE, IN A SESSION OF ITS OWN
# Reads the database of flow/eco_timing.tcl and the parasitics that flow/eco_route.tcl extracted from the same wires,
# and finds the pins over the slew or capacitance limit at either corner, with scan_en free. Each such net's driver
# is resized to the smallest stronger cell of the same function and threshold flavour whose slew and capacitance,
# on the net's extracted wire, stay within 85% of the limit. The resized cells are legalised with every other cell
# locked, and only their nets are routed again: they lose their wires and get fresh guides, every other net keeps
# its wire and loses its guide, so that the detailed router routes the touched nets alone among the kept wires.
#
# The masking revision needs it: its whole reroute lengthened one untouched u_nbr_scan net, driven by an SLVT BUFx2
# with ten loads, to 324.9 ps of slew at SS (run r23m), against 228.0 ps on the base's route and 252 ps on its own
# guides. The stage's own extraction (flow/eco_route.tcl) read the same 324.9 ps as the sign-off. A threshold swap
# cannot speed an SLVT driver, and another whole route would draw the block anew.
#
# With no pin over a limit the stage writes its input unchanged. The stage fails on a driver that it cannot resize
# (no stronger cell of its function), on a net left without wires, on a router marker, if a cell other than the
# resized ones moves, or if a kept net's wire changes (its count of router patches is compared).
#
# Environment: ECO_TAG (eco or mask), ECO_IN (the database of flow/eco_timing.tcl), ECO_OUT (the stage's database),
# ECO_DIR (the flow folder of the revision: ECO_DIR/eco/11_eco.spef is read, ECO_DIR/eco/11_eco_fix.spef written).
source flow/corners.tcl
source flow/rvt.tcl
source flow/wire_patches.tcl
source flow/pin_access.tcl
foreach name {ECO_TAG ECO_IN ECO_OUT ECO_DIR} {
    if {![info exists ::env($name)]} {
        error "eco_fix: $name is not set"
    }
}
set tag $::env(ECO_TAG)
set dir $::env(ECO_DIR)
read_stage $::env(ECO_IN)
read_rvt
read_constraints_after_tree
set block [ord::get_db_block]
set patches [count_patches $block]
if {$patches == 0} {
    error "eco_fix: $::env(ECO_IN) has no router patches; it was written after an extraction"
}
foreach corner {slow fast} {
    read_spef -corner $corner $dir/eco/11_eco.spef
}
# scan_en stays free (the constraints leave it so), as in the repairs of the post-route stages.

# PINS OVER A LIMIT
# The report lists each violating pin once, at its worst corner, as "pin limit value slack (VIOLATED)", under the
# heading "max slew" or "max capacitance". The slew limit of each pin is kept for the choice of the new driver.
proc electrical_violators {file} {
    report_check_types -max_slew -max_capacitance -violators > $file
    set channel [open $file]
    set pins {}
    set section ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^max (slew|capacitance)$} [string trim $line] -> section]} continue
        if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin limit]} {
            if {$section eq ""} {
                close $channel
                error "eco_fix: violation before any heading in $file: $line"
            }
            lappend pins $pin
            if {$section eq "slew"} {
                set ::limits($pin) $limit
            }
        } elseif {[string match "*VIOLATED*" $line]} {
            close $channel
            error "eco_fix: unparsed line in $file: $line"
        }
    }
    close $channel
    return [lsort -unique $pins]
}

set over [electrical_violators $dir/reports/11_eco_fix_before.txt]
puts "$tag: [llength $over] pins over the slew or capacitance limit before the fix ([lrange $over 0 5])"
if {[llength $over] == 0} {
    write_db $::env(ECO_OUT)
    puts "$tag 11_eco_fix: nothing to fix, database written unchanged"
    exit
}

# The nets of those pins, each with its driver.
set nets {}
foreach name $over {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
        error "eco_fix: pin $name is not in the timing graph"
    }
    set term [$block findITerm $name]
    if {$term eq "NULL"} {
        error "eco_fix: pin $name is not in the database"
    }
    set net [$term getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "eco_fix: net [$net getName] of pin $name has no driving instance pin"
    }
    dict set nets [$net getName] [[$driver getInst] getName]
    if {[info exists limits($name)] &&
        (![info exists limit_of([$net getName])] || $limits($name) < $limit_of([$net getName]))} {
        set limit_of([$net getName]) $limits($name)
    }
}

# The worst slew on a net's load pins at either corner, as a ratio to the limit that the report gave its pins.
proc net_ratio {net limit} {
    set worst 0.0
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set pin [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
        if {$pin eq "" || $pin eq "NULL"} {
            error "eco_fix: pin [[$term getInst] getName]/[[$term getMTerm] getName] is not in the timing graph"
        }
        set worst [expr {max($worst, [get_property $pin slew_max] / $limit)}]
    }
    return $worst
}

# Stronger cells of the driver's function and flavour: the same base name before the drive strength, the same
# flavour suffix, larger area, not excluded from use.
proc stronger_masters {master} {
    global dont_use
    set name [$master getName]
    if {![regexp {^([A-Za-z0-9]+?)x([0-9p]+)(f?)_(ASAP7_75t_[A-Z]+)$} $name -> base drive suffix flavour]} {
        error "eco_fix: cannot read the drive strength of $name"
    }
    set found {}
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set other [$candidate getName]
            if {![regexp "^${base}x(\[0-9p\]+)f?_${flavour}\$" $other]} continue
            if {$other eq $name} continue
            set excluded 0
            foreach pattern $dont_use {
                if {[string match $pattern $other]} {
                    set excluded 1
                }
            }
            if {$excluded} continue
            set area [expr {[$candidate getWidth] * [$candidate getHeight]}]
            if {$area <= [$master getWidth] * [$master getHeight]} continue
            lappend found [list $area $other]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set resized {}
dict for {net_name inst_name} $nets {
    set net [$block findNet $net_name]
    set inst [$block findInst $inst_name]
    set original [[$inst getMaster] getName]
    # A net over its capacitance limit alone is judged on the slew limit of 320 ps too; the check after the
    # resizing below then asks that its capacitance is within the limit.
    set limit [expr {[info exists limit_of($net_name)] ? $limit_of($net_name) : 320.0}]
    set ratio [net_ratio $net $limit]
    set chosen ""
    foreach candidate [stronger_masters [$inst getMaster]] {
        replace_cell [sta::find_instance $inst_name] [lindex [get_lib_cells */$candidate] 0]
        set ratio [net_ratio $net $limit]
        if {$ratio <= 0.85} {
            set chosen $candidate
            break
        }
    }
    if {$chosen eq ""} {
        error "eco_fix: no cell of the function of $original brings net $net_name under 85% of its limit\
               (best ratio [format %.3f $ratio])"
    }
    dict set resized $inst_name [list $original $chosen]
    puts [format "%s: %s %s -> %s on net %s, worst ratio to the limit %.3f on the extracted wire" \
              $tag $inst_name $original $chosen $net_name $ratio]
}

# On the extracted wires, no pin of those nets may be over a limit with the new drivers.
set still {}
foreach name [electrical_violators $dir/reports/11_eco_fix_resized.txt] {
    set net [[$block findITerm $name] getNet]
    if {[dict exists $nets [$net getName]]} {
        lappend still $name
    }
}
if {[llength $still] > 0} {
    error "eco_fix: [llength $still] pins of the resized drivers' nets still over a limit ([lrange $still 0 4])"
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

# INCREMENTAL ROUTE
# Every net on a resized cell loses its wire, and so does every net on a cell beside one, at its old or its new place
# (within 1 um across and one row above or below): with the resized cell's nets alone, the router stopped on the
# pins of two untouched cells (DRT-1231, SE of g_lane[2].u_lane/diff_drl_ctx[7]$_SDFF_PN0_ and A of a cell in
# g_lane[2].u_lane/g_comp_tree[1], on r23m's database), whatever pin access was stored. The whole block is then
# routed globally as in the masking stage; the global router routes only the nets without wires. Every other net
# keeps its wire and loses its guide.
set touched {}
set neighbours {}
proc add_inst_nets {inst} {
    global touched
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set reach [[ord::get_db_tech] getDbUnitsPerMicron]
dict for {inst_name change} $resized {
    set inst [$block findInst $inst_name]
    add_inst_nets $inst
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    foreach {x y} [list {*}[dict get $before $inst_name] [$box xMin] [$box yMin]] {
        set x0 [expr {$x - $reach}]
        set x1 [expr {$x + $width + $reach}]
        set y0 [expr {$y - $row_height}]
        set y1 [expr {$y + 2 * $row_height}]
        foreach other [$block getInsts] {
            if {[$other getName] eq $inst_name} continue
            set other_box [$other getBBox]
            if {[$other_box xMax] <= $x0 || [$other_box xMin] >= $x1 ||
                [$other_box yMax] <= $y0 || [$other_box yMin] >= $y1} continue
            dict set neighbours [$other getName] 1
            add_inst_nets $other
        }
    }
    puts "$tag: $inst_name from [dict get $before $inst_name] to [$box xMin] [$box yMin]"
}
puts "$tag: [dict size $neighbours] cells beside the resized ones"
set kept_patches 0
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
proc net_patches {net} {
    set patches 0
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_RECT} {
            incr patches
        }
    }
    return $patches
}
set patches_before {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set patches_before [$net getName] [net_patches $net]
    }
}
puts "$tag: [dict size $touched] nets unrouted"

proc route_touched_globally {} {
    global block touched
    global_route -congestion_iterations 50 -verbose
    set unguided {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[dict exists $touched [$net getName]]} {
            if {[llength [$net getGuides]] == 0} {
                lappend unguided [$net getName]
            }
        } else {
            $net clearGuides
        }
    }
    if {[llength $unguided] > 0} {
        error "eco_fix: [llength $unguided] touched nets without a guide ([lrange $unguided 0 4])"
    }
}
set_global_routing_layer_adjustment M2-M7 0.25
route_touched_globally

# Stored pin access is cleared on the resized cells alone. Every other cell keeps the access points that the
# detailed route of flow/eco_route.tcl stored.
set cleared 0
dict for {inst_name change} $resized {
    set inst [$block findInst $inst_name]
    if {[$inst getPinAccessIdx] >= 0} {
        incr cleared
    }
    $inst setPinAccessIdx -1
    foreach term [$inst getITerms] {
        $term clearPrefAccessPoints
    }
}
puts "$tag: stored pin access cleared on the $cleared resized cells that had it"

# The router computes pin access among the kept wires, and it found none on a few untouched pins far from any
# resized cell (DRT-1231 on SE of g_lane[2].u_lane/diff_drl_ctx[7]$_SDFF_PN0_ and A of an XNOR2 in
# g_lane[2].u_lane/g_comp_tree[1], on r23m's database, with the stored access kept or cleared); the same pins routed
# in the whole route. Each such pin's net then loses its wire too, gets a guide, and the route starts again, at
# most three times.
set route_start [clock seconds]
set attempt 0
while {1} {
    incr attempt
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $dir/reports/11_eco_fix_drc.rpt -drc_report_iter_step 5 \
                           -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    set names {}
    foreach {match pin} $pins {
        lappend names $pin
    }
    if {[llength $names] == 0 || $attempt == 3} {
        error "eco_fix: detailed route attempt $attempt failed: $message"
    }
    foreach pin [lsort -unique $names] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "eco_fix: instance of pin $pin is not in the database"
        }
        set term [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            error "eco_fix: pin $pin has no net"
        }
        set net [$term getNet]
        dict set touched [$net getName] 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "$tag: attempt $attempt stopped on pin $pin without access; net [$net getName] unrouted too"
    }
    route_touched_globally
}
puts "$tag: routed in detail in [expr {[clock seconds] - $route_start}] s, attempt $attempt,\
      [dict size $touched] nets routed again"

set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set markers 0
if {[file exists $dir/reports/11_eco_fix_drc.rpt]} {
    set channel [open $dir/reports/11_eco_fix_drc.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $channel
}

# The kept wires keep their patches: the count over the nets other than the touched ones is unchanged.
set kept_patches 0
set after_patches 0
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]]} continue
    if {[dict exists $patches_before [$net getName]]} {
        incr kept_patches [dict get $patches_before [$net getName]]
    }
    incr after_patches [net_patches $net]
}

# FILL, as in flow/eco_route.tcl.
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
puts "$tag 11_eco_fix: [dict size $resized] drivers resized, [dict size $touched] nets routed again,\
      $markers router markers left, [llength $unrouted] nets without wires;\
      $after_patches router patches on the kept wires (before $kept_patches)"

# PARASITICS AND CHECK OF THE NEW WIRES, after the database is written (see flow/eco_route.tcl).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $dir/eco/11_eco_fix.spef
foreach corner {slow fast} {
    read_spef -corner $corner $dir/eco/11_eco_fix.spef
}
set left [electrical_violators $dir/reports/11_eco_fix_after.txt]
set_case_analysis 0 [get_ports scan_en]
puts "$tag: after, [corner_summary ${tag}_11_eco_fix]; [llength $left] pins over the slew or capacitance limit\
      ([lrange $left 0 5])"
report_checks -path_delay max -format full_clock_expanded -digits 1 > $dir/reports/11_eco_fix_setup.txt
report_checks -path_delay min -format full_clock_expanded -digits 1 > $dir/reports/11_eco_fix_hold.txt

if {[llength $unrouted] > 0} {
    error "$tag: [llength $unrouted] nets have no wires, such as [lrange $unrouted 0 4]"
}
if {$markers > 0} {
    error "$tag: $markers router markers left"
}
if {$after_patches != $kept_patches} {
    error "$tag: the kept wires have $after_patches router patches after the route, $kept_patches before"
}
if {[llength $left] > 0} {
    error "$tag: [llength $left] pins still over the slew or capacitance limit"
}
