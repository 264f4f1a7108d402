// Self-checking testbench of the real output rings feeding link_core, on unrelated engine and link clocks.
module tb_link_rings;

    import link_types::*;

    // TEST SETTINGS (plusargs)
    int unsigned seed         = 1;
    int          engines      = 4;      // engines whose slots write, 1 to 4
    int          segments_each = 12;    // segments a slot
    int          max_tokens   = 700;
    int          tied_level   = 0;      // 1: ring_level tied to its maximum, as an unconnected port
    int          bubble_rate  = 5;      // percent of token turns that emit nothing
    int          stall_rate   = 0;      // per mille of turns that start a stall of a slot
    int          stall_turns  = 200;
    int          pause_max    = 40;     // turns between a slot's segments, 1 to this
    real         engine_period = 11.1107;
    real         link_period   = 6.66723;
    int          limit_cycles = 2000000;
    string       frame_file   = "";
    string       segment_file = "";
    int          plant        = 0;      // 1: one token written to a ring differs from the list
    int          fixed_count  = -1;     // every segment this long
    int          other_count  = -1;     // with fixed, every second segment of a slot this long
    int          plant_length = 0;      // payload words added to the first last frame with tokens
    int          engine_reset_at = -1;  // link cycle of an engine-domain reset
    int          link_reset_at   = -1;  // link cycle of a link-domain reset
    int          reset_length    = 100; // link cycles
    int          plant_skip      = 0;   // link cycle after which one entry of engine 0 is skipped
    int          plant_settle    = 0;   // 1: the framer takes a ring again before its status counts its reads
    int          plant_zero      = 0;   // link cycle at which one pick's frame length is forced to zero

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("engines=%d", engines));
        void'($value$plusargs("segments=%d", segments_each));
        void'($value$plusargs("tokens=%d", max_tokens));
        void'($value$plusargs("tied=%d", tied_level));
        void'($value$plusargs("bubbles=%d", bubble_rate));
        void'($value$plusargs("stalls=%d", stall_rate));
        void'($value$plusargs("stall_turns=%d", stall_turns));
        void'($value$plusargs("pause=%d", pause_max));
        void'($value$plusargs("engine_period=%f", engine_period));
        void'($value$plusargs("link_period=%f", link_period));
        void'($value$plusargs("cycles=%d", limit_cycles));
        void'($value$plusargs("frames=%s", frame_file));
        void'($value$plusargs("segment_list=%s", segment_file));
        void'($value$plusargs("plant=%d", plant));
        void'($value$plusargs("fixed=%d", fixed_count));
        void'($value$plusargs("other=%d", other_count));
        void'($value$plusargs("plant_length=%d", plant_length));
        void'($value$plusargs("engine_reset_at=%d", engine_reset_at));
        void'($value$plusargs("link_reset_at=%d", link_reset_at));
        void'($value$plusargs("reset_length=%d", reset_length));
        void'($value$plusargs("plant_skip=%d", plant_skip));
        void'($value$plusargs("plant_settle=%d", plant_settle));
        void'($value$plusargs("plant_zero=%d", plant_zero));
        void'($urandom(seed));
    end

    // CLOCKS AND RESETS
    // The two clocks start at an odd offset and drift against each other.
    logic engine_clock = 1'b0;
    logic link_clock   = 1'b0;
    logic engine_reset = 1'b1;
    logic link_reset   = 1'b1;
    int   engine_cycle = 0;
    int   link_cycle   = 0;

    initial begin
        #1.37;
        forever #(engine_period / 2.0) engine_clock = ~engine_clock;
    end

    initial
        forever #(link_period / 2.0) link_clock = ~link_clock;

    always @(posedge engine_clock)
        engine_cycle <= engine_cycle + 1;

    always @(posedge link_clock)
        link_cycle <= link_cycle + 1;

    // SEGMENTS
    localparam int MAX_SEGMENTS = 16384;
    localparam int MAX_EACH     = 512;

    int          segment_total = 0;
    int          seg_ring     [MAX_SEGMENTS];
    logic [47:0] seg_identity [MAX_SEGMENTS];
    int          seg_count    [MAX_SEGMENTS];
    logic [1:0]  seg_result   [MAX_SEGMENTS];
    logic [3:0]  seg_error    [MAX_SEGMENTS];
    int          ring_list    [24][MAX_EACH];
    bit          seg_at_risk  [MAX_SEGMENTS];  // started before a reset ended; may be cut
    bit          in_reset_window = 0;
    int          ring_total   [24];
    longint      total_tokens = 0;

    // Each token names its segment in its top bits, so a token that strays
    // into another segment's frame shows where it came from.
    function automatic logic [19:0] token_of(int number, int position);
        return {8'(number), 12'(position * 5 + number)};
    endfunction

    function automatic int pick_count(int position);
        if (fixed_count >= 0)
            return other_count >= 0 && position % 2 == 1 ? other_count : fixed_count;
        case ($urandom_range(15))
            0:       return 0;
            1:       return 1;
            2:       return 83;
            3:       return 84;
            4:       return 85;
            5:       return 168;
            6:       return 84 * (2 + $urandom_range(6));
            7:       return 82;
            8:       return 84 * (1 + $urandom_range(4)) - 1 - $urandom_range(2);
            default: return 1 + $urandom_range(max_tokens - 1);
        endcase
    endfunction

    function automatic logic [47:0] make_identity(int number);
        logic [47:0] identity;
        identity        = 48'($urandom) << 20;
        identity[3:0]   = 4'(number % 13);
        identity[19:4]  = 16'(number);
        return identity;
    endfunction

    // ENGINE SIDE
    logic [3:0]           token_valid;
    logic [3:0][2:0]      token_slot;
    logic [3:0][19:0]     token;
    logic [3:0]           mark_valid;
    logic [3:0][2:0]      mark_slot;
    logic [3:0][1:0]      mark_kind;
    logic [3:0][47:0]     mark_data;
    logic [3:0][5:0]      ring_room;

    // LINK SIDE
    logic [3:0][5:0]      frame_ready;
    logic [3:0][5:0]      flushing;
    logic [3:0][5:0][6:0] ring_level;
    logic [3:0][5:0][6:0] level_seen;
    logic [3:0]           read_enable;
    logic [3:0][2:0]      read_slot;
    logic [3:0][71:0]     read_data;

    assign level_seen = tied_level != 0 ? '1 : ring_level;

    int illegal_reads      = 0;
    int order_errors       = 0;
    int unexpected_entries = 0;
    bit skip_planted       = 0;

    for (genvar e = 0; e < 4; e++) begin : engine
        output_rings rings (
            .clock(engine_clock), .reset(engine_reset),
            .token_valid(token_valid[e]), .token_slot(token_slot[e]), .token(token[e]),
            .mark_valid(mark_valid[e]), .mark_slot(mark_slot[e]), .mark_kind(mark_kind[e]),
            .mark_data(mark_data[e]), .purge(1'b0), .ring_room(ring_room[e]),
            .link_clock, .link_reset,
            .frame_ready(frame_ready[e]), .ring_level(ring_level[e]),
            .read_enable(read_enable[e]), .read_slot(read_slot[e]), .read_data(read_data[e]),
            .flushing(flushing[e])
        );

        // ENTRY ORDER
        // Every entry written to a ring is expected once, in order, on the
        // ring's reads: a read with no entry left passes the write pointer,
        // and an entry read out of turn is skipped or read twice. The entry
        // must reach the framer's register four cycles after its read.
        logic [71:0] expected [6][128];
        int          expected_head [6];
        int          expected_tail [6];
        logic [71:0] in_flight_entry [4];
        bit          in_flight_valid [4];

        initial
            for (int s = 0; s < 6; s++) begin
                expected_head[s] = 0;
                expected_tail[s] = 0;
            end

        always @(posedge engine_clock) begin
            if (rings.write_clear)
                for (int s = 0; s < 6; s++) begin
                    expected_head[s] = 0;
                    expected_tail[s] = 0;
                end
            else if (rings.memory_write) begin
                automatic int s = int'(rings.memory_write_address[8:6]);
                expected[s][expected_tail[s] % 128] = rings.memory_write_data;
                expected_tail[s]++;
            end
        end

        always @(posedge link_clock) begin
            automatic logic [71:0] arrived = dut.framer.r_entries[e];
            if (!link_reset && dut.framer.r_valid && dut.framer.engine == 2'(e) && !arrived[67]) begin
                if (!in_flight_valid[2])
                    unexpected_entries++;
                else if (arrived != in_flight_entry[2]) begin
                    order_errors++;
                    if (order_errors <= 5)
                        $display("ERROR link cycle %0d: engine %0d: entry %h reached the framer, %h was read",
                                 link_cycle, e, arrived, in_flight_entry[2]);
                end
            end
            for (int i = 2; i > 0; i--) begin
                in_flight_entry[i] = in_flight_entry[i-1];
                in_flight_valid[i] = in_flight_valid[i-1];
            end
            in_flight_valid[0] = 0;
            if (!link_reset && rings.read_go) begin
                automatic int s = int'(rings.request_slot);
                if (plant_skip != 0 && e == 0 && link_cycle > plant_skip && !skip_planted) begin
                    skip_planted = 1;
                    expected_head[s]++;
                end
                if (s > 5 || expected_head[s] >= expected_tail[s]) begin
                    illegal_reads++;
                    if (illegal_reads <= 5)
                        $display("ERROR link cycle %0d: read of empty ring %0d", link_cycle, 6*e + s);
                end else begin
                    in_flight_entry[0] = expected[s][expected_head[s] % 128];
                    in_flight_valid[0] = 1;
                    if (int'(rings.read_pointer[s]) != expected_head[s] % 128) begin
                        order_errors++;
                        if (order_errors <= 5)
                            $display("ERROR link cycle %0d: ring %0d read at %0d, entry %0d is next", link_cycle,
                                     6*e + s, rings.read_pointer[s], expected_head[s] % 128);
                    end
                    expected_head[s]++;
                end
            end
            if (rings.read_clear)
                for (int s = 0; s < 6; s++)
                    expected_head[s] = 0;
        end
    end

    // Each slot emits at most one token or mark on its turn, which comes
    // every sixth engine cycle. Its ring_room bit is sampled in the cycle
    // before the turn and the output is registered, as the loop does.
    localparam int WAIT = 0, START = 1, TOKENS = 2, FINISH = 3, DONE = 4;

    int   writer_phase    [24];
    int   writer_segment  [24];          // index into ring_list
    int   writer_position [24];
    int   writer_pause    [24];
    int   writer_stall    [24];
    logic [3:0] room_seen;
    longint     room_waits = 0;             // turns lost to ring_room

    function automatic int ring_of(int e, int s);
        return 6 * e + s;
    endfunction

    always @(posedge engine_clock) begin
        automatic int slot = engine_cycle % 6;
        for (int e = 0; e < 4; e++) begin
            automatic int r = ring_of(e, slot);
            automatic int number;
            token_valid[e] <= 1'b0;
            mark_valid[e]  <= 1'b0;
            token_slot[e]  <= 3'(slot);
            mark_slot[e]   <= 3'(slot);
            if (engine_reset && e < engines && (writer_phase[r] == TOKENS || writer_phase[r] == FINISH)) begin
                // The loop loses an open segment to an engine-domain reset.
                writer_segment[r]++;
                writer_pause[r] = 0;
                writer_phase[r] = writer_segment[r] == ring_total[r] ? DONE : WAIT;
            end else if (!engine_reset && e < engines && writer_phase[r] != DONE) begin
                number = ring_list[r][writer_segment[r]];
                if (writer_stall[r] > 0) begin
                    writer_stall[r]--;
                end else if (stall_rate > 0 && $urandom_range(999) < stall_rate) begin
                    writer_stall[r] = $urandom_range(stall_turns);
                end else if (writer_phase[r] == WAIT) begin
                    if (writer_pause[r] > 0)
                        writer_pause[r]--;
                    else
                        writer_phase[r] = START;
                end else if (!room_seen[e]) begin
                    room_waits++;
                end else begin
                    case (writer_phase[r])
                        START: begin
                            if (in_reset_window)
                                seg_at_risk[number] = 1;
                            mark_valid[e] <= 1'b1;
                            mark_kind[e]  <= 2'd1;
                            mark_data[e]  <= seg_identity[number];
                            writer_phase[r]    = seg_count[number] > 0 ? TOKENS : FINISH;
                            writer_position[r] = 0;
                        end
                        TOKENS: begin
                            if ($urandom_range(99) >= bubble_rate) begin
                                automatic logic [19:0] value = token_of(number, writer_position[r]);
                                if (plant == 1 && r == 0 && writer_segment[r] == 0 && writer_position[r] == 0)
                                    value[0] = !value[0];
                                token_valid[e] <= 1'b1;
                                token[e]       <= value;
                                writer_position[r]++;
                                if (writer_position[r] == seg_count[number])
                                    writer_phase[r] = FINISH;
                            end
                        end
                        default: begin
                            mark_valid[e] <= 1'b1;
                            mark_kind[e]  <= 2'd2;
                            mark_data[e]  <= {42'd0, seg_error[number], seg_result[number]};
                            writer_segment[r]++;
                            writer_pause[r] = $urandom_range(pause_max - 1);
                            writer_phase[r] = writer_segment[r] == ring_total[r] ? DONE : WAIT;
                        end
                    endcase
                end
            end
            room_seen[e] = ring_room[e][(slot + 1) % 6];
        end
    end

    // LINK
    logic [55:0] tx_word;
    logic [3:0]  tx_framing;
    logic        credit_sample;
    logic [1:0]  link_state;
    logic        link_trained;
    logic [7:0]  link_epoch;
    logic [95:0] link_counters;
    logic        acked_valid;
    logic        acked_fence;
    logic [15:0] acked_segment;
    logic [3:0]  acked_image;
    logic        acked_ready;

    link_core dut (
        .link_clock, .link_reset, .link_enable(1'b1),
        .frame_ready, .flushing, .ring_level(level_seen), .read_enable, .read_slot, .read_data,
        .tx_word, .tx_framing, .credit_sample,
        .acked_valid, .acked_fence, .acked_segment, .acked_image, .acked_ready, .fence_request(1'b0),
        .link_state, .link_trained, .link_epoch, .link_counters
    );

    frame_receiver receiver (
        .link_clock, .link_reset, .tx_word, .tx_framing, .credit_sample,
        .acked_valid, .acked_image, .acked_ready
    );

    // SCOREBOARD
    int  failures      = 0;
    int  ring_next     [24];            // index into ring_list of the segment being received
    int  next_index    [24];
    int  received      [24];
    int  finished      = 0;
    int  aborted       = 0;
    int  early_aborts  = 0;             // abort frames of segments with no frame sent
    int  skipped       = 0;
    int  data_frames   = 0;
    int  last_frames   = 0;
    int  short_frames  = 0;
    int  frames_out    = 0;
    longint tokens_received = 0;
    longint words_received  = 0;
    int  first_frame_cycle = -1;
    int  last_frame_cycle  = 0;

    task automatic fail(string message);
        failures++;
        if (failures <= 40)
            $display("ERROR link cycle %0d: %s", link_cycle, message);
    endtask

    task automatic check_frame(logic [31:0][55:0] words, int length);
        automatic logic [1:0]  kind     = words[0][1:0];
        automatic int          count    = int'(words[0][16:10]);
        automatic int          index    = int'(words[0][24:17]);
        automatic int          number   = int'(words[0][44:29]);
        automatic logic [55:0] tail     = words[length - 1];
        automatic logic [47:0] identity = {tail[48:41], words[0][55:52], tail[40:32], words[0][51:25]};
        automatic logic [1679:0] payload;
        automatic int          r;
        automatic int          due;

        if (frames_out != 0) begin
            for (int w = 0; w < length; w++)
                $fwrite(frames_out, "%014h%s", words[w], w == length - 1 ? "\n" : " ");
        end
        words_received += length;
        if (first_frame_cycle < 0)
            first_frame_cycle = link_cycle;
        last_frame_cycle = link_cycle;

        if (number >= segment_total) begin
            fail($sformatf("frame of unknown segment %0d", number));
            return;
        end
        r   = seg_ring[number];
        due = ring_next[r] < ring_total[r] ? ring_list[r][ring_next[r]] : -1;
        while (number != due && due >= 0 && seg_at_risk[due]) begin
            skip_segment(r);
            due = ring_next[r] < ring_total[r] ? ring_list[r][ring_next[r]] : -1;
        end
        if (number != due) begin
            fail($sformatf("ring %0d: frame %0d of segment %0d where segment %0d is due", r, index, number, due));
            return;
        end
        if (identity != seg_identity[number])
            fail($sformatf("segment %0d: identity %h, expected %h", number, identity, seg_identity[number]));
        if (index != next_index[r])
            fail($sformatf("segment %0d: frame index %0d, expected %0d", number, index, next_index[r]));
        next_index[r] = index + 1;

        if (length != int'(payload_words(7'(count))) + 2)
            fail($sformatf("segment %0d: frame of %0d tokens in %0d words", number, count, length));
        payload = '0;
        for (int w = 0; w < length - 2; w++)
            payload[56*w +: 56] = words[1 + w];
        for (int i = 0; i < count; i++) begin
            automatic logic [19:0] value = payload[20*i +: 20];
            if (received[r] >= seg_count[number]) begin
                fail($sformatf("segment %0d: token %0d past its %0d tokens (from segment tag %0d)",
                               number, received[r], seg_count[number], value[19:12]));
                break;
            end
            if (value != token_of(number, received[r])) begin
                fail($sformatf("segment %0d: token %0d is %h, expected %h (segment tag %0d)",
                               number, received[r], value, token_of(number, received[r]), value[19:12]));
                break;
            end
            received[r]++;
        end
        tokens_received += count;
        if (count < 84 && (payload >> (20 * count)) != '0)
            fail($sformatf("segment %0d: payload bits past the last token", number));

        case (kind)
            KIND_DATA: begin
                data_frames++;
                if (count != 84) begin
                    short_frames++;
                    fail($sformatf("segment %0d: data frame %0d with %0d tokens", number, index, count));
                end
                if (tail[54:49] != '0)
                    fail($sformatf("segment %0d: result fields in a data frame", number));
            end
            KIND_LAST: begin
                last_frames++;
                if (received[r] != seg_count[number])
                    fail($sformatf("segment %0d: %0d tokens received, %0d sent", number, received[r], seg_count[number]));
                if (tail[50:49] != seg_result[number] || tail[54:51] != seg_error[number])
                    fail($sformatf("segment %0d: result %0d code %0d, expected %0d and %0d", number,
                                   tail[50:49], tail[54:51], seg_result[number], seg_error[number]));
                if (count > 83)
                    fail($sformatf("segment %0d: last frame with %0d tokens", number, count));
                finished++;
                ring_next[r]++;
                next_index[r] = 0;
                received[r]   = 0;
            end
            KIND_ABORT: begin
                if (!seg_at_risk[number])
                    fail($sformatf("segment %0d: abort frame without a reset", number));
                if (count != 0 || tail[50:49] != RESULT_ABORTED || tail[54:51] != '0)
                    fail($sformatf("segment %0d: malformed abort frame", number));
                aborted++;
                if (index == 0)
                    early_aborts++;
                ring_next[r]++;
                next_index[r] = 0;
                received[r]   = 0;
            end
            default:
                fail($sformatf("segment %0d: frame kind %0d", number, kind));
        endcase
    endtask

    task automatic skip_segment(int r);
        skipped++;
        ring_next[r]++;
        next_index[r] = 0;
        received[r]   = 0;
    endtask

    // A new epoch ends every segment that is partly received.
    task automatic adopt_epoch();
        for (int r = 0; r < 24; r++)
            if (ring_next[r] < ring_total[r] && next_index[r] > 0) begin
                if (!seg_at_risk[ring_list[r][ring_next[r]]])
                    fail($sformatf("segment %0d: cut by a new epoch without a reset", ring_list[r][ring_next[r]]));
                skip_segment(r);
            end
    endtask

    always @(posedge link_clock) begin
        while (receiver.accepted_frames.size() > 0) begin
            automatic logic [31:0][55:0] words  = receiver.accepted_frames.pop_front();
            automatic int                length = receiver.accepted_lengths.pop_front();
            automatic logic [7:0]        what   = receiver.accepted_kinds.pop_front();
            if (what != 8'd0)
                check_frame(words, length);
            else if (link_reset_at < 0 && receiver.adoptions > 1)
                fail("epoch adopted again without a link reset");
            else
                adopt_epoch();
        end
    end

    // STIMULUS
    initial begin
        automatic int list;
        for (int r = 0; r < 24; r++) begin
            ring_total[r]      = 0;
            ring_next[r]       = 0;
            next_index[r]      = 0;
            received[r]        = 0;
            writer_phase[r]    = WAIT;
            writer_segment[r]  = 0;
            writer_position[r] = 0;
            writer_pause[r]    = 0;
            writer_stall[r]    = 0;
        end
        token_valid = '0;
        mark_valid  = '0;
        token_slot  = '0;
        token       = '0;
        mark_slot   = '0;
        mark_kind   = '0;
        mark_data   = '0;
        room_seen   = '0;

        #0.1;
        for (int r = 0; r < 6 * engines; r++)
            for (int k = 0; k < segments_each; k++) begin
                seg_ring[segment_total]     = r;
                seg_identity[segment_total] = make_identity(segment_total);
                seg_count[segment_total]    = pick_count(k);
                seg_result[segment_total]   = 2'($urandom_range(2));
                seg_error[segment_total]    = 4'($urandom);
                seg_at_risk[segment_total]  = 0;
                total_tokens += seg_count[segment_total];
                ring_list[r][ring_total[r]] = segment_total;
                ring_total[r]++;
                segment_total++;
            end
        for (int r = 0; r < 24; r++) begin
            writer_pause[r] = $urandom_range(pause_max - 1);
            if (ring_total[r] == 0)
                writer_phase[r] = DONE;
        end
        $display("seed %0d: %0d engines, %0d segments, %0d tokens, ring_level %0s", seed, engines,
                 segment_total, total_tokens, tied_level != 0 ? "tied to its maximum" : "connected");

        if (segment_file != "") begin
            list = $fopen(segment_file, "w");
            for (int n = 0; n < segment_total; n++) begin
                $fwrite(list, "%0d %012h %0d %0d %0d", n, seg_identity[n], seg_result[n], seg_error[n], seg_count[n]);
                for (int i = 0; i < seg_count[n]; i++)
                    $fwrite(list, " %05h", token_of(n, i));
                $fwrite(list, "\n");
            end
            $fclose(list);
        end
        if (frame_file != "")
            frames_out = $fopen(frame_file, "w");

        repeat (7) @(posedge link_clock);
        link_reset <= 1'b0;
        repeat (3) @(posedge engine_clock);
        engine_reset <= 1'b0;

        fork
            if (engine_reset_at >= 0 || link_reset_at >= 0) begin
                automatic bit engine_side = engine_reset_at >= 0;
                wait (link_cycle == (engine_side ? engine_reset_at : link_reset_at));
                in_reset_window = 1;
                mark_started();
                if (engine_side)
                    engine_reset = 1'b1;
                else
                    link_reset = 1'b1;
                repeat (reset_length) @(posedge link_clock);
                if (engine_side)
                    engine_reset = 1'b0;
                else
                    link_reset = 1'b0;
                // A start that reaches a ring while its flush runs is kept,
                // so segments started until the flush is over may be cut.
                repeat (300) @(posedge link_clock);
                in_reset_window = 0;
            end
        join_none

        forever begin
            @(posedge link_clock);
            if (link_cycle > limit_cycles || failures > 40 || all_finished())
                break;
        end
        // The last acknowledgements are at most two message periods away.
        for (int i = 0; i < 2000 && receiver.beat_seqs.size() > 0; i++)
            @(posedge link_clock);
        repeat (200) @(posedge link_clock);
        report();
        $finish;
    end

    // PLANTED LENGTH
    // The replay slot of the first last frame with tokens gets a payload
    // word count that is off by plant_length, which the receiver must catch.
    int plant_slot = -1;
    bit planted    = 0;

    always @(posedge link_clock)
        if (plant_length != 0 && !planted && dut.meta_write && dut.meta_write_data.kind == KIND_LAST
            && dut.meta_write_data.count != '0) begin
            plant_slot = int'(dut.meta_write_slot);
            planted    = 1;
        end

    always @(negedge link_clock)
        if (plant_slot >= 0) begin
            dut.meta_memory[plant_slot].payload = 5'(int'(dut.meta_memory[plant_slot].payload) + plant_length);
            plant_slot = -1;
        end

    // COVERAGE OF THE FRAMER
    int overlapped   = 0;               // builds read while the one before was arriving
    int rings_chosen = 0;
    int settle_waits = 0;               // SELECT refused a ring whose status was not settled
    int zero_takes   = 0;
    int idle_empty   = 0;               // sender free, replay buffer has nothing to send
    int idle_credit  = 0;               // sender free, frame waiting for credit
    int framer_full  = 0;               // framer has a ring but no free replay slot
    int framer_idle  = 0;               // framer in SELECT with no ring ready

    always @(posedge link_clock) begin
        if (!link_reset && dut.sender.state == 2'd2 && dut.sender.frame_end && first_frame_cycle >= 0) begin
            if (dut.sender.send_seq == dut.build_seq)
                idle_empty++;
            else if (!dut.sender.room)
                idle_credit++;
        end
        if (!link_reset && dut.framer.state == 2'd0 && !dut.framer.abort_waiting && first_frame_cycle >= 0) begin
            if (dut.framer.pick_valid && !dut.framer.room)
                framer_full++;
            else if (!dut.framer.pick_valid)
                framer_idle++;
            else if (dut.framer.pick_blocked && (dut.framer.pick_onehot & dut.framer.flushing_rings) == 0)
                settle_waits++;
        end
        if (!link_reset && dut.framer.take) begin
            rings_chosen++;
            if (dut.framer.in_flight != 0)
                overlapped++;
            if (dut.framer.pick_length == 0) begin
                zero_takes++;
                fail("framer took a build of no entries");
            end
        end
    end

    // PLANTED FRAMER FAULTS
    // The framer may take a ring again while its status still counts the
    // reads before, which must show as reads out of order or past the write
    // pointer. A pick of no entries must be caught by the take check.
    always @(negedge link_clock) begin
        if (plant_zero != 0 && link_cycle >= plant_zero && dut.framer.state == 3'd0 && dut.framer.pick_valid
            && zero_takes == 0)
            dut.framer.pick_lengths = '0;
        if (plant_settle != 0) begin
            dut.framer.settling      = '0;
            dut.framer.blocked_rings = '0;      // the run has no flush
        end
    end

    // Every segment started and not yet received may be cut by the reset.
    task automatic mark_started();
        for (int r = 0; r < 24; r++)
            for (int k = ring_next[r]; k < ring_total[r]; k++)
                if (k < writer_segment[r] || (k == writer_segment[r] && (writer_phase[r] == TOKENS || writer_phase[r] == FINISH)))
                    seg_at_risk[ring_list[r][k]] = 1;
    endtask

    function automatic bit all_finished();
        for (int r = 0; r < 24; r++) begin
            if (writer_phase[r] != DONE)
                return 0;
            for (int k = ring_next[r]; k < ring_total[r]; k++)
                if (!seg_at_risk[ring_list[r][k]])
                    return 0;
        end
        return 1;
    endfunction

    task automatic report();
        automatic int busy = last_frame_cycle - first_frame_cycle;
        for (int r = 0; r < 24; r++)
            while (ring_next[r] < ring_total[r] && seg_at_risk[ring_list[r][ring_next[r]]])
                skip_segment(r);
        if (finished + aborted + skipped != segment_total) begin
            for (int r = 0; r < 24; r++)
                if (ring_next[r] != ring_total[r])
                    fail($sformatf("ring %0d: %0d of %0d segments finished, writer at segment %0d phase %0d",
                                   r, ring_next[r], ring_total[r], writer_segment[r], writer_phase[r]));
        end
        if (illegal_reads != 0)
            fail($sformatf("%0d reads of empty rings", illegal_reads));
        if (order_errors != 0 || unexpected_entries != 0)
            fail($sformatf("%0d entries read out of order, %0d entries at the framer with no read", order_errors,
                           unexpected_entries));
        if (receiver.overruns != 0)
            fail("frames arrived to a full receiver buffer");
        if (receiver.beat_errors != 0 || receiver.beat_seqs.size() != 0)
            fail($sformatf("%0d beat errors, %0d last or abort frames without a beat",
                           receiver.beat_errors, receiver.beat_seqs.size()));
        if (receiver.length_errors != 0 || receiver.crc_errors != 0)
            fail($sformatf("%0d frame length errors, %0d CRC errors on undamaged frames",
                           receiver.length_errors, receiver.crc_errors));
        $display("link cycles %0d; frames accepted %0d, dropped %0d, damaged words %0d; credit messages %0d",
                 link_cycle, receiver.accepted, receiver.dropped, receiver.damaged, receiver.messages);
        $display("segments %0d of %0d finished, %0d aborted, %0d cut without a frame; data frames %0d (%0d short), last frames %0d; tokens %0d of %0d",
                 finished, segment_total, aborted, skipped, data_frames, short_frames, last_frames, tokens_received, total_tokens);
        $display("rate: %0.3f tokens a link cycle over %0d cycles, line busy %0.1f%%; resent %0d, retrains %0d",
                 busy > 0 ? real'(tokens_received) / busy : 0.0, busy,
                 busy > 0 ? 100.0 * receiver.busy_cycles / busy : 0.0,
                 link_counters[63:32], link_counters[95:64]);
        $display("tokens a frame word %0.3f (%0d words in accepted frames), %0.1f million tokens a second at 150 MHz",
                 words_received > 0 ? real'(tokens_received) / words_received : 0.0, words_received,
                 busy > 0 ? 150.0 * real'(tokens_received) / busy : 0.0);
        $display("sender free with nothing to send %0d cycles, waiting for credit %0d; framer without a slot %0d, without a ring %0d",
                 idle_empty, idle_credit, framer_full, framer_idle);
        $display("engine turns lost to ring_room %0d", room_waits);
        $display("cover: builds %0d, of them read while the one before arrived %0d, settling waits %0d, abort frames at index 0 %0d, beats %0d",
                 rings_chosen, overlapped, settle_waits, early_aborts, receiver.beats);
        if (frames_out != 0)
            $fclose(frames_out);
        if (failures == 0)
            $display("PASS");
        else
            $display("FAIL: %0d errors", failures);
    endtask

endmodule
