=============
Design review
=============

The plan of Vetchling-DSC was reviewed before any design work. Each fault had
to be shown with a concrete case, worked by hand through the plan, on area and
pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Findings R1
to R10 come from the first review, and cases S1 to S4 from a second review of
the plan. Every fix below is part of the specification.

The last column names the testbench run (``+test=NAME``) or the flow step that
covers each row. The run names follow the testbench and may be corrected there.
No run has been made yet, and the results will be recorded in runs/.

===  ==============================  ========  ================================  =====================
ID   Failing case                    Severity  Fix, or reason for none           Covered by
===  ==============================  ========  ================================  =====================
R1   The pass snapshot is            serious   The snapshot copy waits until     ``small``, ``zero``,
     overwritten before it is                  every value has entered a pipe,   ``backpressure``
     drained. At C_in = 8, dense, P            and the array holds meanwhile.
     = 8, a pass lasts 34 cycles,              Result back-pressure reaches the
     but two pipes need 64 cycles              pass turnover through the same
     for 128 values. The same                  interlock. The drain-bound row
     happens with an all-zero row              time (about 530 cycles at C_in =
     at C_in = 64 and P = 12 (66               8) is stated.
     against 96), and with
     ``res_tready`` low for 300
     cycles.
R2   A stale ``ack`` after           serious   ``hresetn`` leaves a handshake    ``hresetn``
     ``hresetn`` answers a new                 in flight to finish unless the
     access. Read A raises ``req``             npu side is in reset too. Its
     at 0 ns, and ``ack`` rises at             result is discarded, and a new
     2.54 ns, just after the hclk              access waits until it has ended.
     edge at which ``hresetn`` is
     sampled low. Read B raises
     ``req`` at 5.0 ns, takes A's
     ``ack`` and completes OKAY
     with A's data.
R3   A short ``npu_rst_n`` pulse     serious   A request that is already high    ``npu_reset`` (short
     hangs the bus. An internal                when the npu reset ends is        and long pulses
     reset of 2 to 3 ns falls                  answered with ERROR and not       during a pending
     between hclk edges, the hclk              performed.                        write, word checked
     side never sees it and keeps                                                unchanged)
     ``req`` high, and the npu
     side, which has not seen
     ``req`` low since its reset,
     never answers.
R4   The bank selects cannot be      moderate  Every channel is padded to a      ``sparse``, placed
     registered a cycle ahead. With            multiple of 4 entries, so the     timing of the arbiter
     a 6-entry channel in words 40             read pointer always advances two  paths
     to 42, the next pair depends              words from an even word. No path
     on bit 12 of bank 2's read                runs from one SRAM to another in
     data, a path of about 800 ps              one cycle.
     at LVT and 950 ps at RVT from
     one SRAM to the others.
R5   The cell area is low by 15 to   moderate  The outline is sized from the     utilization script on
     30%. The flops alone take                 trial netlist after the scan      the floorplan,
     3,600 um2 of the 7,000 um2                swap (estimate 184 x 142 um).     floorplan check in CI
     estimated, and a 174 x 134 um             The skid buffer moves east of
     core starts at 58 to 63%, and             the row SRAMs, the activation
     the row SRAM column fills the             nets cross the macros on M6, and
     core height.                              the pins are re-centred.
R6   40% RVT may be the ceiling      moderate  The Vt share is derived per unit  Vt-mix script at
     rather than a margin. The                 at trial synthesis, other logic   synthesis and
     accumulate loop (about 830 ps             is mapped to RVT from synthesis   placement
     placed at LVT) with its read              on, and the clock cells stay out
     trees and adders is 25,000 to             of the swap. Carry-save
     30,000 cells that can never be            accumulators follow if the
     RVT.                                      ceiling is under 45%.
