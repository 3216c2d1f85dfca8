// Event arbiter and issue register. Events issue only at edges where phase is
// low, so at most one every two cycles, and the market buffer, the tag unit
// and the ring command take turns in round-robin order. An edge issues only
// if every lane can queue a record for each event still in flight. The issue
// register also carries the forwarding flags, found by comparing the event
// with the one issued in the slot before.
module arbiter #(
    parameter LANES = 6
) (
    input  wire               clk,
    input  wire               logic_rst,
    input  wire               core_live,
    input  wire               sweep_busy,
    input  wire               force_open,
    input  wire               scan_en,

    // Market buffer
    input  wire               md_valid,
    input  wire [136:0]       md_data,
    output wire               md_take,

    // Tag unit
    input  wire               tu_valid,
    input  wire [2:0]         tu_kind,
    input  wire [7:0]         tu_leg,
    input  wire               tu_side,
    input  wire [31:0]        tu_price,
    input  wire [15:0]        tu_quantity,
    input  wire [7:0]         tu_tag,
    input  wire               tu_tracked,
    output wire               tu_take,

    // Ring command
    input  wire               cmd_valid,
    input  wire               cmd_fw,
    input  wire [7:0]         cmd_leg,
    input  wire [2:0]         cmd_lane,
    input  wire [15:0]        cmd_entry,
    output wire               cmd_issued,

    // Lane credits and numbering
    input  wire [3*LANES-1:0] occupancy,
    input  wire [7:0]         event_number,
    output reg                phase,

    // Issue register
    output reg                issue_valid,
    output reg  [2:0]         issue_kind,
    output reg  [7:0]         issue_leg,
    output reg                issue_side,
    output reg  [127:0]       issue_payload,
    output reg  [7:0]         issue_event,
    output reg                issue_fwd_book,
    output reg                issue_fwd_fanout
);

    localparam KIND_MD = 3'd1;
    localparam KIND_FW = 3'd5;
    localparam KIND_FR = 3'd6;

    localparam SOURCE_MD = 2'd0;
    localparam SOURCE_TU = 2'd1;
    localparam SOURCE_RING = 2'd2;

    wire issue_fire;

    // Issue phase
    always @(posedge clk) begin
        if (logic_rst) begin
            phase <= 1'b0;
        end else begin
            phase <= ~phase;
        end
    end

    // Lane credits
    // A record is queued ten edges after its event issues, and records land
    // only on issue edges. The credit for issue edge E is therefore registered
    // at E-1 from the occupancy after E-2 and the events issued at E-10 to E-2,
    // which is at worst one record too cautious.
    reg  [4:0] issue_history;
    reg  [2:0] in_flight;
    reg        credit_next;
    reg        credit_ok;

    integer slot;
    integer lane;

    always @* begin
        in_flight = 3'd0;
        for (slot = 0; slot < 5; slot = slot + 1) begin
            in_flight = in_flight + {2'd0, issue_history[slot]};
        end
    end

    always @* begin
        credit_next = 1'b1;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if ({1'b0, occupancy[3*lane +: 3]} + {1'b0, in_flight} > 4'd6) begin
                credit_next = 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (logic_rst) begin
            credit_ok <= 1'b0;
        end else begin
            credit_ok <= credit_next;
        end
    end

    always @(posedge clk) begin
        if (logic_rst) begin
            issue_history <= 5'd0;
        end else if (~phase) begin
            issue_history <= {issue_history[3:0], issue_fire};
        end
    end

    // Round-robin grant
    reg  [1:0] last_source;
    reg        grant_md;
    reg        grant_tu;
    reg        grant_ring;
    wire       slot_open;

    assign slot_open = ~phase & credit_ok & core_live;

    always @* begin
        grant_md = 1'b0;
        grant_tu = 1'b0;
        grant_ring = 1'b0;
        case (last_source)
            SOURCE_MD: begin
                if (tu_valid) begin
                    grant_tu = 1'b1;
                end else if (cmd_valid) begin
                    grant_ring = 1'b1;
                end else begin
                    grant_md = md_valid;
                end
            end
            SOURCE_TU: begin
                if (cmd_valid) begin
                    grant_ring = 1'b1;
                end else if (md_valid) begin
                    grant_md = 1'b1;
                end else begin
                    grant_tu = tu_valid;
                end
            end
            default: begin
                if (md_valid) begin
                    grant_md = 1'b1;
                end else if (tu_valid) begin
                    grant_tu = 1'b1;
                end else begin
                    grant_ring = cmd_valid;
                end
            end
        endcase
    end

    assign md_take = slot_open & grant_md;
    assign tu_take = slot_open & grant_tu;
    assign cmd_issued = slot_open & grant_ring;
    assign issue_fire = md_take | tu_take | cmd_issued;

    always @(posedge clk) begin
        if (logic_rst) begin
            last_source <= SOURCE_RING;
        end else if (md_take) begin
            last_source <= SOURCE_MD;
        end else if (tu_take) begin
            last_source <= SOURCE_TU;
        end else if (cmd_issued) begin
            last_source <= SOURCE_RING;
        end
    end

    // Event fields
    reg [2:0]   next_kind;
    reg [7:0]   next_leg;
    reg         next_side;
    reg [127:0] next_payload;

    always @* begin
        if (grant_md) begin
            next_kind = KIND_MD;
            next_leg = md_data[135:128];
            next_side = md_data[136];
            next_payload = md_data[127:0];
        end else if (grant_tu) begin
            next_kind = tu_kind;
            next_leg = tu_leg;
            next_side = tu_side;
            next_payload = {71'd0, tu_tracked, tu_tag, tu_quantity, tu_price};
        end else begin
            next_kind = cmd_fw ? KIND_FW : KIND_FR;
            next_leg = cmd_leg;
            next_side = 1'b0;
            next_payload = {109'd0, cmd_lane, cmd_entry};
        end
    end

    // Hazards against the previous slot
    // The event issued two cycles ago writes its own-book words and its
    // fan-out row one edge after this event reads them, so both are forwarded.
    // A market update's words are forwarded too; they equal what it read.
    reg       previous_valid;
    reg [7:0] previous_leg;
    reg       previous_side;
    reg       previous_books;
    reg       previous_fw;

    wire md_same_book;
    wire tu_same_book;
    wire md_same_leg;
    wire tu_same_leg;
    wire ring_same_leg;
    wire next_fwd_book;
    wire next_fwd_fanout;

    assign md_same_leg = (md_data[135:128] == previous_leg);
    assign tu_same_leg = (tu_leg == previous_leg);
    assign ring_same_leg = (cmd_leg == previous_leg);
    assign md_same_book = md_same_leg & (md_data[136] == previous_side);
    assign tu_same_book = tu_same_leg & (tu_side == previous_side);

    assign next_fwd_book = previous_valid & previous_books & (grant_md ? md_same_book : tu_same_book);
    assign next_fwd_fanout = previous_valid & previous_fw & (grant_md ? md_same_leg : grant_tu ? tu_same_leg : ring_same_leg);

    always @(posedge clk) begin
        if (logic_rst) begin
            previous_valid <= 1'b0;
        end else if (~phase) begin
            previous_valid <= issue_fire;
        end
    end

    always @(posedge clk) begin
        if (~phase) begin
            previous_leg <= next_leg;
            previous_side <= next_side;
            previous_books <= grant_md | grant_tu;
            previous_fw <= grant_ring & cmd_fw;
        end
    end

    // Issue register
    wire clk_issue;

    clock_gate u_gate_issue (
        .clk        (clk),
        .enable     (issue_fire),
        .rst        (logic_rst),
        .sweep_busy (sweep_busy),
        .force_open (force_open),
        .scan_en    (scan_en),
        .gclk       (clk_issue)
    );

    always @(posedge clk) begin
        if (logic_rst) begin
            issue_valid <= 1'b0;
        end else begin
            issue_valid <= issue_fire;
        end
    end

    always @(posedge clk_issue) begin
        issue_kind <= next_kind;
        issue_leg <= next_leg;
        issue_side <= next_side;
        issue_payload <= next_payload;
        issue_event <= event_number;
        issue_fwd_book <= next_fwd_book;
        issue_fwd_fanout <= next_fwd_fanout;
    end

endmodule
