// Behavioural TRELLIS_DPR16X4 for netlist simulation, 16 x 4 distributed RAM
`timescale 1ps/1ps

module TRELLIS_DPR16X4 #(
    parameter [63:0] INITVAL = 64'h0000000000000000,
    parameter        WCKMUX  = "WCK",
    parameter        WREMUX  = "WRE"
) (
    input  [3:0] DI,
    input  [3:0] WAD,
    input        WRE,
    input        WCK,
    input  [3:0] RAD,
    output [3:0] DO
);

    initial begin
        if (WCKMUX != "WCK" && WCKMUX != "INV")
            $fatal(1, "TRELLIS_DPR16X4 %m: WCKMUX %0s is not modelled", WCKMUX);
        if (WREMUX != "WRE" && WREMUX != "INV")
            $fatal(1, "TRELLIS_DPR16X4 %m: WREMUX %0s is not modelled", WREMUX);
    end

    // Word w starts as INITVAL[4w+3:4w]. An undefined INITVAL starts as
    // zeros in a two-state simulator and as unknowns in a four-state one.
    reg [3:0] memory [0:15];

    integer word;
    initial
        for (word = 0; word < 16; word = word + 1)
            memory[word] = INITVAL[4 * word +: 4];

    wire clock = (WCKMUX == "INV") ? ~WCK : WCK;
    wire write = (WREMUX == "INV") ? ~WRE : WRE;

    always @(posedge clock)
        if (write)
            memory[WAD] <= DI;

    assign DO = memory[RAD];

endmodule
