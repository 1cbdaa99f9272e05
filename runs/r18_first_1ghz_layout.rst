Run 18: the first 1 GHz layout
==============================

Run 17 left 560 endpoints short of 1 GHz on release 1.1's layout, all but three of them in the engines' ACS-to-search paths, the RS decoder and the input stage. This run takes the closing step that run 17 gave every group: synthesis and the layout flow's repair at the grade's clocks, with SLVT allowed wherever the repair needs it, and the unit areas derived again from the new netlist. No RTL changed, no logic moved between the search's stages, and no useful skew was applied. The ACS recursion stays one cycle.

The layout was built twice. The first build (commit 36eb9dd's scripts) met the grade, but the footprint check against release 1.0 found engine 1's survivor memory 0.528 um south of its old place. The second build (d8273cf) holds both survivor memories at release 1.0's lower edges and is the candidate for release 2.0.

Synthesis at 1 GHz
------------------

``make synth`` with ``VRD_GRADE=1ghz`` gave 71,967 cells, 930 more than at 900 MHz, with 4.1% SLVT and 7.4% LVT against 3.7% and 4.0%. Its own layout estimate ends 24 ps short of 1,000 ps, where the 900 MHz netlist ended 25 ps short of 1,111 ps. Synthesis picks faster cells on the adders and compare trees, which keep their footprints, so the unit areas hardly move: 18,969 um2 against 18,955 um2.

Floorplan
---------

The flow sizes each engine's and the RS decoder's area from the netlist's unit area at a density of 0.6, so the areas follow the 1 GHz netlist with no other change. The floorplan check, which now fails on overlapping areas (seen to fail on ``tests/cases/floorplan_overlap_bad``), gives::

   ok: utilization 54.06% against 54%
   ok: 4 placement regions apart: symbol_input (18.880 85.260) to (38.880 253.260), engine_0 (2.160 2.160) to
       (61.163 85.260), engine_1 (55.600 185.213) to (127.656 253.260), rs (69.600 86.160) to (122.364 183.299)

Engine 1's area grew 0.76 um south (its lower edge at 185.975 um in run 14), and the RS decoder's top moved 1.45 um south (184.750 um), so 1.9 um stand between them. That is the growth budget that remains: engine 1 can take about 2.8% more cell area before the check fails, and the scan-inserted netlist can take 0.94 points of utilization (about 1.7% of its cell area) before the 54 ± 1% target fails. No separate growth factor was added to the areas.

Engine 1's survivor memory stood at the middle of engine 1's area, so the taller area took it from y = 202.752 to 202.224 um, and the footprint check failed on the first build::

   macros FAIL: g_engine[1].u_engine.u_traceback.u_survivor.u_macro differs: release 1.0 has
   'fakeregfile_128x64 FIXED 55600 202752 FN', this layout has 'fakeregfile_128x64 FIXED 55600 202224 FN'

``VRD_SURVIVOR_Y`` in ``flow/config.mk`` now gives both memories release 1.0's lower edges (26.688 and 202.752 um). The second build passes every part of the footprint check that the layout alone decides (die, core, keep-out, macros, pins, pin order, bumps, M8 and M9 straps), and the abstract is checked on the hand-off views.

.. image:: images/r18_placed.png
   :width: 45%
.. image:: images/r18_congestion.png
   :width: 45%

The placement (left) and the routing congestion after global placement (right) show the same arrangement as release 1.0: the symbol banks in two columns on the west, engine 0 in the south-west, engine 1 along the north edge, the RS decoder above the mask and decoded-bit stores. Global routing ends with 19 tracks of overflow on 19 gcell edges and detailed routing with no violation.

Timing
------

Sign-off at 1 GHz (``signoff run signoff/vrd_1ghz.toml --only slack``) on the two builds, against run 17 (ps, func at SS, each group's worst endpoint):

============================================  ==========  ======  =============  ==============
group (from run 17)                           run 17      count   first build    second build
============================================  ==========  ======  =============  ==============
engine 1 ACS to search ``min4_metric``        -81.7       173     +57.9          +41.1
engine 0 ACS to search ``min4_metric``        -71.0       176     +48.1          +37.6
engine 0 ACS to search ``min4_index``         -63.3       29      +55.8          +41.6
engine 1 ACS to search ``min4_index``         -53.6       29      +63.2          +37.5
RS key equation ``evaluator``                 -58.9       8       +58.9          +64.0
RS key equation ``discrepancy``               -57.1       8       +62.6          +67.4
RS key equation ``locator``                   -13.3       3       +105.7         +90.1
input stage ``frames_in``                     -58.7       2       +159.2         +88.4
input stage ``len_errors``                    -37.2       3       +159.7         +117.5
engine 1 search, later stages                 -46.0       47      +100.7         +79.1
engine 0 search, later stages                 -34.1       47      +68.8          +78.6
RS Chien to Forney                            -42.0       3       +78.9          +79.9
ACS metrics from engine control and the ACS   -30.5       29      +68.4          +68.2
symbol input ports                            -16.5       3       +97.4          +104.2
whole block, setup at SS                      -81.7       560     +48.1          +37.5
whole block, hold at FF                       +12.0               +13.1          +8.3
============================================  ==========  ======  =============  ==============

Every group closed at the first try. The worst path of the second build is still the ACS-to-search family, now in engine 1::

   setup/func/SS 0.037517 ns, g_engine[1].u_engine.u_acs.metric[286]$_SDFFE_PP0P_/QN
                 to g_engine[1].u_engine.u_traceback.search_min4_index[12]$_DFFE_PP_/D

and 101 endpoints, all ACS to search, stand under +60 ps. Hold is worst on one port path, ``tdi`` to ``u_tap.ir_shift[3]`` at +8.3 ps at FF in every mode, which the flow's 15 ps hold margin on estimated wires did not keep after extraction. It is the only hold endpoint under +12 ps.

The second build has 80,570 placed cells, 1,348 more than release 1.0, with SLVT on 1,904 of them (2.4%), far under the 25% cap. Synthesis and repair at the grade's clock swapped cells to faster threshold voltages on the critical paths, which keeps the footprint, so no upsizing or buffering beyond the flow's own was needed. The clock trees reach the core registers at 319.6 ps at SS (291.4 ps in run 14), and ctrl arrives 13.1 ps after core, inside the 30 ps that the constraints allow.

.. image:: images/r18_routed.png
   :width: 45%
.. image:: images/r18_units_routed.png
   :width: 45%

Whole sign-off runs of the second build
---------------------------------------

``make layout`` at commit 408c542 rebuilt the second build in ``build/flow`` with the same final DEF (MD5 be1d71b611ef36e25e819c1e470bd703). Sign-off then ran whole at each grade with ``--record``, the 1 GHz configuration first, one after the other at ``-j 10``, and wrote the main figures of both into ``runs/signoff.csv`` (commit f2ebd66)::

   SIGNOFF PASS vrd_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vrd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check was not applicable, since these runs wrote the figures that it compares. The 900 MHz run compared nothing against run 14's figures, whose layout this one replaces.

========  =====================================  =====================================
mode      900 MHz, SS / TT / FF setup (ps)       1 GHz, SS / TT / FF setup (ps)
========  =====================================  =====================================
func      +148.5 / +324.3 / +374.9               +37.5 / +213.3 / +276.0
shift     +765.8 / +851.9 / +896.0               +765.8 / +851.9 / +896.0
capture   +148.5 / +324.3 / +374.9               +37.5 / +213.3 / +276.0
mbist     +148.5 / +324.3 / +374.9               +37.5 / +213.3 / +276.0
========  =====================================  =====================================

Hold is +32.5, +16.5 and +8.3 ps at SS, TT and FF in every mode and at both grades.

=============================  ================  ================  ========================
figure                         900 MHz           1 GHz             release 1.1 (run 16)
=============================  ================  ================  ========================
power in the busy window       52.69 mW          58.55 mW          52.33 mW
of it the memories (estimate)  36.06 mW          40.11 mW          36.07 mW
leakage                        0.326 mW          0.326 mW          0.250 mW
VDD drop                       1.72%             1.91%             1.71%
VSS drop                       2.00%             2.23%             2.00%
SLVT                           1,904 of 80,570   the same layout   692 of 79,222 (0.9%)
                               cells (2.4%)
cell area                      11,959 um2        the same layout   11,923 um2
wire                           592.6 mm          the same layout   591.9 mm
coverage, mutants              99.70% lines,     the same          99.70% lines, 99.26%
                               99.26% branches;                    branches; 29 of 30 and
                               29 of 30 and 19                     19 of 20
                               of 20
=============================  ================  ================  ========================

The 1 GHz power is 11% above the 900 MHz figure, as the clock is, and the VSS drop of 2.23% stays under the 2.4% limit with the memories' scaled power, so no strap was widened. Leakage rose by 30% with the faster cells and is 0.6% of the power. The bench ran at the grade's period in the 1 GHz run (``[0.5 ns, core 1] test workload, core period 1.000 ns``), and its busy window moved from 37,243 to 33,602 ns at the same 6,138 pass cycles.

Of the project's steps, ``make final-check`` (the lines above), the hand-off views of both grades and ``make footprint`` ran on this build, and the footprint check found all nine parts equal to release 1.0's, the abstract included. The reset check, the scan and BIST simulations and the skew reports ran on the first build only (all passed), and run 19 runs them on this one. The hand-off SDCs read in sta +29.8 ps setup at SS at 1 GHz and +140.8 ps at 900 MHz, 7.7 ps under sign-off's, and hold within 0.8 ps.
