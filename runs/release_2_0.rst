Release 2.0: speed grade at 1.336 GHz
=====================================

Release 2.0 lays out the revision that the chip carries anew on all layers with ``line_clk`` at 748 ps: the RTL of release 1.3 (the released sources with the patches in ``eco/status``), the pins and port budgets of the ECO revision, the same outline and 16 macros. It has its own patched copy under ``build/fast/src``, its own constraints (``fast/constraints``), synthesis, layout (``flow/fast.mk`` and ``flow/fast/``) and sign-off configuration (``signoff/demapper_fast.toml``), which includes the specification's limits of the grade alone. The base, ECO 1.2 and ECO 1.3 are built as before from the same checkout.

.. image:: img/output_bank_release_2_0.png
   :width: 70%

The picture (``make fast-bank-picture`` on the released layout) shows the routed grade with the 1,730 cells of the output bank in yellow: the 570 output registers, the inverter behind each, the 570 buffers that drive the ``pcs_*`` pins and 20 buffers that the flow's repair added to the bank's group. They stand in the exclusive region from the south macro row's halo (x = 117.6 um) to the east end of the core, south of the first row of supply bumps (y = 9.4 um).

The grade met every target of its limits at the first layout. Three layouts were built and signed off in whole runs. The first (commits 36c6922 and 3d40baf) failed the project's reset fan-out check, which changed the scan stitching, and its hold margins were thin. The second (commit e198e70, a clean-checkout run) passed sign-off, but fed at one point per bump its drop went over 3%, and its scan shift removal margin was +0.5 ps. The third (commit a11bca8) adds an M7 riser at each end of the macro rows and a larger removal margin, and is the one released. ``make -k signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=13`` on a fresh clone of commit a11bca8, with ``build/`` empty and the lock folder beside it, built it and the three released revisions and gave SIGNOFF PASS for all four configurations (the grade 29 checks, the base 28, ECO 1.2 29, ECO 1.3 29). The base and both ECO DEFs have the SHA-256 sums of the release 1.3 databases (60875292921f..., 1ee82ab3d808... and 03e2ec343836...), and their rows of ``runs/signoff.csv`` came out unchanged. Every one of the project's own scripts passed, and each bad case failed. The run took 4 hours 1 minute, with 13 sign-off threads and the flow's 8. ``signoff run signoff/demapper_fast.toml --release -j 13`` from a clean checkout of commit e0a4acb, which carries the renewed ``runs/signoff.csv``, on the clean run's databases and with the lock beside it, gave SIGNOFF PASS (30 checks, ``record`` 22 of 22) in 40 minutes.

Trial synthesis
---------------

The patched RTL was synthesized at 748 ps with the same script, libraries and settings as the base (``make fast-synth``). The tool's layout estimate put the worst path 21 ps over the clock (2.9%), from ``u_lane_distributor.first_held_block`` through its inverter to ``pcs_block``, which the estimate charges with a long wire to the pin. A run at high effort built the same netlist byte for byte, since the tool kept its medium build, so the grade synthesizes at the tool's default effort.

.. list-table:: Trial synthesis at 748 ps against release 1.3 at 931 ps (``units.txt``)
   :header-rows: 1

   * - unit
     - cells, 931 ps
     - cells, 748 ps
     - area um2, 931 ps
     - area um2, 748 ps
     - SLVT cells, 748 ps
   * - frame lock (each of 4)
     - 3,704
     - 3,756
     - 462.0
     - 465.8
     - 154
   * - deskew
     - 3,870
     - 3,870
     - 4,995.3
     - 4,998.2
     - 71
   * - overhead and GMP
     - 3,015
     - 3,075
     - 485.1
     - 489.9
     - 126
   * - compactor
     - 3,223
     - 3,205
     - 514.6
     - 515.9
     - 71
   * - gearbox
     - 10,651
     - 10,659
     - 1,594.1
     - 1,625.5
     - 197
   * - transcoders (2)
     - 1,717
     - 1,733
     - 254.1
     - 255.8
     - 47
   * - lane distributor
     - 10,984
     - 10,976
     - 1,948.0
     - 1,962.0
     - 680
   * - ring node, synchronizers, glue
     - 2,351
     - 2,347
     - 390.2
     - 390.5
     - 75
   * - total
     - 50,627
     - 50,889
     - 12,029.6
     - 12,101.1
     - 1,883 (3.7%)

