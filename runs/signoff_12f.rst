First whole sign-off run
========================

``signoff run signoff/ces.toml -j 14 --record`` was first started on the final views of
flow_12f (a6f3a38 / 1723531) and stopped before drc, goals, faults and record had finished.
It was run again whole, ``signoff run signoff/ces.toml -j 6 --record`` at 5e940b8, on the same
final database, GDS and synthesis netlist (copied unchanged from the flow_12f build), and
finished in 73 minutes, 4,370 s of it in drc. ``runs/signoff.csv`` is that run's record. The
lines below are the command's own.

Passed: lock, design, size, bench, placement, structure, grid, crossings, coverage, macros,
equiv, parasitics, corners, mutants, gatesim, exceptions, sdc, constrained, power, routing,
rtl, lvs, ir (static drop 0.10% on VDD at the assumed TopMetal2 landing points), drc (its
decks pass; density not checked, and the SRAMs are black boxes) and goals (the five workload
figures at 100). frozen, rebuilt, levels and faults had nothing to judge. The verdict
line::

    SIGNOFF FAIL ces (not signed off): 24 passed; failed: drc, record; open: antenna, slack,
    clocks, electrical; not applicable: frozen, rebuilt, levels, faults

drc and record failed only on their own pending rows (``nothing fails under the pending row
ces:drc: remove the row``), which had been listed while they were unfinished; both rows are
now removed. Figures from the record: 62,660 cells at synthesis, cell area 2.055 mm2, wire
length 10.9 m, power 96.7 mW, setup slack -9.928 ns and hold slack -4.958 ns.

Failed::

    FAIL  antenna      20 nets break an antenna rule: _00965_ on Metal3 at place50010/A
                       (ratio 215.52, at most 200.00), _14446_ on Metal2 at _56056_/B (ratio 255.93) ...
    FAIL  electrical   slew/func/slow: 260 pins over; worst place49752/A 8.551 ns (at most 2.507)
                       capacitance/func/slow: 168 pins over; worst place49753/X 1788 fF (at most 1200),
                       cfg.g_path[5].fnom_gate.gate_cell/GCLK 839.6 fF (at most 300)
    FAIL  slack        setup/func/slow: -9.9283 ns, playout.req_path[4] to playout.quad_q[53];
                       3675 of 34529 endpoints miss
                       hold/func/slow: -4.9583 ns, cfg.cfg_fnom[44] to cfg.cfg_fnom[171]/SCD;
                       1537 of 34495 endpoints miss
                       removal/func/slow: -2.1556 ns, core_reset_sync.second_stage to
                       jbuf.g_bank[2].entry_address[22]/RESET_B
                       output_hold/func/slow: -0.178 ns, m_axis_tdata[24]; 37 of 68 endpoints miss
                       pulse_width/func/slow: -5.7042 ns at jbuf.g_bank[1].entry_data[124]/CLK
                       setup/func/fast: -2.3412 ns; setup/func/typ: -5.3286 ns
    FAIL  clocks       slew/func/typ: 5261.6 ps (at most 150) at jbuf.g_bank[1].entry_data[124]/CLK;
                       330 of 16422 pins over
                       port_skew/func/slow/core_clk: 0.7694 ns (at most 0.5); 64 of 149 port
                       registers over

All four failures have one cause. The global route resolved the congestion at the centre of
the core by detours, and the detoured nets include clock-gate outputs and clock-tree nets
(``fnom_gate`` drives 840 fF), so clock slew, pulse width, skew and hold fail with the data
nets' setup and slew. The output hold misses on ``m_axis_tdata`` come from the same late
clock at the port registers. The next pass has to start from a placement that the global
route can finish without detours, and repair on routed parasitics before sign-off.
