Run 23: where release 3.0's standard-cell power goes
=====================================================

Release 4.0 must cut the standard-cell power in the busy window (``power_mw`` less ``macro_power_mw``) by at least 10% in each configuration. This run breaks release 3.0's figure down before any change. Both layouts were built from the head with the scripts of cceb8eb (release 3.0's layouts) by ``make layout`` (nothing to do: ``build/flow/final.def`` kept MD5 be1d71b611ef36e25e819c1e470bd703 and ``build/flow_compact/final.def`` c32de55812413206c682bcf4f5065373, the checksums of release 3.0), and sign-off's power check ran on each configuration by itself::

   signoff run signoff/vrd.toml --only power,ir -j 4 --out build/r23/vrd
   signoff run signoff/vrd_1ghz.toml --only power,ir -j 4 --out build/r23/vrd_1ghz
   signoff run signoff/vrd_compact.toml --only power,ir -j 4 --out build/r23/vrd_compact
   python3 scripts/power_breakdown.py --signoff build/r23/NAME --name NAME --out build/r23/NAME.breakdown.json --report build/r23/NAME.breakdown.txt

Each gave ``power_mw`` to the third decimal of run 22 (52.693, 58.551 and 52.667 mW). The script sums sign-off's ``power/instances.tsv`` by unit and by kind of cell. A cell without a unit in its name (clock-tree, repair and hold buffers) is shared among the units of the registers and macros that it drives, through other such cells. It reads each flip-flop's clock and output toggle rates from sign-off's activity of the workload, and splits a flip-flop's internal power into its clock pin's and its data's by a fit per cell type (internal = a x clock rate + b x output rate, 12,724 SDFHx1 cells of RVT on the full outline), so that split is an estimate. The script was seen to fail on ``tests/cases/power_breakdown_bad``, an instance table with a missing field.

Groups
------

Sign-off's own figures (mW):

==================  =======  ============  ===============
figure              ``vrd``  ``vrd_1ghz``  ``vrd_compact``
==================  =======  ============  ===============
``power_mw``        52.693   58.551        52.667
``macro_power_mw``  36.060   40.107        36.051
standard cells      16.633   18.444        16.616
internal            10.516   11.683        10.585
switching           5.852    6.502         5.737
leakage             0.326    0.326         0.344
clock               3.391    3.764         3.460
sequential          7.824    8.684         7.826
combinational       5.417    5.996         5.330
==================  =======  ============  ===============

The targets of release 4.0 are therefore at most 14.97, 16.60 and 14.95 mW (90% of these figures).

By kind of cell (mW):

==============  =======  ============  ===============
kind            ``vrd``  ``vrd_1ghz``  ``vrd_compact``
==============  =======  ============  ===============
clock tree      3.383    3.755         3.452
clock gates     0.008    0.009         0.008
flip-flops      7.824    8.684         7.826
hold buffers    0.082    0.091         0.094
repair buffers  0.791    0.877         0.740
scan buffers    0.019    0.019         0.019
other logic     4.524    5.008         4.477
==============  =======  ============  ===============

Of the flip-flops' 7.82 mW at 900 MHz, about 6.46 mW is their clock pins and 1.37 mW their data. All 535 clock-tree buffers are BUFx12. The 459 that drive the sink clusters take 2.95 mW (1.09 mW internal, 1.84 mW switching of the leaf nets) and the 76 trunk buffers 0.40 mW.

By unit
-------

On the full outline at 900 MHz (mW; the other configurations scale alike):

=================  ==========  ==========  ===========  ======  =====
unit               clock tree  flip-flops  other logic  repair  total
=================  ==========  ==========  ===========  ======  =====
traceback, both    1.267       3.055       1.235        0.152   5.738
ACS, both          0.557       2.072       1.863        0.425   4.928
engine rest, both  0.627       1.640       1.144        0.092   3.518
input stage        0.195       0.374       0.072        0.048   0.711
soft-symbol store  0.247       0.130       0.112        0.058   0.562
pass control       0.149       0.244       0.001        0.001   0.397
mask store         0.139       0.117       0.001        0.000   0.259
decoded-bit store  0.117       0.118       0.011        0.003   0.251
RS decoder         0.010       0.023       0.045        0.005   0.092
registers          0.049       0.034       0.001        0.000   0.084
=================  ==========  ==========  ===========  ======  =====

The engines take 85% of the standard-cell power. The RS decoder and the output stage are idle in the window, behind their gates.

Flip-flops that load a new value
--------------------------------

For each unit that runs in the window, the share of its flip-flops whose output changes in an average core cycle (the same at both grades to the third decimal), against the share that its clock reaches:

==================  =====  =======  ============
unit                flops  clocked  new value
==================  =====  =======  ============
traceback (each)    1,806  0.954    0.046, 0.039
ACS (each)          768    1.000    0.280, 0.282
engine rest (each)  905    1.000    0.045
input stage         384    1.000    0.105
pass control        282    1.000    0.000
mask store          286    0.469    0.000
decoded-bit store   286    0.469    0.000
soft-symbol store   736    0.174    0.009
registers           79     0.500    0.000
==================  =====  =======  ============

