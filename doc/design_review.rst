=============
Design review
=============

The plan of Vetchling-DSC was reviewed before any design work. Each fault had
to be shown with a concrete case, worked by hand through the plan, on area and
pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Findings R1
to R10 come from the first review, and cases S1 to S4 from a second review of
the plan. Rows B1 to B4 record behaviour that the built design settled
differently from the plan. Rows E1 to E5 come from the same kind of review of
ECO 1, the SRAM clock gates of Release 1.1, before its first script. Rows V1
and V2 record gaps of the testbench that two surviving mutants showed, closed
in Release 1.2. Rows G1 to G5 come from the review of the timing plan of the 1.2 GHz grade,
before its first script, row G6 from the grade's first bench run, and row G7 from the hand runs
of the bench at other npu_clk periods in Release 1.4. Rows L1 to L5 come from the review of the
plan of ECO 2, which mends row G7 in Release 1.5. Rows C1 to C4 come from the review of the
plan of the derivative ``dsc_engine_compact`` for a square slot, before Release 1.6, worked by
hand from the documents before any flow ran. Every fix below is part of the specification.

The last column names the testbench run (``+test=NAME`` with its seed), the
project's own script or the layout run that covers each row. Their results are
given in Vetchling-DSC specification, sections Verification plan and Targets,
and the run records are in runs/.

===  ======================================  ========  ======================================  ==============================
ID   Failing case                            Severity  Fix, or reason for none                 Covered by
===  ======================================  ========  ======================================  ==============================
R1   The pass snapshot is overwritten        serious   The snapshot copy waits until every     ``+test=small`` (small8 rows
     before it is drained. At C_in = 8,                value has entered a pipe, and the       within 580 cycles),
     dense, P = 8, a pass lasts 34 cycles,             array holds meanwhile. Result           ``+test=sparse`` (zero case),
     but two pipes need 64 cycles for 128              back-pressure reaches the pass          ``+test=backpressure +seed=5``
     values. The same happens with an                  turnover through the same interlock.    (holds of 310 to 450 cycles)
     all-zero row at C_in = 64 and P = 12              The drain-bound row time is stated
     (66 against 96), and with                         (about 530 cycles at C_in = 8, 544
     ``res_tready`` low for 300 cycles.                measured).
