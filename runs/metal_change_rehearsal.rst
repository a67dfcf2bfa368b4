Metal-only change rehearsal
===========================

These runs were made on the release 1.2 layouts as they stood before commit ``143f38b``, which raised
the bank's hold repair margin to 6 ps. The bank and the top built since then differ, and the rehearsal has
not been repeated on them.

Release 1.2 holds spare cells in the base layers of both levels: 8 groups in the bank (4 named and 4 cover
groups, 136 cells) and 40 at the top (8 named and 32 cover groups, 680 cells). Each group has 17 cells, 15
logic cells (two of them SDFHx1 registers) and a tie-low and a tie-high cell. This record rehearses a change in
metal alone at each level on the final 1.2 base layers, with two small changes that the block's users could ask
for late. Each change is a patch against ``rtl/`` and a change file in ``tests/cases``, and ``make
bank-change`` or ``make top-change`` with ``CHANGE=tests/cases/NAME`` takes it from the released routed database
to a sign-off of its own. Neither change is part of the specification.

A first rehearsal ran on an interim 1.2 base, whose groups had 16 cells and were placed ahead of the
placement's repair, under other names. The change files were mapped onto the final base's groups again, and
every figure below is from the final base unless it is marked as from the earlier base.

Changes
-------

``rehearsal_key_refusal`` (bank). A bank keeps a flag that is set when it gives a doorbell the verdict 0x9
(key mismatch), and cleared by reset and by each command completion of the bank. The flag is returned in bit
2 of the install status, which no status uses, so a requester that reads status 0x4, 0x5 or 0xC learns that
keys were probed in that bank since its previous command. By the register port's RTL, the bit reaches
``reg_rdata[3:0]`` in the command's acknowledge and in STATUS unchanged. In the RTL the flag is ``u_admin.key_refused`` and the refusal
``key_refusal`` from the lookup unit.

``rehearsal_coalesced_verdict`` (top). Each verdict port sends an accepted and coalesced doorbell's verdict
0x1 as 0x0, so that a peer can't tell whether its queue was already pending. Bit 12 of the verdict
register is loaded only together with bit 15, which keeps the rejections 0x9 and 0xB as they are. The egress
word and its coalesced count are unchanged.

Both change the function that the locked testbench holds for release 1.1, so their function rests on the
``equiv`` check (the layout against the resynthesized patched RTL) and the ``rtl`` check (against the patched
RTL itself). The testbench was not run on them.

Mapping onto spares
-------------------

The change file is Tcl with three commands. ``gate SPARE PIN NET ...`` connects a spare's pins, where a net
is either ``INSTANCE/PIN`` (the signal on that pin, at the buffered copy nearest the spare) or the name of a
new net. ``rewire INSTANCE/PIN NET`` moves one pin to another net. ``register SPARE D NET QN NET`` also joins
the spare register to the nearest ungated leaf of the register clock tree, to the scan enable of the nearest
register and into the scan chain just ahead of that register.

The spare distances below run from a group's point, as the place stage's spares table gives it, to the
nearest pin of the net that a spare taps. The bank change taps the stage-5 status registers and the verdict
register's next ``vrd_valid`` at y = 31 to 44 um, and the command completion registers at y = 15 um. No group
lies within 25 um of both, so the change takes two groups, each beside the logic that it taps. The named group
``drain`` (8.02, 47.72) decodes the refusal, 4.4 to 17.0 um from its five tapped nets. The cover group
``cover_0`` (9.72, 10.34) holds the flag and status bit 2, 2.2 to 5.8 um from its three tapped nets. The
refusal runs between the two groups on a new net of about 37 um.

