# Veery-VRD

Veery-VRD is the Reed-Solomon-aided Viterbi redecoder of one downlink channel of a CCSDS satellite gateway. It takes the soft symbol pairs of a concatenated-code frame over AXI4-Stream, decodes the rate-1/2, K = 7 convolutional code with two Viterbi engines in parallel, derandomizes and decodes the interleaved RS(255,223) codewords, and decodes the frame again with every bit of the corrected codewords pinned, up to four passes, before it sends the transfer frame and a status beat. It is one flat ASAP7 block at 900 MHz with about 71,000 standard cells and eight SRAM macros, with full scan, March C- memory BIST, an IEEE 1149.1 TAP and 33 groups of spare cells for metal-only fixes.

![Routed layout of release 1.0: symbol banks on the west, engine 0 in the south-west, engine 1 on the north edge, the RS decoder above the stores in the south-east, keep-out in the north-east](runs/images/r14_routed.png)

The engine count is two, set from the first synthesis as the count nearest the requirements' estimate of about 50,000 cells (70,461 cells at two engines, 89,478 at three, 108,615 at four). The requirements give the pass and latency goals at three engines and scale their Viterbi share with 3/E, so at two engines the goals are 7,205 and 30,821 cycles. The planned size is about 70,000 cells and eight macros, with nothing cut or added to move the count.

**Release 1.0** is tagged `v1.0` on commit **6e08d14**, which adds the release notes (`doc/release.rst`). Its release run, `make release SIGNOFF_JOBS=10` from a clean checkout of **a654473** with an empty build folder, rebuilt synthesis and the layout from the committed files and gave **SIGNOFF PASS** under the release bars, with the die-area goal and the record judged, and all seven of the project's steps passed (`doc/release.rst`). The figures below come from that run unless a row names another source. Commits after a654473 change only documents. Run 15 (`runs/r15_release.rst`) holds the run's report lines. Run 14 (`runs/r14_spare_cells.rst`) signed off the same layout with the record and gives what the spare cells cost against run 12, and run 13 compares the block with the three-engine sign-off of run 07.

RTL freeze: commit **9c1d0e3**, which set `NUM_ENGINES` to 2 and reopened the freeze of ad5362a with its reason. Every later RTL change needs a reason from a report, a review or a failing test, written in its commit, and none has been made. The outline is fixed at the freeze: core 156.924 x 251.100 um, die 161.244 x 255.420 um (41,185 um2), derived from the scan-inserted netlist at 54% utilization and 1.6:1 (`flow/config.mk`, run 10), and the locked limits hold it as a die-area goal.

## Targets and results

Figures are from the release run of a654473 (sign-off's check named in the last column, or the project's step), unless the last column names a run.