R7   P above 8 halves the pointwise  moderate  The penalty is stated. P stays 8  ``workload`` at the
     rate on very sparse rows. At P            unless the trial synthesis calls  chosen P
     = 12, pass rows 1 and 2 span              for more, and both row-time
     two weight words, so a 4-entry            limits hold at 10 and 12.
     channel needs two weight
     reads.
R8   At stride 2, output pixel x     minor     A kernel row takes 2 cycles at    ``stride2``
     needs input pixels 2x+1 and               stride 2, and a group still
     2x+2 of one row from a                    takes 48.
     single-port SRAM in one cycle.
R9   One requantization pipe cannot  minor     Each unit has two ``requant``     ``workload``
     serve both units, since 1,024             instances.                        row-cycle figures
     depthwise and 1,024 pointwise
     results a row need 2,048
     cycles against 1,100.
R10  Clock insertion and skew are    moderate  No limit is changed. The          clock script at every
     not sign-off limits, and a 450            sign-off command counts           layout, cell count in
     ps tree would pass. The cell              registers only, not the macros'   runs/
     ceiling of 100,000 is twice               clock pins, so the project's
     the estimate.                             clock script measures insertion
                                               and skew with the nine macros,
                                               and a miss stands in
                                               signoff/pending. The cell
                                               ceiling stays at twice the
                                               estimate, because synthesis
                                               settings alone move the count by
                                               half, and the size is steered by
                                               P.
S1   Asserting ``npu_rst_n`` just    serious   Two plain npu_clk flops follow    ``npu_reset`` with
     before an npu_clk edge dropped            the synchronizer. The second      ``npu_rst_n`` falling
     ``act_tready`` and                        drives the synchronous reset,     between edges,
     ``res_tvalid`` through the                and the stream handshake flops    checking that both
     asynchronous synchronizer                 are reset from it. Assertion is   signals change only
     output inside the neighbours'             thus timed from a clock edge      at an edge
     setup window. One flop of the             too.
     tile buffer could advance its
     pointer while another kept its
     count, and the engine's
     synchronous-reset flops could
     take the reset in different
     cycles.
S2   After a short npu reset, the    serious   Whenever ``req`` is lowered       ``npu_reset`` with
     next access took the ERROR                without an ``ack``, the next      resets ending near an
     ``ack`` of the dropped                    request waits at least 4 hclk     hclk edge, then a
     request. A write raises                   cycles and then until the         write in the first
     ``req`` at 0 ns, the npu side             synchronized ``ack`` is low.      cycle after, checking
     is in reset from 1.0 ns to                                                  response and word
     7.30 ns, and the hclk side
     answers ERROR and drops
     ``req`` at 7.5 ns. The npu
     side still sees ``req`` and
     raises an ERROR ``ack`` from
     8.24 ns to 10.13 ns. The next
     write raises ``req`` at 12.5
     ns and takes that ``ack`` at
     15 ns, so the master gets
     ERROR while the write is
     performed.
S3   The input row count of a layer  serious   A layer takes stride x R + 2      ``stride2`` followed
     was not defined. Stride 2 with            input rows, the last is           by a second layer
     8 output rows needs 17 input              discarded at stride 2, and no
     rows, but a tile buffer sends             beat is accepted while idle or
     18. The extra row became row 0            after the layer's last input
     of the next layer, and every              beat.
     result of that layer was
     silently wrong.
S4   A write to LAYER or a start     moderate  Both get ERROR and change         ``ahb`` (writes
     while a layer runs had no                 nothing. Busy lasts until the     during a layer,
     defined outcome. A sequencer              last result beat is accepted.     results checked)
     reading LAYER directly would
     change stride and channel
     count partway through a layer.
===  ==============================  ========  ================================  =====================

The reviews found these items sound by hand: the sum and product widths, the
memory layouts, the cycle budget at P = 8, the row SRAM rotation at both
strides, the mode bindings of the limits, the macro area of 5,618 um2, the pin
counts against the edges, the port budgets against the flops behind each port,
the clock tree at about 300 ps with LVT buffers, and static IR drop with the
macro powers.
