// Core side of the ring crossing. When the synchronized request rises, the
// ring node's held register is copied into our own registers, and the command
// is carried out from that copy: control writes and status reads at once,
// fan-out writes and reads through an issue slot from the arbiter. The
// acknowledge rises with the result in place and falls after the request.
module ring_core_if #(
    parameter LANES = 6
) (
    input  wire        clk,
    input  wire        logic_rst,
    input  wire        core_live,
    input  wire        ring_req,
    input  wire [3:0]  ring_cmd,
    input  wire [7:0]  ring_arg0,
    input  wire [7:0]  ring_arg1,
    input  wire [15:0] ring_data,
    output reg         ring_ack,
    output reg  [15:0] ring_result,
    output reg         core_live_out,
    output reg         cmd_valid,
    output wire        cmd_fw,
    output wire [7:0]  cmd_leg,
    output wire [2:0]  cmd_lane,
    output wire [15:0] cmd_entry,
    input  wire        cmd_issued,
    input  wire        fr_valid,
    input  wire [15:0] fr_entry,
    output wire        force_open,
    input  wire [15:0] cnt_issued,
    input  wire [15:0] cnt_ack_dropped,
    input  wire [15:0] cnt_order_dropped,
    input  wire [15:0] cnt_untracked,
    input  wire [15:0] cnt_records
);

    localparam IDLE = 3'd0;
    localparam DECODE = 3'd1;
    localparam ISSUE = 3'd2;
    localparam READ = 3'd3;
    localparam DONE = 3'd4;

    localparam FANOUT_WRITE = 4'd1;
    localparam FANOUT_READ = 4'd2;
    localparam CONTROL_WRITE = 4'd3;
    localparam STATUS_READ = 4'd4;

    localparam [7:0] LANE_COUNT = LANES[7:0];

    reg  [2:0]  state;
    reg         abandoned;
    reg  [3:0]  command_copy;
    reg  [7:0]  arg0_copy;
    reg  [7:0]  arg1_copy;
    reg  [15:0] data_copy;
    reg         control;
    reg  [15:0] status_value;

    wire        request_seen;
    wire        copy;
    wire        lane_present;
    wire        needs_slot;
    wire        issued;
    wire        finish;
    wire        dropped;

    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk (clk),
        .rst (logic_rst),
        .d   (ring_req),
        .q   (request_seen)
    );

    always @(posedge clk) begin
        if (logic_rst)
            core_live_out <= 1'b0;
        else
            core_live_out <= core_live;
    end

    // Command copy
    // The held register is stable while the request is high, so it is read
    // only on the synchronized request and the copy is used from then on.
    assign copy = state == IDLE && request_seen && core_live;

    always @(posedge clk) begin
        if (logic_rst) begin
            command_copy <= 4'd0;
            arg0_copy <= 8'd0;
            arg1_copy <= 8'd0;
            data_copy <= 16'd0;
        end else if (copy) begin
            command_copy <= ring_cmd;
            arg0_copy <= ring_arg0;
            arg1_copy <= ring_arg1;
            data_copy <= ring_data;
        end
    end

    // Command decode
    assign lane_present = arg1_copy < LANE_COUNT;
    assign needs_slot = (command_copy == FANOUT_WRITE || command_copy == FANOUT_READ) && lane_present;
    assign issued = state == ISSUE && cmd_issued;
    assign finish = (state == DECODE && !needs_slot) || (issued && command_copy == FANOUT_WRITE) || (state == READ && fr_valid);

    // A request that falls before the command is done was dropped by a ring
    // reset. The command is still completed, but no acknowledge is raised,
    // since the node has gone idle and may already hold a new request.
    assign dropped = abandoned || !request_seen;

    always @(posedge clk) begin
        if (logic_rst)
            state <= IDLE;
        else if (finish)
            state <= dropped ? IDLE : DONE;
        else if (copy)
            state <= DECODE;
        else if (state == DECODE)
            state <= ISSUE;
        else if (issued)
            state <= READ;
        else if (state == DONE && !request_seen)
            state <= IDLE;
    end

    always @(posedge clk) begin
        if (logic_rst)
            abandoned <= 1'b0;
        else if (state == IDLE)
            abandoned <= 1'b0;
        else if (state != DONE && !request_seen)
            abandoned <= 1'b1;
    end

    // Issue slot
    // Only fan-out writes (command 1) and reads (command 2) ask for a slot,
    // so bit 0 of the command tells them apart.
    always @(posedge clk) begin
        if (logic_rst)
            cmd_valid <= 1'b0;
        else if (state == DECODE && needs_slot)
            cmd_valid <= 1'b1;
        else if (issued)
            cmd_valid <= 1'b0;
    end

    assign cmd_fw = command_copy[0];
    assign cmd_leg = arg0_copy;
    assign cmd_lane = arg1_copy[2:0];
    assign cmd_entry = data_copy;

    // Control register
    always @(posedge clk) begin
        if (logic_rst)
            control <= 1'b0;
        else if (state == DECODE && command_copy == CONTROL_WRITE)
            control <= arg0_copy[0];
    end

    assign force_open = control;

    // Status registers
    always @(*) begin
        case (arg0_copy)
            8'd0:
                status_value = cnt_issued;
            8'd1:
                status_value = cnt_ack_dropped;
            8'd2:
                status_value = cnt_order_dropped;
            8'd3:
                status_value = cnt_untracked;
            8'd4:
                status_value = cnt_records;
            8'd5:
                status_value = {15'd0, control};
            8'd6:
                status_value = {8'd0, LANE_COUNT};
            default:
                status_value = 16'd0;
        endcase
    end

    // Result and acknowledge
    // The result has no reset. The ring node may capture it up to two of its
    // own cycles after a core reset clears the acknowledge, so a reset must not
    // change it under that capture. A new command is copied only after the node
    // has seen the acknowledge low, so the result is stable whenever it is read.
    always @(posedge clk) begin
        if (state == DECODE && command_copy == STATUS_READ)
            ring_result <= status_value;
        else if (state == DECODE && command_copy == FANOUT_READ && !lane_present)
            ring_result <= 16'd0;
        else if (state == READ && fr_valid)
            ring_result <= fr_entry;
    end

    always @(posedge clk) begin
        if (logic_rst)
            ring_ack <= 1'b0;
        else if (finish && !dropped)
            ring_ack <= 1'b1;
        else if (state == DONE && !request_seen)
            ring_ack <= 1'b0;
    end

endmodule
