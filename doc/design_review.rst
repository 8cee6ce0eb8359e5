Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. Each worked concrete cases through it and reported the faults that a case could show. The plan was then fixed. The table keeps each finding, the change made, and the bench run or flow run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A gearbox that cut only pairs of blocks (514 bits) held a complete block across the next frame's 20 overhead words whenever a frame's data ended one block past a pair, about every other frame. That block then waited about 26 cycles, for a latency of 39 to 45 cycles against 24.
     - serious
     - The gearbox cuts every complete block at once, zero, one or two a cycle. The compactor passes each chunk on at once with its length, and the east bus has one valid bit for each half.
     - Bench ``workload``: latency of every block of a whole multiframe against 24 cycles, including a frame that ends on a one-block residue.
   * - R2
     - Nothing gave the 257b phase when reading started, and a frame's data is not a whole number of blocks, so the phase changes from multiframe to multiframe. A corrupted justification count shifted the phase for good while lock and deskew stayed up.
     - serious
     - The PHASE field in frame 0 of every multiframe gives the boundary in frame 1. The gearbox starts from it, checks its running phase against it every multiframe and restarts on a mismatch or on a window with too many bad blocks. The count is taken with the CRC and the increment and decrement rules.
     - Bench ``justification`` (corrupted count), ``phase_field`` (corrupted and wrong PHASE), ``workload`` (start on several multiframes).
   * - R3
     - Clock gates enabled by the stage valid stayed closed while the reset cleared the valids, so residue, fill levels and pointers behind them never saw the synchronous reset and stayed unknown after power-up.
     - serious
     - Every gate's enable includes the domain's synchronized reset. Pointers, counters and state machines are on ungated clocks.
     - Bench ``line_reset`` (reset in mid-traffic with data in flight), the four-state simulation after reset, and gate-level simulation from random starts in sign-off.
   * - R4
     - Ring words were told apart by position alone. A ring reset between a forwarded header and its data word swapped header and data for every later pair, and a data word could execute as a header in another node.
     - serious
     - Header flag on the ring in both directions. A node in reset drives no valid and, after release, drops words until a header.
     - Bench ``ring_reset`` (reset between header and data, header in the first cycle after release).
   * - R5
     - A read that crossed to the line domain and back took 3 to 6 ring cycles and missed its data slot, back-to-back reads collided, and no answer came during a line reset.
     - serious
     - A continuous handshake copies all counters into ring-domain shadow registers. Reads are served from the shadow in their own slot, a status bit marks a line reset or a stale shadow, and reading a low half holds the high half.
     - Bench ``ring_access`` (back-to-back reads and writes, low and high halves) and ``line_reset`` (reads during the reset and in the first cycle after it).
   * - R6
     - One instance that lost lock stopped the common read, and the other three buffers then overflowed and counted overflows with no real skew. After relock, old residue was put in front of the new stream.
     - serious
     - Overflow counts only in run, where all four hold multiframe lock. Every return to align or idle flushes everything downstream, and the gearbox waits for a new PHASE.
     - Bench ``lock_loss`` (one instance loses and regains lock in mid-traffic, ``OVERFLOW`` unchanged, output resumes with a marker group).
   * - R7
     - The pipeline table counted registers only. The gap before the input word that completes an aligned word and a marker group ahead of a block add up to 3 cycles, so the stated reserve of 5 was about 2.
     - serious
     - The waits are in the table, and the register stages were cut to 16, for 19 of 24 cycles planned.
     - Bench ``workload``: worst latency printed as ``FIGURE latency_cycles`` and held to 24 by a goal of the sign-off configuration.
   * - R8
     - The die was sized at 0.1 um2 a cell, but about 10,000 scan flip-flops alone take 3,600 um2, so 50,000 cells filled about 69% of the planned free area instead of 48%.
     - serious
     - The die is sized from the first synthesis's cell area at 48% of the area free of macros and halos, and each region from its units.
     - Trial synthesis cell area per unit, and the floorplan check on the placed design.
   * - R9
     - About 1,000 gearbox wires and the lane logic cross any cut of a 33 um east region, near or over all its vertical tracks before local nets and the grid.
     - serious
     - East region about 60 um wide, gearbox and lane logic in columns side by side, no M5 straps across it.
     - Global-route congestion map of the trial placement.
   * - R10
     - About 80 mW in 0.017 mm2 is about 4.6 W/mm2. A sparse M5 ladder and a plain M8 and M9 grid fed at bumps 50 um apart drop 4 to 8%, against 3%.
     - serious
     - Dense M8 and M9 mesh, M5 straps over the macro rows crossing every macro supply pin, feed points every 50 um on M9, straps sized from the first routed power.
     - Sign-off ``ir`` with the feed points in the configuration, at the first full pass.
   * - R11
     - The north macro row covers the middle of the north edge, leaving no room there for the ring node, the reset synchronizers and the clock root.
     - minor
     - They sit in the central band below the north row, and their north pins are routed over the macros on M5 to M7.
     - Floorplan script and layout picture.
   * - R12
     - In the ECO's ``func_eco`` mode the locked ``func`` port entries do not match, so reset and test ports have no budget.
     - minor
     - The ECO configuration adds ``func_eco`` entries, named groups first and then a catch-all at 50% in and 55% out.
     - ``signoff run`` of the ECO configuration, check ``sdc``.
   * - R13
     - A claim that a named port entry may only tighten a catch-all entry, so that the catch-all must be the loosest.
     - minor
     - No change. That rule covers an entry whose name and modes are both catch-alls. The locked catch-all entries carry modes, so entries bind in order and the last ``func`` entry holds the data buses' budgets, and the limits file validates.
     - ``signoff validate`` of the limits and the ``sdc`` check of the first full pass.

