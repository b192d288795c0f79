// Four-phase register port on reg_clk and its crossing to the core clock.
module register_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        scan_en,
    input  wire        core_ready,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,
    output wire        command_valid,
    output reg         command_write,
    output reg  [11:0] command_address,
    output reg  [31:0] command_data,
    output wire        request_level,
    input  wire        command_accept,
    input  wire        access_done,
    input  wire [31:0] read_data
);

    wire       ack_seen;
    wire       held_clk;
    wire       request_seen;
    wire       command_clk;
    wire       read_clk;
    reg        port_request;
    reg        held_write;
    reg [11:0] held_address;
    reg [31:0] held_data;
    reg        request_previous;
    reg        command_pending;
    reg        core_ack;
    reg [31:0] held_read_data;

    // REGISTER CLOCK SIDE

    wire accept_request = reg_req & ~port_request & ~reg_ack & ~ack_seen;

    // The acknowledge synchronizer leaves reset reading high, so after a reset the request
    // stays low for at least two reg_clk cycles and until the core shows its acknowledge low.
    // The core therefore always sees the request fall and drops a request it has not executed,
    // and a stale acknowledge cannot complete a new request.
    // A core reset clears the core's acknowledge at once, and this synchronizer brings that to
    // reg_clk. An acknowledge already crossing when the core reset asserts may still be taken
    // at one of the next two rising reg_clk edges, once, with the data of the access that the
    // core executed before the reset. Otherwise the request stays up, is executed again once
    // the core is ready, and is acknowledged with the data of that execution.
    synchronizer #(
        .RESET_VALUE (1'b1)
    ) u_ack_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (core_ack),
        .q     (ack_seen)
    );

    clock_gate u_held_gate (
        .clk         (reg_clk),
        .enable      (accept_request),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        held_write <= reg_write;
        held_address <= reg_addr;
        held_data <= reg_wdata;
    end

    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            port_request <= 1'b0;
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
        end else if (accept_request) begin
            port_request <= 1'b1;
        end else if (port_request & ack_seen) begin
            port_request <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= held_write ? 32'd0 : held_read_data;
        end else if (reg_ack & ~reg_req & ~ack_seen) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
        end
    end

    // CORE CLOCK SIDE

    wire request_rise = request_seen & ~request_previous;

    synchronizer #(
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (port_request),
        .q     (request_seen)
    );

    clock_gate u_command_gate (
        .clk         (clk),
        .enable      (request_rise),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always @(posedge command_clk) begin
        command_write <= held_write;
        command_address <= held_address;
        command_data <= held_data;
    end

    // A request dropped by a register-port reset is abandoned, and it is never acknowledged.
    // The control registers also watch the level, to discard a ring response of that request.
    assign command_valid = command_pending & request_seen & core_ready;
    assign request_level = request_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_previous <= 1'b0;
            command_pending <= 1'b0;
            core_ack <= 1'b0;
        end else begin
            request_previous <= request_seen;
            if (request_rise)
                command_pending <= 1'b1;
            else if (command_accept | ~request_seen)
                command_pending <= 1'b0;
            if (~request_seen)
                core_ack <= 1'b0;
            else if (access_done)
                core_ack <= 1'b1;
        end
    end

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (access_done),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        held_read_data <= read_data;
    end

endmodule
