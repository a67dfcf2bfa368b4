Bank flow gate on the ready output
==================================

The bank flow's final report of release 1.1 read -3.74 ps of setup on the path from ``u_admin.req_ready``
to the output ``req_ready`` (540 ps budget), and -3.05 ps on ``scan_out``, while the bank's whole sign-off
run gave +6.5 ps as the worst setup at SS and +17.3 ps on ``req_ready``. The flow gate stood open on it.

Worst endpoints
---------------

Func mode, SS. The flow column is the final report of release 1.1 (``6_finish.rpt``, read again in a
session on ``6_final.odb``, ``6_final.sdc`` and ``6_final.spef``), the sign-off column the bank's whole run
(``timing/func/SS/sta.tsv`` of ``build/signoff/dbc_bank``).

=================================================  ============  ============
Endpoint                                           Flow (ps)     Sign-off (ps)
=================================================  ============  ============
``req_ready`` (output)                             -3.74         +17.33
``scan_out`` (output)                              -3.05         +10.94
``stage3_malformed/D``                             +11.72        +6.55
``stage3_qlocal[5]/D``                             +12.01        +9.08
``stage3_peer[4]/D``                               +12.06        +6.69
``stage3_qlocal[1]/D``                             +12.17        +9.21
``stage3_qlocal[4]/D``                             +12.72        +8.64
``u_state.credits[1]/D``                           +14.00        +9.30
``stage3_peer[6]/D``                               +14.18        +9.18
``u_state.g_pending[2].group_flags[12]/D``         +14.22        +9.14
``stage3_peer[5]/D``                               +14.24        +9.54
``stage3_peer[3]/D``                               +14.56        +9.57
=================================================  ============  ============

Every one of them is a port path. The flow reads the outputs about 21 ps worse and the inputs about
5 ps better than sign-off.

Cause
-----

The difference lies in the clock at the port budget's reference pin, not in the extraction, the port
load or the derates. The budgets count from the register that ``at_mean_arrival`` picks as nearest the
mean clock arrival. The steps were separated in timing sessions on the same routed layout and SDC, one
change at a time, on ``req_ready``:

=========================================================================  =========  ======
Session                                                                    Slack      Step
=========================================================================  =========  ======
flow's final report: the layout tool's timer, ``6_final.sdc``, own SPEF    -3.74
the same with the sign-off extraction (``parasitics/SS.spef``)             -6.22      -2.48
the same with sign-off's reference pin (``g_pending[3].group_flags[9]``)   -5.03      +1.19
OpenSTA on the sign-off layout, sign-off SPEF and reference pin            +17.33     +22.36
=========================================================================  =========  ======

The written SDC of the clock tree stage keeps the reference pin chosen there
(``u_state.candidate_qlocal[5]``), and every later stage and the final report read it, while sign-off
sources the SDC again on the routed layout and picks another register. That is 1.2 ps on the outputs and
about 4.6 ps on the inputs (``stage3_malformed`` +11.72 with the written SDC, +7.15 with the SDC sourced
again on the flow's extraction, +6.55 at sign-off). The larger step is the clock latency of the reference
pin at the capturing edge of an output check. The layout tool's timer takes its early arrival (858.4 ps,
cell and net delays at 0.95) and credits 10.3 ps of common path, and OpenSTA takes the late arrival
(891.0 ps) without a credit::

  flow     u_state.g_pending[3].group_flags[9]/CLK   858.38   clock reconvergence pessimism 10.33   slack -5.03
  sign-off u_state.g_pending[3].group_flags[9]/CLK   891.01   clock reconvergence pessimism  0.00   slack 17.33

The flow is the stricter of the two on every output, by about 22 ps. The sign-off extraction makes the
ready net 6.5 ps slower than the flow's own (26.6 ps against 20.1 ps to the pin), so it works against the
flow's figure, not for it. Reading the SPEF once or for each corner gave the same slacks at both corners
(-3.74 ps at SS, +10.75 ps hold at FF). Port load (4 fF) and derates (5%, 10% on the RAMs) are those of
the one SDC in both.

The flow's repair could not meet the stricter check. The ready register sat at y = 84 um with the admin
logic, 87 um of wire from its pin at the south edge, on a leaf clocked 22 ps behind the reference, and the
repair after global routing stopped at -14.7 ps on it (``5_1_grt.log``).

Fix
---

The ready register is held in the rows below the key RAM, next to its pin, by a region of the floorplan
(``flow/bank/regions.tcl``). Its input ``req_valid`` enters at the same edge, and its internal loads, the
stage-3 clock gate and the state unit, had more than 340 ps of slack. The budgets and constraints are as
they were. The placement moved elsewhere too, and the chain now ends at ``stage3_queue[2]`` near the pins.

Bank rebuilt with ``THREADS=4 make bank-abstract``, then ``make bank-timing hold-buffers
check-flow-gate`` and ``signoff run signoff/dbc_bank.toml --only slack`` and ``--only clocks,electrical``
on the new layout (both pass):

=====================================================  ===============  ===============
Figure                                                 Before           After
=====================================================  ===============  ===============
flow final report, setup WNS at SS                     -3.74 ps         +9.83 ps
flow final report, setup WNS at FF                     +47.85 ps        +49.56 ps
flow final report, hold WNS at SS                      +15.71 ps        +6.21 ps
flow final report, hold WNS at FF                      +10.75 ps        +2.32 ps
flow final report, ``req_ready``, ``scan_out`` at SS   -3.74, -3.05     +16.88, +9.83
sign-off setup at SS, func                             +6.55 ps         +8.40 ps
sign-off ``req_ready`` and ``scan_out`` setup at SS    +17.33, +10.94   +41.66, +35.48
sign-off hold, worst mode and corner                   +9.7 ps          +2.02 ps (FF, scan link)
hold buffers (``make hold-buffers``)                   155              105
SLVT cells                                             14.6%            16.1%
``make check-flow-gate`` on the bank                   open (listed)    pass, unlisted
=====================================================  ===============  ===============

Left unchecked
--------------

The sign-off hold slack fell from +9.7 to +2.0 ps, on the scan link from ``u_state.wr_d2_word[58]`` to
``wr_d2_word[61]`` at FF, which is the repair's margin of 2 ps. Only the slack, clocks and electrical
checks of sign-off were run on the new bank; the whole run, the top with the new bank views, flat timing
across both levels and ``make check-hold-margin`` were not run again. The flow's timer stays about 22 ps
stricter than sign-off on every output budget.
