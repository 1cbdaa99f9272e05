Run 09: mutants and coverage at two engines
===========================================

This run answers the mutant survivors of runs 05 and 07 with better tests, now at two engines, and then runs sign-off's mutant and coverage checks on the RTL. The RTL is that of 9c1d0e3, unchanged. The tests were written first and merged with the two-engine bench of run 08 (8661ace), and every figure below comes from the merged tree.

Survivors before
----------------

Run 07 left seven survivors in the default draw at three engines, and run 05 listed the clock gate of engine 2's survivor memory held open. The same default draw at two engines, with the bench of 9c1d0e3 patched by hand to two engines in the work tree only, left six of those kinds::

   PASS  mutants      2 of 2 items passed, 834 s
           note: survivor 10 (all): rtl/vrd_dec_store.sv:65: '~eng_any' stuck at 1 in 'pb_req & ~eng_any', in the logic of u_dec_store.pb_gnt
           note: survivor 16 (all): rtl/vrd_mask_store.sv:54: u_mask_store.last_index inverted
           note: survivor 26 (all): rtl/vrd_engine.sv:278: bit 0 of a constant inverted in 'end else if (divide_last) begin', in the logic of g_engine[0].u_engine.mask_req
           note: survivor 95 (control): rtl/vrd_engine.sv:173: 'assign issue = running && ...' stuck at 1 ..., in the logic of g_engine[0].u_engine.issue
           note: survivor 97 (control): rtl/vrd_engine.sv:268: g_engine[1].u_engine.mask_more_granted inverted
           note: survivor 109 (control): rtl/vrd_pin_builder.sv:88: u_pin_builder.write_half inverted in 'write_active & write_half', in the logic of u_pin_builder.last_write

None of them changes the data at the ports. Five change when a pass ends by a cycle or two, or not at all, and the sixth is a grant that the pass controller never asks for.

New tests
---------

Exact cycle counts
   The specification now gives the exact count of every step of a pass at two engines (Pass and latency budget, Exact cycle counts). The counts came from the RTL's sequencing and were confirmed in a probe copy of the testbench that printed each unit's start and done. A new noise-free case, ``timing``, holds a clean frame and a four-pass frame at every depth. In the four-pass frames one codeword has 24 corrupted bytes and fails on a locator longer than 16 in every pass, so every RS run takes a fixed time. ``test=workload`` sends each of the ten frames to an idle block and holds its latency to the sum of the counts. Engine 0 ends last at depths 1 to 3 and engine 1 at depths 4 and 5, so a cycle gained or lost in either engine shows.

An input write on the first read
   Two more frames of ``test=workload`` are timed so that an input word is written to the bank of engine 1's first soft word on the edge of the engines' first reads in a second pass. At depth 5 the pass then takes one cycle more, which shows that the bench hit the edge. At depth 1 it must take the table's count, and engine 0's early mask request takes one cycle off it.

Core reset at a pass start
   ``test=resets`` resets the core for four cycles, the shortest reset allowed, one, four and seven cycles after a pass start, while the engines divide t0. The one-pass and four-pass depth-1 timing frames sent after it must leave with the table's latency.

Clock gate testbench
   ``tb/vrd_gate_tb.sv`` runs ``test=bist`` with a watch bound into every clock gate cell (21 at two engines) and checks that it finds each unit's gate once. No gated clock may pulse while the TAP walk at the end of the run holds the core idle, and over a two-pass depth-2 frame decoded alone each syndrome bank of codewords 0 and 1 must be clocked 128 times and the others not at all. The syndrome banks need that count, because their gates sit behind the RS decoder's own gate and see no clock while the RS decoder idles. A bind reaches inside the design, which sign-off's design check refuses in the bench itself (``bench/inside``), so the watch stands as an ``[[extra_bench]]`` in ``signoff/vrd.toml``. Sign-off runs it on the RTL for coverage and mutants only.

Pins in every segment
   The model counts, for every pass after the first, the bits of each segment that the pins decode differently from the first pass. ``model/gen_cases.py`` requires such bits in both segments in every later pass of each multi-pass ``redecode`` frame, so a mask word that reaches the wrong engine, or none, changes the output. The frames of run 08 already met it and the case is unchanged, but the info file now lists the counts.

The pin builder's grant
   The interface description now states that the pin builder and the engines never request the decoded-bit store or the mask store together, and why. It also says that the read rotation shows in the latency but not in the data.

Each new check was run against a copy of the RTL in the build folder with one fault put in by hand, never committed:

