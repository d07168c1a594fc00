source flow/corners.tcl
set input [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "build/flow/11_eco_fix.odb"}]
set final [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "build/flow/final"}]
read_stage $input
set block [ord::get_db_block]

# FINAL VIEWS
# The sign-off reads the database and the GDS; the DEF feeds the GDS merge and the netlist the gate simulations.
file mkdir $final
global_connect
write_db $final/mvr.odb
write_def $final/mvr.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $final/mvr.v
write_verilog -include_pwr_gnd -remove_cells {FILLER* DECAP*} $final/mvr_pg.v

set counts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    regsub {_ASAP7_75t_.*} $master {} kind
    regsub {x[0-9p]+$} $kind {} kind
    dict incr counts $kind
}
foreach kind {FILLER DECAP} {
    dict incr counts $kind 0
}
puts "final: [llength [$block getInsts]] instances, [dict get $counts FILLER] fillers, [dict get $counts DECAP] decaps"
