# hde

hde is the extendible-hash directory engine of a key-value SSD controller. It hashes each 256-bit host key, returns the bucket pointer from a directory of 4,096 entries in eight SRAM banks, and rewrites and doubles that directory on split commands while logging every change to DRAM over AXI4. The block is closed flat as one level, `hde`, on ASAP7 with the metal stack cut to M1 through M7, at 800 MHz and as a 937.5 MHz speed grade.

<img src="runs/hde_routed.png" alt="Routed layout of hde, run 33" width="320">

The last signed-off release is 1.4 (commit 3e33457, run 32, `runs/32-release-1.4.rst`), and it carries a fault of error injection: an `INJECT_CTRL` write at or just after the grant that consumes the arm is lost or leaves an arm that never acts. The mended design is release 1.5, built and judged by run 33 in the working folder (`runs/33-release-1.5.rst`). **Release 1.5 is not signed off.** Sign-off passes on the grade and ECO 2, but the `clk_core` tree misses its targets: the clock-pin slew of `hde` and `hde_eco1` at TT fails sign-off, and the own clock report finds the skew of `hde` and `hde_eco1` and the insertion delay of the grade and ECO 2 over their limits. Release 1.5 is commit f4b20c2, and CI passed on a clean clone of it. The four configurations keep one footprint, with the same die, pins and SRAM places:

| Configuration | What it is | Sign-off of release 1.5 (run 33) |
|---|---|---|
| `hde` | the block at 800 MHz | SIGNOFF FAIL with `--release` on `clocks` (clock-pin slew at TT, listed as open); own clock report over its skew limit |
| `hde_eco1` | `hde` with ECO 1, the register `ECC_ERROR`, applied to its final database | SIGNOFF FAIL with `--release` on `clocks` (clock-pin slew at TT, listed as open); own clock report over its skew limit |
| `hde_937` | `hde_eco1`'s function at 937.5 MHz, with the AXI B channel registered at the port and 44 spare cell groups, built from synthesis | SIGNOFF PASS with `--release`; own clock report over its insertion limit |
| `hde_937_eco2` | the grade with ECO 2, the drain idle bit `STATUS[5]`, made from its spares in metal alone | SIGNOFF PASS with `--release`; own clock report over its insertion limit, `test-eco2-buffer` fails |

## Targets and results

Every figure is from run 33 at commits d30c92a to f4b20c2, in the working folder. SRAM timing and power rest on the typical-only `fakeram_256x64` view, so those figures are estimates. A figure in bold misses its target.

| Target | Limit | `hde` | `hde_eco1` | `hde_937` | `hde_937_eco2` |
|---|---|---|---|---|---|
| `clk_core` period | 1.25 ns; grade 1.0667 ns | 1.25 ns | 1.25 ns | 1.0667 ns | 1.0667 ns |
| Setup at SS (0.63 V, 100 C), 5% OCV, 40 ps uncertainty | 0 ps slack | +113.6 ps | +113.9 ps | +39.3 ps | +36.7 ps |
| Hold at SS, TT and FF, 8 ps uncertainty, every mode | 0 ps slack | +4.4 ps (FF) | +4.2 ps (FF) | +8.2 ps (FF) | +8.2 ps (FF) |
| Shift and capture modes, setup at SS | 0 ps slack | +530.0, +213.7 ps | +532.7, +213.0 ps | +367.4, +310.7 ps | +300.1, +308.6 ps |
| `clk_core` insertion delay at SS from the port | at most 350 ps | 340.1 ps | 340.3 ps | **351.9 ps** | **352.0 ps** |
| `clk_core` skew at SS and FF | at most 80 ps | **80.3**, 62.9 ps | **80.0**, 62.9 ps | 79.0, 45.5 ps | 79.1, 45.5 ps |
| Clock-pin slew at TT | at most 60 ps | **64.4 ps** | **64.4 ps** | 39.4 ps | 39.4 ps |
| Port register skew, `clk_core` at SS | 62.5 ps; grade 53.3 ps | 21.4 ps | 21.4 ps | 24.0 ps | 24.0 ps |
| Port budgets, slew, capacitance, fanout | met | met | met | met | met |
| Static IR drop per rail | at most 3% | 2.66% VDD, 1.96% VSS | 2.66%, 1.99% | 2.62%, 2.32% | 2.62%, 2.32% |
| M7 tracks taken by power straps | at most 25% | 3.3% | 3.3% | 3.3% | 3.3% |
| SLVT share of cells | at most 35% | 4.9% | 5.1% | 2.1% | 2.1% |
| Outline | 1.6:1, 53% starting utilisation; grade at most 56% | 114.7 x 183.6 um, 53.6% | the same die | the same die, 53.7% (54.09% with the spares) | the same die |
| Placed standard cells | about 50,000 | 36,141 | 36,552 | 38,213, 616 of them spares | 38,213, 20 spares used |
| Cells added, removed, moved, resized by the ECO | 0 for a metal-only change | | 559, 148, 0, 0; 1,317 nets rerouted | | 0, 0, 0, 0; 48 nets rerouted |
| Lookups a cycle without and during splits | 100%, at least 75% | 100%, 87.8% | 100%, 87.8% | 100%, 88.4% | 100%, 88.4% |
| Lookup latency without hazard | at most 8 cycles | 8 | 8 | 8 | 8 |
| Coverage, lines and branches | at least 90% | 99.7%, 98.4% | 99.7%, 98.4% | 99.7%, 98.4% | 99.7%, 98.4% |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28, 20 | 28, 20 | 28, 19 | 28, 19 |
| Power, workload at TT (estimate) | | 57.2 mW | 57.3 mW | 68.1 mW | 68.1 mW |
| GDS layers | M1 to M7 only | met | met | met | met; only V1 and M2 to M5 differ from the grade |
| DRC, routing, LVS, crossings | no violation | pass | pass | pass | pass |
| Equivalence | proved | pass | pass, against a spliced reference | pass | pass, against a spliced reference |

