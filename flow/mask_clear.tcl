# CLEARING THE KEPT CLOCK WIRES: A SCRIPTED ECO ON THE REVISION'S ROUTED DATABASE
# The masking revision keeps the base's clock wires (flow/clock_wires.tcl), and its detailed route sees them as
# special nets (flow/clock_special.tcl). A cell that the revision added may still sit under a kept clock wire so
# that the router cannot reach its pin without touching the wire: in run r27m one marker stayed from the router's
# fifth iteration to its last, an M2 short between the kept leaf clknet_leaf_6_u_cdf\/u_snap3\/capture_clk and the
# output net of hold buffer u_cdf/u_snap3/hold18476, which the masking stage's repair had placed where that leaf
# crosses the cell on M2 at two tracks and on M3 beside it.
#
# A cell's own layout can also touch a kept clock wire, which no route can mend and the router does not report: in
# r27m the new flop u_regs/ref_mask[3] was placed where its SE pin's M2 bar, inside the cell, lies on a kept M2
# segment of clknet_leaf_565, and the sign-off's lvs found the short (as in r26m, on the same bar).
#
# This stage reads the router's last marker report. Each marker must be between a kept clock net and a signal net;
# any other marker fails the stage, which has no remedy for it. It also finds every cell off the kept clock nets
# whose pins or obstructions on M1, V1 or M2 come nearer a kept clock shape on the same layer than the layer's
# spacing. Those cells, and the signal net's cells under each marker that are on no kept clock net (a cell on a kept
# wire stays under it), move to the nearest free place in their row or a row near it whose box comes no nearer than
# the layer's spacing to a kept clock shape on M1 or M2 or a via between them. Their nets get guides from an
# incremental global route, every net but the kept clock nets loses its wire (EVERY SIGNAL NET FROM ITS GUIDES,
# below), and the block is routed in detail again from the guides with the kept clock nets as special nets, as in
# flow/eco_route.tcl. The stage fails if the router leaves a marker or a cell still comes within
# spacing of a kept clock shape. With nothing to clear it writes its input unchanged and copies the route's SPEF
# file.
#
# The same stage is the revision's post-route electrical fix. The route among the kept clock wires can lengthen a
# net that the revision did not touch (run r29m: u_nbr_scan/_11590_, driven by an SLVT BUFx2 with ten loads, at
# 341.6 ps of slew at SS against the limit of 320 ps, where a threshold swap cannot help). So the stage also reads
# the route's SPEF file, and the drivers of pins over 95% of the slew limit, or over the capacitance limit, are
# resized (flow/slew_resize.tcl) and placed as the moved cells are, before every signal net is routed again. With
# ECO_SLEW_TRIGGER=limit it resizes only if a pin is over the limit itself: so it runs a second time on the timing
# stage's database (flow/mask.mk), with no marker report, and takes its input unless a pin is still over a limit.
#
# Environment: ECO_TAG (mask), ECO_IN (the routed database of flow/eco_route.tcl), ECO_DRC (its marker report, or
# empty for none), ECO_SPEF_IN (its SPEF file), ECO_OUT (the database), ECO_SPEF (the SPEF file written), ECO_DIR
# (the folder for reports), ECO_SLEW_TRIGGER (near, the default, or limit).
source flow/corners.tcl
source flow/rvt.tcl
source flow/slew_resize.tcl
foreach name {ECO_TAG ECO_IN ECO_DRC ECO_SPEF_IN ECO_OUT ECO_SPEF ECO_DIR} {
    if {![info exists ::env($name)]} {
        error "mask_clear: $name is not set"
    }
}
set tag $::env(ECO_TAG)
set dir $::env(ECO_DIR)
set trigger [expr {[info exists ::env(ECO_SLEW_TRIGGER)] ? $::env(ECO_SLEW_TRIGGER) : "near"}]
file mkdir $dir/reports
read_stage $::env(ECO_IN)
read_rvt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/clock_wires.tcl
source flow/clock_special.tcl
source flow/pin_access.tcl

