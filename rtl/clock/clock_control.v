// ============================================================================
// clock_control.v  Clock-loss detection and relock sequencer
// ============================================================================

// Runs on the 25 MHz oscillator and is reset only by configuration, so an
// Ethernet or core reset never moves the reference select.

module clock_control #(
    parameter HOLDOVER        = 0,
    parameter WINDOW_CYCLES   = 1024,
    parameter EDGES_MIN       = 98,
    parameter EDGES_MAX       = 107,
    parameter MISSING_CYCLES  = 32,
    parameter GOOD_WINDOWS    = 25,
    parameter RESET_CYCLES    = 25,
    parameter LOCK_TIMEOUT    = 500000,
    parameter STEP_CYCLES     = 8,
    parameter ALIGN_TIMEOUT   = 125000,
    parameter ALIGN_DEADLINE  = 100000,
    parameter BC0_TIMEOUT     = 5000,
    parameter QUIET_TIMEOUT   = 64
) (
    input  wire       clk,
    input  wire       exp_div16,
    input  wire       edge_locked,
    input  wire       timing_aligned,
    input  wire       links_ready,
    input  wire       bc0_seen,
    input  wire       quiet_ack,

    output reg        select_local,
    output reg        edge_pll_reset,
    output reg        eclk_stop,
    output reg        divider_reset,
    output reg        core_reset,
    output reg        bridge_open,
    output reg        board_valid,
    output reg        quiet_request,
    output reg        align_deadline,
    output wire       clock_present,
    output wire       timing_seen,
    output wire       ready_seen,
    output reg  [3:0] state,
    output reg  [7:0] relock_count,
    output reg  [7:0] loss_count,
    output reg  [7:0] deadline_count
);

    localparam [3:0] START      = 4'd0,
                     PLL_RESET  = 4'd1,
                     PLL_LOCK   = 4'd2,
                     ECLK_OFF   = 4'd3,
                     DIV_RESET  = 4'd4,
                     ECLK_ON    = 4'd5,
                     ALIGN      = 4'd6,
                     WAIT_BC0   = 4'd7,
                     RUN        = 4'd8,
                     FALLBACK   = 4'd9,
                     SWITCH     = 4'd10;

    // ------------------------------------------------------------------------
    // Presence and frequency of the experiment clock
    // ------------------------------------------------------------------------
    wire        divided;
    reg         divided_last = 1'b0;
    reg  [10:0] window_count = 11'd0;
    reg  [7:0]  edge_count   = 8'd0;
    reg  [5:0]  quiet_count  = 6'd0;
    reg  [4:0]  good_count   = 5'd0;
    reg         missing      = 1'b1;
    wire        rising       = divided & ~divided_last;

    link_sync presence_sync (.clk(clk), .din(exp_div16), .dout(divided));

    always @(posedge clk) begin
        divided_last <= divided;

        if (rising)
            quiet_count <= 6'd0;
        else if (quiet_count != MISSING_CYCLES[5:0])
            quiet_count <= quiet_count + 6'd1;
        missing <= (quiet_count == MISSING_CYCLES[5:0]);

        if (window_count == WINDOW_CYCLES[10:0] - 11'd1) begin
            window_count <= 11'd0;
            edge_count   <= {7'd0, rising};
            if ((edge_count >= EDGES_MIN[7:0]) && (edge_count <= EDGES_MAX[7:0]))
                good_count <= (good_count == GOOD_WINDOWS[4:0]) ? good_count : good_count + 5'd1;
            else
                good_count <= 5'd0;
        end else begin
            window_count <= window_count + 11'd1;
            if (rising && edge_count != 8'hff)
                edge_count <= edge_count + 8'd1;
        end
        if (missing)
            good_count <= 5'd0;
    end

    assign clock_present = (good_count == GOOD_WINDOWS[4:0]) & ~missing;

    // ------------------------------------------------------------------------
    // Relock sequence
    // ------------------------------------------------------------------------
    wire        locked;
    wire        timing;
    wire        ready;
    wire        bc0;
    reg  [18:0] timer          = 19'd0;
    reg  [16:0] deadline_timer = 17'd0;
    reg         on_local       = 1'b1;

    wire        quiet;

    link_sync #(.WIDTH(5)) status_sync (
        .clk  (clk),
        .din  ({edge_locked, timing_aligned, links_ready, bc0_seen, quiet_ack}),
        .dout ({locked, timing, ready, bc0, quiet})
    );

    assign timing_seen = timing;
    assign ready_seen  = ready;

    wire aligning = (state == ALIGN) || (state == WAIT_BC0);

    initial begin
        state          = START;
        select_local   = 1'b1;
        edge_pll_reset = 1'b1;
        eclk_stop      = 1'b1;
        divider_reset  = 1'b1;
        core_reset     = 1'b1;
        bridge_open    = 1'b0;
        board_valid    = 1'b0;
        quiet_request  = 1'b0;
        align_deadline = 1'b0;
        relock_count   = 8'd0;
        loss_count     = 8'd0;
        deadline_count = 8'd0;
    end

    // Every entry into PLL_RESET raises the edge PLL reset with the state,
    // so the reset lasts exactly the state's RESET_CYCLES + 1 cycles
    task enter_pll_reset;
        begin
            edge_pll_reset <= 1'b1;
            timer          <= 19'd0;
            state          <= PLL_RESET;
        end
    endtask

    always @(posedge clk) begin
        timer <= timer + 19'd1;

        // Alignment deadline, counted from the first ALIGN entry after the
        // last PLL_RESET. A return from WAIT_BC0 to ALIGN keeps the count,
        // and every exit from the two states below clears the level.
        if (aligning) begin
            if (deadline_timer == ALIGN_DEADLINE[16:0] - 17'd1)
                align_deadline <= 1'b1;
            if (deadline_timer != ALIGN_DEADLINE[16:0])
                deadline_timer <= deadline_timer + 17'd1;
        end else begin
            deadline_timer <= 17'd0;
            align_deadline <= 1'b0;
        end

        case (state)
            START:
                enter_pll_reset;

            // The reference select moves only inside this state, two cycles
            // after the edge PLLs entered reset.
            PLL_RESET: begin
                bridge_open    <= 1'b0;
                edge_pll_reset <= 1'b1;
                eclk_stop      <= 1'b1;
                divider_reset  <= 1'b1;
                core_reset     <= 1'b1;
                if (timer == 19'd2)
                    select_local <= on_local;
                if (timer == RESET_CYCLES[18:0]) begin
                    edge_pll_reset <= 1'b0;
                    timer          <= 19'd0;
                    state          <= PLL_LOCK;
                end
            end

            PLL_LOCK:
                if (locked && timer >= STEP_CYCLES[18:0]) begin
                    timer <= 19'd0;
                    state <= ECLK_OFF;
                end else if (timer == LOCK_TIMEOUT[18:0])
                    enter_pll_reset;

            ECLK_OFF:
                if (timer == STEP_CYCLES[18:0]) begin
                    timer <= 19'd0;
                    state <= DIV_RESET;
                end

            DIV_RESET:
                if (timer == STEP_CYCLES[18:0]) begin
                    divider_reset <= 1'b0;
                    timer         <= 19'd0;
                    state         <= ECLK_ON;
                end

            ECLK_ON: begin
                eclk_stop     <= 1'b0;
                quiet_request <= 1'b0;
                if (timer == STEP_CYCLES[18:0]) begin
                    core_reset  <= 1'b0;
                    bridge_open <= on_local;
                    timer       <= 19'd0;
                    state       <= on_local ? FALLBACK : ALIGN;
                end
            end

            // Only the fast-command receiver can time out. Segment links
            // that are still missing are released by the deadline, which
            // comes first, and never restart the relock.
            ALIGN:
                if (timing && ready) begin
                    timer <= 19'd0;
                    state <= WAIT_BC0;
                end else if (timer >= ALIGN_TIMEOUT[18:0]) begin
                    timer <= ALIGN_TIMEOUT[18:0];
                    if (!timing) begin
                        align_deadline <= 1'b0;
                        enter_pll_reset;
                    end
                end

            WAIT_BC0:
                if (bc0) begin
                    board_valid  <= 1'b1;
                    bridge_open  <= 1'b1;
                    relock_count <= relock_count + 8'd1;
                    state        <= RUN;

                    align_deadline <= 1'b0;
                    if (align_deadline)
                        deadline_count <= deadline_count + 8'd1;
                end else if (timer == BC0_TIMEOUT[18:0]) begin
                    timer <= 19'd0;
                    state <= ALIGN;
                end

            // With HOLDOVER the edge source keeps its output and its lock
            // through the loss, so the edge clocks and the core keep running
            // and only board_valid falls.
            RUN:
                if (!locked || (missing && HOLDOVER == 0)) begin
                    bridge_open <= 1'b0;
                    board_valid <= 1'b0;
                    core_reset  <= 1'b1;
                    on_local    <= 1'b1;
                    loss_count  <= loss_count + 8'd1;
                    enter_pll_reset;
                end else if (missing) begin
                    board_valid <= 1'b0;
                    on_local    <= 1'b1;
                    loss_count  <= loss_count + 8'd1;
                    timer       <= 19'd0;
                    state       <= FALLBACK;
                end

            // The output lanes are parked low at a crossing boundary before
            // the clocks stop, so the planned switch leaves no runt pulse on
            // the forwarded clock.
            FALLBACK:
                if (!locked) begin
                    bridge_open <= 1'b0;
                    core_reset  <= 1'b1;
                    enter_pll_reset;
                end else if (clock_present) begin
                    bridge_open   <= 1'b0;
                    quiet_request <= 1'b1;
                    timer         <= 19'd0;
                    state         <= SWITCH;
                end

            SWITCH: begin
                on_local <= 1'b0;
                if ((quiet && timer >= STEP_CYCLES[18:0]) || timer == QUIET_TIMEOUT[18:0])
                    enter_pll_reset;
            end

            default:
                state <= START;
        endcase

        // A loss while relocking onto the experiment clock restarts the
        // relock on the local reference, so the board reaches FALLBACK
        // instead of cycling through the lock and alignment timeouts. With
        // HOLDOVER the multiplier keeps running through a loss in ALIGN or
        // WAIT_BC0, so the board falls back as from RUN, and a loss in
        // PLL_LOCK waits there, because a multiplier reset now would cost a
        // second lock after the clock's return.
        if (missing && !on_local) begin
            if (HOLDOVER == 0 ? (state == PLL_LOCK || aligning) : (aligning && !locked)) begin
                on_local       <= 1'b1;
                align_deadline <= 1'b0;
                enter_pll_reset;
            end else if (HOLDOVER != 0 && aligning) begin
                bridge_open    <= 1'b1;
                on_local       <= 1'b1;
                align_deadline <= 1'b0;
                loss_count     <= loss_count + 8'd1;
                timer          <= 19'd0;
                state          <= FALLBACK;
            end
        end
    end

endmodule
