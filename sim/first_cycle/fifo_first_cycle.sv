// First-cycle test of one dc_fifo instance across resets of either side.
`timescale 1ns/1ps
module fifo_first_cycle;

    parameter int WIDTH      = 36;
    parameter int DEPTH_LOG2 = 9;
    parameter string BENCH = "";

    localparam int DEPTH      = 1 << DEPTH_LOG2;
    // A word carries the event number in its top bits when the FIFO is wide
    // enough. A narrow FIFO carries the sequence alone, so its order is
    // checked modulo 2^WIDTH.
    localparam int EVENT_BITS = WIDTH >= 24 ? 12 : 0;

    // The read side may still offer a word until the flush level reaches
    // it. The level rises at the first write edge of a write reset and
    // takes up to three read edges to cross. The write side keeps
    // write_ready for up to four write edges of a read reset, until the
    // request has crossed, and every word that it takes then is dropped.
    // The request reaches the first synchronizer flop within one write
    // period, so a flop that misses it at the first edge takes it at the
    // second, and two more edges pass before write_ready is low.
    localparam int READ_WINDOW = 3;
    localparam int FAR_WINDOW  = 4;

    // SETTINGS
    string   name         = "fifo";
    realtime write_period = 10.0ns;
    realtime read_period  = 10.0ns;
    realtime read_phase   = 0.0ns;
    int      events       = 120;
    int      failures     = 0;

    initial begin
        if ($value$plusargs("name=%s", name)) ;
        if ($value$plusargs("write_period=%f", write_period)) ;
        if ($value$plusargs("read_period=%f", read_period)) ;
        if ($value$plusargs("read_phase=%f", read_phase)) ;
        if ($value$plusargs("events=%d", events)) ;
    end

    // One binary holds every variant, and +bench= picks the one that runs.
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
    // Each reset asserts at once and releases two edges after its request
    // falls, as the top level's synchronizers do. release_next is high in
    // the cycle before the first cycle out of reset.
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
    logic [WIDTH-1:0]    write_data;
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
    // Every word taken goes into the queue. A reset of either side marks the
    // words taken before it, which its flush may remove, and the read side
    // skips only marked words. A word taken after a reset asserted is never
    // marked by it, so a flush that drops such a word fails the test, except
    // for the words of the first write edges of a read reset, which are
    // marked as they are taken. Marked words are purged while the read side
    // flushes, so none can come out afterwards.
    typedef struct {
        logic [WIDTH-1:0] data;
        bit               droppable;
    } entry_t;

    entry_t expected [$];
    int     words_written = 0;
    int     words_read    = 0;
    int     words_dropped = 0;

    // CONTROL FROM THE SEQUENCE
    int  event_index  = 0;
    int  write_stall  = 0;      // percent of cycles without valid
    int  read_stall   = 0;      // percent of cycles without ready
    bit  write_rise   = 0;      // valid low in reset, raised in the first cycle after
    bit  read_rise    = 0;
    bit  write_stop   = 0;

    // WRITE SIDE
    int unsigned write_sequence = 0;
    logic [DEPTH_LOG2:0] write_free_before = 0;
    bit        write_first_cycle     = 0;
    bit        write_wait_first      = 0;
    logic [WIDTH-1:0] first_offer;
    int        write_edges_since_read_reset = 1000;
    bit        write_side_flushed    = 1;

    assign write_data = WIDTH'(write_sequence) | (EVENT_BITS == 0 ? '0 : WIDTH'(event_index) << (WIDTH - EVENT_BITS));

    int        far_offers    = 0;       // words offered in the first four write edges of a read reset
    int        far_open      = 0;       // of those, with room in the FIFO before the reset
    int        far_taken     = 0;       // words taken from a read reset to its flush
    logic [DEPTH_LOG2:0] free_at_read_reset = 0;

    always @(posedge read_reset) begin
        write_edges_since_read_reset = 0;
        write_side_flushed = 0;
        free_at_read_reset = write_free_before;
    end

    always @(posedge write_reset or posedge read_reset)
        foreach (expected[i]) expected[i].droppable = 1;

    always @(posedge write_clock) begin
        // checks at this edge
        if (write_ready && write_reset)
            fail("write_ready high in write reset");
        if (write_ready && write_flushing)
            fail("write_ready high while write_flushing");
        if (write_ready && read_reset && write_edges_since_read_reset >= FAR_WINDOW)
            fail($sformatf("write_ready high %0d write edges into a read reset", write_edges_since_read_reset + 1));
        if (write_ready && !write_side_flushed && write_edges_since_read_reset >= FAR_WINDOW)
            fail($sformatf("write_ready high %0d write edges after a read reset, before the flush",
                           write_edges_since_read_reset + 1));
        if (write_valid && write_edges_since_read_reset < 4) begin
            far_offers++;
            if (free_at_read_reset != 0)
                far_open++;
        end
        if (write_valid && write_ready && !write_side_flushed)
            far_taken++;
        write_free_before = write_free;
        if (write_first_cycle && write_ready)
            fail("write_ready high in the first cycle after the write reset");
        if (!write_flushing && !write_reset && write_ready != (write_free != 0))
            fail($sformatf("write_free %0d with write_ready %b", write_free, write_ready));

        write_edges_since_read_reset++;
        if (write_flushing)
            write_side_flushed = 1;

        if (write_valid && write_ready) begin
            if (write_wait_first && write_data != first_offer)
                fail($sformatf("first word taken %h, offered first %h", write_data, first_offer));
            write_wait_first = 0;
            expected.push_back('{data: write_data, droppable: !write_side_flushed});
            words_written++;
            write_sequence <= write_sequence + 1'b1;
        end

        // first-cycle offer
        write_first_cycle <= write_release_next;
        if (write_release_next) begin
            write_valid      <= !write_stop;
            write_wait_first <= !write_stop;
            first_offer      <= write_data;
        end else if (write_reset && write_rise) begin
            write_valid <= 0;
        end else if (!write_valid || write_ready) begin
            write_valid <= !write_stop && $urandom_range(99) >= write_stall;
        end
    end

    // READ SIDE
    bit read_first_cycle = 0;
    int read_edges_since_write_reset = 1000;
    bit read_side_flushed = 1;
    entry_t head;

    realtime write_reset_time;

    always @(posedge write_reset) begin
        read_edges_since_write_reset = 0;
        read_side_flushed = 0;
        write_reset_time = $realtime;
    end

    // READY AT EDGES
    // write_ready may change only at a write edge or as the write reset
    // asserts, so every flop of the writer sees the same value.
    realtime write_edge_time = -1.0;

    always @(posedge write_clock) write_edge_time = $realtime;

    always @(write_ready)
        if (selected && $realtime > 0 && !write_reset && $realtime != write_edge_time)
            fail("write_ready changed between write edges");

    always @(posedge read_clock) begin
        if (read_valid && read_reset)
            fail("read_valid high in read reset");
        if (read_valid && read_flushing)
            fail("read_valid high while read_flushing");
        if (read_valid && !read_side_flushed && $realtime - write_reset_time > write_period + READ_WINDOW * read_period)
            fail($sformatf("read_valid high %0d read edges after a write reset, before the flush",
                           read_edges_since_write_reset + 1));
        if (read_first_cycle && read_valid)
            fail("read_valid high in the first cycle after the read reset");
        if (read_level > DEPTH + 2)
            fail($sformatf("read_level %0d", read_level));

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

        read_first_cycle <= read_release_next;
        if (read_release_next)
            read_ready <= 1;
        else if (read_reset && read_rise)
            read_ready <= 0;
        else
            read_ready <= $urandom_range(99) >= read_stall;
    end

    // FLUSH LENGTH
    // Both sides must take words again within 14 write and 10 read periods
    // of the later release.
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
    int      kind;
    int      counts [3] = '{0, 0, 0};
    realtime hold;

    task automatic drain();
        write_stop = 1;
        read_stall = 0;
        #(40 * write_period + 40 * read_period);
        for (int wait_count = 0; wait_count < DEPTH / 8 && read_level != 0; wait_count++)
            #(10 * read_period);
        #(10 * write_period + 10 * read_period);
        if (expected.size() != 0 && !expected[0].droppable)
            fail($sformatf("%0d words taken and never read, first %h", expected.size(), expected[0].data));
        expected.delete();
        if (!write_reset && !write_flushing && write_free != DEPTH)
            fail($sformatf("write_free %0d after the drain", write_free));
        if (!read_reset && !read_flushing && read_level != 0)
            fail($sformatf("read_level %0d after the drain", read_level));
        write_stop = 0;
    endtask

    initial begin
        wait (selected);
        #(20 * write_period + 20 * read_period + 7.3ns);
        write_reset_request = 0;
        read_reset_request  = 0;
        #(60 * write_period + 60 * read_period);
        drain();

        for (int e = 1; e <= events; e++) begin
            event_index = e;
            kind        = e % 3;
            counts[kind]++;
            write_rise  = $urandom_range(1);
            read_rise   = $urandom_range(1);

            // traffic, sometimes with the reader stopped so that words stand
            // in the FIFO when the reset comes
            write_stall = $urandom_range(2) == 0 ? 0 : $urandom_range(60);
            read_stall  = $urandom_range(2) == 0 ? 100 : $urandom_range(60);
            #($urandom_range(400, 30) * 1ns + $urandom_range(999) * 1ps);

            // reset, alone or both. A read reset alone asserts at a phase of
            // the write clock that steps through the period from one event
            // to the next, with words offered and, in most events, room.
            write_stall = 0;
            read_stall  = 0;
            if (kind != 1) write_reset_request = 1;
            if (kind == 1) begin
                #(20 * read_period);
                @(posedge write_clock);
                #(write_period * ((e * 7) % 20 + 0.5) / 20.0);
            end else begin
                #($urandom_range(3) * 1ns + $urandom_range(999) * 1ps);
            end
            if (kind != 0) read_reset_request = 1;
            hold = $urandom_range(40, 1) * 1ns + $urandom_range(999) * 1ps;
            #(hold);
            write_reset_request = 0;
            #($urandom_range(kind == 2 ? 30 : 0) * 1ns + $urandom_range(999) * 1ps);
            read_reset_request = 0;

            #(30 * write_period + 30 * read_period);
            drain();
        end

        if (far_open == 0)
            fail("no word offered with room in the first write edges of a read reset");
        $display("%s: %0d write, %0d read, %0d both resets; periods %0.3f/%0.3f ns, phase %0.3f ns; %0d words, %0d dropped by flushes, longest flush %0.1f ns; %0d offers in the first four write edges of a read reset, %0d with room, %0d taken before the flush; %0d failures",
                 name, counts[0], counts[1], counts[2], write_period, read_period, read_phase,
                 words_read, words_dropped, longest_flush, far_offers, far_open, far_taken, failures);
        if (failures != 0)
            $fatal(1, "FAILED %s", name);
        $display("PASS %s", name);
        $finish;
    end

endmodule
