hde integration
===============

hde is the extendible-hash directory engine of the key-value SSD controller, delivered as one flat hard block on ASAP7 with the metal stack cut to M1 through M7. It runs on ``clk_core`` at 800 MHz (1.25 ns) and on ``pclk`` at 100 MHz (10 ns) for its APB port, and holds nine ``fakeram_256x64`` SRAMs: eight directory banks and the log. This manual gives the chip team what it needs to place, power, clock, time and test the block.

The figures are from run 16 (commit bc85b5c), the routed database of the rebuilt clock tree, which passed sign-off, except where a section names run 18 (commit de15c52, release 1.1). Run 18 differs from run 16 by one hold cell on ``rst_core_n`` and one repair cell, and its sign-off figures lie within 4 ps of run 16's except the setup of ``capture``, a mode that run 16 did not have (``runs/18-capture-and-models.rst``). Sign-off figures come from the report of ``signoff run signoff/hde.toml --record`` on that run (``report.json`` in its output folder), quoted by figure name or check item. An earlier sign-off of the same database gave the same figures and failed only its ``rebuilt`` and ``record`` checks, because the Liberty views under ``views/`` were not yet those of the build and the figures of run 12 were still recorded. Other figures name the script and the database they were taken from, which is the routed database of run 16 unless stated. A later run replaces these figures, and each table names its source so that it can be brought up to date. Every figure that depends on the ``fakeram_256x64`` model is an estimate, because the kit has a typical view of that SRAM only, and is marked so.

Release 1.2
-----------

Release 1.2 (commit 6a175ba, run 22, ``runs/22-release-1.2.rst``) is release 1.1 with ECO 1, which adds the register ``ECC_ERROR`` at 0x44 (the hde specification, section Registers). For the chip it changes only the following; every other figure of this manual stands for both releases.

- The abstract of the ECO database equals release 1.1's byte for byte: the same outline, pins, straps and obstructions.
- The timing models of the ECO database are ``views/eco1/hde_CORNER_late.lib`` and ``views/eco1/hde_CORNER_early.lib``, read in place of those in ``views/`` as the section Timing models below says. Run 22's ``make timing-model-check`` holds them 0.5 to 0.6 ps below flat timing of the ECO database at the worst port of each interface at every corner.
- The GDS, netlist, SPEF and SDC are built by ``make eco1-views`` into ``build/eco1/views``.
- Sixty flip-flops join ``clk_core`` chains 9 to 13, so a scan load takes 473 shift cycles in place of 449 (section Test). The ``pclk`` chain is unchanged.
- ``clk_core`` insertion at SS is 328.0 ps over 6,804 clock pins, against 327.9 ps over 6,744 (``scripts/clock_report.tcl``, run 22).

Up to release 1.3 the ECO database was not signed off in full, because sign-off's equivalence against a resynthesis of the whole patched source left one register undecided at its conflict limit. From release 1.4 its reference is release 1.1's netlist with only the changed cones taken from the patched synthesis, and equivalence passes on the same database (``doc/releases.rst``, section Release 1.4).

Speed grade 937.5 MHz
---------------------

The grade ``hde_937`` (the hde specification, section Speed grade 937.5 MHz) runs ``clk_core`` at 1.0667 ns. It has the function of release 1.2, with the B channel of the AXI port registered, so that the drain sees each write response one cycle after its handshake and one more burst can follow an error response. It is signed off in release 1.3 (``doc/releases.rst``, section Speed grade hde_937). For the chip it differs from release 1.2 in the following, taken from run 26 (``runs/26-grade-gate-copies.rst``); every other section of this manual stands for it.

- The die, the pins, the supply pins on M7 and the feed points are those of release 1.1. The LEF abstract in ``views/hde_937/`` equals release 1.1's byte for byte. A regional VDD grid on M5 and M6 over and east of the log SRAM lies inside the block and adds no feed point.
- The port budgets keep their values in ps, so each ``clk_core`` interface has 183.3 ps less of the cycle inside the block. The neighbours' budgets do not change.
- Its timing models are ``views/hde_937/hde_CORNER_late.lib`` and ``hde_CORNER_early.lib``, read as the section Timing models below says. ``make GRADE=hde_937 timing-model-check`` holds them 0.5 to 0.6 ps below flat timing at the worst port of each interface at every corner.
- The GDS, netlist, SPEF and SDC are built by ``make GRADE=hde_937 views`` into ``build/hde_937/views``.

.. list-table:: Grade figures for the chip, run 26
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - ``clk_core`` mean arrival at the register clock pins, SS, TT and FF
     - 284.6, 211.4, 169.9 ps
     - sign-off ``clock_arrival_clk_core_func_*``
   * - ``pclk`` mean arrival, SS, TT and FF
     - 104.6, 76.7, 60.4 ps
     - sign-off ``clock_arrival_pclk_func_*``
   * - Port registers against the mean, ``clk_core`` at SS
     - within 23.3 ps (limit 53.3 ps)
     - sign-off ``port_skew/func/SS/clk_core``
   * - ``clk_core`` insertion and skew at SS from the port
     - 333.8 ps and 72.8 ps (limits 350 and 80 ps)
     - ``scripts/clock_report.tcl``
   * - Worst input setup at SS, request, response, split and AXI
     - +94.6, +55.1, +109.7, +160.6 ps
     - ``make GRADE=hde_937 timing-model-check``, flat timing
   * - Worst output hold at FF
     - +34.5 ps (``rsp_tag[4]``)
     - sign-off ``output_hold/func/FF``
   * - Power on the workload at TT (estimate)
     - 67.2 mW, of which 55.7 mW in the SRAMs
     - sign-off ``power``
   * - Static IR drop with 3.52 mW for each SRAM (estimate)
     - 2.60% on VDD, 2.25% on VSS
     - sign-off ``ir``
   * - Scan chains
     - 16, the longest of 453 flip-flops
     - ``make GRADE=hde_937 scan-sim``

