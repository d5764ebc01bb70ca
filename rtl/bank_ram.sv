// One accumulator macro: 128 words of eight lanes, one read and one masked write per cycle.
module bank_ram (
  input  logic clk,
  input  logic scan_en,
  input  logic read_enable,
  input  logic [6:0] read_address,
  output logic [63:0] read_data,                   // valid in the cycle after read_enable, then held
  input  logic write_enable,
  input  logic [6:0] write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // PORT CLOCK GATES
  // Each clock pin draws its full clock energy on every edge, whether the port is enabled or
  // not, so each port's clock runs only in cycles whose enable the macro samples.
  logic read_clk;
  logic write_clk;

  clock_gate u_read_gate (
    .clk      (clk),
    .enable   (read_enable),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  clock_gate u_write_gate (
    .clk      (clk),
    .enable   (write_enable),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk     (read_clk),
    .wclk     (write_clk),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(read_data),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in (write_mask)
  );

endmodule
