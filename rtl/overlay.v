// Own-order overlay. An issued event reads the resting, in-flight, market and
// fan-out macros at its leg on the read phase, while a market update writes
// its ladder into the market macro instead. Three edges later, on the write
// phase, the event writes its new own-book words, its journal entry and a new
// fan-out row. The event of the slot before writes one edge after this one
// reads, so its words (same leg and side) and its row (same leg) are forwarded
// into the read data stage.
module overlay #(
    parameter LANES = 6
) (
    input  wire                clk,
    input  wire                logic_rst,
    input  wire                sweep_busy,
    input  wire [7:0]          sweep_addr,
    input  wire                force_open,
    input  wire                scan_en,

    // Issue register
    input  wire                issue_valid,
    input  wire [2:0]          issue_kind,
    input  wire [7:0]          issue_leg,
    input  wire                issue_side,
    input  wire [127:0]        issue_payload,
    input  wire [7:0]          issue_event,
    input  wire                issue_fwd_book,
    input  wire                issue_fwd_fanout,

    // Journal lookup
    input  wire                journal_read,
    input  wire [7:0]          journal_tag,
    output wire [63:0]         journal_word,

    // Tags still to write the journal
    output wire [3:0]          tag_pending_valid,
    output wire [31:0]         tag_pending,

    // Broadcast to the lanes
    output wire                bc_valid,
    output wire [7:0]          bc_leg,
    output wire                bc_side,
    output wire [127:0]        bc_shadow,
    output wire [16*LANES-1:0] bc_row,
    output wire [7:0]          bc_event,

    // Fan-out read result and counter pulse
    output wire                fr_valid,
    output wire [15:0]         fr_entry,
    output wire                untracked
);

    localparam KIND_MD = 3'd1;
    localparam KIND_OE = 3'd2;
    localparam KIND_ACK = 3'd3;
    localparam KIND_REJ = 3'd4;
    localparam KIND_FW = 3'd5;
    localparam KIND_FR = 3'd6;

    localparam ROW = 16 * LANES;

    wire issue_tagged;

    assign issue_tagged = (issue_kind == KIND_OE) | (issue_kind == KIND_ACK) | (issue_kind == KIND_REJ);

    // Stage 2, edge 2
    wire clk_stage2;

    clock_gate u_gate_stage2 (
        .clk        (clk),
        .enable     (issue_valid),
        .rst        (logic_rst),
        .sweep_busy (sweep_busy),
        .force_open (force_open),
        .scan_en    (scan_en),
        .gclk       (clk_stage2)
    );

    reg         stage2_valid;
    reg         stage2_tagged;
    reg         stage2_market;
    reg         stage2_order;
    reg         stage2_ack;
    reg         stage2_reject;
    reg [2:0]   stage2_kind;
    reg [7:0]   stage2_leg;
    reg         stage2_side;
    reg [127:0] stage2_payload;
    reg [15:0]  stage2_magnitude;
    reg [7:0]   stage2_event;
    reg         stage2_fwd_book;
    reg         stage2_fwd_fanout;

    always @(posedge clk) begin
        if (logic_rst) begin
            stage2_valid <= 1'b0;
            stage2_tagged <= 1'b0;
        end else begin
            stage2_valid <= issue_valid;
            stage2_tagged <= issue_valid & issue_tagged;
        end
    end

    always @(posedge clk_stage2) begin
        stage2_market <= (issue_kind == KIND_MD);
        stage2_order <= (issue_kind == KIND_OE);
        stage2_ack <= (issue_kind == KIND_ACK);
        stage2_reject <= (issue_kind == KIND_REJ);
        stage2_kind <= issue_kind;
        stage2_leg <= issue_leg;
        stage2_side <= issue_side;
        stage2_payload <= issue_payload;
        stage2_magnitude <= issue_payload[47] ? (~issue_payload[47:32] + 16'd1) : issue_payload[47:32];
        stage2_event <= issue_event;
        stage2_fwd_book <= issue_fwd_book;
        stage2_fwd_fanout <= issue_fwd_fanout;
    end

    // Stage 4 registers, declared ahead for the write ports and forwarding
    reg             stage4_valid;
    reg             stage4_book_write;
    reg             stage4_fanout_write;
    reg             stage4_broadcast;
    reg             stage4_fan_read;
    reg             stage4_untracked;
    reg [7:0]       stage4_leg;
    reg             stage4_side;
    reg [7:0]       stage4_tag;
    reg [7:0]       stage4_event;
    reg [127:0]     stage4_resting;
    reg [127:0]     stage4_inflight;
    reg [127:0]     stage4_shadow;
    reg [ROW-1:0]   stage4_row;
    reg [63:0]      stage4_journal;
    reg [15:0]      stage4_fr_entry;

    // Macro clock enables
    // Each macro's gate opens only for an edge at which it is read or
    // written. The issue register decides the reads of edge 2 and stage 4 the
    // writes of edge 5, so these enables are a gate or two from a flop. An
    // event reads only the books of its own side, and the journal is read
    // whenever the tag unit may start a lookup.
    wire issue_access_bid;
    wire issue_access_ask;
    wire book_access_bid;
    wire book_access_ask;
    wire fanout_access;
    wire journal_access;

    assign issue_access_bid = issue_valid & ~issue_side;
    assign issue_access_ask = issue_valid & issue_side;
    assign book_access_bid = issue_access_bid | (stage4_book_write & ~stage4_side);
    assign book_access_ask = issue_access_ask | (stage4_book_write & stage4_side);
    assign fanout_access = issue_valid | stage4_fanout_write;
    assign journal_access = journal_read | stage4_book_write;

    // Market book
    // Accessed on the read phase only. A market update writes its own side
    // and takes its ladder from the event, so the market book is never
    // forwarded.
    wire [127:0] market_write_data;
    wire [7:0]   market_address;
    wire         market_write_bid;
    wire         market_write_ask;
    wire [127:0] market_bid_data;
    wire [127:0] market_ask_data;

    assign market_address = sweep_busy ? sweep_addr : issue_leg;
    assign market_write_data = {128{~sweep_busy}} & issue_payload;
    assign market_write_bid = sweep_busy | (issue_valid & (issue_kind == KIND_MD) & ~issue_side);
    assign market_write_ask = sweep_busy | (issue_valid & (issue_kind == KIND_MD) & issue_side);

    sram_256x128 u_market_bid (
        .clk        (clk),
        .rst        (logic_rst),
        .sweep_busy (sweep_busy),
        .force_open (force_open),
        .scan_en    (scan_en),
        .access     (issue_access_bid),
        .addr       (market_address),
        .we         (market_write_bid),
        .wdata      (market_write_data),
        .rdata      (market_bid_data)
    );

    sram_256x128 u_market_ask (
        .clk        (clk),
        .rst        (logic_rst),
        .sweep_busy (sweep_busy),
        .force_open (force_open),
        .scan_en    (scan_en),
        .access     (issue_access_ask),
        .addr       (market_address),
        .we         (market_write_ask),
        .wdata      (market_write_data),
        .rdata      (market_ask_data)
    );

    // Own books and fan-out table
    // Read at the issued leg on the read phase, written from stage 4 on the
    // write phase. Stage 4 is valid only in write-phase cycles.
    wire [7:0]   book_address;
    wire [127:0] resting_write_data;
    wire [127:0] inflight_write_data;
    wire [127:0] fanout_write_data;
    wire         book_write_bid;
    wire         book_write_ask;
    wire         fanout_write;
    wire [127:0] resting_bid_data;
    wire [127:0] resting_ask_data;
    wire [127:0] inflight_bid_data;
    wire [127:0] inflight_ask_data;
    wire [127:0] fanout_data;

    assign book_address = sweep_busy ? sweep_addr : (stage4_valid ? stage4_leg : issue_leg);
    assign resting_write_data = {128{~sweep_busy}} & stage4_resting;
    assign inflight_write_data = {128{~sweep_busy}} & stage4_inflight;
    assign fanout_write_data = {{(128-ROW){1'b0}}, {ROW{~sweep_busy}} & stage4_row};
    assign book_write_bid = sweep_busy | (stage4_book_write & ~stage4_side);
    assign book_write_ask = sweep_busy | (stage4_book_write & stage4_side);
    assign fanout_write = sweep_busy | stage4_fanout_write;

    sram_256x128 u_resting_bid (
        .clk        (clk),
        .rst        (logic_rst),
        .sweep_busy (sweep_busy),
        .force_open (force_open),
        .scan_en    (scan_en),
        .access     (book_access_bid),
        .addr       (book_address),
        .we         (book_write_bid),
        .wdata      (resting_write_data),
        .rdata      (resting_bid_data)
    );

    sram_256x128 u_resting_ask (
        .clk        (clk),
        .rst        (logic_rst),
        .sweep_busy (sweep_busy),
        .force_open (force_open),
        .scan_en    (scan_en),
        .access     (book_access_ask),
        .addr       (book_address),
        .we         (book_write_ask),
        .wdata      (resting_write_data),
        .rdata      (resting_ask_data)
    );

    sram_256x128 u_inflight_bid (
        .clk        (clk),
        .rst        (logic_rst),
        .sweep_busy (sweep_busy),
        .force_open (force_open),
        .scan_en    (scan_en),
        .access     (book_access_bid),
        .addr       (book_address),
        .we         (book_write_bid),
        .wdata      (inflight_write_data),
        .rdata      (inflight_bid_data)
    );

    sram_256x128 u_inflight_ask (
        .clk        (clk),
        .rst        (logic_rst),
        .sweep_busy (sweep_busy),
        .force_open (force_open),
        .scan_en    (scan_en),
        .access     (book_access_ask),
        .addr       (book_address),
        .we         (book_write_ask),
        .wdata      (inflight_write_data),
        .rdata      (inflight_ask_data)
    );

    sram_256x128 u_fanout (
        .clk        (clk),
        .rst        (logic_rst),
        .sweep_busy (sweep_busy),
        .force_open (force_open),
        .scan_en    (scan_en),
        .access     (fanout_access),
        .addr       (book_address),
        .we         (fanout_write),
        .wdata      (fanout_write_data),
        .rdata      (fanout_data)
    );

    // Journal
    // Written from stage 4 on the write phase, read by the tag unit on the
    // read phase.
    wire [7:0]  journal_address;
    wire [63:0] journal_write_data;
    wire        journal_write;

    assign journal_address = sweep_busy ? sweep_addr : (stage4_book_write ? stage4_tag : journal_tag);
    assign journal_write_data = {64{~sweep_busy}} & stage4_journal;
    assign journal_write = sweep_busy | stage4_book_write;

    sram_256x64 u_journal (
        .clk        (clk),
        .rst        (logic_rst),
        .sweep_busy (sweep_busy),
        .force_open (force_open),
        .scan_en    (scan_en),
        .access     (journal_access),
        .addr       (journal_address),
        .we         (journal_write),
        .wdata      (journal_write_data),
        .rdata      (journal_word)
    );

    // Read data with forwarding
    wire [127:0] market_now;
    wire [127:0] resting_now;
    wire [127:0] inflight_now;
    wire [ROW-1:0] row_now;

    assign market_now = stage2_market ? stage2_payload : (stage2_side ? market_ask_data : market_bid_data);
    assign resting_now = stage2_fwd_book ? stage4_resting : (stage2_side ? resting_ask_data : resting_bid_data);
    assign inflight_now = stage2_fwd_book ? stage4_inflight : (stage2_side ? inflight_ask_data : inflight_bid_data);
    assign row_now = stage2_fwd_fanout ? stage4_row : fanout_data[ROW-1:0];

    // Slot choice
    // Taken here, a cycle ahead of the arithmetic, to shorten the shadow
    // stage. Slots that hold quantity have different prices, so at most one
    // is live at the event's price.
    wire [31:0] event_price;
    wire [15:0] event_quantity;
    wire        event_tracked;
    wire        is_answer;
    wire        positive;
    wire [1:0]  slot_hit;
    wire [1:0]  slot_free;
    wire [1:0]  live;
    wire        live_any;
    wire        acts;
    wire [1:0]  chosen;
    wire [1:0]  claim;
    wire [1:0]  active;
    wire [3:0]  level_slot;
    wire        order_tracked;

    assign event_price = stage2_payload[31:0];
    assign event_quantity = stage2_payload[47:32];
    assign event_tracked = stage2_payload[56];
    assign is_answer = stage2_ack | stage2_reject;
    assign positive = ~event_quantity[15] & (event_quantity != 16'd0);

    // A take larger than the slot's quantity empties it, and an add past
    // 2^32 - 1 fills it. Both are found here from the upper half and a 16-bit
    // compare, so the sums of the next stage need no carry out.
    wire [1:0] resting_short;
    wire [1:0] inflight_short;
    wire [1:0] resting_full;
    wire [1:0] inflight_full;

    genvar s;
    genvar l;
    generate
        for (s = 0; s < 2; s = s + 1) begin : g_slot_match
            assign slot_hit[s] = (resting_now[64*s +: 32] == event_price);
            assign slot_free[s] = (resting_now[64*s+32 +: 32] == 32'd0) & (inflight_now[64*s+32 +: 32] == 32'd0);
            assign resting_short[s] = (resting_now[64*s+48 +: 16] == 16'd0) & (resting_now[64*s+32 +: 16] < stage2_magnitude);
            assign inflight_short[s] = (inflight_now[64*s+48 +: 16] == 16'd0) & (inflight_now[64*s+32 +: 16] < stage2_magnitude);
            assign resting_full[s] = (resting_now[64*s+48 +: 16] == 16'hffff) & (resting_now[64*s+32 +: 16] > ~stage2_magnitude);
            assign inflight_full[s] = (inflight_now[64*s+48 +: 16] == 16'hffff) & (inflight_now[64*s+32 +: 16] > ~stage2_magnitude);
        end
    endgenerate

    assign live = slot_hit & ~slot_free;
    assign live_any = |live;
    assign acts = stage2_order | (is_answer & event_tracked);
    assign chosen[0] = acts & live[0];
    assign chosen[1] = acts & live[1] & ~live[0];
    assign claim[0] = stage2_order & positive & ~live_any & slot_free[0];
    assign claim[1] = stage2_order & positive & ~live_any & ~slot_free[0] & slot_free[1];
    assign active = chosen | claim;
    assign order_tracked = live_any | (positive & (slot_free != 2'b00));

    // Slot at each market level's price, after a claim
    generate
        for (l = 0; l < 2; l = l + 1) begin : g_level_match
            wire at_event_price;

            assign at_event_price = (market_now[64*l +: 32] == event_price);

            for (s = 0; s < 2; s = s + 1) begin : g_slot
                assign level_slot[2*l+s] = claim[s] ? at_event_price : (market_now[64*l +: 32] == resting_now[64*s +: 32]);
            end
        end
    endgenerate

    // Own quantity change at each market level
    // Our quantity at a slot grows by the signed quantity (own_plus) or
    // shrinks by it (own_minus), and a take larger than the slot's quantity
    // clears it instead. A sum that saturates leaves the level empty either
    // way, so it needs no flag.
    wire [1:0] resting_add;
    wire [1:0] resting_take;
    wire [1:0] inflight_add;
    wire [1:0] inflight_take;
    wire [1:0] own_plus;
    wire [1:0] own_minus;
    wire [3:0] level_resting;
    wire [3:0] level_inflight;
    wire [1:0] level_plus;
    wire [1:0] level_minus;

    assign resting_add = active & {2{stage2_ack & positive}};
    assign resting_take = active & {2{stage2_ack & ~positive}};
    assign inflight_add = active & {2{stage2_order & positive}};
    assign inflight_take = active & {2{is_answer & positive}};
    assign own_plus = inflight_add | (resting_add & inflight_short) | (resting_take & ~resting_short);
    assign own_minus = inflight_take & ~resting_add & ~inflight_short;

    generate
        for (l = 0; l < 2; l = l + 1) begin : g_level_change
            assign level_resting[2*l+1:2*l] = level_slot[2*l+1:2*l] & ~(resting_take & resting_short);
            assign level_inflight[2*l+1:2*l] = level_slot[2*l+1:2*l] & ~(inflight_take & inflight_short);
            assign level_plus[l] = ((level_slot[2*l+1:2*l] & own_plus) != 2'b00);
            assign level_minus[l] = ((level_slot[2*l+1:2*l] & own_minus) != 2'b00);
        end
    endgenerate

    // Stage 3, edge 3
    wire clk_stage3;

    clock_gate u_gate_stage3 (
        .clk        (clk),
        .enable     (stage2_valid),
        .rst        (logic_rst),
        .sweep_busy (sweep_busy),
        .force_open (force_open),
        .scan_en    (scan_en),
        .gclk       (clk_stage3)
    );

    reg           stage3_valid;
    reg           stage3_tagged;
    reg [2:0]     stage3_kind;
    reg [7:0]     stage3_leg;
    reg           stage3_side;
    reg [55:0]    stage3_order;
    reg [7:0]     stage3_event;
    reg [127:0]   stage3_market;
    reg [127:0]   stage3_resting;
    reg [127:0]   stage3_inflight;
    reg [ROW-1:0] stage3_row;
    reg [1:0]     stage3_claim;
    reg [1:0]     stage3_resting_add;
    reg [1:0]     stage3_resting_take;
    reg [1:0]     stage3_inflight_add;
    reg [1:0]     stage3_inflight_take;
    reg [1:0]     stage3_resting_short;
    reg [1:0]     stage3_inflight_short;
    reg [1:0]     stage3_resting_full;
    reg [1:0]     stage3_inflight_full;
    reg [3:0]     stage3_level_resting;
    reg [3:0]     stage3_level_inflight;
    reg [1:0]     stage3_level_plus;
    reg [1:0]     stage3_level_minus;
    reg [16:0]    stage3_negated_quantity;
    reg           stage3_tracked;

    always @(posedge clk) begin
        if (logic_rst) begin
            stage3_valid <= 1'b0;
            stage3_tagged <= 1'b0;
        end else begin
            stage3_valid <= stage2_valid;
            stage3_tagged <= stage2_tagged;
        end
    end

    always @(posedge clk_stage3) begin
        stage3_kind <= stage2_kind;
        stage3_leg <= stage2_leg;
        stage3_side <= stage2_side;
        stage3_order <= stage2_payload[55:0];
        stage3_event <= stage2_event;
        stage3_market <= market_now;
        stage3_resting <= resting_now;
        stage3_inflight <= inflight_now;
        stage3_row <= row_now;
        stage3_claim <= claim;
        stage3_resting_add <= resting_add;
        stage3_resting_take <= resting_take;
        stage3_inflight_add <= inflight_add;
        stage3_inflight_take <= inflight_take;
        stage3_resting_short <= resting_short;
        stage3_inflight_short <= inflight_short;
        stage3_resting_full <= resting_full;
        stage3_inflight_full <= inflight_full;
        stage3_level_resting <= level_resting;
        stage3_level_inflight <= level_inflight;
        stage3_level_plus <= level_plus;
        stage3_level_minus <= level_minus;
        stage3_negated_quantity <= 17'd0 - {event_quantity[15], event_quantity};
        stage3_tracked <= order_tracked;
    end

    // Shadow stage
    // Own events carry price, quantity, tag and tracked in the payload, and
    // ring commands carry the entry and the lane in its low bits.
    wire [31:0]  order_price;
    wire [15:0]  order_quantity;
    wire [7:0]   order_tag;
    wire [15:0]  command_entry;
    wire [2:0]   command_lane;
    wire         stage3_order_event;
    wire [127:0] new_resting;
    wire [127:0] new_inflight;
    wire [127:0] shadow;

    assign order_price = stage3_order[31:0];
    assign order_quantity = stage3_order[47:32];
    assign order_tag = stage3_order[55:48];
    assign command_entry = stage3_order[15:0];
    assign command_lane = stage3_order[18:16];
    assign stage3_order_event = (stage3_kind == KIND_OE);

    shadow_calc u_shadow_calc (
        .price            (order_price),
        .quantity         (order_quantity),
        .negated_quantity (stage3_negated_quantity),
        .market           (stage3_market),
        .resting          (stage3_resting),
        .inflight         (stage3_inflight),
        .claim            (stage3_claim),
        .resting_add      (stage3_resting_add),
        .resting_take     (stage3_resting_take),
        .inflight_add     (stage3_inflight_add),
        .inflight_take    (stage3_inflight_take),
        .resting_short    (stage3_resting_short),
        .inflight_short   (stage3_inflight_short),
        .resting_full     (stage3_resting_full),
        .inflight_full    (stage3_inflight_full),
        .level_resting    (stage3_level_resting),
        .level_inflight   (stage3_level_inflight),
        .level_plus       (stage3_level_plus),
        .level_minus      (stage3_level_minus),
        .new_resting      (new_resting),
        .new_inflight     (new_inflight),
        .shadow           (shadow)
    );

    // Fan-out row: the written row, or the lane's entry for a read
    reg [ROW-1:0] new_row;
    reg [15:0]    read_entry;

    integer lane;

    always @* begin
        new_row = stage3_row;
        read_entry = 16'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (command_lane == lane[2:0]) begin
                read_entry = stage3_row[16*lane +: 16];
                if (stage3_kind == KIND_FW) begin
                    new_row[16*lane +: 16] = command_entry;
                end
            end
        end
    end

    // Journal entry: in use, tracked, side, leg, quantity, price
    wire [63:0] new_journal;

    assign new_journal = stage3_order_event ? {5'd0, 1'b1, stage3_tracked, stage3_side, stage3_leg, order_quantity, order_price} : 64'd0;

    // Stage 4, edge 4
    wire clk_stage4;

    clock_gate u_gate_stage4 (
        .clk        (clk),
        .enable     (stage3_valid),
        .rst        (logic_rst),
        .sweep_busy (sweep_busy),
        .force_open (force_open),
        .scan_en    (scan_en),
        .gclk       (clk_stage4)
    );

    always @(posedge clk) begin
        if (logic_rst) begin
            stage4_valid <= 1'b0;
            stage4_book_write <= 1'b0;
            stage4_fanout_write <= 1'b0;
            stage4_broadcast <= 1'b0;
            stage4_fan_read <= 1'b0;
            stage4_untracked <= 1'b0;
        end else begin
            stage4_valid <= stage3_valid;
            stage4_book_write <= stage3_tagged;
            stage4_fanout_write <= stage3_valid & (stage3_kind == KIND_FW);
            stage4_broadcast <= stage3_valid & ((stage3_kind == KIND_MD) | stage3_tagged);
            stage4_fan_read <= stage3_valid & (stage3_kind == KIND_FR);
            stage4_untracked <= stage3_valid & stage3_order_event & ~stage3_tracked;
        end
    end

    always @(posedge clk_stage4) begin
        stage4_leg <= stage3_leg;
        stage4_side <= stage3_side;
        stage4_tag <= order_tag;
        stage4_event <= stage3_event;
        stage4_resting <= new_resting;
        stage4_inflight <= new_inflight;
        stage4_shadow <= shadow;
        stage4_row <= new_row;
        stage4_journal <= new_journal;
        stage4_fr_entry <= read_entry;
    end

    // Outputs
    assign tag_pending_valid = {stage4_book_write, stage3_tagged, stage2_tagged, issue_valid & issue_tagged};
    assign tag_pending = {stage4_tag, order_tag, stage2_payload[55:48], issue_payload[55:48]};

    assign bc_valid = stage4_broadcast;
    assign bc_leg = stage4_leg;
    assign bc_side = stage4_side;
    assign bc_shadow = stage4_shadow;
    assign bc_row = stage4_row;
    assign bc_event = stage4_event;

    assign fr_valid = stage4_fan_read;
    assign fr_entry = stage4_fr_entry;
    assign untracked = stage4_untracked;

endmodule
