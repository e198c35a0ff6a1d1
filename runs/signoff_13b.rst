Whole sign-off run on flow_13b
==============================

``signoff run signoff/ces.toml -j 6 --out build/signoff/ces --record``, started from the
checkout at c651805 on the final database, GDS and synthesis netlist of flow_13b (RTL a6f3a38,
flow 3892301). While it ran, the commits after c651805 changed the run records, the README,
the pending list (from 15:31) and, at 126d7d5, the tree stage's scripts, which sign-off does
not read. The lines quoted are the command's own.

Checks that passed: lock, design, size, bench, placement, structure, grid, crossings,
coverage, equiv, macros, parasitics, corners, exceptions, constrained, sdc, routing, power,
gatesim, lvs, ir, mutants and rtl. frozen and rebuilt had nothing to judge.

antenna failed only on its own pending row, which was listed from flow_12f::

    FAIL  antenna      1 of 2 items passed
            fail pending/*: nothing fails under the pending row ces:antenna: remove the row

so flow_13b has no antenna violation in sign-off, and the row is removed.

Open (on the pending list, with the figures now in it)::

    OPEN  electrical   11 of 19 items passed
      slew/func/slow: 2 pins over; worst jbuf.g_bank[1].sram.macro/A_DIN[11] 0.6128 ns (at most 0.5952)
      capacitance/func/slow: 32 pins over; worst pktz.payload_sram.macro/A_DOUT[7] 92.55 fF (at most 64)
      capacitance/func/typ: 15 pins over; capacitance/func/fast: 7 pins over (the same in shift)
    OPEN  slack        32 of 39 items passed
      setup/func/slow: -1.1208 ns, cfg.cfg_rx_enable[9] to playout.valid_q[218]; 1005 of 34529 endpoints miss
      hold/func/fast: -0.10189 ns, cfg.cfg_tmpl_len[23]/Q to cfg.cfg_tmpl_len[5]/SCD; 26 of 34495 endpoints miss
      hold/func/typ: -0.073388 ns (4 endpoints); hold/func/slow: -0.003928 ns (2 endpoints); the same in shift
    OPEN  clocks       15 of 16 items passed
      port_skew/func/slow/core_clk: 0.64971 ns (at most 0.5), jbuf.capture[422]/CLK at 5.14, mean 4.49;
      25 of 149 port registers over

Against flow_12f's run: recovery, removal, output hold and pulse width now pass; clock-pin slew
passes (flow_12f: 5,261.6 ps, 330 pins over), after the ECO's regrouping of wide clock leaves;
electrical is down from 260 slew and 168 capacitance misses to SRAM pins only; setup from
-9.928 to -1.121 ns and hold from -4.958 to -0.102 ns.

Setup reads 0.5 ns worse here than in the flow's final stage (-0.621 ns), whose extraction
uses one nominal corner model; sign-off's slow corner uses the maximum RC. The worst setup and
hold paths at both corners are in ``runs/flow_13b/worst_paths.txt``. The hold misses are scan
data inputs of one configuration-register chain; the ECO's hold margin of 0.05 ns on the
flow's parasitics did not cover them.

drc passed in 4,760 s (the SRAMs are the kit's black boxes, not checked inside; density not
checked), goals passed (the five workload figures at 100); levels, faults and record had
nothing to judge (record wrote 19 figures to ``runs/signoff.csv``, which is committed from
this run). The run took 87 minutes. Figures from the record: 62,660 cells at synthesis, cell
area 2.093 mm2, wire length 10.2 m, power 89.66 mW, setup slack -1.121 ns, hold slack
-0.102 ns, 33,006 endpoints under exceptions. The verdict line::

    SIGNOFF FAIL ces (not signed off): 25 passed; failed: antenna; open: slack, clocks,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

The only failure is the stale antenna row; with it removed, every check left open is on the
pending list. That was not confirmed by a second run.
