Release 1.2: spare cells
========================

Release 1.1 had no spare cells, so any change after its base layers were released needed every layer again. Release 1.2 places 48 clusters of spare cells in the layout of both revisions and changes nothing else: the RTL, testbench, reference model, constraints, outline, pins, macro rows, supply grid, scan plan and clock plan are those of release 1.1. Its first planned use is release 1.3, which is to correct the short line reset that sets no ``STATUS`` bit by a change of metal and vias only.

.. image:: img/routed_spares_release_1_2.png
   :width: 60%

The picture shows the routed base with the 48 clusters in green over the placed cells.

Spare cells
-----------

``flow/spares.tcl`` runs after the tap cells and before the power grid and global placement. It finds the two macro rows by query, keeps clear of each row with its halo and pin channels and of a square of 16 um at the middle of the central band, where the tree builder puts the clock root, and places a cluster at each point of a grid of 20 by 18 um that falls outside those keep-outs (42 points), sliding it a site at a time past tap cells. Six more clusters stand by the ring node's line reset synchronizer and its status logic, at the place of the line reset synchronizer and below the pin channel of the ring reset synchronizer in release 1.1, by the east output bank and south-east of it. Each cluster is 20 cells in three rows of at most 3.9 um, one site apart. The cells are fixed and dont-touch, and so are the tie nets.

.. list-table:: Spare cells of both revisions (spare line of the placement check)
   :header-rows: 1

   * - kind
     - count
   * - DFFHQNx1
     - 96
   * - DFFASRHQNx1, SDFHx1, ICGx1
     - 48 each
   * - INVx1, INVx2, BUFx2, BUFx4f
     - 48 each
   * - NAND2x1, NOR2x1, AND2x2, OR2x2, AOI22x1, OAI22x1, XOR2x1, XNOR2x1
     - 48 each
   * - TIEHIx1
     - 48
   * - TIELOx1
     - 96
   * - all, in 48 clusters
     - 960

::

   pass spares: spares: 960 cells in 48 clusters (AND2x2 48, AOI22x1 48, BUFx2 48, BUFx4f 48, DFFASRHQNx1 48,
     DFFHQNx1 96, ICGx1 48, INVx1 48, INVx2 48, NAND2x1 48, NOR2x1 48, OAI22x1 48, OR2x2 48, SDFHx1 48,
     TIEHIx1 48, TIELOx1 96, XNOR2x1 48, XOR2x1 48); every input on a spare tie cell, no output net, all fixed

Each TIELOx1 holds 17 or 20 inputs and each TIEHIx1 the set and reset of one flop. Neither the Liberty nor the constraints set a fanout limit, and sign-off's ``electrical`` check passes. The repair step's own rule for constants is one tie cell for each input: it reports the 96 shared low ties (``RSZ-9918 96 constant output(s), such as spare_00_tie_low_0/L, hold too many pins or too much wire and were left so``) and leaves them, because they are dont-touch. A probe on the placed base that gave each spare cell a tie of its own still left 66 of 102 ties reported, so the rule asks for a tie cell on every input, about 39 in a cluster. The clusters keep the plan's three tie cells, and this is listed below as a weakness.

Placement put the logic around the clusters with 60.3 ps of worst slack at global placement, against 87.1 ps without them, and the routed base ended with more setup margin than release 1.1 (table below).

.. list-table:: Largest distance from a register to its nearest spare flip-flop, routed base and ECO (``make spare-reach``)
   :header-rows: 1

   * - unit
     - registers
     - largest distance
   * - ``frame_lock`` of instances 0, 1, 2, 3
     - 492 each
     - 30.8, 22.6, 18.1, 36.9 um
   * - ``deskew``
     - 1,324
     - 52.0 um (``out_word[3]``)
   * - ``overhead_gmp``
     - 1,233
     - 35.9 um
   * - ``compactor``
     - 1,072
     - 17.8 um
   * - ``gearbox``
     - 1,875
     - 18.7 um
   * - ``transcoder0``, ``transcoder1``
     - 266 each
     - 16.5, 16.2 um
   * - ``lane_distributor``
     - 3,772
     - 17.4 um
   * - ``ring_node``
     - 855
     - 35.4 um
   * - line reset synchronizer
     - 4
     - 8.4 um
   * - ring reset synchronizer
     - 4
     - 31.4 um
   * - top
     - 1
     - 8.0 um

