Run 19: release 2.0
===================

``make release SIGNOFF_JOBS=10`` ran as one command from a clean checkout of f2ebd66 with an empty build folder and the locked limits beside it. ``GRADES`` kept its default, ``900mhz 1ghz``. It synthesized the RTL and built the layout at the 1 GHz grade from the committed files, ran ``signoff run --release`` with ``signoff/vrd.toml`` and then with ``signoff/vrd_1ghz.toml`` on the one layout, and then the project's nine steps. It took 61 minutes, 3,445 s of them after the layout::

   SIGNOFF PASS vrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: signoff-run-900mhz passed
   SIGNOFF PASS vrd_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: signoff-run-1ghz passed
   signoff: xcheck passed
   signoff: scan-sim passed
   signoff: bist-sim passed
   signoff: final-check passed
   signoff: skew-report-900mhz passed
   signoff: skew-report-1ghz passed
   signoff: handoff-900mhz passed
   signoff: handoff-1ghz passed
   signoff: footprint passed
   signoff: 3445 s
   11 passed, 0 failed

The release bars found nothing open at either grade, and ``tb/pending`` lists nothing beyond the locked row. The final DEF has MD5 be1d71b611ef36e25e819c1e470bd703, the layout of run 18, which ``eco/release_2_0.md5`` now holds for the next metal-only change. The record check compared the 19 figures of ``runs/signoff.csv`` (run 18) at each grade and found each within 2%. The goals check judged ``pass_cycles`` 6,138, ``frame_latency_cycles`` 24,013 and the die area (41,185 um2), which the grade's limits bound on both sides. The ``FAIL:`` lines in the log come from the bad floorplan, overlap, hand-off and footprint cases, each of which must fail for its step to pass.

Figures
-------

Every sign-off figure equals run 18's, as the layout does.

=============================  ======================  ======================
figure                         900 MHz (``vrd``)       1 GHz (``vrd_1ghz``)
=============================  ======================  ======================
setup, SS, func/capture/mbist  +148.5 ps               +37.5 ps
setup, SS, shift               +765.8 ps               +765.8 ps
hold, FF, every mode           +8.3 ps                 +8.3 ps
power in the busy window       52.69 mW                58.55 mW
leakage                        0.326 mW                0.326 mW
VDD / VSS drop                 1.72% / 2.00%           1.91% / 2.23%
hand-off SDCs in sta, SS       +140.8 ps setup         +29.8 ps setup
hand-off SDCs in sta, FF       +9.0 ps hold            +9.0 ps hold
=============================  ======================  ======================

Both grades share the layout figures: 80,570 placed cells, SLVT on 1,904 of them (2.4%), 54.06% utilization of the scan-inserted netlist, 16 chains of 858 to 859 flops, 33 spare groups with every unit cell within 26.6 um of one, and the core tree at 319.6 ps at SS with ctrl 13.1 ps after it. The scan simulation flushed all 16 chains and captured once (1,765 registers changed, none unknown), BIST passed on every macro, and the reset check found no control output unknown after reset in 8,731 samples. The footprint check found the die, core, keep-out, macros, pins, pin order, bumps, M8 and M9 straps and the abstract equal to release 1.0's.

What was not run
----------------

The release run builds one layout at the 1 GHz grade, so no layout built for 900 MHz alone exists to compare with. The netlist simulations ran at their benches' own clocks (900 MHz for BIST and the reset check), as functional runs without delays, and BIST at 1 GHz rests on the mbist slack of the 1 GHz run. Releases 1.0 and 1.1 were not rebuilt from their commits in this run.
