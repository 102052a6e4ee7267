Run 1: first placement of the full RTL
======================================

The first pass of ``make synth floorplan place`` and ``make ci-flow`` on the integrated RTL, with the flow of commit e88db07 and the band widths and placement density that commit 5c72bd2 records (west band 26 um, channel 18 um, density 0.65).

Placement met the target. The ten worst paths of the flow constraints all started at ``scan_en``, whose 500 ps budget feeds a buffer tree to 6,141 ``SE`` pins::

    Startpoint: scan_en (input port clocked by clk_core)
    Endpoint: u_replay.entries[55]_reg
                                  -2.7   slack (VIOLATED)

With ``scan_en`` held at 0 (the functional constraints), the worst path ran from ``axi_bvalid`` into the 32-bit ``drain_seq`` adder in ``hde_drain`` (-1.1 ps).

``make ci-flow`` failed in its own checks, not in the design:

- ``check_power_grid`` on the globally placed database stopped with ``[ERROR PSM-0069] Check connectivity failed on VDD``, after ``PSM-0039 Unconnected instance`` for cells that are not on a row yet. The grid is now checked on ``4_scan.odb`` (macros, taps and rails), and once more after detailed placement.
- ``check_floorplan.py`` counted 161 cells inside SRAM halos. Global placement does not legalise, so movable cells are now judged only on the legalised database (``--legal``), and taps and endcaps always.
- ``check_floorplan.py`` took the chains as stitched and found none, because timing-driven repair had buffered some flop outputs, so ``SI`` and ``QN`` were no longer on one net. A chain is now found by tracing each ``scan_in`` port through buffers to an ``SI`` pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - WNS, flow constraints
     - -2.7 ps
     - +1.0 ps
   * - TNS, flow constraints
     - -55.2 ps
     - 0.0 ps
   * - WNS, functional constraints
     - -1.1 ps
     - +1.0 ps
   * - ``make ci-flow``
     - failed (own checks)
     - passed

The RTL also changed between the two runs (26,069 and 26,135 cells after synthesis).
