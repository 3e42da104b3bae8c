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

A stride-2 layer thus takes 2R + 2 input rows, and its last row (row 2R + 1)
feeds no output. The tile buffer streams rows as the camera delivers them, so
that row can still be arriving after the layer's last result beat has been
accepted. This is normal operation, and the layer lasts until the row has been
taken (see `Control`_).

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
Compactor       ``compactor``       zero drop, four lane queues of two buffers each,
                                    channel ordering, entry pairing
Bank arbiter    ``bank_arbiter``    four 256 x 32 banks, read priority, write queue
Pointwise unit  ``pw_unit``         entry fetch, weight SRAM and row fetch, 4 lanes x 8
                                    products, 16 x 8 accumulator array, pass snapshot,
                                    two requantization pipes
Result buffer   ``res_output``      beat packing and stream skid buffer
Requantization  ``requant``         four-stage requantization pipe, instanced twice in
                                    each convolution unit
==============  ==================  ===================================================

The wrappers ``sram_256x64``, ``sram_256x32``, ``sram_256x128``,
``clock_gate``, ``sync_2ff`` and ``reset_sync`` hold the kit cells and macros,
each in one place. ECO 1 adds the wrapper ``sram_clock_gate``, which exists
only in the patched copy of the RTL (see `ECO 1: SRAM clock gates`_).

P is the sizing parameter ``OUTS_PER_PASS``, the number of pointwise outputs
per pass. The RTL is built and verified for P = 8 only, and ``pw_unit`` stops
the elaboration for any other value. The reference model supports P from 6 to
12. P below 8 misses the dense row time (see `Cycle budget`_), and P = 8 gave
51,047 cells in the first trial synthesis, close to the planned 50,000, so no
area reason calls for a larger P. P above 8 would also need pass rows that
span two weight words, short last passes and output blocks split over two
passes, none of which is built.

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

One lane group is 4 channels, half of a channel block. A group first reads
column 0 of its three input rows, and at stride 1 also column 1, to fill the
windows. Each output pixel then takes one read a kernel row at stride 1 and
two at stride 2, each from one row SRAM. A group thus makes 50 SRAM reads at
stride 1 (2 + 16 x 3) and 49 at stride 2 (1 + 8 x 6). Its taps and
requantization words (12 parameter reads) are prefetched during the previous
group. A dense 64-channel row takes 816 cycles on the depthwise and compactor
side, which is 16 groups of 51 cycles. The two requantization pipes never
stall, so they run on the plain clock with ``advance`` tied high. At stride 1
they take the 4 results of every 3 cycles.

Compactor
---------

Each lane has a queue of 32 entries, built as two buffers of 8 entry pairs. One
group fills a buffer while the previous group drains from the other. The
depthwise unit starts a group only while fewer than two groups are open, so a
queue never overflows. Channels are written to the banks in ascending order,
each starting on an entry index that is a multiple of 4. A channel whose count
of nonzero pixels is not a multiple of 4 is followed by null entries, and an
all-zero channel is written as one entry with end-of-channel set and three null
entries. Every channel thus takes 4, 8, 12 or 16 entries (Vetchling-DSC
interface, section Compacted entries and the bank ring).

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
reads the banks and the prefetched weight row, stage 2 forms the 4 x 8 16-bit
products and registers the one-hot column selects, and stage 3 adds the 8
products of each lane into the accumulator row of its column and writes the row
back in the same cycle. The 4 lanes of one cycle always hit different columns,
because they hold entries of one channel.

At the end of a pass the array is copied into a snapshot array in one cycle,
and the next pass starts on a cleared array. Two requantization pipes drain the
snapshot. The copy waits while the snapshot still holds values that have not
entered a pipe, and the array holds its values meanwhile. Back-pressure on the
result stream stops the pipes, and through the same interlock it also stops the
pass turnover. A pass is therefore never shorter than the drain of 16 x 8 / 2 =
64 cycles.

As built, the unit loses no cycle within a pass or at a pass turnover within a
row, and 1 cycle at each row turnover. From the last word pair of a pass to the
first ``res_tvalid`` of its results takes 15 cycles. The two requantization
pipes clock their stage registers through a ``clock_gate`` enabled by
``advance``, because they stall whenever the result stream does.

Result buffer
-------------

With P = 8 one pass yields exactly one block of 8 output channels for every
pixel, which is one result beat a pixel in the stream order. The result buffer
packs the requantized values into beats and drives ``res_tvalid``,
``res_tdata`` and ``res_tlast`` from the flops of a skid buffer. ``res_tvalid``
and ``res_tlast`` have a synchronous reset. ``res_tlast`` needs it only to be
known after reset, and the four-state reset check found it unknown without.

Cycle budget
============

The pointwise unit sets the row time. In a dense row every channel has 16
entries, which is 4 word pairs, and the unit takes one word pair a cycle. With
half of each channel zero, every channel has 8 entries. With P = 8, a 64-output
layer takes 8 passes. The table gives the cycles per output row of a 64-to-64
layer at stride 1, as channels x cycles a channel x passes. The depthwise unit
and the compactor work in parallel with the pointwise unit, and their time
with bank conflicts is an estimate.

=====================  ==============================  ==============================
Phase                  Dense                           Half zero
=====================  ==============================  ==============================
Pointwise passes       64 x 4 x 8 = 2,048              64 x 2 x 8 = 1,024
Pass turnover          8 x 2 = 16                      8 x 2 = 16
Row time (derived)     2,064                           1,040
Limit                  2,100                           1,100
Margin                 36                              60
Depthwise side         about 1,024                     about 880
Measured (workload)    2,049                           1,025
=====================  ==============================  ==============================

The dense margin is only 36 cycles. The pointwise unit must therefore not lose a
cycle at a channel boundary, and it may spend at most 2 idle cycles at each
pass turnover. As built it spends none at a pass turnover and 1 at the row
turnover, so the measured row times are 2,048 + 1 and 1,024 + 1, and the
margins are 51 and 75 cycles. The depthwise side takes 816 cycles for a dense
row, below the estimate.

With small C_in the drain sets the pass time. At C_in = 8 and P = 8 a dense pass
needs 32 cycles of accumulation but 64 cycles of drain. A pass then takes about
66 cycles and a 64-output row about 530. The small run measured 544 cycles a
row for this case (small8).

Below P = 8 the dense limit cannot be met, because 64 channels x 4 cycles x the
number of passes exceeds 2,100 for 10 or more passes.

The workload run measures the row times (see `Verification plan`_), and the
sign-off goals ``bench_dense_row_cycles`` and ``bench_sparse_row_cycles`` hold
them to 2,100 and 1,100.

Control
=======

You configure a layer by writing LAYER and start it by writing 1 to CTRL bit 0.
The start is refused while a layer runs. At the start the control unit raises
``busy``, which it alone holds, pulses ``layer_start`` for one npu_clk cycle
(the first cycle of busy), and clears BUSY_CYCLES, which counts the npu_clk
cycles with busy set. Every unit clears its own counters on ``layer_start``,
the result buffer's ROWS_DONE count of accepted rows included, and reads the
configuration from LAYER, which cannot be written while busy and is therefore
constant for the whole layer. The input buffer accepts beats from the cycle
after ``layer_start`` until it has taken the layer's stride x R + 2 rows. When
the last result beat of the layer is accepted, the result buffer pulses
``layer_done``.

A layer ends when its last result beat has been accepted and its last input
beat has been taken, whichever comes later, and busy falls at that end.

* At stride 1 the last input row feeds the last output row, so the last
  result beat is always the later. Busy falls on the npu_clk edge that accepts
  it.
* At stride 2 the last input row feeds no output, and its beats can be taken
  after the last result beat. Busy then falls on the edge after the one that
  takes the last input beat. This also holds when both beats are taken on the
  same edge.

