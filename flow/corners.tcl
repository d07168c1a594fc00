# Eight threads, or the count a stage is given, so that a rerun repeats exactly.
set_thread_count [expr {[info exists ::env(OPENROAD_THREADS)] ? $::env(OPENROAD_THREADS) : 8}]

# SLOW AND FAST CORNER LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*] 0]
        }
    }

    # The macros have one typical view, which both corners take.
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
}

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

proc read_stage {db} {
    global platform dont_use
    read_db $db
    read_sdc constraints/mvr.sdc
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    set_wire_rc -clock -layer M5
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_dont_use $dont_use
}

# Sets the clocks propagated and reads the constraints again, so that port budgets count from the built tree.
proc read_constraints_after_tree {} {
    set ::clock_tree_built 1
    read_sdc constraints/mvr.sdc
}

proc corner_summary {stage} {
    set line "timing $stage:"
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set setup_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        set hold_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
        append line [format " %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f);" \
                         [dict get {slow SS fast FF} $corner] $setup $setup_total $hold $hold_total]
    }
    return [string trimright $line ";"]
}
