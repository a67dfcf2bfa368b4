Hold buffers
============

The final bank of release 1.0 holds 955 hold buffers among 5,644 placed standard cells, and the final top
3,061 among 25,195. This record classes them by the pin that each chain ends at, measures why each chain
was needed, and measures the cells that could pad a hold path instead. The columns headed "After" give
the layouts of release 1.1 (commit ``14b3271``), which hold 155 hold buffers in the bank and 1,102 at the
top, against the targets of 450 and 1,500.

Every release 1.0 figure was measured on the release 1.0 databases (commit ``99210c6``, final DEF, final
netlist and the sign-off extraction of each level) with the bank's LEF abstract and fast and slow timing
views of the same build::

  make hold-buffers check-hold-buffers-fault hold-causes hold-cells THREADS=2

``hold-buffers`` follows every chain of ``hold*`` buffers through the DEF's connections from the first
driver ahead of it that is no buffer to the pins it ends at, passing through buffers of other names.
``hold-causes`` times every chain end, every scan input and every path from an input port in OpenSTA
with the kit's Liberty (LVT and SLVT), the RAMs' Liberty, the bank's timing view at the top, the sign-off
extraction and the level's functional constraints with ``scan_en`` free. Its sessions give the sign-off
figures for hold at the fast corner to the tenth of a picosecond (13.7 ps in the bank, 7.9 ps at the top),
and took about 70 s for both levels. ``check-hold-buffers-fault`` put a hold buffer before every scan input
and saw the targets fail with 1,942 buffers in the bank and 9,095 at the top. The "After" counts come from
``make hold-buffers`` on the release 1.1 layouts. ``hold-causes`` was not run on them.

