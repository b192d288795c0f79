// Hyperframe timer locked to the hub's timing strobe, issuing the buffer read schedule.
module frame_timer #(
    parameter SLOTS = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ready,
    input  wire        tim_strobe,
    input  wire [19:0] tim_frame,
    output reg         locked,
    output reg  [19:0] frame,            // {BFN, HFN} of the current hub hyperframe
    output reg         read_run,
    output reg         read_first,
    output reg  [2:0]  read_slot,
    output reg         read_group,       // links 2, 3, 6 and 7 read in this cycle
    output reg         read_hf,          // read of hub BF 0
    output reg         read_strobe,      // slot 0 of group 0, to the readers
    output reg         swap_point,
    output reg         relock_event,
    output reg         mismatch_event
);

    // PORT REGISTER

    reg        strobe_sampled;
    reg [19:0] frame_sampled;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            strobe_sampled <= 1'b0;
        else
            strobe_sampled <= tim_strobe;
    end

    always @(posedge clk) begin
        frame_sampled <= tim_frame;
    end

    // HYPERFRAME POSITION

    reg [4:0] cycle;
    reg [7:0] hub_bf;
    reg       frame_end;                 // last cycle of the predicted hyperframe

    wire       strobe = strobe_sampled & ready;
    wire       predicted_start = locked & frame_end;
    wire       lock = strobe & ~predicted_start;
    wire       locked_now = locked | lock;
    wire       bf_end = (cycle == 5'd20);
    wire [4:0] cycle_now = (lock | bf_end) ? 5'd0 : cycle + 5'd1;
    wire [7:0] hub_bf_now = lock ? 8'd0 : (bf_end ? hub_bf + 8'd1 : hub_bf);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locked <= 1'b0;
            cycle <= 5'd0;
            hub_bf <= 8'd0;
            frame_end <= 1'b0;
        end else if (locked_now) begin
            locked <= 1'b1;
            cycle <= cycle_now;
            hub_bf <= hub_bf_now;
            frame_end <= (cycle_now == 5'd20) & (hub_bf_now == 8'd255);
        end
    end

    // FRAME NUMBER

    wire        hfn_wrap = (frame[7:0] >= 8'd149);
    wire [7:0]  hfn_next = hfn_wrap ? 8'd0 : frame[7:0] + 8'd1;
    wire [11:0] bfn_next = hfn_wrap ? frame[19:8] + 12'd1 : frame[19:8];
    wire [19:0] frame_next = {bfn_next, hfn_next};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame <= 20'd0;
            relock_event <= 1'b0;
            mismatch_event <= 1'b0;
        end else begin
            // A strobe takes the hub's number, on the predicted start too, so the timer
            // follows a hub that renumbers its hyperframes at the same phase. Without a
            // strobe the number counts on at each predicted start.
            if (strobe)
                frame <= frame_sampled;
            else if (predicted_start)
                frame <= frame_next;
            relock_event <= strobe & locked & ~predicted_start;
            mismatch_event <= strobe & predicted_start & (frame_sampled != frame_next);
        end
    end

    // READ SCHEDULE

    // Group 0 reads its slots in cycles 0 to SLOTS - 1 and group 1 in the SLOTS cycles after
    // it, so read_first is high for the slot-0 read of each group. Only group 0's slot-0 read
    // is a swap point. The readers count their own slots and BF index from read_strobe and
    // read_hf, which leave here two cycles before the group 0 slot-0 read is latched.
    localparam integer READ_CYCLES = 2 * SLOTS;

    wire       group_now = (cycle_now >= SLOTS[4:0]);
    wire [4:0] slot_now = group_now ? cycle_now - SLOTS[4:0] : cycle_now;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_run <= 1'b0;
            read_first <= 1'b0;
            read_slot <= 3'd0;
            read_group <= 1'b0;
            read_hf <= 1'b0;
            read_strobe <= 1'b0;
            swap_point <= 1'b0;
        end else begin
            read_run <= locked_now & (cycle_now < READ_CYCLES[4:0]);
            read_first <= locked_now & (slot_now == 5'd0);
            read_slot <= slot_now[2:0];
            read_group <= group_now;
            read_hf <= (hub_bf_now == 8'd0);
            read_strobe <= locked_now & (cycle_now == 5'd0);
            swap_point <= read_first & ~read_group & read_hf;
        end
    end

endmodule
