// ============================================================================
// tb_framer.v  Output framer testbench: boundary moves and resets
// ============================================================================

`timescale 1ps/1ps

module tb_framer #(
    parameter         TRACE   = "framer_trace.txt",
    parameter integer RELEASE = 29,
    parameter integer SEED    = 1
);

    localparam integer HALF      = 4158;
    localparam integer ORBIT     = 3564;
    localparam integer LEAD      = 24;
    localparam integer OBSERVE   = 24;
    localparam integer ROTATIONS = 12;
    localparam integer VALIDITY  = 1200;

    // ========================================================================
    // Clock and stimulus
    // ========================================================================
    reg clk = 1'b0;
    always #HALF clk = ~clk;

    reg         rst         = 1'b1;
    reg  [1:0]  phase       = 2'd0;
    reg  [11:0] bx          = 12'd0;
    reg  [3:0]  rotation    = 4'd0;
    reg         board_valid = 1'b1;
    reg         cand_strobe = 1'b0;
    reg  [11:0] cand_bx     = 12'd0;
    reg         cand_good   = 1'b1;
    reg  [59:0] board_cand  = 60'd0;
    reg  [1:0]  board_over  = 2'd0;
    reg  [3:0]  sector_over = 4'd0;

    wire [23:0] lane_bits;
    wire [3:0]  clock_bits;
    wire [15:0] late_count;
    wire [15:0] missing_count;
    wire [23:0] reference_lanes;
    wire [3:0]  reference_clock;
    wire [15:0] reference_late;
    wire [15:0] reference_missing;

    out_framer #(
        .RELEASE (RELEASE)
    ) framer (
        .clk           (clk),
        .rst           (rst),
        .clear         (1'b0),
        .phase         (phase),
        .bx            (bx),
        .board_valid   (board_valid),
        .rotation      (rotation),
        .park          (1'b0),
        .parked        (),
        .cand_strobe   (cand_strobe),
        .cand_bx       (cand_bx),
        .cand_good     (cand_good),
        .board_cand    (board_cand),
        .board_over    (board_over),
        .sector_over   (sector_over),
        .lane_bits     (lane_bits),
        .clock_bits    (clock_bits),
        .late_count    (late_count),
        .missing_count (missing_count)
    );

    // The lanes of the framer before the clock change, with the frame's
    // board_valid bit formed as the valid candidates are, for a cycle-exact
    // comparison. Its clock lane is not used, and it stores board_valid at the
    // write where the framer stores cand_good, so the comparison stops where
    // the two differ.
    out_framer_previous #(
        .RELEASE (RELEASE)
    ) previous (
        .clk           (clk),
        .rst           (rst),
        .clear         (1'b0),
        .phase         (phase),
        .bx            (bx),
        .board_valid   (board_valid),
        .rotation      (rotation),
        .cand_strobe   (cand_strobe),
        .cand_bx       (cand_bx),
        .board_cand    (board_cand),
        .board_over    (board_over),
        .sector_over   (sector_over),
        .lane_bits     (reference_lanes),
        .clock_bits    (reference_clock),
        .late_count    (reference_late),
        .missing_count (reference_missing)
    );

    // ========================================================================
    // Trace and lane comparison
    // ========================================================================
    integer trace;
    integer records      = 0;
    integer lane_errors  = 0;
    integer count_errors = 0;
    reg     compare      = 1'b1;

    always @(negedge clk) begin
        $fwrite(trace, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n",
                records, rst, phase, rotation, bx, lane_bits, clock_bits,
                cand_strobe, cand_bx, board_cand, board_over, sector_over, board_valid, cand_good);
        records = records + 1;
        if (compare && lane_bits !== reference_lanes) begin
            lane_errors = lane_errors + 1;
            if (lane_errors <= 5)
                $display("ERROR record %0d: lanes %h, before the clock change %h",
                         records - 1, lane_bits, reference_lanes);
        end
        if (late_count !== reference_late || missing_count !== reference_missing) begin
            count_errors = count_errors + 1;
            if (count_errors <= 5)
                $display("ERROR record %0d: late %0d missing %0d, before the clock change %0d %0d",
                         records - 1, late_count, missing_count, reference_late, reference_missing);
        end
    end

    // ========================================================================
    // One cycle of stimulus
    // ========================================================================
    // Phase, crossing and candidates advance as in the core. A jump adds
    // steps to the crossing phase, as an alignment of the receiver does.
    integer random_state;

    task step;
        input integer jump;
        input integer reset_level;
        input integer next_rotation;
        input integer validity;
        begin
            @(posedge clk);
            #1;
            rst      = reset_level;
            rotation = next_rotation;
            if (phase == 2'd2)
                bx = (bx == ORBIT - 1) ? 12'd0 : bx + 12'd1;
            phase = (phase + 1 + jump) % 3;

            // Candidates of the crossing four back, held to the next phase 0
            cand_strobe = (phase == 2'd0);
            if (phase == 2'd0) begin
                cand_bx     = (bx >= 4) ? bx - 12'd4 : bx + ORBIT - 4;
                board_cand  = {$random(random_state), $random(random_state)};
                board_over  = $random(random_state);
                sector_over = $random(random_state);
                if (validity)
                    cand_good = ($random(random_state) & 3) != 0;
            end

            // The departure level flips in any cycle of the crossing
            if (validity && ($random(random_state) & 15) == 0)
                board_valid = !board_valid;
        end
    endtask

    // ========================================================================
    // Cases
    // ========================================================================
    // A case holds the old rotation for LEAD to LEAD + 2 cycles, chosen so
    // that the first move falls in cycle (old + new rotation + jump) mod 3 of
    // a crossing and every move meets every cycle, then moves the rotation and
    // the crossing phase skew cycles apart (a negative skew moves the phase
    // first) and observes OBSERVE cycles. Reset mode 1
    // releases a core reset up to four cycles before the first move, mode 2
    // holds it across both moves.
    integer old_rotation;
    integer new_rotation;
    integer jump;
    integer skew;
    integer reset_mode;
    integer cycle;
    integer cases = 0;
    integer lead;
    integer rotation_at;
    integer phase_at;
    integer first_move;
    integer last_move;
    integer reset_from;
    integer reset_to;
    integer level;

    initial begin
        random_state = SEED;
        trace = $fopen(TRACE, "w");
        if (trace == 0) begin
            $display("FAIL tb_framer: cannot open %s", TRACE);
            $finish;
        end

        repeat (8) step(0, 1, 0, 0);
        repeat (LEAD) step(0, 0, 0, 0);

        for (reset_mode = 0; reset_mode < 3; reset_mode = reset_mode + 1)
        for (old_rotation = 0; old_rotation < ROTATIONS; old_rotation = old_rotation + 1)
        for (new_rotation = 0; new_rotation < ROTATIONS; new_rotation = new_rotation + 1)
        for (jump = 0; jump < 3; jump = jump + 1)
        for (skew = -3; skew <= 3; skew = skew + 1) begin
            lead        = LEAD + (old_rotation + new_rotation + jump + 6 - phase - (LEAD + 1) % 3) % 3;
            rotation_at = lead + ((skew < 0) ? -skew : 0);
            phase_at    = lead + ((skew > 0) ? skew : 0);
            first_move  = lead;
            last_move   = lead + ((skew < 0) ? -skew : skew);
            if (reset_mode == 1) begin
                reset_to   = first_move - (old_rotation + new_rotation + jump) % 5;
                reset_from = reset_to - 6;
            end else if (reset_mode == 2) begin
                reset_from = first_move - 3;
                reset_to   = last_move + 2;
            end else begin
                reset_from = -1;
                reset_to   = -1;
            end

            $fwrite(trace, "case %0d %0d %0d %0d %0d %0d\n",
                    records, old_rotation, new_rotation, jump, skew, reset_mode);
            for (cycle = 0; cycle < lead + 3 + OBSERVE; cycle = cycle + 1) begin
                level = (cycle >= reset_from && cycle < reset_to);
                step((cycle == phase_at) ? jump : 0, level,
                     (cycle >= rotation_at) ? new_rotation : old_rotation, 0);
            end
            cases = cases + 1;
        end

        repeat (LEAD) step(0, 0, ROTATIONS - 1, 0);

        // Valid bit per crossing: cand_good drawn for every crossing and the
        // departure level flipped at random cycles, at a steady boundary
        $fwrite(trace, "validity %0d\n", records);
        compare = 1'b0;
        repeat (VALIDITY) step(0, 0, ROTATIONS - 1, 1);
        board_valid = 1'b1;
        cand_good   = 1'b1;
        repeat (LEAD) step(0, 0, ROTATIONS - 1, 0);
        @(posedge clk);
        @(negedge clk);
        #1;
        $fwrite(trace, "end %0d %0d\n", records, cases);
        $fclose(trace);
        if (lane_errors == 0 && count_errors == 0)
            $display("PASS tb_framer: %0d cases, %0d records, lanes equal up to the validity cases",
                     cases, records);
        else
            $display("FAIL tb_framer: %0d lane and %0d counter mismatches in %0d records",
                     lane_errors, count_errors, records);
        $finish;
    end

endmodule