The ECO moves no register and no spare, so its figures are the same. The six extra clusters were placed where release 1.1 had the cells that they serve. Placed again around the spares, the line reset synchronizer moved about 25 um west, so it is now 6.4 um from cluster 45 and 31.2 um from cluster 44, which was meant for it. The ring node's synchronizer is 12.6 um from cluster 43 and 24.0 um from cluster 42, and its status registers 7.6 um from cluster 43. The ring reset synchronizer stands in the macro pin channel by its pins, 28.1 um from cluster 45 below the channel, and no cluster can come nearer without entering a pin channel. The first planned change uses cluster 43 alone (below), so the clusters were left where they are.

The flow's checks and the spares
--------------------------------

Scan stitching, the constraint check, the placement check and the reset fan-out check leave out ``spare_*`` by name, and each prints the spare line above (R23 to R25 of the design review). The constraint check now counts the items of each ``check_setup`` warning and sets the spares' pins apart::

   [INFO FLW-0868] scan: spares: 960 cells in 48 clusters (...), none in a chain
   [INFO FLW-0835] constraints: spares: 960 cells in 48 clusters (...), 192 unclocked or unconstrained spare pins
   [INFO FLW-0833] constraints: every endpoint constrained, every register clocked outside the spares

``make spare-cases`` moves the input A of ``spare_00_nand`` from its tie net onto ``scan_en`` in the placed base, and needs the placement check, the reset fan-out check and the constraint check to fail on it. Each did::

   fail spares: spares: 960 cells in 48 clusters (...); 1 faults: spare_00_nand/A is on scan_en, not a spare tie net
   [ERROR FLW-0834] constraints: spares: 960 cells in 48 clusters (...); 1 faults: spare_00_nand/A is on scan_en, ...

The scan flush passed through all eight chains of both revisions, and ``make scan-flush-cases`` put ``spare_00_scan_dff`` ahead of a flop of chain 5, where the flush failed as it must (``fail chain 5: 1749 flops, 300 bits checked, 157 wrong``), the other seven chains passing. The first try of that case did not build in the simulator, because the net name that it copied was an escaped name without its closing space; the script now keeps the space.

The macro clock branch
----------------------

The first layout with spares hung the north macro row on the root buffer's output net, and the report gave leads of -0.4 to 8.8 ps at FF on that row, against the 40 ps aimed at, which would have failed the macros' input hold. With the clusters in, the register tree's root stood 18 um further east (107.4, 58.3 um), and the stepwise tap search, which moves the row buffer to the nearest pin of each tap that it tries, stopped on the root's output net with the north macros 40 ps late. ``flow/macro_clocks.tcl`` now tries every tap early enough, with the row buffer at its nearest pin and at a quarter, a half and three quarters of the way toward the row, inside the band between the rows, and keeps the place whose macros arrive nearest the target without passing it. Both rows then hang on the clock port's net, the north row buffer about 4 um below its row. By the placement estimate its loads now see 49 ps of slew at SS, where release 1.1's, fed from the root 70 um away, saw about 115 ps.

::

   [INFO FLW-0898] macro clocks: north row on line_clk at 108.0 58.5, macros at 120.2 ps, target 106.5 ps
   [INFO FLW-0898] macro clocks: north row on line_clk at 89.7 93.6, macros at 93.9 ps, target 106.5 ps
   [INFO FLW-0898] macro clocks: north row on clknet_0_line_clk at 45.8 54.9, macros at 146.6 ps, target 106.5 ps
   [INFO FLW-0894] macro clocks: 2 row and 16 macro buffers, 32 gates, leads 47.6 to 58.4 ps at the fast corner

Macro clock pins after routing
------------------------------

``scripts/macro_clock_pins.tcl`` gives every gated macro clock pin's lead and slew on the routed database, with the definition of the tree stage, each corner extracted and timed in a session of its own. It fails unless it finds the 32 pins and reads every figure, and was seen to fail on a DEF with one gate's clock pin open (31 pins) and on one with a macro buffer's input open.

