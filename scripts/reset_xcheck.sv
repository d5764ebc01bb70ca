// Four-state power-up and reset test of the control outputs.
`timescale 1ns/1ps
`default_nettype none

module reset_xcheck;

  import harq_pkg::*;

  localparam real PERIOD = 0.8889;
  localparam int NUM_BANKS = 4;
  localparam int LOW_CYCLES = 8;                   // the specification's minimum low time
  localparam int CORE_SYNC_EDGES = 2;
  localparam int CHECK_CYCLES = 300;
  localparam int OUTPUTS = 11;

  `include "harq_dut.svh"

  // SRAM CONTENTS AT POWER-UP
  // Written unknown explicitly, so that a model that initialises its array cannot hide an X path.
  initial begin
    #0.001;
    for (int row = 0; row < 64; row++) begin
      dut.u_control.u_state_ram.u_macro.memory[row] = 'x;
      dut.u_control.u_map_ram.u_macro.memory[row] = 'x;
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
      initial begin
        #0.001;
        for (int row = 0; row < ROWS; row++) begin
          dut.g_column[group].u_column.g_bank[bank].u_ram.u_macro.memory[row] = 'x;
        end
      end
    end
  end

  // CONTROL OUTPUTS
  // Domains: 1 core reset, 2 AXI reset, 3 both (readies are core flops that see both resets).
  string names [OUTPUTS] = '{"in_ready", "dr_valid", "dr_first", "dr_last", "axi_awready", "axi_wready",
                             "axi_arready", "axi_bvalid", "axi_bresp", "axi_rvalid", "axi_rresp"};
  int domains [OUTPUTS] = '{1, 1, 1, 1, 3, 3, 3, 2, 2, 2, 2};
  logic [OUTPUTS-1:0] unknown;

  // A response code is only checked while its valid is 1.
  always_comb begin
    unknown[0] = $isunknown(in_ready);
    unknown[1] = $isunknown(dr_valid);
    unknown[2] = $isunknown(dr_first);
    unknown[3] = $isunknown(dr_last);
    unknown[4] = $isunknown(axi_awready);
    unknown[5] = $isunknown(axi_wready);
    unknown[6] = $isunknown(axi_arready);
    unknown[7] = $isunknown(axi_bvalid);
    unknown[8] = axi_bvalid !== 1'b0 && $isunknown(axi_bresp);
    unknown[9] = $isunknown(axi_rvalid);
    unknown[10] = axi_rvalid !== 1'b0 && $isunknown(axi_rresp);
  end

  // RESET WINDOWS
  // A domain is exempt from its assertion until the edge at which its synchroniser passes the
  // release. Unknowns inside the window are noted, and outside it they fail.
  int core_free_from = 1 << 30;                    // first edge whose values are checked
  int axi_free_from = 1 << 30;
  int released_after = 0;
  string phase = "power-up";
  int first_unknown [OUTPUTS];
  int last_unknown [OUTPUTS];
  int checked_cycles = 0;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) first_unknown[index] = -1;
  end

  function automatic bit exempt(int index);
    bit core_held = edge_count < core_free_from;
    bit axi_held = edge_count < axi_free_from;
    return (domains[index][0] && core_held) || (domains[index][1] && axi_held);
  endfunction

  // Values after each edge are read at the following falling edge.
  always @(negedge clk) begin
    if (edge_count >= core_free_from || edge_count >= axi_free_from) checked_cycles++;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] === 1'b1) begin
        if (!exempt(index)) begin
          $display("reset xcheck: FAIL %s is unknown at %.3f ns, edge %0d, %0d edges after the release (%s)",
                   names[index], $realtime, edge_count,
                   edge_count - released_after, phase);
          $finish;
        end
        if (first_unknown[index] < 0) first_unknown[index] = edge_count;
        last_unknown[index] = edge_count;
      end
    end
  end

  task automatic report_reset_window();
    for (int index = 0; index < OUTPUTS; index++) begin
      if (first_unknown[index] >= 0) begin
        $display("note: %s unknown after edges %0d to %0d, inside the reset window (%s)", names[index],
                 first_unknown[index], last_unknown[index], phase);
      end
      first_unknown[index] = -1;
    end
  endtask

  // STEPS
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic read_id();
    int waited = 0;
    logic [31:0] data;
    logic [1:0] response;

    axi_setup();
    axi_araddr = 12'h000;
    axi_arvalid = 1'b1;
    while (axi_arready !== 1'b1) begin
      axi_setup();
      if (++waited > 100) fail_now("read of ID not accepted");
    end
    @(negedge clk);
    axi_arvalid = 1'b0;
    axi_araddr = 'x;
    axi_rready = 1'b1;
    axi_setup();
    while (axi_rvalid !== 1'b1) begin
      axi_setup();
      if (++waited > 200) fail_now("no response to the read of ID");
    end
    data = axi_rdata;
    response = axi_rresp;
    @(negedge clk);
    axi_rready = 1'b0;
    if (data !== 32'h4851_0001 || response !== 2'b00) begin
      fail_now($sformatf("ID read gave %h with response %b", data, response));
    end
  endtask

  task automatic fail_now(string text);
    $display("reset xcheck: FAIL %s (%s, %.3f ns)", text, phase, $realtime);
    $finish;
  endtask

  // Assertion and release both fall between clock edges, LOW_CYCLES edges apart. The release
  // comes before an axi_clk rising edge when before_rise is set, else before a falling one.
  task automatic pulse(bit core, bit axi, bit before_rise, string name);
    axi_setup();
    if (!before_rise) @(negedge clk);
    phase = name;
    if (core) begin
      rst_n = 1'b0;
      core_free_from = 1 << 30;
    end
    if (axi) begin
      axi_rst_n = 1'b0;
      axi_free_from = 1 << 30;
    end
    cycles(LOW_CYCLES);
    release_resets(core, axi);
  endtask

  // The AXI synchroniser takes the release at the next axi_clk rising edge and passes it at the
  // one after, three or four clk edges on.
  task automatic release_resets(bit core, bit axi);
    released_after = edge_count;
    if (core) begin
      rst_n = 1'b1;
      core_free_from = edge_count + CORE_SYNC_EDGES;
      $display("%s: rst_n released after edge %0d, core outputs checked from edge %0d", phase, edge_count,
               core_free_from);
    end
    if (axi) begin
      axi_rst_n = 1'b1;
      axi_free_from = edge_count + (edge_count[0] ? 3 : 4);
      $display("%s: axi_rst_n released after edge %0d, AXI outputs checked from edge %0d", phase, edge_count,
               axi_free_from);
    end
    cycles(CHECK_CYCLES);
    report_reset_window();
    read_id();
  endtask

  // MAIN
  // Both resets are low from time zero and are released LOW_CYCLES edges later.
  initial begin
    @(negedge clk);
    while (edge_count < LOW_CYCLES) @(negedge clk);
    release_resets(1, 1);

    pulse(1, 0, 1, "rst_n alone");
    pulse(0, 1, 1, "axi_rst_n alone, rising");
    pulse(0, 1, 0, "axi_rst_n alone, falling");
    pulse(1, 1, 0, "both resets, falling");
    pulse(1, 1, 1, "both resets, rising");

    $display("%0d cycles checked", checked_cycles);
    $display("reset xcheck: PASS");
    $finish;
  end

  // A hung bench must not pass.
  initial begin
    #(PERIOD * 20000);
    $display("reset xcheck: FAIL timeout (%s)", phase);
    $finish;
  end

endmodule
