r07: ECO on the routed database, first attempt
==============================================

flow/eco.tcl (commit e95b6e0) ran on the routed database of run r06, on 12 threads, to repair the timing and electrical misses of the sign-off run in place. It stopped in detailed routing, so there is no database and no sign-off figure from it.

The stage extracts the routed wires with OpenRCX and reads the result back for both corners. Its timing before the repair equals the sign-off's to within 1 ps:

::

   eco: before, timing 11_eco_before: SS setup -56.3 ps (TNS -888.4), hold -3.6 ps (TNS -10.0); FF setup 185.1 ps (TNS 0.0), hold -10.0 ps (TNS -231.0)
   [INFO RSZ-0034] Found 199 slew violations.
   [INFO RSZ-0038] Inserted 343 buffers in 199 nets.
   [INFO RSZ-0051] Resized 65 instances: 37 up, 0 up match, 0 down, 28 VT
   final |  0 |  65 |  0 |  6 |  7 | +0.0% | 5.159 | ... | sym_ready
   [INFO RSZ-0032] Inserted 426 hold buffers.
   eco: 1496 nets to reroute
   [ERROR DRT-1231] Pin g_lane\[1\].u_lane/g_context\[2\].u_entry.costs\[117\]$_DFF_P_/SE does not have access point

With the fill removed and scan_en released from case analysis, repair_design found 199 slew misses and buffered them, setup repair reached +5.2 ps at SS by resizing 65 cells, and hold repair reached +5.0 ps with 426 buffers. The new nets carry no extracted parasitics (EST-0027), so these slacks rest on wire-load estimates. The untouched cells were locked through legalisation, and the 1,496 nets on new, resized or moved cells lost their wires. Detailed routing then stopped in its first iteration on a scan enable pin of an untouched flop, whose access point a new neighbour had taken.

An earlier start of the same stage, beside the whole sign-off run, was killed by the kernel for memory (31.6 GB for the stage, about 17 GB for the sign-off run, on 47 GB).

Next: give the pins of every cell next to a new or moved cell fresh access (destroy their nets' wires too), or route every net again from the kept guides, and run the stage alone.
