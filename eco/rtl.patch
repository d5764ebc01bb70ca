--- a/rtl/harq_combiner.sv
+++ b/rtl/harq_combiner.sv
@@ -20,7 +20,7 @@
   input  logic [OFFSET_W-1:0] in_offset,
   input  logic in_first,
   input  logic in_last,
-  input  logic [1:0] in_rsvd,                      // reserved for a later weighting field
+  input  logic [1:0] in_rsvd,                      // LLR weight, a right shift of 0 to 2
 
   // DRAIN
   output logic dr_valid,
@@ -174,6 +174,7 @@
     .in_offset             (in_offset),
     .in_first              (in_first),
     .in_last               (in_last),
+    .in_rsvd               (in_rsvd),
     .ctx_request           (ctx_request),
     .ctx_process           (ctx_process),
     .ctx_grant             (ctx_grant),
--- a/rtl/harq_pkg.sv
+++ b/rtl/harq_pkg.sv
@@ -29,7 +29,10 @@
   localparam logic [1:0] STATUS_FINAL = 2'd3;
 
   // BUS FROM ADDRESS GENERATION TO THE LANE COLUMNS
+  // The weight comes first so that the other fields keep their bit positions, which name the TX
+  // register's flops in the frozen netlist.
   typedef struct packed {
+    logic [1:0] weight;                            // in_rsvd of the beat
     logic beat_valid;                              // beat writes words A and B
     logic [BANK_BITS-1:0] bank_a;
     logic [ROW_BITS-1:0] row_a;
--- a/rtl/ingest_front.sv
+++ b/rtl/ingest_front.sv
@@ -18,6 +18,7 @@
   input  logic [OFFSET_W-1:0] in_offset,
   input  logic in_first,
   input  logic in_last,
+  input  logic [1:0] in_rsvd,
 
   // CONTEXT READ
   output logic ctx_request,
@@ -61,6 +62,7 @@
   logic [OFFSET_W-1:0] beat_offset;
   logic beat_first;
   logic beat_last;
+  logic [1:0] beat_weight;
   logic advance;
   logic [STRIPE_W-1:0] beat_stripe;
   logic [2:0] beat_bank;
@@ -72,6 +74,7 @@
   logic [PROCESS_BITS-1:0] lookup_process;
   logic [1:0] lookup_rv;
   logic lookup_last;
+  logic [1:0] lookup_weight;
   logic [4:0] lookup_shift;
   logic [STRIPE_W-1:0] lookup_stripe;
   logic [BANK_BITS-1:0] lookup_bank;
@@ -96,6 +99,7 @@
   logic [PROCESSES-1:0] process_ok;
   logic [1:0] check_rv;
   logic check_last;
+  logic [1:0] check_weight;
   logic [GEN_BITS-1:0] check_gen;
   logic check_stale;
   logic [EXPECTED_BITS-1:0] check_expected_m1;
@@ -128,6 +132,7 @@
     .in_offset   (in_offset),
     .in_first    (in_first),
     .in_last     (in_last),
+    .in_rsvd     (in_rsvd),
     .beat_valid  (beat_valid),
     .beat_llr    (beat_llr),
     .beat_process(beat_process),
@@ -135,6 +140,7 @@
     .beat_offset (beat_offset),
     .beat_first  (beat_first),
     .beat_last   (beat_last),
+    .beat_weight (beat_weight),
     .advance     (advance)
   );
 
@@ -194,6 +200,7 @@
     lookup_process <= beat_process;
     lookup_rv <= beat_rv;
     lookup_last <= beat_last;
+    lookup_weight <= beat_weight;
     lookup_shift <= beat_offset[4:0];
     lookup_stripe <= beat_stripe;
     lookup_bank <= beat_bank;
@@ -241,6 +248,7 @@
     check_select <= PROCESSES'(1) << lookup_process;
     check_rv <= lookup_rv;
     check_last <= lookup_last;
+    check_weight <= lookup_weight;
     check_gen <= context_gen;
     check_stale <= context_stale;
     check_expected_m1 <= context_expected_m1;
@@ -321,6 +329,7 @@
     column_bus.first_b <= combine && b_valid && !touched_b;
     column_bus.lane_in_a <= lane_in_a;
     column_bus.llr <= check_llr;
+    column_bus.weight <= check_weight;
     column_bus.drain_bank <= drain_request.bank;
     column_bus.drain_row <= drain_request.row;
     column_bus.drain_touched <= drain_take && touched_drain;
--- a/rtl/ingest_port.sv
+++ b/rtl/ingest_port.sv
@@ -17,6 +17,7 @@
   input  logic [OFFSET_W-1:0] in_offset,
   input  logic in_first,
   input  logic in_last,