The response port's margin is the smallest, so a neighbour that drives ``rsp_ready`` later than its 500 ps budget takes the grade's setup slack first.

Release 1.4: spare cells and ECO 2
----------------------------------

In release 1.4 the grade carries 44 spare groups (the hde floorplan, section Spare cells of the grade), and ECO 2 adds the drain idle bit ``STATUS[5]`` to it as a metal-only change (``hde_937_eco2``, ``doc/releases.rst``, section Release 1.4). For the chip both differ from the grade of release 1.3 only in the following; every other figure of the grade stands.

- The pins, outline, supply pins and LEF abstract are unchanged: ``views/hde_937/hde.lef`` and ``views/eco2/hde.lef`` equal release 1.1's abstract byte for byte.
- The 80 spare flip-flops join the 15 ``clk_core`` chains, so a scan load takes up to 459 shift cycles in place of 453; the ``pclk`` chain keeps 85. ECO 2 keeps the grade's chains.
- ``clk_core`` insertion and skew at SS are 336.0 ps and 71.2 ps from the port (``scripts/clock_report.tcl``, run 30), and the grade's timing models are written again (``views/hde_937/``). ECO 2's models are in ``views/eco2/``.
- ECO 2 changes no cell. A chip that has made the grade's masks takes ECO 2 with new masks of V1, M2, V2, M3, V3, M4, V4 and M5 only. M1, V5, M6, V6, M7 and every cell layer are unchanged, from a layer-by-layer comparison of the merged GDS shapes of the two databases (``make eco2-masks``, run 31). The supply wiring (VDD and VSS) is identical in the two DEFs.
- Software that moves the log ring clears the drain's enable, polls ``STATUS[5]`` until it reads 1, moves the ring and sets the enable again. On the grade without ECO 2 the bit reads 0, and the block's ``ID`` is the same in both, so software must know which masks the chip has.

Release 1.6
-----------

Release 1.6 mends error injection (the hde specification, section Error injection) in all four configurations, as release 1.5 did, and builds the ``clk_core`` tree by new rules (run 34, ``doc/releases.rst``, section Release 1.6). Release 1.5 has the same function and was not signed off. For the chip, release 1.6 differs from release 1.4 only in the following; every other figure of this manual stands as its section names it.

- Every LEF abstract (``views/``, ``views/eco1/``, ``views/hde_937/``, ``views/eco2/``) equals release 1.1's byte for byte, because every build now keeps release 1.1's die.
- Every timing model is written again from run 34's databases.
- ``hde``'s ``clk_core`` chains hold 448 or 449 flip-flops and the ``pclk`` chain 85 (the chain table below, run 34).
- ``clk_core`` from the port at SS (``scripts/clock_report.tcl``, run 34): insertion and skew are 316.0 and 51.6 ps for ``hde``, 316.1 and 51.6 ps for ``hde_eco1``, and 328.0 and 63.8 ps for the grade and for ECO 2, against 350 and 80 ps. The clock-pin slew at TT is at most 52.3 ps on ``hde`` and ``hde_eco1`` and 51.7 ps on the grade and ECO 2 (sign-off ``clocks``, limit 60 ps).
- The mean ``clk_core`` arrival at the register clock pins at SS (sign-off ``clock_arrival_clk_core_func_SS_ns``) is 266.4 ps for ``hde``, 266.8 ps for ``hde_eco1`` and 270.9 ps for the grade (271.0 ps with ECO 2).

Release 1.7
-----------

Release 1.7 is release 1.6 built again by ``make signoff`` from a clean clone (run 35). Every view that it hands over equals release 1.6's byte for byte, so every figure that this manual gives for release 1.6 holds for release 1.7.

Footprint
---------

.. list-table:: Outline (sign-off ``placement`` figures, run 16)
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 114.696 by 183.6 um (21,058.2 um2)
   * - Core
     - 110.376 by 179.28 um (19,788.2 um2), inset 2.16 um from every die edge
   * - Placement grid
     - the die width is 2,124 sites of 0.054 um and its height 680 rows of 0.27 um
   * - Macros
     - nine ``fakeram_256x64`` of 16.72 by 42.0 um, 6,320.2 um2 in all
   * - Standard cells
     - 36,439 placed, 5,705.6 um2
   * - Metal
     - M1 to M7, with no shape on V7 or above

The macros and the bands between them are described in the hde floorplan, section Macros. None of them matters to the chip beyond the abstract below.

Abstract and keep-outs
~~~~~~~~~~~~~~~~~~~~~~

The LEF abstract is written by ``write_abstract_lef -bloat_occupied_layers`` in ``flow/views.tcl``. Every layer that the block uses is blocked over the whole die, so the abstract has one obstruction rectangle from (0, 0) to (114.696, 183.6) on each of these layers: M1, M2, M3, M4, M5, M6, M7 and the threshold-voltage layers LVTN, LVTP, SLVTN and SLVTP. No via layer is obstructed, and nothing is obstructed on M8 or M9.

This gives the chip three rules:

- Chip signals must not cross the block on M1 to M7. They can cross it on M8 and M9, which the block leaves empty.
- Every signal pin lies on the die edge and reaches 0.24 um into the die. It must be met from outside the die on its own layer, since the obstruction covers the area behind it.
- The abstract asks for no keep-out beyond the die outline. The standard-cell rows of the block stop at its core, 2.16 um inside the die edge.

Pins
~~~~

The pins are placed by ``scripts/pins.py`` in interface order along each edge. West and east pins alternate between M4 and M6, and north and south pins are on M5. ``clk_core`` and ``rst_core_n`` are together at the middle of the west edge, and ``pclk`` is on the north edge between the split port and the APB port.

