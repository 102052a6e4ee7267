Run 9: wider M5 and M6 straps
=============================

Run 8 left VDD at 3.11%, its peak at the log SRAM. The M7 straps were already at the widest width that the
technology's table allows, so the lateral straps below them were widened to the top of their own tables: M6 from
0.416 um to 0.544 um and M5 from 0.216 um to 0.312 um, both still every 5.4 um. Feed points and M7 straps stayed as
in run 8.

``make gds`` with the grid of commit 696782b, then ``signoff run signoff/hde.toml -D build=BUILD --record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 9
   * - Static drop
     - 3.11% on VDD, under 3% on VSS
     - at most 3% on both rails (``ir`` passes)
   * - M7 tracks under power straps (own script)
     - 3.3%
     - 3.3%
   * - Setup and hold slack (sign-off)
     - +114 ps, +2.6 ps
     - +106.5 ps, +4.7 ps
   * - Clock insertion and skew at SS (own script, extracted)
     -
     - 248.9 ps, 66.4 ps
   * - Clock-pin slew at TT (sign-off)
     - 77.9 ps, 54 pins over 60 ps
     - 68.8 ps, 24 pins over
   * - Signal slew over the Liberty limit (sign-off)
     - 1 pin at SS
     - 58 pins at SS (worst 417 ps at _47503_/A), 55 at TT, 61 at FF
   * - Cell area
     - 5,664.4 um2
     - 5,681.4 um2
   * - Power (workload)
     - 56.7 mW
     - 56.8 mW

Sign-off passed every check except ``electrical`` and ``clocks``; the static drop now meets its limit on both
rails. The own checks passed: SLVT share 1.8%, starting utilisation 53.6%, aspect 1.601, GDS layers, floorplan,
scan shift through 16 chains and the four-state reset run.

The wider straps took routing room on M5 and M6, and 58 signal nets came out of detailed routing slower than the
global-route estimate that the flow repairs on. Nothing in the flow repairs slew after detailed routing, so the
next run adds a scripted repair on the routed database. Clock-pin slew improved with the reshuffled placement,
but its cause, the last level of the replay-entry gated trees, is unchanged. The figures of this run are in
``runs/signoff.csv``.
