r28m: the masking revision with cells cleared of the kept clock wires
=====================================================================

Run r28m is the masking revision on run r25's database (runs/r25_base_clean_rebuild.rst), RTL of commit 4d2cbfe
with eco/rtl.patch, flow of commit 0c9cfff. It is r27m (runs/r27m_masking_special_clock.rst) from the clearing
stage on: the patched synthesis, the netlist patch, the base's extraction, the masking stage and the detailed route
are r27m's, since none of their inputs changed; the clearing stage, whose script changed, and everything after it
ran again through make::

   make -o build/flow/11_eco.odb -o build/eco/flow/patch.tcl -o build/eco/flow/eco/start.spef mask-final

Why
---

r27m's sign-off found one M2 short between the kept leaf clknet_leaf_565_core_clk_centroid6727_regs and net6447:
the SE pin of the new flop u_regs/ref_mask[3] is an M2 bar inside the cell, which the masking stage had placed on
a kept M2 segment of that leaf. The router reports no marker for a pin on a fixed shape, so r27m's clearing stage,
which read only the router's markers, did not see it.

What changed
------------

flow/mask_clear.tcl (commit 0c9cfff): besides the cells under the router's markers, every cell off the kept clock
nets whose pin or obstruction on M1, V1 or M2 comes within the layer's spacing of a kept clock shape (segments,
patches and vias' boxes, in bins of 2 um) moves; a new place must keep the larger of M1's and M2's spacings from
every kept clock shape on M1 and M2 and every via between them; after its route the stage looks again and fails if
a cell is left within spacing.

Clearing stage
--------------

1,408 s (14 threads), 1,154 s of it in the detailed router::

   mask: 1 router markers in build/eco/flow/reports/11_eco_drc.rpt
   mask: marker Short on M2 at 244.2910 15.3360 244.3550 15.3540 um between clknet_leaf_6_u_cdf\/u_snap3\/capture_clk and u_cdf/u_snap3/net18467: moving u_cdf/u_snap3/hold18476
   mask: u_regs/ref_mask\[3\]$_SDFFE_PP0P_ has a pin or obstruction on M2 78403 63756 79421 63774 within 0.018 um of clknet_leaf_565_core_clk_centroid6727_regs 79056 63756 79650 63774: moving it
   mask: 1 cells off the kept clock nets come within spacing of a kept clock shape
   mask: u_cdf/u_snap3/hold18476 moved from 244188 15120 to 244188 15660 R0 (clear of clknet_leaf_6_u_cdf\/u_snap3\/capture_clk and every kept clock shape on M1 and M2 by 0.018 um)
   mask: u_regs/ref_mask\[3\]$_SDFFE_PP0P_ moved from 78192 63720 to 78516 62910 MX (clear of clknet_leaf_565_core_clk_centroid6727_regs and every kept clock shape on M1 and M2 by 0.018 um)
   mask: 7 nets of the moved cells unrouted and routed again globally: u_cdf/u_snap3/_254_ u_cdf/u_snap3/net18467 clknet_leaf_571_core_clk_centroid6727_regs mask_net_5 mask_net_359 net6447 {g_lane\[2\].u_lane/_02244_}
   mask: 4422 kept clock wires given to the router as special nets (235738 shapes)
   mask: routed in detail in 1154 s
   mask: 4422 kept clock wires put back
   mask 11_eco_clear: 2 cells moved, 0 router markers left, 0 nets with two or more pins have no wires, 0 cells within spacing of a kept clock shape

The router's first iteration ended with 30 violations, its second with none. The flop's clock leaf,
clknet_leaf_571, is one of the five leaves that gain new flops and was routed again already.

Timing session and final database
---------------------------------

