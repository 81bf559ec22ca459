// Host buffer table

module hv_host_table (
    input  wire         core_clk,
    input  wire         core_rst,

    // mover and payload fetch, address four cycles later
    input  wire         buf_valid,
    input  wire [11:0]  buf_handle,
    output reg  [39:0]  buf_addr,

    // descriptors, {cookie, address}
    input  wire         fill_valid,
    input  wire [11:0]  fill_handle,
    input  wire [71:0]  fill_data,

    // free entries handed to the descriptor intake
    output wire [7:0]   spare_ready,
    input  wire         spare_take,
    input  wire [2:0]   spare_queue,
    output wire [8:0]   spare_entry,

    // cookie of a completion, two cycles after the grant
    input  wire         cookie_req,
    input  wire [11:0]  cookie_handle,
    output wire         cookie_gnt,
    output wire [31:0]  cookie,

    // entries given back by the write-out
    input  wire         free_valid,
    input  wire [11:0]  free_handle,
    output wire         free_ready
);

    localparam [2:0] U_IDLE = 3'd0, U_PICK = 3'd1, U_READ = 3'd2, U_WAIT = 3'd3, U_LINK = 3'd4;

    // first requester after the last one served
    function [3:0] round_robin(input [7:0] req, input [2:0] last);
        integer k;
        reg [2:0] index;
        begin
            round_robin = 4'd0;
            for (k = 8; k >= 1; k = k - 1) begin
                index = last + k[2:0];
                if (req[index])
                    round_robin = {1'b1, index};
            end
        end
    endfunction

    // ------------------------------------------------------------------
    // Table, 4096 x 72
    // ------------------------------------------------------------------

    // A free entry holds the link of its queue's free stack, {valid, next}.
    reg  [71:0] table_mem [0:4095];
    reg  [71:0] table_out;
    reg  [71:0] table_q;
    reg  [11:0] read_addr;
    reg         write_en;
    reg  [11:0] write_addr;
    reg  [71:0] write_data;

    always @(posedge core_clk) begin
        if (write_en)
            table_mem[write_addr] <= write_data;
        table_out <= table_mem[read_addr];
        table_q   <= table_out;
    end

    // read port: the mover first, then completions, then the free stacks
    reg         buf_on;
    reg  [11:0] buf_at;
    reg         buf_on_1;
    reg         buf_on_2;

    reg  [2:0]  supply_state;
    reg  [2:0]  supply_queue;
    wire        supply_read = supply_state == U_READ && !buf_on && !cookie_req;

    assign cookie_gnt = cookie_req && !buf_on;
    assign cookie     = table_q[71:40];

    reg  [8:0]  top   [0:7];
    reg  [7:0]  top_valid;

    always @(*)
        if (buf_on)
            read_addr = buf_at;
        else if (cookie_req)
            read_addr = cookie_handle;
        else
            read_addr = {supply_queue, top[supply_queue]};

    always @(posedge core_clk) begin
        buf_on   <= buf_valid && !core_rst;
        buf_at   <= buf_handle;
        buf_on_1 <= buf_on;
        buf_on_2 <= buf_on_1;
        if (buf_on_2)
            buf_addr <= table_q[39:0];
    end

    // write port: descriptors first, then freed entries
    wire [2:0] free_queue = free_handle[11:9];
    wire       popping    = supply_state != U_IDLE && supply_queue == free_queue;

    assign free_ready = !fill_valid && !popping;

    wire free_push = free_valid && free_ready;

    always @(*) begin
        write_en   = fill_valid || free_push;
        write_addr = fill_valid ? fill_handle : free_handle;
        write_data = fill_valid ? fill_data : {62'd0, top_valid[free_queue], top[free_queue]};
    end

    // ------------------------------------------------------------------
    // One spare entry a queue
    // ------------------------------------------------------------------

    reg  [8:0]  spare   [0:7];
    reg  [7:0]  spare_on;
    reg  [9:0]  fresh   [0:7];
    reg  [2:0]  supply_last;

    reg  [7:0]  supply_want;
    integer w;
    always @(*)
        for (w = 0; w < 8; w = w + 1)
            supply_want[w] = !spare_on[w] && (!fresh[w][9] || top_valid[w]);

    integer q;

    assign spare_ready = spare_on;
    assign spare_entry = spare[spare_queue];

    // The wants and the pick are registered. A pick is checked again before
    // it fills a spare, because its want can be a cycle old.
    reg  [7:0] want_held;
    reg        supply_new;
    wire [3:0] supply_pick = round_robin(want_held, supply_last);
    wire       pick_good   = !spare_on[supply_queue] && (supply_new || top_valid[supply_queue]);
    wire       use_fresh   = supply_state == U_PICK && supply_new && pick_good;

    always @(posedge core_clk)
        want_held <= supply_want;
    wire       link_in     = supply_state == U_LINK;
    wire [8:0] push_entry  = use_fresh ? fresh[supply_queue][8:0] : top[supply_queue];

    always @(posedge core_clk)
        if (core_rst) begin
            supply_state <= U_IDLE;
            supply_queue <= 3'd0;
            supply_new   <= 1'b0;
            supply_last  <= 3'd7;
            top_valid    <= 8'd0;
            spare_on     <= 8'd0;
            for (q = 0; q < 8; q = q + 1) begin
                spare[q] <= 9'd0;
                fresh[q] <= 10'd0;
                top[q]   <= 9'd0;
            end
        end else begin
            case (supply_state)
                U_IDLE:
                    if (supply_pick[3]) begin
                        supply_last  <= supply_pick[2:0];
                        supply_queue <= supply_pick[2:0];
                        supply_new   <= !fresh[supply_pick[2:0]][9];
                        supply_state <= U_PICK;
                    end
                U_PICK:
                    supply_state <= (supply_new || !pick_good) ? U_IDLE : U_READ;
                U_READ:
                    if (supply_read)
                        supply_state <= U_WAIT;
                U_WAIT:
                    supply_state <= U_LINK;
                default:
                    supply_state <= U_IDLE;
            endcase

            for (q = 0; q < 8; q = q + 1) begin
                if (use_fresh && supply_queue == q[2:0])
                    fresh[q] <= fresh[q] + 10'd1;

                // pop the entry read two cycles ago
                if (link_in && supply_queue == q[2:0]) begin
                    top[q]       <= table_q[8:0];
                    top_valid[q] <= table_q[9];
                end
                if (free_push && free_queue == q[2:0]) begin
                    top[q]       <= free_handle[8:0];
                    top_valid[q] <= 1'b1;
                end

                if ((use_fresh || link_in) && supply_queue == q[2:0]) begin
                    spare[q]    <= push_entry;
                    spare_on[q] <= 1'b1;
                end
                if (spare_take && spare_queue == q[2:0])
                    spare_on[q] <= 1'b0;
            end
        end

endmodule