.. list-table:: Macro clock pins, lead over the mean arrival of the registers that drive the row's macros
   :header-rows: 1

   * - release, row
     - lead FF, tree stage
     - lead FF, routed
     - lead SS, routed
     - slew FF, routed
     - slew SS, routed
   * - 1.1, north
     - 42.5 to 47.9 ps
     - 43.9 to 49.0 ps
     - 85.9 to 91.1 ps
     - 21.8 to 22.8 ps
     - 46.0 to 47.1 ps
   * - 1.1, south
     - 57.0 to 61.9 ps
     - 53.0 to 59.5 ps
     - 86.0 to 93.8 ps
     - 21.9 to 25.1 ps
     - 46.2 to 49.8 ps
   * - 1.2, north
     - 54.5 to 58.4 ps
     - 53.2 to 57.2 ps
     - 81.5 to 90.4 ps
     - 21.9 to 22.9 ps
     - 46.1 to 47.4 ps
   * - 1.2, south
     - 47.6 to 50.9 ps
     - 44.5 to 50.1 ps
     - 74.7 to 90.1 ps
     - 21.7 to 24.7 ps
     - 45.9 to 49.2 ps

The ECO's figures are within 0.3 ps of its base's in both releases. Routing moved the leads by -5 to +1.5 ps from the tree stage's estimate and raised the slews by up to 3 ps.

Hold buffers
------------

``scripts/hold_buffers.tcl`` follows each hold buffer of the repair (``hold*`` and ``shift_hold*``) through buffers to the register, macro or port that it feeds, and counts buffers by register group.

.. list-table:: Hold buffers of the routed base by end-point group
   :header-rows: 1

   * - group
     - 1.0
     - 1.1
     - 1.2
   * - ``frame_lock`` ``capture_word`` (input registers)
     - 2,197
     - 2,352
     - 2,086
   * - ``overhead_gmp`` ``s1_word``
     - 39
     - 325
     - 388
   * - ``overhead_gmp`` ``out_word``
     - 462
     - 244
     - 322
   * - ``lane_distributor`` entry ``group`` (scan inputs)
     - 374
     - 441
     - 232
   * - ``compactor`` ``s1_word``
     - 64
     - 352
     - 23
   * - ``deskew`` ``write_word``
     - 212
     - 119
     - 43
   * - ``transcoder0`` and ``transcoder1`` ``out_blocks``
     - 29
     - 44
     - 307
   * - ``ring_node`` ``snapshot``
     - 120
     - 84
     - 78
   * - SRAM inputs
     - 0
     - 22
     - 0
   * - all
     - 3,687
     - 4,216
     - 3,737

