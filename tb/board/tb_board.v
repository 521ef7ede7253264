// ============================================================================
// tb_board.v  Trigger path of the board at its pins
// ============================================================================

`timescale 1ps/1ps

module tb_board;

    // ========================================================================
    // Settings
    // ========================================================================
    localparam integer ORBIT      = 3564;
    localparam integer LINKS      = 24;
    localparam integer MAX_LINES  = 524288;
    localparam integer MAX_L1AS   = 65536;

    parameter integer NCURV          = 32;
    parameter integer ARRIVAL_OFFSET = 16;
    parameter integer RELEASE        = 27;
    parameter integer LAUNCH_CYCLES  = 0;
    parameter         TABLE_FILE0    = "table_c0.hex";
    parameter         TABLE_FILE1    = "table_c1.hex";
    parameter         TABLE_FILE2    = "table_c2.hex";
    parameter         TABLE_FILE3    = "table_c3.hex";

    // Experiment crossing 24,950.72 ps (40.079 MHz). Every time of the
    // experiment's time base is computed on a 0.01 ps grid and rounded to
    // the 1 ps step, so the average frequency is exact.
    localparam [63:0] NOMINAL_CROSSING_CENTI = 64'd2495072;
    localparam [63:0] START_CENTI    = 64'd300000;

    localparam integer OSC_HALF = 20000;

    // The time base may return from a clock loss shifted by a signed time
    // (+shift_centi, in 0.01 ps), and every sender keeps its phase to the
    // returned clock. All 25 link senders may lag the experiment clock and
    // the multiplier by a signed time (+link_shift_centi).
    reg signed [63:0] shift_centi      = 64'sd0;
    reg signed [63:0] link_shift_centi = 64'sd0;

    // The experiment clock may run off nominal by exp_ppm against the
    // oscillator, and every experiment time follows it
    integer    exp_ppm        = 0;
    reg [63:0] crossing_centi = NOMINAL_CROSSING_CENTI;

    initial begin : experiment_frequency
        reg signed [63:0] ppm_wide;
        void'($value$plusargs("exp_ppm=%d", exp_ppm));
        ppm_wide       = exp_ppm;
        crossing_centi = ($signed(NOMINAL_CROSSING_CENTI) * 64'sd1000000) / (64'sd1000000 + ppm_wide);
    end

    // SRAM timing seen from the FPGA pins. The Verilator build has no pad
    // delays, so the SRAM's output times carry the whole return path (2.7 ns
    // out, 0.5 ns in) and the board delay is zero.
    parameter integer SRAM_BOARD_PS  = 0;
    parameter integer SRAM_CLOCK_OUT = 6200;
    parameter integer SRAM_HOLD_OUT  = 4500;
    parameter integer SRAM_LOW_Z     = 4500;
    parameter integer SRAM_HIGH_Z    = 6200;

    // Flash program and erase times, shortened (see the README)
    parameter [63:0]  FLASH_PROGRAM_PS = 64'd20_000_000;
    parameter [63:0]  FLASH_ERASE_PS   = 64'd100_000_000;

    // Scenario, from the run script
    integer first_line  = 0;
    integer lines       = 0;
    integer second_line = 0;
    integer second_lines = 0;
    integer orbit_phase = 0;
    integer resync_first  = -1;
    integer resync_second = -1;
    integer end_at      = 0;
    integer drift_ps    = 200;
    integer drift_span  = 3000;
    integer fc_drift_ps = 0;
    integer fc_drift_shift = 0;
    integer loss_at        = -1;
    integer loss_crossings = 0;
    integer lock_drop_at   = -1;
    integer period         = 0;
    integer stored         = 0;
    integer quiet_from     = -1;
    integer l1a_count      = -1;
    reg [8*512-1:0] stimulus_dir;
    reg [8*512-1:0] log_name;
    reg [8*512-1:0] fault_name;
    reg [8*512-1:0] dump_list;
    reg [8*512-1:0] dump_dir;
    reg [8*512-1:0] l1a_name;
    integer log;

    // ========================================================================
    // Board
    // ========================================================================
    reg  [23:0] seg_pin   = 24'd0;
    reg         fc_pin    = 1'b0;
    reg         exp_clk   = 1'b0;
    reg         osc_25m   = 1'b0;
    reg         edge_clock = 1'b0;
    reg         edge_locked = 1'b0;
    wire        rgmii_rxc;
    wire        rgmii_rx_ctl;
    wire [3:0]  rgmii_rxd;
    wire [5:0]  out_lane_p;
    wire        out_clk_p;
    wire [35:0] sram0_dq;
    wire [35:0] sram1_dq;
    wire [18:0] sram_a;
    wire [1:0]  sram_clk;
    wire        sram_we_n;
    wire        sram_ce_n;
    wire        sram_adv_ld;
    wire        rgmii_txc;
    wire        rgmii_tx_ctl;
    wire [3:0]  rgmii_txd;
    wire        mdc;
    wire        mdio;
    wire        phy_reset_n;
    wire        ext_clk_reset_n;
    wire [3:0]  led_n;
    wire        reload_n;
    wire        flash_cs_n;
    wire [3:0]  flash_dq;

    // The synthesized netlist has its parameters built in
    trigger_board
`ifndef NETLIST
    #(
        .NCURV          (NCURV),
        .ARRIVAL_OFFSET (ARRIVAL_OFFSET),
        .RELEASE        (RELEASE),
        .LAUNCH_CYCLES  (LAUNCH_CYCLES),
        .TABLE_FILE0    (TABLE_FILE0),
        .TABLE_FILE1    (TABLE_FILE1),
        .TABLE_FILE2    (TABLE_FILE2),
        .TABLE_FILE3    (TABLE_FILE3)
    )
