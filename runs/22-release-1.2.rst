Release 1.2 (run 22)
====================

Release 1.2 is release 1.1 with ECO 1 (``runs/21-eco1.rst``). Run 22 cloned commit 6a175ba into an empty folder
with an empty build folder and the locked limits beside it, ran ``make signoff``, and then
``signoff run signoff/hde.toml --release`` and ``signoff run signoff/hde_eco1.toml --release`` side by side on the
same build, each with its own ``--out``. The tool versions were those of run 21: signoff 1.6d and the OpenROAD,
Yosys and ABC installed on the machine.

make signoff
------------

``make signoff`` took 6,193 s and ended with exit 0. It built release 1.1 (detailed routing 1,168 s, the repair
stage 594 s), applied ECO 1 to its final database (edit 49 s, repair 41 s, incremental routing 473 s, the repair
after routing 49 s, final and GDS 67 s), wrote the views of both databases, ran both sign-off configurations side
by side (1,550 s for both) and then the own checks of both databases::

  SIGNOFF PASS hde: 30 passed; not applicable: frozen, antenna, levels, faults
  OPEN  equiv        5 of 6 items passed, 628 s
        error registers: 1 of 6871 registers' next states are undecided: u_dir.write_data[62]_reg [open: tool: ...]
  SIGNOFF OPEN hde_eco1 (not signed off): 31 passed; open: equiv; not applicable: antenna, levels
  summary: signoff exit 0 (hde), 0 (hde_eco1); own checks exit 0 (release), 0 (ECO)

Release 1.1's final DEF and final netlist equal those of run 20 byte for byte (``a87dce5e``, ``1e1c2aec``), and the
clock tree database too (``8_cts.odb`` ``9eaf8496``). From global routing on, the .odb files differ from run 20's
(``9_grt.odb`` ``0fe6254b`` against ``8143b4a8``, ``final.odb`` ``6ead7a17`` against ``39cc61bc``) and equal those of
the working folder's build that run 21 started from, so the ECO started from the same database as in run 21. The
cause of that difference in the .odb files was not found. In ``9_grt.odb`` the first differing byte is 584,878 of
39.3 MB, ahead of the block's nets and instances, and a dump through OpenDB of every net (id, name, guides, wire,
rule, type) and every instance (id, name, master, place, orientation, status) is equal for both files. The ECO's final database and DEF equal run 21's byte for
byte (``final.odb`` ``2ac8fadf``, ``final.def`` ``b2636f48``), and the ECO's stage lines, the frozen table's 135
removed cells and every sign-off figure of ``hde_eco1`` equal those of run 21, so the ECO figures of
``runs/21-eco1.rst`` stand for release 1.2.

Own checks on release 1.1's database: the floorplan and scan check (one clock in every chain), clock insertion 327.9
ps and skew 72.4 ps at SS, GDS layers, SLVT 1.8%, M7 3.3%, the abstract, the six models (0.5 to 0.6 ps pessimistic at
the worst port of each interface), scan shift through 16 chains, the four-state reset simulation,
``test-model-order`` and ``views-repeat`` all passed.

Own checks on the ECO database: scan shift through the 16 chains of 448 to 473 flops and the ``pclk`` chain of 85
(16 of 16 pass, pattern of 505 bits), the reset simulation (three scenarios pass), insertion 328.0 ps and skew 72.1
ps at SS and 210.8 and 60.2 ps at FF over 6,804 clock pins, the floorplan and scan check (35 passed, one clock in
every chain), GDS layers M1 to M7 only, SLVT 1.9% (699 of 36,850), M7 3.3%, the abstract (749 pins matched) and the
six models (0.5 to 0.6 ps pessimistic) all passed, and ``make eco1-equiv-rest`` proved the miter that sign-off left::

  eco1-equiv-rest: build/signoff/hde_eco1/equiv/abc.rest.aig: 1 unsatisfiable, 0 satisfiable, 0 undecided at 20000000 conflicts

