First synthesis
===============

Both levels were synthesized from the RTL as it stood when ``rtl/dbc_bank.sv`` first elaborated, with the
SS LVT libraries, the RAM views and the functional constraints (``make bank-synth top-synth``). The top
takes ``dbc_bank`` as a black box without a timing view, so its slack estimate is not meaningful yet.

=============  =========  ======  =========  ===========================================
Level          Banks      Cells   Registers  Area (um2)
=============  =========  ======  =========  ===========================================
dbc_bank       16         4,187   943        2,256.8, of which 1,685.3 are the two RAMs
inkberry_dbc   16         19,961  6,357      3,336.5, banks not counted
=============  =========  ======  =========  ===========================================

The RTL changed during the day, and the same script later gave 4,433 bank cells and 18,035 top cells.

Bank count
----------

To choose ``NUM_BANKS``, copies of the RTL with 8 and 12 banks were synthesized the same way. The drain
arbiter groups banks by four, so 8, 12 and 16 are the counts that the RTL supports.

=====  ==========  ==========  ==============  ======================
Banks  Bank cells  Top cells   Placed, est.    Queues
=====  ==========  ==========  ==============  ======================
8      4,193       13,475      about 62,000    2,048
12     4,403       17,063      about 91,000    3,072
16     4,187       19,961      about 116,000   4,096
=====  ==========  ==========  ==============  ======================

The placed estimate counts each bank as its synthesized cells times 1.32, which is what the first bank
placement through clock tree synthesis gave (5,703 placed cells from 4,333 synthesized: 599 hold buffers,
167 clock buffers, 144 port buffers and repair; taps left out). The top is not placed yet, so it is
estimated as its synthesized cells plus about 1,900 port buffers, 0.28 cells per register for the tree
and hold repair, and 5% for repair. With 12 banks, ``queue % 12`` and ``queue / 12`` become constant
dividers in the ingress bank select and in the bank's address path, and the sustained rate has to be
measured again against the goal of 3,000 doorbells per 1,000 cycles.

With 12 banks in the package, the bank's RTL at the time synthesized to 4,789 cells and placed to
6,419, and the top, with the bank's timing view, to 15,512 cells and 5,818 registers. That puts the
estimate at about 96,000 placed cells, still the count nearest 85,000 of the three.
