// First-cycle test of sdram_unit's crossing ports across bridge, SDRAM and engine resets.
`timescale 1ns/1ps
module sdram_first_cycle;

    localparam int IMAGES = 1024;

    // SETTINGS
    // The SDRAM clock stays at 10 ns, because the model's pin timing is
    // built around it. The bridge and engine clocks and phases vary.
    string   name          = "sdram";
    realtime bridge_period = 10.0093ns;
    realtime engine_period = 11.111ns;
    realtime engine_phase  = 0.0ns;
    int      events        = 30;
    int      failures      = 0;

    initial begin
        if ($value$plusargs("name=%s", name)) ;
        if ($value$plusargs("bridge_period=%f", bridge_period)) ;
        if ($value$plusargs("engine_period=%f", engine_period)) ;
        if ($value$plusargs("engine_phase=%f", engine_phase)) ;
        if ($value$plusargs("events=%d", events)) ;
    end

    task automatic fail(string message);
        if (failures < 20)
            $display("FAIL %s %0t: %s", name, $realtime, message);
        failures++;
    endtask

    // CLOCKS
    logic sdram_clock  = 0;
    logic bridge_clock = 0;
    logic engine_clock = 0;
    logic model_clock  = 0;
    logic access_clock = 0;
    logic hold_clock   = 0;

    always #5.0 sdram_clock = !sdram_clock;
    initial forever #(bridge_period / 2) bridge_clock = !bridge_clock;
    initial begin
        #(engine_phase);
        forever #(engine_period / 2) engine_clock = !engine_clock;
    end

    // The SDRAM's clock pin lags by the 270 degree phase and 1 ns of pad and
    // board delay, and its data is valid from tAC (5.4 ns) to tOH (2.5 ns).
    initial begin
        #8.5;
        forever #5.0 model_clock = !model_clock;
    end
    initial begin
        #3.9;
        forever #5.0 access_clock = !access_clock;
    end
    initial begin
        #1.0;
        forever #5.0 hold_clock = !hold_clock;
    end

    // RESETS
    logic       sdram_reset_request  = 1;
    logic       bridge_reset_request = 1;
    logic       engine_reset_request = 1;
    logic [1:0] sdram_chain;
    logic [1:0] bridge_chain;
    logic [1:0] engine_chain;

    always @(posedge sdram_clock or posedge sdram_reset_request)
        if (sdram_reset_request) sdram_chain <= 2'b11;
        else                     sdram_chain <= {sdram_chain[0], 1'b0};

    always @(posedge bridge_clock or posedge bridge_reset_request)
        if (bridge_reset_request) bridge_chain <= 2'b11;
        else                      bridge_chain <= {bridge_chain[0], 1'b0};

    always @(posedge engine_clock or posedge engine_reset_request)
        if (engine_reset_request) engine_chain <= 2'b11;
        else                      engine_chain <= {engine_chain[0], 1'b0};

    wire sdram_reset         = sdram_chain[1];
    wire bridge_reset        = bridge_chain[1];
    wire engine_reset        = engine_chain[1];
    wire sdram_release_next  = sdram_chain[1] && !sdram_chain[0];
    wire bridge_release_next = bridge_chain[1] && !bridge_chain[0];
    wire engine_release_next = engine_chain[1] && !engine_chain[0];

    // DUT
    // Every input changes only through nonblocking assignments or from
    // values that do, so the unit never sees a change at the edge that
    // samples it.
    logic             image_write_valid;
    logic             image_write_ready;
    logic [33:0]      image_write_data;
    logic [9:0]       image_write_free;
    logic             event_valid;
    logic             event_ready = 0;
    logic [35:0]      event_data;
    logic             memory_ready;
    logic [31:0]      ring_status;
    logic             request_valid = 0;
    logic             request_ready;
    logic [63:0]      request_data = 0;
    logic             release_valid = 0;
    logic             release_ready;
    logic [24:0]      release_base = 0;
    logic             complete_valid;
    logic             complete_ready;
    logic [63:0]      complete_data;
    logic [23:0]      slot_write_valid;
    logic [24*36-1:0] slot_write_data;
    logic             control_write_valid;
    logic [35:0]      control_write_data;
    logic             engine_abort_request = 1;
    logic             engine_abort_ack;
    logic             memory_abort_request;
    logic             memory_abort_ack = 0;

    logic        cke, cs_n, ras_n, cas_n, we_n, dq_oe;
    logic [1:0]  ba;
    logic [11:0] a;
    logic [3:0]  dqm;
    logic [31:0] dq_out;
    logic [31:0] dq_in_register;

    sdram_unit dut (
        .sdram_clock, .sdram_reset, .sdram_pad_reset(sdram_reset), .bridge_clock, .bridge_reset,
        .image_write_valid, .image_write_ready, .image_write_data, .image_write_free,
        .event_valid, .event_ready, .event_data, .memory_ready, .ring_status,
        .engine_clock, .engine_reset, .request_valid, .request_ready, .request_data,
        .release_valid, .release_ready, .release_base,
        .complete_valid, .complete_ready, .complete_data,
        .slot_write_valid, .slot_write_ready('1), .slot_write_data, .slot_write_free({24{10'd512}}),
        .control_write_valid, .control_write_ready(1'b1), .control_write_data, .control_write_free(10'd512),
        .engine_abort_request, .engine_abort_ack, .memory_abort_request, .memory_abort_ack,
        .sdram_cke(cke), .sdram_cs_n(cs_n), .sdram_ras_n(ras_n), .sdram_cas_n(cas_n), .sdram_we_n(we_n),
        .sdram_ba(ba), .sdram_a(a), .sdram_dqm(dqm), .sdram_dq_out(dq_out), .sdram_dq_oe(dq_oe),
        .sdram_dq_in(dq_in_register)
    );

    // PAD REGISTERS AND SDRAM
    // Reset values as the top level's pad registers have them. Here the
    // domain reset resets them too, as a lost lock does in the top level, so
    // the unit gets it as its pad reset.
    logic        pin_cke = 0, pin_cs_n = 1, pin_ras_n = 1, pin_cas_n = 1, pin_we_n = 1, pin_dq_oe = 0;
    logic [1:0]  pin_ba = 0;
    logic [11:0] pin_a = 0;
    logic [3:0]  pin_dqm = 4'hF;
    logic [31:0] pin_dq_out = 0;
    logic [31:0] model_dq;
    logic        model_drives;
    int          model_errors;

    always @(posedge sdram_clock or posedge sdram_reset) begin
        if (sdram_reset) begin
            {pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n} <= 5'b01111;
            pin_ba         <= '0;
            pin_a          <= '0;
            pin_dqm        <= 4'hF;
            pin_dq_out     <= '0;
            pin_dq_oe      <= 0;
            dq_in_register <= '0;
        end else begin
            {pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n} <= {cke, cs_n, ras_n, cas_n, we_n};
            pin_ba         <= ba;
            pin_a          <= a;
            pin_dqm        <= dqm;
            pin_dq_out     <= dq_out;
            pin_dq_oe      <= dq_oe;
            dq_in_register <= model_dq;
        end
    end

    sdram_model memory (
        .clock(model_clock), .access_clock(access_clock), .hold_clock(hold_clock),
        .cke(pin_cke), .cs_n(pin_cs_n), .ras_n(pin_ras_n), .cas_n(pin_cas_n), .we_n(pin_we_n),
        .ba(pin_ba), .a(pin_a), .dqm(pin_dqm),
        .dq_from_fpga(pin_dq_out), .dq_fpga_drives(pin_dq_oe),
        .dq_to_fpga(model_dq), .dq_model_drives(model_drives),
        .errors(model_errors)
    );

    // IMAGES
    // Image n is host number n, of image_bytes[n] bytes, word i holding
    // pattern(n, i). A whole image that no reset touched must be stored,
    // sent to control once, read back intact and released.
    int image_bytes    [IMAGES];
    bit image_doomed   [IMAGES];
    bit image_lost     [IMAGES];        // an SDRAM reset emptied the ring
    int image_sent     [IMAGES];
    int image_read     [IMAGES];        // read back whole and intact
    int image_events   [IMAGES][8];
    int next_image = 0;

    function automatic logic [31:0] pattern(int n, int i);
        logic [31:0] x;
        x = 32'(n) * 32'h9E3779B1 ^ 32'(i) * 32'h85EBCA6B;
        return x ^ (x >> 15) ^ 32'(i);
    endfunction

    // HOST SIDE
    // The host's words wait in a list, and the head is offered whenever the
    // list holds one, in reset too, so the first word after a release meets
    // the port in the first cycle.
    logic [33:0] host_list [65536];
    int          host_head = 0;
    int          host_tail = 0;
    bit          bridge_first_cycle = 0;

    assign image_write_valid = host_head != host_tail;
    assign image_write_data  = host_list[host_head % 65536];

    // A port may stay ready for up to four of its own edges after the far
    // side's reset asserts (three for a handshake), until the reset has
    // crossed. A word taken then goes to the crossing's near half and is
    // dropped by its flush.
    localparam int FAR_WINDOW = 4;

    int bridge_edges_since_sdram_reset = 1000;
    int engine_edges_since_sdram_reset = 1000;

    always @(posedge sdram_reset) begin
        bridge_edges_since_sdram_reset = 0;
        engine_edges_since_sdram_reset = 0;
    end

    always @(posedge bridge_clock) begin
        if (bridge_reset && image_write_ready)
            fail("image_write_ready high in bridge reset");
        if (sdram_reset && image_write_ready && bridge_edges_since_sdram_reset >= FAR_WINDOW)
            fail($sformatf("image_write_ready high %0d bridge edges into an SDRAM reset", bridge_edges_since_sdram_reset + 1));
        bridge_edges_since_sdram_reset++;
        if (bridge_first_cycle && image_write_ready)
            fail("image_write_ready high in the first cycle after the bridge reset");
        bridge_first_cycle <= bridge_release_next;
        if (image_write_valid && image_write_ready)
            host_head <= host_head + 1;
    end

    task automatic host_word(logic [33:0] word);
        host_list[host_tail % 65536] = word;
        host_tail++;
    endtask

    task automatic host_image(int largest = 1500);
        int n;
        n = next_image++;
        image_bytes[n]  = $urandom_range(3) == 0 ? $urandom_range(8, 1) : $urandom_range(largest, 1);
        image_doomed[n] = 0;
        image_lost[n]   = 0;
        image_sent[n]   = 0;
        image_read[n]   = 0;
        for (int k = 0; k < 8; k++)
            image_events[n][k] = 0;
        host_word({2'd1, 8'd0, 24'(image_bytes[n])});
        host_word({2'd1, 16'd0, 16'(n)});
        for (int i = 0; i < (image_bytes[n] + 3) / 4; i++)
            host_word({2'd0, pattern(n, i)});
    endtask

    // SDRAM SIDE OUTPUTS
    // Nothing leaves while the unit is in reset or in the first cycle after,
    // no complete image leaves during either abort, and no fetch word later
    // than three cycles after the engine abort is seen. The ring's registers
    // take the reset at its first edge, so they are checked from the second.
    bit         sdram_first_cycle = 0;
    int         sdram_reset_edges = 0;
    logic [4:0] engine_request_seen = 0;
    int         ack_without_request = 0;

    always @(posedge sdram_clock) begin
        engine_request_seen <= {engine_request_seen[3:0], engine_abort_request};
        sdram_reset_edges = sdram_reset ? sdram_reset_edges + 1 : 0;

        if (((sdram_reset && sdram_reset_edges > 1) || sdram_first_cycle)
            && (complete_valid || event_valid || slot_write_valid != 0 || control_write_valid
                || engine_abort_ack || memory_ready || !memory_abort_request))
            fail($sformatf("%s: complete %b event %b fetch %b/%b engine_ack %b memory_ready %b memory_request %b",
                           sdram_reset ? "in SDRAM reset" : "first cycle after the SDRAM reset",
                           complete_valid, event_valid, slot_write_valid != 0, control_write_valid,
                           engine_abort_ack, memory_ready, memory_abort_request));
        sdram_first_cycle <= sdram_release_next;

        // The unit sees the engine abort two cycles after it rises and its
        // outputs follow in one or two more.
        if (complete_valid && memory_abort_request)
            fail("complete image offered during the memory abort");
        if (complete_valid && engine_request_seen[3] && engine_request_seen[1])
            fail("complete image offered during the engine abort");
        if ((slot_write_valid != 0 || control_write_valid) && engine_request_seen[4] && engine_request_seen[1])
            fail("fetch word written three cycles after the engine abort was seen");
        if (engine_abort_ack && !engine_request_seen[1])
            ack_without_request++;
        else
            ack_without_request = 0;
        if (ack_without_request > 3)
            fail("engine_abort_ack held with no request");
    end

    // EVENTS
    always @(posedge sdram_clock) begin
        event_ready <= $urandom_range(3) != 0;
        if (event_valid && event_ready) begin
            int n;
            n = int'(event_data[31:16]);
            if (n >= next_image)
                fail($sformatf("event %h for an image never written", event_data));
            else if (event_data[35:32] < 8)
                image_events[n][event_data[35:32]]++;
            if (event_data[35:32] == 3 && event_data[15:0] != 16'h4000)
                fail($sformatf("aborted event %h without the ABORTED mask", event_data));
        end
    end

    // CONTROL SIDE
    // A stand-in for the control unit: the engine abort request from its own
    // reset until the acknowledge, the memory abort acknowledge, one read of
    // each complete image through reader 24, and its release.
    logic [1:0] engine_ack_sync = 0;
    logic [1:0] memory_request_sync = 0;
    bit   engine_first_cycle = 0;
    int   read_list [$];                // images sent, in order
    int   reading = -1;
    int   word_index;
    int   complete_list [$];

    always @(posedge engine_clock) begin
        engine_ack_sync     <= {engine_ack_sync[0], engine_abort_ack};
        memory_request_sync <= {memory_request_sync[0], memory_abort_request};
    end

    always @(posedge engine_clock or posedge engine_reset) begin
        if (engine_reset) begin
            engine_abort_request <= 1;
            memory_abort_ack     <= 0;
        end else begin
            if (engine_ack_sync[1])
                engine_abort_request <= 0;
            memory_abort_ack <= memory_request_sync[1];
        end
    end

    // Complete images go into a copy of control's complete-image FIFO, with
    // its exact parameters and resets. Control drops every image that it
    // reads while its engine abort request is high.
    logic        image_in_valid;
    logic        image_in_ready;
    logic [63:0] image_in_data;

    dc_fifo #(.WIDTH(64), .DEPTH_LOG2(4)) control_complete (
        .write_clock(sdram_clock), .write_reset(sdram_reset),
        .write_valid(complete_valid), .write_ready(complete_ready), .write_data(complete_data),
        .write_free(), .write_flushing(),
        .read_clock(engine_clock), .read_reset(engine_reset),
        .read_valid(image_in_valid), .read_ready(image_in_ready), .read_data(image_in_data),
        .read_more(), .read_level(), .read_flushing());

    always @(posedge sdram_clock) begin
        if (complete_valid && complete_ready) begin
            int n;
            n = int'(complete_data[63:48]);
            if (n >= next_image || int'(complete_data[47:25]) != image_bytes[n] % (1 << 23))
                fail($sformatf("complete image %h", complete_data));
            else begin
                image_sent[n]++;
                if (image_sent[n] > 1)
                    fail($sformatf("image %0d sent twice", n));
                complete_base[n] = int'(complete_data[24:0]);
            end
        end
    end

    logic read_images = 0;

    assign image_in_ready = read_images;

    always @(posedge engine_clock) begin
        read_images <= !complete_hold && $urandom_range(3) != 0;
        if (image_in_valid && image_in_ready && !engine_abort_request)
            complete_list.push_back(int'(image_in_data[63:48]));
    end

    int complete_base [IMAGES];
    bit complete_hold = 0;              // control's FIFO full, so a stored image waits

    // reads and releases in the engine domain
    bit release_pending = 0;

    always @(posedge engine_clock) begin
        if (sdram_reset && (request_ready || release_ready) && engine_edges_since_sdram_reset >= FAR_WINDOW)
            fail($sformatf("in SDRAM reset request_ready %b release_ready %b", request_ready, release_ready));
        engine_edges_since_sdram_reset++;
        if (engine_reset || memory_request_sync[1]) begin
            // either abort ends every read, as control's own does
            complete_list.delete();
            reading = -1;
            release_pending = 0;
            request_valid <= 0;
            release_valid <= 0;
        end else begin
            if (request_valid && request_ready)
                request_valid <= 0;
            if (release_valid && release_ready) begin
                release_valid <= 0;
                reading = -1;
            end
            if (release_pending && !release_valid) begin
                release_pending = 0;
                release_valid <= 1;
                release_base  <= 25'(complete_base[reading]);
            end
            if (reading < 0 && complete_list.size() != 0 && !engine_abort_request && !engine_ack_sync[1]) begin
                reading    = complete_list.pop_front();
                word_index = 0;
                request_valid <= 1;
                request_data  <= {16'd0, 18'(image_bytes[reading] - 1), 25'(complete_base[reading]), 5'd24};
            end
        end
    end

    // reader words, checked in the SDRAM domain; during an abort the words
    // meet a flushing FIFO on the control side and are dropped
    always @(posedge sdram_clock) begin
        if (control_write_valid && !engine_abort_request && !memory_request_sync[0]) begin
            if (reading < 0)
                fail($sformatf("fetch word %h with no read outstanding", control_write_data));
            else begin
                int words;
                words = (image_bytes[reading] + 3) / 4;
                if (masked(control_write_data[31:0], reading, word_index) != masked(pattern(reading, word_index), reading, word_index)
                    || control_write_data[34] != (word_index == words - 1))
                    fail($sformatf("image %0d word %0d: %h, expected %h", reading, word_index,
                                   control_write_data, masked(pattern(reading, word_index), reading, word_index)));
                word_index++;
                if (word_index == words) begin
                    image_read[reading]++;
                    release_pending = 1;
                end
            end
        end
        if (slot_write_valid != 0)
            fail("fetch word for an engine slot, which no request named");
    end

    // Bytes past the image's end in its last word are not compared.
    function automatic logic [31:0] masked(logic [31:0] word, int n, int i);
        int valid;
        valid = image_bytes[n] - 4 * i;
        if (valid >= 4)
            return word;
        return word & ((32'h1 << (8 * valid)) - 1);
    endfunction

    // SEQUENCE
    int kind;
    int counts [4] = '{0, 0, 0, 0};
    int first_cycle_images = 0;
    int waiting_at_reset = 0;

    task automatic settle();
        bit busy;
        // The first settle covers the 200 us power-up wait of the SDRAM.
        for (int wait_count = 0; wait_count < 4000; wait_count++) begin
            busy = host_head != host_tail || reading >= 0 || complete_list.size() != 0;
            for (int n = 0; n < next_image; n++)
                if (!image_doomed[n] && image_events[n][6] == 0)
                    busy = 1;
            if (!busy)
                break;
            #(100ns);
        end
        #(500ns);
        // Every image stored must free its space in the end, whether it was
        // read and released or aborted by the SDRAM side, unless an SDRAM
        // reset emptied the ring.
        for (int n = 0; n < next_image; n++)
            if (image_doomed[n] && !image_lost[n] && image_events[n][1] == 1 && image_events[n][6] != 1)
                fail($sformatf("image %0d stored before a reset and never released: sent %0d read %0d aborted %0d",
                               n, image_sent[n], image_read[n], image_events[n][3]));
        for (int n = 0; n < next_image; n++)
            if (image_doomed[n] && (image_events[n][1] > 1 || image_events[n][3] > 1 || image_events[n][6] > 1
                                    || image_read[n] > 1))
                fail($sformatf("image %0d cut by a reset: stored %0d read %0d aborted %0d released %0d",
                               n, image_events[n][1], image_read[n], image_events[n][3], image_events[n][6]));
        for (int n = 0; n < next_image; n++)
            if (!image_doomed[n] && (image_events[n][1] != 1 || image_sent[n] != 1 || image_read[n] != 1
                                     || image_events[n][6] != 1 || image_events[n][3] != 0))
                fail($sformatf("image %0d of %0d bytes: stored %0d sent %0d read %0d released %0d aborted %0d",
                               n, image_bytes[n], image_events[n][1], image_sent[n], image_read[n],
                               image_events[n][6], image_events[n][3]));
    endtask

    initial begin
        #(20 * engine_period + 20 * bridge_period + 201ns);
        sdram_reset_request  = 0;
        bridge_reset_request = 0;
        engine_reset_request = 0;
        host_image();
        settle();

        for (int e = 1; e <= events; e++) begin
            kind = e % 4;                   // 0 SDRAM, 1 engine, 2 bridge, 3 all three
            counts[kind]++;

            repeat ($urandom_range(3, 1)) host_image();
            #($urandom_range(8000, 200) * 1ns + $urandom_range(999) * 1ps);

            // An engine reset comes in the middle of a read when there is
            // one, so that words are on the bus when the readers are cancelled.
            // Before every other one, control stops reading its FIFO until it
            // is full, so that a stored image waits at the complete port when
            // the reset comes.
            if ((kind == 1 || kind == 3) && e % 8 < 4) begin
                for (int wait_count = 0; wait_count < 2000 && !(reading >= 0 && word_index > 0); wait_count++)
                    #(10ns);
            end else if (kind == 1 || kind == 3) begin
                complete_hold = 1;
                repeat (20) host_image(64);
                for (int wait_count = 0; wait_count < 4000 && !(complete_valid && !complete_ready); wait_count++)
                    #(10ns);
            end

            // Every image not yet released may be cut short, and an SDRAM
            // reset loses it with the ring.
            for (int n = 0; n < next_image; n++)
                if (image_events[n][6] == 0) begin
                    image_doomed[n] = 1;
                    if (kind == 0 || kind == 3)
                        image_lost[n] = 1;
                end
            if ((kind == 1 || kind == 3) && complete_valid && !complete_ready)
                waiting_at_reset++;
            if (kind == 0 || kind == 3) sdram_reset_request = 1;
            #($urandom_range(3) * 1ns + $urandom_range(999, 1) * 1ps);
            if (kind == 1 || kind == 3) engine_reset_request = 1;
            if (kind == 2 || kind == 3) bridge_reset_request = 1;

            // The words of a cut image are dropped, as the host port's reset
            // does. An abort word ends whatever the ring was receiving, and
            // the next image waits at the port through the reset. After an
            // SDRAM reset alone the port may still take words for four
            // cycles, which the flush then drops as the specification
            // allows, so the next image is queued after that window.
            host_head = host_tail;
            if (kind == 0)
                repeat (5) @(posedge bridge_clock);
            host_word({2'd2, 7'd0, 1'b1, 2'd0, 6'd0, 16'hFFFF});
            host_image(kind == 1 ? 64 : 1500);
            first_cycle_images++;
            // Half the engine resets are long and the image behind them is
            // short, so that it is stored while the engine abort is still in
            // progress and must wait for the abort to end.
            #((kind == 1 && $urandom_range(1) == 0 ? $urandom_range(2000, 500) : $urandom_range(60, 1)) * 1ns
              + $urandom_range(999) * 1ps);
            complete_hold = 0;
            sdram_reset_request  = 0;
            #($urandom_range(20) * 1ns + $urandom_range(999, 1) * 1ps);
            bridge_reset_request = 0;
            #($urandom_range(20) * 1ns + $urandom_range(999, 1) * 1ps);
            engine_reset_request = 0;
            settle();
        end

        $display("%s: %0d SDRAM, %0d engine, %0d bridge, %0d all resets; periods %0.3f/%0.3f ns, engine phase %0.3f ns; %0d images, %0d waiting at the port through a reset, %0d complete images waiting at an engine reset; model errors %0d; %0d failures",
                 name, counts[0], counts[1], counts[2], counts[3], bridge_period, engine_period, engine_phase,
                 next_image, first_cycle_images, waiting_at_reset, model_errors, failures);
        if (failures != 0 || model_errors != 0)
            $fatal(1, "FAILED %s", name);
        $display("PASS %s", name);
        $finish;
    end

    initial begin
        #(100ms);
        $fatal(1, "FAIL %s timed out", name);
    end

endmodule
