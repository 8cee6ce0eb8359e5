Runs
====

Each row is one run of the flow that decided something. Placement runs use ideal clocks at the slow corner with 5% derates and 28 ps of setup uncertainty, so they have no hold figure. Area is the standard-cell area without the 16 macros (4,494 um2).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - global-route overflow (tracks)
     - DRC
     - cell area (um2)
   * - :doc:`trial_synthesis`, ``CANDIDATES`` 8, 16, 32
     - 2da077e
     - synthesis
     - -80, -82, -59 (ideal wires)
     - -32,527, -20,570, -11,407
     - n/a
     - n/a
     - n/a
     - 6,802, 6,830, 6,935
   * - :doc:`trial_placement`, macro pairs by bank
     - 64ee556
     - global route
     - +67.0
     - 0
     - n/a
     - 54 (M6, over the macro rows)
     - n/a
     - not kept
   * - :doc:`trial_placement`, macro pairs by bit half
     - a6f3556
     - global route
     - +85.4
     - 0
     - n/a
     - 1 (M4)
     - n/a
     - 8,388
   * - :doc:`first_full_pass`, layout of the flow before 5725d79
     - 6479670 (RTL)
     - GDS, whole sign-off run
     - +120 (SS, routed)
     - 0
     - +6.7 func, -1.4 shift (FF)
     - n/a
     - 160 router, 11 DRC
     - 8,640
   * - :doc:`first_full_pass`, layout of the committed flow, partial run
     - 5725d79
     - GDS; routing, drc, slack, macros, placement
     - +135.9 (routed)
     - 0
     - +7.6 (all modes and corners)
     - n/a
     - 5 router, 0 DRC
     - 8,682
   * - :doc:`second_pass`, review RTL, new outline, kit macro abstract, sized grid
     - a7948d4
     - GDS, whole sign-off run, SIGNOFF PASS
     - +123.2 (SS, routed)
     - 0
     - +5.0 func, +4.3 shift (FF)
     - 2
     - 0 router, 0 DRC
     - 9,451

   * - :doc:`eco`, output bus to the south edge, ECO budgets
     - a7948d4 (base)
     - GDS, whole sign-off run of the ECO configuration, SIGNOFF PASS
     - +80.3 (SS, routed)
     - 0
     - +5.4 func_eco, +4.3 shift (FF)
     - n/a
     - 0 router, 0 DRC
     - 9,458
   * - :doc:`clean_checkout`, base, corrected limits, ``make -k signoff`` from a clean checkout
     - ea21a85
     - GDS, whole sign-off run with lock, SIGNOFF PASS
     - +123.2 (SS, routed)
     - 0
     - +5.0 func, +4.3 shift (FF)
     - 2
     - 0 router, 0 DRC
     - 9,451
   * - :doc:`clean_checkout`, ECO on that base
     - ea21a85
     - GDS, whole sign-off run with lock, SIGNOFF PASS
     - +80.3 (SS, routed)
     - 0
     - +5.4 func_eco, +4.3 shift (FF)
     - n/a
     - 0 router, 0 DRC
     - 9,458
   * - :doc:`release`, base, ``--release`` on the clean-checkout database
     - 4bdb360 (database of ea21a85)
     - release run, SIGNOFF PASS
     - +123.2 (SS, routed)
     - 0
     - +5.0 func, +4.3 shift (FF)
     - 2
     - 0 router, 0 DRC
     - 9,451
   * - :doc:`release`, ECO, ``--release`` on the clean-checkout database
     - 4bdb360 (database of ea21a85)
     - release run, SIGNOFF PASS
     - +80.3 (SS, routed)
     - 0
     - +5.4 func_eco, +4.3 shift (FF)
     - n/a
     - 0 router, 0 DRC
     - 9,458

   * - :doc:`release_1_1`, gated SRAM clocks, first layout and whole run of the base
     - e1cc025
     - GDS, whole sign-off run, all but ``record`` passed
     - +112.7 (SS, routed)
     - 0
     - +8.2 func, +6.5 shift (FF)
     - 0
     - 0 router, 0 DRC
     - 9,489
   * - :doc:`release_1_1`, first ECO on the gated base
     - e1cc025
     - stopped in the ECO's router, no pin access at a moved output buffer
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`release_1_1`, ECO with blocking wires routed again
     - c6a635a
     - GDS, whole sign-off run of the ECO configuration, all but ``record`` passed
     - +87.9 (SS, routed)
     - 0
     - +8.9 func_eco, +6.3 shift (FF)
     - n/a
     - 0 router, 0 DRC
     - 9,497
   * - :doc:`release_1_1`, base, ``make -k signoff`` from a clean checkout
     - 9ecc6bb
     - GDS, whole sign-off run with lock, SIGNOFF PASS
     - +112.7 (SS, routed)
     - 0
     - +8.2 func, +6.5 shift (FF)
     - 0
     - 0 router, 0 DRC
     - 9,489
   * - :doc:`release_1_1`, ECO on that base
     - 9ecc6bb
     - GDS, whole sign-off run with lock, SIGNOFF PASS
     - +87.9 (SS, routed)
     - 0
     - +8.9 func_eco, +6.3 shift (FF)
     - n/a
     - 0 router, 0 DRC
     - 9,497
   * - :doc:`release_1_1`, base, ``--release`` on the clean-checkout database
     - 554dd84 (database of 9ecc6bb)
     - release run, SIGNOFF PASS
     - +112.7 (SS, routed)
     - 0
     - +8.2 func, +6.5 shift (FF)
     - 0
     - 0 router, 0 DRC
     - 9,489
   * - :doc:`release_1_1`, ECO, ``--release`` on the clean-checkout database
     - 554dd84 (database of 9ecc6bb)
     - release run, SIGNOFF PASS
     - +87.9 (SS, routed)
     - 0
     - +8.9 func_eco, +6.3 shift (FF)
     - n/a
     - 0 router, 0 DRC
     - 9,497
   * - :doc:`release_1_2`, spare cells, first layout (north macro row on the root's output, leads -0.4 to 8.8 ps at FF)
     - 3e87f0c
     - GDS, flow only
     - +123.3 (flow, routed)
     - 0
     - +4.3 (flow, FF)
     - 0
     - not judged
     - n/a
   * - :doc:`release_1_2`, base with the macro clock tap search, partial run
     - b3335f4
     - GDS; ``slack`` and ``electrical``
     - +150.8 (SS, routed)
     - 0
     - +4.6 func and shift (FF)
     - 0
     - n/a
     - 9,555
   * - :doc:`release_1_2`, rehearsal of a metal-only change on the ECO, ``frozen``, ``routing`` and ``drc``
     - f49907d (ECO database of 830c041)
     - GDS; base layers, ports, pins and outline unchanged
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 router, 0 DRC
     - 9,561
   * - :doc:`release_1_2`, base, ``make -k signoff`` from a clean checkout
     - 830c041
     - GDS, whole sign-off run with lock, SIGNOFF PASS
     - +150.8 (SS, routed)
     - 0
     - +4.6 func, +10.2 shift removal (FF)
     - 0
     - 0 router, 0 DRC
     - 9,555
   * - :doc:`release_1_2`, ECO on that base
     - 830c041
     - GDS, whole sign-off run with lock, SIGNOFF PASS
     - +86.9 (SS, routed)
     - 0
     - +4.6 func_eco, +10.2 shift removal (FF)
     - n/a
     - 0 router, 0 DRC
     - 9,561
   * - :doc:`release_1_2`, base, ``--release`` on the clean-checkout database
     - 2492351 (database of 830c041)
     - release run, SIGNOFF PASS
     - +150.8 (SS, routed)
     - 0
     - +4.6 func, +10.2 shift removal (FF)
     - 0
     - 0 router, 0 DRC
     - 9,555
   * - :doc:`release_1_2`, ECO, ``--release`` on the clean-checkout database
     - 2492351 (database of 830c041)
     - release run, SIGNOFF PASS
     - +86.9 (SS, routed)
     - 0
     - +4.6 func_eco, +10.2 shift removal (FF)
     - n/a
     - 0 router, 0 DRC
     - 9,561

   * - :doc:`release_1_3`, first sign-off run of the metal-only change on the ECO (crossing entry of release 1.2, bench patch missing)
     - 1b41205
     - sign-off, FAIL (crossings, bench), stopped before the end
     - +87.6 (SS, routed)
     - 0
     - +4.6 (FF)
     - n/a (19 nets routed again)
     - 0 router
     - 9,561
   * - :doc:`release_1_3`, crossing entry of the catch as a synchroniser, then as a reset, then as other (``--only crossings``)
     - bc533ef (trial configurations)
     - crossings: FAIL, FAIL, PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`release_1_3`, base, ``make -k signoff`` from a clean checkout (DEF of release 1.2 byte for byte)
     - 8389af4
     - signed off, SIGNOFF PASS
     - +150.8 (SS, routed)
     - 0
     - +4.6 func and shift, +10.2 shift removal (FF)
     - 0
     - 0 router, 0 DRC
     - 9,555
   * - :doc:`release_1_3`, ECO 1.2 on that base (DEF of release 1.2 byte for byte)
     - 8389af4
     - signed off, SIGNOFF PASS
     - +86.9 (SS, routed)
     - 0
     - +4.6 func_eco and shift (FF)
     - n/a
     - 0 router, 0 DRC
     - 9,561
   * - :doc:`release_1_3`, ECO 1.3, metal-only change on ECO 1.2
     - 8389af4
     - signed off, SIGNOFF PASS
     - +87.6 (SS, routed)
     - 0
     - +4.6 func_eco and shift (FF)
     - n/a (19 nets routed again)
     - 0 router, 0 DRC in 178 windows (default and six seeds)
     - 9,561
   * - :doc:`release_1_3`, ECO 1.3, ``--release`` on the clean-checkout database
     - 657c3ab (database of 8389af4)
     - release run, SIGNOFF PASS
     - +87.6 (SS, routed)
     - 0
     - +4.6 func_eco and shift (FF)
     - n/a
     - 0 router, 0 DRC
     - 9,561
   * - :doc:`release_2_0`, trial synthesis at 748 ps
     - 36c6922
     - synthesis
     - -21 (layout estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,607
   * - :doc:`release_2_0`, first layout at 748 ps, no hold margin
     - 3d40baf
     - signed off but for ``record``; reset fan-out check failed (chain 7 ended behind a cleared stage)
     - +73.1 placed, +64.7 (SS, sign-off)
     - 0
     - +6.1 func_fast, +5.6 shift (FF)
     - 3 (M4 1, M6 2)
     - 0 router, 0 DRC
     - 9,688
   * - :doc:`release_2_0`, ECO stage with a 10 ps hold margin, on a copy
     - uncommitted state before b824272, margin 10 ps
     - routed, not signed off
     - +56.8 (SS, flow)
     - 0
     - +10.7 func_fast (FF, flow)
     - n/a (4,877 nets routed again)
     - 0 router
     - not kept
   * - :doc:`release_2_0`, second layout, ``make -k signoff`` from a clean checkout (stopped by a machine shutdown in the fourth sign-off run)
     - e198e70
     - SIGNOFF PASS; drop fed at one point per bump 3.42% / 3.22%, over the limit
     - +43.3 (SS, routed)
     - 0
     - +9.3 func_fast, +0.5 shift removal (FF)
     - 3 (M4 1, M6 2)
     - 0 router, 0 DRC in 91 windows (default and seed 1)
     - 9,579
   * - :doc:`release_2_0`, third layout (row-end risers, 20 ps removal margin), ``make -k signoff`` from a clean checkout
     - a11bca8
     - signed off, SIGNOFF PASS; drop 2.03% / 1.61% with pads, 2.41% / 2.13% fed at one point per bump
     - +76.8 placed, +63.0 (SS, routed)
     - 0
     - +9.2 func_fast and shift, +18.6 shift removal (FF)
     - 3 (M3 1, M6 2)
     - 0 router, 0 DRC in 159 windows (default and seeds 1 to 4)
     - 9,626
   * - :doc:`release_2_1`, first layouts of one RTL (search windows, catch in the base, ``scan_en`` timed in shift), partial sign-off
     - 16965be (RTL and constraints)
     - GDS; crossings, electrical, slack and frozen
     - base +142.6, ECO +47.2, grade +78.0 (SS, flow)
     - 0
     - +8.0, +8.0, +10.1 (FF, flow)
     - not read
     - 0 router; ``electrical`` fails on the ``scan_en`` port (all three) and the grade's reset bypass slew
     - not kept
   * - :doc:`release_2_1`, ``make -k signoff`` from a clean checkout
     - cb3e189
     - SIGNOFF OPEN on all three (bench runs over the command's twelve); every other check passed
     - base +147.0, ECO +69.0, grade +83.4 (SS, routed)
     - 0
     - base +8.3 and +2.5 removal, ECO +8.3, grade +8.9 (FF)
     - base 0, grade 3
     - 0 router, 0 DRC in 91, 91 and 92 windows (default and seed 1)
     - base 9,582, ECO 9,593, grade 9,771

   * - :doc:`release_2_2`, ``make -k signoff SIGNOFF_FLAGS=--release`` from a clean checkout (twelve bench runs, same layouts)
     - d3a35b2
     - SIGNOFF PASS on all three under the release bars; drop fed at one point per bump base 1.94 / 2.08%, ECO 2.80 / 2.08%
     - base +147.0, ECO +69.0, grade +83.4 (SS, routed)
     - 0
     - base +8.3 and +2.5 removal, ECO +8.3, grade +8.9 (FF)
     - base 0, grade 3 (not read again; DEFs equal to release 2.1's)
     - 0 router, 0 DRC in the default draw of 54 windows
     - base 9,582, ECO 9,593, grade 9,771

``signoff.csv`` beside this table holds the figures of the clean-checkout run of release 2.1 (commit cb3e189: ``demapper_fast``, base and ECO), written by ``signoff run --record``. Later runs are compared with it; the release run of release 2.2 matched every figure to within rounding in the last printed digit.
