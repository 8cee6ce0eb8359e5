FlexO-x Ethernet receive demapper
=================================

The demapper receives four FlexO instances from the FEC decoder on its west side, finds frame and multiframe lock on each, removes the skew between them, demaps the 400GbE client from the GMP payload, reverses the 256b/257b transcoding and deals the resulting 66b blocks into the 16 PCS lanes of 400GBASE-R for the client FEC encoder on its east side. A 16-bit register ring on the north side reads status and counters. The block is one flat level, ``demapper``, with 16 SRAM macros, clocked at 1.074 GHz, or at 1.336 GHz in the speed grade of release 2.0 (`Speed grade at 1.336 GHz, release 2.0`_).

Ports and registers are listed in :doc:`interface`. This document fixes the function, the formats and the derived sizes, and describes the floorplan and clocking.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - ``line_clk``
     - 931 ps (60.14 GBd divided by 56, 1.074 GHz)
     - whole data path, counters, SRAMs
   * - ``ring_clk``
     - 5.0 ns, asynchronous to ``line_clk``
     - ring node and counter shadow
   * - both, in scan shift
     - 10 ns
     - scan chains

Each clock has an active-low reset, ``line_rst_n`` and ``ring_rst_n``. A reset synchronizer per domain has two stages that clear asynchronously and release after two edges of its own clock. Two plain flip-flops follow them, and only the second of these drives the domain's synchronous resets and the enables of its clock gates. The cleared stages change at any time relative to the clock, and a reset that reached ordinary flip-flops or a gate enable straight from them could be taken by some bits of a register and missed by others, or cut a clock pulse short. A domain therefore enters reset at the second rising edge of its clock after the pin falls and leaves it at the fourth rising edge after the pin rises. All flip-flops other than the cleared stages have a synchronous reset or none, because no scan flip-flop of the library has an asynchronous reset. The line reset catch of the ring node (`Line reset status`_) is the one other exception. The reset effects of one domain alone are given under `Reset of one domain`_.

Input frame
-----------

Each instance delivers the FlexO frame of ITU-T G.709.1, clause 8.1 (frame structure), after FEC removal: 5,140 words of 128 bits. Bit 127 of ``rx_dataN`` is the first bit in transmission order, and ``rx_valid[N]`` qualifies the word. Words arrive at no fixed phase to the bus, so a frame starts at any bit of a word. Eight frames form a multiframe (clause 8.2, multi-frame structure).

.. list-table:: Frame layout, in aligned 128-bit words
   :header-rows: 1

   * - words
     - content
   * - 0
     - first 128 bits of the alignment marker, equal to ``MARKER`` in every frame and instance
   * - 1 to 7, upper half of 8
     - rest of the alignment marker area (not checked)
   * - lower half of 8, 9
     - pad (not checked)
   * - 10 to 19
     - overhead, 1,280 bits
   * - 20 to 5139
     - payload, 5,120 words

``MARKER`` is ``128'h23943575177bd4b0beb93c7aba81a7d2``. It stands in for the lane alignment markers of G.709.1, clause 9.1. No shift of it by 1 to 127 bits agrees with itself in more than 68% of the overlapping bits.

.. list-table:: Overhead fields used by the demapper
   :header-rows: 1

   * - field
     - place
     - meaning
   * - MFAS
     - word 10, bits 127:120, every instance
     - multiframe alignment signal (G.709.1, clause 9.2.1), plus one each frame; its three low bits number the frame in the multiframe
   * - JC
     - word 11, bits 127:103, instance 0
     - justification control for the next frame: count ``C`` (bits 127:113), increment flag ``II`` (bit 112), decrement flag ``DI`` (bit 111), CRC-8 (bits 110:103)
   * - PHASE
     - word 11, bits 95:78, instance 0
     - in frame 0 of a multiframe only: 257b phase of frame 1's data (bits 95:87) and its bitwise complement (bits 86:78)

All other overhead bits are ignored. The CRC-8 has the generator x^8 + x^3 + x^2 + 1, is computed over the 17 bits from bit 127 to bit 111 in that order with the register cleared at the start, and is sent with its most significant bit in bit 110. As an example, ``C`` = 19,538 with both flags clear gives the CRC 0x9F (each step shifts the register left by one and XORs 0x0D into it when the bit leaving the top differs from the input bit).

Frame and multiframe lock
-------------------------

Each instance is locked on its own. The last two valid words form a 256-bit window, the older word above. Candidate offset *k* (0 to 127) is the 128-bit slice of the window whose first bit is bit 255 - *k*. The marker is found at offset *k* when that slice equals ``MARKER`` exactly.

Search
   Offsets are tested in groups of ``CANDIDATES``, a parameter from 8 to 32 that divides 128. It is 32, the value whose trial synthesis came nearest the planned 50,000 cells (see the trial synthesis record in ``runs/``). Group *g* holds offsets *g* x ``CANDIDATES`` to (*g* + 1) x ``CANDIDATES`` - 1. The tested group is compared on every valid word and advances to the next group, cyclically, after 5,140 valid words without a match. When several offsets of a group match at once, the lowest is taken.