R2   A stale ``ack`` after ``hresetn``       serious   ``hresetn`` alone never clears a        ``+test=hclk_reset +seed=8``
     answers a new access. Read A raises               handshake in flight. Its answer is      (128 pulses, the next access
     ``req`` at 0 ns, and ``ack`` rises at             discarded, and the slave holds the new  in the first cycle after gets
     2.54 ns, just after the hclk edge at              access's address phase with             its own answer)
     which ``hresetn`` is sampled low. Read            ``hreadyout`` low until that handshake
     B raises ``req`` at 5.0 ns, takes A's             has ended.
     ``ack`` and completes OKAY with A's
     data.
R3   A short ``npu_rst_n`` pulse hangs the   serious   The npu side answers every request it   ``+test=npu_reset +seed=7`` (1
     bus. An internal reset of 2 to 3 ns               sees, in reset too, and refuses a       ns and 37 ns resets, pending
     falls between hclk edges, the hclk                request that is still high and          commits and reads),
     side never sees it and keeps ``req``              unanswered when its reset ends (ERROR,  ``+test=reset_ack +seed=9``
     high, and the npu side, which has not             not performed). The slave waits for
     seen ``req`` low since its reset,                 that answer (see B1).
     never answers.
R4   The bank selects cannot be registered   moderate  Every channel is padded to a multiple   ``+test=sparse`` (every
     a cycle ahead. With a 6-entry channel             of 4 entries, so the read pointer       residue mod 4), first placed
     in words 40 to 42, the next pair                  always advances two words from an even  run (WNS +26.0 ps)
     depends on bit 12 of bank 2's read                word. No path runs from one SRAM to
     data, a path of about 800 ps at LVT               another in one cycle.
     and 950 ps at RVT from one SRAM to the
     others.
R5   The cell area is low by 15 to 30%. The  moderate  The outline is sized from the netlist   scripts/utilization.py (53.7%
     flops alone take 3,600 um2 of the                 with every flop counted as its scan     in the first placed run),
     7,000 um2 estimated, and a 174 x 134              flop, at 54% (core 187.488 x 144.180    scripts/floorplan_check.py
     um core starts at 58 to 63%, and the              um). The row SRAMs stand 2 um inside
     row SRAM column fills the core height.            the west edge with the input buffer
                                                       east of them, and the activation nets
                                                       cross the macros above M4.
R6   40% RVT may be the ceiling rather than  moderate  The Vt share is derived per unit at     scripts/vt_mix.py (80.2% RVT
     a margin. The accumulate loop (about              trial synthesis, other logic is mapped  in the first trial synthesis,
     830 ps placed at LVT) with its read               to RVT from synthesis on, and the       74.4% in the first placed run,
     trees and adders is 25,000 to 30,000              clock cells stay out of the swap.       84.5% in the final netlist of
     cells that can never be RVT.                      Carry-save accumulators follow if the   run R05)
                                                       ceiling is under 45%, which it is not.
R7   P above 8 halves the pointwise rate on  moderate  P is fixed at 8 (see B3), and both      ``+test=workload`` (2,049 and
     very sparse rows. At P = 12, pass rows            row-time limits hold there.             1,025 cycles)
     1 and 2 span two weight words, so a
     4-entry channel needs two weight
     reads.
R8   At stride 2, output pixel x needs       minor     A kernel row takes two reads at stride  ``+test=stride2``,
     input pixels 2x+1 and 2x+2 of one row             2, so a group makes 49 reads against    ``+test=backpressure +seed=5``
     from a single-port SRAM in one cycle.             50 at stride 1.                         (stride2 with gaps)
R9   One requantization pipe cannot serve    minor     Each unit has two ``requant``           ``+test=workload`` (2,049 and
     both units, since 1,024 depthwise and             instances.                              1,025 cycles)
     1,024 pointwise results a row need
     2,048 cycles against 1,100.
R10  Clock insertion and skew are not        moderate  No limit is changed. The sign-off       scripts/clock_report.py (about
     sign-off limits, and a 450 ps tree                command counts registers only, not the  301 ps and 36 ps in the first
     would pass. The cell ceiling of                   macros' clock pins, so the project's    routed run), first trial
     100,000 is twice the estimate.                    clock script measures insertion and     synthesis (51,047 cells)
                                                       skew with the nine macros, and a miss
                                                       stands in tb/pending. The cell
                                                       ceiling stays at twice the estimate,
                                                       because synthesis settings alone move
                                                       the count by half.
S1   Asserting ``npu_rst_n`` just before an  serious   Two plain npu_clk flops follow the      ``+test=npu_reset +seed=7``
     npu_clk edge dropped ``act_tready``               synchronizer. The second drives the     (streams low from the third
     and ``res_tvalid`` through the                    synchronous reset from the second edge  edge after ``npu_rst_n``
     asynchronous synchronizer output                  after ``npu_rst_n`` falls, and the      falls)
     inside the neighbours' setup window.              stream handshake flops take it at the
     One flop of the tile buffer could                 next edge.
     advance its pointer while another kept
     its count, and the engine's
     synchronous-reset flops could take the
     reset in different cycles.
S2   After a short npu reset, the next       serious   The slave never lowers ``req`` without  ``+test=reset_ack +seed=9``:
     access took the ERROR ``ack`` of the              its answer, ``ack`` has no reset, and   96 variants of the pending
     dropped request. A write raises                   after every fall of ``req`` the next    write, 72 of both resets over
     ``req`` at 0 ns, the npu side is in               request waits at least 4 hclk cycles    it, and 320 of both resets
     reset from 1.0 ns to 7.30 ns, and the             and until the synchronized ``ack`` is   clearing a commit that the npu
     hclk side answers ERROR and drops                 low. Only both resets together clear a  side performs late. With the
     ``req`` at 7.5 ns. The npu side still             request unanswered, and that case is    hold-off and its assertion
     sees ``req`` and raises an ERROR                  the one the hold-off serves: an npu     ``request_held_off`` both
     ``ack`` from 8.24 ns to 10.13 ns. The             side just out of its reset can still    removed, 14 of the 320 fail at
     next write raises ``req`` at 12.5 ns              perform the cleared commit and answer   the scoreboard (the next write
     and takes that ``ack`` at 15 ns, so               it OKAY one hclk cycle after the        takes the late OKAY, and the
     the master gets ERROR while the write             clear.                                  LAYER read after it takes that
     is performed.                                                                             write's answer and returns
                                                                                               stale data).
S3   The input row count of a layer was not  serious   A layer takes stride x R + 2 input      ``+test=backpressure +seed=5``
     defined. Stride 2 with 8 output rows              rows, the last is discarded at stride   (stride2, then workload),
     needs 17 input rows, but a tile buffer            2, and no beat is accepted while idle   ``+test=random +seed=10`` and
     sends 18. The extra row became row 0              or after the layer's last input beat.   ``+seed=11`` (random order),
     of the next layer, and every result of                                                    ``+test=ahb +seed=6`` (no beat
     that layer was silently wrong.                                                            taken while idle),
                                                                                               ``+test=stride2`` (no beat
                                                                                               taken after the layer's last)
S4   A write to LAYER or a start while a     moderate  Both get ERROR and change nothing.      ``+test=ahb +seed=6`` (every
     layer runs had no defined outcome. A              Busy lasts until the layer's end,       ERROR case while busy, results
     sequencer reading LAYER directly would            which row G7 sets at the later of its   checked), ``+test=stride2``
     change stride and channel count                   last result beat and its last input     (LAYER written as soon as busy
     partway through a layer.                          beat.                                   falls)
B1   Under the plan the slave ended a        moderate  The npu side answers every request, in  ``+test=npu_reset +seed=7``
     waiting access with ERROR when it saw             reset too, the slave waits for that     (pending commits and reads, 24
     the npu reset. A weight commit is                 answer, and ``ack`` has no reset. OKAY  resets against queued
     written at the npu_clk edge before the            thus means performed and ERROR not      accesses), ``+test=reset_ack
     reset takes effect. If its ``ack`` and            performed. The cost is that npu_clk     +seed=9``
     the reset state reach the slave in the            must run during an npu reset, or an
     same hclk cycle, the master gets ERROR            access in flight never ends.
     for a write that was performed.
B2   The plan answered a STATUS read         minor     While the slave sees the npu side in    ``+test=npu_reset +seed=7``
     locally only while the slave saw the              reset it answers a STATUS read itself,  (STATUS during a reset),
     reset. Under B1, a STATUS read raised             OKAY with 0 and no wait state. A        ``+test=reset_ack +seed=9``
     just before the slave saw it would                STATUS read that reaches the npu side   (STATUS after a short reset)
     reach the npu side in reset and get               in reset gets OKAY with 0 from it.
     ERROR, so a driver polling npu_ready
     could stop on a bus error.
B3   The plan left P open from 8 to 12. At   moderate  The RTL is built and verified for P =   ``+test=workload`` (2,049 and
     P = 12 a 64-output layer takes 6                  8 only, and ``pw_unit`` stops the       1,025 cycles at P = 8),
     passes, the last of 4 outputs, and                elaboration for any other value. The    ``pw_unit`` elaboration check
     outputs 8 to 15 are split between                 model keeps 6 to 12. P = 8 gave 51,047
     passes 0 and 1, so one result beat                cells, close to the planned 50,000.
     would mix two passes. None of it is
     exercised at P = 8.
B4   ``res_tlast`` had no reset and was      minor     ``res_tlast`` has a synchronous reset.  scripts/xcheck_reset.py (every
     unknown after reset until the first                                                       control output known after
     result beat, which the four-state                                                         reset)
     reset check found.
E1   The wrappers' ICGx2 gate cannot drive   serious   The gate is ICGx8DC, of the same        Trial ECO runs on the released
     a macro clock pin. In a trial ECO on              footprint as ICGx5p33DC, in the place   layout (four gate cells), the
     the released layout it gave the weight            of the macro's BUFx12f. The weight      ECO's own clock report, and
     SRAM's 27 fF pin a 160 ps edge at SS,             SRAM loses the one delay buffer that    the sign-off command's clocks
     moved the macros' mean clock arrival              served it alone. The mean macro         and slack checks in run R11
     from 282.2 to 334.3 ps, and left hold             arrival is 288.8 ps, and each macro
     at FF at -14.2 ps. ICGx5 still moved              input whose hold at FF fell under 7 ps
     it to 301.8 ps.                                   gets a buffer.
E2   A gate enable of ``ce & ~scan_en``      serious   The enable is ``ce`` alone, from        Flow timing of the ECO's final
     puts the ``scan_en`` input's path, the            registers through a few gates. The      layout (worst enable setup
     release's worst ``ce_in`` setup, on               macro's ``ce_in`` keeps ``ce &          +27.2 ps at SS), sign-off
     the gate, whose clock pin sees the                ~scan_en``, so the test enable is tied  slack and equivalence in run
     clock a buffer earlier and whose setup            low. A macro then sees no clock edge    R11. The planted fault
     is 88 ps. Bank 2's enable would arrive            between its accesses, so the            late_param_read, caught in
     at 1,086.4 ps against a required time             testbench's SRAM models, which exposed  both configurations in run
     of 1,062.6 ps, about -24 ps.                      a late use of read data only on such    R13.
                                                       an edge, also age read data by time
                                                       since Release 1.2.
E3   Signing off the ECO in the release's    serious   The ECO has its own configuration,      Runs R11 and R12 on both
     configuration would compare the gated             which includes its own locked limits,   configurations, ``frozen``
     netlist with the ungated synthesis,               names the patched copy, its synthesis   with 10 exceptions
     and lose the release's own sign-off.              and the ECO's layout, and freezes
                                                       ports, pins, pin order, outline and
                                                       placement against the release's final
                                                       DEF. Each planted fault rebuilds the
                                                       patched copy. The release's
                                                       configuration is unchanged.
E4   The flow's power report gives every     moderate  Power by part comes from the sign-off   ``make power-window`` and
     clock pin two edges a period, gated or            command's figures and per-instance      ``make power-parts`` on runs
     not, so it shows no saving. The layer             report only, for the whole workload     R10 and R11
     also fills only about 40% of the                  and for the layer's own window, with
     workload run, so a whole-run figure is            the macros' clock-edge energy counted
     not the saving during a layer.                    from the views.
E5   The project's own checks read the       moderate  ``make eco1-checks`` runs the clock,    ``make eco1-checks`` in runs
     release's build folders, so they would            Vt mix, utilization, scan, reset and    R11 and R12
     pass on the release while the ECO's               hand-off checks on the ECO's own
     layout, netlist and views go                      files, and ``make signoff`` runs it.
     unchecked.
V1   A mutant of ``dw_unit`` with            minor     The specification now gives the         Every run. In run R13 the
     ``last_group`` never true survived                depthwise unit's parameter reads, 12 a  mutant fails 6 of the 12 runs
     Release 1.0. The depthwise unit then              group and none while idle. The          (12 reads too many) and the
     stays active after the layer and, once            parameter SRAM's model counts them and  sign-off command's mutants
     LAYER is written with another row                 the bench compares the count at the     check kills it.
     count, makes 12 parameter SRAM reads              end of every layer and run.
     while idle. No port shows it.
V2   A mutant of ``ctrl_regs`` that loads    minor     Vetchling-DSC interface, section        ``+test=ahb +seed=6``: 16
     ``op_error`` a cycle early survived               Errors, now gives the cycle in which    commits whose request is taken
     Releases 1.0 and 1.1. It samples busy             busy is sampled, relative to the rise   on the edges around the end of
     for a refusal one npu_clk cycle before            of ``req`` and to the acceptance of     a layer. In run R13 the mutant
     the request is taken, which the                   the last result beat.                   fails that run, in both
     interface left open.                                                                      configurations.
G1   At 833 ps the paths that fail first     serious   A placed trial at 833 ps with the       Runs R15 (classes placed and
     are port and clock-gate paths.                    released flow budgeted each class by    after the tree), R16 and R17
     scan_en's inside budget falls from 538            name. The 943 ps figures were slacks    (sign-off slack)
     to 472 ps, and its +13.6 ps at 943 ps             spent by leakage recovery to its 15 ps
     into a depthwise clock gate becomes               guard, which do not scale: placed,
     about -52 ps. The nine SRAM gate                  only scan_en missed (-49.6 ps), and
     enables, +27.2 ps at 943 ps, become               after the clock tree every class was
     about -83 ps, and act_tvalid into the             within 0.3 ps. The tightest path is
     clock gate enables, +8.7 ps, about                scan_en to the hclk registers, about
     -101 ps.                                          170 ps from the south pin within the
                                                       crossing bound. The grade builds the
                                                       scan_en tree of SLVT cells with a
                                                       spine and its root at the pin, keeps
                                                       it out of leakage recovery, and hangs
                                                       the macro gates beside the register
                                                       clock gates. No RTL change.
G2   The outline is fixed, so the grade's    moderate  The grade keeps the released core and   Own utilization check in make
     starting utilization must stay at 54%             takes its macro and pin places from     grade-checks, runs R15 to R17
     within one point on the scan netlist,             Release 1.0's floorplan. Vt changes
     about 351 um2 of cells (4%) above                 keep footprints, and no register was
     Release 1.1. A second product stage               added. Synthesis at 833 ps gives 9,093
     alone costs about 580 flops and 208               um2 after the scan swap (8,806 um2 at
     um2.                                              943 ps), 54.7% of the core.
G3   npu_rst_n is bounded by one period.     moderate  The two figures are slacks, not         make grade-checks (hand-off
     The review read 621 ps flat and 838 ps            arrivals: at 833 ps the harness reads   harness) in run R17
     at the top at 943 ps, where the view              733.4 ps of slack at the top and 502.4
     folds the tree into the recovery arc,             ps flat at the slow corner. The
     so about -5 ps at the top at 833 ps.              harness now holds the bound at the top
                                                       for the grade (option --reset-bound)
                                                       and fails where that slack is
                                                       negative; its self-test fails on a
                                                       view with the arc made 1,000 ps late.
G4   The locked files hold the grade's       minor     The first commit of the grade copied    signoff lock, and the lock
     limits and a locked tb/ with its own              the lock. The sign-off command keeps    item of every CI step
     pending list. Until the project's                 one list of open items, so the
     copies equal them, CI's lock step                 project's list moved to tb/pending.
     fails.
G5   The locked bench script passes          minor     The script puts EXTRA_PLUSARGS ahead    The hand run of reset_ack in
     +period_ns=0.943 to every run, so a               of its own argument and the bench       run R16, which prints npu_clk
     hand run at 833 ps silently runs at               takes the first, so hand runs of the    0.833 ns
     943 ps.                                           grade give
                                                       EXTRA_PLUSARGS=+period_ns=0.833. The
                                                       sign-off command adds the design
                                                       list's period to every run itself.
G6   Found in the grade's first bench run.   moderate  Release 1.4 mends the bench. Where the  Runs R16 and R17 (the miss);
     At 833 ps the reset_ack run needs                 next hclk edge misses a search's        run R19 (hand runs at 800 to
     1,018 us of simulated time and ends on            window, the bench stretches the         1,000 ps); run R20 (the
     the bench's own 300 us watchdog: three            following hclk low phase once, by less  grade's sign-off bench,
     npu_clk periods are 1 ps short of an              than one npu_clk period, so every       coverage, mutants and
     hclk period, so its phase searches                search ends on the first or second      gate-level runs)
     wait up to 833 hclk cycles.                       hclk edge at any ratio of the periods,
                                                       and the phase reached is checked. The
                                                       watchdog stays at 300 us. reset_ack
                                                       takes 170.8 us at 833 ps, and the
                                                       grade's rows left tb/pending.