| target (specification) | result | source |
|---|---|---|
| core clock 900 MHz at SS with 5% OCV, setup uncertainty 33 ps | worst setup slack +29.3 ps at SS in func, capture and mbist, TNS 0 | release run, sign-off slack |
| hold at FF, uncertainty 8 ps | worst hold slack +12.0 ps at FF in every mode, TNS 0 | release run, sign-off slack |
| ctrl 450 MHz, TCK 50 MHz, scan shift 100 MHz; all four modes close | 84 of 84 slack items pass (shift setup +768.1 ps at SS) | release run, sign-off slack |
| port budgets: symbol 445 ps, decoded output 500 ps, AXI4-Lite 1,220 ps | met, with the registers at each interface within sign-off's skew bound (worst 45.8 ps, on `tck`) | release run, sign-off sdc, slack, clocks |
| one pass over a depth-5 frame within 7,205 cycles at two engines | `pass_cycles` 6,138 | release run, sign-off goals |
| four-pass frame leaves within 30,821 cycles of its last symbol at two engines | `frame_latency_cycles` 24,013 | release run, sign-off goals |
| die area at most 41,185 um2 (the outline frozen at RTL freeze) | 41,185 um2 (161.244 x 255.420 um) | release run, sign-off goals |
| about 50,000 standard cells (the plan: about 70,000 at two engines) | 71,037 synthesized cells (1.4 times the estimate); 79,222 placed, 660 of them spare | release run, sign-off size, placement |
| SRAM macros (eight at two engines) | 8 | release run, sign-off macros |
| SLVT at most 25% of cells | 0.9% of the routed cells (692 of 79,222) | release run, `make final-check` |
| outline 1.6:1, 54% starting utilization | core 156.924 x 251.100 um (1.600:1), 53.5% | release run, `make final-check`, sign-off placement |
| north-east keep-out, 20% x 25%, no cells, no routing through M7 | no cell, placement blockage and M1-M7 routing blockage in the final DEF | release run, `make final-check` |
| symbol input west, decoded output east, AXI4-Lite and TAP south | as required (`doc/pin_order.rst`) | release run, `make final-check` |
| signals on M1-M7, M8 and M9 power only | signals on M2-M7, 0 nets above M7, 0 router violations, DRC and LVS pass | release run, sign-off routing, drc, lvs |
| static IR drop 3% per rail at 1.25 times the busy power (2.4% at the busy power), macro power as estimates | VDD 1.71%, VSS 2.00% from 9 bumps of each rail (estimates: macros at the locked 5 and 3 mW) | release run, sign-off ir |
| power over the window in which every engine runs | 52.3 mW, `macro_power_mw` 36.1 mW (estimates) | release run, sign-off power |
| core-to-ctrl clock offset within the 30 ps the constraints allow | ctrl minus core +7.0 ps SS, +7.0 ps TT, +7.3 ps FF | release run, `make skew-report` |
| 16 scan chains balanced within one flop, lockup latches between clocks | chains of 858 to 859 flops; three lockup latches on the chain that crosses core, ctrl and TCK | release run, `make final-check` |
| spare cells for metal-only fixes, within about 30 um of every unit's cells, off the chains | 33 fixed groups of 20 cells, inputs tied low, outputs open, no flip-flop on a chain; farthest unit cell 26.3 um from a group | release run, `make final-check` |
| scan shift through every chain on the routed netlist | flush of all 16 chains and one capture pass (1,577 registers changed), every bit as predicted, none unknown | release run, `make scan-sim` |
| March C- BIST on every macro through the TAP, on the routed netlist | all eight pass bits from power-up on clean models; one stuck cell fails its macro alone | release run, `make bist-sim` |
| no control output unknown after reset, TCK stopped during `trst_n` | passes | release run, `make xcheck` |
| testbench on RTL and netlists, coverage, mutants | every run passes on RTL, synthesized and final netlists; 99.70% lines, 99.26% branches; mutants 29/30 and 19/20 by the design's own bench alone | release run, sign-off bench, gatesim, coverage, mutants |
| hand-off views, with a routed database OpenROAD reads | every view written and checked; the SDCs' slack in sta within 6.4 ps (setup) and 1.1 ps (hold) of sign-off's | release run, `make handoff` |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`), integration notes (`doc/integration.rst`) and release notes (`doc/release.rst`); the reference model and its cases at two engines; the RTL, frozen at 9c1d0e3; the testbench; the constraints of the four modes; synthesis, scan, floorplan, power grid, spare cells, placement, clock trees, routing and GDS from committed scripts; the whole sign-off under the release bars (SIGNOFF PASS) with the project's own checks; the hand-off views (`make handoff`), with an OpenROAD database; release 1.0. `tb/pending` is empty and `signoff/pending` does not exist, since no check is open.

Open and known weaknesses:

- Margins are thin: setup +29.3 ps at SS, 15 ps less than before the spare cells (run 14), hold +12.0 ps at FF, VSS drop 2.00% of 2.4%. The hand-off SDCs with the router's SPEF read +22.9 ps at SS. Power and IR rest on the locked macro estimates and the memories' typical-only timing views.
- The cell count is 1.4 times the requirements' estimate at two engines (run 10), and the RS decoder does not fit the channel between the east stores, so it stands above the mask store (run 11).
- The bump array must stand 25 um north of the die's centre, with the pads of its south and north rows reaching 5.3 um beyond the die (`doc/integration.rst`).
- Coverage is 99.70% of lines and 99.26% of branches (802 of 808). Coverage leaves out unreachable code with written reasons (`signoff/vrd.toml`), among it the RS controller's grant-wait paths and write-back state, which never run because RS starts only after every engine has finished. That code is excluded, not removed.
- Mutant survivors with no test are listed in run 09 with their reasons: at the default seed the pin builder granted while engines request (an order that cannot occur) and engine 1's second mask request a cycle late; at other seeds two best-state search faults and the pin builder's byte count not reloaded, which need frames that the bench does not have. The clock-gate watch runs on the RTL only, as an extra bench, so it does not count at a release.
- The architecture page still says that `trst_n` is released through a TCK synchronizer. The specification and RTL follow the second review (direct release with TMS held at 1), and sign-off takes that crossing on its written reason.
- Hand-off: the OpenROAD database comes from the DEF, so it lacks the router's own M5 blockages along the macros' pin edges, and its check compares timing in func at SS only. The router's extraction gives more capacitance than sign-off's, which costs the hand-off SDCs 6.4 ps of setup at SS, and why the two extractions differ was not established. The timing models of func, capture and mbist leave out the bounds between `tck` and `core_clk` (`doc/integration.rst`).
- The spare flip-flops have their clock tied low, so a fix that uses one must also connect its clock to the tree, and that timing is not checked ahead. The kit has no 2:1 mux cell, so a spare mux is an AO22 gate with an inverter.
- The ECO stage and an ECO's own sign-off configuration have not been needed and do not exist.

## Building

You need the installed tools named in `tools/README.rst` and the sign-off command `signoff`, which is the project's sign-off: only SIGNOFF PASS is signed off.

| command | does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the reset check, the flow through global placement, the equivalence check, the early sign-off check and the floorplan check |
| `make release` | `make signoff` with `signoff run --release`, under which no item may stand open and extra benches do not count; release 1.0 was made so (about an hour at `SIGNOFF_JOBS=10`, about 20 GB) |
| `make signoff` | the layout from the committed scripts, the whole sign-off run, the reset check, the scan and BIST simulations and the floorplan check on the routed layout, the skew report and the hand-off views; it names every failed step (about an hour at `SIGNOFF_JOBS=10`, about 20 GB) |
| `make layout` | synthesis, then the layout flow to the routed database, DEF, GDS and netlist in `build/flow/` (about five minutes) |
| `make handoff` | the routed database for the router and for OpenROAD, the DEF, GDS, LEF with supply pins, netlist, SPEF at SS, TT and FF, a timing model for each mode at each corner, each mode's SDC with every value resolved and the scan chain files in `build/handoff/`, with the SDCs' slack against sign-off's |
| `make scan-sim`, `make bist-sim`, `make xcheck` | the scan and BIST simulations on the routed netlist, and the four-state reset check |
| `make bench` | the testbench's runs in Verilator |
| `make model` | the model's self-test, then the test cases in `tests/cases/` |
| `make synth`, `make place` | synthesis, and the layout through global placement |
| `make unit-maps` | the placed and the routed layout drawn with each unit in its own colour, with each unit's cells, area and extent |

`build/` holds every result. Make it a link to a folder outside the work tree, or let make create it.
