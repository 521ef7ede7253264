// ============================================================================
// link_fcrx.v  Fast-command receiver
// ============================================================================

// The DELAYF tap is searched only at commissioning and then kept in
// registers that no reset touches. A later search could settle one bit away,
// because the tap range exceeds one bit period, and would move the output
// frame by one bit.

module link_fcrx #(
    parameter DWELL  = 32,
    parameter SETTLE    = 8,
    parameter TAP_SHIFT = 0
) (
    input  wire        pad,
    input  wire        eclk,
    input  wire        clk,
    input  wire        phy_rst,
    input  wire        rst,
    input  wire        commission,
    input  wire        counter_clear,
    output wire        strobe,
    output wire        good,
    output wire [3:0]  flags,
    output wire [1:0]  offset,
    output wire        aligned,
    output reg  [6:0]  stored_tap,
    output wire [36:0] status,
    output reg  [15:0] errors
);

    wire        delay_load_n;
    wire        delay_move;
    wire        delay_dir;
    wire        delay_limit;
    wire [3:0]  bits;
    wire [3:0]  rotation;
    wire        word_strobe;
    wire [11:0] word;
    wire [6:0]  tap;
    wire [6:0]  eye_start;
    wire [7:0]  eye_width;
    wire [7:0]  attempts;
    reg         commissioned;
    reg  [6:0]  stored_start;
    reg  [7:0]  stored_width;
    reg         verdict_strobe;
    reg         verdict_good;
    reg         lost;
    reg  [7:0]  window;
    reg  [1:0]  misses;
    reg         was_aligned;
    wire [1:0]  word_offset;
    reg  [1:0]  held_offset;

    initial begin
        lost        = 1'b0;
        window      = 8'd0;
        misses      = 2'd0;
        was_aligned = 1'b0;
        held_offset = 2'd0;
        commissioned = 1'b0;
        stored_tap   = 7'd0;
        stored_start = 7'd0;
        stored_width = 8'd0;
        errors       = 16'd0;
    end

    link_phy phy (
        .pad          (pad),
        .eclk         (eclk),
        .sclk         (clk),
        .rst          (phy_rst),
        .delay_load_n (delay_load_n),
        .delay_move   (delay_move),
        .delay_dir    (delay_dir),
        .delay_limit  (delay_limit),
        .bits         (bits)
    );

    // The word cycle is used by the side sequencers only
    /* verilator lint_off PINCONNECTEMPTY */
    link_word framer (
        .clk      (clk),
        .bits     (bits),
        .rotation (rotation),
        .strobe   (word_strobe),
        .offset   (word_offset),
        .cycle    (),
        .word     (word)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Frame pattern and extended Hamming check
    wire [3:0] data   = word[7:4];
    wire       parity = ^data;
    wire       valid  = (word[11:8] == 4'b1011) & (word[3:0] == (data ^ {4{parity}}));

    // The sequencer takes the verdicts one cycle late
    always @(posedge clk) begin
        verdict_strobe <= word_strobe;
        verdict_good   <= valid;
    end

    // The word check holds no history, so the checker clear stays open
    /* verilator lint_off PINCONNECTEMPTY */
    link_align #(
        .DWELL    (DWELL),
        .MIN_GOOD  (DWELL),
        .SETTLE    (SETTLE),
        .TAP_SHIFT (TAP_SHIFT)
    ) align (
        .clk          (clk),
        .rst          (rst),
        .restart      (commission),
        .fixed_mode   (commissioned),
        .fixed_tap    (stored_tap),
        .word_strobe  (verdict_strobe),
        .word_good    (verdict_good),
        .word_bad     (~verdict_good),
        .lost         (lost),
        .delay_load_n (delay_load_n),
        .delay_move   (delay_move),
        .delay_dir    (delay_dir),
        .rotation     (rotation),
        .tap          (tap),
        .aligned      (aligned),
        .test_clear   (),
        .eye_start    (eye_start),
        .eye_width    (eye_width),
        .attempts     (attempts),
        .sweep_empty  ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Commissioned tap and its eye, kept through every reset. A later
    // alignment at the stored tap sees an eye of one tap, so the eye of the
    // record is the commissioning sweep's.
    always @(posedge clk) begin
        was_aligned <= aligned & ~rst;
        if (commission)
            commissioned <= 1'b0;
        else if (aligned & ~was_aligned & ~commissioned) begin
            commissioned <= 1'b1;
            stored_tap   <= tap;
            stored_start <= eye_start;
            stored_width <= eye_width;
        end
    end

    // Loss of alignment: four bad words within 256
    always @(posedge clk) begin
        lost <= 1'b0;
        if (rst | ~aligned | lost) begin
            window <= 8'd0;
            misses <= 2'd0;
        end else if (word_strobe) begin
            window <= window + 8'd1;
            if (window == 8'hff)
                misses <= 2'd0;
            else if (~valid)
                misses <= misses + 2'd1;
            lost <= ~valid & (misses == 2'd3);
        end
    end

    // Bad word counter, counting a registered event so that the word
    // decode does not reach the counter's enable
    reg bad_word;

    initial bad_word = 1'b0;

    always @(posedge clk)
        bad_word <= word_strobe & aligned & ~valid;

    always @(posedge clk) begin
        if (rst | counter_clear)
            errors <= 16'd0;
        else if (bad_word & (errors != 16'hffff))
            errors <= errors + 16'd1;
    end

    // Offset of the last alignment
    // The output framer takes its bit rotation from this offset, so it is
    // held while the sequencer searches and kept through every reset.
    // Following the search would shift the output lanes and the forwarded
    // clock at every rotation under test.
    always @(posedge clk)
        if (aligned)
            held_offset <= word_offset;

    assign offset = aligned ? word_offset : held_offset;
    assign strobe = word_strobe & aligned;
    assign good   = valid;
    assign flags  = data;
    assign status = {aligned, commissioned, delay_limit, rotation, tap, stored_start, stored_width, attempts};

endmodule
