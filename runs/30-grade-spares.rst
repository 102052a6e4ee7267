Speed grade with spare groups: build and sign-off (run 30)
==========================================================

Run 30 built the grade again from its placed database with the spare groups of run 29 (``make GRADE=hde_937 views``
at commit 3198f92, four threads), and judged it with ``signoff run signoff/hde_937.toml`` and the grade's own checks
(``GRADE_OWN_CHECKS`` of ``flow/backend.mk`` with ``SIM_NETLIST=final``). Synthesis, floorplan, grid and placement
were kept from run 26, since their inputs had not changed.

Layout figures
--------------

::

  spares: groups 44 (lattice 38, reach fill 1, units 5), spare_cells 616, spare_area_um2 78.91
  stitch: chains 16, flops 6959, longest 459, shortest 85
  stage cts:   wns_ps 10.3, hold_ps -1.4, placed_cells 36475
  stage grt:   wns_ps 18.7, hold_ps 9.2,  placed_cells 38360
  route: 1133 s
  stage final: wns_ps 40.3, hold_ps 5.7,  placed_cells 38360, cell_area_um2 5919.1, slvt_pct 3.6

The spares are 616 of the 38,360 placed cells (1.61%) and 78.9 of 5,919.1 um2 of cell area (1.33%).

Sign-off
--------

``SIGNOFF PASS hde_937: 31 passed; not applicable: frozen, antenna, levels``. ``record`` passed, so the recorded
figures of ``runs/signoff.csv`` stand within their bars.

::

  PASS  slack  setup/func/SS: 0.046754 ns (at least 0), rsp_ready to req_ready_reg/D
  PASS  slack  hold/func/FF: 0.004894 ns (at least 0), scan_in[4] to u_response.read_pointer[0]_reg/SI
  PASS  ir     drop/VDD: 2.6084 % (at most 3), 18.3 mV at u_dir.g_bank[5].u_sram.u_ram (71.27, 65.616)
  PASS  clocks slew/func/TT: 34.931 ps (at most 60), u_dir.g_bank[3].data_in[31]_reg/CLK; 0 of 6959 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26, release 1.3
     - Run 30, with spares
   * - Setup slack, SS (sign-off, ``func``)
     - +55.1 ps
     - +46.8 ps
   * - Hold slack, FF (sign-off)
     - +5.6 ps
     - +4.9 ps
   * - Clock insertion and skew at SS (own clock report)
     - 333.8 and 72.8 ps
     - 336.0 and 71.2 ps
   * - Clock insertion and skew at FF
     - 215.7 and 58.1 ps
     - 212.3 and 52.2 ps
   * - IR drop, VDD
     - 2.60%
     - 2.61%
   * - Placed cells, cell area
     - 37,697, 5,833.5 um2
     - 38,360, 5,919.1 um2
   * - SLVT share
     - 3.6%
     - 3.6%
   * - Power (sign-off workload, estimate)
     - 67.2 mW
     - 67.5 mW

The 80 spare flops hang on the ungated tree and took a hold cell each on their scan links, as the other flops do.
The worst setup path is still the request port's ``rsp_ready`` to ``req_ready_reg``, 8.3 ps shorter of slack than in
run 26; nothing of it passes a spare.

Own checks
----------

Every own check passed: the clock report (336.0 ps and 71.2 ps at SS, 212.3 ps and 52.2 ps at FF, limits 350 and 80
ps), the GDS layers, the SLVT share (1,374 of 38,360, 3.6%), the floorplan checks on the placed database, the scan
check of the final database with ``--spares`` (44 groups, reach 14.25 um, every spare input tied, every spare flop in
a ``clk_core`` chain), the M7 share (3.3%), the abstract (749 signal pins equal to release 1.1's), the six timing
models within 0.5 ps of flat timing, scan shift through all 16 chains at their new lengths of 458 to 459 flops and
85, the four-state reset simulation, the model order test, the views written twice more, the drain and response
queue simulations with their failing faults, and ``test-spares``. The LEF abstract is unchanged and the six timing
models moved with the spares' loads, so ``views/hde_937/`` was written again (``make GRADE=hde_937 views-commit``).

The picture ``runs/hde_937_spares.png`` shows the cells of the final database with the 616 spare cells highlighted
(``make GRADE=hde_937 spare-picture``).

Not run here: ``--release`` on this build, which follows in the release run.
