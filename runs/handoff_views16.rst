Hand-off views of the 16-bank derivative
========================================

The derivative shares its module names with release 1.3, so views written by the released recipe would put two
different cells named ``inkberry_dbc`` and ``dbc_bank`` into a chip library that holds both products. ``make
views16`` now runs the released recipe on the derivative's final layouts and copies its output under the level
names ``inkberry_dbc16`` and ``dbc_bank16``. Only the names where a format defines or places a cell change
(``scripts/rename_views.py``), and every view is then read back under the new names and held to them by a name
check (``scripts/view_names.py``).

The layouts were rebuilt in a build folder of their own with ``make bank16-abstract`` and ``make top16-eco`` (4
threads) from commit ``6b11bea``. Their final DEFs and netlists equal byte for byte those that the recorded whole
sign-off runs of ``dbc_bank16`` and ``inkberry_dbc16`` judged, so the parasitics of those runs were taken by
setting ``VIEWS16_TOP_PARASITICS`` and ``VIEWS16_BANK_PARASITICS`` to their ``parasitics`` folders. No whole
sign-off run was made for this record.

Views
-----

``make views16`` took 80 to 91 s and printed::

  views16: the signoff parasitics, .../signoff/inkberry_dbc16/parasitics and .../signoff/dbc_bank16/parasitics
  dbc_bank16.v                      779070  c7142b761b673838e8250070389d59250b32b6af19534482c9edba14de7855ea
  dbc_bank16_fast.spef             8878696  8ac184f8b289988e04f39d60aa38c045477d857d65f843cae3da89544f2158de
  dbc_bank16_slow.spef             8878696  8ac184f8b289988e04f39d60aa38c045477d857d65f843cae3da89544f2158de
  inkberry_dbc16.func.sdc           859683  9c51f0b3eb7949d960f8460d033b76c1a6524162c9212f055140921fb1bcb4d8
  inkberry_dbc16.gds              69120618  044ee9469b001ead825da70612c614d33a771566cbe21bb7d4acb3e97d7499b6
  inkberry_dbc16.lef                309934  62767dd86cd1b06be658313c0d07295b4a12274be890c9fe4619bed075614594
  inkberry_dbc16.shift.sdc          860684  f137cd2109173cc12605dd2969e4e9728483ec3955231ee24f9243c31c2aeffd
  inkberry_dbc16.v                 5457444  90beaf7a8990e35971d4ffb69545cfd4db2defbcf84b70f57c1ba5f937f203aa
  inkberry_dbc16_fast.lib          4874447  5db906e32187fc128d9dd198602d164c4545b002fd4a68342344750ec914f622
  inkberry_dbc16_fast.spef        71372433  0f5ef96019e4e0681cf6b6d6a28d84ed8d95379e39e024a824d6ee777bce9a3b
  inkberry_dbc16_slow.lib          4963781  410889481ed80d4fe9bfd9ecea4bd90a2a89d3a3bdc6594a22e0733e4b6fa0a7
  inkberry_dbc16_slow.spef        71372433  0f5ef96019e4e0681cf6b6d6a28d84ed8d95379e39e024a824d6ee777bce9a3b
  inkberry_dbc16_typical.lib       4962455  91b920e6541b3d0811f8bedd018f7e654bda3b106c41e249c3644738cc7b6774

The copy changed 1 name in each netlist module, SDC and SPEF design, 3 in the LEF (macro, foreign and end), 2 in
each timing view (library and cell), 17 bank names and 1 top name in the GDS, the 16 bank instances' master in
the top's netlist, and 2,704 ``*D dbc_bank`` cells of bank pins in the top's SPEF. The GDS keeps every other
record of the released recipe's file byte for byte, its dates included, so its digest changes whenever the top's
layout is written again.

