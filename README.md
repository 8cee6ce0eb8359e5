# Thelon-DMAP: FlexO-x Ethernet receive demapper

The demapper takes four FlexO instances from the FEC decoder, locks to each frame and multiframe, removes up to 200 ns of skew between them in 16 SRAM macros, demaps the 400GbE client from the GMP payload, reverses the 256b/257b transcoding and deals the 66b blocks into the 16 PCS lanes of 400GBASE-R, eight blocks a cycle at most. A 16-bit register ring reads its status and counters. It is one flat block in ASAP7, clocked at 1.074 GHz.

<img src="runs/img/routed_release_1_1_base.png" width="400" alt="routed layout of the base">

Release 1.1 of the block gates each SRAM clock pin by its own access, which brings the workload power from 133.6 to 76.6 mW. Its databases and views are built from commit 9ecc6bb. Both revisions are signed off: the base, with the output bus on the east edge, and the timing ECO that moves the output bus to the south edge, built on the base by script. `make -k signoff` from a clean checkout of commit 9ecc6bb, with the lock folder beside it, gave **SIGNOFF PASS** for both sign-off configurations and passed every one of the project's own scripts, and the release runs (`signoff run --release`) from a clean checkout of commit 554dd84, the commit that carries the renewed `runs/signoff.csv`, gave **SIGNOFF PASS** for both ([record](runs/release_1_1.rst)).

Release 1.0 is commit 2c2d246 (databases from commit ea21a85, [record](runs/release.rst)). `make layout` from a checkout of that commit, run during release 1.1, rebuilt its base DEF byte for byte.

## Targets and results

Figures come from the clean-checkout run of commit 9ecc6bb, recorded in `runs/signoff.csv`. The SRAMs have a typical-only timing view and their Liberty power, so every figure near them is an estimate.

| target | specification | base | ECO |
|---|---|---|---|
| line clock | 931 ps, 28 ps setup uncertainty, 5% derate | setup slack +112.7 ps (SS) | +87.9 ps (SS), at a `pcs_*` output |
| hold, every mode, SS and FF | no negative slack, 8 ps uncertainty | +8.2 ps func, +6.5 ps shift removal (FF) | +8.9 ps func_eco, +6.3 ps shift removal (FF) |
| west input, east output budgets | base 372 / 419 ps, ECO 466 / 512 ps | met; latest `pcs_*` arrival 222.0 ps | met; latest `pcs_*` arrival 303.1 ps |
| output pins | base east, middle two thirds; ECO east half of the south edge, same order | east, y = 22.6 to 109.8 um (views check) | south, x = 92.8 to 183.5 um (ECO pin check, views check) |
| ECO disturbance | at most 3% of standard cells added, resized or moved, clock tree unchanged | | 48 added, 271 resized, 612 moved of 60,323 (1.54%); clock tree, logic, ports and outline unchanged (sign-off `frozen`) |
| cells | about 50,000 | 50,532 synthesized, 59,279 placed with scan and repair | 59,327 |
| `CANDIDATES` | 8 to 32, nearest 50,000 cells | 32 ([trial synthesis](runs/trial_synthesis.rst)) | |
| utilization | 48% of the area free of macros and halos | 48.0% netlist, 50.1% placed | |
| outline | rectangle about 1.4:1, long east-west, fixed at RTL freeze | 183.978 x 132.3 um (24,340 um2), 1.39:1 | same |
| routing and DRC | clean | 0 violations, 0 DRC markers; global route 0 overflow | 0 violations, 0 DRC markers |
| scan chains | eight, every chain shifts | 8 of 8 flushed in the final netlist | frozen |
| port registers | within 30 ps of the mean arrival | 3.9 ps (SS, sign-off) | 4.3 ps (SS, sign-off) |
| SLVT share | at most 35% of cells | 0.4% | 0.9% |
| throughput | 5.8 66b blocks a cycle or more | 5.83 | same RTL |
| latency | at most 24 line cycles | 19 (planned 22) | same RTL |
| layers | signals M1 to M7, power M8 and M9 | as set, sign-off `routing` | same |
| static IR drop | 3% per rail, 3 mW per SRAM | VDD 1.50%, VSS 1.55% with bumps as 12 um pads; 2.06% and 2.10% fed at one point per bump | VDD 2.18%, VSS 1.55% with pads |
| workload power | 80 mW planned | 76.6 mW by Liberty: 37.8 SRAMs, 6.4 clock network, 32.4 other logic (sign-off 87.0 mW with 0.65 mW added to each SRAM) | 77.5 mW (sign-off 87.9 mW) |
| mutants, coverage | 85% of 30, 70% of 20 in control; 90% | 30 of 30, 20 of 20; 99.5% lines, 98.2% branches | same RTL |

