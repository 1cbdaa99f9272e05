Veery-VRD release notes
=======================

Veery-VRD is one channel of the gateway chip's CCSDS telemetry decoder, a flat ASAP7 block of 161.244 x 255.420 um that the chip places four times. Release 1.0 is the signed-off block that the chip was built with, at 900 MHz. Release 1.1 changes it on metal and via masks alone, so that the chip keeps its base masks. Release 2.0 lays release 1.1's function out again so that it signs off at a 1 GHz speed grade as well as at 900 MHz, with release 1.0's outline, pins and bumps. Release 3.0 keeps release 2.0 as the full outline and adds a compact derivative of 148.176 x 234.360 um at 900 MHz, for a chip that gives its four copies smaller slots. Release 4.0 keeps release 3.0's function, outlines and grades, and draws at least 10% less standard-cell power in the busy window in each configuration. Release 4.1 mends five faults of release 4.0's RTL that show at the ports, in the BIST handshake across resets, the TDO enable, ``OUTPUT_BUSY`` and the BIST pass bits at four engines, on new layouts of both outlines.

Releases and commits
--------------------

The repository holds no tag, so each release is named by its commit:

=======  ==========  ======================================  ===================================
release  commit      built by                                release run
=======  ==========  ======================================  ===================================
4.1      ff98bdd     ``make release``, both outlines         run 29, of commit 55c8655
4.0      68bedb7     ``make release``, both outlines         run 27, of commit 1eadf9c
3.0      00599fe     ``make release``, both outlines         run 22, of commit af68ec1
2.0      e651c6f     ``make release``, both grades           run 19, of commit f2ebd66
1.1      ea90fdf     ``make release-1.1``                    run 16, of commit 677ba3a
1.0      6e08d14     ``make release``                        run 15, of commit a654473
=======  ==========  ======================================  ===================================

If you want a tag, make an annotated one on the release's commit:

::

   git tag -a v1.0 6e08d14 -m "Veery-VRD release 1.0"

For release 1.1 the command is ``git tag -a v1.1 ea90fdf -m "Veery-VRD release 1.1"``. For release 2.0 it is ``git tag -a v2.0 e651c6f -m "Veery-VRD release 2.0"``, for release 3.0 ``git tag -a v3.0 00599fe -m "Veery-VRD release 3.0"``, for release 4.0 ``git tag -a v4.0 68bedb7 -m "Veery-VRD release 4.0"``, and for release 4.1 ``git tag -a v4.1 ff98bdd -m "Veery-VRD release 4.1"``.

Each release builds from its own commit. At release 4.0's commit, 68bedb7, at release 4.1's, ff98bdd, and at the head, ``make release`` signs the full outline off at both grades and the compact derivative at 900 MHz, ``make release GRADES=900mhz`` the full outline at the specification's grade alone, and ``make release OUTLINES=full`` the full outline alone. To rebuild an earlier release, clone the repository afresh with no lock folder beside the checkout, check out the release's commit and run the command of the table there. Sign-off's lock check then has nothing to compare, and the limits are that commit's own copies, which equalled the locked limits of their time. At 00599fe, ``make release`` builds release 3.0 and at e651c6f release 2.0. At 6e08d14, ``make release`` builds release 1.0. At ea90fdf, ``make release-1.1`` builds release 1.0's layout first, checks its final DEF against the checksum recorded for release 1.0, and makes the change on it.

Release 4.1
-----------

Release 4.1 is commit ff98bdd, which adds its release run's record. It has release 4.0's outlines, grades, pins, bumps, macros and cycle counts, and the same ``ID`` and IDCODE. Its RTL mends five faults that show at the ports, each found by the top-level testbench (specification, sections "Test access port and memory BIST" and "Resets", and the interface description):

- A BIST request made after a TAP reset, while the interrupted run still went on, was answered with that run's result. The core now answers a run only if its request stayed raised throughout it, and refuses a request made during the interrupted run when that run ends.
- A core reset just after a run's answer cleared the result while the TAP still saw the acknowledge, so the request was left unanswered (BIST_STATUS 000 for good), or took a cleared or mixed value. A reset that ended as the request fell left the next request on an idle block refused. The core now keeps a given answer through a core reset until the TAP has taken it, and samples a falling request as its reset ends.
- ``tdo_en`` changed on the rising edge of TCK. It now changes on the falling edge, as IEEE 1149.1 asks and as ``tdo`` does.
- ``STATUS`` read 0 for one core cycle while a decoded frame waited in the output queue. ``OUTPUT_BUSY`` now covers the queue.
- At four engines, which the package allows, BIST_STATUS had no pass bit for macro 9. It now has a pass bit for every macro, 11 bits at two and three engines and 12 at four.

Both outlines were synthesized, placed, routed and stitched again, so every mask layer is new. The compact derivative keeps the incremental global routes after the repairs, because the second complete route of release 4.0 overflowed on the new netlist (run 28). The scan chains, the chain files and the capture patterns are new, and the hand-off views are those of the new layouts.

