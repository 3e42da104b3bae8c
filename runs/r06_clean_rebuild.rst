===================================
R06 Clean rebuild with make signoff
===================================

R06 is the whole ``make signoff`` of commit ``144f9da`` in a fresh clone with an empty build
folder, with ``SIGNOFF_ARGS=--record``. It checks that the committed files alone rebuild the
layout of R05 and that the layout still signs off. Between ``7f61e88`` and ``144f9da`` only a
comment in the leakage recovery stage, the CI script and the Makefile's sign-off call changed.

The flow ran on four threads, as every run does, and gave the same layout. Every sign-off
figure equals R05's to the last digit (setup +13.562 ps, hold +5.833 ps, power 51.7106 mW),
and so do the project's own checks: insertion delay 310.6 ps and skew 51.1 ps with the macros,
clock slew 44.3 ps at the typical corner, SLVT at most 10.0% at every stage, 84.5% RVT and
3.8% SLVT in the final netlist, 53.7% utilization on the scan netlist, eight chains shifted
clean and every control output known after reset.

From the log::

    syn: done in 39 s
    4_cts: done in 46 s
    5_route: done in 35 s
    5_3_recover: done in 25 s
    SIGNOFF PASS dsc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: every step passed
    exit 0 after 3284 s

The record check writes ``runs/signoff.csv`` in a run with ``--record`` rather than comparing
it, so it shows as not applicable here. The file now holds R06's figures, which moved from
R04's by the leakage recovery: setup slack 22.19 to 13.56 ps, hold slack 4.74 to 5.83 ps and
power 51.80 to 51.71 mW.

The run took 55 minutes because other sign-off runs shared the machine. The bench of this
commit has eleven runs, because the scan_exit run came later (commit ``250301d``). The layout
picture is R04's, which R05 and R06 did not change.
