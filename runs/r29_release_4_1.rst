Run 29: the release run of release 4.1
======================================

``make release SIGNOFF_JOBS=10`` ran as one command from a clean checkout of 55c8655 with an empty build folder and the locked limits beside it. ``OUTLINES`` and ``GRADES`` kept their defaults, ``full compact`` and ``900mhz 1ghz``. It synthesized the mended RTL once, built both outlines' layouts at the 1 GHz grade from the committed files, ran the reset check, the clock-gate equivalence against release 3.0 with the mend, the clock-gate bench, the BIST handshake bench and the BIST runs at three and four engines, and then ``signoff run --release`` three times, one after the other: ``signoff/vrd.toml`` and ``signoff/vrd_1ghz.toml`` on the full outline and ``signoff/vrd_compact.toml`` on the compact derivative, each followed by the project's steps on that layout. It took 109 minutes, 6,108 s of them after the layouts, and passed all 32 steps::

   SIGNOFF PASS vrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vrd_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vrd_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: 6108 s
   32 passed, 0 failed

The steps: xcheck, gate-equivalence, gate-bench, bist-handshake, bench-engines, feed-points-full, signoff-run-900mhz, signoff-run-1ghz, power-breakdown-vrd, power-breakdown-vrd_1ghz, scan-sim, bist-sim, final-check, drop-map-full, skew-report-900mhz, skew-report-1ghz, handoff-900mhz, handoff-1ghz, footprint, eco-base, feed-points-compact, signoff-run-compact, power-breakdown-vrd_compact, drop-map-compact, scan-sim-compact, bist-sim-compact, final-check-compact, pin-order-compact, skew-report-compact, handoff-compact, footprint-compact and compact-base.

The release bars found nothing open in any of the three sign-offs, and the record check found every figure within 2% of ``runs/signoff.csv`` (20 of 20 items in each), whose rows come from run 28 on the same layouts. Every figure of the three reports equals run 28's, and both final DEFs have the MD5 sums that ``eco/release_4_1.md5`` and ``eco/compact_4_1.md5`` hold::

   eco: checking build/flow/final.def against the base release's checksum 8a74e9bc040bc4b3766782811763facb
   final.def: OK
   compact-base: checking build/flow_compact/final.def against 60ea9d6ee1a1b82abf0ea17e88733c8d
   final.def: OK

The figures are in run 28's record. The scan simulation again changed 1,738 registers on the full outline and 3,127 on the derivative in its capture pass, none unknown and all as predicted, and BIST passed on both routed netlists with the stuck-cell case failing its memory alone. The ``FAIL:`` lines in the log come from the bad cases of the floorplan, overlap, keep-out, lockup, utilization, drop map, feed point, overflow, power breakdown, census, gate enable, hand-off and footprint checks, each of which must fail for its step to pass.

A CI trial of 55c8655 from a clean clone with an empty home folder ran beside this run's first steps and passed 15 of 15 steps in 1,287 s, slowed by this run's layouts and sign-off.

Not run in this run: ``make release GRADES=900mhz`` and ``make release OUTLINES=full``, the compact derivative at 1 GHz, and the rebuilds of earlier releases.
