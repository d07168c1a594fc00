Verification of mvr
===================

The top-level bench (tb/mvr_tb.sv) was written from the interface specification by an engineer who did not write the RTL. It drives every port, checks every result beat against the reference model (model/mvr_model.sv), and asserts the 32-cycle latency bound on every block that meets the conditions of Interface of mvr, Schedule. The sign-off command builds it with Verilator and runs the eleven entries of design.json.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - workload
     - 1,200 back-to-back blocks with symbols at full rate, 16x16 and 32x32 blocks with 4x4 neighbours; prints cycles_per_block and latency_cycles and gives the activity for power
   * - directed
     - the review's AV1 cases (DRL cost before the compare, positions that cannot be signalled), NEARESTMV and NEARMV wins at every position and depth setting, every precision, close races between the lane groups and the two passes, every offset bit at every position
   * - random (seeds 3 and 4)
     - random traffic with gaps and back-pressure on every interface, res_ready low for 10 to 200 cycles, restores and saves in traffic
   * - resets
     - each reset alone and both together at the minimum length, from a random start, in each hclk cycle of an AHB read and write, beats offered throughout; thirty core resets placed across a block window with adapted reference contexts
   * - snapshots
     - a save followed by a symbol in each of the next four cycles, window loads and stores in every cycle of a save and a restore
   * - table_timing
     - symbols in every cycle from one before a stack read to ten after it, judged against the exact read cycle of each reference
   * - errors
     - tag mismatch, descriptor ahead of its stack, neighbour overflow, bad symbol records, every register's reset value and access, REF_MASK
   * - restore_tile, restore_pair
     - restores with blocks queued (blocks accepted before see only old costs, blocks after only restored ones) and a restore offered during another
   * - ahb_reset
     - AHB address phases accepted through another slave's hready during either reset and its synchroniser cycles, answered with ERROR

Every run has a watchdog. The eleven runs take about 12 seconds of simulation together.

Coverage and mutants
--------------------

Coverage over all runs was 100% of lines (1,146 of 1,146) and 99.4% of branches (522 of 525). The three branches not reached are saturations that no legal input reaches: a list weight cannot pass 2,047 with 17 positions, and an adjacent count cannot pass 31 unless a compound position names one reference twice.

The mutant check of the sign-off caught 29 of 30 general mutants and 18 of 20 in control logic on the bench of this revision. Three mutants survive, and each is listed here because no test that keeps to the specification can show it at the ports:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - rank unit, reset value of total_valid inverted
     - the rank pipeline is seven stages deep, so any reset of eight cycles or more flushes it, and the specified minimum is sixteen
   * - rank unit, reset loses priority over a write to one reference-cost context
     - the cost bus into the rank is itself reset, so the write can only meet the first reset cycle, and the second reloads the uniform cost
   * - CDF engine, hold_settled never set by an offer
     - a later restore starts one cycle earlier, which the specification allows, since it gives only a lower bound on the start

Eight lanes
-----------

The sign-off builds the bench at the block's LANES default, six, and its coverage and mutant draw leave out code that a parameter switches off. What LANES = 8 switches on is reached by ``make bench-lanes`` (scripts/bench_lanes.py): it copies the bench and the model with the DUT instance's LANES and the model's LANES constant set to eight, builds them in Verilator with the RTL as the sign-off does, and runs all eleven entries of design.json, each of which must end in BENCH PASS. ``make eco-function`` does the same on the masking revision's patched copy, with its twelve runs. Both are part of ``make test``. At eight lanes the code reached is the descriptor unit's one read a reference and its symbol timing, the lanes' single pass, and the rank unit's one-pass pick of each reference's best field. All eleven runs pass at eight lanes, with 8.00 cycles a block and a largest latency of 20 cycles in workload, and all twelve of the masking revision.

