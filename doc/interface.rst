Interface of mvr
================

The block ``mvr`` takes one motion-search descriptor and the neighbour info of each coding block, prices every way of coding the best vector of each of the seven references, and returns one result of two beats per block. A symbol stream from the entropy coder adapts the CDFs from which all rates are derived. Configuration and the snapshot window are reached over AHB-Lite.

All rates are in AV1's cost unit of 1/512 bit.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - core_clk
     - in
     - 1
     -
     - core clock, 800 MHz
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - hclk
     - in
     - 1
     -
     - AHB fabric clock, 400 MHz, asynchronous to core_clk
   * - hresetn
     - in
     - 1
     - async
     - AHB reset, active low
   * - ms_valid, ms_ready, ms_data
     - in, out, in
     - 1, 1, 256
     - core_clk
     - motion-search descriptors
   * - nb_valid, nb_ready, nb_data
     - in, out, in
     - 1, 1, 128
     - core_clk
     - neighbour beats
   * - sym_valid, sym_ready, sym_data
     - in, out, in
     - 1, 1, 64
     - core_clk
     - symbol records and snapshot commands
   * - res_valid, res_ready, res_data
     - out, in, out
     - 1, 1, 128
     - core_clk
     - result beats
   * - hsel, haddr, htrans, hwrite, hsize, hwdata, hready
     - in
     - 1, 16, 2, 1, 3, 32, 1
     - hclk
     - AHB-Lite slave inputs
   * - hreadyout, hrdata, hresp
     - out
     - 1, 32, 1
     - hclk
     - AHB-Lite slave outputs
   * - scan_en, scan_in
     - in
     - 1, 8
     - both
     - scan shift enable and chain inputs
   * - scan_out
     - out
     - 8
     - both
     - chain outputs

Every data interface moves a beat in a core_clk cycle in which valid and ready are both high. Once valid is high, the sender holds it and the data unchanged until the beat moves. The block may look at the data of an offered beat before it accepts it (the restore command uses this). ready may change whether or not valid is high.

Data words
----------

Vectors are pairs of 16-bit two's complement components in 1/8 pel, row in the upper half: ``mv[31:16]`` is the row (vertical) component and ``mv[15:0]`` the column (horizontal) component. References are numbered 0 to 6 (LAST, LAST2, LAST3, GOLDEN, BWDREF, ALTREF2, ALTREF), and 7 means none.

Descriptor (ms_data)
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - block tag
   * - 39:8 + 32r
     - best vector of reference r (r = 0 to 6), bits 39:8 for LAST up to 231:200 for ALTREF
   * - 238:232
     - globalmv context of each reference, bit 232 + r (from the motion search's temporal scan)
   * - 255:239
     - reserved, ignored

Neighbour beat (nb_data)
~~~~~~~~~~~~~~~~~~~~~~~~

A block's neighbour info is a run of beats with the same tag, the last one flagged. A beat carries position A and, when bit 9 is set, position B. A compound position (ref1 not 7) travels alone, and bits 103:72 then hold its second vector.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - block tag
   * - 8
     - last beat of the block
   * - 9
     - position B present
   * - 15:10
     - reserved, ignored
   * - 71:16
     - position A
   * - 127:72
     - position B, or bits 103:72 the second vector of a compound position A

Position record (56 bits, offsets within the record):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - ref0, the position's first reference (7: intra, contributes nothing whatever ref1 holds)
   * - 5:3
     - ref1, the second reference of a compound position (7: single)
   * - 10:6
     - len, the position's extent along the block edge in 4x4 units (1 to 16)
   * - 11
     - left: the position is in a left column (0: above row or top-right)
   * - 12
     - outer: the position is in an outer row or column (0: the nearest row or column, or top-right)
   * - 13
     - newmv: the neighbour was coded with NEWMV
   * - 14
     - adjacent: the neighbour is the block directly above or directly left, which sets the reference contexts
   * - 23:15
     - reserved, ignored
   * - 55:24
     - vector of ref0

A block may have up to 17 positions, intra positions included. Positions beyond the 17th are dropped and set the overflow status bit. Position B's ref1 field is ignored, and a beat whose position A is compound ignores position B. Positions are expected nearest first (AV1's scan order), but any order is priced as defined below.

