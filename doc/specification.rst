===========================
Vetchling-DSC specification
===========================

Vetchling-DSC (module ``dsc_engine``) is the depthwise-separable convolution
engine of the NPU. It receives tile rows of 8-bit activations on an AXI4-Stream
port, applies a 3x3 depthwise convolution with requantization and ReLU, drops
the zero results, applies a 1x1 pointwise convolution to the remaining entries
only, requantizes again and sends the result rows out on a second AXI4-Stream
port. You load the weights and parameters and start each layer through a
32-bit AHB-Lite port. The block is hardened flat in ASAP7 at an npu_clk period
of 943 ps (1.06 GHz) and contains nine SRAM macros.

The layer shapes follow Table I of the reference paper on MobileNetV1Lite for
on-board target detection. The row-by-row streaming follows Section II.C of
that paper, and the folded batch-normalization form y = acc x scale - bias
follows its Section IV.B.

The ports, registers and memory layouts are specified in Vetchling-DSC
interface, and the notes for chip integration are in Vetchling-DSC integration.

Function
========

Layer
-----

A layer has C_in input channels and C_out output channels, each a multiple of
8 from 8 to 64, and R output rows. R is 1 to 16 at stride 1 and 1 to 8 at
stride 2. Input rows are 18 pixels wide. The convolution is valid (no zero
padding), and an output row is 16 pixels wide at stride 1 and 8 pixels wide at
stride 2.

A layer takes exactly stride x R + 2 input rows. Output row y uses input rows
y to y+2 at stride 1 and 2y to 2y+2 at stride 2. At stride 2 the last input
row of the layer is therefore accepted and never read, and input column 17 is
never read either. The row count is fixed this way so that a sender that sends
whole tiles never leaves a row behind for the next layer.

Arithmetic
----------

Activations in[c][row][col] are unsigned (0 to 255). Taps and weights are
signed 8-bit integers. With stride s, the depthwise sum of channel c is::

    d[c][y][x] = sum over ky, kx in 0..2 of
                 tap[c][3*ky + kx] * in[c][s*y + ky][s*x + kx]

It is held in 20 bits signed and requantized with the depthwise parameters of
channel c to dq[c][y][x] (0 to 255). The pointwise sum of output o is::

    p[o][y][x] = sum over c in 0..C_in-1 of W[o][c] * dq[c][y][x]

It is held in 22 bits signed and requantized with the pointwise parameters of
output o. Both widths hold the worst case (9 x 255 x 128 and 64 x 255 x 128).

Requantization takes a sum acc and the parameters scale (16 bits signed),
bias (32 bits signed) and shift (0 to 63)::

    t = acc * scale - bias
    t = t + 2^(shift - 1)        only when shift > 0
    t = t >>> shift              arithmetic shift
    y = min(max(t, 0), 255)

The arithmetic is exact. The product acc x scale needs at most 38 bits signed,
and the intermediate is computed in 40 bits so that it cannot overflow. Every
shift of 40 or more gives 0. The rounding is half up.

Units and pipeline
==================

==============  ==================  ===================================================
Unit            Module              Contents
==============  ==================  ===================================================
AHB slave       ``ahb_slave``       AHB-Lite protocol on hclk, request registers, hclk
                                    side of the four-phase handshake
Control         ``ctrl_regs``       npu side of the handshake, staging registers,
                                    control and status registers, layer sequencer,
                                    parameter SRAM and its read arbiter
Input buffer    ``act_input``       stream skid buffer, row write addressing, three 256
                                    x 64 row SRAMs
Depthwise unit  ``dw_unit``         windows, 4 channel lanes of three 8 x 8 products,
                                    20-bit sums, two requantization pipes
Compactor       ``compactor``       zero drop, four lane queues, channel ordering,
                                    entry pairing
Bank arbiter    ``bank_arbiter``    four 256 x 32 banks, read priority, write queue
Pointwise unit  ``pw_unit``         entry fetch, weight SRAM and row fetch, 4 lanes x P
                                    products, 16 x P accumulator array, pass snapshot,
                                    two requantization pipes
Result buffer   ``res_output``      beat packing and stream skid buffer
Wrappers        ``sram_256x64``,    kit cells and macros, each in one place
                ``sram_256x32``,
                ``sram_256x128``,
                ``clock_gate``,
                ``sync_2ff``,
                ``reset_sync``
