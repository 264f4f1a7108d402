// Receiver side of the link for the output path testbench: line, frame checks, receiver rules and credit line.
module frame_receiver (
    input  logic        link_clock,
    input  logic        link_reset,
    input  logic [55:0] tx_word,
    input  logic [3:0]  tx_framing,
    output logic        credit_sample,
    input  logic        acked_valid,
    input  logic [3:0]  acked_image,
    output logic        acked_ready
);

    import link_types::*;

    // SETTINGS (plusargs)
    int consume_rate     = 90;          // percent of cycles that free a buffer
    int frame_errors     = 0;           // word corruptions a million words
    int credit_errors    = 0;           // damaged credit messages a thousand
    int credit_gap_at    = -1;          // cycle of the first credit pause
    int credit_gap       = 0;
    int credit_gap_every = 0;
    int credit_jitter    = 0;           // extra idle bits after a message, 0 to this
    int credit_period    = 138;         // link cycles from one message start to the next
    int acked_rate       = 70;          // percent of cycles with acked_ready high
    int hold_at          = -1;          // cycle from which no buffer is freed
    int hold_length      = 0;

    initial begin
        void'($value$plusargs("acked_rate=%d", acked_rate));
        void'($value$plusargs("consume=%d", consume_rate));
        void'($value$plusargs("frame_errors=%d", frame_errors));
        void'($value$plusargs("credit_errors=%d", credit_errors));
        void'($value$plusargs("credit_gap_at=%d", credit_gap_at));
        void'($value$plusargs("credit_gap=%d", credit_gap));
        void'($value$plusargs("credit_gap_every=%d", credit_gap_every));
        void'($value$plusargs("credit_jitter=%d", credit_jitter));
        void'($value$plusargs("hold_at=%d", hold_at));
        void'($value$plusargs("hold_length=%d", hold_length));
    end

    // ACCEPTED FRAMES
    // The testbench takes each accepted frame from this queue in the cycle
    // it arrives. An adoption of a new epoch is queued as a frame of
    // framing code zero, so that it keeps its place among the frames.
    typedef logic [31:0][55:0] frame_t;

    frame_t      accepted_frames  [$];
    int          accepted_lengths [$];      // words, header to tail
    logic [7:0]  accepted_kinds   [$];
    int          cycle     = 0;
    int          accepted  = 0;
    int          dropped   = 0;
    int          damaged   = 0;
    int          overruns  = 0;
    int          messages  = 0;
    int          adoptions = 0;
    int          busy_cycles = 0;       // cycles with a frame word on the line
    int          length_errors = 0;     // frames whose words differ from the header's length
    int          crc_errors    = 0;     // undamaged frames with a bad CRC
    int          beats         = 0;
    int          beat_errors   = 0;

    // ACKNOWLEDGED SEGMENTS
    // Every accepted last or abort frame waits here for its beat, which must
    // come in order and only after a credit message that acknowledges it has
    // been sent in full. A link reset cuts the frames of the old epoch.
    logic [7:0]  beat_seqs   [$];
    logic [3:0]  beat_images [$];
    bit          beat_acked  [$];
    bit          beats_cut   = 0;

    task automatic beat_fail(string message);
        beat_errors++;
        $display("ERROR link cycle %0d: %s", cycle, message);
    endtask

    always @(posedge link_clock) begin
        acked_ready <= $urandom_range(99) < acked_rate;
        if (link_reset) begin
            beat_seqs.delete();
            beat_images.delete();
            beat_acked.delete();
            beats_cut = 1;
        end else if (acked_valid && acked_ready) begin
            beats++;
            if (beat_seqs.size() == 0)
                beat_fail($sformatf("beat of image %0d with no last or abort frame waiting", acked_image));
            else begin
                if (!beat_acked[0])
                    beat_fail($sformatf("beat of frame %0d before its acknowledgement", beat_seqs[0]));
                if (acked_image != beat_images[0])
                    beat_fail($sformatf("beat of image %0d, frame %0d is of image %0d", acked_image, beat_seqs[0], beat_images[0]));
                void'(beat_seqs.pop_front());
                void'(beat_images.pop_front());
                void'(beat_acked.pop_front());
            end
        end
    end

    task automatic acknowledge(logic [7:0] ack);
        for (int i = 0; i < beat_seqs.size(); i++)
            if (8'(ack - beat_seqs[i] - 8'd1) < 8'd128)
                beat_acked[i] = 1;
    endtask

    always @(posedge link_clock)
        cycle <= cycle + 1;

    // FORWARD LINE
    localparam int LINE_DELAY = 12;
    logic [55:0] line_word    [LINE_DELAY];
    logic [3:0]  line_framing [LINE_DELAY];
    bit          line_damaged [LINE_DELAY];

    always @(posedge link_clock) begin
        automatic logic [55:0] word = tx_word;
        automatic bit          hit  = 0;
        if (frame_errors > 0 && $urandom_range(999999) < frame_errors) begin
            automatic int flip = $urandom_range(55);
            word[flip] ^= 1'b1;
            damaged++;
            hit = 1;
        end
        if (tx_framing == FRAMING_HEADER || tx_framing == FRAMING_BODY)
            busy_cycles++;
        line_word[0]    <= word;
        line_framing[0] <= tx_framing;
        line_damaged[0] <= hit;
        for (int i = 1; i < LINE_DELAY; i++) begin
            line_word[i]    <= line_word[i-1];
            line_framing[i] <= line_framing[i-1];
            line_damaged[i] <= line_damaged[i-1];
        end
    end

    // RECEIVER RULES
    int          rx_epoch  = -1;
    logic [7:0]  expected  = '0;
    bit          resend    = 0;
    int          buffered  = 0;
    frame_t      collecting;
    int          collected = -1;
    int          frame_length  = 32;
    bit          frame_damaged = 0;
    bit          after_tail    = 0;
    int          last_reset_cycle = 0;

    always @(posedge link_clock)
        if (link_reset)
            last_reset_cycle <= cycle;

    function automatic int frame_words(logic [55:0] header);
        return header[16:10] > 7'd84 ? 32 : int'(payload_words(header[16:10])) + 2;
    endfunction

    function automatic logic [31:0] frame_crc(frame_t words, int length);
        logic [31:0] crc;
        crc = 32'hFFFF_FFFF;
        for (int i = 0; i < length; i++)
            crc = crc32_serial(crc, i == length - 1 ? {words[i][55:32], 32'd0} : words[i]);
        return crc;
    endfunction

    task automatic length_error(string message);
        length_errors++;
        $display("ERROR link cycle %0d: %s", cycle, message);
    endtask

    task automatic take_frame(frame_t words, int length, bit hit);
        automatic logic [7:0] seq = words[0][9:2];
        if (frame_crc(words, length) != words[length - 1][31:0]) begin
            if (!hit) begin
                crc_errors++;
                $display("ERROR link cycle %0d: CRC of an undamaged frame of %0d words differs", cycle, length);
            end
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
            $display("ERROR cycle %0d: frame arrived to a full receiver buffer", cycle);
            return;
        end
        buffered++;
        accepted++;
        expected = expected + 8'd1;
        resend   = 0;
        // Only last and abort frames give a beat.
        if ((words[0][1:0] == KIND_LAST || words[0][1:0] == KIND_ABORT) && !beats_cut) begin
            beat_seqs.push_back(seq);
            beat_images.push_back(words[0][28:25]);
            beat_acked.push_back(0);
        end
        accepted_frames.push_back(words);
        accepted_lengths.push_back(length);
        accepted_kinds.push_back(8'(FRAMING_HEADER));
    endtask

    always @(posedge link_clock) begin
        automatic logic [55:0] word    = line_word[LINE_DELAY-1];
        automatic logic [3:0]  framing = line_framing[LINE_DELAY-1];
        automatic bit          hit     = line_damaged[LINE_DELAY-1];
        automatic bit          ended   = after_tail;
        automatic bit          quiet   = cycle - last_reset_cycle > LINE_DELAY + 4;
        after_tail = 0;
        if (buffered > 0 && $urandom_range(99) < consume_rate && !holding())
            buffered--;
        // The length comes from the header alone. A frame cut short or a body
        // word right after a tail is a length error unless the header was
        // damaged on the line or a reset cut the frame.
        if (framing === FRAMING_HEADER) begin
            if (collected > 0 && !frame_damaged)
                length_error($sformatf("frame ended after %0d of %0d words", collected, frame_length));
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
            if (framing === FRAMING_BODY && ended)
                length_error($sformatf("frame of %0d words runs past its tail", frame_length));
            if (collected > 0) begin
                if (!frame_damaged && quiet)
                    length_error($sformatf("frame ended after %0d of %0d words", collected, frame_length));
                dropped++;
                resend = 1;
            end
            collected = -1;
            if (framing === FRAMING_SYNC && word[23:0] == SYNC_MARKER && word[47:40] == 8'd0
                && crc8_serial(word[47:0], 48) == word[55:48] && rx_epoch != int'(word[31:24])) begin
                adoptions++;
                beats_cut = 0;
                rx_epoch = int'(word[31:24]);
                expected = word[39:32];
                resend   = 0;
                accepted_frames.push_back('0);
                accepted_lengths.push_back(0);
                accepted_kinds.push_back(8'd0);
            end
        end
    end

    function automatic bit holding();
        return hold_at >= 0 && cycle >= hold_at && cycle < hold_at + hold_length;
    endfunction

    // CREDIT LINE
    // A message starts every 46 bit times of three link cycles each: ten
    // groups of a 0 bit and three data bits, then idle.
    function automatic bit in_credit_gap();
        int offset;
        if (credit_gap_at < 0 || cycle < credit_gap_at)
            return 0;
        offset = cycle - credit_gap_at;
        if (credit_gap_every > 0)
            offset = offset % credit_gap_every;
        return offset < credit_gap;
    endfunction

    logic [39:0] message_bits;
    logic [7:0]  message_ack;
    bit          message_current;
    int          message_bit  = -1;
    int          bit_phase    = 0;
    int          period_count = 0;
    int          period_last  = 137;
    logic        credit_line  = 1'b1;
    logic        credit_delay [LINE_DELAY];

    always @(posedge link_clock) begin
        if (period_count == 0 && rx_epoch >= 0 && !in_credit_gap()) begin
            automatic logic [21:0] data  = {8'(rx_epoch), resend, 5'(16 - buffered), expected};
            automatic logic [29:0] value = {crc8_serial({26'd0, data}, 22), data};
            message_ack     = expected;
            message_current = !beats_cut;
            for (int g = 0; g < 10; g++)
                message_bits[4*g +: 4] = {value[3*g +: 3], 1'b0};
            if (credit_errors > 0 && $urandom_range(999) < credit_errors) begin
                automatic int flip = $urandom_range(39);
                message_bits[flip] ^= 1'b1;
            end
            message_bit = 0;
            bit_phase   = 0;
            messages++;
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
                    if (message_current && !beats_cut)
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

endmodule
