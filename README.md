# Thelon-DMAP: FlexO-x Ethernet receive demapper

The demapper takes four FlexO instances from the FEC decoder, locks to each frame and multiframe, removes up to 200 ns of skew between them in 16 SRAM macros, demaps the 400GbE client from the GMP payload, reverses the 256b/257b transcoding and deals the 66b blocks into the 16 PCS lanes of 400GBASE-R, eight blocks a cycle at most. A 16-bit register ring reads its status and counters. It is one flat block in ASAP7, clocked at 1.074 GHz, with a speed grade at 1.336 GHz.

<img src="runs/img/routed_release_2_1_base.png" width="400" alt="routed layout of the base">

Release 2.2 is signed off. It takes the locked testbench whose run `lock_worst` now checks the search windows of the frame lock, so each configuration's bench has twelve runs, the most that the sign-off command takes. The RTL, constraints and layouts are those of release 2.1: the whole sign-off run from a clean checkout of commit d3a35b2, with the release bars, rebuilt the three DEFs byte for byte and gave **SIGNOFF PASS** for the speed grade, the base and the ECO revision, every recorded figure equal to release 2.1's to within rounding ([record](runs/release_2_2.rst)).

Release 2.1 laid out every revision again from one RTL. The frame lock's search windows hold exactly 5,140 valid words each, counted from the first word after a line reset. The base's ring node has the line reset catch and handshake that release 1.3 gave the ECO revision alone, so a line reset of any length sets `STATUS` in every revision. Scan shift times `scan_en` to every scan enable and clock gate test enable, and the timing views carry its arcs ([record](runs/release_2_1.rst)).

Release 1.3, the metal-only form of the ECO revision, is no longer built, because the RTL now carries its change. Its scripts and patches (`eco/status/metal.tcl`, `rtl.patch`, `constraints.patch`, `spares.txt`, `scripts/status_*.tcl`, `tests/cases/status_*`, `tools/status*.mk`) stay in the tree outside the build and CI, and run as they stand at commit f117643. The locked bench patches in `eco/status/` are applied to every revision's copy of the sources.

Release 2.2 is the commit that carries this README; its databases and release run come from commit d3a35b2, and the commits after it change documents only. Release 2.1 is commit 30a4346, not signed off (its bench had thirteen runs). Release 2.0 is commit f117643 ([record](runs/release_2_0.rst)), the speed grade with the RTL of release 1.3. Release 1.3 is commit 657c3ab for its release run ([record](runs/release_1_3.rst)). Release 1.2 is commit 830c041 for its databases and commit 2492351 for its release runs ([record](runs/release_1_2.rst)). It added 48 clusters of spare cells to both revisions. Release 1.1 is commit 7580c69 (databases from commit 9ecc6bb, [record](runs/release_1_1.rst)), which gates each SRAM clock pin by its own access. Release 1.0 is commit 2c2d246 (databases from commit ea21a85, [record](runs/release.rst)).

## Targets and results

Figures come from the release run from a clean checkout of commit d3a35b2 and from the project's scripts in the same run. Its sign-off figures equal those of the clean-checkout run of commit cb3e189 that `runs/signoff.csv` records. The SRAMs have a typical-only timing view and their Liberty power, so every figure near them is an estimate.