Requantization  ``requant``         four-stage requantization pipe, instanced twice in
                                    each convolution unit
==============  ==================  ===================================================

P is the sizing parameter ``OUTS_PER_PASS``, the number of pointwise outputs
per pass. It is planned at 8 and may be set from 8 to 12 once the trial
synthesis gives the area (see `Cycle budget`_).

Input buffer
------------

Input row r is written into row SRAM (r mod 3) at address 18 x b + x, where b
is the channel block and x the pixel. A row takes 144 of the 256 words. At
stride 1 the row that output row y no longer needs is row y, and at stride 2 it
is rows 2y and 2y+1, so the same rotation serves both strides. The writer may
overwrite a channel block of the oldest row as soon as the depthwise unit has
finished that block, which lets loading overlap computation. The depthwise unit
reads a block only after all three of its rows hold it. A depthwise read wins
the SRAM over a write, and the write waits in the skid buffer.

Depthwise unit
--------------

One lane group is 4 channels. For each output pixel the lanes spend 3 cycles,
one kernel row a cycle, and read one new word from one row SRAM each cycle. At
stride 2 a kernel row needs two new words from the same single-port SRAM, so
it takes 2 cycles (6 a pixel, 8 pixels). A group therefore takes 48 cycles at
either stride. Its taps and requantization words (12 parameter reads) are
prefetched during the previous group. A 64-channel row takes 16 groups x 48 =
768 cycles plus about 40 cycles of start-up. The two requantization pipes take
the 4 results of every 3 cycles.

Compactor
---------

Each lane has a queue of 32 entries, enough for one finished channel and one in
progress. Channels are written to the banks in ascending order, each starting
on an entry index that is a multiple of 4. A channel whose count of nonzero
pixels is not a multiple of 4 is followed by null entries, and an all-zero
channel is written as one entry with end-of-channel set and three null
entries. Every channel thus takes 4, 8, 12 or 16 entries (the entry format is
in the interface specification). A full lane queue stalls the depthwise unit.

Banks and bank arbiter
----------------------

The four banks form a ring of 1,024 words (2,048 entries), word w in bank
(w mod 4). A dense row takes 512 words, and the ring holds two dense rows or any
two sparse ones. The pointwise unit reads row N once per pass while the
compactor writes row N+1, and the words of row N are freed after its last pass.

Each cycle the pointwise unit reads words w and w+1 with w even, which is
always banks 0 and 1 or banks 2 and 3, and the compactor may write one word. A
read wins its bank, and a write to a bank that is being read waits in a 4-word
queue. Because every channel is a whole number of word pairs, the read pointer
always advances by two words and the next pair is known a cycle ahead. The read
bank selects are therefore registered, and the compare in front of each bank's
address, enable and write pins is two gate levels deep. No path runs from the
read data of one SRAM to the pins of another in the same cycle. The pointwise
unit waits while the next row is incomplete, and the compactor waits while the
next ring word is not yet freed.

Pointwise unit
--------------

Each cycle the unit takes the 4 entries of one word pair, all of one channel.
Entries after the end-of-channel entry are null entries and are masked. Stage 1
reads the banks and the prefetched weight row, stage 2 forms the 4 x P 16-bit
products and registers the one-hot column selects, and stage 3 adds the P
products of each lane into the accumulator row of its column and writes the row
back in the same cycle. The 4 lanes of one cycle always hit different columns,
because they hold entries of one channel.

At the end of a pass the array is copied into a snapshot array in one cycle,
and the next pass starts on a cleared array. Two requantization pipes drain the
snapshot. The copy waits while the snapshot still holds values that have not
entered a pipe, and the array holds its values meanwhile. Back-pressure on the
result stream stops the pipes, and through the same interlock it also stops the
pass turnover. A pass is therefore never shorter than the drain of 16 x P / 2
cycles.

Result buffer
-------------

With P = 8 one pass yields exactly one block of 8 output channels for every
pixel, which is one result beat a pixel in the stream order. The result buffer
packs the requantized values into beats and drives ``res_tvalid``,
``res_tdata`` and ``res_tlast`` from the flops of a skid buffer.

Cycle budget
============

