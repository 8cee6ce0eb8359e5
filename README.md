# Thelon-DMAP: FlexO-x Ethernet receive demapper

The demapper takes four FlexO instances from the FEC decoder, locks to each frame and multiframe, removes up to 200 ns of skew between them in 16 SRAM macros, demaps the 400GbE client from the GMP payload, reverses the 256b/257b transcoding and deals the 66b blocks into the 16 PCS lanes of 400GBASE-R, eight blocks a cycle at most. A 16-bit register ring reads its status and counters. It is one flat block in ASAP7, clocked at 1.074 GHz.

<img src="runs/img/placed_half_pairs.png" width="400" alt="trial placement, units coloured">

The block has been routed and taken through the whole sign-off run once, which failed on routing and DRC at the macro pin edges, on one removal check in shift mode and on static drop. The committed flow has since cleared DRC and slack and cut the router markers from 160 to 5, by a partial run. It is **not signed off**. The RTL is frozen at commit 6479670, and the outline of 179.442 by 128.79 um is kept from here on.

## Targets and results

Figures come from the runs named: the trial placement of commit a6f3556, the first full pass on the routed layout of the RTL of commit 6479670, and a partial run on the layout of the flow of commit 5725d79 ("committed flow"). The SRAMs have a typical-only timing view, so every figure near them is an estimate.

| target | specification | measured | from |
|---|---|---|---|
| line clock | 931 ps, 28 ps setup uncertainty, 5% derate | setup slack +135.9 ps after routing (+120 ps first pass, +85.4 ps placed) | [first full pass](runs/first_full_pass.rst), committed flow |
| hold, SS and FF | no negative slack, 8 ps uncertainty | +7.6 ps worst, all modes and corners (-1.4 ps in the first pass) | [first full pass](runs/first_full_pass.rst), committed flow |
| cells | about 50,000, at most 100,000 | 47,245 synthesized, 51,887 placed with scan and repair | [trial synthesis](runs/trial_synthesis.rst) |
| `CANDIDATES` | 8 to 32, nearest 50,000 cells | 32 | [trial synthesis](runs/trial_synthesis.rst) |
| utilization | 48% of the area free of macros and halos | 47.4% netlist, 49.4% placed | [trial placement](runs/trial_placement.rst) |
| outline | rectangle about 1.4:1, long east-west | 179.4 x 128.8 um, 1.39:1 | [trial placement](runs/trial_placement.rst) |
| global-route overflow | none before detailed routing | 1 track on M4 | [trial placement](runs/trial_placement.rst) |
| routing and DRC | clean | 5 router markers on M4 next to the macro rows (open), DRC clean on 47 of 234 windows; 160 and 11 in the first pass | [first full pass](runs/first_full_pass.rst), committed flow |
| scan chains | eight, every chain shifts | 8 of 8 flushed in the final netlist | [first full pass](runs/first_full_pass.rst), committed flow |
| clock skew, port registers | within 30 ps of the mean arrival | skew 14.6 ps, port-register skew 7.6 ps | [first full pass](runs/first_full_pass.rst) |
| SLVT share | at most 35% of cells | 0.5% routed | [first full pass](runs/first_full_pass.rst), committed flow |
| throughput | 5.8 66b blocks a cycle or more | 5.83 | bench `workload`, sign-off `bench_blocks_per_cycle` |
| latency | at most 24 line cycles | 17 | bench `workload`, sign-off `bench_latency_cycles` |
| west input, east output budgets | 372 ps in, 419 ps out | in the constraints; early sign-off `sdc` passes | CI |
| layers | signals M1 to M7, power M8 and M9 | as set; checked by the floorplan check | CI |
| static IR drop | 3% per rail, 3 mW per SRAM | VDD 11.8%, VSS 14.0% with 8.9 mW per SRAM (open) | [first full pass](runs/first_full_pass.rst) |
| power | about 80 mW planned | 179.6 mW, 142.7 mW of it in the SRAMs | [first full pass](runs/first_full_pass.rst) |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 caught | sign-off `mutants`, commit 4873527 |

## Status

Closed: the specification, the reference model and a testbench of ten runs that checks every output block and catches every drawn mutant; the whole RTL; constraints for `func` and `shift`; synthesis; floorplan, pin placement, macro rows, power grid, scan swap and stitching; placement within the timing target; equivalence of the placed scan netlist with the RTL; early sign-off of the placed layout.

Closed as well: clock trees, routing, GDS and a whole sign-off run, in which 24 checks passed, among them equivalence, the RTL match, gate-level simulation, crossings, LVS, clocks, electrical limits and the constraints checks; coverage (99.5% of lines, 98.8% of branches) in CI.

Open: five router markers next to the macro rows; static drop on both rails, where the limits also add 3 mW per SRAM on top of the macro's own Liberty power and so state more than the specification's 3 mW; the sign-off record; the ECO; the hand-off views. The committed flow's layout has been through routing, DRC, slack, macros and placement only, not yet a whole run. Open sign-off items are listed in `signoff/pending` with their figures.

## RTL freeze

The RTL is frozen at commit 6479670, after the first full pass called for no change to it. A later RTL change needs a reason from a report, a review or a failing test, named in its commit. The outline, 179.442 by 128.79 um with the pins and macro rows of the floorplan, is kept through the ECO.

## Using the repository

The test command, which CI runs, is

    make check

It runs the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, a four-state simulation after reset with its checker's bad input, the flow through global placement with its own checks, the equivalence of the placed netlist, and `signoff run --early` on the placed DEF. Other targets are `make synth`, `make place`, `make layout` (routed DEF and GDS), `make pnr-pictures`, `make bench` and `make signoff`. Build products go to `build/`.

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Verilator, and the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

## Documents

- [Specification](doc/spec.rst): function, formats, latency, floorplan, clocking and power
- [Interface](doc/interface.rst): ports, ring protocol and registers
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst)
- [Runs](runs/README.rst)
