Release 1.3 (run 28)
====================

Release 1.3 adds the speed grade ``hde_937`` to the releases. Its sign-off had stayed open since run 24 on one test
of the testbench, and release 1.3 mends that test, adds an own test for a mutant that the grade's draw brought up,
and builds and signs off all three configurations from a clean clone.

The sweep of the ECC_ERROR clear
--------------------------------

The ``ecc_error`` test sweeps the delay of a write to ``ECC_ERROR`` (and then ``ECC_COUNT``) against two failing
lookups in a row, 32 trials each, and requires the outcome never to go back as the delay grows, exactly one delay at
which the clear meets the first capture, a span from outcome 0 to outcome 2, and both sweeps meeting at the same
delay. In release 1.2's bench each trial started at a falling ``pclk`` edge, the write was issued two ``pclk``
cycles later, and the lookups were started after a number of ``clk_core`` cycles counted from that ``pclk`` edge.
The delay from the trial's start to the core edge that takes the synchronised write then depends on where the
``pclk`` edge falls within the core cycle. With ``pclk`` a whole number of ``clk_core`` periods (8 at 1.25 ns) every
trial has the same phase. At the grade's 1.066 ns, as simulated with 1 ps steps, the ``pclk`` edge takes 533
different phases, and the trials landed on either side of the crossing's threshold, so the sweep stepped over the
meeting delay::

  FAIL  bench        15 of 16 items passed, 48 s
        fail run/ecc: BENCH FAIL write to 044: no delay at which the clear met a capture (test ecc_error, cycle
        159628, pclk cycle 17016, 170163000 ps)

Release 1.2's sources failed the same way at 1.2 ns, where three phases occur. The design was not at fault: every
trial took exactly one clear, and the clear won at the capture edge.

The mended sweep starts each trial with ``sweep_start``: it waits for a falling ``pclk`` edge, measures the time to
the next falling ``clk_core`` edge, and goes on until that time equals the one found at the first trial of the
first sweep, to the picosecond. The trial then starts on that core edge, the write is issued two ``pclk`` cycles
after the ``pclk`` edge as before, and the lookups start after the trial's delay in core cycles from the core edge.
Every trial of both sweeps so meets the two clocks at one phase at any ratio, and every check of the sweep stays
as it was, so a sweep that does not drive the clear across the capture still fails. Two details:

- Verilator 5.046 gave ``$realtime`` in whole ns inside ``longint'($realtime * 1000.0)`` (13000 for 13.3 ns in a
  small test), so the task reads ``$realtime`` into a real first. The first trial of the mended sweep failed for
  this reason at 1.2 ns, with two meeting delays.
- The wait takes up to the clocks' common period, 533 ``pclk`` cycles at 1.066 ns, and the ``ecc_error`` test grew
  from 42,154 to 332,836 core cycles there, close to the bench's watchdog of 400,000 edges a test. The wait has its
  own bound of 4,096 ``pclk`` cycles and is left out of the watchdog's count.

The change is in the bench hunk of ``eco/eco1.patch`` alone; its RTL and model hunks are unchanged, so release 1.1.1's
and ECO 1's databases rebuild byte for byte. Against release 1.2's patch (commit 6a175ba), line for line::

  @@ -411,7 +411,7 @@
   diff --git a/tb/hde_tb.sv b/tb/hde_tb.sv
  -index 69a2138..90e6b95 100644
  +index 69a2138..52ab253 100644
  @@ -729,7 +729,7 @@
  -@@ -2316,10 +2437,680 @@ module hde_tb;
  +@@ -2316,10 +2437,708 @@ module hde_tb;
  @@ -844,6 +844,34 @@
  ++  // Each trial of a sweep starts on a falling clk_core edge that follows a falling pclk edge by one fixed time, so
  ++  // that every trial meets the two clocks at the same phase whatever their ratio. The first trial sets that time.
  ++  longint sweep_phase_ps = -1;
  ++
  ++  // $realtime is read into a real first, since inside a cast Verilator gave it in whole ns. The wait has a bound
  ++  // of its own and can take hundreds of pclk cycles a trial, so it is left out of the test's watchdog.
  ++  task automatic sweep_start();
  ++    real now;
  ++    longint pclk_fall;
  ++    longint phase;
  ++    longint entered;
  ++    entered = core_edge;
  ++    for (int waited = 0; waited < 4096; waited++) begin
  ++      @(negedge pclk);
  ++      now = $realtime;
  ++      pclk_fall = longint'(now * 1000.0);
  ++      @(negedge clk_core);
  ++      now = $realtime;
  ++      phase = longint'(now * 1000.0) - pclk_fall;
  ++      if (sweep_phase_ps < 0) sweep_phase_ps = phase;
  ++      if (phase == sweep_phase_ps) begin
  ++        test_start_edge += core_edge - entered;
  ++        return;
  ++      end
  ++    end
  ++    fail($sformatf("bench: no falling pclk edge %0d ps before a falling clk_core edge in 4096 pclk cycles", sweep_phase_ps));
  ++  endtask
  ++
  @@ -865,7 +893,7 @@
  -+      @(negedge pclk);
  ++      sweep_start();
  @@ -1414,7 +1442,7 @@
  -@@ -2332,12 +3123,45 @@ module hde_tb;
  +@@ -2332,12 +3151,45 @@ module hde_tb;

