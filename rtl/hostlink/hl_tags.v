// Host link read tags

module hl_tags (
    input  wire        core_clk,
    input  wire        hl_rx_rst,
    input  wire        core_rst,

    // reads taken by the transmit half
    input  wire        issue,
    input  wire [5:0]  issue_index,

    // completion headers taken from the completion FIFO
    input  wire        header,
    input  wire [5:0]  header_index,
    output wire        header_live,

    output wire [63:0] owed
);

    // Clear the table with the core side of the receive half, which empties
    // the completion FIFO at the same reset
    wire rst;

    hl_rst_sync core_reset (
        .clk     (core_clk),
        .rst_in  (hl_rx_rst),
        .rst_out (rst)
    );

    // Owed and live bits by tag index. A core reset clears only the live
    // bits, because the host still answers the reads sent before it, and the
    // core issues no read on an owed index.
    reg [63:0] owed_bits;
    reg [63:0] live;
    reg        running;

    assign header_live = live[header_index];

    // Show every index as owed until the table runs, so no read goes out
    // that it would miss
    assign owed = running ? owed_bits : 64'hFFFFFFFFFFFFFFFF;

    always @(posedge core_clk or posedge rst)
        if (rst) begin
            owed_bits <= 64'd0;
            live      <= 64'd0;
            running   <= 1'b0;
        end else begin
            running <= 1'b1;

            // free the index at its header, the rest of the words follow it
            if (header) begin
                owed_bits[header_index] <= 1'b0;
                live[header_index]      <= 1'b0;
            end
            if (core_rst)
                live <= 64'd0;
            if (issue) begin
                owed_bits[issue_index] <= 1'b1;
                live[issue_index]      <= 1'b1;
            end
        end

endmodule