The timing session (flow/eco_timing.tcl, 316 s, 8 threads) on the clearing stage's extraction gave r27m's figures::

   mask: 308630 router patches in the routed wires
   mask: after, timing mask_11_eco: SS setup 10.1 ps (TNS 0.0), hold 18.7 ps (TNS 0.0); FF setup 190.7 ps (TNS 0.0), hold 2.8 ps (TNS 0.0)
   eco_vt: 0 cells to LVT and 1 to RVT for hold, 0 launch flops one threshold slower; 0 swaps taken back for setup, 0 for hold or slew
   eco_vt: u_cdf/u_snap3/_481_ drives u_cdf/_49410_/A, to SLVT: 320.6 to 281.2 ps
   eco_vt: 0 cells swapped to SLVT, 0 taken back for hold, SLVT 17.7% of 178352 cells
   mask: after vt swaps, timing mask_11_eco_vt: SS setup 10.1 ps (TNS 0.0), hold 18.7 ps (TNS 0.0); FF setup 190.7 ps (TNS 0.0), hold 4.7 ps (TNS 0.0)

The final database (36 s), GDS and layout pictures followed.

.. image:: img/r28m_final_layout.png
   :alt: routed layout of the masking revision, run r28m

Own checks
----------

Run by hand beside the sign-off, with the commands and -o options of r27m's record (make passes no -o to the second
make of ``make signoff-eco``, and flow/eco_route.tcl and flow/eco_timing.tcl changed after run r25, so that make
would route the base's ECO stage again)::

   check_eco: pass macros: 12 in the base, 0 changed
   check_eco: pass supply: M8/M9 shapes 5800 in the base, 5800 in the revision, 0 differ
   check_eco: pass chains: lengths 3370 3370 3370 3370 3370 3370 3370 3370 (base 3369 3369 3369 3369 3369 3369 3369 3369), 0 scan flops off the chains
   check_eco: pass moved: 6 existing cells moved, at most 300: _0789_; _0790_; u_cdf/_49637_; u_cdf/_49660_
   check_eco: added 591 cells and 13 flops (planned about 130 gates and 7 flops), removed 100
   check_eco: pass leaves: 13 new flops, 0 not on a clock driver of the base
   check_eco: pass clock_wires: 4427 clock nets in the base, 4422 with the same wire, 5 leaves routed again for new flops, 0 changed
   check_eco: pass
   check_floorplan: pass utilization: 56.90% (cells 26180.6, macros 8097.0, L core 60247.0 um2), routed, fill and decap left out
   check_floorplan: pass pins: 0 misplaced
   check_floorplan: pass layers: signals to M7, M8/M9 mesh on both supplies: 1, signal nets on M8/M9: 0
   check_floorplan: pass vt: SLVT 17.7% of 178352 cells (LVT 146528, RVT 286), limit 28%
   check_floorplan: pass chains: lengths 3370 3370 3370 3370 3370 3370 3370 3370, 0 scan flops off the chains
   check_floorplan: all checks pass on build/eco/flow/final/mvr.odb
   reset_check: pass

The clock wire check failed as it must on the copy of r25's post-route database with one clock net routed again::

   check_eco: FAIL clock_wires: 4427 clock nets in the base, 4426 with the same wire, 0 leaves routed again for new flops, 1 changed: clknet_0_core_clk_centroid6727 changed (94 shapes in the base, 4 now)

The scan shift simulation (scripts/scan_shift.tcl on the final netlist, 24 s to compile, 1,675 s to simulate
3,626 shift cycles)::

   scan_shift: build/eco/flow/final/mvr.v, 26960 scan flops, 0 off the chains, lengths 3370 3370 3370 3370 3370 3370 3370 3370
   scan_shift: pass chain 0: 3370 flops, non-inverting, 256 bits compared, 0 mismatches, 0 X
   scan_shift: all 8 chains shift on build/eco/flow/final/mvr.v

and the same pass line for chains 1 to 7.

Sign-off
--------

