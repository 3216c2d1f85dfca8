// Tag unit. Own orders and acknowledges pass through here in the order in
// which their ports accepted them, an acknowledge first when both ports accept
// on one edge. Each one reads its tag's journal entry on a read-phase edge,
// but only when no own order or acknowledge of that tag is left between this
// unit and its journal write, so the entry it reads is never stale. An answer
// to a free tag and an order on a tag in use are dropped and counted, and the
// rest wait in a two-entry queue for the arbiter.
module tag_unit (
    input  wire        clk,
    input  wire        logic_rst,
    input  wire        sweep_busy,
    input  wire        force_open,
    input  wire        scan_en,
    input  wire        phase,

    // Port acceptance
    input  wire        oe_accepted,
    input  wire        ack_accepted,

    // Buffer heads
    input  wire [64:0] oe_data,
    output wire        oe_take,
    input  wire [8:0]  ack_data,
    output wire        ack_take,

    // Journal lookup
    output wire        journal_read,
    output wire [7:0]  journal_tag,
    input  wire [63:0] journal_word,

    // Tags still to write the journal (issue register, stages 2 to 4)
    input  wire [3:0]  tag_pending_valid,
    input  wire [31:0] tag_pending,

    // To the arbiter
    output wire        out_valid,
    output wire [2:0]  out_kind,
    output wire [7:0]  out_leg,
    output wire        out_side,
    output wire [31:0] out_price,
    output wire [15:0] out_quantity,
    output wire [7:0]  out_tag,
    output wire        out_tracked,
    input  wire        out_take,

    // Drops
    output reg         ack_dropped,
    output reg         order_dropped
);

    localparam KIND_OE = 3'd2;
    localparam KIND_ACK = 3'd3;
    localparam KIND_REJ = 3'd4;

    // Acceptance order
    // One bit an entry, 1 for an acknowledge, entry 0 the oldest. The two
    // buffers hold at most four events between them, and so does this list.
    // The list also stands for the buffers' valids. Acceptances are
    // registered first to keep the input ports' valids off the list logic,
    // so an event joins the list one cycle after its buffer.
    reg        oe_joined;
    reg        ack_joined;
    reg  [3:0] order_port;
    reg  [2:0] order_count;
    reg  [3:0] next_port;
    reg  [2:0] next_count;
    reg        look_valid;

    always @(posedge clk) begin
        if (logic_rst) begin
            oe_joined <= 1'b0;
            ack_joined <= 1'b0;
        end else begin
            oe_joined <= oe_accepted;
            ack_joined <= ack_accepted;
        end
    end

    always @* begin
        next_port = order_port;
        next_count = order_count;
        if (look_valid) begin
            next_port = {1'b0, order_port[3:1]};
            next_count = order_count - 3'd1;
        end
        if (ack_joined) begin
            next_port[next_count[1:0]] = 1'b1;
            next_count = next_count + 3'd1;
        end
        if (oe_joined) begin
            next_port[next_count[1:0]] = 1'b0;
            next_count = next_count + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (logic_rst) begin
            order_port <= 4'd0;
            order_count <= 3'd0;
        end else begin
            order_port <= next_port;
            order_count <= next_count;
        end
    end

    wire       head_valid;
    wire       head_is_ack;
    wire [7:0] head_tag;

    assign head_valid = (order_count != 3'd0);
    assign head_is_ack = order_port[0];
    assign head_tag = head_is_ack ? ack_data[7:0] : oe_data[64:57];

    // Output queue
    reg  [68:0] queue_slot0;
    reg  [68:0] queue_slot1;
    reg         queue_write_pointer;
    reg         queue_read_pointer;
    reg  [1:0]  queue_count;
    wire        queue_push;
    wire        queue_pop;
    wire        queue_valid0;
    wire        queue_valid1;

    assign queue_valid0 = (queue_count == 2'd2) | ((queue_count == 2'd1) & ~queue_read_pointer);
    assign queue_valid1 = (queue_count == 2'd2) | ((queue_count == 2'd1) & queue_read_pointer);

    // Lookup start
    // Every event from the queue to stage 4 still has its journal write
    // ahead, so a same-tag event anywhere there holds the head back.
    wire [5:0] same_tag;
    wire       stall;
    wire       look_start;

    assign same_tag[0] = queue_valid0 & (queue_slot0[67:60] == head_tag);
    assign same_tag[1] = queue_valid1 & (queue_slot1[67:60] == head_tag);
    assign same_tag[2] = tag_pending_valid[0] & (tag_pending[7:0] == head_tag);
    assign same_tag[3] = tag_pending_valid[1] & (tag_pending[15:8] == head_tag);
    assign same_tag[4] = tag_pending_valid[2] & (tag_pending[23:16] == head_tag);
    assign same_tag[5] = tag_pending_valid[3] & (tag_pending[31:24] == head_tag);
    assign stall = |same_tag;

    assign look_start = phase & head_valid & ~stall & (queue_count != 2'd2);
    assign journal_tag = head_tag;

    // The journal's clock gate leaves out the stall, because the tag compare
    // is too deep for the gate's enable. A stalled head therefore reads the
    // journal and leaves the word unused.
    assign journal_read = phase & head_valid & (queue_count != 2'd2);

    always @(posedge clk) begin
        if (logic_rst) begin
            look_valid <= 1'b0;
        end else begin
            look_valid <= look_start;
        end
    end

    // Lookup result
    // The journal word is valid for the one cycle after the read edge. The
    // head stays in its buffer until then, and leaves as the word is used.
    wire        entry_in_use;
    wire        drop_answer;
    wire        drop_order;
    wire [2:0]  answer_kind;
    wire [68:0] queue_entry;

    assign entry_in_use = journal_word[58];
    assign drop_answer = look_valid & head_is_ack & ~entry_in_use;
    assign drop_order = look_valid & ~head_is_ack & entry_in_use;
    assign queue_push = look_valid & ~drop_answer & ~drop_order;
    assign oe_take = look_valid & ~head_is_ack;
    assign ack_take = look_valid & head_is_ack;
    assign answer_kind = ack_data[8] ? KIND_REJ : KIND_ACK;

    assign queue_entry[2:0] = head_is_ack ? answer_kind : KIND_OE;
    assign queue_entry[10:3] = head_is_ack ? journal_word[55:48] : oe_data[55:48];
    assign queue_entry[11] = head_is_ack ? journal_word[56] : oe_data[56];
    assign queue_entry[43:12] = head_is_ack ? journal_word[31:0] : oe_data[31:0];
    assign queue_entry[59:44] = head_is_ack ? journal_word[47:32] : oe_data[47:32];
    assign queue_entry[67:60] = head_tag;
    assign queue_entry[68] = head_is_ack & journal_word[57];

    always @(posedge clk) begin
        if (logic_rst) begin
            ack_dropped <= 1'b0;
            order_dropped <= 1'b0;
        end else begin
            ack_dropped <= drop_answer;
            order_dropped <= drop_order;
        end
    end

    // Queue to the arbiter
    wire load0;
    wire load1;
    wire clk_slot0;
    wire clk_slot1;

    // An entry loads on every lookup result, dropped or not, so that the
    // journal data stays off its wide select. The entry at the write pointer
    // is free whenever a lookup is under way.
    assign queue_pop = out_take;
    assign load0 = look_valid & ~queue_write_pointer;
    assign load1 = look_valid & queue_write_pointer;

    always @(posedge clk) begin
        if (logic_rst) begin
            queue_count <= 2'd0;
            queue_write_pointer <= 1'b0;
            queue_read_pointer <= 1'b0;
        end else begin
            queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
            queue_write_pointer <= queue_write_pointer ^ queue_push;
            queue_read_pointer <= queue_read_pointer ^ queue_pop;
        end
    end

    clock_gate u_gate_slot0 (
        .clk        (clk),
        .enable     (load0),
        .rst        (logic_rst),
        .sweep_busy (sweep_busy),
        .force_open (force_open),
        .scan_en    (scan_en),
        .gclk       (clk_slot0)
    );

    clock_gate u_gate_slot1 (
        .clk        (clk),
        .enable     (load1),
        .rst        (logic_rst),
        .sweep_busy (sweep_busy),
        .force_open (force_open),
        .scan_en    (scan_en),
        .gclk       (clk_slot1)
    );

    always @(posedge clk_slot0) begin
        if (load0) begin
            queue_slot0 <= queue_entry;
        end
    end

    always @(posedge clk_slot1) begin
        if (load1) begin
            queue_slot1 <= queue_entry;
        end
    end

    wire [68:0] queue_head;

    assign queue_head = queue_read_pointer ? queue_slot1 : queue_slot0;
    assign out_valid = (queue_count != 2'd0);
    assign out_kind = queue_head[2:0];
    assign out_leg = queue_head[10:3];
    assign out_side = queue_head[11];
    assign out_price = queue_head[43:12];
    assign out_quantity = queue_head[59:44];
    assign out_tag = queue_head[67:60];
    assign out_tracked = queue_head[68];

endmodule
