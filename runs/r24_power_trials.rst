Run 24: power recovery trials
=============================

Run 23 ranked the levers: clock gates on banks that hold their value, the cluster drivers of the clock tree, hold repair by path class, downsizing where slack allows, and data gating, which the paths into the best-state search rule out. This run tried them in that order. Each trial was synthesized into ``build/trials/NAME/synth`` and laid out by ``tools/pnr.mk`` into ``build/trials/NAME/flow_OUTLINE`` at 8 threads, judged at placement and by the overflow gate before detailed routing, and then on the routed layout by sign-off's power, slack and IR checks, each in its own folder::

   signoff run signoff/vrd.toml -D layout=build/trials/NAME/flow_full -D synth=build/trials/NAME/synth --only power,ir,slack -j 4 --out build/trials/NAME/so_vrd

(and ``vrd_1ghz``, ``vrd_compact`` alike), with ``scripts/power_breakdown.py`` on each folder. The trials started from the head at c3f8363, whose layouts are release 3.0's.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - trial
     - changes
     - result
   * - t1
     - 22 clock gates in the RTL: per engine the symbol and mask word buffers, both pointer sets, both search levels, the quarter and the decoded words; the three stores' read data, the pass control's output queue, the input stage's write word and counters
     - kept: 22% less standard-cell power on every configuration. Leakage rose from 0.326 to 0.369 mW. The derivative overflowed by 34 tracks and was routed only as a trial, with the gate's bound raised to 40.
   * - t2
     - t1 and 7 more gates (per engine the segment and step limits and the job queue, the pass control's segment registers); cluster drivers from BUFx4f to BUFx12; hold repaired to 13 ps on the estimates and 11 ps in a routed stage on both outlines
     - gates kept; cluster drivers rejected: the clock tree rose by 0.54 mW and 1 GHz setup fell to +20.9 ps. The derivative overflowed by 27 tracks.
   * - t2b, t2c
     - derivative only: placement density 0.56 (t2b); a 4 um band free above the stores (t2c)
     - t2b rejected (28 tracks); t2c kept (14 tracks)
   * - t3
     - t2 without the cluster drivers; the pass control's two launch banks under one gate; no enable logic left on the quarter words; routed hold margin 12 ps; threshold recovery in the routed stage
     - full outline 21 tracks, at the mask store's north end; the derivative 12 tracks but one gcell 5.3 um inside the bank channel
   * - t4
     - t3 and the band above the stores on the full outline
     - full outline 2 tracks, but both gcells 5 to 7 um inside the bank channel; the derivative as t3
   * - t5
     - t4 without the soft-symbol store's read data gate
     - full outline 9 tracks, nothing in a channel; derivative 26
   * - t5b
     - derivative only: 2 um kept free west of the mask store
     - rejected: the same gcells overflowed
   * - t6, t7
     - t5 without the mask store's gate (t6), and without the input stage's too (t7)
     - rejected: the derivative overflowed by 20 and 31 tracks, the full outline by 9 and 22
   * - t7w, t7e
     - derivative only: the output stage held west of the mask store (t7w), or in the store channel and above the decoded-bit store (t7e)
     - rejected: 35 and 69 tracks
   * - t5g, t6g
     - derivative only: the band above the stores 8 um, the RS decoder's area at 0.78
     - kept with t5's netlist: 16 tracks, nothing in a channel (t6g: 12)

The head takes t5's netlist with t5's full outline and t5g's derivative.

Clock gates
-----------

Each gate is a ``vrd_clock_gate`` with the bank's existing load enable and ``scan_en`` as test enable, and where the old enable equalled the gate's the enable logic went. Synthesis gave 67,880 to 68,064 cells against 71,967, and 13,754 registers as before. In t1 the flip-flops fell from 7.82 to 5.39 mW and the clock tree from 3.38 to 2.35 mW at 900 MHz. The clock tree fell because the tree builder hangs each gated bank on a subtree behind its gate, whose cluster drivers stop with it.

Three gates were taken back. The soft-symbol store's read data gate let its read mux gather at one place in the bank channel between the bank columns, and the channel then overflowed on both outlines (t3, t4: the gcells' nets were 28 of the soft-symbol store's and 18 repair buffers' of 47). Without it (t5) neither outline overflowed in a channel. The mask store's and the input stage's gates were taken back in t6 and t7 to test whether they caused the overflow at the mask store's north end. They did not, so they stayed.

The paths from the ACS metrics into the first search level bind the 1 GHz grade. Their capture registers got a gate on ``launch``, and no enable logic stands between the metrics and those registers. The routed 1 GHz trials kept the floor of +25 ps with +46.2 ps (t1) and +26.0 ps (t5), and missed it with +20.9 ps in t2, whose cluster drivers were smaller.

Cluster drivers
---------------

