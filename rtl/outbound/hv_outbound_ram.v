// Outbound slot RAM

module hv_outbound_ram #(
    parameter integer       WIDTH   = 324,
    parameter integer       DEPTH   = 2048,
    parameter integer       ABITS   = 11,
    parameter integer       COLUMNS = 9,
    parameter integer       BANKS   = 4,
    parameter [WIDTH-1:0]   INIT    = {WIDTH{1'b0}}
) (
    input  wire             clk,

    input  wire [ABITS-1:0] rd_addr,
    output reg  [WIDTH-1:0] rd_data,

    input  wire             wr_en,
    input  wire [ABITS-1:0] wr_addr,
    input  wire [WIDTH-1:0] wr_data
);

    // DP16KD in 512 x 36 mode
    localparam integer EBR_BITS  = 36;
    localparam integer EBR_WORDS = 512;

    // refuse a record or depth that outgrows the planned blocks
    generate
        if (WIDTH > COLUMNS * EBR_BITS) begin : width_check
            hv_outbound_ram_record_too_wide width_error();
        end
        if (DEPTH > BANKS * EBR_WORDS || DEPTH > (1 << ABITS)) begin : depth_check
            hv_outbound_ram_too_deep depth_error();
        end
    endgenerate

    (* no_rw_check *) reg [WIDTH-1:0] slots [0:DEPTH-1];

    // load the idle record at configuration
    integer n;
    initial begin
        for (n = 0; n < DEPTH; n = n + 1)
            slots[n] = INIT;
    end

    // A read in the cycle that writes the same slot returns stale data. The
    // engine never uses it, because the pipeline forwards that write.
    always @(posedge clk)
        rd_data <= slots[rd_addr];

    always @(posedge clk)
        if (wr_en)
            slots[wr_addr] <= wr_data;

endmodule
