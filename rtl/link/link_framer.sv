// Frame builder: moves one frame of a segment's ring entries into a replay slot and publishes it.
module link_framer (
    input  logic                     link_clock,
    input  logic                     link_reset,

    // OUTPUT RINGS, engine e in [e]
    input  logic [3:0][5:0]          frame_ready,
    input  logic [3:0][5:0]          flushing,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0][5:0][6:0]     ring_level,         // a frame has at most 30 entries
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]               read_enable,
    output logic [3:0][2:0]          read_slot,
    input  logic [3:0][71:0]         read_data,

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
    output logic [23:0]              aborts_pending
);

    import link_types::*;

    typedef enum logic [2:0] { SELECT, READ, ABORT_READ, ABORT_CHECK, ABORT } state_t;
    typedef enum logic [1:0] { IDLE, BUILD, PUBLISH } build_state_t;

    state_t       state;
    state_t       state_next;
    build_state_t build_state;

    // Lowest set bit as a one-hot, through the carry chain, then its index.
    function automatic logic [23:0] first_one(input logic [23:0] bits);
        return bits & (~bits + 24'd1);
    endfunction

    function automatic logic [4:0] index_of(input logic [23:0] onehot);
        logic [4:0] index;
        index = '0;
        for (int i = 0; i < 24; i++)
            if (onehot[i])
                index = index | 5'(i);
        return index;
    endfunction

    // The engine and slot of a one-hot ring, as ORs of its bits.
    function automatic logic [3:0] engine_bits(input logic [23:0] onehot);
        logic [3:0] bits;
        for (int e = 0; e < 4; e++)
            bits[e] = onehot[6*e +: 6] != '0;
        return bits;
    endfunction

    function automatic logic [2:0] slot_bits(input logic [23:0] onehot);
        logic [2:0] bits;
        bits = '0;
        for (int r = 0; r < 24; r++)
            if (onehot[r])
                bits = bits | 3'(r % 6);
        return bits;
    endfunction

    // RING VIEW
    // The rings sit beside their engines, far from the framer, so every ring
    // signal is registered on arrival as well as at the ring.
    logic [23:0]      ready_rings;
    logic [23:0]      flushing_rings;
    logic [23:0][4:0] ring_lengths;
    logic [3:0][71:0] r_entries;

    always_ff @(posedge link_clock or posedge link_reset) begin
        if (link_reset) begin
            ready_rings     <= '0;
            flushing_rings  <= '0;
            ring_lengths    <= '0;
        end else begin
            for (int e = 0; e < 4; e++) begin
                for (int s = 0; s < 6; s++) begin
                    ready_rings[6*e + s]    <= frame_ready[e][s];
                    flushing_rings[6*e + s] <= flushing[e][s];
                    ring_lengths[6*e + s]   <= ring_level[e][s][4:0];
                end
            end
        end
    end

    // Each entry's kind is decoded as it is registered, one LUT behind the
    // wire from the ring, so the build's take decisions start from flops.
    logic [3:0] in_start;
    logic [3:0] in_end;
    logic [3:0] in_tokens;                  // a token entry with tokens
    logic [3:0] in_dropped;

    always_ff @(posedge link_clock) begin
        r_entries <= read_data;
        for (int e = 0; e < 4; e++) begin
            in_dropped[e] <= read_data[e][67];
            in_start[e]   <= !read_data[e][67] && read_data[e][71:70] == ENTRY_START;
            in_end[e]     <= !read_data[e][67] && read_data[e][71:70] == ENTRY_END;
            in_tokens[e]  <= !read_data[e][67] && read_data[e][71:70] == ENTRY_TOKENS && read_data[e][69:68] != 2'd0;
        end
    end

    // PER-RING STATE
    // The context holds the open segment's identity and its next frame index.
    logic [55:0] context_memory [32];
    logic [23:0] open;
    logic [23:0] abort_pending;

    // SELECTION
    // The framer never fills the slot that the sender is reading, because
    // a resent frame can be freed by its first copy's acknowledgement while
    // the second copy is still going out. The free-slot tests are registered
    // and count a frame published in the same cycle. The sender can never
    // start on a slot that the framer fills next, so they never lag. The
    // window runs from beat_seq, which is never ahead of ack_seq. It holds
    // 0 to 16 frames, so it is full exactly when the low halves of two
    // sequence numbers agree and the high halves do not.
    //
    // One build can be read from the rings while the one before it is still
    // arriving, so a build may need the slot after build_seq. A build that
    // is dropped leaves its slot to the next one, so that test covers both.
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
    // the start comes in no cycle that applies a message, and beat_seq
    // passes the slot only after a later message has moved ack_seq.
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

    // The ring served last keeps its turn while it is ready, and after each
    // of its frames the next ready ring gets one frame while its status
    // settles. Rings in step otherwise reach their short last frames
    // together, and a run of short frames fills the 16-frame replay window
    // with few tokens. The ring choice takes two registered steps, the first
    // free ring from the preferred one and the first free ring overall, then
    // their index and the frame length.
    logic [23:0] later_rings;               // the preferred ring and those after it
    logic [23:0] later_open;                // later_rings with no abort, flush or settling, a cycle old
    logic [23:0] preferred;                 // one-hot
    logic        preferred_ready;
    logic [23:0] first_upper;
    logic [23:0] first_any;
    logic        upper_any;
    logic [23:0] first_abort;
    logic        abort_any;

    // SETTLING
    // A ring's status counts a read six cycles after it leaves the framer
    // (the ring's input register, its frame end register and counters, its
    // status register, the framer's input register and the choice), so a
    // ring is kept out of the choice while it is read and for six cycles
    // after its last read. Short builds follow each other within that time,
    // so every ring read in the last cycles is kept out, not only the last.
    // The ring being read is added from the read state and mask, not from
    // take, so the registered masks do not wait for the take decision. A
    // build taken in one cycle is being read in the next. Rings waiting for
    // an abort are kept in the same register.
    logic [23:0]      read_mask;            // the ring being read, one-hot
    logic [3:0][23:0] recent_reads;         // rings read two to five cycles ago
    logic [23:0]      settling;             // read in the five cycles before, or abort pending
    logic [23:0]      reading;

    wire [23:0] candidates = ready_rings & ~settling & ~reading;
    wire [23:0] aborts     = abort_pending & ~flushing_rings;
    wire [23:0] upper      = ready_rings & later_open;

    always_ff @(posedge link_clock or posedge link_reset) begin
        if (link_reset) begin
            later_open      <= '0;
            preferred_ready <= 1'b0;
            first_upper     <= '0;
            first_any       <= '0;
            upper_any       <= 1'b0;
            first_abort     <= '0;
            abort_any       <= 1'b0;
        end else begin
            later_open      <= later_rings & ~flushing_rings & ~settling & ~reading;
            preferred_ready <= (ready_rings & preferred) != '0;
            first_upper     <= first_one(upper);
            first_any       <= first_one(candidates);
            upper_any       <= upper != '0;
            first_abort     <= first_one(aborts);
            abort_any       <= aborts != '0;
        end
    end

    wire [23:0] chosen = upper_any ? first_upper : first_any;

    // The frame length is chosen per engine with the pick and joined after
    // the register, which halves the levels between the one-hot choice and
    // a flop. Only the picked ring's engine has a length other than zero.
    logic [3:0][4:0] chosen_lengths;

    always_comb begin
        chosen_lengths = '0;
        for (int r = 0; r < 24; r++)
            chosen_lengths[r / 6] = chosen_lengths[r / 6] | (chosen[r] ? ring_lengths[r] : 5'd0);
    end

    // The slot tests take a publish from the states alone, without the
    // frame's flags. A dropped build then asks for the next slot as well for
    // a cycle, and a published one finds its own slot still free.
    wire publish_slot = build_state == PUBLISH || state == ABORT;

    logic        room_first;                // slot build_seq is free
    logic        room_second;               // slots build_seq and the next are free
    logic        abort_waiting;
    logic [4:0]  abort_ring;
    logic [23:0] abort_onehot;
    logic        pick_valid;
    logic [4:0]  pick;
    logic [23:0] pick_onehot;
    logic [3:0]  pick_engine;               // one-hot
    logic [2:0]  pick_slot;
    logic [3:0][4:0] pick_lengths;

    always_ff @(posedge link_clock or posedge link_reset) begin
        if (link_reset) begin
            room_first    <= 1'b0;
            room_second   <= 1'b0;
            abort_waiting <= 1'b0;
            abort_ring    <= '0;
            abort_onehot  <= '0;
            pick_valid    <= 1'b0;
            pick          <= '0;
            pick_onehot   <= '0;
            pick_engine   <= '0;
            pick_slot     <= '0;
            pick_lengths  <= '0;
        end else begin
            room_first    <= free_now && (!publish_slot || free_after);
            room_second   <= free_now && free_after && (!publish_slot || free_later);
            abort_waiting <= abort_any;
            abort_ring    <= index_of(first_abort);
            abort_onehot  <= first_abort;
            pick_valid    <= first_any != '0;
            pick          <= index_of(chosen);
            pick_onehot   <= chosen;
            pick_engine   <= engine_bits(chosen);
            pick_slot     <= slot_bits(chosen);
            pick_lengths  <= chosen_lengths;
        end
    end

    wire [4:0] pick_length = pick_lengths[0] | pick_lengths[1] | pick_lengths[2] | pick_lengths[3];

    // READS
    // A build reads exactly the entries of the ring's oldest finished frame,
    // as ring_level gives them, one a cycle from a register. Its entries
    // arrive four cycles after each read, and the build state takes them
    // while the next build may already be read.
    logic       in_select;                  // state is SELECT
    logic       in_read;                    // state is READ

    assign reading = in_read ? read_mask : 24'd0;

    logic [1:0] in_flight;                  // builds taken and not yet published or dropped
    logic [4:0] reads_left;
    logic       reads_more;

    // A build is not taken for an engine whose rings flush. Its reads would
    // find a ring cleared, or whose status was formed before the flush. The
    // test is registered with the pick, so it sees a flush a cycle later,
    // which the flush's length covers. The settling test is formed with the
    // pick too, from rings read up to that cycle, and a ring read in the
    // cycle of the pick is still reading, so SELECT is not taking. Both are
    // tested on the one-hot choice, so no index compare follows it.
    logic [3:0]  pick_blocked;              // per engine
    logic [23:0] blocked_rings;             // flushing_rings | settling, as a register

    always_ff @(posedge link_clock or posedge link_reset)
        if (link_reset)
            pick_blocked <= '0;
        else
            for (int e = 0; e < 4; e++)
                pick_blocked[e] <= (chosen[6*e +: 6] & (blocked_rings[6*e +: 6] | reading[6*e +: 6])) != '0;

    wire room = in_flight == 2'd0 ? room_first : in_flight == 2'd1 && room_second;
    wire take = in_select && !abort_waiting && pick_valid && room && pick_blocked == '0;

    // The context and the ring's open bit are read through their registers
    // in ABORT_READ. A ring with no open segment needs no abort frame.
    logic        ring_open;                 // the open bit of the build's or abort's ring
    logic [23:0] ring_bit;                  // the build's or abort's ring, one-hot
    logic [23:0] abort_next;

    always_comb begin
        state_next = state;
        case (state)
            SELECT:
                if (abort_waiting ? in_flight == 2'd0 && room_first : 1'b0)
                    state_next = ABORT_READ;
                else if (take)
                    state_next = READ;
            READ:        if (!reads_more) state_next = SELECT;
            ABORT_READ:  state_next = ABORT_CHECK;
            ABORT_CHECK: state_next = ring_open ? ABORT : SELECT;
            default:     state_next = SELECT;
        endcase

        abort_next = abort_pending | flushing_rings;
        if ((state == ABORT_CHECK && !ring_open) || state == ABORT)
            abort_next = abort_next & ~ring_bit;
    end

    logic        next_waiting;              // a build taken, not yet in the build state
    logic [4:0]  next_ring;
    logic [23:0] next_ring_bit;
    logic [1:0]  next_engine;
    logic [4:0]  next_length;

    // ENTRY ARRIVAL
    logic [2:0] arriving;
    logic       r_valid;

    always_ff @(posedge link_clock or posedge link_reset) begin
        if (link_reset) begin
            arriving <= '0;
            r_valid  <= 1'b0;
        end else begin
            arriving <= {arriving[1:0], read_enable != '0};
            r_valid  <= arriving[2];
        end
    end

    // BUILD STATE
    logic [4:0]   ring;
    logic [1:0]   engine;
    logic [3:0]   engine_bit;
    logic [4:0]   entries_left;
    logic         open_local;
    logic         started;                  // start entry read in this build
    logic [47:0]  start_identity;
    logic [4:0]   entries;
    logic [6:0]   count;
    logic         has_tokens;               // count is not zero
    logic         end_seen;
    logic         abandoned;
    logic         accepting;                // no dropped entry and no end entry taken in this build
    logic         entries_zero;             // entries is zero
    logic [1:0]   result;
    logic [3:0]   error;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [71:0] r_data = r_entries[engine]; // bits 67:60 are unused in every entry kind
    /* verilator lint_on UNUSEDSIGNAL */

    // The context is read through a register; a build lasts long enough
    // for it to settle before PUBLISH.
    wire [55:0] ring_context   = context_memory[ring];
    logic [55:0] context_seen;
    // A start entry's identity is kept a cycle after the entry, through a
    // register that loads every cycle, so that the entry's kind does not
    // drive a 48-bit enable; until then the register itself is used.
    logic [47:0] entry_identity;            // the last entry's bits 47:0
    logic        start_taken;               // the last entry was taken as a start

    wire [47:0] start_value    = start_taken ? entry_identity : start_identity;
    wire [47:0] frame_identity = started ? start_value : context_seen[55:8];
    wire [7:0]  frame_index    = started ? 8'd0 : context_seen[7:0];

    // The next frame index is formed beside the context register, so the
    // context write needs no adder.
    logic [7:0] index_after;
    wire  [7:0] frame_index_next = started ? 8'd1 : index_after;

    always_ff @(posedge link_clock) begin
        context_seen <= ring_context;
        index_after  <= ring_context[7:0] + 8'd1;
        ring_open    <= (open & ring_bit) != '0;
    end

    // ENTRY HANDLING
    // The entry's kind, decoded in each engine's input register, is chosen
    // through the one-hot engine. An entry that the ring could not read
    // because of a flush has bit 67 set.
    (* keep *) wire r_start   = (in_start & engine_bit) != '0;
    (* keep *) wire r_end     = (in_end & engine_bit) != '0;
    (* keep *) wire r_tokens  = (in_tokens & engine_bit) != '0;
    (* keep *) wire r_dropped = (in_dropped & engine_bit) != '0;

    // The replay write is registered; the last one lands before PUBLISH
    // lets the sender at the slot.
    wire [1:0]  token_count = r_data[69:68];
    wire [59:0] token_mask  = token_count == 2'd1 ? 60'h00000_00000_FFFFF
                            : token_count == 2'd2 ? 60'h00000_FFFFF_FFFFF : {60{1'b1}};
    wire        take_start  = r_valid && accepting && r_start && entries_zero;
    wire        take_tokens = r_valid && accepting && r_tokens && open_local;
    wire        take_end    = r_valid && accepting && r_end;

    always_ff @(posedge link_clock or posedge link_reset) begin
        if (link_reset) begin
            replay_write         <= 1'b0;
            replay_write_address <= '0;
            replay_write_data    <= '0;
        end else begin
            replay_write         <= take_tokens;
            replay_write_address <= {build_seq[3:0], entries};
            replay_write_data    <= r_data[59:0] & token_mask;
        end
    end

    // PUBLICATION
    // The slot's fields are written a cycle after PUBLISH. The sender reads
    // them no sooner than two cycles after build_seq moves past the slot.
    wire frame_valid = open_local && !abandoned && (has_tokens || end_seen);

    frame_meta_t meta_next;

    always_comb begin
        meta_next.payload  = payload_words(count);
        meta_next.entries  = entries;
        meta_next.error    = end_seen ? error : 4'd0;
        meta_next.result   = end_seen ? result : 2'd0;
        meta_next.identity = frame_identity;
        meta_next.index    = frame_index;
        meta_next.count    = count;
        meta_next.kind     = end_seen ? KIND_LAST : KIND_DATA;
        if (state == ABORT) begin
            meta_next.payload  = '0;
            meta_next.entries  = '0;
            meta_next.error    = '0;
            meta_next.result   = RESULT_ABORTED;
            meta_next.identity = context_seen[55:8];
            meta_next.index    = context_seen[7:0];
            meta_next.count    = '0;
            meta_next.kind     = KIND_ABORT;
        end
    end

    assign publish = (build_state == PUBLISH && frame_valid) || state == ABORT;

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

    always_ff @(posedge link_clock)
        if (build_state == PUBLISH && !abandoned && !end_seen && open_local)
            context_memory[ring] <= {frame_identity, frame_valid ? frame_index_next : frame_index};

    // CONTROL
    wire build_done = build_state == PUBLISH;

    assign builds_in_flight = in_flight;
    assign build_ending     = build_done;
    assign aborts_pending   = abort_pending;
    wire build_load = next_waiting && (build_state == IDLE || build_done);

    always_ff @(posedge link_clock or posedge link_reset) begin
        if (link_reset) begin
            state           <= SELECT;
            in_select       <= 1'b1;
            in_read         <= 1'b0;
            in_flight       <= '0;
            reads_left      <= '0;
            reads_more      <= 1'b0;
            read_enable     <= '0;
            read_slot       <= '0;
            read_mask       <= '0;
            recent_reads    <= '0;
            settling        <= '0;
            blocked_rings   <= '0;
            preferred       <= '0;
            later_rings     <= '0;
            next_waiting    <= 1'b0;
            next_ring       <= '0;
            next_ring_bit   <= '0;
            next_engine     <= '0;
            next_length     <= '0;
            open            <= '0;
            abort_pending   <= '0;
            build_state     <= IDLE;
            ring            <= '0;
            ring_bit        <= '0;
            engine          <= '0;
            engine_bit      <= '0;
            entries_left    <= '0;
            open_local      <= 1'b0;
            started         <= 1'b0;
            start_identity  <= '0;
            entry_identity  <= '0;
            start_taken     <= 1'b0;
            entries         <= '0;
            count           <= '0;
            has_tokens      <= 1'b0;
            end_seen        <= 1'b0;
            abandoned       <= 1'b0;
            accepting       <= 1'b1;
            entries_zero    <= 1'b1;
            result          <= '0;
            error           <= '0;
        end else begin
            abort_pending <= abort_next;
            in_flight     <= in_flight + 2'(take) - 2'(build_done);

            state     <= state_next;
            in_select <= state_next == SELECT;
            in_read   <= state_next == READ;

            recent_reads  <= {recent_reads[2:0], reading};
            settling      <= abort_next | reading | recent_reads[0] | recent_reads[1] | recent_reads[2]
                          | recent_reads[3];
            blocked_rings <= flushing | reading | recent_reads[0] | recent_reads[1] | recent_reads[2]
                          | recent_reads[3];

            // READ SIDE
            // The read registers and the waiting build load the pick in
            // every cycle in which they are free, so only the state, the
            // read enable and the ring preference wait for take. read_enable
            // is low in SELECT, so a read_slot loaded without a take is never
            // used. A take finds the waiting build free, because with one
            // waiting and one building in_flight is two.
            if (!next_waiting || build_load) begin
                next_ring     <= pick;
                next_ring_bit <= pick_onehot;
                next_engine   <= {pick_engine[3] | pick_engine[2], pick_engine[3] | pick_engine[1]};
                next_length   <= pick_length;
            end

            case (state)
                SELECT: begin
                    for (int e = 0; e < 4; e++)
                        if (pick_engine[e])
                            read_slot[e] <= pick_slot;
                    reads_left <= pick_length - 5'd1;
                    reads_more <= pick_length != 5'd1;
                    read_mask  <= pick_onehot;

                    if (abort_waiting) begin
                        if (in_flight == 2'd0 && room_first) begin
                            ring     <= abort_ring;
                            ring_bit <= abort_onehot;
                        end
                    end else if (take) begin
                        read_enable  <= pick_engine;
                        next_waiting <= 1'b1;
                        if (!preferred_ready) begin
                            preferred   <= pick_onehot;
                            later_rings <= ~(pick_onehot - 24'd1);
                        end
                    end
                end

                READ: begin
                    if (reads_more) begin
                        reads_left <= reads_left - 5'd1;
                        reads_more <= reads_left != 5'd1;
                    end else begin
                        read_enable <= '0;
                    end
                end

                ABORT:
                    open <= open & ~ring_bit;

                default: ;
            endcase

            // BUILD SIDE
            entry_identity <= r_data[47:0];
            start_taken    <= take_start;
            if (start_taken)
                start_identity <= entry_identity;

            if (build_state == BUILD && r_valid) begin
                entries_left <= entries_left - 5'd1;
                if (entries_left == 5'd1)
                    build_state <= PUBLISH;
                if (r_dropped) begin
                    abandoned <= 1'b1;
                    accepting <= 1'b0;
                end
                if (take_start) begin
                    open_local <= 1'b1;
                    started    <= 1'b1;
                end
                if (take_tokens) begin
                    entries      <= entries + 5'd1;
                    entries_zero <= 1'b0;
                    count        <= count + {5'd0, token_count};
                    has_tokens   <= 1'b1;
                end
                if (take_end) begin
                    end_seen  <= open_local;
                    accepting <= 1'b0;
                    result    <= r_data[1:0];
                    error     <= r_data[5:2];
                end
            end

            if (build_done) begin
                if (!abandoned)
                    open <= end_seen || !open_local ? open & ~ring_bit : open | ring_bit;
                build_state <= IDLE;
            end

            // The open bit is read here. A build of the same ring as the one
            // publishing is never waiting, because the ring settles first.
            if (build_load) begin
                next_waiting <= take;
                build_state  <= BUILD;
                ring         <= next_ring;
                ring_bit     <= next_ring_bit;
                engine       <= next_engine;
                engine_bit   <= 4'b0001 << next_engine;
                entries_left <= next_length;
                open_local   <= (open & next_ring_bit) != '0;
                started      <= 1'b0;
                entries      <= '0;
                count        <= '0;
                has_tokens   <= 1'b0;
                end_seen     <= 1'b0;
                abandoned    <= 1'b0;
                accepting    <= 1'b1;
                entries_zero <= 1'b1;
                result       <= '0;
                error        <= '0;
            end
        end
    end

endmodule
