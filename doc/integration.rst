Integration notes
=================

The demapper is a hard block of 184.0 by 132.3 um, placed with its west edge against the FEC decoder and its east edge against the client FEC encoder. There is one per line port, so the chip carries two. Ports and registers are described in :doc:`interface`.

Boundary
--------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - signal layers
     - M1 to M7 inside the block; M8 and M9 carry its supply mesh, which leaves no room for chip wires over it
   * - supply
     - ``VDD`` and ``VSS`` on the M8 and M9 mesh, 2.0 um straps every 6.0 um, the rails alternating 3.0 um apart
   * - west pins
     - ``rx_*`` over the whole edge, instance 0 at the north end, bit 127 first, on M4 and M6
   * - east pins
     - ``pcs_*`` over the middle two thirds, slot 0 at the north end, on M4 and M6
   * - north pins
     - ring, clocks, resets and test control in the middle, scan pins along the edge, on M5

Every input goes straight to a flip-flop and every output leaves a flip-flop through one buffer, so the budgets below leave the rest of each cycle to the neighbours.

.. list-table:: Port budgets, counted from the mean clock arrival at the block's registers
   :header-rows: 1

   * - ports
     - input delay
     - output delay
   * - ``rx_*``
     - 372 ps (40% of the line period)
     - 
   * - ``pcs_*``
     - 
     - 419 ps (45%)
   * - ``ring_*``
     - 2.5 ns
     - 2.5 ns
   * - ``scan_*`` while functional
     - 30%
     - 30%
   * - every port in scan shift
     - 30% of 10 ns
     - 30% of 10 ns

The outside driver is taken as ``BUFx4_ASAP7_75t_L`` and the outside load as 5 fF.

Clocks, resets and test
-----------------------

``line_clk`` (931 ps) and ``ring_clk`` (5 ns) are asynchronous and enter at the north edge. Each reset is active low and may be asserted at any time. It is synchronized inside, so it needs no timing relation to its clock beyond the bound in the constraints. ``test_mode`` makes both reset synchronizers transparent and must be low in functional operation, and so must ``scan_en``. The eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 6 on ``line_clk`` and chain 7 on ``ring_clk``, with both clocks at 10 ns in shift. Chains are stitched by placement, so their order is given by the netlist of each release, and the scan flip-flops have an inverting output, so a chain may invert.

ECO for a client encoder to the south
-------------------------------------

The customer's revised top floorplan moves the client encoder to the south of the block. Both revisions ship. The base keeps the pins and budgets given above, and the ECO differs from it in the following only.

.. list-table:: Changes of the ECO
   :header-rows: 1

   * - item
     - base
     - ECO
   * - ``pcs_*`` pins
     - east edge, middle two thirds, slot 0 at the north end, on M4 and M6
     - east half of the south edge, slot 0 at the west end, on M5 and M7
   * - ``rx_*`` input delay
     - 372 ps (40%)
     - 466 ps (50%)
   * - ``pcs_*`` output delay
     - 419 ps (45%)
     - 512 ps (55%)
   * - ``test_mode`` input delay
     - 40%
     - 466 ps (50%)

Each slot keeps its valid bit, marker flag, lane number and block bits together, in the order of the east edge. The pins are spread evenly, except that a pin that would stand on a supply strap or riser of its own layer is placed on the next free track to the east.

The function, the macro placement, the scan chains and the whole clock tree are frozen. No clock cell is added, removed, resized or moved, every flip-flop stays on its leaf net, and the clock wires are those of the base. Every pin other than ``pcs_*`` keeps its place. The ECO may add, resize or move at most 3% of the standard cells of the base.

The output flip-flops stay where the base placed them, along the east edge, so the nets from them to the south edge are long. Each output buffer is placed on the rows nearest its pin, which for the pins below the south macro row are those beside it, and the inverter ahead of the buffer is sized. The longest of these nets also carry a repeater. New wires keep twice the least spacing from the clock wires on M4 and above, which keeps the clock arrivals within a few picoseconds of those of the base.

The ECO is a scripted stage on the routed database of the base, so it is rebuilt from whatever the layout flow last built. ``make eco`` reads the base's final database (``ECO_BASE`` names another one) and writes ``build/eco/final/demapper.def``, ``demapper.gds`` and ``demapper.v``. It moves the pins, places the output buffers, repairs slew and load, and then setup and hold where they fail, in ``func_eco`` and ``shift`` at both corners, by sizing and buffering alone. It routes again only the nets of the cells that it changed and of the moved pins, and holds every other wire where it was. ``make eco-check`` compares the result with its base where the sign-off's frozen checks do not reach (the side and order of the ``pcs_*`` pins, the other pins, and the macros), and ``make eco-check-cases`` shows the check refusing the base itself. The ECO has a sign-off configuration of its own, ``signoff/demapper_eco.toml``, with the same limits, the modes ``func_eco`` and ``shift``, and the base's final DEF as the start of its frozen checks, which hold the clock network and count the added, resized and moved cells against the 3% goal.

Hand-off views
--------------

The views that the chip needs are written from a routed database by ``make views``. It reads the database named by ``VIEWS_DB``, the base's routed result unless told otherwise, and writes to ``VIEWS_OUT`` (``build/views/base``). The ECO's views are made by the same target with the ECO's database, the constraints that its stage wrote (``VIEWS_SDC``, its ``6_1_fill.sdc``), its functional mode (``VIEWS_MODE=func_eco``) and a folder of their own (``VIEWS_OUT=build/views/eco``).

.. list-table:: Views of one database
   :header-rows: 1

   * - file
     - content
     - made by
   * - ``demapper.gds``
     - the layout with the cells merged in
     - a copy of the stream of the routed result
   * - ``demapper.lef``
     - outline, signal pins, ``VDD`` and ``VSS`` as pins on the M9 straps, obstructions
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
   * - ``demapper.func.sdc``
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

M1 to M7 are obstructed over the whole outline, and M8 and M9 carry the block's own straps as drawn. The straps leave 1 um between them, too little for a chip wire beside a 2 um strap, so the chip routes around the block on those layers and joins its bumps to the straps.

The timing models are written from the functional constraints with the ``set_driving_cell`` lines removed. Those lines name the slow library, which the sessions of the other corners do not load, and a driver on the clock port would be counted into every arc of the model. The chip gives the ports its own drivers. Each model is written in a session that loads its own corner alone. With the slow and fast corners loaded together, the fast model took the slow corner's minimum period of ``line_clk`` (800 ps in place of 459 ps). A fast model that carries slow figures hides hold misses at the top.

The models include the block's derates (5% on cells and nets, 10% on the register file), so the chip must not derate the demapper's cell again. The register file has a typical view only, which all three models use. The reset pins are modelled with a setup check to their own clock, where the block bounds them to one line period instead, so the chip needs an exception of its own for them. ``scan_en`` and ``test_mode`` are held low by case analysis and have no arcs.

``make views`` ends with a check that every view exists and is not empty, that the LEF and every model name each port of the netlist, and that every model has the setup and hold arcs of ``rx_data0[0]`` and the clock-to-output arc of ``pcs_valid[0]`` on ``line_clk``. ``make check-views-cases`` shows the check refusing a LEF that lacks one port.
