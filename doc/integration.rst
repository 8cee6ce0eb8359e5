Integration notes
=================

The demapper is a hard block of 183.978 by 132.3 um, placed with its west edge against the FEC decoder. There is one per line port, so the chip carries two. It ships in two revisions from the same RTL, the same macro placement and the same clock tree. The base has its output bus on the east edge, for a client FEC encoder to the east. The ECO moves the output bus to the south edge and takes wider port budgets, for an encoder to the south. Ports, the ring protocol and the registers are described in :doc:`interface`.

These notes describe release 2.2, whose databases are built from commit d3a35b2 and equal, DEF for DEF, those that release 2.1 built from commit cb3e189. The base, the ECO revision and the speed grade of release 2.0 (`Speed grade at 1.336 GHz, release 2.0`_) are laid out from one RTL, which has the line reset catch of the ring node in every revision. The ECO revision is the timing ECO on the base of the same commit. Timing, power and drop figures come from the release runs of the clean-checkout build of commit d3a35b2. The clock and port register figures come from the project's port register script on the same databases. The block is signed off: the sign-off command with the release bars gave SIGNOFF PASS on the base, the ECO revision and the speed grade, with twelve bench runs in each.

Outline and pins
----------------

The origin is the lower left corner of the outline. Pins are placed by script, so each revision's LEF gives their exact positions.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - ECO
   * - outline
     - 183.978 by 132.3 um
     - same
   * - ``rx_*``
     - west edge, whole length, instance 0 at the north end, ``rx_valid`` then bit 127 first in each instance, on M4 and M6
     - same
   * - ``pcs_*``
     - east edge, middle two thirds (y = 109.7 down to 22.6 um), slot 0 at the north end, on M4 and M6
     - south edge, east half (x = 92.5 to 183.5 um), slot 0 at the west end, on M5 and M7
   * - ring, clocks, resets, test control
     - north edge, middle, on M5
     - same
   * - ``scan_in``, ``scan_out``
     - north edge, spread along it, on M5
     - same
   * - signal layers
     - M1 to M7
     - same
   * - supply
     - ``VDD`` and ``VSS`` on the M8 and M9 mesh
     - same

Each slot keeps its valid bit, marker flag, lane number and block bits together, in the same order on both revisions. On the south edge a pin that would stand on a supply strap of its own layer is placed on the next free track to the east.

Every input goes straight to a flip-flop and every output leaves a flip-flop through one buffer. M1 to M7 are obstructed over the whole outline. M8 and M9 carry the block's straps, 2.0 um wide with 1 um between them, too little for a chip wire, so the chip routes around the block on those layers.

Views
-----

Every view is rebuilt by make from the checkout, and none is committed.

.. list-table::
   :header-rows: 1

   * - view
     - base
     - ECO
   * - routed DEF, GDS and netlist
     - ``make layout``, in ``build/pnr/final``
     - ``make eco``, in ``build/eco/final``
   * - hand-off views
     - ``make views``, in ``build/views/base``
     - ``make views``, in ``build/views/eco``

``make views`` writes both revisions' views, each from its own routed database, and checks them.

.. list-table:: Views of one revision
   :header-rows: 1

   * - file
     - content
     - made by
   * - ``demapper.gds``
     - the layout with the cells merged in
     - a copy of the stream of the routed result
   * - ``demapper.lef``
     - outline, signal pins of the revision, ``VDD`` and ``VSS`` as pins on the M9 straps, obstructions
     - the router's abstract of the routed database
   * - ``demapper.v``
     - netlist without supply pins, taps, fillers and decaps
     - written from the routed database
   * - ``demapper.pg.v``
     - netlist with ``VDD`` and ``VSS`` and every cell, for LVS of the chip
     - written from the routed database
   * - ``demapper.spef``
     - parasitics of every signal net
     - extracted with the kit's rules, which hold one model, so there is one RC corner
   * - ``demapper.func.sdc`` (base), ``demapper.func_eco.sdc`` (ECO)
     - constraints of the functional mode, port budgets referred to a register at the mean clock arrival
     - the constraints that the routed database was closed with
   * - ``demapper.shift.sdc``
     - constraints of scan shift, referred in the same way
     - the shift constraints, read on the routed database with its parasitics and written out
   * - ``demapper_slow.lib``
     - timing model at SS, 0.63 V, 100 °C
     - one session with the slow libraries, the SPEF and the timing constraints
   * - ``demapper_typical.lib``
     - timing model at TT, 0.70 V, 25 °C
     - as above, with the typical libraries
   * - ``demapper_fast.lib``
     - timing model at FF, 0.77 V, 0 °C
     - as above, with the fast libraries

