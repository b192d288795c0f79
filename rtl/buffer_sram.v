// Alignment buffer of one link, port 0 writing and port 1 reading.
module buffer_sram (
    input  wire        clk,
    input  wire        write_enable,
    input  wire [8:0]  write_address,
    input  wire [31:0] write_data,
    input  wire        read_enable,
    input  wire [8:0]  read_address,
    output wire [31:0] read_data
);

    wire [31:0] unused_read_data;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
        .clk0   (clk),
        .csb0   (~write_enable),
        .web0   (1'b0),
        .wmask0 (4'hF),
        .addr0  (write_address),
        .din0   (write_data),
        .dout0  (unused_read_data),
        .clk1   (clk),
        .csb1   (~read_enable),
        .addr1  (read_address),
        .dout1  (read_data)
    );

endmodule
