hde design review
=================

The plan of hde was reviewed before design work. The review worked concrete cases through the plan and reported the faults that it could show. A second review of the revised plan added three cases on the replay queue and the marks, and modelling added one more. Each finding below gives the failing case, the fix now in the specification, and what covers it. A cover marked open does not exist yet or has not passed. The bench runs are those of the self-checking testbench, and the model properties are those of the two Murphi models described under Model checking.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 3 27 7 27 28 8

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
     - Status
   * - 1
     - A split at low local depth (G 12, d 2) rewrites 512 words in two banks. If every matching lookup waits in the replay queue for the whole split, the queue fills after about a hundred lookups and the front stalls until the end, so lookups keep about 39 % of the cycles.
     - serious
     - The split writes in windows of at most ``2^WINDOW_LOG2`` words, each opened with an empty replay queue. Only lookups in the open window are diverted, and matching lookups in later windows are marked and read the old entry.
     - lowdepth (``split_lookup_rate_pct``); pipeline property on lost cycles; reference model schedule, 99.3 % to 99.7 % at G 11 and 12, d 0 to 3, random keys
     - model passes, bench passes
   * - 2
     - During a doubling the engine reads one bank while a lookup reads another, and both results need the one 8:1 mux and read register in the same cycle.
     - serious
     - Every engine read takes the E3 slot and uses the lookup read path and decoder.
     - lowdepth with doublings under full traffic, checked against the reference model; protocol model (doubling under lookups)
     - model passes, bench passes
   * - 3
     - A matching lookup reaches E3 with the replay queue full while the registered ``req_ready`` has already taken the next request, so a request is lost.
     - serious
     - No stall for replay space exists. A window diverts at most ``2^m + 1`` lookups, which is at most half the queue plus one, and an RTL assertion checks that no diversion meets a full queue. This replaces the plan's rule of three free entries (case 14).
     - pipeline property "diversion into a full replay queue"; popular
     - model passes, bench passes
   * - 4
     - Sixteen reissues ahead of a lookup without hazard delay its response to 23 cycles.
     - serious
     - Reissues, engine reads and engine writes share one reservation rule that stalls the front at most one cycle in four, so a lookup loses at most one cycle.
     - pipeline properties on latency and lost cycles; ``lookup_latency_cycles`` in workload and opening
     - model passes, bench passes
   * - 5
     - At G 11 and d 4, eight lookups parked in the replay queue hold credits of a nine-entry response queue and the acceptance rate falls to 66 %.
     - serious
     - A diverted lookup returns its credit, and its reissue takes one again.
     - pipeline invariant on credit conservation; backpressure; lowdepth
     - model passes, bench passes
   * - 6
     - The initialization sweep starts at reset release with the reset values of depth and pointer base, and the drain writes the first record to ring base 0.
     - serious
     - The sweep starts on the start bit and the drain on its enable bit. Both lookup and split ports stay not ready until the sweep has ended.
     - workload (configuration, start and sweep check); reset_core
     - bench passes
   * - 7
     - After an odd number of APB accesses a core reset alone clears the core's flags, the held request flag replays the last access on fresh registers, and a reset of the APB side alone makes a phantom access.
     - serious
     - Both ends of the crossing are reset by either reset, each synchronized into its own clock, and an access during either reset completes with an error.
     - reset_core, reset_apb, reset_both (resets in each cycle of a transfer between clocks); apb
     - bench passes
   * - 8
     - An error response arrives while a later burst has sent two of four beats. The drain stops with the write channel stalled, the log fills and splits stop for good.
     - serious
     - Every issued burst finishes its beats and responses, only OKAY frees log space, the first failed record is reported, and a restart bit resumes. The NoC port is reset with ``rst_core_n``.
     - drain (error responses and back-pressure on every channel); reset_core
     - bench passes
   * - 9
     - A double-bit error in the checked entry or a doubling source spreads a corrupt pointer with fresh check bits, or makes the split stale for ever.
     - serious
     - An uncorrectable word on any engine read ends the command before its first write with the uncorrectable status. Errors are planted through the injection registers.
     - ecc; protocol model (uncorrectable check and doubling reads)
     - model passes, bench passes
   * - 10
     - A configuration register whose clock gate opens only on an APB write keeps a random value after reset.
     - serious
     - The synchronized reset forces every clock gate open.
     - four-state reset simulation; gate-level reset runs from random start states
     - passes: four-state simulation on the synthesized and final netlists, and every bench run on both netlists from three random starts and all ones (sign-off gatesim, run 8)
   * - 11
     - Some 50 to 70 gated groups on a hand-built clock trunk can exceed the 80 ps skew limit.
     - serious
     - The clock tree tool builds the tree from the west-edge root, and a gated branch that breaks skew is balanced with buffers after the tree.
     - skew and insertion-delay measurement at every clock tree run
     - passes: 328.3 ps insertion from the ``clk_core`` port and 72.5 ps skew at SS, 210.9 and 60.3 ps at FF, on the extracted final database (run 16); the 248.9 ps of runs 12 and 13 was timed without the wires, which give 375.4 ps, and the gated trees were rebuilt
   * - 12
     - A window opens at an edge at which a lookup compared just before enters R3. It is neither diverted nor marked, reads the old entry and completes after the acknowledge under response back-pressure.
     - minor
     - The window opens one cycle before its first write can be granted, and the first marking covers the lookup entering R3 at the opening edge.
     - pipeline property "a lookup completes after the acknowledge with the pre-split pointer"; opening
     - model passes, bench passes
   * - 13
     - The response bits and bank addresses cross the west bank column on M6 alone, which also carries power straps.
     - minor
     - The grid leaves M6 tracks over the west column.
     - global route congestion of the first placed run
     - passes (run 3: no overflow, 18 % usage)
   * - 14
     - Three free replay entries do not cover the lookups already in R0 to R2: with a host repeating one key, or a window opening with the queue nearly full, the queue overflows.
     - serious
     - A window opens only with an empty queue and holds at most ``2^WINDOW_LOG2`` words, so it diverts at most ``2^m + 1`` lookups. ``req_ready`` has no replay term, and an RTL assertion checks that no diversion meets a full queue.
     - pipeline property "diversion into a full replay queue"; popular
     - model passes, bench passes
   * - 15
     - Lookups past E3 that belong to a later window are not marked. At G 12, d 4, p 0, with windows of 64 words told apart by index bit 10, a lookup of index 1040 waiting in the response queue with ``rsp_ready`` low returns the old pointer after the acknowledge.
     - serious
     - A lookup is marked when the low ``d`` bits of its hash equal ``p``, at the first opening and at E3 until the last window closes, whatever its window.
     - pipeline property "a lookup completes after the acknowledge with the pre-split pointer"; opening; backpressure
     - model passes, bench passes
   * - 16
     - One popular key cuts the lookup rate during a split to about 22 % (G 12, d 5, one window of 64 words).
     - serious
     - Windows are capped and open only with an empty queue. Diverted lookups leave their bank free, so the window's writes are made before the queue fills. The reference model's schedule gives 76.6 % over the 282 cycles of the split (key in the fifth of eight windows, replay queue peak 9).
     - popular (``split_lookup_rate_pct``); reference model schedule
     - bench passes (86 % in popular)
   * - 17
     - The response register loaded at E7 can first transfer at E8, so a lookup takes 8 cycles without a stall and 9 with the permitted one.
     - serious
     - The SEC-DED correction loads the response register at E6.
     - pipeline property "lookup latency above 8 cycles"; ``lookup_latency_cycles`` in workload and opening
     - model passes, bench passes

