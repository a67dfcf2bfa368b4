Top level, timing eco
=====================

After the receive channel (run record "Top level, receive path"), the routed top missed sign-off timing on a
handful of paths of other kinds::

  fail setup/func/SS: -0.013604 ns, g_port[1].u_ingress_fifo.entry_valid_q[1]$_SDFF_PP0_/QN to g_port[3].u_ingress_fifo.read_select_q[6]$_SDFFE_PP0P_/D; 4 of 13311 endpoints miss
  fail hold/func/FF: -0.000806 ns, rx_in_data[108] to u_rx_stage.rx_out_data[108]$_DFF_P_/D; 12 of 13331 endpoints miss

The flow's own final report read -28.3 ps of setup on a drain group path and +2.2 ps of hold on the same
receive input, against the flow's hold margin of 10 ps. The receive flip-flops in the channel are clocked
about 22 ps after the reference register of the port budgets, so a receive input's minimum path is short by
that much.

Stage
-----

``make top-eco`` runs ``flow/common/eco.tcl`` on the routed database (``5_route.odb``) with the final
extraction of the flow (``6_final.spef``) at both corners. It repairs setup to a margin of 8 ps and hold to
5 ps, keeps every existing cell where it is (locked through the detailed placement, so that only new and
resized cells move), removes the wires of every net on a new, resized or moved cell, routes them again
incrementally, and writes the result as the flow variant ``eco``, whose finishing steps (final report,
extraction, GDS merge) run as before. The sign-off configuration, the own checks and the hand-off views read
that variant. The router's markers are counted into ``5_4_eco.json``, which the flow gate reads.

A first setting with a hold margin of 12 ps put 1,650 hold buffers on 313 endpoints and was stopped. With 5 ps
the repair put in 630 hold buffers and resized 160 cells for hold and 37 for setup.

Results
-------

==========================================  ==================  ==================
Figure                                       Before the eco      After the eco
==========================================  ==================  ==================
setup WNS, flow final report                 -28.3 ps            +0.8 ps
setup TNS, flow final report                 -127.6 ps           0
hold WNS, flow final report                  +2.2 ps             see sign-off
setup, sign-off (func, SS)                   -13.6 ps, 4 ends    met
hold, sign-off (func and shift, FF)          -0.8 ps, 12 ends    met
nets routed again                            \-                  3,266
router violations                            0                   0
placed cells                                 26,142              26,772
SLVT share                                   23.5%               23.0%
==========================================  ==================  ==================

Sign-off figures come from ``signoff run signoff/inkberry_dbc.toml --only slack,electrical,... --out
build/signoff_runs/top_eco2`` on the eco variant, which passed every slack and electrical item and failed
only on the pending rows that nothing fails under any more.
