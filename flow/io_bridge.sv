// Bridge pins and the FIFO module alone, looped back, for pin timing in flow/io_bridge.sh
module io_bridge (
  input  logic       usb_clk,
  inout  wire  [7:0] usb_data,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,
  output logic       usb_siwu_n
);

  /* verilator lint_off PROCASSINIT */
  logic reset_meta = 1'b1;
  logic reset = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge usb_clk) begin
    reset_meta <= 1'b0;
    reset      <= reset_meta;
  end

  logic [7:0] data_out, rx_byte;
  logic       data_drive, rx_valid, rx_ready;

  assign usb_data   = data_drive ? data_out : 8'bz;
  assign usb_siwu_n = 1'b1;

  tpg_host_fifo fifo (
    .clk (usb_clk), .reset,
    .data_in (usb_data), .data_out, .data_drive,
    .rxf_n (usb_rxf_n), .txe_n (usb_txe_n), .rd_n (usb_rd_n), .wr_n (usb_wr_n), .oe_n (usb_oe_n),
    .rx_valid, .rx_byte, .rx_ready,
    .tx_valid (rx_valid), .tx_byte (rx_byte), .tx_ready (rx_ready)
  );

endmodule
