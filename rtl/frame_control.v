// Frame start and shift controls of one slot bank.
module frame_control #(
    parameter SLOTS = 8
) (
    input  wire clk,
    input  wire rst_n,
    input  wire capture_run,
    input  wire capture_first,
    input  wire capture_hf,
    output wire shift_load,
    output wire shift_run,
    output reg  frame_hf
);

    // The last slot of a BF is in its slot register 2 * SLOTS cycles after slot 0 of group 0
    // leaves the broadcast, and the TX BF starts from there. A new BF clears the start still
    // in the line, which can only be that of a BF cut by a relock, so a cut BF is never sent.
    reg [2*SLOTS-1:0] start_delay;
    reg [2:0]         shift_count;       // shifts left after the load

    assign shift_load = start_delay[2*SLOTS-1];
    assign shift_run = shift_load | (shift_count != 3'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_delay <= {2*SLOTS{1'b0}};
            frame_hf <= 1'b0;
            shift_count <= 3'd0;
        end else begin
            if (capture_run & capture_first) begin
                start_delay <= {{2*SLOTS-1{1'b0}}, 1'b1};
                frame_hf <= capture_hf;
            end else begin
                start_delay <= {start_delay[2*SLOTS-2:0], 1'b0};
            end
            if (shift_load)
                shift_count <= SLOTS[2:0] - 3'd1;
            else if (shift_count != 3'd0)
                shift_count <= shift_count - 3'd1;
        end
    end

endmodule
