// ============================================================================
// l1trig_top.v  Board top level: pins, I/O cells and clocks
// ============================================================================

module l1trig_top #(
    parameter EDGE_SOURCE = "EXTERNAL"
) (
    // Experiment side, LVDS
    input  wire [23:0] seg_link_p,
    input  wire        fc_link_p,
    input  wire        exp_clk_p,
    input  wire        ext_clk_l_p,
    input  wire        ext_clk_r_p,
    output wire [5:0]  out_lane_p,
    output wire        out_clk_p,

    // SRAM spy
    inout  wire [35:0] sram0_dq,
    inout  wire [35:0] sram1_dq,
    output wire [18:0] sram_a,
    output wire [1:0]  sram_clk,
    output wire        sram_we_n,
    output wire        sram_ce_n,
    output wire        sram_adv_ld,

    // Ethernet PHY
    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        mdc,
    inout  wire        mdio,
    output wire        phy_reset_n,
    input  wire        phy_int_n,

    // Board
    input  wire        osc_25m,
    input  wire        ext_clk_locked,
    output wire        ext_clk_reset_n,
    output wire [3:0]  led_n,
    output wire        reload_n,
    output wire        flash_cs_n,
    inout  wire [3:0]  flash_dq
);

    // ========================================================================
    // Clocks, clock-loss control, resets and levels
    // ========================================================================
    wire clk_aon, clk_eth, clk_sram, clk_sram_shift;
    wire eclk_l, clk_core, eclk_r, clk_word_r;
    wire rst_core, rst_right, rst_eth, rst_rx, rst_sram;
    wire board_valid, park_request;
    reg  lanes_parked = 1'b0;
    wire bridge_open_aon, clock_present;
    wire [3:0] clock_state;
    wire [7:0] relock_count, loss_count;
    wire links_aligned;
    wire bc0_seen;
    reg  [1:0] phase = 2'd0;

    // The skeleton has no register engine, so the always-on registers are
    // never addressed, and it aligns no segment link, so they count as ready.
    board_clocking #(
        .EDGE_SOURCE (EDGE_SOURCE)
    ) clock_block (
        .osc_25m          (osc_25m),
        .exp_clk          (exp_clk_p),
        .ext_clk_l        (ext_clk_l_p),
        .ext_clk_r        (ext_clk_r_p),
        .ext_clk_locked   (ext_clk_locked),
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
        .rst_core_units   (),
        .rst_right        (rst_right),
        .rst_eth          (rst_eth),
        .rst_rx           (rst_rx),
        .rst_sram         (rst_sram),
        .timing_aligned   (links_aligned),
        .links_ready      (1'b1),
        .bc0_seen         (bc0_seen),
        .board_valid      (board_valid),
        .align_deadline   (),
        .park_request     (park_request),
        .lanes_parked     (lanes_parked),
        .bridge_open      (),
        .aon_reg_valid    (1'b0),
        .aon_reg_write    (1'b0),
        .aon_reg_addr     (32'd0),
        .aon_reg_wdata    (32'd0),
        .aon_reg_done     (),
        .aon_reg_status   (),
        .aon_reg_reason   (),
        .aon_reg_rdata    (),
        .aon_reg_in_reset (),
        .clock_present    (clock_present),
        .bridge_open_aon  (bridge_open_aon),
        .board_valid_aon  (),
        .clock_state      (clock_state),
        .relock_count     (relock_count),
        .loss_count       (loss_count)
    );

    // ========================================================================
    // Left links and fast commands, core domain
    // ========================================================================
    wire [51:0] left_bits;
    reg  [11:0] left_words [0:12];
    reg  [11:0] left_signature = 12'd0;
    reg  [11:0] left_xor;
    integer     link;

    always @(posedge clk_core)
        phase <= (rst_core || phase == 2'd2) ? 2'd0 : phase + 2'd1;

    genvar index;
    generate
        for (index = 0; index < 13; index = index + 1) begin : left_pin
            link_phy phy (
                .pad          (index == 12 ? fc_link_p : seg_link_p[index]),
                .eclk         (eclk_l),
                .sclk         (clk_core),
                .rst          (rst_core),
                .delay_load_n (1'b1),
                .delay_move   (1'b0),
                .delay_dir    (1'b0),
                .delay_limit  (),
                .bits         (left_bits[4*index +: 4])
            );

            always @(posedge clk_core)
                left_words[index] <= {left_words[index][7:0], left_bits[4*index +: 4]};
        end
    endgenerate

    // Fast-command frame pattern seen at a fixed word phase
    reg fc_seen = 1'b0;
    reg bc0_flag = 1'b0;

    always @* begin
        left_xor = 12'd0;
        for (link = 0; link < 12; link = link + 1)
            left_xor = left_xor ^ left_words[link];
    end

    always @(posedge clk_core) begin
        if (phase == 2'd2) begin
            left_signature <= left_xor;
            fc_seen <= left_words[12][11:8] == 4'b1011;
            if (left_words[12][11:8] == 4'b1011 && left_words[12][6])
                bc0_flag <= 1'b1;
        end
        if (rst_core) begin
            fc_seen  <= 1'b0;
            bc0_flag <= 1'b0;
        end
    end

    assign links_aligned = fc_seen;
    assign bc0_seen      = bc0_flag;

    // ========================================================================
    // Right links, right word clock, and the crossing into the core
    // ========================================================================
    reg  [1:0]  right_phase = 2'd0;
    wire [47:0] right_bits;
    reg  [11:0] right_words [0:11];
    reg  [11:0] right_signature = 12'd0;
    reg  [11:0] right_xor;
    wire        right_valid;
    wire [11:0] right_at_core;
    integer     rlink;

    generate
        for (index = 0; index < 12; index = index + 1) begin : right_pin
            link_phy phy (
                .pad          (seg_link_p[12 + index]),
                .eclk         (eclk_r),
                .sclk         (clk_word_r),
                .rst          (rst_right),
                .delay_load_n (1'b1),
                .delay_move   (1'b0),
                .delay_dir    (1'b0),
                .delay_limit  (),
                .bits         (right_bits[4*index +: 4])
            );

            always @(posedge clk_word_r)
                right_words[index] <= {right_words[index][7:0], right_bits[4*index +: 4]};
        end
    endgenerate

    always @(posedge clk_word_r) begin
        right_phase <= (rst_right || right_phase == 2'd2) ? 2'd0 : right_phase + 2'd1;
        if (right_phase == 2'd2)
            right_signature <= right_xor;
    end

    always @* begin
        right_xor = 12'd0;
        for (rlink = 0; rlink < 12; rlink = rlink + 1)
            right_xor = right_xor ^ right_words[rlink];
    end

    link_fifo #(
        .WIDTH (12)
    ) right_fifo (
        .wr_clk   (clk_word_r),
        .wr_open  (~rst_right),
        .wr_en    (right_phase == 2'd0),
        .wr_data  (right_signature),
        .overflow (),
        .rd_clk   (clk_core),
        .rd_open  (~rst_core),
        .rd_valid (right_valid),
        .rd_data  (right_at_core)
    );

    // ========================================================================
    // Output lanes and forwarded clock
    // ========================================================================
    reg  [11:0] frame_word   = 12'd0;
    reg  [11:0] right_held   = 12'd0;
    reg  [3:0]  lane_bits    = 4'd0;
    reg  [3:0]  clock_bits   = 4'd0;

    // The word boundary here is the crossing boundary, so a park request
    // parks the lanes from the next crossing on, after the clock's pulse
    always @(posedge clk_core)
        if (rst_core)
            lanes_parked <= 1'b0;
        else if (phase == 2'd2 && park_request)
            lanes_parked <= 1'b1;

    always @(posedge clk_core) begin
        if (right_valid)
            right_held <= right_at_core;
        if (rst_core)
            frame_word <= 12'd0;
        else if (phase == 2'd2)
            frame_word <= board_valid ? (left_signature ^ right_held) : 12'd0;
        case (phase)
            2'd0: begin lane_bits <= frame_word[11:8]; clock_bits <= 4'b1111; end
            2'd1: begin lane_bits <= frame_word[7:4];  clock_bits <= 4'b1100; end
            default: begin lane_bits <= frame_word[3:0]; clock_bits <= 4'b0000; end
        endcase
        if (lanes_parked) begin
            lane_bits  <= 4'd0;
            clock_bits <= 4'd0;
        end
    end

    generate
        for (index = 0; index < 6; index = index + 1) begin : lane
            out_phy phy (
                .eclk (eclk_l),
                .sclk (clk_core),
                .rst  (rst_core),
                .bits (lane_bits ^ {3'd0, index[0]}),
                .pad  (out_lane_p[index])
            );
        end
    endgenerate

    out_phy clock_lane (
        .eclk (eclk_l),
        .sclk (clk_core),
        .rst  (rst_core),
        .bits (clock_bits),
        .pad  (out_clk_p)
    );

    // ========================================================================
    // SRAM, Ethernet, flash and status pins
    // ========================================================================
    periph_placeholder periph (
        .clk_aon        (clk_aon),
        .clk_eth        (clk_eth),
        .rst_eth        (rst_eth),
        .clk_sram       (clk_sram),
        .clk_sram_shift (clk_sram_shift),
        .rst_sram       (rst_sram),
        .rst_rx         (rst_rx),
        .led_state_in   ({clock_present, bridge_open_aon, ^relock_count ^ ^loss_count ^ ^clock_state, 1'b0}),
        .sram0_dq       (sram0_dq),
        .sram1_dq       (sram1_dq),
        .sram_a         (sram_a),
        .sram_clk       (sram_clk),
        .sram_we_n      (sram_we_n),
        .sram_ce_n      (sram_ce_n),
        .sram_adv_ld    (sram_adv_ld),
        .rgmii_txc      (rgmii_txc),
        .rgmii_tx_ctl   (rgmii_tx_ctl),
        .rgmii_txd      (rgmii_txd),
        .rgmii_rxc      (rgmii_rxc),
        .rgmii_rx_ctl   (rgmii_rx_ctl),
        .rgmii_rxd      (rgmii_rxd),
        .mdc            (mdc),
        .mdio           (mdio),
        .phy_reset_n    (phy_reset_n),
        .phy_int_n      (phy_int_n),
        .led_n          (led_n),
        .reload_n       (reload_n),
        .flash_cs_n     (flash_cs_n),
        .flash_dq       (flash_dq),
        .rx_word        ()
    );

endmodule
