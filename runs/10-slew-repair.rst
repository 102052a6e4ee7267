Runs 10 and 11: leaf splitting and repair after routing
=======================================================

Run 9 failed two checks, both on slew. The replay-entry gated trees ended in one BUFx12 driving flops over
about 40 by 20 um, 68.8 ps of clock-pin slew at TT against 60 ps, and 58 signal pins came out of detailed routing
over the 320 ps Liberty limit. A probe of the tree with typical Liberty loaded beside the slow one showed the SS
slew of a leaf at 1.06 to 1.5 times its TT slew, the lower figure where wire dominates.

Run 10 (commit 718c4f2) splits each leaf whose slowest clock pin is over 55 ps at SS after the tree: 38 leaves,
one round, the far half of each on a copy of its buffer. The placement estimate of the worst TT clock-pin slew
fell from 74.4 ps to 49.6 ps, and skew at SS from 57.7 to 53.0 ps. The new eco stage then found 15 violations on
the routed database, 3 nets in all. The worst was the wire from the APB acknowledge synchroniser, the last flop of
the pclk chain, to ``scan_out[15]`` on the south edge (418 ps at the port buffer). ``repair_design`` added 5
buffers, and the design was routed again on its guides. A first version rerouted only the changed nets over the
kept wires, and the router's first pass reported over a million violations, so that run was stopped.

Run 11 (commit 8ee0aae) adds hold repair at a 10 ps margin to the eco stage, after run 10 came out of the reroute
at -2.1 ps. It inserted 9 hold buffers, and the same endpoint still missed by 1.9 ps. The cause is the repair
itself, not the reroute: the inverter ``_26961_`` drove 10 replay-entry inputs at 32.7 ps in the routed database,
``repair_design`` moved six of them behind a new buffer, and the inverter then drove ``u_replay.entries[1592]_reg``
in 10.5 ps. Hold repair in the same session read the new nets without parasitics and did not see that path.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 9
     - Run 10
     - Run 11
   * - Clock-pin slew at TT, limit 60 ps
     - 68.8 ps
     - 48.0 ps
     - 48.1 ps
   * - Signal pins over the slew limit
     - 58 at SS
     - 0
     - 0
   * - Setup slack at SS
     - +106.5 ps
     - +99.5 ps
     - +98.1 ps
   * - Hold slack at FF
     - +4.7 ps
     - -2.1 ps, 1 endpoint
     - -1.9 ps, 1 endpoint
   * - Clock latency and skew
     -
     - 314 ps, 54.6 ps
     - 314 ps, 55.3 ps
   * - Static drop, VDD and VSS
     - within 3%
     - 2.65%, 1.95%
     - 2.65%, 1.95%
   * - Placed cells
     -
     - 35,877
     - 35,886

::

  FAIL  slack        34 of 36 items passed
          fail hold/func/FF: -0.001902 ns (at least 0), divert_hash[15]_reg/QN to u_replay.entries[1592]_reg/D; 1 of 14334 endpoints miss
  FAIL  clocks       16 of 17 items passed
          fail pending/slew/*/TT: nothing fails under the pending row hde:clocks:slew/*/TT: remove the row
  FAIL  electrical   13 of 14 items passed
          fail pending/slew/*: nothing fails under the pending row hde:electrical:slew/*: remove the row

Both slew rows leave ``signoff/pending``. The next run repairs slew at global route to 20% below the limit, so
that the nets the eco stage mended are buffered before detailed routing, where hold repair sees them with
global-route parasitics.