The macro read clocks are not the cause. The south row's read clock pins arrived 53.7 ps ahead of the ``deskew`` output registers in release 1.1, against 37.4 ps in 1.0, but the path from a macro clock pin to a register input takes at least 207 ps, so the worst hold slack of a path launched by a macro was +113 ps (FF) and no hold buffer stood on a macro read path. The compactor's and the GMP's ``s1_word`` registers each copy the 512 bits of the stage before. Launch and capture clocks arrive within about 1 ps of each other and the data take 38 to 46 ps, so in release 1.1 all 333 and 296 buffered inputs of those two groups met hold without their buffers (+5.5 and +1.9 ps at least, FF). The buffers are the repair's padding of end points that meet hold narrowly (``RSZ-9495 ... endpoints meet hold too narrowly ... padded`` in the global route stage of release 1.0, and 323 of the compactor's 352 buffers of 1.1 came from that stage). The padding lands on whichever of the equal stages of that pipeline (``deskew`` output, GMP ``s1_word`` and ``out_word``, compactor ``s1_word``) the placement leaves nearest the margin, and moves between them from one layout to the next, as the three releases show. The input registers need about 28 ps each in every release and take about 50 ps of buffers, built from more BUFx2 in 1.1. Nothing was changed for it: the buffers cost area and leakage only, and the hold margin inside the block is thin already.

The release 1.1 record states that no delay buffer was needed at any macro input. That was read from the tree stage's macro report, which does not count the repair's buffers. The count on release 1.1's routed base finds 22 hold buffers, all placed by the repair after the tree, that reach 43 write data and address inputs of the macros. Release 1.2 has none.

Rehearsal of a metal-only change
--------------------------------

``make spare-rehearsal`` copies the routed ECO, joins ``spare_43_dff_0``'s clock pin to the nearest ``ring_clk`` leaf net (``clknet_leaf_9_ring_clk``, its buffer 9.6 um away) and puts ``spare_43_buf_0`` in series with the data input of the nearest ring node register (``u_ring_node.snapshot[48]``, a new net from the buffer to its D pin). It clears the dont-touch marks on that leaf net, flop, buffer, register, data net and tie net only, destroys the wires of the four nets that it touched, routes them again with every other net held as it stands, and writes the GDS by the flow's last stage. The router ended with no violation and no antenna fault. A throwaway configuration, written into the rehearsal's own folder, keeps the base layers, ports, pins and outline against the ECO's database, and ``signoff run --only frozen,routing,drc`` judged it:

::

   PASS  frozen       4 of 4 items passed, 322 s
   PASS  routing      6 of 6 items passed, 1020 s
   PASS  drc          3 of 3 items passed, 1964 s
   base_layers pass 0 changes; ports pass 0 changes; pins pass 0 changes; outline pass 0 changes
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 4, drc_violations 0

The DRC deck ran on its default draw of 54 windows, which need not hold the changed nets. No cell moved, so every cluster of the spares can be reached by metal as placed, and none was moved or changed for it.

What the real change of release 1.3 will need, from the rehearsal:

- a patch configuration of its own, since the timing ECO's ``frozen`` keeps logic and the clock tree, which the change alters (R26);
- dont-touch cleared on each clock net, clocked cell, spare and tie net that it joins or cuts, since the timing ECO marks every clock net and clocked cell;
- the tie net that loses a pin rerouted too, since its wire still reaches the cut pin;
- every other net held while the touched nets are routed, as the timing ECO does, so that the M1 to M3 wiring around the cluster keeps its shapes. The touched nets found pin access among it on the first run, on both spares, the leaf net and the register's input;
- the names, equivalence and spare checks told about the spares that the change takes into use.

The first planned change
------------------------

The line reset can pass between two samples of the ring node's synchronizer (``u_ring_node.u_line_reset_sync``) and then set no ``STATUS`` bit. The planned correction sets ``spare_43_dff_set_reset`` asynchronously from the inverted line reset (``SETN``), clocks it on ``ring_clk`` (leaf ``clknet_leaf_11_ring_clk``, which already clocks the synchronizer's second flop), and feeds it to the existing synchronizer in place of the line reset, by moving one input of the NOR2 in front of the synchronizer's first flop. ``spare_43_nand`` and ``spare_43_nor`` clear it at the first ``ring_clk`` edge at which the synchronizer output is high, or in a ring reset. Every user of the synchronized bit then sees a line reset of any length for at least three ``ring_clk`` cycles, and ``STATUS`` bit 1 stays set until the first snapshot after the reset, as for a long reset.

.. list-table:: Cells of the planned change
   :header-rows: 1

   * - domain
     - flip-flops
     - gates
     - spare cells
   * - ``ring_clk``
     - 1 (DFFASRHQNx1)
     - 2 (NAND2x1, NOR2x1)
     - ``spare_43_dff_set_reset``, ``spare_43_nand``, ``spare_43_nor``
   * - ``line_clk``
     - 0
     - 0
     - none
   * - crossing
     - 0 new
     - 0
     - the existing two-flop synchronizer

The sketch was worked out on the 1.2 netlist and run in RTL form, outside the release: the testbench's eleven runs passed with it, and a case that places a line reset between two ring edges failed on the 1.2 RTL (``STATUS`` read 0000) and passed with the change (0003). Its timing, routing, equivalence and gate simulation are the work of release 1.3.

Sign-off runs
-------------

``make -k signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=8`` ran on a fresh clone of commit 830c041, with ``build/`` empty and the lock folder beside it, in 129 minutes (other runs shared the machine). It rebuilt synthesis, both layouts and the views, and gave::

   SIGNOFF PASS demapper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS demapper_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   frozen ports 0 changes; logic 0 changes; clock_tree 0 changes; outline 0 changes
   goals eco_changed_cells_pct 1.4909 (at most 3); workload_power_mw 76.671 (at most 80)

Every one of the project's scripts passed in the same run: the four-state simulation after reset and its bad case, the scan flush of all eight chains with the broken chain and the spare in a chain refused, the port registers and SLVT share of both revisions, the reset fan-out check and its bad case, the ECO pin check and its bad case, the spare cases, the spare reach and the routed macro clock pins of both revisions, the hold buffer count, and the views of both revisions with their edge cases. The base DEF of this build is byte for byte the one of the working build on which the rehearsal, the draws below and the point-fed drop ran, and so is the ECO's. Their GDS files differ only in the dates that the GDS records carry.

