Wire scale before routing (flow_14c rebuilt)
============================================

Placement, the tree stage and global-route repair time every net from an estimate of its wire,
and the routed wire is heavier. In release 1.0 the detailed route came out at -1.014 ns
against -0.044 ns at global route, and the ECO's three rounds changed 1,545 nets to recover
it. Its last round scaled the estimate by 1.3, a figure measured once on 2,148 nets and
entered by hand.

The scale is now measured by ``make wire-scale`` on a routed run and committed as a generated
file, ``flow/settings/wire_scale.tcl``, which names the run. ``flow/wire_scale.tcl`` applies it
by corner to the signal and clock wire RC of the placement estimate and to the layer RC of
the global-route estimate, from the tree stage on. Placement keeps the platform's estimate:
with the scale, flow_15b's placement repair added 3,233 buffers (52,630 um2) and its
utilization came to 57.26% against the floorplan's window of 52 to 57% (release 1.0: 56.29%). Resistance is left as the platform gives it. The final stage of
both revisions reads the ratio again from its own extraction and fails when the scaled ratio
of signal or clock nets at any corner is more than 10% from one (``--check``). The check was
seen to fail on made-up readings with the unscaled estimate (``make wire-scale-check``).

Measurement
-----------

The run measured is flow_14c rebuilt from release 1.0's committed files on a new machine. Its
tree stage, global route and detailed route came out on the same figures as flow_14a's
(global route -0.044 / -0.139 ns, hold +0.053 ns; detailed route -1.014 / -265.812 ns, hold
+0.033 ns). Wire capacitance of every net with two or more pins was read three times:
extracted by the first ECO round's extraction, estimated from placement on the routed
database, and estimated from a global route of the global-route stage's database with the
flow's settings. The extraction is at sign-off's corners (slow 1.12, fast 0.88 of nominal).

.. list-table:: Extracted over estimated wire capacitance, before the scale (flow_14c rebuilt)
   :header-rows: 1

   * - nets, pins
     - count
     - placement, slow / typ / fast
     - global route, slow / typ / fast
   * - signal, all
     - 85,871
     - 1.320 / 1.179 / 1.037
     - 1.265 / 1.129 / 0.994
   * - signal, 2
     - 42,629
     - 1.358 / 1.213 / 1.067
     - 1.415 / 1.263 / 1.112
   * - signal, 3
     - 18,728
     - 1.315 / 1.174 / 1.033
     - 1.273 / 1.137 / 1.000
   * - signal, 4-5
     - 12,107
     - 1.301 / 1.162 / 1.022
     - 1.236 / 1.103 / 0.971
   * - signal, 6-9
     - 12,379
     - 1.286 / 1.149 / 1.011
     - 1.106 / 0.987 / 0.869
   * - signal, 10 or more
     - 28
     - 1.423 / 1.271 / 1.118
     - 1.184 / 1.057 / 0.930
   * - clock, all
     - 7,392
     - 1.289 / 1.151 / 1.013
     - 1.007 / 0.899 / 0.791

The figure for all signal nets at slow, 1.320, is the 1.32 measured on 2,148 nets of
flow_14c's second ECO round. The whole-population ratio is used, since every size class of
signal nets lies within 3% of it except the 28 nets of ten pins or more.

Weaknesses
----------

* The global-route estimate takes one layer RC for signal and clock nets, so the signal
  scale (1.265 at slow) also weighs the clock nets at global route, whose own ratio is 1.007.
  The clock tree is built and balanced on the placement estimate, which has its own clock
  scale, so only the global-route stage's clock arrivals read about 25% more wire than
  routed.
* The scale before and after, by net size, on a run built with it is not measured yet: flow_15b
  is the first such run and had not been routed when this record was written.
