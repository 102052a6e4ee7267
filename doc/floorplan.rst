hde floorplan
=============

The block is a rectangle 1.6 times as tall as it is wide, 114.70 by 183.60 um. Eight directory banks (``fakeram_256x64``, 16.72 by 42.0 um) stand in two columns of four, one row apart and flush with the south core edge, and face one vertical channel that holds the bank registers, the 8:1 read mux, the read register and part of the replay queue. The response queue, the request front and the hazard unit fill the west band between the west pins and the west column, with the rest of the replay queue. The log SRAM stands flush with the east and south core edges. The strip east of the east column holds the log writer, the drain and the AXI4 manager beside and above the log SRAM, and above them the split engine, the registers and both ends of the APB crossing.

.. figure:: ../runs/hde_layout.png
   :width: 50%

   Placed layout of the frozen netlist (``make place picture`` at commit 9c52700, whose flow, RTL and constraints are those of run 12). The M7 straps are the wide vertical lines, the M6 straps the horizontal ones.

The floorplan is built by ``flow/floorplan.tcl`` and ``scripts/floorplan.py`` from the synthesised netlist, the pins by ``scripts/pins.py`` and the grid by ``flow/pdn.tcl``. Every macro is found by query: a bank by its master and the bank number in its name under ``u_dir``, the log SRAM by ``u_log`` in its name. ``scripts/check_floorplan.py`` holds the database and the flow settings to the rules below.

Figures marked "placement build" come from that ``make place`` (reports ``synth_stat.txt``, ``place_summary.txt`` and the floorplan log, and the databases ``2_floorplan.odb``, ``4_scan.odb`` and ``6_place.odb``). Figures marked "run 12" come from the routed database of run 12. Both have the same floorplan, macro positions and pins.

Outline
-------

The core area follows from the standard-cell area of the synthesised netlist and the nine macros at a starting utilisation of 53%. The die is the core plus a margin of 2.16 um on every side for the pins, with its height 1.6 times its width. The die width that satisfies both is 114.75 um. The core width is then rounded down to whole sites (0.054 um) and the core height to the nearest whole row (0.27 um). Release 1.1's netlist gave the die of 114.696 by 183.60 um, and every later build keeps it (``DIE_SIZE_UM`` in ``flow/config.mk``), so that the pins and macros of every configuration stay in one footprint; the starting utilisation then follows the netlist (53.6% in run 33), and the floorplan check holds it within 1.5% of 53%.

.. list-table:: Outline of the frozen netlist (placement build)
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells after synthesis
     - 4,172.4 um2 (28,247 cells, 6,811 of them ``DFFHQNx1``)
   * - Macros
     - 6,320.2 um2 (nine of 702.24 um2)
   * - Core area at 53%
     - (4,172.4 + 6,320.2) / 0.53 = 19,797 um2
   * - Core
     - 110.376 by 179.28 um (19,788 um2)
   * - Die
     - 114.696 by 183.60 um (21,058 um2, aspect 1.601)
   * - Taps and endcaps
     - 4,145 cells, 120.9 um2
   * - Utilisation at the floorplan
     - 53.6% (cells, taps and macros over the core)

The die meets the outline goal of at most 21,300 um2. The scan swap that follows the floorplan replaces every ``DFFHQNx1`` with ``SDFHx1`` and adds 496.6 um2 (0.073 um2 for each of the 6,811 flops), so the cells occupy 4,669.0 um2 and the utilisation rises to 56.1%. The core is sized before the swap. Sized on the area after it, the core would be 20,734 um2 and the die 117.34 by 187.65 um (22,019 um2), over the goal.

.. list-table:: Utilisation by stage
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area
     - Utilisation
     - Source
   * - Floorplan
     - 28,247
     - 4,172.4 um2
     - 53.6%
     - placement build
   * - After the scan swap
     - 28,247
     - 4,669.0 um2
     - 56.1%
     - placement build
   * - Placed
     - 28,504
     - 4,789.6 um2
     - 56.8%
     - placement build
   * - Routed, after the tree, hold repair and the repair stage
     - 36,439
     - 5,705.6 um2
     - 61.4%
     - run 16

Macros
------

.. list-table:: Macro placement
   :header-rows: 1

   * - Macro
     - Orientation
     - Position
     - Pins face
   * - Banks 0 to 3
     - MY
     - west column, x = 28.188 um, y = 2.160 + 42.288 k um
     - east, into the channel
   * - Banks 4 to 7
     - R0
     - east column, x = 62.910 um, y = 2.160 + 42.288 k um
     - west, into the channel
   * - Log SRAM
     - R0
     - x = 95.816 um (core east edge minus 16.72 um), y = 2.160 um
     - west, towards the log and AXI4 logic

