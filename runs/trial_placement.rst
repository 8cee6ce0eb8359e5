Trial placement
===============

The netlist of the trial synthesis at ``CANDIDATES`` = 32 was taken through floorplan, scan swap, power grid, timing-driven global placement, scan stitching by location, repair and detailed placement, and then global route for the congestion map. Each run took about 85 s at 8 threads.

Floorplan
---------

The netlist has 6,935 um2 of standard cells. At 48% of the rows left free by macros and halos, the rows must offer about 14,450 um2. The 16 macros take 4,494 um2, and with halos of 1.0 um by 1.62 um, pin channels of 5.8 um and the rows lost beside them, the die came to 179.4 by 128.8 um (1.39 to 1) with 16,990 um2 of free rows. The netlist cells fill 47.4% of them, and 49.4% after the scan flip-flops, the ``scan_en`` tree and repair. The floorplan check passed all its 15 items on both runs below.

Runs
----

The first run placed the four macros of each instance as two facing pairs, each pair holding both bit halves of one depth bank. Global route then overflowed by 54 tracks, all on M6 over the macro rows next to their pin channels (left picture). Each channel carried 128 write-data and 128 read-data bits for its two macros, and the wires that leave the channels cross the macros on M5 to M7, where M5 also carries the macro straps.

The plan pairs the two depth banks of one bit half, which share the half's 64 write-data bits and its read mux, so the second run did that. A channel now carries the write data once, and the read mux that chooses between the banks sits at the channel. The overflow fell to one track on M4, and placed worst slack rose by 18 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - pairs by bank (64ee556)
     - pairs by bit half (a6f3556)
   * - placed WNS (ps)
     - +67.0
     - +85.4
   * - placed TNS (ps)
     - 0
     - 0
   * - global-route overflow (tracks)
     - 54, on M6
     - 1, on M4
   * - M6 usage
     - 30.3%
     - 26.3%
   * - worst slack after global route (ps)
     - +65.9
     - +85.0
   * - worst path
     - ring node ``bad_event`` to ``badhdr_count``
     - ``overhead_gmp`` accumulator to ``s1_residue``

.. image:: img/congestion_bank_pairs.png
   :width: 45%

.. image:: img/congestion_half_pairs.png
   :width: 45%

From the global-route log of the second run::

   M6              404572        106567           26.34%             0 /  0 /  0
   Total          2949834        645805           21.89%             1 /  0 /  1
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

The gearbox and lane distributor region in the east stays at 60 to 80% of its tracks, below the level at which the plan would widen it. The worst path of the second run is the GMP accumulator's carry chain (eight full adders) into the data or stuff comparison, with 85 ps to spare.

.. image:: img/placed_half_pairs.png
   :width: 60%

Scan
----

11,565 flip-flops were swapped for scan flip-flops and stitched by location into eight chains: seven on ``line_clk`` of 1,596 or 1,597 flip-flops and one on ``ring_clk`` of 392, 21.6 mm from flop to flop in all. The flip-flops of the two reset synchronizers stay out of the chains. In the landing checks of commit 4873527, which repeat the second run, the placed netlist with scan was proved equal to the RTL with ``scan_en`` held low (38 s), and the early sign-off run on the placed DEF passed ``sdc``, ``constrained``, ``exceptions`` and the tap rule in both modes. The whole landing check took 14 minutes at six sign-off jobs.

Not run
-------

No clock tree, detailed placement after a tree, routing, hold analysis, power or drop analysis has been run on this floorplan. Slack here is with ideal clocks, and the macros' timing is their typical-only view, so every figure near the macros is an estimate.
