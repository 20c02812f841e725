// Histogram unit testbench against vectors from the partition model
`timescale 1ns/1ps

module tb_histogram;
  import tpg_pkg::*;

  logic                clk = 1'b0;
  logic                reset = 1'b1;
  logic                first_in = 1'b0;
  cell_record_t        records_in [MODULES];
  crossing_t           crossing_in;
  logic [MODULES-1:0]  valid_in;
  logic [ENERGY_W-1:0] seed_threshold;

  logic                first_out;
  seed_t               seeds_out [SLOTS];
  seed_flags_t         flags_out;
  crossing_t           crossing_out;
  logic [MODULES-1:0]  valid_out;

  tpg_histogram dut (.*);

  always #10.417 clk = !clk;

  // Clock after first_in whose seed_threshold seeds the crossing
  localparam int SEEDING_CLOCK = 16;

  // Expected results in flight
  typedef struct packed {
    int                      index;
    longint                  start;
    crossing_t               crossing;
    logic [MODULES-1:0]      valid;
    seed_t [SLOTS-1:0]       seeds;
    seed_flags_t             flags;
    logic [ENERGY_W-1:0]     threshold;
    logic                    has_alternative;
    logic [ENERGY_W-1:0]     alternative;
    seed_t [SLOTS-1:0]       alternative_seeds;
    seed_flags_t             alternative_flags;
    logic [ENERGY_W-1:0]     ruling;
  } expected_t;

  expected_t driven [$];
  expected_t pending [$];

  int     passed = 0;
  int     failed = 0;
  int     ruled_main = 0;
  int     ruled_alternative = 0;
  int     mixed = 0;
  longint cycle = 0;
  int     corrupt = -1;

  // Output check
  logic                held_valid = 1'b0;
  seed_t [SLOTS-1:0]   held_seeds;
  seed_flags_t         held_flags;
  crossing_t           held_crossing;
  logic [MODULES-1:0]  held_mask;
  int                  held_index;
  bit                  hold_reported;

  function automatic seed_t [SLOTS-1:0] seeds_now();
    seed_t [SLOTS-1:0] packed_seeds;
    for (int k = 0; k < SLOTS; k++)
      packed_seeds[k] = seeds_out[k];
    return packed_seeds;
  endfunction

  always @(posedge clk) begin
    cycle++;

    // A reset drops every crossing in flight. A first_out sampled with the
    // reset is not a transfer, and the outputs can change from then until the
    // next first_out, so the hold check starts again there.
    if (reset) begin
      driven.delete();
      pending.delete();
      held_valid = 1'b0;
    end else if (first_in) begin
      expected_t entry;
      entry = driven.pop_front();
      entry.start = cycle;
      pending.push_back(entry);
    end

    foreach (pending[i])
      if (cycle - pending[i].start == SEEDING_CLOCK)
        pending[i].ruling = seed_threshold;

    if (dut.rank.run_hazard != '0) begin
      $display("FAIL cycle %0d: a run was written while its engine still needed it", cycle);
      failed++;
    end

    if (first_out && !reset) begin
      if (pending.size() == 0) begin
        $display("FAIL cycle %0d: first_out with no crossing in flight", cycle);
        failed++;
      end else begin
        expected_t want;
        bit        ok;
        bit        main_matches, alternative_matches;
        want = pending.pop_front();
        ok = 1'b1;

        // One threshold per crossing
        if (want.has_alternative) begin
          main_matches = seeds_now() == want.seeds && flags_out == want.flags;
          alternative_matches = seeds_now() == want.alternative_seeds
                                && flags_out == want.alternative_flags;
          if (!main_matches && !alternative_matches) begin
            $display("FAIL crossing %0d: seeds match neither threshold %0d nor %0d", want.index,
                     want.threshold, want.alternative);
            mixed++;
            ok = 1'b0;
          end
        end
        if (want.ruling == want.threshold)
          ruled_main++;
        else if (want.has_alternative && want.ruling == want.alternative) begin
          ruled_alternative++;
          want.seeds = want.alternative_seeds;
          want.flags = want.alternative_flags;
        end else begin
          $display("FAIL crossing %0d: seeded with threshold %0d, which has no expected seeds",
                   want.index, want.ruling);
          ok = 1'b0;
        end

        if (cycle - want.start != HISTOGRAM_LATENCY) begin
          $display("FAIL crossing %0d: latency %0d, expected %0d", want.index, cycle - want.start,
                   HISTOGRAM_LATENCY);
          ok = 1'b0;
        end
        if (flags_out != want.flags) begin
          $display("FAIL crossing %0d: flags count %0d overflow %0b cap %0b, expected %0d %0b %0b",
                   want.index, flags_out.count, flags_out.overflow, flags_out.cap,
                   want.flags.count, want.flags.overflow, want.flags.cap);
          ok = 1'b0;
        end
        if (crossing_out != want.crossing || valid_out != want.valid) begin
          $display("FAIL crossing %0d: crossing %h valid %h, expected %h %h", want.index,
                   crossing_out, valid_out, want.crossing, want.valid);
          ok = 1'b0;
        end
        for (int k = 0; k < SLOTS; k++)
          if (seeds_out[k] != want.seeds[k]) begin
            $display("FAIL crossing %0d seed %0d: v%0b (%0d,%0d) H %0d S %0d, expected v%0b (%0d,%0d) H %0d S %0d",
                     want.index, k, seeds_out[k].valid, seeds_out[k].row, seeds_out[k].col,
                     seeds_out[k].seed_energy, seeds_out[k].sum, want.seeds[k].valid,
                     want.seeds[k].row, want.seeds[k].col, want.seeds[k].seed_energy,
                     want.seeds[k].sum);
            ok = 1'b0;
          end
        if (ok)
          passed++;
        else
          failed++;
        held_valid    = 1'b1;
        held_seeds    = seeds_now();
        held_flags    = flags_out;
        held_crossing = crossing_out;
        held_mask     = valid_out;
        held_index    = want.index;
        hold_reported = 1'b0;
      end
    end else if (held_valid && !hold_reported
                 && (seeds_now() != held_seeds || flags_out != held_flags
                     || crossing_out != held_crossing || valid_out != held_mask)) begin
      $display("FAIL cycle %0d: outputs of crossing %0d changed before the next first_out", cycle, held_index);
      failed++;
      hold_reported = 1'b1;
    end
  end

  task automatic read_expected(int file, string path, int index, output seed_flags_t flags,
                               output seed_t [SLOTS-1:0] seeds);
    int    code;
    int    count, overflow, cap;
    seed_t seed_word;
    code = $fscanf(file, " %h %h %h", count, overflow, cap);
    if (code != 3)
      $fatal(1, "%s: bad expected seeds in crossing %0d", path, index);
    flags = '0;
    flags.count = 5'(count);
    flags.overflow = overflow[0];
    flags.cap = cap[0];
    for (int k = 0; k < SLOTS; k++) begin
      code = $fscanf(file, " %h", seed_word);
      if (code != 1)
        $fatal(1, "%s: bad seed in crossing %0d", path, index);
      seeds[k] = seed_word;
    end
  endtask

  // Stimulus
  task automatic idle_beat();
    @(negedge clk);
    first_in = 1'b0;
    crossing_in = {$urandom, $urandom};
    valid_in = 8'($urandom);
    for (int m = 0; m < MODULES; m++)
      records_in[m] = {$urandom, $urandom};
  endtask

  initial begin
    string  path;
    int     file;
    int     code;
    string  word;
    int     index, gap, reset_clocks;
    logic [63:0] header;
    logic [7:0]  mask;
    logic [55:0] record_word [CORE_CLOCKS][MODULES];
    expected_t   entry;
    int          threshold;
    bit          have_word;
    int          alternative = -1;
    int          writes;
    int          write_beat [CORE_CLOCKS];
    logic [ENERGY_W-1:0] write_value [CORE_CLOCKS];

    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors=<file>");
    void'($value$plusargs("corrupt=%d", corrupt));
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);

    threshold = -1;
    while (threshold < 0) begin
      code = $fscanf(file, "%s", word);
      if (code != 1)
        $fatal(1, "%s: no threshold line", path);
      if (word == "threshold")
        code = $fscanf(file, " %h", threshold);
      else
        code = $fgets(word, file);
    end
    seed_threshold = ENERGY_W'(threshold);

    repeat (4) idle_beat();
    @(negedge clk);
    reset = 1'b0;

    // The alternative line is optional, so the word after an expect line is
    // read ahead and kept for the next turn of the loop.
    have_word = 1'b0;
    forever begin
      if (!have_word)
        code = $fscanf(file, "%s", word);
      have_word = 1'b0;
      if (code != 1 || word == "end")
        break;
      if (word == "#") begin
        code = $fgets(word, file);
        continue;
      end
      if (word != "crossing")
        $fatal(1, "%s: unexpected '%s'", path, word);
      code = $fscanf(file, "%d %d %d %h %h\n", index, gap, reset_clocks, header, mask);
      if (code != 5)
        $fatal(1, "%s: bad crossing line near crossing %0d", path, index);
      writes = 0;
      code = $fscanf(file, " %s", word);
      while (word == "write") begin
        if (writes == CORE_CLOCKS)
          $fatal(1, "%s: too many writes in crossing %0d", path, index);
        code = $fscanf(file, " %d %h", write_beat[writes], write_value[writes]);
        if (code != 2 || write_beat[writes] < 0 || write_beat[writes] >= CORE_CLOCKS)
          $fatal(1, "%s: bad write in crossing %0d", path, index);
        writes++;
        code = $fscanf(file, " %s", word);
      end
      if (word != "beat")
        $fatal(1, "%s: no beats in crossing %0d", path, index);
      for (int beat = 0; beat < CORE_CLOCKS; beat++) begin
        if (beat > 0)
          code = $fscanf(file, " beat");
        for (int m = 0; m < MODULES; m++) begin
          code = $fscanf(file, " %h", record_word[beat][m]);
          if (code != 1)
            $fatal(1, "%s: bad beat line in crossing %0d", path, index);
        end
      end
      entry = '0;
      entry.index = index;
      entry.crossing = header;
      entry.valid = mask;
      entry.threshold = ENERGY_W'(threshold);
      code = $fscanf(file, " %s", word);
      if (word != "expect")
        $fatal(1, "%s: no expect line in crossing %0d", path, index);
      read_expected(file, path, index, entry.flags, entry.seeds);

      // Seeds with a second threshold
      word = "";
      code = $fscanf(file, " %s", word);
      if (word == "alternative") begin
        entry.has_alternative = 1'b1;
        code = $fscanf(file, " %h", alternative);
        entry.alternative = ENERGY_W'(alternative);
        if (code != 1)
          $fatal(1, "%s: bad alternative line in crossing %0d", path, index);
        read_expected(file, path, index, entry.alternative_flags, entry.alternative_seeds);
      end else
        have_word = code == 1;
      if (index == corrupt) begin
        entry.seeds[0].sum ^= 1;
        entry.alternative_seeds[0].sum ^= 1;
      end

      repeat (gap) idle_beat();
      if (reset_clocks > 0) begin
        @(negedge clk);
        reset = 1'b1;
        repeat (reset_clocks - 1) idle_beat();
        @(negedge clk);
        reset = 1'b0;
        first_in = 1'b0;
      end

      driven.push_back(entry);
      for (int beat = 0; beat < CORE_CLOCKS; beat++) begin
        @(negedge clk);
        first_in = beat == 0;
        crossing_in = beat == 0 ? header : {$urandom, $urandom};
        valid_in = beat == 0 ? mask : 8'($urandom);
        for (int m = 0; m < MODULES; m++)
          records_in[m] = record_word[beat][m][52:0];
        for (int w = 0; w < writes; w++)
          if (write_beat[w] == beat)
            seed_threshold = write_value[w];
      end
    end

    repeat (HISTOGRAM_LATENCY + 2 * CORE_CLOCKS) idle_beat();
    if (pending.size() != 0 || driven.size() != 0) begin
      $display("FAIL %0d crossings without output", pending.size() + driven.size());
      failed += pending.size() + driven.size();
    end
    if (alternative >= 0)
      $display("%s: %0d crossings seeded with threshold %0d, %0d with %0d, %0d with neither",
               path, ruled_main, threshold, ruled_alternative, alternative, mixed);
    $display("%s: %0d passed, %0d failed", path, passed, failed);
    if (failed != 0 || passed == 0)
      $fatal(1, "histogram unit test failed");
    $finish;
  end

endmodule
