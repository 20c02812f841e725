// Behavioural TRELLIS_FF for netlist simulation, the slice flip-flop
`timescale 1ps/1ps
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off UNUSEDSIGNAL */

module TRELLIS_FF #(
    parameter GSR     = "ENABLED",
    parameter CEMUX   = "1",
    parameter CLKMUX  = "CLK",
    parameter LSRMUX  = "LSR",
    parameter SRMODE  = "LSR_OVER_CE",
    parameter REGSET  = "RESET",
    parameter LSRMODE = "LSR"
) (
    input      CLK,
    input      LSR,
    input      CE,
    input      DI,
    input      M,
    output reg Q
);

    // No GSR cell is placed, so the global reset acts only at configuration,
    // where it gives the same REGSET value as the configuration itself.
    initial begin
        if (GSR != "ENABLED" && GSR != "DISABLED")
            $fatal(1, "TRELLIS_FF %m: GSR %0s is not modelled", GSR);
        if (CEMUX != "1" && CEMUX != "0" && CEMUX != "CE" && CEMUX != "INV")
            $fatal(1, "TRELLIS_FF %m: CEMUX %0s is not modelled", CEMUX);
        if (CLKMUX != "CLK" && CLKMUX != "INV")
            $fatal(1, "TRELLIS_FF %m: CLKMUX %0s is not modelled", CLKMUX);
        if (LSRMUX != "LSR" && LSRMUX != "INV")
            $fatal(1, "TRELLIS_FF %m: LSRMUX %0s is not modelled", LSRMUX);
        if (SRMODE != "LSR_OVER_CE" && SRMODE != "ASYNC")
            $fatal(1, "TRELLIS_FF %m: SRMODE %0s is not modelled", SRMODE);
        if (REGSET != "RESET" && REGSET != "SET")
            $fatal(1, "TRELLIS_FF %m: REGSET %0s is not modelled", REGSET);
        if (LSRMODE != "LSR")
            $fatal(1, "TRELLIS_FF %m: LSRMODE %0s is not modelled", LSRMODE);
    end

    localparam SET_VALUE = (REGSET == "SET") ? 1'b1 : 1'b0;

    // Configuration loads the REGSET value into every flip-flop
    initial Q = SET_VALUE;

    wire clock  = (CLKMUX == "INV") ? ~CLK : CLK;
    wire reset  = (LSRMUX == "INV") ? ~LSR : LSR;
    wire enable = (CEMUX == "1") ? 1'b1 :
                  (CEMUX == "0") ? 1'b0 :
                  (CEMUX == "INV") ? ~CE : CE;

    generate
        if (SRMODE == "ASYNC") begin : asynchronous
            always @(posedge clock or posedge reset)
                if (reset)
                    Q <= SET_VALUE;
                else if (enable)
                    Q <= DI;
        end else begin : synchronous
            always @(posedge clock)
                if (reset)
                    Q <= SET_VALUE;
                else if (enable)
                    Q <= DI;
        end
    endgenerate

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on WIDTHEXPAND */
