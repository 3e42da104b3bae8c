=====================================
R01 Trial synthesis and first placing
=====================================

The first synthesis of the full RTL with OUTS_PER_PASS = 8, and the first floorplan and
placement on it. It decided the outline and the sizing parameter.

Synthesis gave 51,047 cells (51,038 standard cells and the nine macros), 12,444 registers and
168 clock gates, 13,417 um2 with the macros. The Vt mix was 80.2% RVT and 19.8% LVT, with no SLVT.
P below 8 misses the dense row target (passes x 256 > 2,100), and P = 8 lands within 2% of the
planned 50,000 cells, so P stays 8 and the planned size needs no correction.

The outline was sized from this netlist at 54% on the scan netlist and 1.3:1.

=========================  =====================================
Item                       Figure
=========================  =====================================
die                        191.808 x 148.500 um (28,484 um2)
core                       187.488 x 144.180 um (27,032 um2)
utilization, scan netlist  53.7% (cells 8,820 um2, macros 5,618)
utilization, placed        54.7%
placed WNS, TNS (slow)     +26.0 ps, 0 (ideal clocks)
SLVT, RVT (placed)         7.6%, 74.4%
scan chains                8, lengths 1,555 and 1,556
=========================  =====================================

The five worst placed paths ran from the ``scan_en`` port through six buffers of its tree to
pointwise registers (+26.0 ps), because the port budget takes 377 ps of the period. The worst
register-to-register paths were the pointwise product stage (``u_pw.entry_value`` to
``u_pw.product``, +40.1 ps, an 8x8 multiply) and the one-cycle accumulate (+43.3 ps).

The parameter SRAM's pins were first faced west, as the plan's drawing reads. The floorplan
check found its read logic placed east of it, and facing the pins east gave 16 ps more WNS, so
it faces east. Timing was within the 5% allowance, so no RTL change followed.