The tables from here to the end of the supply pin table are generated by ``scripts/integration_tables.py`` from the routed database of run 34 (``build/hde/final.odb``) and must not be edited by hand. ``make integration-tables`` writes them again from the current database. Positions are the centre of the pin along its edge, in um from the die's south-west corner. The last column tells whether a flop sits right at the pin. For an input this means that every load, through buffers and inverters only, is the data or scan input of a flop. For an output it means that the driver, through buffers and inverters only, is a flop or a tie cell.

.. pin table begin

.. list-table:: Pin shapes
   :header-rows: 1

   * - Layer
     - Width (um)
     - Depth from the die edge (um)
     - Pins
   * - M4
     - 0.024
     - 0.240
     - 294
   * - M5
     - 0.024
     - 0.240
     - 163
   * - M6
     - 0.032
     - 0.240
     - 292

.. list-table:: West edge, south to north (394 pins)
   :header-rows: 1

   * - Port
     - Direction
     - Pins
     - Layers
     - y (um)
     - Flop at the pin
   * - ``rsp_valid``
     - output
     - 1
     - M4
     - 2.556
     - yes
   * - ``rsp_ready``
     - input
     - 1
     - M6
     - 3.664
     - no
   * - ``rsp_tag[15:0]``
     - output
     - 16
     - M4, M6
     - 4.092 to 15.632
     - yes
   * - ``rsp_opcode[2:0]``
     - output
     - 3
     - M4, M6
     - 16.428 to 17.964
     - yes
   * - ``rsp_status[1:0]``
     - output
     - 2
     - M4, M6
     - 18.512 to 19.500
     - yes
   * - ``rsp_ptr[22:0]``
     - output
     - 23
     - M4, M6
     - 20.304 to 37.200
     - yes
   * - ``rsp_depth[4:0]``
     - output
     - 5
     - M4, M6
     - 37.980 to 41.100
     - yes
   * - ``rsp_hash[63:0]``
     - output
     - 64
     - M4, M6
     - 41.872 to 90.396
     - yes
   * - ``rst_core_n``
     - input
     - 1
     - M4
     - 91.548
     - no
   * - ``clk_core``
     - input
     - 1
     - M6
     - 92.048
     - clock
   * - ``req_valid``
     - input
     - 1
     - M4
     - 92.940
     - no
   * - ``req_ready``
     - output
     - 1
     - M6
     - 93.264
     - yes
   * - ``req_key[255:0]``
     - input
     - 256
     - M4, M6
     - 93.612 to 175.120
     - yes
   * - ``req_opcode[2:0]``
     - input
     - 3
     - M4, M6
     - 175.500 to 176.464
     - yes
   * - ``req_tag[15:0]``
     - input
     - 16
     - M4, M6
     - 176.592 to 181.260
     - yes

.. list-table:: North edge, west to east (129 pins)
   :header-rows: 1

   * - Port
     - Direction
     - Pins
     - Layers
     - x (um)
     - Flop at the pin
   * - ``split_valid``
     - input
     - 1
     - M5
     - 2.220
     - no
   * - ``split_ready``
     - output
     - 1
     - M5
     - 3.420
     - yes
   * - ``split_prefix[11:0]``
     - input
     - 12
     - M5
     - 4.284 to 13.884
     - no
   * - ``split_depth[4:0]``
     - input
     - 5
     - M5
     - 14.556 to 18.012
     - no
   * - ``split_new_ptr[22:0]``
     - input
     - 23
     - M5
     - 18.444 to 37.644
     - no
   * - ``split_ack_valid``
     - output
     - 1
     - M5
     - 38.508
     - yes
   * - ``split_ack_ready``
     - input
     - 1
     - M5
     - 39.372
     - no
   * - ``split_ack_status[1:0]``
     - output
     - 2
     - M5
     - 40.044 to 41.100
     - yes
   * - ``pclk``
     - input
     - 1
     - M5
     - 41.964
     - clock
   * - ``presetn``
     - input
     - 1
     - M5
     - 42.780
     - no
   * - ``apb_psel``
     - input
     - 1
     - M5
     - 43.644
     - no
   * - ``apb_penable``
     - input
     - 1
     - M5
     - 44.508
     - no
   * - ``apb_pwrite``
     - input
     - 1
     - M5
     - 45.372
     - no
   * - ``apb_paddr[11:0]``
     - input
     - 12
     - M5
     - 46.284 to 55.644
     - no
   * - ``apb_pwdata[31:0]``
     - input
     - 32
     - M5
     - 56.220 to 83.004
     - no
   * - ``apb_prdata[31:0]``
     - output
     - 32
     - M5
     - 84.060 to 111.084
     - yes
   * - ``apb_pready``
     - output
     - 1
     - M5
     - 111.228
     - yes
   * - ``apb_pslverr``
     - output
     - 1
     - M5
     - 112.092
     - yes

.. list-table:: East edge, south to north (192 pins)
   :header-rows: 1

   * - Port
     - Direction
     - Pins
     - Layers
     - y (um)
     - Flop at the pin
   * - ``axi_awvalid``
     - output
     - 1
     - M4
     - 46.524
     - yes
   * - ``axi_awready``
     - input
     - 1
     - M6
     - 47.184
     - no
   * - ``axi_awaddr[39:0]``
     - output
     - 40
     - M4, M6
     - 47.916 to 75.408
     - yes, 4 constant
   * - ``axi_awlen[7:0]``
     - output
     - 8
     - M4, M6
     - 76.092 to 81.040
     - yes, 6 constant
   * - ``axi_awcache[3:0]``
     - output
     - 4
     - M4, M6
     - 81.756 to 83.280
     - yes
   * - ``axi_awprot[2:0]``
     - output
     - 3
     - M4, M6
     - 84.540 to 85.980
     - yes
   * - ``axi_wvalid``
     - output
     - 1
     - M6
     - 86.672
     - yes
   * - ``axi_wready``
     - input
     - 1
     - M4
     - 87.372
     - no
   * - ``axi_wdata[127:0]``
     - output
     - 128
     - M4, M6
     - 88.080 to 177.564
     - yes
   * - ``axi_wlast``
     - output
     - 1
     - M6
     - 178.256
     - yes
   * - ``axi_bvalid``
     - input
     - 1
     - M4
     - 178.956
     - no
   * - ``axi_bready``
     - output
     - 1
     - M6
     - 179.664
     - yes
   * - ``axi_bresp[1:0]``
     - input
     - 2
     - M4, M6
     - 180.396 to 180.496
     - no

