// Reference-domain registers 0x0100 - 0x0106
module tpg_regs_ref
  import tpg_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  input  logic             request,
  input  logic [15:0]      address,
  input  logic             write,
  input  logic [31:0]      data,
  output logic             acknowledge,
  output logic [31:0]      read_data,
  output logic [2:0]       status,

  input  logic             aligned,
  input  logic [3:0]       phase,
  input  logic [BX_W-1:0]  bx,
  input  logic [TAG_W-1:0] tag,
  input  logic [31:0]      unknown_count,
  output logic             unknown_clear,
  output logic             sample_rising,
  output logic             issue_valid,
  output logic [5:0]       issue_code
);

  localparam logic [7:0] TIMING_STATUS = 8'h00;
  localparam logic [7:0] BX            = 8'h01;
  localparam logic [7:0] TAG_LOW       = 8'h02;
  localparam logic [7:0] TAG_HIGH      = 8'h03;
  localparam logic [7:0] FC_UNKNOWN    = 8'h04;
  localparam logic [7:0] FC_CONTROL    = 8'h05;
  localparam logic [7:0] FC_ISSUE      = 8'h06;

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

  // read data and status
  logic [31:0] read_value;
  logic [2:0]  answer_status;

  always_comb begin
    read_value    = '0;
    answer_status = access_write ? REG_READ_ONLY : REG_OK;
    case (offset)
      TIMING_STATUS: read_value = {24'd0, phase, 3'd0, aligned};
      BX:            read_value = 32'(bx);
      TAG_LOW:       read_value = tag[31:0];
      TAG_HIGH:      read_value = 32'(tag[TAG_W-1:32]);
      FC_UNKNOWN: begin
        read_value    = unknown_count;
        answer_status = REG_OK;
      end
      FC_CONTROL: begin
        read_value    = {31'd0, sample_rising};
        answer_status = REG_OK;
      end
      FC_ISSUE:      answer_status = REG_OK;
      default:       answer_status = REG_BAD_ADDRESS;
    endcase
  end

  // The target takes the answer in the clock that carries out a write, so a
  // domain reset can never fall between the write and its acknowledge.
  assign access_done      = answer;
  assign access_status    = answer_status;
  assign access_read_data = read_value;

  // register writes
  logic write_now;

  assign write_now = answer && access_write;

  always_ff @(posedge clk)
    if (reset) begin
      sample_rising <= 1'b0;
      unknown_clear <= 1'b0;
      issue_valid   <= 1'b0;
      issue_code    <= '0;
    end else begin
      unknown_clear <= write_now && offset == FC_UNKNOWN;
      issue_valid   <= write_now && offset == FC_ISSUE;
      if (write_now && offset == FC_ISSUE)
        issue_code <= access_data[5:0];
      if (write_now && offset == FC_CONTROL)
        sample_rising <= access_data[0];
    end

endmodule
