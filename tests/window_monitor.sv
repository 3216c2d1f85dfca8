// Port traffic and force-open times for the power windows, bound into betanzos
module window_monitor (
    input wire       clk_core,
    input wire       force_open,
    input wire       md_valid,
    input wire       md_ready,
    input wire       oe_valid,
    input wire       oe_ready,
    input wire       ack_valid,
    input wire       ack_ready,
    input wire [5:0] imp_valid,
    input wire [5:0] imp_ready
);

    string case_name;
    longint core_edges;
    longint case_edges;
    bit open_seen;
    bit open_last;
    realtime first_taken;
    realtime last_taken;
    realtime last_record;
    int taken;
    int records;

    initial begin
        case_name = "";
        core_edges = 0;
        case_edges = 0;
        open_seen = 1'b0;
        open_last = 1'b0;
        taken = 0;
        records = 0;
    end

    function automatic void report_open_interval(input realtime now);
        $display("WINDOW traffic while open: %0d events taken, first %0.3f ns, last %0.3f ns", taken,
                 first_taken, last_taken);
        $display("WINDOW records while open: %0d, last %0.3f ns", records, last_record);
        $display("WINDOW force open falls at %0.3f ns", now);
    endfunction

    // The bench starts a case on a rising edge, so the name is sampled on the
    // falling edge to avoid a race with it.
    always @(negedge clk_core) begin
        if (betanzos_tb.case_name != case_name) begin
            case_name = betanzos_tb.case_name;
            case_edges = 0;
            $display("WINDOW case \"%s\" seen at edge %0d, %0.3f ns", case_name, core_edges, $realtime);
        end
    end

    always @(posedge clk_core) begin
        core_edges = core_edges + 1;
        case_edges = case_edges + 1;

        // Force-open interval
        if (force_open && !open_last) begin
            $display("WINDOW force open rises at %0.3f ns", $realtime);
            open_seen = 1'b1;
            taken = 0;
            records = 0;
        end
        if (!force_open && open_last) begin
            report_open_interval($realtime);
        end
        open_last = force_open;

        // Events and records while open
        if (force_open) begin
            if ((md_valid && md_ready) || (oe_valid && oe_ready) || (ack_valid && ack_ready)) begin
                if (taken == 0) begin
                    first_taken = $realtime;
                end
                last_taken = $realtime;
                taken++;
            end
            if ((imp_valid & imp_ready) != '0) begin
                last_record = $realtime;
                records++;
            end
        end

        // Full-rate count window of the sustained test
        if (case_name == "full rate on distinct legs") begin
            if (case_edges == 300) begin
                $display("WINDOW full-rate count starts at %0.3f ns", $realtime);
            end
            if (case_edges == 1100) begin
                $display("WINDOW full-rate count ends at %0.3f ns", $realtime);
            end
        end
    end

    final begin
        if (force_open) begin
            report_open_interval($realtime);
        end
        if (!open_seen) begin
            $display("WINDOW force open never set");
        end
    end

endmodule

bind betanzos window_monitor u_window_monitor (
    .clk_core   (clk_core),
    .force_open (force_open),
    .md_valid   (md_valid),
    .md_ready   (md_ready),
    .oe_valid   (oe_valid),
    .oe_ready   (oe_ready),
    .ack_valid  (ack_valid),
    .ack_ready  (ack_ready),
    .imp_valid  (imp_valid),
    .imp_ready  (imp_ready)
);
