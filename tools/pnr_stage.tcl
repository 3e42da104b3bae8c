# Layout stage with the layout tool's end checks

source $::env(PNR_STAGE_SCRIPT)
set checks $::env(PNR_STAGE_CHECKS)

# Decide the timed check by the flow's own check of the constraints where that accepts a port
# that the RTL leaves unread, which the layout tool's own check counts as untimed once the
# clock tree is built. The flow's check runs again here on the stage's end state, whose wires
# have parasitics by then, and stops on anything else left untimed.
set accepted {}
if {"timed" in $checks && [info exists ::clock_tree_built] && $::clock_tree_built} {
    set accepted [check_constraints $::flow_dir/logs/$::env(PNR_STAGE_NAME).end_constraints.rpt]
}
if {[llength $accepted]} {
    check_run -note [list timed pass "every endpoint and port is timed but [join $accepted {, }],\
        which the RTL leaves unread"] $checks
} else {
    check_run $checks
}
