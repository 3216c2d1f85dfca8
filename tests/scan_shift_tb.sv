// Scan shift through every chain of the stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int LANES = 6;
    localparam real SHIFT_PERIOD_NS = 10.0;
    localparam int PATTERN_BITS = 384;

    logic                 shift_clock;
    logic                 scan_en;
    logic [CHAINS-1:0]    scan_in;
    wire  [CHAINS-1:0]    scan_out;
    wire                  md_ready;
    wire                  oe_ready;
    wire                  ack_ready;
    wire  [LANES-1:0]     imp_valid;
    wire  [144*LANES-1:0] imp_data;
    wire                  ring_out_valid;
    wire  [7:0]           ring_out_data;

    // Both clocks run at the shift rate. Functional inputs stay at 0 and the
    // resets are released, since the scan path does not use them.
    betanzos dut (
        .clk_core       (shift_clock),
        .rst_core_n     (1'b1),
        .md_valid       (1'b0),
        .md_ready       (md_ready),
        .md_data        (144'd0),
        .oe_valid       (1'b0),
        .oe_ready       (oe_ready),
        .oe_data        (96'd0),
        .ack_valid      (1'b0),
        .ack_ready      (ack_ready),
        .ack_data       (16'd0),
        .imp_valid      (imp_valid),
        .imp_ready      ({LANES{1'b1}}),
        .imp_data       (imp_data),
        .clk_ring       (shift_clock),
        .rst_ring_n     (1'b1),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    initial begin
        shift_clock = 1'b0;
        forever begin
            #(SHIFT_PERIOD_NS / 2.0) shift_clock = 1'b1;
            #(SHIFT_PERIOD_NS / 2.0) shift_clock = 1'b0;
        end
    end

    // Settings
    int max_length;
    int expected_length [CHAINS];

    initial begin
        if (!$value$plusargs("max_length=%d", max_length)) begin
            max_length = 4096;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])) begin
                expected_length[chain] = -1;
            end
        end
    end

    // One shift: scan_in changes after the falling edge, and scan_out is
    // read just before it, from the flops' state after the last rising edge.
    task automatic shift(input logic [CHAINS-1:0] value, output logic [CHAINS-1:0] sampled);
        @(negedge shift_clock);
        sampled = scan_out;
        scan_in = value;
    endtask

    // Pattern: alternating, pairs, a lone zero among ones, then a
    // pseudo-random tail, different for each chain
    function automatic logic pattern_bit(input int chain, input int index);
        logic [15:0] state;
        if (index < 64) return index[0];
        if (index < 128) return index[1];
        if (index < 192) return index != 160;
        state = 16'hACE1 ^ (16'(chain) << 4);
        for (int step = 192; step <= index; step++) begin
            state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        end
        return state[0];
    endfunction

    // Sequence
    int length [CHAINS];
    logic flushed [CHAINS];
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];
    string fault [CHAINS];

    initial begin
        logic [CHAINS-1:0] sampled;
        logic [CHAINS-1:0] value;
        int failures;
        int longest;
        int expected;

        scan_en = 1'b1;
        scan_in = '0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            length[chain] = -1;
            mismatches[chain] = 0;
            first_mismatch[chain] = -1;
            fault[chain] = "";
        end

        // Flush with zeros. Each flop inverts, so a chain then reads
        // (length mod 2) at its output.
        repeat (max_length + 8) shift('0, sampled);
        shift('0, sampled);
        for (int chain = 0; chain < CHAINS; chain++) begin
            flushed[chain] = sampled[chain];
            if ($isunknown(sampled[chain])) begin
                fault[chain] = $sformatf("scan_out is %b after %0d zeros", sampled[chain], max_length + 9);
            end
        end

        // Marker: a single one, counted until it reaches scan_out
        shift('1, sampled);
        for (int cycle = 1; cycle <= max_length + 8; cycle++) begin
            shift('0, sampled);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (fault[chain] != "" || length[chain] >= 0) continue;
                if ($isunknown(sampled[chain])) begin
                    fault[chain] = $sformatf("scan_out is %b %0d cycles after the marker", sampled[chain], cycle);
                end else if (sampled[chain] !== flushed[chain]) begin
                    length[chain] = cycle;
                end
            end
        end
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (fault[chain] != "") continue;
            if (length[chain] < 0) begin
                fault[chain] = $sformatf("the marker did not arrive within %0d cycles", max_length + 8);
            end else if (flushed[chain] !== 1'(length[chain] % 2)) begin
                fault[chain] = $sformatf("reads %b after the flush, but %0d inverting flops give %0d",
                                         flushed[chain], length[chain], length[chain] % 2);
            end else if (expected_length[chain] >= 0 && length[chain] != expected_length[chain]) begin
                fault[chain] = $sformatf("%0d flops, but the stitching lists %0d", length[chain], expected_length[chain]);
            end
            if (length[chain] > longest) longest = length[chain];
        end

        // Pattern through every chain at once. The zeros of the marker step
        // are still in the chain ahead of it.
        for (int cycle = 0; cycle < PATTERN_BITS + longest; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                value[chain] = cycle < PATTERN_BITS ? pattern_bit(chain, cycle) : 1'b0;
            end
            shift(value, sampled);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (fault[chain] != "" || length[chain] < 0) continue;
                expected = cycle - length[chain] >= 0 && cycle - length[chain] < PATTERN_BITS
                         ? pattern_bit(chain, cycle - length[chain]) : 0;
                if (sampled[chain] !== 1'(expected ^ (length[chain] % 2))) begin
                    if (mismatches[chain] == 0) first_mismatch[chain] = cycle - length[chain];
                    mismatches[chain]++;
                end
            end
        end

        // Report
        failures = 0;
        $display("SCAN chain  length  result");
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (fault[chain] == "" && mismatches[chain] != 0) begin
                fault[chain] = $sformatf("%0d of %0d pattern bits wrong, the first at bit %0d",
                                         mismatches[chain], PATTERN_BITS, first_mismatch[chain]);
            end
            if (fault[chain] == "") begin
                $display("SCAN %5d  %6d  pass", chain, length[chain]);
            end else begin
                failures++;
                $display("SCAN %5d  %6s  FAIL: %s", chain, length[chain] < 0 ? "-" : $sformatf("%0d", length[chain]), fault[chain]);
            end
        end
        if (failures != 0) begin
            $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
        end else begin
            $display("SCAN SHIFT PASS: %0d chains", CHAINS);
        end
        $finish;
    end

endmodule
