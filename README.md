# Veery-VRD

Veery-VRD is the Reed-Solomon-aided Viterbi redecoder of one downlink channel of a CCSDS satellite gateway. It takes the soft symbol pairs of a concatenated-code frame over AXI4-Stream, decodes the rate-1/2, K = 7 convolutional code with two Viterbi engines in parallel, derandomizes and decodes the interleaved RS(255,223) codewords, and decodes the frame again with every bit of the corrected codewords pinned, up to four passes, before it sends the transfer frame and a status beat. It is one flat ASAP7 block with about 68,000 standard cells and eight SRAM macros, with full scan, March C- memory BIST, an IEEE 1149.1 TAP and 33 groups of spare cells for metal-only fixes. Release 4.1 delivers it in two outlines with release 4.0's 49 clock gates, 28 of them on register banks that hold their value in most busy cycles, and about a fifth less standard-cell power than release 3.0, and mends five faults of release 4.0's RTL in the BIST handshake across resets, the TDO enable, `OUTPUT_BUSY` and the BIST pass bits at four engines. The full outline keeps release 1.0's outline, pins and bumps, and is signed off at 900 MHz, the core clock of the specification, and at a 1 GHz grade for downlinks with higher symbol rates. The compact derivative is the same netlist on a die of 148.176 x 234.360 um (34,727 um2 against 41,185 um2), signed off at 900 MHz, for a chip that places its four copies in smaller slots.

![Routed layout of release 4.1, full outline (run 28), each unit in its own colour: symbol banks on the west, engine 0 in the south-west, engine 1 on the north edge, the RS decoder above the stores in the south-east with a free band between, keep-out in the north-east](runs/images/r28_units_routed_full.png)

The engine count is two, set from the first synthesis as the count nearest the requirements' estimate of about 50,000 cells (70,461 cells at two engines, 89,478 at three, 108,615 at four). The requirements give the pass and latency goals at three engines and scale their Viterbi share with 3/E, so at two engines the goals are 7,205 and 30,821 cycles. The planned size is about 70,000 cells and eight macros, with nothing cut or added to move the count.

## Releases

**Release 4.1** is released at commit **ff98bdd**, which adds its release run's record. It mends five faults of release 4.0's RTL that the locked top-level testbench shows at the ports: a BIST request made after a TAP reset took the interrupted run's result, a core reset just after a BIST answer left the request unanswered, `tdo_en` changed on the rising edge of TCK, `STATUS` read 0 for a cycle with a frame in the output queue, and at four engines BIST_STATUS had no pass bit for macro 9. The RTL change is c4827ee, and both outlines were laid out again from it, the derivative with the incremental global routes after the repairs (its second complete route overflowed on the new netlist). Run 28 (`runs/r28_rtl_mend_4_1.rst`) is the whole sign-off of the new layouts with the record. Its release run, run 29 (`runs/r29_release_4_1.rst`), was `make release SIGNOFF_JOBS=10` from a clean checkout of **55c8655** with an empty build folder, both outlines and both grades, in 109 minutes. It gave `SIGNOFF PASS vrd: 29 passed`, `SIGNOFF PASS vrd_1ghz: 29 passed` and `SIGNOFF PASS vrd_compact: 29 passed` under the release bars (not applicable at each: frozen, antenna, rebuilt, levels, faults) and all 32 steps. Its final DEFs have the MD5 sums 8a74e9bc040bc4b3766782811763facb and 60ea9d6ee1a1b82abf0ea17e88733c8d, which `eco/release_4_1.md5` and `eco/compact_4_1.md5` hold as the base of a later metal-only change. To rebuild it:

```
git clone URL vrd-4.1 && cd vrd-4.1 && git checkout ff98bdd && make release
```

