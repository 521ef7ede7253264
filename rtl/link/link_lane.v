// ============================================================================
// link_lane.v  Segment link lane: deserializer, crossing count, checks
// ============================================================================

// The side's scan sequencer drives the delay and rotation of a lane while
// the lane is selected, and hands it over with the sender crossing S and the
// nominal arrival crossing N = S + D of a coming word. From then on the lane
// counts both word by word and only checks the idle labels against S.

module link_lane (
    input  wire        pad,
    input  wire        eclk,
    input  wire        sclk,
    input  wire        phy_rst,
    input  wire        rst,
    input  wire        restart,
    input  wire        counter_clear,
    input  wire        tick,

    // Scan sequencer
    input  wire        select,
    input  wire        delay_load_n,
    input  wire        delay_move,
    input  wire        delay_dir,
    input  wire [3:0]  scan_rotation,
    input  wire [6:0]  scan_tap,
    input  wire [6:0]  scan_eye_start,
    input  wire [7:0]  scan_eye_width,
    input  wire        hand_over,
    input  wire [11:0] hand_over_sender,
    input  wire [11:0] hand_over_nominal,
    output wire        strobe,
    output wire [11:0] word,
    output wire [3:0]  bits,
    output wire [1:0]  cycle,
    output wire        need,
    output wire [11:0] crossing,

    // Words with their nominal crossing
    output wire        out_strobe,
    output wire [7:0]  out_nominal,
    output wire [1:0]  out_offset,

    // Status
    output wire [36:0] status,
    output wire [31:0] counters
);

    localparam [11:0] LAST_CROSSING = 12'd3563;

    wire        delay_limit;
    reg  [3:0]  rotation;
    reg  [6:0]  tap;
    reg  [6:0]  eye_start;
    reg  [7:0]  eye_width;
    reg         locked;
    reg  [11:0] s_count;
    reg  [11:0] n_count;
    reg  [1:0]  errors;
    reg  [7:0]  relocks;
    reg  [7:0]  align_errors;
    reg  [7:0]  label_errors;
    reg  [11:0] overflows;

    initial begin
        rotation     = 4'd0;
        tap          = 7'd0;
        eye_start    = 7'd0;
        eye_width    = 8'd0;
        locked       = 1'b0;
        s_count      = 12'd0;
        n_count      = 12'd0;
        errors       = 2'd0;
        relocks      = 8'd0;
        align_errors = 8'd0;
        label_errors = 8'd0;
        overflows    = 12'd0;
    end

    link_phy phy (
        .pad          (pad),
        .eclk         (eclk),
        .sclk         (sclk),
        .rst          (phy_rst),
        .delay_load_n (~select | delay_load_n),
        .delay_move   (select & delay_move),
        .delay_dir    (select & delay_dir),
        .delay_limit  (delay_limit),
        .bits         (bits)
    );

    link_word framer (
        .clk      (sclk),
        .bits     (bits),
        .rotation (rotation),
        .strobe   (strobe),
        .offset   (out_offset),
        .cycle    (cycle),
        .word     (word)
    );

    // Settings follow the sequencer while selected
    always @(posedge sclk) begin
        if (select) begin
            rotation  <= scan_rotation;
            tap       <= scan_tap;
            eye_start <= scan_eye_start;
            eye_width <= scan_eye_width;
        end
    end

    // Word classes, registered before they act
    wire idle_form = ~word[11] & (word[10:7] == 4'b1010);
    wire bad_form  = ~word[11] & ~idle_form;
    wire label_bad = idle_form & (word[6:0] != s_count[6:0]);

    reg  bad_event;
    reg  label_event;
    reg  idle_event;
    reg  overflow_event;

    initial begin
        bad_event      = 1'b0;
        label_event    = 1'b0;
        idle_event     = 1'b0;
        overflow_event = 1'b0;
    end

    always @(posedge sclk) begin
        bad_event      <= strobe & locked & bad_form;
        label_event    <= strobe & locked & label_bad;
        idle_event     <= strobe & locked & idle_form;
        overflow_event <= strobe & locked & word[11] & word[10];
    end

    // A line stuck high sends words with bit 11 set, which pass both checks,
    // so a lane also unlocks when a whole error window passes without a good
    // idle word. The window is shared, so this takes 256 to 512 words.
    reg  seen_good;
    reg  window_full;
    reg  stale_event;

    initial begin
        seen_good   = 1'b0;
        window_full = 1'b0;
        stale_event = 1'b0;
    end

    always @(posedge sclk) begin
        stale_event <= tick & locked & window_full & ~seen_good;
        if (~locked) begin
            seen_good   <= 1'b0;
            window_full <= 1'b0;
        end else if (tick) begin
            seen_good   <= 1'b0;
            window_full <= 1'b1;
        end else if (idle_event & ~label_event)
            seen_good <= 1'b1;
    end

    wire error_now = bad_event | label_event;
    wire give_up   = error_now & (errors == 2'd3) | stale_event;

    // Sender and nominal arrival crossing counts
    always @(posedge sclk) begin
        if (hand_over) begin
            s_count <= hand_over_sender;
            n_count <= hand_over_nominal;
        end else if (strobe) begin
            s_count <= (s_count == LAST_CROSSING) ? 12'd0 : s_count + 12'd1;
            n_count <= (n_count == LAST_CROSSING) ? 12'd0 : n_count + 12'd1;
        end
    end

    // Lock state: four errors between two ticks drop the lock
    always @(posedge sclk) begin
        if (rst | restart | give_up)
            locked <= 1'b0;
        else if (hand_over)
            locked <= 1'b1;

        if (rst | ~locked | tick)
            errors <= 2'd0;
        else if (error_now)
            errors <= errors + 2'd1;
    end

    // Counters
    always @(posedge sclk) begin
        if (rst | counter_clear)
            relocks <= 8'd0;
        else if (give_up & (relocks != 8'hff))
            relocks <= relocks + 8'd1;

        if (rst | counter_clear) begin
            align_errors <= 8'd0;
            label_errors <= 8'd0;
            overflows    <= 12'd0;
        end else begin
            if (bad_event & (align_errors != 8'hff))
                align_errors <= align_errors + 8'd1;
            if (label_event & (label_errors != 8'hff))
                label_errors <= label_errors + 8'd1;
            if (overflow_event & (overflows != 12'hfff))
                overflows <= overflows + 12'd1;
        end
    end

    assign need       = ~locked;
    assign crossing   = s_count;
    assign out_strobe = strobe & locked;
    assign out_nominal = {n_count[11:10], n_count[5:0]};
    assign status     = {locked, delay_limit, select, rotation, tap, eye_start, eye_width, relocks};
    assign counters   = {4'd0, overflows, label_errors, align_errors};

endmodule
