Run 08: RTL and bench at two engines
====================================

Commit 9c1d0e3 set ``NUM_ENGINES`` to 2 in ``rtl/vrd_pkg.sv``, which leaves eight macros (six 256 x 128 and two 128 x 64), and took the two-engine throughput goals: ``pass_cycles`` at most 7,205 and ``frame_latency_cycles`` at most 30,821. No RTL file has changed since. This run brings the model, the testbenches, the cases and the documents to two engines and measures the bench on the RTL. No layout was built. The layout at two engines and its sign-off are run 10.

Changes
-------

The reference model decodes at two engines by default (19033e2). Its traceback study, run again at two engines, gave the same error counts as at three. The testbenches take ``NUM_ENGINES`` and ``NUM_MACROS`` from the package (8beb077): pass masks are ``NUM_MACROS`` bits wide, pass bits above the last macro must read 0, and the macro instance paths come from the macro number. ``test=bist_fault`` fails every macro whose path holds the ``+sram_fault`` text, so the run no longer needs its nine-bit ``+fault_macros`` mask. The scan and BIST simulations of a netlist compile the package ahead of the bench, because a netlist carries none (3ba9e47).

``make model`` at two engines wrote every case file byte for byte as at three (e4edcef). Each seed search found the same frames and the model decoded them alike across the moved segment boundaries. The carryover case still puts stale mask words into the last engine's warm-up, because segments start on 128-bit words at any count. A probe in a scratch copy of the RTL showed engine 1's first mask slot holding the previous pass's last word, with other flags and values than the word its warm-up needs, at the start of each later pass of the four carryover frames.

The specification (c4e4bbe) and the review table (94c6971) were restated at two engines.

Bench on the RTL
----------------

The first ``bash tb/run.sh`` failed one run::

   run.sh: run test=depths
       BENCH FAIL: watchdog: run passed 160000 core cycles

The run ends with one depth-3 frame sent 20 times, and those passes take 79,300 cycles at two engines, so the run needs 184,375 cycles in all. The watchdog of ``test=depths`` is now 240,000 cycles and the wait for the sweep 100,000. After that every run passes:

===========================================  ===========  ========
run                                          result       seconds
===========================================  ===========  ========
``test=workload``                            BENCH PASS   4.4
``test=depths``                              BENCH PASS   5.7
``test=limit1``                              BENCH PASS   0.5
``test=backpressure,seed=1``                 BENCH PASS   1.1
``test=backpressure,seed=2``                 BENCH PASS   1.2
``test=lenerr``                              BENCH PASS   0.3
``test=resets``                              BENCH PASS   0.5
``test=registers``                           BENCH PASS   0.4
``test=bist``                                BENCH PASS   1.1
``test=bist_fault,sram_fault=u_macro``       BENCH PASS   0.1
``test=redecode``                            BENCH PASS   4.1
``test=clusters``                            BENCH PASS   1.2
===========================================  ===========  ========

The 12 runs take 21.2 s in ``tb/run.sh``. The sign-off command's bench check, ``signoff run signoff/vrd.toml --only lock,design,bench -j 2``, passes, with 11.7 s of simulation::

   PASS  design       14 of 14 items passed, 24 s
   PASS  bench        17 of 17 items passed, 74 s
   figures: bench_pass_cycles=6138 bench_frame_latency_cycles=24013 bench_busy_from_ns=37243 bench_busy_to_ns=40353

Its lock check was not applicable, because this work tree has no locked copy beside it to compare with. The project's ``signoff/vrd.limits.toml`` was compared by hand with the locked file and is equal.

==========================  ===================  ==================  ===================  ==================
figure                      goal, three engines  run 07, three       goal, two engines    run 08, two
==========================  ===================  ==================  ===================  ==================
``pass_cycles``             5,500                4,483               7,205                6,138
``frame_latency_cycles``    24,000               17,401              30,821               24,013
``busy_from_ns``                                 28,058                                   37,243
``busy_to_ns``                                   31,168                                   40,353
==========================  ===================  ==================  ===================  ==================

The pass leaves 1,067 cycles (15%) of its goal and the four-pass frame 6,808 (22%). The first pass grew by 1,655 cycles, against 1,616 more steps in the longest segment (5,168 for 3,552) and the 1,705 that the goals allow, and the four-pass latency by 6,612, about four times as much. The RS part did not change: a 16-error frame still takes 521 cycles more than a clean one, against the bench's bound of 531. The busy window lies 200 to 3,000 cycles after the first pass start of workload frame 2, as before. It moved later because the frames ahead of it take longer, and the bench now fails if the shortest segment at depth 5 (5,160 steps at two engines) does not outlast it. With a scratch copy of the package at four engines, whose last segment takes 2,600 steps, ``test=workload`` failed on that check.

Other checks
------------

================================================  ==============================================================
check                                             result
================================================  ==============================================================
``signoff --only coverage -j 2``                  PASS: lines 99.6% (1,665 of 1,672), branches 99.1% (802 of 809);
                                                  every exclusion still matches (run 07: 99.7% and 99.3%)
``signoff --only mutants -j 2``                   PASS: 27 of 30 in the general draw, 17 of 20 in control logic
                                                  (run 07: 27 and 16), 20 minutes
``make xcheck``                                   PASS, eight macro probes answer
``make synth`` (two threads)                      71,037 standard cells, 8 macros, SLVT 3.7%; the layout estimate
                                                  misses the clock by 25 ps from an ACS metric of engine 1 into
                                                  its best-state search
BIST simulation of the synthesized netlist        PASS: pass bits 11111111 on clean models, 01111111 with one
                                                  stuck cell in engine 1's survivor memory
================================================  ==============================================================

The BIST simulation ran ``tools/netlist_sim.sh --netlist build/synth/vrd.v bist`` with empty chain files, which the BIST run does not read. Before 3ba9e47 the simulator stopped there at ``tb/bist_tb.sv`` line 13, with no package ``vrd_pkg`` to read the counts from. Sign-off's gate-level runs need no such step: their command lines in run 07 compile the RTL files of ``design.json``, the package first, beside the netlist.

Not run or still open
---------------------

- Sign-off's gatesim, the scan simulation, the BIST simulation of the routed netlist, power (``macro_power_mw`` should read 36 mW), IR, timing, the floorplan check and DRC and LVS need the two-engine layout. They belong to run 10 (two-engine sign-off).
- ``runs/signoff.csv`` still holds the three-engine figures, so sign-off's record check will fail until the next whole run records the two-engine ones.
- The reason of the ``vrd_traceback`` coverage exclusion in ``signoff/vrd.toml`` still counts 17 words over three engines at depth 1. At two engines the shortest segment at depth 1 is 8 words, so the exclusion still holds, and its text was left as it is.
- ``README.md`` and the integration notes still describe the three-engine layout of run 07.
- The RS timing check of ``test=workload`` passes with 10 cycles to spare, as it did at three engines.
- The mutant survivors are of the kinds that run 05 lists: the pin builder granted while engines request, the mask store's read rotation, engine 0's early mask request and its issue during the pinned sync-marker steps, engine 1's mask prefetch, and the pin builder's last-write flag with its half select inverted.
