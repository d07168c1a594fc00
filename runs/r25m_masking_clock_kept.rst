r25m: the masking revision with the base's clock wires kept (three detailed routes, none finished)
===================================================================================================

Run r25m is the masking revision's stage with the frozen clock tree kept wire for wire, on run r25's database
(runs/r25_base_clean_rebuild.rst), RTL of commit 4d2cbfe with eco/rtl.patch. ``make mask-synth mask-patch`` and
the masking stage (``make build/eco/flow/11_eco_groute.odb``, flow of commit f8ca291) ran once; its detailed route
ran three times. None reached the timing session, so the revision has no final database, no sign-off run and no own
checks from this run; its latest layout with a whole sign-off stays r24m, which routed every clock net again.

Why
---

The requirements keep the clock tree frozen after netlist freeze. r24m's masking stage and post-route fix took the
wire of every net but the supplies, clock nets included, and routed the block again twice; the sign-off's frozen
check compares the tree's cells, places and sinks and passed. flow/clock_wires.tcl now finds every core_clk and hclk
net from the two clock ports forwards, and the stage keeps the wire of each one except the leaves that gain a new
flop. ``make eco-check`` compares every clock net's wire, shape by shape and as its encoded stream, with the base.
On r25's own databases the comparison fails as it must on a whole reroute (stage 9 against the ECO stage's output,
``CHECK_BASE=build/flow/9_droute.odb CHECK_DB=build/flow/11_eco.odb``)::

   check_eco: FAIL clock_wires: 4412 clock nets in the base, 233 with the same wire, 0 leaves routed again for new flops, 4194 changed: clknet_3_7_0_hclk changed (214 shapes in the base, 220 now); macro_clock_1 changed (43 shapes in the base, 43 now); ...

The masking stage
-----------------

Synthesis of the patched copy 269 s, the netlist patch about 4 minutes, the stage 16 minutes (14 threads)::

   mask: patch of 182 cells and 8 flops on 31 endpoints
   mask: chains after, 3370 3370 3370 3370 3370 3370 3370 3370
   mask: clock leaf clknet_leaf_624_core_clk_centroid6727_regs routed again for 1 new flops ({u_regs/mask_wait$_SDFF_PP0_})
   mask: clock leaf clknet_leaf_571_core_clk_centroid6727_regs routed again for 2 new flops ({u_regs/ref_mask[4]$_SDFFE_PP0P_} {u_regs/ref_mask[3]$_SDFFE_PP0P_})
   mask: clock leaf clknet_leaf_566_core_clk_centroid6727_regs routed again for 2 new flops ({u_regs/ref_mask[6]$_SDFFE_PP0P_} {u_regs/ref_mask[5]$_SDFFE_PP0P_})
   mask: clock leaf clknet_leaf_800_core_clk_centroid6727_regs routed again for 1 new flops ({u_regs/ref_mask[2]$_SDFFE_PP0P_})
   mask: clock leaf clknet_leaf_799_core_clk_centroid6727_regs routed again for 2 new flops ({u_regs/ref_mask[1]$_SDFFE_PP0P_} {u_regs/ref_mask[0]$_SDFFE_PP0P_})
   mask: 4422 clock nets keep the base's wires, 32515 cells on them locked, 5 leaves routed again
   mask: 650 cells changed, 2769 nets changed
   mask: timing mask_guides: SS setup 30.9 ps (TNS 0.0), hold 23.1 ps (TNS 0.0); FF setup 212.3 ps (TNS 0.0), hold -3.6 ps (TNS -6.2)
   mask: 173919 nets unrouted and routed again globally; 4422 clock nets keep their wires and have no guide

The global route, with the kept wires off their nets so that it routes and counts the clock nets too, ended with
no overflow (33.0% of the resources used, M3 52.3% the most).

Detailed route, attempt 1: guides that leave the clock nets' room to the signals
----------------------------------------------------------------------------------

In the first try, on an earlier machine in the same flow before commit f8ca291, the global route ran with the kept
wires on their nets, so it routed only the signal nets and counted no demand from the clock wires. The detailed
route's first iteration had 350,000 violations at 70% of the block (the base's ECO route: 36,066 at 70%) when it
ran out of memory beside the base's sign-off run; that machine's build was lost.

Detailed route, attempt 2: the clock nets' demand counted (commit f8ca291)
--------------------------------------------------------------------------

