RTL freeze and outline
======================

The RTL was frozen at commit ``d64daef``. The first freeze point, ``3d0148f``, moved once: sign-off's
gate simulation of the top failed at time 0 from random start states, because an immediate assertion
in the bank's drain buffer judged the buffer before reset had acted. The assertion was removed in
``d64daef``, which changed no logic. The testbench's scoreboard catches a drain buffer overflow as a
wrong or lost egress word, which the fault run with one drain credit too many shows. Any later RTL
change needs a report, a review or a failing test that asks for it.

Outline
-------

The outline is sized at 58% utilization over every standard cell and macro of both levels, as a 1.6:1
rectangle with the long side north to south. The areas were measured on the placed layouts of the
frozen RTL (floorplan check of the top, ``make top-check``).

==========================================  ==============
Item                                        Area (um2)
==========================================  ==============
top-level cells, placed                     3,844
bank cells, placed, one bank                718
key RAM and state RAM, one bank             1,685
12 banks                                    28,836
all cells and macros                        32,680
core at 58%                                 56,345
==========================================  ==============

A core of 56,345 um2 at 1.6:1 is 187.7 x 300.3 um. The width was rounded up to whole bank pitches and
the site grid, and the height to the row grid with two bank rows of 127.44 um, the two strips and a
spine that routes. The outline is 190.08 x 304.02 um (core 187.92 x 301.86 um with 1.08 um margins),
at 57.6% of the core and 56.6% of the die. The floorplan uses it from the freeze on
(``flow/top/config.mk``), and the floorplan check holds the placed design to it within 3 points.