BUSY_CYCLES counts up to that end, and ROWS_DONE can read R while busy is
still set, for as long as the last input row takes to arrive. A source that
withholds the last row keeps the engine busy, as it would for any other row.
STATUS shows it, and an npu reset ends the layer. ``act_tready`` is high only
while busy, so no beat is taken for a layer that has ended or not yet started.
The assertion ``input_ready_only_while_busy`` in ``dsc_engine`` checks this in
every simulation.

Control takes the input end from the input buffer's ``accepting`` flop alone
(output ``input_open``), which falls on the edge that takes the layer's last
beat and is set again at ``layer_start``. It never uses the beat of the same
cycle, because a beat's acceptance starts at the ``act_tvalid`` pin and would
have to cross the die to the busy flop within the activation port's budget.
The result end is ``layer_done``, or the ROWS_DONE count equal to R, which
holds until the next ``layer_start``. The register terms (count equal to R,
``accepting`` low, not ``layer_start``) are joined into one net beside the
busy flop, so ``layer_done``, which starts at the ``res_tready`` pin, reaches
busy through one gate. The count is masked in the first cycle of busy,
because it still holds the previous layer's R there and would end the new
layer at once.

Releases 1.0 to 1.4 end a layer at its last result beat alone, and their input
buffer can go on taking the last row after busy has fallen (erratum G7, see
`ECO 2: end of a stride-2 layer`_).

The parameter SRAM is read by both convolution units during a layer and by the
AHB port only while idle. Its read arbiter grants in the cycle of the request,
and the depthwise unit wins when both units request. The depthwise unit
prefetches each group's 8 tap words and 4 requantization words during the
previous group, so a layer of R output rows and C_in channels makes exactly
12 x R x C_in / 4 reads of words 0 to 191. It makes none after the layer's
last group and none while idle, whatever LAYER is written to meanwhile. The
pointwise unit reads only words 192 to 255. Each of these reads is also a
clock edge at the macro under ECO 1, so the count sets that macro's share of
a layer's power.

The AHB port's accesses that busy refuses are decided in one npu_clk cycle,
the cycle in which the npu side takes the request, and a register access is
performed in the next cycle. Vetchling-DSC interface, section Errors, gives
both cycles in terms of the ports.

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

Every AHB access that the AHB slave does not answer itself crosses to npu_clk
through one four-phase handshake. The hclk side holds the address, write data
and direction in registers without reset and raises ``req``. The npu side
synchronizes ``req`` in a ``sync_2ff``, performs the access, holds the read
data and error status in registers without reset and raises ``ack``, which the
hclk side synchronizes in its own ``sync_2ff``. The hclk side then takes the
response and lowers ``req``, and the npu side lowers ``ack`` when it sees
``req`` low. After every fall of ``req`` the next request waits at least 4 hclk
cycles and until the synchronized ``ack`` is low. In normal operation ``ack``
takes longer than that to fall, so the hold-off costs no cycle.

These rules keep the handshake sound across resets, so that OKAY always means
that the access was performed and ERROR that it was not.

* The npu side answers every request it sees, in reset too. A request seen
  while the npu side is in reset, or not yet seen low since that reset ended,
  is answered at once with ERROR (a STATUS read with OKAY and 0) and is not
  performed. ``ack`` has no reset, so an answer given just before an npu reset
  stays valid through it.
* The npu reset state (the ``npu_rst`` flop) reaches the hclk side through its
  own ``sync_2ff``. While the hclk side sees the npu side in reset it raises no
  request. It answers a STATUS read itself with OKAY and 0, and any other
  access with its own two-cycle ERROR. Once a request is raised, the hclk side
  waits for its answer whatever reset it sees, so the ERROR it decides itself
  never belongs to an access that reached the npu side.
* ``hresetn`` alone does not clear a handshake in flight. ``req`` stays high
  until ``ack`` is seen and is then lowered, and the result is discarded. The
  hclk side holds the address phase of a new access in separate registers and
  keeps ``hreadyout`` low until the old handshake has ended. ``hresetn``
  together with the npu reset, as seen on the hclk side, clears ``req``, and
  the hold-off above keeps a late refusal of that request from answering the
  next one.

The cost of the first rule is that npu_clk must run during an npu reset,
because an access in flight ends only with the npu side's answer. There are no
other crossings.

npu reset
---------

``npu_rst_n`` clears the two flops of ``reset_sync`` asynchronously. These are
the kit's flops with asynchronous clear, kept off the scan chains, and
``scan_mode`` forces their output to "not in reset". Two plain npu_clk flops
follow, and the second one is ``npu_rst``, the synchronous, active-high reset
of every npu_clk register that has a reset. The kit's scan flops have no reset
pin, which is why no other register uses an asynchronous reset. ``npu_rst``
rises at the second npu_clk edge after ``npu_rst_n`` falls, and the registers
take the reset at the next edge, so every register, and the two stream
handshake flops in particular, changes only at a clock edge. ``npu_rst`` falls
at the fourth npu_clk edge after ``npu_rst_n`` rises. ``npu_rst_n`` must be
held low for at least the pulse that Vetchling-DSC interface, section Resets,
gives, with npu_clk running. The fall
can be seen one npu_clk edge late, and each of the reset synchronizer and
the two synchronizers of the handshake can take a cycle more. Over a shorter
pulse the AHB slave can miss the reset, or see it only after it has raised
``req``, and the npu side, out of reset by the time it sees ``req``, then
performs an access that began inside the pulse.

A reset of the npu domain alone has these effects.

* A layer in progress is aborted. Busy clears, the streams stop (``act_tready``
  and ``res_tvalid`` low, and they stay low while in reset), and every pointer,
  queue and counter is cleared.
* LAYER, STATUS, ROWS_DONE and BUSY_CYCLES return to their reset values.
* The SRAM contents survive. An SRAM write in flight is either performed and
  answered OKAY or not performed and answered ERROR, because the write enables
  come from flops that the synchronous reset clears at a clock edge. The
  staging registers have no reset and keep their contents.
* Accesses are answered as given in Vetchling-DSC interface, section Accesses
  and resets.

hclk reset
----------

``hresetn`` is synchronous to hclk, with no synchronizer, and resets the AHB
slave's transfer state and response flops. ``req`` and its hold-off are
cleared only by both resets together (see `Crossings`_). A reset of the hclk
domain alone resets nothing outside the AHB slave. The npu side keeps running,
and a layer in progress completes with correct results. The AHB slave can take
a transfer in the first cycle after ``hresetn`` rises, and an access to the npu
side then waits until any handshake left in flight has ended.

Test and clock gating
=====================

The block has full scan with 8 chains. Chains 0 to 6 hold npu_clk flops only.
Chain 7 holds the 101 hclk flops first, then a DLLx1 lockup latch, then 1,455
npu_clk flops. The chains are 1,555 or 1,556 flops long, as traced on the
netlist of the first routed run. The flops are swapped to SDFH cells after the
floorplan and stitched by location after the first global placement. The
chains invert, because SDFH has only a QN output. The two flops of
``reset_sync`` with asynchronous clear are not on a chain.

Every register bank with an enable shared by more than about 8 flops is clocked
through a ``clock_gate`` (the kit cell ICGx2_ASAP7_75t_L), whose
``test_enable`` is tied to ``scan_en``. Small enabled registers use a plain
enable. The pointwise requantization pipes are gated on ``advance``, and the
depthwise ones run on the plain clock because they never stall. The first
trial synthesis has 168 clock gates. Every SRAM wrapper drives the macro's
``ce_in`` with ``ce & ~scan_en``, which holds the chip enables low during
shift. Read data is valid in the cycle
after ``ce`` and only then. After ECO 1 the clocks of the SRAM macros are gated
as well (see `ECO 1: SRAM clock gates`_).

