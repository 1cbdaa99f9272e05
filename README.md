# Veery-VRD

Veery-VRD is the Reed-Solomon-aided Viterbi redecoder of one downlink channel of a CCSDS satellite gateway. It takes the soft symbol pairs of a concatenated-code frame over AXI4-Stream, decodes the rate-1/2, K = 7 convolutional code with two Viterbi engines in parallel, derandomizes and decodes the interleaved RS(255,223) codewords, and decodes the frame again with every bit of the corrected codewords pinned, up to four passes, before it sends the transfer frame and a status beat. It is one flat ASAP7 block at 900 MHz with about 71,000 standard cells and eight SRAM macros, with full scan, March C- memory BIST, an IEEE 1149.1 TAP and 33 groups of spare cells for metal-only fixes.

![Routed layout of release 1.0: symbol banks on the west, engine 0 in the south-west, engine 1 on the north edge, the RS decoder above the stores in the south-east, keep-out in the north-east](runs/images/r14_routed.png)

![Release 1.1 by unit: the nine spare cells of group 7 that carry the change in green, beside the registers (pink) and the TAP (violet); the other spare groups in white](runs/images/r16_units_1_1.png)

The engine count is two, set from the first synthesis as the count nearest the requirements' estimate of about 50,000 cells (70,461 cells at two engines, 89,478 at three, 108,615 at four). The requirements give the pass and latency goals at three engines and scale their Viterbi share with 3/E, so at two engines the goals are 7,205 and 30,821 cycles. The planned size is about 70,000 cells and eight macros, with nothing cut or added to move the count.

**Release 1.1** is commit **ea90fdf**, which adds its release run's record and notes. It is a metal-only change of release 1.0 on nine spare cells: `IRQ_STATUS.FRAME_DONE` marks good frames only, `ID` reads `56524402` and the TAP's IDCODE `2A5D0001`. Its release run, run 16 (`runs/r16_release_1_1.rst`), was `make release-1.1 SIGNOFF_JOBS=10` from a clean checkout of **677ba3a** with an empty build folder. It rebuilt release 1.0's layout (final DEF MD5 a1e44687619d2c08926e1ea915b2cadf, as recorded in `eco/release_1_0.md5`), applied the patch in `eco/` to a copy of the tree, made the change on the routed database and gave **SIGNOFF PASS** under the release bars with the release 1.1 configuration (`signoff/vrd_1_1.toml`: 30 checks, with `[frozen]` against release 1.0), and all nine of the release 1.1 steps passed. Commits after 677ba3a change documents, records and CI's step list, and the ECO make file gained `eco-paths-base`, which no release step runs. The README's figures come from run 16 on 677ba3a.

**Release 1.0** is commit **6e08d14**, which adds its release notes, and `make release` builds it; the commits since then leave its RTL, testbench and constraints as they were and change its layout and hand-off scripts only by options that release 1.1 sets, so `make release` rebuilds the same layout from any of them (run 16 rebuilt its final DEF with the recorded MD5). Its release run, run 15, was `make release SIGNOFF_JOBS=10` from a clean checkout of **a654473** and gave **SIGNOFF PASS** under the release bars with all seven of the project's steps. Run 14 (`runs/r14_spare_cells.rst`) signed off the same layout with the record and gives what the spare cells cost against run 12, and run 13 compares the block with the three-engine sign-off of run 07.

The repository holds no tag. To make annotated tags of the releases, run `git tag -a v1.0 6e08d14 -m "Veery-VRD release 1.0"` and `git tag -a v1.1 ea90fdf -m "Veery-VRD release 1.1"`.

RTL freeze: commit **9c1d0e3**, which set `NUM_ENGINES` to 2 and reopened the freeze of ad5362a with its reason. Every later RTL change needs a reason from a report, a review or a failing test, written in its commit, and none has been made to `rtl/`: release 1.1 changes the RTL only through its patch in `eco/`, which make applies to a copy. The outline is fixed at the freeze: core 156.924 x 251.100 um, die 161.244 x 255.420 um (41,185 um2), derived from the scan-inserted netlist at 54% utilization and 1.6:1 (`flow/config.mk`, run 10), and the locked limits hold it as a die-area goal.

