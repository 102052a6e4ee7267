ECO 1 on release 1.1 (run 21)
=============================

ECO 1 adds ``ECC_ERROR`` at 0x44 (the hde specification, section Registers, subsection ECC_ERROR) as a functional
change on the final database of release 1.1. The RTL, testbench and reference model change is ``eco/eco1.patch``,
which ``make eco1-source`` applies to a copy of ``rtl/``, ``tb/`` and ``model/`` in ``build/eco1/src``; the frozen
``flow/synth.tcl`` synthesizes that copy into ``build/eco1/synth.v``, the reference of equivalence. The edit is
``scripts/eco1_edit.py`` on OpenDB, followed by the stages ``eco1-repair``, ``eco1-route``, ``eco1-eco``,
``eco1-final`` and ``eco1-gds`` (``flow/eco1.mk``). Run 21 ran them in ``/work/main`` on that folder's build of
release 1.1, whose final DEF and netlist equal run 20's byte for byte (``runs/20-release-1.1.1.rst``), and then
``signoff run signoff/hde_eco1.toml`` and the own checks on the ECO database.

The change
----------

Synthesis of the patched copy gives 60 new flip-flops and no new clock gate: ``u_hazard.r3_index[0..10]``,
``u_hazard.r4_index[0..10]`` and ``read_index[0..10]`` carry the E3 index to R5 (bit 11 of all three merges with the
existing ``u_dir.read_half``, ``half_e4`` and ``half_e5``), ``u_regs.ecc_index[0..11]`` and
``u_regs.engine_uncorrectable`` sit beside the registered flags, and ``u_regs.error_index[0..11]``,
``error_source`` and ``error_valid`` hold the register. The read mux feeding ``u_apb.held_rdata[0..11,30,31]`` and
``u_apb.held_error`` changes, and ``eco/eco1_changed.txt`` lists those 15 registers with the reason for each.

The edit matches registers by name. The two unnamed release flops ``_47485_`` and ``_47486_`` are renumbered
``_47528_`` and ``_47529_`` by the new synthesis and are paired through the named registers that share their D
logic. For each new or listed register it copies the D logic of the new netlist back until it meets a database net
of the same structure (buffers ignored, pin swaps allowed), a register, a port or a macro pin. Every release cell is
locked and marked dont_touch first; new cells are placed at the mean of their pins and legalized with the release
cells locked.

Estimate, written by the edit before the repair and routing::

  estimate cells_added 541 (flops 60, gates 405, ties 0, one hold cell per new scan link 60, buffers on release nets 16)
  estimate nets_rerouted 974 (new cell outputs 481, release nets that feed the new logic 268, D nets of changed registers 15, clock leaves 30, scan links, scan enables and hold cells 180), before the dead logic that the changed registers leave

The goals of ``signoff/hde_eco1.toml`` bound the run from this estimate: ``cells_added`` at most 600, the estimate
with 10% for the repair stages' buffers, and ``nets_rerouted`` at most 1,500, the estimate with half again for the
release nets that the router rewires beside the changed ones (sign-off counts a net whose wire changed at all).

Stage lines
-----------

::

  eco1_edit: cells_added 540, cells_removed 135, cells_resized 0, cells_moved 0
  480 new cells legalised, mean displacement 3.40 um, largest 14.40 um
  clock leaves with new registers 33, worst SS slew on placement parasitics 51.9 ps
  stage eco1_repair: cells_added 4, cells_resized 0
  stage eco1_route: nets_routed 964, access_nets 0, drc 0, route_s 375
  stage eco1_eco: new_paths_setup_ss_ps 277.4 u_regs.error_index[9]_reg/D, new_paths_hold_ff_ps 6.5 u_hazard.r3_index[5]_reg/SI
  stage final: wns_ps 125.2, hold_ps 4.2, placed_cells 36850, cell_area_um2 5767.3
  eco1-gds: cells_added 544, cells_removed 135, cells_resized 0, cells_moved 0, release_cells_not_locked_and_untouched 0
            nets_new 544, nets_removed 135, release_nets_rerouted 602, nets_rerouted 1146, nets_without_wire 0

The new flip-flops hang on 33 ungated ``clk_core`` leaves, at most two on a leaf, and go into chains 9 to 13 next to
their neighbours (2, 11, 24, 21 and 2 flops), each new link with an HB4 hold cell; the ``pclk`` chain keeps its 85
flops. The chains are now 448 to 473 flops long, so a load takes 473 shift cycles against 449. The flow's figures
above are timed with the flow's constraints; sign-off's and ``make eco1-new-paths`` use the mode constraints.

Worst slack into and out of the new and rebuilt registers (``make eco1-new-paths``, extracted parasitics)::

  func    SS setup into 559.0 ps (access_addr[7]_reg to u_apb.held_rdata[1]_reg/D), out of 902.1 ps
  func    FF hold  into   6.5 ps (u_dir.data_select[5]_reg to u_hazard.r3_index[5]_reg/SI), out of 16.1 ps
  shift   SS setup into 559.0 ps, out of 902.1 ps; FF hold into 6.5 ps, out of 16.1 ps
  capture SS setup into 699.4 ps (presetn to u_regs.error_index[9]_reg/D), out of 9547.7 ps; FF hold into 6.5 ps, out of 16.1 ps

