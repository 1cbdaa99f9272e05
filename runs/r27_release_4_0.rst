Run 27: the release run of release 4.0
======================================

``make release SIGNOFF_JOBS=10`` ran as one command from a clean checkout of 1eadf9c with an empty build folder and the locked limits beside it. ``OUTLINES`` and ``GRADES`` kept their defaults, ``full compact`` and ``900mhz 1ghz``. It synthesized the RTL once, built both outlines' layouts at the 1 GHz grade from the committed files, ran the reset check, the clock-gate equivalence against release 3.0 and the clock-gate bench, and then ``signoff run --release`` three times, one after the other: ``signoff/vrd.toml`` and ``signoff/vrd_1ghz.toml`` on the full outline and ``signoff/vrd_compact.toml`` on the compact derivative, each followed by the project's steps on that layout. It took 85 minutes, 4,719 s of them after the layouts, and passed all 30 steps::

   SIGNOFF PASS vrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vrd_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vrd_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: 4719 s
   30 passed, 0 failed

The steps: xcheck, gate-equivalence, gate-bench, feed-points-full, signoff-run-900mhz, signoff-run-1ghz, power-breakdown-vrd, power-breakdown-vrd_1ghz, scan-sim, bist-sim, final-check, drop-map-full, skew-report-900mhz, skew-report-1ghz, handoff-900mhz, handoff-1ghz, footprint, eco-base, feed-points-compact, signoff-run-compact, power-breakdown-vrd_compact, drop-map-compact, scan-sim-compact, bist-sim-compact, final-check-compact, pin-order-compact, skew-report-compact, handoff-compact, footprint-compact and compact-base.

This is the second release run of release 4.0. The first, run 25, failed ``footprint-compact`` on engine 1's survivor memory, 1.92 um north of release 3.0's place. Run 26 held the derivative's survivor memories at release 3.0's places, with a second complete global route after the repairs and one more M5 strap pair along the rows east of the east bank column. The full outline's scripts did not change between the two runs, and its final DEF is run 25's.

The release bars found nothing open in any of the three sign-offs, and the record check found every figure within 2% of ``runs/signoff.csv`` (20 of 20 items in each), whose full-outline rows come from the whole sign-off runs with the record on the layouts of 96b04f6, the same final DEF, and whose derivative rows from run 26's. Both final DEFs have the MD5 sums that ``eco/release_4_0.md5`` and ``eco/compact_4_0.md5`` hold::

   eco: checking build/flow/final.def against the base release's checksum 04f0322fba57008f4737867675ebd849
   final.def: OK
   compact-base: checking build/flow_compact/final.def against d26d5244be246991f0bab19a8916d2ef
   final.def: OK

The ``FAIL:`` lines in the log come from the bad cases of the floorplan, overlap, keep-out, lockup, utilization, drop map, feed point, overflow, power breakdown, census, gate enable, hand-off and footprint checks, each of which must fail for its step to pass.

Figures
-------

=================================  ========================  ========================  ========================
figure                             ``vrd``                   ``vrd_1ghz``              ``vrd_compact``
=================================  ========================  ========================  ========================
standard-cell power (goal)         13.206 mW (14.97)         14.639 mW (16.60)         12.632 mW (14.95)
release 3.0's, run 22              16.633 mW                 18.444 mW                 16.616 mW
power in the busy window           49.26 mW                  54.74 mW                  48.69 mW
macros (estimates), leakage        36.05, 0.302 mW           40.10, 0.302 mW           36.06, 0.275 mW
clock, sequential, combinational   2.82, 5.13, 5.25 mW       3.13, 5.69, 5.82 mW       2.34, 5.11, 5.19 mW
setup, SS, func/capture/mbist      +137.0 ps                 +26.0 ps                  +145.4 ps
hold, FF, every mode               +11.8 ps                  +11.8 ps                  +11.4 ps
VDD / VSS drop                     1.66% / 1.95%             1.85% / 2.16%             1.78% / 1.49%
placed cells, cell area            76,934, 11,682 um2        the same layout           76,503, 11,569 um2
SLVT cells                         1,418 (1.8%)              the same layout           1,180 (1.5%)
hold buffers: port, shift, int.    130, 1,771, 1,135         the same layout           115, 1,578, 804
hand-off SDCs in sta, SS setup     +130.9 ps                 +19.9 ps                  +139.0 ps
ctrl minus core, SS / TT / FF      +12.5 / +11.9 / +11.6 ps  the same layout           +7.7 / +8.8 / +9.5 ps
=================================  ========================  ========================  ========================

Against release 3.0 every configuration draws a fifth to a quarter less standard-cell power, leakage is lower, the drop is lower on every rail and the placed cell area is lower. Setup at SS keeps the floors of +120, +25 and +120 ps, the 1 GHz grade by 1.0 ps, and hold at FF is above +10 ps in every mode of every configuration.

The scan and BIST simulations ran on both routed netlists. On the full outline the flush passed on all 16 chains and one capture pass changed 2,903 registers, none unknown and all as predicted, as in run 25, whose layout this is. BIST passed all eight memories, and a stuck cell in engine 1's survivor memory failed that memory alone. On the derivative the flush passed on all 16 chains of 858 to 859 flops and capture changed 2,234 registers, none unknown and all as predicted (run 25's derivative, stitched from another placement, changed 1,236), and BIST passed with the same stuck-cell case failing its memory alone.

The hand-off SDCs read within 6.2 ps (setup) and 0.2 ps (hold) of sign-off on the full outline at both grades, and within 6.3 and 0.8 ps on the derivative. The full outline passed ``make footprint`` against release 1.0 and the derivative ``make footprint-compact`` against release 3.0, each in all nine parts. The derivative's final check found every cell of its eight units within 23.2 um of a spare group, 16 chains of 858 to 859 flops with 49 clock gates on ``scan_en``, and SLVT on 1,180 of 76,503 cells.

Not run in this run: ``make release GRADES=900mhz`` and ``make release OUTLINES=full``, the compact derivative at 1 GHz, and the rebuilds of earlier releases. A CI trial of 46540af (a later commit with the same scripts) ran beside this run's first sign-off and passed 13 of 13 steps in 889 s.