==================================  ===============================================  ======================================================
check                               fault in the copy                                result
==================================  ===============================================  ======================================================
cycle counts                        engine 0 issues steps from its start             fails: timing frame 0, 1,342 cycles, table 1,347
cycle counts                        mask store's rotation index inverted             fails: timing frame 8, 18,834 cycles, table 18,828
cycle counts                        pin builder done one cycle early                 fails: timing frame 5, 5,799 cycles, table 5,802
input write on the first read       engine 0's mask request at the end of division   fails: depth-1 frame, 5,801 cycles, table 5,802
input write on the first read       engine 1's second mask request a cycle late      passes
core reset at a pass start          divide flag without reset                        passes
pins in every segment               mask store reads the other engine's address      fails: RS assertion, codeword 0 not decoded but its
                                                                                     syndromes not zero
pins in every segment               engine 1 ignores its mask                        fails: the same assertion
clock gate testbench                each of the 21 gate enables held at 1            all 21 fail: 16 gates pulse 12,424 times in the idle
                                                                                     window, syndrome banks 2 to 4 are clocked 748 times
                                                                                     instead of 0, banks 0 and 1 break the data
output during a mask build          pin builder takes read data in every cycle       fails: the same RS assertion
read address while data waits       arready ignores pending read data                fails: arready high while the data of a read waits
==================================  ===============================================  ======================================================

The last two checks came in 3dda96d and are described under Mutants after. The core reset check itself failed in sign-off's draw below, on mutants 16, 95 and 109, through the latency of the frames after the reset. The clock gate testbench passes on the unchanged RTL with both windows opened.

Mutants after
-------------

``signoff run signoff/vrd.toml --only lock,design,bench,mutants -j 3 --out build/so-mut`` at the default seed, then with ``--seed 1`` and ``--seed 2``. The bars are 26 of 30 and 14 of 20. The first three runs used the bench of e343f5d. Seeds 1 and 2 left survivors of kinds that the default draw had not shown, and two of them got tests in 3dda96d, after which the default draw and seeds 1 and 2 ran again (``build/so-final-mut``, ``build/so-final-seed1`` and ``build/so-final-seed2``).

=====================================  =============  =============  ==================================================
draw                                   general        control        survivors
=====================================  =============  =============  ==================================================
run 07, three engines, default seed    27 of 30       16 of 20       run 05 lists them
two engines, before, default seed      27 of 30       17 of 20       10, 16, 26 and 95, 97, 109
e343f5d, default seed                  29 of 30       19 of 20       10 and 97
e343f5d, seed 1                        28 of 30       18 of 20       3, 17 and 94, 106
e343f5d, seed 2                        27 of 30       17 of 20       4, 14, 27 and 97, 100, 109
3dda96d, default seed                  29 of 30       19 of 20       10 and 97
3dda96d, seed 1                        28 of 30       20 of 20       3 and 17
3dda96d, seed 2                        27 of 30       17 of 20       4, 14, 27 and 97, 100, 109
=====================================  =============  =============  ==================================================

Mutant numbers belong to their own draw. At the default seed mutant 16 was caught by ``test=resets`` and 26 by ``test=workload``, both through the cycle counts, and 95 and 109 by ``test=resets``. At seed 1 the clock gate testbench caught three mutants that the design's own bench misses: the syndrome bank gate's test enable inverted at the RS decoder's gate, the BIST sequencer's gate held open by its request term, and engine 1's gate held open by engine 0's start. Sign-off therefore notes 90.0% and 90.0% by the design's own bench alone at seed 1 in the last run, which is what binds at a release, against 96.7% and 95.0% at the default seed and 90.0% and 85.0% at seed 2. The last default draw took 754 s at three jobs after a bench check of 105 s (12.6 minutes in all), and the draws at seeds 1 and 2 took 670 s and 812 s.

Two seed 1 survivors got tests in 3dda96d. Mutant 94 let the register port take a read address while the previous read's data waited: ``test=registers`` now offers one then, and fails with the fault put in by hand ("arready high while the data of a read waits"). Mutant 106 let the pin builder take read data in every cycle: ``test=workload`` now lets the output stage read the store during a mask build, and fails with the fault put in by hand (RS assertion: codeword 0 not decoded but its syndromes not zero).

Coverage
--------

``signoff run signoff/vrd.toml --only lock,design,bench,coverage -j 3 --out build/so-final-cov``, at 3dda96d::

   lines     99.701 % (at least 90), 1665 of 1670 covered
   branches  99.257 % (at least 90), 802 of 808 covered

Run 07 had 1,667 of 1,672 lines (99.7%) and 803 of 809 branches (99.26%, printed as 99.3%). The same six points stay open: the sequencer's ``default`` state in ``vrd_mbist_ctrl`` and the write-back state that waits for a grant in ``vrd_rs_ctrl``. Run 08 had found one more at two engines, the branch of ``vrd_engine`` that loads a soft word in the cycle that pops the head word. At two engines every engine starts on lane 0, 4, 8 or 12 of its first word, so the three prefetched words have all arrived before the first pop, and that branch can no longer be reached. It is now excluded with that reason (e343f5d), and the reason of the ``vrd_traceback`` segment length exclusion counts the two-engine depth-1 segment. The design's own bench alone gives the same figures.

