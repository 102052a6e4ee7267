Incremental repair on the routed database
=========================================

The repair stage extracts the routed database of ``hde``, mends slew, capacitance and fanout with
``repair_design`` and repairs hold below a margin. Until now it then removed every signal and clock wire and
routed the whole design again, which took about 23 minutes whenever it acted (1,360 s in run 13). It now routes
only the nets that the repair changed, over the kept wires of the rest, and extracts again after each round.
The runs below start from the routed database in the build folder of this change, which is not the one of
run 12. Its worst slew at SS is 416.8 ps against 320 ps, with 64 violations on ``net1451`` and ``_06858_``, and
sign-off finds on it the clock-pin slew of run 9, before the leaves were split.

Cause of the million violations
-------------------------------

An earlier version that kept the other wires was stopped when the router's first pass reported over a million
violations. The same happens with only the wires of the changed nets removed (5 nets, first run of this
change), so stale wires and cells legalised over wires are not the cause::

  eco: round 1, 3 cells placed anew, 5 nets to route: _06858_ net1451 net8728 net8729 net8730
  [INFO DRT-0199]   Number of violations = 1143029.
  Rect Only        77128 270987      0  58103  14649   3436    641
  Short           108178 236652      0  31728  25848  11114    329
  Min Area        127456  43127      0   8729   1567    293      2

The cause is the extraction at the start of the stage. ``extract_parasitics`` rewrites every routed wire as a
tree for its RC segments. A decode of all 36,402 wires before and after it shows every one changed, the
681,401 paths merged into 36,402, and all 49,534 patches of the router dropped. The router then reads the kept
wires without their patches and in a new order, and finds violations in all of them. The stage now copies each
wire into the net's global wire before extraction and copies it back before routing or writing, except on the
changed nets. The same first pass then reported 109 violations, and after the restart described below 72.

The router stopped in its first pass with DRT-1231 on ``u_replay.entries[74]_reg/D`` (net ``divert_tag[7]``),
at (55.6, 177.1) um, far from the three new buffers. Running it again in the same session kept the 37 markers of
the stopped run and ended with 37 violations, while a fresh session over the written database found none.
The stage therefore writes the pins that DRT-1231 names and is started again by make, with the wires of their
nets removed as well. ``drt::check_drc`` was tried as an independent count and is not used, because it
reports 96 violations on the routed database that the router finished clean.

Results
-------

The new stage on the routed database, and on the planted case of ``make eco-planted``, which removes the hold
buffer ``hold3888`` (HB4xp67) from the path to ``u_replay.entries[95]_reg/SI`` and hands its load to net
``_06343_``. Hold is the worst over both corners, which is the fast corner in every run here. Figures of the
full reroute are those of run 12 and of run 13 for the time. The routed database was repaired by the stage
of commit 0471f8e, and the planted case by that of commit ec6f706, which only writes the router's report into
the reports folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - Full reroute (runs 12 and 13)
     - Incremental, routed database
     - Incremental, planted case
   * - Violations found
     - 26 on ``net1451``
     - 64 on 2 nets, hold +6.2 ps
     - 64 on 2 nets, hold -28.0 ps
   * - Cells added
     - 1 buffer, 10 hold buffers
     - 3 buffers
     - 3 buffers, 1 hold buffer
   * - Nets routed again
     - every signal and clock net
     - 6 (5 changed, 1 for DRT-1231)
     - 8 (7 changed, 1 for DRT-1231)
   * - Routing violations after
     - 0
     - 0
     - 0
   * - Setup slack at SS
     - +79.6 ps (flow), +99.6 ps (sign-off)
     - +103.4 ps (stage), +106.5 ps (sign-off)
     - +103.4 ps (stage)
   * - Hold slack at FF
     - -1.9 ps (flow), +8.9 ps (sign-off)
     - +6.2 ps (stage), +4.7 ps (sign-off)
     - +6.2 ps (stage)
   * - Stage run time
     - about 23 min
     - 11 min 9 s, of which 7 min 15 s in the second start
     - 10 min 21 s, of which 6 min 47 s in the second start

