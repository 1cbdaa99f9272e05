Design review
=============

The plan was reviewed twice against the requirements, by reading, and its change from three engines to two was reviewed once more in the same way, which found no high-severity fault (rows DR-18 to DR-21). Each row below is a failing case that held for the plan, the fix that the specification now carries, and the test or run that covers it. Bench runs are named by their plusargs (``test=NAME``), and runs by their record in ``runs/``. Rows that name run 12, the sign-off of the two-engine layout, take their results from its record.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Only the pin builder writes the mask, between passes. A two-pass frame leaves its flags, and the next frame's first pass forces the old values into it. After reset the mask is unknown.
     - high
     - The sync marker is pinned from constants. The first pass ignores the mask store. Each mask build writes every mask word of the frame.
     - ``test=redecode`` (a two-pass frame followed by other data, and a core reset timed into a mask build), ``test=limit1`` (first frame after reset at pass limit 1)
   * - DR-2
     - A four-pass frame whose last symbol arrives while the previous frame is still decoded waits for it, and leaves about 25,600 cycles after its last symbol.
     - high
     - The input stage holds ``s_axis_sym_tready`` low on a frame's last beat until its first pass starts.
     - ``test=workload``: ``frame_latency_cycles`` 24,013 against the goal of 30,821 at two engines (24,000 at three), run 08
   * - DR-3
     - A strong wrong path outweighs a fixed pin penalty, re-emits a burst over corrected codewords, and the whole-word write overwrites them.
     - high
     - P = 128 exceeds the unforced spread of 84, an 11-bit metric holds D + 6P, and engines write the known value of every pinned bit. An RTL assertion requires zero syndromes on corrected codewords.
     - ``test=redecode`` (confident wrong symbols under a corrected codeword over four passes), assertion in ``vrd_rs_ctrl``
   * - DR-4
     - ``trst_n`` held low while TCK is parked does nothing to a synchronously reset TAP, so the BIST request powers up at random and can seize the macros in traffic.
     - high
     - ``trst_n`` resets the TAP controller, instruction register and BIST request and status asynchronously. The core starts BIST only on a rising request seen after its own reset.
     - ``make xcheck``: four-state simulation with TCK stopped while ``trst_n`` is low
   * - DR-5
     - The last engine's tail reads past the frame's end, and engine 0's warm-up would need the previous frame.
     - high
     - Segment 0 starts at the sync marker with equal metrics. The last segment ends at bit N - 1 with a best-state traceback and no tail. No engine reads a pair at or beyond N.
     - ``test=depths`` (depth 1 over an older depth-5 frame, a long idle gap after the last frame)
   * - DR-6
     - An 8-bit syndrome sweep and a one-position Chien search make a pass about 6,500 cycles.
     - high
     - A sweep of 32 bits per cycle, a Chien search of four positions per cycle, overlapped key equations, and a cycle table for each RS step.
     - ``test=workload``: ``pass_cycles`` 6,138 against the goal of 7,205 at two engines (5,500 at three), run 08
   * - DR-7
     - The output stage sends the store's randomized bytes.
     - medium
     - The output stage derandomizes 64 bits per cycle with its own generator.
     - Every bench run compares output bytes with the model's transfer frame
   * - DR-8
     - BIST started in mid-traffic corrupts both frames and leaves the stores dirty.
     - medium
     - The core starts BIST only when idle, holds the input not ready during a run, leaves both slots and halves empty, and reports accepted in the TAP status.
     - ``test=bist`` (a request during traffic, a frame straight after a run)
   * - DR-9
     - One trace-forward pointer set caps the convergence depth at about 40.
     - medium
     - Two pointer sets with B = 32 allow T = 48. The model's traceback study compares this with an unbounded traceback.
     - Traceback study in the model's record
   * - DR-10
     - The kit's fakeram model ORs writes, so March C- fails on fault-free memories in the project's own netlist simulation.
     - medium
     - The project's own models of both macros, with plain writes and a fault option, are named in the sign-off configuration.
     - ``test=bist`` (clean and faulty memory), ``make bist-sim`` (all eight pass bits on clean models from power-up, one macro failing with one stuck cell) on the synthesized two-engine netlist in run 08, and on the routed one in run 12 (two-engine sign-off)
   * - DR-11
     - The mbist SDC held BIST select on module pins, which the flat layout does not have.
     - medium
     - Case analysis on the output pin of the ``bist_active`` register, found by query, 0 in func and 1 in mbist.
     - ``signoff run --early`` in every mode
   * - DR-12
     - Power averaged over a whole four-pass run includes idle engines, at the typical corner.
     - medium
     - Power and IR are taken in func mode at SS over the window in which every engine runs.
     - Sign-off power and ir checks over the busy window of ``test=workload`` at SS in func mode, run 12 (two-engine sign-off)
   * - DR-13
     - The macros' Liberty clock energy is added to the locked macro power, so the eight macros count 60 mW instead of 36 mW (68 mW instead of 39 mW for the nine of three engines).
     - medium
     - Run-time copies of the macro views without power groups for the power run.
     - Sign-off power: ``macro_power_mw`` 36.1 mW, run 12 (two-engine sign-off); 39.1 mW at three engines in run 07
   * - DR-14
     - The bank area draws about 2.5 W/mm2 and the grid is weakest over the ACS logic, so the drop scales to about 4%.
     - medium
     - M5 and M6 straps across the whole core, M7 straps reserved before routing, M8 and M9 on the bump grid, bumps modelled as pads.
     - Sign-off ir against the limit of 2.4%: 1.72% on VDD and 2.00% on VSS in run 12 (two-engine sign-off); 1.63% on VDD and 2.24% on VSS at three engines in run 07
   * - DR-15
     - Separate clock trees leave ctrl about 200 ps earlier than core, so ctrl-to-core bits miss hold at FF.
     - medium
     - The ctrl tree's insertion is matched to the core mean, the clocks are related, and the allowed port offset is an inter-clock uncertainty.
     - Skew report at every corner and hold at FF in every mode at sign-off: ctrl minus core +8.9 to +9.4 ps and hold +11.9 ps in run 12 (two-engine sign-off); +14.3 to +16.5 ps and +12.4 ps at three engines in run 07
   * - DR-16
     - Both east stores faced the engines, so RS, pin-builder and output traffic crossed the macros.
     - medium
     - The two stores face a shared channel that holds the arbitration, RS and pin builder.
     - Placement congestion map (committed with run 11) and global-route overflow of the two-engine floorplan: 2 tracks on 2 edges after repair, run 11
   * - DR-17
     - The segment budget used 3,411 steps where word-aligned segments take 3,456 at three engines, and the east edge below the keep-out was given as 166 um where it is 168.75 um. At two engines a segment takes 5,120 steps and the edge is about 188 um.
     - low
     - Corrected in the cycle budget and the floorplan at two engines.
     - ``test=workload``: ``pass_cycles``, run 08; the east edge in the floorplan check (every decoded-output pin on it, below the keep-out), run 12 (two-engine sign-off)
   * - R2-1
     - Each rail was given its own 50 um bump grid, twice the bumps that a 50 um array provides, which understates the drop by about a factor of two.
     - high
     - One bump array at a 50 um pitch with VDD and VSS alternating, and only those pads as sources in the IR run.
     - Sign-off ir with the bump points of the outline as the only sources: 78 on the two-engine outline's shifted array in run 12 (two-engine sign-off), 75 on the three-engine outline in run 07
   * - R2-2
     - The inversion of the G2 symbol was not stated, so model and RTL could agree and both be wrong.
     - high
     - G2 arrives inverted, as transmitted, and the specification gives the soft coding and a hand-worked encoder example.
     - The model's self-test checks the encoder against the hand-worked example
   * - R2-3
     - A second BIST start finds the start bit already set, runs nothing, and the status still shows the first run's pass.
     - high
     - A four-phase request per Update-DR. BIST_STATUS reads zero from the request until its answer.
     - ``test=bist`` and ``test=resets`` (status reads zero until each request is answered, and a request after a TAP reset gets a fresh run)
   * - R2-4
     - A synchronized release of ``trst_n`` keeps the TAP in reset for two edges, so a TMS sequence that starts on the first edge ends in the wrong state.
     - medium
     - ``trst_n`` asserts and releases the TAP's resets directly, and TMS is held at 1 around the release.
     - ``test=resets`` (IDCODE read with a TMS sequence that starts on the first edge after release)
   * - R2-5
     - No point was defined at which a frame takes its depth and pass limit, so a register write during decoding splits a frame wrongly.
     - high
     - The input stage takes depth, pass limit and enable at a frame's first beat and keeps them with the slot.
     - ``test=depths`` (CTRL is rewritten for each frame while the frames before it fill, decode and leave)
   * - DR-18
     - The three-engine outline was fixed at the first RTL freeze, but no outline was locked. Kept at two engines it starts at 46% utilization instead of 54%, and a new outline breaks the rule that the outline is fixed at the freeze.
     - medium
     - The RTL freeze is declared again at two engines with its reason, the outline is derived then from the scan-inserted netlist at 54%, and it joins the locked limits as a die-area goal.
     - The project's floorplan check on the new outline (1.600:1, 53.5%), run 12 (two-engine sign-off). The die-area goal is not yet in the locked limits, which cannot be changed here, so it stays open
   * - DR-19
     - The east-edge length of 168.75 um fits neither outline, and at about 188 um the two east stores could be stacked, so the stated reason for placing them side by side no longer held.
     - low
     - The plan gives the two-engine edge and the real reason: stores stacked flush with the east edge would leave the 76 output pins only 6 to 20 um of edge.
     - Floorplan check (pin sides and macro rows) passes, run 12 (two-engine sign-off)
   * - DR-20
     - The scaled throughput goals were taken from the word-aligned 3,456 steps, 45 steps a pass kinder than the requirements' own 10,232 / 3.
     - low
     - The goals are scaled from 3,410.7 steps and locked at 7,205 cycles a pass and 30,821 for a four-pass frame.
     - ``test=workload``: ``pass_cycles`` 6,138 and ``frame_latency_cycles`` 24,013 against the locked goals, run 08
   * - DR-21
     - DR-6, DR-13 and DR-17 still carried three-engine figures (5,500 cycles, 39 mW, 3,456 steps).
     - low
     - Restated for two engines in the specification and in this table.
     - Sign-off power (``macro_power_mw`` 36.1 mW), run 12 (two-engine sign-off); the workload goals (6,138 of 7,205 and 24,013 of 30,821 cycles), runs 08 and 12

