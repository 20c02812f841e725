// Spy control testbench: freezes by command, register and link error, re-arm inside a crossing, playback, resets
//
// The testbench plays the core's side of tpg_spy_host: a crossing start every
// 12 core clocks with the tag of the crossing read, the slot words as the slot
// buffers return them, the valid mask in clock 6 and the output entries from
// clock 6 to clock 2 of the next crossing. Every expectation comes from the
// specification (Spy buffers) and the interface (SPY_CONTROL, SPY_STATUS and
// the spy windows).
`timescale 1ps/1ps
module tb_spy;
  import tpg_pkg::*;

  localparam int CORE_HALF_PS  = 10417;
  localparam int HOST_HALF_PS  = 8333;
  localparam int STROBE_CLOCK  = 6;
  localparam int COMMAND_CLOCK = 3;
  localparam int OUTPUT_LAG    = 10;
  localparam int OUTPUT_CLOCK  = 6;
  localparam int OUTPUT_ROWS   = 9;
  localparam longint FIRST_TAG = 1000;

  localparam logic [15:0] SPY_CONTROL = 16'h0600;
  localparam logic [15:0] SPY_STATUS  = 16'h0601;
  localparam logic [15:0] INPUT_SPY   = 16'h8000;
  localparam logic [15:0] OUTPUT_SPY  = 16'hC000;

  localparam logic [31:0] ARMED    = 32'd1;
  localparam logic [31:0] FREEZE   = 32'd2;
  localparam logic [31:0] PLAYBACK = 32'd4;

  localparam int CAUSE_COMMAND  = 1;
  localparam int CAUSE_REGISTER = 2;
  localparam int CAUSE_LINK     = 3;

  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  always #(CORE_HALF_PS) core_clk = !core_clk;
  always #(HOST_HALF_PS) host_clk = !host_clk;

  logic                     host_reset = 1'b1;
  logic                     core_power_on_reset = 1'b1;
  logic                     core_reset = 1'b1;
  logic                     local_valid = 1'b0;
  logic [15:0]              local_address = '0;
  logic                     local_write = 1'b0;
  logic [31:0]              local_data = '0;
  logic                     local_done;
  logic [2:0]               local_status;
  logic [31:0]              local_read_data;

  logic                     read_start = 1'b0;
  logic [TAG_W-1:0]         crossing_tag = '0;
  logic [BX_W-1:0]          crossing_bx = '0;
  logic                     spy_freeze = 1'b0;
  logic [MODULES-1:0]       module_enable = '1;
  logic                     slot_read_enable = 1'b0;
  logic [3:0]               slot_read_word = '0;
  logic [MODULES-1:0][35:0] slot_read_data = '0;
  logic                     frame_valid_strobe = 1'b0;
  logic [MODULES-1:0]       frame_valid = '0;
  logic                     playback_active;
  logic [MODULES-1:0][35:0] playback_data;
  logic                     out_write_enable = 1'b0;
  logic [3:0]               out_write_entry = '0;
  logic [127:0]             out_write_data = '0;
  logic [63:0]              out_last_word = '0;
  logic [6:0]               out_write_index = '0;

  tpg_spy_host dut (
    .host_clk, .host_reset,
    .local_valid, .local_address, .local_write, .local_data,
    .local_done, .local_status, .local_read_data,
    .core_clk, .core_power_on_reset, .core_reset,
    .read_start, .crossing_tag, .crossing_bx,
    .spy_freeze, .spy_playback (1'b0), .module_enable,
    .slot_read_enable, .slot_read_word, .slot_read_data,
    .frame_valid_strobe, .frame_valid,
    .playback_active, .playback_data,
    .out_write_enable, .out_write_entry, .out_write_data, .out_last_word, .out_write_index
  );

  // crossing contents
  function automatic logic [BX_W-1:0] bx_of(input longint tag);
    return BX_W'(tag * 3 + 17);
  endfunction

  function automatic logic [35:0] frame_word(input longint tag, input int module_index, input int word);
    return {4'(word), 4'(module_index), 28'(tag)};
  endfunction

  function automatic logic [63:0] output_word(input longint tag, input int word);
    return {32'hC0DE0000 | 32'(word), 32'(tag)};
  endfunction

  // stimulus tables, filled ahead of the crossings they name
  logic [MODULES-1:0] valid_table [longint];
  bit                 command_table [longint];
  realtime            start_time [longint];

  function automatic logic [MODULES-1:0] valid_of(input longint tag);
    return valid_table.exists(tag) ? valid_table[tag] : '1;
  endfunction

  // core side
  // idle_command gives a spy-freeze pulse while no crossing runs, as the
  // core's timer does at its first strobe after a reset, before it is synced.
  bit     running = 1'b0;
  bit     idle_command = 1'b0;
  int     clock_index = CORE_CLOCKS - 1;
  longint current = FIRST_TAG - 1;

  always @(posedge core_clk)
    if (running) begin
      int     next_index;
      longint next_tag;

      next_index = (clock_index + 1) % CORE_CLOCKS;
      next_tag   = next_index == 0 ? current + 1 : current;

      // the slot buffers answer one clock after the address
      for (int m = 0; m < MODULES; m++)
        slot_read_data[m] <= slot_read_enable && slot_read_word < 4'd10
                             ? frame_word(current, m, int'(slot_read_word)) : '0;

      read_start       <= next_index == 0;
      slot_read_enable <= 1'b1;
      slot_read_word   <= next_index == 0 ? 4'd11 : next_index == 1 ? 4'd10 : 4'(next_index - 2);
      if (next_index == 0) begin
        crossing_tag <= TAG_W'(next_tag);
        crossing_bx  <= bx_of(next_tag);
        start_time[next_tag] = $realtime;
      end

      frame_valid_strobe <= next_index == STROBE_CLOCK;
      if (next_index == STROBE_CLOCK)
        frame_valid <= valid_of(next_tag);
      spy_freeze <= next_index == COMMAND_CLOCK && command_table.exists(next_tag);

      clock_index <= next_index;
      current     <= next_tag;
    end else begin
      spy_freeze   <= idle_command;
      idle_command <= 1'b0;
    end

  // output frames
  // The frame of crossing t - OUTPUT_LAG starts at clock OUTPUT_CLOCK of
  // crossing t, and its entries 6 to 8 come in clocks 0 to 2 of the next
  // crossing, as the core writes them, so entry 7 of the newest frame at a
  // freeze is written one clock after the crossing start that freezes. A frame
  // that has started is finished when the crossings stop.
  int     out_entry = OUTPUT_ROWS;
  longint out_tag = 0;

  always @(posedge core_clk) begin
    int     entry;
    longint tag;
    entry = out_entry;
    tag   = out_tag;
    if (running && (clock_index + 1) % CORE_CLOCKS == OUTPUT_CLOCK) begin
      entry = 0;
      tag   = current - OUTPUT_LAG;
    end else if (entry < OUTPUT_ROWS) begin
      entry++;
    end
    out_write_enable <= entry < OUTPUT_ROWS;
    out_write_entry  <= 4'(entry);
    out_write_index  <= 7'(tag);
    out_write_data   <= {output_word(tag, 2 * entry), output_word(tag, 2 * entry + 1)};
    out_last_word    <= output_word(tag, 16);
    out_entry <= entry;
    out_tag   <= tag;
  end

  // where a re-arm reaches the core, sampled at the falling edge before the
  // rising edge that acts on it
  longint rearm_tag = -1;
  int     rearm_clock = -1;

  always @(negedge core_clk)
    if (dut.rearm) begin
      rearm_tag   = current;
      rearm_clock = clock_index;
    end

  // crossings played, sampled in their clock 6
  bit played [longint];

  always @(negedge core_clk)
    if (running && clock_index == 6)
      played[current] = playback_active;

  // checks
  int  passed = 0;
  int  failed = 0;
  bit  corrupt = 1'b0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", message);
    end
  endtask

  // host side
  // Drives and samples at the falling host edge, so nothing races the rising
  // edge. The access is taken at the rising edge after the drive.
  task automatic access(input logic [15:0] address, input logic write, input logic [31:0] data,
                        output logic [31:0] read_value, output logic [2:0] status, output realtime taken);
    @(negedge host_clk);
    local_valid   = 1'b1;
    local_address = address;
    local_write   = write;
    local_data    = data;
    taken         = $realtime + HOST_HALF_PS;
    do @(negedge host_clk); while (!local_done);
    read_value  = local_read_data;
    status      = local_status;
    local_valid = 1'b0;
    local_write = 1'b0;
  endtask

  task automatic write_control(input logic [31:0] value, output realtime taken);
    logic [31:0] unused;
    logic [2:0]  status;
    access(SPY_CONTROL, 1'b1, value, unused, status, taken);
    check(status == REG_OK, $sformatf("SPY_CONTROL write 0x%0h answered status %0d", value, status));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic [2:0] status;
    realtime    taken;
    access(address, 1'b0, '0, value, status, taken);
    check(status == REG_OK, $sformatf("read of 0x%04h answered status %0d", address, status));
  endtask

  // returns in the first core clock of crossing tag
  task automatic wait_start(input longint tag);
    forever begin
      @(negedge core_clk);
      if (read_start && crossing_tag == TAG_W'(tag))
        break;
      if (current > tag) begin
        check(1'b0, $sformatf("crossing %0d had started before the testbench waited for it", tag));
        break;
      end
    end
  endtask

  // the write reaches the core inside crossing tag
  task automatic control_in(input longint tag, input logic [31:0] value);
    realtime taken;
    wait_start(tag);
    write_control(value, taken);
  endtask

  // disarmed in crossing tag, armed again in tag + 1, so capture starts again at tag + 2
  task automatic rearm(input longint tag);
    control_in(tag, 32'd0);
    control_in(tag + 1, ARMED);
  endtask

  task automatic expect_status(input string label, input bit frozen, input int cause, input longint newest = -1);
    logic [31:0] value;
    int          expected_cause;
    read_register(SPY_STATUS, value);
    expected_cause = corrupt && label == "command freeze" ? cause + 1 : cause;
    check(value[0] == frozen && int'(value[3:1]) == expected_cause,
          $sformatf("%s: SPY_STATUS 0x%08h, frozen %0d cause %0d, expected frozen %0d cause %0d",
                    label, value, value[0], value[3:1], frozen, expected_cause));
    if (newest >= 0)
      check(int'(value[10:4]) == index_of(newest) && value[31:16] == bx_of(newest),
            $sformatf("%s: SPY_STATUS 0x%08h, newest index %0d bx %0d, expected crossing %0d (index %0d bx %0d)",
                      label, value, value[10:4], value[31:16], newest, index_of(newest), bx_of(newest)));
  endtask

  function automatic int index_of(input longint tag);
    return int'(tag & 64'd127);
  endfunction

  function automatic logic [15:0] input_address(input longint tag, input int module_index, input int word);
    return INPUT_SPY + 16'(128 * index_of(tag) + 16 * module_index + word);
  endfunction

  function automatic logic [15:0] output_address(input longint tag, input int word);
    return OUTPUT_SPY + 16'(64 * index_of(tag) + word);
  endfunction

  // window word 0 is f[31:0], the low bits of frame word 0, and window word 1
  // is the lower half of output word 0
  task automatic expect_input(input string label, input longint tag, input bit held);
    logic [31:0] value;
    logic [31:0] frame;
    frame = 32'(frame_word(tag, 1, 0));
    read_register(input_address(tag, 1, 0), value);
    if (held)
      check(value == frame, $sformatf("%s: input spy index %0d holds 0x%08h, not crossing %0d (0x%08h)",
                                      label, index_of(tag), value, tag, frame));
    else
      check(value != frame, $sformatf("%s: input spy index %0d holds crossing %0d, which was not to be captured",
                                      label, index_of(tag), tag));
  endtask

  task automatic expect_output(input string label, input longint tag, input bit held);
    logic [31:0] value;
    read_register(output_address(tag, 1), value);
    if (held)
      check(value == 32'(tag), $sformatf("%s: output spy index %0d holds 0x%08h, not the frame of crossing %0d",
                                         label, index_of(tag), value, tag));
    else
      check(value != 32'(tag), $sformatf("%s: output spy index %0d holds the frame of crossing %0d, not captured",
                                         label, index_of(tag), tag));
  endtask

  // An output frame is read from the lower half of one word of each entry
  // and of word 16, each of which carries the crossing of its frame. A whole
  // frame gives the same value in all of them.
  task automatic expect_output_whole(input string label, input longint tag, input bit held);
    logic [31:0] values [10];
    int          words [10] = '{0, 2, 4, 6, 8, 10, 12, 14, 15, 16};
    bit          same;
    string       seen;
    same = 1'b1;
    seen = "";
    foreach (words[k]) begin
      read_register(output_address(tag, 2 * words[k] + 1), values[k]);
      same &= values[k] == values[0];
      seen = {seen, $sformatf(" %0h", values[k])};
    end
    check(same, $sformatf("%s: output spy index %0d holds parts of several frames (words 0 to 16:%s)", label,
                          index_of(tag), seen));
    if (held)
      check(values[0] == 32'(tag), $sformatf("%s: output spy index %0d holds 0x%08h, not the frame of crossing %0d",
                                             label, index_of(tag), values[0], tag));
    else
      check(values[0] != 32'(tag), $sformatf("%s: output spy index %0d holds the frame of crossing %0d, not captured",
                                             label, index_of(tag), tag));
  endtask

  // The crossing that asked is the last one both spies capture, and the
  // newest output frame is whole.
  task automatic expect_last_captured(input string label, input longint newest);
    expect_input(label, newest, 1'b1);
    expect_input(label, newest + 1, 1'b0);
    expect_output_whole(label, newest - OUTPUT_LAG, 1'b1);
    expect_output_whole(label, newest - OUTPUT_LAG + 1, 1'b0);
  endtask

  // A disarm that reaches the core in crossing c - 2 and a re-arm inside
  // crossing c, before its valid mask, which drops an enabled module. The
  // start of c found the spy disarmed, so the link error of c is not acted
  // on, and a register freeze six crossings later freezes with its own
  // crossing as the newest.
  task automatic rearm_inside(input string label, input longint c);
    realtime taken;
    realtime strobe;
    valid_table[c] = 8'hFB;
    control_in(c - 2, 32'd0);
    wait_start(c);
    write_control(ARMED, taken);
    strobe = start_time[c] + STROBE_CLOCK * 2 * CORE_HALF_PS;
    // the level crosses through two flip-flops, so it reaches the core within three core clocks
    check(taken > start_time[c] && taken + 3 * 2 * CORE_HALF_PS < strobe,
          $sformatf("%s: re-arm taken at %0t, not after crossing %0d starts (%0t) and 3 clocks before its mask (%0t)",
                    label, taken, c, start_time[c], strobe));
    wait_start(c + 3);
    expect_status({label, ", link error of the re-arm crossing"}, 1'b0, 0);
    control_in(c + 6, ARMED | FREEZE);
    wait_start(c + 9);
    expect_status({label, ", register freeze after it"}, 1'b1, CAUSE_REGISTER, c + 6);
    expect_last_captured({label, ", register freeze after it"}, c + 6);
  endtask

  // Resets and the core's first crossing start
  // Crossings stop after the last clock of a crossing. They start again
  // RESUME_SKIP tags later, as the core's do once it is synced after a reset.
  localparam int RESUME_SKIP = 2;

  task automatic stop_crossings();
    do @(negedge core_clk); while (clock_index != CORE_CLOCKS - 1);
    running = 1'b0;
    do @(negedge core_clk); while (out_entry < OUTPUT_ROWS);
  endtask

  task automatic start_crossings(output longint first);
    @(negedge core_clk);
    current = current + RESUME_SKIP;
    first   = current + 1;
    running = 1'b1;
  endtask

  // a core reset, or the resets of a configuration when power_on is set
  task automatic reset_core(input bit power_on);
    stop_crossings();
    @(negedge core_clk);
    core_reset = 1'b1;
    if (power_on) begin
      core_power_on_reset = 1'b1;
      host_reset          = 1'b1;
    end
    repeat (8) @(negedge core_clk);
    core_reset          = 1'b0;
    core_power_on_reset = 1'b0;
    @(negedge host_clk);
    host_reset = 1'b0;
    repeat (2) @(negedge core_clk);
  endtask

  // Both levels cross through two flip-flops, so four core clocks separate
  // two requests in the order the host made them.
  task automatic settle();
    repeat (4) @(negedge core_clk);
  endtask

  task automatic ask_freeze(input bit by_command);
    realtime taken;
    if (by_command)
      idle_command = 1'b1;
    else
      write_control(ARMED | FREEZE, taken);
    settle();
  endtask

  // A freeze asked for after a reset and before the core's first crossing
  // start. The spy freezes at that start without capturing it, so the newest
  // entry stays the last one captured before the reset, and after a
  // configuration the status must not move.
  task automatic freeze_before_start(input string label, input bit power_on, input bit by_command);
    longint      last;
    longint      first;
    logic [31:0] status_then;
    logic [31:0] status_now;
    int          cause;
    cause = by_command ? CAUSE_COMMAND : CAUSE_REGISTER;
    reset_core(power_on);
    last = current;
    ask_freeze(by_command);
    start_crossings(first);
    wait_start(first + 3);
    if (power_on) begin
      expect_status(label, 1'b1, cause);
      read_register(SPY_STATUS, status_then);
      wait_start(first + 8);
      read_register(SPY_STATUS, status_now);
      check(status_now == status_then, $sformatf("%s: SPY_STATUS moved from 0x%08h to 0x%08h while frozen",
                                                 label, status_then, status_now));
      expect_input(label, first, 1'b0);
      expect_output(label, first - OUTPUT_LAG, 1'b0);
    end else begin
      expect_status(label, 1'b1, cause, last);
      expect_last_captured(label, last);
    end
  endtask

  // Re-arm from frozen, the write started offset clocks into crossing c, and
  // a register freeze four crossings later. The frame whose entry 0 is
  // written after the re-arm has reached the core is new, every earlier one
  // holds what it held before, and each of the four frames around the re-arm
  // must be whole.
  task automatic rearm_at(input string label, input int offset, output int landed);
    longint  c;
    realtime taken;
    c = ahead(4);
    control_in(c - 2, 32'd0);
    wait_start(c);
    repeat (offset) @(negedge core_clk);
    write_control(ARMED, taken);
    wait_start(c + 2);
    landed = rearm_clock;
    check(rearm_tag == c || rearm_tag == c + 1,
          $sformatf("%s: re-arm reached the core in crossing %0d, not %0d or %0d", label, rearm_tag, c, c + 1));
    control_in(c + 4, ARMED | FREEZE);
    wait_start(c + 7);
    expect_status(label, 1'b1, CAUSE_REGISTER, c + 4);
    for (longint tag = rearm_tag - OUTPUT_LAG - 2; tag <= rearm_tag - OUTPUT_LAG + 1; tag++)
      expect_output_whole($sformatf("%s, re-armed in clock %0d of crossing %0d", label, rearm_clock, rearm_tag),
                          tag, tag + OUTPUT_LAG > rearm_tag
                               || (tag + OUTPUT_LAG == rearm_tag && rearm_clock < OUTPUT_CLOCK));
  endtask

  // Core resets that a request meets. The reset is held for RESET_HOLD
  // clocks. A request written before it must have crossed its two
  // flip-flops, three core clocks at most, before the reset, and one written
  // inside it before the release.
  localparam int RESET_HOLD = 24;
  realtime reset_asserted;

  task automatic assert_core_reset(output longint last);
    stop_crossings();
    last = current;
    @(negedge core_clk);
    core_reset     = 1'b1;
    reset_asserted = $realtime;
    repeat (2) @(negedge core_clk);
  endtask

  task automatic release_core_reset(input string label, input realtime taken, input bit during,
                                    output longint first);
    while ($realtime < reset_asserted + RESET_HOLD * 2 * CORE_HALF_PS)
      @(negedge core_clk);
    if (during)
      check(taken > reset_asserted && taken + 3 * 2 * CORE_HALF_PS < $realtime,
            $sformatf("%s: request taken at %0t, not inside the core reset from %0t to %0t", label, taken,
                      reset_asserted, $realtime));
    else
      check(taken + 3 * 2 * CORE_HALF_PS < reset_asserted,
            $sformatf("%s: request taken at %0t, less than three core clocks before the reset at %0t", label,
                      taken, reset_asserted));
    core_reset = 1'b0;
    repeat (2) @(negedge core_clk);
    start_crossings(first);
  endtask

  // A playback that starts at the first crossing after a core reset plays
  // exactly 128 crossings, and the input spy captures none of them.
  task automatic expect_playback_from(input string label, input longint first, input longint last);
    int count;
    wait_start(first + 3);
    read_register(SPY_CONTROL, control);
    check(control == (ARMED | PLAYBACK), $sformatf("%s: SPY_CONTROL 0x%08h after the reset, expected playing",
                                                   label, control));
    expect_status(label, 1'b0, 0, last);
    wait_start(first + 130);
    count = 0;
    for (longint tag = first; tag < first + 128; tag++)
      count += played.exists(tag) && played[tag];
    check(count == 128 && !played[first + 128],
          $sformatf("%s: %0d of crossings %0d to %0d played, and crossing %0d %s", label, count, first,
                    first + 127, first + 128, played[first + 128] ? "too" : "not"));
    read_register(SPY_CONTROL, control);
    check(control == ARMED, $sformatf("%s: SPY_CONTROL 0x%08h after the playback", label, control));
    expect_input(label, first + 128, 1'b1);
  endtask

  logic [31:0] control;

  // The window reads take about a crossing, so each step starts a few
  // crossings after the last one has finished.
  function automatic longint ahead(input int crossings);
    return current + crossings;
  endfunction

  initial begin
    longint t;
    corrupt = $test$plusargs("corrupt");

    // resets
    repeat (4) @(posedge core_clk);
    core_power_on_reset <= 1'b0;
    core_reset          <= 1'b0;
    @(posedge host_clk);
    host_reset <= 1'b0;
    @(posedge core_clk);
    running <= 1'b1;
    wait_start(FIRST_TAG + 4);
    expect_status("after reset", 1'b0, 0);
    read_register(SPY_CONTROL, control);
    check(control == ARMED, $sformatf("SPY_CONTROL after reset 0x%08h, expected armed", control));

    // command freeze, then requests while frozen are ignored
    t = ahead(16);
    command_table[t] = 1'b1;
    wait_start(t + 3);
    expect_status("command freeze", 1'b1, CAUSE_COMMAND, t);
    expect_last_captured("command freeze", t);
    valid_table[ahead(3)] = 8'hFB;
    control_in(ahead(4), ARMED | FREEZE);
    command_table[ahead(2)] = 1'b1;
    wait_start(ahead(4));
    expect_status("requests while frozen", 1'b1, CAUSE_COMMAND, t);

    // re-arm clears the frozen flag and the cause
    rearm(ahead(3));
    wait_start(ahead(3));
    expect_status("re-armed", 1'b0, 0);

    // register freeze
    t = ahead(3);
    control_in(t, ARMED | FREEZE);
    wait_start(t + 3);
    expect_status("register freeze", 1'b1, CAUSE_REGISTER, t);
    expect_last_captured("register freeze", t);
    rearm(ahead(3));

    // a disabled module that drops does not freeze, an enabled one does
    t = ahead(4);
    wait_start(t - 2);
    module_enable = 8'h7F;
    valid_table[t] = 8'h7F;
    wait_start(t + 3);
    expect_status("disabled module dropped", 1'b0, 0);
    module_enable = 8'hFF;
    t = ahead(3);
    valid_table[t] = 8'hFB;
    wait_start(t + 3);
    expect_status("link error", 1'b1, CAUSE_LINK, t);
    expect_last_captured("link error", t);
    rearm(ahead(3));

    // several requests in one crossing: the lowest cause
    t = ahead(4);
    command_table[t] = 1'b1;
    valid_table[t] = 8'hEF;
    wait_start(t + 3);
    expect_status("command and link error", 1'b1, CAUSE_COMMAND, t);
    rearm(ahead(3));
    t = ahead(4);
    valid_table[t] = 8'hEF;
    control_in(t, ARMED | FREEZE);
    wait_start(t + 3);
    expect_status("register and link error", 1'b1, CAUSE_REGISTER, t);
    rearm(ahead(3));

    // requests while disarmed are ignored
    t = ahead(4);
    control_in(t, 32'd0);
    command_table[t + 2] = 1'b1;
    valid_table[t + 2] = 8'hFD;
    control_in(t + 2, FREEZE);
    control_in(t + 4, ARMED);
    wait_start(t + 7);
    expect_status("requests while disarmed", 1'b0, 0);

    // re-arm inside the crossing of a link error, armed and then frozen before
    rearm_inside("re-arm inside a crossing", ahead(6));
    rearm(ahead(3));
    t = ahead(4);
    command_table[t] = 1'b1;
    wait_start(t + 3);
    expect_status("command freeze before the re-arm", 1'b1, CAUSE_COMMAND, t);
    rearm_inside("re-arm inside a crossing from frozen", ahead(6));

    // Command freeze during a playback. The input spy does not capture and
    // link errors are not looked for; the output spy captures as usual. The
    // newest crossing stays the last one captured before the playback.
    rearm(ahead(3));
    t = ahead(6);
    control_in(t, ARMED | PLAYBACK);
    wait_start(t + 2);
    read_register(SPY_CONTROL, control);
    check(control == (ARMED | PLAYBACK), $sformatf("SPY_CONTROL during a playback 0x%08h", control));
    valid_table[t + 4] = 8'hFB;
    wait_start(t + 7);
    expect_status("link error during a playback", 1'b0, 0);
    command_table[t + 10] = 1'b1;
    wait_start(t + 13);
    expect_status("command freeze during a playback", 1'b1, CAUSE_COMMAND, t);
    expect_input("command freeze during a playback", t, 1'b1);
    expect_input("command freeze during a playback", t + 10, 1'b0);
    expect_output_whole("command freeze during a playback", t + 10 - OUTPUT_LAG, 1'b1);
    expect_output_whole("command freeze during a playback", t + 11 - OUTPUT_LAG, 1'b0);
    wait_start(t + 132);
    read_register(SPY_CONTROL, control);
    check(control == ARMED, $sformatf("SPY_CONTROL after the playback 0x%08h", control));

    // register freeze during a playback
    rearm(ahead(3));
    t = ahead(6);
    control_in(t, ARMED | PLAYBACK);
    control_in(t + 12, ARMED | FREEZE);
    wait_start(t + 15);
    expect_status("register freeze during a playback", 1'b1, CAUSE_REGISTER, t);
    expect_input("register freeze during a playback", t + 12, 1'b0);
    expect_output_whole("register freeze during a playback", t + 12 - OUTPUT_LAG, 1'b1);
    expect_output_whole("register freeze during a playback", t + 13 - OUTPUT_LAG, 1'b0);
    wait_start(t + 132);
    read_register(SPY_CONTROL, control);
    check(control == ARMED, $sformatf("SPY_CONTROL after the second playback 0x%08h", control));

    // freezes asked for before the core's first crossing start
    freeze_before_start("register freeze before the first start after configuration", 1'b1, 1'b0);
    rearm(ahead(3));
    freeze_before_start("command freeze before the first start after configuration", 1'b1, 1'b1);
    rearm(ahead(3));
    wait_start(ahead(4));
    freeze_before_start("register freeze before the first start after a core reset", 1'b0, 1'b0);
    rearm(ahead(3));
    wait_start(ahead(4));
    freeze_before_start("command freeze before the first start after a core reset", 1'b0, 1'b1);

    // disarmed, asked and armed again before the first start: ignored
    rearm(ahead(3));
    wait_start(ahead(4));
    begin
      string   label;
      realtime taken;
      label = "requests while disarmed before the first start";
      reset_core(1'b0);
      write_control(32'd0, taken);
      settle();
      write_control(FREEZE, taken);
      settle();
      ask_freeze(1'b1);
      write_control(ARMED, taken);
      settle();
      start_crossings(t);
      wait_start(t + 3);
      expect_status(label, 1'b0, 0);
      expect_input(label, t, 1'b1);
      expect_output(label, t - OUTPUT_LAG, 1'b1);
    end

    // frozen across a core reset: the old freeze stays
    t = ahead(4);
    command_table[t] = 1'b1;
    wait_start(t + 3);
    expect_status("command freeze before a core reset", 1'b1, CAUSE_COMMAND, t);
    reset_core(1'b0);
    ask_freeze(1'b0);
    begin
      longint first;
      start_crossings(first);
      wait_start(first + 3);
    end
    expect_status("register freeze before the first start while frozen", 1'b1, CAUSE_COMMAND, t);
    expect_last_captured("register freeze before the first start while frozen", t);

    // After a core reset a crossing whose start found the spy disarmed still
    // freezes nothing: disarmed over the reset and armed in the first
    // crossing, then a re-arm inside a later crossing. Neither starts from
    // frozen, which would hide the arm level.
    rearm(ahead(3));
    control_in(ahead(3), 32'd0);
    begin
      string   label;
      realtime taken;
      label = "disarmed at the first start, re-armed and asked in that crossing";
      reset_core(1'b0);
      @(negedge core_clk);
      t = current + RESUME_SKIP + 1;
      command_table[t] = 1'b1;
      start_crossings(t);
      wait_start(t);
      write_control(ARMED, taken);
      write_control(ARMED | FREEZE, taken);
      check(taken + 3 * 2 * CORE_HALF_PS < start_time[t] + CORE_CLOCKS * 2 * CORE_HALF_PS,
            $sformatf("%s: freeze write taken at %0t, less than three core clocks before crossing %0d", label,
                      taken, t + 1));
      wait_start(t + 3);
      expect_status(label, 1'b0, 0);
      control_in(t + 4, ARMED | FREEZE);
      wait_start(t + 7);
      expect_status({label, ", register freeze after it"}, 1'b1, CAUSE_REGISTER, t + 4);
      expect_last_captured({label, ", register freeze after it"}, t + 4);
    end
    rearm(ahead(3));
    rearm_inside("re-arm inside a crossing after a core reset", ahead(6));

    // A re-arm at every clock of a crossing. The host clock runs apart from
    // the core clock, so the offsets are stepped until every clock was met.
    begin
      bit [CORE_CLOCKS-1:0] landed_clocks;
      int                   landed;
      int                   attempts;
      rearm(ahead(3));
      command_table[ahead(4)] = 1'b1;
      wait_start(ahead(7));
      landed_clocks = '0;
      attempts      = 0;
      while (attempts < 3 * CORE_CLOCKS && landed_clocks != '1) begin
        rearm_at("re-arm from frozen", attempts % CORE_CLOCKS, landed);
        landed_clocks[landed] = 1'b1;
        attempts++;
      end
      check(landed_clocks == '1, $sformatf("re-arms reached the core in clocks %b, not in all of them",
                                           landed_clocks));
      $display("tb_spy: %0d re-arms reached the core in clocks %b (bit 0 is the crossing start)", attempts,
               landed_clocks);
    end

    // requests that meet a core reset
    begin
      string   label;
      realtime taken;
      longint  last;
      longint  first;

      label = "register freeze gathered before a core reset";
      rearm(ahead(3));
      wait_start(ahead(4));
      stop_crossings();
      write_control(ARMED | FREEZE, taken);
      settle();
      assert_core_reset(last);
      release_core_reset(label, taken, 1'b0, first);
      wait_start(first + 3);
      expect_status(label, 1'b1, CAUSE_REGISTER, last);
      expect_last_captured(label, last);

      label = "register freeze during a core reset";
      rearm(ahead(3));
      wait_start(ahead(4));
      assert_core_reset(last);
      write_control(ARMED | FREEZE, taken);
      release_core_reset(label, taken, 1'b1, first);
      wait_start(first + 3);
      expect_status(label, 1'b1, CAUSE_REGISTER, last);
      expect_last_captured(label, last);

      // command requests end with the reset
      label = "command freeze during a core reset";
      rearm(ahead(3));
      wait_start(ahead(4));
      assert_core_reset(last);
      idle_command = 1'b1;
      taken = $realtime;
      settle();
      release_core_reset(label, taken, 1'b1, first);
      wait_start(first + 3);
      expect_status(label, 1'b0, 0);
      expect_input(label, first, 1'b1);

      label = "playback request gathered before a core reset";
      wait_start(ahead(4));
      stop_crossings();
      write_control(ARMED | PLAYBACK, taken);
      settle();
      assert_core_reset(last);
      release_core_reset(label, taken, 1'b0, first);
      expect_playback_from(label, first, last);

      label = "playback request during a core reset";
      wait_start(ahead(4));
      assert_core_reset(last);
      write_control(ARMED | PLAYBACK, taken);
      release_core_reset(label, taken, 1'b1, first);
      expect_playback_from(label, first, last);
    end

    $display("tb_spy: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "tb_spy failed");
    $finish;
  end

  initial begin
    #(2ms);
    $fatal(1, "tb_spy: time-out");
  end

endmodule
