// Clearing sweep of every table after the core reset
module sweep (
    input  wire       clk,
    input  wire       logic_rst,
    output reg        sweep_busy,
    output reg  [7:0] sweep_addr,
    output reg        core_live
);

    // One address a cycle, 0 to 255
    always @(posedge clk) begin
        if (logic_rst) begin
            sweep_busy <= 1'b1;
            sweep_addr <= 8'd0;
        end else if (sweep_busy) begin
            sweep_addr <= sweep_addr + 8'd1;
            sweep_busy <= (sweep_addr != 8'd255);
        end
    end

    always @(posedge clk) begin
        if (logic_rst) begin
            core_live <= 1'b0;
        end else begin
            core_live <= ~sweep_busy;
        end
    end

endmodule