Release 1.1 took each class at its cause. In the bank the chain is ordered again after the tree from the
latest clock arrival to the earliest (Inkberry-DBC Specification, section Scan and test), which leaves 30
buffers on scan hops. The RAM clock gates are tapped so that each RAM is clocked 50 ps ahead of the
registers, which leaves two buffers on RAM pins. The repair margin went from 15 ps to 2 ps, since no bank
endpoint loses hold slack in flat timing (``make check-hold-margin``: worst loss 0.00 ps at FF in both
modes, on release 1.0 and on release 1.1), and the repair after the tree may use the HB delay cells. At
the top the receive stage and the ingress doorbell registers are clocked ahead of the mean, the remaining
delay comes from HB3xp67 and HB4xp67 (470 of the 1,012 buffers on port registers), and the repair keeps
its measured margin of 10 ps without padding ends that already meet it (run record "Top level, hold
buffers"). The remaining bank buffers are mostly on the drain outputs, whose -50 ps minimum output budget
is the bank's own from the top's timing and was left as it is, and on register-to-logic paths that the
repair after global routing pads with buffers, since the delay cells stay barred there.

Classes
-------

Slacks are medians at the fast (FF) and slow (SS) corner. "Needed" counts the buffers that the final
extraction asks for at margins of 0 ps, 5 ps and the level's repair margin, each chain at its own delay a
buffer. It is an estimate, because a buffer that several ends share counts once for each. Classes other
than scan hop, port register, partition port and RAM pin are named by the kind of driver ahead of the
chain and of the pin it ends at.

Bank, repair margin 15 ps:

======================  =======  =====  ====  ==============  =====  =============  ================================
Class                   Buffers  After  Ends  Slack without   Slack  Needed at      Cause
                        (1.0)                 chain, FF / SS  now    0 / 5 / 15
======================  =======  =====  ====  ==============  =====  =============  ================================
scan hop                494      30     476   +9.8 / +29.1    +23.2  15 / 77 / 499  the margin alone; 338 of the
                                                                                    hops cross clock-gate groups
RAM pin                 234      2      89    -9.2 / +49.3    +31.2  98 / 129 /     50 ps RAM hold time; RAM clock
                                                                     191            16 ps after the launch
logic to logic          48       6      37    +1.2 / +71.9    +35.4  20 / 26 / 50   as RAM pin; gates ahead of RAM
                                                                                    pins (25), ports (8) and
                                                                                    registers (4)
logic to output port    113      41     39    +8.6 / +72.9    +50.0  0 / 5 / 39     drain outputs; -50 ps minimum
                                                                                    output budget, then the margin
register to logic       27       60     43    +6.4 / +52.7    +35.6  3 / 19 / 56    the margin; drain outputs (21),
                                                                                    registers (17), RAM pins (5)
                                                                                    behind gates
logic to register data  17       15     15    +3.4 / +30.8    +26.1  3 / 9 / 23     the margin
shared                  22       1                                                  by a scan hop and a register
                                                                                    to logic chain
all                     955      155    699                          139 / 265 /
                                                                     858
======================  =======  =====  ====  ==============  =====  =============  ================================

Top, repair margin 10 ps (5 ps in the ECO):

=========================  =======  =====  =====  ==============  =====  =============  ==============================
Class                      Buffers  After  Ends   Slack without   Slack  Needed at      Cause
                           (1.0)                  chain, FF / SS  now    0 / 5 / 10
=========================  =======  =====  =====  ==============  =====  =============  ==============================
scan hop                   110      63     79     +8.2 / +27.4    +23.9  16 / 32 / 63   the margin; 73 of the hops
                                                                                        cross leaf nets
port register              2,696    1,012  923    -11.0 / -7.1    +21.1  1,451 / 1,909  minimum input delay 0
                                                                         / 2,263        against 25.5 ps of skew
                                                                                        with no credit
partition port             0        0      0
logic to register data     177      9      157    +15.3 / +45.9   +27.2  4 / 13 / 18    the margin; 128 ends are
                                                                                        drain arbiter stages
logic to output port       66       0      65     +40.1 / +87.4   +54.2  0 / 0 / 0      none at the final extraction
input port to scan enable  7        15     15     +35.5 / +47.1   +78.6  4 / 5 / 5      none at the median
other                      5        3      4                                            logic to logic (3), scan_out
                                                                                        (1), shared (1)
all                        3,061    1,102  1,243                         1,477 / 1,961
                                                                         / 2,352
=========================  =======  =====  =====  ==============  =====  =============  ==============================

The chains are built of BUFx2 and BUFx4 alone. In the bank the median chain is one buffer on a scan hop
and three on a RAM pin (BUFx2 705, BUFx4 250 in all). At the top it is three buffers on a port register,
at most six (BUFx2 1,545, BUFx4 1,516 in all). No chain at the top ends at a pin of a bank.

Causes
------

**Port registers at the top.** Of the 3,061 buffers 2,696 pad the 923 registers that take an input port
directly or through its input buffer, mainly the 576 receive-bus registers (1,449 buffers along their
paths) and 332 ingress registers (1,226). The minimum input delay of every port is 0, the most that the
top's locked limits allow, and it counts from the register that ``at_mean_arrival`` picks. At the fast
corner the capturing register's clock comes 11.7 ps after the mean arrival (late, as timed) and the
reference register's 13.8 ps before it (early), so the skew is 25.5 ps. Without the derates it is 7.3 ps.
The timer gives no reconvergence credit where the launch clock is a reference pin, so the 18.2 ps that the
5% derates and the early and late slews open on about 180 ps of tree latency count in full. Against a
requirement of 13.3 ps (hold time 5.3 ps and the 8 ps uncertainty) and 30.2 ps from the port to the D pin,
the median register misses hold by 11.0 ps without its chain. At the slow corner it misses by 7.1 ps, so
the slow corner would ask for 1,023 buffers at a margin of 0 as well::

  port register: 923 ends, 2697 buffers along them
    skew as timed, late capture less early launch            25.5 (22.3 to 28.8)
      without derates                                        7.3 (4.3 to 10.5)
      reconvergence credit                                   0.0 (0.0 to 0.0)
    capture clock less the mean arrival, as timed            11.7 (8.5 to 15.0)
    launch clock less the mean arrival, as timed             -13.8 (-13.8 to -13.8)
    slack without the chain                                  -11.0 (-24.1 to -5.1)

**Padding beyond the final need.** The flow repairs hold at the clock tree stage on placement parasitics,
again after global routing and, at the top, in the ECO, and no stage takes out what an earlier one put
in. The logs of the build count 8, 753 and 194 hold buffers inserted in the bank at placement, clock tree
and global route, and 1,404, 1,260 and 397 at the top at clock tree, global route and the ECO. The ECO's
repair found one endpoint below its 5 ps margin, at 4.9 ps, and left the worst slack at 10.2 ps with
397 buffers. On the final extraction the median port register keeps 21.1 ps against a margin of 10 ps,
the bank's drain outputs 50 ps against 15 ps, and the top's 66 output chains would meet the margin
without any buffer. The final extraction asks for about 2,352 buffers at the top and 858 in the bank at
the present margins, against 3,061 and 955 in place.

**Scan hops in the bank.** 494 buffers, and 22 that also carry a functional load, pad 476 of the 987
scan hops, one buffer a hop at the median. Without its chain the median padded hop keeps 9.8 ps at the
fast corner and 29.1 ps at the slow one, so the chains answer to the 15 ps margin alone. At a margin of 0
they would take 15 buffers, and at 5 ps 77. The padded hops are mostly those whose flip-flops sit behind
different clock gates (338 of 476, against 69 of the 511 hops left alone) or on different leaf nets (393
against 97). There the clock paths part early and the reconvergence credit falls short, leaving 7.3 ps of
early and late spread on a padded hop against 0.5 ps on the others. Without the derates the skew of either
kind is 0.1 ps or less at the median. At the top only 79 of 6,034 hops are padded, and 73 of them cross
leaf nets.

**RAM pins in the bank.** The RAMs' Liberty asks for 50 ps of hold, so a RAM pin needs 58 ps with the
uncertainty, and the RAM's clock pin arrives 16.2 ps after the launching registers without derates (23.7 ps
after the mean arrival, as timed). Without its chain the median RAM pin misses by 9.2 ps at the fast
corner and meets with 49.3 ps at the slow one. These chains are needed at any margin (98 buffers at 0 ps
against 234 in place). 37 more chains end on gates ahead of RAM pins (25), ports (8) and registers (4)
and add 48 buffers.

