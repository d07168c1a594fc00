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

proc read_rvt {} {
    global platform
    if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
        read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    }
    set_dont_use {*_ASAP7_75t_R}
}
