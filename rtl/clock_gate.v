// Clock gate wrapper around the kit's integrated clock gate. The reset, the
// clearing sweep and the force-open control bit open every gate, so that
// synchronous resets and the sweep reach gated registers and the power virus
// can run with every gate open.
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire rst,
    input  wire sweep_busy,
    input  wire force_open,
    input  wire scan_en,
    output wire gclk
);

    wire open_gate;

    assign open_gate = enable | rst | sweep_busy | force_open;

    ICGx1_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (open_gate),
        .SE   (scan_en),
        .GCLK (gclk)
    );

endmodule