.. list-table:: South edge, west to east (34 pins)
   :header-rows: 1

   * - Port
     - Direction
     - Pins
     - Layers
     - x (um)
     - Flop at the pin
   * - ``scan_en``
     - input
     - 1
     - M5
     - 3.804
     - no
   * - ``test_mode``
     - input
     - 1
     - M5
     - 7.020
     - no
   * - ``scan_in[15:0]``
     - input
     - 16
     - M5
     - 10.332 to 107.676
     - yes
   * - ``scan_out[15:0]``
     - output
     - 16
     - M5
     - 13.884 to 111.084
     - yes

.. list-table:: Supply pins
   :header-rows: 1

   * - Net
     - Layer
     - x centre (um)
     - Width (um)
     - y (um)
   * - ``VDD``
     - M7
     - 10.000
     - 0.544
     - 2.151 to 181.449
   * - ``VSS``
     - M7
     - 30.000
     - 0.544
     - 2.151 to 181.449
   * - ``VDD``
     - M7
     - 50.000
     - 0.544
     - 2.151 to 181.449
   * - ``VSS``
     - M7
     - 70.000
     - 0.544
     - 2.151 to 181.449
   * - ``VDD``
     - M7
     - 90.000
     - 0.544
     - 2.151 to 181.449
   * - ``VSS``
     - M7
     - 110.000
     - 0.544
     - 2.151 to 181.449

.. pin table end

The ``axi_awaddr`` and ``axi_awlen`` bits that are constant come from the alignment of the 16-byte records and the four-beat limit of a burst, as the hde specification states in its section Drain.

Clocks
------

``clk_core`` enters at the middle of the west edge (M6, y = 92.048 um). A BUFx12 input buffer at the pin drives one tree of BUFx4 to BUFx24 buffers, with 53 integrated clock gates on the wide register groups and BUFx2 delay buffers that balance the branches. The hde floorplan, section Clock tree, describes how the tree is built. ``pclk`` enters on the north edge (M5, x = 41.964 um) and drives the 85 flops of the APB port side of the crossing. The two clocks are asynchronous to each other, and every path between them goes through the synchronised request and acknowledge handshake of the APB crossing, which the constraints bound at one ``clk_core`` period (1.25 ns).

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Every figure in the next table starts at the ``clk_core`` pin at time 0, with the pin driven by a BUFx2 at zero input transition as the sign-off constraints state, and no source latency. The sinks are the 6,726 register clock pins of ``clk_core``. The SRAM clock pins are not among them.

.. list-table:: ``clk_core`` arrival at the register clock pins, run 16
   :header-rows: 1

   * - Corner
     - Mean arrival
     - Earliest
     - Latest
     - Skew
   * - SS
     - 264.4 ps
     - 237.6 ps
     - 304.2 ps
     - 66.7 ps
   * - TT
     - 197.4 ps
     - 175.6 ps
     - 233.9 ps
     - 58.4 ps
   * - FF
     - 159.6 ps
     - 140.4 ps
     - 193.6 ps
     - 53.2 ps

The mean arrivals are the sign-off figures ``clock_arrival_clk_core_func_SS_ns``, ``_TT_ns`` and ``_FF_ns``, and the ``shift`` figures are identical. The earliest and latest arrivals and the skew at each corner are the minimum and maximum of the sink arrivals that sign-off lists in its timing output for the ``func`` mode at that corner (``timing/func/SS/sta.tsv`` and the same file for TT and FF). The skew at SS equals the sign-off figure ``clock_skew_ns`` (0.06665 ns), which is taken at that corner. The earliest pin is ``axi_wdata[18]_reg/CLK``, behind the clock gate of the AXI write data, and the latest ``u_replay.entries[157]_reg/CLK`` at all three corners. The clock-pin slew is at most 54.2 ps at TT, on ``u_replay.entries[212]_reg/CLK`` (sign-off item ``slew/func/TT``, limit 60 ps).

The Liberty views give the tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on the clock pins. From the views that ``flow/views.tcl`` writes for the run 18 database, which are committed under ``views/`` and are the same in the late and the early model of a corner, these are:

.. list-table:: Clock tree paths in the Liberty views of run 18, rise and fall
   :header-rows: 1

   * - View
     - ``clk_core`` min
     - ``clk_core`` max
     - ``pclk`` min
     - ``pclk`` max
   * - ``hde_slow_*``
     - 223.4, 242.2 ps
     - 303.8, 322.1 ps
     - 67.5, 74.1 ps
     - 81.5, 87.9 ps
   * - ``hde_typical_*``
     - 165.9, 174.9 ps
     - 233.6, 246.1 ps
     - 52.7, 55.7 ps
     - 64.4, 67.6 ps
   * - ``hde_fast_*``
     - 133.2, 138.3 ps
     - 196.6, 203.6 ps
     - 44.1, 45.7 ps
     - 54.8, 56.7 ps

