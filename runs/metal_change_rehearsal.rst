Metal-only change rehearsal
===========================

Release 1.2 holds spare cells in the base layers of both levels: 8 groups of 16 cells in the bank and 40 at
the top, each with 14 logic cells (two of them SDFHx1 registers) and a tie-low and a tie-high cell. This
record rehearses a change in metal alone at each level on the 1.2 base layers, with two small changes that
the block's users could ask for late. Each change is a patch against ``rtl/`` and a change file in
``tests/cases``, and ``make bank-change`` or ``make top-change`` with ``CHANGE=tests/cases/NAME`` takes it from
the released routed database to a sign-off of its own. Neither change is part of the specification.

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

The bank change taps the cycle-5 status and the verdict and command completion registers, which lie at
y = 10 to 25 um, 40 um from the admin unit's median where its named group stands. It therefore takes the
cover group ``cover_3`` (9.35, 22.71), within 25 um of every tapped pin:

==========================  ==========================================================================
Spare                       Function
==========================  ==========================================================================
spare_cover_3_nor2_0        stage-5 status bits 3 and 0 both set (from the registers' QN)
spare_cover_3_nand2_0       status bit 2 or bit 1 set
spare_cover_3_nand2_1       with the verdict register's next ``vrd_valid``
spare_cover_3_nor2_1        ``key_refusal``: a verdict 0x9 is loaded
spare_cover_3_xnor2_0       neither reset nor a command completion (reset against the next ``cmd_done``)
spare_cover_3_inv_0         the flag from the register's QN
spare_cover_3_oa21_0        next flag: (refusal or flag) and neither reset nor completion
spare_cover_3_reg_0         ``u_admin.key_refused``, clock ``clknet_leaf_11_clk``, ahead of
                            ``stage3_peer[2]`` in the bank's chain
spare_cover_3_ao21_0        next ``cmd_status[2]``: the old next state, or the flag at a completion
==========================  ==========================================================================

The XNOR stands for a NOR because the next ``cmd_done`` is already low while reset is high. The spare
register keeps its spare's name: with it renamed to the RTL register's name, the frozen check counted the
spare as removed (placement, one change), and equiv and rtl pass without the rename. The nets cut are the
old ``D`` net of ``cmd_status[2]``, the tie net of ``cover_3`` and the scan link ahead of ``stage3_peer[2]``.
The nets joined are the four status QN nets, the next ``vrd_valid`` and ``cmd_done``, the reset copy
``net343``, the clock leaf and the scan enable ``net407``.

The top change takes one OA21 beside each verdict port, with A2 left on its group's tie-low net, as
``A1 and B`` of the next bits 12 and 15, into the ``D`` pin of bit 12: ``spare_cover_6_oa21_0`` (port 0),
``spare_north_verdict_oa21_0`` (port 1, the named verdict group, 25 um away), ``spare_cover_17_oa21_0``
(port 2) and ``spare_cover_22_oa21_0`` (port 3). The named group lies 67 and 72 um from ports 0 and 3, beyond
the spare distance, so those ports use the cover groups beside them.

Stage
-----

``flow/common/metal_change.tcl`` reads the released ``6_final.odb`` with its fill, starts an incremental
global route, runs the change file, and removes the wires of every net that lost a pin. A net that only
gained one keeps its wires and gets a branch: a first run that routed the clock leaf anew moved its
arrival and cost 11 ps on ``drn_data[16]`` (12.9 to 1.8 ps in the flow's extraction), and with the leaf kept
the branch is 1.3 um of M3 and M4 and the bank's worst slack moves by 0.15 ps. The router moved 20 other
nets to make room in the first trial on a scratch copy, so every other signal net is made special for the
route, which lets the router treat its wires as fixed, and regular again afterwards. The stage then checks
that no router violation and no new wiring fault is left, that every other net's DEF wiring and every
supply strap is unchanged, and that no cell was added, removed or moved, and stops otherwise. It writes
``6_1_fill.odb`` of the variant ``NAME``, whose final report (extraction, netlist, DEF) and GDS merge are the
flow's own. ``make bank-change-fault`` runs the bank change with a bad change file
(``rehearsal_key_refusal_fault.tcl``) that also removes the wires of an untouched net and moves an unused
spare by one site, and sees the stage stop::

  [ERROR FLW-0978] change: 3 router violations, 1 new wiring faults, 1 other nets moved, 1 cells moved

The stop was moved ahead of writing the database after the sign-off runs. The stage run again on both
released databases with that order gave the same DEF, byte for byte.

==============================  =========================  ==============================
Figure                          Bank, key refusal          Top, coalesced verdict
==============================  =========================  ==============================
spares taken                    9 (8 gates, 1 register)    4 gates
nets rerouted (frozen)          21                         16
other nets with other wiring    0                          0
router violations               0                          0
stage run time                  1.0 s (route 0.5 s)        9.2 s (route 4.1 s)
whole target                    16 s                       41 s
==============================  =========================  ==============================

The whole target holds the patched copy and its synthesis, the stage, the final report, the GDS, the
timing of base and change, and for the bank its views. The router warned that it could not keep a
non-default spacing beside the held wires at one place in the bank and four at the top, and the routing
check passed with its note that such nets are held to the LEF's spacing.

Synthesis
---------

The patched copies were synthesized with ``tools/synth.tcl`` as files.synth. The bank's netlist has one
register more (``u_admin.key_refused``) and 4,184 cells against 4,134. The difference is larger than the
change, because synthesis maps the unchanged drain and state units differently with the changed lookup
and admin units beside them (``u_drain`` 336 to 370 cells). The synthesis of the unpatched RTL reproduces the
base's 4,134 cells exactly. The top's netlist has 16,222 cells against 16,198 and the same 6,034 registers.
equiv compares register by register, so the layout is proved against either netlist however it was mapped.

Sign-off
--------

Each run was ``signoff run CONFIG --only frozen,equiv,rtl,routing,drc,lvs,slack,clocks,electrical -j 4``
with its own ``--out``:

- ``signoff/dbc_bank_change.toml``, out ``build/signoff_runs/rehearsal_key_refusal``: frozen, equiv, rtl,
  routing, drc, lvs, slack, clocks and electrical pass, ``SIGNOFF PARTIAL dbc_bank-rehearsal_key_refusal``
  with 9 passed and the rest not run. Frozen: ``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
  nets_rerouted=21``. 3 min 23 s.
- ``signoff/inkberry_dbc_change.toml``, out ``build/signoff_runs/rehearsal_coalesced_verdict``: frozen (10
  items), equiv, rtl, routing, drc, lvs, slack, clocks and electrical pass, ``SIGNOFF PARTIAL
  inkberry_dbc-rehearsal_coalesced_verdict`` with 9 passed. Frozen: ``cells_added=0 cells_removed=0
  cells_resized=0 cells_moved=0 nets_rerouted=16``. 28 min 25 s, most of it in drc (1,684 s).
- ``signoff/inkberry_dbc_bank_change.toml``, out ``build/signoff_runs/bank_rehearsal_key_refusal``: the
  released top with the changed bank. equiv, rtl, routing, drc, lvs, slack, clocks and electrical pass,
  ``SIGNOFF PARTIAL inkberry_dbc-bank_rehearsal_key_refusal`` with 8 passed. 26 min 47 s.

The bank configuration's [frozen] keeps base_layers, placement, ports, pins, pin order and outline. The
bank's straps share M4 and M5 with its signal wires, so no layer is held whole. The top change's also keeps
V7, M8, V8 and M9, which carry the supply mesh alone. The top with the changed bank has no [frozen] table:
its DEF is the released file, copied (equal SHA-256), and sign-off refuses a start that is the final layout
itself (``error run: frozen.start is the final layout itself`` in a first run).

Timing
------

Sign-off slack of the whole level, base and change. The base figures are ``signoff run
signoff/dbc_bank.toml --only slack`` (out ``build/signoff_runs/base_bank_slack``) and the same with
``signoff/inkberry_dbc.toml`` (out ``build/signoff_runs/base_top_slack``) on the released 1.2 layouts:

==========================  ==============  ==============
Figure                      Base            Change
==========================  ==============  ==============
bank setup, func, SS        +7.5 ps         +8.3 ps
bank hold, FF               +7.1 ps         +7.2 ps
top setup, top change       +9.3 ps         +9.3 ps
top hold, top change        +9.1 ps         +8.7 ps
top setup, changed bank     +9.3 ps         +9.4 ps
top hold, changed bank      +9.1 ps         +9.1 ps
flat setup, changed bank    +1.85 ps        +1.58 ps
flat hold, changed bank     +7.08 ps        +7.17 ps
==========================  ==============  ==============

The top's worst hold endpoint is the same in both (``ing_valid[2]`` to ``g_port[2].u_ingress_port.ready_q``),
0.3 ps closer with the new wire of port 2 beside it. The flat figures are ``make top-with-bank-change-flat``
(``check-flat-timing`` in both modes at both corners, worst of each), with each level's netlist and the
parasitics of its sign-off run; all eight sessions pass.

The changed paths, from ``make bank-change-timing`` with each layout's sign-off extraction (worst slack
through the net in ps, setup at SS, hold at FF, functional mode):

============================  ================  ================
Net                           Base              Change
============================  ================  ================
old next ``cmd_status[2]``    +302.2 / +33.6    +231.4 / +62.4
next ``cmd_done``             +322.2 / +84.2    +247.9 / +90.0
next ``vrd_valid``            +372.3 / +51.4    +321.5 / +52.0
status bit 0 (QN)             +461.8 / +21.9    +414.5 / +37.0
scan link ahead of the spare  +245.7 / +19.9    +244.3 / +9.5
next ``key_refused``          \-                +247.9 / +38.9
spare register's QN           \-                +526.5 / +11.2
============================  ================  ================

At the top the same table for the top change, and for the released top with the changed bank the paths
through the banks' status outputs, with the sign-off extraction of each run:

=================================  ================  ================
Net or pins                        Base              Change
=================================  ================  ================
port 0 next bit 12                 +362.6 / +88.6    +326.1 / +105.6
port 1 next bit 12                 +375.9 / +67.9    +314.4 / +96.7
port 2 next bit 12                 +398.6 / +86.3    +358.5 / +104.8
port 3 next bit 12                 +394.3 / +66.4    +368.9 / +79.5
port 2 next bit 15 (worst)         +309.8 / +89.2    +272.2 / +92.9
``g_bank*/cmd_status*``            +122.4 / +68.6    +120.4 / +69.6
``g_bank*/cmd_done``               +104.9 / +81.2    +102.5 / +82.2
=================================  ================  ================

The scan shift simulation (``check-scan``) passed on the changed bank alone (``SCAN_TOP=dbc_bank``, 988
flip-flops in its chain, one more than the base) and on the released top with the changed bank (20 chains,
each bank's with 988 flip-flops, 1,920 bits shifted).

What failed on the way
----------------------

- On a scratch copy of the release 1.1 bank with two groups added by hand, the first route moved 20
  neighbouring nets, which led to holding them as special nets.
- With the spare register renamed to ``u_admin.key_refused$_SDFFE_PP0P_``, frozen failed on placement
  (``1 changes: spare_admin_reg_0 (removed)`` on the scratch copy), so the spare keeps its name.
- The first layout on the 1.2 bank routed the clock leaf anew and moved the worst setup path from +3.9 to
  +1.8 ps in the flow's extraction, which led to keeping the wires of nets that only gain a pin.
- The first two sign-off runs of the top with the changed bank were stopped. The first had failed equiv
  and rtl (``FileNotFoundError`` on ``dbc_bank_typical.lib``), because a rerun of the bank change wrote the
  changed bank's views and the patched RTL copy again while it read them, and the second had started while
  the top's variant was being written again. The make include now replaces the views and the copy only when
  their inputs change, and the run was repeated from an empty folder.
- A first run of the top with the changed bank with a [frozen] table stopped on the frozen check (see
  Sign-off).

Not run
-------

The testbench, coverage, mutants, gate simulation, crossings, placement, antenna, power, drop and the
levels check were not run on the changed layouts, and the hand-off views of the block were not written
from them. Scan test patterns were not generated again.
