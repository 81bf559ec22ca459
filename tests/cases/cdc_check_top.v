// Crossing and hold check top

module cdc_check_top #(
  parameter UNSYNCED = 1,
  parameter LATE_CLOCK = 0
) (
  input  wire       clk_a_pin,
  input  wire       clk_b_pin,
  input  wire       rst_n_pin,
  input  wire [7:0] data_in,
  input  wire       write_in,
  output reg  [7:0] data_out,
  output reg        flag_out,
  output reg  [3:0] chain_out
);

  wire clk_a = clk_a_pin;
  wire clk_b = clk_b_pin;

  // Reset synchronizers
  reg [1:0] rst_a_stage;
  reg [1:0] rst_b_stage;
  wire      rst_a = rst_a_stage[1];
  wire      rst_b = rst_b_stage[1];

  always @(posedge clk_a or negedge rst_n_pin)
    if (!rst_n_pin)
      rst_a_stage <= 2'b11;
    else
      rst_a_stage <= {rst_a_stage[0], 1'b0};

  always @(posedge clk_b or negedge rst_n_pin)
    if (!rst_n_pin)
      rst_b_stage <= 2'b11;
    else
      rst_b_stage <= {rst_b_stage[0], 1'b0};

  // FIFO write side
  reg  [7:0] mem [0:15];
  reg  [4:0] write_ptr;
  reg  [4:0] write_gray;
  reg  [4:0] read_gray_meta;
  reg  [4:0] read_gray_seen;
  reg  [4:0] read_gray;
  wire [4:0] write_next = write_ptr + 5'd1;
  wire       full = write_gray == {~read_gray_seen[4:3], read_gray_seen[2:0]};

  always @(posedge clk_a)
    if (write_in && !full)
      mem[write_ptr[3:0]] <= data_in;

  always @(posedge clk_a or posedge rst_a)
    if (rst_a) begin
      write_ptr      <= 5'd0;
      write_gray     <= 5'd0;
      read_gray_meta <= 5'd0;
      read_gray_seen <= 5'd0;
    end else begin
      read_gray_meta <= read_gray;
      read_gray_seen <= read_gray_meta;
      if (write_in && !full) begin
        write_ptr  <= write_next;
        write_gray <= write_next ^ (write_next >> 1);
      end
    end

  // FIFO read side
  reg  [4:0] read_ptr;
  reg  [4:0] write_gray_meta;
  reg  [4:0] write_gray_seen;
  wire [4:0] read_next = read_ptr + 5'd1;
  wire       empty = read_gray == write_gray_seen;

  always @(posedge clk_b or posedge rst_b)
    if (rst_b) begin
      read_ptr        <= 5'd0;
      read_gray       <= 5'd0;
      write_gray_meta <= 5'd0;
      write_gray_seen <= 5'd0;
      data_out        <= 8'd0;
    end else begin
      write_gray_meta <= write_gray;
      write_gray_seen <= write_gray_meta;
      if (!empty) begin
        data_out  <= mem[read_ptr[3:0]];
        read_ptr  <= read_next;
        read_gray <= read_next ^ (read_next >> 1);
      end
    end

  // Level synchronizer
  reg level_a;
  reg level_meta;
  reg level_seen;

  always @(posedge clk_a or posedge rst_a)
    if (rst_a)
      level_a <= 1'b0;
    else if (write_in)
      level_a <= data_in[0];

  always @(posedge clk_b or posedge rst_b)
    if (rst_b) begin
      level_meta <= 1'b0;
      level_seen <= 1'b0;
    end else begin
      level_meta <= level_a;
      level_seen <= level_meta;
    end

  // Handshake copy of a held bus
  reg  [7:0] held;
  reg        request;
  reg  [1:0] request_stage;
  reg        acknowledge;
  reg  [1:0] acknowledge_stage;
  reg  [7:0] copy;

  always @(posedge clk_a or posedge rst_a)
    if (rst_a) begin
      held              <= 8'd0;
      request           <= 1'b0;
      acknowledge_stage <= 2'b00;
    end else begin
      acknowledge_stage <= {acknowledge_stage[0], acknowledge};
      if (acknowledge_stage[1] == request) begin
        held    <= data_in;
        request <= ~request;
      end
    end

  always @(posedge clk_b or posedge rst_b)
    if (rst_b) begin
      request_stage <= 2'b00;
      acknowledge   <= 1'b0;
      copy          <= 8'd0;
    end else begin
      request_stage <= {request_stage[0], request};
      if (request_stage[1] != acknowledge) begin
        copy        <= held;
        acknowledge <= request_stage[1];
      end
    end

  // Output flag, optionally with a planted unsynchronized input
  generate
    if (UNSYNCED) begin : planted
      always @(posedge clk_b or posedge rst_b)
        if (rst_b)
          flag_out <= 1'b0;
        else
          flag_out <= level_seen ^ (^copy) ^ (write_ptr[2] & level_a);
    end else begin : clean
      always @(posedge clk_b or posedge rst_b)
        if (rst_b)
          flag_out <= 1'b0;
        else
          flag_out <= level_seen ^ (^copy);
    end
  endgenerate

  // Four-bit shift chain, captured one stage on
  reg  [3:0] chain;
  wire       capture_clk;

  always @(posedge clk_a)
    chain <= {chain[2:0], data_in[1]};

  generate
    if (LATE_CLOCK) begin : late
      // Delay the capture clock through a LUT to plant a hold hazard
      (* keep *) LUT4 #(.INIT(16'hAAAA)) clock_delay (.A(clk_a), .B(1'b0), .C(1'b0), .D(1'b0), .Z(capture_clk));
    end else begin : direct
      assign capture_clk = clk_a;
    end
  endgenerate

  always @(posedge capture_clk)
    chain_out <= chain;

endmodule
