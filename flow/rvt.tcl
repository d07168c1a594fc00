# RVT CELLS OF THE POST-ROUTE HOLD SWAPS
# The flow maps and repairs with LVT and SLVT only (flow/corners.tcl). After the route, the hold swaps of
# flow/eco_vt.tcl take LVT cells on paths that still miss hold one threshold further, to RVT, which shares every pin
# and blockage shape with LVT and SLVT, so a swap needs no new wire. The RVT abstracts join the database on the first
# read (they are kept with it afterwards) and the RVT Liberty goes into both corners of every session that times a
# database holding such cells. No repair is given RVT.
proc read_rvt {} {
    global platform
    if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
        read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    }
    foreach {corner process} {slow SS fast FF} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            # SIMPLE has a second, later FF file; the first by name is the one of the other groups' release.
            set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_${process}_nldm_*.lib*]]
            if {[llength $files] == 0} {
                error "read_rvt: no $group RVT $process Liberty in $platform/lib/NLDM"
            }
            read_liberty -corner $corner [lindex $files 0]
        }
    }
    set_dont_use {*_ASAP7_75t_R}
}
