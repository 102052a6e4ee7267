Run 6: replay queue depth and placement of the revised RTL
==========================================================

The trial netlist of run 2 placed 26,189 cells against a planned size of 50,000. The specification lets ``REPLAY_DEPTH`` run from 8 to 24, and 24 is the depth nearest the planned size, so the package now sets 24. ``WINDOW_LOG2`` stays 3, because the largest power of two not above 12 is 8. The same RTL revision registers the AXI write response at the port, holds the oldest replay entry in a register, keeps one response credit back while reissues wait, and spaces the stacked banks one row apart.

``make place`` at commit f99a1c1 in a build folder of its own, from synthesis on. Timing is the placement estimate at SS with ideal clocks, scan flops and clock gates in, 5% derates and 10% on the SRAM, so figures that involve the SRAM are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2 (depth 16)
     - Run 6 (depth 24)
   * - Cells after synthesis
     - 26,135
     - 28,256
   * - Placed cells (no taps, fill or decap)
     - 26,189
     - 28,496
   * - Cell area (um2)
     - 4,317.7
     - 4,789.8
   * - Flip-flops
     - 6,141
     - 6,811
   * - WNS and TNS at SS
     - +1.0 ps, 0 ps
     - +153.1 ps, 0 ps
   * - Hold (ideal clocks)
     - +11.5 ps
     - +11.2 ps
   * - Utilisation
     - 56.1%
     - 56.8%
   * - SLVT share
     - 2.2%
     - 2.0%

The eight extra replay entries add 2,307 placed cells, so the allowed range of the parameter cannot bring the block near 50,000 cells. The count stays at 28,496, 57% of the plan, and nothing was added or removed to change it. The worst functional path of run 2 (``axi_bresp`` through the 32-bit ``drain_seq`` adder) left with the registered write response, and the worst paths are now the asynchronous reset bounds and the APB crossing, with more than 480 ps of slack.

Not checked here: clock tree, routing and extracted timing, which follow in the back-end runs.
