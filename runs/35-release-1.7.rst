Release 1.7: sign-off from a clean clone (run 35)
=================================================

Run 35 built all four configurations with ``make signoff`` from a clean clone of commit 1a58e67, with the locked
limits and testbench beside it, and then judged the same build with ``signoff run --release``. Releases 1.5 and 1.6
had been built in the working folder. The RTL, constraints, patches and testbench are those of release 1.6. Each
flow chain ran at four threads, and the sign-off runs at three threads for ``hde`` and ``hde_eco1`` and four for the
grade and ECO 2, as ``make signoff`` sets them.

The spare buffer test
---------------------

``make test-eco2-buffer``, the one open item of release 1.6, forces the edit of ECO 2 to a margin of 30% below the
slew limit so that it must take a spare buffer. On the grade of runs 33 and 34 no new net was over its spare's
capacity at that margin, but two existing flop outputs were, because the new gates that they feed lie up to 89 um
away. The edit stopped::

  eco2_edit: nets that the edit takes over their driver's capacity: _01462_ _01496_

The edit script buffered only new nets. ``scripts/eco2_edit.py`` now treats an existing net the same way when the
edit takes it over its driver's capacity and it was within it before: the net keeps its own loads, and the new
gates move behind the free spare buffer that best serves both parts. At 30% (run 34's grade, working folder, and
again in run 35)::

  buffer spare_g18_buf_0 on _01462_: 18.82 fF over the 18.76 fF of SDFHx1_ASAP7_75t_L, then 7.48 of 18.76 fF and 11.87 of 37.51 fF
  buffer spare_g36_buf_0 on _01496_: 19.87 fF over the 18.76 fF of SDFHx1_ASAP7_75t_L, then 4.34 of 18.76 fF and 17.43 of 37.51 fF
  test-eco2-buffer: spare buffers were taken at a margin of 30% and the edit proves

The real edit, at the flow's margin of 20%, buffers nothing. Its database, netlist and list of changed nets came
out byte for byte as before the change, and every later stage of ECO 2 kept its result. At a margin of 60% the
edit stops on a new net that no single spare buffer brings within the limit (1.10 of it at best), because the
rule takes at most one buffer a net. ``signoff/pending`` is now empty.

Results
-------

::

  make signoff:      SIGNOFF PASS hde: 30 passed; not applicable: frozen, antenna, levels, faults
                     SIGNOFF PASS hde_eco1: 32 passed; not applicable: antenna, levels
                     SIGNOFF PASS hde_937: 31 passed; not applicable: frozen, antenna, levels
                     SIGNOFF PASS hde_937_eco2: 32 passed; not applicable: antenna, levels
  summary: signoff exit 0 (hde), 0 (hde_eco1), 0 (hde_937), 0 (hde_937_eco2);
           own checks exit 0 (release), 0 (ECO 1), 0 (grade), 0 (ECO 2)
  clock_ratios: PASS, 60 runs: the sources pass at every point and each fault fails at every point
  signoff --release: SIGNOFF PASS hde: 30 passed; not applicable: frozen, antenna, levels, faults
                     SIGNOFF PASS hde_eco1: 32 passed; not applicable: antenna, levels
                     SIGNOFF PASS hde_937: 31 passed; not applicable: frozen, antenna, levels
                     SIGNOFF PASS hde_937_eco2: 32 passed; not applicable: antenna, levels

``make signoff`` took 2 h 36 min: 85 min for the two flow chains side by side, 36 min for the four sign-off runs
and 35 min for the own checks. The ``--release`` runs started on the same build while the own checks ran, and took
28 to 38 min.

Every database of ``hde`` and ECO 1 equals run 34's byte for byte. The grade's and ECO 2's databases from global
routing on differ from run 34's in their bytes, but the DEF written from the grade's global-route and final
databases and from ECO 2's final database is identical, and so are their netlists. The four GDS files equal run 34's once the dates in their library and
structure headers are set aside. Every committed view of the four configurations equals the rebuilt one.
Every figure of the four ``report.json`` files equals run 34's but the run times, and the own checks' text reports
differ from run 34's only in run times, so the tables of release 1.6 stand for release 1.7.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.6 (run 34)
     - Release 1.7 (run 35)
   * - Built by
     - stages in the working folder, kept from run 33 by hash
     - ``make signoff`` from a clean clone
   * - ``signoff run --release``
     - PASS on all four
     - PASS on all four
   * - Own checks
     - all but ``make test-eco2-buffer``
     - all
   * - ``signoff/pending``
     - one row
     - empty

Not checked
-----------

The Murphi models (``make -C model model``) were not run. CI passed on a clean clone of c69ed29, with an empty home and the lock beside it, in 602 s.
