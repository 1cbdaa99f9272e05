# Veery-VRD

Veery-VRD is the Reed-Solomon-aided Viterbi redecoder of one downlink channel of a CCSDS satellite gateway. It takes the soft symbol pairs of a concatenated-code frame over AXI4-Stream, decodes the rate-1/2, K = 7 convolutional code with two Viterbi engines in parallel, derandomizes and decodes the interleaved RS(255,223) codewords, and decodes the frame again with every bit of the corrected codewords pinned, up to four passes, before it sends the transfer frame and a status beat. It is one flat ASAP7 block with about 72,000 standard cells and eight SRAM macros, with full scan, March C- memory BIST, an IEEE 1149.1 TAP and 33 groups of spare cells for metal-only fixes. Release 3.0 delivers it in two outlines. The full outline is release 2.0's layout, with release 1.0's outline, pins and bumps, signed off at 900 MHz, the core clock of the specification, and at a 1 GHz grade for downlinks with higher symbol rates. The compact derivative is the same netlist on a die of 148.176 x 234.360 um (34,727 um2 against 41,185 um2) at 65% utilization, signed off at 900 MHz, for a chip that places its four copies in smaller slots.

![Routed layout of release 2.0 (run 18): symbol banks on the west, engine 0 in the south-west, engine 1 on the north edge, the RS decoder above the stores in the south-east, keep-out in the north-east](runs/images/r18_routed_small.png)

The engine count is two, set from the first synthesis as the count nearest the requirements' estimate of about 50,000 cells (70,461 cells at two engines, 89,478 at three, 108,615 at four). The requirements give the pass and latency goals at three engines and scale their Viterbi share with 3/E, so at two engines the goals are 7,205 and 30,821 cycles. The planned size is about 70,000 cells and eight macros, with nothing cut or added to move the count.

## Releases

**Release 3.0** is commit **00599fe**, which adds its release run's record, and the head builds it. It keeps release 2.0's full outline, whose final DEF the release run rebuilt with release 2.0's MD5, and adds the compact derivative (`signoff/vrd_compact.toml`): release 2.0's netlist laid out on the smaller outline from its own settings (`flow/compact.mk`, `build/flow_compact/`), with VSS on the corners of its 3 x 5 bump array and a routed hold stage of its own, and signed off at 900 MHz against the specification's limits with the die area at most 34,800 um2. `make release` builds both outlines and runs the three sign-offs under the release bars, one after the other, with every project step on each layout. `make release OUTLINES=full` releases the full outline alone. Its release run, run 22 (`runs/r22_release_3_0.rst`), was `make release SIGNOFF_JOBS=10` from a clean checkout of **af68ec1** with an empty build folder. It gave **SIGNOFF PASS** under the release bars in all three configurations, `SIGNOFF PASS vrd: 29 passed`, `SIGNOFF PASS vrd_1ghz: 29 passed` and `SIGNOFF PASS vrd_compact: 29 passed` (not applicable at each: frozen, antenna, rebuilt, levels, faults). The full outline's final DEF matched release 2.0's MD5, the derivative's matched run 21's, and all 22 steps passed, in 80 minutes. Both outlines are signed off, the compact derivative at 900 MHz.

**Release 2.0** is commit **e651c6f**, which adds its release run's record, and the head still builds its layout as release 3.0's full outline. It has release 1.1's function (`ID` `56524402`, IDCODE `2A5D0001`, `FRAME_DONE` for good frames only) on a new layout, synthesized, placed and routed at the 1 GHz grade's clocks. The one routed layout is signed off twice: at 900 MHz against the specification's limits (`signoff/vrd.toml`) and at 1 GHz against the grade's own limits (`signoff/vrd_1ghz.toml`). `make release` builds it and runs both grades' sign-off under the release bars, one after the other. `make release GRADES=900mhz` releases the specification's grade alone, and in that case the README must say that the 1 GHz grade is not signed off. Its release run, run 19 (`runs/r19_release_2_0.rst`), was `make release SIGNOFF_JOBS=10` from a clean checkout of **f2ebd66** with an empty build folder and both grades. It gave **SIGNOFF PASS** under the release bars at both grades, `SIGNOFF PASS vrd: 29 passed` and `SIGNOFF PASS vrd_1ghz: 29 passed` (not applicable at each: frozen, antenna, rebuilt, levels, faults), and all eleven steps passed, in 61 minutes. The 1 GHz grade is signed off.

