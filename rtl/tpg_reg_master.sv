// Register bus master: address decode, the host-local port, and the host side
// of the four-phase handshake into every target domain
//
// An access to a target waits for the acknowledge of the previous one to
// drop, raises the request, and answers in the clock the acknowledge comes
// through. A reset of the target sets a flag here asynchronously, so a reset
// of any length is seen, and the flag holds the request cleared until the
// access has been answered. Once the flag comes through its synchronizer we
// give the acknowledge two more clocks before we answer status 1. The timeout
// counts from the start of the access.
module tpg_reg_master
  import tpg_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        access_valid,
  input  logic [15:0] access_address,
  input  logic        access_write,
  input  logic [31:0] access_data,
  output logic        access_done,
  output logic [2:0]  access_status,
  output logic [31:0] access_read_data,

  output logic        local_valid,
  output logic [15:0] local_address,
  output logic        local_write,
  output logic [31:0] local_data,
  input  logic        local_done,
  input  logic [2:0]  local_status,
  input  logic [31:0] local_read_data,

  output logic [15:0] target_address,
  output logic        target_write,
  output logic [31:0] target_data,

  output logic [REG_TARGETS-1:0]       target_request,
  input  logic [REG_TARGETS-1:0]       target_acknowledge,
  input  logic [REG_TARGETS-1:0][31:0] target_read_data,
  input  logic [REG_TARGETS-1:0][2:0]  target_status,
  input  logic [REG_TARGETS-1:0]       target_reset
);

  localparam int TARGET_W = $clog2(REG_TARGETS);

  typedef enum logic [2:0] {
    IDLE,
    LOCAL,
    WAIT_DROP,
    WAIT_ACK,
    ANSWERED
  } state_t;

  state_t              state;
  logic [TARGET_W-1:0] target;
  logic [7:0]          elapsed;
  logic [1:0]          settle;
  logic                timeout;

  // address decode
  logic                local_hit, target_hit;
  logic [TARGET_W-1:0] target_index;

  always_comb begin
    local_hit    = 1'b0;
    target_hit   = 1'b1;
    target_index = TARGET_W'(TARGET_CORE);
    case (access_address[15:8])
      8'h00, 8'h06: begin local_hit = 1'b1; target_hit = 1'b0; end
      8'h01:        target_index = TARGET_W'(TARGET_REF);
      8'h02:        target_index = TARGET_W'(TARGET_RX_LEFT);
      8'h03:        target_index = TARGET_W'(TARGET_RX_RIGHT);
      8'h04, 8'h10, 8'h11, 8'h12, 8'h13: target_index = TARGET_W'(TARGET_CORE);
      8'h05:        target_index = TARGET_W'(TARGET_TX);
      default: begin
        target_hit = 1'b0;
        local_hit  = access_address[15:14] == 2'b10 || access_address[15:13] == 3'b110;
      end
    endcase
  end

  // synchronizers
  logic [REG_TARGETS-1:0] reset_flag, flag_release;
  logic [REG_TARGETS-1:0] reset_meta, reset_seen;
  logic [REG_TARGETS-1:0] acknowledge_meta, acknowledge_seen;

  always_ff @(posedge clk) begin
    reset_meta       <= reset_flag;
    reset_seen       <= reset_meta;
    acknowledge_meta <= target_acknowledge;
    acknowledge_seen <= acknowledge_meta;
  end

  // reset flags and requests of each target
  logic busy, raise, answer;

  assign busy = state == WAIT_DROP || state == WAIT_ACK;

  for (genvar t = 0; t < REG_TARGETS; t++) begin : targets
    logic flag, request, request_clear;

    assign flag_release[t]   = !(busy && target == TARGET_W'(t));
    assign request_clear     = flag || reset;
    assign reset_flag[t]     = flag;
    assign target_request[t] = request;

    // Only the release of the target's reset is asynchronous to us, and the
    // flag's input is then low only while no access to this target is open,
    // so its request stays low through a late release.
    always_ff @(posedge clk or posedge target_reset[t]) begin
      if (target_reset[t])
        flag <= 1'b1;
      else if (flag_release[t])
        flag <= 1'b0;
    end

    always_ff @(posedge clk or posedge request_clear) begin
      if (request_clear)
        request <= 1'b0;
      else if (raise && target == TARGET_W'(t))
        request <= 1'b1;
      else if (answer)
        request <= 1'b0;
    end
  end

  // access sequence
  assign timeout = elapsed == 8'hFF;
  assign raise   = state == WAIT_DROP && !reset_seen[target] && !timeout && !acknowledge_seen[target];
  assign answer  = (state == WAIT_DROP && (reset_seen[target] || timeout))
                || (state == WAIT_ACK && (acknowledge_seen[target] || settle == 2'd2 || timeout));

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state       <= IDLE;
      target      <= '0;
      elapsed     <= 8'd0;
      settle      <= 2'd0;
      local_valid <= 1'b0;
      access_done <= 1'b0;
    end else begin
      access_done <= 1'b0;
      elapsed     <= elapsed + 8'd1;

      case (state)
        IDLE:
          if (access_valid && !access_done) begin
            elapsed <= 8'd0;
            settle  <= 2'd0;
            target  <= target_index;
            if (local_hit) begin
              local_valid <= 1'b1;
              state       <= LOCAL;
            end else if (target_hit) begin
              state <= WAIT_DROP;
            end else begin
              access_done <= 1'b1;
              state       <= ANSWERED;
            end
          end

        LOCAL:
          if (local_done) begin
            local_valid <= 1'b0;
            access_done <= 1'b1;
            state       <= ANSWERED;
          end

        WAIT_DROP:
          if (answer) begin
            access_done <= 1'b1;
            state       <= ANSWERED;
          end else if (raise) begin
            state <= WAIT_ACK;
          end

        WAIT_ACK: begin
          if (reset_seen[target] && settle != 2'd2)
            settle <= settle + 2'd1;
          if (answer) begin
            access_done <= 1'b1;
            state       <= ANSWERED;
          end
        end

        default:
          state <= IDLE;
      endcase
    end
  end

  // answers and bus lines
  always_ff @(posedge clk) begin
    if (state == IDLE && access_valid && !access_done) begin
      target_address <= access_address;
      target_write   <= access_write;
      target_data      <= access_data;
      access_status    <= REG_BAD_ADDRESS;
      access_read_data <= 32'd0;
    end

    if (state == LOCAL && local_done) begin
      access_status    <= local_status;
      access_read_data <= local_read_data;
    end

    if (answer) begin
      access_read_data <= 32'd0;
      if (state == WAIT_ACK && acknowledge_seen[target]) begin
        access_status    <= target_status[target];
        access_read_data <= target_read_data[target];
      end else if (reset_seen[target] && (state == WAIT_DROP || settle == 2'd2))
        access_status <= REG_TARGET_RESET;
      else
        access_status <= REG_TIMEOUT;
    end
  end

  assign local_address = target_address;
  assign local_write   = target_write;
  assign local_data    = target_data;

endmodule