`endif
    dut (
        .seg_link_p      (seg_pin),
        .fc_link_p       (fc_pin),
        .exp_clk_p       (exp_clk),
        .ext_clk_l_p     (edge_clock),
        .ext_clk_r_p     (edge_clock),
        .out_lane_p      (out_lane_p),
        .out_clk_p       (out_clk_p),
        .sram0_dq        (sram0_dq),
        .sram1_dq        (sram1_dq),
        .sram_a          (sram_a),
        .sram_clk        (sram_clk),
        .sram_we_n       (sram_we_n),
        .sram_ce_n       (sram_ce_n),
        .sram_adv_ld     (sram_adv_ld),
        .rgmii_txc       (rgmii_txc),
        .rgmii_tx_ctl    (rgmii_tx_ctl),
        .rgmii_txd       (rgmii_txd),
        .rgmii_rxc       (rgmii_rxc),
        .rgmii_rx_ctl    (rgmii_rx_ctl),
        .rgmii_rxd       (rgmii_rxd),
        .mdc             (mdc),
        .mdio            (mdio),
        .phy_reset_n     (phy_reset_n),
        .phy_int_n       (1'b1),
        .osc_25m         (osc_25m),
        .ext_clk_locked  (edge_locked),
        .ext_clk_reset_n (ext_clk_reset_n),
        .led_n           (led_n),
        .reload_n        (reload_n),
        .flash_cs_n      (flash_cs_n),
        .flash_dq        (flash_dq)
    );

    ecp5_cfg_pins ecp5_cfg_pins ();

    pullup (mdio);
    pullup (reload_n);
    pullup (flash_dq[1]);

    // ========================================================================
    // SRAMs and flash on the board
    // ========================================================================
    wire [18:0] sram_a_board;
    wire [1:0]  sram_clk_board;
    wire        sram_we_n_board, sram_ce_n_board, sram_adv_ld_board;

`ifdef VERILATOR
    assign sram_a_board      = sram_a;
    assign sram_clk_board    = sram_clk;
    assign sram_we_n_board   = sram_we_n;
    assign sram_ce_n_board   = sram_ce_n;
    assign sram_adv_ld_board = sram_adv_ld;
