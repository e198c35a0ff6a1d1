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

Timing-driven global placement's repair had run for over an hour, about 113% of one core,
with no progress line in the log, when this record was written (release 1.0's whole placement
stage took 41 minutes on the same machine). Its estimate now carries the wire scale (1.32 at
slow) and the typical corner, so the repair sees heavier nets at three corners. Whether the
time goes into more buffers or into the third corner's timing has not been read yet, and the
stage's figures, ``make place-check`` and ``signoff run --early`` on it are still to come.
CI builds the same placement, so CI's run time grows with it.

Not done
--------

flow_15b has not reached the tree stage. Its tree census, global route, routed slack at three
corners, the wire scale's drift check in the final stage and sign-off's power are all still
to come.