==========================  ==========================================================================
Spare                       Function
==========================  ==========================================================================
spare_drain_nor2_0          stage-5 status bits 3 and 0 both set (from the registers' QN)
spare_drain_nand2_0         status bit 2 or bit 1 set
spare_drain_nand2_1         with the verdict register's next ``vrd_valid``
spare_drain_nor2_1          ``key_refusal``: a verdict 0x9 is loaded
spare_cover_0_xor2_0        neither reset nor a command completion (not reset against the next
                            ``cmd_done``)
spare_cover_0_inv_0         the flag from the register's QN
spare_cover_0_oa21_0        next flag: (refusal or flag) and neither reset nor completion
spare_cover_0_reg_0         ``u_admin.key_refused``, clock ``clknet_leaf_14_clk``, ahead of
                            ``stage4_key[0]`` in the bank's chain
spare_cover_0_ao21_0        next ``cmd_status[2]``: the old next state, or the flag at a completion
==========================  ==========================================================================

On the final base the reset reaches the completion registers only through inverters that the placement's
repair added (``rebuffer362``, ``rebuffer363``, then synthesis's own ``u_state._3248_``). The change file
follows buffered copies only, and the nearest copy of ``reset_sync``'s QN lies 74 um from ``cover_0``. The
flag's clear therefore takes the inverted reset on ``u_state._3248_/Y``, 2.2 um away, in an XOR where the
earlier base had an XNOR. Either gate stands for a NOR, because the next ``cmd_done`` is already low while
reset is high. The spare register keeps its spare's name (see What failed on the way). The nets cut are the
old ``D`` net of ``cmd_status[2]``, the tie nets of ``drain`` and ``cover_0`` and the scan link ahead of
``stage4_key[0]``. The nets joined are the four status QN nets, the next ``vrd_valid`` and ``cmd_done``, the
inverted reset ``u_state._1246_``, the clock leaf and the scan enable ``net356``.

The top change takes one OA21 beside each verdict port, with A2 left on its group's tie-low net, as ``A1 and
B`` of the next bits 12 and 15, into the ``D`` pin of bit 12:

======  ================================  ===========================
Port    Spare                             Distance to bits 12 and 15
======  ================================  ===========================
0       ``spare_cover_6_oa21_0``          2.3 and 2.9 um
1       ``spare_north_ingress_oa21_0``    6.2 and 12.2 um
2       ``spare_cover_5_oa21_0``          4.4 and 23.3 um
3       ``spare_cover_11_oa21_0``         5.4 and 5.8 um
======  ================================  ===========================

The named verdict group ``north_verdict`` lies nearest port 1 (1.6 and 7.6 um), but the router left three
end-of-line faults on M2 at its OA21's pins (see What failed on the way), so port 1 takes the OA21 of the
ingress group beside it. Port 2's bits 12 and 15 lie 27 um apart, and ``cover_5`` beside bit 12 is the only
group within 25 um of both. Every tap of both changes is within the spare distance of 25 um.

Stage
-----

``flow/common/metal_change.tcl`` reads the released ``6_final.odb`` with its fill, starts an incremental
global route, runs the change file, and removes the wires of every net that lost a pin. A net that only
gained one keeps its wires and gets a branch. On the earlier base a first run that routed the clock leaf anew
moved its arrival and cost 11 ps on ``drn_data[16]`` (12.9 to 1.8 ps in the flow's extraction), which led to
this rule. On a scratch copy of the release 1.1 bank the router moved 20 other nets to make room, so every
other signal net is made special for the route, which lets the router treat its wires as fixed, and regular
again afterwards. The stage then checks that no router violation and no new wiring fault is left, that every
other net's DEF wiring and every supply strap is unchanged, and that no cell was added, removed or moved, and
stops before it writes the database otherwise. It writes ``6_1_fill.odb`` of the variant ``NAME``, whose final
report (extraction, netlist, DEF) and GDS merge are the flow's own. ``make bank-change-fault`` runs the bank
change with a bad change file (``rehearsal_key_refusal_fault.tcl``) that also removes the wires of an
untouched net and moves an unused spare by one site, and sees the stage stop::

  [ERROR FLW-0978] change: 3 router violations, 1 new wiring faults, 1 other nets moved, 1 cells moved

==============================  =========================  ==============================
Figure                          Bank, key refusal          Top, coalesced verdict
==============================  =========================  ==============================
spares taken                    9 (8 gates, 1 register)    4 gates
nets routed (stage and frozen)  22                         16
other nets with other wiring    0                          0
router violations               0                          0
stage run time                  0.6 s (route 0.3 s)        7.1 s (route 3.4 s)
whole target                    14 s                       36 s
==============================  =========================  ==============================

The whole target holds the patched copy and its synthesis, the stage, the final report, the GDS, the
timing of base and change, and for the bank its views. The top's figure adds the 3 s of its synthesis,
which ran in an earlier trial (see What failed on the way), to the 33 s of the run that passed. The router
wrote 5.9 um of four top nets as taper, where their non-default rule could not be kept away from pins, and
the routing check passed with its note that such nets are held to the LEF's spacing.

Synthesis
---------

The patched copies were synthesized with ``tools/synth.tcl`` as files.synth. The bank's netlist has one
register more (``u_admin.key_refused``, 988 against 987) and 4,184 cells against 4,134. The difference is larger
than the change, because synthesis maps the unchanged drain and state units differently with the changed
lookup and admin units beside them (``u_drain`` 336 to 370 cells). On the earlier base, whose synthesized
netlist had the same 4,134 cells, the synthesis of the unpatched RTL reproduced the base exactly. The top's
netlist has 16,216 cells against 16,225 and the same 6,034 registers. equiv compares register by register, so
the layout is proved against either netlist however it was mapped.

Sign-off
--------

Each run was ``signoff run CONFIG --only frozen,equiv,rtl,routing,drc,lvs,slack,clocks,electrical -j 4``
with its own ``--out``:

- ``signoff/dbc_bank_change.toml``, out ``build/signoff_runs/rehearsal_key_refusal``: frozen, equiv, rtl,
  routing, drc, lvs, slack, clocks and electrical pass, ``SIGNOFF PARTIAL dbc_bank-rehearsal_key_refusal
  (not signed off): 9 passed`` and the rest not run. Frozen: ``cells_added=0 cells_removed=0
  cells_resized=0 cells_moved=0 nets_rerouted=22``. 3 min 16 s.
- ``signoff/inkberry_dbc_change.toml``, out ``build/signoff_runs/rehearsal_coalesced_verdict``: frozen (10
  items), equiv, rtl, routing, drc, lvs, slack, clocks and electrical pass, ``SIGNOFF PARTIAL
  inkberry_dbc-rehearsal_coalesced_verdict (not signed off): 9 passed``. Frozen: ``cells_added=0
  cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=16``. 25 min 45 s, most of it in drc
  (1,527 s).
- ``signoff/inkberry_dbc_bank_change.toml``, out ``build/signoff_runs/bank_rehearsal_key_refusal``: the
  released top with the changed bank. frozen (6 items), equiv, rtl, routing, drc, lvs, slack, clocks and
  electrical pass, ``SIGNOFF PARTIAL inkberry_dbc-bank_rehearsal_key_refusal (not signed off): 9 passed``.
  Frozen: ``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=0``. 25 min 41 s.

The bank configuration's [frozen] keeps base_layers, placement, ports, pins, pin order and outline. The
bank's straps share M4 and M5 with its signal wires, so no layer is held whole. The top change's also keeps
V7, M8, V8 and M9, which carry the supply mesh alone. The top with the changed bank keeps the same six as
the bank, against the released top's DEF. On the earlier base that variant had no [frozen] table, because
its DEF was a copy of the released file and sign-off refused it (``error run: frozen.start is the final
layout itself``). ``make top-with-bank-change`` now runs the final report and the GDS merge in the variant's
own folder, from the released ``6_1_fill.odb``, and checks that the DEF that it writes differs from the
released one only in its comment header.

Timing
------

Sign-off slack of the whole level, base and change: setup in the functional mode at SS, and the worst
hold of every mode and corner. The base figures are ``signoff run signoff/dbc_bank.toml --only slack`` (out
``build/signoff_runs/base_bank_slack``) and the same with ``signoff/inkberry_dbc.toml`` (out
``build/signoff_runs/base_top_slack``) on the released 1.2 layouts:

==========================  ==============  ==============
Figure                      Base            Change
==========================  ==============  ==============
bank setup                  +12.6 ps        +12.0 ps
bank hold                   +9.0 ps         +8.3 ps
top setup, top change       +18.1 ps        +18.1 ps
top hold, top change        +4.6 ps         +4.9 ps
top setup, changed bank     +18.1 ps        +18.1 ps
top hold, changed bank      +4.6 ps         +4.6 ps
flat setup, changed bank    +14.10 ps       +14.14 ps
flat hold, changed bank     +3.89 ps        +2.56 ps
==========================  ==============  ==============

The flat hold figures are at FF, where the change's worst path runs into a bank through its hold buffers
(``g_bank[7].u_bank``). The bank's worst setup path is the same in both (``req_pidx[10]`` to
``stage3_pidx[10]``). Its worst hold is now the new scan link from ``stage4_key[11]`` into the spare register's ``SI`` (+8.3 ps, against +9.6 ps on
a drain scan link in the base at FF). The top's worst paths are the same in base and change (hold from
``rx_in_data[293]`` into the receive stage at FF). The flat figures are ``make top-with-bank-change-flat``
(``check-flat-timing`` in both modes at both corners, worst of each), with each level's netlist and the
parasitics of its sign-off run, the base slack runs for the base.

