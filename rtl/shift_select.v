// Load or shift select of a TX shift register stage, one MUX2 cell per bit.
module shift_select #(
    parameter WIDTH = 31
) (
    input  wire [WIDTH-1:0] loaded,
    input  wire [WIDTH-1:0] next,
    input  wire             load,
    output wire [WIDTH-1:0] chosen
);

    // One named cell per bit lets the placement stage find each bit of a slot and set it in
    // the slot's tile beside its source select and registers.
    genvar index;

    generate
        for (index = 0; index < WIDTH; index = index + 1) begin : gen_bit
            sky130_fd_sc_hd__mux2_1 u_cell (
                .A0 (next[index]),
                .A1 (loaded[index]),
                .S  (load),
                .X  (chosen[index])
            );
        end
    endgenerate

endmodule
