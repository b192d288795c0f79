// Egress of one TX link, sending the slots of a BF as the shift register delivers them.
module link_egress #(
    parameter SLOTS = 8
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  frame_start,
    input  wire                  frame_hf,
    input  wire [29:0]           slot_data,
    input  wire                  slot_valid,
    output reg                   tx_valid,
    output reg  [29:0]           tx_data,
    output reg                   tx_parity,
    output reg                   tx_bf,
    output reg                   tx_hf
);

    // SEQUENCER

    reg       running;
    reg       hyperframe;
    reg [4:0] slot_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            hyperframe <= 1'b0;
            slot_count <= 5'd0;
        end else if (frame_start) begin
            running <= 1'b1;
            hyperframe <= frame_hf;
            slot_count <= 5'd0;
        end else if (running) begin
            if (slot_count == 5'd20)
                running <= 1'b0;
            slot_count <= slot_count + 5'd1;
        end
    end

    // SELECT

    // Slot j is at the head of the shift register in cycle j of the BF.
    wire select_now = running & (slot_count < SLOTS[4:0]) & slot_valid;

    reg        select_running;
    reg        select_valid;
    reg        select_bf;
    reg        select_hf;
    reg [29:0] select_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_running <= 1'b0;
            select_valid <= 1'b0;
            select_bf <= 1'b0;
            select_hf <= 1'b0;
            select_data <= 30'd0;
        end else begin
            select_running <= running;
            select_valid <= select_now;
            select_bf <= running & (slot_count == 5'd0);
            select_hf <= running & (slot_count == 5'd0) & hyperframe;
            select_data <= select_now ? slot_data : 30'd0;
        end
    end

    // TX PORT REGISTER

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_valid <= 1'b0;
            tx_data <= 30'd0;
            tx_parity <= 1'b0;
            tx_bf <= 1'b0;
            tx_hf <= 1'b0;
        end else begin
            tx_valid <= select_valid;
            tx_data <= select_data;
            tx_parity <= select_running & ~^select_data;
            tx_bf <= select_bf;
            tx_hf <= select_hf;
        end
    end

endmodule
