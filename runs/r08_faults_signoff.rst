======================================
R08 Whole sign-off with planted faults
======================================

R08 is the whole ``make signoff`` of commit ``cf4cfe2`` in a fresh clone with an empty build
folder. Since R07 the bench has changed and the sign-off configuration plants faults.

* The stride2 run queues a second layer while the first runs, so a beat waits on the stream
  from the cycle after the first layer's last beat. A probe that kept ``act_tready`` high for
  that cycle (design review S3) had passed every run; this run now catches it.
* The reset_ack run adds 72 variants of both resets over a pending write. The sweep first
  failed on the slave's assertion ``request_ends_with_ack`` alone, because a one-cycle
  ``hresetn`` lets ``req`` fall one edge before the assertion looks. The assertion now allows
  that fall (commit ``8680860``), the only RTL change after the freeze. It is not synthesized,
  and the netlist and layout are those of R05.
* Four faults under ``[[fault]]`` each take back a design review fix, and the bench must catch
  every one.

From the sign-off report::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       4 of 4 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS dsc_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and from the end of ``make signoff``::

    scan: PASS 8 chains, 12442 flops
    xcheck: PASS every control output known and at its idle value after reset
    signoff: every step passed
    exit 0 after 3778 s

The faults were caught as follows. ``no_snapshot_interlock`` (R1) failed an assertion of
``pw_unit`` in the small run, ``beat_after_layer_end`` (S3) failed the stride2 run,
``layer_while_busy`` (S4) failed the ahb run, and ``no_holdoff`` (S2) failed the slave's
assertion ``request_held_off`` in the workload run. A probe with that fault and without the
assertion passed every run, including the new sweep. After both resets a new request cannot
rise for about four hclk cycles, so no tested timing lets a late refusal reach it, and the
hold-off stays shown by its assertion only.

Every layout, timing, power and IR figure equals R05's: setup +13.562 ps, hold +5.833 ps,
51.71 mW, 1.56%, insertion delay 310.6 ps and skew 51.1 ps with the macros, 84.5% RVT and
3.8% SLVT. Coverage is 100% of lines and branches, the mutant figures are 96.7% and 95%, and
the bench's twelve runs took 14.9 s together on the RTL. The run took 63 minutes, ten of them
beside a CI run. Not checked here, as before: antennas, the DRC deck's other 240 windows, and
the macros beyond their typical-only views.
