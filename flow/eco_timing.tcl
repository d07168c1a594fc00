# TIMING AND VT SWAPS OF A POST-ROUTE ECO, IN A SESSION OF ITS OWN
# Reads the routed database of flow/eco_route.tcl and its SPEF file, times the block at both corners, swaps Vt on
# the failing setup and hold paths (flow/eco_vt.tcl, with the RVT cells of flow/rvt.tcl) and writes the stage's
# database. It runs no extraction, so the wires stay as the router wrote them; the router's patches are counted on
# reading and before writing, and the stage fails if the count is zero or has changed (flow/wire_patches.tcl).
#
# Environment: ECO_TAG (eco or mask), ECO_IN (the routed database), ECO_OUT (the stage's database), ECO_DIR (the
# flow folder of the revision) and ECO_SPEF (the SPEF file of ECO_IN's wires, ECO_DIR/eco/11_eco.spef if unset).
source flow/corners.tcl
source flow/rvt.tcl
source flow/wire_patches.tcl
foreach name {ECO_TAG ECO_IN ECO_OUT ECO_DIR} {
    if {![info exists ::env($name)]} {
        error "eco_timing: $name is not set"
    }
}
set tag $::env(ECO_TAG)
set dir $::env(ECO_DIR)
read_stage $::env(ECO_IN)
read_rvt
read_constraints_after_tree
set_case_analysis 0 [get_ports scan_en]
set block [ord::get_db_block]
set patches [count_patches $block]
if {$patches == 0} {
    error "eco_timing: $::env(ECO_IN) has no router patches; it was written after an extraction"
}
puts "$tag: $patches router patches in the routed wires"
rvt_check_timed $block

# TIMING ON THE NEW WIRES
# The file is read into both corners (see flow/eco.tcl, PARASITICS OF THE ROUTED WIRES).
# ECO_SPEF names another file where a stage after the route changed the wires (flow/mask_clear.tcl).
set spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$dir/eco/11_eco.spef"}]
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
puts "$tag: after, [corner_summary ${tag}_11_eco]"
report_check_types -max_slew -max_capacitance -violators > $dir/reports/11_eco_electrical.txt

# VT SWAPS
source flow/eco_vt.tcl
puts "$tag: after vt swaps, [corner_summary ${tag}_11_eco_vt]"
report_checks -path_delay max -format full_clock_expanded -digits 1 > $dir/reports/11_eco_setup.txt
report_checks -path_delay min -format full_clock_expanded -digits 1 > $dir/reports/11_eco_hold.txt

rvt_check_timed $block
set left [count_patches $block]
if {$left != $patches} {
    error "eco_timing: $left router patches before writing, $patches read"
}
write_db $::env(ECO_OUT)
