Run 07: whole sign-off
======================

``signoff run signoff/vrd.toml`` ran twice over every check, in all four modes at SS, TT and FF, on layouts that ``make layout`` built from committed scripts in about five minutes (8 threads). The project's own checks ran on the same layouts. The second run gives SIGNOFF PASS.

First run
   Layout of a7930d2, RTL of 121b1b4 (the BIST collars cleared at the first cycle of a claim, and a registered first compare level). 56 minutes at 8 jobs. 26 checks passed, two failed::

      FAIL  crossings    14 of 16 items passed
              fail other/u_tap.*: u_tap.*, scan_out*: matches no crossing that an earlier entry has not taken
      FAIL  slack        82 of 84 items passed
              fail setup/capture/SS: -0.5308 ns, u_mbist.bist_active$_SDFFE_PP0P_/QN to
                   u_dec_store.u_macro.u_macro/addr_in[4]; 350 of 35575 endpoints miss, by 85.91 ns in all
              fail setup/capture/TT: -0.006495 ns, same path; 3 endpoints miss

   The crossing entries for a TAP flip-flop at the end of chain 15 matched nothing, because the stitcher now ends that chain on ``core_clk``; they were removed. In capture mode the BIST-active register is a scan flip-flop whose select reaches every port multiplexer of the nine macros. The layout flow times func mode, where that register is constant, so nothing repaired the net, and after repair it ran through 15 buffers and inverters (1.47 ns). Each macro wrapper now gives its ports to BIST only while ``test_mode`` is low (ad5362a), which removes the path in capture and shift and changes nothing in func and mbist.

Second run
   Layout of 7590894 (outline fixed), RTL of ad5362a, bench of c3d508b. 51 minutes at 10 jobs, with ``--record``::

      PASS  slack        84 of 84 items passed
      PASS  gatesim      24 of 24 items passed
      PASS  drc          3 of 3 items passed
      PASS  mutants      2 of 2 items passed
      SIGNOFF PASS vrd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   Antenna is not applicable (the kit has no antenna rules), and ``record`` wrote ``runs/signoff.csv`` in this run instead of comparing with it.

Worst slack of each mode and corner in the second run (TNS is 0 everywhere):

==========  ===============  ===============  ===============
mode        SS setup / hold  TT setup / hold  FF setup / hold
==========  ===============  ===============  ===============
func        +61.8 / +38.4    +277.0 / +20.1   +354.3 / +12.4
shift       +757.4 / +38.4   +850.5 / +20.1   +897.9 / +12.4
capture     +61.8 / +38.4    +277.0 / +20.1   +354.3 / +12.4
mbist       +61.8 / +38.4    +298.1 / +20.1   +354.3 / +12.4
==========  ===============  ===============  ===============

All figures are in ps. The worst setup path runs from an ACS metric into the best-state search of engine 0, and the worst hold at FF from ``scan_in[13]`` into the first flip-flop of its chain.

====================================  ===================  ===================
figure                                first run            second run
====================================  ===================  ===================
capture setup, SS                     -530.8 ps            +61.8 ps
func setup, SS                        +47.3 ps             +61.8 ps
hold, FF                              +9.7 ps              +12.4 ps
power (func, SS, busy window)         62.8 mW              63.1 mW
``macro_power_mw``                    39.0 mW              39.1 mW
IR drop VDD / VSS (limit 2.4%)        1.49% / 2.23%        1.63% / 2.24%
coverage, lines / branches            98.5% / 97.7%        99.7% / 99.3%
mutants, general / control            26/30, 16/20         27/30, 16/20
synthesized cells                     89,947               90,200
placed cells, utilization             not recorded         102,181, 53.7%
wire length                           656,300 um           651,391 um
global-route overflow after repair    not recorded         3 tracks on 3 edges
router violations, DRC, LVS           0, pass, pass        0, pass, pass
====================================  ===================  ===================

The power and IR figures rest on the macros' locked estimates (5 mW for each 256 x 128 and 3 mW for each 128 x 64) and on the typical-only timing views of both memories, so they are estimates. The DRC check counts 137,727 markers of the kit's deck that a stock block also has, and no other.

Project checks on the second layout
   ``make xcheck``, ``make scan-sim`` (flush of all 16 chains, one capture with 1,434 registers changed, none unknown), ``make bist-sim`` (all nine pass bits from power-up on clean models, twice; engine 1's survivor memory failing with one stuck cell, the others passing), ``make final-check`` (outline 1.6:1, keep-out, pin sides, layers, macro rows, 16 chains of 1,077 to 1,078 flip-flops, SLVT on 2.1% of the cells) and ``make handoff`` pass. The floorplan check first failed nine macro wrappers' clock gates: the test_mode net reaches them through 18 inverters that repair strung along it, and its search stopped at 16 stages. It now follows 64.

Skew of the ctrl and TCK trees against the core mean, from ``flow/clock_skew.tcl`` on the routed layout: +16.5 and +17.8 ps at SS, +14.9 and +16.6 ps at TT, +14.3 and +16.4 ps at FF, inside the 30 ps that the constraints allow.

Pictures: ``images/r07_routed.png`` and ``images/r07_congestion.png`` (``make -f tools/pnr.mk final-images``).

``make signoff`` from a clean checkout
   One command on a fresh clone of 3134845 with an empty build folder (``make signoff SIGNOFF_JOBS=10``, 55 minutes): the layout, then SIGNOFF PASS with 29 checks passed, ``record`` among them (all 19 figures equal to ``runs/signoff.csv``), then xcheck, scan-sim, bist-sim, final-check, skew-report and handoff::

      SIGNOFF PASS vrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      signoff: 3038 s
      7 passed, 0 failed

   The layout flow repeats exactly at its pinned thread count, so the figures are those of the second run above.
