Run 25: the release run of release 4.0
======================================

``make release SIGNOFF_JOBS=10`` ran as one command from a clean checkout of 1bfae40 with an empty build folder and the locked limits beside it. ``OUTLINES`` and ``GRADES`` kept their defaults, ``full compact`` and ``900mhz 1ghz``. It synthesized the RTL once, built both outlines' layouts at the 1 GHz grade from the committed files, ran the reset check, the clock-gate equivalence against release 3.0 and the clock-gate bench, and then ``signoff run --release`` three times, one after the other: ``signoff/vrd.toml`` and ``signoff/vrd_1ghz.toml`` on the full outline and ``signoff/vrd_compact.toml`` on the compact derivative, each followed by the project's steps on that layout. It took 110 minutes, 6,194 s of them after the layouts, and failed one step of 30::

   SIGNOFF PASS vrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vrd_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vrd_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: footprint-compact FAILED
   signoff: failed: footprint-compact
   signoff: 6194 s
   29 passed, 1 failed

The steps that passed: xcheck, gate-equivalence, gate-bench, feed-points-full, signoff-run-900mhz, signoff-run-1ghz, power-breakdown-vrd, power-breakdown-vrd_1ghz, scan-sim, bist-sim, final-check, drop-map-full, skew-report-900mhz, skew-report-1ghz, handoff-900mhz, handoff-1ghz, footprint, eco-base, feed-points-compact, signoff-run-compact, power-breakdown-vrd_compact, drop-map-compact, scan-sim-compact, bist-sim-compact, final-check-compact, pin-order-compact, skew-report-compact, handoff-compact and compact-base.

The failed step
---------------

The compact derivative's footprint check held eight of its nine parts to release 3.0's and failed on the macros::

   footprint: macros FAIL: g_engine[1].u_engine.u_traceback.u_survivor.u_macro differs: release 3.0 has 'fakeregfile_128x64 FIXED 55600 179520 FN', this layout has 'fakeregfile_128x64 FIXED 55600 181440 FN'
   footprint: FAIL in macros

The derivative places each survivor memory at the middle of its engine's area (``VRD_SURVIVOR_Y`` is empty in ``flow/compact.mk``), and release 4.0's smaller engine 1 moved its area, and the memory with it, 1.92 um north. The full outline holds its survivor memories at release 1.0's lower edges for that reason, and ``make footprint`` passed there. Run 24 judged the trials at the overflow gate and by sign-off and did not run the footprint check, which needs the hand-off abstract, so the move was first seen here. Release 4.0 is therefore not released.

The fix is to hold the derivative's survivor memories at release 3.0's lower edges, 16.176 and 179.520 um. A trial of it after this run (t8, on the same netlist) moved the placement so that global routing left one gcell 9.8 um inside the bank channel between banks 1 and 3 before detailed routing, and the overflow gate stopped it (11 and 8 tracks in all). That trial was not routed or signed off, and the change is not committed.

The release bars found nothing open in any of the three sign-offs, and the record check found every figure within 2% of ``runs/signoff.csv``, which the whole sign-off runs with the record on the same layouts had written (20 of 20 items in each). Both final DEFs have the MD5 sums that ``make layout`` gave in ``build/`` and that run 24's trials t5 and t5g gave::

   eco: checking build/flow/final.def against the base release's checksum 04f0322fba57008f4737867675ebd849
   final.def: OK
   compact-base: checking build/flow_compact/final.def against 0d183e1d876aa910d41035a663986663
   final.def: OK

The ``FAIL:`` lines in the log come from the bad cases of the floorplan, overlap, keep-out, lockup, utilization, drop map, feed point, overflow, power breakdown, census, gate enable, hand-off and footprint checks, each of which must fail for its step to pass.

Figures
-------

=================================  ======================  ======================  ======================
figure                             ``vrd``                 ``vrd_1ghz``            ``vrd_compact``
=================================  ======================  ======================  ======================
standard-cell power (goal)         13.206 mW (14.97)       14.639 mW (16.60)       13.128 mW (14.95)
release 3.0's, run 22              16.633 mW               18.444 mW               16.616 mW
power in the busy window           49.26 mW                54.74 mW                49.19 mW
macros (estimates), leakage        36.05, 0.302 mW         40.10, 0.302 mW         36.06, 0.285 mW
clock, sequential, combinational   2.82, 5.13, 5.25 mW     3.13, 5.69, 5.82 mW     2.86, 5.12, 5.15 mW
setup, SS, func/capture/mbist      +137.0 ps               +26.0 ps                +140.5 ps
hold, FF, every mode               +11.8 ps                +11.8 ps                +12.1 ps
VDD / VSS drop                     1.66% / 1.95%           1.85% / 2.16%           1.81% / 1.62%
placed cells, cell area            76,934, 11,682 um2      the same layout         77,122, 11,646 um2
hold buffers: port, shift, int.    130, 1,771, 1,135       the same layout         134, 2,000, 613
hand-off SDCs in sta, SS setup     +130.9 ps               +19.9 ps                +132.2 ps
=================================  ======================  ======================  ======================

Against release 3.0 every configuration of this run draws about a fifth less standard-cell power, leakage is lower, the drop is lower on every rail (the derivative's VSS by 0.0005 points, 1.6190% against 1.6195%), and the placed cell area is lower. Setup at SS keeps the floors of +120, +25 and +120 ps, the 1 GHz grade by 1.0 ps, and hold at FF is above +10 ps in every mode of every configuration. The full outline's ``tdi`` path, at +8.3 ps in release 3.0, reads +13.1 ps.

The scan and BIST simulations ran on both routed netlists. On the full outline the flush passed on all 16 chains and one capture pass changed 2,903 registers, none unknown and all as predicted. BIST passed all eight memories, and a stuck cell in engine 1's survivor memory failed that memory alone. On the derivative the flush passed on all 16 chains and capture changed 1,236 registers, none unknown and all as predicted, and BIST passed with the same stuck-cell case failing its memory alone. The derivative has 2,747 hold buffers against release 3.0's 4,387.

The hand-off SDCs read within 6.2 ps (setup) and 0.2 ps (hold) of sign-off on the full outline at both grades, and within 8.3 and 0.6 ps on the derivative. The full outline passed ``make footprint`` against release 1.0 in all nine parts.

Not run in this run: ``make release GRADES=900mhz`` and ``make release OUTLINES=full``, the compact derivative at 1 GHz, and the rebuilds of earlier releases. The CI trial of the same commit ran beside the last half hour of this run.
