Release 1.4 (run 32)
====================

Release 1.4 adds the grade's spare groups and ECO 2, the drain idle bit ``STATUS[5]`` made on the grade's final
database in metal alone, as the configuration ``hde_937_eco2``. Run 32 built and judged all four configurations
from a clean clone of the release commit.

The release build
-----------------

Run 32 cloned commit 3e33457 into an empty folder with an empty build folder and the locked limits and testbench
beside it, on a new machine of the same kind (Debian 13.6; signoff 1.6d, OpenROAD 26Q2, Yosys 0.69, Verilator
5.046), and started ``make signoff``. Each chain and each sign-off run of ``hde_937`` and ``hde_937_eco2`` had four
threads, and those of ``hde`` and ``hde_eco1`` three.

``make signoff`` ended with exit 0 after 8,117 s. The release chain (release 1.1.1 and ECO 1 with their views)
took about 72 minutes and the grade's chain (the grade with its spares, then ECO 2 with its views) about 60, side by
side, from the times of their logs;
the four sign-off runs took 2,139 s side by side::

  SIGNOFF PASS hde: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS hde_eco1: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS hde_937: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS hde_937_eco2: 32 passed; not applicable: antenna, levels
  clock_ratios: PASS, 60 runs: the sources pass at every point and each fault fails at every point
  summary: signoff exit 0 (hde), 0 (hde_eco1), 0 (hde_937), 0 (hde_937_eco2); own checks exit 0 (release), 0 (ECO 1), 0 (grade), 0 (ECO 2)

``record`` passed on all four, so every figure lies within the recorded ones of ``runs/signoff.csv``, which is
unchanged; no ``--record`` run was needed.

.. list-table:: Files of run 32 against earlier builds (first eight hex digits of the MD5 sum)
   :header-rows: 1

   * - Configuration
     - File
     - Run 32
     - Earlier
   * - Release 1.1.1
     - ``final.def``, ``final.v``
     - ``a87dce5e``, ``1e1c2aec``
     - equal to runs 20, 22, 27 and 28
   * - ECO 1
     - ``final.def``, ``final.v``
     - ``b2636f48``, ``3ab5c877``
     - equal to runs 22, 27 and 28
   * - Grade
     - ``1_synth.v``, ``final.def``, ``final.v``
     - ``b234f2a6``, ``611c573d``, ``54309b92``
     - synthesis equal to runs 26 to 28; LEF and six timing models equal to ``views/hde_937/`` (run 30)
   * - ECO 2
     - ``final.def``, ``final.v``
     - ``c79cf7db``, ``7901a547``
     - LEF and six timing models equal to ``views/eco2/`` (run 31)

Every view in ``views/`` and ``views/eco1/`` equals the build's byte for byte, so release 1.1.1 and ECO 1 build as in
release 1.3. Runs 30 and 31 did not keep the MD5 sums of the grade's and ECO 2's DEF and netlist; their sign-off
figures and views are repeated exactly.

Sign-off figures
----------------

.. list-table:: Sign-off of run 32 (``report.json`` of each run)
   :header-rows: 1

   * - Figure
     - ``hde``
     - ``hde_eco1``
     - ``hde_937``
     - ``hde_937_eco2``
   * - Setup slack, ``func`` at SS
     - +115.3 ps
     - +111.3 ps
     - +46.8 ps
     - +45.1 ps
   * - Hold slack, worst of all modes and corners (FF)
     - +5.4 ps
     - +5.5 ps
     - +4.9 ps
     - +4.8 ps
   * - Setup slack, ``shift`` and ``capture`` at SS
     - +555.5, +247.6 ps
     - +559.0, +243.2 ps
     - +418.6, +259.8 ps
     - +348.0, +258.1 ps
   * - IR drop, VDD and VSS
     - 2.66%, 1.99%
     - 2.66%, 2.00%
     - 2.61%, 2.31%
     - 2.61%, 2.31%
   * - Clock-pin slew at TT
     - 55.3 ps
     - 55.3 ps
     - 34.9 ps
     - 34.9 ps
   * - Equivalence, registers' next states
     - 6,811 of 6,811
     - 6,871 of 6,871
     - 6,932 of 6,932
     - 6,932 of 6,932
   * - Cells added, removed, moved, resized; nets rerouted
     -
     - 544, 135, 0, 0; 1,279
     -
     - 0, 0, 0, 0; 48
   * - Placed cells, cell area
     - 36,441, 5,706.2 um2
     - 36,850, 5,767.3 um2
     - 38,360, 5,919.1 um2
     - 38,360, 5,919.1 um2
   * - Coverage, lines and branches
     - 99.74%, 98.43%
     - 99.75%, 98.46%
     - 99.75%, 98.47%
     - 99.75%, 98.47%
   * - Mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Power, workload at TT (estimate)
     - 57.1 mW
     - 57.2 mW
     - 67.5 mW
     - 67.5 mW

