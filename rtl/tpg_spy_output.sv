// Output spy: the last 128 output frames as the core writes them to the
// output slot buffer. A row of 144 bits holds one 128-bit slot entry, and the
// 16 spare bits of rows 0 to 3 hold word 16, so a crossing takes eight rows.
// The host reads 32-bit halves of the words through the second port.
module tpg_spy_output
  import tpg_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_reset,

  input  logic               capture,
  input  logic [6:0]         write_index,
  input  logic               out_write_enable,
  input  logic [3:0]         out_write_entry,
  input  logic [127:0]       out_write_data,
  input  logic [63:0]        out_last_word,

  // host window, 0xC000 + 64i + j
  input  logic               host_clk,
  input  logic               host_reset,
  input  logic               access_valid,
  input  logic [12:0]        access_address,
  input  logic               access_write,
  output logic               access_done,
  output logic [2:0]         access_status,
  output logic [31:0]        access_read_data
);

  (* ram_style = "block" *) logic [143:0] memory [1024];

  // core side
  // The capture is decided once per frame, at entry 0, and held to entry 7, so
  // every index holds one whole frame: the one written while the spy captured,
  // or the older one it held before.
  logic        frame_capture;
  logic        core_write;
  logic [15:0] spare;

  always_ff @(posedge core_clk)
    if (core_reset)
      frame_capture <= 1'b0;
    else if (out_write_enable && out_write_entry == 4'd0)
      frame_capture <= capture;

  always_comb begin
    core_write = (out_write_entry == 4'd0 ? capture : frame_capture)
                 && out_write_enable && !out_write_entry[3];
    spare      = '0;
    for (int row = 0; row < 4; row++)
      if (out_write_entry == 4'(row))
        spare = out_last_word[16 * row +: 16];
  end

  always_ff @(posedge core_clk)
    if (core_write)
      memory[{write_index, out_write_entry[2:0]}] <= {spare, out_write_data};

  // host side
  // Word j of the window is half j mod 2 of output word j / 2. Words 0 to 15
  // come from one row, and each half of word 16 from the spare bits of two.
  typedef enum logic [1:0] {HOST_IDLE, HOST_FIRST, HOST_SECOND, HOST_DONE} host_state_t;

  host_state_t  host_state;
  logic [6:0]   host_crossing;
  logic [5:0]   host_word;
  logic [2:0]   host_row;
  logic         host_read;
  logic [143:0] row_data;
  logic [15:0]  spare_high;
  logic [31:0]  half;

  logic [6:0] read_crossing;

  assign read_crossing = host_state == HOST_IDLE ? access_address[12:6] : host_crossing;

  always_ff @(posedge host_clk)
    if (host_read)
      row_data <= memory[{read_crossing, host_row}];

  always_comb begin
    host_read = host_state == HOST_IDLE && access_valid && !access_done
                || host_state == HOST_FIRST && host_word[5];
    if (host_state == HOST_IDLE)
      host_row = access_address[5] ? {1'b0, !access_address[0], 1'b1} : access_address[4:2];
    else
      host_row = {1'b0, !host_word[0], 1'b0};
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
            host_crossing <= access_address[12:6];
            host_word     <= access_address[5:0];
            host_state    <= (access_write || access_address[5:0] > 6'd33) ? HOST_DONE : HOST_FIRST;
          end
        HOST_FIRST: begin
          spare_high <= row_data[143:128];
          host_state <= host_word[5] ? HOST_SECOND : HOST_DONE;
        end
        HOST_SECOND:
          host_state <= HOST_DONE;
        default: begin
          access_done <= 1'b1;
          host_state  <= HOST_IDLE;
        end
      endcase
    end

  // Rows 3 and 2 give the upper half of word 16, rows 1 and 0 the lower half.
  logic host_write;

  always_ff @(posedge host_clk)
    if (host_state == HOST_IDLE && access_valid && !access_done)
      host_write <= access_write;

  always_comb begin
    half = row_data[32 * (3 - int'(host_word[1:0])) +: 32];
    if (host_word[5])
      half = {spare_high, row_data[143:128]};
    access_status    = host_write ? REG_READ_ONLY : REG_OK;
    access_read_data = (host_write || host_word > 6'd33) ? '0 : half;
  end

endmodule
