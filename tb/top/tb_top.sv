// Top-level testbench: model streams on the pins, every output word checked
`timescale 1ps/1ps

// Reset requests of the clock block, forced by the reset events
`ifndef RESET_REQUEST_REF
`define RESET_REQUEST_REF      dut.clocks.ref_reset_request
`define RESET_REQUEST_RX_LEFT  dut.clocks.rx_left_reset_request
`define RESET_REQUEST_RX_RIGHT dut.clocks.rx_right_reset_request
`define RESET_REQUEST_CORE     dut.clocks.core_reset_request
`define RESET_REQUEST_TX       dut.clocks.tx_reset_request
`define RESET_REQUEST_HOST     dut.clocks.host_reset_request
`endif

// Domain resets, whose releases the bridge log records
`ifndef DOMAIN_RESET_REF
`define DOMAIN_RESET_REF       dut.ref_reset
`define DOMAIN_RESET_RX_LEFT   dut.rx_left_reset
`define DOMAIN_RESET_RX_RIGHT  dut.rx_right_reset
`define DOMAIN_RESET_CORE      dut.core_reset
`define DOMAIN_RESET_TX        dut.tx_reset
`define DOMAIN_RESET_HOST      dut.host_reset
`endif

// The image's drive enable of usb_data, to catch both sides driving
`ifndef USB_DATA_DRIVE
`define USB_DATA_DRIVE dut.usb_data_drive
`endif

