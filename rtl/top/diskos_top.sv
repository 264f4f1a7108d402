// Top level of the decoder card for the LFE5U-85F in the CABGA756 package.
module diskos_top #(
    parameter logic UPGRADE_SLOT = 1'b0     // 1 builds the image for the flash's upgrade slot
) (
    // BOARD
    input  logic        board_clock,
    input  logic        board_reset_n,
    inout  wire         program_n,
    output logic [4:0]  led,

    // LINK
    output logic [13:0] link_data_p,
    output logic        link_clock_p,
    output logic        link_framing_p,
    input  logic        credit_p,

    // SDRAM
    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [11:0] sdram_a,
    output logic [3:0]  sdram_dqm,
    inout  wire  [31:0] sdram_dq,

    // HOST BRIDGE
    input  logic        bridge_clk,
    inout  wire  [31:0] bridge_data,
    inout  wire  [3:0]  bridge_be,
    input  logic        bridge_rxf_n,
    input  logic        bridge_txe_n,
    output logic        bridge_rd_n,
    output logic        bridge_wr_n,
    output logic        bridge_oe_n,
    output logic        bridge_siwu_n,
    output logic        bridge_reset_n,
    output logic        bridge_wakeup_n,

    // FLASH
    output logic        flash_cs_n,
    output logic        flash_mosi,
    output logic        flash_wp_n,
    input  logic        flash_miso
);

    // CLOCKS AND RESETS
    logic       engine_clock;
    logic       sdram_clock;
    logic       sdram_pad_clock;
    logic       edge_clock;
    logic       link_clock;
    logic       bridge_reset_synced;
    logic       bridge_reset_relayed;
    logic       bridge_reset;
    logic       sdram_reset;
    // The SDRAM controller samples the pad reset on the sdram clock, which is
    // safe because it releases on that clock.
    /* verilator lint_off SYNCASYNCNET */
    logic       sdram_pad_reset;
    /* verilator lint_on SYNCASYNCNET */
    logic       engine_reset;
    logic       link_reset;
    logic       gearing_reset;
    logic       bridge_soft_reset;
    logic       sdram_soft_reset;
    logic       engine_soft_reset;
    logic       link_soft_reset;

    clock_reset clocks (
        .board_clock, .board_reset_n, .bridge_clock(bridge_clk),
        .bridge_soft_reset, .sdram_soft_reset, .engine_soft_reset, .link_soft_reset,
        .engine_clock, .sdram_clock, .sdram_pad_clock, .edge_clock, .link_clock,
        .bridge_reset(bridge_reset_synced), .sdram_reset, .sdram_pad_reset, .engine_reset, .link_reset, .gearing_reset,
        .pll_locked()
    );

    // The bridge reset is synchronized at the left edge beside the board
    // reset, while the bridge logic and pads sit at the right edge, so the
    // release crosses the die through two registered copies. The last stage
    // has three copies that release together: the core, the bridge pads at
    // the right edge, and the lights and flash pads at the left and bottom.
    // One copy for all of them was placed at one edge and missed the clock
    // on its routing to the other.
    logic bridge_pad_reset;
    logic panel_reset;

    reset_copy bridge_reset_relay (.clock(bridge_clk), .reset_in(bridge_reset_synced), .reset_out(bridge_reset_relayed));
    reset_copy bridge_reset_copy (.clock(bridge_clk), .reset_in(bridge_reset_relayed), .reset_out(bridge_reset));
    reset_copy bridge_pad_reset_copy (.clock(bridge_clk), .reset_in(bridge_reset_relayed), .reset_out(bridge_pad_reset));
    reset_copy panel_reset_copy (.clock(bridge_clk), .reset_in(bridge_reset_relayed), .reset_out(panel_reset));

    // CORE
    logic [31:0] bridge_data_in;
    logic        bridge_rxf_n_q;
    logic        bridge_txe_n_q;
    logic [31:0] bridge_data_out;
    logic [3:0]  bridge_be_out;
    logic        bridge_data_oe;
    logic        bridge_rd_n_d;
    logic        bridge_wr_n_d;
    logic        bridge_oe_n_d;
    logic        bridge_siwu_n_d;
    logic        bridge_reset_n_d;
    logic        bridge_wakeup_n_d;
    logic        flash_clock;
    logic        flash_cs_n_d;
    logic        flash_mosi_d;
    logic        flash_wp_n_d;
    logic        flash_miso_q;
    logic        reboot_n;
    logic        sdram_cke_d;
    logic        sdram_cs_n_d;
    logic        sdram_ras_n_d;
    logic        sdram_cas_n_d;
    logic        sdram_we_n_d;
    logic [1:0]  sdram_ba_d;
    logic [11:0] sdram_a_d;
    logic [3:0]  sdram_dqm_d;
    logic [31:0] sdram_dq_out;
    logic        sdram_dq_oe;
    logic [31:0] sdram_dq_in;
    logic [55:0] tx_word;
    logic [3:0]  tx_framing;
    logic        credit_sample;
    logic [4:0]  led_d;

    decoder_core #(.UPGRADE_SLOT(UPGRADE_SLOT)) core (
        .bridge_clock(bridge_clk), .bridge_reset, .lights_reset(panel_reset), .sdram_clock, .sdram_reset, .sdram_pad_reset,
        .engine_clock, .engine_reset, .link_clock, .link_reset,
        .bridge_soft_reset, .sdram_soft_reset, .engine_soft_reset, .link_soft_reset,
        .bridge_data_in, .bridge_rxf_n(bridge_rxf_n_q), .bridge_txe_n(bridge_txe_n_q),
        .bridge_data_out, .bridge_be_out, .bridge_data_oe,
        .bridge_rd_n(bridge_rd_n_d), .bridge_wr_n(bridge_wr_n_d), .bridge_oe_n(bridge_oe_n_d),
        .bridge_siwu_n(bridge_siwu_n_d), .bridge_reset_n(bridge_reset_n_d), .bridge_wakeup_n(bridge_wakeup_n_d),
        .flash_clock, .flash_cs_n(flash_cs_n_d), .flash_mosi(flash_mosi_d), .flash_wp_n(flash_wp_n_d),
        .flash_miso(flash_miso_q), .reboot_n,
        .sdram_cke(sdram_cke_d), .sdram_cs_n(sdram_cs_n_d), .sdram_ras_n(sdram_ras_n_d),
        .sdram_cas_n(sdram_cas_n_d), .sdram_we_n(sdram_we_n_d), .sdram_ba(sdram_ba_d), .sdram_a(sdram_a_d),
        .sdram_dqm(sdram_dqm_d), .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in,
        .tx_word, .tx_framing, .credit_sample,
        .led(led_d)
    );

    // LINK PADS
    link_phy phy (
        .edge_clock, .link_clock, .phy_reset(gearing_reset),
        .tx_word, .tx_framing,
        .credit_pad(credit_p), .data_pad(link_data_p), .clock_pad(link_clock_p), .framing_pad(link_framing_p),
        .credit_sample
    );

    // SDRAM PADS
    // The clock pin is driven from the phase-shifted PLL output through an
    // ODDRX1F, so it has the same output path as the registered pins.
    ODDRX1F sdram_clock_out (.SCLK(sdram_pad_clock), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk));

    pad_output #(.RESET_VALUE(1'b0)) sdram_cke_pad   (.clock(sdram_clock), .reset(sdram_pad_reset), .data(sdram_cke_d),   .pad(sdram_cke));
    pad_output #(.RESET_VALUE(1'b1)) sdram_cs_n_pad  (.clock(sdram_clock), .reset(sdram_pad_reset), .data(sdram_cs_n_d),  .pad(sdram_cs_n));
    pad_output #(.RESET_VALUE(1'b1)) sdram_ras_n_pad (.clock(sdram_clock), .reset(sdram_pad_reset), .data(sdram_ras_n_d), .pad(sdram_ras_n));
    pad_output #(.RESET_VALUE(1'b1)) sdram_cas_n_pad (.clock(sdram_clock), .reset(sdram_pad_reset), .data(sdram_cas_n_d), .pad(sdram_cas_n));
    pad_output #(.RESET_VALUE(1'b1)) sdram_we_n_pad  (.clock(sdram_clock), .reset(sdram_pad_reset), .data(sdram_we_n_d),  .pad(sdram_we_n));

    for (genvar i = 0; i < 2; i++) begin : sdram_ba_pads
        pad_output sdram_ba_pad (.clock(sdram_clock), .reset(sdram_pad_reset), .data(sdram_ba_d[i]), .pad(sdram_ba[i]));
    end

    for (genvar i = 0; i < 12; i++) begin : sdram_a_pads
        pad_output sdram_a_pad (.clock(sdram_clock), .reset(sdram_pad_reset), .data(sdram_a_d[i]), .pad(sdram_a[i]));
    end

    for (genvar i = 0; i < 4; i++) begin : sdram_dqm_pads
        pad_output #(.RESET_VALUE(1'b1)) sdram_dqm_pad (
            .clock(sdram_clock), .reset(sdram_pad_reset), .data(sdram_dqm_d[i]), .pad(sdram_dqm[i])
        );
    end

    for (genvar i = 0; i < 32; i++) begin : sdram_dq_pads
        pad_inout sdram_dq_pad (
            .clock(sdram_clock), .reset(sdram_pad_reset), .data_out(sdram_dq_out[i]), .drive(sdram_dq_oe),
            .data_in(sdram_dq_in[i]), .pad(sdram_dq[i])
        );
    end

    // BRIDGE PADS
    // Bridge inputs pass the I/O delay before their register, because the
    // insertion delay of the bridge clock would otherwise leave no hold margin.
    // 79 taps centre the input delay in the window of the bridge budget.
    localparam int BRIDGE_DELAY_TAPS = 79;

    for (genvar i = 0; i < 32; i++) begin : bridge_data_pads
        pad_inout #(.DELAY_TAPS(BRIDGE_DELAY_TAPS)) bridge_data_pad (
            .clock(bridge_clk), .reset(bridge_pad_reset), .data_out(bridge_data_out[i]), .drive(bridge_data_oe),
            .data_in(bridge_data_in[i]), .pad(bridge_data[i])
        );
    end

    for (genvar i = 0; i < 4; i++) begin : bridge_be_pads
        pad_inout #(.DELAY_TAPS(BRIDGE_DELAY_TAPS)) bridge_be_pad (
            .clock(bridge_clk), .reset(bridge_pad_reset), .data_out(bridge_be_out[i]), .drive(bridge_data_oe),
            .data_in(), .pad(bridge_be[i])
        );
    end

    pad_input #(.DELAY_TAPS(BRIDGE_DELAY_TAPS)) bridge_rxf_n_pad (.clock(bridge_clk), .reset(bridge_pad_reset), .pad(bridge_rxf_n), .data(bridge_rxf_n_q));
    pad_input #(.DELAY_TAPS(BRIDGE_DELAY_TAPS)) bridge_txe_n_pad (.clock(bridge_clk), .reset(bridge_pad_reset), .pad(bridge_txe_n), .data(bridge_txe_n_q));

    pad_output #(.RESET_VALUE(1'b1)) bridge_rd_n_pad   (.clock(bridge_clk), .reset(bridge_pad_reset), .data(bridge_rd_n_d),   .pad(bridge_rd_n));
    pad_output #(.RESET_VALUE(1'b1)) bridge_wr_n_pad   (.clock(bridge_clk), .reset(bridge_pad_reset), .data(bridge_wr_n_d),   .pad(bridge_wr_n));
    pad_output #(.RESET_VALUE(1'b1)) bridge_oe_n_pad   (.clock(bridge_clk), .reset(bridge_pad_reset), .data(bridge_oe_n_d),   .pad(bridge_oe_n));
    pad_output #(.RESET_VALUE(1'b1)) bridge_siwu_n_pad (.clock(bridge_clk), .reset(bridge_pad_reset), .data(bridge_siwu_n_d), .pad(bridge_siwu_n));

    // The bridge supplies the clock of its own domain, so its reset pin must
    // stay high while that domain is in reset, or the clock could stop and
    // the domain never leave reset.
    pad_output #(.RESET_VALUE(1'b1)) bridge_reset_n_pad (
        .clock(bridge_clk), .reset(bridge_pad_reset), .data(bridge_reset_n_d), .pad(bridge_reset_n)
    );
    pad_output #(.RESET_VALUE(1'b1)) bridge_wakeup_n_pad (
        .clock(bridge_clk), .reset(bridge_pad_reset), .data(bridge_wakeup_n_d), .pad(bridge_wakeup_n)
    );

    // FLASH PADS
    // The flash clock leaves through the configuration clock pin, which only
    // USRMCLK reaches, so it cannot use an I/O register.
    USRMCLK flash_clock_out (.USRMCLKI(flash_clock), .USRMCLKTS(bridge_reset));

    pad_output #(.RESET_VALUE(1'b1)) flash_cs_n_pad (.clock(bridge_clk), .reset(panel_reset), .data(flash_cs_n_d), .pad(flash_cs_n));
    pad_output flash_mosi_pad (.clock(bridge_clk), .reset(panel_reset), .data(flash_mosi_d), .pad(flash_mosi));
    pad_output flash_wp_n_pad (.clock(bridge_clk), .reset(panel_reset), .data(flash_wp_n_d), .pad(flash_wp_n));
    pad_input  flash_miso_pad (.clock(bridge_clk), .reset(panel_reset), .pad(flash_miso), .data(flash_miso_q));

    pad_open_drain program_n_pad (.clock(bridge_clk), .reset(panel_reset), .pull_low(!reboot_n), .pad(program_n));

    // STATUS PADS
    for (genvar i = 0; i < 5; i++) begin : led_pads
        pad_output led_pad (.clock(bridge_clk), .reset(panel_reset), .data(led_d[i]), .pad(led[i]));
    end

endmodule
