Sign-off on the ECO revision (eco_layout_14c)
=============================================

``signoff run signoff/ces_eco.toml --release -j 8 --out build/signoff/ces_eco``, on the final
database, GDS and patched synthesis netlist of eco_layout_14c. The base for ``[frozen]`` is
flow_14c's final database. It ran twice.

1. At 7777ebb with the ECO revision's record rows and hand-off views committed, 18 minutes::

       FAIL  antenna      0 of 1 items passed, 104 s
           fail nets: 1 nets break an antenna rule: cfg.cfg_tx_seq[38] on Metal2 at _81851_/A
           (ratio 231.62, at most 200.00)
       SIGNOFF FAIL ces_eco (not signed off): 32 passed; failed: antenna; not applicable: levels

2. After the antenna split (commit 2e6a31e, runs/eco_layout_14c.rst) on the new final
   database, 26 minutes::

       PASS  antenna      1 of 1 items passed, 122 s
       SIGNOFF PASS ces_eco: 33 passed; not applicable: levels

In both runs every other check passed: lock, rebuilt (9 of 9 ECO views), design, size, bench (16 of 16),
structure, placement, crossings, grid, equiv (against the resynthesized patched RTL), parasitics,
electrical (19 of 19), macros, slack (39 of 39), corners, exceptions, constrained, clocks,
sdc, frozen (ports, pins, pin order, outline and clock tree, with the new register as the one
allowed change), coverage, routing, power, gatesim (24 of 24), mutants, ir, rtl (against the
patched RTL), lvs, drc, goals, faults (5 of 5 planted faults in the hold caught) and record.

.. list-table::
   :header-rows: 1

   * - figure
     - flow_14c (base)
     - eco_layout_14c
   * - setup at slow / hold at fast
     - +0.1223 / +0.0499 ns
     - +0.0954 / +0.0514 ns
   * - register clock skew, port-register skew
     - 0.493 / 0.211 ns
     - 0.501 / 0.209 ns
   * - power (typical, bench workload)
     - 84.21 mW
     - 84.33 mW
   * - static IR drop (worst rail)
     - 0.081%
     - 0.078%
   * - placed cells, cell area
     - 94,819, 1,981,546 um2
     - 95,295, 1,989,495 um2
   * - synthesized cells
     - 62,660
     - 62,697
   * - coverage, lines / branches
     - 98.2% / 96.2%
     - 98.2% / 96.2%
   * - DRC, LVS
     - clean
     - clean

The antenna net
---------------

``cfg.cfg_tx_seq[38]`` is a base net that lost its wire when a neighbouring cell moved to make
room for the new cones. The same net broke the rule on the flow_14b prototype (234.3). Three
rounds of ``repair_antennas`` in the layout stage and three in the repair round left it at
231.62. A ``sg13g2_buf_4`` beside ``_81851_/A`` mended it, with no change to the timing
figures above, which come from the second run. DRC in both runs left out the kit's extra
rules, as a release of over 10,000 cells does, and density was not checked. A run without
``--release`` was not made on the ECO revision.
