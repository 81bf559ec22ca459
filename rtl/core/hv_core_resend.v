// Resend queues of the four ports

module hv_core_resend (
    input  wire         clk,
    input  wire         rst,

    // slots that the outbound engine left with a resend pending
    input  wire         append_valid,
    input  wire [10:0]  append_slot,
    input  wire [1:0]   append_port,

    // head taken off the queue of take_port
    input  wire         take_valid,
    input  wire [1:0]   take_port,
    output wire [10:0]  take_slot,

    output reg  [3:0]   nonempty,
    output reg  [3:0]   busy
);

    // Clear the flags after reset, a word a cycle
    reg [6:0] clear_index;

    // Appends wait while a take uses the lists
    wire [12:0] append_head;
    wire        append_empty;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]  append_count;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        append_go;

    hv_core_fifo #(.WIDTH(13), .DEPTH_LOG2(3)) appends (
        .clk(clk), .rst(rst),
        .push(append_valid), .push_data({append_port, append_slot}),
        .pop(append_go), .head(append_head), .empty(append_empty), .count(append_count));

    wire [10:0] slot = append_head[10:0];
    wire [1:0]  port = append_head[12:11];

    // One list a port, linked through a next pointer per slot. A slot is in
    // at most one list, which a flag per slot records.
    reg  [10:0] head [0:3];
    reg  [10:0] tail [0:3];
    reg  [10:0] next_mem [0:2047];
    reg  [10:0] next_q;
    reg         next_we;
    reg  [10:0] next_addr;
    reg  [10:0] next_data;
    reg  [10:0] read_addr;

    (* ram_style = "distributed" *) reg [31:0] flag_mem [0:63];

    always @(posedge clk) begin
        if (next_we)
            next_mem[next_addr] <= next_data;
        next_q <= next_mem[read_addr];
    end

    assign take_slot = head[take_port];

    // A take clears the head's flag, an append sets the slot's flag
    wire [10:0] flag_slot = take_valid ? take_slot : slot;
    wire [31:0] flag_word = flag_mem[flag_slot[10:5]];
    wire        queued    = flag_word[flag_slot[4:0]];
    wire        append_in = append_go & ~queued;
    wire        flag_we   = take_valid | append_in;

    reg [31:0] flag_next;
    always @(*) begin
        flag_next = flag_word;
        flag_next[flag_slot[4:0]] = ~take_valid;
    end

    wire      clearing = ~clear_index[6];

    assign append_go = ~take_valid & ~append_empty & ~clearing;

    always @(posedge clk)
        if (clearing)
            flag_mem[clear_index[5:0]] <= 32'd0;
        else if (flag_we)
            flag_mem[flag_slot[10:5]] <= flag_next;

    always @(*) begin
        next_we   = append_in & nonempty[port];
        next_addr = tail[port];
        next_data = slot;
        read_addr = take_slot;
    end

    reg [1:0] reload_port;
    reg       reload;
    integer p;

    always @(posedge clk or posedge rst)
        if (rst) begin
            clear_index <= 7'd0;
            nonempty    <= 4'd0;
            busy        <= 4'b1111;
            reload      <= 1'b0;
            reload_port <= 2'd0;
            for (p = 0; p < 4; p = p + 1) begin
                head[p] <= 11'd0;
                tail[p] <= 11'd0;
            end
        end else begin
            if (clearing)
                clear_index <= clear_index + 7'd1;
            else if (!reload)
                busy <= 4'd0;

            // The next head arrives a cycle after the take
            reload <= 1'b0;
            if (reload) begin
                head[reload_port] <= next_q;
                busy[reload_port] <= 1'b0;
            end

            if (take_valid) begin
                if (head[take_port] == tail[take_port]) begin
                    nonempty[take_port] <= 1'b0;
                end else begin
                    reload              <= 1'b1;
                    reload_port         <= take_port;
                    busy[take_port]     <= 1'b1;
                end
            end else if (append_in) begin
                tail[port] <= slot;
                if (!nonempty[port]) begin
                    head[port]     <= slot;
                    nonempty[port] <= 1'b1;
                end
            end
        end

endmodule