Confirm
   A match at offset *k* must be found again at offset *k* exactly 5,140 and 10,280 valid words later. A miss at either point returns to search in the same group with a new count of 5,140 words.
Locked
   Frame lock is declared at the second confirmation, and the word that held the marker is frame word 0. The marker is then checked at every frame word 0. Three consecutive misses drop frame lock and multiframe lock, count one lock loss and restart the search at group 0 with the next valid word, which begins a new count of 5,140 words. The word of the third miss still leaves as frame word 0, and the loss reaches deskew a cycle later, so deskew may enter run for that cycle and record ``SKEWn`` before it returns to idle. At offset 0 the marker is tested as frame word 1 leaves, and the loss follows that word by a cycle.

Every offset is tested within 128 / ``CANDIDATES`` frames, so the worst case from the first valid word to frame lock is 128 / ``CANDIDATES`` + 2 frames: 6 at 32 candidates, 10 at 16 and 18 at 8.

Multiframe lock is taken from MFAS while frame lock is held. It is declared at frame word 10 when MFAS equals the previous frame's MFAS plus one (modulo 256), both read while frame lock is held. While it is held, the next MFAS is predicted at every frame word 0, and two consecutive frames whose MFAS differs from the prediction drop multiframe lock. The frame that drops multiframe lock does not declare it again, but the next frame can. The aligned word leaves the unit with its frame word number (0 to 5139) and, under multiframe lock, the frame's MFAS.

Deskew
------

Each instance owns a circular buffer of 256 words of 128 bits, made of four 128 x 64 SRAMs (two wide, two deep). The buffers share one control:

Idle
   Nothing is written. When all four instances hold multiframe lock, the control enters align.
Align
   Each instance writes its aligned words from the next frame word 0 whose MFAS has its three low bits at zero, starting at address 0, and records that MFAS. A write into a buffer that already holds 256 words drops the attempt, and align restarts without counting. When all four have started, the four recorded values are compared. If they differ, the attempt is dropped and align restarts without counting. Otherwise the control enters run and records the skew of each instance, the number of words it had stored before the cycle in which the last instance stored its first. Align is entered in the cycle after the last instance takes multiframe lock, and a dropped attempt restarts at once, though the frame word 0 that dropped it starts no instance.
Run
   One merged word of 512 bits (instance 0 in bits 511:384) is read on every cycle in which all four buffers hold an unread word. A write into a buffer that already holds 256 unread words is an overflow: the control counts it and returns to align.

Losing multiframe lock on any instance returns the control to idle. Overflow is counted only in run, where all four instances hold multiframe lock, so one instance that loses lock does not make the others count overflows. Every return to align or idle flushes the data path behind the buffers (overhead and GMP, compaction, gearbox and lane distribution), which then waits for a new frame 0.

200 ns of skew is 215 line cycles. At the nominal 76.8% of valid cycles that is 165 words, so the 256-word buffer leaves 91 words for the read and write pipeline and for short-term differences in the valid patterns.

Justification and GMP
---------------------

The payload of a frame is 4 x 5,120 = 20,480 words of 128 bits, numbered *p* = 1 to 20,480 in merged order: frame word 20 of instances 0 to 3, then frame word 21, and so on. With the justification count *C* of the frame, word *p* is data when (*p* x *C*) mod 20,480 < *C*, and stuff otherwise (ITU-T G.709, Annex D, generic mapping procedure, with 16-byte words). The nominal 400GbE client, 400 Gbit/s x 257/256 in 257b form, gives *C* of about 19,540.

The count for frame *t* + 1 comes from frame *t*'s JC field, taken after the error check and increment and decrement rules of G.709 Annex D, in this form:

.. list-table::
   :header-rows: 1

   * - JC field
     - count for the next frame
     - error counted
   * - CRC-8 wrong
     - unchanged
     - yes
   * - ``II`` and ``DI`` both set
     - unchanged
     - yes
   * - ``II`` set
     - current count plus one; unchanged if that exceeds 20,480 or no count is held
     - only when unchanged
   * - ``DI`` set
     - current count minus one; unchanged if it is zero or no count is held
     - only when unchanged
   * - neither flag, ``C`` at most 20,480
     - ``C``
     - no
   * - neither flag, ``C`` above 20,480
     - unchanged
     - yes

After a flush no count is held, so the payload of the first frame read is discarded whole, and data flows from frame 1 of the multiframe on. A frame whose count is not held is discarded. Reading always starts at frame 0 of a multiframe, whose count was carried by the frame before it, which was never stored. Frame 0 is read for its overhead alone (the count for frame 1 and PHASE), and the gearbox opens at the first data bit of frame 1, so no block is cut with a stale or reset count.

Compaction and gearbox
----------------------

The data words of each merged word are packed in payload order into a chunk of 0 to 4 words, passed on at once with its length. The data bits of a frame, in order, form the 257b stream.

The gearbox cuts every complete 257-bit block at once, zero, one or two per cycle, and keeps the rest as residue. A frame's data is not a whole number of blocks (19,540 words are 254 bits past a multiple of 514), so the block boundary moves from frame to frame. PHASE gives the number of bits, 0 to 256, from the first data bit of frame 1 of the multiframe to the first block that starts in it. Frame 1 always carries data (*C* at least 1). With an empty frame 1 the check of that multiframe is not defined. A PHASE field whose two halves are not complements, or whose value exceeds 256, is ignored.