The hunk headers and the index line move with the 28 added lines; nothing else of the patch changes.

Clock ratios
------------

``make clock-ratios`` (``scripts/clock_ratios.py``) builds the bench with Verilator on release 1.2's patched sources
(``build/eco1/src``) and the grade's (``build/hde_937/src``), each also with ``tests/cases/eco1_capture_wins.patch``
and ``tests/cases/eco1_dropped_clear.patch``, and runs the ``ecc`` run of ``eco/hde_eco1.json``
(``+test=ecc,ecc_error,ecc_error_engine``) at each ``clk_core`` period with ``pclk`` phases of 3.3 and 6.1 ns. It
passes when every run of the sources passes and every run with a fault fails. At commit eb62f6d it passed, all 60
runs ending as expected; both sources give the same results at every point.

.. list-table:: The ecc run at five clock ratios, release 1.2's and the grade's sources alike (make clock-ratios, commit eb62f6d)
   :header-rows: 1

   * - ``clk_core``
     - ``pclk`` / ``clk_core`` as simulated
     - Sources, phase 3.3 and 6.1 ns
     - Meeting delay of both sweeps
     - With the clear losing to a capture
     - With the clear dropped
   * - 1.25 ns
     - 8
     - pass, pass
     - 20
     - fail, fail
     - fail, fail
   * - 1.2 ns
     - 8.33
     - pass, pass
     - 20
     - fail, fail
     - fail, fail
   * - 1.1111 ns
     - 8.99 (1.112 ns)
     - pass, pass
     - 23
     - fail, fail
     - fail, fail
   * - 1.0667 ns
     - 9.38 (1.066 ns)
     - pass, pass
     - 24
     - fail, fail
     - fail, fail
   * - 1.0 ns
     - 10
     - pass, pass
     - 26
     - fail, fail
     - fail, fail

The lines of one passing and one failing trial at the grade's clock (1.0667 ns, phase 3.3 ns), first the grade's
sources and then the same with the capture winning over the clear::

  clear of 044 meets the capture at delay 24
  clear of 040 meets the capture at delay 24
  ecc_error: 915 lookups, 21 splits, 21 records, 332836 cycles
  BENCH PASS

  BENCH FAIL write to 044: no delay at which the clear met a capture (test ecc_error, cycle 303868, pclk cycle
  32392, 323923000 ps)

With the clear dropped, every run fails earlier in the same test, where a write to ``ECC_ERROR`` must read back zero
(``BENCH FAIL ECC_ERROR reads 80000ac7, expected 00000000``). The same script on release 1.2's patch of commit 6a175ba,
before the mend, gave the same results for both sources: fail at 1.2 ns (two meeting delays, 21 and 22) and at
1.0667 ns (no meeting delay) with both phases, pass at 1.25, 1.1111 and 1.0 ns. At 1.1111 ns, simulated as
1.112 ns, the phase moves by only 8 ps from one ``pclk`` cycle to the next, so trials that start a few cycles apart
meet the clocks at nearly one phase.

On the working folder's databases, ``signoff run`` with the mended bench gave, for the grade (final netlist of run
26)::

  PASS  bench        16 of 16 items passed, 259 s
  PASS  coverage     3 of 3 items passed, 260 s
  PASS  gatesim      24 of 24 items passed, 350 s
  PASS  mutants      2 of 2 items passed, 438 s

and for ECO 1 (bench 16 of 16, coverage 99.752% of lines and 98.462% of branches, mutants 28 of 30 and 20 of 20,
faults 8 of 8), the figures of release 1.2. The grade's five rows left ``signoff/pending``.

A survivor of the grade's draw
------------------------------

With its bench passing, the grade's mutants ran for the first time: 28 of 30 caught over all modules and 19 of 20 in
control logic. The two survivors over all modules are release 1.2's (bit 13 of an engine read's hash, and the wrap
compare of the initialization sweep). The new one is ``u_response.buffer_push`` stuck at 1 in the write enable of
response queue entry 8. It writes that entry, and marks it valid, in every cycle that the write pointer rests on it,
so a response appears that was never pushed. Release 1.2's backpressure run catches it at 1.25 ns; at the grade's
clock the same run leaves the write pointer elsewhere whenever the queue is idle.