Review of ECO 1
---------------

The plan of ECO 1, which adds ``ECC_ERROR`` at 0x44 as a functional change on the routed database of release 1.1, had a review of its own by a reviewer who had no part in it. The five findings and their fixes are below. The bench runs named are those of the patched testbench, in which the ECO's tests run within the runs ``ecc`` (``+test=ecc,ecc_error,ecc_error_engine``) and ``reset_core`` (``+test=reset_core,ecc_error_reset``), and the faults are the ``[[fault]]`` entries of ``signoff/hde_eco1.toml``, each a mutant of the new logic that the bench must fail.

.. list-table::
   :header-rows: 1
   :widths: 3 27 7 27 28 8

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
     - Status
   * - E1
     - At one lookup a cycle, lookup A (index 0x025, uncorrectable) enters the response queue at edge n and clean lookup B (0x1A3) at n+1. ``ECC_COUNT`` counts A from a registered flag at n+1, when the pipeline holds B's index, so a register that captures the pipeline's index records 0x1A3.
     - serious
     - The E3 index travels with the read through R3, R4 and R5 and is registered beside the flags, and ``ECC_ERROR`` captures from those registers.
     - ``ecc`` (an uncorrectable lookup among clean ones at full rate, and a doubling that raises ``G`` between E3 and the capture); faults ``eco1_index_late`` and ``eco1_index_current_g``
     - bench passes, faults fail as they must
   * - E2
     - Each new flip-flop splits a scan link that needs a hold buffer at FF, and a repair that legalizes after the ECO can move release 1.1 cells, which breaks the frozen placement and leaves their wires off their pins.
     - serious
     - Every release 1.1 cell is locked and marked dont_touch before the new cells are placed and through every repair. Hold and slew repair of the new paths runs before routing, and the new and changed nets are routed together incrementally.
     - ``frozen`` in ``hde_eco1`` with the goal ``cells_moved`` 0, and ``routing`` with no open
     - passes (run 21)
   * - E3
     - The register block stands near the APB crossing, whose ``pclk`` flip-flops form the last chain. A ``clk_core`` flip-flop inserted there misses hold in shift by the difference of the two trees, or is excepted as a crossing and fails only on the tester.
     - serious
     - New flip-flops go only into the 15 ``clk_core`` chains.
     - ``make final-scan-chains`` on the ECO database (one clock per chain; ``make test-scan-chains`` fails on a chain with two clocks), and the scan shift simulation through every chain at its new length
     - passes (run 21)
   * - E4
     - At ``G`` 9 a split at d 9 starts a doubling and the copy read of word 0x1F3 is uncorrectable. The doubling ends early, the split is acknowledged uncorrectable and ``G`` stays, and no lookup-only register names the word.
     - serious
     - Engine reads are recorded too, with the source in bit 30. ``ECC_COUNT`` is unchanged.
     - ``ecc`` (uncorrectable words under a check read and under a doubling copy read); fault ``eco1_engine_ignored`` and ``eco1_source_stuck0``
     - bench passes, faults fail as they must
   * - E5
     - The leaf nearest the new flip-flops can be a gated branch of the configuration registers, which opens only on configuration writes, so a failing read in another cycle would not be captured.
     - minor
     - The new flip-flops hang on ungated ``clk_core`` leaves, at most two on a leaf, and no leaf passes the flow's clock-pin slew limit.
     - ``equiv`` in ``hde_eco1`` against the resynthesized RTL, and the clock-pin slew in ``electrical``
     - clock-pin slew passes; equiv open (run 21)

