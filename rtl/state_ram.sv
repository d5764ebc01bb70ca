// Process state macro, 64 entries of 28 bits, single port.
module state_ram (
  input  logic clk,
  input  logic scan_en,
  input  logic enable,
  input  logic write_enable,
  input  logic [5:0] address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data                    // valid in the cycle after a read
);

  // CLOCK GATE
  // The clock pin draws its full clock energy on every edge, so the macro is clocked only in
  // cycles with an access.
  logic gated_clk;

  clock_gate u_gate (
    .clk      (clk),
    .enable   (enable),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  fakeram7_64x28 u_macro (
    .clk    (gated_clk),
    .ce_in  (enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
