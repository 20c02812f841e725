// Tristate buffer that synthesis leaves on the bridge data pins for nextpnr
module \$_TBUF_ (
  input  wire A,
  input  wire E,
  output wire Y
);
  assign Y = E ? A : 1'bz;
endmodule
