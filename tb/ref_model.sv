// Reference model of betanzos at its ports
package betanzos_ref_pkg;

    localparam int LANES = 6;
    localparam int LEGS = 256;
    localparam int SPREADS = 64;
    localparam int TAGS = 256;

    localparam bit [31:0] PRICE_MAX = 32'h7FFF_FFFF;
    localparam bit [31:0] PRICE_MIN = 32'h8000_0000;

    typedef struct {
        bit [143:0] record;
        longint accept_cycle;
    } expected_t;

    // Ladder fields
    function automatic bit [31:0] level_price(bit [127:0] ladder, int level);
        return ladder[level * 64 +: 32];
    endfunction

    function automatic bit [31:0] level_quantity(bit [127:0] ladder, int level);
        return ladder[level * 64 + 32 +: 32];
    endfunction

    function automatic bit [127:0] make_ladder(bit [31:0] price1, bit [31:0] quantity1,
                                               bit [31:0] price2, bit [31:0] quantity2);
        return {quantity2, price2, quantity1, price1};
    endfunction

    function automatic bit [143:0] make_market(int leg, int side, bit [127:0] ladder);
        bit [143:0] data;
        data = '0;
        data[127:0] = ladder;
        data[135:128] = leg[7:0];
        data[136] = side[0];
        return data;
    endfunction

    function automatic bit [95:0] make_order(int tag, int leg, int side, bit [31:0] price,
                                             int quantity);
        bit [95:0] data;
        data = '0;
        data[31:0] = price;
        data[47:32] = quantity[15:0];
        data[55:48] = leg[7:0];
        data[56] = side[0];
        data[71:64] = tag[7:0];
        return data;
    endfunction

    function automatic bit [15:0] make_ack(int tag, bit reject);
        return {7'd0, reject, tag[7:0]};
    endfunction

    function automatic bit [15:0] make_entry(int spread, int other_leg, bit sell_role);
        return {1'b1, sell_role, other_leg[7:0], spread[5:0]};
    endfunction

    // Own quantities saturate high and stop at zero
    function automatic bit [31:0] add_saturated(bit [31:0] a, bit [31:0] b);
        bit [32:0] sum;
        sum = {1'b0, a} + {1'b0, b};
        return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
    endfunction

    function automatic bit [31:0] subtract_to_zero(bit [31:0] a, bit [31:0] b);
        return (a > b) ? a - b : 32'd0;
    endfunction

    // Implied ladder of two shadow ladders, with the saturation flag in bit 128
    function automatic bit [128:0] merge_ladders(bit [127:0] buy_side, bit [127:0] sell_side);
        bit [127:0] result;
        bit saturated;
        int buy_level;
        int sell_level;
        int out_level;
        bit [31:0] buy_left;
        bit [31:0] sell_left;
        bit [31:0] taken;
        longint difference;
        bit [31:0] price;

        result = '0;
        saturated = 1'b0;
        buy_level = 0;
        sell_level = 0;
        out_level = 0;
        buy_left = level_quantity(buy_side, 0);
        sell_left = level_quantity(sell_side, 0);

        while (out_level < 2 && buy_left != 0 && sell_left != 0) begin
            taken = (buy_left < sell_left) ? buy_left : sell_left;
            difference = longint'($signed(level_price(buy_side, buy_level)))
                       - longint'($signed(level_price(sell_side, sell_level)));
            if (difference > 64'sd2147483647) begin
                price = PRICE_MAX;
                saturated = 1'b1;
            end else if (difference < -64'sd2147483648) begin
                price = PRICE_MIN;
                saturated = 1'b1;
            end else begin
                price = difference[31:0];
            end
            result[out_level * 64 +: 32] = price;
            result[out_level * 64 + 32 +: 32] = taken;
            out_level++;

            buy_left -= taken;
            sell_left -= taken;
            if (buy_left == 0) begin
                buy_level++;
                buy_left = (buy_level < 2) ? level_quantity(buy_side, buy_level) : 32'd0;
            end
            if (sell_left == 0) begin
                sell_level++;
                sell_left = (sell_level < 2) ? level_quantity(sell_side, sell_level) : 32'd0;
            end
        end
        return {saturated, result};
    endfunction

    // Shadow of a market ladder, given our total quantity at each of two slot prices
    function automatic bit [127:0] shadow_of(bit [127:0] market, bit [31:0] price0,
                                             bit [33:0] own0, bit [31:0] price1,
                                             bit [33:0] own1);
        bit [127:0] result;
        int kept;
        bit [31:0] price;
        bit [33:0] quantity;

        result = '0;
        kept = 0;
        for (int level = 0; level < 2; level++) begin
            price = level_price(market, level);
            quantity = {2'b00, level_quantity(market, level)};
            if (quantity != 0) begin
                if (price == price0) begin
                    quantity = (own0 >= quantity) ? 34'd0 : quantity - own0;
                end
                if (price == price1) begin
                    quantity = (own1 >= quantity) ? 34'd0 : quantity - own1;
                end
            end
            if (quantity != 0) begin
                result[kept * 64 +: 32] = price;
                result[kept * 64 + 32 +: 32] = quantity[31:0];
                kept++;
            end
        end
        return result;
    endfunction

    class betanzos_model;

        bit [127:0] market [LEGS][2];
        bit [31:0] slot_price [LEGS][2][2];
        bit [31:0] slot_resting [LEGS][2][2];
        bit [31:0] slot_in_flight [LEGS][2][2];

        bit tag_in_use [TAGS];
        bit tag_tracked [TAGS];
        bit [95:0] tag_order [TAGS];

        bit [15:0] fanout [LEGS][LANES];
        bit [128:0] last_sent [LANES][SPREADS][2];
        bit spread_seen [LANES][SPREADS];

        int unsigned issued;
        int unsigned ack_dropped;
        int unsigned order_dropped;
        int unsigned untracked;
        int unsigned records;
        bit force_open;

        // Records expected from each lane, oldest first. The lanes' queues are
        // kept in an associative array, because Verilator 5.046 mixes up the
        // elements of a fixed array of queues indexed by a variable.
        expected_t expected [int][$];

        // Records are queued for comparison only in exact mode, where the
        // bench knows the order of issue.
        bit exact;

        // Whether a fan-out command with a lane number of LANES or more takes
        // an event number; the bench sets it from the counters it reads.
        bit ignored_lane_issued;

        // An event that leaves its shadow as it was while a spread's implied
        // ladder differs from its last sent one has no stated outcome, so the
        // bench counts these and must not reach them in exact mode.
        int unsigned unspecified;

        function new();
            reset();
        endfunction

        function void reset();
            for (int leg = 0; leg < LEGS; leg++) begin
                for (int side = 0; side < 2; side++) begin
                    market[leg][side] = '0;
                    for (int slot = 0; slot < 2; slot++) begin
                        slot_price[leg][side][slot] = '0;
                        slot_resting[leg][side][slot] = '0;
                        slot_in_flight[leg][side][slot] = '0;
                    end
                end
                for (int lane = 0; lane < LANES; lane++) begin
                    fanout[leg][lane] = '0;
                end
            end
            for (int tag = 0; tag < TAGS; tag++) begin
                tag_in_use[tag] = 1'b0;
                tag_tracked[tag] = 1'b0;
                tag_order[tag] = '0;
            end
            for (int lane = 0; lane < LANES; lane++) begin
                for (int spread = 0; spread < SPREADS; spread++) begin
                    last_sent[lane][spread][0] = '0;
                    last_sent[lane][spread][1] = '0;
                    spread_seen[lane][spread] = 1'b0;
                end
                expected[lane] = {};
            end
            issued = 0;
            ack_dropped = 0;
            order_dropped = 0;
            untracked = 0;
            records = 0;
            force_open = 1'b0;
            exact = 1'b1;
            unspecified = 0;
            ignored_lane_issued = 1'b0;
        endfunction

        function void flush_expected();
            for (int lane = 0; lane < LANES; lane++) begin
                expected[lane] = {};
            end
        endfunction

        // Books
        function bit slot_free(int leg, int side, int slot);
            return slot_resting[leg][side][slot] == 0 && slot_in_flight[leg][side][slot] == 0;
        endfunction

        function int slot_holding(int leg, int side, bit [31:0] price);
            for (int slot = 0; slot < 2; slot++) begin
                if (!slot_free(leg, side, slot) && slot_price[leg][side][slot] == price) begin
                    return slot;
                end
            end
            return -1;
        endfunction

        function bit [127:0] shadow(int leg, int side);
            bit [33:0] own [2];
            for (int slot = 0; slot < 2; slot++) begin
                own[slot] = {2'b00, slot_resting[leg][side][slot]}
                          + {2'b00, slot_in_flight[leg][side][slot]};
            end
            // Two slots hold one price only while one of them is free, so
            // their quantities are simply added.
            if (slot_price[leg][side][0] == slot_price[leg][side][1]) begin
                return shadow_of(market[leg][side], slot_price[leg][side][0], own[0] + own[1],
                                 32'd0, 34'd0);
            end
            return shadow_of(market[leg][side], slot_price[leg][side][0], own[0],
                             slot_price[leg][side][1], own[1]);
        endfunction

        function bit [128:0] implied(int buy_leg, int sell_leg, int side);
            if (side == 0) begin
                return merge_ladders(shadow(buy_leg, 0), shadow(sell_leg, 1));
            end
            return merge_ladders(shadow(buy_leg, 1), shadow(sell_leg, 0));
        endfunction

        // Lanes recompute the spreads of a leg whose shadow changed
        function void recompute(int leg, int side, bit [127:0] shadow_before, int number,
                                longint accept_cycle);
            bit shadow_changed;
            bit [15:0] entry;
            int spread;
            int other;
            int implied_side;
            bit [128:0] result;
            expected_t item;
            shadow_changed = shadow(leg, side) != shadow_before;
            for (int lane = 0; lane < LANES; lane++) begin
                entry = fanout[leg][lane];
                if (entry[15]) begin
                    spread = entry[5:0];
                    other = entry[13:6];
                    if (entry[14]) begin
                        implied_side = 1 - side;
                        result = implied(other, leg, implied_side);
                    end else begin
                        implied_side = side;
                        result = implied(leg, other, implied_side);
                    end
                    if (result[127:0] != last_sent[lane][spread][implied_side][127:0]) begin
                        if (!shadow_changed) begin
                            unspecified++;
                        end else begin
                            if (exact) begin
                                item.record = {result[128], number[7:0], implied_side[0],
                                               spread[5:0], result[127:0]};
                                item.accept_cycle = accept_cycle;
                                expected[lane].push_back(item);
                            end
                            last_sent[lane][spread][implied_side] = result;
                            records++;
                        end
                    end
                end
            end
        endfunction

        // Events at the ports, in issue order
        function void market_update(bit [143:0] data, longint accept_cycle);
            int leg;
            int side;
            int number;
            bit [127:0] old_shadow;
            leg = data[135:128];
            side = data[136];
            number = issued;
            issued++;
            old_shadow = shadow(leg, side);
            market[leg][side] = data[127:0];
            recompute(leg, side, old_shadow, number, accept_cycle);
        endfunction

        function bit own_order(bit [95:0] data, longint accept_cycle);
            int tag;
            int leg;
            int side;
            bit [31:0] price;
            int quantity;
            int slot;
            int number;
            bit [127:0] old_shadow;

            tag = data[71:64];
            leg = data[55:48];
            side = data[56];
            price = data[31:0];
            quantity = $signed(data[47:32]);
            if (tag_in_use[tag]) begin
                order_dropped++;
                return 1'b0;
            end
            number = issued;
            issued++;
            tag_in_use[tag] = 1'b1;
            tag_order[tag] = data;
            old_shadow = shadow(leg, side);

            slot = slot_holding(leg, side, price);
            if (slot < 0 && quantity > 0) begin
                for (int candidate = 1; candidate >= 0; candidate--) begin
                    if (slot_free(leg, side, candidate)) begin
                        slot = candidate;
                    end
                end
                if (slot >= 0) begin
                    slot_price[leg][side][slot] = price;
                end
            end
            tag_tracked[tag] = slot >= 0;
            if (slot < 0) begin
                untracked++;
            end else if (quantity > 0) begin
                slot_in_flight[leg][side][slot] =
                    add_saturated(slot_in_flight[leg][side][slot], quantity);
            end
            recompute(leg, side, old_shadow, number, accept_cycle);
            return 1'b1;
        endfunction

        function bit acknowledge(bit [15:0] data, longint accept_cycle);
            int tag;
            bit reject;
            bit [95:0] order;
            int leg;
            int side;
            bit [31:0] price;
            int quantity;
            int slot;
            int number;
            bit [127:0] old_shadow;

            tag = data[7:0];
            reject = data[8];
            if (!tag_in_use[tag]) begin
                ack_dropped++;
                return 1'b0;
            end
            number = issued;
            issued++;
            tag_in_use[tag] = 1'b0;
            order = tag_order[tag];
            leg = order[55:48];
            side = order[56];
            price = order[31:0];
            quantity = $signed(order[47:32]);
            old_shadow = shadow(leg, side);

            slot = tag_tracked[tag] ? slot_holding(leg, side, price) : -1;
            if (slot >= 0) begin
                if (reject) begin
                    if (quantity > 0) begin
                        slot_in_flight[leg][side][slot] =
                            subtract_to_zero(slot_in_flight[leg][side][slot], quantity);
                    end
                end else if (quantity > 0) begin
                    slot_in_flight[leg][side][slot] =
                        subtract_to_zero(slot_in_flight[leg][side][slot], quantity);
                    slot_resting[leg][side][slot] =
                        add_saturated(slot_resting[leg][side][slot], quantity);
                end else begin
                    slot_resting[leg][side][slot] =
                        subtract_to_zero(slot_resting[leg][side][slot], -quantity);
                end
            end
            recompute(leg, side, old_shadow, number, accept_cycle);
            return 1'b1;
        endfunction

        // Ring commands that the core carries out
        function void fanout_write(int leg, int lane, bit [15:0] entry);
            if (lane >= LANES) begin
                if (ignored_lane_issued) begin
                    issued++;
                end
                return;
            end
            issued++;
            fanout[leg][lane] = entry;
            if (entry[15]) begin
                spread_seen[lane][entry[5:0]] = 1'b1;
            end
        endfunction

        function bit [15:0] fanout_read(int leg, int lane);
            if (lane >= LANES) begin
                if (ignored_lane_issued) begin
                    issued++;
                end
                return 16'd0;
            end
            issued++;
            return fanout[leg][lane];
        endfunction

        function void control_write(bit [7:0] value);
            force_open = value[0];
        endfunction

        function bit [15:0] status(int number);
            case (number)
                0: return issued[15:0];
                1: return ack_dropped[15:0];
                2: return order_dropped[15:0];
                3: return untracked[15:0];
                4: return records[15:0];
                5: return {15'd0, force_open};
                6: return LANES;
                default: return 16'd0;
            endcase
        endfunction

        // Spread lookup
        // A spread is checked at the end of traffic only when exactly two legs
        // name it in the lane, as each other's other leg and in opposite roles.
        function bit spread_legs(int lane, int spread, output int buy_leg, output int sell_leg);
            int count;
            int legs [2];
            bit [15:0] entries [2];
            count = 0;
            buy_leg = -1;
            sell_leg = -1;
            for (int leg = 0; leg < LEGS; leg++) begin
                bit [15:0] entry;
                entry = fanout[leg][lane];
                if (entry[15] && entry[5:0] == spread[5:0]) begin
                    if (count < 2) begin
                        legs[count] = leg;
                        entries[count] = entry;
                    end
                    count++;
                end
            end
            if (count != 2 || legs[0] == legs[1]) begin
                return 1'b0;
            end
            if (entries[0][13:6] != legs[1][7:0] || entries[1][13:6] != legs[0][7:0]) begin
                return 1'b0;
            end
            if (entries[0][14] == entries[1][14]) begin
                return 1'b0;
            end
            buy_leg = entries[0][14] ? legs[1] : legs[0];
            sell_leg = entries[0][14] ? legs[0] : legs[1];
            return 1'b1;
        endfunction

        // Take over the ladders that a lane really sent, after traffic whose
        // order of issue was not known
        function void set_last_sent(int lane, int spread, int side, bit [127:0] ladder);
            last_sent[lane][spread][side] = {1'b0, ladder};
        endfunction

    endclass

endpackage
