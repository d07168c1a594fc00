set db_file build/flow/final/mvr.odb
if {[info exists ::env(CHECK_DB)]} {
    set db_file $::env(CHECK_DB)
}
set views build/views
if {[info exists ::env(VIEWS_DIR)]} {
    set views $::env(VIEWS_DIR)
}
set corners {SS FF}
set extraction_corners {SS TT FF}
set modes {func shift}
set problems {}

proc problem {text} {
    global problems
    lappend problems $text
    if {[llength $problems] <= 20} {
        puts "check_views: $text"
    }
}

proc finish {summary} {
    global problems
    if {[llength $problems]} {
        puts "check_views: FAIL ([llength $problems] found); $summary"
        exit 1
    }
    puts "check_views: pass $summary"
    exit 0
}

# FILES
if {![file exists $db_file]} {
    problem "missing $db_file"
    finish "no database"
}
read_db $db_file
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]

set lef $views/$design.lef
if {[info exists ::env(CHECK_LEF)]} {
    set lef $::env(CHECK_LEF)
}
set libs [lmap corner $corners {string cat $views/${design}_$corner.lib}]
if {[info exists ::env(CHECK_LIBS)]} {
    set libs $::env(CHECK_LIBS)
}
set files [concat $lef $libs $views/$design.gds $views/$design.v $views/${design}_pg.v \
               [lmap corner $extraction_corners {string cat $views/${design}_$corner.spef}] \
               [lmap mode $modes {string cat $views/${design}_$mode.sdc}]]
foreach file $files {
    if {![file exists $file] || [file size $file] == 0} {
        problem "missing $file"
    }
}
if {[llength $problems]} {
    finish "[llength $problems] of [llength $files] view files missing"
}

# OUTLINE EDGES
# Each edge of the die polygon is named by the way it faces and its place, such as "east x=21.6".
set points {}
set polygon [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$polygon size]} {incr i} {
    lappend points [list [[$polygon get $i] getX] [[$polygon get $i] getY]]
}
set twice_area 0
foreach a $points b [concat [lrange $points 1 end] [lrange $points 0 0]] {
    set twice_area [expr {$twice_area + [lindex $a 0] * [lindex $b 1] - [lindex $b 0] * [lindex $a 1]}]
}
set edges {}
foreach a $points b [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $a ax ay
    lassign $b bx by
    if {$ax == $bx && $ay != $by} {
        set facing [expr {($by > $ay) == ($twice_area > 0) ? "east" : "west"}]
        lappend edges [list "$facing x=[expr {double($ax) / $dbu}]" $ax [expr {min($ay, $by)}] $ax [expr {max($ay, $by)}]]
    } elseif {$ay == $by && $ax != $bx} {
        set facing [expr {($bx > $ax) == ($twice_area > 0) ? "south" : "north"}]
        lappend edges [list "$facing y=[expr {double($ay) / $dbu}]" [expr {min($ax, $bx)}] $ay [expr {max($ax, $bx)}] $ay]
    }
}

# Edges that a pin's shapes touch, or "inside".
proc sides {boxes} {
    global edges
    set found {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        foreach edge $edges {
            lassign $edge name ex0 ey0 ex1 ey1
            if {$x0 <= $ex1 && $x1 >= $ex0 && $y0 <= $ey1 && $y1 >= $ey0} {
                lappend found $name
            }
        }
    }
    if {![llength $found]} {
        return inside
    }
    return [join [lsort -unique $found] " and "]
}

