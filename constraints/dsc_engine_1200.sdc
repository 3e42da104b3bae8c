# npu_clk of the 1.2 GHz grade (ps)

# Read ahead of each mode's constraints, which take the functional period and crossing bound from it
set ::npu_clk_period_ps 833
