// Four-state check that no control output is unknown after reset
`timescale 1ns / 1ps

module xcheck_tb;

    localparam int LANES = 6;
    localparam real CORE_PERIOD_NS = 0.7407;
    localparam real RING_PERIOD_NS = 5.0;
    localparam int RESET_RING_CYCLES = 8;
    localparam int SETTLE_EDGES = 4;
    localparam int LIVE_LIMIT = 262;
    localparam int IDLE_CORE_CYCLES = 64;

    logic                 clk_core;
    logic                 rst_core_n;
    logic                 md_valid;
    wire                  md_ready;
    logic [143:0]         md_data;
    logic                 oe_valid;
    wire                  oe_ready;
    logic [95:0]          oe_data;
    logic                 ack_valid;
    wire                  ack_ready;
    logic [15:0]          ack_data;
    wire  [LANES-1:0]     imp_valid;
    logic [LANES-1:0]     imp_ready;
    wire  [144*LANES-1:0] imp_data;
    logic                 clk_ring;
    logic                 rst_ring_n;
    logic                 ring_in_valid;
    logic [7:0]           ring_in_data;
    wire                  ring_out_valid;
    wire  [7:0]           ring_out_data;
    logic                 scan_en;
    logic [15:0]          scan_in;
    wire  [15:0]          scan_out;

    betanzos #(
        .LANES (LANES)
    ) dut (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .md_valid       (md_valid),
        .md_ready       (md_ready),
        .md_data        (md_data),
        .oe_valid       (oe_valid),
        .oe_ready       (oe_ready),
        .oe_data        (oe_data),
        .ack_valid      (ack_valid),
        .ack_ready      (ack_ready),
        .ack_data       (ack_data),
        .imp_valid      (imp_valid),
        .imp_ready      (imp_ready),
        .imp_data       (imp_data),
        .clk_ring       (clk_ring),
        .rst_ring_n     (rst_ring_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Inputs known from time 0, both resets low
    initial begin
        rst_core_n = 1'b0;
        rst_ring_n = 1'b0;
        md_valid = 1'b0;
        md_data = '0;
        oe_valid = 1'b0;
        oe_data = '0;
        ack_valid = 1'b0;
        ack_data = '0;
        imp_ready = '1;
        ring_in_valid = 1'b0;
        ring_in_data = 8'h00;
        scan_en = 1'b0;
        scan_in = '0;
    end

    // Clocks
    initial begin
        clk_core = 1'b0;
        forever begin
            #(CORE_PERIOD_NS / 2.0) clk_core = 1'b1;
            #(CORE_PERIOD_NS / 2.0) clk_core = 1'b0;
        end
    end

    initial begin
        clk_ring = 1'b0;
        #0.13;
        forever begin
            #(RING_PERIOD_NS / 2.0) clk_ring = 1'b1;
            #(RING_PERIOD_NS / 2.0) clk_ring = 1'b0;
        end
    end

    // Checks on every edge once the outputs must be defined
    int errors;
    int core_edges;
    int ring_edges;
    int records_seen;
    int ring_bytes_seen;

    function automatic bit unknown(input logic [1023:0] value);
        return ^value === 1'bx;
    endfunction

    task automatic report(input string what);
        errors++;
        if (errors <= 20) begin
            $display("XCHECK: %.2f ns: %s", $realtime, what);
        end
    endtask

    always @(posedge clk_core) begin
        core_edges++;
    end

    always @(posedge clk_ring) begin
        ring_edges++;
    end

    // Sampled half a cycle after the edge, where every output has settled
    always @(negedge clk_core) begin
        if (core_edges > SETTLE_EDGES) begin
            if (unknown(md_ready)) report($sformatf("md_ready is %b", md_ready));
            if (unknown(oe_ready)) report($sformatf("oe_ready is %b", oe_ready));
            if (unknown(ack_ready)) report($sformatf("ack_ready is %b", ack_ready));
            for (int lane = 0; lane < LANES; lane++) begin
                if (unknown(imp_valid[lane])) begin
                    report($sformatf("imp_valid[%0d] is %b", lane, imp_valid[lane]));
                end else if (imp_valid[lane] === 1'b1) begin
                    records_seen++;
                    if (unknown(imp_data[144*lane +: 144])) begin
                        report($sformatf("imp_data of lane %0d is unknown while valid", lane));
                    end
                end
            end
        end
    end

    always @(negedge clk_ring) begin
        if (ring_edges > SETTLE_EDGES) begin
            if (unknown(ring_out_valid)) begin
                report($sformatf("ring_out_valid is %b", ring_out_valid));
            end else if (ring_out_valid === 1'b1) begin
                ring_bytes_seen++;
                if (unknown(ring_out_data)) report($sformatf("ring_out_data is %b while valid", ring_out_data));
            end
        end
    end

    // A frame for another node, so that the ring output carries data
    task automatic ring_frame(input logic [7:0] hop_count);
        logic [7:0] frame [6];
        frame = '{hop_count, 8'h04, 8'h00, 8'h00, 8'h00, 8'h00};
        for (int index = 0; index < 6; index++) begin
            @(negedge clk_ring);
            ring_in_valid = 1'b1;
            ring_in_data = frame[index];
        end
        @(negedge clk_ring);
        ring_in_valid = 1'b0;
        ring_in_data = 8'h00;
    endtask

    // Sequence
    initial begin
        int live_edges;

        errors = 0;
        repeat (RESET_RING_CYCLES) @(posedge clk_ring);

        @(negedge clk_ring);
        rst_ring_n = 1'b1;
        @(negedge clk_core);
        rst_core_n = 1'b1;

        // Through the sweep until the readies rise
        live_edges = 0;
        while (md_ready !== 1'b1 && live_edges <= LIVE_LIMIT + 8) begin
            @(posedge clk_core);
            live_edges++;
        end
        if (md_ready !== 1'b1) begin
            report($sformatf("md_ready did not rise within %0d cycles of the core reset", live_edges));
        end

        repeat (IDLE_CORE_CYCLES) @(posedge clk_core);
        ring_frame(8'd3);
        repeat (4) @(posedge clk_ring);

        if (ring_bytes_seen != 6) begin
            report($sformatf("the ring passed %0d of 6 bytes", ring_bytes_seen));
        end
        if (records_seen != 0) begin
            report($sformatf("%0d implied records appeared with no traffic", records_seen));
        end
        $display("XCHECK: %0d clk_core and %0d clk_ring edges checked", core_edges - SETTLE_EDGES, ring_edges - SETTLE_EDGES);
        if (errors != 0) begin
            $error("XCHECK FAIL: %0d unknown or wrong outputs", errors);
        end else begin
            $display("XCHECK PASS");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #2000;
        $error("XCHECK FAIL: watchdog at %.2f ns", $realtime);
        $finish;
    end

endmodule
