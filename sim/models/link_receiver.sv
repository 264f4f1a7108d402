// Reconstruction-chip side of the link: deskew, framing, CRC, sequence, credits and segment reassembly.
module link_receiver #(
    parameter real     UI_NS         = 1.666667,   // 600 Mb/s
    parameter real     CREDIT_BIT_NS = 20.0,       // 50 Mb/s
    parameter int      HOLD_FRAMES = 16
) (
    input  logic [13:0] data_pad,
    input  logic        clock_pad,
    input  logic        framing_pad,
    output logic        credit_pad
);

    import sim_link::*;

    localparam realtime UI         = UI_NS * 1ns;
    localparam realtime CREDIT_BIT = CREDIT_BIT_NS * 1ns;

    // KNOBS
    realtime lane_skew [15];         // per pair, data 0 to 13 and framing 14
    realtime drain_time;             // time the chip takes to use one frame
    int      corrupt_frames;         // flip one bit in each of the next frames
    int      drop_messages;          // skip the next credit messages
    realtime credit_stop_until;      // send no credit message before this time
    realtime ack_hold_until;         // repeat the message of the hold's start before this time
    realtime cut_allowed_until;      // a frame cut short before this time is dropped quietly
    bit      verbose;

    // RESULTS
    segment_record finished [$];
    longint  tokens_received;
    longint  frames_good;
    longint  frames_dropped;
    longint  frames_corrupted;
    longint  frames_copied;
    longint  frames_misframed;       // length and framing codes disagree
    longint  frames_cut;             // cut short by a reset of the transmitter
    longint  frames_malformed;       // kind and token count disagree
    longint  reset_frames;
    longint  segments_reset;         // ended by a reset frame
    longint  segments_epoch;         // ended by a new epoch
    longint  syncs_adopted;
    longint  syncs_seen;
    longint  messages_sent;
    longint  training_words;
    int      errors;
    realtime first_token_time;
    realtime last_token_time;

    initial begin
        for (int l = 0; l < 15; l++)
            lane_skew[l] = 0;
        drain_time = 100ns;
        corrupt_frames = 0;
        drop_messages = 0;
        credit_stop_until = 0;
        ack_hold_until = 0;
        cut_allowed_until = 0;
        verbose = 0;
        tokens_received = 0;
        frames_good = 0;
        frames_dropped = 0;
        frames_corrupted = 0;
        frames_copied = 0;
        frames_misframed = 0;
        frames_cut = 0;
        frames_malformed = 0;
        reset_frames = 0;
        segments_reset = 0;
        segments_epoch = 0;
        syncs_adopted = 0;
        syncs_seen = 0;
        messages_sent = 0;
        training_words = 0;
        errors = 0;
        first_token_time = 0;
        last_token_time = 0;
    end

    function automatic void fail(input string message);
        errors++;
        $display("ERROR link_receiver: %s at %0t", message, $realtime);
    endfunction

    // BOARD SKEW AND DELAY LINES
    // Each lane passes its board skew and then a receiver delay line, which
    // training sets so that every lane switches together with the clock.
    // Both delays are applied by looking up a lane's recorded transitions,
    // which keeps every pulse and costs no process per transition. All lanes
    // are seen LATENCY late, so that a lane with a negative skew is never
    // asked for a level it has not reached yet.
    localparam realtime LATENCY = 2ns;
    localparam int      HISTORY = 16;

    logic [14:0] pins;
    realtime     compensation [15];
    realtime     change_time [15][HISTORY];
    logic        change_level [15][HISTORY];
    int          change_count [15];

    assign pins = {framing_pad, data_pad};

    function automatic logic level_at(input int l, input realtime moment);
        for (int i = 1; i <= HISTORY && i <= change_count[l]; i++) begin
            int slot;
            slot = (change_count[l] - i) % HISTORY;
            if (change_time[l][slot] <= moment)
                return change_level[l][slot];
        end
        if (change_count[l] >= HISTORY)
            fail($sformatf("lane %0d history too short", l));
        return 1'b0;
    endfunction

    // PHASE SEARCH
    localparam int RING = 64;

    realtime  last_clock_edge;
    realtime  measured_ui;
    longint   bit_count;
    realtime  phase_sum [15];
    int       phase_samples [15];
    bit       phases_locked;
    logic     ring_bits [15][RING];
    longint   ring_tag [15][RING];

    initial begin
        last_clock_edge = 0;
        measured_ui = UI;
        bit_count = 0;
        phases_locked = 0;
        for (int l = 0; l < 15; l++) begin
            phase_sum[l] = 0;
            phase_samples[l] = 0;
            compensation[l] = 0;
            change_count[l] = 0;
        end
    end

    for (genvar l = 0; l < 15; l++) begin : lanes
        always @(pins[l]) begin
            realtime offset;
            change_time[l][change_count[l] % HISTORY] = $realtime + lane_skew[l];
            change_level[l][change_count[l] % HISTORY] = pins[l];
            change_count[l]++;

            // Where the lane switches within a bit, as it reaches the receiver
            if (!phases_locked && bit_count > 16) begin
                offset = $realtime + lane_skew[l] - last_clock_edge;
                while (offset >= measured_ui)
                    offset -= measured_ui;
                while (offset < 0)
                    offset += measured_ui;
                if (phase_samples[l] > 0) begin
                    realtime mean;
                    mean = phase_sum[l] / phase_samples[l];
                    if (offset - mean > measured_ui / 2)
                        offset -= measured_ui;
                    else if (mean - offset > measured_ui / 2)
                        offset += measured_ui;
                end
                phase_sum[l] += offset;
                phase_samples[l]++;
            end
        end
    end

    function automatic void lock_phases();
        for (int l = 0; l < 15; l++) begin
            realtime mean;
            if (phase_samples[l] < 50)
                fail($sformatf("lane %0d shows no transitions in training", l));
            mean = phase_sum[l] / (phase_samples[l] > 0 ? phase_samples[l] : 1);
            compensation[l] = -mean;
            while (compensation[l] < 0)
                compensation[l] += measured_ui;
            while (compensation[l] >= measured_ui)
                compensation[l] -= measured_ui;
        end
        phases_locked = 1;
        if (verbose)
            for (int l = 0; l < 15; l++)
                $display("link_receiver: lane %0d phase %0t over %0d, delay line %0t", l,
                         phase_sum[l] / phase_samples[l], phase_samples[l], compensation[l]);
    endfunction

    // SAMPLING
    // Every edge of the forwarded clock starts a bit, and all lanes are
    // sampled half a bit later.
    always @(clock_pad) begin
        longint tag;
        realtime moment;
        if (last_clock_edge > 0)
            measured_ui = $realtime - last_clock_edge;
        last_clock_edge = $realtime;
        bit_count++;
        tag = bit_count;
        if (!phases_locked && bit_count == 400)
            lock_phases();
        #(measured_ui / 2);
        for (int l = 0; l < 15; l++) begin
            ring_bits[l][tag % RING] = level_at(l, $realtime - LATENCY - compensation[l]);
            ring_tag[l][tag % RING] = tag;
        end
        align(tag - 8);
    end

    // WORD ALIGNMENT
    // The framing pair rises only at a word boundary in training, and each
    // data lane's training pattern then gives its bit slip against it.
    int       boundary_phase;
    int       boundary_votes;
    bit       words_locked;
    int       slip [15];
    int       slip_votes [15][3];
    int       aligned_words;

    initial begin
        boundary_phase = -1;
        boundary_votes = 0;
        words_locked = 0;
        aligned_words = 0;
        for (int l = 0; l < 15; l++) begin
            slip[l] = 0;
            for (int s = 0; s < 3; s++)
                slip_votes[l][s] = 0;
        end
    end

    function automatic logic lane_bit(input int l, input longint tag);
        if (ring_tag[l][tag % RING] != tag)
            return 1'b0;
        return ring_bits[l][tag % RING];
    endfunction

    function automatic void align(input longint candidate);
        if (phases_locked && candidate > 460) begin
            if (!words_locked) begin
                if (lane_bit(14, candidate) && !lane_bit(14, candidate - 1)
                        && !lane_bit(14, candidate + 1) && !lane_bit(14, candidate + 2) && !lane_bit(14, candidate + 3)) begin
                    if (boundary_phase == candidate % 4)
                        boundary_votes++;
                    else begin
                        boundary_phase = candidate % 4;
                        boundary_votes = 1;
                    end
                end
                if (boundary_votes >= 16 && candidate % 4 == boundary_phase)
                    find_slips(candidate);
            end else if (candidate % 4 == boundary_phase)
                take_word(candidate);
        end
    endfunction

    function automatic logic [3:0] lane_beats(input int l, input longint start);
        logic [3:0] beats;
        for (int b = 0; b < 4; b++)
            beats[b] = lane_bit(l, start + b);
        return beats;
    endfunction

    function automatic void find_slips(input longint start);
        for (int l = 0; l < 14; l++)
            for (int s = -1; s <= 1; s++)
                if (lane_beats(l, start + s) == (l % 2 == 0 ? 4'b0011 : 4'b1100))
                    slip_votes[l][s + 1]++;
        aligned_words++;
        if (aligned_words == 32) begin
            for (int l = 0; l < 14; l++) begin
                int best;
                best = 0;
                for (int s = 1; s < 3; s++)
                    if (slip_votes[l][s] > slip_votes[l][best])
                        best = s;
                if (slip_votes[l][best] < 24)
                    fail($sformatf("lane %0d: no stable training pattern", l));
                slip[l] = best - 1;
                if (verbose)
                    $display("link_receiver: lane %0d slip votes %0d %0d %0d", l, slip_votes[l][0], slip_votes[l][1], slip_votes[l][2]);
            end
            words_locked = 1;
            if (verbose)
                $display("link_receiver: locked at %0t, slips %p", $realtime, slip);
        end
    endfunction

    // WORDS
    // The header's token count gives the frame length. A complete frame is
    // taken at the next word, so that a body word after its tail drops it.
    logic [55:0] frame [FRAME_WORDS];
    int          frame_fill;
    int          frame_words;
    bit          frame_complete;
    logic [7:0]  expected_seq;
    logic [7:0]  epoch;
    bit          epoch_valid;
    bit          resend;
    int          held;

    initial begin
        frame_fill = 0;
        frame_words = 0;
        frame_complete = 0;
        expected_seq = 0;
        epoch = 8'hFF;
        epoch_valid = 0;
        resend = 0;
        held = 0;
    end

    function automatic void misframed(input string message);
        fail(message);
        frames_misframed++;
        frames_dropped++;
        if (epoch_valid)
            resend = 1;
    endfunction

    // A malformed frame is dropped like one with a bad CRC.
    function automatic void malformed(input string message);
        fail(message);
        frames_malformed++;
        frames_dropped++;
        resend = 1;
    endfunction

    function automatic void take_word(input longint start);
        logic [55:0] word;
        logic [3:0]  framing;
        for (int b = 0; b < 4; b++) begin
            for (int l = 0; l < 14; l++)
                word[14 * b + l] = lane_bit(l, start + b + slip[l]);
            framing[b] = lane_bit(14, start + b);
        end

        if (frame_complete) begin
            frame_complete = 0;
            if (framing == FRAMING_BODY)
                misframed($sformatf("body word after the tail of a frame of %0d words", frame_words));
            else
                take_frame();
        end

        if (framing == FRAMING_HEADER) begin
            header_t header;
            if (frame_fill != 0)
                misframed($sformatf("frame header after %0d of %0d words of a frame", frame_fill, frame_words));
            header = word;
            frame[0] = word;
            frame_fill = 1;
            frame_words = frame_length(header.count > FRAME_TOKENS ? FRAME_TOKENS : int'(header.count));
        end else if (framing == FRAMING_BODY) begin
            if (frame_fill == 0)
                fail("body word outside a frame");
            else begin
                frame[frame_fill] = word;
                frame_fill++;
                if (frame_fill == frame_words) begin
                    frame_fill = 0;
                    frame_complete = 1;
                end
            end
        end else begin
            if (frame_fill != 0 && $realtime < cut_allowed_until) begin
                frames_cut++;
                frames_dropped++;
            end else if (frame_fill != 0)
                misframed($sformatf("frame cut after %0d of %0d words", frame_fill, frame_words));
            frame_fill = 0;
            if (framing == FRAMING_SYNC)
                take_sync(word);
            else if (framing == FRAMING_IDLE) begin
                if (word == TRAINING_WORD)
                    training_words++;
            end else
                fail($sformatf("framing code %b", framing));
        end
    endfunction

    function automatic void take_sync(input logic [55:0] word);
        syncs_seen++;
        if (word[23:0] != SYNC_MARKER || word[55:48] != crc8(word[47:0], 48)) begin
            fail($sformatf("sync word %014x with a bad marker or CRC-8", word));
            return;
        end
        if (!epoch_valid || word[31:24] != epoch) begin
            end_epoch();
            epoch = word[31:24];
            epoch_valid = 1;
            expected_seq = word[39:32];
            resend = 0;
            syncs_adopted++;
            if (verbose)
                $display("link_receiver: adopted epoch %0d sequence %0d at %0t", epoch, expected_seq, $realtime);
        end
    endfunction

    // FRAMES
    function automatic void take_frame();
        header_t header;
        tail_t   tail;
        bit good;
        if (corrupt_frames > 0) begin
            int w;
            int b;
            corrupt_frames--;
            frames_corrupted++;
            // The bit index is drawn first, because Verilator evaluates the
            // index of a compound assignment twice, which flipped no bit about
            // half the time.
            w = $urandom_range(frame_words - 1);
            b = $urandom_range(55);
            frame[w][b] ^= 1'b1;
        end
        header = frame[0];
        tail = frame[frame_words - 1][55:32];
        if (!epoch_valid) begin
            frames_dropped++;
            return;
        end
        good = frame[frame_words - 1][31:0] == frame_crc(frame, frame_words);
        if (good && header.count > FRAME_TOKENS) begin
            misframed($sformatf("token count %0d", header.count));
            return;
        end
        if (good && ((header.kind == 2'd0 && header.count != FRAME_TOKENS)
                || (header.kind >= 2'd2 && header.count != 0))) begin
            malformed($sformatf("frame of kind %0d with %0d tokens", header.kind, header.count));
            return;
        end
        // A good frame up to 128 numbers behind is a copy of a stored one and
        // is dropped without asking for a resend.
        if (good && header.sequence_number != expected_seq
                && 8'(expected_seq - header.sequence_number) <= 8'd128) begin
            frames_copied++;
            return;
        end
        if (!good || header.sequence_number != expected_seq || held >= HOLD_FRAMES) begin
            frames_dropped++;
            resend = 1;
            return;
        end
        expected_seq++;
        resend = 0;
        frames_good++;
        held++;
        place_frame(header, tail);
    endfunction

    // SEGMENTS
    // A segment is open from its first stored frame to its last frame, an
    // abort frame, a reset frame or a new epoch.
    segment_record open_segments [int];
    bit            reset_ended [int];    // ended by a reset frame in this epoch

    function automatic int open_segment_count();
        return open_segments.num();
    endfunction

    // Report every open segment as an error, and return their number.
    function automatic int check_no_open_segments(input string where);
        foreach (open_segments[key])
            fail($sformatf("%s: image %0d segment %0d open with %0d frames since %0t", where,
                           open_segments[key].image, open_segments[key].segment, open_segments[key].frames,
                           open_segments[key].first_time));
        return open_segments.num();
    endfunction

    function automatic int segment_key(input int image, input int segment);
        return image * 65536 + segment;
    endfunction

    function automatic void place_frame(input header_t header, input tail_t tail);
        segment_record record;
        int key;
        key = segment_key(header.image, header.segment);
        if (header.kind == 2'd3) begin
            if (header.frame_index != 0 || header.image != 0 || header.segment != 0 || header.gx != 0
                    || header.first_row != 0 || tail != '0)
                fail("reset frame with a field set");
            reset_frames++;
            foreach (open_segments[open_key])
                reset_ended[open_key] = 1;
            segments_reset += open_segments.num();
            end_open_segments("reset");
            return;
        end
        if (!open_segments.exists(key)) begin
            if (header.frame_index != 0 && header.kind != 2'd2) begin
                if (reset_ended.exists(key))
                    fail($sformatf("image %0d segment %0d: frame %0d after a reset frame ended the segment",
                                   header.image, header.segment, header.frame_index));
                else
                    fail($sformatf("image %0d segment %0d starts at frame %0d", header.image, header.segment,
                                   header.frame_index));
            end
            reset_ended.delete(key);
            record = new;
            record.epoch = epoch;
            record.image = header.image;
            record.segment = header.segment;
            record.gx = header.gx;
            record.gy = tail.gy;
            record.plane = tail.plane;
            record.first_row = header.first_row;
            record.rows = tail.rows_minus_one + 1;
            record.columns = tail.columns_minus_one + 1;
            record.frames = 0;
            record.first_time = $realtime;
            open_segments[key] = record;
        end
        record = open_segments[key];
        if (header.kind != 2'd2 && header.frame_index != record.frames)
            fail($sformatf("image %0d segment %0d: frame %0d where %0d was due", header.image, header.segment,
                           header.frame_index, record.frames));
        if (header.gx != record.gx || header.first_row != record.first_row || tail.gy != record.gy
                || tail.plane != record.plane || tail.rows_minus_one + 1 != record.rows
                || tail.columns_minus_one + 1 != record.columns)
            fail($sformatf("image %0d segment %0d: position fields change between frames", header.image,
                           header.segment));
        if (header.kind == 2'd0 && (tail.result != 0 || tail.code != 0))
            fail("result fields set in a data frame");
        for (int t = 0; t < header.count; t++)
            record.tokens.push_back(frame_token(frame, t));
        for (int b = 20 * header.count; b < 56 * (frame_words - 2); b++)
            if (frame[1 + b / 56][b % 56])
                fail("payload bits set past the last token");
        tokens_received += header.count;
        if (header.count > 0) begin
            if (first_token_time == 0)
                first_token_time = $realtime;
            last_token_time = $realtime;
        end
        record.frames++;
        if (header.kind == 2'd1 || header.kind == 2'd2) begin
            record.result = tail.result;
            record.code = tail.code;
            record.aborted = header.kind == 2'd2;
            record.ended_by = header.kind == 2'd2 ? "abort" : "last";
            if (header.kind == 2'd2 && (tail.result != 3 || tail.code != 0))
                fail("abort frame with a result other than aborted");
            record.last_time = $realtime;
            finished.push_back(record);
            open_segments.delete(key);
        end
    endfunction

    function automatic void end_open_segments(input string cause);
        foreach (open_segments[key]) begin
            segment_record record;
            record = open_segments[key];
            record.result = 3;
            record.code = 0;
            record.aborted = 1;
            record.ended_by = cause;
            record.last_time = $realtime;
            finished.push_back(record);
        end
        open_segments.delete();
    endfunction

    function automatic void end_epoch();
        segments_epoch += open_segments.num();
        end_open_segments("epoch");
        reset_ended.delete();
    endfunction

    // DRAIN
    // The chip frees a frame after a random time of half to one and a half
    // drain_time, so back-pressure comes at random beats.
    initial forever begin
        #(drain_time * (0.5 + $urandom_range(1000) / 1000.0));
        if (held > 0)
            held--;
    end

    // CREDIT MESSAGES
    // Ten groups of a 0 bit and three data bits, one message every 46 bits.
    // A held acknowledgement repeats the last message before the hold, so
    // the credit timeout never fires, the credit limit stays put and frames
    // taken meanwhile wait unacknowledged. A new epoch ends the hold.
    logic [29:0] held_message;
    bit          holding = 0;
    logic [7:0]  new_ack = 8'hFF;    // acknowledgement of the last message that moved it
    realtime     new_ack_end = 0;    // end of that message

    initial begin
        credit_pad = 1'b1;
        forever begin
            logic [29:0] message;
            bit          send;
            message = credit_message(expected_seq, 5'(HOLD_FRAMES - held), resend, epoch);
            if ($realtime < ack_hold_until && (!holding || held_message[21:14] == epoch)) begin
                if (!holding)
                    held_message = message;
                holding = 1;
                message = held_message;
            end else
                holding = 0;
            send = $realtime >= credit_stop_until && epoch_valid;
            if (send && drop_messages > 0) begin
                drop_messages--;
                send = 0;
            end
            if (send) begin
                messages_sent++;
                if (message[7:0] != new_ack) begin
                    new_ack = message[7:0];
                    new_ack_end = $realtime + 40 * CREDIT_BIT;
                end
                for (int g = 0; g < 10; g++) begin
                    credit_pad = 1'b0;
                    #(CREDIT_BIT);
                    for (int b = 0; b < 3; b++) begin
                        credit_pad = message[3 * g + b];
                        #(CREDIT_BIT);
                    end
                end
                credit_pad = 1'b1;
                #(CREDIT_BIT * 6);
            end else
                #(CREDIT_BIT * 46);
        end
    end

    // CLOCK LOSS
    // With the forwarded clock stopped for over 1 us the receiver forgets its
    // epoch, as it does while the FPGA configures.
    longint clock_losses = 0;

    initial forever begin
        #200ns;
        if (epoch_valid && last_clock_edge > 0 && $realtime - last_clock_edge > 1us) begin
            if (frame_complete)
                take_frame();
            frame_complete = 0;
            epoch_valid = 0;
            clock_losses++;
            frame_fill = 0;
        end
    end

    final
        $display("link_receiver: %0d tokens, %0d good frames, %0d dropped (%0d corrupted, %0d misframed, %0d malformed, %0d cut by a reset), %0d copies, %0d syncs adopted, %0d reset frames, %0d segments ended by reset frames, %0d by new epochs, %0d open, %0d credit messages, %0d errors",
                 tokens_received, frames_good, frames_dropped, frames_corrupted, frames_misframed, frames_malformed,
                 frames_cut, frames_copied, syncs_adopted, reset_frames, segments_reset, segments_epoch,
                 open_segments.num(), messages_sent, errors);

endmodule
