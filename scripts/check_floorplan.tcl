set db_file build/flow/4_global_place.odb
if {[info exists ::env(CHECK_DB)]} {
    set db_file $::env(CHECK_DB)
}
read_db $db_file

# On the routed database the start figures (utilization, channel density limits) are only reported.
set final [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {ok item detail} {
    global failures
    if {$ok} {
        puts "check_floorplan: pass $item: $detail"
    } else {
        puts "check_floorplan: FAIL $item: $detail"
        incr failures
    }
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc polygon_points {polygon} {
    set points [$polygon getPoints]
    set found {}
    for {set i 0} {$i < [$points size]} {incr i} {
        set point [$points get $i]
        lappend found [list [microns [$point getX]] [microns [$point getY]]]
    }
    return [lsort -unique $found]
}

proc polygon_area {polygon} {
    global dbu
    set points [$polygon getPoints]
    set twice 0.0
    set count [$points size]
    for {set i 0} {$i < $count} {incr i} {
        set a [$points get $i]
        set b [$points get [expr {($i + 1) % $count}]]
        set twice [expr {$twice + double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY]}]
    }
    return [expr {abs($twice) / 2 / $dbu / $dbu}]
}

# Closed boxes meet when they share any point, so a pin on a notch edge counts.
proc touches {box x0 y0 x1 y1} {
    expr {[microns [$box xMax]] >= $x0 && [microns [$box xMin]] <= $x1 &&
          [microns [$box yMax]] >= $y0 && [microns [$box yMin]] <= $y1}
}

# OUTLINE
# The die is the bounding box with its northeast quarter ceded.
set die [$block getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set half_width [expr {$width / 2}]
set half_height [expr {$height / 2}]
set expected [lsort [list {0.0 0.0} [list $width 0.0] [list $width $half_height] [list $half_width $half_height] \
                         [list $half_width $height] [list 0.0 $height]]]
set outline [polygon_points [$block getDieAreaPolygon]]
set same [expr {[llength $outline] == 6}]
foreach point $outline reference $expected {
    if {abs([lindex $point 0] - [lindex $reference 0]) > 0.001 || abs([lindex $point 1] - [lindex $reference 1]) > 0.001} {
        set same 0
    }
}
result $same outline [format "die %.3f x %.3f um, vertices %s" $width $height $outline]

# UTILIZATION
# Standard cells after the scan swap, taps included, and macros over the L's core, at the start of placement.
set cell_area 0.0
set macro_area 0.0
set counts {L 0 SL 0 R 0}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour] && ![string match TAPCELL* [$master getName]]} {
        dict incr counts $flavour
    }
}
set core_area [polygon_area [$block getCoreAreaPolygon]]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
result [expr {$final || abs($utilization - 52) <= 1.0}] utilization \
    [format "%.2f%% (cells %.1f, macros %.1f, L core %.1f um2), %s" $utilization $cell_area $macro_area $core_area \
         [expr {$final ? "routed, fill and decap left out" : "target 52 +- 1 at the start of placement"}]]

# NOTCH
# No row, fixed cell, pin or strap in the ceded quarter or on its edges. Placed cells are left to the legality check,
# since global placement may overlap the blockage before legalisation.
set margin [microns [[$block getCoreArea] xMin]]
set in_notch {}
foreach row [$block getRows] {
    if {[touches [$row getBBox] [expr {$half_width - $margin + 0.001}] [expr {$half_height - $margin + 0.001}] $width $height]} {
        lappend in_notch "row [$row getName]"
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && [touches [$inst getBBox] [expr {$half_width + 0.001}] [expr {$half_height + 0.001}] $width $height]} {
        lappend in_notch "cell [$inst getName]"
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[touches $box $half_width $half_height $width $height]} {
                lappend in_notch "pin [$bterm getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[touches $box [expr {$half_width + 0.001}] [expr {$half_height + 0.001}] $width $height]} {
                lappend in_notch "strap on [$net getName]"
                break
            }
        }
    }
}
result [expr {![llength $in_notch]}] notch "[llength $in_notch] objects [lrange $in_notch 0 4]"

