Flow timing against sign-off on flow_13b, and the ECO stage on sign-off's corners
===================================================================================

flow_13b's final database read -0.621 ns of setup slack in the flow's final stage and
-1.121 ns in its sign-off run (record signoff_13b), on the same database. The flow extracted
once with the nominal model and read that SPEF for both of its corners. Sign-off extracts
with the same rules (``IHP_rcx_patterns.rules``), with the technology's cut resistances set
before extraction, and writes its slow and fast SPEFs from that one extraction with the
capacitance unit scaled (``*C_UNIT 1.12 PF`` slow, ``0.88 PF`` fast). Its timing sessions hold
one corner each and read ``ces_func.sdc``, where the flow reads ``ces.sdc`` with the scan
controls free.

Change
------

The flow now extracts as sign-off does (``flow/rc_corners.tcl``): the cut resistances of the
flow's settings are set on the technology, one extraction is written at its nominal
capacitance, and copies with the capacitance unit scaled 1.12 and 0.88 give the slow and fast
SPEFs. The ECO stage (extraction still in a session of its own), the final stage and the
clock check read them with ``read_spef -corner slow`` and ``-corner fast``. On flow_13b's final
database the three SPEFs equal sign-off's ``typ``, ``slow`` and ``fast`` files apart from the
date line.

Correlation
-----------

``make correlation CORRELATION_DB=<flow_13b>/flow/final/ces.odb
CORRELATION_SIGNOFF=<flow_13b>/signoff/ces`` (``scripts/correlation.tcl``), func mode, slack in
ns, TNS summed over every failing endpoint of each kind (setup, recovery and output for
setup; hold, removal and output for hold)::

    reading  constraints   corners_per_session  corner  setup_wns  setup_tns  hold_wns  hold_tns
    nominal  ces.sdc       both                 slow    -0.621     -19.703    0.021     0.000
    nominal  ces.sdc       both                 fast    1.784      0.000      -0.124    -1.194
    corners  ces.sdc       both                 slow    -1.121     -269.110   -0.004    -0.004
    corners  ces.sdc       both                 fast    1.777      0.000      -0.102    -0.751
    corners  ces_func.sdc  both                 slow    -1.121     -269.099   -0.004    -0.004
    corners  ces_func.sdc  both                 fast    1.777      0.000      -0.102    -0.750
    corners  ces_func.sdc  one                  slow    -1.121     -269.099   -0.004    -0.004
    corners  ces_func.sdc  one                  fast    1.778      0.000      -0.102    -0.750
    signoff  ces_func.sdc  one                  slow    -1.121     -269.099   -0.004    -0.004
    signoff  ces_func.sdc  one                  fast    1.778      0.000      -0.102    -0.750

The old reading is the flow's own figure of record flow_13b (-0.621 ns, -19.703 ns). With
sign-off's corners the flow reads sign-off's worst slacks to 1 ps at both corners, and its
setup TNS to 11 ps over the 1,005 failing endpoints. The 11 ps come from the scan controls
that ``ces.sdc`` leaves free: with ``ces_func.sdc`` the sums are equal. A session with both
corners reads the same as one corner a session, so no generated or gated clock mixes the
corners here. All of the 0.5 ns was the capacitance scale. The old reading was also 22 ps
pessimistic on fast-corner hold (-0.124 against -0.102 ns), since the fast corner saw nominal
rather than minimum capacitance.

Other causes checked and found equal in both:

- Derates: 5% early and late on cells and nets, from ``ces_common.sdc``, which both modes read.
- Standard-cell Liberty: the same platform files at both corners, and the same 256x32 SRAM
  view from the PDK.
- 512x64 SRAM view: sign-off reads a corrected copy of the platform's view, whose ``A_DOUT``
  ``max_capacitance`` is written ``"6.4e-14"`` (in pF, so in effect no load is allowed). The
  flow reads the PDK's own view, which gives 0.064 pF and is byte for byte the same as
  sign-off's copy at all three corners. Only the capacitance limit differs from the platform's
  file, so no delay changes, but a flow that took the platform's copy would see every
  ``A_DOUT`` pin over its limit.
