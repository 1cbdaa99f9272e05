# Veery-VRD

Veery-VRD is the Reed-Solomon-aided Viterbi redecoder of one downlink channel of a CCSDS satellite gateway. It takes the soft symbol pairs of a concatenated-code frame over AXI4-Stream, decodes the rate-1/2, K = 7 convolutional code with two Viterbi engines in parallel, derandomizes and decodes the interleaved RS(255,223) codewords, and decodes the frame again with every bit of the corrected codewords pinned, up to four passes, before it sends the transfer frame and a status beat. It is one flat ASAP7 block at 900 MHz with about 71,000 standard cells and eight SRAM macros, with full scan, March C- memory BIST and an IEEE 1149.1 TAP.

![Routed layout: symbol banks on the west, engine 0 in the south-west, engine 1 on the north edge, the RS decoder above the stores in the south-east, keep-out in the north-east](runs/images/r11_routed.png)

The engine count is two, set from the first synthesis as the count nearest the requirements' estimate of about 50,000 cells (70,461 cells at two engines, 89,478 at three, 108,615 at four). The requirements give the pass and latency goals at three engines and scale their Viterbi share with 3/E, so at two engines the goals are 7,205 and 30,821 cycles. The planned size is about 70,000 cells and eight macros, with nothing cut or added to move the count.

The block gives **SIGNOFF PASS** at two engines in run 12 (`runs/r12_two_engine_signoff.rst`): every check of the sign-off command in all four modes at SS, TT and FF, on the layout that `make layout` builds at commit 8a34ae5 from the RTL of 9c1d0e3, with the testbench of b8fd503. `make signoff` then ran as one command from a clean checkout of 161f069, with an empty build folder and the testbench of run 09: SIGNOFF PASS with 29 checks passed, the record check among them (all 19 figures within 2% of `runs/signoff.csv`), and all seven steps passed. The figures below come from those two runs, which share the layout. Commits after 161f069 change only documents. Run 13 compares the block with the three-engine sign-off of run 07.

RTL freeze: commit **9c1d0e3**, which set `NUM_ENGINES` to 2 and reopened the freeze of ad5362a with its reason. Every later RTL change needs a reason from a report, a review or a failing test, written in its commit. The outline is fixed at the freeze: core 156.924 x 251.100 um, die 161.244 x 255.420 um (41,185 um2), derived from the scan-inserted netlist at 54% utilization and 1.6:1 (`flow/config.mk`, run 10).

## Targets and results

Figures are sign-off's, from run 12 and the `make signoff` run of 161f069 (the same figures, but for the testbench's coverage and mutants, which come from the later run), unless the last column names another source.

