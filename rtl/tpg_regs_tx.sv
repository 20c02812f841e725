// tx-domain registers 0x0500 - 0x0501
module tpg_regs_tx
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

  input  logic        synced,
  input  logic        not_delivered_pulse
);

  localparam logic [7:0] TX_STATUS     = 8'h00;
  localparam logic [7:0] NOT_DELIVERED = 8'h01;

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

  // access sequencing
  logic       access_taken;
  logic       answer;
  logic [7:0] offset;

  assign answer = access_valid && !access_taken;
  assign offset = access_address[7:0];

  always_ff @(posedge clk)
    if (reset)
      access_taken <= 1'b0;
    else
      access_taken <= access_valid && (access_taken || answer);

  logic [31:0] not_delivered_count;

  tpg_event_counter not_delivered_counter (
    .clk, .reset,
    .clear (answer && access_write && offset == NOT_DELIVERED),
    .step  (not_delivered_pulse),
    .count (not_delivered_count)
  );

  // The target takes the answer in the clock that carries out a write, so a
  // domain reset can never fall between the write and its acknowledge.
  assign access_done = answer;

  always_comb
    case (offset)
      TX_STATUS: begin
        access_read_data = {31'd0, synced};
        access_status    = access_write ? REG_READ_ONLY : REG_OK;
      end
      NOT_DELIVERED: begin
        access_read_data = not_delivered_count;
        access_status    = REG_OK;
      end
      default: begin
        access_read_data = '0;
        access_status    = REG_BAD_ADDRESS;
      end
    endcase

endmodule