The changed paths, from ``make bank-change-timing`` with each layout's sign-off extraction (worst slack
through the net in ps, setup at SS, hold at FF, functional mode):

============================  ================  ================
Net                           Base              Change
============================  ================  ================
old next ``cmd_status[2]``    +241.8 / +33.0    +212.5 / +46.9
next ``cmd_done``             +263.3 / +80.4    +197.6 / +83.2
next ``vrd_valid``            +365.7 / +56.5    +248.8 / +58.5
status bit 0 (QN)             +494.8 / +17.0    +425.0 / +25.4
inverted reset                +309.8 / +108.3   +284.9 / +110.4
scan link ahead of the spare  +233.0 / +15.8    +231.8 / +8.3
next ``key_refused``          \-                +197.6 / +37.6
spare register's QN           \-                +545.6 / +13.2
============================  ================  ================

The refusal net between the two groups has +248.8 ps of setup. At the top the same table for the top
change, and for the released top with the changed bank the paths through the banks' status outputs, with
the sign-off extraction of each run:

=================================  ================  ================
Net or pins                        Base              Change
=================================  ================  ================
port 0 next bit 12                 +417.0 / +58.1    +386.7 / +72.8
port 1 next bit 12                 +317.6 / +81.8    +282.6 / +98.2
port 2 next bit 12                 +222.5 / +52.1    +188.1 / +68.6
port 3 next bit 12                 +201.1 / +49.7    +175.2 / +62.4
port 3 next bit 15 (worst)         +198.0 / +84.9    +169.3 / +85.9
``g_bank*/cmd_status*``            +91.2 / +60.6     +88.1 / +62.0
``g_bank*/cmd_done``               +88.9 / +71.3     +85.1 / +73.0
=================================  ================  ================