The grade takes 71.5 um2 more than release 1.3, a fifth of the about 380 um2 that the placement check's band leaves in the outline, mostly in the gearbox and the lane distributor. Synthesis put SLVT cells on 3.7% of the cells (1,883). The placed netlist has 1,698, the 1,140 port buffers that the flow adds among them, and the power recovery at global route takes cells with slack back to LVT, so the routed grade has 747 (1.3%).

Trial placement
---------------

The first layout (commits 36c6922 and 3d40baf) placed the netlist on the designed floorplan: the release 1.2 macro rows, west strip and spare clusters, the pins of ``fast/pins.txt`` (1,144 signal pins copied by name and shape from the routed ECO 1.3 database by ``scripts/pin_list.py``) and the output bank. The bank holds the 570 output registers, their 570 inverters from synthesis, and the 570 port buffers that the flow adds, which join it after global placement.

.. list-table:: First layout, stage by stage (flow reports, SS unless named)
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS (FF)
     - other figures
   * - placed, ideal clocks, 5% derate, 28 ps uncertainty
     - +73.1 ps (``u_ring_node`` error counter), 1 end point within 75 ps, none failing
     - n/a
     - placement check: netlist and spares 49.0% of the free rows, 51.1% placed; all other lines pass
   * - global route of the placement
     - +68.2 ps
     - n/a
     - 3 tracks of overflow (M4 1, M6 2), 582,478 um; tightest gcell (26.2, 47.9) um at 103%, west of the north-west macro
   * - clock tree and repair
     - +47.8 ps
     - +5.7 ps
     - insertion 255 to 265 ps, skew 9.4 ps; port registers 3.9 ps from the mean arrival; SRAM clock pins lead by 43 to 62 ps (FF)
   * - routed, extracted
     - +59.2 ps
     - +6.5 ps
     - 0 router violations, 0 antenna violations
   * - sign-off (whole run)
     - +64.7 ps
     - +6.1 ps func_fast, +5.6 ps shift
     - 29 checks passed; ``record`` failed for want of a row of the grade in ``runs/signoff.csv``

No end point was above 720 ps at the placement, so no unit needed a change of cell, size or place beyond the flow's own repair, and no RTL change was made. The worst placed paths were the ring node's saturating error counters and ``frame_lock``'s shift select, not the GMP carry chain that was feared. The congestion map at global route shows no hot spot at the east end of the south macro row, where the nets of the slots south of the row pass. The routed setup slack at the ``pcs_*`` pins was at least 200 ps at FF, where the port budget binds least, and the sign-off ``slack`` check passed every port.

The drop could not be judged on the first placement. The sign-off command's ``power`` and ``ir`` checks extract the routed wires first, and on the placed DEF they stopped with "extraction found no routed net". The first routed layout, four minutes later in the same flow and with the same placement, stands in: VDD 2.16% at a hold buffer on the west edge (1.3, 111.5 um) and VSS 1.76% at a deskew register south of the south-west macro (23.4, 11.9 um), with 97.1 mW. Neither worst point lies in the output bank.

The sign-off run of the first layout was clean but for ``record``. The project's reset fan-out check then failed on it: scan stitching had put ``u_ring_reset.retime1``, the first plain flop behind the ring reset synchronizer's cleared stages, at the end of chain 7, so that its output also drove ``scan_out[7]``. The stitching keeps the synchronizer stages behind a clock crossing off the ends of the chains, but not the flops behind a cleared stage. It now keeps both off (``flow/scan_stitch.tcl``, commit b824272). The base's chains end elsewhere, and its DEF rebuilt byte for byte with the change.

