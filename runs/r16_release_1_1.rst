Run 16: release 1.1
===================

``make release-1.1 SIGNOFF_JOBS=10`` ran as one command from a clean checkout of 677ba3a with an empty build folder and the locked limits beside it. It rebuilt release 1.0's synthesis and layout from the committed files, checked the final DEF against the recorded checksum, applied the patch in ``eco/`` to a copy of the tree, synthesized the patched RTL, made the change on the routed database, ran ``signoff run signoff/vrd_1_1.toml --release`` and then the nine release 1.1 steps on the changed layout. It took 46 minutes, 2,394 s of them for the steps after the ECO::

   PASS  frozen       21 of 21 items passed, 250 s
           note: netlist: frozen.except allows 14 changes
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vrd: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release-1.1: signoff-run-1.1 passed
   release-1.1: eco-paths passed
   release-1.1: xcheck-1.1 passed
   release-1.1: scan-sim-1.1 passed
   release-1.1: bist-sim-1.1 passed
   release-1.1: final-check-1.1 passed
   release-1.1: skew-report-1.1 passed
   release-1.1: handoff-1.1 passed
   release-1.1: unit-map-1.1 passed
   release-1.1: 2394 s
   9 passed, 0 failed

The release bars found nothing open. The checks are release 1.0's 29 and ``frozen``. The goals check judged the die area, ``pass_cycles``, ``frame_latency_cycles`` and the four cell figures and ``nets_rerouted`` of the frozen comparison. The record check compared the 19 figures of ``runs/signoff.csv`` (run 14) and found each within 2%. The mutant check counted the design's own bench alone and caught 29 of 30 and 19 of 20, as in release 1.0, with the same two survivors.

The base and the edit
---------------------

The final DEF of release 1.0 had the recorded MD5 (a1e44687619d2c08926e1ea915b2cadf), and the check refused a copy with ``spare_g07_invx2_0`` moved by one site. A probe of the base database then showed why the edit must clear dont_touch: disconnecting ``spare_g07_invx2_0/A`` from its tie net failed with the database's dont_touch error, and succeeded once dont_touch was cleared.

The edit connected 34 pins and disconnected 25, all named in ``build/eco/edit.rpt``. It used nine spare cells, all of group 7, and cleared dont_touch on those nine cells and the 11 existing nets that it uses. The equivalence checker proved the edited netlist equal to the patched RTL (EQUIVALENT, exit 0) and found release 1.0's netlist different from it (NOT-EQUIVALENT, exit 1).

=====================  ==========================================================================
spare group            cells used
=====================  ==========================================================================
``spare_g07``          9 of 20: ``invx2_0``, ``invx2_1``, ``invx2_2``, ``nor2x1_0``, ``nor2x1_1``,
                       ``ao21x1_0``, ``ao21x1_1``, ``ao22x1_0``, ``oa21x2_0``
the other 32 groups    none
=====================  ==========================================================================

Routing, and the end-of-line rule that the routing session missed
-----------------------------------------------------------------