The planned 50,000 cells are not reached: `REPLAY_DEPTH` is at 24, the top of its range, and nothing was added to make up the difference. Every figure is defined, with its script or sign-off item, in the releases document (`doc/releases.rst`).

## Closed and open

| Configuration | Closed | Open |
|---|---|---|
| `hde` | error injection at the grant; every target and sign-off check but the clock tree's | clock-pin slew 64.4 ps at TT (sign-off `clocks`) and skew 80.3 ps at SS (own clock report), both on the replay queue's gated branches |
| `hde_eco1` | error injection at the grant; every target and sign-off check but the clock tree's, with no release cell moved or resized | clock-pin slew 64.4 ps at TT and skew 80.0 ps at SS, from the release tree that it keeps |
| `hde_937` | every sign-off check, and every own check but one | insertion delay 351.9 ps at SS (own clock report), behind a replay gate copy and a balancing delay buffer |
| `hde_937_eco2` | every sign-off check; no cell added, removed, moved or resized, 48 nets rerouted on M2 to M5; M1, V5, M6, V6 and M7 unchanged | insertion delay 352.0 ps at SS, as the grade's; `make test-eco2-buffer` fails on this database |

Each miss stands in `signoff/pending`. A trial of the release tree with the grade's rule of one clock gate copy for each 120 um of its flops' span gave 323.3 ps of insertion and 58.6 ps of skew at SS on placement parasitics after global routing, against 335.8 and 65.1 ps without it (run 33, `runs/33-release-1.5.rst`), and is the next work. Known weaknesses, such as the two mutants that survive in every draw, the timing models' range and the bench's window for reads of the drain idle bit, are listed in `doc/releases.rst`, section Status and known weaknesses.

## Tools

The project needs the `signoff` command installed on the machine (version 1.6d), which is its sign-off and is not shipped here, together with Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with the KLayout module, and the ASAP7 platform of OpenROAD-flow-scripts. `make -C model model` runs the Murphi models and needs rumur, which is not part of CI. `.ci/run` installs what CI needs.

## Building and sign-off

| Command | What it does |
|---|---|
| `make bench-source` | the locked testbench with the project's additions in `tb/hde_tb.patch`, in `build/bench`, which `hde`'s bench runs; every other configuration's source copy takes the same patch first |
| `make views` | `hde` from synthesis to GDS and the hand-off views (GDS, LEF, late and early Liberty at SS, TT and FF, netlist, SPEF, SDC) in `build/hde` |
| `make eco1-views` | ECO 1 on `hde`'s final database, and its views, in `build/eco1` |
| `make GRADE=hde_937 views` | the grade with its spare groups from synthesis to its views in `build/hde_937` |
| `make eco2-views eco2-masks` | ECO 2 on the grade's final database, its views, and its comparison with the grade, in `build/eco2` |
| `make signoff` | all four from a clean checkout, `signoff run` on `signoff/hde.toml`, `signoff/hde_eco1.toml`, `signoff/hde_937.toml` and `signoff/hde_937_eco2.toml`, and the project's own checks on the four databases |
| `make clock-ratios` | the testbench's `ecc` run at five `clk_core` periods and two `pclk` phases, on release 1.2's and the grade's sources and with two faults of the `ECC_ERROR` clear |

The test command, which CI runs through `.ci/run`, is

    make -f Makefile -f ci.mk ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on the four configurations, the flow through global placement of `hde` and `hde_937` with the floorplan and scan checks, `signoff run --early` on both placed databases, the grade's own drain and response queue simulations, and the drain simulation of ECO 2. Each stage keeps a hash of its inputs and runs again only when their content changes.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | the specification: design, clocking, directory, lookup and split rules, log, drain, registers, timing constraints and their exceptions, ECO 1, ECO 2 and the speed grade |
| `doc/interface.rst` | ports and registers as seen from outside, and the outcome wherever requests meet |
| `doc/floorplan.rst` | floorplan, pins, power grid, clock tree and the grade's spare cells, with their sizes derived |
| `doc/integration.rst` | the integration notes for the chip team |
| `doc/design_review.rst` | the review findings, their fixes and covers, and the model checking |
| `doc/releases.rst` | each release, the grade and ECO 2 in full: results by configuration, hand-off, the equivalence references, the mask list, the own checks, and the known weaknesses |
| `views/README.rst` | the hand-off views and the accuracy of the timing models |
| `runs/` | a record of each run that decided something, and `runs/runs.csv` |
