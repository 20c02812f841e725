// Slot reader testbench: matching, stale, never-written and disabled slots, back to back
module tb_slot_reader;
  import tpg_pkg::*;

  localparam int MAX_CROSSINGS = 128;
  localparam int LATENCY       = 7;
  localparam int MISMATCH_LAG  = 4;

  logic clk = 1'b0;
  always #10 clk = !clk;

  logic              reset = 1'b1;
  logic              start = 1'b0;
  crossing_t         crossing_in = '0;
  logic              module_enable = 1'b0;
  logic              write_enable = 1'b0;
  logic [8:0]        write_address = '0;
  logic [35:0]       write_data = '0;
  logic              read_enable;
  logic [8:0]        read_address;
  logic [35:0]       read_data;
  logic              first_out;
  logic [CODE_W-1:0] codes_out [CELLS_PER_CLOCK];
  logic              lane_valid_out;
  crossing_t         crossing_out;
  logic              mismatch_pulse;

  tpg_input_slots slots (
    .write_clk (clk), .write_enable, .write_address, .write_data,
    .read_clk (clk), .read_enable, .read_address, .read_data
  );

  tpg_slot_reader dut (
    .clk, .reset, .start, .crossing_in, .module_enable,
    .read_enable, .read_address, .read_data,
    .playback_active (1'b0), .playback_data ('0),
    .first_out, .codes_out, .lane_valid_out, .crossing_out, .mismatch_pulse
  );

  // vectors
  int                crossings;
  logic [TAG_W-1:0]  tags     [MAX_CROSSINGS];
  logic [BX_W-1:0]   bxs      [MAX_CROSSINGS];
  logic              versions [MAX_CROSSINGS];
  logic              enables  [MAX_CROSSINGS];
  logic              writes   [MAX_CROSSINGS];
  logic [35:0]       words    [MAX_CROSSINGS][16];
  logic              valids   [MAX_CROSSINGS];
  logic              misses   [MAX_CROSSINGS];
  logic [CODE_W-1:0] codes    [MAX_CROSSINGS][CELLS];

  initial begin
    int file;
    string path;
    if (!$value$plusargs("vectors=%s", path))
      path = "reader.txt";
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    void'($fscanf(file, "%d", crossings));
    if (crossings < 1 || crossings > MAX_CROSSINGS)
      $fatal(1, "bad crossing count %0d", crossings);
    for (int i = 0; i < crossings; i++) begin
      void'($fscanf(file, "%h %h %h %h %h", tags[i], bxs[i], versions[i], enables[i], writes[i]));
      for (int w = 0; w < 12; w++)
        void'($fscanf(file, "%h", words[i][w]));
      for (int w = 12; w < 16; w++)
        words[i][w] = '0;
      void'($fscanf(file, "%h %h", valids[i], misses[i]));
      for (int c = 0; c < CELLS; c++)
        if ($fscanf(file, "%h", codes[i][c]) != 1)
          $fatal(1, "short vector file at crossing %0d", i);
    end
    $fclose(file);
    if ($test$plusargs("corrupt"))
      codes[crossings / 2][17] = codes[crossings / 2][17] ^ 7'h01;
  end

  // checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok)
      passed++;
    else begin
      failed++;
      if (failed <= 10)
        $display("FAIL %s", what);
    end
  endtask

  // stimulus: crossing i starts at clock 12 i, and its slot is written two crossings before
  longint cycle = 0;
  longint start_cycle [MAX_CROSSINGS];
  int     started = 0;
  bit     traffic_done = 1'b0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic write_word(input int address, input logic [35:0] data);
    write_enable  <= 1'b1;
    write_address <= 9'(address);
    write_data    <= data;
    @(posedge clk);
    write_enable  <= 1'b0;
  endtask

  initial begin
    repeat (4) @(posedge clk);

    // configuration leaves every slot zero
    for (int address = 0; address < 512; address++)
      write_word(address, '0);
    for (int i = 0; i < 2; i++)
      if (writes[i])
        for (int w = 0; w < 12; w++)
          write_word({tags[i][4:0], 4'(w)}, words[i][w]);
    reset <= 1'b0;
    repeat (3) @(posedge clk);

    for (int i = 0; i < crossings; i++) begin
      for (int clock = 0; clock < CORE_CLOCKS; clock++) begin
        start <= clock == 0;
        if (clock == 0) begin
          crossing_in   <= '{tag: tags[i], bx: bxs[i], version: versions[i]};
          module_enable <= enables[i];
        end
        if (i + 2 < crossings && writes[i + 2]) begin
          write_enable  <= 1'b1;
          write_address <= {tags[i + 2][4:0], 4'(clock)};
          write_data    <= words[i + 2][clock];
        end else
          write_enable <= 1'b0;
        @(posedge clk);
      end
    end
    start        <= 1'b0;
    write_enable <= 1'b0;
    repeat (LATENCY + CORE_CLOCKS + 4) @(posedge clk);
    traffic_done = 1'b1;
  end

  // outputs
  int delivered = 0;
  int beat = -1;
  int pulses = 0;
  int expected_pulses = 0;

  always @(posedge clk)
    if (!reset) begin
      if (start) begin
        start_cycle[started] = cycle;
        started++;
      end
      if (first_out) begin
        check(delivered < crossings, "first_out after the last crossing");
        check(cycle == start_cycle[delivered] + LATENCY,
              $sformatf("crossing %0d latency %0d", delivered, cycle - start_cycle[delivered]));
        check(lane_valid_out == valids[delivered], $sformatf("crossing %0d valid", delivered));
        check(crossing_out == {tags[delivered], bxs[delivered], versions[delivered]},
              $sformatf("crossing %0d identity", delivered));
        beat = 0;
      end
      if (beat >= 0) begin
        for (int k = 0; k < CELLS_PER_CLOCK; k++)
          check(codes_out[k] == codes[delivered][CELLS_PER_CLOCK * beat + k],
                $sformatf("crossing %0d cell %0d: %h, expected %h", delivered,
                          CELLS_PER_CLOCK * beat + k, codes_out[k],
                          codes[delivered][CELLS_PER_CLOCK * beat + k]));
        beat = beat + 1;
        if (beat == CORE_CLOCKS) begin
          beat = -1;
          delivered++;
        end
      end

      // the pulse comes a fixed number of clocks after start
      if (mismatch_pulse)
        pulses++;
      for (int i = 0; i < started; i++)
        if (cycle == start_cycle[i] + MISMATCH_LAG) begin
          check(mismatch_pulse == misses[i], $sformatf("crossing %0d mismatch pulse", i));
          expected_pulses += int'(misses[i]);
        end
    end

  initial begin
    wait (traffic_done);
    check(delivered == crossings, $sformatf("%0d of %0d crossings delivered", delivered, crossings));
    check(pulses == expected_pulses, $sformatf("%0d mismatch pulses, expected %0d", pulses, expected_pulses));
    $display("tb_slot_reader: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "tb_slot_reader failed");
    $finish;
  end

endmodule
