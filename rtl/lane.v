// One implied lane. Every broadcast event writes its new shadow ladder into the
// lane's copy of that side, and an event with a valid fan-out entry also reads
// the other leg's opposite side and merges the two ladders into one side of
// its spread. The result is compared with the ladder last sent for that spread
// and side, held in the bank, and only a change is written back and queued.
module lane #(
    parameter LANE = 0
) (
    input  wire         clk,
    input  wire         logic_rst,
    input  wire         port_rst,
    input  wire         sweep_busy,
    input  wire [7:0]   sweep_addr,
    input  wire         force_open,
    input  wire         scan_en,
    input  wire         bc_valid,
    input  wire [7:0]   bc_leg,
    input  wire         bc_side,
    input  wire [127:0] bc_shadow,
    input  wire [15:0]  bc_entry,
    input  wire [7:0]   bc_event,
    output wire         imp_valid,
    output wire [143:0] imp_data,
    input  wire         imp_ready,
    output wire [2:0]   occupancy,
    output wire         record_queued
);

    // Broadcast registers, edge 5
    wire broadcast_clock;

    clock_gate u_broadcast_gate (
        .clk        (clk),
        .enable     (bc_valid),
        .rst        (logic_rst),
        .sweep_busy (sweep_busy),
        .force_open (force_open),
        .scan_en    (scan_en),
        .gclk       (broadcast_clock)
    );

    reg         broadcast_valid;
    reg [7:0]   broadcast_leg;
    reg         broadcast_side;
    reg [127:0] broadcast_shadow;
    reg [15:0]  broadcast_entry;
    reg [7:0]   broadcast_event;

    always @(posedge clk) begin
        if (logic_rst) begin
            broadcast_valid <= 1'b0;
        end else begin
            broadcast_valid <= bc_valid & ~sweep_busy;
        end
    end

    always @(posedge broadcast_clock) begin
        broadcast_leg <= bc_leg;
        broadcast_side <= bc_side;
        broadcast_shadow <= bc_shadow;
        broadcast_entry <= bc_entry;
        broadcast_event <= bc_event;
    end

    // Shadow copies, edge 6
    // The event writes its own side at its leg and reads the opposite side at
    // the other leg in the same cycle, so the two never meet in one macro.
    // Both gates follow the broadcast valid, since every broadcast writes one
    // copy and reads the other. The read is made whether or not the lane's
    // entry is valid, and without an entry its data goes unused.
    wire [7:0]   other_leg;
    wire         write_bid;
    wire         write_ask;
    wire [7:0]   bid_address;
    wire [7:0]   ask_address;
    wire [127:0] shadow_write_data;
    wire [127:0] bid_read_data;
    wire [127:0] ask_read_data;

    assign other_leg = broadcast_entry[13:6];
    assign write_bid = sweep_busy | (broadcast_valid & ~broadcast_side);
    assign write_ask = sweep_busy | (broadcast_valid & broadcast_side);
    assign bid_address = sweep_busy ? sweep_addr : (broadcast_side ? other_leg : broadcast_leg);
    assign ask_address = sweep_busy ? sweep_addr : (broadcast_side ? broadcast_leg : other_leg);
    assign shadow_write_data = {128{~sweep_busy}} & broadcast_shadow;

    sram_256x128 u_bid_copy (
        .clk        (clk),
        .rst        (logic_rst),
        .sweep_busy (sweep_busy),
        .force_open (force_open),
        .scan_en    (scan_en),
        .access     (broadcast_valid),
        .addr       (bid_address),
        .we         (write_bid),
        .wdata      (shadow_write_data),
        .rdata      (bid_read_data)
    );

    sram_256x128 u_ask_copy (
        .clk        (clk),
        .rst        (logic_rst),
        .sweep_busy (sweep_busy),
        .force_open (force_open),
        .scan_en    (scan_en),
        .access     (broadcast_valid),
        .addr       (ask_address),
        .we         (write_ask),
        .wdata      (shadow_write_data),
        .rdata      (ask_read_data)
    );

    // Access registers, edge 6
    wire access_load;
    wire access_clock;

    assign access_load = broadcast_valid & broadcast_entry[15];

    clock_gate u_access_gate (
        .clk        (clk),
        .enable     (access_load),
        .rst        (logic_rst),
        .sweep_busy (sweep_busy),
        .force_open (force_open),
        .scan_en    (scan_en),
        .gclk       (access_clock)
    );

    reg         access_valid;
    reg [127:0] access_shadow;
    reg         access_side;
    reg         access_role;
    reg         access_implied_side;
    reg [5:0]   access_spread;
    reg [7:0]   access_event;

    always @(posedge clk) begin
        if (logic_rst) begin
            access_valid <= 1'b0;
        end else begin
            access_valid <= access_load;
        end
    end

    always @(posedge access_clock) begin
        access_shadow <= broadcast_shadow;
        access_side <= broadcast_side;
        access_role <= broadcast_entry[14];
        access_implied_side <= broadcast_side ^ broadcast_entry[14];
        access_spread <= broadcast_entry[5:0];
        access_event <= broadcast_event;
    end

    // Other leg's ladder, edge 7
    // A buy leg's event supplies the minuend ladder, a sell leg's event the
    // subtrahend, so the two are sorted here into buy and sell ladders.
    wire         read_clock;
    wire [127:0] other_ladder;

    assign other_ladder = access_side ? bid_read_data : ask_read_data;

    clock_gate u_read_gate (
        .clk        (clk),
        .enable     (access_valid),
        .rst        (logic_rst),
        .sweep_busy (sweep_busy),
        .force_open (force_open),
        .scan_en    (scan_en),
        .gclk       (read_clock)
    );

    reg         read_valid;
    reg [127:0] read_buy_ladder;
    reg [127:0] read_sell_ladder;
    reg         read_implied_side;
    reg [5:0]   read_spread;
    reg [7:0]   read_event;

    always @(posedge clk) begin
        if (logic_rst) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= access_valid;
        end
    end

    always @(posedge read_clock) begin
        read_buy_ladder <= access_role ? other_ladder : access_shadow;
        read_sell_ladder <= access_role ? access_shadow : other_ladder;
        read_implied_side <= access_implied_side;
        read_spread <= access_spread;
        read_event <= access_event;
    end

    // Move to the bank, edge 8
    wire move_clock;

    clock_gate u_move_gate (
        .clk        (clk),
        .enable     (read_valid),
        .rst        (logic_rst),
        .sweep_busy (sweep_busy),
        .force_open (force_open),
        .scan_en    (scan_en),
        .gclk       (move_clock)
    );

    reg         move_valid;
    reg [127:0] move_buy_ladder;
    reg [127:0] move_sell_ladder;
    reg         move_implied_side;
    reg [5:0]   move_spread;
    reg [7:0]   move_event;

    always @(posedge clk) begin
        if (logic_rst) begin
            move_valid <= 1'b0;
        end else begin
            move_valid <= read_valid;
        end
    end

    always @(posedge move_clock) begin
        move_buy_ladder <= read_buy_ladder;
        move_sell_ladder <= read_sell_ladder;
        move_implied_side <= read_implied_side;
        move_spread <= read_spread;
        move_event <= read_event;
    end

    // Bank of last sent ladders
    // Events come at most every second cycle and always on one phase, so reads
    // (edge 8) and write-backs (edge 11) never meet in one cycle. The gate
    // opens for every compare, not only for a change, because the change is
    // found too late for the gate's enable.
    reg          compare_valid;
    reg  [5:0]   compare_spread;
    wire         record_new;
    wire [255:0] updated_word;
    wire         write_bank;
    wire         bank_access;
    wire [5:0]   bank_address;
    wire [255:0] bank_write_data;
    wire [255:0] bank_read_data;

    assign write_bank = sweep_busy | record_new;
    assign bank_access = read_valid | compare_valid;
    assign bank_address = sweep_busy ? sweep_addr[5:0] : (compare_valid ? compare_spread : read_spread);
    assign bank_write_data = {256{~sweep_busy}} & updated_word;

    sram_64x256 u_bank (
        .clk        (clk),
        .rst        (logic_rst),
        .sweep_busy (sweep_busy),
        .force_open (force_open),
        .scan_en    (scan_en),
        .access     (bank_access),
        .addr       (bank_address),
        .we         (write_bank),
        .wdata      (bank_write_data),
        .rdata      (bank_read_data)
    );

    // Bank word and merge stage 1, edge 9
    wire bank_clock;

    clock_gate u_bank_gate (
        .clk        (clk),
        .enable     (move_valid),
        .rst        (logic_rst),
        .sweep_busy (sweep_busy),
        .force_open (force_open),
        .scan_en    (scan_en),
        .gclk       (bank_clock)
    );

    reg         bank_valid;
    reg [255:0] bank_word;
    reg         bank_implied_side;
    reg [5:0]   bank_spread;
    reg [7:0]   bank_event;

    always @(posedge clk) begin
        if (logic_rst) begin
            bank_valid <= 1'b0;
        end else begin
            bank_valid <= move_valid;
        end
    end

    always @(posedge bank_clock) begin
        bank_word <= bank_read_data;
        bank_implied_side <= move_implied_side;
        bank_spread <= move_spread;
        bank_event <= move_event;
    end

    wire [127:0] merged_ladder;
    wire         merged_saturated;

    ladder_merge u_merge (
        .clk           (clk),
        .rst           (logic_rst),
        .sweep_busy    (sweep_busy),
        .force_open    (force_open),
        .scan_en       (scan_en),
        .first_enable  (move_valid),
        .second_enable (bank_valid),
        .buy_ladder    (move_buy_ladder),
        .sell_ladder   (move_sell_ladder),
        .merged_ladder (merged_ladder),
        .saturated     (merged_saturated)
    );

    // Bank forwarding and merge stage 2, edge 10
    // The event ahead writes the bank at the edge where this event's read data
    // is registered, after the read. Its write is taken from the forwarding
    // register, which holds only the write of the edge before, so a stale
    // spread can never match.
    reg          forward_valid;
    reg  [5:0]   forward_spread;
    reg  [255:0] forward_word;
    wire         forward_hit;
    wire [255:0] current_word;
    wire         compare_clock;

    assign forward_hit = forward_valid & (forward_spread == bank_spread);
    assign current_word = forward_hit ? forward_word : bank_word;

    clock_gate u_compare_gate (
        .clk        (clk),
        .enable     (bank_valid),
        .rst        (logic_rst),
        .sweep_busy (sweep_busy),
        .force_open (force_open),
        .scan_en    (scan_en),
        .gclk       (compare_clock)
    );

    reg [127:0] compare_sent;
    reg [127:0] compare_kept;
    reg         compare_implied_side;
    reg [7:0]   compare_event;

    always @(posedge clk) begin
        if (logic_rst) begin
            compare_valid <= 1'b0;
        end else begin
            compare_valid <= bank_valid;
        end
    end

    always @(posedge compare_clock) begin
        compare_sent <= bank_implied_side ? current_word[255:128] : current_word[127:0];
        compare_kept <= bank_implied_side ? current_word[127:0] : current_word[255:128];
        compare_implied_side <= bank_implied_side;
        compare_spread <= bank_spread;
        compare_event <= bank_event;
    end

    // Change detection and write-back, edge 11
    wire [143:0] record;

    assign record_new = compare_valid & (merged_ladder != compare_sent);
    assign updated_word = compare_implied_side ? {merged_ladder, compare_kept} : {compare_kept, merged_ladder};
    assign record = {merged_saturated, compare_event, compare_implied_side, compare_spread, merged_ladder};

    wire forward_clock;

    clock_gate u_forward_gate (
        .clk        (clk),
        .enable     (compare_valid),
        .rst        (logic_rst),
        .sweep_busy (sweep_busy),
        .force_open (force_open),
        .scan_en    (scan_en),
        .gclk       (forward_clock)
    );

    always @(posedge clk) begin
        if (logic_rst) begin
            forward_valid <= 1'b0;
        end else begin
            forward_valid <= record_new;
        end
    end

    always @(posedge forward_clock) begin
        forward_spread <= compare_spread;
        forward_word <= updated_word;
    end

    // Output queue
    reg          output_valid;
    wire         output_free;
    wire         queue_empty;
    wire         queue_push;
    wire         queue_pop;
    wire [143:0] queue_head;

    assign output_free = ~output_valid | imp_ready;
    assign queue_pop = output_free & ~queue_empty;
    assign queue_push = record_new & ~(output_free & queue_empty);

    lane_fifo u_queue (
        .clk        (clk),
        .rst        (logic_rst),
        .sweep_busy (sweep_busy),
        .force_open (force_open),
        .scan_en    (scan_en),
        .write_tail (record_new),
        .push       (queue_push),
        .tail_data  (record),
        .pop        (queue_pop),
        .empty      (queue_empty),
        .head_data  (queue_head)
    );

    // Output register
    wire output_pending;
    wire output_load;
    wire output_clock;

    // imp_ready arrives late, so it selects between two prepared enables
    assign output_pending = ~queue_empty | record_new;
    assign output_load = imp_ready ? output_pending : (~output_valid & output_pending);

    clock_gate u_output_gate (
        .clk        (clk),
        .enable     (output_load),
        .rst        (logic_rst),
        .sweep_busy (sweep_busy),
        .force_open (force_open),
        .scan_en    (scan_en),
        .gclk       (output_clock)
    );

    reg [143:0] output_data;

    always @(posedge output_clock) begin
        if (output_load) begin
            output_data <= queue_empty ? record : queue_head;
        end
    end

    // The port register drops with port_rst, a cycle ahead of the logic
    always @(posedge clk) begin
        if (port_rst | logic_rst) begin
            output_valid <= 1'b0;
        end else if (output_free) begin
            output_valid <= output_pending;
        end
    end

    // Occupancy and record pulse
    reg [2:0] held_count;
    reg       queued_pulse;
    wire      record_sent;

    assign record_sent = output_valid & imp_ready;

    always @(posedge clk) begin
        if (logic_rst) begin
            held_count <= 3'd0;
            queued_pulse <= 1'b0;
        end else begin
            if (record_new & ~record_sent) begin
                held_count <= held_count + 3'd1;
            end else if (record_sent & ~record_new) begin
                held_count <= held_count - 3'd1;
            end
            queued_pulse <= record_new;
        end
    end

    assign imp_valid = output_valid;
    assign imp_data = output_data;
    assign occupancy = held_count;
    assign record_queued = queued_pulse;

endmodule
