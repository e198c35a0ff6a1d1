Free-register activity and RTL clock gates
==========================================

Release 1.0 draws 84.21 mW in sign-off's power at the typical corner on the bench workload,
and release 1.1 must reach 75.8 mW. Of its 16,422 registers, 3,845 are free: they are
clocked in every cycle and sit on the free clock tree. In sign-off's per-instance power of
flow_14a a free register drew 5.29 uW on average and a register behind a closed gate
about 1.1 uW. The typical Liberty gives ``sg13g2_sdfrbpq_1`` 0.0214 pJ at its clock pin for
each cycle with D equal to Q (2.5 uW at 117.6 MHz), and its 2.9 fF pin adds about 0.5 uW,
so a register clocked while it holds costs about 3.0 uW. We measured how often each free
register holds its value and gated the RTL registers where that is worth more than 0.1 mW.

Measurement
-----------

``scripts/register_activity.py`` takes a synthesized netlist, finds its free registers with
``scripts/enable_groups.py`` and pairs each one with its RTL bit by name (``jbuf.capture[257]``
is bit 257 of the flattened ``capture`` of ``jbuf``). It builds the bench with Verilator
5.046 and a VCD of the design, bound in from a module of its own so that the bench stays as
it is, and makes the nine runs of ``design.json`` in their order, each with
``+period_ns=8.5``. Every run must end in ``BENCH PASS``. A register holds in a cycle of its
own clock when its bit does not change. The word hold counts the cycles in which no bit of
one RTL word changes (a bank of ``capture``, a path of ``valid_q``), which is what a clock
gate can use. On the synthesized netlist of release 1.0 (7538437) as ``NETLIST``:

::

    python3 scripts/register_activity.py NETLIST --tsv build/activity/base.tsv \
      --word jbuf.capture=64 --word nco.phase=32 --word playout.valid_q=32 \
      --word cfg.read_select=17 --word bank_count=3
    run test=workload: 15564 core_clk and 2572 ref_clk cycles
    run test=depth: 57298 core_clk and 9468 ref_clk cycles
    free registers 3845 in 395 groups

Verilator stops with an internal error in ``V3Localize`` on the bench's clock task when
tracing is on, so the traced build uses ``-O0``. Six small groups (40 registers, for example
``rx_parse.role``) could not be paired whole with the dump and are left out of the table.

The workload run is the one that sign-off's power reads, so its column decides. The saving
is an estimate: registers x word hold x 3.0 uW, less 9 uW for one gate, which is the gate's
2 uW and its share of the free tree as one more load on it (34.52 mW of free clock buffers
over about 4,900 loads in flow_14a). It leaves out the free-tree buffers that the gated
registers no longer need. The table below assumes one gate for each group, and the table of
changes counts the gates that were built.

