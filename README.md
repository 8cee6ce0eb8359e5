# Thelon-DMAP: FlexO-x Ethernet receive demapper

The demapper takes four FlexO instances from the FEC decoder, locks to each frame and multiframe, removes up to 200 ns of skew between them in 16 SRAM macros, demaps the 400GbE client from the GMP payload, reverses the 256b/257b transcoding and deals the 66b blocks into the 16 PCS lanes of 400GBASE-R, eight blocks a cycle at most. A 16-bit register ring reads its status and counters. It is one flat block in ASAP7, clocked at 1.074 GHz.

<img src="runs/img/routed_second_pass.png" width="400" alt="routed layout of the second pass">

The base layout passes the whole sign-off run (**SIGNOFF PASS**, second pass, layout of commit a7948d4), and so does the timing ECO that moves the output bus to the south edge, built on that base by script and signed off by its own configuration (**SIGNOFF PASS**). The RTL was reopened for the second design review and is frozen again at commit cc90920, with an outline of 183.978 by 132.3 um derived from that netlist.

## Targets and results

Figures come from the whole sign-off runs of the [second pass](runs/second_pass.rst) (layout of commit a7948d4, RTL of commit cc90920) and of the [ECO](runs/eco.rst) on that base, both recorded in `runs/signoff.csv`. The SRAMs have a typical-only timing view and a Liberty power that the limits add to, so every figure near them is an estimate.

| target | specification | base | ECO |
|---|---|---|---|
| line clock | 931 ps, 28 ps setup uncertainty, 5% derate | setup slack +123.2 ps (SS) | +80.3 ps (SS), at a `pcs_*` output |
| hold, every mode, SS and FF | no negative slack, 8 ps uncertainty | +5.0 ps func, +4.3 ps shift (FF) | +5.4 ps func_eco, +4.3 ps shift (FF) |
| west input, east output budgets | base 372 / 419 ps, ECO 466 / 512 ps | met (sign-off `sdc`, `slack`) | met (sign-off `sdc`, `slack`) |
| output pins | base east, middle two thirds; ECO east half of the south edge, same order | east, checked by the floorplan check | south, checked by the ECO pin check |
| ECO disturbance | at most 3% of standard cells added, resized or moved, clock tree unchanged | | 43 added, 268 resized, 615 moved of 59,859 (1.55%); clock tree, logic, ports and outline unchanged (sign-off `frozen`) |
| cells | about 50,000, at most 100,000 | 50,543 synthesized, 58,814 placed with scan and repair | |
| `CANDIDATES` | 8 to 32, nearest 50,000 cells | 32 ([trial synthesis](runs/trial_synthesis.rst)) | |
| utilization | 48% of the area free of macros and halos | 47.9% netlist, 49.9% placed | |
| outline | rectangle about 1.4:1, long east-west | 183.978 x 132.3 um, 1.39:1 | same |
| routing and DRC | clean | 0 violations, 0 DRC markers; global route 2 tracks over | 0 violations, 0 DRC markers |
| scan chains | eight, every chain shifts | 8 of 8 flushed in the final netlist | frozen |
| port registers | within 30 ps of the mean arrival | 5.2 ps (SS), clock skew within `clocks` | 4.8 ps (SS) |
| SLVT share | at most 35% of cells | 0.1% | |
| throughput | 5.8 66b blocks a cycle or more | 5.83 | same RTL |
| latency | at most 24 line cycles | 19 (planned 22) | same RTL |
| layers | signals M1 to M7, power M8 and M9 | as set, sign-off `routing` | same |
| static IR drop | 3% per rail, 3 mW per SRAM | VDD 2.36%, VSS 2.12% at 8.9 mW per SRAM, bumps as 12 um pads | VDD 2.36%, VSS 2.12% |
| power | about 80 mW planned | 181.6 mW, about 143 mW of it in the SRAMs | 182.5 mW |
| mutants, coverage | 85% of 30, 70% of 20 in control; 90% | 30 of 30, 20 of 20; 99.5% lines, 98.2% branches | same RTL |

## Status

Closed: the specification, the reference model and a testbench of eleven runs that checks every output block and catches every drawn mutant; the RTL, with the fixes of both design reviews; constraints for `func`, `shift` and `func_eco`; synthesis, floorplan, pins, macro rows, supply grid, scan, clock trees, routing and GDS; a whole sign-off run of the base that passes, with its figures recorded in `runs/signoff.csv`; the project's own scripts on the final base (scan shift through all eight chains, port registers and SLVT share, reset fan-out, four-state simulation after reset), of which the scan shift, reset fan-out and four-state checks were each seen to fail on a bad input; the ECO as a scripted stage with its own sign-off configuration and a whole sign-off run that passes; the hand-off views (`make views`).

Open, in `signoff/pending` as the project's own rows: the limits add 3 mW to each SRAM on top of its own Liberty power, which states more than the specification's 3 mW per SRAM (drop and power pass at the higher figure); the drop passes with the bumps fed as 12 um pads, and with one point per bump it reads 3.49% and 4.34% on the same layout, so the pad size is for the chip to confirm. Both sign-off runs ran from a checkout without the lock folder beside it, so their `lock` check was not applicable; CI runs it and it passes. The base and the ECO were built and judged step by step from a checkout of the committed flow (`make layout`, `make eco`, the two sign-off runs and the scripts), not by one `make -k signoff` from a clean checkout, and `signoff run --release` has not been run.

## RTL freeze

The RTL was first frozen at commit 6479670. The second design review (R15, R17 and R18 in [the review table](doc/design_review.rst)) reopened it, and it is frozen again at commit cc90920. The queue that R15 called for grew the netlist past the first outline, so the outline was derived again from this netlist (183.978 by 132.3 um) and is kept, with the pins and macro rows, through the ECO. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Using the repository

The test command, which CI runs, is

    make check

It runs the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, a four-state simulation after reset with its checker's bad input, the flow through global placement with its own checks, the equivalence of the placed netlist, and `signoff run --early` on the placed DEF. Other targets are `make synth`, `make place`, `make layout` (routed DEF and GDS of the base), `make eco` (the ECO on the routed base), `make views` (LEF, Liberty for each corner, netlists, SPEF, SDC and GDS of a routed database), `make pnr-pictures`, `make bench`, and `make -k signoff`, which builds base and ECO from the checkout, runs the sign-off command on each and then the project's own scripts. Build products go to `build/`.

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Verilator, and the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

## Documents

- [Specification](doc/spec.rst): function, formats, latency, floorplan, clocking and power
- [Interface](doc/interface.rst): ports, ring protocol and registers
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst)
- [Runs](runs/README.rst)
