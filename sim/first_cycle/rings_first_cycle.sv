// First-cycle test of output_rings across engine-domain and link-domain resets.
`timescale 1ns/1ps
module rings_first_cycle;

    localparam int RINGS    = 6;
    localparam int SEGMENTS = 4096;

    // SETTINGS
    string   name          = "rings";
    realtime engine_period = 11.111ns;
    realtime link_period   = 6.667ns;
    realtime link_phase    = 0.0ns;
    int      events        = 60;
    int      failures      = 0;
    string   bench;

    initial begin
        if ($value$plusargs("name=%s", name)) ;
        if ($value$plusargs("engine_period=%f", engine_period)) ;
        if ($value$plusargs("link_period=%f", link_period)) ;
        if ($value$plusargs("link_phase=%f", link_phase)) ;
        if ($value$plusargs("events=%d", events)) ;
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

    wire reset                = engine_chain[1];
    wire link_reset           = link_chain[1];
    wire engine_release_next  = engine_chain[1] && !engine_chain[0];
    wire link_release_next    = link_chain[1] && !link_chain[0];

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
    logic             read_enable;
    logic [2:0]       read_slot   = 0;
    logic [71:0]      read_data;
    logic [5:0]       flushing;

    output_rings dut (.*);

    // SEGMENTS
    // Token i of segment n is {ring, n mod 64, i}. A segment is threatened
    // when a flush may cut it: an engine reset or the engine side's flush
    // start while it is not yet read whole. A threatened segment may stop
    // anywhere, but nothing of it may come after the link side's flush.
    // Every other segment must arrive whole, exactly once and in order.
    int  segment_ring   [SEGMENTS];
    int  segment_length [SEGMENTS];
    int  segment_edge   [SEGMENTS];
    bit  threatened     [SEGMENTS];
    bit  given          [SEGMENTS];
    int  read_state     [SEGMENTS];     // 0 none, 1 started, 2 whole
    bit  cut_seen       [SEGMENTS];     // threatened and the link side has flushed since
    int  next_segment = 0;

    // ENGINE SIDE
    // One slot has its turn each cycle and puts out a start, a token or an
    // end when its ring has room. In the first cycle after either release a
    // start is also offered for an idle ring whatever its room says, as a
    // mark already on its way through the loop would be. A slot's next item
    // then waits a whole turn, because the rings' ordering of a start before
    // its own end relies on the loop's six-cycle turns.
    int  slot_segment [RINGS];
    int  last_emit    [RINGS];          // a slot's items are a whole turn apart
    int  slot_sent    [RINGS];          // tokens sent, -1 before the start
    bit  slot_open    [RINGS];
    int  engine_edge  = 0;
    bit  engine_stop  = 0;
    bit  engine_first_cycle = 0;
    bit  link_release_pending = 0;
    int  turn;
    int  injected = 0;
    bit  offered;
    int  quiet_ring = -1;             // starts nothing, so that a ring is idle at a reset
    bit  first_cycle_segment [SEGMENTS];
    int  flush_starts = 0;

    always @(posedge link_clock)
        if (link_release_next) link_release_pending = 1;

    task automatic threaten_open(int before_edge);
        for (int n = 0; n < next_segment; n++)
            if (given[n] && read_state[n] != 2 && segment_edge[n] < before_edge)
                threatened[n] = 1;
    endtask

    always @(posedge reset) begin
        threaten_open(1 << 30);
        for (int r = 0; r < RINGS; r++)
            slot_open[r] = 0;
    end

    function automatic int new_segment(int ring, int length);
        int n;
        n = next_segment;
        next_segment++;
        segment_ring[n]   = ring;
        segment_length[n] = length;
        segment_edge[n]   = engine_edge;
        threatened[n]     = 0;
        given[n]          = 1;
        read_state[n]     = 0;
        cut_seen[n]       = 0;
        first_cycle_segment[n] = 0;
        return n;
    endfunction

    // With +far_resets the rings must also refuse from the moment the other
    // domain's reset asserts: no room in a link reset and no frame offered
    // in an engine reset.
    bit far_resets = 0;

    initial far_resets = $test$plusargs("far_resets");

    always @(posedge clock) begin
        if (reset && ring_room != 0)
            fail($sformatf("ring_room %b in engine reset", ring_room));
        if (far_resets && link_reset && ring_room != 0)
            fail($sformatf("ring_room %b in link reset", ring_room));
        if (engine_first_cycle && ring_room != 0)
            fail($sformatf("ring_room %b in the first cycle after the engine reset", ring_room));

        // The engine side's own flush start, taken from the rings, decides
        // which open segments it cuts. A mark given one edge earlier is
        // already in the rings' input register and survives.
        if (!reset && dut.flush_start) begin
            flush_starts++;
            threaten_open(engine_edge - 1);
        end

        engine_edge++;
        engine_first_cycle <= engine_release_next;
        token_valid <= 0;
        mark_valid  <= 0;

        offered = 0;
        if (!reset && (engine_release_next || link_release_pending) && !engine_stop)
            offer_first_cycle(offered);
        link_release_pending = 0;

        if (reset || offered) begin
            // the loop holds nothing through its reset
        end else begin
            turn = engine_edge % RINGS;
            if (ring_room[turn] && engine_edge - last_emit[turn] >= RINGS) begin
                last_emit[turn] = engine_edge;
                if (!slot_open[turn]) begin
                    if (!engine_stop && turn != quiet_ring && $urandom_range(3) != 0) begin
                        slot_segment[turn] = new_segment(turn, $urandom_range(3) == 0 ? $urandom_range(120) : $urandom_range(30));
                        slot_sent[turn]    = 0;
                        slot_open[turn]    = 1;
                        mark_valid <= 1;
                        mark_slot  <= 3'(turn);
                        mark_kind  <= 2'd1;
                        mark_data  <= {29'h0, 3'(turn), 16'(slot_segment[turn])};
                    end
                end else if (slot_sent[turn] < segment_length[slot_segment[turn]]) begin
                    token_valid <= 1;
                    token_slot  <= 3'(turn);
                    token       <= {3'(turn), 6'(slot_segment[turn]), 11'(slot_sent[turn])};
                    slot_sent[turn]++;
                end else begin
                    mark_valid <= 1;
                    mark_slot  <= 3'(turn);
                    mark_kind  <= 2'd2;
                    mark_data  <= {42'h0, 6'(slot_segment[turn])};
                    slot_open[turn] = 0;
                end
            end
        end
    end

    // The first engine cycle after either release: a start for the first
    // idle ring, offered in the cycle itself.
    task automatic offer_first_cycle(output bit done);
        int r;
        done = 0;
        for (r = 0; r < RINGS; r++)
            if (!slot_open[r])
                break;
        if (r == RINGS)
            return;
        if (quiet_ring >= 0 && !slot_open[quiet_ring])
            r = quiet_ring;
        quiet_ring = -1;
        last_emit[r]    = engine_edge;
        slot_segment[r] = new_segment(r, $urandom_range(40));
        first_cycle_segment[slot_segment[r]] = 1;
        slot_sent[r]    = 0;
        slot_open[r]    = 1;
        injected++;
        mark_valid <= 1;
        mark_slot  <= 3'(r);
        mark_kind  <= 2'd1;
        mark_data  <= {29'h0, 3'(r), 16'(slot_segment[r])};
        done = 1;
    endtask

    // LINK SIDE
    // The reader takes a ready ring no sooner than seven cycles after its
    // last read and reads as many entries as ring_level shows, as the framer
    // does. In the first cycle after a link release it also issues a read,
    // which must be ignored.
    int  reading_ring = -1;
    int  reading_left = 0;
    int  since_read [RINGS];
    bit  issued = 0;
    int  issued_ring;
    bit  link_first_cycle = 0;
    int  current [RINGS];
    int  expected_token [RINGS];
    bit  flushing_before = 0;
    int  link_flushes = 0;
    int  entries_read = 0;
    int  first_cycle_reads = 0;
    int  pick;

    initial
        for (int r = 0; r < RINGS; r++) begin
            since_read[r] = 100;
            current[r]    = -1;
        end

    task automatic check_entry(int r, logic [71:0] entry);
        int n;
        int count;
        logic [19:0] value;
        entries_read++;
        case (entry[71:70])
            2'd1: begin
                n = int'(entry[15:0]);
                if (entry[18:16] != 3'(r) || n >= next_segment || !given[n] || segment_ring[n] != r) begin
                    fail($sformatf("ring %0d: start entry %h of no segment of this ring", r, entry));
                    return;
                end
                if (current[r] >= 0 && !threatened[current[r]])
                    fail($sformatf("ring %0d: segment %0d starts before segment %0d ended", r, n, current[r]));
                if (read_state[n] != 0)
                    fail($sformatf("ring %0d: segment %0d started twice", r, n));
                if (cut_seen[n])
                    fail($sformatf("ring %0d: segment %0d read after the flush that cut it", r, n));
                for (int m = 0; m < n; m++)
                    if (segment_ring[m] == r && read_state[m] == 0 && !threatened[m])
                        fail($sformatf("ring %0d: segment %0d skipped", r, m));
                read_state[n]     = 1;
                current[r]        = n;
                expected_token[r] = 0;
            end
            2'd0: begin
                n = current[r];
                count = int'(entry[69:68]);
                if (n < 0) begin
                    fail($sformatf("ring %0d: tokens entry %h outside a segment", r, entry));
                    return;
                end
                if (cut_seen[n])
                    fail($sformatf("ring %0d: tokens of segment %0d after the flush that cut it", r, n));
                if (count == 0 || (count < 3 && expected_token[r] + count != segment_length[n]))
                    fail($sformatf("ring %0d: segment %0d tokens entry with count %0d at token %0d of %0d",
                                   r, n, count, expected_token[r], segment_length[n]));
                for (int k = 0; k < count; k++) begin
                    value = entry[20*k +: 20];
                    if (value != {3'(r), 6'(n), 11'(expected_token[r])})
                        fail($sformatf("ring %0d: token %h, expected segment %0d token %0d", r, value, n, expected_token[r]));
                    expected_token[r]++;
                end
            end
            2'd2: begin
                n = current[r];
                if (n < 0) begin
                    fail($sformatf("ring %0d: end entry %h outside a segment", r, entry));
                    return;
                end
                if (cut_seen[n])
                    fail($sformatf("ring %0d: end of segment %0d after the flush that cut it", r, n));
                if (entry[5:0] != 6'(n) || expected_token[r] != segment_length[n])
                    fail($sformatf("ring %0d: end %h of segment %0d after %0d of %0d tokens",
                                   r, entry, n, expected_token[r], segment_length[n]));
                read_state[n] = 2;
                current[r]    = -1;
            end
            default: fail($sformatf("ring %0d: entry %h of kind 3", r, entry));
        endcase
    endtask

    // Reads issued while the rings flush must be ignored, so the reader
    // issues them at random then. They follow flushing itself, because a
    // read set up from an edge cannot know whether the next edge still
    // flushes.
    bit reader_pause = 0;
    bit flush_read   = 0;
    logic model_read_enable = 0;

    always @(posedge link_clock)
        flush_read <= $urandom_range(1);

    assign read_enable = model_read_enable || (flush_read && flushing[0]);

    // A read set up at one edge is registered by the rings at the next, made
    // in the following cycle and its entry leaves the block RAM's output
    // register, so it is checked three edges after that. An entry that a
    // flush kept the ring from reading comes back with bit 67 set.
    bit [2:0] read_taken = '0;
    int       read_taken_ring [3];
    int cut_current [$];

    always @(posedge link_clock) begin
        if (far_resets && reset && frame_ready != 0)
            fail($sformatf("frame_ready %b in engine reset", frame_ready));
        if (link_reset && (frame_ready != 0 || flushing != '1 || ring_level != 0))
            fail($sformatf("in link reset frame_ready %b flushing %b ring_level %h", frame_ready, flushing, ring_level));
        if (link_first_cycle && (frame_ready != 0 || flushing != '1))
            fail($sformatf("first cycle after the link reset: frame_ready %b flushing %b", frame_ready, flushing));
        if (flushing != 0 && flushing != '1)
            fail($sformatf("flushing %b not all equal", flushing));
        if (flushing != 0 && frame_ready != 0)
            fail($sformatf("frame_ready %b while flushing", frame_ready));

        if (read_taken[2] && !read_data[67])
            check_entry(read_taken_ring[2], read_data);
        read_taken         = {read_taken[1:0], issued && flushing == 0};
        read_taken_ring[2] = read_taken_ring[1];
        read_taken_ring[1] = read_taken_ring[0];
        read_taken_ring[0] = issued_ring;
        if (issued)
            since_read[issued_ring] = -1;
        issued = 0;

        // A flush ends every segment being read, and once it is over nothing
        // of a segment that it cut may come.
        if (flushing[0] && !flushing_before) begin
            link_flushes++;
            for (int r = 0; r < RINGS; r++)
                if (current[r] >= 0) begin
                    cut_current.push_back(current[r]);
                    current[r] = -1;
                end
            reading_ring = -1;
            read_taken   = '0;
        end
        if (!flushing[0] && flushing_before) begin
            foreach (cut_current[i])
                if (!threatened[cut_current[i]])
                    fail($sformatf("segment %0d cut by a flush that should have spared it", cut_current[i]));
            cut_current.delete();
            for (int n = 0; n < next_segment; n++)
                if (threatened[n] && read_state[n] != 2)
                    cut_seen[n] = 1;
        end
        flushing_before = flushing[0];

        for (int r = 0; r < RINGS; r++)
            since_read[r]++;

        link_first_cycle <= link_release_next;
        model_read_enable <= 0;
        if (link_release_next) begin
            model_read_enable <= 1;
            read_slot   <= 3'($urandom_range(RINGS - 1));
            first_cycle_reads++;
        end else if (link_reset || flushing != 0) begin
            read_slot   <= 3'($urandom_range(RINGS - 1));
        end else if (reader_pause) begin
            // rings fill up, so a flush meets full rings
        end else if (flush_read && flushing[0]) begin
            // a read run of the flush ends first, as the rings require an
            // idle cycle between runs
        end else if (reading_ring >= 0 && reading_left > 0) begin
            model_read_enable <= 1;
            read_slot   <= 3'(reading_ring);
            issued      = 1;
            issued_ring = reading_ring;
            reading_left--;
            if (reading_left == 0)
                reading_ring = -1;
        end else if (reading_ring < 0) begin
            pick = $urandom_range(RINGS - 1);
            for (int k = 0; k < RINGS; k++) begin
                int r;
                r = (pick + k) % RINGS;
                if (frame_ready[r] && since_read[r] >= 7 && ring_level[r] != 0) begin
                    reading_ring = r;
                    reading_left = ring_level[r] > 30 ? 30 : int'(ring_level[r]);
                    break;
                end
            end
        end
    end

    // FLUSH LENGTH
    // The rings must be usable within 14 engine and 10 link periods of the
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

    // SEQUENCE
    int kind;
    int counts [3] = '{0, 0, 0};
    int whole = 0;
    int cut_segments = 0;
    int first_cycle_whole = 0;

    // A ring offers a segment's last frame only once its end entry has
    // crossed, a few cycles after the end mark, so the rings count as idle
    // only when three polls in a row find nothing.
    task automatic drain();
        int idle_polls;
        engine_stop = 1;
        idle_polls  = 0;
        for (int wait_count = 0; wait_count < 400; wait_count++) begin
            bit busy;
            busy = 0;
            for (int r = 0; r < RINGS; r++)
                busy = busy || slot_open[r] || ring_level[r] != 0 || current[r] >= 0;
            idle_polls = busy ? 0 : idle_polls + 1;
            if (idle_polls == 3)
                break;
            #(10 * engine_period);
        end
        #(20 * engine_period);
        for (int n = 0; n < next_segment; n++)
            if (given[n] && !threatened[n] && read_state[n] != 2)
                fail($sformatf("segment %0d of ring %0d, %0d tokens, never read whole (state %0d)",
                               n, segment_ring[n], segment_length[n], read_state[n]));
        engine_stop = 0;
    endtask

    initial begin
        for (int r = 0; r < RINGS; r++) begin
            slot_open[r] = 0;
            last_emit[r] = -RINGS;
        end
        #(20 * engine_period + 20 * link_period + 2.3ns);
        engine_reset_request = 0;
        link_reset_request   = 0;
        #(100 * engine_period);

        for (int e = 1; e <= events; e++) begin
            kind = e % 3;
            counts[kind]++;
            #($urandom_range(8000, 300) * 1ns + $urandom_range(999) * 1ps);
            quiet_ring = e % RINGS;
            for (int wait_count = 0; wait_count < 1000 && slot_open[e % RINGS]; wait_count++)
                #(10 * engine_period);
            reader_pause = $urandom_range(1);
            if (reader_pause)
                #($urandom_range(2000, 500) * 1ns);
            if (kind != 1) engine_reset_request = 1;
            #($urandom_range(3) * 1ns + $urandom_range(999, 1) * 1ps);
            if (kind != 0) link_reset_request = 1;
            #($urandom_range(60, 1) * 1ns + $urandom_range(999) * 1ps);
            engine_reset_request = 0;
            #($urandom_range(kind == 2 ? 40 : 0) * 1ns + $urandom_range(999, 1) * 1ps);
            link_reset_request = 0;
            #($urandom_range(400, 100) * 1ns);
            reader_pause = 0;
            if (e % 4 == 0)
                drain();
        end
        drain();

        for (int n = 0; n < next_segment; n++) begin
            if (read_state[n] == 2) whole++;
            else cut_segments++;
            if (read_state[n] == 2 && first_cycle_segment[n]) first_cycle_whole++;
        end
        $display("%s: %0d engine, %0d link, %0d both resets; periods %0.3f/%0.3f ns, phase %0.3f ns; %0d segments whole, %0d cut, %0d entries, %0d first-cycle starts (%0d read whole), %0d first-cycle reads, longest flush %0.1f ns; %0d failures",
                 name, counts[0], counts[1], counts[2], engine_period, link_period, link_phase,
                 whole, cut_segments, entries_read, injected, first_cycle_whole, first_cycle_reads, longest_flush, failures);
        if (failures != 0)
            $fatal(1, "FAILED %s", name);
        $display("PASS %s", name);
        $finish;
    end

endmodule