- Start: after a flush, the gearbox waits for a valid PHASE in frame 0, drops that many bits at the start of frame 1's data and cuts blocks from there.
- Check: at the start of frame 1's data in each later multiframe, the running phase (257 minus the residue, modulo 257) is compared with a valid PHASE. Each mismatch counts a phase error, and its difference (PHASE minus the running phase, modulo 257) is kept. The gearbox keeps its running phase on a single mismatch, because one corrupted field would otherwise cut a whole multiframe of blocks at a wrong boundary. When the next valid PHASE also mismatches with the same difference, the residue is dropped and the gearbox starts again at once with the new value. A matching PHASE clears the kept difference, and an invalid PHASE leaves it as it is.
- Loss: blocks are counted in windows of 32 from each start. A window with 8 or more bad blocks (defined under `Transcode reversal`_) counts a phase error, flushes the gearbox and makes it wait for the next valid PHASE. A loss between frame 0's PHASE field and frame 1's data waits for that PHASE. A window is judged when its 32nd block is cut, so all of its blocks leave.

Transcode reversal
------------------

Two transcoders expand the blocks of a cycle into four 66b blocks each, by the 256b/257b transcoding of IEEE 802.3, subclause 91.5.2.5, which clause 119 also uses. Bit *t0* is the first bit of the 257b block.

- *t0* = 1: all four blocks are data. Block *j* takes bits *t*\ (1 + 64 *j*) to *t*\ (64 + 64 *j*) as payload bits 0 to 63.
- *t0* = 0: bits *t1* to *t4* are the block kinds of blocks 0 to 3 (1 data, 0 control). The 252 bits from *t5* on fill the four payloads in order, except that the first control block takes only payload bits 0 to 3 and 8 to 63. Its bits 4 to 7 are restored from bits 0 to 3 by the table below.

.. list-table:: Block types of the first control block
   :header-rows: 1

   * - bits 0 to 3 (hex)
     - 0xE
     - 0x8
     - 0xB
     - 0x7
     - 0x9
     - 0xA
     - 0x4
     - 0xC
     - 0x2
     - 0x1
     - 0xF
   * - block type
     - 0x1E
     - 0x78
     - 0x4B
     - 0x87
     - 0x99
     - 0xAA
     - 0xB4
     - 0xCC
     - 0xD2
     - 0xE1
     - 0xFF

A block is bad when *t0* = 0 and *t1* to *t4* are all 1, or when the first control block's bits 0 to 3 are not in the table. A bad block yields four error blocks: control blocks of type 0x1E whose eight characters are the error character 0x1E, which is payload ``64'h3c78f1e3c78f1e1e`` with bit 0 the first bit. Other control blocks pass unchecked.

On the output bus a 66b block is 66 bits with bit 0 first: bits 1:0 are the sync header (``2'b10``, that is bit 0 low, for data and ``2'b01`` for control) and bits 65:2 the payload, payload bit 0 in bit 2.

Lane distribution and markers
-----------------------------

Each 257b block gives a group of four 66b blocks. Groups are dealt in turn to lanes 0 to 3, 4 to 7, 8 to 11 and 12 to 15, in the manner of the block distribution of IEEE 802.3, clause 82. The first group of a cycle leaves in slots 0 to 3 with ``pcs_valid[0]``, a second in slots 4 to 7 with ``pcs_valid[1]``, and ``pcs_valid[1]`` is never set without ``pcs_valid[0]``. Slot *s* of a group dealt to lanes *4g* to *4g* + 3 carries lane number *4g* + (*s* mod 4).

The alignment markers that the mapper removed are inserted again as one marker group ahead of the first data group after every flush of the data path, and then after every 163,832 data groups. The marker group of IEEE 802.3, subclause 119.2.4.4 (sixteen 120-bit markers with their pad and status field) is 2,056 bits, the space of eight 257b blocks, and it recurs every 163,840 blocks' space, which is 4,096 pairs of RS(544,514) codewords. A 120-bit marker does not fit a 66b slot, so the demapper leaves the whole space of eight blocks: eight marker groups of four slots, 32 slots in all, dealt to lanes 0 to 15 twice over like data. Each marker slot is a control block with a zero payload and its ``pcs_marker`` bit set. The encoder puts part *m* of its 2,056-bit marker group (bits 257 *m* to 257 *m* + 256 in transmission order) in place of marker group *m*, for *m* = 0 to 7. The data groups that follow start again at lanes 0 to 3.

The marker group leaves in four cycles, two marker groups a cycle, and a queue of twelve groups holds the data that arrives meanwhile. At most two groups arrive in a cycle. Outside a marker group the queue sends two groups a cycle when it holds two or more, so it holds at most three when a marker group starts (one more than two when the last data group before the marker leaves alone), and at most eleven when the marker group ends. A group that arrives as the marker group starts can wait five cycles, four behind the marker and one behind the queue. The data rate is at most 512 x 5,120 / 5,140 = 510 bits a cycle, below two groups (514 bits), so the queue then drains and never overflows. A queue sized for two marker cycles would overflow at this peak.

