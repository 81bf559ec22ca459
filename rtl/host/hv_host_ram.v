// Host block RAM

module hv_host_ram #(
    parameter WIDTH = 72,
    parameter ADDR  = 9
) (
    input  wire             clk,

    input  wire [ADDR-1:0]  a_addr,
    input  wire             a_we,
    input  wire [WIDTH-1:0] a_wdata,
    output reg  [WIDTH-1:0] a_rdata,

    input  wire [ADDR-1:0]  b_addr,
    output reg  [WIDTH-1:0] b_rdata
);

    reg [WIDTH-1:0] mem [0:(1<<ADDR)-1];

    always @(posedge clk) begin
        if (a_we)
            mem[a_addr] <= a_wdata;
        a_rdata <= mem[a_addr];
    end

    always @(posedge clk)
        b_rdata <= mem[b_addr];

endmodule
