// Four-way select, one MUX4 cell per bit.
module source_select #(
    parameter WIDTH = 31
) (
    input  wire [WIDTH-1:0] source0,
    input  wire [WIDTH-1:0] source1,
    input  wire [WIDTH-1:0] source2,
    input  wire [WIDTH-1:0] source3,
    input  wire [1:0]       select,
    output wire [WIDTH-1:0] chosen
);

    // Synthesis maps a behavioural 4:1 select into four NAND2, a NAND4 and a one-hot decode,
    // which doubled the slot banks' wiring. One cell per bit keeps the select and its two
    // control lines compact.
    genvar index;

    generate
        for (index = 0; index < WIDTH; index = index + 1) begin : gen_bit
            sky130_fd_sc_hd__mux4_1 u_cell (
                .A0 (source0[index]),
                .A1 (source1[index]),
                .A2 (source2[index]),
                .A3 (source3[index]),
                .S0 (select[0]),
                .S1 (select[1]),
                .X  (chosen[index])
            );
        end
    endgenerate

endmodule
