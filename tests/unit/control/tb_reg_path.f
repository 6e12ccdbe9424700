../../../rtl/pec_pkg.sv
../../../rtl/sync_cell.sv
../../../tb/models/ao22_cell.sv
../../../rtl/reset_sync.sv
../../../rtl/reg_port.sv
../../../rtl/reg_file.sv
tb_reg_path.sv