## Targets and results

Figures are from run 16, the release run of release 1.1 on 677ba3a (sign-off's check named in the last column, or the project's step). Release 1.0's figures are run 15's, and where release 1.1 differs the row gives both.

| target (specification) | result | source |
|---|---|---|
| core clock 900 MHz at SS with 5% OCV, setup uncertainty 33 ps | worst setup slack +29.3 ps at SS in func, capture and mbist, TNS 0 | run 16, sign-off slack |
| hold at FF, uncertainty 8 ps | worst hold slack +12.0 ps at FF in every mode, TNS 0 | run 16, sign-off slack |
| ctrl 450 MHz, TCK 50 MHz, scan shift 100 MHz; all four modes close | 84 of 84 slack items pass (shift setup +768.1 ps at SS) | run 16, sign-off slack |
| port budgets: symbol 445 ps, decoded output 500 ps, AXI4-Lite 1,220 ps | met, with the registers at each interface within sign-off's skew bound (worst 45.8 ps, on `tck`) | run 16, sign-off sdc, slack, clocks |
| one pass over a depth-5 frame within 7,205 cycles at two engines | `pass_cycles` 6,138 | run 16, sign-off goals |
| four-pass frame leaves within 30,821 cycles of its last symbol at two engines | `frame_latency_cycles` 24,013 | run 16, sign-off goals |
| die area at most 41,185 um2 (the outline frozen at RTL freeze) | 41,185 um2 (161.244 x 255.420 um) | run 16, sign-off goals |
| about 50,000 standard cells (the plan: about 70,000 at two engines) | 71,037 synthesized cells (1.4 times the estimate); 79,222 placed, 660 of them spare, 9 of those used by release 1.1; the patched RTL synthesizes to 71,442 cells as the equivalence reference | run 16, sign-off size, placement |
| SRAM macros (eight at two engines) | 8 | run 16, sign-off macros |
| SLVT at most 25% of cells | 0.9% of the routed cells (692 of 79,222) | run 16, `make final-check-1.1` |
| outline 1.6:1, 54% starting utilization | core 156.924 x 251.100 um (1.600:1), 53.5% | run 16, `make final-check-1.1`, sign-off placement |
| north-east keep-out, 20% x 25%, no cells, no routing through M7 | no cell, placement blockage and M1-M7 routing blockage in the final DEF | run 16, `make final-check-1.1` |
| symbol input west, decoded output east, AXI4-Lite and TAP south | as required (`doc/pin_order.rst`) | run 16, `make final-check-1.1` |
| signals on M1-M7, M8 and M9 power only | signals on M2-M7, 0 nets above M7, 0 router violations, DRC and LVS pass | run 16, sign-off routing, drc, lvs |
| static IR drop 3% per rail at 1.25 times the busy power (2.4% at the busy power), macro power as estimates | VDD 1.71%, VSS 2.00% from 9 bumps of each rail (estimates: macros at the locked 5 and 3 mW) | run 16, sign-off ir |
| power over the window in which every engine runs | 52.3 mW, `macro_power_mw` 36.1 mW (estimates) | run 16, sign-off power |
| core-to-ctrl clock offset within the 30 ps the constraints allow | ctrl minus core +7.0 ps SS, +7.0 ps TT, +7.3 ps FF | run 16, `make skew-report-1.1` |
| 16 scan chains balanced within one flop, lockup latches between clocks | chains of 858 to 859 flops; three lockup latches on the chain that crosses core, ctrl and TCK | run 16, `make final-check-1.1` |
| spare cells for metal-only fixes, within about 30 um of every unit's cells, off the chains | 33 fixed groups of 20 cells, inputs tied low, outputs open, no flip-flop on a chain; farthest unit cell 26.3 um from a group; release 1.1 uses 9 cells of group 7, which `make final-check-1.1` counts as used | run 16, `make final-check-1.1` |
| scan shift through every chain on the routed netlist | flush of all 16 chains and one capture pass (1,576 registers changed; 1,577 in release 1.0), every bit as predicted, none unknown | run 16, `make scan-sim-1.1` |
| March C- BIST on every macro through the TAP, on the routed netlist | all eight pass bits from power-up on clean models; one stuck cell fails its macro alone | run 16, `make bist-sim-1.1` |
| no control output unknown after reset, TCK stopped during `trst_n` | passes | run 16, `make xcheck-1.1` |
| testbench on RTL and netlists, coverage, mutants | every run of the patched bench passes on the patched RTL, its synthesized netlist and the changed layout's netlist; 99.70% lines, 99.26% branches; mutants 29/30 and 19/20 by the design's own bench alone | run 16, sign-off bench, gatesim, coverage, mutants |
| release 1.1 change: `FRAME_DONE` for good frames only, `ID` `56524402`, IDCODE `2A5D0001` | the patched bench's `events` run (failed, good, failed-then-good with and without a clear, a core reset swept across a status beat, ID and IDCODE) passes; the patched bench fails on release 1.0's RTL | run 16, sign-off bench; the model's tests (`make model`) |
| metal-only change: no cell added, removed, moved or resized, base layers and every layer above the change's kept, netlist kept but for the used spares and their loads | `cells_added`, `cells_removed`, `cells_resized`, `cells_moved` 0; `nets_rerouted` 20 of at most 20, no neighbour moved; masks M1 to M4 and V1 to V3 change, V4 to V9, M5 to M9 and Pad kept shape for shape | run 16, sign-off frozen and goals |
| the edited netlist equal to the patched RTL before routing, and to the patched RTL's netlist after it | the equivalence checker proves the edit equal and finds release 1.0's netlist different; sign-off's equiv and rtl pass on the changed layout | run 16, `make eco`, sign-off equiv and rtl |
| hand-off views, with a routed database OpenROAD reads | every view written and checked; the SDCs' slack in sta within 8.0 ps (setup) and 1.3 ps (hold) of sign-off's; against release 1.0's views, the pin order and scan tables equal, the abstract's pins equal in another order, the rest changed | run 16, `make handoff-1.1` |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`), integration notes (`doc/integration.rst`) and release notes (`doc/release.rst`), each with release 1.1; the reference model and its cases at two engines, for both releases; the RTL, frozen at 9c1d0e3; the testbench; the constraints of the four modes; synthesis, scan, floorplan, power grid, spare cells, placement, clock trees, routing and GDS from committed scripts; the whole sign-off under the release bars (SIGNOFF PASS) with the project's own checks; the hand-off views (`make handoff`), with an OpenROAD database; release 1.0; release 1.1, its patch in `eco/`, the ECO stage on the routed database (`tools/eco.mk`), its own sign-off configuration with `[frozen]`, and its release run, SIGNOFF PASS with nine of nine steps (run 16). `tb/pending` is empty and `signoff/pending` does not exist, since no check is open.

Open and known weaknesses:

- Margins are thin: setup +29.3 ps at SS, 15 ps less than before the spare cells (run 14), hold +12.0 ps at FF, VSS drop 2.00% of 2.4%. The hand-off SDCs with the router's SPEF read +22.9 ps at SS. Power and IR rest on the locked macro estimates and the memories' typical-only timing views.
- The cell count is 1.4 times the requirements' estimate at two engines (run 10), and the RS decoder does not fit the channel between the east stores, so it stands above the mask store (run 11).
- The bump array must stand 25 um north of the die's centre, with the pads of its south and north rows reaching 5.3 um beyond the die (`doc/integration.rst`).
- Coverage is 99.70% of lines and 99.26% of branches (802 of 808). Coverage leaves out unreachable code with written reasons (`signoff/vrd.toml`), among it the RS controller's grant-wait paths and write-back state, which never run because RS starts only after every engine has finished. That code is excluded, not removed.
- Mutant survivors with no test are listed in run 09 with their reasons: at the default seed the pin builder granted while engines request (an order that cannot occur) and engine 1's second mask request a cycle late; at other seeds two best-state search faults and the pin builder's byte count not reloaded, which need frames that the bench does not have. The clock-gate watch runs on the RTL only, as an extra bench, so it does not count at a release. Release 1.1's bench leaves the same two survivors.
- Hand-off: the OpenROAD database comes from the DEF, so it lacks the router's own M5 blockages along the macros' pin edges, and its check compares timing in func at SS only. The router's extraction gives more capacitance than sign-off's, which costs the hand-off SDCs 6.4 ps of setup at SS, and why the two extractions differ was not established. The timing models of func, capture and mbist leave out the bounds between `tck` and `core_clk` (`doc/integration.rst`).
- Release 1.1's hand-off views are written from a database read back from its DEF, so the abstract lists its pins in another order than release 1.0's (every pin equal by name, shape and layer), and the SDCs' port budgets name another register's clock pin of the same tree. The comparison in `make handoff-1.1` reports both, and the pin order is equal.
- The ECO's routing session holds every other net as special wiring, against which the router leaves out M2's end-of-line rules. A repair stage on the spliced DEF with every net regular cures what it misses (one spot in run 16), and the router's rule check and sign-off's routing check judge the result. A later ECO reuses that stage, and its repair may move a neighbour, which the stage lists and `nets_rerouted` counts.
- Release 1.1's patched bench runs `events` in place of `lenerr`, since sign-off takes at most twelve runs; `events` starts with the length-error sequence. A core reset within a cycle or two of a frame's status beat can drop that frame's event bits, which the bench and the model allow.
- The spare flip-flops have their clock tied low, so a fix that uses one must also connect its clock to the tree, and that timing is not checked ahead. The kit has no 2:1 mux cell, so a spare mux is an AO22 gate with an inverter. Group 7 has eleven cells left after release 1.1.

## Building

You need the installed tools named in `tools/README.rst` and the sign-off command `signoff`, which is the project's sign-off: only SIGNOFF PASS is signed off.

| command | does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the release 1.1 patched copy's design and bench checks, the reset check, the flow through global placement, the equivalence check, the early sign-off check and the floorplan check |
| `make release-1.1` | release 1.0's layout, the patched copy and its reference synthesis, the ECO, `signoff run signoff/vrd_1_1.toml --release` and the release 1.1 steps on the changed layout (the changed paths' slack, reset check, scan and BIST simulations, floorplan check, skew report, hand-off views with their comparison to release 1.0's, and the unit picture); it names every failed step (46 minutes at `SIGNOFF_JOBS=10` in run 16) |
| `make eco-patch`, `make eco-synth`, `make eco` | the patched copy in `build/eco/src`, its synthesis, and the ECO stage on release 1.0's routed database, whose results land in `build/eco/` |
| `make release` | `make signoff` with `signoff run --release`, under which no item may stand open and extra benches do not count; release 1.0 was made so (about an hour at `SIGNOFF_JOBS=10`, about 20 GB) |
| `make signoff` | the layout from the committed scripts, the whole sign-off run, the reset check, the scan and BIST simulations and the floorplan check on the routed layout, the skew report and the hand-off views; it names every failed step (about an hour at `SIGNOFF_JOBS=10`, about 20 GB) |
| `make layout` | synthesis, then the layout flow to the routed database, DEF, GDS and netlist in `build/flow/` (about five minutes) |
| `make handoff` | the routed database for the router and for OpenROAD, the DEF, GDS, LEF with supply pins, netlist, SPEF at SS, TT and FF, a timing model for each mode at each corner, each mode's SDC with every value resolved and the scan chain files in `build/handoff/`, with the SDCs' slack against sign-off's |
| `make scan-sim-1.1`, `make bist-sim-1.1`, `make xcheck-1.1` | the scan and BIST simulations on the routed netlist, and the four-state reset check |
| `make bench` | the testbench's runs in Verilator |
| `make model` | the model's self-test, then the test cases in `tests/cases/` |
| `make synth`, `make place` | synthesis, and the layout through global placement |
| `make unit-maps` | the placed and the routed layout drawn with each unit in its own colour, with each unit's cells, area and extent |

`build/` holds every result. Make it a link to a folder outside the work tree, or let make create it.
