# The middle flop of chain 3 takes SI from its own D net again, as before stitching, so the chain breaks there.
set netlist build/flow/final/mvr.v
if {[info exists ::env(NETLIST)]} {
    set netlist $::env(NETLIST)
}
set broken build/flow/tests/broken_chain.v
if {[info exists ::env(BROKEN_NETLIST)]} {
    set broken $::env(BROKEN_NETLIST)
}

suppress_message ORD 2011
set lef $::env(FLOW_HOME)/platforms/asap7/lef
foreach file {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
              asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_64x64.lef fakeram7_64x256.lef} {
    read_lef $lef/$file
}
read_verilog $netlist
link_design mvr
set block [ord::get_db_block]

# CHAIN 3 IN ORDER
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* $master] && ![string match *_sync* [$inst getName]]} {
            return $inst
        }
        if {$pin eq "A" && [string match BUF* $master] || $pin eq "D" && [string match DLL* $master]} {
            set found [next_flop [[$inst findITerm [expr {[string match DLL* $master] ? "Q" : "Y"}]] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

set bterm [$block findBTerm {scan_in[3]}]
if {$bterm eq "NULL"} {
    set bterm [$block findBTerm {scan_in\[3\]}]
}
set net [$bterm getNet]
set flops {}
while {[set flop [next_flop $net]] ne "" && [llength $flops] < 100000} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
}

# MOVED SCAN INPUT
set victim [lindex $flops [expr {[llength $flops] / 2}]]
set scan_input [$victim findITerm SI]
$scan_input disconnect
$scan_input connect [[$victim findITerm D] getNet]
puts "broken_chain: flop [expr {[llength $flops] / 2 + 1}] of [llength $flops] on chain 3, [string map {\\ {}} [$victim getName]], takes SI from D"

file mkdir [file dirname $broken]
write_verilog $broken