The macro pins are all on M4 on the left edge of the LEF, so the west column is mirrored. The macro origin is placed on a multiple of the M4 track pitch (0.048 um) so that every pin lies on an M4 track, and the column x positions are on the site grid.

Stacked banks are one row apart. The lowest M4 pin of a bank lies 0.048 um above its lower edge, and when two banks abut that pin touches the M4 obstruction of the bank below, which no routing can clear (six spacing markers in run 3). The bank pitch is therefore the bank height plus one row (42.27 um), rounded up to the M4 pitch, 42.288 um, which leaves a gap of 0.288 um. A column is 3 x 42.288 + 42.0 = 168.864 um tall and ends at y = 171.024 um, 10.416 um below the core's north edge.

Every macro has a halo of 2 um, and the rows are cut by the same halo, so no cell or tap is placed there. A channel narrower than 14 um, between two macros or between a macro and the core edge, gets no tap cells and is covered by a placement blockage. Here that is each gap of 0.288 um between stacked banks and the band of 10.416 um above each column, eight blockages in all. The gap of 16.186 um between the east column and the log SRAM is above the limit, so it has rows and taps.

Widths of the bands
-------------------

The widths are set in ``flow/config.mk`` (``WEST_BAND_UM``, ``CHANNEL_UM``) and rounded up to the site grid. What remains east of the east column follows from the core width.

Channel (18.0 um, 18.002 um between the columns). Its logic is the bank address, control and write data registers, the 8:1 mux and the read register (746 registers under ``u_dir``, 271.9 um2 as scan flops), the mux (about 80 um2), and room for hold buffers on the SRAM inputs, which need about five buffers each (8 x 74 x 5 x 0.087 = 258 um2). That is about 610 um2, or 6 um of width over the 168.9 um column at a density of 0.6. The wiring needs more. About 400 wires run vertically past the middle of the channel (256 read bits from the banks above and below the mux, 64 write data bits and the address and control bits). M3, M5 and M7 give 64 vertical tracks per um, and with half of them usable beside the macro pin access and the straps this needs 12.5 um. A channel must also be at least 14 um wide to receive rows and taps. With the two halos of 2 um, a channel of 18 um has 14 um of rows.

West band (26.0 um, 26.028 um on the site grid). The request front, hazard unit, replay queue and response queue hold 4,302 of the 6,811 registers (63%). Taking the same share of the cell area after the scan swap (4,669.0 um2) gives 2,949 um2, which would need 25.3 um over the core height at the placement density of 0.65, and 27.3 um with the halo of the west column. The band is narrower than that, and placement keeps the whole response queue (1,734 registers) and 550 of the 552 front registers in it but moves 1,512 of the 1,924 replay-queue registers into the channel and the east strip. The band then holds 3,133 registers at a density of 54% (placement build).

East of the east column (32.906 um). This is what is left of the core width: 110.376 - 26.028 - 2 x 16.72 - 18.002 um. Beside the log SRAM it is 16.186 um wide between the two macros, and above the SRAM's halo it is the full width. It holds the log writer, the drain, the AXI4 manager, the split engine, the registers and the APB crossing, and 531 replay-queue registers.

.. list-table:: Placement density by region
   :header-rows: 1

   * - Region
     - Width
     - Row area
     - Cell area, placed
     - Registers
     - Density, placed
     - Density, routed (run 12)
   * - West band
     - 26.028 um
     - 4,315.6 um2
     - 2,327.3 um2
     - 3,133
     - 53.9%
     - 63.2%
   * - Channel
     - 18.002 um
     - 2,531.8 um2
     - 1,158.6 um2
     - 1,844
     - 45.8%
     - 59.0%
   * - East of the east column
     - 32.906 um
     - 4,729.8 um2
     - 1,303.7 um2
     - 1,834
     - 27.6%
     - 30.8%

The placed figures are those of the placement build. 666 of the 746 registers under ``u_dir`` were placed in the channel and 80 in the east strip, and the channel also holds 981 replay-queue registers.

Pins
----

Pins are spread along each edge in interface order, each port at its share of the edge on the nearest free track of its layer. West and east pins alternate between M4 and M6. North and south pins use M5 and keep clear of the M5 and M7 straps by one track pitch, and west and east pins on M6 keep clear of the M6 straps.