Review of the metal-only change of release 1.1
----------------------------------------------

The plan's section on release 1.1 was reviewed in the same way, against the requirements, the released specification and interface description, the RTL of the registers, the TAP and the output stage, the spare-cell script and the release 1.1 sign-off configuration. The requested logic holds: a frame counts as done only when it was sent without a failed codeword, and the core reset, clearing writes and ``irq`` act as in release 1.0. The faults found are below. Run 16 is the release run of release 1.1 (``make release-1.1``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-22
     - Incremental detailed routing on the release 1.0 database moves neighbouring nets, can stop with an error on nets that were not touched, and stalls on FIXED wires. The frozen comparison checks every kept layer shape by shape, so one neighbour moved on a kept layer fails it, and the claim that every other wire stays is false.
     - high
     - The router may move other wires only on the change's own layers, and every other layer is kept shape for shape. The routing session holds every untouched net as special wiring, so that the router neither moves nor stops on it. Because the router then leaves out M2's end-of-line rules against those nets, a repair session reads the spliced layout with every net regular and cures only the rules that fail, and every net that it changes is spliced in and counted. The release notes list every net moved beyond the touched ones, and a goal bounds ``nets_rerouted``.
     - The ``[frozen]`` layers (M5 to M9, V4 to V9 and Pad) and the ``nets_rerouted`` goal of at most 20 in the release 1.1 sign-off. The router's rule check of the changed layout, which finds the three end-of-line violations before the repair. Run 16 lists the moved nets and the changed masks
   * - DR-23
     - The ``FRAME_DONE`` toggles start in the output stage near the east edge and end in the registers in the south, about 150 um away, on a core-to-ctrl path of about 1,048 ps and not 2,222 ps. A spare input on a toggle net reroutes the whole net.
     - medium
     - The change uses spare group 7 (x 76.6 to 83.3 um, y 55.89 um), next to the register and TAP logic that it changes, so its nets stay short. The specification times the new ``FRAME_DONE`` condition as a core-to-ctrl path of 1,048 ps.
     - Sign-off slack of the changed paths (``make eco-paths``: the changed registers and every touched net) in func at SS and FF, run 16
   * - DR-24
     - The top-level, reset-check and BIST benches hold release 1.0's ``ID`` ``56524401``, IDCODE ``1A5D0001`` and ``FRAME_DONE`` on every frame, and the netlist and reset-check scripts compile the tree's own benches, so bist-sim and xcheck stop on the release 1.1 layout. The skew report reads the release 1.0 layout.
     - medium
     - The patch in ``eco/`` changes every bench that checks these values, and every release 1.1 step runs the patched copy's benches and scripts on the changed layout.
     - The release 1.1 run, run 16: bench, gatesim, xcheck, scan-sim, bist-sim and the skew report on the changed layout
   * - DR-25
     - A ``[frozen]`` table without ``netlist`` would pass an edit that also moves a load from one repeater to another, since placement, base layers, the clock tree and equiv still pass.
     - low
     - ``[frozen]`` keeps ``netlist``, with the nine used spares and the five loads that they now drive under ``except``, and gives the reason.
     - ``[frozen]`` netlist comparison in the release 1.1 sign-off, run 16
   * - DR-26
     - The spare gates, ties and tie nets are dont_touch in the database, so the edit stops at its first disconnect from a tie net.
     - low
     - The edit clears dont_touch on exactly the cells and nets that it uses.
     - The ECO stage runs from a clean build, run 16. Before the edit, a probe of the base shows that disconnecting a pin of a spare that carries dont_touch fails with the database's error, and succeeds once dont_touch is cleared

