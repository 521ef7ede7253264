// ============================================================================
// map_engine.v  Fire and suppression over a held vote list
// ============================================================================

module map_engine #(
    parameter NCURV     = 32,
    parameter NVOTE     = 24,
    parameter NSOURCE   = 12,
    parameter NBELOW    = 0,
    parameter COMB      = 48'h0,
    parameter LOW_X     = 1,
    parameter HIGH_X    = 32,
    parameter SURVIVE_X = 1
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire [1:0]              phase,

    input  wire [NVOTE-1:0]        hold_valid,
    input  wire [NVOTE*6-1:0]      hold_x,
    input  wire [NVOTE*6-1:0]      hold_curv,
    input  wire [NVOTE-1:0]        hold_col_spill,
    input  wire [NVOTE-1:0]        hold_curv_spill,

    input  wire [NVOTE-1:0]        load_valid,
    input  wire [NVOTE*6-1:0]      load_x,
    input  wire [NVOTE*6-1:0]      load_curv,
    input  wire [NVOTE-1:0]        load_col_spill,
    input  wire [NVOTE-1:0]        load_curv_spill,

    input  wire [NCURV-1:0]        prev_column,
    output reg  [NCURV-1:0]        high_column,

    output reg  [NSOURCE-1:0]      survivor_valid,
    output wire [NSOURCE-1:0]      survivor_q4,
    output wire [NSOURCE*5-1:0]    survivor_col,
    output wire [NSOURCE*6-1:0]    survivor_curv
);

    // Cells are addressed by x = column + 1, so the column below the sector
    // is x = 0. Each source (a vote of combination 0 or 1) owns the 2 by 2
    // block of cells that its spill can set. A block holds at most one
    // survivor, the first fired cell in the order (x, k), (x, k+1),
    // (x+1, k), (x+1, k+1), because each of those is an earlier neighbor of
    // every later one. The sources are worked in three groups, one per
    // cycle, so the relation logic is built once per lane.
    // The last NBELOW sources are votes of the sector below, all at x = 0
    // with the column flag. They get lanes of their own, so those lanes see
    // constant columns and lose most of their window.
    localparam NOWN        = NSOURCE - NBELOW;
    localparam NLANE_OWN   = (NOWN + 2) / 3;
    localparam NLANE_BELOW = (NBELOW + 2) / 3;
    localparam NLANE       = NLANE_OWN + NLANE_BELOW;
    localparam NWIN        = 12;

    // Source of a lane in a group, NSOURCE when the lane is idle
    function integer lane_source;
        input integer group;
        input integer lane;
        begin
            if (lane < NLANE_OWN)
                lane_source = group * NLANE_OWN + lane;
            else
                lane_source = NOWN + group * NLANE_BELOW + lane - NLANE_OWN;
            if ((lane < NLANE_OWN && lane_source >= NOWN) || lane_source >= NSOURCE)
                lane_source = NSOURCE;
        end
    endfunction

    // Votes of each combination, and the sources
    function [NVOTE-1:0] comb_mask;
        input [1:0] comb;
        integer vote;
        begin
            comb_mask = {NVOTE{1'b0}};
            for (vote = 0; vote < NVOTE; vote = vote + 1)
                comb_mask[vote] = COMB[2 * vote +: 2] == comb;
        end
    endfunction

    localparam [NVOTE-1:0] MASK0       = comb_mask(2'd0);
    localparam [NVOTE-1:0] MASK1       = comb_mask(2'd1);
    localparam [NVOTE-1:0] MASK2       = comb_mask(2'd2);
    localparam [NVOTE-1:0] MASK3       = comb_mask(2'd3);
    localparam [NVOTE-1:0] SOURCE_MASK = {{(NVOTE-NSOURCE){1'b0}}, {NSOURCE{1'b1}}};

    // Window cell w = 4 * (dx + 1) + (dy + 1), dx = -1..1, dy = -1..2
    function integer win;
        input integer dx;
        input integer dy;
        win = 4 * (dx + 1) + (dy + 1);
    endfunction

    // ------------------------------------------------------------------------
    // Group sequence
    // ------------------------------------------------------------------------

    // The held list is valid in phases 0 to 2, and group g is related in
    // the cycle of phase g. Each engine keeps its own copies of the group,
    // loaded one cycle ahead, to keep the fan-out of the phase low.
    wire [1:0]         next_group = (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    reg  [1:0]         relate_group;
    reg  [2*NLANE-1:0] lane_group;

    (* keep *) always @(posedge clk)
        relate_group <= next_group;

    // One more copy per lane, for the earlier-vote masks
    (* keep *) always @(posedge clk) begin : lane_groups
        integer lane;
        for (lane = 0; lane < NLANE; lane = lane + 1)
            lane_group[2*lane +: 2] <= next_group;
    end

    // ========================================================================
    // Lane sources
    // ========================================================================

    // Each lane's source and its steps are registered in the cycle before
    // its group is related, so the compares start from local registers.
    // Group 0 is related in phase 0, right after the hold loads, so its
    // sources come from the fields the hold is taking. The select is one
    // more group copy per lane, one group ahead of the phase.
    reg  [2*NLANE-1:0]  load_group;
    reg  [NLANE-1:0]    relate_valid;
    reg  [NLANE*6-1:0]  relate_x;
    reg  [NLANE*24-1:0] relate_x_steps;
    reg  [NLANE*6-1:0]  relate_curv;
    reg  [NLANE*30-1:0] relate_curv_steps;
    reg  [NLANE-1:0]    relate_col_spill;
    reg  [NLANE-1:0]    relate_curv_spill;

    (* keep *) always @(posedge clk) begin : load_groups
        integer lane;
        for (lane = 0; lane < NLANE; lane = lane + 1)
            load_group[2*lane +: 2] <= (next_group == 2'd2) ? 2'd0 : next_group + 2'd1;
    end

    always @(posedge clk) begin : lane_load
        integer lane, g, source;
        reg       valid, col_spill, curv_spill;
        reg [5:0] x, curv;
        for (lane = 0; lane < NLANE; lane = lane + 1) begin
            valid      = 1'b0;
            x          = 6'd0;
            curv       = 6'd0;
            col_spill  = 1'b0;
            curv_spill = 1'b0;
            for (g = 0; g < 3; g = g + 1)
                if (load_group[2*lane +: 2] == g[1:0] && lane_source(g, lane) < NSOURCE) begin
                    source = lane_source(g, lane);
                    if (g == 0) begin
                        valid      = load_valid[source];
                        x          = load_x[6*source +: 6];
                        curv       = load_curv[6*source +: 6];
                        col_spill  = load_col_spill[source];
                        curv_spill = load_curv_spill[source];
                    end else begin
                        valid      = hold_valid[source];
                        x          = hold_x[6*source +: 6];
                        curv       = hold_curv[6*source +: 6];
                        col_spill  = hold_col_spill[source];
                        curv_spill = hold_curv_spill[source];
                    end
                end
            relate_valid[lane]        <= rst ? 1'b0 : valid;
            relate_x[6*lane +: 6]     <= x;
            relate_curv[6*lane +: 6]  <= curv;
            relate_x_steps[24*lane +: 24]    <= {x + 6'd1, x, x - 6'd1, x - 6'd2};
            relate_curv_steps[30*lane +: 30] <= {curv + 6'd2, curv + 6'd1, curv, curv - 6'd1, curv - 6'd2};
            relate_col_spill[lane]    <= col_spill;
            relate_curv_spill[lane]   <= curv_spill;
        end
    end

    // ========================================================================
    // Relate: each lane's source against every vote
    // ========================================================================

    // Vectors over the votes per lane: col_near[4 * lane + d] for
    // x_source - x_vote = d - 1 (d = 0..3) and row_near[5 * lane + d] for
    // k_source - k_vote = d - 2 (d = 0..4), both cleared for an invalid vote,
    // and earlier for a source vote ahead of the lane's source.
    // Each stage is written as one clocked process with local temporaries,
    // which keeps event-driven simulation to one evaluation per cycle.
    reg  [NLANE-1:0]          cover_valid;
    reg  [NLANE*6-1:0]        cover_x;
    reg  [NLANE*6-1:0]        cover_curv;
    reg  [NLANE-1:0]          cover_col_spill;
    reg  [NLANE-1:0]          cover_curv_spill;
    reg  [NLANE*NVOTE*4-1:0]  col_near;
    reg  [NLANE*NVOTE*5-1:0]  row_near;
    reg  [NLANE*NVOTE-1:0]    earlier;
    reg  [NVOTE-1:0]          vote_col_spill;
    reg  [NVOTE-1:0]          vote_curv_spill;
    reg  [1:0]                cover_group;

    always @(posedge clk) begin : relate
        integer lane, v, d, source;
        reg [NLANE*NVOTE*4-1:0]   col_near_now;
        reg [NLANE*NVOTE*5-1:0]   row_near_now;
        reg [NLANE*NVOTE-1:0]     earlier_now;

        // The source's steps are taken modulo 64, so x_source - x_vote = d - 1
        // holds exactly when x_source + 1 - d equals x_vote, and each relation
        // is one compare of a lane register with a held field.
        for (lane = 0; lane < NLANE; lane = lane + 1) begin
            source = 3 * NSOURCE;
            for (v = 0; v < 3; v = v + 1)
                if (lane_group[2*lane +: 2] == v[1:0] && lane_source(v, lane) < NSOURCE)
                    source = lane_source(v, lane);
            for (v = 0; v < NVOTE; v = v + 1) begin
                for (d = 0; d < 4; d = d + 1)
                    col_near_now[(4*lane+d)*NVOTE+v] = hold_valid[v] &&
                        relate_x_steps[24*lane + 6*(3-d) +: 6] == hold_x[6*v +: 6];
                for (d = 0; d < 5; d = d + 1)
                    row_near_now[(5*lane+d)*NVOTE+v] =
                        relate_curv_steps[30*lane + 6*(4-d) +: 6] == hold_curv[6*v +: 6];
                earlier_now[NVOTE*lane+v] = v < source;
            end
        end

        cover_valid      <= rst ? {NLANE{1'b0}} : relate_valid;
        cover_x          <= relate_x;
        cover_curv       <= relate_curv;
        cover_col_spill  <= relate_col_spill;
        cover_curv_spill <= relate_curv_spill;
        col_near         <= col_near_now;
        row_near         <= row_near_now;
        earlier          <= earlier_now;
        vote_col_spill   <= hold_col_spill;
        vote_curv_spill  <= hold_curv_spill;
        cover_group      <= relate_group;
    end

    // ========================================================================
    // Cover: vote bits, fire and four-of-four of the window cells
    // ========================================================================

    // A vote sets the window cell (dx, dy) when the cell is its own cell or
    // lies across a flagged edge. Window cells outside the engine's columns
    // or the curvature range never fire here; the column below is taken from
    // prev_column after the last group.

    function at_least_three;
        input [3:0] hit;
        at_least_three = (hit[0] && hit[1] && (hit[2] || hit[3]))
                      || (hit[2] && hit[3] && (hit[0] || hit[1]));
    endfunction

    reg  [NLANE-1:0]       pick_valid;
    reg  [NLANE*6-1:0]     pick_x;
    reg  [NLANE*6-1:0]     pick_curv;
    reg  [NLANE-1:0]       pick_col_spill;
    reg  [NLANE-1:0]       pick_curv_spill;
    reg  [NLANE*NWIN-1:0]  fired;
    reg  [NLANE*4-1:0]     quad;
    reg  [NLANE*4-1:0]     duplicate;
    reg  [1:0]             pick_group;

    always @(posedge clk) begin : cover_cells
        integer lane, dx, dy;
        reg [3:0] hit;
        reg [6:0] cell_x, cell_k;
        reg       cell_ok;
        reg [NVOTE-1:0] sets, col_set, row_set;
        reg [6:0] step_x, step_k;
        reg [NLANE*NWIN-1:0]  fired_now;
        reg [NLANE*4-1:0]     quad_now;
        reg [NLANE*4-1:0]     duplicate_now;
        for (lane = 0; lane < NLANE; lane = lane + 1)
            for (dx = -1; dx <= 1; dx = dx + 1)
                for (dy = -1; dy <= 2; dy = dy + 1) begin
                    step_x = dx[6:0];
                    step_k = dy[6:0];
                    cell_x = {1'b0, cover_x[6*lane +: 6]} + step_x;
                    cell_k = {1'b0, cover_curv[6*lane +: 6]} + step_k;
                    cell_ok = cover_valid[lane] && cell_x <= HIGH_X && {25'd0, cell_k} < NCURV
                           && (LOW_X == 0 || cell_x >= LOW_X);
                    col_set = col_near[(4*lane+1-dx)*NVOTE +: NVOTE]
                            | (vote_col_spill & col_near[(4*lane+2-dx)*NVOTE +: NVOTE]);
                    row_set = row_near[(5*lane+2-dy)*NVOTE +: NVOTE]
                            | (vote_curv_spill & row_near[(5*lane+3-dy)*NVOTE +: NVOTE]);
                    sets    = col_set & row_set;
                    hit     = {|(sets & MASK3), |(sets & MASK2), |(sets & MASK1), |(sets & MASK0)};
                    if (dx >= 0 && dy >= 0 && dy <= 1)
                        duplicate_now[4*lane + 2*dx + dy] =
                            |(sets & earlier[NVOTE*lane +: NVOTE] & SOURCE_MASK);
                    fired_now[NWIN*lane + win(dx, dy)] = cell_ok && at_least_three(hit);
                    if (dx >= 0 && dy >= 0 && dy <= 1)
                        quad_now[4*lane + 2*dx + dy] = &hit;
                end

        pick_valid      <= rst ? {NLANE{1'b0}} : cover_valid;
        pick_x          <= cover_x;
        pick_curv       <= cover_curv;
        pick_col_spill  <= cover_col_spill;
        pick_curv_spill <= cover_curv_spill;
        fired           <= fired_now;
        quad            <= quad_now;
        duplicate       <= duplicate_now;
        pick_group      <= cover_group;
    end

    // ========================================================================
    // Pick: first fired cell of each block and its earlier neighbors
    // ========================================================================

    // Block cell i = 2 * dx + dy. Its earlier neighbors in the window are
    // listed as window cells; cells in the column below are added later.
    function [11:0] earlier_cells;
        input integer i;
        case (i)
            0:       earlier_cells = (12'd1 << win(-1, -1)) | (12'd1 << win(-1, 0)) |
                                     (12'd1 << win(-1, 1))  | (12'd1 << win(0, -1));
            1:       earlier_cells = (12'd1 << win(-1, 0))  | (12'd1 << win(-1, 1)) |
                                     (12'd1 << win(-1, 2))  | (12'd1 << win(0, 0));
            2:       earlier_cells = (12'd1 << win(0, -1))  | (12'd1 << win(0, 0))  |
                                     (12'd1 << win(0, 1))   | (12'd1 << win(1, -1));
            default: earlier_cells = (12'd1 << win(0, 0))   | (12'd1 << win(0, 1))  |
                                     (12'd1 << win(0, 2))   | (12'd1 << win(1, 0));
        endcase
    endfunction

    reg  [NSOURCE-1:0]    slot_live;
    reg  [NSOURCE-1:0]    slot_low;
    reg  [NSOURCE-1:0]    slot_quad;
    reg  [NSOURCE*5-1:0]  slot_col;
    reg  [NSOURCE*6-1:0]  slot_curv;
    reg  [NCURV-1:0]      column_sum;

    // Each lane's result goes to the slot of its source
    always @(posedge clk) begin : pick
        integer lane, i, n, g, source;
        reg [NLANE-1:0]   lane_live;
        reg [NLANE-1:0]   lane_low;
        reg [NLANE-1:0]   lane_quad;
        reg [NLANE*5-1:0] lane_col;
        reg [NLANE*6-1:0] lane_curv;
        reg [NCURV-1:0]   column_now;
        reg [3:0] block, candidate, first;
        reg [6:0] px, pk, star_x;
        /* verilator lint_off UNUSEDSIGNAL */
        reg [6:0] star_k;
        /* verilator lint_on UNUSEDSIGNAL */
        reg       blocked, high0, high1;
        column_now = {NCURV{1'b0}};
        for (lane = 0; lane < NLANE; lane = lane + 1) begin
            px = {1'b0, pick_x[6*lane +: 6]};
            pk = {1'b0, pick_curv[6*lane +: 6]};
            block = {pick_col_spill[lane] & pick_curv_spill[lane], pick_col_spill[lane],
                     pick_curv_spill[lane], 1'b1} & {4{pick_valid[lane]}};
            for (i = 0; i < 4; i = i + 1)
                candidate[i] = block[i] && fired[NWIN*lane + win(i / 2, i % 2)];
            first   = candidate & ~{candidate[2:0], 1'b0} & ~{candidate[1:0], 2'b0} & ~{candidate[0], 3'b0};
            blocked = 1'b0;
            for (i = 0; i < 4; i = i + 1)
                if (first[i])
                    blocked = |(fired[NWIN*lane +: NWIN] & earlier_cells(i)) | duplicate[4*lane + i];
            star_x = px + {6'd0, first[2] | first[3]};
            star_k = pk + {6'd0, first[1] | first[3]};
            lane_live[lane]          = |candidate && !blocked && star_x >= SURVIVE_X;
            lane_low[lane]           = star_x == LOW_X;
            lane_quad[lane]          = |(first & quad[4*lane +: 4]);
            lane_col[5*lane +: 5]    = star_x[4:0] - 5'd1;
            lane_curv[6*lane +: 6]   = star_k[5:0];

            // Fired cells of the top column, for the column above
            high0 = (px == HIGH_X && candidate[0]) || (px + 7'd1 == HIGH_X && candidate[2]);
            high1 = (px == HIGH_X && candidate[1]) || (px + 7'd1 == HIGH_X && candidate[3]);
            for (n = 0; n < NCURV; n = n + 1)
                column_now[n] = column_now[n] | (high0 && pk == n[6:0]) | (high1 && pk + 7'd1 == n[6:0]);
        end

        for (g = 0; g < 3; g = g + 1)
            for (lane = 0; lane < NLANE; lane = lane + 1) begin
                source = lane_source(g, lane);
                if (source < NSOURCE) begin
                    if (rst)
                        slot_live[source] <= 1'b0;
                    else if (pick_group == g[1:0]) begin
                        slot_live[source]       <= lane_live[lane];
                        slot_low[source]        <= lane_low[lane];
                        slot_quad[source]       <= lane_quad[lane];
                        slot_col[5*source +: 5]  <= lane_col[5*lane +: 5];
                        slot_curv[6*source +: 6] <= lane_curv[6*lane +: 6];
                    end
                end
            end
        // The top column is complete with group 2
        if (rst) begin
            column_sum  <= {NCURV{1'b0}};
            high_column <= {NCURV{1'b0}};
        end else begin
            column_sum <= (pick_group == 2'd0) ? column_now : column_sum | column_now;
            if (pick_group == 2'd2)
                high_column <= column_sum | column_now;
        end
    end

    // ========================================================================
    // Survivors
    // ========================================================================

    // A survivor in the lowest column is blocked by a fired cell of the
    // column below in its own bin or either neighbor. The list is not
    // registered here: it is complete in the cycle after group 2, the one
    // cycle in which the sector sorter samples it.
    wire [NCURV+1:0]  prev_pad    = {1'b0, prev_column, 1'b0};
    wire [NCURV-1:0]  prev_window = prev_pad[NCURV-1:0] | prev_pad[NCURV:1] | prev_pad[NCURV+1:2];
    wire [63:0]       prev_test   = {{(64-NCURV){1'b0}}, prev_window};

    always @* begin : survive
        integer j;
        for (j = 0; j < NSOURCE; j = j + 1)
            survivor_valid[j] = slot_live[j] && !(slot_low[j] && prev_test[slot_curv[6*j +: 6]]);
    end

    assign survivor_q4   = slot_quad;
    assign survivor_col  = slot_col;
    assign survivor_curv = slot_curv;

endmodule
