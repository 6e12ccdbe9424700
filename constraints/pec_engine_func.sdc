# Paihia-PEC functional mode

set clk_period 1000
set reg_clk_period 10000
set shot_in_delay 450
set dose_out_delay 400

source constraints/pec_engine_clocks.sdc

# Functional use holds both scan controls low, which closes the scan muxes and keeps the reset synchronizers in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# A chain input reaches only scan pins that scan_en = 0 deselects, so functional use asks the chip to hold it low.
set_case_analysis 0 [get_ports {scan_in[*]}]

source constraints/pec_engine_ports.sdc

# The chain outputs toggle in functional use, since each is the last flop of its chain, but the chip reads them only
# in shift mode (interface guide, section "Ports"), whose constraints time them. The specification gives them no
# functional budget, so functional timing leaves them out by this exception rather than claiming a constant on them.
set_false_path -to [get_ports {scan_out[*]}]