Sign-off
--------

``signoff run signoff/hde_eco1.toml`` (1,355 s)::

  PASS  frozen       6 of 6 items passed, 108 s
        note: placement: frozen.except allows 135 changes
  PASS  slack        54 of 54 items passed, 461 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       8 of 8 items passed, 209 s
  ERROR equiv        5 of 6 items passed
        error registers: 1 of 6871 registers' next states are undecided: u_dir.write_data[62]_reg
  SIGNOFF FAIL hde_eco1 (not signed off): 29 passed; failed: rebuilt, record; open: equiv; not applicable: antenna, levels

``rebuilt`` failed because that run found no ``build/hde/hde_power.toml``, which ``make signoff`` writes; with it,
``--only rebuilt`` passed 9 of 9 (the frozen table, the power sources, and the LEF and six models of the ECO
database committed in ``views/eco1/``). ``record`` failed for want of a row. A second run with ``--record`` (1,291 s), with the power sources written,
wrote the 16 figures of ``hde_eco1`` into ``runs/signoff.csv`` and gave::

  OPEN  equiv        5 of 6 items passed, 612 s
        error registers: 1 of 6871 registers' next states are undecided: u_dir.write_data[62]_reg [open: tool: ...]
  SIGNOFF OPEN hde_eco1 (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, record

and ``make eco1-equiv-rest`` on its miter::

  eco1-equiv-rest: build/signoff/hde_eco1/equiv/abc.rest.aig: 1 unsatisfiable, 0 satisfiable, 0 undecided at 20000000 conflicts

Sign-off's figures: ``cells_added`` 544, ``cells_removed`` 135, ``cells_resized`` 0, ``cells_moved`` 0,
``nets_rerouted`` 1,279, setup +111.3 ps at SS, hold +5.5 ps at FF, 36,850 placed cells, power 57.19 mW at TT (an
estimate, as the SRAM's is).

Equivalence
-----------

Sign-off's equivalence proves 6,870 of the 6,871 register next states of the ECO database against the resynthesized
RTL and leaves ``u_dir.write_data[62]_reg``, the parity bit of the split engine's write word, undecided at its limit
of 50,000 conflicts. That register is outside the change and keeps its release logic; synthesis of the patched
copy restructured the XOR trees of 1,869 register cones against the release netlist. ABC solves the miter that
sign-off leaves (``build/signoff/hde_eco1/equiv/abc.rest.aig``) as unsatisfiable with a higher limit, in 464,642
conflicts (``build/eco1/reports/equiv_rest.txt``; this record first said 41,086, which no run of the check
reproduced, see ``runs/22-release-1.2.rst``), and ``make eco1-equiv-rest`` does so as the stand-in check (``make test-eco1-equiv-rest`` fails it at 100
conflicts and on a satisfiable miter). Raising ``patience`` to 10 did not raise the limit. A trial that also took
the write word's seven check bits (``u_dir.write_data[56..62]``) from the new netlist added 915 cells and removed 278,
and left ``u_front.r1_partial[124]_reg`` undecided instead, which ABC again proved; that trial was dropped for the
smaller edit. The item stands in ``signoff/pending`` as a ``tool:`` row, so ECO 1 is not signed off.

Own checks on the ECO database
------------------------------

``make eco1-checks`` passed: scan shift through all 16 chains with ``build/eco1/scan_chains.json`` (PASS), the
four-state reset simulation (all three scenarios PASS), insertion delay 328.0 ps and skew 72.1 ps at SS, 210.8 and
60.2 ps at FF over 6,804 clock pins, ``check_floorplan`` all passed with one clock in every chain, GDS layers M1 to
M7 only, SLVT 1.9% (699 of 36,850), M7 straps 3.3%. ``make BUILD_DIR=build/eco1 abstract-check timing-model-check``
passed: the LEF is the release's byte for byte, and the six models of the ECO database lie 0.5 to 0.6 ps below flat
timing at every port and corner.

.. list-table:: Release 1.1 (run 20) and ECO 1 (run 21)
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.1 with ECO 1
   * - Setup at SS / hold at FF (sign-off)
     - +115.3 / +5.4 ps
     - +111.3 / +5.5 ps
   * - Placed cells / hold cells
     - 36,441 / 6,408
     - 36,850, of the 544 added 60 hold cells on the new scan links
   * - Cell area
     - 5,706.2 um2
     - 5,767.3 um2
   * - Flip-flops / longest chain
     - 6,811 / 449
     - 6,871 / 473
   * - Clock insertion / skew at SS
     - 327.9 / 72.4 ps
     - 328.0 / 72.1 ps
   * - Power, workload at TT
     - 57.05 mW
     - 57.19 mW
   * - Timed endpoints / excepted endpoints
     - 44,055 / 1,108
     - 44,415 / 1,164

Not run: ``make signoff`` from a clean checkout with ECO 1 (release 1.2), ``--release`` on ``hde_eco1``, gate
simulation of the ECO netlist outside sign-off's ``gatesim`` (which passed), and ``make eco-planted``. The fill of
the release is removed and placed again by the final stage, so 4,188 release fill cells are gone or changed, which
``frozen`` does not count. The pre-route repair holds every net with a pin on a release cell fixed, so hold on links
that end at release pins is left to the post-route repair. Figures through an SRAM are estimates.