Review of release 2.0, the 1 GHz speed grade
--------------------------------------------

The plan's section on release 2.0 was reviewed in the same way, by reading, against the requirements, the whole plan, the limits of both grades and the locked benches, with facts looked up in the block as released (constraints, flow settings, run records and testbench). No flow was run for it. The budgets that the review worked through hold: core to ctrl at 1,000 - 63 = 937 ps (``u_regs.irq_status[0]`` falls from +587.7 ps in run 16 to about +477 ps), the SLVT cap of 19,805 of run 14's 79,222 cells, about 58 mW in the busy window with a VSS drop of about 2.22% of 2.4%, and hold at FF, which does not depend on the period. Run 17 is the 1 GHz timing analysis of release 1.1's routed layout. The first 1 GHz layout and the release 2.0 run come after it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-27
     - At 1 GHz every core path loses 111 ps and every ctrl path 222 ps, so every path with less than +111 ps at 900 MHz fails, not only the engines' paths from the ACS metrics into the best-state search (+29.3 ps in run 14). The RS key equation (``u_rs.u_keyeq.locator`` into ``evaluator``) had +43 ps in run 03, the input stage's bank write enable missed by 61 ps before repair in run 11, and the ports keep only 522, 467 and 747 ps after uncertainty, while sign-off's clocks check holds the port registers near the mean arrival. The plan kept SLVT off by default and aimed its closing steps at the engines alone, which leaves the other paths failing.
     - high
     - Before any new layout, release 1.1's routed layout is timed with the 1 GHz constraints and sign-off's parasitics, and every failing endpoint group is listed by unit and interface with its deficit. Each group gets its own closing step. Synthesis and repair may use SLVT wherever the 1 GHz repair needs it, within the 25% cap.
     - Run 17: release 1.1's layout at 1 GHz, -81.7 ps at SS, 560 endpoints in 14 groups with their deficits and closing steps. Run 18: every group closed by synthesis and repair at the grade's clock (+37.5 ps at SS, SLVT on 2.4% of cells). The release 2.0 run repeats sign-off of ``vrd_1ghz`` in every mode
   * - DR-28
     - The placement areas are sized from each unit's synthesized area at a density of 0.6, inside frozen macros and a frozen outline. Engine 1's area ends 1.2 um above the RS decoder's (y 186.0 and 184.8 um, run 11), so with 5% more area each the two overlap by 7.1 um. The floorplan check holds utilization to 54 ± 1%, which leaves about 378 um2 (3.4%) for the cells to grow.
     - medium
     - Growth is budgeted. Vt swaps come first, because an SLVT cell has the footprint of its LVT twin, and the cell area stays within the 3.4%. The areas are derived again from the 1 GHz netlist, and the floorplan check fails when two areas overlap.
     - The floorplan check fails on ``tests/cases/floorplan_overlap_bad`` with its overlap line at every run. Run 18: areas derived from the 1 GHz netlist, 1.9 um between engine 1 and the RS decoder, utilization 54.06%, placement and congestion pictures; its first build also showed that engine 1's survivor memory moves with the area, and the memories are now held at release 1.0's places
   * - DR-29
     - The locked BIST and reset-check benches run the core at 900 MHz (a half period of 0.5555 ns in the BIST bench, 0.555 and 0.556 ns in the reset check), and the bench script at 1.111 ns, while the plan ran those steps at the grade's clocks. Changing the benches breaks the lock.
     - medium
     - The netlist simulations are functional runs without delays at their benches' own clocks, where the period changes no result. BIST at 1 GHz is closed by timing in mbist mode, and only the top-level bench runs at the grade's period (specification, section "1 GHz speed grade").
     - Run 19: the mbist slack of ``vrd_1ghz`` passes (+37.5 ps setup at SS, +8.3 ps hold at FF), and the scan and BIST simulations and the reset check pass on the routed netlist at their benches' own clocks
   * - DR-30
     - In the plan, ``make release`` ran both grades' sign-off under the release bars, where nothing may stand open, so one missed 1 GHz target failed the whole release, although release 2.0 is still to be released at 900 MHz in that case.
     - medium
     - ``make signoff`` and ``make release`` take the grades as a make variable, both by default, so that a release at 900 MHz alone is one command. The README then says that the 1 GHz grade is not signed off.
     - Run 19: ``make release`` with ``GRADES`` at its default ran both grades and passed; ``make release GRADES=900mhz`` is the 900 MHz release alone, which was not run, since both grades passed
   * - DR-31
     - Moving logic between the stages of the best-state search changes what their registers hold. Equivalence with release 1.1's RTL then fails at every moved register, and equivalence of the new netlist with the new RTL passes whether or not the move kept the function.
     - medium
     - Such a move needs a sequential equivalence proof of the changed module against release 1.1's, in a project script that is seen to fail once on a wrong move. Without it the RTL stays as it is.
     - Not needed: run 18 closed 1 GHz without an RTL change, so no logic moved and ``rtl/`` is release 1.1's
   * - DR-32
     - Releases 1.0 and 1.1, rebuilt beside the new lock, fail its files check, because their benches hold release 1.0's values and neither commit has the grade's limits.
     - medium
     - A release is rebuilt from its own commit with no lock beside the checkout. The lock check then does not apply, and the limits are that commit's own copies, which equalled the lock of their time. The README gives the commands.
     - The README's rebuild commands: ``make release`` in a fresh clone at 6e08d14 and ``make release-1.1`` at ea90fdf, with no lock folder beside the checkout. They were not run again for release 2.0
   * - DR-33
     - IDCODE stays ``2A5D0001`` although a new layout stitches new chains, so the block's IDCODE cannot tell a release 2.0 die from a release 1.1 die.
     - low
     - No change. The block's ``ID`` and IDCODE identify its function and register map, which are release 1.1's. The chip's own IDCODE and revision identify the mask set and select the scan patterns, and the integration notes say so.
     - Integration notes, section "Release 2.0": the block's ``ID`` and IDCODE stay release 1.1's, and the chip's IDCODE and revision select the mask set and the new scan patterns
   * - DR-34
     - The locked pending list's one row ``*`` lets the project list any item, a bench run included, so CI could end SIGNOFF OPEN with a failing run.
     - low
     - No change to the lock. Under the release bars nothing may stand open, and every pending row gives its figure and reason.
     - Run 19: SIGNOFF PASS under the release bars at both grades, with nothing open
   * - DR-35
     - The grade's die-area goal had a maximum only, so a smaller die passed. The ports under the 40% budget take 40% of the grade's period (400 ps for ``core_rst_n``, 800 ps for ``ctrl_rst_n``), which the plan did not state. The requirements give the memories' 5 and 3 mW without a clock.
     - low
     - The grade's limits bound the die area on both sides (41,184 to 41,185 um2) and say that 5 and 3 mW are taken at the requirements' 900 MHz clock, which gives 5.56 and 3.34 mW at 1 GHz. The specification derives the 40% budgets from the grade's periods (section "1 GHz speed grade").
     - Run 18: the goals of ``vrd_1ghz`` pass, the die area at 41,185 um2 against both bounds, and the IR check takes the memories at 5.56 and 3.34 mW. The specification's section "1 GHz speed grade" gives the budgets