Hold margin and the ECO stage
-----------------------------

The first layout met hold by 6.1 ps in ``func_fast`` and 5.6 ps in ``shift`` at FF. A block's hold reads 4 to 6 ps worse in flat timing at the top than alone, so the grade's repair after the tree and at global route keeps 10 ps (``HOLD_SLACK_MARGIN``). That cost 2,505 and 931 hold buffers in the two repairs, against 2,717 and 1,085 in the first layout, and left 9.7 ps at FF on the extracted routed layout.

The flow ends with a timing ECO on the routed database (``flow/fast/eco.tcl``, stage ``5_4_eco``). It extracts the routed layout, reads the functional constraints and mends what misses: hold buffers below the stage's margin and sizing on failing setup paths, with the clock tree and the macros held. The changed cells are legalized with all others locked, the nets on them, and those whose M1 to M3 wires cross them, are routed again with every other net held as a special net, and the layout is extracted and reported again. It was tried once on a copy of the layout with a margin of 10 ps: the repair found 12 functional end points under the margin, but it padded 1,091 scan inputs on the way (their hold checks stay in the functional timing) and resized 237 cells. 4,877 nets were routed again, and the router ended with 0 violations and hold at +10.7 ps. A thousand buffers after routing for a dozen end points is not worth it, so the stage's margin is zero: it mends only what fails, and on this layout it changed nothing.

The second layout
-----------------

The second layout (commit b824272 for the flow, e198e70 for the build) keeps the floorplan and differs in the scan stitching and the hold margin. ``make -k signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=13`` on a fresh clone of commit e198e70, with ``build/`` empty and the lock folder beside it, built it and the three released revisions and gave SIGNOFF PASS for the grade (29 checks), the base (28) and ECO 1.2 (29), with the base and ECO DEFs byte for byte those of their releases. The machine was shut down while the run signed off ECO 1.3, so that run and the project's scripts after it did not finish, and its ``runs/signoff.csv`` was not kept. The build gave these figures.