Review of the 937.5 MHz speed grade
-----------------------------------

The plan of the speed grade ``hde_937``, which runs ``clk_core`` at 1.0667 ns in release 1.1's footprint with the function of release 1.2, had a review of its own by a reviewer who had no part in it. The five findings and their fixes are below. The runs named are the grade's own (``runs/23-grade-trial.rst`` to ``runs/25-grade-signoff.rst``), judged by ``signoff/hde_937.toml``.

.. list-table::
   :header-rows: 1
   :widths: 3 27 7 27 28 8

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
     - Status
   * - G1
     - The five worst setup paths of release 1.1 start at ``axi_bresp[0]`` and end in the drain through a 75.3 ps hold buffer. At 1.0667 ns an AXI input has 376.7 ps inside the block and that path uses 448.5 ps, about 12 ps short even with every cell SLVT.
     - serious
     - The grade's patch registers the B channel at the port and takes the error stop off the port, so the drain sees each response one cycle after its handshake (specification, section Speed grade 937.5 MHz).
     - placed timing by class (run 23: AXI inputs +186.0 ps, ending at the response register) and sign-off ``slack`` of the grade
     - passes (runs 23, 25 and 26)
   * - G2
     - The APB crossing bounds and the reset-pin bound are written as 1,250 ps, one ``clk_core`` period of release 1.1, so a held-data path of 1,150 ps passes and arrives 83 ps after the edge that reads it at 937.5 MHz.
     - serious
     - ``constraints/hde_937_*.sdc`` set ``core_period`` to 1066.7 ps, and release 1.1's files derive every one-period bound from it.
     - the exception table's grade column, sign-off ``sdc`` (every ``set_max_delay`` at 1.0667 ns) and ``slack`` in ``func`` and ``shift``
     - passes (runs 24 to 26)
   * - G3
     - At 3.52 mW on each SRAM the VDD drop grows to about 21.8 mV against 21.0 mV, at the log SRAM, whose nearest VDD strap on M7 is 14 um west with none to the east.
     - serious
     - A regional VDD grid of M6 and M5 straps over and east of the log SRAM, below the AXI pins, checked before routing by ``make GRADE=hde_937 ir-static``.
     - sign-off ``ir`` of the grade (run 24 without the region: 3.11% at the log SRAM)
     - passes (runs 25 and 26: 2.60% on VDD)
   * - G4
     - A 10% closer M5 and M6 pitch over the core puts 18 of 163 M5 pins and 64 of 292 M6 pins under a strap.
     - serious
     - The regional straps are placed from the kept pin list, each more than one pitch from every pin track of its layer, only within the region.
     - ``check_floorplan.py`` with ``--reference-lef views/hde.lef`` and the M6 and M7 pin clearance, and ``make test-grade-floorplan``
     - passes (runs 25 and 26)
   * - G5
     - CI holds the starting utilisation within 1.5 points of 53%, which leaves 171 um2 of growth on the kept die.
     - minor
     - The grade holds the die and a starting utilisation of at most 56% (``START_UTILISATION_MAX_PCT``), and synthesis uses SLVT in place of upsizing.
     - the grade's floorplan check (53.8% by the script's measure)
     - passes (runs 23, 25 and 26)
   * - G6
     - The 83 flops behind each replay entry's clock gate are placed over 160 to 236 um of width plus height, and one BUFx24 below the gate drives all its leaves, so the far leaf switches 101 ps after that buffer and the grade's tree reaches 354.4 ps of insertion and 86.5 ps of skew at SS.
     - serious
     - Each clock gate whose flops span more than 120 um is copied for each part of at most that span, before the tree is built (``CTS_GATE_SPAN_UM``, hde floorplan, section Clock tree). From release 1.6 the release's tree copies its gates too.
     - the own clock report on the routed grade and sign-off ``equiv`` on the copies
     - passes (run 26: 333.8 ps and 72.8 ps at SS; run 34: 328.0 ps and 63.8 ps); run 33 missed insertion by 1.9 ps, on a delay buffer for early sinks (release 1.6 in the releases document)