Second review
-------------

A second review of the plan, by reading alone, gave five more cases. Each was worked through the design as it then stood, with a directed test or check. R14 and R16 were already handled by the design, and R15, R17 and R18 changed it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R14
     - After a restart all four buffers store from frame 0, whose justification count came in the frame before, which was never stored. Cut with a stale count, frame 0 would put the stream 128 bits off the phase taken from frame 0, and frames 1 to 7 would be cut at wrong boundaries, about half of the false headers reading as all data.
     - serious
     - Already handled. Frame 0 after a restart is read for its overhead alone, and the gearbox opens at frame 1 with the count and PHASE from frame 0. The specification now states this.
     - Bench ``lock_loss``: each frame from 17 on has its own count, so frame 0 of each restart differs from the count held before it and from frame 1's. Every data group from the first block of frames 6, 22 and 30 is compared with the client's own stream, and no bad header or error block is counted.
   * - R15
     - The marker group was planned as 16 slots of 66 bits. A 400GBASE-R marker is 120 bits, and the marker group with its pad and status takes 2,056 bits, the space of eight 257b blocks. Restoring 16 slots where the mapper removed 32 leaves the encoder four blocks short in each marker period, and a queue sized for two inserted cycles overflows at peak input.
     - serious
     - The marker group is eight groups of four slots over four cycles, every 163,832 data groups, and the queue holds twelve groups. An assertion in the RTL fails a run if the queue would overflow. The latency plan grows to 22 cycles.
     - Bench ``peak`` (every word data, the first and the periodic marker group at two groups a cycle) and ``workload`` (periodic spacing, latency 19 cycles).
   * - R16
     - A transaction executed by one node was executed again by the next node on the daisy chain, because only other nodes decrement the hop count. The next node overwrote the read data, and a write changed both nodes.
     - serious
     - Already handled. The header's done bit is set by the node that executes it, and a node executes only a header with done clear and a hop count of zero.
     - Bench ``ring_access``: executed reads and writes leave with done set, and the words that the block sent out are fed back into it as the next node would receive them. They pass unchanged, and ``SCRATCH`` keeps its value.
   * - R17
     - The reset synchronizer's output falls at any time relative to its clock when the pin falls, yet it drove synchronous resets and clock-gate enables. Some bits of a register could take the reset and others miss it (a forwarded header with its valid set and its hop count cleared), and a gate enable that changed as its latch closed could cut a clock pulse.
     - serious
     - Two plain flip-flops follow each synchronizer, and only the second drives the domain's resets and gate enables. The domain enters reset two edges after the pin falls and leaves it four edges after the pin rises.
     - The reset fan-out check of the placement checks, which failed on the layout of the frozen RTL. Bench ``line_reset`` and ``ring_reset``: exact entry and release edges, and a pulse shorter than one period that still resets the domain.
   * - R18
     - One uncorrectable error in the PHASE field of one multiframe made a correctly aligned gearbox take the wrong phase and cut eight frames of blocks one bit off, about half of them leaving unmarked. The field's complement half catches a single corrupted half, but not both halves changed together.
     - serious
     - A single mismatch is counted and the running phase is kept. The gearbox takes the new phase only when the next valid PHASE shows the same difference, or after a loss window.
     - Bench ``phase_field``: one corrupted field (counted, no restart, no wrong block), a match, the same corruption again, and a real slip that restarts at its second equal mismatch with an invalid field between.