.. list-table:: Pin sides
   :header-rows: 1

   * - Edge
     - Layers
     - Ports, in order
     - Count
   * - West, below the middle
     - M4, M6
     - ``rsp_*`` (south to north)
     - 115
   * - West, middle
     - M4, M6
     - ``rst_core_n``, ``clk_core``
     - 2
   * - West, above the middle
     - M4, M6
     - ``req_*``
     - 277
   * - East, above the log SRAM
     - M4, M6
     - ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - 192
   * - North
     - M5
     - ``split_*``, ``pclk``, ``presetn``, ``apb_*`` (west to east)
     - 129
   * - South
     - M5
     - ``scan_en``, ``test_mode``, then ``scan_in[i]`` beside ``scan_out[i]``
     - 34

The database of the placement build, like that of run 12, has 749 signal pins: 394 on the west edge (198 on M4, 196 on M6), 192 on the east edge (96 on each layer), 129 on the north edge and 34 on the south edge on M5. The supply nets have one pin on each M7 strap, the length of the core.

Power grid
----------

.. list-table:: Grid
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
     - vertical VDD and VSS pairs, across the SRAMs
     - 0.312 um
     - 5.4 um
   * - M6
     - horizontal VDD and VSS pairs
     - 0.544 um
     - 5.4 um
   * - M7
     - vertical straps under the feed points, VDD at x = 10 + 40 k um, VSS at x = 30 + 40 k um
     - 0.544 um
     - 40 um for each net

Power enters on M7 at feed points on a 40 um grid for each net, with the origin 10 um from the west edge so that six straps fit across the 114.7 um die (VDD at 10, 50 and 90 um, VSS at 30, 70 and 110 um) and the VSS strap at 110 um runs over the log SRAM. ``scripts/feed_points.py`` writes one point on each M7 strap at every 40 um row into ``build/hde/feed_points.txt`` (lines of layer, x and y in um, and net), and the sign-off configuration takes them as the power sources. The M7 straps take 57 of the 1,725 M7 tracks in the core (3.3%, limit 25%) in the placement build and in run 12, as measured by ``scripts/m7_share.py``. A track counts as taken when a minimum-width wire on it would come closer to a strap than the spacing rule.

The widths follow the static drop. With M6 straps of 0.288 um every 10.8 um and M5 straps of 0.12 um (run 7), the drop was 5.1% on VDD and 9.2% on VSS; six M7 straps and M6 at 0.416 um every 5.4 um brought VDD to 3.11% (run 8); M6 at 0.544 um, the last entry of its width table, and M5 at 0.312 um bring both rails within 3% (run 9). The M7 straps are at the widest width that its table allows.

The SRAM supply pins are M4 stripes across the macro, and the M5 straps cross the macros and connect to them. The M6 to M7 vias use a cut pitch of 0.08 um because the default arrays break the V6 spacing rule. M6 is the only horizontal layer above the macro obstruction (M1 to M4), so the response bits and the bank addresses cross the west column on M6. The M6 pairs every 5.4 um take about 40 of the 169 M6 tracks in each 10.8 um (each pair of 0.544 um straps 0.096 um apart, with spacing, covers about 20 tracks of 0.064 um), which leaves about three quarters of the M6 tracks over the 168.9 um column free for signals.

Clock tree
----------

``clk_core`` enters at the middle of the west edge and ``pclk`` on the north edge. A BUFx12 input buffer stands at the ``clk_core`` pin, so that the port's driver sees one cell in place of the trunk to both roots. The tree is built by ``clock_tree_synthesis`` with BUFx12 at the root, BUFx4 to BUFx12 below it and the wire estimate of M5, where most of the tree runs. The builder treats the 53 clock gates as macros and clusters them eight to a leaf within 150 um, which gives the trunk to the gates two levels below the root. Below each gate it builds a tree of its own, splitting the gate's region until 15 sinks are left. The 24 replay entries and 16 response entries have 83 to 121 flip-flops each, spread over most of the block's height, so each of their gates drove three or four levels of buffers, and the builder put three delay buffers ahead of the register tree to match them.

Before the tree is built, each clock gate whose flops span more than ``CTS_GATE_SPAN_UM`` (120 um, width plus height) is copied for each part of at most that span. ``clone_spread_gates`` in ``flow/clock_sinks.tcl`` halves the gate's flops at the median of the longer side of their box until each part spans at most 120 um, and gives every part after the first a copy of the gate, with the same clock, enable and test-enable nets, at the part's centre. The original gate moves to the centre of the first part. A copy takes the enable of its original and leaves the function unchanged. The limit is the span of a response entry's flops (at most 109 um), whose gates were on time in every run. On the placed database 25 gates are split, 23 replay entries, the replay head and the third request stage, into 48 copies in the release and 49 in the grade. Without the copies the net below a replay entry's gate reaches leaves over most of the core: in run 33 the release's farthest leaf buffer switched 94 ps after the buffer that drives it, and nine replay flops reached 64.4 ps of clock-pin slew at TT.

