# Veery-VRD

Veery-VRD is the Reed-Solomon-aided Viterbi redecoder of one downlink channel of a CCSDS satellite gateway. It takes the soft symbol pairs of a concatenated-code frame over AXI4-Stream, decodes the rate-1/2, K = 7 convolutional code with two Viterbi engines in parallel, derandomizes and decodes the interleaved RS(255,223) codewords, and decodes the frame again with every bit of the corrected codewords pinned, up to four passes, before it sends the transfer frame and a status beat. It is one flat ASAP7 block with about 72,000 standard cells and eight SRAM macros, with full scan, March C- memory BIST, an IEEE 1149.1 TAP and 33 groups of spare cells for metal-only fixes. Release 2.0 comes in two speed grades from one layout: 900 MHz, the core clock of the specification, and a 1 GHz grade for downlinks with higher symbol rates. Both keep release 1.0's outline, pins and bumps, so the block drops into the same place on the chip.

![Routed layout of release 2.0 (run 18): symbol banks on the west, engine 0 in the south-west, engine 1 on the north edge, the RS decoder above the stores in the south-east, keep-out in the north-east](runs/images/r18_routed_small.png)

The engine count is two, set from the first synthesis as the count nearest the requirements' estimate of about 50,000 cells (70,461 cells at two engines, 89,478 at three, 108,615 at four). The requirements give the pass and latency goals at three engines and scale their Viterbi share with 3/E, so at two engines the goals are 7,205 and 30,821 cycles. The planned size is about 70,000 cells and eight macros, with nothing cut or added to move the count.

## Releases

**Release 2.0** is commit **e651c6f**, which adds its release run's record, and the head builds it. It has release 1.1's function (`ID` `56524402`, IDCODE `2A5D0001`, `FRAME_DONE` for good frames only) on a new layout, synthesized, placed and routed at the 1 GHz grade's clocks. The one routed layout is signed off twice: at 900 MHz against the specification's limits (`signoff/vrd.toml`) and at 1 GHz against the grade's own limits (`signoff/vrd_1ghz.toml`). `make release` builds it and runs both grades' sign-off under the release bars, one after the other. `make release GRADES=900mhz` releases the specification's grade alone, and in that case the README must say that the 1 GHz grade is not signed off. Its release run, run 19 (`runs/r19_release_2_0.rst`), was `make release SIGNOFF_JOBS=10` from a clean checkout of **f2ebd66** with an empty build folder and both grades. It gave **SIGNOFF PASS** under the release bars at both grades, `SIGNOFF PASS vrd: 29 passed` and `SIGNOFF PASS vrd_1ghz: 29 passed` (not applicable at each: frozen, antenna, rebuilt, levels, faults), and all eleven steps passed, in 61 minutes. The 1 GHz grade is signed off.

The figures in this README come from run 19, the release run of f2ebd66, whose sign-off figures equal those of run 18 (`runs/r18_first_1ghz_layout.rst`), the whole runs with the record on the same layout. That layout was built by the scripts of commit **d8273cf** (final DEF MD5 be1d71b611ef36e25e819c1e470bd703, which `eco/release_2_0.md5` holds), and the commits after it change no layout input.

**Release 1.1** is commit **ea90fdf**, a metal-only change of release 1.0 on nine spare cells: `IRQ_STATUS.FRAME_DONE` marks good frames only, `ID` reads `56524402` and the TAP's IDCODE `2A5D0001`. Its release run, run 16 (`runs/r16_release_1_1.rst`), was `make release-1.1 SIGNOFF_JOBS=10` from a clean checkout of 677ba3a. It gave **SIGNOFF PASS** under the release bars with 30 checks, `[frozen]` against release 1.0 among them, and all nine of the release 1.1 steps passed. To rebuild it:

```
git clone URL vrd-1.1 && cd vrd-1.1 && git checkout ea90fdf && make release-1.1
```

**Release 1.0** is commit **6e08d14**, which adds its release notes. Its release run, run 15, was `make release SIGNOFF_JOBS=10` from a clean checkout of a654473 and gave **SIGNOFF PASS** under the release bars with all seven of the project's steps. Run 14 (`runs/r14_spare_cells.rst`) signed off the same layout with the record, and run 13 compares the block with the three-engine sign-off of run 07. To rebuild it:

