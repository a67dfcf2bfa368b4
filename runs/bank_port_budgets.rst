Bank port budgets
=================

The port delays of ``dbc_bank`` in ``constraints/dbc_bank.func.sdc`` are measured on the routed top
with the bank's own layout under each of its 12 instances. Like every port budget of the project they
count from the bank's mean register clock arrival, so a value is the part of the 709 ps cycle that the
top takes outside the bank. The shift mode gives every port 3.0 ns as at the top, and the same minimums as the functional mode,
because hold does not depend on the period.

Budgets
-------

Figures in ps. "Earliest" is the least input arrival, or the least output hold budget, over the 12
banks and every pin of the group. "Latest" is the largest input arrival, or the largest output setup
budget, at the slow corner. "Credit" is the common clock path credit of the worst path through the pin
that gives "Latest". The last column is the margin of ``-min`` below the earliest figure.

===========================  ====  ========  ========  ======  ======  ======  ======  ==========  ======
Ports                        Dir   Earliest  Earliest  -min    Latest  Credit  -max    Before      Margin
                                   (fast)    (slow)                                    (min/max)
===========================  ====  ========  ========  ======  ======  ======  ======  ==========  ======
req_valid, req_command       in    57.1      118.3     45      449.4   16.2    435     0/340       12.1
req_qlocal                   in    67.7      121.1     55      579.3   16.2    565     0/430       12.7
other req_*                  in    49.7      104.8     40      597.7   16.2    585     0/430       9.7
drn_ready                    in    13.1      40.4      0       236.5   16.2    350     0/350       13.1
rst_n                        in    80.2      152.3     70      369.8   16.2    400     0/400       10.2
scan_in                      in    32.1      57.0      0       \-      \-      400     0/400       32.1
req_ready                    out   43.6      59.7      25      562.7   16.2    540     0/500       18.6
vrd_*                        out   43.9      69.1      30      494.1   16.2    480     0/450       13.9
cmd_done, cmd_status         out   35.5      66.0      20      461.9   16.2    450     0/450       15.5
drn_valid, drn_data          out   -19.1     -38.1     -50     279.3   16.2    300     0/300       11.9
init_done                    out   36.0      40.2      20      466.8   16.2    465     0/400       16.0
scan_out                     out   47.1      76.4      30      579.7   16.2    565     0/400       17.1
===========================  ====  ========  ========  ======  ======  ======  ======  ==========  ======

The figures are those of the final layout (run record "Bank laid out with budgets from the routed
top"). ``scan_en`` is held low by case analysis in the functional mode and keeps 0 and 300 ps. The same
values are the first and second elements of ``input_ns`` and ``output_ns`` in
``signoff/dbc_bank.toml``.

Measurement
-----------

``make bank-budgets`` runs ``flow/bank/top_arrivals.tcl`` on the flat design: the top's routed netlist
and parasitics from ``build/top``, the bank's routed netlist and parasitics under every instance, and
the top's functional constraints, once at the fast and once at the slow corner. For each bank it takes
the early and late arrival of the rising clock at the bank's ``clk`` pin and the bank's insertion
delay, which is the mean arrival at its registers (midway between early and late, clock gates and RAMs
left out) less the pin's own midway arrival. The insertion was 90 to 92 ps at the fast corner and 146
to 148 ps at the slow corner. Then, for every pin:

- input minimum: earliest data arrival, less the late clock at the pin, less the insertion;
- input maximum: latest data arrival, less the early clock at the pin, less the insertion;
- output hold budget: insertion plus the 8 ps hold uncertainty, less the latest hold required time
  counted from the early clock at the pin;
- output setup budget: insertion plus 709 ps less the 21 ps setup uncertainty, less the earliest setup
  required time counted from the late clock at the pin.

Holding against the late clock and setting up against the early one leaves out the credit for the
clock path that launch and capture share. Each minimum therefore errs on the safe side by that credit,
and each maximum is too large by it. The credit on the worst path through every group's latest pin was
16.2 ps at the slow corner (9.6 to 20.4 ps at the fast corner).

Rules
-----

Each ``-min`` is the earliest figure of either corner less 10 ps, rounded down to 5 ps. Flat hold has
read 4 to 6 ps worse inside a block than in the block alone, and the remaining 4 ps cover the movement
of the bank's insertion between its layouts. The figures were measured three times while the bank was
laid out again, and each ``-min`` comes from the least of them. Against the final bank the insertion
had risen 2 ps, which leaves 9.7 ps on the request data.

Each ``-max`` is the latest figure less its credit, rounded up to 5 ps, where that exceeds the earlier
budget. The earlier budget stays where it is larger (``drn_ready``, ``rst_n``, the drain outputs and
``cmd_*``). ``req_qlocal`` arrives about 20 ps before the key and got a budget of its own, because the
bank's input register selects it against the queue of an issued take or flush, while the other request
fields are loaded straight from the pins.

Two figures depend on the bank itself:

- The worst path through ``req_ready`` runs through the top's arbiter and head multiplexer into the
  request inputs of the banks, so its need follows the bank's own input paths. It read 571.7, 562.2,
  553.5 and 562.7 ps on four successive layouts. The budget of 540 ps was set from the third, and the
  final layout needs 546.5 ps, 6.5 ps more. Flat timing of the final layout puts the worst path from a
  ``req_ready`` at +22.9 ps (bank 9 to ``g_port[1].u_ingress_fifo``).
- The top's output budget for ``scan_out`` counts from the register nearest the mean of the whole flat
  design, most of whose registers are in the banks, so it moves with the bank's clock tree. It read
  574.2, 585.3 and 579.7 ps, and the 565 ps set from the first reading covers the final need of
  563.5 ps. In the functional mode ``scan_out`` carries no data, since ``scan_en`` is held low.

Hold padding at the inputs
--------------------------

With a minimum of 0 ps the bank's hold repair padded its request inputs, and flat timing lost about
70 ps on the paths from the ingress FIFOs into the banks (worst -30.8 ps, ``g_port[1].u_ingress_fifo``
to ``g_bank[7].u_bank/stage3_pidx[6]``). The final reports of ``make bank-timing`` count the hold
buffers whose fan-in reaches an input port:

=================  ===========  ==========
Inputs             Before       After
=================  ===========  ==========
req_key            96           0
req_pidx           39           0
req_queue          36           0
req_domain         24           0
req_peer           22           0
req_function       12           0
req_op, req_port   12           0
req_malformed      3            0
rst_n              1            0
scan_in            5            5
scan_en            0            1
all                250          6
=================  ===========  ==========

The five on ``scan_in`` lie before the first register of the chain, whose minimum stays at 0 ps. Their
delay falls on the shift path alone, which the top does not time for setup in the functional mode.
The layout times ``scan_en`` at the functional clock with a minimum of 0 ps, so that the chains get
hold repair, and one buffer follows it.

First split
-----------

Before the top was placed, the budgets split each cycle by estimate: 340 ps for ``req_valid`` and
``req_command``, 430 ps for the other request inputs, 300 ps for the drain outputs and 400 to 500 ps
elsewhere, with every minimum at 0 ps. ``req_valid`` then got less than the data because a take is
issued only in a cycle without an accepted request, so ``req_valid`` reaches the credit count, the
picker and the pending flags within the same cycle (about 280 ps inside the bank). The measured top
delivers ``req_valid`` 435 ps and the request data 585 ps after the bank's mean clock, so both
estimates were short by about 100 ps.