=============================  =================  =================  ===================
item                           ``vrd``            ``vrd_1ghz``       ``vrd_compact``
=============================  =================  =================  ===================
standard-cell power, 4.0       13.206 mW          14.639 mW          12.632 mW
standard-cell power, 4.1       12.970 mW          14.380 mW          13.398 mW
bound (90% of 3.0's)           14.97 mW           16.60 mW           14.95 mW
leakage, 4.0 and 4.1           0.302, 0.271       0.302, 0.271       0.275, 0.292 mW
setup at SS, 4.0 and 4.1       +137.0, +152.8     +26.0, +41.8 ps    +145.4, +121.4 ps
hold at FF, 4.0 and 4.1        +11.8, +11.9 ps    +11.8, +11.9 ps    +11.4, +12.9 ps
drop VDD / VSS, 4.1            1.66% / 1.94%      1.84% / 2.16%      1.77% / 1.49%
placed cell area, 4.0 and 4.1  11,682, 11,662                        11,569, 11,687 um2
=============================  =================  =================  ===================

The figures are those of run 28, the whole sign-off with the record on the layouts of 80be29f, and run 29 gave the same.

Release run
~~~~~~~~~~~

Run 29 was ``make release SIGNOFF_JOBS=10`` from a clean checkout of 55c8655 with an empty build folder, both outlines and both grades. It took 109 minutes, passed the record check against run 28's figures, and its final DEFs have the MD5 sums of ``eco/release_4_1.md5`` and ``eco/compact_4_1.md5``::

   SIGNOFF PASS vrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vrd_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vrd_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   32 passed, 0 failed

What you must change is in the integration notes, section "Release 4.1": the new masks and scan patterns, and the chip's own IDCODE and revision to select them, since ``ID`` and IDCODE stay those of release 4.0.

Open items and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The weaknesses of release 4.0 below still hold, but for the first two, which release 4.1 changes:

- The compact derivative's setup at SS is +121.4 ps, 1.4 ps above the +120 ps floor, on the output path from the BIST-active register to ``s_axis_sym_tready`` in capture mode. The full outline reads +152.8 ps at 900 MHz and +41.8 ps at 1 GHz.
- Hold at FF is +11.9 ps on the full outline and +12.9 ps on the derivative, against the +10 ps floor, with 2,534 and 2,881 hold buffers.
- The full outline's first global route has 19 tracks of overflow, the overflow gate's bound, and the derivative's 11. A change of the netlist can stop either layout at the gate.
- The derivative draws 0.77 mW more standard-cell power than release 4.0's derivative, within its bound.

Release 4.0
-----------

Release 4.0 was built and signed off by its release run, run 27 (below), from a clean checkout of 1eadf9c. Release 4.0 keeps release 3.0's function, cycle counts, ``ID`` and IDCODE, both outlines with their pins, bumps, keep-out and macros, and both grades, and draws about a fifth less standard-cell power in the window in which every engine runs. The chip places four copies of the block, and its power budget asked each copy for at least 10% less. The memories' power is the locked estimate for each instance, so the saving is in the standard cells.

What changed
~~~~~~~~~~~~

- RTL: 28 clock gates on register banks that hold their value in most busy cycles, each a ``vrd_clock_gate`` with the bank's existing load enable and ``scan_en`` as test enable (specification, section "Release 4.0: power recovery"). Where a bank's old enable equalled its gate's, the enable logic went, and synthesis gives 68,064 cells against 71,967. Each changed module is proved equal to release 3.0's with each gate taken as its enable.
- Clock-gate testbench: it lists all 49 gates and checks that each new one pulses less often than the clock it gates. It left the lock for this release.
- Layout: hold repaired by path class, a routed hold stage with threshold recovery on both outlines, and a band free of the RS decoder's cells above the stores. Both layouts were placed, routed and stitched again, so every mask layer is new.
- The compact derivative holds its survivor memories at release 3.0's places, routes globally a second time once the repairs on the global routes are done, and has one more M5 strap pair along the rows east of the east bank column (run 26).
- Checks: the floorplan check holds each netlist to its fixed outline with an upper utilization bound, the derivative has a footprint check against release 3.0 and committed feed points, global routing must pass an overflow gate before detailed routing, and each sign-off file holds the standard-cell power bound as a goal.

=============================  ==============  ===============  ===================
item                           ``vrd``         ``vrd_1ghz``     ``vrd_compact``
=============================  ==============  ===============  ===================
standard-cell power, 3.0       16.633 mW       18.444 mW        16.616 mW
standard-cell power, 4.0       13.206 mW       14.639 mW        12.632 mW
bound (90% of 3.0's)           14.97 mW        16.60 mW         14.95 mW
leakage, 3.0 and 4.0           0.326, 0.302    0.326, 0.302     0.344, 0.275 mW
setup at SS, 3.0 and 4.0       +148.5, +137.0  +37.5, +26.0 ps  +150.2, +145.4 ps
hold at FF, 3.0 and 4.0        +8.3, +11.8 ps  +8.3, +11.8 ps   +17.0, +11.4 ps
drop VDD / VSS, 4.0            1.66% / 1.95%   1.85% / 2.16%    1.78% / 1.49%
placed cell area, 3.0 and 4.0  11,959, 11,682                   12,121, 11,569 um2
=============================  ==============  ===============  ===================

The three largest savings, at 900 MHz on the full outline (run 24, from the breakdown of each layout):

- The flip-flops' clock pins in banks that now stop between loads: the flip-flops fell from 7.82 to 5.13 mW.
- The clock tree below the new gates, whose cluster drivers stop with their banks: the clock group fell from 3.39 to 2.82 mW.
- The engines' other units: the engine outside the ACS array and the traceback fell from 3.52 to 2.18 mW, the pass control from 0.40 to 0.13 mW, and the two stores with gated read data from 0.51 to 0.11 mW.

Release run
~~~~~~~~~~~

Run 27 was ``make release SIGNOFF_JOBS=10`` from a clean checkout of 1eadf9c with an empty build folder, both outlines and both grades. It took 85 minutes, and its final DEFs have the MD5 sums of ``eco/release_4_0.md5`` and ``eco/compact_4_0.md5``::

   SIGNOFF PASS vrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vrd_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vrd_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   30 passed, 0 failed

The full outline is run 25's layout, whose release run passed every full-outline step but failed the derivative's footprint check: engine 1's survivor memory stood 1.92 um north of release 3.0's place, because the derivative placed each survivor memory at the middle of its engine's area. Run 26 holds both at release 3.0's places. That move let an incremental global route after the hold repair overflow inside the bank channel, which a second complete route removed, and it put the worst VSS drop at row ends 4.5 um from a strap, which one more M5 pair removed.

What you must change is in the integration notes, section "Release 4.0": the new masks, the scan patterns from the new chain files, the chip's own IDCODE and revision to select them, and the power figures for the chip's budget.

Open items and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The weaknesses of release 3.0 still hold. Release 4.0 adds or changes these:

- Setup at 1 GHz is +26.0 ps, 1 ps above release 4.0's floor of +25 ps, on the paths from the ACS metrics into the first search level. Three builds in run 24 read +46.2, +20.9 and +26.0 ps there, so a rebuild with another layout input can fall under the floor, and the hand-off SDCs read +19.9 ps at SS.
- Hold at FF is +11.8 ps on the full outline and +11.4 ps on the derivative, against the +10 ps floor. The full outline has 3,036 hold buffers against release 3.0's 1,817, because the new gates put banks on clocks that arrive at different times.
- The derivative's global routing depends on its second complete route after the repairs: the incremental routes left one overflowing gcell inside the bank channel in trial t8 of run 26. The full outline keeps the incremental route, which passed the gate with 9 and 7 tracks.
- Three banks keep their clocks, each for a stated reason (specification, section "Release 4.0: power recovery"), and no data gating is used.
- Power and drop rest on the locked estimates of the memories' power and on their typical-only timing views.
- ``make gate-equivalence`` needs release 3.0's commit in the history, so it runs in ``make signoff`` and ``make release`` but not in CI.
- The compact derivative is signed off at 900 MHz only.
- Not run at release 4.0: ``make release GRADES=900mhz``, ``make release OUTLINES=full`` and the rebuilds of releases 1.0 to 3.0 from their commits.

Release 3.0
-----------

Release 3.0 delivers the block in two outlines. The full outline is release 2.0's layout, rebuilt from the same scripts with the same final DEF, and release 2.0's notes below hold for it unchanged. The compact derivative is new: release 2.0's netlist placed and routed on a core of 143.856 x 230.040 um at 65% utilization, and signed off at the specification's 900 MHz. Its function, registers, modes and port budgets are release 2.0's at 900 MHz.

What the derivative changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================  ===========================================  ===========================================
item                                full outline (release 2.0)                   compact derivative
==================================  ===========================================  ===========================================
die                                 161.244 x 255.420 um, 41,185 um2             148.176 x 234.360 um, 34,727 um2
starting utilization                54.06%                                       65.00%
keep-out in the northeast           31.428 x 62.910 um of core (20% x 25%)       the same size (21.85% x 27.35%)
grades                              900 MHz and 1 GHz                            900 MHz
pins                                release 1.0's places                         release 1.0's edges, order and layers,
                                                                                 respaced (``doc/pin_order_compact.rst``)
bumps                               18 at 50 um, array 25 um north of the        15 at 50 um, 3 x 5 centred on the die,
                                    centre, VDD at the southwest                 VSS at the corners
power grid                          M1 to M9 straps as in release 1.0            the same straps on the new outline
routed hold stage                   none                                         hold repaired to 15 ps on extracted wires
placed cells, SLVT                  80,570, 2.4%                                 83,247, 2.6%
scan chains, spare cells            16 chains, 33 groups of 20                   16 chains, 33 groups of 20, new places
masks                               release 2.0's                                every layer new
``ID``, IDCODE                      ``56524402``, ``2A5D0001``                   the same
==================================  ===========================================  ===========================================

The derivative's ``ID`` and IDCODE equal release 2.0's, because its RTL is the same. The chip's own IDCODE and revision must tell the two mask sets apart and select the scan patterns, which must be generated from the derivative's chain files. Firmware runs unchanged.

Configuration and steps
~~~~~~~~~~~~~~~~~~~~~~~

The derivative is judged by ``signoff/vrd_compact.toml``, which includes its locked limits (the specification's with the die area at most 34,800 um2), the settings that every configuration shares (``signoff/vrd_common.toml``) and the bump feed points that its layout writes. The full outline's feed points moved from the shared file to ``signoff/outline_full.toml``. The derivative's layout settings are in ``flow/compact.mk``, which reads the full outline's ``flow/config.mk`` and sets the outline, keep-out, unit density, memory places and bumps, and it is built in ``build/flow_compact/``. ``make release`` runs the full outline's two sign-offs and then the derivative's, with the project's steps on each layout, and checks each final DEF against its recorded MD5 (``eco/release_2_0.md5``, ``eco/compact_3_0.md5``).

The hand-off views of the derivative are written into ``build/handoff/compact/`` by ``make handoff-compact``, with the same views as the full outline's folders. Every hand-off folder now also holds the layout's pin order, bump feed points and spare cell groups. The integration notes (section "Release 3.0") give the derivative's slot, pins and bump array.

Sign-off figures
~~~~~~~~~~~~~~~~

Release 3.0's release run, run 22, was ``make release SIGNOFF_JOBS=10`` from a clean checkout of af68ec1, and gave SIGNOFF PASS under the release bars in all three configurations with all 22 steps, in 80 minutes. The full outline's final DEF matched release 2.0's MD5 and the derivative's that of run 21::

   SIGNOFF PASS vrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vrd_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vrd_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The full outline's figures are release 2.0's, below.

The derivative's figures below are from run 21, its whole sign-off with the record on the same layout (final DEF MD5 c32de55812413206c682bcf4f5065373). Worst slack in ps at 900 MHz, TNS 0 everywhere:

==========  ===============  ===============  ===============
mode        SS setup / hold  TT setup / hold  FF setup / hold
==========  ===============  ===============  ===============
func        +150.2 / +43.1   +297.5 / +27.0   +351.9 / +17.0
shift       +767.9 / +43.1   +851.3 / +27.0   +894.3 / +17.0
capture     +150.2 / +43.1   +297.5 / +27.0   +351.9 / +17.0
mbist       +150.2 / +43.1   +297.5 / +27.0   +351.9 / +17.0
==========  ===============  ===============  ===============

==========================================  ================================
figure (sign-off check or project step)     compact derivative, 900 MHz
==========================================  ================================
die (goals)                                 148.176 x 234.360 um, 34,727 um2
cells (size, placement)                     71,967 synthesized, 83,247
                                            placed with 660 spare
SLVT (final-check)                          2,129 of 83,247 cells, 2.6%
cell area, utilization (placement)          12,121 um2, 64.2%
``pass_cycles``, ``frame_latency_cycles``   6,138 and 24,013
power in the busy window (power)            52.7 mW, 36.1 mW of it the
                                            macros (estimates), 0.34 mW
                                            leakage
static drop, limit 2.4% (ir)                VDD 1.83%, VSS 1.62%
global route overflow (layout flow)         18 tracks
wire length, vias (routing)                 592.6 mm, 852,464, 0 router
                                            violations
DRC, LVS                                    0 judged markers, LVS passes
coverage, mutants                           99.70% lines, 99.26% branches,
                                            29 of 30 and 19 of 20
ctrl minus core at SS, TT, FF (skew)        +4.8, +5.8, +6.3 ps
scan chains (final-check)                   16 of 858 to 859 flops
spare cells (final-check)                   33 groups of 20, farthest unit
                                            cell 23.1 um from a group
hand-off SDCs in sta (handoff-compact)      within 9.5 ps of sign-off's
                                            setup and 1.2 ps of its hold
==========================================  ================================

Release 2.0
-----------

Release 2.0 has release 1.1's function and a new layout, synthesized, placed and routed at the clocks of a 1 GHz speed grade, for channels whose downlinks carry higher symbol rates. The one layout is signed off at both grades, 900 MHz (the specification's) and 1 GHz, and takes release 1.1's place on the chip without a change at the top level.

What changes
~~~~~~~~~~~~

==================================  ===========================================  ===========================================
item                                release 1.1                                  release 2.0
==================================  ===========================================  ===========================================
``core_clk``, ``ctrl_clk``          1,111 and 2,222 ps                           1,111 and 2,222 ps, or 1,000 and 2,000 ps
                                                                                 in the 1 GHz grade
``tck``, scan shift                 20 ns, 10 ns                                 the same
port budgets outside the block      445, 500 and 1,220 ps                        the same in ps at both grades
function, registers, cycles         release 1.1's                                the same, ``ID`` ``56524402`` and IDCODE
                                                                                 ``2A5D0001`` included
die, core, keep-out, macros, pins,  release 1.0's                                equal to release 1.0's (``make footprint``)
pin order, bumps, straps, abstract
cells, clock trees, scan chains     release 1.0's                                new, with 80,570 placed cells and SLVT on
                                                                                 2.4%
masks                               M1 to M4 and V1 to V3 new                    every layer new
spare cells                         nine of group 7 used                         all 660 free
==================================  ===========================================  ===========================================

Because the chains are new, scan patterns must be generated again from release 2.0's chain files. The block's ``ID`` and IDCODE tell its function and register map, which are release 1.1's, so they do not tell a release 2.0 die from a release 1.1 die. The chip's own IDCODE and revision identify the mask set and select the scan patterns. Firmware written for release 1.1 runs unchanged.

Two configurations
~~~~~~~~~~~~~~~~~~

The one routed layout is judged by two sign-off configurations, which include ``signoff/vrd_common.toml`` for all that holds at either grade (macro models, allowances, crossings, bump feed points and coverage exclusions):

=============================  =======  ====================================================  ================================
configuration                  grade    limits                                                design description
=============================  =======  ====================================================  ================================
``signoff/vrd.toml``           900 MHz  ``signoff/vrd.limits.toml``, the specification's      ``design.json``
``signoff/vrd_1ghz.toml``      1 GHz    ``signoff/vrd_1ghz.limits.toml``: 1 and 2 ns clocks,  ``build/grades/1ghz/design.json``
                                        memories at 5.56 and 3.34 mW, die area 41,184 to      (``design.json`` with the grade's
                                        41,185 um2                                            clocks)
=============================  =======  ====================================================  ================================

The mode constraints are one set of files, which take the periods of the grade that ``VRD_GRADE`` names from ``constraints/grades.tcl``. The layout is built at the 1 GHz grade. ``make signoff`` and ``make release`` run the configurations of the grades in ``GRADES`` (both by default) one after the other, then the project's steps on the layout: the reset check, the scan and BIST simulations, the floorplan check, the skew report and hand-off views of each grade, and the footprint check against release 1.0. If the release is made with ``GRADES=900mhz``, the 1 GHz grade is not signed off.

What the release contains
~~~~~~~~~~~~~~~~~~~~~~~~~

As for the earlier releases, the repository holds the sources and scripts and no view. The hand-off views are those listed for release 1.0 below, written once for each grade into ``build/handoff/900mhz/`` and ``build/handoff/1ghz/``. The DEF, GDS, abstract, netlist, parasitics, databases and scan chain files are the same in both folders. Each folder has its grade's SDCs and slack comparison, and the timing models of the two grades hold the same arcs. The integration notes (section "Release 2.0") give each view.

Sign-off figures
~~~~~~~~~~~~~~~~

Release 2.0's release run, run 19, was ``make release SIGNOFF_JOBS=10`` from a clean checkout of f2ebd66, and gave SIGNOFF PASS under the release bars at both grades (29 checks each, the record among them) with all eleven steps. Its figures equal those below, which are from run 18, the whole sign-off runs of the same layout, one for each grade, without the release bars. Its final DEF has the MD5 sum be1d71b611ef36e25e819c1e470bd703 and was built by the scripts of d8273cf, and the later commits change no layout input. Both runs passed:

::

   SIGNOFF PASS vrd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vrd_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check did not apply, because these runs wrote the figures of the record. The 1 GHz goals judged the die area on both sides.

Worst slack in ps at 900 MHz, TNS 0 everywhere:

==========  ===============  ===============  ===============
mode        SS setup / hold  TT setup / hold  FF setup / hold
==========  ===============  ===============  ===============
func        +148.5 / +32.5   +324.3 / +16.5   +374.9 / +8.3
shift       +765.8 / +32.5   +851.9 / +16.5   +896.0 / +8.3
capture     +148.5 / +32.5   +324.3 / +16.5   +374.9 / +8.3
mbist       +148.5 / +32.5   +324.3 / +16.5   +374.9 / +8.3
==========  ===============  ===============  ===============

Worst slack in ps at 1 GHz, TNS 0 everywhere:

==========  ===============  ===============  ===============
mode        SS setup / hold  TT setup / hold  FF setup / hold
==========  ===============  ===============  ===============
func        +37.5 / +32.5    +213.3 / +16.5   +276.0 / +8.3
shift       +765.8 / +32.5   +851.9 / +16.5   +896.0 / +8.3
capture     +37.5 / +32.5    +213.3 / +16.5   +276.0 / +8.3
mbist       +37.5 / +32.5    +213.3 / +16.5   +276.0 / +8.3
==========  ===============  ===============  ===============

The worst setup path at SS is the same at both grades, from engine 1's ACS metric register ``metric[286]`` into ``search_min4_index[12]`` of its best-state search. The worst hold path in every mode is the port path from ``tdi`` to ``u_tap.ir_shift[3]``.

==========================================  ================================  ================================
figure (sign-off check or project step)     900 MHz                           1 GHz
==========================================  ================================  ================================
die (goals)                                 161.244 x 255.420 um, 41,185 um2  the same, within 41,184 to
                                                                              41,185 um2
cells (size, placement)                     71,967 synthesized, 80,570        the same layout
                                            placed with 660 spare
SLVT (final-check)                          1,904 of 80,570 cells, 2.4%       the same layout
cell area, utilization (placement)          11,959 um2, 53.6%                 the same layout
``pass_cycles``, goal 7,205 (goals)         6,138                             6,138
``frame_latency_cycles``, goal 30,821       24,013                            24,013
power in the busy window (power)            52.7 mW                           58.6 mW
of it, the macros (estimates)               36.1 mW                           40.1 mW
of it, leakage                              0.33 mW                           0.33 mW
static drop, limit 2.4% (ir)                VDD 1.72%, VSS 2.00%              VDD 1.91%, VSS 2.23%
wire length, vias (routing)                 592.6 mm, 827,064, 0 router       the same layout
                                            violations
DRC, LVS                                    0 judged markers, LVS passes      the same
coverage                                    99.70% lines, 99.26% branches     the same
mutants, by the design's own bench          29 of 30, 19 of 20                the same
ctrl minus core at SS, TT, FF (skew)        +13.1, +11.6, +11.0 ps            the same trees
scan chains (final-check)                   16 of 858 to 859 flops            the same layout
spare cells (final-check)                   33 groups of 20, farthest unit    the same layout
                                            cell 26.6 um from a group
footprint against release 1.0               9 of 9 parts equal                the same layout
hand-off SDCs in sta (handoff-GRADE)        within 7.7 ps of sign-off's       within 7.7 ps and 0.8 ps
                                            setup and 0.8 ps of its hold
==========================================  ================================  ================================

The skew figures come from the layout flow's skew report on the routed layout. The scan and BIST simulations of release 2.0's routed netlist are steps of ``make release`` and have no result until the release run. Power and drop rest on the locked macro estimates and on the memories' typical-only timing views, so they are estimates.

Integration requirements
~~~~~~~~~~~~~~~~~~~~~~~~

The requirements of releases 1.0 and 1.1 below hold for release 2.0, with this section's figures in place of theirs, and the chip takes a new mask set for the block. These come on top:

- Scan: generate the scan patterns again from release 2.0's ``scan_chains.tsv``, and select them by the chip's revision.
- Clocks: give the block the grade's periods, and hold ``core_clk`` and ``ctrl_clk`` within 30 ps of each other as before. The block's clock trees are longer than release 1.1's (integration notes, section "Clocks").
- Timing: time your top with the SDCs and timing models of the grade's hand-off folder.
- Power: at 1 GHz the block draws 58.6 mW in the busy window, with 1.91% drop on VDD and 2.23% on VSS.

Open items and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of release 1.0's weaknesses, these still hold: the bump array's offset, the memories' estimated power and typical-only timing views, the limits of the OpenROAD database and of the timing models, the spare flip-flops' tied clocks and the mux made of an AO22 gate, the mutant survivors and coverage exclusions, and the cell count. Release 2.0 adds these:

- Setup at 1 GHz is +37.5 ps at SS, and 101 endpoints stand under +60 ps, all from the ACS metrics into the best-state search (run 18).
- Hold is +8.3 ps at FF on one port path, ``tdi`` to ``u_tap.ir_shift[3]``, at both grades. It is the only hold endpoint under +12 ps.
- The VSS drop at 1 GHz is 2.23% of the 2.4% share, on the scaled memory estimates.
- Little room is left to grow: 1.9 um between engine 1's placement area and the RS decoder's, and 0.94 points of utilization before the floorplan check's 54 ± 1% fails.
- The survivor memories stand at release 1.0's places because a setting of the layout flow holds them there.
- Global routing ends with 19 tracks of overflow, and detailed routing with no violation.
- The hand-off SDCs with the router's SPEF read 7.7 ps less setup slack at SS than sign-off, at both grades.

Release 1.1
-----------

Release 1.1 is a metal-only change of release 1.0, built as an engineering change order on release 1.0's routed layout with its spare cells. It makes ``IRQ_STATUS.FRAME_DONE`` mark good frames only, because the chip's firmware counts good frames on that bit and saw it for failed frames too, and it changes the identification values so that software and the tester can tell the releases apart.

What changes
~~~~~~~~~~~~

=================================  ======================  ==========================================
value                              release 1.0             release 1.1
=================================  ======================  ==========================================
``ID`` (0x00)                      ``56524401``            ``56524402``
IDCODE                             ``1A5D0001``            ``2A5D0001`` (version field 2)
``IRQ_STATUS`` after a good frame  ``FRAME_DONE``          ``FRAME_DONE``
``IRQ_STATUS`` after a failed      ``FRAME_DONE`` and      ``FRAME_FAILED`` alone
frame                              ``FRAME_FAILED``
=================================  ======================  ==========================================

``FRAMES_OUT``, ``FRAMES_FAILED``, ``LAST_STATUS`` and the status beat do not change, nor do the ports, the other registers, the resets, BIST and scan. The specification and the interface description give both releases' values, each in its section "Changes in release 1.1".

The layout keeps every cell of release 1.0 where it was, at its size. Nine spare cells of group 7, on the row at y = 55.89 um between x = 76.6 and 83.3 um, next to the register file and the TAP, now carry the change:

=============================================  =============================================================
spare cells of group 7                         new load
=============================================  =============================================================
``invx2_0``, ``ao21x1_0``, ``oa21x2_0``        ``hold8206/A``, the next state of ``IRQ_STATUS[0]``
``invx2_1``, ``nor2x1_0``                      ``u_regs._0416_/B``, read data bit 0
``ao21x1_1``                                   ``u_regs._0425_/C``, read data bit 1
``invx2_2``, ``nor2x1_1``                      D of ``u_tap.dr_shift[28]``, IDCODE capture
``ao22x1_0``                                   D of ``u_tap.dr_shift[29]``, IDCODE capture
=============================================  =============================================================

The change touches 20 nets and routes them again on M2 and M3. Fill, decap and tap cells are unchanged. The masks that change are M1, V1, M2, V2, M3, V3 and M4, and V4 to V9, M5 to M9 and Pad are kept with every mask below M1.

What the release contains
~~~~~~~~~~~~~~~~~~~~~~~~~

As for release 1.0, the repository holds the sources and scripts and no view. At release 1.1's commit, the release 1.1 RTL and testbench changes are the patch in ``eco/``, which the build applies to a copy of the tree, and the tree's own ``rtl/`` and ``tb/`` stay at release 1.0. ``make release-1.1`` runs these steps:

1. Check release 1.0's final DEF against its recorded checksum, and show that the check refuses a DEF with one spare cell moved by one site.
2. Apply the patch to a copy of the tree and synthesize the patched RTL, which serves only as the reference for equivalence.
3. Edit the netlist on release 1.0's routed database. The edit names every spare pin that it connects and every pin that it disconnects, and clears dont_touch on exactly the cells and nets that it uses.
4. Prove the edited netlist equal to the patched RTL before routing, and show that the proof finds release 1.0's netlist different.
5. Route the 20 touched nets on M2 and M3 with every other net held, and splice them into release 1.0's DEF. Repair the rule failures that the routing session could not see, with every net regular, splice the nets that the repair changes, and check the result with the router's rules. Write the GDS and the netlist.
6. Run the whole sign-off with the release 1.1 configuration under the release bars, then the project's steps on the changed layout with the patched copy's benches and scripts.

The release 1.1 configuration includes the same locked limits as release 1.0. Its ``[frozen]`` table starts from release 1.0's final DEF and keeps the ports, placement, pins, pin order, outline, clock tree, base layers, the layers V4 to V9, M5 to M9 and Pad, and the netlist with only the nine used spares and their five loads excepted. Its goals allow no cell added, removed, moved or resized and at most 20 nets routed again.

The hand-off views are the files of release 1.0, written from the changed layout. Run 16 compared them with release 1.0's: the pin order and the scan tables are equal, the abstract holds the same pins and obstructions in another order, and the GDS, DEF, databases, netlist, parasitics, timing models and SDCs changed. The SDCs changed only in the register whose clock pin the port budgets name. The integration notes (section "Release 1.1") give each view.

Sign-off figures
~~~~~~~~~~~~~~~~

``make release-1.1`` ran from a clean checkout of the commit in the table above, with an empty build folder:

=====================================  ==============
result                                 release run
=====================================  ==============
sign-off verdict and checks passed     SIGNOFF PASS, 30 checks
project steps passed                   9 of 9
run time                               46 minutes
=====================================  ==============

Worst slack in ps:

==========  ===============  ===============  ===============
mode        SS setup / hold  TT setup / hold  FF setup / hold
==========  ===============  ===============  ===============
func        +29.3 / +34.2    +261.5 / +21.1   +350.0 / +12.0
shift       +768.1 / +34.2   +850.7 / +21.1   +893.7 / +12.0
capture     +29.3 / +34.2    +261.5 / +21.1   +350.0 / +12.0
mbist       +29.3 / +34.2    +286.1 / +21.1   +376.9 / +12.0
==========  ===============  ===============  ===============

=====================================================  ==============
figure                                                 release run
=====================================================  ==============
cells added, removed, moved, resized (goals 0)         0, 0, 0, 0
nets routed again (goal at most 20)                    20
nets moved beyond the touched ones                     none
layers whose shapes differ from release 1.0            M1 to M4, V1 to V3
``[frozen]`` comparison                                21 of 21 items
equivalence with the patched RTL (equiv)               6 of 6 items
changed paths, worst setup at SS in func               +431.5 ps
changed paths, worst hold at FF in func                +46.9 ps
wire length, vias, router violations                   591.9 mm, 814,260, 0
DRC, LVS                                               pass, pass
static drop, limit 2.4%                                VDD 1.71%, VSS 2.00%
bench and gatesim with the patched testbench           17 of 17, 24 of 24 items
xcheck, scan-sim, bist-sim                             pass, pass, pass
ctrl minus core at SS, TT, FF (skew-report)            +7.0, +7.0, +7.3 ps
hand-off SDCs in sta                                   +21.3 ps setup SS, +12.6 ps hold FF
=====================================================  ==============

Integration requirements
~~~~~~~~~~~~~~~~~~~~~~~~

Every requirement of release 1.0 below holds for release 1.1 unchanged, and these come on top:

- Firmware: ``FRAME_DONE`` counts good frames only, and failed frames are counted on ``FRAME_FAILED``. If ``FRAME_DONE`` is the only bit enabled in ``IRQ_ENABLE``, a failed frame no longer raises ``irq``.
- Identification: ``ID`` reads ``56524402`` and IDCODE ``2A5D0001``. Firmware that serves both releases reads ``ID`` to tell them apart.
- Masks: the chip takes new M1 to M4 and V1 to V3 masks for the block and keeps all others.

Open items and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The weaknesses of release 1.0 still hold, except the lack of an ECO stage. Release 1.1 adds these:

- At release 1.1's commit the tree's ``rtl/`` and ``tb/`` describe release 1.0. Release 1.1's RTL and benches exist only as the patched copy in the build folder, so a simulation of the tree's own bench shows release 1.0's behaviour.
- The new ``FRAME_DONE`` condition runs through spare gates placed for reach, on a core-to-ctrl path of 1,048 ps. Its slack at SS is in the table above.
- Group 7 keeps nine of its eighteen gates and flip-flops free (an inverter, two buffers, two NAND2, one AO22, one OA21 and both flip-flops). A later fix in the register file or the TAP has to use them or reach the neighbouring groups.
- Parts of release 1.0 and release 1.1 behave differently on a failed frame, and only ``ID`` or IDCODE tells them apart.

Release 1.0
-----------

Release 1.0 is the two-engine Veery-VRD block, signed off for integration into the four channel slots of the gateway chip. It is one flat ASAP7 block of 161.244 x 255.420 um (41,185 um2) at 900 MHz, with 71,037 synthesized cells, eight SRAM macros, 16 scan chains, March C- memory BIST through an IEEE 1149.1 TAP and 33 groups of spare cells for metal-only fixes. The RTL has been frozen since 9c1d0e3.

Its commit is 6e08d14, the one that added these notes, and ``make release`` builds it. Its release run (run 15) ran on a654473, and the commits between the two change documents only.

What the release contains
~~~~~~~~~~~~~~~~~~~~~~~~~

The repository holds the sources, scripts and settings from which every view is rebuilt, and no view itself. From a checkout of 6e08d14, ``make release`` builds synthesis, the layout, the whole sign-off under the release bars, the project's own checks and the hand-off views, in about an hour and 20 GB (``SIGNOFF_JOBS=10``). ``make layout`` followed by ``make handoff`` builds the views alone. ``make handoff`` puts them in ``build/handoff/``:

===================================================  ===========================================================================
file                                                 content
===================================================  ===========================================================================
``vrd_openroad.odb``                                 routed database for OpenROAD, read from the DEF with the kit's and the macros' LEF
``vrd.odb``                                          the layout flow's own final database, in the router's format
``vrd.def``                                          routed layout as DEF 5.8, with the keep-out's blockages
``vrd.gds``                                          routed layout, without the memories' layouts (see below)
``vrd.lef``                                          abstract with signal pins, VDD and VSS on the M8 and M9 straps, and obstructions
``vrd.v``                                            final netlist without fill, decap and tap cells, spare cells included
``vrd_SS.spef``, ``vrd_TT.spef``, ``vrd_FF.spef``    extracted parasitics
``vrd_MODE_CORNER.lib``                              12 timing models, for func, shift, capture and mbist at SS, TT and FF
``func.sdc``, ``shift.sdc``, ``capture.sdc``,        each mode's constraints with every value resolved, reading no other file
``mbist.sdc``
``scan_chains.tsv``, ``scan_summary.tsv``            the 16 chains' cells in shift order, and their lengths and polarity
``slack_comparison.txt``                             worst slack of each hand-off SDC in sta against sign-off's
``MANIFEST``                                         SHA-256 of every file, with the commit and whether the work tree was clean
===================================================  ===========================================================================

The GDS refers to ``fakeram_256x128`` and ``fakeregfile_128x64`` from the kit's platform, which have no layout, and your merge must supply them. The integration notes ("Hand-off views") describe each view and how it was checked.

Sign-off figures
~~~~~~~~~~~~~~~~

``make release SIGNOFF_JOBS=10`` ran from a clean checkout of a654473 with an empty build folder. It rebuilt synthesis and the layout from the committed files, ran ``signoff run signoff/vrd.toml --release`` and then the project's steps:

::

   SIGNOFF PASS vrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: 2969 s
   7 passed, 0 failed

Worst slack in ps, TNS 0 everywhere:

==========  ===============  ===============  ===============
mode        SS setup / hold  TT setup / hold  FF setup / hold
==========  ===============  ===============  ===============
func        +29.3 / +34.2    +261.5 / +21.1   +350.0 / +12.0
shift       +768.1 / +34.2   +850.7 / +21.1   +893.7 / +12.0
capture     +29.3 / +34.2    +261.5 / +21.1   +350.0 / +12.0
mbist       +29.3 / +34.2    +286.1 / +21.1   +376.9 / +12.0
==========  ===============  ===============  ===============

=====================================  =================================================================
figure                                 release run (sign-off check, or the project's step)
=====================================  =================================================================
die, goal at most 41,185 um2           161.244 x 255.420 um, 41,185 um2 (goals)
cells                                  71,037 synthesized (size), 79,222 placed with 660 spare (placement)
cell area, utilization                 11,923 um2, 53.5% (placement)
``pass_cycles``, goal 7,205            6,138 (goals)
``frame_latency_cycles``, goal 30,821  24,013 (goals)
power in the busy window               52.3 mW, ``macro_power_mw`` 36.1 mW (power)
static drop, limit 2.4%                VDD 1.71%, VSS 2.00% (ir)
wire length, vias                      591.6 mm, 814,166; 0 router violations (routing)
DRC, LVS                               0 judged markers, LVS passes (drc, lvs)
coverage                               99.70% lines, 99.26% branches (coverage)
mutants, by the design's own bench     29 of 30, 19 of 20 (mutants)
ctrl minus core at SS, TT, FF          +7.0, +7.0, +7.3 ps, limit 30 ps (skew-report)
scan chains                            16 of 858 to 859 flops; capture changed 1,577 registers (scan-sim)
BIST                                   eight pass bits from power-up; a stuck cell fails its macro alone (bist-sim)
spare cells                            33 groups of 20, farthest unit cell 26.3 um from a group (final-check)
hand-off SDCs in sta                   within 6.4 ps of sign-off's setup and 1.1 ps of its hold (handoff)
=====================================  =================================================================

The run took 54 minutes in all, 2,969 s of it after the layout. The seven steps were signoff-run, xcheck, scan-sim, bist-sim, final-check, skew-report and handoff. The release bars left nothing open, so ``signoff/pending`` does not exist and ``tb/pending`` is empty. The die-area goal and the record were both judged, and each of the 19 recorded figures was within 2% of ``runs/signoff.csv``. The final DEF has the same MD5 sum as run 14's, and every sign-off figure equals run 14's.

Power and drop rest on the locked macro estimates (5 mW for each 256 x 128 and 3 mW for each 128 x 64) and on the memories' typical-only timing views, so they are estimates. Run 14 holds the same layout's sign-off with the record, and what the spare cells cost against run 12.

Integration requirements
~~~~~~~~~~~~~~~~~~~~~~~~

Your chip must meet these for the figures above to hold. The integration notes give each one in full.

- Bumps: one array at a 50 um pitch with VDD and VSS alternating, each bump a 16 um pad on the M9 straps of its rail, standing 25 um north of the block's centre. That gives 18 bumps (9 VDD, 9 VSS) in three columns at x = 30.622, 80.622 and 130.622 um and six rows from y = 2.710 to 252.710 um, VDD at the southwest one. The pads of the south and north rows reach 5.3 um beyond the die edge.
- Drop: the block's share is 2.4% per rail at the busy power, 3% at 1.25 times it. The release run measured 1.71% on VDD and 2.00% on VSS at 52.3 mW, from the bump pads down. The drop from your supply to the bumps comes on top.
- Clock ports: ``ctrl_clk`` is ``core_clk`` divided by two outside the block, and the two ports must arrive within 30 ps of each other at every corner. Inside the block the clocks reach the registers after these mean insertion delays (release run):

  =========  ==========================  ==========================  ==========================
  clock      SS                          TT                          FF
  =========  ==========================  ==========================  ==========================
  core_clk   291.4 ps (278.1 to 311.5)   215.6 ps (205.5 to 227.2)   172.5 ps (163.8 to 182.2)
  ctrl_clk   298.5 ps (297.7 to 299.4)   222.5 ps (221.8 to 223.4)   179.8 ps (179.1 to 180.6)
  tck        300.1 ps (297.2 to 300.6)   223.8 ps (221.3 to 224.3)   181.0 ps (178.5 to 181.4)
  =========  ==========================  ==========================  ==========================

- Ports: budgets outside the block of 445 ps on the symbol input, 500 ps on the decoded output and 1,220 ps on AXI4-Lite, counted from the mean clock arrival at the block's registers. The symbol input is on the west edge, the decoded output on the east edge and all else on the south edge, as the pin order lists.
- Resets: ``core_rst_n`` and ``ctrl_rst_n`` are synchronized inside the block and must be held low for at least four cycles of their clock. ``trst_n`` resets the TAP asynchronously, and ``tms`` must be held at 1 while it is released. Hold ``trst_n`` low through scan.
- TAP and BIST: IEEE 1149.1 with a 4-bit instruction register, IDCODE ``1a5d0001``. A BIST run needs ``core_clk`` at speed, the core out of reset and no frame in the block, and takes about 2,600 core cycles.
- Scan: 16 chains from ``scan_in[i]`` to ``scan_out[i]``, shifted at up to 100 MHz with ``test_mode`` and ``scan_en`` high and all three clocks aligned, and captured at speed with ``scan_en`` low.
- Keep-out: the northeast corner from x = 127.656 um and y = 190.350 um to the die's corner holds the chip's process and thermal monitor. The block has no cells and no M1 to M7 wiring there, but its abstract obstructs M1 to M7 over the whole block, so your floorplan must allow the monitor's overlap there.
- Timing models: keep your top's 5% cell derate on the block's clock-to-output and latency arcs, and supply the real drivers, since the models are written without ``set_driving_cell``.

Open items and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 is signed off with nothing open in ``signoff/pending`` or ``tb/pending``. These weaknesses remain, and you should know them before you integrate the block:

- Setup margin is +29.3 ps at SS and hold margin +12.0 ps at FF. The spare cells cost 15 ps of setup against run 12 (run 14). With the router's SPEF the hand-off SDCs read +22.9 ps at SS, because that extraction finds more capacitance than sign-off's, for a reason not yet found.
- The VSS drop is 2.00% of the 2.4% share, and power and drop rest on the locked macro estimates, because the memories have no power model. The memories' timing views are typical only and are derated by 10%.
- The bump array stands 25 um north of the block's centre, and the pads of its outer rows reach 5.3 um beyond the die.
- The timing models of func, capture and mbist leave out the bounds between ``tck`` and ``core_clk``, so a port path across those clocks is timed tighter in the model than in the block.
- The OpenROAD database is read from the DEF, so it lacks the router's own M5 blockages along the macros' pin edges, and its check compares timing in func at SS only.
- A spare flip-flop has its clock tied low, so a fix that uses one must connect its clock to the tree, and that timing is not checked ahead. The kit has no 2:1 mux cell, so a spare mux is an AO22 gate with an inverter.
- Mutants that survive without a test are listed in run 09 with their reasons, and the clock-gate watch runs on the RTL alone, so it does not count at a release. Coverage leaves out unreachable RS-controller states with written reasons, and they are not removed from the RTL.
- The cell count is 1.4 times the requirements' estimate of about 50,000, at 71,037 synthesized cells.
- Release 1.0 has no ECO stage. Release 1.1 adds the first one, which starts from release 1.0's routed database and its spare cells, with its own sign-off configuration.
