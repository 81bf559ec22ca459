// Host queue link side

module hv_host_arb (
    input  wire         core_clk,
    input  wire         core_rst,

    // memory writes from the write-out
    input  wire         mw_valid,
    input  wire [63:0]  mw_data,
    output wire         mw_ready,

    // read completions to the descriptor intake
    output wire         rd_valid,
    output wire [4:0]   rd_dest,
    output wire         rd_last,
    output wire [63:0]  rd_data,
    input  wire         rd_take,

    // host link
    output reg          hl_mw_valid,
    output reg  [63:0]  hl_mw_data,
    input  wire         hl_mw_ready,
    input  wire         hl_rc_valid,
    // the host link has already dropped completions of a stale epoch
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   hl_rc_tag,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [63:0]  hl_rc_data,
    input  wire         hl_rc_last,
    output wire         hl_rc_ready
);

    // ------------------------------------------------------------------
    // Read completions, two-entry buffer
    // ------------------------------------------------------------------

    // The intake can wait for a free table entry, so completions are taken
    // into a buffer whose ready output is a register.
    (* ram_style = "logic" *)
    reg  [69:0] rc_mem [0:1];
    reg         rc_wp;
    reg         rc_rp;
    reg  [1:0]  rc_fill;

    wire rc_push = hl_rc_valid && hl_rc_tag[5] && rc_fill != 2'd2;
    wire rc_pop  = rd_valid && rd_take;

    assign hl_rc_ready = hl_rc_tag[5] && rc_fill != 2'd2;
    assign rd_valid    = rc_fill != 2'd0;
    assign rd_dest     = rc_mem[rc_rp][69:65];
    assign rd_last     = rc_mem[rc_rp][64];
    assign rd_data     = rc_mem[rc_rp][63:0];

    always @(posedge core_clk)
        if (rc_push)
            rc_mem[rc_wp] <= {hl_rc_tag[4:0], hl_rc_last, hl_rc_data};

    always @(posedge core_clk)
        if (core_rst) begin
            rc_wp   <= 1'b0;
            rc_rp   <= 1'b0;
            rc_fill <= 2'd0;
        end else begin
            if (rc_push)
                rc_wp <= !rc_wp;
            if (rc_pop)
                rc_rp <= !rc_rp;
            rc_fill <= rc_fill + {1'b0, rc_push} - {1'b0, rc_pop};
        end

    // ------------------------------------------------------------------
    // Memory writes, two registers
    // ------------------------------------------------------------------

    // neither valid nor ready crosses this stage
    reg  [63:0] skid_data;
    reg         skid_valid;

    assign mw_ready = !skid_valid;

    wire in_take = mw_valid && mw_ready;

    always @(posedge core_clk)
        if (core_rst) begin
            skid_valid  <= 1'b0;
            skid_data   <= 64'd0;
            hl_mw_valid <= 1'b0;
            hl_mw_data  <= 64'd0;
        end else begin
            if (!hl_mw_valid || hl_mw_ready) begin
                if (skid_valid) begin
                    hl_mw_valid <= 1'b1;
                    hl_mw_data  <= skid_data;
                    skid_valid  <= 1'b0;
                end else begin
                    hl_mw_valid <= in_take;
                    if (in_take)
                        hl_mw_data <= mw_data;
                end
            end else if (in_take) begin
                skid_valid <= 1'b1;
                skid_data  <= mw_data;
            end
        end

endmodule
