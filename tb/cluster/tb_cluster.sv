// Cluster slots and merge against the model, crossings back to back
module tb_cluster;
  import tpg_pkg::*;

  localparam int SEED_DELAY    = HISTOGRAM_LATENCY;
  localparam int MAX_CROSSINGS = 512;
  localparam int START         = 20;

  logic clk;
  logic reset;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // Device under test
  logic          records_first;
  cell_record_t  records_in [MODULES];
  logic          seeds_first;
  seed_t         seeds_in [SLOTS];
  seed_flags_t   flags_in;
  crossing_t     crossing_in;
  logic [MODULES-1:0] valid_in;
  logic          first_out;
  cluster_word_t clusters_out [SLOTS];
  seed_flags_t   flags_out;
  crossing_t     crossing_out;
  logic [MODULES-1:0] valid_out;

  tpg_cluster #(.SEED_DELAY(SEED_DELAY)) dut (.*);

  int LATENCY;

  initial LATENCY = dut.LATENCY;

  // Vectors
  int                 crossings;
  crossing_t          vector_crossing [MAX_CROSSINGS];
  logic [MODULES-1:0] vector_valid    [MAX_CROSSINGS];
  seed_flags_t        vector_flags    [MAX_CROSSINGS];
  seed_t              vector_seeds    [MAX_CROSSINGS][SLOTS];
  cell_record_t       vector_records  [MAX_CROSSINGS][KEPT][MODULES];
  logic [63:0]        vector_words    [MAX_CROSSINGS][SLOTS];

  function automatic string data_line(int fd);
    string line;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() > 1 && line.substr(0, 1) != "//")
        return line;
    end
    return "";
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  task automatic load(string path);
    int    fd;
    string line;
    logic [63:0] a, b, c, d, e, f, g;
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", path);
    crossings = 0;
    forever begin
      line = data_line(fd);
      if (line == "")
        break;
      if (crossings == MAX_CROSSINGS)
        $fatal(1, "more than %0d crossings in %s", MAX_CROSSINGS, path);
      void'($sscanf(line, "%h %h %h %h %h %h %h", a, b, c, d, e, f, g));
      vector_crossing[crossings] = '{a[TAG_W-1:0], b[BX_W-1:0], c[0]};
      vector_valid[crossings]    = d[MODULES-1:0];
      vector_flags[crossings]    = '{e[4:0], f[0], g[0]};
      for (int k = 0; k < SLOTS; k++) begin
        line = data_line(fd);
        void'($sscanf(line, "%h %h %h %h %h", a, b, c, d, e));
        vector_seeds[crossings][k] = '{a[0], b[ROW_W-1:0], c[COL_W-1:0], d[ENERGY_W-1:0], e[SUM_W-1:0]};
      end
      for (int j = 0; j < KEPT; j++)
        for (int m = 0; m < MODULES; m++) begin
          line = data_line(fd);
          void'($sscanf(line, "%h %h %h %h %h", a, b, c, d, e));
          vector_records[crossings][j][m] = '{a[ENERGY_W-1:0], b[ROW_W-1:0], c[COL_W-1:0],
                                              d[POS_W-1:0], e[POS_W-1:0]};
        end
      for (int k = 0; k < SLOTS; k++) begin
        line = data_line(fd);
        void'($sscanf(line, "%h", a));
        vector_words[crossings][k] = a;
      end
      crossings++;
    end
    $fclose(fd);
  endtask
  /* verilator lint_on UNUSEDSIGNAL */

  int passed = 0;
  int failed = 0;
  int cycle;

  task automatic check(bit ok, string what);
    if (ok)
      passed++;
    else begin
      failed++;
      if (failed <= 20)
        $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // Stimulus, changed on the falling edge
  always @(negedge clk) begin
    int n, j, s;
    n = (cycle - START) / CORE_CLOCKS;
    j = (cycle - START) % CORE_CLOCKS;
    if (cycle >= START && n < crossings) begin
      records_first <= j == 0;
      for (int m = 0; m < MODULES; m++)
        records_in[m] <= vector_records[n][j][m];
    end else begin
      records_first <= 1'b0;
      for (int m = 0; m < MODULES; m++)
        records_in[m] <= cell_record_t'({$urandom, $urandom});
    end

    s = cycle - START - SEED_DELAY;
    if (s >= 0 && s % CORE_CLOCKS == 0 && s / CORE_CLOCKS < crossings) begin
      n = s / CORE_CLOCKS;
      seeds_first <= 1'b1;
      seeds_in    <= vector_seeds[n];
      flags_in    <= vector_flags[n];
      crossing_in <= vector_crossing[n];
      valid_in    <= vector_valid[n];
    end else begin
      seeds_first <= 1'b0;
      for (int k = 0; k < SLOTS; k++)
        seeds_in[k] <= seed_t'({$urandom, $urandom});
      flags_in    <= seed_flags_t'($urandom);
      crossing_in <= crossing_t'({$urandom, $urandom});
      valid_in    <= MODULES'($urandom);
    end
  end

  // Output check
  int            received;
  cluster_word_t held [SLOTS];

  always @(negedge clk)
    if (reset)
      received <= 0;
    else begin
      int due;
      due = START + SEED_DELAY + received * CORE_CLOCKS + LATENCY;
      if (first_out) begin
        check(cycle == due, $sformatf("crossing %0d first_out at %0d, expected %0d", received, cycle, due));
        for (int k = 0; k < SLOTS; k++)
          check(clusters_out[k] == vector_words[received][k],
                $sformatf("crossing %0d word %0d: %016x, model %016x", received, k,
                          clusters_out[k], vector_words[received][k]));
        check(flags_out == vector_flags[received] && crossing_out == vector_crossing[received]
              && valid_out == vector_valid[received], $sformatf("crossing %0d flags", received));
        held     <= clusters_out;
        received <= received + 1;
      end else if (received > 0)
        check(clusters_out == held, $sformatf("words after crossing %0d changed between pulses", received - 1));
    end

  // Schedule checks in the device
  always @(negedge clk)
    if (!reset)
      assert (!dut.schedule_error) else check(0, "seeds_first not SEED_DELAY after records_first");

  int peak_rows [SLOTS];

  for (genvar k = 0; k < SLOTS; k++) begin : watch
    always @(negedge clk)
      if (!reset) begin
        assert (!dut.slot[k].engine.overflow)
          else check(0, $sformatf("slot %0d queue overflow", k));
        assert (!dut.slot[k].engine.late)
          else check(0, $sformatf("slot %0d still holds a crossing when the next window opens", k));
        assert (!dut.slot[k].engine.port_clash)
          else check(0, $sformatf("slot %0d got two claims on one port", k));
      end

    assign peak_rows[k] = dut.slot[k].engine.peak_rows;
  end

  // Run
  initial begin
    string path;
    int    corrupt, peak, deepest, reset_edges;
    if (!$value$plusargs("vectors=%s", path))
      path = "vectors.txt";
    load(path);
    if ($value$plusargs("corrupt=%d", corrupt)) begin
      vector_words[corrupt][0] ^= 64'h1 << 45;
      $display("expected word 0 of crossing %0d corrupted", corrupt);
    end
    $display("%0d crossings, latency %0d clocks", crossings, LATENCY);

    // A core clock that starts at PLL lock gives only the three edges of the
    // reset release, so a power-up run holds the reset for +reset_edges=3.
    if (!$value$plusargs("reset_edges=%d", reset_edges))
      reset_edges = 4;
    reset = 1'b1;
    repeat (reset_edges) @(negedge clk);
    reset = 1'b0;
    while (received < crossings && cycle < START + SEED_DELAY + (crossings + 2) * CORE_CLOCKS + LATENCY)
      @(posedge clk);
    repeat (2 * CORE_CLOCKS) @(posedge clk);
    check(received == crossings, $sformatf("%0d of %0d crossings came out", received, crossings));

    peak = 0;
    deepest = 0;
    for (int k = 0; k < SLOTS; k++)
      if (peak_rows[k] > peak) begin
        peak    = peak_rows[k];
        deepest = k;
      end
    $display("deepest slot queue: %0d of %0d rows, slot %0d", peak, dut.QUEUE_ROWS, deepest);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "cluster testbench failed");
    $finish;
  end

  always @(posedge clk)
    if (reset)
      cycle <= 0;
    else
      cycle <= cycle + 1;

endmodule
