// Inbound slot RAM

module hv_inbound_ram #(
    parameter integer WIDTH     = 294,
    parameter integer DEPTH     = 2048,
    parameter integer ABITS     = 11,
    parameter integer EBR_LIMIT = 36
) (
    input  wire             clk,

    input  wire [ABITS-1:0] rd_addr,
    output reg  [WIDTH-1:0] rd_data,

    input  wire             wr_en,
    input  wire [ABITS-1:0] wr_addr,
    input  wire [WIDTH-1:0] wr_data
);

    // Yosys maps the array onto DP16KD in 2048 x 9 mode, one column per
    // 9 bits, so the block count follows the record width directly.
    localparam integer EBR_DEPTH   = 2048;
    localparam integer EBR_WIDTH   = 9;
    localparam integer EBR_COLUMNS = (WIDTH + EBR_WIDTH - 1) / EBR_WIDTH;
    localparam integer EBR_BANKS   = (DEPTH + EBR_DEPTH - 1) / EBR_DEPTH;

    // Stop elaboration when the record outgrows the block RAM budget.
    generate
        if (EBR_COLUMNS * EBR_BANKS > EBR_LIMIT) begin : record_exceeds_ebr_limit
            hv_inbound_ram_record_exceeds_ebr_limit error_width();
        end
        if (DEPTH > (1 << ABITS)) begin : depth_exceeds_address
            hv_inbound_ram_depth_exceeds_address error_depth();
        end
    endgenerate

    // Leave read-write collisions to the DP16KD. Without no_rw_check Yosys
    // adds a bypass mux behind every data output, on the slowest path.
    (* no_rw_check *)
    reg [WIDTH-1:0] mem [0:DEPTH-1];

    // clear at configuration
    integer i;
    initial begin
        for (i = 0; i < DEPTH; i = i + 1)
            mem[i] = {WIDTH{1'b0}};
    end

    // Keep read and write in separate processes. A read of the address being
    // written in the same cycle returns undefined data, and the engine never
    // uses it because that write is forwarded in the pipeline.
    always @(posedge clk)
        rd_data <= mem[rd_addr];

    always @(posedge clk)
        if (wr_en)
            mem[wr_addr] <= wr_data;

endmodule
