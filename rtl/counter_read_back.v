// Read-back register shared by the event counters of an even and an odd link.
module counter_read_back (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        counter_read,
    input  wire        odd_link,      // address bit 2 of the access
    input  wire [15:0] even_count,
    input  wire [15:0] odd_count,
    output reg  [15:0] read_back
);

    wire read_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (counter_read),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        read_back <= odd_link ? odd_count : even_count;
    end

endmodule
