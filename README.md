# hde

hde is the extendible-hash directory engine of a key-value SSD controller. It hashes each 256-bit host key, returns the bucket pointer from a directory of 4,096 entries in eight SRAM banks, and rewrites and doubles that directory on split commands while logging every change to DRAM over AXI4. The block is closed flat as one level, `hde`, on ASAP7 with the metal stack cut to M1 through M7, at 800 MHz.

![Routed layout of hde](runs/hde_routed.png)

The block is a single level, so its sign-off timing is already flat. Release 1.0 is commit b577562: from a clean checkout of it, `make signoff` (run 17) rebuilt the routed database of run 16 byte for byte and gave SIGNOFF PASS with every own check passing, and `signoff run signoff/hde.toml --release` on the same build gave SIGNOFF PASS with nothing open.

## Release 1.0

Release 1.0 is commit b577562, built and judged by run 17 (record in `runs/17-release.rst`). The limits are the locked `signoff/hde.limits.toml`, with the outline goal, and `signoff/pending` is empty.

    make signoff:      SIGNOFF PASS hde: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    signoff --release: SIGNOFF PASS hde: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The clean clone had no copy of the locked limits beside it, so `lock` was not applicable there. In the working checkout `signoff lock` passes, and the `--release` run on the identical build of run 16 passed 30 checks with `lock` among them. `make signoff` took 57 minutes, and CI passed on a clean clone of the release commit in 6 minutes.

### Targets and results

Figures come from run 17 at commit b577562 (`make signoff` from a clean checkout, then `signoff run signoff/hde.toml --release` on the same build), whose routed database is byte for byte that of run 16, unless another source is named. Figures that involve the SRAM are estimates, because `fakeram_256x64` has a typical view only. Clock figures name their clock, corner and start point, and every arrival is measured from the `clk_core` or `pclk` port at time 0, with the port driven by a BUFx2 as the constraints state.

| Target | Limit | Measured | Source |
|---|---|---|---|
| `clk_core` setup at SS (0.63 V, 100 C), 5% OCV, 40 ps uncertainty | 1.25 ns | +111.5 ps slack | sign-off, run 17 |
| Hold at SS, TT and FF, 8 ps uncertainty | 0 ps slack | +6.3 ps (FF) | sign-off, run 17 |
| Shift mode, both clocks at 10 ns, ports at 40% | met | +554 ps setup (SS), +6.3 ps hold (FF) | sign-off, run 17 |
| `clk_core` insertion delay at SS, latest arrival from the `clk_core` port over the 6,744 register and SRAM clock pins | at most 350 ps | 328.3 ps (`u_replay.entries[157]_reg/CLK`) | `scripts/clock_report.tcl`, extracted, run 17 |
| `clk_core` insertion delay at FF, the same measure | | 210.9 ps | `scripts/clock_report.tcl`, run 17 |
| `clk_core` skew at SS and FF, latest minus earliest arrival over the same pins | at most 80 ps | 72.5 ps (SS), 60.3 ps (FF) | `scripts/clock_report.tcl`, run 17 |
| `clk_core` mean arrival from the port over the register clock pins at SS, TT and FF | | 264.4, 197.4, 159.6 ps | sign-off `clock_arrival_clk_core_func_*`, run 17 |
| `clk_core` skew over the register clock pins (sign-off `clock_skew_ns`, SS) | | 66.7 ps | sign-off, run 17 |
| `pclk` mean arrival from the port at SS, TT and FF | | 104.3, 76.5, 60.3 ps | sign-off `clock_arrival_pclk_func_*`, run 17 |
| Clock-pin slew at TT | at most 60 ps | 54.2 ps | sign-off, run 17 |
| Skew of the port registers against the mean arrival, `clk_core` at SS | at most 62.5 ps | 26.8 ps | sign-off `port_skew`, run 17 |
| Signal slew, capacitance and fanout | Liberty's limits | met | sign-off `electrical`, run 17 |
| Port budgets (request and response 500 ps, split 550 ps, AXI 650 ps, APB 4.0 ns) | met at every corner | met | sign-off `slack` and `clocks`, run 17 |
| Lookup throughput without a split | one a cycle | 100% | bench, workload run |
| Lookup throughput during splits and doublings | at least 75% | 87.8% | bench, workload run |
| Lookup latency without hazard | at most 8 cycles | 8 cycles | bench, workload run |
| Placed standard cells | about 50,000 | 36,439 (28,504 before the tree) | sign-off, run 17 |
| SLVT share of cells | at most 35% | 1.8% | own script, run 17 |
| Outline | 1.6:1 at 53% starting utilisation, die at most 21,300 um2 | 114.7 x 183.6 um die (1.60, 21,058 um2), 53.6% at the floorplan | sign-off `goals`, run 17 |
| Static IR drop, 3 mW for each SRAM | at most 3% per rail | 2.66% VDD, 2.00% VSS | sign-off, run 17 |
| M7 tracks taken by power straps | at most 25% | 3.3% (57 of 1,725) | own script, run 17 |
| Layers in the GDS | M1 to M7 only | no shape on M8, M9 or V7 to V9 | own script, run 17 |
| DRC and routing | no violation | 0 | sign-off, run 17 |
| Coverage | 90% of lines and branches | 99.7% lines, 98.4% branches | sign-off, run 17 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | sign-off, run 17 |
| Power, workload at TT | | 57.1 mW, of which 47.6 mW in the SRAMs | sign-off, run 17 |