The scan shift simulation (``check-scan`` with ``SCAN_TOP=dbc_bank`` and one chain) passed on the changed
bank: 988 flip-flops in its chain against 987 in the base, the chain's inversion flipped (0 against 1), and
15 spare registers left out of the chain against 16. It was not run on the released top with the changed
bank.

What failed on the way
----------------------

- On the final base, the OA21 of ``north_verdict`` for port 1 left three end-of-line faults on M2 at its
  pins, between the next bit 15 and the group's tie net, and the stage stopped::

    [ERROR FLW-0978] change: 6 router violations, 0 new wiring faults, 0 other nets moved, 0 cells moved

  With bit 12 on A2 in place of A1 the same three faults lay between the next bits 12 and 15, so port 1
  takes ``north_ingress``. Each stop
  came before the database was written, and the top's synthesis (3 s) ran in the first of these trials.
- On the earlier base, the first layout routed the clock leaf anew and moved the worst setup path from +3.9
  to +1.8 ps in the flow's extraction, which led to keeping the wires of nets that only gain a pin.
- On a scratch copy of the release 1.1 bank with two groups added by hand, the first route moved 20
  neighbouring nets, which led to holding them as special nets. With the spare register renamed to
  ``u_admin.key_refused$_SDFFE_PP0P_``, frozen failed on placement (``1 changes: spare_admin_reg_0
  (removed)``), so the spare keeps its name.
- On the earlier base, the first two sign-off runs of the top with the changed bank were stopped, because a
  rerun of the bank change wrote the changed bank's views and the patched RTL copy again while they were read
  (``FileNotFoundError`` on ``dbc_bank_typical.lib``). The make include replaces the views and the copy only
  when their inputs change.

The release 1.2 copy of the top's ``eco`` results lacked ``6_final.odb``, ``6_final.sdc``, ``6_final.spef``
and ``6_final.v``. They were copied from the released build, whose ``6_final.def``, ``6_final.gds`` and
``6_1_fill.odb`` are equal to the copy's byte for byte.

Not run
-------

The testbench, coverage, mutants, gate simulation, crossings, placement, antenna, power, drop and the
levels check were not run on the changed layouts, and the hand-off views of the block were not written
from them. Scan test patterns were not generated again, and the scan shift simulation of the top with the
changed bank was not run.
