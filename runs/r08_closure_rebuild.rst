r08: rebuild for closure, through detailed route
===============================================

Run r08 rebuilt the block from synthesis with the fixes that the review of the first full pass called for (doc/design_review.rst, C1 to C10): RTL of commit 4d2cbfe, flow of commit afa7de1 (global route of that commit, with the endpoint list written in a unit of 1e-12 ps, since corrected). It reached detailed route with no router marker. The ECO stage then ran by hand on the routed database (its make rule would have rebuilt global route, whose script had changed since) and was stopped in its detailed routing, so the final views and the sign-off run were not reached. The only extracted figures are the ECO stage's own, from OpenRCX with the sign-off's rules.

Stage times on 8 threads: synthesis 270 s, global placement 221 s, placement repair 144 s, detailed placement 28 s, clock tree with its repair 657 s, global route with its repair and fill 884 s.

RTL
---

The worst path of run r06 ran from the stack builder's reference counter through the neighbour scan's list select, the sort key adder and the entry count to the pairwise order register (list_ref to s_precedes, 1.15 ns of logic in a 1.25 ns cycle). The neighbour scan now forms every list's saturating sort keys and live masks ahead of the select, and the stack builder holds the select one-hot in a register of its own. The path keeps its cycle, so latency (28 cycles) and throughput (15 cycles a block) are unchanged. Bench, coverage and mutants pass (make function). The path is no longer among the 100 worst setup endpoints at global route.

Synthesis gave 154,182 cells (r06 152,848), 23,039.1 um2 of standard cells after the scan swap, and an outline of 286.416 x 286.2 um at 52.01% (L core 60,247.0 um2; the bounding box is 81,972 um2, inside the outline goal).

Clock tree
----------

::

   cts: 521 clock gates moved to their sinks, 79 clones
   timing 7_cts: SS setup 18.0 ps (TNS 0.0), hold 18.6 ps (TNS 0.0); FF setup 226.4 ps (TNS 0.0), hold -1.4 ps (TNS -1.4)
   clock 7_cts: core_clk at 26876 registers, SS insertion 463.5 to 577.9 ps (mean 526.0), skew 114.4 ps, FF insertion 291.7 to 364.5 ps (mean 328.1), skew 72.8 ps
   clock 7_cts: macro clock pins 35.1 to 77.2 ps ahead of their flops at SS, 5825 hold buffers
   u_cdf/u_snap1/u_ram/clk   791 flops   SS ahead 70.7 ps   FF ahead 62.2 ps
   u_cdf/u_snap3/u_ram/clk   735 flops   SS ahead 57.0 ps   FF ahead 50.1 ps

Each clock gate was moved to the centroid of its registers before the tree, and 79 clones were made where a gate's registers lie in clusters more than 60 um apart (the neighbour scan's list copy gates, for one). Leaves drive at most 10 sinks within 20 um, from BUFx8 or larger, and the builder balances levels. The snapshot RAMs' taps may now reach a tree net 150 um away, and every macro clock pin leads its flops.

Global route
------------

::

   groute: routed in 106 s
   groute: timing 8_groute_before_repair: SS setup 2.1 ps (TNS 0.0), hold 14.8 ps (TNS 0.0); FF setup 227.1 ps (TNS 0.0), hold -13.2 ps (TNS -115.1)
   [INFO RSZ-0034] Found 151 slew violations.
   [INFO RSZ-0038] Inserted 292 buffers in 149 nets.
   [INFO RSZ-0032] Inserted 289 hold buffers.
   timing 8_groute: SS setup 5.2 ps (TNS 0.0), hold 23.1 ps (TNS 0.0); FF setup 233.8 ps (TNS 0.0), hold 8.0 ps (TNS 0.0)

