// Self-checking testbench of link_core with ring, line and receiver models.
module tb_link;

    import link_types::*;

    // TEST SETTINGS (plusargs)
    int unsigned seed          = 1;
    int          segments_each = 3;          // segments a ring
    int          max_tokens    = 700;
    int          frame_errors  = 0;          // word corruptions a million words
    int          credit_errors = 0;          // damaged credit messages a thousand
    int          credit_gap_at = -1;         // cycle at which credit messages stop
    int          credit_gap    = 3000;
    int          credit_gap_every = 0;       // repeat the gap with this period
    int          link_reset_at = -1;
    int          flush_at      = -1;
    int          flush_ring    = 7;
    int          consume_rate  = 90;         // percent of cycles that free a receiver buffer
    int          credit_jitter = 0;          // extra idle bits, 0 to this, after a message
    int          credit_period = 138;        // link cycles from one message start to the next
    int          write_rate    = 30;         // percent of cycles a ring gets an entry
    int          burst_every   = 0;          // rings write only in bursts of this period
    int          burst_length  = 0;
    int          burst_start   = 0;          // start of the current burst, with jitter
    int          limit_cycles  = 400000;
    string       frame_file    = "";
    string       segment_file  = "";
    int          plant         = 0;          // 1: one ring token differs from the expected one
    int          plant_length  = 0;          // payload words added to the first last frame with tokens
    int          acked_rate    = 100;        // percent of cycles with acked_ready high
    int          acked_stop_at = -1;         // cycle at which acked_ready goes low
    int          acked_stop    = 3000;       // for this many cycles
    int          plant_beat    = 0;          // 1: a data frame wants a beat, 2: a last frame wants none,
                                             // 3: the testbench misses acknowledgements
    int          plant_segment = -1;

    // CLOCK AND RESET
    logic link_clock = 1'b0;
    logic link_reset = 1'b1;
    int   cycle      = 0;

    always #3.333 link_clock = ~link_clock;

    always @(posedge link_clock)
        cycle <= cycle + 1;

    // DUT
    logic [3:0][5:0]      frame_ready;
    logic [3:0][5:0]      flushing;
    logic [3:0][5:0][6:0] ring_level;
    logic [3:0]           read_enable;
    logic [3:0][2:0]      read_slot;
    logic [3:0][71:0]     read_data;
    logic [55:0]          tx_word;
    logic [3:0]           tx_framing;
    logic                 credit_sample;
    logic [1:0]           link_state;
    logic                 link_trained;
    logic [7:0]           link_epoch;
    logic [95:0]          link_counters;
    logic                 acked_valid;
    logic                 acked_fence;
    logic [15:0]          acked_segment;
    logic [3:0]           acked_image;
    logic                 acked_ready;
    logic                 fence_request = 1'b0;

    link_core dut (
        .link_clock, .link_reset, .link_enable(1'b1),
        .frame_ready, .flushing, .ring_level, .read_enable, .read_slot, .read_data,
        .tx_word, .tx_framing, .credit_sample,
        .acked_valid, .acked_fence, .acked_segment, .acked_image, .acked_ready, .fence_request,
        .link_state, .link_trained, .link_epoch, .link_counters
    );

    // SEGMENTS
    localparam int MAX_SEGMENTS = 4096;

    int          segment_total = 0;
    int          seg_ring     [MAX_SEGMENTS];
    logic [47:0] seg_identity [MAX_SEGMENTS];
    logic [1:0]  seg_result   [MAX_SEGMENTS];
    logic [3:0]  seg_error    [MAX_SEGMENTS];
    bit          seg_cut      [MAX_SEGMENTS]; // flushed or reset before its end
    int          seg_first    [MAX_SEGMENTS]; // first token in the pool
    int          seg_count    [MAX_SEGMENTS];
    int          token_pool[$];
    int          ring_segments[24][64];       // segment numbers a ring, in order
    int          ring_segment_count[24];

    function automatic logic [47:0] make_identity(int number, int ring);
        logic [47:0] identity;
        identity         = '0;
        identity[3:0]    = 4'(number % 16);
        identity[19:4]   = 16'(number);
        identity[26:20]  = 7'($urandom);
        identity[33:27]  = 7'($urandom);
        identity[35:34]  = 2'(ring % 3);
        identity[39:36]  = 4'($urandom);
        identity[43:40]  = 4'($urandom);
        identity[47:44]  = 4'($urandom);
        return identity;
    endfunction

    // RING MODELS
    // Arrays of queues are avoided because the simulator mixes their elements.
    logic [71:0] ring_memory[24][64];
    int          ring_owners[24][64];        // segment number of each entry
    int          ring_head[24];
    int          ring_size[24];
    int          writer_segment[24];         // index into ring_segments, or size when done
    int          writer_entry[24];           // next entry of that segment
    bit          ring_flushing[24];
    int          illegal_reads = 0;

    function automatic logic [71:0] segment_entry(int number, int position);
        automatic int tokens = seg_count[number];
        automatic int token_entries = (tokens + 2) / 3;
        logic [71:0] entry;
        entry = '0;
        if (position == 0) begin
            entry[71:70] = ENTRY_START;
            entry[47:0]  = seg_identity[number];
        end else if (position <= token_entries) begin
            automatic int first = 3 * (position - 1);
            automatic int count = tokens - first < 3 ? tokens - first : 3;
            entry[71:70] = ENTRY_TOKENS;
            entry[69:68] = 2'(count);
            for (int i = 0; i < 3; i++)
                entry[20*i +: 20] = i < count ? 20'(token_pool[seg_first[number] + first + i]) : 20'($urandom);
        end else begin
            entry[71:70] = ENTRY_END;
            entry[1:0]   = seg_result[number];
            entry[5:2]   = seg_error[number];
            entry[67:6]  = '0;
        end
        return entry;
    endfunction

    function automatic int segment_entries(int number);
        return (seg_count[number] + 2) / 3 + 2;
    endfunction

    // A flush drops the ring and the rest of its open segment, as the engine does.
    task automatic cut_ring(int ring);
        if (writer_segment[ring] < ring_segment_count[ring] && writer_entry[ring] > 0) begin
            seg_cut[ring_segments[ring][writer_segment[ring]]] = 1;
            writer_segment[ring]++;
            writer_entry[ring] = 0;
        end
        for (int i = 0; i < ring_size[ring]; i++)
            seg_cut[ring_owners[ring][(ring_head[ring] + i) % 64]] = 1;
        ring_size[ring]           = 0;
        frames_size[ring]         = 0;
        frame_entries[ring]       = 0;
        frame_token_entries[ring] = 0;
    endtask

    // A link-domain reset loses every frame in the replay buffer.
    task automatic cut_started();
        for (int r = 0; r < 24; r++)
            for (int k = 0; k < ring_segment_count[r]; k++)
                if ((k < writer_segment[r] || (k == writer_segment[r] && writer_entry[r] > 0))
                    && !finished.exists(ring_segments[r][k]))
                    seg_cut[ring_segments[r][k]] = 1;
    endtask

    // Each ring keeps the lengths of its finished frames, cut as the rings
    // cut them: after an end entry, or after a frame's 28th tokens entry
    // when that entry is full.
    int          frame_lengths[24][64];
    int          frames_head[24];
    int          frames_size[24];
    int          frame_entries[24];
    int          frame_token_entries[24];

    // Ring status, registered at the ring, shows the state before the
    // previous cycle's read, so it counts a read three cycles after the ring
    // takes it, as the ring's frame end register makes it.
    logic [3:0][5:0]      ready_before = '0;
    logic [3:0][5:0][6:0] level_before = '0;

    task automatic show_rings();
        logic [3:0][5:0]      ready;
        logic [3:0][5:0][6:0] level;
        logic [3:0][5:0]      flush;
        for (int e = 0; e < 4; e++)
            for (int k = 0; k < 6; k++) begin
                automatic int r = 6*e + k;
                ready[e][k] = frames_size[r] > 0;
                level[e][k] = ready[e][k] ? 7'(frame_lengths[r][frames_head[r]]) : 7'd0;
                flush[e][k] = ring_flushing[r];
            end
        frame_ready  <= ready_before & ~flush;
        ring_level   <= level_before;
        flushing     <= flush;
        ready_before  = ready;
        level_before  = level;
    endtask

    initial begin
        frame_ready = '0;
        ring_level  = '0;
        flushing    = '0;
    end

    // The rings register read_enable and read_slot, read in the next cycle
    // and give the entry two cycles after that, through the block RAM's
    // output register. A run of reads that meets a flush reads nothing more,
    // and each entry not read comes back with bit 67 set.
    logic [3:0]       request;
    logic [3:0][2:0]  request_slot;
    logic [3:0]       run_cut;
    logic [3:0][71:0] entry_latch;
    int               frame_left[4];

    initial begin
        request = '0;
        run_cut = '0;
        for (int e = 0; e < 4; e++)
            frame_left[e] = 0;
    end

    task automatic read_ring(int e);
        int r;
        r = 6 * e + int'(request_slot[e]);
        read_data[e] <= entry_latch[e];
        entry_latch[e] = {72{1'bx}};
        if (request[e] && !link_reset) begin
            if (ring_flushing[r] || run_cut[e]) begin
                run_cut[e]         = 1;
                frame_left[e]      = 0;
                entry_latch[e][67] = 1'b1;
            end else if (request_slot[e] > 3'd5 || ring_size[r] == 0) begin
                illegal_reads++;
                $display("ERROR cycle %0d: read of empty ring %0d", cycle, r);
            end else begin
                entry_latch[e] = ring_memory[r][ring_head[r]];
                ring_head[r] = (ring_head[r] + 1) % 64;
                ring_size[r]--;
                if (frame_left[e] == 0)
                    frame_left[e] = frame_lengths[r][frames_head[r]];
                frame_left[e]--;
                if (frame_left[e] == 0) begin
                    frames_head[r] = (frames_head[r] + 1) % 64;
                    frames_size[r]--;
                end
            end
        end else begin
            run_cut[e] = 0;
        end
        request[e]      = read_enable[e];
        request_slot[e] = read_slot[e];
    endtask

    task automatic write_ring(int r);
        int          number;
        logic [71:0] entry;
        if (!ring_flushing[r] && writer_segment[r] < ring_segment_count[r]
            && ring_size[r] < 64 && $urandom_range(99) < write_rate) begin
            number = ring_segments[r][writer_segment[r]];
            entry  = segment_entry(number, writer_entry[r]);
            if (plant == 1 && number == plant_segment && writer_entry[r] == 1)
                entry[7] ^= 1'b1;
            ring_memory[r][(ring_head[r] + ring_size[r]) % 64] = entry;
            ring_owners[r][(ring_head[r] + ring_size[r]) % 64] = number;
            ring_size[r]++;
            frame_entries[r]++;
            if (entry[71:70] == ENTRY_TOKENS)
                frame_token_entries[r]++;
            if (entry[71:70] == ENTRY_END || (entry[71:70] == ENTRY_TOKENS && frame_token_entries[r] == 28
                                              && entry[69:68] == 2'd3)) begin
                frame_lengths[r][(frames_head[r] + frames_size[r]) % 64] = frame_entries[r];
                frames_size[r]++;
                frame_entries[r]       = 0;
                frame_token_entries[r] = 0;
            end
            writer_entry[r]++;
            if (writer_entry[r] == segment_entries(number)) begin
                writer_segment[r]++;
                writer_entry[r] = 0;
            end
        end
    endtask

    always @(posedge link_clock) begin
        show_rings();
        for (int e = 0; e < 4; e++)
            read_ring(e);
        if (burst_every > 0 && cycle % burst_every == 0)
            burst_start = cycle + $urandom_range(137);
        if (!link_reset && (burst_every == 0 || (cycle >= burst_start && cycle < burst_start + burst_length)))
            for (int r = 0; r < 24; r++)
                write_ring(r);
    end

    // FORWARD LINE: delay and damage
    localparam int LINE_DELAY = 12;
    logic [55:0] line_word    [LINE_DELAY];
    logic [3:0]  line_framing [LINE_DELAY];
    bit          line_damaged [LINE_DELAY];
    int          damaged_words = 0;

    always @(posedge link_clock) begin
        automatic logic [55:0] word = tx_word;
        automatic bit          hit  = 0;
        if (frame_errors > 0 && $urandom_range(999999) < frame_errors) begin
            automatic int flip = $urandom_range(55);
            word[flip] ^= 1'b1;
            damaged_words++;
            hit = 1;
        end
        line_word[0]    <= word;
        line_framing[0] <= tx_framing;
        line_damaged[0] <= hit;
        for (int i = 1; i < LINE_DELAY; i++) begin
            line_word[i]    <= line_word[i-1];
            line_framing[i] <= line_framing[i-1];
            line_damaged[i] <= line_damaged[i-1];
        end
    end

    // ACKNOWLEDGED SEGMENTS
    // Every accepted last or abort frame waits here for its beat, which must
    // come in order and only after a credit message that acknowledges it has
    // been sent in full. A link reset cuts the frames of the old epoch.
    logic [7:0]  beat_seqs   [$];
    logic [3:0]  beat_images [$];
    logic [15:0] beat_segments [$];
    bit          beat_acked  [$];
    bit          beats_cut   = 0;
    int          beats       = 0;
    int          beat_errors = 0;
    int          beat_holds  = 0;             // cycles the framer waits for a beat to move

    task automatic beat_fail(string message);
        beat_errors++;
        fail(message);
    endtask

    always @(posedge link_clock) begin
        acked_ready <= (acked_stop_at < 0 || cycle < acked_stop_at || cycle >= acked_stop_at + acked_stop)
                       && $urandom_range(99) < acked_rate;
        if (link_reset) begin
            beat_seqs.delete();
            beat_images.delete();
            beat_segments.delete();
            beat_acked.delete();
            beats_cut = 1;
        end else if (acked_valid && acked_ready && acked_fence) begin
            fence_answered();
        end else if (acked_valid && acked_ready) begin
            beats++;
            if (beat_seqs.size() == 0)
                beat_fail($sformatf("beat of image %0d with no last or abort frame waiting", acked_image));
            else begin
                if (!beat_acked[0])
                    beat_fail($sformatf("beat of frame %0d before its acknowledgement", beat_seqs[0]));
                if (acked_image != beat_images[0])
                    beat_fail($sformatf("beat of image %0d, frame %0d is of image %0d", acked_image, beat_seqs[0], beat_images[0]));
                if (acked_segment != beat_segments[0])
                    beat_fail($sformatf("beat of segment %0d, frame %0d is of segment %0d", acked_segment, beat_seqs[0],
                                        beat_segments[0]));
                void'(beat_seqs.pop_front());
                void'(beat_images.pop_front());
                void'(beat_segments.pop_front());
                void'(beat_acked.pop_front());
            end
        end
        if (!link_reset && 8'(dut.build_seq - dut.beat_seq) == 8'd16 && dut.beat_seq != dut.ack_seq)
            beat_holds++;
    end

    // FENCE REQUESTS
    // With +fence_every the request rises every so many cycles and falls
    // after its answer. The answer must come after the beat of every last or
    // abort frame that was built when the request was seen and still held
    // after any link reset since, exactly once per request, and within
    // fence_limit cycles.
    int     fence_every   = 0;
    int     fence_limit   = 20000;
    int     fences        = 0;
    int     fence_errors  = 0;
    longint fence_raised  = -1;
    longint fence_built;                    // frames built when the request was raised
    longint built_total = 0;                // frames published and not dropped
    longint passed_total = 0;               // frames that beat_seq has passed
    logic [7:0] beat_seq_before = '0;

    // A link reset drops every frame that beat_seq has not passed and clears
    // beat_seq, so the built count falls back to the passed count and the
    // jump of beat_seq to 0 is not counted. A pending request then covers no
    // dropped frame. The first reset cycle still shows the old beat_seq, and
    // a move seen there is counted.
    always @(posedge link_clock) begin
        if (!link_reset || dut.beat_seq != '0)
            passed_total += longint'(8'(dut.beat_seq - beat_seq_before));
        if (link_reset) begin
            built_total = passed_total;
            if (fence_raised >= 0 && fence_built > built_total)
                fence_built = built_total;
        end else if (dut.publish) begin
            built_total++;
        end
        beat_seq_before = dut.beat_seq;
    end

    task automatic fence_answered();
        if (fence_raised < 0 || !fence_request) begin
            fence_errors++;
            fail("fence answer with no request");
        end else if (passed_total < fence_built) begin
            fence_errors++;
            fail($sformatf("fence answered with %0d frames passed, before the %0d built ahead of the request",
                           passed_total, fence_built));
        end
        fences++;
        fence_request <= 1'b0;
        fence_raised = -1;
    endtask

    always @(posedge link_clock) begin
        if (fence_every > 0 && !link_reset && fence_raised < 0 && !fence_request && cycle % fence_every == 0
            && cycle > 0) begin
            fence_request <= 1'b1;
            fence_raised = cycle;
            fence_built  = built_total;
        end
        if (fence_raised >= 0 && cycle - fence_raised > fence_limit) begin
            fence_errors++;
            fail($sformatf("fence request of cycle %0d not answered", fence_raised));
            fence_raised = -1;
            fence_request <= 1'b0;
        end
    end

    // PLANTED BEAT FAULTS
    int beat_plant_slot = -1;
    bit beat_planted    = 0;

    always @(posedge link_clock)
        if (!beat_planted && cycle > 2000 && dut.meta_write
            && ((plant_beat == 1 && dut.meta_write_data.kind == KIND_DATA)
                || ((plant_beat == 2 || plant_beat == 5) && dut.meta_write_data.kind == KIND_LAST))) begin
            beat_plant_slot = int'(dut.meta_write_slot);
            beat_planted    = 1;
        end

    always @(negedge link_clock)
        if (beat_plant_slot >= 0) begin
            if (plant_beat == 5)
                dut.beat_memory[beat_plant_slot][4] = !dut.beat_memory[beat_plant_slot][4];
            else
                dut.beat_memory[beat_plant_slot][20] = plant_beat == 1;
            beat_plant_slot = -1;
        end

    // Fault 4 answers a fence as soon as the framer is idle, without waiting
    // for the beats.
    always @(negedge link_clock)
        if (plant_beat == 4 && dut.fence_state == dut.FENCE_BEATS)
            dut.fence_seq = dut.beat_seq;

    task automatic acknowledge(logic [7:0] ack);
        for (int i = 0; i < beat_seqs.size(); i++)
            if (8'(ack - beat_seqs[i] - 8'd1) < 8'd128)
                beat_acked[i] = 1;
    endtask

    // RECEIVER MODEL
    int          rx_epoch    = -1;
    logic [7:0]  expected    = '0;
    bit          resend      = 0;
    int          buffered    = 0;
    logic [55:0] collecting[32];
    int          collected   = -1;
    int          frame_length = 32;          // words, from the header's token count
    bit          frame_damaged = 0;          // a word of the frame was damaged on the line
    bit          after_tail  = 0;            // the previous word ended a frame
    int          length_errors = 0;
    int          last_reset_cycle = 0;

    always @(posedge link_clock)
        if (link_reset)
            last_reset_cycle <= cycle;
    int          accepted    = 0;
    int          dropped     = 0;
    int          adoptions   = 0;
    int          overruns    = 0;
    int          frames_out;
    int          next_index[int];            // per segment number
    int          received[MAX_SEGMENTS];     // tokens per segment
    bit          mismatch[MAX_SEGMENTS];
    int          finished[int];              // 1 last frame, 2 abort frame
    int          failures    = 0;

    function automatic int frame_words(logic [55:0] header);
        return header[16:10] > 7'd84 ? 32 : int'(payload_words(header[16:10])) + 2;
    endfunction

    function automatic logic [31:0] frame_crc(logic [55:0] words[32], int length);
        logic [31:0] crc;
        crc = 32'hFFFF_FFFF;
        for (int i = 0; i < length; i++)
            crc = crc32_serial(crc, i == length - 1 ? {words[i][55:32], 32'd0} : words[i]);
        return crc;
    endfunction

    task automatic fail(string message);
        failures++;
        $display("ERROR cycle %0d: %s", cycle, message);
    endtask

    task automatic take_frame(logic [55:0] words[32], int length, bit damaged);
        automatic logic [1:0]  kind     = words[0][1:0];
        automatic logic [7:0]  seq      = words[0][9:2];
        automatic int          count    = int'(words[0][16:10]);
        automatic int          index    = int'(words[0][24:17]);
        automatic int          number   = int'(words[0][44:29]);
        automatic logic [55:0] tail     = words[length - 1];
        automatic logic [47:0] identity = {tail[48:41], words[0][55:52], tail[40:32], words[0][51:25]};
        automatic logic [1679:0] payload;
        if (frame_crc(words, length) != tail[31:0]) begin
            if (!damaged)
                fail($sformatf("CRC of an undamaged frame of %0d words differs", length));
            dropped++;
            resend = 1;
            return;
        end
        if (rx_epoch < 0)
            return;
        if (seq != expected) begin
            dropped++;
            if (8'(expected - seq) == 8'd0 || 8'(expected - seq) > 8'd128)
                resend = 1;
            return;
        end
        if (buffered >= 16) begin
            overruns++;
            fail("frame arrived to a full receiver buffer");
            return;
        end
        buffered++;
        accepted++;
        expected = expected + 8'd1;
        resend   = 0;
        if (kind != KIND_DATA && !beats_cut) begin
            beat_seqs.push_back(seq);
            beat_images.push_back(words[0][28:25]);
            beat_segments.push_back(words[0][44:29]);
            beat_acked.push_back(0);
        end
        if (frames_out != 0)
            for (int w = 0; w < length; w++)
                $fwrite(frames_out, "%014h%s", words[w], w == length - 1 ? "\n" : " ");

        // SCOREBOARD
        if (number >= segment_total) begin
            fail($sformatf("frame of unknown segment %0d", number));
            return;
        end
        if (identity != seg_identity[number])
            fail($sformatf("segment %0d identity %h, expected %h", number, identity, seg_identity[number]));
        if (finished.exists(number))
            fail($sformatf("frame of segment %0d after its end", number));
        if (!next_index.exists(number))
            next_index[number] = 0;
        if (index != next_index[number])
            fail($sformatf("segment %0d frame index %0d, expected %0d", number, index, next_index[number]));
        next_index[number] = index + 1;
        if (length != int'(payload_words(7'(count))) + 2)
            fail($sformatf("frame of %0d tokens in %0d words", count, length));
        payload = '0;
        for (int w = 0; w < length - 2; w++)
            payload[56*w +: 56] = words[1 + w];
        for (int i = 0; i < count; i++) begin
            if (received[number] >= seg_count[number]
                || token_pool[seg_first[number] + received[number]] != int'(payload[20*i +: 20]))
                mismatch[number] = 1;
            received[number]++;
        end
        if (count < 84 && (payload >> (20 * count)) != '0)
            fail("payload bits past the last token");
        if (kind == KIND_LAST) begin
            finished[number] = 1;
            if (mismatch[number] || received[number] != seg_count[number])
                fail($sformatf("segment %0d tokens differ (%0d received, %0d sent)", number,
                               received[number], seg_count[number]));
            if (tail[50:49] != seg_result[number] || tail[54:51] != seg_error[number])
                fail($sformatf("segment %0d result differs", number));
        end else if (kind == KIND_ABORT) begin
            finished[number] = 2;
            if (!seg_cut[number])
                fail($sformatf("segment %0d aborted but not cut", number));
            if (count != 0 || tail[50:49] != RESULT_ABORTED)
                fail("malformed abort frame");
        end else if (count != 84) begin
            fail($sformatf("data frame of segment %0d with %0d tokens", number, count));
        end
    endtask

    // Incomplete segments of the old epoch are ended, as the receiver does.
    task automatic adopt(logic [7:0] epoch, logic [7:0] seq);
        adoptions++;
        beats_cut = 0;
        rx_epoch = int'(epoch);
        expected = seq;
        resend   = 0;
        foreach (next_index[n])
            if (!finished.exists(n)) begin
                if (!seg_cut[n])
                    fail($sformatf("segment %0d incomplete at a new epoch but not cut", n));
                finished[n] = 3;
            end
    endtask

    always @(posedge link_clock) begin
        automatic logic [55:0] word    = line_word[LINE_DELAY-1];
        automatic logic [3:0]  framing = line_framing[LINE_DELAY-1];
        automatic bit          hit     = line_damaged[LINE_DELAY-1];
        automatic bit          ended   = after_tail;
        after_tail = 0;
        if (buffered > 0 && $urandom_range(99) < consume_rate)
            buffered--;
        // The length comes from the header alone. A body word right after a
        // tail, or a header inside a frame, means a length that differs from
        // the header's, unless the header was damaged on the line.
        if (framing === FRAMING_HEADER) begin
            if (collected > 0 && !frame_damaged) begin
                length_errors++;
                fail($sformatf("frame ended after %0d of %0d words", collected, frame_length));
            end
            collecting[0] = word;
            collected     = 1;
            frame_length  = frame_words(word);
            frame_damaged = hit;
        end else if (framing === FRAMING_BODY && collected > 0) begin
            collecting[collected] = word;
            collected++;
            frame_damaged |= hit;
            if (collected == frame_length) begin
                take_frame(collecting, frame_length, frame_damaged);
                collected  = -1;
                after_tail = !frame_damaged;
            end
        end else begin
            if (framing === FRAMING_BODY && ended) begin
                length_errors++;
                fail($sformatf("frame of %0d words runs past its tail", frame_length));
            end
            if (collected > 0) begin
                if (!frame_damaged && cycle - last_reset_cycle > LINE_DELAY + 4) begin
                    length_errors++;
                    fail($sformatf("frame ended after %0d of %0d words", collected, frame_length));
                end
                dropped++;
                resend = 1;
            end
            collected = -1;
            if (framing === FRAMING_SYNC && word[23:0] == SYNC_MARKER && word[47:40] == 8'd0
                && crc8_serial(word[47:0], 48) == word[55:48]) begin
                if (rx_epoch != int'(word[31:24]))
                    adopt(word[31:24], word[39:32]);
            end
        end
    end

    function automatic bit in_credit_gap();
        int offset;
        if (credit_gap_at < 0 || cycle < credit_gap_at)
            return 0;
        offset = cycle - credit_gap_at;
        if (credit_gap_every > 0)
            offset = offset % credit_gap_every;
        return offset < credit_gap;
    endfunction

    // CREDIT LINE
    // A message starts every 46 bit times of three link cycles each: ten
    // groups of a 0 bit and three data bits, then idle.
    logic [39:0] message_bits;
    logic [7:0]  message_ack;
    bit          message_current;             // sent in the epoch the receiver holds
    int          message_bit   = -1;
    int          bit_phase     = 0;
    int          period_count  = 0;
    int          period_last   = 137;
    int          messages_sent = 0;
    int          messages_damaged = 0;
    logic        credit_line   = 1'b1;
    logic        credit_delay[LINE_DELAY];

    always @(posedge link_clock) begin
        if (period_count == 0 && rx_epoch >= 0
            && !in_credit_gap()) begin
            automatic logic [21:0] data = {8'(rx_epoch), resend, 5'(16 - buffered), expected};
            automatic logic [29:0] value = {crc8_serial({26'd0, data}, 22), data};
            for (int g = 0; g < 10; g++)
                message_bits[4*g +: 4] = {value[3*g +: 3], 1'b0};
            message_ack     = expected;
            message_current = !beats_cut;
            if (credit_errors > 0 && $urandom_range(999) < credit_errors) begin
                automatic int flip = $urandom_range(39);
                message_bits[flip] ^= 1'b1;
                messages_damaged++;
            end
            message_bit = 0;
            bit_phase   = 0;
            messages_sent++;
        end
        if (period_count == period_last) begin
            period_count = 0;
            period_last  = credit_period - 1 + 3 * $urandom_range(credit_jitter);
        end else begin
            period_count = period_count + 1;
        end
        if (message_bit >= 0) begin
            credit_line <= message_bits[message_bit];
            bit_phase++;
            if (bit_phase == 3) begin
                bit_phase = 0;
                message_bit++;
                if (message_bit == 40) begin
                    message_bit = -1;
                    if (message_current && !beats_cut && !(plant_beat == 3 && messages_sent % 2 == 0))
                        acknowledge(message_ack);
                end
            end
        end else begin
            credit_line <= 1'b1;
        end
        credit_delay[0] <= credit_line;
        for (int i = 1; i < LINE_DELAY; i++)
            credit_delay[i] <= credit_delay[i-1];
    end

    assign credit_sample = credit_delay[LINE_DELAY-1];

    // PIPELINE CHECKS
    // send_seq must stay inside [ack_seq, top_seq], and the framer must never
    // fill the slot that the sender reads.
    bit entry_inserted = 0;                   // stage C holds an entry of the frame
    int gearbox_fill   = 0;                   // gearbox bits after stage C, in 4-bit steps
    int update_collisions = 0;

    always @(posedge link_clock)
        entry_inserted <= dut.sender.x_entry_ok;

    int gearbox_fill_now;

    always_comb
        gearbox_fill_now = dut.sender.c_first ? 0 : dut.sender.c_payload ? gearbox_fill - 14 : gearbox_fill;

    always @(posedge link_clock)
        if (link_reset)
            gearbox_fill <= 0;
        else if (dut.sender.c_kind == 2'd3)
            gearbox_fill <= gearbox_fill_now + (dut.sender.c_read ? 15 : 0);

    int slot_stalls       = 0;
    int overlapped        = 0;      // builds read while the one before was arriving
    int rewinds           = 0;

    always @(posedge link_clock) begin
        if (!link_reset) begin
            if (8'(dut.sender.send_seq - dut.ack_seq) > 8'(dut.sender.top_seq - dut.ack_seq))
                fail("send_seq outside the window");
            if (8'(dut.build_seq - dut.beat_seq) > 8'd16 || 8'(dut.ack_seq - dut.beat_seq) > 8'd16)
                fail("more than 16 frames in the replay buffer");
            if (dut.replay_write && dut.sending && dut.replay_write_address[8:5] == dut.sending_slot)
                fail("framer fills the slot being sent");
            if (dut.sender.c_kind == 2'd3 && dut.sender.c_read && entry_inserted) begin
                if (gearbox_fill_now > 13)
                    fail("gearbox insert position past 52 bits");
                else if (dut.sender.position != 14'(1 << gearbox_fill_now))
                    fail("gearbox insert position differs from the fill");
            end
            if (dut.sender.message_ok && dut.sender.frame_end && dut.sender.state == 2'd2
                && dut.sender.send_seq != dut.build_seq)
                update_collisions++;
            if (dut.framer.state == 2'd0 && dut.framer.pick_valid
                && 8'(dut.build_seq + 8'(dut.framer.in_flight) - dut.beat_seq) < 8'd16 && dut.sending
                && dut.sending_slot == 4'(dut.build_seq + 8'(dut.framer.in_flight)))
                slot_stalls++;
            if (dut.framer.take && dut.framer.in_flight != 0)
                overlapped++;
            if (dut.sender.message_ok) begin
                automatic logic [7:0] lead = 8'(dut.sender.m_ack - dut.sender.send_seq);
                if (dut.sender.send_behind != (lead != 8'd0 && !lead[7]) && lead != 8'd0)
                    fail("send_behind from the message check differs from send_seq");
                if (dut.sender.same_loss != (dut.sender.rewound && dut.sender.rewound_at == dut.sender.m_ack))
                    fail("repeated resend test from the message check differs");
            end
            if (dut.sender.ack_expired && dut.ack_seq == dut.sender.top_seq)
                fail("acknowledgement timer expired with no frame outstanding");
            if (dut.sender.ack_fire || dut.sender.resend_now)
                rewinds++;
        end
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

    // STIMULUS
    int first_after_reset = -1;

    initial begin
        automatic int total_tokens = 0;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("segments=%d", segments_each));
        void'($value$plusargs("tokens=%d", max_tokens));
        void'($value$plusargs("frame_errors=%d", frame_errors));
        void'($value$plusargs("credit_errors=%d", credit_errors));
        void'($value$plusargs("credit_gap_at=%d", credit_gap_at));
        void'($value$plusargs("credit_gap=%d", credit_gap));
        void'($value$plusargs("credit_gap_every=%d", credit_gap_every));
        void'($value$plusargs("link_reset_at=%d", link_reset_at));
        void'($value$plusargs("flush_at=%d", flush_at));
        void'($value$plusargs("consume=%d", consume_rate));
        void'($value$plusargs("credit_jitter=%d", credit_jitter));
        void'($value$plusargs("credit_period=%d", credit_period));
        void'($value$plusargs("write=%d", write_rate));
        void'($value$plusargs("burst_every=%d", burst_every));
        void'($value$plusargs("burst_length=%d", burst_length));
        void'($value$plusargs("cycles=%d", limit_cycles));
        void'($value$plusargs("frames=%s", frame_file));
        void'($value$plusargs("segment_list=%s", segment_file));
        void'($value$plusargs("plant=%d", plant));
        void'($value$plusargs("plant_length=%d", plant_length));
        void'($value$plusargs("acked_rate=%d", acked_rate));
        void'($value$plusargs("acked_stop_at=%d", acked_stop_at));
        void'($value$plusargs("acked_stop=%d", acked_stop));
        void'($value$plusargs("plant_beat=%d", plant_beat));
        void'($value$plusargs("fence_every=%d", fence_every));
        void'($urandom(seed));
        frames_out = 0;
        if (frame_file != "")
            frames_out = $fopen(frame_file, "w");

        for (int r = 0; r < 24; r++) begin
            writer_segment[r] = 0;
            writer_entry[r]   = 0;
            frames_head[r]    = 0;
            frames_size[r]    = 0;
            frame_entries[r]  = 0;
            frame_token_entries[r] = 0;
            ring_flushing[r]  = 0;
            ring_head[r]      = 0;
            ring_size[r]      = 0;
            ring_segment_count[r] = 0;
            for (int k = 0; k < segments_each; k++) begin
                automatic int count;
                case ($urandom_range(9))
                    0: count = 0;
                    1: count = 84 * (1 + $urandom_range(3));
                    2: count = 83;
                    default: count = 1 + $urandom_range(max_tokens - 1);
                endcase
                seg_ring[segment_total]     = r;
                seg_identity[segment_total] = make_identity(segment_total, r);
                seg_result[segment_total]   = 2'($urandom_range(2));
                seg_error[segment_total]    = 4'($urandom);
                seg_cut[segment_total]      = 0;
                seg_first[segment_total]    = token_pool.size();
                seg_count[segment_total]    = count;
                received[segment_total]     = 0;
                mismatch[segment_total]     = 0;
                for (int i = 0; i < count; i++)
                    token_pool.push_back(int'(20'($urandom)));
                total_tokens += count;
                ring_segments[r][ring_segment_count[r]] = segment_total;
                ring_segment_count[r]++;
                segment_total++;
            end
        end
        $display("seed %0d: %0d segments, %0d tokens", seed, segment_total, total_tokens);
        for (int n = segment_total - 1; n >= 0; n--)
            if (seg_count[n] > 0)
                plant_segment = n;
        if (segment_file != "") begin
            automatic int list = $fopen(segment_file, "w");
            for (int n = 0; n < segment_total; n++) begin
                $fwrite(list, "%0d %012h %0d %0d %0d", n, seg_identity[n], seg_result[n], seg_error[n], seg_count[n]);
                for (int i = 0; i < seg_count[n]; i++)
                    $fwrite(list, " %05h", token_pool[seg_first[n] + i]);
                $fwrite(list, "\n");
            end
            $fclose(list);
        end

        repeat (10) @(posedge link_clock);
        link_reset <= 1'b0;

        fork
            if (link_reset_at >= 0) begin
                wait (cycle == link_reset_at);
                @(posedge link_clock);
                link_reset <= 1'b1;
                @(posedge link_clock);
                cut_started();
                for (int r = 0; r < 24; r++)
                    cut_ring(r);
                for (int e = 0; e < 4; e++)
                    frame_left[e] = 0;
                repeat (20) @(posedge link_clock);
                link_reset <= 1'b0;
                first_after_reset = cycle;
            end
            if (flush_at >= 0) begin
                wait (cycle == flush_at);
                @(posedge link_clock);
                ring_flushing[flush_ring] = 1;
                cut_ring(flush_ring);
                repeat (4) @(posedge link_clock);
                ring_flushing[flush_ring] = 0;
            end
        join_none

        forever begin
            @(posedge link_clock);
            if (cycle > limit_cycles)
                break;
            if (finished.size() == segment_total)
                break;
            if (cycle > 1000 && all_done())
                break;
        end
        // The last acknowledgements are at most two message periods away.
        for (int i = 0; i < 2000 && beat_seqs.size() > 0; i++)
            @(posedge link_clock);
        repeat (50) @(posedge link_clock);
        report();
        if (failures != 0)
            $fatal(1, "tb_link: %0d errors", failures);
        $finish;
    end

    function automatic bit all_done();
        for (int n = 0; n < segment_total; n++)
            if (!seg_cut[n] && !finished.exists(n))
                return 0;
        for (int r = 0; r < 24; r++)
            if (writer_segment[r] < ring_segment_count[r] || ring_size[r] != 0)
                return 0;
        return 1;
    endfunction

    task automatic report();
        automatic int complete = 0;
        automatic int aborted  = 0;
        automatic int cut      = 0;
        for (int n = 0; n < segment_total; n++) begin
            if (seg_cut[n])
                cut++;
            if (finished.exists(n) && finished[n] == 1)
                complete++;
            else if (finished.exists(n) && finished[n] == 2)
                aborted++;
            else if (!seg_cut[n])
                fail($sformatf("segment %0d never finished", n));
        end
        if (illegal_reads != 0)
            fail("illegal ring reads");
        if (beat_seqs.size() != 0)
            beat_fail($sformatf("%0d last or abort frames never gave a beat", beat_seqs.size()));
        $display("cycles %0d, accepted %0d frames, dropped %0d, damaged words %0d, credit messages %0d (%0d damaged)",
                 cycle, accepted, dropped, damaged_words, messages_sent, messages_damaged);
        $display("segments %0d complete, %0d aborted, %0d cut; epoch adoptions %0d; link epoch %0d",
                 complete, aborted, cut, adoptions, link_epoch);
        $display("counters: tokens sent %0d, frames resent %0d, retrains %0d",
                 link_counters[31:0], link_counters[63:32], link_counters[95:64]);
        $display("cover: update collisions %0d, slot stalls %0d, overlapped builds %0d, rewinds %0d",
                 update_collisions, slot_stalls, overlapped, rewinds);
        $display("length errors %0d; beats %0d, beat errors %0d, cycles the framer waited for a beat %0d",
                 length_errors, beats, beat_errors, beat_holds);
        if (fence_every > 0 && fences == 0)
            fail("no fence answered");
        $display("fences %0d, fence errors %0d", fences, fence_errors);
        if (frames_out != 0)
            $fclose(frames_out);
        if (failures == 0)
            $display("PASS");
        else
            $display("FAIL: %0d errors", failures);
    endtask

endmodule
