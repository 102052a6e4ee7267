Runs 4 and 5: the stitched chain through make
=============================================

``make route`` in build/hde, from synthesis through stitching (16 chains, 6,811 flops) to the back end at
9206723. Run 4 had the stacked banks abutting and was stopped in detailed route once the floorplan gave them a
row apart; run 5 is the same chain on the new floorplan.

Hold
----

The stitched netlist needs far more hold repair than the placed one: scan data runs from each QN straight into
the next SI. With BUFx2 only, repair after the tree stopped at ``RSZ-0060 Max buffer count reached`` (6,357
buffers, 20% of the cells). With the kit's HB delay cells allowed for hold alone and a 40% allowance, it took
3,578 cells after the tree and 2,139 more at global route, where the margin is 15 ps.

Sixteen endpoints were still 51 ps short afterwards, all behind ``scan_in``:

::

  Startpoint: scan_in[6] (input port clocked by clk_core)
  Endpoint: u_response.entry_valid[11]_reg
     0.0  294.1 v input external delay
    18.1  315.4 v port_buffer_325542907/Y (BUFx6f_ASAP7_75t_SL)
     5.3  320.7 v u_response.entry_valid[11]_reg/SI (SDFHx1_ASAP7_75t_L)
   -50.9   slack (VIOLATED)

repair_timing leaves them because their setup already fails by about 3 ns: the flow SDC also times
``scan_in`` against pclk with a 4,000 ps budget, and the pclk-to-clk_core bound of 1,250 ps then covers the
path (``Startpoint: scan_in[15] (input port clocked by pclk)``, ``-2980.2 slack``). That miss is the whole of
the stages' WNS and TNS below; clk_core's own paths meet. The stages now put HB4 delay cells in front of such
port endpoints by hand, which brought the worst hold after the tree from -50.9 to +1.5 ps. The constraint
itself belongs in the SDC.

Clock tree
----------

The tree builder padded the register trunk with three delay buffers to match the clock gates' branches (gate
tree 2 to 3 levels, the gate, then 3 levels behind it), so insertion follows the gated branches:

::

  clock clk_core at SS, placement parasitics, 6744 sinks
  insertion_ps 378.4 limit 350
  skew_ps 68.4 limit 80

At the placement estimate (clock wires at M5's resistance) that is over the limit; on the extracted layout of
run 3 the same estimate of 327 ps read 217 ps, so the binding figure is the one from the final database.

=========== ======== ============= ======== ========== ========== ========
stage       run      clk_core WNS  hold ps  overflow   cells      seconds
=========== ======== ============= ======== ========== ========== ========
place       5        +153.1        11.2                28,496
cts         4        +39.9         -1.6                33,532
grt         4        +47.2         4.1      0          35,811     324
cts         5        +56.6         1.5                 33,736     131
grt         5        +46.8         10.0     0          35,886     306
=========== ======== ============= ======== ========== ========== ========

The clk_core WNS is that group's worst path at SS from the stage's report; the total WNS in runs.csv includes
the scan_in paths above.
