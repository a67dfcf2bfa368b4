Bank sign-off runs
==================

The sign-off command was run whole on ``dbc_bank`` twice, with 8 cores::

  signoff run signoff/dbc_bank.toml -j 8 --out build/signoff_runs/dbc_bank.full

Run 1 judged the 25.056 x 138.24 um layout of the RTL that still divided the queue by 12. Run 2 judged
the 30.672 x 127.44 um layout of the RTL with the ``req_qlocal`` input (run record "Bank outline for 12
banks and the qlocal input"), and was given ``--record``, so that it wrote the bank's figures to
``runs/signoff.csv``.

Results
-------

==========================  =====================  =====================
Check or figure             Run 1                  Run 2
==========================  =====================  =====================
verdict                     FAIL                   FAIL
failed checks               mutants, record        mutants
setup slack, slow           +12.8 ps               +53.4 ps
hold slack, slow / fast     +28.3 / +12.5 ps       +32.7 / +13.2 ps
clock latency, skew         157 ps, 22 ps          145 ps, 15 ps
placed cells                6,483                  5,575
power                       16.29 mW, whole run    17.15 mW, workload window
supply drop, worst rail     0.67%                  0.75%
DRC, LVS, routing           pass                   pass
mutants caught, all         23 of 30 (76.7%)       23 of 30 (76.7%)
mutants caught, control     16 of 20               19 of 20
duration                    16 min                 13 min
==========================  =====================  =====================

Placed cells leave out taps and fill, so run 2's 5,575 are the flow's 6,195 less 620 taps. Every other
check passed in both runs: lock, design, bench, coverage, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained and exceptions. Antenna, frozen, rebuilt, levels, goals and faults had
nothing to judge at this level.

Record
------

Run 1 failed ``record`` because ``runs/signoff.csv`` had no row for the bank::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for dbc_bank: run once with --record, and commit it

Run 2 wrote its 17 main figures there, and later runs are held to them within 2%.

Power window
------------

Run 1 took power over the whole workload run, reset and init included. Before run 2 the configuration
was given the workload's own measuring window (``from_ns`` and ``to_ns`` name the figures
``workload_window_start_ns`` and ``workload_window_end_ns``), so that power and drop are those of the
sustained rate of 3,509 doorbells per 1,000 cycles::

  note: activity is counted from 37928 to 43736.1 ns of the run's 53572.7
  note: static, with ideal supplies: VDD over its 7 pin shapes on M5; VSS over its 7 pin shapes on M5

The drop is 0.64% on VDD and 0.75% on VSS, against the bank's share of 1.5%. The figure is an
estimate, because 14.9 mW of the 17.2 mW are the RAMs: their Liberty internal power (3.9 mW for the key
RAM and 7.7 mW for the state RAM) plus the specification's 2.0 mW and 1.2 mW at full rate, which the
configuration adds on top.

Mutants
-------

The bank is tested through the top's testbench, and 7 of 30 mutants drawn over all modules survived
in run 2::

  fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)
  survivor 0 (all): rtl/dbc_bank_state.sv:219: u_admin.flush_wait stuck at 0 in '~flush_wait', in the logic of u_state.take_ready
  survivor 3 (all): rtl/dbc_bank.sv:200: u_admin.reset inverted in 'stage4_valid | reset', in the logic of u_stage5_gate.enable
  survivor 7 (all): rtl/dbc_state_ram.sv:11: u_state.u_state_ram.read_enable stuck at 1 at pin ren_in of u_state.u_state_ram.u_macro
  survivor 10 (all): rtl/dbc_bank_state.sv:341: '~issue_wanted' stuck at 1, in the logic of u_state.candidate_valid
  survivor 14 (all): rtl/dbc_bank_state.sv:283: u_state.bit_from[2] stuck at 0
  survivor 18 (all): rtl/dbc_bank_state.sv:310: u_state.group_any[5] stuck at 0, in the logic of u_state.group_after
  survivor 29 (all): rtl/dbc_bank_state.sv:289: u_state.next_pointer[6] stuck at 0, in the logic of u_state.group_from

Five of them sit in the two-cycle pending picker and its take and flush selection, where every run of
the testbench passed with the fault in place. Cases that check which queue a bank drains next would be
needed. The read enable of the state RAM held high appears to add only reads whose data nothing uses,
which was not proved. These are testbench work, and the layout does not change them.

Not checked here
----------------

The RTL files of the bank changed in the work tree 3 to 4 minutes into run 1. The checks that read
the RTL late in that run may have seen the new files, and its ``report.json`` holds the hashes of the new
RTL, so run 1 stands only as a judgement of the old layout. Neither run covers the scan shift through
the chain or the four-state reset simulation, which are the project's own checks.

Run on the frozen RTL
---------------------

After the freeze (commit ``d64daef``) the bank was rebuilt with the port budgets of run 2 (the budgets
measured on the routed top were rolled back, run record "Bank laid out with budgets from the routed top") and judged by a
whole run with ``--record``, out folder ``build/signoff/dbc_bank``, where the top's ``levels`` check reads
it::

  PASS  slack        36 of 36 items passed, 42 s
  PASS  power        3 of 3 items passed, 467 s
  PASS  ir           2 of 2 items passed, 480 s
  PASS  gatesim      20 of 20 items passed, 495 s
  PASS  drc          3 of 3 items passed, 497 s
  PASS  mutants      2 of 2 items passed, 616 s
          note: survivor 3 (all): rtl/dbc_bank.sv:200: u_admin.reset inverted in 'stage4_valid | reset', in the logic of u_stage5_gate.enable
          note: survivor 7 (all): rtl/dbc_state_ram.sv:11: u_state.u_state_ram.read_enable stuck at 1 at pin ren_in of u_state.u_state_ram.u_macro
  SIGNOFF PASS dbc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==========================  =====================
Figure                      Frozen RTL
==========================  =====================
setup slack, slow           +53.4 ps
hold slack, worst corner    +13.2 ps
shift setup, slow           +6.67 ns
clock latency, skew         145 ps, 15 ps
power, workload window      17.15 mW
supply drop, worst rail     0.75%
mutants caught              28 of 30, 20 of 20
lines, branches covered     99.3%, 99.2%
==========================  =====================

The testbench's sharper take-order and take-rate checks caught four of the six survivors of run 2. The two
that remain change no port by the reading of the RTL: survivor 3 makes the stage-5 registers load freely
outside reset, and every reader of them is qualified by ``stage5_valid``; survivor 7 reads the state RAM in
idle cycles, whose data is never captured. Neither was proved by the mutant run.