Macro clock gating
------------------

The change that gates each SRAM clock pin by its own access (release 1.1) was reviewed in the same way, by reading the requirements, the plan's section on the macro clock gates, the released RTL, constraints and flow scripts, and the Liberty of the macro and of the gates.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R19
     - The data registers' gate is an ICGx1. Driving a 25 fF macro clock pin it gives about 302 ps of rising slew at SS (149 ps of delay), against the macro's 227 ps limit and the 60 ps clock pin limit at typical, on all 32 pins in ``func`` and ``shift``. The ECO may not resize a clock cell later.
     - serious
     - The macro gates are ICGx5p33DC, chosen by a drive parameter of the ``clock_gate`` wrapper (about 60 ps of slew and 44 ps of delay at SS).
     - The clock tree stage's macro clock report gives the slew at every macro clock pin at both corners: at most 22.2 ps at FF and 46.7 ps at SS. Sign-off ``clocks`` and ``electrical``.
   * - R20
     - Release 1.0 meets the macros' 50 ps input hold by hanging the macro clock pins on a row branch about 40 ps ahead of the registers that feed them at FF. With the gates in the RTL the flow finds no macro pin on a clock net, and gates balanced as ordinary leaves put the macro pins about 108 ps later, failing hold on all 1,280 macro inputs (about 1,750 delay buffers in the pin channels).
     - serious
     - The gates' clock pins are taken off the balanced tree and hung on the row branch at the tap that keeps each macro pin, measured through its gate, ahead of its registers. The flow's count check expects the 32 gates.
     - The same report gives each macro pin's lead at both corners: 42.5 to 61.9 ps at FF in release 1.1, and 47.6 to 58.4 ps in release 1.2. Sign-off hold at FF in every mode. The hold buffer count of the routed base (``make hold-buffers``) finds no delay buffer at a macro input in release 1.2, and 22 buffers at 43 write data and address inputs in release 1.1.
   * - R21
     - Gated, each macro draws about 2.35 mW by its Liberty, below the 3 mW per SRAM that the drop limit assumes, so limits that added nothing would judge the drop at 37.6 mW of SRAM power instead of 48 mW.
     - minor
     - The limits add 0.65 mW to each macro, and the specification's power section states the case.
     - Sign-off ``ir`` of base and ECO, and ``make ir-points``.
   * - R22
     - The plan's power estimate was low: each macro draws 0.768 x 2.69 pJ x 1.074 GHz + 0.13 mW of leakage, 2.35 mW, so 37.6 mW in the SRAMs and about 76.5 mW in all before the gates.
     - minor
     - The figures were corrected in the plan.
     - Sign-off ``power`` with its macro part, and the workload power goal.

The same reading found the design sound in these cases: the registered enables clock the macro on exactly the edge at which it samples them, for a write and a read of one bank in one cycle, at the read start, at a flush on restart and at a line reset in mid-traffic. The gate's enable timing holds with the gate clocked early, ``scan_en`` serves as the test enable, and four-state simulation, equivalence and the ECO's frozen check apply unchanged. Sign-off measures power from the simulated activity of every pin, clock pins included, so the gated clocks count.

Spare cells
-----------

