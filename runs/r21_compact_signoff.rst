Run 21: the compact derivative's first sign-off
===============================================

This run takes run 20's floorplan (trial B: VSS on the bump corners, the routed hold stage) through the whole sign-off of ``vrd_compact`` at 900 MHz, with the record, and through the project's own steps on the routed layout. The layout was built by ``make layout`` in ``build/flow_compact/`` from the committed scripts, at 8 threads, and judged by ``make signoff-run-compact SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10``.

First run: a scan chain across a synchronizer
---------------------------------------------

The first whole run (scripts of caf3854, final DEF MD5 303506fd91139a76bc29c43f88011bc6, the DEF of trial B) passed 27 checks and failed one::

   FAIL  crossings    12 of 14 items passed
         fail reset/core_rst_n: ctrl_rst_n to u_ctrl_rst_sync.first_stage: stage 1 of 2 (u_ctrl_rst_sync.first_stage)
         must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_15_1, u_ctrl_rst_sync.q
   SIGNOFF FAIL vrd_compact (not signed off): 27 passed; failed: crossings

Chain 15 runs through core, ctrl and TCK flops. The stitching orders each clock's flops in a U by place, and on the compact outline the ctrl stretch ended on the first stage of the ctrl reset synchronizer, which then fed the lockup latch into the TCK stretch. A lockup latch is no scan mux, so ``scan_en`` does not hold that path off, and the reset reaches a second element besides the synchronizer's own second stage. On the full outline the same stretch starts on that stage, behind the latch from core, which is allowed. The stitching kept first stages off a chain's end only.

The stitching now keeps them off the end of every clock's stretch, by moving the nearest other flop of that clock to the stretch's end. The full outline's chains had no such end, so its final DEF kept release 2.0's MD5 (be1d71b611ef36e25e819c1e470bd703), rebuilt and checked in this run. The floorplan check now fails a chain whose lockup latch a first stage feeds. It was seen to fail on ``tests/cases/scan_lockup_bad`` and on the first run's layout::

   FAIL: chain 15 feeds the lockup latch scan_lockup_15_1 from the synchronizer first stage u_ctrl_rst_sync.first_stage$_DFF_P_

The new order moves one flop in chain 15 (``u_regs.s_axil_rresp[0]`` now ends the ctrl stretch). The layout flow is deterministic but chaotic, so the placement, trees and routes all came out a little different from trial B's.

Second run
----------

The rebuilt layout (scripts of 93e3d15, final DEF MD5 c32de55812413206c682bcf4f5065373, which ``eco/compact_3_0.md5`` holds) passed::

   SIGNOFF PASS vrd_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check did not apply, because this run wrote the derivative's rows of ``runs/signoff.csv``.

Worst slack in ps at 900 MHz, TNS 0 everywhere:

==========  ===============  ===============  ===============
mode        SS setup / hold  TT setup / hold  FF setup / hold
==========  ===============  ===============  ===============
func        +150.2 / +43.1   +297.5 / +27.0   +351.9 / +17.0
shift       +767.9 / +43.1   +851.3 / +27.0   +894.3 / +17.0
capture     +150.2 / +43.1   +297.5 / +27.0   +351.9 / +17.0
mbist       +150.2 / +43.1   +297.5 / +27.0   +351.9 / +17.0
==========  ===============  ===============  ===============

The worst setup path at SS is engine 1's ACS metric ``metric[198]`` into ``search_min4_metric[48]`` of its best-state search, the path that binds the full outline at 1 GHz. The worst hold path at FF is a scan shift path inside engine 0, ``u_traceback.dec_addr[2]`` to ``issue_step[0]``, at +17.0 ps. The routed hold stage found the worst hold on extracted wires at +5.8 ps before its repair and +17.7 ps after, and added 1,929 hold buffers. No port path is under +17 ps (the full outline keeps +8.3 ps on ``tdi``).

==========================================  ======================================  ======================================
figure (sign-off check or project step)     trial B (run 20)                        this run
==========================================  ======================================  ======================================
global route overflow (layout flow)         15 tracks                               18 tracks
router violations (routing)                 0                                       0
setup at SS, hold at FF (slack)             +139.2 ps, +16.9 ps                     +150.2 ps, +17.0 ps
placed cells, cell area (placement)         not run                                 83,247, 12,121 um2 (64.2%)
SLVT (final-check)                          not run                                 2,129 of 83,247 cells, 2.6%
power, of it macros, leakage (power)        52.58 mW, 36.05 mW, not read            52.67 mW, 36.05 mW, 0.34 mW
static drop VDD / VSS (ir)                  1.82% / 1.59%                           1.83% / 1.62%
wire length, vias (routing)                 not run                                 592.6 mm, 852,464
DRC, LVS                                    not run                                 0 judged markers, LVS passes
==========================================  ======================================  ======================================

The overflow of this layout is 18 tracks on 18 gcell edges, one track each: six along the mask store's west edge, ten on its east edge at x = 107.7 to 109.4 um (four of them reach 0.1 um past the store into the store channel), one in engine 0's area at (50.7, 6.3) um and one in the RS decoder's at (110.0, 114.0) um. That is within release 2.0's 19 tracks, and none lies farther inside a channel. The worst VDD drop, 11.5 mV, is at engine 0's clock buffers in the southwest corner (4.8, 6.2) um, the worst VSS drop, 10.2 mV, in engine 1's traceback at (58.4, 229.0) um.

.. image:: images/r21_units_routed.png
   :width: 38%
.. image:: images/r21_drop.png
   :width: 58%

The routed layout by unit with the overflowing gcells of its global route outlined (left), and sign-off's drop map, VDD left and VSS right, from 0 to the 2.4% limit (right).

Project steps
-------------

``make final-check-compact pin-order-compact skew-report-compact compact-base scan-sim-compact bist-sim-compact handoff-compact drop-map-compact`` on the same layout all passed. The floorplan check::

   ok: utilization 65.00% against 65% (65% to 66%)
   ok: keep-out covers 21.85% x 27.35% of the core, the 20% x 25% corner included
   ok: die area 34726.5 um2, at most 34800 um2
   ok: 16 chains of 858 to 859 flops, every scan flop stitched and enabled from scan_en
   ok: every cell of 8 units within 30 um of a spare group
   ok: SLVT on 2129 of 83247 cells (2.6%), limit 25%

The farthest unit cell from a spare group is 23.1 um away (``u_mask_store``). At SS the ctrl tree arrives 4.8 ps and the TCK tree 2.6 ps after the core tree. The pin order equals the full outline's on all 254 pins. The scan flush and capture and the BIST run with a stuck cell passed on the routed netlist. The hand-off views in ``build/handoff/compact/`` passed their checks, with the SDCs' slack in sta within 9.5 ps of sign-off's setup and 1.2 ps of its hold.

Not run here: the release bars (run 22), and the derivative at 1 GHz, which it is not built for.
