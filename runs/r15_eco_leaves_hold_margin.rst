r15: ECO stage with estimated new nets, split clock leaves and a hold margin on scan and port endpoints
======================================================================================================

Run r15 ran the ECO stage of commits 23379f6 and ae1ab07 on stage 9's routed database of run r08 (RTL of commit
4d2cbfe): ``make -o build/flow/9_droute.odb build/flow/11_eco.odb``, then ``make final``, the own checks and the
whole sign-off run (``signoff run signoff/mvr.toml -j 7 --record``).

Why
---

Run r14 left four classes open, each with a cause in the ECO stage (see r13 and r14):

- hold at FF, -5.1 ps on three endpoints: two scan inputs fed straight from another flop's QN and one input port path,
  after a reroute that moved their capture clocks by up to 13 ps past the repair's 8 ps margin;
- slew at FF, 30 SE pins of snapshot RAM 1's read registers: the repair read the extracted file of the old wires
  alone, so the scan enable tree's new buffers had no wire when it sized them;
- clock slew at TT, 11 register clock pins over 60 ps (worst 68.6 ps) on leaves of 9 to 19 sinks that a BUFx12 or
  BUFx8 already drives;
- the masking revision's slew and capacitance on net reg_addr[0] (run r13m), for the same cause as the SE pins.

What changed
------------

- flow/eco.tcl (and flow/mask.tcl) read the extracted file over placement estimates of every net, so the repair
  estimates each net that it makes or changes. The estimator stops a repair on nets edited after its first estimate
  (EST-0104, seen on the first try of this run), so every edit of the database comes before it.
- flow/eco_leaves.tcl splits each clock leaf with a register clock pin over 58 ps at SS on the extracted wires: its
  sinks part in two by place, and the half farther from the driver gets a clone of the driver at its centroid, fed
  from the driver's own input net, so the tree keeps its depth.
- flow/eco_hold.tcl buffers every SI pin and every endpoint of an input port path with less than 14 ps of hold slack
  at FF after the hold repair, where setup has 150 ps to spare, with a BUFx2 at the pin.
- flow/eco_vt.tcl takes the leaf buffer that clocks the launch of a setup endpoint still failing after the data
  swaps, or the capture of a failing hold endpoint, to SLVT, timed alone and kept only if no worst slack under its
  margin falls (base revision only; the masking revision freezes the tree).

The stage
---------

::

   eco: before, timing 11_eco_before: SS setup -69.0 ps (TNS -616.7), hold 15.2 ps (TNS 0.0); FF setup 217.1 ps (TNS 0.0), hold 0.4 ps (TNS 0.0)
   eco: 68 register clock pins over 58.0 ps at SS, 9 leaves split; on the split leaves' estimated wires 0 pins over, worst 50.9 ps
   [INFO RSZ-0034] Found 402 slew violations.
   [INFO RSZ-0038] Inserted 576 buffers in 343 nets.
   eco_skew: 6 buffers on 3 leaves; of 133 endpoints under 20.0 ps, 3 captured 30.0 ps or more before launch, 0 of those without the slack around them
   [INFO RSZ-0032] Inserted 432 hold buffers.
   eco: hold margin round 1, 3701 scan and port endpoints under 14.0 ps at FF, 3701 buffered, 0 left for their setup slack
   eco: after the repair, timing 11_eco_repaired: SS setup 15.4 ps (TNS 0.0), hold 28.4 ps (TNS 0.0); FF setup 216.7 ps (TNS 0.0), hold 6.7 ps (TNS 0.0)
   eco: 4846 cells changed, 172858 nets unrouted and routed again globally
   (global route: no overflow on any layer, 1,836,461 um)
   eco: routed in detail in 2828 s
   eco 11_eco: 0 router markers left
   eco: 304682 router patches in the routed wires
   eco: after, timing eco_11_eco: SS setup -1.9 ps (TNS -1.9), hold 24.1 ps (TNS 0.0); FF setup 233.6 ps (TNS 0.0), hold -0.2 ps (TNS -0.2)
   eco_vt: clock leaf buffer clkbuf_2_3__f_u_cdf\/g_context\[14\].u_context\/record_clk to SLVT, SS setup -1.93 to 3.93 ps
   eco_vt: clock leaf buffer clkbuf_leaf_10_core_clk_centroid6711_regs to SLVT, FF hold -0.21 to -0.03 ps
   eco_vt: clock leaf buffer clkbuf_leaf_143_core_clk_centroid6711_regs to SLVT, FF hold -0.03 to 0.02 ps
   eco: after vt swaps, timing eco_11_eco_vt: SS setup 3.9 ps (TNS 0.0), hold 24.1 ps (TNS 0.0); FF setup 233.5 ps (TNS 0.0), hold 0.0 ps (TNS 0.0)

