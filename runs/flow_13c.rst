SRAM clock taps trimmed to the planned offset (flow_13c)
========================================================

flow_13c starts from flow_13b's placed database (rebuilt from a clean checkout, same RTL
a6f3a38) and reruns the clock tree with the tap trim below, then global and detailed route.
The router ran on 8 threads here (12 in flow_13b), beside flow_13b's ECO.

Cause
-----

flow_13b's tree stage picked each SRAM's tap once, as the net on the path from the root to
the nearest register whose arrival came closest to the register mean less 0.9 ns less a
0.15 ns tap-buffer estimate. A tree level is 0.3 to 1 ns, and for banks 2 and 5 even the
register's own leaf arrived 1.87 ns before the mean, so the first pick missed the window
(``make check-clocks``: 0.65 to 1.15 ns at the slow corner, at least 0.26 ns at the fast) on
four SRAMs (flow_13b record, clock-tree section).

Fix
---

The tree stage now measures each tap after it is inserted and trims it, all taps in one
round (``sram_trim_*`` in the flow's settings): a tap that is late moves one level towards the
root; a tap that is early gets the next of a rising series of delay cells ahead of its buffer
(``sg13g2_dlygate4sd1_1``, ``sd2``, ``sd3``, then ``sd3`` with each of them); a setting already
tried ends the search at the best one measured. The trim window is 0.9 +- 0.12 ns, inside the
check's +-0.25 ns, leaving room for what the route changes. From the tree stage's log::

    round 1   bank 0 0.891  1 0.661  2 1.866  3 1.003  4 0.660  5 1.865  6 1.171  7 0.586
              payload 0.960  template 0.959
    round 6   banks 2 and 5 at 0.993 and 0.995 ns (sd3 and sd2 ahead of the tap buffer);
              banks 1, 4 and 7 one level nearer the root; bank 6 one delay cell

After the stage's repair, on placement parasitics::

    slow  0.891 0.898 0.983 0.999 0.830 0.907 0.916 0.943  payload 0.972  template 0.971
    fast  0.425 0.435 0.443 0.522 0.431 0.409 0.430 0.404  payload 0.474  template 0.469

All ten are inside the window at both corners after the tree (flow_13b: 0.595 to 1.859 ns
slow, 0.239 ns for bank 7 fast). The routed offsets are not yet measured (``make
check-clocks`` on the final database, which flow_13c has not reached).

Figures
-------

::

    figure                              flow_13b           flow_13c
    tree: setup WNS / hold              +0.041 / +0.003    +0.051 / +0.052
    tree: utilization                   62%                62%
    global route, before repair         WNS -1.344, hold -0.928 (2,646 ep)
                                                           WNS -0.955, hold -0.489
    global route, after repair          WNS -0.832         WNS -0.312
                                        TNS -35.6          TNS -5.47
                                        hold -0.027        hold -0.069
    integrator loop at global route     +0.797 ns          +1.077 ns
    overflow                            0                  0

flow_13c's worst paths at global route: the enable of a PI offset clock gate (-0.312 ns),
``fr_rclk_en[7]`` (-0.290 ns), status counters ``cfg.count_value`` (-0.28 ns) and NCO phase
registers (-0.27 ns); the NCO-phase misses of flow_13b (-0.83 ns) shrank with fewer hold cells
on their shared segment. Hold repair at global route found 1,843 endpoints under the 0.1 ns
margin, added 82 hold buffers and reported that it could not repair all within the margin
(RSZ-0064).
