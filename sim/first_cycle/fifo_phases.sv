// Phase sweeps of one dc_fifo: back-pressure patterns, resets at each phase of either clock and resets inside a flush.
`timescale 1ns/1ps
module fifo_phases;

    parameter int WIDTH      = 36;
    parameter int DEPTH_LOG2 = 9;
    parameter string BENCH = "";

    localparam int DEPTH       = 1 << DEPTH_LOG2;
    localparam int STEPS       = 16;        // assertion phases per clock period
    localparam int READ_WINDOW = 3;         // read edges that may still deliver after the first write edge of a write reset
    localparam int FAR_WINDOW  = 4;         // write edges of a read reset at which write_ready may still be high

    // SETTINGS
    string   name         = "fifo_phases";
    realtime write_period = 10.0ns;
    realtime read_period  = 10.0ns;
    realtime read_phase   = 0.0ns;
    int      failures     = 0;

    initial begin
        if ($value$plusargs("name=%s", name)) ;
        if ($value$plusargs("write_period=%f", write_period)) ;
        if ($value$plusargs("read_period=%f", read_period)) ;
        if ($value$plusargs("read_phase=%f", read_phase)) ;
    end

    string bench;
    bit    selected = 0;

    initial selected = $value$plusargs("bench=%s", bench) && bench == BENCH;

    task automatic fail(string message);
        if (failures < 20)
            $display("FAIL %s %0t: %s", name, $realtime, message);
        failures++;
    endtask

    // CLOCKS
    logic write_clock = 0;
    logic read_clock  = 0;

    initial begin
        wait (selected);
        forever #(write_period / 2) write_clock = !write_clock;
    end
    initial begin
        wait (selected);
        #(read_phase);
        forever #(read_period / 2) read_clock = !read_clock;
    end

    // RESETS
    // Asserted at once, released on the second edge after the request falls.
    logic       write_reset_request = 1;
    logic       read_reset_request  = 1;
    logic [1:0] write_chain;
    logic [1:0] read_chain;

    always @(posedge write_clock or posedge write_reset_request)
        if (write_reset_request) write_chain <= 2'b11;
        else                     write_chain <= {write_chain[0], 1'b0};

    always @(posedge read_clock or posedge read_reset_request)
        if (read_reset_request) read_chain <= 2'b11;
        else                    read_chain <= {read_chain[0], 1'b0};

    wire write_reset        = write_chain[1];
    wire read_reset         = read_chain[1];
    wire write_release_next = write_chain[1] && !write_chain[0];
    wire read_release_next  = read_chain[1] && !read_chain[0];

    // DUT
    logic                write_valid = 0;
    logic                write_ready;
    logic [WIDTH-1:0]    write_data = '0;
    logic [DEPTH_LOG2:0] write_free;
    logic                write_flushing;
    logic                read_valid;
    logic                read_ready = 0;
    logic [WIDTH-1:0]    read_data;
    logic                read_more;
    logic [DEPTH_LOG2:0] read_level;
    logic                read_flushing;

    dc_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (.*);

    // SCOREBOARD
    // A reset of either side marks the words taken before it asserted, and
    // a read reset also those taken in its first write edges. Only marked
    // words may be missing at the read side, and the read side's flush
    // removes them, so one that comes out later fails as out of order.
    typedef struct {
        logic [WIDTH-1:0] data;
        bit               droppable;
    } entry_t;

    entry_t expected [$];
    int     words_read    = 0;
    int     words_dropped = 0;

    function automatic int unmarked();
        int count = 0;
        foreach (expected[i])
            if (!expected[i].droppable) count++;
        return count;
    endfunction

    always @(posedge write_reset or posedge read_reset)
        foreach (expected[i]) expected[i].droppable = 1;

    // DRIVE PATTERNS
    // Bit n of a mask gives the cycle n mod 8 of the pattern. The writer only
    // raises valid on a set bit and then holds the word until it moves, and
    // the reader's ready follows its mask at every beat.
    logic [7:0] write_mask = 8'hFF;
    logic [7:0] read_mask  = 8'hFF;
    bit         write_stop = 1;
    bit         write_drop_in_reset = 0;   // valid falls in reset and rises in the first cycle after
    int         write_cycle = 0;
    int         read_cycle  = 0;

    // WRITE SIDE
    int  far_edges         = 1000;          // write edges since the read reset asserted
    int  window_takes      = 0;             // words taken in those edges
    int  offers_in_reset   = 0;             // write edges with valid high in either reset
    int  first_offers      = 0;             // valid high in the first cycle after a write release
    int  capacity_seen     = -1;
    bit  write_first_cycle = 0;

    always @(posedge read_reset) far_edges = 0;

    // READY AT EDGES
    // write_ready may change only at a write edge or as the write reset
    // asserts, so every flop of the writer sees the same value.
    realtime write_edge_time = -1.0;

    always @(posedge write_clock) write_edge_time = $realtime;

    always @(write_ready)
        if (selected && $realtime > 0 && !write_reset && $realtime != write_edge_time)
            fail("write_ready changed between write edges");

    always @(posedge write_clock) begin
        if (write_ready && write_reset)
            fail("write_ready high in write reset");
        if (write_ready && read_reset && far_edges >= FAR_WINDOW)
            fail($sformatf("write_ready high %0d write edges into a read reset", far_edges + 1));
        if (write_ready && read_flushing && far_edges >= FAR_WINDOW)
            fail($sformatf("write_ready high with the read side flushing, %0d write edges after a read reset", far_edges + 1));
        if (write_ready && write_flushing)
            fail("write_ready high while write_flushing");
        if (write_first_cycle && write_ready)
            fail("write_ready high in the first cycle after the write reset");
        if (!write_flushing && !write_reset && write_ready != (write_free != 0))
            fail($sformatf("write_free %0d with write_ready %b", write_free, write_ready));
        if (!write_flushing && !write_reset && !read_reset && expected.size() == unmarked()
            && write_free + expected.size() > DEPTH + 2)
            fail($sformatf("write_free %0d with %0d words held", write_free, expected.size()));
        if (write_valid && (write_reset || read_reset))
            offers_in_reset++;
        if (write_first_cycle && write_valid)
            first_offers++;

        far_edges++;
        write_cycle++;

        if (write_valid && write_ready) begin
            if (far_edges <= FAR_WINDOW && read_flushing)
                window_takes++;
            expected.push_back('{data: write_data, droppable: far_edges <= FAR_WINDOW && read_flushing});
            write_data <= write_data + 1'b1;
        end

        write_first_cycle <= write_release_next;
        if (write_release_next && write_drop_in_reset)
            write_valid <= !write_stop;
        else if (write_reset && write_drop_in_reset)
            write_valid <= 0;
        else if (!write_valid || write_ready)
            write_valid <= !write_stop && write_mask[write_cycle % 8];
    end

    // READ SIDE
    int     read_edges_since_write_reset = 1000;
    bit     read_side_flushed = 1;
    bit     read_first_cycle  = 0;
    bit     held_valid = 0;
    logic [WIDTH-1:0] held_data;
    int     held_checks = 0;
    entry_t head;

    realtime write_reset_time;

    always @(posedge write_reset) begin
        read_edges_since_write_reset = 0;
        read_side_flushed = 0;
        write_reset_time = $realtime;
    end

    always @(posedge read_clock) begin
        if (read_valid && read_reset)
            fail("read_valid high in read reset");
        if (read_valid && read_flushing)
            fail("read_valid high while read_flushing");
        if (read_first_cycle && read_valid)
            fail("read_valid high in the first cycle after the read reset");
        if (read_valid && !read_side_flushed && $realtime - write_reset_time > write_period + READ_WINDOW * read_period)
            fail($sformatf("read_valid high %0d read edges after a write reset, before the flush",
                           read_edges_since_write_reset + 1));

        // a word offered and not taken stays on offer until it moves or a flush ends it
        if (held_valid && !read_reset && !read_flushing) begin
            held_checks++;
            if (!read_valid)
                fail($sformatf("read_valid fell under back-pressure with word %h on offer", held_data));
            else if (read_data != held_data)
                fail($sformatf("read_data changed from %h to %h under back-pressure", held_data, read_data));
        end
        held_valid = read_valid && !read_ready;
        held_data  = read_data;

        read_edges_since_write_reset++;
        if (read_flushing) begin
            read_side_flushed = 1;
            while (expected.size() != 0 && expected[0].droppable) begin
                void'(expected.pop_front());
                words_dropped++;
            end
        end

        if (read_valid && read_ready) begin
            while (expected.size() != 0 && expected[0].droppable && expected[0].data != read_data) begin
                void'(expected.pop_front());
                words_dropped++;
            end
            if (expected.size() == 0) begin
                fail($sformatf("word %h read, none expected", read_data));
            end else begin
                head = expected.pop_front();
                if (head.data != read_data)
                    fail($sformatf("word %h read, expected %h", read_data, head.data));
            end
            words_read++;
        end

        read_cycle++;
        read_first_cycle <= read_release_next;
        read_ready <= read_mask[read_cycle % 8];
    end

    // FLUSH LENGTH
    // Both sides take words again within 14 write and 10 read periods of the
    // later release.
    realtime release_time;
    realtime longest_flush = 0;
    bit      measuring = 0;

    always @(negedge write_reset or negedge read_reset) begin
        release_time = $realtime;
        measuring    = 1;
    end

    always @(posedge write_clock or posedge read_clock) begin
        if (measuring && !write_reset && !read_reset && !write_flushing && !read_flushing) begin
            measuring = 0;
            if ($realtime - release_time > longest_flush)
                longest_flush = $realtime - release_time;
            if ($realtime - release_time > 14 * write_period + 10 * read_period)
                fail($sformatf("flush took %0.1f ns", $realtime - release_time));
        end
    end

    // SEQUENCE
    task automatic drain();
        write_stop = 1;
        read_mask  = 8'hFF;
        #(40 * write_period + 40 * read_period);
        for (int count = 0; count < DEPTH / 4 && read_level != 0; count++)
            #(10 * read_period);
        #(10 * write_period + 10 * read_period);
        if (unmarked() != 0)
            fail($sformatf("%0d words taken and never read", unmarked()));
        expected.delete();
        if (!write_reset && !write_flushing && write_free != DEPTH)
            fail($sformatf("write_free %0d after the drain", write_free));
        if (!read_reset && !read_flushing && read_level != 0)
            fail($sformatf("read_level %0d after the drain", read_level));
        write_stop = 0;
    endtask

    task automatic pulse_reset(bit on_write, realtime length);
        if (on_write) write_reset_request = 1;
        else          read_reset_request  = 1;
        #(length);
        if (on_write) write_reset_request = 0;
        else          read_reset_request  = 0;
    endtask

    // Patterns with a rare, a frequent and an alternating beat, on both sides.
    localparam logic [7:0] MASKS [9] = '{8'hFF, 8'h55, 8'hAA, 8'h33, 8'h01, 8'hFE, 8'h80, 8'h7F, 8'h0F};

    int      pattern_words;
    int      sweep_events = 0;
    int      flush_events = 0;
    realtime offset;
    realtime period;
    realtime length;

    initial begin
        wait (selected);
        #(20 * write_period + 20 * read_period + 3.1ns);
        write_reset_request = 0;
        read_reset_request  = 0;
        #(60 * write_period + 60 * read_period);
        drain();

        // BACK-PRESSURE
        for (int w = 0; w < 9; w++)
            for (int r = 0; r < 9; r++) begin
                write_mask = MASKS[w];
                read_mask  = MASKS[r];
                #(100 * write_period + 100 * read_period);
            end
        pattern_words = words_read;
        drain();

        // CAPACITY
        // With the reader stopped the FIFO takes exactly its depth and the
        // two output stages, and says so on both sides.
        write_mask = 8'hFF;
        read_mask  = 8'h00;
        #((DEPTH + 40) * write_period + 40 * read_period);
        capacity_seen = expected.size();
        if (expected.size() != DEPTH + 2 || write_ready || write_free != 0 || read_level != DEPTH + 2 || !read_more)
            fail($sformatf("stopped reader: %0d words held, write_ready %b, write_free %0d, read_level %0d, read_more %b",
                           expected.size(), write_ready, write_free, read_level, read_more));
        drain();

        // ONE RESET AT EACH PHASE
        // Either reset asserts at each sixteenth of either clock's period,
        // with the writer offering in every cycle and the reader flowing or
        // stopped. Half the write resets also drop valid and raise it in the
        // first cycle after the release.
        for (int side = 0; side < 2; side++)
            for (int clock_ref = 0; clock_ref < 2; clock_ref++)
                for (int full = 0; full < 2; full++)
                    for (int k = 0; k < STEPS; k++) begin
                        write_mask = 8'hFF;
                        read_mask  = full ? 8'h00 : 8'h5B;
                        write_drop_in_reset = side == 0 && k % 2 == 1;
                        #(30 * write_period + 30 * read_period);
                        if (clock_ref == 0) begin
                            @(posedge write_clock);
                            period = write_period;
                        end else begin
                            @(posedge read_clock);
                            period = read_period;
                        end
                        #(period * (k + 0.5) / STEPS);
                        length = (k % 4) * period + 0.2ns;
                        pulse_reset(side == 0, length);
                        sweep_events++;
                        read_mask = 8'hFF;
                        #(30 * write_period + 30 * read_period);
                        drain();
                        write_drop_in_reset = 0;
                    end

        // A SECOND RESET INSIDE A FLUSH
        // A first reset releases, and a second of either side asserts a
        // quarter of a period later each time, through the whole flush and
        // past its end.
        for (int first = 0; first < 2; first++)
            for (int second = 0; second < 2; second++)
                for (int k = 0; k < 64; k++) begin
                    write_mask = 8'hFF;
                    read_mask  = 8'h6D;
                    #(30 * write_period + 30 * read_period);
                    @(posedge write_clock);
                    #(0.3ns);
                    pulse_reset(first == 0, 1.0ns);
                    if (first == 0) @(negedge write_reset);
                    else            @(negedge read_reset);
                    offset = k * (write_period + read_period) / 8.0 + 0.1ns;
                    #(offset);
                    pulse_reset(second == 0, ((k % 3) + 0.5) * (second == 0 ? write_period : read_period));
                    flush_events++;
                    #(30 * write_period + 30 * read_period);
                    drain();
                end

        if (offers_in_reset == 0 || first_offers == 0 || held_checks == 0 || window_takes == 0)
            fail($sformatf("sweep did not offer words in reset (%0d), in a first cycle (%0d), under back-pressure (%0d) or take one in a read reset (%0d)",
                           offers_in_reset, first_offers, held_checks, window_takes));
        $display("%s: periods %0.3f/%0.3f ns, phase %0.3f ns; %0d words in patterns, capacity %0d, %0d phase resets, %0d resets inside a flush; %0d words read, %0d dropped; %0d offers in reset, %0d in a first cycle, %0d taken in a read reset, %0d held beats checked; longest flush %0.1f ns; %0d failures",
                 name, write_period, read_period, read_phase, pattern_words, capacity_seen, sweep_events, flush_events,
                 words_read, words_dropped, offers_in_reset, first_offers, window_takes, held_checks, longest_flush, failures);
        if (failures != 0)
            $fatal(1, "FAILED %s", name);
        $display("PASS %s", name);
        $finish;
    end

endmodule