``make bench-lanes-test`` removes the rank unit's one-pass pick (the line ``assign best_field = pass_best;``) in the copy and expects the check to fail. It does: all eleven runs fail, workload with 1,200 errors. At six lanes that line is switched off, so no run of the sign-off's bench can show its loss.

Not covered at eight lanes: coverage, mutants, gate-level simulation and the netlist checks, since the built block has six lanes. The clock gate cell in the Verilator build is a behavioural model in the script (a latch open while CLK is low, on ENA or SE), not the kit's. The copies are made by text substitution, which must match once in each file, or the check fails.

Reset check
-----------

``make reset-check`` runs the routed netlist in Icarus with the kit's cell models and our SRAM models, four-state, with every flop starting unknown. Both clocks run, both resets are held low together for their minimum of 20 ns and released, and every input is idle (no valid, hsel low, htrans IDLE, hready and res_ready high, scan_en low, data at zero). From eight core cycles after the release we sample ms_ready, nb_ready, sym_ready and res_valid on 32 core_clk edges, and hreadyout and hresp on 16 hclk edges. Any x or z fails the check. These six outputs decide whether a beat or an AHB transfer moves. res_data, hrdata and scan_out carry data that those outputs qualify, so their unknown bits are counted but do not fail the check. Before the run the check confirms that the cell models give x for an x on a flop's data or scan enable, on a clock gate's enable and on a latch's data, and for a clock edge out of x.

The first run, on the placed netlist of commit 1229439, failed: hreadyout and hresp stayed unknown, because the bridge's response flops take no reset (they must keep running through reset) and their next state depended only on their own. The RTL now takes that state from the bus whenever hready is high, since the bridge then holds no wait state of its own, and the check passes on the synthesised netlist of commit 7fe9aad. ``make reset-check-test`` removes the reset from the flop behind ms_ready and expects the check to report ms_ready unknown; it does.

The check covers one case only: both resets together, released at the same instant, on an idle bus, with 32 cycles watched. Gate-level x can be pessimistic, and the SRAM models take an unknown enable as off, which is optimistic for read data.

Scan shift
----------

``make scan-shift`` shifts all eight chains at once on the routed netlist in Icarus, with the kit's cell models and our SRAM models (scripts/scan_shift.tcl). The script first traces each chain in OpenROAD from scan_in through SI pins, buffers, inverters and the lockup latch of chain 7 to scan_out. The SDFH has only QN, so a chain inverts when it holds an odd number of flops and inverters. The testbench is generated from the trace. It holds scan_en high, drives core_clk and hclk from one 100 MHz tester clock so that they rise together, and shifts 256 more pseudo-random bits than the longest chain into every chain, with a separate sequence for each. Every bit that has passed a whole chain is compared with the bit applied that many cycles earlier, inverted where the chain inverts. The run fails on a mismatch, on x at scan_out, on a chain that the trace cannot follow from end to end, on a scan flop outside the synchronisers that is on no chain, and on a compile or simulation that does not finish in its time limit.

core_rst_n and hresetn are held high, as the tester holds them in shift. The flops have no reset pin and see the reset only through D, which SE deselects, and every clock gate is open through its SE pin, so the reset level cannot change a shift. The kit's models carry RVT names and are copied under the LVT and SLVT names at run time, with 10 ps on flop and latch outputs, because a zero-delay flop whose clock passes more buffers than its neighbour's would otherwise sample the neighbour's new output. The SDFH, ICG and DLL models match their Liberty functions. Icarus 12 leaves the models' delayed timing-check nets undriven, so the script requires version 13.

``make scan-shift-test`` connects the SI pin of the middle flop of chain 3 to its own D net and expects the run to fail on chain 3 alone. On a netlist written from the placed database of commit 1229439, every chain passed (chain 0 of 3,369 flops inverting, 256 bits compared; chains 1 to 7 of 3,368 flops, 257 bits each; no mismatch, no x), and on the broken copy chain 3 gave 111 mismatches in 257 bits while the other seven passed. Compilation takes about 20 seconds and the shift about 21 minutes on one thread.