`else
    assign #(SRAM_BOARD_PS) sram_a_board      = sram_a;
    assign #(SRAM_BOARD_PS) sram_clk_board    = sram_clk;
    assign #(SRAM_BOARD_PS) sram_we_n_board   = sram_we_n;
    assign #(SRAM_BOARD_PS) sram_ce_n_board   = sram_ce_n;
    assign #(SRAM_BOARD_PS) sram_adv_ld_board = sram_adv_ld;
`endif

    sram_model #(
        .NAME            ("sram0"),
        .CLOCK_TO_OUTPUT (SRAM_CLOCK_OUT),
        .OUTPUT_HOLD     (SRAM_HOLD_OUT),
        .CLOCK_TO_LOW_Z  (SRAM_LOW_Z),
        .CLOCK_TO_HIGH_Z (SRAM_HIGH_Z)
    ) sram0 (
        .clk    (sram_clk_board[0]),
        .a      (sram_a_board),
        .we_n   (sram_we_n_board),
        .ce_n   (sram_ce_n_board),
        .adv_ld (sram_adv_ld_board),
        .dq     (sram0_dq)
    );

    sram_model #(
        .NAME            ("sram1"),
        .CLOCK_TO_OUTPUT (SRAM_CLOCK_OUT),
        .OUTPUT_HOLD     (SRAM_HOLD_OUT),
        .CLOCK_TO_LOW_Z  (SRAM_LOW_Z),
        .CLOCK_TO_HIGH_Z (SRAM_HIGH_Z)
    ) sram1 (
        .clk    (sram_clk_board[1]),
        .a      (sram_a_board),
        .we_n   (sram_we_n_board),
        .ce_n   (sram_ce_n_board),
        .adv_ld (sram_adv_ld_board),
        .dq     (sram1_dq)
    );

    flash_model #(
        .NAME         ("flash"),
        .PROGRAM_TIME (FLASH_PROGRAM_PS),
        .ERASE_TIME   (FLASH_ERASE_PS)
    ) flash (
        .sck  (ecp5_cfg_pins.MCLK),
        .cs_n (flash_cs_n),
        .dq   (flash_dq)
    );

    // ========================================================================
    // Local clocks
    // ========================================================================
    always #(OSC_HALF) osc_25m = ~osc_25m;

    // ========================================================================
    // Ethernet host at the RGMII pins
    // ========================================================================
    rgmii_host host (
        .rxc    (rgmii_rxc),
        .rx_ctl (rgmii_rx_ctl),
        .rxd    (rgmii_rxd),
        .txc    (rgmii_txc),
        .tx_ctl (rgmii_tx_ctl),
        .txd    (rgmii_txd)
    );

    `include "host_pipe.vh"

    // ========================================================================
    // Experiment time base
    // ========================================================================
    // Crossing A (absolute count from the start of the run) begins at
    // crossing_start(A); its board crossing number is (A + orbit_phase) mod
    // 3564, and the experiment clock rises at the start of every crossing.
    function [63:0] returned_centi;
        input [63:0] crossing;
        begin
            returned_centi = (loss_at >= 0 && crossing >= loss_at + loss_crossings) ? shift_centi : 64'd0;
        end
    endfunction

    function [63:0] bit_time;
        input [63:0] bit_index;
        input [63:0] early_centi;
        begin
            bit_time = (START_CENTI + bit_index * crossing_centi / 64'd12 - early_centi + link_shift_centi
                        + returned_centi(bit_index / 64'd12) + 64'd50) / 64'd100;
        end
    endfunction

    // Clock loss: the experiment clock, the fast commands and every link
    // are held low from the start of crossing loss_at for loss_crossings
    // crossings, while the external multiplier holds its output
    function stopped;
        input [63:0] at;
        begin
            stopped = loss_at >= 0
                      && at >= (START_CENTI + loss_at * crossing_centi + 64'd50) / 64'd100
                      && at < (START_CENTI + (loss_at + loss_crossings) * crossing_centi + shift_centi
                               + 64'd50) / 64'd100;
        end
    endfunction

    function integer board_crossing;
        input integer absolute;
        begin
            board_crossing = (absolute + orbit_phase) % ORBIT;
        end
    endfunction

    initial begin : experiment_clock
        reg [63:0] half;
        reg [63:0] at;
        half = 64'd0;
        forever begin
            at = (START_CENTI + half * crossing_centi / 64'd2 + returned_centi(half / 64'd2) + 64'd50) / 64'd100;
            if (at > $time)
                #(at - $time);
            exp_clk = ~half[0] & ~stopped($time);
            half    = half + 64'd1;
        end
    end

    // External edge clock multiplier: six times the experiment clock, in
    // phase with it, locked 2 us after its reset is released. It holds the
    // phase of the lost clock until the release of its first reset after
    // the return, while the edge clocks are stopped, and takes the returned
    // phase from there. An edge that the new phase puts in the past is
    // skipped, so the level holds instead of pulsing.
    reg signed [63:0] edge_shift_centi = 64'sd0;

    initial begin : edge_multiplier
        reg [63:0] half;
        reg [63:0] at;
        half = 64'd0;
        forever begin
            at = (START_CENTI + half * crossing_centi / 64'd12 + edge_shift_centi + 64'd50) / 64'd100;
            if (at > $time)
                #(at - $time);
            if (at >= $time)
                edge_clock = ~half[0];
            half = half + 64'd1;
        end
    end

    always @(posedge ext_clk_reset_n)
        if (loss_at >= 0 && $time > (START_CENTI + (loss_at + loss_crossings) * crossing_centi + shift_centi)
                                    / 64'd100)
            edge_shift_centi = shift_centi;

    always @(ext_clk_reset_n) begin
        edge_locked = 1'b0;
        if (ext_clk_reset_n === 1'b1) begin
            #(2_000_000);
            edge_locked = ext_clk_reset_n === 1'b1;
        end
    end

    // Lost multiplier lock: with +lock_drop_at the lock line falls at the
    // start of that crossing while the output runs on, and rises again 2 us
    // after the next release of the multiplier reset
    initial begin : lock_drop
        #(1);
        if (lock_drop_at >= 0) begin
            #((START_CENTI + lock_drop_at * crossing_centi + 64'd50) / 64'd100 - $time);
            edge_locked = 1'b0;
        end
    end

    // ========================================================================
    // Stimulus
    // ========================================================================
    reg [287:0] stimulus [0:MAX_LINES-1];

    // L1A every 53 crossings, and a second one 1 or 3 crossings after every
    // second of them, so that record windows overlap
    function primary_l1a;
        input integer absolute;
        begin
            primary_l1a = absolute >= 0 && (absolute * 37 + 11) % 53 == 0;
        end
    endfunction

    // With +l1a_list the L1As are the listed absolute crossings instead,
    // given in increasing order
    integer l1a_listed [0:MAX_L1AS-1];

    function listed_l1a;
        input integer absolute;
        integer       low;
        integer       high;
        integer       middle;
        begin
            low  = 0;
            high = l1a_count;
            while (high - low > 1) begin
                middle = (low + high) / 2;
                if (l1a_listed[middle] <= absolute)
                    low = middle;
                else
                    high = middle;
            end
            listed_l1a = l1a_count > 0 && l1a_listed[low] == absolute;
        end
    endfunction

    function l1a_at;
        input integer absolute;
        begin
            if (l1a_count >= 0)
                l1a_at = listed_l1a(absolute);
            else
                l1a_at = primary_l1a(absolute)
                         || (primary_l1a(absolute - 1) && ((absolute - 1) / 53) % 4 == 0)
                         || (primary_l1a(absolute - 3) && ((absolute - 3) / 53) % 4 == 2);
        end
    endfunction

    // Fast-command word of absolute crossing A
    function [11:0] fc_word;
        input integer absolute;
        reg   [3:0]   flags;
        integer       crossing;
        begin
            crossing = board_crossing(absolute);
            flags    = {l1a_at(absolute), crossing == 0,
                        absolute == resync_first || absolute == resync_second,
                        (absolute % 997) == 500};
            fc_word  = {4'b1011, flags, flags ^ {4{^flags}}} ^ planted(LINKS, absolute);
        end
    endfunction

    // Planted link faults: a bit of one segment or fast-command word flipped
    localparam integer MAX_FAULTS = 64;
    integer fault_count = 0;
    integer fault_link     [0:MAX_FAULTS-1];
    integer fault_crossing [0:MAX_FAULTS-1];
    integer fault_bit      [0:MAX_FAULTS-1];

    function [11:0] planted;
        input integer link;
        input integer absolute;
        integer       index;
        begin
            planted = 12'd0;
            for (index = 0; index < fault_count; index = index + 1)
                if (fault_link[index] == link && fault_crossing[index] == absolute)
                    planted = planted ^ (12'd1 << fault_bit[index]);
        end
    endfunction

    // Segment word of link l for nominal arrival crossing A: a stimulus line
    // inside one of the two stimulus blocks, an idle word with the sender
    // label outside. With +period the first block repeats its first period
    // lines, which keeps the labels when period is a multiple of the orbit.
    function [11:0] segment_word;
        input integer link;
        input integer absolute;
        integer       sender;
        reg   [287:0] line;
        begin
            if (absolute >= first_line && absolute < first_line + lines) begin
                line         = stimulus[period > 0 ? (absolute - first_line) % period : absolute - first_line];
                segment_word = line[12*link +: 12];
            end else if (absolute >= second_line && absolute < second_line + second_lines) begin
                line         = stimulus[stored + absolute - second_line];
                segment_word = line[12*link +: 12];
            end else begin
                sender       = (board_crossing(absolute) + ORBIT - ARRIVAL_OFFSET) % ORBIT;
                segment_word = {5'b01010, sender[6:0]};
            end
        end
    endfunction

    // Each link sends its word of nominal crossing N earlier than N by a
    // fixed phase plus a slow triangular drift. With whole_early set, odd
    // links arrive one crossing early and the phases step by lane_step_ps
    // within a bit; otherwise the phases step by lane_step_ps across the
    // crossing. A negative whole_early turns the phase and the whole crossing
    // into lateness, with the drift's peak added so that no word leaves
    // early, and the links arrive at N and N + 1. The links of the mask
    // early_links leave early_crossings crossings early, less their phase
    // and the drift's peak, so their words start in crossing
    // N - early_crossings. The fast-command link is the reference.
    integer         lane_step_ps    = 2080;
    integer         whole_early     = 0;
    reg [LINKS-1:0] early_links     = {LINKS{1'b0}};
    integer         early_crossings = 0;

    function [63:0] early_centi;
        input integer link;
        input integer absolute;
        integer       base;
        integer       position;
        integer       ramp;
        begin
            base     = ((link * 5) % 12) * lane_step_ps * 100;
            if (early_links[link])
                base = early_crossings * crossing_centi - base - drift_ps * 100;
            else begin
                if (whole_early != 0 && link % 2 == 1)
                    base = base + crossing_centi;
                if (whole_early < 0)
                    base = -base - drift_ps * 100;
            end
            position = (absolute + 125 * link) % drift_span;
            ramp     = position < drift_span / 2 ? position : drift_span - position;
            early_centi = base + (drift_ps * 100 * ramp) / (drift_span / 2);
        end
    endfunction

    genvar index;
    generate
        for (index = 0; index < LINKS; index = index + 1) begin : sender
            initial begin : send
                reg [63:0] bit_index;
                reg [63:0] at;
                reg [11:0] word;
                integer    absolute;
                integer    slot;
                // An early link starts where its first bit time is positive
                #(10);
                bit_index = 64'd12 * (early_links[index] ? early_crossings + 1 : 1);
                forever begin
                    absolute = bit_index / 12;
                    slot     = bit_index % 12;
                    if (slot == 0)
                        word = segment_word(index, absolute) ^ planted(index, absolute);
                    at = bit_time(bit_index, early_centi(index, absolute));
                    if (at > $time)
                        #(at - $time);
                    seg_pin[index] = word[11 - slot] & ~stopped($time);
                    bit_index = bit_index + 64'd1;
                end
            end
        end
    endgenerate

    // Fast-command link early by its own triangular drift, zero unless the
    // case sets fc_drift_ps, shifted by fc_drift_shift crossings
    function [63:0] fc_early_centi;
        input integer absolute;
        integer       position;
        integer       ramp;
        begin
            position = (absolute + fc_drift_shift) % drift_span;
            ramp     = position < drift_span / 2 ? position : drift_span - position;
            fc_early_centi = (fc_drift_ps * 100 * ramp) / (drift_span / 2);
        end
    endfunction

    initial begin : fast_sender
        reg [63:0] bit_index;
        reg [63:0] at;
        reg [11:0] word;
        integer    slot;
        #(10);
        bit_index = 64'd0;
        forever begin
            slot = bit_index % 12;
            if (slot == 0)
                word = fc_word(bit_index / 12);
            at = bit_time(bit_index, fc_early_centi(bit_index / 12));
            if (at > $time)
                #(at - $time);
            fc_pin    = word[11 - slot] & ~stopped($time);
            bit_index = bit_index + 64'd1;
        end
    end

    // ========================================================================
    // Output receiver at the pins
    // ========================================================================
    // A word starts at the rising edge of the forwarded clock. Every lane is
    // sampled in the middle of its bits, with the bit period taken from the
    // last forwarded clock period.
    reg  [71:0] frame;
    reg  [11:0] clock_word;
    time        word_start = 0;
    time        last_start = 0;
    time        bit_period = 2079;
    integer     bad_clock_words = 0;
    integer     frames_received = 0;

    // With +quiet_from the per-crossing lines stop at that crossing, to keep
    // the log of a long run after its last compared crossing small
    function logging;
        input [63:0] at;
        begin
            logging = quiet_from < 0 || at < (START_CENTI + quiet_from * crossing_centi + 64'd50) / 64'd100;
        end
    endfunction

    initial begin : receiver
        integer position;
        integer lane;
        forever begin
            @(posedge out_clk_p);
            word_start = $time;
            if (last_start != 0 && word_start - last_start > 24000 && word_start - last_start < 26000)
                bit_period = (word_start - last_start) / 12;
            last_start = word_start;
            for (position = 0; position < 12; position = position + 1) begin
                #(word_start + (2 * position + 1) * bit_period / 2 - $time);
                clock_word[11 - position] = out_clk_p;
                for (lane = 0; lane < 6; lane = lane + 1)
                    frame[71 - 12 * lane - position] = out_lane_p[lane];
            end
            frames_received = frames_received + 1;
            if (logging(word_start))
                $fdisplay(log, "F %0d %018h %03h", word_start, frame, clock_word);
        end
    end

    // Every edge of the forwarded clock, for the period check
    always @(out_clk_p)
        if (log != 0)
            $fdisplay(log, "C %0d %b", $time, out_clk_p);

`ifndef NETLIST
    // ========================================================================
    // Probes of the design's record signals
    // ========================================================================
    reg [23:0] overflow_flags;
    integer    link;

    always @(posedge dut.clk_core) if (logging($time)) begin
        if (dut.core.record_strobe === 1'b1)
            $fdisplay(log, "R %0d %0d %0d %h %015h", $time, dut.core.record_bx, dut.core.record_board_over,
                      dut.core.record_sector_over, dut.core.record_candidates);
        if (dut.phase == 2'd1) begin
            for (link = 0; link < LINKS; link = link + 1)
                overflow_flags[link] = dut.xb_words[12 * link + 11] & dut.xb_words[12 * link + 10];
            $fdisplay(log, "V %0d %0d %08h", $time, dut.drop_bx, dut.vote_drop);
            $fdisplay(log, "X %0d %0d %0d %06h %06h", $time, dut.xb_bx, dut.xb_valid, dut.links.xb_link_ok, overflow_flags);
        end
    end

    // Lane status words (locked, limit, selected, rotation, tap, eye, relocks)
    wire [36:0] lane_status [0:LINKS-1];

    generate
        for (index = 0; index < LINKS; index = index + 1) begin : status_probe
            assign lane_status[index] = dut.links.lane[index].receiver.status;
        end
    endgenerate

    // Phase copies of the crossing buffers: a copy may differ from the
    // timing unit's phase only while timing is invalid and the buffer's read
    // is disabled
    wire [LINKS-1:0] copy_differs;
    wire [LINKS-1:0] copy_unsafe;
    integer          copy_moves  = 0;
    integer          copy_faults = 0;
    time             copy_first  = 0;

    generate
        for (index = 0; index < LINKS; index = index + 1) begin : copy_probe
            assign copy_differs[index] = dut.links.buffer[index].buffer_phase !== dut.links.timing.phase;
            assign copy_unsafe[index]  = copy_differs[index] &
                                         (dut.links.timing.timing_valid !== 1'b0 |
                                          dut.links.buffer[index].store.enabled !== 1'b0);
        end
    endgenerate

    always @(posedge dut.clk_core) begin
        if (|copy_differs)
            copy_moves = copy_moves + 1;
        if (|copy_unsafe) begin
            if (copy_faults == 0)
                copy_first = $time;
            copy_faults = copy_faults + 1;
        end
    end

    // Phase of the left edge clock, for the latency breakdown, taken once at
    // the end to keep a 240 MHz trigger out of the simulation
    time eclk_rise = 0;

    // Events
    always @(dut.board_valid)
        $fdisplay(log, "E %0d board_valid %b", $time, dut.board_valid);
    always @(dut.timing_valid)
        $fdisplay(log, "E %0d timing_valid %b", $time, dut.timing_valid);
    always @(dut.clock_block.control.state)
        $fdisplay(log, "E %0d state %0d", $time, dut.clock_block.control.state);
    always @(posedge dut.clk_core)
        if (dut.resync === 1'b1)
            $fdisplay(log, "E %0d resync %0d", $time, dut.cmd_crossing);
    always @(posedge dut.clk_core)
        if (dut.links.bc0 === 1'b1)
            $fdisplay(log, "E %0d bc0 %0d", $time, dut.cmd_crossing);
    always @(dut.links.fc_aligned)
        $fdisplay(log, "E %0d fc_aligned %b", $time, dut.links.fc_aligned);
    always @(dut.fc_slot)
        $fdisplay(log, "E %0d fc_slot %0d", $time, dut.fc_slot);

    // Output lanes from every entry into SWITCH to the end of the stop that
    // follows, so that the park can be followed at the pins
    reg parking = 1'b0;

    always @(dut.clock_block.control.state) begin
        parking = dut.clock_block.control.state == 4'd10
                  || (parking && dut.clock_block.control.state >= 4'd1 && dut.clock_block.control.state <= 4'd5);
        if (dut.clock_block.control.state == 4'd10)
            $fdisplay(log, "E %0d lanes %02h", $time, out_lane_p);
    end

    always @(out_lane_p)
        if (parking)
            $fdisplay(log, "E %0d lanes %02h", $time, out_lane_p);
    always @(dut.links.select)
        $fdisplay(log, "E %0d select %06h", $time, dut.links.select);
    always @(dut.rst_core)
        $fdisplay(log, "E %0d rst_core %b", $time, dut.rst_core);
    always @(dut.rst_right)
        $fdisplay(log, "E %0d rst_right %b", $time, dut.rst_right);
    always @(dut.rst_eth)
        $fdisplay(log, "E %0d rst_eth %b", $time, dut.rst_eth);
    always @(dut.rst_rx)
        $fdisplay(log, "E %0d rst_rx %b", $time, dut.rst_rx);
    always @(dut.rst_sram)
        $fdisplay(log, "E %0d rst_sram %b", $time, dut.rst_sram);
    always @(dut.links.xb_link_ok)
        $fdisplay(log, "E %0d link_ok %06h", $time, dut.links.xb_link_ok);
    always @(posedge dut.clk_core)
        if (dut.l1a === 1'b1)
            $fdisplay(log, "E %0d l1a %0d", $time, dut.cmd_crossing);
    always @(reload_n)
        $fdisplay(log, "E %0d reload_n %b", $time, reload_n);

    // Clock-loss controller and register bridge
    always @(dut.bridge_open)
        $fdisplay(log, "E %0d bridge_open %b", $time, dut.bridge_open);
    always @(dut.engine.bridge.state)
        $fdisplay(log, "E %0d bridge_state %0d", $time, dut.engine.bridge.state);
    always @(dut.clock_block.select_local)
        $fdisplay(log, "E %0d select_local %b", $time, dut.clock_block.select_local);
    always @(ext_clk_reset_n)
        $fdisplay(log, "E %0d ext_clk_reset_n %b", $time, ext_clk_reset_n);

    // ========================================================================
    // Port probes for the reset edge and bridge cases
    // ========================================================================
    // Each probe goes to the log and, with a host process attached, to the
    // host as a D line, so the host can time a frame against a reset it has
    // watched. A sample line carries the port level that the deciding edge
    // read, taken before the edge.
    task probe;
        input [8*16-1:0] name;
        input [31:0]     first;
        input [31:0]     second;
        begin
            $fdisplay(log, "E %0d %0s %0d %0d", $time, name, first, second);
            if (pipe_events != 0)
                $fdisplay(pipe_events, "D %0d %0s %0d %0d", $time, name, first, second);
        end
    endtask

    // Transmit grid of the PHY model, for a host that times its frames
    initial begin
        #(1);
        probe("rgmii_grid", host.period_centi, host.START_CENTI);
        probe("crossing", crossing_centi, START_CENTI);
    end

    // Reset edges and port levels
    always @(dut.rst_core)                 probe("core_reset", dut.rst_core, 0);
    always @(dut.rst_right)                probe("right_reset", dut.rst_right, 0);
    always @(dut.rst_eth)                  probe("eth_reset", dut.rst_eth, 0);
    always @(dut.rst_rx)                   probe("rx_reset", dut.rst_rx, 0);
    always @(dut.rst_sram)                 probe("sram_reset", dut.rst_sram, 0);
    always @(dut.core_in_reset)            probe("core_port", !dut.core_in_reset, 0);
    always @(dut.spy_reg_in_reset)         probe("sram_port", !dut.spy_reg_in_reset, 0);
    always @(dut.links.port_open)          probe("right_port", dut.links.port_open, 0);
    always @(dut.ethernet.buffer.rd_open)  probe("eth_port", dut.ethernet.buffer.rd_open, 0);
    always @(dut.ethernet.buffer.wr_open)  probe("rx_port", dut.ethernet.buffer.wr_open, 0);

    // Flush handshakes between a reset and the opening of the spy and the
    // right-side ports
    always @(dut.spy.control.fifo.flush_ack)   probe("sram_flush_ack", dut.spy.control.fifo.flush_ack, 0);
    always @(dut.spy.control.fifo.rd_flushing) probe("sram_flushing", dut.spy.control.fifo.rd_flushing, 0);
    always @(dut.links.flush.core_state)       probe("right_core_flush", dut.links.flush.core_state, 0);
    always @(dut.links.flush.right_state)      probe("right_word_flush", dut.links.flush.right_state, 0);

    // Deciding edges: the engine acts on the answer it registered one cycle
    // before, the right-side read queue and the parser decide at the edge
    reg        core_port_before  = 1'b0;
    reg [12:0] eth_commit_before = 13'd0;
    reg        spy_port_before   = 1'b0;

    always @(posedge dut.clk_eth) begin
        core_port_before <= !dut.core_in_reset;
        spy_port_before  <= !dut.spy_reg_in_reset;
        if (dut.engine.decide_job | dut.engine.decide_issue)
            probe("decide", dut.engine.decide_sequence,
                  {dut.engine.decide_region, dut.engine.answer, dut.engine.refusal,
                   core_port_before, spy_port_before});
        if (dut.ethernet.parse.rd_commit != eth_commit_before)
            probe("eth_commit", dut.ethernet.buffer.rd_open, dut.ethernet.parse.rd_commit);
        eth_commit_before <= dut.ethernet.parse.rd_commit;
        if (dut.ethernet.parse.state == 0 && dut.ethernet.buffer.rd_open
            && dut.ethernet.parse.rd_commit != dut.ethernet.parse.frame_start)
            probe("eth_sample", 1, 0);
    end

    always @(posedge dut.clk_core)
        if (dut.links.read_state == 4'd1)
            probe("right_sample", dut.links.port_open, dut.links.query_idle);

    reg rx_dv_before = 1'b0;

    always @(posedge dut.rgmii_rxc) begin
        rx_dv_before <= dut.ethernet.receive.dv_q;
        if (dut.ethernet.receive.dv_q && !rx_dv_before)
            probe("rx_sample", !dut.rst_rx && dut.ethernet.buffer.wr_open, dut.ethernet.receive.state);
    end

    // First effect inside each domain
    always @(posedge dut.bridge_take)             probe("core_take", dut.bridge_request_tag, dut.bridge_request_flush);
    always @(posedge dut.spy.control.port.take)   probe("sram_take", 0, 0);
    always @(posedge dut.links.query.b_take)      probe("right_take", 0, 0);
    always @(posedge dut.clock_block.registers.request_aon) probe("aon_take", 0, 0);

    // Bridge handshake
    always @(dut.bridge_request)
        probe("bridge_request", dut.bridge_request, {dut.bridge_request_tag, dut.bridge_request_flush});
    always @(dut.bridge_ack)
        probe("bridge_ack", dut.bridge_ack, {dut.bridge_ack_tag, dut.bridge_ack_flush});
    always @(dut.bridge_ack_taken)
        probe("bridge_ack_taken", dut.bridge_ack_taken, 0);

    // ========================================================================
    // Hooks: a held bridge acknowledge and a stalled spy FIFO
    // ========================================================================
    // The acknowledge of a transfer to a chosen address is kept from the
    // Ethernet half for a chosen time, as if it were still crossing. Two
    // addresses may be chosen, each with its own time. Holds that overlap
    // merge, because the line carries one acknowledge at a time.
    reg [31:0] hold_address [0:1];
    reg [63:0] hold_ps      [0:1];
    reg [1:0]  hold_enabled = 2'b00;
    reg [31:0] hold_current = 32'd0;
    reg [63:0] hold_until   = 0;
    reg        holding      = 1'b0;

    // Icarus takes no array element in $value$plusargs
    initial begin : hold_settings
        reg [31:0] address;
        reg [63:0] length;
        if ($value$plusargs("hold_ack_a=%h", address) && $value$plusargs("hold_ack_a_ps=%d", length)) begin
            hold_address[0] = address;
            hold_ps[0]      = length;
            hold_enabled[0] = 1'b1;
        end
        if ($value$plusargs("hold_ack_b=%h", address) && $value$plusargs("hold_ack_b_ps=%d", length)) begin
            hold_address[1] = address;
            hold_ps[1]      = length;
            hold_enabled[1] = 1'b1;
        end
    end

    always @(posedge dut.bridge_request)
        hold_current = dut.bridge_request_flush ? 32'hFFFF_FFFF : dut.bridge_request_address;

    always @(posedge dut.bridge_ack) begin : hold_start
        integer slot;
        for (slot = 0; slot < 2; slot = slot + 1)
            if (hold_enabled[slot] && !dut.bridge_ack_flush && hold_current == hold_address[slot]
                && $time + hold_ps[slot] > hold_until)
                hold_until = $time + hold_ps[slot];
        if (!holding && hold_until > $time) begin
            holding = 1'b1;
            force dut.engine.bridge.bridge_ack = 1'b0;
            probe("ack_hold", 1, hold_current);
        end
    end

    always @(posedge dut.clk_eth)
        if (holding && $time >= hold_until) begin
            holding = 1'b0;
            release dut.engine.bridge.bridge_ack;
            probe("ack_hold", 0, 0);
        end

    // The SRAM side stops reading the spy FIFO for a number of crossings,
    // from a number of crossings after the start of the n-th capture, so
    // the FIFO fills and the capture loses crossings
    integer    stall_capture   = 0;
    integer    stall_after     = 0;
    integer    stall_crossings = 0;
    integer    captures        = 0;

    initial begin
        void'($value$plusargs("spy_stall_capture=%d", stall_capture));
        void'($value$plusargs("spy_stall_after=%d", stall_after));
        void'($value$plusargs("spy_stall_crossings=%d", stall_crossings));
    end

    always @(posedge dut.spy.control.engine.running) begin
        captures = captures + 1;
        probe("spy_run", captures, dut.spy.control.engine.mode);
        if (captures == stall_capture && stall_crossings > 0) begin
            #(stall_after * crossing_centi / 64'd100);
            force dut.spy.control.engine.fifo_valid = 1'b0;
            probe("spy_stall", 1, 0);
            #(stall_crossings * crossing_centi / 64'd100);
            release dut.spy.control.engine.fifo_valid;
            probe("spy_stall", 0, 0);
        end
    end

    always @(negedge dut.spy.control.engine.running)
        probe("spy_run", 0, dut.spy.control.engine.slot);

    // ========================================================================
    // Control outputs in the four-state run
    // ========================================================================
    // Each group is checked from the end of its domain's reset on, at every
    // change. An unknown bit only shows under Icarus.
    wire [71:0] sram_release;

    generate
        for (index = 0; index < 72; index = index + 1) begin : release_probe
            assign sram_release[index] = dut.spy.pins.data_bit[index].hold_pin;
        end
    endgenerate

    wire [4:0]  controls_config = {ext_clk_reset_n, led_n};
    wire [6:0]  controls_core   = {out_clk_p, out_lane_p};
    wire [9:0]  controls_eth    = {rgmii_txc, rgmii_tx_ctl, mdc, mdio, phy_reset_n, flash_cs_n, flash_dq[3:2],
                                   reload_n};
    wire [95:0] controls_sram   = {sram_a, sram_clk, sram_we_n, sram_ce_n, sram_adv_ld, sram_release};

    localparam integer GROUPS = 4;
    wire    [GROUPS-1:0] unknown = {^controls_sram === 1'bx, ^controls_eth === 1'bx, ^controls_core === 1'bx,
                                    ^controls_config === 1'bx};
    reg     [GROUPS-1:0] armed   = {GROUPS{1'b0}};
    reg     [GROUPS-1:0] flagged = {GROUPS{1'b0}};
    time    reset_end     [0:GROUPS-1];
    integer unknown_count [0:GROUPS-1];
    time    unknown_first [0:GROUPS-1];

    task arm;
        input integer group;
        if (!armed[group]) begin
            reset_end[group] = $time;
            armed[group]     = 1'b1;
        end
    endtask

    initial begin : unknown_start
        integer group;
        for (group = 0; group < GROUPS; group = group + 1) begin
            unknown_count[group] = 0;
            unknown_first[group] = 0;
            reset_end[group]     = 0;
        end
        #(1);
        arm(0);
    end

    always @(negedge dut.rst_core) arm(1);
    always @(negedge dut.rst_eth)  arm(2);
    always @(negedge dut.rst_sram) arm(3);

    always @(unknown or armed) begin : unknown_check
        integer group;
        for (group = 0; group < GROUPS; group = group + 1)
            if (armed[group] && unknown[group] && !flagged[group]) begin
                if (unknown_count[group] == 0)
                    unknown_first[group] = $time;
                unknown_count[group] = unknown_count[group] + 1;
                flagged[group]       = 1'b1;
            end else if (!unknown[group])
                flagged[group] = 1'b0;
    end
`endif

    // ========================================================================
    // Run
    // ========================================================================
    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_dir) || !$value$plusargs("log=%s", log_name)
            || !$value$plusargs("first=%d", first_line) || !$value$plusargs("lines=%d", lines)
            || !$value$plusargs("orbit_phase=%d", orbit_phase) || !$value$plusargs("end=%d", end_at))
            $fatal(1, "tb_board: +stimulus, +log, +first, +lines, +orbit_phase and +end are required");
        void'($value$plusargs("second=%d", second_line));
        void'($value$plusargs("second_lines=%d", second_lines));
        void'($value$plusargs("resync1=%d", resync_first));
        void'($value$plusargs("resync2=%d", resync_second));
        void'($value$plusargs("drift_ps=%d", drift_ps));
        void'($value$plusargs("drift_span=%d", drift_span));
        void'($value$plusargs("fc_drift_ps=%d", fc_drift_ps));
        void'($value$plusargs("fc_drift_shift=%d", fc_drift_shift));
        void'($value$plusargs("lane_step_ps=%d", lane_step_ps));
        void'($value$plusargs("whole_early=%d", whole_early));
        void'($value$plusargs("early_links=%h", early_links));
        void'($value$plusargs("early_crossings=%d", early_crossings));
        void'($value$plusargs("loss_at=%d", loss_at));
        void'($value$plusargs("loss_crossings=%d", loss_crossings));
        void'($value$plusargs("shift_centi=%d", shift_centi));
        void'($value$plusargs("link_shift_centi=%d", link_shift_centi));
        void'($value$plusargs("lock_drop_at=%d", lock_drop_at));
        void'($value$plusargs("period=%d", period));
        void'($value$plusargs("quiet_from=%d", quiet_from));
        if ($value$plusargs("l1a_list=%s", l1a_name)) begin : read_l1as
            integer handle;
            integer code;
            integer crossing_value;
            handle = $fopen(l1a_name, "r");
            if (handle == 0)
                $fatal(1, "tb_board: cannot open %0s", l1a_name);
            l1a_count = 0;
            while (!$feof(handle)) begin
                code = $fscanf(handle, "%d\n", crossing_value);
                if (code == 1) begin
                    if (l1a_count == MAX_L1AS)
                        $fatal(1, "tb_board: more than %0d listed L1As", MAX_L1AS);
                    if (l1a_count > 0 && crossing_value <= l1a_listed[l1a_count - 1])
                        $fatal(1, "tb_board: listed L1As out of order at %0d", crossing_value);
                    l1a_listed[l1a_count] = crossing_value;
                    l1a_count = l1a_count + 1;
                end else if (code == 0)
                    $fatal(1, "tb_board: unparsed line in %0s", l1a_name);
            end
            $fclose(handle);
        end
        if ($value$plusargs("faults=%s", fault_name)) begin : read_faults
            integer handle;
            integer code;
            reg [8*8-1:0] kind;
            integer link_value, crossing_value, bit_value;
            handle = $fopen(fault_name, "r");
            if (handle == 0)
                $fatal(1, "tb_board: cannot open %0s", fault_name);
            while (!$feof(handle)) begin
                code = $fscanf(handle, "%s %d %d %d\n", kind, link_value, crossing_value, bit_value);
                if (code == 4) begin
                    if (fault_count == MAX_FAULTS)
                        $fatal(1, "tb_board: more than %0d planted faults", MAX_FAULTS);
                    fault_link[fault_count]     = link_value;
                    fault_crossing[fault_count] = crossing_value;
                    fault_bit[fault_count]      = bit_value;
                    fault_count = fault_count + 1;
                end else if (code > 0)
                    $fatal(1, "tb_board: unparsed line in %0s", fault_name);
            end
            $fclose(handle);
        end
        stored = period > 0 ? period : lines;
        if (stored + second_lines > MAX_LINES)
            $fatal(1, "tb_board: %0d stimulus lines, at most %0d", stored + second_lines, MAX_LINES);
        $readmemh({stimulus_dir, "/links.hex"}, stimulus, 0, stored + second_lines - 1);
        log = $fopen(log_name, "w");
        if (log == 0)
            $fatal(1, "tb_board: cannot open %0s", log_name);
        $fdisplay(log, "P crossing_centi %0d", crossing_centi);
        $fdisplay(log, "P start_centi %0d", START_CENTI);
        $fdisplay(log, "P orbit_phase %0d", orbit_phase);
        $fdisplay(log, "P first %0d", first_line);
        $fdisplay(log, "P lines %0d", lines);
        $fdisplay(log, "P second %0d %0d", second_line, second_lines);
        $fdisplay(log, "P resync %0d %0d", resync_first, resync_second);
        $fdisplay(log, "P release %0d", RELEASE);
        $fdisplay(log, "P launch_cycles %0d", LAUNCH_CYCLES);
        $fdisplay(log, "P ncurv %0d", NCURV);
`ifndef NETLIST
        $fdisplay(log, "P window_cycles %0d", dut.clock_block.control.WINDOW_CYCLES);
        $fdisplay(log, "P tap_shift %0d", dut.links.TAP_SHIFT);
        $fdisplay(log, "P dwell %0d", dut.links.DWELL);
`endif
        $fdisplay(log, "P drift_ps %0d %0d", drift_ps, drift_span);
        $fdisplay(log, "P fc_drift_ps %0d %0d", fc_drift_ps, fc_drift_shift);
        $fdisplay(log, "P lane_step_ps %0d %0d", lane_step_ps, whole_early);
        $fdisplay(log, "P early_links %06h %0d", early_links, early_crossings);
        $fdisplay(log, "P exp_ppm %0d", exp_ppm);
        $fdisplay(log, "P rgmii_ppm %0d", host.ppm);
        $fdisplay(log, "P faults %0d", fault_count);
        $fdisplay(log, "P loss %0d %0d", loss_at, loss_crossings);
        $fdisplay(log, "P shift_centi %0d", shift_centi);
        $fdisplay(log, "P link_shift_centi %0d", link_shift_centi);
        $fdisplay(log, "P lock_drop %0d", lock_drop_at);
`ifndef NETLIST
        $fdisplay(log, "E %0d fc_slot %0d", $time, dut.fc_slot);
`endif
        $fdisplay(log, "P period %0d", period);
        $fdisplay(log, "P quiet_from %0d", quiet_from);
        $fdisplay(log, "P l1a_list %0d", l1a_count);
        host.log = log;

        // The host process may end the run early (host_pipe.vh, F)
        begin : run_to_end
            reg [63:0] end_time;
            end_time = (START_CENTI + end_at * crossing_centi + 64'd50) / 64'd100;
            while ($time < end_time && !pipe_finish)
                #(end_time - $time < 64'd1_000_000 ? end_time - $time : 64'd1_000_000);
        end
        $fdisplay(log, "P finished_by_host %0d", pipe_finish);
`ifndef NETLIST
        @(posedge dut.eclk_l);
        eclk_rise = $time;
        $fdisplay(log, "P fc_tap %0d", dut.links.fast_commands.phy.delay.tap);
        $fdisplay(log, "P fc_slot %0d", dut.fc_slot);
        $fdisplay(log, "P swap_count %0d", dut.swap_count);
        $fdisplay(log, "P late_count %0d", dut.late_count);
        $fdisplay(log, "P missing_count %0d", dut.missing_count);
`endif
        $fdisplay(log, "P frames %0d", frames_received);
`ifndef NETLIST
        $fdisplay(log, "P eclk_rise %0d", eclk_rise);
        $fdisplay(log, "P phase_copies %0d %0d %0d", copy_moves, copy_faults, copy_first);
        $fdisplay(log, "P sweeps_failed %0d %0d", dut.links.sweeps_failed[7:0], dut.links.sweeps_failed[15:8]);
        for (link = 0; link < LINKS; link = link + 1)
            $fdisplay(log, "P lane%0d %h", link, lane_status[link]);
`endif
        $fdisplay(log, "P eth_idle_unknown %0d %0d", host.idle_unknown, host.idle_unknown_last);
`ifdef VERILATOR
        $fdisplay(log, "P simulator verilator");
`else
        $fdisplay(log, "P simulator icarus");
`endif
`ifndef NETLIST
        $fdisplay(log, "P unknown_config %0d %0d %0d %0d", armed[0], reset_end[0], unknown_count[0], unknown_first[0]);
        $fdisplay(log, "P unknown_core %0d %0d %0d %0d", armed[1], reset_end[1], unknown_count[1], unknown_first[1]);
        $fdisplay(log, "P unknown_eth %0d %0d %0d %0d", armed[2], reset_end[2], unknown_count[2], unknown_first[2]);
        $fdisplay(log, "P unknown_sram %0d %0d %0d %0d", armed[3], reset_end[3], unknown_count[3], unknown_first[3]);
`endif
        $fdisplay(log, "P sram0 %0d %0d %0d", sram0.errors, sram0.writes, sram0.reads);
        $fdisplay(log, "P sram1 %0d %0d %0d", sram1.errors, sram1.writes, sram1.reads);
        $fdisplay(log, "P flash %0d %0d %0d %0d", flash.errors, flash.commands, flash.programs, flash.erases);
        if ($value$plusargs("flash_dumps=%s", dump_list) && $value$plusargs("flash_dump_dir=%s", dump_dir))
        begin : flash_dumps
            integer handle;
            integer code;
            integer first_byte;
            integer length;
            reg [8*600-1:0] dump_name;
            handle = $fopen(dump_list, "r");
            if (handle == 0)
                $fatal(1, "tb_board: cannot open %0s", dump_list);
            while (!$feof(handle)) begin
                code = $fscanf(handle, "%d %d\n", first_byte, length);
                if (code == 2) begin
                    $sformat(dump_name, "%0s/flash_%06h.hex", dump_dir, first_byte);
                    flash.dump(dump_name, first_byte, length);
                end else if (code > 0)
                    $fatal(1, "tb_board: unparsed line in %0s", dump_list);
            end
            $fclose(handle);
        end
        pipe_close;
        $fdisplay(log, "END %0d", $time);
        $fclose(log);
        $finish;
    end

endmodule
