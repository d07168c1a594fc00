Integration notes for mvr
=========================

Each of the transcoder's eight encoder pipelines holds one copy of ``mvr``. The block is a flat hard macro in ASAP7 with 12 SRAM macros, clocked at 800 MHz, on an L-shaped outline whose northeast quadrant is left to the motion-estimation reference cache. It ships in two revisions, the base and the reference masking revision. Both have the same outline and pins, and the masking revision keeps its base's power grid and clock tree; they differ only in the REF_MASK register and the result fields of masked references (Interface of mvr, Reference masking revision).

Figures below come from run r21 for the base revision and from run r28m for the masking revision, each with its whole sign-off run, unless the text names another run. r21 is r17's layout with the ECO stage run again; its database was lost with an earlier machine. r28m is built by the committed flow of its day on run r25. The revisions that the committed flow builds now are runs r30 and r30m (one ``make signoff``, runs/r30_make_signoff.rst); their figures are in Estimates and open items and in the README's targets table, and where a table below gives r30's or r30m's it names them. Neither revision is signed off (see Estimates and open items).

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

   * - core_clk insertion delay at the registers (clock report on the sign-off's parasitics)
     - SS
     - FF
   * - base revision, run r21
     - 444.6 to 576.5 ps, mean 506.7 ps
     - 276.5 to 363.1 ps, mean 314.9 ps
   * - base as the committed flow rebuilds it, run r25
     - 443.1 to 577.1 ps, mean 505.2 ps
     - 275.7 to 360.8 ps, mean 314.2 ps
   * - masking revision, run r28m (on r25)
     - 438.5 to 574.5 ps, mean 502.1 ps
     - 273.3 to 358.4 ps, mean 312.2 ps
   * - base, run r30 (one make signoff at commit 4bf12ca)
     - 444.6 to 576.5 ps, mean 506.7 ps
     - 276.5 to 363.1 ps, mean 314.9 ps
   * - masking revision, run r30m (on r30)
     - 439.0 to 574.5 ps, mean 502.8 ps
     - 273.0 to 359.5 ps, mean 312.7 ps

The base's ECO stage clocks three registers later on purpose (two BUFx2 each, flow/eco_skew.tcl), splits in two the clock leaves whose register clock pins see too slow an edge, each half on a buffer of the same size fed from the same net (flow/eco_leaves.tcl), and after the route takes to SLVT the clock gates of the four snapshot RAMs (for the edge at their macro clock pins) and the leaf buffers of registers whose clock edge is slow or whose arrival at SS is more than 55 ps after the mean (flow/eco_vt.tcl), so that every register on a port path is within 62.5 ps of the mean. The masking revision keeps the base's clock cells at their places and the wire of every core_clk and hclk net, except the five leaves that gain its eight new flops, which are routed again (flow/clock_wires.tcl); ``make eco-check`` compares every clock net's wire with the base's (r28m against r25: 4,422 of 4,427 nets with the same wire, 5 leaves routed again for new flops, 0 changed). Its insertion delays are within 6 ps of r25's (the clock report on each run's parasitics from the sign-off's extraction), since the signal wires beside the tree, and so the coupling that the extraction gives the clock wires, are new. The timing models carry the insertion delay in their arcs from core_clk and hclk, so the chip does not add it again.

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
     - Timing model, SS (base, run r25)
     - Timing model, FF (base, run r25)
     - Timing model, SS (masking revision, run r28m)
     - Timing model, FF (masking revision, run r28m)
   * - ``ms_*`` (motion search)
     - core_clk
     - 560 ps
     - 690 ps
     - setup -120.0 ps (ms_valid); output 971.2 ps (ms_ready)
     - setup -71.4 ps; output 618.6 ps
     - setup -119.4 ps (ms_valid); output 953.8 ps (ms_ready)
     - setup -66.0 ps; output 605.7 ps
   * - ``nb_*`` (neighbour info)
     - core_clk
     - 500 ps
     - 750 ps
     - setup -26.6 ps (nb_data[20]); output 1,050.9 ps (nb_ready)
     - setup -53.8 ps; output 672.9 ps
     - setup -13.5 ps (nb_data[19]); output 1,065.1 ps (nb_ready)
     - setup -44.8 ps; output 691.5 ps
   * - ``sym_*`` (symbol feedback)
     - core_clk
     - 625 ps
     - 625 ps
     - setup -11.9 ps (sym_data[7]); output 1,033.6 ps (sym_ready)
     - setup +8.0 ps (sym_data[12]); output 648.8 ps
     - setup -4.8 ps (sym_data[12]); output 1,020.6 ps (sym_ready)
     - setup +33.9 ps; output 641.1 ps
   * - ``res_*`` (results)
     - core_clk
     - 560 ps
     - 690 ps
     - setup +14.1 ps (res_ready); output 835.2 ps (res_data[61])
     - setup -41.0 ps; output 501.9 ps
     - setup +20.7 ps (res_ready); output 833.8 ps (res_data[60])
     - setup -36.5 ps; output 501.6 ps (res_data[61])
   * - AHB-Lite slave
     - hclk
     - 1.25 ns
     - 1.25 ns
     - setup 369.7 ps (hready); output 363.2 ps (hrdata[2])
     - setup 197.7 ps; output 192.4 ps
     - setup 369.3 ps (hready); output 361.8 ps (hrdata[2])
     - setup 194.7 ps; output 191.4 ps

The model columns give each interface's worst input setup and worst output delay in each revision's Liberty views at SS and FF, measured from the block's clock pin, so they include the insertion delay (mean 505.2 ps at SS and 314.2 ps at FF in r25, 502.1 ps and 312.2 ps in r28m); outputs are read at 5.76 fF, the table point nearest the 5 fF load. A negative setup lets the data arrive after the clock edge at the pin. Where a figure's pin is not named at FF, it is the pin named at SS. The base's come from run r25, the base as the committed flow rebuilds it, and the masking revision's from run r28m, each from ``make views`` on its final database and the parasitics of its sign-off's extraction (runs/r25_base_clean_rebuild.rst, runs/r28m_masking_cell_clear.rst). Both revisions' SS models give a setup arc to 240 of the 257 ms_* inputs, 114 of the 129 nb_* inputs and 14 of the 65 sym_* inputs; the views' writer gives no arc to an input that reaches no register. The masking revision's sym_* setup is later than the base's (sym_data[12], whose path runs through the patched CDF cone), and its nb_* and res_* inputs and its outputs move by up to 20 ps either way. The paths through the SRAMs rest on their typical-only views, so these figures are estimates. The scan ports leave a fifth of the period to the tester (0.25 ns in functional mode, 2 ns in shift).

Scan
----

Eight chains run from scan_in[k] to scan_out[k], 3,369 flops each in the base revision (run r21) and 3,370 each in the masking revision, whose eight new flops are spread one to a chain (run r28m, ``make eco-check`` and ``make mask-check-final``). ASAP7's scan flop has only an inverted output, so every chain inverts. Chain 7 starts with the hclk flops and passes to the core_clk flops through a lockup latch.

Power
-----

Signals use M1 to M7. M8 and M9 carry power only, as a mesh over the whole L of 2.0 um straps in pairs every 6.0 um. Over each SRAM, M5 straps in pairs every 1.35 um, with M6 and M7 straps, join the SRAM's M4 supply bars to the mesh. The chip feeds the block from bumps, modelled as 16 um pads on M9 at a 50 um pitch for each rail. The LEF abstract gives each rail's supply pins as 16 um squares on M9 under those pads.

.. list-table::
   :header-rows: 1

   * - Rail
     - Pads
     - Static drop limit inside the block
     - Base, run r21
     - Masking revision, run r28m
   * - VDD
     - 24
     - 2% of the rail
     - 1.85% (12.9 mV) at bank 7 beside the inner corner of the L
     - 1.85% (12.9 mV) at bank 7
   * - VSS
     - 24
     - 2% of the rail
     - 1.58% (11.1 mV)
     - 1.58% (11.1 mV) at bank 0

The drop is taken at the typical corner on the workload's power, with each SRAM at its Liberty power plus 3.5 mW. The chip's own drop adds to the block's, so the chip's IR budget must leave the block its 2%. Power on the workload at TT is 108.6 mW in the base (run r21) and 108.6 mW in the masking revision (run r28m), an estimate, since the SRAMs' share rests on their typical views. If the chip's bumps do not match the modelled pads, the drop must be computed again on the chip's bump map.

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

- Neither revision is signed off. Runs r30 (the base) and r30m (the masking revision) are one ``make signoff`` at commit 4bf12ca (runs/r30_make_signoff.rst), on a build folder that held run r29's base stages up to its ECO stage's detailed route; ``make signoff`` has not been run from an empty build folder. In r30, setup and hold are met at every corner in both modes (+6.4 ps setup at SS, +4.0 ps hold at FF), the slew and capacitance limits are met at every corner (worst 311.4 ps at SS), and drc, lvs, routing, power and ir pass; the rtl check fails on register names, and its sign-off ended SIGNOFF OPEN (rtl only). In r30m, setup and hold are met at every corner in both modes (+5.6 ps setup at SS, +4.0 ps hold at FF), the slew and capacitance limits are met at every corner (worst 296.1 ps at FF, 288.7 ps at SS), it keeps the base's pins, outline, clock cells and wires and M8/M9 layers ([frozen] and ``make eco-check`` pass), its SLVT share is 17.7%, and drc, lvs, routing and power pass; the rtl check fails on register names, and its sign-off ended SIGNOFF FAIL, its electrical check failing only on the stale pending row for r29m's slew miss, since removed (the electrical check alone on r30m with the new list: PASS, 13 of 13 items), with rtl open. The figures of the tables above name the runs that made them; those of r21, r25 and r28m were not measured again on r30 and r30m, except where a table names r30 or r30m. The pending list of the sign-off holds each miss with its figure.
- The SRAM views are typical only. Paths through the SRAMs carry a 10% derate, and every Liberty figure and power figure that rests on them is an estimate, as is the 3.5 mW per SRAM in the drop.
- The bump pads are a model, not the chip's bump map.
- The hand-off views come from run r30's and r30m's final databases and the parasitics of their sign-off runs' extraction (``make views VIEWS_DIR=build/views30`` and ``make views VIEWS_DIR=build/views_eco30 VIEWS_DB=build/eco/flow/final/mvr.odb VIEWS_GDS=build/eco/flow/final/mvr.gds VIEWS_SPEF_DIR=build/eco/src/build/signoff/mvr_eco/parasitics``), one corner a session, and their check passes on both (697 ports, 343 obstructions, 11 view files each). The port table's model figures are those of r25's and r28m's views; r30's and r30m's views were not read for it.
- The masking revision's layout r30m starts from run r30's database. Its masking stage added 536 cells and 13 flops (five of the flops are base registers renamed after the patched synthesis) and removed 100, and 10 existing instances moved (``make eco-check``), two of them drivers that the clearing stage resized for slew. Its sign-off freezes the pins, pin order, outline, clock tree cells and the M8/M9 layers against that database, and ``make eco-check`` compares the macro places, the M8/M9 mesh, the scan chains, the moved and added cells and every clock net's wire (4,422 of 4,427 with r30's wire, 5 leaves routed again for new flops).