**Release 4.0** is commit **68bedb7**, which adds its release run's record. It keeps release 3.0's function, outlines, grades and footprints, and cuts the standard-cell power in the busy window (`power_mw` less `macro_power_mw`) by a fifth to a quarter in each configuration: 16.633 to 13.206 mW on the full outline at 900 MHz, 18.444 to 14.639 mW at 1 GHz and 16.616 to 12.632 mW on the compact derivative, against bounds of 14.97, 16.60 and 14.95 mW that each sign-off file holds as a goal. Run 23 (`runs/r23_power_breakdown.rst`) broke release 3.0's power down by unit and bank, and run 24 (`runs/r24_power_trials.rst`) tried the levers: 28 clock gates on banks that hold their value (RTL, proved equal to release 3.0's with each gate as its enable), hold repaired by path class, threshold recovery in a routed stage on both outlines, and a free band above the stores for global routing. A first release run, run 25 (`runs/r25_release_4_0.rst`), passed the three sign-offs but failed the derivative's footprint check, because engine 1's survivor memory stood 1.92 um north of release 3.0's place. Run 26 (`runs/r26_compact_places.rst`) holds the derivative's survivor memories at release 3.0's places, with a second complete global route after the repairs and one more M5 strap pair. Its release run, run 27 (`runs/r27_release_4_0.rst`), was `make release SIGNOFF_JOBS=10` from a clean checkout of **1eadf9c** with an empty build folder, both outlines and both grades, in 85 minutes. It gave `SIGNOFF PASS vrd: 29 passed`, `SIGNOFF PASS vrd_1ghz: 29 passed` and `SIGNOFF PASS vrd_compact: 29 passed` under the release bars (not applicable at each: frozen, antenna, rebuilt, levels, faults) and all 30 steps, `make footprint` against release 1.0 and `make footprint-compact` against release 3.0 among them. Its final DEFs have the MD5 sums 04f0322fba57008f4737867675ebd849 and d26d5244be246991f0bab19a8916d2ef, which `eco/release_4_0.md5` and `eco/compact_4_0.md5` hold. To rebuild it:

```
git clone URL vrd-4.0 && cd vrd-4.0 && git checkout 68bedb7 && make release
```

**Release 3.0** is commit **00599fe**, which adds its release run's record. It kept release 2.0's layout as the full outline and added the compact derivative. Its release run, run 22 (`runs/r22_release_3_0.rst`), was `make release SIGNOFF_JOBS=10` from a clean checkout of **af68ec1**, and gave SIGNOFF PASS under the release bars for `vrd`, `vrd_1ghz` and `vrd_compact` with 29 checks each and all 22 steps. Its full outline's final DEF had release 2.0's MD5 (be1d71b611ef36e25e819c1e470bd703, `eco/release_2_0.md5`) and its derivative's MD5 c32de55812413206c682bcf4f5065373 (`eco/compact_3_0.md5`). To rebuild it:

```
git clone URL vrd-3.0 && cd vrd-3.0 && git checkout 00599fe && make release
```

**Release 2.0** is commit **e651c6f**, which adds its release run's record, and release 3.0's commit builds its layout as its full outline. It has release 1.1's function (`ID` `56524402`, IDCODE `2A5D0001`, `FRAME_DONE` for good frames only) on a new layout, synthesized, placed and routed at the 1 GHz grade's clocks. The one routed layout is signed off twice: at 900 MHz against the specification's limits (`signoff/vrd.toml`) and at 1 GHz against the grade's own limits (`signoff/vrd_1ghz.toml`). `make release` builds it and runs both grades' sign-off under the release bars, one after the other. `make release GRADES=900mhz` releases the specification's grade alone, and in that case the README must say that the 1 GHz grade is not signed off. Its release run, run 19 (`runs/r19_release_2_0.rst`), was `make release SIGNOFF_JOBS=10` from a clean checkout of **f2ebd66** with an empty build folder and both grades. It gave **SIGNOFF PASS** under the release bars at both grades, `SIGNOFF PASS vrd: 29 passed` and `SIGNOFF PASS vrd_1ghz: 29 passed` (not applicable at each: frozen, antenna, rebuilt, levels, faults), and all eleven steps passed, in 61 minutes. The 1 GHz grade is signed off.

**Release 1.1** is commit **ea90fdf**, a metal-only change of release 1.0 on nine spare cells: `IRQ_STATUS.FRAME_DONE` marks good frames only, `ID` reads `56524402` and the TAP's IDCODE `2A5D0001`. It was built by its release run, run 16 (`runs/r16_release_1_1.rst`), `make release-1.1 SIGNOFF_JOBS=10` from a clean checkout of 677ba3a on 2026-12-22, and has not been rebuilt since. It gave **SIGNOFF PASS** under the release bars with 30 checks, `[frozen]` against release 1.0 among them, and all nine of the release 1.1 steps passed. To rebuild it:

```
git clone URL vrd-1.1 && cd vrd-1.1 && git checkout ea90fdf && make release-1.1
```

