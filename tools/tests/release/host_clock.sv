// Host clock alone on the image's bridge pins, for the routed clock target test
module host_clock (
  input  logic usb_clk,
  input  logic usb_rxf_n,
  output logic usb_rd_n
);

  logic [7:0] count;

  always_ff @(posedge usb_clk)
    count <= count + {7'd0, usb_rxf_n};

  assign usb_rd_n = count[7];

endmodule
