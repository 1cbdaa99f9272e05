Veery-VRD specification
=======================

Veery-VRD is one channel of a CCSDS telemetry decoder. It takes the soft symbol pairs of one concatenated-code frame, decodes the rate-1/2, K = 7 convolutional code with several Viterbi engines in parallel, derandomizes and decodes the RS(255,223) codewords, and decodes the frame again with every bit of the corrected codewords pinned, until all codewords are corrected or the pass limit is reached. You connect it to a demodulator on the west, a frame processor on the east, and a register fabric, a test access port and scan on the south.

The code is the one of CCSDS TM Synchronization and Channel Coding (the Blue Book), sections 3 (convolutional coding), 4 (Reed-Solomon coding), 9 (frame synchronization) and 10 (pseudo-randomizer). This page gives every number that an implementation or a testbench needs. Ports and registers are listed in the interface description. It describes the function of release 1.1, which release 2.0 keeps in both its speed grades and release 3.0 on both its outlines, release 2.0's full outline and the compact derivative. Section "Changes in release 1.1" gives what release 1.0 did differently.

Parameters
----------

======================  ===========  ==============================================================
name                    value        meaning
======================  ===========  ==============================================================
``NUM_ENGINES`` (E)     2            Viterbi engines, 2 to 4, set from the first synthesis
macros                  6 + E = 8    four soft-symbol banks, decoded-bit store, mask store, and
                                     one survivor memory per engine
I                       1 to 5       interleave depth, taken per frame from the ``CTRL`` register
N                       32 + 2040·I  bits (and soft symbol pairs) in a frame, 10,232 at I = 5
L                       ceil(N/128)  128-bit words of decoded bits in a frame, 80 at I = 5
W                       48           warm-up steps ahead of an inner segment
T                       48           convergence depth of the traceback
B                       32           bits decoded per traceback block
S                       2            trace-forward pointer sets per engine
P                       128          branch penalty for disagreeing with a pinned bit
metric width            11 bits      modulo path metrics
======================  ===========  ==============================================================

Engine count
------------

The requirements estimate the block at about 50,000 standard cells and take the number of engines from the first synthesis, between 2 and 4. The first synthesis of the complete RTL (run 01) gave 70,461 cells at two engines, 89,478 at three and 108,615 at four. Two engines come nearest the estimate, so E = 2, and the block has eight macros: six 256 x 128 and two 128 x 64. The planned size is corrected to about 70,000 cells and eight macros. Nothing was cut from the design or added to it to move the count, which stays 1.4 times the estimate.

The code
--------

Attached sync marker
   The 32-bit marker ``1ACFFC1D`` (hex), sent first bit first, starts every frame. It is convolutionally encoded with the rest of the frame and is never randomized.

Reed-Solomon code
   RS(255,223) over GF(2^8) with field polynomial x^8 + x^7 + x^2 + x + 1, code generator roots α^(11j) for j = 112 to 143, and symbols sent in Berlekamp's dual basis. A codeword is sent highest-degree symbol first, 223 information symbols followed by 32 check symbols. At depth I the code block holds I codewords interleaved symbol by symbol: code byte k belongs to codeword k mod I at symbol position k div I. The first 223·I bytes of the code block are the transfer frame.

Pseudo-randomizer
   The sequence of h(x) = x^8 + x^7 + x^5 + x^3 + 1, started from all ones at the first bit after the sync marker, is added to every bit of the code block. Its first bytes are ``FF 48 0E C0 9A 0D 70 BC``.

Convolutional code
   Rate 1/2, K = 7, G1 = 1111001 and G2 = 1011011 (octal 171 and 133). For input bit b(t) the encoder sends c1 = b(t) ⊕ b(t-1) ⊕ b(t-2) ⊕ b(t-3) ⊕ b(t-6) first and then c2 = NOT(b(t) ⊕ b(t-2) ⊕ b(t-3) ⊕ b(t-5) ⊕ b(t-6)). The G2 symbol arrives inverted, as transmitted, and the decoder takes that into account. The encoder runs continuously across frames, so the decoder knows neither the start nor the end state of a frame. For an all-zero encoder state and input bits 1, 0, 0, the channel carries the pairs (1, 0), (1, 1), (1, 0).

Soft symbols
   Each channel bit is received as a 3-bit unsigned value q: 0 is the most confident 0 and 7 the most confident 1. A pair is six bits: the G1 symbol in bits 5:3 and the G2 symbol in bits 2:0. Bits 7:6 of each input byte are ignored.

Frame format
------------

A frame at depth I is the sync marker followed by the 255·I code bytes, N = 32 + 2040·I bits in all. Bit t of the frame is sync marker bit t for t < 32, and bit 7 - ((t - 32) mod 8) of code byte (t - 32) div 8 otherwise, so every byte is sent most significant bit first. The demodulator sends one soft pair per bit, four pairs per 32-bit beat: beat b carries pairs 4b to 4b + 3 in byte lanes 0 to 3. A frame is N/4 beats (518 at I = 1, 2,558 at I = 5), and ``s_axis_sym_tlast`` marks its last beat.

The frame processor receives the transfer frame, the first 223·I code bytes after derandomization and correction, eight bytes per 64-bit beat with the first byte in bits 7:0. The last data beat has ``m_axis_dec_tkeep`` set for its valid bytes only (223·I mod 8 of them, or all eight), and its other bytes are undefined. One status beat follows, with ``m_axis_dec_tuser`` and ``m_axis_dec_tlast`` high and all of ``tkeep`` set.

===========  ==================================================================================
bits         status beat field
===========  ==================================================================================
4:0          corrected flag of codeword c in bit c (0 for c ≥ I)
7:5          depth I
10:8         passes run, 1 to 4
15:11        zero
40:16        symbols corrected in codeword c in bits 16 + 5c + 4 : 16 + 5c (zero if it failed)
47:41        zero
63:48        frame sequence number: frames accepted since the core reset, modulo 2^16, from 0
===========  ==================================================================================

A codeword is corrected when the decoder found at most 16 symbol errors and corrected them, or found none. Its data leaves as corrected. A codeword that failed in every pass leaves as the last pass decoded it.

Storage layout
--------------

Soft-symbol store
   Four banks of 256 words of 128 bits. A soft word holds 20 pairs: word w of a frame holds pairs 20w to 20w + 19, pair 20w + l in bits 6l + 5 : 6l, and bits 127:120 are zero. Word w of frame slot s lies in bank w mod 4 at address 128s + w div 4. A frame at I = 5 uses 512 words. The lanes of the last word beyond pair N - 1 are zero and never read.