The full outline's figures in this README come from run 19, the release run of f2ebd66, whose sign-off figures equal those of run 18 (`runs/r18_first_1ghz_layout.rst`), the whole runs with the record on the same layout. That layout was built by the scripts of commit **d8273cf** (final DEF MD5 be1d71b611ef36e25e819c1e470bd703, which `eco/release_2_0.md5` holds), and run 22 rebuilt the same DEF from af68ec1. The compact derivative's figures come from run 21 (`runs/r21_compact_signoff.rst`), its whole sign-off with the record on the layout of **93e3d15** (final DEF MD5 c32de55812413206c682bcf4f5065373, which `eco/compact_3_0.md5` holds), which run 22 rebuilt and signed off again.

**Release 1.1** is commit **ea90fdf**, a metal-only change of release 1.0 on nine spare cells: `IRQ_STATUS.FRAME_DONE` marks good frames only, `ID` reads `56524402` and the TAP's IDCODE `2A5D0001`. It was built by its release run, run 16 (`runs/r16_release_1_1.rst`), `make release-1.1 SIGNOFF_JOBS=10` from a clean checkout of 677ba3a on 2026-12-22, and has not been rebuilt since. It gave **SIGNOFF PASS** under the release bars with 30 checks, `[frozen]` against release 1.0 among them, and all nine of the release 1.1 steps passed. To rebuild it:

```
git clone URL vrd-1.1 && cd vrd-1.1 && git checkout ea90fdf && make release-1.1
```

**Release 1.0** is commit **6e08d14**, which adds its release notes. It was built by its release run, run 15, `make release SIGNOFF_JOBS=10` from a clean checkout of a654473 on 2026-12-22, which gave **SIGNOFF PASS** under the release bars with all seven of the project's steps. Run 14 (`runs/r14_spare_cells.rst`) signed off the same layout with the record, and run 13 compares the block with the three-engine sign-off of run 07. To rebuild it:

```
git clone URL vrd-1.0 && cd vrd-1.0 && git checkout 6e08d14 && make release
```

Here URL is the repository's address. Rebuild an old release in a fresh clone like this, with no lock folder beside the checkout. Sign-off's lock check then has nothing to compare, and the limits are that commit's own copies, which equalled the locked limits of their time. Beside today's lock an old commit fails the lock's files check, because its benches hold older values and it has no limits of the 1 GHz grade.

The repository holds no tag. To make annotated tags of the releases, run `git tag -a v1.0 6e08d14 -m "Veery-VRD release 1.0"` and `git tag -a v1.1 ea90fdf -m "Veery-VRD release 1.1"`. For release 2.0, run `git tag -a v2.0 e651c6f -m "Veery-VRD release 2.0"`, and for release 3.0 `git tag -a v3.0 00599fe -m "Veery-VRD release 3.0"`.

RTL freeze: commit **9c1d0e3**, which set `NUM_ENGINES` to 2 and reopened the freeze of ad5362a with its reason. Every later RTL change needs a reason from a report, a review or a failing test, written in its commit. The only one since is 50ffa31, which folds release 1.1 into `rtl/`, `tb/` and `design.json` by applying the patch in `eco/` unchanged. Releases 2.0 and 3.0 change no RTL, because every path that failed at 1 GHz closed by synthesis and repair at the grade's clocks (runs 17 and 18), and the derivative takes the same netlist. The full outline is fixed at the freeze: core 156.924 x 251.100 um, die 161.244 x 255.420 um (41,185 um2), derived from the scan-inserted netlist at 54% utilization and 1.6:1 (`flow/config.mk`, run 10). The compact outline is derived from release 2.0's scan-inserted netlist at 65% and 1.6:1 with the full outline's keep-out in um: core 143.856 x 230.040 um, die 148.176 x 234.360 um (34,727 um2, `flow/compact.mk`, specification section "Release 3.0: the compact derivative"). The locked limits hold each as a die-area goal.

