// Sixteen-bit event counter that adds up to two events a cycle, saturates and is cleared by a register write.
module event_counter (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic [1:0] events,                       // events of this cycle
  input  logic clear,
  output logic [15:0] count
);

  logic counter_clk;
  logic [16:0] sum;

  assign sum = {1'b0, count} + {15'd0, events};

  clock_gate u_counter_gate (
    .clk      (clk),
    .enable   (reset || clear || ((events != 2'd0) && !(&count))),
    .scan_en  (scan_en),
    .gated_clk(counter_clk)
  );

  // A clear wins, and an event in the same cycle is lost.
  always_ff @(posedge counter_clk) begin
    if (reset || clear) begin
      count <= '0;
    end else if (sum[16]) begin
      count <= '1;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
