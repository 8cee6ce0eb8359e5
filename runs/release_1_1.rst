Release 1.1: gated SRAM clocks
==============================

Release 1.0 drew 133.6 mW in the workload at TT (:doc:`clean_checkout`), 94.7 mW of it in the 16 SRAMs. Both clock pins of every macro were on the free-running ``line_clk``, and the register file's Liberty charges 1.345 pJ on every edge of ``wclk`` and ``rclk`` whatever the enables, so each macro drew 5.9 mW although its write and read ports are each used in about 38% of cycles. Release 1.1 drives each macro clock pin through a gate of its own (32 ICGx5p33DC), enabled by the registered write or read enable of its bank, and takes base and ECO through sign-off again.

.. image:: img/routed_release_1_1_base.png
   :width: 60%

How it was made
---------------

The RTL change is confined to ``clock_gate`` (a drive parameter that selects the strong gate), ``sram_1r1w_128x64`` (separate write and read clocks) and ``deskew`` (two gates for each macro). The enables, addresses and data reach the macros on the same edges as before, and the bench gave 5.83 blocks a cycle and 19 cycles of latency, as in release 1.0. Every drawn mutant was caught, including an inverted enable at a macro's write gate.

Before the tree is built the flow takes the 32 gates' clock pins off the clock net, where it took the macro pins in release 1.0, and hangs them afterwards on the row branch: a row buffer on the tree net that gives the lead, and a buffer by each macro for its two gates. The gates stand by the clock pins that they drive. With the gate's delay in the branch, the earliest tap, the clock port's net ahead of the root buffer, now serves both rows. The next tap, the root buffer's output, would be about 25 ps later at FF, which would leave the south row short of its aim, so that row keeps about 17 ps more lead than the 40 ps aimed at. The buffer sizes move the arrival at the south macros by only a few picoseconds (97 to 104 ps at FF over the sizes that meet the slew limit, measured on the tree stage's database), which cannot take that back. The extra lead costs nothing measurable: the macro inputs have 504 ps of setup slack at SS after the tree, and no delay buffer was needed at any macro input. The north row buffer drives about 70 um of net from the root to its row, and by the placement estimate its loads see about 115 ps of slew at SS even at BUFx16f, the largest size, which the fit then keeps. The routed layout passes sign-off's clock pin slew and electrical checks.

.. list-table:: Macro clock pins after the tree, flow estimate on the placed layout (clock tree stage report)
   :header-rows: 1

   * - row
     - lead at FF
     - lead at SS
     - slew at FF
     - slew at SS
   * - release 1.0, north
     - 34.6 to 46.9 ps
     - 77.3 to 91.2 ps
     - n/a
     - 39.6 to 47.3 ps
   * - release 1.0, south
     - 39.4 to 44.9 ps
     - 77.3 to 84.1 ps
     - n/a
     - 38.1 to 46.0 ps
   * - release 1.1, north (16 pins)
     - 42.5 to 47.9 ps
     - 87.2 to 92.7 ps
     - 22.0 to 22.1 ps
     - 46.3 to 46.5 ps
   * - release 1.1, south (16 pins)
     - 57.0 to 61.9 ps
     - 93.8 to 98.7 ps
     - 22.2 ps
     - 46.6 to 46.7 ps

Lines of that report (``4_macro_clocks.rpt``), first and last pin of each row::

   macro pin row gate tap_net lead_fast_ps lead_slow_ps slew_fast_ps slew_slow_ps
   u_deskew.g_instance[0].g_bank[0].g_half[0].u_sram.u_macro wclk north ...u_write_clock_gate.g_strong.u_cell line_clk 42.5 87.2 22.0 46.3
   u_deskew.g_instance[1].g_bank[1].g_half[1].u_sram.u_macro rclk north ...u_read_clock_gate.g_strong.u_cell line_clk 46.4 90.5 22.1 46.3
   u_deskew.g_instance[2].g_bank[0].g_half[0].u_sram.u_macro wclk south ...u_write_clock_gate.g_strong.u_cell line_clk 57.0 93.8 22.2 46.6
   u_deskew.g_instance[3].g_bank[1].g_half[1].u_sram.u_macro rclk south ...u_read_clock_gate.g_strong.u_cell line_clk 61.8 98.6 22.2 46.6

The lead is taken over the mean clock arrival of the registers that drive the row's macros. Release 1.0 reported one pin of each macro and no slew at FF. The slews stay under the 60 ps that sign-off allows at typical and far under the macro's 227 ps limit. Sign-off found the largest clock pin slew of the routed base at 23.8 ps (TT).

.. image:: img/routed_clock_release_1_1.png
   :width: 60%

The picture shows the clock wiring of the routed base over the placed cells.

The first ECO on the new base stopped in the router with no access point for the input of ``output1832``, an output buffer that the ECO had moved to the south rows. Its M1 pin lay under four held M2 wires of other nets and an M3 wire, all fixed while the changed nets were routed. The ECO stage now also routes again every net, clock nets aside, whose M1 to M3 wires or vias cross a cell that it added, resized or moved. That took 268 more nets into the reroute (1,727 in all), and the stage then routed clean with 1.54% of cells changed.

Hold
----

The released hold margins were +5.0 ps (``func``, FF) and +4.3 ps of removal (``shift``, FF). They are now +8.2 ps and +6.5 ps on the base, and +8.9 ps and +6.3 ps on the ECO. Neither end point is near the macros. The worst ``func`` hold moved to a scan input in the lane distributor (``first_held_block[104]`` to ``g_entry[1].group[80]``), and the removal check stays on ``line_rst_n`` into the second stage of the line reset synchronizer. Hold is repaired to no margin on the placed estimate and the shift removal to 10 ps, so these figures are what routing left of those margins on a new placement. The placement and tree moved with the new netlist. Hold buffers rose from 3,682 to 4,210 (counted in the final netlists by the first register that each chain of them feeds). The largest rise is at the inputs of the first compactor stage (``s1_word``, 352 against 64), whose clock arrival against its sources was not examined further. None drives a macro input.

Runs
----

The first layout of the gated RTL (commit e1cc025) and its ECO (stage of commit c6a635a) were each taken through a whole sign-off run, and every check passed but ``record``, since ``runs/signoff.csv`` still held release 1.0's figures and no workload power. ``make -k signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=8`` was then run on a fresh clone of commit 9ecc6bb, with an empty ``build/`` and the lock folder beside it, in about 105 minutes. It rebuilt the same base and ECO (their DEFs are byte for byte those of the first runs), gave SIGNOFF PASS for both configurations with ``lock`` judged and passing, wrote ``runs/signoff.csv``, and passed every one of the project's own scripts. All figures below are from this run.

Base::

   PASS  lock         3 of 3 items passed
   PASS  slack        45 of 45 items passed
     setup/func/SS 0.11273 ns, u_overhead_gmp.step[15] to u_overhead_gmp.s1_residue[28]
     hold/func/FF 0.008211 ns, u_lane_distributor.first_held_block[104] to u_lane_distributor.g_entry[1].group[80] (SI)
     removal/shift/FF 0.006537 ns, line_rst_n to u_line_reset.stage2
   PASS  power        4 of 4 items passed
     total 86.98 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed
     drop/VDD 1.4981 % (at most 3), 10.5 mV at hold6370 (1.377, 32.67)
     drop/VSS 1.5519 % (at most 3), 10.9 mV at clkbuf_2_0__f_u_deskew__2383_ (24.354, 14.04)
   PASS  goals        5 of 5 items passed
     workload_power_mw 76.582 (at most 80)
   SIGNOFF PASS demapper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ECO::

   PASS  lock         2 of 2 items passed
   PASS  frozen       4 of 4 items passed (ports, logic, clock_tree, outline: 0 changes)
   PASS  slack        45 of 45 items passed
     output_setup/func_eco/SS 0.087941 ns, u_lane_distributor.second_held_block[9] to pcs_block[273]
     hold/func_eco/FF 0.00892 ns, removal/shift/FF 0.006278 ns
   PASS  power        4 of 4 items passed
     total 87.92 mW on the run test=workload, mode func_eco, corner TT
   PASS  ir           2 of 2 items passed
     drop/VDD 2.1833 % (at most 3), 15.3 mV at output2089 (117.855, 1.35)
     drop/VSS 1.5519 % (at most 3), 10.9 mV at clkbuf_2_0__f_u_deskew__2383_ (24.354, 14.04)
   PASS  goals        6 of 6 items passed
     eco_changed_cells_pct 1.5421 (at most 3), workload_power_mw 77.521 (at most 80)
   SIGNOFF PASS demapper_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. image:: img/routed_release_1_1_eco.png
   :width: 60%

The ECO's layout above has its ``pcs_*`` pins along the east half of the south edge.

.. list-table:: Own scripts in the clean-checkout run
   :header-rows: 1

   * - script
     - result
   * - four-state simulation after a line reset, and its bad case
     - no control output unknown over 108,608 line and 20,221 ring edges; the bad case is refused
   * - scan shift through every chain of the base's final netlist, and a broken chain
     - 8 of 8 chains pass; the run with chain 3 broken fails it (158 of 300 bits wrong)
   * - port registers and SLVT share, base and ECO
     - ``line_clk`` offsets within 4.0 and 4.6 ps of the mean (slow), hold at the port registers at least +16.8 and +16.7 ps (fast); SLVT 0.4% and 0.9%
   * - reset fan-out on the final DEF, and its bad netlist
     - two plain flip-flops follow the cleared stages and nothing else takes them; the bad netlist is refused
   * - ECO pin check, and the base as its bad case
     - 570 ``pcs_*`` pins in slot order on the south edge, 576 other pins and 16 macros unchanged; the base is refused
   * - views of base and ECO, and each LEF against the other's edge
     - every view present and whole, 1,144 pins in LEF and Liberty, arcs present; ``pcs_*`` on the east edge from y = 22.56 to 109.76 um (base) and on the south edge from x = 92.80 to 183.50 um (ECO); each LEF fails against the other's edge

Release runs
------------

The release runs (``signoff run signoff/demapper.toml --release`` and ``signoff run signoff/demapper_eco.toml --release``, 8 jobs each, one after the other) judged the databases of the clean-checkout run from a fresh clone of commit 554dd84, the commit that carries the renewed ``runs/signoff.csv``, with the lock folder beside it. Between commits 9ecc6bb and 554dd84 only ``runs/signoff.csv``, a log excerpt and the window count script changed, so the RTL, constraints, flow scripts and sign-off configurations that built the databases are the ones judged. Under the release bars an open item fails, and the recorded figures are compared with ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - checks passed
     - not applicable
     - time
   * - ``demapper`` (base)
     - SIGNOFF PASS
     - 29, ``record`` 22 of 22
     - frozen, antenna, rebuilt, levels, faults
     - 41 minutes
   * - ``demapper_eco``
     - SIGNOFF PASS
     - 30, ``record`` 23 of 23, ``frozen`` 4 of 4
     - antenna, rebuilt, levels, faults
     - 39 minutes

DRC draws
---------

Each sign-off run's DRC deck checks 54 of the die's 266 windows. Four other draws were run on the base's GDS, which is the same file as the clean-checkout run's (``signoff run signoff/demapper.toml --only drc --seed N``, N = 1 to 4, each with its own ``--out``). Each passed with no violation, beside 31,006 to 32,664 markers in the rules that stock blocks break too, which sign-off does not judge. ``scripts/drc_windows.py`` counted the different windows of the five draws, each window known by the box that the layout fills in its GDS:

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - not in an earlier draw
   * - whole run (default draw)
     - 54
     - 54
   * - seed 1
     - 54
     - 38
   * - seed 2
     - 54
     - 26
   * - seed 3
     - 54
     - 23
   * - seed 4
     - 54
     - 16

Together they covered 157 of the 266 windows, so 109 windows of the base were never checked by the deck. No marker was found, so nothing needed fixing. The ECO's GDS was checked only in the default draw of its own run.

Power and drop
--------------

.. list-table:: Workload at TT, base
   :header-rows: 1

   * - part
     - release 1.0
     - release 1.1, sign-off (drop case)
     - release 1.1, by Liberty
   * - SRAMs
     - 94.7 mW (5.9 mW each)
     - 48.2 mW
     - 37.8 mW (2.36 mW each)
   * - clock network
     - 6.5 mW
     - 6.4 mW
     - 6.4 mW
   * - other logic
     - 32.4 mW
     - 32.4 mW
     - 32.4 mW
   * - total
     - 133.6 mW
     - 87.0 mW
     - 76.6 mW

The limits add 0.65 mW to each SRAM, so the sign-off power is the drop case of the specification, 3 mW per SRAM, and the workload power by Liberty is 10.4 mW less. The goal of 80 mW is met by the gates alone, on the base (76.6 mW) and on the ECO (77.5 mW), so no other consumer was changed. The measured 2.36 mW per macro agrees with the 2.35 mW that the plan derived from the Liberty.

The drop was taken with the sign-off model, each bump a 12 um pad, and with ``make ir-points``, each bump fed at one point on the M9 strap of its rail nearest its centre.

.. list-table:: Largest static drop, base
   :header-rows: 1

   * - feed
     - release 1.0 (5.9 mW per SRAM)
     - release 1.1 (3 mW per SRAM)
   * - 12 um pads, VDD / VSS
     - 1.97 / 1.82%
     - 1.50 / 1.55%
   * - one point per bump, VDD / VSS
     - 2.84 / 3.19%
     - 2.06 / 2.10%

With one point per bump both rails are now within 3%, so the ``bump_pads`` row was removed from ``signoff/pending``. The point-fed peaks lie at the macro clock row buffers by the clock root (VDD, 90.99, 63.45 um) and at a deskew clock buffer by the north-west macro (VSS, 24.35, 124.74 um). The ECO's drop with pads is 2.18% on VDD, at an output buffer in the bottom row, and 1.55% on VSS.

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, base / ECO
     - release 1.1, base / ECO
   * - setup slack, SS
     - +123.2 / +80.3 ps
     - +112.7 / +87.9 ps
   * - hold, func and func_eco, FF
     - +5.0 / +5.4 ps
     - +8.2 / +8.9 ps
   * - removal, shift, FF
     - +4.3 / +4.3 ps
     - +6.5 / +6.3 ps
   * - workload power by Liberty
     - 133.6 / 134.5 mW
     - 76.6 / 77.5 mW
   * - drop VDD / VSS, pads
     - 1.97 / 1.82% base, 2.24 / 1.82% ECO
     - 1.50 / 1.55% base, 2.18 / 1.55% ECO
   * - cells, placed (flow report)
     - 58,814 / 58,857
     - 59,279 / 59,327
   * - cell area
     - 9,451 / 9,458 um2
     - 9,489 / 9,497 um2
   * - ECO cells changed
     - 43 added, 268 resized, 615 moved, 1.55%
     - 48 added, 271 resized, 612 moved, 1.54%
   * - global route overflow, router markers
     - 2 tracks, 0
     - 0, 0

Not run or open
---------------

- The macro pin leads and slews above are the flow's estimate at the clock tree stage. Sign-off's hold, slew and clock checks judge the routed layout, but no per-pin lead was read after routing.
- A stuck-on enable of a macro gate changes power only, so no bench run could see it. No such mutant was in the draw. The draw did hold a stuck-on enable of the transcoder's data gate, which the mutant check replaced as proved equivalent.
- The five DRC draws on the base left 109 of its 266 windows unchecked, and the ECO's GDS was checked in its default draw only.
- The point-fed drop was run on the base only. The ECO was judged with the pad model of its sign-off run.
- The SRAM figures rest on a typical-only timing view and on Liberty power with 0.65 mW added to each macro, so they are estimates.