// Lock flags of the eight modules. Synthesis drops them, so a netlist build
// defines NO_LOCK_STATUS and is checked from lock_by on.
`ifndef NO_LOCK_STATUS
`define LOCK_STATUS dut.module_locked
`endif

module tb_top;

  // time base in ps
  localparam longint REF_PERIOD = 25000;
  localparam longint CROSSING_PERIOD = 250000;
  localparam longint FIRST_CROSSING = 112500;  // fifth rising reference edge
  localparam longint TX_BIT = 2500;
  localparam longint CAPTURE_DELAY = 1250;
  localparam longint EDGE_TOLERANCE = 500;
  localparam longint CLOCK_GAP = TX_BIT * 3 / 2;

  // After a tx restart the framer sends zeros until its timer has seen two
  // strobes and it has read a slot, and the marker search needs three frames.
  localparam longint RESTART_SAMPLES = 1000;

  // limits of D, the output time after phase 0 of crossing n + 20 (specification, Latency)
  localparam longint OUTPUT_TIME_MIN = 160000;
  localparam longint OUTPUT_TIME_MAX = 240000;

  // Commands change 1 ns after the reference edge, as they would behind a
  // real driver, so a decoder that samples on the rising edge sees no race.
  localparam longint COMMAND_DELAY = 1000;

  // bridge chip timing, the bridge's assumed figures
  localparam longint CHIP_HOLD = 1000;
  localparam longint CHIP_VALID = 7150;
  localparam longint CHIP_SETUP = 8000;
  localparam longint HOST_CLOCK_START = 1000;
  localparam longint HOST_PERIOD = 16667;

  localparam int PAIRS_IN = 24;
  localparam longint PAIR_BITS = 120;
  localparam int WORDS = 17;
  localparam longint RING = 512;
  localparam int DETAIL_LIMIT = 10;

  // orders of an uncertain window
  localparam int ORDER_AB = 0;
  localparam int ORDER_BA = 1;
  localparam int ORDER_BAB = 2;

  // pins
  logic        ref_clk_p = 1'b0;
  logic        fast_cmd_p = 1'b0;
  wire  [23:0] rx_data_p;
  wire  [10:0] tx_data_p;
  wire         tx_clk_p;
  logic        usb_clk = 1'b0;
  wire  [7:0]  usb_data;
  logic        usb_rxf_n;
  logic        usb_txe_n;
  wire         usb_rd_n;
  wire         usb_wr_n;
  wire         usb_oe_n;
  wire         usb_siwu_n;

  fjord_tpg_top dut (
    .ref_clk_p  (ref_clk_p),
    .fast_cmd_p (fast_cmd_p),
    .rx_data_p  (rx_data_p),
    .tx_data_p  (tx_data_p),
    .tx_clk_p   (tx_clk_p),
    .usb_clk    (usb_clk),
    .usb_data   (usb_data),
    .usb_rxf_n  (usb_rxf_n),
    .usb_txe_n  (usb_txe_n),
    .usb_rd_n   (usb_rd_n),
    .usb_wr_n   (usb_wr_n),
    .usb_oe_n   (usb_oe_n),
    .usb_siwu_n (usb_siwu_n)
  );

  // bridge chip side, driving while OE# is low at its pin
  logic       chip_drive = 1'b0;
  logic [7:0] chip_data = 8'h00;
  assign usb_data = chip_drive ? chip_data : 8'hzz;

  // case
  string       case_name;
  bit          case_ready = 1'b0;
  int          crossings;
  int          bc0_crossing;
  int          bc0_again;
  int          check_from;
  int          lock_by;
  int          latency_crossings;
  longint      phase_ps [8];
  int          skew_bits [8][3];
  real         drift_ps [8];
  int          drift_period [8];
  int          drift_shape [8];

  logic [119:0] pair_bits [];
  logic [9:0]   command [];

  logic [63:0] expected_words [$];
  string       expected_label [$];
  int          alternative_first [];
  int          alternative_count [];

  int reset_domain [$];
  int reset_crossing [$];
  int reset_phase [$];
  int reset_clocks [$];

  int not_delivered_from [$];
  int not_delivered_to [$];
  int missing_from [$];
  int missing_to [$];

  int uncertain_module [$];
  int uncertain_from [$];
  int uncertain_to [$];
  int uncertain_order [$];
  int uncertain_invalid_by [$];

  int check_to;
  int deferred_from [$];
  int deferred_to [$];

  // bridge clock and board timing, in ps
  longint host_ppm_milli = 0;
  longint host_drift_ps = 0;
  int     host_drift_period = 0;
  int     host_drift_shape = 0;
  longint insertion_delay = 3000;
  longint output_delay = 2000;
  longint input_delay = 0;
  int     rx_stall_rate = 0;
  int     rx_stall_longest = 1;
  int     tx_stall_rate = 0;
  int     tx_stall_longest = 1;
  int     random_state = 1;
  longint ref_stop_from = -1;
  longint ref_stop_to = -1;

  longint check_start = 64'h7FFF_FFFF_FFFF_FFFF;
  longint stop_time;

  // results
  int passed = 0;
  int failed = 0;
  int failures_by_kind [string];

  task automatic pass_check();
    passed++;
  endtask

  task automatic fail_check(input string kind, input string message);
    failed++;
    if (!failures_by_kind.exists(kind))
      failures_by_kind[kind] = 0;
    failures_by_kind[kind]++;
    if (failures_by_kind[kind] <= DETAIL_LIMIT)
      $display("FAIL %s: %s", kind, message);
    else if (failures_by_kind[kind] == DETAIL_LIMIT + 1)
      $display("FAIL %s: further failures of this kind are counted only", kind);
  endtask

  // loading
  function automatic int read_value(input int fd, input string key);
    string name;
    int value;
    if ($fscanf(fd, "%s %d", name, value) != 2 || name != key)
      $fatal(1, "tb_top: configuration has no '%s' where expected", key);
    return value;
  endfunction

  task automatic load_configuration(input string path);
    int fd;
    int count;
    int module_index;
    string name;
    int drift_value;

    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "tb_top: cannot open %s", path);

    if ($fscanf(fd, "%s %s", name, case_name) != 2 || name != "name")
      $fatal(1, "tb_top: configuration has no case name");
    crossings = read_value(fd, "crossings");
    bc0_crossing = read_value(fd, "bc0_crossing");
    bc0_again = read_value(fd, "bc0_again");
    check_from = read_value(fd, "check_from");
    lock_by = read_value(fd, "lock_by");
    latency_crossings = read_value(fd, "latency_crossings");

    for (int m = 0; m < 8; m++) begin
      module_index = read_value(fd, "module");
      if (module_index != m)
        $fatal(1, "tb_top: configuration lists module %0d out of order", module_index);
      count = $fscanf(fd, "%d %d %d %d %d %d %d", phase_ps[m], skew_bits[m][0], skew_bits[m][1],
                      skew_bits[m][2], drift_value, drift_period[m], drift_shape[m]);
      if (count != 7)
        $fatal(1, "tb_top: configuration of module %0d is incomplete", m);
      drift_ps[m] = real'(drift_value);
    end

    count = read_value(fd, "resets");
    for (int i = 0; i < count; i++) begin
      int domain, crossing, phase, clocks;
      if ($fscanf(fd, "%s %d %d %d %d", name, domain, crossing, phase, clocks) != 5 || name != "reset")
        $fatal(1, "tb_top: reset event %0d is incomplete", i);
      reset_domain.push_back(domain);
      reset_crossing.push_back(crossing);
      reset_phase.push_back(phase);
      reset_clocks.push_back(clocks);
    end

    count = read_value(fd, "not_delivered_allowed");
    for (int i = 0; i < count; i++) begin
      int from, to;
      if ($fscanf(fd, "%s %d %d", name, from, to) != 3 || name != "range")
        $fatal(1, "tb_top: not-delivered range %0d is incomplete", i);
      not_delivered_from.push_back(from);
      not_delivered_to.push_back(to);
    end

    count = read_value(fd, "missing_allowed");
    for (int i = 0; i < count; i++) begin
      int from, to;
      if ($fscanf(fd, "%s %d %d", name, from, to) != 3 || name != "range")
        $fatal(1, "tb_top: missing range %0d is incomplete", i);
      missing_from.push_back(from);
      missing_to.push_back(to);
    end

    count = read_value(fd, "uncertain");
    for (int i = 0; i < count; i++) begin
      int module_number, from, to, order, invalid_by;
      if ($fscanf(fd, "%s %d %d %d %d %d", name, module_number, from, to, order, invalid_by) != 6
          || name != "window")
        $fatal(1, "tb_top: uncertain window %0d is incomplete", i);
      if (order < ORDER_AB || order > ORDER_BAB)
        $fatal(1, "tb_top: uncertain window %0d has order %0d", i, order);
      uncertain_module.push_back(module_number);
      uncertain_from.push_back(from);
      uncertain_to.push_back(to);
      uncertain_order.push_back(order);
      uncertain_invalid_by.push_back(invalid_by);
    end

    check_to = read_value(fd, "check_to");
    count = read_value(fd, "deferred");
    for (int i = 0; i < count; i++) begin
      int from, to;
      if ($fscanf(fd, "%s %d %d", name, from, to) != 3 || name != "range")
        $fatal(1, "tb_top: deferred range %0d is incomplete", i);
      deferred_from.push_back(from);
      deferred_to.push_back(to);
    end

    ref_stop_from = read_value(fd, "ref_stop");
    if ($fscanf(fd, "%d", ref_stop_to) != 1)
      $fatal(1, "tb_top: reference stop configuration is incomplete");
    host_ppm_milli = read_value(fd, "host_clock");
    if ($fscanf(fd, "%d %d %d %d %d %d", host_drift_ps, host_drift_period, host_drift_shape, insertion_delay,
                output_delay, input_delay) != 6)
      $fatal(1, "tb_top: host clock configuration is incomplete");
    rx_stall_rate = read_value(fd, "host_stall");
    if ($fscanf(fd, "%d %d %d %d", rx_stall_longest, tx_stall_rate, tx_stall_longest, random_state) != 4
        || rx_stall_longest < 1 || tx_stall_longest < 1)
      $fatal(1, "tb_top: host stall configuration is incomplete");

    if (read_value(fd, "end") != 0)
      $fatal(1, "tb_top: configuration does not end cleanly");
    $fclose(fd);
  endtask

  task automatic load_stream(input string path);
    int fd;
    int index;
    logic [9:0] word;
    logic [119:0] field;

    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "tb_top: cannot open %s", path);
    pair_bits = new[crossings * PAIRS_IN];
    command = new[crossings];
    for (int n = 0; n < crossings; n++) begin
      if ($fscanf(fd, "%d %h", index, word) != 2 || index != n)
        $fatal(1, "tb_top: %s has no line for crossing %0d", path, n);
      command[n] = word;
      for (int f = 0; f < PAIRS_IN; f++) begin
        if ($fscanf(fd, "%h", field) != 1)
          $fatal(1, "tb_top: %s crossing %0d field %0d is unreadable", path, n, f);
        pair_bits[n * PAIRS_IN + f] = field;
      end
    end
    $fclose(fd);
  endtask

  task automatic load_expected(input string path);
    int fd;
    int index;
    int alternative;
    string label;
    logic [63:0] word;

    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "tb_top: cannot open %s", path);
    alternative_first = new[crossings];
    alternative_count = new[crossings];
    alternative = 0;
    while ($fscanf(fd, "%d %s", index, label) == 2) begin
      if (index < 0 || index >= crossings)
        $fatal(1, "tb_top: %s names crossing %0d", path, index);
      if (alternative_count[index] == 0)
        alternative_first[index] = alternative;
      else if (alternative_first[index] + alternative_count[index] != alternative)
        $fatal(1, "tb_top: %s splits the lines of crossing %0d", path, index);
      alternative_count[index]++;
      expected_label.push_back(label);
      for (int j = 0; j < WORDS; j++) begin
        if ($fscanf(fd, "%h", word) != 1)
          $fatal(1, "tb_top: %s crossing %0d word %0d is unreadable", path, index, j);
        expected_words.push_back(word);
      end
      alternative++;
    end
    if (!$feof(fd))
      $fatal(1, "tb_top: %s has an unreadable line after %0d lines", path, alternative);
    $fclose(fd);
    for (int n = check_from; n <= check_to; n++)
      if (alternative_count[n] == 0 && !in_ranges(n, deferred_from, deferred_to))
        $fatal(1, "tb_top: %s has no line for crossing %0d", path, n);
  endtask

  function automatic bit in_ranges(input int n, input int from [$], input int to [$]);
    foreach (from[i])
      if (n >= from[i] && n <= to[i])
        return 1'b1;
    return 1'b0;
  endfunction

  // Flip one bit of a plain expected frame to show that the checker fails
  task automatic corrupt_expected();
    for (int n = lock_by; n <= check_to; n++) begin
      if (alternative_count[n] == 1 && !in_ranges(n, not_delivered_from, not_delivered_to)
          && !in_ranges(n, missing_from, missing_to) && !in_ranges(n, deferred_from, deferred_to)) begin
        expected_words[alternative_first[n] * WORDS + 1][63] ^= 1'b1;
        $display("tb_top: corruption self-test, expected crossing %0d word 1 bit 63 flipped", n);
        return;
      end
    end
    $fatal(1, "tb_top: no crossing to corrupt");
  endtask

  // input timing
  function automatic longint drift(input int m, input longint nominal);
    real cycles;
    real fraction;
    real shape;
    if (drift_period[m] <= 0 || drift_ps[m] == 0.0)
      return 0;
    cycles = real'(nominal) / (real'(drift_period[m]) * real'(CROSSING_PERIOD));
    fraction = cycles - $floor(cycles);
    if (drift_shape[m] == 0)
      shape = $sin(2.0 * 3.14159265358979 * fraction);
    else if (fraction < 0.25)
      shape = 4.0 * fraction;
    else if (fraction < 0.75)
      shape = 2.0 - 4.0 * fraction;
    else
      shape = 4.0 * fraction - 4.0;
    return longint'($floor(drift_ps[m] * shape + 0.5));
  endfunction

  // Bit times come from the absolute bit count, because a bit lasts
  // 2083.33 ps and adding rounded periods would walk away from the reference.
  function automatic longint bit_time(input int m, input int p, input longint bit_index);
    longint nominal;
    nominal = ((bit_index + longint'(skew_bits[m][p])) * 25000 + 6) / 12;
    return FIRST_CROSSING + phase_ps[m] + nominal + drift(m, nominal);
  endfunction

  function automatic longint input_time(input int n);
    longint earliest;
    longint t;
    earliest = bit_time(0, 0, longint'(n) * PAIR_BITS);
    for (int f = 1; f < PAIRS_IN; f++) begin
      t = bit_time(f / 3, f % 3, longint'(n) * PAIR_BITS);
      if (t < earliest)
        earliest = t;
    end
    return earliest;
  endfunction

  function automatic longint next_change(input int field, input longint from, input logic value);
    longint last;
    longint index;
    int entry;
    logic [119:0] word;
    last = longint'(crossings) * PAIR_BITS;
    index = from;
    while (index < last) begin
      entry = int'(index / PAIR_BITS) * PAIRS_IN + field;
      word = pair_bits[entry];
      if (word == {PAIR_BITS{value}}) begin
        index = (index / PAIR_BITS + 1) * PAIR_BITS;
      end else begin
        if (word[7'(PAIR_BITS - 1 - index % PAIR_BITS)] != value)
          return index;
        index++;
      end
    end
    return last;
  endfunction

  task automatic wait_until(input longint t);
    if (t < $time)
      $fatal(1, "tb_top: an event at %0d ps lies before the current time %0t", t, $time);
    #(t - $time);
  endtask

  // reference and bridge clocks
  // The reference can be held low over a stretch of crossings, as if its cable
  // were pulled, and then comes back on the same grid.
  initial begin
    longint half_cycles;
    half_cycles = 0;
    forever begin
      #(REF_PERIOD / 2);
      half_cycles++;
      ref_clk_p = half_cycles % 2 == 1 && !(ref_stop_from >= 0 && $time >= FIRST_CROSSING + ref_stop_from * CROSSING_PERIOD
                                           && $time < FIRST_CROSSING + ref_stop_to * CROSSING_PERIOD);
    end
  end

  // The bridge runs on its own crystal, so usb_clk has a frequency offset
  // against the reference and drifts like the input pairs. The image sees
  // the clock behind its insertion delay.
  function automatic longint host_edge_time(input longint edge_index);
    real nominal;
    real cycles;
    real fraction;
    real shape;
    nominal = real'(edge_index) * 25000.0 / 3.0 * (1.0 + real'(host_ppm_milli) * 1.0e-9);
    shape = 0.0;
    if (host_drift_period > 0 && host_drift_ps != 0) begin
      cycles = nominal / (real'(host_drift_period) * real'(CROSSING_PERIOD));
      fraction = cycles - $floor(cycles);
      if (host_drift_shape == 0)
        shape = $sin(2.0 * 3.14159265358979 * fraction);
      else if (fraction < 0.25)
        shape = 4.0 * fraction;
      else if (fraction < 0.75)
        shape = 2.0 - 4.0 * fraction;
      else
        shape = 4.0 * fraction - 4.0;
    end
    return longint'($floor(nominal + real'(host_drift_ps) * shape + 0.5)) + HOST_CLOCK_START;
  endfunction

  initial begin
    longint edge_index;
    wait (case_ready);
    edge_index = 0;
    forever begin
      edge_index++;
      wait_until(host_edge_time(edge_index));
      chip_clk = ~chip_clk;
    end
  end

  initial begin
    longint edge_index;
    wait (case_ready);
    edge_index = 0;
    forever begin
      edge_index++;
      wait_until(host_edge_time(edge_index) + insertion_delay);
      usb_clk = ~usb_clk;
    end
  end

  // input pairs
  for (genvar field = 0; field < PAIRS_IN; field++) begin : gen_input
    logic line = 1'b0;
    assign rx_data_p[field] = line;

    initial begin
      longint index;
      longint last;
      wait (case_ready);
      last = longint'(crossings) * PAIR_BITS;
      index = next_change(field, 0, 1'b0);
      while (index < last) begin
        wait_until(bit_time(field / 3, field % 3, index));
        line = ~line;
        index = next_change(field, index + 1, line);
      end
      if (line) begin
        wait_until(bit_time(field / 3, field % 3, last));
        line = 1'b0;
      end
    end
  end

  // fast commands
  initial begin
    logic [9:0] word;
    longint t;
    wait (case_ready);
    for (longint n = 0; FIRST_CROSSING + n * CROSSING_PERIOD < stop_time; n++) begin
      word = (n < longint'(crossings)) ? command[n] : 10'h280;
      for (int b = 9; b >= 0; b--) begin
        if (word[b] != fast_cmd_p) begin
          t = FIRST_CROSSING + n * CROSSING_PERIOD + (9 - longint'(b)) * REF_PERIOD + COMMAND_DELAY;
          wait_until(t);
          fast_cmd_p = word[b];
        end
      end
    end
  end

  // reset requests
  // A port tied to a constant keeps its forced value after a release, so
  // every request is forced low before it is released (seen in Verilator 5).
  task automatic request_reset(input int domain, input bit level);
    if (level) begin
      case (domain)
        0: force `RESET_REQUEST_REF = 1'b1;
        1: force `RESET_REQUEST_RX_LEFT = 1'b1;
        2: force `RESET_REQUEST_RX_RIGHT = 1'b1;
        3: force `RESET_REQUEST_CORE = 1'b1;
        4: force `RESET_REQUEST_TX = 1'b1;
        default: force `RESET_REQUEST_HOST = 1'b1;
      endcase
    end else begin
      case (domain)
        0: begin force `RESET_REQUEST_REF = 1'b0; release `RESET_REQUEST_REF; end
        1: begin force `RESET_REQUEST_RX_LEFT = 1'b0; release `RESET_REQUEST_RX_LEFT; end
        2: begin force `RESET_REQUEST_RX_RIGHT = 1'b0; release `RESET_REQUEST_RX_RIGHT; end
        3: begin force `RESET_REQUEST_CORE = 1'b0; release `RESET_REQUEST_CORE; end
        4: begin force `RESET_REQUEST_TX = 1'b0; release `RESET_REQUEST_TX; end
        default: begin force `RESET_REQUEST_HOST = 1'b0; release `RESET_REQUEST_HOST; end
      endcase
    end
  endtask

  localparam string DOMAIN_NAMES [6] = '{"ref", "rx_left", "rx_right", "core", "tx", "host"};

  // Requests rise and fall on falling reference edges, away from the edges
  // that the timing block samples on.
  initial begin
    longint t;
    wait (case_ready);
    foreach (reset_domain[i]) begin
      t = FIRST_CROSSING + longint'(reset_crossing[i]) * CROSSING_PERIOD
          + longint'(reset_phase[i]) * REF_PERIOD + REF_PERIOD / 2;
      wait_until(t);
      $display("tb_top: %0t ps %s reset requested for %0d reference clocks", $time,
               DOMAIN_NAMES[reset_domain[i]], reset_clocks[i]);
      request_reset(reset_domain[i], 1'b1);
      #(longint'(reset_clocks[i]) * REF_PERIOD);
      request_reset(reset_domain[i], 1'b0);
    end
  end

  // lock
  // Checks start with the first crossing whose input begins after every module
  // is in lock, but not before check_from. A case that is not in lock when the
  // input of crossing lock_by begins fails, and is checked from there on.
  bit     lock_seen = 1'b0;
  longint lock_time = 0;
  int     first_checked = -1;

`ifdef LOCK_STATUS
  always @(`LOCK_STATUS)
    if (case_ready && !lock_seen && &`LOCK_STATUS) begin
      lock_seen = 1'b1;
      lock_time = $time;
    end
`endif

  initial begin
    wait (case_ready);
    if (check_to < 0) begin
      first_checked = crossings;
      $display("tb_top: output not checked in this case");
    end else begin
      for (int n = check_from; first_checked < 0; n++) begin
        wait_until(input_time(n));
        if (lock_seen || n == lock_by)
          first_checked = n;
      end
      check_start = FIRST_CROSSING + (longint'(first_checked) + longint'(latency_crossings)) * CROSSING_PERIOD;
      report_lock();
    end
  end

  task automatic report_lock();
    string unlocked;

`ifdef LOCK_STATUS
    if (lock_seen) begin
      pass_check();
      $display("tb_top: every module in lock at %0t ps, checked from crossing %0d", lock_time, first_checked);
    end else begin
      unlocked = "";
      for (int m = 0; m < 8; m++)
        if (!`LOCK_STATUS[m])
          unlocked = {unlocked, $sformatf(" %0d", m)};
      fail_check("lock", $sformatf("modules%s not in lock by crossing %0d", unlocked, lock_by));
    end
`else
    $display("tb_top: no lock flags in this build, checked from lock_by, crossing %0d", first_checked);
`endif
  endtask

  // host bridge chip: a 245-style synchronous FIFO on its own clock
  logic        chip_clk = 1'b0;
  logic        chip_oe_n = 1'b1;
  logic        chip_rd_n = 1'b1;
  logic        chip_wr_n = 1'b1;
  logic [7:0]  chip_write_data = 8'h00;
  longint      oe_changed = 0;
  longint      rd_changed = 0;
  longint      wr_changed = 0;
  longint      data_changed = 0;

  // host traffic
  int          host_fd = 0;
  int          packet_count = 0;
  longint      packet_time [$];
  bit          packet_steady [$];
  int          packet_first [$];
  int          packet_length [$];
  logic [7:0]  host_bytes [$];
  int          next_packet = 0;
  int          loaded_bytes = 0;
  int          next_byte = 0;
  int          byte_packet [$];

  // Answers are parsed as they arrive, so that a later packet can take its
  // address from an earlier read (a spy index, for example).
  int          packet_code [$];
  int          packet_words [$];
  int          patch_source [$];
  int          patch_shift [$];
  int          patch_mask [$];
  int          patch_offset [$];
  int          patch_scale [$];
  int          patch_base [$];
  logic [31:0] answer_data [$];
  bit          answer_seen [$];
  int          answer_packet = 0;
  int          answer_position = 0;
  int          answer_length = 2;
  int          patch_failures = 0;

  // chip state, each level as driven since the last CLKOUT edge
  bit          rx_ready_level = 1'b0;
  bit          tx_room_level = 1'b0;
  int          rx_stall = 0;
  int          tx_stall = 0;

  int          bridge_violations = 0;
  int          setup_violations = 0;
  int          strobe_violations = 0;
  int          writes_ignored = 0;
  int          contentions = 0;
  longint      host_reset_time = 0;
  int          answer_bytes = 0;

  // The image launches on its clock behind the insertion delay, and its
  // outputs reach the chip one output delay later.
  initial forever begin
    @(usb_oe_n);
    fork
      begin
        automatic logic level = usb_oe_n;
        #(output_delay);
        chip_oe_n = level;
        oe_changed = $time;
      end
    join_none
  end
  initial forever begin
    @(usb_rd_n);
    fork
      begin
        automatic logic level = usb_rd_n;
        #(output_delay);
        chip_rd_n = level;
        rd_changed = $time;
      end
    join_none
  end
  initial forever begin
    @(usb_wr_n);
    fork
      begin
        automatic logic level = usb_wr_n;
        #(output_delay);
        chip_wr_n = level;
        wr_changed = $time;
      end
    join_none
  end

  initial forever begin
    @(usb_data);
    if (!chip_drive)
      fork
        begin
          automatic logic [7:0] value = usb_data;
          #(output_delay);
          chip_write_data = value;
          data_changed = $time;
        end
      join_none
  end

  function automatic int next_random(input int limit);
    random_state = random_state * 1103515245 + 12345;
    return int'((random_state >>> 8) & 32'h7FFFFF) % limit;
  endfunction

  // Outputs of the chip hold for 1 ns after CLKOUT and are valid 7.15 ns
  // after it. A flag moves once at a random time in that window, and the
  // data lines show a wrong byte in it.
  task automatic drive_flag(input int which, input bit level);
    longint delay;
    delay = CHIP_HOLD + longint'(next_random(int'(CHIP_VALID - CHIP_HOLD) + 1)) + input_delay;
    fork
      begin
        #(delay);
        if (which == 0)
          usb_rxf_n = level;
        else
          usb_txe_n = level;
      end
    join_none
  endtask

  function automatic logic [7:0] head_byte();
    return (next_byte < host_bytes.size()) ? host_bytes[next_byte] : 8'h00;
  endfunction

  task automatic present_byte(input logic [7:0] value, input longint hold);
    fork
      begin
        #(hold + input_delay);
        if (chip_drive)
          chip_data = value ^ 8'hA5;
        #(CHIP_VALID - hold);
        if (chip_drive)
          chip_data = value;
      end
    join_none
  endtask

  // Planted faults: a read strobe without output enable, or the image driving
  // usb_data while the chip drives it, once the first packet has been read.
  string bridge_fault;

  initial begin
    wait (case_ready && next_byte > 0);
    if (bridge_fault == "strobe") begin
      @(posedge usb_clk iff usb_oe_n);
      force usb_rd_n = 1'b0;
      @(posedge usb_clk);
      release usb_rd_n;
    end else if (bridge_fault == "contention") begin
      @(posedge chip_drive);
      #(1000);
      force `USB_DATA_DRIVE = 1'b1;
      #(2000);
      release `USB_DATA_DRIVE;
    end
  end

  always @(chip_drive or `USB_DATA_DRIVE)
    if (chip_drive && `USB_DATA_DRIVE) begin
      contentions++;
      if (contentions <= DETAIL_LIMIT)
        $display("tb_top: %0t ps the image and the bridge chip both drive usb_data", $time);
    end

  always @(chip_oe_n)
    if (!chip_oe_n) begin
      chip_drive = 1'b1;
      present_byte(head_byte(), 0);
    end else begin
      chip_drive = 1'b0;
    end

  function automatic bit late_change(input longint changed, input longint now);
    return changed > 0 && now - changed < CHIP_SETUP;
  endfunction

  task automatic chip_edge();
    longint now;
    bit oe;
    bit rd;
    bit wr;
    bit moved;
    bit steady;
    now = $time;
    oe = !chip_oe_n;
    rd = !chip_rd_n;
    wr = !chip_wr_n;

    // Image outputs against the chip's setup time. A host reset sets the
    // strobes high at once, which is left out here.
    if (`DOMAIN_RESET_HOST)
      host_reset_time = now;
    if (now - host_reset_time > 2 * HOST_PERIOD &&
        (late_change(oe_changed, now) || late_change(rd_changed, now) || late_change(wr_changed, now)
         || (wr && late_change(data_changed, now)))) begin
      setup_violations++;
      if (setup_violations <= DETAIL_LIMIT)
        $display("tb_top: %0t ps bridge input changed within %0d ps of CLKOUT (OE# %0d, RD# %0d, WR# %0d, data %0d ps before)",
                 now, CHIP_SETUP, now - oe_changed, now - rd_changed, now - wr_changed, now - data_changed);
    end
    if ((rd && !oe) || (wr && oe)) begin
      strobe_violations++;
      if (strobe_violations <= DETAIL_LIMIT)
        $display("tb_top: %0t ps bridge strobes RD# %0b, WR# %0b with OE# %0b", now, !rd, !wr, !oe);
    end
    if (packet_count == 0 && case_ready && now >= check_start && (rd || wr))
      bridge_violations++;

    // byte transfers
    moved = 1'b0;
    if (oe && rd && rx_ready_level) begin
      if (host_fd != 0)
        $fdisplay(host_fd, "read %0d %0d %0d", now, byte_packet[next_byte], next_byte - packet_first[byte_packet[next_byte]]);
      next_byte++;
      moved = 1'b1;
    end
    if (wr && !oe) begin
      if (tx_room_level) begin
        answer_bytes++;
        if (host_fd != 0)
          $fdisplay(host_fd, "write %0d %02x", now, chip_write_data);
        take_answer_byte(chip_write_data);
      end else begin
        writes_ignored++;
      end
    end

    // packets due by now enter the receive buffer in order
    // A packet that takes its address from an earlier answer waits for it, as a host would.
    while (next_packet < packet_count && packet_time[next_packet] <= now
           && (patch_source[next_packet] < 0 || answer_seen[patch_source[next_packet]])) begin
      if (patch_source[next_packet] >= 0)
        patch_address(next_packet);
      if (loaded_bytes == next_byte)
        moved = 1'b1;
      loaded_bytes = packet_first[next_packet] + packet_length[next_packet];
      next_packet++;
    end

    // host stalls, none while a steady packet waits at the head
    steady = next_byte < loaded_bytes && packet_steady[byte_packet[next_byte]];
    if (steady)
      rx_stall = 0;
    else if (rx_stall > 0)
      rx_stall--;
    else if (rx_stall_rate > 0 && next_random(1000) < rx_stall_rate)
      rx_stall = 1 + next_random(rx_stall_longest);
    if (tx_stall > 0)
      tx_stall--;
    else if (tx_stall_rate > 0 && next_random(1000) < tx_stall_rate)
      tx_stall = 1 + next_random(tx_stall_longest);

    if (rx_ready_level != (next_byte < loaded_bytes && rx_stall == 0)) begin
      rx_ready_level = !rx_ready_level;
      drive_flag(0, !rx_ready_level);
    end
    if (tx_room_level != (tx_stall == 0)) begin
      tx_room_level = !tx_room_level;
      drive_flag(1, !tx_room_level);
    end
    if (moved && chip_drive)
      present_byte(head_byte(), CHIP_HOLD);
  endtask

  task automatic take_answer_byte(input logic [7:0] value);
    while (answer_packet < packet_count && packet_code[answer_packet] == 0)
      answer_packet++;
    if (answer_packet >= packet_count)
      return;
    if (answer_position == 0)
      answer_length = (value == 8'h81) ? 6 : 2;
    else if (answer_position == 1 && value == 8'h00 && packet_code[answer_packet] == 3)
      answer_length = 2 + 4 * packet_words[answer_packet];
    else if (answer_position >= 2 && answer_position < 6 && packet_code[answer_packet] == 1)
      answer_data[answer_packet] = {answer_data[answer_packet][23:0], value};
    answer_position++;
    if (answer_position >= answer_length) begin
      answer_seen[answer_packet] = 1'b1;
      answer_packet++;
      answer_position = 0;
    end
  endtask

  // address = base + scale * ((field + offset) mod (mask + 1)), the field taken from an earlier read
  task automatic patch_address(input int p);
    int source;
    int index;
    logic [15:0] address;
    source = patch_source[p];
    if (!answer_seen[source]) begin
      patch_failures++;
      $display("tb_top: packet %0d is due before the answer to packet %0d that gives its address", p, source);
      return;
    end
    index = (int'(answer_data[source] >> patch_shift[p]) & patch_mask[p]) + patch_offset[p];
    index = index & patch_mask[p];
    address = 16'(patch_base[p] + patch_scale[p] * index);
    host_bytes[packet_first[p] + 1] = address[15:8];
    host_bytes[packet_first[p] + 2] = address[7:0];
    if (host_fd != 0)
      $fdisplay(host_fd, "patch %0d %0d", p, address);
  endtask

  // domain resets, for the bridge log
  localparam string RELEASE_NAMES [6] = '{"ref", "rx_left", "rx_right", "core", "tx", "host"};

  task automatic log_reset(input int domain, input bit level);
    if (host_fd != 0 && case_ready)
      $fdisplay(host_fd, "%s %0d %s", level ? "assert" : "release", $time, RELEASE_NAMES[domain]);
  endtask

  always @(`DOMAIN_RESET_REF) log_reset(0, `DOMAIN_RESET_REF);
  always @(`DOMAIN_RESET_RX_LEFT) log_reset(1, `DOMAIN_RESET_RX_LEFT);
  always @(`DOMAIN_RESET_RX_RIGHT) log_reset(2, `DOMAIN_RESET_RX_RIGHT);
  always @(`DOMAIN_RESET_CORE) log_reset(3, `DOMAIN_RESET_CORE);
  always @(`DOMAIN_RESET_TX) log_reset(4, `DOMAIN_RESET_TX);
  always @(`DOMAIN_RESET_HOST) log_reset(5, `DOMAIN_RESET_HOST);

  initial begin
    usb_rxf_n = 1'b1;
    usb_txe_n = 1'b1;
    wait (case_ready);
    forever begin
      @(posedge chip_clk);
      chip_edge();
    end
  end

  task automatic load_host(input string path);
    int fd;
    int count;
    int id;
    int steady;
    int length;
    int source;
    int shift;
    int mask;
    int offset;
    int scale;
    int base;
    longint t;
    string name;
    logic [7:0] value;
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "tb_top: cannot open %s", path);
    if ($fscanf(fd, "%s %d", name, count) != 2 || name != "packets")
      $fatal(1, "tb_top: %s does not start with its packet count", path);
    for (int p = 0; p < count; p++) begin
      if ($fscanf(fd, "%s %d %d %d %d %d %d %d %d %d %h", name, id, t, steady, length, source, shift, mask, offset,
                  scale, base) != 11 || name != "packet" || id != p || length < 1 || source >= p)
        $fatal(1, "tb_top: %s packet %0d is incomplete", path, p);
      patch_source.push_back(source);
      patch_shift.push_back(shift);
      patch_mask.push_back(mask);
      patch_offset.push_back(offset);
      patch_scale.push_back(scale);
      patch_base.push_back(base);
      answer_data.push_back(32'd0);
      answer_seen.push_back(1'b0);
      if (p > 0 && t < packet_time[p - 1])
        $fatal(1, "tb_top: %s packet %0d is due before packet %0d", path, p, p - 1);
      packet_time.push_back(t);
      packet_steady.push_back(steady != 0);
      packet_first.push_back(host_bytes.size());
      packet_length.push_back(length);
      for (int b = 0; b < length; b++) begin
        if ($fscanf(fd, "%h", value) != 1)
          $fatal(1, "tb_top: %s packet %0d byte %0d is unreadable", path, p, b);
        host_bytes.push_back(value);
        byte_packet.push_back(p);
      end
      packet_code.push_back(int'(host_bytes[packet_first[p]]));
      packet_words.push_back(length >= 5 ? int'({host_bytes[packet_first[p] + 3], host_bytes[packet_first[p] + 4]}) : 0);
    end
    if ($fscanf(fd, "%s", name) == 1)
      $fatal(1, "tb_top: %s has more than %0d packets", path, count);
    $fclose(fd);
    packet_count = count;
  endtask

  task automatic check_host();
    if (packet_count == 0) begin
      if (bridge_violations == 0)
        pass_check();
      else
        fail_check("bridge", $sformatf("RD# or WR# asserted on %0d CLKOUT edges with the bridge idle",
                                       bridge_violations));
    end else begin
      if (next_byte == host_bytes.size())
        pass_check();
      else
        fail_check("bridge", $sformatf("%0d of %0d host bytes were never read, the first of packet %0d",
                                       host_bytes.size() - next_byte, host_bytes.size(), byte_packet[next_byte]));
      $display("tb_top: %0d packets, %0d host bytes read, %0d answer bytes, %0d writes refused by TXE#",
               packet_count, next_byte, answer_bytes, writes_ignored);
    end
    if (patch_failures == 0)
      pass_check();
    else
      fail_check("bridge", $sformatf("%0d packets could not take their address from an earlier answer",
                                     patch_failures));
    if (contentions == 0)
      pass_check();
    else
      fail_check("bridge contention", $sformatf("%0d times the image drove usb_data against the chip", contentions));
    if (setup_violations == 0)
      pass_check();
    else
      fail_check("bridge setup", $sformatf("%0d CLKOUT edges with an image output inside the chip's setup time",
                                           setup_violations));
    if (strobe_violations == 0)
      pass_check();
    else
      fail_check("bridge strobes", $sformatf("%0d CLKOUT edges with RD# or WR# against OE#", strobe_violations));
  endtask

  // output capture
  logic [10:0] sample_ring [RING];
  longint      edge_ring [RING];
  bit          rising_ring [RING];
  longint      sample_count = 0;
  longint      restart_sample = 0;
  longint      last_edge = -1000000;
  longint      last_sample_time = 0;
  longint      last_data_change = 0;
  longint      tx_edge_offset = 0;
  int          edge_violations = 0;

  bit          aligned = 1'b0;
  bit          alignment_reported = 1'b0;
  longint      frame_start;
  longint      last_frame_start = -1000;
  logic        last_marker_bit;
  int          marker_score [100];
  logic [63:0] frame_words [WORDS];

  int frames_decoded = 0;
  int frames_early = 0;
  int frames_outside = 0;
  int frames_not_delivered = 0;
  int frames_deferred = 0;
  int frames_fd = 0;
  int alignments = 0;

  // An always block on an event without an edge runs in Verilator only when
  // its body reads the signal, so a process waits on the pins instead.
  initial forever begin
    @(tx_data_p);
    last_data_change = $time + tx_edge_offset;
  end

  always @(tx_clk_p) begin
    longint edge_time;
    bit rising;
    edge_time = $time;
    rising = tx_clk_p;
    #(CAPTURE_DELAY);
    take_sample(edge_time, rising, tx_data_p);
  end

  function automatic logic [10:0] sample_at(input longint index);
    return sample_ring[int'(index % RING)];
  endfunction

  task automatic restart_search();
    aligned = 1'b0;
    foreach (marker_score[i])
      marker_score[i] = 0;
  endtask

  task automatic take_sample(input longint edge_time, input bit rising, input logic [10:0] data);
    bit restarted;
    restarted = (edge_time - last_edge > CLOCK_GAP);
    if (restarted) begin
      restart_sample = sample_count;
      restart_search();
    end
    last_edge = edge_time;

    if (!restarted && last_data_change > last_sample_time && case_ready && edge_time >= check_start
        && (last_data_change < edge_time - EDGE_TOLERANCE || last_data_change > edge_time + EDGE_TOLERANCE)) begin
      edge_violations++;
      if (edge_violations <= DETAIL_LIMIT)
        $display("tb_top: tx_data_p changed at %0t ps, %0d ps from the tx_clk_p edge", last_data_change,
                 last_data_change - edge_time);
    end
    last_sample_time = $time;

    sample_ring[int'(sample_count % RING)] = data;
    edge_ring[int'(sample_count % RING)] = edge_time;
    rising_ring[int'(sample_count % RING)] = rising;
    sample_count++;

    if (!aligned)
      search_markers();
    else if (sample_count - frame_start >= 100) begin
      decode_frame(frame_start);
      frame_start += 100;
    end
    if (!aligned && !alignment_reported && case_ready && edge_time >= check_start
        && sample_count - restart_sample > RESTART_SAMPLES)
      report_no_alignment();
  endtask

  // A marker position has all eleven pairs equal, pair 0 inverted in the
  // next bit, and a toggle against the frame before, on three frames in a row.
  task automatic search_markers();
    longint candidate;
    logic [10:0] markers;
    logic [10:0] previous;
    bit good;
    candidate = sample_count - 2;
    if (candidate - 100 < restart_sample)
      return;
    markers = sample_at(candidate);
    previous = sample_at(candidate - 100);
    good = (markers == 11'h000 || markers == 11'h7ff) && (previous == ~markers)
           && (sample_at(candidate + 1)[0] != markers[0]);
    marker_score[int'(candidate % 100)] = good ? marker_score[int'(candidate % 100)] + 1 : 0;
    if (marker_score[int'(candidate % 100)] >= 2) begin
      aligned = 1'b1;
      alignments++;
      last_frame_start = -1000;

      // The first of the three frames was only compared as the one before, and
      // after a tx restart it can be the zeros sent in reset, so it is decoded
      // only when its own markers are right.
      if (markers_valid(candidate - 200))
        decode_frame(candidate - 200);
      if (aligned)
        decode_frame(candidate - 100);
      frame_start = candidate;
    end
  endtask

  function automatic bit markers_valid(input longint start);
    logic [10:0] markers;
    markers = sample_at(start);
    return (markers == 11'h000 || markers == 11'h7ff) && sample_at(start + 1)[0] != markers[0];
  endfunction

  task automatic report_no_alignment();
    string line;
    alignment_reported = 1'b1;
    fail_check("output alignment", $sformatf("no frame markers found on tx_data_p by %0t ps", $time));
    for (int q = 0; q < 11; q++) begin
      line = "";
      for (int i = 0; i < 100; i++) begin
        longint index;
        index = sample_count - 100 + longint'(i);
        if (index - 200 >= restart_sample && sample_at(index)[q] != sample_at(index - 100)[q]
            && sample_at(index - 100)[q] != sample_at(index - 200)[q])
          line = {line, $sformatf(" %0d", i)};
      end
      $display("tb_top: pair %0d toggles at bit positions:%s", q, line);
    end
  endtask

  task automatic decode_frame(input longint start);
    logic [1099:0] g;
    logic [10:0] sample;
    bit in_window;
    bit format_ok;
    string problem;

    for (int i = 0; i < 100; i++) begin
      sample = sample_at(start + longint'(i));
      for (int q = 0; q < 11; q++)
        g[11 * i + q] = sample[q];
    end
    for (int j = 0; j < WORDS; j++)
      for (int b = 0; b < 64; b++)
        frame_words[j][b] = g[12 + 64 * j + 63 - b];
    frames_decoded++;
    in_window = case_ready && edge_ring[int'(start % RING)] >= check_start;

    if (g[10:0] != {11{~g[11]}}) begin
      if (in_window)
        fail_check("output alignment", $sformatf("markers lost in the frame at %0t ps, pairs %b, g[11] %b%s",
                                                 edge_ring[int'(start % RING)], g[10:0], g[11],
                                                 g == '0 ? ", data all zero with tx_clk_p running" : ""));
      restart_search();
      return;
    end

    format_ok = 1'b1;
    problem = "";
    if (start == last_frame_start + 100 && g[11] == last_marker_bit) begin
      format_ok = 1'b0;
      problem = "markers did not toggle";
    end
    if (!rising_ring[int'(start % RING)]) begin
      format_ok = 1'b0;
      problem = "frame starts on a falling edge of tx_clk_p";
    end
    if (frame_words[0][48] != g[11]) begin
      format_ok = 1'b0;
      problem = "g[11] differs from header bx[0]";
    end
    last_frame_start = start;
    last_marker_bit = g[11];
    if (in_window) begin
      if (format_ok)
        pass_check();
      else
        fail_check("frame format", $sformatf("frame at %0t ps: %s", edge_ring[int'(start % RING)], problem));
    end

    check_frame(edge_ring[int'(start % RING)]);
  endtask

  // checking
  bit received [];
  bit not_delivered [];
  int not_delivered_count [];
  int not_delivered_first [];
  int not_delivered_last [];
  bit content_matched [];
  longint output_time [];
  int window_state [];
  bit window_broken [];
  int span_first [];
  int span_last [];
  int recovery_crossing [];
  longint output_time_first = 0;
  longint output_time_min = 0;
  longint output_time_max = 0;
  int output_time_checked = 0;
  longint latency_min = 0;
  longint latency_max = 0;
  int latency_checked = 0;
  int crossings_checked = 0;

  task automatic check_frame(input longint t_out);
    logic [15:0] bx;
    logic signed [15:0] offset;
    longint estimate;
    longint n_long;
    int n;
    longint latency;

    if (t_out < check_start) begin
      frames_early++;
      return;
    end

    bx = frame_words[0][63:48];
    estimate = (t_out - FIRST_CROSSING) / CROSSING_PERIOD - longint'(latency_crossings);
    offset = bx + 16'(bc0_again >= 0 && estimate >= bc0_again ? bc0_again : bc0_crossing) - 16'(estimate);
    n_long = estimate + longint'(offset);
    if (n_long < longint'(check_from) || n_long >= longint'(crossings)) begin
      if (n_long - estimate > 1 || estimate - n_long > 1)
        fail_check("crossing number", $sformatf("frame at %0t ps has bx %0d, crossing %0d, outside the checked range",
                                                t_out, bx, n_long));
      else
        frames_outside++;
      return;
    end
    n = int'(n_long);
    if (n > check_to) begin
      frames_outside++;
      return;
    end

    if (received[n]) begin
      fail_check("duplicate", $sformatf("crossing %0d arrived again at %0t ps", n, t_out));
      return;
    end
    received[n] = 1'b1;
    crossings_checked++;

    latency = t_out - input_time(n);
    if (latency_checked == 0 || latency < latency_min)
      latency_min = latency;
    if (latency_checked == 0 || latency > latency_max)
      latency_max = latency;
    latency_checked++;
    if (latency >= 0 && latency / CROSSING_PERIOD == longint'(latency_crossings))
      pass_check();
    else
      fail_check("latency", $sformatf("crossing %0d: t_out - t_in = %0d ps", n, latency));
    check_output_time(n, t_out);

    if (frames_fd != 0) begin
      string line;
      line = $sformatf("frame %0d %0d", n, t_out);
      for (int j = 0; j < WORDS; j++)
        line = {line, $sformatf(" %016h", frame_words[j])};
      $fdisplay(frames_fd, "%s", line);
    end

    // Deferred crossings are compared after the run, from the frame log
    if (in_ranges(n, deferred_from, deferred_to)) begin
      frames_deferred++;
      return;
    end
    if (frame_words[0][32])
      check_not_delivered(n, bx);
    else
      check_words(n);
  endtask

  // Every frame must leave at one and the same D, within the limits, so a
  // restart that comes back one edge-clock period off is caught.
  task automatic check_output_time(input int n, input longint t_out);
    longint delay;
    delay = t_out - (FIRST_CROSSING + (longint'(n) + longint'(latency_crossings)) * CROSSING_PERIOD);
    output_time[n] = delay;
    if (output_time_checked == 0) begin
      output_time_first = delay;
      output_time_min = delay;
      output_time_max = delay;
    end
    if (delay < output_time_min)
      output_time_min = delay;
    if (delay > output_time_max)
      output_time_max = delay;
    output_time_checked++;

    if (delay < OUTPUT_TIME_MIN || delay > OUTPUT_TIME_MAX)
      fail_check("output time", $sformatf("crossing %0d leaves at D = %0.3f ns, outside %0.0f to %0.0f ns", n,
                                          real'(delay) / 1000.0, real'(OUTPUT_TIME_MIN) / 1000.0,
                                          real'(OUTPUT_TIME_MAX) / 1000.0));
    else if (delay != output_time_first)
      fail_check("output time", $sformatf("crossing %0d leaves at D = %0.3f ns, the first checked one at %0.3f ns",
                                          n, real'(delay) / 1000.0, real'(output_time_first) / 1000.0));
    else
      pass_check();
  endtask

  task automatic check_not_delivered(input int n, input logic [15:0] bx);
    bit clean;
    int range;
    frames_not_delivered++;
    clean = (frame_words[0] == {bx, 15'd0, 1'b1, 32'd0});
    for (int j = 1; j < WORDS; j++)
      if (frame_words[j] != 64'd0)
        clean = 1'b0;

    range = -1;
    foreach (not_delivered_from[i])
      if (n >= not_delivered_from[i] && n <= not_delivered_to[i])
        range = i;
    if (range < 0) begin
      fail_check("not delivered", $sformatf("crossing %0d was not delivered", n));
      return;
    end
    if (!clean) begin
      fail_check("not delivered", $sformatf("crossing %0d: not-delivered frame carries data", n));
      return;
    end
    not_delivered[n] = 1'b1;
    content_matched[n] = 1'b1;
    if (not_delivered_count[range] == 0)
      not_delivered_first[range] = n;
    not_delivered_last[range] = n;
    not_delivered_count[range]++;
    pass_check();
  endtask

  task automatic check_words(input int n);
    int chosen;
    int first;
    int mismatches;
    bit mask_found;
    string kind;
    logic [7:0] valid;

    first = alternative_first[n];
    chosen = first;
    mask_found = 1'b0;
    valid = frame_words[0][40:33];
    for (int a = first; a < first + alternative_count[n]; a++)
      if (expected_words[a * WORDS][40:33] == valid) begin
        chosen = a;
        mask_found = 1'b1;
        break;
      end

    mismatches = 0;
    for (int j = 0; j < WORDS; j++)
      if (frame_words[j] != expected_words[chosen * WORDS + j])
        mismatches++;
    kind = mask_found ? "content" : "valid mask";
    if (mismatches == 0) begin
      content_matched[n] = 1'b1;
      pass_check();
    end else begin
      if (mask_found)
        fail_check(kind, $sformatf("crossing %0d differs from line %s in %0d words", n, expected_label[chosen],
                                   mismatches));
      else
        fail_check(kind, $sformatf("crossing %0d has valid mask %08b, which none of its %0d expected lines has",
                                   n, valid, alternative_count[n]));
      if (failures_by_kind[kind] <= DETAIL_LIMIT)
        for (int j = 0; j < WORDS; j++)
          if (frame_words[j] != expected_words[chosen * WORDS + j])
            $display("  word %2d received %016h expected %016h", j, frame_words[j],
                     expected_words[chosen * WORDS + j]);
    end

    // After a BAB window the module stays valid, unless its line says it goes invalid again
    foreach (uncertain_module[w])
      if (n >= uncertain_from[w] && (n <= uncertain_to[w] || (uncertain_order[w] == ORDER_BAB
                                     && expected_words[chosen * WORDS][33 + uncertain_module[w]])))
        follow_window(w, n, valid[uncertain_module[w]]);
  endtask

  function automatic bit window_level(input int w, input int state);
    case (uncertain_order[w])
      ORDER_AB: return state != 0;
      ORDER_BA: return state == 0;
      default:  return state != 1;
    endcase
  endfunction

  // A window's module steps through the levels of its order once, and a BAB
  // window's invalid run must start by its invalid_by crossing and end inside it.
  task automatic follow_window(input int w, input int n, input bit module_valid);
    int last_state;
    int module_number;
    last_state = (uncertain_order[w] == ORDER_BAB) ? 2 : 1;
    module_number = uncertain_module[w];
    if (window_broken[w])
      return;

    if (n > uncertain_to[w]) begin
      if (!module_valid) begin
        window_broken[w] = 1'b1;
        fail_check("uncertain window", $sformatf("module %0d still invalid at crossing %0d, after its window to %0d",
                                                 module_number, n, uncertain_to[w]));
      end else if (window_state[w] == 1) begin
        window_state[w] = 2;
        recovery_crossing[w] = n;
      end
      return;
    end

    if (module_valid != window_level(w, window_state[w])) begin
      if (window_state[w] == last_state || module_valid != window_level(w, window_state[w] + 1)) begin
        window_broken[w] = 1'b1;
        fail_check("uncertain window", $sformatf("module %0d valid went back to %0b at crossing %0d",
                                                 module_number, module_valid, n));
        return;
      end
      window_state[w]++;
      if (uncertain_order[w] == ORDER_BAB && window_state[w] == 1) begin
        span_first[w] = n;
        if (n > uncertain_invalid_by[w])
          fail_check("uncertain window", $sformatf("module %0d went invalid at crossing %0d, later than %0d",
                                                   module_number, n, uncertain_invalid_by[w]));
      end
      if (uncertain_order[w] == ORDER_BAB && window_state[w] == 2)
        recovery_crossing[w] = n;
    end
    if (!module_valid)
      span_last[w] = n;
  endtask

  // end of run
  task automatic check_arrivals();
    int first_missing [];
    int last_missing [];
    int range_missing [];

    first_missing = new[missing_from.size()];
    last_missing = new[missing_from.size()];
    range_missing = new[missing_from.size()];
    for (int n = first_checked; n <= check_to; n++) begin
      int range;
      range = -1;
      foreach (missing_from[i])
        if (n >= missing_from[i] && n <= missing_to[i])
          range = i;
      if (received[n])
        pass_check();
      else if (range >= 0) begin
        if (range_missing[range] == 0)
          first_missing[range] = n;
        last_missing[range] = n;
        range_missing[range]++;
        pass_check();
      end else begin
        fail_check("missing", $sformatf("crossing %0d never arrived", n));
      end
    end

    foreach (missing_from[i]) begin
      if (range_missing[i] == 0)
        fail_check("missing range", $sformatf("no frame was lost in crossings %0d to %0d", missing_from[i],
                                              missing_to[i]));
      else if (last_missing[i] - first_missing[i] + 1 != range_missing[i])
        fail_check("missing range", $sformatf("lost frames in crossings %0d to %0d are not one run",
                                              missing_from[i], missing_to[i]));
      else begin
        pass_check();
        $display("tb_top: crossings %0d to %0d lost (allowed %0d to %0d)", first_missing[i], last_missing[i],
                 missing_from[i], missing_to[i]);
        check_first_after(last_missing[i] + 1, "the lost frames");
      end
    end

    foreach (not_delivered_from[i]) begin
      bit one_run;
      one_run = 1'b1;
      for (int n = not_delivered_first[i]; n <= not_delivered_last[i]; n++)
        if (!not_delivered[n] && (received[n] || !in_ranges(n, missing_from, missing_to)))
          one_run = 1'b0;
      if (not_delivered_count[i] == 0)
        fail_check("not-delivered range", $sformatf("no crossing in %0d to %0d was reported as not delivered",
                                                    not_delivered_from[i], not_delivered_to[i]));
      else if (!one_run)
        fail_check("not-delivered range", $sformatf("not-delivered crossings in %0d to %0d are not one run",
                                                    not_delivered_from[i], not_delivered_to[i]));
      else begin
        pass_check();
        $display("tb_top: crossings %0d to %0d not delivered (allowed %0d to %0d)", not_delivered_first[i],
                 not_delivered_last[i], not_delivered_from[i], not_delivered_to[i]);
      end
    end

    foreach (uncertain_module[w]) begin
      if (window_broken[w])
        continue;
      if (uncertain_order[w] != ORDER_BAB)
        pass_check();
      else if (window_state[w] == 0)
        fail_check("uncertain window", $sformatf("module %0d never went invalid in crossings %0d to %0d",
                                                 uncertain_module[w], uncertain_from[w], uncertain_to[w]));
      else if (window_state[w] == 1)
        fail_check("uncertain window", $sformatf("module %0d was still invalid at the end of the run",
                                                 uncertain_module[w]));
      else begin
        pass_check();
        $display("tb_top: module %0d invalid in crossings %0d to %0d (window %0d to %0d)", uncertain_module[w],
                 span_first[w], span_last[w], uncertain_from[w], uncertain_to[w]);
        check_first_after(recovery_crossing[w], $sformatf("module %0d relocked", uncertain_module[w]));
      end
    end

    if (edge_violations == 0)
      pass_check();
    else
      fail_check("tx clock alignment", $sformatf("%0d data edges away from tx_clk_p edges", edge_violations));

    check_host();
  endtask

  // The first frame after a reset or a relock must be complete and on time
  task automatic check_first_after(input int n, input string what);
    if (n >= crossings)
      fail_check("first frame", $sformatf("no crossing was checked after %s", what));
    else if (!received[n])
      fail_check("first frame", $sformatf("crossing %0d, the first after %s, never arrived", n, what));
    else if (!content_matched[n] || output_time[n] != output_time_first)
      fail_check("first frame", $sformatf("crossing %0d, the first after %s, %s", n, what,
                                          content_matched[n] ? "left at another time" : "differs"));
    else begin
      pass_check();
      $display("tb_top: crossing %0d, the first after %s, matched and left at D = %0.3f ns", n, what,
               real'(output_time[n]) / 1000.0);
    end
  endtask

  // output slot writes during a core reset
  // A write in the reset, even at the first edge from a power-up value, stores
  // a tag entry that a later frame can be read from.
  always @(posedge dut.core_clk)
    if (`DOMAIN_RESET_CORE && dut.out_write_enable)
      fail_check("slot write in reset", $sformatf("output slot buffer written at %0t ps, core reset asserted",
                                                  $time));

  task automatic print_summary();
    $display("tb_top: case %s, %0d crossings, checked from %0d (lock bound %0d), crossing zero at %0d", case_name,
             crossings, first_checked, lock_by, bc0_crossing);
    if (bc0_again >= 0)
      $display("tb_top: crossing zero again at %0d", bc0_again);
    $display("tb_top: %0d frames decoded, %0d before the check window, %0d outside the checked crossings",
             frames_decoded, frames_early, frames_outside);
    $display("tb_top: %0d crossings checked, %0d of them not delivered, %0d deferred, %0d output alignments",
             crossings_checked, frames_not_delivered, frames_deferred, alignments);
    if (check_to < crossings - 1)
      $display("tb_top: output checked up to crossing %0d of %0d", check_to, crossings - 1);
    if (latency_checked > 0)
      $display("tb_top: t_out - t_in from %0.3f to %0.3f ns, %0d crossings required", real'(latency_min) / 1000.0,
               real'(latency_max) / 1000.0, latency_crossings);
    if (output_time_checked > 0)
      $display("tb_top: D from %0.3f to %0.3f ns", real'(output_time_min) / 1000.0,
               real'(output_time_max) / 1000.0);
    foreach (failures_by_kind[kind])
      $display("tb_top: %0d failures of kind '%s'", failures_by_kind[kind], kind);
    $display("%0d passed, %0d failed", passed, failed);
  endtask

`ifdef POWERUP
  // power-up start
  // The power-up build leaves every variable without an initial value to the
  // seed. A start with every sampled word zero means that the seed never
  // reached the model, and such a run would prove nothing, so it stops here.
`ifndef POWER_ON_FLAGS
`define POWER_ON_FLAGS {dut.clocks.power_on_reset, dut.core_power_on, dut.rx[0].power_on, dut.rx[1].power_on}
`endif
  localparam int START_WORDS = 12;

  // Asynchronous resets are made to rise 2 ps after the start, as a power-on
  // cell's output rises with the supply. A reset that is high from time 0
  // gives no edge, and the flops behind it would keep their power-up values
  // until their first clock, which silicon does not do.
  task automatic power_on_edges(input bit level);
    if (level) begin
      force dut.clocks.power_on_reset = 1'b1;
      force dut.clocks.ref_domain.stages = 3'b111;
      force dut.clocks.rx_left_domain.stages = 3'b111;
      force dut.clocks.rx_right_domain.stages = 3'b111;
      force dut.clocks.core_domain.stages = 3'b111;
      force dut.clocks.tx_domain.stages = 3'b111;
      force dut.clocks.host_domain.stages = 3'b111;
    end else begin
      force dut.clocks.power_on_reset = 1'b0;
      force dut.clocks.ref_domain.stages = 3'b000;
      force dut.clocks.rx_left_domain.stages = 3'b000;
      force dut.clocks.rx_right_domain.stages = 3'b000;
      force dut.clocks.core_domain.stages = 3'b000;
      force dut.clocks.tx_domain.stages = 3'b000;
      force dut.clocks.host_domain.stages = 3'b000;
    end
  endtask

  task automatic release_power_on();
    release dut.clocks.power_on_reset;
    release dut.clocks.ref_domain.stages;
    release dut.clocks.rx_left_domain.stages;
    release dut.clocks.rx_right_domain.stages;
    release dut.clocks.core_domain.stages;
    release dut.clocks.tx_domain.stages;
    release dut.clocks.host_domain.stages;
  endtask

  // Flops that the RTL starts from the bitstream but that no power-on source
  // sets. A force and release leaves the value until the flop's next write.
  task automatic scatter_configured_flops();
    logic [4:0] toggles;
    logic [6:0] flags;
    toggles = 5'($urandom);
    flags = 7'($urandom);
    force dut.host_registers.request_toggle = toggles;
    force dut.host_registers.ref_divided = flags[0];
    force dut.ref_registers.target.acknowledge_flag = flags[1];
    force dut.rx[0].registers.target.acknowledge_flag = flags[2];
    force dut.rx[1].registers.target.acknowledge_flag = flags[3];
    force dut.core_registers.target.acknowledge_flag = flags[4];
    force dut.tx_registers.target.acknowledge_flag = flags[5];
    release dut.host_registers.request_toggle;
    release dut.host_registers.ref_divided;
    release dut.ref_registers.target.acknowledge_flag;
    release dut.rx[0].registers.target.acknowledge_flag;
    release dut.rx[1].registers.target.acknowledge_flag;
    release dut.core_registers.target.acknowledge_flag;
    release dut.tx_registers.target.acknowledge_flag;
    $display("tb_top: configured flops started as request toggles %b, reference divider %b, acknowledges %b",
             toggles, flags[0], flags[5:1]);
  endtask

  // The RTL's own initial values are set by processes of time 0 too, so
  // everything here waits 1 ps for them.
  initial begin
    logic [63:0] words [START_WORDS];
    string       text;
    int          nonzero;

    #1;
    words[0] = 64'(dut.rx[0].receivers.links.counters.counts[0]);
    words[1] = 64'(dut.rx[1].receivers.links.counters.copy[13]);
    words[2] = 64'(dut.input_slots[0].slots.memory[0]);
    words[3] = 64'(dut.input_slots[6].slots.memory[300]);
    words[4] = dut.output_slots.memory[7][63:0];
    words[5] = 64'(dut.spy.spy_input.banks[0].memory[0]);
    words[6] = dut.spy.spy_output.memory[3][63:0];
    words[7] = 64'(dut.core.lanes[4].decode.table_low[0]);
    words[8] = 64'(dut.core.lanes[2].stitch.geometry[5]);
    words[9] = 64'(dut.rx[0].receivers.links.search.memory[2]);
    words[10] = 64'(dut.core.histogram.bank[3].bank.fill_memory[9]);
    words[11] = {52'd0, dut.core.tables.copy_pending, dut.core.tables.target_mirror, dut.core.tables.target_version,
                 dut.core.tables.target_module, dut.core.tables.target_cell};
    text = "";
    nonzero = 0;
    foreach (words[i]) begin
      text = {text, $sformatf(" %0h", words[i])};
      nonzero += words[i] != 0;
    end
    $display("tb_top: power-up words%s", text);
    if (nonzero == 0)
      $fatal(1, "tb_top: every sampled word is zero at power-up, so the start is not random");

    $display("tb_top: power-on flags %b, power-on count %0d", `POWER_ON_FLAGS, dut.clocks.power_on_count);
    if (&`POWER_ON_FLAGS && dut.clocks.power_on_count == 0)
      pass_check();
    else
      fail_check("power-on", "a power-on flag starts released, as the configuration never leaves it");

    scatter_configured_flops();
    power_on_edges(1'b0);
    #1;
    power_on_edges(1'b1);
    #1;
    release_power_on();
  end
`endif

  // main
  initial begin
    string path;

    if (!$value$plusargs("config=%s", path))
      $fatal(1, "tb_top: +config=FILE is required");
    load_configuration(path);
    if (!$value$plusargs("stream=%s", path))
      $fatal(1, "tb_top: +stream=FILE is required");
    load_stream(path);
    if (!$value$plusargs("expected=%s", path))
      $fatal(1, "tb_top: +expected=FILE is required");
    load_expected(path);
    // board timing overrides, and faults forced on the bridge pins, to see the bridge checks fail
    void'($value$plusargs("insertion_delay=%d", insertion_delay));
    void'($value$plusargs("output_delay=%d", output_delay));
    void'($value$plusargs("tx_edge_offset=%d", tx_edge_offset));
    if (!$value$plusargs("bridge_fault=%s", bridge_fault))
      bridge_fault = "";
    if ($value$plusargs("lock_by=%d", lock_by) && (lock_by < check_from || lock_by >= crossings))
      $fatal(1, "tb_top: +lock_by=%0d lies outside crossings %0d to %0d", lock_by, check_from, crossings - 1);
    if ($test$plusargs("corrupt"))
      corrupt_expected();
    if ($value$plusargs("host=%s", path))
      load_host(path);
    if ($value$plusargs("answers=%s", path)) begin
      host_fd = $fopen(path, "w");
      if (host_fd == 0)
        $fatal(1, "tb_top: cannot write %s", path);
    end
    if ($value$plusargs("frames=%s", path)) begin
      frames_fd = $fopen(path, "w");
      if (frames_fd == 0)
        $fatal(1, "tb_top: cannot write %s", path);
    end

    received = new[crossings];
    not_delivered = new[crossings];
    not_delivered_count = new[not_delivered_from.size()];
    not_delivered_first = new[not_delivered_from.size()];
    not_delivered_last = new[not_delivered_from.size()];
    content_matched = new[crossings];
    output_time = new[crossings];
    window_state = new[uncertain_module.size()];
    window_broken = new[uncertain_module.size()];
    span_first = new[uncertain_module.size()];
    span_last = new[uncertain_module.size()];
    recovery_crossing = new[uncertain_module.size()];
    stop_time = FIRST_CROSSING + (longint'(crossings) + longint'(latency_crossings) + 2) * CROSSING_PERIOD;

`ifdef TRACE
    if ($value$plusargs("trace=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, tb_top);
    end
`endif

    case_ready = 1'b1;
    wait_until(stop_time);

    check_arrivals();
    print_summary();
    if (host_fd != 0)
      $fclose(host_fd);
    if (frames_fd != 0)
      $fclose(frames_fd);
    if (failed != 0 || passed == 0)
      $fatal(1, "tb_top: case %s failed", case_name);
    $finish;
  end

endmodule
