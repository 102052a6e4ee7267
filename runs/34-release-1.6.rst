Release 1.6: the clock tree of the replay queue (run 34)
========================================================

Run 34 built all four configurations again from the scan databases of run 33 with new clock tree rules and a
clock-leaf repair on the routed database, and judged them with sign-off. The RTL, constraints, patches and
testbench are those of release 1.5. It ran in the working folder at commits 96e5d0f to 9d122a2 on the machine of
run 33, with four threads for each flow chain and for the sign-off runs of the grade and ECO 2, and three for those
of ``hde`` and ``hde_eco1``. CI ran on a clean clone afterwards (section CI).

The misses of run 33
--------------------

Release 1.5 missed three clock targets, all on the replay queue's gated branches::

  hde        clocks: clock_slew_ps 64.358 (limit 60), 9 pins at TT, u_replay.entries[328]_reg/CLK
  hde        own clock report: skew 80.3 ps at SS (259.8 to 340.1 ps)
  hde_937    own clock report: insertion 351.9 ps at SS on u_replay.entries[914]_reg/CLK

In the release, the 83 flops of each replay entry cover most of the core, and the net below the gate of replay
entry 13 reached its farthest leaf buffer 94 ps after the buffer that drives it. The grade already copied such gates for each part of
at most 120 um (``CTS_GATE_SPAN_UM``), so its latest sink had another cause. The clock path of
``u_replay.entries[914]_reg`` at SS, read from the extracted database::

  clkbuf_1_1__f_u_replay.g_entry[11].entry_clk_part1/Y (BUFx12)   8 loads   306.6 ps
  clkbuf_split_214/Y (BUFx2)                                       2 loads   350.6 ps
  u_replay.entries[914]_reg/CLK                                              351.9 ps

The BUFx2 is a copy, made by the leaf split, of a delay buffer that the tree stage put ahead of sinks more than
the grade's tolerance of 10 ps earlier than the mean. It adds 39 ps there, and the flop arrived 28.6 ps after the
mean of its branch (323.3 ps). A delay buffer that adds more than twice the earliness of its sinks leaves them
later than they were early. The grade's tree stage put in 953 such buffers; with the rule below and no ladder, a
scratch stage on the same database took out 227 of the 472 that it tried.

The fix
-------