These paths are nominal delays as ``write_timing_model`` gives them, without the derate. The fit leaves them as they are, because the setup, hold and clock-to-output arcs of the models already count the tree from the clock pin (see Views).

The flow also measures the tree with ``scripts/clock_report.tcl`` (``make clock-report``). The script extracts the routed database, reads the parasitics back into the timer and takes the latest rise arrival from the ``clk_core`` port, through the input buffer, at SS and at FF. Its 6,744 sinks are the register and SRAM clock pins without the clock gates, and its limits are 350 ps of insertion and 80 ps of skew.

.. list-table:: ``scripts/clock_report.tcl`` on the run 16 database
   :header-rows: 1

   * - Corner
     - Mean arrival
     - Earliest
     - Latest
     - Skew
   * - SS
     - 285.1 ps
     - 255.9 ps at ``axi_wdata[18]_reg/CLK``
     - 328.3 ps at ``u_replay.entries[157]_reg/CLK``
     - 72.5 ps
   * - FF
     - 171.4 ps
     - 150.7 ps at ``axi_wdata[18]_reg/CLK``
     - 210.9 ps at ``u_dir.g_bank[3].u_sram.u_ram/clk``
     - 60.3 ps

The script finds the same earliest pin as sign-off, and at SS the same latest pin, but its mean arrival is 20.7 ps later at SS and 11.8 ps later at FF. The cause of that difference has not been traced. The chip's tree is balanced to the sign-off means of the first table.

Neighbouring blocks that exchange ``clk_core`` ports with hde are balanced to the mean arrival in the first table, because every port budget counts from that arrival (see Port timing). At SS the 705 ``clk_core`` registers at the ports arrive within 26.8 ps of the mean, and the 81 ``pclk`` registers within 6.7 ps (sign-off items ``port_skew/func/SS/clk_core`` and ``port_skew/func/SS/pclk``, limits 62.5 and 500 ps). The register furthest from the mean is ``axi_wdata[18]_reg`` on ``clk_core`` and ``access_addr[9]_reg`` on ``pclk``.

pclk
~~~~

.. list-table:: ``pclk`` arrival at its 85 register clock pins, run 16
   :header-rows: 1

   * - Corner
     - Mean arrival
     - Earliest
     - Latest
     - Skew
   * - SS
     - 104.3 ps
     - 101.3 ps
     - 110.9 ps
     - 9.6 ps
   * - TT
     - 76.5 ps
     - 73.8 ps
     - 82.3 ps
     - 8.5 ps
   * - FF
     - 60.3 ps
     - 57.7 ps
     - 65.7 ps
     - 8.1 ps

The means are the sign-off figures ``clock_arrival_pclk_func_{SS,TT,FF}_ns``, and the rest comes from the same timing output as for ``clk_core``. ``pclk`` has no phase relation to ``clk_core``. The APB requester is balanced to the mean ``pclk`` arrival in the same way as the ``clk_core`` neighbours, and its budget is the 4.0 ns of the APB port.

Port timing
-----------

Each interface has a budget at the block edge, set by ``set_port_budget`` in the operation, shift and capture constraints. A budget is an input or output delay, counted from the clock edge as it arrives at the block's registers (the constraints reference a register clock pin at the mean arrival). On an input it is the time that the driving block and the wire may take after that edge, and on an output it is the time that the wire and the receiving block need before the next edge. The minimum input and output delay is 0 on every port, so the block meets hold by itself against a neighbour whose path adds no delay after the balanced edge.

.. list-table:: Port budgets
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget, ``func`` mode
     - Budget, ``shift`` and ``capture`` modes
   * - Lookup request and response
     - ``req_*``, ``rsp_*``
     - ``clk_core``
     - 500 ps of 1,250 ps
     - 4.0 ns of 10 ns
   * - Split command and acknowledge
     - ``split_*``
     - ``clk_core``
     - 550 ps of 1,250 ps
     - 4.0 ns of 10 ns
   * - AXI4 write manager
     - ``axi_*``
     - ``clk_core``
     - 650 ps of 1,250 ps
     - 4.0 ns of 10 ns
   * - APB
     - ``apb_*``
     - ``pclk``
     - 4.0 ns of 10 ns
     - 4.0 ns of 10 ns
   * - Scan chains 0 to 14
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk_core``
     - 500 ps of 1,250 ps
     - 4.0 ns of 10 ns
   * - Scan chain 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 4.0 ns of 10 ns
     - 4.0 ns of 10 ns

The reset pins have no clock in operation. In the ``func`` mode ``rst_core_n`` and ``presetn`` are bounded at 1,250 ps from the pin to the first synchroniser stage without clock latency, and hold does not apply to them. The ``shift`` mode holds both resets released by case analysis, because the tester holds them so while it shifts. The ``capture`` mode times them as data inputs with 4.0 ns of 10 ns, ``rst_core_n`` against ``clk_core`` and ``presetn`` against ``pclk``, for setup and hold, since ``test_mode`` passes them past their synchronisers. ``scan_en`` and ``test_mode`` are held constant by case analysis in every sign-off mode. The flow alone times them, at 6 ns from the pin, as the shift period of 10 ns less the 40% that the tester takes.

Every input is assumed to be driven by a BUFx2_ASAP7_75t_L, and every output to drive 4 fF. The chip must check its own drivers and loads against these. Every output is driven from a flop or held constant, as the pin tables show. ``req_key``, ``req_opcode``, ``req_tag`` and ``scan_in`` go straight into flops. The handshake inputs (``req_valid``, ``rsp_ready``, ``split_valid``, ``split_ack_ready``, ``axi_awready``, ``axi_wready``, ``axi_bvalid``), the split command fields, ``axi_bresp`` and the APB inputs pass through logic before their first flop. The reset pins pass through the reset selection of ``test_mode``, and ``scan_en`` drives scan enable and clock gate pins.