``flow/cts.tcl`` therefore rebuilds the gated trees after the builder. The buffers between the first buffer below each gate and the leaf buffers are removed, every leaf hangs on the nearest first-level buffer, and a first-level buffer with more than ten leaves becomes a BUFx24. The builder's delay buffers are removed too, and every tree buffer whose output slew at SS is over 45 ps takes the next size, up to BUFx24. The nine SRAM clock pins leave the clock net before the tree is built and are then hung on the register tree, each behind a BUFx12 of its own fed a level above the nearest leaf buffer, since the builder would otherwise give the macros a tree of their own that arrives far from the registers, and the SRAM's own buffer takes about a level's delay more than a leaf.

The branches are then balanced at SS with BUFx2 delay buffers, to a tolerance of ``CTS_BALANCE_PS`` (20 ps, 10 ps in the grade). The register tree is delayed as a whole while the gated registers arrive later than it by more than the tolerance, clock gates whose registers arrive earlier than the free registers by more than the tolerance are delayed, and sinks that arrive earlier than the mean of all sinks by more than the tolerance get a buffer of their own on their leaf net. Such a buffer adds 25 to 90 ps at SS, the more the heavier its load, so it can leave its sinks later than the mean by more than they were early. A sink buffer that does so takes the next size of the buffer ladder, up to BUFx24, and is taken out again when no size brings its sinks nearer the mean; those sinks then stay early. Each leaf whose slowest clock pin is over 55 ps at SS (45 ps in the grade) is split in two by distance, the far half on a copy of the leaf buffer fed from the same net. This step is there for sign-off's 60 ps clock-pin slew at TT, since the SS slew of a leaf is 1.06 to 1.5 times its TT slew on this tree. Every tree buffer whose output slew is over 45 ps then takes the next size again. The wider buffers leave some sinks early once more (one by 31 ps on the grade), so the sink buffers and the widening run a second time.

``scripts/clock_report.tcl`` measures the latest arrival at every register and SRAM clock pin of ``clk_core`` from the ``clk_core`` port, through the input buffer, at SS and at FF, with the parasitics extracted from the routed database (limits 350 ps of insertion and 80 ps of skew).

.. list-table:: ``clk_core`` arrivals from the ``clk_core`` port at the release's 6,740 register and SRAM clock pins, run 34
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Source
   * - Insertion delay (latest arrival)
     - 316.0 ps
     - 201.6 ps
     - ``scripts/clock_report.tcl``
   * - Skew (latest minus earliest arrival)
     - 51.6 ps
     - 44.1 ps
     - ``scripts/clock_report.tcl``
   * - Mean arrival
     - 287.1 ps
     - 172.6 ps
     - ``scripts/clock_report.tcl``
   * - Mean arrival
     - 266.4 ps
     - 160.7 ps
     - sign-off, ``clock_arrival_clk_core_func_SS_ns`` and ``_FF_ns``

The latest and earliest pins at SS are replay-entry flip-flops (``u_replay.entries[344]_reg`` and ``u_replay.entries[1437]_reg``), and at FF the latest is the clock pin of SRAM bank 3. The grade's tree gives 328.0 ps of insertion and 63.8 ps of skew at SS in the same run. With the builder's gated trees (run 12) the same script gives 375.4 ps of insertion, 61.3 ps of skew and a mean of 335.8 ps at SS.

Repair after routing
--------------------

The flow repairs slew, capacitance and fanout with placement and global-route estimates, and at global route it repairs slew to 20% below the Liberty limit of 320 ps. Detailed routing makes some nets longer than their estimate, such as the wire from the APB acknowledge synchroniser to ``scan_out[15]``, which reached 418 ps at SS in run 10. ``flow/eco.tcl`` therefore extracts the routed database and repairs it in rounds. In each round it extracts both corners, runs ``repair_design`` when a slew, capacitance or fanout limit is broken, and runs hold repair when the worst hold slack is below ``ECO_HOLD_MARGIN_PS`` (2 ps). The new and resized cells are legalised around the locked rest. Only the changed nets are routed again, with an incremental global route and a detailed route over the kept wires. A net is changed when a pin was added to it or removed from it, or when one of its cells is new, resized or moved. At most ``ECO_ROUNDS`` (3) rounds are routed, and a last extraction follows the last of them. When the first extraction shows no violation and hold at or above the margin, the database is written unchanged.