Decoded-bit store
   One 256 x 128 macro in two halves. Word w of half h lies at address 128h + w, for w < L. Frame bit t lies in word t div 128 at bit 127 - (t mod 128), so the first bit of a word is its most significant, and code byte k occupies bits 127 - p to 120 - p of its word with p = (32 + 8k) mod 128. Bits at t ≥ N in the last word are zero. The store holds channel-domain bits: randomized, dual basis.

Mask store
   One 256 x 128 macro. Mask word m (m < 2L, at address m) covers frame bits 64m to 64m + 63: the known flag of bit 64m + i is bit 63 - i and its known value bit 127 - i.

Frame and pass sequence
-----------------------

The input stage fills one of two frame slots while the other is decoded. It takes the depth, the pass limit and the enable from ``CTRL`` when it accepts the first beat of a frame, and keeps them with the slot, so a register write never changes a frame that has started. It starts a frame only while ``CTRL.ENABLE`` is set, and only into an empty slot. A first beat offered while ``ENABLE`` is 0 waits with ``s_axis_sym_tready`` low. It checks the length: a beat with ``tlast`` before beat N/4 ends the frame as a length error, and so does beat N/4 without ``tlast``, after which every beat up to and including the next ``tlast`` is dropped. A frame with a length error is discarded, its slot stays empty, ``LEN_ERRORS`` counts it one core cycle after the beat that ends it (the early ``tlast``, or beat N/4), and ``IRQ_STATUS.LEN_ERR`` is set.

The input stage holds ``s_axis_sym_tready`` low on a frame's last beat until the pass controller starts that frame's first pass. It starts a pass when no pass is running and a half of the decoded-bit store is free. A frame therefore never waits for another after its last symbol is accepted, and the latency bound holds for back-to-back four-pass frames.

A pass runs the engines on E segments of the frame (see Viterbi engines). When every engine has finished, the RS decoder runs over the decoded bits. If every codeword is corrected, or the pass count has reached the frame's pass limit, the frame's slot is released and the frame is queued for output. Otherwise the pin builder rewrites the whole mask of the frame and the next pass starts. The first pass ignores the mask store, so a mask left by an earlier frame, a reset or a BIST run never reaches a new frame. At depth 1 the only pins are the sync marker's, so a depth-1 frame takes one pass or runs to its pass limit. In later passes the RS decoder decodes only the codewords that are still uncorrected, and checks that every corrected codeword still has zero syndromes (an RTL assertion).

The output stage sends queued frames in order. It derandomizes 64 bits per cycle with its own generator, converts no basis, and frees the frame's half after the status beat.

Viterbi engines
---------------

Trellis
   The state before input bit t is s = {b(t-1), ..., b(t-6)}, with b(t-1) in bit 5. The branch from state p with input bit b goes to state n = {b, p[5:1]}, so the two predecessors of n are {n[4:0], 0} and {n[4:0], 1}, and the input bit of every branch into n is n[5]. The decision bit of n at step t is the low bit of its chosen predecessor.

Branch metric
   For expected channel bits (c1, c2), computed with the G2 inversion, the branch metric is d(q1, c1) + d(q2, c2) with d(q, 0) = q and d(q, 1) = 7 - q, from 0 to 14. The smaller path metric wins. A branch whose input bit disagrees with a pinned bit gets P = 128 more.

Add-compare-select
   Path metrics are 11-bit and wrap around. Candidate a1 (from predecessor {n[4:0], 1}) wins over a0 only if (a1 - a0) mod 2048, read as a signed number, is negative, so a tie goes to the predecessor ending in 0.

Metric width
   The spread of the unforced metrics is at most D = 6 x 14 = 84, because every state can be reached from the best state of six steps earlier in six branches. P = 128 > D, so a path that contradicts a pin loses to every path that does not. A path can contradict at most six pins inside the constraint window, so the spread with pins is at most D + 6P = 852, and a candidate differs from its rival by less than 852 + 14 + 128 = 994 < 1024, half the modulo range of 11 bits. Modulo comparison is then exact.

Pinned bits
   Bit t is pinned for t < 32 to the sync marker, in every pass, and the mask's flags for those bits are ignored. In passes after the first, bit t ≥ 32 is pinned when its known flag in the mask store is set, to its known value. The engine writes the known value of every pinned bit into the decoded-bit store, whatever the traceback gives. With P = 128 the traceback never contradicts a pin, so this forcing does not change the output of any frame at the top level. It is there for safety, and it is shown working only in a unit test with a smaller penalty.

Segments
   A pass splits the L words of a frame into E segments in order, segment e taking L div E words, one more for e < L mod E (40 and 40 at I = 5). Segment e outputs frame bits from start(e) = 128 x (its first word) to end(e) = min(128 x (its last word + 1), N). Engine e runs trellis steps from t0(e) to t1(e): t0 = 0 for segment 0 and start(e) - W otherwise; t1 = N for the last segment and end(e) + T otherwise. It starts from equal (zero) metrics at t0. No engine reads a pair at or beyond N. At two engines the segments are:

   =====  ======  ======  ========  ======  ======  =======  ====  ======  ======  ======
   I      N       e       words     start   end     warm-up  tail  t0      t1      steps
   =====  ======  ======  ========  ======  ======  =======  ====  ======  ======  ======
   1      2,072   0       0 to 8    0       1,152   0        48    0       1,200   1,200
   1      2,072   1       9 to 16   1,152   2,072   48       0     1,104   2,072   968
   2      4,112   0       0 to 16   0       2,176   0        48    0       2,224   2,224
   2      4,112   1       17 to 32  2,176   4,112   48       0     2,128   4,112   1,984
   3      6,152   0       0 to 24   0       3,200   0        48    0       3,248   3,248
   3      6,152   1       25 to 48  3,200   6,152   48       0     3,152   6,152   3,000
   4      8,192   0       0 to 31   0       4,096   0        48    0       4,144   4,144
   4      8,192   1       32 to 63  4,096   8,192   48       0     4,048   8,192   4,144
   5      10,232  0       0 to 39   0       5,120   0        48    0       5,168   5,168
   5      10,232  1       40 to 79  5,120   10,232  48       0     5,072   10,232  5,160
   =====  ======  ======  ========  ======  ======  =======  ====  ======  ======  ======

