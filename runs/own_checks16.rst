Own checks on the 16-bank derivative
====================================

The project's own checks run on the derivative's levels ``inkberry_dbc16`` and ``dbc_bank16`` through
``make checks16`` and ``make check-faults16``, and its equivalence through ``make equiv16`` and ``make
equiv16-fault``. Each derivative target runs the released product's target with the derivative's layout
folders, level names and defines. The define ``DBC_NUM_BANKS=16`` is read from the derivative's design file,
the bank and chain counts (16 and 24) from the RTL package under that define, and the layout settings from each
level's flow configuration as make reads it with its includes. The results go to ``build/checks16`` and
``build/equiv16``.

The checks ran on the derivative's layouts as they stood while they were being built: the bank's final layout
of 22:59 and the top's placed layout of 23:03 and final layout after its timing eco of 23:05, in
``build/flow_bank16`` and ``build/top16``, built from the uncommitted work that followed commit ``b9ab9fe``.
Flat timing, the clock
tree, the hold margin and the drop read the whole sign-off runs of these layouts in ``build/signoff/dbc_bank16``
(``SIGNOFF PASS dbc_bank16``) and ``build/signoff/inkberry_dbc16``, whose parasitics and instance powers were
read before that run had ended. The latency table was read from the latency run of the same top run
(``CHECKS16_LATENCY_LOG``), since ``make bench16`` had not been run.

Changes to the shared checks
----------------------------

The package now sets ``NUM_BANKS`` through a guarded macro. The latency table read the count as a number after
``NUM_BANKS``, so on the released product it stopped with ``latency_table: rtl/dbc_pkg.sv: no NUM_BANKS``. It
now reads the package's sizes under the run's defines (``scripts/package_sizes.py``), and so do the scan check
(chain count), the clock tree check's bad input (one tied clock pin a bank) and the floorplan check.

The floorplan check reads its settings through make, since the derivative's settings include the released
ones. It now also fails when the placed top holds another bank count than the RTL, when the scan ports or the
top's chains differ from the RTL's (chains 16 to 23 at the top for 16 banks), or when chain i does not enter
bank i. The four-state reset bench takes its scan port width from the package. The flow gate judges both
levels before it fails, and the equivalence jobs pass the defines to the reference.

Released product
----------------

The 12-bank checks were run before and after these changes on the released layouts (``build/flow_bank``,
``build/top``, ``build/change/key_mismatch_alarm``), with their work in ``build/checks16/before`` and
``build/checks16/after``.

==============================  ==========================================  ======================================
Check                           Before                                      After
==============================  ==========================================  ======================================
SLVT share                      top 22.4%, bank 15.6%, all 17.5%            the same
spares                          bank 136 of 5,189, top 680 of 23,731, pass  the same
floorplan of the placed top     12 checks pass                              12 checks pass, 12 banks placed and 12
                                                                            in the RTL
flow gate                       bank setup +9.9 ps, top +1.5 ps, pass       the same
hold buffers                    bank 295, top 1,106                         the same
scan shift                      1,920 bits through 20 chains, 17,879        the same
                                flip-flops
four-state reset, RTL and       pass, ``ing_ready`` from cycle 269          the same
synthesized netlists
RAM gates                       pass, 18,035 cycles                         the same
verdict latency                 fail: ``no NUM_BANKS``                      7 cycles in each of the 12 banks
bank equivalence                not run                                     exit 0
==============================  ==========================================  ======================================

After the changes every bad input of the released checks that needs no sign-off run failed as expected
(floorplan, flow gate, hold buffers, latency, RAM gates, reset, scan, spares, SLVT). Flat timing, the clock
tree, the hold margin and the drop read the parasitics and power of whole sign-off runs, which this machine did
not hold for the released levels, so neither they nor their bad inputs were run. Their commands, compared with
``make -n`` against those of ``b9ab9fe``, are the same, but for the clock tree's bad inputs, which now run as
three targets, one a bad input.

Derivative
----------

==============================  =================================================================  =========
Check                           Result                                                             Verdict
==============================  =================================================================  =========
flow gate, bank                 0 router violations, setup -0.03 ps in the flow's final report      fail
                                (+2.1 ps in the sign-off run), hold +6.3 ps, not listed
flow gate, top                  0 router violations, setup +20.8 ps, hold +7.8 ps                  pass
floorplan of the placed top     12 checks pass, 16 banks in two rows of 8, top chains 16 to 23     pass
SLVT share                      top 20.9%, bank 14.6%, all 16.1%                                   pass
spares, bank                    153 of 5,270 placed cells (2.90%)                                  pass
spares, top                     816 of 26,312 placed cells (3.10%), over the planned 1 to 3%       fail
scan shift                      2,304 bits through 24 chains, 22,382 flip-flops; bank chains 987,  pass
                                top chains 708 to 910
four-state reset, RTL and       ``ing_ready`` from cycle 269                                       pass
synthesized netlists
RAM gates                       the released bench, which reads only the RAM wrappers              pass
verdict latency                 7 cycles in each of the 16 banks, in the sign-off bench and in     pass
                                the simulator's own latency run
hold buffers                    bank 359 (at most 450), top 1,070 (at most 2,000)                  pass
flat timing, func               setup +31.89 ps at SS, hold +5.30 ps at FF                         pass
flat timing, shift              setup +6,575 ps, hold +5.30 ps                                     pass
clock tree, func                port registers within 27.0 ps of the mean of 345.6 ps at SS and    pass
                                20.2 ps of 209.6 ps at FF (limit 35.45 ps), 41 set aside
hold margin                     worst loss of a bank endpoint in flat timing 0.08 ps               pass
drop, top share                 0.98% VDD, 1.21% VSS (limit 2.0%)                                  pass
drop, both levels               1.51% VDD, 1.67% VSS (limit 3%)                                    pass
equivalence, bank and top       final bank and top after the eco against the RTL, exit 0           pass
==============================  =================================================================  =========

The bank's flow gate reads the flow's own final report, whose setup is 0.03 ps below zero where sign-off gives
+2.1 ps, and no row of ``signoff/pending`` lists it (``flow_gate_dbc_bank16_setup``). The top's 48 spare groups
hold 3.10% of its placed cells, against the planned 1 to 3%.

The derivative's bad inputs all failed as ``make check-faults16`` and ``make equiv16-fault`` expect:

=============================================  =============================================================
Bad input                                      Failure
=============================================  =============================================================
placed top with the scan pins 0 and 1 swapped  ``chain 0 enters bank 1``
(``floorplan_scan_ports_swapped.sed``)
the released placed top against the            ``12 placed and 16 in the RTL``, and 20 scan ports against 24
derivative's RTL
the released reset stage and spare register    ``FAIL reset stages``, ``1 more flip-flops in no chain``
faults on the derivative's placed top
the released product's slow-bank latency log   ``the run had 12 banks and the RTL has 16``
hold buffer before every scan input            bank and top over 450 and 2,000
bank register's clock on a spare tie net       ``16 clock pins see no rising edge``
bank parasitics without the clock root         ``16 drivers without parasitics``
bank netlist with one gate changed             not equivalent (exit 1)
the released top's netlist against the         refused at ``scan_in`` (exit 3)
derivative's RTL
=============================================  =============================================================

Two bad inputs of the released clock tree check do not apply. The slowed top leaf is named in its file, and in
the derivative that leaf drives other registers. The configuration without ``scan_out`` among the inserted ports
was tried and passed, because the derivative's bank chain ends lie within 27.0 ps of the mean, so no bank
register leaves the window. The derivative therefore has no bad input for a port register outside the window,
a path that the released layouts' bad inputs cover.
