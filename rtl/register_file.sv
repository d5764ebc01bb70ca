// Register file of the slice, serving AXI requests in the core clock domain.
module register_file
  import harq_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic axi_reset,
  input  logic axi_phase,
  input  logic scan_en,

  // REQUEST FROM THE AXI SLAVE
  input  logic request_toggle,
  input  logic request_write,
  input  logic [11:2] request_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] request_data,                // reserved bits unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0] request_strobe,
  input  logic write_offer,
  input  logic read_offer,
  output logic write_open,                         // AXI readies
  output logic read_open,
  output logic response_toggle,
  output logic response_error,
  output logic [31:0] response_data,

  // CONFIGURATION
  output logic [1:0] drain_shift,
  output logic [4:0] early_count,
  output logic [EXPECTED_BITS-1:0] cg_expected_m1,

  // PROCESS CONTROL
  output logic command_valid,
  output arm_command_t command,
  input  logic command_done,
  input  logic command_refused,
  output logic map_write_valid,
  output logic map_read_valid,
  output logic [5:0] map_index,
  output map_entry_t map_write_entry,
  input  logic map_done,
  input  map_entry_t map_read_entry,
  output logic state_read_valid,
  output logic [PROCESS_BITS-1:0] state_read_process,
  input  logic state_read_done,
  input  logic [31:0] state_read_data,

  // EVENTS AND STATUS
  input  logic [1:0] refused_arms,
  input  logic lost_occasion,
  input  logic unexpected_result,
  input  logic stale_result,
  input  logic dropped_beat,
  input  logic offset_error,
  input  logic [2:0] arm_queue_level,
  input  logic drain_running,
  input  logic fifo_nonempty
);

  // ADDRESS MAP
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONFIG_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] COUNTER_ADDRESS = 12'h010;
  localparam logic [11:0] COMMAND_ADDRESS = 12'h040;
  localparam logic [3:0] MAP_PAGE = 4'h4;          // 0x400 to 0x4FC
  localparam logic [3:0] STATE_PAGE = 4'h8;        // 0x800 to 0x8FC
  localparam logic [31:0] ID_VALUE = 32'h4851_0001;
  localparam int COUNTERS = 6;

  logic [COUNTERS-1:0] counter_hit;
  logic [COUNTERS-1:0][1:0] counter_events;
  logic [COUNTERS-1:0] counter_clear;
  logic [COUNTERS-1:0][15:0] counter_value;
  logic is_config;
  logic is_command;
  logic is_map;
  logic is_state;
  logic readable;
  logic writable;
  logic request_error;
  logic [31:0] register_value;
  logic pending;
  logic busy;
  logic take;
  logic forward;
  logic answer_now;
  logic done;
  logic respond;
  logic abandoned;                                 // answer dropped after an AXI reset
  logic next_error;
  logic [31:0] next_data;
  logic config_clk;
  logic held_clk;
  logic response_clk;
  logic axi_high;                                  // axi_clk is high: the next clk edge is not an AXI edge
  logic answer_toggle;
  logic answer_error;
  logic [31:0] answer_data;
  logic publish_clk;

  // DECODE
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter_hit
    assign counter_hit[index] = request_address == COUNTER_ADDRESS[11:2] + 10'(index);
  end

  assign is_config = request_address == CONFIG_ADDRESS[11:2];
  assign is_command = request_address == COMMAND_ADDRESS[11:2];
  assign is_map = request_address[11:8] == MAP_PAGE;
  assign is_state = request_address[11:8] == STATE_PAGE;

  assign readable = request_address == ID_ADDRESS[11:2] || is_config || request_address == STATUS_ADDRESS[11:2]
                    || (|counter_hit) || is_map || is_state;
  assign writable = is_config || (|counter_hit) || is_command || is_map;
  assign request_error = request_write ? !writable || request_strobe != 4'hF : !readable;

  // READ MUX
  always_comb begin
    case (request_address)
      ID_ADDRESS[11:2]: register_value = ID_VALUE;
      CONFIG_ADDRESS[11:2]: register_value = {12'd0, cg_expected_m1, 3'd0, early_count, 6'd0, drain_shift};
      STATUS_ADDRESS[11:2]: register_value = {22'd0, fifo_nonempty, drain_running, 5'd0, arm_queue_level};
      COUNTER_ADDRESS[11:2] + 10'd0: register_value = {16'd0, counter_value[0]};
      COUNTER_ADDRESS[11:2] + 10'd1: register_value = {16'd0, counter_value[1]};
      COUNTER_ADDRESS[11:2] + 10'd2: register_value = {16'd0, counter_value[2]};
      COUNTER_ADDRESS[11:2] + 10'd3: register_value = {16'd0, counter_value[3]};
      COUNTER_ADDRESS[11:2] + 10'd4: register_value = {16'd0, counter_value[4]};
      COUNTER_ADDRESS[11:2] + 10'd5: register_value = {16'd0, counter_value[5]};
      default: register_value = '0;
    endcase
  end

  // REQUEST FLOW
  // Registers answer in the cycle the request is taken. PROC_CMD, OCC_MAP and PROC_STATE wait for
  // process control.
  assign pending = request_toggle != answer_toggle;
  assign busy = command_valid || map_write_valid || map_read_valid || state_read_valid;
  assign take = pending && !busy && !reset && !axi_reset;
  assign forward = take && !request_error && (is_command || is_map || is_state);
  assign answer_now = take && !forward;
  assign done = (command_valid && command_done) || ((map_write_valid || map_read_valid) && map_done)
                || (state_read_valid && state_read_done);
  assign respond = answer_now || (done && !abandoned);

  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
      map_write_valid <= 1'b0;
      map_read_valid <= 1'b0;
      state_read_valid <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      if (forward) begin
        command_valid <= request_write && is_command;
        map_write_valid <= request_write && is_map;
        map_read_valid <= !request_write && is_map;
        state_read_valid <= !request_write && is_state;
      end else if (done) begin
        command_valid <= 1'b0;
        map_write_valid <= 1'b0;
        map_read_valid <= 1'b0;
        state_read_valid <= 1'b0;
      end
      abandoned <= busy && (abandoned || axi_reset);
    end
  end

  // HELD REQUEST
  // The AXI slave can take a new transfer after its own reset while this one is still with process
  // control, so the fields are copied here.
  clock_gate u_held_gate (
    .clk      (clk),
    .enable   (forward),
    .scan_en  (scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    command.release_process <= request_data[31];
    command.process <= request_data[5:0];
    command.base <= request_data[14:8];
    command.length_m1 <= request_data[22:16];
    command.expected_m1 <= request_data[27:24];
    map_write_entry.valid <= request_data[31];
    map_write_entry.process <= request_data[21:16];
    map_write_entry.base <= request_data[6:0];
    map_write_entry.length_m1 <= request_data[14:8];
    map_index <= request_address[7:2];
  end

  assign state_read_process = map_index;

  // RESPONSE
  always_comb begin
    next_error = 1'b0;
    next_data = '0;
    if (answer_now) begin
      next_error = request_error;
      if (!request_error && !request_write) begin
        next_data = register_value;
      end
    end else if (command_valid) begin
      next_error = command_refused;
    end else if (map_read_valid) begin
      next_data = {map_read_entry.valid, 9'd0, map_read_entry.process, 1'b0, map_read_entry.length_m1, 1'b0,
                   map_read_entry.base};
    end else if (state_read_valid) begin
      next_data = state_read_data;
    end
  end

  // In either reset the toggles are kept equal. A request cut by the core reset is answered with SLVERR.
  always_ff @(posedge clk) begin
    if (reset) begin
      answer_toggle <= request_toggle;
      if (pending) begin
        answer_error <= 1'b1;
      end
    end else if (axi_reset) begin
      answer_toggle <= request_toggle;
    end else if (respond) begin
      answer_toggle <= !answer_toggle;
      answer_error <= next_error;
    end
  end

  clock_gate u_response_gate (
    .clk      (clk),
    .enable   ((reset && pending) || respond),
    .scan_en  (scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    answer_data <= reset ? '0 : next_data;
  end

  // PUBLISHED RESPONSE
  // The answer goes to the AXI domain only on clk edges where axi_clk falls, so that no AXI register
  // samples a core register on the edge that changes it. Zero-delay simulation of the netlist orders
  // such a pair arbitrarily.
  always_ff @(posedge clk) begin
    axi_high <= axi_phase;
  end

  clock_gate u_publish_gate (
    .clk      (clk),
    .enable   (axi_high),
    .scan_en  (scan_en),
    .gated_clk(publish_clk)
  );

  always_ff @(posedge publish_clk) begin
    write_open <= write_offer && !reset && !axi_reset;
    read_open <= read_offer && !reset && !axi_reset;
    response_toggle <= answer_toggle;
    response_error <= answer_error;
    response_data <= answer_data;
  end

  // CONFIG
  clock_gate u_config_gate (
    .clk      (clk),
    .enable   (reset || (answer_now && request_write && !request_error && is_config)),
    .scan_en  (scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      drain_shift <= '0;
      early_count <= '0;
      cg_expected_m1 <= '0;
    end else begin
      drain_shift <= request_data[1:0];
      early_count <= request_data[12:8];
      cg_expected_m1 <= request_data[19:16];
    end
  end

  // COUNTERS
  // Only the refused-arm counter has two sources that can meet, an occasion and a command.
  assign counter_events = {{1'b0, lost_occasion}, {1'b0, stale_result}, {1'b0, unexpected_result},
    {1'b0, offset_error}, {1'b0, dropped_beat}, refused_arms};
  assign counter_clear = (answer_now && request_write && !request_error) ? counter_hit : '0;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    event_counter u_counter (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .events     (counter_events[index]),
      .clear      (counter_clear[index]),
      .count      (counter_value[index])
    );
  end

  // CHECKS
  logic [3:0] request_valids;

  assign request_valids = {command_valid, map_write_valid, map_read_valid, state_read_valid};

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((request_valids & (request_valids - 4'd1)) == '0);
    end
  end

endmodule
