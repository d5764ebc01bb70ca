// Process control: process state, arms, occasions, decoder results and the drain engine.
module process_control
  import harq_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // OCCASION
  input  logic occ_valid,
  input  logic [5:0] occ_index,

  // DECODER RESULT
  input  logic res_valid,
  input  logic [PROCESS_BITS-1:0] res_process,
  input  logic res_crc_pass,

  // CONTEXT READ
  input  logic ctx_request,
  input  logic [PROCESS_BITS-1:0] ctx_process,
  output logic ctx_grant,
  output state_entry_t ctx_entry,
  output logic [GEN_BITS-1:0] ctx_gen,

  // PROCESS STATE TO THE FRONT
  output logic [PROCESSES-1:0] process_accepting,
  output logic [PROCESSES-1:0][GEN_BITS-1:0] process_gen,
  input  logic last_event_valid,
  input  logic [PROCESS_BITS-1:0] last_event_process,
  input  logic [1:0] last_event_rv,
  input  logic [EXPECTED_BITS-1:0] last_event_expected_m1,
  output logic touched_clear_valid,
  output logic [ROW_BITS-1:0] touched_clear_base,
  output logic [ROW_BITS-1:0] touched_clear_length_m1,

  // DRAIN
  output logic drain_request_valid,
  output drain_request_t drain_request,
  input  logic drain_request_ready,
  input  logic drain_credit_return,

  // CONFIGURATION
  input  logic [4:0] early_count,
  input  logic [EXPECTED_BITS-1:0] cg_expected_m1,

  // REGISTER FILE
  input  logic command_valid,
  input  arm_command_t command,
  output logic command_done,
  output logic command_refused,
  input  logic map_write_valid,
  input  logic map_read_valid,
  input  logic [5:0] map_index,
  input  map_entry_t map_write_entry,
  output logic map_done,
  output map_entry_t map_read_entry,
  input  logic state_read_valid,
  input  logic [PROCESS_BITS-1:0] state_read_process,
  output logic state_read_done,
  output logic [31:0] state_read_data,

  // EVENTS AND STATUS
  output logic [1:0] refused_arms,
  output logic lost_occasion,
  output logic unexpected_result,
  output logic stale_result,
  output logic [2:0] arm_queue_level,
  output logic drain_running
);

  // ARM QUEUE
  logic occasion_arm_valid;
  arm_command_t occasion_arm;
  logic head_valid;
  arm_command_t head;
  logic head_from_axi;
  logic arm_grant;

  arm_queue u_arm_queue (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .occasion_valid  (occasion_arm_valid),
    .occasion_command(occasion_arm),
    .command_valid   (command_valid),
    .command         (command),
    .command_refused (command_refused),
    .head_valid      (head_valid),
    .head            (head),
    .head_from_axi   (head_from_axi),
    .pop             (arm_grant),
    .level           (arm_queue_level),
    .refused_arms    (refused_arms),
    .lost_occasion   (lost_occasion)
  );

  // OCCASION MAP
  logic map_ram_enable;
  logic map_ram_write_enable;
  logic [5:0] map_ram_address;
  map_entry_t map_ram_write_data;
  map_entry_t map_ram_read_data;

  occasion_map u_occasion_map (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .occ_valid       (occ_valid),
    .occ_index       (occ_index),
    .cg_expected_m1  (cg_expected_m1),
    .arm_valid       (occasion_arm_valid),
    .arm             (occasion_arm),
    .map_write_valid (map_write_valid),
    .map_read_valid  (map_read_valid),
    .map_index       (map_index),
    .map_write_entry (map_write_entry),
    .map_done        (map_done),
    .map_read_entry  (map_read_entry),
    .ram_enable      (map_ram_enable),
    .ram_write_enable(map_ram_write_enable),
    .ram_address     (map_ram_address),
    .ram_write_data  (map_ram_write_data),
    .ram_read_data   (map_ram_read_data)
  );

  map_ram u_map_ram (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (map_ram_enable),
    .write_enable(map_ram_write_enable),
    .address     (map_ram_address),
    .write_data  (map_ram_write_data),
    .read_data   (map_ram_read_data)
  );

  // PROCESS STATE
  logic drain_start_request;
  logic [PROCESS_BITS-1:0] drain_start_process;
  logic drain_start_grant;
  logic drain_start;
  logic drain_close;
  logic [PROCESS_BITS-1:0] drain_close_process;
  logic writeback_capture;
  logic [PROCESS_BITS-1:0] writeback_process;
  logic [PROCESSES-1:0] drain_eligible;
  logic [PROCESSES-1:0] arm_stale;
  logic [PROCESSES-1:0] dirty;
  logic [PROCESSES-1:0][2:0] process_status;
  logic [PROCESSES-1:0][RECEIVED_BITS-1:0] process_received;
  logic [PROCESSES-1:0][1:0] process_last_rv;

  process_state u_process_state (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .early_count           (early_count),
    .arm_effect            (arm_grant),
    .arm_process           (head.process),
    .arm_release           (head.release_process),
    .last_event_valid      (last_event_valid),
    .last_event_process    (last_event_process),
    .last_event_rv         (last_event_rv),
    .last_event_expected_m1(last_event_expected_m1),
    .res_valid             (res_valid),
    .res_process           (res_process),
    .res_crc_pass          (res_crc_pass),
    .drain_start           (drain_start),
    .drain_start_process   (drain_start_process),
    .drain_close           (drain_close),
    .drain_close_process   (drain_close_process),
    .writeback_capture     (writeback_capture),
    .writeback_process     (writeback_process),
    .process_accepting     (process_accepting),
    .process_gen           (process_gen),
    .drain_eligible        (drain_eligible),
    .arm_stale             (arm_stale),
    .dirty                 (dirty),
    .process_status        (process_status),
    .process_received      (process_received),
    .process_last_rv       (process_last_rv),
    .unexpected_result     (unexpected_result),
    .stale_result          (stale_result)
  );

  // ARM ENTRY
  state_entry_t arm_entry;

  assign arm_entry.status = {arm_stale[head.process], head.release_process ? STATUS_FREE : STATUS_ACCUMULATING};
  assign arm_entry.base = head.base;
  assign arm_entry.length_m1 = head.length_m1;
  assign arm_entry.expected_m1 = head.expected_m1;
  assign arm_entry.received = '0;
  assign arm_entry.last_rv = '0;

  // ARM EFFECT
  assign touched_clear_valid = arm_grant && !head.release_process;
  assign touched_clear_base = head.base;
  assign touched_clear_length_m1 = head.length_m1;
  assign command_done = (arm_grant && head_from_axi) || command_refused;

  // STATE SRAM PORT
  logic state_ram_enable;
  logic state_ram_write_enable;
  logic [PROCESS_BITS-1:0] state_ram_address;
  state_entry_t state_ram_write_data;
  state_entry_t state_ram_read_data;

  state_port u_state_port (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .ctx_request       (ctx_request),
    .ctx_process       (ctx_process),
    .ctx_grant         (ctx_grant),
    .ctx_gen           (ctx_gen),
    .process_gen       (process_gen),
    .arm_request       (head_valid),
    .arm_process       (head.process),
    .arm_entry         (arm_entry),
    .arm_grant         (arm_grant),
    .drain_read_request(drain_start_request),
    .drain_read_process(drain_start_process),
    .drain_read_grant  (drain_start_grant),
    .state_read_valid  (state_read_valid),
    .state_read_process(state_read_process),
    .state_read_done   (state_read_done),
    .state_read_data   (state_read_data),
    .dirty             (dirty),
    .process_status    (process_status),
    .process_received  (process_received),
    .process_last_rv   (process_last_rv),
    .writeback_capture (writeback_capture),
    .writeback_process (writeback_process),
    .ram_enable        (state_ram_enable),
    .ram_write_enable  (state_ram_write_enable),
    .ram_address       (state_ram_address),
    .ram_write_data    (state_ram_write_data),
    .ram_read_data     (state_ram_read_data)
  );

  state_ram u_state_ram (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (state_ram_enable),
    .write_enable(state_ram_write_enable),
    .address     (state_ram_address),
    .write_data  (state_ram_write_data),
    .read_data   (state_ram_read_data)
  );

  assign ctx_entry = state_ram_read_data;

  // DRAIN ENGINE
  drain_engine #(.NUM_BANKS(NUM_BANKS)) u_drain_engine (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .eligible           (drain_eligible),
    .start_request      (drain_start_request),
    .start_process      (drain_start_process),
    .start_grant        (drain_start_grant),
    .start              (drain_start),
    .read_base          (state_ram_read_data.base),
    .read_length_m1     (state_ram_read_data.length_m1),
    .drain_request_valid(drain_request_valid),
    .drain_request      (drain_request),
    .drain_request_ready(drain_request_ready),
    .drain_credit_return(drain_credit_return),
    .close              (drain_close),
    .close_process      (drain_close_process),
    .running            (drain_running)
  );

endmodule
