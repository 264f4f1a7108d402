// Phase sweeps of output_rings: an engine reset at each phase of a link read run, a link reset at each phase of the engine clock and resets inside a flush.
`timescale 1ns/1ps
module rings_phases;

    localparam int RINGS = 6;
    localparam int STEPS = 16;              // assertion phases per clock period

    // SETTINGS
    string   name          = "rings_phases";
    realtime engine_period = 11.111ns;
    realtime link_period   = 6.667ns;
    realtime link_phase    = 0.0ns;
    int      rounds        = 4;
    bit      strict        = 0;             // refuse from the far reset's assertion
    int      failures      = 0;

    initial begin
        if ($value$plusargs("name=%s", name)) ;
        if ($value$plusargs("engine_period=%f", engine_period)) ;
        if ($value$plusargs("link_period=%f", link_period)) ;
        if ($value$plusargs("link_phase=%f", link_phase)) ;
        if ($value$plusargs("rounds=%d", rounds)) ;
        strict = $test$plusargs("strict");
    end

    task automatic fail(string message);
        if (failures < 20)
            $display("FAIL %s %0t: %s", name, $realtime, message);
        failures++;
    endtask

    // CLOCKS
    logic clock      = 0;
    logic link_clock = 0;

    initial forever #(engine_period / 2) clock = !clock;
    initial begin
        #(link_phase);
        forever #(link_period / 2) link_clock = !link_clock;
    end

    // RESETS
    logic       engine_reset_request = 1;
    logic       link_reset_request   = 1;
    logic [1:0] engine_chain;
    logic [1:0] link_chain;

    always @(posedge clock or posedge engine_reset_request)
        if (engine_reset_request) engine_chain <= 2'b11;
        else                      engine_chain <= {engine_chain[0], 1'b0};

    always @(posedge link_clock or posedge link_reset_request)
        if (link_reset_request) link_chain <= 2'b11;
        else                    link_chain <= {link_chain[0], 1'b0};

    wire reset      = engine_chain[1];
    wire link_reset = link_chain[1];

    // DUT
    logic             token_valid = 0;
    logic [2:0]       token_slot  = 0;
    logic [19:0]      token       = 0;
    logic             mark_valid  = 0;
    logic [2:0]       mark_slot   = 0;
    logic [1:0]       mark_kind   = 0;
    logic [47:0]      mark_data   = 0;
    logic             purge       = 0;
    logic [5:0]       ring_room;
    logic [5:0]       frame_ready;
    logic [5:0][6:0]  ring_level;
    logic             read_enable = 0;
    logic [2:0]       read_slot   = 0;
    logic [71:0]      read_data;
    logic [5:0]       flushing;

    output_rings dut (.*);

    // ENGINE SIDE
    // Each slot has a turn every sixth cycle and puts out a start, a token
    // or an end while its ring has room, as the loop does.
    int  engine_edge = 0;
    bit  slot_open [RINGS];
    int  slot_left [RINGS];
    int  turn;

    // A link reset window runs from the reset's assertion to the first
    // engine edge that finds no room.
    bit  room_window = 0;
    int  room_edges  = 0;
    int  room_edges_most = 0;
    int  room_events = 0;

    always @(posedge link_reset) begin
        room_window = 1;
        room_edges  = 0;
        room_events++;
    end

    always @(posedge clock) begin
        if (reset && ring_room != 0)
            fail($sformatf("ring_room %b in engine reset", ring_room));
        if (room_window) begin
            if (ring_room == 0) begin
                room_window = 0;
            end else begin
                room_edges++;
                if (room_edges > room_edges_most)
                    room_edges_most = room_edges;
                if (strict)
                    fail($sformatf("ring_room %b %0d engine edges into a link reset", ring_room, room_edges));
            end
        end

        engine_edge++;
        token_valid <= 0;
        mark_valid  <= 0;
        if (reset) begin
            for (int r = 0; r < RINGS; r++)
                slot_open[r] = 0;
        end else begin
            turn = engine_edge % RINGS;
            if (ring_room[turn]) begin
                if (!slot_open[turn]) begin
                    slot_open[turn] = 1;
                    slot_left[turn] = $urandom_range(150, 30);
                    mark_valid <= 1;
                    mark_slot  <= 3'(turn);
                    mark_kind  <= 2'd1;
                    mark_data  <= 48'(engine_edge);
                end else if (slot_left[turn] > 0) begin
                    slot_left[turn]--;
                    token_valid <= 1;
                    token_slot  <= 3'(turn);
                    token       <= 20'(engine_edge);
                end else begin
                    slot_open[turn] = 0;
                    mark_valid <= 1;
                    mark_slot  <= 3'(turn);
                    mark_kind  <= 2'd2;
                    mark_data  <= '0;
                end
            end
        end
    end

    // LINK SIDE
    // The reader takes a ready ring no sooner than seven cycles after its
    // last read, reads ring_level entries in one run of read_enable, and
    // leaves an idle cycle after each run. A run goes on through a flush, as
    // the framer's does.
    int  reading_ring = -1;
    int  reading_left = 0;
    int  since_read [RINGS];
    int  pick;
    logic flushing_before = 0;

    // A read issued at one edge is made at the next, and its entry, with
    // bit 67 clear when it was made, is sampled two edges after that.
    bit      issued [1:3];
    int      issued_ring [1:3];
    bit      made_in_flush [2:3];
    bit      made_after_reset [2:3];
    int      made_edge [2:3];
    int      link_edge = 0;
    bit      now_in_flush;
    bit      now_after_reset;

    // An engine reset window runs from the reset's assertion until the link
    // side's flush has come and gone.
    bit      read_window = 0;
    bit      read_window_flushed = 0;
    int      window_start_edge;
    int      window_reads = 0;
    int      window_reads_most = 0;
    int      window_last_most = 0;
    int      read_events = 0;
    int      flush_events = 0;
    int      reads_made = 0;
    int      reads_dropped = 0;

    initial
        for (int r = 0; r < RINGS; r++)
            since_read[r] = 100;

    // ENTRIES
    // Every entry made is checked for its place in its ring: a start, token
    // entries, an end, and a start again. Token values are the engine edge
    // of their write, so an entry left from an earlier lap of the ring or
    // from before a flush shows as a value that does not grow.
    int entry_state [RINGS];            // 0 a start is due, 1 in a segment
    int last_token  [RINGS];

    initial
        for (int r = 0; r < RINGS; r++) begin
            entry_state[r] = 0;
            last_token[r]  = 0;
        end

    task automatic check_entry(int r, logic [71:0] entry);
        int count;
        case (entry[71:70])
            2'd1: begin
                if (entry_state[r] != 0)
                    fail($sformatf("ring %0d: start entry inside a segment", r));
                entry_state[r] = 1;
            end
            2'd0: begin
                count = int'(entry[69:68]);
                if (entry_state[r] != 1)
                    fail($sformatf("ring %0d: tokens entry %h outside a segment", r, entry));
                if (count == 0)
                    fail($sformatf("ring %0d: tokens entry %h with no token", r, entry));
                for (int k = 0; k < count; k++) begin
                    if (int'(entry[20*k +: 20]) <= last_token[r])
                        fail($sformatf("ring %0d: token %0d after token %0d", r, entry[20*k +: 20], last_token[r]));
                    last_token[r] = int'(entry[20*k +: 20]);
                end
            end
            2'd2: begin
                if (entry_state[r] != 1)
                    fail($sformatf("ring %0d: end entry outside a segment", r));
                entry_state[r] = 0;
            end
            default: fail($sformatf("ring %0d: entry %h of kind 3", r, entry));
        endcase
    endtask

    always @(posedge reset) begin
        read_window         = 1;
        read_window_flushed = 0;
        window_start_edge   = link_edge;
        window_reads        = 0;
        read_events++;
    end

    always @(posedge link_clock) begin
        link_edge++;
        if (link_reset && frame_ready != 0)
            fail($sformatf("frame_ready %b in link reset", frame_ready));

        // the read issued an edge ago is made at this edge
        now_in_flush    = flushing[0] || flushing_before;
        now_after_reset = read_window;

        // the entry of the read made two edges ago
        if (issued[3] && !link_reset) begin
            if (!read_data[67]) begin
                reads_made++;
                check_entry(issued_ring[3], read_data);
                if (made_in_flush[3])
                    fail("read made in the second cycle of a flush or later");
                if (made_after_reset[3]) begin
                    window_reads++;
                    if (window_reads > window_reads_most)
                        window_reads_most = window_reads;
                    if (made_edge[3] - window_start_edge > window_last_most)
                        window_last_most = made_edge[3] - window_start_edge;
                    if (strict)
                        fail($sformatf("read made %0d link edges into an engine reset", made_edge[3] - window_start_edge));
                end
            end else begin
                reads_dropped++;
            end
        end

        if (read_window && flushing[0])
            read_window_flushed = 1;
        if (read_window && read_window_flushed && !flushing[0])
            read_window = 0;
        // after a flush every ring starts again with a start entry
        if (!flushing[0] && flushing_before)
            for (int r = 0; r < RINGS; r++)
                entry_state[r] = 0;
        flushing_before = flushing[0];

        issued_ring[3]      = issued_ring[2];
        issued_ring[2]      = issued_ring[1];
        issued_ring[1]      = int'(read_slot);
        issued[3]           = issued[2];
        made_in_flush[3]    = made_in_flush[2];
        made_after_reset[3] = made_after_reset[2];
        made_edge[3]        = made_edge[2];
        issued[2]           = issued[1];
        made_in_flush[2]    = now_in_flush;
        made_after_reset[2] = now_after_reset;
        made_edge[2]        = link_edge;
        issued[1]           = read_enable;

        for (int r = 0; r < RINGS; r++)
            since_read[r]++;

        read_enable <= 0;
        if (link_reset) begin
            reading_ring = -1;
            issued[1]    = 0;
            issued[2]    = 0;
            issued[3]    = 0;
        end else if (read_enable && reading_left == 0) begin
            // idle cycle after a run
        end else if (reading_ring >= 0) begin
            read_enable <= 1;
            read_slot   <= 3'(reading_ring);
            since_read[reading_ring] = 0;
            reading_left--;
            if (reading_left == 0)
                reading_ring = -1;
        end else if (flushing == 0) begin
            pick = $urandom_range(RINGS - 1);
            for (int k = 0; k < RINGS; k++) begin
                int r;
                r = (pick + k) % RINGS;
                if (frame_ready[r] && since_read[r] >= 7 && ring_level[r] != 0) begin
                    reading_ring = r;
                    reading_left = int'(ring_level[r]);
                    break;
                end
            end
        end
    end

    // FLUSH LENGTH
    // The rings are usable again within 14 engine and 10 link periods of the
    // later release, and ring_room is registered, so it may rise one engine
    // cycle after that.
    realtime release_time;
    realtime longest_flush = 0;
    bit      measuring = 0;

    always @(negedge reset or negedge link_reset) begin
        release_time = $realtime;
        measuring    = 1;
    end

    always @(posedge clock) begin
        if (measuring && !reset && !link_reset && flushing == 0 && ring_room != 0) begin
            measuring = 0;
            if ($realtime - release_time > longest_flush)
                longest_flush = $realtime - release_time;
            if ($realtime - release_time > 15 * engine_period + 10 * link_period)
                fail($sformatf("rings usable %0.1f ns after the release", $realtime - release_time));
        end
    end

    task automatic pulse_reset(bit on_engine, realtime length);
        if (on_engine) engine_reset_request = 1;
        else           link_reset_request   = 1;
        #(length);
        if (on_engine) engine_reset_request = 0;
        else           link_reset_request   = 0;
    endtask

    // SEQUENCE
    // Each round asserts an engine reset at every sixteenth of the link
    // period after an edge inside a read run, and a link reset at every
    // sixteenth of the engine period, each held for the shortest time that
    // its synchronizer gives or a few cycles longer.
    initial begin
        for (int r = 0; r < RINGS; r++)
            slot_open[r] = 0;
        #(20 * engine_period + 20 * link_period + 2.3ns);
        engine_reset_request = 0;
        link_reset_request   = 0;
        #(200 * engine_period);

        for (int round = 0; round < rounds; round++)
            for (int k = 0; k < STEPS; k++) begin
                wait (read_enable);
                @(posedge link_clock);
                #(link_period * (k + 0.5) / STEPS);
                engine_reset_request = 1;
                #((round % 3) * engine_period + 0.1ns);
                engine_reset_request = 0;
                #(300 * engine_period);

                @(posedge clock);
                #(engine_period * (k + 0.5) / STEPS);
                link_reset_request = 1;
                #((round % 3) * link_period + 0.1ns);
                link_reset_request = 0;
                #(300 * engine_period);
            end

        // A first reset of either domain releases, and a second of either
        // asserts an eighth of the two periods later each time, through the
        // whole flush and past its end.
        for (int first = 0; first < 2; first++)
            for (int second = 0; second < 2; second++)
                for (int k = 0; k < 48; k++) begin
                    @(posedge clock);
                    #(0.3ns);
                    pulse_reset(first == 0, 1.0ns);
                    if (first == 0) @(negedge reset);
                    else            @(negedge link_reset);
                    #(k * (engine_period + link_period) / 8.0 + 0.1ns);
                    pulse_reset(second == 0, ((k % 3) + 0.5) * (second == 0 ? engine_period : link_period));
                    flush_events++;
                    #(300 * engine_period);
                end

        if (read_events == 0 || room_events == 0 || reads_made == 0)
            fail("no reset met a read run or a writing engine");
        $display("%s: periods %0.3f/%0.3f ns, phase %0.3f ns; %0d engine resets, %0d link resets; %0d reads made, %0d dropped; at most %0d reads made after an engine reset asserted, the last %0d link edges after it; ring_room high at most %0d engine edges into a link reset; %0d resets inside a flush, longest flush %0.1f ns; %0d failures",
                 name, engine_period, link_period, link_phase, read_events, room_events, reads_made, reads_dropped,
                 window_reads_most, window_last_most, room_edges_most, flush_events, longest_flush, failures);
        if (failures != 0)
            $fatal(1, "FAILED %s", name);
        $display("PASS %s", name);
        $finish;
    end

endmodule