Sign-off's equivalence pairs the same registers as in release 1.1, in both revisions and against both the synthesized netlist and the RTL. The spare flops have no output and are not counted::

   outputs pass 588 of 588 outputs proved equal to the synthesised netlist
   registers pass 12672 of 12672 registers' next states proved equal to the synthesised netlist
   clocks pass 12640 of 12640 registers' clocks and edges proved equal to the synthesised netlist
   resets pass 12640 of 12640 registers' resets and sets proved equal to the synthesised netlist
   macros pass 2336 of 2336 macro inputs proved equal to the synthesised netlist

The worst hold is on a scan input in every mode (``u_overhead_gmp.s1_word[100]`` to ``s1_word[99]/SI``, +4.6 ps at FF), 3.6 ps less than release 1.1's worst functional hold. Removal in shift rose from +6.5 to +10.2 ps::

   hold/func/FF pass 0.00464 ns (at least 0), u_overhead_gmp.s1_word[100]$_DFF_P_/QN to u_overhead_gmp.s1_word[99]$_DFF_P_/SI
   removal/shift/FF pass 0.010227 ns (at least 0), ring_rst_n to u_ring_reset.stage2$_DFF_PN0_/RESETN
   setup/func/SS pass 0.15084 ns (at least 0), u_overhead_gmp.step[0]$_SDFF_PP0_/QN to u_overhead_gmp.s1_residue[13]$_SDFF_PP0_/D
   output_setup/func_eco/SS pass 0.086865 ns (at least 0), u_lane_distributor.second_held_block[256]$_SDFF_PP0_/QN to pcs_block[520]

The release runs (``signoff run --release -j 8``, one after the other) judged the databases of that build from a fresh clone of commit 2492351, which carries the renewed ``runs/signoff.csv``, with the lock folder beside it. Both passed, every recorded figure equal to the clean-checkout run's::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS demapper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 462 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS demapper_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

They took 54 and 53 minutes, with DRC draws sharing the machine. ``make layout`` from a checkout of release 1.1's commit 7580c69, run during this release, rebuilt that release's base DEF byte for byte (the same SHA-256 as its clean-checkout build).

DRC draws
---------

Each sign-off run's DRC deck checks 54 of the die's 266 windows. Further draws ran on the release's databases (``signoff run CONFIG --only drc --seed N -j 4``, each with its own ``--out``), in the background while the other runs went on: seeds 1 to 5 on the base and 1 to 4 on the ECO. A seed draws the same windows on both revisions, though the count, which knows a window by the shapes that fill it, can tell them apart slightly differently. Every draw passed with no violation, beside 30,007 to 34,296 markers in the rules that stock blocks break too, which sign-off does not judge. ``scripts/drc_windows.py`` counted the different windows and placed the unchecked ones on the deck's grid of 19 by 14 windows, each classed by the routed DEF.

.. list-table::
   :header-rows: 1

   * - draw
     - windows not in an earlier draw, base
     - the same, ECO
   * - whole run (default draw)
     - 54
     - 54
   * - seed 1
     - 37
     - 37
   * - seed 2
     - 27
     - 27
   * - seed 3
     - 21
     - 23
   * - seed 4
     - 19
     - 17
   * - seed 5
     - 20
     - not run
   * - covered
     - 178 of 266
     - 158 of 266

.. list-table:: Unchecked windows by content
   :header-rows: 1

   * - class
     - base, unchecked of all
     - ECO, unchecked of all
   * - over macros (more than half the window)
     - 39 of 54
     - 42 of 54
   * - empty rows (filler and tap cells only)
     - 6 of 6
     - 3 of 3
   * - logic
     - 43 of 206
     - 63 of 209