.. list-table:: Second layout, stage by stage (flow reports of the clean-checkout build, SS unless named)
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS (FF)
     - other figures
   * - placed
     - +77.0 ps (``frame_lock`` match to shift select)
     - n/a
     - placement check: netlist and spares 49.1% of the free rows, 51.1% placed, all lines pass
   * - clock tree and repair
     - +37.3 ps
     - +10.0 ps
     - 2,505 hold buffers; port registers 6.1 ps from the mean arrival
   * - global route and repair
     - +32.6 ps
     - +10.1 ps
     - 3 tracks of overflow (M4 1, M6 2), 613,104 um; 931 hold buffers
   * - routed, extracted (ECO stage's own timing)
     - +40.2 ps
     - +9.7 ps
     - 0 router violations; the ECO stage changed nothing
   * - sign-off (whole run)
     - +43.3 ps at ``u_overhead_gmp.s1_residue[12]``
     - +9.3 ps func_fast (``u_compactor.s1_word[282]``), +0.5 ps shift (removal at ``u_line_reset.stage1``)
     - SIGNOFF PASS, 29 checks

From the sign-off run (check lines from its output; drop and goal lines from the items of its ``report.json``)::

  PASS  slack        45 of 45 items passed, 793 s
  PASS  electrical   13 of 13 items passed, 764 s
  PASS  frozen       4 of 4 items passed, 745 s
  PASS  drc          3 of 3 items passed, 2646 s
  PASS  ir           2 of 2 items passed, 3421 s
  drop/VDD  2.9486 % (at most 3), 20.6 mV at u_gearbox.stage1_fine[177]$_DFF_P_ (118.773, 98.01)
  drop/VSS  2.5286 % (at most 3), 17.7 mV at clkbuf_3_1__f_line_clk (24.354, 104.76)
  goals     workload_power_mw 94.629 (at most 100)
  SIGNOFF PASS demapper_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst setup paths are the GMP stage's residue and count registers and ``frame_lock``'s shift select, with the output paths at +133.6 ps (``pcs_block[221]``) and the input paths at +96.8 ps (``rx_valid[3]`` into its capture gate's enable). The ``pcs_*`` outputs take 175.4 ps of their 309 ps from the mean clock arrival. SLVT cells are 747 of 59,508, 1.3%.

Hold is +9.3 ps in ``func_fast`` at FF, but the second layout's shift removal at the line reset synchronizer's first stage came out at +0.5 ps at FF, against +5.6 ps in the first layout. That check is repaired after the tree by ``flow/shift_hold.tcl`` with a 10 ps margin on the placement estimate, and the routed extraction took 9.5 ps of it. The ECO stage reads only the functional constraints, so it did not see the loss. It passed, with nothing to spare at the top.

The drop moved too: VDD 2.95% at a gearbox register (118.8, 98.0 um) and VSS 2.53% at a clock buffer by the west end of the north macro row, against 2.16% and 1.76% on the first layout at nearly the same power (96.2 and 97.1 mW). The VDD drop leaves 0.05 points of the limit. The VDD map of the sign-off run, taken as the worst node in each 10 um square, is 5 to 8 mV over most of the die and peaks at the east end of the macro rows: 20.6 mV in the squares at x = 110 to 130 um and y = 90 to 100 um, just east of the north row (which ends at x = 116.6 um and reaches down to y = 97.6 um), and 17.0 mV at the same x in the bottom row, where the bank packs the registers of the slots whose pins lie south of the south row. The next peaks, 13 to 14 mV, lie by the west ends of the rows and on the west edge, and the VSS points of both layouts stand by the west ends. Over the macros the grid has M5 straps only, and the M7 risers stop at the rows' halos. The VDD riser at x = 117.18 um runs only from y = 36.4 to 95.9 um, between the two rows, so beside the north row's east end and in the west end of the bank the VDD rails reach their nearest riser at x = 127.98 um, 9 to 10 um east, and none to the west. The cell counts in 10 um squares around the VDD point differ by under 10% between the two layouts, so the peak follows how much current the placement puts by those corners. The same holds for VSS at the west ends, where the VSS riser at x = 25.38 um stops at the halos and the next full-height one stands at x = 14.58 um.

Fed at one point per bump, on the strap nearest the bump's centre (``make fast-ir-points``), the second layout drops VDD 3.42% and VSS 3.22% at the same two cells, over the limit. The analysis of the sign-off configuration, with each bump as a 12 um pad, passes, so on this layout the pad contact would become a requirement on the chip, which the base and ECO revisions did not need (1.74% and 1.98% fed at one point on the base).

The third layout
----------------

The third layout (commit a11bca8) mends both at their cause, and changes nothing else of the flow.

- ``flow/fast/pdn.tcl`` builds the base's grid and one M7 riser more at each end of the macro rows, of the rail that lacks one there: VDD at x = 118.02 to 118.18 um, east of the rows' east halo (117.6 um), and VSS at x = 24.72 to 24.88 um, west of their west halo (25.08 um), each over the whole height of the core. The east riser crosses the columns of the ``pcs_*`` pins on M7, so the script reads ``fast/pins.txt`` and puts it in the first gap between two M7 pins that keeps 36 nm from each, the space that the grid's own risers keep (three of them stand 36 nm from a pin). A read of the floorplan database of a build of this script (a probe outside the flow) listed every M7 stripe of both rails with its nearest M7 pin: none nearer than 36 nm.
- The scan shift removal checks at the reset synchronizers get their delay buffers to 20 ps on the placement estimate (``SHIFT_REMOVAL_MARGIN`` in ``flow/fast.mk``), since routing took 9.5 ps of the 10 ps before. The repair after the tree put in 11 buffers.

The clean-checkout build of commit a11bca8 gave these figures. Placed timing came out within 0.2 ps of the second layout's (the placer does not see the grid), but the tree and its repair differ, and hold repair took 3,085 buffers after the tree and 963 at global route (2,505 and 931 in the second layout).

.. list-table:: Third layout, stage by stage (flow reports of the clean-checkout build, SS unless named)
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS (FF)
     - other figures
   * - placed
     - +76.8 ps
     - n/a
     - placement check (``scripts/check_floorplan.tcl`` on the placed DEF, run by hand): netlist and spares 49.1% of the free rows, 51.1% placed, all lines pass
   * - clock tree and repair
     - +52.0 ps
     - +10.1 ps
     - 3,085 hold buffers, 11 shift removal buffers; line clock skew 13.9 ps (SS), insertion 243 to 257 ps; port registers 4.8 ps from the mean arrival
   * - global route and repair
     - +56.9 ps
     - +10.1 ps
     - 3 tracks of overflow (M3 1, M6 2), 614,598 um; 963 hold buffers
   * - routed, extracted (ECO stage's own timing)
     - +60.6 ps
     - +9.8 ps
     - 0 router violations; the ECO stage changed nothing
   * - sign-off (whole run)
     - +63.0 ps at ``u_overhead_gmp.s1_residue[59]``
     - +9.2 ps in ``func_fast`` and ``shift`` (a scan input, ``u_deskew.g_instance[0].write_word[53]``), +18.6 ps shift removal at ``u_line_reset.stage1``
     - SIGNOFF PASS, 29 checks

From the sign-off run (check lines from its output; drop and goal lines from the items of its ``report.json``)::

  PASS  slack        45 of 45 items passed, 596 s
  PASS  electrical   13 of 13 items passed, 585 s
  PASS  frozen       4 of 4 items passed, 540 s
  PASS  drc          3 of 3 items passed, 2294 s
  PASS  power        4 of 4 items passed, 2663 s
  PASS  ir           2 of 2 items passed, 2835 s
  drop/VDD  2.0269 % (at most 3), 14.2 mV at hold7219 (1.485, 36.45)
  drop/VSS  1.6147 % (at most 3), 11.3 mV at clkbuf_4_0_0_line_clk (74.196, 36.72)
  goals     bench_blocks_per_cycle 5.83, bench_latency_cycles 19, workload_power_mw 94.872 (at most 100)
  SIGNOFF PASS demapper_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

From the release run (commit e0a4acb)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 526 s
  PASS  drc          3 of 3 items passed, 2132 s
  PASS  ir           2 of 2 items passed, 2525 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS demapper_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

The worst setup paths are again the GMP stage's residue registers. The ``pcs_*`` outputs have +135.0 ps at SS (``pcs_block[469]``), so they take 174.0 ps of their 309 ps from the mean clock arrival. At TT and FF the worst setup path is an input, ``rx_valid[3]`` into its capture gate's enable, with +168.0 ps at TT. The shift removal at the line reset synchronizer's first stage went from +0.5 ps to +18.6 ps at FF. Functional hold is +9.2 ps at FF, as before within 0.1 ps.

The drop with the bumps as 12 um pads went from 2.95% to 2.03% on VDD and from 2.53% to 1.61% on VSS. Neither worst point lies at a row end any more: VDD peaks at a hold buffer on the west edge (1.5, 36.5 um) and VSS at a clock buffer by the south macro row's top edge (74.2, 36.7 um). Fed at one point per bump, on the strap nearest the bump's centre, the same layout drops VDD 2.41% and VSS 2.13% (``make fast-ir-points`` in the clean-checkout run), highest at the same hold buffer and at a gearbox register east of the north row (118.4, 101.0 um), against 3.42% and 3.22% before, so the pad contact is no longer a requirement and ``fast_bump_pads`` left ``signoff/pending``.

Power, DRC and pins
-------------------

.. list-table:: Power in the bench's workload (sign-off of the third layout, TT, each SRAM at 3 mW)
   :header-rows: 1

   * - part
     - mW
   * - SRAMs (Liberty, 46.6 mW, plus 0.1 mW each)
     - 48.2
   * - clock network
     - 7.4
   * - registers
     - 22.0
   * - other logic
     - 19.0
   * - leakage (in the parts above)
     - 2.1
   * - total
     - 96.5

The workload power by Liberty is 94.9 mW (94.6 mW on the second layout), against the plan's 95.5 mW scaled from ECO 1.2 and the configuration's goal of 100 mW. Each SRAM draws 2.91 mW by its Liberty, so the 0.1 mW added holds each at 3.0 mW.

DRC on the third layout: the whole run's default draw and ``--seed`` 1 to 4 (``signoff run signoff/demapper_fast.toml --only drc --seed N`` on the clean build's GDS, two threads each) found no marker. Together they checked 159 of the 266 windows (``scripts/drc_windows.py`` on the five draws): 146 of the 207 that hold logic and 13 of the 54 over macros. The output bank lies in the bottom row of windows, columns 12 to 18, and five of its seven windows were checked; (13,0) and (18,0) were not. The east riser runs through column 12, of which 10 of 14 windows were checked, and the west riser through column 2, with 8 of 14. Of the 107 unchecked windows, 41 lie over macros, 5 hold empty rows and 61 hold logic. On the second layout, the default draw and ``--seed 1`` had found no marker in 91 windows.

Pins: ``frozen`` in the sign-off run of the third layout found no change of ports, pins, pin order or outline against the routed ECO 1.3 database, and ``make fast-pin-check`` found the 1,146 pins and their 1,204 shapes unchanged, with the 570 ``pcs_*`` pins in slot order, and the 16 macros where they were. Its bad cases, a pin moved by one track, fail it.

Against ECO 1.3
---------------

.. list-table:: Release 2.0 (third layout) against the ECO revision of release 1.3 (clean-checkout sign-off runs)
   :header-rows: 1

   * - figure
     - ECO 1.3 (931 ps)
     - release 2.0 (748 ps)
   * - setup slack (SS)
     - +87.6 ps
     - +63.0 ps
   * - hold slack (FF)
     - +4.6 ps
     - +9.2 ps in ``func_fast`` and ``shift``, +18.6 ps shift removal
   * - latest ``pcs_*`` from the mean arrival
     - 304.1 ps of 391
     - 174.0 ps of 309
   * - power, sign-off
     - 87.07 mW
     - 96.47 mW
   * - workload power by Liberty
     - 76.67 mW
     - 94.87 mW
   * - drop with pads, VDD / VSS
     - 2.25% / 1.35%
     - 2.03% / 1.61%
   * - drop fed at one point per bump, VDD / VSS
     - not in its record
     - 2.41% / 2.13%
   * - synthesized cells
     - 50,611
     - 50,873
   * - standard-cell area
     - 9,561 um2
     - 9,626 um2
   * - wire
     - 501,487 um
     - 478,822 um
   * - SLVT share
     - 1.1%
     - 1.3% (797 of 60,142 cells)
   * - bench, blocks a cycle and latency
     - 5.83, 19 cycles
     - 5.83, 19 cycles
   * - RTL simulation
     - 38.8 s
     - 36.2 s

The project's scripts on the grade
----------------------------------

``make -k signoff`` ran these on the third layout in the clean-checkout run of commit a11bca8, each after its sign-off runs, and each bad case failed as it should.

.. list-table:: Project scripts on the released layout
   :header-rows: 1

   * - script
     - result
     - bad case
   * - ``make fast-scan-flush``
     - 8 of 8 chains shift: 1,748, six of 1,749 and 394 flops (the ``ring_clk`` chain), 300 or more bits through each
     - chain 3 cut (158 bits wrong) and a spare flop put in chain 5 (157 wrong) fail
   * - ``make fast-xsim``
     - no control output unknown after reset (108,608 line and 20,221 ring edges), and the handshake check of release 1.3 (19,878 ring edges)
     - an acknowledge that toggles on capture fails at 136 ns
   * - ``make fast-port-registers``
     - 1,099 ``line_clk`` port registers within 4.4 ps (SS) and 4.8 ps (FF) of the mean arrival of 242.8 ps and 145.4 ps; 37 on ``ring_clk`` within 2.5 ps; hold at the ports +18.3 ps in and +22.2 ps out (FF); SLVT 797 of 60,142 cells, 1.3%
     - constraints of another period are refused; a port register moved to the clock root fails by 226.9 ps
   * - ``make fast-check-reset-fanout``
     - every line: cleared stages, the two plain flops behind them, 77 line reset nets, and the catch's set, reset, next state and loads
     - a catch set by the uninverted reset and one with no synchronizer behind it fail
   * - ``make fast-check-constraints``
     - every end point constrained and every register clocked, spares aside
     - a cell taken into use outside the spare list fails (FLW-0832)
   * - ``make fast-pin-check``
     - 1,146 pins and their 1,204 shapes unchanged against the routed ECO 1.3 database, the 570 ``pcs_*`` pins in slot order on the south edge, 16 macros unchanged
     - ``pcs_block[0]`` moved by one M7 track and ``rx_data0[0]`` by one M4 track fail
   * - ``make fast-check-floorplan`` (final DEF)
     - every line but the two utilization lines, which the target leaves out on a DEF with fillers; the same script on the placed DEF (run by hand, outside ``make``) passed every line, 49.1% of the free rows for the netlist and spares and 51.1% placed
     - its spare line fails on a spare input moved to a logic net and on a layout without spares (``fast-spare-cases``)
   * - ``make fast-spare-reach``
     - 48 clusters, 192 spare flops; the farthest register from a spare flop is 47.1 um away (``u_deskew.out_word[200]``)
     - a layout without spares fails
   * - ``make fast-macro-clock-pins``
     - 32 gated SRAM clock pins, leading their registers by 45.0 to 58.2 ps at FF
     - one pin taken off its gate fails (31 of 32 found)
   * - ``make fast-hold-buffers``
     - 4,059 hold buffers, each reaching an end point
     - a buffer that reaches none fails
   * - ``make fast-views``
     - GDS, LEF, Liberty of the slow, typical and fast corners (each written in a session of its own), netlists, SPEF and the SDC of ``func_fast`` and ``shift``; 1,144 signal pins and 1,686 arcs in each Liberty view, the ``pcs_*`` pins on the south edge from 92.8 to 183.5 um
     - the east-edge and out-of-order cases fail
   * - ``make fast-ir-points``
     - VDD 2.41% at a hold buffer on the west edge (1.5, 36.5 um) and VSS 2.13% at a gearbox register (118.4, 101.0 um), each bump fed at one point on the strap nearest its centre; both within 3%
     - none: it reads the sign-off command's own analysis


What was not run or is weak
---------------------------

- The drop was not judged on a placement. The sign-off command's power and drop checks extract the routed wires first, and they stopped with "extraction found no routed net" on the placed DEF of the first layout and again, with the command at version 1.6d, on that of the released layout (fed at one point per bump, 27 minutes to the stop). The first routed layout, with the same placement, stands in.
- Hold keeps +9.2 ps at FF, on scan inputs in both modes. Flat timing at the top reads a block's hold 4 to 6 ps worse, which would leave 3 to 5 ps. The ECO stage reads the functional constraints only, so scan shift relies on the flow's repair after the tree and at global route.
- 107 of the 266 DRC windows of the released layout were never checked, 61 of them with logic, among them two of the seven windows of the output bank ((13,0) and (18,0)), four of the east riser's column and six of the west riser's.
- The grade's DEF depended on the checkout's folder at the second layout: its commit built in the development folder and in the clean clone gave the same database up to global route and a detailed route that differs in one wire of one net (36 nm), while a second route in the same folder repeated its own result byte for byte. This was not tried again on the third layout. The released database is the clean clone's.
- The risers of the third layout were placed from the pin list by the grid script, and the probe of the floorplan database that listed their space to the M7 pins is not a check of the flow: a later pin list is held only by the script's own search for a gap.
- The line reset catch is a non-scan flip-flop here too, and its crossing is taken on its written reason (scheme ``other``).
- The SRAM timing views are typical only, so every figure near them is an estimate.