.. list-table:: Free groups of release 1.0 by estimated saving (top 25)
   :header-rows: 1

   * - RTL register
     - free registers
     - words
     - bit hold, workload
     - word hold, workload
     - word hold, all runs
     - estimated saving, mW
   * - ``jbuf.capture``
     - 512
     - 8
     - 0.994
     - 0.988
     - 0.992
     - 1.51
   * - ``playout.valid_q``
     - 372
     - 12
     - 1.000
     - 0.998
     - 0.997
     - 1.10
   * - ``cfg.read_select``
     - 180
     - 12
     - 1.000
     - 0.998
     - 0.998
     - 0.53
   * - ``rx_reorder.e_remain``
     - 144
     - 48
     - 1.000
     - 1.000
     - 1.000
     - 0.42
   * - ``jbuf.wr_data``
     - 64
     - 1
     - 0.809
     - 0.592
     - 0.739
     - 0.10
   * - ``cfg.pi_integ_read``
     - 32
     - 1
     - 0.999
     - 0.997
     - 0.997
     - 0.09
   * - ``cfg.nco_freq_read``
     - 32
     - 1
     - 0.999
     - 0.995
     - 0.995
     - 0.09
   * - ``cfg.read_stage``
     - 32
     - 1
     - 0.998
     - 0.986
     - 0.987
     - 0.09
   * - ``cfg.read_data``
     - 32
     - 1
     - 0.996
     - 0.984
     - 0.986
     - 0.09
   * - ``cfg.exec_word1``
     - 32
     - 1
     - 0.995
     - 0.984
     - 0.988
     - 0.09
   * - ``pi.p0_remote``
     - 32
     - 1
     - 0.991
     - 0.982
     - 0.972
     - 0.09
   * - ``rx_parse.stage_word0``
     - 32
     - 1
     - 0.999
     - 0.981
     - 0.978
     - 0.09
   * - ``cfg.cmd_word0``
     - 32
     - 1
     - 0.999
     - 0.981
     - 0.978
     - 0.09
   * - ``pay_time``
     - 32
     - 1
     - 0.998
     - 0.980
     - 0.996
     - 0.09
   * - ``cfg.header_data``
     - 32
     - 1
     - 0.987
     - 0.960
     - 0.961
     - 0.08
   * - ``cfg.hdr_data``
     - 32
     - 1
     - 0.987
     - 0.960
     - 0.961
     - 0.08
   * - ``rx_reorder.e_distance``
     - 30
     - 6
     - 0.999
     - 0.998
     - 0.994
     - 0.08
   * - ``tsu.gray_crossing.first_stage``
     - 32
     - 1
     - 0.995
     - 0.835
     - 0.836
     - 0.07
   * - ``playout.s2_time``
     - 32
     - 1
     - 0.990
     - 0.835
     - 0.836
     - 0.07
   * - ``playout.s1_time``
     - 32
     - 1
     - 0.990
     - 0.835
     - 0.836
     - 0.07
   * - ``pktz.rx_time``
     - 32
     - 1
     - 0.990
     - 0.835
     - 0.836
     - 0.07
   * - ``pi.p0_local``
     - 32
     - 1
     - 0.990
     - 0.835
     - 0.836
     - 0.07
   * - ``ev_local``
     - 32
     - 1
     - 0.990
     - 0.835
     - 0.836
     - 0.07
   * - ``cfg.tsu_time``
     - 32
     - 1
     - 0.990
     - 0.835
     - 0.836
     - 0.07
   * - ``pi.p1_delta``
     - 32
     - 1
     - 0.982
     - 0.820
     - 0.812
     - 0.07

``nco.phase`` (384 registers) holds in 5.6% of the workload's cycles, since every path's
accumulator adds its frequency word at every edge. It is needed in every cycle and stays
free, as do the ``tsu`` synchronizer stages and everything in ``pi``.

RTL changes
-----------

Only the first four groups save more than 0.1 mW each. ``jbuf.wr_data`` (0.10 mW) changes
with every word that the reorder unit writes or clears, and was left as it is. Each change
keeps the register's value in every cycle, so the outputs are the same cycle for cycle.

.. list-table::
   :header-rows: 1

   * - RTL register
     - load condition
     - gates
     - registers gated
     - estimate, mW
   * - ``jbuf.capture``
     - one edge after an access of the bank (``access_q``, through ``ces_clock_gate``)
     - 8
     - 512
     - 1.45
   * - ``playout.valid_q``
     - a cycle that writes the path's ``valid_d`` (``valid_load``)
     - 12
     - 384
     - 1.01
   * - ``cfg.read_select`` and the rest of the address decode
     - one edge after a command capture or a change of ``tag3.ring`` (``address_moved``)
     - 1
     - 223
     - 0.66
   * - ``rx_reorder.e_remain``
     - the entry's timer step 6, a count not zero, or the entry's creation (``remain_load``)
     - 6
     - 144
     - 0.38

Notes on the conditions:

* The macro model changes ``A_DOUT`` only at an edge with a read, and the capture loads after
  writes too, so that a macro which shows write data on its output is still followed.
