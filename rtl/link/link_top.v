// ============================================================================
// link_top.v  Link receivers, timing and crossing buffers
// ============================================================================

module link_top #(
    parameter [11:0] ARRIVAL_OFFSET = 12'd16,
    parameter        DWELL          = 32,
    parameter        MIN_GOOD       = 8,
    parameter        SETTLE         = 8,
    parameter        TAP_SHIFT      = 0,
    parameter        MIN_EYE        = 24,
    parameter        TIMEOUT        = 255,
    parameter        HOLDOFF        = 2048,
    parameter        RESTART_WAIT   = 480960
) (
    // Pins
    input  wire [23:0]  seg_pad,
    input  wire         fc_pad,

    // Clocks and resets
    input  wire         left_eclk,
    input  wire         clk,
    input  wire         rst,
    input  wire         right_eclk,
    input  wire         right_clk,
    input  wire         right_rst,

    // Timing
    output wire [1:0]   phase,
    output wire [11:0]  bx,
    output wire         timing_valid,
    output wire         l1a,
    output wire         bc0,
    output wire         resync,
    output wire         run_boundary,
    output wire [11:0]  cmd_crossing,
    output wire [1:0]   fc_slot,

    // Board state, synchronized to the core
    input  wire         run_level,
    input  wire         align_deadline,

    // Crossing-aligned words
    output wire [287:0] xb_words,
    output reg  [11:0]  xb_bx,
    output reg          xb_valid,
    output wire         xb_good,
    output wire [23:0]  xb_link_ok,

    // Link states
    output reg          links_ready,
    output wire [23:0]  link_dead,
    output reg  [23:0]  link_wanted,

    // Host controls
    input  wire         host_offset_write,
    input  wire [11:0]  host_offset_data,
    output reg          host_offset_refused,
    output reg  [11:0]  arrival_offset,
    input  wire         host_commission,
    input  wire [23:0]  host_restart,
    input  wire         host_clear,

    // Status read
    input  wire         stat_read,
    input  wire [4:0]   stat_link,
    input  wire [1:0]   stat_word,
    output reg          stat_done,
    output reg  [1:0]   stat_result,
    output reg  [31:0]  stat_data
);

    localparam [1:0] RESULT_OK       = 2'd0,
                     RESULT_IN_RESET = 2'd1,
                     RESULT_TIMEOUT  = 2'd2,
                     RESULT_BUSY     = 2'd3;

    // Core cycles from a right-side word leaving its receiver to its write
    // into the crossing buffer, nominal value of a range of two to four
    localparam [7:0] RIGHT_CYCLES = 8'd3;

    initial begin
        xb_bx               = 12'd0;
        xb_valid            = 1'b0;
        links_ready         = 1'b0;
        link_wanted         = {24{1'b1}};
        host_offset_refused = 1'b0;
        arrival_offset      = ARRIVAL_OFFSET;
        stat_done           = 1'b0;
        stat_result         = RESULT_OK;
        stat_data           = 32'd0;
    end

    wire        host_ok = ~rst;

    // The IDDRX2F reset clears its outputs at once, so it follows the logic
    // reset of its side one cycle late: the lanes stop at the first reset edge
    // with complete words and no truncated word reaches a buffer or a FIFO
    reg left_phy_rst;
    reg right_phy_rst;

    initial begin
        left_phy_rst  = 1'b0;
        right_phy_rst = 1'b0;
    end

    always @(posedge clk)
        left_phy_rst <= rst;

    always @(posedge right_clk)
        right_phy_rst <= right_rst;
    wire [11:0] read_crossing;
    wire [5:0]  read_run;
    wire [17:0] run_offset;
    wire        counter_moved;
    wire        fc_strobe;
    wire        fc_good;
    wire [3:0]  fc_flags;
    wire [1:0]  fc_offset;
    wire        fc_aligned;
    wire [6:0]  fc_stored_tap;
    wire [36:0] fc_status;
    wire [15:0] fc_errors;
    wire [7:0]  bc0_errors;

    // ------------------------------------------------------------------------
    // Arrival offset D, kept through every reset
    // ------------------------------------------------------------------------

    // A new D takes the crossing buffers out of service and restarts every
    // lane, so each lane receives N = S + D again at its next hand-over
    reg offset_changed;
    initial offset_changed = 1'b0;

    always @(posedge clk) begin
        host_offset_refused <= 1'b0;
        offset_changed      <= 1'b0;
        if (host_ok & host_offset_write) begin
            if (host_offset_data < 12'd3564) begin
                arrival_offset <= host_offset_data;
                offset_changed <= 1'b1;
            end else
                host_offset_refused <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Fast commands and timing
    // ------------------------------------------------------------------------

    link_fcrx #(
        .DWELL     (DWELL),
        .SETTLE    (SETTLE),
        .TAP_SHIFT (TAP_SHIFT)
    ) fast_commands (
        .pad           (fc_pad),
        .eclk          (left_eclk),
        .clk           (clk),
        .phy_rst       (left_phy_rst),
        .rst           (rst),
        .commission    (host_ok & host_commission),
        .counter_clear (host_clear),
        .strobe        (fc_strobe),
        .good          (fc_good),
        .flags         (fc_flags),
        .offset        (fc_offset),
        .aligned       (fc_aligned),
        .stored_tap    (fc_stored_tap),
        .status        (fc_status),
        .errors        (fc_errors)
    );

    link_timing timing (
        .clk           (clk),
        .rst           (rst),
        .fc_aligned    (fc_aligned),
        .fc_strobe     (fc_strobe),
        .fc_good       (fc_good),
        .fc_flags      (fc_flags),
        .fc_offset     (fc_offset),
        .counter_clear (host_clear),
        .phase         (phase),
        .bx            (bx),
        .timing_valid  (timing_valid),
        .l1a           (l1a),
        .bc0           (bc0),
        .resync        (resync),
        .run_boundary  (run_boundary),
        .cmd_crossing  (cmd_crossing),
        .read_crossing (read_crossing),
        .read_run      (read_run),
        .run_offset    (run_offset),
        .counter_moved (counter_moved),
        .fc_slot       (fc_slot),
        .bc0_errors    (bc0_errors)
    );


    // ------------------------------------------------------------------------
    // Right-side crossing: flush, control and status handshakes
    // ------------------------------------------------------------------------

    wire        core_open;
    wire        right_open;
    wire        right_in_reset;
    wire        control_idle;
    wire        control_fail;
    wire        control_take;
    wire [24:0] control_word;
    reg  [12:0] control_pending;
    reg  [12:0] control_sent;
    reg  [11:0] right_offset;
    reg         control_start;

    wire        query_idle;
    wire        query_done;
    wire        query_fail;
    reg         query_start;
    reg  [3:0]  query_link;
    wire [3:0]  query_link_at_right;
    wire [77:0] query_answer;
    reg  [77:0] right_record;

    initial begin
        control_pending = 13'h1fff;
        control_sent    = 13'd0;
        control_start   = 1'b0;
        right_offset    = ARRIVAL_OFFSET;
        query_start     = 1'b0;
        query_link      = 4'd0;
    end

    always @(posedge right_clk)
        if (control_take)
            right_offset <= control_word[24:13];

    // Restart and clear reach the right side one cycle after the take, so
    // the handshake's take is not in the scan and counter logic
    reg  [12:0] right_command;

    initial right_command = 13'd0;

    always @(posedge right_clk)
        right_command <= (control_take & ~right_rst) ? control_word[12:0] : 13'd0;

    link_flush flush (
        .core_clk       (clk),
        .core_rst       (rst),
        .core_open      (core_open),
        .right_clk      (right_clk),
        .right_rst      (right_rst),
        .right_open     (right_open),
        .right_in_reset (right_in_reset)
    );

    // A core reset restarts and clears the right-side receivers too, and a
    // new D restarts them; every transfer carries the current D. The start is
    // registered, so a transfer carries the pending bits of its own cycle,
    // and one started on a busy handshake fails and is sent again.
    always @(posedge clk)
        control_start <= ~rst & control_idle & core_open & (control_pending != 13'd0) & ~control_start;

    always @(posedge clk) begin
        if (rst)
            control_pending <= 13'h1fff;
        else if (offset_changed)
            control_pending <= control_pending | 13'h0fff | {host_clear, 12'd0};
        else if (control_start) begin
            control_pending <= {host_clear, host_restart[23:12]};
            control_sent    <= control_pending;
        end else if (control_fail)
            control_pending <= control_pending | control_sent | {host_clear, host_restart[23:12]};
        else
            control_pending <= control_pending | {host_clear, host_restart[23:12]};
    end

    // Completion of a control transfer and the query's responder pulse need no
    // action, so those outputs are left open
    /* verilator lint_off PINCONNECTEMPTY */
    link_handshake #(
        .REQUEST_BITS  (25),
        .RESPONSE_BITS (1),
        .TIMEOUT       (TIMEOUT)
    ) control (
        .a_clk        (clk),
        .a_rst        (rst),
        .a_start      (control_start),
        .a_request    ({arrival_offset, control_pending}),
        .a_peer_ready (core_open),
        .a_idle       (control_idle),
        .a_done       (),
        .a_fail       (control_fail),
        .a_response   (),
        .b_clk        (right_clk),
        .b_rst        (right_rst),
        .b_take       (control_take),
        .b_request    (control_word),
        .b_response   (1'b0)
    );

    link_handshake #(
        .REQUEST_BITS  (4),
        .RESPONSE_BITS (78),
        .TIMEOUT       (TIMEOUT)
    ) query (
        .a_clk        (clk),
        .a_rst        (rst),
        .a_start      (query_start),
        .a_request    (query_link),
        .a_peer_ready (core_open),
        .a_idle       (query_idle),
        .a_done       (query_done),
        .a_fail       (query_fail),
        .a_response   (query_answer),
        .b_clk        (right_clk),
        .b_rst        (right_rst),
        .b_take       (),
        .b_request    (query_link_at_right),
        .b_response   (right_record)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Segment links
    // ------------------------------------------------------------------------

    wire [23:0]   lane_strobe;
    wire [287:0]  lane_word;
    wire [95:0]   lane_bits;
    wire [47:0]   lane_cycle;
    wire [23:0]   lane_need;
    wire [191:0]  lane_nominal;
    wire [47:0]   lane_offset;
    wire [887:0]  lane_status;
    wire [767:0]  lane_counters;
    wire [11:0]   fifo_overflow;

    wire [23:0]   xb_strobe_link;
    wire [23:0]   xb_strobe;
    wire [287:0]  xb_in_word;
    wire [191:0]  xb_in_nominal;
    wire [47:0]   xb_in_offset;
    wire [23:0]   in_service;
    wire [23:0]   ok_ahead;
    wire [23:0]   link_late;
    wire [23:0]   swept;
    wire [383:0]  arrival_stamp;
    wire [191:0]  misses;

    // Error window of the lanes, 256 crossings, with the tick registered
    // because it fans out to every lane of its side
    reg  [9:0]    left_window;
    reg  [9:0]    right_window;
    reg           left_tick;
    reg           right_tick;

    initial begin
        left_window  = 10'd0;
        right_window = 10'd0;
        left_tick    = 1'b0;
        right_tick   = 1'b0;
    end

    always @(posedge clk) begin
        left_window <= left_tick ? 10'd0 : left_window + 10'd1;
        left_tick   <= (left_window == 10'd766);
    end

    always @(posedge right_clk) begin
        right_window <= right_tick ? 10'd0 : right_window + 10'd1;
        right_tick   <= (right_window == 10'd766);
    end

    // Scan sequencers
    wire [23:0]   select;
    wire [1:0]    scan_load_n;
    wire [1:0]    scan_move;
    wire [1:0]    scan_dir;
    wire [7:0]    scan_rotation;
    wire [13:0]   scan_tap;
    wire [13:0]   scan_eye_start;
    wire [15:0]   scan_eye_width;
    wire [1:0]    hand_over;
    wire [23:0]   hand_over_sender;
    wire [23:0]   hand_over_nominal;
    wire [287:0]  lane_crossing;
    wire [15:0]   sweeps_failed;

    link_scan #(
        .LANES    (12),
        .DWELL    (DWELL),
        .MIN_GOOD (MIN_GOOD),
        .SETTLE    (SETTLE),
        .TAP_SHIFT (TAP_SHIFT),
        .MIN_EYE   (MIN_EYE)
    ) left_scan (
        .clk             (clk),
        .rst             (rst),
        .need            (lane_need[11:0]),
        .restart         (host_ok ? host_restart[11:0] | {12{offset_changed}} : 12'd0),
        .strobes         (lane_strobe[11:0]),
        .words           (lane_word[143:0]),
        .lane_bits       (lane_bits[47:0]),
        .lane_cycles     (lane_cycle[23:0]),
        .crossings       (lane_crossing[143:0]),
        .arrival_offset  (arrival_offset),
        .select          (select[11:0]),
        .delay_load_n    (scan_load_n[0]),
        .delay_move      (scan_move[0]),
        .delay_dir       (scan_dir[0]),
        .rotation        (scan_rotation[3:0]),
        .tap             (scan_tap[6:0]),
        .eye_start       (scan_eye_start[6:0]),
        .eye_width       (scan_eye_width[7:0]),
        .hand_over       (hand_over[0]),
        .hand_over_sender  (hand_over_sender[11:0]),
        .hand_over_nominal (hand_over_nominal[11:0]),
        .sweeps_failed   (sweeps_failed[7:0]),
        .swept           (swept[11:0])
    );

    // The right flags are sticky until their lane's hand-over, so each bit
    // crosses on its own as a level
    wire [11:0]   right_swept;

    link_sync #(
        .WIDTH (12)
    ) swept_sync (
        .clk  (clk),
        .din  (right_swept),
        .dout (swept[23:12])
    );

    link_scan #(
        .LANES    (12),
        .DWELL    (DWELL),
        .MIN_GOOD (MIN_GOOD),
        .SETTLE    (SETTLE),
        .TAP_SHIFT (TAP_SHIFT),
        .MIN_EYE   (MIN_EYE)
    ) right_scan (
        .clk             (right_clk),
        .rst             (right_rst),
        .need            (lane_need[23:12]),
        .restart         (right_command[11:0]),
        .strobes         (lane_strobe[23:12]),
        .words           (lane_word[287:144]),
        .lane_bits       (lane_bits[95:48]),
        .lane_cycles     (lane_cycle[47:24]),
        .crossings       (lane_crossing[287:144]),
        .arrival_offset  (right_offset),
        .select          (select[23:12]),
        .delay_load_n    (scan_load_n[1]),
        .delay_move      (scan_move[1]),
        .delay_dir       (scan_dir[1]),
        .rotation        (scan_rotation[7:4]),
        .tap             (scan_tap[13:7]),
        .eye_start       (scan_eye_start[13:7]),
        .eye_width       (scan_eye_width[15:8]),
        .hand_over       (hand_over[1]),
        .hand_over_sender  (hand_over_sender[23:12]),
        .hand_over_nominal (hand_over_nominal[23:12]),
        .sweeps_failed   (sweeps_failed[15:8]),
        .swept           (right_swept)
    );

    genvar i;
    generate
        for (i = 0; i < 24; i = i + 1) begin : lane
            localparam SIDE = (i < 12) ? 0 : 1;

            link_lane receiver (
                .pad             (seg_pad[i]),
                .eclk            (SIDE ? right_eclk : left_eclk),
                .sclk            (SIDE ? right_clk : clk),
                .phy_rst         (SIDE ? right_phy_rst : left_phy_rst),
                .rst             (SIDE ? right_rst : rst),
                .restart         (SIDE ? right_command[i % 12] :
                                         host_ok & host_restart[i] | offset_changed),
                .counter_clear   (SIDE ? right_command[12] : host_clear),
                .tick            (SIDE ? right_tick : left_tick),
                .select          (select[i]),
                .delay_load_n    (scan_load_n[SIDE]),
                .delay_move      (scan_move[SIDE]),
                .delay_dir       (scan_dir[SIDE]),
                .scan_rotation   (scan_rotation[4*SIDE +: 4]),
                .scan_tap        (scan_tap[7*SIDE +: 7]),
                .scan_eye_start  (scan_eye_start[7*SIDE +: 7]),
                .scan_eye_width  (scan_eye_width[8*SIDE +: 8]),
                .hand_over       (hand_over[SIDE] & select[i]),
                .hand_over_sender  (hand_over_sender[12*SIDE +: 12]),
                .hand_over_nominal (hand_over_nominal[12*SIDE +: 12]),
                .strobe          (lane_strobe[i]),
                .word            (lane_word[12*i +: 12]),
                .bits            (lane_bits[4*i +: 4]),
                .cycle           (lane_cycle[2*i +: 2]),
                .need            (lane_need[i]),
                .crossing        (lane_crossing[12*i +: 12]),
                .out_strobe      (xb_strobe_link[i]),
                .out_nominal     (lane_nominal[8*i +: 8]),
                .out_offset      (lane_offset[2*i +: 2]),
                .status          (lane_status[37*i +: 37]),
                .counters        (lane_counters[32*i +: 32])
            );
        end

        for (i = 0; i < 12; i = i + 1) begin : left
            assign xb_strobe[i]           = xb_strobe_link[i];
            assign xb_in_word[12*i +: 12] = lane_word[12*i +: 12];
            assign xb_in_nominal[8*i +: 8] = lane_nominal[8*i +: 8];
            assign xb_in_offset[2*i +: 2] = lane_offset[2*i +: 2];
        end

        for (i = 12; i < 24; i = i + 1) begin : right
            wire [21:0] popped;

            link_fifo #(
                .WIDTH (22)
            ) fifo (
                .wr_clk   (right_clk),
                .wr_open  (right_open),
                .wr_en    (xb_strobe_link[i]),
                .wr_data  ({lane_offset[2*i +: 2], lane_nominal[8*i +: 8], lane_word[12*i +: 12]}),
                .overflow (fifo_overflow[i-12]),
                .rd_clk   (clk),
                .rd_open  (core_open),
                .rd_valid (xb_strobe[i]),
                .rd_data  (popped)
            );

            assign xb_in_word[12*i +: 12] = popped[11:0];
            assign xb_in_nominal[8*i +: 8] = popped[19:12];
            assign xb_in_offset[2*i +: 2] = popped[21:20];
        end

        for (i = 0; i < 24; i = i + 1) begin : buffer
            // A phase copy per buffer, because the phase enables every slot.
            // The copy counts on from the registered phase, so it misses a
            // move of the word boundary for one cycle. Moves come only with a
            // new alignment of the fast-command link, while timing_valid and
            // every buffer's read enable are low, and the board testbench
            // checks that in every cycle.
            (* keep *) reg [1:0] buffer_phase;

            (* keep *) always @(posedge clk)
                buffer_phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;

            link_xbuf store (
                .clk            (clk),
                .rst            (rst),
                .counter_clear  (host_clear),
                .offset_changed (offset_changed),
                .counter_moved  (counter_moved),
                .restart        (host_ok & host_restart[i]),
                .phase          (buffer_phase),
                .run_offset     (run_offset),
                .read_low       (read_crossing[5:0]),
                .read_zone      (read_crossing[11:10]),
                .in_strobe      (xb_strobe[i]),
                .in_word        (xb_in_word[12*i +: 12]),
                .in_nominal     (xb_in_nominal[8*i +: 8]),
                .in_offset      (xb_in_offset[2*i +: 2]),
                .read_slot      (read_run),
                .read_enable    (timing_valid),
                .xb_word        (xb_words[12*i +: 12]),
                .xb_ok          (xb_link_ok[i]),
                .ok_ahead       (ok_ahead[i]),
                .in_service     (in_service[i]),
                .late           (link_late[i]),
                .arrival_stamp  (arrival_stamp[16*i +: 16]),
                .misses         (misses[8*i +: 8])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Crossing read and link states
    // ------------------------------------------------------------------------

    // Settle timer: after a core reset, a new D, a lane restart or the end of
    // a right-side reset the wanted links are waited for, as in ALIGN
    localparam WAIT_BITS = $clog2(RESTART_WAIT + 1);

    reg                 right_in_reset_last;
    reg                 settle_start;
    reg [WAIT_BITS-1:0] settle_count;
    reg                 settling;

    initial begin
        right_in_reset_last = 1'b0;
        settle_start        = 1'b0;
        settle_count        = {WAIT_BITS{1'b0}};
        settling            = 1'b1;
    end

    always @(posedge clk) begin
        right_in_reset_last <= right_in_reset;
        settle_start        <= offset_changed | host_ok & (|host_restart) |
                               right_in_reset_last & ~right_in_reset;
        if (rst | settle_start) begin
            settle_count <= {WAIT_BITS{1'b0}};
            settling     <= 1'b1;
        end else if (settling) begin
            settle_count <= settle_count + 1'b1;
            settling     <= (settle_count != RESTART_WAIT[WAIT_BITS-1:0] - 1'b1);
        end
    end

    // Hold-off in RUN: nine ticks of HOLDOFF / 8 cycles out of service, so
    // more than HOLDOFF and at most 9 / 8 HOLDOFF cycles
    localparam TICK_BITS = $clog2(HOLDOFF / 8);

    reg [TICK_BITS-1:0] holdoff_prescale;
    reg [23:0]          out_long;

    initial begin
        holdoff_prescale = {TICK_BITS{1'b0}};
        out_long         = 24'd0;
    end

    // The tick is registered one count ahead, so the 24 counters take it
    // straight from a flip-flop
    reg holdoff_tick;

    initial holdoff_tick = 1'b0;

    always @(posedge clk) begin
        holdoff_prescale <= holdoff_prescale + 1'b1;
        holdoff_tick     <= (holdoff_prescale == {TICK_BITS{1'b1}} - 1'b1);
    end

    generate
        for (i = 0; i < 24; i = i + 1) begin : holdoff
            reg [3:0] ticks;

            initial ticks = 4'd0;

            always @(posedge clk) begin
                if (in_service[i])
                    ticks <= 4'd0;
                else if (holdoff_tick & (ticks != 4'd9))
                    ticks <= ticks + 4'd1;
                out_long[i] <= ~in_service[i] & (ticks == 4'd9);
            end
        end
    endgenerate

    // Declared dead: a link out of service at the alignment deadline, after
    // a complete sweep unless it was wanted, or past the hold-off in RUN.
    // Only the deadline gives up a wanted link.
    reg  [23:0] declared;
    wire [23:0] by_deadline = ~in_service & {24{align_deadline}};
    wire [23:0] by_sweep    = ~in_service & swept & ~link_wanted;
    wire [23:0] by_holdoff  = ~in_service & {24{run_level}} & (~link_wanted | {24{~settling}}) & out_long;
    wire [23:0] rejoin      = declared & in_service;

    initial declared = 24'd0;

    always @(posedge clk) begin
        if (rst)
            declared <= 24'd0;
        else
            declared <= ~in_service & (declared | by_deadline | by_sweep | by_holdoff);
        link_wanted <= link_wanted & ~by_deadline | {24{run_level}} & in_service;
        links_ready <= ~rst & (&(in_service | link_dead));
    end

    assign link_dead = declared | link_late;

    // Rejoins and entries into RUN at the deadline with a link missing. The
    // lanes of one side enter service one at a time, so one count per side
    // and cycle is exact.
    reg        run_last;
    reg        deadline_passed;
    reg        all_in_service;
    reg [1:0]  rejoin_events;
    reg [15:0] rejoins;
    reg [15:0] deadline_entries;
    wire [16:0] rejoin_sum   = {1'b0, rejoins} + {16'd0, rejoin_events[1]} + {16'd0, rejoin_events[0]};
    wire       deadline_entry = run_level & ~run_last & (deadline_passed | align_deadline) & ~all_in_service;

    initial begin
        run_last         = 1'b0;
        deadline_passed  = 1'b0;
        all_in_service   = 1'b0;
        rejoin_events    = 2'd0;
        rejoins          = 16'd0;
        deadline_entries = 16'd0;
    end

    always @(posedge clk) begin
        run_last       <= run_level;
        all_in_service <= &in_service;
        rejoin_events  <= {|rejoin[23:12], |rejoin[11:0]};
        if (rst | run_level & run_last)
            deadline_passed <= 1'b0;
        else if (align_deadline)
            deadline_passed <= 1'b1;

        if (rst | host_clear) begin
            rejoins          <= 16'd0;
            deadline_entries <= 16'd0;
        end else begin
            rejoins <= rejoin_sum[16] ? 16'hffff : rejoin_sum[15:0];
            if (deadline_entry & (deadline_entries != 16'hffff))
                deadline_entries <= deadline_entries + 16'd1;
        end
    end

    // Crossing read: number, timing and the good bit, all registered with
    // the words at phase 2. The buffers register their hit a cycle ahead, so
    // the 24 inputs of the good bit come straight from flip-flops. The good
    // bit is registered in four parts of six links, near their buffers, and
    // the parts are combined at the output.
    reg [3:0] good_part;
    integer   p;

    initial good_part = 4'd0;

    always @(posedge clk) begin
        if (rst) begin
            xb_bx     <= 12'd0;
            xb_valid  <= 1'b0;
            good_part <= 4'd0;
        end else if (phase == 2'd2) begin
            xb_bx    <= read_crossing;
            xb_valid <= timing_valid;
            for (p = 0; p < 4; p = p + 1)
                good_part[p] <= timing_valid & run_level & (&(ok_ahead[6*p +: 6] | link_dead[6*p +: 6]));
        end
    end

    assign xb_good = &good_part;

    // Right-side record of the queried link, registered each cycle; the
    // handshake samples it at least two cycles after the index settles
    always @(posedge right_clk) begin
        right_record <= {sweeps_failed[15:8], 70'd0};
        case (query_link_at_right)
            4'd0:  right_record[69:0] <= {fifo_overflow[0],  lane_status[37*12 +: 37], lane_counters[32*12 +: 32]};
            4'd1:  right_record[69:0] <= {fifo_overflow[1],  lane_status[37*13 +: 37], lane_counters[32*13 +: 32]};
            4'd2:  right_record[69:0] <= {fifo_overflow[2],  lane_status[37*14 +: 37], lane_counters[32*14 +: 32]};
            4'd3:  right_record[69:0] <= {fifo_overflow[3],  lane_status[37*15 +: 37], lane_counters[32*15 +: 32]};
            4'd4:  right_record[69:0] <= {fifo_overflow[4],  lane_status[37*16 +: 37], lane_counters[32*16 +: 32]};
            4'd5:  right_record[69:0] <= {fifo_overflow[5],  lane_status[37*17 +: 37], lane_counters[32*17 +: 32]};
            4'd6:  right_record[69:0] <= {fifo_overflow[6],  lane_status[37*18 +: 37], lane_counters[32*18 +: 32]};
            4'd7:  right_record[69:0] <= {fifo_overflow[7],  lane_status[37*19 +: 37], lane_counters[32*19 +: 32]};
            4'd8:  right_record[69:0] <= {fifo_overflow[8],  lane_status[37*20 +: 37], lane_counters[32*20 +: 32]};
            4'd9:  right_record[69:0] <= {fifo_overflow[9],  lane_status[37*21 +: 37], lane_counters[32*21 +: 32]};
            4'd10: right_record[69:0] <= {fifo_overflow[10], lane_status[37*22 +: 37], lane_counters[32*22 +: 32]};
            4'd11: right_record[69:0] <= {fifo_overflow[11], lane_status[37*23 +: 37], lane_counters[32*23 +: 32]};
            default: ;
        endcase
    end

    // ------------------------------------------------------------------------
    // Status read: select, then format, each in its own cycle
    // ------------------------------------------------------------------------

    localparam [3:0] READ_IDLE   = 4'd0,
                     READ_QUEUE  = 4'd1,
                     READ_WAIT   = 4'd2,
                     READ_GROUP  = 4'd3,
                     READ_SETTLE = 4'd4,
                     READ_SELECT = 4'd5,
                     READ_SPLIT  = 4'd6,
                     READ_SUM    = 4'd7,
                     READ_FORMAT = 4'd8;

    localparam [2:0] SOURCE_LINK    = 3'd0,
                     SOURCE_TIMING  = 3'd1,
                     SOURCE_NONE    = 3'd2,
                     SOURCE_REFUSAL = 3'd3;

    reg  [3:0]  read_state;
    reg  [4:0]  read_link;
    reg  [1:0]  read_word;
    reg  [7:0]  patience;
    reg  [77:0] record;
    reg  [15:0] stamp;
    reg         serving;
    reg  [2:0]  state_bits;
    reg  [31:0] summary;
    reg  [31:0] other_word;
    reg  [7:0]  missed;
    reg  [5:0]  slack;
    reg  [1:0]  back;
    reg  [3:0]  bit_in_crossing;
    reg  [12:0] raw_offset;
    reg         respond;
    reg         port_open;
    reg  [2:0]  source;
    reg  [1:0]  result;
    reg         expired;
    reg  [77:0] left_group   [0:1];
    reg  [27:0] buffer_group [0:2];

    initial begin
        read_state = READ_IDLE;
        read_link  = 5'd0;
        read_word  = 2'd0;
        patience   = 8'd0;
        record     = 78'd0;
        stamp      = 16'd0;
        serving    = 1'b0;
        state_bits = 3'd0;
        summary    = 32'd0;
        other_word = 32'd0;
        missed     = 8'd0;
        slack      = 6'd0;
        back       = 2'd0;
        bit_in_crossing = 4'd0;
        raw_offset = 13'd0;
        respond    = 1'b0;
        port_open  = 1'b0;
        source     = SOURCE_NONE;
        result     = RESULT_OK;
        expired    = 1'b0;
    end

    wire [4:0]  link_index  = (read_link < 5'd24) ? read_link : 5'd0;
    wire        on_right    = (link_index >= 5'd12);
    reg  [2:0]  member;
    initial member = 3'd0;
    always @(posedge clk)
        member <= link_index[2:0];
    wire [1:0]  group_index = link_index[4:3];

    // Status and buffer records, first within groups of eight links
    genvar g;
    generate
        for (g = 0; g < 3; g = g + 1) begin : status_group
            localparam [1:0] GROUP = g;
            wire [4:0] pick = {GROUP, member};

            always @(posedge clk)
                buffer_group[g] <= {link_dead[pick], swept[pick], link_late[pick],
                                    in_service[pick], misses[8*pick +: 8], arrival_stamp[16*pick +: 16]};

            // Lanes 12 to 15 share group 1 but live in the right word domain,
            // and their records come by the query handshake, so the left
            // record never reads them
            if (g < 2) begin : left_side
                wire [4:0] left_pick = (GROUP == 2'd1) ? {GROUP, 1'b0, member[1:0]} : pick;

                always @(posedge clk)
                    left_group[g] <= {sweeps_failed[7:0], 1'b0, lane_status[37*left_pick +: 37],
                                      lane_counters[32*left_pick +: 32]};
            end
        end
    endgenerate

    // Record fields
    wire [7:0]  rec_sweeps   = record[77:70];
    wire        rec_overflow = record[69];
    wire        rec_locked   = record[68];
    wire        rec_limit    = record[67];
    wire        rec_scanning = record[66];
    wire [3:0]  rec_rotation = record[65:62];
    wire [6:0]  rec_tap      = record[61:55];
    wire [6:0]  rec_start    = record[54:48];
    wire [7:0]  rec_width    = record[47:40];
    wire [7:0]  rec_relocks  = record[39:32];
    wire [31:0] rec_counters = record[31:0];

    // Arrival offset from the stamp of the latest word: A = D + bx - N - back,
    // with bx - N from the running counts of the stamp, bx's being the read
    // crossing's plus 3, so it holds across the orbit wrap, and back taking bx
    // at the write to the first bit's crossing
    // Bit time of the first bit before the write cycle ends, relative to the
    // crossing boundary: 4 * phase - offset - 8 - slot, less the right-side
    // transfer; a table, so the status path holds no carry chain
    function [5:0] first_bit;
        input [1:0] phase_at_write;
        input [1:0] offset;
        input [1:0] slot;
        input       far_side;
        integer     late;
        begin
            late = 4 * {30'd0, phase_at_write} - {30'd0, offset} - 8 - {30'd0, slot} -
                   (far_side ? 4 * {24'd0, RIGHT_CYCLES} : 0);
            if (late >= 0)
                first_bit = {2'd0, late[3:0]};
            else if (late >= -12)
                first_bit = {2'd1, late[3:0] + 4'd12};
            else if (late >= -24)
                first_bit = {2'd2, late[3:0] + 4'd8};
            else
                first_bit = {2'd3, late[3:0] + 4'd4};
        end
    endfunction

    (* rom_style = "logic" *)
    reg [5:0] arrival_table [0:127];
    integer entry;
    initial
        for (entry = 0; entry < 128; entry = entry + 1)
            arrival_table[entry] = first_bit(entry[6:5], entry[4:3], entry[2:1], entry[0]);
    wire [11:0] measured  = raw_offset[12]           ? raw_offset[11:0] + 12'd3564 :
                            (raw_offset > 13'd3563) ? raw_offset[11:0] - 12'd3564 : raw_offset[11:0];

    reg [31:0] link_word;
    always @(*) begin
        case (read_word)
            2'd0:    link_word = {rec_locked, serving, rec_scanning, rec_limit, rec_overflow,
                                  state_bits, 4'd0, rec_rotation, 1'b0, rec_tap, rec_relocks};
            2'd1:    link_word = {rec_sweeps, rec_width, 1'b0, rec_start, missed};
            2'd2:    link_word = rec_counters;
            default: link_word = {serving, 15'd0, bit_in_crossing, measured};
        endcase
    end

    reg [31:0] timing_word;
    always @(*) begin
        case (read_word)
            2'd0:    timing_word = {fc_status[36], fc_status[35], timing_valid, fc_status[34], 2'd0, fc_slot,
                                    4'd0, fc_status[33:30], 1'b0, fc_status[29:23], fc_status[7:0]};
            2'd1:    timing_word = {8'd0, fc_status[15:8], 1'b0, fc_status[22:16], 1'b0, fc_stored_tap};
            2'd2:    timing_word = {fc_errors, 8'd0, bc0_errors};
            default: timing_word = {4'd0, bx, 4'd0, arrival_offset};
        endcase
    end

    // Response register, loaded in one place from the chosen source
    always @(posedge clk) begin
        stat_done <= respond;
        if (respond) begin
            stat_result <= result;
            case (source)
                SOURCE_LINK:   stat_data <= link_word;
                SOURCE_TIMING: stat_data <= other_word;
                default:       stat_data <= 32'd0;
            endcase
        end
    end

    always @(posedge clk) begin
        respond     <= 1'b0;
        query_start <= 1'b0;
        port_open   <= core_open;
        expired     <= (patience == TIMEOUT[7:0] - 8'd1);
        if (rst) begin
            read_state <= READ_IDLE;
        end else case (read_state)
            READ_IDLE: begin
                patience <= 8'd0;
                if (stat_read) begin
                    read_link <= stat_link;
                    read_word <= stat_word;
                    if ((stat_link >= 5'd12) & (stat_link < 5'd24)) begin
                        query_link <= stat_link[3:0] - 4'd12;
                        read_state <= READ_QUEUE;
                    end else
                        read_state <= READ_GROUP;
                end
            end

            // A right-side read waits for the query channel, up to the time-out
            READ_QUEUE: begin
                patience <= patience + 8'd1;
                if (~port_open | expired) begin
                    respond    <= 1'b1;
                    result     <= port_open ? RESULT_BUSY : RESULT_IN_RESET;
                    source     <= SOURCE_REFUSAL;
                    read_state <= READ_IDLE;
                end else if (query_idle) begin
                    query_start <= 1'b1;
                    read_state  <= READ_WAIT;
                end
            end

            READ_WAIT: begin
                if (query_fail) begin
                    respond    <= 1'b1;
                    result     <= right_in_reset ? RESULT_IN_RESET : RESULT_TIMEOUT;
                    source     <= SOURCE_REFUSAL;
                    read_state <= READ_IDLE;
                end else if (query_done)
                    read_state <= READ_GROUP;
            end

            // Two cycles for the member index and the group registers
            READ_GROUP: read_state <= READ_SETTLE;
            READ_SETTLE: read_state <= READ_SELECT;

            READ_SELECT: begin
                record     <= on_right ? query_answer : left_group[group_index[0]];
                {state_bits, serving, missed, stamp} <= buffer_group[group_index];
                case (read_word)
                    2'd0:    summary <= {8'd0, link_dead};
                    2'd1:    summary <= {8'd0, link_wanted};
                    2'd2:    summary <= {deadline_entries, rejoins};
                    default: summary <= {8'd0, in_service};
                endcase
                read_state <= READ_SPLIT;
            end

            READ_SPLIT: begin
                slack <= stamp[15:10] + 6'd3 - stamp[5:0];
                {back, bit_in_crossing} <= arrival_table[{stamp[9:8], stamp[7:6], fc_slot, on_right}];
                read_state <= READ_SUM;
            end

            // The timing record and the summary are taken a cycle early, so the
            // response's select sees the link word and one register
            READ_SUM: begin
                raw_offset <= {1'b0, arrival_offset} + {{7{slack[5]}}, slack} - {11'd0, back};
                other_word <= (read_link == 5'd25) ? summary : timing_word;
                read_state <= READ_FORMAT;
            end

            READ_FORMAT: begin
                respond    <= 1'b1;
                result     <= RESULT_OK;
                source     <= (read_link == 5'd24) | (read_link == 5'd25) ? SOURCE_TIMING :
                              (read_link < 5'd24)                        ? SOURCE_LINK : SOURCE_NONE;
                read_state <= READ_IDLE;
            end

            default: read_state <= READ_IDLE;
        endcase
    end

endmodule
