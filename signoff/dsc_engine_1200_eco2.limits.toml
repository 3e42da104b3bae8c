# ECO 2 of the 1.2 GHz grade on its released layout: the same limits as the grade
include = "signoff/dsc_engine_1200.limits.toml"
