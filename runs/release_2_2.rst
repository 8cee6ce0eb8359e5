Release 2.2: a bench of twelve runs, signed off
================================================

Release 2.2 changes no RTL, constraints, flow script or layout. It takes the locked testbench in which the run ``lock_worst`` checks the search windows of the frame lock: every copy of the marker is completed by the first word of a search window, and the frame and multiframe lock times must fit one group size. The separate run ``search_groups`` that release 2.1 had is gone from the locked testbench, so it is gone from ``design.json`` too. With the release 1.3 run ``line_reset_short``, every configuration's bench has twelve runs, the most that the sign-off command takes, and the ``bench/runs`` row is gone from ``signoff/pending``, which is now empty. ``make signoff`` also runs the drop of the base and the ECO revision with each bump fed at one point (``make ir-points``, ``make eco-ir-points``), as it did for the speed grade.

.. image:: img/routed_release_2_1_base.png
   :width: 60%

The layouts are those of release 2.1 (the picture of its routed base stands for them): the three DEFs built here have the SHA-256 sums of release 2.1's.

Partial runs before the whole run
---------------------------------

With the new testbench copied in, ``search_groups`` taken out and the row dropped, ``signoff run CONFIG --only design,bench -j 4`` (three runs side by side, each with its own ``--out``) on the base, ECO and speed grade configurations gave ``design`` 14 of 14 (``bench/runs``: "12 runs (at most 12)") and ``bench`` 16 of 16 on each, with the bench figures equal to ``runs/signoff.csv``.

Release run from a clean checkout
---------------------------------

``make -k signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=13`` ran on a fresh clone of commit d3a35b2 with ``build/`` empty and the lock folder beside it, from 16:41 to 18:31 (UTC), and exited 0. It built the speed grade, the base and the ECO, ran the sign-off command with the release bars on each, and then the project's scripts. Under the release bars an open item fails, and each figure is compared with ``runs/signoff.csv``, which holds the figures of release 2.1's clean-checkout run of commit cb3e189. The DEFs have the same SHA-256 sums as release 2.1's (base ``b01ecd81...``, ECO ``fd5cc4cd...``, speed grade ``62c76f82...``), so the layout repeated on this machine.