Traceback
   Output bits come in blocks of B = 32. Block j of a segment covers bits [start + 32j, min(start + 32(j + 1), end)). A block that ends before bit u (u is one past its last bit) is decoded by tracing back from time τ = min(u + T, t1) to the block's first bit, starting from the state with the smallest path metric at τ (the lowest-numbered one on a tie). The engine finds that start state with S = 2 trace-forward pointer sets, each a 64 x 6-bit map from a state at the current step to the state it passed at the block end u, and reads the block's decisions from its own 128 x 64 survivor memory, one per cycle, so that decoded bits leave at one bit per cycle. Decisions of step t are stored at address t mod 128. The memory holds 2B + T = 112 steps plus 16 of pipeline slack. The two pointer sets take 768 flip-flops per engine. In the last segment up to three blocks share τ = t1, and the one that ends at t1 starts from the best state directly, so two pointer sets suffice. If the decoded-bit store does not grant a finished word before the next one is complete, the trellis waits, so a slow grant costs time and never data.

Choice of T, B and W
   The model compares this traceback with an unbounded one (the whole frame traced back from the best final state) over 160 random depth-5 frames at each of three channel bit error rates, with two engines. Three engines gave the same counts. At 2.0% and 5.7% both made the same errors (none and 96 bits), and at 7.9% the block traceback made 0.9% more (1,609 against 1,594 bits). T = W = 48, about seven constraint lengths, therefore costs nothing measurable at the operating point. The study and its figures are in the model's record (``model/README.rst``).

Cycle count
   An engine takes t1 - t0 steps at one per cycle, plus its start and its final traceback, whose exact counts are under Pass and latency budget. At I = 5 engine 0 takes the most steps, 5,120 + T = 5,168, and engine 1 takes W + 5,112 = 5,160, but engine 1 ends 38 cycles later, because it traces back the last blocks of the frame after its last step.

RS decoder
----------

The RS decoder reads the decoded-bit store once per pass, four code bytes (32 bits) per cycle, derandomizes them with its own generator, converts them from the dual basis to the conventional one, and updates the 32 syndromes of every codeword of the frame in one sweep. It then runs, for each codeword that it decodes and whose syndromes are not all zero, an inversionless Berlekamp-Massey key equation, a Chien search of four positions per cycle and Forney's formula, overlapping one codeword's key equation with the previous one's Chien search. A codeword fails when the register length L of its Berlekamp-Massey run exceeds 16, or when the Chien search finds a number of roots other than L. The status beat counts the roots found as the symbols corrected, and 0 for a codeword whose syndromes were already zero. The decoder writes each correction back as a read-modify-write of one store word, with the error value converted back to the dual basis.

The sweep appends a zero symbol to every codeword, so the syndromes belong to the codeword rotated by one position and the Chien search starts at the first root. The key equation runs two cycles per iteration with one bank of multipliers shared between the discrepancy and the update. Corrections wait in a 16-entry queue and are committed only when their codeword's search ends. Each is written back as a three-cycle read-modify-write, and the Forney stage issues a root only while the queue has room. When a codeword's roots lie in its first symbols, its Chien search therefore waits for the previous codeword's write-back, three cycles a correction.

=================================================  ====================================  ==============
step                                               cycles at I = 5                       budget
=================================================  ====================================  ==============
sweep of 1,275 bytes at 4 bytes per cycle          320 groups, done at 333
key equation, 32 iterations and Ω, per codeword    81, one every 82
Chien and Forney, 64 groups per codeword           67 to 69, more behind a write-back
write-back after the last search                   49 to 51
one RS run, 16 errors in every codeword            860 to 988                            1,600
=================================================  ====================================  ==============

An RS run is longest with the errors in the first 16 symbols of every codeword.

Pin builder
-----------

Between passes the pin builder writes mask words 0 to 2L - 1 of the frame. Bit t gets the flag 1 and the decoded value when t < 32, or when t < N and its byte belongs to a corrected codeword. Every other bit gets flag and value 0. It writes whole words, because the macro has no write mask.

Pass and latency budget
-----------------------

The requirements give one pass over a depth-5 frame as about 5,500 cycles and the last output beat of a four-pass frame as within 24,000 cycles of its last symbol, both at three engines, and scale their Viterbi share with 3/E. That share is taken as the frame's 10,232 trellis steps over three engines, 3,410.7 cycles, without word alignment, warm-up, tail or pipeline, which gives the strictest scaled target. Two engines add 3,410.7 x (3/2 - 1) = 1,705.3 cycles to every pass, so a pass must take at most 5,500 + 1,705 = 7,205 cycles and a four-pass frame at most 24,000 + 4 x 1,705.3 = 30,821.

=======================================================  ================
step at I = 5, E = 2                                     cycles
=======================================================  ================
Viterbi, 5,168 steps and about 100 of pipeline           5,400 or less
RS                                                       1,600 or less
pass start and end                                       200 or less
one pass                                                 7,205 or less
four passes, three mask builds and 141 output beats      30,821 or less
=======================================================  ================

The workload test measures ``pass_cycles`` (the first pass over a depth-5 frame with 16 symbol errors in each codeword, from pass start to the end of RS) and ``frame_latency_cycles`` (a four-pass frame that directly follows another four-pass frame at full input rate, from the acceptance of its last symbol to its last output beat, with the output always ready). At two engines the bench measured 6,138 and 24,013 cycles (run 08).

Exact cycle counts
~~~~~~~~~~~~~~~~~~

At two engines every step of a pass takes exactly the cycles in the table below, as long as no symbol word is written into the soft-symbol store on the edge of the engines' first reads, and the output is always ready. The testbench holds noise-free frames of every depth, in one pass and in four, to the sum of these counts.

==============================================================  ==============================
step                                                            cycles
==============================================================  ==============================
last symbol beat accepted to the engines' start                 1
engines' start to the first step, engine 1 and engine 0         17 and 18
steps of engine e                                               t1(e) - t0(e)
last step to done, engine 0                                     41
last step to done, engine 1, at I = 1, 2, 3, 4 and 5            91, 92, 91, 88 and 88
last engine done to the RS start                                1
RS start to the end of the sweep                                65·I + 8
end of the sweep to the end of the RS run, no key equation      I + 2
end of the sweep to the end of the RS run, codeword c failing   c + 84
end of the RS run to the mask build or the output queue         2
mask build                                                      2·L + 4
end of the mask build to the engines' start                     1
output queue to the first output beat                           8
==============================================================  ==============================

The engines' start takes a setup cycle, eleven cycles to divide t0 by 20 for the first soft word and lane, and one cycle to raise the first request. Both engines ask for their first soft word in that cycle, and in a pass that uses the mask also for their first mask word. Each store rotates its grant from the engine after the last winner, and engine 0 makes the last read of every pass, so engine 1 wins both reads and takes its first step three cycles after its grant. Engine 0 follows one cycle later.