# MACROS
# Snapshot RAMs in the southeast quadrant, west column mirrored and east column unmirrored. Candidate banks in a
# row at the bottom of the northwest quadrant, even banks mirrored and odd banks unmirrored, in index order.
set misplaced {}
set bank_x {}
set ram_count 0
set bank_count 0
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    set orientation [$inst getOrient]
    regexp {(\d+)} $name -> index
    if {$master eq "fakeram7_64x256"} {
        incr ram_count
        set west [expr {($x0 + $x1) / 2 < 0.75 * $width}]
        set want [expr {$west ? "MY" : "R0"}]
        if {$x0 < $half_width || $y1 > $half_height || $orientation ne $want} {
            lappend misplaced "$name at ($x0, $y0) $orientation, wanted $want in the southeast quadrant"
        }
    } elseif {$master eq "fakeregfile_64x64"} {
        incr bank_count
        set want [expr {$index % 2 ? "R0" : "MY"}]
        if {$x1 > $half_width || abs($y0 - $half_height) > 2.0 || $orientation ne $want} {
            lappend misplaced "$name at ($x0, $y0) $orientation, wanted $want at the bottom of the northwest quadrant"
        }
        lappend bank_x [list $index $x0]
    }
}
set order [lmap entry [lsort -real -index 1 $bank_x] {lindex $entry 0}]
if {$order ne [lsort -integer $order]} {
    lappend misplaced "banks from west to east are $order"
}
result [expr {$ram_count == 4 && $bank_count == 8 && ![llength $misplaced]}] macros \
    "$ram_count snapshot RAMs, $bank_count banks; [join $misplaced {; }]"

# KEEP-OUTS
# No row comes within a micron of a macro, and each bank pair channel has its 60% density limit.
set near {}
foreach inst $macros {
    set box [$inst getBBox]
    foreach row [$block getRows] {
        if {[touches [$row getBBox] [expr {[microns [$box xMin]] - 1.0}] [expr {[microns [$box yMin]] - 1.0}] \
                 [expr {[microns [$box xMax]] + 1.0}] [expr {[microns [$box yMax]] + 1.0}]]} {
            lappend near "[$row getName] by [$inst getName]"
        }
    }
}
set limited 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] <= 60} {
        incr limited
    }
}
result [expr {![llength $near] && ($final || $limited >= 4)}] keep-outs \
    "[llength $near] rows inside a macro halo [lrange $near 0 2], $limited channels limited to 60%"

# PINS
# Each interface on its edge segment, core_clk within a tenth of the width from the middle of the south edge.
set rules {
    nb_*       west  upper
    ms_*       west  lower
    sym_*      east  lower
    res_*      south lower
    h*         south lower
    core_*     south lower
    scan_*     north upper
}
set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
    set edge ""
    if {$x < 0.5} { set edge west } elseif {$x > $width - 0.5} { set edge east } elseif {$y < 0.5} { set edge south } elseif {$y > $height - 0.5} { set edge north }
    set leg [expr {$y > $half_height ? "upper" : "lower"}]
    if {$edge eq "north" && $x > $half_width} {
        set leg notch
    }
    set matched 0
    foreach {pattern want_edge want_leg} $rules {
        if {[string match $pattern $name]} {
            set matched 1
            if {$edge ne $want_edge || $leg ne $want_leg} {
                lappend wrong "$name on $edge/$leg"
            }
            break
        }
    }
    if {!$matched && [lsearch {VDD VSS} $name] < 0} {
        lappend wrong "$name has no rule"
    }
    if {$name eq "core_clk" && abs($x - $half_width) > 0.1 * $width} {
        lappend wrong "core_clk at x = $x"
    }
}
result [expr {![llength $wrong]}] pins "[llength $wrong] misplaced [lrange $wrong 0 5]"