No gcell overflowed. Signal layers are 59 to 81% used over the die and 56 to 76% in the CDF channel. The electrical repair ran with scan_en free and 15% margins; 14 pins stay over the slew limit after the timing repair, the worst 376.9 ps against 320 ps in the cost pipe. The worst setup path now runs in the CDF engine (a context record to picked_q, +5.2 ps), followed by the rank unit's result FIFO.

.. image:: img/r08_groute_congestion.png

.. image:: img/r08_groute_congestion_cdf.png

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r08
   * - SS skew after the tree (ps)
     - 151.6 (extracted, final)
     - 114.4 (placement estimate)
   * - Hold buffers at the tree
     - 6,906
     - 5,825
   * - Setup at SS after the tree (ps)
     - +1.4
     - +18.0
   * - Setup at SS at global route (ps)
     - +4.6
     - +5.2
   * - Hold at FF at global route (ps)
     - not recorded
     - +8.0
   * - Snapshot RAM 1 and 3 clock lead at SS (ps)
     - -30.0, -5.1 (extracted)
     - +70.7, +57.0 (placement estimate)
   * - Pads per rail (VDD, VSS)
     - 27, 16
     - 24, 24
   * - M8/M9 strap share of the layer
     - 30%
     - 67%

Detailed route
--------------

::

   iteration 0: 45,704 violations (14 min); 1: 9,216 (13 min); 2: 7,429 (9 min); 3: 282 (4 min); 4: 10; 5: 0
   [INFO DRT-0267] cpu time = 07:25:46, elapsed time = 00:40:41, memory = 26616.14 (MB), peak = 31903.93 (MB)
   droute 9_droute: 0 router markers left

The stage took 3,009 s on 14 threads, while the landing check ran beside it for part of the time, and peaked at 31.9 GB.

.. image:: img/r08_droute_layout.png

ECO stage
---------

::

   eco: before, timing 11_eco_before: SS setup -69.0 ps (TNS -616.7), hold 15.2 ps (TNS 0.0); FF setup 217.1 ps (TNS 0.0), hold 0.4 ps (TNS 0.0)
   [INFO RSZ-0034] Found 20 slew violations.
   [INFO RSZ-0038] Inserted 32 buffers in 20 nets.
       0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -68.951 | ... | 31 | u_nbr_scan/u_hit_any\[0\]$_DFF_P_/D
    final |  0 | 67 | 1 | 5 | 6 | +0.0% |   5.056 | ... |  0 | u_cdf/picked_q\[13\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 96 hold buffers.
   eco: 179 cells changed, 3451 cells beside them, 7131 nets to reroute
       Completing 80% with 5959229 violations.

On extracted parasitics the routed block has -69.0 ps of setup at SS, 31 endpoints, where global route estimated +5.2 ps, so the estimates are 74 ps optimistic on this tree (finding C2). Hold is met at both corners before any ECO repair (+15.2 ps at SS, +0.4 ps at FF), which the tree's 5,825 hold buffers and the 8 ps margin gave. Only 20 nets miss the slew limit (r06: 760 pins at SS).

The repair reached +5.1 ps of setup and +5.0 ps of hold on wire-load estimates for the new nets, with 67 cells resized, 5 cloned, 33 buffers and 96 hold buffers. Pin access passed this time (no DRT-1231), with the nets of the 3,451 cells beside the 179 changed ones rerouted too. The first iteration of detailed routing then diverged, at 5.96 million violations by 80%, against 45,704 for the whole block's first iteration, and the stage was stopped after 16 minutes of routing. The cause is not known yet. The next attempt is the one that served elsewhere on this kit: destroy every wire, keep the guides, and route the whole block again.

Not checked
-----------

- Global route has only 5.2 ps of setup margin, and extraction takes 74 ps from it. The 30 ps wanted at global route is therefore about 100 ps on the present estimates, or 30 ps once the estimates follow extraction.
- The grid's drop, the clock slew at the register pins and the skew seen by the worst setup paths need the routed block and were not measured.
- The rtl check on the synthesised netlist still fails (C8).
