=======================
Vetchling-DSC interface
=======================

The engine is seen from outside through two AXI4-Stream ports on npu_clk, one
for activations in and one for results out, and a 32-bit AHB-Lite slave on
hclk, through which you load the weights and parameters, configure and start
a layer and read the status. This document gives every port, register and
memory layout, and the outcome wherever two requests can meet on one address
or resource. The function is defined in the Vetchling-DSC specification.

Every output is driven from a flop, and no input reaches an output through
logic alone.

Ports
=====

==============  ====  =====  =======  ============  ====================================
Port            Dir   Width  Clock    Budget        Description
==============  ====  =====  =======  ============  ====================================
``npu_clk``     in    1                             engine clock, 943 ps
``npu_rst_n``   in    1      none     asynchronous  npu domain reset, active low
``hclk``        in    1                             AHB clock, 2.5 ns, asynchronous to
                                                    npu_clk
``hresetn``     in    1      hclk     1.1 ns        hclk domain reset, active low,
                                                    synchronous
``act_tdata``   in    64     npu_clk  400 ps        input beat, byte i is channel 8b+i
                                                    of one pixel, unsigned
``act_tvalid``  in    1      npu_clk  400 ps        input beat valid
``act_tready``  out   1      npu_clk  400 ps        input beat accepted, from a flop
``act_tlast``   in    1      npu_clk  400 ps        last beat of an input row
``res_tdata``   out   64     npu_clk  450 ps        result beat, byte i is output
                                                    channel 8b+i of one pixel
``res_tvalid``  out   1      npu_clk  450 ps        result beat valid, from a flop
``res_tready``  in    1      npu_clk  450 ps        result beat accepted
``res_tlast``   out   1      npu_clk  450 ps        last beat of a result row, from a
                                                    flop
``hsel``        in    1      hclk     1.1 ns        slave select
``htrans``      in    2      hclk     1.1 ns        transfer type
``hwrite``      in    1      hclk     1.1 ns        write transfer
``hsize``       in    3      hclk     1.1 ns        transfer size, only 3'b010 supported
``hready``      in    1      hclk     1.1 ns        previous transfer done on the bus
``haddr``       in    16     hclk     1.1 ns        byte address
``hwdata``      in    32     hclk     1.1 ns        write data
``hreadyout``   out   1      hclk     1.1 ns        transfer done, from a flop
``hresp``       out   1      hclk     1.1 ns        error response, from a flop
``hrdata``      out   32     hclk     1.1 ns        read data, from flops
``scan_en``     in    1      both     40%           scan shift enable
``scan_mode``   in    1      none     static        test mode, 0 in function mode
``scan_in``     in    8      both     40%           scan data into chain i
``scan_out``    out   8      npu_clk  40%           scan data out of chain i
==============  ====  =====  =======  ============  ====================================

The budget is the external delay at the port, for inputs and outputs alike. In
shift mode every port has 40% of its clock period. ``scan_in[7]`` feeds the
hclk flops at the head of chain 7, and ``scan_in[6:0]`` feed npu_clk flops. The
chains exist in the netlist after stitching. In the RTL, ``scan_in`` is not
read and ``scan_out`` is 0. A shift leaves every flop on a chain with arbitrary
contents, and the SRAMs keep their words during the shift, because their chip
enables are held low while ``scan_en`` is high. To leave a shift, set
``scan_en`` and ``scan_mode`` to 0 and then apply both resets with both clocks
running: ``npu_rst_n`` for at least the pulse given under `Resets`_, and
``hresetn`` from before ``npu_rst_n`` falls until after it rises. ``npu_rst_n``
has no effect while ``scan_mode`` is 1. Until the resets have acted, the flops
run on from what the chains left, and the outputs are undefined. From the first
npu_clk edge with ``scan_en`` at 0, the macros' chip and write enables come
from such flops, and any SRAM word can be overwritten before the reset clears
them. No order of the scan inputs and resets prevents this, so the weights and
parameters must be loaded again after a shift. ``hburst``, ``hprot`` and
``hmastlock`` are not ports.

Activation stream
=================

A beat is transferred at a rising edge of npu_clk with ``act_tvalid`` and
``act_tready`` both high. ``act_tready`` is high only while a layer runs
(STATUS.busy set) and the layer has not yet taken all of its input beats. It is
low while the engine is idle, while the npu domain is in reset, and after the
last input beat of a layer until the next start. It can also fall for any
number of cycles during a layer, for example while the depthwise unit holds
the row SRAMs.

