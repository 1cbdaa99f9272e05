# Runs

One row per run that decided something. Figures are at the SS corner with the constraints' 5% derates and 33 ps setup uncertainty. Hold, overflow and DRC need the clock tree and routing, which no run has reached yet.

| run | commit | stage reached | setup WNS | TNS | hold | overflow | DRC | standard-cell area |
|---|---|---|---|---|---|---|---|---|
| [01](r01_first_synthesis.rst) first synthesis, engine count | 9f2dd64 | synthesis | -6 ps (estimate) | | | | | 21,813 um2 (89,478 cells) |
| [02](r02_first_placement.rst) first placements | before cb9e6e8 | global placement | -71 ps, then +55.9 ps | 0 | not run | not run | not run | 14,076 um2 |
| [03](r03_ci_placement.rst) CI run on a clean checkout | e4e05fc | global placement | +16.9 ps func, +14.2 ps capture | 0 | not run | not run | not run | 14,027 um2 (90,410 cells) |
