// Port event arbiter

`include "hv_defs.vh"

module hv_core_event_arb (
    input  wire                    clk,
    input  wire                    rst,
    input  wire                    enable,

    input  wire [3:0]              ev_valid,
    input  wire [4*`HV_EV_W-1:0]   ev_data,
    output wire [3:0]              ev_ready,

    input  wire                    data_room,
    input  wire                    ack_room,

    output reg                     out_valid,
    output reg                     out_drop,
    output reg                     out_is_data,
    output reg  [`HV_EV_W-1:0]     out_event
);

    integer step;

    // Offer each port whose head can go on this cycle
    reg [3:0] offer;
    integer p;
    always @(*)
        for (p = 0; p < 4; p = p + 1)
            offer[p] = ev_valid[p] &
                       (~enable | (ev_data[p*`HV_EV_W +: 3] == `HV_KIND_DATA ? data_room : ack_room));

    // Pick round-robin from the port after the last one served
    reg [1:0] last;
    reg [1:0] pick;
    reg [1:0] candidate;
    reg       found;
    always @(*) begin
        pick  = last;
        found = 1'b0;
        for (step = 1; step <= 4; step = step + 1) begin
            candidate = last + step[1:0];
            if (!found && offer[candidate]) begin
                pick  = candidate;
                found = 1'b1;
            end
        end
    end

    assign ev_ready = found ? (4'b0001 << pick) : 4'b0000;

    // Choose between port pairs first and keep both halves as wires. Left
    // whole, each bit became a six-input LUT, which costs four LUT4s instead
    // of three.
    (* keep *) wire [`HV_EV_W-1:0] lower_pair = pick[0] ? ev_data[1*`HV_EV_W +: `HV_EV_W]
                                                        : ev_data[0*`HV_EV_W +: `HV_EV_W];
    (* keep *) wire [`HV_EV_W-1:0] upper_pair = pick[0] ? ev_data[3*`HV_EV_W +: `HV_EV_W]
                                                        : ev_data[2*`HV_EV_W +: `HV_EV_W];
    wire [`HV_EV_W-1:0] picked = pick[1] ? upper_pair : lower_pair;

    always @(posedge clk or posedge rst)
        if (rst) begin
            last      <= 2'd3;
            out_valid <= 1'b0;
        end else begin
            out_valid <= found;
            if (found)
                last <= pick;
        end

    // A disabled core still releases receive-FIFO space, so its DATA events go on as drops
    always @(posedge clk) begin
        out_event   <= picked;
        out_drop    <= ~enable;
        out_is_data <= picked[2:0] == `HV_KIND_DATA;
    end

endmodule