The pointwise unit sets the row time. In a dense row every channel has 16
entries, which is 4 word pairs, and the unit takes one word pair a cycle. With
half of each channel zero, every channel has 8 entries. With P = 8, a 64-output
layer takes 8 passes. The table gives the cycles per output row of a 64-to-64
layer at stride 1, as channels x cycles a channel x passes. The depthwise unit
and the compactor work in parallel with the pointwise unit, and their time
with bank conflicts is an estimate.

================  ==================================  ==================================
Phase             Dense                               Half zero
================  ==================================  ==================================
Pointwise passes  64 x 4 x 8 = 2,048                  64 x 2 x 8 = 1,024
Pass turnover     8 x 2 = 16                          8 x 2 = 16
Row time          2,064                               1,040
Limit             2,100                               1,100
Margin            36                                  60
Depthwise side    about 1,024                         about 880
================  ==================================  ==================================

The dense margin is only 36 cycles. The pointwise unit must therefore not lose a
cycle at a channel boundary, and it may spend at most 2 idle cycles at each
pass turnover.

With small C_in the drain sets the pass time. At C_in = 8 and P = 8 a dense pass
needs 32 cycles of accumulation but 64 cycles of drain. A pass then takes about
66 cycles and a 64-output row about 530.

Below P = 8 the dense limit cannot be met, because 64 channels x 4 cycles x the
number of passes exceeds 2,100 for 10 or more passes. P can therefore only move
upwards from 8 (P = 10 gives 7 passes, P = 11 or 12 gives 6). Above 8 some pass
rows span two weight words, so a channel of 4 entries waits a cycle for the
second weight read, and rows sparser than half lose up to half of their
pointwise rate. Both limits still hold at P = 10 and P = 12.

The testbench measures the row time as the steady-state interval between the
last result beats of consecutive rows, over at least four rows after the first
two, with ``act_tvalid`` always high and ``res_tready`` always high. The
workload run prints ``FIGURE dense_row_cycles N`` and
``FIGURE sparse_row_cycles N``, and the sign-off goals
``bench_dense_row_cycles`` and ``bench_sparse_row_cycles`` hold them to 2,100
and 1,100. No row time has been measured yet. The measured figures will appear
in runs/ and in the README.

Control
=======

You configure a layer by writing LAYER and start it by writing 1 to CTRL bit 0.
The start is refused while a layer runs. At the start the sequencer raises
``busy``, pulses ``layer_start`` for one npu_clk cycle (the first cycle of
busy), and clears ROWS_DONE and BUSY_CYCLES. Every unit clears its own counters
on ``layer_start`` and reads the configuration from LAYER, which cannot be
written while busy and is therefore constant for the whole layer. The input
buffer accepts beats only while busy and only until it has taken the layer's
stride x R + 2 rows. When the last result beat of the layer is accepted, the
result buffer pulses ``layer_done`` and busy falls.

The parameter SRAM is read by both convolution units during a layer and by the
AHB port only while idle. Its read arbiter grants in the cycle of the request,
and the depthwise unit wins when both units request.

Clocking and resets
===================

===========  ================  ================  =====================================
Clock        Function mode     Shift mode        Domain
===========  ================  ================  =====================================
``npu_clk``  943 ps            10 ns             streams, convolution units, npu side
                                                 of the handshake
``hclk``     2.5 ns            10 ns             AHB slave, hclk side of the handshake
===========  ================  ================  =====================================

The two clocks are asynchronous. In shift mode ``scan_en`` and ``scan_mode``
are 1 and both clocks run at 100 MHz.

Crossings
---------

Every AHB access crosses to npu_clk through one four-phase handshake. The hclk
side holds the address, write data and direction in registers without reset
and raises ``req``. The npu side synchronizes ``req`` in a ``sync_2ff``,
performs the access, holds the read data and error status in registers without
reset and raises ``ack``, which the hclk side synchronizes in its own
``sync_2ff``. The hclk side then takes the response and lowers ``req``, and the
npu side lowers ``ack`` when it sees ``req`` low. A new request is raised only
while the synchronized ``ack`` is low.

Three rules keep the handshake sound across resets.

* The npu side performs a request only if it has seen ``req`` low since its own
  reset ended. A request that was already high when that reset ended is
  answered with ERROR and is not performed. A request left high across an npu
  reset, however short, is thus never performed and never left unanswered.
