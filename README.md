# Thelon-DMAP: FlexO-x Ethernet receive demapper

The demapper takes four FlexO instances from the FEC decoder, locks to each frame and multiframe, removes up to 200 ns of skew between them in 16 SRAM macros, demaps the 400GbE client from the GMP payload, reverses the 256b/257b transcoding and deals the 66b blocks into the 16 PCS lanes of 400GBASE-R, eight blocks a cycle at most. A 16-bit register ring reads its status and counters. It is one flat block in ASAP7, clocked at 1.074 GHz, with a speed grade at 1.336 GHz.

<img src="runs/img/routed_release_1_2_base.png" width="400" alt="routed layout of the base">

Release 2.0 is a speed grade of the revision that the chip carries, with `line_clk` at 748 ps (1.336 GHz): the function of release 1.3, the pins of the ECO revision copied shape for shape from its routed database, the same outline and macros, and the ECO revision's port budgets as shares of the new period, laid out anew on all layers. The output registers and their drivers stand in a bank south of the first row of supply bumps, and an M7 riser of the missing rail stands at each end of the macro rows. It has its own patched copy of the sources, constraints, layout settings (`flow/fast.mk`, `flow/fast/`), a timing ECO stage on its routed database, and its own sign-off configuration, `signoff/demapper_fast.toml`, which includes the grade's locked limits alone. `make -k signoff` from a clean checkout of commit a11bca8, with the lock folder beside it, gave **SIGNOFF PASS** for all four configurations (the speed grade, the base, ECO 1.2 and ECO 1.3), rebuilt the three released DEFs byte for byte, and every one of the project's own scripts passed, the speed grade's drop fed at one point per bump among them. The release run of the grade (`signoff run signoff/demapper_fast.toml --release`) from a clean checkout of commit e0a4acb, the commit that carries the renewed `runs/signoff.csv`, gave **SIGNOFF PASS** (30 checks, `record` 22 of 22) ([record](runs/release_2_0.rst)).

Release 1.3 corrects the short line reset of the ring node in the ECO revision, the one that the chip carries, by a change of metal and vias only on its release 1.2 database: a line reset of any length now sets `STATUS`, and a copy of the counter snapshot is never mixed with a later one. Five spare cells and two tie cells of one cluster are taken into use, 23 pins move and 19 nets are routed again, with every cell, place and base layer unchanged. The RTL, bench and constraint changes are patches in `eco/status/`, applied to a copy, so `rtl/`, `tb/`, `model/` and `constraints/` stay as released. The base revision stays at release 1.2. `make -k signoff` from a clean checkout of commit 8389af4, with the lock folder beside it, rebuilt the base and ECO DEFs of release 1.2 byte for byte and gave **SIGNOFF PASS** for all three sign-off configurations (base, ECO 1.2, ECO 1.3), and every one of the project's own scripts passed. The release run of the new configuration (`signoff run signoff/demapper_status.toml --release`) from a clean checkout of commit 657c3ab, the commit that carries the renewed `runs/signoff.csv`, gave **SIGNOFF PASS** ([record](runs/release_1_3.rst)).

Release 1.2 is commit 830c041 for its databases and commit 2492351 for its release runs ([record](runs/release_1_2.rst)). It added 48 clusters of spare cells to both revisions. Release 1.1 is commit 7580c69 (databases from commit 9ecc6bb, [record](runs/release_1_1.rst)), which gates each SRAM clock pin by its own access. Release 1.0 is commit 2c2d246 (databases from commit ea21a85, [record](runs/release.rst)).

## Targets and results

Figures come from the clean-checkout run of commit a11bca8, recorded in `runs/signoff.csv`. The base and both forms of the ECO revision rebuilt byte for byte, and their figures equal those of releases 1.2 and 1.3. The SRAMs have a typical-only timing view and their Liberty power, so every figure near them is an estimate.

