// Six-entry record queue between a lane's change stage and its output register
module lane_fifo (
    input  wire         clk,
    input  wire         rst,
    input  wire         sweep_busy,
    input  wire         force_open,
    input  wire         scan_en,
    input  wire         write_tail,
    input  wire         push,
    input  wire [143:0] tail_data,
    input  wire         pop,
    output wire         empty,
    output wire [143:0] head_data
);

    localparam DEPTH = 6;
    localparam WIDTH = 144;

    reg [2:0] write_pointer;
    reg [2:0] read_pointer;
    reg [2:0] count;

    // pointers and fill count
    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 3'd0;
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
            end
            if (push & ~pop) begin
                count <= count + 3'd1;
            end else if (pop & ~push) begin
                count <= count - 3'd1;
            end
        end
    end

    assign empty = (count == 3'd0);

    // storage, one clock gate an entry
    // Every new record is written into the slot at the tail, which the issue
    // credit keeps free, and push decides later in the cycle whether it joins
    // the queue. The ready port therefore never reaches the storage. The hold
    // term stays beside the gate because force_open, reset and the sweep clock
    // every entry on every cycle.
    wire [DEPTH*WIDTH-1:0] entry_data;

    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : slot
            wire       write_slot;
            wire       slot_clock;
            reg  [WIDTH-1:0] data;

            assign write_slot = write_tail & (write_pointer == index);

            clock_gate u_gate (
                .clk        (clk),
                .enable     (write_slot),
                .rst        (rst),
                .sweep_busy (sweep_busy),
                .force_open (force_open),
                .scan_en    (scan_en),
                .gclk       (slot_clock)
            );

            always @(posedge slot_clock) begin
                if (write_slot) begin
                    data <= tail_data;
                end
            end

            assign entry_data[index*WIDTH +: WIDTH] = data;
        end
    endgenerate

    // head of queue
    reg [WIDTH-1:0] head;

    always @(*) begin
        case (read_pointer)
            3'd0: head = entry_data[0*WIDTH +: WIDTH];
            3'd1: head = entry_data[1*WIDTH +: WIDTH];
            3'd2: head = entry_data[2*WIDTH +: WIDTH];
            3'd3: head = entry_data[3*WIDTH +: WIDTH];
            3'd4: head = entry_data[4*WIDTH +: WIDTH];
            default: head = entry_data[5*WIDTH +: WIDTH];
        endcase
    end

    assign head_data = head;

endmodule
