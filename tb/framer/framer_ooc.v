// ============================================================================
// framer_ooc.v  Output framer with registered inputs for timing
// ============================================================================

// nextpnr leaves paths from unplaced top-level ports untimed, so every input
// is registered here and the paths from phase, rotation and board_valid into
// the lanes, the clock lane and the frame are timed. The outputs are the
// framer's own registers.

module framer_ooc (
    input  wire            clk,
    input  wire            rst,
    input  wire            clear,
    input  wire [1:0]      phase,
    input  wire [11:0]     bx,
    input  wire            board_valid,
    input  wire [3:0]      rotation,
    input  wire            cand_strobe,
    input  wire [11:0]     cand_bx,
    input  wire            cand_good,
    input  wire [4*15-1:0] board_cand,
    input  wire [1:0]      board_over,
    input  wire [3:0]      sector_over,
    output wire [6*4-1:0]  lane_bits,
    output wire [3:0]      clock_bits,
    output wire [15:0]     late_count,
    output wire [15:0]     missing_count
);

    reg            rst_q, clear_q, board_valid_q, cand_strobe_q, cand_good_q;
    reg [1:0]      phase_q, board_over_q;
    reg [3:0]      rotation_q, sector_over_q;
    reg [11:0]     bx_q, cand_bx_q;
    reg [4*15-1:0] board_cand_q;

    always @(posedge clk) begin
        rst_q         <= rst;
        clear_q       <= clear;
        phase_q       <= phase;
        bx_q          <= bx;
        board_valid_q <= board_valid;
        rotation_q    <= rotation;
        cand_strobe_q <= cand_strobe;
        cand_bx_q     <= cand_bx;
        cand_good_q   <= cand_good;
        board_cand_q  <= board_cand;
        board_over_q  <= board_over;
        sector_over_q <= sector_over;
    end

    out_framer framer (
        .clk           (clk),
        .rst           (rst_q),
        .clear         (clear_q),
        .phase         (phase_q),
        .bx            (bx_q),
        .board_valid   (board_valid_q),
        .rotation      (rotation_q),
        .park          (1'b0),
        .parked        (),
        .cand_strobe   (cand_strobe_q),
        .cand_bx       (cand_bx_q),
        .cand_good     (cand_good_q),
        .board_cand    (board_cand_q),
        .board_over    (board_over_q),
        .sector_over   (sector_over_q),
        .lane_bits     (lane_bits),
        .clock_bits    (clock_bits),
        .late_count    (late_count),
        .missing_count (missing_count)
    );

endmodule
