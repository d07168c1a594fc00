r11: ECO stage with the detailed route in a session of its own, wide repair margins
=================================================================================

Run r11 ran the ECO stage of commit cc09030 on r08's routed database (RTL of commit 4d2cbfe): the repair, useful skew
and a new global route in one session (11_eco_groute.odb), the detailed route, fill, extraction and Vt swaps in a
second (flow/eco_route.tcl). The repair margins were 30% for slew and capacitance and 15 ps for hold. The final views
were built, and only the sign-off's drc and lvs checks were run on them (``signoff run signoff/mvr.toml --only drc,lvs
-j 6 --out build/signoff/r11_drc``), because the stage's own timing already missed setup by far.

Why the detailed route moved to its own session
-----------------------------------------------

A scratch script walked every wire of three routed databases and counted V1 vias placed directly under a V2 via, with
no M2 wire between them, the pattern that the sign-off's deck reports as V1.M2.EN.2 (the M2 pads of the two vias
enclose V1 by exactly 5 nm, and the rule wants more):

.. list-table::
   :header-rows: 1

   * - Database
     - VIA12
     - VIA23
     - V1 under V2, no M2 wire
   * - stage 9 (9_droute.odb, detailed route in its own session)
     - 524,442
     - 1,138,693
     - 0
   * - r09 (ECO, detailed route from the kept guides, no global route in the session)
     - 524,561
     - 1,136,457
     - 0
   * - r10 (ECO, global and detailed route in one session)
     - 528,150
     - 1,142,885
     - 143,246
   * - r11 (ECO, detailed route in its own session)
     - not counted
     - not counted
     - 149,351 (the same scratch count on the stored database)

The guides of r10 and stage 9 had the same form at the pins (M1 and M2 guides in the pin's gcell), so the detailed
router's session was the first suspect, and r11 moved the detailed route into a session of its own. That did not
remove the stacks. The stage's own count, which was written to fail the stage on any stack, read 0 in the routing
session: there a routed wire repeats the via's point before the next via, and the count reset on it. Counted on the
stored database it reads 149,351. Commit ac8e6ab mends the count and makes it a figure of the run record, not a
failure, since the sign-off's drc check judges the layout. The guides of one net with a stack
(u_cdf/_18516_ at 235.629, 57.087 um) are the same in r11's database and in stage 8's. Stage 8's database holds no
pin access points, while the ECO stage starts from stage 9's, which holds them for 73,451 of the first 75,115
instance pins counted; r09, with no stack, also started from stage 9's database but did not route globally again.

ECO stage
---------

::

   eco: before, timing 11_eco_before: SS setup -69.0 ps (TNS -616.7), hold 15.2 ps (TNS 0.0); FF setup 217.1 ps (TNS 0.0), hold 0.4 ps (TNS 0.0)
   [INFO RSZ-0034] Found 937 slew violations.
   [INFO RSZ-0038] Inserted 1040 buffers in 686 nets.
   eco_skew: u_cdf/picked_q[10]$_DFFE_PP_ setup -49.5 ps, capture 57.7 ps before launch, output setup 609.5 ps, hold 51.7 ps
   eco_skew: u_cdf/picked_q[13]$_DFFE_PP_ setup -38.1 ps, capture 37.5 ps before launch, output setup 557.4 ps, hold 45.1 ps
   eco_skew: 4 buffers on 2 leaves; of 116 endpoints under 20.0 ps, 2 captured 30.0 ps or more before launch
   [INFO RSZ-0046] Found 9636 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9777 hold buffers.
   eco: 11159 cells changed, 172858 nets unrouted and routed again globally
   eco: routed in detail in 2586 s
   eco: 0 nets with two or more pins have no wires
   eco: 0 V1 vias stacked under V2 with no M2 wire
   eco 11_eco: 0 router markers left
   eco: after, timing eco_11_eco: SS setup -72.5 ps (TNS -1454.3), hold 13.3 ps (TNS 0.0); FF setup 205.1 ps (TNS 0.0), hold -3.5 ps (TNS -3.9)
   eco_vt: 70 cells swapped to SLVT, 2 taken back for hold, SLVT 17.8% of 183077 cells
   eco: after vt swaps, timing eco_11_eco_vt: SS setup -43.3 ps (TNS -499.3), hold 13.3 ps (TNS 0.0); FF setup 213.9 ps (TNS 0.0), hold -3.5 ps (TNS -3.9)

The first session took 1,351 s and the detailed route 2,586 s on 14 threads. The 15 ps hold margin cost 9,777 hold
buffers (+2.1% area) where r10's 8 ps cost 422, and some of them, with the slew repair's wire buffers, sit on input
port paths: the worst path after the reroute runs from sym_data[12] through u_cdf/wire14166 and u_cdf/hold14174 to
u_cdf/g_context[23].u_context.upward. Hold at FF still lost 18.5 ps in the reroute (15 ps of margin to -3.5 ps). So
the margins went back to 20% and 8 ps in run r12, with the useful skew kept.

Sign-off checks run
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lvs
     - open (pending row): gds/wires, 25 M2 wires of the database missing from the GDS (r10: 35)
   * - drc
     - open (pending rows): V1.M2.EN.2 (44,028), M3.S.6 (4,167), M2.S.6 (746), V1.S.3 (21), M4.S.2 (6) and M2.S.2 (1) in the 169 sampled windows, the same rules as r10; gds/wires as lvs

The missing M2 wires are the ends of router wires that stop a few nanometres past a via with no extension, for
example ``VIA23 ( 57000 * ) ( 56997 * 0 )`` in the DEF of net g_lane[2].u_lane/_01508_. KLayout's DEF reader joined
29 such ends in the GDS merge (r10: 41). The GDS holds that wire as one path from 57.294 to 56.997 um with no end
extension, while the check reports the database's wire at 56.994 um. So the split session did not remove this class,
and its cause between the database, the DEF and the GDS is not settled.

.. image:: img/r11_final_layout.png
   :width: 600
