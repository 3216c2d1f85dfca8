// Rising clock edges at every SRAM macro in the sustained run
module macro_clock_count #(
    parameter string MACRO = "unknown"
) (
    input wire clk
);

    // Cases of the sustained run, and the bench's waits inside them
    localparam string FULL_RATE_CASE = "full rate on distinct legs";
    localparam string IDLE_CASE = "latency on both phases";
    localparam int SETTLE_EDGES = 300;
    localparam int WINDOW_EDGES = 800;

    // The idle stretch ends one edge before the first isolated update is
    // taken, 10 edges after the idle case starts.
    localparam int IDLE_BEFORE = 21;
    localparam int IDLE_AFTER = 9;
    localparam int HISTORY = 64;

    longint macro_edges;
    longint core_edges;
    realtime core_edge_time;
    longint last_busy_edge;

    longint edges_at [HISTORY];
    realtime time_at [HISTORY];

    longint full_rate_edge;
    realtime full_rate_time;
    longint window_first_total;
    realtime window_first_time;

    longint idle_edge;
    realtime idle_time;

    initial begin
        macro_edges = 0;
        core_edges = 0;
        core_edge_time = 0.0;
        last_busy_edge = 0;
        full_rate_edge = -1;
        idle_edge = -1;
    end

    // Edges at the macro pin
    always @(posedge clk) begin
        macro_edges++;
    end

    // Core edges, and the last edge at which a port was busy. The values read
    // here are those before the edge, as the block samples them.
    always @(posedge betanzos_tb.clk_core) begin
        core_edges++;
        core_edge_time = $realtime;
        if (betanzos_tb.md_valid !== 1'b0 || betanzos_tb.oe_valid !== 1'b0
                || betanzos_tb.ack_valid !== 1'b0 || betanzos_tb.ring_in_valid !== 1'b0
                || betanzos_tb.imp_valid !== '0
                || betanzos_tb.md_ready !== 1'b1 || betanzos_tb.oe_ready !== 1'b1
                || betanzos_tb.ack_ready !== 1'b1
                || betanzos_tb.rst_core_n !== 1'b1 || betanzos_tb.rst_ring_n !== 1'b1
                || betanzos_tb.scan_en !== 1'b0) begin
            last_busy_edge = core_edges;
        end
    end

    // Bookkeeping on the falling edge
    // The bench starts a case just after a rising edge, so by the falling
    // edge its name is set and no macro edge of that cycle is still to come.
    always @(negedge betanzos_tb.clk_core) begin
        edges_at[core_edges % HISTORY] = macro_edges;
        time_at[core_edges % HISTORY] = core_edge_time;

        if (idle_edge < 0 && betanzos_tb.case_name == IDLE_CASE) begin
            idle_edge = core_edges;
            idle_time = core_edge_time;
        end
        if (idle_edge >= IDLE_BEFORE && core_edges == idle_edge + IDLE_AFTER) begin
            $display("GATE IDLE %m %s case %0.3f from %0.3f to %0.3f ns edges %0d of %0d quiet %0d",
                     MACRO, idle_time, time_at[(idle_edge - IDLE_BEFORE) % HISTORY],
                     core_edge_time, macro_edges - edges_at[(idle_edge - IDLE_BEFORE) % HISTORY],
                     IDLE_BEFORE + IDLE_AFTER, idle_edge - IDLE_BEFORE - last_busy_edge);
        end

        if (full_rate_edge < 0 && betanzos_tb.case_name == FULL_RATE_CASE) begin
            full_rate_edge = core_edges;
            full_rate_time = core_edge_time;
        end
        if (full_rate_edge >= 0 && core_edges == full_rate_edge + SETTLE_EDGES) begin
            window_first_total = macro_edges;
            window_first_time = core_edge_time;
        end
        if (full_rate_edge >= 0 && core_edges == full_rate_edge + SETTLE_EDGES + WINDOW_EDGES) begin
            $display("GATE WINDOW %m %s case %0.3f from %0.3f to %0.3f ns edges %0d of %0d",
                     MACRO, full_rate_time, window_first_time, core_edge_time,
                     macro_edges - window_first_total, WINDOW_EDGES);
        end
    end

endmodule

bind fakeram_256x128 macro_clock_count #(.MACRO("fakeram_256x128")) u_clock_count (.clk(clk));
bind fakeram_256x64 macro_clock_count #(.MACRO("fakeram_256x64")) u_clock_count (.clk(clk));
bind fakeram7_64x256 macro_clock_count #(.MACRO("fakeram7_64x256")) u_clock_count (.clk(clk));
