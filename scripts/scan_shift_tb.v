// Shifts a pseudo-random pattern through all eight scan chains of the netlist.
`timescale 1ns/1ps

module scan_shift_tb;

    localparam integer WINDOW = 256;      // bits compared once a chain is full
    localparam integer MAX_CYCLES = 4096;

    integer length [0:7];
    integer cycles;
    integer chain;

    // CLOCKS
    // Both clocks run at the 50 ns of shift mode. reg_clk is offset so that
    // its edges never meet those of clk.
    reg clk = 1'b0;
    reg reg_clk = 1'b0;

    always #25 clk = ~clk;

    initial begin
        #10;
        forever #25 reg_clk = ~reg_clk;
    end

    // DESIGN
    reg  [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;
    wire [7:0] tx_valid;
    wire [239:0] tx_data;
    wire [7:0] tx_parity;
    wire [7:0] tx_bf;
    wire [7:0] tx_hf;
    wire       stat_locked;
    wire       stat_alarm;
    wire       reg_ack;
    wire [31:0] reg_rdata;

    iq_crosspoint dut (
        .clk         (clk),
        .rst_n       (1'b1),
        .rx_valid    (8'd0),
        .rx_data     (240'd0),
        .rx_parity   (8'd0),
        .rx_bf       (8'd0),
        .rx_hf       (8'd0),
        .tx_valid    (tx_valid),
        .tx_data     (tx_data),
        .tx_parity   (tx_parity),
        .tx_bf       (tx_bf),
        .tx_hf       (tx_hf),
        .tim_strobe  (1'b0),
        .tim_frame   (20'd0),
        .stat_locked (stat_locked),
        .stat_alarm  (stat_alarm),
        .reg_clk     (reg_clk),
        .reg_rst_n   (1'b1),
        .reg_req     (1'b0),
        .reg_write   (1'b0),
        .reg_addr    (12'd0),
        .reg_wdata   (32'd0),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .scan_en     (1'b1),
        .scan_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // PATTERN AND RESPONSE
    // Each chain gets its own 31-bit PRBS. Bit n enters in cycle n, and the
    // bit seen at scan_out in cycle n + length must equal it.
    reg [30:0] prbs [0:7];
    reg        sent [0:7][0:MAX_CYCLES-1];
    reg        seen [0:7][0:MAX_CYCLES-1];
    integer    count [0:7];

    task automatic shift(input integer index);
        begin
            seen[index][count[index]] = scan_out[index];
            sent[index][count[index]] = prbs[index][30];
            scan_in[index] = prbs[index][30];
            prbs[index] = {prbs[index][29:0], prbs[index][30] ^ prbs[index][27]};
            count[index] = count[index] + 1;
        end
    endtask

    always @(negedge clk)
        if (count[0] < cycles)
            for (chain = 0; chain < 7; chain = chain + 1)
                shift(chain);

    always @(negedge reg_clk)
        if (count[7] < cycles)
            shift(7);

    // VERDICT
    integer failures;
    integer index;
    integer position;
    integer delay;
    integer wrong;
    integer inverted;
    integer unknown;
    integer found;
    integer ones;
    integer given;

    initial begin
        failures = 0;
        cycles = 0;
        for (index = 0; index < 8; index = index + 1) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", index), given)) begin
                $display("SCAN FAIL no length given for chain %0d", index);
                $finish;
            end
            length[index] = given;
            if (length[index] + WINDOW > cycles)
                cycles = length[index] + WINDOW;
            prbs[index] = 31'h1234567 * (index + 1) + 31'h55;
            count[index] = 0;
        end
        if (cycles > MAX_CYCLES) begin
            $display("SCAN FAIL chains longer than %0d cycles", MAX_CYCLES - WINDOW);
            $finish;
        end

        wait (count[0] == cycles && count[7] == cycles);
        for (index = 0; index < 8; index = index + 1) begin
            wrong = 0;
            inverted = 0;
            unknown = 0;
            ones = 0;
            for (position = length[index]; position < length[index] + WINDOW; position = position + 1) begin
                if (seen[index][position] !== 1'b0 && seen[index][position] !== 1'b1)
                    unknown = unknown + 1;
                else begin
                    if (seen[index][position] !== sent[index][position - length[index]])
                        wrong = wrong + 1;
                    if (seen[index][position] === ~sent[index][position - length[index]])
                        inverted = inverted + 1;
                    if (seen[index][position] === 1'b1)
                        ones = ones + 1;
                end
            end
            if (unknown == 0 && wrong == 0)
                $display("chain %0d: %0d flops, %0d bits out as sent", index, length[index], WINDOW);
            else begin
                failures = failures + 1;
                if (unknown != 0)
                    $display("chain %0d: %0d of %0d bits unknown", index, unknown, WINDOW);
                else if (ones == 0 || ones == WINDOW)
                    $display("chain %0d: stuck at %0d", index, ones == WINDOW);
                else if (inverted == WINDOW)
                    $display("chain %0d: inverted", index);
                else begin
                    found = -1;
                    for (delay = 0; delay < cycles - WINDOW && found < 0; delay = delay + 1) begin
                        wrong = 0;
                        for (position = cycles - WINDOW; position < cycles; position = position + 1)
                            if (seen[index][position] !== sent[index][position - delay])
                                wrong = wrong + 1;
                        if (wrong == 0)
                            found = delay;
                    end
                    if (found >= 0)
                        $display("chain %0d: %0d flops long, expected %0d", index, found, length[index]);
                    else
                        $display("chain %0d: bits lost or changed (%0d of %0d wrong)", index, wrong, WINDOW);
                end
            end
        end
        if (failures == 0)
            $display("SCAN PASS 8 chains, %0d shift cycles", cycles);
        else
            $display("SCAN FAIL %0d chains broken", failures);
        $finish;
    end

endmodule
