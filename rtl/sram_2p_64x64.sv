// Two-port 64x64 register file wrapper

module sram_2p_64x64 (
  input  logic        clk,
  input  logic        read,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        write,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  // Each clock pin of the macro draws its energy at every edge, access or not,
  // so each port is clocked only in the cycles that access it.
  logic read_clk;
  logic write_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (1'b0),
    .gated_clk   (read_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (1'b0),
    .gated_clk   (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (write_clk),
    .wen_in    (write),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
