# Veery-VRD

Veery-VRD is the Reed-Solomon-aided Viterbi redecoder of one downlink channel of a CCSDS satellite gateway. It takes the soft symbol pairs of a concatenated-code frame over AXI4-Stream, decodes the rate-1/2, K = 7 convolutional code with three Viterbi engines in parallel, derandomizes and decodes the interleaved RS(255,223) codewords, and decodes the frame again with every bit of the corrected codewords pinned, up to four passes, before it sends the transfer frame and a status beat. It is one flat ASAP7 block at 900 MHz with about 90,000 standard cells and nine SRAM macros, with full scan, March C- memory BIST and an IEEE 1149.1 TAP.

![Placement after global placement: symbol banks on the west, engines in the middle, the two stores on the south-east, keep-out in the north-east](runs/images/r01_placement.png)

The design is **not signed off**. The layout flow reaches a routed database and GDS with no router violation (run 04), and on such a layout sign-off's slack, electrical, clocks, routing, placement, macros and grid checks pass in every mode and corner (run 06), but the whole sign-off run has not been made: that, the scan and BIST simulations on the routed netlist, coverage and the RTL freeze are the next stage.

## Targets and results

Figures come from commit e4e05fc (CI steps, run 03) and from the layout run 04 on the working tree of d5e5480, as the last column says; the bench figures are unchanged at 4197d20. Records are in `runs/`.

| target (specification) | result | source |
|---|---|---|
| core clock 900 MHz at SS with OCV, setup uncertainty 33 ps | placed WNS +16.9 ps in func, +14.2 ps in capture, TNS 0 (ideal clocks) | CI placement gate |
| ctrl 450 MHz, TCK 50 MHz, hold uncertainty 8 ps, port budgets | constraints pass the early sign-off check in all four modes | `signoff --early` in CI |
| modes func, shift, capture, mbist all close | sign-off slack check passes in all four modes at SS, TT and FF: setup +27.4 ps (SS), hold +6.2 ps (FF); the whole run not made | run 06 |
| one pass over a depth-5 frame about 5,500 cycles | `pass_cycles` 4,483 (goal 5,500) | bench `test=workload` |
| four-pass frame leaves within 24,000 cycles of its last symbol | `frame_latency_cycles` 17,401 | bench `test=workload` |
| about 50,000 standard cells | 90,410 cells at three engines (1.8 times the estimate; locked limit 100,000) | run 01 |
| nine SRAM macros | 9 | synthesis |
| SLVT at most 25% of cells | SLVT 3.0% (3.2% after placement) | synthesis |
| outline 1.6:1, 54% starting utilization | core 168.5 x 269.5 um (1.599:1), 54.0% | floorplan check |
| core-to-ctrl clock offset within the 30 ps that the constraints allow | 16.8 ps SS, 13.7 ps TT, 12.5 ps FF | run 04 |
| north-east keep-out, 20% x 25%, no cells, no M1-M7 | no cell, routing blockage M1-M7 | floorplan check |
| symbol input west, decoded output east, AXI4-Lite and TAP south | as required (`doc/pin_order.rst`) | floorplan check |
| signals on M1-M7, M8 and M9 power only | routed on M2-M7, M8/M9 power straps only, 0 router violations | run 04 |
| static IR drop 2.4% at the all-engines-busy power | flow estimate 1.30% VDD, 1.81% VSS with default activity; sign-off's figure not run | run 03 |
| 16 scan chains balanced within one flop, lockup latches between clocks | 16 chains of 1,073 to 1,074 flops; two lockup latches on the chain that crosses core, ctrl and TCK | floorplan check |
| March C- BIST on every macro through the TAP | passes in RTL simulation and flags faulted macros; on the netlist the first run after power-up reads unknown pass bits (miss) | bench `test=bist`, `test=bist_fault`, `make bist-sim` |
| scan flush of every chain and one capture on the netlist | pass on the placed and routed netlists | `make scan-sim` |
| no control output unknown after reset, TCK stopped during `trst_n` | passes | `make xcheck` |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`) and integration notes (`doc/integration.rst`); the reference model and its cases; the full RTL at three engines; the testbench (twelve runs); the constraints of the four modes; synthesis, equivalence of the placed netlist with the RTL, and the flow through global placement with scan chains.

Open (sign-off's own checks stand in `tb/pending` and `signoff/pending` once a whole run has shown their figures; both are empty today):

- The whole sign-off run in every mode at SS, TT and FF, on the routed database: not made yet.
- The netlist simulations (`make scan-sim`, `make bist-sim`): on the placed and on the routed netlist of run 04, the flush of every chain and one capture pass (every unloaded bit as predicted, none unknown), but the first BIST run after power-up reads every pass bit as unknown, because the collar's registers have no reset and synthesis dropped the guard that ignores their stale values (a second run passes, and flags the faulted macro). This is a listed miss that needs an RTL change.
- Coverage to 90% of lines and branches, and the RTL freeze with the fixed outline.
- The cell count is 1.8 times the plan's estimate (run 01), and the RS decoder does not fit the channel between the east stores that the plan gave it (run 02).
- Setup margin is thin: +27.4 ps at SS in sign-off (run 06).
- The flow's final step deletes the routing obstructions, so the final DEF does not record the keep-out's M1-M7 blockage (nothing is routed there).

## Building

You need the installed tools named in `tools/README.rst` and the sign-off command `signoff`, which is the project's sign-off: only SIGNOFF PASS is signed off.

| command | does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks, the reset check, the flow through global placement, the equivalence check, the early sign-off check and the floorplan check |
| `make bench` | the testbench's runs in Verilator |
| `make model` | the model's self-test, then the test cases in `tests/cases/` |
| `make synth`, `make place` | synthesis, and the layout through global placement |

`build/` holds every result. Make it a link to a folder outside the work tree, or let make create it.