ECO 1's ``equiv`` against its spliced reference passed in 312 s (``signoff/pending`` holds no row since commit
b5d84f8), so ``hde_eco1`` passes for the first time in a release run. ECO 2's ``frozen`` found 0 changes on the
grade's base layers, clock tree, pins, pin order, outline and layers M6, V6 and M7, and ``faults`` caught 11 of 11.

Own checks
----------

Every own check passed on the four databases (exit 0 for each):

- Clock report, ``clk_core`` from the port with extracted parasitics: release 1.1.1 327.9 ps and 72.4 ps at SS,
  210.8 ps and 60.3 ps at FF; the grade 336.0 and 71.2 ps at SS, 212.3 and 52.2 ps at FF; ECO 2 336.0 and 71.2 ps
  at SS, 212.5 and 52.4 ps at FF. ECO 2's latest sink at FF is the SRAM clock pin
  ``u_dir.g_bank[3].u_sram.u_ram/clk``, as in the grade; its 0.2 ps more come with the ECO's new wires beside the
  tree, since no clock net or cell changed (``frozen`` ``clock_tree``).
- Scan shift through all 16 chains on each final netlist: the grade's and ECO 2's ``clk_core`` chains hold 458 and
  459 flops and the ``pclk`` chain 85; the four-state reset simulation in all three scenarios.
- GDS layers, SLVT share (ECO 2: 1,374 of 38,360, 3.6%), M7 share (3.3%), abstract (749 signal pins), timing models
  against flat timing at three corners, model order and repeated views where the build writes them.
- The grade: its drain and response queue simulations and their faults, and ``test-spares``, where the floorplan
  and scan check failed on each of the four spare faults.
- ECO 2: its mask comparison with the grade (M2 3.7780, V1 0.0065, V2 0.1873, M3 7.9036, V3 0.0566, M4 2.1018,
  V4 0.0104 and M5 0.2150 um2; M1 and every other layer unchanged, as in run 31), the DEF comparison (38,623 of
  38,651 nets identical, supplies included), and every ECO 2 test failing on its bad input: route, route check,
  masks, map, reference, equiv (on ``u_apb.held_rdata[5]_reg`` alone), edit and the five drain simulation faults.
- ECO 1: ``eco1-checks``, ``test-eco1-reference`` (equiv failed on ``u_apb.held_rdata[31]_reg`` alone, as it must),
  the abstract and timing model checks, and ``make clock-ratios`` (60 runs, each ending as expected).

Release runs
------------

``signoff run --release`` ran on the four configurations of the same build at 3e33457, each with its own ``--out``
and three threads::

  signoff run signoff/hde.toml --release:          SIGNOFF PASS hde: 30 passed; not applicable: frozen, antenna, levels, faults
  signoff run signoff/hde_eco1.toml --release:     SIGNOFF PASS hde_eco1: 32 passed; not applicable: antenna, levels
  signoff run signoff/hde_937.toml --release:      SIGNOFF PASS hde_937: 31 passed; not applicable: frozen, antenna, levels
  signoff run signoff/hde_937_eco2.toml --release: SIGNOFF PASS hde_937_eco2: 32 passed; not applicable: antenna, levels

All four are signed off with nothing open and nothing left in ``signoff/pending``. Their figures equal those of the
sign-off runs of ``make signoff`` (setup +115.3, +111.3, +46.8 and +45.1 ps; hold +5.4, +5.5, +4.9 and +4.8 ps).

CI
--

CI on a clean clone of 3e33457 with an empty home (``env -i`` with ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` only)
passed in 636 s, with ECO 2's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` checks and its drain
simulation among its steps.

What was not run
----------------

The Murphi models were not run again, since nothing of the protocol changed. DRC covers the windows that sign-off's
deck samples. The grade's and ECO 2's netlist runs and mutants were not repeated at other clock ratios.
