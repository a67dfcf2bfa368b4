Hand-off views of the current layout
====================================

``make views`` and ``make views-checks`` ran on the final top of commit ``8b220b4`` and the bank of commit
``9fd737b``. No whole sign-off run of the top exists on this layout, so the top's parasitics were taken from
the run ``build/signoff_runs/top_nodrc`` (every check of the top but DRC and the record) by setting
``VIEWS_TOP_PARASITICS``; the bank's are those of its whole run. That run ended::

  SIGNOFF PARTIAL inkberry_dbc (not signed off): 28 passed; open: ir; not applicable: frozen, antenna,
  rebuilt; not run: drc, record

The target printed each view with its size and SHA-256::

  dbc_bank.v                      800371  9f49eac47ad3e6417f7249477b0a35bbad5719cfb9487e5fa6d304a45c340742
  dbc_bank_fast.spef             8926701  45bda5ec741382bc11f7a2907896d88f198a22d846eac6c8b2e3f6a4e98b283f
  dbc_bank_slow.spef             8926701  45bda5ec741382bc11f7a2907896d88f198a22d846eac6c8b2e3f6a4e98b283f
  inkberry_dbc.func.sdc           956001  7a9d861d80d4bb0e9ea63b555841c0e093d6feeee6bf29e742297c77589cc589
  inkberry_dbc.gds              65100984  1ddf47ed7bf14131db4cbc11ccdeb9bba640d7d946f5ce0007df5073f95a7b4d
  inkberry_dbc.lef                307035  b72906592965133cfb2e28c1390108f77904bf1e2dc7f54940fb3d9ea3ee1d1e
  inkberry_dbc.shift.sdc          957146  0069053bd845363a5172a553ee46c427e90882c7548ccdeece67c33c7ab915d0
  inkberry_dbc.v                 4951609  0e7ba76514e932b2f4b24e5a38016048d953e20380085dd000fb1129469240b4
  inkberry_dbc_fast.lib          4921029  8d1afef2fa49f894299b5de170025f2ff6e4c05e8d0c0e1b7b90757ac413ec63
  inkberry_dbc_fast.spef        68187246  60a41f726f1a197a95caa07f3e75bf3bc27f71fe4073b5a85b9792b9b7c31b08
  inkberry_dbc_slow.lib          5023848  098d54acf61c8f18d46bde6622fc36ce7f21b3416a7446953d0012adac373999
  inkberry_dbc_slow.spef        68187246  60a41f726f1a197a95caa07f3e75bf3bc27f71fe4073b5a85b9792b9b7c31b08
  inkberry_dbc_typical.lib       4999138  6ae671170173a3c63cc8f9401fcb15abff00c9e6d3cfbf3ee31f46dd0cabdf4d

Every view was read back: the netlist of 1,922 ports and 92,959 instances, the three timing views with 3,778
arcs each, both modes' SDC with one clock, and the SPEF of both levels at both corners. The slow and fast
SPEF are the same file, because sign-off's extraction uses one set of RC rules for both corners. The
read-back reported 28 drivers without parasitics in the top's SPEF, which was not examined further.

The checks on the hand-off netlists passed::

  RESET X PASS: no control output unknown from its reset cycle to the end of init (cycle 269)
  SCAN SHIFT PASS: 1920 bits through 20 chains
  EQUIVALENT (exit 0) for dbc_bank and for inkberry_dbc, scan_en at 0

and each of the four checks of the views failed on its deliberate bad input as expected (a bank GDS with
wires dropped, the clock pin moved to M1 in the LEF, ``rst_n`` made an output in the slow timing view, two
pins of the receive bus swapped). ``make pin-tables`` then wrote the pin order tables of the Chip Integration document
from this LEF: 1,922 signal pins and 2 supply pins.

DRC of the top on this layout ran on its own (run ``build/signoff_runs/top_drc``) and passed. Not run: a
whole sign-off run of the top in one piece, and the release run from a clean checkout.