G7   Found by hand runs of the bench at 800  serious   ECO 2 in Release 1.5 (eco/eco2.patch),  ``+test=random +seed=10`` at
     ps. In the random run with seed 10,               on both layouts in the configurations   800 ps fails on the RTL of
     busy falls at a stride-2 layer's last             ``dsc_engine_eco2`` and                 Releases 1.0 and 1.1 and
     result beat while 11 beats of its                 ``dsc_engine_1200_eco2``. A layer ends  passes at 833 to 1,000 ps (run
     discarded last input row are not yet              at the later of its last result beat    R19). ``+test=stride2``, whose
     taken (961 of 972). The activation                and its last input beat, and            new stride-2 layers hold the
     input goes on taking them after busy              ``act_tready`` is high only while       last input row past the last
     fell, though section Control accepts              busy, which the assertion               result beat at R = 1 and R =
     beats only while busy. By reasoning, a            ``input_ready_only_while_busy``         8, with and without
     layer started in that window would                checks. Releases 1.0 to 1.4 keep the    back-pressure, and the stride2
     take the rest of that row as its first            fault as erratum G7, with the           and random runs at 800 to
     beats, the failure of case S3.                    workaround in Vetchling-DSC             1,000 ps on ECO 2's RTL (run
                                                       integration.                            R22). The assertion in every
                                                                                               run, and the sign-off of both
                                                                                               ECO 2 configurations with the
                                                                                               planted fault
                                                                                               busy_ends_at_last_result (run
                                                                                               R24)