The detailed route itself took 349 s on the routed database and 323 s on the planted case, and reached no
violation after three passes. Without the restart the stage would take about 7 minutes. One round was enough in
both, and the second extraction showed no slew, capacitance or fanout violation::

  eco: round 1 drv 64 setup_ps 103.4 hold_ps -28.0
  eco: round 1 cells 4 nets 8 access 1 drc 0 route_s 323
  eco: round 2 drv 0 setup_ps 103.4 hold_ps 6.2
  check_eco: pass planted net _06343_ routed again
  check_eco: PASS build/eco-planted

``make test-eco-planted`` runs the same plant with ``ECO_ROUNDS=0`` and fails as it must::

  check_eco: FAIL repaired: 0 rounds, 0 nets routed again
  check_eco: FAIL hold after: -28.0 ps
  test-eco-planted: failed as it must with no round of repair

Sign-off
--------

``flow/final.tcl`` ran on the new ``11_eco.odb`` in 68 s and gave the stage's figures again (setup +103.4 ps,
hold +6.2 ps). A fresh router session over ``11_eco.odb`` (``detailed_route -droute_end_iter 1``) found no
violation. ``signoff run signoff/hde.toml -D build=build/hde --only timing`` on that final database passed
parasitics, electrical, slack, corners, constrained, exceptions and sdc, and failed clocks::

  PASS  electrical   13 of 13 items passed, 135 s
  PASS  slack        36 of 36 items passed, 136 s
  FAIL  clocks       14 of 16 items passed, 323 s
          fail slew/func/TT: 68.812 ps (at most 60), u_replay.entries[31]_reg/CLK; 24 of 6811 pins over
  figures: period_ns=1.25 setup_slack_ns=0.1065 hold_slack_ns=0.004723 timed_endpoints=29374

The clock-pin slew, setup and hold are exactly those of run 9, and the stage touches no clock net, so the
clock failure comes with the routed database. The 58 signal pins over slew of run 9 are gone.

Not run
-------

The other sign-off checks, GDS and views were not run. The hold repair of a round still times the nets that
``repair_design`` has just made without parasitics, and only the extraction of the next round checks them. The
routed database has no hold miss, so the hold repair ran only on the planted case, and no run needed a second
routing round. SRAM timing rests on the typical-only ``fakeram_256x64`` view, so these figures are estimates.

Planted case on the database of run 16
--------------------------------------

On the routed database of run 16 the plant removed ``hold4485`` on the path from ``scan_in[10]`` to
``u_dir.g_bank[4].data_in[3]_reg/SI`` (-49.6 ps). The plant of commit 05e3466 gave the port's net the wire of
the removed buffer's output as well, which leaves a gap where the buffer stood. The repair put its hold buffer
elsewhere on the path, so the stage did not route that net again, and the router stopped at its closing check::

  Error: scan_in[10] 1 pin not visited #guides = 3
  Error: checkConnectivity break, net scan_in[10]
  Segmentation fault

The plant now leaves that net without a wire, and the stage routes every net that reaches it with pins but no
wire (no net of the signed-off database is such a net, so the stage's output on run 16 is unchanged, byte for
byte). ``make eco-planted`` then passed::

  eco: round 1 drv 0 setup_ps 124.5 hold_ps -50.5
  eco: round 1, 1 cells placed anew, 3 nets to route: {scan_in[10]} net9539 {divert_tag\[7\]}
  eco: round 1 cells 1 nets 3 access 1 drc 0 route_s 326
  eco: round 2 drv 0 setup_ps 124.5 hold_ps 5.2
  check_eco: PASS build/eco-planted

and ``make test-eco-planted`` failed as it must (``check_eco: FAIL hold after: -50.5 ps``). The stage took
399 s in its second start, after the first stopped on DRT-1231 at ``u_replay.entries[74]_reg/D`` as before.
