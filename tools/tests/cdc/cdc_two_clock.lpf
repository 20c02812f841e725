# Pins of the two-clock crossing test design, on the image's reference and command pairs
LOCATE COMP "ref_clk_p" SITE "W2";
IOBUF PORT "ref_clk_p" IO_TYPE=LVDS;
FREQUENCY PORT "ref_clk_p" 40 MHZ;
LOCATE COMP "fast_cmd_p" SITE "U1";
IOBUF PORT "fast_cmd_p" IO_TYPE=LVDS;
LOCATE COMP "probe[0]" SITE "H24";
LOCATE COMP "probe[1]" SITE "K25";
LOCATE COMP "probe[2]" SITE "L25";
LOCATE COMP "probe[3]" SITE "N26";
IOBUF PORT "probe[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "probe[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "probe[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "probe[3]" IO_TYPE=LVCMOS25;
