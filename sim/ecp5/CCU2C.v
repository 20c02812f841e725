// Behavioural CCU2C for netlist simulation, two bits of the slice carry chain
`timescale 1ps/1ps

module CCU2C #(
    parameter [15:0] INIT0     = 16'h0000,
    parameter [15:0] INIT1     = 16'h0000,
    parameter        INJECT1_0 = "YES",
    parameter        INJECT1_1 = "YES"
) (
    input  CIN,
    input  A0,
    input  B0,
    input  C0,
    input  D0,
    input  A1,
    input  B1,
    input  C1,
    input  D1,
    output S0,
    output S1,
    output COUT
);

    // Carry injection is not modelled, synthesis starts every chain through CIN
    initial begin
        if (INJECT1_0 != "NO")
            $fatal(1, "CCU2C %m: INJECT1_0 %0s is not modelled", INJECT1_0);
        if (INJECT1_1 != "NO")
            $fatal(1, "CCU2C %m: INJECT1_1 %0s is not modelled", INJECT1_1);
    end

    // Each half is a LUT4 giving the propagate term, which the carry then
    // flips into the sum. When propagate is low the carry out is the generate
    // term, the LUT2 on A and B held in INIT[3:0].
    wire propagate0 = INIT0[{D0, C0, B0, A0}];
    wire generate0  = INIT0[{2'b00, B0, A0}];
    wire carry_mid  = propagate0 ? CIN : generate0;

    wire propagate1 = INIT1[{D1, C1, B1, A1}];
    wire generate1  = INIT1[{2'b00, B1, A1}];

    assign S0   = propagate0 ^ CIN;
    assign S1   = propagate1 ^ carry_mid;
    assign COUT = propagate1 ? carry_mid : generate1;

endmodule
