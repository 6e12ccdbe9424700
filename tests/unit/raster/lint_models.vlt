`verilator_config
// The clock-gate cell model is bench code; lint only the units and the macro model.
lint_off -file "*tb/models/icg_cell.sv"
