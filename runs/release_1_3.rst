Release 1.3: short line reset seen in STATUS, by metal only
===========================================================

Release 1.2 of the ring node has two faults of a short line reset. A reset that holds the line domain for less than about two ``ring_clk`` periods can fall between two samples of ``u_ring_node.u_line_reset_sync`` and set no ``STATUS`` bit, while the counters read zero from the next snapshot on. The same reset clears the line side's ``acknowledge`` and ``u_request_sync``, so the line side loads the snapshot again a few line cycles into the reset while a copy of the old one may be under way, and the shadow can take a mix of the two with both ``STATUS`` bits clear (finding R28). Release 1.3 corrects both in the ECO revision, which the chip carries, by a change of metal and vias only on its release 1.2 routed database. The base revision stays at release 1.2 and is built and signed off as before.

.. image:: img/status_change_release_1_3.png
   :width: 60%

The picture shows the window from x = 44 to 80 um and y = 66 to 92 um of the routed ECO revision: the spare cells in use (yellow, cluster 43 at y = 73 um) and the nets that were routed again (green), up to the ring node's handshake and synchronizer cells at y = 82 to 84 um.

Function
--------

The form of the fix was chosen from the cycle-by-cycle cases of a short and a long reset, with and without a snapshot request in flight, and from the four-state simulation after power-up. The specification's section on the line reset status gives the four forms of the line side that were worked through and why three were set aside. In short:

- a catch (a flip-flop with an asynchronous set) in the ring domain is set by ``line_rst`` and holds until the synchronizer's output is high, and feeds the synchronizer in place of ``line_rst``,
- ``u_request_sync`` loses its reset and ``acknowledge`` holds through a line reset, so every acknowledge edge carries a capture and the snapshot is never loaded during a reset,
- the ring raises no request while the synchronized line reset is high, so that the handshake registers that no reset clears become known after power-up also when the line reset is released long after the ring reset (by reading: the bench releases the line reset first, and its four-state run passes without this term too).

The RTL, bench and constraint changes are patches in ``eco/status``, applied by ``make status-src`` to a copy under ``build/status/src``. ``rtl/``, ``tb/``, ``model/``, ``constraints/`` and the build steps of both revisions are unchanged, and the lock compares unchanged.

Bench
-----

The bench patch adds a twelfth run, ``line_reset_short``. It pulses ``line_rst_n`` for 1, 2, 3 and 5 line cycles, 6 ns and 12 ns, at 0.2, 1.0, 1.8, 2.6, 3.4 and 4.2 ns after a ring edge, and gives each pulse twice with back-to-back ``STATUS`` reads one ring cycle apart, so every ring cycle up to the first snapshot after the pulse is sampled. Each pulse must show ``STATUS`` bit 1, ``STATUS`` may not change before bit 1 sets, every read after the first with bit 1 clear must read 0000, and the lock and justification registers read after the first snapshot must be zero. The RTL patch holds the assertion ``snapshot_still``: at a copy, the snapshot must equal its values at the two ring edges before. It is in the RTL because the bench may not reach into the design, so it runs in RTL simulation only.

.. list-table:: The patched bench on both RTL forms (sign-off bench runs of the patched copy)
   :header-rows: 1

   * - RTL
     - ``line_reset_short``
     - the other 11 runs
   * - release 1.2 with the assertion
     - fails at pulse 0 (one line cycle): ``Assertion failed in demapper_tb.dut.u_ring_node.snapshot_still``. Without the assertion the run goes on and fails pulses 0 and 1: ``STATUS bit 1 never set``
     - pass
   * - release 1.3
     - pass
     - pass

The 1.2 run was made on a copy of the patched sources with ``rtl.patch`` left out. The twelve runs took 38.8 s of simulator time together, against the bench's 40 s, of which ``line_reset_short`` took 4.0 s. To stay inside that, the run has no 8-cycle or 11 ns pulse and tries each length at one phase only. The bench cannot tell from the ports whether a copy is in flight at a pulse, so it sweeps the phase and a delay of 0 to 2 ring cycles instead, and in a direct simulation of the 1.2 RTL that went on past the first failure the assertion fired at pulses 0, 1, 3 and 4. A mix in the shadow that lasts only a few cycles is caught by the assertion, not by the bench's reads, which come about 28 ring cycles after the pulse.