The first reads take place on the 15th clock edge after the engines' start. An input write on that edge to the bank of engine 1's first soft word defers engine 1's read by a cycle, and engine 0 reads first. In a pass without the mask the two engines then swap their counts. In a pass with the mask both take 18 cycles, because engine 0 still waits for its first mask word. An input write to engine 0's bank changes nothing. The input stage writes soft word w on the second edge after the edge that accepts beat 5w + 4 of the frame.

After its last step an engine searches the best state, traces back the blocks that are still open at one bit per cycle, and writes its last word. Engine 0's segment ends T steps after its last block, which leaves one block. Engine 1's segment ends at N, so every block that ends within T of N is traced from the final best state after the last step (56 to 80 bits, depending on where N falls in a block), behind the block launched just before the end.

The sweep reads 64·I groups of four bytes at one per cycle, then updates the syndromes of the last window's I codewords at one per cycle, and adds 8 cycles of read latency and pipeline. The walk then spends a cycle on each codeword and ends 2 cycles after the last one. A codeword that needs the key equation holds the walk for its 81 cycles, and a locator longer than 16 fails it in the next cycle without a Chien search (the row for a failing codeword c assumes zero syndromes in every other codeword). With corrections, the time of the Chien search and of the write-back depends on where the errors lie, and the RS table above gives their range instead.

The mask build requests a decoded word every other cycle and writes its two mask words in the two cycles after the word arrives.

Registers
---------

The registers sit in the ctrl domain behind the AXI4-Lite port. They are listed with every field in the interface description. ``ID`` reads ``56524402`` (hex). ``CTRL`` holds the enable (reset 0), the depth (reset 5) and the pass limit (reset 4). A write that would set a depth outside 1 to 5 or a pass limit outside 1 to 4 changes nothing and answers SLVERR. The counters and status live in the core domain and are read by the ctrl domain directly, which is safe because the two clocks are synchronous.

Events cross from core to ctrl as toggles, and the ctrl domain sees an event in the one ctrl cycle in which a toggle differs from its registered copy. The output stage flips the frame-done toggle for every frame it sends, in the cycle after the status beat, and flips the frame-failed toggle in the same cycle when a codeword of the frame was not corrected. ``IRQ_STATUS.FRAME_FAILED`` is set by the frame-failed event. ``IRQ_STATUS.FRAME_DONE`` is set by a frame-done event without a frame-failed event, so it marks a frame sent with every codeword corrected, and a failed frame sets ``FRAME_FAILED`` alone. Two frames are at least 29 output beats apart (a depth-1 frame has 28 data beats and a status beat), so the events of two frames never fall in one ctrl cycle. A core reset returns the toggles to zero, which raises no event, and a written one clears a bit unless an event sets it in the same cycle.

Test access port and memory BIST
--------------------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register:

=============  ========  ==========================================================================
instruction    code      data register
=============  ========  ==========================================================================
IDCODE         0001      32 bits, ``2A5D0001`` (hex); selected after reset
BIST_CTRL      1000      1 bit: an Update-DR with 1 makes a new BIST request
BIST_STATUS    1001      11 bits at two and three engines, 12 at four: bit 0 accepted, bit 1 done,
                         bit 2 + m the pass bit of macro m
BYPASS         1111      1 bit; every other code selects it too
=============  ========  ==========================================================================

The instruction register captures 0001, and BIST_CTRL captures 0.

``trst_n`` resets the TAP controller, the instruction register and the BIST request and status registers asynchronously, in assertion and release. You hold TMS at 1 while you release ``trst_n``, as IEEE 1149.1 recommends, so that the next state is Test-Logic-Reset whatever edge first sees the release. These flip-flops are non-scan, because no ASAP7 scan flip-flop has an asynchronous reset. ``tdo`` and ``tdo_en`` change on the falling edge of TCK, each from a non-scan falling-edge flip-flop. ``tdo_en`` rises on the falling edge after the controller enters Shift-DR or Shift-IR and falls on the falling edge after it leaves.

A BIST request is a four-phase handshake. The TAP raises ``req``. The core answers by raising ``ack`` with its result held stable, the TAP takes the result and lowers ``req``, and the core lowers ``ack``. The core starts a run only on a rising edge of ``req`` seen after its own reset and only when it is idle: both soft-symbol slots empty, no frame being received, no pass running, no frame queued or being sent. Otherwise it refuses, and answers at once with accepted 0 and done 1. A run takes about 2,600 cycles. A request made while one is outstanding waits and is sent after it. From the Update-DR of a request until its answer, BIST_STATUS reads all zero, so a status can never belong to an earlier run. The core answers a run only if the request stayed raised throughout it. After a TAP reset the request stays low for at least five TCK periods, so the core always sees it fall, and a request raised while the interrupted run goes on is refused when that run ends.

During a run, ``s_axis_sym_tready`` is low and the BIST-active register (``bist_active`` in ``vrd_mbist_ctrl``) owns every macro port while ``test_mode`` is low. With ``test_mode`` high every macro keeps its functional ports, so a run then writes nothing and every macro fails. March C- runs on all 6 + E macros in parallel: ⇕(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0) ⇕(r0), with all-zero and all-one words. The 128-word memories take part only in steps whose address is below 128. Macro numbers are 0 to 3 for the soft-symbol banks, 4 for the decoded-bit store, 5 for the mask store, and 6 + e for the survivor memory of engine e. At two engines BIST_STATUS bit 10 belongs to no macro and reads 0, as it would for a failing macro. After a run both slots and both halves are empty, and the mask is ignored by the next frame's first pass.

Resets
------

``core_rst_n``, ``ctrl_rst_n`` and ``trst_n`` are independent. No port accepts a transfer while the logic behind it is in reset.

core reset
   Every frame in the block is dropped: the slots and halves are emptied and a frame on the output stops without ``tlast``. The frame processor must discard a partial frame when it sees the channel's core reset. A BIST run stops, and an outstanding request is answered as refused once the reset ends. An answer already given keeps its value and its acknowledge through the reset until the TAP has taken it, so a request whose run finished before the reset reads that run's result. The counters restart from zero. Registers in the ctrl domain, ``IRQ_STATUS`` among them, keep their values, and the reset raises no event.
ctrl reset
   The registers return to their reset values, so ``CTRL.ENABLE`` is 0 and no new frame starts. Frames already started finish with the settings they captured. ``irq`` is low. AXI4-Lite transfers in flight are lost. An event that arrives during the reset is lost, and the counters still count its frame.
TAP reset (``trst_n``, or Test-Logic-Reset entered through TMS)
   The TAP returns to Test-Logic-Reset with IDCODE selected, and its request and status are cleared. A BIST run in progress finishes, and its answer is ignored. A request made before that run ends is refused when it ends, and a later one starts a run of its own.