The worst setup path of the block starts at a port, so a neighbour that takes more than its AXI budget uses up the block's setup margin directly. The worst hold path lies inside the block, on a scan connection between two replay entries. At SS the worst hold path starts at ``split_new_ptr[0]`` and has +22.7 ps (sign-off item ``hold/func/SS``).

.. list-table:: Worst paths, sign-off ``slack`` items of run 16
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - Setup, ``func`` at SS
     - +111.5 ps
     - ``axi_bresp[0]`` to ``u_drain.outstanding[2]_reg/D``
   * - Output setup, ``func`` at SS
     - +311.1 ps
     - ``split_ready_reg`` to ``split_ready``
   * - Hold, ``func`` at FF
     - +6.3 ps
     - ``u_replay.entries[1453]_reg`` to ``u_replay.entries[25]_reg/SI``
   * - Output hold, ``func`` at FF
     - +22.1 ps
     - ``axi_wdata[18]_reg`` to ``axi_wdata[18]``

Resets
------

Both reset pins are active low and asynchronous at the pin. Each is synchronised by two flops into each clock domain and then applied synchronously, so every register is a plain scan flop. Both clocks must run while either reset is asserted. The lengths and effects are those of the hde specification, section Clocks and resets.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect when asserted alone
   * - ``rst_core_n``
     - 50 ns (40 ``clk_core`` and 5 ``pclk`` cycles)
     - Clears every ``clk_core`` register and both ends of the APB crossing. Lookups, the split in progress and AXI bursts in flight are dropped without a response, the log is emptied and its sequence number restarts at 0. The directory contents stay but are not used until software initializes the directory again. The configuration registers return to their reset values.
   * - ``presetn``
     - 50 ns (5 ``pclk`` and 40 ``clk_core`` cycles)
     - Clears the APB port and both ends of the APB crossing. The configuration registers, the directory, lookups, splits and the drain carry on, and every ``clk_core`` port is untouched.

The NoC port that carries the AXI4 write manager must be reset together with ``rst_core_n``, so that no write response for a dropped burst arrives after the core reset. While ``rst_core_n`` is low and until the directory has been initialized afterwards, ``req_ready`` and ``split_ready`` are low. An APB access that meets a core reset completes with ``apb_pslverr`` high and no effect, for up to four ``pclk`` cycles after ``rst_core_n`` rises, and software repeats it. An access that starts during ``presetn`` or within two ``pclk`` cycles after it rises waits with ``apb_pready`` low and then completes normally.

In test mode (``test_mode`` high) the synchronisers are bypassed and each reset comes straight from its pin.

Power
-----

The block has one supply pair, VDD and VSS, brought in on M7. The chip's grid above M7 connects to the block's M7 straps at the feed points, which lie on a 40 um grid for each net with its origin 10 um from the die's south-west corner. Sign-off takes these points as ideal sources, so the drop that the chip's grid adds above M7 comes on top of the figures below.

.. list-table:: Feed points on M7, run 16 (``scripts/feed_points.py`` on the routed database)
   :header-rows: 1

   * - Net
     - x (um)
     - y (um)
   * - VDD
     - 10, 50, 90
     - 10, 50, 90, 130, 170
   * - VSS
     - 30, 70, 110
     - 10, 50, 90, 130, 170

Each net has 15 points, one at every pairing of its x and y values. The same points stand in ``signoff/hde_power.toml``, which ``make power-sources`` generates from the feed point list of the flow.

.. list-table:: Power grid (``flow/config.mk``, ``flow/pdn.tcl``)
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch
   * - M1, M2
     - rails on the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical VDD and VSS pairs 0.072 um apart, first pair 0.3 um from the core edge
     - 0.312 um
     - 5.4 um
   * - M6
     - horizontal VDD and VSS pairs 0.096 um apart, first pair 0.513 um from the core edge
     - 0.544 um
     - 5.4 um
   * - M7
     - vertical straps under the feed points, VDD at x = 10, 50 and 90 um, VSS at x = 30, 70 and 110 um, from y = 2.151 to 181.449 um
     - 0.544 um
     - 40 um for each net

The M7 straps are also the block's supply pins in the LEF abstract. The M6 to M7 vias are cut at a pitch of 0.08 um, and the SRAM supply pins on M4 connect to the M5 straps. ``scripts/m7_share.py`` on the run 16 database finds that the six straps take 57 of the 1,725 M7 tracks over the core (3.3%, limit 25%).

.. list-table:: Static IR drop, sign-off ``ir`` items and analysis logs of run 16 (estimates)
   :header-rows: 1

   * - Rail
     - Worst drop
     - Average drop
     - Worst point
   * - VDD
     - 18.6 mV (2.66% of 0.70 V)
     - 8.90 mV
     - ``u_log.u_sram.u_ram`` at (104.176, 23.328) um
   * - VSS
     - 14.0 mV (2.00%)
     - 8.79 mV
     - ``clkbuf_3_1__f_u_replay.g_entry[17].entry_clk`` at (47.574, 122.58) um

The worst drop and its point are the sign-off items ``drop/VDD`` and ``drop/VSS``, and the average drop is the figure that the analysis of each rail writes in its log (``ir/VDD.log`` and ``ir/VSS.log``). The limit is 3% on each rail. The analysis is static, at 0.70 V, with the workload power below and 3 mW for each SRAM as set in the sign-off configuration (``power.macro_mw``).

.. list-table:: Workload power at TT, ``func`` mode, sign-off ``power`` figures of run 16 (estimates)
   :header-rows: 1

   * - Group
     - Power
   * - SRAMs
     - 47.6 mW
   * - Sequential cells
     - 3.72 mW
   * - Clock tree
     - 3.23 mW
   * - Combinational cells
     - 2.48 mW
   * - Total
     - 57.1 mW