Review of release 1.4
---------------------

The plan of release 1.4, which adds spare groups to the grade's base and makes ECO 2 (``STATUS[5]``, drain idle) on it as a metal-only change, had a review of its own by a reviewer who had no part in it. The five findings and their fixes are below. The runs named are ``runs/29-spare-placement.rst`` to ``runs/31-eco2.rst``, judged by ``signoff/hde_937.toml`` and ``signoff/hde_937_eco2.toml``.

.. list-table::
   :header-rows: 1
   :widths: 3 27 7 27 28 8

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
     - Status
   * - S1
     - ASAP7 pins are on M1 and every new pin connection lands through a V1 via with an M1 enclosure, which sign-off files under M1 too, so holding M1 in ``[frozen]`` fails on the first spare output that the ECO connects.
     - serious
     - The ``[frozen]`` table holds M6, V6 and M7 only, and a V5 via counts under M6, so no route climbs above M5 unseen. M1 is judged by a layer-by-layer comparison of merged GDS shapes (``make eco2-masks``), and V1 is listed among the changed masks.
     - sign-off ``frozen`` of ``hde_937_eco2`` and the mask list of the integration notes
     - ``frozen`` passes (run 31); M1 open: the comparison finds 0.0116 um2 of VIA12 pads past the ends of 63 pins
   * - S2
     - A resynthesis of the whole patched source restructures the XOR trees of unchanged logic, which left ECO 1's ``u_dir.write_data[62]_reg`` undecided at 50,000 conflicts, and a metal-only change keeps every SEC-DED and H3 tree of the grade.
     - serious
     - The reference is the base's synthesized netlist with only the changed registers' fan-in cones taken from the patched synthesis, cut at ports and register, macro and clock-gate outputs (``scripts/splice_reference.py``); ``rtl`` compares the ECO database with the patched RTL. ECO 1's reference is rebuilt the same way.
     - sign-off ``equiv`` and ``rtl`` of ``hde_eco1`` and ``hde_937_eco2``; ``make test-eco1-reference`` and ``test-eco2-reference`` with one cone left out
     - passes (``hde_eco1``: 6,871 of 6,871 registers; ``hde_937_eco2``: run 31)
   * - S3
     - Lowering the top layer on a routed database stops at old guides (DRT-0155), and the incremental router moves neighbours and clock trunks whatever their wire type, which the ``clock_tree`` keep does not see.
     - minor
     - The changed nets are routed in a scratch session read from the grade's DEF with every other net special (``flow/eco2_route.tcl``), and their wiring is spliced into the ECO's DEF (``scripts/def_splice.py``); ``nets_rerouted`` is held to the 48 nets that the edit lists.
     - sign-off ``goals`` and ``frozen``; the DEF comparison of ``make eco2-masks`` (every other net, the supplies and M6, V6 and M7 identical)
     - passes (run 31)
   * - S4
     - The idle term is formed beside the drain and joins bit 5 of the held read data near the crossing, and a ``NOR2xp33`` reaches 386 ps of output transition at 11.5 fF at SS over about 50 um, against 320 ps.
     - minor
     - A new net whose estimated load exceeds what its spare can drive within the slew limit at SS, less the flow's 20% margin, is driven through a spare ``BUFx2``, checked on placement estimates before routing (``scripts/eco2_edit.py``). The spares are x1 gates, and the longest new net (72.6 um from a ``NOR2x1``) was estimated at 236 ps, so no buffer was needed; the 386 ps of the finding was not reproduced on the grade.
     - sign-off ``electrical`` of ``hde_937_eco2``
     - passes (run 31)
   * - S5
     - The bench compares register reads, and an APB read reaches the core at an edge that the synchronizer decides, so a fault that sets the bit at the B handshake instead of one edge later survives.
     - minor
     - The grade's drain simulation compares the drain's idle output with its model at every edge when ``DRAIN_IDLE`` is defined (``make eco2-window-sim``), with held and back-to-back responses and the burst after an error; the faults of the bit's edges name it.
     - sign-off ``faults`` of ``hde_937_eco2`` and ``make test-eco2-window``
     - passes (run 31)

