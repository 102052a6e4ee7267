# hde

hde is the extendible-hash directory engine of a key-value SSD controller. It hashes each 256-bit host key, returns the bucket pointer from a directory of 4,096 entries in eight SRAM banks, and rewrites and doubles that directory on split commands while logging every change to DRAM over AXI4. The block is closed flat as one level, `hde`, on ASAP7 with the metal stack cut to M1 through M7, at 800 MHz and as a 937.5 MHz speed grade.

<img src="runs/hde_routed.png" alt="Routed layout of hde, run 34" width="320">

The current release is 1.7, commit 1a58e67, built by `make signoff` from a clean clone and judged on the same build by `signoff run --release` in run 35 (`runs/35-release-1.7.rst`). All four configurations give SIGNOFF PASS with `--release`, every own check passes, and `signoff/pending` is empty. The databases, views and sign-off figures of release 1.7 equal those of release 1.6 (run 34), which was built in the working folder, and the ECO 2 edit now also buffers an existing net that the new gates overload. Release 1.6 kept the function of release 1.5, which mended error injection, and built the `clk_core` tree by new rules that meet the clock-pin slew, skew and insertion targets that release 1.5 missed. Releases up to 1.4 carry a fault of error injection: an `INJECT_CTRL` write at or just after the grant that consumes the arm is lost or leaves an arm that never acts. The four configurations keep one footprint, with the same die, pins and SRAM places:

| Configuration | What it is | Sign-off of release 1.7 (run 35) |
|---|---|---|
| `hde` | the block at 800 MHz | SIGNOFF PASS with `--release` |
| `hde_eco1` | `hde` with ECO 1, the register `ECC_ERROR`, applied to its final database | SIGNOFF PASS with `--release` |
| `hde_937` | `hde_eco1`'s function at 937.5 MHz, with the AXI B channel registered at the port and 44 spare cell groups, built from synthesis | SIGNOFF PASS with `--release` |
| `hde_937_eco2` | the grade with ECO 2, the drain idle bit `STATUS[5]`, made from its spares in metal alone | SIGNOFF PASS with `--release` |

## Targets and results

Every figure is from run 34 at commits 96e5d0f to 9d122a2, in the working folder, and run 35 gave the same from a clean clone of 1a58e67. SRAM timing and power rest on the typical-only `fakeram_256x64` view, so those figures are estimates. A figure in bold misses its target.

| Target | Limit | `hde` | `hde_eco1` | `hde_937` | `hde_937_eco2` |
|---|---|---|---|---|---|
| `clk_core` period | 1.25 ns; grade 1.0667 ns | 1.25 ns | 1.25 ns | 1.0667 ns | 1.0667 ns |
| Setup at SS (0.63 V, 100 C), 5% OCV, 40 ps uncertainty | 0 ps slack | +163.2 ps | +161.4 ps | +43.5 ps | +42.1 ps |
| Hold at SS, TT and FF, 8 ps uncertainty, every mode | 0 ps slack | +9.0 ps (FF) | +6.3 ps (FF) | +4.1 ps (FF) | +4.1 ps (FF) |
| Shift and capture modes, setup at SS | 0 ps slack | +525.4, +252.3 ps | +530.2, +248.6 ps | +374.3, +339.8 ps | +295.5, +338.1 ps |
| `clk_core` insertion delay at SS from the port | at most 350 ps | 316.0 ps | 316.1 ps | 328.0 ps | 328.0 ps |
| `clk_core` skew at SS and FF | at most 80 ps | 51.6, 44.1 ps | 51.6, 44.1 ps | 63.8, 50.7 ps | 63.8, 50.7 ps |
| Clock-pin slew at TT | at most 60 ps | 52.3 ps | 52.3 ps | 51.7 ps | 51.7 ps |
| Port register skew, `clk_core` at SS | 62.5 ps; grade 53.3 ps | 15.6 ps | 16.1 ps | 17.0 ps | 17.0 ps |
| Port budgets, slew, capacitance, fanout | met | met | met | met | met |
| Static IR drop per rail | at most 3% | 2.66% VDD, 1.98% VSS | 2.66%, 2.00% | 2.62%, 2.31% | 2.62%, 2.31% |
| M7 tracks taken by power straps | at most 25% | 3.3% | 3.3% | 3.3% | 3.3% |
| SLVT share of cells | at most 35% | 4.9% | 5.1% | 2.0% | 2.0% |
| Outline | 1.6:1, 53% starting utilisation; grade at most 56% | 114.7 x 183.6 um, 53.6% | the same die | the same die, 53.7% (54.09% with the spares) | the same die |
| Placed standard cells | about 50,000 | 36,176 | 36,586 | 37,637, 616 of them spares | 37,637, 20 spares used |
| Cells added, removed, moved, resized by the ECO | 0 for a metal-only change | | 557, 147, 0, 0; 1,355 nets rerouted | | 0, 0, 0, 0; 48 nets rerouted |
| Lookups a cycle without and during splits | 100%, at least 75% | 100%, 87.8% | 100%, 87.8% | 100%, 88.4% | 100%, 88.4% |
| Lookup latency without hazard | at most 8 cycles | 8 | 8 | 8 | 8 |
| Coverage, lines and branches | at least 90% | 99.7%, 98.4% | 99.7%, 98.4% | 99.7%, 98.4% | 99.7%, 98.4% |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28, 20 | 28, 20 | 28, 19 | 28, 19 |
| Power, workload at TT (estimate) | | 57.2 mW | 57.4 mW | 67.8 mW | 67.8 mW |
| GDS layers | M1 to M7 only | met | met | met | met; only V1 to V4 and M2 to M5 differ from the grade |
| DRC, routing, LVS, crossings | no violation | pass | pass | pass | pass |
| Equivalence | proved | pass | pass, against a spliced reference | pass | pass, against a spliced reference |

The planned 50,000 cells are not reached: `REPLAY_DEPTH` is at 24, the top of its range, and nothing was added to make up the difference. Every figure is defined, with its script or sign-off item, in the releases document (`doc/releases.rst`).

## Closed and open

| Configuration | Closed | Open |
|---|---|---|
| `hde` | error injection at the grant; every target and sign-off check | none |
| `hde_eco1` | error injection at the grant; every target and sign-off check, with no release cell moved or resized | none |
| `hde_937` | every target, sign-off check and own check | none |
| `hde_937_eco2` | every target, sign-off check and own check; no cell added, removed, moved or resized, 48 nets rerouted on M2 to M5; M1, V5, M6, V6 and M7 unchanged | none |

`signoff/pending` is empty. Known weaknesses, such as the two mutants that survive in every draw, the timing models' range and the bench's window for reads of the drain idle bit, are listed in `doc/releases.rst`, section Status and known weaknesses.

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
