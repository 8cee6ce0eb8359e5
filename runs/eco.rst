Timing ECO
==========

The ECO moves the ``pcs_*`` pins to the east half of the south edge and changes the port budgets to 466 ps in and 512 ps out. It was run by ``make eco`` on the routed base of the second pass (layout of commit a7948d4) and taken through its own whole sign-off run (``signoff run signoff/demapper_eco.toml --record``, 8 jobs, 45 minutes). The verdict was SIGNOFF PASS, with 28 checks passed and lock, antenna, rebuilt, levels, faults and record not applicable. As in the base run, the lock check had no lock folder beside the checkout used.

.. image:: img/routed_eco.png
   :width: 60%

How it was made
---------------

The stage reads the base's final database and defines ``func_eco`` and ``shift`` at both corners. Clock nets, clock cells, every clocked cell and the macros are held. The 570 ``pcs_*`` pins move to the south edge in slot order, slot 0 at the west end, on M5 and M7, sliding east past the supply straps where needed. Each output buffer is placed on the rows nearest its pin with every other cell locked, and the inverter ahead of it is sized. Slew and load repair then add repeaters on the longest nets. Setup and hold repair were not needed in either mode. Only the nets of changed cells and of the moved pins are routed again, with every other net held, and new wires keep twice the least spacing from clock wires on M4 and above.

The output flip-flops stay where the base placed them, by the east edge and toward the south-east, so the nets to the south pins are long, and the output paths set the worst setup slack of the ECO. A first trial of the stage let the router move untouched wires; it rerouted 6,379 nets and shifted two clock jogs, so every other net is now held while the changed nets are routed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - setup slack, worst, SS
     - +123.2 ps (register to register)
     - +80.3 ps (``pcs_block[55]`` output, 512 ps budget)
   * - output setup slack, SS
     - +292.3 ps (419 ps budget)
     - +80.3 ps (512 ps budget)
   * - hold slack, func and shift, FF
     - +5.0 ps, +4.3 ps (removal)
     - +5.4 ps, +4.3 ps (removal)
   * - port-register skew, line_clk, SS
     - 5.2 ps
     - 4.8 ps
   * - cells added, resized, moved, removed
     -
     - 43, 268, 615, 0 of 59,859 standard cells (1.55%, goal at most 3%)
   * - nets routed again
     -
     - 1,363
   * - wire length
     - 447,992 um
     - 500,038 um
   * - power, static drop VDD / VSS
     - 181.6 mW, 2.36% / 2.12%
     - 182.5 mW, 2.36% / 2.12%

Lines from the report::

   PASS  frozen       4 of 4 items passed (ports, logic, clock_tree, outline: 0 changes)
   PASS  slack        45 of 45 items passed
     output_setup/func_eco/SS 0.080269 ns, u_lane_distributor.first_held_block[55] to pcs_block[55]
   PASS  goals        3 of 3 items passed
     eco_changed_cells_pct 1.5459 (at most 3)
   SIGNOFF PASS demapper_eco: 28 passed

The project's pin check (``make eco-check``) found the 570 ``pcs_*`` pins in slot order on the south edge, the 576 other pins and the 16 macros where the base has them, and ``make eco-check-cases`` showed it refusing the base itself.

Hand-off views
--------------

``make views`` wrote the views of both databases, the base's from its final database and the ECO's with ``VIEWS_DB``, ``VIEWS_SDC``, ``VIEWS_MODE=func_eco`` and ``VIEWS_OUT=build/views/eco``, and the views check passed on both (every file present, the LEF's 1,144 signal pins equal to the netlist's ports, the setup, hold and clock-to-output arcs in each corner's Liberty). The ECO's LEF carries the 570 ``pcs_*`` pins on the south edge. The ECO's figures near the SRAMs are estimates for the same reasons as the base's.
