// Single-port SRAM of 256x64, one access a cycle; read data follows the edge
module sram_256x64 (
    input  wire         clk,
    input  wire [7:0]   addr,
    input  wire         we,
    input  wire [63:0] wdata,
    output wire [63:0] rdata
);

    // Chip enable is tied high: the macro is clocked every cycle anyway, and a
    // low enable would make the model return unknown data.
    fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (1'b1),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
