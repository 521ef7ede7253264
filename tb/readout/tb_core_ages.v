// ============================================================================
// tb_core_ages.v  Crossing ages of the trigger core's record outputs
// ============================================================================

`timescale 1ps/1ps

module tb_core_ages #(
    parameter integer LINK_AGE   = 4,
    parameter integer DROP_AGE   = 7,
    parameter integer RECORD_AGE = 12
);

    localparam integer ORBIT = 3564;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #4158 clk = !clk;

    function [11:0] orbit_minus;
        input [11:0] a;
        input integer b;
        orbit_minus = (a >= b) ? a - b : a + ORBIT - b;
    endfunction

    // ========================================================================
    // Crossing timing from link_timing, one BC0 after reset, then RESYNC and
    // BC0 in one word, which moves the crossing counter
    // ========================================================================
    localparam integer RESYNC_WORD = 90;

    reg  [1:0]  word_count = 2'd0;
    reg  [7:0]  words      = 8'd0;
    wire        fc_strobe  = word_count == 2'd0;
    wire [3:0]  fc_flags   = (words == 8'd20) ? 4'b0100 :
                             (words == RESYNC_WORD) ? 4'b0110 : 4'b0000;
    wire [1:0]  phase;
    wire [11:0] bx;
    wire        timing_valid, l1a, bc0, resync, run_boundary;
    wire [11:0] cmd_crossing, read_crossing;
    wire [1:0]  fc_slot;
    wire [7:0]  bc0_errors;

    always @(posedge clk) begin
        word_count <= (word_count == 2'd2) ? 2'd0 : word_count + 2'd1;
        if (fc_strobe && words != 8'hff)
            words <= words + 8'd1;
    end

    link_timing timing (
        .clk           (clk),
        .rst           (rst),
        .fc_aligned    (1'b1),
        .fc_strobe     (fc_strobe),
        .fc_good       (1'b1),
        .fc_flags      (fc_flags),
        .fc_offset     (2'd0),
        .counter_clear (1'b0),
        .phase         (phase),
        .bx            (bx),
        .timing_valid  (timing_valid),
        .l1a           (l1a),
        .bc0           (bc0),
        .resync        (resync),
        .run_boundary  (run_boundary),
        .cmd_crossing  (cmd_crossing),
        .read_crossing (read_crossing),
        .fc_slot       (fc_slot),
        .bc0_errors    (bc0_errors)
    );

    // The crossing-buffer read registers of link_top, with a good bit that
    // follows a pattern of the crossing number
    function good_of;
        input [11:0] crossing;
        good_of = (crossing % 5) != 2 && (crossing % 7) != 3;
    endfunction

    reg  [11:0] xb_bx    = 12'd0;
    reg         xb_valid = 1'b0;
    reg         xb_good  = 1'b0;

    always @(posedge clk)
        if (rst) begin
            xb_bx    <= 12'd0;
            xb_valid <= 1'b0;
            xb_good  <= 1'b0;
        end else if (phase == 2'd2) begin
            xb_bx    <= read_crossing;
            xb_valid <= timing_valid;
            xb_good  <= timing_valid & good_of(read_crossing);
        end

    wire [31:0] vote_drop;
    wire [11:0] drop_bx;
    wire        record_strobe;
    wire [11:0] record_bx;
    wire        record_good;
    wire [1:0]  record_board_over;
    wire [3:0]  record_sector_over;
    wire [59:0] record_candidates;
    wire        host_ready, host_done;
    wire [1:0]  host_status;
    wire [17:0] host_rdata;
    wire [3:0]  swap_status;
    wire [7:0]  swap_count;
    wire [23:0] lane_bits;
    wire [3:0]  clock_bits;
    wire [15:0] late_count, missing_count;

    trigger_core core (
        .clk                (clk),
        .rst                (rst),
        .phase              (phase),
        .bx                 (bx),
        .board_valid        (1'b1),
        .fc_slot            (2'd0),
        .resync             (resync),
        .xb_words           (288'd0),
        .xb_bx              (xb_bx),
        .xb_valid           (xb_valid),
        .xb_good            (xb_good),
        .run_boundary       (1'b0),
        .run_boundary_bx    (12'd0),
        .host_valid         (1'b0),
        .host_ready         (host_ready),
        .host_op            (2'd0),
        .host_addr          (15'd0),
        .host_wdata         (18'd0),
        .host_done          (host_done),
        .host_status        (host_status),
        .host_rdata         (host_rdata),
        .swap_status        (swap_status),
        .swap_count         (swap_count),
        .lane_bits          (lane_bits),
        .clock_bits         (clock_bits),
        .park               (1'b0),
        .parked             (),
        .vote_drop          (vote_drop),
        .drop_bx            (drop_bx),
        .record_strobe      (record_strobe),
        .record_bx          (record_bx),
        .record_good        (record_good),
        .record_board_over  (record_board_over),
        .record_sector_over (record_sector_over),
        .record_candidates  (record_candidates)
        ,.late_count        (late_count)
        ,.missing_count     (missing_count)
    );

    // ========================================================================
    // Checks where l1_pipeline samples
    // ========================================================================
    integer errors  = 0;
    integer strobes = 0;
    integer drops   = 0;
    integer links   = 0;
    integer record_age = 0;
    integer after_resync = 0;
    integer resync_cycle = -1;
    integer goods   = 0;
    integer cycle   = 0;

    // A record of a crossing read before the resync would carry its old
    // number and fail the age check. The words presented in the crossing of
    // the resync were read before it, and drop counts follow their crossing
    // number through the counter's move, so neither is checked there.
    wire drop_shadow = resync || (resync_cycle >= 0 && cycle <= resync_cycle + 3 * DROP_AGE);

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (resync)
            resync_cycle = cycle;
    end

    always @(posedge clk)
        if (!rst) begin
            // The pipeline takes records from seven crossings before its row
            // write up to the row write itself
            if (record_strobe) begin
                strobes = strobes + 1;
                if (strobes == 1)
                    record_age = (bx - record_bx + ORBIT) % ORBIT;
                if (phase != 2'd1 || record_bx != orbit_minus(bx, record_age) ||
                    record_age > RECORD_AGE || record_age + 7 < RECORD_AGE) begin
                    errors = errors + 1;
                    if (errors < 10)
                        $display("ERROR record of bx %0d in phase %0d of bx %0d", record_bx, phase, bx);
                end
                if (record_good !== good_of(record_bx)) begin
                    errors = errors + 1;
                    if (errors < 10)
                        $display("ERROR good bit %b in the record of bx %0d", record_good, record_bx);
                end
                goods = goods + record_good;
                if (resync_cycle >= 0)
                    after_resync = after_resync + 1;
            end
            if (phase == 2'd0 && xb_valid && !resync) begin
                links = links + 1;
                if (xb_bx != orbit_minus(bx, LINK_AGE)) begin
                    errors = errors + 1;
                    if (errors < 10)
                        $display("ERROR link words of bx %0d in bx %0d", xb_bx, bx);
                end
                if (cmd_crossing != orbit_minus(bx, 2)) begin
                    errors = errors + 1;
                    if (errors < 10)
                        $display("ERROR command crossing %0d in bx %0d", cmd_crossing, bx);
                end
            end
            if (phase == 2'd0 && strobes > 0 && !drop_shadow) begin
                drops = drops + 1;
                if (drop_bx != orbit_minus(bx, DROP_AGE)) begin
                    errors = errors + 1;
                    if (errors < 10)
                        $display("ERROR drop count of bx %0d in bx %0d", drop_bx, bx);
                end
            end
        end

    // Runs until 30 records are checked, and ends at the first error
    integer cycles = 0;

    initial begin
        repeat (12) @(posedge clk);
        rst <= 1'b0;
        while (cycles < 3 * 200 && errors == 0 && (strobes < 30 || drops < 30 || links < 30 || after_resync < 30)) begin
            @(posedge clk);
            cycles = cycles + 1;
        end
        if (strobes < 30 || drops < 30 || links < 30 || after_resync < 30 || goods == 0 || goods == strobes) begin
            errors = errors + 1;
            $display("ERROR only %0d records (%0d after the resync, %0d good), %0d drop counts, %0d link words",
                     strobes, after_resync, goods, drops, links);
        end
        $display("records %0d, %0d after the resync, %0d good, drop counts %0d, link words %0d: ages %0d, %0d and %0d crossings, row write at %0d",
                 strobes, after_resync, goods, drops, links, record_age, DROP_AGE, LINK_AGE, RECORD_AGE);
        if (errors == 0)
            $display("PASS tb_core_ages");
        else
            $display("FAIL tb_core_ages: %0d errors", errors);
        $finish;
    end

endmodule
