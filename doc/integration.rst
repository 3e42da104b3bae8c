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

Release 1.1 is the block as ECO 1 left it, with a clock gate at each SRAM
macro (Vetchling-DSC specification, section ECO 1: SRAM clock gates). ``make
eco1-handoff`` builds its views from the ECO's final layout into
build/eco1/handoff, and ``make handoff`` still builds the views of Release 1.0
into build/handoff. Both print the npu_clk insertion delay and skew of their
layout. The views below are those of either release.

==========================  ==============================================================
View                        Contents
==========================  ==============================================================
``dsc_engine.gds``          merged layout with the standard cells' layouts placed as
                            instances and the nine SRAMs as empty cells of their own
                            names, since the kit has no layout for them
``dsc_engine.lef``          abstract with the outline, the signal pins on their edges, the
                            ``VDD`` and ``VSS`` pins on M9, and obstructions over the whole
                            block on M1 to M8
``dsc_engine_slow.lib``     timing model of the routed block at the slow corner (SS), with
                            its parasitics
``dsc_engine_fast.lib``     the same at the fast corner (FF)
``dsc_engine.v``            final Verilog netlist with the scan chains stitched
``dsc_engine.spef``         parasitics of the routed block
``dsc_engine_func.sdc``     function-mode constraints of the block, which read on their own
``dsc_engine_shift.sdc``    scan shift constraints of the block, which read on their own
``dsc_engine.vt_mix.txt``   Vt mix of the final netlist, held to at most 32% SLVT and at
                            least 35% RVT
==========================  ==============================================================

Each Liberty view is written in a session of its own with one corner loaded.
It is timed with the block's function-mode constraints less the inputs'
driving cell, which your top-level timing would otherwise count twice. Apply
your 5% derates to the views as to any cell, as the check below does. The
views are the only ones, and serve scan shift too. The SRAM macros have
abstract, typical-only timing views, so every timing figure that depends on
them is an estimate.

The two SDC files are generated from the sources in ``constraints/`` by
``flow/handoff_sdc.tcl`` and name no file or procedure of the build machine.
In the sources, every port budget counts from the mean clock arrival at the
block's registers. The hand-off files give that reference as the clock pin of
the register nearest to the mean at both corners (``-reference_pin``), found
on the final layout. In run R10 these are
``u_dw.requant_active[0][3]$_DFF_P_/CLK`` for npu_clk, whose mean arrival is
263.4 ps at SS and 153.3 ps at FF, and ``u_ahb.hrdata[6]$_DFF_P_/CLK`` for
hclk, at 97.6 ps and 55.5 ps. Both modes use the same pins, since the clock
tree is the same in both. Where your top-level timing uses the Liberty views,
which hide these pins, turn each budget into a plain delay on the clock at the
block's pin. Add the reference pin's late arrival to an input's maximum delay
and its early arrival to the minimum. Subtract the early arrival from an
output's maximum delay and the late arrival from its minimum.

=========  ======  =====================  =====================
Clock      Corner  Early arrival (ps)     Late arrival (ps)
=========  ======  =====================  =====================
npu_clk    SS      242.4                  284.6
npu_clk    FF      142.1                  164.7
hclk       SS      89.6                   105.6
hclk       FF      51.1                   59.6
=========  ======  =====================  =====================

The abstract leaves M9 open. Every M9 shape of the block is a supply strap
and a pin, and the script that writes the abstract stops if it finds another.
You can therefore lay your M9 straps on the block's straps and join them
there, which the obstruction that the writer puts on every layer in use would
forbid.

The 1.2 GHz grade
-----------------

Release 1.3 adds a grade of the block for the SoC's faster bin, with npu_clk at
833 ps (Vetchling-DSC specification, section Speed grade 1.2 GHz). ``make
grade-handoff`` builds its views from the grade's own final layout into
build/grade1200/handoff, under the same names as above, and prints its npu_clk
insertion delay and skew. The grade is a drop-in for Release 1.1. Its top
module, ports, outline, pins and supply straps are Release 1.0's, and its
function is Release 1.1's, clock gates at the macros included. ``make
grade-lef-pins`` compares the grade's abstract with Release 1.0's, outline and
every pin's shapes and layers, and in runs R17 and R18 all 248 pins are equal, so a
floorplan, pin assignment and power grid made for Release 1.0 take the grade
unchanged.

These differ from Release 1.1:

* Timing views. Both Liberty views, the SPEF and the netlist come from the
  grade's own layout at 833 ps. Every port budget of the specification holds
  in them at 833 ps, with the same external delays as at 943 ps.
