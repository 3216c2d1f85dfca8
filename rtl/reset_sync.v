// Reset synchronizer: plain flops, since no scan flop of the kit has an
// asynchronous reset. port_rst drops the handshake registers first, and
// logic_rst follows one cycle later so that a transfer accepted on the edge
// before the ports close is discarded by an ordinary synchronous reset.
module reset_sync (
    input  wire clk,
    input  wire rst_n,
    output wire port_rst,
    output wire logic_rst
);

    reg stage1;
    reg stage2;
    reg stage3;

    always @(posedge clk) begin
        stage1 <= rst_n;
        stage2 <= stage1;
        stage3 <= stage2;
    end

    assign port_rst = ~stage2;
    assign logic_rst = ~stage3;

endmodule