Symbol record (sym_data)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - type: 0 symbol, 1 save snapshot, 2 restore snapshot, 3 reserved
   * - 8:2
     - symbol: context number (0 to 71)
   * - 12:9
     - symbol: coded value (0 to n-1 for a context of n symbols)
   * - 5:2
     - save, restore: snapshot number (0 to 15)
   * - 12:6
     - save, restore: ignored
   * - 63:13
     - reserved, ignored

A symbol with a context number above 71 or a value not below the context's symbol count, and a record of type 3, are accepted, change nothing, and set the bad-record status bit.

Result beats (res_data)
~~~~~~~~~~~~~~~~~~~~~~~

Each block gives two beats, in block order. A reference field is 24 bits: rate in bits 18:0 (reference signalling included), mode in bits 20:19 (0 NEARESTMV, 1 NEARMV, 2 NEWMV, 3 nothing codable) and stack position in bits 23:21.

.. list-table::
   :header-rows: 1

   * - Bits
     - Beat 0
     - Beat 1
   * - 7:0
     - block tag (from the descriptor)
     - block tag
   * - 8
     - 0
     - 1
   * - 9
     - tag mismatch
     - tag mismatch
   * - 12:10
     - best reference (7 when none is codable)
     - 0
   * - 31:13
     - best rate (2^19 - 1 when none is codable)
     - 0
   * - 55:32
     - reference 0
     - reference 4
   * - 79:56
     - reference 1
     - reference 5
   * - 103:80
     - reference 2
     - reference 6
   * - 127:104
     - reference 3
     - 0

Candidate bank word
~~~~~~~~~~~~~~~~~~~

Bank k holds stack position k. The word for slot s and reference r is at address ``{s[2:0], r[2:0]}``; address r = 7 is unused.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - candidate vector (0 for a pad)
   * - 42:32
     - weight including the 640 of a nearest entry, saturating at 2047 (0 for a pad)
   * - 50:43
     - bit 43 + j: stack position j has weight 640 or more (the DRL context inputs of the whole stack)
   * - 54:51
     - count of real candidates (0 to 8)
   * - 57:55
     - newmv context of the reference
   * - 60:58
     - refmv context of the reference
   * - 63:61
     - 0

Snapshot word
~~~~~~~~~~~~~

The working CDF set is an image of 1,992 bits, held as records in context order from bit 0. A record is the adaptation count (6 bits) followed by the n-1 inverse CDF values of the context, 15 bits each, value 0 first. A snapshot holds the image padded with zeros to 4,096 bits in four words of 1,024 bits. Word w of snapshot s is at address 4s + w of every snapshot macro, and macro m holds bits 256m + 255 to 256m of the word. A restore ignores the padding.

Function
--------

Neighbour scan
~~~~~~~~~~~~~~

For each reference the scan keeps a list of up to eight entries, each a vector, a weight and a nearest flag. For every position and each of its references r (ref0, and ref1 when compound), with v the position's vector for r:

* if the list of r holds v, the entry's weight grows by 2 x len;
* otherwise, when the list has fewer than eight entries, v is appended with weight 2 x len, flagged nearest if the position is not outer;
* otherwise the vector is dropped.

Per reference the scan also keeps the context inputs: row_near (a not-outer, not-left position had r), col_near (a not-outer left position had r), row_any and col_any (the same without the outer condition), and newmv_seen (a not-outer position with r was coded NEWMV). Per block it counts, over adjacent positions, how often each reference occurs as ref0 or ref1.

Stack builder
~~~~~~~~~~~~~

Per reference, every nearest entry's weight grows by 640 (AV1's REF_CAT_LEVEL). The entries are then sorted by weight, highest first, and entries of equal weight keep their list order. Positions beyond the count are pads (vector 0, weight 0).

The reference's contexts follow AV1, with nearest_match = row_near + col_near and ref_match = row_any + col_any:

.. list-table::
   :header-rows: 1

   * - nearest_match
     - newmv context
     - refmv context
   * - 0
     - 1 if ref_match is 1 or more, else 0
     - 0, 1 or 2 for ref_match 0, 1 or 2
   * - 1
     - 2 if newmv_seen, else 3
     - 3 if ref_match is 1, else 4
   * - 2
     - 4 if newmv_seen, else 5
     - 5

The block's reference contexts come from the adjacent counts c[f], each ``ctx(a, b)`` being 1 if a = b, 0 if a < b and 2 if a > b: p1 = ctx(c0+c1+c2+c3, c4+c5+c6), p2 = ctx(c4+c5, c6), p3 = ctx(c0+c1, c2+c3), p4 = ctx(c0, c1), p5 = ctx(c2, c3), p6 = ctx(c4, c5).

