`verilator_config
// The cell and macro models are bench code; lint only the units.
lint_off -file "*tb/models/*"
