// State SRAM port: one access a cycle among context reads, arms, drain starts, status reads and write-backs.
module state_port
  import harq_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // CONTEXT READ
  input  logic ctx_request,
  input  logic [PROCESS_BITS-1:0] ctx_process,
  output logic ctx_grant,
  output logic [GEN_BITS-1:0] ctx_gen,
  input  logic [PROCESSES-1:0][GEN_BITS-1:0] process_gen,

  // ARM OR RELEASE WRITE
  input  logic arm_request,
  input  logic [PROCESS_BITS-1:0] arm_process,
  input  state_entry_t arm_entry,
  output logic arm_grant,

  // DRAIN START READ
  input  logic drain_read_request,
  input  logic [PROCESS_BITS-1:0] drain_read_process,
  output logic drain_read_grant,

  // STATUS READ
  input  logic state_read_valid,
  input  logic [PROCESS_BITS-1:0] state_read_process,
  output logic state_read_done,
  output logic [31:0] state_read_data,

  // DYNAMIC FIELDS FROM THE FLIP-FLOPS
  input  logic [PROCESSES-1:0] dirty,
  input  logic [PROCESSES-1:0][2:0] process_status,
  input  logic [PROCESSES-1:0][RECEIVED_BITS-1:0] process_received,
  input  logic [PROCESSES-1:0][1:0] process_last_rv,
  output logic writeback_capture,
  output logic [PROCESS_BITS-1:0] writeback_process,

  // STATE SRAM
  output logic ram_enable,
  output logic ram_write_enable,
  output logic [PROCESS_BITS-1:0] ram_address,
  output state_entry_t ram_write_data,
  input  state_entry_t ram_read_data
);

  typedef enum logic [1:0] {
    WB_IDLE,
    WB_READ,
    WB_FETCH,
    WB_WRITE
  } writeback_state_t;

  writeback_state_t writeback_state;
  logic ingest_previous;                           // ingest had the port in the previous cycle
  logic status_pending;                            // status read granted and not yet answered
  logic status_request;
  logic writeback_read;
  logic writeback_write;
  logic other_request;
  logic urgent_request;                            // may take the cycle after a context read
  logic ingest_grant;
  logic other_grant;
  logic status_grant;
  logic writeback_read_grant;
  logic writeback_write_grant;
  logic abandon;
  logic [PROCESS_BITS-1:0] other_address;
  logic other_write;
  state_entry_t writeback_entry;

  // REQUESTS OTHER THAN INGEST
  // These come from flip-flops and are ordered ahead of the late context request. A write-back
  // never makes ingest yield, so it takes only cycles that no other request wants.
  assign status_request = state_read_valid && !status_pending;
  assign writeback_read = writeback_state == WB_READ;
  assign writeback_write = writeback_state == WB_WRITE;
  assign urgent_request = arm_request || drain_read_request || status_request;
  assign other_request = urgent_request || writeback_read || writeback_write;

  always_comb begin
    other_address = writeback_process;
    other_write = 1'b0;
    if (arm_request) begin
      other_address = arm_process;
      other_write = 1'b1;
    end else if (drain_read_request) begin
      other_address = drain_read_process;
    end else if (status_request) begin
      other_address = state_read_process;
    end else if (writeback_write) begin
      other_write = 1'b1;
    end
  end

  // GRANT
  assign ingest_grant = ctx_request && !(ingest_previous && urgent_request);
  assign other_grant = other_request && !ingest_grant;
  assign arm_grant = other_grant && arm_request;
  assign drain_read_grant = other_grant && !arm_request && drain_read_request;
  assign status_grant = other_grant && !arm_request && !drain_read_request && status_request;
  assign writeback_read_grant = other_grant && !arm_request && !drain_read_request && !status_request && writeback_read;
  assign writeback_write_grant = other_grant && !arm_request && !drain_read_request && !status_request && writeback_write;
  assign ctx_grant = ingest_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      ingest_previous <= 1'b0;
    end else begin
      ingest_previous <= ingest_grant;
    end
  end

  // SRAM
  assign ram_enable = ingest_grant || other_request;
  assign ram_write_enable = !ingest_grant && other_write;
  assign ram_address = ingest_grant ? ctx_process : other_address;
  assign ram_write_data = arm_request ? arm_entry : writeback_entry;

  // CONTEXT GENERATION
  always_ff @(posedge clk) begin
    ctx_gen <= process_gen[ctx_process];
  end

  // STATUS READ
  // Static fields come from the SRAM, dynamic ones from the flip-flops in the data cycle. An arm
  // of the process cannot take effect between the two, so they belong to the same arm.
  logic status_fetch;
  logic status_clk;
  logic [PROCESS_BITS-1:0] status_process;         // local copy, the request holds it
  logic [2:0] read_status;
  logic [31:0] read_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      status_pending <= 1'b0;
      status_fetch <= 1'b0;
      state_read_done <= 1'b0;
    end else begin
      status_fetch <= status_grant;
      state_read_done <= status_fetch;
      if (status_grant) begin
        status_pending <= 1'b1;
      end else if (state_read_done) begin
        status_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    status_process <= state_read_process;
  end

  assign read_status = process_status[status_process];

  always_comb begin
    read_word = '0;
    read_word[1:0] = read_status[1:0];
    read_word[3] = read_status[2];
    if (read_status[1:0] != STATUS_FREE) begin
      read_word[8:4] = process_received[status_process];
      read_word[11:10] = process_last_rv[status_process];
      read_word[18:12] = ram_read_data.base;
      read_word[26:20] = ram_read_data.length_m1;
      read_word[31:28] = ram_read_data.expected_m1;
    end
  end

  clock_gate u_status_gate (
    .clk      (clk),
    .enable   (status_fetch),
    .scan_en  (scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    state_read_data <= read_word;
  end

  // WRITE-BACK
  // The entry is read, and in the cycle its data arrives the dynamic fields are taken from the
  // flip-flops and the dirty bit is cleared. Any later change sets it again. The write then
  // waits for a free cycle and is dropped if an arm or release of the process rewrites the
  // entry first.
  logic found;
  logic [PROCESS_BITS-1:0] pick;
  logic fetch_clk;

  round_robin #(.WIDTH(PROCESSES)) u_pick (
    .request (dirty),
    .previous(writeback_process),
    .found   (found),
    .index   (pick)
  );

  assign abandon = arm_grant && (arm_process == writeback_process);

  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_state <= WB_IDLE;
      writeback_process <= '0;
    end else begin
      case (writeback_state)
        WB_IDLE: begin
          if (found) begin
            writeback_state <= WB_READ;
            writeback_process <= pick;
          end
        end
        WB_READ: begin
          if (abandon) begin
            writeback_state <= WB_IDLE;
          end else if (writeback_read_grant) begin
            writeback_state <= WB_FETCH;
          end
        end
        WB_FETCH: begin
          writeback_state <= abandon ? WB_IDLE : WB_WRITE;
        end
        default: begin
          if (abandon || writeback_write_grant) begin
            writeback_state <= WB_IDLE;
          end
        end
      endcase
    end
  end

  assign writeback_capture = (writeback_state == WB_FETCH) && !abandon;

  clock_gate u_fetch_gate (
    .clk      (clk),
    .enable   (writeback_state == WB_FETCH),
    .scan_en  (scan_en),
    .gated_clk(fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    writeback_entry.status <= process_status[writeback_process];
    writeback_entry.base <= ram_read_data.base;
    writeback_entry.length_m1 <= ram_read_data.length_m1;
    writeback_entry.expected_m1 <= ram_read_data.expected_m1;
    writeback_entry.received <= process_received[writeback_process];
    writeback_entry.last_rv <= process_last_rv[writeback_process];
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(ingest_grant && other_grant));
      assert (!(ingest_previous && ingest_grant && urgent_request));
      assert (!(ctx_request && (writeback_read_grant || writeback_write_grant)));
    end
  end

endmodule