# MARKERS
# Each marker of the router's report is three lines: its type, its sources (net:NAME, or another kind of object)
# and its box in um with its layer. A line of another form fails the stage.
proc read_markers {path} {
    set markers {}
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set marker {}
    foreach line $lines {
        if {[string trim $line] eq ""} continue
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            set marker [dict create type $type]
        } elseif {[regexp {^\s*srcs: (.*)$} $line -> srcs]} {
            dict set marker srcs $srcs
        } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                       $line -> x1 y1 x2 y2 layer]} {
            dict set marker box [list $x1 $y1 $x2 $y2]
            dict set marker layer $layer
            if {![dict exists $marker type] || ![dict exists $marker srcs]} {
                error "mask_clear: a box without a type or sources in $path"
            }
            lappend markers $marker
            set marker {}
        } else {
            error "mask_clear: line not understood in $path: $line"
        }
    }
    if {[llength $marker]} {
        error "mask_clear: a marker without a box at the end of $path"
    }
    return $markers
}

if {$::env(ECO_DRC) eq ""} {
    set markers {}
    puts "$tag: no marker report given"
} else {
    if {![file exists $::env(ECO_DRC)]} {
        error "mask_clear: no marker report $::env(ECO_DRC)"
    }
    set markers [read_markers $::env(ECO_DRC)]
    puts "$tag: [llength $markers] router markers in $::env(ECO_DRC)"
}

# The kept clock nets are the clock nets with a wire and no guide (flow/eco_route.tcl).
# A cell on a kept clock net stays under its wire; a cell on a leaf that was routed again may move with it.
set kept {}
set on_kept {}
dict for {name net} [clock_nets $block] {
    if {[$net getWire] ne "NULL" && [llength [$net getGuides]] == 0} {
        dict set kept $name $net
        foreach term [$net getITerms] {
            dict set on_kept [[$term getInst] getName] 1
        }
    }
}

proc box_overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

set movers {}
foreach marker $markers {
    set clock ""
    set signals {}
    # Split on white space, not read as a Tcl list, which would take the backslashes out of escaped names.
    foreach src [regexp -all -inline {\S+} [dict get $marker srcs]] {
        if {![regexp {^net:(.+)$} $src -> name]} {
            error "mask_clear: marker [dict get $marker type] at [dict get $marker box] has source $src, not a net"
        }
        if {[dict exists $kept $name]} {
            set clock $name
        } else {
            lappend signals $name
        }
    }
    if {$clock eq "" || [llength $signals] != 1} {
        error "mask_clear: marker [dict get $marker type] at [dict get $marker box] on [dict get $marker layer]\
               is not between a kept clock net and a signal net ([dict get $marker srcs])"
    }
    set net [$block findNet [lindex $signals 0]]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        error "mask_clear: marker at [dict get $marker box]: [lindex $signals 0] is not a signal net"
    }
    set box {}
    foreach value [dict get $marker box] {
        lappend box [expr {round($value * $dbu)}]
    }
    set found {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[dict exists $on_kept [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
        set bbox [$inst getBBox]
        if {[box_overlaps $box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]]} {
            lappend found [$inst getName]
            dict set movers [$inst getName] $clock
        }
    }
    if {![llength $found]} {
        error "mask_clear: marker at [dict get $marker box] between $clock and [$net getName] has no cell of the\
               signal net under it that is off the kept clock nets"
    }
    puts "$tag: marker [dict get $marker type] on [dict get $marker layer] at [dict get $marker box] um between\
          $clock and [$net getName]: moving [join $found {, }]"
}