| target | specification | base | ECO, release 1.2 | ECO, release 1.3 | speed grade, release 2.0 |
|---|---|---|---|---|---|
| line clock | 931 ps, 28 ps setup uncertainty, 5% derate | setup slack +150.8 ps (SS) | +86.9 ps (SS), at a `pcs_*` output | +87.6 ps (SS) | 748 ps in the grade's limits: setup slack +63.0 ps (SS) |
| hold, every mode, SS and FF | no negative slack, 8 ps uncertainty | +4.6 ps func and shift, +10.2 ps shift removal (FF) | +4.6 ps func_eco and shift (FF) | +4.6 ps (FF) | +9.2 ps func_fast and shift, +18.6 ps shift removal (FF) |
| west input, east output budgets | base 372 / 419 ps, ECO 466 / 512 ps | met; latest `pcs_*` arrival 207.2 ps | met; latest `pcs_*` arrival 304.1 ps | met (sign-off `slack`) | 374 / 411.4 ps: met, latest `pcs_*` 174.0 ps of 309 from the mean arrival, 135.0 ps to spare |
| output pins | base east, middle two thirds; ECO east half of the south edge, same order | east, y = 22.6 to 109.8 um (views check) | south, x = 92.8 to 183.5 um (ECO pin check, views check) | the same pins (sign-off `frozen`, ECO pin check) | the ECO 1.3 pins, all 1,146 with their shapes (sign-off `frozen`, pin check) |
| ECO disturbance | at most 3% of standard cells added, resized or moved, clock tree unchanged | | 34 added, 263 resized, 606 moved of 60,532 (1.49%); clock tree, logic, ports and outline unchanged (sign-off `frozen`) | no cell changed against ECO 1.2; 19 nets routed again (sign-off `frozen`, base layers kept) | laid out anew; no change goal |
| cells | about 50,000 | 50,532 synthesized, 960 spare, 60,532 placed with scan, repair and taps | 60,566 | 60,566, 7 spare cells in use | 50,873 synthesized, 61,331 placed with scan, repair, taps and fillers (sign-off) |
| `CANDIDATES` | 8 to 32, nearest 50,000 cells | 32 ([trial synthesis](runs/trial_synthesis.rst)) | | | 32 |
| utilization | 48% of the area free of macros and halos | 48.9% netlist and spares, 50.9% placed | | | 49.1% netlist and spares, 51.1% placed |
| outline | rectangle about 1.4:1, long east-west, fixed at RTL freeze | 183.978 x 132.3 um (24,340 um2), 1.39:1 | same | same | same |
| routing and DRC | clean | 0 violations, 0 DRC markers; global route 0 overflow | 0 violations, 0 DRC markers | 0 violations; no DRC marker in 178 of 266 windows, all 15 windows of the change among them | 0 violations; no DRC marker in the default draw and seeds 1 to 4 (159 of 266 windows, 5 of the 7 of the output bank) |
| scan chains | eight, every chain shifts | 8 of 8 flushed in the final netlist | frozen | 8 of 8 flushed | 8 of 8 flushed; the catch stays out |
| port registers | within 30 ps of the mean arrival | 4.8 ps (SS, sign-off) | 5.2 ps (SS, sign-off) | 6.7 ps (SS, port register script) | 4.4 ps (SS, port register script) |
| SLVT share | at most 35% of cells | 0.6% | 1.1% | 1.1% | 1.3% |
| throughput | 5.8 66b blocks a cycle or more | 5.83 | same RTL | 5.83 | 5.83 at 748 ps |
| latency | at most 24 line cycles | 19 (planned 22) | same RTL | 19 | 19 |
| layers | signals M1 to M7, power M8 and M9 | as set, sign-off `routing` | same | same | same |
| static IR drop | 3% per rail, 3 mW per SRAM | VDD 1.41%, VSS 1.35% with bumps as 12 um pads; 1.74% and 1.98% fed at one point per bump | VDD 2.25%, VSS 1.35% with pads | VDD 2.25%, VSS 1.35% with pads | VDD 2.03%, VSS 1.61% with pads; 2.41% and 2.13% fed at one point per bump |
| workload power | 80 mW planned | 75.8 mW by Liberty: 37.8 SRAMs, 5.4 clock network, 32.5 other logic (sign-off 86.2 mW with 0.65 mW added to each SRAM) | 76.7 mW (sign-off 87.1 mW) | 76.7 mW (sign-off 87.1 mW) | 94.9 mW by Liberty (sign-off 96.5 mW with 0.1 mW added to each SRAM), against the grade's 100 mW |
| mutants, coverage | 85% of 30, 70% of 20 in control; 90% | 30 of 30, 20 of 20; 99.5% lines, 98.2% branches | same RTL | 30 of 30, 20 of 20; 99.5% lines, 98.2% branches of the patched RTL, twelve bench runs | 30 of 30, 20 of 20; 99.5% lines, 98.2% branches |

## Status

