Bank outline for 12 banks and the qlocal input
==============================================

With 12 banks in two rows of six, the working outline of 190.08 x 304.02 um leaves each bank about
30.9 um by 127.4 um, against the 25.056 x 138.24 um of the bank laid out for 16. At the same time the
bank gained the input ``req_qlocal[7:0]``, so that it no longer divides the queue by 12, and its pending
picker was split over two cycles. The bank was laid out again from synthesis with ``make bank-abstract``.

Outline
-------

The bank is 30.672 x 127.44 um (568 sites by 472 rows). Its width is a multiple of 0.432 um and its
height of 2.16 um, so that every edge falls on the site, row and M4/M5 track grids. The planned 30.888 um
is off that grid, and the next narrower width was taken because it leaves the top more room between
banks. The core is inset by 0.432 um and 0.54 um as before.

The RAMs keep their places relative to each other: the key RAM flush with the core's east edge and the
state RAM above it, 0.576 um apart. The stack now starts from the core's north edge, one halo below it,
and the south strip takes the whole rows that remain (28 rows, 7.56 um). ``flow/bank/macros.tcl``
derives that count from the core and the RAM heights. The logic column beside the key RAM is 12.4 um
wide, against 6.8 um in the 25 um bank, and the state unit's region beside the state RAM is 21.4 um wide.

The 169 pins sit on M5 at the south edge on every third track, as before. At that pitch they span
24.2 um, which no longer fits from track 20 of a 25 um edge, so ``flow/bank/pins.tcl`` centres the row
on the edge (x from 3.23 um to 27.42 um). ``req_qlocal`` follows ``req_queue`` in the order.
``req_qlocal*`` joined the request data inputs in ``constraints/dbc_bank.func.sdc`` (430 ps outside the
bank), because the top computes it from the registered queue and sends it with the request.

Results
-------

Slow corner for setup, fast corner for hold, after extraction (``make bank-timing``). Columns A and B
were trial runs in a separate build folder on the new RTL before ``req_qlocal`` was constrained, so they
compare the two outlines alone. The last column is the layout that was signed off.

=========================  ==============  ==============  ==============  ==============
Final layout               old RTL, 25 um  A: new, 25 um   B: new, 30.7    new, 30.7 um
=========================  ==============  ==============  ==============  ==============
synthesized cells          4,789           4,142           4,142           4,151
registers                  943             987             987             987
setup WNS, slow            +1.9 ps         +27.9 ps        +53.5 ps        +44.7 ps
hold WNS, slow             +26.4 ps        +31.9 ps        +33.2 ps        +35.0 ps
hold WNS, fast             +12.6 ps        +13.0 ps        +11.6 ps        +13.7 ps
clock skew (flow report)   124 ps          121 ps          100 ps          92 ps
placed cells               6,419           6,378           6,222           6,195
SLVT share                 9.5%            2.1%            1.4%            1.4%
router violations          0               0               0               0
=========================  ==============  ==============  ==============  ==============

The RTL change removed the two paths that had held the bank to +1.9 ps, the picker's round-robin search
and the ``qlocal * 12`` adders behind ``flush_wait``. The wider outline then gained another 26 ps at
the same RTL, and the clock skew that the flow reports fell from 121 to 100 ps with the shorter column.
With ``req_qlocal`` constrained, synthesis and layout ran again and the worst path came out 9 ps lower.
The tightest paths of the signed-off layout are the cycle 5 merge into the state RAM and the ready
output::

  u_state.u_state_ram.u_macro/wdata_in[54] (fakeregfile_128x64)  791.67  746.96   44.71 (MET)
  req_ready (output)                                              330.10  284.98   45.12 (MET)
  u_state.wr_d2_word[25]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)           99.73  113.39   13.66 (MET, hold, fast)

The hold margin of the repair stays at 15 ps, and the final fast hold of +13.7 ps keeps the bank above
+10 ps with room for the 4 to 6 ps that flat timing is known to lose inside a block. The flow's own
supply drop estimate at the slow corner, with default activity, is 0.92% on VDD and 1.13% on VSS. The routed netlist of
run B was proved equal to the RTL with ``scan_en`` held low (``make -f tools/equiv.mk equiv-bank``).

A clean build folder reaches the views (synthesis, layout, GDS, LEF and the three Liberty views) in
74 s with 4 threads.
