// ============================================================================
// board_clocking.v  Clocks, clock-loss control, domain resets and levels
// ============================================================================

module board_clocking #(
    parameter EDGE_SOURCE = "EXTERNAL"
) (
    input  wire        osc_25m,
    input  wire        exp_clk,
    input  wire        ext_clk_l,
    input  wire        ext_clk_r,
    input  wire        ext_clk_locked,
    output wire        ext_clk_reset_n,
    input  wire        rgmii_rxc,

    output wire        clk_aon,
    output wire        clk_eth,
    output wire        clk_sram,
    output wire        clk_sram_shift,
    output wire        eclk_l,
    output wire        clk_core,
    output wire        eclk_r,
    output wire        clk_word_r,

    output wire        rst_core,
    output wire [2:0]  rst_core_units,
    output wire        rst_right,
    output wire        rst_eth,
    output wire        rst_rx,
    output wire        rst_sram,

    input  wire        timing_aligned,
    input  wire        links_ready,
    input  wire        bc0_seen,
    output wire        board_valid,
    output wire        align_deadline,
    output wire        park_request,
    input  wire        lanes_parked,

    output wire        bridge_open,

    input  wire        aon_reg_valid,
    input  wire        aon_reg_write,
    input  wire [31:0] aon_reg_addr,
    input  wire [31:0] aon_reg_wdata,
    output wire        aon_reg_done,
    output wire [1:0]  aon_reg_status,
    output wire [7:0]  aon_reg_reason,
    output wire [31:0] aon_reg_rdata,
    output wire        aon_reg_in_reset,

    output wire        clock_present,
    output wire        bridge_open_aon,
    output wire        board_valid_aon,
    output wire [3:0]  clock_state,
    output wire [7:0]  relock_count,
    output wire [7:0]  loss_count
);

    // ========================================================================
    // Clock tree and clock-loss controller
    // ========================================================================
    wire lock_sram, lock_eth, lock_edge_l, lock_edge_r, exp_div16;
    wire select_local, edge_pll_reset, eclk_stop, divider_reset;
    wire core_reset_aon, quiet_request_aon, align_deadline_aon;
    wire timing_aon, ready_aon;
    wire [7:0] deadline_count;

    clock_tree #(
        .EDGE_SOURCE (EDGE_SOURCE)
    ) clocks (
        .osc_25m        (osc_25m),
        .exp_clk        (exp_clk),
        .ext_clk_l      (ext_clk_l),
        .ext_clk_r      (ext_clk_r),
        .ext_locked     (ext_clk_locked),
        .select_local   (select_local),
        .edge_pll_reset (edge_pll_reset),
        .eclk_stop      (eclk_stop),
        .divider_reset  (divider_reset),
        .clk_aon        (clk_aon),
        .clk_eth        (clk_eth),
        .clk_sram       (clk_sram),
        .clk_sram_shift (clk_sram_shift),
        .eclk_l         (eclk_l),
        .clk_core       (clk_core),
        .eclk_r         (eclk_r),
        .clk_word_r     (clk_word_r),
        .lock_sram      (lock_sram),
        .lock_eth       (lock_eth),
        .lock_edge_l    (lock_edge_l),
        .lock_edge_r    (lock_edge_r),
        .exp_div16      (exp_div16)
    );

    clock_control #(
        .HOLDOVER (EDGE_SOURCE != "PLL")
    ) control (
        .clk            (clk_aon),
        .exp_div16      (exp_div16),
        .edge_locked    (lock_edge_l & lock_edge_r),
        .timing_aligned (timing_aligned),
        .links_ready    (links_ready),
        .bc0_seen       (bc0_seen),
        .quiet_ack      (lanes_parked),
        .select_local   (select_local),
        .edge_pll_reset (edge_pll_reset),
        .eclk_stop      (eclk_stop),
        .divider_reset  (divider_reset),
        .core_reset     (core_reset_aon),
        .bridge_open    (bridge_open_aon),
        .board_valid    (board_valid_aon),
        .quiet_request  (quiet_request_aon),
        .align_deadline (align_deadline_aon),
        .clock_present  (clock_present),
        .timing_seen    (timing_aon),
        .ready_seen     (ready_aon),
        .state          (clock_state),
        .relock_count   (relock_count),
        .loss_count     (loss_count),
        .deadline_count (deadline_count)
    );

    assign ext_clk_reset_n = ~edge_pll_reset;

    // ========================================================================
    // Always-on registers
    // ========================================================================
    wire [4:0] host_reset;

    aon_regs registers (
        .clk_eth        (clk_eth),
        .rst_eth        (rst_eth),
        .reg_valid      (aon_reg_valid),
        .reg_write      (aon_reg_write),
        .reg_addr       (aon_reg_addr),
        .reg_wdata      (aon_reg_wdata),
        .reg_done       (aon_reg_done),
        .reg_status     (aon_reg_status),
        .reg_reason     (aon_reg_reason),
        .reg_rdata      (aon_reg_rdata),
        .reg_in_reset   (aon_reg_in_reset),
        .clk_aon        (clk_aon),
        .clock_state    (clock_state),
        .clock_present  (clock_present),
        .select_local   (select_local),
        .board_valid    (board_valid_aon),
        .bridge_open    (bridge_open_aon),
        .align_deadline (align_deadline_aon),
        .timing_aligned (timing_aon),
        .links_ready    (ready_aon),
        .relock_count   (relock_count),
        .loss_count     (loss_count),
        .deadline_count (deadline_count),
        .locks          ({ext_clk_locked, lock_edge_r, lock_edge_l, lock_eth, lock_sram}),
        .host_reset     (host_reset)
    );

    // ========================================================================
    // Domain resets
    // ========================================================================
    // host_reset: [0] core, [1] right word, [2] SRAM, [3] Ethernet, [4] RGMII receive
    // rst_core_units: copies of rst_core for the core registers, the trigger
    // core and the link receivers
    reset_sync #(.COPIES(3)) core_reset_sync (.clk(clk_core), .request(core_reset_aon | host_reset[0]),
                                              .reset(rst_core), .copies(rst_core_units));
    reset_sync right_reset_sync (.clk(clk_word_r), .request(core_reset_aon | host_reset[1]), .reset(rst_right), .copies());
    reset_sync sram_reset_sync  (.clk(clk_sram),   .request(~lock_sram | host_reset[2]),     .reset(rst_sram),  .copies());
    reset_sync eth_reset_sync   (.clk(clk_eth),    .request(~lock_eth | host_reset[3]),      .reset(rst_eth),   .copies());
    reset_sync rx_reset_sync    (.clk(rgmii_rxc),  .request(~lock_eth | host_reset[4]),      .reset(rst_rx),    .copies());

    // ========================================================================
    // Levels
    // ========================================================================
    // The park request goes to the output lanes, which park at their own
    // word boundary and answer with lanes_parked.
    link_sync #(.WIDTH(3)) core_levels (
        .clk  (clk_core),
        .din  ({board_valid_aon, quiet_request_aon, align_deadline_aon}),
        .dout ({board_valid, park_request, align_deadline})
    );

    link_sync eth_levels (.clk(clk_eth), .din(bridge_open_aon), .dout(bridge_open));

endmodule