Signed off in release 2.0: the speed grade, by the whole sign-off run from a clean checkout of commit a11bca8 with the lock judged (SIGNOFF PASS, 29 checks), by the release run from a clean checkout of commit e0a4acb (SIGNOFF PASS, 30 checks, `record` 22 of 22), and by the project's own scripts on its database: scan shift through all eight chains, four-state simulation after reset with the handshake check, port registers and SLVT share, reset fan-out with the catch, the constraint check, the pin check against the routed ECO 1.3 database, the floorplan check, spare reach, macro clock pins, hold buffers, the views of the grade with their check, and the drop fed at one point per bump. Each of these was seen to fail on a bad input in the same run, except the SLVT line of the port register script and the point-fed drop, which reads the sign-off command's own analysis. Its specification section, review rows R34 to R44 and integration notes are written. The same run rebuilt the base, ECO 1.2 and ECO 1.3 DEFs byte for byte and gave SIGNOFF PASS for each, with their figures in `runs/signoff.csv` unchanged.

Signed off before: the base and both forms of the ECO revision, each by a whole sign-off run from a clean checkout with the lock judged, by the release runs (release 1.2 for the base and ECO 1.2, release 1.3 for ECO 1.3), and the project's own scripts on those databases (scan shift through all eight chains, port registers and SLVT share, reset fan-out, four-state simulation after reset with the handshake check of release 1.3, the ECO pin check, the spare cases and the checks with the list of spares in use, the new path timing, and the views of all three with their check). Each of these was seen to fail on a bad input, except the skew and SLVT lines of the port register script, whose hold lines were seen to fail with a larger hold uncertainty. Also closed: the specification, the reference model and a testbench of eleven runs, with a twelfth in the release 1.3 patch; the RTL, with the fixes of every design review that concerns it, and the release 1.3 patch for R28 to R33; constraints for `func`, `shift` and `func_eco`, and their release 1.3 patch; synthesis, floorplan, pins, macro rows, supply grid, spare cells, scan, clock trees with the gated SRAM clock branch, routing and GDS; the ECO and the metal-only change as scripted stages with their own sign-off configurations; the workload power goal; the hand-off views (`make views`, `make views-status`) and the [integration notes](doc/integration.rst). The short line reset of releases 1.2 and earlier is closed in ECO 1.3 and stays in the base. `signoff/pending` is empty.

Open and weaknesses:

- Speed grade: hold keeps +9.2 ps at FF on scan inputs in both modes; flat timing at the top reads a block's hold 4 to 6 ps worse. The shift removal at the line reset synchronizer, +0.5 ps on the second layout, has +18.6 ps on the released one.
- Speed grade: the drop could not be judged on a placement, because the sign-off command's power and drop checks need routed wires (tried on the first and on the released placement); the first routed layout stands in.
- Speed grade: the detailed router gave one wire of one net 36 nm apart between two builds of the second layout's commit in different folders, while a second build in the same folder repeated byte for byte. The released database is the clean clone's.
- Speed grade: 107 of the 266 DRC windows were not drawn, 61 of them with logic, two of the output bank's seven among them.
- Speed grade: the row-end risers are placed from the pin list by the grid script; their space to the M7 pins was listed once by a probe of the floorplan database, not by a check of the flow.
- Each sign-off run's DRC deck covers 54 of the die's 266 windows, drawn by the command. Draws on the release 1.2 databases (`--seed` 1 to 5 on the base, 1 to 4 on the ECO) found no marker and covered 178 of the 266 windows of the base and 158 of the ECO 1.2, so 88 and 108 were never checked, 43 and 63 of them with logic. On ECO 1.3, seeds 1 to 4, 13 and 14 with the default draw covered 178 windows, all 15 that hold the changed nets among them, and 88 were never checked, 45 with logic. The kit has no antenna rules and no LVS deck, so LVS traces metal to the cells' pins, with the SRAMs as black boxes.
- The crossing from the line reset into the catch of ECO 1.3 is taken by the sign-off command on its written reason (scheme `other`), because its synchroniser and reset schemes refuse a first stage that holds itself. The project's reset fan-out check holds the catch's connections, and the bench its function.
- The catch is a non-scan flip-flop, so its capture value is unknown to a test pattern. The snapshot assertion of release 1.3 runs in RTL simulation only, the new bench run cannot tell from the ports whether a copy is in flight at a pulse, and the four-state run does not reach the reset order for which the request pause was added.
- The base revision keeps the short line reset: a line reset shorter than about two `ring_clk` periods can pass between the ring-side synchronizer's samples and set no `STATUS` bit, and a short reset with a snapshot copy in flight can leave a mixed shadow (interface, where requests meet).
- Each spare TIELOx1 holds 17 or 20 inputs, against the repair step's rule of one tie cell for each constant input, which reports the 96 shared ties (`RSZ-9918`) and leaves them because they are dont-touch. No fanout limit is set in the Liberty, the constraints or the flow, and sign-off's `electrical` check passes.
- Two of the six extra spare clusters ended 24 and 31 um from the cells that they were placed for, because those cells moved in the new placement. The ring reset synchronizer stands in a macro pin channel, 28 um from the nearest cluster.
- A stuck-on enable of an SRAM clock gate changes power only, so no bench run could see it. No such mutant was in the mutant check's draw.
- The north macro row leads its registers by 53 to 57 ps at FF after routing, against the 40 ps aimed at. The extra lead costs setup slack at the macro inputs only.
- Hold closes with thin margins inside the block: +4.6 ps at FF on a scan input in every mode, and +10.2 ps of removal in shift. At the port registers the margin is at least +14.5 ps.
- The dense M8 and M9 mesh leaves no room for chip wires over the block.
- The project's equivalence target is run on the placed netlist only; for the final netlists, sign-off's `equiv` and `rtl` checks are the proof.