```
git clone URL vrd-1.0 && cd vrd-1.0 && git checkout 6e08d14 && make release
```

Here URL is the repository's address. Rebuild an old release in a fresh clone like this, with no lock folder beside the checkout. Sign-off's lock check then has nothing to compare, and the limits are that commit's own copies, which equalled the locked limits of their time. Beside today's lock an old commit fails the lock's files check, because its benches hold older values and it has no limits of the 1 GHz grade.

The repository holds no tag. To make annotated tags of the releases, run `git tag -a v1.0 6e08d14 -m "Veery-VRD release 1.0"` and `git tag -a v1.1 ea90fdf -m "Veery-VRD release 1.1"`. For release 2.0, run `git tag -a v2.0 e651c6f -m "Veery-VRD release 2.0"`.

RTL freeze: commit **9c1d0e3**, which set `NUM_ENGINES` to 2 and reopened the freeze of ad5362a with its reason. Every later RTL change needs a reason from a report, a review or a failing test, written in its commit. The only one since is 50ffa31, which folds release 1.1 into `rtl/`, `tb/` and `design.json` by applying the patch in `eco/` unchanged. Release 2.0 changes no RTL, because every path that failed at 1 GHz closed by synthesis and repair at the grade's clocks (runs 17 and 18). The outline is fixed at the freeze: core 156.924 x 251.100 um, die 161.244 x 255.420 um (41,185 um2), derived from the scan-inserted netlist at 54% utilization and 1.6:1 (`flow/config.mk`, run 10). The locked limits hold it as a die-area goal.

## Targets and results

Every figure is from run 18 on the layout of d8273cf, at the grade that its column names. The source is sign-off's check of that grade, or the project's step. One layout serves both grades, so a figure of the layout alone is given once, in the 900 MHz column.

