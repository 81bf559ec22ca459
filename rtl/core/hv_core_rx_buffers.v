// Receive buffers taken ahead of new RPCs

module hv_core_rx_buffers (
    input  wire         clk,
    input  wire         rst,

    // queue engines
    input  wire [39:0]  rxb_count,
    output reg          rxb_take_valid,
    output reg  [2:0]   rxb_take_queue,
    input  wire         rxb_take_done,
    input  wire         rxb_take_ok,
    input  wire [15:0]  rxb_take_handle,
    input  wire [23:0]  rxb_take_size,

    // buffers announced so far, per queue, counting this cycle's arrival
    output reg  [23:0]  announced,
    input  wire         use_valid,
    input  wire [2:0]   use_queue,
    output wire [39:0]  head,
    output wire [7:0]   held
);

    // Two buffers a queue in LUT RAM, addressed {queue, side}
    reg [39:0] slot [0:15];
    reg [7:0]  read_side;
    reg [7:0]  write_side;
    reg [1:0]  fill    [0:7];
    reg [2:0]  arrived [0:7];

    reg        busy;
    reg [2:0]  last;

    integer q, r;
    always @(*)
        for (q = 0; q < 8; q = q + 1)
            announced[3*q +: 3] = arrived[q] +
                                  {2'd0, rxb_take_done & rxb_take_ok & rxb_take_queue == q[2:0]};

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : queue
            assign held[g] = fill[g] != 2'd0;
        end
    endgenerate

    assign head = slot[{use_queue, read_side[use_queue]}];

    // Choose the next queue with room and a fetched buffer, round-robin
    reg [7:0] wanted;
    reg [2:0] pick;
    reg [2:0] candidate;
    reg       found;
    integer   step;
    always @(*) begin
        for (q = 0; q < 8; q = q + 1)
            wanted[q] = fill[q] != 2'd2 && rxb_count[5*q +: 5] != 5'd0;
        pick  = last;
        found = 1'b0;
        for (step = 1; step <= 8; step = step + 1) begin
            candidate = last + step[2:0];
            if (!found && wanted[candidate]) begin
                pick  = candidate;
                found = 1'b1;
            end
        end
    end

    // One take in flight, so the count of the queue is fresh for the next one
    wire arrive = rxb_take_done & rxb_take_ok;

    // The RAM has no reset. A side is read only while its queue holds a
    // buffer, and an arrival never lands on a held side because a take is
    // issued only below two.
    always @(posedge clk)
        if (arrive)
            slot[{rxb_take_queue, write_side[rxb_take_queue]}] <= {rxb_take_size, rxb_take_handle};

    always @(posedge clk or posedge rst)
        if (rst) begin
            busy           <= 1'b0;
            last           <= 3'd7;
            rxb_take_valid <= 1'b0;
            rxb_take_queue <= 3'd0;
            read_side      <= 8'd0;
            write_side     <= 8'd0;
            for (r = 0; r < 8; r = r + 1) begin
                fill[r]    <= 2'd0;
                arrived[r] <= 3'd0;
            end
        end else begin
            rxb_take_valid <= 1'b0;
            if (!busy && found) begin
                busy           <= 1'b1;
                last           <= pick;
                rxb_take_valid <= 1'b1;
                rxb_take_queue <= pick;
            end else if (rxb_take_done) begin
                busy <= 1'b0;
            end

            for (r = 0; r < 8; r = r + 1) begin
                // step past the used head and behind the arrival
                if (arrive && rxb_take_queue == r[2:0]) begin
                    arrived[r]    <= arrived[r] + 3'd1;
                    write_side[r] <= ~write_side[r];
                end
                if (use_valid && use_queue == r[2:0] && fill[r] != 2'd0) begin
                    read_side[r] <= ~read_side[r];
                    fill[r]      <= fill[r] - 2'd1 + {1'b0, arrive && rxb_take_queue == r[2:0]};
                end else if (arrive && rxb_take_queue == r[2:0]) begin
                    fill[r] <= fill[r] + 2'd1;
                end
            end
        end

endmodule