ABC needed 464,642 conflicts for that output (``build/eco1/reports/equiv_rest.txt``), as it did on run 21's miter.
``runs/21-eco1.rst`` first gave 41,086 conflicts; that figure was not reproduced by ``make eco1-equiv-rest`` on
either run's miter, and the record is corrected.

Hold at FF in ``capture`` from the reset pins on the ECO database (OpenSTA with ``hde_capture.sdc`` at FF, through
``flow/read_final.tcl``): +44.7 ps from ``rst_core_n`` to ``u_core_reset_sync.stage1_reg/D`` and +14.5 ps from
``presetn`` to ``u_pclk_reset_sync.stage1_reg/D``, against +44.2 and +14.5 ps on release 1.1 (run 18).

Release runs
------------

``signoff run signoff/hde.toml --release`` (1,188 s)::

  SIGNOFF PASS hde: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/hde_eco1.toml --release`` (1,681 s), where an open item fails::

  ERROR equiv        5 of 6 items passed, 723 s
        error registers: 1 of 6871 registers' next states are undecided: u_dir.write_data[62]_reg [open: tool: ...]
  SIGNOFF FAIL hde_eco1 (not signed off): 31 passed; failed: equiv; not applicable: antenna, levels

Every other check of ``hde_eco1`` passed at the release bars, ``frozen``, ``goals``, ``faults``, ``rebuilt`` and
``record`` among them. Both runs gave the figures of ``make signoff``'s sign-off step, which equal those in
``runs/signoff.csv``, so nothing was recorded again. Release 1.1 is signed off again on this build; release 1.2 is
not, on the equivalence item alone.

Equivalence
-----------

The tool row was tried again in this session with signoff 1.6d, first on run 21's database by ``--only equiv``
(466 s) and then in both runs above; each time sign-off left ``u_dir.write_data[62]_reg`` undecided at 50,000
conflicts. Sign-off's ABC script ends with ``&sat -a -z -C 50000`` on the miter after SAT sweeping. On the leftover
miter of 1,397 AND nodes, ``&sat -C 50000`` is undecided with and without ``-a`` and ``-z``, ``&sat`` proves it at
464,642 conflicts, and ``iprove`` in 602,007 conflicts (13 s). The limit is sign-off's, and ``patience`` does not
raise it, so the item stays a ``tool:`` row, and release 1.2 is not signed off with ``--release`` on ``hde_eco1``.

Release 1.1 and release 1.2
---------------------------

.. list-table:: Sign-off figures of run 22 on both databases
   :header-rows: 1

   * - Figure
     - 1.1 (``hde``)
     - 1.2 (``hde_eco1``)
   * - Setup at SS, ``func`` / ``shift`` / ``capture``
     - +115.3 / +555.5 / +247.6 ps
     - +111.3 / +559.0 / +243.2 ps
   * - Hold at FF, every mode
     - +5.4 ps
     - +5.5 ps
   * - Placed cells / cell area
     - 36,441 / 5,706.2 um2
     - 36,850 / 5,767.3 um2
   * - Cells added / removed / moved or resized, nets rerouted
     -
     - 544 / 135 / 0, 1,279
   * - Registers / longest scan chain
     - 6,811 / 449
     - 6,871 / 473
   * - Clock skew (``clock_skew_ns``, SS) / clock-pin slew at TT / port skew
     - 66.6 / 55.3 / 26.9 ps
     - 66.3 / 55.3 / 27.1 ps
   * - IR drop VDD / VSS
     - 2.66% / 1.99%
     - 2.66% / 2.00%
   * - Power, workload at TT (estimate)
     - 57.05 mW
     - 57.19 mW
   * - Coverage, lines / branches
     - 99.7% / 98.4%
     - 99.8% / 98.5%
   * - Timed endpoints / excepted endpoints
     - 44,055 / 1,108
     - 44,415 / 1,164

Figures through an SRAM are estimates, since ``fakeram_256x64`` has a typical view only.

CI
--

``.ci/run`` with an empty ``HOME`` passed on a clean clone of commit 2fcb1c2, the record commit of this run, in
708 s.