A phase error or a loss of phase restarts the gearbox alone, so lane distribution keeps its lane order and its count towards the next marker group.

A half whose ``pcs_valid`` bit is low holds the values it last carried. After reset they are zero.

Latency
-------

A 66b block can leave only when its whole 257b block has arrived, and that block can lie in a word that follows the next frame's overhead or stuff words. The latency of a block is therefore counted from the edge of ``line_clk`` that captures, at the west pins, the last input word that the block needs, taken over all four instances (the latest instance), to the edge after which the block is present on the east pins. It is at most 24 line cycles, the chip's latency budget. The overhead adds no latency under this reading, and the testbench reports separately how many cycles the overhead and stuff words add in the worst case.

.. list-table:: Pipeline
   :header-rows: 1

   * - stage
     - unit
     - cycles
   * - input capture
     - ``frame_lock``
     - 1
   * - alignment shift
     - ``frame_lock``
     - 1
   * - deskew write register
     - ``deskew``
     - 1
   * - SRAM write, read, read register
     - ``deskew``
     - 3
   * - merge, overhead removal, data or stuff mark
     - ``overhead_gmp``
     - 2
   * - compaction
     - ``compactor``
     - 2
   * - 257b gearbox
     - ``gearbox``
     - 3
   * - transcode reversal
     - ``transcoder``
     - 1
   * - lane distribution, marker insertion, output register
     - ``lane_distributor``
     - 2
   * - register stages
     -
     - 16
   * - waits: input gap before the completing word (1), marker group ahead (5)
     -
     - 6
   * - planned worst case
     -
     - 22

Reset of one domain
-------------------

A line reset alone clears the whole data path, the lock state and every counter. While it lasts the west inputs are ignored and ``pcs_valid`` is low. The ring keeps running: reads return the shadow values taken before the reset, and the status register shows the line domain in reset and the shadow stale until the first snapshot after release. After release the block searches for lock from the start.

A ring reset alone clears the ring node, its scratch register and the shadow. While it lasts ``ring_out_valid`` is low and ring inputs are dropped. After release the node drops every word until the first header word, and the first snapshot refills the shadow. The line domain is not disturbed.

Line reset status
-----------------

A line reset that holds the line domain for less than about two ``ring_clk`` periods could pass between two samples of the ring node's synchronizer ``u_ring_node.u_line_reset_sync`` and set no ``STATUS`` bit. If the line side's handshake (``acknowledge`` and ``u_request_sync``) were cleared by the reset, the line side would take the ring's request level for a new request and load the snapshot again a few line cycles into the reset, while a copy of the old snapshot may be under way, and the shadow could take a mix of the two. The ring node avoids both.

A catch in the ring domain stands in front of the synchronizer. It is a flip-flop with an asynchronous set (``u_ring_node.line_reset_caught``, a DFFASRHQNx1), set while ``line_rst`` is high and cleared at the first ``ring_clk`` edge at which the synchronizer's output is high, or in a ring reset. Its output takes the place of ``line_rst`` at the synchronizer's input. A reset that sets it in a sampling window is not lost, because the catch is still set at the next edge. The set comes from ``line_rst`` as the line registers see it, after the reset synchronizer's test bypass. In function mode that net is the retimed reset through one AND-OR cell, so it has no glitch, and in test mode it follows ``line_rst_n``, which the tester holds high.

The line side keeps its handshake through a line reset. ``u_request_sync`` has no reset, and ``acknowledge`` holds its value while ``line_rst`` is high, so the snapshot is loaded only for a request toggle that the line side has not yet answered, and never during the reset. The ring raises no request while the synchronized line reset is high. Without that, an ``acknowledge`` that no reset clears would stay unknown in a four-state simulation from power-up when the line reset is released more than about three ring cycles after the ring reset, and the ring's ``request`` with it. The testbench releases the line reset first, so its four-state run passes without this term too, and the need for it rests on reading the logic.

.. list-table:: Forms of the line side that were worked through
   :header-rows: 1

   * - form
     - outcome
   * - ``acknowledge`` and ``u_request_sync`` cleared by the line reset
     - a reload of the snapshot a few line cycles into the reset, which a copy under way can mix with the old snapshot
   * - ``acknowledge`` follows ``request_line`` through the reset
     - a request that arrives during the reset is acknowledged with no capture. The last such acknowledge and the release of the catch's set leave the line side at the same edge, and if the acknowledge reaches the ring after the synchronized reset has fallen, the ring copies the old snapshot as a new one and clears bit 1. Which comes first depends on the delays of two paths across the clock boundary
   * - ``acknowledge`` toggles on each capture
     - correct in hardware, but unknown for ever in a four-state simulation, since no reset or input ever sets it (the bad case of the four-state handshake check)
   * - ``acknowledge`` held while ``line_rst`` is high, no request while the synchronized line reset is high (chosen)
     - every acknowledge edge carries a capture, and the handshake registers are known within a few cycles of the later reset release

The catch is in no scan chain. The library has no scan flip-flop with an asynchronous set, so chaining it would take a multiplexer on its data and a gate that holds its set off in test mode, an RTL change that no timing report asks for. It is listed as a non-scan flip-flop, and its capture value is unknown to a test pattern. The constraints, the crossing entry of the sign-off configurations and the project's checks name it by its RTL instance.

