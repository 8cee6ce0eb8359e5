Second pass
===========

The layout of commit a7948d4 was built from a clean results folder by ``make layout`` and taken through the whole sign-off run (``signoff run signoff/demapper.toml --record``, 8 jobs, 50 minutes). It carries the RTL changes of the second design review (R15, R17 and R18, commit cc90920), the outline derived again for the grown netlist, the kit's own macro abstract and a supply grid sized from the first routed power. The verdict was SIGNOFF PASS, with 27 checks passed and lock, frozen, antenna, rebuilt, levels, faults and record not applicable. The lock check had no lock folder beside the checkout that this run used; it passes in CI. The record check wrote the run's figures to ``runs/signoff.csv``.

.. image:: img/routed_second_pass.png
   :width: 60%

Changes and their causes
------------------------

RTL. The second review showed that a 16-slot marker group cannot hold the 400GBASE-R marker group, that the reset synchronizers drove synchronous resets and gate enables straight from their cleared stages, and that one corrupted PHASE field moved a correctly aligned gearbox (cases R15, R17 and R18 in the design review table). The reset fan-out check of the placement checks failed on the frozen RTL's layout before the change::

   fail loads/u_line_reset.stage2$_DFF_PN0_: 0 flip-flop data loads; other loads: u_line_reset.u_bypass/B2
   fail plain_stages: 0 plain flip-flops take a cleared stage's output

After the change it passes on the placed and the routed layout. Synthesis went from 47,484 to 50,559 cells and from 11,569 to 12,640 registers, 1,059 of them in the lane distributor's queue of twelve groups.

Outline. On the old outline the floorplan check failed::

   fail utilization: netlist cells 51.3% of 16990 um2 of rows

The outline was derived again at 48%, 4.5 um wider and 3.5 um taller, which keeps the ratio at 1.39 to 1 and gives 47.9%.

Macro abstract. The first pass's layout read a copy of the register file's LEF with its M4 supply rectangles cut back, while sign-off reads the kit's LEF. On the committed flow's layout, both the router's checker and OpenROAD's found five spacing faults with the kit's abstract and none with the copy, so the copy hid real faults. The layout now reads the kit's abstract. Via cuts between M4 and M5 are barred over each macro's pin strip, so every pin is entered along its M4 track, since the pad of a via at the pin centre came within 13 nm of the supply rectangles. The backs of neighbouring macro pairs stand 0.1 um apart for the 18 nm that their M1 to M3 obstructions need.

Grid. The first pass dropped 11.8% (VDD) and 14.0% (VSS). A scratch analysis of that layout put two thirds of the drop in the M8 and M9 mesh and a quarter in the macros' via stacks, and about 1 mV in the M7 risers. The mesh now has 2 um straps every 6 um on both layers, and the macro M5 straps stand every 2.16 um, so that every macro gets three or four straps of each rail. Each bump is fed as a 12 um pad on every M9 strap of its rail under it, instead of at one point. On this pass's layout, a sign-off run of power and drop alone with one point per bump read 3.49% (VDD) and 4.34% (VSS), both at macro clock buffers by the north edge, against 2.36% and 2.12% with 12 um pads, so the sign-off figure rests on the pad model stated in the specification.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - second pass
   * - setup slack, func, SS
     - +120 ps
     - +123.2 ps
   * - hold slack, func, SS / TT / FF
     - +22.6 / +12.1 / +6.7 ps
     - +16.8 / +9.1 / +5.0 ps
   * - hold and removal slack, shift, FF
     - -1.4 ps
     - +4.3 ps (removal at the line reset synchronizer)
   * - port-register skew, line_clk, SS
     - 7.6 ps
     - 5.2 ps
   * - synthesized cells
     - 47,468
     - 50,543
   * - cell area, die area
     - 8,640 um2, 23,110 um2
     - 9,451 um2, 24,340 um2
   * - global-route overflow, router markers
     - n/a, 160
     - 2 tracks, 0
   * - sign-off routing rules, DRC markers
     - 160, 11
     - 0, 0
   * - power (typical corner, workload)
     - 179.6 mW
     - 181.6 mW
   * - static drop, VDD / VSS
     - 11.8% / 14.0%
     - 2.36% / 2.12%
   * - mutants, coverage (lines, branches)
     - 30/30 and 20/20, 99.5%, 98.8%
     - 30/30 and 20/20, 99.5%, 98.2%
   * - bench: blocks a cycle, worst latency
     - 5.83, 17 cycles
     - 5.83, 19 cycles

Lines from the report::

   PASS  slack        45 of 45 items passed
     setup/func/SS 0.12316 ns, u_overhead_gmp.accumulator[0] to u_overhead_gmp.accumulator[14]
     removal/shift/FF 0.004292 ns, line_rst_n to u_line_reset.stage2/RESETN
   PASS  ir           2 of 2 items passed
     drop/VDD 2.3633 % (at most 3), 16.5 mV at u_deskew.g_instance[2].g_bank[1].g_half[0].u_sram.u_macro
     drop/VSS 2.1171 % (at most 3), 14.8 mV at u_deskew.g_instance[1].g_bank[0].g_half[0].u_sram.u_macro
   PASS  routing      6 of 6 items passed (0 violations, 0 shorts, 0 of 61543 nets open)
   SIGNOFF PASS demapper: 27 passed

Notes and open points
---------------------

- Global route left 2 tracks of overflow (one horizontal, one vertical) above the south row's first pin channel, and detailed routing was clean.
- Every figure near the SRAMs rests on their typical-only timing view and on their Liberty power plus the 3 mW per SRAM of the limits (8.9 mW each, 143 mW for the 16), which is more than the specification's 3 mW per SRAM. Power and drop are therefore estimates, on the high side.
- The drop passes with the bumps modelled as 12 um pads. With one point per bump it reads 3.49% and 4.34% on this layout. The bump pad size is the chip's to confirm.
- The project's own equivalence target serves the placed netlist in CI. Applied to the final netlists of the first pass's base and its ECO, it refused both alike (1,103 registers without a partner), so it was not used on final netlists, and it was not run on this pass's. Sign-off's ``equiv`` and ``rtl`` checks prove this pass's final netlist.