A layer with C_in channels, stride s and R output rows takes s x R + 2 rows of
18 x C_in / 8 beats each. Within a row, beat k carries pixel x = k mod 18 of
channel block b = k div 18. The beats are thus in channel blocks of 8 ascending
and, within a block, in pixels 0 to 17 ascending. Byte i of the beat is channel
8b + i. At stride 2, column 17 of every row and the whole last row of the layer
are accepted and never read, and you must still send them. The last row can
arrive after the layer's last result beat, and the layer stays busy until it
has been taken (see `STATUS`_).

===========================  ============================  ============================
Layer                        Beats a row                   Beats a layer
===========================  ============================  ============================
C_in = 64, stride 1, R = 16  144                           18 x 144 = 2,592
C_in = 24, stride 2, R = 8   54                            18 x 54 = 972
C_in = 8, stride 1, R = 1    18                            3 x 18 = 54
===========================  ============================  ============================

``act_tlast`` must be high on the last beat of each row (beat 18 x C_in / 8 - 1)
and low on every other beat. The engine counts beats by the configured size
and only checks ``act_tlast``. A high ``act_tlast`` on a beat that is not the
last of a row, or a low one on the last beat of a row, sets STATUS.tlast_error,
and the engine keeps counting by the configured size.

Result stream
=============

A beat is transferred at a rising edge of npu_clk with ``res_tvalid`` and
``res_tready`` both high. Once ``res_tvalid`` is high, it stays high and
``res_tdata`` and ``res_tlast`` stay unchanged until the beat is transferred.
The only exception is an npu reset, which takes ``res_tvalid`` low. You may
hold ``res_tready`` low for any number of cycles. The engine then stops without
losing data.

The R result rows of a layer leave in order. A row has W = 16 pixels at stride
1 and W = 8 at stride 2, and C_out / 8 x W beats. Within a row, beat k carries
pixel x = k mod W of output channel block b = k div W, and byte i is output
channel 8b + i. ``res_tlast`` is high on the last beat of each row and low on
every other beat. A 64-to-64 layer at stride 1 sends 128 beats a row.

Register map
============

The map uses ``haddr[15:0]`` as a byte address. Every register is 32 bits wide
and only aligned 32-bit transfers are supported.

========================================  ===========  =======  ==========================
Address                                   Name         Access   Contents
========================================  ===========  =======  ==========================
0x0000 + 16w + 4l (w 0 to 255, l 0 to 3)  WEIGHT       R/W      lane l (bits 32l+31:32l)
                                                                of weight SRAM word w
0x1000 + 8w + 4l (w 0 to 255, l 0 to 1)   PARAM        R/W      lane l (bits 32l+31:32l)
                                                                of parameter SRAM word w
0x2000                                    CTRL         W        layer start
0x2004                                    LAYER        R/W      layer configuration
0x2008                                    STATUS       R/W1C    busy, npu ready, stream
                                                                error
0x200C                                    ROWS_DONE    R        result rows completed
                                                                since the last start
0x2010                                    BUSY_CYCLES  R        npu_clk cycles with busy
                                                                set since the last start
========================================  ===========  =======  ==========================

Every other address (0x1800 to 0x1FFF, and 0x2014 to 0xFFFF) is unmapped.

WEIGHT and PARAM
----------------

A write to WEIGHT lanes 0, 1 or 2 goes to a staging register for that lane. A
write to lane 3 of word w writes SRAM word w with {lane 3 data, staged lane 2,
staged lane 1, staged lane 0}. There is one staging register a lane, shared by
all words, so you must write lanes 0, 1 and 2 of a word before its lane 3, with
no other WEIGHT write in between. PARAM works the same way with one staging
register of its own. A write to lane 0 stages, and a write to lane 1 of word w
writes {lane 1 data, staged lane 0} to word w.

A read of WEIGHT or PARAM reads SRAM word w and returns lane l. The staging
registers cannot be read. They have no reset, keep their contents through an
npu reset, and are unknown after power-up. The SRAM contents have no reset
value.

CTRL
----

