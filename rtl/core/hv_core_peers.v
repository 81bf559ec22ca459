// Peer table copy for the data path

module hv_core_peers (
    input  wire         clk,
    input  wire         rst,

    // register bus, watched at the request handshake
    input  wire         rb_take,
    input  wire         rb_write,
    // byte lanes within a register are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  rb_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]  rb_wdata,

    // attribute reads, {valid, queue, port}, combinational
    input  wire [7:0]   in_peer,
    output wire [5:0]   in_attr,
    input  wire [7:0]   sub_peer,
    output wire [5:0]   sub_attr,

    // MAC reads of the fetcher and the four control builders
    input  wire [7:0]   mover_addr,
    output wire [47:0]  mover_mac,
    input  wire [31:0]  port_addr,
    output reg  [191:0] port_mac
);

    // Clear after reset, as the register block clears its own table
    reg [8:0] clear_index;
    wire      clearing = ~clear_index[8];

    always @(posedge clk or posedge rst)
        if (rst)
            clear_index <= 9'd0;
        else if (clearing)
            clear_index <= clear_index + 9'd1;

    // Decode a peer-table write the way the register block applies it
    wire       peer_write = rb_take & rb_write & rb_addr[15:11] == 5'b00010;
    wire [7:0] index      = rb_addr[10:3];
    wire       high       = rb_addr[2];

    reg        staged;
    reg [7:0]  staged_index;
    reg [31:0] staged_low;

    always @(posedge clk or posedge rst)
        if (rst) begin
            staged       <= 1'b0;
            staged_index <= 8'd0;
            staged_low   <= 32'd0;
        end else if (peer_write) begin
            if (!high) begin
                staged       <= 1'b1;
                staged_index <= index;
                staged_low   <= rb_wdata;
            end else if (staged && staged_index == index) begin
                staged <= 1'b0;
            end
        end

    // MAC_LO is written when its entry's high word arrives, or when another
    // entry's low word pushes the staged one out
    reg        low_we;
    reg [7:0]  low_index;
    reg [31:0] low_data;
    reg        high_we;
    reg [7:0]  high_index;
    reg [21:0] high_data;

    always @(*) begin
        low_we     = 1'b0;
        low_index  = staged_index;
        low_data   = staged_low;
        high_we    = 1'b0;
        high_index = index;
        high_data  = {rb_wdata[31], rb_wdata[26:24], rb_wdata[17:16], rb_wdata[15:0]};
        if (clearing) begin
            low_we     = 1'b1;
            low_index  = clear_index[7:0];
            low_data   = 32'd0;
            high_we    = 1'b1;
            high_index = clear_index[7:0];
            high_data  = 22'd0;
        end else if (peer_write) begin
            if (high) begin
                high_we = 1'b1;
                low_we  = staged && staged_index == index;
            end else begin
                low_we  = staged && staged_index != index;
            end
        end
    end

    // Attributes in distributed RAM, one copy a reader
    (* ram_style = "distributed" *) reg [5:0] attr_in  [0:255];
    (* ram_style = "distributed" *) reg [5:0] attr_sub [0:255];

    always @(posedge clk)
        if (high_we) begin
            attr_in[high_index]  <= high_data[21:16];
            attr_sub[high_index] <= high_data[21:16];
        end

    assign in_attr  = attr_in[in_peer];
    assign sub_attr = attr_sub[sub_peer];

    // MAC halves in block RAM with one shared read port
    reg [31:0] mac_low  [0:255];
    reg [15:0] mac_high [0:255];
    reg [31:0] low_q;
    reg [15:0] high_q;
    reg [7:0]  read_addr;

    always @(posedge clk) begin
        if (low_we)
            mac_low[low_index] <= low_data;
        low_q <= mac_low[read_addr];
    end

    always @(posedge clk) begin
        if (high_we)
            mac_high[high_index] <= high_data[15:0];
        high_q <= mac_high[read_addr];
    end

    wire [47:0] mac_q = {high_q, low_q};

    // The fetcher samples its MAC two cycles after it changes the address,
    // so a changed fetcher address takes the read port at once. Changed
    // builder addresses come next, and idle cycles refresh every reader.
    reg  [7:0]  mover_held;
    reg  [31:0] port_held;
    reg  [2:0]  refresh;
    reg         mover_read;
    reg  [3:0]  port_read;
    reg  [47:0] mover_keep;

    reg  [3:0]  port_changed;
    integer p, r;
    always @(*)
        for (p = 0; p < 4; p = p + 1)
            port_changed[p] = port_addr[8*p +: 8] != port_held[8*p +: 8];

    wire       mover_changed = mover_addr != mover_held;
    wire [1:0] port_first    = port_changed[0] ? 2'd0 : port_changed[1] ? 2'd1 :
                               port_changed[2] ? 2'd2 : 2'd3;

    reg       take_mover;
    reg [3:0] take_port;
    always @(*) begin
        take_mover = 1'b0;
        take_port  = 4'd0;
        if (mover_changed)
            take_mover = 1'b1;
        else if (|port_changed)
            take_port = 4'b0001 << port_first;
        else if (refresh == 3'd4)
            take_mover = 1'b1;
        else
            take_port = 4'b0001 << refresh[1:0];
    end

    always @(*) begin
        read_addr = mover_addr;
        for (p = 0; p < 4; p = p + 1)
            if (take_port[p])
                read_addr = port_addr[8*p +: 8];
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            mover_held <= 8'd0;
            port_held  <= 32'd0;
            refresh    <= 3'd0;
            mover_read <= 1'b0;
            port_read  <= 4'd0;
            mover_keep <= 48'd0;
            port_mac   <= 192'd0;
        end else begin
            refresh    <= (refresh == 3'd4) ? 3'd0 : refresh + 3'd1;
            mover_read <= take_mover;
            port_read  <= take_port;
            if (take_mover)
                mover_held <= mover_addr;
            for (r = 0; r < 4; r = r + 1)
                if (take_port[r])
                    port_held[8*r +: 8] <= port_addr[8*r +: 8];
            if (mover_read)
                mover_keep <= mac_q;
            for (r = 0; r < 4; r = r + 1)
                if (port_read[r])
                    port_mac[48*r +: 48] <= mac_q;
        end

    assign mover_mac = mover_read ? mac_q : mover_keep;

endmodule
