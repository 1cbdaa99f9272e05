# Runs

One row per run that decided something. Figures are at the SS corner with the constraints' 5% derates and 33 ps setup uncertainty. Hold, overflow and DRC come from the clock tree and routing, from run 04 on. Figures are the flow's own except where the run names sign-off. Run 07 holds the whole sign-off runs.

| run | commit | stage reached | setup WNS | TNS | hold | overflow | DRC | standard-cell area |
|---|---|---|---|---|---|---|---|---|
| [01](r01_first_synthesis.rst) first synthesis, engine count | 9f2dd64 | synthesis | -6 ps (estimate) | | | | | 21,813 um2 (89,478 cells) |
| [02](r02_first_placement.rst) first placements | before cb9e6e8 | global placement | -71 ps, then +55.9 ps | 0 | not run | not run | not run | 14,076 um2 |
| [03](r03_ci_placement.rst) CI run on a clean checkout | e4e05fc | global placement | +16.9 ps func, +14.2 ps capture | 0 | not run | not run | not run | 14,027 um2 (90,410 cells) |
| [04](r04_first_route.rst) clock trees, routing, GDS | d5e5480 (working tree) | GDS | +16.4 ps | 0 | +9.95 ps | 2 tracks | 0 | 24,494 um2 with macros |
| [05](r05_mutants.rst) mutant check | e4e05fc, 4197d20 | RTL | | | | | | |
| [06](r06_first_signoff_items.rst) sign-off items on the routed layout | d43a1cb (scripts) | routed, eight sign-off checks | +27.4 ps (sign-off) | 0 | +6.2 ps (sign-off) | 0 | 0 | 15,056 um2 cells |
| [04](r04_first_route.rst) `make layout` from committed scripts | d43a1cb | GDS | +25.9 ps (flow) | 0 | | | 0 | |
| CI run on a clean checkout, with the locked limits beside it | bf8085f | global placement | +78.5 ps func, +38.1 ps capture | 0 | | | | |
| [07](r07_whole_signoff.rst) first whole sign-off run | a7930d2 (layout), 121b1b4 (RTL) | sign-off, all checks | -530.8 ps capture SS, +47.3 ps func (sign-off) | -85.9 ns capture SS | +9.7 ps (FF) | | 0 | 15,056 um2 cells |
| [07](r07_whole_signoff.rst) second whole sign-off run: SIGNOFF PASS | 7590894 (layout), ad5362a (RTL), c3d508b (bench) | sign-off, all checks | +61.8 ps (SS, every mode) | 0 | +12.4 ps (FF) | 3 tracks | 0 | 15,072 um2 cells (53.7%) |
| [07](r07_whole_signoff.rst) `make signoff` from a clean checkout: SIGNOFF PASS, 7 of 7 steps | 3134845 | sign-off, all checks and the project's checks | +61.8 ps (SS) | 0 | +12.4 ps (FF) | 3 tracks | 0 | 15,072 um2 cells (53.7%) |
| [08](r08_two_engine_rtl.rst) RTL and bench at two engines | 9c1d0e3 (RTL), 8beb077 (bench) | RTL bench, coverage, synthesis | -25 ps (estimate) | | | | | 18,955 um2 (71,037 cells) |
| [09](r09_mutants_two_engines.rst) mutants and coverage at two engines, with a better test for each survivor | 9c1d0e3 (RTL), 3dda96d (bench) | RTL bench, coverage, mutants | | | | | | |
| [10](r10_two_engine_synthesis.rst) first synthesis at two engines, the outline | 9c1d0e3 | synthesis, floorplan | -25 ps (estimate) | | | | | 11,222 um2 as scan twins (71,037 cells) |
| [11](r11_two_engine_floorplan.rst) areas over the whole free core | 2d6b007 (working tree) | global placement | -108.8 ps (placed, ideal clocks) | | | | | |
| [11](r11_two_engine_floorplan.rst) RS decoder across the store channel's mouth | 2d6b007 (working tree) | global placement | -9.3 ps (placed, ideal clocks) | -9.3 ps | | | | |
| [11](r11_two_engine_floorplan.rst) final arrangement, centred bump array | 2d6b007 | GDS, sign-off slack, electrical, power, ir | +44.3 ps (sign-off) | 0 | +11.9 ps (FF, sign-off) | 2 tracks | 0 | 11,925 um2 cells; drop 1.42% / 2.25% |
| [12](r12_two_engine_signoff.rst) whole sign-off at two engines: SIGNOFF PASS | 8a34ae5 (layout), 9c1d0e3 (RTL), b8fd503 (bench) | sign-off, all checks and the project's checks | +44.3 ps (SS, every mode but shift) | 0 | +11.9 ps (FF) | 2 tracks | 0 | 11,925 um2 cells (53.5%); drop 1.72% / 2.00% |
| [12](r12_two_engine_signoff.rst) `make signoff` from a clean checkout: SIGNOFF PASS, 29 checks with the record, 7 of 7 steps | 161f069 | sign-off, all checks, the project's checks and hand-off | +44.3 ps (SS) | 0 | +11.9 ps (FF) | 2 tracks | 0 | 11,925 um2 cells (53.5%) |
| [13](r13_three_and_two_engines.rst) three engines against two | runs 07 and 12 | comparison | | | | | | |
| [14](r14_spare_cells.rst) spare cells: 33 fixed groups of 20 cells, whole sign-off with the record: SIGNOFF PASS | 9710845 (layout), 9c1d0e3 (RTL) | sign-off, all checks and the project's checks | +29.3 ps (SS, every mode but shift) | 0 | +12.0 ps (FF) | 2 tracks | 0 | 11,923 um2 cells (53.5%); drop 1.71% / 2.00% |
| [15](r15_release.rst) release 1.0: `make release` from a clean checkout, SIGNOFF PASS under the release bars with 29 checks, 7 of 7 steps | a654473 | sign-off with the release bars, the project's checks and hand-off | +29.3 ps (SS) | 0 | +12.0 ps (FF) | 2 tracks | 0 | 11,923 um2 cells (53.5%); drop 1.71% / 2.00% |
| [16](r16_release_1_1.rst) release 1.1: `make release-1.1` from a clean checkout, the ECO on nine spare cells with its own configuration, SIGNOFF PASS under the release bars with 30 checks (frozen among them), 9 of 9 steps | 677ba3a | ECO on the routed layout, sign-off with the release bars, the project's checks and hand-off | +29.3 ps (SS) | 0 | +12.0 ps (FF) | | 0 | 11,923 um2 cells (53.5%); drop 1.71% / 2.00%; 20 nets rerouted, no cell changed |
| [17](r17_timing_1ghz.rst) release 1.1's layout timed at 1 GHz, no new layout: failing endpoints by unit and interface | 7eb8a66 (configuration), run 16's layout | sign-off slack at the grade's clocks | -81.7 ps (SS, func, capture, mbist; sign-off) | -19.0 ns, 560 endpoints | +12.0 ps (FF) | | | |
| [18](r18_first_1ghz_layout.rst) first 1 GHz layout: synthesis and repair at the grade's clock, survivor memories held at release 1.0's places; whole sign-off at both grades with the record: SIGNOFF PASS vrd and vrd_1ghz | d8273cf (layout), f2ebd66 (record) | sign-off, all checks, hand-off, footprint | +37.5 ps at 1 GHz, +148.5 ps at 900 MHz (SS, sign-off) | 0 | +8.3 ps (FF) | 19 tracks | 0 | 11,959 um2 cells (54.06% scan-inserted); SLVT 2.4%; drop 1.91% / 2.23% at 1 GHz |
| [19](r19_release_2_0.rst) release 2.0: `make release` from a clean checkout, both grades, SIGNOFF PASS under the release bars for `vrd` and `vrd_1ghz` with 29 checks each, 11 of 11 steps | f2ebd66 | sign-off of both grades with the release bars, the project's checks, hand-off of both grades, footprint | +37.5 ps at 1 GHz, +148.5 ps at 900 MHz (SS) | 0 | +8.3 ps (FF) | 19 tracks | 0 | 11,959 um2 cells; SLVT 2.4%; drop 1.91% / 2.23% at 1 GHz |
| [20](r20_compact_floorplan.rst) compact derivative: five floorplan and grid trials on the 143.856 x 230.040 um core, judged at global route and by sign-off's routing, slack, power and IR; VSS on the bump corners and a routed hold stage kept | 5855277 and the trial's change | GDS in build/trials, sign-off checks --only | +139.2 ps at 900 MHz (SS, sign-off, trial B) | 0 | +16.9 ps (FF, sign-off, trial B; +7.6 ps without the hold stage) | 15 tracks (B), 16 (D), 98 (E) | 0 | 11,970 um2 cells (trial A, 65.00% scan-inserted); drop 1.82% / 1.59% (B), 1.35% / 2.37% (C) |
| [21](r21_compact_signoff.rst) compact derivative: whole sign-off at 900 MHz with the record; the first run failed crossings on a scan chain through the ctrl reset synchronizer, the stitching changed, the rebuilt layout gave SIGNOFF PASS vrd_compact with 28 checks and passed every project step | caf3854 (first run), 93e3d15 (second) | sign-off, all checks, the project's steps, hand-off | +150.2 ps at 900 MHz (SS, sign-off) | 0 | +17.0 ps (FF) | 18 tracks | 0 | 12,121 um2 cells (65.00% scan-inserted, 64.2% by sign-off); SLVT 2.6%; drop 1.83% / 1.62%; die 34,726.5 um2 |
| [22](r22_release_3_0.rst) release 3.0: `make release` from a clean checkout, both outlines, SIGNOFF PASS under the release bars for `vrd`, `vrd_1ghz` and `vrd_compact` with 29 checks each, 22 of 22 steps, the full outline's final DEF equal to release 2.0's | af68ec1 | both layouts, three sign-offs with the release bars, the project's steps and hand-off on each | +148.5 / +37.5 ps (full, 900 MHz / 1 GHz), +150.2 ps (compact) at SS | 0 | +8.3 ps (full), +17.0 ps (compact) at FF | 19 / 18 tracks | 0 | 11,959 / 12,121 um2 cells; die 41,184.9 / 34,726.5 um2; drop 1.72% / 2.00% (full, 900 MHz), 1.83% / 1.62% (compact) |
| [23](r23_power_breakdown.rst) release 3.0's standard-cell power broken down before release 4.0: sign-off's power check on release 3.0's layouts rebuilt from the head, summed by group, unit, kind of cell and bank, with the share of flip-flops that take a new value and the levers ranked; the cause of the derivative's 1,929 routed hold buffers | cceb8eb | release 3.0's layouts, sign-off power and IR | +148.5 / +37.5 / +150.2 ps (run 22) | 0 | +8.3 / +17.0 ps (run 22) | 19 / 18 tracks | 0 | 16.633 / 18.444 / 16.616 mW standard cells (`vrd` / `vrd_1ghz` / `vrd_compact`) |
| [24](r24_power_trials.rst) power recovery trials: clock gates on holding banks, cluster drivers (rejected), hold by path class with a routed stage on both outlines, threshold recovery, a band above the stores against overflow; 14 trials judged at the overflow gate and by sign-off's power, slack and IR | c3f8363 to 96b04f6 | routed trials, sign-off power, slack and IR | +137.0 / +26.0 / +140.5 ps (t5, t5g) | 0 | +11.8 / +12.1 ps (sign-off) | 9 / 16 tracks | 0 | 13.206 / 14.639 / 13.128 mW standard cells |
| [25](r25_release_4_0.rst) release run of release 4.0: `make release` from a clean checkout, both outlines, SIGNOFF PASS under the release bars for `vrd`, `vrd_1ghz` and `vrd_compact` with 29 checks each, 29 of 30 steps; `footprint-compact` failed on engine 1's survivor memory, 1.92 um north of release 3.0's place, so release 4.0 is not released | 1bfae40 | both layouts, three sign-offs with the release bars, the project's steps and hand-off on each | +137.0 / +26.0 / +140.5 ps | 0 | +11.8 / +12.1 ps | 9 / 16 tracks | 0 | 13.206 / 14.639 / 13.128 mW standard cells; cell area 11,682 / 11,646 um2 |
| [26](r26_compact_places.rst) the derivative's survivor memories at release 3.0's places: trial t8 stopped by the overflow gate (a gcell inside the bank channel after the incremental route of the hold repair), a second complete global route after the repairs (t9, VSS drop 1.6681% above release 3.0's), one more M5 pair at the east bank column (t10); whole sign-off of the derivative with the record: SIGNOFF PASS `vrd_compact`, footprint against release 3.0 passes | 8ab5ded, f8ba654, 4185507 (scripts), 1eadf9c (record) | the derivative's layout, whole sign-off with the record, hand-off and footprint | +145.4 ps (compact, sign-off) | 0 | +11.4 ps (sign-off) | 8 / 14 tracks (first / second route) | 0 | 12.632 mW standard cells; cell area 11,569 um2; drop 1.7797% / 1.4898% |
| [27](r27_release_4_0.rst) release run of release 4.0: `make release` from a clean checkout, both outlines, SIGNOFF PASS under the release bars for `vrd`, `vrd_1ghz` and `vrd_compact` with 29 checks each, all 30 steps, `footprint` and `footprint-compact` among them; release 4.0 is released | 1eadf9c | both layouts, three sign-offs with the release bars, the project's steps and hand-off on each | +137.0 / +26.0 / +145.4 ps | 0 | +11.8 / +11.4 ps | 9 / 14 tracks (last route, full / compact) | 0 | 13.206 / 14.639 / 12.632 mW standard cells; cell area 11,682 / 11,569 um2 |
| [28](r28_rtl_mend_4_1.rst) RTL mend of release 4.1 (BIST handshake across resets, TDO enable, OUTPUT_BUSY, BIST pass bits at four engines) with the BIST handshake bench and the BIST runs at three and four engines; new layouts of both outlines, the derivative with the incremental global routes (its second complete route overflowed 21 tracks); whole sign-off with the record, SIGNOFF PASS `vrd`, `vrd_1ghz`, `vrd_compact` with 28 checks each, 32 of 32 steps | 80be29f | whole sign-off | +152.8 / +41.8 / +121.4 ps (sign-off) | 0 | +11.9 / +11.9 / +12.9 ps (sign-off) | 19 and 14 tracks full, 11 and 11 compact | 0 | 11,662 um2 full, 11,687 um2 compact |
| [29](r29_release_4_1.rst) release run of release 4.1: `make release` from a clean checkout, both outlines, SIGNOFF PASS under the release bars for `vrd`, `vrd_1ghz` and `vrd_compact` with 29 checks each, all 32 steps, both final DEFs at their base checksums; release 4.1 is released | 55c8655 | release | +152.8 / +41.8 / +121.4 ps (sign-off) | 0 | +11.9 / +11.9 / +12.9 ps (sign-off) | as run 28 | 0 | as run 28 |
