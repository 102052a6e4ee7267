Clock tree measured from the port (runs 15 and 16)
===================================================

The clock report of the flow gave 248.9 ps of insertion at SS for run 12, below sign-off's mean arrival of
313.7 ps at the same corner, which a latest arrival cannot be. ``scripts/clock_report.tcl`` ran
``extract_parasitics`` on the routed database and timed it without reading the result back, so the timer saw
no wire on any net. Read back from a SPEF, the same database gives::

  clock clk_core at SS from the clk_core port, extracted parasitics, 6744 sinks
  insertion_ps 375.4 limit 350
  skew_ps 61.3 limit 80
  clock_report: FAIL insertion 375.4 ps over 350 ps

The script now writes the SPEF and reads it back, takes the corner (SS or FF) from ``CLOCK_CORNER``, and names
the corner and the start point in its output. ``make clock-report`` runs it at both corners.

Cause in the tree
-----------------

On the latest path of run 12 the ``clk_core`` port took 29.8 ps to drive the trunk to both roots, the trunk to
the clock gates had three levels below the root, and the gate of a replay entry drove three levels of buffers
and a balancing buffer ahead of its flip-flops. The tree builder splits a gated net until 15 sinks are left in a
region, and the 83 flip-flops of a replay entry are spread over about 140 um of the block's height. It then put
three delay buffers ahead of the register tree (90 ps) to match the gated trees::

  clk_core (in)                           29.8
  delaybuf_6_clk_core ... delaybuf_8       92.7   register tree only
  clkbuf_0_clk_core/Y                     38.0   gated path
  clkbuf_1_1__f_clk_core/Y                25.0
  clkbuf_leaf_0_clk_core/Y                28.1
  u_replay.g_entry[8].u_gate.u_icg/GCLK   20.0
  clkbuf_0_..., clkbuf_1_1_0_..., clkbuf_3_4_0_..., clkbuf_early_...   155.1

Fix
---

``flow/cts.tcl`` now gives the clock gates to the builder eight to a leaf within 150 um, puts a BUFx12 input
buffer at the ``clk_core`` pin, removes the buffers between the first buffer below each gate and the leaf
buffers, hangs each leaf on the nearest first-level buffer (a BUFx24 past ten leaves), removes the builder's
delay buffers, and widens tree buffers over 45 ps of output slew at SS. The SRAM clock buffers are fed a level
above the nearest leaf. The register tree as a whole is then delayed while the gated registers arrive more than
20 ps after it (one BUFx2 in run 16), before the existing balancing of gates, early sinks and slow leaves. With
placement estimates the new tree gave 334.5 ps of insertion and 67.2 ps of skew at SS, against 380.1 ps of insertion
for the builder's tree.

Run 15: the full reroute of the repair stage
--------------------------------------------

Run 15 (commit 82d34e8) built the new tree and routed clean, and the repair stage of that commit, which routes
the whole design again when it acts, added 17 hold cells at its margin of 10 ps. The reroute put 26 pins over
the slew limit that the routed database had met::

  eco: 0 slew, capacitance or fanout violations on the routed database
  eco: 17 new or resized cells
  eco: 26 slew, capacitance or fanout violations after the repair, against 0 before
  FAIL  electrical   11 of 13 items passed, 345 s
          fail slew/func/FF: 26 pins over; worst _41729_/A2 0.3386 ns (at most 0.32), _41728_/C 0.3385 ns (at most 0.32)

Run 16: the incremental repair stage
------------------------------------

Run 16 (commit 05e3466) has the repair stage of run 14, which routes only the nets it changes and repairs hold
below 2 ps. On the same routed database it found nothing to repair and kept the database in 30 s::

  eco: round 1 drv 0 setup_ps 124.5 hold_ps 5.1
  eco: total rounds 0 rerouted_nets 0 drv 0 setup_ps 124.5 hold_ps 5.1 seconds 30

The first sign-off run failed only ``rebuilt``, since the committed views were those of run 12, and
``record``, since the figures had moved (exceptions from 10 to 11 and excepted endpoints from 2,578 to 1,108,
after the shift constraints came to hold both resets released). With the views of run 16 committed, a second run
with ``--record`` gave::

  PASS  electrical   13 of 13 items passed, 238 s
  PASS  slack        36 of 36 items passed, 238 s
  PASS  clocks       16 of 16 items passed, 691 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS hde: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check of ``make signoff`` passed, the timing model check with the allowance of commit 05e3466.