ECO 1: SRAM clock gates
=======================

In Release 1.0 every SRAM macro is clocked by npu_clk without a gate, and the
macros' Liberty views charge energy on every clock edge, whether the macro is
accessed or not. ECO 1 gives each of the nine macros a clock gate. The change
is made as an ECO on the released routed layout. The RTL change is the patch
eco/eco1.patch, which the build applies to a copy of rtl/, and rtl/ itself
stays as released.

Each SRAM wrapper clocks its macro through a new wrapper, ``sram_clock_gate``,
which holds the kit cell ICGx8DC_ASAP7_75t_L (instance ``u_clock_gate`` in the
SRAM wrapper, and ``u_icg`` inside it). The gate's enable is the SRAM wrapper's
``ce`` input, so the gate opens in the cycles that read or write the macro and
in no others. The enables of the nine macros are listed below, as the RTL
defines them.

==============================================  ================  =======================================================
Wrapper instance                                Wrapper           Enable (``ce``)
==============================================  ================  =======================================================
``u_act_input/u_row_sram0`` to ``u_row_sram2``  ``sram_256x64``   ``sram_ce[row] = row_read_enable[row] || sram_we[row]``
``u_ctrl/u_param_sram``                         ``sram_256x64``   ``prm_ce = param_ce | dw_prm_req | pw_prm_req``
``u_bank_arbiter/u_bank0`` to ``u_bank3``       ``sram_256x32``   ``bank_ce[b] = bank_read[b] | slot_valid[b]``
``u_pw/u_weight_sram``                          ``sram_256x128``  ``sram_ce = wgt_host_ce | weight_read``
==============================================  ================  =======================================================

Every enable comes from registers through at most a few gates. The ECO adds no
register, and the scan chains are unchanged.

The macro's ``ce_in`` stays ``ce & ~scan_en``. In scan shift a macro can
therefore receive clock edges, in cycles where ``ce`` happens to be high, but
never an access. This is why the gate's test enable is tied low and why its
enable has no ``scan_en`` term. Such a term would put the
path from the ``scan_en`` input port, which is the worst ``ce_in`` setup path
of Release 1.0, onto the gate's enable, where the gate's clock pin sees the
clock about one buffer earlier than the macro's pin.

Gate cell
---------

The wrappers' own gate, ICGx2, is too weak for a macro clock pin. In the
layout the gate takes the place of the macro's own clock buffer (a BUFx12f per
macro). The weight SRAM's clock also passed through three delay buffers that
served it alone, and the ECO takes out the last of them, because every gate
cell tried is slower than the buffer that it replaces. Trial ECO runs on the
released layout, each with that delay buffer taken out, measured the macros'
clock arrival at the slow corner and the worst hold at the fast corner before
any repair. Release 1.0 has a mean macro arrival of 282.2 ps.

==============  ========================  ===================  ==================
Gate cell       Mean macro arrival (ps)   Change (ps)          Worst hold at FF
==============  ========================  ===================  ==================
ICGx2           334.3                     +52.1                -14.2 ps
ICGx5           301.8                     +19.6                -0.9 ps
ICGx5p33DC      296.0                     +13.8                +2.6 ps
ICGx8DC         288.8                     +6.6                 +5.5 ps
==============  ========================  ===================  ==================

ICGx2 also gives the weight SRAM's clock pin a 160 ps edge at the slow corner.
ICGx8DC has the same footprint as ICGx5p33DC, and it is used because it holds
the macros' clock arrival closest to that of Release 1.0. The macro inputs
whose hold at the fast corner then falls under the release's own routed margin
of 7 ps get a buffer each.

Read data
---------

A macro's read data (``rd_out``) is valid in the cycle after a read, and the
design reads it only in that cycle. The gate keeps this true. A read holds
``ce`` high in its cycle, so the gate's latch is open while the clock is low
and passes the next rising edge, at which the macro takes the address and
then drives the data. In the following cycle the data is valid, whether or
not the gate opens again. Only that cycle is guaranteed, because the next
edge that reaches the macro belongs to its next access, which replaces the
data. Between accesses the macro now sees no edge, so ``rd_out`` holds its
last value, but the design must not rely on that, since the rule is the
macro's.

The enable's timing is that of ``ce``. Every enable starts at registers, and
the worst setup at a gate's enable is +27.2 ps at the slow corner in run R11
(``u_row_sram2``), against +13.6 ps for the worst path of Release 1.0.

SRAM models of the testbench
----------------------------

The testbench's SRAM models give read data for the cycle after a read only.
They change ``rd_out`` to a rotation of itself, with the wrapped bit inverted,
on a clock edge without ``ce_in``, and also once 1.5 npu_clk periods have
passed since a read without a further edge at the macro. The rotated value
always differs from the data. The second rule needs no clock edge at the
macro, so it holds behind the gates, and a design that uses read data later
than the cycle after the read gets a wrong value in both releases. In Release
1.1 the models had only the first rule, which the gates silenced in function
mode. The models take the period from the run's ``+period_ns`` argument and
fail the run without it.

The planted fault late_param_read, which takes the host's parameter SRAM read
data a cycle late, shows the difference. With Release 1.1's bench the ECO's
RTL passed all 12 runs with it, and release 1.0's failed every run. With the
present models both fail every run (see `Verification plan`_).

Power
-----

The power figures of the ECO are given in Vetchling-DSC release notes,
section Release 1.1.
Note that the macros' views charge a clock edge alike whether the macro is
selected or not. A compiled memory spends far less on a deselected cycle, so
the saving that the views show is larger than a real memory would give.

Speed grade 1.2 GHz
===================

The SoC's faster bin runs the NPU at 1.2 GHz, and the grade of this block for it
is the same design laid out again at an npu_clk period of 833 ps. Its RTL is
Release 1.1's, rtl/ with eco/eco1.patch applied to a copy, with eight outputs
per pass. It keeps the top module, the ports, the outline, the pin places and
the macro places and orientations of Release 1.0, so that a top can take it in
place of the released block. Its layout runs every stage of the flow from a new
synthesis on, in build folders of its own, and its sign-off configuration is
signoff/dsc_engine_1200.toml. Every other target of this specification holds
for the grade, the row times in cycles among them. hclk stays at 2.5 ns.

The grade's constraints are the block's own files, read after
constraints/dsc_engine_1200.sdc, which sets the functional npu_clk period to
833 ps. The functional mode takes its clock period from that setting, and the
shift mode its crossing bound. Without it both files read as in Releases 1.0
and 1.1.

The grade's bench is the block's, run at 833 ps. The sign-off command passes
``+period_ns=0.833`` to every run, and a hand run of tb/run_bench.sh gives
``EXTRA_PLUSARGS=+period_ns=0.833`` (section Verification plan, Bench at other
clock periods). Every run ends within the bench's own 300 us watchdog at this
period, because each search for an npu_clk phase ends within two hclk edges: the
reset_ack run takes 170.8 us of simulated time at 833 ps (run R19). No watchdog
is set by hand.

Budgets at 833 ps
-----------------

The port delays outside the block stay as at 943 ps, because the neighbours'
port paths do not shrink with the period, so the time left inside the block
falls by the full 110 ps.

==================  ================  ==============================  ==============================
Ports               External delay    Left inside at 943 ps           Left inside at 833 ps
==================  ================  ==============================  ==============================
``act_*``           400 ps            943 - 400 - 28 = 515 ps         833 - 400 - 28 = 405 ps
``res_*``           450 ps            943 - 450 - 28 = 465 ps         833 - 450 - 28 = 355 ps
``scan_en``         40% of P          0.6 x 943 - 28 = 538 ps         0.6 x 833 - 28 = 472 ps
AHB-Lite            1.1 ns            1,325 ps                        1,325 ps
==================  ================  ==============================  ==============================

