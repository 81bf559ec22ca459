// Receive buffers for new RPCs

module hv_core_rx_buffers (
    input  wire         clk,
    input  wire         rst,

    // buffers fetched by the queue engines
    input  wire         fetched_valid,
    input  wire [2:0]   fetched_queue,
    input  wire [15:0]  fetched_handle,
    input  wire [23:0]  fetched_size,

    // buffers handed over so far, per queue, counting this cycle's arrival
    output reg  [39:0]  announced,
    input  wire         use_valid,
    input  wire [2:0]   use_queue,
    output wire [39:0]  head
);

    // Sixteen places a queue in LUT RAM, addressed {queue, place}. The queue
    // engine fetches at most sixteen buffers of a queue ahead of their use,
    // so a place is never written while it still holds a buffer.
    reg [39:0] place [0:127];
    reg [4:0]  written [0:7];
    reg [3:0]  taken   [0:7];

    integer q, r;
    always @(*)
        for (q = 0; q < 8; q = q + 1)
            announced[5*q +: 5] = written[q] + {4'd0, fetched_valid && fetched_queue == q[2:0]};

    assign head = place[{use_queue, taken[use_queue]}];

    always @(posedge clk)
        if (fetched_valid)
            place[{fetched_queue, written[fetched_queue][3:0]}] <= {fetched_size, fetched_handle};

    always @(posedge clk or posedge rst)
        if (rst) begin
            for (r = 0; r < 8; r = r + 1) begin
                written[r] <= 5'd0;
                taken[r]   <= 4'd0;
            end
        end else begin
            if (fetched_valid)
                written[fetched_queue] <= written[fetched_queue] + 5'd1;
            if (use_valid)
                taken[use_queue] <= taken[use_queue] + 4'd1;
        end

endmodule