Review of release 3.0, the compact derivative
---------------------------------------------

The plan's section on release 3.0 was reviewed as well. Release 3.0 keeps release 2.0's layout as the full outline and adds a compact derivative of the same netlist at 900 MHz (specification, section "Release 3.0: the compact derivative"). Run 20 holds the derivative's floorplan trials, run 21 its first whole sign-off and run 22 the release run of release 3.0.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-36
     - The plan chose the bump array's offset and the straps from the flow's drop estimate at placement. That estimate reads 0.20 to 0.31 points under sign-off and ranked the two rails the wrong way round. The bump rule also made the southwest bump VDD whatever the array, so in an odd array VDD always took the corners and the extra bump.
     - high
     - Each candidate grid is judged by sign-off's power and IR checks on a routed trial. The rail of the southwest bump is a setting of the outline, and the derivative puts VSS there.
     - Run 20: with VDD at the corners sign-off gave 1.35% on VDD and 2.37% on VSS, and with VSS at the corners 1.82% and 1.59%, at 52.6 mW and with release 2.0's straps
   * - DR-37
     - Settings of the derivative or a post-route hold stage in the flow that both outlines share would change release 2.0's layout. Its hold on the path from ``tdi`` (+8.3 ps at FF) lies under the 15 ps margin that the stage repairs to, and a density of 0.7 would narrow engine 0's area from 59.0 to 50.6 um. The full outline's final DEF would then lose release 2.0's MD5 and fail the release run's check.
     - medium
     - The derivative has its own settings file (``flow/compact.mk``, which reads the full outline's and overrides the outline, keep-out, unit density, memory places and bumps) and its own build folder (``build/flow_compact``). The routed hold stage runs on the derivative alone.
     - Run 22: the release run rebuilt the full outline's final DEF with release 2.0's MD5 (be1d71b611ef36e25e819c1e470bd703) beside the derivative's own
   * - DR-38
     - A target that the derivative misses fails its ``signoff run --release`` and stops ``make release``, so the full outline is not released either.
     - medium
     - ``make release`` takes the outlines as a make variable (``OUTLINES``, both by default), and ``make release OUTLINES=full`` releases the full outline alone. A derivative that misses a target other than its die area is delivered from its best routed layout with a sign-off run that ends SIGNOFF OPEN and lists the miss. One that misses its die area is not delivered.
     - Run 22 released both outlines with ``OUTLINES`` at its default. ``make release OUTLINES=full`` was not run, since the derivative had no miss
   * - DR-39
     - A gate of zero global-route overflow before detailed routing leaves no way on, since release 2.0 itself routes with 19 tracks of overflow.
     - medium
     - Detailed routing follows when the overflow is no worse than release 2.0's 19 tracks, none of it lies in the bank or store channel, and placed timing is nearly met. The routed trial is then judged by the router's violations and sign-off's routing check.
     - Run 20: 15 tracks on the chosen floorplan, all along the mask store's edges and none inside the channels, 0 violations after routing, and sign-off's routing check passed. Run 21's rebuilt layout: 18 tracks, 0 violations, routing check passed
   * - DR-40
     - Settings made for the full outline break the derivative. The bump feed points stand in the sign-off file that both share, one of them at y = 252.710 um, 18 um above the derivative's die. The floorplan check requires 54% and keep-out shares of 0.20 and 0.25, and ``VRD_SURVIVOR_Y`` holds the survivor memories above the derivative's core.
     - low
     - Feed points, utilization, keep-out and memory places are set for each outline. The full outline's feed points move to ``signoff/outline_full.toml``, and the derivative's sign-off reads the feed points that its layout writes. The floorplan check takes each outline's targets and tests that the keep-out covers 20% x 25% of the core.
     - The floorplan check in CI on both outlines, and its failure on each outline with a narrower keep-out (``tests/cases/floorplan_keepout_bad``)

Run 19, the release run of release 2.0, has one weakness that these rows do not cover. Its skew report at 900 MHz was taken from a layout that the skew step had rebuilt at the 900 MHz clocks, because the grade went into the layout's input record, and not from the released layout built at 1 GHz. The next step rebuilt the released layout, whose final DEF kept release 2.0's MD5. The skew step now passes the grade to the report alone.

Review of release 4.0, power recovery
-------------------------------------

The plan's section on release 4.0 was reviewed as well (specification, section "Release 4.0: power recovery"). Run 23 holds the breakdown of release 3.0's power, run 24 the trials, run 25 the first release run of release 4.0, run 26 the derivative's survivor memories at release 3.0's places and run 27 the release run of release 4.0.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-41
     - The clock-gate testbench counted exactly release 3.0's 21 gates and failed with one more. It runs as an extra bench, which coverage and the mutants use, so the plan's main lever would have failed CI from its first change.
     - high
     - The testbench lists every gate, 49 in release 4.0. It checks that each is closed while the core is idle and that each new gate pulses less often than the clock it gates while the engines run, and its census names any gate that is on no list.
     - ``make gate-bench`` in CI and in the release, with the census seen to fail on ``tests/cases/gate_census_bad`` (``u_pass_ctrl.u_queue_gate`` left off the list). Coverage and mutants passed with the new bench (run 24).
   * - DR-42
     - The floorplan check held the derivative's netlist to 65 to 66% of its fixed outline, so a smaller netlist, better by the plan's own measure, failed it.
     - high
     - The check holds each netlist to its fixed core and to an upper bound of 55% (full) and 66% (compact), with no floor, and reports the utilization. The 54% and 65% stay as the figures of the netlists that fixed each outline.
     - The floorplan check on both outlines in CI, with the release 4.0 netlist at 53.03% and 63.78%, and its failure on ``tests/cases/floorplan_utilization_bad``.
   * - DR-43
     - The paths from the ACS metrics into the best-state search bind the 1 GHz grade, and the plan's data gating would have put an AND stage of 22 to 34 ps on them.
     - medium
     - No data gating or other logic goes on those paths. Their capture registers take a clock gate on ``launch`` and lose their enable logic, and a routed 1 GHz layout must keep the +25 ps floor.
     - Sign-off slack at 1 GHz on each routed trial (+46.2, +20.9 and +26.0 ps in trials t1, t2 and t5 of run 24, t2 with smaller cluster drivers, which were rejected) and in runs 25 and 27 (+26.0 ps, the same layout).
   * - DR-44
     - Hold margins set to the measured loss alone would have landed sign-off's hold near 0 ps, and the derivative's routed stage added 1,929 buffers for 35 ends under its margin.
     - medium
     - Each class is repaired to the 10 ps floor plus its own loss: 13 ps on the estimates between registers, and 12 ps on extracted wires in a routed stage on both outlines, which pads only the ends under its margin. Run 23 gives the cause of the 1,929 buffers: the stage also padded the ends that met the margin narrowly, up to +17.7 ps, which took in 364 scan shift paths.
     - Hold at FF in run 25 (+11.8 ps on the full outline at both grades, +12.1 ps on the derivative) and in run 27 (+11.8 ps on the full outline, +11.4 ps on run 26's derivative), and the hold buffers by class in runs 23 to 27.
   * - DR-45
     - The overflow gate "none in a bank or store channel" fails release 3.0's own layouts, whose overflowing gcells reach past the mask store's pin edge into the store channel.
     - low
     - Detailed routing starts only with at most 19 tracks of overflow, in the first global route and in the last one before it, and with no overflowing gcell more than 0.2 um past a store's pin edge into a channel. Release 3.0's gcells at the pin edge reach 0.144 um (derivative) and 0.186 um (full). On both outlines the last route is the incremental one after the last repair. Run 26's derivative netlist needed a second complete route after the repairs, because an incremental route put one overflowing gcell 9.8 um inside the bank channel, but on the mended netlist of release 4.1 that second route overflowed 21 tracks and the incremental routes kept 11 (run 28), so it is an option of the settings and no longer used.
     - ``scripts/overflow_gate.py`` in every layout, seen to fail on ``tests/cases/overflow_bad`` and ``tests/cases/overflow_rerouted_bad``, on six trials of run 24 and on trial t8 of run 26, with the overflow maps of run 24.

Review of release 4.1, the RTL mend
-----------------------------------

Release 4.1 mends five faults of release 4.0's RTL, each shown at the ports by the locked top-level testbench, and lays both outlines out again. Run 28 holds the layouts and the whole sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-46
     - A TAP reset during a BIST run, then a new request while that run went on. The TAP reset cleared the request, the next Update-DR raised it again at once, and the sequencer, which never looked at the request during a run, answered it with the interrupted run's result (BIST_STATUS 3FF about 400 cycles after the run ended).
     - high
     - The sequencer answers a run only if its request stayed raised throughout it. A request made while the interrupted run goes on is refused when that run ends, and a later one runs. After a TAP reset the request stays low for at least five TCK periods, so the core sees it fall.
     - The top-level testbench's ``resets`` run, and ``make bist-handshake`` with 108 TAP-reset trials by ``trst_n`` and by TMS, which fails 16 of them on release 4.0's RTL.
   * - DR-47
     - A core reset 4 to 44 cycles after a run's answer. The reset cleared the acknowledge and the result while the TAP's synchronized copy still read the acknowledge, so the TAP loaded the cleared result (or a mix of the two) and dropped its request, and BIST_STATUS read 000 for good. A reset that ended as the request fell left the sequencer's clock gate closed with the request seen high, so the next request on an idle block was refused.
     - high
     - A core reset keeps an answer whose request is still high until the TAP lowers the request. The sequencer's clock gate also opens while the registered request is high, so a fall in the cycle the reset ends is sampled.
     - The ``resets`` run (a 40-cycle core reset 0 to 44 cycles after a run's end), and ``make bist-handshake`` with 407 core-reset trials at every cycle from the request to the run's start and around the answer, which fails 54 of them on release 4.0's RTL.
   * - DR-48
     - ``tdo_en`` came from a rising-edge flip-flop, so the pad was released on the rising edge at which the tester samples the last bit and drove a stale bit for half a cycle on entry.
     - medium
     - ``tdo_en`` comes from a falling-edge flip-flop of the controller's state, as ``tdo`` does.
     - The testbench's TDO monitor in all twelve runs, which failed every run on release 4.0's RTL, and the netlist runs of both routed layouts.
   * - DR-49
     - STATUS read 0 for one core cycle while a decoded frame waited in the output queue, so firmware that takes STATUS 0 as an empty block could reset the core and lose the frame.
     - medium
     - ``OUTPUT_BUSY`` includes a frame in the pass controller's queue.
     - The ``registers`` run, which reads STATUS at each cycle around the output queue on both ctrl phases.
   * - DR-50
     - At four engines, which the package allows, macro 9 had no pass bit, and BIST_STATUS read every macro passing with a stuck cell in engine 3's survivor memory.
     - low
     - Every macro has its pass bit at every engine count: BIST_STATUS has 11 bits at two and three engines and 12 at four.
     - ``make bench-engines``, BIST and a stuck survivor cell at three and four engines, which fails at four on release 4.0's RTL.
   * - DR-51
     - The clock-gate equivalence compared the flattened top with release 3.0's RTL, so the mend's function change in modules without new gates failed it.
     - low
     - The release's side takes the four mended files from the mend's commit, after a guard shows that each was release 3.0's own until the mend.
     - ``make gate-equivalence``, with its wrong-enable case, and the guard seen to fail on a file that release 4.0 changed.
