module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
    inout  wire        vccd1,
    inout  wire        vssd1,
`endif
    input  wire        clk0,
    input  wire        csb0,
    input  wire        web0,
    input  wire [3:0]  wmask0,
    input  wire [8:0]  addr0,
    input  wire [31:0] din0,
    output reg  [31:0] dout0,
    input  wire        clk1,
    input  wire        csb1,
    input  wire [8:0]  addr1,
    output reg  [31:0] dout1
);

    // The macro registers its inputs at the rising edge, writes at the falling edge and drives
    // read data 3 ns after the falling edge. Read data is unknown from 1 ns after the rising
    // edge until then.
    reg [31:0] memory [0:511];

    // PORT 0

    reg        select0;
    reg        write0;
    reg [3:0]  mask0;
    reg [8:0]  address0;
    reg [31:0] data0;
    reg [31:0] stored;

    always @(posedge clk0) begin
        select0 = !csb0;
        write0 = !web0;
        mask0 = wmask0;
        address0 = addr0;
        data0 = din0;
        #1 dout0 = 32'bx;
    end

    // A non-empty word that holds buffer_fault::target is stored with its parity bit
    // inverted, because no port of the design can write a word of bad parity.
    always @(negedge clk0) begin
        if (select0 && write0) begin
            stored = data0;
            if (buffer_fault::armed && !data0[31] && data0[29:0] == buffer_fault::target) begin
                stored[30] = !stored[30];
                buffer_fault::planted++;
            end
            for (int b = 0; b < 4; b++)
                if (mask0[b])
                    memory[address0][8 * b +: 8] = stored[8 * b +: 8];
        end
        if (select0 && !write0)
            dout0 <= #3 memory[address0];
    end

    // PORT 1

    reg       select1;
    reg [8:0] address1;

    always @(posedge clk1) begin
        select1 = !csb1;
        address1 = addr1;
        #1 dout1 = 32'bx;
    end

    always @(negedge clk1)
        if (select1)
            dout1 <= #3 memory[address1];

endmodule
