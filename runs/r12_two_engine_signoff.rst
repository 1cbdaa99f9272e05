Run 12: whole sign-off at two engines
=====================================

``signoff run signoff/vrd.toml --record`` (``make signoff-run SIGNOFF_JOBS=9 SIGNOFF_FLAGS=--record``) ran over every check, in all four modes at SS, TT and FF, on the layout that ``make layout`` builds at 8a34ae5 from the two-engine RTL of 9c1d0e3, with the testbench of b8fd503. It took 51 minutes and wrote ``runs/signoff.csv`` (commit 99a061a). The project's own checks ran on the same layout.

Verdict
-------

::

   SIGNOFF PASS vrd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff/pending`` does not exist and ``tb/pending`` is empty. The first layout at two engines met timing and the drop limit, so no violation was burned down and no ECO stage was needed. The record check was not judged in this run because the run wrote the record.

Slack
-----

Worst slack in ps from sign-off's timing reports. TNS is 0 in every cell.

==========  ===============  ===============  ===============
mode        SS setup / hold  TT setup / hold  FF setup / hold
==========  ===============  ===============  ===============
func        +44.3 / +32.8    +258.7 / +23.2   +343.1 / +11.9
shift       +763.5 / +32.8   +849.1 / +23.2   +893.0 / +11.9
capture     +44.3 / +32.8    +258.7 / +23.2   +343.1 / +11.9
mbist       +44.3 / +32.8    +266.6 / +23.2   +357.8 / +11.9
==========  ===============  ===============  ===============

The worst setup paths run from engine 0's ACS metrics into the first stage of the traceback's best-state search (``g_engine[0].u_engine.u_acs.metric[539]`` to ``u_traceback.search_min4_metric[132]``), the path that the synthesis estimate named in run 10.

Figures
-------

=====================================  ==============================================
synthesized cells                      71,037 (size)
placed cells, cell area, utilization   78,766, 11,925 um2, 53.5% (placement)
die                                    161.244 x 255.420 um, 41,185 um2 (placement)
wire length, vias                      593.1 mm, 813,221; 0 router violations (routing)
power in the busy window               52.5 mW, ``macro_power_mw`` 36.1 mW (power)
static drop, limit 2.4%                VDD 1.72%, VSS 2.00%, 39 feed points each (ir)
clock latency, port skew               317 ps, 49.9 ps on tck (clocks)
DRC                                    0 judged markers, 123,622 in 16 rules that stock blocks break too
coverage                               99.58% lines, 99.13% branches
mutants                                27 of 30, 17 of 20
``pass_cycles``, goal 7,205            6,138
``frame_latency_cycles``, goal 30,821  24,013
=====================================  ==============================================

Power and drop rest on the locked macro estimates (5 mW for each 256 x 128 and 3 mW for each 128 x 64) and on the memories' typical-only timing views, so they are estimates. This run used the bench of b8fd503, before the tests of run 09. Its six mutant survivors are the ones that run 09 answers, and its coverage lies below the three-engine figures of run 07 (99.7% and 99.26%) by one unreachable branch that run 09 excludes with its reason.

The project's own checks
------------------------

- ``make final-check`` passes: outline 1.600:1, the keep-out with no cell and its M1 to M7 blockages, every port on its edge, the eight macros in their rows with channels of 20 um, 16 chains of 858 to 859 flops, 21 clock gates enabled from ``scan_en`` or from ``test_mode`` in a macro wrapper, SLVT on 1,665 of 78,766 cells (2.1%).
- ``make scan-sim`` passes: a flush of every chain, then one capture pass, in which 1,577 registers changed, none unknown and none different from the prediction. Chain 15 crosses from core to ctrl to TCK and back to core through three lockup latches.
- ``make bist-sim`` passes: all eight pass bits from power-up on clean memory models in two runs, and with one stuck cell in engine 1's survivor memory only that macro fails.
- ``make xcheck`` passes: with TCK stopped while ``trst_n`` is low, no control output is unknown after the resets, IDCODE reads 1a5d0001.
- ``make skew-report``: ctrl minus core +8.9 ps at SS, +9.2 ps at TT, +9.4 ps at FF, within the 30 ps that the constraints allow. The core tree's mean insertion delay is 307.6 ps at SS, 226.7 ps at TT and 180.8 ps at FF.

``make signoff`` from a clean checkout
--------------------------------------

``make signoff SIGNOFF_JOBS=10`` ran as one command from a clean checkout of 161f069 with an empty build folder, after the tests of run 09 had been merged. It rebuilt synthesis and the layout from committed files (its final DEF has the same MD5 sum as the layout above), ran the whole sign-off and then the project's steps, in 3,379 s after the layout::

   SIGNOFF PASS vrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: 3379 s
   7 passed, 0 failed

The record check compared all 19 figures with ``runs/signoff.csv`` and found each within its 2%. Coverage read 99.70% of lines and 99.26% of branches, and the mutant check caught 29 of 30 and 19 of 20, and gatesim ran the new checks of run 09 on the synthesized and the final netlist. The steps after the sign-off run were xcheck, scan-sim, bist-sim, final-check, skew-report and handoff, each passing with the figures given above. The hand-off views' slack in sta lay within 6.4 ps of sign-off's in setup and 0.6 ps in hold in every mode and corner (``doc/integration.rst``).