L1   The input end was planned as a port     serious   The input end comes from the            Sign-off setup at SS on both
     path, not a register path. The last               ``accepting`` flop alone. The register  ECO 2 layouts, and the named
     beat in the same cycle is ``accept``              terms are joined into one net beside    path at 943 and 833 ps in the
     with the layer's last beat, and                   the busy flop, so ``layer_done`` still  run record (run R24)
     ``accept`` starts at the                          reaches busy through one gate. The
     ``act_tvalid`` pin with 400 ps outside            path from ``res_tready`` to busy is
     (515 ps left inside at 943 ps, 405 ps             budgeted at 465 ps at 943 ps and 355
     at 833 ps), crossing about 100 um from            ps at 833 ps, and reported by name.
     the input buffer to control. The
     grade's local path from ``act_tvalid``
     to ``act_tready`` has only +23.5 ps
     routed (run R17), and one repair
     buffer stage on that wire costs 76 to
     100 ps (run R16). The result end also
     adds a gate on the path from
     ``res_tready`` to busy, beside the
     grade's worst path (+12.3 ps).
L2   ROWS_DONE equal to R no longer means    serious   Vetchling-DSC interface (STATUS,        ``+test=stride2``, whose new
     idle, but the documents said it did.              Errors, ROWS_DONE and BUSY_CYCLES) and  layers write LAYER as soon as
     Vetchling-DSC interface tied busy to              integration give the later of the two   busy falls and check the
     the last result beat in sections                  ends, state that ROWS_DONE can read R   results (run R22)
     STATUS and Errors, and the integration            while busy is set, and poll busy only.
     notes polled for busy reading 0 or
     ROWS_DONE reading R. In the stride2
     case with the last row sent after the
     last result, ROWS_DONE reads 8 at once
     and busy falls about 54 cycles (51 ns)
     later, the time of one 54-beat row. A
     driver that writes LAYER on ROWS_DONE
     gets ERROR, and its next start runs
     with the previous LAYER.
