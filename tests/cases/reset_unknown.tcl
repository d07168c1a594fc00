# The flop behind ms_ready takes its own QN as D, so it never sees the reset and toggles an unknown forever.
set netlist build/flow/final/mvr.v
if {[info exists ::env(RESET_NETLIST)]} {
    set netlist $::env(RESET_NETLIST)
}
set bad_netlist build/reset_check/reset_unknown.v
if {[info exists ::env(RESET_BAD_NETLIST)]} {
    set bad_netlist $::env(RESET_BAD_NETLIST)
}

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_64x64.lef fakeram7_64x256.lef} {
    read_lef $platform/lef/$lef
}
read_verilog $netlist
link_design mvr

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match "*u_desc*/ready_q*" [$inst getName]] && [regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
if {[llength $flops] != 1} {
    puts "reset_unknown: expected one ready flop in u_desc, found [llength $flops]"
    exit 1
}

set flop [lindex $flops 0]
set data [$flop findITerm D]
set output_net [[$flop findITerm QN] getNet]
$data disconnect
$data connect $output_net
puts "reset_unknown: [$flop getName] D now on [$output_net getName]"

file mkdir [file dirname $bad_netlist]
write_verilog $bad_netlist
