Release 1.0 (run 17)
====================

Run 17 built commit b577562 from a clean clone with an empty ``HOME`` and a new build folder, ran ``make signoff``
once, and then ``signoff run signoff/hde.toml --release`` on the same build. The clone had no copy of the locked
limits beside it, so sign-off's ``lock`` check was not applicable there. In the working checkout the same configuration
compares the locked limits and passes (``signoff lock``, and the ``--release`` run on the build of run 16,
30 checks passed).

The routed, repaired and final databases equal those of run 16 byte for byte (MD5 of ``10_route.odb``
``adff2677``, ``11_eco.odb`` ``ffa67dd0``, ``final.odb`` ``4fa41a6b``). Sign-off's figures equal those of run 16
in all 94 but the RTL simulation time. The repair stage found nothing to repair and kept the routed database.

``make signoff`` took 3,430 s: detailed routing 1,240 s, sign-off 1,063 s and the own checks the rest::

  SIGNOFF PASS hde: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  signoff: exit 0 after 1063 s
  summary: signoff exit 0, own checks exit   0

The own checks gave::

  insertion_ps 328.3 limit 350        (clk_core at SS from the clk_core port)
  skew_ps 72.5 limit 80
  insertion_ps 210.9 limit 350        (clk_core at FF from the clk_core port)
  skew_ps 60.3 limit 80
  check_gds_layers: pass on build/hde/final.gds, top cell hde
  slvt_share: 659 of 36439 placed cells are SLVT (1.8%, limit 35%)
  check_floorplan: all passed
  m7_share: 6 straps take 57 of 1725 M7 tracks (3.3%, limit 25%)
  check_abstract: pass on build/hde/views/hde.lef
  check_timing_model: pass
  scan_shift: PASS
  reset_xcheck: scenario both PASS, scenario core PASS, scenario apb PASS

The ``--release`` run took 907 s (its ``lock`` line, not applicable in the clone, is left out here)::

  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      5 of 5 items passed, 1 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 28 s
  PASS  structure    7 of 7 items passed, 31 s
  PASS  design       14 of 14 items passed, 50 s
  PASS  placement    4 of 4 items passed, 74 s
  PASS  grid         7 of 7 items passed, 88 s
  PASS  lvs          7 of 7 items passed, 102 s
  PASS  crossings    5 of 5 items passed, 178 s
  PASS  macros       7 of 7 items passed, 196 s
  PASS  equiv        6 of 6 items passed, 255 s
  PASS  parasitics   3 of 3 items passed, 279 s
  PASS  electrical   13 of 13 items passed, 279 s
  PASS  slack        36 of 36 items passed, 279 s
  PASS  corners      11 of 11 items passed, 279 s
  PASS  power        4 of 4 items passed, 289 s
  PASS  routing      7 of 7 items passed, 302 s
  PASS  ir           2 of 2 items passed, 377 s
  PASS  clocks       16 of 16 items passed, 569 s
  PASS  constrained  19 of 19 items passed, 569 s
  PASS  exceptions   3 of 3 items passed, 569 s
  PASS  sdc          21 of 21 items passed, 570 s
  PASS  coverage     3 of 3 items passed, 612 s
  PASS  bench        16 of 16 items passed, 643 s
  PASS  gatesim      24 of 24 items passed, 708 s
  PASS  drc          3 of 3 items passed, 761 s
  PASS  mutants      2 of 2 items passed, 817 s
  PASS  rtl          7 of 7 items passed, 903 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS hde: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The committed views equal the ones rebuilt (``rebuilt``, 5 of 5), and the figures lie within the record of
run 16 (``runs/signoff.csv``). Not run in this record: ``make backend-tests`` (run on the build of run 16, every
test failing as it must, ``make eco-planted`` passing) and CI (``.ci/run`` on a clean clone of b577562 passed
in 362 s). Figures that pass through an SRAM rest on the typical-only ``fakeram_256x64`` view and are estimates.
