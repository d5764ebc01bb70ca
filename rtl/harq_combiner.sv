// HARQ combiner slice: PUSCH repetition soft-combining ahead of the LDPC decoder.
module harq_combiner
  import harq_pkg::*;
#(
  parameter int NUM_BANKS = 4,
  localparam int OFFSET_W = offset_bits(NUM_BANKS)
) (
  // CLOCK AND RESET
  input  logic clk,
  input  logic axi_phase,
  input  logic rst_n,
  input  logic axi_rst_n,

  // INGEST
  input  logic in_valid,
  output logic in_ready,
  input  logic [LANES*LLR_BITS-1:0] in_llr,
  input  logic [PROCESS_BITS-1:0] in_process,
  input  logic [1:0] in_rv,
  input  logic [OFFSET_W-1:0] in_offset,
  input  logic in_first,
  input  logic in_last,
  input  logic [1:0] in_rsvd,                      // reserved for a later weighting field

  // DRAIN
  output logic dr_valid,
  input  logic dr_ready,
  output logic [LANES*LLR_BITS-1:0] dr_llr,
  output logic [PROCESS_BITS-1:0] dr_process,
  output logic dr_first,
  output logic dr_last,

  // DECODER RESULT
  input  logic res_valid,
  input  logic [PROCESS_BITS-1:0] res_process,
  input  logic res_crc_pass,

  // OCCASION
  input  logic occ_valid,
  input  logic [5:0] occ_index,

  // AXI4-LITE
  input  logic [11:0] axi_awaddr,
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  input  logic axi_wvalid,
  output logic axi_wready,
  output logic [1:0] axi_bresp,
  output logic axi_bvalid,
  input  logic axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic axi_arvalid,
  output logic axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic axi_rvalid,
  input  logic axi_rready,

  // TEST
  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Chains are stitched after placement; these ports are connected then.
  assign scan_out = '0;

  // CLOCKS AND RESETS
  logic axi_clk;
  logic core_reset;
  logic axi_reset;

  clock_wrapper u_clocks (
    .clk      (clk),
    .axi_phase(axi_phase),
    .test_mode(test_mode),
    .axi_clk  (axi_clk)
  );

  reset_sync u_core_reset_sync (
    .clk    (clk),
    .reset_n(rst_n),
    .reset  (core_reset)
  );

  reset_sync u_axi_reset_sync (
    .clk    (axi_clk),
    .reset_n(axi_rst_n),
    .reset  (axi_reset)
  );

  // CONFIGURATION
  logic [1:0] drain_shift;
  logic [4:0] early_count;
  logic [EXPECTED_BITS-1:0] cg_expected_m1;

  // FRONT TO PROCESS CONTROL
  logic ctx_request;
  logic [PROCESS_BITS-1:0] ctx_process;
  logic ctx_grant;
  state_entry_t ctx_entry;
  logic [GEN_BITS-1:0] ctx_gen;
  logic [PROCESSES-1:0] process_accepting;
  logic [PROCESSES-1:0][GEN_BITS-1:0] process_gen;
  logic last_event_valid;
  logic [PROCESS_BITS-1:0] last_event_process;
  logic [1:0] last_event_rv;
  logic [EXPECTED_BITS-1:0] last_event_expected_m1;
  logic touched_clear_valid;
  logic [ROW_BITS-1:0] touched_clear_base;
  logic [ROW_BITS-1:0] touched_clear_length_m1;
  logic drain_request_valid;
  drain_request_t drain_request;
  logic drain_request_ready;
  logic dropped_beat;
  logic offset_error;

  // FRONT TO COLUMNS
  column_bus_t column_bus;
  logic [GROUPS-1:0] slice_valid;
  logic [GROUPS-1:0][GROUP_LANES*LLR_BITS-1:0] slice_llr;
  logic drain_credit_return;
  logic fifo_nonempty;

  // REGISTER FILE TO PROCESS CONTROL
  logic command_valid;
  arm_command_t command;
  logic command_done;
  logic command_refused;
  logic map_write_valid;
  logic map_read_valid;
  logic [5:0] map_index;
  map_entry_t map_write_entry;
  logic map_done;
  map_entry_t map_read_entry;
  logic state_read_valid;
  logic [PROCESS_BITS-1:0] state_read_process;
  logic state_read_done;
  logic [31:0] state_read_data;
  logic [1:0] refused_arms;
  logic lost_occasion;
  logic unexpected_result;
  logic stale_result;
  logic [2:0] arm_queue_level;
  logic drain_running;

  // AXI SLAVE TO REGISTER FILE
  logic request_toggle;
  logic request_write;
  logic [11:2] request_address;
  logic [31:0] request_data;
  logic [3:0] request_strobe;
  logic write_offer;
  logic read_offer;
  logic write_open;
  logic read_open;
  logic response_toggle;
  logic response_error;
  logic [31:0] response_data;

  // INGEST, CONTEXT AND ADDRESS GENERATION
  ingest_front #(.NUM_BANKS(NUM_BANKS)) u_front (
    .clk                   (clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .in_valid              (in_valid),
    .in_ready              (in_ready),
    .in_llr                (in_llr),
    .in_process            (in_process),
    .in_rv                 (in_rv),
    .in_offset             (in_offset),
    .in_first              (in_first),
    .in_last               (in_last),
    .ctx_request           (ctx_request),
    .ctx_process           (ctx_process),
    .ctx_grant             (ctx_grant),
    .ctx_entry             (ctx_entry),
    .ctx_gen               (ctx_gen),
    .process_accepting     (process_accepting),
    .process_gen           (process_gen),
    .last_event_valid      (last_event_valid),
    .last_event_process    (last_event_process),
    .last_event_rv         (last_event_rv),
    .last_event_expected_m1(last_event_expected_m1),
    .touched_clear_valid   (touched_clear_valid),
    .touched_clear_base    (touched_clear_base),
    .touched_clear_length_m1(touched_clear_length_m1),
    .drain_request_valid   (drain_request_valid),
    .drain_request         (drain_request),
    .drain_request_ready   (drain_request_ready),
    .dropped_beat          (dropped_beat),
    .offset_error          (offset_error),
    .column_bus            (column_bus)
  );

  // LANE COLUMNS
  for (genvar group = 0; group < GROUPS; group++) begin : g_column
    lane_column #(.NUM_BANKS(NUM_BANKS), .GROUP(group)) u_column (
      .clk        (clk),
      .reset      (core_reset),
      .scan_en    (scan_en),
      .drain_shift(drain_shift),
      .column_bus (column_bus),
      .slice_valid(slice_valid[group]),
      .slice_llr  (slice_llr[group])
    );
  end

  // DRAIN OUTPUT
  output_fifo u_output_fifo (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .column_bus   (column_bus),
    .slice_valid  (slice_valid),
    .slice_llr    (slice_llr),
    .dr_valid     (dr_valid),
    .dr_ready     (dr_ready),
    .dr_llr       (dr_llr),
    .dr_process   (dr_process),
    .dr_first     (dr_first),
    .dr_last      (dr_last),
    .credit_return(drain_credit_return),
    .nonempty     (fifo_nonempty)
  );

  // PROCESS CONTROL
  process_control #(.NUM_BANKS(NUM_BANKS)) u_control (
    .clk                   (clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .occ_valid             (occ_valid),
    .occ_index             (occ_index),
    .res_valid             (res_valid),
    .res_process           (res_process),
    .res_crc_pass          (res_crc_pass),
    .ctx_request           (ctx_request),
    .ctx_process           (ctx_process),
    .ctx_grant             (ctx_grant),
    .ctx_entry             (ctx_entry),
    .ctx_gen               (ctx_gen),
    .process_accepting     (process_accepting),
    .process_gen           (process_gen),
    .last_event_valid      (last_event_valid),
    .last_event_process    (last_event_process),
    .last_event_rv         (last_event_rv),
    .last_event_expected_m1(last_event_expected_m1),
    .touched_clear_valid   (touched_clear_valid),
    .touched_clear_base    (touched_clear_base),
    .touched_clear_length_m1(touched_clear_length_m1),
    .drain_request_valid   (drain_request_valid),
    .drain_request         (drain_request),
    .drain_request_ready   (drain_request_ready),
    .drain_credit_return   (drain_credit_return),
    .early_count           (early_count),
    .cg_expected_m1        (cg_expected_m1),
    .command_valid         (command_valid),
    .command               (command),
    .command_done          (command_done),
    .command_refused       (command_refused),
    .map_write_valid       (map_write_valid),
    .map_read_valid        (map_read_valid),
    .map_index             (map_index),
    .map_write_entry       (map_write_entry),
    .map_done              (map_done),
    .map_read_entry        (map_read_entry),
    .state_read_valid      (state_read_valid),
    .state_read_process    (state_read_process),
    .state_read_done       (state_read_done),
    .state_read_data       (state_read_data),
    .refused_arms          (refused_arms),
    .lost_occasion         (lost_occasion),
    .unexpected_result     (unexpected_result),
    .stale_result          (stale_result),
    .arm_queue_level       (arm_queue_level),
    .drain_running         (drain_running)
  );

  // REGISTER INTERFACE
  axi_slave u_axi_slave (
    .axi_clk        (axi_clk),
    .axi_reset      (axi_reset),
    .scan_en        (scan_en),
    .axi_awaddr     (axi_awaddr),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_araddr     (axi_araddr),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .request_strobe (request_strobe),
    .response_toggle(response_toggle),
    .response_error (response_error),
    .response_data  (response_data),
    .write_offer    (write_offer),
    .read_offer     (read_offer),
    .write_open     (write_open),
    .read_open      (read_open)
  );

  register_file u_registers (
    .clk               (clk),
    .reset             (core_reset),
    .axi_reset         (axi_reset),
    .axi_phase         (axi_phase),
    .scan_en           (scan_en),
    .request_toggle    (request_toggle),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_strobe    (request_strobe),
    .write_offer       (write_offer),
    .read_offer        (read_offer),
    .write_open        (write_open),
    .read_open         (read_open),
    .response_toggle   (response_toggle),
    .response_error    (response_error),
    .response_data     (response_data),
    .drain_shift       (drain_shift),
    .early_count       (early_count),
    .cg_expected_m1    (cg_expected_m1),
    .command_valid     (command_valid),
    .command           (command),
    .command_done      (command_done),
    .command_refused   (command_refused),
    .map_write_valid   (map_write_valid),
    .map_read_valid    (map_read_valid),
    .map_index         (map_index),
    .map_write_entry   (map_write_entry),
    .map_done          (map_done),
    .map_read_entry    (map_read_entry),
    .state_read_valid  (state_read_valid),
    .state_read_process(state_read_process),
    .state_read_done   (state_read_done),
    .state_read_data   (state_read_data),
    .refused_arms      (refused_arms),
    .lost_occasion     (lost_occasion),
    .unexpected_result (unexpected_result),
    .stale_result      (stale_result),
    .dropped_beat      (dropped_beat),
    .offset_error      (offset_error),
    .arm_queue_level   (arm_queue_level),
    .drain_running     (drain_running),
    .fifo_nonempty     (fifo_nonempty)
  );

endmodule
