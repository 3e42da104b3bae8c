=========================
Vetchling-DSC integration
=========================

Vetchling-DSC (``dsc_engine``) is delivered as one flat hard block with nine
SRAM macros inside. It sits between the tile buffer on its west edge and the
post-processing block on its east edge, both on npu_clk, and is controlled
from the AHB-Lite bus on its north edge. These notes give you what you need to
place it in the chip. The ports and registers are specified in Vetchling-DSC
interface, and the floorplan and clocking in Vetchling-DSC specification,
sections Floorplan and Clocking and resets.

Hand-off views
==============

``make handoff`` builds every view from the final layout of the flow and
copies it into build/handoff. It also prints the npu_clk insertion delay and
skew of the final layout.

=========================  ==============================================================
View                       Contents
=========================  ==============================================================
``dsc_engine.gds``         merged layout with the standard cells' layouts placed as
                           instances and the nine SRAMs as empty cells of their own
                           names, since the kit has no layout for them
``dsc_engine.lef``         abstract with the outline, the signal pins on their edges, the
                           ``VDD`` and ``VSS`` pins on M9, and obstructions on every layer
                           that the block occupies
``dsc_engine_slow.lib``    timing model of the routed block at the slow corner (SS), with
                           its parasitics
``dsc_engine_fast.lib``    the same at the fast corner (FF)
``dsc_engine.v``           final Verilog netlist with the scan chains stitched
``dsc_engine.spef``        parasitics of the routed block
``dsc_engine.sdc``         function-mode constraints of the block
=========================  ==============================================================

Each Liberty view is written in a session of its own with one corner loaded.
It is timed with the block's constraints less the inputs' driving cell, which
your top-level timing would otherwise count twice. The SRAM macros have
abstract, typical-only timing views, so every timing figure that depends on
them is an estimate. The shift-mode constraints stay with the block's
constraints and are not part of the hand-off.

These make targets build the layout. Each stage runs only when its inputs
have changed.

=============  ==================================================================
Target         Builds
=============  ==================================================================
``syn``        synthesized netlist, and reports its Vt mix
``floorplan``  floorplan, scan swap and power grid, and reports the utilization
``place``      placement, scan stitching and repair, and reports the Vt mix
``cts``        clock tree
``route``      routing
``recover``    leakage recovery to RVT on the routed database
``eco``        timing ECO
``finish``     fill and final checks, merged GDS, clock-pin slew at the typical corner
``handoff``    the views above
``picture``    picture of the final layout
``clocks``     npu_clk insertion delay and skew of every stage built
=============  ==================================================================

The checks have targets of their own (``check-floorplan``, ``scan-check``,
``xcheck`` and ``equivalence``). Each has a self-test target that makes it
fail on a broken copy (``check-layout-selftest`` for the layout checks, and
the name with ``-selftest`` for the others). ``ci-flow`` runs the flow through scan stitching, and the
testbench is run by tb/run_bench.sh.

Clocks
======

===========  ===========  =============  ==============================================
Clock        Pin          Period         Latency inside the block
===========  ===========  =============  ==============================================
``npu_clk``  north,       943 ps (shift  insertion delay 310.6 ps and skew 51.1 ps at
             centre, M5   10 ns)         the slow corner, the nine macros included,
                                         in run R05 (target 300 ps and 60 ps, limit
                                         350 ps and 80 ps)
``hclk``     north,       2.5 ns (shift  no target beyond the AHB port budgets
             centre, M5   10 ns)
===========  ===========  =============  ==============================================

The tile buffer and the post-processing block exchange data with this block
synchronously and are built to the same insertion delay. Drive the
``npu_clk`` pin with the same arrival time as their clock pins, because the
stream port budgets assume that the flops on both sides of a port see the
same clock edge. ``hclk`` is asynchronous to ``npu_clk`` and needs no
balancing against it. Neither clock is divided inside the block, and every
port is timed against the clock that enters with it.

Resets
======

``npu_rst_n`` resets the npu domain. It asserts asynchronously into a
synchronizer, and the internal reset releases at the fourth npu_clk edge after
the pin rises. The pulse must meet the minimum pulse width of the kit's clear
pin. ``npu_clk`` must run while ``npu_rst_n`` is low, for two reasons. Every
register behind the synchronizer, the stream handshake flops included, is
reset at a clock edge, and an AHB access in flight ends only when the npu side
answers it. ``hresetn`` is the synchronous reset of the hclk domain. Drive it
from the AHB bus reset, synchronized to ``hclk`` outside the block, and hold it
low for at least one ``hclk`` edge.

