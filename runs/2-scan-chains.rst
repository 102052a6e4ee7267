Run 2: first scan chains of the full RTL
========================================

``make stitch scan-sim scan-sim-broken reset-sim reset-sim-short`` with the stitch script of commit c15b99e, on the placed database of run 2 (flow of commit 5c72bd2) and its synthesised netlist. The placement stages were not rerun (``-o place``, ``-o synth``).

.. list-table:: Chains
   :header-rows: 1

   * - Figure
     - Value
   * - Scan flops
     - 6,141: 6,056 on ``clk_core`` (gated registers included), 85 on ``pclk``
   * - Chains
     - 16: 15 on ``clk_core`` of 403 or 404 flops, 1 on ``pclk`` of 85
   * - Longest chain, so shift cycles per pattern
     - 404
   * - Inversion parity
     - 1 on the chains of odd length (1, 5, 9, 12, 14), 0 on the rest
   * - Estimated chain wire (centre to centre, Manhattan, port stubs included)
     - 9.5 mm in all, 443 to 886 um a chain
   * - Synchroniser first stages
     - 6 of 6 shift straight into their own second stage; no chain ends on one
   * - Cells added
     - none: each ``scan_out`` keeps its buffer from synthesis, whose tie cell is removed
   * - Legality after ``detailed_placement``
     - ``check_placement`` clean, no cell moved

.. list-table:: Chain report (``build/hde/reports/scan_chains.txt``)
   :header-rows: 1

   * - Chains
     - Length
     - Domain
     - Parity
   * - 0, 2, 3, 4, 6, 7, 8, 10, 11, 13, 15
     - 404
     - clk_core
     - 0
   * - 1, 5, 9, 14
     - 403
     - clk_core
     - 1
   * - 12
     - 85
     - pclk
     - 1

Each chain of ``clk_core`` takes a column of the core with an equal share of its flops, climbs one half of the column and comes back down the other, so that both ends lie near its ``scan_in`` and ``scan_out`` pins on the south edge. The two with the most wire, 13 and 14, take the wide columns across SRAM banks 4 to 7 and above the log SRAM. The ``pclk`` flops sit in the north-east of the core (y from 125 to 177 um), so their chain carries about 250 um of stubs to its south pins.

.. list-table:: Simulations (Icarus, kit cell models, 1 thread)
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``scan-sim`` on ``7_scan.v``
     - a 436-bit pattern (longest chain + 32) through all 16 chains at once, every bit seen at every ``scan_out`` with its parity
     - 44 s
   * - ``scan-sim-broken``
     - fails as it must: ``SI`` of one flop in chain 0 and one in chain 1 swapped (14 of 16 chains pass), and chain 0's parity flipped (15 of 16)
     - 50 s and 43 s
   * - ``reset-sim`` on ``1_synth.v``
     - no control output unknown at any ``clk_core`` cycle after both resets together (then each alone from the known state), after ``rst_core_n`` alone from power-up (core outputs), and after ``presetn`` alone from power-up (APB outputs); both resets at 50 ns
     - 13 s
   * - ``reset-sim-short``
     - fails as it must with 2.5 ns resets: ``req_ready`` unknown in 2,390 of 2,404 cycles, ``apb_pready`` in 818
     - 6 s

Not checked here: capture and ATPG patterns, hold on the shift paths (no clock tree yet), the netlist after the clock tree and routing (``SIM_NETLIST=final`` once it exists), and APB or lookup traffic during the reset runs, whose inputs stay idle.
