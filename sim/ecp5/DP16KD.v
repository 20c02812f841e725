// Behavioural DP16KD for netlist simulation, 1K x 18 true dual port and 512 x 36 pseudo dual port
`timescale 1ps/1ps
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */

module DP16KD #(
    parameter integer DATA_WIDTH_A        = 18,
    parameter integer DATA_WIDTH_B        = 18,
    parameter         REGMODE_A           = "NOREG",
    parameter         REGMODE_B           = "NOREG",
    parameter         RESETMODE           = "SYNC",
    parameter         ASYNC_RESET_RELEASE = "SYNC",
    parameter         CSDECODE_A          = "0b000",
    parameter         CSDECODE_B          = "0b000",
    parameter         WRITEMODE_A         = "NORMAL",
    parameter         WRITEMODE_B         = "NORMAL",
    parameter         CLKAMUX             = "CLKA",
    parameter         CLKBMUX             = "CLKB",
    parameter         GSR                 = "ENABLED",
    parameter         INIT_DATA           = "STATIC",
    parameter [319:0] INITVAL_00 = 320'h0,
    parameter [319:0] INITVAL_01 = 320'h0,
    parameter [319:0] INITVAL_02 = 320'h0,
    parameter [319:0] INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0,
    parameter [319:0] INITVAL_05 = 320'h0,
    parameter [319:0] INITVAL_06 = 320'h0,
    parameter [319:0] INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0,
    parameter [319:0] INITVAL_09 = 320'h0,
    parameter [319:0] INITVAL_0A = 320'h0,
    parameter [319:0] INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0,
    parameter [319:0] INITVAL_0D = 320'h0,
    parameter [319:0] INITVAL_0E = 320'h0,
    parameter [319:0] INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0,
    parameter [319:0] INITVAL_11 = 320'h0,
    parameter [319:0] INITVAL_12 = 320'h0,
    parameter [319:0] INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0,
    parameter [319:0] INITVAL_15 = 320'h0,
    parameter [319:0] INITVAL_16 = 320'h0,
    parameter [319:0] INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0,
    parameter [319:0] INITVAL_19 = 320'h0,
    parameter [319:0] INITVAL_1A = 320'h0,
    parameter [319:0] INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0,
    parameter [319:0] INITVAL_1D = 320'h0,
    parameter [319:0] INITVAL_1E = 320'h0,
    parameter [319:0] INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0,
    parameter [319:0] INITVAL_21 = 320'h0,
    parameter [319:0] INITVAL_22 = 320'h0,
    parameter [319:0] INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0,
    parameter [319:0] INITVAL_25 = 320'h0,
    parameter [319:0] INITVAL_26 = 320'h0,
    parameter [319:0] INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0,
    parameter [319:0] INITVAL_29 = 320'h0,
    parameter [319:0] INITVAL_2A = 320'h0,
    parameter [319:0] INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0,
    parameter [319:0] INITVAL_2D = 320'h0,
    parameter [319:0] INITVAL_2E = 320'h0,
    parameter [319:0] INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0,
    parameter [319:0] INITVAL_31 = 320'h0,
    parameter [319:0] INITVAL_32 = 320'h0,
    parameter [319:0] INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0,
    parameter [319:0] INITVAL_35 = 320'h0,
    parameter [319:0] INITVAL_36 = 320'h0,
    parameter [319:0] INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0,
    parameter [319:0] INITVAL_39 = 320'h0,
    parameter [319:0] INITVAL_3A = 320'h0,
    parameter [319:0] INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0,
    parameter [319:0] INITVAL_3D = 320'h0,
    parameter [319:0] INITVAL_3E = 320'h0,
    parameter [319:0] INITVAL_3F = 320'h0
) (
    input  DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8,
    input  DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
    input  ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8,
    input  ADA9, ADA10, ADA11, ADA12, ADA13,
    input  CEA, OCEA, CLKA, WEA, CSA0, CSA1, CSA2, RSTA,
    input  DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8,
    input  DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
    input  ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8,
    input  ADB9, ADB10, ADB11, ADB12, ADB13,
    input  CEB, OCEB, CLKB, WEB, CSB0, CSB1, CSB2, RSTB,
    output DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8,
    output DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
    output DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8,
    output DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);

    // Chip select codes, "0bXYZ" with Z for CS0
    function csdecode_valid(input [39:0] text);
        csdecode_valid = text[39:24] == "0b" && (text[23:16] == "0" || text[23:16] == "1")
                         && (text[15:8] == "0" || text[15:8] == "1") && (text[7:0] == "0" || text[7:0] == "1");
    endfunction

    localparam [2:0] SELECT_A = {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
    localparam [2:0] SELECT_B = {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};

    // Supported modes
    initial begin
        if (DATA_WIDTH_A != 18 && DATA_WIDTH_A != 36)
            $fatal(1, "DP16KD %m: DATA_WIDTH_A %0d is not modelled", DATA_WIDTH_A);
        if (DATA_WIDTH_B != 18 && DATA_WIDTH_B != 36)
            $fatal(1, "DP16KD %m: DATA_WIDTH_B %0d is not modelled", DATA_WIDTH_B);
        if ((DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36))
            $fatal(1, "DP16KD %m: a 36-bit port needs the other port at 36 bits");
        if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
            $fatal(1, "DP16KD %m: REGMODE %0s/%0s is not modelled", REGMODE_A, REGMODE_B);
        if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
            $fatal(1, "DP16KD %m: RESETMODE %0s is not modelled", RESETMODE);
        if (ASYNC_RESET_RELEASE != "SYNC" && ASYNC_RESET_RELEASE != "ASYNC")
            $fatal(1, "DP16KD %m: ASYNC_RESET_RELEASE %0s is not modelled", ASYNC_RESET_RELEASE);
        if (!csdecode_valid(CSDECODE_A) || !csdecode_valid(CSDECODE_B))
            $fatal(1, "DP16KD %m: CSDECODE %0s/%0s is not modelled", CSDECODE_A, CSDECODE_B);
        if (WRITEMODE_A != "NORMAL" && WRITEMODE_A != "WRITETHROUGH" && WRITEMODE_A != "READBEFOREWRITE")
            $fatal(1, "DP16KD %m: WRITEMODE_A %0s is not modelled", WRITEMODE_A);
        if (WRITEMODE_B != "NORMAL" && WRITEMODE_B != "WRITETHROUGH" && WRITEMODE_B != "READBEFOREWRITE")
            $fatal(1, "DP16KD %m: WRITEMODE_B %0s is not modelled", WRITEMODE_B);
        if (CLKAMUX != "CLKA" && CLKAMUX != "INV")
            $fatal(1, "DP16KD %m: CLKAMUX %0s is not modelled", CLKAMUX);
        if (CLKBMUX != "CLKB" && CLKBMUX != "INV")
            $fatal(1, "DP16KD %m: CLKBMUX %0s is not modelled", CLKBMUX);
        if (GSR != "ENABLED" && GSR != "DISABLED")
            $fatal(1, "DP16KD %m: GSR %0s is not modelled", GSR);
        if (INIT_DATA != "STATIC")
            $fatal(1, "DP16KD %m: INIT_DATA %0s is not modelled", INIT_DATA);
    end

    // Contents, 1024 words of 18 bits. INITVAL_r holds words 16r to 16r + 15,
    // 20 bits apart with the top two bits of each unused. A 36-bit word n is
    // the pair of 18-bit words 2n (bits 17:0) and 2n + 1 (bits 35:18).
    reg [17:0] memory [0:1023];

    function [319:0] initval(input integer row);
        case (row)
            0: initval = INITVAL_00;
            1: initval = INITVAL_01;
            2: initval = INITVAL_02;
            3: initval = INITVAL_03;
            4: initval = INITVAL_04;
            5: initval = INITVAL_05;
            6: initval = INITVAL_06;
            7: initval = INITVAL_07;
            8: initval = INITVAL_08;
            9: initval = INITVAL_09;
            10: initval = INITVAL_0A;
            11: initval = INITVAL_0B;
            12: initval = INITVAL_0C;
            13: initval = INITVAL_0D;
            14: initval = INITVAL_0E;
            15: initval = INITVAL_0F;
            16: initval = INITVAL_10;
            17: initval = INITVAL_11;
            18: initval = INITVAL_12;
            19: initval = INITVAL_13;
            20: initval = INITVAL_14;
            21: initval = INITVAL_15;
            22: initval = INITVAL_16;
            23: initval = INITVAL_17;
            24: initval = INITVAL_18;
            25: initval = INITVAL_19;
            26: initval = INITVAL_1A;
            27: initval = INITVAL_1B;
            28: initval = INITVAL_1C;
            29: initval = INITVAL_1D;
            30: initval = INITVAL_1E;
            31: initval = INITVAL_1F;
            32: initval = INITVAL_20;
            33: initval = INITVAL_21;
            34: initval = INITVAL_22;
            35: initval = INITVAL_23;
            36: initval = INITVAL_24;
            37: initval = INITVAL_25;
            38: initval = INITVAL_26;
            39: initval = INITVAL_27;
            40: initval = INITVAL_28;
            41: initval = INITVAL_29;
            42: initval = INITVAL_2A;
            43: initval = INITVAL_2B;
            44: initval = INITVAL_2C;
            45: initval = INITVAL_2D;
            46: initval = INITVAL_2E;
            47: initval = INITVAL_2F;
            48: initval = INITVAL_30;
            49: initval = INITVAL_31;
            50: initval = INITVAL_32;
            51: initval = INITVAL_33;
            52: initval = INITVAL_34;
            53: initval = INITVAL_35;
            54: initval = INITVAL_36;
            55: initval = INITVAL_37;
            56: initval = INITVAL_38;
            57: initval = INITVAL_39;
            58: initval = INITVAL_3A;
            59: initval = INITVAL_3B;
            60: initval = INITVAL_3C;
            61: initval = INITVAL_3D;
            62: initval = INITVAL_3E;
            63: initval = INITVAL_3F;
            default: initval = 320'h0;
        endcase
    endfunction

    integer row;
    integer column;
    reg [319:0] row_bits;
    initial
        for (row = 0; row < 64; row = row + 1) begin
            row_bits = initval(row);
            for (column = 0; column < 16; column = column + 1)
                memory[16 * row + column] = row_bits[20 * column +: 18];
        end

    // Pins
    wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
        DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
        DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
        ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
        ADB4, ADB3, ADB2, ADB1, ADB0};

    wire clock_a  = (CLKAMUX == "INV") ? ~CLKA : CLKA;
    wire clock_b  = (CLKBMUX == "INV") ? ~CLKB : CLKB;
    wire active_a = CEA && {CSA2, CSA1, CSA0} == SELECT_A;
    wire active_b = CEB && {CSB2, CSB1, CSB0} == SELECT_B;

    // Output latches clear at configuration
    reg [17:0] out_a = 18'h0;
    reg [17:0] out_b = 18'h0;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
        DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
        DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

    // Byte enables replace the 9-bit lanes they select
    function [17:0] merge(input [17:0] old, input [17:0] data, input [1:0] enables);
        merge = old;
        if (enables[0]) merge[8:0] = data[8:0];
        if (enables[1]) merge[17:9] = data[17:9];
    endfunction

    // An asynchronous reset clears the latch at once and a synchronous one at
    // the clock edge. Either way the latch loads again only at a later read,
    // so the release setting makes no difference here.
    wire async_reset_a = (RESETMODE == "ASYNC") && RSTA;
    wire async_reset_b = (RESETMODE == "ASYNC") && RSTB;

    generate
        if (DATA_WIDTH_A == 18) begin : true_dual_port
            reg [17:0] word_a;
            reg [17:0] word_b;

            always @(posedge clock_a or posedge async_reset_a) begin
                if (async_reset_a) begin
                    out_a <= 18'h0;
                end else begin
                    if (active_a && WEA && RSTA)
                        $fatal(1, "DP16KD %m: a reset during a write on port A is not modelled");
                    if (RSTA) begin
                        out_a <= 18'h0;
                    end else if (active_a) begin
                        word_a = memory[address_a[13:4]];
                        if (WEA) begin
                            memory[address_a[13:4]] <= merge(word_a, data_in_a, address_a[1:0]);
                            if (WRITEMODE_A == "WRITETHROUGH")
                                out_a <= merge(word_a, data_in_a, address_a[1:0]);
                            else if (WRITEMODE_A == "READBEFOREWRITE")
                                out_a <= word_a;
                        end else begin
                            out_a <= word_a;
                        end
                    end
                end
            end

            always @(posedge clock_b or posedge async_reset_b) begin
                if (async_reset_b) begin
                    out_b <= 18'h0;
                end else begin
                    if (active_b && WEB && RSTB)
                        $fatal(1, "DP16KD %m: a reset during a write on port B is not modelled");
                    if (RSTB) begin
                        out_b <= 18'h0;
                    end else if (active_b) begin
                        word_b = memory[address_b[13:4]];
                        if (WEB) begin
                            memory[address_b[13:4]] <= merge(word_b, data_in_b, address_b[1:0]);
                            if (WRITEMODE_B == "WRITETHROUGH")
                                out_b <= merge(word_b, data_in_b, address_b[1:0]);
                            else if (WRITEMODE_B == "READBEFOREWRITE")
                                out_b <= word_b;
                        end else begin
                            out_b <= word_b;
                        end
                    end
                end
            end
        end else begin : pseudo_dual_port
            // Port A writes {DIB, DIA} at ADA[13:5] with byte enables ADA[3:0],
            // and port B reads {DOB, DOA} at ADB[13:5].
            wire [9:0] low_a  = {address_a[13:5], 1'b0};
            wire [9:0] high_a = {address_a[13:5], 1'b1};
            wire [9:0] low_b  = {address_b[13:5], 1'b0};
            wire [9:0] high_b = {address_b[13:5], 1'b1};

            always @(posedge clock_a) begin
                if (RSTA)
                    $fatal(1, "DP16KD %m: RSTA on the 36-bit write port is not modelled");
                if (active_a && WEA) begin
                    memory[low_a]  <= merge(memory[low_a], data_in_a, address_a[1:0]);
                    memory[high_a] <= merge(memory[high_a], data_in_b, address_a[3:2]);
                end
            end

            always @(posedge clock_b or posedge async_reset_b) begin
                if (async_reset_b) begin
                    out_a <= 18'h0;
                    out_b <= 18'h0;
                end else begin
                    if (active_b && WEB)
                        $fatal(1, "DP16KD %m: a write on the 36-bit read port is not modelled");
                    if (RSTB) begin
                        out_a <= 18'h0;
                        out_b <= 18'h0;
                    end else if (active_b) begin
                        out_a <= memory[low_b];
                        out_b <= memory[high_b];
                    end
                end
            end
        end
    endgenerate

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on WIDTHEXPAND */
