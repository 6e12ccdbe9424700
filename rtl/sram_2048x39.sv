// Shot store macro wrapper

module sram_2048x39 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  // The macro's clock pin draws its energy at every edge, access or not, so it
  // is clocked only in the cycles that access it.
  logic access_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clk   (access_clk)
  );

  fakeram7_2048x39 u_macro (
    .clk     (access_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
