// Pair search and centring for the twelve pairs of one side.
// Bit k = 0 of pair p carries bx[p], a square wave with a period of 2^(p+1)
// crossings, and the search follows it at one word phase at a time on all four
// slips until one slip has kept to it for 16 crossings. Centring then scans the
// delay from tap 0 to 120 in steps of 8 and settles in the middle of the longest
// passing run, or 32 taps inside its far edge when an end of the scan cuts it.
// Each pair's state lives in distributed RAM and comes round through a
// four-stage pipeline once per crossing, one pair every two clocks.
module tpg_rx_search #(
  parameter int PAIRS = 12
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic [PAIRS-1:0][3:0] sample,
  input  logic [PAIRS-1:0]      sample_valid,
  input  logic [PAIRS-1:0]      retrain_pending,
  output logic [PAIRS-1:0]      consume,

  output logic [PAIRS-1:0]      set_enable,
  output logic [4:0]            set_boundary,
  output logic [1:0]            set_slip,
  output logic                  set_slip_enable,
  output logic [6:0]            set_steps,
  output logic                  set_load,
  output logic                  set_locked,

  input  logic [3:0]            tap_address,
  output logic [6:0]            tap
);

  localparam int         SLOTS       = 15;
  localparam int         FOLLOW      = 16;
  localparam int         PHASES      = 30;
  localparam logic [6:0] SCAN_STEP   = 7'd8;
  localparam int         SCAN_POINTS = 16;
  localparam int         SCAN_CHECKS = 4;
  localparam int         MIN_POINTS  = 4;
  localparam int         EDGE_RANGE  = 32;

  typedef enum logic [1:0] {
    SEARCH,
    CENTRE,
    CENTRE_SET,
    LOCKED
  } mode_t;

  typedef struct packed {
    logic       level;
    logic [1:0] run;
    logic       known;
    logic       alive;
  } wave_t;

  typedef struct packed {
    logic [1:0]  unused;
    wave_t [3:0] waves;
    logic [3:0]  observed;
    logic [4:0]  tried;
  } search_t;

  typedef struct packed {
    logic [3:0] run_start;
    logic [3:0] best_start;
    logic       level;
    logic [1:0] run;
    logic [3:0] point;
    logic [1:0] checks;
    logic [4:0] run_length;
    logic [4:0] best_length;
    logic [3:0] best_end;
  } centre_t;

  typedef struct packed {
    mode_t       mode;
    logic [4:0]  boundary;
    logic [1:0]  slip;
    logic [6:0]  target;
    logic [6:0]  search_tap;
    logic [30:0] work;
  } state_t;

  // Schedule: pair n is read at slot n, stage 0
  logic [3:0] slot;
  logic       stage;
  logic [1:0] kind;
  logic       initialising;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot         <= '0;
      stage        <= 1'b0;
      kind         <= '0;
      initialising <= 1'b1;
    end else begin
      stage <= ~stage;
      if (stage) begin
        slot <= slot == 4'(SLOTS - 1) ? '0 : slot + 4'd1;
        kind <= slot == 4'(SLOTS - 1) || kind == 2'd2 ? '0 : kind + 2'd1;
        if (slot == 4'(SLOTS - 1))
          initialising <= 1'b0;
      end
    end
  end

  // Read
  // The pair drops its sample on the same edge as we take it, and keeps one
  // that arrives on that edge for the next round.
  state_t     memory [16];
  logic       read_active;
  state_t     read_state;
  logic [3:0] read_pair;
  logic [1:0] read_kind;
  logic [3:0] read_bits;
  logic       read_valid;
  logic       read_retrain;
  logic       read_initialising;

  // The pairs share our reset and ignore consume while in it, so the reset
  // stays off this wide output.
  assign consume = !stage && slot < 4'(PAIRS) ? PAIRS'(1) << slot : '0;

  always_ff @(posedge clk) begin
    read_active <= !reset && !stage && slot < 4'(PAIRS);
    if (!stage) begin
      read_state        <= memory[slot];
      read_pair         <= slot;
      read_kind         <= kind;
      read_bits         <= sample[slot];
      read_valid        <= sample_valid[slot];
      read_retrain      <= retrain_pending[slot];
      read_initialising <= initialising;
    end
  end

  // Check: follow the wave on every slip, or test one centring point
  function automatic wave_t wave_start(logic value);
    wave_t next;
    next.level = value;
    next.run   = '0;
    next.known = 1'b0;
    next.alive = 1'b1;
    return next;
  endfunction

  function automatic wave_t wave_follow(wave_t wave, logic value, logic [1:0] last);
    wave_t next = wave;
    if (value == wave.level) begin
      if (wave.run == last)
        next.alive = 1'b0;
      else
        next.run = wave.run + 2'd1;
    end else begin
      if (wave.known && wave.run != last)
        next.alive = 1'b0;
      else begin
        next.level = value;
        next.run   = '0;
        next.known = 1'b1;
      end
    end
    if (!wave.alive)
      next.alive = 1'b0;
    return next;
  endfunction

  logic [1:0] run_last;
  search_t    search_view;
  centre_t    centre_view;
  search_t    search_next;
  centre_t    centre_next;
  logic [3:0] accepted;
  logic       point_pass;
  logic       point_done;
  logic       best_update;
  logic [4:0] length_next;
  logic [4:0] units_kept;
  logic [4:0] units_new;

  // Centre of a run of scan points, in units of four taps
  // A run that reaches one end of the scan may go on beyond it, so we set the
  // delay 32 taps inside its far edge instead of at its middle. That is half
  // the narrowest passing range (24 taps) and one scan step more, because the
  // point just past the edge of the eye passes its four crossings by chance
  // more often than not. Such a cut run needs five points to keep the delay
  // inside the scan, and a shorter one is retried like a failed centring.
  function automatic logic [4:0] run_centre(logic [3:0] first, logic [3:0] last);
    if (first == 4'd0 && last != 4'(SCAN_POINTS - 1))
      return {last, 1'b0} - 5'(EDGE_RANGE / 4);
    else if (last == 4'(SCAN_POINTS - 1) && first != 4'd0)
      return {first, 1'b0} + 5'(EDGE_RANGE / 4);
    else
      return 5'(first) + 5'(last);
  endfunction

  // Both candidate centres come from the word as read, so only a select
  // follows the pass decision.
  assign units_kept = run_centre(centre_view.best_start, centre_view.best_end);
  assign units_new  = run_centre(centre_view.run_start, centre_view.point);

  assign run_last    = read_kind == 2'd0 ? 2'd0 : read_kind == 2'd1 ? 2'd1 : 2'd3;
  assign search_view = search_t'(read_state.work);
  assign centre_view = centre_t'(read_state.work);

  always_comb begin
    search_next = search_view;
    for (int s = 0; s < 4; s++) begin
      search_next.waves[s] = search_view.observed == 4'd0 ? wave_start(read_bits[s])
                                                          : wave_follow(search_view.waves[s], read_bits[s], run_last);
      accepted[s] = search_next.waves[s].alive && search_next.waves[s].known;
    end
    if (search_view.observed != 4'(FOLLOW - 1))
      accepted = '0;
    search_next.observed = search_view.observed + 4'd1;

    // The wave is predicted every crossing, and a point needs four good ones
    centre_next       = centre_view;
    centre_next.level = centre_view.run == run_last ? ~centre_view.level : centre_view.level;
    centre_next.run   = centre_view.run == run_last ? 2'd0 : centre_view.run + 2'd1;
    point_pass        = read_bits[read_state.slip] == centre_next.level;
    point_done        = !point_pass || centre_view.checks == 2'(SCAN_CHECKS - 1);
    length_next       = centre_view.run_length + 5'd1;
    best_update       = read_valid && point_done && point_pass
                        && centre_view.run_length >= centre_view.best_length;
    if (read_valid) begin
      centre_next.checks = centre_view.checks + 2'd1;
      if (point_done) begin
        centre_next.checks     = '0;
        centre_next.point      = centre_view.point + 4'd1;
        centre_next.run_length = point_pass ? length_next : '0;
        if (!point_pass)
          centre_next.run_start = centre_view.point + 4'd1;
        if (best_update) begin
          centre_next.best_length = length_next;
          centre_next.best_start  = centre_view.run_start;
          centre_next.best_end    = centre_view.point;
        end
      end
    end
  end

  logic       check_active;
  state_t     check_state;
  logic [3:0] check_pair;
  logic       check_valid;
  logic       check_retrain;
  logic       check_initialising;
  search_t    check_search;
  centre_t    check_centre;
  logic [4:0] check_units;
  logic [3:0] check_accepted;
  logic       check_dead;
  logic       check_follow_done;
  logic       check_point_done;
  logic       check_last_point;

  // Work in flight when a reset arrives is dropped here and at the write, so
  // that a reset of one clock leaves no stale setting in a pair.
  always_ff @(posedge clk) begin
    check_active <= read_active && !reset;
    if (read_active) begin
      check_state        <= read_state;
      check_pair         <= read_pair;
      check_valid        <= read_valid;
      check_retrain      <= read_retrain;
      check_initialising <= read_initialising;
      check_search       <= search_next;
      check_centre       <= centre_next;
      check_units        <= best_update ? units_new : units_kept;
      check_accepted     <= accepted;
      check_dead         <= {search_next.waves[3].alive, search_next.waves[2].alive,
                             search_next.waves[1].alive, search_next.waves[0].alive} == 4'd0;
      check_follow_done  <= search_view.observed == 4'(FOLLOW - 1);
      check_point_done   <= read_valid && point_done;
      check_last_point   <= centre_view.point == 4'(SCAN_POINTS - 1);
    end
  end

  // Decide the next state
  logic [1:0] accepted_slip;
  logic [4:0] word_above;
  logic [4:0] word_below;
  logic [6:0] search_retry;
  logic [6:0] centre_retry;
  state_t     next;
  logic       slip_write;
  logic       scan_step;

  assign word_above = check_state.boundary == 5'(PHASES - 1) ? '0 : check_state.boundary + 5'd1;
  assign word_below = check_state.boundary == 5'd0 ? 5'(PHASES - 1) : check_state.boundary - 5'd1;

  // Retry taps
  // A bit is about 83 taps, so 40 taps past tap 127 would wrap to within 5 taps
  // of the phase that just failed. From tap 88 up we step 80 instead, about half
  // a bit the other way. A failed centring most often had its eye cut off at one
  // end of the scan, so it retries one bit (80 taps) further in. The steps are
  // added in units of 8 and 16 taps, which keeps them to a few LUTs.
  assign search_retry = {check_state.target[6:3] + (check_state.target[6:3] > 4'd10 ? 4'd10 : 4'd5),
                         check_state.target[2:0]};
  assign centre_retry = {check_state.search_tap[6:4] + (check_state.search_tap[6] ? 3'd3 : 3'd5),
                         check_state.search_tap[3:0]};

  always_comb begin
  // Decide the next state
    accepted_slip = check_accepted[3] ? 2'd3 : check_accepted[2] ? 2'd2 : check_accepted[1] ? 2'd1 : 2'd0;

    next       = check_state;
    slip_write = 1'b0;
    scan_step  = 1'b0;

    // Clear round: every pair gets the idle state, whatever its word holds
    if (check_initialising)
      next = '0;
    else if (check_retrain) begin
      next.mode     = SEARCH;
      next.boundary = word_above;
      next.work     = '0;
    end else begin
      case (check_state.mode)
        // We step the word phase down and take the latest slip that follows,
        // because in a quiet module the last CRC bits of the previous frame,
        // two or three bits earlier, can follow the wave for 16 crossings too.
        SEARCH:
          if (!check_valid)
            next.work = search_t'{waves: check_search.waves, observed: '0, tried: check_search.tried, unused: '0};
          else if (check_accepted != 4'd0) begin
            next.mode       = CENTRE;
            next.slip       = accepted_slip;
            next.search_tap = check_state.target;
            next.target     = '0;
            next.work       = centre_t'{level: check_search.waves[accepted_slip].level,
                                        run: check_search.waves[accepted_slip].run, default: '0};
            slip_write      = 1'b1;
          end else if (check_dead || check_follow_done) begin
            next.boundary = word_below;
            next.work     = search_t'{waves: check_search.waves, observed: '0, unused: '0,
                                      tried: check_search.tried == 5'(PHASES - 1) ? '0
                                                                                : check_search.tried + 5'd1};
            if (check_search.tried == 5'(PHASES - 1))
              next.target = search_retry;
          end else
            next.work = check_search;

        CENTRE: begin
          next.work = check_centre;
          if (check_point_done) begin
            if (!check_last_point) begin
              next.target = check_state.target + SCAN_STEP;
              scan_step   = 1'b1;
            // A cut run of exactly four points ends at point 3 or 15.
            end else if (check_centre.best_length > 5'(MIN_POINTS)
                         || (check_centre.best_length == 5'(MIN_POINTS)
                             && check_centre.best_end != 4'(MIN_POINTS - 1)
                             && check_centre.best_end != 4'(SCAN_POINTS - 1))) begin
              next.mode   = CENTRE_SET;
              next.target = {check_units, 2'b00};
            end else begin
              next.mode     = SEARCH;
              next.boundary = word_above;
              next.target   = centre_retry;
              next.work     = '0;
            end
          end
        end

        CENTRE_SET: begin
          next.work = check_centre;
          if (check_valid)
            next.mode = LOCKED;
        end

        default: ;
      endcase
    end
  end

  logic       decide_active;
  state_t     decide_next;
  mode_t      decide_old_mode;
  logic [4:0] decide_old_boundary;
  logic [6:0] decide_old_target;
  logic       decide_scan_step;
  logic [3:0] decide_pair;
  logic       decide_slip_write;
  logic       decide_forced;

  always_ff @(posedge clk) begin
    decide_active <= check_active && !reset;
    if (check_active) begin
      decide_next       <= next;
      decide_old_mode     <= check_state.mode;
      decide_old_boundary <= check_state.boundary;
      decide_old_target   <= check_state.target;
      decide_scan_step  <= scan_step;
      decide_pair       <= check_pair;
      decide_slip_write <= slip_write;
      decide_forced     <= check_initialising || check_retrain;
    end
  end

  // Write back, and set the pair a clock later
  // The delay only ever steps up: a scan point adds 8 taps, and every other
  // move reloads tap 0 and steps up to the new target. The compares that decide
  // whether the pair hears of the change are registered first, which is safe
  // because the pair is read again only 30 clocks later.
  logic [6:0] taps [16];

  always_ff @(posedge clk) begin
    if (decide_active && !reset) begin
      memory[decide_pair] <= decide_next;
      taps[decide_pair]   <= decide_next.target;
    end
    tap <= taps[tap_address];
  end

  logic       apply_active;
  logic       apply_forced;
  logic       apply_target_changed;
  logic       apply_mode_changed;
  logic       apply_boundary_changed;
  logic [3:0] apply_pair;
  logic [4:0] apply_boundary;
  logic [1:0] apply_slip;
  logic       apply_slip_write;
  logic [6:0] apply_target;
  logic       apply_scan_step;
  logic       apply_locked;
  logic       move;

  always_ff @(posedge clk) begin
    apply_active           <= decide_active && !reset;
    apply_forced           <= decide_forced;
    apply_target_changed   <= decide_next.target != decide_old_target;
    apply_mode_changed     <= decide_next.mode != decide_old_mode;
    apply_boundary_changed <= decide_next.boundary != decide_old_boundary;
    apply_pair             <= decide_pair;
    apply_boundary         <= decide_next.boundary;
    apply_slip             <= decide_next.slip;
    apply_slip_write       <= decide_slip_write;
    apply_target           <= decide_next.target;
    apply_scan_step        <= decide_scan_step;
    apply_locked           <= decide_next.mode == LOCKED;
  end

  // A forced write sends no move. In the clear round the old target is read
  // from a word that may hold anything, and the pair's own reset has already
  // loaded tap 0. A retrain keeps its target.
  assign move = !apply_forced && apply_target_changed;

  always_ff @(posedge clk) begin
    set_enable <= '0;
    if (apply_active && !reset
        && (apply_forced || move || apply_mode_changed || apply_boundary_changed)) begin
      set_enable      <= PAIRS'(1) << apply_pair;
      set_boundary    <= apply_boundary;
      set_slip        <= apply_slip;
      set_slip_enable <= apply_slip_write;
      set_steps       <= apply_scan_step ? SCAN_STEP : move ? apply_target : '0;
      set_load        <= move && !apply_scan_step;
      set_locked      <= apply_locked;
    end
  end

endmodule
