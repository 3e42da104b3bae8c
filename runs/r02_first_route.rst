=======================================
R02 First clock tree and route (trial)
=======================================

A trial of the clock tree and routing stages on the R01 placement, run directly rather than
through make. It decided the clock structure and found the bank spacing fault.

The tree splits every clock gate with more than 16 sinks into copies that each drive one
cluster, hangs the nine macros' clock pins on the register tree and balances the branches.

==========================  ===========================  ==========================
Stage                       Insertion and skew (macros)  Setup slow, hold fast
==========================  ===========================  ==========================
clock tree (estimates)      303.4 ps, 36.2 ps            +26.3 ps, +10.0 ps
global route (repaired)     318.1 ps, 41.9 ps            +16.4 ps, +10.2 ps
detailed route, extracted   300.9 ps, 35.6 ps            +22.1 ps, +7.3 ps
==========================  ===========================  ==========================

Global routing ended with no overflow after layer adjustments chosen from the congestion map,
which showed overflow only east of the banks. Detailed routing left 448 markers, every one
between the two bank columns, which the floorplan had placed 0.01 um apart.

The bank columns now stand 0.118 um apart (the M4 spacing rounded up to the site grid), and the
floorplan check holds that gap. Hold read at +7.3 ps here was measured with both corners loaded;
with the fast corner alone it read +3.0 ps, so the hold margin of the repair was kept at 10 ps
and an ECO stage mends hold below 5 ps.