Before the first round, ``flow/clock_leaves.tcl`` extracts the routed database and times it at TT alone, the corner of sign-off's clock-pin slew limit (60 ps). Each leaf net with a register or clock gate pin over ``ECO_CLOCK_SLEW_PS`` (57 ps) is split in the first round. Its sinks are halved along the longer side of their box, and the half whose centre lies farther from the leaf's buffer moves to a copy of that buffer, placed at the half's centre and fed from the same net. The slew of such a leaf lies in its wire: in run 34 the BUFx12 of a replay leaf switched with 21.7 ps at its output and reached its far pins with 60.5 ps. The stage measures the repaired database again and writes both lists (``eco_clock_leaves.txt`` and ``eco_clock_leaves_after.txt``).

The margin is small because the nets that are not changed keep their wires, so their delays do not move. The hold repair reads the nets that ``repair_design`` has just made without parasitics (run 11 missed hold so), and the extraction of the next round checks them.

Extraction rewrites every routed wire as a tree and drops the router's patches. The detailed router then finds over a million violations in the kept wires, so each wire is copied to the net's global wire before extraction and copied back before routing or writing. The router can stop with DRT-1231 (a pin without an access point) on a net that was not changed, and a second run in the same session keeps the markers of the stopped one. The stage then writes the pin into ``eco_access.txt``, and make starts it again from the routed database, at most three times, with the wire of that pin's net removed as well. The stage writes one line for each extraction and each routing round into ``build/hde/reports/eco_rounds.txt``, and the violations of the first and last extraction into ``eco_drv_before.txt`` and ``eco_drv_after.txt``.

``make eco-planted`` plants a hold miss on a copy of the routed database and runs the stage on it. ``make test-eco-planted`` runs the same plant with no round allowed and must fail.

Routing layers
--------------

The technology LEF used by the flow is written at build time by ``scripts/stack.py`` without M8, M9, the Pad layer and the vias above M7 (V7, V8, V9), together with run-time copies of the track definitions, the layer RC settings and the KLayout technology without those layers. Signals route on M2 to M7 and clocks on M4 to M7.

Scan
----

Synthesis maps every flip-flop to ``DFFHQN``, and ``scripts/scan.py`` swaps each for the ``SDFH`` cell of the same drive and threshold before placement. In the frozen netlist all 6,811 are ``DFFHQNx1`` and become ``SDFHx1``. ``SDFH`` has only the inverted output, as ``DFFHQN`` has, so the function is unchanged with ``SE`` low. ``SE`` is connected to ``scan_en``, and ``SI`` to the flop's own output until the chains are stitched. The synchroniser flip-flops are scan flops too. Chains are stitched in a later stage, and ``check_floorplan.py`` counts them once they are.

937.5 MHz speed grade
---------------------

The speed grade ``hde_937`` runs ``clk_core`` at 1.0667 ns and is built by the same stages into ``build/hde_937``. It keeps release 1.1's die like every build, so the rows, macro places, channel blockages and pins come out as in release 1.1. Its grid is release 1.1's grid with a regional grid added over and east of the log SRAM. The settings of the grid and of the static drop analysis are in ``flow/hde_937_pdn.mk``.

``scripts/check_floorplan.py`` holds the grade to three rules beyond those of release 1.1:

* The starting utilisation is at most ``START_UTILISATION_MAX_PCT`` (56%) in place of within 1.5 points of ``CORE_UTILISATION``. The grade starts at 53.8% by the script's measure (cells, taps and macros over the core).
* With ``--reference-lef views/hde.lef`` every signal pin must have the layer, shape and place that release 1.1's abstract gives it. All 749 do.
* Every signal pin on M6 (and on M7, where there are none) lies more than one routing pitch (0.064 um) from the edge of every strap of its layer, measured across the layer, since a strap anywhere along a pin's track blocks that track. This holds for release 1.1 too.

``make test-grade-floorplan`` shows each of these failing on a bad copy of the database (``tests/cases/start_over_limit.py``, ``pin_off_reference.py``, ``strap_on_pin_track.py`` and ``pin_on_m7_strap.py``).

Clock tree of the grade
~~~~~~~~~~~~~~~~~~~~~~~

