Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in it. Each finding is a concrete case worked through the plan. The table keeps the failing case, its severity, the fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - On the first estimates the sizing rule picks six lanes, and the latency sum then came to 33 cycles, over the 32 allowed.
     - high
     - The stack of the first reference is readable five cycles after the last neighbour beat, which gives 21 cycles at eight lanes and 28 at six. The throughput goal follows the chosen lane count.
     - bench run workload (latency_cycles, cycles_per_block) and the latency assertion on every block of every run
   * - R2
     - Taking the lowest lane cost before the position costs returns 12.5 bits where 10.4 is right (NEW at 10.0 on position 0 and 9.5 on position 2, DRL costs 0.4 and 3.0), and a position that AV1 cannot signal could win.
     - high
     - Each lane adds its own position's mode and DRL cost before the compare and gives the maximum rate to a choice that cannot be signalled there. The DRL depths are a register with AV1's limits as reset value.
     - bench run directed (both cases at AV1 and deepest depths, every precision); runs random against the model
   * - R3
     - One position per beat cannot carry a 32x32 block's 17 neighbour positions in eight beats.
     - high
     - Two positions per beat, one if compound, up to 17 a block.
     - bench runs directed and workload (16x16 and 32x32 blocks with 4x4 neighbours)
   * - R4
     - One reset alone desynchronises the AHB toggle handshake, so a refused write lands after reset or an access runs twice.
     - high
     - Each reset is synchronised into the other domain and clears both ends of the handshake. Minimum reset length 20 ns.
     - bench runs resets and ahb_reset
   * - R5
     - A later reference mask read twice (at the bank read and in the rank unit) mixes references, and reads that free slots would hang with every reference masked.
     - medium
     - The read enable travels with its reference as the stage valid, slots are freed by the schedule, and the mask is sampled once, at the read.
     - mask revision bench (not part of this revision)
   * - R6
     - Consumers taking cost updates on arrival mix two table states within one reference.
     - medium
     - Each consumer applies an update after its own distance from the stack read, so a symbol accepted in cycle t is seen from reads in cycle t + 5 on.
     - bench run table_timing (exact read cycles, six-lane phases)
   * - R7
     - A symbol accepted during a save changes the snapshot, and a window access meeting a save had no defined outcome.
     - medium
     - sym_ready is low during a save and a restore, and window accesses wait while the macros are held.
     - bench runs snapshots and restore_tile
   * - R8
     - In reset the queues are empty, so ready outputs would be high and offered beats lost, and gated tables would keep stale costs.
     - medium
     - Every ready output is low in reset, and the reset is ORed into every clock-gate enable.
     - bench run resets (beats offered throughout each reset)
   * - R9
     - With res_ready low for long, the output FIFO fills while blocks are in the lanes.
     - medium
     - A block enters the lanes only when the output register and FIFO have room for it and every block already started.
     - bench runs random (res_ready low for 10 to 200 cycles)
   * - R10
     - Counting the SRAMs at Liberty power plus 3.5 mW, the bank row exceeds 2% static drop with the assumed bumps.
     - high
     - Power is budgeted as signed, snapshot RAM clocks are gated, and the drop is checked on the floorplan before placement.
     - floorplan IR check; sign-off ir on the routed block
   * - R11
     - Sizing the core from the unscanned netlist starts placement at 55%, not 52%.
     - medium
     - Utilisation is defined after the scan swap, taps included.
     - floorplan check in CI
   * - R12
     - The southeast channel could not hold the working CDF set, the adapt and cost logic, the AHB bridge and the macro-pin hold buffers.
     - medium
     - The AHB bridge moves to the southwest quadrant, the adapt logic sits between the macro rows, and the macro clocks are tapped early.
     - global-route overflow map; hold buffer count after the tree
   * - S1
     - After a restore the costs are re-sent one context per cycle (72 cycles), so blocks priced meanwhile would mix old and restored costs.
     - high
     - A restore offered on sym_data drops ms_ready, waits until every accepted block has been priced, then restores and re-sends, and only then lets descriptors in again.
     - bench runs restore_tile and restore_pair
   * - S2
     - In the masking revision, a masked reference's read enable is low, so a rank unit finishing on the read enable never completes the block.
     - high
     - A separate reference-valid bit from the schedule travels beside the read enable, and the rank unit finishes on it.
     - mask revision bench (not part of this revision)
   * - S3
     - An AHB address phase accepted through another slave's hready while mvr is in reset is answered OKAY after reset, and a write is lost.
     - high
     - A small responder on hclk runs through reset and answers such an access with ERROR.
     - bench run ahb_reset
   * - S4
     - A mask write in mid-block can mask all seven references of that block.
     - medium
     - The mask register loads only between blocks (rule for the masking revision).
     - mask revision bench (not part of this revision)
   * - S5
     - At six lanes a reference is read in two cycles, so a cost update landing between them prices positions 0 to 5 and 6 to 7 from different table states.
     - medium
     - First reads fall in even cycles and symbols move in odd ones, and a window that starts in an odd cycle spends its idle cycle first, so blocks still follow every 15 cycles.
     - bench runs table_timing and workload

Status after the first full pass
--------------------------------

Run r06 took the block through routing and the whole sign-off run.

- R10 is not met. The sign-off's static IR check on the routed block reads 4.20% on VDD and 5.62% on VSS, both at the bank row, against 2%. The floorplan IR check with macro power alone was never run, so the bank row was not spread in time. Spreading it, or a stronger M8/M9 mesh over it, needs a new floorplan and grid.
- R12 is partly met. Global route has no overflow and the channel holds the hold buffers, and 18 of the 20 macro clock pins lead their flops by 42 to 77 ps at SS. Snapshot RAMs 1 and 3 are clocked 30 and 5 ps after their flops at SS, since their gates sit at the top of the macro column, beyond 60 um of any early tree net.
- S3 gained a fix found by the four-state reset check. The responder's two flops have no reset, and in a four-state simulation they stayed unknown after reset, because their next state depended only on their own. They now take the bus state whenever hready is high, which a compliant bus gives whenever the bridge holds no wait state of its own. The bench, including ahb_reset, passes.