The draws were still finding about 20 new windows each when they were stopped for the release, so 88 windows of the base and 108 of the ECO were never checked by the deck. The unchecked macro windows lie over the two macro rows, and some of them hold standard cells at their edges. The unchecked logic windows are spread over the die, with groups at the west edge, in column 8 of the central band and in the north-east corner. Base map (X checked, m, e, l unchecked over macros, empty rows, logic; row 13 is the north edge)::

     0123456789012345678
  13 XXXlmmXmlmXmleXXlel
  12 XXXmXmXmlmmmlllXXXl
  11 XXXXmmmXlmXmlXXXXXX
  10 XXXlmmXXXmXmXXXXXXX
   9 lXXXXXXXXXXXXXlXllX
   8 lXXXXXXXXXXXXXXlXXX
   7 llXXXXXXlXXXXXXXlXl
   6 XXllXXlXlXXXXXXXXXX
   5 lXXXXXXXlXXXXXlXXXX
   4 XXXXlXlXXXXXXXXXXXX
   3 XXXXmmXmlmXmXXlXXXX
   2 XXlXmmmmlmXmXXXXXXX
   1 XXXXmXXmXmmmelXXXXX
   0 lXlXXmlmXmXXeeelXXl

Against release 1.1
-------------------

Figures of the clean-checkout runs of each release (release 1.1 at commit 9ecc6bb). Placed cells are sign-off's count of the layout's cells, tap cells included.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 base
     - 1.2 base
     - 1.1 ECO
     - 1.2 ECO
   * - cells synthesized, spares, placed
     - 50,532, 0, 60,323
     - 50,532, 960, 60,532
     - 60,371 placed
     - 60,566 placed
   * - cell area
     - 9,489 um2
     - 9,555 um2
     - 9,497 um2
     - 9,561 um2
   * - utilization of the free rows, netlist cells and placed cells (placement check)
     - 48.0%, 50.1%
     - 48.9%, 50.9%
     -
     -
   * - setup, worst (SS)
     - +112.7 ps
     - +150.8 ps
     - +87.9 ps
     - +86.9 ps
   * - hold, worst (FF)
     - +8.2 ps func, +6.5 ps shift removal
     - +4.6 ps func and shift, +10.2 ps shift removal
     - +8.9 ps func_eco, +6.3 ps shift removal
     - +4.6 ps func_eco and shift, +10.2 ps shift removal
   * - hold buffers
     - 4,216
     - 3,737
     -
     -
   * - power, sign-off (workload by Liberty)
     - 86.98 mW (76.58)
     - 86.16 mW (75.76)
     - 87.92 mW (77.52)
     - 87.07 mW (76.67)
   * - clock network power
     - 6.38 mW
     - 5.45 mW
     - 6.39 mW
     - 5.46 mW
   * - drop with bumps as pads, VDD and VSS
     - 1.50%, 1.55%
     - 1.41%, 1.35%
     - 2.18%, 1.55%
     - 2.25%, 1.35%
   * - drop fed at one point per bump
     - 2.06%, 2.10%
     - 1.74%, 1.98%
     -
     -
   * - ECO cells added, resized, moved
     -
     -
     - 48, 271, 612 (1.54%)
     - 34, 263, 606 (1.49%)
   * - macro clock leads at FF, routed
     - 43.9 to 59.5 ps
     - 44.5 to 57.2 ps
     - 43.9 to 59.5 ps
     - 44.6 to 57.5 ps
   * - largest distance from a register to a spare flop
     -
     - 52.0 um (``deskew``)
     -
     - 52.0 um

The spare counts by kind are in the table of the spare cells above, and the distance of each unit in the table after it. The changes of setup margin, clock network power and drop come with the new placement, and their causes were not traced path by path.

Not run or not met
------------------

- Each spare TIELOx1 holds 17 or 20 inputs, where the repair step's rule for constants gives every input a tie cell of its own. The repair reports the 96 shared ties and leaves them (``RSZ-9918``). No fanout limit is set in the Liberty, the constraints or the flow, and sign-off's ``electrical`` check passes, so the clusters keep the plan's three tie cells.
- Clusters 42 and 44 ended farther than 15 um from the cells that they were placed for (24.0 and 31.2 um), because those cells moved in the new placement. The ring reset synchronizer stands in a macro pin channel, 28.1 um from the nearest cluster. Clusters 43 and 45 lie within 13 um of the ring node's synchronizer and status registers and of the line reset synchronizer.
- The planned change was run in RTL form only. Its timing, routing, equivalence and gate simulation were not run.
- The rehearsal's DRC ran on its default draw of 54 windows, which need not hold the changed nets.
- Hold inside the block closes at +4.6 ps at FF, on a scan input, 3.6 ps less than in release 1.1.
- The DRC draws left 88 of the base's 266 windows and 108 of the ECO's unchecked (43 and 63 of them with logic), and were still finding new windows when they were stopped.
