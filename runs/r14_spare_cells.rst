Run 14: spare cells
===================

The layout flow now places 33 groups of 20 spare cells after global placement (``flow/spare_cells.tcl``, settings in ``flow/config.mk``), fixes them before repair and legalization, ties every input low and leaves every output open. Their flip-flops stay off the scan chains, which are stitched before. ``make layout`` at 9710845 built the layout from the RTL of 9c1d0e3, and ``signoff run signoff/vrd.toml --record`` (``make signoff-run SIGNOFF_JOBS=9 SIGNOFF_FLAGS=--record``) ran every check on it and wrote ``runs/signoff.csv``. The project's own checks ran on the same layout.

Verdict
-------

::

   SIGNOFF PASS vrd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack
-----

Worst slack in ps from sign-off's timing reports. TNS is 0 in every cell.

==========  ===============  ===============  ===============
mode        SS setup / hold  TT setup / hold  FF setup / hold
==========  ===============  ===============  ===============
func        +29.3 / +34.2    +261.5 / +21.1   +350.0 / +12.0
shift       +768.1 / +34.2   +850.7 / +21.1   +893.7 / +12.0
capture     +29.3 / +34.2    +261.5 / +21.1   +350.0 / +12.0
mbist       +29.3 / +34.2    +286.1 / +21.1   +376.9 / +12.0
==========  ===============  ===============  ===============

The worst setup path is the same kind as in run 12, from the ACS metrics into the first stage of the traceback's best-state search, now in engine 1 (``g_engine[1].u_engine.u_acs.metric[495]`` to ``u_traceback.search_min4_metric[124]``) instead of engine 0. Six groups stand inside engine 1's area and five inside engine 0's, and the fixed groups move the cells around them in legalization, so the path lost 15 ps against run 12. Setup stays positive in every mode and corner, and hold is unchanged.

What the spare cells cost
-------------------------

Against run 12, with the same RTL, outline, floorplan and settings otherwise:

======================================  ====================  ====================
figure                                  run 12                run 14
======================================  ====================  ====================
placed cells                            78,766                79,222, 660 of them spare
cell area, utilization                  11,925 um2, 53.47%    11,923 um2, 53.46%
die area, goal 41,185 um2               41,185 um2            41,185 um2, goal met
worst setup slack (SS)                  +44.3 ps              +29.3 ps
worst hold slack (FF)                   +11.9 ps              +12.0 ps
power in the busy window                52.54 mW              52.33 mW
leakage                                 0.303 mW              0.250 mW
static drop VDD / VSS, limit 2.4%       1.72% / 2.00%         1.71% / 2.00%
wire length, vias                       593.1 mm, 813,221     591.6 mm, 814,166
global route overflow, router faults    2 tracks, 0           2 tracks, 0
clock latency, port skew                317.0 ps, 49.9 ps     300.5 ps, 45.8 ps
ctrl minus core (SS, TT, FF)            +8.9, +9.2, +9.4 ps   +7.0, +7.0, +7.3 ps
======================================  ====================  ====================

The spare cells' own area is 72.2 um2 (33 groups of 2.187 um2), 0.6% of the standard-cell area. The other cells' area fell by about as much, since repair after the new placement added 204 fewer cells, so the total and the utilization stayed where they were. The spare cells draw no switching power, because their inputs are tied, and their leakage is part of the 0.250 mW. Power and leakage fell slightly with the smaller clock tree and repair. The drop did not change, and the die area is the frozen outline, which the new die-area goal of the limits now judges.

The sign-off run took 44.5 minutes at ``-j 9``. Coverage stayed at 99.70% of lines and 99.26% of branches, and the mutant check caught 29 of 30 and 19 of 20, each by the design's own bench alone, which is what binds at a release.

The project's own checks
------------------------

- ``make final-check`` passes. It now also checks the spare groups: 33 groups of 20 cells, fixed, every input tied and every output open, none on a chain, and every cell of the eight units within 30 um of a group's centre (farthest: engine 0, 26.3 um). The chains keep 858 to 859 flops. SLVT stands on 692 of 79,222 cells (0.9%).
- ``make scan-sim`` passes: a flush of every chain, then one capture pass, in which 1,577 registers changed, none unknown and none different from the prediction. Its pattern script first failed on this layout, because it counted the 66 spare flip-flops as scan flops on no chain. It now names them as spares and goes on.
- ``make bist-sim`` passes: all eight pass bits from power-up on clean memory models, and with one stuck cell only that macro fails.
- The placement gate of CI passes in func and capture, and the equivalence checker proves the placed netlist with the spare cells equal to the RTL.
- Sign-off's structure check passes with no new ``[[allow]]``: the open outputs and tied inputs of the spare cells are not among its faults, and no waiver was added.

The placement picture by unit (``make unit-maps``) shows the groups in white:

.. image:: images/r14_units_routed.png