The change that adds spare cells for metal-only changes (release 1.2) was reviewed in the same way, by reading the requirements, the plan's section on the spares, the released flow scripts and the project's own checks, and by working the planned first use, the fix of the short line reset, through them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R23
     - Scan stitching runs after the spares are placed and takes every ``SDFH`` flop. A spare ``SDFHx1`` is clocked from a tie cell, so its clock traces to no port and the flow stops. Allowed into a chain, the unclocked flop would stop that chain's shift.
     - serious
     - The scan swap runs before the spares are placed, and stitching leaves out ``spare_*`` by name and reports the spares on a line of its own. No spare is in a chain.
     - The stitch's spare line at the first placement with spares (960 cells, none in a chain). Scan flush of the routed base and ECO through all eight chains, and the flush of the base with a spare scan flop put into chain 5, which fails (157 of 300 bits wrong).
   * - R24
     - The flow's constraint check fails on any warning of ``check_setup``. A flop whose clock pin is tied low is reported as unclocked and its data pin as an unconstrained end point, 192 times with 48 clusters.
     - serious
     - The check counts the items of each warning, sets the spares' pins apart and fails on any other unclocked register or unconstrained end point, and on a warning without items. It reports the spares on a line of their own.
     - The constraint check after global placement (192 spare pins, no other item). ``make spare-cases``: the check fails on the placed design with one spare input moved onto ``scan_en``.
   * - R25
     - The placement check counts the spare ``DFFHQNx1`` as plain flops left by the scan swap and the spare ``SDFHx1`` as scan flops on no chain, and the reset fan-out check takes each spare ``DFFASRHQNx1`` for a cleared reset stage with no flop load. Both would fail in CI and in ``make signoff``.
     - serious
     - Both leave out ``spare_*`` by name and give a line for the spares: count by kind, every input on a spare tie cell, no output net, all fixed.
     - CI's placement check and reset fan-out check, and ``make spare-cases``, in which each fails on the spare input moved onto ``scan_en``.
   * - R26
     - The first planned use puts a spare flop on ``ring_clk`` and rewires a register input. Under the timing ECO's own configuration the ``frozen`` check (logic and clock tree against the base) then fails, and the ECO stage leaves dont-touch marks on every clock net and clocked cell, which refuse the new connections.
     - medium
     - A metal-only change is a patch with a sign-off configuration of its own for each patched revision, whose ``[frozen]`` start is that revision's 1.2 database and which keeps the base layers, ports, pins and outline. The timing ECO's configuration is unchanged. The patch script clears the dont-touch marks on the one clock net, spare and register that it joins.
     - The rehearsal on a copy of the routed ECO (``make spare-rehearsal``), and the sign-off runs of release 1.3.
   * - R27
     - A cluster (four flops of 1.08 to 1.40 um, an ICGx1, twelve gates and three tie cells) needs about 11 um of row, not one or two rows of 3 to 4 um, and the planned count of clusters gives about 1,000 cells, 1.7% of the placed cells.
     - minor
     - Each cluster stands in three rows of at most 3.9 um. The counts were corrected, and utilization rises by about 0.9 point.
     - The spare line of the placement check (960 cells in 48 clusters, by kind) and its utilization figures, in the release record.

Line reset status
-----------------

