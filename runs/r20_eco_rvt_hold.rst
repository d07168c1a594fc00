r20: the base's ECO timing session again on r19's route, with hold swaps on to RVT and to launch flops
=======================================================================================================

Run r20 ran the base revision's ECO timing session (stage 11_eco) again on r19's routed database with the flow of
commit c991c2f (RTL of commit 4d2cbfe; commit 7a20b65 reads the RVT Liberty before the database and gives the same
database, below). Repair, global route and detailed route are r19's (and r17's): make
reran only 11_eco, whose inputs changed, and the final views. Then the whole sign-off run (``make signoff-base``:
``signoff run signoff/mvr.toml -j 8 --record`` with the own checks beside it, then the clock report on its
parasitics), the check tests of the reset check and the scan shift, and the views.

Why
---

r19's sign-off left hold at FF at -2.2 ps on 21 endpoints. Its worst was a flop feeding a flop with no cell between
(u_nbr_scan/g_fill_list[2].g_entry[4].vector_q[4] to g_read_list[2].mv_n[1][4]), and the others had only LVT cells,
most of them hold buffers, which the step from SLVT to LVT cannot slow. A trial on r17's sign-off parasitics that
went on to RVT took 177 cells and left the flop-to-flop endpoint alone (runs/r19_eco_vt_lookup.rst). On r20's
route a trial session found that the launch flop of that endpoint in RVT (SDFHx1_ASAP7_75t_R) took its slack to
+8.4 ps, with the worst setup slack, the FF hold TNS elsewhere and the count of pins over the slew limit unchanged.

What changed
------------

- flow/rvt.tcl (new): reads the RVT abstracts into the database on first use and the RVT Liberty into both corners,
  with RVT kept from every repair (``set_dont_use``).
- flow/eco_vt.tcl, hold: each cell on a path under the 4 ps hold margin goes one threshold slower a round, SLVT to
  LVT and then LVT to RVT; a path with no logic cell left to slow has its launch flop taken one threshold slower.
  Each swap stays only if the worst setup slack at each corner stays at or above 10 ps (or does not fall where it
  was lower), the FF hold TNS does not grow and no new pin goes over its slew limit.
- The RVT cells are read by the masking stage (flow/mask.tcl), merged into the GDS (flow/layout.mk), taken by the
  views (VIEWS_VT), the clock report, the reset check, the scan shift and their check tests.

The stage
---------