L3   The bench's own end-of-layer checks     moderate  Both checks take a layer's end as the   ``+test=stride2`` and
     would fail the fix. They failed a                 later of its last result beat and its   ``+test=random`` on ECO 2's
     layer whose busy was still set 4                  last input beat.                        RTL at 800 to 1,000 ps (run
     cycles after its last result beat, and                                                    R22)
     held BUSY_CYCLES within 8 cycles of
     that beat.
L4   A run of its own for the directed case  moderate  The directed case joins the stride2     The design check of both ECO 2
     would be the bench's thirteenth, and              run as further layers.                  configurations (run R24)
     the sign-off command allows twelve at
     most.
L5   The older configurations' faults check  minor     While G7 stands, tb/pending lists the   tb/pending, and the sign-off
     would pass without showing anything.              bench, coverage, mutants, planted       of the older configurations by
     Once the stride2 run fails on their               faults and gate-level items of          name
     RTL, every planted fault counts as                ``dsc_engine``, ``dsc_engine_eco1``
     caught, as in run R17, where the                  and ``dsc_engine_1200``.
     faults check passed 5 of 5 while the
     reset_ack run failed.
C1   The planned die was larger than the     serious   The core is fixed at 155.52 x 155.52    The slot's goals on die width,
     slot. A 151.7 um core with the 2.16 um            um (720 site pairs, 288 double rows),   height and area in the sign-off
     pin margin on each side gives a 156.02            die 159.84 um and 25,548.8 um2, in a    (run R26), and
     um die (24,342 um2), and the released             slot of 160 x 160 um and 25,600 um2.    ``make compact-floorplan-check``
     script rounds the core up to its site             The derivative's floorplan script       in CI; the script's stop on a
     and row grid; a square within the area            takes the slot from the locked goals,   die beyond the slot
     bound is at most 155.56 um.                       rounds down, and stops if the die's
                                                       width, height or area exceeds the
                                                       slot.