The change of release 1.3 was reviewed by reading the requirements, the plan's section on the line reset status, the released ring node, reset synchronizer, constraints, ECO configuration, spare and check scripts, the interface and the release 1.2 record, and by working cases through them. Nothing was run for the review itself. The covering runs are those of the release 1.3 record.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R28
     - A ring edge R0 toggles ``request``, and the line side captures the snapshot and raises ``acknowledge``, so the ring copies it at R3. A short reset clears ``acknowledge`` and ``u_request_sync``. After it the line side sees the request level against a cleared ``acknowledge`` and loads the snapshot again, with zeros, just before R3. The shadow takes a mix, and a read at R4 returns it with ``STATUS`` bits 0 and 1 clear. The short acknowledge pulse is not seen by the ring. Resets up to about eight line cycles have this window, and the catch alone does not close it.
     - serious
     - The line side keeps its handshake through a line reset: ``u_request_sync`` has no reset and ``acknowledge`` holds while ``line_rst`` is high, so the snapshot is loaded only for a request that the line side has not answered. The ring raises no request while the synchronized line reset is high, so that the unreset handshake registers become known after power-up. The form was chosen from the cases in the specification's section on the line reset status.
     - The bench run ``line_reset_short`` and the RTL assertion ``snapshot_still``: on the 1.2 RTL the assertion fails at the first pulse and, without it, two one-cycle pulses set no ``STATUS`` bit; on the 1.3 RTL all twelve runs pass. Four-state run of the 1.3 RTL with the handshake check (``make status-xsim``), and its bad case (``make status-xsim-cases``).
   * - R29
     - In ``shift``, ``test_mode`` passes ``line_rst_n`` through the bypass cell to the catch's set pin. The 1.2 crossing entries (a synchronizer from ``retime2``, reset entries for the functional mode only) match neither this path nor the catch's structure, and the crossing check fails.
     - medium
     - The configuration lists the crossings as the checker finds them. It searches ``func_eco`` only, and finds ``retime2`` to the catch. Both structural schemes refuse a first stage that feeds its own next state, so the entry takes the ``other`` scheme with its reason, and the set pin's recovery is timed under a bound of one line period. No entry is written for ``shift``, which the checker does not search, and the tester holds ``line_rst_n`` high there.
     - Sign-off ``crossings`` of ``signoff/demapper_status.toml`` (trial runs with the synchroniser and reset schemes failed on the catch's feedback), and ``slack`` with the recovery check at the set pin.
   * - R30
     - The reset fan-out check takes every flop with a set or reset pin outside the spares for a cleared stage whose loads must be flop data pins. The catch drives the gate in front of the synchronizer and its own next-state gate, so the check fails on it.
     - medium
     - The check judges the catch on its own terms: its set pin on the inverted line reset, its reset pin tied high, its data from its own next-state gate, and its output through one gate to the synchronizer's first stage and to its next-state gate only.
     - ``make status-check-reset-fanout``, and ``make status-check-cases``, in which the check fails on a catch with its set pin on the uninverted line reset and on one with a second gate on its output.
   * - R31
     - The catch's reset pin stays on the cluster's tie net, which the spare audit then reports as driving a cell that is no spare, failing the spare line of the placement, reset fan-out and constraint checks. The constraint check also passes every item named ``spare_*``, so an unconstrained pin of a spare in use would go unseen.
     - medium
     - One list of the spare and tie cells in use, ``eco/status/spares.txt``, which every check reads in place of the name match. Listed cells count as design cells, and the spare line counts the other 953.
     - The three checks on the 1.3 layout, and ``make status-check-cases``, in which each fails with the clear gate left off the list, and the constraint check fails with an idle spare flop put on it.
   * - R32
     - A configuration made of the locked limits, the modes, port budgets, crossings and ``[frozen]`` alone loses the latency and power goals, the supply feed points, the scan ports under ``[[inserted]]`` and the macro model of the ECO's configuration. ``equiv`` and ``rtl`` would then compare ``scan_out`` with the RTL, the drop would be fed over all of M9, and latency would not be judged.
     - medium
     - ``signoff/demapper_status.toml`` is a copy of the ECO's configuration in which only the design file, the netlist and layout paths, the constraint paths, the line status crossing and ``[frozen]`` differ.
     - The whole sign-off run of ``demapper_status``: the ECO's checks and ``frozen``.
   * - R33
     - The bench's read helper samples ``STATUS`` once every five ring cycles. With the catch, bit 1 can be visible for as few as four read edges, so for one phase in five a correct design reads no bit 1 and the case fails.
     - minor
     - The new run queues ``STATUS`` reads back to back and gives each pulse twice, with the reads one ring cycle apart, so every ring cycle up to the first snapshot after the pulse is sampled.
     - The bench run ``line_reset_short`` on the 1.3 RTL and on the final netlist (sign-off ``bench`` and ``gatesim``).

The same reading found the change sound in these cases: a long reset (the catch clears at the first edge after the release, and bit 0 falls one ring cycle later than before), a set on a ring edge and pulses back to back, a ring reset during or just after a line reset, power-up with both resets, the catch's polarity through the existing gate, equivalence of an asynchronous set with a synchronous clear as one register, and the timing of the new ring-domain paths and of the set pin under the copied bound.

Release 2.0
-----------

The speed grade of release 2.0 was reviewed in the same way, by reading the requirements, the plan's section on the speed grade with its limits as first drafted, the released constraints, flow, ECO and patch scripts, the sign-off configurations, the testbench and the run records, and the documentation of the sign-off command, and by working cases through them. Nothing was run for the review itself. Each row names the run that covers its finding.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R34
     - The first draft put the ``func_fast`` port entries, a catch-all at 50% in and 55% out among them, ahead of the ``func*`` entries in the released limits. The first entry that matches binds, so every ``ring_*`` and ``scan_*`` port would take the catch-all in ``func_fast``. ``ring_out_*`` would then have to show at least 2.75 ns (55% of 5 ns) against the 2.5 ns of the constraints, and ``scan_out[0]`` to ``scan_out[6]`` 0.411 ns against 0.224 ns. The ``sdc`` check fails, unless the constraints take budgets that nothing specifies.
     - serious
     - The grade's limits are a locked file of their own, which only its configuration includes, with the named groups (``rx_*``, ``pcs_*``, ``ring_*``, ``scan_*``) ahead of the catch-all. The released limits are unchanged.
     - Sign-off ``sdc`` items of ``signoff/demapper_fast.toml`` in ``func_fast``, with the ring at 2.5 ns and scan at 30%, and ``signoff run --early`` on the first placed DEF.
   * - R35
     - The draft scaled the drop by total power, to about 2.75%. The drop at the south edge follows the cells in that strip (1.41% at 86 mW on the base, 2.25% at 87 mW on the ECO revision), and this grade puts its output bank there. Denser M8 straps and more rail vias cannot be built, because M8 and M9 already carry the widest straps at their minimum spacing, and new M7 risers under the bank would fall on the ``pcs_*`` pin tracks. The released limits add 0.65 mW to each SRAM, which at 748 ps would put each one at 3.55 mW against the specified 3 mW.
     - serious
     - The drop is budgeted from a run on the first placement. Only the output registers and their drivers stand south of the first feed row, the M8 and M9 grid is kept, and any added riser is placed from the pin list. The grade's limits add 0.1 mW to each SRAM, which draws about 2.9 mW by its Liberty.
     - ``power`` and ``ir`` of the first routed layout (the command extracts routed wires first, and refused the placed DEF of the first layout and again that of the released one), the drop fed at one point per bump (``make fast-ir-points``) on the second and third layouts, and the sign-off power report with each SRAM at 3 mW or more. The third layout adds a riser of the missing rail at each end of the macro rows, placed between the M7 pins of the pin list.
   * - R36
     - A configuration copied whole from ``signoff/demapper_status.toml`` keeps the goal of at most 80 mW on the power less 10.4 mW, which the workload at 748 ps (about 95 mW) misses. It also keeps the ECO's goal of at most 3% of cells changed, which a new synthesis and layout against the release 1.3 start miss at nearly 100%. The verdict is SIGNOFF FAIL on goals of other revisions.
     - serious
     - The configuration holds the grade's own power goal from the specification, the measured power less 1.6 mW at most 100 mW, and no goal on changed cells. Latency, throughput and die area come from the locked limits.
     - ``goals`` items of the first whole run of ``signoff/demapper_fast.toml``.
   * - R37
     - The 4.3% speed-up rested on the best layout (+150.8 ps). Other layouts of nearly the same RTL ended at +112.7 ps, a 790 ps path that must become 8.9% faster, and the 752 ps of the draft is the path without the uncertainty, not with it.
     - minor
     - The specification gives the range. The means are sized from a trial synthesis and placement at 748 ps, which list the end points above 720 ps by unit.
     - Placed timing at 748 ps in the trial record of the grade.
   * - R38
     - The fixed outline had no area budget. The netlist with spares takes 48.9% of the free rows against the placement check's upper bound of 51%, about 380 um2 of headroom, and synthesis and repair at a 20% shorter period add buffers and larger cells.
     - minor
     - Threshold swap before upsizing, and area by unit from the trial synthesis against the headroom.
     - ``make fast-place`` placement check on the grade's first placement.
   * - R39
     - The testbench took 38.8 s of the 40 s aimed at. ``ring_clk`` stays at 5 ns, so every part paced by the ring takes 24.5% more line cycles at 748 ps, and gate simulation and the mutant check repeat it on every run.
     - minor
     - The run time at the new period is measured and recorded, and listed in ``signoff/pending`` if it is over.
     - ``signoff run signoff/demapper_fast.toml --only design,bench``, figure ``rtl_simulation_s``.
   * - R40
     - The ECO's pin script moves a pin past the supply wires that exist when it runs. A new flow places the pins at floorplan, before the grid, so the same script moves no pin and the pin shapes differ from the ECO's.
     - minor
     - All pin shapes, the 570 ``pcs_*`` pins among them, are copied by name from the routed database of release 1.3 of the ECO revision.
     - Frozen ``pins`` and ``pin_order`` against the routed ECO 1.3 database, and the ECO pin check, on the first placed layout.
   * - R41
     - The ``pcs_*`` pins from x = 92.8 to about 117.5 um lie south of the south macro row and its halo (up to y = 36.3 um), so the registers of those slots cannot stand by their pins, and their nets add M6 load at the east end of the row.
     - minor
     - Those registers stand at the east end of the row, judged by the congestion map at global route and the latest ``pcs_*`` arrival.
     - Global route congestion map (``make fast-congestion``) and port timing of the first placement.
   * - R42
     - An RTL patch of this grade in ``build/status/src`` would reach release 1.3 through ``build/status/design.json``. That revision would then be synthesized again and fail ``rtl`` and ``equiv`` against its metal-only database.
     - minor
     - The grade has its own copy in ``build/fast/src``, its own ``design.json`` and its own patch series.
     - Clean-checkout ``make signoff`` with the ECO 1.3 DEF and its checks unchanged.
   * - R43
     - The release 1.3 constraints bound the line status crossing to ``spare_43_dff_set_reset/SETN``. In this grade that spare is idle with its set pin on a tie net, ``get_pins`` still matches it, and the set pin of the synthesized catch gets no bound. It is then timed as a recovery path from ``line_clk`` to ``ring_clk`` with edges 4 ps apart. The checks that read the list of spares in use name the spare too.
     - minor
     - The constraints, the crossing entry and the checks of this grade name the catch by its RTL instance, ``u_ring_node.line_reset_caught``.
     - Crossings, exceptions and recovery slack in ``func_fast`` (sign-off ``crossings``, ``exceptions`` and ``slack``), and the project's checks with their bad cases.
   * - R44
     - The lock took the bench patch but not ``snapshot_assertion.patch``, the snapshot stability check of the release 1.3 testbench. The catch also stays out of scan in a layout made anew, where the reason of release 1.3, a change of metal alone, no longer holds.
     - minor
     - Both patches are locked. The catch stays out of the scan chains. The library has no scan flip-flop with an asynchronous set, so chaining it needs a multiplexer on its data and a gate that holds its set off in test mode, which is a change of the RTL, and this grade changes its RTL only where a timing report asks for it. The flip-flop behind it, the synchronizer's first stage, is scanned. The catch is listed as a non-scan flip-flop.
     - ``signoff run --only lock``, and the scan flush through the ``ring_clk`` chain with the catch as a listed non-scan flip-flop.

The same reading found the grade sound in these cases: the arithmetic of the input and output budgets (346 and 309 ps from the mean clock arrival), SRAM read and setup timing at 748 ps (218 ps from clock to output, a 10% derate and 50 ps of setup), the power scaling (76.7 mW x 931 / 748 = 95.5 mW), latency, throughput and deskew depth counted in cycles and words (200 ns of skew is 165 words at the 61.7% of valid cycles that the client brings at 748 ps), the binding of the ``line_clk`` entry, hold, the clock plan, the SLVT limit and the LVT-only sequential cells.

Release 2.1
-----------

The change of release 2.1 (one RTL for every revision, with the search window corrected, the line reset catch in the base and ``scan_en`` timed in scan shift) was reviewed in the same way, by reading the requirements, the specification, the interface and the integration notes as changed, the changed RTL, constraints, layout scripts, sign-off configurations, Makefile and CI script, and by working cases through them. Nothing was run for the review itself.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R45
     - With ``scan_en`` free in ``shift`` and ``test_mode`` high, ``line_rst_n`` reaches through the reset bypass the data pins of every flip-flop with a synchronous reset. The crossing entry of ``line_rst_n`` in ``shift`` names only the catch, so those paths would be unlisted crossings.
     - serious
     - None needed. ``line_rst_n`` has an input delay on ``line_clk`` in ``shift``, so its paths into ``line_clk`` flip-flops are timed inputs, and the crossing search of ``shift`` finds it only at the catch, on ``ring_clk``, which the entry names.
     - Sign-off ``crossings`` of all three configurations, whose list for ``shift`` holds ``line_rst_n`` at the catch alone.
   * - R46
     - ``scan_en`` had its budget on ``line_clk`` alone, yet it reaches the scan enables of chain 7 and the clock gates of the ring node on ``ring_clk``. The tester drives the two clocks with no fixed phase, so timing those paths at zero phase passes whatever the tester does.
     - medium
     - Not changed. A budget on both clocks needs the paths between the clocks through ``scan_en`` cut or bounded. Cut by false paths, they kept no bound and sign-off's ``constrained`` check failed. Bounded by a maximum delay with no hold check, ``constrained`` passed, but its ``exceptions`` check found the four lines matching no path. Without either, hold from the ``ring_clk`` budget fails at FF by 6.5 ps on the line chains. ``scan_en`` keeps its budget on ``line_clk``, its paths into the ring domain are timed with the clocks in phase, with +114.4 ps of hold at FF on the base, and the integration notes give that margin to the chip.
     - Sign-off ``slack``, ``sdc``, ``constrained`` and ``exceptions`` in ``shift`` on all three configurations, and a timing probe of the routed base.
   * - R47
     - The README still listed the targets of release 1.3, an empty pending list and the base's short line reset.
     - medium
     - The README is written for this release.
     - Reading the README against the Makefile and ``signoff/pending``.
   * - R48
     - The integration notes linked to a section that the change removes, and still compared the speed grade with release 1.3.
     - minor
     - Both rewritten.
     - A search of the documents for links to sections that they do not hold.
   * - R49
     - ``make early`` and ``make ir-points`` read the base configuration, whose ``design.json`` is made by ``make src``, with no dependency on it, so both fail in a clean checkout.
     - minor
     - Both depend on ``src``.
     - ``make -k signoff`` from a clean checkout, which runs ``ir-points`` through the scripts.
   * - R50
     - The speed grade's pin list names the new ECO database in its header, but its lines came from the release 1.3 database.
     - minor
     - None needed. The list written again from the new ECO database has the same pin lines.
     - Sign-off ``frozen`` of ``signoff/demapper_fast.toml`` on pins and pin order against the ECO database, and ``make fast-pin-check``.
   * - R51
     - The scripts of the metal-only change (``eco/status/metal.tcl``, ``rtl.patch``, ``constraints.patch``, ``spares.txt``, ``tools/status.mk``) no longer run in this tree. The speed grade's post-route stage logs the slew and load faults that remain after its repair but does not stop, and the base and ECO flows count none after routing.
     - minor
     - The scripts stay, outside the build and CI, and run at commit f117643. A fault left by the flow is found by sign-off's ``electrical`` check, which is listed as a weakness.
     - Sign-off ``electrical`` of all three configurations.

The same reading found these sound: the search window of every group, a match on the last word of a window, gaps around a window boundary, a confirm miss, a lock loss at offset 0 and at other offsets, and ``CANDIDATES`` of 8, 16 and 32, worked cycle by cycle in the frame lock; the worst case of 128 / ``CANDIDATES`` + 2 frames to lock; the catch and handshake from a four-state start; the line status bounds in both modes; hold of ``scan_en`` at the clock gates; the timing views without the case analysis on ``scan_en``; the source copies, the thirteen bench runs, the pending row and the order of the sign-off targets.
