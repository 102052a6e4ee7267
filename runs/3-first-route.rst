Run 3: first clock tree and route of the full RTL
==================================================

Input: build/hde/6_place.odb as placed at 20:28 (26,330 cells, before scan stitching), copied to a scratch
folder and taken through ``flow/cts.tcl``, ``flow/grt.tcl``, ``flow/route.tcl`` and ``flow/final.tcl`` at bd1a377.

Clock tree
----------

The tree builder treats the clock gates as macro sinks and builds them a tree of their own beside the register
tree (``Clock net "clk_core" for macros``, ``clk_core_regs`` for registers). The nine SRAM clock pins, taken off the
net before the tree and hung on root-sized buffers fed from the nearest register leaf's input, arrived with the
registers. Gated branches came out within -14 to +17 ps of the free registers, so no gate needed a delay buffer.

::

  clock clk_core at SS, placement parasitics, 6074 sinks
  insertion_ps 327.1 limit 350
  skew_ps 51.1 limit 80
  earliest 276.0 u_replay.entries[678]_reg/CLK
  latest 327.1 u_front.r0_key[44]_reg/CLK

Hold repair after the tree inserted 3,994 BUFx2 (``Found 1095 endpoints with hold violations``), most of them
behind flops whose QN feeds a D or an inverter directly. On the stitched database of the same netlist the same
repair stopped with ``RSZ-0060 Max buffer count reached`` after 6,357 buffers, 54 ps short on scan inputs that
stitching had joined to a flop with no port buffer. The stages now buffer such ports before the tree, repair hold
with the kit's HB delay cells and allow 40% more buffers, and take the hold margin to 15 ps at global route,
because extraction took 14 ps of fast-corner hold from the SRAM write-data inputs after global route.

Routing
-------

Global route on M2 to M7 at an adjustment of 0.25 had no overflow (18% usage). The one setup miss, -10.3 ps, is
``axi_bvalid`` through a twelve-gate OR chain into ``drain_seq`` after the port's 650 ps budget.

Detailed route ran 25.5 minutes and stopped at six markers, all of one kind:

::

  violation type: Metal Spacing
    srcs: inst:u_dir.g_bank\[5\].u_sram.u_ram net:u_dir.g_bank\[6\].data_out\[0\]
    bbox = (62.9100, 86.1600) - (62.9340, 86.2080) on Layer M4

Each stacked pair of banks abuts (bank 5 ends at y = 86.16 um, bank 6 starts there). The upper bank's
``rd_out[0]`` pin lies 0.048 um above its lower edge, and the lower bank's M4 obstruction covers it up to that
edge, so the pin itself breaks the spacing to the neighbour's obstruction and no routing can clear it. The six
pairs give the six markers. The banks need a gap in the floorplan, of at least one row; the route stage stops
with an error while any marker is left.

=========== ======== ======== ======== ========== ======= ========== ========
stage       WNS ps   TNS ps   hold ps  overflow   DRC     cells      minutes
=========== ======== ======== ======== ========== ======= ========== ========
place       -2.7     -55.2    11.4                        26,330
cts         -5.6     -5.6     6.1                         31,761     1.4
grt         -10.3    -10.3    10.3     0                  31,790     1.3
route                                             6                  25.5
final       5.2      0.0      -3.7                6       31,790     0.7
=========== ======== ======== ======== ========== ======= ========== ========

The final row comes from fill and extraction on the failed route, as a test of the stage, and is no result of
the chain. Streaming that layout with KLayout gave no shape above M7 and vias on V1 to V6. Not checked here: the
views, the clock report after extraction, sign-off.