====  =============  ==========  ==========  =========================================
Bits  Field          Access      Reset       Meaning
====  =============  ==========  ==========  =========================================
0     start          W           0           1 starts a layer with the current LAYER
                                             value, 0 has no effect
31:1                 W           0           ignored
====  =============  ==========  ==========  =========================================

CTRL reads 0.

LAYER
-----

=================  ===========  ========  ========  ==================================
Bits               Field        Access    Reset     Meaning
=================  ===========  ========  ========  ==================================
2:0                cin_blocks   R/W       0         C_in = 8 x (cin_blocks + 1)
6:4                cout_blocks  R/W       0         C_out = 8 x (cout_blocks + 1)
8                  stride2      R/W       0         1 for stride 2, 0 for stride 1
20:16              rows         R/W       1         output rows R, 1 to 16 at stride
                                                    1, 1 to 8 at stride 2
3, 7, 15:9, 31:21               R         0         writes ignored, read 0
=================  ===========  ========  ========  ==================================

The reset value is 0x0001_0000. A write with rows = 0, rows above 16, or
stride2 = 1 with rows above 8 gets ERROR and leaves LAYER unchanged.

STATUS
------

====  =============  ==========  ==========  =========================================
Bits  Field          Access      Reset       Meaning
====  =============  ==========  ==========  =========================================
0     busy           R           0           a layer runs, from the start until its
                                             last result beat is accepted and its
                                             last input beat is taken, whichever
                                             is later
1     npu_ready      R           1           1 when the read is performed by the npu
                                             side, 0 when the read is answered during
                                             an npu reset
2     tlast_error    R/W1C       0           an ``act_tlast`` mismatch was seen
                                             (sticky, write 1 to clear)
31:3                 R           0           read 0
====  =============  ==========  ==========  =========================================

Busy rises at the end of the npu_clk cycle in which a start is performed. It
falls at the end of the cycle in which the result beat with ``res_tlast`` of
the last row is accepted, if the layer's last input beat was taken on an
earlier edge. Otherwise it falls on the edge after the one that takes the last
input beat. At stride 1 the last result beat always comes later. At stride 2
the last input row feeds no output, so busy can stay set after the last result
beat for as long as that row takes to arrive. A source that withholds the row
keeps the engine busy until the row arrives or an npu reset ends the layer.
tlast_error is set on the npu_clk edge after the one that accepts a
mismatching beat. A start does not clear tlast_error. Writing 0 to a bit, and
writing bits 0, 1 and 31:3, has no effect. STATUS reads 0x0000_0002 when the engine is idle with
no error, and 0x0000_0000 when the read is answered during an npu reset (see
`Accesses and resets`_).

ROWS_DONE and BUSY_CYCLES
-------------------------

===========  =====  ======  =====  ==============================================
Register     Bits   Access  Reset  Meaning
===========  =====  ======  =====  ==============================================
ROWS_DONE    4:0    R       0      result rows whose beat with ``res_tlast`` has
                                   been accepted since the last start
ROWS_DONE    31:5   R       0      read 0
BUSY_CYCLES  31:0   R       0      npu_clk cycles with busy set since the last
                                   start, wrapping at 2^32
===========  =====  ======  =====  ==============================================

Both counters are cleared at the end of the cycle in which a start is
performed, so after a layer BUSY_CYCLES equals the number of npu_clk cycles in
which busy was set, up to the later of the two ends given under `STATUS`_, and
ROWS_DONE equals R. At stride 2 ROWS_DONE can read R while busy is still set,
for as long as the last input row takes to arrive. ROWS_DONE equal to R
therefore does not mean that the engine is idle. Only busy reading 0 does. An
npu reset clears both. A read returns the value in the npu_clk cycle in which
the access is performed (see `Errors`_).

AHB-Lite transfers
==================

A transfer starts with ``hsel``, ``hready`` and ``htrans`` NONSEQ or SEQ, which
are treated alike. IDLE and BUSY transfers get a zero-wait OKAY response. Only
transfers with ``hsize`` = 3'b010 and ``haddr[1:0]`` = 0 are supported.

Every response ends with ``hreadyout`` high. Once ``hresetn`` has been
applied, ``hreadyout`` is high and ``hresp`` low while no transfer to this
slave is in its data phase. An OKAY response has ``hresp`` low, and
``hrdata`` is valid in that cycle of a read only. An ERROR response takes two
cycles, the first with ``hreadyout`` low and ``hresp`` high, the
second with both high. An OKAY response means that the access was performed,
and an ERROR response means that it was not and that it changed nothing. This
holds across both resets.

