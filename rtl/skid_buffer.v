// Two-entry input buffer with a registered ready
module skid_buffer #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             port_rst,
    input  wire             logic_rst,
    input  wire             core_live,
    input  wire             sweep_busy,
    input  wire             force_open,
    input  wire             scan_en,
    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    reg [WIDTH-1:0] slot0;
    reg [WIDTH-1:0] slot1;
    reg             write_pointer;
    reg             read_pointer;
    reg [1:0]       count;
    reg [1:0]       count_next;

    wire push;
    wire pop;
    wire load0;
    wire load1;
    wire open0;
    wire open1;
    wire clk_slot0;
    wire clk_slot1;

    assign push = in_valid & in_ready;
    assign pop = out_valid & out_ready;
    assign load0 = push & ~write_pointer;
    assign load1 = push & write_pointer;
    assign open0 = in_ready & ~write_pointer;
    assign open1 = in_ready & write_pointer;

    // Occupancy
    always @* begin
        case ({push, pop})
            2'b10: count_next = count + 2'd1;
            2'b01: count_next = count - 2'd1;
            default: count_next = count;
        endcase
    end

    always @(posedge clk) begin
        if (logic_rst) begin
            count <= 2'd0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
        end else begin
            count <= count_next;
            write_pointer <= write_pointer ^ push;
            read_pointer <= read_pointer ^ pop;
        end
    end

    // The ready looks at the next count, so it never admits a third entry.
    // It is held low until the core is live.
    always @(posedge clk) begin
        if (port_rst) begin
            in_ready <= 1'b0;
        end else begin
            in_ready <= core_live & (count_next != 2'd2);
        end
    end

    // Entries
    clock_gate u_gate_slot0 (
        .clk        (clk),
        .enable     (load0),
        .rst        (logic_rst),
        .sweep_busy (sweep_busy),
        .force_open (force_open),
        .scan_en    (scan_en),
        .gclk       (clk_slot0)
    );

    clock_gate u_gate_slot1 (
        .clk        (clk),
        .enable     (load1),
        .rst        (logic_rst),
        .sweep_busy (sweep_busy),
        .force_open (force_open),
        .scan_en    (scan_en),
        .gclk       (clk_slot1)
    );

    // The gates also open for reset, the sweep and force-open, so each entry
    // keeps a hold term. It follows only the registered ready and pointer,
    // which keeps the input port's valid off the wide select. The entry that
    // it opens is free while the ready is high, so loading it without a
    // transfer is harmless.
    always @(posedge clk_slot0) begin
        if (open0) begin
            slot0 <= in_data;
        end
    end

    always @(posedge clk_slot1) begin
        if (open1) begin
            slot1 <= in_data;
        end
    end

    assign out_valid = (count != 2'd0);
    assign out_data = read_pointer ? slot1 : slot0;

endmodule