| target (specification) | result | source |
|---|---|---|
| core clock 900 MHz at SS with 5% OCV, setup uncertainty 33 ps | worst setup slack +44.3 ps at SS in func, capture and mbist, TNS 0 | sign-off slack |
| hold at FF, uncertainty 8 ps | worst hold slack +11.9 ps at FF in every mode, TNS 0 | sign-off slack |
| ctrl 450 MHz, TCK 50 MHz, scan shift 100 MHz; all four modes close | 84 of 84 slack items pass (shift setup +763.5 ps at SS) | sign-off slack |
| port budgets: symbol 445 ps, decoded output 500 ps, AXI4-Lite 1,220 ps | met, port register skew 9.0 ps (core, SS) | sign-off sdc, slack, clocks |
| one pass over a depth-5 frame within 7,205 cycles at two engines | `pass_cycles` 6,138 | sign-off goals |
| four-pass frame leaves within 30,821 cycles of its last symbol at two engines | `frame_latency_cycles` 24,013 | sign-off goals |
| about 50,000 standard cells (the plan: about 70,000 at two engines) | 71,037 synthesized cells (1.4 times the estimate); 78,766 placed | sign-off size, placement |
| SRAM macros (eight at two engines) | 8 | sign-off macros |
| SLVT at most 25% of cells | 2.1% of the routed cells | `make final-check` |
| outline 1.6:1, 54% starting utilization | core 156.924 x 251.100 um (1.600:1), 53.5% | `make final-check`, sign-off placement |
| north-east keep-out, 20% x 25%, no cells, no routing through M7 | no cell, placement blockage and M1-M7 routing blockage in the final DEF | `make final-check` |
| symbol input west, decoded output east, AXI4-Lite and TAP south | as required (`doc/pin_order.rst`) | `make final-check` |
| signals on M1-M7, M8 and M9 power only | signals on M2-M7, 0 nets above M7, 0 router violations, DRC and LVS pass | sign-off routing, drc, lvs |
| static IR drop 3% per rail at 1.25 times the busy power (2.4% at the busy power), macro power as estimates | VDD 1.72%, VSS 2.00% from 9 bumps of each rail (estimates: macros at the locked 5 and 3 mW) | sign-off ir |
| power over the window in which every engine runs | 52.5 mW, `macro_power_mw` 36.1 mW (estimates) | sign-off power |
| core-to-ctrl clock offset within the 30 ps the constraints allow | ctrl minus core +8.9 ps SS, +9.2 ps TT, +9.4 ps FF | `make skew-report` |
| 16 scan chains balanced within one flop, lockup latches between clocks | chains of 858 to 859 flops; three lockup latches on the chain that crosses core, ctrl and TCK | `make final-check` |
| scan shift through every chain on the routed netlist | flush of all 16 chains and one capture pass (1,577 registers changed), every bit as predicted, none unknown | `make scan-sim` |
| March C- BIST on every macro through the TAP, on the routed netlist | all eight pass bits from power-up on clean models; one stuck cell fails its macro alone | `make bist-sim` |
| no control output unknown after reset, TCK stopped during `trst_n` | passes | `make xcheck` |
| testbench on RTL and netlists, coverage, mutants | every run passes on RTL, synthesized and final netlists; 99.70% lines, 99.26% branches; mutants 29/30 and 19/20 (`make signoff` of 161f069) | sign-off bench, gatesim, coverage, mutants |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`, with the rows of the review of the change to two engines) and integration notes (`doc/integration.rst`); the reference model and its cases at two engines; the RTL, frozen at 9c1d0e3; the testbench; the constraints of the four modes; synthesis, scan, floorplan, power grid, placement, clock trees, routing and GDS from committed scripts; the whole sign-off run at two engines (SIGNOFF PASS) with the project's own checks; the hand-off views (`make handoff`). `tb/pending` is empty and `signoff/pending` does not exist, since no check is open.

Open and known weaknesses:

- The cell count is 1.4 times the requirements' estimate at two engines (run 10), and the RS decoder does not fit the channel between the east stores, so it stands above the mask store (run 11).
- Margins are thin: setup +44.3 ps at SS, hold +11.9 ps at FF, VSS drop 2.00% of 2.4%. Power and IR rest on the locked macro estimates and the memories' typical-only timing views.
- The outline is not among the locked limits. The requirements add it there at the freeze as a die-area goal, and that file cannot be changed here.
- Coverage at two engines is 99.70% of lines and 99.26% of branches (802 of 808), one branch fewer covered than the 803 of 809 of run 07, with the same six points open. Coverage leaves out unreachable code with written reasons (`signoff/vrd.toml`), among it the RS controller's grant-wait paths and write-back state, which never run because RS starts only after every engine has finished.
- Mutant survivors with no test are listed in run 09 with their reasons: at the default seed the pin builder granted while engines request (an order that cannot occur) and engine 1's second mask request a cycle late; at other seeds two best-state search faults and the pin builder's byte count not reloaded, which need frames that the bench does not have. The clock-gate watch runs on the RTL only, as an extra bench, so it does not count at a release.
- The architecture page still says that `trst_n` is released through a TCK synchronizer; the specification and RTL follow the second review (direct release with TMS held at 1), and sign-off takes that crossing on its written reason.
- The bump array must stand 25 um north of the die's centre, with the pads of its south and north rows reaching 5.3 um beyond the die (`doc/integration.rst`).
- The hand-off database is in the router's format, which OpenROAD 26Q2 does not read, so other tools take the hand-off DEF. The hand-off SDCs read in sta give a few ps less setup slack at SS than sign-off, and the cause was not traced. The timing models of func, capture and mbist leave out the bounds between `tck` and `core_clk` (`doc/integration.rst`).
- The ECO stage and an ECO's own sign-off configuration have not been needed and do not exist.

## Building

You need the installed tools named in `tools/README.rst` and the sign-off command `signoff`, which is the project's sign-off: only SIGNOFF PASS is signed off.

| command | does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the reset check, the flow through global placement, the equivalence check, the early sign-off check and the floorplan check |
| `make signoff` | the layout from the committed scripts, the whole sign-off run, the reset check, the scan and BIST simulations and the floorplan check on the routed layout, the skew report and the hand-off views; it names every failed step (about an hour at `SIGNOFF_JOBS=10`, about 20 GB) |
| `make layout` | synthesis, then the layout flow to the routed database, DEF, GDS and netlist in `build/flow/` (about five minutes) |
| `make handoff` | the routed database and DEF, GDS, LEF with supply pins, netlist, SPEF at SS, TT and FF, a timing model for each mode at each corner, each mode's SDC with every value resolved and the scan chain files in `build/handoff/`, with the SDCs' slack against sign-off's |
| `make scan-sim`, `make bist-sim`, `make xcheck` | the scan and BIST simulations on the routed netlist, and the four-state reset check |
| `make bench` | the testbench's runs in Verilator |
| `make model` | the model's self-test, then the test cases in `tests/cases/` |
| `make synth`, `make place` | synthesis, and the layout through global placement |
| `make unit-maps` | the placed and the routed layout drawn with each unit in its own colour, with each unit's cells, area and extent |

`build/` holds every result. Make it a link to a folder outside the work tree, or let make create it.