``flow/backend.mk`` gives the release the grade's gate copies (``CTS_GATE_SPAN_UM = 120``), so 25 gates become 73
before the tree is built. ``balance_early_sinks`` in ``flow/clock_sinks.tcl`` keeps a delay buffer only where it
brings its sinks nearer the mean, taking the next size of the buffer ladder until one does, and takes it out when
none serves. A first version without the ladder took out the buffers of all nine SRAM clock pins, which a BUFx2
made 60 to 87 ps late, and left them 50 ps early (skew 89.5 ps on the release). A probe of each tree step on the
grade then showed that the last widening for slew made some sinks early again (one from 279.3 to 264.1 ps), so the
sink buffers and the widening now run a second time. Scratch tree stages from run 33's scan databases, own clock
report at SS on placement parasitics:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Release insertion, skew
     - Grade insertion, skew
   * - run 33 rules
     - 335.8, 65.1 ps (run 33's database after global routing)
     - 344.2, 66.2 ps
   * - gate copies (release), sink buffers kept only where nearer, no ladder
     - 313.3, 89.5 ps
     - 320.6, 90.9 ps
   * - with the ladder
     - 315.4, 54.5 ps
     - 330.9, 80.3 ps
   * - with the second round
     - 315.4, 45.4 ps
     - 330.9, 58.9 ps

Routed, the two trees still reached 60.5 ps (release) and 64.1 ps (grade) of clock-pin slew at TT::

  clock_leaves: 6908 clock pins, worst 60.5 ps at TT on u_replay.entries[1368]_reg/CLK, 1 leaf nets over 57 ps
  clock_leaves: 7057 clock pins, worst 64.1 ps at TT on u_replay.entries[507]_reg/CLK, 2 leaf nets over 57 ps

The release's leaf is a BUFx12 with 21.7 ps at its output, so the slew lies in the wire to the far flops. The own
measurement, ``flow/clock_leaves.tcl``, times the extracted database with the typical libraries alone and gives
run 33's 64.378 ps exactly as sign-off did. ``flow/eco.tcl`` now splits each leaf that it lists over
``ECO_CLOCK_SLEW_PS`` (57 ps) in its first round: the half of the sinks farther from the buffer moves to a copy of
the buffer at the half's centre, which the round legalises and routes with the other changed nets::

  eco: clock leaf clknet_2_1__leaf_u_replay.g_entry\[16\].entry_clk_part2 at 60.5 ps split, 4 sinks on
       clkbuf_eco_leaf_40327 30.9 um from clkbuf_2_1__f_u_replay.g_entry\[16\].entry_clk_part2
  clock_leaves: 6908 clock pins, worst 52.3 ps at TT on u_replay.entries[136]_reg/CLK, 0 leaf nets over 57 ps
  clock_leaves: 7057 clock pins, worst 51.7 ps at TT on u_replay.entries[757]_reg/CLK, 0 leaf nets over 57 ps

Layout
------

Each configuration was built again by its own flow from the stage that changed:

- ``hde`` from the clock tree stage. The repair on the routed database split one leaf and put two delay cells in
  front of port endpoints, in one round with two restarts of the router on DRT-1231 (``log_seq[30]_reg/SE`` and
  ``u_replay.entries[1187]_reg/SE``)::

    round 1 drv 0 setup_ps 168.2 hold_ps -9.2
    round 1 cells 3 nets 9 access 2 drc 0 route_s 411
    round 2 drv 0 setup_ps 153.1 hold_ps 9.0

- ``hde_eco1``: ECO 1 on ``hde``'s new final database, with 557 cells added, 147 removed, none moved or resized and
  1,355 nets rerouted.
- ``hde_937`` from the clock tree stage. Its repair split two leaves, one of them the net from
  ``clkbuf_leaf_0_clk_core`` to a group of clock gates::

    round 1 drv 0 setup_ps 40.3 hold_ps 5.5
    round 1 cells 2 nets 7 access 1 drc 0 route_s 428
    round 2 drv 0 setup_ps 40.3 hold_ps 4.1

- ``hde_937_eco2``: ECO 2 on the grade's new final database. The edit took 20 spares and lists 47 changed nets;
  the routing loop released the held two-pin net ``_10564_`` and routed 48 nets clean::

    round 1: 1 held nets in routing violations released: _10564_
    round 2: eco2_route: check of build/eco2/eco2_route.def: 2 violations on the changed nets, 46 among the other nets
    round 3: eco2_route: check of build/eco2/eco2_route.def: 0 violations on the changed nets, 46 among the other nets

Sign-off
--------

Sign-off ran on each configuration with ``--record``, with the views of each committed first. ``hde`` failed only
on the three pending rows of its clock-pin slew, which no longer failed, and the rows were removed::

  SIGNOFF FAIL hde (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record
    fail pending/slew/func/TT: nothing fails under the pending row hde:clocks:slew/func/TT: remove the row
  SIGNOFF PASS hde_eco1: 31 passed; not applicable: antenna, levels, record
  SIGNOFF PASS hde_937: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS hde_937_eco2: 31 passed; not applicable: antenna, levels, record

``--release`` then ran on the four configurations side by side, each with its own ``--out``::

  SIGNOFF PASS hde: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS hde_eco1: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS hde_937: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS hde_937_eco2: 32 passed; not applicable: antenna, levels

``record`` passed on all four, against the figures of the ``--record`` runs.

.. list-table:: Run 34 against run 33
   :header-rows: 1

   * - Figure
     - ``hde``
     - ``hde_eco1``
     - ``hde_937``
     - ``hde_937_eco2``
   * - Setup slack, ``func`` at SS
     - +163.2 (+113.6) ps
     - +161.4 (+113.9) ps
     - +43.5 (+39.3) ps
     - +42.1 (+36.7) ps
   * - Hold slack, worst of all modes (FF)
     - +9.0 (+4.4) ps
     - +6.3 (+4.2) ps
     - +4.1 (+8.2) ps
     - +4.1 (+8.2) ps
   * - ``clk_core`` insertion and skew at SS, own clock report
     - 316.0, 51.6 (340.1, 80.3) ps
     - 316.1, 51.6 (340.3, 80.0) ps
     - 328.0, 63.8 (351.9, 79.0) ps
     - 328.0, 63.8 (352.0, 79.1) ps
   * - Clock-pin slew at TT
     - 52.3 (64.4) ps
     - 52.3 (64.4) ps
     - 51.7 (39.4) ps
     - 51.7 (39.4) ps
   * - Placed cells
     - 36,176 (36,141)
     - 36,586 (36,552)
     - 37,637 (38,213)
     - 37,637 (38,213)

The grade has 576 cells fewer than in run 33; its tree stage kept 546 delay buffers for early sinks in its two
rounds, against 953 in run 33. Its clock-pin slew rose from 39.4 to 51.7 ps, under the limit; before the leaf split
the worst pin was at 64.1 ps on a leaf of early sinks. Setup at SS rose by 49.6 ps on the release, and the grade's
hold fell from +8.2 to +4.1 ps at FF. The cause of either change was not traced.

The own checks passed on the four databases, as ``make signoff`` runs them, except ``test-eco2-buffer``: scan
shift through the 16 chains of each final netlist, the four-state reset simulation, the clock report, the GDS
layers, SLVT (4.9%, 5.1%, 2.0%, 2.0%) and M7 (3.3%) shares, the abstracts, the timing models against flat timing
at three corners, model order and repeated views, the grade's drain, response queue and spare checks, ECO 1's
checks and ``make clock-ratios`` (60 runs, each ending as expected), and ECO 2's mask comparison and tests.
``test-eco2-buffer`` stops at its forced margin of 30% on the existing nets ``_01462_`` and ``_01496_``, as on run
33's grade, and stays listed.

The planted case of the repair on the routed database (``make eco-planted``, outside ``make signoff``) first
stopped on run 34's database::

  Error: eco_hold_miss.tcl, 48 plant: no hold buffer on the 50 worst hold paths

The plant now searches the 1,000 worst hold paths at FF. It removed ``hold5199`` (HB4xp67) in front of
``u_replay.entries[615]_reg/SI``, which took hold from -9.2 to -25.7 ps, and the stage met it in one round with 8
nets routed again (+9.0 ps of hold, +152.6 ps of setup); ``make test-eco-planted`` fails as it must with no round
allowed. The other tests of the backend checks (``make backend-tests``) pass on run 34's databases.

What was not done
-----------------

Release 1.6 was not rebuilt by ``make signoff`` from a clean clone, and the release and the grade were not built
again from synthesis in this run: their stages up to the scan stitch are those of run 33, kept by their content
hashes. The tree rules were judged on scratch tree stages at placement parasitics and then routed once; no other
setting was tried.

CI
--

``.ci/run`` ran on a clean clone of 9d122a2 with an empty ``HOME`` and the locked files beside it, and passed in
672 s: ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` on the four configurations, the flow through
global placement of ``hde`` and the grade with the floorplan and scan checks, ``--early`` on both placed databases,
and the grade's and ECO 2's own simulations.

