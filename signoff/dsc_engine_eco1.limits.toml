# ECO 1 of dsc_engine: the same limits as the released block
include = "signoff/dsc_engine.limits.toml"