Model checking
--------------

The split protocol and the lookup pipeline are checked with two Murphi models in ``model/``, run by ``make -C model model`` with rumur on four threads. The reference model ``model/hde_model.py`` gives the expected results for the testbench, and its self-test (``python3 model/hde_model.py --selftest``) checks that the directory stays a valid extendible hash after every split, that doubling changes no lookup, that the windows cover the affected words exactly once with the stated compare value and mask, and that no burst crosses the end of the ring or a 4 KB boundary. Its hash equals the package's ``h3_rows`` on all 64 vectors of ``tests/cases/hash_vectors.txt`` (Verilator).

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
     - Result
   * - ``split_protocol.m``
     - 4 entries, G 1 to 2, two lookups, two windows, replay queue of 2, commands of every status
     - 114,746
     - 1 s
     - no error
   * - ``lookup_pipeline.m``
     - 4 words at G 2 in 2 banks (both bank mappings), split of d 1 with two windows of one word, replay queue of 2, 4 credits
     - 2,059,340
     - 150 s
     - no error

The protocol model sends every message on its own channel and delivers them in any order. A second message of a kind in flight, or a message that the receiver's state does not expect, is an error. It checks that only one split is in progress, that no lookup returns a pointer that is neither the acknowledged one nor the one of the split in progress, that the records are written in sequence and before the acknowledge, and, as liveness, that every split is acknowledged and every lookup answered. The pipeline model takes one rule firing per ``clk_core`` edge, with random ``req_valid``, key, ``rsp_ready``, ``split_valid``, ``split_ack_ready`` and check result. It checks the data property at every response transfer, no diversion into a full queue, no response queue overflow, credit conservation, at most one cycle in four lost for a reason other than credits, a latency of at most 8 cycles for an undiverted lookup while ``rsp_ready`` has stayed high, and the same liveness.