The crossings and ``npu_rst_n`` are bounded by one period, 833 ps. The
tightest budget of the grade is the path from ``scan_en`` to the hclk registers'
scan enables. The input delay of ``scan_en`` counts from the mean npu_clk
arrival at the registers, about 265 ps into the tree, and the crossing bound
of 833 ps ends at the hclk register without its clock latency. Less the
external 333 ps and the scan flop's setup of about 60 ps, about 170 ps is left
for the path from the south pin to the hclk registers under the north edge,
about 150 um away.

The row times in nanoseconds at 833 ps are 2,100 x 0.833 = 1,749.3 ns dense and
1,100 x 0.833 = 916.3 ns half zero. The workload run measures 2,049 and 1,025
cycles, as at 943 ps, since the cycle counts do not depend on the period.

Layout of the grade
-------------------

A placed trial of Release 1.1's RTL at 833 ps with the released flow and
settings (run R15) found no path class that the flow could not close, and
routed with +11.8 ps of setup at the slow corner in sign-off. The grade
therefore has no RTL change, and the accumulate stays one cycle. Its layout
differs from the released flow in these settings only, each set in
flow/grade1200.mk:

* The core, the macros and the pins take their places from Release 1.0's
  floorplan, whose DEF the build makes first, so that the abstract's pins
  equal the released ones. No macro moved, since no report of the grade
  showed a macro's place costing its timing: after the clock tree the worst
  SRAM input and read paths keep +17.6 ps and +147.0 ps in the final layout
  of run R17.
* The ``scan_en`` tree is built of SLVT cells, with a spine level between its
  root and its branches, its root at the pin, and leaves of at most 12 scan
  enables. The placement's repair leaves its nets alone, and leakage recovery
  leaves its cells alone.
* Each macro's clock gate hangs on a leaf net of the gated registers' tree,
  beside the register clock gates, and that leaf's driver is sized up a step.
  At 943 ps ECO 1 put the gates where the macros' clock buffers stood, one
  level earlier; at 833 ps that put the weight SRAM's gate 80 um from its
  feeder, with a 66 ps clock edge at the typical corner.
* The clock tree's leaves aim at 55 ps at the slow corner, against 60 ps for
  the released layout.
* The clock tree stage checks hold but not setup, because its estimates from
  placement read the ``scan_en`` paths to the hclk registers 30 to 50 ps worse
  than the routed layout does (-27.6 ps after the tree and +21.5 ps in the
  final layout of run R17). Setup is checked from global routing on.

Vt plan of the grade
--------------------

Synthesis maps to RVT and LVT, as for the release, and the repairs add SLVT
where they need it. Leakage recovery on the routed layout then works as in
the released Vt plan, with its 15 ps setup guard band, and leaves the clock
cells and the ``scan_en`` tree alone. The figures of the grade's Vt mix,
utilization, clock tree and power are in the table of targets and results of
Vetchling-DSC release notes, and those of its ECO 2 layout in the README's.

ECO 2: end of a stride-2 layer
==============================

In Releases 1.0 to 1.4 busy falls at ``layer_done`` alone. The input buffer's
``accepting`` flop falls only at the layer's last input beat or a reset, and
``act_tready`` follows it, not busy. At stride 2 the last input row can still
be arriving when the last result beat is accepted, so ``act_tready`` stays
high after busy has fallen and the rest of the row is taken while the engine
is idle. A layer started in that window takes those beats as its own first
beats, which is the failure of case S3 (Vetchling-DSC design review, row G7).
The testbench found it only at 800 ps, in the random run with seed 10, because
its stride-2 stimulus left no beat of the last row untaken when busy fell at
833 to 1,000 ps.

ECO 2 ends a layer at the later of its last result beat and its last input
beat, as section `Control`_ gives. The RTL change is eco/eco2.patch, which the
build applies after eco/eco1.patch to a copy of rtl/, and rtl/ stays frozen.
The patch adds the output ``input_open`` of ``act_input``, a few gates in front
of the busy flop's input and the assertion ``input_ready_only_while_busy``. It
adds no register, so the scan chains are unchanged. At stride 1 the end of a
layer does not move, so the row times and the BUSY_CYCLES of a stride-1 layer
do not change (2,049 and 1,025 cycles in the workload run of run R19, before
ECO 2).

The change is made as an ECO on both released layouts, each in a sign-off
configuration of its own.

========================  ======================================  =======  =========================  ==========
Configuration             Starts from                             npu_clk  Limits                     Power goal
========================  ======================================  =======  =========================  ==========
``dsc_engine_eco2``       Release 1.1's final database, the       943 ps   Release 1.1's, ``frozen``  36 mW
                          output of ECO 1                                  against Release 1.1's
                                                                           final DEF
``dsc_engine_1200_eco2``  the 1.2 GHz grade's final database      833 ps   the grade's                40.7 mW
========================  ======================================  =======  =========================  ==========

The ECO finds busy's next-state cell and the registers of the new terms by a
query of the database. The comparison of ROWS_DONE's count with R is placed
beside the registers that it reads, because ``cfg_out_rows`` also starts the
input buffer's row paths, which lose slack when their nets are drawn out to
busy. Only the joined term runs to busy, where one gate beside the next-state
cell joins it with ``layer_done``. Where ``layer_done`` comes inverted from an
inverter of its own, the gate takes that inverter's place, so that
``res_tready`` meets no more gates than before. The new cells are legalized
without moving any cell that stands, and only the changed nets are routed
again. Hold and transition are checked on those nets at both corners.

The path from ``res_tready`` to busy is a port path, with 465 ps left inside
the block at 943 ps and 355 ps at 833 ps (see `Budgets at 833 ps`_). The run
record of each ECO 2 layout reports it by name. Every other new path starts at
a register.

Derivative for a square slot
============================

A second camera SoC places the engine in a square slot of at most 160 x 160 um
and 25,600 um2, 90% of the product's 28,483.5 um2, beside its dense array. The
derivative ``dsc_engine_compact`` lays out Release 1.5's product function in
that slot at npu_clk 943 ps. It is area recovery by floorplan, not by
function: every unit and macro keeps the product's size, and the ports,
clocks, modes, budgets and targets are the product's. Its sign-off
configuration is signoff/dsc_engine_compact.toml, which includes the locked
limits (Release 1.5's product limits, the slot's die width, height and area,
and workload power at most 36 mW). The released layouts stay as released and
rebuild unchanged.

Its RTL is ECO 2's product RTL: rtl/ with eco/eco1.patch and then
eco/eco2.patch applied to a copy, with eight outputs per pass, synthesized anew
at 943 ps in build/compact. It has no RTL change of its own. Its layout runs the
product's stages from the new synthesis on, with three scripts of its own:
flow/compact_floorplan.tcl, flow/compact_pdn.tcl and flow/compact_place.tcl,
which adds the spare cells after the product's placement repair
(flow/spares.tcl). The released scripts stay as they are. The derivative's
routing and leakage recovery stages check every routed figure but hold, which
the timing ECO repairs on the extracted wires and the final stage checks
(run R25).

The product's outline targets, a 1.3:1 rectangle and 54% starting
utilization, stay the product's and are met there. The derivative has its own:
a square die within the slot, and a starting utilization of 60.5% within one
point on the scan netlist with the spares.

Outline and area
----------------

The floorplan script reads the slot from the locked goals and takes the
largest square of whole site pairs (0.216 um) and double rows (0.54 um) that
leaves the product's 2.16 um pin margin inside it, rounding down. It stops if
the die's width, height or area exceeds the slot.