The timing models are written from the functional constraints with the ``set_driving_cell`` lines removed. Those lines name the slow library, which the sessions of the other corners do not load, and a driver on the clock port would be counted into every arc of the model. The chip gives the ports its own drivers. Each model is written in a session that loads its own corner alone. With the slow and fast corners loaded together, the fast model took the slow corner's minimum period of ``line_clk`` (800 ps in place of 459 ps). A fast model that carries slow figures hides hold misses at the top.

The models include the block's derates (5% on cells and nets, 10% on the register file), so the chip must not derate the demapper's cells again. The register file has a typical view only, which all three models use. The reset pins are modelled with a setup check to their own clock, where the block bounds them to one line period instead, so the chip needs an exception of its own for them. ``test_mode`` is held low by case analysis and has no arcs. ``scan_en`` has setup and hold arcs to both clocks, because the models are written without its case analysis. The block times it only in scan shift, against 30% of the 10 ns period from ``line_clk``, so the chip times its scan enable tree in its own shift mode with these arcs.

The views check that ends ``make views`` requires every view to exist and not be empty, the LEF and every model to name each port of the netlist, and every model to have the setup and hold arcs of ``rx_data0[0]``, the clock-to-output arc of ``pcs_valid[0]`` on ``line_clk``, and the setup and hold arcs of ``scan_en`` on both clocks. It also reads the ``pcs_*`` pins from the LEF and requires them on the revision's edge, inside its span and in slot order. ``make check-views-cases`` shows the check refusing a LEF that lacks one port and a model without the arcs of ``scan_en``, and ``make check-views-edge-cases`` shows it refusing each revision's LEF against the other revision's edge.

Port budgets and output arrival
-------------------------------

Port delays are counted from the mean clock arrival at the block's registers, with 28 ps of setup uncertainty on ``line_clk``.

.. list-table::
   :header-rows: 1

   * - ports
     - base
     - ECO
   * - ``rx_*`` input delay
     - 372 ps (40% of the line period)
     - 466 ps (50%)
   * - ``pcs_*`` output delay
     - 419 ps (45%)
     - 512 ps (55%)
   * - ``ring_*`` input and output delay
     - 2.5 ns
     - 2.5 ns
   * - other functional ports
     - 40% in, 45% out
     - 50% in, 55% out
   * - every port in scan shift
     - 30% of 10 ns
     - same

The outside driver is taken as ``BUFx4_ASAP7_75t_L`` and the outside load as 5 fF.

The latest ``pcs_*`` output arrives at its pin, at SS with derates, at the time below after the mean clock arrival. The encoder has the rest of the cycle, less the uncertainty, for its input path.

.. list-table::
   :header-rows: 1

   * - revision
     - latest arrival at a ``pcs_*`` pin
     - slack against the budget
     - left to the encoder
   * - base
     - 227.9 ps (``pcs_block[504]``)
     - +256.1 ps at 419 ps
     - 675 ps
   * - ECO
     - 322.0 ps (``pcs_lane[1]``)
     - +69.0 ps at 512 ps
     - 581 ps

The base's output flip-flops stand by the east pins. The ECO keeps them there, since the clock tree is frozen, so its output nets run to the south edge and use most of the wider budget.

Clocks and port registers
-------------------------

``line_clk`` (931 ps) and ``ring_clk`` (5 ns) are asynchronous and enter at the north edge. The tree is the same in both revisions. Each SRAM clock pin is driven by a gate of its own, opened only on the cycles on which that port of the macro is written or read, and the gates hang on a branch of their own that reaches the macros ahead of the registers that feed them. No clock leaves the block. The figures below are from the project's port register script (``make port-registers`` and ``make eco-port-registers``) on each routed database with its own extraction. The insertion delay is the mean clock arrival at the registers that the ports feed or are fed by, and the skew is the largest offset of one of them from that mean.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - port registers
     - insertion delay, base / ECO
     - largest offset, base / ECO
   * - ``line_clk``
     - slow
     - 1,099
     - 264.3 / 265.3 ps
     - -7.9 / -7.6 ps
   * - ``line_clk``
     - fast
     - 1,099
     - 158.6 / 159.2 ps
     - -7.3 / -7.1 ps
   * - ``ring_clk``
     - slow
     - 37
     - 178.8 / 178.8 ps
     - +0.6 / +0.6 ps
   * - ``ring_clk``
     - fast
     - 37
     - 104.8 / 104.8 ps
     - -2.0 / -2.0 ps

