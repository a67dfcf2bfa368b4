Bank port budgets
=================

The bank's port delays in ``constraints/dbc_bank.func.sdc`` split each cycle between the top and the
bank until the top's placement gives measured figures. They count from the bank's mean clock arrival.
Each value is the part of the 709 ps cycle that lies outside the bank.

===========================  ====  ======  ===========================================================
Ports                        Dir   Delay   Outside the bank
===========================  ====  ======  ===========================================================
req_valid, req_command       in    340     FIFO head register, arbiter grant, up to 100 um of spine
other req_*                  in    430     as above, plus the select fan-out and the 4:1 multiplexer
drn_ready                    in    350     first drain stage's registered ready, about 50 um of wire
rst_n                        in    400     reset stage B at the spine centre, up to 100 um of wire
scan_in                      in    400     chain input from the south edge
scan_en                      in    300     buffer tree across the die (constant in functional mode)
req_ready                    out   500     wire to the spine centre, arbiter, pop, FIFO pointers
vrd_*                        out   450     wire to the response crossbar register at the spine
cmd_done, cmd_status         out   450     wire to the register-port controller
drn_valid, drn_data          out   300     wire to the first drain stage of the group, its skid entry
init_done                    out   400     AND of all banks, registered
scan_out                     out   400     chain output to the south edge
===========================  ====  ======  ===========================================================

Shift mode gives every port 3.0 ns, as at the top.

Cause and fix
-------------

The first split gave all request inputs 430 ps and the drain outputs 400 ps. At placement the bank
missed by 54 ps (TNS -7,101 ps) on two families of paths:

::

  req_valid (430.00 in) -> accept -> take issue -> u_state.credits[2]/D    slack -53.87
  u_drain read pointer -> head multiplexer -> drn_valid (400 out)           slack -42.83

A take is issued only in a cycle without an accepted request, so ``req_valid`` reaches the credit count,
the picker and the pending flags in the same cycle (about 280 ps inside the bank). On the top,
``req_valid`` comes straight from the arbiter grant and reaches the bank before the request data, which
also passes the 4:1 multiplexer, so the control inputs were given 340 ps. The drain head is a
multiplexer behind the FIFO registers, and the top's first drain stage sits within about 50 um, so
300 ps is ample there.

=======================  ===================  ===================
Placement, slow corner   430 / 400 ps         340 / 300 ps
=======================  ===================  ===================
setup WNS                -53.9 ps             +7.7 ps
setup TNS                -7,101 ps            0
=======================  ===================  ===================

These values must be replaced with the top's measured arrivals once it is placed.
