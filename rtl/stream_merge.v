// Aligned stream of the two readers that share an SRAM column in one read channel.
module stream_merge (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [29:0] first_data,       // reader of group 0
    input  wire        first_read,
    input  wire        first_valid,
    input  wire [29:0] second_data,      // reader of group 1
    input  wire        second_valid,
    output reg  [29:0] stream_data,
    output reg         stream_valid
);

    // The groups are read one after the other, so at most one of the two readers has
    // captured a word in any cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stream_valid <= 1'b0;
        else
            stream_valid <= first_read ? first_valid : second_valid;
    end

    always @(posedge clk) begin
        stream_data <= first_read ? first_data : second_data;
    end

endmodule
