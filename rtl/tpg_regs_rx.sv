// Link registers of the four modules of one rx side, 16 words per module
module tpg_regs_rx
  import tpg_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        request,
  input  logic [15:0] address,
  input  logic        write,
  input  logic [31:0] data,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic [2:0]  status,

  input  logic [3:0]  module_enable_async,
  output logic [3:0]  module_enable,
  output logic [3:0]  retrain_request,

  input  logic [3:0]  module_locked,
  input  logic [11:0] pair_locked,
  output logic [3:0]  tap_address,
  input  logic [6:0]  tap,
  input  logic [1:0]  tap_slip,
  input  logic [4:0]  tap_word_phase,
  output logic [3:0]  counter_address,
  input  logic [31:0] counter_data,
  output logic        counter_clear_one,
  input  logic        counter_clear_done
);

  localparam logic [3:0] LINK_STATUS       = 4'd0;
  localparam logic [3:0] CRC_ERRORS        = 4'd1;
  localparam logic [3:0] FRAMES            = 4'd4;
  localparam logic [3:0] LINK_CONTROL      = 4'd5;
  localparam logic [3:0] PAIR_SETTING      = 4'd6;
  localparam logic [3:0] LAST_SETTING      = 4'd8;

  // module enable from the core register
  // Each bit is a static level and is taken on its own, so two flip-flops
  // per bit are enough.
  (* async_reg = "true" *) logic [3:0] enable_meta;
  (* async_reg = "true" *) logic [3:0] enable_sync;

  always_ff @(posedge clk) begin
    enable_meta <= module_enable_async;
    enable_sync <= enable_meta;
  end

  assign module_enable = enable_sync;

  logic        access_valid;
  logic [15:0] access_address;
  logic        access_write;
  logic [31:0] access_data;
  logic        access_done;
  logic [2:0]  access_status;
  logic [31:0] access_read_data;

  tpg_reg_target target (
    .clk, .reset,
    .request, .address, .write, .data, .acknowledge, .read_data, .status,
    .access_valid, .access_address, .access_write, .access_data,
    .access_done, .access_status, .access_read_data
  );

  // address fields
  logic       access_taken;
  logic [1:0] module_index;
  logic [3:0] word;
  logic       present;
  logic       counter;

  assign module_index = access_address[5:4];
  assign word         = access_address[3:0];
  assign present      = access_address[7:6] == 2'd0 && word <= LAST_SETTING;
  assign counter      = word >= CRC_ERRORS && word <= FRAMES;

  // The counter and tap RAMs answer a clock after the address, which the
  // target holds from the first clock of the access
  assign counter_address   = {module_index, 2'(word - CRC_ERRORS)};
  assign tap_address       = {1'b0, module_index, 1'b0} + 4'(module_index) + 4'(word - PAIR_SETTING);
  assign counter_clear_one = access_valid && !access_taken && access_write && present && counter;

  // access sequencing
  logic read_ready;
  logic answer;

  assign answer = access_valid && !access_taken
                  && (counter_clear_one ? counter_clear_done : read_ready);

  always_ff @(posedge clk)
    if (reset) begin
      access_taken <= 1'b0;
      read_ready   <= 1'b0;
    end else begin
      access_taken <= access_valid && (access_taken || answer);
      read_ready   <= access_valid && !access_taken && !answer;
    end

  // read data and status
  logic [31:0] read_value;
  logic [2:0]  answer_status;
  logic [3:0][2:0] pairs_by_module;

  assign pairs_by_module = pair_locked;

  always_comb begin
    read_value    = '0;
    answer_status = REG_OK;
    if (!present)
      answer_status = REG_BAD_ADDRESS;
    else if (word == LINK_STATUS) begin
      read_value = {28'd0, pairs_by_module[module_index], module_locked[module_index]};
      if (access_write)
        answer_status = REG_READ_ONLY;
    end else if (counter)
      read_value = counter_data;
    else if (word >= PAIR_SETTING) begin
      read_value = {11'd0, tap_word_phase, 6'd0, tap_slip, 1'b0, tap};
      if (access_write)
        answer_status = REG_READ_ONLY;
    end
  end

  // The target takes the answer in the clock that carries out a write, so a
  // domain reset can never fall between the write and its acknowledge.
  assign access_done      = answer;
  assign access_status    = answer_status;
  assign access_read_data = read_value;

  // retrain requests
  // Each bit is decoded from the module index instead of shifting the request
  // by it. The index has no reset, and a shift by an unknown amount is all X in
  // four-state simulation even while the request is low, although a zero
  // shifted by any amount is zero in the fabric.
  logic retrain_write;

  assign retrain_write = answer && access_write && present && word == LINK_CONTROL && access_data[0];

  always_ff @(posedge clk)
    if (reset)
      retrain_request <= '0;
    else
      for (int m = 0; m < 4; m++)
        retrain_request[m] <= retrain_write && module_index == 2'(m);

endmodule