The port budgets allow 30 ps of offset. The ECO's arrivals differ from the base's by 1 ps or less, because nets beside the clock wires were routed again. Hold at the port registers is taken with a minimum input and output delay of zero from the mean clock arrival, so the margin below is what the chip may lose in its own clock skew and wire delay on the hold side.

.. list-table:: Hold margin at the port registers, worst slack
   :header-rows: 1

   * - paths
     - corner
     - base
     - ECO
   * - inputs to their first flip-flops
     - slow
     - +48.6 ps
     - +48.9 ps
   * - inputs to their first flip-flops
     - fast
     - +17.6 ps
     - +17.4 ps
   * - last flip-flops to outputs
     - slow
     - +56.6 ps
     - +105.8 ps
   * - last flip-flops to outputs
     - fast
     - +21.6 ps
     - +52.0 ps

Sign-off's own timing, with its extraction, reads the worst output hold at +39.8 ps on the base and +37.9 ps on the ECO (FF, ``scan_out[0]``). Hold inside the block closes at +8.3 ps in ``func`` and ``func_eco``, on a scan input (``u_transcoder0.out_blocks[193]``), and the removal check of the line reset synchronizer in ``shift`` at +2.5 ps on the base and +4.3 ps on the ECO, at FF, so flat timing of the chip, whose clock reaches the block through its own tree, should be checked with that margin in mind.

Resets and test
---------------

Each reset is active low and may be asserted at any time. It is synchronized inside, so it needs no timing relation to its clock beyond the bound in the constraints. A domain enters reset at the second rising edge of its own clock after the pin falls and leaves it at the fourth after the pin rises (:doc:`interface`, reset timing). ``test_mode`` makes both reset synchronizers transparent and must be low in functional operation, and so must ``scan_en``. The eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 6 on ``line_clk`` and chain 7 on ``ring_clk``, with both clocks at 10 ns in shift. In shift ``scan_en`` is timed as an input with 30% of the period outside the block, counted from ``line_clk``, to the scan enable of every scan flip-flop and the test enable of every clock gate, for setup and hold at SS and FF. Its paths into chain 7 and the ring node's clock gates are timed with ``ring_clk`` in phase with ``line_clk``. A probe of the routed base reads +114.4 ps of hold at FF there (``u_ring_node.in_header``), so the tester's ``ring_clk`` edges may trail those of ``line_clk`` by less than that while ``scan_en`` changes, or the chip times ``scan_en`` from its own scan clocks with the arcs of the views. Chains are stitched by placement, so their order is given by the netlist of each revision, and the scan flip-flops have an inverting output, so a chain may invert.

Ring node
---------

The block is one node of the chip's register ring. Its ``ring_in_*`` port takes the words of the previous node and its ``ring_out_*`` port drives the next. A word that passes is on ``ring_out_*`` from the rising edge of ``ring_clk`` after the one that samples it on ``ring_in_*``. A transaction is sent with a hop count equal to the number of nodes between the ring's master and the addressed node. Each node that forwards a header with done clear decrements the count, and the node that sees zero executes the transaction and sets done, so the chip's wiring order of the nodes fixes the hop count of each demapper. With two demappers on the chip, the one nearer the master answers at the lower count.

While the ring domain is in reset, the node drives no valid word and drops the words that arrive, so a transaction that passes through a node in reset is lost and the master must time it out. After release the node drops every word until the first header. A line reset alone leaves the node running, and reads then return the values held before the reset with the stale bit of ``STATUS`` set. A line reset of any length sets ``STATUS`` bit 0 for at least three ``ring_clk`` cycles and the stale bit until the first snapshot after it, and the shadow never mixes two snapshots (:doc:`interface`, where requests meet).

Spare cells
-----------

Both revisions carry the same 48 clusters of spare cells at the same places, 960 cells in all, for changes of metal and vias only (:doc:`spec`, spare cells). Each cluster holds two DFFHQNx1, a DFFASRHQNx1, an SDFHx1, an ICGx1, INVx1, INVx2, BUFx2, BUFx4f, NAND2x1, NOR2x1, AND2x2, OR2x2, AOI22x1, OAI22x1, XOR2x1 and XNOR2x1, and a TIEHIx1 and two TIELOx1 that hold every input. The cells are named ``spare_NN_kind`` (``spare_07_nand``, for example), and each cluster's tie nets ``spare_NN_high``, ``spare_NN_low_0`` and ``spare_NN_low_1``. They are fixed in the DEF, appear in the netlist with open outputs, and carry no timing arc that ends at a port, so the views and the chip see no change from them.

