Clean-checkout sign-off
=======================

``make -k signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=8`` was run on a fresh clone of commit ea21a85, with an empty ``build/`` and the lock folder beside the checkout. It built the base from the RTL to GDS and the ECO on that base, ran the sign-off command on ``signoff/demapper.toml`` and ``signoff/demapper_eco.toml``, and then the project's own scripts, in 90 minutes. Both configurations gave SIGNOFF PASS, with ``lock`` judged and passing in both, and every own script passed. The record check wrote both runs' figures to ``runs/signoff.csv``.

This is the first run under the corrected limits. They count each SRAM at its own Liberty power, with nothing added, and hold the outline to a die area of 24,339 to 24,341 um2.

.. image:: img/routed_release_base.png
   :width: 60%

Report lines
------------

Base::

   PASS  lock         2 of 2 items passed
   PASS  slack        45 of 45 items passed
     setup/func/SS 0.12316 ns, u_overhead_gmp.accumulator[0] to u_overhead_gmp.accumulator[14]
     output_setup/func/SS 0.29231 ns, u_lane_distributor.second_held_block[227] to pcs_block[491]
     hold/func/FF 0.005038 ns, removal/shift/FF 0.004292 ns
   PASS  power        4 of 4 items passed
     total 133.6 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed
     drop/VDD 1.9669 % (at most 3), 13.8 mV at macro_clock_south_3 (61.182, 32.67)
     drop/VSS 1.822 % (at most 3), 12.8 mV at macro_clock_north_1 (38.556, 129.6)
   PASS  goals        4 of 4 items passed
     die_area_um2 24340 (24339 to 24341), bench_latency_cycles 19, bench_blocks_per_cycle 5.83
   SIGNOFF PASS demapper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ECO::

   PASS  lock         1 of 1 items passed
   PASS  frozen       4 of 4 items passed (ports, logic, clock_tree, outline: 0 changes)
   PASS  slack        45 of 45 items passed
     output_setup/func_eco/SS 0.080269 ns, u_lane_distributor.first_held_block[55] to pcs_block[55]
   PASS  ir           2 of 2 items passed
     drop/VDD 2.2439 % (at most 3), 15.7 mV at output2090 (117.855, 1.35)
     drop/VSS 1.822 % (at most 3), 12.8 mV at macro_clock_north_1 (38.556, 129.6)
   PASS  goals        5 of 5 items passed
     eco_changed_cells_pct 1.5459 (at most 3), die_area_um2 24340
   SIGNOFF PASS demapper_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The layout from the clean checkout has the same figures as the second pass and the ECO record (cells, cell area, wire length, every slack), so the flow rebuilt the same databases. Only power and drop moved, with the limits.

Power and drop
--------------

Without the 3 mW that the old limits added to each SRAM, the workload draws 133.6 mW on the base (94.7 mW in the 16 SRAMs, 5.9 mW each, and 38.9 mW of logic) and 134.5 mW on the ECO. The drop fell from 2.36% and 2.12% to 1.97% and 1.82% on the base.

The bump model was judged again with ``make ir-points``, which runs sign-off's power and drop on a copy of the configuration with each bump fed at one point, on the M9 strap nearest its centre, instead of over a 12 um pad. It read 2.84% (VDD) and 3.19% (VSS), against 3.49% and 4.34% under the old limits. A first version of that copy took, under the pads that cover two straps of their rail, the strap farther from the bump's centre, and read 2.60% and 3.29%. The VSS figure stays above 3% either way, so the ``bump_pads`` row stays, with the new figures, and the specification and the integration notes state the bump positions and the least pad as a requirement on the chip.

.. list-table:: Largest drop on each rail, base, by feed
   :header-rows: 1

   * - feed
     - VDD
     - VSS
   * - 12 um pads (sign-off)
     - 1.97%, north end of a south pin channel
     - 1.82%, north end of a north pin channel
   * - one point per bump
     - 2.84%, north end of a north pin channel
     - 3.19%, north end of a north pin channel

