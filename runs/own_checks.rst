Own checks on the frozen design
===============================

The project's own checks were run on the routed layouts of the frozen RTL (commit ``d64daef``): the bank
of the whole sign-off run that passed and the top that CI builds, with the parasitics that the whole
sign-off runs extracted (``build/signoff/NAME/parasitics``). Each check was also seen to fail on its
deliberate bad input in ``tests/cases/`` (``make check-faults``).

=============================  ===========================================================  =========
Check                          Result                                                       Verdict
=============================  ===========================================================  =========
scan shift, 20 chains          1,920 bits through 17,878 scan flip-flops                    pass
four-state reset, RTL and      no control output unknown from its reset cycle to the end    pass
synthesized netlists           of init (cycle 269)
SLVT share                     bank 1.3%, top 23.5%, all levels 7.5% (limit 25%)            pass
verdict latency by bank        7 cycles in each of the 12 banks (limit 12)                  pass
clock tree across both levels  342.8 to 379.8 ps at SS over 17,878 registers, skew 37.0 ps  pass
                               port registers within 19.6 ps of the mean (limit 35.45)
flat timing, func, slow        setup -96.0 ps, TNS -5,739 ps; hold +5.3 ps                  fail
flat timing, func, fast        setup +36.3 ps, hold +5.8 ps                                 pass
flat timing, shift             setup +6.5 ns, hold +5.3 ps                                  pass
=============================  ===========================================================  =========

The worst flat paths are the receive bus paths that the top's own sign-off run also misses. Paths into
the banks come next, at up to -52.2 ps, from the ingress FIFOs' valid registers to the banks' input
registers::

   -52.17  into    g_port[3].u_ingress_fifo.entry_valid_q[3]$_SDFF_PP0_/QN -> g_bank[0].u_bank/stage3_key[23]$_DFF_P_/D
   -31.18  into    g_port[1].u_ingress_fifo.entry_valid_q[2]$_SDFF_PP0_/QN -> g_bank[7].u_bank/stage3_pidx[6]$_DFF_P_/D
    -4.19  out of  g_bank[4].u_bank/u_lookup.vrd_port[1]$_SDFF_PP0_/QN -> u_response_xbar.valid_q[2]$_SDFF_PP0_/D

The bank pads its inputs with hold buffers against its 0 ps minimum input budgets, and those buffers
cost the top's paths into the banks. Budgets measured on the routed top removed them (run record "Bank
laid out with budgets from the routed top"), but were rolled back because the top on those views did not
route. Neither level's own sign-off run sees these paths. Flat timing and the clock-tree check read the
whole sign-off runs' parasitics, so ``make signoff`` runs them and CI does not.
