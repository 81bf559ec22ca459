// Port counters

module hv_port_counters (
  input  wire        clk,
  input  wire        rst,
  input  wire        tx_down,

  input  wire [31:0] rx_gray,
  input  wire [7:0]  tx_gray,
  input  wire        entries_valid,
  input  wire [5:0]  entries,

  input  wire [3:0]  rd_addr,
  output reg  [31:0] rd_data
);

  // counter addresses of the scanned sources: rx codes 0-6 and 10,
  // tx data frames, tx control frames, tx control entries
  function [3:0] counter_of(input [3:0] source);
    begin
      case (source)
        4'd7:    counter_of = 4'd10;
        4'd8:    counter_of = 4'd7;
        4'd9:    counter_of = 4'd8;
        4'd10:   counter_of = 4'd9;
        default: counter_of = source;
      endcase
    end
  endfunction

  wire [31:0] rx_sync;
  wire [7:0]  tx_sync;

  hv_sync #(.WIDTH(32)) u_rx_sync (.clk(clk), .rst(rst), .d(rx_gray), .q(rx_sync));
  hv_sync #(.WIDTH(8))  u_tx_sync (.clk(clk), .rst(rst), .d(tx_gray), .q(tx_sync));

  wire [39:0] gray_all = {tx_sync, rx_sync};

  reg  [3:0]  scan;
  reg  [3:0]  seen [0:9];
  reg  [7:0]  entries_pending;
  reg  [4:0]  clear_index;
  reg         clearing;
  reg  [31:0] count_rmw  [0:15];
  reg  [31:0] count_read [0:15];

  // current value of the scanned source, gray to binary
  wire [3:0] scan_gray  = (scan < 4'd10) ? gray_all[4*scan +: 4] : 4'd0;
  wire [3:0] scan_value = {scan_gray[3], ^scan_gray[3:2], ^scan_gray[3:1], ^scan_gray[3:0]};
  wire [3:0] scan_seen  = (scan < 4'd10) ? seen[scan] : 4'd0;
  wire [7:0] scan_delta = (scan == 4'd10) ? entries_pending : {4'd0, scan_value - scan_seen};
  wire       hold_tx    = tx_down && (scan == 4'd8 || scan == 4'd9);

  // The update is taken one cycle after the scan. Sources are eleven
  // cycles apart, so no counter is read while its last update is pending.
  reg  [3:0]  target;
  reg  [7:0]  delta;
  reg         write;
  reg         zero;
  wire [31:0] updated = zero ? 32'd0 : count_rmw[target] + {24'd0, delta};

  always @(posedge clk or posedge rst)
    if (rst) begin
      target <= 4'd0;
      delta  <= 8'd0;
      write  <= 1'b0;
      zero   <= 1'b1;
    end else begin
      target <= clearing ? clear_index[3:0] : counter_of(scan);
      delta  <= scan_delta;
      write  <= clearing || (scan_delta != 8'd0 && !hold_tx);
      zero   <= clearing;
    end

  // The counters sit in LUT RAM, which has no reset, so every address is
  // written with zero after a reset before counting starts.
  always @(posedge clk) begin
    if (write) begin
      count_rmw[target]  <= updated;
      count_read[target] <= updated;
    end
    rd_data <= count_read[rd_addr];
  end

  // Each source is visited every eleven cycles. A four-bit gray count
  // covers the worst runt flood in that time.
  integer i;
  always @(posedge clk or posedge rst)
    if (rst) begin
      scan            <= 4'd0;
      clear_index     <= 5'd0;
      clearing        <= 1'b1;
      entries_pending <= 8'd0;
      for (i = 0; i < 10; i = i + 1)
        seen[i] <= 4'd0;
    end else begin
      scan <= (scan == 4'd10) ? 4'd0 : scan + 4'd1;

      if (clearing) begin
        clear_index <= clear_index + 5'd1;
        if (clear_index == 5'd15)
          clearing <= 1'b0;
      end

      // the scanned value becomes the baseline, counted or not
      if (scan < 4'd10)
        seen[scan] <= scan_value;

      if (scan == 4'd10 && !clearing)
        entries_pending <= entries_valid ? {2'd0, entries} : 8'd0;
      else if (entries_valid)
        entries_pending <= entries_pending + {2'd0, entries};
    end

endmodule
