// Register reset requests

module hv_core_resets (
    input  wire       clk25,

    // requests from the register block, held for 16 core cycles
    input  wire       core_clk,
    input  wire       req_core,
    input  wire       req_gtx,
    input  wire       req_host_link,

    // domain clocks and the resets of the reset controller
    input  wire       gtx_clk,
    input  wire       hl_rx_clk,
    input  wire       device_core_rst,
    input  wire       device_gtx_rst,
    input  wire [3:0] device_tx_port_rst,

    output wire       core_rst,
    output wire       gtx_rst,
    output wire [3:0] tx_port_rst,
    output wire       hl_rx_train_rst
);

    // Sample the requests at 25 MHz. Every clk25 flip-flop takes its
    // power-up value at configuration, because no reset reaches clk25 logic.
    /* verilator lint_off PROCASSINIT */
    (* async_reg = "true" *) reg [1:0] core_seen = 2'b00;
    (* async_reg = "true" *) reg [1:0] gtx_seen  = 2'b00;
    (* async_reg = "true" *) reg [1:0] link_seen = 2'b00;
    reg [2:0] seen_before = 3'b000;

    always @(posedge clk25) begin
        core_seen   <= {core_seen[0], req_core};
        gtx_seen    <= {gtx_seen[0], req_gtx};
        link_seen   <= {link_seen[0], req_host_link};
        seen_before <= {link_seen[1], gtx_seen[1], core_seen[1]};
    end

    wire [2:0] start = {link_seen[1], gtx_seen[1], core_seen[1]} & ~seen_before;

    // Hold each requested reset for 64 clk25 cycles. A four-state simulation
    // sees unknown requests until core_clk runs. If statements keep the
    // counters at zero then, where a conditional operator would leave them
    // unknown until the first request.
    reg [6:0] core_hold = 7'd0;
    reg [6:0] gtx_hold  = 7'd0;
    reg [6:0] link_hold = 7'd0;

    always @(posedge clk25) begin
        if (start[0])
            core_hold <= 7'd64;
        else if (core_hold != 7'd0)
            core_hold <= core_hold - 7'd1;

        if (start[1])
            gtx_hold <= 7'd64;
        else if (gtx_hold != 7'd0)
            gtx_hold <= gtx_hold - 7'd1;

        if (start[2])
            link_hold <= 7'd64;
        else if (link_hold != 7'd0)
            link_hold <= link_hold - 7'd1;
    end

    reg core_pulse = 1'b0;
    reg gtx_pulse  = 1'b0;
    reg link_pulse = 1'b0;

    always @(posedge clk25) begin
        core_pulse <= core_hold != 7'd0;
        gtx_pulse  <= gtx_hold != 7'd0;
        link_pulse <= link_hold != 7'd0;
    end
    /* verilator lint_on PROCASSINIT */

    // Assert at once, release on two edges of the domain clock
    wire core_request, gtx_request, train_request;

    hv_core_reset_sync core_sync (.clk(core_clk), .assert_reset(core_pulse), .reset(core_request));
    hv_core_reset_sync gtx_sync (.clk(gtx_clk), .assert_reset(gtx_pulse), .reset(gtx_request));
    hv_core_reset_sync train_sync (.clk(hl_rx_clk), .assert_reset(link_pulse), .reset(train_request));

    assign core_rst        = device_core_rst | core_request;
    assign gtx_rst         = device_gtx_rst | gtx_request;
    assign tx_port_rst     = device_tx_port_rst | {4{gtx_request}};
    assign hl_rx_train_rst = train_request;

endmodule