The placement spreads the 83 flops behind the clock gate of each replay entry over up to 69 um of width and 167 um of height. With release 1.1's tree each such gate drives one BUFx24 whose net reaches about a dozen leaves over that area. In run 25 that net carried 67 fF, and the farthest leaf buffer below it switched 101 ps after the BUFx24, which made the replay flops the latest sinks of the block (354.4 ps at SS) and left 86.5 ps of skew. Widening the buffers ahead of the late gates and balancing the early branches (run 24) could not remove it, because the delay lies in the wire below the gate.

The grade was the first to copy its gates (section Clock tree), from run 26 on. The enables of the replay gates had 190 ps or more of setup slack at SS in run 25, which covers the longer enable wires.

.. list-table:: Grade clock tree at SS and FF, ``scripts/clock_report.tcl`` on the routed database
   :header-rows: 1

   * - Figure
     - Run 25
     - Run 26, gates copied
   * - Insertion at SS
     - 354.4 ps
     - 333.8 ps
   * - Skew at SS
     - 86.5 ps
     - 72.8 ps
   * - Mean arrival at SS
     - 290.2 ps
     - 306.5 ps
   * - Insertion and skew at FF
     - 232.8 and 72.4 ps
     - 215.7 and 58.1 ps

The mean is 16.3 ps later, with 95 gates on the tree builder's trunk in place of 53. The port budgets count from the mean arrival and do not change with it.

Static drop
~~~~~~~~~~~

``flow/ir_static.tcl`` analyses the placed database with ``analyze_power_grid`` at the typical corner (TT, 0.70 V, 25 C). Every net toggles at 0.1 of its clock with a duty of 0.5 (``set_power_activity -global``), the clocks run at the periods of the ``func`` constraints, and the parasitics are placement estimates. Each SRAM carries its Liberty power at that activity (2.67 mW on average) plus the 3.52 mW that sign-off adds to each macro for this grade. The fakeram has a typical view only, so every figure is an estimate. The sources are the 15 M7 feed points of each net in ``feed_points.txt`` and the layer resistances are the kit's. The script writes the worst drop of each net, the drop at each macro and a map of the worst pin in every 5.4 um tile.

On release 1.1's placed database, with 3.0 mW added to each SRAM, the script gives 17.6 mV on VDD at the log SRAM, where sign-off reported 18.6 mV on the routed database. Figures before routing therefore read about 1 mV, or 6%, below sign-off's.

Regional grid
~~~~~~~~~~~~~

On the grade's placed database (run 23, second placement) with release 1.1's grid, VDD peaks at 20.5 mV (2.93%) at the log SRAM's node (104.176, 23.328). The next macro is bank 4 at 18.5 mV, and VSS peaks at 16.1 mV in the hazard unit. The log SRAM draws 6.2 mW from VDD through the M7 strap at x = 90 um alone, as the M7 strap at 110 um is VSS. The current crosses 10 to 20.5 um of M6 from that strap to the M5 straps over the macro at x = 99.5, 104.9 and 110.3 um. In the drop map the cells of the strip west of the macro rise from 12 mV beside the feed row at y = 10 um to 17 mV at y = 27 um. VSS has its M7 strap over the macro and stays at 11.6 mV there.

The existing straps cannot widen. M6 and M7 are at 0.544 um, the last entry of their width tables. M5 could take the next entry of its table (0.408 um), but that would bring 30 of the 163 north and south pins within one pitch of a strap, and the grade keeps release 1.1's pins. A wider M5 or M6 across the core would also change release 1.1's grid, which must stay as it is. Extra straps are therefore added only in the region, between the existing pairs, on tracks that no pin needs.

The region runs from x = 89.4 um, west of the M7 VDD strap's west edge at 89.728 um, to the core's east edge at 112.536 um, and from the core's south edge at 2.16 um to 46.8 um, below the lowest AXI pin (``axi_awready`` at y = 47.184 um). On M6 the pins of the region's height are the ``rsp_*`` pins of the west edge, one on M6 about every 1.5 um. Each 4.216 um gap between two M6 pairs holds three or four of them and leaves two or three intervals of 0.96 to 1.47 um in which a strap edge stays more than one pitch from every pin, each wide enough for a 0.544 um strap. On M5 the gaps between the pairs are 4.704 um wide. The ``apb_prdata`` pins of the north edge stand about 0.86 um apart in the region's width and the scan pins of the south edge about 3.3 um apart.

``flow/pdn_region.tcl`` runs after ``pdngen`` when ``PDN_REGION_UM`` is set. It places one VDD strap in each gap between the core pairs, on the first track from the south or west that keeps the wide-wire spacing (0.072 um) from every supply wire and more than one pitch from every pin track of its layer. The straps take the widths of the core straps, so the script can repeat the via arrays that ``pdngen`` made at crossings of the same layers and widths.

