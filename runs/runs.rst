Runs
====

One row per run that decided something. Timing is at the slow corner with the committed constraints, OCV and uncertainty; figures resting on the typical-only SRAM views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Std-cell area (um2)
   * - r01 (trial synthesis, LANES 8 and 6)
     - 0bb7480, 89e5007
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 226,452 (8 lanes), 187,058 (6 lanes)
     - 23,689 (6 lanes)
   * - r02 (neighbour scan rewrite)
     - see record
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 153,348
     - 20,807
   * - r03 (first placement)
     - before 89e5007 netlist
     - detailed placement
     - -137.0
     - -8.10
     - -37.0 (ideal clocks)
     - not routed
     - not routed
     - 210,470
     - 29,220
   * - r04 (placement)
     - 4cda2b9
     - detailed placement
     - +8.3
     - 0
     - -33.4 (ideal clocks)
     - not routed
     - not routed
     - 156,056
     - 22,937
   * - r05 (clock tree, global route)
     - 4cda2b9 with flow/cts.tcl
     - global route
     - -29.3
     - -3.15
     - -458.7 (SS), -303.9 (FF)
     - 0
     - not routed
     - 156,056 before hold buffers
     - not recorded
   * - r06 (first full pass, sign-off)
     - 7fe9aad RTL, 048689e flow
     - GDS, whole sign-off run
     - -56.3 (extracted); +4.6 at global route
     - -0.86
     - -3.6 (SS), -9.2 (FF)
     - 0
     - 0 router markers; DRC and LVS pass
     - 152,848 after synthesis; 177,830 routed without fill and decap
     - 25,062 (routed)
   * - r07 (ECO on the routed database, first attempt)
     - e95b6e0
     - stopped in detailed routing (DRT-1231)
     - +5.2 estimated after repair, from -56.3
     - not reached
     - +5.0 estimated after repair
     - n/a
     - not reached
     - 769 cells added or resized
     - not recorded
   * - r08 (rebuild for closure)
     - 4d2cbfe RTL, afa7de1 flow, ECO stage of 2fe2f97
     - detailed route; ECO stage stopped in routing (diverged)
     - -69.0 (extracted, 31 endpoints); +5.2 at global route
     - 0
     - +15.2 (SS), +0.4 (FF) extracted
     - 0
     - 0 router markers
     - 154,182 after synthesis
     - 23,039.1 after the scan swap
   * - r09 (ECO stage with a whole reroute)
     - 4d2cbfe RTL, af368e2 flow
     - sign-off run stopped after 80 minutes
     - -13.8 (sign-off, 1 endpoint)
     - -0.014
     - met at SS, TT and FF (sign-off)
     - 0
     - 0 router markers, but 456 new nets unrouted (parasitics and lvs fail)
     - 172,710 logic cells routed
     - 25,541.0 routed
   * - r10 (ECO stage with a new global route, whole sign-off)
     - 4d2cbfe RTL, 351c69f flow
     - sign-off run, failing, cut off before its last checks
     - -11.2 (sign-off, 1 endpoint)
     - -0.011
     - -5.6 at FF (6 endpoints), met at SS and TT
     - 0
     - 0 router markers, no unrouted net; sign-off DRC: 35 M2 stubs missing from the GDS and markers in six rules
     - 173,068 logic cells routed
     - 25,568.9 routed
   * - r11 (ECO stage, detailed route in its own session, 30% and 15 ps margins)
     - 4d2cbfe RTL, cc09030 flow
     - final views; sign-off drc and lvs only
     - -43.3 (stage's own timing after Vt swaps)
     - -0.499
     - -3.5 at FF (stage's own timing)
     - 0
     - 0 router markers; sign-off DRC: 25 M2 ends missing from the GDS and markers in the same six rules as r10
     - 183,077 logic cells routed
     - not recorded
   * - r12 (ECO stage with useful skew and 20% and 8 ps margins, whole sign-off)
     - 4d2cbfe RTL, f77c45f flow
     - sign-off run, stopped before its last checks
     - +13.7 (sign-off, met at every corner)
     - 0
     - -7.3 at FF (7 endpoints), -1.9 at TT (1), met at SS
     - 0
     - 0 router markers, no unrouted net; sign-off DRC: 35 M2 ends missing from the GDS and markers in the same six rules as r10
     - 173,255 logic cells routed
     - 25,582.5 routed
   * - r13 (ECO detailed route again on r12's global route, database written before the extraction, whole sign-off)
     - 4d2cbfe RTL, 468cae9 flow
     - whole sign-off run (FAIL only on three stale drc and lvs pending rows; drc and lvs pass once removed)
     - +13.7 (sign-off, met at every corner)
     - 0
     - -7.3 at FF (7 endpoints), -1.9 at TT (1), +2.6 at SS
     - 0
     - 0 router markers, no unrouted net; sign-off drc and lvs pass
     - 173,255 logic cells routed
     - 25,386.7 (sign-off)
   * - r14 (r13's layout with the hold Vt swaps, sign-off timing checks)
     - 4d2cbfe RTL, 3c0e06e flow
     - sign-off parasitics, slack, electrical and clocks
     - met at every corner (stage +12.8 at SS)
     - 0
     - -5.1 at FF (3 endpoints), met at TT and SS
     - 0
     - as r13 (same wires)
     - 173,255 logic cells routed
     - as r13
   * - r13m (masking revision on r13, whole sign-off of signoff/mvr_eco.toml)
     - 4d2cbfe RTL with eco/rtl.patch, 3c0e06e flow
     - whole sign-off run (FAIL: electrical on net reg_addr[0], frozen on five renamed registers, slack on a stale hold row)
     - +19.0 (sign-off, met at every corner)
     - 0
     - +1.3 (met at every corner)
     - 0
     - 0 router markers, no unrouted net; sign-off drc and lvs pass
     - 173,799 logic cells routed
     - 25,431.0 (sign-off)
   * - r15 (ECO stage with estimated new nets, split clock leaves, hold margin on scan and port endpoints, SLVT leaf buffers; whole sign-off)
     - 4d2cbfe RTL, 23379f6 and ae1ab07 flow
     - whole sign-off run (FAIL: slack and clocks only on their stale pending rows, now removed; open: rtl, ir, slew at FF on the scan enable tree)
     - +3.9 (sign-off, met at every corner)
     - 0
     - +1.8 at FF (met at every corner)
     - 0
     - 0 router markers, no unrouted net; sign-off drc and lvs pass
     - 176,983 logic cells routed
     - 25,708.1 (sign-off)
   * - r15m (masking revision on r15, patch's nets estimated before the repair, whole sign-off of signoff/mvr_eco.toml)
     - 4d2cbfe RTL with eco/rtl.patch, 23379f6 and ae1ab07 flow
     - whole sign-off run (FAIL: clocks and capacitance only on stale pending rows, now removed; open: slew on the scan enable tree, rtl, ir)
     - +8.7 (sign-off, met at every corner)
     - 0
     - +3.2 (met at every corner)
     - 0
     - 0 router markers, no unrouted net; sign-off drc and lvs pass
     - 177,356 logic cells routed
     - 25,757.3 (sign-off)
   * - r16 (ECO stage with the extracted wires read into both corners, SLVT drivers for the last slew misses; whole sign-off)
     - 4d2cbfe RTL, ee8c47f and e1751c3 flow
     - whole sign-off run (FAIL: clocks, 4 register clock pins over 60 ps at TT, worst 61.0 ps; open: rtl, ir; slew and capacitance pass)
     - +5.9 (sign-off, met at every corner)
     - 0
     - +0.7 at FF (met at every corner)
     - 0
     - 0 router markers, no unrouted net; sign-off drc and lvs pass
     - 175,895 logic cells routed
     - 25,628.1 (sign-off)
   * - r16m (masking revision on r16, both corners on the extracted wires, whole sign-off of signoff/mvr_eco.toml)
     - 4d2cbfe RTL with eco/rtl.patch, ee8c47f and e1751c3 flow
     - whole sign-off run stopped at its routing check when the machine ran out of memory (no verdict); open: slew on the scan enable tree (20 SE pins at FF, worst 396.5 ps), rtl, ir; routing passed alone afterwards, goals not judged
     - +6.6 (sign-off, met at every corner)
     - 0
     - +1.8 at FF (met at every corner)
     - 0
     - 0 router markers, no unrouted net; sign-off drc and lvs pass
     - 176,277 cells (own check)
     - not written
   * - r17 (base rebuilt from the grid stage: M5 straps over the SRAMs at 1.35 um, clock leaves split from 55 ps, SLVT leaf buffers after the route; whole sign-off)
     - 4d2cbfe RTL, 9d36837 flow
     - whole sign-off run (FAIL: hold at FF -3.1 ps on 29 endpoints, 17 SE pins over the slew limit at FF, core_clk port register skew 67.6 ps at SS, and the stale ir and clock slew pending rows, whose checks now pass: VDD 1.85%, VSS 1.58%, worst register clock pin 51.8 ps; open: rtl)
     - +7.1 (sign-off)
     - 0
     - -3.1 at FF (sign-off, TNS -39.5 ps); met at SS and TT
     - 0 (stages 8 and 11)
     - 0 router markers, no unrouted net; sign-off drc and lvs pass
     - 177,462 logic cells routed
     - 25,744 (sign-off)
   * - r18 (ECO stage on r17's stage 9 database with 19 scan enable nets split before the repair and 12 ps of hold margin; not adopted, no sign-off run)
     - 4d2cbfe RTL, 758a060 flow
     - ECO stage and final views; the stage's own timing after the route: FF hold -6.4 ps and 39 pins over the slew limit, worse than r17, so both changes were taken out
     - +17.2 (ECO stage's own timing)
     - 0
     - -6.4 at FF (ECO stage's own timing, TNS -101.2 ps)
     - 0 (stage 11)
     - 0 router markers, no unrouted net; no sign-off drc
     - 177,862 logic cells routed
     - not measured
   * - r17m (masking revision on r17, with the Vt swaps' cell lookup fixed; whole sign-off of signoff/mvr_eco.toml)
     - 4d2cbfe RTL with eco/rtl.patch, fdace02 flow
     - whole sign-off run (FAIL: hold at FF -2.1 ps on 4 endpoints, core_clk port register skew 68.2 ps at SS from the base's tree, and the stale ir pending row, whose check now passes: VDD 1.85%, VSS 1.58%; open: slew on the scan enable tree, 44 SE pins at FF, worst 344.4 ps, and rtl); goals pass, cells_moved 8
     - +11.2 (sign-off)
     - 0
     - -2.1 at FF (sign-off, TNS -4.1 ps); met at SS and TT
     - 0 (stage 11)
     - 0 router markers, no unrouted net; sign-off drc and lvs pass
     - 178,236 cells (own check)
     - 25,823 (sign-off)
   * - r19 (base: the ECO stage again on r17's stage 9 database, the same route, with the Vt swaps' cell lookup fixed and late register leaves in SLVT; whole sign-off)
     - 4d2cbfe RTL, fdace02 flow
     - whole sign-off run (FAIL only on the stale port register skew pending row, whose check now passes: 59.1 ps at SS; open: hold at FF -2.2 ps on 21 endpoints, 17 SE pins over the slew limit at FF, rtl); 24 checks pass
     - +7.1 (sign-off)
     - 0
     - -2.2 at FF (sign-off, TNS -19.3 ps); met at SS and TT
     - 0 (stages 8 and 11)
     - 0 router markers, no unrouted net; sign-off drc and lvs pass
     - 177,462 logic cells routed
     - 25,744 (sign-off)
   * - r20 (base: the ECO timing session again on r19's route, with hold swaps on to RVT and to the launch flops of paths with no cell; whole sign-off)
     - 4d2cbfe RTL, c991c2f flow (7a20b65 gives the same database)
     - whole sign-off run (FAIL only on the stale hold pending row, whose check now passes at every corner: +4.0 ps at FF; open: 17 SE pins over the slew limit at FF, rtl); 25 checks pass
     - +8.1 (sign-off)
     - 0
     - +4.0 at FF, +13.7 at TT, +18.4 at SS (sign-off)
     - 0 (stages 8 and 11)
     - 0 router markers, no unrouted net; sign-off drc and lvs pass
     - 177,462 logic cells routed (339 in RVT)
     - 25,744 (sign-off)
   * - r20m (masking revision on r20, with the base's hold swaps on to RVT; partial and whole sign-off of signoff/mvr_eco.toml)
     - 4d2cbfe RTL with eco/rtl.patch, daa79a0 flow
     - own checks pass (8 moved, 763 cells and 13 flops added, 100 removed); whole sign-off SIGNOFF OPEN, 26 checks pass (drc, lvs, routing, ir, power, slack, clocks, goals among them); open: electrical (122 SE pins at FF, worst 406.0 ps) and rtl, both pending
     - +7.4 (sign-off)
     - 0
     - +0.9 at FF, +14.3 at TT, +11.8 at SS (sign-off)
     - 0 (stage 11)
     - 0 router markers, no unrouted net; sign-off drc and lvs pass
     - 178,150 cells (own check)
     - not measured
   * - r21m (masking revision on r20 with every scan enable leaf over 40 SE pins split ahead of the whole reroute; stage only)
     - 4d2cbfe RTL with eco/rtl.patch, 4ccff93 flow
     - ECO stage and timing session; no SE pin over the slew limit in the stage's timing (r20m: 122), but setup -16.1 ps at SS on the input path through the patched CDF cone; no sign-off run
     - -16.1 (stage, extracted)
     - -0.016 (stage)
     - +5.1 at FF (stage)
     - 0 (stage 11)
     - 0 router markers, no unrouted net
     - 441 scan enable buffers added
     - not measured
   * - r22m (masking revision on r20: the leaf split and a setup repair on the guides' parasitics; whole sign-off of signoff/mvr_eco.toml)
     - 4d2cbfe RTL with eco/rtl.patch, 566380d flow
     - own checks pass (10 moved, 1,200 cells and 13 flops added, 100 removed); whole sign-off FAIL only on the stale slew pending row (removed: no slew or capacitance miss at any corner), 26 checks pass; open: rtl
     - +13.5 (sign-off)
     - 0
     - +0.3 at FF, +15.6 at TT, +14.5 at SS (sign-off)
     - 0 (stage 11)
     - 0 router markers, no unrouted net; sign-off drc and lvs pass
     - 178,587 cells (own check)
     - 26,006 (sign-off)
   * - r21 (base: the ECO stage again on r17's route, with every scan enable leaf over 40 SE pins split ahead of the whole reroute and setup repaired on the guides; whole sign-off)
     - 4d2cbfe RTL, 76fc3f1 flow
     - whole sign-off SIGNOFF OPEN, 27 checks pass (slack, electrical, clocks, drc, lvs, routing, ir, power, goals among them); open: rtl
     - +6.4 (sign-off)
     - 0
     - +1.2 at FF, +14.7 at TT, +16.6 at SS (sign-off)
     - 0 (stage 11)
     - 0 router markers, no unrouted net; sign-off drc and lvs pass
     - 177,893 logic cells routed (161 in RVT)
     - 25,933 (sign-off)
   * - r23m (masking revision on r21, the masking stage of r22m; whole sign-off of signoff/mvr_eco.toml)
     - 4d2cbfe RTL with eco/rtl.patch, 566380d masking stage, 76fc3f1 base
     - own checks pass (8 moved, 535 cells and 13 flops added, 100 removed); whole sign-off SIGNOFF OPEN, 26 checks pass; open: rtl and electrical (3 pins of one untouched u_nbr_scan net over the slew limit at SS, 324.9 ps), both pending
     - +9.9 (sign-off)
     - 0
     - +1.7 at FF, +13.8 at TT, +22.5 at SS (sign-off)
     - 0 (stage 11)
     - 0 router markers, no unrouted net; sign-off drc and lvs pass
     - 178,341 cells (sign-off)
     - 25,987 (sign-off)
   * - r24m (masking revision r23m with the post-route electrical fix and a second whole route; whole sign-off of signoff/mvr_eco.toml)
     - 4d2cbfe RTL with eco/rtl.patch, 566380d masking stage, 2e18314 fix, 76fc3f1 base
     - own checks and clock report pass (9 moved, 535 cells and 13 flops added, 100 removed); views rebuilt; whole sign-off SIGNOFF OPEN, 27 checks pass (electrical among them); open: rtl, pending. The route of only the touched nets, tried first on r23m's database, stopped on DRT-1231 and kept 494 markers
     - +4.1 (sign-off)
     - 0
     - +1.3 at FF, +12.5 at TT, +20.0 at SS (sign-off)
     - 0 (fix stage)
     - 0 router markers, no unrouted net; sign-off drc and lvs pass
     - 178,341 cells (sign-off)
     - 25,987 (sign-off)
   * - r25 (base rebuilt from an empty build folder by the committed flow; own checks, clock report and views; sign-off run stopped before its end)
     - 4d2cbfe RTL, f8ca291 flow
     - final database in 2 h 38 min; floorplan and scan check, reset check, scan shift and clock report pass; a layout of its own, not r21's (the ECO stage changed 4,383 cells against r21's 4,416); sign-off stopped for memory in its timing audit: slack fails on one FF hold endpoint, rtl open, 20 other checks pass (lvs and drc among them)
     - +11.9 (stage 11)
     - 0
     - -0.3 at FF on 1 endpoint (sign-off); +2.2 at FF, +16.6 at SS (stage 11)
     - 0 (stage 8)
     - 0 router markers, no unrouted net (stage 11)
     - 177,848 logic cells routed (285 in RVT)
     - 26,124 (own check)
   * - r25m (masking revision on r25 with the base's clock wires kept; detailed route only)
     - 4d2cbfe RTL with eco/rtl.patch, f8ca291 masking stage, 65a3852 FIXED copies
     - masking stage as planned (5 leaves routed again, 4,422 clock nets kept); detailed route, attempt 2: DRT-0206 on 235 kept clock nets after its first iteration (432,106 violations); attempt 3: the kept wires as FIXED copies, 184,277 violations after the first iteration (base 61,839) and DRT-0206 on 7 kept trunk nets; not finished
     - 30.9 on the guides (stage)
     - n/a
     - -3.6 at FF on the guides, left to the swaps
     - 0 (stage)
     - route stopped after its first iteration (DRT-0206)
     - not finished
     - not finished
   * - r26m (masking revision on r25 with the base's clock wires kept; whole sign-off of signoff/mvr_eco.toml)
     - 4d2cbfe RTL with eco/rtl.patch, e82b44a flow (base's extraction in a session of its own)
     - routed in 18 iterations with no marker; 4,419 of 4,427 clock nets keep r25's wire (8 leaves excepted); own checks and clock report pass; post-route fix found nothing; sign-off SIGNOFF FAIL (25 passed; failed routing, lvs; open rtl): lvs fails on 2 shorts between kept clock wires and new signal wires on M2
     - +10.7 (sign-off)
     - 0
     - +5.3 at FF, +12.6 at TT, +17.9 at SS (sign-off)
     - 0 (stage)
     - 0 router markers, no unrouted net; drc passes, lvs 2 shorts
     - 178,352 logic cells (own check)
     - 25,985 (sign-off)
   * - r27m (masking revision on r25, kept clock wires as special nets in the detailed route, clearing stage; whole sign-off of signoff/mvr_eco.toml)
     - 4d2cbfe RTL with eco/rtl.patch, 4dcae26 flow, 328121c check_eco.tcl
     - routed in 64 iterations with 1 marker left, which the clearing stage removed (one hold buffer moved); 4,422 of 4,427 clock nets keep r25's wire, 5 leaves routed again; own checks, clock report and views pass; sign-off SIGNOFF OPEN (25 passed; open lvs, routing, rtl): one M2 short, a new flop's own SE pin on a kept clock wire
     - +6.6 (sign-off)
     - 0
     - +4.7 at FF, +14.9 at TT, +18.7 at SS (sign-off)
     - 0 (stage)
     - 0 router markers after the clearing stage, no unrouted net; drc passes, lvs 1 short
     - 178,352 logic cells (own check)
     - 25,985 (sign-off)
   * - r28m (masking revision on r25: r27m with new cells cleared of the kept clock shapes; whole sign-off of signoff/mvr_eco.toml)
     - 4d2cbfe RTL with eco/rtl.patch, 0c9cfff flow, 706e126 pending list
     - r27m's route; the clearing stage moved the hold buffer and the new flop whose SE pin lay on a kept clock wire, 0 markers left; 4,422 of 4,427 clock nets keep r25's wire, 5 leaves routed again; own checks, clock report and views pass; sign-off SIGNOFF OPEN (27 passed; open rtl, the naming fault)
     - +6.6 (sign-off)
     - 0
     - +4.7 at FF, +14.9 at TT, +18.7 at SS (sign-off)
     - 0 (stage)
     - 0 router markers, no unrouted net; drc, lvs and routing pass
     - 178,352 logic cells (own check)
     - 25,985 (sign-off)
   * - r29 (base built from an empty build folder by the committed flow; own checks; the sign-off's timing checks)
     - 4d2cbfe RTL, 0831af0 flow
     - final database in 2 h 36 min; floorplan and scan check, reset check and scan shift pass; the route and ECO stage give r21's figures (4,416 cells changed); ``signoff run --only timing``: slack, electrical, parasitics and corners pass; whole sign-off not run
     - +6.4 (sign-off)
     - 0
     - +1.2 at FF, +14.7 at TT, +16.6 at SS (sign-off)
     - 0 (stage 8)
     - 0 router markers, no unrouted net (stage 11)
     - 177,893 logic cells routed (161 in RVT)
     - 26,129 (own check)
   * - r29m (masking revision on r29; the clearing stage routes every signal net again from its guides)
     - 4d2cbfe RTL with eco/rtl.patch, flow of this run's commit
     - the first clearing stage stopped on DRT-1231 on a pin far from the moved cells; with every signal net routed again it moved 3 cells and left 0 markers; 4,422 of 4,427 clock nets keep r29's wire, 5 leaves routed again; own checks pass; 5 pins over the slew limit at SS on the stage's own extraction; whole sign-off not run
     - +17.2 (stage 11)
     - 0
     - +5.3 at FF, +21.1 at SS (stage 11)
     - 0 (stage)
     - 0 router markers, no unrouted net (stage)
     - 178,341 logic cells (own check)
     - 26,183 (own check)
   * - r30 (base: one make signoff; hold swaps keep XOR2, XNOR2 and HAxp5 off RVT; post-route electrical guard)
     - 4d2cbfe RTL, 4bf12ca flow
     - ECO stage's timing session on r29's route, nothing to fix for slew; whole sign-off SIGNOFF OPEN (rtl only); own checks and views pass
     - +6.4 (sign-off)
     - 0
     - +4.0 at FF, +14.7 at TT, +16.6 at SS (sign-off; stage +4.0 at FF)
     - 0 (stage 8)
     - 0 router markers, no unrouted net (stage 11); drc passes
     - 177,893 logic cells routed (145 in RVT)
     - 26,129 (own check)
   * - r30m (masking revision on r30; the clearing stage resizes slew drivers)
     - 4d2cbfe RTL with eco/rtl.patch, 4bf12ca flow
     - clearing stage: 2 drivers resized (u_nbr_scan/_27394_ BUFx2 to BUFx6f), 5 cells moved, 0 markers; nothing to fix after timing; whole sign-off SIGNOFF FAIL, its electrical check failing only on the stale pending row for r29m's slew miss, since removed (the electrical check alone on r30m with the new list: PASS, 13 of 13 items), with rtl open; own checks, eco-check and views pass
     - +5.6 (sign-off)
     - 0
     - +4.0 at FF, +13.6 at TT, +18.9 at SS (sign-off)
     - 0 (stage)
     - 0 router markers, no unrouted net (stage); drc passes
     - 178,342 logic cells (own check)
     - 26,183 (own check)
