r14: hold Vt swaps on r13's layout
==================================

Run r14 ran the ECO stage's timing session of commit 3c0e06e (flow/eco_timing.tcl with the hold swaps of
flow/eco_vt.tcl) on r13's routed database and SPEF file, built the final views, and ran the sign-off's timing checks
on them (``signoff run signoff/mvr.toml --only parasitics,slack,electrical,clocks -j 6 --out build/signoff/r14_timing``),
beside the masking revision's sign-off run. Nothing else changed from r13: the swaps exchange SLVT and LVT cells,
which share every pin and blockage shape, so r13's whole run stands for every other check.

Why
---

r13's worst hold path at FF ran from the input port sym_data[6] through an SLVT input buffer (input426, BUFx2) and
an SLVT AND4 into u_cdf/g_context[62].u_context.selected (-7.3 ps). The setup repair had chosen those cells. The
timing session now takes the SLVT cells on every data path that misses hold by less than 4 ps back to LVT, and
keeps a swap only where the worst setup slack at each corner stays at 10 ps or more (or does not fall). The first
version read the paths again after each swap and crashed in OpenSTA's path expansion on a stale path; the committed
one gathers the cells of every failing path first.

::

   eco: 300904 router patches in the routed wires
   eco: after, timing eco_11_eco: SS setup -5.2 ps (TNS -5.4), hold 10.3 ps (TNS 0.0); FF setup 242.7 ps (TNS 0.0), hold -5.3 ps (TNS -10.0)
   eco_vt: round 1, 13 endpoints under 10.0 ps, 13 cells to SLVT
   eco_vt: hold round 1, 61 endpoints under 4.0 ps, 5 cells to LVT
   eco_vt: hold round 2, 58 endpoints under 4.0 ps, 0 cells to LVT
   eco_vt: 5 cells to LVT for hold, 0 left in SLVT for setup
   eco: after vt swaps, timing eco_11_eco_vt: SS setup 12.8 ps (TNS 0.0), hold 15.7 ps (TNS 0.0); FF setup 242.7 ps (TNS 0.0), hold -5.3 ps (TNS -9.0)

Sign-off timing checks
----------------------

::

   OPEN  electrical   11 of 13 items passed
           fail slew/func/FF: 30 pins over; worst u_cdf/u_snap1/rdata[233]$_DFF_P_/SE 0.3326 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed
   OPEN  slack        34 of 36 items passed
           fail hold/func/FF: -0.005116 ns (at least 0), u_desc/queue[0][53]$_DFFE_PP_/QN to u_desc/queue[0][292]$_DFFE_PP_/SI; 3 of 56000 endpoints miss, by 0.0109 ns in all
           fail hold/shift/FF: the same

Hold at TT is met (r13: -1.9 ps on one endpoint), and at FF three endpoints miss (r13: seven), by 5.1, 4.6 and
1.1 ps:

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack at FF (ps)
   * - u_desc/queue[0][53] (QN, no cell to SI)
     - u_desc/queue[0][292] (SI)
     - -5.1
   * - u_cdf/g_context[34].u_context/record[30] (QN, no cell to SI)
     - g_lane[5].u_lane/g_context[53].u_entry.costs[18] (SI)
     - -4.6
   * - input port sym_data[3]
     - u_cdf/g_context[62].u_context.selected (D)
     - -1.1

The two scan paths have no cell between the flops, so no Vt swap can reach them; their capture clocks arrive 50 to 60
ps after their launch clocks through other gated branches. They need a delay cell on the SI net, that is a repair
margin on the scan and port endpoints alone before the reroute, or a second, incremental route. The views were
built again from r14 with the parasitics of this run (``make views``), and their check passed.
