// Self-checking testbench of link_core and the four frame FIFOs with mover, line and receiver models.
module tb_link;

    import link_types::*;

    // TEST SETTINGS (plusargs)
    int unsigned seed          = 1;
    int          segments_each = 3;          // segments a slot
    int          max_tokens    = 700;
    int          frame_errors  = 0;          // word corruptions a million words
    int          credit_errors = 0;          // damaged credit messages a thousand
    int          credit_gap_at = -1;         // cycle at which credit messages stop
    int          credit_gap    = 3000;
    int          credit_gap_every = 0;       // repeat the gap with this period
    int          link_reset_at = -1;
    int          link_resets   = 1;          // resets in a row from link_reset_at
    int          link_reset_gap = 20;        // link cycles between two of them
    bit          link_resets_running = 0;    // the slots make no tokens meanwhile
    int          engine_reset_at = -1;       // link cycle of an engine-domain reset
    int          engine_reset_cycles = 12;   // engine cycles it is held
    int          purge_at      = -1;         // link cycle of an SDRAM purge
    int          consume_rate  = 90;         // percent of cycles that free a receiver buffer
    int          credit_jitter = 0;          // extra idle bits, 0 to this, after a message
    int          credit_period = 138;        // link cycles from one message start to the next
    int          write_rate    = 30;         // percent of engine cycles a slot makes a tokens entry
    int          mover_gaps    = 0;          // percent of engine cycles the mover pauses in a frame
    int          burst_every   = 0;          // slots make tokens only in bursts of this period
    int          burst_length  = 0;
    int          burst_start   = 0;          // start of the current burst, with jitter
    int          limit_cycles  = 400000;
    string       frame_file    = "";
    string       segment_file  = "";
    int          plant         = 0;          // 1: one token entry differs from the expected one
    int          plant_length  = 0;          // payload words added to the first last frame with tokens
    int          acked_rate    = 100;        // percent of cycles with acked_ready high
    int          acked_stop_at = -1;         // cycle at which acked_ready goes low
    int          acked_stop    = 3000;       // for this many cycles
    int          plant_beat    = 0;          // 1: a data frame wants a beat, 2: a last frame wants none,
                                             // 3: the testbench misses acknowledgements
    int          plant_segment = -1;

    // CLOCKS AND RESETS
    // The engine clock is 90 MHz and unrelated to the 150 MHz link clock.
    logic link_clock   = 1'b0;
    logic engine_clock = 1'b0;
    logic link_reset   = 1'b1;
    logic engine_reset = 1'b1;
    int   cycle        = 0;
    int   engine_cycle = 0;

    always #3.333 link_clock = ~link_clock;
    always #5.561 engine_clock = ~engine_clock;

    always @(posedge link_clock)
        cycle <= cycle + 1;

    always @(posedge engine_clock)
        engine_cycle <= engine_cycle + 1;

    // DUT
    logic [3:0]           write_valid;
    logic [3:0][71:0]     write_data;
    logic [3:0]           write_end;
    logic [3:0]           write_room;
    logic [3:0]           write_flushing;
    logic [3:0]           frame_available;
    logic [3:0]           frame_read;
    logic [3:0][71:0]     frame_data;
    logic [3:0]           frame_flushing;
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

    for (genvar e = 0; e < 4; e++) begin : frame_fifos
        frame_fifo fifo (
            .write_clock(engine_clock), .write_reset(engine_reset),
            .write_valid(write_valid[e]), .write_data(write_data[e]), .write_end(write_end[e]),
            .write_room(write_room[e]), .write_flushing(write_flushing[e]),
            .read_clock(link_clock), .read_reset(link_reset),
            .read_frame(frame_available[e]), .read_enable(frame_read[e]), .read_data(frame_data[e]),
            .read_flushing(frame_flushing[e])
        );
    end

    link_core dut (
        .link_clock, .link_reset, .link_enable(1'b1),
        .frame_available, .frame_read, .frame_data, .frame_flushing,
        .tx_word, .tx_framing, .credit_sample,
        .acked_valid, .acked_fence, .acked_segment, .acked_image, .acked_ready, .fence_request,
        .link_state, .link_trained, .link_epoch, .link_counters
    );

    // SEGMENTS
    localparam int MAX_SEGMENTS = 4096;

    int          segment_total = 0;
    int          seg_slot     [MAX_SEGMENTS];
    logic [47:0] seg_identity [MAX_SEGMENTS];
    logic [1:0]  seg_result   [MAX_SEGMENTS];
    logic [3:0]  seg_error    [MAX_SEGMENTS];
    bit          seg_cut      [MAX_SEGMENTS]; // may end without its last frame
    bit          seg_lost     [MAX_SEGMENTS]; // frames of it may have been flushed
    bit          seg_started  [MAX_SEGMENTS]; // the slot has begun it
    int          seg_first    [MAX_SEGMENTS]; // first token in the pool
    int          seg_count    [MAX_SEGMENTS];
    int          token_pool[$];
    int          slot_segments[24][64];       // segment numbers a slot, in order
    int          slot_segment_count[24];

    function automatic logic [47:0] make_identity(int number, int slot);
        logic [47:0] identity;
        identity         = '0;
        identity[3:0]    = 4'(number % 16);
        identity[19:4]   = 16'(number);
        identity[26:20]  = 7'($urandom);
        identity[33:27]  = 7'($urandom);
        identity[35:34]  = 2'(slot % 3);
        identity[39:36]  = 4'($urandom);
        identity[43:40]  = 4'($urandom);
        identity[47:44]  = 4'($urandom);
        return identity;
    endfunction

    // SLOT MODELS
    // Each slot makes its segments' tokens, a tokens entry at a time, and
    // cuts them into finished frames as the rings do: a data frame at 84
    // tokens, a last frame with the rest (0 to 83) at the segment's end.
    // Arrays of queues are avoided because the simulator mixes their elements.
    localparam int QUEUE = 8;

    int          queue_segment[24][QUEUE];
    int          queue_first[24][QUEUE];      // first token of the frame within its segment
    int          queue_count[24][QUEUE];
    logic [1:0]  queue_kind[24][QUEUE];
    int          queue_index[24][QUEUE];
    int          queue_head[24];
    int          queue_size[24];
    int          writer_segment[24];          // index into slot_segments
    int          produced[24];                // tokens made of the current segment
    int          framed[24];                  // tokens of it cut into frames
    int          next_frame[24];              // frame index of its next frame
    int          moved_frames[MAX_SEGMENTS];  // frames written whole to the FIFO

    task automatic queue_frame(int slot, int number, int first, int count, logic [1:0] kind, int index);
        automatic int at = (queue_head[slot] + queue_size[slot]) % QUEUE;
        queue_segment[slot][at] = number;
        queue_first[slot][at]   = first;
        queue_count[slot][at]   = count;
        queue_kind[slot][at]    = kind;
        queue_index[slot][at]   = index;
        queue_size[slot]++;
    endtask

    task automatic make_tokens(int slot);
        int number;
        int count;
        if (writer_segment[slot] >= slot_segment_count[slot] || queue_size[slot] > QUEUE - 3)
            return;
        if ($urandom_range(99) >= write_rate)
            return;
        number = slot_segments[slot][writer_segment[slot]];
        seg_started[number] = 1;
        count = seg_count[number] - produced[slot];
        produced[slot] += count < 3 ? count : 3;
        if (produced[slot] - framed[slot] == 84) begin
            queue_frame(slot, number, framed[slot], 84, KIND_DATA, next_frame[slot]);
            framed[slot] += 84;
            next_frame[slot]++;
        end
        if (produced[slot] == seg_count[number]) begin
            queue_frame(slot, number, framed[slot], produced[slot] - framed[slot], KIND_LAST, next_frame[slot]);
            writer_segment[slot]++;
            produced[slot]   = 0;
            framed[slot]     = 0;
            next_frame[slot] = 0;
        end
    endtask

    // Segments cut by a purge or a link reset lose their unmoved frames and
    // end with an abort frame. After a link reset the abort frames wait
    // until the FIFO takes writes again.
    int owed_count[24];
    int owed_segment[24][QUEUE];

    task automatic cut_slot(int slot, int keep, bit owe_abort);
        int cut[$];
        for (int i = keep; i < queue_size[slot]; i++) begin
            automatic int number = queue_segment[slot][(queue_head[slot] + i) % QUEUE];
            if (cut.size() == 0 || cut[cut.size() - 1] != number)
                cut.push_back(number);
        end
        queue_size[slot] = keep;
        if (writer_segment[slot] < slot_segment_count[slot] && produced[slot] > 0) begin
            automatic int number = slot_segments[slot][writer_segment[slot]];
            if (cut.size() == 0 || cut[cut.size() - 1] != number)
                cut.push_back(number);
            writer_segment[slot]++;
        end
        produced[slot]   = 0;
        framed[slot]     = 0;
        next_frame[slot] = 0;
        foreach (cut[i]) begin
            seg_cut[cut[i]] = 1;
            if (owe_abort && owed_count[slot] < QUEUE) begin
                owed_segment[slot][owed_count[slot]] = cut[i];
                owed_count[slot]++;
            end
        end
    endtask

    task automatic pay_aborts(int slot);
        while (owed_count[slot] > 0 && queue_size[slot] < QUEUE) begin
            automatic int number = owed_segment[slot][0];
            automatic int index  = moved_frames[number];
            for (int i = 0; i < queue_size[slot]; i++)
                if (queue_segment[slot][(queue_head[slot] + i) % QUEUE] == number)
                    index++;
            queue_frame(slot, number, 0, 0, KIND_ABORT, index);
            for (int i = 1; i < owed_count[slot]; i++)
                owed_segment[slot][i - 1] = owed_segment[slot][i];
            owed_count[slot]--;
        end
    endtask

    // The tokens entry k of a frame, or its head for k = -1.
    function automatic logic [71:0] frame_entry(int slot, int at, int k);
        automatic int number = queue_segment[slot][at];
        automatic int count  = queue_count[slot][at];
        logic [71:0] entry;
        entry = '0;
        if (k < 0) begin
            entry[47:0]  = seg_identity[number];
            entry[49:48] = queue_kind[slot][at];
            entry[56:50] = 7'(count);
            entry[64:57] = 8'(queue_index[slot][at]);
            if (queue_kind[slot][at] == KIND_LAST) begin
                entry[66:65] = seg_result[number];
                entry[70:67] = seg_error[number];
            end else if (queue_kind[slot][at] == KIND_ABORT) begin
                entry[66:65] = RESULT_ABORTED;
            end
        end else begin
            for (int i = 0; i < 3; i++)
                if (3 * k + i < count)
                    entry[20*i +: 20] = 20'(token_pool[seg_first[number] + queue_first[slot][at] + 3 * k + i]);
            if (plant == 1 && number == plant_segment && queue_first[slot][at] == 0 && k == 0)
                entry[7] ^= 1'b1;
        end
        return entry;
    endfunction

    bit purge_wanted        = 0;
    bit engine_reset_wanted = 0;
    int engine_reset_left   = 0;
    int engine_resets       = 0;

    // MOVERS
    // Each engine's mover takes a finished frame round-robin from its slots
    // while write_room is high and writes its head and tokens entries one a
    // cycle, with pauses. A flush drops the frame under way.
    bit mover_busy[4];
    int mover_slot[4];
    int mover_entry[4];                       // -1 for the head
    int mover_turn[4];
    bit flushing_before[4];
    bit flushing_earlier[4];
    int illegal_writes = 0;

    initial begin
        write_valid = '0;
        write_data  = '0;
        write_end   = '0;
    end

    task automatic move(int e);
        automatic int at;
        automatic int entries;
        write_valid[e] <= 1'b0;
        write_end[e]   <= 1'b0;
        if (engine_reset || engine_reset_left > 0 || write_flushing[e]) begin
            mover_busy[e] = 0;
            return;
        end
        if (!mover_busy[e] && write_room[e]) begin
            for (int i = 1; i <= 6; i++) begin
                automatic int slot = 6 * e + (mover_turn[e] + i) % 6;
                if (!mover_busy[e] && queue_size[slot] > 0) begin
                    mover_busy[e]  = 1;
                    mover_slot[e]  = slot;
                    mover_entry[e] = -1;
                    mover_turn[e]  = slot - 6 * e;
                end
            end
        end
        if (!mover_busy[e] || (mover_gaps > 0 && $urandom_range(99) < mover_gaps))
            return;
        at = queue_head[mover_slot[e]];
        entries = (queue_count[mover_slot[e]][at] + 2) / 3;
        write_valid[e] <= 1'b1;
        write_data[e]  <= frame_entry(mover_slot[e], at, mover_entry[e]);
        write_end[e]   <= mover_entry[e] == entries - 1;
        if (mover_entry[e] == entries - 1) begin
            moved_frames[queue_segment[mover_slot[e]][at]]++;
            queue_head[mover_slot[e]] = (at + 1) % QUEUE;
            queue_size[mover_slot[e]]--;
            mover_busy[e] = 0;
        end else begin
            mover_entry[e]++;
        end
    endtask

    // A link reset reaches the engine side as a rise of write_flushing with
    // the engine not in reset. Every open segment is then cut, and its abort
    // frame waits until the flush is over.

    always @(posedge engine_clock) begin
        if (engine_reset_wanted) begin
            engine_reset <= 1'b1;
            engine_resets++;
            engine_reset_left   = engine_reset_cycles;
            engine_reset_wanted = 0;
            engine_cut();
        end else if (engine_reset_left > 0) begin
            engine_reset_left--;
            if (engine_reset_left == 0)
                engine_reset <= 1'b0;
        end
        if (purge_wanted) begin
            purge();
            purge_wanted = 0;
        end
        for (int e = 0; e < 4; e++) begin
            if (write_flushing[e] && !flushing_before[e] && !engine_reset)
                for (int k = 0; k < 6; k++)
                    cut_slot(6 * e + k, 0, 1);
            flushing_before[e] = write_flushing[e];
            if (!write_flushing[e] && !engine_reset)
                for (int k = 0; k < 6; k++)
                    pay_aborts(6 * e + k);
        end
        // The mover's write is registered, so a write decided in the cycle
        // before write_flushing rises reaches the FIFO in its first cycle.
        for (int e = 0; e < 4; e++) begin
            if (write_valid[e] && write_flushing[e] && flushing_earlier[e])
                illegal_writes++;
            flushing_earlier[e] = write_flushing[e];
        end
        for (int e = 0; e < 4; e++)
            move(e);
        if (burst_every > 0 && cycle % burst_every == 0)
            burst_start = cycle + $urandom_range(137);
        if (!engine_reset && engine_reset_left == 0 && !link_resets_running && (burst_every == 0 || (cycle >= burst_start && cycle < burst_start + burst_length)))
            for (int slot = 0; slot < 24; slot++)
                make_tokens(slot);
    end

    // An engine-domain reset loses every unsent frame and every open segment.
    task automatic engine_cut();
        for (int slot = 0; slot < 24; slot++) begin
            cut_slot(slot, 0, 0);
            owed_count[slot] = 0;
        end
        for (int n = 0; n < segment_total; n++)
            if (seg_started[n] && !finished.exists(n)) begin
                seg_cut[n]  = 1;
                seg_lost[n] = 1;
            end
        for (int e = 0; e < 4; e++)
            mover_busy[e] = 0;
    endtask

    // A purge cuts every segment whose last frame has not reached a FIFO.
    // A frame under way in the mover is finished first.
    task automatic purge();
        for (int slot = 0; slot < 24; slot++) begin
            cut_slot(slot, mover_busy[slot / 6] && mover_slot[slot / 6] == slot ? 1 : 0, 1);
            pay_aborts(slot);
        end
    endtask

    // A link-domain reset loses every frame in the replay buffer and FIFOs.
    task automatic cut_started();
        for (int n = 0; n < segment_total; n++)
            if (seg_started[n] && !finished.exists(n)) begin
                seg_cut[n]  = 1;
                seg_lost[n] = 1;
            end
    endtask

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
    int          finished[int];              // 1 last frame, 2 abort frame, 3 epoch, 4 reset frame
    int          reset_frames = 0;
    int          late_aborts  = 0;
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
        if ((kind == KIND_LAST || kind == KIND_ABORT) && !beats_cut) begin
            beat_seqs.push_back(seq);
            beat_images.push_back(words[0][28:25]);
            beat_segments.push_back(words[0][44:29]);
            beat_acked.push_back(0);
        end
        if (frames_out != 0)
            for (int w = 0; w < length; w++)
                $fwrite(frames_out, "%014h%s", words[w], w == length - 1 ? "\n" : " ");

        // SCOREBOARD
        // A reset frame ends every open segment of the epoch, each of which
        // must have been cut by the engine-domain reset.
        if (kind == KIND_RESET) begin
            reset_frames++;
            if (engine_resets == 0)
                fail("reset frame with no engine-domain reset");
            if (words[0][55:10] != '0 || tail[55:32] != '0 || length != 2)
                fail("reset frame with fields other than zero");
            foreach (next_index[n])
                if (!finished.exists(n)) begin
                    if (!seg_cut[n])
                        fail($sformatf("segment %0d open at a reset frame but not cut", n));
                    finished[n] = 4;
                end
            return;
        end
        if (number >= segment_total) begin
            fail($sformatf("frame of unknown segment %0d", number));
            return;
        end
        if (identity != seg_identity[number])
            fail($sformatf("segment %0d identity %h, expected %h", number, identity, seg_identity[number]));
        // A segment cut by a link reset ends with an abort frame in the new
        // epoch, after the epoch has ended it at the receiver.
        if (kind == KIND_ABORT && finished.exists(number) && finished[number] == 3) begin
            late_aborts++;
            if (count != 0 || tail[50:49] != RESULT_ABORTED)
                fail("malformed abort frame");
            return;
        end
        if (finished.exists(number))
            fail($sformatf("frame of segment %0d after its end", number));
        if (!next_index.exists(number))
            next_index[number] = 0;
        if (index != next_index[number] && !(kind == KIND_ABORT && seg_lost[number]))
            fail($sformatf("segment %0d frame index %0d, expected %0d", number, index, next_index[number]));
        next_index[number] = index + 1;
        if (length != int'(payload_words(7'(count))) + 2)
            fail($sformatf("frame of %0d tokens in %0d words", count, length));
        payload = '0;
        for (int w = 0; w < length - 2; w++)
            payload[56*w +: 56] = words[1 + w];
        // Tokens are compared frame by frame, because a cut segment never
        // reaches the test at its last frame.
        for (int i = 0; i < count; i++) begin
            if (received[number] >= seg_count[number]
                || token_pool[seg_first[number] + received[number]] != int'(payload[20*i +: 20])) begin
                if (!mismatch[number])
                    fail($sformatf("segment %0d tokens differ from token %0d, in frame %0d", number,
                                   received[number], index));
                mismatch[number] = 1;
            end
            received[number]++;
        end
        if (count < 84 && (payload >> (20 * count)) != '0)
            fail("payload bits past the last token");
        if (kind == KIND_LAST) begin
            finished[number] = 1;
            if (received[number] != seg_count[number])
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
    int dropped_builds    = 0;      // builds ended at a FIFO flush without publication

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
            if (dut.framer.state == dut.framer.SELECT && dut.framer.pick_valid
                && 8'(dut.build_seq + 8'(dut.framer.in_flight) - dut.beat_seq) < 8'd16 && dut.sending
                && dut.sending_slot == 4'(dut.build_seq + 8'(dut.framer.in_flight)))
                slot_stalls++;
            if (dut.framer.take && dut.framer.in_flight != 0)
                overlapped++;
            if (dut.framer.build_finish && !dut.publish)
                dropped_builds++;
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

    // PLANTED RESET FAULTS
    // 1: the framer forgets its reset frame, 2: it publishes a frame that it
    // has only partly read when its FIFO flushes.
    int plant_reset = 0;

    always @(negedge link_clock)
        if (plant_reset == 1 && dut.framer.reset_pending)
            dut.framer.reset_pending = 1'b0;

    initial begin
        #1;
        if (plant_reset == 2)
            force dut.framer.publish = dut.framer.build_finish || dut.framer.state == dut.framer.RESET_FRAME;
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
        void'($value$plusargs("link_resets=%d", link_resets));
        void'($value$plusargs("link_reset_gap=%d", link_reset_gap));
        void'($value$plusargs("engine_reset_at=%d", engine_reset_at));
        void'($value$plusargs("engine_reset_cycles=%d", engine_reset_cycles));
        void'($value$plusargs("purge_at=%d", purge_at));
        void'($value$plusargs("mover_gaps=%d", mover_gaps));
        void'($value$plusargs("plant_reset=%d", plant_reset));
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
            produced[r]       = 0;
            framed[r]         = 0;
            next_frame[r]     = 0;
            queue_head[r]     = 0;
            queue_size[r]     = 0;
            owed_count[r]     = 0;
            slot_segment_count[r] = 0;
            for (int k = 0; k < segments_each; k++) begin
                automatic int count;
                case ($urandom_range(9))
                    0: count = 0;
                    1: count = 84 * (1 + $urandom_range(3));
                    2: count = 83;
                    default: count = 1 + $urandom_range(max_tokens - 1);
                endcase
                seg_slot[segment_total]     = r;
                seg_identity[segment_total] = make_identity(segment_total, r);
                seg_result[segment_total]   = 2'($urandom_range(2));
                seg_error[segment_total]    = 4'($urandom);
                seg_cut[segment_total]      = 0;
                seg_lost[segment_total]     = 0;
                seg_started[segment_total]  = 0;
                moved_frames[segment_total] = 0;
                seg_first[segment_total]    = token_pool.size();
                seg_count[segment_total]    = count;
                received[segment_total]     = 0;
                mismatch[segment_total]     = 0;
                for (int i = 0; i < count; i++)
                    token_pool.push_back(int'(20'($urandom)));
                total_tokens += count;
                slot_segments[r][slot_segment_count[r]] = segment_total;
                slot_segment_count[r]++;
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

        for (int e = 0; e < 4; e++) begin
            mover_busy[e]      = 0;
            mover_turn[e]      = 5;
            flushing_before[e] = 1;
        end

        repeat (10) @(posedge link_clock);
        link_reset <= 1'b0;
        @(posedge engine_clock);
        engine_reset <= 1'b0;

        fork
            if (link_reset_at >= 0) begin
                wait (cycle == link_reset_at);
                link_resets_running = link_resets > 1;
                for (int i = 0; i < link_resets; i++) begin
                    if (i > 0)
                        repeat (link_reset_gap) @(posedge link_clock);
                    @(posedge link_clock);
                    link_reset <= 1'b1;
                    @(posedge link_clock);
                    cut_started();
                    repeat (i == link_resets - 1 ? 20 : 3) @(posedge link_clock);
                    link_reset <= 1'b0;
                end
                link_resets_running = 0;
                first_after_reset = cycle;
            end
            if (engine_reset_at >= 0) begin
                wait (cycle == engine_reset_at);
                engine_reset_wanted = 1;
            end
            if (purge_at >= 0) begin
                wait (cycle == purge_at);
                purge_wanted = 1;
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
            if (writer_segment[r] < slot_segment_count[r] || queue_size[r] != 0 || owed_count[r] != 0)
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
        if (illegal_writes != 0)
            fail("FIFO writes while write_flushing was high");
        if (engine_resets > 0 && reset_frames == 0)
            fail("no reset frame after an engine-domain reset");
        if (beat_seqs.size() != 0)
            beat_fail($sformatf("%0d last or abort frames never gave a beat", beat_seqs.size()));
        $display("cycles %0d, accepted %0d frames, dropped %0d, damaged words %0d, credit messages %0d (%0d damaged)",
                 cycle, accepted, dropped, damaged_words, messages_sent, messages_damaged);
        $display("segments %0d complete, %0d aborted, %0d cut; epoch adoptions %0d; link epoch %0d",
                 complete, aborted, cut, adoptions, link_epoch);
        $display("reset frames %0d, aborts after an epoch %0d", reset_frames, late_aborts);
        $display("counters: tokens sent %0d, frames resent %0d, retrains %0d",
                 link_counters[31:0], link_counters[63:32], link_counters[95:64]);
        $display("cover: update collisions %0d, slot stalls %0d, overlapped builds %0d, rewinds %0d, dropped builds %0d",
                 update_collisions, slot_stalls, overlapped, rewinds, dropped_builds);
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
