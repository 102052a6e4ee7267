ECO 2 on the grade's spares: first runs (run 31)
================================================

Run 31 made ECO 2 on the grade's final database of run 30 and judged it with ``signoff/hde_937_eco2.toml``. The
goals were set before the first run from the edit's list of changed nets: ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` 0, and ``nets_rerouted`` at most 48 (20 new nets, the 15 register outputs and
the old input net that the patch reads, and the 12 tie nets of the spares that it takes). The stages ran with four
threads at commits b668a4d and ca9c261 (``make eco2-views eco2-masks``), and sign-off ran with four threads and
``--record``, since the configuration had no recorded figures yet.

Edit
----

::

  gates 20: 3 inv, 10 nand2, 6 nor2, 1 xor2
  proof u_apb.held_rdata[5]_reg: old D xor mapped difference against the patched cone: equivalent
  buffers none: every new net is within its driver's capacity
  cells 237753: none added, removed, moved, resized or reoriented; spares used 20
  u_apb.held_rdata[5]_reg/D setup at SS: 332.1 from access_addr[11]_reg/QN (before the edit 411.6)
  u_apb.held_rdata[5]_reg/D hold at FF: 44.3 from u_apb.held_rdata[5]_reg/QN (before the edit 33.1)

The difference is the read of ``STATUS`` being captured while the drain's count is zero. It reads the ten address
bits of the held APB access, the crossing's acknowledge and synchronized request, and the three bits of
``u_drain.outstanding``. The longest new net, 72.6 um from ``spare_g36_nor2_1``, was estimated at 14.7 fF against the
16.7 fF that the ``NOR2x1`` drives to 256 ps at SS (the 320 ps limit less 20%), so no spare buffer was taken.

Routing and M1
--------------

The first route of the 48 nets destroyed the wires of the 28 existing ones and routed them again on M2 to M5 in the
scratch session, clean. The router reused 92 of the 195 VIA12 positions that the grade had on those pins, and the GDS
comparison found M1 changed by 0.0116 um2 in 63 slivers of at most 18 by 11 nm, VIA12 pads past the ends of pins
(0.0043 um2 where old vias went, 0.0073 um2 where new ones came). Routing again with
``-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1`` gave the same 0.0116 um2.

The third attempt gives each cell on a changed net, in the scratch session only, a copy of its master whose pin is cut
to the M1 pad of the grade's via on it, or, on the 20 spare outputs, which had no via, to the tallest upright strip
of the pin shortened by 11 nm at each end. The rest of the pin becomes an obstruction, and M2 pins keep their grade
vias. The real masters are swapped back before the DEF is written. A spacing check of the spliced DEF found one
corner of a new M3 wire against a held net that the router had not seen, and the second round, with a blockage
there, was clean::

  stage eco2_route: nets_changed 48, cells_on_pin_masters 147, drc 0, unrouted 0, detailed_route_s 58
  round 2: 0 violations on the changed nets, 46 among the other nets

.. list-table:: Merged-GDS comparison with the grade
   :header-rows: 1

   * - Layer
     - First route
     - Pins cut to the grade's pads
   * - M1
     - 0.0116 um2, 63 polygons
     - unchanged
   * - V1
     - 0.0635 um2
     - 0.0065 um2 (20 new cuts, none removed)
   * - M2, V2
     - 4.0144, 0.1960 um2
     - 3.7780, 0.1873 um2
   * - M3, V3
     - 7.6605, 0.0549 um2
     - 7.9036, 0.0566 um2
   * - M4, V4
     - 2.2589, 0.0115 um2
     - 2.1018, 0.0104 um2
   * - M5
     - 0.2345 um2
     - 0.2150 um2
   * - V5, M6, V6, M7, cell layers
     - unchanged
     - unchanged

In the DEF, 38,623 of 38,651 nets, every component, pin, blockage and both supplies are identical to the grade's, and
the 48 changed nets stay on M2 to M5.

Sign-off
--------

``SIGNOFF PASS hde_937_eco2: 31 passed; not applicable: antenna, levels, record``, with ``--record``. A run of the
same configuration without the recorded row failed on ``record`` alone; that run also overlapped the rebuild of the
database with the cut pins, so none of its figures are used.

::

  PASS  frozen  base_layers, clock_tree, pins, pin_order, outline, layer/M6, layer/V6, layer/M7: 0 changes each
  PASS  goals   cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0); nets_rerouted 48 (at most 48)
  PASS  equiv   6932 of 6932 registers' next states proved equal to the synthesised netlist
  PASS  slack   setup/func/SS: 0.045139 ns, rsp_ready to req_ready_reg/D
  PASS  slack   hold/func/FF: 0.004796 ns, scan_in[4] to u_response.read_pointer[0]_reg/SI
  PASS  slack   setup/shift/SS: 0.34804 ns, access_addr[11]_reg/QN to u_apb.held_rdata[5]_reg/D
  PASS  electrical slew/func/TT: 0 pins over; worst _29035_/A 0.2396 ns (at most 0.32)
  PASS  ir      drop/VDD: 2.6084 %
  PASS  faults  11 of 11: nine caught by bench:run/drain, eco2_fall_late and eco2_rise_late by make eco2-window-sim

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade, run 30
     - ECO 2, run 31
   * - Setup slack, SS, ``func``
     - +46.8 ps
     - +45.1 ps
   * - Hold slack, FF
     - +4.9 ps
     - +4.8 ps
   * - Wire length
     - 288,370 um
     - 288,748 um
   * - Power (estimate)
     - 67.5 mW
     - 67.5 mW

``make test-eco2-equiv`` ran sign-off's equivalence against the reference with the cone of
``u_apb.held_rdata[5]_reg`` left out, and it failed on that register alone, as it must. The own checks of the ECO
database run in the release run.

Not run here: the ECO's own checks (run 32), and DRC beyond the 46 of 228 windows that sign-off's deck samples.
