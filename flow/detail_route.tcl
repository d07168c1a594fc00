source flow/corners.tcl
read_stage build/flow/8_groute.odb
read_constraints_after_tree

# DETAILED ROUTE
# Signals on M2 to M7, following the global route's guides; M8 and M9 carry the power mesh only. The router's
# markers are written every five iterations, so a run that does not converge shows where.
file mkdir build/flow/reports
set route_start [clock seconds]
detailed_route -output_drc build/flow/reports/9_droute_drc.rpt \
    -drc_report_iter_step 5 -verbose 1
puts "droute: routed in [expr {[clock seconds] - $route_start}] s"

# The kit has no antenna rules; the check is run so that its log shows none were read.
check_antennas
global_connect
write_db build/flow/9_droute.odb

set markers 0
if {[file exists build/flow/reports/9_droute_drc.rpt]} {
    set channel [open build/flow/reports/9_droute_drc.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $channel
}
puts "droute 9_droute: $markers router markers left"
