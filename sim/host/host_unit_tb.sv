// Self-checking testbench of the host unit with a bridge model, a flash model and stand-ins for the other units.
`timescale 1ns/1ps

module host_unit_tb #(
    // Overridden only to show that the timeout checks catch a wrong timeout
    parameter int TIMEOUT_CYCLES = 100000
);

    // CLOCKS
    logic bridge_clock = 0;
    logic sdram_clock  = 0;
    logic engine_clock = 0;
    logic link_clock   = 0;

    always #5.0   bridge_clock = ~bridge_clock;
    always #4.9987 sdram_clock = ~sdram_clock;
    always #5.5556 engine_clock = ~engine_clock;
    always #3.3333 link_clock = ~link_clock;

    // RESETS
    // The bridge reset also takes the unit's own soft reset bit, as the top
    // level does.
    logic board_reset = 0;
    logic sdram_reset_in = 0, engine_reset_in = 0, link_reset_in = 0;
    logic bridge_reset, sdram_reset, engine_reset, link_reset;
    logic [3:0] soft_reset;

    reset_sync bridge_sync (.clock(bridge_clock), .reset_in(board_reset || soft_reset[0]), .reset_out(bridge_reset));
    reset_sync sdram_sync (.clock(sdram_clock), .reset_in(board_reset || sdram_reset_in), .reset_out(sdram_reset));
    reset_sync engine_sync (.clock(engine_clock), .reset_in(board_reset || engine_reset_in), .reset_out(engine_reset));
    reset_sync link_sync (.clock(link_clock), .reset_in(board_reset || link_reset_in), .reset_out(link_reset));

    // UNIT
    logic [31:0] bridge_data_in;
    logic        bridge_rxf_in, bridge_txe_in;
    logic [31:0] bridge_data_out;
    logic [3:0]  bridge_be_out;
    logic        bridge_data_oe, bridge_oe_n, bridge_rd_n, bridge_wr_n, bridge_siwu_n;
    logic        bridge_reset_n, bridge_wakeup_n;
    logic        image_write_valid, image_write_ready;
    logic [33:0] image_write_data;
    logic [9:0]  image_write_free;
    logic        sdram_event_valid = 0, sdram_event_ready;
    logic [35:0] sdram_event_data = 0;
    logic        memory_ready = 0;
    logic [25:0] ring_free = 0;
    logic [5:0]  ring_starts = 0;
    wire  [31:0] ring_status = {ring_starts, ring_free};
    logic        control_event_valid = 0, control_event_ready;
    logic [35:0] control_event_data = 0;
    logic [31:0] control_counters = 0;
    logic [95:0] link_counters = 0;
    logic        link_enable, reboot_n;
    logic        flash_clock, flash_clock_tristate, flash_cs_n, flash_mosi, flash_miso, flash_wp_n;

    host_unit #(.TIMEOUT_CYCLES(TIMEOUT_CYCLES)) unit (
        .bridge_clock(bridge_clock),
        .bridge_reset(bridge_reset),
        .bridge_data_in(bridge_data_in),
        .bridge_rxf_n(bridge_rxf_in),
        .bridge_txe_n(bridge_txe_in),
        .bridge_data_out(bridge_data_out),
        .bridge_be_out(bridge_be_out),
        .bridge_data_oe(bridge_data_oe),
        .bridge_oe_n(bridge_oe_n),
        .bridge_rd_n(bridge_rd_n),
        .bridge_wr_n(bridge_wr_n),
        .bridge_siwu_n(bridge_siwu_n),
        .bridge_reset_n(bridge_reset_n),
        .bridge_wakeup_n(bridge_wakeup_n),
        .image_write_valid(image_write_valid),
        .image_write_ready(image_write_ready),
        .image_write_data(image_write_data),
        .image_write_free(image_write_free),
        .sdram_clock(sdram_clock),
        .sdram_reset(sdram_reset),
        .sdram_event_valid(sdram_event_valid),
        .sdram_event_ready(sdram_event_ready),
        .sdram_event_data(sdram_event_data),
        .memory_ready(memory_ready),
        .ring_status(ring_status),
        .engine_clock(engine_clock),
        .engine_reset(engine_reset),
        .control_event_valid(control_event_valid),
        .control_event_ready(control_event_ready),
        .control_event_data(control_event_data),
        .control_counters(control_counters),
        .link_clock(link_clock),
        .link_reset(link_reset),
        .link_counters(link_counters),
        .soft_reset(soft_reset),
        .link_enable(link_enable),
        .reboot_n(reboot_n),
        .flash_clock(flash_clock),
        .flash_clock_tristate(flash_clock_tristate),
        .flash_cs_n(flash_cs_n),
        .flash_mosi(flash_mosi),
        .flash_miso(flash_miso),
        .flash_wp_n(flash_wp_n)
    );

    // CHECKS
    int errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 40)
            $display("%t: ERROR %s", $time, message);
    endtask

    task automatic expect_equal(input string what, input logic [31:0] value, input logic [31:0] expected);
        if (value !== expected)
            fail($sformatf("%s: %h, expected %h", what, value, expected));
    endtask

    // BRIDGE PINS AND MODEL
    // I/O registers on both sides, then the bridge, which drives its outputs
    // just after the edge at which it acts.
    logic [31:0] pin_data_card;
    logic        pin_data_oe = 0, pin_oe_n = 1, pin_rd_n = 1, pin_wr_n = 1, pin_siwu_n = 1;
    logic [31:0] pin_data_bridge = 0;
    logic        pin_rxf_n = 1, pin_txe_n = 1;

    always @(posedge bridge_clock) begin
        pin_data_card  <= bridge_data_out;
        pin_data_oe    <= bridge_data_oe;
        pin_oe_n       <= bridge_oe_n;
        pin_rd_n       <= bridge_rd_n;
        pin_wr_n       <= bridge_wr_n;
        pin_siwu_n     <= bridge_siwu_n;
        bridge_data_in <= pin_data_bridge;
        bridge_rxf_in  <= pin_rxf_n;
        bridge_txe_in  <= pin_txe_n;
    end

    logic [31:0] to_card [$];
    logic [31:0] from_card [$];
    int          rx_stall_percent = 20;
    int          tx_stall_percent = 30;
    bit          host_stopped = 0;
    longint      words_moved = 0;

    always @(posedge bridge_clock) begin
        if (pin_data_oe && !pin_oe_n)
            fail("data pins driven by both the card and the bridge");
        if (!pin_rd_n && pin_oe_n)
            fail("rd_n low with oe_n high");

        // host to card
        if (!pin_rd_n && !pin_rxf_n) begin
            void'(to_card.pop_front());
            words_moved++;
        end
        pin_rxf_n       <= !(to_card.size() != 0 && !host_stopped && ($urandom % 100) >= rx_stall_percent);
        pin_data_bridge <= (!pin_oe_n && to_card.size() != 0) ? to_card[0] : 32'hDEAD_0000;

        // card to host
        if (!pin_wr_n && !pin_txe_n) begin
            if (!pin_data_oe)
                fail("write without the card driving data");
            from_card.push_back(pin_data_card);
        end
        pin_txe_n <= ($urandom % 100) < tx_stall_percent;
    end

    // RECEIVE BUFFER BOUND
    always @(posedge bridge_clock)
        if (unit.bridge.buffer_count > 16)
            fail("receive buffer overflow");

    // HOST PACKETS
    localparam logic [15:0] SYNC = 16'hA55A;

    function automatic logic [31:0] header(input int command, input int length);
        return {SYNC, 4'(command), 3'b000, 9'(length)};
    endfunction

    task automatic send(input logic [31:0] word);
        to_card.push_back(word);
    endtask

    task automatic register_write(input int address, input logic [31:0] data);
        send(header(4, 2));
        send(32'(address));
        send(data);
    endtask

    task automatic write_with_key(input int address, input logic [31:0] data);
        register_write(12'h003, 32'h4B45593A);
        register_write(address, data);
    endtask

    task automatic register_read(input int address, output logic [31:0] data);
        int waited;
        send(header(5, 1));
        send(32'(address));
        waited = 0;
        while (from_card.size() < 3 && waited < 400000) begin
            @(posedge bridge_clock);
            waited++;
        end
        if (from_card.size() < 3) begin
            fail($sformatf("no reply to the read of %h", address));
            data = 'x;
        end else begin
            expect_equal("reply header", from_card.pop_front(), header(5, 2));
            expect_equal("reply address", from_card.pop_front(), 32'(address));
            data = from_card.pop_front();
        end
    endtask

    task automatic expect_register(input int address, input logic [31:0] expected);
        logic [31:0] value;
        register_read(address, value);
        expect_equal($sformatf("register %h", address), value, expected);
    endtask

    // An abort word that sets the ring's start count
    task automatic expect_rebase(input string what);
        int waited;
        waited = 0;
        while (sunk.size() == 0 && waited < 20000) begin
            @(posedge sdram_clock);
            waited++;
        end
        if (sunk.size() == 0) begin
            fail($sformatf("%s: no re-base word", what));
        end else begin
            if (sunk[0][33:32] != 2'd2 || sunk[0][31:25] != 0 || !sunk[0][24] || sunk[0][23:22] != 0 ||
                sunk[0][15:0] != 16'hFFFF)
                fail($sformatf("%s: image word %h, expected a re-base word", what, sunk[0]));
            void'(sunk.pop_front());
        end
    endtask

    // FREE_SPACE bit 31 must clear within a few snapshots
    task automatic expect_fresh(input string phase);
        logic [31:0] value;
        for (int i = 0; i < 20; i++) begin
            register_read(12'h006, value);
            if (!value[31])
                break;
            repeat (50) @(posedge bridge_clock);
        end
        if (value[31])
            fail($sformatf("%s: FREE_SPACE %h still stale, port count %0d, ring count %0d",
                           phase, value, unit.starts_sent, ring_starts));
    endtask

    task automatic wait_sent();
        while (to_card.size() != 0) @(posedge bridge_clock);
        repeat (40) @(posedge bridge_clock);
    endtask

    function automatic logic [31:0] pattern(input int number, input int index);
        return 32'(number) * 32'h01000193 ^ 32'(index) * 32'h9E3779B1;
    endfunction

    // IMAGE FIFO AND SINK (sdram domain)
    logic        sink_valid;
    logic        sink_ready = 0;
    logic [33:0] sink_data;
    logic [33:0] sunk [$];
    bit          sink_stopped = 0;

    dc_fifo #(.WIDTH(34), .DEPTH_LOG2(9)) image_fifo (
        .write_clock(bridge_clock),
        .write_reset(bridge_reset),
        .write_valid(image_write_valid),
        .write_ready(image_write_ready),
        .write_data(image_write_data),
        .write_free(image_write_free),
        .write_flushing(),
        .read_clock(sdram_clock),
        .read_reset(sdram_reset),
        .read_valid(sink_valid),
        .read_ready(sink_ready),
        .read_data(sink_data),
        .read_more(),
        .read_level(),
        .read_flushing()
    );

    always @(posedge sdram_clock) begin
        if (sink_valid && sink_ready)
            sunk.push_back(sink_data);
        sink_ready <= !sink_stopped && ($urandom % 4) != 0;
    end

    // Start count as the ring keeps it: a start pair counts once, a re-base
    // abort word sets the count, and an sdram-domain reset clears it
    bit start_half = 0;

    always @(posedge sdram_clock) begin
        if (sdram_reset) begin
            ring_starts <= '0;
            start_half = 0;
        end else if (sink_valid && sink_ready) begin
            if (sink_data[33:32] == 2'd1) begin
                if (start_half)
                    ring_starts <= ring_starts + 1'b1;
                start_half = !start_half;
            end else begin
                start_half = 0;
                if (sink_data[33:32] == 2'd2 && sink_data[24])
                    ring_starts <= sink_data[21:16];
            end
        end
    end

    task automatic expect_sunk(input logic [33:0] expected, input string what);
        int waited;
        waited = 0;
        while (sunk.size() == 0 && waited < 20000) begin
            @(posedge sdram_clock);
            waited++;
        end
        if (sunk.size() == 0) begin
            fail($sformatf("%s: no image word", what));
        end else begin
            if (sunk[0] != expected)
                fail($sformatf("%s: image word %h, expected %h", what, sunk[0], expected));
            void'(sunk.pop_front());
        end
    endtask

    // EVENTS
    task automatic sdram_event(input int kind, input int number, input int payload);
        @(posedge sdram_clock);
        sdram_event_valid <= 1;
        sdram_event_data  <= {4'(kind), 16'(number), 16'(payload)};
        @(posedge sdram_clock);
        while (!sdram_event_ready) @(posedge sdram_clock);
        sdram_event_valid <= 0;
    endtask

    task automatic control_event(input int kind, input int number, input int payload);
        @(posedge engine_clock);
        control_event_valid <= 1;
        control_event_data  <= {4'(kind), 16'(number), 16'(payload)};
        @(posedge engine_clock);
        while (!control_event_ready) @(posedge engine_clock);
        control_event_valid <= 0;
    endtask

    // OTHER DOMAINS
    always @(posedge link_clock) begin
        if (link_reset)
            link_counters <= '0;
        else
            link_counters <= {link_counters[95:64] + 32'd1, link_counters[63:32] + 32'd3, link_counters[31:0] + 32'd7};
    end

    always @(posedge engine_clock) begin
        if (engine_reset)
            control_counters <= '0;
        else
            control_counters <= control_counters + 32'd1;
    end

    // FLASH PINS AND MODEL
    // Registers on cs_n, mosi and miso as in the top level; the clock goes
    // through USRMCLK, modelled as one more register.
    logic pin_flash_clock = 0, pin_flash_cs_n = 1, pin_flash_mosi = 0;
    logic flash_miso_pin;
    int   flash_errors, flash_programs, flash_erases;

    always @(posedge bridge_clock) begin
        pin_flash_clock <= flash_clock;
        pin_flash_cs_n  <= flash_cs_n;
        pin_flash_mosi  <= flash_mosi;
        flash_miso      <= flash_miso_pin;
    end

    flash_model flash (
        .clock(pin_flash_clock),
        .cs_n(pin_flash_cs_n),
        .mosi(pin_flash_mosi),
        .miso(flash_miso_pin),
        .errors(flash_errors),
        .programs(flash_programs),
        .erases(flash_erases)
    );

    // SEQUENCE
    initial begin
        logic [31:0] value, earlier;
        int number, first;

        #1 board_reset = 1;
        #100 board_reset = 0;
        repeat (20) @(posedge bridge_clock);

        if (bridge_reset_n !== 1'b1 || bridge_wakeup_n !== 1'b1 || bridge_be_out !== 4'hF)
            fail("constant bridge outputs");
        if (flash_clock_tristate !== 1'b0 || flash_wp_n !== 1'b1)
            fail("constant flash outputs");

        // Identification and plain registers
        expect_register(12'h000, 32'h534E4144);
        expect_register(12'h001, 32'h00000201);
        expect_register(12'h002, 32'h00000100);
        register_write(12'h030, 32'h00ABCDEF);
        expect_register(12'h030, 32'h00ABCDEF);
        expect_register(12'h7FF, 32'h0);
        $display("%t: identification done", $time);

        // Key
        register_write(12'h002, 32'h0000000E);
        expect_register(12'h017, 32'd1);
        register_read(12'h004, value);
        if (!value[3]) fail("protected write refusal not flagged");
        register_read(12'h004, value);
        if (value[3]) fail("sticky bit not cleared by the read");
        if (soft_reset != 0 || !link_enable) fail("refused write took effect");
        register_write(12'h003, 32'h4B45593A);
        register_read(12'h004, value);
        if (!value[2]) fail("key not armed");
        register_write(12'h002, 32'h00000004);
        wait_sent();
        if (soft_reset != 4'b0100 || link_enable) fail("keyed write did not take effect");
        engine_reset_in = 0;
        write_with_key(12'h002, 32'h00000100);
        wait_sent();
        if (soft_reset != 0 || !link_enable) fail("keyed write did not restore");
        register_write(12'h003, 32'h12345678);
        register_write(12'h002, 32'h00000000);
        expect_register(12'h017, 32'd2);
        $display("%t: key done", $time);

        // An image in two data packets with a register access between them
        @(posedge sdram_clock);
        memory_ready <= 1;
        ring_free    <= 26'd33554432;
        repeat (20) @(posedge bridge_clock);

        // The port's first image word after a reset, once the SDRAM side is
        // ready, is an abort that re-bases the ring's start count
        expect_rebase("first word after the reset");
        expect_fresh("start count after the reset");
        register_read(12'h005, value);
        number = int'(value[15:0]);
        send(header(1, 1));
        send(32'd1001);
        send(header(2, 200));
        for (int i = 0; i < 200; i++) send(pattern(number, i));
        register_read(12'h004, value);
        if (!value[1] || value[31:16] != 16'(number)) fail("image not shown as being received");
        send(header(2, 51));
        for (int i = 200; i < 251; i++) send(pattern(number, i));
        wait_sent();
        expect_sunk({2'd1, 8'd0, 24'd1001}, "start word");
        expect_sunk({2'd1, 16'd0, 16'(number)}, "number word");
        for (int i = 0; i < 251; i++)
            expect_sunk({2'd0, pattern(number, i)}, "data word");
        expect_register(12'h005, 32'(number + 1));
        expect_register(12'h400 + 2 * (number % 256), {11'd0, 1'b1, 1'b0, 3'd1, 16'(number)});
        sdram_event(1, number, 0);
        control_event(4, number, 0);
        control_event(5, number, 16'h0300);
        sdram_event(6, number, 0);
        repeat (50) @(posedge bridge_clock);
        expect_register(12'h400 + 2 * (number % 256), {11'd0, 1'b0, 1'b1, 3'd4, 16'(number)});
        expect_register(12'h401 + 2 * (number % 256), 32'h0300);
        expect_register(12'h010, 32'd1);
        expect_register(12'h011, 32'd1);
        expect_register(12'h012, 32'd1);
        $display("%t: image done", $time);

        // Abort, a start that cuts an image, and extra words
        number = number + 1;
        send(header(1, 1));
        send(32'd4000);
        send(header(2, 10));
        for (int i = 0; i < 10; i++) send(pattern(number, i));
        send(header(3, 0));
        send(header(3, 0));
        send(header(1, 1));
        send(32'd400);
        send(header(2, 20));
        for (int i = 0; i < 20; i++) send(pattern(number + 1, i));
        send(header(1, 1));
        send(32'd8);
        send(header(2, 4));
        for (int i = 0; i < 4; i++) send(pattern(number + 2, i));
        wait_sent();
        expect_sunk({2'd1, 8'd0, 24'd4000}, "start word");
        expect_sunk({2'd1, 16'd0, 16'(number)}, "number word");
        for (int i = 0; i < 10; i++)
            expect_sunk({2'd0, pattern(number, i)}, "data word");
        expect_sunk({2'd2, 16'd0, 16'(number)}, "abort word");
        expect_sunk({2'd1, 8'd0, 24'd400}, "start word");
        expect_sunk({2'd1, 16'd0, 16'(number + 1)}, "number word");
        for (int i = 0; i < 20; i++)
            expect_sunk({2'd0, pattern(number + 1, i)}, "data word");
        expect_sunk({2'd2, 16'd0, 16'(number + 1)}, "abort word");
        expect_sunk({2'd1, 8'd0, 24'd8}, "start word");
        expect_sunk({2'd1, 16'd0, 16'(number + 2)}, "number word");
        for (int i = 0; i < 2; i++)
            expect_sunk({2'd0, pattern(number + 2, i)}, "data word");
        expect_register(12'h015, 32'd2);
        $display("%t: abort done", $time);

        // Bad words and bad headers
        send(32'h12345678);
        send(header(2, 0));
        send(header(6, 1));
        send({SYNC, 4'd5, 3'b001, 9'd1});
        send(header(4, 3));
        expect_register(12'h015, 32'd7);
        $display("%t: bad words done", $time);

        // Packet timeout: the image is aborted and the rest are bad words
        number = number + 3;
        send(header(1, 1));
        send(32'd1000);
        send(header(2, 100));
        for (int i = 0; i < 40; i++) send(pattern(number, i));
        wait_sent();
        repeat (100500) @(posedge bridge_clock);
        for (int i = 40; i < 100; i++) send(pattern(number, i));
        expect_register(12'h016, 32'd1);
        expect_register(12'h015, 32'd67);
        register_read(12'h004, value);
        if (!value[5]) fail("timeout not flagged");
        register_read(12'h400 + 2 * (number % 256), value);
        if (!value[21] || !value[20] || value[18:16] != 3'd1) fail($sformatf("timeout log entry %h", value));
        expect_sunk({2'd1, 8'd0, 24'd1000}, "start word");
        expect_sunk({2'd1, 16'd0, 16'(number)}, "number word");
        for (int i = 0; i < 40; i++)
            expect_sunk({2'd0, pattern(number, i)}, "data word");
        expect_sunk({2'd2, 16'd0, 16'(number)}, "abort word");
        sdram_event(3, number, 16'h4000);
        repeat (50) @(posedge bridge_clock);
        register_read(12'h400 + 2 * (number % 256), value);
        if (!value[21] || value[20] || value[18:16] != 3'd6) fail($sformatf("aborted log entry %h", value));
        $display("%t: timeout done", $time);

        // Refusals by the port
        number = number + 1;
        send(header(1, 1));
        send(32'd0);
        send(header(1, 1));
        send(32'd8388609);
        send(header(1, 1));
        send(32'd8388608);
        wait_sent();
        register_read(12'h400 + 2 * (number % 256), value);
        expect_equal("refused length 0", value[18:16], 3'd5);
        register_read(12'h400 + 2 * ((number + 1) % 256), value);
        expect_equal("refused length 2^23 + 1", value[18:16], 3'd5);
        register_read(12'h400 + 2 * ((number + 2) % 256), value);
        expect_equal("largest image", value[18:16], 3'd1);
        expect_sunk({2'd1, 8'd0, 24'd8388608}, "start word");
        expect_sunk({2'd1, 16'd0, 16'(number + 2)}, "number word");
        send(header(3, 0));
        expect_sunk({2'd2, 16'd0, 16'(number + 2)}, "abort word");
        $display("%t: refusal done", $time);

        // A stalled image FIFO holds one packet for the timeout, never the port
        number = number + 3;
        sink_stopped = 1;
        send(header(1, 1));
        send(32'd8000);
        for (int p = 0; p < 8; p++) begin
            send(header(2, 250));
            for (int i = 0; i < 250; i++) send(pattern(number, 250 * p + i));
        end
        register_read(12'h000, value);
        expect_equal("read behind a stalled image", value, 32'h534E4144);
        expect_register(12'h016, 32'd2);
        sink_stopped = 0;
        wait_sent();
        repeat (2000) @(posedge sdram_clock);
        first = sunk.size();
        sunk.delete();
        if (first != 2 + 500 + 1)
            fail($sformatf("stalled image: %0d image words, expected 503", first));
        $display("%t: stalled FIFO done", $time);

        // SDRAM side down: open images are aborted and new ones refused
        number = number + 1;
        send(header(1, 1));
        send(32'd100);
        wait_sent();
        sunk.delete();
        sdram_event(1, number - 1, 0);
        @(posedge sdram_clock);
        memory_ready <= 0;
        repeat (1000) @(posedge bridge_clock);
        register_read(12'h400 + 2 * (number % 256), value);
        expect_equal("open image after memory loss", value[18:16], 3'd6);
        register_read(12'h004, value);
        if (value[0] || value[1]) fail("memory loss not shown");
        send(header(1, 1));
        send(32'd100);
        send(header(2, 25));
        for (int i = 0; i < 25; i++) send(pattern(number + 1, i));
        wait_sent();
        register_read(12'h400 + 2 * ((number + 1) % 256), value);
        expect_equal("image while memory is down", value[18:16], 3'd5);
        register_read(12'h006, value);
        if (!value[30] || !value[31]) fail($sformatf("free space %h while the memory is down", value));
        @(posedge sdram_clock);
        memory_ready <= 1;
        expect_rebase("memory back");
        expect_fresh("memory back");

        // Short losses: the port must read ready only once it takes starts,
        // so an image started on PORT_STATUS bit 0, or on FREE_SPACE bit 30
        // clear, is received
        for (int via = 0; via < 2; via++) begin
            register_read(12'h005, value);
            number = int'(value[15:0]);
            send(header(1, 1));
            send(32'd8);
            wait_sent();
            expect_sunk({2'd1, 8'd0, 24'd8}, "start word before a short loss");
            expect_sunk({2'd1, 16'd0, 16'(number)}, "number word before a short loss");
            @(posedge sdram_clock);
            memory_ready <= 0;
            repeat (20) @(posedge sdram_clock);
            memory_ready <= 1;
            first = 0;
            do begin
                if (via == 0) register_read(12'h004, value);
                else          register_read(12'h006, value);
                first++;
            end while ((via == 0 ? !value[0] : value[30]) && first < 400);
            if (via == 0 ? !value[0] : value[30]) fail("SDRAM side not shown ready after a short loss");
            send(header(1, 1));
            send(32'd8);
            send(header(2, 2));
            for (int i = 0; i < 2; i++) send(pattern(number + 1, i));
            wait_sent();
            register_read(12'h400 + 2 * (number % 256), value);
            expect_equal("image open at a short loss", value[18:16], 3'd6);
            register_read(12'h400 + 2 * ((number + 1) % 256), value);
            expect_equal(via == 0 ? "image started on PORT_STATUS ready" : "image started on FREE_SPACE ready",
                         value[18:16], 3'd1);
            expect_rebase("short loss");
            expect_sunk({2'd1, 8'd0, 24'd8}, "start word after a short loss");
            expect_sunk({2'd1, 16'd0, 16'(number + 1)}, "number word after a short loss");
            for (int i = 0; i < 2; i++)
                expect_sunk({2'd0, pattern(number + 1, i)}, "data word after a short loss");
            expect_fresh("short loss");
        end
        $display("%t: memory loss done", $time);

        // Flash window
        register_write(12'h030, 32'h00100000);
        write_with_key(12'h031, 32'd3);
        register_read(12'h031, value);
        if (!value[1]) fail("golden erase not refused");
        expect_register(12'h018, 32'd1);
        register_read(12'h004, value);
        if (!value[4]) fail("flash refusal not in the status");
        register_write(12'h030, 32'h00400000);
        write_with_key(12'h031, 32'd3);
        do register_read(12'h031, value); while (value[0]);
        if (value[2:1] != 0) fail($sformatf("erase status %h", value));
        for (int i = 0; i < 64; i++)
            register_write(12'h100 + i, pattern(77, i));
        register_write(12'h030, 32'h00400100);
        write_with_key(12'h031, 32'd2);
        do register_read(12'h031, value); while (value[0]);
        for (int i = 0; i < 64; i++)
            register_write(12'h100 + i, 32'h0);
        write_with_key(12'h031, 32'd1);
        do register_read(12'h031, value); while (value[0]);
        for (int i = 0; i < 64; i++)
            expect_register(12'h100 + i, pattern(77, i));
        register_write(12'h030, 32'h007FFF00);
        write_with_key(12'h031, 32'd1);
        do register_read(12'h031, value); while (value[0]);
        expect_register(12'h100, 32'hFFFFFFFF);
        if (flash.erases != 1 || flash.programs != 1)
            fail($sformatf("flash saw %0d erases and %0d programs", flash.erases, flash.programs));

        // An erase cut by a bridge reset goes on in the part, so the read
        // and the program that follow must wait for it to end
        earlier = errors;
        for (int cut = 0; cut < 2; cut++) begin
            first = flash.errors;
            register_write(12'h030, 32'h00410000);
            write_with_key(12'h031, 32'd3);
            wait (flash.busy);
            #(6us + cut * 20us);
            write_with_key(12'h002, 32'h00000001);
            wait (bridge_reset);
            wait (!bridge_reset);
            expect_rebase("erase cut by a bridge reset");
            if (cut == 0) begin
                register_write(12'h030, 32'h00400100);
                write_with_key(12'h031, 32'd1);
            end else begin
                for (int i = 0; i < 64; i++)
                    register_write(12'h100 + i, pattern(78, i));
                register_write(12'h030, 32'h00410000);
                write_with_key(12'h031, 32'd2);
            end
            do register_read(12'h031, value); while (value[0]);
            if (value[2:1] != 0)
                fail($sformatf("command after a cut erase: status %h", value));
            if (cut == 1) begin
                write_with_key(12'h031, 32'd1);
                do register_read(12'h031, value); while (value[0]);
            end
            for (int i = 0; i < 64; i++)
                expect_register(12'h100 + i, pattern(cut == 0 ? 77 : 78, i));
            if (flash.errors != first)
                fail($sformatf("cut erase %0d: the flash model found %0d errors", cut, flash.errors - first));
        end
        if (flash.erases != 3 || flash.programs != 2)
            fail($sformatf("flash saw %0d erases and %0d programs after the cut erases", flash.erases, flash.programs));
        $display("%t: cut erase done, %0d errors", $time, errors - earlier);
        register_write(12'h032, 32'd1);
        wait_sent();
        if (!reboot_n) fail("reboot without the key");
        write_with_key(12'h032, 32'd1);
        wait_sent();
        if (reboot_n) fail("reboot with the key");
        $display("%t: flash done", $time);

        // Counter snapshots
        register_read(12'h020, value);
        if (value == 0 || value % 7 != 0) fail($sformatf("tokens sent snapshot %h", value));
        register_read(12'h021, earlier);
        if (earlier == 0 || earlier % 3 != 0) fail($sformatf("frames resent snapshot %h", earlier));
        register_read(12'h023, value);
        if (value == 0) fail("control snapshot");
        link_reset_in = 1;
        repeat (4) @(posedge link_clock);
        link_reset_in = 0;
        repeat (100) @(posedge link_clock);
        register_read(12'h020, value);
        if (value > 32'd7000) fail("link snapshot did not follow the link reset");
        $display("%t: snapshots done", $time);

        // Bridge reset by its own bit: the port sends an abort first and
        // answers a read in the first cycles after the reset
        number = int'(unit.next_number);
        send(header(1, 1));
        send(32'd40);
        wait_sent();
        sunk.delete();
        write_with_key(12'h002, 32'h00000001);
        wait (bridge_reset);
        wait (!bridge_reset);
        @(posedge bridge_clock);
        register_read(12'h002, value);
        expect_equal("control after the bridge reset", value, 32'h00000100);
        expect_rebase("first word after the bridge reset");
        expect_register(12'h005, 32'(number + 1));
        expect_register(12'h015, 32'd0);
        $display("%t: bridge reset done", $time);

        // Start count: FREE_SPACE bit 31 must clear once the ring has seen
        // every start that the port forwarded, also after a bridge reset, a
        // bridge reset that flushes a forwarded start, and an SDRAM reset
        for (int i = 0; i < 10; i++) begin
            send(header(1, 1));
            send(32'd4);
            send(header(2, 1));
            send(32'h0);
        end
        wait_sent();
        expect_fresh("start count, ten images");
        write_with_key(12'h002, 32'h00000001);
        wait (bridge_reset);
        wait (!bridge_reset);
        expect_fresh("start count, bridge reset");
        sink_stopped = 1;
        send(header(1, 1));
        send(32'd4);
        wait_sent();
        write_with_key(12'h002, 32'h00000001);
        wait (bridge_reset);
        wait (!bridge_reset);
        sink_stopped = 0;
        expect_fresh("start count, bridge reset with a start in the image FIFO");
        sdram_reset_in = 1;
        @(posedge sdram_clock);
        memory_ready <= 0;
        repeat (4) @(posedge sdram_clock);
        sdram_reset_in = 0;
        repeat (2000) @(posedge sdram_clock);
        memory_ready <= 1;
        repeat (100) @(posedge bridge_clock);
        send(header(1, 1));
        send(32'd4);
        send(header(2, 1));
        send(32'h0);
        wait_sent();
        expect_fresh("start count, SDRAM reset");
        sunk.delete();
        $display("%t: start count done", $time);

        // An engine-domain reset just after control hands over an image's
        // done event: the event must still reach the log
        earlier = errors;
        for (int gap = 0; gap < 8; gap++) begin
            number = int'(unit.next_number);
            send(header(1, 1));
            send(32'd4);
            send(header(2, 1));
            send(32'h0);
            wait_sent();
            sdram_event(1, number, 0);
            control_event(4, number, 0);
            control_event(5, number, 16'h0004);
            #(gap * 5ns);
            engine_reset_in = 1;
            #(200ns);
            engine_reset_in = 0;
            sdram_event(6, number, 0);
            repeat (100) @(posedge bridge_clock);
            expect_register(12'h400 + 2 * (number % 256), {11'd0, 1'b0, 1'b1, 3'd4, 16'(number)});
            expect_register(12'h401 + 2 * (number % 256), 32'h0004);
        end
        sunk.delete();
        $display("%t: done event at an engine reset done, %0d errors", $time, errors - earlier);

        // Replies under heavy back-pressure
        tx_stall_percent = 80;
        for (int i = 0; i < 30; i++)
            expect_register(12'h030, 32'h0);
        tx_stall_percent = 30;

        repeat (100) @(posedge bridge_clock);
        if (flash.errors != 0)
            fail($sformatf("flash model found %0d errors", flash.errors));
        if (errors == 0)
            $display("PASS host_unit_tb");
        else
            $fatal(1, "FAIL host_unit_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #100ms;
        $fatal(1, "FAIL host_unit_tb: watchdog");
    end

endmodule