The DRL context of stack index i is AV1's: 0 if positions i and i+1 both have weight 640 or more, 1 if only i has, 2 if neither has, and 0 if only i+1 has.

Costing
~~~~~~~

For reference r with best vector B, each stack position k is priced. n is the count of real candidates and C the vector at k. The choices at k are:

.. list-table::
   :header-rows: 1

   * - Choice
     - Allowed when
     - Rate
   * - NEARESTMV
     - k = 0 and C = B
     - newmv[nc](1) + globalmv[gc](1) + refmv[rc](0)
   * - NEARMV
     - 1 <= k <= near_depth, (k = 1 or k < n), C = B
     - newmv[nc](1) + globalmv[gc](1) + refmv[rc](1) + DRL_near(k)
   * - NEWMV
     - k <= new_depth, (k = 0 or k < n), B - C codable
     - newmv[nc](0) + DRL_new(k) + MV(B - C)

Here x[c](s) is the cost of symbol s of CDF x in context c, nc and rc are the reference's newmv and refmv contexts, and gc is the descriptor's globalmv context bit. DRL_new(k) sums, for i = 0 to min(k, new_depth - 1), the cost drl[ctx(i)](i < k) wherever n > i + 1. DRL_near(k) sums the same for i = 1 to min(k, near_depth - 1). The lowest allowed rate wins, and on a tie NEARESTMV or NEARMV goes before NEWMV. With no allowed choice the position's rate is 2^19 - 1 and its mode is 3. A reference whose every position has no allowed choice reports rate 2^19 - 1, mode 3 and stack position 0.

MV(D) is AV1's vector rate for precision P (0 integer, 1 quarter, 2 eighth): joint(j) with j = 2 x (D.row != 0) + (D.col != 0) read as AV1's joint (0 zero, 1 column only, 2 row only, 3 both), plus for each non-zero component v of component c (0 row, 1 column), with z = |v| - 1, class m = 0 if z < 16 else floor(log2(z)) - 3, offset o = z - (m ? 2^(m+3) : 0), integer part d = o >> 3, fraction f = (o >> 1) & 3 and h = o & 1:

* sign(v < 0) + classes(m);
* for m = 0: class0(d) + class0_fp[d](f) if P >= 1, + class0_hp(h) if P = 2;
* for m >= 1: the sum of bits[i]((d >> i) & 1) for i below m, + fp(f) if P >= 1, + hp(h) if P = 2.

A difference is codable when every component has |v| <= 16384, f = 3 wherever P = 0, and h = 1 wherever P < 2.

Rank and pick
~~~~~~~~~~~~~

Per reference the lowest position rate wins, ties to the lower position. Unless that rate is 2^19 - 1, the reference's signalling cost is added: LAST p1(0) p3(0) p4(0), LAST2 p1(0) p3(0) p4(1), LAST3 p1(0) p3(1) p5(0), GOLDEN p1(0) p3(1) p5(1), BWDREF p1(1) p2(0) p6(0), ALTREF2 p1(1) p2(0) p6(1), ALTREF p1(1) p2(1), where pj(s) is single_ref[pj context][j](s). The best reference has the lowest total, ties to the lower reference.

CDF adaptation and costs
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Context numbers
     - CDF
     - Symbols
   * - 0
     - joint
     - 4
   * - 1 + 18c + 0
     - sign of component c
     - 2
   * - 1 + 18c + 1
     - classes
     - 11
   * - 1 + 18c + 2
     - class0
     - 2
   * - 1 + 18c + 3 + i
     - bits[i], i = 0 to 9
     - 2
   * - 1 + 18c + 13 + d
     - class0_fp[d], d = 0, 1
     - 4
   * - 1 + 18c + 15
     - fp
     - 4
   * - 1 + 18c + 16
     - class0_hp
     - 2
   * - 1 + 18c + 17
     - hp
     - 2
   * - 37 + c
     - newmv, c = 0 to 5
     - 2
   * - 43 + c
     - globalmv, c = 0, 1
     - 2
   * - 45 + c
     - refmv, c = 0 to 5
     - 2
   * - 51 + c
     - drl, c = 0 to 2
     - 2
   * - 54 + 3(j - 1) + c
     - single_ref pj, j = 1 to 6, context c = 0 to 2
     - 2