# CELLS ON KEPT CLOCK SHAPES
# The kept clock shapes on M1, V1 and M2 (segments, patches and each via's boxes), in bins of 2 um.
set bin [expr {2 * $dbu}]
set near_layers {M1 V1 M2}
proc bin_keys {layer x1 y1 x2 y2} {
    global bin
    set keys {}
    for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
        for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
            lappend keys $layer,$i,$j
        }
    }
    return $keys
}
proc clock_shape_bins {kept} {
    global near_layers
    set bins {}
    dict for {name net} $kept {
        foreach shape [wire_shapes [$net getWire]] {
            set args [lassign $shape kind]
            set boxes {}
            if {$kind eq "rect"} {
                lassign $args layer x1 y1 x2 y2
                lappend boxes [list [$layer getName] $x1 $y1 $x2 $y2]
            } else {
                lassign $args via x y
                foreach box [$via getBoxes] {
                    lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] \
                                       [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
            foreach box $boxes {
                if {[lindex $box 0] ni $near_layers} continue
                foreach key [bin_keys {*}$box] {
                    dict lappend bins $key [list {*}[lrange $box 1 end] $name]
                }
            }
        }
    }
    return $bins
}

# A master's signal pin and obstruction boxes on those layers, in its own coordinates.
proc master_boxes {master} {
    global near_layers
    set boxes {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $near_layers} {
                    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $near_layers} {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# The box in the block of a master box, for the row orientations that the placer uses.
proc place_box {inst box} {
    lassign $box layer x1 y1 x2 y2
    lassign [$inst getLocation] ox oy
    set master [$inst getMaster]
    set w [$master getWidth]
    set h [$master getHeight]
    switch [$inst getOrient] {
        R0 { return [list $layer [expr {$ox + $x1}] [expr {$oy + $y1}] [expr {$ox + $x2}] [expr {$oy + $y2}]] }
        MX { return [list $layer [expr {$ox + $x1}] [expr {$oy + $h - $y2}] [expr {$ox + $x2}] [expr {$oy + $h - $y1}]] }
        MY { return [list $layer [expr {$ox + $w - $x2}] [expr {$oy + $y1}] [expr {$ox + $w - $x1}] [expr {$oy + $y2}]] }
        R180 { return [list $layer [expr {$ox + $w - $x2}] [expr {$oy + $h - $y2}] [expr {$ox + $w - $x1}] [expr {$oy + $h - $y1}]] }
        default { error "mask_clear: [$inst getName] has orientation [$inst getOrient]" }
    }
}

# Returns a dict from each cell off the kept clock nets that comes within a layer's spacing of a kept clock shape
# to the clock net and a description of its first such place.
proc cell_conflicts {block kept bins} {
    global on_kept
    set spacing {}
    foreach layer {M1 V1 M2} {
        dict set spacing $layer [[[[ord::get_db] getTech] findLayer $layer] getSpacing]
    }
    set masters {}
    set found {}
    foreach inst [$block getInsts] {
        if {[dict exists $on_kept [$inst getName]]} continue
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        if {![dict exists $masters [$master getName]]} {
            dict set masters [$master getName] [master_boxes $master]
        }
        foreach box [dict get $masters [$master getName]] {
            lassign [place_box $inst $box] layer x1 y1 x2 y2
            set gap [dict get $spacing $layer]
            set near [list [expr {$x1 - $gap}] [expr {$y1 - $gap}] [expr {$x2 + $gap}] [expr {$y2 + $gap}]]
            foreach key [bin_keys $layer {*}$near] {
                if {![dict exists $bins $key]} continue
                foreach shape [dict get $bins $key] {
                    if {[box_overlaps $near [lrange $shape 0 3]]} {
                        dict set found [$inst getName] [list [lindex $shape 4] "$layer $x1 $y1 $x2 $y2 within\
                            [format %.3f [expr {double($gap) / [$block getDbUnitsPerMicron]}]] um of\
                            [lindex $shape 4] [lrange $shape 0 3]"]
                        break
                    }
                }
                if {[dict exists $found [$inst getName]]} break
            }
            if {[dict exists $found [$inst getName]]} break
        }
    }
    return $found
}

set bins [clock_shape_bins $kept]
set conflicts [cell_conflicts $block $kept $bins]
dict for {name conflict} $conflicts {
    lassign $conflict clock where
    puts "$tag: $name has a pin or obstruction on $where: moving it"
    if {![dict exists $movers $name]} {
        dict set movers $name $clock
    }
}
puts "$tag: [dict size $conflicts] cells off the kept clock nets come within spacing of a kept clock shape"

# DRIVERS OVER THE SLEW LIMIT, on the route's extracted wires (flow/slew_resize.tcl). A resized cell on a kept
# clock net would change the frozen tree: the stage fails on one.
read_constraints_after_tree
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF_IN)
}
set resized [slew_resize $tag $block $dir 11_eco_clear_slew $trigger]
dict for {name masters} $resized {
    if {[dict exists $on_kept $name]} {
        error "mask_clear: resized cell $name is on a kept clock net"
    }
    if {![dict exists $movers $name]} {
        dict set movers $name ""
    }
}

if {![dict size $movers]} {
    file copy -force $::env(ECO_IN) $::env(ECO_OUT)
    file copy -force $::env(ECO_SPEF_IN) $::env(ECO_SPEF)
    puts "$tag 11_eco_clear: nothing to clear, database and SPEF file copied unchanged"
    exit
}

# NEW PLACES
# The kept clock shapes on M1 and M2 and the vias between them, as boxes grown by the larger of the two layers'
# spacings, for the cells' neighbourhoods.
proc clock_boxes {kept window gap} {
    set boxes {}
    dict for {name net} $kept {
        foreach shape [wire_shapes [$net getWire]] {
            set args [lassign $shape kind]
            if {$kind eq "rect"} {
                lassign $args layer x1 y1 x2 y2
                if {[$layer getName] ni {M1 M2}} continue
                set box [list $x1 $y1 $x2 $y2]
            } else {
                lassign $args via x y
                if {[[$via getBottomLayer] getName] ne "M1"} continue
                set bbox [$via getBBox]
                set box [list [expr {$x + [$bbox xMin]}] [expr {$y + [$bbox yMin]}] \
                              [expr {$x + [$bbox xMax]}] [expr {$y + [$bbox yMax]}]]
            }
            lassign $box x1 y1 x2 y2
            set box [list [expr {$x1 - $gap}] [expr {$y1 - $gap}] [expr {$x2 + $gap}] [expr {$y2 + $gap}]]
            if {[box_overlaps $box $window]} {
                lappend boxes $box
            }
        }
    }
    return $boxes
}

# The fill goes, so that the cells find room; it comes back after the route.
remove_fillers
global_route -start_incremental
set reach [expr {10 * $dbu}]
set tech [[ord::get_db] getTech]
set gap [expr {max([[$tech findLayer M1] getSpacing], [[$tech findLayer M2] getSpacing])}]
set moved {}
dict for {name clock} $movers {
    set inst [$block findInst $name]
    set bbox [$inst getBBox]
    set width [expr {[$bbox xMax] - [$bbox xMin]}]
    set height [expr {[$bbox yMax] - [$bbox yMin]}]
    lassign [$inst getLocation] x0 y0
    set window [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x0 + $width + $reach}] \
                     [expr {$y0 + $height + $reach}]]
    set others {}
    foreach other [$block getInsts] {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        set obox [list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]]
        if {[box_overlaps $obox $window]} {
            lappend others $obox
        }
    }
    foreach blockage [$block getBlockages] {
        set bbox [$blockage getBBox]
        set obox [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        if {[box_overlaps $obox $window]} {
            lappend others $obox
        }
    }
    set clocks [clock_boxes $kept $window $gap]
    set candidates {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] rx ry
        if {abs($ry - $y0) > $reach} continue
        set rbox [$row getBBox]
        set site [$row getSpacing]
        set first [expr {max(0, ($x0 - $reach - $rx) / $site)}]
        for {set x [expr {$rx + $first * $site}]} {$x + $width <= [$rbox xMax] && $x <= $x0 + $reach} {incr x $site} {
            lappend candidates [list [expr {abs($x - $x0) + abs($ry - $y0)}] $x $ry [$row getOrient] \
                                    [expr {[$row getSite] eq [[$inst getMaster] getSite]}]]
        }
    }
    set place {}
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance x y orient same_site
        if {!$same_site} continue
        set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
        set free 1
        foreach obox [concat $others $clocks] {
            if {[box_overlaps $box $obox]} {
                set free 0
                break
            }
        }
        if {$free} {
            set place [list $x $y $orient]
            break
        }
    }
    if {![llength $place]} {
        error "mask_clear: no free place clear of kept clock wires within 10 um of $name"
    }
    lassign $place x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    lappend moved $name
    set reason [expr {$clock eq "" ? "resized" : "clear of $clock"}]
    puts "$tag: $name moved from $x0 $y0 to $x $y $orient ($reason; clear of every kept clock shape on M1 and M2\
          by [format %.3f [expr {double($gap) / $dbu}]] um)"
}
check_placement -verbose