Handshake and wait states
-------------------------

Every access that the AHB slave does not answer itself crosses to npu_clk
through a four-phase handshake (``req`` from hclk to npu_clk, ``ack`` back),
and ``hreadyout`` stays low until the answer is back. The slave raises ``req``
on the hclk edge that ends the first cycle of the access's data phase. It
waits longer only while the previous handshake is still ending, that is, for
four hclk cycles after the previous ``req`` fell and until the synchronized
``ack`` is low. The number of wait states
depends on the phase of the two clocks, so a master must not rely on it. A wait
state is a cycle with ``hreadyout`` low before the OKAY cycle or before the
first cycle of an ERROR response. These figures were measured in simulation at
hclk 2.5 ns and npu_clk 943 ps.

=================================================  ===========================
Access                                             Wait states (hclk cycles)
=================================================  ===========================
register read                                      5 to 6
register, LAYER or staging write                   6
weight SRAM commit (WEIGHT lane 3)                 6
weight SRAM read                                   6 to 7
parameter SRAM read                                7
refused by the AHB slave (see `Errors`_)           0, then the two-cycle ERROR
STATUS read while the slave sees an npu reset      0
=================================================  ===========================

Back to back, a register read takes about 7 hclk cycles and a weight commit
about 8. The parameter SRAM commit (PARAM lane 1) was not measured on its own.

Errors
------

Each of these transfers gets ERROR and changes nothing. The AHB slave refuses
its cases itself, with the ERROR response starting in the first cycle of the
data phase. An access that the slave took before it saw the npu reset, and has
not yet passed to the npu side, gets the same answer after its wait states.
The npu side refuses its cases through the handshake.

==========  ==========================================================================
Decided by  Transfer
==========  ==========================================================================
AHB slave   ``hsize`` other than 3'b010, or ``haddr[1:0]`` not 0
AHB slave   any access to an unmapped address
AHB slave   write to ROWS_DONE or BUSY_CYCLES
AHB slave   any access except a STATUS read while the slave sees the npu side in reset
npu side    write to LAYER with rows 0, above 16, or above 8 at stride 2
npu side    write or read of WEIGHT or PARAM, any lane, while busy
npu side    write to LAYER while busy
npu side    write to CTRL with bit 0 = 1 while busy
npu side    any access, except a STATUS read, whose request reaches the npu side
            during its reset or is still unanswered when its reset ends
==========  ==========================================================================

The npu side takes a request in the npu_clk cycle after the second npu_clk edge
that follows the rise of ``req``, and it decides a refusal for busy in that
cycle. It performs a register access in the next cycle. A read returns the
values of that cycle, and a start or a write to LAYER or STATUS takes effect on
the edge that ends it, the fourth npu_clk edge after the rise of ``req``. Busy
falls on the npu_clk edge given under `STATUS`_, which is the edge that accepts
the layer's last result beat or, at stride 2, can be the edge after the one
that takes its last input beat. An access whose ``req`` rises at time t
therefore gets ERROR for busy exactly when busy falls on or after the third
npu_clk edge after t. At stride 2 this includes accesses made after ROWS_DONE
reads R, while the last input row is still arriving. Where an npu_clk edge
falls within a flop's setup and hold window of the rise of ``req``, the npu
side may take the request one cycle later. A write to CTRL with bit 0 = 0 while
busy gets OKAY and has no effect.

Memory layouts
==============

Parameter SRAM
--------------

The parameter SRAM holds 256 words of 64 bits. Taps are signed 8-bit, tap k of
a channel being kernel position k = 3 x ky + kx.

===================  =======================  =========================================
Word                 Bits                     Contents
===================  =======================  =========================================
2c (c 0 to 63)       8k+7:8k (k 0 to 7)       tap k of depthwise channel c
2c + 1               7:0                      tap 8 of channel c, bits 63:8 ignored
128 + c              15:0, 47:16, 53:48       depthwise scale (signed), bias (signed),
                                              shift of channel c, bits 63:54 ignored
