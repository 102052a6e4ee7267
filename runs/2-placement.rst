Run 2: placement at SS with scan and clock gates
================================================

``make ci-flow place picture`` at commit 5c72bd2, from an empty build folder, on the RTL of commit f410bff. Placement timing uses ``estimate_parasitics -placement`` at SS with ideal clocks, 5% derates on cells and nets, 10% on the SRAM (typical view only) and 40 ps of setup uncertainty. Figures that involve the SRAM are estimates.

.. list-table:: Results
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 26,135 (3,846.6 um2 without the SRAMs), SLVT 6.4%
   * - Placed cells (no taps, fill or decap)
     - 26,189 (4,317.7 um2)
   * - Utilisation (cells, taps and macros over the core)
     - 56.1%
   * - SLVT share of placed cells
     - 2.2%
   * - WNS and TNS, flow constraints (``scan_en`` free)
     - +1.0 ps, 0 ps
   * - WNS and TNS, functional constraints
     - +1.0 ps, 0 ps
   * - Worst hold slack (ideal clocks)
     - +11.5 ps
   * - Worst register-to-register slack in ``clk_core``
     - +180 ps (``reserved_reg`` to ``u_engine.split_address[4]_reg``)
   * - M7 tracks under power straps
     - 50 of 1,698 (2.9%)

The ten worst functional paths all start at ``axi_bresp[0]`` and end in ``drain_seq`` of ``hde_drain``, from +1.0 ps (``drain_seq[28]``) to +41.5 ps (``drain_seq[18]``)::

    650.0  650.0 ^ input external delay
     28.4  682.9 ^ input1903/Y (BUFx4f_ASAP7_75t_SL)
    ...    13 gates, a chain of OR3 to OR5 carries
                              1.0   slack (MET)

The port budget leaves 560 ps after the 650 ps input delay and the uncertainty, and the response qualifies the carry-in of ``drain_seq + response_last_beat + 1``, so the whole 32-bit carry chain lies behind the port. Registering ``axi_bvalid`` and ``axi_bresp`` before the drain's bookkeeping, or selecting between ``drain_seq + 1`` and ``drain_seq + 2`` computed from the register alone, would take the adder off the port path. Inside the block the pipeline has at least 180 ps of slack, and the internal worst path is the split engine's address in ``u_engine``.

.. list-table:: Stage run times (4 threads)
   :header-rows: 1

   * - Stage
     - Time
   * - synth
     - 42 s
   * - floorplan
     - 9 s
   * - pdn
     - 24 s
   * - scan
     - 1 s
   * - gpl
     - 78 s
   * - ci-power and ci-checks
     - 35 s
   * - place (repair and detailed placement)
     - 48 s
   * - functional report
     - 7 s

``make ci-flow`` took about 3.5 minutes and the whole command 4 minutes 10 seconds. ``make test-checks`` showed ``check_floorplan.py`` failing on a copy with ``req_key[0]`` moved to the east edge, and ``m7_share.py`` failing on a copy with a VDD strap every 2 um (34.5% of the tracks).

Not checked here: clock tree, hold with a built tree, routing and congestion, IR drop, the scan chain count (chains are stitched in a later stage) and the sign-off early run.