| target | specification | base | ECO | speed grade |
|---|---|---|---|---|
| line clock | 931 ps, 28 ps setup uncertainty, 5% derate | setup slack +147.0 ps (SS) | +69.0 ps (SS), at a `pcs_*` output | 748 ps in the grade's limits: setup slack +88.6 ps (SS); in shift +83.4 ps on the line reset's bound into the catch |
| hold, every mode, SS and FF | no negative slack, 8 ps uncertainty | +8.3 ps func and shift, +2.5 ps shift removal at the line reset synchronizer (FF) | +8.3 ps func_eco and shift, +4.3 ps shift removal (FF) | +8.9 ps func_fast and shift (FF) |
| `scan_en` | timed in a mode, 30% of 10 ns in shift | timed in shift from `line_clk` to every scan enable and clock gate, met at SS and FF (sign-off `slack`) | same | same |
| west input, east output budgets | base 372 / 419 ps, ECO 466 / 512 ps | met; latest `pcs_*` arrival 227.9 ps from the mean clock arrival (+256.1 ps) | met; latest `pcs_*` arrival 322.0 ps (+69.0 ps) | 374 / 411.4 ps: met, latest `pcs_*` 172.0 ps of 309 (+137.0 ps) |
| output pins | base east, middle two thirds; ECO east half of the south edge, same order | east, y = 22.6 to 109.8 um (views check) | south, x = 92.5 to 183.5 um (ECO pin check, views check) | the ECO pins, all with their shapes (sign-off `frozen`, pin check) |
| ECO disturbance | at most 3% of standard cells added, resized or moved, clock tree unchanged | | 67 added, 507 resized, 621 moved (1.96% by sign-off's goal); clock tree, logic, ports and outline unchanged (sign-off `frozen`) | laid out anew; no change goal |
| cells | about 50,000 | 50,748 synthesized, 960 spare, 60,879 placed with scan, repair and taps | 60,946 placed | 51,118 synthesized, 63,153 placed with scan, repair, taps and fillers |
| `CANDIDATES` | 8 to 32, nearest 50,000 cells | 32 ([trial synthesis](runs/trial_synthesis.rst)) | same RTL | same RTL |
| utilization | 48% of the area free of macros and halos | 49.1% netlist and spares, 51.1% placed (placement check) | | the grade's placement check: 49.2% netlist and spares, 51.2% placed |
| outline | rectangle about 1.4:1, long east-west, fixed at RTL freeze | 183.978 x 132.3 um (24,340 um2), 1.39:1 | same | same |
| routing and DRC | clean | 0 violations; no DRC marker in 91 of 266 windows (default draw and seed 1); global route 0 overflow | 0 violations; no DRC marker in 91 of 266 windows (default draw and seed 1) | 0 violations; no DRC marker in 92 of 266 windows (default draw and seed 1); global route 3 tracks of overflow |
| scan chains | eight, every chain shifts | 8 of 8 flushed in the final netlist | frozen | 8 of 8 flushed; the catch stays out |
| port registers | within 30 ps of the mean arrival | 8.5 ps (SS, sign-off) | 8.3 ps (SS, sign-off) | 7.4 ps (SS, sign-off) |
| SLVT share | at most 35% of cells | 0.8% | 1.6% | 2.1% |
| throughput | 5.8 66b blocks a cycle or more | 5.83 | same RTL | 5.83 at 748 ps |
| latency | at most 24 line cycles | 19 (planned 22) | same RTL | 19 |
| layers | signals M1 to M7, power M8 and M9 | as set, sign-off `routing` | same | same |
| static IR drop | 3% per rail, 3 mW per SRAM | VDD 1.59%, VSS 1.70% with bumps as 12 um pads; VDD 1.94%, VSS 2.08% fed at one point per bump | VDD 2.61%, VSS 1.70% with pads; VDD 2.80%, VSS 2.08% fed at one point per bump | VDD 2.08%, VSS 1.42% with pads; VDD 2.37%, VSS 2.15% fed at one point per bump |
| workload power | 80 mW planned | 75.8 mW by Liberty (sign-off 86.2 mW with 0.65 mW added to each SRAM) | 76.7 mW by Liberty (sign-off 87.1 mW) | 96.1 mW by Liberty (sign-off 97.7 mW with 0.1 mW added to each SRAM), against the grade's 100 mW |
| bench | every run passes, 40 s in all aimed at | 12 runs pass on the RTL and the netlists; 19.1 s | 12 runs; 26.8 s | 12 runs at 748 ps; 17.6 s |
| mutants, coverage | 85% of 30, 70% of 20 in control; 90% | 30 of 30, 20 of 20; 99.5% lines, 98.3% branches | same RTL | 30 of 30, 20 of 20; 99.5% lines, 98.3% branches |

## Status

Signed off in release 2.2. The whole sign-off run from a clean checkout of commit d3a35b2 with the lock judged and the release bars (`make -k signoff SIGNOFF_FLAGS=--release`) gave SIGNOFF PASS for the speed grade (30 checks passed), the base (29) and the ECO (30), with `record` passing on every figure of `runs/signoff.csv`. `signoff/pending` is empty. The project's own scripts passed in the same run, and each was seen to fail on its bad input: scan shift through all eight chains of the base and the speed grade, four-state simulation after reset with the handshake check, port registers and SLVT share, reset fan-out with the catch and its bad cases, the ECO pin check, the spare cases and spare reach, macro clock pins, hold buffers, the views of both revisions and of the speed grade with the `scan_en` arcs, the speed grade's constraint, pin and floorplan checks, and the drop of every revision fed at one point per bump.

Closed in release 2.2: the count of bench runs (twelve in every configuration, the locked `lock_worst` run checking the search windows) and the bench's time (19.1 s on the base, against 40 s). Closed in release 2.1: the search windows of the frame lock, the short line reset in the base (the release 1.3 run `line_reset_short` passes on the base), and the timing of `scan_en` in shift with its arcs in the views. The specification and interface state fourteen more behaviours that were left open, and review rows R45 to R51 cover that change.

Closed before, and still true of this release: the specification, the reference model and the testbench; the RTL with the fixes of every design review that concerns it; constraints for `func`, `shift`, `func_eco` and `func_fast`; synthesis, floorplan, pins, macro rows, supply grid, spare cells, scan, clock trees with the gated SRAM clock branch, routing and GDS; the ECO as a scripted stage with its own sign-off configuration; the workload power goal; the hand-off views (`make views`, `make fast-views`) and the [integration notes](doc/integration.rst).

Open and weaknesses:

- `scan_en` is budgeted from `line_clk` alone, and its paths into the ring domain are timed with the two clocks in phase, with +114.4 ps of hold at FF on the base. A budget on both clocks was tried: with false paths between the clocks the `constrained` check failed, and with bounds its `exceptions` check reported the four lines as matching no path, though a timing probe finds those paths. The cause of the second was not found.
- Hold closes with thin margins: +2.5 ps of removal at the base's line reset synchronizer in shift (FF), +8.3 ps inside the base in `func` and +8.9 ps in the speed grade (FF). The ECO keeps +4.3 ps of that removal and +8.3 ps of hold.
- DRC: each sign-off run's deck covers 54 of the die's 266 windows. With one more draw each (`--seed 1`, made in release 2.1 on DEFs equal to those of release 2.2), 91 of the 266 windows were checked on the base and on the ECO and 92 on the speed grade, with no marker, so 175, 175 and 174 were never checked, 119, 122 and 119 of them with logic. The kit has no antenna rules and no LVS deck, so LVS traces metal to the cells' pins, with the SRAMs as black boxes.
- Fed at one point per bump, the ECO's `VDD` drop reads 2.80% at an output buffer in the bottom row, 0.20 points under the 3% limit.
- The flow repairs slew and load of the nets that case analysis holds constant once, after placement, and the speed grade's post-route stage counts and repairs them again. The base and ECO flows count none after routing, so a miss there is first seen by sign-off's `electrical` check.
- The crossing from the line reset into the catch is taken by the sign-off command on its written reason (scheme `other`) in both modes, because its synchroniser and reset schemes refuse a first stage that holds itself. The project's reset fan-out check holds the catch's connections, and the bench its function.
- The catch is a non-scan flip-flop, so its capture value is unknown to a test pattern. The snapshot assertion runs in RTL simulation only, the short reset bench run cannot tell from the ports whether a copy is in flight at a pulse, and the four-state run does not reach the reset order for which the request pause was added.
- The four spare clusters by the ring node were placed for the change of release 1.3, which the RTL now carries. In this layout cluster 44 stands 53.1 um from the line reset synchronizer that it was placed for, and the deskew unit's registers lie up to 50.3 um from the nearest spare flip-flop (`make spare-reach`).
- Each spare TIELOx1 holds 17 or 20 inputs, against the repair step's rule of one tie cell for each constant input, which reports the 96 shared ties (`RSZ-9918`) and leaves them because they are dont-touch. No fanout limit is set in the Liberty, the constraints or the flow, and sign-off's `electrical` check passes.
- A stuck-on enable of an SRAM clock gate changes power only, so no bench run could see it. No such mutant was in the mutant check's draw.
- The macro clock pins lead their registers by 48.5 to 62.3 ps at FF after routing on the base (48.6 to 62.5 ps on the ECO), against the 40 ps aimed at. The extra lead costs setup slack at the macro inputs only.
- Speed grade: the drop cannot be judged on a placement, because the sign-off command's power and drop checks need routed wires. The row-end risers are placed from the pin list by the grid script, and their space to the M7 pins was listed once by a probe, not by a check of the flow.
- The dense M8 and M9 mesh leaves no room for chip wires over the block.
- The project's equivalence target is run on the placed netlist only; for the final netlists, sign-off's `equiv` and `rtl` checks are the proof.

## RTL freeze

The RTL was first frozen at commit 6479670. The second design review (R15, R17 and R18 in [the review table](doc/design_review.rst)) reopened it, and it was frozen again at commit cc90920 for release 1.0. The power report of release 1.0 reopened it for the SRAM clock gates of release 1.1 (R19 to R22), and it is frozen at commit 5374396. Release 1.2 changes no RTL, and release 1.3 changed it only by a patch in `eco/status/`, applied to a copy for the ECO revision. Release 2.0 took that patched RTL unchanged. Release 2.1 reopened it for the search windows of the frame lock, on a failing locked bench run, and takes the release 1.3 change into `rtl/`, so every revision has it. It is frozen at commit fe11d11. The queue that R15 called for grew the netlist past the first outline, so the outline was derived again from this netlist (183.978 by 132.3 um) and is kept, with the pins and macro rows, through the ECO. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Using the repository

The test command, which CI runs, is

    make check

It builds the copies of the sources with the bench patches (`make src`, `make fast-src`), runs the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks on the base and its `lock`, `design` and `bench` checks on the speed grade (at 748 ps), a four-state simulation after reset with the handshake check and the bad inputs of both checkers, the flow through global placement with its own checks, the equivalence of the placed netlist, and `signoff run --early` on the placed DEF.

`make -k signoff` builds the speed grade, the base and the ECO from the checkout, runs the sign-off command on each and then the project's own scripts (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_THREADS` sets the command's cores). Other targets are `make src` (the base's copy of the sources with the bench patches), `make synth`, `make place`, `make layout` (routed DEF and GDS of the base), `make eco` (the ECO on the routed base), `make views` (GDS, LEF, Liberty for each corner, netlists, SPEF and SDC of both revisions), `make port-registers` and `make eco-port-registers` (clock arrival, skew and hold at the port registers), `make ir-points` and `make eco-ir-points` (drop with one feed point per bump), `make spare-cases` (the flow's checks refusing a spare input on a logic net), `make catch-cases` (the reset fan-out check refusing a catch wired wrong), `make xsim-handshake` and `make xsim-handshake-cases`, `make spare-reach` (distance from each unit's registers to the nearest spare flip-flop), `make macro-clock-pins` and `make eco-macro-clock-pins` (lead and slew of the SRAM clock pins after routing), `make hold-buffers` (hold buffers by end-point group), `make spare-rehearsal` (a metal-only change on a copy of the routed ECO, outside any release), `make pnr-pictures`, `make routed-pictures`, `make fast-src`, `make fast-synth` and `make fast-layout` (the speed grade's copy, synthesis and layout, in `build/fast`), its checks `make fast-scan-flush`, `fast-xsim`, `fast-port-registers`, `fast-check-reset-fanout`, `fast-check-constraints`, `fast-pin-check`, `fast-check-floorplan`, `fast-spare-reach`, `fast-macro-clock-pins`, `fast-hold-buffers`, `fast-views` (each with a `-cases` target for its bad input) and `fast-ir-points`, `make fast-bank-picture`, and `make bench`. Build products go to `build/`.

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Verilator, and the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

## Documents

- [Specification](doc/spec.rst): function, formats, latency, floorplan, clocking and power
- [Interface](doc/interface.rst): ports, ring protocol and registers
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst)
- [Runs](runs/README.rst)
