r16: ECO stage with the extracted wires read into both corners, and SLVT drivers for the last slew misses
=========================================================================================================

Run r16 ran the ECO stage of commits ee8c47f and e1751c3 on stage 9's routed database of run r08 (RTL of commit
4d2cbfe): ``make -o build/flow/9_droute.odb build/flow/11_eco.odb``, then ``make final``, the own checks and the
whole sign-off run (``signoff run signoff/mvr.toml -j 7 --record``).

Why
---

Run r15 left 21 SE pins of the scan enable tree over the slew limit at FF (worst 328.4 ps), while the ECO stage's
own report on the same wires was empty. A session built as the stage builds its own (flow/corners.tcl, both corners,
the stage's SPEF file read with ``read_spef`` and no ``-corner``) on r15's final database showed why:

::

   corner slow: net6578  Wire capacitance: 26.377-26.377   (the SPEF file's figure)
   corner fast: net6578  Wire capacitance: 18.328-19.297   (not the file's)
   u_cdf/g_context[23].u_context.u_record_gate.u_icg/SE at FF: 297.5 ps (sign-off: 328.4 ps)

Read without ``-corner``, the file reached the slow corner only, and the fast corner timed every wire on the
estimator's figures. So the repair before the reroute and the timing session after it never saw the FF slew of the
extracted wires, and their FF hold figures rested on estimates too (r15's stage read FF hold 0.0 ps, the sign-off
+1.8 ps). With the file read into each corner (``read_spef -corner slow`` and ``-corner fast``), the same session
gives the sign-off's 21 pins and 328.4 ps exactly. Three earlier attempts on this miss (r10, r12, r15) changed the
repair's margins and estimates, not this.

A Vt swap of the tree's drivers was tried on r15's final database first, in a session like the sign-off's: four BUFx24
of the tree, the two ahead of the worst pin among them, to SLVT gained 1.0 ps (328.4 to 327.4 ps), since the edge
there is set by the wire, not the driver.

What changed
------------

- flow/eco.tcl, flow/eco_timing.tcl and flow/mask.tcl read each extracted file into both corners.
- flow/eco_vt.tcl takes the driver of each pin within 5% of the slew limit after the route to SLVT, which changes no
  wire, and keeps a swap only if that pin's edge gets faster and no worst slack of setup or hold at either corner
  falls under its margin. The masking revision leaves drivers on clock nets alone, since its tree is frozen.

The stage
---------

The first session took 754 s, the detailed route 2,338 s on 14 threads, and the timing session 257 s::

   eco: before, timing 11_eco_before: SS setup -69.0 ps (TNS -616.7), hold 15.2 ps (TNS 0.0); FF setup 205.4 ps (TNS 0.0), hold 0.9 ps (TNS 0.0)
   eco: 68 register clock pins over 58.0 ps at SS, 9 leaves split; on the split leaves' estimated wires 0 pins over, worst 48.3 ps
   [INFO RSZ-0034] Found 414 slew violations.
   [INFO RSZ-0038] Inserted 582 buffers in 355 nets.
   eco_skew: 6 buffers on 3 leaves; of 133 endpoints under 20.0 ps, 3 captured 30.0 ps or more before launch, 0 of those without the slack around them
   [INFO RSZ-0032] Inserted 303 hold buffers.
   eco: hold margin round 1, 2732 scan and port endpoints under 14.0 ps at FF, 2732 buffered, 0 left for their setup slack
   eco: after the repair, timing 11_eco_repaired: SS setup 20.3 ps (TNS 0.0), hold 26.7 ps (TNS 0.0); FF setup 216.2 ps (TNS 0.0), hold 8.0 ps (TNS 0.0)
   eco: 3747 cells changed, 172858 nets unrouted and routed again globally
   (global route: no overflow on any layer, 1,834,950 um)
   eco: routed in detail in 2124 s
   eco 11_eco: 0 router markers left
   eco: after, timing eco_11_eco: SS setup -5.3 ps (TNS -18.2), hold 13.0 ps (TNS 0.0); FF setup 218.4 ps (TNS 0.0), hold -2.7 ps (TNS -2.7)
   eco_vt: clock leaf buffer clkbuf_3_4__f_u_cdf\/g_context\[2\].u_context\/record_clk_clone_1 to SLVT, SS setup -1.3 to 5.9 ps
   eco_vt: clock leaf buffer clkbuf_leaf_10_core_clk_centroid6711_regs to SLVT, FF hold -2.7 to 0.7 ps
   eco_vt: u_cdf/u_snap3/_468_ drives u_cdf/_49325_/A, to SLVT: 322.7 to 282.6 ps
   eco_vt: u_cdf/u_snap0/u_ram_gate.u_icg drives u_cdf/u_snap0/u_ram_gate.u_icg/GCLK, to SLVT: 312.1 to 267.2 ps
   (the same for the clock gates of snapshot RAMs 1 to 3, and 1 to 1.3 ps on four drivers of the scan enable tree)
   eco_vt: 8 of 8 slew drivers to SLVT, 0 pins over 320.0 ps left
   eco: after vt swaps, timing eco_11_eco_vt: SS setup 5.9 ps (TNS 0.0), hold 11.4 ps (TNS 0.0); FF setup 221.1 ps (TNS 0.0), hold 0.7 ps (TNS 0.0)

With the FF wires extracted, the hold margin on scan and port endpoints took 2,732 BUFx2 (r15: 3,701 on estimates).
The stage's report of the routed wires before the swaps (reports/11_eco_electrical.txt) holds one pin, at SS: an
INVx1 in snapshot RAM 3's read logic drives an 80 um net (22.7 fF of wire) to u_cdf/_49325_/A. Its SLVT twin brings
that pin to 282.6 ps. The SLVT clock gates of the four snapshot RAMs bring their macro clock pins' edges from about
311 ps to 267 ps and their clocks a little earlier; the worst SS hold falls from 18.8 to 11.4 ps with them.

Own checks
----------

::

   check_floorplan: pass utilization: 56.30% (cells 25823.9, macros 8097.0, L core 60247.0 um2), routed, fill and decap left out
   check_floorplan: pass vt: SLVT 18.0% of 175895 cells (LVT 144280, RVT 0), limit 28%
   check_floorplan: pass chains: lengths 3369 3369 3369 3369 3369 3369 3369 3369, 0 scan flops off the chains
   check_floorplan: all checks pass on build/flow/final/mvr.odb
   reset_check: pass
   scan_shift: all 8 chains shift on build/flow/final/mvr.v (3,369 flops each, 256 bits compared, 0 mismatches, 0 X)
   clock_report: SS core_clk at 26876 registers, insertion 457.5 to 581.9 ps (mean 504.7), skew 124.4 ps
   clock_report: FF core_clk at 26876 registers, insertion 286.0 to 360.2 ps (mean 314.0), skew 74.2 ps
   clock_report: pass, every macro clock pin leads its flops on build/flow/final/mvr.odb

.. image:: img/r16_final_layout.png
   :width: 600

.. image:: img/r16_final_clock.png
   :width: 600

Sign-off
--------

The whole run took 92 minutes at ``-j 7``, beside the masking revision's run::

   SIGNOFF FAIL mvr (not signed off): 25 passed; failed: clocks; open: rtl, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 61.021 ps (at most 60), u_cdf/u_snap1/rdata[145]$_DFF_P_/CLK; 4 of 26966 pins over
           fail slew/shift/TT: the same
   OPEN  ir           1 of 2 items passed
           fail drop/VDD: 2.1204 % (at most 2), 14.8 mV at g_bank[7].u_bank/u_ram (137.948, 157.056)
   OPEN  rtl          4 of 6 items passed (4,192 of 26,439 registers and 256 macro inputs)
   PASS  drc, lvs, routing, parasitics, corners, placement, macros, grid, power, equiv, gatesim, goals and the rest

.. list-table::
   :header-rows: 1

   * - Check (func mode)
     - r15
     - r16
   * - setup at SS (ps)
     - +3.9
     - +5.9, u_cdf/picked_q[13]
   * - hold at FF (ps)
     - +1.8
     - +0.7, u_cdf/g_context[71].u_context.record[0]
   * - hold at TT, SS (ps)
     - +12.4, +14.6
     - +10.1, +11.4
   * - slew pins over 320 ps
     - 21 at FF (worst 328.4 ps), SE pins
     - none at any corner
   * - register clock pins over 60 ps at TT
     - 0 (worst 56.0 ps)
     - 4 (worst 61.0 ps, u_cdf/u_snap1/rdata[145])
   * - VDD drop
     - 2.12%
     - 2.12% (14.8 mV), VSS 1.93%
   * - power at TT on the workload
     - 108.5 mW
     - 108.4 mW (78.1 mW the SRAMs' estimate)

The scan enable tree passes at every corner, so the slew class is closed in the base revision, and the electrical
pending row is removed. A new miss took its place: four register clock pins at TT are over 60 ps by up to 1.0 ps,
the worst at the same pin that was r15's worst (56.0 ps). The ECO stage splits slow clock leaves on the wires
before its whole reroute, and its timing session after the route does not look at register clock pins, so this
reroute's change to that leaf is first seen at sign-off. The row stands in signoff/pending with the remedies left.
The drop at bank 7 is unchanged; run r16's voltage files give the same split as r15's (scripts/ir_macros.py):

::

   macro                                       node (um)  drop mV  cells mV  step mV
   g_bank[7].u_bank/u_ram             (  137.9,   157.1)    14.84      7.21     7.63
   g_bank[1].u_bank/u_ram             (   31.4,   157.1)    14.33      7.99     6.34
   g_bank[6].u_bank/u_ram             (  111.9,   157.1)    13.23      7.43     5.81

Each bank's node drops 5.8 to 7.6 mV more than the worst cell within 8 um of it, so most of the drop at the banks
lies in the macro grid between the mesh and the bank, not in the M8/M9 mesh.

The base views were rebuilt from r16's final database and the run's parasitics (``make views``), and their check
passed (697 ports, 343 obstructions, 11 view files).