The drop is highest at the north ends of the pin channels in the north macro row (the macros span y = 97.6 to 131.2 um), 15 um beyond the last bump row at y = 114.4 um. The cells there, mostly the macros' clock buffers, draw through the channel's risers and the M5 straps that also carry the SRAM current. Binned over the die in 20 by 11 um squares, the point feed adds 7 to 10 mV on VSS in the squares of the north macro row and 5 to 7 mV over the east region, so about 9 mV of the worst VSS figure comes from a bump's current entering a single strap. The M8 and M9 straps are already the widest and closest that the rules allow (2 um at 1 um of space, each rail a third of each layer), so no change of the mesh spreads that current further. A change of the grid was not tried, because the pad model passes, and the point-fed figure is left to the chip's bump design.

The ECO's VDD drop is highest at one of its output buffers in the bottom row (``output2090``), placed there by the ECO, 13 um south of the first bump row.

Own scripts
-----------

All ran on the databases of this run, in ``make signoff``, and passed.

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - four-state simulation after a line reset, and its bad case
     - no control output unknown over 108,608 line and 20,221 ring edges; the bad case is refused
   * - scan shift through every chain of the base's final netlist, and a broken chain
     - 8 of 8 chains pass; the run with chain 3 broken fails it (158 of 300 bits wrong)
   * - port registers and SLVT share, base
     - ``line_clk`` offset within 4.8 ps (slow) and 5.6 ps (fast) of the mean, ``ring_clk`` within 3.2 ps; SLVT 43 of 58,814 cells (0.1%)
   * - reset fan-out on the final DEF, and its bad netlist
     - two plain flip-flops follow the cleared stages and nothing else takes them; the bad netlist is refused
   * - ECO pin check, and the base as its bad case
     - 570 ``pcs_*`` pins in slot order on the south edge, 576 other pins and 16 macros unchanged; the base is refused
   * - views of base and ECO, and each LEF against the other's edge
     - every view present and whole, 1,144 pins in LEF and Liberty, arcs present; ``pcs_*`` on the east edge from y = 22.6 to 109.8 um (base) and on the south edge from x = 92.8 to 183.5 um (ECO); each LEF fails against the other's edge

The port register script gained a hold report at the port registers after this run (commit 5c86212). It was run on both databases of this run afterwards:

.. list-table:: Hold at the port registers, worst slack, from the script
   :header-rows: 1

   * - paths
     - base, slow / fast
     - ECO, slow / fast
   * - inputs to their first flip-flops
     - +48.3 / +18.2 ps
     - +51.8 / +20.3 ps
   * - last flip-flops to outputs
     - +60.9 / +27.0 ps
     - +80.9 / +39.1 ps

With 50 ps of hold uncertainty in place of 8 ps on the base, the same script failed both fast-corner lines (-23.8 and -15.0 ps).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - second pass / ECO record (old limits)
     - this run, base / ECO
   * - verdict
     - SIGNOFF PASS / PASS, lock not applicable
     - SIGNOFF PASS / PASS, lock passed
   * - setup slack, SS
     - +123.2 / +80.3 ps
     - +123.2 / +80.3 ps
   * - hold, func, FF; removal, shift, FF
     - +5.0, +4.3 / +5.4, +4.3 ps
     - +5.0, +4.3 / +5.4, +4.3 ps
   * - power
     - 181.6 / 182.5 mW
     - 133.6 / 134.5 mW
   * - drop VDD / VSS, 12 um pads
     - 2.36 / 2.12%, both revisions
     - 1.97 / 1.82% base, 2.24 / 1.82% ECO
   * - drop VDD / VSS, one point per bump, base
     - 3.49 / 4.34%
     - 2.84 / 3.19%
   * - die area
     - 24,340 um2 (no goal)
     - 24,340 um2 (goal 24,339 to 24,341)
   * - ECO cells changed
     - 1.55%
     - 1.55%

Not run or open
---------------

- The point-fed VSS drop of 3.19% stays open as ``bump_pads``.
- The ECO stage's router ends with a count of 45,406 markers over the whole layout, all between the held wires and the keep-outs round the clock wires, which the stage removes afterwards (its script says so). Its own check after that, and sign-off's ``routing`` and ``drc``, find none.
- The SRAM figures rest on a typical-only timing view and on Liberty power, so they are estimates.
- The release runs follow in :doc:`release`.