The 20 touched nets (the 9 new nets, the group's tie net, 7 nets of ``u_regs`` and 3 of ``u_tap``) were routed on M2 and M3 with every other net held as special wiring: 307 um of wire and 208 vias, no router violation on a touched net, and no wire in the keep-out. The first sign-off of this layout, before the repair stage existed, failed its routing check on one spot::

   FAIL  routing      5 of 7 items passed, 836 s
           fail rules/Lef58EolKeepOut/M2: 3 in .../routing/violations.txt: u_tap._099_ and u_tap._109_ at 76.437 63.828 um, ...
           fail rules/Lef58SpacingEndOfLine/M2: 1 in .../routing/violations.txt: u_tap._099_ and u_tap._109_ at 76.437 63.837 um

The router had drawn a minimum-area patch on ``u_tap._109_`` 26 nm from a patch of ``u_tap._099_``, within M2's end-of-line keep-out of 31 nm. In the routing session ``u_tap._099_`` was special wiring, and the router leaves out rules against special wiring (it reports them apart from its violations and does not cure them). Routing ``u_tap._099_`` again as a neighbour only moved the problem: its new route broke the same rule against ``net3343`` and ``u_tap._159_``. The fix is a repair stage (``flow/eco_repair.tcl``): it reads the spliced DEF with every net regular and the layout's top layer, M7, so that no net is routed anew, and the router works only where a rule fails. The router's own rule check (``detailed_route -check_only``) now judges the result:

======================================  ===================  ============================
router's rule check                     spliced DEF          after the repair
======================================  ===================  ============================
violations                              3 (M2 end-of-line,   0
                                        ``u_tap._109_`` and
                                        ``u_tap._099_``)
nets that the repair changed            \                    1, ``u_tap._109_`` (touched),
                                                             on M1 to M3
======================================  ===================  ============================

The rule check is seen to fail on the spliced DEF in every run, before it passes the repaired one. After the repair, sign-off's routing check passed (6 of 6).

Nets, neighbours and masks
~~~~~~~~~~~~~~~~~~~~~~~~~~

``nets_rerouted`` is 20, the touched nets alone: no neighbour moved. The touched nets lost their old wiring on M1 to M4 (VIA12 to VIA34) and have new wiring on M1 to M3 (VIA12 and VIA23). The masks that change are therefore M1, V1, M2, V2, M3, V3 and M4. The frozen comparison found 0 changes on each of V4 to V9, M5 to M9 and Pad, on the base layers, placement, pins, pin order, outline, ports, clock tree and netlist (the 14 excepted cells aside), and every excepted name matched a change.

Slack
-----

Worst slack in ps from sign-off's timing reports of release 1.1. Every figure equals release 1.0's (run 14, the same layout as run 15), and TNS is 0 in every cell.

==========  ===================  ===================  ===================
mode        SS setup / hold      TT setup / hold      FF setup / hold
==========  ===================  ===================  ===================
func        +29.3 / +34.2        +261.5 / +21.1       +350.0 / +12.0
shift       +768.1 / +34.2       +850.7 / +21.1       +893.7 / +12.0
capture     +29.3 / +34.2        +261.5 / +21.1       +350.0 / +12.0
mbist       +29.3 / +34.2        +286.1 / +21.1       +376.9 / +12.0
==========  ===================  ===================  ===================

The changed paths (``make eco-paths`` on sign-off's parasitics of the changed layout, and ``make eco-paths-base`` on release 1.0's netlist with its own sign-off parasitics) in func, worst slack in ps:

==================================  ==================  ================  ==================  ===============
endpoint, release 1.0 / 1.1         SS setup            SS hold           FF setup            FF hold
==================================  ==================  ================  ==================  ===============
``u_regs.irq_status[0]``            +660.7 / +587.7     +159.7 / +217.4   +854.1 / +819.3     +55.7 / +84.9
``u_regs.irq_status[1]``            +687.4 / +687.4     +133.7 / +134.1   +866.4 / +866.4     +50.0 / +58.1
``u_regs.s_axil_rdata[0]``          +533.9 / +431.5     +105.9 / +105.9   +810.3 / +764.8     +46.9 / +46.9
``u_regs.s_axil_rdata[1]``          +536.6 / +536.5     +111.8 / +111.8   +809.3 / +809.3     +49.0 / +49.0
``u_tap.dr_shift[28]``              +19,453.6 /         +108.3 / +140.9   +19,718.7 /         +48.1 / +66.2
                                    +19,368.5                             +19,680.7
``u_tap.dr_shift[29]``              +19,460.9 /         +107.0 / +145.4   +19,726.6 /         +47.5 / +67.4
                                    +19,401.8                             +19,696.5
==================================  ==================  ================  ==================  ===============

The new ``FRAME_DONE`` condition costs ``IRQ_STATUS[0]`` 73 ps of setup at SS, on the core-to-ctrl path from the core reset synchronizer, and leaves it 588 ps. ``IRQ_STATUS[1]`` is not changed and is listed for comparison. Read data bit 0 loses 102 ps at SS through its new NOR gate and keeps 432 ps. Hold improves where a spare gate now lies in the path. Through every touched net the worst slack is +431.5 ps setup at SS and +46.9 ps hold at FF (``build/eco/paths.txt``), far from the block's worst paths, which lie in the engines.

Drop, power and wire
--------------------

======================================  ====================  ====================
figure                                  release 1.0 (run 14)  release 1.1
======================================  ====================  ====================
static drop VDD / VSS, limit 2.4%       1.71% / 2.00%         1.71% / 2.00%
power in the busy window                52.33 mW              52.33 mW
leakage                                 0.250 mW              0.250 mW
wire length, vias                       591.6 mm, 814,166     591.9 mm, 814,260
router violations, DRC, LVS             0, pass, pass         0, pass, pass
======================================  ====================  ====================

The drop and power figures are equal to the third digit: the spare cells had no switching before, and the patched bench's workload run drives the same frames as release 1.0's.

The project's steps on the changed layout
-----------------------------------------

Each step ran the patched copy's own script and bench:

- ``xcheck-1.1``: XCHECK PASS, no control output unknown after reset in 8,731 samples. IDCODE reads ``2a5d0001``, and ``IRQ_STATUS`` reads 2 (``FRAME_FAILED`` alone) after the check's frame.
- ``scan-sim-1.1``: every chain flushed, and capture changed 1,576 registers (1,577 in release 1.0, whose logic gives the changed registers another next state), none unknown and none different from the prediction.
- ``bist-sim-1.1``: IDCODE ``2a5d0001``, all eight pass bits on clean models, and ``01111111`` with one stuck cell in engine 1's survivor memory.
- ``final-check-1.1``: the floorplan, scan and SLVT targets as in release 1.0, with the chains of release 1.0, and "33 spare groups of 20 cells, fixed, 9 used with driven inputs and loads, the rest tied and open".
- ``skew-report-1.1``: extracted from the changed database at SS, TT and FF. Every figure equals release 1.0's (ctrl minus core +7.0, +7.0 and +7.3 ps), since no clock net was touched.
- ``handoff-1.1``: every view written and checked, and compared with release 1.0's views of the same run (below). The hand-off SDCs read in sta give +21.3 ps setup at SS (sign-off +29.3) and +12.6 ps hold at FF (sign-off +12.0), within the check's 20 ps and 5 ps; release 1.0's views of the same run give +22.9 and +13.1 ps. The OpenROAD database gives func at SS equal to sta's (+21.31 ps setup, +34.67 ps hold).
- ``unit-map-1.1``: the picture below.

Hand-off views against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``compare_handoff.py`` compared the 27 views of the two releases, written in the same run:

=====================================================  ===========  ============================================================
view                                                   release 1.1  cause
=====================================================  ===========  ============================================================
``scan_chains.tsv``, ``scan_summary.tsv``              equal        no scan connection moved
pin order (254 signal pins: 76 east, 143 south,        equal        edge, order and shape of every pin
35 west)
``vrd.lef``                                            reordered    its 256 PIN statements and the rest of the abstract are
                                                                    equal, but the PIN statements stand in another order,
                                                                    since the changed database was read back from the DEF
``vrd.def``, ``vrd.odb``, ``vrd_openroad.odb``,        changed      the change's connections and wires
``vrd.gds``, ``vrd.v``
``vrd_SS.spef``, ``vrd_TT.spef``, ``vrd_FF.spef``      changed      the touched nets' parasitics
``vrd_MODE_CORNER.lib`` (12)                           changed      written again from the changed layout
``func.sdc``, ``shift.sdc``, ``capture.sdc``,          changed      the port budgets name their clock pin by a register of the
``mbist.sdc``                                                       tree that the database lists first, which is another one
                                                                    in the database read back from the DEF; this moves the
                                                                    hand-off SDCs' setup slack at SS from +22.9 to +21.3 ps
=====================================================  ===========  ============================================================

The comparison fails when the abstract's pins or obstructions or the pin order differ, and each of its four bad folders (a pin moved under reordered pins, an obstruction gap, two pins swapped, a view missing) failed with its own message in this run.

Picture
-------

The changed layout by unit, with the nine used spare cells of group 7 in green and the other spare groups in white:

.. image:: images/r16_units_1_1.png

What was not run or stays weak
------------------------------

- The patched top-level bench runs ``events`` in place of ``lenerr``, because sign-off allows at most twelve bench runs. ``events`` runs the length-error sequence first, then the release 1.1 cases.
- A core reset from two cycles before to one cycle after the status beat can drop a frame's event bits with the frame. The bench and the model allow that, and never ``FRAME_DONE`` alone for a failed frame.
- The hand-off abstract and SDCs of release 1.1 differ from release 1.0's in order and in the reference register of the port budgets, as the table above says, although the layout's pins and clock tree are unchanged. A team that compares them by text sees a change.
- The release 1.0 slack of the changed paths comes from ``make eco-paths-base`` on release 1.0's netlist with the parasitics of ``signoff run signoff/vrd.toml --only parasitics``, run on the same build after this run, and not from the release run itself.
