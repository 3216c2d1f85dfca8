// Single-port SRAM of 64x256 with its own clock gate; read data follows the edge
module sram_64x256 (
    input  wire         clk,
    input  wire         rst,
    input  wire         sweep_busy,
    input  wire         force_open,
    input  wire         scan_en,
    input  wire         access,
    input  wire [5:0]   addr,
    input  wire         we,
    input  wire [255:0] wdata,
    output wire [255:0] rdata
);

    wire macro_clock;

    clock_gate u_gate (
        .clk        (clk),
        .enable     (access),
        .rst        (rst),
        .sweep_busy (sweep_busy),
        .force_open (force_open),
        .scan_en    (scan_en),
        .gclk       (macro_clock)
    );

    // Chip enable stays tied high, because the model returns unknown data on a
    // low enable. The gate stops the clock instead, and rdata holds the last
    // read until the next access.
    fakeram7_64x256 u_macro (
        .clk     (macro_clock),
        .ce_in   (1'b1),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
