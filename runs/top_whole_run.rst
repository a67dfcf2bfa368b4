Top level, whole run in one piece
=================================

Both levels were rebuilt from an empty build folder (``make bank-abstract``, ``make top-eco``, four threads)
from the RTL of commit ``d64daef``, the bank's layout scripts of commit ``9fd737b`` and the top's of commit
``8b220b4``. The bank's whole run (``build/signoff/dbc_bank``, six workers) took 6 minutes and the top's
(``build/signoff/inkberry_dbc``, eight workers, every check in one run, DRC included) 19 minutes, with no
time-out at the default patience. The rebuild gave the same bank figures as its earlier run, to the last
digit, and the same top figures as the pieces of the previous session.

::

  SIGNOFF PASS dbc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF OPEN inkberry_dbc (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, record

The only failing items are the two drop rows of ``signoff/pending``::

  fail drop/VDD: 5.4713 % (at most 2), 38.3 mV at g_bank[5].u_bank (173.724, 233.82)
  fail drop/VSS: 6.6287 % (at most 2), 46.4 mV at g_bank[3].u_bank (112.716, 233.818)

The run's current files show the cause again. Each bank is one node of the check's solver at its centre,
joined to its M5 pin shapes at their centres, so the current enters the grid at the bank's mid-height:
17.4 of bank 11's 24.5 mA pass the M5-M6 vias at y = 68.3 and 68.6 um on VDD, and 14.5 mA those at
73.7 and 74.0 um on VSS. The bank draws it along the full height of its seven straps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - dbc_bank
     - inkberry_dbc
   * - setup at SS, func
     - +17.8 ps
     - +21.5 ps
   * - hold, worst corner
     - +9.7 ps
     - +7.9 ps (FF)
   * - power at TT, workload
     - 17.17 mW
     - 228.48 mW
   * - static drop, sign-off check
     - 0.88% VDD, 0.89% VSS
     - 5.47% VDD, 6.63% VSS (open, the tool's)
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 29 of 30, 19 of 20
   * - lines and branches covered
     - 99.3%, 99.2%
     - 99.7%, 99.5%
   * - cell area
     - 809.3 um2
     - 4,204.8 um2 (banks not counted)

Own checks on this run
----------------------

``make check-drop`` ran the flow's estimate on the final top with this run's instance powers and the
banks' 17.17 mW, and now also adds the bank's own drop to the top's at the bank's supply pins::

  drop VDD: 1.79% of 0.7 V, within its limit of 2.0%
  drop VSS: 1.49% of 0.7 V, within its limit of 2.0%
  drop VDD, both levels: 0.88% in the bank and 1.79% at g_bank[11].u_bank's pins, 2.66%, within its limit of 3.0%
  drop VSS, both levels: 0.89% in the bank and 1.49% at g_bank[5].u_bank's pins, 2.38%, within its limit of 3.0%

The sum failed as expected with the bank's drop read one point higher (3.66% and 3.38%).

The hand-off views were built from this run's parasitics by ``make views`` with its default paths. The
28 drivers that the read-back found without parasitics are unused carry outputs of full adders (``CON``
of ``FAx1``), four at the top and two in each bank, which drive no load and so get no wire. The read-back
now fails on any driver without parasitics that has a load, and did so with the top's clock root net
dropped from its SPEF.