# DATABASE PORTS
set ports {}
foreach bterm [$block getBTerms] {
    set boxes {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict set ports [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [sides $boxes]]
}

# ABSTRACT
read_lef $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    problem "$lef has no macro $design"
    finish "no abstract"
}
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    problem "abstract size [expr {double([$master getWidth]) / $dbu}] x [expr {double([$master getHeight]) / $dbu}]\
        against the die's [expr {double([$die dx]) / $dbu}] x [expr {double([$die dy]) / $dbu}]"
}
set abstract_pins {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    dict set abstract_pins $name 1
    set boxes {}
    foreach pin [$mterm getMPins] {
        foreach box [$pin getGeometry] {
            lappend boxes [list [expr {[$box xMin] + [$die xMin]}] [expr {[$box yMin] + [$die yMin]}] \
                               [expr {[$box xMax] + [$die xMin]}] [expr {[$box yMax] + [$die yMin]}]]
        }
    }
    if {![dict exists $ports $name]} {
        problem "abstract pin $name is no port of $design"
        continue
    }
    lassign [dict get $ports $name] direction use side
    if {[$mterm getIoType] ne $direction} {
        problem "abstract pin $name is [$mterm getIoType], the port $direction"
    }
    if {[$mterm getSigType] ne $use} {
        problem "abstract pin $name is used as [$mterm getSigType], the port as $use"
    }
    # Supply pins sit under the bumps, away from the edges, where the database has whole straps.
    if {$use ni {POWER GROUND} && [sides $boxes] ne $side} {
        problem "abstract pin $name lies on [sides $boxes], the port on $side"
    }
}
foreach name [dict keys $ports] {
    if {![dict exists $abstract_pins $name]} {
        problem "port $name has no abstract pin"
    }
}

# Every obstruction lies within the outline: no edge passes through it and its middle is inside.
proc inside_outline {x0 y0 x1 y1} {
    global edges
    foreach edge $edges {
        lassign $edge name ex0 ey0 ex1 ey1
        if {$ex0 == $ex1 && $x0 < $ex0 && $ex0 < $x1 && $y0 < $ey1 && $ey0 < $y1} { return 0 }
        if {$ey0 == $ey1 && $y0 < $ey0 && $ey0 < $y1 && $x0 < $ex1 && $ex0 < $x1} { return 0 }
    }
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set crossings 0
    foreach edge $edges {
        lassign $edge name ex0 ey0 ex1 ey1
        if {$ex0 == $ex1 && $ex0 > $x && $ey0 <= $y && $y < $ey1} { incr crossings }
    }
    return [expr {$crossings % 2}]
}
set obstructions 0
foreach box [$master getObstructions] {
    incr obstructions
    set layer [expr {[$box getTechLayer] eq "NULL" ? "via" : [[$box getTechLayer] getName]}]
    if {![inside_outline [expr {[$box xMin] + [$die xMin]}] [expr {[$box yMin] + [$die yMin]}] \
              [expr {[$box xMax] + [$die xMin]}] [expr {[$box yMax] + [$die yMin]}]]} {
        problem "obstruction on $layer at [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]\
            leaves the outline"
    }
}

# TIMING MODELS
# Liberty has no inout, only bidirectional pins.
foreach liberty $libs {
    set channel [open $liberty]
    set head [read $channel 1000]
    close $channel
    if {![regexp {library\s*\(\s*"?([^")\s]+)} $head -> library] || [catch {read_liberty $liberty} message]} {
        problem "$liberty cannot be read"
        continue
    }
    set cell [get_lib_cells -quiet $library/$design]
    if {$cell eq ""} {
        problem "$liberty has no cell $design"
        continue
    }
    set bits {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend bits [$members next]
            }
            $members finish
        } else {
            lappend bits $port
        }
    }
    $iterator finish
    set model_pins {}
    foreach pin $bits {
        set name [get_property $pin name]
        dict set model_pins $name 1
        if {![dict exists $ports $name]} {
            problem "[file tail $liberty] pin $name is no port of $design"
            continue
        }
        lassign [dict get $ports $name] direction use
        set expected [expr {$use in {POWER GROUND} ? [string tolower $use] : \
                                [dict get {INPUT input OUTPUT output INOUT bidirect} $direction]}]
        if {[get_property $pin direction] ne $expected} {
            problem "[file tail $liberty] pin $name is [get_property $pin direction], the port $expected"
        }
    }
    foreach name [dict keys $ports] {
        if {![dict exists $model_pins $name]} {
            problem "port $name is not in [file tail $liberty]"
        }
    }
}

finish "$design: [dict size $ports] ports against [file tail $lef] and [join [lmap liberty $libs {file tail $liberty}] {, }],\
    names, directions and signal pin sides on [llength $edges] outline edges; $obstructions obstructions against the outline;\
    [llength $files] view files"
