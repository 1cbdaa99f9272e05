Run 13: three engines against two
=================================

The block signed off at three engines in run 07 and at two in run 12, each with the whole sign-off run over all four modes at SS, TT and FF. This record sets the two side by side. The RTL differs only in ``NUM_ENGINES`` (ad5362a against 9c1d0e3), and the layout scripts differ in the outline, the placement areas of run 11 and the bump array's offset.

=====================================  ==============================  ==============================
figure                                 three engines (run 07)          two engines (run 12)
=====================================  ==============================  ==============================
synthesized cells                      90,200                          71,037
placed cells                           102,181                         78,766
cell area after routing                15,072 um2                      11,925 um2
macros, macro area                     9, 9,270 um2                    8, 8,989 um2
core                                   168.912 x 270.270 um            156.924 x 251.100 um
die                                    173.232 x 274.590 um,           161.244 x 255.420 um,
                                       47,568 um2                      41,185 um2
utilization                            53.7%                           53.5%
SLVT share                             2.1%                            2.1%
wire length                            651.4 mm                        593.1 mm
global-route overflow after repair     3 tracks                        2 tracks
setup, func / capture / mbist at SS    +61.8 ps                        +44.3 ps
setup, shift at SS                     +757.4 ps                       +763.5 ps
hold at FF, every mode                 +12.4 ps                        +11.9 ps
hold at SS, every mode                 +38.4 ps                        +32.8 ps
ctrl minus core at SS / TT / FF        +16.5 / +14.9 / +14.3 ps        +8.9 / +9.2 / +9.4 ps
power in the busy window               63.1 mW                         52.5 mW
``macro_power_mw``                     39.1 mW                         36.1 mW
bumps (VDD and VSS)                    15 (8 and 7)                    18 (9 and 9)
static drop VDD / VSS, limit 2.4%      1.63% / 2.24%                   1.72% / 2.00%
``pass_cycles``                        4,483 (goal 5,500)              6,138 (goal 7,205)
``frame_latency_cycles``               17,401 (goal 24,000)            24,013 (goal 30,821)
scan chains                            16 of 1,077 to 1,078 flops      16 of 858 to 859 flops
coverage, lines and branches           99.7% and 99.26%                99.70% and 99.26% (run 09)
mutants caught, general and control    27 of 30, 16 of 20              29 of 30, 19 of 20 (run 09)
=====================================  ==============================  ==============================

Power and drop rest on the locked macro estimates and the memories' typical-only views in both runs, so they are estimates.

Removing an engine took 19,163 cells, one survivor memory and 6,383 um2 of die, 13% of the three-engine die. Power fell by 10.6 mW, of which 3 mW is the locked estimate of the survivor memory. The two-engine pass takes 37% more cycles than the three-engine one and leaves 15% of its goal unused, against 18% at three engines.

The worst setup path is the same kind in both runs, from an ACS metric of engine 0 into the traceback's best-state search, and is 17.5 ps tighter at two engines. Hold at FF is within 0.5 ps of the three-engine figure. The worst drop moved from VSS at 2.24% to VSS at 2.00% after the bump array was shifted in run 11, so the margin on the worse rail grew from 0.16 to 0.40 points. With the three-engine testbench moved to two engines (run 12), coverage read 99.58% and 99.13% and the mutant check caught 27 and 17. The tests of run 09 brought coverage back to the three-engine figures but one branch, and the mutant check to 29 and 19, in ``make signoff`` of 161f069.
