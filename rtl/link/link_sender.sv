// Sequence, credit and retrain state of the transmitter, and the word pipeline to the pads.
module link_sender (
    input  logic                    link_clock,
    input  logic                    link_reset,
    input  logic                    enable,
    input  logic [7:0]              epoch,

    // CREDIT MESSAGES
    input  logic                    credit_valid,
    input  logic [7:0]              credit_ack,
    input  logic [4:0]              credit_free,
    input  logic                    credit_resend,
    input  logic [7:0]              credit_epoch,

    // FRAMER
    input  logic                    publish,
    output logic [7:0]              ack_seq,
    output logic [7:0]              build_seq,
    output logic                    sending,
    output logic [3:0]              sending_slot,

    // REPLAY BUFFER
    output logic                    replay_read,
    output logic [8:0]              replay_read_address,
    input  logic [59:0]             replay_read_data,   // two cycles after the address
    output logic [3:0]              meta_slot,
    input  link_types::frame_meta_t meta,               // asynchronous read

    // LINE
    output logic [55:0]             tx_word,
    output logic [3:0]              tx_framing,

    // STATUS
    output logic [1:0]              link_state,
    output logic [31:0]             tokens_sent,
    output logic [31:0]             frames_resent,
    output logic [31:0]             retrains
);

    import link_types::*;

    typedef enum logic [1:0] { TRAIN = 2'd0, WAIT = 2'd1, RUN = 2'd2 } state_t;
    typedef enum logic [1:0] { WORD_IDLE, WORD_TRAIN, WORD_SYNC, WORD_FRAME } word_kind_t;

    state_t     state;
    logic       untrained;                  // state is not TRAIN, as a flop of its own
    logic [7:0] send_seq;
    logic [7:0] top_seq;
    logic [7:0] limit_less;                 // credit limit less one
    logic       limit_valid;
    logic       rewound;
    logic [7:0] rewound_at;
    logic [9:0] ack_timer;
    logic       ack_expired;                // ack_timer has reached the timeout
    logic [10:0] credit_timer;
    logic       credit_expired;
    logic [10:0] train_count;
    logic        train_full;                // train_count has reached TRAINING_WORDS

    // STAGE A: word choice and replay read
    word_kind_t a_kind;
    logic [4:0] a_word;
    logic       a_busy;                     // a frame word other than the tail
    logic       a_first;                    // the header word
    logic       a_read;                     // the word reads a replay entry
    logic [3:0] a_slot;
    logic [7:0] a_seq;
    logic [4:0] a_entry;
    logic       a_new;                      // first copy of the frame

    // MESSAGE CHECK
    // A message is checked in two stages before it is applied: first the
    // differences from ack_seq, top_seq, send_seq and rewound_at, then the
    // window test. Only an applied message moves ack_seq, and top_seq only
    // grows meanwhile, so the check still holds when the message is applied.
    // Messages arrive more than 130 cycles apart.
    logic       p_valid;
    logic [7:0] p_ack;
    logic [7:0] p_offset;                   // p_ack - ack_seq
    logic [7:0] p_window;                   // top_seq - ack_seq
    logic [7:0] p_limit;                    // acknowledgement plus free frames, less one
    logic       p_resend;
    logic       p_advance;
    logic       p_ahead;
    logic       p_rewound;

    logic       m_valid;
    logic [7:0] m_ack;
    logic       m_resend;
    logic       m_advance;                  // m_ack differs from ack_seq
    logic       m_ahead;                    // m_ack is ahead of send_seq as checked
    logic       m_rewound;                  // m_ack equals rewound_at as checked
    logic [7:0] m_limit;

    wire [7:0] send_lead = credit_ack - send_seq;

    always_ff @(posedge link_clock or posedge link_reset) begin
        if (link_reset) begin
            p_valid   <= 1'b0;
            p_ack     <= '0;
            p_offset  <= '0;
            p_window  <= '0;
            p_limit   <= '0;
            p_resend  <= 1'b0;
            p_advance <= 1'b0;
            p_ahead   <= 1'b0;
            p_rewound <= 1'b0;
            m_valid   <= 1'b0;
            m_ack     <= '0;
            m_limit   <= '0;
            m_resend  <= 1'b0;
            m_advance <= 1'b0;
            m_ahead   <= 1'b0;
            m_rewound <= 1'b0;
        end else begin
            p_valid   <= credit_valid && credit_epoch == epoch;
            p_ack     <= credit_ack;
            p_offset  <= credit_ack - ack_seq;
            p_window  <= top_seq - ack_seq;
            p_limit   <= credit_ack + {3'd0, credit_free} - 8'd1;
            p_resend  <= credit_resend;
            p_advance <= credit_ack != ack_seq;
            p_ahead   <= send_lead != 8'd0 && !send_lead[7];
            p_rewound <= credit_ack == rewound_at;

            m_valid   <= p_valid && p_offset <= p_window;
            m_ack     <= p_ack;
            m_limit   <= p_limit;
            m_resend  <= p_resend;
            m_advance <= p_advance;
            m_ahead   <= p_ahead;
            m_rewound <= p_rewound;
        end
    end

    wire       message_ok  = m_valid && untrained;
    wire       advance     = message_ok && m_advance;
    // send_seq and m_ack both lie in [ack_seq, top_seq], at most 16 apart,
    // so the sign of their difference tells which is ahead. The tests are
    // made in the first check stage. The timeout does not fire while a
    // message is checked, so send_seq and rewound_at keep their values,
    // except that one start can take send_seq up to m_ack, where moving it
    // to m_ack changes nothing. The testbench compares both tests with the direct
    // ones at every applied message.
    wire       send_behind = m_ahead;
    wire       same_loss   = rewound && m_rewound;
    wire       resend_now  = message_ok && m_resend && !same_loss;
    // ack_expired implies frames outstanding, because the timer restarts
    // whenever ack_seq meets top_seq; the testbench asserts this. The
    // timeout waits while a message is checked or applied, and a message
    // that moves the acknowledgement restarts it instead.
    wire       ack_fire    = ack_expired && !credit_valid && !p_valid && !message_ok && state == RUN;
    wire       credit_fire = credit_expired && untrained;

    // FRAME START
    // No frame starts in a cycle that writes send_seq from a message or the
    // timeout, because the start writes send_seq + 1 from the value it read.
    // The conditions that need arithmetic, the credit test among them, are
    // registered from the cycle before. They hold in the start cycle too,
    // because a start is never followed by a start, a cycle that moves
    // send_seq or the credit limit or leaves RUN clears them, and a frame
    // published in between only makes a start wait a cycle.
    logic start_ready;

    wire frame_end = !a_busy;
    wire start     = !a_busy && start_ready && !m_valid && !ack_expired && !credit_expired;

    logic [7:0] send_next;

    always_comb begin
        send_next = send_seq;
        if (message_ok) begin
            if (state == WAIT || send_behind || resend_now)
                send_next = m_ack;
        end else if (ack_fire) begin
            send_next = ack_seq;
        end else if (start) begin
            send_next = send_seq + 8'd1;
        end
    end

    // The credit room is the credit limit less send_seq, usable from 1 to
    // 16. The limit is kept less one, so the test is a single subtraction.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] spare = limit_less - send_seq;                     // room - 1
    /* verilator lint_on UNUSEDSIGNAL */

    // Kept as nets so that synthesis puts the credit room's carry chain
    // one LUT from the start_ready flop. The gate takes the message and
    // timeout flags themselves rather than the decisions made from them.
    // In RUN they clear it in the same cycles, except while an expired
    // acknowledgement timer waits for a message check, when start is held
    // by ack_expired anyway.
    (* keep *) wire room       = limit_valid && spare[7:4] == 4'd0;
    (* keep *) wire start_gate = state == RUN && enable && !credit_expired && !m_valid && !ack_expired
                                 && send_seq != build_seq;

    // SEQUENCE STATE
    always_ff @(posedge link_clock or posedge link_reset) begin
        if (link_reset) begin
            state         <= TRAIN;
            untrained     <= 1'b0;
            ack_seq       <= '0;
            send_seq      <= '0;
            top_seq       <= '0;
            build_seq     <= '0;
            limit_less    <= '0;
            limit_valid   <= 1'b0;
            start_ready   <= 1'b0;
            rewound       <= 1'b0;
            rewound_at    <= '0;
            ack_timer     <= '0;
            ack_expired   <= 1'b0;
            credit_timer  <= '0;
            credit_expired <= 1'b0;
        end else begin
            if (publish)
                build_seq <= build_seq + 8'd1;

            send_seq    <= send_next;
            start_ready <= start_gate && room;

            if (message_ok) begin
                limit_less   <= m_limit;
                limit_valid  <= 1'b1;
            end

            if (message_ok) begin
                ack_seq <= m_ack;
                if (state == WAIT)
                    state <= RUN;
                if (resend_now) begin
                    rewound    <= 1'b1;
                    rewound_at <= m_ack;
                end else if (advance) begin
                    rewound <= 1'b0;
                end
            end else if (ack_fire) begin
                rewound    <= 1'b1;
                rewound_at <= ack_seq;
            end else if (start) begin
                if (send_seq == top_seq)
                    top_seq <= top_seq + 8'd1;
            end

            // The acknowledgement timer runs while frames are outstanding and
            // restarts whenever the acknowledgement moves or fires.
            // The expiry flags are set as the timers reach their limits, so the
            // fire decisions do not wait for a counter compare.
            if (state != RUN || ack_seq == top_seq || advance || ack_fire) begin
                ack_timer   <= '0;
                ack_expired <= 1'b0;
            end else if (!ack_expired) begin
                ack_timer   <= ack_timer + 10'd1;
                ack_expired <= ack_timer == ACK_TIMEOUT - 10'd2;
            end

            if (state == TRAIN || message_ok || credit_fire) begin
                credit_timer   <= '0;
                credit_expired <= 1'b0;
            end else if (!credit_expired) begin
                credit_timer   <= credit_timer + 11'd1;
                credit_expired <= credit_timer == CREDIT_TIMEOUT - 11'd2;
            end

            if (credit_fire || (!enable && untrained)) begin
                state     <= TRAIN;
                untrained <= 1'b0;
            end else if (!untrained && frame_end && enable && train_full) begin
                state     <= WAIT;
                untrained <= 1'b1;
            end
        end
    end

    // STAGE A
    // Entry reads skip words 14 and 29, and the 28 reads end at word 28.
    // The word and entry counters run without an enable.
    always_ff @(posedge link_clock or posedge link_reset) begin
        if (link_reset) begin
            a_word  <= '0;
            a_entry <= '0;
            a_busy  <= 1'b0;
            a_first <= 1'b0;
            a_read  <= 1'b0;
        end else begin
            a_first <= start;
            a_word  <= start ? 5'd0 : a_word + 5'd1;
            a_entry <= start ? 5'd0 : a_entry + {4'd0, a_read};
            a_busy  <= start || (a_busy && a_word != meta.payload);
            a_read  <= start || (a_busy && a_word != 5'd13 && a_word < 5'd28);
        end
    end

    always_ff @(posedge link_clock or posedge link_reset) begin
        if (link_reset) begin
            a_kind      <= WORD_IDLE;
            a_slot      <= '0;
            a_seq       <= '0;
            a_new       <= 1'b0;
            train_count <= '0;
            train_full  <= 1'b0;
        end else if (start) begin
            a_kind <= WORD_FRAME;
            a_slot <= send_seq[3:0];
            a_seq  <= send_seq;
            a_new  <= send_seq == top_seq;
        end else if (!a_busy) begin
            if (state == TRAIN && enable) begin
                if (train_full) begin
                    a_kind      <= WORD_SYNC;
                    a_seq       <= top_seq;
                    train_count <= '0;
                    train_full  <= 1'b0;
                end else begin
                    a_kind      <= WORD_TRAIN;
                    train_count <= train_count + 11'd1;
                    train_full  <= train_count == TRAINING_WORDS - 11'd1;
                end
            end else begin
                a_kind <= WORD_IDLE;
                if (state != TRAIN || !enable) begin
                    train_count <= '0;
                    train_full  <= 1'b0;
                end
            end
        end
    end

    assign replay_read         = a_read;
    assign replay_read_address = {a_slot, a_entry};
    assign meta_slot           = a_slot;
    assign sending             = a_kind == WORD_FRAME;
    assign sending_slot        = a_slot;
    assign link_state          = state;

    // STAGE B: replay data and fields in flight
    word_kind_t  b_kind;
    logic        b_first;
    logic        b_tail;
    logic        b_payload;
    logic [7:0]  b_seq;
    logic        b_read;
    logic [4:0]  b_entry;
    logic        b_new;
    frame_meta_t b_meta;

    // STAGE X: block RAM output register
    // The block RAM's own output register sits far from the gearbox, so
    // the data is registered once more in the fabric before stage C.
    word_kind_t  x_kind;
    logic        x_first;
    logic        x_tail;
    logic        x_payload;
    logic [7:0]  x_seq;
    logic        x_read;
    logic        x_entry_ok;                // the entry belongs to the frame
    logic        x_new;
    frame_meta_t x_meta;
    logic [55:0] x_sync_word;               // sync word for x_seq
    logic [6:0]  x_fill_coarse;             // fill before the word's insert, 8-bit steps, one-hot
    logic        x_fill_odd;                // and a 4-bit step more

    // STAGE C: gearbox and word
    // Every word other than a payload word, its framing code and the insert
    // position are formed in stage X and registered, so stage C only merges.
    word_kind_t  c_kind;
    logic        c_first;                   // header
    logic        c_tail;
    logic        c_payload;
    /* verilator lint_off UNUSEDSIGNAL */
    logic        c_read;                    // read by the testbench's fill check only
    /* verilator lint_on UNUSEDSIGNAL */
    logic        c_new;
    logic [6:0]  c_count;
    logic        c_from_gearbox;            // a payload word
    logic [55:0] c_fixed;                   // any other word
    logic [3:0]  c_framing;
    logic [63:0] c_data;                    // the entry, 4 bits up on an odd fill
    logic [6:0]  c_coarse;                  // insert position in 8-bit steps, one-hot
    logic        c_odd;
    logic [55:0] fixed_word;                // the word in stage X unless a payload word
    logic [3:0]  fixed_framing;

    wire a_frame = a_kind == WORD_FRAME;

    always_ff @(posedge link_clock or posedge link_reset) begin
        if (link_reset) begin
            b_kind    <= WORD_IDLE;
            b_first   <= 1'b0;
            b_tail    <= 1'b0;
            b_payload <= 1'b0;
            x_kind    <= WORD_IDLE;
            x_first   <= 1'b0;
            x_tail    <= 1'b0;
            x_payload <= 1'b0;
            x_read    <= 1'b0;
            c_kind    <= WORD_IDLE;
            b_read    <= 1'b0;
            c_read    <= 1'b0;
            c_first   <= 1'b0;
            c_tail    <= 1'b0;
            c_payload <= 1'b0;
        end else begin
            b_kind    <= a_kind;
            b_first   <= a_first;
            b_tail    <= a_frame && !a_busy;
            b_payload <= a_frame && a_busy && !a_first;
            x_kind    <= b_kind;
            x_first   <= b_first;
            x_tail    <= b_tail;
            x_payload <= b_payload;
            x_read    <= b_read;
            c_kind    <= x_kind;
            b_read    <= a_read;
            c_read    <= x_read;
            c_first   <= x_first;
            c_tail    <= x_tail;
            c_payload <= x_payload;
        end
    end

    always_ff @(posedge link_clock) begin
        b_seq      <= a_seq;
        b_entry    <= a_entry;
        b_new      <= a_new;
        b_meta     <= meta;
        x_seq      <= b_seq;
        x_entry_ok <= b_entry < b_meta.entries;
        x_new      <= b_new;
        x_meta     <= b_meta;
        x_sync_word     <= sync_word(epoch, b_seq);
        c_new      <= x_new;
        c_count    <= x_meta.count;
        c_fixed    <= fixed_word;
        c_data     <= x_fill_odd ? {replay_read_data, 4'd0} : {4'd0, replay_read_data};
    end

    // WORDS OTHER THAN PAYLOAD
    // Written as an OR of the roles, which exclude each other, so that
    // synthesis builds a flat OR instead of a chain of selects.
    wire x_is_frame = x_kind == WORD_FRAME;
    wire x_is_train = x_kind == WORD_TRAIN;
    wire x_is_sync  = x_kind == WORD_SYNC;

    always_comb begin
        fixed_word = '0;
        if (x_first)
            fixed_word = fixed_word | header_word(x_meta, x_seq);
        if (x_tail)
            fixed_word = fixed_word | tail_word(x_meta);
        if (x_is_train)
            fixed_word = fixed_word | TRAINING_WORD;
        if (x_is_sync)
            fixed_word = fixed_word | x_sync_word;

        fixed_framing = FRAMING_IDLE;
        if (x_is_frame)
            fixed_framing = x_first ? FRAMING_HEADER : FRAMING_BODY;
        else if (x_is_sync)
            fixed_framing = FRAMING_SYNC;
    end

    // GEARBOX
    // Entries past the frame's own are stale slot contents and are not
    // inserted. The framer zeroes the unused tokens of a short entry. The
    // insert position runs in steps of 4 bits from 0 to 52 and is all zero
    // when no entry goes in, so the block RAM data needs no gate. A read adds
    // 15 steps and a payload word takes 14, so modulo 14 the fill only moves
    // by one for each read. Reads skip words 14 and 29, which keeps the true
    // fill below 14 at every insert; the testbench checks this against its
    // own fill count.
    //
    // The fill depends only on the frame's header and reads, so it is
    // followed a stage early. The odd 4-bit step is applied to the entry as
    // it is registered, one LUT behind the block RAM, and stage C takes the
    // one-hot 8-bit step, which leaves each gearbox bit three LUT levels.
    logic [111:0] gearbox;
    /* verilator lint_off UNUSEDSIGNAL */
    wire  [13:0]  position;                 // one-hot insert position, 4-bit steps
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar k = 0; k < 7; k++) begin : insert_step
        assign position[2 * k]     = c_coarse[k] && !c_odd;
        assign position[2 * k + 1] = c_coarse[k] && c_odd;
    end

    wire [111:0] remaining = c_first ? 112'd0 : c_payload ? {56'd0, gearbox[111:56]} : gearbox;
    logic [111:0] inserted;

    always_comb begin
        inserted = '0;
        for (int k = 0; k < 7; k++)
            if (c_coarse[k])
                inserted = inserted | ({48'd0, c_data} << (8 * k));
    end

    always_ff @(posedge link_clock or posedge link_reset) begin
        if (link_reset) begin
            gearbox        <= '0;
            x_fill_coarse  <= 7'd1;
            x_fill_odd     <= 1'b0;
            c_coarse       <= '0;
            c_odd          <= 1'b0;
            c_from_gearbox <= 1'b0;
            c_framing      <= FRAMING_IDLE;
        end else begin
            if (c_kind == WORD_FRAME)
                gearbox <= remaining | inserted;

            if (b_first) begin
                x_fill_coarse <= 7'd1;
                x_fill_odd    <= 1'b0;
            end else if (x_read) begin
                if (x_fill_odd)
                    x_fill_coarse <= {x_fill_coarse[5:0], x_fill_coarse[6]};
                x_fill_odd <= !x_fill_odd;
            end

            c_coarse       <= x_read && x_entry_ok ? x_fill_coarse : '0;
            c_odd          <= x_fill_odd;
            c_from_gearbox <= x_kind == WORD_FRAME && !x_first && !x_tail;
            c_framing      <= fixed_framing;
        end
    end

    logic [31:0] crc;
    wire  [55:0] word = c_from_gearbox ? gearbox[55:0] : c_fixed;

    // STAGE D: word
    logic [55:0] d_word;
    logic [3:0]  d_framing;
    logic        d_first;
    logic        d_tail;

    always_ff @(posedge link_clock or posedge link_reset) begin
        if (link_reset) begin
            d_word      <= '0;
            d_framing   <= FRAMING_IDLE;
            d_first     <= 1'b0;
            d_tail      <= 1'b0;
            tokens_sent <= '0;
        end else begin
            d_word    <= word;
            d_framing <= c_framing;
            d_first   <= c_kind == WORD_FRAME && c_first;
            d_tail    <= c_kind == WORD_FRAME && c_tail;
            if (c_kind == WORD_FRAME && c_tail && c_new)
                tokens_sent <= tokens_sent + {25'd0, c_count};
        end
    end

    // STAGE E: the word's share of the CRC, in four quarters of 14 bits, so
    // that each share bit is an XOR of two LUT levels
    logic [55:0] e_word;
    logic [3:0][31:0] e_quarter_crc;        // share of word bits 14 q + 13 to 14 q
    logic [3:0]  e_framing;
    logic        e_first;
    logic        e_tail;

    always_ff @(posedge link_clock or posedge link_reset) begin
        if (link_reset) begin
            e_word     <= '0;
            e_quarter_crc <= '0;
            e_framing  <= FRAMING_IDLE;
            e_first    <= 1'b0;
            e_tail     <= 1'b0;
        end else begin
            e_word     <= d_word;
            for (int q = 0; q < 4; q++)
                e_quarter_crc[q] <= crc32_data(d_word & (56'h3FFF << (14 * q)));
            e_framing  <= d_framing;
            e_first    <= d_first;
            e_tail     <= d_tail;
        end
    end

    // STAGE F: CRC register
    // The four quarters are joined first, so the CRC register's loop holds
    // only its own share and one XOR input. The register then holds the
    // CRC up to and including the word in stage F, and the output stage
    // puts it into the tail.
    logic [55:0] f_word;
    logic [31:0] f_data_crc;
    logic [3:0]  f_framing;
    logic        f_first;
    logic        f_tail;
    logic [55:0] g_word;
    logic [3:0]  g_framing;
    logic        g_tail;

    localparam logic [31:0] CRC_START = crc32_state(32'hFFFF_FFFF);

    wire [31:0] crc_next = (f_first ? CRC_START : crc32_state(crc)) ^ f_data_crc;

    always_ff @(posedge link_clock or posedge link_reset) begin
        if (link_reset) begin
            f_word     <= '0;
            f_data_crc <= '0;
            f_framing  <= FRAMING_IDLE;
            f_first    <= 1'b0;
            f_tail     <= 1'b0;
            crc        <= '0;
            g_word     <= '0;
            g_framing  <= FRAMING_IDLE;
            g_tail     <= 1'b0;
        end else begin
            f_word     <= e_word;
            f_data_crc <= e_quarter_crc[0] ^ e_quarter_crc[1] ^ e_quarter_crc[2] ^ e_quarter_crc[3];
            f_framing  <= e_framing;
            f_first    <= e_first;
            f_tail     <= e_tail;
            crc        <= crc_next;
            g_word     <= f_word;
            g_framing  <= f_framing;
            g_tail     <= f_tail;
        end
    end

    // OUTPUT REGISTER
    always_ff @(posedge link_clock or posedge link_reset) begin
        if (link_reset) begin
            tx_word    <= '0;
            tx_framing <= FRAMING_IDLE;
        end else begin
            tx_framing <= g_framing;
            tx_word    <= g_tail ? {g_word[55:32], crc} : g_word;
        end
    end

    // COUNTERS
    // The counters take their events a cycle late, so that the frame start
    // and the credit timeout do not drive 64 clock enables.
    logic resent_event;
    logic retrain_event;

    always_ff @(posedge link_clock or posedge link_reset) begin
        if (link_reset) begin
            resent_event  <= 1'b0;
            retrain_event <= 1'b0;
            frames_resent <= '0;
            retrains      <= '0;
        end else begin
            resent_event  <= start && send_seq != top_seq;
            retrain_event <= credit_fire;
            if (resent_event)
                frames_resent <= frames_resent + 32'd1;
            if (retrain_event)
                retrains <= retrains + 32'd1;
        end
    end

endmodule
