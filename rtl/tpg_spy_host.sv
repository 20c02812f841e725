// Spy buffers with their control. At every crossing start the core-domain
// half decides whether the crossing is captured or played, and it freezes both
// spies at the end of a crossing in which a command, a register write or a
// link error asked for it. The host-domain half holds SPY_CONTROL and
// SPY_STATUS and passes window accesses on to the two spies.
module tpg_spy_host
  import tpg_pkg::*;
(
  input  logic                      host_clk,
  input  logic                      host_reset,
  input  logic                      local_valid,
  input  logic [15:0]               local_address,
  input  logic                      local_write,
  input  logic [31:0]               local_data,
  output logic                      local_done,
  output logic [2:0]                local_status,
  output logic [31:0]               local_read_data,

  input  logic                      core_clk,
  input  logic                      core_power_on_reset,
  input  logic                      core_reset,
  input  logic                      read_start,
  input  logic [TAG_W-1:0]          crossing_tag,
  input  logic [BX_W-1:0]           crossing_bx,
  input  logic                      spy_freeze,
  input  logic                      spy_playback,
  input  logic [MODULES-1:0]        module_enable,

  input  logic                      slot_read_enable,
  input  logic [3:0]                slot_read_word,
  input  logic [MODULES-1:0][35:0]  slot_read_data,
  input  logic                      frame_valid_strobe,
  input  logic [MODULES-1:0]        frame_valid,
  output logic                      playback_active,
  output logic [MODULES-1:0][35:0]  playback_data,

  input  logic                      out_write_enable,
  input  logic [3:0]                out_write_entry,
  input  logic [127:0]              out_write_data,
  input  logic [63:0]               out_last_word,
  input  logic [6:0]                out_write_index
);

  localparam int PLAY_CROSSINGS = 128;

  localparam logic [2:0] CAUSE_COMMAND  = 3'd1;
  localparam logic [2:0] CAUSE_REGISTER = 3'd2;
  localparam logic [2:0] CAUSE_LINK     = 3'd3;

  // host registers
  logic armed;
  logic freeze_request;
  logic playback_request;
  logic playback_busy;

  // core to host, synchronized
  (* async_reg = "true" *) logic freeze_ack_meta, freeze_ack_sync;
  (* async_reg = "true" *) logic playback_ack_meta, playback_ack_sync;
  (* async_reg = "true" *) logic playing_meta, playing_sync;
  (* async_reg = "true" *) logic status_meta, status_sync;
  logic        status_last;
  logic [26:0] status_sample;

  // host to core, synchronized
  (* async_reg = "true" *) logic armed_meta, armed_sync;
  (* async_reg = "true" *) logic freeze_request_meta, freeze_request_sync;
  (* async_reg = "true" *) logic playback_request_meta, playback_request_sync;
  logic armed_last;
  logic freeze_request_last;
  logic playback_request_last;

  // core state
  logic               frozen;
  logic [2:0]         cause;
  logic [6:0]         newest_index;
  logic [BX_W-1:0]    newest_bx;
  logic [2:0]         requests;
  logic [MODULES-1:0] previous_valid;
  logic               play_pending;
  logic               play_busy;
  logic               playing;
  logic               play_crossing;
  logic [6:0]         play_left;
  logic [6:0]         play_index;
  logic               play_starting;
  logic               play_next;
  logic [6:0]         play_index_next;
  logic               capture_next;
  logic               output_capture;
  logic               status_load;
  logic               status_toggle;
  logic [26:0]        status_word;

  // host side
  // Requests cross to the core as levels that the core echoes back, and the
  // status as a register set held for a crossing and sampled after a toggle.
  always_ff @(posedge host_clk) begin
    freeze_ack_meta   <= freeze_request_last;
    freeze_ack_sync   <= freeze_ack_meta;
    playback_ack_meta <= playback_request_last;
    playback_ack_sync <= playback_ack_meta;
    playing_meta      <= play_busy;
    playing_sync      <= playing_meta;
    status_meta       <= status_toggle;
    status_sync       <= status_meta;
    status_last       <= status_sync;
  end

  always_ff @(posedge host_clk)
    if (host_reset)
      status_sample <= '0;
    else if (status_sync != status_last)
      status_sample <= status_word;

  assign playback_busy = playback_request || playback_ack_sync || playing_sync;

  // local port
  logic        control_access;
  logic        status_access;
  logic        register_access;
  logic        input_access;
  logic        output_access;
  logic        register_done;
  logic        input_done;
  logic        output_done;
  logic [2:0]  input_status;
  logic [2:0]  output_status;
  logic [31:0] input_read_data;
  logic [31:0] output_read_data;

  assign control_access  = local_address == 16'h0600;
  assign status_access   = local_address == 16'h0601;
  assign input_access    = local_address[15:14] == 2'b10;
  assign output_access   = local_address[15:13] == 3'b110;
  assign register_access = !input_access && !output_access;

  always_ff @(posedge host_clk)
    if (host_reset) begin
      register_done    <= 1'b0;
      armed            <= 1'b1;
      freeze_request   <= 1'b0;
      playback_request <= 1'b0;
    end else begin
      register_done <= local_valid && register_access && !register_done;
      if (local_valid && control_access && local_write && !register_done)
        armed <= local_data[0];

      // A request waits for the echo of the one before to drop.
      if (freeze_request)
        freeze_request <= !freeze_ack_sync;
      else if (local_valid && control_access && local_write && !register_done)
        freeze_request <= local_data[1] && !freeze_ack_sync;
      if (playback_request)
        playback_request <= !playback_ack_sync;
      else if (local_valid && control_access && local_write && !register_done)
        playback_request <= local_data[2] && !playback_ack_sync;
    end

  always_comb begin
    local_done      = register_done || input_done || output_done;
    local_status    = REG_OK;
    local_read_data = '0;
    if (input_access) begin
      local_status    = input_status;
      local_read_data = input_read_data;
    end else if (output_access) begin
      local_status    = output_status;
      local_read_data = output_read_data;
    end else if (control_access) begin
      local_read_data = {29'd0, playback_busy, 1'b0, armed};
    end else if (status_access) begin
      local_status    = local_write ? REG_READ_ONLY : REG_OK;
      local_read_data = local_write ? '0 : {status_sample[26:11], 5'd0, status_sample[10:0]};
    end else begin
      local_status = REG_BAD_ADDRESS;
    end
  end

  // core side
  always_ff @(posedge core_clk) begin
    armed_meta <= armed;
    armed_sync <= armed_meta;
    armed_last <= armed_sync;
  end

  // The request levels are held at zero until the power-on reset ends, so a
  // request raised before then keeps waiting for its echo and is taken as an
  // edge afterwards. Later core resets do not stop them, and the edges they
  // show during such a reset are kept (below).
  always_ff @(posedge core_clk)
    if (core_power_on_reset) begin
      freeze_request_meta   <= 1'b0;
      freeze_request_sync   <= 1'b0;
      freeze_request_last   <= 1'b0;
      playback_request_meta <= 1'b0;
      playback_request_sync <= 1'b0;
      playback_request_last <= 1'b0;
    end else begin
      freeze_request_meta   <= freeze_request;
      freeze_request_sync   <= freeze_request_meta;
      freeze_request_last   <= freeze_request_sync;
      playback_request_meta <= playback_request;
      playback_request_sync <= playback_request_meta;
      playback_request_last <= playback_request_sync;
    end

  logic       rearm;
  logic       link_error;
  logic [2:0] requests_now;
  logic       freeze_now;
  logic [2:0] freeze_cause;
  logic       crossing_armed;

  assign rearm        = armed_sync && !armed_last;
  assign link_error   = frame_valid_strobe && !play_crossing
                        && (module_enable & previous_valid & ~frame_valid) != '0;
  assign requests_now = {link_error, freeze_request_sync && !freeze_request_last, spy_freeze};
  assign freeze_now   = read_start && armed_sync && !frozen && crossing_armed && requests != '0;
  assign freeze_cause = requests[0] ? CAUSE_COMMAND : requests[1] ? CAUSE_REGISTER : CAUSE_LINK;

  // freeze
  // Requests are gathered from one crossing start to the next, and the start
  // that ends the crossing acts on them, so the crossing that asked is the
  // last one captured. The host has answered a register request before the
  // core sees it, so a core reset keeps that request and gathers one that
  // arrives during the reset, and the first crossing start after the reset
  // acts on it; the command and link-error requests end with the reset.
  always_ff @(posedge core_clk)
    if (core_power_on_reset || rearm)
      requests <= '0;
    else if (core_reset)
      requests <= {1'b0, requests[1] || requests_now[1], 1'b0};
    else if (read_start)
      requests <= requests_now;
    else
      requests <= requests | requests_now;

  // Only a crossing whose start found the spy armed and not frozen can freeze
  // it. A re-arm inside a crossing would otherwise freeze on a request of a
  // crossing that neither spy took. Before the first crossing start after
  // power-on or a core reset no start has found the spy disarmed, so requests
  // of that time count when the spy is armed and not frozen at that start; a
  // re-arm clears the requests made before it.
  always_ff @(posedge core_clk)
    if (core_reset)
      crossing_armed <= 1'b1;
    else if (read_start)
      crossing_armed <= armed_sync && !frozen && !freeze_now;

  always_ff @(posedge core_clk)
    if (core_reset || play_crossing)
      previous_valid <= '0;
    else if (frame_valid_strobe)
      previous_valid <= frame_valid;

  // A core reset keeps a capture frozen; only power-on clears it.
  always_ff @(posedge core_clk)
    if (core_power_on_reset) begin
      frozen       <= 1'b0;
      cause        <= '0;
      newest_index <= '0;
      newest_bx    <= '0;
    end else begin
      if (rearm) begin
        frozen <= 1'b0;
        cause  <= '0;
      end else if (freeze_now) begin
        frozen <= 1'b1;
        cause  <= freeze_cause;
      end
      if (read_start && capture_next) begin
        newest_index <= crossing_tag[6:0];
        newest_bx    <= crossing_bx;
      end
    end

  assign capture_next   = armed_sync && !frozen && !freeze_now && !play_next;
  assign output_capture = armed_sync && !frozen;

  // playback
  assign play_starting   = play_pending && !playing;
  assign play_next       = play_starting || (playing && play_left != '0);
  assign play_index_next = play_starting ? newest_index + 7'd1 : play_index;

  // The busy level crosses to the host from a flip-flop of its own, so the
  // synchronizer never sees the OR of two flops changing in one clock. A core
  // reset ends a playback, but a playback request that is still pending, or
  // that the host raises during the reset, starts at the first crossing start
  // after it.
  always_ff @(posedge core_clk)
    if (core_power_on_reset) begin
      play_pending  <= 1'b0;
      play_busy     <= 1'b0;
      playing       <= 1'b0;
      play_crossing <= 1'b0;
      play_left     <= '0;
      play_index    <= '0;
    end else if (core_reset) begin
      play_pending  <= play_pending || (playback_request_sync && !playback_request_last);
      play_busy     <= play_pending;
      playing       <= 1'b0;
      play_crossing <= 1'b0;
      play_left     <= '0;
      play_index    <= '0;
    end else begin
      play_busy <= playing || play_pending;
      if (read_start) begin
        playing       <= play_next;
        play_crossing <= play_next;
        if (play_next) begin
          play_index <= play_index_next + 7'd1;
          play_left  <= play_starting ? 7'(PLAY_CROSSINGS - 1) : play_left - 7'd1;
        end
      end
      if (read_start && play_starting)
        play_pending <= 1'b0;
      else if ((spy_playback || (playback_request_sync && !playback_request_last)) && !playing)
        play_pending <= 1'b1;
    end

  // status
  always_ff @(posedge core_clk)
    if (core_power_on_reset) begin
      status_load   <= 1'b0;
      status_toggle <= 1'b0;
      status_word   <= '0;
    end else begin
      status_load <= read_start;
      if (status_load) begin
        status_toggle <= !status_toggle;
        status_word   <= {newest_bx, newest_index, cause, frozen};
      end
    end

  // spies
  tpg_spy_input spy_input (
    .core_clk, .core_reset,
    .read_start, .crossing_tag,
    .slot_read_enable, .slot_read_word, .slot_read_data,
    .frame_valid_strobe, .frame_valid,
    .capture_next, .play_next, .play_index_next,
    .playback_active, .playback_data,
    .host_clk, .host_reset,
    .access_valid (local_valid && input_access),
    .access_address (local_address[13:0]),
    .access_write (local_write),
    .access_data (local_data),
    .refuse_writes (playback_busy),
    .access_done (input_done),
    .access_status (input_status),
    .access_read_data (input_read_data)
  );

  tpg_spy_output spy_output (
    .core_clk, .core_reset,
    .capture (output_capture),
    .write_index (out_write_index),
    .out_write_enable, .out_write_entry, .out_write_data, .out_last_word,
    .host_clk, .host_reset,
    .access_valid (local_valid && output_access),
    .access_address (local_address[12:0]),
    .access_write (local_write),
    .access_done (output_done),
    .access_status (output_status),
    .access_read_data (output_read_data)
  );

endmodule
