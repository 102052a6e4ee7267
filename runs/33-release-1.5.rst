Release 1.5: error injection at the grant (run 33)
==================================================

Run 33 built all four configurations again with the mended split engine and judged them with sign-off. It ran in
the working folder at commits d30c92a to f4b20c2 on a new machine of the same kind (Debian 13.6; signoff 1.6d,
OpenROAD 26Q2, Yosys 0.69, Verilator 5.046), with four threads for each chain and each sign-off run of the grade
and ECO 2, and three for those of ``hde`` and ``hde_eco1``. It was not a clean clone; CI ran on a clean clone
afterwards (section CI).

The fault
---------

The split engine decided the injection when a word was loaded into its write register, one edge or more before the
grant, and reported the grant one edge late, so ``INJECT_CTRL`` cleared one edge after the grant. Three outcomes
broke the rule of the hde specification (section Error injection) and of the interface document (``INJECT_CTRL``
written at the edge at which a directory write consumes the arm):

- an arm written at the first grant of a split was undone by the late clear;
- an arm written at the second grant won over the clear but never acted, because the engine's used flag stayed set
  while the arm read 1;
- an arm sampled at the grant of one word went to the word after next, since the next word had been loaded at
  that edge.

``rtl/hde_split_engine.sv`` now keeps the clean word in the write register, XORs the mask into it on its way to the
bank while the arm is set, and reports ``inject_taken`` as the grant of an armed write, so ``rtl/hde_regs.sv``
clears the arm at the grant edge itself and an APB write at that edge wins. The used flag and the registered grant
are gone. ``rtl/hde_regs.sv`` and the patches of ECO 1, the grade and ECO 2 are unchanged.

The test
--------

The testbench is locked, so the test is in ``tb/hde_tb.patch``, which ``make bench-source`` applies to a copy in
``build/bench`` and every source copy (ECO 1, the grade, ECO 2) applies before its own patch. The ``apb`` run
initializes with ``G0 = 6``, splits bucket 0 at depths 6, 7 and 8, and then splits buckets of local depth 6, whose
eight words are granted on consecutive edges with no lookup running. In each trial ``INJECT_CTRL`` is written with
1 at a chosen number of ``clk_core`` edges before the command, from a ``pclk`` edge of one phase against
``clk_core``, with and without an arm set before the split. One lookup of each word finds the word that took the
mask::

  arm trials: the write reaches the split's last word at a delay of 7 edges and its first at 14    (1.25 ns)
  arm trials: the write reaches the split's last word at a delay of 10 edges and its first at 17   (1.0667 ns)

The run requires, at every delay from two edges after the last grant to three edges before the first, that the
word taking the new arm is the same with and without the earlier arm, that each edge of delay moves it by one word,
that ``INJECT_CTRL`` reads 0 once a word has taken the mask, and that an arm left at 1 is taken by the first word
of the next split. On the engine of release 1.4 it fails::

  BENCH FAIL an arm left by a split did not reach the first word of the next (cycle 77127, pclk cycle 9641, 96409000 ps)

and with that check taken out of a scratch copy, at the next delay::

  BENCH FAIL INJECT_CTRL written 12 edges before a split: the arm goes to no word after an earlier arm, to word 3 of eight without

The trials first went wrong on the bench itself. Their lookups were sent with random keys, not the keys of the
chosen words: Verilator 5.046 loses a 256-bit element popped from a queue in one arm of a condition (a five-line
program shows it), so the request driver of the locked testbench has sent random keys wherever a test scripted its
keys, in every release. Those lookups were still checked against the model, but the directed lookups of the
``ecc``, ``apb``, ``opening`` and ``stale`` runs did not reach the entries that they name. The patch takes the element by
index. At 1.0667 ns the trials also drifted, because the clocks advance in whole picoseconds, so the phase is
measured from the last ``clk_core`` edge. With both in place the twelve runs of each of the four configurations
pass on the mended engine.

Layout
------

Each configuration was built again by its own flow:

- ``hde`` from synthesis. The mended engine's netlist is smaller, and the die derived from 53% utilisation came out
  one site column narrower (114.642 um), which moves every north pin by 48 nm. ``flow/config.mk`` now fixes release
  1.1's die (114.696 x 183.6 um) for every build, so the abstract equals release 1.1's byte for byte.