Clocks and modes
----------------

=========  ==========  ==============  ========================================================================
clock      port        period          notes
=========  ==========  ==============  ========================================================================
core       core_clk    1,111 ps        all datapath, engines, RS, stores and BIST
ctrl       ctrl_clk    2,222 ps        registers; divided from core outside the block, rising edges aligned
TCK        tck         20 ns           TAP only, asynchronous to core and ctrl
=========  ==========  ==============  ========================================================================

These are the periods that the requirements give. The 1 GHz grade's follow in section "1 GHz speed grade". Paths between core and ctrl are timed as synchronous. Crossings to and from TCK pass through ``vrd_sync`` two-stage synchronizers: the BIST request into core, and the acknowledge into TCK, whose result bits are then sampled while ``ack`` is stable.

=========  ===============================  =====================================================
mode       clocks                           case analysis
=========  ===============================  =====================================================
func       as above                         ``test_mode`` 0, ``scan_en`` 0, BIST-active 0
shift      all three at 10 ns, aligned      ``test_mode`` 1, ``scan_en`` free
capture    as func                          ``test_mode`` 1, ``scan_en`` 0
mbist      as func                          ``test_mode`` 0, ``scan_en`` 0, BIST-active 1
=========  ===============================  =====================================================

Every flip-flop is a scan flip-flop except the TAP's asynchronously reset ones and the TDO flip-flop. With ``test_mode`` high each macro wrapper returns a registered copy of the macro's write data in place of the read data, so capture sees no unknown values, and the macro takes its functional ports whatever the BIST-active register holds. Every clock gate (``vrd_clock_gate``) in a unit is enabled by ``scan_en``, and the one in each macro wrapper by ``test_mode``, which keeps the wrapper's bypass register clocked through shift and capture. The chains are stitched by location after the first global placement: 16 chains balanced within one flip-flop, with a lockup latch wherever a chain passes from one clock to another.

1 GHz speed grade
-----------------

Release 2.0 runs the function of release 1.1 at a 1 GHz core clock as well as at 900 MHz. It is one layout with release 1.0's outline, pins and bumps, so that it takes the same place on the chip, and that layout is signed off twice: at 900 MHz against the specification's limits (configuration ``vrd``) and at 1 GHz against the grade's own limits (configuration ``vrd_1ghz``). The mode constraints are one set of files. They take the core, ctrl and TCK periods of the grade that ``VRD_GRADE`` names (``900mhz`` or ``1ghz``) from ``constraints/grades.tcl``, and stop when it is not set. The func, capture and mbist modes run at the grade's periods. Shift runs every clock at the tester's 10 ns in both grades.

The grade keeps the cycle behaviour: the exact cycle counts, the goals of 7,205 cycles for a pass and 30,821 for a four-pass frame, and every bench run. At 1 GHz those goals are 7.2 and 30.8 us, against 8.0 and 34.2 us at 900 MHz. In sign-off the top-level bench runs at the grade's core period, which the grade's design description gives it. The netlist simulations (reset check, scan and BIST) run without delays at their benches' own clocks, where the period changes no result, and BIST at 1 GHz is closed by timing in mbist mode.

Uncertainty, derating and corners are those of 900 MHz: 33 ps for setup and 8 ps for hold on every clock in every mode, 5% on-chip variation (10% on the memories, whose timing views are typical only), and setup and hold at SS with hold also at FF. The two clock ports may arrive up to 30 ps apart, which the constraints add to the uncertainty between core and ctrl (63 ps for setup, 38 ps for hold). A path between the two gets one core period, because the ctrl edges fall on every other core edge.

=======================================  ==========  ==========  ==============================================
item                                     900 MHz     1 GHz       derivation
=======================================  ==========  ==========  ==============================================
``core_clk``                             1,111 ps    1,000 ps
``ctrl_clk``                             2,222 ps    2,000 ps    twice the core period, rising edges aligned
``tck``                                  20 ns       20 ns       asynchronous, the same in both grades
scan shift, every clock                  10 ns       10 ns       the tester's rate
core to ctrl and ctrl to core            1,048 ps    937 ps      core period - 63 ps
TCK to core and core to TCK              1,111 ps    1,000 ps    one core period, through ``vrd_sync``
=======================================  ==========  ==========  ==============================================

The delays outside the block at the symbol input, the decoded output and the AXI4-Lite port are the requirements' figures in ps, and they stay the same in the grade. The block's own share of those paths therefore loses the whole 111 ps of a core period or 222 ps of a ctrl period. Every other port takes 40% of its clock's period outside the block, so that budget follows the grade's clock.

=========================================  ========  ===============  ===============  =======================
port                                       clock     outside,         outside,         inside at 1 GHz, and
                                                     900 MHz          1 GHz            after 33 ps uncertainty
=========================================  ========  ===============  ===============  =======================
symbol input, in and out                   core      445 ps           445 ps           1,000 - 445 = 555 ps,
                                                                                       522 ps
decoded output, in and out                 core      500 ps           500 ps           1,000 - 500 = 500 ps,
                                                                                       467 ps
AXI4-Lite and ``irq``                      ctrl      1,220 ps         1,220 ps         2,000 - 1,220 = 780 ps,
                                                                                       747 ps
``core_rst_n``, scan and test controls     core      40%, 444.4 ps    40%, 400 ps      600 ps, 567 ps
``ctrl_rst_n``                             ctrl      40%, 888.8 ps    40%, 800 ps      1,200 ps, 1,167 ps
TAP                                        tck       40%, 8 ns        40%, 8 ns        12 ns, 11,967 ps
every port in shift                        all       40%, 4 ns        40%, 4 ns        6 ns, 5,967 ps
=========================================  ========  ===============  ===============  =======================

For the IR analysis the requirements count each 256 x 128 as 5 mW and each 128 x 64 as 3 mW, as estimates, and give no clock for them. They are taken at the requirements' 900 MHz clock. A memory's power is its energy per access times the access rate, so the grade scales them by 1,000 / 900, to 5.56 and 3.34 mW (5.556 and 3.333 rounded up). The eight macros then count 6 x 5.56 + 2 x 3.34 = 40.0 mW, against 36 mW at 900 MHz, and both figures stay estimates. The drop limit stays 2.4% per rail at the power of the busy window, in func mode at SS. Scaled by the same 1,000 / 900, run 14's 52.3 mW and its VSS drop of 2.00% become about 58 mW and 2.22% at 1 GHz, before the leakage of the SLVT cells that the grade adds. SLVT stays within 25% of the cells in both grades, which allows 19,805 of run 14's 79,222 cells, where run 14 has 692.

