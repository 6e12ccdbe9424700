# Paihia-PEC functional mode, 1.0 GHz grade (the mission grade)

set clk_period 1000

source constraints/pec_engine_func_mode.sdc