Test
----

Every flip-flop except the cleared stages of the two reset synchronizers, the spare cells and the line reset catch is scanned in eight chains, seven on ``line_clk`` and one on ``ring_clk``, of scan flip-flops with an inverting output, stitched by placement. ``test_mode`` holds both reset synchronizers transparent, so the reset pins control the reset directly, past the cleared stages and the two plain flip-flops. Clock gates pass the clock while ``scan_en`` is high. In shift mode both clocks run at 10 ns, and ``scan_en`` is a timed input there, with 30% of the period outside the block, to every scan enable and every clock gate's test enable, for setup and hold at both corners. Its budget counts from ``line_clk``, and its paths into the ring domain are timed with the two clocks in phase. The functional modes hold it low.

Floorplan
---------

The block is a flat rectangle of 184.0 by 132.3 um (1.39 to 1, long east to west), derived from the synthesized netlist. Data flows from west to east, and the floorplan follows it.

.. list-table::
   :header-rows: 1

   * - region
     - place
     - content
   * - west strip
     - x 1 to 26 um, full height
     - input flip-flops and the four ``frame_lock`` units in four bands, instance 0 in the north, spilling into the west end of the central band
   * - north macro row
     - x 26 to 117 um, top 33.6 um
     - the eight SRAMs of instances 0 and 1
   * - south macro row
     - x 26 to 117 um, bottom 33.6 um
     - the eight SRAMs of instances 2 and 3
   * - central band
     - between the rows, about 61 um high
     - deskew control and read registers, ``overhead_gmp``, ``compactor``, and ``ring_node`` with the reset synchronizers and the clock root below the north row
   * - east region
     - x 118 to 183 um, full height
     - ``gearbox``, then ``transcoder`` and ``lane_distributor`` in columns side by side, with the output flip-flops by the east pins and toward the south-east

The die size is derived from the standard-cell area of the synthesized netlist. The first outline, 179.4 by 128.8 um, was sized from the trial synthesis (6,935 um2 at ``CANDIDATES`` = 32). The marker queue of finding R15 of the design review then added 1,059 flip-flops, for 7,510 um2, and the netlist cells took 51.3% of that outline's free rows. The outline was therefore derived again from this netlist, at the specified utilization of 48%. The macros take 4,494 um2, and each has a halo of 1.0 um east and west and 1.62 um north and south. Pairs of macros share a 5.8 um pin channel, and the backs of neighbouring pairs stand 0.1 um apart to keep the spacing between the macros' obstructions on M1 to M3, which reach their edges. The outline gives 18,203 um2 of free rows, in which the netlist cells with scan flip-flops take 47.9%, and 49.9% once the ``scan_en`` tree and repair are added. The 32 SRAM clock gates of release 1.1 and the layout that follows from them give 48.0% and 50.1%, and the spare cells of release 1.2 48.9% and 50.9%. Of the growth, 4.5 um goes to the width and 3.5 um to the height, to keep the 1.39 to 1 ratio. This leaves about 61 um between the macro rows, wide enough for the merge of the four read buses, and 65 um for the east region. Any horizontal cut through the gearbox is crossed by about 1,000 long wires, which need about half of the region's vertical M3, M5 and M7 tracks.

Each macro is 8.36 by 33.6 um, with all its pins on M4 along one long side and obstructions up to M4. The macros stand upright, and each facing pair is a mirrored macro (pins on its east side) and an upright one (pins on its west side) across one channel. A pair holds the two depth banks of one 64-bit half of an instance, so the channel carries the half's write data once and holds the read mux that chooses between the banks. M5 to M7 pass over the rows.

Pins are placed by script. The west edge carries ``rx_valid`` and ``rx_data0`` to ``rx_data3`` over its whole length, instance 0 at the north end and bit 127 first in each instance. The east edge carries the ``pcs_*`` bus over its middle two thirds, slot 0 at the north end, each slot with its valid, marker flag, lane number and block bits together. The north edge carries the ring, clocks, resets and test control in its middle, and the scan pins spread along it. Signals use M1 to M7.

Spare cells
-----------

Spare cells allow a later change of metal and vias only, without new base layers. They are not in the RTL, since synthesis would remove cells that drive nothing. The flow places them after the macros, halos and tap cells and before global placement, as fixed cells named ``spare_*``, so the logic is placed around them, and no later step moves, sizes, buffers or removes them. Each cluster holds 20 cells in three rows of at most 3.9 um, with one free site between neighbours for pin access.

.. list-table::
   :header-rows: 1

   * - row
     - cells (instance name ``spare_NN_`` and kind)
   * - 1
     - ``dff_0``, ``dff_1`` (DFFHQNx1), ``dff_set_reset`` (DFFASRHQNx1, asynchronous set and reset), ``tie_high`` (TIEHIx1)
   * - 2
     - ``scan_dff`` (SDFHx1), ``clock_gate`` (ICGx1), ``inv_0`` (INVx1), ``inv_1`` (INVx2), ``buf_0`` (BUFx2), ``buf_1`` (BUFx4f), ``tie_low_0`` (TIELOx1)
   * - 3
     - ``nand`` (NAND2x1), ``nor`` (NOR2x1), ``and`` (AND2x2), ``or`` (OR2x2), ``aoi`` (AOI22x1), ``oai`` (OAI22x1), ``xor`` (XOR2x1), ``xnor`` (XNOR2x1), ``tie_low_1`` (TIELOx1)

