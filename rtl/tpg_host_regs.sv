// Host-domain registers 0x0000 - 0x00FF and the reference-present detector
module tpg_host_regs #(
  parameter logic [31:0] BUILD_NUMBER = 32'd0
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        local_valid,
  input  logic [7:0]  local_address,
  input  logic        local_write,
  input  logic [31:0] local_data,
  output logic        local_done,
  output logic [2:0]  local_status,
  output logic [31:0] local_read_data,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]  pll_locked_async,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]  domain_reset_async,
  input  logic [2:0]  gearing_ready_async,
  input  logic [7:0]  module_locked_async,
  input  logic [7:0]  module_valid_async,
  output logic [4:0]  reset_request,
  input  logic        bridge_error_pulse,
  input  logic        ref_clk,
  output logic        ref_present
);

  import tpg_pkg::*;

  localparam logic [31:0] ID = 32'h464A_5450;

  localparam logic [7:0] ADDRESS_ID            = 8'h00;
  localparam logic [7:0] ADDRESS_BUILD         = 8'h01;
  localparam logic [7:0] ADDRESS_SCRATCH       = 8'h02;
  localparam logic [7:0] ADDRESS_CLOCK_STATUS  = 8'h03;
  localparam logic [7:0] ADDRESS_LINK_SUMMARY  = 8'h04;
  localparam logic [7:0] ADDRESS_RESET_REQUEST = 8'h05;
  localparam logic [7:0] ADDRESS_BRIDGE_ERRORS = 8'h06;

  // A gap of 8 clocks without a reference edge is absence, and 256 clocks of
  // steady edges are presence. The divided reference changes every 1.5 clocks.
  localparam logic [3:0] GAP_LIMIT = 4'd7;

  // reference-present detector
  /* verilator lint_off PROCASSINIT */
  logic ref_divided = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [2:0] divided_sync;
  logic [3:0] gap;
  logic [7:0] steady;

  always_ff @(posedge ref_clk)
    ref_divided <= !ref_divided;

  always_ff @(posedge clk)
    divided_sync <= {divided_sync[1:0], ref_divided};

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      gap         <= 4'd0;
      steady      <= 8'd0;
      ref_present <= 1'b0;
    end else begin
      if (divided_sync[2] != divided_sync[1])
        gap <= 4'd0;
      else if (gap != 4'hF)
        gap <= gap + 4'd1;

      if (gap >= GAP_LIMIT) begin
        steady      <= 8'd0;
        ref_present <= 1'b0;
      end else if (steady != 8'hFF) begin
        steady <= steady + 8'd1;
      end else begin
        ref_present <= 1'b1;
      end
    end
  end

  // status inputs, two flip-flops each
  logic [4:1] locked_meta, locked_seen;
  logic [4:0] in_reset_meta, in_reset_seen;
  logic [2:0] gearing_meta, gearing_seen;
  logic [7:0] module_locked_meta, module_locked_seen, module_valid_meta, module_valid_seen;

  always_ff @(posedge clk) begin
    locked_meta        <= pll_locked_async[4:1];
    locked_seen        <= locked_meta;
    in_reset_meta      <= domain_reset_async;
    in_reset_seen      <= in_reset_meta;
    gearing_meta       <= gearing_ready_async;
    gearing_seen       <= gearing_meta;
    module_locked_meta <= module_locked_async;
    module_locked_seen <= module_locked_meta;
    module_valid_meta  <= module_valid_async;
    module_valid_seen  <= module_valid_meta;
  end

  // Bit 0 of CLOCK_STATUS is the detector above, since the reference has no
  // lock signal of its own, so pll_locked_async[0] is not read. Without a
  // reference the reference domain is held in reset, and bit 8 says so.
  logic [31:0] clock_status, link_summary;
  logic [4:0]  in_reset_status;

  assign in_reset_status = {in_reset_seen[4:1], in_reset_seen[0] || !ref_present};
  assign clock_status    = {13'd0, gearing_seen, 3'd0, in_reset_status, 3'd0, locked_seen, ref_present};
  assign link_summary = {16'd0, module_valid_seen, module_locked_seen};

  // register access, answered one clock after local_valid rises
  logic        scratch_write, errors_write, request_write;
  logic [31:0] scratch, bridge_errors;

  assign scratch_write = local_valid && !local_done && local_write && local_address == ADDRESS_SCRATCH;
  assign errors_write  = local_valid && !local_done && local_write && local_address == ADDRESS_BRIDGE_ERRORS;
  assign request_write = local_valid && !local_done && local_write && local_address == ADDRESS_RESET_REQUEST;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      local_done    <= 1'b0;
      scratch       <= 32'd0;
      bridge_errors <= 32'd0;
    end else begin
      local_done <= local_valid && !local_done;

      if (scratch_write)
        scratch <= local_data;

      if (errors_write)
        bridge_errors <= {31'd0, bridge_error_pulse};
      else if (bridge_error_pulse && bridge_errors != 32'hFFFF_FFFF)
        bridge_errors <= bridge_errors + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (local_valid && !local_done) begin
      local_read_data <= 32'd0;
      local_status    <= local_write ? REG_READ_ONLY : REG_OK;
      case (local_address)
        ADDRESS_ID:            local_read_data <= ID;
        ADDRESS_BUILD:         local_read_data <= BUILD_NUMBER;
        ADDRESS_SCRATCH:       begin local_read_data <= scratch; local_status <= REG_OK; end
        ADDRESS_CLOCK_STATUS:  local_read_data <= clock_status;
        ADDRESS_LINK_SUMMARY:  local_read_data <= link_summary;
        ADDRESS_RESET_REQUEST: local_status <= REG_OK;
        ADDRESS_BRIDGE_ERRORS: begin local_read_data <= bridge_errors; local_status <= REG_OK; end
        default:               local_status <= REG_BAD_ADDRESS;
      endcase
    end
  end

  // One toggle per domain carries each request into the reference domain.
  // The toggles have no reset, because a host reset that returned one to 0
  // would look like a request there, but they hold during a host reset, when
  // the bus lines are not yet defined. Without the reference no request is
  // carried out, so none is sent.
  /* verilator lint_off PROCASSINIT */
  logic [4:0] request_toggle = 5'd0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!reset && request_write && ref_present)
      request_toggle <= request_toggle ^ local_data[4:0];
  end

  assign reset_request = request_toggle;

endmodule
