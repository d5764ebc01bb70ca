`timescale 1ns/1ps

package harq_tb_pkg;

  // SIZES
  localparam int NB = 4;
  localparam int ROWS = 128;
  localparam int PHYSICAL_WORDS = NB * ROWS;
  localparam int LANES = 32;
  localparam int OFFSET_W = 14;
  localparam int PROCESSES = 64;
  localparam int OCCASIONS = 64;

  // STATUS CODES
  localparam int FREE = 0;
  localparam int ACCUMULATING = 1;
  localparam int EARLY = 2;
  localparam int FINAL = 3;

  typedef logic [LANES*6-1:0] llr_word_t;
  typedef logic [LANES*8:0] word_state_t;          // touched flag above 32 accumulators

  typedef struct {
    llr_word_t llr;
    int process;
    int rv;
    int offset;
    bit first;
    bit last;
    longint not_before;                            // first cycle in which it may be presented
    bit deferred;                                  // outcome settled later by the test
  } beat_t;

  typedef struct {
    int status;
    bit stale;                                     // decode of an earlier arm outstanding
    bit decode;                                    // decode of this arm outstanding
    bit decode_final;
    int received;
    int last_rv;
    int base;
    int length;
    int expected;
    bit arming;                                    // arm or release in flight, results held back
    longint arming_until;                          // end of an occasion's arm window
    bit old_tail;                                  // later beats of a repetition cut by an arm
  } process_t;

  typedef struct {
    bit valid;
    int process;
    int base;
    int length;
  } map_entry_t;

  typedef struct {
    int id;
    int process;
    int base;
    int words;
    bit final_drain;
    bit optional;                                  // an arm may have dropped it before it started
    bit cut;                                       // LLRs after an arm or release are not specified
    bit merged;                                    // may already carry the final count
    bit started;
    int next_word;
  } drain_t;

  typedef struct {
    int process;
    longint cycle;
  } recent_beat_t;

  class harq_scoreboard;

    longint cycle = 0;                             // set by the port monitor at every edge
    int errors = 0;
    drain_t finished [$];                          // drains that ended, for the decoder

    function void fail(string text);
      errors++;
      if (errors <= 40) $display("BENCH FAIL cycle %0d: %s", cycle, text);
    endfunction

    // SCOREBOARD STATE
    word_state_t memory [PHYSICAL_WORDS];            // index row * NB + bank


    process_t proc [PROCESSES];


    map_entry_t map_model [OCCASIONS];

    int drain_shift = 0;
    int early_count = 0;
    int cg_expected = 1;

    // COUNTERS
    int refused_count = 0;
    int dropped_min = 0;
    int dropped_max = 0;
    int offset_count = 0;
    int unexpected_count = 0;
    int stale_count = 0;
    int lost_min = 0;
    int lost_max = 0;

    // DRAINS

    drain_t drains [$];
    word_state_t allowed [int][$];                   // key id * 1024 + word: values the word may carry
    int next_drain_id = 0;
    int current_drain = -1;
    int last_served = 0;                             // process of the last drain started
    int drains_seen = 0;
    int words_checked = 0;

    // RECENT BEATS

    recent_beat_t recent_beats [$];

    // DEFERRED OUTCOMES
    beat_t deferred_beats [$];
    int uncertain_occasions [$];
    bit occasions_uncertain = 0;

    function int lane_llr(llr_word_t llr, int lane);
      int value = int'($signed(llr[6*lane +: 6]));
      return value == -32 ? -31 : value;
    endfunction

    function int saturate(int value, int limit);
      if (value > limit) return limit;
      if (value < -limit) return -limit;
      return value;
    endfunction

    function llr_word_t drain_value(word_state_t state, int shift);
      llr_word_t result = '0;
      if (!state[LANES*8]) return result;
      for (int lane = 0; lane < LANES; lane++) begin
        int value = int'($signed(state[8*lane +: 8]));
        int magnitude = value < 0 ? -value : value;
        int rounded = shift == 0 ? magnitude : (magnitude + (1 << (shift - 1))) >> shift;
        if (rounded > 31) rounded = 31;
        result[6*lane +: 6] = 6'(value < 0 ? -rounded : rounded);
      end
      return result;
    endfunction

    function int find_drain(int id);
      foreach (drains[i])
        if (drains[i].id == id) return i;
      return -1;
    endfunction

    // The drain arbiter searches upwards from the process after the last one served.
    function int round_robin_pick(int pending [$]);
      for (int step = 1; step <= PROCESSES; step++) begin
        int process = (last_served + step) % PROCESSES;
        foreach (pending[i])
          if (pending[i] == process) return process;
      end
      return -1;
    endfunction

    function int oldest_waiting(int process);
      foreach (drains[i])
        if (drains[i].process == process && !drains[i].started) return i;
      return -1;
    endfunction

    function bit drain_running(int process);
      foreach (drains[i])
        if (drains[i].process == process && drains[i].started) return 1;
      return 0;
    endfunction

    function int count_recent(int process);
      int count = 0;
      foreach (recent_beats[i])
        if (recent_beats[i].process == process && recent_beats[i].cycle + 8 >= cycle) count++;
      return count;
    endfunction

    function void add_dropped(int minimum, int maximum);
      dropped_min += minimum;
      dropped_max += maximum;
    endfunction

    // DRAIN RECORDS
    function void new_drain(int process, bit final_drain);
      drain_t record;
      record.id = next_drain_id++;
      record.process = process;
      record.base = proc[process].base;
      record.words = proc[process].length * NB;
      record.final_drain = final_drain;
      record.optional = 0;
      record.cut = 0;
      record.merged = 0;
      record.started = 0;
      record.next_word = 0;
      for (int word = 0; word < record.words; word++)
        allowed[record.id * 1024 + word].push_back(memory[record.base * NB + word]);
      drains.push_back(record);
    endfunction

    function void forget_drain(int index);
      for (int word = 0; word < drains[index].words; word++)
        allowed.delete(drains[index].id * 1024 + word);
      drains.delete(index);
    endfunction

    // A later repetition may or may not reach a word of an early drain, so every value that the word
    // takes before the drain reads it is accepted.
    function void note_later_write(int process, int word);
      foreach (drains[i])
        if (drains[i].process == process && !drains[i].final_drain && !drains[i].cut
            && word >= drains[i].next_word && word < drains[i].words)
          allowed[drains[i].id * 1024 + word].push_back(memory[drains[i].base * NB + word]);
    endfunction

    // An arm or release drops drains that have not started. One that could have started before the
    // arm acted becomes optional, and one that is running keeps its framing only.
    function void settle_drains(int process, bit may_have_started);
      int oldest = oldest_waiting(process);
      bit blocked = proc[process].decode || proc[process].stale || drain_running(process);
      for (int i = drains.size() - 1; i >= 0; i--) begin
        if (drains[i].process != process) continue;
        if (drains[i].started) drains[i].cut = 1;
        else if (may_have_started && !blocked && i == oldest) begin
          drains[i].optional = 1;
          drains[i].cut = 1;
        end else forget_drain(i);
      end
    endfunction

    // BEATS
    function void combine_beat(int process, int offset, llr_word_t llr);
      int words = proc[process].length * NB;
      int word_a = offset / 32;
      int word_b = (word_a + 1) % words;
      for (int i = 0; i < LANES; i++) begin
        int word = ((offset + i) / 32) % words;
        int lane = (offset + i) % 32;
        int physical = proc[process].base * NB + word;
        int value;
        if (!memory[physical][LANES*8]) begin
          memory[physical] = '0;
          memory[physical][LANES*8] = 1'b1;
        end
        value = int'($signed(memory[physical][8*lane +: 8]));
        memory[physical][8*lane +: 8] = 8'(saturate(value + lane_llr(llr, i), 127));
      end
      note_later_write(process, word_a);
      if (offset % 32 != 0) note_later_write(process, word_b);
    endfunction

    function void repetition_done(int process, int rv);
      int early = -1;
      proc[process].received++;
      proc[process].last_rv = rv;
      foreach (drains[i])
        if (drains[i].process == process && !drains[i].started && !drains[i].final_drain && !drains[i].optional)
          early = i;
      if (proc[process].received == proc[process].expected) begin
        proc[process].status = FINAL;
        if (early >= 0 && (proc[process].decode || proc[process].stale || drain_running(process))) begin
          // The early drain cannot have started, so it carries the final count.
          int words = drains[early].words;
          int id = drains[early].id;
          drains[early].final_drain = 1;
          for (int word = 0; word < words; word++) begin
            allowed[id * 1024 + word].delete();
            allowed[id * 1024 + word].push_back(memory[drains[early].base * NB + word]);
          end
        end else begin
          new_drain(process, 1);
          if (early >= 0) begin
            drains[early].merged = 1;
            drains[drains.size() - 1].optional = 1;
          end
        end
      end else if (early_count != 0 && early_count < proc[process].expected
                   && proc[process].received == early_count) begin
        proc[process].status = EARLY;
        new_drain(process, 0);
      end
    endfunction

    function void model_beat(beat_t beat);
      int process = beat.process;
      bit accepting = proc[process].status == ACCUMULATING || proc[process].status == EARLY;
      if (beat.deferred) begin
        deferred_beats.push_back(beat);
        return;
      end
      if (beat.first) proc[process].old_tail = 0;
      if (proc[process].old_tail) begin
        add_dropped(0, 1);
        return;
      end
      if (!accepting) begin
        add_dropped(1, 1);
        return;
      end
      if (beat.offset >= 32 * NB * proc[process].length) begin
        offset_count++;
        return;
      end
      while (recent_beats.size() != 0 && recent_beats[0].cycle + 16 < cycle) void'(recent_beats.pop_front());
      recent_beats.push_back('{process: process, cycle: cycle});
      combine_beat(process, beat.offset, beat.llr);
      if (beat.last) repetition_done(process, beat.rv);
    endfunction

    // ARMS AND RELEASES
    function void arm_begin(int process);
      proc[process].arming = 1;
      proc[process].old_tail = 1;
      add_dropped(0, count_recent(process));
      foreach (drains[i])
        if (drains[i].process == process) drains[i].cut = 1;
    endfunction

    function bit arm_effect(int process, int base, int length, int expected);
      if (base + length > ROWS) begin
        refused_count++;
        proc[process].arming = 0;
        return 0;
      end
      settle_drains(process, 1);
      if (proc[process].decode) begin
        proc[process].decode = 0;
        proc[process].stale = 1;
      end
      proc[process].status = ACCUMULATING;
      proc[process].received = 0;
      proc[process].last_rv = 0;
      proc[process].base = base;
      proc[process].length = length;
      proc[process].expected = expected;
      proc[process].arming = 0;
      proc[process].old_tail = 1;
      for (int row = base; row < base + length; row++)
        for (int bank = 0; bank < NB; bank++)
          memory[row * NB + bank][LANES*8] = 1'b0;
      return 1;
    endfunction

    function void release_effect(int process, bit by_command);
      settle_drains(process, by_command);
      if (proc[process].decode) begin
        proc[process].decode = 0;
        proc[process].stale = 1;
      end
      proc[process].status = FREE;
      proc[process].received = 0;
      proc[process].last_rv = 0;
      proc[process].base = 0;
      proc[process].length = 0;
      proc[process].expected = 0;
      proc[process].arming = 0;
      if (by_command) proc[process].old_tail = 1;
    endfunction

    function void model_occasion(int index);
      map_entry_t entry = map_model[index];
      if (occasions_uncertain) begin
        uncertain_occasions.push_back(index);
        return;
      end
      if (!entry.valid) return;
      proc[entry.process].arming_until = cycle + 9;
      if (entry.base + entry.length <= ROWS) arm_begin(entry.process);
      void'(arm_effect(entry.process, entry.base, entry.length, cg_expected));
    endfunction

    // RESULTS
    function void model_result(int process, bit pass);
      if (drain_running(process)) begin
        unexpected_count++;
        return;
      end
      if (proc[process].stale) begin
        stale_count++;
        proc[process].stale = 0;
        return;
      end
      if (!proc[process].decode) begin
        unexpected_count++;
        return;
      end
      proc[process].decode = 0;
      if (!proc[process].decode_final && !pass) begin
        if (proc[process].status == EARLY) proc[process].status = ACCUMULATING;
        return;
      end
      if (!proc[process].decode_final) add_dropped(0, count_recent(process));
      release_effect(process, 0);
    endfunction

    // CORE RESET
    function void model_core_reset();
      foreach (proc[p]) proc[p] = '{default: 0};
      foreach (map_model[i]) map_model[i].valid = 0;
      drains.delete();
      allowed.delete();
      current_drain = -1;
      last_served = 0;
      drain_shift = 0;
      early_count = 0;
      cg_expected = 1;
      refused_count = 0;
      dropped_min = 0;
      dropped_max = 0;
      offset_count = 0;
      unexpected_count = 0;
      stale_count = 0;
      lost_min = 0;
      lost_max = 0;
      recent_beats.delete();
    endfunction

    // DRAIN WORDS
    function void check_drain_word(llr_word_t llr, int process, bit first, bit last);
      int index;
      int word;
      word_state_t choices [$];
      bit matched = 0;
      if (current_drain < 0) begin
        if (!first) begin
          fail($sformatf("drain word of process %0d without dr_first", process));
          return;
        end
        index = oldest_waiting(process);
        if (index < 0) begin
          fail($sformatf("drain of process %0d that the model does not expect", process));
          return;
        end
        if (!drains[index].optional && (proc[process].decode || proc[process].stale))
          fail($sformatf("drain of process %0d started while its decode was outstanding", process));
        drains[index].started = 1;
        drains_seen++;
        last_served = process;
        if (drains[index].optional) proc[process].stale = 1;
        else begin
          proc[process].decode = 1;
          proc[process].decode_final = drains[index].final_drain;
        end
        current_drain = drains[index].id;
      end
      index = find_drain(current_drain);
      word = drains[index].next_word;
      if (process != drains[index].process)
        fail($sformatf("dr_process %0d within the drain of process %0d", process, drains[index].process));
      if (first != (word == 0) || last != (word == drains[index].words - 1))
        fail($sformatf("process %0d word %0d of %0d: dr_first %0d dr_last %0d", drains[index].process, word,
                       drains[index].words, first, last));
      if (!drains[index].cut) begin
        choices = allowed[drains[index].id * 1024 + word];
        foreach (choices[i])
          if (drain_value(choices[i], drain_shift) == llr) matched = 1;
        words_checked++;
        if (!matched)
          fail($sformatf("process %0d word %0d: dr_llr %h, expected %h", drains[index].process, word, llr,
                         drain_value(choices[choices.size() - 1], drain_shift)));
      end
      drains[index].next_word++;
      if (drains[index].next_word == drains[index].words) begin
        finished.push_back(drains[index]);
        forget_drain(index);
        current_drain = -1;
      end
    endfunction

  endclass

endpackage
