Capture mode and fitted timing models (run 18)
==============================================

Run 18 built commit de15c52 from synthesis in a new build folder on this machine (the build folder of the earlier
runs did not survive), and ``signoff run signoff/hde.toml --record`` judged it. Beside it, the flow of release 1.0
(commit 99c4c1b) was built again up to routing in a folder of its own, as the reference for the figures of 1.0
below. That reference reproduces run 16's sign-off figures where the two can be compared (setup +111.5 ps at SS,
hold +6.3 ps at FF, 36,439 cells, 57.06 mW), and its repair stage found nothing to repair, as in run 16.

What changed
------------

- ``constraints/hde_capture.sdc``: the mode ``capture``, with ``test_mode`` 1 and ``scan_en`` 0, ``pclk`` rising at
  0 and ``clk_core`` at 5 ns of a 10 ns tester cycle, the reset pins timed as data against their own clock with 40%
  budgets, and no path exception (the hde specification, section Timing constraints, subsection Capture cycle).
- The reset bound stays in operation (``hde_operation.sdc``), its hold false path goes to ``func`` alone, and the
  APB crossing exceptions go to ``hde_crossing.sdc``, which operation, the flow and ``shift`` read.
- The flow's constraints time the hold of the reset pins from the mean clock arrival, as ``capture`` does, so the
  hold repair of the tree, global routing and the repair stage covers the reset paths through the ``test_mode``
  bypass. The repair stage reports the hold cells that serve the reset pins (``flow/hold_cells.tcl``).
- ``signoff/hde.toml``: the mode ``capture``; a crossing entry of scheme ``other`` for the reset pins in ``capture``,
  where each pin is data against one clock and reaches registers of the other clock, pulsed 5 ns apart.
- Views: ``flow/views.tcl`` writes nominal models, and ``scripts/fit_timing_model.py`` makes a late and an early
  model at each corner, fitted to flat timing (hde hand-off views, section Timing models). ``make
  timing-model-check`` compares every port at SS, TT and FF.
- The layout stages take as inputs only the constraint files that the flow reads, so a sign-off mode's own file no
  longer rebuilds the layout.

Flow
----

Global routing repaired one hold path of a reset pin at the fast corner, ``rst_core_n`` to
``u_core_reset_sync.stage1_reg/D``, with ``hold9460``. The routed database then had 22 slew and capacitance
violations at the extracted parasitics, which the reference did not have. The repair stage mended them with one cell
and routed 3 nets again, with one restart of the router on DRT-1231 (774 s of routing)::

  round 1 drv 22 setup_ps 124.9 hold_ps 4.7
  round 1 cells 1 nets 3 access 1 drc 0 route_s 774
  round 2 drv 0 setup_ps 124.9 hold_ps 4.7
  total rounds 1 rerouted_nets 3 drv 0 setup_ps 124.9 hold_ps 4.7 seconds 910
  reset_pin_hold_ps 14.8
  hold_cells 6408
  hold_cells_in_reset_fanout 1
  hold_cells_for_reset_pins 1

A second build of the repair stage from the same routed database gave the same database byte for byte.

Sign-off
--------

``signoff run signoff/hde.toml --record`` on run 18 gave::

  PASS  rebuilt      8 of 8 items passed
  PASS  crossings    8 of 8 items passed
  PASS  slack        54 of 54 items passed
  PASS  clocks       24 of 24 items passed
  PASS  constrained  26 of 26 items passed
  PASS  sdc          30 of 30 items passed
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS hde: 29 passed; not applicable: frozen, antenna, levels, faults, record

The crossing entry for ``capture`` is of scheme ``other``, which sign-off takes on its reason and prints as not
verified. Before that entry, sign-off of the reference with the new constraints failed ``crossings`` with 140 reset
crossings in ``capture``.

Release 1.0 against run 18
--------------------------

The 1.0 column is the reference build with the constraints of run 18, so that ``capture`` can be judged on it;
release 1.0 itself had no ``capture`` mode. Hold in ``capture`` at FF from the reset pins comes from an OpenSTA
session of the final database with ``hde_capture.sdc`` at FF (``flow/read_final.tcl``).