================================  ======================  ======================  =================
Figure                            Product (Release 1.5)   Derivative              Run
================================  ======================  ======================  =================
Core                              187.488 x 144.180 um    155.520 x 155.520 um    R25
                                  (27,032 um2)            (24,186 um2)
Die                               191.808 x 148.500 um    159.840 x 159.840 um    R25
                                  (28,483.5 um2)          (25,548.8 um2, 89.7%)
Cell area after the scan swap     8,806 um2               8,696 um2               R25
Macros                            5,618 um2               5,618 um2               R25
Taps                              3,032                   3,019                   R25
Spare cells                       none                    540 cells, 67 um2       R25
Starting utilization              53.7%                   59.5%, 59.8% with the   R25
                                                          spares
Free rows (core less macros,      17,916 um2              15,410 um2              R25
halos and keep-outs)
Fill of the free rows at          49.6%                   57.0%                   R25
placement
================================  ======================  ======================  =================

The derivative's cell area is that of its own synthesis of ECO 2's RTL. Its
free rows fall by 14%, not the 16% that the plan expected, because the macros
that meet a core edge keep no halo on that side.

Floorplan of the derivative
---------------------------

The arrangement is the product's, drawn again for the square. The drawing
shows the macros with ``>`` or ``<`` on the pin side.

::

   north edge, AHB pins within 50 um of the centre, npu_clk and hclk at the centre
        +------------------------------------------------+
        |            [PRM]>                        <[WGT] |
        | [RS2]>                                   <[   ] |
        |                                          <[   ] |
   act  |                                                 | res
        | [RS1]>    <[B0][B1]>                            |
        |                                                 |
        | [RS0]>    <[B2][B3]>                            |
        +------------------------------------------------+
   south edge, scan ports and npu_rst_n

* The row SRAMs stand in a column flush with the west and south core edges,
  pins east, where the product keeps a halo inside the west edge.
* The banks stand back to back in two columns on the south edge, the west
  column facing the compactor and the east column the pointwise unit. The
  script puts them on the site where the free rows west and east of the line
  between the two columns fill alike by the planned cell areas: the pointwise
  unit, the result buffer, control and the AHB slave east, half the bank
  arbiter on each side, the rest west. That puts the banks at x = 53.298 um and
  the line at x = 61.717 um, with 56.3% and 56.2% planned fill; placed, the
  fill is 53.2% west and 60.9% east (run R25).
* The parameter SRAM stands flush with the north edge above the banks, pins
  east to control, and the weight SRAM flush in the north-east corner, pins
  west to the pointwise lanes. The result buffer sits at the east edge below
  it.
* Every macro keeps the product's 2 um halo and 6 um on its pin side, which
  hold the buffers of about 140 macro inputs on a 42 um edge and the access to
  their M4 pins, but no halo where it meets the core's edge.

Between the bank columns and the parameter SRAM a channel of about 21 um
carries the west-east nets that do not cross the macros on M5 and above. The
placement and global route of the derivative, its congestion map and its
placed timing by class beside the product's are in run R25.

Pins of the derivative
----------------------

The pins keep the product's edges, layers and order along each edge
(flow/compact_pins.tsv, made by scripts/pin_order.py from Release 1.0's
floorplan). The west and east pins keep their distance from the north edge,
so that the result pins stay below the weight SRAM. The north pins keep their
offset from the centre, so the AHB-Lite pins stay within 50 um of it and the
clocks at it. The south edge is shorter than the product's south pins span, so
those pins move in groups of neighbours less than a micron apart, each group
keeping its distance from the nearest of the west corner, the centre and the
east corner, at the product's pitch of 0.096 um. The abstract's pins keep the
names, sides, layers, sizes and order of Release 1.0's; only their coordinates
and the outline change.

Power grid of the derivative
----------------------------

The grid has the product's structure: M1 and M2 rails, M5 and M6 straps, the
M5 macro grid and the M8 and M9 mesh with the M9 straps as supply pins. The
same power in 90% of the area raises the current density by 11.5%. The static
drop of such a mesh grows with the density and with the square of the strap
pitch, so at the product's pitches the expected drop is the product's 0.78%
(run R24) times 1.115, 0.87%. That is within the third of the 3% limit that
the block keeps for itself, so flow/compact_pdn.tcl derives the product's
pitches again (5.4 um on M5 and M6, 21.6 um on M7 and M8, 19.44 um on M9):
tighter M5 and M6 straps would take signal tracks from the denser layout.

Spare cells
-----------

The derivative carries spare cells for metal-only ECOs. flow/spares.tcl makes
54 clusters on an 8 x 8 grid over the core, each legalized at the free sites
nearest its grid point. A grid point off the rows moves to the nearest row
within half a pitch, and is dropped where a macro covers more. A cluster holds one
each of INVx1, BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1, AO22x1, XOR2x1 and the
scan flop SDFHx1, all RVT, and a tie-low cell, named ``spare_NN_KIND``. That is
540 cells, 1.01% of the placed cells at placement and 0.94% in the final
layout, and every logic cell lies within 14.1 um of a cluster's centre (at
most 20 um). The grid is chosen among those of 40 to 60 clusters as the one
nearest 1% that reaches every logic cell within 17 um, which leaves 3 um for
legalization.

* Every gate input and the flop's D, SI and SE are tied to the cluster's
  tie-low, on a net of its own (``spare_NN_low``) that is kept whole, because
  the layout tool's repair would otherwise give each tied input a tie cell of
  its own. Outputs stay open.
* The flop's clock pin is on npu_clk, so the tree builds it as a sink and it
  counts in the insertion delay and skew. A clock pin tied to a constant would
  be an unclocked register, which the constraint check fails.
* The spares are created after scan stitching and before the clock tree, are
  not dont_touch, and stand fixed, so that no later stage moves them. They are
  on no scan chain, and the scan checks leave ``spare_*`` out by name for that
  reason. They count in the placed cells, the area, the tree's sinks and the
  Vt mix.

A metal-only ECO takes a spare by changing wires alone: it removes the tie
from the inputs it uses, connects those inputs and the output to the nets of
the change, and leaves the cells' places and the base layers as they are. A
spare flop joins a chain with metal: its SI takes the QN of a chain flop
beside it and its QN drives that flop's old successor, its SE goes onto the
nearest ``scan_en`` leaf, and the scan shift check runs again with the flop no
longer left out. The project's spare check (scripts/spare_check.py) measures
the count, contents, masters, places, ties, clock pins and spread, and that no
spare output is on a net.

Floorplan
=========

The floorplan is a rectangle of aspect ratio 1.3:1. The data flow runs west to
east, and the outline is fixed at RTL freeze. The drawing shows the macros as
the first placed run has them, with ``>`` or ``<`` on the pin side of each.
The standard cells are placed by the placer around them.

::

   north edge, AHB pins within 50 um of the centre, npu_clk and hclk at the centre
        +--------------------------------------------------------------+
        |                        [PRM]>                          <[WGT] |
        | [RS2]>                                                 <[   ] |
        |                                                        <[   ] |
   act  | [RS1]>                <[B0][B1]>                              | res
        |                       <[B0][B1]>                              |
        | [RS0]>                <[B2][B3]>                              |
        |                       <[B2][B3]>                              |
        +--------------------------------------------------------------+
   south edge, scan ports and npu_rst_n

Area and outline
----------------

Utilization is counted as cells, taps and macros over the core area, on the
netlist after the scan flop swap and before any repair. Every figure in this
first table except the macro sizes is the estimate from which the outline was
planned. The measured figures follow it.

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

The floorplan stage sizes the core from the synthesized netlist at 54% and
1.3:1, counting every flop as the SDFH cell that replaces it.

