Block plan of mvr
=================

The block ``mvr`` prices motion vectors for the mode-decision engine of an AV1 encoder. For each coding block it takes the motion search's best vector for each of the seven references and the neighbours' mode info. For each reference it returns the cheapest way to code that vector (NEARESTMV, NEARMV with a DRL index, or NEWMV against one stack candidate) with its rate, and it picks the reference with the lowest total rate. Each of the transcoder's eight encoder pipelines holds one copy.

The block is built in ASAP7 at 800 MHz as one flat level with 12 SRAM macros. Ports, data words, registers and the exact function are specified in the interface document (Interface of mvr). This document gives the structure, the clocking, the floorplan and the budgets behind it.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - mvr_nbr_scan
     - takes up to two neighbour positions per beat and accumulates AV1's weighted candidate list for each reference, double buffered
   * - mvr_stack
     - adds AV1's REF_CAT_LEVEL to nearest entries, sorts stably by weight, pads to eight, works out the mode and DRL contexts, writes one reference per cycle to the banks
   * - mvr_cand_bank
     - eight banks of 64 words of 64 bits (fakeregfile_64x64), bank k holding stack position k
   * - mvr_desc
     - descriptor queue, tag check and the lane schedule
   * - mvr_lane
     - LANES copies; lane k prices stack position k (and k+6 at six lanes) with its own copy of the MV, mode and DRL cost tables
   * - mvr_cost_pipe
     - delays the cost update bus once for the lanes and once for the rank unit
   * - mvr_rank
     - lowest rate per reference, reference signalling cost, pick, result FIFO
   * - mvr_cdf
     - the working CDF set, single-cycle context update, cost derivation, 16 snapshots in four fakeram7_64x256 (mvr_snap_ram)
   * - mvr_ahb, mvr_regs
     - AHB-Lite slave on hclk, toggle handshake to core_clk, core registers
   * - mvr_sync, mvr_reset_sync, mvr_clock_gate
     - wrappers of synchronisers and clock gates

A block passes the units in order. Its neighbour beats fill one scan buffer while the stack builder empties the other. The stack builder writes one reference per cycle into a stack slot of the eight banks. Eight slots give eight blocks in flight between the neighbour port and the lanes, and a slot is freed by the schedule at the end of the block's window. The schedule matches the oldest descriptor with the oldest built stack and reads one reference's stack per cycle from all eight banks. Each bank's word goes to its lane, where the bank read enable travels down the pipeline with the reference number as the stage valid. A separate reference-valid bit travels beside it, so that the rank unit finishes a block on the schedule's own count and never on a read enable.

Costs reach the lanes and the rank unit over a narrow update bus, one context per cycle, because a table of about 1,800 bits replicated in eight lanes is cheaper to route than a shared table read by eight lanes.

Pipeline and latency
--------------------

Each stage holds about 1,050 ps of logic at the slow corner (see Budgets). The table gives the cycle of each step for a block whose last neighbour beat moved in cycle t and whose descriptor moved in cycle a, when the stack builder and the lanes are free.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - list of the block complete (scan compare and update stages)
     - t + 3
   * - stack of the first reference built
     - t + 4
   * - window start w
     - max(a + 1, t + 5)
   * - last read, six lanes
     - w + 13, or w + 14 when the window starts in phase 1
   * - last read, eight lanes
     - w + 6
   * - lane result (input register, difference, look-up, adder tree, choice)
     - last read + 6
   * - rank minimum, reference cost and pick
     - last read + 8
   * - first and second result beat
     - last read + 9 and + 10

With a = t the worst case at six lanes is 5 + 14 + 10 = 29 cycles from the descriptor to the second result beat, and at eight lanes 5 + 6 + 10 = 21. The bench asserts the 32-cycle bound on every block that meets the conditions of Interface of mvr, Schedule, and prints the largest latency it saw.

