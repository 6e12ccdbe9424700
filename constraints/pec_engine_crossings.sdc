# Paihia-PEC clock crossings
#
# Both modes source this file once clk_period and reg_clk_period are set. Each budget counts in periods of the
# capturing clock, so it holds at both functional grades (1000 and 909 ps) and in shift mode.

# Keep a margin for what -ignore_clock_latency leaves out, which includes the clock uncertainty. It covers the skew of the
# whole clk tree and of the whole reg_clk tree at SS with the late derate (up to 84.2 ps and 11.5 ps on the layouts of
# revision C) and the 30 ps uncertainty, 125.7 ps in all, rounded up.
set crossing_margin 150

# reg_clk to clk: the request, the held address, write flag and write data (u_reg_port.xfer_*).
# Give them two clk periods less the margin. They change only on the reg_clk edge that raises xfer_req, and the core
# first takes them (xfer_rdata, the registers) two clk edges after the edge that first catches the request
# in u_req_sync, so the request's own delay adds to the budget.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] \
    [expr {2 * $clk_period - $crossing_margin}]

# Skip hold between the clocks. They are asynchronous, and the held values next change no earlier than the eighth
# reg_clk edge after the core has taken them, once the acknowledge has gone back low.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# clk to reg_clk: the acknowledge and the held read data (u_reg_file.xfer_rdata).
# Give them two reg_clk periods less the margin. The read data change only on the clk edge that raises xfer_ack, and
# the front end takes them (reg_rdata) two reg_clk edges after the edge that first catches the acknowledge in u_ack_sync.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] \
    [expr {2 * $reg_clk_period - $crossing_margin}]

# Skip hold back to reg_clk. The front end takes the read data while xfer_ack is high, and they hold until the next
# read reaches the core, at least five reg_clk periods later, or about 38 ns later where a core reset cuts an
# acknowledge short.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