The planned size of 50,000 cells is not reached. `REPLAY_DEPTH` is at 24, the top of its allowed range, and the block places 28,504 cells before the clock tree. Nothing was added to make up the difference.

The clock report of the flow read 248.9 ps of insertion for run 12 (commit c660929) because it timed the routed clock without its wires. With the wires read back, run 12 had 375.4 ps, over the limit, and the gated trees were rebuilt (runs 15 and 16, `runs/15-clock-tree.rst`).

### Hand-off

| Item | Where | Built by |
|---|---|---|
| GDS, M1 to M7, SRAMs as black boxes | `build/hde/views/hde.gds` | `make views` |
| LEF abstract, 114.696 x 183.6 um, 749 signal pins on M4, M5 and M6, VDD and VSS on M7 | `views/hde.lef`, committed | `make views views-commit` |
| Liberty timing models at SS, TT and FF (nominal delays, see `views/README.rst`) | `views/hde_slow.lib`, `hde_typical.lib`, `hde_fast.lib`, committed | `make views views-commit` |
| Netlist without fill, SPEF, SDC | `build/hde/views/hde.v`, `hde.spef`, `hde.sdc` | `make views` |
| Constraints by mode | `constraints/hde_func.sdc` (operation), `constraints/hde_shift.sdc` (scan shift) | |
| Stack script that cuts the kit's technology data to M7 | `scripts/stack.py` | `make kit` |
| Power feed points on M7, 40 um grid | `build/hde/feed_points.txt`, `signoff/hde_power.toml` | `make pdn` |
| M7 tracks taken by the power straps | 3.3% (57 of 1,725) | `scripts/m7_share.py`, run 17 |
| Integration notes | `doc/integration.rst` | |

### Closed and open

Closed in this release: every target of the table above and every sign-off check, the outline goal, the clock tree measured from the port with its wires, the incremental repair on the routed database with its planted case, the table of timing exceptions, the views with their own checks, and the integration notes.

Open, and listed under Status with their reasons: the cell count of 36,439 against the planned 50,000, the two surviving mutants, the partial RTL comparison, the clock skew after the tree rebuild, the repair stage's hold timing of new nets, the timing models' nominal delays, test-mode capture, the gated registers in the own scripts' `shift` sessions, and the SRAM estimates.

## Status

The RTL is frozen at commit 257960a, and nothing under `rtl/` has changed since. Closed: the specification, the reference model and two Murphi models, the full RTL, the self-checking bench with twelve runs, coverage and mutants, constraints for the `func` and `shift` modes with a table of every exception, the flow from synthesis through scan stitching, clock tree, routing, the incremental repair on the routed database, fill and GDS, the hand-off views with their own checks, the integration notes, equivalence and RTL comparison, crossings, DRC and LVS as the kit allows, static IR drop, and timing at every corner in both modes.

Known weaknesses, none of which fails a check:

