// Host link register bus master

module hl_regbus (
    input  wire        clk,
    input  wire        rst,
    input  wire        core_rst,
    input  wire        fence,

    input  wire        req_valid,
    input  wire [56:0] req_entry,
    output wire        req_pop,

    output wire        rb_req_valid,
    output wire        rb_req_write,
    output wire [15:0] rb_req_addr,
    output wire [31:0] rb_req_wdata,
    output wire [7:0]  rb_req_tag,
    input  wire        rb_req_ready,
    input  wire        rb_rsp_valid,
    input  wire [31:0] rb_rsp_data,
    input  wire [7:0]  rb_rsp_tag,
    output wire        rb_rsp_ready,

    output wire        rr_valid,
    output wire [63:0] rr_data,
    input  wire        rr_ready,

    output reg  [11:0] rw_pops_gray,
    output reg  [11:0] rrq_pops_gray
);

    localparam [3:0] TYPE_REG_READ_RESP = 4'd3;

    wire open = !core_rst && !fence && !rst;

    // Reads waiting for their response
    reg [3:0]  pending;
    reg [7:0]  pending_tag  [0:3];
    reg [15:0] pending_addr [0:3];

    reg [1:0] free_slot;
    reg [1:0] hit_slot;
    reg       hit;

    integer i;
    integer j;
    always @* begin
        free_slot = 2'd0;
        hit_slot  = 2'd0;
        hit       = 1'b0;
        for (i = 3; i >= 0; i = i - 1) begin
            if (!pending[i])
                free_slot = i[1:0];
            if (pending[i] && pending_tag[i] == rb_rsp_tag) begin
                hit_slot = i[1:0];
                hit      = 1'b1;
            end
        end
    end

    wire is_write = req_entry[56];

    assign rb_req_valid = req_valid && open && (is_write || !(&pending));
    assign rb_req_write = is_write;
    assign rb_req_tag   = req_entry[55:48];
    assign rb_req_addr  = req_entry[47:32];
    assign rb_req_wdata = req_entry[31:0];
    assign req_pop      = rb_req_valid && rb_req_ready;

    // Echo the register address in the response
    wire [15:0] echo_addr = hit ? pending_addr[hit_slot] : 16'd0;

    assign rr_valid     = rb_rsp_valid && open;
    assign rr_data      = {TYPE_REG_READ_RESP, rb_rsp_tag, 4'd0, echo_addr, rb_rsp_data};
    assign rb_rsp_ready = rr_ready && open;

    wire rsp_take = rb_rsp_valid && rb_rsp_ready;

    reg [11:0] rw_pops;
    reg [11:0] rrq_pops;

    always @(posedge clk or posedge rst)
        if (rst) begin
            pending       <= 4'd0;
            rw_pops       <= 12'd0;
            rrq_pops      <= 12'd0;
            rw_pops_gray  <= 12'd0;
            rrq_pops_gray <= 12'd0;
            for (j = 0; j < 4; j = j + 1) begin
                pending_tag[j]  <= 8'd0;
                pending_addr[j] <= 16'd0;
            end
        end else begin
            rw_pops_gray  <= rw_pops ^ (rw_pops >> 1);
            rrq_pops_gray <= rrq_pops ^ (rrq_pops >> 1);

            // A core reset loses every request in flight
            if (fence) begin
                pending <= 4'd0;
            end else begin
                if (rsp_take && hit)
                    pending[hit_slot] <= 1'b0;
                if (req_pop && !is_write) begin
                    pending[free_slot]      <= 1'b1;
                    pending_tag[free_slot]  <= rb_req_tag;
                    pending_addr[free_slot] <= rb_req_addr;
                end
            end

            if (req_pop && is_write)
                rw_pops <= rw_pops + 12'd1;
            if (req_pop && !is_write)
                rrq_pops <= rrq_pops + 12'd1;
        end

endmodule
