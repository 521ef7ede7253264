// ============================================================================
// crossing_case.v  Small routed design of every crossing kind
// ============================================================================

// LOGIC_BEFORE_SYNC merges two registers in front of the level synchronizer
// and UNLISTED adds a register path between two clocks that no row lists, so
// the crossing check must reject both.
module crossing_case (
    input  wire       clk_alpha,
    input  wire       clk_beta,
    input  wire       clk_slow,
    input  wire       eclk_pad,
    input  wire       data_pad,
    output wire       out_pad,
    output wire [3:0] led_n
);

    // ------------------------------------------------------------------------
    // Sequenced clock controls, slow domain
    // ------------------------------------------------------------------------
    reg [3:0] step          = 4'd0;
    reg       eclk_stop     = 1'b1;
    reg       divider_reset = 1'b1;
    reg       beta_request  = 1'b1;

    always @(posedge clk_slow) begin
        if (step != 4'd15)
            step <= step + 4'd1;
        divider_reset <= step < 4'd8;
        eclk_stop     <= step < 4'd9;
        beta_request  <= step < 4'd12;
    end

    wire bridge, eclk, clk_word;

    ECLKBRIDGECS bridge_cell (.CLK0(eclk_pad), .SEL(1'b0), .ECSOUT(bridge));
    ECLKSYNCB edge_sync (.ECLKI(bridge), .STOP(eclk_stop), .ECLKO(eclk));
    CLKDIVF #(.DIV("2.0")) word_divider (.CLKI(eclk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(clk_word));

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    wire rst_beta;

    reset_sync beta_reset (.clk(clk_beta), .request(beta_request), .reset(rst_beta), .copies());

    // ------------------------------------------------------------------------
    // Level, alpha to beta
    // ------------------------------------------------------------------------
    reg  [7:0] count = 8'd0;
    wire       level_at_beta;

    always @(posedge clk_alpha)
        count <= count + 8'd1;

`ifdef LOGIC_BEFORE_SYNC
    wire level = count[7] ^ count[6];
`else
    wire level = count[7];
`endif

    link_sync level_sync (.clk(clk_beta), .din(level), .dout(level_at_beta));

    // ------------------------------------------------------------------------
    // Word FIFO, alpha to beta
    // ------------------------------------------------------------------------
    wire        word_valid;
    wire [11:0] word_at_beta;
    reg  [11:0] word_held = 12'd0;

    link_fifo #(
        .WIDTH (12)
    ) words (
        .wr_clk   (clk_alpha),
        .wr_open  (1'b1),
        .wr_en    (count[0]),
        .wr_data  ({count, count[3:0]}),
        .overflow (),
        .rd_clk   (clk_beta),
        .rd_open  (~rst_beta),
        .rd_valid (word_valid),
        .rd_data  (word_at_beta)
    );

    always @(posedge clk_beta)
        if (word_valid)
            word_held <= word_at_beta;

    // ------------------------------------------------------------------------
    // Handshake, alpha asks and beta answers
    // ------------------------------------------------------------------------
    wire [7:0] answer;
    wire [7:0] asked;
    reg  [7:0] beta_count = 8'd0;

    always @(posedge clk_beta)
        beta_count <= beta_count + 8'd1;

    link_handshake #(
        .REQUEST_BITS  (8),
        .RESPONSE_BITS (8),
        .TIMEOUT       (255)
    ) query (
        .a_clk        (clk_alpha),
        .a_rst        (1'b0),
        .a_start      (count[3:0] == 4'd0),
        .a_request    (count),
        .a_peer_ready (1'b1),
        .a_idle       (),
        .a_done       (),
        .a_fail       (),
        .a_response   (answer),
        .b_clk        (clk_beta),
        .b_rst        (rst_beta),
        .b_take       (),
        .b_request    (asked),
        .b_response   (beta_count ^ asked)
    );

    // ------------------------------------------------------------------------
    // Gearing on the word clock
    // ------------------------------------------------------------------------
    wire [3:0] bits;
    reg  [3:0] bits_held = 4'd0;

    link_phy receive (
        .pad          (data_pad),
        .eclk         (eclk),
        .sclk         (clk_word),
        .rst          (1'b0),
        .delay_load_n (1'b1),
        .delay_move   (1'b0),
        .delay_dir    (1'b0),
        .delay_limit  (),
        .bits         (bits)
    );

    always @(posedge clk_word)
        bits_held <= bits;

    out_phy send (
        .eclk (eclk),
        .sclk (clk_word),
        .rst  (1'b0),
        .bits (bits_held),
        .pad  (out_pad)
    );

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
`ifdef UNLISTED
    reg stray = 1'b0;

    always @(posedge clk_beta)
        stray <= count[5];
`else
    wire stray = 1'b0;
`endif

    reg [1:0] shown_beta  = 2'd0;
    reg       shown_alpha = 1'b0;
    reg       shown_word  = 1'b0;

    always @(posedge clk_beta)
        shown_beta <= {level_at_beta ^ stray ^ rst_beta, ^word_held};

    always @(posedge clk_alpha)
        shown_alpha <= ^answer;

    always @(posedge clk_word)
        shown_word <= ^bits_held;

    assign led_n = ~{shown_word, shown_alpha, shown_beta};

endmodule
