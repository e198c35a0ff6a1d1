Release 1.1 flow, first build (flow_15b)
========================================

flow_15b is the first build of the committed release 1.1 flow from synthesis: the RTL clock
gates of runs/register_activity.rst, the tree of runs/clock_power_15a.rst with
``sg13g2_buf_4`` tile trees (trial t4), the wire scale of runs/wire_scale_14c.rst in
placement, tree and global-route repair, and the typical corner loaded in every stage.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - flow_15b
   * - standard cells (without the SRAMs)
     - 62,660
     - 62,646
   * - registers, clock gates
     - 16,422, 452
     - 16,431, 479
   * - gated, free registers
     - 12,577, 3,845
     - 13,840, 2,591
   * - area with the SRAMs
     - 2,621,106 um2
     - 2,621,838 um2

The nine new registers are the jitter-buffer banks' access flags and the configuration
decode's flag. The outline and utilization are unchanged (52.9% after the scan swap).

Placement
---------

The placement stage took 85 minutes (release 1.0's: 41), most of it in the repair of
timing-driven global placement, which now read every wire 1.32 times heavier at slow and
timed three corners. Against release 1.0's placement, rebuilt on the same machine:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - flow_15b
   * - cells, cell area (``make check-utilization``)
     - 83,699, 1,654,221 um2
     - 86,932, 1,706,851 um2
   * - utilization, window 52 to 57%
     - 56.29%, pass
     - 57.26%, **fail**
   * - setup WNS / TNS on the scaled estimate
     - -0.059 / -0.104 ns (unscaled)
     - -0.540 / -4.470 ns
   * - slew over the flow's 0.8 ns
     - 1 pin
     - 21 pins (14 ``pktz.assembly`` D pins behind two ``place*`` buffers at 2.35 ns)

``make place-check`` (both modes complete, supplies, floorplan) and ``signoff run --early``
(lock, exceptions, constrained, sdc) passed on it, ``make check-utilization`` failed, and
``make check-pin-order`` did not run after that failure. The scaled estimate made placement's repair add 3,233
buffers, which also cost power, while the tree and global-route stages repair on the scaled
estimate in any case. Placement therefore keeps the platform's estimate in the flow as now committed, and flow_15b, whose tree stage was already
running, is a trial of the scale in placement rather than the committed flow. The
committed placement has not been rebuilt yet.

Tree stage
----------

On that placement, the census (unscaled estimate, as for the trials) reads:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - t4 (release 1.0's RTL)
     - flow_15b
   * - free tree, vectorless at typical
     - 37.00 mW
     - 20.91 mW
     - 17.23 mW
   * - tile-tree buffers, balance cells
     - 1,227, 752
     - 1,227, 838
     - 894, 900
   * - register insertion at slow, min / mean / max
     - 2.866 / 3.060 / 3.269 ns
     - 2.907 / 3.171 / 3.388 ns
     - 2.976 / 3.196 / 3.402 ns
   * - clock-pin slew at typical, 99% / max
     - 36.8 / 134.5 ps
     - 77.4 / 153.0 ps
     - 73.3 / 158.1 ps
   * - standard-cell area
     - 1,967,735 um2
     - 1,831,927 um2
     - 1,883,953 um2

The RTL gates take 1,254 registers off the free tree, which loses 333 tile-tree buffers.
On the flow's own scaled estimate the stage reads setup -0.101 / -0.168 ns, hold +0.089 ns,
the integrator loop +1.531 ns and the SRAM offsets 0.781 to 0.981 ns at slow; the register
mean is 3.571 ns there. Four clock pins read over 150 ps at typical on the unscaled estimate,
which the ECO's leaf regrouping is there to catch after routing.

Not done
--------

Global route, the routed slack at three corners, the wire scale's drift check in the final
stage and sign-off's power are still to come.

The committed flow's placement (1.1 RTL, typical corner, no scale in placement) was rebuilt in
a checkout of its own at 88287b3 with ``make place check-utilization check-pin-order
place-check``: 83,870 cells, 1,654,208 um2, utilization 56.29% (pass), setup -0.061 ns on
ideal clocks, pin order, both modes, supplies and floorplan pass. Its tree stage and later
have not been run.
