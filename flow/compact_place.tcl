# Placement of the derivative: the product's placement repair, then the spare cells
#
# The spares come after the scan chains are stitched, so that they join none, and before the
# clock tree, so that the tree builds the spare flops as sinks.

source flow/place_repair.tcl
source flow/spares.tcl
