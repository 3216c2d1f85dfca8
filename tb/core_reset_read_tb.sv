// Core reset swept over the completion of a ring read
module core_reset_read_tb;

    localparam int LANES = 6;
    localparam int FIRST_OFFSET = 0;
    localparam int LAST_OFFSET = 55;
    localparam int RESET_CYCLES = 8;
    localparam int READY_LIMIT = 263;
    localparam int TRIES = 100;
    localparam longint WATCHDOG_NS = 2000000;

    // Fan-out entries and fetch filler
    // Every value that a fetch may return is distinct and nonzero, so each
    // one tells where it came from.
    localparam bit [7:0] HELD_LEG = 8'h4D;
    localparam bit [7:0] HELD_LANE = 8'd0;
    localparam bit [15:0] HELD_ENTRY = 16'hA5A5;
    localparam bit [7:0] READ_LEG = 8'h91;
    localparam bit [7:0] READ_LANE = 8'd2;
    localparam bit [15:0] READ_ENTRY = 16'h9C3E;
    localparam bit [7:0] LANES_REGISTER = 8'd6;
    localparam bit [15:0] FETCH_FILL = 16'h5AC3;

    localparam bit [3:0] FETCH = 4'd0;
    localparam bit [3:0] FANOUT_WRITE = 4'd1;
    localparam bit [3:0] FANOUT_READ = 4'd2;
    localparam bit [3:0] STATUS_READ = 4'd4;

    // Outcomes of a point
    localparam int LOST = 0;
    localparam int HELD = 1;
    localparam int VALUE = 2;
    localparam int FAILED = 3;

    // Ports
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

    betanzos #(.LANES(LANES)) dut (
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

    real period_ns;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.7407;
        end
    end

    // Clocks
    // The ring clock starts 1.37 ns in so that its edges drift against the
    // core clock's.
    initial begin
        clk_core = 1'b0;
        #0.001;
        forever begin
            #(period_ns / 2.0) clk_core = 1'b1;
            #(period_ns / 2.0) clk_core = 1'b0;
        end
    end

    initial begin
        clk_ring = 1'b0;
        #1.37;
        forever begin
            #2.5 clk_ring = 1'b1;
            #2.5 clk_ring = 1'b0;
        end
    end

    // Idle core ports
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

    // Point errors
    int point_errors;
    string point_name;

    task automatic point_fail(input string message);
        point_errors++;
        $display("ERROR at %0.3f ns [%s]: %s", $realtime, point_name, message);
    endtask

    function automatic string frame_text(input bit [47:0] frame);
        return $sformatf("%h %h %h %h %h %h", frame[7:0], frame[15:8], frame[23:16], frame[31:24],
                         frame[39:32], frame[47:40]);
    endfunction

    // Ring host
    // Bytes change on the falling clk_ring edge and the node samples them on
    // the rising one. A marked frame that is taken raises read_sampled at the
    // edge on which the node samples its last byte.
    event read_sampled;
    realtime sampled_time;
    bit read_marked;

    task automatic ring_frame(input bit [47:0] frame, output bit [47:0] back, input bit mark = 1'b0);
        back = '0;
        for (int index = 0; index <= 6; index++) begin
            @(negedge clk_ring);
            if (index < 6) begin
                ring_in_valid = 1'b1;
                ring_in_data = frame[8 * index +: 8];
            end else begin
                ring_in_valid = 1'b0;
                ring_in_data = 8'h00;
            end
            @(posedge clk_ring);
            if (index > 0) begin
                back[8 * (index - 1) +: 8] = ring_out_data;
                if (ring_out_valid !== 1'b1) begin
                    point_fail($sformatf("ring_out_valid low on byte %0d of a frame", index - 1));
                end
            end
            if (mark && index == 5 && back[15]) begin
                sampled_time = $realtime;
                read_marked = 1'b1;
                -> read_sampled;
            end
        end
    endtask

    task automatic ring_idle(input int cycles);
        repeat (cycles) begin
            @(posedge clk_ring);
        end
    endtask

    task automatic ring_command(input bit [3:0] command, input bit [7:0] argument0,
                                input bit [7:0] argument1, input bit [15:0] data,
                                output bit taken, input bit mark = 1'b0);
        bit [47:0] sent;
        bit [47:0] back;
        sent = {data, argument1, argument0, 4'd0, command, 8'd0};
        ring_frame(sent, back, mark);
        taken = back[15];
        if (back[7:0] != 8'd255 || back[14:8] != sent[14:8] || back[47:16] != sent[47:16]) begin
            point_fail($sformatf("command frame %s left as %s", frame_text(sent), frame_text(back)));
        end
    endtask

    task automatic ring_do(input bit [3:0] command, input bit [7:0] argument0,
                           input bit [7:0] argument1, input bit [15:0] data,
                           input bit mark = 1'b0);
        bit taken;
        for (int attempt = 0; attempt < TRIES; attempt++) begin
            ring_command(command, argument0, argument1, data, taken, mark);
            if (taken) begin
                return;
            end
            ring_idle(2);
        end
        point_fail($sformatf("command %0d (%h, %h) never taken", command, argument0, argument1));
    endtask

    task automatic ring_fetch(output bit has_data, output bit [15:0] data, output bit [47:0] back);
        bit [47:0] sent;
        sent = {FETCH_FILL, 8'hC3, 8'h3C, 8'h00, 8'd0};
        ring_frame(sent, back);
        has_data = back[15] && back[14];
        data = back[47:32];
        if (back[7:0] != 8'd255 || !back[15] || back[13:8] != 6'd0 || back[31:16] != sent[31:16]
            || (!back[14] && back[47:32] != sent[47:32])) begin
            point_fail($sformatf("fetch left as %s", frame_text(back)));
        end
    endtask

    // Readies after a core reset
    task automatic wait_readies(input int limit);
        for (int edge_count = 0; edge_count < limit; edge_count++) begin
            @(posedge clk_core);
            if (md_ready === 1'b1 && oe_ready === 1'b1 && ack_ready === 1'b1) begin
                return;
            end
        end
        point_fail($sformatf("readies not up %0d clk_core edges after the core reset rose", limit));
    endtask

    // Clean start
    // Both resets and the sweep, then four ring cycles more, because the node
    // sees the core live up to three ring cycles after the readies rise.
    task automatic clean_start();
        rst_core_n = 1'b0;
        rst_ring_n = 1'b0;
        ring_idle(6);
        #1.1;
        rst_ring_n = 1'b1;
        ring_idle(4);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        wait_readies(READY_LIMIT);
        ring_idle(4);
    endtask

    // Core reset at an offset
    // Offset 0 is the first clk_core edge after the ring edge that samples
    // the read's last byte. The reset falls a quarter cycle after the edge at
    // the offset, clear of both clock edges. A clk_core edge at the same
    // instant as the sampling edge is not counted, hence the step of 1 ps.
    task automatic core_reset_at(input int offset, output realtime lead);
        @(read_sampled);
        #0.001;
        @(posedge clk_core);
        lead = $realtime - sampled_time;
        repeat (offset) begin
            @(posedge clk_core);
        end
        #(period_ns / 4.0);
        rst_core_n = 1'b0;
        repeat (RESET_CYCLES) begin
            @(posedge clk_core);
        end
        #(period_ns / 4.0);
        rst_core_n = 1'b1;
    endtask

    // One point of a sweep
    task automatic run_point(input bit fanout, input bit held, input int offset,
                             output int outcome, output string seen);
        bit [15:0] own_value;
        bit has_data;
        bit [15:0] data;
        bit [47:0] back;
        realtime lead;

        point_errors = 0;
        own_value = fanout ? READ_ENTRY : 16'(LANES);

        clean_start();

        // Fan-out entries
        if (held) begin
            ring_do(FANOUT_WRITE, HELD_LEG, HELD_LANE, HELD_ENTRY);
        end
        if (fanout) begin
            ring_do(FANOUT_WRITE, READ_LEG, READ_LANE, READ_ENTRY);
        end

        // Held read data, not fetched
        if (held) begin
            ring_do(FANOUT_READ, HELD_LEG, HELD_LANE, 16'h0000);
            ring_idle(10);
        end

        // Read cut by the core reset
        // A read that is never taken still lets the reset go, so that the
        // point ends as failed.
        read_marked = 1'b0;
        fork
            begin
                if (fanout) begin
                    ring_do(FANOUT_READ, READ_LEG, READ_LANE, 16'h0000, 1'b1);
                end else begin
                    ring_do(STATUS_READ, LANES_REGISTER, 8'd0, 16'h0000, 1'b1);
                end
                if (!read_marked) begin
                    sampled_time = $realtime;
                    -> read_sampled;
                end
            end
            core_reset_at(offset, lead);
        join

        wait_readies(READY_LIMIT);
        ring_idle(10);

        // Fetches
        ring_fetch(has_data, data, back);
        seen = frame_text(back);
        if (!has_data) begin
            outcome = LOST;
            if (held) begin
                point_fail("held read data lost, the first fetch returned nothing");
            end
        end else begin
            if (held && data == HELD_ENTRY) begin
                outcome = HELD;
            end else if (data == own_value) begin
                outcome = VALUE;
            end else begin
                outcome = FAILED;
                point_fail($sformatf("first fetch returned %h, expected %s%h", data,
                                     held ? $sformatf("%h or ", HELD_ENTRY) : "", own_value));
            end
            ring_fetch(has_data, data, back);
            seen = {seen, ", ", frame_text(back)};
            if (has_data) begin
                point_fail($sformatf("second fetch returned %h as well", data));
            end
        end
        if (point_errors != 0) begin
            outcome = FAILED;
            $display("  %s failed, core edge %0.3f ns after the last byte: %s", point_name, lead,
                     seen);
        end
    endtask

    // One sweep of offsets
    int failures;

    task automatic run_sweep(input bit fanout, input bit held);
        string title;
        string outcomes;
        string seen;
        int outcome;
        int counts [4];
        int last_outcome;

        title = fanout ? "fan-out read" : "status read";
        title = {title, held ? ", held data" : ", no held data"};
        $display("CASE %s at %0.3f ns", title, $realtime);
        outcomes = "";
        counts = '{0, 0, 0, 0};
        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
            point_name = $sformatf("%s, offset %0d", title, offset);
            run_point(fanout, held, offset, outcome, seen);
            counts[outcome]++;
            last_outcome = outcome;
            case (outcome)
                LOST: outcomes = {outcomes, "-"};
                HELD: outcomes = {outcomes, "h"};
                VALUE: outcomes = {outcomes, "v"};
                default: outcomes = {outcomes, "X"};
            endcase
        end

        // The sweep must reach a completed read, or it has not covered the window
        if (last_outcome != VALUE) begin
            $display("ERROR [%s]: the read had not completed at offset %0d", title, LAST_OFFSET);
            counts[FAILED]++;
        end
        failures += counts[FAILED];
        $display("  offsets %0d to %0d: %s", FIRST_OFFSET, LAST_OFFSET, outcomes);
        $display("SWEEP %s: %0d points, %0d read lost, %0d held data, %0d read value, %0d failed",
                 title, LAST_OFFSET - FIRST_OFFSET + 1, counts[LOST] + counts[HELD], counts[HELD],
                 counts[VALUE], counts[FAILED]);
    endtask

    // Watchdog
    initial begin
        #(WATCHDOG_NS * 1.0);
        $error("watchdog expired in %s", point_name);
        $display("CORE RESET READ FAIL");
        $finish;
    end

    // Sweeps
    initial begin
        failures = 0;
        #0.002;
        $display("core_reset_read_tb: clk_core period %0.4f ns, offsets %0d to %0d", period_ns,
                 FIRST_OFFSET, LAST_OFFSET);
        run_sweep(1'b0, 1'b0);
        run_sweep(1'b0, 1'b1);
        run_sweep(1'b1, 1'b0);
        run_sweep(1'b1, 1'b1);
        if (failures == 0) begin
            $display("CORE RESET READ PASS");
        end else begin
            $error("%0d failed points", failures);
            $display("CORE RESET READ FAIL");
        end
        $finish;
    end

endmodule
