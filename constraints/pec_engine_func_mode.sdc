# Paihia-PEC functional mode, shared by both speed grades
#
# The grade's file sets clk_period (ps) before it sources this one. Every other figure is the same at
# both grades: the register clock, and the port budgets in absolute time.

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
# in shift mode (interface guide, section "Ports"), whose constraints time them with the north edge's 5.0 ns. The
# specification gives them no functional budget. They keep the north edge's share of the period as an output delay,
# so that they are constrained ports and claimed constant nowhere, and this false path states that functional use
# reads them at no time.
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max 500 $core_chain_outputs
set_output_delay {*}$core_clock -min 0 $core_chain_outputs
set_output_delay {*}$register_clock -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[7]}]
set_false_path -to [get_ports {scan_out[*]}]

# The register accesses cross between reg_clk and clk in functional use, so their budgets and hold exceptions
# hold here as in shift mode.
source constraints/pec_engine_crossings.sdc
