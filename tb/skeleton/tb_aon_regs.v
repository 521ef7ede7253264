// ============================================================================
// tb_aon_regs.v  Always-on registers and host domain resets
// ============================================================================

`timescale 1ps/1ps

module tb_aon_regs;

    // ========================================================================
    // Settings
    // ========================================================================
`ifdef AONTB_PLL
    localparam integer EXPECTED    = 41;
    localparam         EDGE        = "PLL";
`else
    localparam integer EXPECTED    = 66;
    localparam         EDGE        = "EXTERNAL";
`endif
    localparam [3:0]   PLL_RESET   = 4'd1;
    localparam [3:0]   PLL_LOCK    = 4'd2;
    localparam [3:0]   ECLK_OFF    = 4'd3;
    localparam [3:0]   DIV_RESET   = 4'd4;
    localparam [3:0]   ECLK_ON     = 4'd5;
    localparam [3:0]   ALIGN       = 4'd6;
    localparam [3:0]   WAIT_BC0    = 4'd7;
    localparam [3:0]   RUN         = 4'd8;
    localparam [3:0]   FALLBACK    = 4'd9;
    localparam [3:0]   SWITCH      = 4'd10;
    localparam integer DEADLINE    = 400;
    localparam integer TIMEOUT     = 500;
    localparam real    EXP_HALF    = 12475.36;
    localparam integer OSC_HALF    = 20000;
    localparam integer RXC_HALF    = 4000;
    localparam integer OSC_PERIOD  = 2 * OSC_HALF;

    defparam dut.control.WINDOW_CYCLES = 128;
    defparam dut.control.EDGES_MIN     = 12;
    defparam dut.control.EDGES_MAX     = 14;
    defparam dut.control.GOOD_WINDOWS  = 3;

    defparam dut.control.ALIGN_DEADLINE = DEADLINE;
    defparam dut.control.ALIGN_TIMEOUT  = TIMEOUT;
    defparam dut.control.BC0_TIMEOUT    = 80;

    // ========================================================================
    // Check bookkeeping
    // ========================================================================
    integer passed = 0;
    integer failed = 0;

    task check;
        input        ok;
        input string name;
        begin
            if (ok) begin
                passed = passed + 1;
                $display("PASS  %0s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL  %0s", name);
            end
        end
    endtask

    task finish_run;
        begin
            if (passed + failed < EXPECTED) begin
                $display("FAIL  %0d checks did not run", EXPECTED - passed - failed);
                failed = failed + EXPECTED - passed - failed;
            end else if (passed + failed > EXPECTED) begin
                $display("FAIL  %0d checks ran, %0d expected", passed + failed, EXPECTED);
                failed = failed + 1;
            end
            $display("tb_aon_regs: %0d passed, %0d failed", passed, failed);
            if (failed != 0)
                $fatal(1, "tb_aon_regs: %0d checks failed", failed);
            $finish;
        end
    endtask

    // ========================================================================
    // Clocks and the multiplier
    // ========================================================================
    reg  osc_25m    = 1'b0;
    reg  exp_base   = 1'b0;
    reg  exp_enable = 1'b1;
    reg  rgmii_rxc  = 1'b0;
    wire exp_clk    = exp_base & exp_enable;
    wire ext_clock;
    wire ext_locked;
    wire ext_clk_reset_n;

    always #(OSC_HALF) osc_25m = ~osc_25m;
    always #(EXP_HALF) exp_base = ~exp_base;
    always #(RXC_HALF) rgmii_rxc = ~rgmii_rxc;

    skel_multiplier multiplier (
        .reference (exp_clk),
        .reset_n   (ext_clk_reset_n),
        .clock_out (ext_clock),
        .locked    (ext_locked)
    );

    // ========================================================================
    // Board clocking under test
    // ========================================================================
    wire        clk_aon, clk_eth, clk_sram, clk_sram_shift;
    wire        eclk_l, clk_core, eclk_r, clk_word_r;
    wire        rst_core, rst_right, rst_eth, rst_rx, rst_sram;
    wire        board_valid, park_request, bridge_open;
    reg         lanes_parked = 1'b0;
    wire        clock_present, bridge_open_aon, board_valid_aon;
    wire [3:0]  clock_state;
    wire [7:0]  relock_count, loss_count;
    wire        align_deadline;
    reg  [1:0]  phase = 2'd0;
    reg         aligned = 1'b0;
    reg         ready   = 1'b0;
    reg         timing_hold = 1'b0;
    reg         bc0_hold    = 1'b0;
    wire        timing = aligned & exp_enable & ~timing_hold;
    wire        bc0    = timing & ~bc0_hold;

    reg         reg_valid = 1'b0;
    reg         reg_write = 1'b0;
    reg  [31:0] reg_addr  = 32'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire        reg_done;
    wire [1:0]  reg_status;
    wire [7:0]  reg_reason;
    wire [31:0] reg_rdata;
    wire        reg_in_reset;

    board_clocking #(
        .EDGE_SOURCE (EDGE)
    ) dut (
        .osc_25m          (osc_25m),
        .exp_clk          (exp_clk),
        .ext_clk_l        (ext_clock),
        .ext_clk_r        (ext_clock),
        .ext_clk_locked   (ext_locked),
        .ext_clk_reset_n  (ext_clk_reset_n),
        .rgmii_rxc        (rgmii_rxc),
        .clk_aon          (clk_aon),
        .clk_eth          (clk_eth),
        .clk_sram         (clk_sram),
        .clk_sram_shift   (clk_sram_shift),
        .eclk_l           (eclk_l),
        .clk_core         (clk_core),
        .eclk_r           (eclk_r),
        .clk_word_r       (clk_word_r),
        .rst_core         (rst_core),
        .rst_right        (rst_right),
        .rst_eth          (rst_eth),
        .rst_rx           (rst_rx),
        .rst_sram         (rst_sram),
        .timing_aligned   (timing),
        .links_ready      (ready),
        .bc0_seen         (bc0),
        .board_valid      (board_valid),
        .align_deadline   (align_deadline),
        .park_request     (park_request),
        .lanes_parked     (lanes_parked),
        .bridge_open      (bridge_open),
        .aon_reg_valid    (reg_valid),
        .aon_reg_write    (reg_write),
        .aon_reg_addr     (reg_addr),
        .aon_reg_wdata    (reg_wdata),
        .aon_reg_done     (reg_done),
        .aon_reg_status   (reg_status),
        .aon_reg_reason   (reg_reason),
        .aon_reg_rdata    (reg_rdata),
        .aon_reg_in_reset (reg_in_reset),
        .clock_present    (clock_present),
        .bridge_open_aon  (bridge_open_aon),
        .board_valid_aon  (board_valid_aon),
        .clock_state      (clock_state),
        .relock_count     (relock_count),
        .loss_count       (loss_count)
    );

    // Crossing phase, and the fast-command receiver aligns 1 us after every
    // core reset. The segment links are ready 1 us after the reset as well,
    // 0.5 us after the deadline reaches the core (as the link receivers
    // declare the missing links dead), or only when the scenario says so.
    localparam integer READY_AFTER_RESET = 0;
    localparam integer READY_AT_DEADLINE = 1;
    localparam integer READY_NEVER       = 2;
    integer ready_mode = READY_AFTER_RESET;

    always @(posedge clk_core)
        phase <= (rst_core || phase == 2'd2) ? 2'd0 : phase + 2'd1;

    // Lanes park at a crossing boundary, as in the skeleton
    always @(posedge clk_core)
        if (rst_core)
            lanes_parked <= 1'b0;
        else if (phase == 2'd2 && park_request)
            lanes_parked <= 1'b1;

    always @(rst_core)
        if (rst_core !== 1'b0)
            aligned = 1'b0;
        else begin : align_delay
            #(1_000_000);
            if (rst_core === 1'b0)
                aligned = 1'b1;
        end

    always @(rst_core)
        if (rst_core !== 1'b0)
            ready = 1'b0;
        else if (ready_mode == READY_AFTER_RESET) begin : ready_delay
            #(1_000_000);
            if (rst_core === 1'b0 && ready_mode == READY_AFTER_RESET)
                ready = 1'b1;
        end

    always @(posedge align_deadline)
        if (ready_mode == READY_AT_DEADLINE) begin : ready_at_deadline
            #(500_000);
            if (rst_core === 1'b0)
                ready = 1'b1;
        end

    // ========================================================================
    // Reference counts of FALLBACK stays and relocks
    // ========================================================================
    reg  [3:0]  state_seen    = 4'd0;
    reg  [31:0] stay_cycles   = 32'd0;
    reg  [31:0] relock_cycles = 32'd0;
    reg  [31:0] last_stay     = 32'd0;
    reg  [31:0] last_relock   = 32'd0;
    reg         relocking     = 1'b0;

    always @(posedge clk_aon) begin
        if (clock_state == FALLBACK)
            stay_cycles = state_seen == FALLBACK ? stay_cycles + 1 : 1;
        if (clock_state != FALLBACK && state_seen == FALLBACK)
            last_stay = stay_cycles;
        if (state_seen == FALLBACK && clock_state != FALLBACK) begin
            relocking     = 1'b1;
            relock_cycles = 1;
        end else if (relocking && clock_state == RUN) begin
            relocking   = 1'b0;
            last_relock = relock_cycles;
        end else if (relocking && clock_state == FALLBACK)
            relocking = 1'b0;
        else if (relocking)
            relock_cycles = relock_cycles + 1;
        state_seen = clock_state;
    end

    // ========================================================================
    // Relock monitor: state trace, ALIGN entries and the deadline
    // ========================================================================
    integer     aon_cycle       = 0;
    reg  [3:0]  state_prev      = 4'd0;
    reg  [3:0]  trace [0:15];
    integer     trace_length    = 0;
    integer     align_entry     = 0;
    integer     align_exit      = 0;
    integer     timeout_exit    = 0;
    integer     bc0_returns     = 0;
    integer     deadline_rise   = 0;
    reg         deadline_last   = 1'b0;
    integer     deadline_outside = 0;
    integer     deadline_waiting = 0;
    integer     deadline_core    = 0;
    integer     valid_deadline   = 0;
    integer     missing_in_lock  = 0;
    integer     core_resets      = 0;
    integer     eclk_stops       = 0;

    always @(posedge clk_aon) begin
        aon_cycle = aon_cycle + 1;
        if (clock_state !== state_prev) begin
            if ($test$plusargs("trace"))
                $display("%0.3f us: state %0d", $time / 1.0e6, clock_state);
            if (trace_length < 16)
                trace[trace_length] = clock_state;
            trace_length = trace_length + 1;
            if (clock_state == ALIGN && state_prev == ECLK_ON) begin
                align_entry = aon_cycle;
                bc0_returns = 0;
            end
            if (clock_state == ALIGN && state_prev == WAIT_BC0)
                bc0_returns = bc0_returns + 1;
            if (state_prev == ALIGN)
                align_exit = aon_cycle;
            if (state_prev == ALIGN && clock_state == PLL_RESET)
                timeout_exit = aon_cycle;
        end
        if (dut.control.align_deadline === 1'b1 && deadline_last !== 1'b1)
            deadline_rise = aon_cycle;
        if (dut.control.align_deadline !== 1'b0 && clock_state != ALIGN && clock_state != WAIT_BC0)
            deadline_outside = deadline_outside + 1;
        if (dut.control.align_deadline === 1'b1 && clock_state == WAIT_BC0)
            deadline_waiting = deadline_waiting + 1;
        if (dut.control.missing === 1'b1 && clock_state == PLL_LOCK)
            missing_in_lock = missing_in_lock + 1;
        deadline_last = dut.control.align_deadline;
        state_prev    = clock_state;
    end

    always @(posedge dut.core_reset_aon) core_resets = core_resets + 1;
    always @(posedge dut.eclk_stop)      eclk_stops  = eclk_stops + 1;

    // The deadline in the core domain, and never together with board_valid
    always @(posedge clk_core) begin
        if (align_deadline === 1'b1)
            deadline_core = deadline_core + 1;
        if (board_valid !== 1'b0 && align_deadline !== 1'b0)
            valid_deadline = valid_deadline + 1;
    end

    // Taken after the monitor has seen the present state
    task trace_start;
        begin
            @(posedge clk_aon);
            #(1);
            trace_length = 0;
            missing_in_lock = 0;
        end
    endtask

    // The trace since trace_start against a list of states, first in the
    // highest nibble
    function trace_is;
        input integer    length;
        input [63:0]     states;
        integer          step;
        begin
            trace_is = trace_length == length;
            for (step = 0; step < length && step < 16; step = step + 1)
                if (trace[step] != states[4*(length - 1 - step) +: 4])
                    trace_is = 1'b0;
        end
    endfunction

    task show_trace;
        input string name;
        integer      step;
        string       text;
        begin
            text = "";
            for (step = 0; step < trace_length && step < 16; step = step + 1)
                text = {text, $sformatf(" %0d", trace[step])};
            $display("%0s: states%0s", name, text);
        end
    endtask

    // ========================================================================
    // Domain reset monitor
    // ========================================================================
    // Rising and falling times of every domain reset, and the Ethernet
    // response time, for the DOMAIN_RESET checks
    time rise_time [0:4];
    time fall_time [0:4];
    integer rises  [0:4];
    integer index;

    initial
        for (index = 0; index < 5; index = index + 1) begin
            rise_time[index] = 0;
            fall_time[index] = 0;
            rises[index]     = 0;
        end

    task note_reset;
        input integer domain;
        input         level;
        begin
            if (level === 1'b1) begin
                rise_time[domain] = $time;
                rises[domain]     = rises[domain] + 1;
            end else
                fall_time[domain] = $time;
        end
    endtask

    always @(rst_core)  if ($time > 0) note_reset(0, rst_core);
    always @(rst_right) if ($time > 0) note_reset(1, rst_right);
    always @(rst_sram)  if ($time > 0) note_reset(2, rst_sram);
    always @(rst_eth)   if ($time > 0) note_reset(3, rst_eth);
    always @(rst_rx)    if ($time > 0) note_reset(4, rst_rx);

    // ========================================================================
    // Host accesses
    // ========================================================================
    reg  [1:0]  got_status;
    reg  [7:0]  got_reason;
    reg  [31:0] got_data;
    reg         got_done;
    time        done_time;
    integer     in_reset_seen = 0;

    always @(posedge clk_eth)
        if (reg_in_reset !== 1'b0)
            in_reset_seen = in_reset_seen + 1;

    // One word access, abandoned after 2 us or when the Ethernet domain
    // enters reset, as the register engine does
    task access;
        input        write;
        input [31:0] address;
        input [31:0] data;
        time         deadline;
        begin
            @(posedge clk_eth);
            while (rst_eth !== 1'b0)
                @(posedge clk_eth);
            reg_valid <= 1'b1;
            reg_write <= write;
            reg_addr  <= address;
            reg_wdata <= data;
            got_done   = 1'b0;
            deadline   = $time + 2_000_000;
            @(posedge clk_eth);
            while (!got_done && $time < deadline && rst_eth !== 1'b1) begin
                @(posedge clk_eth);
                if (reg_done === 1'b1) begin
                    got_done   = 1'b1;
                    got_status = reg_status;
                    got_reason = reg_reason;
                    got_data   = reg_rdata;
                    done_time  = $time;
                end
            end
            reg_valid <= 1'b0;
        end
    endtask

    task expect_read;
        input [31:0] address;
        input [31:0] value;
        input string name;
        begin
            access(1'b0, address, 32'd0);
            if (!(got_done && got_status == 2'd0 && got_data == value))
                $display("read %h: done %b status %0d data %h, expected %h", address, got_done, got_status,
                         got_data, value);
            check(got_done && got_status == 2'd0 && got_data == value, name);
        end
    endtask

    task expect_refusal;
        input        write;
        input [31:0] address;
        input [1:0]  status;
        input [7:0]  reason;
        input string name;
        begin
            access(write, address, 32'd0);
            if (!(got_done && got_status == status && got_reason == reason))
                $display("%0s %h: done %b status %0d reason %0d", write ? "write" : "read", address, got_done,
                         got_status, got_reason);
            check(got_done && got_status == status && got_reason == reason && got_data == 32'd0, name);
        end
    endtask

    task wait_state;
        input [3:0] target;
        input time  limit;
        time        deadline;
        begin
            deadline = $time + limit;
            while (clock_state !== target && $time < deadline)
                #(100_000);
            // The relock monitor sees the state at the next oscillator edge
            @(posedge clk_aon);
            #(1);
        end
    endtask

    // ------------------------------------------------------------------------
    // DOMAIN_RESET of one domain: held 64 oscillator cycles from 256 after
    // the write, and no other domain reset
    // ------------------------------------------------------------------------
    integer reset_before [0:4];

    task domain_reset;
        input integer domain;
        input string  name;
        integer       other;
        time          written;
        time          delay;
        time          length;
        integer       quiet_others;
        begin
            for (other = 0; other < 5; other = other + 1)
                reset_before[other] = rises[other];
            access(1'b1, 32'h102, 32'd1 << domain);
            written = done_time;
            check(got_done && got_status == 2'd0, $sformatf("DOMAIN_RESET write of the %0s reset is accepted", name));
            #(14_000_000);
            delay  = rise_time[domain] - written;
            length = fall_time[domain] - rise_time[domain];
            quiet_others = 1;
            for (other = 0; other < 5; other = other + 1)
                if (other != domain && rises[other] != reset_before[other])
                    quiet_others = 0;
            $display("%0s reset: asserted %0.3f us after the response, held %0.3f us", name, delay / 1.0e6,
                     length / 1.0e6);
            check(rises[domain] == reset_before[domain] + 1 && delay >= 254 * OSC_PERIOD && delay <= 257 * OSC_PERIOD
                  && length >= 64 * OSC_PERIOD && length <= 64 * OSC_PERIOD + 20_000 && quiet_others,
                  $sformatf("%0s reset alone, 256 oscillator cycles after the write, for 64 cycles", name));
        end
    endtask

    // ========================================================================
    // Relock cases: deadline, timeout and losses during the relock
    // ========================================================================
    task wait_entry;
        input time limit;
        integer    entry_before;
        time       deadline;
        begin
            entry_before = align_entry;
            deadline = $time + limit;
            while (align_entry == entry_before && $time < deadline)
                #(100_000);
            @(posedge clk_aon);
            #(1);
        end
    endtask

    task wait_deadline;
        input time limit;
        time       deadline;
        begin
            deadline = $time + limit;
            while (deadline_rise <= align_entry && $time < deadline)
                #(100_000);
        end
    endtask

    task lose_and_return;
        begin
            exp_enable = 1'b0;
            wait_state(FALLBACK, 100_000_000);
            #(2_000_000);
            exp_enable = 1'b1;
        end
    endtask

    task reach_run;
        input string name;
        begin
            wait_state(RUN, 400_000_000);
            check(clock_state == RUN, name);
        end
    endtask

    task relock_cases;
        integer    first_entry;
        integer    resets_before;
        integer    stops_before;
        reg  [7:0] losses_before;
        reg  [3:0] stop_state;
        begin
            // Links missing until the deadline, fast commands aligned
            ready_mode = READY_AT_DEADLINE;
            lose_and_return;
            wait_entry(400_000_000);
            #(5_000_000);
            expect_read(32'h100, 32'h0000_0856, "CLOCK_STATE in ALIGN with links missing: state 6, present, locked, fast commands aligned, links not ready, deadline low");
            reach_run("deadline: controller reaches RUN once the deadline has released the links");
            $display("deadline: ALIGN entry at cycle %0d, deadline after %0d cycles, ALIGN left after %0d cycles",
                     align_entry, deadline_rise - align_entry, align_exit - align_entry);
            check(deadline_rise - align_entry == DEADLINE, "align_deadline rises ALIGN_DEADLINE oscillator cycles after the ALIGN entry");
            check(align_exit - align_entry > DEADLINE && align_exit > deadline_rise,
                  "ALIGN waits for links_ready while the fast-command receiver is aligned");
            check(deadline_core > 0, "align_deadline reaches the core domain");
            #(2_000_000);
            expect_read(32'h100, 32'h0000_0DD8, "CLOCK_STATE in RUN after the deadline: deadline low, links ready");
            expect_read(32'h101, {8'd0, 8'd1, loss_count, relock_count}, "CLOCK_COUNTS: one entry into RUN at the deadline");

            // BC0 withheld: WAIT_BC0 returns to ALIGN, the deadline goes on
            ready_mode       = READY_AFTER_RESET;
            bc0_hold         = 1'b1;
            deadline_waiting = 0;
            lose_and_return;
            wait_entry(400_000_000);
            wait_deadline(200_000_000);
            #(5_000_000);
            bc0_hold = 1'b0;
            reach_run("WAIT_BC0: controller reaches RUN on the BC0");
            $display("WAIT_BC0: %0d returns to ALIGN, deadline %0d cycles after the first ALIGN entry", bc0_returns,
                     deadline_rise - align_entry);
            check(bc0_returns >= 2 && deadline_rise - align_entry == DEADLINE,
                  "a return from WAIT_BC0 to ALIGN keeps the deadline count from the first ALIGN entry");
            check(deadline_waiting > 0, "align_deadline stays high in WAIT_BC0");

            // No fast commands: the ALIGN timeout, and a new deadline after it
            timing_hold = 1'b1;
            lose_and_return;
            wait_entry(400_000_000);
            first_entry = align_entry;
            wait_state(PLL_RESET, 200_000_000);
            $display("timeout: ALIGN left to PLL_RESET %0d cycles after its entry", timeout_exit - first_entry);
            check(timeout_exit - first_entry >= TIMEOUT && timeout_exit - first_entry <= TIMEOUT + 2,
                  "ALIGN times out to PLL_RESET ALIGN_TIMEOUT cycles after its entry without the fast-command receiver");
            wait_entry(100_000_000);
            wait_deadline(200_000_000);
            check(align_entry > first_entry && deadline_rise - align_entry == DEADLINE,
                  "the deadline counts again from the ALIGN entry after a PLL_RESET");
            timing_hold = 1'b0;
            reach_run("timeout: controller reaches RUN once the fast-command receiver aligns");

            // Links missing past the timeout, fast commands aligned
            ready_mode = READY_NEVER;
            lose_and_return;
            wait_entry(400_000_000);
            trace_start;
            first_entry = align_entry;
            while (aon_cycle < first_entry + TIMEOUT + 250)
                @(posedge clk_aon);
            show_trace("links missing past the timeout");
            check(clock_state == ALIGN && trace_length == 0,
                  "no ALIGN timeout while the fast-command receiver is aligned and links are missing");
            ready_mode = READY_AFTER_RESET;
            ready      = 1'b1;
            reach_run("controller reaches RUN when the links are ready after the timeout");

            // Loss in ALIGN
            ready_mode = READY_NEVER;
            lose_and_return;
            wait_entry(400_000_000);
            #(5_000_000);
            trace_start;
            resets_before = core_resets;
            stops_before  = eclk_stops;
            losses_before = loss_count;
            exp_enable    = 1'b0;
            wait_state(FALLBACK, 100_000_000);
            #(1_000_000);
            show_trace("loss in ALIGN");
`ifdef AONTB_PLL
            check(trace_is(6, {PLL_RESET, PLL_LOCK, ECLK_OFF, DIV_RESET, ECLK_ON, FALLBACK}) && core_resets == resets_before + 1,
                  "PLL build: a loss in ALIGN relocks on the local reference through PLL_RESET");
            check(loss_count == losses_before, "PLL build: a loss in ALIGN is not counted");
`else
            check(trace_is(1, {FALLBACK}), "external build: a loss in ALIGN goes to FALLBACK");
            check(core_resets == resets_before && eclk_stops == stops_before,
                  "external build: core reset and edge clock stop stay low through a loss in ALIGN");
            check(loss_count == losses_before + 8'd1 && bridge_open_aon === 1'b1 && board_valid_aon === 1'b0,
                  "external build: a loss in ALIGN is counted, the bridge opens and board_valid stays low");
`endif
            ready_mode = READY_AFTER_RESET;
            exp_enable = 1'b1;
            reach_run("controller reaches RUN after a loss in ALIGN");

            // Loss in WAIT_BC0
            bc0_hold = 1'b1;
            lose_and_return;
            wait_state(WAIT_BC0, 400_000_000);
            stop_state    = clock_state;
            trace_start;
            resets_before = core_resets;
            stops_before  = eclk_stops;
            exp_enable    = 1'b0;
            wait_state(FALLBACK, 100_000_000);
            #(1_000_000);
            show_trace("loss in WAIT_BC0");
`ifdef AONTB_PLL
            check(stop_state == WAIT_BC0 && trace_is(6, {PLL_RESET, PLL_LOCK, ECLK_OFF, DIV_RESET, ECLK_ON, FALLBACK}),
                  "PLL build: a loss in WAIT_BC0 relocks on the local reference through PLL_RESET");
`else
            check(stop_state == WAIT_BC0 && trace_is(1, {FALLBACK}) && core_resets == resets_before && eclk_stops == stops_before,
                  "external build: a loss in WAIT_BC0 goes to FALLBACK with the core and edge clocks running");
`endif
            bc0_hold   = 1'b0;
            exp_enable = 1'b1;
            reach_run("controller reaches RUN after a loss in WAIT_BC0");

            // Loss in SWITCH, found in PLL_LOCK
            exp_enable = 1'b0;
            wait_state(FALLBACK, 100_000_000);
            #(2_000_000);
            exp_enable = 1'b1;
            wait_state(SWITCH, 400_000_000);
            trace_start;
            exp_enable = 1'b0;
            wait_state(FALLBACK, 100_000_000);
            #(1_000_000);
            show_trace("loss in SWITCH");
`ifdef AONTB_PLL
            check(trace_is(8, {PLL_RESET, PLL_LOCK, PLL_RESET, PLL_LOCK, ECLK_OFF, DIV_RESET, ECLK_ON, FALLBACK})
                  && missing_in_lock > 0, "PLL build: a loss found in PLL_LOCK restarts the relock on the local reference");
`else
            check(trace_is(7, {PLL_RESET, PLL_LOCK, ECLK_OFF, DIV_RESET, ECLK_ON, ALIGN, FALLBACK}) && missing_in_lock > 0,
                  "external build: a loss found in PLL_LOCK waits there, one multiplier reset, then FALLBACK from ALIGN");
`endif
            exp_enable = 1'b1;
            reach_run("controller reaches RUN after a loss in SWITCH");

            check(deadline_outside == 0, "align_deadline is low outside ALIGN and WAIT_BC0, in RUN too");
            check(valid_deadline == 0, "align_deadline and board_valid are never high together in the core domain");
            expect_read(32'h101, {8'd0, 8'd4, loss_count, relock_count}, "CLOCK_COUNTS: four entries into RUN at the deadline");
        end
    endtask

    // ========================================================================
    // Scenario
    // ========================================================================
    time written;
    time executed = 0;

    always @(posedge dut.registers.reset_pending)
        executed = $time;

    initial begin : scenario
        integer domain;

        // Configuration, first relock and RUN
        wait_state(RUN, 400_000_000);
        check(clock_state == RUN, "controller reaches RUN after configuration");
        #(2_000_000);

        expect_read(32'h100, 32'h0000_0DD8, "CLOCK_STATE in RUN: state 8, present, experiment selected, locked, valid, bridge open, links ready, fast commands aligned");
        expect_read(32'h101, 32'h0000_0001, "CLOCK_COUNTS after configuration: one entry into RUN, no loss");
        expect_read(32'h103, 32'h0000_001F, "LOCKS: SRAM PLL, Ethernet PLL, both edges and ext_clk_locked");
        $display("reference counts: last FALLBACK stay %0d cycles, last relock %0d cycles", last_stay, last_relock);
        expect_read(32'h104, last_relock, "LAST_RELOCK equals the cycles from leaving FALLBACK to RUN");
        expect_read(32'h105, last_stay, "LOSS_TIME equals the cycles of the FALLBACK stay after configuration");
        check(last_relock > 0 && last_stay > 0, "reference counts of the relock and the FALLBACK stay are not zero");

        // Refusals and unmapped addresses
        expect_refusal(1'b1, 32'h100, 2'd2, 8'd7, "write of CLOCK_STATE refused, reason 7");
        expect_refusal(1'b1, 32'h101, 2'd2, 8'd7, "write of CLOCK_COUNTS refused, reason 7");
        expect_refusal(1'b1, 32'h103, 2'd2, 8'd7, "write of LOCKS refused, reason 7");
        expect_refusal(1'b1, 32'h104, 2'd2, 8'd7, "write of LAST_RELOCK refused, reason 7");
        expect_refusal(1'b1, 32'h105, 2'd2, 8'd7, "write of LOSS_TIME refused, reason 7");
        expect_refusal(1'b0, 32'h102, 2'd2, 8'd7, "read of DOMAIN_RESET refused, reason 7");
        expect_refusal(1'b0, 32'h106, 2'd1, 8'd0, "read of 0x106 answered BAD_ADDRESS");
        expect_refusal(1'b1, 32'h1FF, 2'd1, 8'd0, "write of 0x1FF answered BAD_ADDRESS");

`ifndef AONTB_PLL
        // Clock loss in holdover and return
        exp_enable = 1'b0;
        #(20_000_000);
        expect_read(32'h100, 32'h0000_0549, "CLOCK_STATE in holdover: FALLBACK, clock missing, locked, invalid, bridge open, links ready");
        expect_read(32'h101, 32'h0000_0101, "CLOCK_COUNTS after the loss: one loss");
        exp_enable = 1'b1;
        wait_state(RUN, 400_000_000);
        check(clock_state == RUN, "controller returns to RUN after the clock returns");
        #(2_000_000);
        expect_read(32'h101, 32'h0000_0102, "CLOCK_COUNTS after the return: two entries into RUN");
        $display("reference counts: last FALLBACK stay %0d cycles, last relock %0d cycles", last_stay, last_relock);
        expect_read(32'h104, last_relock, "LAST_RELOCK equals the cycles of the relock after the return");
        expect_read(32'h105, last_stay, "LOSS_TIME equals the cycles of the holdover stay");

        // Domain resets one at a time
        domain_reset(0, "core");
        domain_reset(1, "right word");
        domain_reset(2, "SRAM");
        domain_reset(4, "RGMII receive");

        // A second write while one is pending is refused as busy
        access(1'b1, 32'h102, 32'd1);
        check(got_done && got_status == 2'd0, "DOMAIN_RESET write accepted");
        expect_refusal(1'b1, 32'h102, 2'd2, 8'd6, "DOMAIN_RESET write while one is pending refused, reason 6");
        #(14_000_000);

        // Ethernet reset: the response leaves first, an access is in flight
        // when the reset comes, and the first access after it completes
        domain_reset(3, "Ethernet");
        access(1'b1, 32'h102, 32'd8);
        while ($time < executed + 256 * OSC_PERIOD - 30_000)
            @(posedge clk_eth);
        access(1'b0, 32'h101, 32'd0);
        $display("access during the Ethernet reset: done %b, Ethernet reset %0.3f us after the write was executed",
                 got_done, (rise_time[3] - executed) / 1.0e6);
        check(!got_done && rise_time[3] > executed, "an access in flight when the Ethernet reset asserts gets no response");
        while (rst_eth !== 1'b0)
            @(posedge clk_eth);
        expect_read(32'h103, 32'h0000_001F, "first access after the Ethernet reset returns LOCKS");
        expect_read(32'h101, 32'h0000_0102, "second access after the Ethernet reset returns CLOCK_COUNTS");

        // Short Ethernet reset, as from a glitch of the Ethernet PLL lock,
        // forced between the always-on answer and its acknowledge
        @(posedge clk_eth);
        reg_valid <= 1'b1;
        reg_write <= 1'b0;
        reg_addr  <= 32'h101;
        got_done   = 1'b0;
        @(posedge dut.registers.answer_ready);
        force dut.rst_eth = 1'b1;
        reg_valid <= 1'b0;
        repeat (2) begin
            @(posedge clk_eth);
            if (reg_done === 1'b1)
                got_done = 1'b1;
        end
        release dut.rst_eth;
        check(!got_done, "an access cut by a short Ethernet reset gets no response");
        expect_read(32'h103, 32'h0000_001F, "first access after a short Ethernet reset returns LOCKS, not the cut answer");

        check(in_reset_seen == 0, "the port never reports its domain in reset");
        check(clock_state == RUN && loss_count == 8'd1, "host domain resets leave the controller in RUN");
`else
        // PLL build: a loss in RUN relocks on the local reference
        trace_start;
        exp_enable = 1'b0;
        wait_state(FALLBACK, 100_000_000);
        #(1_000_000);
        show_trace("loss in RUN");
        check(trace_is(6, {PLL_RESET, PLL_LOCK, ECLK_OFF, DIV_RESET, ECLK_ON, FALLBACK}),
              "PLL build: a loss in RUN relocks on the local reference through PLL_RESET");
        exp_enable = 1'b1;
        wait_state(RUN, 400_000_000);
`endif
        relock_cases;
        finish_run;
    end

    initial begin
        #(5_000_000_000);
        $display("FAIL  run limit reached");
        failed = failed + 1;
        finish_run;
    end

endmodule
