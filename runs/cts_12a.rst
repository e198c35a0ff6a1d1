First clock tree
================

The clock-tree stage (flow/cts.tcl) was developed on the placed database of place_12a. It
keeps the SRAM clock pins out of the tree, builds the tree with clusters of at most 8 sinks,
hangs each SRAM on the tree net whose slow-corner arrival lies closest to the register mean
less 0.9 ns, reads the port budgets again from the built tree, and repairs setup and then
hold at both corners. Three runs decided its form.

First run
---------

The register tree and the tree of the 452 clock gates branched at the clock pin. The gate
tree's root buffer sat at the centre of the gates, about 2 mm from the pin, with the pin's
modelled driver (``sg13g2_buf_4``) on the whole wire::

    clkbuf_0_core_clk/A      0.80    2.02   -1.22 (VIOLATED)     slew, slow corner
    0.280    core_clk (in)   launch branch, fast corner
    1.064    core_clk (in)   capture branch, fast corner

The 0.78 ns between the two branches was not seen by the tree builder's balancing, and no
common path removed it. Hold repair then found 11,171 endpoints (-0.751 ns, mostly scan
inputs between gated and free registers), added 1,656 buffers, stopped at -0.581 ns, and
left the integrator paths at -2.299 ns setup because it had padded their short branches.

Fix
---

Each clock port now drives one root buffer placed at the centre of its sinks, so the gate and
register trees branch from one point and the wire from the pin is common to both. The wire
is buffered after the tree (``repair_clock_nets``). The distance between trunk buffers went
from 100 to 200 um, which the kit's ``sg13g2_buf_16`` drives well within the slew limit and
which halves the trunk's stages.

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless stated)
     - first run
     - with root buffer
   * - hold endpoints before repair
     - 11,171 (-0.751 ns)
     - 4,691 (-0.451 ns)
   * - hold buffers, worst hold after repair
     - 1,656, -0.591 ns
     - 2,267, +0.073 ns
   * - setup WNS / TNS after repair
     - -2.299 / -87.8 ns
     - -0.214 / -3.48 ns
   * - register mean arrival, slow / fast
     - 4.37 / 2.50 ns
     - 4.43 / 2.28 ns
   * - SRAM offset, slow
     - 0.78 to 0.95 ns
     - 0.77 to 1.13 ns
   * - SRAM offset, fast
     - 0.23 to 0.53 ns
     - 0.31 to 0.47 ns

The remaining setup misses were the packetizer gate enables (-0.214 ns) that place_12e
later removed in the RTL. The insertion delay is large because the tree balances 3,392 free
registers against 452 gated subtrees of 4 to 74 registers each, for which the builder
inserted 611 delay buffers. The register clock pins lie within 0.63 ns of each other at the
slow corner (``make check-clocks``). Four gated subtrees (jitter-buffer banks 5 and 7) have
a slew of up to 1.17 ns at their first buffer, because a gate of size 1 drives the wire to
it. Those are not yet repaired.

Global route of this database
-----------------------------

The first global route on this database started from 27,227 overflows in the middle of the
core (a three-round trial) and ended after 50 rip-up rounds and 79 minutes with 49,804, the
rip-up spreading the overflow rather than clearing it::

    Metal2  8,293   Metal3 17,667   Metal4 12,072   Metal5 11,772   total 49,804

No routed database came of it. The cause was in the placement (place_12c.rst).