The stage's own electrical report on the routed wires (SS and FF) is empty. The hold margin took 3,701 BUFx2, far
more than the SI pins that missed in r13 and r14 (a QN-to-SI path holds 15 to 20 ps at FF, so many sit under 14 ps),
and the detailed route took 47 minutes (r13: 43). The hold path that missed at FF before the leaf swaps is r14's
(u_desc/queue[0][53] to queue[0][292] SI): it was over 14 ps before the reroute, and the reroute gave its capture
leaf (clkbuf_leaf_10, BUFx8) 49.6 ps against 22.4 ps at the launch, so its SI pin had no buffer. The SLVT swap of
that leaf buffer gained only 0.2 ps, since the leaf's delay is in its wire.

Sign-off
--------

The whole run took 100 minutes at ``-j 7``, beside the masking revision's run::

   SIGNOFF FAIL mvr (not signed off): 23 passed; failed: slack, clocks; open: rtl, ir, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  slack        36 of 37 items passed
           fail pending/hold/*: nothing fails under the pending row mvr:slack:hold/*: remove the row
   FAIL  clocks       16 of 17 items passed
           fail pending/slew/*: nothing fails under the pending row mvr:clocks:slew/*: remove the row
   OPEN  electrical   11 of 13 items passed
           fail slew/func/FF: 21 pins over; worst u_cdf/g_context[23].u_context.u_record_gate.u_icg/SE 0.3284 ns (at most 0.32)
           fail slew/shift/FF: the same
   OPEN  ir           1 of 2 items passed
           fail drop/VDD: 2.1206 % (at most 2), 14.8 mV at g_bank[7].u_bank/u_ram (137.948, 157.056)
   OPEN  rtl          4 of 6 items passed (4,192 of 26,439 registers and 256 macro inputs)
   PASS  drc, lvs, routing, parasitics, corners, placement, macros, grid, power, equiv, gatesim, and the rest

Slack and clocks failed only on their stale pending rows, which are removed: setup and hold are met at every corner
in both modes, and no register clock pin is over 60 ps at TT (worst 56.0 ps, u_cdf/u_snap1/rdata[145]). With the rows
removed, ``signoff run signoff/mvr.toml --only parasitics,slack,clocks -j 8 --out build/signoff/r15_timing`` gave
``PASS  slack  36 of 36 items passed``; its clocks check had not ended when this record was written, so clocks
without its row rests on the whole run's items (16 of 17 passed, the one failure being the stale row).

.. list-table::
   :header-rows: 1

   * - Check (func mode)
     - r14
     - r15
   * - setup at SS (ps)
     - met (stage +12.8)
     - +3.9, u_cdf/g_context[14].u_context/record[5] to u_cdf/picked_q[13]
   * - hold at FF (ps)
     - -5.1 on 3 endpoints
     - +1.8, g_lane[1].u_lane/g_context[0].u_entry.costs[43] to look_joint[4]
   * - hold at TT, SS (ps)
     - met, met
     - +12.4, +14.6
   * - register clock pins over 60 ps at TT
     - 11 (worst 68.6 ps, r13)
     - 0 (worst 56.0 ps)
   * - slew pins over 320 ps at FF
     - 30 (worst 332.6 ps)
     - 21 (worst 328.4 ps), all SE pins
   * - VDD drop
     - 2.12% (r13)
     - 2.12%
   * - power at TT on the workload
     - 108.4 mW (r13)
     - 108.5 mW (78.1 mW the SRAMs' estimate)

The SE pins left over the slew limit belong to the scan enable tree, which the repair sizes before the whole reroute
and which the timing session after the route does not see, since it holds scan_en at 0. The stage's leaf split,
hold margin and estimates cost 0.54 points of utilisation (55.90% to 56.44%).

Own checks
----------

::

   check_floorplan: pass utilization: 56.44% (cells 25903.9, macros 8097.0, L core 60247.0 um2), routed, fill and decap left out
   check_floorplan: pass vt: SLVT 17.9% of 176983 cells (LVT 145378, RVT 0), limit 28%
   check_floorplan: pass chains: lengths 3369 3369 3369 3369 3369 3369 3369 3369, 0 scan flops off the chains
   reset_check: pass
   scan_shift: all 8 chains shift on build/flow/final/mvr.v
   clock_report: SS core_clk at 26876 registers, insertion 460.8 to 580.1 ps (mean 504.9), skew 119.3 ps
   clock_report: FF core_clk at 26876 registers, insertion 287.3 to 359.0 ps (mean 314.3), skew 71.7 ps
   clock_report: pass, every macro clock pin leads its flops on build/flow/final/mvr.odb

.. image:: img/r15_final_layout.png
   :width: 600

.. image:: img/r15_final_clock.png
   :width: 600

Static drop on VDD from the sign-off's voltage file (scripts/ir_map.py, 2 um bins, each showing its worst pin):
the same hot spot as r13, at bank 7 beside the inner corner.

.. image:: img/r15_ir_vdd.png
   :width: 600
