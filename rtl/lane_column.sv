// Eight lanes of every accumulator bank with their read-modify-write pipeline and drain slice.
module lane_column
  import harq_pkg::*;
#(
  parameter int NUM_BANKS = 4,
  parameter int GROUP = 0
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic [1:0] drain_shift,
  input  column_bus_t column_bus,
  output logic slice_valid,
  output logic [GROUP_LANES*LLR_BITS-1:0] slice_llr
);

  localparam int FIRST_LANE = GROUP * GROUP_LANES;

  typedef logic [GROUP_LANES-1:0] lanes_t;
  typedef logic [NUM_BANKS-1:0][GROUP_LANES-1:0] bank_lanes_t;
  typedef logic [GROUP_LANES-1:0][LLR_BITS-1:0] llr_t;
  typedef logic [GROUP_LANES-1:0][ACC_BITS-1:0] acc_t;

  typedef struct packed {
    logic [BANK_BITS-1:0] bank_a;
    logic [ROW_BITS-1:0] row_a;
    logic first_a;
    logic b_valid;
    logic [BANK_BITS-1:0] bank_b;
    logic [ROW_BITS-1:0] row_b;
    logic first_b;
    lanes_t lane_in_a;
  } words_t;

  typedef struct packed {
    logic [BANK_BITS-1:0] bank;
    logic [ROW_BITS-1:0] row;
    logic touched;
  } drain_word_t;

  // RA STAGE
  words_t bus_words;
  drain_word_t bus_drain;
  logic ra_load;
  logic ra_clk;
  logic ra_beat_valid;
  logic ra_drain_valid;
  words_t ra_words;
  llr_t ra_llr;
  drain_word_t ra_drain;

  assign bus_words = '{
    bank_a:    column_bus.bank_a,
    row_a:     column_bus.row_a,
    first_a:   column_bus.first_a,
    b_valid:   column_bus.b_valid,
    bank_b:    column_bus.bank_b,
    row_b:     column_bus.row_b,
    first_b:   column_bus.first_b,
    lane_in_a: column_bus.lane_in_a[FIRST_LANE +: GROUP_LANES]
  };
  assign bus_drain = '{
    bank:    column_bus.drain_bank,
    row:     column_bus.drain_row,
    touched: column_bus.drain_touched
  };

  always_ff @(posedge clk) begin
    if (reset) begin
      ra_beat_valid <= 1'b0;
      ra_drain_valid <= 1'b0;
    end else begin
      ra_beat_valid <= column_bus.beat_valid;
      ra_drain_valid <= column_bus.drain_valid;
    end
  end

  assign ra_load = column_bus.beat_valid | column_bus.drain_valid;

  clock_gate u_ra_gate (
    .clk      (clk),
    .enable   (ra_load),
    .scan_en  (scan_en),
    .gated_clk(ra_clk)
  );

  always_ff @(posedge ra_clk) begin
    ra_words <= bus_words;
    ra_llr <= column_bus.llr[FIRST_LANE +: GROUP_LANES];
    ra_drain <= bus_drain;
  end

  // READ PORT SELECT
  // A word is read only when this column needs its old lanes. A first write needs none, and neither does
  // a word that holds none of the beat's lanes in this column.
  logic need_a;
  logic need_b;
  logic need_drain;
  logic [NUM_BANKS-1:0] read_a;
  logic [NUM_BANKS-1:0] read_b;
  logic [NUM_BANKS-1:0] read_drain;
  logic [NUM_BANKS-1:0] read_enable_next;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0] read_address_next;

  assign need_a = ra_beat_valid & ~ra_words.first_a & (|ra_words.lane_in_a);
  assign need_b = ra_beat_valid & ra_words.b_valid & ~ra_words.first_b & (|(~ra_words.lane_in_a));
  assign need_drain = ra_drain_valid & ra_drain.touched;

  assign read_a = need_a ? NUM_BANKS'(1) << ra_words.bank_a : '0;
  assign read_b = need_b ? NUM_BANKS'(1) << ra_words.bank_b : '0;
  assign read_drain = need_drain ? NUM_BANKS'(1) << ra_drain.bank : '0;
  assign read_enable_next = read_a | read_b | read_drain;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (read_a[bank]) begin
        read_address_next[bank] = ra_words.row_a;
      end else if (read_b[bank]) begin
        read_address_next[bank] = ra_words.row_b;
      end else begin
        read_address_next[bank] = ra_drain.row;
      end
    end
  end

  // RD STAGE
  logic rd_load;
  logic rd_clk;
  logic rd_beat_valid;
  logic rd_drain_valid;
  logic [NUM_BANKS-1:0] rd_read_enable;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0] rd_read_address;
  words_t rd_words;
  llr_t rd_llr;
  drain_word_t rd_drain;

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_beat_valid <= 1'b0;
      rd_drain_valid <= 1'b0;
      rd_read_enable <= '0;
    end else begin
      rd_beat_valid <= ra_beat_valid;
      rd_drain_valid <= ra_drain_valid;
      rd_read_enable <= read_enable_next;
    end
  end

  assign rd_load = ra_beat_valid | ra_drain_valid;

  clock_gate u_rd_gate (
    .clk      (clk),
    .enable   (rd_load),
    .scan_en  (scan_en),
    .gated_clk(rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_read_address <= read_address_next;
    rd_words <= ra_words;
    rd_llr <= ra_llr;
    rd_drain <= ra_drain;
  end

  // BYPASS MATCH
  // The beat in AC now is in the write register during the next AC, and the beat in the write register
  // now is in the commit register then. Their writes are not yet in the macro data that AC will see.
  logic ac_beat_valid;
  words_t ac_words;
  logic wr_beat_valid;
  words_t wr_words;
  lanes_t hit_a_write;
  lanes_t carry_a_write;
  lanes_t hit_b_write;
  lanes_t carry_b_write;
  lanes_t hit_drain_write;
  lanes_t carry_drain_write;
  lanes_t hit_a_commit;
  lanes_t carry_a_commit;
  lanes_t hit_b_commit;
  lanes_t carry_b_commit;
  lanes_t hit_drain_commit;
  lanes_t carry_drain_commit;

  bypass_match u_match_a_write (
    .read_bank      (rd_words.bank_a),
    .read_row       (rd_words.row_a),
    .write_valid    (ac_beat_valid),
    .write_bank_a   (ac_words.bank_a),
    .write_row_a    (ac_words.row_a),
    .write_first_a  (ac_words.first_a),
    .write_b_valid  (ac_words.b_valid),
    .write_bank_b   (ac_words.bank_b),
    .write_row_b    (ac_words.row_b),
    .write_first_b  (ac_words.first_b),
    .write_lane_in_a(ac_words.lane_in_a),
    .lane_hit       (hit_a_write),
    .lane_carry     (carry_a_write)
  );

  bypass_match u_match_b_write (
    .read_bank      (rd_words.bank_b),
    .read_row       (rd_words.row_b),
    .write_valid    (ac_beat_valid),
    .write_bank_a   (ac_words.bank_a),
    .write_row_a    (ac_words.row_a),
    .write_first_a  (ac_words.first_a),
    .write_b_valid  (ac_words.b_valid),
    .write_bank_b   (ac_words.bank_b),
    .write_row_b    (ac_words.row_b),
    .write_first_b  (ac_words.first_b),
    .write_lane_in_a(ac_words.lane_in_a),
    .lane_hit       (hit_b_write),
    .lane_carry     (carry_b_write)
  );

  bypass_match u_match_drain_write (
    .read_bank      (rd_drain.bank),
    .read_row       (rd_drain.row),
    .write_valid    (ac_beat_valid),
    .write_bank_a   (ac_words.bank_a),
    .write_row_a    (ac_words.row_a),
    .write_first_a  (ac_words.first_a),
    .write_b_valid  (ac_words.b_valid),
    .write_bank_b   (ac_words.bank_b),
    .write_row_b    (ac_words.row_b),
    .write_first_b  (ac_words.first_b),
    .write_lane_in_a(ac_words.lane_in_a),
    .lane_hit       (hit_drain_write),
    .lane_carry     (carry_drain_write)
  );

  bypass_match u_match_a_commit (
    .read_bank      (rd_words.bank_a),
    .read_row       (rd_words.row_a),
    .write_valid    (wr_beat_valid),
    .write_bank_a   (wr_words.bank_a),
    .write_row_a    (wr_words.row_a),
    .write_first_a  (wr_words.first_a),
    .write_b_valid  (wr_words.b_valid),
    .write_bank_b   (wr_words.bank_b),
    .write_row_b    (wr_words.row_b),
    .write_first_b  (wr_words.first_b),
    .write_lane_in_a(wr_words.lane_in_a),
    .lane_hit       (hit_a_commit),
    .lane_carry     (carry_a_commit)
  );

  bypass_match u_match_b_commit (
    .read_bank      (rd_words.bank_b),
    .read_row       (rd_words.row_b),
    .write_valid    (wr_beat_valid),
    .write_bank_a   (wr_words.bank_a),
    .write_row_a    (wr_words.row_a),
    .write_first_a  (wr_words.first_a),
    .write_b_valid  (wr_words.b_valid),
    .write_bank_b   (wr_words.bank_b),
    .write_row_b    (wr_words.row_b),
    .write_first_b  (wr_words.first_b),
    .write_lane_in_a(wr_words.lane_in_a),
    .lane_hit       (hit_b_commit),
    .lane_carry     (carry_b_commit)
  );

  bypass_match u_match_drain_commit (
    .read_bank      (rd_drain.bank),
    .read_row       (rd_drain.row),
    .write_valid    (wr_beat_valid),
    .write_bank_a   (wr_words.bank_a),
    .write_row_a    (wr_words.row_a),
    .write_first_a  (wr_words.first_a),
    .write_b_valid  (wr_words.b_valid),
    .write_bank_b   (wr_words.bank_b),
    .write_row_b    (wr_words.row_b),
    .write_first_b  (wr_words.first_b),
    .write_lane_in_a(wr_words.lane_in_a),
    .lane_hit       (hit_drain_commit),
    .lane_carry     (carry_drain_commit)
  );

  // BYPASS SELECT
  // One-hot per lane, newest source first. No select at all gives a zero old value, which covers the
  // beat's own first write, an untouched drain word and the zeros of a pending first write.
  lanes_t in_a;
  lanes_t beat_first;
  lanes_t beat_hit_write;
  lanes_t beat_carry_write;
  lanes_t beat_hit_commit;
  lanes_t beat_carry_commit;
  lanes_t beat_from_macro;
  lanes_t beat_select_write;
  lanes_t beat_select_commit;
  bank_lanes_t beat_select_bank;
  lanes_t drain_touched;
  lanes_t drain_from_macro;
  lanes_t drain_select_write;
  lanes_t drain_select_commit;
  bank_lanes_t drain_select_bank;

  assign in_a = rd_words.lane_in_a;
  assign beat_first = (in_a & {GROUP_LANES{rd_words.first_a}}) | (~in_a & {GROUP_LANES{rd_words.first_b}});
  assign beat_hit_write = (in_a & hit_a_write) | (~in_a & hit_b_write);
  assign beat_carry_write = (in_a & carry_a_write) | (~in_a & carry_b_write);
  assign beat_hit_commit = (in_a & hit_a_commit) | (~in_a & hit_b_commit);
  assign beat_carry_commit = (in_a & carry_a_commit) | (~in_a & carry_b_commit);

  assign beat_select_write = ~beat_first & beat_hit_write & beat_carry_write;
  assign beat_select_commit = ~beat_first & ~beat_hit_write & beat_hit_commit & beat_carry_commit;
  assign beat_from_macro = ~beat_first & ~beat_hit_write & ~beat_hit_commit;

  assign drain_touched = {GROUP_LANES{rd_drain.touched}};
  assign drain_select_write = drain_touched & hit_drain_write & carry_drain_write;
  assign drain_select_commit = drain_touched & ~hit_drain_write & hit_drain_commit & carry_drain_commit;
  assign drain_from_macro = drain_touched & ~hit_drain_write & ~hit_drain_commit;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int lane = 0; lane < GROUP_LANES; lane++) begin
        if (in_a[lane]) begin
          beat_select_bank[bank][lane] = beat_from_macro[lane] & (32'(rd_words.bank_a) == bank);
        end else begin
          beat_select_bank[bank][lane] = beat_from_macro[lane] & (32'(rd_words.bank_b) == bank);
        end
        drain_select_bank[bank][lane] = drain_from_macro[lane] & (32'(rd_drain.bank) == bank);
      end
    end
  end

  // AC STAGE REGISTERS
  logic ac_load;
  logic ac_clk;
  logic ac_drain_valid;
  llr_t ac_llr;
  lanes_t ac_beat_select_write;
  lanes_t ac_beat_select_commit;
  bank_lanes_t ac_beat_select_bank;
  lanes_t ac_drain_select_write;
  lanes_t ac_drain_select_commit;
  bank_lanes_t ac_drain_select_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      ac_beat_valid <= 1'b0;
      ac_drain_valid <= 1'b0;
    end else begin
      ac_beat_valid <= rd_beat_valid;
      ac_drain_valid <= rd_drain_valid;
    end
  end

  assign ac_load = rd_beat_valid | rd_drain_valid;

  clock_gate u_ac_gate (
    .clk      (clk),
    .enable   (ac_load),
    .scan_en  (scan_en),
    .gated_clk(ac_clk)
  );

  always_ff @(posedge ac_clk) begin
    ac_words <= rd_words;
    ac_llr <= rd_llr;
    ac_beat_select_write <= beat_select_write;
    ac_beat_select_commit <= beat_select_commit;
    ac_beat_select_bank <= beat_select_bank;
    ac_drain_select_write <= drain_select_write;
    ac_drain_select_commit <= drain_select_commit;
    ac_drain_select_bank <= drain_select_bank;
  end

  // OLD VALUES
  logic [NUM_BANKS-1:0][GROUP_LANES-1:0][ACC_BITS-1:0] read_data;
  acc_t wr_value;
  acc_t commit_value;
  acc_t beat_old;
  acc_t drain_old;

  always_comb begin
    for (int lane = 0; lane < GROUP_LANES; lane++) begin
      beat_old[lane] = ({ACC_BITS{ac_beat_select_write[lane]}} & wr_value[lane])
                     | ({ACC_BITS{ac_beat_select_commit[lane]}} & commit_value[lane]);
      drain_old[lane] = ({ACC_BITS{ac_drain_select_write[lane]}} & wr_value[lane])
                      | ({ACC_BITS{ac_drain_select_commit[lane]}} & commit_value[lane]);
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        beat_old[lane] |= {ACC_BITS{ac_beat_select_bank[bank][lane]}} & read_data[bank][lane];
        drain_old[lane] |= {ACC_BITS{ac_drain_select_bank[bank][lane]}} & read_data[bank][lane];
      end
    end
  end

  // ACCUMULATE AND SCALE
  acc_t beat_new;
  llr_t slice_next;

  for (genvar lane = 0; lane < GROUP_LANES; lane++) begin : g_lane
    saturating_adder u_adder (
      .accumulator(beat_old[lane]),
      .llr        (ac_llr[lane]),
      .sum        (beat_new[lane])
    );

    drain_scaler u_scaler (
      .accumulator(drain_old[lane]),
      .shift      (drain_shift),
      .llr        (slice_next[lane])
    );
  end

  // WRITE PORT SELECT
  logic write_a;
  logic write_b;
  lanes_t mask_a;
  lanes_t mask_b;
  logic [NUM_BANKS-1:0] write_select_a;
  logic [NUM_BANKS-1:0] write_select_b;
  logic [NUM_BANKS-1:0] write_enable_next;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0] write_address_next;
  bank_lanes_t write_mask_next;
  bank_lanes_t write_keep_next;

  assign write_a = ac_words.first_a | (|ac_words.lane_in_a);
  assign write_b = ac_words.b_valid & (ac_words.first_b | (|(~ac_words.lane_in_a)));
  assign mask_a = ac_words.first_a ? '1 : ac_words.lane_in_a;
  assign mask_b = ac_words.first_b ? '1 : ~ac_words.lane_in_a;
  assign write_select_a = write_a ? NUM_BANKS'(1) << ac_words.bank_a : '0;
  assign write_select_b = write_b ? NUM_BANKS'(1) << ac_words.bank_b : '0;
  assign write_enable_next = {NUM_BANKS{ac_beat_valid}} & (write_select_a | write_select_b);

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (write_select_a[bank]) begin
        write_address_next[bank] = ac_words.row_a;
        write_mask_next[bank] = mask_a;
        write_keep_next[bank] = ac_words.lane_in_a;
      end else begin
        write_address_next[bank] = ac_words.row_b;
        write_mask_next[bank] = mask_b;
        write_keep_next[bank] = ~ac_words.lane_in_a;
      end
    end
  end

  // WR STAGE
  logic wr_clk;
  logic [NUM_BANKS-1:0] wr_write_enable;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0] wr_write_address;
  bank_lanes_t wr_write_mask;
  bank_lanes_t wr_write_keep;                      // lane of the beat, the other masked lanes take zero

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_beat_valid <= 1'b0;
      wr_write_enable <= '0;
    end else begin
      wr_beat_valid <= ac_beat_valid;
      wr_write_enable <= write_enable_next;
    end
  end

  clock_gate u_wr_gate (
    .clk      (clk),
    .enable   (ac_beat_valid),
    .scan_en  (scan_en),
    .gated_clk(wr_clk)
  );

  always_ff @(posedge wr_clk) begin
    wr_words <= ac_words;
    wr_value <= beat_new;
    wr_write_address <= write_address_next;
    wr_write_mask <= write_mask_next;
    wr_write_keep <= write_keep_next;
  end

  // COMMIT REGISTER
  logic commit_clk;

  clock_gate u_commit_gate (
    .clk      (clk),
    .enable   (wr_beat_valid),
    .scan_en  (scan_en),
    .gated_clk(commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_value <= wr_value;
  end

  // DRAIN SLICE
  logic slice_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= ac_drain_valid;
    end
  end

  clock_gate u_slice_gate (
    .clk      (clk),
    .enable   (ac_drain_valid),
    .scan_en  (scan_en),
    .gated_clk(slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    slice_llr <= slice_next;
  end

  // BANKS
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic [GROUP_LANES*ACC_BITS-1:0] write_data;
    logic [GROUP_LANES*ACC_BITS-1:0] write_mask;

    for (genvar lane = 0; lane < GROUP_LANES; lane++) begin : g_lane
      assign write_data[lane*ACC_BITS +: ACC_BITS] = wr_write_keep[bank][lane] ? wr_value[lane] : '0;
      assign write_mask[lane*ACC_BITS +: ACC_BITS] = {ACC_BITS{wr_write_mask[bank][lane]}};
    end

    bank_ram u_ram (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (rd_read_enable[bank]),
      .read_address (rd_read_address[bank]),
      .read_data    (read_data[bank]),
      .write_enable (wr_write_enable[bank]),
      .write_address(wr_write_address[bank]),
      .write_data   (write_data),
      .write_mask   (write_mask)
    );
  end

  // BUS CHECKS
  always_ff @(posedge clk) begin
    if (!reset && ra_beat_valid) begin
      assert (32'(ra_words.bank_a) < NUM_BANKS);
      assert (!ra_words.b_valid || (32'(ra_words.bank_b) < NUM_BANKS && ra_words.bank_b != ra_words.bank_a));
    end
    if (!reset && ra_drain_valid) begin
      assert (32'(ra_drain.bank) < NUM_BANKS);
      assert (!ra_beat_valid || ra_drain.bank != ra_words.bank_a);
      assert (!ra_beat_valid || !ra_words.b_valid || ra_drain.bank != ra_words.bank_b);
    end
  end

endmodule
