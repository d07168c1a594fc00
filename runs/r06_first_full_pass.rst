r06: first full pass
====================

The netlist of commit 7fe9aad (the RTL that is now frozen) went through every stage to GDS on 8 threads, detailed routing on 14, and then through the whole sign-off run. The stages are those of flow/flow.mk and flow/layout.mk at commit 048689e. The own checks ran with two fixes of the commit that adds this record (a bracket in the scan section of the floorplan check, which the routed database's buffered scan enable reached first, and the SPEF names of the clock report).

Changes from r05
----------------

- Constraints. The synchronisers' first stages keep their own D net on SI, so their SI pins join the crossing bounds. In the functional mode, hclk into the SI pin of a core_clk flop (the lockup latch of chain 7) is bounded to one core period with no hold relation, since scan_en holds every scan flop on D there. This was the -448 ps hold miss of r05.
- Tie cells. repair_tie_fanout gives every constant pin a tie cell of its own (3,252 TIELO and 524 TIEHI). The 3,560 slew misses on constant nets of r05 are gone.
- Scan order. Within each chain's strip the flops are now taken one clock net at a time, so that chain neighbours mostly share a clock gate. With the flops in plain location order the same tree needed 18,853 hold buffers and still missed hold by 34 ps at SS and 43 ps at FF. The hold miss before repair went from -97.8 ns to -48.0 ns of TNS at SS, and hold repair then closed with 6,906 buffers in 187 s.
- Macro clock taps. Up to three more passes re-hang a tap whose pin is more than 8 ps off its goal.
- Global route. Slew, setup and hold are repaired on global-route parasitics, with incremental routing, and the rows are filled with decap and filler cells of both threshold flavours before detailed routing.
- RTL. The bridge's response flops take the bus state whenever hready is high (found by the four-state reset check, see the verification notes).

Clock tree
----------

::

   cts: after the tree, timing 7_cts: SS setup -64.6 ps (TNS -1725.0), hold -92.1 ps (TNS -48022.7); FF setup 182.4 ps (TNS 0.0), hold -80.6 ps (TNS -52431.2)
   cts: hold repair in 187 s, 6906 hold buffers
   timing 7_cts: SS setup 1.4 ps (TNS 0.0), hold 9.2 ps (TNS 0.0); FF setup 194.4 ps (TNS 0.0), hold 3.6 ps (TNS 0.0)
   clock 7_cts: core_clk at 26869 registers, SS insertion 501.8 to 637.9 ps (mean 571.3), skew 136.1 ps, FF insertion 314.2 to 393.1 ps (mean 352.9), skew 78.9 ps
   clock 7_cts: macro clock pins -38.5 to 63.6 ps ahead of their flops at SS, 6906 hold buffers

The skew comes from the gated branches. Of the 26,869 registers, 19,048 sit behind one of the 525 clock gates and arrive between 500 and 636 ps at SS (10% to 90% from 540 to 596 ps), while the 7,821 free registers arrive between 541 and 612 ps. The tree builder balances the two trees on average but not gate by gate. Building the tree with -balance_levels moved no figure by more than 4 ps, and without the insertion delay of the gates (-no_insertion_delay) the free registers came 110 ps earlier than the gated ones, so both were dropped.

Snapshot RAM 1's clock pin stays 38.5 ps behind its flops at SS and 4.1 ps at FF, and RAM 3's 3.4 ps at SS. Their gates sit at the top of the macro column, and no tree net within 60 um is early enough, so the extra tap passes did not move them. Hold repair covers their inputs, but R12's lead is missed there.

Global route
------------

::

   groute: timing 8_groute_before_repair: SS setup -48.9 ps (TNS -5217.9), hold -5.7 ps (TNS -5.7); FF setup 189.5 ps (TNS 0.0), hold -7.3 ps (TNS -98.9)
   groute: repair in 719 s, 534 cells added
   timing 8_groute: SS setup 4.6 ps (TNS 0.0), hold 12.4 ps (TNS 0.0); FF setup 189.5 ps (TNS 0.0), hold 8.0 ps (TNS 0.0)

No gcell overflowed. The CDF channel between the snapshot macro pairs is the busiest region (M2 and M3 at 75%, M5 at 69% of capacity), then the neighbour scan's area in the upper leg. After the incremental routes, 49 pins still exceed the 320 ps slew limit, 28 of them SE pins of the CDF contexts: repair_design here ran with scan_en held by case analysis, so the scan enable tree was not repaired on routed parasitics.

.. image:: img/r06_groute_congestion.png

.. image:: img/r06_groute_congestion_cdf.png

Detailed route
--------------

Detailed routing on 14 threads took 42 minutes and 28 GB, and ended with no marker:

::

   iteration 0: 46,888 violations (13 min); 1: 10,467; 2: 7,892; 3: 289; 4: 13; then 3, 3, 0
   droute 9_droute: 0 router markers left
   Total wire length = 1511417 um (M2 314,041, M3 553,729, M4 314,062, M5 198,408, M6 81,133, M7 50,042)
   Total number of vias = 2026790

The final database has 405,256 instances, of which 100,881 are fillers and 126,545 decaps. The GDS merge (KLayout, the kit's cell layouts, the two SRAM abstracts left empty) takes 36 s.

.. image:: img/r06_final_layout.png

.. image:: img/r06_final_cdf.png

Sign-off
--------

The whole run (``signoff run signoff/mvr.toml -j 8 --record``) took 55 minutes and ended in SIGNOFF FAIL, with 21 checks passed. The first run listed the size check as failed only because its pending row was no longer needed, and the row is gone.

::

   PASS  lock design bench coverage mutants gatesim structure crossings equiv placement macros grid power
   PASS  parasitics corners drc lvs routing sdc constrained exceptions
   FAIL  slack        setup/func/SS: -0.056278 ns, u_stack/list_ref[1] to u_stack/s_precedes[13]; 47 of 55920 endpoints miss, by 0.8598 ns in all
                      output_setup/func/SS: -0.009542 ns, u_core_reset_sync.rst_tree to sym_ready
                      hold/func/SS: -0.00361 ns; 5 endpoints.  hold/func/FF: -0.009226 ns, u_cdf/u_snap1/rdata[159] to a CDF context; 61 endpoints
   FAIL  electrical   slew/func/SS: 760 pins over; worst u_cdf/_39053_/A 0.4235 ns (at most 0.32); FF 50, TT 20, mostly SE pins
   FAIL  clocks       slew/func/TT: 75.051 ps (at most 60), 21 of 26959 pins over
   FAIL  ir           drop/VDD: 4.1953 % (at most 2), 29.4 mV at g_bank[5].u_bank/u_ram; drop/VSS: 5.6193 %, 39.3 mV at g_bank[0].u_bank/u_ram
   FAIL  rtl          registers: 4199 of 26507 registers' next states differ from the RTL; macros: 256 of 2212 macro inputs
   figures: synth_cells=152848 die_area_um2=81632 cell_area_um2=25062 wire_length_um=1.5083e+06 power_mw=107.32
            setup_slack_ns=-0.056278 hold_slack_ns=-0.009226

Power is 107.3 mW at TT on the workload, an estimate since the SRAMs have typical views and their power is Liberty's plus the 3.5 mW of the limits. DRC ran on 169 of the die's 841 windows, as the command does at this size, and LVS traced the GDS's metal and vias to every pin, with the SRAMs as black boxes.

The worst setup path loses about 60 ps between global route (+4.6 ps) and extraction. Its launch clock arrives 71 ps after its capture clock, which is the gated-branch skew described above. The hold misses at FF start at snapshot RAM 1's read data flops, whose macro clock lags. The slew misses are the scan enable tree and long CDF nets that the global-route repair did not see.

The IR maps (worst pin in each 2 um bin, blue for no drop to red for the worst) show the drop rising from the bumps towards the bank row on both rails. The eight banks draw about 62 mW in 1,900 um2, all of it through the M8/M9 mesh (1.6 um straps at a 10.8 um pitch, 0.4 ohm a square), and VSS has fewer bumps on the L than VDD (16 against 27). The plan's remedy is to spread the bank row or strengthen the mesh over it, which needs a new floorplan and grid.

.. image:: img/r06_ir_vdd.png

.. image:: img/r06_ir_vss.png

The rtl check pairs registers by name. Synthesis renames the bits of unpacked register arrays once it has removed their constant bits: u_nbr_scan's c_add, declared as two 6-bit words with bit 0 constant, leaves the netlist as c_add[0][0] to c_add[0][9], so most of the reported differences pair the wrong bits. The final netlist equals the synthesised one (equiv) and the whole bench passes on both (gatesim), so we take it as a naming fault until packed arrays or a naming step in synthesis settle it.

Own checks
----------

::

   check_floorplan: pass utilization: 55.60% (cells 25257.9, macros 8097.0, L core 59994.6 um2), routed, fill and decap left out
   check_floorplan: pass vt: SLVT 19.2% of 171103 cells (LVT 138221, RVT 0), limit 28%
   check_floorplan: pass chains: lengths 3369 3368 3368 3368 3368 3368 3368 3368, 0 scan flops off the chains
   clock_report: SS core_clk at 26869 registers, insertion 473.6 to 625.2 ps (mean 544.3), skew 151.6 ps
   clock_report: FF core_clk at 26869 registers, insertion 289.3 to 379.9 ps (mean 334.8), skew 90.7 ps
   clock_report: u_cdf/u_snap1/u_ram/clk               791 flops, SS pin 577.5 ps, ahead by -30.0 ps (behind its flops), FF pin 339.4 ps, ahead by -0.6 ps (behind its flops)
   clock_report: u_cdf/u_snap3/u_ram/clk               735 flops, SS pin 555.5 ps, ahead by -5.1 ps (behind its flops), FF pin 329.4 ps, ahead by 11.4 ps
   reset_check: unknown control samples 0
   scan_shift: all 8 chains shift on build/flow/final/mvr.v

The clock report on the sign-off's extracted parasitics fails on snapshot RAMs 1 and 3. The other 18 macro clock pins lead their flops by 42 to 77 ps at SS and 25 to 61 ps at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 (global route)
     - r06 clock tree
     - r06 global route
     - r06 sign-off (extracted)
   * - setup WNS at SS (ps)
     - -29.3
     - +1.4
     - +4.6
     - -56.3
   * - hold WNS at SS / FF (ps)
     - -458.7 / -303.9
     - +9.2 / +3.6
     - +12.4 / +8.0
     - -3.6 / -9.2
   * - hold buffers
     - 12,855
     - 6,906
     - 7,437
     - 7,437
   * - overflow / router markers
     - 0 / not routed
     - n/a
     - 0
     - 0 markers, DRC and LVS pass
   * - instances, fill and decap left out
     - 173,225
     - not counted
     - not counted
     - 177,830 (cell area 25,062 um2)
