// Ingest-to-accumulator-write latency of single beats on an idle block.
`timescale 1ns/1ps
`default_nettype none

module latency_check;

  import harq_pkg::*;

  localparam real PERIOD = 0.8889;
  localparam int NUM_BANKS = 4;
  localparam int OFFSET_W = offset_bits(NUM_BANKS);
  localparam int PROCESS = 21;
  localparam int BASE = 9;
  localparam int LENGTH = 2;                       // stripes
  localparam int WORDS = LENGTH * NUM_BANKS;
  localparam int POSITIONS = WORDS * LANES;
  localparam int EXPECTED = 16;
  localparam int MAX_BEATS = 64;
  localparam int MAX_WRITES = 4096;

  int limit = 9;
  int seed = 7;

  `include "harq_dut.svh"

  // IDLE INPUTS
  // Unused data inputs are driven to zero rather than left unknown, and writes carry all bytes.
  initial begin
    in_llr = '0;
    in_process = '0;
    in_rv = '0;
    in_offset = '0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_rsvd = '0;
    res_process = '0;
    res_crc_pass = 1'b0;
    occ_index = '0;
    axi_awaddr = '0;
    axi_wdata = '0;
    axi_wstrb = 4'hF;
    axi_araddr = '0;
  end

  // MACRO WRITE LOG
  // Pins are read at the falling edge, so a write enable seen there is sampled at the next edge.
  bit checking = 1'b0;
  int write_count = 0;
  int write_edge [MAX_WRITES];
  int write_group [MAX_WRITES];
  int write_bank [MAX_WRITES];
  int write_row [MAX_WRITES];
  logic [GROUP_LANES*ACC_BITS-1:0] image [GROUPS][NUM_BANKS][ROWS];

  task automatic log_write(int group, int bank, logic enable, logic [6:0] address,
                           logic [GROUP_LANES*ACC_BITS-1:0] data, logic [GROUP_LANES*ACC_BITS-1:0] mask);
    if (enable === 1'b0 || !checking) return;
    if (enable !== 1'b1 || $isunknown(address)) begin
      fail($sformatf("write enable or address unknown in column %0d bank %0d", group, bank));
    end
    if (write_count == MAX_WRITES) fail("too many macro writes");
    write_edge[write_count] = edge_count + 1;
    write_group[write_count] = group;
    write_bank[write_count] = bank;
    write_row[write_count] = address;
    write_count++;
    image[group][bank][address] = (image[group][bank][address] & ~mask) | (data & mask);
  endtask

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
      always @(negedge clk) begin
        log_write(group, bank, dut.g_column[group].u_column.g_bank[bank].u_ram.u_macro.wen_in,
                  dut.g_column[group].u_column.g_bank[bank].u_ram.u_macro.waddr_in,
                  dut.g_column[group].u_column.g_bank[bank].u_ram.u_macro.wdata_in,
                  dut.g_column[group].u_column.g_bank[bank].u_ram.u_macro.wmask_in);
      end
    end
  end

  // REFERENCE MODEL
  int accumulator [WORDS][LANES];
  bit touched [WORDS];

  function automatic int saturate(int value);
    return value > 127 ? 127 : value < -127 ? -127 : value;
  endfunction

  function automatic void model_beat(int offset, logic [LANES*LLR_BITS-1:0] llrs);
    for (int lane = 0; lane < LANES; lane++) begin
      int position = (offset + lane) % POSITIONS;
      int word = position / LANES;
      int llr = $signed(llrs[lane*LLR_BITS +: LLR_BITS]);
      if (llr == -32) llr = -31;
      if (!touched[word]) begin
        for (int other = 0; other < LANES; other++) accumulator[word][other] = 0;
        touched[word] = 1'b1;
      end
      accumulator[word][position % LANES] = saturate(accumulator[word][position % LANES] + llr);
    end
  endfunction

  // BEATS
  int beat_count = 0;
  int beat_accept [MAX_BEATS];
  int beat_offset [MAX_BEATS];
  int beat_kind [MAX_BEATS];                       // 0 first repetition, 1 later repetition, 2 inside a repetition

  // Drives the beat at a falling edge and holds it until the edge that takes it.
  task automatic send_beat(int offset, bit first, bit last, int kind);
    logic [LANES*LLR_BITS-1:0] llrs;
    int waited = 0;

    // Large values of one sign for each position, so that repeated words reach saturation.
    for (int lane = 0; lane < LANES; lane++) begin
      int magnitude = 28 + ($unsigned($random(seed)) % 4);
      llrs[lane*LLR_BITS +: LLR_BITS] = LLR_BITS'((offset + lane) % 2 ? -magnitude - 1 : magnitude);
    end
    in_llr = llrs;
    in_process = PROCESS_BITS'(PROCESS);
    in_rv = 2'(beat_count);
    in_offset = OFFSET_W'(offset);
    in_first = first;
    in_last = last;
    in_valid = 1'b1;
    while (in_ready !== 1'b1) begin
      @(negedge clk);
      if (++waited > 50) fail("in_ready stays low");
    end
    beat_accept[beat_count] = edge_count + 1;
    beat_offset[beat_count] = offset;
    beat_kind[beat_count] = kind;
    beat_count++;
    model_beat(offset, llrs);
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic single_beat(int offset, int kind);
    send_beat(offset, 1'b1, 1'b1, kind);
    repeat (12 + beat_count % 4) @(negedge clk);
  endtask

  // AXI MASTER
  // Transfers never overlap, so both channels' valids and readies are cleared after each one.
  task automatic axi_transfer(bit write, logic [11:0] address, logic [31:0] write_data,
                              output logic [31:0] read_data);
    string kind = write ? "write" : "read";
    logic [1:0] response;
    int waited = 0;

    axi_setup();
    if (write) begin
      axi_awaddr = address;
      axi_wdata = write_data;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
    end else begin
      axi_araddr = address;
      axi_arvalid = 1'b1;
    end
    while ((write ? axi_awready : axi_arready) !== 1'b1) begin
      axi_setup();
      if (++waited > 200) fail($sformatf("%s of %h not accepted", kind, address));
    end
    @(negedge clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = write;
    axi_rready = !write;
    axi_setup();
    while ((write ? axi_bvalid : axi_rvalid) !== 1'b1) begin
      axi_setup();
      if (++waited > 400) fail($sformatf("no response to the %s of %h", kind, address));
    end
    response = write ? axi_bresp : axi_rresp;
    if (response !== 2'b00) fail($sformatf("%s of %h answered %b", kind, address, response));
    read_data = axi_rdata;
    @(negedge clk);
    axi_bready = 1'b0;
    axi_rready = 1'b0;
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;

    axi_transfer(1'b1, address, data, unused);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    axi_transfer(1'b0, address, 'x, data);
  endtask

  task automatic fail(string text);
    $display("latency: FAIL %s (%.3f ns)", text, $realtime);
    $finish;
  endtask

  // RESULTS
  // Every beat is combined and writes its words on one edge, so the edges that carry writes are
  // matched to the beats in order.
  task automatic evaluate();
    int event_edges [MAX_BEATS + 1];
    int events = 0;
    int lowest [3] = '{1 << 30, 1 << 30, 1 << 30};
    int highest [3] = '{-1, -1, -1};
    int counts [3] = '{0, 0, 0};
    string kinds [3] = '{"first repetition", "later repetition", "inside a repetition"};
    int worst = -1;
    int compared = 0;

    for (int index = 0; index < write_count; index++) begin
      if (events == 0 || event_edges[events - 1] != write_edge[index]) begin
        if (events == MAX_BEATS + 1) fail("more write edges than beats");
        event_edges[events++] = write_edge[index];
      end
    end
    if (events != beat_count) fail($sformatf("%0d beats were sent and %0d edges wrote the macros", beat_count, events));

    for (int beat = 0; beat < beat_count; beat++) begin
      int latency = event_edges[beat] - beat_accept[beat];
      int word_a = beat_offset[beat] / LANES;
      int shift = beat_offset[beat] % LANES;
      int words [2] = '{word_a, (word_a + 1) % WORDS};

      for (int part = 0; part < (shift == 0 ? 1 : 2); part++) begin
        bit found = 1'b0;
        for (int index = 0; index < write_count; index++) begin
          found |= write_edge[index] == event_edges[beat] && write_bank[index] == words[part] % NUM_BANKS
                   && write_row[index] == BASE + words[part] / NUM_BANKS;
        end
        if (!found) fail($sformatf("beat %0d (offset %0d) did not write word %0d at edge %0d", beat,
                                   beat_offset[beat], words[part], event_edges[beat]));
      end
      $display("beat %0d offset %0d (%s): accepted at edge %0d, written at edge %0d, %0d cycles", beat,
               beat_offset[beat], kinds[beat_kind[beat]], beat_accept[beat], event_edges[beat], latency);
      lowest[beat_kind[beat]] = latency < lowest[beat_kind[beat]] ? latency : lowest[beat_kind[beat]];
      highest[beat_kind[beat]] = latency > highest[beat_kind[beat]] ? latency : highest[beat_kind[beat]];
      counts[beat_kind[beat]]++;
      worst = latency > worst ? latency : worst;
    end
    for (int kind = 0; kind < 3; kind++) begin
      $display("%s: %0d beats, min %0d, max %0d cycles", kinds[kind], counts[kind], lowest[kind], highest[kind]);
    end

    // The macro image must match the reference for every word the beats wrote.
    for (int word = 0; word < WORDS; word++) begin
      if (!touched[word]) continue;
      compared++;
      for (int lane = 0; lane < LANES; lane++) begin
        logic [ACC_BITS-1:0] stored;
        stored = image[lane / GROUP_LANES][word % NUM_BANKS][BASE + word / NUM_BANKS][(lane % GROUP_LANES) * ACC_BITS +: ACC_BITS];
        if (stored !== ACC_BITS'(accumulator[word][lane])) begin
          fail($sformatf("word %0d lane %0d holds %h, expected %0d", word, lane, stored, accumulator[word][lane]));
        end
      end
    end

    $display("contents: %0d words match the reference", compared);
    if (worst > limit) $display("latency: %0d cycles (limit %0d): FAIL", worst, limit);
    else $display("latency: %0d cycles (limit %0d): PASS", worst, limit);
  endtask

  // MAIN
  int offsets [6] = '{0, 37, 95, 127, 200, 255};

  initial begin
    logic [31:0] data;

    void'($value$plusargs("limit=%d", limit));
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (8) @(negedge clk);
    axi_read(12'h000, data);
    if (data !== 32'h4851_0001) fail($sformatf("ID read %h", data));

    // Arm through PROC_CMD, answered after the arm has taken effect.
    axi_write(12'h040, {1'b0, 3'b000, 4'(EXPECTED - 1), 1'b0, 7'(LENGTH - 1), 1'b0, 7'(BASE), 2'b00, 6'(PROCESS)});
    repeat (10) @(negedge clk);
    checking = 1'b1;

    foreach (offsets[index]) single_beat(offsets[index], 0);
    foreach (offsets[index]) single_beat(offsets[index], 1);

    // One repetition of three beats, back to back, that wraps past the region's end.
    send_beat(250, 1'b1, 1'b0, 1);
    send_beat((250 + 32) % POSITIONS, 1'b0, 1'b0, 2);
    send_beat((250 + 64) % POSITIONS, 1'b0, 1'b1, 2);
    repeat (14) @(negedge clk);

    single_beat(13, 1);
    single_beat(164, 1);
    repeat (20) @(negedge clk);

    axi_read(12'h800 + 12'(4 * PROCESS), data);
    if (data[2:0] !== 3'd1 || data[8:4] !== 5'(15)) fail($sformatf("PROC_STATE %h after 15 repetitions", data));
    evaluate();
    $finish;
  end

  // A hung bench must not pass.
  initial begin
    #(PERIOD * 20000);
    $display("latency: FAIL timeout");
    $finish;
  end

endmodule
