Releases
========

Each release is one commit, built by ``make signoff`` from a clean clone with the locked limits and testbench beside it and then judged by ``signoff run --release`` on the same build; releases 1.5 and 1.6 were built in the working folder (sections Release 1.6 and Release 1.5). Release 1.1.1 is the block as delivered without ECO 1, release 1.2 adds ECO 1 on its final database, release 1.3 adds the 937.5 MHz speed grade ``hde_937``, release 1.4 adds spare cells to the grade and ECO 2 on the grade's final database (``hde_937_eco2``), release 1.5 builds all four again with error injection decided at the grant, release 1.6 builds their clock trees by new rules, and release 1.7 is release 1.6 built from a clean clone, with the ECO 2 edit's buffer rule extended to existing nets. Every run named here has a record in ``runs/`` and a row in ``runs/runs.csv``.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - Configurations
     - ``--release``
   * - 1.7
     - 1a58e67
     - 35
     - ``hde``, ``hde_eco1``, ``hde_937``, ``hde_937_eco2``
     - PASS on all four
   * - 1.6
     - 9d122a2
     - 34
     - ``hde``, ``hde_eco1``, ``hde_937``, ``hde_937_eco2``
     - PASS on all four
   * - 1.5
     - f4b20c2
     - 33
     - ``hde``, ``hde_eco1``, ``hde_937``, ``hde_937_eco2``
     - PASS on ``hde_937`` and ``hde_937_eco2``, FAIL on ``hde`` and ``hde_eco1`` (clocks); not signed off (own clock report on all four)
   * - 1.4
     - 3e33457
     - 32
     - ``hde``, ``hde_eco1``, ``hde_937``, ``hde_937_eco2``
     - PASS on all four
   * - 1.3
     - 07ff0f0
     - 28
     - ``hde``, ``hde_eco1``, ``hde_937``
     - PASS on ``hde`` and ``hde_937``, FAIL on ``hde_eco1`` (equivalence)
   * - 1.2
     - 6a175ba
     - 22
     - ``hde``, ``hde_eco1``
     - PASS on ``hde``, FAIL on ``hde_eco1`` (equivalence)
   * - 1.1.1
     - ad70d16
     - 20
     - ``hde``
     - PASS
   * - 1.1
     - 1b4d5cb
     - 19
     - ``hde``
     - PASS, but ``rebuilt`` fails on a clean build elsewhere (section Release 1.1.1)
   * - 1.0
     - b577562
     - 17
     - ``hde``
     - PASS, before the limits were locked

Release 1.7
-----------

Release 1.7 is commit 1a58e67, built by ``make signoff`` from a clean clone and judged on the same build by ``signoff run --release`` in run 35 (record in ``runs/35-release-1.7.rst``). Every own check of ``make signoff`` passed, ``make clock-ratios`` passes 60 of 60, and ``signoff/pending`` is empty. CI passed on a clean clone of c69ed29, the commit of this section's documents, with an empty home in 602 s.

::

  make signoff:      SIGNOFF PASS on hde, hde_eco1, hde_937 and hde_937_eco2
  signoff --release: SIGNOFF PASS hde: 30 passed; not applicable: frozen, antenna, levels, faults
                     SIGNOFF PASS hde_eco1: 32 passed; not applicable: antenna, levels
                     SIGNOFF PASS hde_937: 31 passed; not applicable: frozen, antenna, levels
                     SIGNOFF PASS hde_937_eco2: 32 passed; not applicable: antenna, levels

The RTL, constraints, patches, testbench and flow settings are those of release 1.6. The databases of ``hde`` and ECO 1 equal run 34's byte for byte, and those of the grade and ECO 2 write the same DEF and netlists. Every committed view equals the rebuilt one, and every figure of the four ``report.json`` files equals run 34's but the run times. The tables of section Release 1.6 therefore stand for release 1.7.

What changed from release 1.6:

- ``scripts/eco2_edit.py`` puts a free spare buffer ahead of the new gates on an existing net that the edit takes over its driver's capacity, as it did on a new net (the row Spare buffer rule of section Status and known weaknesses). ECO 2's own edit takes no buffer, and its result is unchanged. ``make test-eco2-buffer``, which failed on releases 1.5 and 1.6, passes.
- The specification states the edge at which ``LOG_SEQ`` counts a record and the edge until which a burst awaits its response (sections Log and Drain). The design is unchanged.

Release 1.6
-----------

Release 1.6 is commit 9d122a2, built and judged by run 34 (record in ``runs/34-release-1.6.rst``) in the working folder with the locked limits and testbench beside it. Like release 1.5 it was not built by ``make signoff`` from a clean clone; CI passed on a clean clone of the same commit with an empty home in 672 s. All four configurations were built again from the scan databases of run 33 with new clock tree rules: ``hde`` and the grade from the clock tree stage on, ECO 1 on ``hde``'s new final database and ECO 2 on the grade's. The RTL, constraints, patches and testbench are those of release 1.5, so the function is release 1.5's.

::

  signoff --release: SIGNOFF PASS hde: 30 passed; not applicable: frozen, antenna, levels, faults
                     SIGNOFF PASS hde_eco1: 32 passed; not applicable: antenna, levels
                     SIGNOFF PASS hde_937: 31 passed; not applicable: frozen, antenna, levels
                     SIGNOFF PASS hde_937_eco2: 32 passed; not applicable: antenna, levels

What changed from release 1.5:

- The release's tree copies each clock gate whose flops span more than 120 um for each part of at most that span, as the grade's did (``CTS_GATE_SPAN_UM``). The 25 gates of the replay entries, the replay head and the third request stage get 48 copies.
- A delay buffer that the tree stage puts ahead of early sinks stays only where it brings them nearer the mean arrival. Otherwise it takes the next size of the buffer ladder, and it is taken out when no size serves. The sink buffers and the widening for slew run a second time after the leaf split. In release 1.5's grade such a BUFx2, copied by the leaf split, made the latest sink, 28.6 ps after the mean of its branch.
- The repair on the routed database splits each clock leaf whose pins extraction holds over 57 ps at TT (``flow/clock_leaves.tcl``, ``ECO_CLOCK_SLEW_PS``). It split one leaf in ``hde`` (60.5 to 52.3 ps) and two in the grade (64.1 to 51.7 ps).

.. list-table:: Sign-off of run 34 (``report.json`` of each ``--record`` run)
   :header-rows: 1

   * - Target
     - Limit
     - ``hde``
     - ``hde_eco1``
     - ``hde_937``
     - ``hde_937_eco2``
   * - ``clk_core`` setup at SS, ``func``
     - 0 ps slack
     - +163.2 ps
     - +161.4 ps
     - +43.5 ps
     - +42.1 ps
   * - Hold at SS, TT and FF, every mode
     - 0 ps slack
     - +9.0 ps (FF)
     - +6.3 ps (FF)
     - +4.1 ps (FF)
     - +4.1 ps (FF)
   * - Shift and capture, setup at SS
     - 0 ps slack
     - +525.4, +252.3 ps
     - +530.2, +248.6 ps
     - +374.3, +339.8 ps
     - +295.5, +338.1 ps
   * - ``clk_core`` insertion and skew at SS, own clock report
     - at most 350 and 80 ps
     - 316.0, 51.6 ps
     - 316.1, 51.6 ps
     - 328.0, 63.8 ps
     - 328.0, 63.8 ps
   * - ``clk_core`` insertion and skew at FF, own clock report
     - at most 80 ps of skew
     - 201.6, 44.1 ps
     - 201.6, 44.1 ps
     - 210.8, 50.7 ps
     - 210.8, 50.7 ps
   * - Clock-pin slew at TT, sign-off ``clocks``
     - at most 60 ps
     - 52.3 ps
     - 52.3 ps
     - 51.7 ps
     - 51.7 ps
   * - Static IR drop, VDD and VSS
     - at most 3% per rail
     - 2.66%, 1.98%
     - 2.66%, 2.00%
     - 2.62%, 2.31%
     - 2.62%, 2.31%
   * - Placed cells, cell area
     -
     - 36,176, 5,613.3 um2
     - 36,586, 5,674.5 um2
     - 37,637, 5,912.9 um2
     - 37,637, 5,912.9 um2
   * - Cells added, removed, moved, resized; nets rerouted
     -
     -
     - 557, 147, 0, 0; 1,355
     -
     - 0, 0, 0, 0; 48
   * - Equivalence, registers' next states
     - proved
     - 6,807 of 6,807
     - 6,867 of 6,867, spliced reference
     - 6,924 of 6,924
     - 6,924 of 6,924, spliced reference
   * - Coverage, lines and branches
     - at least 90%
     - 99.74%, 98.41%
     - 99.75%, 98.44%
     - 99.75%, 98.45%
     - 99.75%, 98.45%
   * - Mutants caught, all and control
     -
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Power, workload at TT (estimate)
     -
     - 57.2 mW
     - 57.4 mW
     - 67.8 mW
     - 67.8 mW

