// Two-flop synchronizer for a level crossing into the clock of its flops
module sync_2ff #(
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst,
    input  wire d,
    output wire q
);

    reg meta;
    reg stable;

    always @(posedge clk) begin
        if (rst) begin
            meta <= RESET_VALUE;
            stable <= RESET_VALUE;
        end else begin
            meta <= d;
            stable <= meta;
        end
    end

    assign q = stable;

endmodule