No order between the two resets is required, since each one alone is defined.
At power-up, assert both with the clocks running and release them in any
order. Then read STATUS until npu_ready reads 1 before any other access.
``scan_mode`` must be 0 in function mode, because 1 holds the npu domain out
of reset.

An npu reset alone aborts a layer. The engine keeps no part of it, drops the
input beats it has taken, and cuts the current result row short without
``res_tlast``. Reset the tile buffer and the post-processing block together
with the engine, or make them resend the layer from its first input row and
drop the incomplete result row. The weights and parameters survive the reset.
A write that was in flight got OKAY if it was performed and ERROR if it was
not, so rewrite only a word whose write got ERROR. LAYER must be written
again. A reset by ``hresetn`` alone leaves the streams and a running layer
untouched.

Port budgets
============

The budget column of the port table in Vetchling-DSC interface, section Ports,
is the external delay, which is your share of each path. Every input is
modelled as driven by BUFx4_ASAP7_75t_R and every output as loaded with 4 fF.
A weaker driver or a larger load at the top changes the block's timing at that
port. The activation pins are on the west edge and the result pins on the east
edge below the weight SRAM, both on M6. The AHB-Lite pins lie within 50 um of
the centre of the north edge, with both clocks at the centre, and the scan
ports and ``npu_rst_n`` are on the south edge, all on M5.

Power
=====

The supply pins are the M9 straps of the block's M8 and M9 mesh, ``VDD`` and
``VSS``, 1.6 um wide at a pitch of 19.44 um and extended to the block's edge.
Connect every strap to the chip grid. The block's static IR-drop analysis uses
these figures for the macros.

===============  =============  ===================  ===============  ===============
Macro            Count          Use                  Each (mW)        Total (mW)
===============  =============  ===================  ===============  ===============
fakeram_256x64   4              row SRAMs,           1.5              6.0
                                parameters
fakeram7_256x32  4              banks                1.0              4.0
fakeram_256x128  1              weights              2.5              2.5
All macros       9                                                    12.5
===============  =============  ===================  ===============  ===============

The block's limit is a static IR drop of 3% per rail (18.9 mV at 0.63 V),
measured from its M9 pins to the cells and the macro pins. The drop in the
chip grid above those pins adds to it, so your share is the chip's IR-drop
budget less the block's 3%.

Loading and starting a layer
============================

Each AHB access crosses to npu_clk through a handshake and takes 5 to 7 wait
states (Vetchling-DSC interface, section Handshake and wait states). Plan the
loading of a layer ahead of its start.

#. After a reset, read STATUS until npu_ready reads 1.
#. For each weight word w that the layer uses, write WEIGHT lanes 0, 1 and 2
   and then lane 3, which writes the word. Weight W[o][c] is byte (o mod 4) of
   the lane at address 64c + 4 x (o div 4).
#. For each parameter word, write PARAM lane 0 and then lane 1.
#. Write LAYER with the channel blocks, the stride and the output rows R.
#. Write 1 to CTRL. STATUS.busy rises and the activation stream opens.
#. Let the tile buffer send stride x R + 2 input rows. It may offer the first
   beat at any time, and the beat is taken after the start.
#. Read STATUS until busy reads 0, or ROWS_DONE until it reads R. The
   post-processing block receives R result rows.
#. Read STATUS.tlast_error, and clear it by writing 0x0000_0004.

A full load of a 64-to-64 layer is 1,024 WEIGHT writes and up to 512 PARAM
writes. A weight commit takes about 8 hclk cycles back to back, so at that
rate a full load takes about 31 us. Weights and parameters are kept between
layers, and you only need to reload what changes. While busy is set, you
cannot read or write either SRAM, write LAYER or start a layer. These
accesses get ERROR.

Measured and not measured
=========================

Run R05 measured what the sign-off command checks on the routed block: timing
in both modes at every corner with extracted parasitics (setup +13.6 ps, hold
+5.8 ps), the port budgets, a static IR drop of 1.56% per rail, 51.7 mW at the
workload activity (1.21 mW of leakage, 1.16 mW of it in the macros), DRC, LVS,
equivalence and crossings. The final netlist holds 84.5% RVT and 3.8% SLVT,
and utilization after routing is 57.2%.

These have not been measured:

* the timing of the hand-off Liberty views against the routed block
* antennas, for which the kit has no rules
* SRAM timing and power beyond the typical-only views, so those figures are
  estimates

