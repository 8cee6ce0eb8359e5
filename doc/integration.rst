Integration notes
=================

The demapper is a hard block of 179.4 by 128.8 um, placed with its west edge against the FEC decoder and its east edge against the client FEC encoder. There is one per line port, so the chip carries two. Ports and registers are described in :doc:`interface`.

Boundary
--------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - signal layers
     - M1 to M7; the chip routes over the block on M8 and M9 only
   * - supply
     - ``VDD`` and ``VSS`` on the M9 mesh, 1.6 um straps every 10.8 um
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

Planned change
--------------

The customer's revised top floorplan moves the client encoder to the south. Its ECO will move the ``pcs_*`` pins to the east half of the south edge in the same order (slot 0 at the west end), with the budgets of 466 ps in and 512 ps out, and leave function, macros, scan chains and the clock tree as they are. The output flip-flops are placed toward the south-east so that both pin sets are near.

Hand-off views
--------------

The release will carry, for the base and the ECO, the GDS, the LEF abstract with the pin placement, Liberty timing views for the slow and fast corners written one corner per session, the final netlist, the SPEF and the constraints. None of these has been built yet. The block is at trial placement, and its status is kept in the README.
