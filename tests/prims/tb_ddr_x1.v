// X1 DDR loopback test
`timescale 1ns / 1ps

module tb_ddr_x1;
    reg clk = 1'b0;
    always #4.0 clk = ~clk;

    reg  [7:0] count = 8'd0;
    reg  [1:0] tx = 2'b00;
    wire       line;
    wire       line_delayed;
    wire [1:0] rx;
    ODDRX1F serialiser (.SCLK(clk), .RST(1'b0), .D0(tx[0]), .D1(tx[1]), .Q(line));

    // Delay the line a quarter period and sample on the inverted clock, so each edge lands mid-bit
    DELAYG #(.DEL_VALUE(80)) quarter (.A(line), .Z(line_delayed));
    IDDRX1F deserialiser (.D(line_delayed), .SCLK(~clk), .RST(1'b0), .Q0(rx[0]), .Q1(rx[1]));

    reg [1:0] sent [0:255];
    always @(posedge clk) begin
        count <= count + 8'd1;
        tx <= {count[3], count[0] ^ count[2]};
        sent[count] <= tx;
    end

    integer lag;
    integer n;
    integer errors;
    integer found;
    initial begin
        $display("ddr_x1: running 100 cycles");
        repeat (100) @(posedge clk);
        #1.0;
        found = -1;
        for (lag = 0; lag < 6 && found < 0; lag = lag + 1) begin
            errors = 0;
            for (n = 0; n < 40; n = n + 1) begin
                @(posedge clk);
                #1.0;
                if (rx !== sent[(count - 8'd1 - lag) & 8'hFF])
                    errors = errors + 1;
            end
            if (errors == 0)
                found = lag;
        end
        if (found >= 0) begin
            $display("ddr_x1: rise and fall words arrive %0d cycles after they are sent", found);
            $display("PASS x1_loopback");
        end else
            $display("FAIL x1_loopback: rise and fall samples do not match the sent pairs");
        $finish;
    end
endmodule
