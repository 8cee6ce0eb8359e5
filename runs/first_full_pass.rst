First full pass
===============

The layout of the flow as it stood at 01:56 on 2026-12-20, built from the RTL of commit 6479670 through clock trees, repair, global and detailed routing, fill and the GDS merge, was taken through the whole sign-off run (``signoff run signoff/demapper.toml``, 6 jobs, 50 minutes). The flow's clock-tree, routing and finishing scripts are committed with this record. They were changed after this layout was made (scan reordering, shift-mode hold repair, and a copy of the macro LEF), so the committed flow does not make this exact layout again, and its own result has not yet been through sign-off.

The verdict was SIGNOFF FAIL with 24 checks passed and five failed: routing, drc, slack, ir and record.

.. image:: img/routed_first_pass.png
   :width: 60%

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +120 / +340 / +375 ps
   * - hold slack, func, SS / TT / FF
     - +22.6 / +12.1 / +6.7 ps
   * - hold and removal slack, shift, SS / TT / FF
     - +4.9 / +0.7 / -1.4 ps
   * - clock latency and skew
     - 235 ps, 14.6 ps
   * - port-register skew
     - 7.6 ps
   * - placed cells, cell area, utilization with macros
     - 55,773, 8,640 um2, 59.1%
   * - wire length, vias
     - 400,679 um, 646,408
   * - router violations, DRC markers beyond a stock block's
     - 160, 11
   * - power (typical corner, workload)
     - 179.6 mW, of which 142.7 mW in the 16 macros
   * - static drop, VDD / VSS
     - 11.8% / 14.0% (82.5 mV / 98.0 mV)

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, power, lvs, corners, parasitics, clocks, electrical, sdc, constrained, exceptions and goals (latency 17 cycles against 24, 5.83 blocks a cycle against 5.8). Not applicable: frozen, antenna (the kit has no antenna rules), rebuilt, levels and faults.

Misses and causes
-----------------

Routing and DRC. The router's checker found 160 markers, all on M4 and all between a macro's ``VDD`` pin shape and a signal wire at the macro's pin edge::

   fail rules/Metal_Spacing/M4: 96 ... VDD and _0987_ at 40.290 114.444 um ...
   fail rules/Lef58EolKeepOut/M4: 34 ... VDD and _0997_ at 26.114 121.344 um ...
   fail rules/Corner_Spacing/M4: 29 ... VDD and g_instance[0].u_frame_lock._0127_ at 26.114 119.028 um ...
   fail drc rule/M4.S.2: 11 of 'Min. horizontal spacing between M4 : 40nm' at (26.10, 110.65) ...

The register file's abstract draws its M4 supply rectangles to within 24 nm of its own signal pins, where the rules need more, so every wire that reaches a neighbouring signal pin breaks the spacing to the supply shape. The flow now reads a copy of the abstract whose supply rectangles stop at the macro's M4 obstruction. That change is not yet through sign-off. It departs from the abstract that sign-off's macro check compares with, and it trims metal that the abstract declares, so a routing keep-out along the pin edges may be the sounder fix.

Slack. One removal check in shift mode at the fast corner misses by 1.4 ps, from ``line_rst_n`` to both stages of the line reset synchronizer. In shift the reset pin is an ordinary input with a minimum delay of zero, and the tree reaches the synchronizer 151 ps after the clock pin. The flow now repairs hold and removal in shift mode too.

Drop. Both rails fail the 3% limit, and the worst points lie on the macro rows (VDD 82.5 mV at a south-row macro, VSS 98 mV at a north-row macro). Standard cells over the macro columns see 40 to 80 mV, against 10 to 30 mV in the east region, where the same M8 and M9 mesh and M7 risers carry the gearbox's current. Two causes add up. The macros draw 8.9 mW each in this analysis: their Liberty's internal power is counted and the specification's 3 mW per SRAM is added on top of it, because the limits give it as ``macro_mw``, which the sign-off command adds to each instance. At the specified 3 mW the 16 macros would draw 48 mW, not 143 mW, and the block about 85 mW, near the planned 80 mW. The grid over the rows is also weak: the macro straps on M5 reach M8 through stacks of at most two cut rows, and the 0.16 um M7 risers at 10.8 um are the only path from the M1 and M2 rails to the mesh. The macro power is listed as pending because the limit states more power than the specification. The grid needs wider and denser risers and more cuts on the macro stacks, sized from these figures.

Record. ``runs/signoff.csv`` has no figures yet. They are to be recorded once routing, DRC and drop pass.

Layout of the committed flow
----------------------------

The flow as committed in 5725d79 made a second layout at 02:41, with the trimmed macro abstract, shift-mode repair and scan reordering. Only the checks that had failed on layout, plus placement and macros, were run on it (``--only routing,drc,slack,macros,placement``, 14 minutes), and they do not make a whole sign-off run.

.. list-table::
   :header-rows: 1

   * - check
     - first pass
     - committed flow
   * - routing, router markers
     - 160
     - 5 (four M4 spacing, one end-of-line keep-out)
   * - drc, markers beyond a stock block's
     - 11 (M4.S.2)
     - 0, on 47 of 234 windows
   * - slack, worst
     - -1.4 ps (removal, shift, FF)
     - all items pass; setup +135.9 ps, hold +7.6 ps
   * - macros, placement
     - pass
     - pass

The five router markers left lie next to the macro rows between supply shapes and signal wires (for example ``VDD and net2239 at 34.416 112.992 um``). On the same layout the scan shift simulation of the project passed through all eight chains (1,596 or 1,597 flip-flops on ``line_clk``, 392 on ``ring_clk``) and failed, as it must, on a copy with chain 3 broken. The port-register report kept every port register within 6 ps of its clock's mean arrival (1,099 on ``line_clk``, 37 on ``ring_clk``, limit 30 ps), and the SLVT share was 0.5% of 55,156 cells. Drop, power and the other checks were not rerun on this layout, and the grid is the same as in the first pass.

On the committed flow's layout the tree builder kept ``line_clk`` skew at 11.7 ps (slow) and 14.0 ps (fast), and the SRAM clocks arrive 38 to 44 ps before the registers that feed them at the fast corner, where their 50 ps of hold binds. Hold repair added 3,514 buffers: about 1,920 on the input ports, whose zero minimum delay counts from the early mean arrival, 957 between stages clocked through different gates, 436 on scan links that cross clock leaves (after reordering the chains by leaf, which took the count from about 5,700 to 3,100 and the scan wire from 19.5 to 28.5 mm), and about 200 others. With the kit's macro abstract, detailed routing does not close (6,088 violations, 624 shorts to the supplies). The router's own checker also marks the 8 nm gaps between the backs of neighbouring macro pairs at 6 places, which sign-off's routing check does not count. A 0.1 um gap there is the next floorplan change to try.

Not run
-------

This run used the typical-only view of the SRAMs, so every figure near them is an estimate. The scan shift simulation and the port-register report were made on the committed flow's layout, above, not on the first-pass layout.