192 + o (o 0 to 63)  15:0, 47:16, 53:48       pointwise scale (signed), bias (signed),
                                              shift of output o, bits 63:54 ignored
===================  =======================  =========================================

Through PARAM, a requantization word is scale in lane 0 bits 15:0, bias in
{lane 1 bits 15:0, lane 0 bits 31:16} and shift in lane 1 bits 21:16. A layer
uses words 2c, 2c + 1 and 128 + c for c below C_in, and 192 + o for o below
C_out.

Weight SRAM
-----------

The weight SRAM holds 256 words of 128 bits. Byte j (bits 8j+7:8j) of word
4c + q is the signed weight W[16q + j][c] from input channel c to output o =
16q + j. Through WEIGHT this places W[o][c] in byte (o mod 4) of the lane at
address 64c + 4 x (o div 4). A layer uses words 4c + q for c below C_in and q
below C_out / 16, rounded up.

Compacted entries and the bank ring
-----------------------------------

The banks cannot be reached from the ports. Their format is given for the
model and for checks inside the testbench.

=====  =================================================================================
Bits   Entry field
=====  =================================================================================
7:0    value (0 to 255)
11:8   column (0 to 15, 0 to 7 at stride 2)
12     end of channel
15:13  0
=====  =================================================================================

A bank word of 32 bits holds two entries, the even one in bits 15:0. For every
channel in ascending order, the compactor writes the nonzero pixels in
ascending column, the last of them with end of channel set, then null entries
(all 16 bits zero) up to the next multiple of 4. A channel starts at an entry
index that is a multiple of 4 and takes 4, 8, 12 or 16 entries. An all-zero
channel is one entry with end of channel set, column 0 and value 0 (0x1000),
and three null entries. The ring has 1,024 words, and ring word w is in bank
(w mod 4) at bank address (w div 4) mod 256. The ring pointers start at 0 at
each layer start.

Resets
======

=================  =============================================  ==================================
Affected           npu reset alone (``npu_rst_n``)                hclk reset alone (``hresetn``)
=================  =============================================  ==================================
Activation stream  ``act_tready`` falls at the third or fourth    no effect
                   npu_clk edge after ``npu_rst_n`` falls,
                   depending on how close to an edge it falls,
                   and stays low until a new start. Beats
                   accepted before are dropped.
Result stream      ``res_tvalid`` and ``res_tlast`` fall at the   no effect, a layer in progress
                   same edge and stay low. The current row is     completes
                   cut short without ``res_tlast``.
AHB-Lite           see `Accesses and resets`_                     ``hreadyout`` high and ``hresp``
                                                                  low from the first hclk edge with
                                                                  ``hresetn`` low
Registers          LAYER, STATUS, ROWS_DONE and BUSY_CYCLES to    no effect
                   their reset values, busy cleared
SRAMs and staging  contents kept                                  no effect
=================  =============================================  ==================================

The internal npu reset is a flop that rises at the second npu_clk edge after
``npu_rst_n`` falls and falls at the fourth edge after it rises. The AHB slave
sees it through a two-flop synchronizer, 2 to 3 hclk cycles later. Hold
``npu_rst_n`` low for at least three npu_clk periods and two hclk periods
(7.83 ns at the nominal periods). npu_clk must run while ``npu_rst_n`` is low,
because an access in flight ends only with the npu side's answer.

Where requests meet
===================

Accesses and resets
-------------------

Where the previous transfer's wait states extend an address phase, this table
counts it from its last cycle, the one that ends with ``hready`` high.

