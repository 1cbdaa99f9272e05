Run 01: first synthesis and the engine count
============================================

The first synthesis of the complete RTL (``make synth``, SS corner, LVT base with RVT and SLVT allowed, 1,111 ps) gave 89,478 standard cells and nine macros with three engines. The specification plans about 50,000 cells and takes the engine count from this run, between 2 and 4.

=========  ===============  ========  ============================================
engines    standard cells   SLVT      note
=========  ===============  ========  ============================================
2          70,461           3.4%      8 macros
3          89,710           3.5%      9 macros, the planned count
4          108,615          3.8%      10 macros, over the locked limit of 100,000
=========  ===============  ========  ============================================

Per unit at three engines: each engine about 19,040 cells (ACS array 5,100, traceback 9,060, front end 4,700), the RS decoder 18,779, the soft-symbol store 3,632, the output stage 3,019, every other unit under 1,400.

Two engines come nearest 50,000, but the Viterbi share of a pass scales with 3/E. The bench measured 4,483 cycles for a first pass at three engines, of which about 3,600 are Viterbi, so two engines would take about 5,300 cycles of Viterbi alone and about 6,300 for the pass, over the goal of 5,500. ``NUM_ENGINES`` therefore stays at 3. The count is 1.8 times the plan's estimate and stays below the locked limit of 100,000. The largest parts are the traceback's two pointer sets (768 flip-flops and their multiplexers per engine, which the specification requires) and the RS decoder's key equation (6,700 cells). Nothing was cut or added to move the count.

The synthesis estimate missed the clock by 6 ps on a path from the ACS metrics into the first stage of the traceback's best-state search (``g_engine[2].u_engine/u_acs/metric[682]`` to ``u_traceback/search_min4_metric[166]``). That is within the estimate's error, and placement met timing (run 02).