===============================  =====================================  ======================
Figure                           Measured                               Run
===============================  =====================================  ======================
Cells                            51,047 (51,038 standard cells and 9    first trial synthesis
                                 macros)
Registers                        12,444                                 first trial synthesis
Area with macros                 13,417 um2                             first trial synthesis
Cell area after the scan swap    8,806 um2                              first placed run
Taps                             about 156 um2                          first placed run
Core                             187.488 x 144.180 um (27,032 um2,      first placed run
                                 1.300:1)
Die                              191.808 x 148.500 um (28,484 um2)      first placed run
Utilization after the scan swap  53.7%                                  first placed run
===============================  =====================================  ======================

The cell count and the cell area fall within the estimate. The registers are
about a quarter more than the 10,000 flops estimated, and the core is 3.5 um
wider and 2.2 um taller, so the row SRAM column takes 134 um of 144.180 um.

Macro placement
---------------

Every macro has its pins on one vertical edge, and its orientation is chosen to
face the pins towards its logic. Macros keep a 2 um halo and at least 6 um on
their pin side. The floorplan script finds each macro by its master and
instance path.

==============================================  ===============  ==============================================
Wrapper instance                                Macro            Placement in the first placed run
==============================================  ===============  ==============================================
``u_act_input/u_row_sram0`` to ``u_row_sram2``  fakeram_256x64   column of three 2 um inside the west edge,
                                                                 centred in height, pins facing east to the
                                                                 input buffer and the depthwise lanes
``u_ctrl/u_param_sram``                         fakeram_256x64   north edge above the banks, pins facing east
                                                                 to its read arbiter and the units' parameter
                                                                 registers, which the placer puts east of it.
                                                                 With the pins facing west, the trial placement
                                                                 had a WNS 16 ps worse.
``u_bank_arbiter/u_bank0`` to ``u_bank3``       fakeram7_256x32  back to back in two columns at x of about 70
                                                                 um on the south edge. The west column faces
                                                                 west to the compactor and the east column east
                                                                 to the pointwise unit. Banks 0 and 1, which
                                                                 are read together, are side by side, as are
                                                                 banks 2 and 3.
``u_pw/u_weight_sram``                          fakeram_256x128  north-east corner, pins facing west to the
                                                                 pointwise lanes
==============================================  ===============  ==============================================

The macro inside each wrapper is ``u_macro``. The activation nets reach the
input buffer across the row SRAM column, above the macros' M1 to M4
obstructions.

Pins
----

=====  ===================================================  ============  ============
Edge   Ports                                                Pins          Edge (um)
=====  ===================================================  ============  ============
West   activation stream                                    67            148.500
East   result stream, below the weight SRAM                 67            148.500
North  AHB-Lite and ``hresetn`` (91) within 50 um of the    93            191.808
       centre, ``npu_clk`` and ``hclk`` at the centre
South  ``scan_en``, ``scan_mode``, ``scan_in``,             19            191.808
       ``scan_out``, ``npu_rst_n``
=====  ===================================================  ============  ============

The edge lengths are those of the die of the first placed run. The pins on the
west and east edges are on M6 and those on the north and south edges on M5.

Layers and power grid
---------------------

Signals and clocks are routed on M2 to M7, above the cells' own M1, and M8 and
M9 carry power only. The grid has M1 and M2 rails, M5 and M6 straps (with a
macro grid on M5 over the macros' M4 pins), and an M8 and M9 mesh. The M9
straps are the block's supply pins (``VDD`` and ``VSS``). Static IR drop must
stay within 3% per rail with the macro powers in Vetchling-DSC integration,
section Power. It has not been measured yet.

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
layout from the clock tree on, and a miss stands in tb/pending with its
figure. The hclk tree has no insertion target beyond the AHB port budgets.

The first routed run (R02) measured an npu_clk insertion delay of about 301 ps
and a skew of about 36 ps with the macros included. In runs R04 and R05, after the clock
gates were split into clusters of at most 16 sinks within 30 um for clock slew,
the insertion delay is 310.6 ps and the skew 51.1 ps: 11 ps over the insertion
target and 39 ps inside its limit, and 9 ps under the skew target.

Vt plan
=======

RVT cells are about 1.28 times slower than LVT cells at the slow corner, so the
accumulate loop with its read trees and adders, the depthwise multipliers and
the clock cells stay LVT. The share of these cells is derived per unit at the
trial synthesis, and it sets the RVT ceiling. Logic outside those paths is
mapped to RVT from synthesis on, rather than left to a late swap. SLVT is used
only where repair needs it, up to 32% of the cells at every stage.

A last stage on the routed database recovers leakage, and leaves the clock cells
alone. It first swaps SLVT cells to LVT, because SLVT leaks the most and loses
the least speed in that step, and then swaps LVT cells to RVT, taking the cells
with the most slack first. A swap stands only while the setup slack at the slow
corner stays at 15 ps or more, hold keeps its slack, and no slew, capacitance or
fanout limit breaks at either corner. A group of swaps that breaks one of these
is halved and tried again, because a swapped cell can slow a path that only
passes its driver. If the RVT ceiling came out under about 45%, the accumulate
loop would be shortened in the RTL (for example with carry-save accumulators
resolved in the requantizer). The project's own script measures the Vt mix at
every stage.

The measured mix is far above the 45% at which that change is due. The first
trial synthesis mapped 80.2% of the cells to RVT, 19.8% to LVT and none to
SLVT, and the first placed run has 74.4% RVT and 7.6% SLVT, so the accumulate
loop needs no carry-save change. In run R05 no stage has more than 10.0% SLVT
(the most, after the clock tree). The leakage recovery stage takes the routed
layout from 75.8% RVT, 16.1% LVT and 8.1% SLVT to 84.5%, 11.8% and 3.8%, and
the setup slack of the stage from 17.4 to 15.1 ps. The cells' own leakage falls
from 0.47 to 0.32 mW at the slow corner, and is 0.048 mW at the typical corner
in the sign-off power figure. The nine macros' 1.16 mW of leakage is fixed by
their views, so the block's leakage at the slow corner falls from 1.63 to
1.48 mW.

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
The first placed run met this with a WNS of +26.0 ps and a TNS of 0 at the slow
corner, with ideal clocks (R01). In run R05, after leakage recovery, the
sign-off command measured a worst setup slack of +13.6 ps at the slow corner
and a worst hold slack of +5.8 ps at the fast corner, with extracted
parasitics, in both modes, and held every port budget to the limits.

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

A Python reference model (model/dsc_model.py) gives every result bit-exactly,
for any C_in, C_out, stride and P from 6 to 12. Its 68 pytest tests check it
against hand examples, the entry format and memory layouts, that P does not
change a result, and that the committed cases are current. The model writes
the 7 test cases in tests/cases/ (the layer word, weight and parameter SRAM
images, input beats and expected result beats), each file marked as generated
by model/make_cases.py.

The self-checking testbench in tb/ takes its expected behaviour from this
specification, Vetchling-DSC interface and the model only, never from the RTL.
It loads a case through the AHB port, drives the input stream, and checks every
result beat and every AHB response. The run is selected with ``+test=NAME``,
and tb/run_bench.sh runs all of them. Each run prints its progress and ends on
``BENCH PASS`` or ``BENCH FAIL``.

==============================  ==================================================================
Run                             Checks
==============================  ==================================================================
``+test=workload``              workload case (64 to 64, stride 1, 16 rows), both streams free.
                                Prints ``dense_row_cycles`` and ``sparse_row_cycles``, the worst
                                interval between last beats of consecutive rows over rows 2 to 5
                                and 10 to 15, and fails above 2,100 or 1,100.
``+test=stride2``               stride2 case (8 rows, discarded last row and column) twice, the
                                second layer's beats offered from the cycle after the first
                                layer's last beat and none taken before its start. Then nine
                                stride-2 layers queued at once. In four of them (R = 1 and R = 8,
                                with and without back-pressure) the source holds the last input
                                row until the last result beat has been accepted, and meanwhile
                                STATUS must show busy with ROWS_DONE at R, and a LAYER write and
                                a start must get ERROR. In five (R = 1) the last input beat is
                                taken 2 cycles before to 2 cycles after the last result beat.
                                Each next layer's LAYER write and start are the first accesses
                                after busy reads 0, and every result is checked
``+test=small``                 small8 then small16 (drain-bound). Fails if a small8 row interval
                                exceeds 580 cycles, 10% over the estimate.
``+test=sparse``                sparse then zero cases (every residue mod 4, all-zero channels and
                                rows)
``+test=backpressure +seed=5``  random gaps on both streams (small8, zero, stride2, workload), six
                                ``res_tready`` holds of 310 to 450 cycles in mid-row,
                                ``res_tdata`` and ``res_tlast`` stable while held
``+test=ahb +seed=6``           both SRAMs written with 256 random words and read back, every
                                unsupported size and misaligned offset, unmapped addresses, LAYER
                                limits, read-only writes, IDLE and BUSY transfers, another slave's
                                wait states, tlast_error set and cleared, no beat taken while
                                idle, every ERROR case while busy. Then 16 parameter commits whose
                                request is taken on the npu_clk edges around the one that accepts
                                a layer's last result beat, each answer checked against the cycle
                                that Vetchling-DSC interface gives (section Errors)
``+test=npu_reset +seed=7``     1 ns and 37 ns resets with both streams moving, streams low in
                                reset, reset values, mini case bit-exact after each reset, pending
                                commits (ERROR, word unchanged) and reads (ERROR, or OKAY with the
                                true value), STATUS during a reset, 24 resets against queued
                                accesses, 14 accesses swept over the first bus cycles after the
                                reset, ``scan_mode`` bypass
``+test=hclk_reset +seed=8``    128 ``hresetn`` pulses 1 to 8 cycles into an access while a layer
                                runs, the next access in the first cycle after gets its own
                                answer, the layer finishes bit-exact, writes performed once or not
                                at all, 20 cases of ``hresetn`` just after an npu reset
``+test=reset_ack +seed=9``     case S2 of Design review in 96 variants, in which the pending write
                                must get ERROR and not be performed, and the next write must get
                                OKAY and be performed. Then 72 variants of both resets over a
                                pending write, in which the next write's answer must match
                                whether it was performed. Then 320 variants of both resets
                                clearing a weight commit that the npu side, just out of a short
                                npu reset, may still perform and answer after the clear (8 clock
                                phases, npu reset widths of 0.1 to 3.9 ns in 0.2 ns steps, the
                                next access at once or a cycle after ``hresetn``). The commit
                                must be performed once or not at all, and the next write and the
                                LAYER read after it must each get their own answer
``+test=scan_exit +seed=12``    400 shift cycles in scan mode with random data on the scan
                                inputs, then both resets: reset values, weights and parameters
                                read back unchanged, mini case bit-exact. The RTL has no chains,
                                and the netlist runs hold ``scan_en`` at 0, so the stitched
                                netlist's shift and exit are probed by scripts/scan_exit_probe.py
``+test=random``, seeds 10, 11  random case order, gaps, holds, tlast errors, AHB gaps
==============================  ==================================================================

Every run also checks the parameter SRAM's reads of words 0 to 191 (see
`Control`_). The SRAM's model counts them, and at the end of each layer and of
the run the bench compares the count with 12 reads for each depthwise group of
the layers started since the last comparison, plus the host's own reads of those
words that got OKAY. A window that holds an npu reset or an aborted host read
is not judged and starts a new count, and each run prints how many windows
matched. The bench fails if it finds no parameter SRAM model or more than one.
The SRAM models also age read data, as section `SRAM models of the testbench`_
describes.

