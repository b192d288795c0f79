// Broadcast of the aligned streams to the slot banks of all eight output links.
module crosspoint #(
    parameter SLOTS = 8
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,
    input  wire                    read_run,
    input  wire                    read_first,
    input  wire [2:0]              read_slot,
    input  wire                    read_group,
    input  wire                    read_hf,
    input  wire                    active_bank,
    input  wire [119:0]            stream_data,      // column streams, by {link[2], link[0]}
    input  wire [3:0]              stream_valid,
    input  wire                    map_write,
    input  wire                    map_copy,
    input  wire [5:0]              map_index,
    input  wire                    map_target,
    input  wire [6:0]              map_data,
    input  wire [5:0]              map_read_index,
    input  wire                    map_read_bank,
    output wire [6:0]              map_read_data,
    output wire [8*30-1:0]         slot_data,
    output wire [7:0]              slot_valid,
    output wire [7:0]              frame_start,
    output wire [7:0]              frame_hf
);

    // SCHEDULE PIPELINE

    // Stage names follow the read of slot s of group g at cycle SLOTS * g + s: address one
    // cycle before, SRAM at the cycle, capture one after and aligned stream two after. The
    // first flag marks group 0's slot-0 read, which starts a BF.
    reg       address_run;
    reg       address_first;
    reg [2:0] address_slot;
    reg       address_group;
    reg       address_hf;
    reg       sram_run;
    reg       sram_first;
    reg [2:0] sram_slot;
    reg       sram_group;
    reg       sram_hf;
    reg       capture_run;
    reg       capture_first;
    reg [2:0] capture_slot;
    reg       capture_group;
    reg       capture_hf;
    reg       capture_map;
    reg       stream_run;
    reg       stream_first;
    reg [2:0] stream_slot;
    reg       stream_group;
    reg       stream_hf;
    reg       stream_map;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            address_run <= 1'b0;
            address_first <= 1'b0;
            address_slot <= 3'd0;
            address_group <= 1'b0;
            address_hf <= 1'b0;
            sram_run <= 1'b0;
            sram_first <= 1'b0;
            sram_slot <= 3'd0;
            sram_group <= 1'b0;
            sram_hf <= 1'b0;
            capture_run <= 1'b0;
            capture_first <= 1'b0;
            capture_slot <= 3'd0;
            capture_group <= 1'b0;
            capture_hf <= 1'b0;
            capture_map <= 1'b0;
            stream_run <= 1'b0;
            stream_first <= 1'b0;
            stream_slot <= 3'd0;
            stream_group <= 1'b0;
            stream_hf <= 1'b0;
            stream_map <= 1'b0;
        end else begin
            address_run <= read_run;
            address_first <= read_first & ~read_group;
            address_slot <= read_slot;
            address_group <= read_group;
            address_hf <= read_hf;
            sram_run <= address_run;
            sram_first <= address_first;
            sram_slot <= address_slot;
            sram_group <= address_group;
            sram_hf <= address_hf;
            capture_run <= sram_run;
            capture_first <= sram_first;
            capture_slot <= sram_slot;
            capture_group <= sram_group;
            capture_hf <= sram_hf;
            // Each BF keeps the mapping bank that is active just after its slot-0 read,
            // when a swap has already taken place.
            if (sram_first)
                capture_map <= active_bank;
            stream_run <= capture_run;
            stream_first <= capture_first;
            stream_slot <= capture_slot;
            stream_group <= capture_group;
            stream_hf <= capture_hf;
            stream_map <= capture_map;
        end
    end

    // READ CHANNELS

    // Channel c carries links 4c to 4c + 3 as its two column streams, the even links' first.
    wire [123:0] transport_stream;
    wire [15:0]  transport_control;
    wire [55:0]  read_entries;
    wire [13:0]  read_back_entries;

    genvar channel;
    genvar cluster;
    genvar output_link;

    generate
        for (channel = 0; channel < 2; channel = channel + 1) begin : gen_channel

            // TRANSPORT REGISTER

            // One register per channel carries its stream west and across to the other
            // cluster. The keep attribute stops synthesis from merging the two channels'
            // controls, which must sit in different channels.
            reg [59:0] transport_data;
            reg [1:0]  transport_valid;
            reg        transport_run;
            reg        transport_first;
            reg [2:0]  transport_slot;
            reg        transport_group;
            reg        transport_hf;
            reg        transport_map;

            (* keep *)
            always @(posedge clk) begin
                transport_data <= stream_data[60 * channel +: 60];
            end

            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    transport_valid <= 2'd0;
                    transport_run <= 1'b0;
                    transport_first <= 1'b0;
                    transport_slot <= 3'd0;
                    transport_group <= 1'b0;
                    transport_hf <= 1'b0;
                    transport_map <= 1'b0;
                end else begin
                    transport_valid <= stream_valid[2 * channel +: 2];
                    transport_run <= stream_run;
                    transport_first <= stream_first;
                    transport_slot <= stream_slot;
                    transport_group <= stream_group;
                    transport_hf <= stream_hf;
                    transport_map <= stream_map;
                end
            end

            assign transport_stream[62 * channel +: 62] = {transport_valid, transport_data};
            assign transport_control[8 * channel +: 8] = {transport_map, transport_hf, transport_group, transport_slot,
                                                          transport_first, transport_run};
        end

        // CLUSTERS

        // Cluster c holds outputs 4c to 4c + 3 beside read channel c. Its broadcast takes the
        // controls from its own channel, and the stream of the other channel crosses to it.
        for (cluster = 0; cluster < 2; cluster = cluster + 1) begin : gen_cluster

            // BROADCAST

            // The four streams of the group, in the order of the source select {link[2], link[0]}.
            // Both clusters' broadcast registers take the same streams, and the keep attribute
            // holds them apart.
            wire [7:0] own_control = transport_control[8 * cluster +: 8];

            reg [119:0] broadcast_data;
            reg [3:0]   broadcast_valid;
            reg         broadcast_run;
            reg         broadcast_first;
            reg [2:0]   broadcast_slot;
            reg         broadcast_group;
            reg         broadcast_hf;
            reg         broadcast_map;

            (* keep *)
            always @(posedge clk) begin
                broadcast_data <= {transport_stream[121:62], transport_stream[59:0]};
            end

            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    broadcast_valid <= 4'd0;
                    broadcast_run <= 1'b0;
                    broadcast_first <= 1'b0;
                    broadcast_slot <= 3'd0;
                    broadcast_group <= 1'b0;
                    broadcast_hf <= 1'b0;
                    broadcast_map <= 1'b0;
                end else begin
                    broadcast_valid <= {transport_stream[123:122], transport_stream[61:60]};
                    {broadcast_map, broadcast_hf, broadcast_group, broadcast_slot, broadcast_first, broadcast_run} <= own_control;
                end
            end

            // TABLE READ INDEX

            // A table read takes a register in each cluster on the way in and on the way out, so
            // no path between the control registers and a slot bank crosses the die in one cycle.
            // The command address holds still through the access, so the index needs no enable.
            reg [4:0] read_back_index;
            reg       read_back_bank;

            (* keep *)
            always @(posedge clk) begin
                read_back_index <= map_read_index[4:0];
                read_back_bank <= map_read_bank;
            end

            // SLOT BANKS

            for (output_link = 4 * cluster; output_link < 4 * cluster + 4; output_link = output_link + 1) begin : gen_output
                slot_bank #(
                    .SLOTS  (SLOTS),
                    .OUTPUT (output_link)
                ) u_slot_bank (
                    .clk           (clk),
                    .rst_n         (rst_n),
                    .scan_en       (scan_en),
                    .capture_run   (broadcast_run),
                    .capture_first (broadcast_first),
                    .capture_slot  (broadcast_slot),
                    .capture_group (broadcast_group),
                    .capture_hf    (broadcast_hf),
                    .map_bank      (broadcast_map),
                    .link_data     (broadcast_data),
                    .link_valid    (broadcast_valid),
                    .map_write     (map_write),
                    .map_copy      (map_copy),
                    .map_index     (map_index),
                    .map_target    (map_target),
                    .map_data      (map_data),
                    .read_slot     (read_back_index[2:0]),
                    .read_bank     (read_back_bank),
                    .read_entry    (read_entries[output_link * 7 +: 7]),
                    .slot_data     (slot_data[output_link * 30 +: 30]),
                    .slot_valid    (slot_valid[output_link]),
                    .frame_start   (frame_start[output_link]),
                    .frame_hf      (frame_hf[output_link])
                );
            end

            // TABLE READ DATA

            wire [27:0] cluster_entries = read_entries[28 * cluster +: 28];
            reg  [6:0]  read_back_entry;

            always @(posedge clk) begin
                case (read_back_index[4:3])
                    2'd0: read_back_entry <= cluster_entries[6:0];
                    2'd1: read_back_entry <= cluster_entries[13:7];
                    2'd2: read_back_entry <= cluster_entries[20:14];
                    default: read_back_entry <= cluster_entries[27:21];
                endcase
            end

            assign read_back_entries[7 * cluster +: 7] = read_back_entry;
        end
    endgenerate

    // ENTRY READ

    assign map_read_data = map_read_index[5] ? read_back_entries[13:7] : read_back_entries[6:0];

endmodule
