// Betanzos-IBO own-order implied spread book
module betanzos #(
    parameter LANES = 6
) (
    input  wire                 clk_core,
    input  wire                 rst_core_n,
    input  wire                 md_valid,
    output wire                 md_ready,
    input  wire [143:0]         md_data,
    input  wire                 oe_valid,
    output wire                 oe_ready,
    input  wire [95:0]          oe_data,
    input  wire                 ack_valid,
    output wire                 ack_ready,
    input  wire [15:0]          ack_data,
    output wire [LANES-1:0]     imp_valid,
    input  wire [LANES-1:0]     imp_ready,
    output wire [144*LANES-1:0] imp_data,
    input  wire                 clk_ring,
    input  wire                 rst_ring_n,
    input  wire                 ring_in_valid,
    input  wire [7:0]           ring_in_data,
    output wire                 ring_out_valid,
    output wire [7:0]           ring_out_data,
    input  wire                 scan_en,
    input  wire [15:0]          scan_in,
    output wire [15:0]          scan_out
);

    // Scan chains are stitched in the layout
    assign scan_out = 16'd0;

    // Core reset and sweep
    wire       port_rst;
    wire       logic_rst;
    wire       sweep_busy;
    wire [7:0] sweep_addr;
    wire       core_live;
    wire       force_open;

    reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_n     (rst_core_n),
        .port_rst  (port_rst),
        .logic_rst (logic_rst)
    );

    sweep u_sweep (
        .clk        (clk_core),
        .logic_rst  (logic_rst),
        .sweep_busy (sweep_busy),
        .sweep_addr (sweep_addr),
        .core_live  (core_live)
    );

    // Input buffers
    // Reserved bits are not buffered. The own-order buffer holds price,
    // quantity, leg and side in bits 56:0 and the tag above them.
    wire         md_head_valid;
    wire [136:0] md_head;
    wire         md_take;
    wire [64:0]  oe_head;
    wire         oe_take;
    wire [8:0]   ack_head;
    wire         ack_take;

    skid_buffer #(
        .WIDTH (137)
    ) u_md_buffer (
        .clk        (clk_core),
        .port_rst   (port_rst),
        .logic_rst  (logic_rst),
        .core_live  (core_live),
        .sweep_busy (sweep_busy),
        .force_open (force_open),
        .scan_en    (scan_en),
        .in_valid   (md_valid),
        .in_ready   (md_ready),
        .in_data    (md_data[136:0]),
        .out_valid  (md_head_valid),
        .out_ready  (md_take),
        .out_data   (md_head)
    );

    skid_buffer #(
        .WIDTH (65)
    ) u_oe_buffer (
        .clk        (clk_core),
        .port_rst   (port_rst),
        .logic_rst  (logic_rst),
        .core_live  (core_live),
        .sweep_busy (sweep_busy),
        .force_open (force_open),
        .scan_en    (scan_en),
        .in_valid   (oe_valid),
        .in_ready   (oe_ready),
        .in_data    ({oe_data[71:64], oe_data[56:0]}),
        .out_valid  (),
        .out_ready  (oe_take),
        .out_data   (oe_head)
    );

    skid_buffer #(
        .WIDTH (9)
    ) u_ack_buffer (
        .clk        (clk_core),
        .port_rst   (port_rst),
        .logic_rst  (logic_rst),
        .core_live  (core_live),
        .sweep_busy (sweep_busy),
        .force_open (force_open),
        .scan_en    (scan_en),
        .in_valid   (ack_valid),
        .in_ready   (ack_ready),
        .in_data    (ack_data[8:0]),
        .out_valid  (),
        .out_ready  (ack_take),
        .out_data   (ack_head)
    );

    // Tag unit
    wire        phase;
    wire        journal_read;
    wire [7:0]  journal_tag;
    wire [63:0] journal_word;
    wire [3:0]  tag_pending_valid;
    wire [31:0] tag_pending;
    wire        tu_valid;
    wire [2:0]  tu_kind;
    wire [7:0]  tu_leg;
    wire        tu_side;
    wire [31:0] tu_price;
    wire [15:0] tu_quantity;
    wire [7:0]  tu_tag;
    wire        tu_tracked;
    wire        tu_take;
    wire        ack_dropped;
    wire        order_dropped;

    tag_unit u_tag_unit (
        .clk               (clk_core),
        .logic_rst         (logic_rst),
        .sweep_busy        (sweep_busy),
        .force_open        (force_open),
        .scan_en           (scan_en),
        .phase             (phase),
        .oe_accepted       (oe_valid & oe_ready),
        .ack_accepted      (ack_valid & ack_ready),
        .oe_data           (oe_head),
        .oe_take           (oe_take),
        .ack_data          (ack_head),
        .ack_take          (ack_take),
        .journal_read      (journal_read),
        .journal_tag       (journal_tag),
        .journal_word      (journal_word),
        .tag_pending_valid (tag_pending_valid),
        .tag_pending       (tag_pending),
        .out_valid         (tu_valid),
        .out_kind          (tu_kind),
        .out_leg           (tu_leg),
        .out_side          (tu_side),
        .out_price         (tu_price),
        .out_quantity      (tu_quantity),
        .out_tag           (tu_tag),
        .out_tracked       (tu_tracked),
        .out_take          (tu_take),
        .ack_dropped       (ack_dropped),
        .order_dropped     (order_dropped)
    );

    // Arbiter
    wire                 cmd_valid;
    wire                 cmd_fw;
    wire [7:0]           cmd_leg;
    wire [2:0]           cmd_lane;
    wire [15:0]          cmd_entry;
    wire                 cmd_issued;
    wire [3*LANES-1:0]   occupancy;
    wire [15:0]          issued_count;
    wire                 issue_valid;
    wire [2:0]           issue_kind;
    wire [7:0]           issue_leg;
    wire                 issue_side;
    wire [127:0]         issue_payload;
    wire [7:0]           issue_event;
    wire                 issue_fwd_book;
    wire                 issue_fwd_fanout;

    arbiter #(
        .LANES (LANES)
    ) u_arbiter (
        .clk              (clk_core),
        .logic_rst        (logic_rst),
        .core_live        (core_live),
        .sweep_busy       (sweep_busy),
        .force_open       (force_open),
        .scan_en          (scan_en),
        .md_valid         (md_head_valid),
        .md_data          (md_head),
        .md_take          (md_take),
        .tu_valid         (tu_valid),
        .tu_kind          (tu_kind),
        .tu_leg           (tu_leg),
        .tu_side          (tu_side),
        .tu_price         (tu_price),
        .tu_quantity      (tu_quantity),
        .tu_tag           (tu_tag),
        .tu_tracked       (tu_tracked),
        .tu_take          (tu_take),
        .cmd_valid        (cmd_valid),
        .cmd_fw           (cmd_fw),
        .cmd_leg          (cmd_leg),
        .cmd_lane         (cmd_lane),
        .cmd_entry        (cmd_entry),
        .cmd_issued       (cmd_issued),
        .occupancy        (occupancy),
        .event_number     (issued_count[7:0]),
        .phase            (phase),
        .issue_valid      (issue_valid),
        .issue_kind       (issue_kind),
        .issue_leg        (issue_leg),
        .issue_side       (issue_side),
        .issue_payload    (issue_payload),
        .issue_event      (issue_event),
        .issue_fwd_book   (issue_fwd_book),
        .issue_fwd_fanout (issue_fwd_fanout)
    );

    // Overlay
    wire                 bc_valid;
    wire [7:0]           bc_leg;
    wire                 bc_side;
    wire [127:0]         bc_shadow;
    wire [16*LANES-1:0]  bc_row;
    wire [7:0]           bc_event;
    wire                 fr_valid;
    wire [15:0]          fr_entry;
    wire                 untracked;

    overlay #(
        .LANES (LANES)
    ) u_overlay (
        .clk               (clk_core),
        .logic_rst         (logic_rst),
        .sweep_busy        (sweep_busy),
        .sweep_addr        (sweep_addr),
        .force_open        (force_open),
        .scan_en           (scan_en),
        .issue_valid       (issue_valid),
        .issue_kind        (issue_kind),
        .issue_leg         (issue_leg),
        .issue_side        (issue_side),
        .issue_payload     (issue_payload),
        .issue_event       (issue_event),
        .issue_fwd_book    (issue_fwd_book),
        .issue_fwd_fanout  (issue_fwd_fanout),
        .journal_read      (journal_read),
        .journal_tag       (journal_tag),
        .journal_word      (journal_word),
        .tag_pending_valid (tag_pending_valid),
        .tag_pending       (tag_pending),
        .bc_valid          (bc_valid),
        .bc_leg            (bc_leg),
        .bc_side           (bc_side),
        .bc_shadow         (bc_shadow),
        .bc_row            (bc_row),
        .bc_event          (bc_event),
        .fr_valid          (fr_valid),
        .fr_entry          (fr_entry),
        .untracked         (untracked)
    );

    // Implied lanes
    wire [LANES-1:0] record_queued;

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_lane
            lane #(
                .LANE (k)
            ) u_lane (
                .clk           (clk_core),
                .logic_rst     (logic_rst),
                .port_rst      (port_rst),
                .sweep_busy    (sweep_busy),
                .sweep_addr    (sweep_addr),
                .force_open    (force_open),
                .scan_en       (scan_en),
                .bc_valid      (bc_valid),
                .bc_leg        (bc_leg),
                .bc_side       (bc_side),
                .bc_shadow     (bc_shadow),
                .bc_entry      (bc_row[16*k +: 16]),
                .bc_event      (bc_event),
                .imp_valid     (imp_valid[k]),
                .imp_data      (imp_data[144*k +: 144]),
                .imp_ready     (imp_ready[k]),
                .occupancy     (occupancy[3*k +: 3]),
                .record_queued (record_queued[k])
            );
        end
    endgenerate

    // Status counters
    wire [15:0] ack_dropped_count;
    wire [15:0] order_dropped_count;
    wire [15:0] untracked_count;
    wire [15:0] records_count;

    status #(
        .LANES (LANES)
    ) u_status (
        .clk                 (clk_core),
        .logic_rst           (logic_rst),
        .issued              (issue_valid),
        .ack_dropped         (ack_dropped),
        .order_dropped       (order_dropped),
        .untracked           (untracked),
        .record_queued       (record_queued),
        .issued_count        (issued_count),
        .ack_dropped_count   (ack_dropped_count),
        .order_dropped_count (order_dropped_count),
        .untracked_count     (untracked_count),
        .records_count       (records_count)
    );

    // Register ring
    wire        ring_port_rst;
    wire        ring_logic_rst;
    wire        ring_req;
    wire [3:0]  ring_cmd;
    wire [7:0]  ring_arg0;
    wire [7:0]  ring_arg1;
    wire [15:0] ring_data;
    wire        ring_ack;
    wire [15:0] ring_result;
    wire        core_live_out;

    reset_sync u_ring_reset (
        .clk       (clk_ring),
        .rst_n     (rst_ring_n),
        .port_rst  (ring_port_rst),
        .logic_rst (ring_logic_rst)
    );

    ring_node u_ring_node (
        .clk_ring       (clk_ring),
        .port_rst       (ring_port_rst),
        .logic_rst      (ring_logic_rst),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .ring_req       (ring_req),
        .ring_cmd       (ring_cmd),
        .ring_arg0      (ring_arg0),
        .ring_arg1      (ring_arg1),
        .ring_data      (ring_data),
        .ring_ack       (ring_ack),
        .ring_result    (ring_result),
        .core_live      (core_live_out)
    );

    ring_core_if #(
        .LANES (LANES)
    ) u_ring_core_if (
        .clk               (clk_core),
        .logic_rst         (logic_rst),
        .core_live         (core_live),
        .ring_req          (ring_req),
        .ring_cmd          (ring_cmd),
        .ring_arg0         (ring_arg0),
        .ring_arg1         (ring_arg1),
        .ring_data         (ring_data),
        .ring_ack          (ring_ack),
        .ring_result       (ring_result),
        .core_live_out     (core_live_out),
        .cmd_valid         (cmd_valid),
        .cmd_fw            (cmd_fw),
        .cmd_leg           (cmd_leg),
        .cmd_lane          (cmd_lane),
        .cmd_entry         (cmd_entry),
        .cmd_issued        (cmd_issued),
        .fr_valid          (fr_valid),
        .fr_entry          (fr_entry),
        .force_open        (force_open),
        .cnt_issued        (issued_count),
        .cnt_ack_dropped   (ack_dropped_count),
        .cnt_order_dropped (order_dropped_count),
        .cnt_untracked     (untracked_count),
        .cnt_records       (records_count)
    );

endmodule