.. list-table:: Figures of 1.0 and run 18
   :header-rows: 1

   * - Figure
     - 1.0
     - Run 18
   * - Setup at SS, ``func`` / ``shift`` / ``capture``
     - +111.5 / +554.2 / +306.4 ps
     - +115.3 / +555.5 / +247.6 ps
   * - Hold at FF, ``func`` / ``shift`` / ``capture``
     - +6.3 / +6.3 / +6.3 ps
     - +5.4 / +5.4 / +5.4 ps
   * - Hold at FF in ``capture`` from ``rst_core_n`` / ``presetn``
     - +9.9 / +14.9 ps
     - +44.2 / +14.5 ps
   * - Placed cells / hold cells / hold cells for the reset pins
     - 36,439 / 6,407 / 0
     - 36,441 / 6,408 / 1
   * - Cell area
     - 5,705.6 um2
     - 5,706.2 um2
   * - Power, workload at TT
     - 57.06 mW
     - 57.05 mW
   * - Clock skew (``clock_skew_ns``, SS) / clock-pin slew at TT
     - 66.7 ps / 54.2 ps
     - 66.6 ps / 55.3 ps
   * - Timing models against flat timing with the derate, worst over ports
     - slow model only, optimistic by up to 35 ps on input setup and 34 ps on hold; typical and fast not compared
     - late and early models at SS, TT and FF, every port and transition 0.50 to 0.85 ps pessimistic
   * - Exceptions / excepted endpoints
     - 11 / 1,108
     - 13 / 1,108

The worst setup path of ``capture`` moved from 306.4 to 247.6 ps at SS. It starts at ``rst_core_n``, which the
tester drives within 4 ns after the ``clk_core`` pulse at 5 ns, and ends at a ``pclk`` register, captured at 10 ns.
In run 18 ``hold9460`` (HB4xp67, 57.7 ps) stands between the pin and its input buffer on that path, which accounts
for the drop (OpenSTA, ``report_checks`` from ``rst_core_n`` to ``access_addr[6]_reg/D`` on both databases). The
hold slack at FF of every mode is the same scan path inside the replay buffer, 0.9 ps lower than in 1.0 after the
repair stage's cell and reroute.

Worst paths of ``capture``
--------------------------

``make worst-paths`` on run 18, ``hde_capture.sdc``, parasitics extracted from the final database::

  capture mode, slow corner, setup
  rank slack_ps check  clocks         start              end                          dominant stage
  1       247.6 setup  clk_core>pclk  rst_core_n (port)  access_addr[6]_reg/D         place1405 (BUFx3), 87.1 ps
  2       247.9 setup  clk_core>pclk  rst_core_n (port)  access_wdata[9]_reg/D        place1405 (BUFx3), 87.1 ps
  3       248.1 setup  clk_core>pclk  rst_core_n (port)  access_wdata[7]_reg/D        place1405 (BUFx3), 87.1 ps
  4       248.8 setup  clk_core>pclk  rst_core_n (port)  access_addr[3]_reg/D         place1405 (BUFx3), 87.1 ps
  5       248.8 setup  clk_core>pclk  rst_core_n (port)  access_addr[7]_reg/D         place1405 (BUFx3), 87.1 ps

  capture mode, fast corner, hold
  rank slack_ps check  clocks             start                           end                                dominant stage
  1         5.4 hold   clk_core>clk_core  u_replay.entries[1453]_reg/QN   u_replay.entries[25]_reg/SI        hold4819 (HB4xp67), 36.7 ps
  2         7.6 hold   clk_core>clk_core  u_replay.entries[1851]_reg/QN   u_replay.entries[40]_reg/SI        hold4829 (HB4xp67), 36.7 ps
  3         8.0 hold   clk_core>clk_core  axi_wdata[14]_reg/QN            u_drain.ring_used[17]_reg/SI       hold4836 (HB4xp67), 37.9 ps
  4         8.2 hold   clk_core>clk_core  u_replay.entries[1547]_reg/QN   u_replay.entries[1155]_reg/SI      wire, 2.4 ps
  5         8.2 hold   clk_core>clk_core  u_replay.entries[1521]_reg/QN   u_replay.entries[791]_reg/SI       hold4656 (HB4xp67), 36.6 ps

The five worst hold paths end at scan inputs. ``scan_en`` is 0 in ``capture``, but the ``SDFHx1`` model has no
condition on its scan input's checks, so OpenSTA and sign-off time them in every mode; they are the paths of
``func``. The worst hold path of ``capture`` from a reset pin has +14.5 ps (``presetn`` to
``u_pclk_reset_sync.stage1_reg/D``).

Not run on run 18: ``make backend-tests`` and CI, which the release run records.