C2   Spare flops with their clock tied low   serious   The spare flop's clock pin is on        The sign-off's constraint,
     would be unclocked registers, which               npu_clk and the tree builds it as a     structure and timing items and
     fail the constraint check, and scan               sink; data, scan data and scan enable   the early run in CI (run R26);
     flops on no chain, which fail the scan            are tied to the cluster's tie-low.      ``make compact-scan-check``,
     check; at stitching the stitch script             The spares come after stitching and     which leaves ``spare_*`` out by
     would stop on flops clocked by neither            before the tree, and the scan checks    name; ``make compact-spare-check``
     clock.                                            leave ``spare_*`` out by name, with     and its self-test
                                                       that reason.
C3   The free rows fill much more than the   moderate  The slot is 90% of the product's area.  The fill by region in
     core's utilization shows. At 85% of               The derivative's own check reports      ``make compact-floorplan-check``
     the product's area the free rows would            the fill of the free rows west and      (53.2% and 60.9% placed), and
     fall by 23% and fill to 65% at the                east of the banks, each floorplan is    the placed and global-route
     start, where legalization has cost 130            judged at placement and global route,   records of run R25
     ps in this kit.                                   and macros that meet a core edge keep
                                                       no halo there (free rows 15,410 um2,
                                                       57.0% filled at placement).