Cells and nets
--------------

``eco/status/metal.tcl`` works on a copy of the routed 1.2 ECO database. It finds every cell and net by query (the synchronizer's first stage and the gate in front of it, the line and ring reset trees by tracing buffers and inverters from the reset synchronizers' bypass cells, the handshake flops and their gates), takes the spares from ``eco/status/spares.txt`` by role, clears the dont-touch marks on what it joins or cuts, moves 23 pins, destroys the wires of the 19 nets that they touch and routes those nets with every other net held as a special net. No cell is added, removed, moved or resized. The GDS is written by the flow's last stage.

.. list-table:: Cells taken into use
   :header-rows: 1

   * - cell
     - role
     - distance from the cell that it serves (between cell origins)
   * - ``spare_43_dff_set_reset`` (DFFASRHQNx1)
     - catch, on ``clknet_leaf_11_ring_clk``
     - 14.4 um from the synchronizer's first stage
   * - ``spare_43_nand``, ``spare_43_nor``
     - next state of the catch
     - beside it
   * - ``spare_43_oai``
     - ``acknowledge`` held through a line reset
     - 19.2 um from ``acknowledge``
   * - ``spare_43_or``
     - request paused while ``line_in_reset`` is high
     - 13.7 um from the request toggle's gate
   * - ``spare_43_tie_high``, ``spare_43_tie_low_0``
     - reset inputs of the request synchronizer's gates
     -

::

   [INFO FLW-0973] status: 19 nets to route: _0830_ _0840_ _0852_ _0853_ _1514_ _1516_ _1523_ _1530_
     spare_43_high spare_43_low_0 spare_43_low_1 net4272 net5336 clknet_leaf_11_ring_clk
     u_ring_node.line_reset_caught_n u_ring_node.line_reset_clear_n u_ring_node.line_reset_next
     u_ring_node.acknowledge_next u_ring_node.request_hold_n

The router left 9 violations after its first pass and none after the second, the antenna check found no violation, and the design rule check of the routed database none (excerpts in ``tools/log_excerpts.txt``). The router also reports one place where the double spacing of a clock net's non-default rule is not kept beside a held wire, on ``clknet_leaf_9_line_clk``, which the ECO stage of release 1.2 reported at the same place. That spacing is the flow's own rule for clock nets, not a rule of the kit, and sign-off's ``routing`` and ``drc`` pass.

Checks of the project
---------------------

Every check reads the list of spares in use (``SPARES_IN_USE``) in place of the ``spare_*`` name match, and each was seen to fail on a bad input (``make status-check-cases``, ``make status-xsim-cases``).

::

   pass spares: spares: 953 cells in 48 clusters (...), 7 listed in use; every input on a spare tie cell,
     no output net, all fixed
   pass scan_swap: 12636 scan flops, 0 plain ones left, 0 scan enables off scan_en, listed non-scan catch
     spare_43_dff_set_reset
   pass catch_set/spare_43_dff_set_reset: SETN on _1523_, the line reset inverted
   pass catch_loads/spare_43_dff_set_reset: QN through _7088_ to u_ring_node.u_line_reset_sync.meta$_SDFF_PP0_/D;
     next-state gates spare_43_nor/A; other loads: none
   [INFO FLW-0833] constraints: every endpoint constrained, every register clocked outside the spares
   x_after_reset: pass, 108608 line and 20221 ring edges checked
   x_handshake: pass, 19878 ring edges checked
   scan flush: 8 of 8 chains pass
   pass pcs_pins: 570 pins in slot order on the south edge
   pass other_pins: 576 pins unchanged