The workload is the bench's ``workload`` run of 15,974 ns (911.4 nJ). The total holds 1.22 mW of leakage. The switching activity comes from a simulation without cell delays, so glitch power is left out. The SRAMs take 83% of the total, and their share rests on the typical-only SRAM view and the 3 mW for each SRAM of the configuration, which is why the power and the IR drop are estimates.

Test
----

Every flop is a scan flop (``SDFH``), and the chains are stitched after placement. Each chain holds flops of one clock only, so no lockup latch is needed. Both ends of every chain are on the south edge.

.. list-table:: Test ports
   :header-rows: 1

   * - Port
     - Function
   * - ``scan_en``
     - shift enable, to the scan enable of every scan flop and the test enable of every clock gate
   * - ``test_mode``
     - takes each reset from its pin in place of its synchroniser
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - one pair for each chain, ``scan_in[i]`` beside ``scan_out[i]``

The chain table is generated by ``scripts/integration_tables.py`` from the routed database of run 34, by tracing each ``scan_in`` pin through the scan inputs to its ``scan_out`` pin.

.. scan chain table begin

.. list-table:: Scan chains (6807 flops)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0
     - ``clk_core``
     - 448
   * - 1
     - ``clk_core``
     - 448
   * - 2
     - ``clk_core``
     - 448
   * - 3
     - ``clk_core``
     - 449
   * - 4
     - ``clk_core``
     - 448
   * - 5
     - ``clk_core``
     - 448
   * - 6
     - ``clk_core``
     - 448
   * - 7
     - ``clk_core``
     - 448
   * - 8
     - ``clk_core``
     - 448
   * - 9
     - ``clk_core``
     - 448
   * - 10
     - ``clk_core``
     - 448
   * - 11
     - ``clk_core``
     - 449
   * - 12
     - ``clk_core``
     - 448
   * - 13
     - ``clk_core``
     - 448
   * - 14
     - ``clk_core``
     - 448
   * - 15
     - ``pclk``
     - 85

.. scan chain table end

Chains 0 to 14 are clocked by ``clk_core`` and chain 15 by ``pclk``. The longest chain sets the shift length at 449 cycles, which is 4.49 us for each load at 100 MHz. ``SDFH`` has only an inverted output, so every stage inverts and a chain of odd length returns its ``scan_in`` bits inverted at ``scan_out``.

ECO 1 inserts its 60 new flip-flops into the ``clk_core`` chains next to their neighbours, each link with a hold cell, and never into the ``pclk`` chain. The chains of the ECO database are below, generated by ``make eco1-integration-tables`` from ``build/eco1/final.odb``. The shift length is set by the longest of them.

.. eco1 scan chain table begin

.. list-table:: Scan chains with ECO 1 (6871 flops)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0
     - ``clk_core``
     - 448
   * - 1
     - ``clk_core``
     - 449
   * - 2
     - ``clk_core``
     - 448
   * - 3
     - ``clk_core``
     - 449
   * - 4
     - ``clk_core``
     - 448
   * - 5
     - ``clk_core``
     - 448
   * - 6
     - ``clk_core``
     - 449
   * - 7
     - ``clk_core``
     - 448
   * - 8
     - ``clk_core``
     - 449
   * - 9
     - ``clk_core``
     - 450
   * - 10
     - ``clk_core``
     - 459
   * - 11
     - ``clk_core``
     - 473
   * - 12
     - ``clk_core``
     - 469
   * - 13
     - ``clk_core``
     - 451
   * - 14
     - ``clk_core``
     - 448
   * - 15
     - ``pclk``
     - 85

.. eco1 scan chain table end


The ``shift`` mode of sign-off holds ``scan_en``, ``test_mode``, ``rst_core_n`` and ``presetn`` high, runs both clocks at 10 ns and gives every port 40% of the period. In run 18 it passes with +555.5 ps of setup at SS and +5.4 ps of hold at FF (``u_replay.entries[1453]_reg`` to ``u_replay.entries[25]_reg/SI``).

The ``capture`` mode times the capture cycle of a pattern: ``test_mode`` high, ``scan_en`` low, ``pclk`` pulsed at the start of a 10 ns tester cycle and ``clk_core`` 5 ns later, and every port, the reset pins among them, at 40% of the period against its own clock. The tester must keep that order and spacing of the two pulses, because the paths between the clocks are timed with 5 ns between launch and capture and have no exception (the hde specification, section Timing constraints, subsection Capture cycle). In run 18 ``capture`` passes with +247.6 ps of setup at SS (``rst_core_n`` to ``access_addr[6]_reg/D``, a ``pclk`` register) and +5.4 ps of hold at FF, on the same scan path as in the other modes. The worst hold path from a reset pin has +14.5 ps at FF (``presetn`` to ``u_pclk_reset_sync.stage1_reg/D``). ``scan_en`` and ``test_mode`` must be tied low in operation.

Metal stack
-----------

The ASAP7 kit describes nine metal layers and a pad layer. ``scripts/stack.py`` writes a copy of the kit's technology data without the layers above M7 into the build folder, and the flow reads only that copy. It takes out:

.. list-table:: What the stack script removes
   :header-rows: 1

   * - File of the kit
     - Removed
   * - technology LEF
     - the layers V7, M8, V8, M9, V9 and Pad, the vias VIA78, VIA89 and VIA9Pad, and the via rules M8_M7, M9_M8 and Pad_M9
   * - routing track definitions
     - the tracks of M8, M9 and Pad
   * - layer RC settings
     - the via resistance of V7 and V8
   * - KLayout technology
     - the layer map entries of M8, M9 and V7 to V9, the connections M7 to M8, M8 to M9 and M9 to Pad, and their symbols

