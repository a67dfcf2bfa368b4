Metal-only change rehearsal
===========================

These runs were made on the base that commit ``57260ce`` builds: the final release 1.2 top, with the bank
as at commit ``143f38b``. Both levels were built from that commit in an empty build folder with
``THREADS=4`` (``make bank-abstract``, then ``make top-eco``), and the top's eco ended its first round as
the recorded build's did::

  [INFO FLW-0973] eco round 1, routed and extracted: setup 1.54 ps, hold 8.30 ps

Release 1.2 holds spare cells in the base layers of both levels: 8 groups in the bank (4 named and 4 cover
groups, 136 cells) and 40 at the top (8 named and 32 cover groups, 680 cells). Each group has 17 cells, 15
logic cells (two of them SDFHx1 registers) and a tie-low and a tie-high cell. This record rehearses a change in
metal alone at each level, with two small changes that the block's users could ask for late. Each change is
a patch against ``rtl/`` and a change file in ``tests/cases``, and ``make bank-change`` or ``make top-change``
with ``CHANGE=tests/cases/NAME`` takes it from the released routed database to a sign-off of its own. Neither
change is part of the specification.

Earlier rehearsals ran on an interim 1.2 base and on the 1.2 layouts that preceded commit ``143f38b``. The
change files were mapped onto the groups of this base again, and every figure below is from this base unless
it is marked as from an earlier one.

Changes
-------

``rehearsal_key_refusal`` (bank). A bank keeps a flag that is set when it gives a doorbell the verdict 0x9
(key mismatch), and cleared by reset and by each command completion of the bank. The flag is returned in bit
2 of the install status, which no status uses, so a requester that reads status 0x4, 0x5 or 0xC learns that
keys were probed in that bank since its previous command. By the register port's RTL, the bit reaches
``reg_rdata[3:0]`` in the command's acknowledge and in STATUS unchanged. In the RTL the flag is
``u_admin.key_refused`` and the refusal ``key_refusal`` from the lookup unit.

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
``drain`` (8.02, 47.72) decodes the refusal, 4.0 to 17.0 um from its five tapped nets. The cover group
``cover_0`` (11.62, 10.34) holds the flag and status bit 2, 2.1 to 8.2 um from its three tapped nets. The
refusal runs between the two groups on a new net of 44.5 um.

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
spare_cover_0_reg_0         ``u_admin.key_refused``, clock ``clknet_leaf_17_clk``, ahead of
                            ``stage4_key[28]`` in the bank's chain
spare_cover_0_ao21_0        next ``cmd_status[2]``: the old next state, or the flag at a completion
==========================  ==========================================================================

The reset reaches the completion registers' corner only as its inverted copy. The copy that the earlier
mapping took, ``u_state._3248_``, now stands 91 um from ``cover_0``, so the flag's clear takes ``net452`` from
the placement repair's buffer ``rebuffer452``, 2.1 um away, in the same XOR. The XOR stands for a NOR,
because the next ``cmd_done`` is already low while reset is high. The spare register keeps its spare's name
(see What failed on the way). The nets cut are the old ``D`` net of ``cmd_status[2]``, the tie nets of
``drain`` and ``cover_0`` and the scan link ahead of ``stage4_key[28]``. The nets joined are the four status
QN nets, the next ``vrd_valid`` and ``cmd_done``, the inverted reset ``net452``, the clock leaf and the scan
enable ``net356``.

The top change takes one OA21 beside each verdict port, with A2 left on its group's tie-low net, as ``A1 and
B`` of the next bits 12 and 15, into the ``D`` pin of bit 12. Each port takes the group nearest its two bits:

======  ================================  ===========================
Port    Spare                             Distance to bits 12 and 15
======  ================================  ===========================
0       ``spare_cover_6_oa21_0``          3.4 and 4.3 um
1       ``spare_north_verdict_oa21_0``    6.4 and 2.9 um
2       ``spare_cover_5_oa21_0``          2.9 and 10.3 um
3       ``spare_cover_11_oa21_0``         2.8 and 7.3 um
======  ================================  ===========================

On the earlier base, port 1 took ``north_ingress``, because the OA21 of ``north_verdict`` left three
end-of-line faults on M2. On this base it routes clean. Every tap of both changes is within the spare
distance of 25 um.

Stage
-----

``flow/common/metal_change.tcl`` reads the released ``6_final.odb`` with its fill, starts an incremental
global route, runs the change file, and removes the wires of every net that lost a pin. A net that only
gained one keeps its wires and gets a branch, because on the earlier base a clock leaf routed anew moved its
arrival and cost 11 ps on ``drn_data[16]``. On a scratch copy of the release 1.1 bank the router moved 20
other nets to make room, so every other signal net is made special for the route, which lets the router
treat its wires as fixed, and regular again afterwards. The stage then checks that no router violation and
no new wiring fault is left, that every other net's DEF wiring and every supply strap is unchanged, and that
no cell was added, removed or moved, and stops before it writes the database otherwise. It writes
``6_1_fill.odb`` of the variant ``NAME``, whose final report (extraction, netlist, DEF) and GDS merge are the
flow's own. ``make bank-change-fault`` runs the bank change with a bad change file
(``rehearsal_key_refusal_fault.tcl``) that also removes the wires of an untouched net and moves an unused
spare by one site, and sees the stage stop (the target passes)::

  [ERROR FLW-0978] change: 1 router violations, 1 new wiring faults, 1 other nets moved, 1 cells moved