* The npu reset state (the ``npu_rst`` flop) reaches the hclk side through its
  own ``sync_2ff``. The hclk side ends a waiting access with ERROR when it sees
  the npu side in reset, and lowers ``req``. Whenever ``req`` is lowered
  without an ``ack`` for it, the hclk side holds off the next request for at
  least 4 hclk cycles and then until the synchronized ``ack`` is low. This
  keeps a late ERROR ``ack`` from a request that was dropped from answering the
  next one.
* ``hresetn`` does not clear a handshake in flight unless the npu side is in
  reset too. ``req`` stays high until ``ack`` is seen and is then lowered, the
  result is discarded, and a new access waits until that handshake has ended.
  An access in flight when ``hresetn`` asserts is therefore performed once or
  not at all, and its answer never reaches a later access.

There are no other crossings. STATUS is read through the handshake, except
that the hclk side answers a STATUS read itself while it sees the npu side in
reset.

npu reset
---------

``npu_rst_n`` clears the two flops of ``reset_sync`` asynchronously. These are
the kit's flops with asynchronous clear, kept off the scan chains, and
``scan_mode`` forces their output to "not in reset". Two plain npu_clk flops
follow, and the second one is ``npu_rst``, the synchronous, active-high reset
of every npu_clk register that has a reset. The kit's scan flops have no reset
pin, which is why no other register uses an asynchronous reset. The internal
reset asserts at the second or third npu_clk edge after ``npu_rst_n`` falls,
so every register, and the two stream handshake flops in particular, changes
only at a clock edge. It releases within four npu_clk cycles after
``npu_rst_n`` rises. Any pulse on ``npu_rst_n`` gives an internal reset of at
least one npu_clk cycle, provided that npu_clk runs and the pulse meets the
minimum pulse width of the flops' clear pin.

A reset of the npu domain alone has these effects.

* A layer in progress is aborted. Busy clears, the streams stop (``act_tready``
  and ``res_tvalid`` low, and they stay low while in reset), and every pointer,
  queue and counter is cleared.
* LAYER, STATUS, ROWS_DONE and BUSY_CYCLES return to their reset values.
* The SRAM contents survive, except a word that was being written in the cycle
  in which the reset took effect. The staging registers have no reset and keep
  their contents.
* The hclk side answers as described in the interface specification (ERROR
  for every access except a STATUS read, which reads 0).

hclk reset
----------

``hresetn`` is synchronous to hclk and is the synchronous reset of every hclk
register, with no synchronizer. A reset of the hclk domain alone resets the AHB
slave and nothing else. The npu side keeps running, and a layer in progress
completes with correct results. The AHB slave can take a transfer in the first
cycle after ``hresetn`` rises, and an access to the npu side then waits until
any handshake left in flight has ended.

Test and clock gating
=====================

The block has full scan with 8 chains. Chains 0 to 6 hold npu_clk flops only.
Chain 7 holds the hclk flops first, then a lockup latch, then npu_clk flops, so
that all chains are within a few flops of equal length. The flops are swapped
to SDFH cells after the floorplan and stitched by location after the first
global placement. The chains invert, because SDFH has only a QN output. The two
flops of ``reset_sync`` with asynchronous clear are not on a chain.

Every register bank with an enable shared by more than about 8 flops is clocked
through a ``clock_gate`` (the kit cell ICGx2_ASAP7_75t_L), whose
``test_enable`` is tied to ``scan_en``. Small enabled registers use a plain
enable. Every SRAM wrapper drives the macro's ``ce_in`` with ``ce & ~scan_en``,
which holds the chip enables low during shift. Read data is valid in the cycle
after ``ce`` and only then.

Floorplan
=========

The floorplan is a rectangle of aspect ratio 1.3:1. The data flow runs west to
east, and the outline is fixed at RTL freeze.

