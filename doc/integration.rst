=========================
Vetchling-DSC integration
=========================

Vetchling-DSC (``dsc_engine``) is delivered as one flat hard block with nine
SRAM macros inside. It sits between the tile buffer on its west edge and the
post-processing block on its east edge, both on npu_clk, and is controlled
from the AHB-Lite bus on its north edge. These notes give you what you need to
place it in the chip. The ports and registers are specified in the interface
specification (Vetchling-DSC interface), and the floorplan and clocking in the
specification (Vetchling-DSC specification, sections Floorplan and Clocking and
resets).

Hand-off views
==============

The Makefile builds every view from the routed database.

=============  =========================================================================
View           Contents
=============  =========================================================================
GDS            merged layout with the standard cells and the nine SRAM macros
LEF            abstract with the outline, the signal pins on their edges, routing
               obstructions on M1 to M7, and the ``VDD`` and ``VSS`` pins on M9
Liberty        timing model of the block at the slow corner (setup) and the fast corner
               (hold)
Netlist        final Verilog netlist with the scan chains stitched
SPEF           parasitics of the routed block
SDC            constraints of the function and shift modes
Vt-mix report  cell counts by threshold voltage, taken from the final netlist
=============  =========================================================================

No view has been built yet. The README will name the run that made each
hand-off. The SRAM macros have abstract, typical-only timing views, so every
timing figure that depends on them is an estimate.

Clocks
======

===========  ===========  =============  ==============================================
Clock        Pin          Period         Latency inside the block
===========  ===========  =============  ==============================================
``npu_clk``  north,       943 ps (shift  insertion delay target 300 ps and limit 350
             centre       10 ns)         ps, skew target 60 ps and limit 80 ps, the
                                         nine macros included, at the slow corner
``hclk``     north,       2.5 ns (shift  no target beyond the AHB port budgets
             centre       10 ns)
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
synchronizer, and the internal reset releases within four npu_clk cycles after
the pin rises. The pulse must meet the minimum pulse width of the kit's clear
pin, and ``npu_clk`` must be running, because every register behind the
synchronizer, the stream handshake flops included, is reset at a clock edge.
``hresetn`` is the synchronous reset of the hclk domain. Drive it from the AHB
bus reset, synchronized to ``hclk`` outside the block, and hold it low for at
least one ``hclk`` edge.

No order between the two resets is required, since each one alone is defined.
At power-up, assert both with the clocks running and release them in any
order. Then read STATUS until npu_ready reads 1 before any other access.
``scan_mode`` must be 0 in function mode, because 1 holds the npu domain out
of reset.

An npu reset alone aborts a layer. The engine keeps no part of it, drops the
input beats it has taken, and cuts the current result row short without
``res_tlast``. Reset the tile buffer and the post-processing block together
with the engine, or make them resend the layer from its first input row and
drop the incomplete result row. The weights and parameters survive the reset,
except a word whose write was in progress, and LAYER must be written again. A
reset by ``hresetn`` alone leaves the streams and a running layer untouched.

Port budgets
============

The budget column of the port table in the interface specification is the
external delay, which is your share of each path. Every input is modelled as
driven by BUFx4_ASAP7_75t_R and every output as loaded with 4 fF. A weaker
driver or a larger load at the top changes the block's timing at that port.
The activation pins are on the west edge, the result pins on the east edge,
the AHB-Lite pins and both clocks on the north edge, and the scan ports and
``npu_rst_n`` on the south edge. All signal pins use M1 to M7.

Power
=====

The supply pins are the M9 straps of the block's M8 and M9 mesh, ``VDD`` and
``VSS``. Connect every strap to the chip grid. The block's static IR-drop
analysis uses these figures for the macros.

===============  =============  ===================  ===============  ===============
Macro            Count          Use                  Each (mW)        Total (mW)
===============  =============  ===================  ===============  ===============
fakeram_256x64   4              row SRAMs,           1.5              6.0
                                parameters
fakeram7_256x32  4              banks                1.0              4.0
fakeram_256x128  1              weights              2.5              2.5
All macros       9                                                    12.5
===============  =============  ===================  ===============  ===============

The power of the standard cells has not been estimated yet. It will come from
the activity of the testbench's workload run.

The block's limit is a static IR drop of 3% per rail (18.9 mV at 0.63 V),
measured from its M9 pins to the cells and the macro pins. The drop in the
chip grid above those pins adds to it, so your share is the chip's IR-drop
budget less the block's 3%.

Loading and starting a layer
============================

Each AHB access crosses to npu_clk through a handshake and takes several hclk
cycles. Plan the loading of a layer ahead of its start.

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
writes. At about 10 hclk cycles a write, derived from the handshake and not
measured, that is about 40 us. Weights and parameters are kept between
layers, and you only need to reload what changes. While busy is set, you
cannot read or write either SRAM, write LAYER or start a layer. These
accesses get ERROR.

Not yet measured
================

No figure in these notes has been measured yet. These figures will appear in
runs/ and in the README's table of targets against results:

* the cell count, cell area and utilization
* the core and die outline, which joins the limits at RTL freeze
* setup and hold slack at both corners, and the port timing
* the npu_clk insertion delay and skew with the macros included
* the Vt mix at each stage and of the final netlist
* the static IR drop, and the power at the workload activity
* the dense and half-zero row times
* the AHB wait states