The bank's log of the change names the leaf and the scan link::

  [INFO FLW-0973] change: spare_cover_0_reg_0, clock clknet_leaf_17_clk, scan between _0167_ and stage4_key\[28\]$_DFF_P_

==============================  =========================  ==============================
Figure                          Bank, key refusal          Top, coalesced verdict
==============================  =========================  ==============================
spares taken                    9 (8 gates, 1 register)    4 gates
nets routed (stage and frozen)  22                         16
other nets with other wiring    0                          0
router violations               0                          0
stage run time                  0.6 s (route 0.3 s)        7.4 s (route 3.6 s)
whole target                    16 s                       39 s
==============================  =========================  ==============================

The whole target holds the patched copy and its synthesis, the stage, the final report, the GDS, the
timing of base and change, and for the bank its views (the bank's figure is a second run from an empty
change folder). ``make top-with-bank-change`` took 28 s. The routing check passed with its note that nets
with a non-default rule were held to the LEF's spacing.

Synthesis
---------

The patched copies were synthesized with ``tools/synth.tcl`` as files.synth. The bank's netlist has one
register more (``u_admin.key_refused``, 988 against 987) and 4,184 cells against 4,134. The difference is
larger than the change, because synthesis maps the unchanged drain and state units differently with the
changed lookup and admin units beside them (``u_drain`` 336 to 370 cells). The top's netlist has 16,178
cells against 16,186 and the same 6,034 registers. equiv compares register by register, so the layout is
proved against either netlist however it was mapped.

Sign-off
--------

Each run was ``signoff run CONFIG --only frozen,equiv,rtl,routing,drc,lvs,slack,clocks,electrical -j 4``
with its own ``--out``, one after another:

- ``signoff/dbc_bank_change.toml``, out ``build/signoff_runs/rehearsal_key_refusal``: the 9 checks pass,
  ``SIGNOFF PARTIAL dbc_bank-rehearsal_key_refusal (not signed off): 9 passed``. Frozen:
  ``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=22``. 191 s.
- ``signoff/inkberry_dbc_change.toml``, out ``build/signoff_runs/rehearsal_coalesced_verdict``: the 9
  checks pass, frozen with 10 items, ``SIGNOFF PARTIAL inkberry_dbc-rehearsal_coalesced_verdict (not signed
  off): 9 passed``. Frozen: ``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
  nets_rerouted=16``. 1,482 s, most of it in drc (1,464 s).
- ``signoff/inkberry_dbc_bank_change.toml``, out ``build/signoff_runs/bank_rehearsal_key_refusal``: the
  released top with the changed bank. The 9 checks pass, ``SIGNOFF PARTIAL
  inkberry_dbc-bank_rehearsal_key_refusal (not signed off): 9 passed``. Frozen: ``cells_added=0
  cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=0``. 1,458 s.

The bank configuration's [frozen] keeps base_layers, placement, ports, pins, pin order and outline. The
bank's straps share M4 and M5 with its signal wires, so no layer is held whole. The top change's also keeps
V7, M8, V8 and M9, which carry the supply mesh alone. The top with the changed bank keeps the same six as
the bank, against the released top's DEF. The drc check ran its deck on a sample of windows, 36 of the
bank's 39 and 124 of the top's 620, as its note says. The stage's own check of the router's rules covers the
whole of each changed layout.

Timing
------

Sign-off slack of the whole level, base and change: setup in the functional mode at SS, and the worst
hold of every mode and corner. The base figures are ``signoff run signoff/dbc_bank.toml --only slack`` (out
``build/signoff_runs/base_bank_slack``) and the same with ``signoff/inkberry_dbc.toml`` (out
``build/signoff_runs/base_top_slack``) on this base:

==========================  ==============  ==============
Figure                      Base            Change
==========================  ==============  ==============
bank setup                  +13.7 ps        +12.9 ps
bank hold                   +2.0 ps         +1.9 ps
top setup, top change       +8.8 ps         +8.8 ps
top hold, top change        +6.5 ps         +6.5 ps
top setup, changed bank     +8.8 ps         +8.4 ps
top hold, changed bank      +6.5 ps         +6.5 ps
flat setup, changed bank    +7.96 ps        +7.56 ps
flat hold, changed bank     +6.76 ps        +6.76 ps
==========================  ==============  ==============

