// Four-state reset check and latency measurement on the RTL.
`timescale 1ns/1ps

module rtl_checks_tb;

    localparam integer SLOTS = 8;
    localparam integer DELAY = 2;          // BFs, so that reads trail writes by two BFs
    localparam integer MEASURED_BFS = 12;

    integer rx_limit;
    integer tx_limit;

    // CLOCKS
    reg clk = 1'b0;
    reg reg_clk = 1'b0;

    always #6.2 clk = ~clk;

    initial begin
        #3.1;
        forever #20 reg_clk = ~reg_clk;
    end

    integer edge_count = 0;                // edges of clk so far

    always @(posedge clk)
        edge_count <= edge_count + 1;

    // DESIGN
    // Every input starts unknown, and data inputs stay unknown whenever their
    // strobe or request is low.
    reg          rst_n = 1'bx;
    reg          reg_rst_n = 1'bx;
    reg  [7:0]   rx_valid = 8'bx;
    reg  [239:0] rx_data = 240'bx;
    reg  [7:0]   rx_parity = 8'bx;
    reg  [7:0]   rx_bf = 8'bx;
    reg  [7:0]   rx_hf = 8'bx;
    reg          tim_strobe = 1'bx;
    reg  [19:0]  tim_frame = 20'bx;
    reg          reg_req = 1'bx;
    reg          reg_write = 1'bx;
    reg  [11:0]  reg_addr = 12'bx;
    reg  [31:0]  reg_wdata = 32'bx;
    wire [7:0]   tx_valid;
    wire [239:0] tx_data;
    wire [7:0]   tx_parity;
    wire [7:0]   tx_bf;
    wire [7:0]   tx_hf;
    wire         stat_locked;
    wire         stat_alarm;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    wire [7:0]   scan_out;

    iq_crosspoint dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .rx_valid    (rx_valid),
        .rx_data     (rx_data),
        .rx_parity   (rx_parity),
        .rx_bf       (rx_bf),
        .rx_hf       (rx_hf),
        .tx_valid    (tx_valid),
        .tx_data     (tx_data),
        .tx_parity   (tx_parity),
        .tx_bf       (tx_bf),
        .tx_hf       (tx_hf),
        .tim_strobe  (tim_strobe),
        .tim_frame   (tim_frame),
        .stat_locked (stat_locked),
        .stat_alarm  (stat_alarm),
        .reg_clk     (reg_clk),
        .reg_rst_n   (reg_rst_n),
        .reg_req     (reg_req),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .scan_en     (1'b0),
        .scan_mode   (1'b0),
        .scan_in     (8'd0),
        .scan_out    (scan_out)
    );

    // UNKNOWN CONTROL OUTPUTS
    // Checked in the middle of every cycle of both clocks once both resets
    // have been asserted
    reg     checking = 1'b0;
    integer unknown_cycles = 0;

    task check_outputs;
        begin
            if (checking && ^{tx_valid, tx_bf, tx_hf, tx_parity, stat_locked, stat_alarm, reg_ack} === 1'bx) begin
                unknown_cycles = unknown_cycles + 1;
                if (unknown_cycles <= 5)
                    $display("%0.1f ns: unknown output tx_valid %b tx_bf %b tx_hf %b tx_parity %b stat_locked %b stat_alarm %b reg_ack %b",
                        $realtime, tx_valid, tx_bf, tx_hf, tx_parity, stat_locked, stat_alarm, reg_ack);
            end
        end
    endtask

    always @(negedge clk) check_outputs;
    always @(negedge reg_clk) check_outputs;

    // REGISTER ACCESS
    // Four-phase handshake, driven on the falling edge of reg_clk
    task register_write(input [11:0] address, input [31:0] data);
        integer waited;
        begin
            @(negedge reg_clk);
            reg_req = 1'b1;
            reg_write = 1'b1;
            reg_addr = address;
            reg_wdata = data;
            waited = 0;
            while (reg_ack !== 1'b1) begin
                @(negedge reg_clk);
                waited = waited + 1;
                if (waited > 2000) begin
                    $display("RTL FAIL no acknowledge for address %h", address);
                    $finish;
                end
            end
            reg_req = 1'b0;
            reg_write = 1'bx;
            reg_addr = 12'bx;
            reg_wdata = 32'bx;
            while (reg_ack !== 1'b0)
                @(negedge reg_clk);
        end
    endtask

    // LINK FRAMERS AND HUB TIMING
    // From edge start_edge every link sends a BF strobe each 21 cycles and a
    // container in each of its slots. A container carries its link and the
    // number of the edge that samples it, so its latency can be read off
    // wherever it is seen. The timing strobe comes with the first HF strobe.
    integer start_edge = 0;
    integer cycle;
    integer link;
    reg [26:0] tag;
    reg [29:0] container;

    always @(negedge clk) begin
        if (start_edge != 0 && edge_count + 1 >= start_edge) begin
            cycle = edge_count + 1 - start_edge;
            tim_strobe = (cycle == 0);
            tim_frame = (cycle == 0) ? 20'h00105 : 20'bx;
            for (link = 0; link < 8; link = link + 1) begin
                tag = edge_count + 1;
                container = {link[2:0], tag};
                rx_bf[link] = (cycle % 21 == 0);
                rx_hf[link] = (cycle % (21 * 256) == 0);
                rx_valid[link] = (cycle % 21 < SLOTS);
                rx_data[30 * link +: 30] = rx_valid[link] ? container : 30'bx;
                rx_parity[link] = rx_valid[link] ? ~^container : 1'bx;
            end
        end
    end

    // LATENCY PROBES
    // Edge numbers count from 1. The SRAM latches its ports at the edge that
    // a probe sees them before, and a TX value seen before edge n was loaded
    // at edge n - 1.
    integer rx_most = -1;
    integer rx_least = 1 << 30;
    integer rx_count = 0;
    integer tx_most = -1;
    integer tx_least = 1 << 30;
    integer tx_count = 0;
    integer read_edge [0:63];              // slot-0 read of link 0 by BF index
    reg [5:0] written_bf [0:8191];         // BF index of link 0's containers by edge tag
    integer latency;
    integer output_link;

    genvar probe;
    generate
        for (probe = 0; probe < 8; probe = probe + 1) begin : gen_probe
            wire        write_select = dut.gen_link[probe].u_buffer.u_sram.csb0;
            wire [8:0]  write_address = dut.gen_link[probe].u_buffer.u_sram.addr0;
            wire [31:0] write_data = dut.gen_link[probe].u_buffer.u_sram.din0;

            always @(posedge clk) begin
                if (start_edge != 0 && write_select === 1'b0 && write_data[31] === 1'b0) begin
                    latency = edge_count + 1 - write_data[26:0];
                    if (write_data[29:27] !== probe)
                        $display("RTL FAIL link %0d wrote a container of link %0d", probe, write_data[29:27]);
                    if (latency > rx_most) rx_most = latency;
                    if (latency < rx_least) rx_least = latency;
                    rx_count = rx_count + 1;
                    if (probe == 0)
                        written_bf[write_data[12:0]] = write_address[8:3];
                end
            end
        end
    endgenerate

    wire       read_select = dut.gen_link[0].u_buffer.u_sram.csb1;
    wire [8:0] read_address = dut.gen_link[0].u_buffer.u_sram.addr1;

    always @(posedge clk) begin
        if (read_select === 1'b0 && read_address[2:0] === 3'd0)
            read_edge[read_address[8:3]] = edge_count + 1;
        for (output_link = 0; output_link < 8; output_link = output_link + 1) begin
            if (tx_bf[output_link] === 1'b1 && tx_valid[output_link] === 1'b1 && tx_data[30 * output_link + 27 +: 3] === 3'd0) begin
                latency = edge_count - read_edge[written_bf[tx_data[30 * output_link +: 13]]];
                if (latency > tx_most) tx_most = latency;
                if (latency < tx_least) tx_least = latency;
                tx_count = tx_count + 1;
            end
        end
    end

    // SEQUENCE
    integer config_link;
    integer output_index;

    initial begin
        if (!$value$plusargs("rx_limit=%d", rx_limit)) rx_limit = 3;
        if (!$value$plusargs("tx_limit=%d", tx_limit)) tx_limit = 27;

        // Both resets asserted and released away from every clock edge,
        // from an all-unknown start
        #30.7;
        rst_n = 1'b0;
        #9.9;
        reg_rst_n = 1'b0;
        #0.5;
        checking = 1'b1;
        rx_valid = 8'd0;
        rx_bf = 8'd0;
        rx_hf = 8'd0;
        tim_strobe = 1'b0;
        reg_req = 1'b0;
        #201.3;
        rst_n = 1'b1;
        #57.1;
        reg_rst_n = 1'b1;

        // Links enabled at a delay of DELAY BFs, slot 0 of every output mapped from link 0
        // and slot 1 from the output's own link, then the shadow bank put on air
        for (config_link = 0; config_link < 8; config_link = config_link + 1)
            register_write(12'h008 + config_link, 32'h100 | DELAY);
        for (output_index = 0; output_index < 8; output_index = output_index + 1) begin
            register_write(12'h400 + 8 * output_index, 32'h100);
            register_write(12'h400 + 8 * output_index + 1, 32'h100 | (output_index << 4) | 1);
        end
        register_write(12'h001, 32'd1);

        // Traffic until the links are aligned and some BFs have gone out
        @(negedge clk);
        start_edge = edge_count + 2;
        repeat (21 * (64 + DELAY + MEASURED_BFS)) @(posedge clk);

        if (unknown_cycles == 0)
            $display("UNKNOWN PASS no control output unknown after both resets");
        else
            $display("UNKNOWN FAIL control outputs unknown in %0d half cycles", unknown_cycles);

        if (rx_count == 0 || tx_count == 0)
            $display("LATENCY FAIL nothing measured: %0d SRAM writes, %0d TX frames", rx_count, tx_count);
        else begin
            $display("FIGURE rx_to_write_cycles %0d", rx_most);
            $display("FIGURE read_to_tx_cycles %0d", tx_most);
            $display("RX port to SRAM write: %0d to %0d cycles over %0d containers, limit %0d", rx_least, rx_most, rx_count, rx_limit);
            $display("first aligned read to TX frame start: %0d to %0d cycles over %0d frames, limit %0d", tx_least, tx_most, tx_count, tx_limit);
            if (rx_most <= rx_limit && tx_most <= tx_limit)
                $display("LATENCY PASS");
            else
                $display("LATENCY FAIL over the limit");
        end
        $finish;
    end

endmodule
