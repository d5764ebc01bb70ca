// Arm queue: refuses arms past the last row and holds up to four arms and releases in arrival order.
module arm_queue
  import harq_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // OCCASION ARMS
  input  logic occasion_valid,
  input  arm_command_t occasion_command,

  // REGISTER FILE COMMANDS
  input  logic command_valid,
  input  arm_command_t command,
  output logic command_refused,

  // HEAD
  output logic head_valid,
  output arm_command_t head,
  output logic head_from_axi,
  input  logic pop,

  // EVENTS
  output logic [2:0] level,
  output logic [1:0] refused_arms,                 // arms refused in the previous cycle
  output logic lost_occasion
);

  localparam int DEPTH = 4;

  typedef struct packed {
    arm_command_t command;
    logic from_axi;
  } entry_t;

  logic command_queued;                            // the register file command waits in the queue
  logic command_offered;
  logic occasion_refused;
  logic occasion_push;
  logic command_push;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;

  function automatic logic past_last_row(logic release_process, logic [ROW_BITS-1:0] base, logic [ROW_BITS-1:0] length_m1);
    logic [ROW_BITS:0] end_row;
    end_row = {1'b0, base} + {1'b0, length_m1};
    return !release_process && end_row[ROW_BITS];
  endfunction

  // REFUSAL AND ENTRY
  // The count ignores a pop in the same cycle, because the pop waits on the context request.
  assign command_offered = command_valid && !command_queued;
  assign occasion_refused = occasion_valid && past_last_row(occasion_command.release_process, occasion_command.base, occasion_command.length_m1);
  assign command_refused = command_offered && past_last_row(command.release_process, command.base, command.length_m1);
  assign occasion_push = occasion_valid && !occasion_refused && (count != 3'(DEPTH));
  assign command_push = command_offered && !command_refused && (count + 3'(occasion_push) < 3'(DEPTH));

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      command_queued <= 1'b0;
      refused_arms <= '0;
      lost_occasion <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(occasion_push) + 2'(command_push);
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + 3'(occasion_push) + 3'(command_push) - 3'(pop);
      if (command_push) begin
        command_queued <= 1'b1;
      end else if (pop && head_from_axi) begin
        command_queued <= 1'b0;
      end
      refused_arms <= 2'(occasion_refused) + 2'(command_refused);
      lost_occasion <= occasion_valid && !occasion_refused && !occasion_push;
    end
  end

  assign head_valid = count != '0;
  assign level = count;

  // ENTRIES
  // An occasion and a command in one cycle take two entries, the occasion first.
  entry_t [DEPTH-1:0] entries;
  entry_t first_entry;
  entry_t second_entry;

  assign first_entry = occasion_push ? '{command: occasion_command, from_axi: 1'b0} : '{command: command, from_axi: 1'b1};
  assign second_entry = '{command: command, from_axi: 1'b1};

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic write_first;
    logic write_second;
    logic entry_clk;
    entry_t entry;

    assign write_first = (occasion_push || command_push) && (write_pointer == 2'(index));
    assign write_second = occasion_push && command_push && (write_pointer + 1'b1 == 2'(index));

    clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (write_first || write_second),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_second ? second_entry : first_entry;
    end

    assign entries[index] = entry;
  end

  assign head = entries[read_pointer].command;
  assign head_from_axi = entries[read_pointer].from_axi;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!pop || head_valid);
      assert (count <= 3'(DEPTH));
    end
  end

endmodule