* ``access_q`` and ``address_moved`` reset to one. The first edge after a reset then loads
  the capture and the decode as the free registers did.
* ``address_moved`` follows the only inputs of the decode (``ring_word0`` and ``tag3.ring``).
* A disabled path still loads ``valid_q`` in every cycle, because the disable branch writes
  ``valid_d``.
* The four conditions together total 3.5 mW, about 4% of release 1.0's power. The 75.8 mW
  goal needs 8.4 mW, so these changes alone do not reach it.

Checks
------

``make model-test cases-check tb-run tb-smoke tb-p16 tb-p24 xcheck eco-rtl eco-test`` passes
on the changed RTL: the 9 runs at 12, 16 and 24 paths, the smoke runs, the four-state check,
and the ECO patch, which still applies, with its 12 runs. We also compared the ports of the
design and every bench signal, as dumped from the bench, between release 1.0's RTL and the
changed RTL on the nine runs and the ``config_nco`` smoke run. All ten runs are equal in
every value change.

Sign-off's function checks on the changed RTL:

::

    signoff run signoff/ces.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/gate
    FAIL  lock         2 of 3 items passed, 1 s
            fail files: 1 of 42 locked files are missing or changed: signoff/ces.limits.toml
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        13 of 13 items passed, 54 s
    PASS  coverage     3 of 3 items passed, 76 s
    PASS  mutants      2 of 2 items passed, 510 s

Lines are covered at 98.2% and branches at 96.2%, and no line of the four changes is in
``uncovered.txt``. The mutants are caught 27 of 30 over all modules and 20 of 20 in control
logic. The survivors are 17, 21 and 25, as before the change, and none is new. The lock
fails because this branch's ``signoff/ces.limits.toml`` lacks the release 1.1 power goal
(``power_mw`` at most 75.8) that the locked copy holds. No RTL change touches that file.

Synthesis
---------

``make synth`` on the changed RTL, with ``scripts/enable_groups.py`` on its netlist:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - changed RTL
   * - registers
     - 16,422
     - 16,431
   * - clock gates
     - 452
     - 479
   * - gated registers
     - 12,577
     - 13,840
   * - free registers
     - 3,845
     - 2,591
   * - cells
     - 62,670
     - 62,656
   * - area with the SRAMs
     - 2,621,106 um2
     - 2,621,838 um2

The nine new registers are the eight ``access_q`` flags and ``address_moved``. The 27 new
gates are the 8, 12, 1 and 6 of the table. The release 1.0 figures are those of its own
``cells.txt``. The clock-gate size record gives 62,660 cells for flow_14a, ten fewer.

Enable duty
-----------

A traced build of the changed RTL sampled the four enables at each ``core_clk`` edge of the
workload run (15,564 edges, a one-off parse of the VCD that is not committed):

.. list-table::
   :header-rows: 1

   * - enable
     - gates
     - mean duty
     - change rate of the word
     - estimate with the duty, mW
   * - ``access_q``
     - 8
     - 3.05%
     - 1.2%
     - 1.42
   * - ``valid_load``
     - 12
     - 12.4%
     - 0.2%
     - 0.87
   * - ``address_moved``
     - 1
     - 3.2%
     - 0.2 to 2.1%
     - 0.64
   * - ``remain_load``
     - 6
     - 0.5%
     - 0.0%
     - 0.38

``valid_load`` is open far more often than ``valid_q`` changes, because it also fires in
cycles that rewrite ``valid_q`` unchanged. The playout gate thus saves about 0.14 mW less
than its word hold promised, and the four together about 3.3 mW.

Not checked
-----------

* Sign-off's power, timing and layout. The savings are estimates from the activity above,
  not measurements, and need a full flow run and sign-off's power check.
* How long paths stay disabled in the workload, and which term of ``valid_load`` fires most.
* The effect on the free clock tree (about 1,250 fewer loads) and on the routed base, which
  the ECO revision is built on.
