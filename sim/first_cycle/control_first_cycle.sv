// First-cycle test of control_unit's crossing ports across engine and SDRAM resets.
`timescale 1ns/1ps
module control_first_cycle;

    localparam int IMAGES = 1024;

    // SETTINGS
    string   name          = "control";
    realtime engine_period = 11.111ns;
    realtime sdram_period  = 10.0ns;
    realtime sdram_phase   = 0.0ns;
    realtime link_period   = 6.667ns;
    int      events        = 60;
    int      failures      = 0;

    initial begin
        if ($value$plusargs("name=%s", name)) ;
        if ($value$plusargs("engine_period=%f", engine_period)) ;
        if ($value$plusargs("sdram_period=%f", sdram_period)) ;
        if ($value$plusargs("sdram_phase=%f", sdram_phase)) ;
        if ($value$plusargs("link_period=%f", link_period)) ;
        if ($value$plusargs("events=%d", events)) ;
    end

    task automatic fail(string message);
        if (failures < 20)
            $display("FAIL %s %0t: %s", name, $realtime, message);
        failures++;
    endtask

    // CLOCKS
    logic engine_clock = 0;
    logic sdram_clock  = 0;

    logic link_clock   = 0;

    initial forever #(engine_period / 2) engine_clock = !engine_clock;
    initial begin
        #(sdram_phase);
        forever #(sdram_period / 2) sdram_clock = !sdram_clock;
    end
    initial begin
        #(1.9ns);
        forever #(link_period / 2) link_clock = !link_clock;
    end

    // RESETS
    logic       engine_reset_request = 1;
    logic       sdram_reset_request  = 1;
    logic       link_reset_request   = 1;
    logic [1:0] engine_chain;
    logic [1:0] sdram_chain;
    logic [1:0] link_chain;

    always @(posedge link_clock or posedge link_reset_request)
        if (link_reset_request) link_chain <= 2'b11;
        else                    link_chain <= {link_chain[0], 1'b0};

    wire link_reset = link_chain[1];

    always @(posedge engine_clock or posedge engine_reset_request)
        if (engine_reset_request) engine_chain <= 2'b11;
        else                      engine_chain <= {engine_chain[0], 1'b0};

    always @(posedge sdram_clock or posedge sdram_reset_request)
        if (sdram_reset_request) sdram_chain <= 2'b11;
        else                     sdram_chain <= {sdram_chain[0], 1'b0};

    wire engine_reset        = engine_chain[1];
    wire sdram_reset         = sdram_chain[1];
    wire engine_release_next = engine_chain[1] && !engine_chain[0];
    wire sdram_release_next  = sdram_chain[1] && !sdram_chain[0];

    // DUT
    logic        complete_valid;
    logic        complete_ready;
    logic [63:0] complete_data;
    logic        control_write_valid = 0;
    logic        control_write_ready;
    logic [35:0] control_write_data = 0;
    logic [9:0]  control_write_free;
    logic        request_valid;
    logic        request_ready;
    logic [63:0] request_data;
    logic        release_valid;
    logic        release_ready;
    logic [24:0] release_base;
    logic        status_valid;
    logic        status_ready = 1;
    logic [35:0] status_data;
    logic        engine_abort_request;
    logic        engine_abort_ack = 0;
    logic        memory_abort_request;
    logic        memory_abort_ack;
    logic        ring_purge;
    logic [3:0]  table_write;
    logic        table_bank;
    logic [1:0]  table_select;
    logic [11:0] table_address;
    logic [35:0] table_data;
    logic [3:0]  assign_valid;
    logic [3:0]  assign_ready = '0;
    logic [2:0]  assign_slot;
    logic        assign_bank;
    logic [2:0]  assign_tag;
    logic [15:0] assign_segment;
    logic [6:0]  assign_gx;
    logic [6:0]  assign_gy;
    logic [1:0]  assign_plane;
    logic [3:0]  assign_first_row;
    logic [3:0]  assign_rows;
    logic [3:0]  assign_columns;
    logic [17:0] assign_size;
    logic [3:0][5:0] slot_busy   = '0;
    logic [3:0]      done_valid  = '0;
    logic [3:0]      done_ready;
    logic [3:0][2:0] done_slot   = '0;
    logic [3:0]      done_bank   = '0;
    logic [3:0][2:0] done_tag    = '0;
    logic [3:0][1:0] done_result = '0;
    logic [3:0][3:0] done_code   = '0;
    logic            acked_valid;
    logic            acked_ready;
    logic [3:0]      acked_image = 0;
    logic [15:0]     acked_segment = 0;
    logic            acked_fence = 0;
    logic            fence_request;
    logic [31:0]     control_counters;

    logic [3:0]      output_pending = '0;

    control_unit dut (.*);

    // Every input of the unit changes only through nonblocking assignments or
    // from values that do, so the unit never sees a change at the edge that
    // samples it.

    // ACKNOWLEDGED SEGMENTS
    // The link side offers a beat in every cycle, in reset too, so a beat
    // meets the port in the first cycle after each release. The images here
    // have no segments, so the beats match nothing and are dropped.
    bit link_first_cycle = 0;
    int link_edges_since_engine_reset = 1000;
    int acked_beats = 0;

    assign acked_valid = 1'b1;

    always @(posedge engine_reset)
        link_edges_since_engine_reset = 0;

    always @(posedge link_clock) begin
        if ((link_reset || link_first_cycle) && acked_ready)
            fail("acked_ready high in link reset or the first cycle after");
        if (engine_reset && acked_ready)
            fail($sformatf("acked_ready high %0d link edges into an engine reset", link_edges_since_engine_reset + 1));
        link_first_cycle <= link_chain == 2'b10;
        link_edges_since_engine_reset++;
        if (acked_valid && acked_ready) begin
            acked_beats++;
            acked_image   <= 4'($urandom);
            acked_segment <= 16'($urandom);
        end
    end

    // IMAGES
    // Image n has base 4096 n and host number n. Its header reads as zeros,
    // so the parser reports a bad magic number (code 1, mask 0x0002), and
    // the unit sends opened, then done, and releases the image.
    int image_opened   [IMAGES];
    int image_done     [IMAGES];
    int image_aborted  [IMAGES];
    int image_released [IMAGES];
    bit image_doomed   [IMAGES];        // a reset may cut it short
    bit image_taken    [IMAGES];
    int next_image = 0;
    int aborted_events = 0;
    int touched_done = 0;
    int images_whole = 0;

    // SDRAM SIDE
    // A stand-in for the SDRAM unit: the abort handshakes, complete images
    // in order, and the control reader's words. It sends no complete image
    // while either abort is in progress, as the SDRAM unit does.
    logic [1:0] engine_request_sync = 0;
    logic [1:0] memory_ack_sync = 0;
    logic       memory_request = 1;
    int         ack_delay;
    int         send_list [IMAGES];
    int         send_head = 0;
    int         send_tail = 0;
    int         word_count = 0;
    bit         word_hold  = 0;         // header reads wait, so images stay open
    bit         sdram_first_cycle = 0;
    bit         allowed;

    always @(posedge sdram_clock) begin
        engine_request_sync <= {engine_request_sync[0], engine_abort_request};
        memory_ack_sync     <= {memory_ack_sync[0], memory_abort_ack};
    end

    assign memory_abort_request = memory_request;

    always @(posedge sdram_clock or posedge sdram_reset) begin
        if (sdram_reset) begin
            memory_request   <= 1;
            engine_abort_ack <= 0;
            ack_delay        <= $urandom_range(3) == 0 ? 0 : $urandom_range(40);
        end else begin
            if (memory_ack_sync[1])
                memory_request <= 0;
            if (!engine_request_sync[1]) begin
                engine_abort_ack <= 0;
                ack_delay        <= $urandom_range(3) == 0 ? 0 : $urandom_range(40);
            end else if (ack_delay > 0) begin
                ack_delay <= ack_delay - 1;
            end else begin
                engine_abort_ack <= 1;
            end
        end
    end

    assign allowed = !sdram_reset && !memory_request && !memory_ack_sync[1]
                  && !engine_request_sync[1] && !engine_abort_ack;

    // The next image is offered in the first cycle in which sending is
    // allowed, so after a reset it meets the port in its first open cycle.
    assign complete_valid = send_head != send_tail && allowed;
    assign complete_data  = {16'(send_list[send_head]), 23'd64, 25'(4096 * send_list[send_head])};

    always @(posedge sdram_clock) begin
        if (sdram_reset && (complete_ready || control_write_ready))
            fail($sformatf("in SDRAM reset complete_ready %b control_write_ready %b", complete_ready, control_write_ready));
        if (engine_reset && (complete_ready || control_write_ready))
            fail($sformatf("in engine reset complete_ready %b control_write_ready %b", complete_ready, control_write_ready));
        if (sdram_first_cycle && (complete_ready || control_write_ready))
            fail($sformatf("first cycle after the SDRAM reset: complete_ready %b control_write_ready %b",
                           complete_ready, control_write_ready));
        sdram_first_cycle <= sdram_release_next;

        if (complete_valid && complete_ready) begin
            image_taken[send_list[send_head]] = 1;
            send_head <= send_head + 1;
        end

        // reader words, cancelled by either reset
        if (control_write_valid && control_write_ready)
            word_count--;
        if (sdram_reset || engine_request_sync[1])
            word_count = 0;
        control_write_valid <= word_count > 0 && !sdram_reset && !engine_request_sync[1] && !word_hold;
        control_write_data  <= {1'b0, word_count == 1, 2'd3, 32'h0};
    end

    task automatic take_event(logic [35:0] data);
        int kind;
        int n;
        kind = int'(data[35:32]);
        n    = int'(data[31:16]);
        if (n >= next_image || !image_taken[n]) begin
            fail($sformatf("event %h for an image never taken", data));
            return;
        end
        case (kind)
            4: image_opened[n]++;
            5: begin
                image_done[n]++;
                if (data[15:0] != 16'h0002)
                    fail($sformatf("image %0d done with mask %h", n, data[15:0]));
                if (image_opened[n] != 1)
                    fail($sformatf("image %0d done without being opened once", n));
                if (data[14])
                    touched_done++;
                // These images have no segment handed out, so a link reset
                // must not touch them.
                if (must_touch[n] && data[14])
                    fail($sformatf("image %0d with no segment handed out retired touched after a link reset", n));
            end
            3: begin
                image_aborted[n]++;
                aborted_events++;
                if (!data[14])
                    fail($sformatf("image %0d aborted without bit 14", n));
            end
            default: fail($sformatf("event %h of kind %0d", data, kind));
        endcase
        if (image_done[n] + image_aborted[n] > 1)
            fail($sformatf("image %0d closed twice", n));
    endtask

    // ENGINE SIDE
    // The request FIFO and the release handshake of the SDRAM unit take
    // beats at random; the status events are taken at random.
    bit engine_first_cycle = 0;
    int engine_reset_edges = 0;
    bit request_before = 0;
    logic [1:0] ack_crossed = 0;
    int release_wait = 0;
    bit memory_abort_seen = 0;
    int ack_after_request = 0;

    int request_stall = 0;

    assign request_ready = !engine_reset && request_stall == 0;
    assign release_ready = !engine_reset && release_wait == 0;

    always @(posedge engine_clock) begin
        if (!engine_abort_request && engine_reset)
            fail("engine_abort_request low in engine reset");
        if (((engine_reset && engine_reset_edges > 0) || engine_first_cycle) && control_counters != 0)
            fail($sformatf("control_counters %0d in engine reset or the first cycle after", control_counters));
        if (engine_reset && done_ready != 0)
            fail($sformatf("done_ready %b in engine reset", done_ready));
        // Control's registers take the reset at its first edge, so the
        // outputs are checked from the second. The receivers of request,
        // release and status refuse beats from the moment the reset asserts.
        if (((engine_reset && engine_reset_edges > 0) || engine_first_cycle)
            && (request_valid || assign_valid != 0 || release_valid || status_valid || table_write != 0
                || memory_abort_ack))
            fail($sformatf("%s: request %b assign %b release %b status %b table %b memory_ack %b",
                           engine_reset ? "in engine reset" : "first cycle after the engine reset",
                           request_valid, assign_valid, release_valid, status_valid, table_write,
                           memory_abort_ack));
        engine_first_cycle <= engine_release_next;
        engine_reset_edges = engine_reset ? engine_reset_edges + 1 : 0;

        if (request_valid && (engine_abort_request || engine_abort_ack) && !(engine_reset && engine_reset_edges == 1))
            fail($sformatf("read request during the engine abort handshake (reset %b)", engine_reset));
        if (assign_valid != 0)
            fail("assignment with no segment to assign");

        // The engine abort request holds until the acknowledge has crossed.
        if (request_before && !engine_abort_request && !ack_crossed[1])
            fail("engine_abort_request fell before the acknowledge was seen");
        request_before = engine_abort_request;
        ack_crossed   <= {ack_crossed[0], engine_abort_ack};

        // The acknowledge must follow the request, which takes two cycles to
        // cross and one to reach the acknowledge register.
        if (memory_abort_ack && !memory_abort_request)
            ack_after_request++;
        else
            ack_after_request = 0;
        if (ack_after_request > 5)
            fail("memory_abort_ack held with no request");

        if (request_valid && request_ready) begin
            if (request_data[4:0] != 5'd24)
                fail($sformatf("read request for reader %0d", request_data[4:0]));
            else
                word_count = (int'(request_data[47:30]) + 4) / 4;
        end
        request_stall <= $urandom_range(3) == 0 ? $urandom_range(3) : 0;

        if (status_valid && status_ready)
            take_event(status_data);
        status_ready <= $urandom_range(4) != 0;

        if (release_valid && release_ready) begin
            if (release_base % 4096 != 0 || release_base / 4096 >= next_image)
                fail($sformatf("release of base %h", release_base));
            else
                image_released[release_base / 4096]++;
            release_wait <= 6;
        end else if (release_wait > 0) begin
            release_wait <= release_wait - 1;
        end
    end

    // SEQUENCE
    int kind;
    int counts [4] = '{0, 0, 0, 0};
    int first_images = 0;

    task automatic queue_image();
        image_opened[next_image]   = 0;
        image_done[next_image]     = 0;
        image_aborted[next_image]  = 0;
        image_released[next_image] = 0;
        image_doomed[next_image]   = 0;
        image_taken[next_image]    = 0;
        image_touched[next_image]  = 0;
        must_touch[next_image]     = 0;
        send_list[send_tail] = next_image;
        send_tail++;
        next_image++;
    endtask

    // Every image that no reset touched must be opened, done and released
    // exactly once.
    task automatic settle();
        bit busy;
        for (int wait_count = 0; wait_count < 600; wait_count++) begin
            busy = send_head != send_tail;
            for (int n = 0; n < next_image; n++)
                if (!image_doomed[n] && image_released[n] == 0)
                    busy = 1;
            if (!busy)
                break;
            #(20 * engine_period);
        end
        #(40 * engine_period);
        for (int n = 0; n < next_image; n++) begin
            if (image_doomed[n]) begin
                if (image_opened[n] > 1 || image_released[n] > 1 || image_done[n] + image_aborted[n] > 1)
                    fail($sformatf("image %0d cut by a reset: opened %0d done %0d aborted %0d released %0d", n,
                                   image_opened[n], image_done[n], image_aborted[n], image_released[n]));
            end else if (image_opened[n] != 1 || image_done[n] != 1 || image_aborted[n] != 0 || image_released[n] != 1) begin
                fail($sformatf("image %0d: opened %0d done %0d aborted %0d released %0d", n,
                               image_opened[n], image_done[n], image_aborted[n], image_released[n]));
            end
        end
    endtask

    initial begin
        #(20 * engine_period + 20 * sdram_period + 1.7ns);
        sdram_reset_request  = 0;
        engine_reset_request = 0;
        link_reset_request   = 0;
        queue_image();
        settle();

        for (int e = 1; e <= events; e++) begin
            kind = e % 4;                   // 0 SDRAM, 1 engine, 2 both, 3 link alone
            counts[kind]++;

            // Before an SDRAM or a link reset alone, header reads wait, so
            // that open images are listed when the reset comes.
            word_hold = kind == 0 || kind == 3;
            repeat ($urandom_range(3, 1)) queue_image();
            #($urandom_range(3000, 100) * 1ns + $urandom_range(999) * 1ps);

            // Every image not yet released is cut short by an SDRAM or engine
            // reset. A link reset touches only images with a segment handed
            // out, which these images never have.
            for (int n = 0; n < next_image; n++)
                if (image_released[n] == 0 && !image_doomed[n] && kind != 3) begin
                    image_doomed[n] = 1;
                    image_event[n]  = e;
                end else if (image_released[n] == 0 && kind == 3) begin
                    image_touched[n] = 1;
                    // opened and not yet done: it is listed when the reset's
                    // level crosses, unless it retires within those cycles
                    if (image_opened[n] == 1 && image_done[n] == 0) begin
                        must_touch[n]      = 1;
                        must_touch_time[n] = $realtime;
                    end
                end
            if (kind == 3) begin
                link_reset_request = 1;
                #($urandom_range(60, 1) * 1ns + $urandom_range(999) * 1ps);
                link_reset_request = 0;
                word_hold = 0;
                settle();
                continue;
            end
            if (kind != 1) sdram_reset_request = 1;
            #($urandom_range(3) * 1ns + $urandom_range(999, 1) * 1ps);
            if (kind != 0) engine_reset_request = 1;
            word_hold = 0;
            send_head = send_tail;

            // The SDRAM side sees the engine abort two cycles late, and an
            // image that it sends meanwhile is dropped, as the specification
            // allows. The next image is queued once the side holds back, so
            // it meets the port in the first cycle that sending is allowed.
            wait (sdram_reset || engine_request_sync[1]);
            queue_image();
            first_images++;
            #($urandom_range(60, 1) * 1ns + $urandom_range(999) * 1ps);
            sdram_reset_request = 0;
            #($urandom_range(kind == 2 ? 40 : 0) * 1ns + $urandom_range(999, 1) * 1ps);
            engine_reset_request = 0;

            // An SDRAM reset alone must close every opened image that is
            // still listed with one aborted event.
            settle();
            if (kind == 0)
                for (int n = 0; n < next_image; n++)
                    if (image_event[n] == e && image_opened[n] == 1 && image_done[n] == 0 && image_aborted[n] != 1)
                        fail($sformatf("image %0d opened before the SDRAM reset has %0d aborted events", n, image_aborted[n]));
        end

        $display("%s: %0d SDRAM, %0d engine, %0d both, %0d link resets; periods %0.3f/%0.3f/%0.3f ns, phase %0.3f ns; %0d images, %0d offered in the first cycle the SDRAM side may send, %0d aborted events, %0d done with bit 14 after a link reset, %0d acknowledged beats; %0d failures",
                 name, counts[0], counts[1], counts[2], counts[3], engine_period, sdram_period, link_period, sdram_phase,
                 next_image, first_images, aborted_events, touched_done, acked_beats, failures);
        if (failures != 0)
            $fatal(1, "FAILED %s", name);
        $display("PASS %s", name);
        $finish;
    end

    int image_event [IMAGES];            // the event whose reset cut it
    bit image_touched [IMAGES];          // listed at a link reset
    bit must_touch [IMAGES];
    realtime must_touch_time [IMAGES];

    initial begin
        #(20ms);
        $fatal(1, "FAIL %s timed out", name);
    end

endmodule
