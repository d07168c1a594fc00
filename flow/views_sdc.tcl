set mode $::env(SIGNOFF_MODE)
set views $::env(VIEWS_DIR)

# LIBRARIES
# Both corners, so that each port budget refers to the register nearest the mean clock arrival at both.
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
define_corners SS FF
foreach corner {SS FF} {
    foreach vt $::env(VIEWS_VT) {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
}

read_db $::env(VIEWS_DB)
set design [[ord::get_db_block] getName]

# PARASITICS
foreach corner {SS FF} {
    set spef $::env(VIEWS_SPEF_DIR)/$corner.spef
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
}

# CONSTRAINTS
# Read as the sign-off reads them, after the tree, with every clock propagated.
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
write_sdc -no_timestamp $views/${design}_$mode.sdc
puts "views_sdc: ${design}_$mode.sdc with [llength [all_clocks]] clocks"