At the end of every layer the bench polls STATUS and ROWS_DONE, and takes the
layer's end as the later of its last result beat and its last input beat. It
fails if busy falls before that end or is still set 4 npu_clk cycles after
it, if ROWS_DONE falls or exceeds R, and if BUSY_CYCLES after the layer is
more than 8 cycles away from the cycles between the start and that end. It
also checks BUSY_CYCLES exactly against the edge on which busy must fall (see
`Control`_), counted from the first edge at which ``act_tready`` is high for
the layer. Every run fails if ``act_tready`` is high after the last input beat
of the started layers and before the next start.

With Release 1.4's bench, all 12 runs pass on the RTL of both releases, in
about 11 s together with the two-state simulator, and the same runs pass on
the RTL in the four-state simulator. The workload run gives
``dense_row_cycles`` 2,049 and ``sparse_row_cycles`` 1,025, and the small run
a small8 row interval of 544 cycles. On the RTL of ECO 2 the 12 runs pass with
the extended stride2 run, with the same figures, in 23 to 28 s together on a
shared machine (run R22).

The stride2 run's new layers hold the last input row past the last result
beat, which the RTL of Releases 1.0 and 1.1 does not handle (erratum G7).
While G7 stands, tb/pending lists the bench, coverage, mutants, planted faults
and gate-level items of the configurations ``dsc_engine``, ``dsc_engine_eco1``
and ``dsc_engine_1200``.

The sign-off command runs the testbench on the RTL and on the netlists, runs
the mutants, and measures coverage. The project writes no copy or wrapper of
these checks. All 30 mutants over all modules and all 20 in the control logic
are killed in the draws of both configurations, and coverage is 100% of lines
and of branches (run R13). The scan_exit run reaches the hold branches of the
clock-gated registers, whose gates open in function mode only on reset, layer
start or the register's own condition.

Two mutants survived Releases 1.0 and 1.1 and are killed by checks added in
Release 1.2.

* ``dw_unit`` with ``last_group`` never true. The depthwise unit then stays
  active after the layer and makes 12 parameter reads while idle once LAYER is
  written with another row count. The count of parameter reads catches it in 6
  of the 12 runs.
* ``ctrl_regs`` with ``op_error`` loaded one cycle early. Busy is then sampled
  for a refusal one npu_clk cycle before the request is taken, and a commit
  taken in the cycle after busy falls gets ERROR. The commits around the end of
  a layer in the ahb run catch it.

Each sign-off configuration also plants five faults in a copy of the project,
and the bench must catch each one. The first four take back the fix of a
design review finding. The two ECO 2 configurations plant a sixth,
busy_ends_at_last_result, which takes ECO 2 back.

=========================  =========  ==============================================
Fault                      Finding    Caught by
=========================  =========  ==============================================
no_snapshot_interlock      R1         an assertion of ``pw_unit`` in the small run
no_holdoff                 S2         the slave's assertion ``request_held_off``,
                                      and without it the reset_ack run's scoreboard
beat_after_layer_end       S3         the stride2 run (``act_tready`` high after the
                                      last input beat of the started layers)
layer_while_busy           S4         the stride2 run (a LAYER write while the last
                                      input row holds busy gets OKAY)
late_param_read            E2         every run (a parameter read-back returns a
                                      rotated word)
busy_ends_at_last_result   G7         the assertion ``input_ready_only_while_busy``
                                      in the stride2 run, and without it the run's
                                      STATUS check while a last input row is held
=========================  =========  ==============================================

With the hold-off and the assertion both removed, the reset_ack run fails at
its scoreboard in 14 of the 320 variants of both resets clearing a commit
(clock phases 3 and 4 of 8, npu reset widths of 0.1 to 1.3 ns, the next access
at once). In each, the cleared commit is performed, and its OKAY answer arrives
an hclk cycle after the clear. The next write takes that answer, which still
matches its outcome, and the LAYER read after it takes the write's answer and
returns stale data. A late ERROR answer, from a refused request, cannot meet
the next request at these clock periods. The refusal rises on the third
npu_clk edge after ``req`` rises. If that edge comes before the clearing hclk
edge, the slave sees the answer and holds the next request back. If it comes
after, the answer falls two npu_clk cycles later, before the next hclk edge,
and the slave never sees it.