Each context holds AV1's inverse CDF: values icdf[0..n-2] (icdf[i] = 32768 x P(X > i)) and a count. A symbol s updates it as AV1's update_cdf does, with rate = 3 + (count > 15) + (count > 31) + min(floor(log2(n)), 2), that is 4, 5 or 6 for a binary context and 5, 6 or 7 for four or eleven symbols: for each i, with target 0 if i >= s and 32768 otherwise, icdf[i] moves by (distance to the target) >> rate towards it (``icdf[i] -= (icdf[i] - t) >> rate`` when t < icdf[i], else ``icdf[i] += (t - icdf[i]) >> rate``), and count grows by 1 up to 32 (a larger count is kept).

The cost of symbol s is AV1's av1_cost_symbol of p = icdf[s-1] - icdf[s] (icdf[-1] = 32768, icdf[n-1] = 0), clamped to 1 to 32767: with shift = 14 - floor(log2(p)) and q = min(255, ((p << shift) x 256 + 16384) >> 15), the cost is prob_cost(q) + 512 x shift, where prob_cost(q) = round(512 x -log2(q / 256)). Costs are 13 bits.

After reset every context is uniform: count 0 and icdf[i] = 32768 - floor(32768 (i + 1) / n).

Timing of table state
~~~~~~~~~~~~~~~~~~~~~

A symbol accepted in cycle t changes the costs used for every reference whose stack is read in cycle t + 5 or later, and for none read earlier. All costs of one reference come from one table state. The stack of a block's reference r is read in cycle w + r at eight lanes, where w is the block's window start (six lanes below).

At six lanes a reference is read in two cycles, so its two reads must see the same table state. The block keeps a cycle phase that alternates and is 0 in the cycle that starts at the fourth core_clk edge after core_rst_n rises, the first cycle in which ms_ready and nb_ready are high. First reads fall only in cycles of phase 0 and second reads in phase 1, and sym_ready is high only in cycles of phase 1, so that costs change only between references. The t + 5 rule then holds for both reads of a reference, read in cycles r and r + 1 with r of phase 0. A six-lane window is 15 cycles of 14 reads and one idle cycle. The idle cycle is the window's last when the window starts in phase 0, and its first when it starts in phase 1, so reference r is read in w + 2r and w + 2r + 1 or in w + 2r + 1 and w + 2r + 2.

Schedule
~~~~~~~~

The descriptor queue holds two descriptors. A block's window starts in the first cycle w in which all of these hold: its descriptor was accepted before w, its stack is built, the previous window has ended, and the result FIFO has room for it and for every block already started. A restore never meets a window, because it starts only once every accepted descriptor has been priced and ms_ready stays low until it ends. A stack is built from the fifth cycle after the block's last neighbour beat when a stack slot is free and the stack builder has finished the block before (it takes seven cycles a block). At eight lanes a window is 8 cycles (seven reads, then one cycle without a read); at six lanes it is 15 (14 reads and one idle cycle, placed as above). A block's stack slot is freed when its window ends.

The descriptor at the head of the queue is matched with the oldest built stack. When their tags differ the block is priced all the same, its result carries the descriptor's tag with the tag-mismatch bit set, and the sticky status bit is set.

With res_ready high from its descriptor on, a block gives its last result beat within 32 cycles of its descriptor when its last neighbour beat moved no later than its descriptor and the previous block either had given its last result beat by then or met these conditions too with its descriptor at least one window earlier. The result FIFO holds four blocks behind the output register.

nb_ready is low while both scan buffers hold complete lists that the stack builder has not yet taken, which happens when all eight stack slots hold unpriced stacks or a list waits for the one before it. ms_ready is low while the descriptor queue is full or a restore is pending. sym_ready is low during a save, a restore, a window access that holds the snapshot macros, while a restore waits for pricing to drain or for an earlier restore to end, and at six lanes in every cycle of phase 0.

Snapshots
~~~~~~~~~