## Status

Signed off: base and ECO, each by a whole sign-off run from a clean checkout with the lock judged and by a release run, and the project's own scripts on those databases (scan shift through all eight chains, port registers and SLVT share, reset fan-out, four-state simulation after reset, the ECO pin check, and the views of both revisions with their check). Each of these was seen to fail on a bad input, except the skew and SLVT lines of the port register script, whose hold lines were seen to fail with a larger hold uncertainty. Also closed: the specification, the reference model and a testbench of eleven runs that checks every output block and catches every drawn mutant; the RTL, with the fixes of all three design reviews; constraints for `func`, `shift` and `func_eco`; synthesis, floorplan, pins, macro rows, supply grid, scan, clock trees with the gated SRAM clock branch, routing and GDS; the ECO as a scripted stage with its own sign-off configuration; the workload power goal; the hand-off views of both revisions (`make views`) and the [integration notes](doc/integration.rst). `signoff/pending` is empty.

Open and weaknesses:

- Each sign-off run's DRC deck covers 54 of the die's 266 windows, drawn by the command. Four other draws on the base (`--seed` 1 to 4) found no marker, and the five draws together covered 157 of the 266 windows (counted by `scripts/drc_windows.py`), so 109 were never checked. The kit has no antenna rules and no LVS deck, so LVS traces metal to the cells' pins, with the SRAMs as black boxes.
- A stuck-on enable of an SRAM clock gate changes power only, so no bench run could see it. No such mutant was in the mutant check's draw.
- The south macro row keeps about 60 ps of clock lead at FF against the 40 ps aimed at, because the earliest tap of the tree is the only one early enough for it. The macro inputs keep over 500 ps of setup slack at SS.
- Macro clock pin leads and slews are reported by the flow at the clock tree stage, on placement estimates. After routing, sign-off judges hold, slew and the clocks, but no per-pin lead was read. By the same estimate the north row buffer's loads see about 115 ps of slew at SS even at the largest size, since its net runs about 70 um from the root. The routed layout passes sign-off's clock pin slew and electrical checks.
- Hold closes with thin margins inside the block: +8.2 ps (func, FF) and +6.5 ps of removal (shift, FF). At the port registers the margin is at least +16.7 ps.
- A line reset shorter than about two `ring_clk` periods can pass between the ring-side synchronizer's samples and set no `STATUS` bit (described in the interface).
- The dense M8 and M9 mesh leaves no room for chip wires over the block.
- The project's equivalence target is run on the placed netlist only; for the final netlists, sign-off's `equiv` and `rtl` checks are the proof.

## RTL freeze

The RTL was first frozen at commit 6479670. The second design review (R15, R17 and R18 in [the review table](doc/design_review.rst)) reopened it, and it was frozen again at commit cc90920 for release 1.0. The power report of release 1.0 reopened it for the SRAM clock gates of release 1.1 (R19 to R22), and it is frozen at commit 5374396. The queue that R15 called for grew the netlist past the first outline, so the outline was derived again from this netlist (183.978 by 132.3 um) and is kept, with the pins and macro rows, through the ECO. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Using the repository

The test command, which CI runs, is

    make check

It runs the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, a four-state simulation after reset with its checker's bad input, the flow through global placement with its own checks, the equivalence of the placed netlist, and `signoff run --early` on the placed DEF.

`make -k signoff` builds base and ECO from the checkout, runs the sign-off command on each and then the project's own scripts (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_THREADS` sets the command's cores). Other targets are `make synth`, `make place`, `make layout` (routed DEF and GDS of the base), `make eco` (the ECO on the routed base), `make views` (GDS, LEF, Liberty for each corner, netlists, SPEF and SDC of both revisions), `make port-registers` and `make eco-port-registers` (clock arrival, skew and hold at the port registers), `make ir-points` (drop with one feed point per bump), `make pnr-pictures`, and `make bench`. Build products go to `build/`.

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Verilator, and the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

## Documents

- [Specification](doc/spec.rst): function, formats, latency, floorplan, clocking and power
- [Interface](doc/interface.rst): ports, ring protocol and registers
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst)
- [Runs](runs/README.rst)
