read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set views $::env(VIEWS_DIR)
file mkdir $views

proc lef_number {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc lef_rect {rect} {
    return "RECT [join [lmap value $rect {lef_number $value}]] ;"
}

# Pieces of a rectangle left outside another one.
proc subtract {rect cut} {
    lassign $rect x0 y0 x1 y1
    lassign $cut cx0 cy0 cx1 cy1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
        return [list $rect]
    }
    set pieces {}
    if {$cy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $cy0] }
    if {$cy1 < $y1} { lappend pieces [list $x0 $cy1 $x1 $y1] }
    set low [expr {max($y0, $cy0)}]
    set high [expr {min($y1, $cy1)}]
    if {$cx0 > $x0} { lappend pieces [list $x0 $low $cx0 $high] }
    if {$cx1 < $x1} { lappend pieces [list $cx1 $low $x1 $high] }
    return $pieces
}

# OUTLINE
# The die polygon cut into horizontal slabs, each slab into the runs between its vertical edges.
set points {}
set polygon [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$polygon size]} {incr i} {
    lappend points [list [[$polygon get $i] getX] [[$polygon get $i] getY]]
}
set vertical {}
set levels {}
foreach a $points b [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $a ax ay
    lassign $b bx by
    lappend levels $ay
    if {$ax == $bx && $ay != $by} {
        lappend vertical [list $ax [expr {min($ay, $by)}] [expr {max($ay, $by)}]]
    }
}
set levels [lsort -integer -unique $levels]
set outline {}
foreach y0 [lrange $levels 0 end-1] y1 [lrange $levels 1 end] {
    set middle [expr {($y0 + $y1) / 2.0}]
    set crossings {}
    foreach edge $vertical {
        lassign $edge x low high
        if {$low < $middle && $middle < $high} {
            lappend crossings $x
        }
    }
    foreach {x0 x1} [lsort -integer $crossings] {
        lappend outline [list $x0 $y0 $x1 $y1]
    }
}

# ABSTRACT
# write_abstract_lef gives the signal pins on the die edge. Its supply pins (every top strap) and its obstructions
# (the bounding box, notch included) are replaced below.
set raw $views/$design.raw.lef
write_abstract_lef -bloat_occupied_layers $raw
set channel [open $raw]
set lines [split [string trimright [read $channel]] \n]
close $channel
file delete $raw

# SUPPLY PINS
# One pin shape under each bump: the rail's strap within the pad's square around each feed point of the sign-off's
# power sources.
set pad [expr {round($::env(VIEWS_PAD) * $dbu)}]
set supplies {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supplies [$bterm getName] [$bterm getSigType]
    }
}
set channel [open $::env(VIEWS_POWER)]
set rail ""
set pins {}
set feeds {}
foreach line [split [read $channel] \n] {
    regexp {^\s*sources\.(\S+)\s*=} $line -> rail
    if {![regexp {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line -> layer x y]} {
        continue
    }
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set net [$block findNet $rail]
    if {$net eq "NULL" || ![dict exists $supplies $rail]} {
        error "views_abstract: feed point on $rail, which is no supply port of $design"
    }
    # A strap may come in pieces, so every piece along the feed point's strap counts.
    set found 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
            set along_y [expr {[$box getDY] > [$box getDX]}]
            set x0 [expr {max([$box xMin], $x - $pad / 2)}]
            set y0 [expr {max([$box yMin], $y - $pad / 2)}]
            set x1 [expr {min([$box xMax], $x + $pad / 2)}]
            set y1 [expr {min([$box yMax], $y + $pad / 2)}]
            if {$x0 < $x1 && $y0 < $y1 && ($along_y ? $x0 <= $x && $x <= $x1 : $y0 <= $y && $y <= $y1)} {
                dict lappend pins $rail [list $layer [list $x0 $y0 $x1 $y1]]
                set found 1
            }
        }
    }
    dict incr feeds $rail
    if {!$found} {
        error "views_abstract: no $rail strap on $layer under the feed point at [lef_number $x] [lef_number $y]"
    }
}
close $channel
foreach rail [dict keys $supplies] {
    if {![dict exists $pins $rail]} {
        error "views_abstract: $rail has no feed point in $::env(VIEWS_POWER)"
    }
}

