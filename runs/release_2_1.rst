Release 2.1: search windows, the base's line reset status and scan enable timing
================================================================================

Release 2.1 corrects three faults in one change of RTL and constraints, and lays out every revision again: the base, the ECO revision (the timing ECO on the new base) and the speed grade at 748 ps. Release 1.3, the metal-only form of the ECO revision, is no longer built, because the RTL of every revision now carries its change. Its scripts and patches stay in ``eco/status/``, ``scripts/status_*.tcl``, ``tests/cases/status_*`` and ``tools/status*.mk``, outside the build and CI, and run as they stand at commit f117643.

Faults and fixes
----------------

Search windows. The frame lock compared each word with the search group a cycle before it tested the result, and it counted only tested words. The first valid word after a line reset was never tested (the window then holds one word) and so never counted, and group 0 ran to valid word 5,141. When a group advanced, the next word had already been compared with the old group, and it was dropped as stale, so every later window began a word late. The locked bench run ``search_groups`` completes every copy of the marker with the first word of a search window. On the release 2.0 RTL it failed::

    ERROR 14686000: lock times fit no group size from 8 to 32 with search windows of 5,140 valid words
    BENCH FAIL 2 errors

The group register now follows compared words (fe11d11). The first word after a reset is counted, a group advances when its 5,140th word is compared, and a match takes back the advance made for the word behind it. While locked, every word but the marker word is compared with group 0, so the word after a lock loss is compared with the group that the new search tests first. The same run then passes::

    note: lock times fit groups of 32 offsets, last frame lock in frame 5
    BENCH PASS

Line reset status of the base. The base still had the ring node of release 1.2, whose line reset synchronizer can miss a reset shorter than two ``ring_clk`` periods and whose handshake is cleared by the reset. ``rtl/`` now holds the catch and the handshake of release 1.3, so the base and the speed grade behave as ECO 1.3 did. The bench run ``line_reset_short``, which fails on the release 1.2 RTL (release 1.3 record), passes on the base.

Scan enable timing. ``scan_en`` was held by case analysis in every mode (low in the functional modes, high in shift), so no path from it was timed and its budget was never applied. In ``shift`` it is now a timed input, with 30% of the 10 ns period counted from ``line_clk``, to every scan enable and clock gate test enable, and the capture paths through the scan multiplexers are timed beside the shift paths. Its paths into the ring domain are timed with the two clocks in phase. The timing views are written without the case analysis on ``scan_en``, so each Liberty view holds its setup and hold arcs on both clocks, which the views check now requires.

Sources and sign-off. The locked bench gains ``search_groups``, and every configuration's bench also takes the release 1.3 patches (``line_reset_short`` and the snapshot assertion), applied to a copy by ``make src`` (base and ECO) and ``make fast-src`` (speed grade). That makes thirteen runs. The sign-off command takes at most twelve, so its ``design`` check fails on that count alone in every configuration. ``signoff/pending`` holds the row with its reason, and every configuration ends at SIGNOFF OPEN, not PASS. All thirteen runs pass in the ``bench``, ``gatesim`` and ``mutants`` checks.

First layouts
-------------

The first layouts of the change were judged by partial sign-off runs (``--only`` with crossings, frozen, sdc, constrained, exceptions, slack, clocks and electrical) before any whole run.

.. list-table::
   :header-rows: 1

   * - revision
     - setup (flow, SS)
     - hold (flow, FF)
     - what sign-off found
   * - base
     - +157.7 placed, +142.6 routed
     - +8.0
     - ``unlisted/shift``: ``line_rst_n`` to ``u_ring_node.line_reset_caught``; ``port_buffers``: ``scan_en``
   * - ECO (74 added, 509 resized, 624 moved, 1.99% of 60,588 cells)
     - +47.2 routed
     - +8.0
     - the same two
   * - speed grade
     - +78.3 placed, +78.0 routed
     - +10.1
     - the same two, and slew at ``u_line_reset.u_bypass/B1`` (0.3445 ns at SS, at most 0.32)

Slack passed in every mode and corner on all three (45 of 45 items), and ``frozen`` passed on the ECO and the speed grade.