All cells are LVT. Every input is tied within its cluster: ``SETN`` and ``RESETN`` of the set-reset flop to ``spare_NN_high``, the other inputs of rows 1 and 2 to ``spare_NN_low_0`` and those of row 3 to ``spare_NN_low_1``, at most 20 inputs on a tie cell. Clock pins are tied low, so no spare is a sink of either clock tree, and every output is open. The spares are in no scan chain. They draw leakage only, and no output or register of the design can see them.

The clusters stand on a grid of 20 um east to west and 18 um north to south over the standard-cell area, whose rows are placed so that three fall in the central band. Grid points on a macro row with its halo and pin channels, or within 8 um of the middle of the central band where the clock root stands, are left out, which leaves 42 clusters. Six more stand where the first planned change and the outputs lie: two by the ring node's status logic and its line reset synchronizer, one at the place of the line reset synchronizer in release 1.1, one below the macro pin channel that holds the ring reset synchronizer, one by the east output register bank and one south-east of it, for the ECO's output nets. The 48 clusters hold 960 cells, about 1.6% of the placed cells, and add 0.9 point of utilization (to 48.9% of the free rows for the netlist cells).

A change joins a spare by cutting its input from the tie net and connecting it, and its output, to the nets that the change needs, on metal and vias alone. A spare flop joins a clock at the nearest leaf buffer of that clock. The timing ECO leaves dont-touch marks on every clock net and clocked cell, so a change clears them on the nets and cells that it joins.

No spare cell is in use.

Clocking
--------

``line_clk`` enters at the middle of the north edge, and its root sits in the central band below the north row. The tree is to be built with its wires on M5 and a bounded skew, so that the registers at the ports stay within 30 ps of the mean arrival, as the port budgets assume. Wide data registers are clocked through one clock gate per pipeline stage or queue entry (38 gates), whose enable is the stage's valid or the domain's reset and whose test enable is ``scan_en``.

Each SRAM clock pin has a gate of its own (32 gates), because the macro's Liberty charges 1.345 pJ on every edge of ``wclk`` and of ``rclk`` whatever its enables. The write gate of a macro is enabled by the registered write enable of its depth bank and the read gate by the registered read enable, the same registers that drive the macro's ``wen_in`` and ``ren_in``, so the macro is clocked exactly on the edges at which it writes or reads, with the same enables, addresses and data as an ungated macro. The test enable is ``scan_en``. A macro clock pin is a 25 fF load, which the gate of the data registers (ICGx1) would drive with about 300 ps of slew at SS, against the macro's 227 ps limit and the 60 ps that sign-off allows at typical, so the macro gates are ICGx5p33DC.

The SRAM inputs need 50 ps of hold at every corner, and their timing view is typical only, with a 10% derate. The macro branch is planned so that the SRAM clock pins, measured through their gates, are reached about 40 ps before the write registers that feed them at FF, which meets most of that hold by skew, with delay buffers for the rest. The clock pins of the 32 macro gates are therefore taken off the balanced tree and hung on a branch of their own: a buffer for each macro row, fed from the tree net that gives the lead, and a buffer by each macro for its two gates, which stand in the pin channel next to the pins that they drive. The row buffer stands where the lead comes nearest the aim without falling short of it, by its tap or on the way from there to its row. Balanced as ordinary leaves, the gates would put the macro pins about 108 ps later and fail hold on all 1,280 macro inputs. The read data leaves the macros 218 ps after the clock (240 ps derated), so the earlier macro clock also gives the read registers room.

``ring_clk`` has a small tree of its own for the 394 flip-flops of the ring node and its reset synchronizer, in the central band near the north pins. The two clocks are asynchronous, and every crossing between them is a listed synchronizer or a qualified transfer with a bounded delay.

Power
-----

The block is planned at 80 mW in the workload, by the cells' and the macros' own Liberty. Each SRAM clock pin is gated by its own access (see Clocking), and the workload writes and reads each macro in about 38% of cycles, so each SRAM draws about 2.36 mW by its Liberty. The drop limit assumes 3 mW per SRAM, so the limits add 0.65 mW to each of the 16 macros, and the power that sign-off measures is the drop case of this specification. The workload's own power is that figure less 10.4 mW.

.. list-table:: Workload power at TT, routed base
   :header-rows: 1

   * - part
     - sign-off (drop case)
     - workload, by Liberty
   * - SRAMs
     - 48.2 mW
     - 37.8 mW
   * - clock network
     - 5.8 mW
     - 5.8 mW
   * - other logic
     - 32.2 mW
     - 32.2 mW
   * - total
     - 86.2 mW
     - 75.8 mW