.. list-table:: Regional grid of the grade (``pdn_region.tcl``)
   :header-rows: 1

   * - Layer
     - Straps
     - Width
     - Centres
     - Extent
   * - M6
     - 8, VDD
     - 0.544 um
     - y = 4.048, 9.872, 16.016, 21.456, 26.896, 32.976, 38.416 and 43.856 um
     - x = 89.4 to 112.536 um
   * - M5
     - 5, VDD
     - 0.312 um
     - x = 89.916, 95.340, 100.764, 106.380 and 111.804 um
     - y = 2.16 to 46.8 um

The straps connect at 8 crossings with the M7 strap (V6 arrays of 7 by 7 cuts at 0.08 um), 108 crossings between M5 and M6, 165 crossings with the log SRAM's M4 supply pins and 91 crossings with the M2 rails of the rows in the region. ``check_power_grid`` passes on VDD and VSS. Counted as for M7, the regional straps take 88 of the 698 M6 tracks across the region's height (13%) and 50 of the 482 M5 tracks across its width (10%). They add no M7 strap, so the M7 share stays at 3.3%. The region does not change placement. The grade placed on the grid with the region is the same, cell for cell, as without it.

Denser regions lower only the log SRAM. With the region the block's peak moves to bank 5 in the east column, which the region does not feed.

