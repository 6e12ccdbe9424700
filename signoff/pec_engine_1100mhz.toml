include = "signoff/pec_engine_1100mhz.limits.toml"
design = "design.json"

[files]
synth = "build/synth/pec_engine.v"
def = "build/layout/final/pec_engine.def"
gds = "build/layout/final/pec_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/pec_engine_func_1100mhz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pec_engine_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Unit clocks while idle. The design's bench may only use the ports, so this build watches the unit
# clock gates through the project's cell model. Gate-level runs do not use it.
[[extra_bench]]
top = "pec_engine_tb"
files = ["tb/models/icg_cell.sv", "tb/pec_engine_tb.sv"]
defines = ["GATE_WATCH"]
plusargs = ["+test=edges_class"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["shot_in_data[14]", "shot_in_data[15]", "shot_in_data[26]", "shot_in_data[27]", "shot_in_data[28]", "shot_in_data[29]", "shot_in_data[30]", "shot_in_data[31]", "shot_in_data[40]", "shot_in_data[41]", "shot_in_data[42]", "shot_in_data[43]", "shot_in_data[44]", "shot_in_data[45]", "shot_in_data[46]", "shot_in_data[47]", "shot_in_data[56]", "shot_in_data[57]", "shot_in_data[58]", "shot_in_data[59]", "shot_in_data[60]", "shot_in_data[61]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the input word leaves these bits unused in every word type, and no register is wider than 16 bits"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.stable"]
modes = ["func"]
reason = "the core reset is asserted at once and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.meta", "u_reg_reset_sync.stable"]
modes = ["func"]
reason = "the register port reset is asserted at once and released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.xfer_ack", "u_reg_port.state[1]"]
reason = "request and acknowledge of a register access, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.xfer_addr", "u_reg_port.xfer_write", "u_reg_port.xfer_wdata"]
reason = "held stable while the request is high; the core reads them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.xfer_rdata"]
reason = "held stable while the acknowledge is high; the front end reads it only after its synchronized acknowledge"

# The workload runs at the grade's period, so that its power counts 10% more cycles a second.
[power]
workload = "test=workload +period_ns=0.909"

# power on the workload run: the 1.0 GHz grade's goal, kept at the faster grade (release 1.1's
# 113.66 mW less 10% of the 84.7 mW that the instances then drew)
[[goal]]
figure = "power_mw"
max = 105.2
