Release 1.1.1 (run 20)
======================

Release 1.1 was built once more from a clean clone of commit 1b4d5cb, on another machine of the same kind, with
the locked limits beside it. Every stage rebuilt the same databases byte for byte and every own check passed, but
sign-off failed on the committed timing models::

  FAIL  rebuilt      6 of 8 items passed, 1 s
        fail views/hde_slow_late.lib: 48 entries differ from build/hde/views/hde_slow_late.lib: hde/presetn/timing/related_pin (clk_core against pclk), hde/presetn/timing/rise_constraint/values (186.63515 against 1.67594), ...
        fail views/hde_slow_early.lib: 48 entries differ ...
  SIGNOFF FAIL hde (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

Cause
-----

The two files held the same timing groups with the same values in another order. ``write_timing_model`` keeps the
setup and hold margins of each input in a map keyed by the address of the clock edge in memory (OpenSTA, the
timing model writer's ``ClockEdgeDelays`` map), and writes the groups of a pin in the order of that map. Four inputs
are checked against both clocks, ``presetn``, ``rst_core_n``, ``scan_en`` and ``test_mode``, and their groups related
to ``clk_core`` and to ``pclk`` come out in the order in which the two clock edges happened to be allocated.
``scripts/fit_timing_model.py`` copied the nominal model line by line, so the committed models of release 1.1
matched a rebuild only where the writer's order matched.

On this machine the order repeated: the views of run 20's build were written three times, each corner in a process
of its own (the build itself and ``make views-repeat``), and each nominal model came out equal to the first. The
release 1.1 fitter (commit 69745d0) run on this build's slow nominal model gave release 1.1's ``hde_slow_late.lib``
exactly, and on the same model with every pin's groups reversed gave a file differing from it in 2,376 lines.

The other generated files that sign-off holds to the build are written in an order of their own making.
``views/hde.lef`` comes from ``write_abstract_lef`` in the database's order of pins and shapes, and was equal in
every run here and on the other machine. ``signoff/hde_power.toml`` is written from ``build/hde/feed_points.txt``,
which ``scripts/feed_points.py`` sorts by net and position.

Fix
---

``scripts/fit_timing_model.py`` reads the nominal model as a tree of groups and writes the timing groups of every
pin sorted by related pin, timing type and timing sense, with the whole group's text as the last key. The header
comment of each model says so. The values are those of the fit as before. The six models were written again from
this build and committed (commit ad70d16). Against release 1.1 they differ in the header comment and in the order
of groups only: the clock tree path groups of ``clk_core`` and ``pclk``, and the groups of the four inputs above.

``make test-model-order`` fits models from each corner's nominal model with the timing groups of every pin
reversed (``tests/cases/reversed_timing_groups.py``, 390 pins reordered) and requires the six committed models byte
for byte, then fits again with a copy of the fitter from which the sort is removed
(``tests/cases/unordered_fitter.py``) and requires each model to differ. Run on the committed models of release 1.1
it fails at the first model. ``make views-repeat`` writes the views twice more from the final database, each corner
in a process of its own, fits them, and holds the models and the LEF equal to the build's. Both are among the own
checks of ``make signoff``.

Result
------

Run 20 cloned commit ad70d16 into an empty folder with an empty build folder and the locked limits beside it.
``make signoff`` took 4,278 s, of which detailed routing 1,175 s, the repair stage 617 s and sign-off 1,077 s.
The routed, repaired and final databases equal those of runs 18 and 19 byte for byte (``10_route.odb``
``321139a6``, ``11_eco.odb`` ``11970a40``, ``final.odb`` ``39cc61bc``)::

  PASS  rebuilt      8 of 8 items passed, 2 s
  SIGNOFF PASS hde: 30 passed; not applicable: frozen, antenna, levels, faults
  signoff: exit 0 after 1077 s
  test-model-order: the models follow no order of the nominal model, and fail without the sort
  views-repeat: models and LEF of two more runs equal to the build's
  summary: signoff exit 0, own checks exit   0

``signoff run signoff/hde.toml --release`` on the same build took 961 s::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      8 of 8 items passed, 2 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS hde: 30 passed; not applicable: frozen, antenna, levels, faults

It was started after ``make signoff`` had ended.

Every sign-off figure equals run 19's (``record``, 18 of 18), and so do the own checks' figures: insertion delay
327.9 ps at SS and 210.8 ps at FF, skew 72.4 and 60.3 ps, SLVT 1.8%, M7 straps 3.3%, the timing models 0.50 to
0.85 ps pessimistic, and the scan shift and four-state reset simulations passing. The scan chain check now follows
each chain and finds one clock in each (``make test-scan-chains`` fails on a copy with a ``pclk`` flop clocked from
the ``clk_core`` tree).

A second build of the same commits in the working folder (``/work/main``), run on the same machine, gave routed,
repaired and final databases whose MD5 differ from these (``final.odb`` ``6ead7a17``), while their final DEF and
netlist equal run 20's byte for byte, every stage report and log line but the paths agrees, and the six fitted
models are the same files. The databases therefore differ in bytes that the DEF does not carry, from the global
route stage on. Release 1.1.1 rests on run 20, whose databases are those of runs 18 and 19.

Not run for 1.1.1: ``make backend-tests scan-checks`` in full (``test-model-order`` and ``test-scan-chains`` were),
and ``make eco-planted``. Figures that pass through an SRAM rest on the typical-only ``fakeram_256x64`` view and
are estimates.
