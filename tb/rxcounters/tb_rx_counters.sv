// rx link counters from arbitrary RAM contents, then counting, saturation and single clears
module tb_rx_counters;

  // The side's power-on flag is up from configuration through the three edges
  // of the reset release and the first edge after it.
  localparam int CLEAR_EDGES = 4;
  localparam int AFTER_WALK  = 8;

  logic clk;
  logic power_on = 1'b1;

  initial begin
    clk = 1'b0;
    forever #4 clk = !clk;
  end

  int passed = 0;
  int failed = 0;

  task automatic check(bit ok, string what);
    if (ok)
      passed++;
    else begin
      failed++;
      if (failed <= 20)
        $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // Power-up walk, one instance per read address
  logic [31:0] walk_data [16];
  logic [15:0] walk_done;
  int          dirty_words [16];

  for (genvar a = 0; a < 16; a++) begin : walk
    tpg_rx_counters counter (
      .clk,
      .clear         (power_on),
      .count_event   ('0),
      .clear_one     (1'b0),
      .clear_address ('0),
      .clear_done    (walk_done[a]),
      .read_address  (4'(a)),
      .read_data     (walk_data[a])
    );

    initial begin
      #1;
      dirty_words[a] = 0;
      for (int k = 0; k < 16; k++)
        if (counter.copy[k] != '0)
          dirty_words[a]++;
    end
  end

  // Counting, saturation and single clears
  logic [15:0] count_event = '0;
  logic        clear_one = 1'b0;
  logic [3:0]  clear_address = '0;
  logic        clear_done;
  logic [3:0]  read_address = '0;
  logic [31:0] read_data;

  tpg_rx_counters dut (
    .clk,
    .clear (power_on),
    .count_event,
    .clear_one,
    .clear_address,
    .clear_done,
    .read_address,
    .read_data
  );

  task automatic read(input logic [3:0] n, output logic [31:0] value);
    @(negedge clk) read_address = n;
    @(negedge clk) value = read_data;
  endtask

  task automatic events(input logic [15:0] which, input int times);
    repeat (times) begin
      @(negedge clk) count_event = which;
      @(negedge clk) count_event = '0;
      repeat (20) @(negedge clk);
    end
  endtask

  task automatic clear_counter(input logic [3:0] n);
    int waited;
    @(negedge clk);
    clear_one     = 1'b1;
    clear_address = n;
    waited = 0;
    while (!clear_done && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    check(clear_done, $sformatf("clear of counter %0d not done after %0d clocks", n, waited));
    check(waited < 16, $sformatf("clear of counter %0d took %0d clocks", n, waited + 1));
    @(negedge clk) clear_one = 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    int dirty;

    // power-up contents
    #2;
    dirty = 0;
    for (int a = 0; a < 16; a++)
      dirty += dirty_words[a];
    $display("power-up contents: %0d of 256 words nonzero", dirty);
    check(dirty >= 250, "RAM contents are not arbitrary, run with +verilator+rand+reset+2");

    // Every address reads zero from the second edge of the power-on clear to
    // past the end of its walk. The read of the first edge shows the power-up
    // state of the walk itself, and the register target never reads that early.
    @(negedge clk);
    for (int clock = 2; clock <= CLEAR_EDGES + 16 + AFTER_WALK; clock++) begin
      @(negedge clk);
      for (int a = 0; a < 16; a++)
        check(walk_data[a] == '0, $sformatf("address %0d read %08x", a, walk_data[a]));
      check(walk_done == '0, "a single clear answered without a request");
      if (clock == CLEAR_EDGES)
        power_on = 1'b0;
    end

    // counter n counts n + 1 events, 21 clocks apart
    for (int times = 0; times < 16; times++) begin
      logic [15:0] which;
      for (int n = 0; n < 16; n++)
        which[n] = n >= times;
      events(which, 1);
    end
    for (int n = 0; n < 16; n++) begin
      read(4'(n), value);
      check(value == 32'(n + 1), $sformatf("counter %0d holds %0d after %0d events", n, value, n + 1));
    end

    // saturation at all ones, preset through the RAM
    @(negedge clk);
    dut.counts[5] = 32'hFFFF_FFFE;
    dut.copy[5]   = 32'hFFFF_FFFE;
    events(16'h0020, 1);
    read(5, value);
    check(value == 32'hFFFF_FFFF, $sformatf("counter 5 holds %08x after one event from fffffffe", value));
    events(16'h0020, 2);
    read(5, value);
    check(value == 32'hFFFF_FFFF, $sformatf("counter 5 holds %08x after two events at all ones", value));

    // single clear, the others kept
    clear_counter(9);
    read(9, value);
    check(value == '0, $sformatf("counter 9 holds %0d after its clear", value));
    for (int n = 0; n < 16; n++)
      if (n != 5 && n != 9) begin
        read(4'(n), value);
        check(value == 32'(n + 1), $sformatf("counter %0d holds %0d after the clear of 9", n, value));
      end

    // a clear during an increment leaves 0 or 1
    @(negedge clk) count_event = 16'h0400;
    @(negedge clk) count_event = '0;
    clear_counter(10);
    repeat (20) @(negedge clk);
    read(10, value);
    check(value <= 1, $sformatf("counter 10 holds %0d after a clear during an increment", value));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "rx counters testbench failed");
    $finish;
  end

endmodule
