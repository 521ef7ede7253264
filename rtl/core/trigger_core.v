// ============================================================================
// trigger_core.v  Pair lookup, maps, sorters and output framer
// ============================================================================

module trigger_core #(
    parameter NCURV         = 32,
    parameter DIFF_BITS     = 8,
    parameter DIFF_SHIFT    = 2,
    parameter FINE_BITS     = 3,
    parameter TABLE_FILE0   = "",
    parameter TABLE_FILE1   = "",
    parameter TABLE_FILE2   = "",
    parameter TABLE_FILE3   = "",
    parameter RELEASE       = 29,
    parameter LAUNCH_CYCLES = 0
) (
    input  wire           clk,
    input  wire           rst,
    input  wire [1:0]     phase,
    input  wire [11:0]    bx,
    input  wire           board_valid,
    input  wire [1:0]     fc_slot,
    input  wire           resync,

    input  wire [287:0]   xb_words,
    input  wire [11:0]    xb_bx,
    input  wire           xb_valid,
    input  wire           xb_good,
    input  wire           run_boundary,
    input  wire [11:0]    run_boundary_bx,

    input  wire           host_valid,
    output wire           host_ready,
    input  wire [1:0]     host_op,
    input  wire [14:0]    host_addr,
    input  wire [17:0]    host_wdata,
    output wire           host_done,
    output wire [1:0]     host_status,
    output wire [17:0]    host_rdata,
    output wire [3:0]     swap_status,
    output wire [7:0]     swap_count,

    output wire [6*4-1:0] lane_bits,
    output wire [3:0]     clock_bits,
    input  wire           park,
    output wire           parked,

    output wire [31:0]    vote_drop,
    output wire [11:0]    drop_bx,
    output reg            record_strobe,
    output reg  [11:0]    record_bx,
    output reg            record_good,
    output reg  [1:0]     record_board_over,
    output reg  [3:0]     record_sector_over,
    output reg  [59:0]    record_candidates,
    output wire [15:0]    late_count,
    output wire [15:0]    missing_count
);

    // ========================================================================
    // Pair lookup
    // ========================================================================
    wire [15:0] vote_valid;
    wire [79:0] vote_col;
    wire [95:0] vote_curv;
    wire [31:0] vote_spill;
    wire [11:0] vote_bx;
    wire        vote_bx_valid;
    wire        vote_bx_good;
    wire [15:0] left_edge_valid,  right_edge_valid;
    wire [15:0] left_edge_guard,  right_edge_guard;
    wire [95:0] left_edge_curv,   right_edge_curv;
    wire [31:0] left_edge_spill,  right_edge_spill;

    pair_array #(
        .NCURV       (NCURV),
        .DIFF_BITS   (DIFF_BITS),
        .DIFF_SHIFT  (DIFF_SHIFT),
        .FINE_BITS   (FINE_BITS),
        .TABLE_FILE0 (TABLE_FILE0),
        .TABLE_FILE1 (TABLE_FILE1),
        .TABLE_FILE2 (TABLE_FILE2),
        .TABLE_FILE3 (TABLE_FILE3)
    ) pairs (
        .clk              (clk),
        .rst              (rst),
        .phase            (phase),
        .xb_words         (xb_words),
        .xb_bx            (xb_bx),
        .xb_valid         (xb_valid),
        .xb_good          (xb_good),
        .resync           (resync),
        .run_boundary     (run_boundary),
        .run_boundary_bx  (run_boundary_bx),
        .host_valid       (host_valid),
        .host_ready       (host_ready),
        .host_op          (host_op),
        .host_addr        (host_addr),
        .host_wdata       (host_wdata),
        .host_done        (host_done),
        .host_status      (host_status),
        .host_rdata       (host_rdata),
        .swap_armed       (swap_status[0]),
        .swap_pending     (swap_status[1]),
        .active_copy      (swap_status[2]),
        .swap_count       (swap_count),
        .swap_late        (swap_status[3]),
        .vote_valid       (vote_valid),
        .vote_col         (vote_col),
        .vote_curv        (vote_curv),
        .vote_spill       (vote_spill),
        .vote_drop        (vote_drop),
        .vote_bx          (vote_bx),
        .vote_bx_valid    (vote_bx_valid),
        .vote_bx_good     (vote_bx_good),
        .drop_bx          (drop_bx),
        .left_edge_valid  (left_edge_valid),
        .left_edge_guard  (left_edge_guard),
        .left_edge_curv   (left_edge_curv),
        .left_edge_spill  (left_edge_spill),
        .right_edge_valid (right_edge_valid),
        .right_edge_guard (right_edge_guard),
        .right_edge_curv  (right_edge_curv),
        .right_edge_spill (right_edge_spill)
    );

    // ========================================================================
    // Maps and sector sorters, sector 0 on the left
    // ========================================================================
    wire [4*NCURV-1:0] last_fired;
    wire [4*20-1:0]    survivor_valid, survivor_q4;
    wire [4*100-1:0]   survivor_col;
    wire [4*120-1:0]   survivor_curv;
    wire [15:0]        cand_valid, cand_q4;
    wire [79:0]        cand_col;
    wire [95:0]        cand_curv;
    wire [3:0]         sector_over;

    genvar sector;
    generate
        for (sector = 0; sector < 4; sector = sector + 1) begin : map
            // A phase copy per sector, one cycle ahead of use
            (* keep *) reg [1:0] sector_phase;

            (* keep *) always @(posedge clk)
                sector_phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;

            map_sector #(
                .NCURV (NCURV),
                .EDGE  (sector == 0 ? 1 : sector == 3 ? 2 : 0)
            ) fill (
                .clk            (clk),
                .rst            (rst),
                .phase          (sector_phase),
                .vote_valid     (vote_valid[4*sector +: 4]),
                .vote_col       (vote_col[20*sector +: 20]),
                .vote_curv      (vote_curv[24*sector +: 24]),
                .vote_spill     (vote_spill[8*sector +: 8]),
                .below_valid    (sector == 0 ? 4'd0  : vote_valid[4*(sector-1) +: 4]),
                .below_col      (sector == 0 ? 20'd0 : vote_col[20*(sector-1) +: 20]),
                .below_curv     (sector == 0 ? 24'd0 : vote_curv[24*(sector-1) +: 24]),
                .below_spill    (sector == 0 ? 8'd0  : vote_spill[8*(sector-1) +: 8]),
                .edge_valid     (sector == 0 ? left_edge_valid : sector == 3 ? right_edge_valid : 16'd0),
                .edge_guard     (sector == 0 ? left_edge_guard : sector == 3 ? right_edge_guard : 16'd0),
                .edge_curv      (sector == 0 ? left_edge_curv  : sector == 3 ? right_edge_curv  : 96'd0),
                .edge_spill     (sector == 0 ? left_edge_spill : sector == 3 ? right_edge_spill : 32'd0),
                .prev_fired     (sector == 0 ? {NCURV{1'b0}} : last_fired[NCURV*(sector-1) +: NCURV]),
                .last_fired     (last_fired[NCURV*sector +: NCURV]),
                .survivor_valid (survivor_valid[20*sector +: 20]),
                .survivor_q4    (survivor_q4[20*sector +: 20]),
                .survivor_col   (survivor_col[100*sector +: 100]),
                .survivor_curv  (survivor_curv[120*sector +: 120])
            );

            // Slots a map unit leaves empty are not sorted
            sector_sort #(
                .USED (sector == 0 ? 20'hFF03F : sector == 3 ? 20'hFFFFF : 20'h00FFF)
            ) sort (
                .clk            (clk),
                .rst            (rst),
                .phase          (sector_phase),
                .survivor_valid (survivor_valid[20*sector +: 20]),
                .survivor_q4    (survivor_q4[20*sector +: 20]),
                .survivor_col   (survivor_col[100*sector +: 100]),
                .survivor_curv  (survivor_curv[120*sector +: 120]),
                .cand_valid     (cand_valid[4*sector +: 4]),
                .cand_q4        (cand_q4[4*sector +: 4]),
                .cand_col       (cand_col[20*sector +: 20]),
                .cand_curv      (cand_curv[24*sector +: 24]),
                .sector_over    (sector_over[sector])
            );
        end
    endgenerate

    // ========================================================================
    // Board sorter
    // ========================================================================
    wire [59:0] board_cand;
    wire [1:0]  board_over;
    wire [3:0]  board_sector_over;

    board_sort board (
        .clk               (clk),
        .rst               (rst),
        .phase             (phase),
        .sector_valid      (cand_valid),
        .sector_q4         (cand_q4),
        .sector_col        (cand_col),
        .sector_curv       (cand_curv),
        .sector_over       (sector_over),
        .board_cand        (board_cand),
        .board_over        (board_over),
        .board_sector_over (board_sector_over)
    );

    // ========================================================================
    // Crossing number and its good bit along the map and sorter pipeline
    // ========================================================================
    // Votes fill slot T; board candidates are valid in slot T + 5.
    reg [11:0] pipe_bx    [0:4];
    reg [4:0]  pipe_valid;
    reg [4:0]  pipe_good;
    integer    stage;

    initial begin
        pipe_valid = 5'd0;
        pipe_good  = 5'd0;
    end

    always @(posedge clk)
        if (rst || resync) begin
            pipe_valid <= 5'd0;
            pipe_good  <= 5'd0;
        end else if (phase == 2'd0) begin
            pipe_bx[0]    <= vote_bx;
            pipe_valid[0] <= vote_bx_valid;
            pipe_good[0]  <= vote_bx_good;
            for (stage = 1; stage < 5; stage = stage + 1) begin
                pipe_bx[stage]    <= pipe_bx[stage - 1];
                pipe_valid[stage] <= pipe_valid[stage - 1];
                pipe_good[stage]  <= pipe_good[stage - 1];
            end
        end

    // Record of the crossing whose board candidates are valid now. In phase 0
    // the crossing pipeline has not yet shifted, so stage 4 holds the
    // crossing of the votes five slots back. A resync drops it with the rest.
    always @(posedge clk) begin
        record_strobe <= phase == 2'd0 && pipe_valid[4] && !rst && !resync;
        if (phase == 2'd0) begin
            record_bx          <= pipe_bx[4];
            record_good        <= pipe_good[4];
            record_board_over  <= board_over;
            record_sector_over <= board_sector_over;
            record_candidates  <= board_cand;
        end
    end

    // ========================================================================
    // Output framer
    // ========================================================================
    out_framer #(
        .RELEASE (RELEASE)
    ) framer (
        .clk           (clk),
        .rst           (rst),
        .clear         (resync),
        .phase         (phase),
        .bx            (bx),
        .board_valid   (board_valid),
        .rotation      ({2'd0, fc_slot} + 4'd4 * LAUNCH_CYCLES[3:0]),
        .park          (park),
        .parked        (parked),
        .cand_strobe   (record_strobe),
        .cand_bx       (record_bx),
        .cand_good     (record_good),
        .board_cand    (record_candidates),
        .board_over    (record_board_over),
        .sector_over   (record_sector_over),
        .lane_bits     (lane_bits),
        .clock_bits    (clock_bits),
        .late_count    (late_count),
        .missing_count (missing_count)
    );

endmodule
