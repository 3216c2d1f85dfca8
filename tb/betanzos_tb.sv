// Self-checking top-level testbench of betanzos
module betanzos_tb;

    import betanzos_ref_pkg::*;

    localparam int RING_PERIOD_PS = 5000;
    localparam longint WATCHDOG_NS = 60000;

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

    betanzos dut (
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

    // Run settings
    string test_name;
    real period_ns;
    int unsigned seed;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "sustained";
        end
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.7407;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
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

    // Error reporting
    int errors;
    string case_name;

    task automatic fail(input string message);
        errors++;
        if (errors <= 40) begin
            $display("ERROR at %0.3f ns [%s/%s]: %s", $realtime, test_name, case_name, message);
        end
    endtask

    task automatic start_case(input string name);
        case_name = name;
        $display("CASE %s at %0.3f ns", name, $realtime);
    endtask

    // Watchdog
    initial begin
        #(WATCHDOG_NS * 1.0);
        $display("ERROR at %0.3f ns [%s/%s]: watchdog expired", $realtime, test_name, case_name);
        $display("BENCH FAIL");
        $finish;
    end

    // Random numbers
    // A bench-owned generator gives the same traffic in every simulator.
    int unsigned random_state;

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_below(int limit);
        return int'(next_random() % limit);
    endfunction

    function automatic int random_range(int low, int high);
        return low + random_below(high - low + 1);
    endfunction

    // Model
    betanzos_model model;

    // Port queues
    // An item is presented once the edge count reaches not_before and the
    // own-order and acknowledge ports have taken wait_oe and wait_ack items.
    typedef struct {
        bit [143:0] data;
        longint not_before;
        int wait_oe;
        int wait_ack;
    } port_item_t;

    port_item_t md_queue [$];
    port_item_t oe_queue [$];
    port_item_t ack_queue [$];

    longint core_edge;
    realtime core_edge_time;
    realtime ring_edge_time;

    int md_count;
    int oe_count;
    int ack_count;
    longint md_edge;
    longint oe_edge;
    longint ack_edge;
    longint own_edge;
    bit md_pop;
    bit oe_pop;
    bit ack_pop;

    // Implied stream state
    int ready_mode [LANES];
    int ready_percent;
    bit shown [LANES];
    longint shown_edge [LANES];
    longint lane_last_number [LANES];
    bit [127:0] received_last [LANES][SPREADS][2];
    bit have_received [LANES][SPREADS][2];
    int received_count;
    int lane_records [LANES];

    // Event numbers seen in a window, for finding the slot of a ring command
    bit capture_on;
    longint captured_lane0 [$];
    longint first_spread_number;
    longint first_spread_edge;
    int capture_lane;
    int capture_spread;

    // Latency probe
    bit latency_probe;
    int latency_worst;
    int latency_samples;

    // Reset windows
    bit core_reset_window;
    bit core_checks_on;
    longint core_assert_edge;
    longint core_release_edge;
    bit core_released;
    bit [2:0] risen;
    bit readies_up;

    function automatic void queue_item(ref port_item_t queue [$], input bit [143:0] data,
                                       input longint not_before = 0, input int wait_oe = 0,
                                       input int wait_ack = 0);
        port_item_t item;
        item.data = data;
        item.not_before = not_before;
        item.wait_oe = wait_oe;
        item.wait_ack = wait_ack;
        queue.push_back(item);
    endfunction

    function automatic bit item_due(port_item_t item);
        return core_edge + 1 >= item.not_before && oe_count >= item.wait_oe
            && ack_count >= item.wait_ack;
    endfunction

    function automatic bit ports_idle();
        return md_queue.size() == 0 && oe_queue.size() == 0 && ack_queue.size() == 0
            && !md_valid && !oe_valid && !ack_valid;
    endfunction

    // Drivers
    // Inputs change on the falling edge, half a cycle away from the edge that
    // samples them.
    always @(negedge clk_core) begin
        bit md_held;
        bit oe_held;
        bit ack_held;
        md_held = md_valid && !md_pop;
        oe_held = oe_valid && !oe_pop;
        ack_held = ack_valid && !ack_pop;
        if (md_pop) begin
            void'(md_queue.pop_front());
            md_pop = 1'b0;
        end
        if (oe_pop) begin
            void'(oe_queue.pop_front());
            oe_pop = 1'b0;
        end
        if (ack_pop) begin
            void'(ack_queue.pop_front());
            ack_pop = 1'b0;
        end

        // An item once presented stays until it is taken
        if (md_queue.size() > 0 && (md_held || item_due(md_queue[0]))) begin
            md_valid = 1'b1;
            md_data = md_queue[0].data;
        end else begin
            md_valid = 1'b0;
            md_data = {9'h155, 135'h0};
        end
        if (oe_queue.size() > 0 && (oe_held || item_due(oe_queue[0]))) begin
            oe_valid = 1'b1;
            oe_data = oe_queue[0].data[95:0];
        end else begin
            oe_valid = 1'b0;
            oe_data = '1;
        end
        if (ack_queue.size() > 0 && (ack_held || item_due(ack_queue[0]))) begin
            ack_valid = 1'b1;
            ack_data = ack_queue[0].data[15:0];
        end else begin
            ack_valid = 1'b0;
            ack_data = 16'h00FF;
        end

        for (int lane = 0; lane < LANES; lane++) begin
            case (ready_mode[lane])
                0: imp_ready[lane] = 1'b0;
                1: imp_ready[lane] = 1'b1;
                default: imp_ready[lane] = random_below(100) < ready_percent;
            endcase
        end
    end

    // Record checks
    function automatic longint unwrap_number(int number);
        longint newest;
        newest = longint'(model.issued) - 1;
        return newest - ((newest - number) & 255);
    endfunction

    task automatic take_record(input int lane, input bit [143:0] record, input longint first_edge);
        int spread;
        int side;
        int number;
        longint unwrapped;
        bit [127:0] ladder;
        spread = record[133:128];
        side = record[134];
        number = record[142:135];
        ladder = record[127:0];
        received_count++;
        lane_records[lane]++;

        if (!model.spread_seen[lane][spread]) begin
            fail($sformatf("lane %0d sent spread %0d, which no fan-out entry named", lane, spread));
        end
        if (have_received[lane][spread][side] && received_last[lane][spread][side] == ladder) begin
            fail($sformatf("lane %0d repeated the last ladder of spread %0d side %0d (event %0d)",
                           lane, spread, side, number));
        end
        if (!have_received[lane][spread][side] && ladder == '0) begin
            fail($sformatf("lane %0d sent an empty ladder as the first record of spread %0d side %0d",
                           lane, spread, side));
        end
        unwrapped = unwrap_number(number);
        if (unwrapped <= lane_last_number[lane]) begin
            fail($sformatf("lane %0d event number %0d does not follow %0d", lane, number,
                           lane_last_number[lane] & 255));
        end
        lane_last_number[lane] = unwrapped;
        if (capture_on) begin
            if (lane == 0) begin
                captured_lane0.push_back(unwrapped);
            end
            if (lane == capture_lane && spread == capture_spread && first_spread_number < 0) begin
                first_spread_number = unwrapped;
                first_spread_edge = core_edge;
            end
        end

        if (model.exact) begin
            if (model.expected[lane].size() == 0) begin
                fail($sformatf("lane %0d unexpected record %036h", lane, record));
            end else begin
                expected_t item;
                item = model.expected[lane].pop_front();
                if (item.record != record) begin
                    fail($sformatf("lane %0d record\n    expected %036h\n    seen     %036h",
                                   lane, item.record, record));
                end
                if (latency_probe) begin
                    int latency;
                    latency = int'(first_edge - item.accept_cycle);
                    latency_samples++;
                    if (latency > latency_worst) begin
                        latency_worst = latency;
                    end
                end
            end
        end

        received_last[lane][spread][side] = ladder;
        have_received[lane][spread][side] = 1'b1;
    endtask

    // Monitors
    // The values read here are those before the edge, which the block samples.
    always @(posedge clk_core) begin
        bit md_taken;
        bit oe_taken;
        bit ack_taken;
        core_edge++;
        core_edge_time = $realtime;
        md_taken = md_valid === 1'b1 && md_ready === 1'b1;
        oe_taken = oe_valid === 1'b1 && oe_ready === 1'b1;
        ack_taken = ack_valid === 1'b1 && ack_ready === 1'b1;

        if (core_checks_on) begin
            if ($isunknown({md_ready, oe_ready, ack_ready, imp_valid})) begin
                fail("a handshake output of the core is unknown");
            end
        end

        // Acknowledges go first, because on a shared edge they are older
        if (ack_taken) begin
            ack_count++;
            ack_edge = core_edge;
            ack_pop = 1'b1;
            if (!discarding()) begin
                void'(model.acknowledge(ack_data, core_edge));
                note_own_edge();
            end
        end
        if (oe_taken) begin
            oe_count++;
            oe_edge = core_edge;
            oe_pop = 1'b1;
            if (!discarding()) begin
                void'(model.own_order(oe_data, core_edge));
                note_own_edge();
            end
        end
        if (md_taken) begin
            md_count++;
            md_edge = core_edge;
            md_pop = 1'b1;
            if (!discarding()) begin
                if (model.exact && own_edge > 0 && core_edge - own_edge < 30) begin
                    fail("bench: a market update in exact mode too close to an own event");
                end
                model.market_update(md_data, core_edge);
            end
        end
        if (model.exact && model.unspecified != 0) begin
            fail("bench: an event without a stated outcome in exact mode");
            model.unspecified = 0;
        end

        for (int lane = 0; lane < LANES; lane++) begin
            if (imp_valid[lane] === 1'b1) begin
                if (!shown[lane]) begin
                    shown[lane] = 1'b1;
                    shown_edge[lane] = core_edge - 1;
                end
                if (imp_ready[lane] === 1'b1) begin
                    if (core_checks_on && !discarding()) begin
                        take_record(lane, imp_data[144 * lane +: 144], shown_edge[lane]);
                    end
                    shown[lane] = 1'b0;
                end
            end else begin
                shown[lane] = 1'b0;
            end
        end

        check_core_reset(md_taken, oe_taken, ack_taken);
    end

    // Transfers between the reset's fall and its rise are discarded by the block
    function automatic bit discarding();
        return core_reset_window && !core_released;
    endfunction

    function automatic void note_own_edge();
        own_edge = core_edge;
        if (model.exact && md_edge > 0 && core_edge - md_edge < 30) begin
            errors++;
            $display("ERROR at %0.3f ns: bench: an own event in exact mode too close to a market update",
                     $realtime);
        end
    endfunction

    // Core reset checks
    // Readies and imp_valid must be low from the third edge after the reset
    // falls until the sweep is over, and every ready must have risen 262
    // edges after it rises. Before the third edge a ready may still change
    // with its buffer, and a transfer then is discarded.
    task automatic check_core_reset(input bit md_taken, input bit oe_taken, input bit ack_taken);
        bit [3:0] levels;
        longint after;
        if (!core_reset_window) begin
            return;
        end
        levels = {|imp_valid, ack_ready, oe_ready, md_ready};
        if (!core_released) begin
            after = core_edge - core_assert_edge;
            if (after >= 4 && (levels != 4'd0 || md_taken || oe_taken || ack_taken)) begin
                fail($sformatf("readies and imp_valid %b, %0d edges after the core reset fell",
                               levels, after - 1));
            end
        end else begin
            after = core_edge - core_release_edge;
            if (after <= 256 && levels != 4'd0) begin
                fail($sformatf("readies and imp_valid %b, %0d edges after the core reset rose",
                               levels, after - 1));
            end
            if (after > 256) begin
                risen |= levels[2:0];
            end
            if (after == 263 && risen != 3'b111) begin
                fail($sformatf("readies %b had not risen 262 edges after the core reset rose",
                               risen));
            end
            if (after > 256 && levels[2:0] != 3'b000 && !readies_up) begin
                readies_up = 1'b1;
                $display("  readies up %0d edges after the core reset rose", after - 1);
            end
            if (after >= 263) begin
                core_reset_window = 1'b0;
            end
        end
    endtask

    // Handshake outputs change only on clock edges
    always @(md_ready or oe_ready or ack_ready or imp_valid) begin
        if (core_checks_on && $realtime != core_edge_time) begin
            fail("a core handshake output changed between clk_core edges");
        end
    end

    // Ring monitor
    // A byte leaves one clk_ring cycle after it enters. ring_out_valid is low
    // from the third edge after rst_ring_n falls until it rises, and the node
    // may still pass bytes before that third edge. It leaves reset on the
    // third edge after rst_ring_n rises, so bytes are followed from the
    // fourth edge on.
    longint ring_edge;
    bit ring_checks_on;
    bit ring_prev_valid;
    longint ring_assert_edge;
    longint ring_release_edge;

    always @(posedge clk_ring) begin
        ring_edge++;
        ring_edge_time = $realtime;
        if (ring_checks_on) begin
            if ($isunknown(ring_out_valid)) begin
                fail("ring_out_valid is unknown");
            end
            if (rst_ring_n === 1'b0) begin
                if (ring_edge - ring_assert_edge >= 4 && ring_out_valid) begin
                    fail($sformatf("ring_out_valid high %0d edges after the ring reset fell",
                                   ring_edge - ring_assert_edge - 1));
                end
            end else if (ring_edge - 1 - ring_release_edge >= 4 && ring_out_valid !== ring_prev_valid) begin
                fail("ring_out_valid does not follow ring_in_valid by one cycle");
            end
        end
        ring_prev_valid = ring_in_valid;
    end

    always @(ring_out_valid) begin
        if (ring_checks_on && $realtime != ring_edge_time) begin
            fail("ring_out_valid changed between clk_ring edges");
        end
    end

    // Ring host
    // Frames are packed with byte 0 in bits 7:0. Each frame is followed by
    // exactly one idle cycle.
    function automatic bit [47:0] make_frame(bit [7:0] hop, bit [7:0] control, bit [7:0] argument0,
                                             bit [7:0] argument1, bit [15:0] data);
        return {data, argument1, argument0, control, hop};
    endfunction

    task automatic ring_frame(input bit [47:0] frame, output bit [47:0] back,
                              input int length = 6);
        back = '0;
        for (int index = 0; index <= length; index++) begin
            @(negedge clk_ring);
            if (index < length) begin
                ring_in_valid = 1'b1;
                ring_in_data = frame[8 * index +: 8];
            end else begin
                ring_in_valid = 1'b0;
                ring_in_data = 8'h00;
            end
            @(posedge clk_ring);
            if (index > 0) begin
                back[8 * (index - 1) +: 8] = ring_out_data;
            end
        end
    endtask

    task automatic ring_idle(input int cycles);
        repeat (cycles) begin
            @(posedge clk_ring);
        end
    endtask

    // A command frame for this node, with its outcome checked byte by byte
    task automatic ring_command(input bit [3:0] command, input bit [7:0] argument0,
                                input bit [7:0] argument1, input bit [15:0] data,
                                output bit taken);
        bit [47:0] sent;
        bit [47:0] back;
        sent = make_frame(8'd0, {4'd0, command}, argument0, argument1, data);
        ring_frame(sent, back);
        taken = back[15];
        if (back[7:0] != 8'd255) begin
            fail($sformatf("ring frame for this node left with hop count %0d", back[7:0]));
        end
        if (back[13:8] != sent[13:8] || back[14]) begin
            fail($sformatf("ring command %0d left with byte 1 %h", command, back[15:8]));
        end
        if (back[47:16] != sent[47:16]) begin
            fail($sformatf("ring command %0d left with bytes 2 to 5 changed (%h)", command,
                           back[47:16]));
        end
    endtask

    task automatic ring_do(input bit [3:0] command, input bit [7:0] argument0,
                           input bit [7:0] argument1, input bit [15:0] data,
                           input int tries = 200);
        bit taken;
        for (int attempt = 0; attempt < tries; attempt++) begin
            ring_command(command, argument0, argument1, data, taken);
            if (taken) begin
                return;
            end
            ring_idle(2);
        end
        fail($sformatf("ring command %0d (%0d, %0d) never taken", command, argument0, argument1));
    endtask

    task automatic ring_fetch(output bit has_data, output bit [15:0] data);
        bit [47:0] sent;
        bit [47:0] back;
        sent = make_frame(8'd0, 8'h00, 8'h3C, 8'hC3, 16'hA55A);
        ring_frame(sent, back);
        has_data = back[14];
        data = back[47:32];
        if (back[7:0] != 8'd255) begin
            fail($sformatf("fetch left with hop count %0d", back[7:0]));
        end
        if (!back[15] || back[13:8] != 6'd0) begin
            fail($sformatf("fetch left with byte 1 %h", back[15:8]));
        end
        if (back[31:16] != sent[31:16] || (!has_data && back[47:32] != sent[47:32])) begin
            fail($sformatf("fetch left with bytes 2 to 5 %h", back[47:16]));
        end
    endtask

    task automatic ring_read(input bit [3:0] command, input bit [7:0] argument0,
                             input bit [7:0] argument1, output bit [15:0] data);
        bit has_data;
        ring_do(command, argument0, argument1, 16'h0000);
        for (int attempt = 0; attempt < 100; attempt++) begin
            ring_fetch(has_data, data);
            if (has_data) begin
                return;
            end
        end
        fail($sformatf("no read data for ring command %0d (%0d, %0d)", command, argument0,
                       argument1));
        data = 16'hXXXX;
    endtask

    task automatic status_read(input int number, output bit [15:0] data);
        ring_read(4'd4, number[7:0], 8'd0, data);
    endtask

    // The lanes register reads back LANES, and no status read takes an issue
    // slot, so this also waits out any command still in the core.
    task automatic ring_sync();
        bit [15:0] data;
        status_read(6, data);
        if (data != 16'(LANES)) begin
            fail($sformatf("status register lanes reads %0d", data));
        end
    endtask

    task automatic fanout_write(input int leg, input int lane, input bit [15:0] entry);
        ring_do(4'd1, leg[7:0], lane[7:0], entry);
        model.fanout_write(leg, lane, entry);
    endtask

    task automatic fanout_check(input int leg, input int lane);
        bit [15:0] data;
        bit [15:0] expected;
        ring_read(4'd2, leg[7:0], lane[7:0], data);
        expected = model.fanout_read(leg, lane);
        if (data != expected) begin
            fail($sformatf("fan-out read of leg %0d lane %0d gave %h, expected %h", leg, lane,
                           data, expected));
        end
    endtask

    task automatic control_write(input bit [7:0] value);
        ring_do(4'd3, value, 8'd0, 16'h0000);
        model.control_write(value);
    endtask

    // Counters, read once every record has left
    task automatic check_counters();
        bit [15:0] data;
        bit [15:0] expected;
        for (int number = 0; number <= 8; number++) begin
            int register_number;
            register_number = (number == 8) ? 200 : number;
            status_read(register_number, data);
            expected = (register_number == 4) ? 16'(received_count) : model.status(register_number);
            if (data != expected) begin
                fail($sformatf("status register %0d reads %0d, expected %0d", register_number,
                               data, expected));
            end
        end
    endtask

    // Bench state after a core reset
    function automatic void clear_bench_state();
        model.reset();
        received_count = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            lane_last_number[lane] = -1;
            lane_records[lane] = 0;
            shown[lane] = 1'b0;
            for (int spread = 0; spread < SPREADS; spread++) begin
                for (int side = 0; side < 2; side++) begin
                    received_last[lane][spread][side] = '0;
                    have_received[lane][spread][side] = 1'b0;
                end
            end
        end
    endfunction

    task automatic wait_core_edges(input int count);
        repeat (count) begin
            @(posedge clk_core);
        end
    endtask

    task automatic wait_readies(input int limit);
        for (int edge_count = 0; edge_count < limit; edge_count++) begin
            @(posedge clk_core);
            if (md_ready === 1'b1 && oe_ready === 1'b1 && ack_ready === 1'b1) begin
                return;
            end
        end
        fail("readies did not rise");
    endtask

    // Power-on reset of both domains
    task automatic reset_all();
        rst_core_n = 1'b0;
        rst_ring_n = 1'b0;
        md_valid = 1'b0;
        oe_valid = 1'b0;
        ack_valid = 1'b0;
        md_data = '0;
        oe_data = '0;
        ack_data = '0;
        ring_in_valid = 1'b0;
        ring_in_data = 8'h00;
        scan_en = 1'b0;
        scan_in = 16'h0000;
        ready_percent = 100;
        for (int lane = 0; lane < LANES; lane++) begin
            ready_mode[lane] = 1;
            imp_ready[lane] = 1'b1;
        end
        model = new();
        ring_idle(6);
        #1.1;
        rst_ring_n = 1'b1;
        ring_release_edge = ring_edge;
        ring_idle(4);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        clear_bench_state();
        wait_readies(400);
        ring_idle(2);
        core_checks_on = 1'b1;
        ring_checks_on = 1'b1;
    endtask

    // Core reset alone, with every check of its window
    task automatic core_reset_assert();
        risen = '0;
        readies_up = 1'b0;
        core_released = 1'b0;
        @(negedge clk_core);
        #(period_ns / 5.0);
        core_assert_edge = core_edge;
        core_reset_window = 1'b1;
        rst_core_n = 1'b0;
    endtask

    task automatic core_reset_release();
        bit exact;
        #(period_ns / 3.0);
        rst_core_n = 1'b1;
        core_release_edge = core_edge;
        core_released = 1'b1;
        exact = model.exact;
        clear_bench_state();
        model.exact = exact;
    endtask

    task automatic wait_core_reset_window();
        for (int edge_count = 0; edge_count < 400 && core_reset_window; edge_count++) begin
            @(posedge clk_core);
        end
        if (core_reset_window) begin
            fail("core reset window did not close");
            core_reset_window = 1'b0;
        end
    endtask

    // Ring reset alone
    task automatic ring_reset_assert();
        ring_assert_edge = ring_edge;
        rst_ring_n = 1'b0;
    endtask

    task automatic all_ready();
        for (int lane = 0; lane < LANES; lane++) begin
            ready_mode[lane] = 1;
        end
    endtask

    // Quiet: every queue empty, every record out, then some idle edges
    task automatic wait_quiet(input int settle = 40);
        int quiet;
        int waited;
        waited = 0;
        while (!ports_idle() && waited < 20000) begin
            @(posedge clk_core);
            waited++;
        end
        quiet = 0;
        while (quiet < settle && waited < 20000) begin
            bit pending;
            longint last_taken;
            @(posedge clk_core);
            waited++;
            pending = imp_valid != '0;
            last_taken = (md_edge > own_edge) ? md_edge : own_edge;
            for (int lane = 0; lane < LANES; lane++) begin
                if (model.expected[lane].size() != 0 && core_edge - last_taken < 200) begin
                    pending = 1'b1;
                end
            end
            quiet = pending ? 0 : quiet + 1;
        end
        if (waited >= 20000) begin
            fail("traffic did not drain");
        end
        for (int lane = 0; lane < LANES; lane++) begin
            if (model.expected[lane].size() != 0) begin
                fail($sformatf("lane %0d missed %0d records, the first %036h", lane,
                               model.expected[lane].size(), model.expected[lane][0].record));
            end
        end
        model.flush_expected();
    endtask

    // Loose checking while the order of issue is free
    task automatic start_loose();
        model.exact = 1'b0;
    endtask

    // Final ladders: the last record of each loaded spread and side against
    // the model's books, then the model takes over what the lanes sent.
    task automatic check_final();
        int checked;
        checked = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            for (int spread = 0; spread < SPREADS; spread++) begin
                int buy_leg;
                int sell_leg;
                if (model.spread_legs(lane, spread, buy_leg, sell_leg)) begin
                    for (int side = 0; side < 2; side++) begin
                        bit [128:0] implied;
                        bit [127:0] expected;
                        implied = model.implied(buy_leg, sell_leg, side);
                        expected = implied[127:0];
                        checked++;
                        if (received_last[lane][spread][side] != expected) begin
                            fail($sformatf("lane %0d spread %0d side %0d ends at %032h, the books give %032h",
                                           lane, spread, side, received_last[lane][spread][side],
                                           expected));
                        end
                    end
                end
                for (int side = 0; side < 2; side++) begin
                    model.set_last_sent(lane, spread, side, received_last[lane][spread][side]);
                end
            end
        end
        $display("  final ladders checked: %0d", checked);
    endtask

    task automatic end_loose();
        wait_quiet();
        check_final();
        model.exact = 1'b1;
        model.unspecified = 0;
    endtask

    // Port traffic
    function automatic void send_market(input int leg, input int side, input bit [127:0] ladder,
                                        input longint not_before = 0);
        queue_item(md_queue, make_market(leg, side, ladder), not_before);
    endfunction

    function automatic void send_order(input int tag, input int leg, input int side,
                                       input int price, input int quantity,
                                       input int wait_oe = 0, input int wait_ack = 0,
                                       input longint not_before = 0);
        queue_item(oe_queue, {48'd0, make_order(tag, leg, side, price, quantity)}, not_before,
                   wait_oe, wait_ack);
    endfunction

    function automatic void send_ack(input int tag, input bit reject, input int wait_oe = 0,
                                     input int wait_ack = 0, input longint not_before = 0);
        queue_item(ack_queue, {128'd0, make_ack(tag, reject)}, not_before, wait_oe, wait_ack);
    endfunction

    function automatic bit [127:0] ladder(input int price1, input int quantity1,
                                          input int price2 = 0, input int quantity2 = 0);
        return make_ladder(price1, quantity1, price2, quantity2);
    endfunction

    // A ladder on a leg's own price band that differs in every level from
    // the one of the step before
    function automatic bit [127:0] moving_ladder(input int leg, input int side, input int step);
        int price;
        price = side ? 20000 + 100 * leg + (step % 50) : 10000 + 100 * leg - (step % 50);
        return make_ladder(price, 10 + step % 23, side ? price + 1 : price - 1, 30 + step % 19);
    endfunction

    // Every leg of a group of eight or sixteen gets a spread in every lane.
    // Lane k pairs leg i with leg i xor (k + 1) of the group.
    task automatic load_group(input int first_leg, input int count, input int spread_base);
        for (int lane = 0; lane < LANES; lane++) begin
            for (int index = 0; index < count; index++) begin
                int partner;
                int low;
                partner = index ^ (lane + 1);
                low = (index < partner) ? index : partner;
                fanout_write(first_leg + index, lane,
                             make_entry(spread_base + low, first_leg + partner, index > partner));
            end
        end
        ring_sync();
    endtask

    task automatic load_spread(input int lane, input int spread, input int buy_leg,
                               input int sell_leg);
        fanout_write(buy_leg, lane, make_entry(spread, sell_leg, 1'b0));
        fanout_write(sell_leg, lane, make_entry(spread, buy_leg, 1'b1));
    endtask

    task automatic fill_group(input int first_leg, input int count, input int step);
        for (int index = 0; index < count; index++) begin
            send_market(first_leg + index, 0, moving_ladder(first_leg + index, 0, step));
            send_market(first_leg + index, 1, moving_ladder(first_leg + index, 1, step));
        end
        wait_quiet();
    endtask

    // Background traffic
    // Market updates on a range of legs at full rate, and own orders,
    // acknowledges and rejects on a range of tags, until the duration ends or
    // traffic_stop is set.
    bit traffic_stop;
    int traffic_step;

    task automatic run_traffic(input int duration, input int first_leg, input int leg_count,
                               input int own_percent, input int first_tag, input int tag_count);
        longint stop_edge;
        stop_edge = core_edge + duration;
        traffic_stop = 1'b0;
        while (core_edge < stop_edge && !traffic_stop) begin
            @(posedge clk_core);
            if (md_queue.size() < 3) begin
                int leg;
                int side;
                leg = first_leg + random_below(leg_count);
                side = random_below(2);
                traffic_step++;
                send_market(leg, side, moving_ladder(leg, side, traffic_step));
            end
            if (own_percent > 0 && oe_queue.size() < 2 && random_below(100) < own_percent) begin
                int leg;
                int side;
                int price;
                leg = first_leg + random_below(leg_count);
                side = random_below(2);
                price = model.market[leg][side][random_below(2) * 64 +: 32];
                send_order(first_tag + random_below(tag_count), leg, side, price,
                           random_below(8) == 0 ? -random_range(1, 6) : random_range(1, 12));
            end
            if (own_percent > 0 && ack_queue.size() < 2 && random_below(100) < own_percent) begin
                send_ack(first_tag + random_below(tag_count), random_below(3) == 0);
            end
        end
    endtask

    // Records counted over a window
    int window_records;
    int window_events;

    task automatic count_window(input int edges);
        int records_before;
        int events_before;
        records_before = received_count;
        events_before = lane_records[0];
        wait_core_edges(edges);
        window_records = received_count - records_before;
        window_events = lane_records[0] - events_before;
    endtask

    // Throughput and latency
    task automatic test_sustained();
        int steps;
        real event_rate;
        real spread_rate;
        real full_rate;

        load_group(0, 16, 0);
        fill_group(0, 16, 0);

        start_case("latency on both phases");
        latency_probe = 1'b1;
        latency_worst = 0;
        latency_samples = 0;
        for (int trial = 0; trial < 8; trial++) begin
            longint arrival;
            int worst_before;
            int leg;
            int side;
            worst_before = latency_worst;
            latency_worst = 0;
            leg = 3 * trial % 16;
            side = trial / 4;
            arrival = core_edge + 10;
            if ((arrival & 1) != (trial & 1)) begin
                arrival++;
            end
            send_market(leg, side, moving_ladder(leg, side, 50 + trial), arrival);
            wait_quiet(30);
            if (md_edge != arrival) begin
                fail($sformatf("isolated update taken at edge %0d, presented for %0d", md_edge,
                               arrival));
            end
            $display("  arrival on edge parity %0d: %0d cycles", arrival & 1, latency_worst);
            if (latency_worst < 11 || latency_worst > 12) begin
                fail($sformatf("latency of an isolated update is %0d cycles, not 11 or 12",
                               latency_worst));
            end
            if (latency_worst < worst_before) begin
                latency_worst = worst_before;
            end
        end
        latency_probe = 1'b0;
        if (latency_samples == 0) begin
            fail("no latency measured");
        end
        $display("FIGURE latency_cycles %0d", latency_worst);
        if (latency_worst > 13) begin
            fail($sformatf("worst latency %0d cycles, over 13", latency_worst));
        end

        start_case("full rate on distinct legs");
        steps = 720;
        for (int step = 0; step < steps; step++) begin
            int leg;
            int side;
            leg = step % 16;
            side = (step / 16) % 2;
            send_market(leg, side, moving_ladder(leg, side, 100 + step));
        end
        wait_core_edges(300);
        count_window(800);
        full_rate = 1000.0 / (2.0 * period_ns);
        event_rate = window_events * 1000.0 / (800.0 * period_ns);
        spread_rate = window_records * 1000.0 / (800.0 * period_ns);
        $display("  %0d events and %0d records in 800 cycles", window_events, window_records);
        $display("FIGURE event_rate_mps %0.1f", event_rate);
        $display("FIGURE spread_rate_mps %0.1f", spread_rate);
        if (event_rate < 0.99 * full_rate) begin
            fail($sformatf("event rate %0.1f M/s, below one event every two cycles", event_rate));
        end
        if (spread_rate < 0.99 * full_rate * LANES) begin
            fail($sformatf("spread rate %0.1f M/s, below one spread a lane per event", spread_rate));
        end
        wait_quiet();
        check_counters();
    endtask

    // Power virus
    task automatic test_virus();
        bit [15:0] data;
        int base;

        load_group(0, 16, 0);
        fill_group(0, 16, 0);

        start_case("every clock gate forced open");
        control_write(8'h01);
        status_read(5, data);
        if (data != 16'h0001) begin
            fail($sformatf("control register reads %h after force open", data));
        end

        start_case("back-to-back updates with own orders and rejects");
        start_loose();
        base = oe_count;
        for (int step = 0; step < 1600; step++) begin
            int leg;
            int side;
            leg = (step * 5) % 16;
            side = (step / 16) % 2;
            send_market(leg, side, moving_ladder(leg, side, 200 + step));
        end
        for (int order = 0; order < 300; order++) begin
            int leg;
            int side;
            bit [127:0] levels;
            leg = (order * 3) % 16;
            side = order % 2;
            levels = moving_ladder(leg, side, 200 + order * 5);
            send_order(order % 64, leg, side, levels[31:0], 2 + order % 5, 0, 0,
                       core_edge + 10 * order);
            send_ack(order % 64, order % 4 != 3, base + order + 1, 0, core_edge + 10 * order + 3);
        end
        wait_quiet();
        end_loose();
        check_counters();

        control_write(8'h00);
        status_read(5, data);
        if (data != 16'h0000) begin
            fail($sformatf("control register reads %h after clearing", data));
        end
    endtask

    // Back-pressure
    task automatic test_backpressure();
        int records_before [LANES];
        int held;
        int stalled;
        int waited;

        load_group(0, 8, 0);
        fill_group(0, 8, 0);

        start_case("one lane held back");
        ready_mode[2] = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            records_before[lane] = lane_records[lane];
        end
        for (int step = 0; step < 60; step++) begin
            send_market(step % 8, (step / 8) % 2, moving_ladder(step % 8, (step / 8) % 2, 400 + step));
        end
        stalled = 0;
        waited = 0;
        while (stalled < 60 && waited < 3000) begin
            @(posedge clk_core);
            waited++;
            stalled = (md_valid && !md_ready) ? stalled + 1 : 0;
        end
        if (stalled < 60) begin
            fail("the block kept taking updates while a lane was held");
        end
        held = lane_records[0] - records_before[0];
        $display("  %0d events issued while lane 2 was held", held);
        if (lane_records[2] != records_before[2]) begin
            fail("lane 2 sent with imp_ready low");
        end
        if (held > 7) begin
            fail($sformatf("%0d records for lane 2 while it holds seven", held));
        end
        if (held == 0) begin
            fail("no event issued while lane 2 was held");
        end
        for (int lane = 0; lane < LANES; lane++) begin
            if (lane != 2 && lane_records[lane] - records_before[lane] != held) begin
                fail($sformatf("lane %0d sent %0d records, not %0d", lane,
                               lane_records[lane] - records_before[lane], held));
            end
        end
        if (imp_valid != 6'b000100) begin
            fail($sformatf("imp_valid %b while lane 2 is held", imp_valid));
        end
        ready_mode[2] = 1;
        wait_quiet();

        start_case("two lanes held in turn");
        ready_mode[0] = 0;
        for (int step = 0; step < 40; step++) begin
            send_market(step % 8, step % 2, moving_ladder(step % 8, step % 2, 500 + step));
        end
        wait_core_edges(60);
        ready_mode[5] = 0;
        wait_core_edges(40);
        ready_mode[0] = 1;
        wait_core_edges(60);
        ready_mode[5] = 1;
        wait_quiet();

        start_case("random readies on every lane");
        ready_percent = 55;
        for (int lane = 0; lane < LANES; lane++) begin
            ready_mode[lane] = 2;
        end
        for (int step = 0; step < 300; step++) begin
            send_market(step % 8, (step / 3) % 2, moving_ladder(step % 8, (step / 3) % 2, 600 + step));
        end
        waited = 0;
        while (!ports_idle() && waited < 10000) begin
            @(posedge clk_core);
            waited++;
        end
        all_ready();
        wait_quiet();
        check_counters();
    endtask

    function automatic int best_price(input int leg, input int side);
        return model.market[leg][side][31:0];
    endfunction

    function automatic int best_quantity(input int leg, input int side);
        return model.market[leg][side][63:32];
    endfunction

    // Schedules an own-order case a few edges ahead, on idle ports
    function automatic longint soon();
        return core_edge + 4;
    endfunction

    // A case that needs two transfers on one edge fails when the readies do
    // not allow it. Other spacings only shift with the readies, so a
    // different one is printed.
    task automatic expect_gap(input longint first, input longint second, input int gap,
                              input string what);
        if (second - first == gap) begin
            return;
        end
        if (gap == 0 || second - first < gap) begin
            fail($sformatf("%s taken %0d edges apart, not %0d", what, second - first, gap));
        end else begin
            $display("  %s taken %0d edges apart, not %0d", what, second - first, gap);
        end
    endtask

    // Hazards
    task automatic test_hazards();
        bit [127:0] levels;
        longint start;

        load_group(0, 8, 0);
        fill_group(0, 8, 0);

        start_case("one leg and side back to back");
        for (int step = 0; step < 6; step++) begin
            send_market(0, 0, moving_ladder(0, 0, 700 + step));
        end
        send_market(1, 1, ladder(20150, 12, 20151, 40));
        send_market(1, 1, ladder(20152, 9, 20153, 40));
        send_market(1, 1, ladder(20150, 12, 20151, 40));
        wait_quiet();

        // Lane 0 pairs leg 0 (buy) with leg 1 (sell) as spread 0
        start_case("two legs of one spread back to back, back to the first ladder");
        send_market(0, 0, ladder(100, 10, 99, 10));
        send_market(1, 1, ladder(40, 100, 41, 5));
        wait_quiet();
        send_market(0, 0, ladder(105, 10, 104, 10));
        send_market(1, 1, ladder(45, 100, 46, 5));
        wait_quiet();
        send_market(0, 1, ladder(300, 8, 301, 8));
        send_market(1, 0, ladder(200, 50, 199, 50));
        wait_quiet();
        send_market(0, 1, ladder(303, 8, 304, 8));
        send_market(1, 0, ladder(203, 50, 202, 50));
        wait_quiet();

        start_case("two legs of one spread back to back, second leaving the first result");
        send_market(0, 0, ladder(110, 10, 109, 10));
        send_market(1, 1, ladder(45, 100, 47, 9));
        wait_quiet();
        send_market(0, 1, ladder(306, 8, 307, 8));
        send_market(1, 0, ladder(203, 50, 201, 60));
        wait_quiet();

        // An own event issues five or six edges after its port takes it, so
        // gaps of 6 and 7 bring the update in just behind its issue slot.
        start_case("own order then market update on one leg");
        for (int gap = 0; gap < 9; gap++) begin
            start_loose();
            levels = model.market[2][0];
            start = soon();
            send_order(70 + gap, 2, 0, levels[31:0], 3 + gap, 0, 0, start);
            send_market(2, 0, ladder(levels[31:0], levels[63:32] + 1 + gap, levels[95:64],
                                     levels[127:96]), start + gap);
            end_loose();
            expect_gap(oe_edge, md_edge, gap, "own order and market update");
            start_loose();
            start = soon();
            send_ack(70 + gap, gap % 2, 0, 0, start);
            send_market(2, 0, ladder(levels[31:0], levels[63:32] + 9 + gap, levels[95:64],
                                     levels[127:96] + 1), start + gap);
            end_loose();
            expect_gap(ack_edge, md_edge, gap, "acknowledge and market update");
        end

        start_case("market update then own order on one leg");
        for (int gap = 1; gap < 5; gap++) begin
            start_loose();
            levels = model.market[3][1];
            start = soon();
            send_market(3, 1, ladder(levels[31:0], levels[63:32] + 2, levels[95:64] + 3,
                                     levels[127:96]), start);
            send_order(80 + gap, 3, 1, levels[31:0], 1 + gap, 0, 0, start + gap);
            end_loose();
            expect_gap(md_edge, oe_edge, gap, "market update and own order");
            send_ack(80 + gap, 1);
            wait_quiet();
        end

        // Own events pass in port order, so records are predicted exactly
        start_case("own events on one leg and side, 1 to 8 edges apart");
        for (int gap = 1; gap <= 8; gap++) begin
            for (int parity = 0; parity < 2; parity++) begin
                int tag;
                int price1;
                int price2;
                start = soon();
                if ((start & 1) != parity) begin
                    start++;
                end
                tag = 100 + 10 * gap + 5 * parity;
                price1 = best_price(5, 0);
                price2 = model.market[5][0][95:64];
                send_order(tag, 5, 0, price1, 3, 0, 0, start);
                if (gap >= 2) begin
                    // another leg in between
                    send_order(tag + 4, 6, 0, best_price(6, 0), 2, 0, 0, start + 1);
                end
                send_order(tag + 1, 5, 0, price1, 4, 0, 0, start + gap);
                if (gap >= 2) begin
                    send_ack(tag + 4, 1'b1, 0, 0, start + gap + 1);
                end
                send_ack(tag, 1'b1, 0, 0, start + 2 * gap);
                send_order(tag + 2, 5, 0, price2, 5, 0, 0, start + 3 * gap);
                send_ack(tag + 1, 1'b1, 0, 0, start + 4 * gap);
                send_ack(tag + 2, 1'b0, 0, 0, start + 5 * gap);
                send_order(tag + 3, 5, 0, price2, -5, 0, 0, start + 6 * gap);
                send_ack(tag + 3, 1'b0, 0, 0, start + 7 * gap);
                wait_quiet();
            end
        end

        start_case("market update and own events on one leg and side, 0 to 8 edges apart");
        for (int gap = 0; gap <= 8; gap++) begin
            for (int parity = 0; parity < 4; parity++) begin
                int tag;
                start_loose();
                levels = model.market[2][1];
                start = soon();
                if ((start & 1) != (parity & 1)) begin
                    start++;
                end
                tag = 190 + 4 * gap + parity;
                if (parity < 2) begin
                    send_order(tag, 2, 1, levels[31:0], 2 + gap, 0, 0, start);
                    if (gap >= 2) begin
                        send_market(5, 1, moving_ladder(5, 1, 300 + 4 * gap + parity), start + 1);
                    end
                    send_market(2, 1, ladder(levels[31:0], levels[63:32] + 1 + parity,
                                             levels[95:64], levels[127:96] + gap), start + gap);
                    send_ack(tag, parity, 0, 0, start + 2 * gap);
                end else begin
                    send_market(2, 1, ladder(levels[31:0], levels[63:32] + 3 + parity,
                                             levels[95:64], levels[127:96] + gap), start);
                    if (gap >= 2) begin
                        send_order(tag, 6, 1, best_price(6, 1), 1, 0, 0, start + 1);
                        send_ack(tag, 1'b1, 0, 0, start + 2);
                    end
                    send_order(tag + 30, 2, 1, levels[31:0], 4 + gap, 0, 0, start + gap);
                    send_market(2, 1, ladder(levels[31:0], levels[63:32] + 7, levels[95:64],
                                             levels[127:96] + gap + 1), start + 2 * gap);
                    send_ack(tag + 30, parity & 1, 0, 0, start + 3 * gap);
                end
                end_loose();
            end
        end

        start_case("own orders back to back on one leg and side");
        for (int index = 0; index < 4; index++) begin
            send_order(90 + index, 4, 1, best_price(4, 1), 1 + index);
        end
        wait_quiet();
        for (int index = 0; index < 4; index++) begin
            send_ack(90 + index, index % 2);
        end
        wait_quiet();
        check_counters();
    endtask

    // Acknowledges and rejects
    task automatic test_acks();
        longint start;
        int base;

        load_group(0, 8, 0);
        fill_group(0, 8, 0);

        start_case("acknowledge or reject right after each order");
        for (int delay = 1; delay <= 5; delay++) begin
            for (int reject = 0; reject < 2; reject++) begin
                int tag;
                int leg;
                tag = 2 * delay + reject;
                leg = (delay + reject) % 8;
                start = soon();
                send_order(tag, leg, reject, best_price(leg, reject), 3, 0, 0, start);
                send_ack(tag, reject, 0, 0, start + delay);
                wait_quiet();
                expect_gap(oe_edge, ack_edge, delay, "order and its answer");
            end
        end

        start_case("orders back to back, each answered on the next edge");
        base = oe_count;
        for (int index = 0; index < 8; index++) begin
            send_order(40 + index, index, index % 2, best_price(index, index % 2), 2 + index);
            send_ack(40 + index, index % 3 == 0, base + index + 1);
        end
        wait_quiet();

        start_case("duplicate reject");
        start = soon();
        send_order(50, 5, 0, best_price(5, 0), 4, 0, 0, start);
        send_ack(50, 1, 0, 0, start + 1);
        send_ack(50, 1, 0, 0, start + 2);
        wait_quiet();

        start_case("unknown tag");
        send_ack(222, 1'b0);
        send_ack(223, 1'b1);
        wait_quiet();

        start_case("tag reused after its acknowledge");
        start = soon();
        send_order(60, 1, 0, best_price(1, 0), 3, 0, 0, start);
        send_ack(60, 1'b0, 0, 0, start + 1);
        send_order(60, 2, 1, best_price(2, 1), 4, 0, ack_count + 1);
        wait_quiet();
        expect_gap(ack_edge, oe_edge, 1, "acknowledge and the order reusing its tag");
        send_ack(60, 1'b0);
        wait_quiet();

        start_case("acknowledge and order of one tag on one edge");
        send_market(4, 0, ladder(100, 30, 99, 40));
        send_market(7, 1, ladder(205, 10, 206, 20));
        wait_quiet();
        send_order(9, 4, 0, 100, 20);
        wait_quiet();
        start = soon();
        send_ack(9, 1'b0, 0, 0, start);
        send_order(9, 7, 1, 205, 5, 0, 0, start);
        wait_quiet();
        expect_gap(ack_edge, oe_edge, 0, "acknowledge and order of tag 9");
        send_ack(9, 1'b0);
        wait_quiet();

        start_case("tag reused while its acknowledge waits behind another");
        send_order(11, 5, 0, best_price(5, 0), 2);
        wait_quiet();
        start = soon();
        send_order(12, 6, 0, best_price(6, 0), 2, 0, 0, start);
        send_ack(12, 1'b0, 0, 0, start + 1);
        send_ack(11, 1'b0, 0, 0, start + 2);
        send_order(11, 3, 1, best_price(3, 1), 3, 0, 0, start + 3);
        wait_quiet();
        expect_gap(start, ack_edge, 2, "acknowledge of tag 11");
        expect_gap(ack_edge, oe_edge, 1, "order reusing tag 11");
        send_ack(11, 1'b1);
        wait_quiet();

        start_case("order on a tag in use");
        send_order(13, 0, 1, best_price(0, 1), 3);
        send_order(13, 1, 1, best_price(1, 1), 4);
        wait_quiet();
        send_ack(13, 1'b0);
        wait_quiet();

        start_case("reduction acknowledged and rejected");
        send_order(14, 2, 0, best_price(2, 0), 5);
        send_ack(14, 1'b0, oe_count + 1);
        wait_quiet();
        send_order(15, 2, 0, best_price(2, 0), -3);
        wait_quiet();
        send_ack(15, 1'b0);
        wait_quiet();
        send_order(16, 2, 0, best_price(2, 0), -1);
        send_ack(16, 1'b1, oe_count + 1);
        wait_quiet();
        check_counters();
    endtask

    // Updates that change a spread in every lane of a group of eight legs,
    // one record per lane each
    task automatic full_rate_updates(input int count, input int first_step);
        for (int step = 0; step < count; step++) begin
            int leg;
            int side;
            leg = step % 8;
            side = (step / 8) % 2;
            send_market(leg, side, moving_ladder(leg, side, first_step + step));
        end
        wait_quiet();
    endtask

    // Limits
    task automatic test_limits();
        load_group(0, 8, 0);
        fill_group(0, 8, 0);

        // Lane k pairs leg 0 (buy) with leg k + 1 (sell): level 1 and 2 of
        // both implied sides at, one past and one inside each limit
        start_case("saturation on every lane");
        for (int phase = 0; phase < 6; phase++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                int sell_leg;
                int k;
                sell_leg = lane + 1;
                k = lane + 1;
                case (phase)
                    0: begin
                        send_market(sell_leg, 1, ladder(-k, 10, -100 * k, 10));
                        send_market(sell_leg, 0, ladder(-5 - k, 10, 32'h8000_0000 + k, 10));
                    end
                    1: begin
                        send_market(sell_leg, 1, ladder(k - 1, 10, -15 + k - 1, 10));
                        send_market(sell_leg, 0, ladder(k - 1, 10, k - 2, 10));
                    end
                    2: begin
                        send_market(sell_leg, 1, ladder(k, 10, 32'h7FFF_FFFF - k + 1, 10));
                        send_market(sell_leg, 0, ladder(32'h7FFF_FFF0 + k, 10, k, 10));
                    end
                    3: begin
                        send_market(sell_leg, 1, ladder(1 - k, 10, 6 - k, 10));
                        send_market(sell_leg, 0, ladder(32'h7FFF_FFFF - k + 1, 10, 32'h7FFF_FFFF, 10));
                    end
                    4: begin
                        send_market(sell_leg, 1, ladder(-k, 10, k, 10));
                        send_market(sell_leg, 0, ladder(-k, 10, k, 10));
                    end
                    default: begin
                        send_market(sell_leg, 1, ladder(k, 10, -k, 10));
                        send_market(sell_leg, 0, ladder(k, 10, -k, 10));
                    end
                endcase
            end
            case (phase)
                0: begin
                    send_market(0, 0, ladder(32'h7FFF_FFFF, 10, 32'h7FFF_FFF0, 10));
                    send_market(0, 1, ladder(32'h7FFF_FFFF, 10, 32'h7FFF_FFFE, 10));
                end
                1: begin
                    send_market(0, 0, ladder(32'h7FFF_FFFF, 10, 32'h7FFF_FFF0, 10));
                    send_market(0, 1, ladder(32'h7FFF_FFFF, 10, 32'h7FFF_FFFE, 10));
                end
                2: begin
                    send_market(0, 0, ladder(32'h8000_0000, 10, 32'h8000_0005, 10));
                    send_market(0, 1, ladder(32'h8000_0003, 10, 32'h8000_0000, 10));
                end
                3: begin
                    send_market(0, 0, ladder(32'h8000_0000, 10, 32'h8000_0005, 10));
                    send_market(0, 1, ladder(0, 10, -1, 10));
                end
                4: begin
                    send_market(0, 0, ladder(32'h7FFF_FFFF, 10, 32'h8000_0000, 10));
                    send_market(0, 1, ladder(32'h7FFF_FFFF, 10, 32'h8000_0000, 10));
                end
                default: begin
                    send_market(0, 0, ladder(32'h8000_0000, 10, 32'h7FFF_FFFF, 10));
                    send_market(0, 1, ladder(32'h8000_0000, 10, 32'h7FFF_FFFF, 10));
                end
            endcase
            wait_quiet();
        end

        // Lane 0 pairs leg 0 (buy) with leg 1 (sell), and leg 2 with leg 3
        start_case("saturation at the top");
        send_market(1, 1, ladder(-500000000, 5, 0, 20));
        send_market(0, 0, ladder(2000000000, 10, 100, 10));
        wait_quiet();
        send_market(0, 0, ladder(32'h7FFF_FFFF, 5, 32'h7FFF_FFFE, 5));
        send_market(1, 1, ladder(0, 5, -1, 5));
        wait_quiet();
        send_market(1, 1, ladder(-1, 5, 0, 5));
        wait_quiet();
        send_market(0, 0, ladder(100, 5, 32'h7FFF_FFFF, 5));
        send_market(1, 1, ladder(0, 5, -10, 5));
        wait_quiet();

        start_case("saturation at the bottom");
        send_market(0, 0, ladder(-2000000000, 10, -2000000001, 10));
        send_market(1, 1, ladder(1000000000, 10, 147483648, 10));
        wait_quiet();
        send_market(0, 0, ladder(32'h8000_0000, 5, -10, 5));
        send_market(1, 1, ladder(0, 5, 5, 5));
        wait_quiet();
        send_market(1, 1, ladder(1, 5, 5, 5));
        wait_quiet();

        start_case("own order alone at the best price");
        send_market(2, 0, ladder(100, 20, 99, 50));
        send_market(3, 1, ladder(40, 10, 41, 30));
        wait_quiet();
        send_order(30, 2, 0, 100, 20);
        wait_quiet();
        send_order(31, 2, 0, 99, 60);
        wait_quiet();
        send_ack(31, 1'b1);
        wait_quiet();
        send_market(2, 0, ladder(101, 0, 100, 45));
        wait_quiet();
        send_ack(30, 1'b0);
        wait_quiet();

        start_case("resting orders at two prices and an untracked third");
        send_market(4, 0, ladder(10000, 50, 9998, 100));
        wait_quiet();
        send_order(32, 4, 0, 9998, 20);
        send_ack(32, 1'b0, oe_count + 1);
        wait_quiet();
        send_order(33, 4, 0, 9997, 15);
        send_ack(33, 1'b0, oe_count + 1);
        wait_quiet();
        send_order(34, 4, 0, 9998, 10);
        send_ack(34, 1'b0, oe_count + 1);
        wait_quiet();
        send_order(35, 4, 0, 10000, 20);
        wait_quiet();
        send_ack(35, 1'b0);
        wait_quiet();
        send_market(4, 0, ladder(10000, 50, 9997, 40));
        wait_quiet();

        start_case("reduction below zero frees a slot");
        send_order(36, 4, 0, 9997, -40);
        wait_quiet();
        send_ack(36, 1'b0);
        wait_quiet();
        send_order(37, 4, 0, 10000, 20);
        wait_quiet();
        send_ack(37, 1'b1);
        wait_quiet();

        start_case("zero quantity at a new price");
        send_order(38, 4, 0, 9999, 0);
        wait_quiet();
        send_ack(38, 1'b0);
        wait_quiet();
        check_counters();

        // About 36,000 records set bit 15 of the records counter, and 5,000
        // more updates take it past 65,535
        start_case("records counter past 32,768");
        full_rate_updates(6000, 3000);
        $display("  %0d records", received_count);
        if (received_count < 32768 || received_count >= 65536) begin
            fail($sformatf("bench: %0d records, not between 32,768 and 65,535", received_count));
        end
        check_counters();

        start_case("records counter wrapped");
        full_rate_updates(5000, 9000);
        $display("  %0d records", received_count);
        if (received_count < 65536) begin
            fail($sformatf("bench: %0d records, not past 65,535", received_count));
        end
        check_counters();
    endtask

    task automatic expect_status(input int number, input bit [15:0] expected);
        bit [15:0] data;
        status_read(number, data);
        if (data != expected) begin
            fail($sformatf("status register %0d reads %0d, expected %0d", number, data, expected));
        end
    endtask

    // Fan-out writes meeting own orders
    // Each write follows a fan-out read, so the last event issued came from
    // the ring, and the market port stays idle. Within a group every write
    // frame starts at a clk_ring edge at one offset from an even clk_core
    // edge, so the write reaches the arbiter at the same edge each time, and
    // the own order is presented one issue slot (two edges) later in each
    // trial. The order issues first until its slot passes the write's, so in
    // the last trial before the write goes first both waited in one slot.
    // The groups step the offset across two clk_core periods, and the case
    // fails unless some group meets. Every write is read back in the next
    // trial.
    localparam int MEETING_GROUPS = 4;
    localparam int MEETING_TRIALS = 8;
    localparam int MEETING_FIRST_DELAY = 34;

    task automatic fanout_writes_beside_orders();
        realtime core_period;
        realtime window;
        realtime offset;
        realtime group_offset;
        longint even_edge;
        longint base;
        int trial;
        int met;
        int leg;
        int lane;
        int tag;
        int order_leg;
        int order_side;
        int previous_leg;
        int previous_lane;
        int previous_tag;
        int searched;
        int delay;
        bit [15:0] entry;
        bit taken;
        bit order_first;
        bit order_was_first;
        bit decided;

        start_case("fan-out writes and own orders meeting in one issue slot");
        start_loose();
        @(posedge clk_core);
        core_period = $realtime;
        @(posedge clk_core);
        core_period = $realtime - core_period;
        window = 2.0 * core_period / MEETING_GROUPS;

        trial = 0;
        met = 0;
        previous_leg = 0;
        previous_lane = 0;
        previous_tag = -1;
        for (int group = 0; group < MEETING_GROUPS; group++) begin
            group_offset = -1.0;
            order_was_first = 1'b0;
            decided = 1'b0;
            for (int step = 0; step < MEETING_TRIALS; step++) begin
                delay = MEETING_FIRST_DELAY + 2 * step;
                leg = 96 + trial % 16;
                lane = trial % LANES;
                entry = make_entry(48 + trial % 16, 200 + trial % 16, trial[0]);
                tag = 150 + trial;
                order_leg = trial % 8;
                order_side = trial / 8 % 2;

                // Previous order rejected, previous write read back
                if (previous_tag >= 0) begin
                    send_ack(previous_tag, 1'b1);
                    wait_quiet();
                end
                fanout_check(previous_leg, previous_lane);
                base = model.issued;
                ring_idle(2);

                // Ring edge at the group's offset
                // The first trial of a group takes the first edge in its
                // window, and the others wait for that offset again.
                searched = 0;
                forever begin
                    @(posedge clk_ring);
                    searched++;
                    offset = $realtime - core_edge_time;
                    if (core_edge % 2 == 1) begin
                        offset += core_period;
                    end
                    if (group_offset < 0.0 && offset >= group * window
                            && offset < (group + 1) * window) begin
                        group_offset = offset;
                        break;
                    end
                    if (group_offset >= 0.0 && offset > group_offset - 0.002
                            && offset < group_offset + 0.002) begin
                        break;
                    end
                    if (searched > 200) begin
                        fail("bench: no clk_ring edge at the group's offset");
                        break;
                    end
                end

                // Write frame and own order
                even_edge = core_edge - core_edge % 2;
                captured_lane0.delete();
                capture_on = 1'b1;
                send_order(tag, order_leg, order_side, best_price(order_leg, order_side),
                           best_quantity(order_leg, order_side), 0, 0, even_edge + delay);
                ring_command(4'd1, leg[7:0], lane[7:0], entry, taken);
                if (!taken) begin
                    fail("fan-out write not taken by an idle node");
                end else begin
                    model.fanout_write(leg, lane, entry);
                end
                wait_quiet();
                capture_on = 1'b0;
                previous_leg = leg;
                previous_lane = lane;
                previous_tag = tag;
                trial++;

                // Order of issue
                // The read took event base - 1, so the order takes base when
                // it issues first and base + 1 when the write does.
                if (captured_lane0.size() != 1) begin
                    fail($sformatf("bench: %0d records in lane 0 for one own order",
                                   captured_lane0.size()));
                    break;
                end
                order_first = captured_lane0[0] == base;
                if (!order_first && captured_lane0[0] != base + 1) begin
                    fail($sformatf("own order issued as event %0d, expected %0d or %0d",
                                   captured_lane0[0], base, base + 1));
                    break;
                end
                if (order_first) begin
                    order_was_first = 1'b1;
                end else begin
                    decided = 1'b1;
                    if (order_was_first) begin
                        met++;
                        $display("  offset %0.3f ns: met in one issue slot, order at edge %0d",
                                 group_offset, delay - 2);
                    end else begin
                        $display("  offset %0.3f ns: write first already, order at edge %0d",
                                 group_offset, delay);
                    end
                    break;
                end
            end
            if (!decided) begin
                $display("  offset %0.3f ns: order first up to edge %0d", group_offset, delay);
            end
        end
        send_ack(previous_tag, 1'b1);
        wait_quiet();
        fanout_check(previous_leg, previous_lane);
        $display("  %0d of %0d offsets met in one issue slot, %0d trials", met, MEETING_GROUPS,
                 trial);
        if (met == 0) begin
            fail("no fan-out write met an own order in one issue slot");
        end
        end_loose();
    endtask

    // Fan-out read between an own order and updates of its leg
    // Lane 2 is held until the issue stops behind updates of leg 4's bid.
    // An own order on that bid and a fan-out read of leg 4 then wait beside
    // the updates, and the read can issue between the order and the next
    // update. Every update after the order must still see its quantity.
    task automatic fanout_read_between_order_and_updates();
        bit taken;
        bit has_data;
        bit [15:0] data;
        bit [15:0] expected;
        int stalled;
        int waited;
        int records_before;
        int orders_before;

        // The own events just before are on leg 1, so that nothing left in the
        // own-order queue names leg 4 when the read issues.
        start_case("fan-out read between an own order and updates of its leg");
        send_order(180, 1, 1, best_price(1, 1), 2);
        send_ack(180, 1'b1, oe_count + 1);
        wait_quiet();
        send_market(7, 1, ladder(20700, 200, 20701, 200));
        wait_quiet();

        start_loose();
        ready_mode[2] = 0;
        for (int step = 0; step < 12; step++) begin
            send_market(4, 0, ladder(10400, 20 + step, 10399, 30));
        end
        stalled = 0;
        waited = 0;
        while (stalled < 20 && waited < 2000) begin
            @(posedge clk_core);
            waited++;
            stalled = (md_valid && !md_ready) ? stalled + 1 : 0;
        end
        if (stalled < 20) begin
            fail("bench: the issue did not stop behind the held lane");
        end
        wait_core_edges(20);
        records_before = lane_records[0];
        orders_before = oe_count;

        send_order(181, 4, 0, 10400, 5);
        ring_command(4'd2, 8'd4, 8'd0, 16'h0000, taken);
        if (!taken) begin
            fail("fan-out read not taken by an idle node");
        end
        expected = model.fanout_read(4, 0);
        wait_core_edges(30);
        if (oe_count != orders_before + 1 || md_ready || lane_records[0] != records_before) begin
            fail("bench: events issued while lane 2 was held");
        end
        ready_mode[2] = 1;

        has_data = 1'b0;
        for (int attempt = 0; attempt < 40 && !has_data; attempt++) begin
            ring_fetch(has_data, data);
        end
        if (!has_data || data != expected) begin
            fail($sformatf("fan-out read beside a held lane gave %h (data %0d), expected %h", data,
                           has_data, expected));
        end
        end_loose();
        send_ack(181, 1'b1);
        wait_quiet();
    endtask

    // Register ring
    task automatic test_ring();
        bit [47:0] sent;
        bit [47:0] back;
        bit has_data;
        bit taken;
        bit [15:0] data;
        bit [15:0] issued_before;
        bit [15:0] issued_after;
        bit [15:0] last_issued;
        bit [15:0] last_records;
        longint write_edge;
        longint write_number;

        load_group(0, 8, 0);
        fill_group(0, 8, 0);

        start_case("fetch without data");
        ring_fetch(has_data, data);
        if (has_data) begin
            fail("fetch returned data when none was held");
        end

        start_case("hop counts for other nodes");
        for (int trial = 0; trial < 4; trial++) begin
            bit [7:0] hop;
            hop = (trial == 0) ? 8'd1 : (trial == 1) ? 8'd2 : (trial == 2) ? 8'd77 : 8'd255;
            sent = make_frame(hop, (trial == 3) ? 8'hF1 : 8'h01, 8'd0, 8'd5, 16'h0000);
            ring_frame(sent, back);
            if (back != {sent[47:8], hop - 8'd1}) begin
                fail($sformatf("frame with hop count %0d left as %h", hop, back));
            end
        end
        fanout_check(0, 5);

        // The fan-out reads take the issue slot before each own event
        start_case("own events right after a fan-out read, market port idle");
        send_order(170, 1, 0, best_price(1, 0), 4);
        wait_quiet();
        fanout_check(2, 1);
        send_ack(170, 1'b0);
        wait_quiet();

        fanout_writes_beside_orders();
        fanout_read_between_order_and_updates();

        start_case("commands that are not taken");
        for (int command = 5; command < 16; command += 5) begin
            ring_command(command[3:0], 8'd1, 8'd2, 16'h1234, taken);
            if (taken) begin
                fail($sformatf("command %0d was taken", command));
            end
        end

        start_case("lane number out of range");
        status_read(0, issued_before);
        ring_read(4'd2, 8'd3, 8'(LANES), data);
        if (data != 16'h0000) begin
            fail($sformatf("fan-out read of lane %0d gave %h", LANES, data));
        end
        ring_do(4'd1, 8'd3, 8'(LANES + 1), 16'hFFFF);
        ring_sync();
        status_read(0, issued_after);
        $display("  fan-out commands to lanes %0d and %0d took %0d event numbers", LANES,
                 LANES + 1, issued_after - issued_before);
        if (issued_after - issued_before == 16'd2) begin
            model.ignored_lane_issued = 1'b1;
        end else if (issued_after != issued_before) begin
            fail("fan-out commands to lanes out of range took one event number between them");
        end
        void'(model.fanout_read(3, LANES));
        model.fanout_write(3, LANES + 1, 16'hFFFF);
        fanout_check(3, 0);

        start_case("frames that end early");
        sent = make_frame(8'd0, 8'h01, 8'd0, 8'd5, 16'h0000);
        ring_frame(sent, back, 5);
        if (back[7:0] != 8'd255) begin
            fail($sformatf("short frame left with hop count %0d", back[7:0]));
        end
        sent = make_frame(8'd0, 8'h04, 8'd6, 8'd0, 16'h0000);
        ring_frame(sent, back, 3);
        ring_idle(20);
        ring_fetch(has_data, data);
        if (has_data) begin
            fail("a status read cut short returned data");
        end
        ring_sync();
        fanout_check(0, 5);

        // Leg 8 has spread 50 with leg 10 in lanes 0 to 4, and leg 11 names
        // spread 40 with leg 8 in lane 5 before leg 8 does.
        for (int lane = 0; lane < LANES - 1; lane++) begin
            load_spread(lane, 50, 8, 10);
        end
        fanout_write(11, 5, make_entry(40, 8, 1'b1));
        ring_sync();
        fill_group(8, 4, 0);

        start_case("fan-out write then an update on that leg, at full rate");
        start_loose();
        captured_lane0.delete();
        first_spread_number = -1;
        capture_lane = 5;
        capture_spread = 40;
        capture_on = 1'b1;
        for (int step = 0; step < 200; step++) begin
            send_market(8, step % 2, moving_ladder(8, step % 2, 900 + step));
        end
        wait_core_edges(30);
        fanout_write(8, 5, make_entry(40, 11, 1'b0));
        write_edge = core_edge;
        wait_quiet();
        capture_on = 1'b0;
        write_number = -1;
        for (int index = 1; index < captured_lane0.size(); index++) begin
            longint step;
            step = captured_lane0[index] - captured_lane0[index - 1];
            if (step == 2 && write_number < 0) begin
                write_number = captured_lane0[index] - 1;
            end else if (step != 1) begin
                fail($sformatf("lane 0 event numbers jump from %0d to %0d",
                               captured_lane0[index - 1], captured_lane0[index]));
            end
        end
        if (write_number < 0) begin
            fail("no event number left free for the fan-out write");
        end else if (first_spread_number != write_number + 1) begin
            fail($sformatf("fan-out write issued as event %0d, first record of its spread from event %0d",
                           write_number, first_spread_number));
        end else begin
            $display("  fan-out write issued as event %0d, its first record %0d edges after the frame",
                     write_number, first_spread_edge - write_edge);
            if (first_spread_edge - write_edge > 48) begin
                fail("fan-out write waited more than 16 cycles for its issue slot");
            end
        end
        end_loose();

        // Spread 50 changes roles in lanes 0 to 4 while updates alternate
        // between leg 8 and legs 0 to 3, with own orders on both
        start_case("fan-out writes between events on their leg and on others");
        start_loose();
        fork
            begin
                int step;
                step = 0;
                traffic_stop = 1'b0;
                while (!traffic_stop) begin
                    @(posedge clk_core);
                    if (md_queue.size() < 3) begin
                        int leg;
                        int side;
                        leg = (step % 2 == 0) ? 8 : step / 2 % 4;
                        side = step / 4 % 2;
                        step++;
                        send_market(leg, side, moving_ladder(leg, side, 1200 + step));
                    end
                    if (oe_queue.size() < 2 && random_below(100) < 40) begin
                        int leg;
                        int side;
                        leg = (random_below(2) == 0) ? 8 : random_below(4);
                        side = random_below(2);
                        send_order(200 + random_below(16), leg, side, best_price(leg, side),
                                   random_range(1, 12));
                    end
                    if (ack_queue.size() < 2 && random_below(100) < 40) begin
                        send_ack(200 + random_below(16), random_below(2));
                    end
                end
            end
            begin
                wait_core_edges(40);
                for (int lane = 0; lane < LANES - 1; lane++) begin
                    fanout_write(8, lane, make_entry(50, 10, 1'b1));
                    fanout_write(10, lane, make_entry(50, 8, 1'b0));
                end
                ring_sync();
                wait_core_edges(80);
                traffic_stop = 1'b1;
            end
        join
        end_loose();
        for (int leg = 0; leg < 12; leg++) begin
            if (leg < 4 || leg >= 8) begin
                for (int lane = 0; lane < LANES; lane++) begin
                    fanout_check(leg, lane);
                end
            end
        end
        send_market(8, 0, moving_ladder(8, 0, 1500));
        send_market(10, 1, moving_ladder(10, 1, 1501));
        wait_quiet();

        // Market updates, own orders and the ring command all waiting: the
        // command must still get a slot within 16 cycles
        start_case("ring command beside waiting updates and own orders");
        start_loose();
        fork
            begin
                int tag;
                int step;
                tag = 0;
                step = 0;
                traffic_stop = 1'b0;
                while (!traffic_stop) begin
                    @(posedge clk_core);
                    if (md_queue.size() < 3) begin
                        int leg;
                        int side;
                        leg = (step % 5 == 4) ? 9 + 2 * (step / 5 % 2) : step % 8;
                        side = step / 3 % 2;
                        step++;
                        send_market(leg, side, moving_ladder(leg, side, 1600 + step));
                    end
                    if (oe_queue.size() < 3) begin
                        int leg;
                        int side;
                        leg = random_below(8);
                        side = random_below(2);
                        send_order(tag, leg, side, best_price(leg, side), random_range(1, 9));
                        send_ack(tag, random_below(2), oe_count + oe_queue.size());
                        tag = (tag + 1) % 32;
                    end
                end
            end
            begin
                int md_before;
                int oe_before;
                longint write_ring_edge;
                longint waited;
                bit taken;
                bit has_data;
                bit [15:0] data;
                wait_core_edges(100);
                md_before = md_count;
                oe_before = oe_count;
                for (int trial = 0; trial < 6; trial++) begin
                    if (!(md_valid && oe_valid)) begin
                        fail("bench: ports not all waiting beside the ring command");
                    end
                    fanout_write(trial % 2 ? 11 : 9, trial / 2,
                                 make_entry(51 + trial / 2, trial % 2 ? 9 : 11, trial % 2));
                    write_ring_edge = ring_edge;
                    taken = 1'b0;
                    while (!taken && ring_edge - write_ring_edge < 200) begin
                        ring_idle(1);
                        ring_command(4'd4, 8'd6, 8'd0, 16'h0000, taken);
                    end
                    waited = ring_edge - write_ring_edge;
                    if (trial == 0) begin
                        $display("  next frame taken %0d ring cycles after the fan-out write",
                                 waited);
                    end
                    if (!taken || waited > 40) begin
                        fail($sformatf("next frame taken %0d ring cycles after a fan-out write beside waiting ports",
                                       waited));
                    end
                    has_data = 1'b0;
                    for (int attempt = 0; attempt < 20 && !has_data; attempt++) begin
                        ring_fetch(has_data, data);
                    end
                    if (!has_data || data != 16'(LANES)) begin
                        fail($sformatf("status read behind a fan-out write gave %0d (data %0d)",
                                       data, has_data));
                    end
                end
                wait_core_edges(200);
                $display("  %0d updates and %0d own orders taken beside the ring commands",
                         md_count - md_before, oe_count - oe_before);
                if (oe_count - oe_before < (md_count - md_before) / 4) begin
                    fail("own orders starved beside market updates and ring commands");
                end
                traffic_stop = 1'b1;
            end
        join
        end_loose();

        start_case("ring commands under full-rate traffic");
        start_loose();
        status_read(0, last_issued);
        status_read(4, last_records);
        fork
            run_traffic(20000, 0, 12, 0, 0, 0);
            begin
                fanout_check(8, 5);
                fanout_check(11, 5);
                for (int number = 0; number <= 8; number++) begin
                    int register_number;
                    register_number = (number == 8) ? 255 : number;
                    status_read(register_number, data);
                    case (register_number)
                        0: begin
                            if (data - last_issued > 16'd2000 || data == last_issued) begin
                                fail($sformatf("issued went from %0d to %0d under traffic",
                                               last_issued, data));
                            end
                        end
                        4: begin
                            if (data - last_records > 16'd12000 || data == last_records) begin
                                fail($sformatf("records went from %0d to %0d under traffic",
                                               last_records, data));
                            end
                        end
                        default: begin
                            if (data != model.status(register_number)) begin
                                fail($sformatf("status register %0d reads %0d under traffic",
                                               register_number, data));
                            end
                        end
                    endcase
                end

                start_case("control writes under traffic");
                control_write(8'h01);
                expect_status(5, 16'h0001);
                control_write(8'hFE);
                expect_status(5, 16'h0000);
                control_write(8'h00);

                start_case("frame not taken while busy");
                ring_sync();
                ring_command(4'd1, 8'd11, 8'd5, make_entry(40, 8, 1'b1), taken);
                if (taken) begin
                    model.fanout_write(11, 5, make_entry(40, 8, 1'b1));
                end else begin
                    fail("fan-out write not taken by an idle node");
                end
                ring_command(4'd4, 8'd6, 8'd0, 16'h0000, taken);
                if (taken) begin
                    fail("frame taken right behind a fan-out write under traffic");
                end

                start_case("fetch with data, and read data replaced");
                ring_do(4'd4, 8'd6, 8'd0, 16'h0000);
                ring_do(4'd4, 8'd1, 8'd0, 16'h0000);
                ring_idle(20);
                ring_fetch(has_data, data);
                if (!has_data || data != model.status(1)) begin
                    fail($sformatf("fetch after two reads gave %0d (data %0d), not the second read",
                                   data, has_data));
                end
                ring_fetch(has_data, data);
                if (has_data) begin
                    fail("second fetch returned data again");
                end
                traffic_stop = 1'b1;
            end
        join
        end_loose();
        check_counters();
    endtask

    // Core reset
    // Lanes 0 to 2 keep spread 5 on legs 0 and 1, so that their last bank
    // write before the reset is known. Legs 2 to 9 carry the traffic in lanes
    // 3 to 5, and legs 12 and 13 are loaded only after the reset.
    task automatic load_reset_config(input bit with_new_legs);
        for (int lane = 0; lane < 3; lane++) begin
            load_spread(lane, 5, 0, 1);
        end
        for (int lane = 3; lane < LANES; lane++) begin
            for (int pair = 0; pair < 4; pair++) begin
                load_spread(lane, 10 + pair, 2 + 2 * pair, 3 + 2 * pair);
            end
        end
        if (with_new_legs) begin
            load_spread(3, 20, 12, 13);
        end
        ring_sync();
    endtask

    task automatic test_reset_core();
        bit has_data;
        bit taken;
        bit [15:0] data;

        load_reset_config(1'b0);
        fill_group(2, 8, 0);

        start_case("last bank write before the reset");
        send_market(1, 1, ladder(40, 25, 41, 50));
        send_market(0, 0, ladder(100, 10, 99, 30));
        wait_quiet();
        ring_fetch(has_data, data);
        ring_do(4'd4, 8'd6, 8'd0, 16'h0000);
        ring_idle(10);

        start_case("core reset in mid-traffic");
        start_loose();
        fork
            run_traffic(20000, 2, 8, 30, 0, 16);
            begin
                wait_core_edges(250);
                ready_mode[5] = 0;
                wait_core_edges(20);
                traffic_stop = 1'b1;
            end
        join
        for (int index = 0; index < 3; index++) begin
            send_market(12, 0, ladder(500 + index, 10 + index, 499 + index, 20));
            send_order(100 + index, 12, 0, 500 + index, 3);
        end
        send_ack(100, 1'b0);
        send_ack(101, 1'b1);
        send_ack(250, 1'b0);

        // The node holds the lanes register. A fan-out read reaches the core
        // as its reset falls, so it is lost and the held data stays.
        fork
            ring_command(4'd2, 8'd3, 8'd3, 16'h0000, taken);
            begin
                repeat (5) begin
                    @(posedge clk_ring);
                end
                #1.0;
                if (!(md_valid && oe_valid && ack_valid)) begin
                    fail("bench: not every port valid as the core reset falls");
                end
                core_reset_assert();
            end
        join
        if (taken) begin
            $display("  fan-out read at the reset taken");
        end else begin
            $display("  fan-out read at the reset not taken");
        end

        fork
            begin
                wait_core_edges(150);
                core_reset_release();
            end
            begin
                ring_idle(2);
                ring_fetch(has_data, data);
                if (!has_data || data != 16'(LANES)) begin
                    fail($sformatf("held read data not kept through the core reset (%0d, data %0d)",
                                   data, has_data));
                end
                ring_fetch(has_data, data);
                if (has_data) begin
                    fail("fetch found read data of a command lost in the core reset");
                end
                ring_command(4'd4, 8'd6, 8'd0, 16'h0000, taken);
                if (taken) begin
                    fail("status read taken while rst_core_n is low");
                end
            end
        join
        ring_idle(4);
        ring_command(4'd4, 8'd6, 8'd0, 16'h0000, taken);
        if (taken) begin
            fail("status read taken during the clearing sweep");
        end

        // Commands are taken again three ring cycles after the readies rise
        for (int edge_count = 0; edge_count < 400 && !readies_up; edge_count++) begin
            @(posedge clk_core);
        end
        ring_idle(2);
        ring_command(4'd4, 8'd6, 8'd0, 16'h0000, taken);
        if (!taken) begin
            fail("status read not taken three ring cycles after the readies rose");
        end
        has_data = 1'b0;
        for (int attempt = 0; attempt < 20 && !has_data; attempt++) begin
            ring_fetch(has_data, data);
        end
        if (!has_data || data != 16'(LANES)) begin
            fail($sformatf("status read after the core reset gave %0d (data %0d)", data, has_data));
        end
        wait_core_reset_window();
        ready_mode[5] = 1;
        if (received_count != 0) begin
            fail("records sent during the clearing sweep");
        end

        start_case("first transfers after the reset");
        wait_quiet();
        end_loose();
        load_reset_config(1'b1);
        send_market(1, 1, ladder(40, 25, 41, 50));
        wait_quiet();
        send_market(0, 0, ladder(100, 10, 99, 30));
        wait_quiet();
        send_market(13, 1, ladder(400, 7, 401, 9));
        wait_quiet();
        check_counters();

        start_case("traffic after the reset");
        fill_group(2, 8, 5);
        start_loose();
        run_traffic(600, 2, 8, 30, 0, 16);
        end_loose();
        check_counters();
    endtask

    // Ring reset
    task automatic ring_reset_trial(input int trial);
        int leg;
        int assert_edge;
        int md_before;
        bit taken;
        bit has_data;
        bit [15:0] entry;
        bit [15:0] data;
        bit [47:0] back;

        leg = 250 + trial;
        entry = make_entry(63 - trial, 200 + trial, 1'b1);
        assert_edge = (trial == 0) ? 3 : (trial == 1) ? 6 : (trial == 2) ? 7 : (trial == 3) ? 8 : 10;
        start_case($sformatf("ring reset %0d edges into a fan-out write", assert_edge));
        md_before = md_count;

        fork
            begin
                ring_frame(make_frame(8'd0, 8'h01, leg[7:0], 8'd2, entry), back);
                ring_frame(make_frame(8'd0, 8'h04, 8'd6, 8'd0, 16'h0000), back);
            end
            begin
                repeat (assert_edge) begin
                    @(posedge clk_ring);
                end
                #0.7;
                ring_reset_assert();
            end
        join
        ring_idle(2);
        #1.0;
        rst_ring_n = 1'b1;
        ring_release_edge = ring_edge;

        // The node leaves reset on the third edge after rst_ring_n rises, so
        // a frame whose first byte is sampled on the fourth is the first one
        // it must handle
        ring_idle(3);
        ring_command(4'd4, 8'd6, 8'd0, 16'h0000, taken);
        if (!taken) begin
            fail("frame starting on the fourth edge after the ring reset not taken");
        end
        has_data = 1'b0;
        for (int attempt = 0; attempt < 20 && !has_data; attempt++) begin
            ring_fetch(has_data, data);
        end
        if (!has_data || data != 16'(LANES)) begin
            fail($sformatf("status read after the ring reset gave %0d (data %0d)", data, has_data));
        end

        ring_read(4'd2, leg[7:0], 8'd2, data);
        if (data == entry) begin
            $display("  the core had copied the fan-out write");
            model.fanout_write(leg, 2, entry);
        end else if (data == 16'h0000) begin
            $display("  the fan-out write was dropped");
        end else begin
            fail($sformatf("fan-out entry %h after a ring reset in mid-command, written %h", data,
                           entry));
        end
        void'(model.fanout_read(leg, 2));
        if (md_count == md_before) begin
            fail("market port stopped during the ring reset");
        end
    endtask

    // Ring reset in the middle of a read. Whether the core copied it or not,
    // the next command after the reset returns its own data only.
    task automatic ring_reset_read_trial(input int trial);
        int assert_edge;
        bit taken;
        bit has_data;
        bit [15:0] data;
        bit [15:0] expected;
        bit [15:0] old_data;
        bit [47:0] back;
        bit [7:0] old_control;
        bit [7:0] old_argument0;
        bit [7:0] old_argument1;
        bit [3:0] new_command;
        bit [7:0] new_argument0;
        bit [7:0] new_argument1;

        assert_edge = 3 + trial % 4 * 2 + trial / 4;
        // Lane 2 pairs leg 3 with leg 1 and leg 5 with leg 7
        case (trial % 3)
            0: begin
                old_control = 8'h02;
                old_argument0 = 8'd3;
                old_argument1 = 8'd2;
                old_data = model.fanout[3][2];
                new_command = 4'd4;
                new_argument0 = 8'd6;
                new_argument1 = 8'd0;
                expected = 16'(LANES);
            end
            1: begin
                old_control = 8'h04;
                old_argument0 = 8'd6;
                old_argument1 = 8'd0;
                old_data = 16'(LANES);
                new_command = 4'd2;
                new_argument0 = 8'd5;
                new_argument1 = 8'd2;
                expected = model.fanout[5][2];
            end
            default: begin
                old_control = 8'h04;
                old_argument0 = 8'd6;
                old_argument1 = 8'd0;
                old_data = 16'(LANES);
                new_command = 4'd4;
                new_argument0 = 8'd5;
                new_argument1 = 8'd0;
                expected = model.status(5);
            end
        endcase
        start_case($sformatf("ring reset %0d edges into a %s", assert_edge,
                             old_control == 8'h02 ? "fan-out read" : "status read"));
        fork
            ring_frame(make_frame(8'd0, old_control, old_argument0, old_argument1, 16'h0000), back);
            begin
                repeat (assert_edge) begin
                    @(posedge clk_ring);
                end
                #0.7;
                ring_reset_assert();
            end
        join
        ring_idle(2);
        #1.0;
        rst_ring_n = 1'b1;
        ring_release_edge = ring_edge;
        ring_idle(3);
        ring_command(new_command, new_argument0, new_argument1, 16'h0000, taken);
        if (!taken) begin
            fail("read starting on the fourth edge after the ring reset not taken");
        end
        has_data = 1'b0;
        for (int attempt = 0; attempt < 20 && !has_data; attempt++) begin
            ring_fetch(has_data, data);
        end
        if (!has_data || data != expected) begin
            fail($sformatf("read after a ring reset gave %h (data %0d), expected %h, the old read %h",
                           data, has_data, expected, old_data));
        end
        ring_idle(30);
        ring_fetch(has_data, data);
        if (has_data) begin
            fail($sformatf("read data %h held again after the new read was fetched", data));
        end
        if (new_command == 4'd2) begin
            void'(model.fanout_read(5, 2));
        end
        // The old fan-out read took an event number only if the core copied it
        status_read(0, data);
        if (old_control == 8'h02 && data == 16'(model.issued + 1)) begin
            $display("  the core had copied the fan-out read");
            void'(model.fanout_read(3, 2));
        end else if (data != 16'(model.issued)) begin
            fail($sformatf("issued reads %0d after a ring reset in mid-read, expected %0d", data,
                           16'(model.issued)));
        end
    endtask

    // Ring reset while a fan-out read waits in the core for an issue slot.
    // Lane 2 is held until its queue stops the issue, so the core keeps the
    // old read through the reset and past the next read's arrival. The next
    // read must still return its own entry, after the old one has issued.
    task automatic ring_reset_held_read();
        bit taken;
        bit has_data;
        bit [15:0] data;
        bit [15:0] old_entry;
        bit [15:0] new_entry;
        int stalled;
        int waited;

        start_case("ring reset while a fan-out read waits behind a held lane");
        old_entry = model.fanout[3][2];
        new_entry = model.fanout[5][2];
        if (old_entry == new_entry) begin
            fail("bench: the two fan-out entries read are equal");
        end
        start_loose();
        ready_mode[2] = 0;
        for (int step = 0; step < 20; step++) begin
            send_market(step % 8, (step / 8) % 2, moving_ladder(step % 8, (step / 8) % 2, 2000 + step));
        end
        stalled = 0;
        waited = 0;
        while (stalled < 20 && waited < 2000) begin
            @(posedge clk_core);
            waited++;
            stalled = (md_valid && !md_ready) ? stalled + 1 : 0;
        end
        if (stalled < 20) begin
            fail("bench: the issue did not stop behind the held lane");
        end

        ring_command(4'd2, 8'd3, 8'd2, 16'h0000, taken);
        if (!taken) begin
            fail("fan-out read not taken by an idle node");
        end
        void'(model.fanout_read(3, 2));
        ring_idle(4);
        ring_reset_assert();
        ring_idle(5);
        #1.0;
        rst_ring_n = 1'b1;
        ring_release_edge = ring_edge;
        ring_idle(3);
        ring_command(4'd2, 8'd5, 8'd2, 16'h0000, taken);
        if (!taken) begin
            fail("fan-out read starting on the fourth edge after the ring reset not taken");
        end
        void'(model.fanout_read(5, 2));
        ring_idle(4);
        ready_mode[2] = 1;

        has_data = 1'b0;
        for (int attempt = 0; attempt < 40 && !has_data; attempt++) begin
            ring_fetch(has_data, data);
        end
        if (!has_data || data != new_entry) begin
            fail($sformatf("read after a ring reset gave %h (data %0d), expected %h, the old read %h",
                           data, has_data, new_entry, old_entry));
        end
        end_loose();
        // Both reads issued: the core completes the one it had copied
        status_read(0, data);
        if (data != 16'(model.issued)) begin
            fail($sformatf("issued reads %0d after a read held across a ring reset, expected %0d",
                           data, 16'(model.issued)));
        end
    endtask

    task automatic test_reset_ring();
        load_group(0, 8, 0);
        fill_group(0, 8, 0);
        start_loose();
        fork
            run_traffic(200000, 0, 8, 25, 0, 16);
            begin
                for (int trial = 0; trial < 5; trial++) begin
                    ring_reset_trial(trial);
                end
                traffic_stop = 1'b1;
            end
        join
        end_loose();
        for (int trial = 0; trial < 9; trial++) begin
            ring_reset_read_trial(trial);
        end
        ring_reset_held_read();
        check_counters();
    endtask

    // Random traffic
    // Reserved input bits are filled with noise, which the block must ignore.
    function automatic bit [127:0] random_ladder(input int side);
        int price;
        int step;
        price = side ? random_range(2000, 2040) : random_range(1000, 1040);
        step = side ? random_range(1, 3) : -random_range(1, 3);
        return make_ladder(price, random_below(8) == 0 ? 0 : random_range(1, 40), price + step,
                           random_below(6) == 0 ? 0 : random_range(1, 60));
    endfunction

    task automatic random_market(input int leg, input int side);
        bit [143:0] data;
        data = make_market(leg, side, random_ladder(side));
        data[143:137] = 7'(next_random());
        queue_item(md_queue, data);
    endtask

    task automatic random_traffic(input int duration, input int legs [16]);
        longint stop_edge;
        int held_lane;
        longint held_until;
        stop_edge = core_edge + duration;
        held_lane = -1;
        ready_percent = 80;
        for (int lane = 0; lane < LANES; lane++) begin
            ready_mode[lane] = 2;
        end
        while (core_edge < stop_edge) begin
            @(posedge clk_core);
            if (md_queue.size() < 2 && random_below(100) < 70) begin
                random_market(random_below(5) == 0 ? random_below(40) : legs[random_below(16)],
                              random_below(2));
            end
            if (oe_queue.size() < 2 && random_below(100) < 25) begin
                bit [95:0] data;
                int leg;
                int side;
                int price;
                leg = legs[random_below(16)];
                side = random_below(2);
                price = random_below(4) == 0 ? (side ? random_range(2000, 2040) : random_range(1000, 1040))
                                             : model.market[leg][side][random_below(2) * 64 +: 32];
                data = make_order(random_below(24), leg, side, price, random_range(-10, 30));
                data[63:57] = 7'(next_random());
                data[95:72] = 24'(next_random());
                queue_item(oe_queue, {48'd0, data});
            end
            if (ack_queue.size() < 2 && random_below(100) < 25) begin
                bit [15:0] data;
                data = make_ack(random_below(28), random_below(3) == 0);
                data[15:9] = 7'(next_random());
                queue_item(ack_queue, {128'd0, data});
            end
            if (held_lane < 0 && random_below(400) == 0) begin
                held_lane = random_below(LANES);
                held_until = core_edge + random_range(10, 60);
                ready_mode[held_lane] = 0;
            end else if (held_lane >= 0 && core_edge >= held_until) begin
                ready_mode[held_lane] = 2;
                held_lane = -1;
            end
        end
        all_ready();
    endtask

    task automatic test_random();
        int pool [32];
        int legs [16];

        for (int index = 0; index < 32; index++) begin
            pool[index] = index;
        end
        for (int index = 31; index > 0; index--) begin
            int other;
            int value;
            other = random_below(index + 1);
            value = pool[index];
            pool[index] = pool[other];
            pool[other] = value;
        end
        for (int index = 0; index < 16; index++) begin
            legs[index] = pool[index];
        end

        start_case("random spreads");
        for (int lane = 0; lane < LANES; lane++) begin
            int order [16];
            int count;
            order = legs;
            for (int index = 15; index > 0; index--) begin
                int other;
                int value;
                other = random_below(index + 1);
                value = order[index];
                order[index] = order[other];
                order[other] = value;
            end
            count = random_range(4, 6);
            for (int pair = 0; pair < count; pair++) begin
                load_spread(lane, 10 * pair + random_below(10), order[2 * pair], order[2 * pair + 1]);
            end
        end
        ring_sync();

        start_case("random traffic");
        start_loose();
        for (int index = 0; index < 16; index++) begin
            random_market(legs[index], 0);
            random_market(legs[index], 1);
        end
        fork
            random_traffic(3000, legs);
            begin
                for (int read = 0; read < 6; read++) begin
                    bit [15:0] data;
                    ring_idle(20);
                    fanout_check(legs[random_below(16)], random_below(LANES));
                    status_read(1 + random_below(3), data);
                end
            end
        join
        end_loose();
        check_counters();
    endtask

    // Design review cases
    task automatic test_review();
        longint start;

        load_group(0, 8, 0);
        fill_group(0, 8, 0);

        start_case("spread loaded again, then emptied");
        load_spread(3, 40, 40, 41);
        ring_sync();
        send_market(40, 0, ladder(100, 10, 99, 30));
        send_market(41, 1, ladder(40, 25, 41, 50));
        wait_quiet();
        load_spread(3, 40, 40, 41);
        ring_sync();
        send_market(41, 1, ladder(40, 0, 41, 0));
        wait_quiet();

        start_case("spread loaded again during traffic, then emptied");
        load_spread(4, 41, 42, 43);
        ring_sync();
        send_market(42, 0, ladder(100, 10, 99, 30));
        send_market(43, 1, ladder(40, 25, 41, 50));
        wait_quiet();
        start_loose();
        fork
            run_traffic(20000, 0, 8, 0, 0, 0);
            begin
                wait_core_edges(100);
                load_spread(4, 41, 42, 43);
                ring_sync();
                send_market(43, 1, ladder(40, 0, 41, 0));
                wait_core_edges(100);
                traffic_stop = 1'b1;
            end
        join
        end_loose();
        if (received_last[4][41][0] != '0) begin
            fail("lane 4 kept a ladder for spread 41 after it was emptied");
        end

        start_case("spread moved to other legs keeps its last ladder");
        load_spread(5, 42, 44, 45);
        ring_sync();
        send_market(44, 0, ladder(200, 10, 199, 10));
        send_market(45, 1, ladder(150, 10, 151, 10));
        send_market(46, 0, ladder(300, 10, 299, 10));
        send_market(47, 1, ladder(250, 10, 251, 5));
        wait_quiet();
        load_spread(5, 42, 46, 47);
        fanout_write(44, 5, 16'h0000);
        fanout_write(45, 5, 16'h0000);
        ring_sync();
        send_market(47, 1, ladder(250, 10, 251, 10));
        wait_quiet();
        send_market(46, 0, ladder(301, 10, 299, 10));
        send_market(44, 0, ladder(210, 10, 209, 10));
        wait_quiet();

        start_case("acknowledge and rejects right behind their orders");
        start = soon();
        send_order(9, 5, 0, best_price(5, 0), 10, 0, 0, start);
        send_ack(9, 1'b0, 0, 0, start + 1);
        wait_quiet();
        start = soon();
        send_order(8, 6, 0, best_price(6, 0), 10, 0, 0, start);
        send_ack(8, 1'b1, 0, 0, start + 1);
        send_ack(8, 1'b1, 0, 0, start + 2);
        wait_quiet();

        start_case("acknowledge at a price beside two resting slots");
        send_market(3, 0, ladder(10000, 50, 9998, 100));
        wait_quiet();
        send_order(20, 3, 0, 9998, 20);
        send_order(21, 3, 0, 9997, 20);
        send_ack(20, 1'b0, oe_count + 2);
        send_ack(21, 1'b0, oe_count + 2);
        wait_quiet();
        send_order(22, 3, 0, 10000, 20);
        send_ack(22, 1'b0, oe_count + 1);
        wait_quiet();

        start_case("own order alone at the best bid");
        send_market(2, 0, ladder(100, 20, 99, 50));
        send_market(3, 1, ladder(40, 10, 41, 30));
        wait_quiet();
        send_order(23, 2, 0, 100, 20);
        wait_quiet();

        start_case("implied price beyond 32 bits");
        send_market(0, 0, ladder(2000000000, 10, 1999999999, 10));
        send_market(1, 1, ladder(-1000000000, 10, -999999999, 10));
        wait_quiet();

        start_case("both legs of one spread back to back");
        send_market(0, 0, ladder(100, 10, 99, 30));
        send_market(1, 1, ladder(40, 25, 41, 50));
        wait_quiet();
        send_market(0, 0, ladder(101, 10, 100, 30));
        send_market(1, 1, ladder(41, 25, 42, 50));
        wait_quiet();

        start_case("tag reused on the edge of its acknowledge");
        send_market(4, 0, ladder(100, 30, 99, 40));
        send_market(7, 1, ladder(205, 10, 206, 20));
        wait_quiet();
        send_order(9, 4, 0, 100, 20);
        wait_quiet();
        start = soon();
        send_ack(9, 1'b0, 0, 0, start);
        send_order(9, 7, 1, 205, 5, 0, 0, start);
        wait_quiet();
        expect_gap(ack_edge, oe_edge, 0, "acknowledge and order of tag 9");
        check_counters();
    endtask

    // Run
    // Every bench variable gets its value here, because gate-level runs start
    // them at random.
    initial begin
        errors = 0;
        case_name = "reset";
        core_edge = 0;
        core_edge_time = 0.0;
        ring_edge = 0;
        ring_edge_time = 0.0;
        md_count = 0;
        oe_count = 0;
        ack_count = 0;
        md_edge = 0;
        oe_edge = 0;
        ack_edge = 0;
        own_edge = 0;
        md_pop = 1'b0;
        oe_pop = 1'b0;
        ack_pop = 1'b0;
        ready_percent = 100;
        for (int lane = 0; lane < LANES; lane++) begin
            ready_mode[lane] = 1;
            shown[lane] = 1'b0;
            shown_edge[lane] = 0;
        end
        received_count = 0;
        latency_probe = 1'b0;
        latency_worst = 0;
        latency_samples = 0;
        core_reset_window = 1'b0;
        core_checks_on = 1'b0;
        core_assert_edge = 0;
        core_release_edge = 0;
        core_released = 1'b0;
        risen = '0;
        readies_up = 1'b0;
        capture_on = 1'b0;
        first_spread_number = -1;
        first_spread_edge = 0;
        capture_lane = 0;
        capture_spread = 0;
        ring_checks_on = 1'b0;
        ring_prev_valid = 1'b0;
        ring_assert_edge = 0;
        ring_release_edge = 0;
        traffic_stop = 1'b0;
        traffic_step = 0;
        window_records = 0;
        window_events = 0;
        #0.002;
        random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
        if (random_state == 0) begin
            random_state = 1;
        end
        $display("betanzos_tb: test %s, seed %0d, clk_core period %0.4f ns", test_name, seed,
                 period_ns);
        reset_all();
        case (test_name)
            "sustained": test_sustained();
            "virus": test_virus();
            "hazards": test_hazards();
            "backpressure": test_backpressure();
            "acks": test_acks();
            "ring": test_ring();
            "reset_core": test_reset_core();
            "reset_ring": test_reset_ring();
            "limits": test_limits();
            "random": test_random();
            "review": test_review();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        $display("betanzos_tb: %0d errors, %0d records, %0d core cycles", errors, received_count,
                 core_edge);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