Survivors left
--------------

Of runs 05 and 07:

- The pin builder granted while engines request (mutant 10 here): the request order cannot occur. An engine reports done only when its last word write is granted, and the pass controller starts the mask build after the RS run and the engines after the build.
- Engine 1's second mask request one cycle late (mutant 97 here): the word still arrives more than 40 steps before its first use, because engine 1 always starts 16 steps into a mask word, and from the third cycle of mask reads in a pass both engines read in the same cycles as without the fault.
- An engine's divide flag without reset (run 07's control draw): a core reset during the division leaves the flag set with the engine's clock stopped, but the next engine start clears it in the cycle that starts the new division, and nothing reads it before that. The reset at a pass start passes with the fault in place.
- A bypass register bit of a macro wrapper stuck (run 05, and mutant 4 of seed 2): the bypass is read only with ``test_mode`` high. The bench's BIST run with ``test_mode`` high fails every macro whatever the bypass holds, and only the scan simulation of the netlist (``make scan-sim``) reads the bypass.
- Mask flags beyond the frame (run 05, and mutant 14 of seed 2, which flags the bytes past the code block in the last word): engines stop at N and every build rewrites the mask, so they are never read.

Of the other seeds:

- Seed 1, mutant 3, and seed 2, mutant 27: in the best-state search, one metric bit of a group of engine 1 stuck, or one comparison of engine 0 that always takes the even state of its pair. The traceback then starts from another state, and in every frame the bench sends that state's path meets the best path within the T steps before the block. Only the blocks that engine 1 traces from N have less than T, so a frame whose last bits stay ambiguous to the end, with its best final state in the stuck group, might show mutant 3 through the symbols-corrected count. The bench has no such frame, and both stay open.
- Seed 1, mutant 17: the pin builder's depth-5 pattern taken at depth 1 too. At depth 1 a mask build follows only a failed codeword 0, so every pattern bit is 0 either way.
- Seed 2, mutant 97: a block that completes a word starts while the holding register is busy. A word-completing block never follows another within 96 cycles, because segments start on words and a word holds four blocks, and a word write is granted within two cycles, so the register is always free.
- Seed 2, mutant 100: the pin builder's byte count not loaded at the start of a build. It then runs on from the previous build and from its power-up value, and in one word in 128 it drops the flags of some bytes. The bench shows this only where the engines need every pin of that word, and has no frame that needs pins in every word. It stays open.
- Seed 2, mutant 109: the slot release of the pass controller inverted. The input stage holds a frame's last beat until that frame's first pass starts, so a third frame can only start after the first has left its slot, and the slot flags never decide anything.

Not run, failed or weak
-----------------------

- The first screen of the timing case decoded every seed in four passes and took 524 s. The generator now checks the locator of the sent bits first, and the whole of ``make model`` takes 83 s.
- A bind in ``tb/vrd_tb.sv`` failed sign-off's design check, which is why the clock gate watch is an extra bench. At a release only the design's own bench counts, and a gate held open would then show nowhere. The watch binds the ``ICGx1_ASAP7_75t_R`` cell alone, and its count of 21 would fail on a netlist whose layout resized a gate, but it runs on the RTL only.
- The idle window catches an enable that is always open. One that opens too early or closes too late while its unit works, other than at the syndrome banks, is not checked.
- The exact counts hold at two engines, for noise-free frames whose RS runs need no Chien search, and with no input write on the engines' first reads except the two that the bench places. RS runs with corrections are still held to the RS table's ranges, and back-to-back traffic to the goals.
- ``test=workload`` now takes 10.4 s and all 12 runs 27.0 s in ``tb/run.sh`` (run 08: 4.4 s and 21.2 s), within the 20 s that ``design.json`` gives each run. These times were taken while another sign-off run shared the machine. The clock gate testbench adds one run of ``test=bist``, about 1.3 s, to the mutant and coverage checks.
- Sign-off's gatesim, which runs the new checks on the synthesized and the final netlist, was not run in this run. The whole sign-off of run 12 used the bench from before these tests, and ``make signoff`` from a clean checkout of 161f069 runs them on both netlists (run 12).
- CI's combined step (lock, design, bench, coverage and mutants) was not run as one. Here, at three jobs, the bench check took 105 s to 138 s, coverage 2.3 minutes in all and the default mutant draw 12.6 minutes in all, so the step should stay within CI's 20 minutes at its own job count. That estimate was not measured.