The die stays release 1.0's, 161.244 x 255.420 um = 41,184.9 um2, with its core, keep-out, macro places, pins, pin order and bumps. The grade's limits hold the die area between 41,184 and 41,185 um2, so a smaller die fails as well as a larger one.

Micro-architecture
------------------

Every unit runs on ``core_clk`` through its own clock gate and takes the synchronous, active-high core reset from the reset synchronizer. A unit's clock gate is enabled while the unit is busy, while it is being started, and during reset. Internal request ports follow one rule: a client holds ``req`` (with address and write data) until it sees ``gnt``, and read data comes back later with a one-cycle ``rvalid`` for that client. The module ports are those of ``rtl/vrd.sv``.

=====================  ==================================================================================
store                  clients, highest priority first
=====================  ==================================================================================
soft-symbol banks      input stage writes (never stalled), then engine reads in rotating order, one read a cycle
mask store             pin builder writes, then engine reads in rotating order, one read a cycle
decoded-bit store      engine writes, RS, pin builder, output stage, one access a cycle
=====================  ==================================================================================

Floorplan and power
-------------------

The outline and power plan are derived in the floorplan scripts and recorded in the runs. The core is a rectangle 1.6 times as tall as it is wide, at 54% utilization from the first scan-inserted netlist, counted as cell and macro area over the core less the keep-out. At two engines that netlist has 11,222 um2 of cells (each flop counted as its scan twin) and 8,989 um2 of macros, which gives a core of 156.924 x 251.100 um and a die of 161.244 x 255.420 um, fixed at the RTL freeze (run 10). The northeast keep-out is 20% of the width by 25% of the height, with no cells and no routing on M1 to M7.

The data flow sets the arrangement. The four soft-symbol banks stand in two columns in the northwest with the input stage and bank mux in the channel between them, so that the symbol pins on the west edge reach the channel over the outer column. The mask store and the decoded-bit store stand side by side in the southeast with their pins facing a shared channel, since the engines, the RS decoder, the pin builder and the output stage all work on them. Each engine and the RS decoder get a placement area sized to hold their cells at the placement density:

- engine 0 in the west of the south, below the bank channel's mouth, with its survivor memory against the west edge;
- engine 1 along the north edge between the bank columns and the keep-out, with its survivor memory against the east bank column;
- the RS decoder above the mask store, west of the store channel's mouth, since the 20 um channel cannot hold its 3,125 um2.

The column above the store channel and the decoded-bit store carries the store arbitration, the pin builder and the output stage to the decoded-output pins on the east edge, and the south between engine 0 and the mask store carries the registers, the TAP and BIST next to their pins (run 11).

Spare cells are placed for metal-only fixes after tape-out, in 33 groups of 20 cells. A group holds four inverters, two buffers, two each of NAND2, NOR2, AND-OR (AO21), OR-AND (OA21) and AO22 gates, two scan flip-flops, and a tie-low and a tie-high cell. The kit has no 2:1 mux cell, so an AO22 gate with one of the group's inverters serves as one. The groups stand on a grid of 5 x 7 points over the core, 31.4 um by 35.9 um apart, so every point of the core lies within 23.8 um of a grid point. A point that falls on a macro moves to the nearest free stretch of a row, and the two points in the keep-out get no group, which leaves every cell of every unit within 30 um of a group's centre (26.3 um at most, run 14). The set is sized as about 1% of the synthesized cells (660 of 71,037), a usual allowance for metal-only fixes. It takes 72 um2, 0.4% of the 17,400 um2 left free at 53.5% utilization, so it costs placement and routing no measurable room.

The groups are placed and fixed after global placement, before repair and legalization. Every input, the flip-flops' clock, data, scan-in and scan-enable included, is tied low through the group's tie-low cell, and every output is left open. The spare flip-flops stay off the 16 scan chains, which are stitched before the groups are placed. A chain through them would hold state that no function uses, and an ECO that took one would have to restitch that chain and change its length, so the chains keep their 858 to 859 flops and their balance. Cells are named ``spare_gNN_TYPE_N`` (``spare_g07_nand2x1_1``, for example), so a query for ``spare_*`` finds them. The integration notes list each group with its location.

The supply bumps form one array at a 50 um pitch, with VDD and VSS alternating, so each rail has a bump every 70.7 um on the diagonal. The array stands 25 um north of the die's centre, which puts six rows of three on the 255 um die: 9 VDD and 9 VSS bumps, with a bump of each rail at the south and the north edge. The M8 and M9 straps run in VDD and VSS pairs under every bump row and column and three pairs between, and the chip's bump array must match this offset (run 11).

Release 3.0: the compact derivative
-----------------------------------

Release 3.0 adds a compact derivative of the block, because the chip places four copies and release 2.0's core is only 54% utilized. The derivative keeps release 2.0's RTL, testbench, constraints and design description, and runs at the specification's 900 MHz alone. It takes the full outline's netlist, synthesized with scan at the 1 GHz grade's clocks, and is placed and repaired at those clocks like release 2.0's layout, for margin in the denser layout. It is signed off at 900 MHz as configuration ``vrd_compact``, whose limits are the specification's with the die area at most 34,800 um2. The full outline stays release 2.0's layout. ``make release`` releases both outlines, one sign-off after the other, and ``make release OUTLINES=full`` the full outline alone.

The outline is derived as release 1.0's was, at 1.6:1 and with utilization counted as cell and macro area over the core less the keep-out, but at 65% or more. The keep-out keeps the full outline's size in um, because it holds the same monitor.

===========  ===========================  ==========================================================
item         value                        derivation
===========  ===========================  ==========================================================
cells        11,237.0 um2                 each of the 13,731 flops as its scan twin, with the
                                          scan-enable tree and scan-out buffers
macros       8,988.7 um2                  six 16.72 x 84.0 um and two 8.36 x 33.6 um
keep-out     31.428 x 62.910 um           582 sites by 233 rows, 1,977.1 um2
core area    33,093.6 um2 at most         20,225.7 / 0.65 + 1,977.1, which is 143.82 um wide at 1.6:1
core         143.856 x 230.040 um         2,664 sites by 852 rows, 1.599:1, 65.00%
die          148.176 x 234.360 um         2.16 um margin, 34,726.5 um2, 73 um2 under the goal
===========  ===========================  ==========================================================

