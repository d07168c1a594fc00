# One clock net of the routed base, the first by name among those with a wire, rerouted as a single M5 segment from
# its driver eastwards, with nothing else changed.
source flow/clock_wires.tcl
set db_file build/flow/11_eco.odb
if {[info exists ::env(CHECK_BASE)]} {
    set db_file $::env(CHECK_BASE)
}
set moved_file build/flow/tests/moved_clock_wire.odb
if {[info exists ::env(MOVED_DB)]} {
    set moved_file $::env(MOVED_DB)
}
read_db $db_file
set block [ord::get_db_block]

set wired [lsort [lmap {name net} [clock_nets $block] {
    if {[$net getWire] eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
    set name
}]]
if {![llength $wired]} {
    error "moved_clock_wire: no clock net with a wire in $db_file"
}
set net [$block findNet [lindex $wired 0]]
lassign [[[$net getFirstOutput] getInst] getLocation] x y
odb::dbWire_destroy [$net getWire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M5] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 2000}] $y
$encoder end

file mkdir [file dirname $moved_file]
write_db $moved_file
puts "moved_clock_wire: [$net getName] rerouted as one M5 segment from ($x, $y)"
