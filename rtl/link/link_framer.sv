// Frame builder: moves one segment's ring entries into a replay slot and publishes the frame.
module link_framer (
    input  logic                     link_clock,
    input  logic                     link_reset,

    // OUTPUT RINGS, engine e in [e]
    input  logic [3:0][5:0]          frame_ready,
    input  logic [3:0][5:0]          flushing,
    input  logic [3:0][5:0][6:0]     ring_level,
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
    output logic                     publish
);

    import link_types::*;

    typedef enum logic [2:0] { SELECT, BUILD, PUBLISH, ABORT_READ, ABORT } state_t;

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

    function automatic logic [1:0] engine_of(input logic [4:0] ring);
        return ring < 5'd6 ? 2'd0 : ring < 5'd12 ? 2'd1 : ring < 5'd18 ? 2'd2 : 2'd3;
    endfunction

    function automatic logic [2:0] slot_of(input logic [4:0] ring);
        return ring < 5'd6 ? 3'(ring) : ring < 5'd12 ? 3'(ring - 5'd6)
             : ring < 5'd18 ? 3'(ring - 5'd12) : 3'(ring - 5'd18);
    endfunction

    // RING VIEW
    logic [23:0]      ready_rings;
    logic [23:0]      flushing_rings;
    logic [23:0][6:0] ring_levels;

    always_comb begin
        for (int e = 0; e < 4; e++)
            for (int s = 0; s < 6; s++) begin
                ready_rings[6*e + s]    = frame_ready[e][s];
                flushing_rings[6*e + s] = flushing[e][s];
                ring_levels[6*e + s]    = ring_level[e][s];
            end
    end

    // PER-RING STATE
    // The context holds the open segment's identity and its next frame index.
    logic [55:0] context_memory [32];
    logic [23:0] open;
    logic [23:0] abort_pending;
    logic [23:0] later_rings;               // the last ring served and those after it
    logic [23:0] later_open;                // later_rings with no abort pending or flush, a cycle old
    logic [23:0] ring_bit;                  // the ring of the build or abort, one-hot
    logic        build_first;               // first cycle of a build

    state_t      state;
    logic [4:0]  ring;
    logic [1:0]  engine;
    logic [2:0]  slot;
    logic [6:0]  level_left;                // reads left before the ring's level
    logic [4:0]  limit_left;                // reads left before the frame's limit
    logic        level_some;                // level_left is not zero
    logic        limit_some;                // limit_left is not zero
    logic        raise;                     // a start or short token entry raises the limit next cycle
    logic        q_valid;
    logic        r_valid;
    // The block RAM output arrives late in the cycle, so each engine's entry
    // is registered before the engine is selected.
    logic [3:0][71:0] r_entries;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [71:0] r_data = r_entries[engine]; // bits 67:60 are unused in every entry kind
    /* verilator lint_on UNUSEDSIGNAL */

    logic        open_local;
    logic        started;                   // start entry read in this build
    logic [47:0] start_identity;
    logic [4:0]  entries;
    logic [6:0]  count;
    logic        has_tokens;                // count is not zero
    logic        end_seen;
    logic        stray_end;
    logic        abandoned;
    logic [1:0]  result;
    logic [3:0]  error;
    logic        next_valid;                // start entry read past the end entry
    logic [47:0] next_identity;

    // The context is read through a register; a build lasts long enough
    // for it to settle before PUBLISH.
    wire [55:0] ring_context   = context_memory[ring];
    logic [55:0] context_seen;
    // A start entry's identity is kept a cycle after the entry, through a
    // register that loads every cycle, so that the entry's kind does not
    // drive a 48-bit enable; until then the register itself is used.
    logic [47:0] entry_identity;            // the last entry's bits 47:0
    logic        start_taken;               // the last entry was taken as a start
    logic        next_taken;                // the last entry was taken as the next start

    wire [47:0] start_value    = start_taken ? entry_identity : start_identity;
    wire [47:0] next_value     = next_taken ? entry_identity : next_identity;
    wire [47:0] frame_identity = started ? start_value : context_seen[55:8];
    wire [7:0]  frame_index    = started ? 8'd0 : context_seen[7:0];

    // The next frame index is formed beside the context register, so the
    // context write needs no adder.
    logic [7:0] index_after;
    wire  [7:0] frame_index_next = started ? 8'd1 : index_after;

    always_ff @(posedge link_clock) begin
        context_seen <= ring_context;
        index_after  <= ring_context[7:0] + 8'd1;
    end

    // SELECTION
    // The framer never fills the slot that the sender is reading, because
    // a resent frame can be freed by its first copy's acknowledgement while
    // the second copy is still going out. The free-slot test is registered.
    // It counts a frame published in the same cycle, and the sender can
    // never start on the slot that the framer fills next, so it never lags.
    // The window runs from beat_seq, which is never ahead of ack_seq. It
    // holds 0 to 16 frames, so it is full exactly when the low halves of
    // build_seq and beat_seq agree and the high halves do not, which needs
    // no subtraction.
    // build_after is the framer's own copy of build_seq + 1.
    logic [7:0] build_after;

    always_ff @(posedge link_clock or posedge link_reset)
        if (link_reset)
            build_after <= 8'd1;
        else if (publish)
            build_after <= build_after + 8'd1;

    wire        full_now    = build_seq[3:0] == beat_seq[3:0] && build_seq[7:4] != beat_seq[7:4];
    wire        full_after  = build_after[3:0] == beat_seq[3:0] && build_after[7:4] != beat_seq[7:4];
    wire        room_now    = !full_now && !(sending && sending_slot == build_seq[3:0]);
    wire        room_after  = !full_after && !(sending && sending_slot == build_after[3:0]);

    // The last ring served keeps its turn while it is ready. Rings in step
    // otherwise reach their short last frames together, and a run of short
    // frames fills the 16-frame replay window with few tokens.
    // The ring choice takes two registered steps, the first free ring from
    // the last one served and the first free ring overall, then their index,
    // so it is two cycles behind the rings. The rings only lose entries to
    // the framer's own reads, whose last one is three cycles before SELECT.
    logic [23:0] first_upper;
    logic [23:0] first_any;
    logic        upper_any;
    logic [23:0] first_abort;
    logic        abort_any;

    // A ring's frame_ready is low while it flushes and stays low for longer
    // than a cycle after, so the preferred set may take the abort and
    // flush bits a cycle late. It is then one LUT from flops, as is the
    // full set.
    wire [23:0] candidates = ready_rings & ~abort_pending;
    wire [23:0] aborts     = abort_pending & ~flushing_rings;
    wire [23:0] upper      = ready_rings & later_open;

    always_ff @(posedge link_clock or posedge link_reset) begin
        if (link_reset) begin
            later_open  <= '0;
            first_upper <= '0;
            first_any   <= '0;
            upper_any   <= 1'b0;
            first_abort <= '0;
            abort_any   <= 1'b0;
        end else begin
            later_open  <= later_rings & ~abort_pending & ~flushing_rings;
            first_upper <= first_one(upper);
            first_any   <= first_one(candidates);
            upper_any   <= upper != '0;
            first_abort <= first_one(aborts);
            abort_any   <= aborts != '0;
        end
    end

    wire [23:0] chosen = upper_any ? first_upper : first_any;

    // The chosen ring's level is taken with the choice, a cycle before
    // SELECT. It already counts every read of the previous build, and a
    // ring's level only grows otherwise, so it is never above the truth.
    logic [6:0] chosen_level;

    always_comb begin
        chosen_level = '0;
        for (int r = 0; r < 24; r++)
            chosen_level = chosen_level | (chosen[r] ? ring_levels[r] : 7'd0);
    end

    logic        room;
    logic        abort_waiting;
    logic [4:0]  abort_ring;
    logic [23:0] abort_onehot;
    logic        pick_valid;
    logic [4:0]  pick;
    logic [23:0] pick_onehot;
    logic [6:0]  pick_level;

    always_ff @(posedge link_clock or posedge link_reset) begin
        if (link_reset) begin
            room          <= 1'b0;
            abort_waiting <= 1'b0;
            abort_ring    <= '0;
            abort_onehot  <= '0;
            pick_valid    <= 1'b0;
            pick          <= '0;
            pick_onehot   <= '0;
            pick_level    <= '0;
        end else begin
            room          <= publish ? room_after : room_now;
            abort_waiting <= abort_any;
            abort_ring    <= index_of(first_abort);
            abort_onehot  <= first_abort;
            pick_valid    <= first_any != '0;
            pick          <= index_of(chosen);
            pick_onehot   <= chosen;
            pick_level    <= chosen_level;
        end
    end

    // READS
    // A read is issued one entry at a time up to the limit and never past
    // ring_level. The kind of an entry is known two cycles after its read,
    // so the entry after a segment's end entry is read when the ring holds
    // it; it is the next segment's start entry and goes to the context.
    // The entry's kind is decoded in each engine's register and then
    // chosen through the one-hot engine, which takes two LUT levels where
    // a choice of the entry followed by a decode takes three.
    logic [3:0] engine_bit;
    logic [3:0] start_at;
    logic [3:0] end_at;
    logic [3:0] tokens_at;                  // a token entry with tokens
    logic [3:0] short_at;                   // a token entry with one or two tokens

    always_comb begin
        for (int e = 0; e < 4; e++) begin
            start_at[e]  = engine_bit[e] && r_entries[e][71:70] == ENTRY_START;
            end_at[e]    = engine_bit[e] && r_entries[e][71:70] == ENTRY_END;
            tokens_at[e] = engine_bit[e] && r_entries[e][71:70] == ENTRY_TOKENS && r_entries[e][69:68] != 2'd0;
            short_at[e]  = engine_bit[e] && r_entries[e][71:70] == ENTRY_TOKENS && r_entries[e][69:68] != 2'd0
                           && r_entries[e][69:68] != 2'd3;
        end
    end

    (* keep *) wire r_start  = start_at != '0;
    (* keep *) wire r_end    = end_at != '0;
    (* keep *) wire r_tokens = tokens_at != '0;
    (* keep *) wire r_short  = short_at != '0;

    wire       stopped = end_seen || stray_end || abandoned || (r_valid && r_end);
    wire       more    = limit_some && level_some && !stopped;
    wire       issue   = state == BUILD && more;

    always_comb begin
        read_enable = '0;
        read_slot   = '0;
        read_enable[engine] = issue;
        for (int e = 0; e < 4; e++)
            read_slot[e] = slot;
    end

    // ENTRY HANDLING
    // The replay write is registered; the last one lands before PUBLISH
    // lets the sender at the slot.
    wire [1:0]  token_count = r_data[69:68];
    wire [59:0] token_mask  = token_count == 2'd1 ? 60'h00000_00000_FFFFF
                            : token_count == 2'd2 ? 60'h00000_FFFFF_FFFFF : {60{1'b1}};
    wire        accepting   = !abandoned && !end_seen && !stray_end;
    wire        take_start  = r_valid && accepting && r_start && entries == '0;
    wire        take_tokens = r_valid && accepting && r_tokens && open_local;
    wire        take_end    = r_valid && accepting && r_end;
    wire        short_entry = r_valid && accepting && r_short && open_local;
    wire        take_next   = r_valid && !abandoned && end_seen && r_start;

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

    assign publish = (state == PUBLISH && frame_valid) || state == ABORT;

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

    always_ff @(posedge link_clock) begin
        if (state == PUBLISH && !abandoned) begin
            if (end_seen && next_valid)
                context_memory[ring] <= {next_value, 8'd0};
            else if (!end_seen && open_local)
                context_memory[ring] <= {frame_identity, frame_valid ? frame_index_next : frame_index};
        end
    end

    // CONTROL
    always_ff @(posedge link_clock or posedge link_reset) begin
        if (link_reset) begin
            state          <= SELECT;
            open           <= '0;
            abort_pending  <= '0;
            later_rings    <= '0;
            ring_bit       <= '0;
            build_first    <= 1'b0;
            ring           <= '0;
            engine         <= '0;
            engine_bit     <= '0;
            slot           <= '0;
            level_left     <= '0;
            limit_left     <= '0;
            level_some     <= 1'b0;
            limit_some     <= 1'b0;
            raise          <= 1'b0;
            q_valid        <= 1'b0;
            r_valid        <= 1'b0;
            r_entries      <= '0;
            open_local     <= 1'b0;
            started        <= 1'b0;
            start_identity <= '0;
            entry_identity <= '0;
            start_taken    <= 1'b0;
            next_taken     <= 1'b0;
            entries        <= '0;
            count          <= '0;
            has_tokens     <= 1'b0;
            end_seen       <= 1'b0;
            stray_end      <= 1'b0;
            abandoned      <= 1'b0;
            result         <= '0;
            error          <= '0;
            next_valid     <= 1'b0;
            next_identity  <= '0;
        end else begin
            abort_pending <= abort_pending | flushing_rings;
            q_valid       <= issue;
            r_valid       <= q_valid;
            r_entries     <= read_data;

            entry_identity <= r_data[47:0];
            start_taken    <= take_start;
            next_taken     <= take_next;
            if (start_taken)
                start_identity <= entry_identity;
            if (next_taken)
                next_identity <= entry_identity;

            case (state)
                // The ring's open bit is read through the one-hot ring in the
                // cycle after SELECT, and a start entry raises the read limit
                // by one when it arrives, so SELECT needs no 24-way choice.
                SELECT: begin
                    if (abort_waiting) begin
                        if (room) begin
                            state    <= ABORT_READ;
                            ring     <= abort_ring;
                            ring_bit <= abort_onehot;
                        end
                    end else if (pick_valid && room) begin
                        state          <= BUILD;
                        ring           <= pick;
                        engine         <= engine_of(pick);
                        engine_bit     <= 4'b0001 << engine_of(pick);
                        slot           <= slot_of(pick);
                        level_left     <= pick_level;
                        limit_left     <= ENTRY_LIMIT;
                        level_some     <= pick_level != '0;
                        limit_some     <= 1'b1;
                        raise          <= 1'b0;
                        open_local     <= 1'b0;
                        build_first    <= 1'b1;
                        later_rings    <= ~(pick_onehot - 24'd1);
                        ring_bit       <= pick_onehot;
                        started        <= 1'b0;
                        entries        <= '0;
                        count          <= '0;
                        has_tokens     <= 1'b0;
                        end_seen       <= 1'b0;
                        stray_end      <= 1'b0;
                        abandoned      <= 1'b0;
                        result         <= '0;
                        error          <= '0;
                        next_valid     <= 1'b0;
                    end
                end

                BUILD: begin
                    build_first <= 1'b0;
                    if (build_first)
                        open_local <= (open & ring_bit) != '0;
                    // The counters keep their nonzero tests as flops, set from
                    // a compare with one that runs beside the read decision.
                    if (issue) begin
                        level_left <= level_left - 7'd1;
                        level_some <= level_left != 7'd1;
                    end
                    if ((flushing_rings & ring_bit) != '0)
                        abandoned <= 1'b1;

                    if (take_next)
                        next_valid <= 1'b1;
                    if (take_start) begin
                        open_local <= 1'b1;
                        started    <= 1'b1;
                    end
                    if (take_tokens) begin
                        entries    <= entries + 5'd1;
                        count      <= count + {5'd0, token_count};
                        has_tokens <= 1'b1;
                    end
                    // A short token entry is the segment's last, so its end
                    // entry is read into the same frame, which keeps every
                    // data frame at 84 tokens. The limit is raised a cycle
                    // after the entry, from a flop, so the entry's kind
                    // drives no enable here, and the build waits for it when
                    // the short entry was the last read.
                    raise <= short_entry || take_start;
                    if (raise && !issue) begin
                        limit_left <= limit_left + 5'd1;
                        limit_some <= 1'b1;
                    end else if (issue && !raise) begin
                        limit_left <= limit_left - 5'd1;
                        limit_some <= limit_left != 5'd1;
                    end
                    if (take_end) begin
                        end_seen  <= open_local;
                        stray_end <= !open_local;
                        result    <= r_data[1:0];
                        error     <= r_data[5:2];
                    end

                    if (!more && !q_valid && !short_entry && !raise)
                        state <= PUBLISH;
                end

                PUBLISH: begin
                    if (!abandoned) begin
                        if (end_seen)
                            open[ring] <= next_valid;
                        else
                            open[ring] <= open_local;
                    end
                    state <= SELECT;
                end

                // The context is read through its register in this cycle. A
                // ring with no open segment needs no abort frame.
                ABORT_READ: begin
                    if ((open & ring_bit) != '0) begin
                        state <= ABORT;
                    end else begin
                        abort_pending <= (abort_pending | flushing_rings) & ~ring_bit;
                        state         <= SELECT;
                    end
                end

                ABORT: begin
                    open[ring]          <= 1'b0;
                    abort_pending[ring] <= 1'b0;
                    state               <= SELECT;
                end

                default: state <= SELECT;
            endcase
        end
    end

endmodule
