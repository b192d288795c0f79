// Mapping entries, slot registers and TX shift register of one output link.
module slot_bank #(
    parameter SLOTS  = 8,
    parameter OUTPUT = 0
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   scan_en,
    input  wire                   capture_run,
    input  wire                   capture_first,
    input  wire [2:0]             capture_slot,
    input  wire                   capture_group,
    input  wire                   capture_hf,
    input  wire                   map_bank,
    input  wire [119:0]           link_data,        // four links of capture_group, by {link[2], link[0]}
    input  wire [3:0]             link_valid,
    input  wire                   map_write,
    input  wire                   map_copy,
    input  wire [5:0]             map_index,
    input  wire                   map_target,
    input  wire [6:0]             map_data,
    input  wire [2:0]             read_slot,
    input  wire                   read_bank,
    output reg  [6:0]             read_entry,
    output wire [29:0]            slot_data,        // slot on air, one per cycle
    output wire                   slot_valid,
    output wire                   frame_start,
    output wire                   frame_hf
);

    localparam [2:0] OUTPUT_INDEX = OUTPUT[2:0];

    // Entry fields: [6] enable, [5:3] source link, [2:0] source slot.
    wire [2*SLOTS*7-1:0] entries;
    wire [2*SLOTS*7-1:0] read_terms;
    wire [SLOTS*31-1:0]  shift_chain;       // {valid, data} of each stage
    wire                 command = map_write | map_copy;
    wire                 command_here = command & (map_index[5:3] == OUTPUT_INDEX);

    // FRAME START

    // Every bank has its own copy of these controls, so that no control net leaves its bank.
    // The copies are separate instances, which synthesis keeps apart.
    wire shift_load;
    wire shift_run;

    frame_control #(
        .SLOTS (SLOTS)
    ) u_frame_control (
        .clk           (clk),
        .rst_n         (rst_n),
        .capture_run   (capture_run),
        .capture_first (capture_first),
        .capture_hf    (capture_hf),
        .shift_load    (shift_load),
        .shift_run     (shift_run),
        .frame_hf      (frame_hf)
    );

    assign frame_start = shift_load;

    genvar bank;
    genvar slot;

    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : gen_slot
            localparam [2:0] SLOT_INDEX = slot;

            // MAPPING ENTRIES

            for (bank = 0; bank < 2; bank = bank + 1) begin : gen_entry
                localparam [0:0] BANK_INDEX = bank;

                wire       entry_clk;
                wire       entry_hit = command_here & (map_index[2:0] == SLOT_INDEX) & (map_target == BANK_INDEX);
                wire       read_hit = (read_slot == SLOT_INDEX) & (read_bank == BANK_INDEX);
                wire [6:0] other_entry = entries[((1 - bank) * SLOTS + slot) * 7 +: 7];
                reg  [6:0] entry;

                clock_gate u_entry_gate (
                    .clk         (clk),
                    .enable      (entry_hit),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clk)
                );

                always @(posedge entry_clk or negedge rst_n) begin
                    if (!rst_n)
                        entry <= 7'd0;
                    else
                        entry <= map_copy ? other_entry : map_data;
                end

                assign entries[(bank * SLOTS + slot) * 7 +: 7] = entry;
                assign read_terms[(bank * SLOTS + slot) * 7 +: 7] = read_hit ? entry : 7'd0;
            end

            // SOURCE SELECT

            wire [6:0] active_entry = map_bank ? entries[(SLOTS + slot) * 7 +: 7] : entries[slot * 7 +: 7];
            wire       entry_enable = active_entry[6];
            wire [2:0] source_link = active_entry[5:3];
            wire [2:0] source_slot = active_entry[2:0];
            wire       source_match = (capture_group == source_link[1]) & (capture_slot == source_slot);

            wire [30:0] chosen;

            source_select #(
                .WIDTH (31)
            ) u_source_select (
                .source0 ({link_valid[0], link_data[29:0]}),
                .source1 ({link_valid[1], link_data[59:30]}),
                .source2 ({link_valid[2], link_data[89:60]}),
                .source3 ({link_valid[3], link_data[119:90]}),
                .select  ({source_link[2], source_link[0]}),
                .chosen  (chosen)
            );

            // SLOT REGISTER

            // Every slot register loads at the BF's first capture (group 0, slot 0), so an
            // entry whose source never arrives (a source slot at or above SLOTS) reads invalid.
            wire       register_clk;
            wire       capture = capture_run & (capture_first | source_match);
            reg [30:0] slot_word;                 // {valid, data}

            clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (capture),
                .test_enable (scan_en),
                .gated_clk   (register_clk)
            );

            always @(posedge register_clk) begin
                slot_word <= {source_match & entry_enable & chosen[30], chosen[29:0]};
            end

            // SHIFT REGISTER

            // The slot registers are copied here when the TX BF starts, and the copy moves
            // one slot towards the egress per cycle, so the next BF can be captured at once.
            wire        shift_clk;
            wire [30:0] next_word;
            wire [30:0] shift_input;
            reg  [30:0] shift_word;               // {valid, data}

            clock_gate u_shift_gate (
                .clk         (clk),
                .enable      (shift_run),
                .test_enable (scan_en),
                .gated_clk   (shift_clk)
            );

            // The last stage shifts in zeros. Its select takes the load signal in place of a
            // constant, because the load is low whenever that input is chosen and the flow
            // would otherwise place a tie cell for every bit.
            if (slot == SLOTS - 1) begin : gen_last
                assign next_word = {31{shift_load}};
            end else begin : gen_inner
                assign next_word = shift_chain[(slot + 1) * 31 +: 31];
            end

            shift_select #(
                .WIDTH (31)
            ) u_shift_select (
                .loaded (slot_word),
                .next   (next_word),
                .load   (shift_load),
                .chosen (shift_input)
            );

            always @(posedge shift_clk) begin
                shift_word <= shift_input;
            end

            assign shift_chain[slot * 31 +: 31] = shift_word;
        end
    endgenerate

    assign slot_data = shift_chain[29:0];
    assign slot_valid = shift_chain[30];

    // ENTRY READ

    reg [6:0] read_choice;
    integer   index;

    always @(*) begin
        read_choice = 7'd0;
        for (index = 0; index < 2 * SLOTS; index = index + 1)
            read_choice = read_choice | read_terms[index * 7 +: 7];
    end

    always @(posedge clk) begin
        read_entry <= read_choice;
    end

endmodule