- ``hde``'s repair on the routed database left ``rsp_ready`` to ``rsp_valid_reg`` at -0.3 ps of hold at FF::

    eco: round 1 drv 0 setup_ps 127.5 hold_ps -0.3
    [INFO RSZ-0046] Found 2 endpoints with hold violations.
        final |       0 |       0 |            0 |    +0.0% |   2.743 |   0.000 | u_engine.command_new_ptr[6]_reg/D
    eco: round 1, 0 new or resized cells

  ``repair_timing`` estimates its own parasitics once the incremental global route has started, and saw the
  endpoint clean. A margin of 5 ps, tried next, changed nothing on that endpoint. ``flow/eco.tcl`` now puts a delay
  cell in front of each port endpoint that the extracted view holds under the margin, before the repair, as the
  clock tree and global routing stages already do: two delay cells went in, and round 2 extracted +2.7 ps (sign-off +4.4 ps).
- ``hde_eco1``: ECO 1 on ``hde``'s new final database, with 559 cells added, 148 removed, none moved or resized
  and 1,317 nets rerouted. Its repair left the scan link ``front_hash[1]_reg`` to ``read_index[10]_reg/SI`` at
  -4.0 ps of hold at FF, because it keeps every net with a pin on a release cell fixed. ``flow/eco1_eco.tcl`` now
  puts a delay cell in front of each scan input still under the margin: one cell, and round 2 extracted +0.1 ps
  (sign-off +4.2 ps).
- ``hde_937`` from synthesis at release 1.1's die, with its spare groups.
- ``hde_937_eco2``: ECO 2 on the grade's new final database. The edit took 20 spares again and lists 47 changed nets
  (11 tie nets instead of 12). The routing session stopped with one violation after 64 iterations::

    violation type: Corner Spacing
        srcs: net:_06903_ net:net258
        bbox = (93.7350, 120.7440) - (93.7390, 120.7620) on Layer M2

  ``_06903_`` is the output of ``u_apb.acknowledge_reg``, which gained two spare inputs, and ``net258`` is the held
  scan enable of the APB registers, whose VIA23 sits 4 nm from the pad that the grade's via leaves at the QN pin.
  With every held wire fixed the router had no legal shape left. The routing loop now releases such a held net:
  it strips its wiring, puts its cells on the run-time pin masters too and routes it with the changed nets in the
  next round. Round 2 routed 48 nets clean, and round 3's check of the spliced DEF found no violation on them::

    round 1: 1 held nets in routing violations released: net258
    round 2: eco2_route: check of build/eco2/eco2_route.def: 8 violations on the changed nets, 56 among the other nets
    round 3: eco2_route: check of build/eco2/eco2_route.def: 0 violations on the changed nets, 56 among the other nets

  ``nets_rerouted`` is 48, the goal's bound, and the merged-GDS comparison finds M1, V5, M6, V6 and M7 unchanged.

Sign-off
--------