Each rule of the specification that the models rely on was broken in a copy of the model to confirm that a property fails. These counterexamples are the bench scenarios listed here.

.. list-table::
   :header-rows: 1

   * - Rule broken
     - Property that fails
     - Bench scenario
   * - no marking at the first opening
     - pre-split pointer after the acknowledge
     - opening: lookup of an affected entry accepted one cycle before the command, ``rsp_ready`` low until after the acknowledge rises
   * - no marking at E3
     - pre-split pointer after the acknowledge
     - opening: G 12, d 4, p 0, lookups of index 1040 at the opening edge, held in the response queue
   * - window opened with a non-empty queue
     - diversion into a full replay queue
     - popular: keys of two windows back to back
   * - replay queue one entry smaller
     - diversion into a full replay queue
     - popular: diversions at the opening edge and at every write grant, queue peak ``2^m + 1``
   * - response register at E7
     - latency above 8
     - workload and opening: lookup with a split command two cycles behind it
   * - ``G`` raised before the last copy is written
     - lookup reads a word that holds no entry
     - lowdepth: doubling from G 10 under full traffic
   * - acknowledge without waiting for marks
     - marks outside a split
     - backpressure: affected lookup held by ``rsp_ready`` low across the acknowledge
   * - split write sent with the window opening
     - unexpected message
     - opening: window opening at every offset of a lookup

The models decide points that the specification leaves open, and the RTL must match them. The pipeline model opens a window one edge earlier than the specification, so the lookup that enters R3 at the opening edge is compared against the window and the first write waits one edge more. In the specification and the RTL that lookup is marked instead, and the first write can be granted in the first cycle of the window. Both orders keep the data property, and the model's order reaches the larger bound of ``2^m + 1`` diversions. A reissue is granted only when a credit is free after the request accepted at the same edge, and takes the credit at the grant. An engine write that waits for a reservation keeps its request, and is still granted in any earlier cycle in which its bank is free. A window can open in the cycle in which the last reissue passes E3, and that reissue is compared against the new window. The protocol model raises ``G`` after the doubling record is written.

The models leave out the hash (a lookup names its word), word halves and ``G`` 12, windows of more than one word, more than two windows, ECC correction (an engine read is either good or uncorrectable, once per run), the log room and the drain, APB, initialization and both resets. The pipeline model also leaves out doubling and the order of responses, which its first-in first-out stages keep by construction. It runs with 4 credits, not 16, and so counts a cycle without a free credit as not lost. With ``rsp_ready`` high a credit is held at most 8 cycles and ``req_ready`` is decided one cycle ahead, so at most nine credits are in use and the 16 credits never run short.