* Clock. Both SDC files give npu_clk a period of 833 ps, and the crossings a
  bound of 833 ps in both modes. hclk stays at 2.5 ns and scan shift at 10 ns.
  The npu_clk reference pin is
  ``u_pw.gen_snapshot[4].held[7][3]$_DFF_P_/CLK``, and hclk's
  ``u_ahb.host_wdata[5]$_DFF_P_/CLK``, with these arrivals in run R17.

  =========  ======  =====================  =====================
  Clock      Corner  Early arrival (ps)     Late arrival (ps)
  =========  ======  =====================  =====================
  npu_clk    SS      241.9                  287.0
  npu_clk    FF      142.2                  166.0
  hclk       SS      87.1                   102.4
  hclk       FF      49.8                   57.9
  =========  ======  =====================  =====================

* Reset bound. ``npu_rst_n`` is bounded by one period, 833 ps, from the pin.
  The views hold it at the top with 733.4 ps of slack at the slow corner in the
  hand-off harness of run R17 (502.4 ps in the block's flat timing).
* Power. The workload's power and the leakage at the slow corner are given in
  Vetchling-DSC release notes, section Release 1.3, against Release 1.1's.

The row times in cycles are unchanged, 2,049 dense and 1,025 half zero in the
workload run, so a row takes 1,706.8 ns and 853.8 ns at 833 ps.

What Release 1.5 changes
------------------------

Release 1.5 applies ECO 2 to both layouts (Vetchling-DSC specification,
section ECO 2: end of a stride-2 layer). ``dsc_engine_eco2`` is Release 1.1's
layout with ECO 2 at 943 ps, and ``dsc_engine_1200_eco2`` the 1.2 GHz grade's
at 833 ps. The ports are unchanged, and so is the function at stride 1. At
stride 2 busy can stay set after the last result beat until the last input
row has been taken, which changes how a driver waits for the end of a layer
(see `Loading and starting a layer`_).

``make eco2-handoff`` builds the views of ``dsc_engine_eco2`` into
build/eco2/handoff, and ``make grade-eco2-handoff`` those of
``dsc_engine_1200_eco2`` into build/grade1200_eco2/handoff, under the same
names as above. ``make eco2-lef-pins`` and ``make grade-eco2-lef-pins``
compare each abstract's pins with Release 1.0's: the outline and all 248 pins,
with their shapes and layers, are equal in both (run R23).

What Release 1.6 adds: the derivative for a square slot
-------------------------------------------------------

Release 1.6 adds ``dsc_engine_compact``, Release 1.5's product function laid
out again for a square slot of at most 160 x 160 um and 25,600 um2
(Vetchling-DSC specification, section Derivative for a square slot). Its die
is 159.840 x 159.840 um (25,548.8 um2), with the core 2.16 um inside each edge.
Its top module, ports, clocks, modes and port budgets are the product's, and
its function is Release 1.5's, ECO 2 included, at npu_clk 943 ps. ``make
compact-handoff`` builds its views from its own final layout into
build/compact/handoff, under the same names as above, and prints its npu_clk
insertion delay and skew.

These differ from ``dsc_engine_eco2``:

* Outline and pins. The abstract has the new outline. ``make compact-lef-pins``
  compares its pins with Release 1.0's: all 248 keep their names, edges,
  directions, layers and sizes, and each edge keeps its order (west 67, north
  95 with the supply straps, east 67, south 19). Only their coordinates
  change, so a pin assignment made for the product keeps its sides and order,
  but the places must be taken from this abstract. The west and east pins
  keep their distance from the north edge, the north pins their offset from
  the centre, and the south pins move in groups at the product's pitch.
* Supply straps. The M9 straps keep the product's pitch of 19.44 um and
  offset of 4.0 um from the die's west edge, so fewer of them cross the
  narrower die.
* Timing views. Both Liberty views, the SPEF and the netlist come from the
  derivative's own layout. The npu_clk budgets count from
  ``spare_41_flop/CLK``, the clock pin of a spare flop, which is the register
  nearest to the mean arrival; its clock stays on the tree whether or not an
  ECO takes the spare into use. hclk's count from
  ``u_ahb.hrdata[9]$_DFF_P_/CLK``. Their arrivals in the hand-off harness of
  run R25:

  =========  ======  =====================  =====================
  Clock      Corner  Early arrival (ps)     Late arrival (ps)
  =========  ======  =====================  =====================
  npu_clk    SS      250.4                  289.9
  npu_clk    FF      147.0                  168.4
  hclk       SS      89.6                   106.6
  hclk       FF      51.5                   60.5
  =========  ======  =====================  =====================

* Spare cells. The netlist holds 54 clusters of spare cells named
  ``spare_NN_KIND``, each with its inputs on its own tie-low and its outputs
  open, and the spare flops on npu_clk and on no scan chain. A metal-only ECO
  of the derivative can take them; the specification gives the procedure.
  Their flops are sinks of the clock tree, so they are in the insertion delay
  and skew, and they are in the Vt mix.

What Release 1.2 changes
------------------------

Release 1.2 changes only the testbench and its SRAM models. Its hand-off
views are Release 1.1's: in run R14 the netlist, SPEF, abstract, Liberty views,
SDC files and Vt-mix report of both layouts equal run R12's byte for byte, and
the GDS files differ only in their dates. Nothing at the block's ports changes.
The interface now states two things that it left open before, the npu_clk
cycle in which busy decides a refusal and the depthwise unit's parameter SRAM
reads (Vetchling-DSC interface, sections Errors and Where requests meet).

What Release 1.1 changes
------------------------

The outline, the pins, their order and shapes, the supply straps and every
cell of Release 1.0 but ten stay where they were, as the sign-off command's
``frozen`` check shows. ``make eco1-handoff`` compares the two abstracts byte
for byte, and they are equal, so a top-level floorplan, pin assignment and
power grid made for Release 1.0 take Release 1.1 unchanged. The two SDC files
differ only in their header comment, and their reference pins are the same.
The reference pins' arrivals in the table above moved by at most 0.06 ps.

These views change:

* The netlist has nine ICGx8DC clock gates, nine enable cells, nine tie cells
  and three hold buffers more, and nine BUFx12f clock buffers and one delay
  buffer less. Its Vt mix is unchanged at 84.5% RVT and 3.8% SLVT.
* The GDS, the SPEF and both Liberty views are written from the ECO's layout.
  Port timing moved by about a picosecond, because the clock nets above the
  gates were routed again.
* The workload power falls from 51.7 mW to 29.5 mW, nearly all of it from the
  macros' clock-edge energy in their views, which a real memory would not
  spend in full on a cycle without access. The macro power figures below, which
  the IR-drop analysis uses, are unchanged.

The macros' clock pins now see the clock through the gates, so a macro is
clocked only in cycles that access it. Nothing at the block's ports changes.

Checking the views
==================

``make handoff-check`` uses the views as a top level does, outside the
layout flow, and ``make signoff`` runs it with the project's other checks.

First, each SDC file is read alone in a fresh timer session on the delivered
netlist and SPEF, at SS and at FF. The check fails on any command that is not
SDC, on a path or variable of the build machine, on an error, and on a warning
that it does not list with its reason. It fails on an endpoint left untimed
but ``htrans[0]``, which no register reads. It then takes each port's delays as
the timer holds them and fails unless every input and output has a minimum
and a maximum delay on its own clock, with the specification's budget, counted
from a register clock pin within 2 ps of the mean arrival. It also fails on a
clock period, uncertainty, driving cell or load other than the
specification's, on a second delay of one side on a port, and on an exception
that names a port other than ``npu_rst_n``. In run R10 both files passed at
both corners, with the reference pins within 0.14 ps of the mean. The check
lists two warnings with their text and reason, and both appeared: the session
reads no LEF, and the tap cells have no timing view.

Second, a small top level is built from the abstract and both Liberty views
alone, and constrained from the delivered SDC files. The block is placed at 25.92 um from each edge
of a 243.648 x 200.340 um die, a whole number of track pitches of every layer,
so that its pins lie on the top's tracks. Each signal pin is wired to a top
port on its own edge, in line with it and on its layer (67 west, 67 east, 93
north, 19 south). An M8 and M9 ring runs in the margin, and M9 straps lie on
the block's 20 supply straps and end on the ring. The router then connects
every port. The check fails on a net without wire, on an open or a dead end
of the wiring, on any marker of the router, and on a warning that it does not
list, and the power grid check must find both supplies reaching the block. The
one warning listed for the layout is the grid generator's own report that the
block's supplies are cut off, which it makes before the straps over the block
are laid. In run R10 the harness routed with no marker and no open, and both
supplies reached the block.

The harness is then timed at SS and at FF in both modes on its extracted
wires, with the specification's drivers, loads and derates. Its constraints
are the delivered SDC as the flat timing reads it, with each budget turned
into a plain delay as above, using the reference pins' arrivals that the flat
timing finds at that corner (the table above gives them). Each port's setup
and hold slack is compared with the flat timing of the routed block from the
same delivered SDC, netlist and SPEF. In shift mode the timer warns that
``scan_en`` and ``scan_mode`` are tied at pins whose effect inside the views
it cannot see, and this warning is listed, since the views are of function
mode.

The bounds come from one output path measured at SS, ``hrdata[0]``. The top's
own driver and 26 um of wire bring the clock to the block's pin about 6 ps
later than the driver that the flat timing puts at the pin. The output has
about 3 ps of wire of its own. The view's clock-to-output arc reads about
12 ps above the flat path. Outputs therefore leave late at
the top, which flatters hold, so the top may read at most 12 ps more slack
than the flat timing. It may read less by those 6, 3 and 12 ps with 4 ps for
the views' tables (25 ps in all), and by the reference pin's spread between
early and late arrival at that corner. The flat timing credits the clock path
that a port's register shares with the reference pin, at most that whole
spread, and the top sees no shared path. At SS the spread is 42.2 ps for
npu_clk and 16.0 ps for hclk.

===========  ======  =======================================  ========================================
Mode         Corner  Worst setup difference                   Worst hold difference
===========  ======  =======================================  ========================================
func         SS      -40.9 ps at ``scan_out[7]``              +11.0 ps at ``hrdata[13]``
func         FF      -21.7 ps at ``scan_out[7]``              +7.0 ps at ``hrdata[13]``
shift        SS      -40.9 ps at ``scan_out[7]``              +11.0 ps at ``hrdata[13]``
shift        FF      -21.7 ps at ``scan_out[7]``              +7.0 ps at ``hrdata[13]``
===========  ======  =======================================  ========================================

A negative difference means that the top reads less slack than the flat
timing. In run R10 every compared port was within the bounds in every mode
and corner (242 in function mode and 240 in shift mode, where ``scan_en`` and
``scan_mode`` are held constant). The closest was the hold of
``hrdata[13]`` at SS, 1.0 ps inside the 12 ps bound. Note that the hold slack
of the AHB read data outputs reads up to 11 ps better at the top than in the
flat timing, so keep that much hold margin on them at the top, or time them
with the netlist and SPEF.

``npu_rst_n`` is not compared. It is bounded by a maximum delay that ignores
clock latency, the flat timing counts the reference pin's arrival into its
start, and the view folds the clock tree into its recovery arc, so the two
figures differ by the latency (838 ps at the top against 621 ps flat in
function mode at SS). Both are far from the bound of one period.

Each check has self-tests that must see it fail (``make
handoff-check-selftest``). The SDC check fails on the block's source
constraints, which were delivered before and need a procedure of the sign-off
command, and on a copy of the delivered function-mode file with the
activation input budget lowered from 400 to 390 ps. The harness check fails
on a copy of the slow view with the clock-to-output arc of ``hrdata[0]``
100 ps late, which the top reads as less slack, and on one with the setup arc
of ``act_tvalid`` 30 ps short, which it reads as more.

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
``handoff``    the views above, and ``handoff-check`` checks them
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
                                         in run R10 (target 300 ps and 60 ps, limit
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

``hclk`` may be stopped between AHB transfers, and ``npu_clk`` while the
engine is idle and ``npu_rst_n`` is high. An AHB access that crosses to the
npu side, made while ``npu_clk`` is stopped, waits for it with ``hreadyout``
low. The accesses that the AHB slave refuses itself are answered without
``npu_clk`` (see Vetchling-DSC interface, section Errors).

Resets
======

``npu_rst_n`` resets the npu domain. It asserts asynchronously into a
synchronizer, and the internal reset releases at the fourth npu_clk edge after
the pin rises. Hold it low for at least the pulse that Vetchling-DSC
interface, section Resets, gives. ``npu_clk`` must run while ``npu_rst_n`` is
low, for two reasons. Every register behind the synchronizer, the stream handshake flops included, is
reset at a clock edge, and an AHB access in flight ends only when the npu side
answers it. ``hresetn`` is the synchronous reset of the hclk domain. Drive it
from the AHB bus reset, synchronized to ``hclk`` outside the block, and hold it
low for at least one ``hclk`` edge.

No order between the two resets is required, since each one alone is defined.
At power-up, assert both with the clocks running and release them in any
order. Then read STATUS until npu_ready reads 1 before any other access.
``scan_mode`` must be 0 in function mode, because 1 holds the npu domain out
of reset. After a scan shift, apply both resets in the order that
Vetchling-DSC interface, section Ports, gives, and load the weights and
parameters again.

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
#. Read STATUS until busy reads 0. The post-processing block receives R result
   rows.
#. Read STATUS.tlast_error, and clear it by writing 0x0000_0004.

A full load of a 64-to-64 layer is 1,024 WEIGHT writes and up to 512 PARAM
writes. A weight commit takes about 8 hclk cycles back to back, so at that
rate a full load takes about 31 us. Weights and parameters are kept between
layers, and you only need to reload what changes. While busy is set, you
cannot read or write either SRAM, write LAYER or start a layer. These
accesses get ERROR.

Wait for busy to read 0, never for ROWS_DONE to read R, before you write
LAYER or either SRAM. A layer ends when its last result beat has been accepted
and its last input beat has been taken, whichever is later. At stride 2 the
last input row feeds no output, so ROWS_DONE can read R while busy is still
set, for as long as that row takes to arrive. A LAYER or SRAM write made then
gets ERROR, and a start that follows it runs with the previous LAYER.

Erratum G7 of Releases 1.0 to 1.4
---------------------------------

In Releases 1.0 to 1.4, the 1.2 GHz grade included, busy falls on the edge
that accepts the last result beat, whatever the input. ``act_tready`` does not
follow busy. It stays high until the edge that takes the layer's last input
beat, or an npu reset. At stride 1 this is harmless, because the last input
row is needed for the last output row and is always taken first. At stride 2
the last input row feeds no output, so its beats can still be arriving when
busy falls. They are then taken while STATUS reads idle, and they still
belong to the finished layer. No register shows this state.

Two accesses made in that window get OKAY but corrupt the input stream:

* A start clears the input buffer's counts and its two-beat skid buffer. The
  rest of the previous layer's last row is then taken as the first beats of
  the new layer, and every result of the new layer is wrong.
* A LAYER write changes the configuration by which the input buffer counts the
  remaining beats (channel blocks, stride and rows). Where the new row length
  or last row differ from the old, the count ends away from the row's real
  end. It then either leaves beats of the old row for the next layer to take,
  or goes on taking the next layer's beats while idle.

SRAM accesses in the window are not affected. If you integrate an older view,
you must therefore make sure that no LAYER write and no start falls between a
stride-2 layer's last result beat and its last input beat. Either of these is
enough:

* The driver writes LAYER and starts the next layer only once the tile buffer
  reports that it has delivered every input beat of the previous layer
  (stride x R + 2 rows), in addition to busy reading 0.
* The post-processing block holds ``res_tready`` low on the layer's last result
  beat (``res_tlast`` of row R) until the last input beat has been taken. Busy
  then falls on the same edge as ``act_tready`` or later. The driver waits for
  busy alone.

The tile buffer may still offer the next layer's first beats at any time,
because ``act_tready`` is low from the edge that takes a layer's last input
beat until the next start. Release 1.5 mends the erratum with ECO 2
(Vetchling-DSC specification, section ECO 2: end of a stride-2 layer).

Measured and not measured
=========================

Run R12, the release run of Release 1.1 (commit ``df7a700``), measured it on
the ECO's layout with the sign-off command:
setup +12.3 ps and hold +4.8 ps in both modes, 19.9 ps of port skew, a static
IR drop of 0.78% per rail and 29.5 mW at the workload activity, with DRC, LVS,
equivalence, crossings and the ``frozen`` comparison with Release 1.0. The
final netlist holds 84.5% RVT and 3.8% SLVT, and utilization after routing is
57.2%. The same run checked Release 1.1's views as described under Checking
the views, with the same results as Release 1.0's within a picosecond, and it
signed off Release 1.0's layout again with R10's figures.

Run R10, the release run of Release 1.0 (commit ``09ef014``), measured what the
sign-off command checks on the routed block: timing in both modes at every
corner with extracted parasitics (setup +13.6 ps, hold +5.8 ps), the port
budgets with 19.8 ps of port skew, a static IR drop of 1.56% per rail,
51.7 mW at the workload activity (1.21 mW of leakage, 1.16 mW of it in the
macros), DRC, LVS, equivalence and crossings. The final netlist holds 84.5%
RVT and 3.8% SLVT, and utilization after routing is 57.2%. The same run
checked the hand-off views as described under Checking the views.

These have not been measured:

* antennas, for which the kit has no rules
* SRAM timing and power beyond the typical-only views, so those figures are
  estimates
* DRC by the sign-off deck and IR drop of the top-level harness, which only
  the router's own checks and the power grid's connectivity check cover
