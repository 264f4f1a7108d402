// PLLs, edge clock start-up and the reset of every clock domain.
module clock_reset (
    input  logic board_clock,           // 25 MHz oscillator (assumed)
    input  logic board_reset_n,
    input  logic bridge_clock,

    input  logic bridge_soft_reset,     // bridge-domain register levels
    input  logic sdram_soft_reset,
    input  logic engine_soft_reset,
    input  logic link_soft_reset,

    output logic engine_clock,
    output logic sdram_clock,
    output logic sdram_pad_clock,       // sdram_clock shifted by 270 degrees
    output logic edge_clock,
    output logic link_clock,

    output logic bridge_reset,
    output logic sdram_reset,
    output logic sdram_pad_reset,       // SDRAM pad registers, PLL lock only
    output logic engine_reset,
    output logic link_reset,
    output logic gearing_reset,         // link output gearing, released with the edge clock stopped
    output logic [2:0] pll_locked       // engine, sdram, link; not synchronized
);

    logic board_reset;
    logic engine_lock;
    logic sdram_lock;
    logic link_lock;
    logic edge_source;

    assign board_reset = !board_reset_n;
    assign pll_locked  = {link_lock, sdram_lock, engine_lock};

    // ENGINE PLL
    // 25 MHz / 5 x 18 gives a 630 MHz VCO, and 630 / 7 = 90 MHz. One PLL cannot
    // give both 90 and 100 MHz, because their lowest common VCO is 900 MHz.
    (* BEL = "X1/Y4/EHXPLL_UL", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(5), .CLKFB_DIV(18), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(7), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0)
    ) engine_pll (
        .CLKI(board_clock), .CLKFB(engine_clock), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
        .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(engine_clock), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(engine_lock), .INTLOCK(),
        .REFCLK(), .CLKINTFB()
    );

    // SDRAM PLL
    // 600 MHz VCO. CLKOS is CLKOP delayed by 4.5 VCO cycles (270 degrees), which
    // makes the SDRAM clock pin lead the internal clock by a quarter period and
    // centres the read data on the rising edge of sdram_clock.
    (* BEL = "X125/Y4/EHXPLL_UR", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(6), .CLKOS_FPHASE(4)
    ) sdram_pll (
        .CLKI(board_clock), .CLKFB(sdram_clock), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
        .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(sdram_clock), .CLKOS(sdram_pad_clock), .CLKOS2(), .CLKOS3(), .LOCK(sdram_lock), .INTLOCK(),
        .REFCLK(), .CLKINTFB()
    );

    // LINK PLL
    // The lower-left PLL has a dedicated path to the bank 6 edge clocks.
    (* BEL = "X2/Y94/EHXPLL_LL", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1), .CLKFB_DIV(12), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0)
    ) link_pll (
        .CLKI(board_clock), .CLKFB(edge_source), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
        .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(edge_source), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(link_lock), .INTLOCK(),
        .REFCLK(), .CLKINTFB()
    );

    // EDGE CLOCK START
    // After lock the edge clock is stopped, the divider is released and the
    // edge clock restarts, so every ODDRX2F sees the same edge and fabric clock
    // phase. The sequence runs on the oscillator because the link clock is
    // not running while the divider is held.
    typedef enum logic [1:0] {
        WAIT_LOCK,
        STOP_EDGE,
        RELEASE_DIVIDER,
        RUNNING
    } start_state_t;

    logic         start_reset;
    logic         link_lock_board;
    start_state_t start_state;
    logic [3:0]   start_count;
    logic         edge_stop;
    logic         divider_reset;
    logic         link_ready;

    reset_sync start_reset_sync (.clock(board_clock), .reset_in(board_reset), .reset_out(start_reset));
    sync_bit   link_lock_sync   (.clock(board_clock), .data_in(link_lock), .data_out(link_lock_board));

    always_ff @(posedge board_clock or posedge start_reset) begin
        if (start_reset) begin
            start_state   <= WAIT_LOCK;
            start_count   <= '0;
            edge_stop     <= 1'b0;
            divider_reset <= 1'b1;
            link_ready    <= 1'b0;
        end else begin
            if (!link_lock_board) begin
                start_state <= WAIT_LOCK;
                start_count <= '0;
            end else if (start_state != RUNNING) begin
                start_count <= start_count + 1'b1;
                if (&start_count)
                    start_state <= start_state_t'(start_state + 1'b1);
            end
            edge_stop     <= start_state == STOP_EDGE || start_state == RELEASE_DIVIDER;
            divider_reset <= start_state == WAIT_LOCK || start_state == STOP_EDGE;
            link_ready    <= start_state == RUNNING;
        end
    end

    ECLKSYNCB edge_sync (.ECLKI(edge_source), .STOP(edge_stop), .ECLKO(edge_clock));

    CLKDIVF #(.DIV("2.0")) link_divider (.CLKI(edge_clock), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(link_clock));

    // The ODDRX2F gearing leaves reset together with the divider, while
    // ECLKSYNCB holds the edge clock stopped, so all 16 pairs start on the
    // same edge. A link-domain reset leaves the gearing running, and the
    // link core sends idle words while it is in reset.
    assign gearing_reset = divider_reset;

    // BRIDGE CLOCK WATCH
    // The bridge clock stops while the bridge chip is reset or unpowered. Bit 3
    // of a bridge-clock counter is watched on the oscillator, and when it has
    // not changed for 31 oscillator cycles (1.24 us) the bridge domain is held
    // in reset until the clock returns.
    logic [3:0] bridge_count;           // runs through a bridge-domain reset
    logic       bridge_tick;
    logic       bridge_tick_last;
    logic [4:0] bridge_idle;
    logic       bridge_lost;

    always_ff @(posedge bridge_clock or posedge board_reset) begin
        if (board_reset)
            bridge_count <= '0;
        else
            bridge_count <= bridge_count + 1'b1;
    end

    sync_bit bridge_tick_sync (.clock(board_clock), .data_in(bridge_count[3]), .data_out(bridge_tick));

    always_ff @(posedge board_clock or posedge start_reset) begin
        if (start_reset) begin
            bridge_tick_last <= 1'b0;
            bridge_idle      <= '0;
            bridge_lost      <= 1'b0;
        end else begin
            bridge_tick_last <= bridge_tick;
            if (bridge_tick != bridge_tick_last)
                bridge_idle <= '0;
            else if (!(&bridge_idle))
                bridge_idle <= bridge_idle + 1'b1;
            bridge_lost <= &bridge_idle;
        end
    end

    // DOMAIN RESETS
    reset_sync bridge_reset_sync (
        .clock(bridge_clock), .reset_in(board_reset || bridge_lost || bridge_soft_reset), .reset_out(bridge_reset)
    );

    reset_sync sdram_reset_sync (
        .clock(sdram_clock), .reset_in(board_reset || !sdram_lock || sdram_soft_reset), .reset_out(sdram_reset)
    );

    // The SDRAM pad registers leave the domain reset to the controller, which
    // parks the part (every bank closed, clock enable low) while the domain
    // is held. Only a lost lock, which stops the part's clock as well, drops
    // the pads at once.
    reset_sync sdram_pad_reset_sync (
        .clock(sdram_clock), .reset_in(!sdram_lock), .reset_out(sdram_pad_reset)
    );

    reset_sync engine_reset_sync (
        .clock(engine_clock), .reset_in(board_reset || !engine_lock || engine_soft_reset), .reset_out(engine_reset)
    );

    reset_sync link_reset_sync (
        .clock(link_clock), .reset_in(board_reset || !link_ready || link_soft_reset), .reset_out(link_reset)
    );

endmodule
