// Input spy: the last 128 crossings of the eight raw frames as the core read
// them from the slot buffers, with their valid bits. The core side writes the
// words as they leave the slots and, in playback, answers the slot reads with
// them and with made-up tag words, one clock after the slot buffer would, from
// a registered copy of the read. The host side reaches the same block RAMs
// through their second port, one nibble per clock, because the window's 32-bit
// words do not line up with the 36-bit frame words.
module tpg_spy_input
  import tpg_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_reset,

  // crossing read by the core
  input  logic                      read_start,
  input  logic [TAG_W-1:0]          crossing_tag,
  input  logic                      slot_read_enable,
  input  logic [3:0]                slot_read_word,
  input  logic [MODULES-1:0][35:0]  slot_read_data,
  input  logic                      frame_valid_strobe,
  input  logic [MODULES-1:0]        frame_valid,

  // decisions for the crossing that starts, valid with read_start
  input  logic                      capture_next,
  input  logic                      play_next,
  input  logic [6:0]                play_index_next,

  output logic                      playback_active,
  output logic [MODULES-1:0][35:0]  playback_data,

  // host window, 0x8000 + 128i + 16m + w
  input  logic                      host_clk,
  input  logic                      host_reset,
  input  logic                      access_valid,
  input  logic [13:0]               access_address,
  input  logic                      access_write,
  input  logic [31:0]               access_data,
  input  logic                      refuse_writes,
  output logic                      access_done,
  output logic [2:0]                access_status,
  output logic [31:0]               access_read_data
);

  // Each module has a main bank of 36-bit words, and every four modules share
  // one more, so no clock needs two words from one bank. Module 4q + r keeps
  // frame words 2r and 2r + 1 in shared bank q and words 8 and 9 in their place.
  localparam int BANKS  = MODULES + MODULES / 4;
  localparam int SHARED = MODULES;

  localparam logic [3:0] TAG_LOW_WORD  = 4'd10;
  localparam logic [3:0] TAG_HIGH_WORD = 4'd11;

  // Position of frame word j of module 4q + r in its bank, and whether it sits
  // in the shared bank
  function automatic logic shared_word(input logic [1:0] r, input logic [3:0] j);
    logic [3:0] pair = j >> 1;
    return pair == 4'(r);
  endfunction

  function automatic logic [2:0] word_position(input logic [1:0] r, input logic [3:0] j);
    return (j[3] || shared_word(r, j)) ? {r, j[0]} : j[2:0];
  endfunction

  // core side crossing state
  logic       capturing;
  logic       playing;
  logic [6:0] capture_index;
  logic [6:0] play_index;
  logic       play_now;

  always_ff @(posedge core_clk)
    if (core_reset) begin
      capturing <= 1'b0;
      playing   <= 1'b0;
    end else if (read_start) begin
      capturing <= capture_next;
      playing   <= play_next;
    end

  always_ff @(posedge core_clk)
    if (read_start) begin
      capture_index <= crossing_tag[6:0];
      play_index    <= play_index_next;
    end

  assign play_now = read_start ? play_next : playing;

  // words returned by the slots, one clock after their address, which is also
  // when the playback repeats the read
  logic       data_valid;
  logic [3:0] data_word;
  logic       play_now_late;
  logic       read_start_late;
  logic       play_next_late;
  logic [6:0] play_index_late;

  always_ff @(posedge core_clk) begin
    data_valid      <= slot_read_enable;
    data_word       <= slot_read_word;
    play_now_late   <= play_now;
    read_start_late <= read_start;
    play_next_late  <= play_next;
    play_index_late <= play_index_next;
  end

  // core port of every bank
  logic [BANKS-1:0]        core_write;
  logic [BANKS-1:0]        core_read;
  logic [BANKS-1:0]        core_zero;
  logic [BANKS-1:0][9:0]   core_address;
  logic [BANKS-1:0][35:0]  core_write_data;
  logic [BANKS-1:0][35:0]  core_read_data;

  // A bank port either writes the captured word of a crossing or reads for the
  // crossing that is played, never both in one clock, because no crossing is
  // both captured and played and a crossing's last write comes three clocks
  // before the next crossing's first bank read, so one index and word select
  // serves every bank. Every input of the port is a register.
  logic       core_writing;
  logic [6:0] core_index;
  logic [3:0] core_word;
  logic       core_reading;

  assign core_writing = capturing && data_valid && data_word < 4'd10;
  assign core_index   = core_writing ? capture_index : play_index;
  assign core_word    = data_word;
  assign core_reading = !core_writing && play_now_late && data_valid && data_word < 4'd10;

  always_comb
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank < SHARED) begin
        // main bank of module `bank`
        core_write[bank]      = core_writing && !shared_word(2'(bank % 4), core_word);
        core_read[bank]       = core_reading && !shared_word(2'(bank % 4), core_word);
        core_address[bank]    = {core_index, word_position(2'(bank % 4), core_word)};
        core_write_data[bank] = slot_read_data[bank];
      end else begin
        // shared bank of modules 4q to 4q + 3
        core_write[bank]      = core_writing && !core_word[3];
        core_read[bank]       = core_reading && !core_word[3];
        core_address[bank]    = {core_index, core_word[2:0]};
        core_write_data[bank] = slot_read_data[4 * (bank - SHARED) + int'(data_word[2:1])];
      end
      // A main bank's output is held at zero outside its own playback words, so
      // the playback select below needs no term for it.
      core_zero[bank] = bank < SHARED && !core_write[bank] && !core_read[bank];
    end

  // host port of every bank
  // The port's inputs are registered, because the banks sit at both ends of a
  // block-RAM row. A read is asked for in HOST_READ, the banks read at the end
  // of HOST_FETCH, and each end's banks are gathered into a register in
  // HOST_GATHER.
  logic [BANKS-1:0]       host_write;
  logic                   host_read;
  logic [BANKS-1:0]       host_zero;
  logic [9:0]             host_address;
  logic [35:0]            host_write_data;
  logic [BANKS-1:0]       host_write_next;
  logic                   host_read_next;
  logic [BANKS-1:0]       host_zero_next;
  logic [9:0]             host_address_next;
  logic [BANKS-1:0][35:0] host_read_data;

  // banks
  // Both ports write the banks, each in its own clock, as the block RAM does.
  /* verilator lint_off MULTIDRIVEN */
  for (genvar bank = 0; bank < BANKS; bank++) begin : banks
    (* ram_style = "block" *) logic [35:0] memory [1024];

    always_ff @(posedge core_clk)
      if (core_zero[bank])
        core_read_data[bank] <= '0;
      else if (core_write[bank])
        memory[core_address[bank]] <= core_write_data[bank];
      else if (core_read[bank])
        core_read_data[bank] <= memory[core_address[bank]];

    always_ff @(posedge host_clk)
      if (host_zero[bank])
        host_read_data[bank] <= '0;
      else if (host_write[bank])
        memory[host_address] <= host_write_data;
      else if (host_read)
        host_read_data[bank] <= memory[host_address];
  end

  // valid bits, a byte per crossing and two crossings per word
  // The pairs keep the block RAM at 18 bits with byte enables, the one width
  // with a sync reset and a write on both ports that sim/ecp5 models.
  (* ram_style = "block" *) logic [1:0][MODULES-1:0] valid_memory [64];
  /* verilator lint_on MULTIDRIVEN */
  logic [MODULES-1:0] play_valid;
  logic [1:0][MODULES-1:0] play_valid_pair;
  logic               play_odd;
  logic               valid_host_write;
  logic [6:0]         valid_host_address;
  logic [MODULES-1:0] valid_host_write_data;
  logic [1:0][MODULES-1:0] valid_host_pair;
  logic [MODULES-1:0] valid_host_read_data;

  logic       valid_core_write;
  logic [6:0] valid_core_address;

  assign valid_core_write   = frame_valid_strobe && capturing;
  assign valid_core_address = valid_core_write ? capture_index : play_index_late;

  always_ff @(posedge core_clk) begin
    if (valid_core_write)
      valid_memory[valid_core_address[6:1]][valid_core_address[0]] <= frame_valid;
    else if (read_start_late && play_next_late)
      play_valid_pair <= valid_memory[valid_core_address[6:1]];
    if (read_start_late)
      play_odd <= play_index_late[0];
  end

  assign play_valid = play_valid_pair[play_odd];

  always_ff @(posedge host_clk) begin
    if (valid_host_write)
      valid_memory[valid_host_address[6:1]][valid_host_address[0]] <= valid_host_write_data;
    else if (host_read)
      valid_host_pair <= valid_memory[valid_host_address[6:1]];
  end

  // playback words
  // Tag words carry the tag the reader expects, with the written flag set only
  // for a module whose stored valid bit is set, so the reader's own compare
  // makes the lane valid or zero exactly as for a slot.
  logic [35:0]        tag_word;
  logic               tag_high;
  logic [MODULES-1:0] shared_select;

  // The crossing's tag is held from its read start, for the tag words that
  // leave two and three clocks later.
  logic [TAG_W-1:0] play_tag;

  always_ff @(posedge core_clk) begin
    if (read_start)
      play_tag <= crossing_tag;
    playback_active <= play_now_late && data_valid;
    tag_high        <= data_word == TAG_HIGH_WORD;
    if (data_word == TAG_HIGH_WORD)
      tag_word <= 36'(play_tag[TAG_W-1:36]);
    else if (data_word == TAG_LOW_WORD)
      tag_word <= play_tag[35:0];
    else
      tag_word <= '0;
    for (int m = 0; m < MODULES; m++)
      shared_select[m] <= shared_word(2'(m % 4), data_word);
  end

  always_comb
    for (int m = 0; m < MODULES; m++) begin
      playback_data[m] = core_read_data[m] | tag_word
                         | (shared_select[m] ? core_read_data[SHARED + m / 4] : '0);
      playback_data[m][11] = playback_data[m][11] | (tag_high && play_valid[m]);
    end

  // host access
  // A window word covers frame nibbles 8w to 8w + 7 (88 and 89 for word 11),
  // and nibble n is nibble n mod 9 of bank word n / 9. We read a bank word into
  // the hold register and move one nibble per clock between it and the window
  // word, which shifts down by a nibble each time. A write stores the hold
  // register back before the next bank word and at the end.
  typedef enum logic [2:0] {HOST_IDLE, HOST_READ, HOST_FETCH, HOST_GATHER, HOST_LOAD, HOST_NIBBLE, HOST_STORE,
                            HOST_DONE} host_state_t;

  host_state_t host_state;
  logic        host_writing;
  logic [6:0]  host_crossing;
  logic [2:0]  host_module;
  logic [3:0]  host_window_word;
  logic [3:0]  host_frame_word;
  logic [3:0]  host_nibble;
  logic [2:0]  host_count;
  logic        host_last;
  logic        host_finished;
  logic        host_shared;
  logic        host_valid_bit;
  logic [35:0] hold;
  logic [35:0] bank_word_left;
  logic [35:0] bank_word_right;
  logic [35:0] gathered_left;
  logic [35:0] gathered_right;
  logic [3:0]  hold_nibble;
  logic [31:0] window_word;
  logic [2:0]  host_status;

  // first bank word and nibble of each window word
  logic [3:0] first_word;
  logic [3:0] first_nibble;

  always_comb begin
    first_word   = 4'((8 * int'(access_address[3:0])) / 9);
    first_nibble = 4'((8 * int'(access_address[3:0])) % 9);
  end

  assign host_last   = host_count == (host_window_word == 4'd11 ? 3'd1 : 3'd7);
  assign host_shared = shared_word(host_module[1:0], host_frame_word);

  // Every bank but the one addressed reads zero, so an OR of each end's banks,
  // then of the two ends, selects the word.
  logic               valid_host_write_next;
  logic [MODULES-1:0] valid_host_write_data_next;

  always_comb begin
    host_address_next = {host_crossing, word_position(host_module[1:0], host_frame_word)};
    host_read_next    = host_state == HOST_READ;
    bank_word_left    = '0;
    bank_word_right   = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      host_write_next[bank] = host_state == HOST_STORE
                              && (host_shared ? bank == SHARED + int'(host_module[2]) : bank == int'(host_module));
      host_zero_next[bank]  = host_read_next
                              && !(host_shared ? bank == SHARED + int'(host_module[2]) : bank == int'(host_module));
      if (bank < 4 || bank == SHARED)
        bank_word_left = bank_word_left | host_read_data[bank];
      else
        bank_word_right = bank_word_right | host_read_data[bank];
    end
    hold_nibble = hold[4 * host_nibble +: 4];

    valid_host_write_next = host_state == HOST_STORE && host_finished && host_window_word == 4'd11;
    valid_host_read_data  = valid_host_pair[host_crossing[0]];
    for (int m = 0; m < MODULES; m++)
      valid_host_write_data_next[m] = host_module == 3'(m) ? host_valid_bit : valid_host_read_data[m];
  end

  always_ff @(posedge host_clk) begin
    host_address          <= host_address_next;
    host_read             <= host_read_next;
    host_write            <= host_reset ? '0 : host_write_next;
    host_zero             <= host_zero_next;
    host_write_data       <= hold;
    valid_host_address    <= host_crossing;
    valid_host_write      <= !host_reset && valid_host_write_next;
    valid_host_write_data <= valid_host_write_data_next;
    gathered_left         <= bank_word_left;
    gathered_right        <= bank_word_right;
  end

  always_ff @(posedge host_clk)
    if (host_reset) begin
      host_state  <= HOST_IDLE;
      access_done <= 1'b0;
    end else begin
      access_done <= 1'b0;
      case (host_state)
        HOST_IDLE:
          if (access_valid && !access_done) begin
            host_writing     <= access_write;
            host_crossing    <= access_address[13:7];
            host_module      <= access_address[6:4];
            host_window_word <= access_address[3:0];
            host_frame_word  <= first_word;
            host_nibble      <= first_nibble;
            host_count       <= '0;
            host_valid_bit   <= access_data[31];
            window_word      <= access_write ? access_data : '0;
            host_status      <= REG_OK;
            if (access_address[3:2] == 2'b11) begin
              host_state <= HOST_DONE;
            end else if (access_write && refuse_writes) begin
              host_status <= REG_REFUSED;
              host_state  <= HOST_DONE;
            end else begin
              host_state <= HOST_READ;
            end
          end
        HOST_READ:
          host_state <= HOST_FETCH;
        HOST_FETCH:
          host_state <= HOST_GATHER;
        HOST_GATHER:
          host_state <= HOST_LOAD;
        HOST_LOAD: begin
          hold       <= gathered_left | gathered_right;
          host_state <= HOST_NIBBLE;
        end
        HOST_NIBBLE: begin
          if (host_writing)
            for (int nibble = 0; nibble < 9; nibble++)
              if (host_nibble == 4'(nibble))
                hold[4 * nibble +: 4] <= window_word[3:0];
          window_word <= {host_writing ? 4'd0 : hold_nibble, window_word[31:4]};
          host_finished <= host_last;
          if (!host_last)
            host_count <= host_count + 3'd1;
          host_nibble <= host_nibble + 4'd1;
          if (host_last || host_nibble == 4'd8)
            host_state <= host_writing ? HOST_STORE : host_last ? HOST_DONE : HOST_READ;
          if (host_nibble == 4'd8 && !host_writing) begin
            host_nibble     <= '0;
            host_frame_word <= host_frame_word + 4'd1;
          end
        end
        HOST_STORE:
          if (host_finished) begin
            host_state <= HOST_DONE;
          end else begin
            host_nibble     <= '0;
            host_frame_word <= host_frame_word + 4'd1;
            host_state      <= HOST_READ;
          end
        default: begin
          access_done <= 1'b1;
          host_state  <= HOST_IDLE;
        end
      endcase
    end

  // Word 11 holds only two nibbles, which end up at the top of the window word.
  // The answer is registered in HOST_DONE, so it is there with access_done.
  assign access_status = host_status;

  always_ff @(posedge host_clk)
    if (host_state == HOST_DONE) begin
      if (host_writing || host_window_word[3:2] == 2'b11)
        access_read_data <= '0;
      else if (host_window_word == 4'd11)
        access_read_data <= {valid_host_read_data[host_module], 23'd0, window_word[31:24]};
      else
        access_read_data <= window_word;
    end

endmodule
