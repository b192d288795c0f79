// Event counters of one link, placed with the link's ingress.
module link_counters #(
    parameter LINK = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        parity_event,
    input  wire        dropped_event,
    input  wire        rephase_event,
    input  wire        hazard_event,
    input  wire        counter_clear,
    input  wire [4:0]  counter_address,  // address bits [4:0] of the access
    output wire [15:0] selected_count
);

    localparam [2:0] LINK_INDEX = LINK[2:0];

    // EVENT REGISTER

    // The clear and the read select reach the link one cycle after the access, so the events
    // are delayed by the same cycle. A clear then keeps the event of the access cycle, and a
    // read sees the count before it.
    reg [3:0] events;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            events <= 4'd0;
        else
            events <= {hazard_event, rephase_event, dropped_event, parity_event};
    end

    // COUNTERS

    // Counter n counts RX parity, RX dropped, re-phase and hazard for n from 0 to 3.
    wire        own_link = (counter_address[4:2] == LINK_INDEX);
    wire [63:0] counts;

    genvar kind;

    generate
        for (kind = 0; kind < 4; kind = kind + 1) begin : gen_counter
            wire clear = counter_clear & own_link & (counter_address[1:0] == kind);

            event_counter u_counter (
                .clk      (clk),
                .rst_n    (rst_n),
                .scan_en  (scan_en),
                .event_in (events[kind]),
                .clear    (clear),
                .count    (counts[16 * kind +: 16])
            );
        end
    endgenerate

    // READ SELECT

    // ABC maps this select to about nine cells a bit, so it goes through the MUX4 wrapper.
    source_select #(
        .WIDTH (16)
    ) u_read_select (
        .source0 (counts[15:0]),
        .source1 (counts[31:16]),
        .source2 (counts[47:32]),
        .source3 (counts[63:48]),
        .select  (counter_address[1:0]),
        .chosen  (selected_count)
    );

endmodule
