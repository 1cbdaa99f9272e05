Run 22: the release run of release 3.0
======================================

``make release SIGNOFF_JOBS=10`` ran as one command from a clean checkout of af68ec1 with an empty build folder and the locked limits beside it. ``OUTLINES`` and ``GRADES`` kept their defaults, ``full compact`` and ``900mhz 1ghz``. It synthesized the RTL once, built both outlines' layouts at the 1 GHz grade from the committed files, and ran ``signoff run --release`` three times, one after the other: ``signoff/vrd.toml`` and ``signoff/vrd_1ghz.toml`` on the full outline and ``signoff/vrd_compact.toml`` on the compact derivative, each followed by the project's steps on that layout. It took 80 minutes, 4,498 s of them after the layouts::

   signoff: xcheck passed
   SIGNOFF PASS vrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: signoff-run-900mhz passed
   SIGNOFF PASS vrd_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: signoff-run-1ghz passed
   signoff: scan-sim passed
   signoff: bist-sim passed
   signoff: final-check passed
   signoff: drop-map-full passed
   signoff: skew-report-900mhz passed
   signoff: skew-report-1ghz passed
   signoff: handoff-900mhz passed
   signoff: handoff-1ghz passed
   signoff: footprint passed
   signoff: eco-base passed
   SIGNOFF PASS vrd_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: signoff-run-compact passed
   signoff: drop-map-compact passed
   signoff: scan-sim-compact passed
   signoff: bist-sim-compact passed
   signoff: final-check-compact passed
   signoff: pin-order-compact passed
   signoff: skew-report-compact passed
   signoff: handoff-compact passed
   signoff: compact-base passed
   signoff: 4498 s
   22 passed, 0 failed

The release bars found nothing open in any of the three configurations. The full outline's final DEF has release 2.0's MD5, so the head rebuilds release 2.0's layout::

   eco: checking build/flow/final.def against the base release's checksum be1d71b611ef36e25e819c1e470bd703
   final.def: OK
   compact-base: checking build/flow_compact/final.def against c32de55812413206c682bcf4f5065373
   final.def: OK

The compact derivative's final DEF is run 21's. The record check compared 19 figures of ``runs/signoff.csv`` in each configuration, runs 18 and 21, and found each within 2%. The ``FAIL:`` lines in the log come from the bad cases of the floorplan, overlap, keep-out, lockup, drop map, hand-off and footprint checks, each of which must fail for its step to pass.

Figures
-------

Every sign-off figure equals run 18's on the full outline and run 21's on the compact derivative, as the layouts do.

===============================  ==================  ==================  =====================
figure                           ``vrd``             ``vrd_1ghz``        ``vrd_compact``
===============================  ==================  ==================  =====================
setup, SS, func/capture/mbist    +148.5 ps           +37.5 ps            +150.2 ps
hold, FF, every mode             +8.3 ps             +8.3 ps             +17.0 ps
power in the busy window         52.69 mW            58.55 mW            52.67 mW
leakage                          0.326 mW            0.326 mW            0.344 mW
VDD / VSS drop                   1.72% / 2.00%       1.91% / 2.23%       1.83% / 1.62%
placed cells, cell area          80,570, 11,959 um2  the same layout     83,247, 12,121 um2
die                              41,184.9 um2        the same layout     34,726.5 um2
hand-off SDCs in sta, SS setup   +140.8 ps           +29.8 ps            +140.6 ps
===============================  ==================  ==================  =====================

The skew reports of both grades now come from the released full layout, since the skew step no longer rebuilds it: ctrl 13.1 ps and TCK 4.7 ps after the core tree at SS, at both grades. Run 19's 900 MHz report came from a layout rebuilt at the 900 MHz clocks. On the derivative ctrl arrives 4.8 ps and TCK 2.6 ps after the core tree at SS. The derivative's floorplan check gave 65.00% utilization, a keep-out of 21.85% x 27.35% of the core, a die of 34,726.5 um2, SLVT on 2,129 of 83,247 cells (2.6%) and every unit cell within 23.1 um of a spare group, and its 254 pins keep release 1.0's order. Both outlines' scan simulations flushed all 16 chains and captured once with no register unknown, BIST passed on every macro and failed the one with a stuck cell alone, and the reset check of the RTL found no control output unknown after reset in 8,731 samples.

What was not run
----------------

``make release GRADES=900mhz`` and ``make release OUTLINES=full`` were not run, since this run released every grade and outline. The compact derivative was not judged at 1 GHz. The netlist simulations ran at their benches' own clocks as functional runs without delays. Releases 1.0 and 1.1 were not rebuilt from their commits.
