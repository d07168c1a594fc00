# POST-ROUTE ELECTRICAL FIX: DRIVERS RESIZED ON THE ROUTED WIRES, THEN A WHOLE ROUTE
# Reads the database of flow/eco_timing.tcl and the parasitics that flow/eco_route.tcl extracted from the same wires
# (ECO_SPEF), and finds the pins over 95% of the slew limit, or over the capacitance limit, at either corner, with
# scan_en free. Each such net's driver is resized to the smallest stronger cell of the same function and threshold
# flavour whose slew on the net's extracted wire stays within 85% of the limit. The resized cells are legalised with
# every other cell locked. Every signal net then loses its wire and the block is routed globally again, as in the
# masking stage (flow/mask.tcl), and the clock nets keep their wires; the detailed route and the timing run in
# sessions of their own (flow/eco_route.tcl, flow/eco_timing.tcl), as after that stage.
#
# The stage is not part of the build (flow/mask.mk): runs r26m and r28m, which keep the base's clock wires, left no
# pin over the threshold (this stage ran on r26m and found nothing to fix; r28m's sign-off reads 295.8 ps at worst). It ran in the build at commit 2e18314 (run r24m).
#
# The masking revision needed it then: its whole reroute lengthened one untouched u_nbr_scan net, driven by an SLVT BUFx2
# with ten loads, to 324.9 ps of slew at SS (run r23m), against 228.0 ps on the base's route and 252 ps on its own
# guides. The stage's own extraction (flow/eco_route.tcl) read the same 324.9 ps as the sign-off. A threshold swap
# cannot speed an SLVT driver. Routing only the resized cells' nets among the kept wires failed on r23m's database
# (commit 3e5a512): the router stopped on untouched pins far from the resized cell for want of access (DRT-1231),
# and with those nets unrouted too it kept 494 markers against the kept wires through 64 iterations. So the whole
# block is routed again, as the masking stage does, and the 95% threshold gives the nets nearest the limit room
# for the new route's differences.
#
# With no pin over the threshold the stage writes its input unchanged and prints "nothing to fix", and the make
# rules of commit 2e18314 take the input as the revision's database. The stage fails on a driver that it cannot resize (no stronger
# cell of its function), on a limit other than the libraries' 320 ps, or if a cell other than the resized ones moves.
#
# Environment: ECO_TAG (eco or mask), ECO_IN (the database of flow/eco_timing.tcl), ECO_SPEF (its extracted
# parasitics), ECO_OUT (the globally routed database), ECO_DIR (the folder for the stage's reports).
source flow/corners.tcl
source flow/rvt.tcl
source flow/wire_patches.tcl
foreach name {ECO_TAG ECO_IN ECO_SPEF ECO_OUT ECO_DIR} {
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
    read_spef -corner $corner $::env(ECO_SPEF)
}
# The cells on the clock nets, whose wires the whole route keeps (see WHOLE ROUTE).
source flow/clock_wires.tcl
set clock_cells_before [clock_net_cells [dict get [kept_clock_nets $block {}] kept]]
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

# The libraries' limit of 320 ps binds every pin (the constraints set none). Pins over it are listed first; the
# limit is then lowered to 95% of it for the list of pins to fix.
set slew_limit 320.0
set violators [electrical_violators $dir/reports/11_eco_fix_before.txt]
foreach {pin limit} [array get limits] {
    if {$limit != $slew_limit} {
        error "eco_fix: pin $pin has a slew limit of $limit ps, not $slew_limit"
    }
}
puts "$tag: [llength $violators] pins over the slew or capacitance limit ([lrange $violators 0 5])"
array unset limits
set_max_transition [expr {0.95 * $slew_limit}] [current_design]
set over [electrical_violators $dir/reports/11_eco_fix_near.txt]
array unset limits
foreach pin $over {
    set limits($pin) $slew_limit
}
set_max_transition $slew_limit [current_design]
puts "$tag: [llength $over] pins over 95% of the slew limit or over the capacitance limit ([lrange $over 0 5])"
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

# WHOLE ROUTE
# Every signal net loses its wire, and the block is routed globally with the masking stage's settings. The clock
# nets keep their wires and lose their guides, as in the masking stage (flow/clock_wires.tcl); the stage fails if a
# resized or moved cell is on one of them.
set kept_clocks [dict get [kept_clock_nets $block {}] kept]
check_clock_net_cells $block $clock_cells_before "by the resize"
set destroyed [unroute_all_but $block $kept_clocks]
set kept_wires [detach_kept_wires $kept_clocks]
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
attach_kept_wires $kept_clocks $kept_wires
clear_kept_guides $kept_clocks
set_case_analysis 0 [get_ports scan_en]
puts "$tag: [corner_summary ${tag}_11_eco_fix_guides]"
write_db $::env(ECO_OUT)
puts "$tag 11_eco_fix: [dict size $resized] drivers resized, [llength $moved] moved; $destroyed nets unrouted and\
      routed again globally, [dict size $kept_clocks] clock nets kept with their wires"
