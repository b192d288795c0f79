// Sixteen-bit saturating event counter with a clear that keeps an event of the same cycle.
module event_counter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        event_in,
    input  wire        clear,
    output reg  [15:0] count
);

    wire counter_clk;

    clock_gate u_counter_gate (
        .clk         (clk),
        .enable      (clear | (event_in & ~&count)),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
    );

    always @(posedge counter_clk or negedge rst_n) begin
        if (!rst_n)
            count <= 16'd0;
        else if (clear)
            count <= {15'd0, event_in};
        else
            count <= count + 16'd1;
    end

endmodule
