// Implied ladder of one spread side from the buy leg's and the sell leg's
// shadow ladders. The first stage matches the two top levels, takes their price
// difference and picks the level that each ladder offers next with what is left
// of it. The second stage prices and sizes the second implied level, clears
// empty levels and saturates prices to the signed 32-bit range, flagging any
// level that was clipped.
module ladder_merge (
    input  wire         clk,
    input  wire         rst,
    input  wire         sweep_busy,
    input  wire         force_open,
    input  wire         scan_en,
    input  wire         first_enable,
    input  wire         second_enable,
    input  wire [127:0] buy_ladder,
    input  wire [127:0] sell_ladder,
    output wire [127:0] merged_ladder,
    output wire         saturated
);

    // ladder fields
    wire [31:0] buy_price_1;
    wire [31:0] buy_quantity_1;
    wire [31:0] buy_price_2;
    wire [31:0] buy_quantity_2;
    wire [31:0] sell_price_1;
    wire [31:0] sell_quantity_1;
    wire [31:0] sell_price_2;
    wire [31:0] sell_quantity_2;

    assign buy_price_1 = buy_ladder[31:0];
    assign buy_quantity_1 = buy_ladder[63:32];
    assign buy_price_2 = buy_ladder[95:64];
    assign buy_quantity_2 = buy_ladder[127:96];
    assign sell_price_1 = sell_ladder[31:0];
    assign sell_quantity_1 = sell_ladder[63:32];
    assign sell_price_2 = sell_ladder[95:64];
    assign sell_quantity_2 = sell_ladder[127:96];

    // first level match
    wire [32:0] buy_excess;
    wire [32:0] sell_excess;
    wire        buy_longer;
    wire        sell_longer;

    assign buy_excess = {1'b0, buy_quantity_1} - {1'b0, sell_quantity_1};
    assign sell_excess = {1'b0, sell_quantity_1} - {1'b0, buy_quantity_1};
    assign buy_longer = sell_excess[32];
    assign sell_longer = buy_excess[32];

    // top level price, 33 bits
    wire [32:0] difference_top;

    assign difference_top = {buy_price_1[31], buy_price_1} - {sell_price_1[31], sell_price_1};

    // stage 1
    wire first_clock;

    clock_gate u_first_gate (
        .clk        (clk),
        .enable     (first_enable),
        .rst        (rst),
        .sweep_busy (sweep_busy),
        .force_open (force_open),
        .scan_en    (scan_en),
        .gclk       (first_clock)
    );

    reg [32:0] level1_difference;
    reg [31:0] level2_buy_price;
    reg [31:0] level2_sell_price;
    reg [31:0] level1_quantity;
    reg [31:0] buy_left;
    reg [31:0] sell_left;
    reg        level1_empty;

    always @(posedge first_clock) begin
        level1_difference <= difference_top;
        level2_buy_price <= buy_longer ? buy_price_1 : buy_price_2;
        level2_sell_price <= sell_longer ? sell_price_1 : sell_price_2;
        level1_quantity <= buy_longer ? sell_quantity_1 : buy_quantity_1;
        buy_left <= buy_longer ? buy_excess[31:0] : buy_quantity_2;
        sell_left <= sell_longer ? sell_excess[31:0] : sell_quantity_2;
        level1_empty <= (buy_quantity_1 == 32'd0) | (sell_quantity_1 == 32'd0);
    end

    // second level and saturation
    // The second level's subtraction waits for this stage because its operands
    // depend on the first level's quantity compare.
    wire [32:0] level2_difference;
    wire [31:0] level2_quantity;
    wire        level2_empty;
    wire        level1_clipped;
    wire        level2_clipped;
    wire [31:0] level1_price;
    wire [31:0] level2_price;

    assign level2_difference = {level2_buy_price[31], level2_buy_price} - {level2_sell_price[31], level2_sell_price};
    assign level2_quantity = (buy_left < sell_left) ? buy_left : sell_left;
    assign level2_empty = level1_empty | (buy_left == 32'd0) | (sell_left == 32'd0);
    assign level1_clipped = level1_difference[32] ^ level1_difference[31];
    assign level2_clipped = level2_difference[32] ^ level2_difference[31];
    assign level1_price = level1_clipped ? {level1_difference[32], {31{~level1_difference[32]}}} : level1_difference[31:0];
    assign level2_price = level2_clipped ? {level2_difference[32], {31{~level2_difference[32]}}} : level2_difference[31:0];

    // stage 2
    wire second_clock;

    clock_gate u_second_gate (
        .clk        (clk),
        .enable     (second_enable),
        .rst        (rst),
        .sweep_busy (sweep_busy),
        .force_open (force_open),
        .scan_en    (scan_en),
        .gclk       (second_clock)
    );

    reg [127:0] merged;
    reg         merged_saturated;

    always @(posedge second_clock) begin
        merged[31:0] <= level1_empty ? 32'd0 : level1_price;
        merged[63:32] <= level1_empty ? 32'd0 : level1_quantity;
        merged[95:64] <= level2_empty ? 32'd0 : level2_price;
        merged[127:96] <= level2_empty ? 32'd0 : level2_quantity;
        merged_saturated <= (~level1_empty & level1_clipped) | (~level2_empty & level2_clipped);
    end

    assign merged_ladder = merged;
    assign saturated = merged_saturated;

endmodule
