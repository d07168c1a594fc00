# DRIVERS RESIZED FOR SLEW ON ROUTED WIRES
# Shared by the post-route electrical fix of the base (flow/eco_fix.tcl) and the masking revision's clearing stage
# (flow/mask_clear.tcl). Sourced after flow/corners.tcl and flow/rvt.tcl, in a session that has read a routed
# database, the constraints after the tree and that database's extracted parasitics into both corners; that
# extraction is the sign-off's (the same rules and via resistances, read into both corners), so the slews read here
# are the sign-off's.
#
# slew_resize finds the pins over 95% of the slew limit, or over the capacitance limit, at either corner, with
# scan_en free. Each such net's driver is resized to the smallest stronger cell of the same function and threshold
# flavour whose worst slew on the net's extracted wire stays within 85% of the limit; the new route that follows
# differs from the extracted one, and the 95% line and the 85% aim give room for that difference. A net whose
# driver has no such cell (a flop, a macro, the strongest of its function), or that is a clock net, is named and
# left, and the timing stage and the sign-off then report its pins. With the trigger "limit" nothing is resized
# unless a pin is over the limit itself; with "near", pins over 95% suffice. The stage fails on a slew limit other
# than the libraries' 320 ps and on a report line that it cannot read.
#
# Returns a dict from each resized instance to its old and new master. The cells keep their places; the caller
# legalises them and routes their nets again.

set slew_limit 320.0

# The report lists each violating pin once, at its worst corner, as "pin limit value slack (VIOLATED)", under the
# heading "max slew" or "max capacitance". The slew limit of each pin is kept in ::slew_limits.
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
                error "slew_resize: violation before any heading in $file: $line"
            }
            lappend pins $pin
            if {$section eq "slew"} {
                set ::slew_limits($pin) $limit
            }
        } elseif {[string match "*VIOLATED*" $line]} {
            close $channel
            error "slew_resize: unparsed line in $file: $line"
        }
    }
    close $channel
    return [lsort -unique $pins]
}

# The worst slew on a net's load pins at either corner, as a ratio to the limit.
proc net_ratio {net limit} {
    set worst 0.0
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set pin [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
        if {$pin eq "" || $pin eq "NULL"} {
            error "slew_resize: pin [[$term getInst] getName]/[[$term getMTerm] getName] is not in the timing graph"
        }
        set worst [expr {max($worst, [get_property $pin slew_max] / $limit)}]
    }
    return $worst
}

# Stronger cells of the driver's function and flavour: the same base name before the drive strength, the same
# flavour suffix, larger area, not excluded from use. An empty list for a name without a drive strength.
proc stronger_masters {master} {
    global dont_use
    set name [$master getName]
    if {![regexp {^([A-Za-z0-9]+?)x([0-9p]+)(f?)_(ASAP7_75t_[A-Z]+)$} $name -> base drive suffix flavour]} {
        return {}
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

# tag names the stage in its messages, and reports/PREFIX_before.txt, _near.txt and _resized.txt are written
# under dir.
proc slew_resize {tag block dir prefix trigger} {
    global slew_limit
    if {$trigger ni {near limit}} {
        error "slew_resize: trigger $trigger is neither near nor limit"
    }
    unset_case_analysis [get_ports scan_en]
    array unset ::slew_limits
    set violators [electrical_violators $dir/reports/${prefix}_before.txt]
    foreach {pin limit} [array get ::slew_limits] {
        if {$limit != $slew_limit} {
            error "slew_resize: pin $pin has a slew limit of $limit ps, not $slew_limit"
        }
    }
    puts "$tag: [llength $violators] pins over the slew or capacitance limit on the extracted wires\
          ([lrange $violators 0 5])"
    if {$trigger eq "limit" && [llength $violators] == 0} {
        set_case_analysis 0 [get_ports scan_en]
        return {}
    }
    array unset ::slew_limits
    set_max_transition [expr {0.95 * $slew_limit}] [current_design]
    set over [electrical_violators $dir/reports/${prefix}_near.txt]
    set_max_transition $slew_limit [current_design]
    array unset ::slew_limits
    puts "$tag: [llength $over] pins over 95% of the slew limit or over the capacitance limit ([lrange $over 0 5])"

    # The nets of those pins, each with its driver.
    set nets {}
    foreach name $over {
        set term [$block findITerm $name]
        if {$term eq "NULL"} {
            # A port: its buffer is the port's, and the sign-off's port rule keeps it.
            puts "$tag: $name is not an instance pin, left"
            continue
        }
        set net [$term getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            puts "$tag: net [$net getName] of pin $name has no driving instance pin, left"
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            puts "$tag: net [$net getName] of pin $name is a clock net, left"
            continue
        }
        dict set nets [$net getName] [[$driver getInst] getName]
    }

    set resized {}
    dict for {net_name inst_name} $nets {
        set net [$block findNet $net_name]
        set inst [$block findInst $inst_name]
        set original [[$inst getMaster] getName]
        set ratio [net_ratio $net $slew_limit]
        set chosen ""
        set candidates [stronger_masters [$inst getMaster]]
        foreach candidate $candidates {
            replace_cell [sta::find_instance $inst_name] [lindex [get_lib_cells */$candidate] 0]
            set ratio [net_ratio $net $slew_limit]
            if {$ratio <= 0.85} {
                set chosen $candidate
                break
            }
        }
        if {$chosen eq "" && [llength $candidates] > 0} {
            # The strongest cell, if it brings the net under the limit at least.
            set chosen [lindex $candidates end]
            if {$ratio > 1.0} {
                replace_cell [sta::find_instance $inst_name] [lindex [get_lib_cells */$original] 0]
                set chosen ""
            }
        }
        if {$chosen eq ""} {
            puts [format "%s: no stronger cell of the function of %s (%s) brings net %s under the limit, left" \
                      $tag $inst_name $original $net_name]
            continue
        }
        dict set resized $inst_name [list $original $chosen]
        puts [format "%s: %s %s -> %s on net %s, worst ratio to the limit %.3f on the extracted wire" \
                  $tag $inst_name $original $chosen $net_name $ratio]
    }
    set still [electrical_violators $dir/reports/${prefix}_resized.txt]
    array unset ::slew_limits
    puts "$tag: [dict size $resized] drivers resized; [llength $still] pins over a limit on the extracted wires\
          after it ([lrange $still 0 4])"
    set_case_analysis 0 [get_ports scan_en]
    return $resized
}
