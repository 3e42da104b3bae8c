# Layout stage with the layout tool's end checks

source $::env(PNR_STAGE_SCRIPT)
check_run $::env(PNR_STAGE_CHECKS)
