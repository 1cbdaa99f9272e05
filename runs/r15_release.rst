Run 15: release 1.0
===================

``make release SIGNOFF_JOBS=10`` ran as one command from a clean checkout of a654473 with an empty build folder and the locked limits beside it. It rebuilt synthesis and the layout from the committed files, ran ``signoff run signoff/vrd.toml --release`` and then the project's steps. It took 54 minutes, 2,969 s of them after the layout::

   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: signoff-run passed
   signoff: xcheck passed
   signoff: scan-sim passed
   signoff: bist-sim passed
   signoff: final-check passed
   signoff: skew-report passed
   signoff: handoff passed
   signoff: 2969 s
   7 passed, 0 failed

The release bars found nothing open. The goals check judged the die area (41,185 um2 of at most 41,185), ``pass_cycles`` and ``frame_latency_cycles``. The record check compared the 19 figures with ``runs/signoff.csv`` from run 14 and found each within 2%. The mutant check counted the design's own bench alone, as a release does, and caught 29 of 30 and 19 of 20.

The final DEF has the same MD5 sum as run 14's (a1e44687619d2c08926e1ea915b2cadf), and every figure of the sign-off report equals run 14's, so the tables of run 14 hold for the release. The hand-off's MANIFEST names a654473 with a clean work tree, and ``sha256sum -c`` passes on every view. The hand-off SDCs read in sta lie within 6.4 ps of sign-off's setup slack and 1.1 ps of its hold slack in every mode and corner. The OpenROAD database held the DEF's 189,362 instances, 83,303 nets (81,861 routed) and eight macros, and gave the netlist's func slack at SS (+22.93 ps setup, +34.08 ps hold).

The release notes (``doc/release.rst``) give the figures and the integration requirements.