The crossing search now reaches ``shift``, where ``test_mode`` takes ``line_rst_n`` past the reset synchronizer to the catch's set pin. Each configuration lists it as a shift-only entry (scheme other), as the tester holds the pin high. ``scan_en`` switches in shift, so its port needs a buffer, and placement's repair had left the port on two repeaters and a macro clock gate. The slew miss is on the inverter of ``test_mode`` that feeds both reset bypass cells. The flow's timing gives no slew to a net that case analysis holds constant, so its repair never saw it. A probe on the routed speed grade read::

    with case analysis     u_line_reset.u_bypass/B1 slew  57.8 ps
    without                u_line_reset.u_bypass/B1 slew 338.3 ps (limit 320)

After detailed placement one buffer now takes every load of the ``scan_en`` port, and slew and load are repaired with ``test_mode`` and ``scan_en`` free, with 10% of margin (on the base: the port buffer for 3 loads, 5 buffers in 2 nets, 1 cell resized). The speed grade's post-route stage counts slew and load faults the same way and repairs them. On these second layouts ``electrical`` and ``slack`` passed on the ECO and the speed grade.

A review of the change (R46 in the design review) asked for the budget of ``scan_en`` on both clocks, since the tester drives them with no fixed phase. These forms were tried on the routed layouts:

.. list-table::
   :header-rows: 1

   * - form
     - result
   * - budget on both clocks, false paths through ``scan_en`` between the clocks (be403ae)
     - base: ``constrained`` fails in shift, "line_clk to ring_clk: no bound on the paths to u_ring_node.acknowledge_seen$_SDFF_PP0_/SE ... and 393 more", and 12,311 the other way
   * - budget on both clocks, those paths bounded to 9,700 ps with no hold check (6186ca7)
     - speed grade (first clean-checkout run, stopped): ``constrained`` passes, ``exceptions`` fails, "4 of 26 exceptions match no path in any mode", though ``find_timing_paths -from line_clk -through scan_en -to ring_clk`` finds them in a probe of the routed base
   * - budget on both clocks, no exception (probe only)
     - hold from the ``ring_clk`` budget fails at FF by 6.5 ps at ``u_deskew.g_instance[1].write_word[42]/SE``, because the ring clock arrives earlier
   * - budget on ``line_clk`` only (16965be, kept in cb3e189)
     - ``sdc``, ``constrained`` and ``exceptions`` pass on all three configurations; into the ring domain the worst hold at FF is +114.4 ps (``u_ring_node.in_header/SE``, probe of the routed base)

The last form is kept. The integration notes give the chip the in-phase assumption and its margin.

Clean-checkout run
------------------

``make -k signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=13`` ran on a fresh clone of commit cb3e189 with ``build/`` empty and the lock folder beside it, from 04:46 to 08:03, and exited 0. It built the speed grade, the base and the ECO, ran the sign-off command on each, and then the project's scripts. The three DEFs have the same SHA-256 sums as those built in the working folder of this change (base ``b01ecd81...``, ECO ``fd5cc4cd...``, speed grade ``62c76f82...``), so the layout repeated across folders this time.

::

    SIGNOFF OPEN demapper_fast (not signed off): 28 passed; open: design; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN demapper (not signed off): 27 passed; open: design; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN demapper_eco (not signed off): 28 passed; open: design; not applicable: antenna, rebuilt, levels, faults, record
            fail bench/runs: 13 runs (at most 12) [open: tool: the command takes at most twelve bench runs, ...]