The shift does not cover timing (apart from the 10 ps outputs the simulation has no delay, so the shift gives the same bits with the lockup latch removed, and hold on the shift paths is left to the shift-mode timing of the sign-off), capture (no scan_en change, no capture cycle, no ATPG pattern), or the stitching order (the expected lengths come from the netlist under test, so a whole chain stitched in another order passes, and a skipped flop is caught only by the count of flops on no chain). The synchronisers' flops are off the chains and are not exercised.

Clock report
------------

``make clock-report`` (scripts/clock_report.tcl) gives the insertion delay and skew of core_clk at its registers at both corners, and the lead of each of the 20 macro clock pins over the mean arrival of the flops that feed the macro, on the sign-off's extracted parasitics when SPEF_DIR names them and on the placement estimate otherwise. A macro clock pin that does not lead its flops fails the check (R12). ``make clock-report-test`` puts bank 0's read clock behind eight more buffers and expects the check to fail.

Netlists
--------

In the whole sign-off run of run r06 the bench passed on the synthesised and on the routed netlist, from three random starts and from all ones (gatesim, 22 runs), the routed netlist was proved equal to the synthesised one with scan_en at 0 (equiv), and the crossings and structure checks passed. The check of the routed netlist against the RTL (rtl) failed on 4,199 registers and 256 macro inputs. Synthesis renames the bits of unpacked register arrays once their constant bits are removed, so the check pairs the wrong bits. This is a naming fault as far as we can tell, and it stays open until packed arrays or a naming step in synthesis settle it.

The reset check and the scan shift passed on the routed netlist of run r06, and the clock report failed there on snapshot RAMs 1 and 3 (see runs/r06_first_full_pass.rst).

On the routed database of run r06, ``make check-tests`` ran each own check on its broken copy, and each failed as it must: the floorplan check on bank 2 turned to R0, the clock report on bank 0's read clock behind eight buffers (133 ps behind its flops at SS), the reset check with ms_ready unknown, and the scan shift on chain 3 alone (131 mismatches in 257 bits, the other seven chains passing).

Reference masking revision
--------------------------

The revision's model and bench changes (eco/bench.patch) were written from the specification's REF_MASK section by an engineer who did not write the revision's RTL patch, and run with ``make eco-function`` on the patched copy. The run list gains one entry, masking, since the sign-off command takes at most twelve bench runs. Its four parts can be run alone (+test=mask_window, mask_outcomes, mask_figures, mask_resets):

- mask_window: 500 back-to-back blocks with symbols at full rate and about 150 mask writes, whose address phases fall in all 30 cycles of the two window phases. Each block must match one mask over all seven references, worked out from each write's response and the rule that the mask loads only in a cycle with no bank read. In one run 124 of 151 writes were held, 151 blocks started with a write in flight took the new mask and 142 kept the old.
- mask_outcomes: 20 blocks with all seven references masked, two of them with a tag mismatch, then each single-reference mask, including one where the masked reference would win. Every block met the 32-cycle bound (largest 28).
- mask_figures: throughput and latency with no mask and with 0x55, both 15 cycles a block and 28 cycles.
- mask_resets: a write and a read during a core reset, an AHB reset and both, each answered ERROR with no effect, the first access after each reset, and 16 writes cut by a reset while held.

The base run errors now expects REF_MASK to read back what was written. All 12 runs pass on the patched RTL (seeds 11 to 18 for masking). On the base RTL, errors fails (REF_MASK reads 0) and masking fails with 1,413 errors, each of its parts failing alone. A model that loads the mask as soon as the write arrives disagrees with the patched RTL, and a block made up of old and new masks is reported.

Not covered: no fault was planted in the revision's RTL, so the check that no write is answered inside one block's reads has not been seen to fail. After an AHB reset cuts a held write, blocks that finish before the read-back are accepted with either mask. The 28-cycle bound on a held write is checked only loosely (idle time plus 15 hclk cycles), at six lanes and, in ``make eco-function``, at eight. Coverage, mutants and gate-level simulation of the revision were not run.