.. list-table:: Run 12 against run 16
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 16
     - Source
   * - ``clk_core`` insertion from the port, SS (latest arrival)
     - 375.4 ps
     - 328.3 ps
     - ``scripts/clock_report.tcl``, extracted
   * - ``clk_core`` skew, SS
     - 61.3 ps
     - 72.5 ps
     - ``scripts/clock_report.tcl``
   * - ``clk_core`` insertion from the port, FF
     - 219.3 ps
     - 210.9 ps
     - ``scripts/clock_report.tcl``
   * - ``clk_core`` skew, FF
     - 38.8 ps
     - 60.3 ps
     - ``scripts/clock_report.tcl``
   * - ``clk_core`` mean arrival at SS, TT, FF
     - 313.7, 230.0, 182.6 ps
     - 264.4, 197.4, 159.6 ps
     - sign-off ``clock_arrival_clk_core_func_*``
   * - Clock-pin slew at TT
     - 49.2 ps
     - 54.2 ps
     - sign-off ``slew/func/TT`` (at most 60)
   * - Port skew of ``clk_core`` at SS
     - 25.3 ps
     - 26.8 ps
     - sign-off ``port_skew/func/SS/clk_core``
   * - Setup at SS
     - +99.6 ps
     - +111.5 ps
     - sign-off
   * - Hold at FF
     - +8.9 ps
     - +6.3 ps
     - sign-off
   * - Setup in shift at SS
     - +521 ps
     - +554 ps
     - sign-off
   * - Placed cells, cell area
     - 35,890, 5,679.8 um2
     - 36,439, 5,705.6 um2
     - sign-off
   * - Static IR drop, VDD and VSS
     - 2.65%, 1.95%
     - 2.66%, 2.00%
     - sign-off
   * - Workload power at TT
     - 56.7 mW
     - 57.1 mW
     - sign-off (estimate, typical-only SRAM view)

Worst paths of run 16
---------------------

``make worst-paths`` on the database of run 16, each mode and corner in a session of its own, with the SPEF of
the views:

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Slack (ps)
     - Start
     - End
     - What limits it
   * - ``func`` setup at SS
     - 111.5, 112.9, 158.5, 180.9, 184.1
     - ``axi_bresp[0]`` (port, 650 ps budget)
     - ``u_drain.outstanding[2:0]_reg/D``, ``axi_awvalid_reg/D``, ``u_drain.issue_pending_reg/D``
     - the input budget, and a hold buffer on the input's path (``hold5881``, HB4xp67, 75.3 ps)
   * - ``func`` hold at FF
     - 6.3, 7.8, 8.3, 8.3, 8.6
     - ``u_replay.entries[1453]``, ``[1521]``, ``[1851]``, ``axi_wdata[122]``, ``front_hash[42]`` registers
     - scan inputs of ``u_replay.entries[25]``, ``[791]``, ``[40]`` and ``u_apb.held_rdata[20]``, and ``divert_hash[42]_reg/D``
     - scan shift paths between neighbouring flip-flops, each with one hold buffer (HB4xp67, about 37 ps), and one functional path through an AND2
   * - ``shift`` setup at SS
     - 554.2, 577.3, 580.1, 580.8, 585.9
     - ``access_addr[7]_reg`` (``pclk``)
     - ``u_apb.held_rdata[*]_reg/D`` (``clk_core``)
     - the 1,250 ps bound of the APB crossing
   * - ``shift`` hold at FF
     - 9.9, 10.8, 10.9, 12.0, 12.5
     - ``apb_pwdata[16]``, ``apb_pwdata[15]`` (ports), ``u_hazard.r4_hash[31]``, ``u_dir.g_bank[4].data_in[9]``, ``u_dir.g_bank[7].data_in[30]`` registers
     - ``access_wdata[16:15]_reg/D``, ``lookup_hash[31]_reg/D``, the SRAM pin ``wd_in[9]`` of bank 4, a scan input in bank 7
     - port input buffers and short register-to-register paths

In ``shift`` the script's session holds ``scan_en`` high, and the timer then passes no rising edge through the
``ICGx1`` gates (see the specification, Timing constraints), so registers behind clock gates are missing from
its ``shift`` lists. Sign-off times them, and its ``shift`` hold at FF is +6.3 ps, the same replay-entry scan
path as in ``func``.

Open
----

Skew rose from 61.3 to 72.5 ps at SS and from 38.8 to 60.3 ps at FF, within the flow's 80 ps, because the
rebuilt gated trees are balanced against the register tree by whole BUFx2 delays and by their means, and the
AXI write data registers behind their gate stay about 30 ps early. Hold at FF fell from +8.9 to +6.3 ps. Figures
that pass through an SRAM are estimates, from the typical-only ``fakeram_256x64`` view.