``grade/hde_937_response_queue_tb.sv`` simulates the queue alone with a scoreboard over 400 trials that fill it by a
random count against a held port, drain it at a random rate and rest it empty for 2 to 12 cycles, so that the write
pointer rests on every entry. ``make GRADE=hde_937 response-queue-sim`` passed (3,312 responses), and
``make GRADE=hde_937 test-response-queue`` runs it on ``tests/cases/hde_937_response_entry_write.patch`` without
the queue's own assertion, as mutants are run::

  QUEUE FAIL a response with tag 0167 left the queue, but none was pushed (cycle 1431000)

With the RTL assertion on, the fault stops the simulation at that assertion first. ``signoff/hde_937.toml`` lists the
patch as a fault with that simulation as its test, and ``signoff run signoff/hde_937.toml --only faults`` passed 6 of
6 (commit 07ff0f0).

Equivalence of ECO 1
--------------------

The ``tool:`` row was tried again with signoff 1.6d on the ECO database of the working folder before run 28::

  OPEN  equiv        5 of 6 items passed, 471 s
        error registers: 1 of 6871 registers' next states are undecided: u_dir.write_data[62]_reg [open: tool: ...]

The row stays.

The release build
-----------------

Run 28 cloned commit eb62f6d into an empty folder with an empty build folder and the locked limits and testbench
beside it, and started ``make signoff``. The clone was fast-forwarded to 07ff0f0, which adds the response queue
simulation, its fault and CI entries, while the chains ran and before the sign-off runs started; 07ff0f0 changes no
input of any stage. The parent make had read the list of the grade's own checks at eb62f6d, so
``make GRADE=hde_937 response-queue-sim test-response-queue`` was run in the clone after it, and passed. signoff
was 1.6d, with four threads for each chain and each sign-off run.

``make signoff`` ended with exit 0 after 7,493 s. The release chain (release 1.1.1 and ECO 1 with their views) took
4,187 s and the grade's chain 2,381 s, side by side, and the three sign-off runs 1,592 s::

  SIGNOFF PASS hde: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF OPEN hde_eco1 (not signed off): 31 passed; open: equiv; not applicable: antenna, levels
  SIGNOFF PASS hde_937: 31 passed; not applicable: frozen, antenna, levels
  clock_ratios: PASS, 60 runs: the sources pass at every point and each fault fails at every point
  summary: signoff exit 0 (hde), 0 (hde_eco1), 0 (hde_937); own checks exit 0 (release), 0 (ECO), 0 (grade)

The grade passed every check, among them bench (16 of 16), coverage (99.752% of lines, 98.471% of branches), mutants
(28 of 30, 19 of 20), gatesim, faults (6 of 6), rebuilt and record. ECO 1 gave coverage of 99.752% and 98.462%,
mutants 28 of 30 and 20 of 20 and faults 8 of 8, as in release 1.2.

.. list-table:: Files of run 28 against earlier builds (first eight hex digits of the MD5 sum)
   :header-rows: 1

   * - Configuration
     - File
     - Run 28
     - Earlier
   * - Release 1.1.1
     - ``final.def``, ``final.v``
     - ``a87dce5e``, ``1e1c2aec``
     - equal to runs 20, 22 and 27
   * - ECO 1
     - ``final.def``, ``final.v``
     - ``b2636f48``, ``3ab5c877``
     - equal to runs 22 and 27
   * - Grade
     - ``synth.v``, ``final.def``, ``final.v``, ``hde.lef``
     - ``b234f2a6``, ``7c0c78d2``, ``087b7054``, ``3edcd49c``
     - equal to runs 26 and 27, and the six timing models equal to ``views/hde_937/``

Every sign-off figure of the three configurations lies within the recorded ones (``record`` passed on each), so
``runs/signoff.csv`` is unchanged and no ``--record`` run was needed.

Release runs
------------

``signoff run --release`` ran on the three configurations of the same build at 07ff0f0, each with its own
``--out``::

  signoff run signoff/hde.toml --release:      SIGNOFF PASS hde: 30 passed; not applicable: frozen, antenna, levels, faults
  signoff run signoff/hde_937.toml --release:  SIGNOFF PASS hde_937: 31 passed; not applicable: frozen, antenna, levels
  signoff run signoff/hde_eco1.toml --release: SIGNOFF FAIL hde_eco1 (not signed off): 31 passed; failed: equiv; not applicable: antenna, levels

``hde`` and ``hde_937`` are signed off with nothing open. ``hde_eco1`` fails on its one ``tool:`` row, the equivalence
of ``u_dir.write_data[62]_reg``, as in release 1.2; ``signoff/pending`` holds that row alone.

CI on a clean clone of 07ff0f0 with an empty home (``env -i`` with ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` only)
passed in 434 s.

What was not run
----------------

The Murphi models were not run again, since nothing of the protocol changed. The grade's netlist runs and mutants
were not repeated at other clock ratios; ``make clock-ratios`` covers the ``ecc`` run on RTL only.