A save accepted in cycle t copies the working set as it stands after every symbol accepted before t, in cycles t+1 to t+4. A restore is seen when it is offered: ms_ready falls in the next cycle, and a descriptor accepted in the first cycle of the offer is priced before the restore. The restore record moves at once if sym_ready is high, or else in a single ready cycle once the restore starts. It starts only after every accepted descriptor has been priced and no block holds the lanes, in the first cycle s, two or more cycles after the offer began and after cycle s + 79 of any earlier restore, in which pricing is idle (STATUS[9]) and no save or window access holds the snapshot macros. The snapshot is read in cycles s + 1 to s + 4, every context's costs are sent again in cycles s + 4 to s + 75, and ms_ready and sym_ready are high again in cycle s + 79. At six lanes sym_ready rises in s + 80 instead when s + 79 is a cycle of phase 0. Blocks started after the restore see only restored costs, and blocks accepted before it see only the old ones.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - symbol and save or restore
     - in order of arrival on sym_data, so never together
   * - symbol and a reference read
     - the t + 5 rule above
   * - AHB window access and save or restore
     - whichever reaches the snapshot macros first completes first, and the other waits; in the same cycle the save or restore goes first. An AHB access waits with hreadyout low.
   * - descriptor before its stack
     - the descriptor waits at the head of the queue
   * - tag mismatch
     - priced with the oldest stack, flagged in the result and in STATUS
   * - any data port during its domain's reset
     - ready is low and nothing moves; res_valid is low
   * - AHB access during either reset
     - ERROR response (see AHB)
   * - REF_MASK write and a block's bank reads
     - in the base revision the write is ignored and reads give 0. In the masking revision the write waits until the block's reads are over, and the block uses one mask for all its references (Reference masking revision).
   * - CTRL write while blocks are in flight
     - each block uses CTRL as it stood at its window start
   * - STATUS write-one-to-clear and an event on the same bit
     - the event wins, the bit stays set
   * - AHB reset during a window access
     - the macro access completes in the core domain and the AHB access gets ERROR

Resets
------

core_rst_n and hresetn are each synchronised by two flops of their own clock, and each is also synchronised into the other clock. A domain is in reset from the second edge of its clock after its pin falls until the second edge after the pin rises: in those cycles its ready outputs and res_valid are low and no beat moves. The core domain's flops take the reset one cycle later through their own register, so they are reset from the third edge until the third edge after the pin rises, and ready rises no earlier than the cycle after that. Every flop is reset synchronously, so a reset must see its clock running.

A core reset alone empties every queue, list, slot, pipeline and FIFO, restores every context to uniform, and clears STATUS, the counters, CTRL, WIN_CTRL and WIN_DATA to their reset values. Snapshot macro contents are kept. A save that moves at the second core_clk edge after core_rst_n falls may leave its snapshot partly written. An AHB access in progress is ended with an ERROR response, and the bridge's request and acknowledge toggles restart from zero on both sides.

An AHB reset alone clears the bridge on both sides; the core registers keep their values. An access ended by either reset is answered with ERROR. It may or may not have taken effect, and it never takes effect after the reset ends. A snapshot-window access already handed to the core domain completes there.

Each reset's minimum length is 20 ns (16 core_clk cycles and 8 hclk cycles) with both clocks running. The hclk side clears its request toggle within four hclk edges of the pin falling, and the core side must see that through its three-edge synchroniser before its own reset ends, which needs 4 x 2.5 + 1.25 = 11.25 ns. The core side's acknowledge toggle needs 4 x 1.25 + 2.5 = 7.5 ns the other way. 20 ns covers both with a margin for the asynchronous edges.

AHB-Lite
--------