Every cost of a reference comes from one table state, the one current in the cycle its stack is read. The CDF engine puts a context's new costs on the bus four cycles after the symbol moved. The cost pipe delays the bus by three cycles for the lanes, whose look-up is in the third cycle after the read, and by one cycle for the rank unit, which looks up the reference cost one cycle after the read. A symbol accepted in cycle t is therefore seen by every reference read in cycle t + 5 or later. At six lanes a reference is read in two consecutive cycles, so first reads are kept to even cycles and symbols to odd ones, and costs change only between references.

Lane count
----------

The lane count moves the size most. It is set from the first synthesis of the whole block, to six or eight, whichever cell count lies nearer 48,000. At eight lanes a block takes 8 cycles (100 M blocks/s at 800 MHz), and at six lanes 15 cycles.

The trial synthesis (run r01) gave 226,452 cells at eight lanes and 187,058 at six, so LANES is 6 and a block takes 15 cycles (53 M blocks/s). Both counts lie far above the plan's estimate. A lane holds 140 costs of 13 bits (1,820 flops) where about 850 were planned, the neighbour lists hold 4,928 bits twice over, and the CDF engine updates each of its 72 contexts in place. After the neighbour scan was rewritten with fixed buffer roles and gated list writes (run r02), six lanes synthesise to 153,239 cells and eight to 174,375 (run r04's netlist, with LANES set by chparam for the second figure), so six stays the choice.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Copies
     - Size (um)
     - Use
   * - fakeregfile_64x64
     - 8
     - 8.36 x 28.0
     - candidate banks, address {slot, ref}
   * - fakeram7_64x256
     - 4
     - 33.25 x 46.8
     - CDF snapshots, snapshot s word w at address 4s + w

The platform's simulation models of both macros are wrong or empty, so we keep our own behavioural models under rtl/sram, in which read data holds while the read enable is low. Both macros read one cycle after the address, and read data goes straight into a flop. The snapshot RAM clocks are gated, so the macros idle outside save, restore and window accesses.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func
     - Period, shift
     - Uncertainty (setup, hold)
   * - core_clk
     - 1.25 ns
     - 10 ns
     - 40 ps, 8 ps
   * - hclk
     - 2.5 ns
     - 10 ns
     - 80 ps, 80 ps

The clocks are asynchronous. The only paths between them are the AHB bridge's toggles (two-flop synchronisers), the words that the toggles qualify, and the resets synchronised into the other domain. Each such path is bounded by set_max_delay of 1.25 ns without clock latency, with its hold check removed.

Each reset pin is synchronised by two flops of its own clock and by two flops of the other clock. Every flop takes a synchronous reset from its domain's synchroniser, because the ASAP7 scan flops have no reset pin, and the reset is ORed into every clock-gate enable so that gated flops reset too. While a domain is in reset every ready output of that domain is low.

The minimum reset length follows from the bridge. On an AHB reset the hclk side clears its request toggle within four hclk edges (two synchroniser edges, one for the asynchronous pin and one to act), and the core side, whose own copy of the reset ends two core edges after the pin rises, must see the cleared toggle through its synchroniser first. That needs 4 x 2.5 + 1.25 = 11.25 ns. A core reset needs 4 x 1.25 + 2.5 = 7.5 ns the other way. We specify 20 ns, which is 16 core_clk and 8 hclk cycles, and the bench applies exactly that.

Modes
-----

In ``func`` the clocks run at their periods and scan_en is held low. In ``shift`` the tester drives both clocks at 100 MHz in phase and scan_en high, and the eight chains shift.

Floorplan
---------

The outline is an L: a bounding box W x H whose northeast quadrant is ceded to the motion-estimation reference cache. The die and core are polygons, and the notch has no rows, pins or straps.

::

   y=H  +----------------------+
        | nb_ pins (west)      |
        | neighbour scan       |
        | stack builder        |        notch
        | [B0|B1][B2|B3]...[B7]|
   H/2  +----------------------+------------------------+
        | ms_ pins, desc queue |  [S0]   CDF    [S1]    |
        | lane 0 ... lane 7    |         engine         | sym_ pins (east)
        | rank unit            |  [S2]          [S3]    |
   y=0  +----------------------+------------------------+
          south: res_, AHB, core_clk near W/2