A metal-only change is made as a patch on a revision's routed database. It cuts a spare input from its tie net, joins the spare's pins to the nets that the change needs, clears the dont-touch marks that the timing ECO leaves on any clock net and clocked cell that it joins, and routes only those nets again, with every other wire held. A spare flop joins a clock at the nearest leaf buffer. Each patched revision then has a sign-off configuration of its own whose frozen start is its released database, with the base layers, ports, pins and outline kept. The rehearsal of such a change on the ECO revision, a spare flop on a ``ring_clk`` leaf and a spare buffer in a register's data input, routed with no violation and kept every base layer (release 1.2 record).

Supply
------

The block has one supply, ``VDD`` and ``VSS`` at 0.7 V. Its grid is a mesh on M8 and M9 of 2.0 um straps, a strap of each rail every 6.0 um and the rails alternating 3.0 um apart, over M5 straps across the macro rows and M7 risers elsewhere. The chip joins its bumps to the M9 straps.

The static drop analysis rests on the chip's bumps as below, and the chip must provide them.

.. list-table::
   :header-rows: 1

   * - item
     - requirement
   * - bump pitch
     - 50 um on each rail, VDD and VSS alternating 25 um apart along each row
   * - ``VDD`` bumps
     - x = 25, 75, 125 and 175 um
   * - ``VSS`` bumps
     - x = 0, 50, 100 and 150 um
   * - rows
     - y = 14.4, 64.4 and 114.4 um
   * - contact
     - each bump joined at least to the M9 strap of its rail nearest its centre
   * - shared bumps
     - the ``VSS`` bumps at x = 0 stand on the west edge and are shared with the FEC decoder

.. list-table:: Static drop, workload at TT, each SRAM at 3 mW
   :header-rows: 1

   * - revision and feed
     - ``VDD``
     - ``VSS``
   * - base, bumps as 12 um pads (sign-off)
     - 1.59% (11.1 mV)
     - 1.70% (11.9 mV)
   * - ECO, bumps as 12 um pads (sign-off)
     - 2.61% (18.3 mV)
     - 1.70% (11.9 mV)
   * - base, each bump fed at one point (``make ir-points``)
     - 1.94% (13.6 mV)
     - 2.08% (14.6 mV)
   * - ECO, each bump fed at one point (``make eco-ir-points``)
     - 2.80% (19.6 mV)
     - 2.08% (14.6 mV)

The limit is 3% per rail, the block's own share. Drop in the bumps, the package and the chip's own grid comes on top and is the chip's share. On the ECO the largest ``VDD`` drop is at an output buffer in the bottom row (``output2107``, at x = 117.9 um), south of the first bump row, where the ECO placed the buffers of the south pins. Fed at one point per bump, on the M9 strap of its rail nearest its centre, both revisions stay within the limit, the ECO's ``VDD`` with 0.20 points to spare at the same output buffer, so the limit holds with the contact given above and no pad size is required of the chip.

SRAM figures
------------

The 16 register files have a typical-only timing view and their own Liberty power. Every timing figure on a path through them carries a 10% derate on that view. Gated, each draws about 2.36 mW in the workload by its Liberty, and the power and drop figures add 0.65 mW to each, so they stand for the 3 mW per SRAM that the drop limit assumes. The workload power by Liberty is 75.8 mW on the base and 76.7 mW on the ECO, 10.4 mW below the sign-off figures of 86.2 and 87.1 mW. All of these are estimates.

The ECO
-------

The customer's revised top floorplan moves the client encoder to the south of the block, and both revisions ship. The ECO differs from the base in the ``pcs_*`` pins and the port budgets above, and in the following only.

The function, the macro placement, the scan chains and the whole clock tree are frozen. No clock cell is added, removed, resized or moved, every flip-flop stays on its leaf net, and the clock wires are those of the base. Every pin other than ``pcs_*`` keeps its place. The ECO may add, resize or move at most 3% of the standard cells of the base.