.. list-table:: Sign-off figures, release 2.0 and 2.1 (SS for setup, FF for hold)
   :header-rows: 1

   * - figure
     - base 2.0 / 2.1
     - ECO 2.0 (1.3) / 2.1
     - speed grade 2.0 / 2.1
   * - setup slack
     - +150.8 / +147.0 ps
     - +87.6 / +69.0 ps
     - +63.0 / +83.4 ps (+88.6 in ``func_fast``)
   * - hold slack, functional mode
     - +4.6 / +8.3 ps
     - +4.6 / +8.3 ps
     - +9.2 / +8.9 ps
   * - removal in shift
     - +10.2 / +2.5 ps
     - not listed / +4.3 ps
     - +18.6 / +25.7 ps
   * - latest ``pcs_*`` output from the mean arrival
     - 207.2 / 227.9 ps
     - 304.1 / 322.0 ps
     - 174.0 / 172.0 ps
   * - port register offset (SS)
     - 4.8 / 8.5 ps
     - 6.7 / 8.3 ps
     - 4.4 / 7.4 ps
   * - cells synthesized / placed
     - 50,532 / 60,532 and 50,748 / 60,879
     - 60,566 / 60,946 placed (67 added, 507 resized, 621 moved against the base, 1.96%)
     - 50,873 / 61,331 and 51,118 / 63,153
   * - SLVT share
     - 0.6 / 0.8%
     - 1.1 / 1.6%
     - 1.3 / 2.1%
   * - drop with pads, VDD / VSS
     - 1.41 / 1.35% and 1.59 / 1.70%
     - 2.25 / 1.35% and 2.61 / 1.70%
     - 2.03 / 1.61% and 2.08 / 1.42%
   * - sign-off power (drop case)
     - 86.2 / 86.2 mW
     - 87.1 / 87.1 mW
     - 96.5 / 97.7 mW
   * - bench time
     - 40.7 s (13 runs)
     - 33.8 s
     - 36.2 s (12 runs) / 30.0 s (13 runs)

The speed grade's worst setup path in ``shift`` is the line reset's bound into the catch's set pin (3,748 ps, ``line_rst_n`` to ``u_ring_node.line_reset_caught``), and in ``func_fast`` the GMP stage's registers as before. The base's removal margin at the line reset synchronizer in ``shift`` fell from +10.2 to +2.5 ps at FF: its layout flow pads that check to 10 ps on the placement's estimate, as before, and the routed wires took the rest. The speed grade pads it to 20 ps and keeps +25.7 ps. Hold at FF is +8.3 ps on the base, on a scan input in the transcoder.

Every one of the project's scripts passed (``make -k`` exited 0): scan shift through all eight chains of the base and the speed grade, four-state simulation after reset with the handshake check, port registers and SLVT share, reset fan-out with the catch and its bad cases, the ECO pin check, the spare cases and spare reach, macro clock pins, hold buffers, the views of both revisions and of the speed grade with the `scan_en` arcs, the speed grade's constraint, pin and floorplan checks, and its drop fed at one point per bump. Each was seen to fail on its bad input in the same run, except the SLVT line of the port register script and the point-fed drop, which reads the sign-off command's own analysis.

DRC. The default draw of each run and one more draw (``--seed 1``) of each revision, made on the working folder's GDS of the same layout, found no marker. Counted by ``scripts/drc_windows.py``: base 91 of 266 windows (88 of the 207 with logic), ECO 91 (88 of 210), speed grade 92 (89 of 208). So 175, 175 and 174 windows were never checked, 119, 122 and 119 of them with logic.

What failed or was not checked
------------------------------

- Every configuration ends at SIGNOFF OPEN on the bench's thirteen runs against the command's twelve, so no release run was made and the release is not signed off.
- ``scan_en`` keeps one budget, on ``line_clk``. Its budget on both clocks was refused by the ``constrained`` check with false paths and by the ``exceptions`` check with bounds, and the cause of the second was not found.
- Thin hold: +2.5 ps of removal at the base's line reset synchronizer in shift, +4.3 ps on the ECO, +8.3 ps and +8.9 ps of hold inside the blocks (FF).
- DRC: 175, 175 and 174 of the 266 windows were never checked. The extra seed draws ran on the working folder's GDS of the same layout, not on the clean clone's.
- The drop fed at one point per bump was run on the speed grade only (VDD 2.37%, VSS 2.15%). The ECO's drop with pads rose to 2.61% on VDD at an output buffer in the bottom row.
- The base's bench took 40.7 s, over the 40 s aimed at.
- The latest ``pcs_*`` arrivals come from a timing probe on the sign-off command's own extraction and constraints, not from a sign-off item.
