source flow/setup.tcl
read_stage build/flow/4_global_place.odb
estimate_parasitics -placement

# PORT BUFFERS
# buffer_ports passes over scan_en, which case analysis holds, so its buffer is put in by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_port_buffer -net_name scan_en_buffered

# TIE CELLS
# Synthesis leaves one tie cell for many constant pins (16 of them drove over 50 pins each, run r05, with 3,560 slew
# misses on their nets). Each constant pin gets a tie cell of its own beside it.
foreach {tie_cell tie_port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set tie_library [get_name [get_property [lindex [get_lib_cell $tie_cell] 0] library]]
    repair_tie_fanout -separation 1 $tie_library/$tie_cell/$tie_port
}

# ELECTRICAL REPAIR
# scan_en is left free here, so that its tree over every SE pin is repaired like any other net.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 20

global_connect
write_db build/flow/5_repair.odb
