// First-cycle test of host_unit's event intake across bridge, SDRAM and engine resets.
`timescale 1ns/1ps
module host_first_cycle;

    // SETTINGS
    string   name          = "host";
    realtime bridge_period = 10.0ns;
    realtime sdram_period  = 9.9974ns;
    realtime engine_period = 11.111ns;
    realtime sdram_phase   = 0.0ns;
    int      events        = 30;
    int      failures      = 0;
    bit      prompt_start  = 0;

    initial begin
        if ($value$plusargs("name=%s", name)) ;
        if ($value$plusargs("bridge_period=%f", bridge_period)) ;
        if ($value$plusargs("sdram_period=%f", sdram_period)) ;
        if ($value$plusargs("engine_period=%f", engine_period)) ;
        if ($value$plusargs("sdram_phase=%f", sdram_phase)) ;
        if ($value$plusargs("events=%d", events)) ;
        prompt_start = $test$plusargs("prompt_start");
    end

    task automatic fail(string message);
        if (failures < 20)
            $display("FAIL %s %0t: %s", name, $realtime, message);
        failures++;
    endtask

    // CLOCKS
    logic bridge_clock = 0;
    logic sdram_clock  = 0;
    logic engine_clock = 0;
    logic link_clock   = 0;

    initial forever #(bridge_period / 2) bridge_clock = !bridge_clock;
    initial begin
        #(sdram_phase);
        forever #(sdram_period / 2) sdram_clock = !sdram_clock;
    end
    initial forever #(engine_period / 2) engine_clock = !engine_clock;
    always #3.3333 link_clock = !link_clock;

    // RESETS
    logic       bridge_reset_request = 1;
    logic       sdram_reset_request  = 1;
    logic       engine_reset_request = 1;
    logic [1:0] bridge_chain;
    logic [1:0] sdram_chain;
    logic [1:0] engine_chain;
    logic       link_reset = 0;

    always @(posedge bridge_clock or posedge bridge_reset_request)
        if (bridge_reset_request) bridge_chain <= 2'b11;
        else                      bridge_chain <= {bridge_chain[0], 1'b0};

    always @(posedge sdram_clock or posedge sdram_reset_request)
        if (sdram_reset_request) sdram_chain <= 2'b11;
        else                     sdram_chain <= {sdram_chain[0], 1'b0};

    always @(posedge engine_clock or posedge engine_reset_request)
        if (engine_reset_request) engine_chain <= 2'b11;
        else                      engine_chain <= {engine_chain[0], 1'b0};

    wire bridge_reset = bridge_chain[1];
    wire sdram_reset  = sdram_chain[1];
    wire engine_reset = engine_chain[1];

    // DUT
    // Every input changes only through nonblocking assignments or from
    // values that do.
    logic [31:0] bridge_data_in = 0;
    logic        bridge_rxf_in = 1, bridge_txe_in = 1;
    logic [31:0] bridge_data_out;
    logic [3:0]  bridge_be_out;
    logic        bridge_data_oe, bridge_oe_n, bridge_rd_n, bridge_wr_n, bridge_siwu_n;
    logic        bridge_reset_n, bridge_wakeup_n;
    logic        image_write_valid, image_write_ready;
    logic [33:0] image_write_data;
    logic [9:0]  image_write_free;
    logic        sdram_event_valid;
    logic        sdram_event_ready;
    logic [35:0] sdram_event_data;
    logic        memory_ready = 0;
    logic        control_event_valid;
    logic        control_event_ready;
    logic [35:0] control_event_data;
    logic [3:0]  soft_reset;
    logic        link_enable, reboot_n;
    logic        flash_clock, flash_clock_tristate, flash_cs_n, flash_mosi, flash_wp_n;

    host_unit dut (
        .bridge_clock, .bridge_reset,
        .bridge_data_in, .bridge_rxf_n(bridge_rxf_in), .bridge_txe_n(bridge_txe_in),
        .bridge_data_out, .bridge_be_out, .bridge_data_oe, .bridge_oe_n, .bridge_rd_n, .bridge_wr_n,
        .bridge_siwu_n, .bridge_reset_n, .bridge_wakeup_n,
        .image_write_valid, .image_write_ready, .image_write_data, .image_write_free,
        .sdram_clock, .sdram_reset, .sdram_event_valid, .sdram_event_ready, .sdram_event_data,
        .memory_ready, .ring_status({6'd0, 26'd1000000}),
        .engine_clock, .engine_reset, .control_event_valid, .control_event_ready, .control_event_data,
        .control_counters(32'd0),
        .link_clock, .link_reset, .link_counters(96'd0),
        .soft_reset, .link_enable, .reboot_n,
        .flash_clock, .flash_clock_tristate, .flash_cs_n, .flash_mosi, .flash_miso(1'b1), .flash_wp_n
    );

    // BRIDGE PINS AND HOST
    // I/O registers on both sides, as the top level has them.
    logic [31:0] pin_data_card;
    logic        pin_data_oe = 0, pin_oe_n = 1, pin_rd_n = 1, pin_wr_n = 1;
    logic [31:0] pin_data_bridge = 0;
    logic        pin_rxf_n = 1, pin_txe_n = 1;
    logic [31:0] to_card [$];
    logic [31:0] from_card [$];

    always @(posedge bridge_clock) begin
        pin_data_card  <= bridge_data_out;
        pin_data_oe    <= bridge_data_oe;
        pin_oe_n       <= bridge_oe_n;
        pin_rd_n       <= bridge_rd_n;
        pin_wr_n       <= bridge_wr_n;
        bridge_data_in <= pin_data_bridge;
        bridge_rxf_in  <= pin_rxf_n;
        bridge_txe_in  <= pin_txe_n;
    end

    always @(posedge bridge_clock) begin
        if (!pin_rd_n && !pin_rxf_n)
            void'(to_card.pop_front());
        pin_rxf_n       <= !(to_card.size() != 0);
        pin_data_bridge <= (!pin_oe_n && to_card.size() != 0) ? to_card[0] : 32'hDEAD_0000;
        if (!pin_wr_n && !pin_txe_n)
            from_card.push_back(pin_data_card);
        pin_txe_n <= 0;
    end

    function automatic logic [31:0] header(int command, int length);
        return {16'hA55A, 4'(command), 3'b000, 9'(length)};
    endfunction

    task automatic register_read(int address, output logic [31:0] data);
        int waited;
        from_card.delete();
        to_card.push_back(header(5, 1));
        to_card.push_back(32'(address));
        waited = 0;
        while (from_card.size() < 3 && waited < 100000) begin
            @(posedge bridge_clock);
            waited++;
        end
        if (from_card.size() < 3) begin
            fail($sformatf("no reply to the read of %h", address));
            data = 'x;
        end else begin
            void'(from_card.pop_front());
            void'(from_card.pop_front());
            data = from_card.pop_front();
        end
    endtask

    // An image of eight words, all of which the port forwards.
    task automatic send_image();
        to_card.push_back(header(1, 1));
        to_card.push_back(32'd32);
        to_card.push_back(header(2, 8));
        for (int i = 0; i < 8; i++)
            to_card.push_back(32'(i));
    endtask

    // IMAGE FIFO, DRAINED
    logic sink_valid;

    dc_fifo #(.WIDTH(34), .DEPTH_LOG2(9)) image_fifo (
        .write_clock(bridge_clock), .write_reset(bridge_reset),
        .write_valid(image_write_valid), .write_ready(image_write_ready), .write_data(image_write_data),
        .write_free(image_write_free), .write_flushing(),
        .read_clock(sdram_clock), .read_reset(sdram_reset),
        .read_valid(sink_valid), .read_ready(1'b1), .read_data(), .read_more(), .read_level(),
        .read_flushing());

    // The SDRAM side is ready once its reset has been over for a while.
    int ready_wait = 0;

    always @(posedge sdram_clock) begin
        if (sdram_reset) begin
            memory_ready <= 0;
            ready_wait   <= 50;
        end else if (ready_wait > 0) begin
            ready_wait <= ready_wait - 1;
        end else begin
            memory_ready <= 1;
        end
    end

    // EVENT SOURCES
    // Events wait in a list and the head is offered whenever there is one,
    // in reset too, so the first event after a release meets the port in
    // its first cycle.
    logic [35:0] sdram_list   [1024];
    logic [35:0] control_list [1024];
    int sdram_head = 0, sdram_tail = 0;
    int control_head = 0, control_tail = 0;

    assign sdram_event_valid   = sdram_head != sdram_tail;
    assign sdram_event_data    = sdram_list[sdram_head % 1024];
    assign control_event_valid = control_head != control_tail;
    assign control_event_data  = control_list[control_head % 1024];

    bit sdram_first_cycle = 0;
    bit engine_first_cycle = 0;
    int sdram_reset_edges = 0;
    int engine_reset_edges = 0;

    // Ready must be low in the source domain's own reset and in its first
    // cycle after, and from the moment the bridge reset asserts.
    // A port may stay ready for up to four of its own edges after the far
    // side's reset asserts (three for a handshake), until the reset has
    // crossed. A word taken then goes to the crossing's near half and is
    // dropped by its flush.
    localparam int FAR_WINDOW = 4;

    int sdram_edges_since_bridge_reset  = 1000;
    int engine_edges_since_bridge_reset = 1000;

    always @(posedge bridge_reset) begin
        sdram_edges_since_bridge_reset  = 0;
        engine_edges_since_bridge_reset = 0;
    end

    always @(posedge sdram_clock) begin
        if ((sdram_reset || sdram_first_cycle) && sdram_event_ready)
            fail("sdram_event_ready high in SDRAM reset or the first cycle after");
        if (bridge_reset && sdram_event_ready && sdram_edges_since_bridge_reset >= FAR_WINDOW)
            fail($sformatf("sdram_event_ready high %0d SDRAM edges into a bridge reset", sdram_edges_since_bridge_reset + 1));
        sdram_edges_since_bridge_reset++;
        sdram_first_cycle <= sdram_chain == 2'b10;
        if (sdram_event_valid && sdram_event_ready)
            sdram_head <= sdram_head + 1;
    end

    always @(posedge engine_clock) begin
        if ((engine_reset || engine_first_cycle) && control_event_ready)
            fail("control_event_ready high in engine reset or the first cycle after");
        if (bridge_reset && control_event_ready && engine_edges_since_bridge_reset >= FAR_WINDOW)
            fail($sformatf("control_event_ready high %0d engine edges into a bridge reset", engine_edges_since_bridge_reset + 1));
        engine_edges_since_bridge_reset++;
        engine_first_cycle <= engine_chain == 2'b10;
        if (control_event_valid && control_event_ready)
            control_head <= control_head + 1;
    end

    function automatic logic [35:0] event_word(int kind, int number, int payload);
        return {4'(kind), 16'(number), 16'(payload)};
    endfunction

    // LOG CHECK
    task automatic expect_state(int number, int state, string what);
        logic [31:0] value;
        for (int tries = 0; tries < 20; tries++) begin
            register_read(12'h400 + 2 * (number % 256), value);
            if (value[18:16] == 3'(state) && value[15:0] == 16'(number))
                return;
            repeat (20) @(posedge bridge_clock);
        end
        fail($sformatf("image %0d %s: log state %0d, expected %0d (entry %h)", number, what, value[18:16], state, value));
    endtask

    task automatic wait_events();
        for (int wait_count = 0; wait_count < 1000 && (sdram_head != sdram_tail || control_head != control_tail); wait_count++)
            #(10ns);
        if (sdram_head != sdram_tail || control_head != control_tail)
            fail("events never taken");
    endtask

    // SEQUENCE
    int kind;
    int counts [4] = '{0, 0, 0, 0};
    int image = 0;
    bit after_memory_loss = 0;

    initial begin
        #(20 * bridge_period + 20 * engine_period + 1.3ns);
        bridge_reset_request = 0;
        sdram_reset_request  = 0;
        engine_reset_request = 0;
        #(2us);

        for (int e = 1; e <= events; e++) begin
            kind = e % 4;                   // 0 SDRAM, 1 engine, 2 bridge, 3 engine after the done event
            counts[kind]++;

            send_image();
            wait (to_card.size() == 0);
            #(500ns);
            expect_state(image, 1, after_memory_loss ? "started once PORT_STATUS showed the SDRAM side ready" : "received");
            after_memory_loss = 0;

            if (kind == 0) begin
                // The SDRAM side's loss closes the open entry as aborted, so
                // a stored event that lands after the reset must not change it.
                sdram_reset_request = 1;
                repeat (5) @(posedge sdram_clock);
                sdram_list[sdram_tail % 1024] = event_word(1, image, 0);
                sdram_tail++;
                #($urandom_range(60, 1) * 1ns + $urandom_range(999) * 1ps);
                sdram_reset_request = 0;
                wait_events();
                expect_state(image, 6, "after an SDRAM reset and a late stored event");

                // The next image starts once PORT_STATUS bit 0 shows the SDRAM
                // side ready, as the specification lets a host do. Without
                // +prompt_start the test waits for the log sweep to end
                // instead (see the known failures).
                if (prompt_start) begin
                    logic [31:0] status;
                    for (int tries = 0; tries < 200; tries++) begin
                        register_read(12'h004, status);
                        if (status[0])
                            break;
                    end
                end else begin
                    #(12us);
                end
                after_memory_loss = 1;
            end else if (kind == 3) begin
                // The done event is taken, and the engine-domain reset rises
                // up to 60 ns later, while the event is still in the crossing.
                sdram_list[sdram_tail % 1024] = event_word(1, image, 0);
                sdram_tail++;
                control_list[control_tail % 1024] = event_word(4, image, 0);
                control_tail++;
                control_list[control_tail % 1024] = event_word(5, image, 16'h0002);
                control_tail++;
                wait (control_head == control_tail);
                #($urandom_range(60) * 1ns + $urandom_range(999) * 1ps);
                engine_reset_request = 1;
                #($urandom_range(200, 20) * 1ns);
                engine_reset_request = 0;
                wait_events();
                #(1us);
                expect_state(image, 4, "done just before an engine reset");
            end else begin
                // stored, then opened and done around the reset
                sdram_list[sdram_tail % 1024] = event_word(1, image, 0);
                sdram_tail++;
                wait_events();
                expect_state(image, 2, "stored");
                if (kind == 1) begin
                    engine_reset_request = 1;
                    repeat (5) @(posedge engine_clock);
                end else begin
                    bridge_reset_request = 1;
                    repeat (5) @(posedge engine_clock);
                end
                control_list[control_tail % 1024] = event_word(4, image, 0);
                control_tail++;
                control_list[control_tail % 1024] = event_word(5, image, 16'h0002);
                control_tail++;
                #($urandom_range(60, 1) * 1ns + $urandom_range(999) * 1ps);
                engine_reset_request = 0;
                bridge_reset_request = 0;
                wait_events();
                #(1us);
                expect_state(image, 4, kind == 1 ? "done after an engine reset" : "done after a bridge reset");
            end
            image++;
            #(1us);
        end

        $display("%s: %0d SDRAM, %0d engine, %0d bridge resets, %0d engine resets after a done event; periods %0.3f/%0.3f/%0.3f ns; %0d images; %0d failures",
                 name, counts[0], counts[1], counts[2], counts[3], bridge_period, sdram_period, engine_period, image, failures);
        if (failures != 0)
            $fatal(1, "FAILED %s", name);
        $display("PASS %s", name);
        $finish;
    end

    initial begin
        #(20ms);
        $fatal(1, "FAIL %s timed out", name);
    end

endmodule
