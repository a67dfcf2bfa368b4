Key mismatch alarm in metal
===========================

Release 1.3 adds the key mismatch alarm (Inkberry-DBC Specification, section Key mismatch alarm) to the
release 1.2 top in metal alone. The case is ``eco/key_mismatch_alarm``: the patch against release 1.2's
RTL, which ``rtl/`` already holds, and the change file. The base is the release 1.2 top rebuilt from
committed files, with ``rtl/`` and the patch taken back as its RTL (``make base-rtl``). In this build the
base's synthesis stamp matched release 1.2's, so every stage of the top's flow, the eco included, reported
its inputs unchanged, and the base RTL equals ``rtl/`` of commit ``3ab02e5``. ``make top-release`` then
ran the change on the eco's ``6_final.odb``. The bank is not changed.

Mapping onto spares
-------------------

Each port's detector decodes its verdict registers from their QN outputs, in the spare group nearest them
in the north strip: ``NOR2`` of valid and bit 15, ``NAND2`` of bits 14 and 13, ``NOR2`` of bit 12 with that,
and a ``NAND2`` of the two, which is low on a key mismatch. The four active-low outputs are ANDed along the
strip toward port 1 (an ``OA21`` in ``cover_5`` for ports 3 and 2, an ``OA21`` and an ``OA22`` in
``north_verdict`` for ports 0 and 1 and the east half), each with its spare inputs on the group's tie-low
net. The result runs down the receive channel on the ``BUFx8`` of ``cover_22``, ``cover_7`` and
``cover_30`` to ``cover_8`` (102.5, 137.4 um), which stands 10 to 23 um from every register port net that the
alarm taps.

==============================  ===========================================================================
Spares in ``cover_8``           Function
==============================  ===========================================================================
``inv_1``                       the alarm's set, a mismatch on any port
``nand2_0``                     not (a request taken and the address is STATUS), from the decode's
                                ``start`` and address nets
``tiehi``, ``ao21_0``           not (write and ``wdata_q[12]``), from the two registers' QN, the AO21 with
                                its A2 on the group's tie-high cell as an OR
``nor2_0``                      the clear
``nor2_1``                      hold: the alarm and not the clear
``oa21_0``                      next alarm: (set or hold) and the south strip's stage C reset
``reg_0``                       ``u_reg_port.mismatch_seen_q``, clock ``clknet_leaf_92_clk``, scan between
                                ``g_port[2].u_ingress_fifo._0695_`` and
                                ``g_port[2].u_ingress_fifo.g_entry[1].doorbell_q[8]``
``inv_0``, ``oa22_0``           STATUS read strobe (the input of ``rdata_q[26]``) and the alarm, into
                                ``rdata_q[12]``
==============================  ===========================================================================

Release 1.2's synthesis keeps every register, so ``u_reg_port.rdata_q[12]`` is in the base layout with its
input on a tie cell, in a chain and on the register port's clock leaf. The change moves that input to the
``OA22`` and takes no spare register for it (design review row W1). The alarm's reset is the south strip's
stage C, the reset in the STATUS read strobe, and not stage B, which also stands beside the register port
(row W2). The change takes 32 spares of 8 groups: 19 in the north strip, 3 buffers in the north channel and
10 in the spine.

Stage
-----

::

  [INFO FLW-0973] change: spare_cover_8_reg_0, clock clknet_leaf_92_clk, scan between g_port\[2\].u_ingress_fifo._0695_ and g_port\[2\].u_ingress_fifo.g_entry\[1\].doorbell_q\[8\]$_DFF_P_
  [INFO FLW-0974] change: 32 spares taken, 70 nets to route, 0 emptied
  [INFO FLW-0975] change: routed in 3.887 s, 0 router violations, 0 new wiring faults
  [INFO FLW-0976] change: 0 other nets with other wiring (moved_nets.txt)
  [INFO FLW-0979] change: 0 cells added, removed or moved
  [INFO FLW-0977] change: stage took 7.917 s

The whole ``make top-release`` (patched copy, synthesis of the changed RTL, stage, final report, GDS and
timing of base and change) took about 2 minutes with ``THREADS=4``. Synthesis of the changed RTL gives 16,282
cells and 6,035 registers against 16,186 and 6,034, with ``u_reg_port/mismatch_seen_q`` the only new
register. The 70 changed nets use V1 (with its M1 landings on the cell pins) to V6 and M2 to M7. The
frozen check holds V7, M8, V8 and M9 and every cell as in the base. Rerun after the stage began to write the
list of the spares it took, the stage gave the same DEF and netlist.

