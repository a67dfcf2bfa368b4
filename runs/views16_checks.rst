Checks of the derivative's views for release 2.1
================================================

Release 2.1 redraws the interface between the derivative's bank and top, while the top's abstract must stay
that of release 2.0. Three checks were added to the views' read-back and to ``make views-checks16``: the drivers
without parasitics held to a list by kind, the bank abstract's M6 blockage held to its supply straps, and the
top's abstract compared with release 2.0's. They were run on release 2.0's layouts, rebuilt with ``make
bank16-abstract`` and ``make top16-eco`` (4 threads) from commit ``ec8b96a``. The final DEFs and netlists equal
those of the release run of release 2.0 byte for byte, and so do the views' netlists and top abstract. The views
were written with ``make views16 VIEWS16_PARASITICS=flow``, as CI writes them. No whole sign-off run was made.

Drivers without parasitics
--------------------------

The read-back had reported 3,107 drivers without parasitics on the layout of run record "Hand-off views of the
16-bank derivative", against 28 in the 12-bank views of run record "Hand-off views of the current layout". Counted
by kind on release 2.0's views, the 2,692 drivers of this run are the spare cells' outputs, which have no net,
and the unused carry outputs of full adders, whose nets have no load:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Drivers
     - Net
     - Release 2.0 (16 banks)
     - Release 1.3 (12 banks)
   * - spare cell outputs, banks
     - none
     - 2,048 (128 a bank)
     - 1,536 (128 a bank)
   * - spare cell outputs, top
     - none
     - 608
     - 608
   * - full adder carries, banks
     - without load
     - 32
     - 24
   * - full adder carries and a tie cell, top
     - without load
     - 4
     - 5
   * - total
     -
     - 2,692
     - 2,173

The release 1.3 column was read back from the views of release 2.0's release run, with the read-back of this
change, and its 28 kinds include one ``TIELOx1_ASAP7_75t_L`` of the top whose output has no load. The 28 drivers
of the older 12-bank record came from a layout without spare cells, and match its 28 full adder carries. The
3,107 of the older derivative record came from a layout that was not rebuilt here. Neither the views nor the
read-back cause these drivers, so nothing was changed in them. The read-back now counts the drivers by kind and
compares both sessions with the table of Inkberry-DBC Chip Integration, section Drivers without parasitics,
which ``make unloaded-drivers16`` wrote from this run::

  parasitics: 2692 drivers without parasitics in 27 kinds, none with a load
  UNLOADED DRIVERS PASS: 2692 drivers in 27 kinds as listed in .../doc/integration.rst, in 2 sessions

Bank abstract
-------------

Release 2.0's bank abstract has its supply pins on M5 and no M6 shape, so the new check of the read-back fails
on it, as it must until the bank owns its M6 straps::

  bank abstract: dbc_bank16 25.92 x 151.2 um, M6 supply pins VDD 0, VSS 0, obstructions on LVTN, LVTP, M1, M2, M3, M4, M5, SLVTN, SLVTP
  bank abstract: VDD has no pin on M6
  bank abstract: VSS has no pin on M6

The check was therefore run on abstracts made by hand from release 2.0's bank abstract, which were not
committed. Their supply pins are 28 M6 straps, 0.544 um high across the bank's width at y = 2.7 + 5.4k um, VSS
at even k and VDD at odd k.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Abstract
     - Result
     - Line
   * - M6 blocked at the straps alone
     - pass
     - ``M6 blocked exactly at its 28 supply pins`` (VDD 14, VSS 14)
   * - M6 blocked over the whole outline alone
     - fail
     - ``M6 is blocked beyond its supply pins over 3524.291 um2``
   * - the straps' blockage and a full outline M6 rectangle (the bad input of ``check-views16-bank-lef-fault``)
     - fail
     - the same line
   * - M3 blockage removed, one strap's M6 blockage removed
     - fail
     - ``M3 is open over 3919.104 um2``, ``14.100 um2 of the M6 supply pins are not blocked``
   * - release 2.0's abstract
     - fail
     - ``VDD has no pin on M6``

With the strap abstract in place of the bank's (``VIEWS16_BANK_VIEWS`` set to a copy of the bank's views),
``make views16 views-checks16 VIEWS16_PARASITICS=flow`` passed in 249 s, with every fault target failing on its
bad input. The bank abstract step of release 2.1 was not at hand, so the check has not yet run on a real M6
abstract.

Top abstract
------------

``make abstract-reference16`` wrote ``tests/cases/inkberry_dbc16_pins_2_0.txt`` from the top abstract of
release 2.0's release run (SHA-256 beginning 62767dd86cd1b06b): the outline and 2,002 pin shapes of 1,932 pins.
The top abstract of this run equals it, and the pin tables written again from it equal section 16-bank derivative
pin order of Inkberry-DBC Chip Integration::

  ABSTRACT PINS PASS: inkberry_dbc16 219.456 x 351.27 um and its 1932 pins (2002 shapes) equal .../tests/cases/inkberry_dbc16_pins_2_0.txt
  check-abstract16: section 16-bank derivative pin order reads as written from .../inkberry_dbc16.flow/inkberry_dbc16.lef

With ``rx_in_data[0]`` moved up one M6 track (0.064 um), ``check-abstract16-fault`` failed twice as expected::

  abstract pins: rx_in_data[0] is INPUT SIGNAL M6 0 7.808 0.07 7.84 west 1, the reference INPUT SIGNAL M6 0 7.744 0.07 7.776 west 1
  the pin tables written from .../faults/pin_moved.lef differ from section 16-bank derivative pin order

Not run
-------

The checks were not run on release 2.1's layouts or with the sign-off runs' parasitics, and ``make signoff-16``
was not run. The comparison has no list of pins allowed to move along their edge in their order, so such a pin,
which Chip Integration would have to list, fails it. The 12-bank read-back with the changed script passed on release
1.3's views of the release run (``views-read``), and release 1.3's views were not written again.