Masking revision's netlist patch
--------------------------------

scripts/eco_patch.py compares the base and the patched synthesis and writes the patch that flow/mask.tcl applies to the routed base. Synthesis of the patched RTL is not structurally stable (u_cdf, whose RTL is unchanged, came out 538 cells different), so endpoints are compared by function: both netlists are simulated on 4,096 shared random patterns at their boundaries, and every endpoint that reads a new register is patched too. A base net is reused in a new cone only where an exhaustive proof over at most 20 boundary inputs shows it equal. The patch changes 23 endpoints (the eight bank read enables, six lane valid inputs, u_rank's side_en[0], reg_ack and reg_rdata[0] to [6]) with 182 gates and 8 flops.

The patched database before routing was compared with the patched synthesis by a scratch Yosys miter proved with ABC's iprove (register correspondence by name, scan_en at 0): all 30,381 endpoints were proved equal, with and without the stage's repair. The same miter failed on a copy with one gate's inputs swapped and on the base netlist. The scratch scripts are not kept, since the sign-off's equiv check of the revision takes their place. The revision's sign-off (signoff/mvr_eco.toml) has since run on its final netlist: equiv and gatesim pass there (run r24m).

Masking revision's clock wires
------------------------------

``make eco-check`` (scripts/check_eco.tcl) finds every core_clk and hclk net of each database from the register
and macro clock pins back to a port, and compares each net of the base with the revision's: its sinks, its
decoded shapes and its whole encoded stream, which holds the patch rectangles' offsets. Since commit 328121c every
net is compared, and only a leaf whose wire differs may claim a flop whose name the base lacks; such leaves are
listed. The check failed as it must on r25's stage 9 against its ECO output (4,194 of 4,412 clock nets changed)
and on a copy of r25's post-route database with one clock net routed again (``make eco-check-clock-test``, run
again after commits e82b44a and 328121c: clknet_0_core_clk_centroid6727 changed, 94 shapes in the base, 4 now). On
r27m and r28m against r25 it passed: 4,422 nets with the same wire, 5 leaves routed again for new flops.

Weaknesses: until commit e82b44a the encoded stream was compared only up to ``dbWire count``, the number of
shapes, not the number of entries, so patch offsets late in a wire were not compared. Until commit 328121c a leaf
whose flop was only renamed by the patched synthesis was excepted like a leaf that gained a flop, although the
masking stage keeps its wire; in r26m three such leaves (clknet_leaf_497, _245 and _29 of
core_clk_centroid6727_regs) were not compared. A leaf that gains a new flop may have any wire, so the check does
not show that such a leaf was routed again only where it had to be. The check does not look for shorts between the
kept clock wires and the new signal wires: the sign-off's lvs found two in r26m (runs/r26m_masking_clock_kept.rst),
which the router had not reported. Since r27m the router sees the kept wires as special nets and reports a signal
wire over them, and the clearing stage (flow/mask_clear.tcl) fails on any marker it cannot clear. The router does
not report a cell's own pin on a kept clock wire: r27m's sign-off found one short, the SE pin's M2 bar of a new
flop on a kept M2 segment (runs/r27m_masking_special_clock.rst). Since commit 0c9cfff the clearing stage also finds
every cell off the kept clock nets with a pin or obstruction on M1, V1 or M2 within the layer's spacing of a kept
clock shape, moves it, and fails if one is left after its route; run read-only on r27m's final database, that part
found the one flop and no other cell; in r28m the stage moved it and found no such cell after its route, and the sign-off's lvs and routing passed (runs/r28m_masking_cell_clear.rst). The sign-off's lvs and routing checks remain the check of the layout.

What was not run
----------------

No ATPG and no capture-mode simulation were run, and no timing simulation of either netlist.