The figures are from the sign-off run of the release 2.1 base. The spare cells draw leakage only. Before the gates, with both clock pins of every SRAM on the free-running ``line_clk``, each SRAM drew 5.9 mW and the workload 133.6 mW. At 0.7 V the drop case takes 123 mA on each rail, of which the eight SRAMs of a row take 34 mA, 4.3 mA each. The static drop limit is 3% per rail (21 mV), the block's own share of the chip's drop.

.. list-table:: Supply grid
   :header-rows: 1

   * - layer
     - straps
     - where
   * - M1, M2
     - 0.018 um rails
     - every row
   * - M5
     - 0.216 um, VDD and VSS alternating 1.08 um apart
     - over the macros
   * - M7
     - 0.16 um, a pair every 10.8 um
     - outside the macro rows, and one of each rail in every pin channel
   * - M8, M9
     - 2.0 um, VDD and VSS alternating 3.0 um apart
     - whole die

The M8 and M9 mesh carries the current of the macro rows from the bumps, and near a bump all of it runs in a few straps. Its straps are the widest that the rules allow (2 um), at the 1 um of space that long wide straps need, so each rail holds a third of each layer, 1.2 ohm per square against 2.7 for 1.6 um straps every 10.8 um. M8 and M9 carry no signals.

The M5 straps cross every M4 supply pin of the macros and rise to each M8 strap of their rail through stacks of two cut rows. At 2.16 um between straps of a rail, every macro (8.36 um wide) gets three or four straps of each rail and 15 to 24 stacks, so its 4.3 mA leaves under 0.3 mA in each stack. The grid was sized when each SRAM drew 8.5 mA, before its clocks were gated, and that current also left under 1 mA in each stack. The stacks keep two cut rows so that their M6 and M7 pads stay small where the wires out of the pin channels cross the macros. No M5 strap crosses the east region, which keeps its vertical tracks for the gearbox.

The M7 risers join the rails to M8 through stacks on the signal tracks. With an M8 strap of each rail every 6 um, the busiest riser carried 0.29 mA with the bumps fed as pads (0.53 mA fed at one point per bump) at the ungated SRAM power, which drops at most about 2 mV on the 3 um to the strap, so the risers keep their 0.16 um and the east region its M7 tracks. The rails in a pin channel are cut off by the macros on both sides, so the grid generator adds a riser of each rail there.

The analysis feeds each rail at the chip's supply bumps, 50 um apart on each rail. VDD bumps stand at x = 25, 75, 125 and 175 um and VSS bumps at x = 0, 50, 100 and 150 um, alternating 25 um apart along rows at y = 14.4, 64.4 and 114.4 um. Each bump is a 12 um square pad, under half the bump pitch, and feeds every M9 strap of its rail that lies wholly under it (one or two), in squares of the strap width. The VSS bumps on the west edge are shared with the neighbouring block. These positions are a requirement on the chip. Fed so, the routed base drops 1.59% (VDD) and 1.70% (VSS), and the ECO revision 2.61% and 1.70%. Fed at one point per bump, on the strap nearest the bump's centre, the base drops 1.94% and 2.08% and the ECO revision 2.80% and 2.08% (release run of release 2.2, ``make ir-points`` and ``make eco-ir-points``), so the limit holds without any pad size being required of the chip, with 0.20 points of margin left on the ECO revision's VDD.

With the SRAM clocks gated, the largest drop is no longer at the north ends of the pin channels. Fed at one point per bump, the base's largest drop lies at a hold buffer on the west edge (``hold7399`` at 1.4, 45.6 um) for VDD, and at a clock buffer of the deskew unit (``clkbuf_leaf_1_u_deskew__2385_`` at 23.2, 105.8 um) for VSS. On the ECO revision the VSS drop lies at the same buffer, and the VDD drop at the output buffer ``output2107`` (117.9, 1.4 um), in the bottom row south of the first row of bumps, where the ECO placed the buffers of its south pins. Before the gates, when each SRAM drew 5.9 mW, the north ends of the north row's pin channels read 2.84% and 3.19%, because a bump's whole current entered a single strap there.

Speed grade at 1.336 GHz, release 2.0
-------------------------------------

Release 2.0 is a faster speed grade of the revision that the chip carries. It has the same RTL, the pins and port budgets of the ECO revision, the same outline and the same 16 macros, and it is laid out on all layers with ``line_clk`` at 748 ps. The same checkout builds and signs off the base, the ECO revision and this grade. The specification's limits for this grade stand in a locked file of their own, in which the named port groups come before the catch-all entry, and the grade is signed off by ``signoff/demapper_fast.toml``.

.. list-table:: Clocks of the speed grade
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``line_clk``
     - 748 ps (60.14 GBd divided by 45, 1.336 GHz)
     - 28 ps
     - 8 ps
   * - ``ring_clk``
     - 5.0 ns, asynchronous to ``line_clk``
     - 150 ps
     - 8 ps
   * - both, in scan shift
     - 10 ns
     - 300 ps
     - 8 ps

The modes are ``func_fast`` (functional) and ``shift``. The setup uncertainty of ``line_clk`` stays at the 28 ps of the 931 ps clock and is not scaled down with the period. The port budgets are those of the ECO revision, taken as shares of the new period and counted from the mean clock arrival at the port registers. The table gives what they leave for the paths inside the block once the setup uncertainty is taken off.

