../../../rtl/pec_pkg.sv
../../../tb/models/fakeram7_2048x39.sv
../../../tb/models/icg_cell.sv
../../../rtl/clock_gate.sv
../../../rtl/sram_2048x39.sv
../../../rtl/record_queue.sv
../../../rtl/shot_store.sv
tb_store_load.sv
