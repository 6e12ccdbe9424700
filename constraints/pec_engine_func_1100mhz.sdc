# Paihia-PEC functional mode, 1.1 GHz speed grade
#
# The core clock's period is 0.909 ns. Every other figure is that of the 1.0 GHz grade: the register
# clock, the port budgets in absolute time and the crossing budgets, which count in core clock periods.

set clk_period 909

source constraints/pec_engine_func_mode.sdc