These 14 variants fail at 943 ps only. In run R19 the same hand run, with the hold-off and the
assertion removed, passed all 320 variants at 800, 833, 870, 900 and 1,000 ps, where the phase
searches reach the same eight phases but the late answer does not meet the next request. In
the grade, at 833 ps, only the assertion ``request_held_off`` catches a missing hold-off.

The project's own scripts cover the rest.

* scripts/vt_mix.py, the share of each threshold voltage against the SLVT limit.
* scripts/utilization.py, the floorplan's utilization against 54%.
* scripts/floorplan_check.py, keep-outs, pin sides, macro orientation, chains
  and routing layers.
* scripts/clock_report.py, npu_clk insertion delay and skew with the macros.
* scripts/scan_shift_check.py, which traces the 8 chains of the routed netlist
  and shifts patterns through them.
* scripts/scan_exit_probe.py, which shifts random data through the routed
  netlist, leaves the shift in the documented order or with the resets first,
  and counts each macro's accesses. It fails on any access during the shift and
  reports the writes while leaving it. In run R29 no macro was accessed during
  the shift in any of the shipping netlists, and leaving the shift wrote a
  weight or parameter word in 5 to 10 of 12 seeds in either order.
* scripts/xcheck_reset.py, the four-state reset check of the RTL and the
  netlists, in which every control output must be known after reset.

The first three were each seen to fail on a bad input made from the layout by
scripts/layout_checks_selftest.py. The scan and reset checks have self-test
targets that break a copy of the netlist or leave out the reset, and the scan
exit probe's self-test holds a macro's chip enable high in a copy. The clock
script has not yet been seen to fail on a bad input.

The block has one level, so flat timing is its own timing.

Bench at other clock periods
----------------------------

The bench takes the npu_clk period from ``+period_ns``, and hclk stays at 2.5 ns. The sign-off
command passes the design list's period to every run itself, ``+period_ns=0.833`` for the
grade. A hand run of tb/run_bench.sh at another period needs
``EXTRA_PLUSARGS=+period_ns=0.833`` (or any other period): the script puts these arguments
ahead of its own ``+period_ns=0.943``, and the bench takes the first. No other setting
changes. The watchdog stays at 300 us of simulated time, a hang detector, at every period.

The reset sweeps of the hclk_reset and reset_ack runs, and the commits around the end of a
layer in the ahb run, start an access on an hclk edge at a given npu_clk phase. The bench reaches each such phase in a bounded number of
hclk cycles, whatever the ratio of the two periods. A search names a window of npu_clk phases
in which the next hclk rising edge must fall, counted as the time from that edge (plus a set
lead of one to three hclk periods) to the next npu_clk rising edge: 30 ps wide from the
target phase in the reset sweeps of the hclk_reset and reset_ack runs, and at least 40 ps
clear of the npu_clk rising edges for the commits around the end of a layer in the ahb run. If the next rising edge falls outside it, the bench stretches the following
low phase of hclk once, by the time that takes the edge after it to the middle of the window,
modulo the npu_clk period. Each search therefore ends on the first or second hclk rising edge,
and the stretch is less than one npu_clk period. Only that one low phase is longer, so every
bus cycle's own timing is unchanged. The bench checks the phase that each search reaches and
fails with ``bench: phase search reached`` where it falls outside the window. At the end of
the run it prints how many searches reached their windows and how many of them needed a
stretched low phase.

Run R19 ran every run by hand on the RTL of both releases at npu_clk periods of 800, 833,
870, 900, 943 and 1,000 ps. The reset_ack run passes at each, in 170.4 to 175.0 us of
simulated time (199 us at 943 ps and 1,018 us at 833 ps with the earlier searches, which waited
for the phase to drift into the window). Its 584 searches each reached their windows. At 833
ps, 568 of them needed a stretched low phase, of at most 728 ps. The workload run gives 2,049
and 1,025 cycles at every period. At 800 ps the random run with seed 10 fails on both RTLs, on
a stride-2 layer whose last beats are taken after busy falls (Vetchling-DSC design review,
row G7). Every other run passes at every period. On the RTL of ECO 2 all 12 runs pass at 800,
833, 870, 900, 943 and 1,000 ps, random seed 10 at 800 ps included (run R22).

Targets
=======

Every target of the requirements is listed here with its limit and the check
that measures it. The measured figures, with the run and commit that gave
each, are in the README's table of targets and results for the current
release and in Vetchling-DSC release notes for earlier ones. The run records
are in runs/.

==================  ========================================  ========================================
Target              Limit                                     Measured by
==================  ========================================  ========================================
Bit-exact results   every result beat                         the bench on the RTL, and on the
                                                              synthesized and final netlists
                                                              (sign-off bench and gatesim)
Row times           at most 2,100 cycles dense and 1,100      the workload run's figures
                    half zero
Clock periods       943 ps (npu_clk) and 2.5 ns (hclk) in     sign-off slack, both modes, SS, TT and
                    function mode, SS 0.63 V 100 C, 5% OCV    FF with extracted parasitics
Hold                8 ps uncertainty, at SS and FF            sign-off slack
Scan shift          100 MHz, 8 chains                         sign-off slack in shift mode, own scan
                                                              shift check
Port budgets        400 ps activation, 450 ps result, 1.1 ns  sign-off sdc, clocks and slack
                    AHB, both ways
npu_clk tree        insertion at most 350 ps (target 300),    own clock report at the slow corner
                    skew at most 80 ps (target 60), macros
                    included
Vt mix              SLVT at most 32% of cells at every        own Vt-mix script at every stage and on
                    stage, final RVT at least 35%             the final netlist
Start utilization   54%                                       own utilization script on the scan
                                                              netlist
Static IR drop      at most 3% per rail                       sign-off ir
Outline             rectangle, 1.3:1, fixed at RTL freeze     floorplan check
Pins and layers     activation west, result east, AHB and     floorplan check, sign-off routing
                    clocks north, signals M1 to M7, power M8
                    and M9
Cell count          about 50,000, at most 100,000             sign-off size
Scan and gating     every flop on a chain except the two      own scan shift check, floorplan check
                    flops of ``reset_sync``
State after reset   no control output unknown                 own four-state reset check
Reset behaviour     as in Vetchling-DSC interface             ``npu_reset``, ``hclk_reset`` and
                                                              ``reset_ack`` runs
Other checks        equivalence, crossings, slew,             sign-off
                    capacitance, fanout, DRC and LVS with no
                    error beyond a stock block's
==================  ========================================  ========================================

RTL freeze
==========

The RTL and the outline are frozen from the commit whose message begins
"Freeze the RTL and the outline". The die is 191.808 x 148.500 um
(28,483 um2), and the core 187.488 x 144.180 um (27,032 um2, 1.300:1), which
gave 53.7% utilization on the scan netlist against the 54% start. A later
change to the RTL needs a reason from a report, a review or a failing test,
written in its commit and its run record, and gets the same review as the plan.

One change followed the freeze. The handshake assertion ``request_ends_with_ack``
in ``ahb_slave`` now also allows ``req`` to fall at an edge after both resets
cleared it. The reset_ack run's sweep of both resets over a pending write
failed on the assertion alone, with every answer correct at the ports. The
assertion is not synthesized, so the netlist is unchanged (run R08). ECO 1
and ECO 2 change a copy of the RTL through their patches, and rtl/ itself
stays as frozen.
