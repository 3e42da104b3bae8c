# ECO 2 of dsc_engine on Release 1.1's layout: the same limits as Release 1.1
include = "signoff/dsc_engine_eco1.limits.toml"
