// One cell with a setting the models do not implement; the run must stop
`timescale 1ps/1ps

module tb_modes;

  wire unused;

`ifdef BAD_FF
  TRELLIS_FF #(.SRMODE("CE_OVER_LSR")) under_test (.CLK(1'b0), .LSR(1'b0), .CE(1'b1), .DI(1'b0), .M(1'b0), .Q(unused));
`elsif BAD_CARRY
  CCU2C #(.INIT0(16'h96aa), .INIT1(16'h96aa), .INJECT1_0("YES"), .INJECT1_1("NO")) under_test (
    .CIN(1'b0), .A0(1'b0), .B0(1'b0), .C0(1'b0), .D0(1'b1), .A1(1'b0), .B1(1'b0), .C1(1'b0), .D1(1'b1),
    .S0(unused), .S1(), .COUT());
`elsif BAD_LUTRAM
  TRELLIS_DPR16X4 #(.WCKMUX("1")) under_test (.DI(4'h0), .WAD(4'h0), .WRE(1'b0), .WCK(1'b0), .RAD(4'h0), .DO());
`elsif BAD_BRAM_WIDTH
  DP16KD #(.DATA_WIDTH_A(9), .DATA_WIDTH_B(9)) under_test ();
`elsif BAD_BRAM_REGMODE
  DP16KD #(.REGMODE_B("OUTREG")) under_test ();
`elsif BAD_BRAM_WRITEMODE
  DP16KD #(.WRITEMODE_A("READAFTERWRITE")) under_test ();
`elsif BAD_MULT
  MULT18X18D #(.REG_OUTPUT_CLK("CLK0")) under_test ();
`endif

  initial begin
    #10;
    $display("tb_modes: the setting was accepted");
    $finish;
  end

endmodule
