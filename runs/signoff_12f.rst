First whole sign-off run
========================

``signoff run signoff/ces.toml -j 14 --record`` was started on the final views of flow_12f
(a6f3a38 / 1723531). The lines below are the command's own, from its log at the time of this
record. drc, goals, faults and record had not finished, so their figures and
``runs/signoff.csv`` are not yet in the repository.

Passed: lock, design, size, bench, placement, structure, grid, crossings, coverage, macros,
equiv, parasitics, corners, mutants, gatesim, exceptions, sdc, constrained, power, routing,
rtl, lvs and ir (static drop 0.10% on VDD at the assumed TopMetal2 landing points). frozen and
rebuilt had nothing to judge.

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
