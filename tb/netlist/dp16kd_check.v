// DP16KD model check
`timescale 1ns / 1ps

module dp16kd_check;

    // Modes found in the netlist of havelock_top
    parameter integer WIDTH = 18;
    parameter WRITEMODE_A = "READBEFOREWRITE";
    parameter WRITEMODE_B = "READBEFOREWRITE";
    parameter REGMODE = "NOREG";
    parameter integer CYCLES = 20000;

    localparam integer BYTES = WIDTH == 36 ? 4 : WIDTH == 18 ? 2 : 1;

    reg clock = 1'b0;
    reg enable_a = 1'b0, enable_b = 1'b0, write_a = 1'b0, write_b = 1'b0, out_enable = 1'b1;
    reg [13:0] address_a = 14'd0, address_b = 14'd0;
    reg [17:0] data_a = 18'd0, data_b = 18'd0;
    wire [17:0] out_a, out_b;

    DP16KD #(
        .DATA_WIDTH_A(WIDTH), .DATA_WIDTH_B(WIDTH), .REGMODE_A(REGMODE), .REGMODE_B(REGMODE),
        .RESETMODE(REGMODE == "OUTREG" ? "SYNC" : "ASYNC"),
        .WRITEMODE_A(WRITEMODE_A), .WRITEMODE_B(WRITEMODE_B)
    ) ram (
        .DIA17(data_a[17]), .DIA16(data_a[16]), .DIA15(data_a[15]), .DIA14(data_a[14]), .DIA13(data_a[13]),
        .DIA12(data_a[12]), .DIA11(data_a[11]), .DIA10(data_a[10]), .DIA9(data_a[9]), .DIA8(data_a[8]),
        .DIA7(data_a[7]), .DIA6(data_a[6]), .DIA5(data_a[5]), .DIA4(data_a[4]), .DIA3(data_a[3]),
        .DIA2(data_a[2]), .DIA1(data_a[1]), .DIA0(data_a[0]),
        .ADA13(address_a[13]), .ADA12(address_a[12]), .ADA11(address_a[11]), .ADA10(address_a[10]),
        .ADA9(address_a[9]), .ADA8(address_a[8]), .ADA7(address_a[7]), .ADA6(address_a[6]), .ADA5(address_a[5]),
        .ADA4(address_a[4]), .ADA3(address_a[3]), .ADA2(address_a[2]), .ADA1(address_a[1]), .ADA0(address_a[0]),
        .CEA(enable_a), .OCEA(out_enable), .CLKA(clock), .WEA(write_a), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .DOA17(out_a[17]), .DOA16(out_a[16]), .DOA15(out_a[15]), .DOA14(out_a[14]), .DOA13(out_a[13]),
        .DOA12(out_a[12]), .DOA11(out_a[11]), .DOA10(out_a[10]), .DOA9(out_a[9]), .DOA8(out_a[8]),
        .DOA7(out_a[7]), .DOA6(out_a[6]), .DOA5(out_a[5]), .DOA4(out_a[4]), .DOA3(out_a[3]),
        .DOA2(out_a[2]), .DOA1(out_a[1]), .DOA0(out_a[0]),
        .DIB17(data_b[17]), .DIB16(data_b[16]), .DIB15(data_b[15]), .DIB14(data_b[14]), .DIB13(data_b[13]),
        .DIB12(data_b[12]), .DIB11(data_b[11]), .DIB10(data_b[10]), .DIB9(data_b[9]), .DIB8(data_b[8]),
        .DIB7(data_b[7]), .DIB6(data_b[6]), .DIB5(data_b[5]), .DIB4(data_b[4]), .DIB3(data_b[3]),
        .DIB2(data_b[2]), .DIB1(data_b[1]), .DIB0(data_b[0]),
        .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]), .ADB10(address_b[10]),
        .ADB9(address_b[9]), .ADB8(address_b[8]), .ADB7(address_b[7]), .ADB6(address_b[6]), .ADB5(address_b[5]),
        .ADB4(address_b[4]), .ADB3(address_b[3]), .ADB2(address_b[2]), .ADB1(address_b[1]), .ADB0(address_b[0]),
        .CEB(enable_b), .OCEB(out_enable), .CLKB(clock), .WEB(write_b), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .DOB17(out_b[17]), .DOB16(out_b[16]), .DOB15(out_b[15]), .DOB14(out_b[14]), .DOB13(out_b[13]),
        .DOB12(out_b[12]), .DOB11(out_b[11]), .DOB10(out_b[10]), .DOB9(out_b[9]), .DOB8(out_b[8]),
        .DOB7(out_b[7]), .DOB6(out_b[6]), .DOB5(out_b[5]), .DOB4(out_b[4]), .DOB3(out_b[3]),
        .DOB2(out_b[2]), .DOB1(out_b[1]), .DOB0(out_b[0]));

    // Reference: 2,048 bytes of 9 bits, the lowest byte of a word in its low bits
    reg [8:0]  bytes [0:2047];
    reg [35:0] expect_a = 36'd0, expect_b = 36'd0;
    reg [35:0] held_a = 36'd0, held_b = 36'd0;
    integer    first_byte_a, first_byte_b, lane, cycle, errors;
    reg [3:0]  enables_a, enables_b;
    reg [35:0] word_a, word_b, old_a, old_b;

    function [35:0] read_word;
        input integer first;
        integer index;
        begin
            read_word = 36'd0;
            for (index = 0; index < BYTES; index = index + 1)
                read_word[9*index +: 9] = bytes[first + index];
        end
    endfunction

    always #5 clock = ~clock;

    initial begin
        errors = 0;
        for (lane = 0; lane < 2048; lane = lane + 1)
            bytes[lane] = 9'd0;
        $display("dp16kd-check: width %0d, write modes %0s and %0s, %0s, %0d cycles", WIDTH, WRITEMODE_A,
                 WRITEMODE_B, REGMODE, CYCLES);

        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            // Draw the accesses of both ports, on different words
            @(negedge clock);
            first_byte_a = ($random & 2047) & ~(BYTES - 1);
            first_byte_b = ($random & 2047) & ~(BYTES - 1);
            if (first_byte_b == first_byte_a)
                first_byte_b = (first_byte_a + BYTES) & 2047;
            enable_a = $random;
            enable_b = $random;
            write_a = $random;
            write_b = WIDTH == 36 ? 1'b0 : $random;
            enables_a = WIDTH == 9 ? 4'b0001 : $random;
            enables_b = WIDTH == 9 ? 4'b0001 : $random;
            word_a = {$random, $random};
            word_b = {$random, $random};

            // Drive the pins as Yosys wires them for each width
            case (WIDTH)
                36: begin
                    address_a = {first_byte_a[10:2], 1'b0, enables_a};
                    address_b = {first_byte_b[10:2], 5'd0};
                    data_a = word_a[17:0];
                    data_b = word_a[35:18];
                end
                18: begin
                    address_a = {first_byte_a[10:1], 2'b00, enables_a[1:0]};
                    address_b = {first_byte_b[10:1], 2'b00, enables_b[1:0]};
                    data_a = word_a[17:0];
                    data_b = word_b[17:0];
                end
                default: begin
                    address_a = {first_byte_a[10:0], 3'd0};
                    address_b = {first_byte_b[10:0], 3'd0};
                    data_a = word_a[8:0];
                    data_b = word_b[8:0];
                end
            endcase

            // Expected read data, then the writes
            old_a = read_word(first_byte_a);
            old_b = read_word(first_byte_b);
            if (enable_a && !(write_a && WRITEMODE_A == "NORMAL") && WIDTH != 36)
                expect_a = old_a;
            if (enable_b && !(write_b && WRITEMODE_B == "NORMAL"))
                expect_b = old_b;
            if (enable_a && write_a)
                for (lane = 0; lane < BYTES; lane = lane + 1)
                    if (enables_a[lane])
                        bytes[first_byte_a + lane] = word_a[9*lane +: 9];
            if (enable_b && write_b)
                for (lane = 0; lane < BYTES; lane = lane + 1)
                    if (enables_b[lane])
                        bytes[first_byte_b + lane] = word_b[9*lane +: 9];

            // Compare after the edge
            @(posedge clock);
            #1;
            if (REGMODE == "OUTREG") begin
                if ({out_b, out_a} !== held_b) begin
                    $display("dp16kd-check: cycle %0d: read %h, expected %h", cycle, {out_b, out_a}, held_b);
                    errors = errors + 1;
                end
                held_b = expect_b;
            end else if (WIDTH == 36) begin
                if ({out_b, out_a} !== expect_b) begin
                    $display("dp16kd-check: cycle %0d: read %h, expected %h", cycle, {out_b, out_a}, expect_b);
                    errors = errors + 1;
                end
            end else if (out_a[WIDTH-1:0] !== expect_a[WIDTH-1:0] || out_b[WIDTH-1:0] !== expect_b[WIDTH-1:0]) begin
                $display("dp16kd-check: cycle %0d: read %h and %h, expected %h and %h", cycle, out_a[WIDTH-1:0],
                         out_b[WIDTH-1:0], expect_a[WIDTH-1:0], expect_b[WIDTH-1:0]);
                errors = errors + 1;
            end
            if (errors > 10)
                cycle = CYCLES;
        end

        if (errors == 0)
            $display("dp16kd-check: PASS");
        else
            $display("dp16kd-check: FAIL, %0d wrong reads", errors);
        $finish;
    end

endmodule
