../../../rtl/pec_pkg.sv
../../../rtl/clock_gate.sv
../../../rtl/column_filter.sv
../../../rtl/dose_divider.sv
../../../rtl/dose_output.sv
../../../rtl/dose_updater.sv
../../../rtl/exposure_window.sv
../../../rtl/pec_engine.sv
../../../rtl/pec_sequencer.sv
../../../rtl/rasterizer.sv
../../../rtl/record_queue.sv
../../../rtl/reg_file.sv
../../../rtl/reg_port.sv
../../../rtl/reset_sync.sv
../../../rtl/row_buffer.sv
../../../rtl/row_filter.sv
../../../rtl/shot_intake.sv
../../../rtl/shot_store.sv
../../../rtl/sram_2048x39.sv
../../../rtl/sram_2p_128x64.sv
../../../rtl/sram_2p_64x64.sv
../../../rtl/sync_cell.sv
../../../tb/models/fakeram7_2048x39.sv
../../../tb/models/fakeregfile_128x64.sv
../../../tb/models/fakeregfile_64x64.sv
../../../tb/models/ao22_cell.sv
../../../tb/models/icg_cell.sv
tb_crossings.sv