## Targets and results

The full outline's figures are from run 18 on the layout of d8273cf, at the grade that its column names, and the compact derivative's from run 21 on the layout of 93e3d15. The source is sign-off's check of that configuration, or the project's step. One layout serves both grades of the full outline, so a figure of that layout alone is given once, in its 900 MHz column.

| target (specification, the 1 GHz grade's limits and the compact derivative's) | full, 900 MHz | full, 1 GHz | compact, 900 MHz | source |
|---|---|---|---|---|
| core clock at SS with 5% OCV and 33 ps setup uncertainty: 1,111 ps at 900 MHz, 1,000 ps at 1 GHz | worst setup slack +148.5 ps at SS in func, capture and mbist, TNS 0 | +37.5 ps at SS in func, capture and mbist (`g_engine[1]` ACS metric to the best-state search), TNS 0 | +150.2 ps at SS in func, capture and mbist (`g_engine[1]` ACS metric to the best-state search), TNS 0 | sign-off slack |
| hold at FF, uncertainty 8 ps | +8.3 ps at FF in every mode, on `tdi` to `u_tap.ir_shift[3]` | +8.3 ps, the same path | +17.0 ps at FF in every mode, on a scan shift path inside engine 0, after the routed hold stage; no port path under +17 ps | sign-off slack |
| ctrl at half the core clock, TCK 50 MHz, scan shift 100 MHz, all four modes closed | 84 of 84 slack items pass (shift setup +765.8 ps at SS) | 84 of 84 (shift as at 900 MHz) | 84 of 84 (shift setup +767.9 ps at SS) | sign-off slack |
| port budgets outside the block, the same in ps at both grades: symbol 445 ps, decoded output 500 ps, AXI4-Lite 1,220 ps | met, with the registers at each interface within sign-off's skew bound (worst 48.5 ps, on `tck`) | met (worst 48.5 ps, on `tck`) | met (worst 42.5 ps, on `tck`) | sign-off sdc, slack, clocks |
| one pass over a depth-5 frame within 7,205 cycles at two engines | `pass_cycles` 6,138 | 6,138 | 6,138 | sign-off goals |
| four-pass frame leaves within 30,821 cycles of its last symbol | `frame_latency_cycles` 24,013 | 24,013 | 24,013 | sign-off goals |
| die area at most 41,185 um2, in the 1 GHz grade at least 41,184 um2, and at most 34,800 um2 for the compact derivative | 41,185 um2 (161.244 x 255.420 um) | 41,185 um2 | 34,727 um2 (148.176 x 234.360 um), at most 34,800 | sign-off goals |
| about 50,000 standard cells (the plan: about 70,000 at two engines) | 71,967 synthesized at the 1 GHz grade's clocks (1.4 times the estimate), 80,570 placed, 660 of them spare and all unused | | the same netlist, 83,247 placed, 660 of them spare and all unused | sign-off size, placement |
| SRAM macros (eight at two engines) | 8, at release 1.0's places | | 8, at the compact floorplan's places | sign-off macros, `make footprint` |
| SLVT at most 25% of cells | 2.4% of the routed cells (1,904 of 80,570) | | 2.6% of the routed cells (2,129 of 83,247) | `make final-check` |
| outline 1.6:1, 54% starting utilization (65% or more for the compact derivative) | core 156.924 x 251.100 um (1.600:1), 54.06% in the floorplan check, 53.6% by sign-off | | at least 65%: core 143.856 x 230.040 um (1.599:1), 65.00% in the floorplan check, 64.2% by sign-off | floorplan check, sign-off placement |
| north-east keep-out, 20% x 25%, no cells, no routing through M7 | no cell, placement blockage and M1-M7 routing blockage in the final DEF | | the full outline's size, 31.428 x 62.910 um of core (21.85% x 27.35%), no cell, placement and M1-M7 routing blockage | `make final-check` |
| drop-in for release 1.0: die, core, keep-out, macros, pins, pin order, bump feed points, M8 and M9 straps, abstract | all nine parts equal to release 1.0's (`doc/footprint_1_0.txt`), symbol input west, decoded output east, AXI4-Lite and TAP south | | not a drop-in: its own slot, with the pins in release 1.0's order on the same edges and layers (`make pin-order-compact`) | `make footprint` |
| signals on M1-M7, M8 and M9 power only | signals on M2-M7, 0 nets above M7, 0 router violations, DRC and LVS pass | | signals on M2-M7, 0 router violations, DRC and LVS pass | sign-off routing, drc, lvs |
| static IR drop 2.4% per rail at the busy power (3% at 1.25 times it), macro power as estimates | VDD 1.72%, VSS 2.00% (macros at the locked 5 and 3 mW) | VDD 1.91%, VSS 2.23% (macros at 5.56 and 3.34 mW) | VDD 1.83%, VSS 1.62% (15 bumps, VSS on the corners) | sign-off ir |
| power over the window in which every engine runs | 52.7 mW, `macro_power_mw` 36.1 mW (estimates), leakage 0.33 mW | 58.6 mW, `macro_power_mw` 40.1 mW, leakage 0.33 mW | 52.7 mW, `macro_power_mw` 36.1 mW (estimates), leakage 0.34 mW | sign-off power |
| core-to-ctrl clock offset within the 30 ps the constraints allow | ctrl minus core +13.1 ps SS, +11.6 ps TT, +11.0 ps FF | | ctrl minus core +4.8 ps SS, +5.8 ps TT, +6.3 ps FF | layout flow's skew report (`make skew-report-compact` for the compact derivative) |
| 16 scan chains balanced within one flop, lockup latches between clocks | chains of 858 to 859 flops, three lockup latches on chain 15, which crosses core, ctrl and TCK | | chains of 858 to 859 flops, three lockup latches on chain 15 | `make final-check`, `scan_summary.tsv` |
| spare cells for metal-only fixes, within about 30 um of every unit's cells, off the chains | 33 fixed groups of 20 cells, inputs tied low, outputs open, every cell free, with the farthest unit cell 26.6 um from a group | | 33 groups, farthest unit cell 23.1 um from a group | `make final-check` |
| scan shift, BIST and the reset check on the routed netlist | flush of all 16 chains and one capture pass (1,765 registers changed, none unknown), all eight BIST pass bits, no control output unknown after reset (8,731 samples), at the benches' own clocks | BIST at 1 GHz by mbist slack (+37.5 ps at SS) | flush and capture (1,889 registers changed, none unknown), all eight BIST pass bits and a stuck cell failing its macro alone | run 19 and run 21, `make scan-sim`, `bist-sim`, `xcheck`, `scan-sim-compact`, `bist-sim-compact` |
| testbench on RTL and netlists, coverage, mutants | every run passes at 1,111 ps on the RTL, the synthesized and the routed netlist (bench 17 of 17, gatesim 24 of 24 items), with 99.70% of lines and 99.26% of branches covered and 29 of 30 and 19 of 20 mutants caught by the design's own bench | the same at 1,000 ps | the same at 1,111 ps | sign-off bench, gatesim, coverage, mutants |
| release 1.1's function: `FRAME_DONE` for good frames only, `ID` `56524402`, IDCODE `2A5D0001` | the `events` and `registers` runs pass | pass | pass | sign-off bench |
| the routed netlist equal to the synthesized netlist and to the RTL | equiv 6 of 6, rtl 7 of 7 items | the same | equiv 6 of 6, rtl 7 of 7 items | sign-off equiv, rtl |
| hand-off views, with a routed database OpenROAD reads | every view written and checked in `build/handoff/900mhz/`, the SDCs' slack in sta within 7.7 ps (setup) and 0.8 ps (hold) of sign-off's | the same in `build/handoff/1ghz/`, within 7.7 and 0.8 ps | every view written and checked in `build/handoff/compact/`, within 9.5 ps (setup) and 1.2 ps (hold) | `make handoff-900mhz`, `make handoff-1ghz`, `make handoff-compact` |

