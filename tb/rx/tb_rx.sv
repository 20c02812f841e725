// Receivers of one side against serial streams built with tpgmodel
`timescale 1ps/1ps

module tb_rx;
  import tpg_pkg::*;

  localparam int SIDE_MODULES  = 4;
  localparam int PAIRS         = 3 * SIDE_MODULES;
  localparam int MAX_CROSSINGS = 4096;
  localparam int REF_PS        = 25_000;
  localparam int CROSSING_PS   = 250_000;
  localparam int LINE_DELAY_PS = 3_000;
  localparam int RELOCK_LIMIT  = 1_000;
  localparam int TAP_PS        = 25;

  // Case files
  string       case_dir;
  int          crossings;
  logic [119:0] field [MAX_CROSSINGS][PAIRS];
  logic [9:0]  command_word [MAX_CROSSINGS];
  logic [15:0] expected_bx [MAX_CROSSINGS];
  bit          good [MAX_CROSSINGS][SIDE_MODULES];
  int          phase_ps [SIDE_MODULES];
  int          skew_bits [PAIRS];
  int          jitter_ps;
  bit          corrupt;

  typedef struct {
    int    crossing;
    int    module_index;
    string kind;
    int    length;
  } event_t;

  event_t events [$];
  int     link_reset_crossing;
  logic [SIDE_MODULES-1:0] module_enable = '1;
  int     rx_reset_crossing = -1;
  int     rx_reset_clocks;

  // Directed retrain faults and phase drift
  string  link_reset_meets = "";
  bit     link_reset_placed = 1'b0;
  bit     link_reset_awaited = 1'b0;
  bit     expect_unlocked [SIDE_MODULES];
  string  check_fault [SIDE_MODULES];
  string  request_kind [SIDE_MODULES];
  int     drift_ramp = 0;
  int     drift_hold = 0;
  int     drift_ps;
  bit     case_loaded = 1'b0;

  initial begin
    int    file;
    int    crossing;
    logic [9:0] word;
    string key;
    int    a, b, c, d;
    logic [119:0] value;
    int    flags [4];
    string kind;

    if (!$value$plusargs("case=%s", case_dir))
      $fatal(1, "no +case=<folder>");
    if (!$value$plusargs("jitter=%d", jitter_ps))
      jitter_ps = 400;
    if (!$value$plusargs("drift_ps=%d", drift_ps))
      drift_ps = 500;
    corrupt = $test$plusargs("corrupt");
    link_reset_crossing = -1;

    file = $fopen({case_dir, "/case.txt"}, "r");
    if (file == 0)
      $fatal(1, "cannot open %s/case.txt", case_dir);
    while ($fscanf(file, "%s", key) == 1) begin
      if (key == "crossings")
        void'($fscanf(file, "%d", crossings));
      else if (key == "module") begin
        void'($fscanf(file, "%d %d %d %d %d", a, b, c, d, flags[0]));
        phase_ps[a] = b;
        skew_bits[3 * a]     = c;
        skew_bits[3 * a + 1] = d;
        skew_bits[3 * a + 2] = flags[0];
      end else if (key == "event") begin
        void'($fscanf(file, "%d %d %s %d", a, b, kind, c));
        events.push_back('{a, b, kind, c});
      end else if (key == "command") begin
        void'($fscanf(file, "%d %s", a, kind));
        if (kind == "link_reset")
          link_reset_crossing = a;
      end else if (key == "enable") begin
        void'($fscanf(file, "%d", a));
        module_enable = SIDE_MODULES'(a);
      end else if (key == "rx_reset")
        void'($fscanf(file, "%d %d", rx_reset_crossing, rx_reset_clocks));
      else if (key == "link_reset_meets")
        void'($fscanf(file, "%s", link_reset_meets));
      else if (key == "link_reset_placed")
        link_reset_placed = 1'b1;
      else if (key == "unlocked") begin
        void'($fscanf(file, "%d", a));
        expect_unlocked[a] = 1'b1;
      end else if (key == "check_fault") begin
        void'($fscanf(file, "%d %s", a, kind));
        check_fault[a] = kind;
      end else if (key == "retrain_request") begin
        void'($fscanf(file, "%d %s", a, kind));
        request_kind[a] = kind;
      end else if (key == "drift")
        void'($fscanf(file, "%d %d", drift_ramp, drift_hold));
      else
        $fatal(1, "case.txt: unknown key %s", key);
    end
    $fclose(file);
    if (crossings > MAX_CROSSINGS)
      $fatal(1, "case has %0d crossings, the testbench holds %0d", crossings, MAX_CROSSINGS);

    file = $fopen({case_dir, "/stream.txt"}, "r");
    if (file == 0)
      $fatal(1, "cannot open %s/stream.txt", case_dir);
    for (int n = 0; n < crossings; n++) begin
      if ($fscanf(file, "%d %h", crossing, word) != 2 || crossing != n)
        $fatal(1, "stream.txt: bad line for crossing %0d", n);
      command_word[n] = word;
      for (int f = 0; f < 24; f++) begin
        if ($fscanf(file, "%h", value) != 1)
          $fatal(1, "stream.txt: short line for crossing %0d", n);
        if (f < PAIRS)
          field[n][f] = value;
      end
    end
    $fclose(file);

    file = $fopen({case_dir, "/expect.txt"}, "r");
    if (file == 0)
      $fatal(1, "cannot open %s/expect.txt", case_dir);
    for (int n = 0; n < crossings; n++) begin
      if ($fscanf(file, "%d %d %d %d %d %d", crossing, a, flags[0], flags[1], flags[2], flags[3]) != 6
          || crossing != n)
        $fatal(1, "expect.txt: bad line for crossing %0d", n);
      expected_bx[n] = 16'(a);
      for (int m = 0; m < SIDE_MODULES; m++)
        good[n][m] = flags[m] != 0;
    end
    $fclose(file);
    link_reset_awaited = link_reset_meets == "training";
    case_loaded = 1'b1;
  end

  // Clocks locked to the reference: eclk rises with every reference edge
  logic ref_clk = 1'b0;
  logic eclk    = 1'b0;
  logic sclk    = 1'b0;

  initial forever #(REF_PS / 2) ref_clk = ~ref_clk;

  initial begin
    longint edge_index = 0;
    longint at;
    forever begin
      at = (edge_index * REF_PS + 6) / 12;
      if (at > $time)
        #(at - $time);
      eclk = ~eclk;
      if (edge_index % 4 == 0)
        sclk = 1'b1;
      else if (edge_index % 4 == 2)
        sclk = 1'b0;
      edge_index++;
    end
  end

  // Resets
  logic power_on_reset = 1'b1;
  logic ref_reset      = 1'b1;
  logic gearing_reset  = 1'b1;
  logic rx_reset       = 1'b1;
  logic counter_clear  = 1'b1;

  initial begin
    // Inputs change a little after the clock edge, as from a flip-flop
    repeat (20) @(posedge ref_clk);
    #100 power_on_reset = 1'b0;
    ref_reset = 1'b0;
    repeat (40) @(posedge sclk);
    #100 gearing_reset = 1'b0;
    repeat (40) @(posedge sclk);
    #100 rx_reset = 1'b0;
    counter_clear = 1'b0;
  end

  // A reset of the rx domain alone, in mid-traffic
  initial begin
    wait (first_start_ps >= 0 && stream_start > 0);
    if (rx_reset_crossing >= 0) begin
      #(crossing_time(rx_reset_crossing) + 100_000 - $time);
      @(posedge sclk);
      #100 rx_reset = 1'b1;
      repeat (rx_reset_clocks) @(posedge sclk);
      #100 rx_reset = 1'b0;
    end
  end

  // Devices under test
  logic             command_line = 1'b0;
  logic [3:0]       ref_phase;
  logic             ref_strobe;
  logic [TAG_W-1:0] ref_tag;
  logic [BX_W-1:0]  ref_bx;
  logic             ref_zero;
  logic             ref_resync;
  logic             ref_link_reset;
  logic             ref_spy_freeze;
  logic             ref_spy_playback;
  logic             command_aligned;
  logic [15:0]      unknown_count;
  logic [15:0]      alignment_loss_count;

  tpg_timing timing (
    .clk                  (ref_clk),
    .power_on_reset       (power_on_reset),
    .reset                (ref_reset),
    .command_line         (command_line),
    .sample_rising        (1'b0),
    .phase                (ref_phase),
    .strobe               (ref_strobe),
    .tag                  (ref_tag),
    .bx                   (ref_bx),
    .zero                 (ref_zero),
    .resync               (ref_resync),
    .link_reset           (ref_link_reset),
    .spy_freeze           (ref_spy_freeze),
    .spy_playback         (ref_spy_playback),
    .aligned              (command_aligned),
    .unknown_count        (unknown_count),
    .alignment_loss_count (alignment_loss_count)
  );

  logic [PAIRS-1:0]                    pad = '0;
  logic [SIDE_MODULES-1:0]             retrain_request = '0;
  logic [SIDE_MODULES-1:0]             slot_write_enable;
  logic [SIDE_MODULES-1:0][8:0]        slot_write_address;
  logic [SIDE_MODULES-1:0][35:0]       slot_write_data;
  logic                                synced;
  logic [SIDE_MODULES-1:0]             module_locked;
  logic [PAIRS-1:0]                    pair_locked;
  logic [3:0]                          tap_address = '0;
  logic [6:0]                          tap;
  logic [3:0]                          counter_address = '0;
  logic [15:0]                         counter_data;

  tpg_rx_side side (
    .eclk               (eclk),
    .clk                (sclk),
    .gearing_reset      (gearing_reset),
    .reset              (rx_reset),
    .pad                (pad),
    .ref_strobe         (ref_strobe),
    .ref_tag            (ref_tag),
    .ref_bx             (ref_bx),
    .ref_zero           (ref_zero),
    .ref_resync         (ref_resync),
    .ref_link_reset     (ref_link_reset),
    .ref_spy_freeze     (ref_spy_freeze),
    .ref_spy_playback   (ref_spy_playback),
    .module_enable      (module_enable),
    .retrain_request    (retrain_request),
    .counter_clear      (counter_clear),
    .slot_write_enable  (slot_write_enable),
    .slot_write_address (slot_write_address),
    .slot_write_data    (slot_write_data),
    .synced             (synced),
    .module_locked      (module_locked),
    .pair_locked        (pair_locked),
    .tap_address        (tap_address),
    .tap                (tap),
    .counter_address    (counter_address),
    .counter_data       (counter_data)
  );

  task automatic read_counter(int module_index, int kind, output int value);
    @(posedge sclk);
    #100 counter_address = 4'(4 * module_index + kind);
    @(posedge sclk);
    @(posedge sclk);
    #100 value = int'(counter_data);
  endtask

  // Reference crossing times, crossing n of the case is the one with tag n
  longint first_start_ps = -1;
  longint first_start_tag;
  int     stream_start;

  always @(posedge ref_clk)
    if (!power_on_reset && ref_phase == 4'd9 && first_start_ps < 0) begin
      first_start_ps  = $time;
      first_start_tag = longint'(ref_tag) + 1;
    end

  function automatic longint crossing_time(int crossing);
    return first_start_ps + (longint'(crossing) - first_start_tag) * CROSSING_PS;
  endfunction

  initial begin
    wait (first_start_ps >= 0);
    stream_start = int'(first_start_tag) + 2;
  end

  // Phase drift after lock
  // Once every enabled module is in lock, every pair moves by the allowance
  // one way, holds, moves through zero to the allowance the other way, holds
  // and comes back, each ramp over drift_ramp crossings.
  int drift_start = -1;
  int drift_end   = -1;

  function automatic longint drift_offset(int crossing, int k);
    real position;
    real ramp;
    real hold;
    real shape;
    if (drift_start < 0 || crossing < drift_start)
      return 0;
    position = real'(crossing - drift_start) + real'(k) / 120.0;
    ramp     = real'(drift_ramp);
    hold     = real'(drift_hold);
    if (position < ramp)
      shape = position / ramp;
    else if (position < ramp + hold)
      shape = 1.0;
    else if (position < 3.0 * ramp + hold)
      shape = 1.0 - (position - ramp - hold) / ramp;
    else if (position < 3.0 * ramp + 2.0 * hold)
      shape = -1.0;
    else if (position < 4.0 * ramp + 2.0 * hold)
      shape = (position - 3.0 * ramp - 2.0 * hold) / ramp - 1.0;
    else
      shape = 0.0;
    return longint'(shape * real'(drift_ps));
  endfunction

  // Serial pairs, each bit edge moved by up to the jitter either way
  for (genvar n = 0; n < PAIRS; n++) begin : gen_driver
    initial begin
      int unsigned seed;
      longint      start;
      longint      at;
      seed = 32'(n) * 7919 + 17;
      wait (first_start_ps >= 0 && stream_start > 0);
      for (int c = stream_start; c < crossings; c++) begin
        start = crossing_time(c) + phase_ps[n / 3];
        for (int k = 0; k < 120; k++) begin
          at = start + ((longint'(skew_bits[n] + k)) * CROSSING_PS + 60) / 120 + drift_offset(c, k);
          at += longint'($urandom(seed) % (2 * jitter_ps + 1)) - jitter_ps;
          seed = seed * 1103515245 + 12345;
          if (at > $time)
            #(at - $time);
          pad[n] = field[c][n][119 - k];
        end
      end
    end
  end

  // Fast-command line, bit 9 launched at phase 0 of its crossing
  initial begin
    longint at;
    wait (first_start_ps >= 0 && stream_start > 0);
    for (int c = stream_start; c < crossings; c++)
      for (int b = 9; b >= 0; b--) begin
        at = crossing_time(c) + longint'(9 - b) * REF_PS + LINE_DELAY_PS;
        if (at > $time)
          #(at - $time);
        command_line = command_word[c][b];
      end
  end

  // Checks
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string message);
    if (condition)
      passed++;
    else begin
      failed++;
      if (failed <= 20)
        $display("FAIL at %0t: %s", $time, message);
    end
  endfunction

  function automatic logic [35:0] frame_word(int crossing, int module_index, int index);
    logic [35:0] value;
    for (int i = 0; i < 36; i++) begin
      int bit_index = 36 * index + i;
      value[i] = field[crossing][3 * module_index + bit_index % 3][119 - bit_index / 3];
    end
    return value;
  endfunction

  // Slot buffer images and commit checks
  logic [35:0] slot_image [SIDE_MODULES][512];
  bit          committed [MAX_CROSSINGS][SIDE_MODULES];
  int          commits [SIDE_MODULES];
  int          first_commit [SIDE_MODULES];
  int          lock_crossing [SIDE_MODULES];
  bit          corrupted = 1'b0;

  initial
    for (int m = 0; m < SIDE_MODULES; m++) begin
      first_commit[m]  = -1;
      lock_crossing[m] = -1;
      commits[m]       = 0;
    end

  task automatic commit(int module_index, logic [4:0] slot);
    logic [TAG_W-1:0] tag;
    int               crossing;
    bit               words_match = 1'b1;
    tag      = {slot_image[module_index][{slot, 4'd11}][10:0], slot_image[module_index][{slot, 4'd10}]};
    crossing = int'(tag);
    if (corrupt && !corrupted) begin
      crossing++;
      corrupted = 1'b1;
    end
    check(slot_image[module_index][{slot, 4'd11}][35:11] == 25'd1,
          $sformatf("module %0d slot %0d: written flag word is %h", module_index, slot,
                    slot_image[module_index][{slot, 4'd11}]));
    check(tag[4:0] == slot, $sformatf("module %0d: tag %0d in slot %0d", module_index, tag, slot));
    if (crossing < 0 || crossing >= crossings) begin
      check(1'b0, $sformatf("module %0d: tag %0d outside the case", module_index, tag));
      return;
    end
    check(longint'(tag) + 2 >= longint'(ref_tag),
          $sformatf("module %0d: tag %0d written during reference crossing %0d", module_index, tag, ref_tag));
    check(good[crossing][module_index],
          $sformatf("module %0d: crossing %0d was written but its frame is bad", module_index, crossing));
    check(!committed[crossing][module_index],
          $sformatf("module %0d: crossing %0d written twice", module_index, crossing));
    for (int j = 0; j < 10; j++)
      if (slot_image[module_index][{slot, 4'(j)}] != frame_word(crossing, module_index, j))
        words_match = 1'b0;
    check(words_match, $sformatf("module %0d: slot words of crossing %0d differ from the frame",
                                 module_index, crossing));
    committed[crossing][module_index] = 1'b1;
    commits[module_index]++;
    if (first_commit[module_index] < 0)
      first_commit[module_index] = crossing;
  endtask

  logic rx_reset_before = 1'b1;

  always @(posedge sclk) begin
    if (rx_reset_crossing >= 0 && int'(ref_tag) > rx_reset_crossing - 2 && int'(ref_tag) < rx_reset_crossing + 3)
      check((!rx_reset && !rx_reset_before) || slot_write_enable == '0,
            "slot write during an rx reset or in the clock after it");
    rx_reset_before <= rx_reset;
  end

  always @(posedge sclk)
    for (int m = 0; m < SIDE_MODULES; m++)
      if (slot_write_enable[m]) begin
        slot_image[m][slot_write_address[m]] = slot_write_data[m];
        if (slot_write_address[m][3:0] == 4'd11)
          commit(m, slot_write_address[m][8:4]);
      end

  // Sampling margin at lock
  // Every edge of a module's streams lies at its arrival phase plus the delay,
  // modulo a bit, after a sampling edge of eclk, and the jitter moves it either
  // way. The margin is the distance from the sampling point to the nearest
  // place that an edge can reach. We work in units of 1/120 ps, in which a bit
  // is exactly CROSSING_PS long.
  function automatic int sampling_margin(int module_index, int tap, longint drift = 0);
    longint edge_offset;
    longint reach;
    longint margin_next;
    longint margin_last;
    edge_offset = ((longint'(phase_ps[module_index]) + drift + longint'(TAP_PS) * tap) * 120) % CROSSING_PS;
    if (edge_offset < 0)
      edge_offset += CROSSING_PS;
    reach       = longint'(jitter_ps) * 120;
    margin_next = edge_offset - reach;
    margin_last = CROSSING_PS - edge_offset - reach;
    return int'((margin_next < margin_last ? margin_next : margin_last) / 120);
  endfunction

  // A pair must never lock where a jittered edge can reach its sampling point
  function automatic string lock_margins(int module_index);
    string text = "margins";
    int    tap;
    int    margin;
    for (int i = 0; i < 3; i++) begin
      tap    = int'(side.links.search.taps[3 * module_index + i]);
      margin = sampling_margin(module_index, tap, drift_offset(int'(ref_tag), 0));
      text   = {text, $sformatf(" %0d", margin)};
      check(margin > 0, $sformatf("module %0d: pair %0d locked at tap %0d, %0d ps from the reach of the jitter",
                                  module_index, i, tap, margin));
    end
    return {text, " ps"};
  endfunction

  // Centring points, printed with +scan_trace for tb/rx/scan_points.py
  // The delay of each DELAYF is read from the model itself, so a tap that
  // differs from the search engine's target shows up in the trace.
  bit scan_trace;
  int delay_taps [PAIRS];

  initial scan_trace = $test$plusargs("scan_trace");

  for (genvar n = 0; n < PAIRS; n++) begin : gen_delay_tap
    always @(posedge sclk)
      delay_taps[n] = side.pins.gen_pair[n].delay.taps;
  end

  always @(posedge sclk)
    if (scan_trace && side.links.search.check_active && side.links.search.check_state.mode == 2'd1
        && side.links.search.check_point_done) begin
      int pair;
      int target;
      pair   = int'(side.links.search.check_pair);
      target = int'(side.links.search.check_state.target);
      $display("scan %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", int'(ref_tag), pair / 3, pair % 3, target,
               delay_taps[pair], side.links.search.check_centre.run_length != 5'd0,
               sampling_margin(pair / 3, delay_taps[pair]),
               int'(((longint'(phase_ps[pair / 3]) + longint'(TAP_PS) * delay_taps[pair]) * 120) / CROSSING_PS),
               int'(side.links.search.check_state.boundary), int'(side.links.search.check_state.slip));
    end

  function automatic string lock_taps(int module_index);
    return $sformatf("taps %0d %0d %0d, %s", side.links.search.taps[3 * module_index],
                     side.links.search.taps[3 * module_index + 1], side.links.search.taps[3 * module_index + 2],
                     lock_margins(module_index));
  endfunction

  // Lock times in crossings from the first bit sent
  int relock_from [SIDE_MODULES];

  initial
    for (int m = 0; m < SIDE_MODULES; m++)
      relock_from[m] = -1;

  always @(posedge sclk)
    for (int m = 0; m < SIDE_MODULES; m++)
      if (module_locked[m] && lock_crossing[m] < 0) begin
        lock_crossing[m] = int'(ref_tag);
        $display("module %0d locked after %0d crossings (%s)", m, int'(ref_tag) - stream_start, lock_taps(m));
      end

  logic [SIDE_MODULES-1:0] locked_before = '0;
  int                      lost_at [SIDE_MODULES];
  bit                      ever_locked [SIDE_MODULES];

  always @(posedge sclk) begin
    for (int m = 0; m < SIDE_MODULES; m++) begin
      if (!module_locked[m] && locked_before[m])
        lost_at[m] = int'(ref_tag);
      if (module_locked[m] && !locked_before[m] && !ever_locked[m])
        ever_locked[m] = 1'b1;
      else if (module_locked[m] && !locked_before[m]) begin
        if (relock_from[m] >= 0)
          $display("module %0d relocked %0d crossings after its link came back in crossing %0d (%s)", m,
                   int'(ref_tag) - relock_from[m], relock_from[m], lock_taps(m));
        else
          $display("module %0d relocked %0d crossings after losing lock in crossing %0d (%s)", m,
                   int'(ref_tag) - lost_at[m], lost_at[m], lock_taps(m));
        relock_from[m] = -1;
      end
    end
    locked_before <= module_locked;
  end

  bit armed [int];

  always @(posedge sclk)
    foreach (events[e])
      if (events[e].kind == "dead" && !armed.exists(e)
          && int'(ref_tag) >= events[e].crossing + events[e].length) begin
        armed[e] = 1'b1;
        relock_from[events[e].module_index] = events[e].crossing + events[e].length;
      end

  // Drift start, once every enabled module is in lock
  always @(posedge sclk)
    if (drift_ramp > 0 && drift_start < 0 && (module_locked & module_enable) == module_enable) begin
      drift_start = int'(ref_tag) + 2;
      drift_end   = drift_start + 4 * drift_ramp + 2 * drift_hold;
      $display("drift of %0d ps either way from crossing %0d to %0d", drift_ps, drift_start, drift_end);
      for (int m = 0; m < SIDE_MODULES; m++)
        $display("module %0d: margins at +%0d ps %0d %0d %0d, at -%0d ps %0d %0d %0d", m, drift_ps,
                 sampling_margin(m, int'(side.links.search.taps[3 * m]), drift_ps),
                 sampling_margin(m, int'(side.links.search.taps[3 * m + 1]), drift_ps),
                 sampling_margin(m, int'(side.links.search.taps[3 * m + 2]), drift_ps), drift_ps,
                 sampling_margin(m, int'(side.links.search.taps[3 * m]), -drift_ps),
                 sampling_margin(m, int'(side.links.search.taps[3 * m + 1]), -drift_ps),
                 sampling_margin(m, int'(side.links.search.taps[3 * m + 2]), -drift_ps));
    end

  // Aligner state and pair retrain of each module
  localparam logic [2:0] TRAIN = 3'd0;
  localparam logic [2:0] DESKEW = 3'd2;
  localparam logic [2:0] CHECK = 3'd3;
  localparam logic [2:0] LOCK = 3'd4;
  localparam logic [1:0] SEARCH = 2'd0;

  logic [2:0] aligner_state [SIDE_MODULES];
  logic       aligner_retrain [SIDE_MODULES];
  logic [1:0] pair_mode [PAIRS];

  for (genvar m = 0; m < SIDE_MODULES; m++) begin : gen_aligner_probe
    assign aligner_state[m]   = side.links.gen_module[m].aligner.state;
    assign aligner_retrain[m] = side.links.gen_module[m].retrain;
  end

  for (genvar n = 0; n < PAIRS; n++) begin : gen_mode_probe
    assign pair_mode[n] = side.links.search.memory[n].mode;
  end

  // A retrain puts all three pairs of the module back into the pair search
  // (specification, Receivers). The engine serves each pair once per
  // crossing, so two crossings later every pair must be searching, unlocked.
  int    restart_due [SIDE_MODULES];
  string restart_cause [SIDE_MODULES];
  bit    retrain_pulsed [SIDE_MODULES];

  function automatic void expect_restart(int module_index, string cause);
    restart_due[module_index]    = 2 * RX_CLOCKS;
    restart_cause[module_index]  = cause;
    retrain_pulsed[module_index] = 1'b0;
  endfunction

  always @(posedge sclk)
    for (int m = 0; m < SIDE_MODULES; m++) begin
      if (aligner_retrain[m])
        retrain_pulsed[m] = 1'b1;
      if (restart_due[m] > 0) begin
        restart_due[m]--;
        if (restart_due[m] == 0) begin
          check(retrain_pulsed[m], $sformatf("module %0d: no pair retrain after the %s", m, restart_cause[m]));
          for (int p = 0; p < 3; p++)
            check(pair_mode[3 * m + p] == SEARCH && !pair_locked[3 * m + p],
                  $sformatf("module %0d: pair %0d is not back in the search two crossings after the %s", m, p,
                            restart_cause[m]));
          check(!module_locked[m], $sformatf("module %0d is in lock two crossings after the %s", m,
                                             restart_cause[m]));
        end
      end
    end

  // Link reset: every enabled module loses lock and retrains (specification,
  // Fast commands). Only a module in lock has a lock to lose and counts a
  // retrain. In the retrain case the command must meet modules that train, at
  // least one of those that can lock with a pair past its search, or it tests
  // nothing.
  bit locked_at_link_reset [SIDE_MODULES];
  bit link_reset_seen = 1'b0;

  // The retrain case's link reset is sent two crossings after the first one
  // in which no module checks frames yet and a module that can lock trains
  // with a pair past its search, because when that happens depends on the
  // seed.
  always @(posedge sclk)
    if (link_reset_placed && link_reset_crossing < 0 && int'(ref_tag) + 8 < crossings) begin
      bit unchecked;
      bit pair_ahead;
      unchecked  = 1'b1;
      pair_ahead = 1'b0;
      for (int m = 0; m < SIDE_MODULES; m++) begin
        if (module_enable[m] && aligner_state[m] inside {CHECK, LOCK})
          unchecked = 1'b0;
        if (module_enable[m] && !expect_unlocked[m] && aligner_state[m] == TRAIN)
          for (int p = 0; p < 3; p++)
            if (pair_mode[3 * m + p] != SEARCH)
              pair_ahead = 1'b1;
      end
      if (unchecked && pair_ahead) begin
        link_reset_crossing = int'(ref_tag) + 2;
        command_word[link_reset_crossing] = 10'h283;
      end
    end

  always @(posedge sclk)
    if (side.links.link_reset && !link_reset_seen) begin
      int training;
      int advanced;
      training        = 0;
      advanced        = 0;
      link_reset_seen = 1'b1;
      for (int m = 0; m < SIDE_MODULES; m++) begin
        locked_at_link_reset[m] = module_locked[m];
        if (!module_enable[m])
          continue;
        expect_restart(m, "link reset");
        if (!module_locked[m] && aligner_state[m] == TRAIN && !expect_unlocked[m]) begin
          training++;
          for (int p = 0; p < 3; p++)
            if (pair_mode[3 * m + p] != SEARCH)
              advanced++;
        end
        if (link_reset_meets == "lock")
          check(module_locked[m], $sformatf("module %0d is not in lock at the link reset", m));
        if (link_reset_meets == "training")
          check(!module_locked[m], $sformatf("module %0d is already in lock at the link reset", m));
      end
      $display("link reset in crossing %0d: %0d modules that can lock training, %0d of their pairs past the search",
               int'(ref_tag), training, advanced);
      if (link_reset_meets == "training")
        check(training > 0 && advanced > 0, "the link reset met no training module with a pair past its search");
    end

  // Retrain request: one clock of retrain_request, while the module trains
  // with at least one pair locked, or once every module that can lock is in
  // lock. In lock it loses the lock and counts a retrain, and the other
  // modules keep theirs (specification, Loss of lock and retrain).
  int request_crossing [SIDE_MODULES];
  bit request_in_lock [SIDE_MODULES];

  function automatic bit all_in_lock();
    for (int m = 0; m < SIDE_MODULES; m++)
      if (module_enable[m] && !expect_unlocked[m] && !module_locked[m])
        return 1'b0;
    return 1'b1;
  endfunction

  for (genvar m = 0; m < SIDE_MODULES; m++) begin : gen_request
    initial begin
      request_crossing[m] = -1;
      wait (case_loaded);
      if (request_kind[m] == "training") begin
        wait (!link_reset_awaited || link_reset_seen);
        repeat (4 * RX_CLOCKS) @(posedge sclk);
        do
          @(posedge sclk);
        while (module_locked[m] || aligner_state[m] != TRAIN || pair_locked[3 * m +: 3] == 3'b000);
      end else if (request_kind[m] == "locked") begin
        do
          @(posedge sclk);
        while (!all_in_lock() || check_faults_pending());
        repeat (40 * RX_CLOCKS) @(posedge sclk);
      end
      if (request_kind[m] != "") begin
        #100 retrain_request[m] = 1'b1;
        request_crossing[m] = int'(ref_tag);
        request_in_lock[m]  = module_locked[m];
        $display("retrain request to module %0d in crossing %0d, lock %b, pairs locked %b", m,
                 request_crossing[m], module_locked[m], pair_locked[3 * m +: 3]);
        expect_restart(m, "retrain request");
        @(posedge sclk);
        #100 retrain_request[m] = 1'b0;
      end
    end
  end

  // Failed check frame: a module that fails the 8-frame check puts its pairs
  // back into the search, and counts nothing because it had no lock. A CRC
  // fault flips frame bit f[100] of the crossing two after the module enters
  // the check, and a header fault sends the frame of five crossings later in
  // its place, with a good CRC. A module that leaves the check on its own
  // before that frame is due gets its fault again at its next check.
  int  check_fault_crossing [SIDE_MODULES];
  int  check_fault_tries [SIDE_MODULES];
  bit  check_fault_done [SIDE_MODULES];
  logic [2:0] state_before [SIDE_MODULES];

  initial
    for (int m = 0; m < SIDE_MODULES; m++)
      check_fault_crossing[m] = -1;

  function automatic bit check_faults_pending();
    for (int m = 0; m < SIDE_MODULES; m++)
      if (check_fault[m] != "" && !check_fault_done[m])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic plant_check_fault(int module_index, int crossing);
    if (check_fault[module_index] == "crc")
      field[crossing][3 * module_index + 100 % 3][119 - 100 / 3] ^= 1'b1;
    else
      for (int p = 0; p < 3; p++)
        field[crossing][3 * module_index + p] = field[crossing + 5][3 * module_index + p];
    good[crossing][module_index] = 1'b0;
  endtask

  always @(posedge sclk) begin
    for (int m = 0; m < SIDE_MODULES; m++) begin
      if (check_fault[m] != "" && !check_fault_done[m] && (!link_reset_awaited || link_reset_seen)) begin
        if (aligner_state[m] == CHECK && state_before[m] != CHECK && check_fault_crossing[m] < 0
            && int'(ref_tag) + 8 < crossings) begin
          check_fault_crossing[m] = int'(ref_tag) + 2;
          check_fault_tries[m]++;
          plant_check_fault(m, check_fault_crossing[m]);
        end else if (aligner_state[m] != CHECK && state_before[m] == CHECK && check_fault_crossing[m] >= 0) begin
          if (aligner_state[m] == LOCK) begin
            check(1'b0, $sformatf("module %0d locked although check frame %0d had a %s fault", m,
                                  check_fault_crossing[m], check_fault[m]));
            check_fault_done[m] = 1'b1;
          end else if (int'(ref_tag) < check_fault_crossing[m])
            check_fault_crossing[m] = -1;
          else begin
            $display("module %0d failed its check in crossing %0d on the %s fault in crossing %0d (try %0d)", m,
                     int'(ref_tag), check_fault[m], check_fault_crossing[m], check_fault_tries[m]);
            expect_restart(m, $sformatf("%s fault in a check frame", check_fault[m]));
            check_fault_done[m] = 1'b1;
          end
        end
      end
      state_before[m] = aligner_state[m];
    end
  end

  // Skew beyond the aligner's reach: the deskew misses a marker and gives
  // the pairs back to the search each time all three lock, and the module
  // never locks (specification, Module lock).
  int  pairs_given_back [SIDE_MODULES];
  int  deskew_failures [SIDE_MODULES];
  bit  all_pairs_locked [SIDE_MODULES];
  logic [2:0] deskew_state_before [SIDE_MODULES];

  always @(posedge sclk)
    for (int m = 0; m < SIDE_MODULES; m++) begin
      if (pair_locked[3 * m +: 3] == 3'b111 && !module_locked[m])
        all_pairs_locked[m] = 1'b1;
      else if (pair_locked[3 * m +: 3] == 3'b000 && all_pairs_locked[m]) begin
        all_pairs_locked[m] = 1'b0;
        pairs_given_back[m]++;
      end
      if (module_locked[m])
        all_pairs_locked[m] = 1'b0;
      if (deskew_state_before[m] == DESKEW && aligner_state[m] == TRAIN)
        deskew_failures[m]++;
      deskew_state_before[m] = aligner_state[m];
    end

  // Where in the local rx crossing each module takes its header decision
  int decision_first [SIDE_MODULES];
  int decision_last [SIDE_MODULES];
  int previous_tags [SIDE_MODULES];

  initial
    for (int m = 0; m < SIDE_MODULES; m++) begin
      decision_first[m] = 99;
      decision_last[m]  = -1;
      previous_tags[m]  = 0;
    end

  for (genvar m = 0; m < SIDE_MODULES; m++) begin : gen_decision
    always @(posedge sclk)
      if (side.links.gen_module[m].aligner.state == 3'd4 && side.links.gen_module[m].aligner.frame_valid
          && side.links.gen_module[m].aligner.frame_clock == 5'd2 && synced) begin
        if (int'(side.links.timer.phase) < decision_first[m])
          decision_first[m] = int'(side.links.timer.phase);
        if (int'(side.links.timer.phase) > decision_last[m])
          decision_last[m] = int'(side.links.timer.phase);
        if (!side.links.gen_module[m].aligner.header_current && side.links.gen_module[m].aligner.header_previous)
          previous_tags[m]++;
      end
  end

  // End of run
  initial begin
    int last;
    int count [SIDE_MODULES][4];
    int snapshot_commits [SIDE_MODULES];
    wait (first_start_ps >= 0);
    // Frames up to crossings - 8 are complete several crossings before the
    // stream ends, which leaves time to read and clear the counters
    #(crossing_time(crossings - 6) - $time);
    last = crossings - 8;
    snapshot_commits = commits;
    for (int m = 0; m < SIDE_MODULES; m++)
      for (int k = 0; k < 4; k++)
        read_counter(m, k, count[m][k]);

    check(command_aligned, "fast-command decoder not aligned");
    check((link_reset_crossing < 0 && link_reset_meets == "") || link_reset_seen,
          "the link reset never reached the receivers");
    if (drift_ramp > 0) begin
      check(drift_start >= 0 && drift_end <= last,
            $sformatf("the drift did not run to its end (crossing %0d) by crossing %0d", drift_end, last));
      $display("drift of %0d ps: CRC errors %0d %0d %0d %0d, retrains %0d %0d %0d %0d", drift_ps, count[0][0],
               count[1][0], count[2][0], count[3][0], count[0][1], count[1][1], count[2][1], count[3][1]);
    end
    check(unknown_count == 16'(count_commands("unknown")),
          $sformatf("unknown command count %0d", unknown_count));

    for (int m = 0; m < SIDE_MODULES; m++) begin
      int expected_crc;
      int expected_retrain;
      int expected_mismatch;
      int missed;
      expected_crc      = 0;
      expected_retrain  = 0;
      expected_mismatch = 0;
      missed            = 0;

      if (expect_unlocked[m]) begin
        check(!ever_locked[m] && first_commit[m] < 0,
              $sformatf("module %0d locked although a pair lies beyond the deskew range", m));
        check(pairs_given_back[m] > 0, $sformatf("module %0d never had its pairs locked and given back", m));
        check(count[m][0] == 0 && count[m][1] == 0 && count[m][2] == 0,
              $sformatf("module %0d without lock counted crc %0d retrain %0d mismatch %0d", m, count[m][0],
                        count[m][1], count[m][2]));
        $display("module %0d: never locked, pairs given back %0d times (%0d deskew failures)", m,
                 pairs_given_back[m], deskew_failures[m]);
        continue;
      end

      check(first_commit[m] >= 0, $sformatf("module %0d never wrote a frame", m));
      if (first_commit[m] < 0)
        continue;
      if (check_fault[m] != "")
        check(check_fault_done[m], $sformatf("module %0d: the %s fault never met a check (%0d tries)", m,
                                             check_fault[m], check_fault_tries[m]));
      if (request_kind[m] != "")
        check(request_crossing[m] >= 0, $sformatf("module %0d never got its retrain request", m));

      foreach (events[e]) begin
        if (events[e].module_index != m)
          continue;
        if (events[e].kind == "crc" || events[e].kind == "dead") begin
          expected_crc++;
          expected_retrain++;
        end
        if (events[e].kind == "header")
          expected_mismatch++;
      end
      if (link_reset_seen && module_enable[m] && locked_at_link_reset[m])
        expected_retrain++;
      if (request_crossing[m] >= 0 && request_in_lock[m])
        expected_retrain++;

      // Every good frame after the first is written, except from a fault
      // until the module writes again
      for (int c = first_commit[m] + 1; c <= last; c++) begin
        bit excused;
        if (!good[c][m] || committed[c][m])
          continue;
        excused = 1'b0;
        foreach (events[e])
          if (events[e].module_index == m && events[e].kind != "header"
              && relocking(m, events[e].crossing, c))
            excused = 1'b1;
        if (link_reset_crossing >= 0 && module_enable[m] && relocking(m, link_reset_crossing, c))
          excused = 1'b1;
        if (rx_reset_crossing >= 0 && relocking(m, rx_reset_crossing - 1, c))
          excused = 1'b1;
        if (request_crossing[m] >= 0 && request_in_lock[m] && relocking(m, request_crossing[m] - 1, c))
          excused = 1'b1;
        if (excused)
          continue;
        missed++;
        if (missed <= 5)
          $display("module %0d: good crossing %0d was not written", m, c);
      end
      check(missed == 0, $sformatf("module %0d missed %0d good frames", m, missed));

      check(count[m][0] == expected_crc,
            $sformatf("module %0d: %0d CRC errors counted, %0d expected", m, count[m][0], expected_crc));
      check(count[m][1] == expected_retrain,
            $sformatf("module %0d: %0d retrains counted, %0d expected", m, count[m][1], expected_retrain));
      check(count[m][2] == expected_mismatch,
            $sformatf("module %0d: %0d header mismatches counted, %0d expected", m, count[m][2],
                      expected_mismatch));
      check(count[m][3] >= snapshot_commits[m] && count[m][3] <= commits[m],
            $sformatf("module %0d: %0d frames counted, %0d seen", m, count[m][3], snapshot_commits[m]));
      $display("module %0d: %0d frames written, counters crc %0d retrain %0d mismatch %0d", m,
               snapshot_commits[m], count[m][0], count[m][1], count[m][2]);
      $display("module %0d: header decided at rx phase %0d to %0d, %0d frames of the previous tag", m,
               decision_first[m], decision_last[m], previous_tags[m]);
    end

    // Counter clear, the frames written go on counting
    @(posedge sclk);
    #100 counter_clear = 1'b1;
    @(posedge sclk);
    #100 counter_clear = 1'b0;
    repeat (20) @(posedge sclk);
    for (int m = 0; m < SIDE_MODULES; m++)
      for (int k = 0; k < 3; k++) begin
        read_counter(m, k, count[m][k]);
        check(count[m][k] == 0, $sformatf("module %0d counter %0d is %0d after a clear", m, k, count[m][k]));
      end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "tb_rx failed");
    $finish;
  end

  function automatic int count_commands(string kind);
    int file;
    int count = 0;
    int a;
    string key, name;
    file = $fopen({case_dir, "/case.txt"}, "r");
    while ($fscanf(file, "%s", key) == 1) begin
      if (key == "command") begin
        void'($fscanf(file, "%d %s", a, name));
        if (name == kind)
          count++;
      end else
        void'($fgets(name, file));
    end
    $fclose(file);
    return count;
  endfunction

  // Crossing c lies between a fault at crossing `fault` and the first frame
  // written after it, which must come within the relock limit
  function automatic bit relocking(int module_index, int fault, int c);
    if (c < fault)
      return 1'b0;
    for (int n = fault + 3; n < c; n++)
      if (committed[n][module_index])
        return 1'b0;
    return c - fault <= RELOCK_LIMIT;
  endfunction

endmodule
