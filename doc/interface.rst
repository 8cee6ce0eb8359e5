Interface
=========

This is what is seen at the ports and through the register ring. It is complete enough to verify the block from. The function behind it is described in :doc:`spec`.

Ports
-----

Every data input is captured by a flip-flop with no logic in front of it, and every data output leaves a flip-flop through one buffer.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - description
   * - ``line_clk``
     - in
     -
     - line clock, 931 ps
   * - ``line_rst_n``
     - in
     - async
     - line domain reset, active low
   * - ``ring_clk``
     - in
     -
     - ring clock, 5 ns
   * - ``ring_rst_n``
     - in
     - async
     - ring domain reset, active low
   * - ``rx_valid[3:0]``
     - in
     - line
     - bit *N* qualifies ``rx_dataN``
   * - ``rx_data0[127:0]`` to ``rx_data3[127:0]``
     - in
     - line
     - FlexO instance words, bit 127 first
   * - ``pcs_valid[1:0]``
     - out
     - line
     - bit 0 qualifies slots 0 to 3, bit 1 slots 4 to 7
   * - ``pcs_block[527:0]``
     - out
     - line
     - eight 66b slots, slot *s* in bits 66 *s* + 65 to 66 *s*
   * - ``pcs_lane[31:0]``
     - out
     - line
     - PCS lane number of slot *s* in bits 4 *s* + 3 to 4 *s*
   * - ``pcs_marker[7:0]``
     - out
     - line
     - bit *s* marks slot *s* as an alignment marker
   * - ``ring_in_valid``, ``ring_in_header``, ``ring_in_data[15:0]``
     - in
     - ring
     - ring word from the previous node
   * - ``ring_out_valid``, ``ring_out_header``, ``ring_out_data[15:0]``
     - out
     - ring
     - ring word to the next node
   * - ``scan_en``
     - in
     - both, timed in scan shift
     - scan shift enable, to every scan flip-flop and clock gate
   * - ``test_mode``
     - in
     -
     - holds the reset synchronizers transparent
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     -
     - scan chains 0 to 6 on ``line_clk``, chain 7 on ``ring_clk``

``scan_out`` is low in the RTL. The chains are stitched into the netlist after placement.

Reset timing
------------

Each reset pin puts its domain into reset at the second rising edge of the domain's clock after the pin falls, and releases it at the fourth rising edge after the pin rises. The domain works as usual up to its entry into reset, however short the pulse on the pin. The ports of that domain take their first transfer at the edge after the release, the fifth edge after the pin rises. Outputs of a domain in reset are low from the third rising edge of its clock after the pin falls, and stay low until the domain leaves reset.

East bus
--------

Output values are described in :doc:`spec`, sections on transcode reversal and lane distribution. In each cycle, slots 0 to 3 carry one group of four consecutive lanes when ``pcs_valid[0]`` is high, and slots 4 to 7 a second group, the next in order, when ``pcs_valid[1]`` is also high. Groups leave in the order of the client stream. A half whose valid bit is low holds its last values, and carries zeros before its first transfer after a line reset. Nothing leaves while the line domain is in reset, and nothing before frame 1 of the first multiframe that is read after lock.

Ring
----

A ring word is valid for one ``ring_clk`` cycle. While ``ring_in_valid`` is low, ``ring_in_header`` and ``ring_in_data`` are ignored, and likewise ``rx_dataN`` while ``rx_valid[N]`` is low. A transaction is a header word (``header`` high) followed by one data word (``header`` low) in the next valid cycle of the ring; the two may be separated by idle cycles.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - 15
     - done: set by the node that executed the transaction
   * - 14:11
     - hop count
   * - 10
     - write (1) or read (0)
   * - 9:8
     - reserved, forwarded unchanged
   * - 7:0
     - register address

A valid word sampled on ``ring_in`` at a rising edge of ``ring_clk`` is on ``ring_out`` from the next rising edge, with the same spacing as it arrived, unless it is dropped.

- A header with done set, and the data word after it, are forwarded unchanged.
- A header with done clear and a non-zero hop count is forwarded with the count less one, and its data word unchanged.
- A header with done clear and a hop count of zero is executed here. The header leaves with done set. For a read the data word is replaced by the register's value. For a write the register takes the data word, which is forwarded unchanged. A write to a read-only or unused address changes nothing, and a read of an unused address returns zero.
- A header that another header follows is handled alone: it is forwarded or executed as usual (a read of a ``_LO`` address still holds the high half), and the second header begins a new transaction.
- A data word that follows no header is dropped. After a ring reset the node drops every word until the first header.

Registers
---------

