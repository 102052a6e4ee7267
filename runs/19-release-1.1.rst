Release 1.1 (run 19)
====================

Run 19 built release 1.1 in a clean clone with an empty build folder and the locked limits beside it, so that
sign-off's ``lock`` check compared them. The clone was made at commit de15c52 and fast-forwarded to the release
commit 1b4d5cb while it routed; the two commits between change only documents and records (``README.md``,
``doc/``, ``runs/``, ``views/README.rst``), which no stage reads, and each stage hashes its inputs. ``make
signoff`` then ran to the end, and ``signoff run signoff/hde.toml --release`` ran on the same build. The
``--release`` run was started while the sign-off step of ``make signoff`` was in its last four checks (gatesim,
drc, mutants, rtl), so the two overlapped by about 12 minutes on the unchanged build.

The routed, repaired and final databases equal those of run 18 byte for byte (MD5 of ``10_route.odb``
``321139a6``, ``11_eco.odb`` ``11970a40``, ``final.odb`` ``39cc61bc``), and so do the six timing models
(``rebuilt``, 8 of 8).

``make signoff`` took 8,687 s on a machine shared with other runs, of which detailed routing 2,823 s, the repair
stage about 900 s and sign-off 2,037 s::

  SIGNOFF PASS hde: 30 passed; not applicable: frozen, antenna, levels, faults
  signoff: exit 0 after 2037 s
  summary: signoff exit 0, own checks exit   0

The own checks gave::

  insertion_ps 327.9 limit 350        (clk_core at SS from the clk_core port)
  skew_ps 72.4 limit 80
  insertion_ps 210.8 limit 350        (clk_core at FF from the clk_core port)
  skew_ps 60.3 limit 80
  check_gds_layers: pass on build/hde/final.gds, top cell hde
  slvt_share: 659 of 36441 placed cells are SLVT (1.8%, limit 35%)
  check_floorplan: all passed
  m7_share: 6 straps take 57 of 1725 M7 tracks (3.3%, limit 25%)
  check_abstract: pass on build/hde/views/hde.lef
  check_timing_model: pass (3 corners, 0 failures)
  scan_shift: PASS
  reset_xcheck: scenario both PASS, scenario core PASS, scenario apb PASS

The ``--release`` run took 1,931 s::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      8 of 8 items passed, 4 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 56 s
  PASS  structure    7 of 7 items passed, 59 s
  PASS  design       14 of 14 items passed, 84 s
  PASS  equiv        6 of 6 items passed, 157 s
  PASS  lvs          7 of 7 items passed, 216 s
  PASS  placement    4 of 4 items passed, 316 s
  PASS  electrical   19 of 19 items passed, 423 s
  PASS  parasitics   3 of 3 items passed, 423 s
  PASS  slack        54 of 54 items passed, 426 s
  PASS  corners      14 of 14 items passed, 426 s
  PASS  crossings    8 of 8 items passed, 594 s
  PASS  grid         7 of 7 items passed, 720 s
  PASS  macros       7 of 7 items passed, 899 s
  PASS  power        4 of 4 items passed, 1020 s
  PASS  routing      7 of 7 items passed, 1063 s
  PASS  coverage     3 of 3 items passed, 1138 s
  PASS  bench        16 of 16 items passed, 1147 s
  PASS  ir           2 of 2 items passed, 1212 s
  PASS  constrained  26 of 26 items passed, 1239 s
  PASS  exceptions   3 of 3 items passed, 1239 s
  PASS  clocks       24 of 24 items passed, 1239 s
  PASS  sdc          30 of 30 items passed, 1241 s
  PASS  gatesim      24 of 24 items passed, 1497 s
  PASS  drc          3 of 3 items passed, 1657 s
  PASS  mutants      2 of 2 items passed, 1733 s
  PASS  rtl          7 of 7 items passed, 1922 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS hde: 30 passed; not applicable: frozen, antenna, levels, faults

The ``slack`` check judged ``func``, ``shift`` and ``capture`` at SS, TT and FF, and hold at FF is met in each
(+5.4 ps). The figures lie within the record of run 18 (``runs/signoff.csv``), so the table of 1.0 against 1.1 and
the five worst setup and hold paths of ``capture`` in ``runs/18-capture-and-models.rst`` hold for run 19, whose
databases are the same.

.. list-table:: Release 1.0 (run 17) and release 1.1 (run 19)
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Setup at SS, ``func`` / ``shift`` / ``capture``
     - +111.5 / +554.2 ps / no mode
     - +115.3 / +555.5 / +247.6 ps
   * - Hold at FF, ``func`` / ``shift`` / ``capture``
     - +6.3 / +6.3 ps / no mode
     - +5.4 / +5.4 / +5.4 ps
   * - Placed cells / hold cells
     - 36,439 / 6,407
     - 36,441 / 6,408, one of them for a reset pin
   * - Power, workload at TT
     - 57.1 mW
     - 57.1 mW
   * - Timing models against flat timing with the derate
     - three nominal models, the slow one optimistic by up to 35 ps on input setup and 34 ps on hold, the others not compared
     - six fitted models, every port and transition 0.50 to 0.85 ps pessimistic at SS, TT and FF
   * - Sign-off checks passed
     - 29 (``lock`` not applicable in the clone)
     - 30

Run on run 18's build of the same databases and not repeated here: ``make backend-tests scan-checks``, every
test failing as it must. CI (``.ci/run`` on a clean clone of 1b4d5cb with an empty ``HOME``) passed in 822 s.
Not run for 1.1: ``make eco-planted``. Figures that pass through an SRAM rest on the typical-only
``fakeram_256x64`` view and are estimates.