The own checks ran on the four databases as ``make signoff`` runs them, and all passed but ``make test-eco2-buffer``, which fails on the new grade as on run 33's (section Status and known weaknesses). ECO 2 changes V1 to V4 and M2 to M5 of the grade's GDS and leaves M1, V5, M6, V6 and M7 as they are (``make eco2-masks``). Its routing released the held net ``_10564_``, a two-pin logic net, so ECO 2 reroutes 48 nets, 47 of its edit and that one. ``make clock-ratios`` passes 60 of 60.

Release 1.5
-----------

Release 1.5 is commit f4b20c2, built and judged by run 33 (record in ``runs/33-release-1.5.rst``) in the working folder with the locked limits and testbench beside it. Unlike earlier releases it was not built from a clean clone; CI passed on a clean clone of the same commit with an empty home in 956 s. All four configurations were built again: ``hde`` and the grade from synthesis, ECO 1 on ``hde``'s new final database and ECO 2 on the grade's. Release 1.5 is not signed off: sign-off fails ``hde`` and ``hde_eco1`` on the clock-pin slew of the replay queue's gated branches, and the own clock report finds the skew of ``hde`` and ``hde_eco1`` and the insertion delay of the grade and ECO 2 over their limits (section Status and known weaknesses, first row). Release 1.6 builds the same function with a tree that meets those targets.