**Release 1.0** is commit **6e08d14**, which adds its release notes. It was built by its release run, run 15, `make release SIGNOFF_JOBS=10` from a clean checkout of a654473 on 2026-12-22, which gave **SIGNOFF PASS** under the release bars with all seven of the project's steps. Run 14 (`runs/r14_spare_cells.rst`) signed off the same layout with the record, and run 13 compares the block with the three-engine sign-off of run 07. To rebuild it:

```
git clone URL vrd-1.0 && cd vrd-1.0 && git checkout 6e08d14 && make release
```

Here URL is the repository's address. Rebuild an old release in a fresh clone like this, with no lock folder beside the checkout. Sign-off's lock check then has nothing to compare, and the limits are that commit's own copies, which equalled the locked limits of their time. Beside today's lock an old commit fails the lock's files check, because its benches hold older values and it has no limits of the 1 GHz grade.

The repository holds no tag. To make annotated tags of the releases, run `git tag -a v1.0 6e08d14 -m "Veery-VRD release 1.0"` and `git tag -a v1.1 ea90fdf -m "Veery-VRD release 1.1"`. For release 2.0, run `git tag -a v2.0 e651c6f -m "Veery-VRD release 2.0"`, for release 3.0 `git tag -a v3.0 00599fe -m "Veery-VRD release 3.0"` for release 4.0 `git tag -a v4.0 68bedb7 -m "Veery-VRD release 4.0"` and for release 4.1 `git tag -a v4.1 ff98bdd -m "Veery-VRD release 4.1"`. Release 2.0 is rebuilt the same way at e651c6f with `make release`.

RTL freeze: commit **9c1d0e3**, which set `NUM_ENGINES` to 2 and reopened the freeze of ad5362a with its reason. Every later RTL change needs a reason from a report, a review or a failing test, written in its commit. There are three since: 50ffa31, which folds release 1.1 into `rtl/`, `tb/` and `design.json` by applying the patch in `eco/` unchanged, 9f95804, release 4.0's clock gates, whose reason is run 23's breakdown (banks clocked in every busy cycle that take a new value in one cycle of 20 to 128), and c4827ee, release 4.1's mend, whose reason is the locked testbench of b7e3d85 failing all twelve runs on release 4.0's RTL. Releases 2.0 and 3.0 changed no RTL. The full outline is fixed at the freeze: core 156.924 x 251.100 um, die 161.244 x 255.420 um (41,185 um2), derived from the scan-inserted netlist at 54% utilization and 1.6:1 (`flow/config.mk`, run 10). The compact outline was derived from release 2.0's scan-inserted netlist at 65% and 1.6:1 with the full outline's keep-out in um: core 143.856 x 230.040 um, die 148.176 x 234.360 um (34,727 um2, `flow/compact.mk`, specification section "Release 3.0: the compact derivative"). Both outlines stay fixed, and the floorplan check holds a netlist to an upper bound of 55% and 66% with no floor. The locked limits hold each die area as a goal.

## Targets and results

Every figure below is from run 28, the whole sign-off with the record on the layouts of release 4.1 (commit 80be29f), at the grade that its column names. Run 29, release 4.1's release run from a clean checkout of 55c8655, rebuilt the same final DEFs and passed the record check against these figures. The source is sign-off's check of that configuration, or the project's step. One layout serves both grades of the full outline, so a figure of that layout alone is given once, in its 900 MHz column.

