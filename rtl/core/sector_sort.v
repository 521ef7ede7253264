// ============================================================================
// sector_sort.v  First four survivors of one sector
// ============================================================================

module sector_sort #(
    parameter [19:0] USED = 20'hFFFFF
) (
    input  wire              clk,
    input  wire              rst,
    input  wire [1:0]        phase,

    input  wire [19:0]       survivor_valid,
    input  wire [19:0]       survivor_q4,
    input  wire [20*5-1:0]   survivor_col,
    input  wire [20*6-1:0]   survivor_curv,

    output reg  [3:0]        cand_valid,
    output reg  [3:0]        cand_q4,
    output reg  [4*5-1:0]    cand_col,
    output reg  [4*6-1:0]    cand_curv,
    output reg               sector_over
);

    // Phase copy of the sorter, one cycle ahead of use, kept apart from the
    // copies of the other units
    reg  [1:0] sort_phase;

    (* keep *) always @(posedge clk)
        sort_phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;

    // Only the slots in USED are sorted. A slot outside it must never be
    // valid, which holds for the slots a map unit leaves empty.
    function integer count_used;
        input [19:0] mask;
        integer i;
        begin
            count_used = 0;
            for (i = 0; i < 20; i = i + 1)
                count_used = count_used + mask[i];
        end
    endfunction

    function integer slot_of;
        input integer entry;
        integer i, seen;
        begin
            slot_of = 0;
            seen    = 0;
            for (i = 0; i < 20; i = i + 1)
                if (USED[i]) begin
                    if (seen == entry)
                        slot_of = i;
                    seen = seen + 1;
                end
        end
    endfunction

    localparam N      = count_used(USED);
    localparam HALF   = (N - 1) / 2;
    localparam NBANK  = (HALF + 2) / 3;
    localparam PAIRED = (N % 2 == 0) ? N / 2 : 0;

    // ------------------------------------------------------------------------
    // Order keys and counts
    // ------------------------------------------------------------------------

    // Entry words are {q4, col, curv}. Key {!q4, col[4:1], curv, col[0]},
    // smaller first, and equal keys keep slot order.
    function [11:0] sort_key;
        input [11:0] word;
        sort_key = {!word[11], word[10:7], word[5:0], word[6]};
    endfunction

    // Counts are thermometer codes saturating at four: bit m-1 is set when
    // the count is at least m.
    function [3:0] merge;
        input [3:0] a;
        input [3:0] b;
        begin
            merge[0] = a[0] || b[0];
            merge[1] = a[1] || b[1] || (a[0] && b[0]);
            merge[2] = a[2] || b[2] || (a[1] && b[0]) || (a[0] && b[1]);
            merge[3] = a[3] || b[3] || (a[2] && b[0]) || (a[1] && b[1]) || (a[0] && b[2]);
        end
    endfunction

    function [3:0] tally4;
        input [3:0] bits;
        tally4 = merge(merge({3'b0, bits[0]}, {3'b0, bits[1]}),
                       merge({3'b0, bits[2]}, {3'b0, bits[3]}));
    endfunction

    // ------------------------------------------------------------------------
    // Entries and rotating copy
    // ------------------------------------------------------------------------

    // The survivor list is taken in the phase-2 cycle. In the next three
    // cycles (c = 0 to 2, equal to phase) bank b compares entry p with the
    // rotating copy at p + 3b, which then holds entry p + 3b + c + 1. Over
    // the three cycles the banks meet every pair of entries at a circular
    // distance up to HALF exactly once. The pairs at distance N / 2 of an
    // even N have fixed comparators, counted in cycle 0.
    reg  [N-1:0]     entry_valid;
    reg  [N*12-1:0]  entry_word;
    reg  [N-1:0]     turn_valid;
    reg  [N*12-1:0]  turn_word;
    reg  [N-1:0]     held_valid;
    reg  [N*12-1:0]  held_word;

    function [11:0] survivor_word;
        input integer slot;
        survivor_word = {survivor_q4[slot], survivor_col[5*slot +: 5], survivor_curv[6*slot +: 6]};
    endfunction

    always @(posedge clk) begin : load_valid
        integer m;
        if (rst) begin
            entry_valid <= {N{1'b0}};
            turn_valid  <= {N{1'b0}};
            held_valid  <= {N{1'b0}};
        end else if (sort_phase == 2'd2) begin
            for (m = 0; m < N; m = m + 1) begin
                entry_valid[m] <= survivor_valid[slot_of(m)];
                turn_valid[m]  <= survivor_valid[slot_of((m + 1) % N)];
            end
            held_valid <= entry_valid;
        end else
            for (m = 0; m < N; m = m + 1)
                turn_valid[m] <= turn_valid[(m + 1) % N];
    end

    always @(posedge clk) begin : load_word
        integer m;
        if (sort_phase == 2'd2) begin
            for (m = 0; m < N; m = m + 1) begin
                entry_word[12*m +: 12] <= survivor_word(slot_of(m));
                turn_word[12*m +: 12]  <= survivor_word(slot_of((m + 1) % N));
            end
            held_word <= entry_word;
        end else
            for (m = 0; m < N; m = m + 1)
                turn_word[12*m +: 12] <= turn_word[12*((m + 1) % N) +: 12];
    end

    // ========================================================================
    // Compare banks
    // ========================================================================

    // turn_ahead bit b of p: the rotating entry is ahead of entry p.
    // entry_ahead bit b of p: entry p is ahead of the rotating entry.
    reg  [N*4-1:0]  turn_ahead;
    reg  [N*4-1:0]  entry_ahead;
    reg  [N-1:0]    pair_ahead;

    // Bank flags of the next cycle, registered from the phase so that the
    // compares start from local registers and not from the phase copy
    reg  [NBANK*N-1:0]  bank_after;
    reg  [NBANK-1:0]    bank_live;

    always @(posedge clk) begin : bank_flags
        integer b, p, c, offset;
        reg [1:0] next;
        next = (sort_phase == 2'd2) ? 2'd0 : sort_phase + 2'd1;
        for (b = 0; b < NBANK; b = b + 1)
            for (c = 0; c < 3; c = c + 1)
                if (next == c[1:0]) begin
                    offset       = 3 * b + c + 1;
                    bank_live[b] <= offset <= HALF;
                    for (p = 0; p < N; p = p + 1)
                        bank_after[N*b + p] <= p + offset >= N;
                end
    end

    always @* begin : banks
        integer b, p, q;
        reg live, after, less;
        turn_ahead  = {N*4{1'b0}};
        entry_ahead = {N*4{1'b0}};
        for (b = 0; b < NBANK; b = b + 1)
            for (p = 0; p < N; p = p + 1) begin
                q     = (p + 3 * b) % N;
                live  = bank_live[b];
                after = bank_after[N*b + p];
                // A wrapped rotating entry has the lower slot, so it also
                // goes first on an equal key.
                less = {sort_key(turn_word[12*q +: 12]), 1'b0} < {sort_key(entry_word[12*p +: 12]), after};
                turn_ahead[4*p + b]  = live && turn_valid[q] && less;
                entry_ahead[4*p + b] = live && entry_valid[p] && !less;
            end
        pair_ahead = {N{1'b0}};
        for (p = 0; p < PAIRED; p = p + 1) begin
            less = sort_key(entry_word[12*(p + PAIRED) +: 12]) < sort_key(entry_word[12*p +: 12]);
            pair_ahead[p]          = entry_valid[p + PAIRED] && less;
            pair_ahead[p + PAIRED] = entry_valid[p] && !less;
        end
    end

    // ------------------------------------------------------------------------
    // Counts
    // ------------------------------------------------------------------------

    // entry_count[p] belongs to entry p. turn_count[q] travels with the
    // rotating copy, so after cycle 2 it belongs to entry q + 4. The fixed
    // pair's bit starts entry_count in cycle 0, beside the bank tally.
    reg  [N*4-1:0]  entry_count;
    reg  [N*4-1:0]  turn_count;

    always @(posedge clk) begin : counts
        integer p, q, b;
        reg [3:0] bits, start;
        for (p = 0; p < N; p = p + 1) begin
            bits = turn_ahead[4*p +: 4];
            start = (sort_phase == 2'd0) ? {3'b0, pair_ahead[p]} : entry_count[4*p +: 4];
            entry_count[4*p +: 4] <= merge(start, tally4(bits));
        end
        for (q = 0; q < N; q = q + 1) begin
            bits = 4'b0;
            for (b = 0; b < NBANK; b = b + 1)
                bits[b] = entry_ahead[4*(((q + 1) % N + N - (3 * b) % N) % N) + b];
            start = (sort_phase == 2'd0) ? 4'd0 : turn_count[4*((q + 1) % N) +: 4];
            turn_count[4*q +: 4] <= merge(start, tally4(bits));
        end
    end

    // ========================================================================
    // Selection
    // ========================================================================

    // In the phase-0 cycle after the three compare cycles, an entry takes
    // candidate place k when exactly k valid entries are ahead, and more
    // than four are valid when one of them has four ahead.
    reg  [4*12-1:0]  chosen;
    reg  [3:0]       chosen_valid;
    reg              over_now;

    always @* begin : select
        integer m, k;
        reg [4:0] rank;
        chosen       = {4*12{1'b0}};
        chosen_valid = 4'b0;
        over_now     = 1'b0;
        for (m = 0; m < N; m = m + 1) begin
            rank = {merge(entry_count[4*m +: 4], turn_count[4*((m + N - 4 % N) % N) +: 4]), 1'b1};
            for (k = 0; k < 4; k = k + 1)
                if (held_valid[m] && rank[k] && !rank[k+1]) begin
                    chosen[12*k +: 12] = chosen[12*k +: 12] | held_word[12*m +: 12];
                    chosen_valid[k]    = 1'b1;
                end
            over_now = over_now || (held_valid[m] && rank[4]);
        end
    end

    // ------------------------------------------------------------------------
    // Candidates
    // ------------------------------------------------------------------------

    always @(posedge clk) begin : candidates
        integer k;
        if (rst) begin
            cand_valid  <= 4'b0;
            cand_q4     <= 4'b0;
            cand_col    <= {4*5{1'b0}};
            cand_curv   <= {4*6{1'b0}};
            sector_over <= 1'b0;
        end else if (sort_phase == 2'd0) begin
            for (k = 0; k < 4; k = k + 1) begin
                cand_valid[k]       <= chosen_valid[k];
                cand_q4[k]          <= chosen[12*k+11];
                cand_col[5*k +: 5]  <= chosen[12*k+6 +: 5];
                cand_curv[6*k +: 6] <= chosen[12*k +: 6];
            end
            sector_over <= over_now;
        end
    end

endmodule