The script stops if any of those layers is still named in the LEF it writes. It also unpacks the SS and FF Liberty files of the LVT and SLVT cells and the ``fakeram_256x64`` Liberty, points the KLayout technology at the cut LEF and the cell LEFs, and writes ``kit.tcl``, which lists every file for the flow. A file is replaced only when its content changes.

The script runs on its own with

::

  python3 scripts/stack.py --kit build/kit

and ends with the line ``stack: kit written to ... without V7 M8 V8 M9 V9 Pad``. ``--platform`` selects another copy of the kit and defaults to ``$FLOW_HOME/platforms/asap7``. ``make kit`` runs the same command when the script changes.

Views
-----

``make views`` builds the hand-off views into ``build/hde/views`` from the final database. It runs ``flow/views.tcl`` once for each corner, each in its own session, copies the GDS and the netlist of the final stage, and fits the timing models to flat timing of the final database (see Timing models below). The LEF abstract and the six Liberty models are committed under ``views/``.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - Contents
     - Corner
     - Written by
   * - ``hde.gds``
     - the layout on M1 to M7 with the standard cells from the kit's GDS. The nine SRAMs are empty cells, because the kit has no layout for ``fakeram_256x64``, and the chip must bring their layout.
     - none
     - ``scripts/stream_gds.py`` (KLayout) in ``make gds``
   * - ``hde.lef``
     - the abstract: size, class BLOCK, 749 signal pins and the VDD and VSS straps on M7 as pins, and the obstructions given under Footprint
     - none
     - ``write_abstract_lef -bloat_occupied_layers``, slow session
   * - ``hde_slow_late.lib``, ``hde_slow_early.lib``, ``hde_typical_late.lib``, ``hde_typical_early.lib``, ``hde_fast_late.lib``, ``hde_fast_early.lib``
     - a late model for setup and an early model for hold at each corner: setup and hold constraints on the inputs as single values, clock-to-output arcs on the outputs as tables over load (slowest path in the late model, fastest in the early one), input pin capacitance, and the clock tree paths of both clocks. They contain no power data, and the BUFx2 driver of the constraints is left out of every arc.
     - 0.63 V and 100 C, 0.70 V and 25 C, 0.77 V and 0 C
     - ``write_timing_model``, one session each, then ``scripts/fit_timing_model.py``
   * - ``hde.v``
     - the netlist of the final stage, with the clock tree, the stitched chains and the repair buffers, without fill cells
     - none
     - ``write_verilog`` in ``flow/final.tcl``
   * - ``hde.spef``
     - parasitics of every routed net, extracted with the kit's RC rules
     - one set, used at every corner
     - ``extract_parasitics``, slow session
   * - ``hde.sdc``
     - the flow constraints: both clocks, the port budgets referenced to a register clock pin, the crossing and reset bounds, the derates and the 4 fF loads. The driving cells are left out, and no case analysis is set, so the chip sets ``scan_en`` and ``test_mode`` for its own modes.
     - none
     - ``write_sdc``, slow session

The SPEF, SDC and LEF come from the slow session alone, and the typical and fast sessions read that SPEF back.

Timing models
~~~~~~~~~~~~~

The chip times ``hde`` with two models at each corner and takes the instance out of its on-chip variation derate, because the models carry the block's own 5% and the 10% on the SRAM:

.. list-table:: Use of the timing models
   :header-rows: 1

   * - Check
     - Model
     - In OpenSTA or OpenROAD
   * - setup and recovery, at the corner's slow paths
     - ``hde_CORNER_late.lib``
     - ``read_liberty -corner CORNER -max views/hde_CORNER_late.lib``
   * - hold and removal
     - ``hde_CORNER_early.lib``
     - ``read_liberty -corner CORNER -min views/hde_CORNER_early.lib``
   * - derate of the instance
     - none
     - ``set_timing_derate -cell_delay -early 1.0 [get_cells INSTANCE]`` and the same with ``-late``

A tool that takes one library for each analysis view reads the late model in its setup views and the early model in its hold views. Nets and cells outside the block keep the chip's derates. Each model is fitted to flat timing of the final database at its own corner with the operation constraints and their derates, and at the constraints' BUFx2 driver and 4 fF load every port's setup and hold slack in the models is the flat slack less 0.5 ps. ``make timing-model-check`` holds every port to that within 1 ps of optimism and 2 ps of pessimism at SS, TT and FF (run 18, every port and transition between 0.5 and 0.9 ps pessimistic). The chip must keep the transition at each input of the block no slower than a BUFx2 gives, because the input arcs are single values. The hde hand-off views, section Timing models, give the derivation and the comparison for each interface.

Estimates
---------

``fakeram_256x64`` has one typical Liberty view and no power model beyond that view. The constraints stand its typical timing in for SS and FF with a late derate of 1.10 and an early derate of 0.90. These figures rest on it and are estimates:

.. list-table:: Figures that rest on the typical-only SRAM view
   :header-rows: 1

   * - Figure
     - Why
   * - Setup and hold of every path to or from an SRAM, at every corner
     - typical timing under the 10% derate
   * - Minimum-period slack of the SRAM clock pins, 1.093 ns at every corner (sign-off ``min_period``)
     - the same typical view at every corner
   * - The Liberty views' constraints and arcs through an SRAM
     - built on the same view
   * - Workload power, 57.1 mW, and the 47.6 mW of it in the SRAMs
     - the SRAM power is the typical view's figure and the 3 mW for each SRAM of the configuration
   * - Static IR drop, 2.66% on VDD and 2.00% on VSS
     - the current follows the power above, and the worst VDD point is the log SRAM

The kit has no layout of the SRAM either. The GDS leaves the nine SRAM cells empty, and sign-off checks them in DRC and LVS only as their LEF pins, so the chip's checks must run on the merged SRAM layout.