The ECO is a scripted stage on the routed database of the base, so it is rebuilt from whatever the layout flow last built. ``make eco`` reads the base's final database (``ECO_BASE`` names another one) and writes ``build/eco/final/demapper.def``, ``demapper.gds`` and ``demapper.v``. It moves the pins, places each output buffer on the rows nearest its pin, repairs slew and load, and then setup and hold where they fail, in ``func_eco`` and ``shift`` at both corners, by sizing and buffering alone. It routes again only the nets of the cells that it changed and of the moved pins, holds every other wire where it was, and keeps new wires at twice the least spacing from the clock wires on M4 and above. ``make eco-check`` compares the result with its base where the sign-off's frozen checks do not reach (the side and order of the ``pcs_*`` pins, the other pins, and the macros), and ``make eco-check-cases`` shows the check refusing the base itself. The ECO has a sign-off configuration of its own, ``signoff/demapper_eco.toml``, with the same limits, the modes ``func_eco`` and ``shift``, and the base's final DEF as the start of its frozen checks, which hold the clock network and count the added, resized and moved cells against the 3% goal.

Speed grade at 1.336 GHz, release 2.0
-------------------------------------

Release 2.0 is the revision that the chip carries, at a line clock of 748 ps (1.336 GHz) in place of 931 ps. It has the RTL of the other revisions, and its pins, outline and macro placement are those of the ECO revision: every pin has the shape and place that it has in the routed ECO database (sign-off ``frozen`` on ports, pins, pin order and outline, and ``make fast-pin-check`` on every pin and shape). It is laid out anew, so its cells, clock tree, scan chains and wires are its own, and the chip takes it as another block of the same footprint. The figures below come from the clean-checkout build of commit cb3e189 and its sign-off runs.

.. list-table:: What differs for the chip
   :header-rows: 1

   * - item
     - ECO revision
     - speed grade
   * - ``line_clk``
     - 931 ps
     - 748 ps, with the same 28 ps setup and 8 ps hold uncertainty
   * - ``rx_*`` input budget, outside the block
     - 466 ps (50%)
     - 374 ps (50%)
   * - ``pcs_*`` output budget, outside the block
     - 512 ps (55%)
     - 411.4 ps (55%)
   * - ring and scan budgets
     - 2.5 ns, 30%
     - the same
   * - mean clock arrival at the registers (SS, sign-off)
     - 265.3 ps on ``line_clk``, 178.8 ps on ``ring_clk`` (port register script, SS)
     - 261.5 ps on ``line_clk``, 180.3 ps on ``ring_clk`` (port register script, SS), the port registers within 7.1 ps of the mean; hold at the ports at least +25.8 ps in and +27.5 ps out (FF)
   * - latest ``pcs_*`` output, from the mean arrival (SS)
     - 322.0 ps of 512
     - 172.0 ps of 309, 137.0 ps of setup slack left (``pcs_block[265]``)
   * - power in the bench's workload (TT, each SRAM at 3 mW)
     - 87.1 mW
     - 97.7 mW, of which 48.2 mW in the SRAMs, 8.1 mW in the clock network and 2.2 mW leakage
   * - static drop with the bumps as 12 um pads
     - VDD 2.61%, VSS 1.70%
     - VDD 2.08% at a hold buffer on the west edge (1.3, 8.4 um), VSS 1.42% at a clock buffer (74.3, 95.0 um)
   * - static drop with each bump fed at one point
     - VDD 2.80%, VSS 2.08% (``make eco-ir-points``)
     - VDD 2.37%, VSS 2.15% (``make fast-ir-points``)
   * - supply grid
     - the base's grid
     - the base's grid and one more M7 riser at each end of the macro rows: VDD at x = 118.02 to 118.18 um, VSS at x = 24.72 to 24.88 um, the whole height of the core
   * - scan chains
     - those of the base
     - eight chains of 1,748 to 1,749 flops on ``line_clk`` and 394 on ``ring_clk``, stitched by this layout's placement
   * - hand-off views
     - ``make views``, ``build/views/eco``
     - ``make fast-views``, ``build/fast/views``

The output registers, the inverter behind each and the buffer that drives each ``pcs_*`` pin stand in an exclusive region south of the first row of bumps (y = 9.4 um), from the east end of the south macro row to the east edge. The spare cells are the 48 clusters of release 1.2 at the same grid places, all idle. The line reset catch is a synthesized ``DFFASRHQNx1``, ``u_ring_node.line_reset_caught``, outside the scan chains, as in the other revisions. Each corner's Liberty view is written in a session with that corner alone, as for the other revisions, so the fast view carries the fast corner's clock-to-output. The views are timed with the grade's constraints, ``func_fast`` and ``shift``. Hold inside the block is at least 8.9 ps at FF in ``func_fast`` and ``shift``, and the removal checks in ``shift`` have at least +25.7 ps at FF. The drop stays under the 3% limit on both rails whether each bump is taken as a 12 um pad or as a single point.
