// Port counters

module hv_port_counters (
  input  wire        clk,
  input  wire        rst,

  input  wire [27:0] rx_gray,
  input  wire [6:0]  ack_gray,
  input  wire [11:0] tx_gray,
  input  wire [6:0]  entries_gray,
  input  wire        ctrl_drop,
  input  wire        tx_discard,
  input  wire        link_loss,

  input  wire [3:0]  rd_addr,
  output reg  [31:0] rd_data
);

  localparam [3:0] RX_ACK_ENTRIES     = 4'd7,
                   TX_FRAMES          = 4'd8,
                   TX_CONTROL_FRAMES  = 4'd9,
                   TX_CONTROL_ENTRIES = 4'd10,
                   TX_RETRANSMITS     = 4'd11,
                   CTRL_DROP          = 4'd12,
                   TX_DISCARD         = 4'd13,
                   LINK_LOSS          = 4'd14;

  wire [27:0] rx_sync;
  wire [6:0]  ack_sync;
  wire [11:0] tx_sync;
  wire [6:0]  entries_sync;

  hv_sync #(.WIDTH(28)) u_rx_sync  (.clk(clk), .rst(rst), .d(rx_gray),  .q(rx_sync));
  hv_sync #(.WIDTH(7))  u_ack_sync (.clk(clk), .rst(rst), .d(ack_gray), .q(ack_sync));
  hv_sync #(.WIDTH(12)) u_tx_sync  (.clk(clk), .rst(rst), .d(tx_gray),  .q(tx_sync));
  hv_sync #(.WIDTH(7))  u_entries_sync (.clk(clk), .rst(rst), .d(entries_gray), .q(entries_sync));

  // The scan visits one counter a cycle, so each is updated every 16
  // cycles. A four-bit gray count covers the shortest frames that the
  // receive MAC can end in that time.
  reg  [3:0]  scan;
  reg  [3:0]  seen [0:15];
  reg  [6:0]  ack_seen;
  reg  [6:0]  entries_seen;
  reg  [4:0]  drop_pending;
  reg  [4:0]  discard_pending;
  reg  [4:0]  loss_pending;
  reg         clearing;

  // four-bit gray count of the scanned counter, zero for the others
  reg  [3:0] gray;
  always @*
    case (scan)
      4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6:
                         gray = rx_sync[4*scan[2:0] +: 4];
      TX_FRAMES:         gray = tx_sync[3:0];
      TX_CONTROL_FRAMES: gray = tx_sync[7:4];
      TX_RETRANSMITS:    gray = tx_sync[11:8];
      default:           gray = 4'd0;
    endcase

  wire [3:0] value     = {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
  reg  [6:0] ack_value;
  reg  [6:0] entries_value;
  wire [3:0] last      = seen[scan];

  reg  [7:0] step;
  always @*
    case (scan)
      RX_ACK_ENTRIES:     step = {1'b0, ack_value - ack_seen};
      TX_CONTROL_ENTRIES: step = {1'b0, entries_value - entries_seen};
      CTRL_DROP:          step = {3'd0, drop_pending};
      TX_DISCARD:         step = {3'd0, discard_pending};
      LINK_LOSS:          step = {3'd0, loss_pending};
      default:            step = {4'd0, value - last};
    endcase

  // The update is taken one cycle after the scan, and no counter is read
  // back before its last update is written.
  reg  [3:0]  target;
  reg  [7:0]  delta;
  reg         write;
  reg         zero;
  reg  [31:0] count_rmw  [0:15];
  reg  [31:0] count_read [0:15];
  wire [31:0] updated = zero ? 32'd0 : count_rmw[target] + {24'd0, delta};

  always @(posedge clk or posedge rst)
    if (rst) begin
      target <= 4'd0;
      delta  <= 8'd0;
      write  <= 1'b0;
      zero   <= 1'b1;
    end else begin
      target <= scan;
      delta  <= step;
      write  <= clearing || step != 8'd0;
      zero   <= clearing;
    end

  // The counters sit in LUT RAM, which has no reset, so the first scan
  // after a reset writes zero to every address.
  always @(posedge clk) begin
    if (write) begin
      count_rmw[target]  <= updated;
      count_read[target] <= updated;
    end
    rd_data <= count_read[rd_addr];
  end

  // The baselines sit in LUT RAM too, and the clearing pass zeroes them.
  // An address without a gray count always holds zero.
  always @(posedge clk)
    seen[scan] <= clearing ? 4'd0 : value;

  // take the scanned value as the new baseline and restart the pending sums,
  // both left alone while the first pass clears the RAM
  always @(posedge clk or posedge rst)
    if (rst) begin
      scan            <= 4'd0;
      clearing        <= 1'b1;
      ack_value       <= 7'd0;
      entries_value   <= 7'd0;
      ack_seen        <= 7'd0;
      entries_seen    <= 7'd0;
      drop_pending    <= 5'd0;
      discard_pending <= 5'd0;
      loss_pending    <= 5'd0;
    end else begin
      scan <= scan + 4'd1;
      if (scan == 4'd15)
        clearing <= 1'b0;

      // Decode the two 7-bit totals into registers, which keeps the gray
      // decode out of the step and its subtraction.
      ack_value     <= {ack_sync[6], ^ack_sync[6:5], ^ack_sync[6:4], ^ack_sync[6:3],
                        ^ack_sync[6:2], ^ack_sync[6:1], ^ack_sync[6:0]};
      entries_value <= {entries_sync[6], ^entries_sync[6:5], ^entries_sync[6:4],
                        ^entries_sync[6:3], ^entries_sync[6:2], ^entries_sync[6:1],
                        ^entries_sync[6:0]};

      if (scan == RX_ACK_ENTRIES && !clearing)
        ack_seen <= ack_value;

      if (scan == TX_CONTROL_ENTRIES && !clearing)
        entries_seen <= entries_value;

      if (scan == CTRL_DROP && !clearing)
        drop_pending <= {4'd0, ctrl_drop};
      else if (ctrl_drop)
        drop_pending <= drop_pending + 5'd1;

      if (scan == TX_DISCARD && !clearing)
        discard_pending <= {4'd0, tx_discard};
      else if (tx_discard)
        discard_pending <= discard_pending + 5'd1;

      if (scan == LINK_LOSS && !clearing)
        loss_pending <= {4'd0, link_loss};
      else if (link_loss)
        loss_pending <= loss_pending + 5'd1;
    end

endmodule
