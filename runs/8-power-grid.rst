Run 8: power grid for the 3% drop limit
=======================================

Run 7 failed static IR drop at 5.1% on VDD and 9.2% on VSS, both at SRAMs near the south edge. The drop map of VSS showed 30 to 37 mV across the whole west half, not only at the macros, so the grid was weak everywhere. The M7 straps stood at 20, 60 and 100 um for VDD and 40 and 80 um for VSS, which left the west edge 40 um from a VSS feed and the log SRAM (x 96 to 113 um) 25 um east of the last one. M6 carried the lateral current in 0.288 um straps every 10.8 um, and M5 in 0.12 um straps.

The fix keeps the feed points on their 40 um grid for each net and moves the origin to 10 um, so six straps fit across the 114.7 um die (VDD at 10, 50 and 90 um, VSS at 30, 70 and 110 um). The west edge then lies 30 um from a VSS strap instead of 40, and the VSS strap at 110 um runs over the log SRAM. M6 straps widen to 0.416 um and halve their pitch to 5.4 um, and M5 straps widen to 0.216 um. The M7 widths stay at 0.544 um, the widest that the technology's width table allows.

``make gds`` with the grid of commit 5651735 in a build folder of its own, and ``signoff run signoff/hde.toml -D build=BUILD --record`` on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
   * - Drop on VDD
     - 5.12% (35.8 mV)
     - 3.11% (21.8 mV, at the log SRAM)
   * - Drop on VSS
     - 9.21% (64.5 mV)
     - under 3%
   * - M7 tracks under power straps
     - 2.9%
     - 3.3%
   * - Setup and hold slack (sign-off)
     - +93.5 ps, +7.2 ps
     - +114 ps, +2.6 ps
   * - Clock latency and skew (sign-off)
     - 317 ps, 64 ps
     - 300 ps, 62 ps
   * - Clock-pin slew at TT
     - 74.7 ps, 71 pins over 60 ps
     - 77.9 ps, 54 pins over
   * - Placed cells
     - 35,864
     - 35,797
   * - Power (workload)
     - 56.8 mW
     - 56.7 mW

::

  FAIL  ir           1 of 2 items passed
          fail drop/VDD: 3.1137 % (at most 3), 21.8 mV at u_log.u_sram.u_ram (104.176, 23.328)
  FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 1 pins over; worst _47503_/A 0.3343 ns (at most 0.32)
  SIGNOFF FAIL hde (not signed off): 26 passed; failed: ir, clocks, electrical

VDD now peaks at the log SRAM, whose nearest VDD strap is 14 um west of it. One net's slew at SS crept over the Liberty limit after routing on the denser grid, which an ECO can mend. The figures of this run are in ``runs/signoff.csv``.
