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

Detailed route
--------------

8 threads, 84 minutes beside flow_13b's ECO and sign-off run, three antenna rounds::

    iterations 70,749  23,958  21,705  781  60  14  3  3  0 violations
    antenna round 1: 156 nets, routed again to 0 violations
    antenna round 2: 9 nets, routed again to 0 violations
    antenna round 3: 1 net, routed again to 0 violations; 1 net still over after the third
                     round, left to the ECO stage's antenna rounds

10.06 m of wire: Metal2 2.28 m, Metal3 4.52 m, Metal4 0.83 m, Metal5 2.43 m.

What flow_13b's routed result says about the trim
-------------------------------------------------

``make check-clocks`` on flow_13b's final database (extracted) found the offsets moved a long
way from the tree stage's: slow 0.519 to 2.142 ns and fast 0.141 to 0.947 ns, seven SRAMs
outside the window, with the register mean at 4.371 ns (4.533 after the tree). The ECO's
clock-leaf regrouping (744 buffers) and the routed wires change the register arrivals after
the taps were set. flow_13c's trim at the tree stage is therefore not enough by itself: the
taps must be measured and trimmed again in the ECO stage, after the leaf regrouping and on
extracted wires. That is not done yet.

ECO and final stage
-------------------

The ECO on flow_13c's routed database (same stage as flow_13b's)::

    before the ECO       WNS -0.722 ns   TNS -35.6 ns   hold -0.110 ns
    clock leaves         511 over 130 ps, regrouped behind 729 buffers
    setup repair         WNS +0.002 ns on the ECO's parasitics (76 buffers, 16 pin swaps)
    hold repair          162 endpoints, 162 buffers
    nets routed again    1,995 changed, 1,073 wires removed, global route 0 overflow
    route                13,619  1,180  963  23  1  1  0 violations; antenna rounds 12 nets,
                         then 819  66  39  0 violations, then none

Final stage, extracted::

    WNS -0.558 ns   TNS -43.502 ns   hold -0.327 ns   integrator loop +1.533 ns
    utilization 64% (3,453,990 um2)

Against flow_13b's final stage: setup 0.06 ns better, TNS and hold worse, the integrator loop
above its 1.5 ns again after routing. The worst setup endpoints are clock-gate enables
(``_87461_/GATE``, -0.558 ns) and status counters. The hold figure was not traced to its
paths before this record was written.

``make check-clocks`` on flow_13c's final database::

    register mean  slow 4.418 ns (spread 3.918 to 5.261), fast 2.031 ns
    slow  bank 0 0.468  1 0.895  2 1.285  3 0.500  4 0.681  5 1.180  6 1.209  7 1.275
          payload 1.219  template 1.215
    fast  bank 0 0.093  3 0.124, all others 0.336 to 0.589
    check_clocks: FAIL (eight SRAMs outside the window at the slow corner, two at the fast)

The routed offsets spread less than flow_13b's (0.519 to 2.142 ns slow) but the check still
fails: the tree-stage trim does not survive the ECO and the route, as the section above
expected. No sign-off run has been made on flow_13c.
