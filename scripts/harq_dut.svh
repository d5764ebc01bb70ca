// Clocks, ports and instance of harq_combiner shared by the Icarus benches.

  // CLOCKS
  logic clk = 1'b0;
  logic axi_phase = 1'b0;
  int edge_count = 0;                              // rising clk edges so far

  always #(PERIOD / 2.0) clk = ~clk;

  always @(posedge clk) edge_count <= edge_count + 1;

  // The edge after an odd count is an axi_clk rising edge.
  always @(negedge clk) axi_phase <= edge_count[0];

  // INPUTS
  // Valids start at 0 and data starts unknown.
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [LANES*LLR_BITS-1:0] in_llr;
  logic [PROCESS_BITS-1:0] in_process;
  logic [1:0] in_rv;
  logic [offset_bits(NUM_BANKS)-1:0] in_offset;
  logic in_first;
  logic in_last;
  logic [1:0] in_rsvd;
  logic dr_ready = 1'b1;
  logic res_valid = 1'b0;
  logic [PROCESS_BITS-1:0] res_process;
  logic res_crc_pass;
  logic occ_valid = 1'b0;
  logic [5:0] occ_index;
  logic [11:0] axi_awaddr;
  logic axi_awvalid = 1'b0;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid = 1'b0;
  logic axi_bready = 1'b0;
  logic [11:0] axi_araddr;
  logic axi_arvalid = 1'b0;
  logic axi_rready = 1'b0;

  // OUTPUTS
  logic in_ready;
  logic dr_valid;
  logic [LANES*LLR_BITS-1:0] dr_llr;
  logic [PROCESS_BITS-1:0] dr_process;
  logic dr_first;
  logic dr_last;
  logic axi_awready;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic [15:0] scan_out;

  harq_combiner #(.NUM_BANKS(NUM_BANKS)) dut (
    .clk         (clk),
    .axi_phase   (axi_phase),
    .rst_n       (rst_n),
    .axi_rst_n   (axi_rst_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_llr      (in_llr),
    .in_process  (in_process),
    .in_rv       (in_rv),
    .in_offset   (in_offset),
    .in_first    (in_first),
    .in_last     (in_last),
    .in_rsvd     (in_rsvd),
    .dr_valid    (dr_valid),
    .dr_ready    (dr_ready),
    .dr_llr      (dr_llr),
    .dr_process  (dr_process),
    .dr_first    (dr_first),
    .dr_last     (dr_last),
    .res_valid   (res_valid),
    .res_process (res_process),
    .res_crc_pass(res_crc_pass),
    .occ_valid   (occ_valid),
    .occ_index   (occ_index),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  // AXI TIMING
  // Waits for the falling edge before an axi_clk rising edge, where the bench drives and samples.
  task automatic axi_setup();
    @(negedge clk);
    while (edge_count[0] != 1'b1) @(negedge clk);
  endtask