# ROUTING LAYERS
# The flow routes signals up to M7, and only the supplies have shapes on M8 and M9.
set settings [open flow/setup.tcl]
set text [read $settings]
close $settings
set layers_ok [regexp {set_routing_layers -signal M\d-M(\d) -clock M\d-M(\d)} $text -> signal_top clock_top]
set layers_ok [expr {$layers_ok && $signal_top <= 7 && $clock_top <= 7}]
set upper_signal {}
set upper_supply {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in {M8 M9}} {
                if {$supply} {
                    dict set upper_supply [$net getName] [$layer getName] 1
                } else {
                    lappend upper_signal [$net getName]
                }
            }
        }
    }
    if {!$supply && [$net getWire] ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getName] in {M8 M9}} {
                lappend upper_signal [$net getName]
                break
            }
        }
    }
}
set meshes [expr {[dict exists $upper_supply VDD M8] && [dict exists $upper_supply VDD M9] &&
                  [dict exists $upper_supply VSS M8] && [dict exists $upper_supply VSS M9]}]
result [expr {$layers_ok && $meshes && ![llength $upper_signal]}] layers \
    "signals to M[expr {$layers_ok ? $signal_top : "?"}], M8/M9 mesh on both supplies: $meshes, signal nets on M8/M9: [llength $upper_signal]"

# THRESHOLD VOLTAGES
set logic [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
set slvt_share [expr {100.0 * [dict get $counts SL] / max(1, $logic)}]
result [expr {$slvt_share <= 28.0}] vt [format "SLVT %.1f%% of %d cells (LVT %d, RVT %d), limit 28%%" $slvt_share $logic \
                                            [dict get $counts L] [dict get $counts R]]

# SCAN
# Every flop is a scan flop, the chains' lockup latches aside, and every SE pin hangs on scan_en through buffers only.
proc enable_source {net} {
    global source_of
    if {[info exists source_of($net)]} {
        return $source_of($net)
    }
    set found ""
    foreach bterm [$net getBTerms] {
        set found [$bterm getName]
    }
    if {$found eq ""} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set found [enable_source [[[$iterm getInst] findITerm A] getNet]]
            }
        }
    }
    set source_of($net) $found
    return $found
}

set plain {}
set stray {}
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match SDFH* $master_name] || [string match ICG* $master_name]} {
        incr scan_flops [string match SDFH* $master_name]
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL" || [enable_source $net] ne "scan_en"} {
            lappend stray [$inst getName]
        }
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match scan_lockup* [$inst getName]]} {
        lappend plain "[$inst getName] ($master_name)"
    }
}
result [expr {![llength $plain] && ![llength $stray]}] scan \
    "$scan_flops scan flops, [llength $plain] plain flops [lrange $plain 0 2], [llength $stray] SE pins off scan_en [lrange $stray 0 2]"

# CHAINS
# Each scan_in reaches its scan_out through SI pins, buffers and the lockup latch. The chains are within one flop of
# each other, hold every scan flop outside the synchronisers, and none ends on a synchroniser's first stage.
proc next_on_chain {net} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && ![string match *_sync* [$inst getName]]} {
            return [list flop $inst]
        }
        if {$pin eq "A" && [string match BUF* $master] || $pin eq "D" && [string match DLL* $master]} {
            set output [expr {[string match DLL* $master] ? "Q" : "Y"}]
            set found [next_on_chain [[$inst findITerm $output] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

set lengths {}
set chained {}
set chain_faults {}
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        set bterm [$block findBTerm "scan_in\\\[$chain\\\]"]
    }
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    while {[set step [next_on_chain $net]] ne "" && [lindex $step 0] eq "flop" && $length <= $scan_flops} {
        set last [lindex $step 1]
        dict set chained [$last getName] 1
        incr length
        set net [[$last findITerm QN] getNet]
    }
    if {$step eq "" || [string map {\\ {}} [lindex $step 1]] ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain stops after $length flops"
    }
    if {$last ne "" && [string match *sync_stage* [$last getName]]} {
        lappend chain_faults "chain $chain ends on [$last getName]"
    }
    lappend lengths $length
}
set unchained 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match *_sync* [$inst getName]] &&
        ![dict exists $chained [$inst getName]]} {
        incr unchained
    }
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
result [expr {![llength $chain_faults] && $spread <= 1 && !$unchained}] chains \
    "lengths $lengths, $unchained scan flops off the chains [lrange $chain_faults 0 3]"

if {$failures} {
    error "check_floorplan: $failures checks failed on $db_file"
}
puts "check_floorplan: all checks pass on $db_file"