The outline is fixed at 2,664 sites by 852 rows, the grid outline that the plan derived from 11,244 um2 of cells and a keep-out counted with its blocked row (63.180 um). This netlist fills it at 65.00%, and on its own figures the flow derives 2,663 sites (143.802 um), so the fixed outline keeps the target with 0.002 points to spare. The keep-out runs from x = 114.588 um and y = 169.290 um to the northeast die corner, with placement blocked one row lower and M1 to M7 out to the die edges. It takes 21.85% of the core's width and 27.35% of its height, so it covers the requirements' corner of 20% x 25%, which the floorplan check tests on each outline.

The arrangement follows the data flow as on the full outline, with unit areas at a placement density of 0.7 (0.6 on the full outline). Places are lower-left corners in die coordinates (um):

===============================  ========================================  ===========
macro or unit                    place                                     orientation
===============================  ========================================  ===========
soft-symbol banks, west column   x 2.160, y 64.032 and 148.176             MY
soft-symbol banks, east column   x 38.880, y 64.032 and 148.176            R0
mask store                       (92.576, 2.160)                           MY
decoded-bit store                (129.296, 2.160)                          R0
survivor memory of engine 0      (2.160, 16.176)                           MY
survivor memory of engine 1      (55.600, 179.520)                         MY
input stage and bank mux         (18.880, 64.200) to (38.880, 232.200)
engine 0                         (2.160, 2.160) to (69.902, 64.200)
engine 1                         (55.600, 160.953) to (114.588, 232.200)
RS decoder                       (69.600, 86.160) to (129.296, 159.753)
===============================  ========================================  ===========

The two stacked banks take 168 um of the 230 um core, so engine 0 gets a band 62 um tall below them (83 um on the full outline). The RS decoder covers the stores from 14 um east of the bank columns to the decoded-bit store's west edge, where on the full outline it stood above the mask store alone. The column above the decoded-bit store is left to the output stage, and the south between engine 0 and the stores to the registers, the TAP and BIST. On the released layout global routing overflows by 18 tracks (19 on the full outline), 16 of them along the mask store's two edges and none farther inside the bank or store channel, and detailed routing leaves no violation (run 21).

The pins keep release 1.0's edges, order and layers, spaced again: 35 west pins on M6 centred on the bank columns, 76 east pins on M4 from y = 90.2 to 165.3 um and 143 south pins on M5 from x = 4.1 to 90.6 um. ``make check-floorplan-compact`` compares their order with document "Pin order".

The 15 supply bumps form a 3 x 5 array at 50 um centred on the die, and every 16 um pad lies on the die. The rails alternate in both directions, so the rail of the southwest bump takes all four corners and 8 bumps against 7, and a setting (``VRD_BUMP_CORNER_RAIL``) chooses it. The two east bumps of the top rows stand over or at the keep-out and feed the grid through M8 and M9 alone. The grid is the full outline's, because sign-off's drop map of the routed trials asked for no other strap. The rail was chosen on sign-off's power and IR checks of routed trials, at 52.6 mW in the busy window with the memories at 5 and 3 mW (run 20), and not on the flow's drop estimate at placement, which reads low (document "Design review", row DR-36).

============================  =================================  ===============================
rail of the corner bumps      VDD drop, limit 2.4%               VSS drop, limit 2.4%
============================  =================================  ===============================
VDD, the full outline's rule  1.35%                              2.37%
VSS, chosen                   1.82% at engine 0's clock buffers  1.59% in engine 1's traceback
============================  =================================  ===============================

The derivative's layout has a routed hold stage of its own. After detailed routing it extracts the wires, repairs hold at FF to the flow's 15 ps margin and routes the changes, so that the margin survives extraction on the port paths. In run 20 it raised sign-off's hold at FF from +7.6 ps (``s_axil_wdata[3]`` to ``u_regs.w_data[3]``) to +16.9 ps with 2,085 hold buffers, while setup at SS stood at +139.2 ps. On the released layout (run 21) hold at FF is +17.0 ps, on a scan shift path inside engine 0, and setup at SS +150.2 ps. The full outline has no such stage, which would change release 2.0's layout, and its hold stays +8.3 ps (``tdi`` to ``u_tap.ir_shift[3]``).

Release 4.0: power recovery
---------------------------

Release 4.0 keeps release 3.0's function, cycle counts, ``ID``, IDCODE, outlines, grades and footprints, and draws less standard-cell power in the busy window, because the chip places four copies of the block. The memories' power is the locked estimate for each instance, so the recovery is in the standard cells: ``power_mw`` less ``macro_power_mw`` must fall by at least 10% in each configuration. Each sign-off configuration holds that bound as a goal.

============================  ==============  ==============  ==============
configuration                 release 3.0     bound           release 4.0
============================  ==============  ==============  ==============
``vrd`` (full, 900 MHz)       16.633 mW       14.97 mW        13.206 mW
``vrd_1ghz`` (full, 1 GHz)    18.444 mW       16.60 mW        14.639 mW
``vrd_compact`` (900 MHz)     16.616 mW       14.95 mW        12.632 mW
============================  ==============  ==============  ==============

The release 3.0 figures come from run 23, sign-off's power check on release 3.0's layouts rebuilt from the head, and equal run 22's. The release 4.0 figures come from run 27, the release run. Its full outline is run 25's layout. The derivative's is run 26's, which holds the survivor memories at release 3.0's places: run 25's derivative had engine 1's memory 1.92 um north of it and failed its footprint check.

Where the power went
~~~~~~~~~~~~~~~~~~~~

In release 3.0 the flip-flops took 7.8 of the 16.6 mW at 900 MHz, of it about 6.5 mW in their clock pins, and the clock tree 3.4 mW, while outside the ACS metrics fewer than one flip-flop in twenty took a new value in a cycle. Every unit's clock gate is open for the whole busy window, so a bank that loads once in 20 or 128 steps was clocked on every step. The engines took 85% of the figure: the traceback 5.7 mW, the ACS arrays 4.9 mW and the rest of the engines 3.5 mW (run 23).