+------------------------------------+----------------------------------------------------------------------+
| Requests                           | Outcome                                                              |
+====================================+======================================================================+
| AHB access whose address phase     | a STATUS read gets OKAY with 0, with no wait state once the slave    |
| starts while ``npu_rst_n`` is low, | sees the reset. Every other access gets ERROR and is not performed,  |
| or while the slave still sees the  | for any ``npu_rst_n`` pulse of the length that `Resets`_ requires.   |
| npu side in reset                  |                                                                      |
+------------------------------------+----------------------------------------------------------------------+
| AHB access in flight when          | OKAY if the access was performed before the reset took effect, ERROR |
| ``npu_rst_n`` asserts              | if it was not. An access that has crossed to the npu side ends only  |
|                                    | on that side's answer, which needs npu_clk. An SRAM word or staging  |
|                                    | register holds the new value after OKAY and the old one after ERROR. |
|                                    | LAYER, STATUS and busy hold their reset values in either case.       |
+------------------------------------+----------------------------------------------------------------------+
| First AHB access after             | performed if its address phase starts 4 npu_clk cycles and 3 hclk    |
| ``npu_rst_n`` rises                | cycles after the rise or later (11.3 ns at the nominal periods). An  |
|                                    | earlier access gets ERROR and is not performed while the slave still |
|                                    | sees the reset. STATUS then reads npu_ready = 1.                     |
+------------------------------------+----------------------------------------------------------------------+
| AHB access in flight when          | ``hreadyout`` rises at the first edge with ``hresetn`` low. The      |
| ``hresetn`` asserts                | access is performed once or not at all, and its answer is discarded. |
+------------------------------------+----------------------------------------------------------------------+
| First AHB access after ``hresetn`` | taken in the first cycle. An access to the npu side waits with       |
| rises                              | ``hreadyout`` low until a handshake left in flight has ended, and    |
|                                    | then gets its own answer.                                            |
+------------------------------------+----------------------------------------------------------------------+
| ``hresetn`` low while the slave    | the request in flight is dropped, and the next request waits at      |
| sees the npu side in reset         | least 4 hclk cycles and until the old ``ack`` is low. No access is   |
|                                    | performed twice, and the registers hold their reset values.          |
+------------------------------------+----------------------------------------------------------------------+

Registers, memories and streams
-------------------------------

+------------------------------------+----------------------------------------------------------------------+
| Requests                           | Outcome                                                              |
+====================================+======================================================================+
| AHB read of CTRL, LAYER, STATUS,   | OKAY with the value in the npu_clk cycle in which the access is      |
| ROWS_DONE or BUSY_CYCLES while     | performed (see `Errors`_)                                            |
| busy                               |                                                                      |
+------------------------------------+----------------------------------------------------------------------+
| AHB write to STATUS while busy     | OKAY, tlast_error cleared if bit 2 is 1                              |
+------------------------------------+----------------------------------------------------------------------+
| AHB access near the end of a layer | decided by busy in the cycle in which the npu side takes the request |
|                                    | (see `Errors`_). A start may thus get ERROR or start the next layer, |
|                                    | and the response tells which.                                        |
+------------------------------------+----------------------------------------------------------------------+
| Two WEIGHT or PARAM write          | the commit takes whatever each staging register last received, and   |
| sequences interleaved              | the order is the master's responsibility                             |
+------------------------------------+----------------------------------------------------------------------+
| Tlast mismatch and a clearing      | tlast_error stays set                                                |
| STATUS write that takes effect on  |                                                                      |
| the edge that accepts the          |                                                                      |
| mismatching beat or on the next    |                                                                      |
| edge                               |                                                                      |
+------------------------------------+----------------------------------------------------------------------+
| Depthwise and pointwise reads of   | the depthwise unit is granted. The pointwise unit keeps its request  |
| the parameter SRAM in one cycle    | and address and is granted in the first cycle without a depthwise    |
|                                    | request. Read data is valid in the cycle after the grant.            |
+------------------------------------+----------------------------------------------------------------------+
| AHB and a convolution unit on the  | never meet, because the AHB side is refused while busy and the units |
| parameter or weight SRAM           | read only while busy. The depthwise unit reads words 0 to 191 of the |
|                                    | parameter SRAM exactly 12 times a group, 3 x R x C_in times a layer, |
|                                    | and never while idle                                                 |
+------------------------------------+----------------------------------------------------------------------+
| Pointwise read and compactor write | the read is performed and the write waits in the 4-word queue.       |
| on one bank in one cycle           | Writes leave the queue in ring order. They never target a word of a  |
|                                    | row that is still being read.                                        |
+------------------------------------+----------------------------------------------------------------------+
| Input write and depthwise read on  | the read is performed and the beat waits in the skid buffer, where   |
| one row SRAM in one cycle          | it may drop ``act_tready``. A write only targets a block that the    |
|                                    | depthwise unit has finished.                                         |
+------------------------------------+----------------------------------------------------------------------+
| Input beats offered while idle or  | not accepted (``act_tready`` low) until the next start               |
| after the layer's last input beat  |                                                                      |
+------------------------------------+----------------------------------------------------------------------+
