# PARASITICS OF THE BASE'S WIRES FOR THE MASKING STAGE, IN A SESSION OF THEIR OWN
# The extraction rewrites every net's wire in memory as an ordered tree without the router's patches (see
# flow/eco_route.tcl), and the masking stage (flow/mask.tcl) keeps the base's clock wires as the router wrote them.
# So the base is extracted here, in a session that writes no database, and the masking stage reads the file.
#
# Environment: MASK_START (the base's database, by default its post-route stage), MASK_SPEF (the file written).
source flow/corners.tcl
set start [expr {[info exists ::env(MASK_START)] ? $::env(MASK_START) : "build/flow/11_eco_fix.odb"}]
set spef [expr {[info exists ::env(MASK_SPEF)] ? $::env(MASK_SPEF) : "build/eco/flow/eco/start.spef"}]
read_stage $start
file mkdir [file dirname $spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
puts "mask: the base's wires extracted to $spef"