| target (specification, and the 1 GHz grade's limits) | 900 MHz | 1 GHz | source |
|---|---|---|---|
| core clock at SS with 5% OCV and 33 ps setup uncertainty: 1,111 ps at 900 MHz, 1,000 ps at 1 GHz | worst setup slack +148.5 ps at SS in func, capture and mbist, TNS 0 | +37.5 ps at SS in func, capture and mbist (`g_engine[1]` ACS metric to the best-state search), TNS 0 | sign-off slack |
| hold at FF, uncertainty 8 ps | +8.3 ps at FF in every mode, on `tdi` to `u_tap.ir_shift[3]` | +8.3 ps, the same path | sign-off slack |
| ctrl at half the core clock, TCK 50 MHz, scan shift 100 MHz, all four modes closed | 84 of 84 slack items pass (shift setup +765.8 ps at SS) | 84 of 84 (shift as at 900 MHz) | sign-off slack |
| port budgets outside the block, the same in ps at both grades: symbol 445 ps, decoded output 500 ps, AXI4-Lite 1,220 ps | met, with the registers at each interface within sign-off's skew bound (worst 48.5 ps, on `tck`) | met (worst 48.5 ps, on `tck`) | sign-off sdc, slack, clocks |
| one pass over a depth-5 frame within 7,205 cycles at two engines | `pass_cycles` 6,138 | 6,138 | sign-off goals |
| four-pass frame leaves within 30,821 cycles of its last symbol | `frame_latency_cycles` 24,013 | 24,013 | sign-off goals |
| die area at most 41,185 um2, and in the 1 GHz grade at least 41,184 um2 | 41,185 um2 (161.244 x 255.420 um) | 41,185 um2 | sign-off goals |
| about 50,000 standard cells (the plan: about 70,000 at two engines) | 71,967 synthesized at the 1 GHz grade's clocks (1.4 times the estimate), 80,570 placed, 660 of them spare and all unused | | sign-off size, placement |
| SRAM macros (eight at two engines) | 8, at release 1.0's places | | sign-off macros, `make footprint` |
| SLVT at most 25% of cells | 2.4% of the routed cells (1,904 of 80,570) | | `make final-check` |
| outline 1.6:1, 54% starting utilization | core 156.924 x 251.100 um (1.600:1), 54.06% in the floorplan check, 53.6% by sign-off | | floorplan check, sign-off placement |
| north-east keep-out, 20% x 25%, no cells, no routing through M7 | no cell, placement blockage and M1-M7 routing blockage in the final DEF | | `make final-check` |
| drop-in for release 1.0: die, core, keep-out, macros, pins, pin order, bump feed points, M8 and M9 straps, abstract | all nine parts equal to release 1.0's (`doc/footprint_1_0.txt`), symbol input west, decoded output east, AXI4-Lite and TAP south | | `make footprint` |
| signals on M1-M7, M8 and M9 power only | signals on M2-M7, 0 nets above M7, 0 router violations, DRC and LVS pass | | sign-off routing, drc, lvs |
| static IR drop 2.4% per rail at the busy power (3% at 1.25 times it), macro power as estimates | VDD 1.72%, VSS 2.00% (macros at the locked 5 and 3 mW) | VDD 1.91%, VSS 2.23% (macros at 5.56 and 3.34 mW) | sign-off ir |
| power over the window in which every engine runs | 52.7 mW, `macro_power_mw` 36.1 mW (estimates), leakage 0.33 mW | 58.6 mW, `macro_power_mw` 40.1 mW, leakage 0.33 mW | sign-off power |
| core-to-ctrl clock offset within the 30 ps the constraints allow | ctrl minus core +13.1 ps SS, +11.6 ps TT, +11.0 ps FF | | layout flow's skew report |
| 16 scan chains balanced within one flop, lockup latches between clocks | chains of 858 to 859 flops, three lockup latches on chain 15, which crosses core, ctrl and TCK | | `make final-check`, `scan_summary.tsv` |
| spare cells for metal-only fixes, within about 30 um of every unit's cells, off the chains | 33 fixed groups of 20 cells, inputs tied low, outputs open, every cell free, with the farthest unit cell 26.6 um from a group | | `make final-check` |
| scan shift, BIST and the reset check on the routed netlist | flush of all 16 chains and one capture pass (1,765 registers changed, none unknown), all eight BIST pass bits, no control output unknown after reset (8,731 samples), at the benches' own clocks | BIST at 1 GHz by mbist slack (+37.5 ps at SS) | run 19, `make scan-sim`, `bist-sim`, `xcheck` |
| testbench on RTL and netlists, coverage, mutants | every run passes at 1,111 ps on the RTL, the synthesized and the routed netlist (bench 17 of 17, gatesim 24 of 24 items), with 99.70% of lines and 99.26% of branches covered and 29 of 30 and 19 of 20 mutants caught by the design's own bench | the same at 1,000 ps | sign-off bench, gatesim, coverage, mutants |
| release 1.1's function: `FRAME_DONE` for good frames only, `ID` `56524402`, IDCODE `2A5D0001` | the `events` and `registers` runs pass | pass | sign-off bench |
| the routed netlist equal to the synthesized netlist and to the RTL | equiv 6 of 6, rtl 7 of 7 items | the same | sign-off equiv, rtl |
| hand-off views, with a routed database OpenROAD reads | every view written and checked in `build/handoff/900mhz/`, the SDCs' slack in sta within 7.7 ps (setup) and 0.8 ps (hold) of sign-off's | the same in `build/handoff/1ghz/`, within 7.7 and 0.8 ps | `make handoff-900mhz`, `make handoff-1ghz` |

## What is closed and what is open

Closed at release 2.0:

- the specification (`doc/spec.rst`, with the 1 GHz grade's clocks and budgets), interface (`doc/interface.rst`), review table (`doc/design_review.rst`), integration notes (`doc/integration.rst`) and release notes (`doc/release.rst`), each with release 2.0
- the reference model and its cases, and the locked testbench
- the RTL, frozen at 9c1d0e3, with release 1.1 folded in
- the constraints of the four modes at both grades (`constraints/grades.tcl`)
- synthesis, scan, floorplan, power grid, spare cells, placement, clock trees, routing and GDS from committed scripts at the 1 GHz grade
- the whole sign-off of the candidate layout at both grades, SIGNOFF PASS with 28 checks each and the record (run 18), and the hand-off views of each grade
- release 2.0: `make release` from a clean checkout, SIGNOFF PASS under the release bars at both grades with 29 checks each and 11 of 11 steps (run 19)
- the drop-in check against release 1.0 (`make footprint`)
- releases 1.0 and 1.1, each rebuilt from its own commit
- the ECO stage, kept for the next metal-only change

`signoff/pending` does not exist, since no check is open.

Open and known weaknesses:

- Margins are thin at 1 GHz: setup +37.5 ps at SS, and 101 endpoints under +60 ps, all from the ACS metrics into the best-state search. At 900 MHz setup is +148.5 ps. Hold is +8.3 ps at FF on one port path, `tdi` to `u_tap.ir_shift[3]`, in every mode of both grades, where the flow's 15 ps hold margin on estimated wires did not survive extraction. It is the only hold endpoint under +12 ps. The VSS drop at 1 GHz is 2.23% of 2.4%.
- Power and IR rest on the locked macro estimates (5 and 3 mW at 900 MHz, 5.56 and 3.34 mW at 1 GHz) and on the memories' typical-only timing views, which the constraints derate by 10%.
- Little room is left to grow. Engine 1's placement area stands 1.9 um from the RS decoder's, which leaves engine 1 about 2.8% more cell area before the floorplan check fails on overlapping areas. The scan-inserted netlist can take 0.94 points of utilization (about 1.7% of its cell area) before the check's 54 ± 1% fails.
- The survivor memories stand at release 1.0's places only because `VRD_SURVIVOR_Y` in `flow/config.mk` holds their lower edges there. Without it each memory sits at the middle of its engine's area, and the 1 GHz netlist's larger engine 1 moved its memory 0.528 um south, which `make footprint` fails.
- Global routing ends with 19 tracks of overflow on 19 gcell edges. Detailed routing leaves no violation.
- The cell count is 1.4 times the requirements' estimate at two engines (runs 10 and 18), and the RS decoder does not fit the channel between the east stores, so it stands above the mask store (run 11).
- The bump array must stand 25 um north of the die's centre, with the pads of its south and north rows reaching 5.3 um beyond the die (`doc/integration.rst`).
- Coverage is 99.70% of lines and 99.26% of branches (802 of 808). Coverage leaves out unreachable code with written reasons (`signoff/vrd_common.toml`), among it the RS controller's grant-wait paths and write-back state, which never run because RS starts only after every engine has finished. That code is excluded, not removed.
- Mutant survivors with no test are listed in run 09 with their reasons: at the default seed the pin builder granted while engines request (an order that cannot occur) and engine 1's second mask request a cycle late. At other seeds two best-state search faults and the pin builder's byte count not reloaded, which need frames that the bench does not have. The clock-gate watch runs on the RTL only, as an extra bench, so it does not count at a release.
- Hand-off: the OpenROAD database comes from the DEF, so it lacks the router's own M5 blockages along the macros' pin edges, and its check compares timing in func at SS only. The router's extraction gives more capacitance than sign-off's, which costs the hand-off SDCs 7.7 ps of setup at SS in both grades (6.4 ps on release 1.0's layout), and why the two extractions differ was not established. The timing models of func, capture and mbist leave out the bounds between `tck` and `core_clk` (`doc/integration.rst`). Release 1.1's views were written from a database read back from its DEF, so its abstract lists the pins in another order than release 1.0's. Release 2.0's views come from the layout flow's own database.
- The ECO's routing session holds every other net as special wiring, against which the router leaves out M2's end-of-line rules. A repair stage on the spliced DEF with every net regular cures what it misses (one spot in run 16), and the router's rule check and sign-off's routing check judge the result. The next ECO, on release 2.0's layout, reuses that stage, and its repair may move a neighbour, which the stage lists and `nets_rerouted` counts.
- The bench runs `events` in place of `lenerr`, since sign-off takes at most twelve runs, and `events` starts with the length-error sequence. A core reset within a cycle or two of a frame's status beat can drop that frame's event bits, which the bench and the model allow.
- The spare flip-flops have their clock tied low, so a fix that uses one must also connect its clock to the tree, and that timing is not checked ahead. The kit has no 2:1 mux cell, so a spare mux is an AO22 gate with an inverter.
- Not run at release 2.0: `make release GRADES=900mhz` (the release at 900 MHz alone, which run 19 did not need), and the rebuilds of releases 1.0 and 1.1 from their commits, whose commands are above. The unit areas carry no growth factor of their own beyond the placement density of 0.6, and the overlap test of the floorplan check is what stops a netlist that outgrows them.

## Building

You need the installed tools named in `tools/README.rst` and the sign-off command `signoff`, which is the project's sign-off: only SIGNOFF PASS is signed off. `GRADES` names the speed grades that sign-off, skew reports and hand-off views run at (`900mhz 1ghz` by default), and the layout is built at `LAYOUT_GRADE` (`1ghz`).

| command | does |
|---|---|
| `make ci` | the test command: sign-off's lock, design and bench checks of both configurations, coverage and mutants at 900 MHz, the reset check, the layout flow through global placement at the 1 GHz grade, the equivalence check, `signoff --early` with both configurations and the floorplan check. It runs every step even after a failure (569 s in a trial of a4217b0 from a clean clone with an empty home folder). |
| `make release` | `make signoff` with `signoff run --release`, under which no item may stand open and extra benches do not count, at both grades. `make release GRADES=900mhz` releases the specification's grade alone. Run 19 took 61 minutes at `SIGNOFF_JOBS=10`. |
| `make signoff` | the layout from the committed scripts, then the whole sign-off run of each grade in `GRADES` one after the other, the reset check, the scan and BIST simulations, the floorplan check on the routed layout, the skew report and hand-off views of each grade and the footprint check. It names every failed step (run 18's whole runs took 19 minutes at 1 GHz and 18.5 minutes at 900 MHz at ten jobs each) |
| `make signoff-run-GRADE` | one grade's whole sign-off run (`signoff-run-900mhz` with `signoff/vrd.toml`, `signoff-run-1ghz` with `signoff/vrd_1ghz.toml`), with its report in `build/signoff/vrd/` or `build/signoff/vrd_1ghz/` |
| `make skew-report-GRADE` | the clock tree arrivals of the routed layout at SS, TT and FF under that grade's constraints, with ctrl and TCK against core |
| `make handoff-GRADE` | the grade's hand-off views in `build/handoff/GRADE/`: the routed database for the router and for OpenROAD, the DEF, GDS, LEF with supply pins, netlist, SPEF at SS, TT and FF, a timing model for each mode at each corner, each mode's SDC at the grade's clocks with every value resolved, and the scan chain files, with the SDCs' slack against that grade's sign-off report |
| `make footprint` | the drop-in check of the routed DEF, the flow's pin order and bump file and the 1 GHz hand-off abstract against release 1.0's footprint (`doc/footprint_1_0.txt`), one line per part, after the bad cases that must fail |
| `make compare-handoff` | a metal-only change's hand-off views (`build/eco/handoff`) against its base's (`build/handoff/1ghz`), failing when the abstract or the pin order differs or a view is missing, after its bad folders |
| `make eco` | the ECO stage of a metal-only change on the routed database in `build/flow/` (`eco/README.rst`), with its results in `build/eco/` |
| `make layout` | synthesis, then the layout flow to the routed database, DEF, GDS and netlist in `build/flow/`, at `LAYOUT_GRADE` |
| `make final-check` | the floorplan, scan, spare-cell and SLVT targets on the routed DEF |
| `make scan-sim`, `make bist-sim`, `make xcheck` | the scan and BIST simulations on the routed netlist, and the four-state reset check |
| `make bench` | the testbench's runs in Verilator |
| `make model` | the model's self-test, then the test cases in `tests/cases/` |
| `make synth`, `make place` | synthesis, and the layout through global placement |
| `make unit-maps` | the placed and the routed layout drawn with each unit in its own colour, with each unit's cells, area and extent |

`build/` holds every result. Make it a link to a folder outside the work tree, or let make create it.