The bank's worst paths are of the same kind in both: setup from ``req_qlocal`` into ``stage3_qlocal``
(bit 4 in the base, bit 3 in the change), and hold at FF from ``scan_in`` into the chain's first register
(``u_state.read_word_registered[21]``). The top's worst paths are the same in base and change: setup from
``g_port[3].u_ingress_fifo.request_select_q[4]`` into ``g_bank[1]``, and hold at FF from ``rx_in_data[469]``
into the receive stage. The flat figures are ``make top-with-bank-change-flat`` (``check-flat-timing`` in both
modes at both corners, worst of each), with each level's netlist and the parasitics of its sign-off run, the
base slack runs for the base, and the same two paths are worst flat. They were taken with the flat session
of commit ``b006a6d``, which takes the port budgets from the mean clock arrival at the top's registers alone,
as the top's sign-off does. The flat session at ``57260ce`` takes the mean over the banks' registers too and
failed the base itself (hold -12.98 ps at SS and -2.82 ps at FF, all on the receive stage). That file was
put back afterwards, and this branch keeps the session of ``57260ce``.

The changed paths, from ``make bank-change-timing`` with each layout's sign-off extraction
(``CHANGE_BASE_SPEF`` and ``CHANGE_SPEF``, the runs' ``parasitics/SS.spef``, which equals their
``FF.spef``), worst slack through the net in ps, setup at SS and hold at FF, functional mode:

============================  ================  ================
Net                           Base              Change
============================  ================  ================
old next ``cmd_status[2]``    +252.7 / +33.8    +216.5 / +50.2
next ``cmd_done``             +274.1 / +87.6    +209.7 / +90.7
next ``vrd_valid``            +358.5 / +52.9    +238.8 / +54.6
status bit 0 (QN)             +480.2 / +20.4    +410.3 / +24.9
inverted reset ``net452``     +316.2 / +94.3    +277.7 / +92.4
scan link ahead of the spare  +213.1 / +15.8    +211.8 / +13.7
next ``key_refused``          \-                +209.7 / +38.5
spare register's QN           \-                +542.2 / +11.4
============================  ================  ================

The refusal net between the two groups has +238.8 ps of setup. At the top the same table for the top
change, and for the released top with the changed bank the paths through the banks' status outputs, with
the sign-off extraction of each run:

=================================  ================  ================
Net or pins                        Base              Change
=================================  ================  ================
port 0 next bit 12                 +313.6 / +76.5    +284.2 / +91.2
port 1 next bit 12                 +388.4 / +60.6    +355.6 / +76.3
port 2 next bit 12                 +305.9 / +89.1    +278.0 / +102.9
port 3 next bit 12                 +238.3 / +59.9    +209.8 / +73.9
port 3 next bit 15 (worst)         +231.2 / +72.8    +199.0 / +73.5
``g_bank*/cmd_status*``            +126.9 / +53.2    +124.6 / +54.3
``g_bank*/cmd_done``               +103.4 / +48.4    +101.1 / +49.3
=================================  ================  ================

The scan shift simulation (``check-scan``) passed on each changed layout:

===================================  =============  =========  ========================
Layout                               Flip-flops     Chains     Spare registers outside
===================================  =============  =========  ========================
bank alone, base                     987            1          16
bank alone, change                   988            1          15
released top with the changed bank   17,890         20         80 top, 15 a bank
top change with the released bank    17,878         20         80 top, 16 a bank
===================================  =============  =========  ========================

The bank's chain inversion flipped (1 in the base, 0 with the change), and each top run shifted 1,920 bits
through its 20 chains.

What failed on the way
----------------------

- The first bank stage on this base stopped while it connected the spare register's clock pin, because it
  found no ungated leaf. The bank's tree now starts with an inverter pair (``clkbuf_0_clk``, an INVx8, then
  ``clkbuf_leaf_0_clk``, a CKINVDCx12), and the stage followed buffers alone. It now follows inverters as
  well and keeps only the leaves in the clock's own phase. It stopped before the database was written.
- On the earlier base, the first layout routed the clock leaf anew and moved the worst setup path from +3.9
  to +1.8 ps in the flow's extraction, which led to keeping the wires of nets that only gain a pin.
- On a scratch copy of the release 1.1 bank with two groups added by hand, the first route moved 20
  neighbouring nets, which led to holding them as special nets. With the spare register renamed to
  ``u_admin.key_refused$_SDFFE_PP0P_``, frozen failed on placement (``1 changes: spare_admin_reg_0
  (removed)``), so the spare keeps its name.
- On the earlier base, two sign-off runs of the top with the changed bank were stopped, because a rerun of
  the bank change wrote the changed bank's views and the patched RTL copy again while they were read. The
  make include replaces the views and the copy only when their inputs change.

Not run
-------

The testbench, coverage, mutants, gate simulation, crossings, placement, antenna, power, drop and the
levels check were not run on the changed layouts, and the hand-off views of the block were not written
from them. Scan test patterns were not generated again.
