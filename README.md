# hde

hde is the extendible-hash directory engine of a key-value SSD controller. It hashes each 256-bit host key, returns the bucket pointer from a directory of 4,096 entries in eight SRAM banks, and rewrites and doubles that directory on split commands while logging every change to DRAM over AXI4.

The block is closed flat as one level, `hde`, on ASAP7 with the metal stack cut to M1 through M7.

![Layout of hde](runs/hde_layout.png)

## Targets and results

| Target | Value | Measured |
|---|---|---|
| `clk_core` period, setup at SS (0.63 V, 100 C) with 5% OCV, hold at SS and FF | 1.25 ns (800 MHz) | not yet measured |
| `pclk` period, asynchronous to `clk_core` | 10 ns | not yet measured |
| Clock uncertainty | 40 ps setup, 8 ps hold | not yet measured |
| Shift mode, both clocks | 10 ns, ports at 40% of the period | not yet measured |
| `clk_core` insertion delay | at most 350 ps | not yet measured |
| `clk_core` skew | at most 80 ps | not yet measured |
| Request and response ports | 500 ps in, 500 ps out | not yet measured |
| Split command ports | 550 ps | not yet measured |
| AXI4 ports | 650 ps | not yet measured |
| APB ports | 4.0 ns | not yet measured |
| Lookup throughput | one a cycle, at least three in four cycles during a split | 100%, and 87.5% during splits (RTL, workload run) |
| Lookup latency, no hazard or bank conflict | at most 8 cycles | 8 cycles (RTL, workload run) |
| Placed standard cells | about 50,000, with nine SRAM macros | not yet measured |
| SLVT share of cells | at most 35% | not yet measured |
| Outline | 1.6:1, 53% starting utilisation | not yet measured |
| Static IR drop, 3 mW for each SRAM | at most 3% on each rail | not yet measured |
| M7 tracks taken by power straps | at most 25% | not yet measured |
| Layers in the GDS | M1 to M7 only | not yet measured |

Figures that depend on the SRAM timing are estimates, because `fakeram_256x64` has a typical view only.

## Status

The design is not signed off. The bench passes its workload run on the RTL. The constraints of both modes pass the early sign-off checks (sdc, constrained and exceptions) on the synthesised netlist and on the globally placed database, and the crossings check passes on that database before the scan chains are stitched. The other bench runs, coverage and mutants, the layout from the clock tree onwards, timing with parasitics, power and the decks are open.

## Constraints

| File | Read by | Contents |
|---|---|---|
| `constraints/hde_flow.sdc` | the implementation flow | functional clocks and port budgets, with `scan_en` and `test_mode` free so that shift paths are repaired too |
| `constraints/hde_func.sdc` | sign-off mode `func` | the flow constraints with `scan_en` and `test_mode` held at 0 |
| `constraints/hde_shift.sdc` | sign-off mode `shift` | both clocks at 10 ns, `scan_en` and `test_mode` held at 1, every port at 4 ns |
| `constraints/hde_common.sdc` | all three | port drive and load, OCV derates, reset pins and the APB crossing |

Times are in ps and capacitances in fF. Port delays count from the mean clock arrival at the registers, so the flow must read `constraints/hde_flow.sdc` again after the clock tree is built, with `::clock_tree_built` set to 1.

## Sign-off and test

Sign-off uses the `signoff` command installed on the machine (version 1.6d), configured in `signoff/hde.toml`. The project needs it and does not ship it.

The test command, which CI runs through `.ci/run`, is

    make -f Makefile -f ci.mk ci

It checks that `design.json` lists every RTL file, runs `signoff run signoff/hde.toml --only lock,design,bench`, runs the flow through global placement with its own checks, and runs `signoff run signoff/hde.toml --early build/hde/5_gpl.odb`.

The power sources for sign-off are regenerated from the feed points of a built grid with `make -f Makefile -f ci.mk power-sources`, and sign-off compares the committed file with the one just built.