The kept wires were taken off their nets for the global route and put back before the detailed route. The detailed
route (flow/eco_route.tcl, 14 threads) gave the same picture, and stopped after its first iteration::

   mask: 4422 clock nets keep their wires
       Completing 20% with 138637 violations.        (the base's ECO route: 12,020)
       Completing 70% with 350983 violations.        (36,066)
       Completing 100% with 432106 violations.       (46,380; 61,839 after the iteration)
   Error: g_lane\[1\].u_lane/g_context\[17\].u_entry.gated_clk 2 pin not visited #guides = 10
   Error: checkConnectivity break, net g_lane\[1\].u_lane/g_context\[17\].u_entry.gated_clk
   [ERROR DRT-0206] checkConnectivity error.

235 kept clock nets were broken (177 clock gate outputs, 33 leaves of the core_clk tree, 25 others), each with
guides that the router had made itself. So the cause is not the global route: the router takes a net with a wire
and no guide as a net with an initial route, makes guides around its pins, and where such a net meets a marker rips
it up and routes it again inside those guides, which cannot reach its far pins. The kept wires were not kept, and
the markers multiplied.

Detailed route, attempt 3: the kept wires as FIXED copies
---------------------------------------------------------

The router never rips up a net whose wire is of type FIXED (its routing data then rips up incrementally only). So
for the detailed route each kept wire is taken off its net and kept aside, and the net gets a copy with every path
of type FIXED; after the route the copy is destroyed and the kept wire put back, unchanged (FIXED COPIES in
flow/clock_wires.tcl, called by flow/eco_route.tcl, commit 65a3852). The copy leaves out the extraction's point properties and the
via colours, which carry no shape; on r25m's database all 4,422 copies have the same shapes as the kept wires.
The attempt ran as a probe: a scratch session outside the repository rewrote each kept wire in place as its FIXED
copy, with the same decoding and encoding, and wrote a copy of the stage's database; flow/eco_route.tcl of commit
f8ca291 with ECO_KEEP_CLOCKS=1 then routed it, 14 threads, 24 minutes, 32.3 GB peak. The committed procedures
(``make build/eco/flow/11_eco_route.odb`` at commit 65a3852, which also set the kept wires aside) ran afterwards and
gave the same counts, the same seven nets and the same stop, so the wires were not put back::

   mask: 4422 clock nets keep their wires
   mask: 4422 kept clock wires given to the router as FIXED copies
       Completing 20% with 47258 violations.         (attempt 2: 138,637; the base's ECO route: 12,020)
       Completing 50% with 95979 violations.         (248,112; 25,318)
       Completing 100% with 184277 violations.       (432,106; 46,380)
   Error: clknet_3_1_0_u_nbr_scan\/g_read_list\[6\].list_clk_clone_2 3 pin not visited #guides = 21
   Error: clknet_4_6__leaf_u_nbr_scan\/g_read_list\[3\].list_clk_clone_1 6 pin not visited #guides = 70
   Error: clknet_4_7__leaf_u_nbr_scan\/g_read_list\[2\].list_clk_clone_1 1 pin not visited #guides = 62
   Error: clknet_0_u_nbr_scan\/g_read_list\[1\].list_clk_clone_1 9 pin not visited #guides = 110
   Error: clknet_0_u_nbr_scan\/g_fill_list\[4\].g_entry\[1\].u_vector_gate.gclk_clone_1 3 pin not visited #guides = 33
   Error: clknet_0_u_nbr_scan\/g_fill_list\[4\].g_entry\[6\].u_vector_gate.gclk 3 pin not visited #guides = 26
   Error: clknet_0_g_lane\[4\].u_lane\/g_context\[14\].u_entry.gated_clk 3 pin not visited #guides = 34
   [ERROR DRT-0206] checkConnectivity error.

The FIXED copies cut the first iteration's violations to 43% of attempt 2's and the broken kept nets from 235 to 7,
but the first iteration still ends with four times the base's violations, and the router again stops after it on
DRT-0206. The seven nets are kept nets with FIXED copies (three of them checked on the stage's database: each is on the walk
of flow/clock_wires.tcl, with its wire and no guide), all of them trunk nets driven by a BUFx12 of a gated clock's
subtree; the router lists every shape of each as not reached from its driver. Why the router, which does not rip
them up, sees them unconnected was not found; 93 of the 4,422 kept wires have a SHORT path, and none of four of the
seven looked up is among them.

What it decided
---------------

- Kept wires with no guide are not left alone by the detailed router: it rips them up where they meet a marker and
  routes them again inside guides of its own (attempts 1 and 2). As FIXED copies they are not ripped up, but seven
  trunk nets are still reported unconnected and the route stops after its first iteration (attempt 3).
- Three different attempts have not routed the revision with the base's clock wires kept. The committed flow keeps
  them (FROZEN CLOCK TREE in flow/mask.tcl, FIXED COPIES in flow/clock_wires.tcl) and stops in the revision's
  detailed route on DRT-0206, so ``make mask-eco`` and the masking half of ``make signoff`` fail there. The
  revision's latest layout with a whole sign-off is r24m, which routed every clock net again.
- Not done: the cause of the seven broken trunk nets, a route that continues past the first iteration, and so the
  revision's timing session, final database, whole sign-off, own checks, clock report and views on r25.