- Cut resistances: the platform's RC script, which every flow stage sources, sets Via1 to Via4
  to 2 ohm and TopVia1 and TopVia2 to a tenth of the tech LEF's values; sign-off sets the
  LEF's values (Cont 22, Via1 to Via4 20, TopVia1 4, TopVia2 2.2 ohm) before extracting. The
  flow_13b final SPEF, extracted at the platform's values, is equal to sign-off's typical
  SPEF apart from the date, so this rules file does not take its via resistance from the
  technology. The flow sets sign-off's values anyway, so that the two extract the same way.

ECO stage on sign-off's corners (trial)
---------------------------------------

The ECO stage now repairs on the slow and fast SPEFs. Two further changes came with it:

- Clock leaves are regrouped only where every load is a register's clock pin or a cell that
  drives nothing (the tree's dummy loads, antenna diodes). flow_13b's ECO had also put
  ``sg13g2_buf_8`` regrouping buffers on trunk nets between clock buffers.
- A hold miss at a scan data input (``SCD``) gets a delay cell on that branch alone
  (``insert_buffer -load_pins``), replaced by a longer one or followed by another while it is
  not enough, so the functional loads of the same register output keep their timing.
  ``repair_timing -hold`` then takes the rest with the hold margin of 0.05 ns. The
  correlation above leaves nothing to add to that margin for the extraction itself.

Both trials ran the stage's script on a copy of flow_13b's routed database, 4 threads, the
router on 4 threads (the stage's setting is 8), followed by the final stage. Another route of
8 threads shared the machine during trial 1.

::

    figure                         flow_13b's ECO       trial 1              trial 2
                                   (nominal RC)         (sign-off corners)   (wider scan margin)
    before: setup WNS / TNS        -1.195 / -55.0       -1.623 / -337.8      -1.623 / -337.8
    before: hold                   -0.004               0.000                0.000
    clock leaves regrouped         514 nets, 744 bufs   84 nets, 229 bufs    84 nets, 229 bufs
    repair_design                  103 resized, 46 buf  169 resized, 49 buf  169 resized, 49 buf
    setup repair (its estimate)    -0.098               -0.219               -0.219
    delay cells on scan inputs     none                 29                   305
    hold repair                    51 buffers           19 buffers           19 buffers
    nets routed again              2,194                1,970                2,512
    antenna rounds                 19, 2, 0             18, 0                22, 6, 1, 0
    stage time                     66 min (router 12)   78 min (router 4)    110 min (router 4)
    final: setup WNS / TNS         -0.621 / -19.7       -0.833 / -82.5       -0.904 / -112.1
    final: setup endpoints missed  (sign-off 1,005)     458                  503
    final: fast hold WNS / TNS     -0.124 / -1.194      -0.087 / -0.378      -0.018 / -0.018
    final: fast hold endpoints     (sign-off 26)        16                   1
    final: slow hold               +0.021               +0.053               +0.081
    final: integrator loop         +1.205               +0.845               +0.832

"before" is the routed database as the ECO reads it; "final" is the final stage's extraction,
at sign-off's corners for the trials and at nominal RC for flow_13b's own ECO (whose database
sign-off read at -1.121 ns setup and -0.102 ns hold). Both trials ended with 0 router
violations and 0 antenna nets, and the global route of the changed nets with 0 overflow.

Setup repair ran on 1,237 failing endpoints, resized 443 cells and swapped pins on 101, but
inserted no buffer: 244 buffering attempts stopped with ``RSZ-0075 makeBufferedNet failed``.
It ended believing -0.219 ns on 4 endpoints, while the extraction afterwards read -0.833 and
-0.904 ns. The worst endpoint after both trials, ``cfg.cnt_dup_path[0]``, read -0.916 ns before
the ECO and -0.833 and -0.904 ns after it. Its path carries two ``sg13g2_dlygate4sd3_1`` hold
cells from the stages before routing (1.38 ns between them). So the repair sees the nets that
it changes as faster than they come out, and the setup misses are the main open item.

In trial 1 only scan inputs missed hold. Its 16 fast-corner misses were all scan data inputs of
registers that the ECO had just regrouped behind a clock-leaf buffer. The ECO times the
buffer's input on the old net's SPEF, which has no node at the new pin, so the pin gets the
driver's slew. For ``clock_leaf_4565576`` that was 0.02 ns at the fast corner in the ECO against
0.22 ns extracted, where the rerouted net's wire capacitance had grown from 0.11 to 0.22 pF.
The buffer's delay went from 0.046 to 0.220 ns, and ``cfg.cfg_tmpl_len[5]/SCD`` from +0.086 ns
in the ECO, just after the regrouping, to -0.087 ns. Over the 389 scan inputs behind regrouped
leaves the extracted slack was up to 0.38 ns worse than the ECO's, and every one that missed had
read under 0.3 ns in the ECO. Trial 2 gives those inputs a margin of 0.3 ns
(``eco_regrouped_scan_hold_margin``), which put 305 delay cells on scan branches (302 ``sd1``,
then 230 of them made ``sd2`` and 198 ``sd3``, and 3 more). No scan input misses hold after it.
The one endpoint left, ``jbuf.g_bank[7].entry_address[35]/D`` at -0.018 ns, is functional.
Setup came out 71 ps worse than in trial 1 with the same repair. We put that down to the route
of 542 more nets, which was not checked path by path.

Sign-off on trial 2
-------------------

``signoff run signoff/ces.toml --only slack,clocks -j 2`` on trial 2's final database (its own
output folder). Its func-mode figures, summed by ``scripts/correlation.tcl`` from its
``sta.tsv``, against the flow's final stage::

    corner  figure          flow final          sign-off
    slow    setup WNS/TNS   -0.904 / -112.120   -0.904 / -112.116
    slow    hold            +0.081              +0.081
    fast    setup           +1.738              +1.737
    fast    hold WNS/TNS    -0.018 / -0.018     -0.018 / -0.018

The command's own lines::

    OPEN  slack        36 of 39 items passed
      fail setup/func/slow_1p08V_125C: -0.90411 ns, dn_path[1]$_DFF_PN0_/Q to
           cfg.cnt_dup_path[0]$_DFF_PN0_/D; 503 of 34529 endpoints miss, by 112.1 ns in all
      fail hold/func/fast_1p32V_m40C: -0.017667 ns, jbuf.slot_word[11]$_DFF_PN0_/Q to
           jbuf.g_bank[7].entry_address[35]$_DFF_PN0_/D; 1 of 34495 endpoints miss
      (hold/shift/fast the same)
    OPEN  clocks       14 of 16 items passed
      fail slew/func/typ_1p20V_25C: 222.31 ps (at most 150), rx_parse.no_path$_DFFE_PN0P_/CLK;
           4 of 16422 pins over (slew/shift/typ the same)

Hold at the typical and slow corners now passes (flow_13b: -0.073 and -0.004 ns). The
port-register skew passes at every corner, 0.4185 ns at the slow one (flow_13b: 0.650 ns, 25 of
149 port registers over), with no regrouping buffer in the trunk.

The clock-pin slew at the typical corner fails again on four registers (``cfg.pl_lops[5]``,
``cfg.pl_state[8]``, ``rx_parse.header_end[2]``, ``rx_parse.no_path``; flow_13b's run passed it).
Each hangs on a tree net that also drives the next tree level's ``sg13g2_buf_16``, which the
ECO no longer regroups (slew at the slow corner 0.20 to 0.26 ns, over the 0.13 ns trigger).
Regrouping only the register loads of such a net, and leaving its buffer load on the driver,
would mend them without a stage in the trunk; that is not yet written or tried.

What was not checked
--------------------

- Only slack and clocks were run on trial 2; electrical, routing, antenna, DRC and LVS were not.
- The setup repair's optimism on the nets that it changes (above) is seen but not measured net
  by net.
- The 0.3 ns margin for regrouped scan inputs rests on trial 1 alone.