::

   11_eco 702.73 s (r19: 315 s; the added time is the hold swaps' per-swap timing)
   eco: after, timing eco_11_eco: SS setup 4.7 ps (TNS 0.0), hold 14.0 ps (TNS 0.0); FF setup 185.9 ps (TNS 0.0), hold -5.8 ps (TNS -100.3)
   eco_vt: round 1, 2 endpoints under 10.0 ps, 6 cells to SLVT
   eco_vt: hold round 1, 185 endpoints under 4.0 ps, 370 cells one threshold slower
   eco_vt: hold round 2, 24 endpoints under 4.0 ps, 37 cells one threshold slower
   eco_vt: hold round 3, 0 endpoints under 4.0 ps, 0 cells one threshold slower
   eco_vt: 68 cells to LVT and 312 to RVT for hold, 27 launch flops one threshold slower; 2 swaps taken back for setup, 1 for hold or slew
   eco_vt: 0 of 0 clock leaf buffers to SLVT
   eco_vt: 13 of 13 slew drivers to SLVT, 17 pins over 320.0 ps left
   eco_vt: 53 register clock pins more than 55.0 ps after the mean at SS, 14 of 15 leaf buffers to SLVT, 24 left (mean 504.1 ps)
   eco: after vt swaps, timing eco_11_eco_vt: SS setup 11.3 ps (TNS 0.0), hold 18.4 ps (TNS 0.0); FF setup 187.1 ps (TNS 0.0), hold 4.0 ps (TNS 0.0)

A first run of the stage, before commit c991c2f, looked for the launch flop behind the startpoint, while the timer
names the launch flop's output pin as the startpoint; it found no launch flop and ended at -2.2 ps on the one
flop-to-flop endpoint. The committed stage takes the flop from the startpoint pin itself.

The clock report after the sign-off counted 26,849 registers where r19 had 26,876: its session read the RVT Liberty
after the database, so the 27 RVT flops were tied to no Liberty cell and were no registers to the timer. Commit
7a20b65 reads the RVT Liberty before any database (flow/rvt.tcl), for the clock report, the masking stage and the
ECO timing session alike. The base's timing session run again with it on the same routed database gave r20's
database exactly: every instance's master and place, and the same stage log. The clock report below is the run
with the fix.

Own checks, check tests and clock report
----------------------------------------

::

   check_floorplan: pass utilization: 56.50% (cells 25940.2, macros 8097.0, L core 60247.0 um2), routed, fill and decap left out
   check_floorplan: pass vt: SLVT 17.8% of 177462 cells (LVT 145584, RVT 339), limit 28%
   check_floorplan: pass chains: lengths 3369 3369 3369 3369 3369 3369 3369 3369, 0 scan flops off the chains
   check_floorplan: all checks pass on build/flow/final/mvr.odb
   reset_check: pass
   scan_shift: all 8 chains shift on build/flow/final/mvr.v
   reset-check-test: reset_check: FAIL a control output is unknown after reset (ms_ready x, as it must)
   scan-shift-test: scan_shift: FAIL chain 3: 3369 flops, inverting, 256 bits compared, 122 mismatches, 0 X (7 chains pass, as they must)
   clock_report: SS core_clk at 26876 registers, insertion 439.3 to 576.1 ps (mean 504.1), skew 136.8 ps
   clock_report: FF core_clk at 26876 registers, insertion 272.9 to 361.9 ps (mean 313.3), skew 89.0 ps
   clock_report: pass, every macro clock pin leads its flops on build/flow/final/mvr.odb

Sign-off
--------

``make signoff-base`` took 105 minutes: the final views (3), the whole sign-off at ``-j 8`` (99, 10:04 to 11:43) with
the own checks beside it, and the clock report. A first run of the masking revision's repair and global route,
later discarded, ran beside the sign-off for 11 minutes::

   SIGNOFF FAIL mvr (not signed off): 25 passed; failed: slack; open: rtl, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  slack        36 of 37 items passed
           setup/func/SS: 0.008146 ns, sym_data[12] to u_cdf/g_context[15].u_context/upward[0]$_DFF_P_/D
           hold/func/SS: 0.018437 ns; hold/func/TT: 0.0137 ns
           hold/func/FF: 0.004004 ns (at least 0), u_nbr_scan/g_fill_list[2].g_entry[2].vector_q[11]$_DFF_P_/QN to u_nbr_scan/g_read_list[2].mv_n[0][75]$_DFF_P_/D
           (the same in shift mode)
           fail pending/hold/*: nothing fails under the pending row mvr:slack:hold/*: remove the row
   PASS  clocks       16 of 16 items passed
           port_skew/func/SS/core_clk: 0.059093 ns (at most 0.0625); slew/func/TT: 51.777 ps (at most 60)
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS, TT, FF: 8, 12 and 17 pins over, worst u_cdf/g_context[60].u_context.record[20]$_SDFF_PP1_/SE 0.3481 ns at FF (at most 0.32)
           (the same in shift mode; capacitance passes at every corner)
   OPEN  rtl          4 of 6 items passed
   PASS  drc, lvs (with the RVT layouts merged), routing, ir (VDD 1.849%, VSS 1.5837%), power (108.6 mW), parasitics,
         corners, placement, macros, grid, equiv, gatesim, goals and the rest

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - r19
     - r20
   * - setup at SS (ps)
     - +7.1
     - +8.1
   * - hold at SS / TT / FF (ps)
     - +14.0 / +4.8 / -2.2 on 21 endpoints (TNS -19.3)
     - +18.4 / +13.7 / +4.0, met
   * - pins over the slew limit at FF
     - 17 SE pins, worst 348.1 ps
     - 17 SE pins, worst 348.1 ps
   * - core_clk port register skew at SS (ps)
     - 59.1
     - 59.1
   * - register clock slew at TT, worst (ps)
     - 51.8
     - 51.8
   * - static drop, VDD / VSS
     - 1.85% / 1.58%
     - 1.85% / 1.58%
   * - power at TT on the workload (mW)
     - 108.57
     - 108.56 (an estimate: the SRAMs' share rests on their typical views)

What it decided
---------------

- Hold is met at every corner in both modes, so the row mvr:slack:hold/* is removed from the pending list; slack
  failed in this run only on that stale row.
- RVT stays in the flow as the last step of the post-route hold swaps only: 339 cells in RVT, 27 of them launch flops.
- The base's misses left are SE slew (the same route as r17 and r19) and rtl. With the hold row removed, the same
  database gives SIGNOFF OPEN; no second run was made to show it.
- The masking revision is built again on r20's database (r20m), so that it takes the closed port register skew and
  the new hold swaps.

.. image:: img/r20_final_clock.png
   :width: 600

.. image:: img/r20_final_layout.png
   :width: 600

The layout is r19's route; the pictures differ from r19's only in the cells' threshold flavours.