.. list-table:: Bad inputs
   :header-rows: 1

   * - input
     - check and result
   * - the list without ``spare_43_nand``
     - placement, reset fan-out and constraint checks fail (``fail spares: ... spare_43_nand/A is on _0840_, not a spare tie net``, ``FLW-0834``)
   * - the list with an idle ``spare_00_dff_0``
     - constraint check fails (``FLW-0832``, its tied clock pin)
   * - the catch's ``SETN`` moved onto the uninverted line reset
     - ``fail catch_set/spare_43_dff_set_reset: SETN on _1510_, the line reset uninverted``
   * - a second gate on the catch's output
     - ``fail catch_loads/spare_43_dff_set_reset: QN to no synchronizer; ... other loads: 2 gates (_7088_, _7089_)``
   * - an ``acknowledge`` that toggles on each capture, in the four-state run
     - ``x_handshake: request 0 request_line 0 acknowledge x acknowledge_ring x ...``

The placement check, written for placed layouts, reports utilization and the ``pcs_*`` pins as failures on the routed ECO revision (fill cells and the ECO's south pins), so ``make status-check-floorplan`` judges its other lines. The pins are held by the ECO pin check instead. The four-state run of the bench releases the line reset first, so it passes without the request pause too, and the need for the pause rests on reading the logic.

Timing of the new paths
-----------------------

``make status-paths`` extracts the routed layout and times each corner in a session of its own, with the patched constraints.

.. list-table:: Worst path of each kind (ps)
   :header-rows: 1

   * - path
     - SS
     - FF
   * - line reset to the catch's set pin (recovery, under the crossing's bound of 931 ps)
     - +774.0
     - +832.5
   * - catch to the synchronizer's first stage (setup, hold)
     - +4,708.5, +72.4
     - +4,773.4, +31.9
   * - catch's next state (setup, hold)
     - +4,556.3, +72.4
     - +4,693.8, +31.9
   * - ``acknowledge`` hold gate (setup, hold)
     - +611.9, +97.9
     - +730.1, +44.3
   * - request pause gate (setup, hold)
     - +4,408.6, +139.1
     - +4,618.7, +65.2
   * - line reset to the line registers (setup, hold)
     - +252.0, +90.8
     - +539.2, +46.5
   * - clock arrival at the catch, the synchronizer's two stages
     - 187.3, 184.7, 187.3
     - 109.1, 107.6, 109.0

The catch sits on the ``ring_clk`` leaf of the synchronizer's second stage, which gained one sink and about 8 um of wire. The same script run on the release 1.2 ECO database fails, since it finds none of the new paths, and gives the same line reset figures as release 1.3 (+252.0 and +90.8 ps at SS, +539.2 and +46.5 ps at FF), so the added set pin and the rerouted reset nets cost the line registers nothing.

Sign-off
--------

``make -k signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=10`` was run on a fresh clone of commit 8389af4, with ``build/`` empty and the lock beside it. It rebuilt the base and ECO DEFs of release 1.2 byte for byte, and signed off all three configurations:

::

   SIGNOFF PASS demapper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS demapper_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS demapper_status: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Lines of the ``demapper_status`` run, with the ECO's of the same clean run where they differ:

::

   frozen base_layers pass 0 changes        (ports, pins, pin_order, outline: 0 changes)
   equiv registers pass 12673 of 12673 registers' next states proved equal to the synthesised netlist
   equiv clocks pass 12641 of 12641 registers' clocks and edges proved equal to the synthesised netlist
   rtl registers pass 12673 of 12673 registers' next states proved equal to the RTL
   rtl resets pass 12641 of 12641 registers' resets and sets proved equal to the RTL
     (ECO 1.2: 12672 next states, 12640 clocks and edges, 12640 resets and sets)
   crossings other/u_line_reset.retime2 pass 1 crossings
   note: listed with a reason, and not verified: other/u_line_reset.retime2
   ir drop/VDD pass 2.2534 % (at most 3), 15.8 mV at output2090 (117.855, 1.35)

The synthesis of the patched RTL, which gives ``files.synth`` and reads the frozen constraints because the patched ones name a spare cell, reports the clock of ``ring_clk`` missed by 254 ps on the path from ``retime2`` to the catch's set (log excerpt in ``tools/log_excerpts.txt``). Those constraints carry no bound for that path, so it is timed there as an ordinary path between the two clocks. Sign-off and ``make status-paths`` time it under the crossing's bound of one line period, with +774.0 ps at SS.

