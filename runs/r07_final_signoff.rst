======================================
R07 Whole sign-off of the final commit
======================================

R07 is the whole ``make signoff`` of commit ``91c9e43`` in a fresh clone with an empty build
folder. That commit holds the bench's twelfth run, scan_exit, which shifts 400 cycles with
random data on every chain and then checks that both resets restore the engine and that the
SRAMs kept their words. The RTL, the constraints and the flow are those of R05 and R06.

From the sign-off report::

    PASS  slack        42 of 42 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS dsc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and from the end of ``make signoff``::

    scan: PASS 8 chains, 12442 flops
    xcheck: PASS every control output known and at its idle value after reset
    signoff: every step passed
    exit 0 after 3557 s

The layout and every timing, power and IR figure equal R05's and R06's (setup +13.562 ps,
hold +5.833 ps, 51.71 mW, 1.56%). The new run lifts branch coverage from 98.7% (386 of 391)
to 100% (391 of 391), with lines at 100% (970 of 970). The mutant figures are unchanged at
96.7% over all modules and 95% in the control logic, with the same two survivors. The bench's
runs took 17.5 s together on the RTL in the sign-off command.

The run took about an hour because a CI run shared the machine for ten minutes of it. Not
checked here, as in R05: antennas (the kit has no antenna rules), the DRC deck's other 240
windows, and the macros beyond their typical-only views.