Sign-off ran on each configuration with ``--record``, since every figure moved, and the misses went into
``signoff/pending`` afterwards::

  SIGNOFF FAIL hde (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF FAIL hde_eco1 (not signed off): 30 passed; failed: clocks; not applicable: antenna, levels, record
  SIGNOFF PASS hde_937: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS hde_937_eco2: 31 passed; not applicable: antenna, levels, record

  fail slew/func/TT: 64.358 ps (at most 60), u_replay.entries[328]_reg/CLK; 9 of 6807 pins over      (hde)
  fail slew/func/TT: 64.378 ps (at most 60), u_replay.entries[328]_reg/CLK; 9 of 6867 pins over      (hde_eco1)

``--release`` then ran on the four configurations, each with its own ``--out`` and three threads, with the misses
listed; ``record`` passed on all four::

  SIGNOFF FAIL hde (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, levels, faults
  SIGNOFF FAIL hde_eco1 (not signed off): 31 passed; failed: clocks; not applicable: antenna, levels
  SIGNOFF PASS hde_937: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS hde_937_eco2: 32 passed; not applicable: antenna, levels

.. list-table:: Run 33 against release 1.4 (run 32)
   :header-rows: 1

   * - Figure
     - ``hde``
     - ``hde_eco1``
     - ``hde_937``
     - ``hde_937_eco2``
   * - Setup slack, ``func`` at SS
     - +113.6 (+115.3) ps
     - +113.9 (+111.3) ps
     - +39.3 (+46.8) ps
     - +36.7 (+45.1) ps
   * - Hold slack, worst of all modes (FF)
     - +4.4 (+5.4) ps
     - +4.2 (+5.5) ps
     - +8.2 (+4.9) ps
     - +8.2 (+4.8) ps
   * - ``clk_core`` insertion and skew at SS, own clock report
     - 340.1, 80.3 (327.9, 72.4) ps
     - 340.3, 80.0 (328.0, 72.1) ps
     - 351.9, 79.0 (336.0, 71.2) ps
     - 352.0, 79.1 (336.0, 71.2) ps
   * - Clock-pin slew at TT
     - 64.4 (55.3) ps
     - 64.4 (55.3) ps
     - 39.4 (34.9) ps
     - 39.4 (34.9) ps
   * - Placed cells
     - 36,141 (36,441)
     - 36,552 (36,850)
     - 38,213 (38,360)
     - 38,213 (38,360)
   * - Equivalence, registers
     - 6,807 of 6,807
     - 6,867 of 6,867
     - 6,924 of 6,924
     - 6,924 of 6,924

The own checks passed on the four databases except the clock report (``hde``, ``hde_eco1``, the grade, ECO 2) and
``test-eco2-buffer``: scan shift through the 16 chains of each final netlist, the four-state reset simulation,
the GDS layers, SLVT (4.9%, 5.1%, 2.1%, 2.1%) and M7 (3.3%) shares, the abstracts, the timing models against flat
timing at three corners, model order and repeated views, the grade's drain, response queue and spare checks, ECO 1's
checks and ``make clock-ratios`` (60 runs, each ending as expected), and ECO 2's mask comparison and tests.
``test-eco2-buffer`` stops at its forced margin of 30% on two existing nets that the new gates overload, which the
rule leaves alone, and takes no spare buffer.

The clock misses all sit on the replay queue's gated branches. In ``hde`` the net below the gate of replay entry 13
reaches its far leaf buffer 94 ps after its driver::

   50.3   43.7   30.0 1442.8 ^ clkbuf_0_u_replay.g_entry[13].entry_clk/Y (BUFx16f_ASAP7_75t_L)
   11.7   27.3   94.2 1537.0 ^ clkbuf_3_5_0_u_replay.g_entry[13].entry_clk/Y (BUFx12_ASAP7_75t_L)

In the grade the latest sink sits behind a gate copy of replay entry 11 that a balancing delay buffer precedes. A
trial of the release tree from the placed database of run 33 with the grade's rule of one gate copy for each 120 um
of a gate's span (``CTS_GATE_SPAN_UM = 120``), through global routing in a separate folder and measured by the
clock report on placement parasitics, gave:

.. list-table:: ``hde`` tree at SS after global routing, placement parasitics
   :header-rows: 1

   * - Tree
     - Insertion
     - Skew
   * - run 33, no gate copies
     - 335.8 ps
     - 65.1 ps
   * - trial, gate copies at 120 um
     - 323.3 ps
     - 58.6 ps

Routing added 4 ps of insertion and 15 ps of skew to run 33's tree, so the trial is expected inside both limits; it
was not routed, its clock-pin slew was not measured, and the grade's insertion has no trial.

CI
--

CI on a clean clone of f4b20c2 with an empty home (``env -i`` with ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` only)
passed in 956 s. The locked files were put beside the clone only after CI had started, so the ``lock`` checks of
``hde`` and ``hde_eco1`` read N/A and those of the grade and ECO 2 passed.

What was not run
----------------

``make signoff`` was not run as one command: its chains, the four sign-off runs and the own checks of its recipe ran as separate commands in the working folder, some of them again after the fixes above. The release build was made in the working folder and not from a clean clone, so it does not show that a clean
build repeats these databases; CI ran on a clean clone. The Murphi models were not run again, since no protocol
changed. The arm trials run at the bench's clock and in the ``apb`` run only; ``make clock-ratios`` runs the ``ecc``
run. The bench cannot see the edge at which ``INJECT_CTRL`` is sampled, so an engine that moved every arm one word
later, with and without an earlier arm alike, would pass its comparison; the trials at one phase and the one-word
steps bound it, and the release 1.4 engine fails them through its other two outcomes.