- Southeast quadrant: the four snapshot macros in two columns facing a central channel (west column mirrored, pins east; east column unmirrored, pins west). The channel holds the working CDF set and the save and restore selects. The adapt and cost logic sits between the upper and lower pairs, where the sym_ pins enter from the east edge.
- Northwest quadrant: neighbour scan and stack builder under the nb_ pins, and the eight banks in a row along its bottom as four facing pairs, each pair's channel carrying both banks' pins.
- Southwest quadrant: the descriptor queue by the ms_ pins, the lanes as vertical strips (lane k under bank k), and the rank unit south of the lane row with the res_ pins below it. The AHB bridge and registers sit on the south edge east of the rank unit.
- The bank pair channels and the rank unit's rate registers are held below about 60% local density, which keeps room for the reference-mask change of a later revision.

Starting utilisation is the standard-cell area after the scan swap, taps included, plus the macro area, over the L's core area, and it is 52% at the start of placement. W and H follow from the first synthesis and are recorded in the run records.

Power grid
----------

M1 and M2 carry the follow-pin rails, M5 and M6 the straps, and an M8/M9 mesh carries power only. Macro grids on M5 and M6 reach the macros' M4 pins. The chip feeds the block from bumps, which we take as 16 um pads on M9 at a 50 um pitch for each rail. The limit is 2% static drop per rail at the typical corner, with each SRAM counted at its Liberty power plus 3.5 mW (an estimate). The bank row is the hot spot, so we check the drop on the floorplan with macro power alone before placement.

Clock tree
----------

The core_clk tree is built from the L's centroid with clock wires estimated on M5, in LVT buffers. The macros' clock pins are taken off the tree before clock tree synthesis and hung on the register tree afterwards, tapped about 50 ps ahead of the flops that feed them, which covers the 50 ps hold of the macro inputs. The hclk tree is local to the AHB bridge.

Scan
----

Eight chains within one flop of each other in length, stitched by location after placement. The hclk flops lead chain 7 and pass to the core flops through a lockup latch (DLLx1). Clock gates take their test enable from scan_en, and no chain ends on a synchroniser's first stage. ASAP7's scan flop has only an inverted output, so the chains invert.

Budgets
-------

Timing at the slow corner: 1,250 ps less 40 ps uncertainty, about 60 ps clock-to-output, 30 ps setup and the 5% derate leaves about 1,050 ps of logic per stage. The snapshot macros' clock-to-output is 218 ps typical and 240 ps with the 10% derate of a typical-only view, so their read data goes straight into a flop.

The single-cycle CDF update is the loop that cannot be pipelined, because consecutive symbols hit the same context. Each context updates itself from a one-hot select registered a cycle earlier, so the loop is a subtract, a shift by the rate and an add per CDF value, with no wide multiplexer inside it.

Port budgets: the external delays (motion search 560 ps, neighbour info 500 ps, symbol feedback 625 ps, results 560 ps) leave 690, 750, 625 and 690 ps inside the block. Every input goes to a flop through at most a few gates, and every output comes from a flop, except the ready outputs, which come from a flop or one gate after it.

Reference masking revision
--------------------------

A later revision adds per-frame reference masking as a change on the frozen netlist. The base revision is built so that it needs only about 130 gates and seven flops:

- The REF_MASK address is reserved now. It reads 0 and ignores writes.
- The mask register is on core_clk and is written through the existing bridge. It loads only in a cycle between blocks, when no bank is read, so one block never sees two masks. The bridge already holds the write data until the acknowledge, so the write simply waits.
- The mask is sampled once, at each reference's bank read, and gates that reference's read enable (rd_en). The reference-valid bit (rd_valid) is the schedule's own and is not masked, so the rank unit still completes every block.
- The rank unit prices a reference with rd_valid high and rd_en low as nothing codable (rate 2^19 - 1, mode 3), which is already the base behaviour.

The masking revision's bench adds mask writes in every cycle of a block window under back-to-back traffic, checked against a model that applies the mask at each read, 20 blocks with all seven references masked, and a mask write that would otherwise land between two references of one block.
