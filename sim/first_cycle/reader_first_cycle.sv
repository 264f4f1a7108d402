// First-cycle test of slot_reader across SDRAM-domain and engine-domain resets.
`timescale 1ns/1ps
module reader_first_cycle;

    localparam int MAX_BYTES = 600;

    // SETTINGS
    string   name          = "reader";
    realtime write_period  = 10.0ns;
    realtime engine_period = 11.111ns;
    realtime engine_phase  = 0.0ns;
    int      events        = 90;
    int      failures      = 0;

    initial begin
        if ($value$plusargs("name=%s", name)) ;
        if ($value$plusargs("write_period=%f", write_period)) ;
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
    logic write_clock = 0;
    logic clock       = 0;

    initial forever #(write_period / 2) write_clock = !write_clock;
    initial begin
        #(engine_phase);
        forever #(engine_period / 2) clock = !clock;
    end

    // RESETS
    logic       write_reset_request  = 1;
    logic       engine_reset_request = 1;
    logic [1:0] write_chain;
    logic [1:0] engine_chain;

    always @(posedge write_clock or posedge write_reset_request)
        if (write_reset_request) write_chain <= 2'b11;
        else                     write_chain <= {write_chain[0], 1'b0};

    always @(posedge clock or posedge engine_reset_request)
        if (engine_reset_request) engine_chain <= 2'b11;
        else                      engine_chain <= {engine_chain[0], 1'b0};

    wire write_reset         = write_chain[1];
    wire reset               = engine_chain[1];
    wire write_release_next  = write_chain[1] && !write_chain[0];
    wire engine_release_next = engine_chain[1] && !engine_chain[0];

    // DUT
    logic        write_valid = 0;
    logic        write_ready;
    logic [35:0] write_data;
    logic [9:0]  write_free;
    logic        start;
    logic        start_cut = 1'b0;
    logic [32:0] bits;
    logic        bits_ready;
    logic [6:0]  bits_left;
    logic        last_in;
    logic        consume = 0;
    logic [5:0]  consume_count = 0;
    logic        finish = 0;
    logic        idle;
    logic        flushed;
    logic        flushing;

    slot_reader dut (.*);

    // SEGMENTS
    // Segment n has bytes n*7 + 13*i, so a word of another segment shows.
    int segment_bytes [int];

    function automatic logic [7:0] segment_byte(int n, int i);
        return 8'(n * 7 + 13 * i + 1);
    endfunction

    // SDRAM SIDE
    // The writer sends the words of one segment at a time. A reset of either
    // domain cancels them, as the SDRAM unit cancels its readers.
    int  write_segment = -1;
    int  write_word    = 0;
    int  write_stall   = 0;
    int  words_dropped = 0;
    bit  write_first_cycle = 0;

    function automatic logic [35:0] fetch_word(int n, int w);
        logic [35:0] word;
        int length;
        length = segment_bytes[n];
        word = '0;
        for (int k = 0; k < 4; k++)
            if (4 * w + k < length)
                word[8*k +: 8] = segment_byte(n, 4 * w + k);
        if (4 * w + 4 >= length) begin
            word[33:32] = 2'((length - 1) % 4);
            word[34]    = 1;
        end else begin
            word[33:32] = 2'd3;
        end
        return word;
    endfunction

    // A port may stay ready for up to four of its own edges after the far
    // side's reset asserts (three for a handshake), until the reset has
    // crossed. A word taken then goes to the crossing's near half and is
    // dropped by its flush.
    localparam int FAR_WINDOW = 4;

    int write_edges_since_engine_reset = 1000;

    always @(posedge reset) write_edges_since_engine_reset = 0;

    always @(posedge write_clock) begin
        if (write_reset && write_ready)
            fail("write_ready high in SDRAM reset");
        if (reset && write_ready && write_edges_since_engine_reset >= FAR_WINDOW)
            fail($sformatf("write_ready high %0d write edges into an engine reset", write_edges_since_engine_reset + 1));
        write_edges_since_engine_reset++;
        if (write_first_cycle && write_ready)
            fail("write_ready high in the first cycle after the SDRAM reset");
        write_first_cycle <= write_release_next;

        if (write_valid && write_ready) begin
            write_word++;
            if (4 * write_word >= segment_bytes[write_segment])
                write_segment = -1;
        end

        if (write_segment >= 0 && !write_reset) begin
            write_data  <= fetch_word(write_segment, write_word);
            write_valid <= $urandom_range(99) >= write_stall;
        end else begin
            write_valid <= 0;
        end
    end

    task automatic cancel_writer();
        if (write_segment >= 0)
            words_dropped++;
        write_segment = -1;
    endtask

    always @(posedge write_reset) cancel_writer();

    // ENGINE SIDE
    // The consumer takes turns as the loop does: it reads bits_ready in
    // stage 1, and five cycles later, in stage 6, checks the 33 bits against
    // the segment and consumes 0 to 33 of them. Its next stage 1 follows.
    int  read_segment = -1;
    int  position     = 0;             // bits consumed
    int  turn_wait    = 0;
    int  stage_wait   = -1;             // cycles from stage 1 to stage 6 of a turn
    bit  engine_first_cycle = 0;
    bit  unstarted = 0;                 // no start since the engine reset
    logic [32:0] expected_bits;
    int  total_bits;
    int  take;
    int  whole = 0;
    int  aborted = 0;
    int  first_cycle_held = 0;

    // Requests from the sequence, carried out at the next engine edge. A
    // first-cycle start is armed ahead and rises as the reset falls, so the
    // reader sees it in its first cycle out of reset.
    int   start_request  = -1;
    int   armed_segment  = -1;
    bit   armed_engine   = 0;
    bit   armed_write    = 0;
    bit   first_cycle_segment = 0;
    int   first_cycle_wait;
    logic start_model = 0;

    assign start = start_model || (armed_engine && !reset) || (armed_write && !write_reset);

    always @(posedge clock) begin
        start_model <= 0;
        finish      <= 0;
        consume     <= 0;

        if (reset && (bits_ready || last_in || flushed || !idle))
            fail($sformatf("in engine reset bits_ready %b last_in %b flushed %b idle %b", bits_ready, last_in, flushed, idle));
        if (engine_first_cycle && (bits_ready || last_in || flushed || !idle))
            fail($sformatf("first cycle after the engine reset: bits_ready %b last_in %b flushed %b idle %b",
                           bits_ready, last_in, flushed, idle));
        engine_first_cycle <= engine_release_next;

        // A segment left from before the reset would show from the second
        // cycle on, so the reader is checked empty until the next start.
        if (unstarted && !reset && (bits_ready || last_in || flushed || !idle))
            fail($sformatf("before the first start after the engine reset: bits_ready %b last_in %b flushed %b idle %b",
                           bits_ready, last_in, flushed, idle));
        unstarted <= reset || (unstarted && !start);

        if (!reset && ((armed_engine && !reset) || (armed_write && !write_reset))) begin
            // an armed start is taken at this edge
            read_segment        = armed_segment;
            first_cycle_segment = 1;
            first_cycle_wait    = 6;
            position            = 0;
            turn_wait           = 2;
            stage_wait          = -1;
            armed_engine       <= 0;
            armed_write        <= 0;
        end else if (start_request >= 0 && !reset) begin
            start_model  <= 1;
            read_segment  = start_request;
            start_request = -1;
            first_cycle_segment = 0;
            position      = 0;
            turn_wait     = 2;
            stage_wait    = -1;
        end else if (read_segment >= 0 && first_cycle_segment && !reset) begin
            // no words come for it, and it must show flushed in time
            if (bits_ready)
                fail($sformatf("segment %0d started in the first cycle offers bits", read_segment));
            if (flushed) begin
                finish       <= 1;
                read_segment = -1;
                first_cycle_held++;
            end else if (first_cycle_wait == 0) begin
                fail($sformatf("segment %0d started in the first cycle is not flushed", read_segment));
                finish       <= 1;
                read_segment = -1;
            end
            first_cycle_wait--;
        end else if (read_segment >= 0 && !reset) begin
            total_bits = 8 * segment_bytes[read_segment];
            if (turn_wait > 0) begin
                turn_wait--;
            end else if (flushed) begin
                // the loop ends a flushed segment as aborted
                finish       <= 1;
                read_segment = -1;
                aborted++;
            end else if (stage_wait < 0) begin
                // stage 1 of a turn
                if (bits_ready)
                    stage_wait = 4;
            end else if (stage_wait > 0) begin
                stage_wait--;
            end else begin
                // stage 6: the bits are sampled and consumed
                stage_wait = -1;
                for (int i = 0; i < 33; i++) begin
                    int p;
                    p = position + i;
                    expected_bits[i] = p < total_bits ? segment_byte(read_segment, p / 8)[p % 8] : 1'b0;
                end
                if (bits !== expected_bits)
                    fail($sformatf("segment %0d at bit %0d: bits %h, expected %h", read_segment, position, bits, expected_bits));
                if (last_in && int'(bits_left) != total_bits - position)
                    fail($sformatf("segment %0d at bit %0d: bits_left %0d of %0d", read_segment, position, bits_left, total_bits));
                take = $urandom_range(33);
                if (take > total_bits - position)
                    take = total_bits - position;
                if (take == 0 && position == total_bits) begin
                    finish       <= 1;
                    read_segment = -1;
                    whole++;
                end else begin
                    consume       <= 1;
                    consume_count <= 6'(take);
                    position     += take;
                    turn_wait     = 1;
                end
            end
        end
    end

    // A flush must reach an open segment within a few engine cycles.
    int  flush_deadline = -1;

    always @(posedge clock) begin
        if (flush_deadline > 0)
            flush_deadline--;
        else if (flush_deadline == 0) begin
            if (!flushed && read_segment >= 0 && !reset)
                fail($sformatf("segment %0d open through a flush without flushed", read_segment));
            flush_deadline = -1;
        end
    end

    // SEQUENCE
    int  next_segment = 0;
    int  kind;
    int  counts [3] = '{0, 0, 0};
    int  first_cycle_starts = 0;
    int  quiet_resets = 0;
    int  segment;

    task automatic run_segment(bit expect_whole);
        int whole_before;
        segment = next_segment++;
        segment_bytes[segment] = $urandom_range(3) == 0 ? $urandom_range(8, 1) : $urandom_range(MAX_BYTES, 1);
        whole_before = whole;
        write_stall   = $urandom_range(3) == 0 ? 0 : $urandom_range(80);
        start_request = segment;
        @(posedge clock);
        @(posedge clock);
        write_word    = 0;
        write_segment = segment;
        wait (read_segment < 0 || reset || write_reset);
        if (expect_whole && whole != whole_before + 1)
            fail($sformatf("segment %0d of %0d bytes not read whole", segment, segment_bytes[segment]));
    endtask

    initial begin
        #(20 * write_period + 20 * engine_period + 2.1ns);
        write_reset_request  = 0;
        engine_reset_request = 0;
        #(40 * write_period + 40 * engine_period);

        for (int e = 1; e <= events; e++) begin
            kind = e % 3;
            counts[kind]++;

            // plain segments
            repeat ($urandom_range(3, 1)) run_segment(1);

            // one segment cut in mid-flow
            segment = next_segment++;
            segment_bytes[segment] = $urandom_range(MAX_BYTES, 200);
            write_stall   = $urandom_range(60);
            start_request = segment;
            @(posedge clock);
            @(posedge clock);
            write_word    = 0;
            write_segment = segment;
            #($urandom_range(800, 50) * 1ns + $urandom_range(999) * 1ps);

            if (kind != 1) begin
                write_reset_request = 1;
                if (read_segment >= 0 && !last_in)
                    flush_deadline = 6;
            end
            #($urandom_range(3) * 1ns + $urandom_range(999, 1) * 1ps);
            if (kind != 0) begin
                engine_reset_request = 1;
                cancel_writer();
                read_segment = -1;
            end

            // A start in the first engine cycle after the later release
            // finds the FIFO flushing and must be held off as flushed.
            for (int wait_count = 0; wait_count < 200 && read_segment >= 0; wait_count++)
                #(engine_period);
            segment = next_segment++;
            segment_bytes[segment] = 40;
            armed_segment = segment;
            first_cycle_starts++;
            if (kind == 0)
                armed_write = 1;
            else
                armed_engine = 1;
            #($urandom_range(60, 1) * 1ns + $urandom_range(999) * 1ps);
            write_reset_request = 0;
            #($urandom_range(kind == 2 ? 40 : 0) * 1ns + $urandom_range(999, 1) * 1ps);
            engine_reset_request = 0;
            wait (!armed_write && !armed_engine);
            @(posedge clock);
            wait (read_segment < 0);

            // Once the flush is over, the next segment must arrive whole.
            #(14 * write_period + 10 * engine_period);
            run_segment(1);
        end

        // ENGINE RESETS WITHOUT A START
        // Every reset above is followed by a first-cycle start, which hides
        // a segment that outlives the reset. These resets cut a segment in
        // mid-flow and leave the reader alone for a while after the release.
        for (int e = 0; e < 8; e++) begin
            segment = next_segment++;
            segment_bytes[segment] = $urandom_range(MAX_BYTES, 200);
            write_stall   = $urandom_range(60);
            start_request = segment;
            @(posedge clock);
            @(posedge clock);
            write_word    = 0;
            write_segment = segment;
            #($urandom_range(800, 50) * 1ns + $urandom_range(999) * 1ps);

            engine_reset_request = 1;
            cancel_writer();
            read_segment = -1;
            #($urandom_range(60, 1) * 1ns + $urandom_range(999) * 1ps);
            engine_reset_request = 0;
            quiet_resets++;

            #(14 * write_period + 30 * engine_period);
            run_segment(1);
        end

        $display("%s: %0d SDRAM, %0d engine, %0d both resets, %0d engine resets without a start; periods %0.3f/%0.3f ns, phase %0.3f ns; %0d segments whole, %0d ended as flushed, %0d of %0d first-cycle starts held off; %0d failures",
                 name, counts[0], counts[1], counts[2], quiet_resets, write_period, engine_period, engine_phase,
                 whole, aborted, first_cycle_held, first_cycle_starts, failures);
        if (failures != 0)
            $fatal(1, "FAILED %s", name);
        $display("PASS %s", name);
        $finish;
    end

endmodule