The one more register in every count is the catch, paired with the RTL's ``line_reset_caught`` although the layout names it ``spare_43_dff_set_reset``. Every project script of ``make signoff`` passed on the same build, those of release 1.3 included: the four-state run with the handshake check and its bad case, the scan flush of all eight chains, port registers and SLVT share, the ECO pin check, the new path timing, the three checks with the list of spares in use and their bad cases, and the views of the revision with their check. The whole run took 185 minutes on the shared machine, and ``make`` ended with no failed target.

The release run, ``signoff run signoff/demapper_status.toml --release -j 10``, was made from a fresh clone of commit 657c3ab, the commit that carries the renewed ``runs/signoff.csv``, with the patched copy made by ``make status-src`` in that clone and the layout and synthesis of the clean-checkout build of 8389af4. It took 49 minutes:

::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS demapper_status: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base and the ECO revision of release 1.2 keep the release runs of release 1.2 (commit 2492351), since their databases are rebuilt byte for byte.

.. list-table:: Release 1.3 against the ECO revision of release 1.2 (clean-checkout run of 8389af4)
   :header-rows: 1

   * - figure
     - ECO 1.2
     - ECO 1.3
   * - setup slack, ``func_eco`` SS
     - +86.9 ps
     - +87.6 ps
   * - setup slack, ``shift`` SS
     - +461.8 ps
     - +503.8 ps
   * - hold slack, FF (``func_eco`` and ``shift``)
     - +4.6 ps
     - +4.6 ps
   * - new paths (``make status-paths``)
     -
     - recovery at the catch's set +774.0 ps SS; worst new hold +31.9 ps FF
   * - line reset to the line registers, SS setup and FF hold
     - +252.0 ps, +46.5 ps
     - +252.0 ps, +46.5 ps
   * - power, sign-off (workload by Liberty)
     - 87.07 mW (76.67 mW)
     - 87.07 mW (76.67 mW)
   * - static drop with pads, VDD and VSS
     - 2.25%, 1.35%
     - 2.25%, 1.35%
   * - cells placed, changed against the start
     - 60,566
     - 60,566, none added, removed, resized or moved
   * - nets routed again
     - 1,613 against the base
     - 19 against ECO 1.2
   * - wire length
     - 501,320 um
     - 501,487 um
   * - DRC windows of the changed nets
     -
     - 15, all checked, no marker

DRC windows of the change
-------------------------

The 19 rerouted nets lie in 15 of the deck's 266 windows of 9.7 by 9.5 um (columns 3 to 7, rows 6 to 9, from ``scripts/drc_windows.py --nets``). The clean run's own draw checked 54 windows, and draws of the ``drc`` check alone with ``--seed`` 1, 2, 3, 4, 13 and 14, each in its own folder, covered 178 windows in all with all 15 of the change among them. No draw found a marker. The default draw notes 31,258 markers in the 12 rules that stock blocks break too, against the ECO's 31,251. The draw picks windows partly by their wire count, so the two sets of windows can differ, and sign-off does not judge those rules.

::

   178 different windows in all
   macro             54      14
   empty rows         3       0
   logic            209     164
   15 of 15 windows of the named nets checked

Not run, open and weaknesses
----------------------------

- The crossing from the line reset into the catch is taken by the sign-off command on its reason alone (scheme ``other``), because its structural schemes refuse a first stage that holds itself. Its structure is held by the project's reset fan-out check, and its function by the bench.
- The bench's new run cannot tell whether a snapshot copy is in flight at a pulse, and covers each pulse length at one phase. The snapshot assertion runs in RTL simulation only.
- The four-state run does not reach the power-up order in which the line reset outlasts the ring reset, for which the request pause was added, so that term rests on reading.
- The catch is a non-scan flip-flop, and its capture value is unknown to a test pattern.
- Gate-level simulation with delays, and timing of the catch's set against its clear in the same ring cycle (a metastable catch resolves within the synchronizer), were not run.
- The placement check reports utilization and pins as failures on a routed layout, so its other lines are judged on this revision.
- 88 of the 266 DRC windows of the revision were never checked (40 over macros, 3 empty, 45 logic), none of them in the change.