::

  signoff --release: SIGNOFF FAIL hde (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, levels, faults
                     SIGNOFF FAIL hde_eco1 (not signed off): 31 passed; failed: clocks; not applicable: antenna, levels
                     SIGNOFF PASS hde_937: 31 passed; not applicable: frozen, antenna, levels
                     SIGNOFF PASS hde_937_eco2: 32 passed; not applicable: antenna, levels

What changed from release 1.4:

- Error injection is decided and the arm is cleared at the edge at which the word is granted, as the hde specification (section Error injection) and the interface document state. The split engine keeps the clean word in its write register, XORs the mask into it on the way to the bank while ``INJECT_CTRL`` is armed, and reports the grant of an armed write, so an APB write at the grant edge wins and only an arm set before that edge reaches the word. Release 1.4 lost an arm written at the first grant of a split, left one written at the second unable to act, and put an arm sampled at a grant on the word after next. This is the only change of ``rtl/`` since commit 257960a.
- The testbench additions in ``tb/hde_tb.patch`` are applied to the locked testbench in every configuration. The ``apb`` run writes ``INJECT_CTRL`` at every edge from two after the last grant of a split to three before its first, with and without an arm set before it, and fails on the engine of release 1.4. The request driver takes scripted keys by index, because Verilator 5.046 loses a 256-bit element popped in one arm of a condition, and in earlier releases it sent random keys wherever a test scripted its lookups.
- ``flow/config.mk`` fixes release 1.1's die for every build. The mended engine's netlist is smaller, and the die derived from 53% would have been one site column narrower. Every LEF abstract equals release 1.1's byte for byte.
- The repair on the routed database puts a delay cell in front of each port endpoint that extraction holds under its margin before ``repair_timing``, which times on its own estimate and had seen ``rsp_ready`` to ``rsp_valid_reg`` clean at -0.3 ps of hold.
- ECO 1's repair puts a delay cell in front of each release flop's scan input that stays under the hold margin, since it keeps every net with a pin on a release cell fixed (one cell in run 33, from -4.0 to +4.2 ps at sign-off).
- ECO 2's routing loop releases a held net that the router leaves in a violation with a changed net and routes it with them in the next round. On the new grade it released the scan enable ``net258``, so ECO 2 reroutes 48 nets, 47 of the edit and that one, within the goal of 48.

.. list-table:: Sign-off of run 33 (``report.json`` of each run)
   :header-rows: 1

   * - Target
     - Limit
     - ``hde``
     - ``hde_eco1``
     - ``hde_937``
     - ``hde_937_eco2``
   * - ``clk_core`` setup at SS, ``func``
     - 0 ps slack
     - +113.6 ps
     - +113.9 ps
     - +39.3 ps
     - +36.7 ps
   * - Hold at SS, TT and FF, every mode
     - 0 ps slack
     - +4.4 ps (FF)
     - +4.2 ps (FF)
     - +8.2 ps (FF)
     - +8.2 ps (FF)
   * - Shift and capture, setup at SS
     - 0 ps slack
     - +530.0, +213.7 ps
     - +532.7, +213.0 ps
     - +367.4, +310.7 ps
     - +300.1, +308.6 ps
   * - ``clk_core`` insertion and skew at SS, own clock report
     - at most 350 and 80 ps
     - 340.1, 80.3 ps (miss)
     - 340.3, 80.0 ps (miss)
     - 351.9 (miss), 79.0 ps
     - 352.0 (miss), 79.1 ps
   * - ``clk_core`` insertion and skew at FF, own clock report
     - at most 80 ps of skew
     - 216.0, 62.9 ps
     - 216.1, 62.9 ps
     - 208.3, 45.5 ps
     - 208.3, 45.5 ps
   * - Clock-pin slew at TT, sign-off ``clocks``
     - at most 60 ps
     - 64.4 ps, 9 pins over (fail)
     - 64.4 ps, 9 pins over (fail)
     - 39.4 ps
     - 39.4 ps
   * - Static IR drop, VDD and VSS
     - at most 3% per rail
     - 2.66%, 1.96%
     - 2.66%, 1.99%
     - 2.62%, 2.32%
     - 2.62%, 2.32%
   * - Placed cells, cell area
     -
     - 36,141, 5,605.2 um2
     - 36,552, 5,666.5 um2
     - 38,213, 5,913.7 um2
     - 38,213, 5,913.7 um2
   * - Cells added, removed, moved, resized; nets rerouted
     -
     -
     - 559, 148, 0, 0; 1,317
     -
     - 0, 0, 0, 0; 48
   * - Equivalence, registers' next states
     - proved
     - 6,807 of 6,807
     - 6,867 of 6,867, spliced reference
     - 6,924 of 6,924
     - 6,924 of 6,924, spliced reference
   * - Coverage, lines and branches
     - at least 90%
     - 99.74%, 98.41%
     - 99.75%, 98.44%
     - 99.75%, 98.45%
     - 99.75%, 98.45%
   * - Mutants caught, all and control
     -
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Power, workload at TT (estimate)
     -
     - 57.2 mW
     - 57.3 mW
     - 68.1 mW
     - 68.1 mW

Release 1.4
-----------

Release 1.4 is commit 3e33457, built and judged by run 32 (record in ``runs/32-release-1.4.rst``) in a clean clone with the locked limits and testbench beside it. ``make signoff`` built release 1.1.1 and applied ECO 1 to its final database, built the grade with its spare groups and applied ECO 2 to its final database beside them, signed off all four configurations side by side and ran the own checks of each database. ``--release`` then ran on the four configurations of the same build.

::

  make signoff:      SIGNOFF PASS hde: 30 passed; not applicable: frozen, antenna, levels, faults
                     SIGNOFF PASS hde_eco1: 32 passed; not applicable: antenna, levels
                     SIGNOFF PASS hde_937: 31 passed; not applicable: frozen, antenna, levels
                     SIGNOFF PASS hde_937_eco2: 32 passed; not applicable: antenna, levels
  signoff --release: SIGNOFF PASS hde: 30 passed; not applicable: frozen, antenna, levels, faults
                     SIGNOFF PASS hde_eco1: 32 passed; not applicable: antenna, levels
                     SIGNOFF PASS hde_937: 31 passed; not applicable: frozen, antenna, levels
                     SIGNOFF PASS hde_937_eco2: 32 passed; not applicable: antenna, levels

What changed from release 1.3:

- The grade carries 44 spare groups, 616 cells in all, placed after global placement and before the clock tree by ``scripts/spares.py`` (the hde floorplan, section Spare cells of the grade). Its database, netlist and timing models are new; its LEF abstract is unchanged. The spare flip-flops lengthen the 15 ``clk_core`` chains to 458 and 459 flops.
- ``hde_937_eco2`` is new: ECO 2 adds the drain idle bit ``STATUS[5]`` (the hde specification, sections Drain, Registers and ECO 2: drain idle) to the grade's final database on 20 of its spares, with no cell added, removed, moved or resized, and 48 nets routed again on M2 to M5. Its views are in ``views/eco2/``.
- ECO 1's equivalence passes: the reference of ``signoff/hde_eco1.toml`` is release 1.1's synthesized netlist with the cones of ECO 1's 75 changed and new registers replaced by those of the patched synthesis (``make eco1-reference``, section Release 1.2). ECO 1's database is unchanged, and ``signoff/pending`` holds no row.
- CI runs ECO 2's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` checks and its drain simulation.

Release 1.1.1's and ECO 1's databases, netlists and views are those of release 1.3 byte for byte.

.. list-table:: The grade with its spares and ECO 2 (sign-off unless named; run 30 for the grade and run 31 for ECO 2, both repeated by run 32)
   :header-rows: 1

   * - Target
     - Limit
     - ``hde_937``, spares
     - ``hde_937_eco2``
   * - ``clk_core`` setup at SS, ``func``
     - 0 ps slack
     - +46.8 ps (``rsp_ready``)
     - +45.1 ps (``rsp_ready``)
   * - Hold at SS, TT and FF, every mode
     - 0 ps slack
     - +4.9 ps (FF)
     - +4.8 ps (FF)
   * - Shift and capture, setup at SS
     - 0 ps slack
     - +418.6, +259.8 ps
     - +348.0, +258.1 ps
   * - ``clk_core`` insertion and skew at SS, own clock report
     - at most 350 and 80 ps
     - 336.0, 71.2 ps
     - 336.0, 71.2 ps
   * - ``clk_core`` insertion and skew at FF, own clock report
     - at most 80 ps of skew
     - 212.3, 52.2 ps
     - 212.5, 52.4 ps (run 32)
   * - Clock-pin slew at TT
     - at most 60 ps
     - 34.9 ps
     - 34.9 ps
   * - Static IR drop, 3.52 mW for each SRAM
     - at most 3% per rail
     - 2.61% VDD, 2.31% VSS
     - 2.61% VDD, 2.31% VSS
   * - Starting utilisation
     - at most 56%
     - 54.15% with the spares
     - the grade's
   * - Placed cells, cell area
     -
     - 38,360, 5,919.1 um2; 616 spares, 78.9 um2
     - the same cells; 20 spares in use
   * - SLVT share, M7 share
     - at most 35%, at most 25%
     - 3.6%, 3.3%
     - 3.6%, 3.3%
   * - Cells added, removed, moved, resized; nets rerouted
     - 0 each; at most 48 nets
     -
     - 0, 0, 0, 0; 48 nets
   * - Equivalence
     - proved
     - 6,932 of 6,932 registers
     - 6,932 of 6,932 registers, spliced reference
   * - Power, workload at TT
     -
     - 67.5 mW (estimate)
     - 67.5 mW (estimate)
   * - Mask layers that differ from the grade
     - M1 unchanged
     -
     - V1, M2, V2, M3, V3, M4, V4, M5 (``make eco2-masks``)

.. figure:: ../runs/hde_937_eco2_spares.png
   :width: 60%

   ECO 2: the grade's spare cells (green), with the 20 that ECO 2 rewired in yellow

The picture is written by ``make GRADE=hde_937 eco2-picture`` from ECO 2's final database and the edit's report (run 31); ``runs/hde_937_spares.png`` shows the grade's 616 spare cells (``make GRADE=hde_937 spare-picture``, run 30).

How ECO 2 is made. ``make eco2-source`` applies ``eco/eco2.patch`` after the grade's patch to a copy, and ``make eco2-synth`` synthesizes the patched copy with the grade's script. ``scripts/eco2_map.py`` takes the fan-in cones of the registers in ``eco/eco2_changed.txt`` from the patched synthesis, maps their difference with Yosys and ABC onto the spare cell types alone, and proves the mapped gates against the patched cone; it also writes the spliced reference for ``equiv``. ``scripts/eco2_edit.py`` assigns each mapped gate to the nearest free spare of its type on the grade's final database, rewires it, frees the tie connections that it replaces, adds a spare ``BUFx2`` where a new net's estimated load exceeds its driver at SS, and checks that no cell was added, removed, moved or resized. ``flow/eco2_route.tcl`` routes the changed nets in a scratch session from the grade's DEF with every other net held as special wiring, and ``scripts/def_splice.py`` splices them into the ECO's DEF. ``flow/eco2_final.tcl`` extracts and writes the GDS and views, and ``scripts/gds_layer_diff.py`` compares the merged GDS shapes of the two databases layer by layer (``make eco2-masks``). ``signoff/hde_937_eco2.toml`` holds the grade's base, clock tree, pins, pin order, outline and layers M6, V6 and M7 frozen from the grade's final database, and sets the goals of zero cell changes and at most 48 rerouted nets.

Release 1.3
-----------

Release 1.3 is commit 07ff0f0, built and judged by run 28 (record in ``runs/28-release-1.3.rst``) in a clean clone with the locked limits and testbench beside it. ``make signoff`` built release 1.1.1, applied ECO 1 to its final database, built the grade beside them, signed off all three side by side and ran the own checks of each database. ``--release`` then ran on the three configurations of the same build.

::

  make signoff:      SIGNOFF PASS hde: 30 passed; not applicable: frozen, antenna, levels, faults
                     SIGNOFF OPEN hde_eco1 (not signed off): 31 passed; open: equiv; not applicable: antenna, levels
                     SIGNOFF PASS hde_937: 31 passed; not applicable: frozen, antenna, levels
  signoff --release: SIGNOFF PASS hde: 30 passed; not applicable: frozen, antenna, levels, faults
                     SIGNOFF FAIL hde_eco1 (not signed off): 31 passed; failed: equiv; not applicable: antenna, levels
                     SIGNOFF PASS hde_937: 31 passed; not applicable: frozen, antenna, levels

Release 1.3 changes the design of no configuration. Its databases, netlists and views equal those of release 1.2 (``hde``, ``hde_eco1``) and of run 26 (``hde_937``) byte for byte, and so do their sign-off figures. What changed from release 1.2:

- The testbench's sweep of the ``ECC_ERROR`` clear starts each trial at the same phase of both clocks, so that it holds at any ratio of ``pclk`` to ``clk_core`` (section Speed grade hde_937). The change is in the bench hunk of ``eco/eco1.patch`` alone, and ``make clock-ratios`` runs the ``ecc`` run at five ratios.
- The grade is signed off, and its simulation of the response queue stands as the test of the one mutant that the testbench leaves at the grade's clock.
- CI runs the grade's coverage and mutants.

ECO 1's equivalence stays open as before, so ``--release`` on ``hde_eco1`` fails on that item alone.

Speed grade hde_937
-------------------

The grade runs ``clk_core`` at 937.5 MHz (1.0667 ns) with the function of release 1.2 and the B channel registered at the AXI port, so that the error stop no longer reaches the port in one cycle (the hde specification, section Speed grade). It keeps release 1.1's die, pins, SRAM places and supply pins: its LEF abstract in ``views/hde_937/`` equals release 1.1's byte for byte. ``make GRADE=hde_937 views`` builds it in ``build/hde_937`` from ``rtl/`` with ``eco/eco1.patch`` and then ``grade/hde_937.patch`` applied to a copy, with the constraints ``constraints/hde_937_*.sdc`` and the settings of ``flow/hde_937_config.mk``. Over release 1.1's grid it adds a regional VDD grid over and east of the log SRAM (``flow/pdn_region.tcl``). Its tree copies each clock gate whose flops span more than 120 um, widens the buffers ahead of late gated branches and splits leaves from 45 ps.

The grade's database was built by run 26 (commit c96dca9 with the gate copies, record in ``runs/26-grade-gate-copies.rst``). Runs 27 and 28 rebuilt it from clean clones with the locked limits beside them, and its DEF, netlist and views came out equal to run 26's byte for byte. Release 1.3 (run 28) signed it off with ``--release``; the figures below are run 26's, which runs 27 and 28 repeat. From release 1.4 the grade carries 44 spare groups, and its figures with them are in section Release 1.4.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - hde_937, run 26
     - Source
   * - ``clk_core`` setup at SS, 5% OCV, 40 ps uncertainty
     - 1.0667 ns
     - +55.1 ps (``rsp_ready``)
     - sign-off
   * - Hold at SS, TT and FF, every mode
     - 0 ps slack
     - +5.6 ps (FF)
     - sign-off
   * - Shift and capture modes at 10 ns
     - met
     - +417.7 and +277.2 ps setup (SS), +5.6 ps hold (FF)
     - sign-off
   * - Worst input setup of each interface at SS
     - met
     - request +94.6, response +55.1, split +109.7, AXI +160.6, scan +271.0 ps
     - ``make GRADE=hde_937 timing-model-check``, flat timing
   * - ``clk_core`` insertion delay at SS from the port
     - at most 350 ps
     - 333.8 ps (``u_replay.entries[1621]_reg/CLK``), 6,804 pins
     - ``scripts/clock_report.tcl``, extracted
   * - ``clk_core`` skew at SS and FF
     - at most 80 ps
     - 72.8 ps (SS), 58.1 ps (FF)
     - ``scripts/clock_report.tcl``
   * - ``clk_core`` mean arrival at SS, TT and FF
     -
     - 284.6, 211.4, 169.9 ps
     - sign-off
   * - Clock-pin slew at TT
     - at most 60 ps
     - 41.0 ps
     - sign-off
   * - Port register skew, ``clk_core`` at SS
     - at most 53.3 ps
     - 23.3 ps
     - sign-off ``port_skew``
   * - Static IR drop, 3.52 mW for each SRAM
     - at most 3% per rail
     - 2.60% VDD (18.2 mV), 2.25% VSS
     - sign-off
   * - Placed standard cells, cell area
     -
     - 37,697, 5,833.5 um2
     - sign-off
   * - SLVT share
     - at most 35%
     - 3.6%
     - own script
   * - M7 tracks taken by power straps
     - at most 25%
     - 3.3% (57 of 1,725)
     - own script
   * - Lookup throughput, during splits, latency
     - 100%, at least 75%, at most 8 cycles
     - 100%, 88.4%, 8 cycles
     - bench, workload run
   * - Power, workload at TT
     -
     - 67.2 mW, of which 55.7 mW in the SRAMs (estimate)
     - sign-off
   * - DRC, routing, LVS, equivalence, crossings
     - no violation
     - pass
     - sign-off


.. figure:: ../runs/hde_937_routed.png
   :width: 60%

   Routed layout of the grade hde_937

The picture is written by ``make GRADE=hde_937 route-picture`` from run 26's routed database. The regional VDD straps lie over and east of the log SRAM at the south-east corner.

Two faults of the grade's error stop, an issue that ignores the error and a window one cycle wide, survived the locked testbench in runs 24 to 27, because its drain test never has a record ready when an error response arrives. ``make GRADE=hde_937 error-window-sim`` simulates the grade's drain alone with a model of the log and the AXI port. It releases records in the cycle of the error handshake and one and two cycles later, requires exactly one burst after the first and none after the others, and checks ``DRAIN_ERROR_SEQ`` and the stop. ``signoff/hde_937.toml`` runs it as the own test of those two faults, and ``signoff run signoff/hde_937.toml --only faults`` passed 5 of 5 on the sources of run 27. ``make GRADE=hde_937 test-error-window`` shows it failing on both faults.

Until release 1.3 the grade's bench, coverage, mutants and netlist runs failed on one test. The ``ecc_error`` test sweeps the delay of the ``ECC_ERROR`` clear against two failing lookups, and its trials started at a falling ``pclk`` edge while the lookups moved by whole ``clk_core`` cycles. That holds the two clocks at one phase only when ``pclk`` is a whole number of ``clk_core`` periods (8 at 800 MHz). At 1.066 ns, as simulated, the synchronised clear landed on different core edges from trial to trial, and the sweep stepped over the one delay where the clear meets the first capture. Release 1.3's bench starts every trial of the sweep on a falling ``clk_core`` edge that follows a falling ``pclk`` edge by the same time as in the first trial, so that all trials meet the clocks at the same phase at any ratio, and keeps every check of the sweep (``runs/28-release-1.3.rst``). ``make clock-ratios`` runs the ``ecc`` run at five ``clk_core`` periods with two ``pclk`` phases on release 1.2's and the grade's sources, and each of the two faults of the clear at every point.

The mutant draw of the grade's sources leaves two survivors among the 30 of all modules, the same two as release 1.2's draw (section Status and known weaknesses), and one among the 20 of control logic, all within the bars. That one writes response queue entry 8 in every cycle that the write pointer rests on it, which release 1.2's backpressure run catches at 1.25 ns, but no run of the locked testbench reaches at the grade's clock. ``make GRADE=hde_937 response-queue-sim`` simulates the queue alone with a scoreboard, filling it by random counts against a held port and resting it empty with its write pointer on every entry. ``signoff/hde_937.toml`` lists the mutant as a fault with that simulation as its test, and ``make GRADE=hde_937 test-response-queue`` shows the simulation failing on it.

CI runs the grade's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` checks, the drain and response queue simulations with their failing tests, its flow through global placement with the floorplan and scan checks, and ``signoff run signoff/hde_937.toml --early`` on the placed database.

Release 1.2
-----------

Release 1.2 is commit 6a175ba, built and judged by run 22 (record in ``runs/22-release-1.2.rst``) in a clean clone with the locked limits beside it. ``make signoff`` built release 1.1, applied ECO 1 to its final database and signed off both configurations side by side, then ran the own checks on both databases; ``--release`` ran on both configurations of the same build afterwards.

::

  make signoff:      SIGNOFF PASS hde: 30 passed; not applicable: frozen, antenna, levels, faults
                     SIGNOFF OPEN hde_eco1 (not signed off): 31 passed; open: equiv; not applicable: antenna, levels
  signoff --release: SIGNOFF PASS hde: 30 passed; not applicable: frozen, antenna, levels, faults
                     SIGNOFF FAIL hde_eco1 (not signed off): 31 passed; failed: equiv; not applicable: antenna, levels

ECO 1 adds ``ECC_ERROR`` at 0x44, which holds the directory index, source and valid bit of the first uncorrectable read, lookups and engine reads alike (the hde specification, section Registers, subsection ECC_ERROR; the interface document for its outcome where requests meet). Release 1.1 answers 0x44 with ``apb_pslverr``. ECO 1 is a functional ECO on the final database of release 1.1: ``rtl/`` and every script and setting that builds release 1.1 stay as they are, the RTL, testbench and model change is ``eco/eco1.patch``, applied by make to a copy in ``build/eco1/src``, and ``make eco1-gds`` edits, repairs, routes and finishes the database in ``build/eco1`` with every release cell kept in place. ``signoff/hde_eco1.toml`` includes the same locked limits, with a ``[frozen]`` table (``signoff/hde_eco1_frozen.toml``, written by ``make eco1-frozen``), the goals ``cells_moved`` 0, ``cells_added`` at most 600 and ``nets_rerouted`` at most 1,500 (derived in ``runs/21-eco1.rst`` before the ECO's first run), and eight mutants of the new logic as faults.

On the ECO database of run 22, which equals that of run 21 in every figure, sign-off passed ``frozen`` (544 cells added, 135 removed, 0 moved or resized, 1,279 nets rerouted), ``slack`` in ``func``, ``shift`` and ``capture``, ``goals``, ``faults`` (8 of 8), ``rebuilt`` (the ECO's views in ``views/eco1/`` and its frozen table) and ``record``. The own checks passed on both databases: on the ECO database scan shift through the 16 chains at their new lengths of up to 473 flops, the four-state reset simulation, clock insertion and skew, one clock in every chain, the SLVT and M7 shares, the GDS layers, the abstract, and the six models of the ECO database within 0.5 to 0.6 ps of flat timing, and ``make eco1-equiv-rest``.

.. figure:: ../runs/hde_eco1_routed.png
   :width: 60%

   Cells of the ECO database, with the 544 cells that ECO 1 added in green

The picture shows the cells of the ECO database without wires, the 544 cells that ECO 1 added highlighted next to the logic that they join (``make eco1-picture``, on the ECO database of run 21, which equals run 22's byte for byte); the grey between the cells is fill.

Sign-off's equivalence proves 6,870 of the 6,871 register next states of the ECO database against the patched RTL as the frozen synthesis script maps it, and leaves ``u_dir.write_data[62]_reg``, a check bit of the split engine's write word, undecided at its limit of 50,000 conflicts. That register keeps its release logic; the resynthesis restructured the XOR trees of 1,869 register cones against the release netlist, and this one needs more conflicts than the limit. From release 1.4 the reference is spliced and equivalence passes (section Release 1.4), and the ABC stand-in described next was retired. ``patience`` does not raise the limit. Until release 1.4, ABC proved the miter that sign-off left unsatisfiable at a higher limit (``make eco1-equiv-rest``, which ``make test-eco1-equiv-rest`` failed at 100 conflicts and on a satisfiable miter); both targets are gone. Rebuilding the word's check bits from the new netlist, tried in run 21, moved the undecided point to another register of unchanged logic at 915 cells added, so the ECO keeps the smaller edit.

Targets and results
~~~~~~~~~~~~~~~~~~~

The 1.2 column comes from run 22 at commit 6a175ba on the ECO database (``make signoff`` from a clean clone, then ``--release`` on the same build); the 1.1 column from run 19 at commit 1b4d5cb, whose figures equal those of runs 18, 20 and, for ``hde``, 22. Figures that involve the SRAM are estimates, because ``fakeram_256x64`` has a typical view only. Clock figures name their clock, corner and start point, and every arrival is measured from the ``clk_core`` or ``pclk`` port at time 0, with the port driven by a BUFx2 as the constraints state.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.2 (ECO database)
     - 1.1
     - Source
   * - ``clk_core`` setup at SS (0.63 V, 100 C), 5% OCV, 40 ps uncertainty
     - 1.25 ns
     - +111.3 ps slack
     - +115.3 ps
     - sign-off
   * - Hold at SS, TT and FF, 8 ps uncertainty, ``func``
     - 0 ps slack
     - +5.5 ps (FF)
     - +5.4 ps (FF)
     - sign-off
   * - Shift mode, both clocks at 10 ns, ports at 40%
     - met
     - +559.0 ps setup (SS), +5.5 ps hold (FF)
     - +555.5, +5.4 ps
     - sign-off
   * - Capture mode, ``pclk`` at 0 and ``clk_core`` at 5 ns of 10 ns, ports and reset pins at 40%
     - met
     - +243.2 ps setup (SS), +5.5 ps hold (FF)
     - +247.6, +5.4 ps
     - sign-off
   * - Capture hold at FF from the reset pins
     - 0 ps slack
     - +44.7 ps (``rst_core_n``), +14.5 ps (``presetn``)
     - +44.2, +14.5 ps
     - OpenSTA with ``hde_capture.sdc`` at FF (``flow/read_final.tcl``); 1.2 on the ECO database of run 22, 1.1 in run 18
   * - New and rebuilt registers of ECO 1, worst slack into them
     - met
     - +559.0 ps setup (``func``, ``shift``), +699.4 ps (``capture``) at SS; +6.5 ps hold at FF
     -
     - ``make eco1-new-paths``, run 21
   * - ``clk_core`` insertion delay at SS, latest arrival from the ``clk_core`` port over the register and SRAM clock pins
     - at most 350 ps
     - 328.0 ps (``u_replay.entries[157]_reg/CLK``), 6,804 pins
     - 327.9 ps (the same pin), 6,744 pins
     - ``scripts/clock_report.tcl``, extracted
   * - ``clk_core`` insertion delay at FF, the same measure
     -
     - 210.8 ps
     - 210.8 ps
     - ``scripts/clock_report.tcl``
   * - ``clk_core`` skew at SS and FF, latest minus earliest arrival over the same pins
     - at most 80 ps
     - 72.1 ps (SS), 60.2 ps (FF)
     - 72.4 ps (SS), 60.3 ps (FF)
     - ``scripts/clock_report.tcl``
   * - ``clk_core`` mean arrival from the port over the register clock pins at SS, TT and FF
     -
     - 264.7, 197.7, 159.7 ps
     - 264.2, 197.3, 159.5 ps
     - sign-off ``clock_arrival_clk_core_func_*``
   * - ``clk_core`` skew over the register clock pins (sign-off ``clock_skew_ns``, SS)
     -
     - 66.3 ps
     - 66.6 ps
     - sign-off
   * - ``pclk`` mean arrival from the port at SS, TT and FF
     -
     - 104.2, 76.4, 60.2 ps
     - 104.2, 76.4, 60.3 ps
     - sign-off ``clock_arrival_pclk_func_*``
   * - Clock-pin slew at TT
     - at most 60 ps
     - 55.3 ps
     - 55.3 ps
     - sign-off
   * - Skew of the port registers against the mean arrival, ``clk_core`` at SS
     - at most 62.5 ps
     - 27.1 ps
     - 26.9 ps
     - sign-off ``port_skew``
   * - Signal slew, capacitance and fanout
     - Liberty's limits
     - met
     - met
     - sign-off ``electrical``
   * - Port budgets (request and response 500 ps, split 550 ps, AXI 650 ps, APB 4.0 ns)
     - met at every corner
     - met
     - met
     - sign-off ``slack`` and ``clocks``
   * - Timing models against flat timing with the derate, every port at SS, TT and FF
     - at most 1 ps optimistic, 2 ps pessimistic
     - 0.5 to 0.6 ps pessimistic at the worst port of each interface
     - the same (run 22); every port and transition 0.50 to 0.85 ps pessimistic (run 18)
     - ``make timing-model-check``
   * - Lookup throughput without a split
     - one a cycle
     - 100%
     - 100%
     - bench, workload run
   * - Lookup throughput during splits and doublings
     - at least 75%
     - 87.8%
     - 87.8%
     - bench, workload run
   * - Lookup latency without hazard
     - at most 8 cycles
     - 8 cycles
     - 8 cycles
     - bench, workload run
   * - Placed standard cells
     - about 50,000
     - 36,850 (544 added by ECO 1, 135 removed)
     - 36,441 (28,504 before the tree), 6,408 of them hold cells
     - sign-off ``placement`` and ``frozen``
   * - Cells moved or resized by ECO 1
     - 0
     - 0
     -
     - sign-off ``frozen``
   * - SLVT share of cells
     - at most 35%
     - 1.9% (699 of 36,850)
     - 1.8%
     - own script
   * - Outline
     - 1.6:1 at 53% starting utilisation, die at most 21,300 um2
     - 114.7 x 183.6 um die (1.60, 21,058 um2)
     - the same, 53.6% at the floorplan
     - sign-off ``goals``
   * - Static IR drop, 3 mW for each SRAM
     - at most 3% per rail
     - 2.66% VDD, 2.00% VSS
     - 2.66% VDD, 1.99% VSS
     - sign-off
   * - M7 tracks taken by power straps
     - at most 25%
     - 3.3% (57 of 1,725)
     - 3.3% (57 of 1,725)
     - own script
   * - Layers in the GDS
     - M1 to M7 only
     - no shape on M8, M9 or V7 to V9
     - no shape on M8, M9 or V7 to V9
     - own script
   * - DRC and routing
     - no violation
     - 0
     - 0
     - sign-off
   * - Coverage
     - 90% of lines and branches
     - 99.8% lines, 98.5% branches (patched RTL)
     - 99.7% lines, 98.4% branches
     - sign-off
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 28 of 30, 20 of 20 (patched RTL); 8 of 8 faults in the new logic
     - 28 of 30, 20 of 20
     - sign-off
   * - Power, workload at TT
     -
     - 57.2 mW, of which 47.6 mW in the SRAMs
     - 57.1 mW, of which 47.6 mW in the SRAMs
     - sign-off


The planned size of 50,000 cells is not reached. ``REPLAY_DEPTH`` is at 24, the top of its allowed range, and the block places 28,504 cells before the clock tree. Nothing was added to make up the difference.

Hand-off
~~~~~~~~

The views of release 1.2 come from the ECO database. Release 1.1's views stay in ``views/`` and ``build/hde/views/``, and ``signoff/hde.toml`` holds them to its build.

.. list-table::
   :header-rows: 1

   * - Item
     - Where
     - Built by
   * - GDS, M1 to M7, SRAMs as black boxes
     - ``build/eco1/views/hde.gds`` (1.1: ``build/hde/views/hde.gds``)
     - ``make eco1-views`` (1.1: ``make views``)
   * - LEF abstract, 114.696 x 183.6 um, 749 signal pins on M4, M5 and M6, VDD and VSS on M7, the same as release 1.1's
     - ``views/eco1/hde.lef``, committed
     - ``make eco1-views eco1-views-commit``
   * - Liberty timing models, late (setup) and early (hold) at SS, TT and FF, fitted to flat timing of the ECO database (see ``views/README.rst``)
     - ``views/eco1/hde_{slow,typical,fast}_{late,early}.lib``, committed (1.1: ``views/``)
     - ``make eco1-views eco1-views-commit``
   * - Netlist without fill, SPEF, SDC
     - ``build/eco1/views/hde.v``, ``hde.spef``, ``hde.sdc``
     - ``make eco1-views``
   * - Constraints by mode, the same for both releases
     - ``constraints/hde_func.sdc`` (operation), ``constraints/hde_shift.sdc`` (scan shift), ``constraints/hde_capture.sdc`` (scan capture)
     -
   * - Stack script that cuts the kit's technology data to M7
     - ``scripts/stack.py``
     - ``make kit``
   * - Power feed points on M7, 40 um grid, the same for both releases
     - ``build/hde/feed_points.txt``, ``signoff/hde_power.toml``
     - ``make pdn``
   * - Integration notes, with the scan chains of ECO 1
     - ``doc/integration.rst``
     -


Closed and open
~~~~~~~~~~~~~~~

Closed in 1.2: ``ECC_ERROR`` by ECO 1 on the routed database of release 1.1, with no release cell moved or resized, the review findings E1 to E5 each covered (``doc/design_review.rst``), the ECO's views and its sign-off in every check but equivalence.

Open in 1.2: sign-off's equivalence on the ECO database (a ``tool:`` row, with ``make eco1-equiv-rest`` in its place), so ``--release`` on ``hde_eco1`` fails; the ECO's longer scan chains, its repair before routing that keeps release nets fixed, and its fill placed again. Open since 1.1 and listed under Status with their reasons: the cell count against the planned 50,000, the two surviving mutants, the partial RTL comparison, the clock skew after the tree rebuild, the repair stage's hold timing of new nets, the timing models' range, the scan-input hold checks that every mode times, the gated registers in the own scripts' ``shift`` sessions, and the SRAM estimates.


Release 1.1.1
-------------

Release 1.1.1 is commit ad70d16, built and judged by run 20 (record in ``runs/20-release-1.1.1.rst``) in a clean clone with the locked limits beside it. ``signoff/pending`` is empty.

::

  make signoff:      SIGNOFF PASS hde: 30 passed; not applicable: frozen, antenna, levels, faults
  signoff --release: SIGNOFF PASS hde: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.1 as committed (1b4d5cb) fails sign-off's ``rebuilt`` check on a clean build wherever ``write_timing_model`` writes the timing groups of an input in another order. That writer orders the setup and hold groups of an input by the memory address of each clock edge, so ``presetn``, ``rst_core_n``, ``scan_en`` and ``test_mode``, which are checked against both clocks, can get their ``clk_core`` and ``pclk`` groups swapped from one process to the next with the same values, and ``scripts/fit_timing_model.py`` copied that order into the committed models. A clean build of 1.1 on another machine of the same kind rebuilt the same databases and failed ``rebuilt`` on both slow models. Release 1.1.1 sorts each pin's timing groups by related pin, timing type and sense, and commits the six models again with the same values (``views/README.rst``, section Order of the timing groups). ``make test-model-order`` fits models from nominal models with every pin's groups reversed and holds them to the committed files, and fails with the sort removed. ``make views-repeat`` writes the views twice more in separate processes and compares. Nothing else of the design changed: the databases of run 20 equal those of runs 18 and 19 byte for byte, and every figure of the 1.1 column of the targets table stands as measured for 1.1. The scan chain check now also follows each chain and requires one clock in each.

Release 1.1
~~~~~~~~~~~

Release 1.1 is commit 1b4d5cb, built and judged by run 19 (record in ``runs/19-release-1.1.rst``) in a clean clone with the locked limits beside it, so that ``lock`` was checked. ``signoff/pending`` is empty.

::

  make signoff:      SIGNOFF PASS hde: 30 passed; not applicable: frozen, antenna, levels, faults
  signoff --release: SIGNOFF PASS hde: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check of ``make signoff`` passed. The databases and the six timing models of run 19 equal those of run 18 (commit de15c52, ``runs/18-capture-and-models.rst``) byte for byte, and so do all sign-off figures but the RTL simulation time. The clone was made at de15c52 and fast-forwarded to 1b4d5cb while it routed; the commits between change only documents and records. The ``--release`` run started while the sign-off step of ``make signoff`` was in its last checks, on the same build. CI passed on a clean clone of 1b4d5cb in 822 s.

What changed from 1.0 (commit b577562, run 17):

- The sign-off mode ``capture`` times the capture cycle of a scan pattern: ``test_mode`` high, ``scan_en`` low, ``pclk`` pulsed at the start of a 10 ns tester cycle and ``clk_core`` 5 ns later, and the reset pins timed as data inputs (the hde specification, section Timing constraints, subsection Capture cycle). The flow's constraints time the hold of the reset pins as ``capture`` does, so every hold repair covers them, and the repair stage reports the hold cells that serve the reset pins.
- The timing models are a late model for setup and an early model for hold at SS, TT and FF, fitted to flat timing of the final database with the derates of the constraints. ``make timing-model-check`` holds every port and transition of every corner within 1 ps of optimism and 2 ps of pessimism (``views/README.rst``), and the integration notes say how the chip reads them.
- The reset bound and its hold exception belong to operation alone, and the APB crossing exceptions to operation and shift.

Release 1.1's figures stand in the 1.1 column of the targets table above, and its views in ``views/``.


Status and known weaknesses
---------------------------

The RTL under ``rtl/`` last changed at commit d30c92a, where error injection moved to the grant (release 1.5); before that it was frozen at commit 257960a. ECO 1 changes the RTL only through ``eco/eco1.patch``, applied to a copy. Closed: the specification, the reference model and two Murphi models, the full RTL, the self-checking bench with twelve runs, coverage and mutants, constraints for the ``func``, ``shift`` and ``capture`` modes with a table of every exception, the flow from synthesis through scan stitching, clock tree, routing, the incremental repair on the routed database, fill and GDS, the hand-off views with their own checks, the integration notes, equivalence (on the ECO databases against spliced references from release 1.4) and RTL comparison, crossings, DRC and LVS as the kit allows, static IR drop, and timing at every corner in all three modes.

Known weaknesses. Release 1.7 has no open item, ``signoff/pending`` is empty, and no row below fails a sign-off check or an own check. The rows from Grade response queue on are the grade's and ECO 2's:

.. list-table::
   :header-rows: 1

   * - Item
     - What stands
   * - Clock tree
     - the tree stage balances on placement estimates, and routing moves the arrivals: in run 34 the release's insertion and skew at SS went from 315.4 and 45.4 ps after the tree to 316.0 and 51.6 ps extracted, and the grade's from 330.9 and 58.9 ps to 328.0 and 63.8 ps. The leaf split on the routed database acts once, in the first round, so a leaf that the later rounds push over 57 ps at TT is not split again; the stage measures the repaired database and lists such leaves (none in run 34). A sink buffer that no size of the ladder brings nearer the mean is taken out and its sinks stay early (32 sets of sinks in the release, 147 and 37 in the grade's two rounds)
   * - Scripted lookups before release 1.5
     - the locked testbench's request driver pops a 256-bit key in one arm of a condition, which Verilator 5.046 miscompiles, so every lookup that a test scripted went out with a random key in every release up to 1.4; the responses were still checked against the model, but the directed lookups of the ``ecc``, ``apb``, ``opening`` and ``stale`` runs did not reach the entries that they name. ``tb/hde_tb.patch`` takes the key by index from release 1.5
   * - Arm trials
     - the bench cannot see the edge at which an ``INJECT_CTRL`` write is sampled, so it compares each delay with and without an earlier arm and requires one word for each edge; an engine that put every arm one word late in both cases alike would pass it. The trials run in the ``apb`` run at the bench's clock only
   * - ECO 2 held net
     - from release 1.5 the routing session can release a held net that blocks a changed one; on run 33's grade it released the scan enable ``net258`` and on run 34's the logic net ``_10564_``, so ECO 2 reroutes a net that its edit did not change, and 48 nets in all, the goal's bound
   * - Cell count
     - 36,176 placed cells in run 34 (36,586 with ECO 1, 37,637 in the grade with its spares) against the planned 50,000, with ``REPLAY_DEPTH`` at its maximum
   * - Mutant in the initialization sweep
     - survives: it writes wrong words only at or above 2^G0, and every doubling rewrites them before a lookup can read them
   * - Mutant on bit 13 of an engine read's hash
     - survives: nothing reads that bit for an engine read
   * - RTL comparison
     - 6,147 of 6,814 register next states proved; the rest rest on 64 random runs of 20,000 cycles
   * - Clock skew up to release 1.4
     - 72.4 ps at SS and 60.3 ps at FF after the gated trees were rebuilt, against 61.3 and 38.8 ps before, within the flow's 80 ps; hold at FF is +5.4 ps
   * - Repair on the routed database
     - routes only the nets that it changes, but its hold repair times the nets that ``repair_design`` has just made without parasitics until the next round extracts them; in run 18 it mended 22 slew and capacitance misses with one cell and 3 rerouted nets in one round, after one restart of the router on DRT-1231, and a second routing round has not been needed in any run
   * - Timing models
     - fitted to flat timing at the constraints' BUFx2 driver and 4 fF load, and checked against the same flat timing there, so the check holds the written files to the fit and not to an independent measure; input arcs are single values, so a slower input transition is not in them; away from 4 fF the clock-to-output tables carry the derate on the nominal load dependence, which was not compared with flat timing; the clock tree path arcs are nominal (``views/README.rst``)
   * - Capture cycle
     - ``capture`` times the tester's cycle as the specification states it, ``pclk`` pulsed 5 ns before ``clk_core``; a tester that pulses both clocks at once would need hold between the clocks, which no mode times. The crossing entry of the reset pins in ``capture`` is of scheme ``other``, which sign-off takes on its reason
   * - Scan-input hold in every mode
     - the ``SDFHx1`` model puts no condition on its scan input's checks, so ``func`` and ``capture`` time the hold of scan paths that only shift uses; the worst hold path of all three modes is such a path (+5.4 ps at FF)
   * - Own timing scripts in ``shift``
     - with ``scan_en`` held high the timer passes no rising edge through the ``ICGx1`` gates, so the worst-path list and the exception counts of ``shift`` leave out the gated registers, which sign-off times
   * - SRAM timing and power
     - estimates, from the typical-only ``fakeram_256x64`` view with a 10% derate
   * - LVS
     - the kit has no LVS deck: sign-off traces metal and vias to the cells' pins, and the SRAMs are black boxes
   * - ECO 1 scan chains
     - the 60 new flops join chains 9 to 13 next to their neighbours, so the longest chain grows from 449 to 473 flops and a load takes 5% longer
   * - Repeatable databases
     - a clean build of the same commits gives the same final DEF, netlist, views and figures, but from global routing on the .odb files of run 22 differ from run 20's (they equal those of the working folder's build of run 21); the cause was not found (``runs/22-release-1.2.rst``)
   * - ECO 1 repair
     - the repair before routing keeps every net with a pin on a release cell fixed, so hold on new links that end at release pins is mended only after routing (worst new-path hold +6.5 ps at FF); the final stage removes and places the fill again, which ``frozen`` does not count
   * - Grade response queue
     - at the grade's clock no run of the locked testbench rests the response queue with its write pointer on entry 8, so a write of that entry without a push survives it; the queue's own simulation (``grade/hde_937_response_queue_tb.sv``) catches it with the queue alone, and ``signoff/hde_937.toml`` lists it as a fault with that simulation as its test
   * - Grade error window
     - the locked testbench's drain test never has a record ready when an error response arrives (27 error responses over nine seeds), so the one-burst window after an error is checked only by the grade's own simulation of the drain alone (``grade/hde_937_error_window_tb.sv``), with a model of the log and the AXI port in place of the rest of the block
   * - Spliced references
     - the reference is only as complete as the list of changed registers (``eco/eco1_changed.txt``, ``eco/eco2_changed.txt``): a changed register left off the list that reads no new register keeps its old logic in both the reference and the database, so ``equiv`` cannot see it and only ``rtl`` would; outputs and macro inputs always come from the base, so an ECO that changes a clock gate or a macro's inputs is refused by ``scripts/splice_reference.py``
   * - ECO 2 edge of the bit in the bench
     - the testbench cannot place the core edge at which a read is sampled, so it compares each ``STATUS`` read with the model over a window of about 17 edges; a bit that falls one edge late passes the bench, and the drain simulation alone catches it (``eco2_fall_late``); the bench's window rule and its error sweep assume that the drain error bit is set at the edge after the B handshake
   * - ECO 2 in software
     - the block's ``ID`` is the same with and without ECO 2, and the bit reads 0 without it, so software must know which masks the chip has before it polls the bit
   * - Spare buffer rule
     - the design review's case of a weak spare gate driving the long net to the crossing (386 ps at SS) was not reproduced: the spares are x1 gates, and the longest new net of ECO 2 was estimated at 236 ps and timed at 174 ps on placement estimates, so the rule of ``scripts/eco2_edit.py`` has not added a buffer in any real run. The rule puts one free spare buffer ahead of the new gates on any net that the edit takes over its driver's capacity, new or existing. ``make test-eco2-buffer`` forces it with a margin of 30% below the slew limit: on the grade of run 34 the existing nets ``_01462_`` and ``_01496_`` then go through ``spare_g18_buf_0`` and ``spare_g36_buf_0``, no cell is added, removed or moved, and the buffered edit proves against the patched cone. The rule takes at most one buffer a net, so at a margin of 60% the edit stops on the new net ``eco2_u_apb_held_rdata_5_n7``, which no single spare buffer brings within the limit (1.10 of it at best, run 34's grade)
   * - ECO 2 routing session
     - the held nets are turned into special wiring from the router's patch opcodes, which only the clean route and sign-off's ``routing`` confirm; the spacing check against held wires also reports violations among the held nets alone (46 in run 32, 56 in run 33), which it counts and does not fail on, since sign-off's ``routing`` passes on the same database; the temporary pin masters' two refusals, a pin with two vias in the grade and a pin too short for a pad, have a failing test, ``make test-eco2-pins``


Building, own checks and CI
---------------------------

Sign-off uses the ``signoff`` command installed on the machine (version 1.6d), configured in ``signoff/hde.toml``, which includes the locked ``signoff/hde.limits.toml``. The project needs the command and does not ship it. The flow also needs Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts, as installed on the machine. ``make -C model model`` runs the Murphi models and needs rumur, which is not part of CI.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make place``
     - synthesis, floorplan, power grid, scan flop swap, placement
   * - ``make gds``
     - then scan stitching, clock tree, routing, the repair on the routed database, fill and GDS
   * - ``make views``
     - the hand-off views: GDS, LEF abstract, late and early Liberty models for each corner fitted to flat timing, netlist, SPEF and SDC
   * - ``make exception-endpoints``
     - on the routed database, the endpoints under each timing exception in ``func``, ``shift``, ``capture`` and the flow's constraints (fails when the database is missing or an exception cannot be read)
   * - ``make views-commit``
     - copies the LEF abstract and the six Liberty models into ``views/``, which sign-off holds equal to the build
   * - ``make worst-paths``
     - the five worst setup paths at SS and hold paths at FF in each mode, in ``build/hde/reports/worst_paths.txt``
   * - ``make signoff``
     - the whole chain from a clean checkout: release 1.1 with ECO 1 on its final database beside the 937.5 MHz grade with ECO 2 on its final database, ``signoff run`` on ``signoff/hde.toml``, ``signoff/hde_eco1.toml``, ``signoff/hde_937.toml`` and ``signoff/hde_937_eco2.toml`` side by side, and the project's own checks on the four databases
   * - ``make eco1-gds``
     - ECO 1: the patched copy, its synthesis, the edit of the final database, repair, incremental routing, the repair after routing, fill and GDS in ``build/eco1``
   * - ``make eco1-views eco1-views-commit eco1-frozen-commit``
     - the views of the ECO database into ``views/eco1/``, and its ``[frozen]`` table into ``signoff/hde_eco1_frozen.toml``
   * - ``make eco1-picture``
     - the picture of the ECO database's cells with those that ECO 1 added highlighted, in ``runs/hde_eco1_routed.png``
   * - ``make eco1-reference test-eco1-reference``
     - ECO 1's spliced equivalence reference in ``build/eco1/reference.v``, and sign-off's equivalence failing against a copy with one cone left out
   * - ``make eco1-checks eco1-new-paths``
     - the own checks on the ECO database and the worst paths of the new registers in each mode
   * - ``make GRADE=hde_937 views``
     - the 937.5 MHz grade: its patched sources (``make grade-source``), then every stage from synthesis to the views in ``build/hde_937`` with the grade's constraints and settings (``flow/hde_937_config.mk``, ``flow/hde_937_pdn.mk``)
   * - ``make GRADE=hde_937 path-classes ir-static``
     - the worst placed setup path of each class in ``func`` at SS, and the static IR drop of the placed grade at 3.52 mW per SRAM, which fails over 3%
   * - ``make GRADE=hde_937 views-commit``
     - copies the grade's LEF abstract and six Liberty models into ``views/hde_937/``
   * - ``make GRADE=hde_937 test-grade-floorplan test-ir-static backend-tests scan-checks``
     - the grade's own checks, each shown failing on a bad input
   * - ``make GRADE=hde_937 error-window-sim test-error-window``
     - the grade's drain after an error response, simulated alone with Verilator, and the same simulation failing on the two faults that widen the window
   * - ``make GRADE=hde_937 response-queue-sim test-response-queue``
     - the response queue alone with a scoreboard, resting empty on every write pointer, and the same simulation failing on a write of entry 8 without a push
   * - ``make GRADE=hde_937 spares test-spares spare-picture``
     - the grade's spare groups on its placed database, the floorplan and scan check failing on four spare faults, and the picture ``runs/hde_937_spares.png``
   * - ``make eco2-views eco2-masks``
     - ECO 2: the patched copy (``make eco2-source``), its synthesis, the mapped patch and the spliced reference, the edit of the grade's final database, the routing session and splice, extraction, GDS and views in ``build/eco2``, and the DEF and merged-GDS comparison with the grade
   * - ``make eco2-checks eco2-tests test-eco2-map test-eco2-reference test-eco2-equiv test-eco2-edit``
     - the own checks on ECO 2's database, and each of ECO 2's checks failing on a bad input
   * - ``make eco2-window-sim test-eco2-window test-eco2-bench``
     - the drain with the idle bit compared at every edge, the same simulation failing on five faults of the bit's edges, and the bench's ``drain`` run at three clocks and two phases with ten faults
   * - ``make clock-ratios``
     - the testbench's ``ecc`` run at ``clk_core`` periods of 1.25, 1.2, 1.1111, 1.0667 and 1.0 ns with ``pclk`` phases of 3.3 and 6.1 ns, on release 1.2's and the grade's sources, each also with the two faults of the ``ECC_ERROR`` clear, which must fail at every point


Each stage keeps a hash of its inputs and runs again only when their content changes. The build folder is ``build/``.

The test command, which CI runs through ``.ci/run``, is

::

  make -f Makefile -f ci.mk ci

It checks that ``design.json`` lists every RTL file, runs ``signoff run signoff/hde.toml --only lock,design,bench,coverage,mutants``, applies ECO 1's patch to a copy and runs the same checks with ``signoff/hde_eco1.toml``, runs the flow through global placement with its own checks, and runs ``signoff run signoff/hde.toml --early`` on the placed database. For the grade it runs ``signoff run signoff/hde_937.toml --only lock,design,bench,coverage,mutants`` and ``make GRADE=hde_937 error-window-sim test-error-window response-queue-sim test-response-queue``, the flow through global placement in ``build/hde_937`` with its own checks, and ``--early`` on that placed database. For ECO 2 it runs ``signoff run signoff/hde_937_eco2.toml --only lock,design,bench,coverage,mutants`` and ``make eco2-window-sim test-eco2-window``.

The project's own checks cover what sign-off does not: the floorplan and scan targets (``scripts/check_floorplan.py``), the M7 power-track share, the clock insertion delay and skew, the SLVT share, the GDS layers, the LEF abstract against the die and the floorplan's pin rule (``scripts/check_abstract.py``), the six timing models against flat timing of the database at each corner (``scripts/check_timing_model.py``), the timing models' independence of the order in which ``write_timing_model`` lists a pin's groups (``make test-model-order``) and their equality over repeated writes (``make views-repeat``), one clock in every scan chain of the final database (``make final-scan-chains``), a scan shift simulation through all 16 chains, and a four-state reset simulation. For ECO 1 and the grade they add the testbench's ``ecc`` run at five clock ratios (``make clock-ratios``), which runs two faults of the ``ECC_ERROR`` clear among its points, and the grade's drain and response queue simulations. From release 1.4 the grade's spare groups are held to their rules by ``check_floorplan.py --spares`` (``make GRADE=hde_937 test-spares``), and ECO 2 adds the proof of its mapped patch (``test-eco2-map``), its spliced reference against ABC and sign-off (``test-eco2-reference``, ``test-eco2-equiv``), the edit's check that no cell changed (``test-eco2-edit``), the routing session's net and layer comparison and spacing check (``test-eco2-route``), the refusals of its run-time pin masters (``test-eco2-pins``, added after release 1.4), the spare buffer rule at a forced margin (``test-eco2-buffer``, added after release 1.4), the merged-GDS comparison (``eco2-masks``, ``test-eco2-masks``) and the drain simulation with the idle bit (``test-eco2-window``). Each has a make target that shows it failing on a bad input (``make test-checks backend-tests scan-checks``; ``test-model-order`` fails a copy of the fitter without its sort). ``make eco-planted`` plants a hold miss on a copy of the routed database and checks that the repair stage finds it, routes the changed nets clean, and meets hold and slew. ``make test-eco-planted``, part of ``backend-tests``, runs the same plant with no round allowed and must fail.
