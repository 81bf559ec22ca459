// DP16KD simulation model
`timescale 1ns / 1ps

module DP16KD (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA,
    input  CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB,
    input  CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
    parameter integer DATA_WIDTH_A = 18;
    parameter integer DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter CLKAMUX = "CLKA";
    parameter CLKBMUX = "CLKB";
    parameter GSR = "ENABLED";
    parameter INIT_DATA = "STATIC";
    parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
    parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
    parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
    parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
    parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
    parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
    parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
    parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
    parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
    parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
    parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
    parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
    parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
    parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
    parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
    parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

    // Pins as vectors
    wire [17:0] di_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                        DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] di_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                        DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ad_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] ad_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    reg  [17:0] do_a;
    reg  [17:0] do_b;
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = do_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = do_b;

    // The array is 2,048 bytes of 9 bits, and a wider word holds its lowest
    // byte in its low bits. Each port writes whole bytes, so the two ports can
    // write different bytes of one word on the same edge.
    reg [8:0] bytes [0:2047];

    function [319:0] initval;
        input integer index;
        case (index)
            0: initval = INITVAL_00;   1: initval = INITVAL_01;   2: initval = INITVAL_02;   3: initval = INITVAL_03;
            4: initval = INITVAL_04;   5: initval = INITVAL_05;   6: initval = INITVAL_06;   7: initval = INITVAL_07;
            8: initval = INITVAL_08;   9: initval = INITVAL_09;  10: initval = INITVAL_0A;  11: initval = INITVAL_0B;
            12: initval = INITVAL_0C; 13: initval = INITVAL_0D;  14: initval = INITVAL_0E;  15: initval = INITVAL_0F;
            16: initval = INITVAL_10; 17: initval = INITVAL_11;  18: initval = INITVAL_12;  19: initval = INITVAL_13;
            20: initval = INITVAL_14; 21: initval = INITVAL_15;  22: initval = INITVAL_16;  23: initval = INITVAL_17;
            24: initval = INITVAL_18; 25: initval = INITVAL_19;  26: initval = INITVAL_1A;  27: initval = INITVAL_1B;
            28: initval = INITVAL_1C; 29: initval = INITVAL_1D;  30: initval = INITVAL_1E;  31: initval = INITVAL_1F;
            32: initval = INITVAL_20; 33: initval = INITVAL_21;  34: initval = INITVAL_22;  35: initval = INITVAL_23;
            36: initval = INITVAL_24; 37: initval = INITVAL_25;  38: initval = INITVAL_26;  39: initval = INITVAL_27;
            40: initval = INITVAL_28; 41: initval = INITVAL_29;  42: initval = INITVAL_2A;  43: initval = INITVAL_2B;
            44: initval = INITVAL_2C; 45: initval = INITVAL_2D;  46: initval = INITVAL_2E;  47: initval = INITVAL_2F;
            48: initval = INITVAL_30; 49: initval = INITVAL_31;  50: initval = INITVAL_32;  51: initval = INITVAL_33;
            52: initval = INITVAL_34; 53: initval = INITVAL_35;  54: initval = INITVAL_36;  55: initval = INITVAL_37;
            56: initval = INITVAL_38; 57: initval = INITVAL_39;  58: initval = INITVAL_3A;  59: initval = INITVAL_3B;
            60: initval = INITVAL_3C; 61: initval = INITVAL_3D;  62: initval = INITVAL_3E;  default: initval = INITVAL_3F;
        endcase
    endfunction

    // Load INITVAL as sixteen 18-bit words, each padded to 20 bits
    integer word_index;
    reg [319:0] block;
    initial begin
        for (word_index = 0; word_index < 1024; word_index = word_index + 1) begin
            block = initval(word_index / 16);
            bytes[2 * word_index] = block[(word_index % 16) * 20 +: 9];
            bytes[2 * word_index + 1] = block[(word_index % 16) * 20 + 9 +: 9];
        end

        // Stop on a mode the model does not cover, rather than simulate it wrongly
        if (DATA_WIDTH_A != 9 && DATA_WIDTH_A != 18 && DATA_WIDTH_A != 36 ||
            DATA_WIDTH_B != 9 && DATA_WIDTH_B != 18 && DATA_WIDTH_B != 36 ||
            DATA_WIDTH_B == 36 && DATA_WIDTH_A != 36 ||
            REGMODE_A != "NOREG" && REGMODE_A != "OUTREG" || REGMODE_B != "NOREG" && REGMODE_B != "OUTREG" ||
            RESETMODE != "SYNC" && RESETMODE != "ASYNC" || CLKAMUX != "CLKA" && CLKAMUX != "INV" ||
            CLKBMUX != "CLKB" && CLKBMUX != "INV")
            $fatal(1, "DP16KD %m: mode not covered by the model (widths %0d and %0d)", DATA_WIDTH_A, DATA_WIDTH_B);
    end

    // First byte and byte enables of an access
    function [10:0] first_byte;
        input integer width;
        input [13:0] address;
        case (width)
            36: first_byte = {address[13:5], 2'b00};
            18: first_byte = {address[13:4], 1'b0};
            default: first_byte = address[13:3];
        endcase
    endfunction

    function [3:0] byte_enables;
        input integer width;
        input [13:0] address;
        case (width)
            36: byte_enables = address[3:0];
            18: byte_enables = {2'b00, address[1:0]};
            default: byte_enables = 4'b0001;
        endcase
    endfunction

    function selected;
        input [39:0] decode;
        input [2:0] chip_select;
        selected = chip_select == {decode[16], decode[8], decode[0]};
    endfunction

    wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
    wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;
    wire enable_a = CEA && selected(CSDECODE_A, {CSA2, CSA1, CSA0});
    wire enable_b = CEB && selected(CSDECODE_B, {CSB2, CSB1, CSB0});
    wire async_reset_a = RESETMODE == "ASYNC" && RSTA;
    wire async_reset_b = RESETMODE == "ASYNC" && RSTB;

    // In the 36-bit mode port A writes through both data buses and port B reads
    // through both output buses, with ADx[3:0] as byte enables.
    wire wide_read = DATA_WIDTH_B == 36;
    wire [35:0] write_a = {di_b, di_a};
    wire [35:0] write_b = {18'd0, di_b};

    reg [35:0] read_a = 36'd0;
    reg [35:0] read_b = 36'd0;
    reg [10:0] base_a, base_b;
    reg [3:0]  lanes_a, lanes_b;
    reg [35:0] old_a, new_a, old_b, new_b;
    integer    lane_a, lane_b;

    // Port A
    always @(posedge clock_a or posedge async_reset_a) begin
        if (async_reset_a || RSTA) begin
            read_a <= 36'd0;
        end else if (enable_a) begin
            base_a = first_byte(DATA_WIDTH_A, ad_a);
            lanes_a = byte_enables(DATA_WIDTH_A, ad_a);
            old_a = 36'd0;
            new_a = 36'd0;
            for (lane_a = 0; lane_a < DATA_WIDTH_A / 9; lane_a = lane_a + 1) begin
                old_a[9*lane_a +: 9] = bytes[base_a + lane_a];
                new_a[9*lane_a +: 9] = lanes_a[lane_a] ? write_a[9*lane_a +: 9] : bytes[base_a + lane_a];
                if (WEA && lanes_a[lane_a])
                    bytes[base_a + lane_a] <= write_a[9*lane_a +: 9];
            end
            if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
                read_a <= old_a;
            else if (WRITEMODE_A == "WRITETHROUGH")
                read_a <= new_a;
        end
    end

    // Port B
    always @(posedge clock_b or posedge async_reset_b) begin
        if (async_reset_b || RSTB) begin
            read_b <= 36'd0;
        end else if (enable_b) begin
            base_b = first_byte(DATA_WIDTH_B, ad_b);
            lanes_b = byte_enables(DATA_WIDTH_B, ad_b);
            old_b = 36'd0;
            new_b = 36'd0;
            for (lane_b = 0; lane_b < DATA_WIDTH_B / 9; lane_b = lane_b + 1) begin
                old_b[9*lane_b +: 9] = bytes[base_b + lane_b];
                new_b[9*lane_b +: 9] = lanes_b[lane_b] ? write_b[9*lane_b +: 9] : bytes[base_b + lane_b];
                if (WEB && !wide_read && lanes_b[lane_b])
                    bytes[base_b + lane_b] <= write_b[9*lane_b +: 9];
            end
            if (!WEB || wide_read || WRITEMODE_B == "READBEFOREWRITE")
                read_b <= old_b;
            else if (WRITEMODE_B == "WRITETHROUGH")
                read_b <= new_b;
        end
    end

    // Output registers. In the 36-bit read mode both halves belong to port B,
    // so they take its clock, enable, reset and REGMODE.
    reg [17:0] held_a = 18'd0;
    reg [35:0] held_b = 36'd0;
    always @(posedge clock_a)
        if (RSTA)
            held_a <= 18'd0;
        else if (OCEA)
            held_a <= read_a[17:0];
    always @(posedge clock_b)
        if (RSTB)
            held_b <= 36'd0;
        else if (OCEB)
            held_b <= read_b;

    wire [35:0] out_b = REGMODE_B == "OUTREG" ? held_b : read_b;
    always @* begin
        if (wide_read) begin
            do_a = out_b[17:0];
            do_b = out_b[35:18];
        end else begin
            do_a = REGMODE_A == "OUTREG" ? held_a : read_a[17:0];
            do_b = out_b[17:0];
        end
    end
endmodule