The read-back passed under the new names: the GDS with 16 instances of ``dbc_bank16``, each equal on every layer
to the bank's own GDS, the abstract of 1,932 pins against the final layout (588 on the north edge and 188 on the
south on M5, 577 on each of the west and east edges on M6, and 36 shapes each of ``VDD`` and ``VSS`` on M9), the
netlist of 1,930 ports and 110,680 instances linked with the three timing views of 3,790 arcs each, one clock in
each mode's SDC, and the SPEF of both levels at 16 bank instances. 3,107 drivers have no parasitics, and none of
them drives a load (the spare cells' unconnected outputs, and the unused carry outputs of full adders)::

  VIEW NAMES PASS: 13 views name the top inkberry_dbc16 and the bank dbc_bank16 alone, none of inkberry_dbc, dbc_bank

Checks of the views
-------------------

``make views-checks16`` took 108 s::

  RESET X PASS: no control output unknown from its reset cycle to the end of init (cycle 269)
  SCAN SHIFT PASS: 2304 bits through 24 chains
  EQUIVALENT (exit 0) for dbc_bank16 and for inkberry_dbc16 against rtl/ with DBC_NUM_BANKS=16, scan_en at 0

The equivalence first ended ``INCONCLUSIVE (exit 2): unmatched-free-variables box g_bank[0].u_bank of type
module:dbc_bank has no partner``, because the tool pairs black boxes by their module as well as their instance.
The reference's box now takes the netlist's name, and each design of the job is named with its own top. The
reset bench took its top's name from a define, as the scan bench already did.

Each check failed once on its bad input, with the lines below:

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Target
     - Bad input
     - Failure
   * - ``check-views16-gds-fault``
     - the bank's GDS without its wires, edited by the released fault on the views under the module names, then
       renamed
     - ``dbc_bank16 differs from ... on 4 layers`` (and ``dbc_bank differs`` before the copy)
   * - ``check-views16-lef-fault``
     - ``clk`` on M1 in the abstract
     - ``clk has other shapes in the abstract than in the layout``
   * - ``check-views16-timing-fault``
     - ``rst_n`` an output in the slow view
     - ``rst_n is output in inkberry_dbc16_slow/inkberry_dbc16 and input in the netlist``
   * - ``check-views16-spef-fault``
     - ``clknet_0_clk`` without parasitics in the top's slow SPEF
     - ``net clknet_0_clk drives 1 loads and has no parasitics``
   * - ``check-views16-names-fault``
     - ``g_bank[5].u_bank`` left an instance of ``dbc_bank`` in the top's netlist
     - ``instance g_bank[5].u_bank keeps the released name dbc_bank``
   * - ``check-pin-tables16-fault``
     - ``rx_out_data[0]`` and ``[1]`` swapped in the abstract
     - ``the bit order of rx_in_* on the west edge and rx_out_* on the east edge differs at position 1``

Shared structures
-----------------

The kit's cells, the RAM macros and the flow's vias keep their names in both products. ``make
check-views16-shared-cells`` compares each structure that the derivative's GDS shares with release 1.3's by its
own shapes on every layer and its placements. Release 1.3's views were written for it with ``make views`` on
the 12-bank layouts rebuilt here (bank, top after its eco and the release change), whose final DEFs equal those
of the main build, with the flow's own extraction as parasitics, since no whole run of release 1.3 was at hand.
The GDS does not depend on the parasitics::

  view names: inkberry_dbc16.gds shares 199 structure names with .../views/release_check/inkberry_dbc.gds, 199 of them equal

With one layer of ``VIA_VIA12`` changed in the other GDS, ``check-views16-shared-cells-fault`` failed with
``structure VIA_VIA12 differs``. The check needs release 1.3's views, so it runs in neither CI nor ``make
signoff-16``.

The same 12-bank views checked the released scripts that this work changed. Their abstract has the SHA-256
that the Chip Integration document names (b72906592965133c), and ``scripts/pin_tables.py``, now with single
pins kept apart across a gap of more than ten times the edge's usual pitch, writes section Pin order byte for
byte as it stands. ``make check-reset-x`` passed on the 12-bank RTL with the bench's default top, and the
equivalence jobs of both released levels and of ``equiv16`` are written as before (``make -n``).

CI
--

CI has no whole sign-off runs, so it runs ``make views16 views-checks16 VIEWS16_PARASITICS=flow``, which takes
the flow's own extraction (``6_final.spef`` of both final layouts) and writes into
``build/views/inkberry_dbc16.flow``. Every check of ``views-checks16`` runs there. On this layout it passed in
188 s. Its GDS,
LEF, netlists and SDC equal those above, and its timing views and SPEF differ, because they come from the flow's
extraction. What CI leaves to ``make signoff-16`` is the handed-off SPEF and the timing views written from it.

Floorplan note
--------------

``make floorplan-note16`` wrote the sections "16-bank derivative pin order" and "16-bank derivative floorplan"
of the Chip Integration document in 18 s, from the abstract above, the final DEFs, the recorded whole runs'
reports, the latency run of the top's whole run and the own scan and clock tree checks, which it runs first
(``CHECKS16_SIGNOFF_TOP`` and ``CHECKS16_SIGNOFF_BANK`` set to the recorded runs' folders). Every figure that the
first full pass had typed in by hand came out the same: bank places, 7 cycles in every bank, the clock tables,
the 24 chains and the pin coordinates. New are the spares by region (48 top groups, none taken, and 9 in each
bank) and the masks of a metal-only change (bank M2 to M5 and V1 to V4, top M2 to M7 and V1 to V6, M1 under V1
alone).

A latency run of the 12-bank product in place of the derivative's stops the generator
(``check-floorplan-note16-fault``: ``latency_slow_bank.log is a run of 12 banks, the RTL has 16``). The
sections Die regions and Supply and drop of the derivative stay typed in from the first full pass.

Not run: ``make signoff-16`` and the whole runs, the views of the re-floorplanned bank, and release 1.3's views
with its whole runs' parasitics.
