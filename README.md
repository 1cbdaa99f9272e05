# Veery-VRD

Veery-VRD is the Reed-Solomon-aided Viterbi redecoder of one downlink channel of a CCSDS satellite gateway. It takes the soft symbol pairs of a concatenated-code frame over AXI4-Stream, decodes the rate-1/2, K = 7 convolutional code with three Viterbi engines in parallel, derandomizes and decodes the interleaved RS(255,223) codewords, and decodes the frame again with every bit of the corrected codewords pinned, up to four passes, before it sends the transfer frame and a status beat. It is one flat ASAP7 block at 900 MHz with about 90,000 standard cells and nine SRAM macros, with full scan, March C- memory BIST and an IEEE 1149.1 TAP.

![Placement after global placement: symbol banks on the west, engines in the middle, the two stores on the south-east, keep-out in the north-east](runs/images/r01_placement.png)

The design is **not signed off**. It has reached global placement. Clock trees, routing, GDS and the whole sign-off run are the next stage.

## Targets and results

Figures come from commit e4e05fc, by the run named in the last column (records in `runs/`).

| target (specification) | result | source |
|---|---|---|
| core clock 900 MHz at SS with OCV, setup uncertainty 33 ps | placed WNS +16.9 ps in func, +14.2 ps in capture, TNS 0 (ideal clocks) | CI placement gate |
| ctrl 450 MHz, TCK 50 MHz, hold uncertainty 8 ps, port budgets | constraints pass the early sign-off check in all four modes | `signoff --early` in CI |
| modes func, shift, capture, mbist all close | not judged yet: needs the routed design | |
| one pass over a depth-5 frame about 5,500 cycles | `pass_cycles` 4,483 (goal 5,500) | bench `test=workload` |
| four-pass frame leaves within 24,000 cycles of its last symbol | `frame_latency_cycles` 17,401 | bench `test=workload` |
| about 50,000 standard cells | 90,410 cells at three engines (1.8 times the estimate; locked limit 100,000) | run 01 |
| nine SRAM macros | 9 | synthesis |
| SLVT at most 25% of cells | SLVT 3.0% (3.2% after placement) | synthesis |
| outline 1.6:1, 54% starting utilization | core 168.5 x 269.5 um (1.599:1), 54.0% | floorplan check |
| north-east keep-out, 20% x 25%, no cells, no M1-M7 | no cell, routing blockage M1-M7 | floorplan check |
| symbol input west, decoded output east, AXI4-Lite and TAP south | as required (`doc/pin_order.rst`) | floorplan check |
| signals on M1-M7, M8 and M9 power only | flow limited to M7; not routed yet | |
| static IR drop 2.4% at the all-engines-busy power | estimate only (run 02); not judged yet | |
| 16 scan chains balanced within one flop, lockup latches between clocks | 16 chains of 1,073 to 1,074 flops; two lockup latches on the chain that crosses core, ctrl and TCK | floorplan check |
| March C- BIST on every macro through the TAP | passes in RTL simulation, fails with a stuck cell; routed-netlist run not done yet | bench `test=bist`, `test=bist_fault` |
| no control output unknown after reset, TCK stopped during `trst_n` | passes | `make xcheck` |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`) and integration notes (`doc/integration.rst`); the reference model and its cases; the full RTL at three engines; the testbench (eleven runs); the constraints of the four modes; synthesis, equivalence of the placed netlist with the RTL, and the flow through global placement with scan chains.

Open, in `tb/pending` and `signoff/pending` where sign-off judges them:

- `vrd:mutants` (tb/pending): the mutant check's general draw caught 24 of 30 (85% needed); the survivors get better tests.

- Clock trees, routing, GDS and the whole sign-off run in every mode, the scan and BIST simulations on the routed netlist, coverage and RTL freeze.
- The cell count is 1.8 times the plan's estimate (run 01).
- The RS decoder does not fit the channel between the east stores that the plan gave it (run 02).

## Building

You need the installed tools named in `tools/README.rst` and the sign-off command `signoff`, which is the project's sign-off: only SIGNOFF PASS is signed off.

| command | does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks, the reset check, the flow through global placement, the equivalence check, the early sign-off check and the floorplan check |
| `make bench` | the testbench's runs in Verilator |
| `make model` | the model's self-test, then the test cases in `tests/cases/` |
| `make synth`, `make place` | synthesis, and the layout through global placement |

`build/` holds every result. Make it a link to a folder outside the work tree, or let make create it.
