../../../tb/models/icg_cell.sv
../../../tb/models/fakeram7_2048x39.sv
../../../tb/models/fakeregfile_128x64.sv
../../../tb/models/fakeregfile_64x64.sv
../../../rtl/clock_gate.sv
../../../rtl/sram_2048x39.sv
../../../rtl/sram_2p_128x64.sv
../../../rtl/sram_2p_64x64.sv
macros_tb.sv
