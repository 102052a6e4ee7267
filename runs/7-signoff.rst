Run 7: make signoff
===================

``make signoff`` at d97032b, after the constraints moved each scan port onto its own chain's clock (4d1f28b):
the chain from the stitched database to GDS and views, then ``signoff run signoff/hde.toml`` and the project's
own checks. The whole target took 39 min 47 s, of which sign-off itself 943 s (15.7 min); the back end took
cts 101 s, grt 243 s, route 812 s, final 52 s, gds 5 s and views 86 s.

With the scan ports on their own clock, repair needed no delay cells at port endpoints (``hold: 0 delay cells in
front of port endpoints``) and ended without ``RSZ-0064``.

=========== ======== ======== ======== ========== ======= ========== ==========
stage       WNS ps   TNS ps   hold ps  overflow   DRC     cells      area um2
=========== ======== ======== ======== ========== ======= ========== ==========
place       153.1    0.0      11.2                        28,496     4,789.8
cts         56.6     0.0      1.5                         33,714     5,453.4
grt         47.0     0.0      11.8     0                  35,864     5,672.8
route                                             0
final       94.8     0.0      3.4                 0       35,864     5,672.8
sign-off    93.5              7.2
=========== ======== ======== ======== ========== ======= ========== ==========

Final is extracted with the platform's rules and read back for each corner; sign-off's setup and hold slack
came within 4 ps of it. The clock on the final database, extracted:

::

  clock clk_core at SS, extracted parasitics, 6744 sinks
  insertion_ps 259.4 limit 350
  skew_ps 75.5 limit 80

Own checks, all passing: clock report, GDS layers (nothing on V7 to V9, vias on V1 to V6), SLVT share 1.9%
(691 of 35,864 cells), starting utilisation 53.6%, M7 power tracks 2.9%, scan shift on the final netlist (16 of
16 chains) and the four-state reset run.

Sign-off
--------

::

  SIGNOFF FAIL hde (not signed off): 26 passed; failed: ir, clocks, rebuilt, record
  fail slew/func/TT: 74.667 ps (at most 60), u_replay.entries[885]_reg/CLK; 71 of 6811 pins over
  fail drop/VDD: 5.12 % (at most 3), 35.8 mV at u_dir.g_bank[4].u_sram.u_ram (71.27, 23.328)
  fail drop/VSS: 9.2126 % (at most 3), 64.5 mV at u_log.u_sram.u_ram (104.176, 22.944)
  error run: rebuilt.built: there is no file build/hde/hde_power.toml
  error run: runs/signoff.csv has no row for hde: run once with --record, and commit it

Clock slew: the pin that fails hangs on ``clknet_3_5_0_u_replay.g_entry[10].entry_clk``, the last H-tree level
of a replay entry's gated tree, where one BUFx12 drives 16 flops spread over 42 by 20 um. The gated trees' last
level is built by buffer capacitance, not by sink clusters: rerunning the tree with clusters of 12 sinks and
20 um left the worst clock-pin slew at 81.9 ps at the SS estimate, as before, and clusters of 30 sinks and 60 um
left insertion at 365 ps. Neither is adopted; the tree needs its last gated level split by distance, and that is
not done yet.

Drop: both peaks sit at SRAMs, on the grid from the floorplan stage.

rebuilt: ``make signoff`` now builds ``build/hde/hde_power.toml`` with the CI rule before sign-off; the built
file equals the committed one. record: no ``--record`` run was made.
