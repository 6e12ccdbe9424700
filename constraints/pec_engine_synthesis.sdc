# Paihia-PEC synthesis target

# Synthesis works to a 0.95 ns core clock, and the layout closes the 1.1 GHz grade's 0.909 ns with
# placement, the tree and repair. Synthesis at 0.909 ns left 87 um2 more cells after placement,
# which put the placed base above the floorplan check's utilization band (specification, section
# "Speed grades").
set clk_period 950

source constraints/pec_engine_func_mode.sdc
