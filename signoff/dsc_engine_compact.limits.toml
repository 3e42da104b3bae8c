# Derivative of dsc_engine for a square slot: Release 1.5's product limits, the slot's outline and the product's workload power
include = "signoff/dsc_engine_eco2.limits.toml"

# Outline of the slot: at most 160 x 160 um and 90% of the product's 28,483.5 um2
[[goal]]
figure = "die_width_um"
max = 160.0

[[goal]]
figure = "die_height_um"
max = 160.0

[[goal]]
figure = "die_area_um2"
max = 25600

# Workload power no higher than the product's goal
[[goal]]
figure = "power_mw"
max = 36
