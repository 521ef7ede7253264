// ============================================================================
// link_sweep.v  Eye search over every rotation of one lane
// ============================================================================

// Every tap position from the first to the last, in steps of 2**TAP_SHIFT
// taps, is tested at all twelve rotations at once. The widest run of passing
// taps at one rotation is the eye; the sequencer moves to its center, sets
// that rotation and confirms it with one more test.

module link_sweep #(
    parameter DWELL     = 32,
    parameter MIN_GOOD  = 8,
    parameter SETTLE    = 8,
    parameter TAP_SHIFT = 0,
    parameter MIN_EYE   = 24
) (
    input  wire       clk,
    input  wire       rst,
    input  wire       restart,
    input  wire [3:0] bits,
    input  wire [1:0] cycle,
    output reg        delay_load_n,
    output reg        delay_move,
    output reg        delay_dir,
    output reg  [3:0] rotation,
    output reg  [6:0] tap,
    output reg        aligned,
    output reg  [6:0] eye_start,
    output reg  [7:0] eye_width,
    output reg        sweep_failed
);

    // DIRECTION low moves the DELAYF toward a longer delay
    localparam        DIR_UP    = 1'b0;
    localparam        DIR_DOWN  = 1'b1;

    localparam        GOOD_BITS = $clog2(MIN_GOOD + 1);
    localparam [GOOD_BITS-1:0] ENOUGH = MIN_GOOD;
    localparam [7:0]  TEST_CYCLES = 3 * DWELL;
    localparam [3:0]  LAST_WAIT = SETTLE - 1;
    localparam [6:0]  STEP      = 7'd1 << TAP_SHIFT;
    localparam [6:0]  LAST_TAP  = 7'd127 - STEP + 7'd1;
    localparam [7:0]  NARROW    = MIN_EYE;

    localparam [2:0]  LOAD      = 3'd0,
                      MOVE      = 3'd1,
                      WAIT      = 3'd2,
                      TEST      = 3'd3,
                      NEXT      = 3'd4,
                      DONE      = 3'd5,
                      LOCKED    = 3'd6,
                      STOP      = 3'd7;

    reg  [2:0] state;
    reg  [2:0] step;
    reg  [6:0] target;
    reg        confirm;
    reg  [3:0] wait_count;
    reg  [7:0] test_count;
    reg        at_target;
    reg        target_above;
    reg        load_last;

    initial begin
        state        = LOAD;
        step         = 3'd0;
        target       = 7'd0;
        confirm      = 1'b0;
        wait_count   = 4'd0;
        test_count   = 8'd0;
        at_target    = 1'b0;
        target_above = 1'b0;
        load_last    = 1'b0;
        delay_load_n = 1'b1;
        delay_move   = 1'b0;
        delay_dir    = DIR_UP;
        rotation     = 4'd0;
        tap          = 7'd0;
        aligned      = 1'b0;
        eye_start    = 7'd0;
        eye_width    = 8'd0;
        sweep_failed = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Checkers
    // ------------------------------------------------------------------------

    // The window is the lane's own, two cycles late, with the lane's word
    // cycle beside it. Offset o at word cycle c is rotation 4c + 3 - o.
    reg  [10:0] history;
    wire [14:0] window = {history, bits};

    initial history = 11'd0;

    always @(posedge clk)
        history <= window[10:0];

    // A test starts at the end of a cycle-2 word, so that each checker slot
    // below belongs to one word cycle when the test ends. The start clears
    // every checker, so it is registered from the cycle before: it is high in
    // the last cycle of WAIT, when the registered word below is of cycle 2.
    reg start;

    initial start = 1'b0;

    always @(posedge clk)
        start <= ~(rst | restart) & (state == WAIT) & ~start &
                 ({1'b0, wait_count} + 5'd1 >= {1'b0, LAST_WAIT}) & (cycle == 2'd2);

    // Twelve checkers in four units, one per offset. Each unit keeps the
    // states of its three rotations in a ring that turns once per cycle, so
    // the head is always the state of the word cycle at hand; three turns
    // after the start, slot c holds word cycle c again.
    wire [11:0] slot_failed;
    wire [11:0] slot_enough;
    wire [11:0] passing = ~slot_failed & slot_enough;
    reg         all_failed;

    initial all_failed = 1'b0;

    genvar o;
    generate
        for (o = 0; o < 4; o = o + 1) begin : unit
            wire [11:0] word = window[o +: 12];

            // Word class and label steps, registered
            reg        idle;
            reg        bad_form;
            reg  [6:0] label;
            reg  [6:0] label_next;
            reg  [6:0] label_back;

            initial begin
                idle       = 1'b0;
                bad_form   = 1'b0;
                label      = 7'd0;
                label_next = 7'd0;
                label_back = 7'd0;
            end

            always @(posedge clk) begin
                idle       <= ~word[11] & (word[10:7] == 4'b1010);
                bad_form   <= ~word[11] & (word[10:7] != 4'b1010);
                label      <= word[6:0];
                label_next <= word[6:0] + 7'd1;
                label_back <= word[6:0] - 7'd20;
            end

            // Ring of three checker states, head in bit 0
            reg [2:0]             have;
            reg [2:0]             failed;
            reg [2:0]             enough;
            reg [20:0]            predicted;
            reg [3*GOOD_BITS-1:0] goods;

            initial begin
                have      = 3'd0;
                failed    = 3'd0;
                enough    = 3'd0;
                predicted = 21'd0;
                goods     = {3*GOOD_BITS{1'b0}};
            end

            // Continuity of idle labels, by one or by the jump of 20 at the wrap
            wire                 follows = have[0] & (label == predicted[6:0]);
            wire                 wraps   = have[0] & (label_back == predicted[6:0]);
            wire                 broken  = idle & have[0] & ~follows & ~wraps;
            wire                 good    = idle & ~broken;
            wire                 bad     = bad_form | broken;
            wire [GOOD_BITS-1:0] count   = goods[GOOD_BITS-1:0];

            always @(posedge clk) begin
                if (start) begin
                    have   <= 3'd0;
                    failed <= 3'd0;
                    enough <= 3'd0;
                    goods  <= {3*GOOD_BITS{1'b0}};
                end else begin
                    have      <= {have[0] | idle, have[2:1]};
                    failed    <= {failed[0] | bad, failed[2:1]};
                    enough    <= {enough[0] | good & (count == ENOUGH - 1'b1), enough[2:1]};
                    predicted <= {idle ? label_next : predicted[6:0] + 7'd1, predicted[20:7]};
                    goods     <= {(good & (count != ENOUGH)) ? count + 1'b1 : count,
                                  goods[3*GOOD_BITS-1:GOOD_BITS]};
                end
            end

            assign slot_failed[o]     = failed[0];
            assign slot_failed[4 + o] = failed[1];
            assign slot_failed[8 + o] = failed[2];
            assign slot_enough[o]     = enough[0];
            assign slot_enough[4 + o] = enough[1];
            assign slot_enough[8 + o] = enough[2];
        end
    endgenerate

    always @(posedge clk)
        all_failed <= &slot_failed & (state == TEST);

    // Verdict by rotation: slot 4c + o holds rotation 4c + 3 - o
    wire [11:0] verdict = {passing[8], passing[9], passing[10], passing[11],
                           passing[4], passing[5], passing[6], passing[7],
                           passing[0], passing[1], passing[2], passing[3]};

    // ------------------------------------------------------------------------
    // Runs of passing taps, walked one rotation per cycle after each test
    // ------------------------------------------------------------------------

    reg  [83:0] run_start;
    reg  [95:0] run_width;
    reg  [11:0] walk_mask;
    reg  [6:0]  walk_tap;
    reg  [3:0]  walk_rotation;
    reg         walking;
    reg  [3:0]  eye_rotation;

    initial begin
        run_start     = 84'd0;
        run_width     = 96'd0;
        walk_mask     = 12'd0;
        walk_tap      = 7'd0;
        walk_rotation = 4'd0;
        walking       = 1'b0;
        eye_rotation  = 4'd0;
    end

    // The verdict is read in the cycle in which the test ends, because the
    // rings turn on. It is picked by a one-hot mask of the rotation, each bit
    // of which meets only its own checker, so the pick starts beside the
    // checkers and one wire reaches the state.
    reg  [11:0] confirm_mask;
    wire        confirm_pass = |(verdict & confirm_mask);

    initial confirm_mask = 12'd0;

    reg         full_length;
    wire        test_end = full_length | all_failed;

    initial full_length = 1'b0;

    always @(posedge clk)
        full_length <= (state == TEST) & (test_count == TEST_CYCLES - 8'd1);
    wire        record   = (state == TEST) & test_end & ~walking & ~confirm;

    wire [6:0] head_start = run_start[6:0];
    wire [7:0] head_width = run_width[7:0];
    wire       head_pass  = walk_mask[0];
    wire       extend     = head_pass & (head_width != 8'd0);
    wire [7:0] new_width  = ~head_pass ? 8'd0 : extend ? head_width + {1'b0, STEP} : {1'b0, STEP};
    wire [6:0] new_start  = extend ? head_start : walk_tap;

    // new_width > eye_width without the adder: widths are multiples of STEP,
    // so an extended run beats the eye when it already matched it
    wire       beats      = head_pass & (extend ? (head_width >= eye_width) : (eye_width == 8'd0));

    always @(posedge clk) begin
        if (load_last) begin
            walking   <= 1'b0;
            run_width <= 96'd0;
            eye_start <= 7'd0;
            eye_width <= 8'd0;
        end else if (record) begin
            walking       <= 1'b1;
            walk_mask     <= verdict;
            walk_tap      <= tap;
            walk_rotation <= 4'd0;
        end else if (walking) begin
            run_start     <= {new_start, run_start[83:7]};
            run_width     <= {new_width, run_width[95:8]};
            walk_mask     <= {1'b0, walk_mask[11:1]};
            walk_rotation <= walk_rotation + 4'd1;
            walking       <= (walk_rotation != 4'd11);
            if (beats) begin
                eye_start    <= new_start;
                eye_width    <= new_width;
                eye_rotation <= walk_rotation;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    // Tap compares, registered; a move begins with one step that lets them settle
    always @(posedge clk) begin
        at_target    <= (tap == target);
        target_above <= (target > tap);
    end

    // Last step of the reload, registered from the step before, because it
    // clears the run registers. Every restart passes through it before the
    // next test, so it also ends a walk that a restart cut short.
    always @(posedge clk)
        load_last <= ~(rst | restart) & (state == LOAD) & (step == 3'd2);

    wire [7:0] positions = eye_width >> TAP_SHIFT;
    wire [6:0] half      = positions[7:1] - {6'd0, ~positions[0]};

    always @(posedge clk) begin
        sweep_failed <= 1'b0;

        if (rst | restart) begin
            state        <= LOAD;
            step         <= 3'd0;
            delay_load_n <= 1'b1;
            delay_move   <= 1'b0;
            aligned      <= 1'b0;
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
                    target       <= 7'd0;
                    confirm      <= 1'b0;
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

            // Let the new tap reach the window, then start on a word boundary
            WAIT: begin
                if (wait_count != LAST_WAIT)
                    wait_count <= wait_count + 4'd1;
                test_count <= 8'd0;
                if (start)
                    state <= TEST;
            end

            // One test at every rotation; the run walk of the tap before
            // ends long before, and the verdict waits for it all the same
            TEST: begin
                test_count <= test_count + 8'd1;
                if (test_end & ~walking) begin
                    if (confirm) begin
                        if (~all_failed & confirm_pass) begin
                            aligned <= 1'b1;
                            state   <= LOCKED;
                        end else begin
                            sweep_failed <= 1'b1;
                            state        <= STOP;
                        end
                    end else
                        state <= NEXT;
                end
            end

            // Advance to the next tap or finish the sweep
            NEXT: begin
                if (tap == LAST_TAP)
                    state <= DONE;
                else begin
                    target <= tap + STEP;
                    state  <= MOVE;
                end
            end

            // Center in the widest run once the last walk is over
            DONE: begin
                if (~walking) begin
                    if (eye_width < NARROW) begin
                        sweep_failed <= 1'b1;
                        state        <= STOP;
                    end else begin
                        target   <= eye_start + (half << TAP_SHIFT);
                        rotation <= eye_rotation;
                        confirm_mask <= 12'd1 << eye_rotation;
                        confirm  <= 1'b1;
                        state    <= MOVE;
                    end
                end
            end

            // Aligned, or given up until the next restart
            LOCKED:  ;
            STOP:    ;
            default: state <= LOAD;

            endcase
        end
    end

endmodule
