// Event counters of one link, placed with the link and read back through one register.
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
    input  wire        counter_read,
    input  wire [4:0]  counter_address,  // address bits [4:0] of the access
    output reg  [15:0] read_back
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

    // READ-BACK

    wire read_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (counter_read),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        read_back <= counts[16 * counter_address[1:0] +: 16];
    end

endmodule
