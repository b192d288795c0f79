// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_synchronizer #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_mode,
    output wire rst_sync_n
);

    // Copies fed from one synchronized reset must stay apart to serve their own units.
    (* keep *) reg [STAGES-1:0] stages;

    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stages <= {STAGES{1'b0}};
        else
            stages <= (stages << 1) | 1'b1;
    end

    // Scan takes the reset straight from the pin so the tester controls it.
    assign rst_sync_n = scan_mode ? rst_n : stages[STAGES-1];

endmodule
