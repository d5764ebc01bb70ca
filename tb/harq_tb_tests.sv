`timescale 1ns/1ps

package harq_tb_tests_pkg;

  import harq_tb_pkg::*;
  import harq_tb_bench_pkg::*;

  class harq_tests extends harq_bench;

    function new(virtual harq_tb_if vif);
      super.new(vif);
    endfunction

    // COMMON STEPS
    task cycles(int count);
      repeat (count) @(posedge vif.clk);
      #(drive_delay);
    endtask

    task start_run(longint budget);
      cycle_budget = vif.cycle + budget;
      vif.rst_n = 1'b0;
      vif.axi_rst_n = 1'b0;
      cycles(16);
      vif.reset_done = 1;
      vif.rst_n = 1'b1;
      vif.axi_rst_n = 1'b1;
      cycles(6);
      expect_read(ID, ID_VALUE);
    endtask

    // REGISTER ACCESS
    int commands_open = 0;

    function void model_register_write(logic [11:0] address, logic [31:0] data);
      logic [11:0] word = {address[11:2], 2'b00};
      if (word == CONFIG) begin
        model.drain_shift = int'(data[1:0]);
        model.early_count = int'(data[12:8]);
        model.cg_expected = int'(data[19:16]) + 1;
      end else if (word == REFUSED_ARMS) model.refused_count = 0;
      else if (word == DROPPED_BEATS) begin
        model.dropped_min = 0;
        model.dropped_max = 0;
      end else if (word == OFFSET_ERRORS) model.offset_count = 0;
      else if (word == UNEXPECTED_RESULTS) model.unexpected_count = 0;
      else if (word == STALE_RESULTS) model.stale_count = 0;
      else if (word == LOST_OCCASIONS) begin
        model.lost_min = 0;
        model.lost_max = 0;
      end else if (word >= OCC_MAP && word < OCC_MAP + 12'h100) begin
        int index = int'(word - OCC_MAP) / 4;
        model.map_model[index].valid = data[31];
        model.map_model[index].process = int'(data[21:16]);
        model.map_model[index].length = int'(data[14:8]) + 1;
        model.map_model[index].base = int'(data[6:0]);
      end
    endfunction

    task read_register(input logic [11:0] address, output logic [31:0] data);
      logic [1:0] response;
      bit completed;
      bit crossed;
      axi_read(address, data, response, completed, crossed);
      if (!completed) fail($sformatf("read of %h did not complete", address));
      else if (response != OKAY) fail($sformatf("read of %h answered %0d", address, response));
    endtask

    task expect_read(input logic [11:0] address, input logic [31:0] expected);
      logic [31:0] data;
      read_register(address, data);
      if (data !== expected) fail($sformatf("read of %h gave %h, expected %h", address, data, expected));
    endtask

    task write_register(input logic [11:0] address, input logic [31:0] data);
      logic [1:0] response;
      bit completed;
      bit crossed;
      axi_write(address, data, 4'hF, response, completed, crossed);
      if (!completed) fail($sformatf("write of %h did not complete", address));
      else if (response != OKAY) fail($sformatf("write of %h answered %0d", address, response));
      else if (!crossed) model_register_write(address, data);
    endtask

    task expect_error(input logic [11:0] address, input bit write, input logic [31:0] data,
                      input logic [3:0] strobe);
      logic [1:0] response;
      logic [31:0] read_data;
      bit completed;
      bit crossed;
      if (write) axi_write(address, data, strobe, response, completed, crossed);
      else axi_read(address, read_data, response, completed, crossed);
      if (!completed) fail($sformatf("access to %h did not complete", address));
      else if (response != SLVERR) fail($sformatf("access to %h (write %0d strobe %h) answered %0d, expected SLVERR",
                                                  address, write, strobe, response));
      else if (!write && read_data != 0) fail($sformatf("SLVERR read of %h returned %h", address, read_data));
    endtask

    task set_config(int shift, int early, int expected);
      write_register(CONFIG, {12'h000, 4'(expected - 1), 3'b000, 5'(early), 6'b000000, 2'(shift)});
    endtask

    task write_map(int index, bit valid, int process, int base, int length);
      write_register(OCC_MAP + 12'(4 * index), {valid, 9'h000, 6'(process), 1'b0, 7'(length - 1), 1'b0, 7'(base)});
    endtask

    // ARMS AND RELEASES
    bit arm_lock = 0;
    longint last_occasion = -100;

    task proc_command(input int process, input bit is_release, input int base, input int length,
                      input int expected, output bit completed);
      logic [31:0] data = {is_release, 3'b000, 4'(expected - 1), 1'b0, 7'(length - 1), 1'b0, 7'(base), 2'b00, 6'(process)};
      logic [1:0] response;
      bit refused = !is_release && base + length > ROWS;
      bit crossed;
      while (vif.cycle < last_occasion + 10) cycles(1);
      commands_open++;
      if (!refused) model.arm_begin(process);
      axi_write(PROC_CMD, data, 4'hF, response, completed, crossed);
      commands_open--;
      if (!completed || crossed) begin
        model.proc[process].arming = 0;
        return;
      end
      if (response != (refused ? SLVERR : OKAY))
        fail($sformatf("PROC_CMD %h answered %0d", data, response));
      if (is_release) model.release_effect(process, 1);
      else void'(model.arm_effect(process, base, length, expected));
    endtask

    task arm(int process, int base, int length, int expected);
      bit completed;
      proc_command(process, 0, base, length, expected, completed);
      if (!completed) fail($sformatf("arm of process %0d did not complete", process));
    endtask

    task release_process(int process);
      bit completed;
      proc_command(process, 1, 0, 1, 1, completed);
      if (!completed) fail($sformatf("release of process %0d did not complete", process));
    endtask

    task pulse_occasion(int index);
      vif.occ_index = 6'(index);
      vif.occ_valid = 1'b1;
      last_occasion = vif.cycle;
      cycles(1);
      vif.occ_valid = 1'b0;
    endtask

    task send_result(int process, bit pass);
      vif.res_process = 6'(process);
      vif.res_crc_pass = pass;
      vif.res_valid = 1'b1;
      cycles(1);
      vif.res_valid = 1'b0;
    endtask

    task lock_arms();
      while (arm_lock) cycles(1);
      arm_lock = 1;
    endtask

    // BEATS
    function llr_word_t random_llr();
      return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    endfunction

    function void queue_beat(int process, int rv, int offset, bit first, bit last, llr_word_t llr,
                             longint not_before = 0, bit deferred = 0);
      beat_t beat;
      beat.llr = llr;
      beat.process = process;
      beat.rv = rv;
      beat.offset = offset;
      beat.first = first;
      beat.last = last;
      beat.not_before = not_before;
      beat.deferred = deferred;
      beat_queue.push_back(beat);
      queued_beats[process]++;
      if (last) queued_repetitions[process]++;
    endfunction

    function void queue_repetition(int process, int rv, int offset, int beats, int words);
      for (int i = 0; i < beats; i++)
        queue_beat(process, rv, (offset + 32 * i) % (32 * words), i == 0, i == beats - 1, random_llr());
    endfunction

    function int region_words(int process);
      return model.proc[process].length * NB;
    endfunction

    task wait_ingest_idle();
      int waited = 0;
      while (beat_queue.size() != 0 || vif.in_valid) begin
        cycles(1);
        if (++waited > 30000) begin
          fail("beats were not accepted");
          return;
        end
      end
    endtask

    task wait_accepted(longint count);
      int waited = 0;
      while (beats_accepted < count) begin
        @(posedge vif.clk);
        if (++waited > 5000) begin
          fail("beat was not accepted");
          break;
        end
      end
      #(drive_delay);
    endtask

    task wait_process_quiet(int process);
      while (queued_beats[process] > 0 || vif.cycle < last_accept[process] + 12) cycles(1);
    endtask

    // DRAINS AND QUIET POINTS
    function bit drain_pending();
      if (model.current_drain >= 0 || result_queue.size() != 0) return 1;
      foreach (model.drains[i])
        if (!model.drains[i].started && !model.drains[i].optional && model.oldest_waiting(model.drains[i].process) == i
            && !model.proc[model.drains[i].process].decode && !model.proc[model.drains[i].process].stale)
          return 1;
      return 0;
    endfunction

    task wait_drains(int limit = 8000);
      int waited = 0;
      while (drain_pending()) begin
        cycles(1);
        if (++waited > limit) begin
          fail($sformatf("drains did not finish: %0d records, current %0d", model.drains.size(), model.current_drain));
          return;
        end
      end
    endtask

    task wait_finished(int process, output bit final_drain);
      int waited = 0;
      final_drain = 0;
      forever begin
        foreach (finished_drains[i])
          if (finished_drains[i] == process) begin
            final_drain = finished_final[i];
            finished_drains.delete(i);
            finished_final.delete(i);
            return;
          end
        cycles(1);
        if (++waited > 6000) begin
          fail($sformatf("drain of process %0d did not arrive", process));
          return;
        end
      end
    endtask

    // Waits until the ingest, drain and arm paths are empty. Optional model.drains that have not shown up
    // by then were dropped by their arm.
    task settle();
      logic [31:0] status;
      int idle_reads = 0;
      int tries = 0;
      wait_ingest_idle();
      cycles(16);
      wait_drains();
      while (idle_reads < 2 && tries < 60) begin
        cycles(12);
        read_register(STATUS, status);
        if (status == 0 && !drain_pending()) idle_reads++;
        else idle_reads = 0;
        tries++;
      end
      if (idle_reads < 2) fail($sformatf("STATUS stayed %h", status));
      for (int i = model.drains.size() - 1; i >= 0; i--)
        if (model.drains[i].optional && !model.drains[i].started) model.forget_drain(i);
    endtask

    task expect_counter(logic [11:0] address, int minimum, int maximum, string name);
      logic [31:0] data;
      if (minimum > 16'hFFFF) minimum = 16'hFFFF;
      if (maximum > 16'hFFFF) maximum = 16'hFFFF;
      read_register(address, data);
      if (data < minimum || data > maximum)
        fail($sformatf("%s is %0d, expected %0d to %0d", name, data, minimum, maximum));
      write_register(address, 32'h0);
    endtask

    task check_counters();
      expect_counter(REFUSED_ARMS, model.refused_count, model.refused_count, "REFUSED_ARMS");
      expect_counter(DROPPED_BEATS, model.dropped_min, model.dropped_max, "DROPPED_BEATS");
      expect_counter(OFFSET_ERRORS, model.offset_count, model.offset_count, "OFFSET_ERRORS");
      expect_counter(UNEXPECTED_RESULTS, model.unexpected_count, model.unexpected_count, "UNEXPECTED_RESULTS");
      expect_counter(STALE_RESULTS, model.stale_count, model.stale_count, "STALE_RESULTS");
      expect_counter(LOST_OCCASIONS, model.lost_min, model.lost_max, "LOST_OCCASIONS");
    endtask

    // The stale flag of a free process is left out, because the fields that read zero while FREE
    // are not said to include it.
    task check_process(int process);
      logic [31:0] data;
      logic [31:0] expected;
      logic [31:0] mask;
      read_register(PROC_STATE + 12'(4 * process), data);
      if (model.proc[process].status == FREE) begin
        expected = '0;
        mask = 32'hFFFF_FFF7;
      end else begin
        expected = {4'(model.proc[process].expected - 1), 1'b0, 7'(model.proc[process].length - 1), 1'b0, 7'(model.proc[process].base),
                    2'(model.proc[process].last_rv), 1'b0, 5'(model.proc[process].received), model.proc[process].stale, 1'b0,
                    2'(model.proc[process].status)};
        mask = 32'hF7F7_FDFF;
      end
      if ((data & mask) !== (expected & mask))
        fail($sformatf("PROC_STATE[%0d] is %h, expected %h", process, data, expected));
    endtask

    task check_processes(int first, int last);
      for (int process = first; process <= last; process++) check_process(process);
    endtask

    // Applies beats whose outcome the test reads back from PROC_STATE.
    function void settle_deferred(bit combined);
      while (model.deferred_beats.size() != 0) begin
        beat_t beat = model.deferred_beats.pop_front();
        beat.deferred = 0;
        if (combined) model.model_beat(beat);
        else model.add_dropped(1, 1);
      end
    endfunction

    // TRAFFIC GENERATOR
    bit generator_on = 0;
    bit generator_started = 0;
    int generator_set [$];
    int idle_set [$];                                // never armed, for dropped beats
    int slot_base [PROCESSES];
    int slot_rows [PROCESSES];
    int map_of [PROCESSES];
    int max_expected = 4;
    int min_beats = 2;
    int extra_beats = 6;
    int one_beat_percent = 0;
    int bad_offset_percent = 0;
    int idle_beat_percent = 0;
    int occasion_percent = 30;
    int lookahead = 8;
    bit hold [PROCESSES];
    bit hold_until_quiet [PROCESSES];
    bit occasion_burst = 0;
    bit rearm_enabled = 1;
    int pick_next = 0;

    function bit feedable(int process);
      return (model.proc[process].status == ACCUMULATING || model.proc[process].status == EARLY) && !hold[process]
             && !hold_until_quiet[process] && !model.proc[process].arming
             && model.proc[process].received + queued_repetitions[process] < model.proc[process].expected;
    endfunction

    function void make_repetition(int process);
      int words = region_words(process);
      int beats = min_beats + $urandom_range(extra_beats);
      int offset = $urandom_range(32 * words - 1);
      if ($urandom_range(1) == 0) offset = offset & ~31;
      if ($urandom_range(99) < one_beat_percent) beats = 1;
      if ($urandom_range(99) < bad_offset_percent && 32 * words < (1 << OFFSET_W)) begin
        queue_beat(process, 0, 32 * words + $urandom_range((1 << OFFSET_W) - 1 - 32 * words), 1, 1, random_llr());
        return;
      end
      if ($urandom_range(99) < idle_beat_percent && idle_set.size() != 0) begin
        queue_beat(idle_set[$urandom_range(idle_set.size() - 1)], 1, $urandom_range(127), 1, 1, random_llr());
        return;
      end
      queue_repetition(process, $urandom_range(3), offset, beats, words);
    endfunction

    task generator();
      forever begin
        cycles(1);
        if (!generator_on) continue;
        for (int tries = 0; tries < generator_set.size() && beat_queue.size() < lookahead; tries++) begin
          int process = generator_set[pick_next % generator_set.size()];
          pick_next++;
          if (feedable(process)) make_repetition(process);
        end
      end
    endtask

    task arm_slot(int process, bit use_occasion);
      lock_arms();
      if (use_occasion && map_of[process] >= 0 && !occasion_burst && commands_open == 0) begin
        while (vif.cycle < last_occasion + 10) cycles(1);
        pulse_occasion(map_of[process]);
        cycles(9);
      end else begin
        arm(process, slot_base[process], 1 + $urandom_range(slot_rows[process] - 1), 1 + $urandom_range(max_expected - 1));
      end
      arm_lock = 0;
    endtask

    task rearm(int process, bit release_only);
      hold[process] = 1;
      wait_process_quiet(process);
      if (release_only) begin
        lock_arms();
        release_process(process);
        arm_lock = 0;
      end else arm_slot(process, $urandom_range(99) < occasion_percent);
      foreach (model.drains[i])
        if (model.drains[i].process == process && model.drains[i].optional) hold_until_quiet[process] = 1;
      hold[process] = 0;
    endtask

    task keep_armed();
      forever begin
        cycles(1);
        if (!generator_on) continue;
        foreach (generator_set[i]) begin
          int process = generator_set[i];
          bit has_drain = 0;
          foreach (model.drains[j])
            if (model.drains[j].process == process) has_drain = 1;
          if (generator_on && rearm_enabled && model.proc[process].status == FREE && !hold[process] && !hold_until_quiet[process]
              && !model.proc[process].arming && !has_drain)
            rearm(process, 0);
        end
      end
    endtask

    task start_generator();
      generator_on = 1;
      if (!generator_started) begin
        generator_started = 1;
        fork
          generator();
          keep_armed();
        join_none
      end
    endtask

    task stop_generator();
      generator_on = 0;
      while (arm_lock) cycles(1);
      cycles(2);
      while (arm_lock) cycles(1);
    endtask

    task quiet_point();
      stop_generator();
      settle();
      foreach (hold_until_quiet[p]) hold_until_quiet[p] = 0;
      check_counters();
      foreach (generator_set[i]) check_process(generator_set[i]);
    endtask

    // Slots are disjoint row ranges, so live regions never overlap.
    task setup_slots(int count, int first_row, int rows, bit with_map, int first_map);
      generator_set.delete();
      for (int i = 0; i < count; i++) begin
        slot_base[i] = first_row + i * rows;
        slot_rows[i] = rows;
        map_of[i] = -1;
        generator_set.push_back(i);
        if (with_map) begin
          map_of[i] = first_map + i;
          write_map(first_map + i, 1, i, slot_base[i], 1 + $urandom_range(rows - 1));
        end
      end
    endtask

    // WORKLOAD
    bit workload_reads_on = 1;

    task test_workload();
      longint window = 3000;
      longint start_beats;
      longint start_stalls;
      longint accepted;
      start_run(12000);
      set_config(1, 2, 3);
      foreach (map_of[p]) map_of[p] = -1;
      setup_slots(10, 0, 11, 1, 8);
      for (int i = 0; i < 8; i++) write_map(i, 1, 40 + i, 112 + 2 * i, 2);
      for (int p = 48; p < 56; p++) flood_processes.push_back(p);
      min_beats = 8;
      extra_beats = 40;
      max_expected = 4;
      occasion_percent = 40;
      result_policy = RESULTS_RANDOM;
      pass_percent = 25;
      result_delay_max = 30;
      foreach (generator_set[i]) arm(generator_set[i], slot_base[i], 2 + $urandom_range(9), 3 + $urandom_range(1));
      start_generator();
      fork
        workload_axi_reads();
      join_none
      cycles(150);

      start_beats = beats_accepted;
      start_stalls = ingest_stalls;
      fork
        begin
          cycles(500);
          occasion_burst = 1;
          lock_arms();
          for (int i = 0; i < 48; i++) begin
            vif.occ_index = 6'(i % 8);
            vif.occ_valid = 1'b1;
            cycles(1);
            vif.occ_valid = 1'b0;
            cycles(1);
          end
          last_occasion = vif.cycle;
          arm_lock = 0;
          occasion_burst = 0;
        end
        begin
          cycles(1200);
          flood_results = 1;
          cycles(200);
          flood_results = 0;
        end
      join_none
      cycles(int'(window));
      accepted = beats_accepted - start_beats;
      $display("FIGURE beats_per_kcycle %0d", accepted * 1000 / window);
      if (accepted != window || ingest_stalls != start_stalls)
        fail($sformatf("%0d beats in %0d cycles, %0d cycles with in_ready low", accepted, window,
                       ingest_stalls - start_stalls));
      workload_reads_on = 0;
      quiet_point();
      check_processes(40, 47);
    endtask

    task workload_axi_reads();
      while (workload_reads_on) begin
        int pick = $urandom_range(3);
        if (pick == 0) expect_read(ID, ID_VALUE);
        else if (pick == 1) check_process(48 + $urandom_range(15));
        else if (pick == 2) expect_read(CONFIG, 32'h0002_0201);
        else expect_read(OCC_MAP + 12'(4 * 8), {1'b1, 9'h000, 6'd0, 1'b0, 7'(model.map_model[8].length - 1), 1'b0,
                                                 7'(model.map_model[8].base)});
        cycles($urandom_range(20));
      end
    endtask

    // RESETS
    task core_reset_pulse(int length);
      vif.rst_n = 1'b0;
      cycles(length);
      vif.rst_n = 1'b1;
    endtask

    task axi_reset_pulse(int length);
      vif.axi_rst_n = 1'b0;
      axi_abort_count++;
      vif.axi_awvalid = 1'b0;
      vif.axi_wvalid = 1'b0;
      vif.axi_arvalid = 1'b0;
      vif.axi_bready = 1'b0;
      vif.axi_rready = 1'b0;
      cycles(length);
      vif.axi_rst_n = 1'b1;
    endtask

    task both_reset_pulse(int length);
      vif.rst_n = 1'b0;
      vif.axi_rst_n = 1'b0;
      axi_abort_count++;
      vif.axi_awvalid = 1'b0;
      vif.axi_wvalid = 1'b0;
      vif.axi_arvalid = 1'b0;
      vif.axi_bready = 1'b0;
      vif.axi_rready = 1'b0;
      cycles(length);
      vif.rst_n = 1'b1;
      vif.axi_rst_n = 1'b1;
    endtask

    // Checks the state that a core reset leaves, then runs a partial repetition over rows that hold
    // old sums, so untouched words must come out as zeros.
    task check_after_core_reset(int map_entries);
      wait_ingest_idle();
      cycles(20);
      expect_read(CONFIG, {12'h000, 4'(model.cg_expected - 1), 3'b000, 5'(model.early_count), 6'b000000,
                           2'(model.drain_shift)});
      expect_read(STATUS, 32'h0);
      for (int i = 0; i < map_entries; i++) expect_read(OCC_MAP + 12'(4 * i), 32'h0);
      check_counters();
      check_processes(0, 15);
    endtask

    task partial_over_old(int process, int base, int length);
      int words = length * NB;
      arm(process, base, length, 1);
      queue_repetition(process, 2, 32 * $urandom_range(2) + $urandom_range(31), 1 + $urandom_range(words / 2), words);
      settle();
    endtask

    bit transfer_done = 0;

    task test_reset_core();
      logic [31:0] data;
      start_run(10000);
      foreach (map_of[p]) map_of[p] = -1;
      result_policy = RESULTS_PASS;
      for (int round = 0; round < 3; round++) begin
        set_config(1 + round, round, 2);
        setup_slots(6, 0, 8, 1, 0);
        foreach (generator_set[i]) arm(generator_set[i], slot_base[i], 4 + $urandom_range(4), 2);
        min_beats = 2;
        extra_beats = 12;
        max_expected = 3;
        occasion_percent = 30;
        start_generator();
        cycles(300 + 97 * round);
        stop_generator();
        queue_repetition(1, 0, 0, 6, 4);
        if (round == 1) begin
          ready_forced_low = 1;
          while (!vif.dr_valid) cycles(1);
          cycles(3);
        end
        transfer_done = 0;
        fork
          begin
            logic [1:0] response;
            bit completed;
            bit crossed;
            if (round == 2) axi_write(CONFIG, 32'h3, 4'hF, response, completed, crossed);
            else axi_read(PROC_STATE, data, response, completed, crossed);
            if (!completed) fail("AXI transfer across the core reset did not complete");
            else if (response == SLVERR && round != 2 && data != 0) fail("SLVERR read with data");
            // a write that waited out the reset is taken afterwards like any other
            if (completed && !crossed && response == OKAY && round == 2) model_register_write(CONFIG, 32'h3);
            transfer_done = 1;
          end
        join_none
        cycles(1 + round);

        // reset alone, at its minimum length, with beats and a transfer waiting
        core_reset_pulse(8);
        ready_forced_low = 0;
        cycles(2);
        fork
          expect_read(ID, ID_VALUE);
        join_none
        while (!transfer_done) cycles(1);
        check_after_core_reset(6);
        partial_over_old(20, 0, 8);
        check_counters();
      end
    endtask

    task test_reset_axi();
      int writes_taken = 0;
      int arms_taken = 0;
      logic [31:0] data;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [1:0] response;
      bit completed;
      bit crossed;
      start_run(8000);
      foreach (map_of[p]) map_of[p] = -1;
      set_config(1, 4, 2);
      setup_slots(4, 0, 16, 0, 0);
      rearm_enabled = 0;
      result_policy = RESULTS_FAIL;
      min_beats = 4;
      extra_beats = 40;
      occasion_percent = 0;
      foreach (generator_set[i]) arm(generator_set[i], slot_base[i], 16, 16);

      for (int offset = 0; offset < 16; offset++) begin
        // map write cut by the reset
        old_value = {1'b1, 9'h000, 6'(offset), 1'b0, 7'(offset), 1'b0, 7'(2 * offset)};
        new_value = {1'b0, 9'h000, ~6'(offset), 1'b0, ~7'(offset), 1'b0, ~7'(2 * offset)};
        new_value[31] = 1'b1;
        write_map(16 + offset, 1, offset, 2 * offset, offset + 1);
        start_generator();
        @(posedge vif.axi_clock);
        #(drive_delay);
        fork
          axi_write(OCC_MAP + 12'(4 * (16 + offset)), new_value, 4'hF, response, completed, crossed);
        join_none
        cycles(offset);
        axi_reset_pulse(8);
        read_register(OCC_MAP + 12'(4 * (16 + offset)), data);
        if (data != old_value && data != new_value)
          fail($sformatf("OCC_MAP write cut at offset %0d left %h, neither %h nor %h", offset, data, old_value, new_value));
        model_register_write(OCC_MAP + 12'(4 * (16 + offset)), data);
        if (data == new_value) writes_taken++;

        // arm cut by the reset
        @(posedge vif.axi_clock);
        #(drive_delay);
        fork
          begin
            bit arm_completed;
            proc_command(30 + offset, 0, 100, 3, 5, arm_completed);
          end
        join_none
        cycles(offset);
        axi_reset_pulse(8);
        read_register(PROC_STATE + 12'(4 * (30 + offset)), data);
        if (data[1:0] == 2'(ACCUMULATING)) begin
          void'(model.arm_effect(30 + offset, 100, 3, 5));
          arms_taken++;
        end
        else model.proc[30 + offset].old_tail = 0;
        check_process(30 + offset);

        // read cut by the reset
        @(posedge vif.axi_clock);
        #(drive_delay);
        fork
          axi_read(ID, data, response, completed, crossed);
        join_none
        cycles(offset);
        axi_reset_pulse(8);
        expect_read(ID, ID_VALUE);
      end
      $display("writes cut by the AXI reset: %0d of 16 map writes and %0d of 16 arms took effect",
               writes_taken, arms_taken);
      quiet_point();
      for (int offset = 0; offset < 16; offset++) release_process(30 + offset);
      check_counters();
    endtask

    task random_traffic(int length);
      set_config($urandom_range(3), $urandom_range(2), 1 + $urandom_range(2));
      setup_slots(8, 0, 12, 1, 0);
      idle_set = '{56, 57, 58, 59};
      foreach (generator_set[i]) arm(generator_set[i], slot_base[i], 1 + $urandom_range(11), 1 + $urandom_range(3));
      min_beats = 1;
      extra_beats = 14;
      one_beat_percent = 10;
      bad_offset_percent = 3;
      idle_beat_percent = 3;
      occasion_percent = 30;
      result_policy = RESULTS_RANDOM;
      pass_percent = 40;
      ready_mode = 1;
      start_generator();
      cycles(length);
      stop_generator();
    endtask

    task test_reset_both();
      start_run(14000);
      foreach (map_of[p]) map_of[p] = -1;
      for (int round = 0; round < 2; round++) begin
        random_traffic(300 + $urandom_range(500));
        fork
          begin
            logic [31:0] data;
            logic [1:0] response;
            bit completed;
            bit crossed;
            axi_read(PROC_STATE, data, response, completed, crossed);
          end
        join_none
        cycles($urandom_range(3));
        both_reset_pulse(8);
        ready_mode = 0;
        result_policy = RESULTS_PASS;
        cycles(2);
        queue_beat(3, 1, 5, 1, 1, random_llr());
        fork
          expect_read(ID, ID_VALUE);
        join_none
        check_after_core_reset(8);
        check_processes(16, 63);

        // unprogrammed occasions after the reset do nothing
        for (int i = 0; i < 16; i++) begin
          pulse_occasion(i);
          cycles(1);
        end
        cycles(20);
        check_processes(0, 15);
        check_counters();
        partial_over_old(21, 0, 12);
        check_counters();
      end
    endtask

    // CANCEL AND RE-ARM IN FLIGHT
    task cancel_round(int kind, int offset);
      int process = 1 + offset;
      bit final_drain;
      longint target;
      result_policy = RESULTS_BY_TEST;

      // first repetition, with an early drain for the pass case
      if (kind == 0) set_config(0, 1, 2);
      else set_config(0, 0, 2);
      arm(process, 0, 4, 4);
      queue_repetition(process, 0, 0, 16, 16);
      wait_ingest_idle();
      if (kind == 0) begin
        wait_finished(process, final_drain);
      end
      cycles(4);

      // second repetition, cut at the offset
      target = beats_accepted + 1;
      queue_repetition(process, 1, 7, kind == 1 || kind == 3 ? 40 : 12, 16);
      wait_accepted(target);
      if (offset > 0) cycles(offset);
      case (kind)
        0: send_result(process, 1);
        1: pulse_occasion(0);
        2: release_process(process);
        default: begin
          // four arm effects in a row step the two-bit generation through a full wrap
          for (int i = 0; i < 4; i++) begin
            pulse_occasion(0);
            cycles(1);
          end
        end
      endcase
      wait_ingest_idle();
      cycles(12);

      // what follows the cut must not see its beats
      if (kind == 1 || kind == 3) begin
        check_process(process);
        queue_repetition(process, 2, 96 + offset, 3, model.map_model[0].length * NB);
        queue_repetition(process, 3, 32 * offset + 1, 2, model.map_model[0].length * NB);
        wait_ingest_idle();
        wait_finished(process, final_drain);
        send_result(process, offset % 2);
      end
      settle();
      check_process(process);
      arm(process, 0, 4, 1);
      queue_repetition(process, 0, 64 + offset, 5, 16);
      wait_ingest_idle();
      wait_finished(process, final_drain);
      send_result(process, 0);
      settle();
      check_counters();
    endtask

    task test_cancel();
      start_run(25000);
      write_map(0, 1, 0, 0, 4);
      for (int offset = 0; offset <= 10; offset++) begin
        write_map(0, 1, 1 + offset, offset % 2 == 0 ? 0 : 8, 4);
        cancel_round(0, offset);
        cancel_round(1, offset);
        if (offset % 2 == 0) cancel_round(2, offset);
      end
      cancel_round(3, 0);
      cancel_round(3, 9);
    endtask

    // DRAIN STALLS
    task test_stalls();
      longint start_stalls;
      logic [31:0] status;
      bit fifo_seen = 0;
      start_run(16000);
      foreach (map_of[p]) map_of[p] = -1;
      set_config(2, 0, 2);
      setup_slots(6, 0, 20, 0, 0);
      foreach (generator_set[i]) slot_rows[i] = 12;
      min_beats = 2;
      extra_beats = 40;
      max_expected = 2;
      occasion_percent = 0;
      result_policy = RESULTS_PASS;
      foreach (generator_set[i]) arm(generator_set[i], slot_base[i], 8 + $urandom_range(4), 2);
      for (int length = 1; length <= 64; length++) stall_list.push_back(length);
      stall_list.push_back(150);
      stall_list.push_back(400);
      stall_list.push_back(1000);
      for (int i = 0; i < 40; i++) stall_list.push_back(1 + $urandom_range(20));
      ready_mode = 2;
      start_stalls = ingest_stalls;
      start_generator();
      while (stall_list.size() != 0) begin
        cycles(40);
        if (stall_left > 100 && !fifo_seen) begin
          read_register(STATUS, status);
          if (!status[9]) fail($sformatf("STATUS %h misses the FIFO flag during a stall", status));
          fifo_seen = 1;
        end
      end
      cycles(500);
      if (ingest_stalls != start_stalls)
        fail($sformatf("in_ready fell for %0d cycles during drain stalls", ingest_stalls - start_stalls));
      if (!fifo_seen) fail("no long stall during a drain");
      ready_mode = 0;
      quiet_point();
    endtask

    // EVERY PROCESS
    // Every step runs on each process number, because the per-process logic is replicated.
    task wait_drain_word();
      int waited = 0;
      while (!(vif.dr_valid && vif.dr_first)) begin
        cycles(1);
        if (++waited > 2000) begin
          fail("no drain word while dr_ready was held low");
          return;
        end
      end
    endtask

    task process_sweep();
      bit final_drain;
      set_config(0, 1, 2);
      result_policy = RESULTS_BY_TEST;
      for (int process = 0; process < PROCESSES; process++) begin
        int base = (5 * process) % 120;
        int length = 1 + process % 2;
        int words = length * NB;

        // early drain, with a result while its words wait
        arm(process, base, length, 2);
        check_process(process);
        ready_forced_low = 1;
        queue_repetition(process, 1, 32 * (process % words) + process % 3, 2, words);
        wait_drain_word();
        cycles(2);
        send_result(process, 1);
        ready_forced_low = 0;
        wait_finished(process, final_drain);
        if (final_drain) fail($sformatf("first drain of process %0d is not the early one", process));
        check_process(process);
        send_result(process, 0);
        cycles(20);
        check_process(process);

        // final drain, released by its result
        queue_repetition(process, 2, 32 * ((process + 1) % words) + process % 5, 1 + process % 2, words);
        wait_finished(process, final_drain);
        if (!final_drain) fail($sformatf("second drain of process %0d is not the final one", process));
        check_process(process);
        send_result(process, process % 2);
        check_process(process);

        // restart with the early decode outstanding, so the final drain waits for the stale result
        arm(process, base, length, 3);
        queue_repetition(process, 3, (7 * process) % (32 * words), 1, words);
        wait_finished(process, final_drain);
        check_process(process);
        arm(process, base, length, 1);
        queue_repetition(process, 0, (11 * process) % (32 * words), 1, words);
        wait_ingest_idle();
        cycles(20);
        check_process(process);
        send_result(process, process % 2);
        wait_finished(process, final_drain);
        if (!final_drain) fail($sformatf("drain of process %0d after the restart is not the final one", process));
        check_process(process);

        // release with the final decode outstanding
        release_process(process);
        check_process(process);
        send_result(process, 1);
        if (process % 16 == 15) check_counters();
      end
      result_policy = RESULTS_PASS;
    endtask

    // ARMS
    task test_arms();
      logic [31:0] data;
      bit final_drain;
      int armed;
      int lost;
      start_run(40000);

      // unprogrammed occasions after reset
      for (int i = 0; i < OCCASIONS; i++) begin
        pulse_occasion(i);
        cycles(1);
      end
      cycles(20);
      check_processes(0, 63);
      check_counters();
      process_sweep();

      // first beats back to back on a quiet block, with no other request for the state SRAM
      settle();
      begin
        longint start_stalls = ingest_stalls;
        for (int i = 0; i < 64; i++) queue_beat(56 + i % 8, i % 4, 32 * (i % 4), 1, 1, random_llr());
        wait_ingest_idle();
        if (ingest_stalls != start_stalls)
          fail($sformatf("in_ready fell for %0d cycles with no other state request", ingest_stalls - start_stalls));
      end
      check_counters();

      // arm, then the first beat at every distance
      set_config(0, 0, 2);
      result_policy = RESULTS_PASS;
      arm(6, 0, 1, 1);
      queue_repetition(6, 0, 0, 4, 4);
      settle();
      arm(5, 0, 1, 3);
      queue_repetition(5, 0, 3, 4, 4);
      wait_ingest_idle();
      write_map(1, 1, 6, 64, 1);
      for (int distance = 0; distance <= 10; distance++) begin
        pulse_occasion(1);
        queue_beat(6, 1, 9 * distance, 1, 1, random_llr(), vif.cycle - 1 + distance, 1);
        wait_ingest_idle();
        cycles(20);
        read_register(PROC_STATE + 12'(4 * 6), data);
        if (data[8:4] > 1 || (distance >= 8 && data[8:4] != 1))
          fail($sformatf("first beat %0d cycles after the occasion: received %0d", distance, data[8:4]));
        settle_deferred(data[8:4] == 1);
        while (model.proc[6].status != FREE) begin
          queue_repetition(6, 2, 32 * distance, 4, 4);
          wait_ingest_idle();
          settle();
        end
        check_counters();
      end
      queue_repetition(5, 1, 0, 5, 4);
      queue_repetition(5, 2, 17, 4, 4);
      settle();
      check_counters();

      // old result after a restart
      set_config(1, 1, 2);
      result_policy = RESULTS_BY_TEST;
      arm(3, 40, 2, 3);
      queue_repetition(3, 0, 0, 8, 8);
      wait_finished(3, final_drain);
      arm(3, 40, 2, 2);
      check_process(3);
      queue_repetition(3, 1, 33, 5, 8);
      wait_ingest_idle();
      cycles(80);
      check_process(3);
      send_result(3, 1);
      wait_finished(3, final_drain);
      check_process(3);
      send_result(3, 0);
      queue_repetition(3, 2, 3, 8, 8);
      wait_finished(3, final_drain);
      if (!final_drain) fail("second drain after the restart is not the final one");
      send_result(3, 1);
      settle();
      check_process(3);
      check_counters();

      // refused arms
      result_policy = RESULTS_PASS;
      arm(7, 100, 29, 2);
      arm(7, 127, 2, 2);
      arm(7, 127, 1, 2);
      check_process(7);
      arm(7, 0, 128, 2);
      check_process(7);
      release_process(7);
      arm(8, 50, 2, 3);
      queue_repetition(8, 1, 0, 8, 8);
      wait_ingest_idle();
      write_map(40, 1, 8, 120, 9);
      pulse_occasion(40);
      cycles(20);
      check_process(8);
      write_register(PROC_CMD, 32'h8FFF_FF08);
      model.proc[8].arming = 0;
      model.release_effect(8, 1);
      check_process(8);
      settle();
      check_counters();

      // lost occasions on a full queue, with ingest taking the state port every cycle
      set_config(0, 0, 1);
      for (int i = 0; i < 16; i++) write_map(20 + i, 1, 20 + i, 100, 2);
      for (int i = 0; i < 60; i++) queue_beat(50 + i % 6, 0, 0, 1, 1, random_llr());
      cycles(3);
      model.occasions_uncertain = 1;
      for (int i = 0; i < 16; i++) begin
        vif.occ_index = 6'(20 + i);
        vif.occ_valid = 1'b1;
        cycles(1);
      end
      vif.occ_valid = 1'b0;
      model.occasions_uncertain = 0;
      last_occasion = vif.cycle;
      wait_ingest_idle();
      cycles(40);
      model.uncertain_occasions.delete();
      read_register(LOST_OCCASIONS, data);
      lost = int'(data[15:0]);
      armed = 0;
      for (int i = 0; i < 16; i++) begin
        read_register(PROC_STATE + 12'(4 * (20 + i)), data);
        if (data[1:0] == 2'(ACCUMULATING)) begin
          armed++;
          void'(model.arm_effect(20 + i, 100, 2, 1));
        end
      end
      $display("lost occasions: %0d of 16 back to back", lost);
      if (armed + lost != 16 || lost > 12)
        fail($sformatf("%0d occasions armed and %0d lost out of 16", armed, lost));
      model.lost_min = lost;
      model.lost_max = lost;
      check_counters();

      // every second cycle never finds the queue full
      for (int i = 0; i < 60; i++) queue_beat(50 + i % 6, 0, 0, 1, 1, random_llr());
      cycles(3);
      for (int i = 0; i < 16; i++) begin
        pulse_occasion(20 + i);
        cycles(1);
      end
      cycles(9);
      wait_ingest_idle();
      settle();
      check_processes(20, 35);
      check_counters();
    endtask

    // DRAIN ORDER AND CONTENTS
    task test_drain();
      bit final_drain;
      int first_expected;
      start_run(20000);
      result_policy = RESULTS_PASS;

      // first drain after reset, with two processes pending at the pick
      // Processes 3 and 1 finish in consecutive AG cycles. The context read of the two-beat
      // repetition behind them takes the state port in the cycle of the first drain request, and the
      // engine picks again with both pending. A change in that timing lets process 3 start alone
      // and fails the check.
      set_config(0, 0, 1);
      arm(3, 90, 1, 1);
      arm(1, 92, 1, 1);
      first_expected = model.round_robin_pick('{3, 1});
      queue_beat(3, 0, 0, 1, 1, random_llr());
      queue_beat(1, 0, 0, 1, 1, random_llr());
      for (int i = 0; i < 3; i++) begin
        queue_beat(63, 0, 0, 1, 0, random_llr());
        queue_beat(63, 0, 32, 0, 1, random_llr());
      end
      wait_drain_word();
      if (vif.dr_process != 6'(first_expected))
        fail($sformatf("first drain after reset is process %0d, expected %0d", vif.dr_process, first_expected));
      settle();
      check_counters();

      // early drain against fresh words of the next repetition, over old sums
      for (int variant = 0; variant < 2; variant++) begin
        set_config(variant, 0, 1);
        arm(10, 0, 8, 1);
        queue_repetition(10, 0, 0, 32, 32);
        settle();
        set_config(variant, 1, 1);
        result_policy = RESULTS_BY_TEST;
        arm(11, 0, 8, 3);
        queue_repetition(11, 0, 5 * variant, 10, 32);
        queue_repetition(11, 1, 320 + 5 * variant, 22, 32);
        wait_finished(11, final_drain);
        send_result(11, 0);
        queue_repetition(11, 2, 77, 32, 32);
        wait_finished(11, final_drain);
        if (!final_drain) fail("third repetition did not end in the final drain");
        send_result(11, 1);
        result_policy = RESULTS_PASS;
        settle();
        check_counters();
      end

      // the final drain waits for a late early result
      for (int variant = 0; variant < 2; variant++) begin
        set_config(2, 1, 1);
        result_policy = RESULTS_BY_TEST;
        arm(12, 20, 2, 2);
        queue_repetition(12, 0, 0, 8, 8);
        wait_finished(12, final_drain);
        queue_repetition(12, 3, 11, 9, 8);
        wait_ingest_idle();
        cycles(100);
        check_process(12);
        send_result(12, variant);
        if (variant == 0) begin
          wait_finished(12, final_drain);
          send_result(12, 1);
        end
        cycles(100);
        settle();
        check_process(12);
        check_counters();
      end

      // a partial repetition over a previous owner's sums
      set_config(0, 0, 1);
      result_policy = RESULTS_PASS;
      for (int variant = 0; variant < 10; variant++) begin
        arm(13, 30, 4, 1);
        for (int i = 0; i < 16; i++) queue_beat(13, 0, 32 * i, i == 0, i == 15, {32{6'd31}});
        settle();
        arm(14, 30, 4, 1);
        // from the third variant on, one beat whose word A has lanes only in the last column
        if (variant < 2) queue_repetition(14, 1, 17 * variant, 10 - variant, 16);
        else queue_repetition(14, 1, 32 * variant + 22 + variant, 1, 16);
        settle();
      end
      check_counters();

      // results while the drain is still open, and in the cycle of its dr_last handshake
      set_config(0, 1, 1);
      result_policy = RESULTS_BY_TEST;
      arm(18, 60, 1, 2);
      ready_forced_low = 1;
      queue_repetition(18, 0, 0, 4, 4);
      while (!(vif.dr_valid && vif.dr_first)) cycles(1);
      cycles(2);
      send_result(18, 1);
      ready_forced_low = 0;
      wait_finished(18, final_drain);
      check_process(18);
      send_result(18, 0);
      check_process(18);
      hold_last = 1;
      queue_repetition(18, 1, 5, 4, 4);
      while (!(vif.dr_valid && vif.dr_last)) cycles(1);
      hold_last = 0;
      send_result(18, 1);
      wait_finished(18, final_drain);
      check_process(18);
      send_result(18, 1);
      settle();
      check_process(18);
      check_counters();

      // a second repetition over the words of a running early drain, at every start offset
      for (int offset = 0; offset <= 12; offset++) begin
        int drains_before;
        set_config(offset % 4, 0, 1);
        result_policy = RESULTS_PASS;
        arm(10, 70, 2, 1);
        queue_repetition(10, 0, 0, 8, 8);
        settle();
        set_config(offset % 4, 1, 1);
        result_policy = RESULTS_BY_TEST;
        arm(19, 70, 2, 2);
        drains_before = model.drains_seen;
        queue_repetition(19, 0, 0, 8, 8);
        while (model.drains_seen == drains_before) cycles(1);
        if (offset > 0) cycles(offset);
        queue_repetition(19, 1, 32 * (offset % 8) + offset, 8, 8);
        wait_finished(19, final_drain);
        send_result(19, 0);
        wait_finished(19, final_drain);
        send_result(19, 1);
        settle();
      end

      // one-beat repetitions to one word two and three cycles apart
      set_config(0, 0, 1);
      result_policy = RESULTS_PASS;
      arm(20, 74, 1, 6);
      for (int gap = 1; gap <= 2; gap++) begin
        queue_beat(20, 0, 40, 1, 1, random_llr());
        for (int i = 0; i < gap; i++) queue_beat(63, 0, 0, 1, 1, random_llr());
        queue_beat(20, 1, 40, 1, 1, random_llr());
      end
      queue_repetition(20, 2, 0, 4, 4);
      queue_repetition(20, 3, 100, 3, 4);
      settle();
      check_counters();

      // drain reads against bank conflicts of a sustained stream
      set_config(1, 0, 1);
      arm(15, 40, 32, 1);
      arm(16, 80, 8, 10);
      queue_repetition(15, 0, 0, 128, 128);
      for (int i = 0; i < 10; i++) queue_repetition(16, i % 4, 13 * i + 32 * i, 40, 32);
      begin
        longint start_stalls = ingest_stalls;
        wait_ingest_idle();
        if (ingest_stalls != start_stalls) fail("in_ready fell while a drain ran");
      end
      settle();
      check_counters();

      // an early drain held back by a stale decode becomes the final drain
      set_config(0, 1, 1);
      result_policy = RESULTS_BY_TEST;
      arm(17, 50, 2, 3);
      queue_repetition(17, 0, 0, 8, 8);
      wait_finished(17, final_drain);
      arm(17, 50, 2, 2);
      queue_repetition(17, 1, 4, 6, 8);
      queue_repetition(17, 2, 40, 7, 8);
      wait_ingest_idle();
      cycles(40);
      check_process(17);
      send_result(17, 1);
      wait_finished(17, final_drain);
      if (!final_drain) fail("held early drain did not carry the final count");
      send_result(17, 0);
      cycles(60);
      settle();
      check_process(17);
      check_counters();
    endtask

    // SCALING AND REGION LIMITS
    function int split_part(int value, int part, int parts);
      int magnitude = value < 0 ? -value : value;
      int share = magnitude / parts + (part < magnitude % parts ? 1 : 0);
      return value < 0 ? -share : share;
    endfunction

    task test_scaling();
      int values [256];
      llr_word_t llr;
      start_run(8000);
      result_policy = RESULTS_PASS;
      for (int position = 0; position < 256; position++) values[position] = position < 255 ? position - 127 : 127;

      // every sum through every shift
      for (int shift = 0; shift < 4; shift++) begin
        set_config(shift, 0, 1);
        arm(20, 10, 2, 5);
        for (int rep = 0; rep < 5; rep++)
          for (int word = 0; word < 8; word++) begin
            for (int lane = 0; lane < LANES; lane++) llr[6*lane +: 6] = 6'(split_part(values[32 * word + lane], rep, 5));
            queue_beat(20, rep % 4, 32 * word, word == 0, word == 7, llr);
          end
        settle();
      end

      // saturating sums and -32 inputs, straddling and wrapping
      for (int shift = 0; shift < 4; shift++) begin
        set_config(shift, 0, 1);
        arm(21, 10, 2, 9);
        for (int rep = 0; rep < 9; rep++)
          for (int beat = 0; beat < 9; beat++) begin
            for (int lane = 0; lane < LANES; lane++) begin
              int pick = $urandom_range(5);
              llr[6*lane +: 6] = pick == 0 ? 6'h20 : pick == 1 ? 6'd31 : pick == 2 ? 6'h21 : 6'($urandom);
              if (rep < 4 && lane % 3 == 0) llr[6*lane +: 6] = shift % 2 == 0 ? 6'd31 : 6'h20;
            end
            queue_beat(21, rep % 4, (13 + 32 * beat) % 256, beat == 0, beat == 8, llr);
          end
        settle();
      end
      check_counters();

      // sums that land exactly on -128 in every lane, then climb back into the drain range
      for (int variant = 0; variant < 2; variant++) begin
        set_config(0, 0, 1);
        arm(25, 30 + variant, 1, 11);
        for (int rep = 0; rep < 11; rep++)
          for (int word = 0; word < NB; word++) begin
            for (int lane = 0; lane < LANES; lane++) begin
              int step = 1 + (lane + 7 * word + 13 * variant) % 31;
              int value;
              if (rep < 5) value = split_part(step - 128, rep, 5);
              else if (rep == 5) value = -step;
              else if (rep < 10) value = 31;
              else value = (3 * lane + word + variant) % 32;
              llr[6*lane +: 6] = 6'(value);
            end
            queue_beat(25, rep % 4, 32 * word, word == 0, word == NB - 1, llr);
          end
        settle();
      end
      check_counters();

      // largest region, wrapping at the end of the offset range
      set_config(1, 0, 1);
      arm(22, 0, 128, 1);
      for (int beat = 0; beat < 520; beat++)
        queue_beat(22, 1, (16364 + 32 * beat) % 16384, beat == 0, beat == 519, random_llr());
      settle();
      arm(23, 127, 1, 1);
      queue_repetition(23, 0, 120, 5, 4);
      settle();

      // refused arms and offsets past the region
      arm(24, 1, 128, 1);
      arm(24, 127, 2, 1);
      write_map(5, 1, 24, 100, 29);
      pulse_occasion(5);
      cycles(20);
      check_process(24);
      arm(24, 0, 1, 2);
      queue_beat(24, 0, 128, 1, 1, random_llr());
      queue_beat(24, 0, 16383, 1, 1, random_llr());
      queue_beat(24, 0, 127, 1, 1, random_llr());
      settle();
      check_process(24);
      release_process(24);
      check_counters();
    endtask

    // REGISTER INTERFACE
    task test_axi();
      logic [31:0] data;
      logic [11:0] unmapped [$] = '{12'h00C, 12'h028, 12'h03C, 12'h044, 12'h3FC, 12'h500, 12'h7FC, 12'h900, 12'hFFC};
      start_run(90000);
      result_policy = RESULTS_PASS;

      // reset values
      expect_read(CONFIG, 32'h0);
      expect_read(STATUS, 32'h0);
      check_counters();
      expect_read(OCC_MAP, 32'h0);
      expect_read(OCC_MAP + 12'hFC, 32'h0);
      check_processes(0, 3);
      check_process(63);

      // field masks and ignored address bits
      write_register(CONFIG, 32'hFFFF_FFFF);
      expect_read(CONFIG, 32'h000F_1F03);
      write_register(CONFIG + 12'h2, 32'h0001_2302);
      expect_read(CONFIG + 12'h3, 32'h0001_0302);
      expect_read(ID + 12'h1, ID_VALUE);
      expect_read(ID + 12'h2, ID_VALUE);
      expect_read(ID + 12'h3, ID_VALUE);
      write_register(OCC_MAP + 12'h10, 32'hFFFF_FFFF);
      read_register(OCC_MAP + 12'h10, data);
      if ((data & 32'h803F_7F7F) != 32'h803F_7F7F) fail($sformatf("OCC_MAP[4] reads %h", data));
      write_register(OCC_MAP + 12'h10, 32'h7FFF_FFFF);
      expect_read(OCC_MAP + 12'h10, 32'h0);

      // SLVERR and no effect
      foreach (unmapped[i]) begin
        expect_error(unmapped[i], 0, 0, 4'hF);
        expect_error(unmapped[i], 1, 32'hFFFF_FFFF, 4'hF);
      end
      expect_error(CONFIG, 1, 32'h0, 4'h7);
      expect_error(CONFIG, 1, 32'h0, 4'h0);
      expect_error(CONFIG, 1, 32'h0, 4'h1);
      expect_error(CONFIG, 1, 32'h0, 4'h8);
      expect_read(CONFIG, 32'h0001_0302);
      expect_error(ID, 1, 32'h0, 4'hF);
      expect_error(STATUS, 1, 32'h0, 4'hF);
      expect_error(PROC_STATE + 12'h8, 1, 32'h0100_0102, 4'hF);
      expect_error(PROC_CMD, 0, 0, 4'hF);
      expect_error(PROC_CMD, 1, 32'h0001_0002, 4'hE);
      expect_error(OCC_MAP + 12'h14, 1, 32'h8001_0002, 4'hB);
      expect_read(OCC_MAP + 12'h14, 32'h0);
      check_process(2);
      expect_read(ID, ID_VALUE);
      write_register(CONFIG, 32'h0);

      // counters count, clear on any write and saturate
      result_policy = RESULTS_BY_TEST;
      for (int i = 0; i < 5; i++) send_result(40 + i, i % 2);
      expect_error(UNEXPECTED_RESULTS, 1, 32'h0, 4'h3);
      expect_read(UNEXPECTED_RESULTS, 32'd5);
      expect_read(UNEXPECTED_RESULTS, 32'd5);
      write_register(UNEXPECTED_RESULTS, 32'hDEAD_BEEF);
      expect_read(UNEXPECTED_RESULTS, 32'd0);
      flood_processes = '{40, 41, 42, 43};
      result_policy = RESULTS_RANDOM;
      flood_results = 1;
      cycles(65545);
      flood_results = 0;
      cycles(4);
      expect_read(UNEXPECTED_RESULTS, 32'h0000_FFFF);
      write_register(UNEXPECTED_RESULTS, 32'h0);
      expect_read(UNEXPECTED_RESULTS, 32'd0);
      model.unexpected_count = 0;
      result_policy = RESULTS_PASS;

      // reads and writes waiting together, and slow ready
      axi_ready_delay = 3;
      for (int i = 0; i < 8; i++) begin
        fork
          write_register(OCC_MAP + 12'(4 * i), {1'b1, 9'h000, 6'(i), 1'b0, 7'(i), 1'b0, 7'(3 * i)});
          expect_read(ID, ID_VALUE);
          begin
            cycles(i);
            expect_read(CONFIG, 32'h0);
          end
        join
      end
      for (int i = 0; i < 8; i++)
        expect_read(OCC_MAP + 12'(4 * i), {1'b1, 9'h000, 6'(i), 1'b0, 7'(i), 1'b0, 7'(3 * i)});
      axi_ready_delay = 0;

      // a slipped axi_phase must break transfers against the bench's own AXI clock
      axi_trouble_expected = 1;
      axi_timeout = 20;
      cycles(3);
      vif.phase_slip = 1;
      cycles(4);
      begin
        logic [1:0] response;
        bit completed;
        bit crossed;
        for (int i = 0; i < 4; i++) begin
          axi_write(CONFIG, 32'h0000_0102 + i, 4'hF, response, completed, crossed);
          if (!completed || response != OKAY) axi_anomalies++;
          axi_read(CONFIG, data, response, completed, crossed);
          if (!completed || response != OKAY || data != 32'h0000_0102 + i) axi_anomalies++;
          axi_read(ID, data, response, completed, crossed);
          if (!completed || response != OKAY || data != ID_VALUE) axi_anomalies++;
        end
      end
      vif.phase_slip = 0;
      cycles(4);
      both_reset_pulse(8);
      cycles(4);
      axi_trouble_expected = 0;
      axi_timeout = 300;
      $display("phase slip: %0d failed steps", axi_anomalies);
      if (axi_anomalies == 0) fail("transfers passed with axi_phase one core cycle off");
      expect_read(ID, ID_VALUE);
      expect_read(CONFIG, 32'h0);
      check_counters();
    endtask

    // DIRECTED VECTORS
    task test_vectors();
      int file;
      string line;
      string command;
      int fields;
      int line_number = 0;
      logic [31:0] address;
      logic [31:0] data;
      logic [31:0] value;
      logic [191:0] llr;
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] c;
      logic [31:0] d;
      logic [31:0] e;
      logic [1:0] response;
      bit completed;
      bit crossed;
      start_run(40000);
      file = $fopen("tests/cases/directed.txt", "r");
      if (file == 0) begin
        fail("tests/cases/directed.txt cannot be opened");
        return;
      end
      vector_mode = 1;
      result_policy = RESULTS_BY_TEST;
      ready_mode = 0;
      while ($fgets(line, file) != 0) begin
        line_number++;
        command = "";
        fields = $sscanf(line, "%s", command);
        if (fields < 1 || command.len() == 0 || command[0] == "#") continue;
        case (command)
          "AXIW": begin
            fields = $sscanf(line, "%s %h %h %h", command, address, data, value);
            if (fields != 4) fail($sformatf("line %0d: %s", line_number, line));
            axi_write(address[11:0], data, 4'hF, response, completed, crossed);
            if (!completed || response != value[1:0])
              fail($sformatf("line %0d: AXIW %h answered %0d, expected %0d", line_number, address, response, value));
          end
          "AXIR": begin
            fields = $sscanf(line, "%s %h %h %h", command, address, data, value);
            if (fields != 4) fail($sformatf("line %0d: %s", line_number, line));
            axi_read(address[11:0], a, response, completed, crossed);
            if (!completed || response != value[1:0] || a != data)
              fail($sformatf("line %0d: AXIR %h gave %h %0d, expected %h %0d", line_number, address, a, response,
                             data, value));
          end
          "OCC": begin
            fields = $sscanf(line, "%s %h", command, a);
            pulse_occasion(int'(a[5:0]));
          end
          "BEAT": begin
            longint target = beats_accepted;
            fields = $sscanf(line, "%s %h %h %h %h %h %h", command, a, b, c, d, e, llr);
            if (fields != 7) fail($sformatf("line %0d: %s", line_number, line));
            queue_beat(int'(a[5:0]), int'(b[1:0]), int'(c[OFFSET_W-1:0]), d[0], e[0], llr);
            target++;
            // following BEAT lines go out back to back
            while (!$feof(file)) begin
              int position = $ftell(file);
              string next_line;
              string next_command;
              if ($fgets(next_line, file) == 0) break;
              next_command = "";
              void'($sscanf(next_line, "%s", next_command));
              if (next_command != "BEAT") begin
                void'($fseek(file, position, 0));
                break;
              end
              line_number++;
              fields = $sscanf(next_line, "%s %h %h %h %h %h %h", command, a, b, c, d, e, llr);
              if (fields != 7) fail($sformatf("line %0d: %s", line_number, next_line));
              queue_beat(int'(a[5:0]), int'(b[1:0]), int'(c[OFFSET_W-1:0]), d[0], e[0], llr);
              target++;
            end
            wait_accepted(target);
          end
          "RES": begin
            fields = $sscanf(line, "%s %h %h", command, a, b);
            send_result(int'(a[5:0]), b[0]);
          end
          "WAIT": begin
            fields = $sscanf(line, "%s %h", command, a);
            cycles(int'(a));
          end
          "DRAIN": begin
            expected_word_t word;
            fields = $sscanf(line, "%s %h %h %h %h", command, a, b, c, llr);
            if (fields != 5) fail($sformatf("line %0d: %s", line_number, line));
            word.process = int'(a[5:0]);
            word.first = b[0];
            word.last = c[0];
            word.llr = llr;
            vector_drains.push_back(word);
          end
          "SYNC": wait_vectors();
          default: fail($sformatf("line %0d: unknown command %s", line_number, command));
        endcase
      end
      $fclose(file);
      wait_vectors();
      $display("vectors: %0d lines", line_number);
    endtask

    task wait_vectors();
      int waited = 0;
      while (vector_drains.size() != 0) begin
        cycles(1);
        if (++waited > 20000) begin
          fail($sformatf("%0d expected drain words did not arrive", vector_drains.size()));
          vector_drains.delete();
          return;
        end
      end
    endtask

    // CONSTRAINED RANDOM
    task random_event();
      int pick = $urandom_range(9);
      int process = generator_set[$urandom_range(generator_set.size() - 1)];
      logic [31:0] data;
      case (pick)
        0, 1: if (model.proc[process].status != FREE && !hold[process] && !hold_until_quiet[process]) rearm(process, 0);
        2: if (model.proc[process].status != FREE && !hold[process] && !hold_until_quiet[process]) rearm(process, 1);
        3: begin
          lock_arms();
          while (vif.cycle < last_occasion + 10) cycles(1);
          pulse_occasion(60 + $urandom_range(3));
          cycles(9);
          arm_lock = 0;
        end
        4: begin
          result_t result;
          result.process = idle_set[$urandom_range(idle_set.size() - 1)];
          result.pass = $urandom_range(1);
          result.due = vif.cycle;
          result_queue.push_back(result);
        end
        5: begin
          lock_arms();
          arm(idle_set[0], 120, 9 + $urandom_range(8), 2);
          arm_lock = 0;
        end
        6: expect_read(ID, ID_VALUE);
        7: check_process(idle_set[$urandom_range(idle_set.size() - 1)]);
        8: begin
          read_register(STATUS, data);
          if (data[2:0] > 4) fail($sformatf("STATUS %h shows more than four queued arms", data));
        end
        default: begin
          int index = 60 + $urandom_range(3);
          map_entry_t entry = model.map_model[index];
          expect_read(OCC_MAP + 12'(4 * index), entry.valid ? {1'b1, 9'h000, 6'(entry.process), 1'b0,
                                                              7'(entry.length - 1), 1'b0, 7'(entry.base)} : 32'h0);
        end
      endcase
    endtask

    task test_random();
      start_run(30000);
      foreach (map_of[p]) map_of[p] = -1;
      for (int round = 0; round < 5; round++) begin
        set_config($urandom_range(3), $urandom_range(3), 1 + $urandom_range(3));
        if (round == 0) begin
          setup_slots(12, 0, 10, 1, 16);
          write_map(60, 1, 59, 120, 9);
          idle_set = '{56, 57, 58, 59};
          foreach (generator_set[i]) arm(generator_set[i], slot_base[i], 1 + $urandom_range(9), 1 + $urandom_range(4));
        end
        min_beats = 1;
        extra_beats = 24;
        max_expected = 5;
        one_beat_percent = 8;
        bad_offset_percent = 2;
        idle_beat_percent = 2;
        occasion_percent = 30;
        result_policy = RESULTS_RANDOM;
        pass_percent = 35;
        result_delay_max = 40;
        ready_mode = round % 2;
        axi_ready_delay = round % 3;
        start_generator();
        repeat (40) begin
          cycles(10 + $urandom_range(40));
          random_event();
        end
        ready_mode = 0;
        quiet_point();
      end
    endtask

    // INGEST RATE
    // Every beat is a whole repetition, so each one reads its context and leaves a write-back due.
    // The write-backs have to wait for idle cycles and must not cost a beat.
    task test_ingest_rate();
      int processes = 32;
      int expected = 16;
      longint window = 400;
      longint start_beats;
      longint start_stalls;
      longint accepted;
      start_run(8000);
      result_policy = RESULTS_PASS;
      for (int process = 0; process < processes; process++) arm(process, 2 * process, 2, expected);

      // one-beat repetitions in turn
      for (int i = 0; i < processes * (expected - 2); i++) begin
        int process = i % processes;
        queue_beat(process, i % 4, $urandom_range(32 * region_words(process) - 1), 1, 1, random_llr());
      end
      while (!vif.in_valid) cycles(1);
      cycles(8);
      start_beats = beats_accepted;
      start_stalls = ingest_stalls;
      cycles(int'(window));
      accepted = beats_accepted - start_beats;
      $display("ingest_rate: %0d beats in %0d cycles, %0d cycles with in_ready low", accepted, window,
               ingest_stalls - start_stalls);
      if (accepted != window || ingest_stalls != start_stalls)
        fail($sformatf("one-beat repetitions: %0d beats in %0d cycles", accepted, window));
      wait_ingest_idle();
      cycles(20);
      check_processes(0, processes - 1);

      // final drains of every process
      for (int i = 0; i < 2 * processes; i++) begin
        int process = i % processes;
        queue_beat(process, 3, $urandom_range(32 * region_words(process) - 1), 1, 1, random_llr());
      end
      settle();
      check_processes(0, processes - 1);
      check_counters();
    endtask

    // REFUSALS THAT MEET
    longint address_edge;
    longint occasion_edge;

    task watch_address();
      address_edge = -1;
      while (address_edge < 0) begin
        @(posedge vif.axi_clock);
        if (vif.axi_awvalid && vif.axi_awready) address_edge = vif.cycle;
      end
    endtask

    // The occasion is placed by its offset from the clk edge that takes the command's address. A
    // first pass without the occasion measures how far that edge lies after the command is queued.
    task refusal_pass(int offset, bit with_occasion, inout int latency);
      bit completed;
      longint queued;
      logic [31:0] data;
      write_register(REFUSED_ARMS, 32'h0);
      cycles(4);
      @(posedge vif.axi_clock);
      #(drive_delay);
      queued = vif.cycle + 8;
      occasion_edge = -1;
      fork
        watch_address();
        begin
          cycles(8);
          proc_command(9, 0, 120, 9, 1, completed);
          if (!completed) fail("refused arm of process 9 did not complete");
        end
        if (with_occasion) begin
          while (vif.cycle < queued + latency + offset) cycles(1);
          occasion_edge = vif.cycle;
          vif.occ_index = 6'd7;
          vif.occ_valid = 1'b1;
          cycles(1);
          vif.occ_valid = 1'b0;
        end
      join
      if (!with_occasion) latency = int'(address_edge - queued);
      else if (occasion_edge - address_edge != offset)
        fail($sformatf("occasion came %0d cycles from the address edge, meant %0d", occasion_edge - address_edge,
                       offset));
      cycles(30);
      read_register(REFUSED_ARMS, data);
      if (with_occasion) $display("refusals: occasion at %0d cycles, REFUSED_ARMS %0d", offset, data);
      else $display("refusals: command alone, REFUSED_ARMS %0d", data);
      if (data != 32'(model.refused_count))
        fail($sformatf("REFUSED_ARMS is %0d with the occasion at %0d cycles, expected %0d", data, offset,
                       model.refused_count));
    endtask

    task test_refusals();
      int latency = 0;
      start_run(10000);
      result_policy = RESULTS_PASS;
      write_map(7, 1, 5, 100, 29);
      refusal_pass(0, 0, latency);
      for (int offset = -6; offset <= 22; offset++) refusal_pass(offset, 1, latency);
      check_process(5);
      check_process(9);
      check_counters();
    endtask

    // RUN
    task run_test(string name);
      longint start_cycle = vif.cycle;
      longint start_beats = beats_accepted;
      int start_drains = model.drains_seen;
      int start_words = model.words_checked;
      case (name)
        "workload": test_workload();
        "reset_core": test_reset_core();
        "reset_axi": test_reset_axi();
        "reset_both": test_reset_both();
        "cancel": test_cancel();
        "stalls": test_stalls();
        "arms": test_arms();
        "drain": test_drain();
        "scaling": test_scaling();
        "axi": test_axi();
        "vectors": test_vectors();
        "random": test_random();
        "ingest_rate": test_ingest_rate();
        "refusals": test_refusals();
        default: fail($sformatf("unknown test '%s'", name));
      endcase
      $display("%s: %0d cycles, %0d beats, %0d drains, %0d drain words checked", name, vif.cycle - start_cycle,
               beats_accepted - start_beats, model.drains_seen - start_drains, model.words_checked - start_words);
    endtask

    task run(real period_ns);
      string names [$];
      int start = 0;
      drive_delay = period_ns / 5.0;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
      foreach (last_accept[p]) last_accept[p] = -100;
      foreach (queued_repetitions[p]) queued_repetitions[p] = 0;
      foreach (queued_beats[p]) queued_beats[p] = 0;
      foreach (model.memory[i]) model.memory[i] = '0;
      model.model_core_reset();
      fork
        monitor();
        ingest_driver();
        drain_and_result_driver();
        axi_monitor();
        write_engine();
        read_engine();
      join_none

      // A run may name several tests, separated by commas, to stay within twelve runs. Each test
      // starts from its own reset.
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          names.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      foreach (names[i]) run_test(names[i]);
      if (errors == 0) run_complete = 1;
      $finish;
    endtask

    function void report();
      errors += model.errors;
      if (errors != 0) $display("BENCH FAIL %0d checks failed in %s", errors, test_name);
      else if (!run_complete) $display("BENCH FAIL %s ended before its last step", test_name);
      else $display("BENCH PASS");
    endfunction

  endclass

endpackage
