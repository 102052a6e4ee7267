Run 13: make signoff from a clean checkout
==========================================

``make signoff`` in a fresh clone of commit c660929, with an empty build folder: the chain from synthesis to GDS
and views, ``signoff run signoff/hde.toml`` and the project's own checks. It took about 73 minutes, of which
sign-off 903 s. The stages took synth 37 s, floorplan 11 s, pdn 25 s, gpl 67 s, place 38 s, cts 113 s, grt 266 s,
route 1,274 s, eco 1,360 s, final 53 s, gds 4 s and views 83 s.

The routed database before the repair stage was byte for byte the one of run 12, and every figure of run 12 came
back unchanged. The repair stage again found 26 violations on ``net1451`` and routed the design again clean.

::

  signoff: exit 0 after 903 s
  summary: signoff exit 0, own checks exit 0
  SIGNOFF PASS hde: 30 passed; not applicable: frozen, antenna, levels, faults

  clock clk_core at SS, extracted parasitics, 6744 sinks
  insertion_ps 248.9 limit 350
  skew_ps 66.7 limit 80

Setup slack +99.6 ps at SS, hold +8.9 ps at FF, clock-pin slew 49.2 ps at TT, static drop 2.65% on VDD, 35,890
placed cells and 56.7 mW on the workload. Detailed routing is most of the run, and the repair stage doubles it,
because it routes the whole design again.
