// Fronthaul IQ crosspoint for eight CPRI links.
module iq_crosspoint #(
    parameter SLOTS = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [7:0]   rx_valid,
    input  wire [239:0] rx_data,
    input  wire [7:0]   rx_parity,
    input  wire [7:0]   rx_bf,
    input  wire [7:0]   rx_hf,
    output wire [7:0]   tx_valid,
    output wire [239:0] tx_data,
    output wire [7:0]   tx_parity,
    output wire [7:0]   tx_bf,
    output wire [7:0]   tx_hf,
    input  wire         tim_strobe,
    input  wire [19:0]  tim_frame,
    output wire         stat_locked,
    output wire         stat_alarm,
    input  wire         reg_clk,
    input  wire         reg_rst_n,
    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [11:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // RESETS

    wire core_rst_n;
    wire port_rst_n;

    reset_synchronizer u_core_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (core_rst_n)
    );

    reset_synchronizer u_port_reset (
        .clk        (reg_clk),
        .rst_n      (reg_rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (port_rst_n)
    );

    // RESET DISTRIBUTION

    // Each unit takes its reset from a local flop beside it, so the release reaches
    // about 9,000 flops in one cycle. Every copy releases in the same cycle.
    wire timer_rst_n;
    wire crosspoint_rst_n;
    wire control_rst_n;
    wire port_core_rst_n;

    reset_synchronizer #(
        .STAGES (1)
    ) u_timer_reset (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (timer_rst_n)
    );

    reset_synchronizer #(
        .STAGES (1)
    ) u_crosspoint_reset (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (crosspoint_rst_n)
    );

    reset_synchronizer #(
        .STAGES (1)
    ) u_control_reset (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (control_rst_n)
    );

    reset_synchronizer #(
        .STAGES (1)
    ) u_port_core_reset (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (port_core_rst_n)
    );

    // Chains are stitched in the flow, which drives scan_out from the last flops.
    assign scan_out = 8'd0;

    // INTERCONNECT

    wire         timer_locked;
    wire [19:0]  timer_frame;
    wire         read_run;
    wire         read_first;
    wire [2:0]   read_slot;
    wire         read_group;
    wire         read_hf;
    wire         read_strobe;
    wire         swap_point;
    wire         relock_event;
    wire         mismatch_event;

    wire [7:0]   ingress_ready;
    wire [7:0]   parity_events;
    wire [7:0]   dropped_events;
    wire [7:0]   rephase_events;
    wire [7:0]   hazard_events;
    wire [7:0]   buffer_parity_events;
    wire [239:0] word_data;
    wire [7:0]   word_read;
    wire [7:0]   word_valid;
    wire [7:0]   reader_resets;
    wire [119:0] stream_data;
    wire [3:0]   stream_valid;

    wire [16:0]  ring_valid;             // output of each ring position, 0 from the control
    wire [135:0] ring_data;

    wire [8*30-1:0] slot_data;
    wire [7:0]   slot_valid;
    wire [7:0]   frame_start;
    wire [7:0]   frame_hf;

    wire         active_bank;
    wire         map_write;
    wire         map_copy;
    wire [5:0]   map_index;
    wire         map_target;
    wire [6:0]   map_data;
    wire [5:0]   map_read_index;
    wire         map_read_bank;
    wire [6:0]   map_read_data;

    wire         command_valid;
    wire         command_write;
    wire [11:0]  command_address;
    wire [31:0]  command_data;
    wire         request_level;
    wire         command_accept;
    wire         access_done;
    wire [31:0]  read_data;

    reg          core_ready;

    // The eight ready flags come from the ingress units across the die, so their
    // combination is registered before it gates the timer and the register port.
    always @(posedge clk or negedge control_rst_n) begin
        if (!control_rst_n)
            core_ready <= 1'b0;
        else
            core_ready <= &ingress_ready;
    end

    // RING ORDER

    // Position of each link's stops on the register ring, counted from the control registers.
    // In ring order the stops are ingress 4 and 5, readers 4 to 7, ingress 6, 7, 2 and 3,
    // readers 2, 3, 0 and 1, ingress 0 and 1, and the ring then returns to the control.
    localparam [39:0] INGRESS_POSITION = {5'd8, 5'd7, 5'd2, 5'd1, 5'd10, 5'd9, 5'd16, 5'd15};
    localparam [39:0] READER_POSITION = {5'd6, 5'd5, 5'd4, 5'd3, 5'd12, 5'd11, 5'd14, 5'd13};

    // LINKS

    genvar link;

    generate
        for (link = 0; link < 8; link = link + 1) begin : gen_link
            localparam INGRESS_AT = INGRESS_POSITION[5 * link +: 5];
            localparam READER_AT = READER_POSITION[5 * link +: 5];

            wire        write_enable;
            wire [8:0]  write_address;
            wire [31:0] write_data;
            wire        write_pulse;
            wire        write_zero;
            wire        aligned;
            wire        link_enable;
            wire        read_enable;
            wire [8:0]  read_address;
            wire [31:0] buffer_data;

            wire        ingress_rst_n;
            wire        reader_rst_n;
            wire        egress_rst_n;

            reset_synchronizer #(
                .STAGES (1)
            ) u_ingress_reset (
                .clk        (clk),
                .rst_n      (core_rst_n),
                .scan_mode  (scan_mode),
                .rst_sync_n (ingress_rst_n)
            );

            reset_synchronizer #(
                .STAGES (1)
            ) u_reader_reset (
                .clk        (clk),
                .rst_n      (core_rst_n),
                .scan_mode  (scan_mode),
                .rst_sync_n (reader_rst_n)
            );

            reset_synchronizer #(
                .STAGES (1)
            ) u_egress_reset (
                .clk        (clk),
                .rst_n      (core_rst_n),
                .scan_mode  (scan_mode),
                .rst_sync_n (egress_rst_n)
            );

            link_ingress #(
                .SLOTS (SLOTS),
                .LINK  (link)
            ) u_ingress (
                .clk            (clk),
                .rst_n          (ingress_rst_n),
                .scan_en        (scan_en),
                .rx_valid       (rx_valid[link]),
                .rx_data        (rx_data[30 * link +: 30]),
                .rx_parity      (rx_parity[link]),
                .rx_bf          (rx_bf[link]),
                .rx_hf          (rx_hf[link]),
                .link_enable    (link_enable),
                .write_enable   (write_enable),
                .write_address  (write_address),
                .write_data     (write_data),
                .write_pulse    (write_pulse),
                .write_zero     (write_zero),
                .aligned        (aligned),
                .ready          (ingress_ready[link]),
                .parity_event   (parity_events[link]),
                .dropped_event  (dropped_events[link]),
                .rephase_event  (rephase_events[link]),
                .ring_in_valid  (ring_valid[INGRESS_AT - 1]),
                .ring_in_data   (ring_data[8 * (INGRESS_AT - 1) +: 8]),
                .ring_out_valid (ring_valid[INGRESS_AT]),
                .ring_out_data  (ring_data[8 * INGRESS_AT +: 8])
            );

            buffer_sram u_buffer (
                .clk           (clk),
                .write_enable  (write_enable),
                .write_address (write_address),
                .write_data    (write_data),
                .read_enable   (read_enable),
                .read_address  (read_address),
                .read_data     (buffer_data)
            );

            buffer_reader #(
                .SLOTS (SLOTS),
                .LINK  (link)
            ) u_reader (
                .clk                 (clk),
                .rst_n               (reader_rst_n),
                .scan_en             (scan_en),
                .read_strobe         (read_strobe),
                .read_hf             (read_hf),
                .write_pulse         (write_pulse),
                .write_zero          (write_zero),
                .aligned             (aligned),
                .link_enable         (link_enable),
                .read_enable         (read_enable),
                .read_address        (read_address),
                .read_data           (buffer_data),
                .word_data           (word_data[30 * link +: 30]),
                .word_read           (word_read[link]),
                .word_valid          (word_valid[link]),
                .hazard_event        (hazard_events[link]),
                .buffer_parity_event (buffer_parity_events[link]),
                .ring_in_valid       (ring_valid[READER_AT - 1]),
                .ring_in_data        (ring_data[8 * (READER_AT - 1) +: 8]),
                .ring_out_valid      (ring_valid[READER_AT]),
                .ring_out_data       (ring_data[8 * READER_AT +: 8])
            );

            assign reader_resets[link] = reader_rst_n;

            // BF INDEX CHECK

            // The reader's copy of the write BF index stands in for the ingress's own index in
            // the distance check, so the two must agree wherever the reader samples its copy.
            // The check reads both by hierarchical reference in simulation. Synthesis ignores
            // assertions, so neither unit has a port for it and the ingress's index leaves no
            // flop in the netlist.
            always @(posedge clk) begin
                if (reader_rst_n && u_reader.address_first)
                    assert (u_reader.write_bf_copy == u_ingress.write_bf);
            end

            link_egress #(
                .SLOTS (SLOTS)
            ) u_egress (
                .clk         (clk),
                .rst_n       (egress_rst_n),
                .frame_start (frame_start[link]),
                .frame_hf    (frame_hf[link]),
                .slot_data   (slot_data[link * 30 +: 30]),
                .slot_valid  (slot_valid[link]),
                .tx_valid    (tx_valid[link]),
                .tx_data     (tx_data[30 * link +: 30]),
                .tx_parity   (tx_parity[link]),
                .tx_bf       (tx_bf[link]),
                .tx_hf       (tx_hf[link])
            );
        end
    endgenerate

    // COLUMN STREAMS

    // Stream k carries links 4(k / 2) + k % 2 and the one two above it, which stand in the same
    // SRAM column on either side of a read channel. The order k = {link[2], link[0]} is that of
    // the source select in the slot banks.
    genvar column_stream;

    generate
        for (column_stream = 0; column_stream < 4; column_stream = column_stream + 1) begin : gen_stream
            localparam FIRST = 4 * (column_stream / 2) + column_stream % 2;
            localparam SECOND = FIRST + 2;

            stream_merge u_stream_merge (
                .clk          (clk),
                .rst_n        (reader_resets[FIRST]),
                .first_data   (word_data[30 * FIRST +: 30]),
                .first_read   (word_read[FIRST]),
                .first_valid  (word_valid[FIRST]),
                .second_data  (word_data[30 * SECOND +: 30]),
                .second_valid (word_valid[SECOND]),
                .stream_data  (stream_data[30 * column_stream +: 30]),
                .stream_valid (stream_valid[column_stream])
            );
        end
    endgenerate

    // HUB TIMING

    frame_timer #(
        .SLOTS (SLOTS)
    ) u_timer (
        .clk            (clk),
        .rst_n          (timer_rst_n),
        .ready          (core_ready),
        .tim_strobe     (tim_strobe),
        .tim_frame      (tim_frame),
        .locked         (timer_locked),
        .frame          (timer_frame),
        .read_run       (read_run),
        .read_first     (read_first),
        .read_slot      (read_slot),
        .read_group     (read_group),
        .read_hf        (read_hf),
        .read_strobe    (read_strobe),
        .swap_point     (swap_point),
        .relock_event   (relock_event),
        .mismatch_event (mismatch_event)
    );

    // CROSSPOINT

    crosspoint #(
        .SLOTS (SLOTS)
    ) u_crosspoint (
        .clk            (clk),
        .rst_n          (crosspoint_rst_n),
        .scan_en        (scan_en),
        .read_run       (read_run),
        .read_first     (read_first),
        .read_slot      (read_slot),
        .read_group     (read_group),
        .read_hf        (read_hf),
        .active_bank    (active_bank),
        .stream_data    (stream_data),
        .stream_valid   (stream_valid),
        .map_write      (map_write),
        .map_copy       (map_copy),
        .map_index      (map_index),
        .map_target     (map_target),
        .map_data       (map_data),
        .map_read_index (map_read_index),
        .map_read_bank  (map_read_bank),
        .map_read_data  (map_read_data),
        .slot_data      (slot_data),
        .slot_valid     (slot_valid),
        .frame_start    (frame_start),
        .frame_hf       (frame_hf)
    );

    // REGISTERS

    control_registers #(
        .SLOTS (SLOTS)
    ) u_control (
        .clk                  (clk),
        .rst_n                (control_rst_n),
        .scan_en              (scan_en),
        .command_valid        (command_valid),
        .command_write        (command_write),
        .command_address      (command_address),
        .command_data         (command_data),
        .request_level        (request_level),
        .command_accept       (command_accept),
        .access_done          (access_done),
        .read_data            (read_data),
        .locked               (timer_locked),
        .frame                (timer_frame),
        .swap_point           (swap_point),
        .relock_event         (relock_event),
        .mismatch_event       (mismatch_event),
        .parity_events        (parity_events),
        .dropped_events       (dropped_events),
        .rephase_events       (rephase_events),
        .hazard_events        (hazard_events),
        .buffer_parity_events (buffer_parity_events),
        .ring_out_valid       (ring_valid[0]),
        .ring_out_data        (ring_data[7:0]),
        .ring_in_valid        (ring_valid[16]),
        .ring_in_data         (ring_data[135:128]),
        .active_bank          (active_bank),
        .map_write            (map_write),
        .map_copy             (map_copy),
        .map_index            (map_index),
        .map_target           (map_target),
        .map_data             (map_data),
        .map_read_index       (map_read_index),
        .map_read_bank        (map_read_bank),
        .map_read_data        (map_read_data),
        .stat_locked          (stat_locked),
        .stat_alarm           (stat_alarm)
    );

    register_port u_port (
        .clk             (clk),
        .rst_n           (port_core_rst_n),
        .reg_clk         (reg_clk),
        .reg_rst_n       (port_rst_n),
        .scan_en         (scan_en),
        .core_ready      (core_ready),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .command_valid   (command_valid),
        .command_write   (command_write),
        .command_address (command_address),
        .command_data    (command_data),
        .request_level   (request_level),
        .command_accept  (command_accept),
        .access_done     (access_done),
        .read_data       (read_data)
    );

endmodule