+  input  logic [1:0] in_rsvd,
 
   // BEAT IN IN
   output logic beat_valid,
@@ -26,10 +27,13 @@
   output logic [OFFSET_W-1:0] beat_offset,
   output logic beat_first,
   output logic beat_last,
+  output logic [1:0] beat_weight,
   input  logic advance                             // beat moves to LK at this edge
 );
 
+  // The weight comes first so that the skid buffer's other bits keep their positions and names.
   typedef struct packed {
+    logic [1:0] weight;
     logic [LANES*LLR_BITS-1:0] llr;
     logic [PROCESS_BITS-1:0] process;
     logic [1:0] rv;
@@ -51,7 +55,7 @@
   logic skid_clk;
   logic register_clk;
 
-  assign port_beat = {in_llr, in_process, in_rv, in_offset, in_first, in_last};
+  assign port_beat = {in_rsvd, in_llr, in_process, in_rv, in_offset, in_first, in_last};
   assign accept = in_valid && ready_q;
   assign register_free = !beat_valid || advance;
   assign skid_next = (skid_valid || accept) && !register_free;
@@ -106,6 +110,7 @@
   assign beat_offset = held_beat.offset;
   assign beat_first = held_beat.first;
   assign beat_last = held_beat.last;
+  assign beat_weight = held_beat.weight;
 
   // CHECKS
   always_ff @(posedge clk) begin
--- a/rtl/lane_column.sv
+++ b/rtl/lane_column.sv
@@ -47,6 +47,7 @@
   logic ra_drain_valid;
   words_t ra_words;
   llr_t ra_llr;
+  logic [1:0] ra_weight;
   drain_word_t ra_drain;
 
   assign bus_words = '{
@@ -87,6 +88,7 @@
   always_ff @(posedge ra_clk) begin
     ra_words <= bus_words;
     ra_llr <= column_bus.llr[FIRST_LANE +: GROUP_LANES];
+    ra_weight <= column_bus.weight;
     ra_drain <= bus_drain;
   end
 
@@ -123,6 +125,17 @@
     end
   end
 
+  // LLR WEIGHT
+  // Synthesis can name a flop after a wire of the unit on its output. The unit takes the RA
+  // registers whole, and the RA flops then keep their frozen names.
+  llr_t weighted_llr;
+
+  llr_weight u_weight (
+    .llr     (ra_llr),
+    .weight  (ra_weight),
+    .weighted(weighted_llr)
+  );
+
   // RD STAGE
   logic rd_load;
   logic rd_clk;
@@ -158,7 +171,7 @@
   always_ff @(posedge rd_clk) begin
     rd_read_address <= read_address_next;
     rd_words <= ra_words;
-    rd_llr <= ra_llr;
+    rd_llr <= weighted_llr;
     rd_drain <= ra_drain;
   end
 
--- /dev/null
+++ b/rtl/llr_weight.sv
@@ -0,0 +1,46 @@
+// Weights the eight LLRs of a column by a right shift of 0 to 2, rounded half away from zero.
+module llr_weight
+  import harq_pkg::*;
+(
+  input  logic [GROUP_LANES-1:0][LLR_BITS-1:0] llr,
+  input  logic [1:0] weight,                       // in_rsvd of the beat
+  output logic [GROUP_LANES-1:0][LLR_BITS-1:0] weighted
+);
+
+  logic [1:0] shift;
+
+  // Value 3 is read as 2, so bit 1 alone selects the shift of 2
+  assign shift = {weight[1], weight[0] & ~weight[1]};
+
+  for (genvar lane = 0; lane < GROUP_LANES; lane++) begin : g_lane
+    logic signed [LLR_BITS-1:0] truncated;         // floor of llr / 2^shift
+    logic half;                                    // highest bit shifted out
+    logic rest;                                    // lower bit shifted out
+    logic round_up;
+
+    assign truncated = $signed(llr[lane]) >>> shift;
+
+    always_comb begin
+      case (shift)
+        2'd1: begin
+          half = llr[lane][0];
+          rest = 1'b0;
+        end
+        2'd2: begin
+          half = llr[lane][1];
+          rest = llr[lane][0];
+        end
+        default: begin
+          half = 1'b0;
+          rest = 1'b0;
+        end
+      endcase
+    end
+
+    // Floor already rounds a negative value away from zero, so it steps up only above the half.
+    // The sign is read from the port, since a wire of its own would lend its name to the RA flop.
+    assign round_up = half & (~llr[lane][LLR_BITS-1] | rest);
+    assign weighted[lane] = truncated + LLR_BITS'(round_up);
+  end
+
+endmodule
