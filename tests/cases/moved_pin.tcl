# The lowest signal pin on the west edge of the abstract, mirrored onto the east edge of the lower leg.
lassign $argv source target
set channel [open $source]
set lines [split [read $channel] \n]
close $channel

set width ""
set height ""
set pin ""
set chosen ""
set lowest ""
foreach line $lines {
    regexp {^\s*SIZE (\S+) BY (\S+) ;} $line -> width height
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
        set boxes {}
        set signal 0
    } elseif {$pin ne "" && [regexp {^\s*USE SIGNAL ;} $line]} {
        set signal 1
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        lappend boxes [list $x0 $y0 $x1 $y1]
    } elseif {$pin ne "" && $line eq "  END $pin"} {
        set west [expr {$signal && [llength $boxes]}]
        foreach box $boxes {
            if {[lindex $box 0] != 0 || [lindex $box 1] >= $height / 2} {
                set west 0
            }
        }
        if {$west && ($lowest eq "" || [lindex $boxes 0 1] < $lowest)} {
            set chosen $pin
            set lowest [lindex $boxes 0 1]
        }
        set pin ""
    }
}
if {$chosen eq "" || $width eq ""} {
    error "moved_pin: no signal pin on the lower west edge of $source"
}

set pin ""
set moved {}
foreach line $lines {
    regexp {^  PIN (\S+)$} $line -> pin
    if {$line eq "  END $pin"} {
        set pin ""
    }
    if {$pin eq $chosen && [regexp {^(\s*RECT)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> head x0 y0 x1 y1]} {
        set line "$head [expr {round(($width - $x1) * 1e5) / 1e5}] $y0 [expr {round(($width - $x0) * 1e5) / 1e5}] $y1 ;"
    }
    lappend moved $line
}
set channel [open $target w]
puts -nonewline $channel [join $moved \n]
close $channel
puts "moved_pin: $chosen from the west edge to x=$width, y=$lowest"