Status and counters belong to the line domain. A handshake runs continuously and copies a snapshot of all of them into shadow registers in the ring domain, about every three ``ring_clk`` cycles. Reads are answered from the shadow in the transaction's own data slot. A read takes its value at the ring edge after the one that samples its header. The value read is one that the line-domain register held at some line cycle within the 16 ``ring_clk`` cycles before the header word was sampled, unless the shadow is stale. A line-domain register changes within 15 line cycles of the edge that captures, at the west pins, the last word that causes the change.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x00
     - ``ID``
     - read
     - constant 0xD400
   * - 0x01
     - ``SCRATCH``
     - read, write
     - 15:0, ring domain, zero after ring reset
   * - 0x02
     - ``STATUS``
     - read
     - 0: line domain in reset; 1: shadow stale; 2: deskew in run; 3: gearbox running
   * - 0x10 to 0x13
     - ``LOCK0`` to ``LOCK3``
     - read
     - 15: frame lock; 14: multiframe lock; 6:0 bit offset of the marker
   * - 0x14 to 0x17
     - ``SKEW0`` to ``SKEW3``
     - read
     - 8:0: skew in words, recorded when deskew last entered run
   * - 0x18
     - ``JCOUNT``
     - read
     - 15: count held; 14:0 justification count for the frame being read
   * - 0x19
     - ``PHASE``
     - read
     - 8:0: the last valid PHASE field
   * - 0x20 to 0x23
     - ``LOSS0`` to ``LOSS3``
     - read
     - frame lock losses of each instance
   * - 0x24
     - ``OVERFLOW``
     - read
     - deskew overflows
   * - 0x25
     - ``JCERR``
     - read
     - justification fields rejected
   * - 0x26
     - ``PHASEERR``
     - read
     - gearbox phase errors: each valid PHASE that disagrees with the running phase, and each loss window
   * - 0x28, 0x29
     - ``BADHDR_LO``, ``BADHDR_HI``
     - read
     - bad 257b blocks, 32 bits
   * - 0x2A, 0x2B
     - ``ERRBLK_LO``, ``ERRBLK_HI``
     - read
     - 66b error blocks made by the transcoders, 32 bits

Bits that the table does not list read zero. Counters start at zero after a line reset and saturate at all ones. In ``LOCKn`` the offset is valid while bit 15 is set, and it is the slice offset *k* of :doc:`spec`. ``STATUS`` bits 2 and 3 and the ``LOCKn``, ``SKEWn``, ``JCOUNT`` and ``PHASE`` registers come through the snapshot too. ``STATUS`` bit 0 comes through a two-flop synchronizer, and bit 1 is set while bit 0 is, from a ring reset until the first snapshot, and whenever no snapshot has arrived for 13 ``ring_clk`` cycles. Bit 1 clears at most eight ring cycles after bit 0 falls, after a ring reset ends, or after the line clock runs again. A snapshot can wait up to three ring cycles on the line side before it is copied, so a value read while the shadow is not stale is at most 16 cycles old.

A line reset of any length sets ``STATUS`` bit 0 at the second or third rising edge of ``ring_clk`` after the line domain enters reset, for at least three ``ring_clk`` cycles. Bit 0 falls at the third rising edge after the line domain leaves reset (the fourth when the release meets an edge). Bit 1 stays set until the first snapshot taken after the line domain leaves reset, and the counters read zero from that snapshot on. No snapshot is taken while the line domain is in reset, and the shadow never takes part of one snapshot and part of another.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read of a counter in the line cycle in which it increments or saturates
     - the order is free: the read returns the value before or after, within the age stated above
   * - read of ``BADHDR_LO`` or ``ERRBLK_LO``
     - returns the low half of the shadow and holds the high half of the same snapshot for the ``_HI`` address; a later snapshot does not change the held half
   * - read of ``_HI`` with no earlier read of its ``_LO`` since ring reset
     - returns the held value, zero after a ring reset
   * - two reads of ``_LO`` before the ``_HI`` read
     - the second read replaces the held half
   * - write of ``SCRATCH`` followed by a read of it in the next transaction, back to back
     - the read returns the written value
   * - read while the line domain is in reset
     - returns the shadow from before the reset, with ``STATUS`` bits 0 and 1 set
   * - read in the first ring cycle after a line reset ends
     - ``STATUS`` bit 1 is still set; counters read the old shadow or zero
   * - header in the first ring cycle after a ring reset ends
     - executed as usual
   * - data word in the first ring cycle after a ring reset ends
     - dropped
   * - ring reset between a forwarded header and its data word
     - the header has left; the data word is dropped
   * - west input while the line domain is in reset
     - ignored
   * - west word in the first line cycle after a line reset ends
     - taken as the first word of the search
   * - new snapshot while a ``_LO`` and ``_HI`` pair is being read
     - the pair stays consistent, because the high half is held

A line reset meets the snapshot handshake as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - line reset shorter than two ``ring_clk`` periods
     - ``STATUS`` bit 0 is set for at least three ring cycles and bit 1 until the first snapshot after the reset; counters read zero from that snapshot on
   * - line reset while a copy of the snapshot is under way
     - the copy takes the snapshot captured before the reset, and the next copy takes one captured after it
   * - read between the line domain's entry into reset and the rise of ``STATUS`` bit 0 (up to three ring cycles)
     - returns the shadow from before the reset with bits 0 and 1 clear
   * - request of the ring raised while the line domain is in reset
     - no request is raised while bit 0 is set; the first request after it is answered with a snapshot taken after the reset