set supply_text {}
foreach rail [dict keys $supplies] {
    lappend supply_text "  PIN $rail" "    DIRECTION INOUT ;" \
        "    USE [dict get {POWER POWER GROUND GROUND} [dict get $supplies $rail]] ;" "    PORT"
    foreach layer [lsort -unique [lmap pin [dict get $pins $rail] {lindex $pin 0}]] {
        lappend supply_text "      LAYER $layer ;"
        foreach pin [dict get $pins $rail] {
            if {[lindex $pin 0] eq $layer} {
                lappend supply_text "        [lef_rect [lindex $pin 1]]"
            }
        }
    }
    lappend supply_text "    END" "  END $rail"
}

# OBSTRUCTIONS
# M8 and M9 carry only the mesh, so they are obstructed by its straps, less the pin shapes. Below the mesh, every
# routing layer and every other layer that the abstract obstructs is obstructed over the outline and never over the
# ceded quarter. Nothing above M8 is obstructed otherwise, so that the bumps can land.
set mesh_layers {M8 M9}
set mesh_number [[$tech findLayer [lindex $mesh_layers 0]] getNumber]
set covered {}
set state normal
foreach line $lines {
    if {$state eq "obs" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        lappend covered $layer
    } elseif {$line eq "  END"} {
        set state normal
    } elseif {$line eq "  OBS"} {
        set state obs
    }
}

set obstruction_text [list "  OBS"]
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {$name in $mesh_layers} {
        set shapes {}
        foreach rail [dict keys $supplies] {
            foreach swire [[$block findNet $rail] getSWires] {
                foreach box [$swire getWires] {
                    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $name} continue
                    set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                    foreach pin [dict get $pins $rail] {
                        if {[lindex $pin 0] ne $name} continue
                        set pieces [concat {*}[lmap piece $pieces {subtract $piece [lindex $pin 1]}]]
                    }
                    lappend shapes {*}$pieces
                }
            }
        }
    } elseif {[$layer getNumber] < $mesh_number && ($name in $covered || [$layer getType] eq "ROUTING")} {
        set shapes $outline
    } else {
        continue
    }
    if {[llength $shapes]} {
        lappend obstruction_text "    LAYER $name ;" {*}[lmap shape $shapes {string cat "      " [lef_rect $shape]}]
    }
}
lappend obstruction_text "  END"

# The abstract again, with its own supply pins and obstructions left out.
set channel [open $views/$design.lef w]
set state normal
foreach line $lines {
    switch $state {
        normal {
            if {[regexp {^  PIN (\S+)$} $line -> name] && [dict exists $supplies $name]} {
                set state "pin $name"
            } elseif {$line eq "  OBS"} {
                set state obs
            } else {
                if {$line eq "END $design"} {
                    puts $channel [join [concat $supply_text $obstruction_text] \n]
                }
                puts $channel $line
            }
        }
        obs {
            if {$line eq "  END"} {
                set state normal
            }
        }
        default {
            if {$line eq "  END [lindex $state 1]"} {
                set state normal
            }
        }
    }
}
close $channel

# NETLISTS
# As the final stage writes them: taps stay in the netlist with supplies, for LVS.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/$design.v
write_verilog -include_pwr_gnd -remove_cells {FILLER* DECAP*} $views/${design}_pg.v

set signals [expr {[llength [$block getBTerms]] - [dict size $supplies]}]
puts "views_abstract: $design.lef with $signals signal pins, outline in [llength $outline] rectangles"
dict for {rail count} $feeds {
    puts "views_abstract: $rail pin under $count feed points, [llength [dict get $pins $rail]] shapes"
}
