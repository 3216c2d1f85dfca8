// Status counters that the ring reads
module status #(
    parameter LANES = 6
) (
    input  wire             clk,
    input  wire             logic_rst,
    input  wire             issued,
    input  wire             ack_dropped,
    input  wire             order_dropped,
    input  wire             untracked,
    input  wire [LANES-1:0] record_queued,
    output reg  [15:0]      issued_count,
    output reg  [15:0]      ack_dropped_count,
    output reg  [15:0]      order_dropped_count,
    output reg  [15:0]      untracked_count,
    output reg  [15:0]      records_count
);

    reg [2:0] records_added;

    integer lane;

    // Records queued this cycle, all lanes
    always @* begin
        records_added = 3'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            records_added = records_added + {2'd0, record_queued[lane]};
        end
    end

    always @(posedge clk) begin
        if (logic_rst) begin
            issued_count <= 16'd0;
            ack_dropped_count <= 16'd0;
            order_dropped_count <= 16'd0;
            untracked_count <= 16'd0;
            records_count <= 16'd0;
        end else begin
            issued_count <= issued_count + {15'd0, issued};
            ack_dropped_count <= ack_dropped_count + {15'd0, ack_dropped};
            order_dropped_count <= order_dropped_count + {15'd0, order_dropped};
            untracked_count <= untracked_count + {15'd0, untracked};
            records_count <= records_count + {13'd0, records_added};
        end
    end

endmodule