# The moved cells' nets lose their wires and get guides from the incremental global route.
set rerouted {}
foreach name $moved {
    foreach term [[$block findInst $name] getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[dict exists $kept [$net getName]]} {
            error "mask_clear: moved cell $name is on kept clock net [$net getName]"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set rerouted [$net getName] 1
    }
}
global_route -end_incremental
puts "$tag: [dict size $rerouted] nets of the moved cells unrouted and routed again globally: [dict keys $rerouted]"

# EVERY SIGNAL NET FROM ITS GUIDES
# The detailed router does not route reliably around the wires it is given: a router worker finds the pins of a net
# that has wires through the ends of those wires inside its window, and keeps only the pin's access points inside
# the window, so a wire that crosses the window's edge over a pin whose access points all lie beyond that edge stops
# the route on DRT-1231 (read in the router's source, and met on the first iteration's window edges in run r29m).
# So, as in flow/eco_route.tcl, every net but the kept clock nets loses its wire and is routed from its guides,
# which the route left in the database and the incremental global route renewed for the moved cells' nets. The
# stage fails if such a net has no guide.
set unguided {}
set unrouted_count 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $kept [$net getName]]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted_count
    }
}
if {[llength $unguided] > 0} {
    error "mask_clear: [llength $unguided] nets without a guide, such as [lrange $unguided 0 4]"
}
puts "$tag: $unrouted_count signal nets unrouted, to be routed in detail from their guides"

