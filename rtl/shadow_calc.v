// Shadow stage arithmetic. The slot that an own event acts on, the slot at
// each market level's price and how our quantity there changes are all found
// a cycle earlier. Here the slot's resting and in-flight quantities are
// updated with saturation, and each market level loses our quantity at its
// price, after which empty levels are removed and the levels below move up.
module shadow_calc (
    input  wire [31:0]  price,
    input  wire [15:0]  quantity,
    input  wire [16:0]  negated_quantity,
    input  wire [127:0] market,
    input  wire [127:0] resting,
    input  wire [127:0] inflight,
    input  wire [1:0]   claim,
    input  wire [1:0]   resting_add,
    input  wire [1:0]   resting_take,
    input  wire [1:0]   inflight_add,
    input  wire [1:0]   inflight_take,
    input  wire [1:0]   resting_short,
    input  wire [1:0]   inflight_short,
    input  wire [1:0]   resting_full,
    input  wire [1:0]   inflight_full,
    input  wire [3:0]   level_resting,
    input  wire [3:0]   level_inflight,
    input  wire [1:0]   level_plus,
    input  wire [1:0]   level_minus,
    output wire [127:0] new_resting,
    output wire [127:0] new_inflight,
    output wire [127:0] shadow
);

    // Slot updates
    // Adds and takes of a positive quantity use it as it is. A reduction
    // (quantity 0 or less) is added with its sign to the resting quantity.
    // Sums saturate at 2^32 - 1 and differences stop at 0, by flags found a
    // stage earlier.
    wire [31:0] signed_quantity;
    wire [31:0] slot_price [0:1];
    wire [31:0] slot_resting [0:1];
    wire [31:0] slot_inflight [0:1];

    assign signed_quantity = {{16{quantity[15]}}, quantity};

    genvar s;
    generate
        for (s = 0; s < 2; s = s + 1) begin : g_slot
            wire [31:0] old_resting;
            wire [31:0] old_inflight;
            wire [31:0] resting_sum;
            wire [31:0] inflight_sum;
            wire [31:0] inflight_difference;
            wire        resting_sum_used;
            wire        resting_max;
            wire        resting_kept;
            wire        inflight_sum_used;
            wire        inflight_difference_used;
            wire        inflight_max;
            wire        inflight_kept;

            assign old_resting = resting[64*s+32 +: 32];
            assign old_inflight = inflight[64*s+32 +: 32];
            assign resting_sum = old_resting + signed_quantity;
            assign inflight_sum = old_inflight + signed_quantity;
            assign inflight_difference = old_inflight - signed_quantity;

            assign resting_sum_used = (resting_add[s] & ~resting_full[s]) | (resting_take[s] & ~resting_short[s]);
            assign resting_max = resting_add[s] & resting_full[s];
            assign resting_kept = ~resting_add[s] & ~resting_take[s];
            assign inflight_sum_used = inflight_add[s] & ~inflight_full[s];
            assign inflight_difference_used = inflight_take[s] & ~inflight_short[s];
            assign inflight_max = inflight_add[s] & inflight_full[s];
            assign inflight_kept = ~inflight_add[s] & ~inflight_take[s];

            assign slot_price[s] = claim[s] ? price : resting[64*s +: 32];
            assign slot_resting[s] = ({32{resting_sum_used}} & resting_sum) | {32{resting_max}} | ({32{resting_kept}} & old_resting);
            assign slot_inflight[s] = ({32{inflight_sum_used}} & inflight_sum) | ({32{inflight_difference_used}} & inflight_difference)
                                    | {32{inflight_max}} | ({32{inflight_kept}} & old_inflight);
        end
    endgenerate

    assign new_resting = {slot_resting[1], slot_price[1], slot_resting[0], slot_price[0]};
    assign new_inflight = {slot_inflight[1], slot_price[1], slot_inflight[0], slot_price[0]};

    // Shadow levels
    // The remainder is the market quantity less the old slot quantities,
    // masked to the slot at the level's price, and less the change there. It
    // is summed at once and does not wait for the slot update. A free slot
    // holds no quantity, so OR-ing the two masked slots is their sum. The
    // empty test is the sign of the remainder less one.
    wire [34:0] less_quantity;
    wire [34:0] more_quantity;
    wire [31:0] level_price [0:1];
    wire [31:0] level_quantity [0:1];
    wire        level_empty [0:1];

    assign less_quantity = {{18{negated_quantity[16]}}, negated_quantity};
    assign more_quantity = {{19{quantity[15]}}, quantity};

    genvar l;
    generate
        for (l = 0; l < 2; l = l + 1) begin : g_level
            wire [31:0] market_quantity;
            wire [31:0] own_resting;
            wire [31:0] own_inflight;
            wire [34:0] change;
            wire [34:0] remaining;
            wire [34:0] remaining_less_one;

            assign market_quantity = market[64*l+32 +: 32];
            assign own_resting = ({32{level_resting[2*l]}} & resting[63:32]) | ({32{level_resting[2*l+1]}} & resting[127:96]);
            assign own_inflight = ({32{level_inflight[2*l]}} & inflight[63:32]) | ({32{level_inflight[2*l+1]}} & inflight[127:96]);
            assign change = level_plus[l] ? less_quantity : level_minus[l] ? more_quantity : 35'd0;

            // Two separate sums, so that neither waits for the other
            assign remaining = {3'b000, market_quantity} - {3'b000, own_resting} - {3'b000, own_inflight} + change;
            assign remaining_less_one = {3'b000, market_quantity} + {3'b111, ~own_resting} + {3'b111, ~own_inflight} + change + 35'd1;

            assign level_price[l] = market[64*l +: 32];
            assign level_quantity[l] = remaining[31:0];
            assign level_empty[l] = remaining_less_one[34];
        end
    endgenerate

    // Empty levels removed
    wire [63:0] first_level;
    wire [63:0] second_level;

    assign first_level = {level_quantity[0], level_price[0]};
    assign second_level = {level_quantity[1], level_price[1]};

    assign shadow[63:0] = ~level_empty[0] ? first_level : ~level_empty[1] ? second_level : 64'd0;
    assign shadow[127:64] = (~level_empty[0] & ~level_empty[1]) ? second_level : 64'd0;

endmodule
