// Reference link transmitter used to check the receiver model on its own.
module link_tx_bfm #(
    parameter realtime EDGE_PERIOD = 3333.333ps
) (
    output logic [13:0] data_pad,
    output logic        clock_pad,
    output logic        framing_pad,
    input  logic        credit_pad,
    output logic        link_clock
);

    import sim_link::*;

    // CLOCKS
    logic edge_clock = 1'b0;
    logic divider_reset = 1'b1;

    initial forever #(EDGE_PERIOD / 2) edge_clock = !edge_clock;
    initial #20ns divider_reset = 1'b0;

    CLKDIVF divider (.CLKI(edge_clock), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(link_clock));

    // GEARING
    logic [55:0] tx_word = TRAINING_WORD;
    logic [3:0]  tx_framing = FRAMING_IDLE;

    for (genvar l = 0; l < 14; l++) begin : lanes
        ODDRX2F gear (.SCLK(link_clock), .ECLK(edge_clock), .RST(divider_reset),
                      .D0(tx_word[l]), .D1(tx_word[14 + l]), .D2(tx_word[28 + l]), .D3(tx_word[42 + l]),
                      .Q(data_pad[l]));
    end

    ODDRX2F clock_gear (.SCLK(link_clock), .ECLK(edge_clock), .RST(divider_reset),
                        .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(clock_pad));
    ODDRX2F framing_gear (.SCLK(link_clock), .ECLK(edge_clock), .RST(divider_reset),
                          .D0(tx_framing[0]), .D1(tx_framing[1]), .D2(tx_framing[2]), .D3(tx_framing[3]),
                          .Q(framing_pad));

    // SEGMENTS TO SEND
    segment_record pending [$];
    int       head_position = 0;
    int       frames_built = 0;
    int       frames_sent = 0;
    int       rewinds = 0;
    int       retrains = 0;
    logic [7:0] epoch = 8'd1;

    // REPLAY BUFFER AND SEQUENCE STATE
    logic [55:0] replay [16][FRAME_WORDS];
    int          replay_words [16];
    logic [7:0]  ack_seq = 0;
    logic [7:0]  send_seq = 0;
    logic [7:0]  top_seq = 0;
    logic [7:0]  build_seq = 0;
    logic [7:0]  credit_limit = 0;
    logic [7:0]  last_resend_ack = 8'hFF;
    bit          resend_armed = 0;
    bit          accepted_since_sync = 0;
    int          ack_idle = 0;
    int          credit_idle = 0;

    function automatic int distance(input logic [7:0] from, input logic [7:0] to);
        return int'(8'(to - from));
    endfunction

    // A planted fault sends the first last frame of 3 to 82 tokens one word
    // long (+plant_long) or one payload word short (+plant_short), with a
    // good CRC over the words sent.
    bit plant_long = $test$plusargs("plant_long");
    bit plant_short = $test$plusargs("plant_short");

    // An engine-domain reset drops every frame not yet built and owes one
    // reset frame. +skip_reset_frame leaves the reset frame out.
    bit reset_pending = 0;
    int reset_frames = 0;

    function automatic void build_reset_frame();
        logic [55:0] words [FRAME_WORDS];
        header_t header;
        for (int w = 0; w < FRAME_WORDS; w++)
            words[w] = '0;
        header = '0;
        header.kind = 2'd3;
        header.sequence_number = build_seq;
        words[0] = header;
        words[1][31:0] = frame_crc(words, 2);
        for (int w = 0; w < 2; w++)
            replay[build_seq % 16][w] = words[w];
        replay_words[build_seq % 16] = 2;
        build_seq++;
        frames_built++;
        reset_frames++;
        reset_pending = 0;
    endfunction

    function automatic void build_frame(input segment_record segment, ref int frame_index);
        logic [55:0] words [FRAME_WORDS];
        header_t header;
        tail_t   tail;
        int      count;
        int      length;
        bit      last;
        count = segment.tokens.size() - head_position;
        last = count < FRAME_TOKENS;
        if (!last)
            count = FRAME_TOKENS;
        length = frame_length(count);
        for (int w = 0; w < FRAME_WORDS; w++)
            words[w] = '0;
        for (int t = 0; t < count; t++) begin
            logic [19:0] token;
            token = segment.tokens[head_position];
            head_position++;
            for (int b = 0; b < 20; b++) begin
                int p;
                p = 20 * t + b;
                words[1 + p / 56][p % 56] = token[b];
            end
        end
        header = '0;
        header.kind = last ? 2'd1 : 2'd0;
        header.sequence_number = build_seq;
        header.count = 7'(count);
        header.frame_index = 8'(frame_index);
        header.image = 4'(segment.image);
        header.segment = 16'(segment.segment);
        header.gx = 7'(segment.gx);
        header.first_row = 4'(segment.first_row);
        tail = '0;
        tail.gy = 7'(segment.gy);
        tail.plane = 2'(segment.plane);
        tail.rows_minus_one = 4'(segment.rows - 1);
        tail.columns_minus_one = 4'(segment.columns - 1);
        if (last) begin
            tail.result = 2'(segment.result);
            tail.code = 4'(segment.code);
        end
        words[0] = header;
        if (last && count >= 3 && count < FRAME_TOKENS - 1 && (plant_long || plant_short)) begin
            length += plant_long ? 1 : -1;
            $display("link_tx_bfm: planted frame of %0d tokens in %0d words", count, length);
            plant_long = 0;
            plant_short = 0;
        end
        words[length - 1] = {tail, 32'h0};
        words[length - 1][31:0] = frame_crc(words, length);
        for (int w = 0; w < length; w++)
            replay[build_seq % 16][w] = words[w];
        replay_words[build_seq % 16] = length;
        build_seq++;
        frames_built++;
        frame_index++;
        if (last) begin
            void'(pending.pop_front());
            frame_index = 0;
            head_position = 0;
        end
    endfunction

    // CREDIT RECEIVER
    // Three samples a bit after a two-flop synchronizer. Twelve high samples
    // mark the line idle, the next falling edge starts a message, and line
    // bit k is sample 3k + 1 after it. Each group is a 0 bit and three data bits.
    logic [1:0]  credit_sync = 2'b11;
    int          high_run = 0;
    int          credit_sample_count = -1;
    logic [39:0] credit_line_bits;

    always @(posedge link_clock) begin
        logic level;
        credit_sync <= {credit_sync[0], credit_pad};
        level = credit_sync[1];
        if (credit_sample_count < 0) begin
            if (high_run >= 12 && !level)
                credit_sample_count = 0;
            high_run = level ? high_run + 1 : 0;
        end else begin
            if (credit_sample_count % 3 == 1)
                credit_line_bits[credit_sample_count / 3] = level;
            credit_sample_count++;
            if (credit_sample_count == 3 * 40) begin
                logic [29:0] message;
                bit          framed;
                framed = 1;
                for (int g = 0; g < 10; g++) begin
                    framed &= !credit_line_bits[4 * g];
                    message[3 * g +: 3] = credit_line_bits[4 * g + 1 +: 3];
                end
                credit_sample_count = -1;
                high_run = 0;
                if (framed && message[12:8] <= 16)
                    take_message(message);
            end
        end
    end

    function automatic void take_message(input logic [29:0] message);
        logic [7:0] acknowledged;
        acknowledged = message[7:0];
        if (message[29:22] != crc8({26'b0, message[21:0]}, 22) || message[21:14] != epoch
                || distance(ack_seq, acknowledged) > distance(ack_seq, top_seq))
            return;
        credit_idle = 0;
        accepted_since_sync = 1;
        if (acknowledged != ack_seq)
            ack_idle = 0;
        ack_seq = acknowledged;
        credit_limit = acknowledged + message[12:8];
        if (distance(ack_seq, send_seq) > distance(ack_seq, top_seq) || distance(send_seq, ack_seq) < 0)
            send_seq = ack_seq;
        if (distance(ack_seq, send_seq) > 16)
            send_seq = ack_seq;
        if (message[13] && last_resend_ack != acknowledged) begin
            last_resend_ack = acknowledged;
            send_seq = acknowledged;
            rewinds++;
        end
    endfunction

    // TRANSMIT
    typedef enum { TRAINING, SYNC, WAIT_CREDIT, RUNNING } state_t;

    state_t state = TRAINING;
    int     training_left = 1024;
    int     word_index = 0;
    int     frame_index_of_head = 0;
    bit     sending = 0;
    logic [7:0] sending_seq;

    always @(posedge link_clock) begin
        logic [55:0] word;
        logic [3:0]  framing;
        word = TRAINING_WORD;
        framing = FRAMING_IDLE;

        credit_idle++;
        if (ack_seq != top_seq)
            ack_idle++;
        else
            ack_idle = 0;

        case (state)
            TRAINING: begin
                training_left--;
                if (training_left == 0)
                    state = SYNC;
            end
            SYNC: begin
                word = sync_word(epoch, top_seq);
                framing = FRAMING_SYNC;
                accepted_since_sync = 0;
                credit_idle = 0;
                state = WAIT_CREDIT;
            end
            WAIT_CREDIT: begin
                if (accepted_since_sync)
                    state = RUNNING;
                else if (credit_idle > 1200) begin
                    retrains++;
                    training_left = 1024;
                    state = TRAINING;
                end
            end
            RUNNING: begin
                if (credit_idle > 1200 && !sending) begin
                    retrains++;
                    training_left = 1024;
                    state = TRAINING;
                end else begin
                    if (!sending && ack_idle > 600 && send_seq != ack_seq) begin
                        send_seq = ack_seq;
                        ack_idle = 0;
                        rewinds++;
                    end
                    if (!sending && send_seq == build_seq && reset_pending && distance(ack_seq, build_seq) < 16)
                        build_reset_frame();
                    else if (!sending && send_seq == build_seq && pending.size() > 0
                            && distance(ack_seq, build_seq) < 16)
                        build_frame(pending[0], frame_index_of_head);
                    if (!sending && send_seq != build_seq && distance(send_seq, credit_limit) > 0
                            && distance(send_seq, credit_limit) <= 16) begin
                        sending = 1;
                        sending_seq = send_seq;
                        word_index = 0;
                    end
                    if (sending) begin
                        word = replay[sending_seq % 16][word_index];
                        framing = word_index == 0 ? FRAMING_HEADER : FRAMING_BODY;
                        word_index++;
                        if (word_index == replay_words[sending_seq % 16]) begin
                            sending = 0;
                            frames_sent++;
                            send_seq = sending_seq + 1;
                            if (distance(ack_seq, send_seq) > distance(ack_seq, top_seq))
                                top_seq = send_seq;
                        end
                    end
                end
            end
        endcase

        tx_word <= word;
        tx_framing <= framing;
    end

    function automatic void add_segment(input segment_record segment);
        pending.push_back(segment);
    endfunction

    function automatic void engine_reset();
        pending.delete();
        head_position = 0;
        frame_index_of_head = 0;
        reset_pending = !$test$plusargs("skip_reset_frame");
    endfunction

endmodule
