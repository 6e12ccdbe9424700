# name	cases that must fail	file	text in the patched RTL	faulty text
# \n stands for a line break, and a file of - for revision B's RTL as it is.
banks-ignored	2	pec_engine.sv	.header_waiting  (header_waiting),	.header_waiting  (header_waiting & hold),
read-late	1	reg_file.sv	  logic [31:0] read_value;\n	  logic [31:0] read_value;\n  logic [31:0] read_late;\n\n  always_ff @(posedge clk) begin\n    read_late <= read_value;\n  end\n
read-late	1	reg_file.sv	xfer_rdata <= read_value;	xfer_rdata <= read_late;
freed-bank-early	2	pec_engine.sv	.header_waiting  (header_waiting),	.header_waiting  (header_waiting & ~tile_done),
hold-hides	3,4,5	pec_engine.sv	.header_waiting  (header_waiting),	.header_waiting  (header_waiting & ~hold),
hold-only-idle	4	pec_engine.sv	.header_waiting  (header_waiting),	.header_waiting  (header_waiting & (~hold | engine_idle)),
port-reset-clears-hold	3	pec_engine.sv	.reset           (core_reset),	.reset           (core_reset | reg_reset),
head-ignored	6	shot_intake.sv	assign header_waiting = head_header & ~in_tile & ~open_allowed;	assign header_waiting = ~in_tile & ~open_allowed;
revision-b	2,3,4,5	-	-	-