## What is closed and what is open

Closed at release 3.0:

- the specification (`doc/spec.rst`, with the 1 GHz grade and the compact derivative's outline, keep-out, bumps and grid), interface (`doc/interface.rst`), review table with rows DR-36 to DR-40 (`doc/design_review.rst`), integration notes (`doc/integration.rst`) and release notes (`doc/release.rst`), each with release 3.0
- the reference model and its cases, and the locked testbench
- the RTL, frozen at 9c1d0e3, with release 1.1 folded in
- the constraints of the four modes at both grades (`constraints/grades.tcl`)
- synthesis, scan, floorplan, power grid, spare cells, placement, clock trees, routing and GDS from committed scripts at the 1 GHz grade, for both outlines, with the compact derivative's settings in their own file and build folder
- the full outline: release 2.0's layout, rebuilt by run 22 with release 2.0's final DEF MD5, signed off at both grades, with the hand-off views of each grade and the drop-in check against release 1.0 (`make footprint`)
- the compact derivative: five floorplan and grid trials (run 20), the whole sign-off with the record, SIGNOFF PASS with 28 checks, every project step and its hand-off views (run 21), and its base checksum for a later metal-only change (`eco/compact_3_0.md5`)
- release 3.0: `make release` from a clean checkout of af68ec1, SIGNOFF PASS under the release bars for `vrd`, `vrd_1ghz` and `vrd_compact` with 29 checks each, 22 of 22 steps, and the full outline's final DEF equal to release 2.0's (run 22)
- releases 1.0 and 1.1, built by their own release runs (run 15 from a654473 and run 16 from 677ba3a, both on 2026-12-22), with the commands above to rebuild them
- the ECO stage, kept for the next metal-only change

`signoff/pending` does not exist, since no check is open.

Open and known weaknesses:

- Margins are thin at 1 GHz on the full outline: setup +37.5 ps at SS, and 101 endpoints under +60 ps, all from the ACS metrics into the best-state search. At 900 MHz setup is +148.5 ps (+150.2 ps on the compact derivative). The full outline's hold is +8.3 ps at FF on one port path, `tdi` to `u_tap.ir_shift[3]`, in every mode of both grades, where the flow's 15 ps hold margin on estimated wires did not survive extraction. It is the only hold endpoint under +12 ps. The routed hold stage that holds the derivative at +17.0 ps is not applied to the full outline, since it would change release 2.0's layout. The VSS drop at 1 GHz is 2.23% of 2.4%.
- Power and IR rest on the locked macro estimates (5 and 3 mW at 900 MHz, 5.56 and 3.34 mW at 1 GHz) and on the memories' typical-only timing views, which the constraints derate by 10%.
- Little room is left to grow on the full outline. Engine 1's placement area stands 1.9 um from the RS decoder's, which leaves engine 1 about 2.8% more cell area before the floorplan check fails on overlapping areas. The scan-inserted netlist can take 0.94 points of utilization (about 1.7% of its cell area) before the check's 54 ± 1% fails. On the compact derivative engine 1's area stands 1.2 um above the RS decoder's, and the netlist fills the outline at 65.00% against a target of at least 65%, so any growth of the netlist fails its floorplan check, and the die-area goal leaves 73 um2 over the outline.
- The survivor memories stand at release 1.0's places only because `VRD_SURVIVOR_Y` in `flow/config.mk` holds their lower edges there. Without it each memory sits at the middle of its engine's area, and the 1 GHz netlist's larger engine 1 moved its memory 0.528 um south, which `make footprint` fails.
- Global routing ends with 19 tracks of overflow on the full outline and 18 on the compact derivative, most of it along the mask store's edges and four gcells of the derivative reaching 0.1 um into the store channel. Detailed routing leaves no violation on either.
- The cell count is 1.4 times the requirements' estimate at two engines (runs 10 and 18), and the RS decoder does not fit the channel between the east stores, so it stands above the stores (run 11, run 20).
- The full outline's bump array must stand 25 um north of the die's centre, with the pads of its south and north rows reaching 5.3 um beyond the die. The compact derivative's array is centred, all its pads lie on the die, and two of its bumps stand over or at the keep-out, where they feed M8 and M9 alone (`doc/integration.rst`).
- The compact derivative is signed off at 900 MHz only. It was laid out at the 1 GHz grade's clocks like the full outline, but not judged at 1 GHz.
- Run 19's skew report at 900 MHz was taken from a layout that the skew step had rebuilt at the 900 MHz grade's clocks, not from the released layout, because the step gave the grade to the layout's input record. The next step rebuilt the released layout, whose final DEF kept release 2.0's MD5, and its 1 GHz report is of that layout. The skew step now passes the grade to the report alone, and run 22's skew reports are of the released layouts.
- Coverage is 99.70% of lines and 99.26% of branches (802 of 808). Coverage leaves out unreachable code with written reasons (`signoff/vrd_common.toml`), among it the RS controller's grant-wait paths and write-back state, which never run because RS starts only after every engine has finished. That code is excluded, not removed.
- Mutant survivors with no test are listed in run 09 with their reasons: at the default seed the pin builder granted while engines request (an order that cannot occur) and engine 1's second mask request a cycle late. At other seeds two best-state search faults and the pin builder's byte count not reloaded, which need frames that the bench does not have. The clock-gate watch runs on the RTL only, as an extra bench, so it does not count at a release.
- Hand-off: the OpenROAD database comes from the DEF, so it lacks the router's own M5 blockages along the macros' pin edges, and its check compares timing in func at SS only. The router's extraction gives more capacitance than sign-off's, which costs the hand-off SDCs 7.7 ps of setup at SS on the full outline in both grades (6.4 ps on release 1.0's layout) and 9.5 ps on the compact derivative, and why the two extractions differ was not established. The timing models of func, capture and mbist leave out the bounds between `tck` and `core_clk` (`doc/integration.rst`). Release 1.1's views were written from a database read back from its DEF, so its abstract lists the pins in another order than release 1.0's. Release 2.0's and 3.0's views come from the layout flow's own database.
- The ECO's routing session holds every other net as special wiring, against which the router leaves out M2's end-of-line rules. A repair stage on the spliced DEF with every net regular cures what it misses (one spot in run 16), and the router's rule check and sign-off's routing check judge the result. The next ECO, on release 2.0's layout, reuses that stage, and its repair may move a neighbour, which the stage lists and `nets_rerouted` counts. `tools/eco.mk` reads the full outline's folder, so a metal-only change of the compact derivative first needs its base pointed at `build/flow_compact/` (`eco/README.rst`).
- The bench runs `events` in place of `lenerr`, since sign-off takes at most twelve runs, and `events` starts with the length-error sequence. A core reset within a cycle or two of a frame's status beat can drop that frame's event bits, which the bench and the model allow.
- The spare flip-flops have their clock tied low, so a fix that uses one must also connect its clock to the tree, and that timing is not checked ahead. The kit has no 2:1 mux cell, so a spare mux is an AO22 gate with an inverter.
- Not run at release 3.0: `make release GRADES=900mhz` and `make release OUTLINES=full` (the releases of the specification's grade alone and of the full outline alone, which run 22 did not need), the compact derivative at 1 GHz, and the rebuilds of releases 1.0 and 1.1 from their commits, whose commands are above and which have not run since runs 15 and 16. The unit areas carry no growth factor of their own beyond the placement density (0.6 on the full outline, 0.7 on the compact one), and the overlap test of the floorplan check is what stops a netlist that outgrows them.

## Building

You need the installed tools named in `tools/README.rst` and the sign-off command `signoff`, which is the project's sign-off: only SIGNOFF PASS is signed off. `OUTLINES` names the outlines that are laid out and signed off (`full compact` by default), and `GRADES` the speed grades that the full outline's sign-off, skew reports and hand-off views run at (`900mhz 1ghz` by default). Both outlines are built at `LAYOUT_GRADE` (`1ghz`), and the compact derivative is signed off at 900 MHz.

| command | does |
|---|---|
| `make ci` | the test command: sign-off's lock, design and bench checks of the full outline's two configurations, coverage and mutants at 900 MHz, the reset check, the full outline's layout flow through global placement at the 1 GHz grade, the equivalence check, `signoff --early` with both configurations and the floorplan check, then the compact derivative's placement, its lock and design checks, `signoff --early` on its placement, its floorplan check and its pin order check. It runs every step even after a failure (843 s, 11 of 11 steps, in a trial of db362e0 from a clean clone with an empty home folder). CI places both outlines. |
| `make release` | `make signoff` with `signoff run --release`, under which no item may stand open and extra benches do not count, for both grades of the full outline and for the compact derivative. `make release GRADES=900mhz` releases the specification's grade alone, and `make release OUTLINES=full` the full outline alone. Run 22 took 80 minutes at `SIGNOFF_JOBS=10`. |
| `make signoff` | the layout of each outline from the committed scripts, the reset check, then on the full outline the whole sign-off run of each grade in `GRADES` one after the other, the scan and BIST simulations, the floorplan check, the drop map, the skew report and hand-off views of each grade, the footprint check and its final DEF against `eco/release_2_0.md5`, and on the compact derivative its whole sign-off run, drop map, scan and BIST simulations, floorplan, pin order and skew checks, hand-off views and its final DEF against `eco/compact_3_0.md5`. It names every failed step (run 21's whole run took 20 minutes at ten jobs) |
| `make signoff-run-GRADE` | one grade's whole sign-off run (`signoff-run-900mhz` with `signoff/vrd.toml`, `signoff-run-1ghz` with `signoff/vrd_1ghz.toml`), with its report in `build/signoff/vrd/` or `build/signoff/vrd_1ghz/`; `signoff-run-compact` runs `signoff/vrd_compact.toml` into `build/signoff/vrd_compact/` |
| `make skew-report-GRADE` | the clock tree arrivals of the routed layout at SS, TT and FF under that grade's constraints, with ctrl and TCK against core |
| `make handoff-GRADE`, `make handoff-compact` | the grade's hand-off views in `build/handoff/GRADE/`: the routed database for the router and for OpenROAD, the DEF, GDS, LEF with supply pins, netlist, SPEF at SS, TT and FF, a timing model for each mode at each corner, each mode's SDC at the grade's clocks with every value resolved, and the scan chain files, pin order, bump feed points and spare groups, with the SDCs' slack against that grade's sign-off report; `handoff-compact` writes the compact derivative's views into `build/handoff/compact/` |
| `make footprint` | the drop-in check of the routed DEF, the flow's pin order and bump file and the 1 GHz hand-off abstract against release 1.0's footprint (`doc/footprint_1_0.txt`), one line per part, after the bad cases that must fail |
| `make compare-handoff` | a metal-only change's hand-off views (`build/eco/handoff`) against its base's (`build/handoff/1ghz`), failing when the abstract or the pin order differs or a view is missing, after its bad folders |
| `make eco` | the ECO stage of a metal-only change on the routed database in `build/flow/` (`eco/README.rst`), with its results in `build/eco/` |
| `make layout` | synthesis, then the layout flow to the routed database, DEF, GDS and netlist of each outline, in `build/flow/` (`layout-full`) and `build/flow_compact/` (`layout-compact`), at `LAYOUT_GRADE` |
| `make final-check`, `make final-check-compact` | the floorplan, scan, spare-cell and SLVT targets on the routed DEF of each outline, against that outline's targets |
| `make drop-map-full`, `make drop-map-compact` | sign-off's static drop of each outline drawn per rail with the feed points and macros, and the worst point of each rail, in `build/images/` |
| `make scan-sim`, `make bist-sim`, `make xcheck` | the scan and BIST simulations on the full outline's routed netlist (`scan-sim-compact`, `bist-sim-compact` on the derivative's), and the four-state reset check of the RTL, which serves both outlines |
| `make bench` | the testbench's runs in Verilator |
| `make model` | the model's self-test, then the test cases in `tests/cases/` |
| `make synth`, `make place`, `make place-compact` | synthesis, and each outline's layout through global placement |
| `make unit-maps` | the placed and the routed layout drawn with each unit in its own colour, with each unit's cells, area and extent |

`build/` holds every result. Make it a link to a folder outside the work tree, or let make create it.