Clock gates of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 4.0 gates the banks that hold their value in most busy cycles. Each gate is a ``vrd_clock_gate`` whose enable is the bank's own load enable, with ``scan_en`` as its test enable like every unit's gate, and it sits on the clock that fed the bank before (the unit's gated clock, or the free core clock in the decoded-bit store). Where the bank's old load condition equalled the gate's enable, the enable logic went with it. 28 gates join release 3.0's 21:

===========================================  ==========================================  ============================  =====
gate (per engine where named so)             bank                                        enable                        flops
===========================================  ==========================================  ============================  =====
engine ``u_segment_gate``                    segment limits, frame length and flags      ``start``                     54
engine ``u_step_limit_gate``                 first, end and last step                    ``setup | dividing``          51
engine ``u_sym_buffer_gate``                 three soft words                            ``sym_pop | sym_valid``       360
engine ``u_mask_buffer_gate``                two mask words                              ``mask_pop | mask_valid``     256
traceback ``g_pointer[k].u_pointer_gate``    trace-forward pointer set k                 ``decision_valid`` and set    384
                                                                                         k's phase
traceback ``u_search_min4_gate``             first search level                          ``launch``                    208
traceback ``u_search_min16_gate``            second search level                         ``search_valid[1]``           60
traceback ``u_job_state_gate``               start state queue                           ``job_push``                  24
traceback ``u_word_quarters_gate``           quarter words                               ``start``, or a block's last  96
                                                                                         bit
traceback ``u_dec_data_gate``                decoded word                                ``deposit``                   128
``u_dec_store.u_rd_data_gate``               read data                                   a read two cycles on          128
``u_mask_store.u_rd_data_gate``              read data                                   a read two cycles on          128
``u_pass_ctrl.u_launch_gate``                frame and segment registers                 ``rst | launch``              94
``u_pass_ctrl.u_queue_gate``                 output queue                                ``push``                      136
``u_sym_in.u_write_gate``                    write word, slot and address                ``beat_write``                130
``u_sym_in.u_counter_gate``                  frame and length-error counters             ``rst`` or a counted frame    65
===========================================  ==========================================  ============================  =====

The soft-symbol store keeps release 3.0's read register on the free clock, because its gate moved the read mux and global routing then overflowed in the bank channel (run 24). The ACS metrics, which take a new value in over a quarter of the cycles, and the pin flags, which load one bit a step by address, keep their clocks. No data gating or other logic was put on the paths from the ACS metrics into the first search level, which bind the 1 GHz grade. Their capture registers lost their enable logic to the ``launch`` gate, and the routed 1 GHz layout keeps the +25 ps floor with +26.0 ps.

Each changed module is proved equal to release 3.0's with every new gate taken as its enable (``make gate-equivalence``), and the proof fails on a wrong enable. The clock-gate testbench lists all 49 gates, checks that each is closed while the core is idle, and that each new gate pulses less often than the clock it gates while the engines run.

Layout
~~~~~~

The layouts keep both outlines, their pins, bumps, straps and macros. Three layout settings changed with the netlist:

- Hold is repaired to the 10 ps floor plus the loss that each class of path showed between the repair and sign-off (run 23): 13 ps on the estimates for paths between registers, whose loss was up to 2.6 ps, and 12 ps on extracted wires in a routed stage, now on both outlines, for port paths (6.8 ps lost from the estimates) and any other path that extraction took under the floor. The routed stage pads only the ends under its margin, where release 3.0's stage also padded 364 scan shift paths that met it.
- Before its hold repair the routed stage moves a logic cell up one threshold where every path through it keeps 50 ps at the slow corner and the 1 GHz layout grade. The repair of the layout grade otherwise leaves SLVT and LVT cells off the critical paths, which raised leakage from 0.326 to 0.369 mW in the first trial.
- The RS decoder's placement area starts 4 um (full) or 8 um (compact) above the stores, which leaves a band for the nets round the mask store's north end. The derivative's RS area is placed at a density of 0.78 to make room for it.

Three settings of the derivative alone came with holding its survivor memories at release 3.0's lower edges, 16.176 and 179.520 um (run 26):

- ``VRD_SURVIVOR_Y`` holds them there, as ``flow/config.mk`` holds the full outline's at release 1.0's. Before, each stood at the middle of its engine's area, which the smaller netlist moved.
- Global routing runs a second time over every net once the repairs on the global routes are done, and detailed routing takes that route. With the memories moved, an incremental route after the hold repair left one overflowing gcell inside the bank channel, and the second route left none there. The overflow gate judges the first route and the second.
- One more M5 pair stands over the first sites of the rows that begin at the east bank column. The regular pitch left those rows' rails 4.5 um without a via to VSS, and the worst VSS drop lay there. With the pair the derivative's drop is 1.7797% on VDD and 1.4898% on VSS, against release 3.0's 1.8281% and 1.6195%.

The netlist's utilization is reported against each fixed outline with an upper bound of 55% (full) and 66% (compact). The 54% and 65% above are the figures of the netlists that fixed each outline. Release 4.0's netlist gives 53.03% and 63.78%.

Changes in release 1.1
----------------------

Release 1.1 was a metal-only change of release 1.0, made on the spare cells of release 1.0's routed layout, so that the chip kept its base masks. It changed three things that you can see, and the sections above give release 1.1's behaviour:

=========================  ====================================  ====================================
item                       release 1.0                           release 1.1
=========================  ====================================  ====================================
``IRQ_STATUS.FRAME_DONE``  set for every frame sent              set for a frame sent with every
                                                                 codeword corrected
``ID``                     ``56524401``                          ``56524402``
IDCODE                     ``1A5D0001`` (version field 1)        ``2A5D0001`` (version field 2)
=========================  ====================================  ====================================

A frame sent with a codeword not corrected sets ``FRAME_FAILED`` in both releases, and from release 1.1 on it sets that bit alone. ``FRAMES_OUT``, ``FRAMES_FAILED``, ``LAST_STATUS`` and the status beat are the same in both, and so are the clearing of ``IRQ_STATUS``, the rule that raises ``irq`` from its enabled bits and the effect of every reset. Note that with ``FRAME_DONE`` as the only enabled bit, a failed frame no longer raises ``irq``. The chip's firmware counts good frames on ``FRAME_DONE``, which is why the bit now leaves out failed frames. ``ID`` and IDCODE tell the two releases apart for software and for the tester.

The ``FRAME_DONE`` condition reads toggles launched by ``core_clk`` and is captured by ``ctrl_clk``. Because the ctrl edges fall on every other core edge, it is timed as a core-to-ctrl path of one core period less the inter-clock uncertainty, 1,111 - 63 = 1,048 ps at 900 MHz and 937 ps in the 1 GHz grade, and not as a ctrl path. The ``ID`` read data lies in the ctrl domain and the IDCODE capture on TCK (20 ns).

Release 1.1 was built from a patch of release 1.0's RTL and testbench, applied to a copy of the tree, and its netlist change was made on release 1.0's routed database with nine spare cells of group 7, next to the registers and the TAP. No cell was added, removed, moved or resized. That patch is now part of the RTL and the testbench. The top-level bench's ``events`` run checks the new events and both identification values, and it replaces the ``lenerr`` run among the twelve runs of the sign-off bench, running the length-error sequence first. Releases 1.0 and 1.1 are rebuilt from their own commits.
