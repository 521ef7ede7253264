// ============================================================================
// link_align.v  Eye centering and word alignment sequencer
// ============================================================================

// Every tap position from the first to the last, in steps of 2**TAP_SHIFT
// taps, is tested at up to twelve rotations,
// starting with the rotation of the last passing test. The widest run of
// passing taps at one rotation is the eye; the sequencer moves to its center
// and confirms it with one more test before declaring the link aligned.

module link_align #(
    parameter DWELL    = 32,
    parameter MIN_GOOD = 8,
    parameter SETTLE   = 8,
    parameter TAP_SHIFT = 0
) (
    input  wire       clk,
    input  wire       rst,
    input  wire       restart,
    input  wire       fixed_mode,
    input  wire [6:0] fixed_tap,
    input  wire       word_strobe,
    input  wire       word_good,
    input  wire       word_bad,
    input  wire       lost,
    output reg        delay_load_n,
    output reg        delay_move,
    output reg        delay_dir,
    output reg  [3:0] rotation,
    output reg  [6:0] tap,
    output reg        aligned,
    output reg        test_clear,
    output reg  [6:0] eye_start,
    output reg  [7:0] eye_width,
    output reg  [7:0] attempts,
    output reg        sweep_empty
);

    // DIRECTION low moves the DELAYF toward a longer delay
    localparam        DIR_UP    = 1'b0;
    localparam        DIR_DOWN  = 1'b1;

    localparam [7:0]  LAST_WORD = DWELL - 1;
    localparam [7:0]  ENOUGH    = MIN_GOOD;
    localparam [3:0]  LAST_WAIT = SETTLE - 1;
    localparam [6:0]  STEP      = 7'd1 << TAP_SHIFT;
    localparam [6:0]  LAST_TAP  = 7'd127 - STEP + 7'd1;

    localparam [3:0]  LOAD      = 4'd0,
                      MOVE      = 4'd1,
                      WAIT      = 4'd2,
                      TEST      = 4'd3,
                      RUN       = 4'd4,
                      BEST      = 4'd5,
                      NEXT      = 4'd6,
                      DONE      = 4'd7,
                      LOCKED    = 4'd8;

    reg  [3:0] state;
    reg  [2:0] step;
    reg  [6:0] target;
    reg  [6:0] scan_last;
    reg  [3:0] current;
    reg  [3:0] tries;
    reg        confirm;
    reg  [7:0] words;
    reg        at_target;
    reg        target_above;
    reg  [7:0] goods;
    reg  [3:0] wait_count;
    reg        last_pass;
    reg  [6:0] run_start;
    reg  [7:0] run_width;
    reg  [3:0] run_rotation;
    reg  [3:0] best_rotation;

    initial begin
        state         = LOAD;
        step          = 3'd0;
        target        = 7'd0;
        scan_last     = 7'd127;
        current       = 4'd0;
        tries         = 4'd0;
        confirm       = 1'b0;
        words         = 8'd0;
        goods         = 8'd0;
        wait_count    = 4'd0;
        last_pass     = 1'b0;
        run_start     = 7'd0;
        run_width     = 8'd0;
        run_rotation  = 4'd0;
        best_rotation = 4'd0;
        delay_load_n = 1'b1;
        delay_move   = 1'b0;
        delay_dir    = DIR_UP;
        rotation     = 4'd0;
        tap          = 7'd0;
        aligned      = 1'b0;
        test_clear   = 1'b0;
        eye_start    = 7'd0;
        eye_width    = 8'd0;
        attempts     = 8'd0;
        sweep_empty  = 1'b0;
    end

    // Test verdict, taken two cycles after the last word from a registered
    // count compare; words arrive three cycles apart, so none falls in between
    reg        counted;
    reg        enough;
    wire       test_end  = counted;
    wire       passed    = test_end & enough;
    wire       failed    = word_strobe & word_bad | test_end & ~passed;

    initial begin
        counted      = 1'b0;
        enough       = 1'b0;
        at_target    = 1'b0;
        target_above = 1'b0;
    end

    // Tap compares, registered; a move begins with one step that lets them settle
    always @(posedge clk) begin
        at_target    <= (tap == target);
        target_above <= (target > tap);
    end

    always @(posedge clk) begin
        counted <= (state == TEST) & (words == LAST_WORD + 8'd1) & ~counted;
        enough  <= (goods >= ENOUGH);
    end

    // Last step of the reload, registered from the step before, because it
    // clears most of the sweep registers
    reg load_last;

    initial load_last = 1'b0;

    always @(posedge clk)
        load_last <= ~(rst | restart) & (state == LOAD) & (step == 3'd2);

    // Eye bookkeeping
    wire       extend    = last_pass & (run_rotation == rotation);
    wire [7:0] new_width = extend ? run_width + {1'b0, STEP} : {1'b0, STEP};
    wire [6:0] new_start = extend ? run_start : tap;
    wire [7:0] positions = eye_width >> TAP_SHIFT;
    wire [6:0] half      = positions[7:1] - {6'd0, ~positions[0]};
    wire [3:0] next_rot  = (rotation == 4'd11) ? 4'd0 : rotation + 4'd1;
    wire [7:0] attempts_up = (attempts == 8'hff) ? attempts : attempts + 8'd1;

    always @(posedge clk) begin
        test_clear  <= 1'b0;
        sweep_empty <= 1'b0;

        if (rst | restart) begin
            state        <= LOAD;
            step         <= 3'd0;
            delay_load_n <= 1'b1;
            delay_move   <= 1'b0;
            aligned      <= 1'b0;
            if (rst) begin
                attempts <= 8'd0;
                current  <= 4'd0;
            end
        end else begin
            case (state)

            // Reload the zero tap
            LOAD: begin
                delay_load_n <= 1'b0;
                step         <= step + 3'd1;
                if (load_last) begin
                    delay_load_n <= 1'b1;
                    step         <= 3'd0;
                    tap          <= 7'd0;
                    target       <= fixed_mode ? fixed_tap : 7'd0;
                    scan_last    <= fixed_mode ? fixed_tap : LAST_TAP;
                    last_pass    <= 1'b0;
                    run_width    <= 8'd0;
                    eye_start    <= 7'd0;
                    eye_width    <= 8'd0;
                    confirm      <= 1'b0;
                    tries        <= 4'd0;
                    rotation     <= current;
                    state        <= MOVE;
                end
            end

            // Step the tap toward the target
            MOVE: begin
                step <= step + 3'd1;
                case (step)
                    3'd1: begin
                        if (at_target) begin
                            step       <= 3'd0;
                            wait_count <= 4'd0;
                            state      <= WAIT;
                        end else begin
                            delay_dir  <= target_above ? DIR_UP : DIR_DOWN;
                            delay_move <= 1'b1;
                        end
                    end
                    3'd3:    delay_move <= 1'b0;
                    3'd4: begin
                        tap  <= (delay_dir == DIR_UP) ? tap + 7'd1 : tap - 7'd1;
                        step <= 3'd0;
                    end
                    default: ;
                endcase
            end

            // Let the new tap reach the history, then restart the checker
            WAIT: begin
                wait_count <= wait_count + 4'd1;
                if (wait_count == LAST_WAIT) begin
                    words      <= 8'd0;
                    goods      <= 8'd0;
                    test_clear <= 1'b1;
                    state      <= TEST;
                end
            end

            // One test at the current tap and rotation
            TEST: begin
                if (word_strobe) begin
                    words <= words + 8'd1;
                    goods <= goods + {7'd0, word_good};
                end
                if (failed) begin
                    wait_count <= 4'd0;
                    if (confirm) begin
                        attempts <= attempts_up;
                        state    <= LOAD;
                    end else if (tries == 4'd11) begin
                        last_pass <= 1'b0;
                        state     <= NEXT;
                    end else begin
                        tries    <= tries + 4'd1;
                        rotation <= next_rot;
                        state    <= WAIT;
                    end
                end else if (passed) begin
                    if (confirm) begin
                        aligned <= 1'b1;
                        state   <= LOCKED;
                    end else
                        state <= RUN;
                end
            end

            // Extend or restart the run of passing taps, then keep the widest
            RUN: begin
                current      <= rotation;
                last_pass    <= 1'b1;
                run_start    <= new_start;
                run_width    <= new_width;
                run_rotation <= rotation;
                state        <= BEST;
            end

            BEST: begin
                if (run_width > eye_width) begin
                    eye_start     <= run_start;
                    eye_width     <= run_width;
                    best_rotation <= run_rotation;
                end
                state <= NEXT;
            end

            // Advance to the next tap or finish the sweep
            NEXT: begin
                if (tap == scan_last) begin
                    state <= DONE;
                end else begin
                    target   <= tap + STEP;
                    tries    <= 4'd0;
                    rotation <= current;
                    state    <= MOVE;
                end
            end

            // Center in the widest run
            DONE: begin
                if (eye_width == 8'd0) begin
                    attempts    <= attempts_up;
                    sweep_empty <= 1'b1;
                    state       <= LOAD;
                end else begin
                    target   <= eye_start + (half << TAP_SHIFT);
                    rotation <= best_rotation;
                    confirm  <= 1'b1;
                    state    <= MOVE;
                end
            end

            LOCKED: begin
                if (lost) begin
                    aligned  <= 1'b0;
                    attempts <= attempts_up;
                    state    <= LOAD;
                end
            end

            default: state <= LOAD;

            endcase
        end
    end

endmodule
