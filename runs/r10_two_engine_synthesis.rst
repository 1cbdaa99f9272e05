Run 10: first synthesis at two engines and the outline
======================================================

``NUM_ENGINES`` is 2 from commit 9c1d0e3, which reopens the RTL freeze with its reason: the requirements take the engine count from the trial synthesis, within 2 to 4, as the count nearest the estimate of about 50,000 cells, and they scale the Viterbi share of the pass and latency goals with 3/E. The RTL freeze is declared again at 9c1d0e3. Synthesis ran with ``make synth THREADS=8`` (SS corner, LVT, RVT and SLVT, 1,111 ps) on the same RTL as run 07 apart from the package.

Cells by unit
-------------

==========================  ==================  ==================
unit                        three engines       two engines
                            (run 07, ad5362a)   (9c1d0e3)
==========================  ==================  ==================
each engine                 19,100              19,171
RS decoder                  18,444              18,907
soft-symbol store           3,685               3,658
output stage                3,307               3,060
top level                   1,498               1,294
input stage                 1,286               1,278
decoded-bit store           1,335               1,212
mask store                  1,113               1,139
pass controller             738                 664
pin builder                 691                 679
registers                   388                 390
TAP                         222                 221
BIST sequencer              180                 180
synchronizers               13                  13
standard cells              90,200              71,037
macros                      9                   8
SLVT                        3.3%                3.7%
==========================  ==================  ==================

The count is 1.4 times the requirements' estimate with nothing cut or added, and the plan's size is about 70,000 cells and eight macros. Units outside the engines differ by a few percent between the two netlists because synthesis optimizes the whole block at once.

The synthesis estimate misses the clock by 25 ps on a path from the ACS metrics into the first stage of the traceback's best-state search (``g_engine[1].u_engine/u_acs/metric[99]`` to ``u_traceback/search_min4_metric[31]``), the same kind of path as in run 01. The placed layouts of run 11 meet it.

Outline
-------

The floorplan hook sizes the outline from the synthesized netlist with every flop counted as its scan twin, plus the scan enable tree and scan-out buffers, at 54% utilization of the core less the keep-out and 1.6:1 (``make place`` with the fixed outline left empty):

=====================================  =====================
scan flops                             13,731
standard-cell area                     11,222.5 um2
macro area                             8,988.7 um2
core                                   156.924 x 251.100 um
keep-out in the core                   31.428 x 62.910 um
die                                    161.244 x 255.420 um (41,185 um2)
utilization of the outline             54.0%
=====================================  =====================

This outline is fixed in ``flow/config.mk``. The three-engine die was 173.232 x 274.590 um (47,568 um2). The outline is not in the locked limits file, which cannot be changed here, so the die-area goal stays to be added there.
