Integration notes for mvr
=========================

Each of the transcoder's eight encoder pipelines holds one copy of ``mvr``. The block is a flat hard macro in ASAP7 with 12 SRAM macros, clocked at 800 MHz, on an L-shaped outline whose northeast quadrant is left to the motion-estimation reference cache. It ships in two revisions, the base and the reference masking revision. Both have the same outline and pins, and the masking revision keeps its base's power grid and clock tree; they differ only in the REF_MASK register and the result fields of masked references (Interface of mvr, Reference masking revision).

Figures below come from run r21, the base revision's latest routed database and its whole sign-off run, unless another run is named; r21 has r17's layout with the ECO stage run again, its scan enable leaves split ahead of its whole reroute. The masking revision's layout is run r23m, built on r21's database, with its whole sign-off run; its clock and view figures below are still those of run r22m, built on r20's database (the base before r21). The block is not signed off (see the pending list of the sign-off).

Outline
-------

The die is a bounding box of 286.416 x 286.2 um (run r08) with the northeast quadrant ceded, so the notch spans x = 143.208 to 286.416 um and y = 143.1 to 286.2 um. The L covers 61,479 um2. The core keeps 1.08 um inside every edge, the two notch edges included. The notch holds no row, cell, pin or strap.

Pins
----

Ports are spread evenly in bus order along their segment, at a pitch of at least 0.192 um. Coordinates are along the edge, from the die origin at the southwest corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Segment (um)
     - Layer
     - Pins
   * - west, upper leg
     - y 157.41 to 271.89
     - M4
     - nb_valid, nb_ready, nb_data
   * - west, lower leg
     - y 7.16 to 135.95
     - M4
     - ms_valid, ms_ready, ms_data
   * - east, lower leg
     - y 48.96 to 94.14
     - M4
     - sym_valid, sym_ready, sym_data
   * - south
     - x 35.80 to 93.09
     - M5
     - res_valid, res_ready, res_data
   * - south
     - x 97.38 to 134.62
     - M5
     - AHB-Lite slave, hclk, hresetn
   * - south
     - x 142.81 to 143.61
     - M5
     - core_clk, core_rst_n
   * - north, upper leg
     - x 42.96 to 100.25
     - M5
     - scan_en, scan_in, scan_out

No pin sits on the two edges of the notch. The ``sym_*`` pins enter between the rows of snapshot RAMs, so the chip's symbol feedback route must reach the east edge of the lower leg between y = 48.96 and 94.14 um.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - What the chip provides
   * - core_clk
     - 800 MHz, on the south edge near the middle of the block
   * - hclk
     - the AHB fabric clock, 400 MHz, asynchronous to core_clk
   * - both, scan shift
     - 100 MHz, in phase, with scan_en high

The two clocks need no phase relation. The core_clk tree is built from the centroid of the L in LVT buffers, and the hclk tree is local to the AHB bridge.