**Drain outputs of the bank.** The minimum output delay of ``drn_valid`` and ``drn_data`` is -50 ps, so
their data must stay 58 ps past the reference register's clock with the uncertainty. Their 39 ends carry
113 buffers. Without them the median end keeps 8.6 ps, so 39 buffers would meet the 15 ps margin.

**Buffers of other names.** Inside the chains stand the ports' input buffers (923 at the top), output
buffers (65 at the top, 39 in the bank) and a few buffers of setup and slew repair (``rebuffer`` 9 and
``load_slew`` 7 at the top, ``rebuffer`` 2 in the bank). Outside the chains, 145 scan hops of the top pass
``rebuffer`` or ``load_slew`` buffers and no hold buffer. Without their delay 33 of these hops would fall
below the 10 ps margin and 6 below 0, so those buffers serve as hold padding too. In the bank 4 such hops
exist, 3 of them below the margin without their buffers. The hold repair also resized cells, 234 times in the
bank and 1,289 times at the top, which no count here covers.

Cells
-----

``make hold-cells`` times each candidate behind a BUFx2 (LVT) and in front of an SDFHx1 D pin with 0.1 fF
of wire, 0.738 fF in all at FF and 0.627 fF at SS, from the kit's Liberty without derates. The delay is
the smaller of rise and fall, which is the one that hold sees. Power is internal plus leakage at one
toggle in ten cycles of 709 ps.

=====================  ========  =========  ===========  =========  ========  ========
Cell                   Area      Hold       Per area,    Delay,     Power,    Power,
                       (um2)     delay, FF  FF (ps/um2)  SS (ps)    FF (nW)   SS (nW)
                                 (ps)
=====================  ========  =========  ===========  =========  ========  ========
BUFx2_ASAP7_75t_L      0.0729    9.95       136          17.85      98.8      66.7
BUFx3_ASAP7_75t_L      0.0875    9.27       106          16.47      145.9     97.0
BUFx4_ASAP7_75t_L      0.1021    13.83      135          23.68      205.0     132.0
HB1xp67_ASAP7_75t_L    0.0583    11.21      192          20.65      42.7      28.8
HB2xp67_ASAP7_75t_L    0.0729    16.98      233          30.93      47.3      30.7
HB3xp67_ASAP7_75t_L    0.0875    23.50      269          42.37      53.4      34.2
HB4xp67_ASAP7_75t_L    0.1021    30.75      301          54.93      60.3      37.9
BUFx2_ASAP7_75t_SL     0.0729    8.99       123          15.05      121.0     124.5
HB1xp67_ASAP7_75t_SL   0.0583    9.99       171          17.24      47.4      47.8
HB4xp67_ASAP7_75t_SL   0.1021    27.54      270          45.52      79.6      60.6
BUFx2_ASAP7_75t_R      0.0729    11.64      160          22.84      91.5      55.4
HB1xp67_ASAP7_75t_R    0.0583    13.13      225          26.40      41.4      25.5
HB4xp67_ASAP7_75t_R    0.1021    36.63      359          73.13      51.4      31.0
=====================  ========  =========  ===========  =========  ========  ========

The repair used BUFx2 and BUFx4 only, because the project's list of cells not to use bars every ``*xp*``
cell and so the HB cells too. BUFx4 takes the area of HB4xp67 for less than half its delay and more than
three times its power. RVT lies outside the Vt set that the flow loads, and SLVT gives the least delay.

Counted at each chain's deficit, with 30.2 ps an HB4xp67 at FF (its delay less the 5% early derate, with
1 ps of wire), the top would need an estimated 1,279 of them at its 10 ps margin and 1,023 at 5 ps, of
which 983 on port registers, and the bank 205 at 5 ps. The same deficits in the chains' own buffers come
to 1,961 at the top and 265 in the bank at 5 ps. Because every padded end needs at least one cell, the port
registers stay near 900 cells with HB4xp67 unless fewer of them need padding.

Not checked
-----------

- The counts of cells needed are estimates from the final extraction. A layout with other chains has
  other loads and wires, and a buffer shared by several ends counts once for each.
- Setup was not timed. A chain of three BUFx2 takes about 57 ps at SS and an HB4xp67 55 to 72 ps, so the
  port paths would lose about as much with either, but neither was timed on a layout.
- Only the functional mode was timed, with ``scan_en`` free, at FF and SS. The shift mode's constraints and
  the typical corner were not read. The slow corner read the same extraction as the fast one, since the
  release keeps one.
- Whether the repair picks HB cells once they are allowed, and how they place and route, was not tried.
- Cells that the repair resized for hold are not counted, nor the delay that they add.
- No row was added to ``runs/runs.csv``, whose columns hold a flow run's stage, timing, overflow, DRC
  and area. This record measures the release's databases and makes no new layout.