## RTL freeze

The RTL was first frozen at commit 6479670. The second design review (R15, R17 and R18 in [the review table](doc/design_review.rst)) reopened it, and it was frozen again at commit cc90920 for release 1.0. The power report of release 1.0 reopened it for the SRAM clock gates of release 1.1 (R19 to R22), and it is frozen at commit 5374396. Release 1.2 changes no RTL, and release 1.3 changes it only by a patch in `eco/status/`, applied to a copy for the ECO revision. Release 2.0 takes that patched RTL unchanged: no report of the grade showed a path that needed an RTL change. The queue that R15 called for grew the netlist past the first outline, so the outline was derived again from this netlist (183.978 by 132.3 um) and is kept, with the pins and macro rows, through the ECO. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Using the repository

The test command, which CI runs, is

    make check

It runs the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, its `lock`, `design` and `bench` checks on the patched copies of release 1.3 and of the speed grade (at 748 ps), a four-state simulation after reset with its checker's bad input, the flow through global placement with its own checks, the equivalence of the placed netlist, and `signoff run --early` on the placed DEF.

`make -k signoff` builds the speed grade, the base, the ECO and the release 1.3 revision from the checkout, runs the sign-off command on each and then the project's own scripts (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_THREADS` sets the command's cores). Other targets are `make synth`, `make place`, `make layout` (routed DEF and GDS of the base), `make eco` (the ECO on the routed base), `make views` (GDS, LEF, Liberty for each corner, netlists, SPEF and SDC of both revisions), `make port-registers` and `make eco-port-registers` (clock arrival, skew and hold at the port registers), `make ir-points` (drop with one feed point per bump), `make spare-cases` (the flow's checks refusing a spare input on a logic net), `make spare-reach` (distance from each unit's registers to the nearest spare flip-flop), `make macro-clock-pins` and `make eco-macro-clock-pins` (lead and slew of the SRAM clock pins after routing), `make hold-buffers` (hold buffers by end-point group), `make spare-rehearsal` (a metal-only change on a copy of the routed ECO, outside any release), `make status-src` (the patched copy of release 1.3), `make status` (its metal-only change on the routed ECO), `make status-paths` (timing of its new paths), `make views-status`, `make status-picture`, `make pnr-pictures`, `make fast-src`, `make fast-synth` and `make fast-layout` (the speed grade's copy, synthesis and layout, in `build/fast`), its checks `make fast-scan-flush`, `fast-xsim`, `fast-port-registers`, `fast-check-reset-fanout`, `fast-check-constraints`, `fast-pin-check`, `fast-check-floorplan`, `fast-spare-reach`, `fast-macro-clock-pins`, `fast-hold-buffers`, `fast-views` (each with a `-cases` target for its bad input) and `fast-ir-points`, `make fast-bank-picture`, and `make bench`. Build products go to `build/`.

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Verilator, and the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

## Documents

- [Specification](doc/spec.rst): function, formats, latency, floorplan, clocking and power
- [Interface](doc/interface.rst): ports, ring protocol and registers
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst)
- [Runs](runs/README.rst)