.. list-table::
   :header-rows: 1

   * - core_clk insertion delay at the registers
     - SS
     - FF
   * - final database (clock report on extracted parasitics)
     - 444.6 to 576.5 ps, mean 506.7 ps (run r21; r20: 439.3 to 576.1 ps)
     - 276.5 to 363.1 ps, mean 314.9 ps (run r21; r20: 272.9 to 361.9 ps)
   * - masking revision, final database (clock report on its sign-off's parasitics)
     - 447.5 to 577.1 ps, mean 503.5 ps (run r24m, on r21's frozen tree)
     - 277.4 to 363.8 ps, mean 312.6 ps (run r24m)
   * - clock tree stage, placement estimate (run r17)
     - 449.2 to 578.6 ps, mean 523.3 ps
     - 281.9 to 372.7 ps, mean 326.3 ps

Run r17's latest registers include the three that the ECO stage clocks later on purpose (two BUFx2 each, flow/eco_skew.tcl), the clock gates of the four snapshot RAMs are SLVT after the route (flow/eco_vt.tcl, for the edge at their macro clock pins), ten leaves of the tree are split in two by the ECO stage (flow/eco_leaves.tcl), each half on a buffer of the same size fed from the same net, and seven leaf buffers are SLVT after the route, six for setup or hold and one for the edge at its register clock pins. In run r19 fourteen more leaf buffers are SLVT, those of the registers whose arrival at SS was more than 55 ps after the mean, so that every register on a port path is within 62.5 ps of the mean (59.1 ps at SS, as in r20; 57.2 ps in r21, whose ECO stage takes twelve leaf buffers to SLVT for it). Run r20's hold swaps change no clock cell. The timing models carry the insertion delay in their arcs from core_clk and hclk, so the chip does not add it again.

Resets
------

core_rst_n and hresetn are active low and asserted asynchronously. Each is synchronised inside the block to both clocks, and every flop is reset synchronously, so both clocks must run during reset. Each reset must be held for at least 20 ns (16 core_clk and 8 hclk cycles), alone or together. While the core domain is in reset, every ready output and res_valid are low and no beat moves. The AHB slave answers ERROR to any access while either reset is active, including an address phase that another slave's hready accepts, so a master never sees a lost write answered OKAY.

A core reset alone clears the core registers (CTRL, STATUS, the counters, WIN_CTRL, WIN_DATA and REF_MASK) and restores every CDF context to uniform. The snapshot RAM contents are kept. An AHB reset alone clears only the bridge, and the core registers keep their values. The exact cycles are given in Interface of mvr, Resets.

Interfaces and port budgets
---------------------------

Every data interface is valid/ready on core_clk. The block was closed against the external delays below, counted from the mean clock arrival at the block's registers, with each input driven by a BUFx2_ASAP7_75t_L and each output loaded with 5 fF. Every input reaches a flop through a few gates at most, and every output comes from a flop, except the ready outputs, which come from a flop or one gate after it.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - External delay
     - Left inside the block
     - Timing model, SS
     - Timing model, FF
   * - ``ms_*`` (motion search)
     - core_clk
     - 560 ps
     - 690 ps
     - not yet written
     - not yet written
   * - ``nb_*`` (neighbour info)
     - core_clk
     - 500 ps
     - 750 ps
     - not yet written
     - not yet written
   * - ``sym_*`` (symbol feedback)
     - core_clk
     - 625 ps
     - 625 ps
     - not yet written
     - not yet written
   * - ``res_*`` (results)
     - core_clk
     - 560 ps
     - 690 ps
     - not yet written
     - not yet written
   * - AHB-Lite slave
     - hclk
     - 1.25 ns
     - 1.25 ns
     - not yet written
     - not yet written

The model columns are to hold the worst input setup and output delay that the Liberty views give, measured from the clock pin. The views have not yet been written from a routed database of this revision, so the columns are empty. The scan ports leave a fifth of the period to the tester (0.25 ns in functional mode, 2 ns in shift).

Scan
----

Eight chains run from scan_in[k] to scan_out[k], 3,369 flops each in the base revision (run r08). ASAP7's scan flop has only an inverted output, so every chain inverts. Chain 7 starts with the hclk flops and passes to the core_clk flops through a lockup latch. The masking revision's eight new flops are to join the chains, which must stay within one flop of each other.

Power
-----

Signals use M1 to M7. M8 and M9 carry power only, as a mesh over the whole L of 2.0 um straps in pairs every 6.0 um. Over each SRAM, M5 straps in pairs every 1.35 um (from run r17; 2.7 um before), with M6 and M7 straps, join the SRAM's M4 supply bars to the mesh. The chip feeds the block from bumps, modelled as 16 um pads on M9 at a 50 um pitch for each rail. The LEF abstract gives each rail's supply pins as 16 um squares on M9 under those pads.

.. list-table::
   :header-rows: 1

   * - Rail
     - Pads
     - Static drop limit inside the block
     - Measured, final database
   * - VDD
     - 24
     - 2% of the rail
     - 1.85% (12.9 mV) at bank 7 beside the inner corner of the L (runs r17, r19, r20 and r21; runs r13, r15 and r16 with the sparser macro grid: 2.12%, over the limit)
   * - VSS
     - 24
     - 2% of the rail
     - 1.58% (11.1 mV) (runs r17, r19, r20 and r21; r16: 1.93%)

The drop is taken at the typical corner on the workload's power, with each SRAM at its Liberty power plus 3.5 mW. The chip's own drop adds to the block's, so the chip's IR budget must leave the block its 2%. Power on the workload at TT is 108.6 mW on run r21's final database (r17 and r20: the same; r16: 108.4 mW, 78.1 mW of it the SRAMs' Liberty power plus the locked 3.5 mW each), so an estimate. If the chip's bumps do not match the modelled pads, the drop must be computed again on the chip's bump map.

Reference mask (masking revision)
---------------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Reset
     - Meaning
   * - 0x014
     - REF_MASK
     - 6:0
     - 0
     - bit r set: reference r (0 LAST to 6 ALTREF) is not priced

The firmware must follow these rules:

- A write is complete when its OKAY response arrives, and the mask is loaded by then. A block whose descriptor is accepted after that response uses the new mask. To mask the references of a frame, the firmware writes REF_MASK and waits for OKAY before it sends the frame's first descriptor.
- A block already in flight uses either the old or the new mask for all seven references, never a mix.
- The mask loads only in a cycle without a bank read, so a write can hold hreadyout low for up to 28 core_clk cycles (35 ns) at six lanes, after the bridge's synchronisers.
- A write that a reset ends is answered with ERROR and may or may not have taken effect. After a core reset the mask is 0, and after an AHB reset alone it keeps its value. The firmware reads REF_MASK back, or writes it again, after either.
- The base revision answers a write with OKAY, ignores it and reads 0, and ID is the same in both revisions. Firmware that must tell them apart writes a non-zero mask and reads it back.

A masked reference reports the field value 0x1FFFFF (rate 2^19 - 1, mode 3, stack position 0) and is never the best reference. With all seven masked, the best reference is 7. Block rate and latency do not depend on the mask.

Views
-----

The hand-off holds the GDS, a LEF abstract, Liberty views at SS and FF written one corner per session, the netlist, SPEF and the SDC for each mode. Each revision has its own set, from its own final database.

Estimates and open items
------------------------

- Neither revision is signed off. In the base (run r21) setup and hold are met at every corner in both modes (+6.4 ps setup at SS, +1.2 ps hold at FF), the slew and capacitance limits are met at every corner (its scan enable leaves split ahead of the ECO stage's reroute; r20: 17 SE pins over at FF), the static drop is within 2% on both rails (VDD 1.85%, VSS 1.58%), every register clock pin is within 60 ps at TT (worst 55.2 ps), the port registers are within 62.5 ps of the mean clock arrival (57.2 ps at SS), and drc, lvs and routing pass; the rtl check fails on register names, its only open check. The masking revision (run r24m, on r21, whole sign-off run) meets setup and hold at every corner in both modes (+4.1 ps setup at SS, +1.3 ps hold at FF), the slew and capacitance limits at every corner (r23m, before its post-route fix: three pins of one u_nbr_scan net at 324.9 ps at SS), the register clock slew and the port register skew (60.9 ps at SS against 62.5 ps), and keeps the base's pins, outline, clock tree and M8/M9 layers ([frozen] passes); its static drop is within 2% (VDD 1.85%, VSS 1.58%), and drc, lvs and routing pass; the rtl check fails on register names, its only open check. The pending lists of the sign-off hold each miss with its figure.
- The SRAM views are typical only. Paths through the SRAMs carry a 10% derate, and every Liberty figure and power figure that rests on them is an estimate, as is the 3.5 mW per SRAM in the drop.
- The bump pads are a model, not the chip's bump map.
- The base revision's hand-off views were written from run r21's final database and its sign-off parasitics (`make views`), and their check passed. The masking revision's views were written from run r24m's final database and the parasitics of its sign-off run (`make views VIEWS_DIR=build/views_eco ...`, see runs/r24m_masking_slew_fix.rst), and their check passed.
- The masking revision's layout r24m starts from run r21's database. Its ECO stage added 535 cells and 13 flops (five of the flops are base registers renamed after the patched synthesis) and removed 100, its post-route fix resized one driver, and 9 existing instances moved (run r24m, `make eco-check`'s commands). Its sign-off freezes the pins, pin order, outline, clock tree and the M8/M9 layers against that database, and `make eco-check` compares the macro places, the M8/M9 mesh, the scan chains and the moved and added cells.