::

   north edge, AHB pins centred, npu_clk and hclk at the centre
   +--------+--------------------------------+-------+-------------+
   |  [RS2  |  ahb_slave, ctrl_regs   [PRM]  |       |  pw  [WGT   |
   |  [RS1  |  act_input                     | B0 B1 | accum  256  |
   |  [RS0  |  dw lanes     compactor        | B2 B3 | array x128] |
   |  act   |                                |       |  res_output | res
   +--------+--------------------------------+-------+-------------+
   south edge, scan ports and npu_rst_n

Area and outline
----------------

Utilization is counted as cells, taps and macros over the core area, on the
netlist after the scan flop swap and before any repair. Every figure in this
table except the macro sizes is an estimate. The trial synthesis will replace
them, and the measured cell area, core and die outline will appear in runs/
and in the README.

===========================================================  ============  ============
Item                                                         Count         Area (um2)
===========================================================  ============  ============
Row SRAMs and parameter SRAM, fakeram_256x64, 16.72 x 42 um  4             2,809
Banks, fakeram7_256x32, 8.36 x 42 um                         4             1,404
Weight SRAM, fakeram_256x128, 16.72 x 84 um                  1             1,404
Macros                                                       9             5,618
Scan flops, SDFH at about 0.36 um2 (estimate)                about 10,000  about 3,600
Standard cells in all, flops included (estimate)             about 50,000  8,000 to
                                                                           9,000
Core at 54% utilization, (8,500 + 5,618) / 0.54 (estimate)                 about 26,000
Core outline at 1.3:1 (estimate)                                           184 x 142 um
===========================================================  ============  ============

The flop estimate is dominated by the accumulator and snapshot arrays (16 x 8
x 22 bits each, 2,816 flops each), the compactor lane queues (4 x 32 x 16 bits,
2,048 flops) and the four requantization pipes (about 200 flops each). The
windows, tap and weight registers, pointers, control and AHB registers make up
the rest. The clock tree, hold buffers and repair are expected to add about 10
points to the starting 54%.

The row SRAM column needs 3 x 42 um plus four 2 um halos, which is 134 um of
the 142 um core height.

Macro placement
---------------

Every macro has its pins on one vertical edge, and its orientation is chosen to
face the pins towards its logic. Macros keep a 2 um halo and at least 6 um on
their pin side.

==============================================  ===============  =========================
Wrapper instance                                Macro            Placement
==============================================  ===============  =========================
``u_act_input/u_row_sram0`` to ``u_row_sram2``  fakeram_256x64   column of three a few um
                                                                 inside the west edge,
                                                                 pins facing east to the
                                                                 depthwise lanes
``u_ctrl/u_param_sram``                         fakeram_256x64   north, between the
                                                                 control logic and both
                                                                 convolution units
``u_bank_arbiter/u_bank0`` to ``u_bank3``       fakeram7_256x32  back to back in two
                                                                 columns between the
                                                                 compactor and the
                                                                 pointwise unit, so the
                                                                 arbiter's multiplexers
                                                                 sit at the pins
``u_pw/u_weight_sram``                          fakeram_256x128  north-east, pins facing
                                                                 west to the pointwise
                                                                 lanes
==============================================  ===============  =========================

The macro inside each wrapper is ``u_macro``. The input skid buffer and write
addressing sit east of the row SRAMs, and the activation nets cross the macros
on M6, the horizontal layer above the macros' M1 to M4 obstructions. The
result buffer sits south of the weight SRAM at the east edge.

Pins
----

=====  ===================================================  ============  ============
Edge   Ports                                                Pins          Edge (um)
=====  ===================================================  ============  ============
West   activation stream                                    67            142
East   result stream                                        67            142
North  AHB-Lite and ``hresetn`` (91), ``npu_clk`` and       93            184
       ``hclk`` at the centre
South  ``scan_en``, ``scan_mode``, ``scan_in``,             19            184
       ``scan_out``, ``npu_rst_n``
=====  ===================================================  ============  ============

The edge lengths are those of the estimated core.

Layers and power grid
---------------------

Signals and clocks use M1 to M7, and M8 and M9 carry power only. The grid has
M1 and M2 rails, M5 and M6 straps (with a macro grid on M5 over the macros' M4
pins), and an M8 and M9 mesh. The M9 straps are the block's supply pins
(``VDD`` and ``VSS``). Static IR drop must stay within 3% per rail with the
macro powers in the integration notes.

Clock tree plan
===============

The npu_clk tree starts at the north pin and runs a trunk on M5 to M7 with
double width and spacing. It uses LVT buffers and aims at an insertion delay
of 300 ps and a skew of 60 ps at the slow corner. The limits are 350 ps and
80 ps, and they include the clock pins of the nine macros. The targets leave
50 ps of insertion and 20 ps of skew for the difference between the tree
builder's estimate and the extracted, routed timing. The insertion delay
matters beyond the block, because the tile buffer and the post-processing block
exchange data with this block synchronously and are built to the same latency.

The sign-off command's latency and skew figures count the block's registers
only, not the macros' clock pins. The project's own clock script therefore
measures insertion delay and skew with the nine macros included, at every
layout from the clock tree on, and a miss stands in signoff/pending with its
figure. The hclk tree has no insertion target beyond the AHB port budgets.

Vt plan
=======

RVT cells are about 1.28 times slower than LVT cells at the slow corner, so the
accumulate loop with its read trees and adders, the depthwise multipliers and
the clock cells stay LVT. The share of these cells is derived per unit at the
trial synthesis, and it sets the RVT ceiling. Logic outside those paths is
mapped to RVT from synthesis on, rather than left to a late swap. SLVT is used
only where repair needs it, up to 32% of the cells at every stage.

A last stage on the routed database swaps cells with slack to RVT and leaves
the clock cells alone. It aims at 40% RVT, so that the floor of 35% on the
signed-off netlist survives the fixes that follow. If the ceiling comes out
under about 45%, the accumulate loop is shortened in the RTL (for example with
carry-save accumulators resolved in the requantizer). The project's own script
measures the Vt mix at every stage.

Timing plan
===========

The function mode is timed at the slow corner (SS, 0.63 V, 100 C) with 5% OCV,
and hold also at the fast corner. The setup uncertainty is 28 ps on npu_clk and
75 ps on hclk, and the hold uncertainty is 8 ps. These paths set the clock.

* The one-cycle accumulate (one-hot column select, a 16-way AND-OR read, a
  22-bit add and the write-back). It is about 830 ps placed at LVT (estimate).
* The bank arbiter's compare into the macros' setup.
* The SRAM read (218 ps, plus a 10% derate because the macro timing view is
  typical only) into the window registers and the product stage.
* The requantization multiplies, pipelined over four stages.

Placed timing at the slow corner, with scan flops, clock gates, 5% OCV and
uncertainty, must be within 5% of the period (47 ps) before routing starts.

The ports are budgeted against the clock of their interface, and the external
delay is the same in both directions. The table gives what is left inside the
block in function mode, before the capture flop's setup and the clock
insertion delay are taken into account.

================  ================  ==================  ==============================
Ports             Clock             External delay      Left inside the block
================  ================  ==================  ==============================
``act_*``         npu_clk           400 ps              943 - 400 - 28 = 515 ps
``res_*``         npu_clk           450 ps              943 - 450 - 28 = 465 ps
AHB-Lite          hclk              1.1 ns              2,500 - 1,100 - 75 = 1,325 ps
scan, shift mode  either            40% of the period   60% of the period, less
                                                        uncertainty
================  ================  ==================  ==============================

The two clocks are asynchronous, so no path between them is timed against
either period. Instead, the paths from the request registers to the npu side
and from the response registers to the hclk side carry a maximum delay of one
npu_clk period (943 ps). The two-flop synchronizer makes the other side wait
longer than that before it uses the data, and the four-phase protocol holds the
data stable for the whole handshake. No multicycle or false path inside one
clock is planned.

Verification plan
=================

A Python reference model in model/ gives every result bit-exactly, for any
C_in, C_out, stride and P in range. It writes the test cases in tests/cases/
(the layer word, weight and parameter SRAM images, input beats and expected
result beats), each file marked as generated by model/make_cases.py.

The self-checking testbench in tb/ takes its expected behaviour from this
specification, the interface specification and the model only, never from the
RTL. It loads a case through the AHB port, drives the input stream, and checks
every result beat and every AHB response. The run is selected with
``+test=NAME``.

================  ==================  =================================================
Run               Cases               Checks
================  ==================  =================================================
``workload``      workload            64-to-64, stride 1, 16 rows (rows 0 to 5 dense,
                                      rows 8 to 15 with half of each channel zero).
                                      Prints the two row-cycle figures and gives the
                                      activity for power.
``stride2``       stride2             stride 2, 8 rows, the discarded last input row
``small``         small8, small16     drain-bound passes at C_in = 8 and 16
``sparse``        sparse              channel counts of every residue mod 4, all-zero
                                      channels, an all-zero row
``zero``          zero                every depthwise output zero
``backpressure``  workload, sparse    ``res_tready`` low for long stretches (300 cycles
                                      and more) and gaps in ``act_tvalid``
``ahb``           mini                every register, field and error response,
                                      accesses while busy, the staging registers,
                                      STATUS write-one-to-clear
``tlast``         mini                a missing or extra ``act_tlast`` sets
                                      tlast_error, and the layer completes by count
``npu_reset``     workload, mini      short and long ``npu_rst_n`` pulses during both
                                      streams and during a pending AHB write, an access
                                      in the first cycle after the reset ends, and a
                                      whole layer after it
``hresetn``       workload, mini      ``hresetn`` pulses in mid-access at several
                                      phases, an access in the first cycle after it,
                                      and a layer in progress that completes
================  ==================  =================================================

The sign-off command runs the testbench on the RTL and on the netlists, runs
the mutants from the first landing whose testbench passes, and measures
coverage from RTL freeze on. A surviving mutant gets a better test. The project
writes no copy or wrapper of these checks. Its own scripts cover the rest.

* A scan shift simulation through every chain.
* A short four-state simulation in which no control output is unknown after
  reset.
* Clock insertion and skew with the macros included, the Vt mix, utilization,
  and the floorplan and scan settings (utilization, keep-outs, pin sides,
  macro orientation, chains, routing layers), at each stage.

The block has one level, so flat timing is its own timing. No test has been
run against this specification yet. Results will be recorded in runs/.

Targets
=======

Every target of the requirements is listed here with its limit. None has been
measured yet, and the measured figures will appear in runs/ and in the README.

==================  =================================  =================================
Target              Limit                              Measured by
==================  =================================  =================================
Bit-exact results   every beat                         testbench on RTL and netlists, in
                                                       sign-off
Dense row time      at most 2,100 cycles               workload run,
                                                       ``bench_dense_row_cycles``
Half-zero row time  at most 1,100 cycles               workload run,
                                                       ``bench_sparse_row_cycles``
Clock periods       943 ps (npu_clk) and 2.5 ns        sign-off setup and hold at SS and
                    (hclk) in function mode            FF with 5% OCV
Scan shift          100 MHz, 8 chains                  sign-off shift mode, own scan
                                                       shift simulation
Uncertainty         setup 28 ps (npu_clk) and 75 ps    limits file, sign-off timing
                    (hclk), hold 8 ps
Activation budget   400 ps both ways                   sign-off port budgets
Result budget       450 ps both ways                   sign-off port budgets
AHB budget          1.1 ns both ways                   sign-off port budgets
Insertion delay     at most 350 ps (target 300) on     own clock script
                    npu_clk, macros included
Clock skew          at most 80 ps (target 60) on       own clock script
                    npu_clk, macros included
SLVT share          at most 32% of cells at every      own Vt-mix script
                    stage
Final RVT share     at least 35%                       own Vt-mix script on the final
                                                       netlist
Start utilization   54%                                own utilization script, floorplan
                                                       check in CI
Static IR drop      at most 3% per rail, with the      sign-off power grid and IR drop
                    macro powers
Outline             rectangle, 1.3:1, fixed at RTL     floorplan check in CI
                    freeze
Pin sides           activation west, result east, AHB  floorplan check in CI
                    and clocks north
Routing layers      signals M1 to M7, power M8 and M9  floorplan check in CI, sign-off
                                                       routing
Cell count          about 50,000 planned, at most      synthesis cell count in runs/,
                    100,000                            sign-off
Scan and gating     every flop on a chain except the   own scan shift simulation,
                    two asynchronous flops of          sign-off structure check
                    ``reset_sync``
State after reset   no control output unknown          own four-state simulation
Reset behaviour     each reset alone, and an access    ``npu_reset`` and ``hresetn``
                    in the first cycle after it, as    runs
                    specified
Other checks        equivalence, crossings, slew,      sign-off
                    capacitance, fanout, antennas,
                    DRC and LVS with no error beyond
                    a stock block's
==================  =================================  =================================