::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS demapper_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS demapper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 295 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS demapper_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each ``design`` check read ``bench/runs``: "12 runs (at most 12)". Every recorded figure equals release 2.1's, three of them to within rounding in the last digit (base workload power 75.765 against 75.766 mW, ECO change 1.9608 against 1.9607%, ECO wire length 512,335 um printed as 5.1233e+05 against 5.1234e+05). The worst slacks::

    base   setup/func/SS          +0.14699 ns  u_ring_node.bad_event[0] to u_ring_node.badhdr_count[29]/D
           hold/func/FF           +0.008322 ns u_transcoder0.out_blocks[145] to out_blocks[193]/SI
           removal/shift/FF       +0.002497 ns line_rst_n to u_line_reset.stage2/RESETN
    ECO    output_setup/func_eco/SS +0.068951 ns u_lane_distributor.first_held_lane[1] to pcs_lane[1]
           hold/func_eco/FF       +0.00833 ns  (the base's path)
           removal/shift/FF       +0.004342 ns line_rst_n to u_line_reset.stage2/RESETN
    grade  setup/func_fast/SS     +0.088559 ns g_instance[1].u_frame_lock.shift[1] to out_word[125]/D
           setup/shift/SS         +0.083357 ns (the line reset's bound into the catch)
           hold/func_fast/FF      +0.008931 ns u_deskew.out_word[169] to u_overhead_gmp.s1_word[169]/D

.. list-table:: Figures of the release run (SS for setup, FF for hold, TT for power and drop)
   :header-rows: 1

   * - figure
     - base
     - ECO
     - speed grade
   * - setup slack
     - +147.0 ps
     - +69.0 ps
     - +83.4 ps (+88.6 in ``func_fast``)
   * - hold slack, functional mode
     - +8.3 ps
     - +8.3 ps
     - +8.9 ps
   * - removal in shift
     - +2.5 ps
     - +4.3 ps
     - +25.7 ps
   * - sign-off power (drop case) and workload power
     - 86.2 and 75.8 mW
     - 87.1 and 76.7 mW
     - 97.7 and 96.1 mW
   * - drop with pads, VDD / VSS
     - 1.59 / 1.70%
     - 2.61 / 1.70%
     - 2.08 / 1.42%
   * - drop fed at one point per bump, VDD / VSS
     - 1.94 / 2.08%
     - 2.80 / 2.08%
     - 2.37 / 2.15%
   * - bench runs and RTL simulation time (``rtl_simulation_s``)
     - 12 runs, 19.1 s
     - 12 runs, 26.8 s
     - 12 runs, 17.6 s
   * - coverage, mutants
     - 99.5% lines, 98.3% branches; 30 of 30, 20 of 20
     - the same
     - the same
   * - DRC
     - 0 markers in the default draw
     - 0
     - 0

The base and the ECO revision run the same bench on the same RTL. Their simulation times differ by 7.7 s, because the figure is wall time with the other checks of the run sharing the machine. In release 2.1 the bench took 40.7 s (base) and 30.0 s (speed grade) with thirteen runs.

The drop with each bump fed at one point, on the M9 strap of its rail nearest the bump's centre, now runs for every revision in ``make signoff``::

    base   drop/VDD 1.9391 % (at most 3), 13.6 mV at hold7399 (1.377, 45.63)
           drop/VSS 2.0806 % (at most 3), 14.6 mV at clkbuf_leaf_1_u_deskew__2385_ (23.22, 105.84)
    ECO    drop/VDD 2.8011 % (at most 3), 19.6 mV at output2107 (117.855, 1.35)
           drop/VSS 2.0814 % (at most 3), 14.6 mV at clkbuf_leaf_1_u_deskew__2385_ (23.22, 105.84)
    grade  drop/VDD 2.3711 % (at most 3), 16.6 mV at clkbuf_leaf_0_g_instance_3__u_frame_lock__0494_ (1.62, 28.35)
           drop/VSS 2.1534 % (at most 3), 15.1 mV at clkbuf_5_8__f_line_clk (74.331, 95.04)

The ECO's VDD drop, fed so, leaves 0.20 points of the 3% limit, at the output buffer in the bottom row, south of the first row of bumps, that also gives its largest drop with pads. The specification's power section and the integration notes now give these figures in place of the base's figures of release 1.2 (1.74% and 1.98%).

Every one of the project's scripts passed (``make -k`` exited 0), and each was seen to fail on its bad input in the same run, except the SLVT line of the port register script and the point-fed drops, which read the sign-off command's own analysis.

The timing views of the three revisions, each corner written in a session of its own by ``make views`` and ``make fast-views`` in this run, were read for the clock-to-output of a few ports (first entry of the ``cell_rise`` table, smallest slew and load). The fast view is the quickest of the three in each, so it does not carry slow delays::

    view          port               fast      typical   slow (ps)
    base          pcs_block[527]     212.43    267.00    362.43
    base          ring_out_data[0]   154.45    199.44    277.19
    ECO           pcs_lane[1]        293.88    370.57    505.45
    speed grade   pcs_block[527]     196.44    245.92    332.42
    speed grade   scan_out[0]        190.98    235.96    313.43

This was a reading of the built files, not a check of the project's.

CI (``.ci/run`` with an empty ``HOME`` and ``CI_JOBS=4``) on a fresh clone of commit d3a35b2, beside the start of the run above: 8 passed, 0 failed, in 677 s.

The same command ran again on a fresh clone of commit 9924934, which changes only documents after d3a35b2, from 18:56 to 20:44 (UTC), and exited 0: SIGNOFF PASS on the speed grade (30), the base (29) and the ECO (30) under the release bars, the same DEF sums, every sign-off figure equal to the first run's but the simulation times (15.2 s grade, 16.7 s base, 18.6 s ECO), the same point-fed drops, and every project script passed. CI on a fresh clone of 9924934 (empty ``HOME``, ``CI_JOBS=4``): 8 passed, 0 failed, in 582 s.

What failed or was not checked
------------------------------

- Nothing failed.
- DRC: each run's default draw checked its 54 windows with no marker. No further draw was made on these GDS files. The draws of release 2.1 (default and ``--seed 1``, 91, 91 and 92 of 266 windows) were made on DEFs with the same sums, so 175, 175 and 174 windows remain unchecked.
- The weaknesses of release 2.1 stand unchanged, as the README lists them: ``scan_en`` budgeted from ``line_clk`` alone, thin hold and removal margins, the catch outside scan, the spare ties and reach, the macro clock pin lead, and the base and ECO flows counting no constant-net slew faults after routing.