C4   The product's outline targets cannot    moderate  The 1.3:1 rectangle and 54% stay the    ``make check-floorplan`` on the
     hold in the slot. In this core 54%                product's targets, met by the           product, unchanged, and
     allows about 13,060 um2, less than the            product. The derivative's own are the   ``make compact-floorplan-check``
     14,575 um2 that cells, macros and taps            slot's square die and 60.5% starting    on the derivative (59.8% with
     need, and a 1.3:1 rectangle does not              utilization within one point.           the spares, run R25)
     fit a square slot.
===  ======================================  ========  ======================================  ==============================

The reviews found these items sound by hand: the sum and product widths, the
memory layouts, the cycle budget at P = 8, the row SRAM rotation at both
strides, the mode bindings of the limits, the macro area of 5,618 um2, the pin
counts against the edges, the port budgets against the flops behind each port,
the clock tree at about 300 ps with LVT buffers, and static IR drop with the
macro powers. The review of the derivative found sound by hand the row SRAM
column in the new core height, the clock insertion and skew limits over the
shorter span, static IR drop at the higher current density, the pin pitch on
every edge and the port budgets. The derivative's first floorplan then broke
the pin pitch on the south edge, where scaling the pins put some scan outputs
on neighbouring tracks; the harness check found it, and the pins now keep the
product's pitch (run R25).