Giving the tree builder BUFx4f, BUFx6f and BUFx8 for the sink clusters (t2) raised the insertion delay from 318-350 to 378-400 ps and the clock tree's power from 2.35 to 2.88 mW, because the slower edges cost the flip-flops' clock pins and the tree more than the smaller drivers saved. The tree keeps BUFx12.

Hold and threshold
------------------

Hold is repaired to the 10 ps floor plus each class's measured loss (run 23): 13 ps on the estimates for paths between registers, and 12 ps in the routed stage on extracted wires for port paths and anything else that extraction took under the floor. The routed stage pads only the ends under its margin. t2's routed stage found 4 ends under 11 ps and ended at +12.1 ps, where release 3.0's stage had added 1,929 buffers. A port path (``tms`` into ``u_tap.shifting``) then read +10.4 ps at sign-off, 1.7 ps under the stage's figure, which set the routed margin to 12 ps.

The repair of the 1 GHz layout grade left more SLVT cells than release 3.0 (t1: 2,202 logic cells against 1,904, with 64 of the output stage's data registers), and leakage rose to 0.369 mW. The routed stage therefore moves a logic cell up one threshold where every path through it keeps 50 ps at the slow corner, before its hold repair. In t5 it moved 6,046 of 7,974 candidates on the full outline (1,928 were taken back) and brought leakage to 0.302 mW. The routed stage then found 4 ends under 12 ps and added 1 hold buffer.

Hold buffers by the class of path that each serves (from ``power_breakdown.py``):

==========================  ==========  ===========  ==========  ===========
layout                      port        scan shift   internal    all
==========================  ==========  ===========  ==========  ===========
release 3.0, full           112         1,272        433         1,817
release 3.0, derivative     78          3,614        695         4,387
t5, full                    130         1,771        1,135       3,036
==========================  ==========  ===========  ==========  ===========

The full outline gained hold buffers on internal paths, between banks behind different gates, whose clocks now arrive at different times. They take 0.18 mW.

Overflow
--------

Global routing overflowed at the mask store's north end on both outlines, where the RS decoder's area began at the stores' top edge. The nets that cross the store run over it on M6 alone, and those that pass round its north end met the RS decoder's cells. Between 383 and 407 nets crossed the store's west edge above its middle in the derivative's trials. The trials that passed had 383 to 386, those that failed 398 to 407. The difference lay in the output stage and the repair buffers, whose placement changes from one netlist to the next. A free band above the stores made room for the nets round the north end: 4 um on the full outline, and 8 um on the derivative, whose RS area became denser (0.78) to keep engine 1's area clear. The gate counts the tracks of the first global route and of the last one before detailed routing. It allows 0.2 um past a pin edge, since the gcells that straddle the mask store's pin edge reach 0.144 um (derivative) and 0.186 um (full) into the channel in release 3.0's own layouts.

Figures
-------

Standard-cell power (mW) by group and unit at 900 MHz on the full outline:

=======================  ============  ==========
figure                   release 3.0   t5
=======================  ============  ==========
standard cells           16.633        13.206
clock                    3.391         2.825
sequential               7.824         5.129
combinational            5.417         5.253
leakage                  0.326         0.302
traceback, both          5.738         4.343
ACS, both                4.928         5.061
engine rest, both        3.518         2.181
input stage              0.711         0.511
soft-symbol store        0.562         0.561
pass control             0.397         0.127
mask store               0.259         0.050
decoded-bit store        0.251         0.063
=======================  ============  ==========

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - ``vrd``, release 3.0 and t5
     - ``vrd_1ghz``, release 3.0 and t5
     - ``vrd_compact``, release 3.0 and t5g
   * - standard-cell power (mW)
     - 16.633, 13.206
     - 18.444, 14.639
     - 16.616, 13.128
   * - leakage (mW)
     - 0.326, 0.302
     - 0.326, 0.302
     - 0.344, 0.285
   * - setup at SS (ps)
     - +148.5, +137.0
     - +37.5, +26.0
     - +150.2, +140.5
   * - hold at FF (ps)
     - +8.3, +11.8
     - +8.3, +11.8
     - +17.0, +12.1
   * - drop VDD / VSS (%)
     - 1.72 / 2.00, 1.66 / 1.95
     - 1.91 / 2.23, 1.85 / 2.16
     - 1.83 / 1.62, 1.81 / 1.62
   * - overflow (tracks, first and last global route)
     - 19 / 14, 9 / 7
     - as ``vrd``
     - 18 / 14, 16 / 15

The figures of t5 and t5g are from the whole sign-off runs with the record on the same layouts, which ``make layout`` rebuilt in ``build/`` from 96b04f6's scripts with the same final DEFs (SIGNOFF PASS ``vrd``, ``vrd_1ghz`` and ``vrd_compact`` with 28 checks each). Not run in the other trials: the whole sign-off, the scan and BIST simulations and the hand-off views. The release run (run 25) runs them on the same layouts.