| Item | What stands |
|---|---|
| Cell count | 36,439 placed cells against the planned 50,000, with `REPLAY_DEPTH` at its maximum |
| Mutant in the initialization sweep | survives: it writes wrong words only at or above 2^G0, and every doubling rewrites them before a lookup can read them |
| Mutant on bit 13 of an engine read's hash | survives: nothing reads that bit for an engine read |
| RTL comparison | 6,147 of 6,814 register next states proved; the rest rest on 64 random runs of 20,000 cycles |
| Clock skew | 72.5 ps at SS and 60.3 ps at FF after the gated trees were rebuilt, against 61.3 and 38.8 ps before, within the flow's 80 ps; hold at FF is +6.3 ps |
| Repair on the routed database | routes only the nets that it changes, but its hold repair times the nets that `repair_design` has just made without parasitics until the next round extracts them; on the signed-off database it found nothing to repair, and a second routing round has not been needed in any run |
| Timing models | nominal delays without the 5% OCV derate: the slow model is optimistic by up to 35 ps on input setup and 34 ps on hold, and the typical and fast models were not compared with flat timing (`views/README.rst`) |
| Test mode capture | no sign-off mode times a capture cycle with `test_mode` high, and the flow gives the reset bypass paths no hold repair |
| Own timing scripts in `shift` | with `scan_en` held high the timer passes no rising edge through the `ICGx1` gates, so the worst-path list and the exception counts of `shift` leave out the gated registers, which sign-off times |
| SRAM timing and power | estimates, from the typical-only `fakeram_256x64` view with a 10% derate |
| LVS | the kit has no LVS deck: sign-off traces metal and vias to the cells' pins, and the SRAMs are black boxes |

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | the specification: design, clocking, directory, lookup and split rules, log, drain, registers, figures, timing constraints and their exceptions |
| `doc/interface.rst` | ports and registers as seen from outside, and the outcome wherever requests meet |
| `doc/floorplan.rst` | floorplan, pins, power grid and clock tree, with their sizes derived |
| `doc/integration.rst` | the integration notes for the chip team: footprint, pins, clocks, port timing, resets, power, test, the stack script and the views |
| `doc/design_review.rst` | the review findings, their fixes and covers, and the model checking |
| `views/README.rst` | the hand-off views, their corners, and the accuracy of the timing models |
| `runs/` | a record of each run that decided something, and `runs/runs.csv` |

## Building and sign-off

Sign-off uses the `signoff` command installed on the machine (version 1.6d), configured in `signoff/hde.toml`, which includes the locked `signoff/hde.limits.toml`. The project needs the command and does not ship it. The flow also needs Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts, as installed on the machine. `make -C model model` runs the Murphi models and needs rumur, which is not part of CI.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan flop swap, placement |
| `make gds` | then scan stitching, clock tree, routing, the repair on the routed database, fill and GDS |
| `make views` | the hand-off views: GDS, LEF abstract, Liberty for each corner, netlist, SPEF and SDC |
| `make exception-endpoints` | on the routed database, the endpoints under each timing exception in `func`, `shift` and the flow's constraints (fails when the database is missing or an exception cannot be read) |
| `make views-commit` | copies the LEF abstract and the three Liberty models into `views/`, which sign-off holds equal to the build |
| `make worst-paths` | the five worst setup paths at SS and hold paths at FF in each mode, in `build/hde/reports/worst_paths.txt` |
| `make signoff` | the whole chain from a clean checkout, `signoff run signoff/hde.toml` and the project's own checks |

Each stage keeps a hash of its inputs and runs again only when their content changes. The build folder is `build/`.

The test command, which CI runs through `.ci/run`, is

    make -f Makefile -f ci.mk ci

It checks that `design.json` lists every RTL file, runs `signoff run signoff/hde.toml --only lock,design,bench,coverage,mutants`, runs the flow through global placement with its own checks, and runs `signoff run signoff/hde.toml --early` on the placed database.

The project's own checks cover what sign-off does not: the floorplan and scan targets (`scripts/check_floorplan.py`), the M7 power-track share, the clock insertion delay and skew, the SLVT share, the GDS layers, the LEF abstract against the die and the floorplan's pin rule (`scripts/check_abstract.py`), the slow timing model against flat timing of the database (`scripts/check_timing_model.tcl`), a scan shift simulation through all 16 chains, and a four-state reset simulation. Each has a make target that shows it failing on a bad input (`make test-checks backend-tests scan-checks`). `make eco-planted` plants a hold miss on a copy of the routed database and checks that the repair stage finds it, routes the changed nets clean, and meets hold and slew. `make test-eco-planted`, part of `backend-tests`, runs the same plant with no round allowed and must fail.