Timing of the changed paths
---------------------------

Base and change timed by ``make top-change-timing`` in both modes, first with the flow's extraction and
then with the SS parasitics of the two whole runs (release 1.2's release run and this release's), as
``CHANGE_TIMING=timing_signoff``. Setup at SS, hold at FF, worst path through each net, ps:

================================================  ==============  ==============
Net                                               Base            Change
================================================  ==============  ==============
whole top, flow's extraction                      +1.49 / +9.12   +1.48 / +7.75
whole top, sign-off parasitics                    +8.82 / +8.91   +8.82 / +7.29
worst changed net (port 3's detector, bit 12)     absent          +150.2 / +171.4
alarm's own loop (``change_alarm_seen_n``)        absent          +516.9 / +7.3
clear (``change_alarm_clear``)                    absent          +310.9 / +59.6
read data bit (``change_alarm_read``)             absent          +170.0 / +47.9
reset net ``net18535`` (new load)                 +127.8 / +121.7 +116.1 / +125.9
``start`` of the register port (new load)         +166.7 / +48.2  +126.6 / +55.9
QN of port 0's bit 14 (new load)                  +241.8 / +13.2  +185.0 / +17.7
================================================  ==============  ==============

The review's estimate that the detector path would miss by about 250 ps (row W3) did not hold: the worst
changed path has 150.2 ps of setup slack at SS with sign-off parasitics. The top's worst setup path lies
outside the change. Its worst hold at FF in sign-off is +6.4 ps on ``rx_in_data[469]``, outside the change,
against +6.5 ps in release 1.2; the new register adds itself to the 6,035 top registers whose mean arrival
sets the port budgets. The next worst, +7.3 ps, is the new scan link from the alarm register into the FIFO
entry, where a metal-only change can add no hold buffer.

Sign-off of the changed top
---------------------------

``signoff run signoff/inkberry_dbc.toml -j 8 --record --out build/signoff/inkberry_dbc``, whole, on commit
``d7355fd`` with the working tree of ``4725074``, after the bank's whole run (SIGNOFF PASS, 27 passed)::

  PASS  frozen       10 of 10 items passed, 90 s
  PASS  equiv        6 of 6 items passed, 428 s
  PASS  rtl          6 of 6 items passed, 828 s
  OPEN  ir           0 of 2 items passed, 993 s
        fail drop/VDD: 3.0943 % (at most 2), 21.7 mV at g_bank[5].u_bank (173.724, 233.82) [open: tool: ...]
        fail drop/VSS: 3.7719 % (at most 2), 26.4 mV at g_bank[3].u_bank (112.716, 233.818) [open: tool: ...]
  PASS  drc          3 of 3 items passed, 1351 s
  PASS  mutants      2 of 2 items passed, 1411 s
  SIGNOFF OPEN inkberry_dbc (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, record

Frozen keeps base layers, placement, ports, pins, pin order, outline and V7 to M9 with 0 changes, and gives
``nets_rerouted=70``. It also gives ``cells_added=1`` while its placement and base layers items report no
change. The cell is ``spare_cover_8_tiehi`` (``TIEHIx1_ASAP7_75t_L``), read from the check's own
netlists: in ``frozen/start.v`` of the run ``build/signoff/inkberry_dbc.frozen`` (``--only frozen`` on the
rebuilt layouts of this change) it stands as ``spare_cover_8_tiehi ();`` with no pin connected, and in
``frozen/final.v`` it drives ``change_alarm_high``. Its name, master, place and orientation are the same in
the check's instance tables of both layouts (``frozen/start.txt`` and ``frozen/final.txt`` are equal), and
both netlists hold 61,364 instances under the same names and masters. So ``cells_added`` counts the cells of
the final netlist that have a connection there and none in the start netlist; a spare tie cell whose output
the change connects for the first time counts as added, although no cell was placed. The drop
rows, tried again with sign-off 1.6d, give the figures of release 1.2 to the fourth digit.
``make equiv-release`` proves the changed netlist against ``rtl/`` in 10 s. An earlier ``--only`` run of
the layout checks (out ``build/signoff_runs/release_layout``) passed the same 20 checks.

What failed on the way
----------------------

- The first views of the changed top stopped, because the views' make include read the configuration's
  ``files.def`` with its ``$change`` variable unexpanded. It now expands the configuration's ``[vars]``.

Not run
-------

Scan test patterns were not generated again. The shift hold of the new scan links rests on the sign-off
slack check, since the scan shift check runs without delays.
