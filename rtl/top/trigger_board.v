// ============================================================================
// trigger_board.v  Production top level of the trigger board
// ============================================================================

module trigger_board #(
    parameter EDGE_SOURCE    = "EXTERNAL",
    parameter NCURV          = 32,
    parameter ARRIVAL_OFFSET = 16,
    parameter RELEASE        = 29,
    parameter LAUNCH_CYCLES  = 0,
    parameter TABLE_FILE0    = "",
    parameter TABLE_FILE1    = "",
    parameter TABLE_FILE2    = "",
    parameter TABLE_FILE3    = ""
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
    wire clk_eth, clk_sram, clk_sram_shift;
    wire eclk_l, clk_core, eclk_r, clk_word_r;
    wire rst_core, rst_right, rst_eth, rst_rx, rst_sram;
    wire [2:0] rst_core_units;
    wire board_valid_run, align_deadline, links_ready, park_request, lanes_parked, bridge_open;
    wire bridge_open_aon, board_valid_aon, clock_present;
    wire [3:0] clock_state;
    wire timing_valid;
    wire [1:0] phase;

    wire        aon_reg_valid, aon_reg_write;
    wire [31:0] aon_reg_addr, aon_reg_wdata;
    wire        aon_reg_done, aon_reg_in_reset;
    wire [1:0]  aon_reg_status;
    wire [7:0]  aon_reg_reason;
    wire [31:0] aon_reg_rdata;

    // Alignment and the first BC0 are both seen through timing_valid, which
    // the fast-command receiver raises at BC0 once it is aligned. The segment
    // links are ready when each is in service or declared dead.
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
        .clk_aon          (),
        .clk_eth          (clk_eth),
        .clk_sram         (clk_sram),
        .clk_sram_shift   (clk_sram_shift),
        .eclk_l           (eclk_l),
        .clk_core         (clk_core),
        .eclk_r           (eclk_r),
        .clk_word_r       (clk_word_r),
        .rst_core         (rst_core),
        .rst_core_units   (rst_core_units),
        .rst_right        (rst_right),
        .rst_eth          (rst_eth),
        .rst_rx           (rst_rx),
        .rst_sram         (rst_sram),
        .timing_aligned   (timing_valid),
        .links_ready      (links_ready),
        .bc0_seen         (timing_valid),
        .board_valid      (board_valid_run),
        .align_deadline   (align_deadline),
        .park_request     (park_request),
        .lanes_parked     (lanes_parked),
        .bridge_open      (bridge_open),
        .aon_reg_valid    (aon_reg_valid),
        .aon_reg_write    (aon_reg_write),
        .aon_reg_addr     (aon_reg_addr),
        .aon_reg_wdata    (aon_reg_wdata),
        .aon_reg_done     (aon_reg_done),
        .aon_reg_status   (aon_reg_status),
        .aon_reg_reason   (aon_reg_reason),
        .aon_reg_rdata    (aon_reg_rdata),
        .aon_reg_in_reset (aon_reg_in_reset),
        .clock_present    (clock_present),
        .bridge_open_aon  (bridge_open_aon),
        .board_valid_aon  (board_valid_aon),
        .clock_state      (clock_state),
        .relock_count     (),
        .loss_count       ()
    );

    // ========================================================================
    // Link receivers, fast commands and timing
    // ========================================================================
    wire         host_offset_write, host_offset_refused;
    wire [11:0]  host_offset_data;
    wire         host_commission, host_clear;
    wire [23:0]  host_restart;
    wire         stat_read;
    wire [4:0]   stat_link;
    wire [1:0]   stat_word;
    wire         host_valid, host_ready, host_done;
    wire [1:0]   host_op, host_status;
    wire [14:0]  host_addr;
    wire [17:0]  host_wdata, host_rdata;
    wire [3:0]   swap_status;
    wire [7:0]   swap_count;
    wire [9:0]   l1_latency;

    wire [11:0]  bx;
    wire         l1a, resync, run_boundary;
    wire [11:0]  cmd_crossing;
    wire [1:0]   fc_slot;
    wire [287:0] xb_words;
    wire [11:0]  xb_bx;
    wire         xb_valid, xb_good;
    wire [11:0]  arrival_offset;
    wire         stat_done;
    wire [1:0]   stat_result;
    wire [31:0]  stat_data;

    link_top #(
        .ARRIVAL_OFFSET (ARRIVAL_OFFSET[11:0])
    ) links (
        .seg_pad             (seg_link_p),
        .fc_pad              (fc_link_p),
        .left_eclk           (eclk_l),
        .clk                 (clk_core),
        .rst                 (rst_core_units[2]),
        .right_eclk          (eclk_r),
        .right_clk           (clk_word_r),
        .right_rst           (rst_right),
        .phase               (phase),
        .bx                  (bx),
        .timing_valid        (timing_valid),
        .l1a                 (l1a),
        .bc0                 (),
        .resync              (resync),
        .run_boundary        (run_boundary),
        .cmd_crossing        (cmd_crossing),
        .fc_slot             (fc_slot),
        .run_level           (board_valid_run),
        .align_deadline      (align_deadline),
        .xb_words            (xb_words),
        .xb_bx               (xb_bx),
        .xb_valid            (xb_valid),
        .xb_good             (xb_good),
        .xb_link_ok          (),
        .links_ready         (links_ready),
        .link_dead           (),
        .link_wanted         (),
        .host_offset_write   (host_offset_write),
        .host_offset_data    (host_offset_data),
        .host_offset_refused (host_offset_refused),
        .arrival_offset      (arrival_offset),
        .host_commission     (host_commission),
        .host_restart        (host_restart),
        .host_clear          (host_clear),
        .stat_read           (stat_read),
        .stat_link           (stat_link),
        .stat_word           (stat_word),
        .stat_done           (stat_done),
        .stat_result         (stat_result),
        .stat_data           (stat_data)
    );

    // A frame is valid only in RUN and with the crossing counter set by a
    // BC0, so a core reset or a resync clears it until the next BC0 even
    // while the controller stays in RUN.
    wire board_valid = board_valid_run & timing_valid;

    // ========================================================================
    // Core registers behind the bridge
    // ========================================================================
    wire         core_reg_valid, core_reg_write, core_reg_done;
    wire [31:0]  core_reg_addr, core_reg_wdata, core_reg_rdata;
    wire [1:0]   core_reg_status;
    wire [7:0]   core_reg_reason;

    wire         bridge_request, bridge_request_flush, bridge_request_write;
    wire [3:0]   bridge_request_tag, bridge_ack_tag;
    wire [31:0]  bridge_request_address, bridge_store_word, bridge_fetch_word;
    wire [6:0]   bridge_request_count, bridge_ack_count;
    wire         bridge_store_write, bridge_take, bridge_ack, bridge_ack_flush;
    wire [5:0]   bridge_store_index, bridge_fetch_index;
    wire [7:0]   bridge_ack_status;
    wire         bridge_ack_taken, bridge_core_reset, bridge_reset_seen;

    reg_bridge_core bridge_core (
        .clk                    (clk_core),
        .rst                    (rst_core),
        .eth_clk                (clk_eth),
        .bridge_request         (bridge_request),
        .bridge_request_tag     (bridge_request_tag),
        .bridge_request_flush   (bridge_request_flush),
        .bridge_request_write   (bridge_request_write),
        .bridge_request_address (bridge_request_address),
        .bridge_request_count   (bridge_request_count),
        .bridge_store_write     (bridge_store_write),
        .bridge_store_index     (bridge_store_index),
        .bridge_store_word      (bridge_store_word),
        .bridge_take            (bridge_take),
        .bridge_ack             (bridge_ack),
        .bridge_ack_tag         (bridge_ack_tag),
        .bridge_ack_flush       (bridge_ack_flush),
        .bridge_ack_status      (bridge_ack_status),
        .bridge_ack_count       (bridge_ack_count),
        .bridge_ack_taken       (bridge_ack_taken),
        .bridge_fetch_index     (bridge_fetch_index),
        .bridge_fetch_word      (bridge_fetch_word),
        .bridge_core_reset      (bridge_core_reset),
        .bridge_reset_seen      (bridge_reset_seen),
        .core_reg_valid         (core_reg_valid),
        .core_reg_write         (core_reg_write),
        .core_reg_addr          (core_reg_addr),
        .core_reg_wdata         (core_reg_wdata),
        .core_reg_done          (core_reg_done),
        .core_reg_status        (core_reg_status),
        .core_reg_reason        (core_reg_reason),
        .core_reg_rdata         (core_reg_rdata)
    );

    // ========================================================================
    // Trigger core
    // ========================================================================
    wire [23:0] lane_bits;
    wire [3:0]  clock_bits;
    wire [31:0] vote_drop;
    wire [11:0] drop_bx;
    wire        record_strobe;
    wire [11:0] record_bx;
    wire        record_good;
    wire [1:0]  record_board_over;
    wire [3:0]  record_sector_over;
    wire [59:0] record_candidates;
    wire [15:0] late_count, missing_count;

    trigger_core #(
        .NCURV         (NCURV),
        .TABLE_FILE0   (TABLE_FILE0),
        .TABLE_FILE1   (TABLE_FILE1),
        .TABLE_FILE2   (TABLE_FILE2),
        .TABLE_FILE3   (TABLE_FILE3),
        .RELEASE       (RELEASE),
        .LAUNCH_CYCLES (LAUNCH_CYCLES)
    ) core (
        .clk                (clk_core),
        .rst                (rst_core_units[1]),
        .phase              (phase),
        .bx                 (bx),
        .board_valid        (board_valid),
        .fc_slot            (fc_slot),
        .resync             (resync),
        .xb_words           (xb_words),
        .xb_bx              (xb_bx),
        .xb_valid           (xb_valid),
        .xb_good            (xb_good),
        .run_boundary       (run_boundary),
        .run_boundary_bx    (cmd_crossing),
        .host_valid         (host_valid),
        .host_ready         (host_ready),
        .host_op            (host_op),
        .host_addr          (host_addr),
        .host_wdata         (host_wdata),
        .host_done          (host_done),
        .host_status        (host_status),
        .host_rdata         (host_rdata),
        .swap_status        (swap_status),
        .swap_count         (swap_count),
        .lane_bits          (lane_bits),
        .clock_bits         (clock_bits),
        .park               (park_request),
        .parked             (lanes_parked),
        .vote_drop          (vote_drop),
        .drop_bx            (drop_bx),
        .record_strobe      (record_strobe),
        .record_bx          (record_bx),
        .record_good        (record_good),
        .record_board_over  (record_board_over),
        .record_sector_over (record_sector_over),
        .record_candidates  (record_candidates),
        .late_count         (late_count),
        .missing_count      (missing_count)
    );

    // ========================================================================
    // Output lanes and forwarded clock
    // ========================================================================
    wire [27:0] pad_bits = {clock_bits, lane_bits};
    wire [6:0]  pads;

    genvar index;
    generate
        for (index = 0; index < 7; index = index + 1) begin : lane
            out_phy phy (
                .eclk (eclk_l),
                .sclk (clk_core),
                .rst  (rst_core),
                .bits (pad_bits[4*index +: 4]),
                .pad  (pads[index])
            );
        end
    endgenerate

    assign {out_clk_p, out_lane_p} = pads;

    core_regs registers_core (
        .clk                 (clk_core),
        .rst                 (rst_core_units[0]),
        .phase               (phase),
        .core_reg_valid      (core_reg_valid),
        .core_reg_write      (core_reg_write),
        .core_reg_addr       (core_reg_addr),
        .core_reg_wdata      (core_reg_wdata),
        .core_reg_done       (core_reg_done),
        .core_reg_status     (core_reg_status),
        .core_reg_reason     (core_reg_reason),
        .core_reg_rdata      (core_reg_rdata),
        .host_offset_write   (host_offset_write),
        .host_offset_data    (host_offset_data),
        .host_offset_refused (host_offset_refused),
        .arrival_offset      (arrival_offset),
        .host_commission     (host_commission),
        .host_restart        (host_restart),
        .host_clear          (host_clear),
        .stat_read           (stat_read),
        .stat_link           (stat_link),
        .stat_word           (stat_word),
        .stat_done           (stat_done),
        .stat_result         (stat_result),
        .stat_data           (stat_data),
        .host_valid          (host_valid),
        .host_ready          (host_ready),
        .host_op             (host_op),
        .host_addr           (host_addr),
        .host_wdata          (host_wdata),
        .host_done           (host_done),
        .host_status         (host_status),
        .host_rdata          (host_rdata),
        .swap_status         (swap_status),
        .swap_count          (swap_count),
        .l1_latency          (l1_latency),
        .vote_drop           (vote_drop),
        .record_strobe       (record_strobe),
        .record_board_over   (record_board_over),
        .record_sector_over  (record_sector_over),
        .late_count          (late_count),
        .missing_count       (missing_count),
        .board_valid         (board_valid & record_good),
        .l1a                 (l1a),
        .xb_words            (xb_words),
        .xb_valid            (xb_valid)
    );

    // ========================================================================
    // Ethernet, register engine and board registers
    // ========================================================================
    wire         rq_valid, rq_ready, rq_last;
    wire [7:0]   rq_data;
    wire [47:0]  rq_src_mac;
    wire [31:0]  rq_src_ip;
    wire [15:0]  rq_src_port;
    wire         rs_valid, rs_ready, rs_last;
    wire [7:0]   rs_data;
    wire [15:0]  rs_length;
    wire [47:0]  rs_dst_mac;
    wire [31:0]  rs_dst_ip;
    wire [15:0]  rs_dst_port;
    wire         ro_valid, ro_ready, ro_last;
    wire [7:0]   ro_data;
    wire [15:0]  ro_length;
    wire [47:0]  ro_dst_mac;
    wire [31:0]  ro_dst_ip;
    wire [15:0]  ro_dst_port;

    wire [47:0]  cfg_mac;
    wire [31:0]  cfg_ip;
    wire         phy_hold_reset, phy_int_n_sync;
    wire         mdio_start, mdio_read, mdio_busy;
    wire [4:0]   mdio_phy, mdio_reg;
    wire [15:0]  mdio_wdata, mdio_rdata;
    wire         counter_clear;
    wire [511:0] eth_counters;

    wire [15:0]  session;
    wire         bridge_blocked, core_in_reset;
    wire         reload_request, reload_ready;
    wire         spy_flushing;
    wire         right_in_reset;

    wire         board_reg_valid, board_reg_write, board_reg_done, board_reg_in_reset;
    wire [31:0]  board_reg_addr, board_reg_wdata, board_reg_rdata;
    wire [1:0]   board_reg_status;
    wire [7:0]   board_reg_reason;
    wire         fl_reg_valid, fl_reg_write, fl_reg_done, fl_reg_in_reset;
    wire [31:0]  fl_reg_addr, fl_reg_wdata, fl_reg_rdata;
    wire [1:0]   fl_reg_status;
    wire [7:0]   fl_reg_reason;
    wire         spy_reg_valid, spy_reg_write, spy_reg_done, spy_reg_in_reset;
    wire [31:0]  spy_reg_addr, spy_reg_wdata, spy_reg_rdata;
    wire [1:0]   spy_reg_status;
    wire [7:0]   spy_reg_reason;
    wire         ro_reg_valid, ro_reg_write, ro_reg_done, ro_reg_in_reset;
    wire [31:0]  ro_reg_addr, ro_reg_wdata, ro_reg_rdata;
    wire [1:0]   ro_reg_status;
    wire [7:0]   ro_reg_reason;
    wire         board_ro_valid, board_ro_write, board_ro_done, board_ro_in_reset;
    wire [31:0]  board_ro_addr, board_ro_wdata, board_ro_rdata;
    wire [1:0]   board_ro_status;
    wire [7:0]   board_ro_reason;

    // Engine side of the direct ports, one register stage from each target
    wire         engine_board_valid, engine_board_write, engine_board_done, engine_board_in_reset;
    wire [31:0]  engine_board_addr, engine_board_wdata, engine_board_rdata;
    wire [1:0]   engine_board_status;
    wire [7:0]   engine_board_reason;
    wire         engine_aon_valid, engine_aon_write, engine_aon_done, engine_aon_in_reset;
    wire [31:0]  engine_aon_addr, engine_aon_wdata, engine_aon_rdata;
    wire [1:0]   engine_aon_status;
    wire [7:0]   engine_aon_reason;
    wire         engine_fl_valid, engine_fl_write, engine_fl_done, engine_fl_in_reset;
    wire [31:0]  engine_fl_addr, engine_fl_wdata, engine_fl_rdata;
    wire [1:0]   engine_fl_status;
    wire [7:0]   engine_fl_reason;
    wire         engine_spy_valid, engine_spy_write, engine_spy_done, engine_spy_in_reset;
    wire [31:0]  engine_spy_addr, engine_spy_wdata, engine_spy_rdata;
    wire [1:0]   engine_spy_status;
    wire [7:0]   engine_spy_reason;

    eth_top ethernet (
        .clk            (clk_eth),
        .rst            (rst_eth),
        .rx_clk         (rgmii_rxc),
        .rx_rst         (rst_rx),
        .rgmii_txc      (rgmii_txc),
        .rgmii_tx_ctl   (rgmii_tx_ctl),
        .rgmii_txd      (rgmii_txd),
        .rgmii_rx_ctl   (rgmii_rx_ctl),
        .rgmii_rxd      (rgmii_rxd),
        .mdc            (mdc),
        .mdio           (mdio),
        .phy_reset_n    (phy_reset_n),
        .phy_int_n      (phy_int_n),
        .cfg_mac        (cfg_mac),
        .cfg_ip         (cfg_ip),
        .phy_hold_reset (phy_hold_reset),
        .phy_int_n_sync (phy_int_n_sync),
        .mdio_start     (mdio_start),
        .mdio_read      (mdio_read),
        .mdio_phy       (mdio_phy),
        .mdio_reg       (mdio_reg),
        .mdio_wdata     (mdio_wdata),
        .mdio_busy      (mdio_busy),
        .mdio_rdata     (mdio_rdata),
        .rq_valid       (rq_valid),
        .rq_ready       (rq_ready),
        .rq_data        (rq_data),
        .rq_last        (rq_last),
        .rq_src_mac     (rq_src_mac),
        .rq_src_ip      (rq_src_ip),
        .rq_src_port    (rq_src_port),
        .rs_valid       (rs_valid),
        .rs_ready       (rs_ready),
        .rs_data        (rs_data),
        .rs_last        (rs_last),
        .rs_length      (rs_length),
        .rs_dst_mac     (rs_dst_mac),
        .rs_dst_ip      (rs_dst_ip),
        .rs_dst_port    (rs_dst_port),
        .ro_valid       (ro_valid),
        .ro_ready       (ro_ready),
        .ro_data        (ro_data),
        .ro_last        (ro_last),
        .ro_length      (ro_length),
        .ro_dst_mac     (ro_dst_mac),
        .ro_dst_ip      (ro_dst_ip),
        .ro_dst_port    (ro_dst_port),
        .counter_clear  (counter_clear),
        .counters       (eth_counters)
    );

    reg_engine engine (
        .clk                    (clk_eth),
        .rst                    (rst_eth),
        .rq_valid               (rq_valid),
        .rq_ready               (rq_ready),
        .rq_data                (rq_data),
        .rq_last                (rq_last),
        .rq_src_mac             (rq_src_mac),
        .rq_src_ip              (rq_src_ip),
        .rq_src_port            (rq_src_port),
        .rs_valid               (rs_valid),
        .rs_ready               (rs_ready),
        .rs_data                (rs_data),
        .rs_last                (rs_last),
        .rs_length              (rs_length),
        .rs_dst_mac             (rs_dst_mac),
        .rs_dst_ip              (rs_dst_ip),
        .rs_dst_port            (rs_dst_port),
        .session                (session),
        .bridge_open            (bridge_open),
        .bridge_blocked         (bridge_blocked),
        .core_in_reset          (core_in_reset),
        .board_reg_valid        (engine_board_valid),
        .board_reg_write        (engine_board_write),
        .board_reg_addr         (engine_board_addr),
        .board_reg_wdata        (engine_board_wdata),
        .board_reg_done         (engine_board_done),
        .board_reg_status       (engine_board_status),
        .board_reg_reason       (engine_board_reason),
        .board_reg_rdata        (engine_board_rdata),
        .board_reg_in_reset     (engine_board_in_reset),
        .aon_reg_valid          (engine_aon_valid),
        .aon_reg_write          (engine_aon_write),
        .aon_reg_addr           (engine_aon_addr),
        .aon_reg_wdata          (engine_aon_wdata),
        .aon_reg_done           (engine_aon_done),
        .aon_reg_status         (engine_aon_status),
        .aon_reg_reason         (engine_aon_reason),
        .aon_reg_rdata          (engine_aon_rdata),
        .aon_reg_in_reset       (engine_aon_in_reset),
        .fl_reg_valid           (engine_fl_valid),
        .fl_reg_write           (engine_fl_write),
        .fl_reg_addr            (engine_fl_addr),
        .fl_reg_wdata           (engine_fl_wdata),
        .fl_reg_done            (engine_fl_done),
        .fl_reg_status          (engine_fl_status),
        .fl_reg_reason          (engine_fl_reason),
        .fl_reg_rdata           (engine_fl_rdata),
        .fl_reg_in_reset        (engine_fl_in_reset),
        .spy_reg_valid          (engine_spy_valid),
        .spy_reg_write          (engine_spy_write),
        .spy_reg_addr           (engine_spy_addr),
        .spy_reg_wdata          (engine_spy_wdata),
        .spy_reg_done           (engine_spy_done),
        .spy_reg_status         (engine_spy_status),
        .spy_reg_reason         (engine_spy_reason),
        .spy_reg_rdata          (engine_spy_rdata),
        .spy_reg_in_reset       (engine_spy_in_reset),
        .bridge_request         (bridge_request),
        .bridge_request_tag     (bridge_request_tag),
        .bridge_request_flush   (bridge_request_flush),
        .bridge_request_write   (bridge_request_write),
        .bridge_request_address (bridge_request_address),
        .bridge_request_count   (bridge_request_count),
        .bridge_store_write     (bridge_store_write),
        .bridge_store_index     (bridge_store_index),
        .bridge_store_word      (bridge_store_word),
        .bridge_take            (bridge_take),
        .bridge_ack             (bridge_ack),
        .bridge_ack_tag         (bridge_ack_tag),
        .bridge_ack_flush       (bridge_ack_flush),
        .bridge_ack_status      (bridge_ack_status),
        .bridge_ack_count       (bridge_ack_count),
        .bridge_ack_taken       (bridge_ack_taken),
        .bridge_fetch_index     (bridge_fetch_index),
        .bridge_fetch_word      (bridge_fetch_word),
        .bridge_core_reset      (bridge_core_reset),
        .bridge_reset_seen      (bridge_reset_seen)
    );

    reg_slice board_slice (
        .clk           (clk_eth),
        .rst           (rst_eth),
        .up_valid      (engine_board_valid),
        .up_write      (engine_board_write),
        .up_addr       (engine_board_addr),
        .up_wdata      (engine_board_wdata),
        .up_done       (engine_board_done),
        .up_status     (engine_board_status),
        .up_reason     (engine_board_reason),
        .up_rdata      (engine_board_rdata),
        .up_in_reset   (engine_board_in_reset),
        .down_valid    (board_reg_valid),
        .down_write    (board_reg_write),
        .down_addr     (board_reg_addr),
        .down_wdata    (board_reg_wdata),
        .down_done     (board_reg_done),
        .down_status   (board_reg_status),
        .down_reason   (board_reg_reason),
        .down_rdata    (board_reg_rdata),
        .down_in_reset (board_reg_in_reset)
    );

    reg_slice aon_slice (
        .clk           (clk_eth),
        .rst           (rst_eth),
        .up_valid      (engine_aon_valid),
        .up_write      (engine_aon_write),
        .up_addr       (engine_aon_addr),
        .up_wdata      (engine_aon_wdata),
        .up_done       (engine_aon_done),
        .up_status     (engine_aon_status),
        .up_reason     (engine_aon_reason),
        .up_rdata      (engine_aon_rdata),
        .up_in_reset   (engine_aon_in_reset),
        .down_valid    (aon_reg_valid),
        .down_write    (aon_reg_write),
        .down_addr     (aon_reg_addr),
        .down_wdata    (aon_reg_wdata),
        .down_done     (aon_reg_done),
        .down_status   (aon_reg_status),
        .down_reason   (aon_reg_reason),
        .down_rdata    (aon_reg_rdata),
        .down_in_reset (aon_reg_in_reset)
    );

    reg_slice flash_slice (
        .clk           (clk_eth),
        .rst           (rst_eth),
        .up_valid      (engine_fl_valid),
        .up_write      (engine_fl_write),
        .up_addr       (engine_fl_addr),
        .up_wdata      (engine_fl_wdata),
        .up_done       (engine_fl_done),
        .up_status     (engine_fl_status),
        .up_reason     (engine_fl_reason),
        .up_rdata      (engine_fl_rdata),
        .up_in_reset   (engine_fl_in_reset),
        .down_valid    (fl_reg_valid),
        .down_write    (fl_reg_write),
        .down_addr     (fl_reg_addr),
        .down_wdata    (fl_reg_wdata),
        .down_done     (fl_reg_done),
        .down_status   (fl_reg_status),
        .down_reason   (fl_reg_reason),
        .down_rdata    (fl_reg_rdata),
        .down_in_reset (fl_reg_in_reset)
    );

    reg_slice spy_slice (
        .clk           (clk_eth),
        .rst           (rst_eth),
        .up_valid      (engine_spy_valid),
        .up_write      (engine_spy_write),
        .up_addr       (engine_spy_addr),
        .up_wdata      (engine_spy_wdata),
        .up_done       (engine_spy_done),
        .up_status     (engine_spy_status),
        .up_reason     (engine_spy_reason),
        .up_rdata      (engine_spy_rdata),
        .up_in_reset   (engine_spy_in_reset),
        .down_valid    (spy_reg_valid),
        .down_write    (spy_reg_write),
        .down_addr     (spy_reg_addr),
        .down_wdata    (spy_reg_wdata),
        .down_done     (spy_reg_done),
        .down_status   (spy_reg_status),
        .down_reason   (spy_reg_reason),
        .down_rdata    (spy_reg_rdata),
        .down_in_reset (spy_reg_in_reset)
    );

    // The readout registers sit with the readout, away from the board
    // registers, so their port has a register stage of its own
    reg_slice readout_slice (
        .clk           (clk_eth),
        .rst           (rst_eth),
        .up_valid      (board_ro_valid),
        .up_write      (board_ro_write),
        .up_addr       (board_ro_addr),
        .up_wdata      (board_ro_wdata),
        .up_done       (board_ro_done),
        .up_status     (board_ro_status),
        .up_reason     (board_ro_reason),
        .up_rdata      (board_ro_rdata),
        .up_in_reset   (board_ro_in_reset),
        .down_valid    (ro_reg_valid),
        .down_write    (ro_reg_write),
        .down_addr     (ro_reg_addr),
        .down_wdata    (ro_reg_wdata),
        .down_done     (ro_reg_done),
        .down_status   (ro_reg_status),
        .down_reason   (ro_reg_reason),
        .down_rdata    (ro_reg_rdata),
        .down_in_reset (ro_reg_in_reset)
    );

    board_regs #(
        .NCURV         (NCURV[5:0]),
        .EDGE_EXTERNAL (EDGE_SOURCE == "EXTERNAL")
    ) registers_board (
        .clk                (clk_eth),
        .rst                (rst_eth),
        .board_reg_valid    (board_reg_valid),
        .board_reg_write    (board_reg_write),
        .board_reg_addr     (board_reg_addr),
        .board_reg_wdata    (board_reg_wdata),
        .board_reg_done     (board_reg_done),
        .board_reg_status   (board_reg_status),
        .board_reg_reason   (board_reg_reason),
        .board_reg_rdata    (board_reg_rdata),
        .board_reg_in_reset (board_reg_in_reset),
        .ro_reg_valid       (board_ro_valid),
        .ro_reg_write       (board_ro_write),
        .ro_reg_addr        (board_ro_addr),
        .ro_reg_wdata       (board_ro_wdata),
        .ro_reg_done        (board_ro_done),
        .ro_reg_status      (board_ro_status),
        .ro_reg_reason      (board_ro_reason),
        .ro_reg_rdata       (board_ro_rdata),
        .ro_reg_in_reset    (board_ro_in_reset),
        .session            (session),
        .core_in_reset      (core_in_reset),
        .right_in_reset     (right_in_reset),
        .sram_in_reset      (spy_reg_in_reset),
        .spy_flushing       (spy_flushing),
        .bridge_open        (bridge_open),
        .bridge_blocked     (bridge_blocked),
        .reload_request     (reload_request),
        .reload_busy        (~reload_ready),
        .cfg_mac            (cfg_mac),
        .cfg_ip             (cfg_ip),
        .phy_hold_reset     (phy_hold_reset),
        .mdio_start         (mdio_start),
        .mdio_read          (mdio_read),
        .mdio_phy           (mdio_phy),
        .mdio_reg           (mdio_reg),
        .mdio_wdata         (mdio_wdata),
        .mdio_busy          (mdio_busy),
        .mdio_rdata         (mdio_rdata),
        .phy_int_n          (phy_int_n_sync),
        .counters           (eth_counters),
        .counter_clear      (counter_clear)
    );

    // Right word reset level, for DOMAIN_STATUS only
    link_sync right_level (.clk(clk_eth), .din(rst_right), .dout(right_in_reset));

    // ========================================================================
    // L1 pipeline, event builder and readout
    // ========================================================================
    // The readout stream reaches the MAC through a register stage
    wire         readout_valid, readout_ready, readout_last;
    wire [7:0]   readout_data;

    eth_skid readout_skid (
        .clk        (clk_eth),
        .rst        (rst_eth),
        .up_valid   (readout_valid),
        .up_ready   (readout_ready),
        .up_data    (readout_data),
        .up_last    (readout_last),
        .down_valid (ro_valid),
        .down_ready (ro_ready),
        .down_data  (ro_data),
        .down_last  (ro_last)
    );

    readout_top readout (
        .clk_core           (clk_core),
        .rst_core           (rst_core),
        .phase              (phase),
        .bx                 (bx),
        .board_valid        (board_valid),
        .xb_words           (xb_words),
        .xb_bx              (xb_bx),
        .xb_valid           (xb_valid),
        .vote_drop          (vote_drop),
        .drop_bx            (drop_bx),
        .record_strobe      (record_strobe),
        .record_bx          (record_bx),
        .record_good        (record_good),
        .record_board_over  (record_board_over),
        .record_sector_over (record_sector_over),
        .record_candidates  (record_candidates),
        .l1a                (l1a),
        .cmd_crossing       (cmd_crossing),
        .l1_latency         (l1_latency),
        .clk_eth            (clk_eth),
        .rst_eth            (rst_eth),
        .session            (session),
        .ro_reg_valid       (ro_reg_valid),
        .ro_reg_write       (ro_reg_write),
        .ro_reg_addr        (ro_reg_addr),
        .ro_reg_wdata       (ro_reg_wdata),
        .ro_reg_done        (ro_reg_done),
        .ro_reg_status      (ro_reg_status),
        .ro_reg_reason      (ro_reg_reason),
        .ro_reg_rdata       (ro_reg_rdata),
        .ro_reg_in_reset    (ro_reg_in_reset),
        .ro_valid           (readout_valid),
        .ro_ready           (readout_ready),
        .ro_data            (readout_data),
        .ro_last            (readout_last),
        .ro_length          (ro_length),
        .ro_dst_mac         (ro_dst_mac),
        .ro_dst_ip          (ro_dst_ip),
        .ro_dst_port        (ro_dst_port)
    );

    // ========================================================================
    // SRAM spy
    // ========================================================================
    spy_top spy (
        .clk_core         (clk_core),
        .rst_core         (rst_core),
        .phase            (phase),
        .xb_words         (xb_words),
        .xb_valid         (xb_valid),
        .l1a              (l1a),
        .clk_sram         (clk_sram),
        .clk_sram_shift   (clk_sram_shift),
        .rst_sram         (rst_sram),
        .sram0_dq         (sram0_dq),
        .sram1_dq         (sram1_dq),
        .sram_a           (sram_a),
        .sram_clk         (sram_clk),
        .sram_we_n        (sram_we_n),
        .sram_ce_n        (sram_ce_n),
        .sram_adv_ld      (sram_adv_ld),
        .clk_eth          (clk_eth),
        .rst_eth          (rst_eth),
        .spy_reg_valid    (spy_reg_valid),
        .spy_reg_write    (spy_reg_write),
        .spy_reg_addr     (spy_reg_addr),
        .spy_reg_wdata    (spy_reg_wdata),
        .spy_reg_done     (spy_reg_done),
        .spy_reg_status   (spy_reg_status),
        .spy_reg_reason   (spy_reg_reason),
        .spy_reg_rdata    (spy_reg_rdata),
        .spy_reg_in_reset (spy_reg_in_reset),
        .spy_flushing     (spy_flushing)
    );

    // ========================================================================
    // Flash and reload
    // ========================================================================
    flash_top flash (
        .clk_eth         (clk_eth),
        .rst_eth         (rst_eth),
        .fl_reg_valid    (fl_reg_valid),
        .fl_reg_write    (fl_reg_write),
        .fl_reg_addr     (fl_reg_addr),
        .fl_reg_wdata    (fl_reg_wdata),
        .fl_reg_done     (fl_reg_done),
        .fl_reg_status   (fl_reg_status),
        .fl_reg_reason   (fl_reg_reason),
        .fl_reg_rdata    (fl_reg_rdata),
        .fl_reg_in_reset (fl_reg_in_reset),
        .reload_request  (reload_request),
        .reload_ready    (reload_ready),
        .reload_n        (reload_n),
        .flash_cs_n      (flash_cs_n),
        .flash_dq        (flash_dq)
    );

    // ========================================================================
    // Status LEDs
    // ========================================================================
    assign led_n = ~{clock_present, bridge_open_aon, board_valid_aon, clock_state == 4'd9};

endmodule
