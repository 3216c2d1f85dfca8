// Register ring node. Every byte passes through the output register, the hop
// count of every frame is decremented, and a frame for this node gets its
// taken and returned bits and, for a fetch, its data bytes. A taken command is
// assembled in the held register and handed to the core by a four-phase
// request and acknowledge, and its read data waits here for the next fetch.
module ring_node (
    input  wire        clk_ring,
    input  wire        port_rst,
    input  wire        logic_rst,
    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output reg         ring_out_valid,
    output reg  [7:0]  ring_out_data,
    output reg         ring_req,
    output reg  [3:0]  ring_cmd,
    output reg  [7:0]  ring_arg0,
    output reg  [7:0]  ring_arg1,
    output reg  [15:0] ring_data,
    input  wire        ring_ack,
    input  wire [15:0] ring_result,
    input  wire        core_live
);

    localparam IDLE = 2'd0;
    localparam LOAD = 2'd1;
    localparam REQUEST = 2'd2;
    localparam RELEASE = 2'd3;

    localparam FETCH = 4'd0;
    localparam FANOUT_WRITE = 4'd1;
    localparam FANOUT_READ = 4'd2;
    localparam CONTROL_WRITE = 4'd3;
    localparam STATUS_READ = 4'd4;

    // Position 6 marks bytes outside a frame, such as the rest of a frame that
    // was already running when the reset ended.
    localparam OUTSIDE = 3'd6;

    reg  [2:0]  position;
    reg         for_node;
    reg         returning;
    reg  [1:0]  state;
    reg         has_data;
    reg  [15:0] read_data;
    reg  [7:0]  out_byte;

    wire        ack_seen;
    wire        live_seen;
    wire [3:0]  command;
    wire        node_byte;
    wire        node_byte1;
    wire        fetch;
    wire        command_known;
    wire        take_command;
    wire        taken;
    wire        returned;
    wire        load_byte;
    wire        read_command;
    wire        capture;

    // Handshake synchronizers
    // These keep following the core through a ring reset, so that a frame in
    // the first cycle after the reset sees the core's real state.
    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_ack_sync (
        .clk (clk_ring),
        .rst (1'b0),
        .d   (ring_ack),
        .q   (ack_seen)
    );

    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_live_sync (
        .clk (clk_ring),
        .rst (1'b0),
        .d   (core_live),
        .q   (live_seen)
    );

    // Frame position
    // The position keeps following ring_in_valid through the reset, so that
    // a frame starting in the first cycle after the reset is seen as one.
    always @(posedge clk_ring) begin
        if (!ring_in_valid)
            position <= 3'd0;
        else if (port_rst || position == OUTSIDE)
            position <= OUTSIDE;
        else
            position <= position + 3'd1;
    end

    always @(posedge clk_ring) begin
        if (ring_in_valid && position == 3'd0)
            for_node <= ring_in_data == 8'd0;
    end

    // Frame decode
    assign command = ring_in_data[3:0];
    assign node_byte = ring_in_valid && for_node && position != 3'd0 && position != OUTSIDE;
    assign node_byte1 = node_byte && position == 3'd1;
    assign fetch = node_byte1 && command == FETCH;
    assign command_known = command == FANOUT_WRITE || command == FANOUT_READ || command == CONTROL_WRITE || command == STATUS_READ;
    assign take_command = node_byte1 && command_known && state == IDLE && live_seen && !ack_seen;
    assign taken = fetch || take_command;
    assign returned = fetch && has_data;

    // Output byte
    always @(*) begin
        out_byte = ring_in_data;
        if (ring_in_valid && position == 3'd0)
            out_byte = ring_in_data - 8'd1;
        if (node_byte1)
            out_byte = {taken, returned, ring_in_data[5:0]};
        if (node_byte && returning && position == 3'd4)
            out_byte = read_data[7:0];
        if (node_byte && returning && position == 3'd5)
            out_byte = read_data[15:8];
    end

    always @(posedge clk_ring) begin
        if (port_rst) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 8'd0;
        end else begin
            ring_out_valid <= ring_in_valid;
            ring_out_data <= out_byte;
        end
    end

    // Held register
    // The held register is not reset. After a ring reset the core can still
    // copy it for a few of its cycles, so it must not change under the copy.
    assign load_byte = state == LOAD && ring_in_valid;

    always @(posedge clk_ring) begin
        if (take_command)
            ring_cmd <= command;
        if (load_byte && position == 3'd2)
            ring_arg0 <= ring_in_data;
        if (load_byte && position == 3'd3)
            ring_arg1 <= ring_in_data;
        if (load_byte && position == 3'd4)
            ring_data[7:0] <= ring_in_data;
        if (load_byte && position == 3'd5)
            ring_data[15:8] <= ring_in_data;
    end

    // Command handshake
    // Read data is captured only outside this node's frames, so a fetch in
    // progress never has its data bytes changed. The core holds the result
    // until the request falls, so the capture can wait.
    assign read_command = ring_cmd == FANOUT_READ || ring_cmd == STATUS_READ;
    assign capture = state == REQUEST && live_seen && ack_seen && !node_byte;

    always @(posedge clk_ring) begin
        if (logic_rst)
            state <= IDLE;
        else begin
            case (state)
                IDLE:
                    if (take_command)
                        state <= LOAD;
                LOAD:
                    if (!ring_in_valid)
                        state <= IDLE;
                    else if (position == 3'd5)
                        state <= live_seen ? REQUEST : IDLE;
                REQUEST:
                    if (!live_seen)
                        state <= IDLE;
                    else if (capture)
                        state <= RELEASE;
                RELEASE:
                    if (!ack_seen)
                        state <= IDLE;
            endcase
        end
    end

    always @(posedge clk_ring) begin
        if (port_rst || logic_rst)
            ring_req <= 1'b0;
        else if (load_byte && position == 3'd5 && live_seen)
            ring_req <= 1'b1;
        else if (state == REQUEST && (capture || !live_seen))
            ring_req <= 1'b0;
    end

    // Read data
    always @(posedge clk_ring) begin
        if (capture && read_command)
            read_data <= ring_result;
    end

    always @(posedge clk_ring) begin
        if (logic_rst)
            has_data <= 1'b0;
        else if (capture && read_command)
            has_data <= 1'b1;
        else if (node_byte && returning && position == 3'd5)
            has_data <= 1'b0;
    end

    always @(posedge clk_ring) begin
        if (logic_rst)
            returning <= 1'b0;
        else if (node_byte1)
            returning <= returned;
    end

endmodule
