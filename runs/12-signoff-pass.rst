Run 12: sign-off passes
=======================

Run 11 missed hold by 1.9 ps on one endpoint behind a buffer that the repair on the routed database had added.
Commit c660929 repairs slew at global route to 20% below the Liberty limit (256 ps at SS), so that long nets are
buffered while hold repair still sees them with global-route parasitics. That repair found 5 nets and added 8
buffers. The chain was restarted from global route in the build folder of runs 10 and 11, then
``signoff run signoff/hde.toml -D build=BUILD``.

One net still came out of detailed routing over the limit: ``net1451``, a BUFx10 driving 118 register-select
inputs of the error-injection masks, at 337 ps on its loads. The repair stage added one buffer and 10 hold
buffers and routed the design again without a violation. Hold after it was +9.2 ps in the flow and +8.9 ps in
sign-off.

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       17 of 17 items passed
  PASS  electrical   14 of 14 items passed
  PASS  ir           2 of 2 items passed
          pass drop/VDD: 2.6461 % (at most 3), 18.5 mV at u_log.u_sram.u_ram (104.176, 23.328)
          pass drop/VSS: 1.9521 % (at most 3), 13.7 mV at clkbuf_sram_02872 (47.574, 44.28)
  SIGNOFF PASS hde: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - Setup slack, func at SS
     - +98.1 ps
     - +99.6 ps
   * - Hold slack, func and shift at FF
     - -1.9 ps
     - +8.9 ps
   * - Setup slack, shift at SS
     - 
     - +521 ps
   * - Clock latency, skew and pin slew at TT (sign-off)
     - 314 ps, 55.3 ps, 48.1 ps
     - 314 ps, 55.8 ps, 49.2 ps
   * - Clock insertion and skew at SS (own script)
     - 
     - 248.9 ps, 66.7 ps
   * - Placed cells, cell area
     - 35,886, 5,679.0 um2
     - 35,890, 5,679.8 um2
   * - Power, workload at TT
     - 56.7 mW
     - 56.7 mW

The own checks passed on the same database: GDS layers, SLVT share 1.8% (660 of 35,890 cells), M7 power tracks
3.3% (57 of 1,725), starting utilisation 53.6%, aspect 1.601, the floorplan checks, scan shift through 16 chains
on the final netlist and the four-state reset run. Mutants: 28 of 30 and 20 of 20 caught. The survivor in the
initialization sweep writes wrong words only above 2^G0, which every doubling rewrites before a lookup can reach
them, and the survivor on bit 13 of an engine read slot's hash is read by nothing; neither shows at a port.

The repair on the routed database still routes the whole design again when it acts, and its hold repair reads the
nets it has just made without parasitics, which is how run 11 missed. It acted on one net here. The RTL comparison
proves 6,147 of 6,814 register next states and rests the rest on 64 random runs of 20,000 cycles.
