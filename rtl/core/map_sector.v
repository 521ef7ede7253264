// ============================================================================
// map_sector.v  Vote map, fire and suppression of one sector
// ============================================================================

module map_sector #(
    parameter NCURV = 32,
    parameter EDGE  = 0
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire [1:0]           phase,

    input  wire [3:0]           vote_valid,
    input  wire [4*5-1:0]       vote_col,
    input  wire [4*6-1:0]       vote_curv,
    input  wire [4*2-1:0]       vote_spill,

    input  wire [3:0]           below_valid,
    input  wire [4*5-1:0]       below_col,
    input  wire [4*6-1:0]       below_curv,
    input  wire [4*2-1:0]       below_spill,

    input  wire [15:0]          edge_valid,
    input  wire [15:0]          edge_guard,
    input  wire [16*6-1:0]      edge_curv,
    input  wire [16*2-1:0]      edge_spill,

    input  wire [NCURV-1:0]     prev_fired,
    output wire [NCURV-1:0]     last_fired,

    output wire [19:0]          survivor_valid,
    output wire [19:0]          survivor_q4,
    output wire [20*5-1:0]      survivor_col,
    output wire [20*6-1:0]      survivor_curv
);

    // The map is held as the list of its votes. Every fired cell holds a
    // vote of combination 0 or 1 or lies in its upward spill, so those votes
    // are the only places where a survivor is reported. Column spill enters
    // from the sector below as a vote in column -1 whose own cell is not
    // part of this map.
    localparam       EDGE_COL   = (EDGE == 1) ? 0 : (EDGE == 2) ? 31 : 32;
    localparam [5:0] CURV_LIMIT = NCURV[5:0];

    localparam MAIN_VOTES   = (EDGE == 1) ? 12 : 24;
    localparam MAIN_SOURCES = MAIN_VOTES / 2;
    localparam MAIN_COMB    = (EDGE == 1) ? 48'h0000_00FE_A540 : 48'hFEAF_EA54_0540;
    localparam EDGE_COMB    = 32'hFFAA_5500;

    // ------------------------------------------------------------------------
    // Vote capture
    // ------------------------------------------------------------------------

    // Vote 3*c+k is the phase k vote of combination c: {valid, col, curv,
    // curvature spill, column spill}. A vote for the edge column or beyond the
    // last curvature bin is dropped. The votes of the sector below are taken
    // as they leave their pair units and sorted out at the hold. Edge vote
    // 4*c+p is {valid, guard, curv, spill}. The right guard column decides
    // nothing, because suppression only looks at lower columns and the spill
    // only goes up, so its votes are dropped too.
    // The phase-2 votes and the edge votes go to the hold straight from the
    // ports, so the engines start with the next crossing.
    reg  [8*14-1:0]   main_early;
    reg  [8*14-1:0]   below_early;
    reg  [12*14-1:0]  main_vote;
    reg  [12*14-1:0]  below_vote;
    reg  [16*10-1:0]  edge_vote;

    always @(posedge clk) begin : capture
        integer c, k;
        if (rst) begin
            main_early  <= {8*14{1'b0}};
            below_early <= {8*14{1'b0}};
        end else
            for (c = 0; c < 4; c = c + 1)
                for (k = 0; k < 2; k = k + 1)
                    if (phase == k[1:0]) begin
                        main_early[14*(2*c+k) +: 14]  <= main_vote[14*(3*c+2) +: 14];
                        below_early[14*(2*c+k) +: 14] <= below_vote[14*(3*c+2) +: 14];
                    end
    end

    always @* begin : present
        integer c, k, e;
        for (c = 0; c < 4; c = c + 1) begin
            for (k = 0; k < 2; k = k + 1) begin
                main_vote[14*(3*c+k) +: 14]  = main_early[14*(2*c+k) +: 14];
                below_vote[14*(3*c+k) +: 14] = below_early[14*(2*c+k) +: 14];
            end
            main_vote[14*(3*c+2) +: 14] = {
                vote_valid[c] && {1'b0, vote_col[5*c +: 5]} != EDGE_COL[5:0]
                              && vote_curv[6*c +: 6] < CURV_LIMIT,
                vote_col[5*c +: 5], vote_curv[6*c +: 6], vote_spill[2*c +: 2]};
            below_vote[14*(3*c+2) +: 14] = {
                below_valid[c], below_col[5*c +: 5], below_curv[6*c +: 6], below_spill[2*c +: 2]};
        end
        for (e = 0; e < 16; e = e + 1)
            edge_vote[10*e +: 10] = {
                EDGE != 0 && edge_valid[e] && edge_curv[6*e +: 6] < CURV_LIMIT
                          && !(EDGE == 2 && edge_guard[e]),
                edge_guard[e], edge_curv[6*e +: 6], edge_spill[2*e +: 2]};
    end

    // ------------------------------------------------------------------------
    // Hold
    // ------------------------------------------------------------------------

    // All votes of a crossing are present in its phase-2 cycle and are held
    // for the three cycles of the next crossing. Main engine order:
    // own votes of combinations 0 and 1, votes from below of combinations 0
    // and 1, then the same for combinations 2 and 3. Sector 0 has no sector
    // below and takes its own votes only.
    reg  [MAIN_VOTES-1:0]    main_valid;
    reg  [MAIN_VOTES*6-1:0]  main_x;
    reg  [MAIN_VOTES*6-1:0]  main_curv;
    reg  [MAIN_VOTES-1:0]    main_col_spill;
    reg  [MAIN_VOTES-1:0]    main_curv_spill;
    // Sectors 1 and 2 have no side engine and leave these unread.
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [15:0]              side_valid;
    reg  [16*6-1:0]          side_x;
    reg  [16*6-1:0]          side_curv;
    reg  [15:0]              side_col_spill;
    reg  [15:0]              side_curv_spill;
    /* verilator lint_on UNUSEDSIGNAL */

    function integer main_slot;
        input integer pair;
        input         own;
        if (EDGE == 1)
            main_slot = pair;
        else
            main_slot = (pair < 6) ? (own ? pair : pair + 6) : (own ? pair + 6 : pair + 12);
    endfunction

    // Fields as the hold takes them at the end of phase 2. The engines also
    // load their first group's sources from here, one cycle ahead.
    reg  [MAIN_VOTES-1:0]    main_valid_in;
    reg  [MAIN_VOTES*6-1:0]  main_x_in;
    reg  [MAIN_VOTES*6-1:0]  main_curv_in;
    reg  [MAIN_VOTES-1:0]    main_col_spill_in;
    reg  [MAIN_VOTES-1:0]    main_curv_spill_in;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [15:0]              side_valid_in;
    reg  [16*6-1:0]          side_x_in;
    reg  [16*6-1:0]          side_curv_in;
    reg  [15:0]              side_col_spill_in;
    reg  [15:0]              side_curv_spill_in;
    /* verilator lint_on UNUSEDSIGNAL */

    always @* begin : arrive
        integer v, e, m;
        reg [13:0] vote;
        main_valid_in      = {MAIN_VOTES{1'b0}};
        main_x_in          = {MAIN_VOTES*6{1'b0}};
        main_curv_in       = {MAIN_VOTES*6{1'b0}};
        main_col_spill_in  = {MAIN_VOTES{1'b0}};
        main_curv_spill_in = {MAIN_VOTES{1'b0}};
        for (v = 0; v < 12; v = v + 1) begin
            vote = main_vote[14*v +: 14];
            m    = main_slot(v, 1'b1);
            main_valid_in[m]        = vote[13];
            main_x_in[6*m +: 6]     = {1'b0, vote[12:8]} + 6'd1;
            main_curv_in[6*m +: 6]  = vote[7:2];
            main_curv_spill_in[m]   = vote[1];
            main_col_spill_in[m]    = vote[0];
            if (EDGE != 1) begin
                vote = below_vote[14*v +: 14];
                m    = main_slot(v, 1'b0);
                main_valid_in[m]       = vote[13] && vote[12:8] == 5'd31 && vote[0] && vote[7:2] < CURV_LIMIT;
                main_x_in[6*m +: 6]    = 6'd0;
                main_curv_in[6*m +: 6] = vote[7:2];
                main_curv_spill_in[m]  = vote[1];
                main_col_spill_in[m]   = 1'b1;
            end
        end
        for (e = 0; e < 16; e = e + 1) begin
            side_valid_in[e]        = edge_vote[10*e+9];
            side_x_in[6*e +: 6]     = (EDGE == 1) ? {5'd0, !edge_vote[10*e+8]} : 6'd32;
            side_curv_in[6*e +: 6]  = edge_vote[10*e+2 +: 6];
            side_curv_spill_in[e]   = edge_vote[10*e+1];
            side_col_spill_in[e]    = edge_vote[10*e];
        end
    end

    always @(posedge clk) begin : hold
        if (rst) begin
            main_valid <= {MAIN_VOTES{1'b0}};
            side_valid <= 16'b0;
        end else if (phase == 2'd2) begin
            main_valid <= main_valid_in;
            side_valid <= side_valid_in;
        end
    end

    always @(posedge clk) begin : hold_fields
        if (phase == 2'd2) begin
            main_x          <= main_x_in;
            main_curv       <= main_curv_in;
            main_curv_spill <= main_curv_spill_in;
            main_col_spill  <= main_col_spill_in;
            side_x          <= side_x_in;
            side_curv       <= side_curv_in;
            side_curv_spill <= side_curv_spill_in;
            side_col_spill  <= side_col_spill_in;
        end
    end

    // ------------------------------------------------------------------------
    // Fixed fields
    // ------------------------------------------------------------------------

    // Votes from below always sit at x = 0 with the column flag, and the
    // edge votes of sector 3 at x = 32. Those fields are given to the engines
    // as constants so that synthesis drops the relations they decide.
    function [MAIN_VOTES-1:0] below_mask;
        input integer edge_kind;
        integer v;
        begin
            below_mask = {MAIN_VOTES{1'b0}};
            if (edge_kind != 1)
                for (v = 0; v < 12; v = v + 1)
                    below_mask[main_slot(v, 1'b0)] = 1'b1;
        end
    endfunction

    localparam [MAIN_VOTES-1:0] BELOW_VOTES = below_mask(EDGE);

    reg  [MAIN_VOTES*6-1:0]  main_x_fixed;
    reg  [MAIN_VOTES-1:0]    main_col_spill_fixed;
    // Sectors 1 and 2 have no side engine
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [16*6-1:0]          side_x_fixed;
    /* verilator lint_on UNUSEDSIGNAL */

    always @* begin : fixed
        integer v;
        for (v = 0; v < MAIN_VOTES; v = v + 1) begin
            main_x_fixed[6*v +: 6]  = BELOW_VOTES[v] ? 6'd0 : main_x[6*v +: 6];
            main_col_spill_fixed[v] = BELOW_VOTES[v] | main_col_spill[v];
        end
        for (v = 0; v < 16; v = v + 1)
            side_x_fixed[6*v +: 6] = (EDGE == 2) ? 6'd32 : side_x[6*v +: 6];
    end

    // ========================================================================
    // Engines
    // ========================================================================

    // Sector 0 keeps its board-edge and guard columns (x 0 and 1) in the
    // side engine below its main engine, sector 3 its board-edge column
    // (x 32) above. Each engine takes the top column of the one below.
    wire [NCURV-1:0]         main_high, side_high;
    wire [MAIN_SOURCES-1:0]  main_survivor_valid, main_survivor_q4;
    wire [MAIN_SOURCES*5-1:0] main_survivor_col;
    wire [MAIN_SOURCES*6-1:0] main_survivor_curv;
    wire [7:0]               side_survivor_valid, side_survivor_q4;
    wire [8*5-1:0]           side_survivor_col;
    wire [8*6-1:0]           side_survivor_curv;

    map_engine #(
        .NCURV     (NCURV),
        .NVOTE     (MAIN_VOTES),
        .NSOURCE   (MAIN_SOURCES),
        .NBELOW    ((EDGE == 1) ? 0 : 6),
        .COMB      (MAIN_COMB),
        .LOW_X     ((EDGE == 1) ? 2 : 1),
        .HIGH_X    ((EDGE == 2) ? 31 : 32),
        .SURVIVE_X ((EDGE == 1) ? 2 : 1)
    ) main_engine (
        .clk             (clk),
        .rst             (rst),
        .phase           (phase),
        .hold_valid      (main_valid),
        .hold_x          (main_x_fixed),
        .hold_curv       (main_curv),
        .hold_col_spill  (main_col_spill_fixed),
        .hold_curv_spill (main_curv_spill),
        .load_valid      (main_valid_in),
        .load_x          (main_x_in),
        .load_curv       (main_curv_in),
        .load_col_spill  (main_col_spill_in),
        .load_curv_spill (main_curv_spill_in),
        .prev_column     ((EDGE == 1) ? side_high : prev_fired),
        .high_column     (main_high),
        .survivor_valid  (main_survivor_valid),
        .survivor_q4     (main_survivor_q4),
        .survivor_col    (main_survivor_col),
        .survivor_curv   (main_survivor_curv)
    );

    generate
        if (EDGE != 0) begin : side
            map_engine #(
                .NCURV     (NCURV),
                .NVOTE     (16),
                .NSOURCE   (8),
                .COMB      (EDGE_COMB),
                .LOW_X     ((EDGE == 1) ? 0 : 32),
                .HIGH_X    ((EDGE == 1) ? 1 : 32),
                .SURVIVE_X ((EDGE == 1) ? 1 : 32)
            ) side_engine (
                .clk             (clk),
                .rst             (rst),
                .phase           (phase),
                .hold_valid      (side_valid),
                .hold_x          (side_x_fixed),
                .hold_curv       (side_curv),
                .hold_col_spill  (side_col_spill),
                .hold_curv_spill (side_curv_spill),
                .load_valid      (side_valid_in),
                .load_x          (side_x_in),
                .load_curv       (side_curv_in),
                .load_col_spill  (side_col_spill_in),
                .load_curv_spill (side_curv_spill_in),
                .prev_column     ((EDGE == 2) ? main_high : {NCURV{1'b0}}),
                .high_column     (side_high),
                .survivor_valid  (side_survivor_valid),
                .survivor_q4     (side_survivor_q4),
                .survivor_col    (side_survivor_col),
                .survivor_curv   (side_survivor_curv)
            );
        end else begin : no_side
            assign side_high           = {NCURV{1'b0}};
            assign side_survivor_valid = 8'b0;
            assign side_survivor_q4    = 8'b0;
            assign side_survivor_col   = {8*5{1'b0}};
            assign side_survivor_curv  = {8*6{1'b0}};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Survivor slots
    // ------------------------------------------------------------------------

    // Slots 0 to 11 are the main engine's sources, slots 12 to 19 the edge
    // votes 4*c+p of combinations 0 and 1. Unused slots are constant zero.
    assign last_fired     = (EDGE == 2) ? {NCURV{1'b0}} : main_high;
    assign survivor_valid = {side_survivor_valid, {(12-MAIN_SOURCES){1'b0}}, main_survivor_valid};
    assign survivor_q4    = {side_survivor_q4,    {(12-MAIN_SOURCES){1'b0}}, main_survivor_q4};
    assign survivor_col   = {side_survivor_col,   {5*(12-MAIN_SOURCES){1'b0}}, main_survivor_col};
    assign survivor_curv  = {side_survivor_curv,  {6*(12-MAIN_SOURCES){1'b0}}, main_survivor_curv};

endmodule
