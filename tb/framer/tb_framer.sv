// Framer testbench: delivered, stale, unwritten and wrong-tag slots, start after sync, reset mid-frame
module tb_framer;
  import tpg_pkg::*;

  localparam int MAX_CROSSINGS = 256;
  localparam int CHUNKS        = 25;
  localparam int START_PHASE   = 14;
  localparam int READ_PHASE    = START_PHASE + 1;
  localparam int LATENCY       = 20;
  localparam int WRITE_LAG     = 5;

  // Tx crossing k has the tag of vector crossing 0 plus k, so crossing i is
  // sent in tx crossing i + 20. Traffic starts in the tx crossing that checks
  // the slot of crossing 0, and the slot of crossing i is written in i + 5.
  localparam int FIRST_CROSSING = LATENCY - 1;
  localparam int RESET_CROSSING = FIRST_CROSSING + 70;
  localparam int RESET_PHASE    = 7;

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic             reset = 1'b1;
  logic             synced = 1'b0;
  logic [4:0]       phase = 5'd0;
  logic [TAG_W-1:0] tag = '0;
  logic [BX_W-1:0]  bx = '0;
  logic             write_enable = 1'b0;
  logic [8:0]       write_address = '0;
  logic [127:0]     write_data = '0;
  logic             read_enable;
  logic [8:0]       read_address;
  logic [127:0]     read_data;
  logic [3:0]       pair_bits [11];
  logic             not_delivered_pulse;

  tpg_output_slots slots (
    .write_clk (clk), .write_enable, .write_address, .write_data,
    .read_clk (clk), .read_enable, .read_address, .read_data
  );

  tpg_framer #(.START_PHASE (START_PHASE)) dut (
    .clk, .reset, .phase, .tag, .frame_bx (bx), .synced,
    .read_enable, .read_address, .read_data,
    .pair_bits, .not_delivered_pulse
  );

  // vectors
  int               crossings;
  logic [TAG_W-1:0] tags      [MAX_CROSSINGS];
  logic [BX_W-1:0]  bxs       [MAX_CROSSINGS];
  logic             writes    [MAX_CROSSINGS];
  logic             delivered [MAX_CROSSINGS];
  logic [127:0]     entries   [MAX_CROSSINGS][9];
  logic [43:0]      lines     [MAX_CROSSINGS][CHUNKS];

  initial begin
    int file;
    string path;
    if (!$value$plusargs("vectors=%s", path))
      path = "framer.txt";
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    void'($fscanf(file, "%d", crossings));
    if (crossings < 1 || crossings > MAX_CROSSINGS)
      $fatal(1, "bad crossing count %0d", crossings);
    for (int i = 0; i < crossings; i++) begin
      void'($fscanf(file, "%h %h %h %h", tags[i], bxs[i], writes[i], delivered[i]));
      for (int e = 0; e < 9; e++)
        void'($fscanf(file, "%h", entries[i][e]));
      for (int c = 0; c < CHUNKS; c++)
        if ($fscanf(file, "%h", lines[i][c]) != 1)
          $fatal(1, "short vector file at crossing %0d", i);
    end
    $fclose(file);
    if ($test$plusargs("corrupt"))
      lines[40][3] = lines[40][3] ^ 44'h1;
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

  // tx crossings and the core side of the slot buffer
  int crossing = FIRST_CROSSING;

  task automatic write_entry(input int address, input logic [127:0] data);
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
      write_entry(address, '0);
    for (int i = 0; i < FIRST_CROSSING - WRITE_LAG && i < crossings; i++)
      if (writes[i])
        for (int e = 0; e < 9; e++)
          write_entry({tags[i][4:0], 4'(e)}, entries[i][e]);
    reset <= 1'b0;
    repeat (3) @(posedge clk);

    forever begin
      for (int clock = 0; clock < TX_CLOCKS; clock++) begin
        automatic int slot_crossing = crossing - WRITE_LAG;
        phase  <= 5'(clock);
        tag    <= tags[0] + TAG_W'(crossing);
        bx     <= bxs[0] + BX_W'(crossing - 19);
        synced <= !(crossing == RESET_CROSSING && clock >= RESET_PHASE) && crossing != RESET_CROSSING + 1;
        reset  <= crossing == RESET_CROSSING && clock >= RESET_PHASE && clock < RESET_PHASE + 3;
        if (clock < 9 && slot_crossing >= 0 && slot_crossing < crossings && writes[slot_crossing]) begin
          write_enable  <= 1'b1;
          write_address <= {tags[slot_crossing][4:0], 4'(clock)};
          write_data    <= entries[slot_crossing][clock];
        end else
          write_enable <= 1'b0;
        @(posedge clk);
      end
      crossing++;
    end
  end

  // expected line
  // A frame leaves from the clock after the start phase, once a read phase
  // has passed in sync. Reset or loss of sync stops it at once.
  bit primed = 1'b0;
  bit active = 1'b0;
  int frame = 0;
  int chunk = 0;
  int frames_delivered = 0;
  int frames_missing = 0;
  int stopped = 0;

  always @(posedge clk) begin
    if (reset || !synced) begin
      if (active && chunk < CHUNKS - 1)
        stopped++;
      primed <= 1'b0;
      active <= 1'b0;
    end else begin
      if (phase == 5'(READ_PHASE))
        primed <= 1'b1;
      if (phase == 5'(START_PHASE) && primed) begin
        active <= 1'b1;
        frame  <= int'(tag - tags[0]) - LATENCY;
        chunk  <= 0;
      end else if (active)
        chunk <= chunk + 1;
    end
  end

  logic [43:0] line;
  logic [43:0] expected;
  bit          traffic_done = 1'b0;

  always_comb
    for (int pair = 0; pair < 11; pair++)
      line[4 * pair +: 4] = pair_bits[pair];

  always @(negedge clk)
    if (!traffic_done) begin
      if (active && frame >= crossings)
        traffic_done = 1'b1;
      else begin
        expected = active && chunk < CHUNKS ? lines[frame][chunk] : '0;
        check(line == expected, $sformatf("crossing %0d phase %0d frame %0d chunk %0d: %h, expected %h",
                                          crossing, phase, frame, chunk, line, expected));
        check(not_delivered_pulse == (active && chunk == 0 && !delivered[frame]),
              $sformatf("frame %0d not-delivered pulse", frame));
        if (active && chunk == 0) begin
          if (delivered[frame])
            frames_delivered++;
          else
            frames_missing++;
        end
      end
    end

  initial begin
    wait (traffic_done);
    check(frames_delivered + frames_missing == crossings - 3,
          $sformatf("%0d frames sent, expected %0d", frames_delivered + frames_missing, crossings - 3));
    check(frames_missing > 10 && stopped == 1,
          $sformatf("%0d frames not delivered, %0d stopped by the reset", frames_missing, stopped));
    $display("tb_framer: %0d delivered and %0d not-delivered frames", frames_delivered, frames_missing);
    $display("tb_framer: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "tb_framer failed");
    $finish;
  end

endmodule