.. list-table:: Budgets at 748 ps
   :header-rows: 1

   * - path
     - outside the block
     - inside the block
   * - register to register on ``line_clk``
     -
     - 720 ps (748 - 28)
   * - ``rx_*`` pins to the input registers
     - 50%, 374 ps
     - 346 ps (748 - 374 - 28)
   * - mean clock arrival at the output registers to the ``pcs_*`` pins
     - 55%, 411.4 ps
     - 309 ps (748 - 411.4 - 28)
   * - ``ring_*`` ports, in and out
     - 2.5 ns
     - 2.35 ns (5,000 - 2,500 - 150)
   * - ``scan_*`` ports in ``func_fast``
     - 30% of the period of the chain's clock
     - 496 ps on ``line_clk``, 3.35 ns on ``ring_clk``
   * - any other port
     - 50% in, 55% out
     - 346 ps in, 309 ps out

At 931 ps the layouts of nearly the same RTL ended with setup slacks from +112.7 to +150.8 ps. Their worst paths therefore took 752 to 790 ps, with the uncertainty left out, and must become 4.3 to 8.9% faster to fit in 720 ps. Those slacks mark where repair stopped at 931 ps rather than what the logic can reach. The means are sized from a trial synthesis and placement at 748 ps, which lists the end points above 720 ps by unit.

Synthesis runs at the new period with SLVT cells allowed on logic, and the layout's repair has the same LVT and SLVT cells. A threshold swap is preferred to upsizing, because it keeps the footprint and the fixed outline has little room to grow. In release 1.2 the netlist with spares took 48.9% of the rows free of macros and halos, against the placement check's band of 45 to 51%, which leaves about 380 um2 for the buffers and larger cells of a 20% shorter period. SLVT cells make up at most 35% of the cells, and flip-flops, latches and clock gates are LVT cells only. The clock tree is built as in release 1.2. An RTL change is made only where a report shows a path that no cell, size or place can meet. It is a further patch on the grade's copy of the sources and must keep the function and a latency of at most 24 cycles.

The floorplan is that of release 1.2, with its macro rows, west strip, spare clusters and supply grid, except at the south outputs. The ``pcs_*`` pins stand where the ECO revision has them, on the east half of the south edge with slot 0 at the west end, on M5 and M7. Every pin is copied by name, with its shape, from the routed database of the ECO revision (``fast/pins.txt``). The ECO revision moved a pin that would fall on a supply strap of its own layer to the next free track, and a new flow places its pins before the grid is built, so pins placed again would differ from the chip's.

The output registers, with the inverter and the buffer that drive each pin from its register, stand in an exclusive region south of the first row of feed points at the chip's supply bumps (y = 9.4 um). The region reaches from the east end of the south macro row, plus the row's 1.0 um halo, to the east edge of the core, and no other cell stands in it. The pins from x = 92.8 to about 117.5 um lie south of the south macro row. The registers of their slots stand at the east end of the row, and their nets run west under the row's east end. The congestion map at global route judges the M6 load that these nets add there.

The testbench paces its buses in line cycles, so at 748 ps the workload still puts a word on each bus in 77% of cycles. That is about 24.5% more traffic than the 400GbE client brings at this clock, and the measured power is therefore an upper bound on the power in use. Scaled by 931/748 from the 76.7 mW that release 1.2 of the ECO revision draws by Liberty, the workload draws about 95.5 mW, plus the leakage of the added SLVT cells. Each SRAM draws about 2.9 mW by its Liberty. The specification's limits for this grade add 0.1 mW to each SRAM, which holds each one at the specified 3 mW in the drop case, about 97 mW in all. The sign-off configuration holds the workload's power, the measured power less 1.6 mW, to at most 100 mW.

The static drop limit stays at 3% per rail, with the same feed points at the bumps, 50 um apart on each rail. Near the south edge the drop follows the cells that stand below the first row of feed points, not the total power. Release 1.2 of the ECO revision, whose output buffers stand there, drops 2.25% on VDD at 87 mW, and the base drops 1.41% at 86 mW. The output bank of this grade stands in that strip. M8 and M9 already carry the widest straps at the spacing that the rules allow, so the grid cannot be made denser there. The place of any M7 riser added under the bank must be chosen from the pin list, so that no pin loses its exit track. None has been added.

The grade is built from a copy of the sources in ``build/fast/src``. The copy holds the RTL, testbench and reference model with the bench patches applied (``eco/status/snapshot_assertion.patch`` and ``eco/status/tb.patch``), and the constraints of this grade, ``fast/constraints/func_fast.sdc`` and ``fast/constraints/shift.sdc``. Its ``design.json`` is written by ``fast/design_json.py``, with ``line_clk`` at 748 ps and the bench run ``line_reset_short``.

The testbench on the RTL at 748 ps gives these figures in the release run of release 2.2 (twelve runs).

.. list-table:: Testbench at 748 ps
   :header-rows: 1

   * - figure
     - goal
     - measured
   * - 66b blocks per cycle in the workload
     - at least 5.8
     - 5.83
   * - latency
     - at most 24 cycles
     - 19 cycles
   * - RTL simulation time
     - 40 s
     - 17.6 s