The slave takes aligned word accesses (hsize 2, haddr[1:0] = 0) at the addresses below. Writes to read-only registers are ignored with an OKAY response, and unused bits read 0. htrans[0] is not used. An access moves its address phase when hsel, htrans[1] and hready are high. The bridge holds hreadyout low until the core domain has done the access, and it answers a read with the register's value. Unmapped or unaligned addresses, other sizes and any access while either domain is in reset get the two-cycle ERROR response. A small responder on hclk keeps running through reset, so that an address phase accepted by hready during reset is also answered with ERROR. The slave sees each reset through its own two-flop copy on hclk, so the first address phase that it serves after either pin rises is the one at the third hclk edge after that rise.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - R
     - 0x4D565201
     - block identity and revision
   * - 0x004
     - CTRL
     - RW
     - 0x0000006A
     - [1:0] precision (0 integer, 1 quarter, 2 eighth; 3 reads back as written and acts as 2), [4:2] new_depth, [7:5] near_depth
   * - 0x008
     - STATUS
     - R, W1C
     - 0
     - [0] tag mismatch, [1] neighbour overflow, [2] bad record (sticky); [8] restore in progress, [9] pricing idle (live): 1 when no descriptor is queued and no block is in a window, the lanes or the rank unit, whatever built stacks or FIFO results wait
   * - 0x00C
     - BLOCKS
     - R
     - 0
     - results sent, counting blocks (wraps)
   * - 0x010
     - SYMBOLS
     - R
     - 0
     - symbols applied (wraps)
   * - 0x014
     - REF_MASK
     - RW
     - 0
     - [6:0] reference mask, bit r for reference r. The base revision reads 0 and ignores writes. The masking revision is described in Reference masking revision.
   * - 0x020
     - WIN_CTRL
     - RW
     - 0
     - [5:0] macro address, [7:6] macro, [8] store. A write starts the access: a load copies the macro word into WIN_DATA, a store writes WIN_DATA into it. The write completes when the macro access has.
   * - 0x040 + 4i
     - WIN_DATA i
     - RW
     - 0
     - bits 32i + 31 to 32i of the 256-bit window word, i = 0 to 7

CTRL resets to precision 2, new_depth 2 and near_depth 3, which are AV1's limits. The deepest setting is 7 for both.

Reference masking revision
--------------------------

The masking revision lets the rate-control firmware leave references out of the pricing. It differs from the base revision only in REF_MASK and in the result fields of masked references. ID and every other register read the same, and all port timing is the same except that a REF_MASK write can wait, as described below. The base revision reads REF_MASK as 0 and ignores writes to it, so it behaves as the masking revision with the mask at 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 6:0
     - mask
     - RW
     - 0
     - bit r set: reference r (0 LAST to 6 ALTREF) is masked
   * - 31:7
     - reserved
     - R
     - 0
     - writes are ignored

The mask is a core_clk register. A core reset clears it, and an AHB reset alone keeps it.

Masked references
~~~~~~~~~~~~~~~~~

All seven references of a block are priced with one mask value. For each masked reference:

- the schedule keeps the reference's read cycles in the window, but the bank read enables of those cycles are low and the lanes price nothing for it;
- the result field is stack position 0, mode 3 and rate 2^19 - 1 (field value 0x1FFFFF), as for a reference with no allowed choice, and no signalling cost is added;
- the reference is never the best reference.

Unmasked references are priced exactly as in the base revision. The window length, the latency and the block rate do not depend on the mask, because the rank unit completes a block on the schedule's own reference-valid bit (rd_valid), which is never masked. Only the bank read enables and their copy that travels with the read (rd_en) are gated.

A block with all seven references masked gives both result beats with its tag and tag-mismatch bit as usual. Its best reference is 7, its best rate is 2^19 - 1, and every reference field is 0x1FFFFF. It counts in BLOCKS and frees its descriptor and stack slot like any other block.

Loading the mask
~~~~~~~~~~~~~~~~

The mask loads only at the end of a core_clk cycle in which the schedule has no read of any reference, masked or not. A block's reads fill consecutive cycles of its window (Schedule), so the mask never changes between the first and the last read of a block, and each block uses the mask as it stood at its reads.

A REF_MASK write reaches the core registers after the bridge's synchronisers. If the schedule has no read in that cycle, the mask loads at its end and the write is answered like any other register write. Otherwise the registers hold back the acknowledge, and the bridge holds the write with hreadyout low, until the first cycle without a read, in which the mask loads. The wait is at most 7 core_clk cycles at eight lanes. At six lanes it is at most 28, because a window that starts in phase 1 spends its idle cycle first, and so its reads can run straight on into those of a window that starts in phase 0. The OKAY response always follows the load, so a read of REF_MASK after it returns the new value.

At the ports this gives the following bounds for a write:

- a block whose descriptor is accepted after the write's OKAY response uses the new mask;
- a block whose first result beat moved before the write's address phase uses the old mask;
- any other block uses either the old or the new mask for all seven references, never a mix.

A write that is waiting when a core reset begins is dropped, and the mask clears to 0. A write that is waiting when an AHB reset alone begins either loads before the core side of the bridge sees the reset or is dropped, and it never loads after the reset ends. In both cases the access is answered with ERROR, as for any access ended by a reset. An access during either reset gets ERROR and leaves the mask unchanged. A write and its read-back in the first cycles after either reset ends are served as usual.
