# RVT CELLS OF THE POST-ROUTE HOLD SWAPS
# The flow maps and repairs with LVT and SLVT only (flow/corners.tcl). After the route, the hold swaps of
# flow/eco_vt.tcl take LVT cells on paths that still miss hold one threshold further, to RVT, which shares every pin
# and blockage shape with LVT and SLVT, so a swap needs no new wire. Sourced after flow/corners.tcl and before a
# database is read: the RVT Liberty goes into both corners first, since an instance is tied to its Liberty cell when
# the database is read, and a cell read later stays unknown to the instances already there (a clock report on r20's
# first database read its 27 RVT flops as no registers). read_rvt, after the database, adds the RVT abstracts where
# the database has none yet (they are kept with it afterwards) and keeps RVT from every repair.
foreach {corner process} {slow SS fast FF} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        # SIMPLE has a second, later FF file; the first by name is the one of the other groups' release.
        set rvt_files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_${process}_nldm_*.lib*]]
        if {[llength $rvt_files] == 0} {
            error "rvt: no $group RVT $process Liberty in $platform/lib/NLDM"
        }
        read_liberty -corner $corner [lindex $rvt_files 0]
    }
}

# RVT CELLS THAT A TWO-CORNER SESSION CANNOT TIME AT FF
# The kit's SIMPLE RVT FF Liberty comes from a later release than its SS file, and for XOR2, XNOR2 and HAxp5 it adds
# a non-unate arc with no condition between the two conditional arcs of each input (OpenSTA warns STA-1111 for 28
# arcs of these 7 cells). In a session with both corners, each fast arc is paired with the slow cell's arc of the same
# place, so the fast corner times these cells on the wrong tables: on run r29's ECO stage the RVT XNOR2x1
# g_comp_tree[0].u_tree/.../_0814_ read 16.7 ps at FF where the sign-off, one corner a session, reads 9.6 ps, and the
# stage read that path's hold at +8.3 ps where the sign-off read +1.2 ps, the 2.5 to 2.8 ps by which the stage's worst
# FF hold stood above the sign-off's in runs r25 and r29. The post-route swaps therefore take none of these cells to
# RVT (flow/eco_vt.tcl), and rvt_check_timed fails a stage whose database holds one.
set rvt_untimed {XOR2x* XOR2xp5* XNOR2x* XNOR2xp5* HAxp5*}

proc rvt_timed {master_name} {
    global rvt_untimed
    if {![string match {*_ASAP7_75t_R} $master_name]} {
        return 1
    }
    foreach pattern $rvt_untimed {
        if {[string match $pattern $master_name]} {
            return 0
        }
    }
    return 1
}

proc rvt_check_timed {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {![rvt_timed [[$inst getMaster] getName]]} {
            lappend found "[$inst getName] ([[$inst getMaster] getName])"
        }
    }
    if {[llength $found] > 0} {
        error "rvt: [llength $found] RVT cells whose fast corner a two-corner session mistimes: [lrange $found 0 4]"
    }
}

proc read_rvt {} {
    global platform
    if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
        read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    }
    set_dont_use {*_ASAP7_75t_R}
}
