// Self-checking testbench of the SDRAM unit with its own SDRAM, host, control and reader models.
`timescale 1ns/1ps

module sdram_unit_tb #(
    parameter int  CAS_LATENCY      = 3,
    parameter real T_AC             = 5.4,   // assumed access time at that latency
    // Overridden only to show that the checks catch a wrong controller
    parameter int  CAPTURE_CYCLES   = 2,
    parameter int  T_RP             = 2,
    parameter int  REFRESH_INTERVAL = 1500
);

    localparam int READERS = 25;

    // CLOCKS
    logic sdram_clock = 0;
    logic model_clock = 0;
    logic bridge_clock = 0;
    logic engine_clock = 0;

    always #5.0 sdram_clock = ~sdram_clock;
    always #5.0093 bridge_clock = ~bridge_clock;
    always #5.5556 engine_clock = ~engine_clock;

    // The SDRAM clock pin lags the sdram clock by the 270 degree phase plus
    // one nanosecond of pad and board delay: sdram rising edges are at 5 ns
    // modulo 10, so the SDRAM's are at 3.5 ns (the first toggle below rises).
    initial begin
        #8.5;
        forever #5.0 model_clock = ~model_clock;
    end

    // tAC and tOH (2.5 ns) after the SDRAM clock, assumed figures
    logic access_clock = 0;
    logic hold_clock = 0;

    initial begin
        #(T_AC - 1.5);
        forever #5.0 access_clock = ~access_clock;
    end

    initial begin
        #1.0;
        forever #5.0 hold_clock = ~hold_clock;
    end

    // RESETS
    logic sdram_reset_in = 0, bridge_reset_in = 0, engine_reset_in = 0;
    logic sdram_reset, bridge_reset, engine_reset;

    reset_sync sdram_reset_sync (.clock(sdram_clock), .reset_in(sdram_reset_in), .reset_out(sdram_reset));
    reset_sync bridge_reset_sync (.clock(bridge_clock), .reset_in(bridge_reset_in), .reset_out(bridge_reset));
    reset_sync engine_reset_sync (.clock(engine_clock), .reset_in(engine_reset_in), .reset_out(engine_reset));

    // UNIT
    logic            image_write_valid = 0;
    logic            image_write_ready;
    logic [33:0]     image_write_data = 0;
    logic [9:0]      image_write_free;
    logic            event_valid;
    logic            event_ready = 0;
    logic [35:0]     event_data;
    logic            memory_ready;
    logic [31:0]     ring_status;
    logic            request_valid = 0;
    logic            request_ready;
    logic [63:0]     request_data = 0;
    logic            release_valid = 0;
    logic            release_ready;
    logic [24:0]     release_base = 0;
    logic            complete_valid;
    logic            complete_ready;
    logic [63:0]     complete_data;
    logic [24:0]     fetch_valid;
    logic [24:0]     fetch_ready;
    logic [24*36-1:0] slot_data;
    logic [35:0]     control_data;
    logic [24:0][9:0] fetch_free;
    logic            engine_abort_request = 0;
    logic            engine_abort_ack;
    logic            memory_abort_request;
    logic            memory_abort_ack = 0;

    logic        cke, cs_n, ras_n, cas_n, we_n, dq_oe;
    logic [1:0]  ba;
    logic [11:0] a;
    logic [3:0]  dqm;
    logic [31:0] dq_out;
    logic [31:0] dq_in_register;

    // Reset values as in the top level's pad registers, which only the PLL's
    // lock resets, so that the controller can park the part during a domain
    // reset. The reset sweep also holds them for part of a domain reset, as a
    // lost lock does.
    logic pad_reset_in = 1'b1;
    logic pad_reset;

    initial #101 pad_reset_in = 1'b0;

    reset_sync pad_reset_sync (.clock(sdram_clock), .reset_in(pad_reset_in), .reset_out(pad_reset));

    sdram_unit #(
        .CAS_LATENCY(CAS_LATENCY),
        .CAPTURE_CYCLES(CAPTURE_CYCLES),
        .T_RP(T_RP),
        .REFRESH_INTERVAL(REFRESH_INTERVAL)
    ) unit (
        .sdram_clock(sdram_clock),
        .sdram_reset(sdram_reset),
        .sdram_pad_reset(pad_reset),
        .bridge_clock(bridge_clock),
        .bridge_reset(bridge_reset),
        .image_write_valid(image_write_valid),
        .image_write_ready(image_write_ready),
        .image_write_data(image_write_data),
        .image_write_free(image_write_free),
        .event_valid(event_valid),
        .event_ready(event_ready),
        .event_data(event_data),
        .memory_ready(memory_ready),
        .ring_status(ring_status),
        .engine_clock(engine_clock),
        .engine_reset(engine_reset),
        .request_valid(request_valid),
        .request_ready(request_ready),
        .request_data(request_data),
        .release_valid(release_valid),
        .release_ready(release_ready),
        .release_base(release_base),
        .complete_valid(complete_valid),
        .complete_ready(complete_ready),
        .complete_data(complete_data),
        .slot_write_valid(fetch_valid[23:0]),
        .slot_write_ready(fetch_ready[23:0]),
        .slot_write_data(slot_data),
        .slot_write_free(fetch_free[23:0]),
        .control_write_valid(fetch_valid[24]),
        .control_write_ready(fetch_ready[24]),
        .control_write_data(control_data),
        .control_write_free(fetch_free[24]),
        .engine_abort_request(engine_abort_request),
        .engine_abort_ack(engine_abort_ack),
        .memory_abort_request(memory_abort_request),
        .memory_abort_ack(memory_abort_ack),
        .sdram_cke(cke), .sdram_cs_n(cs_n), .sdram_ras_n(ras_n), .sdram_cas_n(cas_n),
        .sdram_we_n(we_n), .sdram_ba(ba), .sdram_a(a), .sdram_dqm(dqm),
        .sdram_dq_out(dq_out), .sdram_dq_oe(dq_oe), .sdram_dq_in(dq_in_register)
    );

    // I/O REGISTERS AND SDRAM
    logic        pin_cke = 1, pin_cs_n = 1, pin_ras_n = 1, pin_cas_n = 1, pin_we_n = 1, pin_dq_oe = 0;
    logic [1:0]  pin_ba = 0;
    logic [11:0] pin_a = 0;
    logic [3:0]  pin_dqm = 4'hF;
    logic [31:0] pin_dq_out = 0;
    logic [31:0] model_dq;
    logic        model_drives;
    int          model_errors;

    always @(posedge sdram_clock or posedge pad_reset) begin
        if (pad_reset) begin
            pin_cke    <= 1'b0;
            pin_cs_n   <= 1'b1;
            pin_ras_n  <= 1'b1;
            pin_cas_n  <= 1'b1;
            pin_we_n   <= 1'b1;
            pin_ba     <= '0;
            pin_a      <= '0;
            pin_dqm    <= 4'hF;
            pin_dq_out <= '0;
            pin_dq_oe  <= 1'b0;
            dq_in_register <= '0;
        end else begin
            pin_cke    <= cke;
            pin_cs_n   <= cs_n;
            pin_ras_n  <= ras_n;
            pin_cas_n  <= cas_n;
            pin_we_n   <= we_n;
            pin_ba     <= ba;
            pin_a      <= a;
            pin_dqm    <= dqm;
            pin_dq_out <= dq_out;
            pin_dq_oe  <= dq_oe;
            dq_in_register <= model_dq;
        end
    end

    sdram_model #(.CAS_LATENCY(CAS_LATENCY), .POWER_UP_CYCLES(20000)) memory (
        .clock(model_clock),
        .access_clock(access_clock),
        .hold_clock(hold_clock),
        .cke(pin_cke), .cs_n(pin_cs_n), .ras_n(pin_ras_n), .cas_n(pin_cas_n), .we_n(pin_we_n),
        .ba(pin_ba), .a(pin_a), .dqm(pin_dqm),
        .dq_from_fpga(pin_dq_out), .dq_fpga_drives(pin_dq_oe),
        .dq_to_fpga(model_dq), .dq_model_drives(model_drives),
        .errors(model_errors)
    );

    // RESTART CHECK
    // After every sdram-domain reset but the first, the first command at the
    // pins must be PRECHARGE ALL, within RESTART_LIMIT cycles of the release:
    // eight after the controller's reset copy releases, a cycle after the
    // unit's input. A reset that comes before that command ends the count.
    localparam int RESTART_LIMIT = 9;

    int  sdram_resets = 0;
    int  restart_cycles = -1;
    int  restart_worst = 0;
    logic sdram_reset_before = 1'b0;

    always @(posedge sdram_clock) begin
        sdram_reset_before <= sdram_reset;
        if (sdram_reset && !sdram_reset_before) begin
            sdram_resets++;
            restart_cycles = -1;
        end
        if (!sdram_reset && sdram_reset_before && sdram_resets > 1)
            restart_cycles = 0;
        else if (restart_cycles >= 0) begin
            restart_cycles++;
            if (!pin_cs_n && {pin_ras_n, pin_cas_n, pin_we_n} != 3'b111) begin
                if ({pin_ras_n, pin_cas_n, pin_we_n} != 3'b010 || !pin_a[10])
                    fail($sformatf("first command after an sdram reset is %b, not PRECHARGE ALL",
                                   {pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n}));
                if (restart_cycles > restart_worst)
                    restart_worst = restart_cycles;
                if (restart_cycles > RESTART_LIMIT)
                    fail($sformatf("PRECHARGE ALL %0d cycles after an sdram reset", restart_cycles));
                restart_cycles = -1;
            end
        end
    end

    // GATHER END CHECK
    // The ring keeps the address of the buffer's write side in its own
    // register, which must equal the write pointer plus the buffer level.
    always @(posedge sdram_clock) begin
        if (!sdram_reset && unit.ring.gather_end != unit.ring.write_pointer + 24'(unit.ring.gather_level))
            fail($sformatf("ring gather end %h, write pointer %h plus level %0d",
                           unit.ring.gather_end, unit.ring.write_pointer, unit.ring.gather_level));
    end

    // FETCH FIFOS AND COMPLETE FIFO
    logic [24:0]      reader_valid;
    logic [24:0]      reader_ready = 0;
    logic [35:0]      reader_data [READERS];
    logic [24:0]      fetch_flushing;

    for (genvar r = 0; r < READERS; r++) begin : fetch
        dc_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) fifo (
            .write_clock(sdram_clock),
            .write_reset(sdram_reset),
            .write_valid(fetch_valid[r]),
            .write_ready(fetch_ready[r]),
            .write_data(r == 24 ? control_data : slot_data[36*(r % 24) +: 36]),
            .write_free(fetch_free[r]),
            .write_flushing(fetch_flushing[r]),
            .read_clock(engine_clock),
            .read_reset(engine_reset),
            .read_valid(reader_valid[r]),
            .read_ready(reader_ready[r]),
            .read_data(reader_data[r]),
            .read_level()
        );
    end

    // FETCH FIFO ROOM
    // The readers' accounting must never send a word to a full FIFO; only a
    // flushing FIFO may refuse one.
    int fetch_free_least = 512;

    always @(posedge sdram_clock) begin
        for (int r = 0; r < READERS; r++) begin
            if (fetch_valid[r] && !fetch_ready[r] && !fetch_flushing[r])
                fail($sformatf("reader %0d word met a full fetch FIFO", r));
            if (!fetch_flushing[r] && int'(fetch_free[r]) < fetch_free_least)
                fetch_free_least = int'(fetch_free[r]);
        end
    end

    // LANDING CHECK
    // A burst may leave the readers' in-flight count only when the free count
    // that the readers see in the next cycle already includes its last word,
    // that is when the word reached the FIFO port at an edge before this one.
    // Word counts restart while a cancel or reset drops words on the way.
    longint delivered_words [READERS];
    longint offered_words   [READERS];
    longint landing_word    [READERS*4];    // last word of each burst, four per reader
    int     landing_head    [READERS];
    int     landing_count   [READERS];
    int     landings_checked = 0;

    always @(posedge sdram_clock) begin
        if (sdram_reset || unit.cancel) begin
            for (int r = 0; r < READERS; r++) begin
                delivered_words[r] = 0;
                offered_words[r]   = 0;
                landing_count[r]   = 0;
            end
        end else begin
            if (unit.readers.landing && landing_count[unit.readers.landing_reader] != 0) begin
                int r;
                r = int'(unit.readers.landing_reader);
                if (offered_words[r] < landing_word[4 * r + landing_head[r]])
                    fail($sformatf("reader %0d burst landed with word %0d not yet at its FIFO (%0d there)",
                                   r, landing_word[4 * r + landing_head[r]], offered_words[r]));
                landing_head[r]  = (landing_head[r] + 1) % 4;
                landing_count[r] = landing_count[r] - 1;
                landings_checked++;
            end
            for (int r = 0; r < READERS; r++)
                if (fetch_valid[r])
                    offered_words[r]++;
            if (unit.read_valid) begin
                int r;
                r = int'(unit.read_reader);
                delivered_words[r]++;
                if (unit.read_burst_end) begin
                    if (landing_count[r] == 4)
                        fail($sformatf("reader %0d has more than four bursts landing", r));
                    else begin
                        landing_word[4 * r + (landing_head[r] + landing_count[r]) % 4] = delivered_words[r];
                        landing_count[r] = landing_count[r] + 1;
                    end
                end
            end
        end
    end

    logic        image_in_valid;
    logic        image_in_ready = 0;
    logic [63:0] image_in_data;

    dc_fifo #(.WIDTH(64), .DEPTH_LOG2(4)) complete_fifo (
        .write_clock(sdram_clock),
        .write_reset(sdram_reset),
        .write_valid(complete_valid),
        .write_ready(complete_ready),
        .write_data(complete_data),
        .write_free(),
        .read_clock(engine_clock),
        .read_reset(engine_reset),
        .read_valid(image_in_valid),
        .read_ready(image_in_ready),
        .read_data(image_in_data),
        .read_level()
    );

    // CHECK HELPERS
    int errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 40)
            $display("%t: ERROR %s", $time, message);
    endtask

    function automatic logic [31:0] pattern(input int number, input int index);
        logic [31:0] x;
        x = 32'(number) * 32'h9E3779B1 ^ 32'(index) * 32'h85EBCA6B;
        return x ^ (x >> 15) ^ 32'(index);
    endfunction

    // HOST WRITER (bridge domain)
    int     host_number = 0;
    int     image_length [int];
    bit     host_stall = 0;
    longint host_words_sent = 0;
    int     ready_low_run = 0;
    int     ready_low_worst = 0;

    // Words are offered and ready is sampled at falling edges, half a cycle
    // away from the rising edge that moves the word. Verilator may resume a
    // task after the design has already taken the rising edge, so a task that
    // drives or samples there can drop a word.
    realtime host_word_end = -1.0;

    task automatic host_word(input logic [33:0] word);
        bit accepted;
        if ($realtime != host_word_end)
            @(negedge bridge_clock);
        image_write_valid <= 1;
        image_write_data  <= word;
        forever begin
            accepted = image_write_ready;
            @(negedge bridge_clock);
            if (accepted)
                break;
        end
        image_write_valid <= 0;
        host_word_end = $realtime;
        host_words_sent++;
        if ($test$plusargs("trace_all_words") && $realtime > 6707800.0)
            $display("%t: host wrote %h", $time, word);
    endtask

    always @(posedge bridge_clock) begin
        if (image_write_valid && !image_write_ready)
            ready_low_run++;
        else
            ready_low_run = 0;
        if (ready_low_run > ready_low_worst)
            ready_low_worst = ready_low_run;
    end

    // Sends one image; abort_after < 0 sends it whole.
    task automatic host_image(input int length, input int abort_after, input bit stalls);
        int words;
        int number;
        number = host_number;
        host_number++;
        image_length[number] = length;
        words = (length + 3) / 4;
        host_word({2'd1, 8'd0, 24'(length)});
        host_word({2'd1, 16'd0, 16'(number)});
        if ($test$plusargs("trace"))
            $display("%t: host image %0d, %0d bytes", $time, number, length);
        for (int i = 0; i < words; i++) begin
            if (i == abort_after) begin
                host_word({2'd2, 16'd0, 16'(number)});
                return;
            end
            if (stalls && ($urandom % 8) == 0)
                repeat ($urandom % 4) @(posedge bridge_clock);
            host_word({2'd0, pattern(number, i)});
        end
    endtask

    // EVENTS (sdram domain)
    int event_kind_seen [int][16];
    int events_total = 0;
    bit event_stalls = 1;

    always @(posedge sdram_clock) begin
        event_ready <= event_stalls ? ($urandom % 4) != 0 : 1'b1;
        if (event_valid && event_ready) begin
            int number;
            logic [3:0] kind;
            number = int'(event_data[31:16]);
            kind   = event_data[35:32];
            event_kind_seen[number][kind] = event_kind_seen[number][kind] + 1;
            if ($test$plusargs("trace"))
                $display("%t: event %0d image %0d payload %h", $time, kind, number, event_data[15:0]);
            events_total++;
            if (event_data[35:32] == 3 && event_data[15:0] != 16'h4000)
                fail("aborted event without the ABORTED mask");
        end
    end

    // CONTROL MODEL (engine domain)
    typedef struct packed {
        logic [15:0] number;
        logic [31:0] offset;
        logic [31:0] length;
        logic [31:0] received;
    } request_t;

    logic [1:0] engine_ack_sync = 0, memory_request_sync = 0;

    // Outstanding requests per reader, a ring of four slots each, kept in an
    // associative array because arrays of queues misbehave in the simulator.
    logic [111:0] outstanding_entry [int];
    int           outstanding_head  [READERS];
    int           outstanding_count [READERS];
    request_t to_issue [$];
    int       to_issue_reader [$];
    int       image_base [int];
    int       image_left [int];
    int       release_list [$];
    int       delivered [$];
    int       expected_base = 0;
    bit       hold_release = 0;
    bit       control_reading = 1;
    longint   words_fetched = 0;
    int       max_segment = 4096;
    bit       slow_readers = 0;

    // One block holds the whole control model, because its queues are
    // shared by every step.
    always @(posedge engine_clock) begin
        if (clear_request || engine_reset_in) begin
            for (int r = 0; r < READERS; r++)
                outstanding_count[r] = 0;
            to_issue.delete();
            to_issue_reader.delete();
            release_list.delete();
            clear_request = 0;
            image_in_ready <= 1'b0;
            request_valid  <= 1'b0;
            release_valid  <= 1'b0;
        end else begin

        // complete images
        image_in_ready <= 1'b0;
        if (engine_reset) begin
            image_in_ready <= 1'b0;
        end else if (image_in_valid && image_in_ready) begin
            int number, length, base, offset;
            number = int'(image_in_data[63:48]);
            length = int'(image_in_data[47:25]);
            base   = int'(image_in_data[24:0]);
            if (!image_length.exists(number)) begin
                fail($sformatf("complete image %0d never sent", number));
            end else begin
                if (length != (image_length[number] % (1 << 23)))
                    fail($sformatf("image %0d length %0d", number, length));
                if (expected_base >= 0 && base != expected_base)
                    fail($sformatf("image %0d base %h, expected %h", number, base, expected_base));
                if (event_kind_seen[number][1] != 1)
                    fail($sformatf("image %0d sent before its stored event", number));
                expected_base = (base + ((image_length[number] + 3) & ~3)) % (1 << 25);
                delivered.push_back(number);
                image_base[number] = base;
                image_left[number] = 0;
                offset = 0;
                while (offset < image_length[number]) begin
                    request_t request;
                    int size;
                    size = 4 * (1 + $urandom % (max_segment / 4));
                    if (offset + size > image_length[number])
                        size = image_length[number] - offset;
                    request.number   = 16'(number);
                    request.offset   = offset;
                    request.length   = size;
                    request.received = 0;
                    to_issue.push_back(request);
                    to_issue_reader.push_back($urandom % READERS);
                    image_left[number]++;
                    offset += size;
                end
            end
        end else if (!image_in_ready && control_reading) begin
            image_in_ready <= 1'b1;
        end

        if (request_valid && request_ready) begin
            request_valid <= 1'b0;
        end
        if (!engine_reset && !engine_abort_request && !memory_request_sync[1] &&
            (!request_valid || request_ready) && to_issue.size() != 0) begin
            int target;
            target = to_issue_reader[0];
            if (outstanding_count[target] < 2) begin
                request_t issued;
                issued = to_issue.pop_front();
                void'(to_issue_reader.pop_front());
                outstanding_entry[4 * target + (outstanding_head[target] + outstanding_count[target]) % 4] = issued;
                outstanding_count[target] = outstanding_count[target] + 1;
                if ($test$plusargs("trace_requests"))
                    $display("%t: request reader %0d image %0d offset %0d length %0d base %h",
                             $time, target, issued.number, issued.offset, issued.length, image_base[int'(issued.number)]);
                request_valid <= 1'b1;
                request_data  <= {16'd0, 18'(issued.length - 1),
                                  25'(image_base[int'(issued.number)] + int'(issued.offset)), 5'(target)};
            end else begin
                // try another reader next time
                to_issue_reader[0] = $urandom % READERS;
            end
        end

        for (int r = 0; r < READERS; r++) begin
            reader_ready[r] <= slow_readers ? ($urandom % 64) == 0 : ($urandom % 8) != 0;
            if (reader_valid[r] && reader_ready[r] && !engine_reset) begin
                if (outstanding_count[r] == 0) begin
                    fail($sformatf("reader %0d word with no request", r));
                end else begin
                    logic [111:0] head;
                    int word_index, bytes_left, image;
                    logic [31:0] expected;
                    head       = outstanding_entry[4 * r + outstanding_head[r]];
                    image      = int'(head[111:96]);
                    word_index = (int'(head[95:64]) + int'(head[31:0])) / 4;
                    bytes_left = int'(head[63:32]) - int'(head[31:0]);
                    expected   = pattern(image, word_index);
                    words_fetched++;
                    if (reader_data[r][31:0] != expected)
                        fail($sformatf("reader %0d image %0d word %0d: %h, expected %h",
                                       r, image, word_index, reader_data[r][31:0], expected));
                    if (bytes_left <= 4) begin
                        if (!reader_data[r][34] || int'(reader_data[r][33:32]) != bytes_left - 1)
                            fail($sformatf("reader %0d last word flags %b", r, reader_data[r][34:32]));
                        outstanding_head[r]  = (outstanding_head[r] + 1) % 4;
                        outstanding_count[r] = outstanding_count[r] - 1;
                        image_left[image] = image_left[image] - 1;
                        if (image_left[image] == 0)
                            release_list.push_back(image);
                    end else begin
                        if (reader_data[r][34] || reader_data[r][33:32] != 2'd3)
                            fail($sformatf("reader %0d word flags %b", r, reader_data[r][34:32]));
                        head[31:0] = head[31:0] + 4;
                        outstanding_entry[4 * r + outstanding_head[r]] = head;
                    end
                end
            end
        end

        if (release_valid && release_ready)
            release_valid <= 1'b0;
        if (!engine_reset && !hold_release && !release_valid && release_list.size() != 0 && ($urandom % 4) == 0) begin
            int pick, number;
            pick   = $urandom % release_list.size();
            number = release_list[pick];
            release_list.delete(pick);
            release_valid <= 1'b1;
            release_base  <= 25'(image_base[number]);
        end
        end
    end

    bit clear_request = 0;

    task automatic control_clear();
        clear_request = 1;
        @(posedge engine_clock);
        @(posedge engine_clock);
    endtask

    // abort handshakes as control drives them
    always @(posedge engine_clock or posedge engine_reset) begin
        if (engine_reset) begin
            engine_abort_request <= 1'b1;
        end else begin
            engine_ack_sync     <= {engine_ack_sync[0], engine_abort_ack};
            memory_request_sync <= {memory_request_sync[0], memory_abort_request};
            if (engine_ack_sync[1])
                engine_abort_request <= 1'b0;
            // Control ends every segment and forgets its images before it
            // acknowledges a memory abort.
            if (memory_request_sync[1]) begin
                if (!memory_abort_ack)
                    clear_request = 1;
                memory_abort_ack <= 1'b1;
            end else begin
                memory_abort_ack <= 1'b0;
            end
        end
    end

    // SEQUENCE HELPERS
    function automatic int free_bytes();
        return int'(ring_status[25:0]);
    endfunction

    task automatic wait_quiet(input int limit_us);
        int waited;
        waited = 0;
        while (waited < limit_us * 100) begin
            @(posedge sdram_clock);
            waited++;
            if (free_bytes() == (1 << 25) && to_issue.size() == 0 && release_list.size() == 0 &&
                !release_valid && unit.ring.state == 0 && !complete_valid && !image_in_valid)
                break;
        end
        repeat (200) @(posedge sdram_clock);
    endtask

    task automatic expect_free_full(input string phase);
        if (free_bytes() != (1 << 25))
            fail($sformatf("%s: free space %0d after all releases", phase, free_bytes()));
    endtask

    task automatic expect_event(input int number, input int kind, input int count, input string phase);
        if (event_kind_seen[number][kind] != count)
            fail($sformatf("%s: image %0d event %0d seen %0d times, expected %0d",
                           phase, number, kind, event_kind_seen[number][kind], count));
    endtask

    always @(posedge sdram_clock) begin
        if ($test$plusargs("trace_bus")) begin
            if (!pin_cs_n && pin_ras_n && !pin_cas_n && pin_we_n)
                $display("%0.1f: pins READ col %h", $realtime, pin_a[8:0]);
            if (unit.controller.read_valid)
                $display("%t: unit word %h reader %0d", $time, unit.controller.read_word, unit.controller.read_reader);
            $display("%t: dq_in %h model %h drives %b", $time, dq_in_register, model_dq, model_drives);
        end
    end

    always @(posedge sdram_clock) begin
        if ($test$plusargs("trace_ring")) begin
            if (unit.ring.image_valid && unit.ring.image_ready && (unit.ring.image_data[33:32] != 0 || $test$plusargs("trace_all_words")))
                $display("%t: ring takes control word %h, state %0d mode %0d", $time,
                         unit.ring.image_data, unit.ring.state, unit.ring.mode);
            if (unit.ring.state != unit.ring.IDLE && $past(unit.ring.state) == unit.ring.IDLE)
                $display("%t: ring task %0d", $time, unit.ring.state);
        end
    end

    always @(posedge bridge_clock)
        if ($test$plusargs("trace_all_words") && $realtime > 6707800.0 && $realtime < 6707960.0)
            $display("%0.1f: fifo write valid %b ready %b data %h", $realtime,
                     image_write_valid, image_write_ready, image_write_data);
    always @(posedge sdram_clock)
        if ($test$plusargs("trace_all_words") && $realtime > 6707800.0 && $realtime < 6707960.0)
            $display("%0.1f: fifo read valid %b ready %b data %h state %0d", $realtime,
                     unit.image_valid, unit.image_ready, unit.image_data, unit.ring.state);

    // REFRESH PROBE
    // A refresh that comes due while one burst runs and the next is granted
    int   refresh_behind_grant = 0;
    logic refresh_due_before = 0;

    always @(posedge sdram_clock) begin
        refresh_due_before <= unit.controller.refresh_due;
        if (unit.controller.refresh_due && !refresh_due_before && unit.controller.busy && unit.burst_valid)
            refresh_behind_grant++;
    end

    // RATE PROBES
    longint write_commands = 0, read_commands = 0, busy_cycles = 0;

    always @(posedge sdram_clock) begin
        if (!cs_n && ras_n && !cas_n)
            if (we_n) read_commands++; else write_commands++;
    end

    // SEQUENCE
    string test_name;

    initial begin
        int first, last;
        longint start_time, start_writes, start_reads;
        real write_rate, read_rate, efficiency;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "all";

        #1;
        sdram_reset_in = 1; bridge_reset_in = 1; engine_reset_in = 1;
        #100;
        sdram_reset_in = 0; bridge_reset_in = 0; engine_reset_in = 0;
        wait (memory_ready);
        $display("%t: memory ready", $time);
        repeat (10) @(posedge bridge_clock);

        // Images of many sizes, read by every reader, released out of order
        if (test_name == "all" || test_name == "basic") begin
            first = host_number;
            for (int i = 0; i < 14; i++)
                host_image(i < 4 ? 1 + i : 1 + $urandom % 60000, -1, 1);
            host_image(4096, -1, 0);
            wait_quiet(5000);
            for (int n = first; n < host_number; n++) begin
                expect_event(n, 1, 1, "basic");
                expect_event(n, 6, 1, "basic");
            end
            expect_free_full("basic");
            $display("%t: basic done, %0d words fetched", $time, words_fetched);
        end

        // Abort while receiving, and a start that cuts the image before it
        if (test_name == "all" || test_name == "abort") begin
            first = host_number;
            host_image(20000, 1000, 1);
            host_image(3000, -1, 1);
            host_number++;
            image_length[host_number - 1] = 40000;
            @(posedge bridge_clock);
            host_word({2'd1, 8'd0, 24'd40000});
            host_word({2'd1, 16'd0, 16'(host_number - 1)});
            for (int i = 0; i < 700; i++)
                host_word({2'd0, pattern(host_number - 1, i)});
            host_image(5000, -1, 1);
            wait_quiet(2000);
            expect_event(first, 3, 1, "abort");
            expect_event(first, 1, 0, "abort");
            expect_event(first + 1, 6, 1, "abort");
            expect_event(first + 2, 3, 1, "abort");
            expect_event(first + 3, 6, 1, "abort");
            expect_free_full("abort");
            $display("%t: abort done", $time);
        end

        // An image ends 23 words short of a 128-byte boundary, and the next
        // image pauses after its first packet with 25 words gathered. The
        // first image must still be written, stored and sent.
        if (test_name == "all" || test_name == "gather") begin
            int words, next;
            first = host_number;
            words = 25001 + int'(5'(9 - int'(unit.ring.allocate_pointer[4:0]) - 25001));
            host_image(4 * words, -1, 0);
            next = host_number;
            host_number++;
            image_length[next] = 5000;
            host_word({2'd1, 8'd0, 24'd5000});
            host_word({2'd1, 16'd0, 16'(next)});
            for (int i = 0; i < 16; i++)
                host_word({2'd0, pattern(next, i)});
            repeat (20000) @(posedge sdram_clock);
            $display("%t: gather: %0d words gathered during the pause", $time, unit.ring.gather_level);
            expect_event(first, 1, 1, "gather, during the pause");
            for (int i = 16; i < 1250; i++)
                host_word({2'd0, pattern(next, i)});
            wait_quiet(2000);
            expect_event(first, 6, 1, "gather");
            expect_event(next, 1, 1, "gather");
            expect_event(next, 6, 1, "gather");
            expect_free_full("gather");
            $display("%t: gather done", $time);
        end

        // 64 images held: the next is refused and its words are discarded
        if (test_name == "all" || test_name == "refuse") begin
            hold_release = 1;
            first = host_number;
            for (int i = 0; i < 64; i++)
                host_image(100 + i, -1, 0);
            repeat (5000) @(posedge bridge_clock);
            if (free_bytes() != 0)
                fail($sformatf("refuse: free space reads %0d with 64 images held", free_bytes()));
            ready_low_worst = 0;
            start_time = $time;
            host_image(30000, -1, 0);
            $display("refuse: %0d words of a refused image took %0d ns",
                     7500, $time - start_time);
            host_image(0, -1, 0);
            host_image(8388609, 10, 0);
            repeat (2000) @(posedge sdram_clock);
            expect_event(first + 64, 2, 1, "refuse");
            expect_event(first + 65, 2, 1, "refuse");
            expect_event(first + 66, 2, 1, "refuse");
            if (ready_low_worst > 40)
                fail($sformatf("refuse: image FIFO held the host for %0d cycles", ready_low_worst));
            hold_release = 0;
            wait_quiet(2000);
            for (int n = first; n < first + 64; n++)
                expect_event(n, 6, 1, "refuse");
            expect_free_full("refuse");
            $display("%t: refuse done, longest wait on the image FIFO %0d cycles", $time, ready_low_worst);
        end

        // Four 8 MiB images fill the ring exactly; the next image is refused
        // and its words pass at full rate while control holds everything
        if (test_name == "full") begin
            first = host_number;
            hold_release = 1;
            control_reading = 0;
            for (int i = 0; i < 4; i++)
                host_image(8388608, -1, 0);
            repeat (20000) @(posedge sdram_clock);
            if (free_bytes() != 0)
                fail($sformatf("full: %0d bytes free with four 8 MiB images held", free_bytes()));
            ready_low_worst = 0;
            start_time = $time;
            host_image(40000, -1, 0);
            $display("full: 10000 words of a refused image took %0d ns, longest wait %0d cycles",
                     $time - start_time, ready_low_worst);
            if (ready_low_worst > 40)
                fail("full: the refused image held the host");
            repeat (2000) @(posedge sdram_clock);
            expect_event(first + 4, 2, 1, "full");
            control_reading = 1;
            hold_release = 0;
            wait_quiet(200000);
            for (int n = first; n < first + 4; n++) begin
                expect_event(n, 1, 1, "full");
                expect_event(n, 6, 1, "full");
            end
            expect_free_full("full");
        end

        // Engine reset with three images sent and held, one being read and
        // one still being written
        if (test_name == "all" || test_name == "engine") begin
            first = host_number;
            max_segment = 65536;
            hold_release = 1;
            for (int i = 0; i < 4; i++)
                host_image(60000, -1, 0);
            fork
                host_image(200000, -1, 0);
                begin
                    repeat (20000) @(posedge engine_clock);
                    if (event_kind_seen[first + 3][1] != 1 || event_kind_seen[first + 4][1] != 0)
                        fail("engine: reset not placed as planned");
                    engine_reset_in = 1;
                    control_clear();
                    repeat (5) @(posedge engine_clock);
                    engine_reset_in = 0;
                    // Sent images were freed, so the next base is not known here
                    expected_base = -1;
                end
            join
            hold_release = 0;
            wait_quiet(5000);
            for (int n = first; n < first + 4; n++) begin
                expect_event(n, 1, 1, "engine");
                expect_event(n, 3, 1, "engine");
                expect_event(n, 6, 1, "engine");
            end
            expect_event(first + 4, 1, 1, "engine");
            expect_event(first + 4, 3, 0, "engine");
            expect_event(first + 4, 6, 1, "engine");
            expect_free_full("engine");
            $display("%t: engine reset done", $time);
            max_segment = 4096;
        end

        // SDRAM reset while images are written and read
        if (test_name == "all" || test_name == "memory") begin
            first = host_number;
            fork
                host_image(150000, -1, 0);
                begin
                    repeat (20000) @(posedge sdram_clock);
                    sdram_reset_in = 1;
                    repeat (3) @(posedge sdram_clock);
                    sdram_reset_in = 0;
                end
            join
            control_clear();
            expected_base = 0;
            wait (memory_ready);
            if (free_bytes() != (1 << 25))
                fail("memory: ring not empty after the reset");
            host_image(9000, -1, 1);
            wait_quiet(2000);
            expect_event(host_number - 1, 1, 1, "memory");
            expect_event(host_number - 1, 6, 1, "memory");
            expect_free_full("memory");
            $display("%t: sdram reset done", $time);
        end

        // SDRAM reset for 3 us in the middle of a burst, with its row open. The
        // part stays in power-down through the reset, so the row stays open
        // until the controller closes it.
        if (test_name == "all" || test_name == "open_row") begin
            longint opened;
            bit     row_open;
            first = host_number;
            fork
                host_image(150000, -1, 0);
                begin
                    repeat (20000) @(posedge sdram_clock);
                    @(posedge sdram_clock iff unit.controller.issue && unit.controller.current_left > 4);
                    sdram_reset_in = 1;
                    @(posedge model_clock);
                    row_open = 1'b0;
                    for (int b = 0; b < 4; b++)
                        row_open |= memory.bank_open[b];
                    if (!row_open)
                        fail("open_row: no row open at the reset");
                    memory.bank_open_worst = 0;
                    #3us;
                    sdram_reset_in = 0;
                end
            join
            control_clear();
            expected_base = 0;
            wait (memory_ready);
            $display("%t: open_row: PRECHARGE ALL %0d cycles after the release, longest open row %0d cycles",
                     $time, restart_worst, memory.bank_open_worst);
            host_image(9000, -1, 1);
            wait_quiet(2000);
            expect_event(host_number - 1, 1, 1, "open_row");
            expect_event(host_number - 1, 6, 1, "open_row");
            expect_free_full("open_row");
            $display("%t: open_row done", $time);
        end

        // SDRAM reset held for 1 ms from the middle of a write burst, ten times
        // the tRAS maximum. Every bank must be closed and the part in
        // power-down within PARK_LIMIT cycles of the reset.
        if (test_name == "all" || test_name == "held_reset") begin
            localparam int PARK_LIMIT = 16;
            int  park_cycles;
            bit  row_open;
            first = host_number;
            fork
                host_image(150000, -1, 0);
                begin
                    repeat (20000) @(posedge sdram_clock);
                    @(posedge sdram_clock iff unit.controller.issue && unit.controller.current_write &&
                                             unit.controller.current_left > 4);
                    sdram_reset_in = 1;
                    @(posedge model_clock);
                    row_open = 1'b0;
                    for (int b = 0; b < 4; b++)
                        row_open |= memory.bank_open[b];
                    if (!row_open)
                        fail("held_reset: no row open at the reset");
                    memory.bank_open_worst = 0;
                    park_cycles = 0;
                    while (park_cycles <= PARK_LIMIT &&
                           (pin_cke || memory.bank_open[0] || memory.bank_open[1] ||
                            memory.bank_open[2] || memory.bank_open[3])) begin
                        @(posedge model_clock);
                        park_cycles++;
                    end
                    if (park_cycles > PARK_LIMIT)
                        fail("held_reset: part not parked with every bank closed");
                    $display("%t: held_reset: banks closed and clock enable low %0d cycles after the reset",
                             $time, park_cycles);
                    #1ms;
                    if (pin_cke)
                        fail("held_reset: clock enable high during the reset");
                    sdram_reset_in = 0;
                end
            join
            control_clear();
            expected_base = 0;
            wait (memory_ready);
            $display("%t: held_reset: PRECHARGE ALL %0d cycles after the release, longest open row %0d cycles",
                     $time, restart_worst, memory.bank_open_worst);
            host_image(9000, -1, 1);
            wait_quiet(2000);
            expect_event(host_number - 1, 1, 1, "held_reset");
            expect_event(host_number - 1, 6, 1, "held_reset");
            expect_free_full("held_reset");
            $display("%t: held_reset done", $time);
        end

        // Domain resets of 1 to 30 cycles, each with the pin registers held for
        // none, the first part or the whole of it. Each reset starts at a
        // different point of the restart before it, and a new reset cuts
        // some restarts before their PRECHARGE ALL.
        if (test_name == "all" || test_name == "reset_sweep") begin
            int cases, gap, errors_before;
            cases = 0;
            errors_before = model_errors;
            wait (memory_ready);
            for (int length = 1; length <= 30; length++) begin
                for (int held = 0; held <= length; held++) begin
                    @(negedge sdram_clock);
                    sdram_reset_in = 1;
                    pad_reset_in   = held > 0;
                    for (int cycle = 1; cycle <= length; cycle++) begin
                        @(negedge sdram_clock);
                        if (cycle == held)
                            pad_reset_in = 0;
                    end
                    sdram_reset_in = 0;
                    gap = 1 + (cases * 7) % 90;
                    repeat (gap) @(negedge sdram_clock);
                    cases++;
                end
            end
            control_clear();
            expected_base = 0;
            wait (memory_ready);
            $display("%t: reset_sweep: %0d resets, %0d model errors, PRECHARGE ALL at most %0d cycles after a release",
                     $time, cases, model_errors - errors_before, restart_worst);
            if (model_errors != errors_before)
                fail($sformatf("reset_sweep: %0d SDRAM model errors", model_errors - errors_before));
            host_image(9000, -1, 1);
            wait_quiet(2000);
            expect_event(host_number - 1, 1, 1, "reset_sweep");
            expect_event(host_number - 1, 6, 1, "reset_sweep");
            expect_free_full("reset_sweep");
            $display("%t: reset_sweep done", $time);
        end

        // Bridge reset in the middle of an image: the port's abort word follows
        if (test_name == "all" || test_name == "bridge") begin
            first = host_number;
            host_number++;
            image_length[first] = 80000;
            @(posedge bridge_clock);
            host_word({2'd1, 8'd0, 24'd80000});
            host_word({2'd1, 16'd0, 16'(first)});
            for (int i = 0; i < 3000; i++)
                host_word({2'd0, pattern(first, i)});
            bridge_reset_in = 1;
            repeat (3) @(posedge bridge_clock);
            bridge_reset_in = 0;
            @(posedge bridge_clock);
            host_word({2'd2, 7'd0, 1'b1, 2'd0, 6'd37, 16'hFFFF});
            repeat (100) @(posedge sdram_clock);
            if (ring_status[31:26] != 6'd37)
                fail($sformatf("bridge: start count %0d after the re-base word, expected 37", ring_status[31:26]));
            host_image(7000, -1, 1);
            repeat (100) @(posedge sdram_clock);
            if (ring_status[31:26] != 6'd38)
                fail($sformatf("bridge: start count %0d after the next start, expected 38", ring_status[31:26]));
            wait_quiet(2000);
            expect_event(first, 3, 1, "bridge");
            expect_event(first + 1, 6, 1, "bridge");
            expect_free_full("bridge");
            $display("%t: bridge reset done", $time);
        end

        // Readers that take a word in 64 cycles, so that every FIFO fills
        // and only the readers' free counts hold the bursts back
        if (test_name == "all" || test_name == "slow_readers") begin
            max_segment = 8192;
            slow_readers = 1;
            fetch_free_least = 512;
            first = host_number;
            for (int i = 0; i < 2; i++)
                host_image(100000, -1, 0);
            wait_quiet(60000);
            slow_readers = 0;
            for (int n = first; n < host_number; n++)
                expect_event(n, 6, 1, "slow_readers");
            expect_free_full("slow_readers");
            $display("slow_readers: least free space of a fetch FIFO %0d words, %0d landings checked",
                     fetch_free_least, landings_checked);
            if (fetch_free_least > 32)
                fail($sformatf("slow_readers: no fetch FIFO came within a burst of full (%0d words free)",
                               fetch_free_least));
        end

        // Rate: the host streams while all 25 readers are busy
        if (test_name == "all" || test_name == "rate") begin
            max_segment = 8192;
            event_stalls = 0;
            first = host_number;
            host_image(1000000, -1, 0);
            fork
                begin
                    for (int i = 0; i < 3; i++)
                        host_image(1000000, -1, 0);
                end
                begin
                    repeat (40000) @(posedge sdram_clock);
                    start_time   = $time;
                    start_writes = write_commands;
                    start_reads  = read_commands;
                    repeat (100000) @(posedge sdram_clock);
                    write_rate = 4.0 * real'(write_commands - start_writes) * 1000.0 / real'($time - start_time);
                    read_rate  = 4.0 * real'(read_commands - start_reads) * 1000.0 / real'($time - start_time);
                    efficiency = real'(write_commands - start_writes + read_commands - start_reads) / 100000.0;
                    $display("rate: writer %0.1f MB/s, readers %0.1f MB/s, bus %0.1f%% of cycles carry data",
                             write_rate, read_rate, 100.0 * efficiency);
                    if (write_rate < 93.0)
                        fail($sformatf("rate: writer %0.1f MB/s", write_rate));
                    if (read_rate < 90.0)
                        fail($sformatf("rate: readers %0.1f MB/s", read_rate));
                    if (efficiency < 0.70)
                        fail($sformatf("rate: bus efficiency %0.3f", efficiency));
                end
            join
            wait_quiet(60000);
            expect_free_full("rate");
        end

        // Refresh under full load, so that a burst is nearly always granted
        // ahead of the one in progress when a refresh comes due
        if (test_name == "all" || test_name == "refresh") begin
            max_segment = 8192;
            event_stalls = 0;
            memory.refresh_gap_worst = 0;
            refresh_behind_grant = 0;
            for (int i = 0; i < 2; i++)
                host_image(1000000, -1, 0);
            wait_quiet(60000);
            $display("refresh: %0d refreshes came due behind a granted burst, longest gap %0d cycles",
                     refresh_behind_grant, memory.refresh_gap_worst);
            if (refresh_behind_grant < 100)
                fail($sformatf("refresh: only %0d refreshes came due behind a granted burst", refresh_behind_grant));
            if (memory.refresh_gap_worst > 1562)
                fail($sformatf("refresh: gap of %0d cycles", memory.refresh_gap_worst));
            expect_free_full("refresh");
        end

        repeat (100) @(posedge sdram_clock);
        if (model_errors != 0)
            fail($sformatf("SDRAM model found %0d errors", model_errors));
        // Refresh may lapse only across an sdram-domain reset.
        if (memory.refresh_lapses > sdram_resets - 1)
            fail($sformatf("%0d refresh lapses with %0d sdram resets", memory.refresh_lapses, sdram_resets - 1));
        $display("SDRAM model: %0d reads, %0d writes, %0d refreshes, longest refresh gap %0d cycles",
                 memory.reads, memory.writes, memory.refreshes_done, memory.refresh_gap_worst);
        if (errors == 0)
            $display("PASS sdram_unit_tb %s", test_name);
        else
            $fatal(1, "FAIL sdram_unit_tb %s: %0d errors", test_name, errors);
        $finish;
    end

    initial begin
        int limit_us;
        if (!$value$plusargs("limit_us=%d", limit_us))
            limit_us = 400000;
        for (int t = 0; t < limit_us / 100; t++) begin
            #100us;
            if ($test$plusargs("trace"))
                $display("%t: sent %0d words, fetched %0d, free %0d, events %0d, ring state %0d, mode %0d, gather %0d, issue %0d",
                         $time, host_words_sent, words_fetched, free_bytes(), events_total,
                         unit.ring.state, unit.ring.mode, unit.ring.gather_level, to_issue.size());
        end
        $fatal(1, "FAIL sdram_unit_tb: watchdog");
    end

endmodule
