// Packet engine of the host bridge: one packet at a time, in arrival order
//
// A packet's fields are shifted in byte by byte and then carried out as one
// register access, or as a stream of accesses for a block. The answer leaves
// through a six-byte shift register, and a block read refills it from a one-word
// prefetch while the next word is fetched. An unknown code is answered and the
// line is then dropped until it has been idle for IDLE_CLOCKS, and a packet that
// stops for IDLE_CLOCKS is answered with a packet timeout.
module tpg_host_packets
  import tpg_pkg::*;
#(
  parameter int IDLE_CLOCKS = 60_000
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        rx_valid,
  input  logic [7:0]  rx_byte,
  output logic        rx_ready,

  output logic        tx_valid,
  output logic [7:0]  tx_byte,
  input  logic        tx_ready,

  output logic        access_valid,
  output logic [15:0] access_address,
  output logic        access_write,
  output logic [31:0] access_data,
  input  logic        access_done,
  input  logic [2:0]  access_status,
  input  logic [31:0] access_read_data,

  output logic        bridge_error_pulse
);

  localparam logic [7:0] UNKNOWN_CODE   = 8'hFF;
  localparam logic [7:0] PACKET_TIMEOUT = 8'hFE;
  localparam logic [7:0] STATUS_UNKNOWN = 8'h05;
  localparam logic [7:0] STATUS_TIMEOUT = 8'h06;
  localparam int         IDLE_W         = $clog2(IDLE_CLOCKS);
  localparam logic [IDLE_W-1:0] IDLE_LAST = IDLE_W'(IDLE_CLOCKS - 1);
  localparam int         BLOCK_MAX      = 4096;

  typedef enum logic [3:0] {
    IDLE,
    FIELDS,
    EXECUTE,
    SINGLE,
    READ_FIRST,
    READ_STREAM,
    WRITE_STREAM,
    SEND,
    SEND_THEN_DROP,
    DROP
  } state_t;

  state_t      state;
  logic [2:0]  code;
  logic [47:0] fields;
  logic [2:0]  fields_left;
  logic [IDLE_W-1:0] idle;
  logic        idle_over;

  // block registers
  logic [15:0] words_left;
  logic [12:0] fetch_left;
  logic [31:0] prefetch;
  logic        prefetch_full;
  logic [23:0] word;
  logic [1:0]  word_bytes;
  logic [2:0]  block_status;

  // answer shift register
  logic [47:0] answer;
  logic [2:0]  answer_count;
  logic        answer_free;

  assign tx_valid    = answer_count != 3'd0;
  assign tx_byte     = answer[47:40];
  assign answer_free = answer_count == 3'd0 || (answer_count == 3'd1 && tx_ready);
  assign idle_over   = idle == IDLE_LAST;

  // block bounds: first and last word in one spy window
  logic [15:0] block_first, block_count;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] block_last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        block_ok;

  function automatic logic in_window(input logic [2:0] top, input logic input_window);
    return input_window ? top[2:1] == 2'b10 : top == 3'b110;
  endfunction

  assign block_first = fields[31:16];
  assign block_count = fields[15:0];
  assign block_last  = {1'b0, block_first} + {1'b0, block_count} - 17'd1;
  assign block_ok    = block_count != 16'd0 && block_count <= 16'(BLOCK_MAX) && !block_last[16]
                       && ((in_window(block_first[15:13], 1'b1) && in_window(block_last[15:13], 1'b1))
                        || (in_window(block_first[15:13], 1'b0) && in_window(block_last[15:13], 1'b0)));

  // receive side
  logic word_complete;

  always_comb begin
    case (state)
      IDLE, FIELDS, DROP: rx_ready = 1'b1;
      WRITE_STREAM:       rx_ready = words_left != 16'd0 && !(word_bytes == 2'd3 && access_valid);
      default:            rx_ready = 1'b0;
    endcase
  end

  assign word_complete = state == WRITE_STREAM && rx_valid && rx_ready && word_bytes == 2'd3;

  // answer loads
  logic        answer_load, answer_error;
  logic [47:0] answer_next;
  logic [2:0]  answer_length;

  always_comb begin
    answer_load   = 1'b0;
    answer_error  = 1'b0;
    answer_next   = '0;
    answer_length = 3'd2;
    case (state)
      IDLE:
        if (rx_valid && rx_byte > 8'h04) begin
          answer_load  = 1'b1;
          answer_error = 1'b1;
          answer_next  = {UNKNOWN_CODE, STATUS_UNKNOWN, 32'd0};
        end
      FIELDS:
        if (!rx_valid && idle_over) begin
          answer_load  = 1'b1;
          answer_error = 1'b1;
          answer_next  = {PACKET_TIMEOUT, STATUS_TIMEOUT, 32'd0};
        end
      EXECUTE:
        if ((code == 3'd3 && !block_ok) || (code == 3'd4 && block_count == 16'd0)) begin
          answer_load = 1'b1;
          answer_next = {5'b10000, code, 5'd0, REG_BAD_ADDRESS, 32'd0};
        end
      SINGLE:
        if (access_done) begin
          answer_load   = 1'b1;
          answer_next   = {5'b10000, code, 5'd0, access_status, access_read_data};
          answer_length = code == 3'd1 ? 3'd6 : 3'd2;
        end
      READ_FIRST:
        if (access_done) begin
          answer_load = 1'b1;
          answer_next = {8'h83, 5'd0, access_status, 32'd0};
        end
      READ_STREAM:
        if (prefetch_full && answer_free) begin
          answer_load   = 1'b1;
          answer_next   = {prefetch, 16'd0};
          answer_length = 3'd4;
        end
      WRITE_STREAM:
        if (!access_valid && words_left == 16'd0) begin
          answer_load = 1'b1;
          answer_next = {8'h84, 5'd0, block_status, 32'd0};
        end else if (!access_valid && !rx_valid && rx_ready && idle_over) begin
          answer_load  = 1'b1;
          answer_error = 1'b1;
          answer_next  = {PACKET_TIMEOUT, STATUS_TIMEOUT, 32'd0};
        end
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      answer_count <= 3'd0;
    end else if (answer_load) begin
      answer_count <= answer_length;
    end else if (tx_valid && tx_ready) begin
      answer_count <= answer_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_load)
      answer <= answer_next;
    else if (tx_valid && tx_ready)
      answer <= {answer[39:0], 8'd0};
  end

  // packet sequence
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state              <= IDLE;
      code               <= 3'd0;
      fields_left        <= 3'd0;
      idle               <= '0;
      access_valid       <= 1'b0;
      access_write       <= 1'b0;
      prefetch_full      <= 1'b0;
      words_left         <= 16'd0;
      fetch_left         <= 13'd0;
      word_bytes         <= 2'd0;
      block_status       <= REG_OK;
      bridge_error_pulse <= 1'b0;
    end else begin
      bridge_error_pulse <= answer_error;

      // idle clocks while we wait for a byte
      if (rx_valid && rx_ready)
        idle <= '0;
      else if (rx_ready && !idle_over)
        idle <= idle + 1'b1;

      if (access_done)
        access_valid <= 1'b0;

      case (state)
        IDLE:
          if (rx_valid) begin
            code <= rx_byte[2:0];
            case (rx_byte)
              8'h00:        ;
              8'h01:        begin fields_left <= 3'd2; state <= FIELDS; end
              8'h02:        begin fields_left <= 3'd6; state <= FIELDS; end
              8'h03, 8'h04: begin fields_left <= 3'd4; state <= FIELDS; end
              default:      state <= SEND_THEN_DROP;
            endcase
          end

        FIELDS:
          if (rx_valid) begin
            fields_left <= fields_left - 3'd1;
            if (fields_left == 3'd1)
              state <= EXECUTE;
          end else if (idle_over) begin
            state <= SEND;
          end

        EXECUTE:
          case (code)
            3'd1, 3'd2: begin
              access_valid <= 1'b1;
              access_write <= code == 3'd2;
              state        <= SINGLE;
            end
            3'd3:
              if (block_ok) begin
                access_valid <= 1'b1;
                access_write <= 1'b0;
                fetch_left   <= block_count[12:0] - 13'd1;
                words_left   <= block_count;
                state        <= READ_FIRST;
              end else begin
                state <= SEND;
              end
            default:
              if (block_count == 16'd0) begin
                state <= SEND;
              end else begin
                access_write <= 1'b1;
                words_left   <= block_count;
                word_bytes   <= 2'd0;
                block_status <= block_ok ? REG_OK : REG_BAD_ADDRESS;
                state        <= WRITE_STREAM;
              end
          endcase

        SINGLE:
          if (access_done)
            state <= SEND;

        READ_FIRST:
          if (access_done) begin
            if (access_status == REG_OK) begin
              prefetch_full <= 1'b1;
              state         <= READ_STREAM;
            end else begin
              state <= SEND;
            end
          end

        // The status byte went out with the first word, so a later word
        // that fails is sent as the local port returned it.
        READ_STREAM: begin
          if (answer_load) begin
            prefetch_full <= 1'b0;
            words_left    <= words_left - 16'd1;
          end
          if (access_done) begin
            prefetch_full <= 1'b1;
            fetch_left    <= fetch_left - 13'd1;
          end else if (!access_valid && fetch_left != 13'd0 && (!prefetch_full || answer_load)) begin
            access_valid <= 1'b1;
          end
          if (words_left == 16'd0)
            state <= SEND;
        end

        // After a failed word the rest of the block is received and dropped.
        WRITE_STREAM: begin
          if (rx_valid && rx_ready) begin
            word_bytes <= word_bytes + 2'd1;
            if (word_complete) begin
              words_left <= words_left - 16'd1;
              if (block_status == REG_OK)
                access_valid <= 1'b1;
            end
          end
          if (access_done && access_status != REG_OK)
            block_status <= access_status;
          if (answer_load)
            state <= SEND;
        end

        SEND:
          if (answer_count == 3'd0)
            state <= IDLE;

        SEND_THEN_DROP:
          if (answer_count == 3'd0)
            state <= DROP;

        DROP:
          if (!rx_valid && idle_over)
            state <= IDLE;

        default:
          state <= IDLE;
      endcase
    end
  end

  // fields, addresses and data words
  always_ff @(posedge clk) begin
    if (rx_valid && rx_ready && state == FIELDS)
      fields <= {fields[39:0], rx_byte};

    if (rx_valid && rx_ready && state == WRITE_STREAM)
      word <= {word[15:0], rx_byte};

    if (state == EXECUTE) begin
      access_address <= code == 3'd1 ? fields[15:0] : code == 3'd2 ? fields[47:32] : fields[31:16];
      access_data    <= fields[31:0];
    end else if (access_done && (state == READ_STREAM || state == READ_FIRST || state == WRITE_STREAM)) begin
      access_address <= access_address + 16'd1;
    end

    if (word_complete)
      access_data <= {word[23:0], rx_byte};

    if (access_done)
      prefetch <= access_read_data;
  end

endmodule
