Spare groups of the grade: placement trials (run 29)
====================================================

Run 29 placed spare groups on the grade's placed database of run 26 (``build/hde_937/6_place.odb``) with
``scripts/spares.py`` in a scratch folder, stitched the chains on the result with ``scripts/scan_stitch.py`` and held
it to ``scripts/check_floorplan.py --spares``, at commit 3198f92's scripts with four threads. Each trial takes about
3 s, so the settings were judged here before the grade was built again.

The mix of a group comes from ``scripts/control_mix.py`` on the grade's floorplan database: 2,976 combinational cells
in the fan-in of the control units' registers, 26.5% AND-OR forms, 21.6% two-input gates, 14.1% XOR and XNOR, 12.8%
inverters, 12.8% wider gates and 10.5% buffers. The floorplan document derives the group of 14 cells from it.

Trials
------

.. list-table::
   :header-rows: 1

   * - Sites
     - Groups (rows, reach, units)
     - Cells
     - Reach of the check
     - Outcome
   * - square lattice 20 um, reach 14 um
     - 59 (34, 20, 5)
     - 826
     - not run
     - too many; one lattice point across the 23 um west band leaves its corners out of reach
   * - rows 20 um, pieces 26 um, reach 15 um
     - 44 (20, 19, 5)
     - 616
     - not run
     - the span along the core's east edge was never closed, so the east strip got no row groups
   * - same, east span mended
     - 40 (34, 1, 5)
     - 560
     - 15.37 um
     - check fails: the cells land up to 0.5 um from their site and the sites were planned to 14.92 um
   * - rows 20 um, pieces 26 um, sites planned to 14.5 um
     - 58 (34, 19, 5)
     - 812
     - not run
     - the west band's corners again fall to the reach one by one
   * - rows 23 um, pieces 22 um, sites planned to 14.5 um
     - 44 (38, 1, 5)
     - 616
     - 14.17 um
     - kept: the west band gets two pieces of 11.5 um, every corner within about 13 um of a site

The kept settings give 616 cells and 78.9 um2, 2.10% of the 29,289 cells of the placed database with the spares; the
final count follows in run 30. The starting utilisation with the spares is 54.15% (limit 56%). All 80 spare flops
landed in ``clk_core`` chains, whose longest grew from 453 to 459 flops; the ``pclk`` chain kept its 85.

Lines of the kept trial::

  pass: spare groups found by name (44 groups, 616 cells)
  pass: every point of the cell area within 15.0 um of a spare group (14.17 um)
  pass: spare group drain within 7.5 um of the registers of u_drain (0.60 um)
  pass: every spare input tied to its group's tie cell (0 not)
  pass: every spare flop clocked by clk_core and in a clk_core chain (0 not)
  pass: starting utilisation with the spares 54.15% (at most 56%; spares 78.9 um2)
  stitch: clk_core 6874 flops in 15 chains of 458 to 459

The first version of the script set ``dont_touch`` before ``global_connect``, which then skipped every spare gate's
supply pins (ODB-0383); the script now connects the supplies first. ``dont_touch`` also bars disconnecting a pin
(ODB-0370), so the faulty copy of ``make test-spares`` and any ECO must clear it on what they edit.

Not run here: the tree, routing and sign-off with the spares, which are run 30.
