==============================================
R29 Scan exit probe on the stitched netlists
==============================================

R29 asked whether the SRAM contents survive a scan shift and the exit from it in the stitched
netlists, which the bench cannot show: its scan_exit run shifts the RTL, which has no chains, and
the sign-off command's netlist runs hold ``scan_en`` at 0. Vetchling-DSC interface, section
Ports, had promised that the weights and parameters need not be loaded again after a shift. A
reading of the RTL said otherwise. Each macro's ``ce_in`` is ``ce & ~scan_en`` and nothing
else, and ``ce`` and the write enable come from flops on the chains (``weight_ce``,
``weight_we``, ``param_ce``, ``param_we`` and the units' requests). The npu reset is synchronous
to those flops, so the first npu_clk edge with ``scan_en`` at 0 acts on whatever the chains
left, before any reset can clear them.

The netlists were built on this machine with ``make finish eco2-finish compact-finish
grade-eco2-finish`` at four threads, from an empty build folder, at commits ``80bbc26`` and
``2744bc4``, which differ only in the probe's files and whose build inputs are those of Release
1.6. Each was then probed with ``make scan-exit-probe scan-exit-probe-selftest``, with
``SCAN_NETLIST`` set to its final netlist, at commit ``2656db7`` and again at ``1f2275c``, which
moved the netlist instance into the wrapper that the scan shift check shares. Both gave the same
counts. ``make scan-check`` and its self-test passed at ``1f2275c`` on the product's netlist, and
``make compact-scan-check`` on the derivative's. No layout was signed off in this run.

The probe
=========

``tests/scan/scan_exit_tb.sv`` resets the netlist in function mode, shifts 1,600 cycles of
random data into all eight chains at 10 ns (the longest chain has 1,556 flops), and then leaves
the shift at the function periods in one of two orders:

* documented: ``scan_en`` and ``scan_mode`` to 0, then ``hresetn`` low, ``npu_rst_n`` low for
  20 ns, and both released, as the interface now gives;
* resets first: ``scan_mode`` to 0 and both resets low while ``scan_en`` is still 1, then
  ``scan_en`` to 0 with ``npu_rst_n`` held low for 20 ns more.

A monitor bound to every macro model counts its accesses and writes at its own clock pin, by
phase, so the clock gates of ECO 1 are seen as the macro sees them. The simulation is zero-delay
with the kit's cell models and the bench's macro models. The script fails on any macro access
during the shift, on a missing report and on a simulator error. It reports the writes while
leaving the shift and does not judge them.

Results
=======

Seeds 1 to 12 in each order. "Seeds" counts those with at least one write to the weight or
parameter SRAM while leaving the shift.

=========================  ============  =====  =====================  ==================
Netlist                    Order         Seeds  Writes (param/weight)  Accesses in shift
=========================  ============  =====  =====================  ==================
``dsc_engine_eco2``        documented    6      5 / 1                  0
``dsc_engine_eco2``        resets first  5      4 / 2                  0
``dsc_engine_1200_eco2``   documented    8      8 / 3                  0
``dsc_engine_1200_eco2``   resets first  6      5 / 3                  0
``dsc_engine_compact``     documented    10     10 / 2                 0
``dsc_engine_compact``     resets first  6      4 / 3                  0
=========================  ============  =====  =====================  ==================

Release 1.0's netlist (``build/flow/6_final.v``) gave the same counts as ``dsc_engine_eco2``,
whose chains ECO 1 and ECO 2 left unchanged. Every write to the weight or parameter SRAM fell on
the first npu_clk edge after ``scan_en`` fell, for example in ``dsc_engine_eco2``, documented
order, where ``scan_en`` fell at 16,127,252 ps::

    EXIT WRITE scan_exit_tb.u_dut.dut.u_ctrl.u_param_sram.u_macro.u_exit_monitor address bd at 16132252
    EXIT WRITE scan_exit_tb.u_dut.dut.u_ctrl.u_param_sram.u_macro.u_exit_monitor address fc at 16132252
    EXIT WRITE scan_exit_tb.u_dut.dut.u_pw.u_weight_sram.u_macro.u_exit_monitor address fe at 16132252
    exit: PASS no SRAM access during the shift in 12 seeds

The self-test, with the parameter SRAM's ``ce_in`` tied high in a copy, failed the shift check
as it must, in each of the three netlists::

    exit: PASS self-test, the shift check fails with u_ctrl.u_param_sram.u_macro enabled

Diagnosis and what followed
===========================

The SRAMs keep their words during the shift, in every seed of every netlist. Leaving the shift
writes a weight or parameter word in 5 to 10 of 12 seeds, in either order, at the first edge
after ``scan_en`` falls. Vetchling-DSC interface, section Ports, now gives the order for leaving
a shift and says that the weights and parameters must be loaded again after it. The design is
unchanged.

Not done: only two orders were simulated, and the statement that no order helps rests on the
reading above, since the first npu_clk edge with ``scan_en`` at 0 comes before any reset can act.
The probe counts write strobes and does not compare word contents, so a write of the word's own
value would count too. It is not part of ``make signoff`` or CI.