``make eco-src``, then ``signoff run signoff/mvr_eco.toml -j 12 --record`` in build/eco/src. A first start, with
the pending list of r27m, was stopped after 28 minutes, when its lvs check had failed on that list alone::

   FAIL  lvs          7 of 8 items passed, 1704 s
           fail pending/*: nothing fails under the pending row mvr_eco:lvs: remove the row

The lvs and routing rows were taken out of signoff/pending (commit 706e126) and the whole run started again; it
took 2 hours 11 minutes and its figures are runs/signoff_eco.csv::

   PASS  lvs          7 of 7 items passed, 3046 s
   PASS  routing      6 of 6 items passed, 6954 s
   OPEN  rtl          4 of 6 items passed, 1370 s
   SIGNOFF OPEN mvr_eco (not signed off): 27 passed; open: rtl; not applicable: lock, antenna, rebuilt, levels, faults, record

Every check but rtl passed; rtl is open on the pending row of the base's synthesis naming fault (4,154 of 26,521
registers and 256 macro inputs, as in r26m and r27m). Among the figures::

   setup/func/SS       0.006571 ns, sym_data[12] to u_cdf/g_context[15].u_context/upward[0]$_DFF_P_/D
   hold/func/SS        0.01867 ns;  hold/func/TT 0.014888 ns
   hold/func/FF        0.004654 ns, u_nbr_scan/g_read_list[3].weight_n[1][13]$_DFF_P_/QN to u_stack/s_key[24]$_DFF_P_/D
   slew/func/SS        0 pins over; worst u_cdf/_38581_/A2 0.2958 ns (at most 0.32); FF 0.2885 ns
   port_skew/func/SS/core_clk 0.058815 ns (at most 0.0625), 0 of 1867 port registers over
   slew/func/TT (clocks) 54.729 ps (at most 60)
   drop/VDD 1.849 % at g_bank[7]; drop/VSS 1.5836 % at g_bank[0]
   total power 108.6 mW at TT on the workload
   routing rules 0 violations, shorts 0; lvs shorts 0, opens 0 of 179251 nets
   frozen clock_tree 0 changes

Clock report and views
----------------------

The clock report on the final database and the sign-off's parasitics (commands of r27m's record, 305 s) gave
r27m's figures::

   clock_report: SS core_clk at 26884 registers, insertion 438.5 to 574.5 ps (mean 502.1), skew 136.1 ps
   clock_report: FF core_clk at 26884 registers, insertion 273.3 to 358.4 ps (mean 312.2), skew 85.1 ps
   clock_report: pass, every macro clock pin leads its flops on build/eco/flow/final/mvr.odb

The hand-off views on the same parasitics (VIEWS_DIR=build/views_eco28, 14 minutes)::

   check_views: pass mvr: 697 ports against mvr.lef and mvr_SS.lib, mvr_FF.lib, names, directions and signal pin sides on 6 outline edges; 343 obstructions against the outline; 11 view files

and the check failed on the moved pin and on the missing model, as it must. Each interface's worst input setup and
output delay in the views (the short script of r27m's record) are r27m's to the 0.1 ps, and are the integration
notes' port table::

   interface  SS setup, output             FF setup, output
   ms_*       -119.4 ps, 953.8 ps          -66.0 ps, 605.7 ps
   nb_*       -13.5 ps, 1,065.1 ps         -44.8 ps, 691.5 ps
   sym_*      -4.8 ps, 1,020.6 ps          +33.9 ps, 641.1 ps
   res_*      +20.7 ps, 833.8 ps           -36.5 ps, 501.6 ps
   AHB-Lite   369.3 ps, 361.8 ps           194.7 ps, 191.4 ps

The SS model gives a setup arc to 240 of the 257 ms_* inputs, 114 of the 129 nb_* inputs and 14 of the 65 sym_*
inputs, as the base's does.

What it decided
---------------

- The masking revision keeps the base's clock tree wire for wire, apart from the five leaves that gain new flops,
  and its sign-off passes every check but rtl, the naming fault that the base shares. It is the revision's
  layout of record.
- Neither revision is signed off: rtl stays open on both, and the base as the committed flow rebuilds it (r25) has
  its FF hold miss of 0.3 ps.
- Not run: ``make signoff`` as one command (it rebuilds the base first); the parts above ran by hand with make's -o
  options.