| target (specification, the 1 GHz grade's limits and the compact derivative's) | full, 900 MHz | full, 1 GHz | compact, 900 MHz | source |
|---|---|---|---|---|
| standard-cell power in the busy window (`power_mw` less `macro_power_mw`), at most 90% of release 3.0's (run 22) | 12.970 mW against 16.633 mW (-22.0%), bound 14.97 mW | 14.380 mW against 18.444 mW (-22.0%), bound 16.60 mW | 13.398 mW against 16.616 mW (-19.4%), bound 14.95 mW | sign-off goals, power |
| leakage no higher than release 3.0's | 0.271 mW against 0.326 mW | 0.271 mW against 0.326 mW | 0.292 mW against 0.344 mW | sign-off power |
| core clock at SS with 5% OCV and 33 ps setup uncertainty: 1,111 ps at 900 MHz, 1,000 ps at 1 GHz; release 4.0 floors +120, +25 and +120 ps | worst setup slack +152.8 ps at SS in func, capture and mbist (RS syndrome unit, `process_codeword[1]` to `stage_symbols[24]`), TNS 0 | +41.8 ps at SS in func, capture and mbist, the same path, TNS 0 | +121.4 ps at SS in capture, on the output path from `u_mbist.bist_active` to `s_axis_sym_tready`; +137.4 ps inside the block (engine 0's ACS metrics to the first search level); TNS 0 | sign-off slack |
| hold at FF, uncertainty 8 ps; release 4.0 floor +10 ps | +11.9 ps at FF in every mode, on a scan shift path into the RS syndrome unit | +11.9 ps, the same path | +12.9 ps at FF, on a scan shift path inside the RS syndrome unit | sign-off slack |
| ctrl at half the core clock, TCK 50 MHz, scan shift 100 MHz, all four modes closed | 84 of 84 slack items pass (shift setup +4,521 ps at SS) | 84 of 84 | 84 of 84 | sign-off slack |
| port budgets outside the block, the same in ps at both grades: symbol 445 ps, decoded output 500 ps, AXI4-Lite 1,220 ps | met, with the registers at each interface within sign-off's skew bound (worst 57.3 ps) | met | met | sign-off sdc, slack, clocks |
| one pass over a depth-5 frame within 7,205 cycles at two engines | `pass_cycles` 6,138 | 6,138 | 6,138 | sign-off goals |
| four-pass frame leaves within 30,821 cycles of its last symbol | `frame_latency_cycles` 24,013 | 24,013 | 24,013 | sign-off goals |
| die area at most 41,185 um2, in the 1 GHz grade at least 41,184 um2, and at most 34,800 um2 for the compact derivative | 41,185 um2 (161.244 x 255.420 um) | 41,185 um2 | 34,727 um2 (148.176 x 234.360 um) | sign-off goals |
| about 50,000 standard cells (the plan: about 70,000 at two engines) | 68,431 synthesized at the 1 GHz grade's clocks (68,064 in release 4.0), 77,610 placed, 660 of them spare and all unused | | the same netlist, 77,666 placed | sign-off size, `make final-check` |
| placed cell area no higher than release 3.0's | 11,662 um2 against 11,959 um2 | | 11,687 um2 against 12,121 um2 | sign-off placement |
| SRAM macros (eight at two engines) | 8, at release 1.0's places | | 8, at release 3.0's places | sign-off macros, `make footprint`, `make footprint-compact` |
| SLVT at most 25% of cells | 1.3% of the routed cells (1,019 of 77,610) | | 1.6% (1,230 of 77,666) | `make final-check` |
| outline fixed, utilization of the netlist at most 55% (full) and 66% (compact) | core 156.924 x 251.100 um, 53.05% in the floorplan check | | core 143.856 x 230.040 um, 63.81% | floorplan check |
| north-east keep-out, 20% x 25%, no cells, no routing through M7 | no cell, placement blockage and M1-M7 routing blockage in the final DEF | | the full outline's size, 31.428 x 62.910 um of core, no cell, placement and M1-M7 routing blockage | `make final-check` |
| drop-in footprint: die, core, keep-out, macros, pins, pin order, bump feed points, M8 and M9 straps, abstract | all nine parts equal to release 1.0's (`doc/footprint_1_0.txt`) | | all nine parts equal to release 3.0's compact layout (`doc/footprint_compact_3_0.txt`) | `make footprint`, `make footprint-compact` |
| bump feed points that sign-off reads equal to the flow's | 78 points equal to `signoff/outline_full.toml` | | 75 points equal to `signoff/outline_compact.toml` | `make feed-points-full`, `feed-points-compact` |
| global-route overflow at most 19 tracks, no overflowing gcell farther into a channel than at a store's pin edge | 19 tracks in the first global route, 14 before detailed routing, gcells reaching 0.186 um past the mask store's pin edge and none farther | | 11 tracks in the first global route and 11 before detailed routing, gcells reaching 0.144 um past the mask store's pin edge and none farther | the layout flow's overflow gate |
| signals on M1-M7, M8 and M9 power only | signals on M2-M7, 0 nets above M7, 0 router violations, DRC and LVS pass | | signals on M2-M7, 0 router violations, DRC and LVS pass | sign-off routing, drc, lvs |
| static IR drop 2.4% per rail at the busy power, no higher than release 3.0's | VDD 1.66%, VSS 1.94% (release 3.0: 1.72%, 2.00%) | VDD 1.84%, VSS 2.16% (1.91%, 2.23%) | VDD 1.77%, VSS 1.49% (1.83%, 1.62%) | sign-off ir |
| power over the window in which every engine runs | 49.03 mW, `macro_power_mw` 36.06 mW (estimates) | 54.48 mW, `macro_power_mw` 40.10 mW | 49.47 mW, `macro_power_mw` 36.07 mW | sign-off power |
| core-to-ctrl clock offset within the 30 ps the constraints allow | ctrl minus core +18.9 ps SS, +16.6 ps TT, +15.7 ps FF | | ctrl minus core +8.9 ps SS, +10.9 ps TT, +12.3 ps FF | layout flow's skew report |
| 16 scan chains balanced within one flop, lockup latches between clocks | chains of 858 to 859 flops, every scan flop stitched and enabled from `scan_en` | | chains of 858 to 859 flops | `make final-check`, `scan_summary.tsv` |
| spare cells for metal-only fixes, within about 30 um of every unit's cells, off the chains | 33 fixed groups of 20 cells, inputs tied, outputs open, with the farthest unit cell 26.2 um from a group | | 33 groups, farthest unit cell 22.9 um from a group | `make final-check` |
| scan shift, BIST and the reset check on the routed netlist | flush of all 16 chains and one capture pass (1,738 registers changed, none unknown, all as predicted), all eight BIST pass bits and a stuck cell failing its macro alone, no control output unknown after reset | BIST at 1 GHz by mbist slack | flush and capture (3,127 registers changed, none unknown), all eight BIST pass bits and a stuck cell failing its macro alone | `make scan-sim`, `bist-sim`, `xcheck`, `scan-sim-compact`, `bist-sim-compact` |
| testbench on RTL and netlists, coverage, mutants, with the clock-gate bench | every run passes at 1,111 ps on the RTL, the synthesized and the routed netlist (bench 17 of 17, gatesim 24 of 24 items), 99.58% of lines and 98.99% of branches, 29 of 30 and 19 of 20 mutants caught; the clock-gate bench finds 49 gates, each closed while idle and each new one pulsing less than its clock | the same at 1,000 ps | the same at 1,111 ps | sign-off bench, gatesim, coverage, mutants, `make gate-bench` |
| BIST answered once for every request under TAP and core resets, and one pass bit for every macro at every engine count | 523 trials of the BIST handshake bench pass (70 fail on release 4.0's RTL); BIST and a stuck survivor cell pass at three and four engines | | | `make bist-handshake`, `make bench-engines` |
| release 4.0's function but for the mend, `ID` `56524402`, IDCODE `2A5D0001` | the `events` and `registers` runs of the locked bench pass; each module with new clock gates proved equal to release 3.0's with the mend, with each new gate as its enable | pass | pass | sign-off bench, `make gate-equivalence` |
| the routed netlist equal to the synthesized netlist and to the RTL | equiv 6 of 6, rtl 7 of 7 items | the same | the same | sign-off equiv, rtl |
| hand-off views, with a routed database OpenROAD reads | every view written and checked in `build/handoff/900mhz/`, the SDCs' slack in sta within 11.6 ps (setup) and 0.6 ps (hold) of sign-off's | the same in `build/handoff/1ghz/`, within 11.6 and 0.6 ps (setup +30.2 ps at SS against sign-off's +41.8 ps) | every view written and checked in `build/handoff/compact/`, within 11.8 ps (setup) and 0.7 ps (hold) | `make handoff-900mhz`, `handoff-1ghz`, `handoff-compact` |

## What is closed and what is open

Closed for release 4.1:

- the RTL mend (c4827ee) of the five faults that the locked testbench of b7e3d85 shows on release 4.0's RTL: the BIST sequencer answers a run only if its request stayed raised and keeps a given answer through a core reset, its clock gate samples a request that falls as the core's reset ends, `tdo_en` changes on the falling edge of TCK, `OUTPUT_BUSY` covers the output queue, and BIST_STATUS has a pass bit for every macro (11 bits at two and three engines, 12 at four); every bench run passes, and `tb/pending` holds only its locked header
- the project's own tests of the mend, each seen to fail on release 4.0's RTL: the BIST handshake bench (`make bist-handshake`, 523 trials of TAP and core resets, 70 failing before the mend) and the BIST runs at three and four engines (`make bench-engines`), both in CI and in `make signoff`
- the clock-gate equivalence with the mended files on release 3.0's side, after a guard that each was release 3.0's own until the mend (seen to fail on a file that release 4.0 changed)
- the specification, interface, integration notes, review rows DR-46 to DR-51 and release notes with release 4.1, and the specification's RS run of 860 to 988 cycles with 16 errors in every codeword, longest with the errors in the first symbols, with eleven behaviours at the ports stated
- new layouts of both outlines from the mended netlist, the derivative with the incremental global routes after the repairs (its second complete route overflowed 21 tracks, run 28), and the whole sign-off with the record (run 28, 32 of 32 steps)
- release 4.1: in run 29, `make release` from a clean checkout of 55c8655, SIGNOFF PASS under the release bars for `vrd`, `vrd_1ghz` and `vrd_compact` with 29 checks each and all 32 steps, with new base checksums of both final DEFs (`eco/release_4_1.md5`, `eco/compact_4_1.md5`)
- releases 1.0 to 4.0, each built by its own release run from its own commit, with the commands above to rebuild them

`signoff/pending` does not exist, since no check is open.

Open and known weaknesses:

- The compact derivative's setup at SS is +121.4 ps, 1.4 ps above release 4.0's floor of +120 ps, on the output path from the BIST-active register to `s_axis_sym_tready` in capture mode. The hand-off SDCs read it 11.8 ps lower, +109.6 ps, so a top level timed with the derivative's hand-off views sees less than the floor on that port. The full outline reads +152.8 ps at 900 MHz and +41.8 ps at 1 GHz (+30.2 ps in its hand-off SDCs).
- Hold is +11.9 ps at FF on the full outline and +12.9 ps on the derivative, against the floor of +10 ps, with 2,534 and 2,881 hold buffers (release 4.0: 3,036 and 2,497).
- The full outline's first global route has 19 tracks of overflow, exactly the gate's bound, and the derivative's 11. The derivative now keeps the incremental routes after the repairs, which run 26's netlist could not (one gcell 9.8 um inside the bank channel), while the second complete route that run 26 needed overflowed 21 tracks on the mended netlist. Overflow around the mask store's north end varies from netlist to netlist, so a change of the netlist can stop either layout at the gate, and the derivative may then need `VRD_GRT_REROUTE` again or a floorplan trial of its own.
- The derivative draws 13.398 mW of standard-cell power, 0.77 mW more than release 4.0's derivative and within its bound of 14.95 mW.
- Three banks keep their clocks for a stated reason: the soft-symbol store's read register (its gate overflowed the bank channel), the pin flags (a gate would need a new decode of the step address) and the ACS metrics (a new value in over a quarter of the cycles). Smaller cluster drivers raised the clock tree's power and were not taken (run 24). No data gating is used, since the paths that it would serve bind 1 GHz.
- Power and IR rest on the locked macro estimates (5 and 3 mW at 900 MHz, 5.56 and 3.34 mW at 1 GHz) and on the memories' typical-only timing views, which the constraints derate by 10%.
- `make gate-equivalence` takes release 3.0's modules and the mend's files of c4827ee from the history, so it runs in `make signoff` and `make release` but not in `make ci`, whose checkout may hold no history. A wrong enable on the engine's symbol buffer gate ends that proof with no answer (exit 2), which fails the step, rather than with a counterexample.
- The survivor memories stand at release 1.0's places (full outline) and release 3.0's (derivative) only because `VRD_SURVIVOR_Y` in `flow/config.mk` and `flow/compact.mk` holds their lower edges there.
- The cell count is 1.4 times the requirements' estimate at two engines (runs 10 and 18), and the RS decoder does not fit the channel between the east stores, so it stands above the stores (run 11, run 20).
- The full outline's bump array must stand 25 um north of the die's centre, with the pads of its south and north rows reaching 5.3 um beyond the die. The compact derivative's array is centred, and two of its bumps stand over or at the keep-out, where they feed M8 and M9 alone (`doc/integration.rst`).
- The compact derivative is signed off at 900 MHz only. It is laid out at the 1 GHz grade's clocks like the full outline, but not judged at 1 GHz.
- Coverage is 99.58% of lines and 98.99% of branches. Coverage leaves out unreachable code with written reasons (`signoff/vrd_common.toml`), among it the RS controller's grant-wait paths and write-back state. That code is excluded, not removed.
- Mutant survivors with no test are listed in run 09 with their reasons: at the default seed the pin builder granted while engines request (an order that cannot occur) and engine 1's second mask request a cycle late. The clock-gate bench runs on the RTL only, as an extra bench, so it does not count at a release.
- Hand-off: the OpenROAD database comes from the DEF, so it lacks the router's own M5 blockages along the macros' pin edges, and its check compares timing in func at SS only. The router's extraction gives more capacitance than sign-off's, and why the two extractions differ was not established. The timing models of func, capture and mbist leave out the bounds between `tck` and `core_clk` (`doc/integration.rst`).
- The ECO's routing session holds every other net as special wiring, against which the router leaves out M2's end-of-line rules, and a repair stage cures what it misses. `tools/eco.mk` reads the full outline's folder, so a metal-only change of the compact derivative first needs its base pointed at `build/flow_compact/` (`eco/README.rst`).
- The bench runs `events` in place of `lenerr`, since sign-off takes at most twelve runs. A core reset within a cycle or two of a frame's status beat can drop that frame's event bits, which the bench and the model allow.
- The spare flip-flops have their clock tied low, so a fix that uses one must also connect its clock to the tree. The kit has no 2:1 mux cell, so a spare mux is an AO22 gate with an inverter.
- `make eco` and `flow/eco_edit.tcl` hold release 1.1's metal-only edit, which the new layouts do not need. It runs as release 1.1's ECO at ea90fdf (`make release-1.1`), outside the build and CI, and the next metal-only change replaces the edit with its own on release 4.1's base.
- Not run at release 4.1: `make release GRADES=900mhz` and `make release OUTLINES=full`, the compact derivative at 1 GHz, and the rebuilds of releases 1.0 to 4.0 from their commits, whose commands are above and which have not run since their own release runs (runs 15, 16, 19, 22 and 27).

## Building

You need the installed tools named in `tools/README.rst` and the sign-off command `signoff`, which is the project's sign-off: only SIGNOFF PASS is signed off. `OUTLINES` names the outlines that are laid out and signed off (`full compact` by default), and `GRADES` the speed grades that the full outline's sign-off, skew reports and hand-off views run at (`900mhz 1ghz` by default). Both outlines are built at `LAYOUT_GRADE` (`1ghz`), and the compact derivative is signed off at 900 MHz.

| command | does |
|---|---|
| `make ci` | the test command: sign-off's lock, design and bench checks of the full outline's two configurations, coverage and mutants at 900 MHz, the reset check, the clock-gate bench with its census case, the BIST handshake bench, the BIST runs at three and four engines, the power breakdown's bad case, the full outline's layout flow through global placement at the 1 GHz grade, the equivalence check, `signoff --early` with both configurations and the floorplan check, then the compact derivative's placement, its lock and design checks, `signoff --early` on its placement, its floorplan check and its pin order check. It runs every step even after a failure (1,116 s, 15 of 15 steps, in a trial of ccff7e7 from a clean clone with an empty home folder, with nothing else running; the same trial of 55c8655, before both grades' early runs and both engine counts went side by side, took 1,304 s). CI places both outlines. |
| `make release` | `make signoff` with `signoff run --release`, under which no item may stand open and extra benches do not count, for both grades of the full outline and for the compact derivative. `make release GRADES=900mhz` releases the specification's grade alone, and `make release OUTLINES=full` the full outline alone. Run 29 took 109 minutes at `SIGNOFF_JOBS=10`. Sign-off compares its figures with `runs/signoff.csv`, so after a change that moves them, run `make signoff-run-900mhz signoff-run-1ghz signoff-run-compact SIGNOFF_FLAGS=--record` and commit the file first. |
| `make signoff` | the layout of each outline from the committed scripts, the reset check, the clock-gate bench, the BIST handshake bench, the BIST runs at three and four engines and the gate equivalence against release 3.0, then on the full outline its feed points, the whole sign-off run of each grade in `GRADES` one after the other with its power breakdown, the scan and BIST simulations, the floorplan check, the drop map, the skew report and hand-off views of each grade, the footprint check and its final DEF against `eco/release_4_1.md5`, and on the compact derivative its feed points, its whole sign-off run with its power breakdown, drop map, scan and BIST simulations, floorplan, pin order and skew checks, hand-off views, its footprint against release 3.0's and its final DEF against `eco/compact_4_1.md5`. It names every failed step |
| `make signoff-run-GRADE` | one grade's whole sign-off run (`signoff-run-900mhz` with `signoff/vrd.toml`, `signoff-run-1ghz` with `signoff/vrd_1ghz.toml`), with its report in `build/signoff/vrd/` or `build/signoff/vrd_1ghz/`; `signoff-run-compact` runs `signoff/vrd_compact.toml` into `build/signoff/vrd_compact/` |
| `make skew-report-GRADE` | the clock tree arrivals of the routed layout at SS, TT and FF under that grade's constraints, with ctrl and TCK against core |
| `make handoff-GRADE`, `make handoff-compact` | the grade's hand-off views in `build/handoff/GRADE/`: the routed database for the router and for OpenROAD, the DEF, GDS, LEF with supply pins, netlist, SPEF at SS, TT and FF, a timing model for each mode at each corner, each mode's SDC at the grade's clocks with every value resolved, and the scan chain files, pin order, bump feed points and spare groups, with the SDCs' slack against that grade's sign-off report; `handoff-compact` writes the compact derivative's views into `build/handoff/compact/` |
| `make footprint` | the drop-in check of the routed DEF, the flow's pin order and bump file and the 1 GHz hand-off abstract against release 1.0's footprint (`doc/footprint_1_0.txt`), one line per part, after the bad cases that must fail |
| `make footprint-compact` | the same check of the compact derivative against release 3.0's compact layout (`doc/footprint_compact_3_0.txt`) |
| `make feed-points-full`, `make feed-points-compact` | the flow's bump feed points against the committed ones that sign-off reads (`signoff/outline_full.toml`, `signoff/outline_compact.toml`) |
| `make power-breakdown-NAME` | standard-cell power of the sign-off run in `build/signoff/NAME/` by unit, kind of cell and register bank, with the flip-flops' clock and load shares and the hold buffers by class (`scripts/power_breakdown.py`) |
| `make gate-equivalence`, `make gate-bench` | each module with new clock gates against release 3.0's, with each gate as its enable (needs the history), and the clock-gate bench |
| `make bist-handshake` | the BIST handshake bench in Verilator: the TAP and the BIST sequencer with their two synchronizers on their own, under TAP resets through a run and its answer and core resets at every cycle from the request to the run's start and around its answer. Every request must be answered once, refused or with its own run's pass bits, and the next request on an idle block must run (log in `build/bist_handshake/`) |
| `make -f tools/pnr.mk hold-classes HOLD_DB=... HOLD_WIRES=...` | the hold endpoints under 10 to 17 ps at FF by class (port, scan shift, internal) on a database of the layout |
| `make compare-handoff` | a metal-only change's hand-off views (`build/eco/handoff`) against its base's (`build/handoff/1ghz`), failing when the abstract or the pin order differs or a view is missing, after its bad folders |
| `make eco` | the ECO stage of a metal-only change on the routed database in `build/flow/` (`eco/README.rst`), with its results in `build/eco/` |
| `make layout` | synthesis, then the layout flow to the routed database, DEF, GDS and netlist of each outline, in `build/flow/` (`layout-full`) and `build/flow_compact/` (`layout-compact`), at `LAYOUT_GRADE` |
| `make final-check`, `make final-check-compact` | the floorplan, scan, spare-cell and SLVT targets on the routed DEF of each outline, against that outline's targets |
| `make drop-map-full`, `make drop-map-compact` | sign-off's static drop of each outline drawn per rail with the feed points and macros, and the worst point of each rail, in `build/images/` |
| `make scan-sim`, `make bist-sim`, `make xcheck` | the scan and BIST simulations on the full outline's routed netlist (`scan-sim-compact`, `bist-sim-compact` on the derivative's), and the four-state reset check of the RTL, which serves both outlines |
| `make bench` | the testbench's runs in Verilator |
| `make bench-engines` | the testbench's `bist` run, and its `bist_fault` run with a stuck cell in the last engine's survivor memory, at three and four engines, whose BIST_STATUS has 11 and 12 bits (`scripts/bench_engines.sh`) |
| `make model` | the model's self-test, then the test cases in `tests/cases/` |
| `make synth`, `make place`, `make place-compact` | synthesis, and each outline's layout through global placement |
| `make unit-maps` | the placed and the routed layout drawn with each unit in its own colour, with each unit's cells, area and extent |

`build/` holds every result. Make it a link to a folder outside the work tree, or let make create it.
