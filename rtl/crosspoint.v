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

    // READ CHANNEL MOUTHS

    // Channel c carries links 4c to 4c + 3 as its two column streams, the even links' first.
    // Its mouth register and broadcast register stand at the west end of the channel, and
    // the broadcast drives the trunk north and south to every slot bank. The keep attribute
    // stops synthesis from merging the two channels' equal controls, which must sit at
    // different mouths.
    wire [119:0] trunk_data;
    wire [3:0]   trunk_valid;
    wire [15:0]  trunk_control;

    genvar channel;

    generate
        for (channel = 0; channel < 2; channel = channel + 1) begin : gen_channel

            // MOUTH REGISTER

            reg [59:0] mouth_data;
            reg [1:0]  mouth_valid;
            reg        mouth_run;
            reg        mouth_first;
            reg [2:0]  mouth_slot;
            reg        mouth_group;
            reg        mouth_hf;
            reg        mouth_map;

            (* keep *)
            always @(posedge clk) begin
                mouth_data <= stream_data[60 * channel +: 60];
            end

            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    mouth_valid <= 2'd0;
                    mouth_run <= 1'b0;
                    mouth_first <= 1'b0;
                    mouth_slot <= 3'd0;
                    mouth_group <= 1'b0;
                    mouth_hf <= 1'b0;
                    mouth_map <= 1'b0;
                end else begin
                    mouth_valid <= stream_valid[2 * channel +: 2];
                    mouth_run <= stream_run;
                    mouth_first <= stream_first;
                    mouth_slot <= stream_slot;
                    mouth_group <= stream_group;
                    mouth_hf <= stream_hf;
                    mouth_map <= stream_map;
                end
            end

            // BROADCAST REGISTER

            reg [59:0] broadcast_data;
            reg [1:0]  broadcast_valid;
            reg        broadcast_run;
            reg        broadcast_first;
            reg [2:0]  broadcast_slot;
            reg        broadcast_group;
            reg        broadcast_hf;
            reg        broadcast_map;

            (* keep *)
            always @(posedge clk) begin
                broadcast_data <= mouth_data;
            end

            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    broadcast_valid <= 2'd0;
                    broadcast_run <= 1'b0;
                    broadcast_first <= 1'b0;
                    broadcast_slot <= 3'd0;
                    broadcast_group <= 1'b0;
                    broadcast_hf <= 1'b0;
                    broadcast_map <= 1'b0;
                end else begin
                    broadcast_valid <= mouth_valid;
                    broadcast_run <= mouth_run;
                    broadcast_first <= mouth_first;
                    broadcast_slot <= mouth_slot;
                    broadcast_group <= mouth_group;
                    broadcast_hf <= mouth_hf;
                    broadcast_map <= mouth_map;
                end
            end

            assign trunk_data[60 * channel +: 60] = broadcast_data;
            assign trunk_valid[2 * channel +: 2] = broadcast_valid;
            assign trunk_control[8 * channel +: 8] = {broadcast_map, broadcast_hf, broadcast_group, broadcast_slot,
                                                          broadcast_first, broadcast_run};
        end
    endgenerate

    // TABLE READ INDEX

    // A table read takes a register for each half of the stack (outputs 0 to 3 and 4 to 7) on
    // the way in and on the way out, so no path between the control registers and a slot bank
    // crosses the die in one cycle. The command address holds still through the access, so
    // the index needs no enable.
    wire [5:0]  read_back_slots;
    wire [1:0]  read_back_banks;
    wire [55:0] read_entries;
    wire [13:0] read_back_entries;

    genvar half;

    generate
        for (half = 0; half < 2; half = half + 1) begin : gen_table_read
            reg [4:0] read_back_index;
            reg       read_back_bank;

            (* keep *)
            always @(posedge clk) begin
                read_back_index <= map_read_index[4:0];
                read_back_bank <= map_read_bank;
            end

            assign read_back_slots[3 * half +: 3] = read_back_index[2:0];
            assign read_back_banks[half] = read_back_bank;

            // TABLE READ DATA

            wire [27:0] half_entries = read_entries[28 * half +: 28];
            reg  [6:0]  read_back_entry;

            always @(posedge clk) begin
                case (read_back_index[4:3])
                    2'd0: read_back_entry <= half_entries[6:0];
                    2'd1: read_back_entry <= half_entries[13:7];
                    2'd2: read_back_entry <= half_entries[20:14];
                    default: read_back_entry <= half_entries[27:21];
                endcase
            end

            assign read_back_entries[7 * half +: 7] = read_back_entry;
        end
    endgenerate

    // SLOT BANKS

    // Every bank takes both channels' streams, and its controls from the broadcast register
    // of its own half of the stack.
    genvar output_link;

    generate
        for (output_link = 0; output_link < 8; output_link = output_link + 1) begin : gen_output
            localparam HALF = output_link / 4;

            slot_bank #(
                .SLOTS  (SLOTS),
                .OUTPUT (output_link)
            ) u_slot_bank (
                .clk           (clk),
                .rst_n         (rst_n),
                .scan_en       (scan_en),
                .capture_run   (trunk_control[8 * HALF]),
                .capture_first (trunk_control[8 * HALF + 1]),
                .capture_slot  (trunk_control[8 * HALF + 2 +: 3]),
                .capture_group (trunk_control[8 * HALF + 5]),
                .capture_hf    (trunk_control[8 * HALF + 6]),
                .map_bank      (trunk_control[8 * HALF + 7]),
                .link_data     (trunk_data),
                .link_valid    (trunk_valid),
                .map_write     (map_write),
                .map_copy      (map_copy),
                .map_index     (map_index),
                .map_target    (map_target),
                .map_data      (map_data),
                .read_slot     (read_back_slots[3 * HALF +: 3]),
                .read_bank     (read_back_banks[HALF]),
                .read_entry    (read_entries[output_link * 7 +: 7]),
                .slot_data     (slot_data[output_link * 30 +: 30]),
                .slot_valid    (slot_valid[output_link]),
                .frame_start   (frame_start[output_link]),
                .frame_hf      (frame_hf[output_link])
            );
        end
    endgenerate

    // ENTRY READ

    assign map_read_data = map_read_index[5] ? read_back_entries[13:7] : read_back_entries[6:0];

endmodule
