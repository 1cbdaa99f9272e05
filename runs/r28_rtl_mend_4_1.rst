Run 28: the RTL mend of release 4.1, new layouts and the whole sign-off
=======================================================================

The locked top-level testbench of b7e3d85 failed all twelve runs on release 4.0's RTL. A monitor found ``tdo_en`` moving on the rising edge of TCK in every run. The ``resets`` run found a request made after a TAP reset answered with the interrupted run's result, and a core reset a few cycles after a run's answer leaving BIST_STATUS at 000 for good. The ``registers`` run read STATUS 0 with a frame in the output queue, and at four engines the ``bist`` run read no pass bit for macro 9::

   [767.3 ns, core 691] ERROR tdo_en changed while TCK was high; IEEE 1149.1 changes the TDO driver only on the falling edge of TCK
   [25484.8 ns, core 22939] ERROR STATUS reads 0 with its address taken 8 cycles before the first output beat, while the frame is in the output queue
   run.sh: 12 runs, 12 failed, 23.4 s of simulation

The mend, c4827ee, changes four modules. The BIST sequencer answers a run only if its request stayed raised throughout it, keeps an answer whose request is still high through a core reset, and opens its clock gate while the registered request is high. The TAP drives ``tdo_en`` from a falling-edge flip-flop and has one pass bit a macro. The output stage counts a frame in the pass controller's queue as busy. On the mend the twelve runs pass in 22.8 s of simulation, and the four-state reset check passes.

Two tests of the project's own came with it, and each fails on release 4.0's RTL. ``make bist-handshake`` runs the TAP, both synchronizers and the sequencer on their own through 523 trials of TAP and core resets. On release 4.0's RTL 70 trials failed, 16 with an earlier run's result, 46 never answered and 8 refused on an idle block. The mend passes all 523. ``make bench-engines`` runs BIST at three and four engines, and at four it read 7ff where every macro passing reads fff on release 4.0's RTL (with only the TDO enable mended, so that the monitor let the run go on).

The clock-gate equivalence against release 3.0 failed on the mend: the top, flattened, took the mended modules on the head's side only (``vrd: NOT-EQUIVALENT``). Its release side now takes the four mended files from c4827ee, after a guard checks that release 4.0 had left each as release 3.0's. All seven modules then proved equivalent, the wrong-enable case still failed, and the guard failed on ``rtl/vrd_engine.sv``, which release 4.0 changed.

Layouts
-------

Synthesis gave 68,431 cells against release 4.0's 68,064. Most of the difference lies in modules that the mend did not touch (RS key equation +262, RS control +111), where synthesis made other choices.

The full outline passed the overflow gate with 19 tracks in the first global route, the gate's bound, and 14 after the repairs. It routed with no violation. The compact derivative stopped at the gate. Its first route had 11 tracks, but the second complete global route after the repairs, which run 26 had added, overflowed 21 tracks on 21 gcells along the mask store's west edge and its pin edge::

   overflow-gate: congestion.rpt: 11 tracks of overflow on 10 gcells, at most 19
   overflow-gate: FAIL: congestion_rerouted.rpt: 21 tracks of overflow on 21 gcells, more than 19

A trial with the incremental routes after each repair kept the first route's 11 tracks, with two gcells 0.144 um past the mask store's pin edge and none farther into a channel. It routed with no violation, and sign-off's slack check read +121.4 ps setup and +12.9 ps hold at 900 MHz. ``flow/compact.mk`` now keeps the incremental routes, and the hook for the second route stays as a setting. Each layout took about four minutes at 8 threads. The final DEFs have the MD5 sums 8a74e9bc040bc4b3766782811763facb (full) and 60ea9d6ee1a1b82abf0ea17e88733c8d (compact), which ``eco/release_4_1.md5`` and ``eco/compact_4_1.md5`` hold.

Whole sign-off
--------------

``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` ran on the layouts of 80be29f, in 110 minutes, and passed all 32 steps. The record check is not applicable in a run that writes the record::

   SIGNOFF PASS vrd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vrd_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vrd_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The benches passed on the RTL and on both routed netlists (bench 17 of 17, gatesim 24 of 24 items). Coverage was 99.58% of lines and 98.99% of branches, and the mutants caught 29 of 30 and 19 of 20, the two survivors of run 09's list. The sequencer's IDLE branch with the request low is no longer excluded from coverage, since the clock gate now clocks it.

=================================  ========================  ========================  ========================
figure                             ``vrd``                   ``vrd_1ghz``              ``vrd_compact``
=================================  ========================  ========================  ========================
standard-cell power (goal)         12.970 mW (14.97)         14.380 mW (16.60)         13.398 mW (14.95)
release 4.0's, run 27              13.206 mW                 14.639 mW                 12.632 mW
power in the busy window           49.03 mW                  54.48 mW                  49.47 mW
macros (estimates), leakage        36.06, 0.271 mW           40.10, 0.271 mW           36.07, 0.292 mW
clock, sequential, combinational   2.67, 5.13, 5.17 mW       2.96, 5.69, 5.73 mW       3.18, 5.13, 5.08 mW
setup at SS                        +152.8 ps                 +41.8 ps                  +121.4 ps
release 4.0's and its floor        +137.0, +120 ps           +26.0, +25 ps             +145.4, +120 ps
hold at FF, every mode             +11.9 ps                  +11.9 ps                  +12.9 ps
VDD / VSS drop                     1.66% / 1.94%             1.84% / 2.16%             1.77% / 1.49%
placed cells, cell area            77,610, 11,662 um2        the same layout           77,666, 11,687 um2
utilization, floorplan check       53.05%                    the same layout           63.81%
SLVT cells                         1,019 (1.3%)              the same layout           1,230 (1.6%)
hold buffers: port, shift, int.    142, 1,832, 560           the same layout           120, 2,328, 433
ctrl minus core, SS / TT / FF      +18.9 / +16.6 / +15.7 ps  the same layout           +8.9 / +10.9 / +12.3 ps
=================================  ========================  ========================  ========================

The worst setup paths moved. On the full outline they run inside the RS syndrome unit, from ``process_codeword[1]`` to ``stage_symbols[24]``, at both grades. On the derivative the worst is the output path from ``u_mbist.bist_active`` to ``s_axis_sym_tready`` in capture mode (+121.4 ps), and the worst internal path is from engine 0's ACS metrics to the first search level (+137.4 ps). The worst hold paths are scan shift paths into the RS syndrome unit.

Against release 4.0 the full outline draws less standard-cell power at both grades, with less leakage, area and hold buffering (2,534 against 3,036), and 1 GHz setup rose from +26.0 to +41.8 ps. The derivative draws 0.77 mW more than release 4.0's, within its bound, and its setup is 1.4 ps above the +120 ps floor. Every drop is below release 3.0's.

The scan simulation flushed all 16 chains on both routed netlists, and one capture pass changed 1,738 registers on the full outline and 3,127 on the derivative, none unknown and all as predicted. BIST passed all eight memories on both, and a stuck cell in engine 1's survivor memory failed that memory alone. The hand-off SDCs read within 11.6 ps (setup) and 0.6 ps (hold) of sign-off on the full outline at both grades (+30.2 ps at SS at 1 GHz against sign-off's +41.8 ps), and within 11.8 and 0.7 ps on the derivative. ``make footprint`` passed all nine parts against release 1.0, and ``make footprint-compact`` all nine against release 3.0.

Not run in this run: a release run, which run 29 is, the compact derivative at 1 GHz, and the rebuilds of earlier releases.