# DETAILED ROUTE, as in flow/eco_route.tcl: stored pin access cleared, kept clock nets as special nets.
set cleared [clear_pin_access $block]
puts "$tag: stored pin access cleared on $cleared instances"
set originals [special_copies $kept]
puts "$tag: [dict size $originals] kept clock wires given to the router as special nets ($::clock_special_shapes shapes)"
set route_start [clock seconds]
detailed_route -output_drc $dir/reports/11_eco_clear_drc.rpt -verbose 1
puts "$tag: routed in detail in [expr {[clock seconds] - $route_start}] s"
restore_originals $kept $originals
puts "$tag: [dict size $originals] kept clock wires put back"

set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}

# FILL, with the flavours of flow/eco_route.tcl.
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

set left [expr {[file exists $dir/reports/11_eco_clear_drc.rpt] ?
                [llength [read_markers $dir/reports/11_eco_clear_drc.rpt]] : 0}]
set near [cell_conflicts $block $kept $bins]
dict for {name conflict} $near {
    puts "$tag: after the route $name still has a pin or obstruction on [lindex $conflict 1]"
}
puts "$tag 11_eco_clear: [dict size $resized] drivers resized, [llength $moved] cells moved, $left router markers left, [llength $unrouted] nets with two\
      or more pins have no wires, [dict size $near] cells within spacing of a kept clock shape"

# PARASITICS, after the database is written (flow/eco_route.tcl).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
puts "$tag: parasitics written to $::env(ECO_SPEF)"
if {$left > 0 || [llength $unrouted] > 0 || [dict size $near] > 0} {
    error "$tag: $left router markers left, [llength $unrouted] nets unrouted and [dict size $near] cells within\
           spacing of a kept clock shape after the clearing route"
}
