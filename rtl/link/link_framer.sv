// Frame builder: copies one frame from a frame FIFO into a replay slot and publishes it.
module link_framer (
    input  logic                     link_clock,
    input  logic                     link_reset,

    // FRAME FIFOS, engine e in [e]
    input  logic [3:0]               frame_available,
    input  logic [3:0]               frame_flushing,
    output logic [3:0]               frame_read,
    input  logic [3:0][71:0]         frame_data,

    // REPLAY WINDOW
    input  logic [7:0]               beat_seq,           // oldest frame held in the replay buffer
    input  logic [7:0]               build_seq,
    input  logic                     sending,
    input  logic [3:0]               sending_slot,

    // REPLAY BUFFER
    output logic                     replay_write,
    output logic [8:0]               replay_write_address,
    output logic [59:0]              replay_write_data,
    output logic                     meta_write,
    output logic [3:0]               meta_write_slot,
    output link_types::frame_meta_t  meta_write_data,
    output logic                     publish,

    // BUILDS UNDER WAY, for the number fence
    output logic [1:0]               builds_in_flight,
    output logic                     build_ending,
    output logic                     reset_pending
);

    import link_types::*;

    typedef enum logic [2:0] { SELECT, HEAD_READ, HEAD_WAIT, HEAD_LATCH, HEAD_TAKE, TOKENS, RESET_FRAME } state_t;

    state_t state;

    // FIFOs whose flushes rise within this many cycles of the first share
    // one reset frame. The four FIFOs of an engine-domain reset see its
    // flush through their own synchronizers, at most a cycle apart.
    localparam logic [2:0] RESET_GATHER = 3'd4;

    // FIFO VIEW
    logic [3:0] flushing_seen;
    logic [3:0] flushing_before;

    always_ff @(posedge link_clock or posedge link_reset) begin
        if (link_reset) begin
            flushing_seen   <= '1;
            flushing_before <= '1;
        end else begin
            flushing_seen   <= frame_flushing;
            flushing_before <= flushing_seen;
        end
    end

    // A flush under way at the reset's release is the link's own, and the
    // epoch ends the old segments, so only a later rise asks for a reset frame.
    wire [3:0] flush_rise = flushing_seen & ~flushing_before;

    // SLOT TESTS
    // The framer never fills the slot that the sender is reading, because
    // a resent frame can be freed by its first copy's acknowledgement while
    // the second copy is still going out. The free-slot tests are registered
    // and count a frame published in the same cycle. The window runs from
    // beat_seq and holds 0 to 16 frames, so it is full exactly when the low
    // halves of two sequence numbers agree and the high halves do not.
    // A build can be taken while the one before still arrives, so a take
    // may need the slot after build_seq as well.
    logic [7:0] build_after;
    logic [7:0] build_later;

    always_ff @(posedge link_clock or posedge link_reset) begin
        if (link_reset) begin
            build_after <= 8'd1;
            build_later <= 8'd2;
        end else if (publish) begin
            build_after <= build_after + 8'd1;
            build_later <= build_later + 8'd1;
        end
    end

    // The sender's slot is registered on arrival, so the test sees a start
    // two cycles late. That slot stays outside the window for longer, since
    // the start comes in no cycle that applies a message.
    logic       sending_seen;
    logic [3:0] sending_slot_seen;

    always_ff @(posedge link_clock or posedge link_reset) begin
        if (link_reset) begin
            sending_seen      <= 1'b0;
            sending_slot_seen <= '0;
        end else begin
            sending_seen      <= sending;
            sending_slot_seen <= sending_slot;
        end
    end

    function automatic logic slot_free(input logic [7:0] sequence_number);
        return !(sequence_number[3:0] == beat_seq[3:0] && sequence_number[7:4] != beat_seq[7:4])
            && !(sending_seen && sending_slot_seen == sequence_number[3:0]);
    endfunction

    wire free_now   = slot_free(build_seq);
    wire free_after = slot_free(build_after);
    wire free_later = slot_free(build_later);

    logic build_finish;                     // the build side ends a build in this cycle

    // A finish is taken from the states alone, without the drop flag, so a
    // dropped build asks for the next slot as well for a cycle.
    wire publish_slot = build_finish || state == RESET_FRAME;

    logic room_first;                       // slot build_seq is free
    logic room_second;                      // slots build_seq and the next are free

    always_ff @(posedge link_clock or posedge link_reset) begin
        if (link_reset) begin
            room_first  <= 1'b0;
            room_second <= 1'b0;
        end else begin
            room_first  <= free_now && (!publish_slot || free_after);
            room_second <= free_now && free_after && (!publish_slot || free_later);
        end
    end

    // CHOICE
    // Round-robin from the FIFO after the one served last. The read side
    // stays in the head states for four cycles after a take, by which time
    // the candidates count the head read, so the choice needs no mask.
    logic [1:0] served;                     // FIFO of the last take
    logic       pick_valid;
    logic [3:0] pick;                       // one-hot

    // The candidates are registered from the FIFO outputs directly, in step
    // with flushing_seen.
    logic [3:0] candidates;

    always_ff @(posedge link_clock or posedge link_reset)
        if (link_reset)
            candidates <= '0;
        else
            candidates <= frame_available & ~frame_flushing;

    // Each bit of the choice is a function of six flops.
    function automatic logic [3:0] round_robin(input logic [3:0] ready, input logic [1:0] last);
        logic [3:0] chosen;
        logic [3:0] turned;                 // ready, rotated so that the FIFO after last is bit 0
        logic [3:0] first;
        turned = 4'({ready, ready} >> (3'(last) + 3'd1));
        first  = {turned[3] && turned[2:0] == '0, turned[2] && turned[1:0] == '0, turned[1] && !turned[0], turned[0]};
        chosen = 4'({first, first} >> (3'd3 - 3'(last)));
        return chosen;
    endfunction

    always_ff @(posedge link_clock or posedge link_reset) begin
        if (link_reset) begin
            pick_valid <= 1'b0;
            pick       <= '0;
        end else begin
            pick_valid <= candidates != '0;
            pick       <= round_robin(candidates, served);
        end
    end

    // READ SIDE
    // A build reads the head, waits two cycles for it, registers it and
    // reads exactly ceil(n / 3) tokens entries one a cycle, counting the
    // tokens down by three a read. A full frame thus takes 32 cycles from
    // one head read to the next, as many as the link takes to send it.
    // Deciding the first tokens read from the head as it leaves the FIFO
    // would save a cycle but puts five LUTs behind the block RAM output.
    logic [1:0] in_flight;                  // builds taken and not yet ended
    logic [3:0] read_fifo;                  // one-hot
    logic       read_dropped;               // the build's FIFO was seen flushing
    logic [6:0] tokens_left;                // tokens from the current read on, three a read
    logic       last_read;                  // tokens_left is 3 or less
    logic       take_blocked;               // a flush rise is seen or a reset frame is pending
    logic [5:0] gather;                     // cycles left to gather flushes

    logic [70:0] head_in;
    logic [70:0] read_head;                 // the build's head, registered

    always_comb begin
        head_in = '0;
        for (int f = 0; f < 4; f++)
            head_in = head_in | (read_fifo[f] ? frame_data[f][70:0] : 71'd0);
    end

    // The head's token count is tested for zero as it is registered, so the
    // read decision in HEAD_TAKE starts from flops.
    logic head_tokens;

    always_ff @(posedge link_clock)
        if (state == HEAD_LATCH) begin
            read_head   <= head_in;
            head_tokens <= head_in[56:50] != 7'd0;
        end

    // flush_now is (flushing_seen & read_fifo) != 0, formed from the
    // registers before both, one term for a take and one for none.
    logic take;
    logic took;                             // a take a cycle ago
    logic flush_kept;                       // the read FIFO's flush, a cycle ago
    logic flush_taken;                      // the picked FIFO's flush, a cycle ago

    always_ff @(posedge link_clock or posedge link_reset) begin
        if (link_reset) begin
            took        <= 1'b0;
            flush_kept  <= 1'b0;
            flush_taken <= 1'b0;
        end else begin
            took        <= take;
            flush_kept  <= (frame_flushing & read_fifo) != '0;
            flush_taken <= (frame_flushing & pick) != '0;
        end
    end

    wire flush_now    = took ? flush_taken : flush_kept;
    wire head_dropped = read_dropped || flush_now;

    // take_blocked is high exactly while a flush rise is seen or a reset
    // frame is pending, formed a cycle ahead. A flush of the FIFO being read
    // holds reset_pending until the build has ended, so the flush needs no
    // term of its own in can_take.
    wire can_take     = state == SELECT || (state == TOKENS && last_read);
    wire room         = in_flight == 2'd0 ? room_first : in_flight == 2'd1 && room_second;
    assign take       = can_take && pick_valid && room && !take_blocked;
    wire reset_now    = state == SELECT && reset_pending && gather == '0 && in_flight == 2'd0 && room_first;

    // Tokens reads arrive at the build side two cycles later.
    logic [1:0] tokens_arriving;
    logic [1:0] last_arriving;

    always_ff @(posedge link_clock or posedge link_reset) begin
        if (link_reset) begin
            state         <= SELECT;
            served        <= '0;
            in_flight     <= '0;
            frame_read    <= '0;
            read_fifo     <= '0;
            read_dropped  <= 1'b0;
            tokens_left   <= '0;
            last_read     <= 1'b0;
            take_blocked  <= 1'b1;
            reset_pending <= 1'b0;
            gather        <= '0;
            tokens_arriving <= '0;
            last_arriving   <= '0;
        end else begin
            in_flight    <= in_flight + 2'(take) - 2'(build_finish);
            take_blocked <= (frame_flushing & ~flushing_seen) != '0 || flush_rise != '0 || (reset_pending && !reset_now);

            tokens_arriving <= {tokens_arriving[0], state == TOKENS};
            last_arriving   <= {last_arriving[0], state == TOKENS && (last_read || flush_now)};

            // A reset frame goes behind every frame published so far and
            // ahead of every build taken after the flush.
            if (flush_rise != '0) begin
                reset_pending <= 1'b1;
                gather        <= 6'(RESET_GATHER);
            end else begin
                if (gather != '0)
                    gather <= gather - 6'd1;
                if (reset_now)
                    reset_pending <= 1'b0;
            end

            if (flush_now)
                read_dropped <= 1'b1;

            case (state)
                SELECT:
                    if (reset_now)
                        state <= RESET_FRAME;

                HEAD_READ: begin
                    frame_read <= '0;
                    state      <= HEAD_WAIT;
                end

                HEAD_WAIT:
                    state <= HEAD_LATCH;

                HEAD_LATCH:
                    state <= HEAD_TAKE;

                // A build whose FIFO flushed since the take reads nothing
                // more and is dropped.
                HEAD_TAKE: begin
                    tokens_left <= read_head[56:50];
                    last_read   <= read_head[56:52] == '0;
                    if (!head_dropped && head_tokens) begin
                        frame_read <= read_fifo;
                        state      <= TOKENS;
                    end else begin
                        state <= SELECT;
                    end
                end

                TOKENS: begin
                    tokens_left <= tokens_left - 7'd3;
                    last_read   <= tokens_left <= 7'd6;
                    if (last_read || flush_now) begin
                        frame_read <= '0;
                        state      <= SELECT;
                    end
                end

                RESET_FRAME:
                    state <= SELECT;

                default:
                    state <= SELECT;
            endcase

            if (take) begin
                frame_read   <= pick;
                read_fifo    <= pick;
                read_dropped <= 1'b0;
                served       <= {pick[3] | pick[2], pick[3] | pick[1]};
                state        <= HEAD_READ;
            end
        end
    end

    // BUILD SIDE
    // The head's fields are kept from its arrival. Tokens entries go to the
    // replay slot build_seq, because the build before has been published or
    // dropped by the time the next build's first tokens entry arrives.
    logic [3:0]  build_fifo;                // one-hot
    logic        build_dropped;
    logic [4:0]  build_entries;             // tokens entries written so far
    logic [47:0] build_identity;
    logic [1:0]  build_kind;
    logic [6:0]  build_count;
    logic [7:0]  build_index;
    logic [1:0]  build_result;
    logic [3:0]  build_error;
    logic [4:0]  build_payload;             // payload words of build_count tokens

    wire head_arriving = state == HEAD_TAKE;

    logic [59:0] arrival_data;

    always_comb begin
        arrival_data = '0;
        for (int f = 0; f < 4; f++)
            arrival_data = arrival_data | (build_fifo[f] ? frame_data[f][59:0] : 60'd0);
    end

    wire build_flush = (flushing_seen & build_fifo) != '0;

    // PAYLOAD WORDS
    // The payload word count of the head is looked up in two registered
    // steps, a 4-bit table for each value of the count's top three bits and
    // then the choice among them, because the 7-bit table takes six LUT
    // levels. It reaches the build two cycles after the head. A frame of no
    // tokens publishes sooner and has no payload words.
    logic [7:0][4:0] payload_parts;
    logic [2:0]      payload_high;
    logic [4:0]      head_payload;
    logic [1:0]      payload_due;

    always_ff @(posedge link_clock) begin
        for (int high = 0; high < 8; high++)
            payload_parts[high] <= payload_words({3'(high), read_head[53:50]});
        payload_high <= read_head[56:54];
        head_payload <= payload_parts[payload_high];
    end

    always_ff @(posedge link_clock or posedge link_reset) begin
        if (link_reset) begin
            build_finish   <= 1'b0;
            build_fifo     <= '0;
            build_dropped  <= 1'b0;
            build_entries  <= '0;
            build_identity <= '0;
            build_kind     <= '0;
            build_count    <= '0;
            build_index    <= '0;
            build_result   <= '0;
            build_error    <= '0;
            build_payload  <= '0;
            payload_due    <= '0;
            replay_write   <= 1'b0;
            replay_write_address <= '0;
            replay_write_data    <= '0;
        end else begin
            build_finish <= 1'b0;
            if (build_flush)
                build_dropped <= 1'b1;

            payload_due <= {payload_due[0], 1'b0};
            if (payload_due[1])
                build_payload <= head_payload;

            replay_write         <= tokens_arriving[1] && !build_dropped && !build_flush;
            replay_write_address <= {build_seq[3:0], build_entries};
            replay_write_data    <= arrival_data;

            if (tokens_arriving[1]) begin
                build_entries <= build_entries + 5'd1;
                if (last_arriving[1])
                    build_finish <= 1'b1;
            end

            if (head_arriving) begin
                build_fifo     <= read_fifo;
                build_dropped  <= head_dropped;
                build_entries  <= '0;
                build_identity <= read_head[47:0];
                build_kind     <= read_head[49:48];
                build_count    <= read_head[56:50];
                build_index    <= read_head[64:57];
                build_result   <= read_head[66:65];
                build_error    <= read_head[70:67];
                build_payload  <= '0;
                payload_due    <= 2'b01;
                build_finish   <= head_dropped || !head_tokens;
            end
        end
    end

    // PUBLICATION
    // The slot's fields are written a cycle after the publication. The
    // sender reads them no sooner than two cycles after build_seq moves
    // past the slot.
    assign publish = (build_finish && !build_dropped && !build_flush) || state == RESET_FRAME;

    frame_meta_t meta_next;

    always_comb begin
        meta_next.payload  = build_payload;
        meta_next.entries  = build_entries;
        meta_next.error    = build_error;
        meta_next.result   = build_result;
        meta_next.identity = build_identity;
        meta_next.index    = build_index;
        meta_next.count    = build_count;
        meta_next.kind     = build_kind;
        if (state == RESET_FRAME) begin
            meta_next      = '0;
            meta_next.kind = KIND_RESET;
        end
    end

    always_ff @(posedge link_clock or posedge link_reset) begin
        if (link_reset) begin
            meta_write      <= 1'b0;
            meta_write_slot <= '0;
            meta_write_data <= '0;
        end else begin
            meta_write      <= publish;
            meta_write_slot <= build_seq[3:0];
            meta_write_data <= meta_next;
        end
    end

    assign builds_in_flight = in_flight;
    assign build_ending     = build_finish;

endmodule