.. list-table:: VDD drop of the placed grade with straps at other nominal pitches (``ir_static.tcl``)
   :header-rows: 1

   * - Regional straps (M6, M5)
     - Log SRAM
     - Worst of the block
   * - None (release 1.1's grid)
     - 20.5 mV
     - 20.5 mV at the log SRAM
   * - 8 and 5, one in each gap
     - 14.6 mV
     - 17.0 mV at bank 5
   * - 12 and 8, 2.7 um nominal pitch
     - 12.8 mV
     - 16.9 mV at bank 5
   * - 16 and 12, 1.8 um nominal pitch
     - 11.8 mV
     - 16.8 mV at bank 5

.. list-table:: Static drop of the grade (``ir_static.tcl``)
   :header-rows: 1

   * - Database
     - Grid
     - VDD
     - VSS
   * - Placed (run 23)
     - Release 1.1
     - 20.5 mV (2.93%) at the log SRAM
     - 16.1 mV (2.30%) at ``u_hazard.r4_tag[3]_reg``
   * - Placed, built with the region
     - With the region
     - 17.0 mV (2.43%) at bank 5, log SRAM at 14.6 mV
     - 16.1 mV (2.30%) at ``u_hazard.r4_tag[3]_reg``
   * - Routed (run 23)
     - Release 1.1
     - 21.2 mV (3.03%) at the log SRAM
     - 17.8 mV (2.54%) at a ``u_front`` clock buffer
   * - Routed, region added without rerouting
     - With the region
     - 18.8 mV (2.69%) at a replay-entry clock buffer, log SRAM at 15.2 mV
     - 17.8 mV (2.54%) at a ``u_front`` clock buffer

The last row adds the regional straps to the routed database of run 23 for the analysis only, since its signal wires are not rerouted around them. Its clock tree draws 8.1 mW at the set activity, about twice the 3.3 mW that sign-off's workload gave release 1.2's routed database at 800 MHz, which is why clock buffers lead there.

Two other ways of setting the power move the figures. With each SRAM at 3.52 mW in all, in place of its Liberty power plus 3.52 mW, the placed grade's VDD peak is 12.1 mV without the region and 10.5 mV with it. With the activity propagated from inputs at 0.1 (``set_power_activity -input``), the densities grow through XNOR trees to as many as 180 transitions per clock cycle, and a cluster of XNOR2x2 cells at (91.557, 94.770) peaks at 28.2 mV on VDD with or without the region, while the log SRAM falls from 23.3 to 16.8 mV. Such densities come from propagating transition densities through XOR logic without timing, so that setting is not used to size the grid.

Spare cells of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The grade is the database that goes to the next chip, so it carries spare cells from which a later change can be made in the metal layers alone. ``scripts/spares.py`` places them on the placed database (stage ``spares``), before the chains are stitched and the tree is built, so that the spare flip-flops join the chains and the tree like any other. The settings are ``SPARE_*`` in ``flow/hde_937_config.mk``.

The mix of a group follows the logic that later changes are likely to touch. ``scripts/control_mix.py`` counts the combinational cells in the fan-in of every register of the drain, the registers, the split engine, the hazard unit and the slot control on the grade's floorplan database (run 29):

.. list-table:: Control logic of the grade by cell family
   :header-rows: 1

   * - Family
     - Cells
     - Share
   * - AND-OR and OR-AND (``AO``, ``OA``, ``AOI``, ``OAI``)
     - 790
     - 26.5%
   * - Two-input AND, OR, NAND, NOR
     - 644
     - 21.6%
   * - XOR and XNOR
     - 419
     - 14.1%
   * - Inverters
     - 382
     - 12.8%
   * - Wider AND, OR, NAND, NOR
     - 382
     - 12.8%
   * - Buffers
     - 313
     - 10.5%
   * - Majority
     - 46
     - 1.5%
   * - Total
     - 2,976
     -

A group holds ten gates in about these proportions, built from the cells that synthesis itself uses: two ``NAND2x1`` and two ``NOR2x1`` for the simple and wider gates (34%), one ``AOI22x1`` and one ``OAI22x1`` for the AND-OR forms (27%), each of which makes an ``AO21``, ``AO22`` or a two-input multiplexer with an inverter, one ``XOR2x1`` (14%), two ``INVx1`` for inversions and the outputs of the inverting gates, and one ``BUFx2`` to drive a long new net. Two ``SDFHx1`` give the state that a counter bit or a registered status bit needs, and a ``TIEHIx1`` and a ``TIELOx1`` hold the inputs. The kinds of change that the block can take fit one group each: a status bit on the read path (a gate of the select and an XOR into the held read data), an enable term (a NAND and an inverter into a clock gate's enable), a changed reset value (an XOR or a NOR at a register's input) and a counter bit (a flip-flop, an XOR and a NAND for the carry).

The inputs of the ``XOR2``, ``AOI22``, ``NAND2`` and ``INV`` cells are tied to the group's ``TIEHIx1`` and the others, the flip-flops' ``D`` included, to its ``TIELOx1``, so that the two tie cells carry 12 and 11 pins. Gate outputs are open. The gates, the tie cells and the two tie nets are ``dont_touch``, so no repair uses or resizes them. The flip-flops are not, because the tree builder must reach their clock pins. They are on ``clk_core`` before the tree is built, which makes them sinks of the ungated tree, and their ``SE`` is on ``scan_en``. ``scripts/scan_stitch.py`` places them in the nearest of the 15 ``clk_core`` chains like any other flop, and never in the ``pclk`` chain, whose flops it finds by their clock. Every instance name starts with ``spare_``, followed by the group and the kind (``spare_g07_nand2_1``, ``spare_drain_xor2_0``), so scripts find them by query.

Groups sit on rows 23 um apart. On each row the script finds the spans that lie clear of the macros, their halos and the channel blockages, cuts each span into pieces of at most 22 um and places a group at the centre of each piece. The west band (23 um wide) gets two pieces, the channel between the bank columns (12 um) one, and the strip east of the banks (30 um) two. A piece of at most 11.5 um reaches 5.75 um across and 11.5 um along the row, about 13 um at its corners. Where the rows leave a point of the cell area farther than 14.5 um from every site, at the ends of the columns, a group goes to the farthest point until none is left. The groups' cells land up to half a micron from their site, which keeps every point within the 15 um of ``SPARE_REACH_UM``. One more group sits at the centre of the registers of each control unit (``spare_drain``, ``spare_regs``, ``spare_engine``, ``spare_hazard``, ``spare_slot``). Each cell takes the free site nearest its group's site, one site clear of its neighbours, and the script then runs ``check_placement``.

In run 29 the rows gave 38 groups, the reach one more and the control units five, 44 groups of 14 cells: 616 cells and 78.9 um2, which adds 0.35 points to the grade's starting utilisation (54.15% with the spares, against 56%). A first trial with rows 20 um apart and pieces of 26 um gave 59 groups, because one piece across the 23 um west band left its corners 15.6 um away and the reach filled them one by one.

``scripts/check_floorplan.py --spares`` holds the stitched and the final database to the rules: every group holds the whole mix, no spare lies on a macro, halo or blockage, every point of the cell area lies within ``SPARE_REACH_UM`` of a group's centre, each control unit's group lies within half of that of the unit's registers, every spare input is on its own group's tie cell, every gate output is open, the gates are ``dont_touch`` and the flip-flops are not, and every spare flip-flop is clocked from ``clk_core`` and lies in a ``clk_core`` chain. ``make GRADE=hde_937 test-spares`` shows it failing on a copy with an input off its tie, a grid group taken out, a spare flop moved to ``pclk`` and an inverter in a halo (``tests/cases/spare_faults.py``).