Outside the ACS metrics, fewer than one flip-flop in twenty takes a new value in a cycle, while the clock reaches nearly all of them. The banks that hold their value longest, with their clock-pin power in cycles that bring no new value (900 MHz, both engines together where a bank is per engine):

=====================================  =====  =========  ===================================  =======================
bank                                   flops  new value  load enable                          clock pin without value
=====================================  =====  =========  ===================================  =======================
traceback ``pointer`` (two sets)       1,536  0.07       a valid step in the set's 3 of 4     1.16 mW
ACS ``metric``                         1,408  0.26       every step                           0.86 mW
engine ``sym_buffer``                  720    0.025      a pop or a new word                  0.57 mW
engine ``mask_buffer``                 512    0.000      a pop or a new word                  0.42 mW
traceback ``pin_flag``, ``pin_value``  512    0.000      every step, one bit by address       0.42 mW
traceback ``search_min4_*``            416    0.013      ``launch``                           0.33 mW
stores' ``rd_data``                    376    0 to 0.05  a read, two cycles after its grant   0.30 mW
traceback ``dec_data``                 256    0.004      ``deposit``                          0.22 mW
traceback ``word_quarters``            192    0.008      a block's last bit                   0.15 mW
pass control ``queue``                 136    0.000      ``push``                             0.11 mW
input stage ``wr_data``, counters      184    0.05       a word write, a counted frame        0.14 mW
=====================================  =====  =========  ===================================  =======================

Hold buffers
------------

The derivative's routed hold stage (release 3.0's ``tools/routed_hold.tcl``) found 32 endpoints under its 15 ps margin on extracted wires, yet added 1,929 hold buffers and resized 543 cells, and ended with the worst hold at +17.7 ps. Its log gives the reason: the repair pads by default the ends that meet the margin narrowly as well as those that miss it, and aims past the margin. ``make -f tools/pnr.mk hold-classes`` counted the endpoints on the stage's input database, ``5_2_route_unrepaired.odb``, at FF on extracted wires::

   Hold classes (extracted): port worst 5.8 ps, under 10 ps: 2, under 11 ps: 3, under 13 ps: 6, under 15 ps: 9, under 17 ps: 14
   Hold classes (extracted): shift worst 12.7 ps, under 10 ps: 0, under 11 ps: 0, under 13 ps: 1, under 15 ps: 26, under 17 ps: 364
   Hold classes (extracted): internal worst none ps, under 10 ps: 0, ...

So 35 endpoints missed 15 ps, but 378 lay under the +17.7 ps that the repair reached, 364 of them scan shift paths, and each took several FF hold buffers of 3 to 5 ps. Of the derivative's 4,387 hold buffers, 3,614 serve scan shift paths, 695 internal and 78 port paths. On the full outline, which has no routed stage, the same count on its global routes (the estimates that the repair saw) and on its extracted routed wires gives each class's loss::

   Hold classes (estimated): port worst 15.1 ps ... shift worst 14.9 ps ... internal worst none
   Hold classes (extracted): port worst 8.0 ps ... shift worst 13.2 ps ... internal worst 19.8 ps

Sign-off read +8.3 ps on ``tdi`` and +12.3 ps on the worst scan shift path. Port paths therefore lose 6.8 ps from the estimates to sign-off, scan shift paths 2.6 ps, and internal paths stay above 19 ps. The routed stage lost 0.7 ps to sign-off on the derivative. The full outline's 1,817 hold buffers serve 112 port, 1,272 scan shift and 433 internal paths. All hold buffers together take 0.08 to 0.09 mW, so they matter for area (162 um2 for the 1,929) and leakage (0.018 mW), not for power.

Levers, ranked
--------------

==  ==========================================  ==================  ======================================================================
#   lever                                       estimate (900 MHz)  figure it rests on
==  ==========================================  ==================  ======================================================================
1   clock gates on banks that hold their value  2.6 to 3.3 mW       the banks' clock-pin power in cycles without a new value (a quarter
                                                                    of it for ``pointer``), more where their cluster drivers stop too
2   smaller drivers for the sink clusters       up to 0.5 mW        the cluster drivers' 1.09 mW of internal power as BUFx12
3   hold repair per path class                  under 0.05 mW       0.09 mW in all hold buffers, 1,929 buffers and 162 um2 on the derivative
4   downsizing where slack allows               under 0.3 mW        repair buffers' 0.79 mW, most on the ACS paths that bind 1 GHz
5   data gating of unused logic                 not taken           ACS and best-state logic's 1.86 mW, on the paths that bind 1 GHz
==  ==========================================  ==================  ======================================================================

Leakage is 2% of the figure and stays as it is. ``pin_flag`` and ``pin_value`` load one bit a step by the step's address, so a gate would need a new decode of that address, and they keep their clock. The ACS metrics take a new value in over a quarter of the cycles, and each step needs them, so they keep theirs too.

Not run in this run: slack, hold and every other sign-off check, since the layouts were release 3.0's own.
