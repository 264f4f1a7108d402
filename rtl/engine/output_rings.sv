// Six per-slot token rings in one block RAM, cut into frames for the frame mover.
module output_rings (
    input  logic             clock,
    input  logic             reset,

    // LOOP
    input  logic             token_valid,
    input  logic [2:0]       token_slot,
    input  logic [19:0]      token,
    input  logic             mark_valid,
    input  logic [2:0]       mark_slot,
    input  logic [1:0]       mark_kind,
    input  logic [47:0]      mark_data,
    output logic [5:0]       ring_room,

    // FLUSH
    input  logic             purge,             // from a register
    input  logic             frame_flushing,    // from the frame FIFO's write side
    output logic             flush_hold,        // the mover takes no frame
    output logic             flush_boundary,    // every frame finished so far is flushed

    // FRAME RECORDS
    output logic [5:0][4:0]  frames_written,
    input  logic [5:0][3:0]  record_index,
    output logic [5:0][20:0] records,           // {error, result, cut, last, start, tokens, entries}

    // MOVER READ PORT
    input  logic [8:0]       read_address,
    output logic [71:0]      read_entry,        // the cycle after read_address
    input  logic             release_valid,
    input  logic [2:0]       release_ring,
    input  logic [4:0]       release_entries,
    input  logic             release_last,
    input  logic [5:0][1:0]  aborts_waiting
);

    localparam int RINGS = 6;
    localparam int RING_ENTRIES = 85;
    localparam int ROOM_LIMIT   = 81;           // entries, with the turn's own terms
    localparam int FRAMES_LIMIT = 9;            // finished frames, of 16 records

    localparam logic [1:0] KIND_TOKENS = 2'd0;
    localparam logic [1:0] KIND_START  = 2'd1;
    localparam logic [1:0] KIND_END    = 2'd2;

    function automatic logic [8:0] ring_base(int ring);
        return 9'(RING_ENTRIES * ring);
    endfunction

    function automatic logic [8:0] ring_last(int ring);
        return 9'(RING_ENTRIES * ring + RING_ENTRIES - 1);
    endfunction

    // INPUT REGISTERS
    logic        in_token_valid;
    logic [2:0]  in_token_slot;
    logic [19:0] in_token;
    logic        in_mark_valid;
    logic [2:0]  in_mark_slot;
    logic [1:0]  in_mark_kind;
    logic [47:0] in_mark_data;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            in_token_valid <= 1'b0;
            in_mark_valid  <= 1'b0;
        end else begin
            in_token_valid <= token_valid;
            in_mark_valid  <= mark_valid && (mark_kind == KIND_START || mark_kind == KIND_END);
        end
    end

    always_ff @(posedge clock) begin
        in_token_slot <= token_slot;
        in_token      <= token;
        in_mark_slot  <= mark_slot;
        in_mark_kind  <= mark_kind;
        in_mark_data  <= mark_data;
    end

    // FLUSH EVENTS
    // A purge and the frame FIFO's flush each start one flush at their rise.
    // Grants stop in the flush's first cycle, and the boundary is taken four
    // cycles later, once every entry granted before the flush has been
    // written and its frame, if it closed, counted.
    logic       purging;
    logic       purge_before;
    logic       flushing_seen;
    logic       flushing_before;
    logic [2:0] hold_timer;

    wire flush_start = (purging && !purge_before) || (flushing_seen && !flushing_before);

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            purging         <= 1'b0;
            purge_before    <= 1'b0;
            flushing_seen   <= 1'b0;
            flushing_before <= 1'b0;
            hold_timer      <= '0;
            flush_boundary  <= 1'b0;
        end else begin
            purging         <= purge;
            purge_before    <= purging;
            flushing_seen   <= frame_flushing;
            flushing_before <= flushing_seen;
            hold_timer      <= flush_start ? 3'd4 : hold_timer - 3'(hold_timer != 3'd0);
            flush_boundary  <= hold_timer == 3'd2;
        end
    end

    assign flush_hold = flush_start || hold_timer != 3'd0;

    // PACKING
    // Tokens of a pack and the fields of a pending start entry sit in small
    // distributed RAMs indexed by ring, so the entry for the ring being
    // written is a RAM read rather than a wide multiplexer. Each ring packs
    // into two banks in turn, so a full pack waiting for the write port is
    // never overwritten by the next one.
    logic [19:0] column0 [16];
    logic [19:0] column1 [16];
    logic [19:0] column2 [16];
    logic [47:0] start_fields [8];

    logic [1:0]  pack_count [RINGS];
    logic [RINGS-1:0] pack_bank;
    logic [RINGS-1:0] tokens_pending;
    logic [RINGS-1:0] tokens_bank;
    logic [1:0]  tokens_count [RINGS];
    logic [RINGS-1:0] end_pending;
    logic [RINGS-1:0] end_cut;
    logic [5:0]  end_fields [RINGS];
    logic [RINGS-1:0] start_pending;
    logic [RINGS-1:0] open;             // start taken, end not yet
    logic [RINGS-1:0] cut;              // open segment drops its tokens

    // A flush cuts every open segment. Its later tokens are dropped, and its
    // start and end entries are still written, the end marked cut, so the
    // mover closes it with an abort frame. A segment that starts while the
    // purge is high is cut at its start.
    logic [RINGS-1:0] dropping;

    always_comb
        for (int r = 0; r < RINGS; r++)
            dropping[r] = cut[r] || (flush_start && open[r]);

    wire       token_take  = in_token_valid && !dropping[in_token_slot];
    wire [1:0] token_place = pack_count[in_token_slot];
    wire       mark_start  = in_mark_valid && in_mark_kind == KIND_START;
    wire       mark_end    = in_mark_valid && in_mark_kind == KIND_END;

    wire [3:0] token_address = {pack_bank[in_token_slot], in_token_slot};

    always_ff @(posedge clock) begin
        if (token_take && token_place == 2'd0) column0[token_address] <= in_token;
        if (token_take && token_place == 2'd1) column1[token_address] <= in_token;
        if (token_take && token_place == 2'd2) column2[token_address] <= in_token;
        if (mark_start) start_fields[in_mark_slot] <= in_mark_data;
    end

    // WRITE ARBITER
    // Start entries go first, then tokens entries, then end entries, each
    // round-robin, so a slot's first turns after its start do not wait for
    // the write port. A ring's own entries still leave in order. While its
    // end waits, every tokens entry of the ring is older than its start, and
    // otherwise every tokens entry is newer, so the start waits for the end
    // and the end for the tokens. The grant is registered and the entry is
    // read and registered in the next cycle.
    function automatic logic [RINGS-1:0] first_one(logic [RINGS-1:0] value);
        logic [RINGS-1:0] result;
        logic             seen;
        seen = 1'b0;
        for (int r = 0; r < RINGS; r++) begin
            result[r] = value[r] && !seen;
            seen      = seen || value[r];
        end
        return result;
    endfunction

    function automatic logic [RINGS-1:0] round_robin(logic [RINGS-1:0] value, logic [RINGS-1:0] after);
        return |(value & after) ? first_one(value & after) : first_one(value);
    endfunction

    logic [RINGS-1:0] after_last;       // rings after the last one granted
    logic [RINGS-1:0] pick;             // one-hot
    logic             grant;
    logic [2:0]       grant_ring;
    logic [1:0]       grant_kind;
    logic [RINGS-1:0] start_ready;
    logic [RINGS-1:0] tokens_ready;
    logic [RINGS-1:0] end_ready;

    always_comb begin
        start_ready  = start_pending & ~end_pending;
        tokens_ready = tokens_pending & (end_pending | ~start_pending);
        end_ready    = end_pending & ~tokens_pending;
        if (|start_ready) begin
            pick       = round_robin(start_ready, after_last);
            grant_kind = KIND_START;
        end else if (|tokens_ready) begin
            pick       = round_robin(tokens_ready, after_last);
            grant_kind = KIND_TOKENS;
        end else begin
            pick       = round_robin(end_ready, after_last);
            grant_kind = KIND_END;
        end
        grant      = |(tokens_pending | end_pending | start_pending) && !flush_start;
        grant_ring = '0;
        for (int r = 0; r < RINGS; r++)
            if (pick[r])
                grant_ring = 3'(r);
    end

    // RING STATE
    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            after_last     <= '0;
            tokens_pending <= '0;
            tokens_bank    <= '0;
            pack_bank      <= '0;
            end_pending    <= '0;
            end_cut        <= '0;
            start_pending  <= '0;
            open           <= '0;
            cut            <= '0;
            for (int r = 0; r < RINGS; r++) begin
                pack_count[r]   <= '0;
                tokens_count[r] <= '0;
            end
        end else begin
            if (flush_start) begin
                cut            <= open;
                end_cut        <= end_cut | end_pending;
                tokens_pending <= '0;
                for (int r = 0; r < RINGS; r++)
                    pack_count[r] <= '0;
            end

            if (grant) begin
                for (int r = 0; r < RINGS; r++)
                    after_last[r] <= r > 0 && |(pick & ((RINGS)'(1) << r) - 1'b1);
                case (grant_kind)
                    KIND_TOKENS: tokens_pending <= tokens_pending & ~pick;
                    KIND_END:    end_pending    <= end_pending & ~pick;
                    default:     start_pending  <= start_pending & ~pick;
                endcase
            end

            if (token_take) begin
                if (token_place == 2'd2) begin
                    pack_count[in_token_slot]     <= '0;
                    pack_bank[in_token_slot]      <= !pack_bank[in_token_slot];
                    tokens_pending[in_token_slot] <= 1'b1;
                    tokens_bank[in_token_slot]    <= pack_bank[in_token_slot];
                    tokens_count[in_token_slot]   <= 2'd3;
                end else begin
                    pack_count[in_token_slot] <= token_place + 2'd1;
                end
            end

            if (mark_start) begin
                start_pending[in_mark_slot] <= 1'b1;
                open[in_mark_slot]          <= 1'b1;
                cut[in_mark_slot]           <= purging;
            end

            // An end flushes a partial pack ahead of itself.
            if (mark_end) begin
                open[in_mark_slot]        <= 1'b0;
                cut[in_mark_slot]         <= 1'b0;
                end_pending[in_mark_slot] <= 1'b1;
                end_cut[in_mark_slot]     <= dropping[in_mark_slot];
                if (!dropping[in_mark_slot] && pack_count[in_mark_slot] != 2'd0) begin
                    pack_count[in_mark_slot]     <= '0;
                    pack_bank[in_mark_slot]      <= !pack_bank[in_mark_slot];
                    tokens_pending[in_mark_slot] <= 1'b1;
                    tokens_bank[in_mark_slot]    <= pack_bank[in_mark_slot];
                    tokens_count[in_mark_slot]   <= pack_count[in_mark_slot];
                end
            end
        end
    end

    always_ff @(posedge clock) begin
        if (mark_end)
            end_fields[in_mark_slot] <= in_mark_data[5:0];
    end

    // WRITE PORT
    logic        granted;
    logic [2:0]  granted_ring;
    logic [1:0]  granted_kind;
    logic [2:0]  granted_tokens;        // bank and count of a tokens entry
    logic        granted_cut;
    logic        memory_write;
    logic [2:0]  memory_write_ring;
    logic [8:0]  memory_write_address;
    logic [71:0] memory_write_data;
    logic [71:0] entry;
    logic [8:0]  write_address [RINGS];

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            granted      <= 1'b0;
            memory_write <= 1'b0;
        end else begin
            granted      <= grant;
            memory_write <= granted;
        end
    end

    always_ff @(posedge clock) begin
        granted_ring   <= grant_ring;
        granted_kind   <= grant_kind;
        granted_tokens <= {tokens_bank[grant_ring], tokens_count[grant_ring]};
        granted_cut    <= end_cut[grant_ring];
    end

    wire [3:0] column_address = {granted_tokens[2], granted_ring};

    // Token places past a short entry's count are zeroed here, so the mover
    // copies tokens entries as they are.
    always_comb begin
        case (granted_kind)
            KIND_TOKENS: entry = {KIND_TOKENS, granted_tokens[1:0], 8'h00,
                                  granted_tokens[1:0] == 2'd3 ? column2[column_address] : 20'd0,
                                  granted_tokens[1] ? column1[column_address] : 20'd0,
                                  column0[column_address]};
            KIND_END:    entry = {KIND_END, 63'h0, granted_cut, end_fields[granted_ring]};
            default:     entry = {KIND_START, 22'h0, start_fields[granted_ring]};
        endcase
    end

    always_ff @(posedge clock) begin
        memory_write_ring    <= granted_ring;
        memory_write_address <= write_address[granted_ring];
        memory_write_data    <= entry;
    end

    // MEMORY
    logic [71:0] memory [512];

    always_ff @(posedge clock) begin
        if (memory_write)
            memory[memory_write_address] <= memory_write_data;
        read_entry <= memory[read_address];
    end

    // FRAME CUTS
    // A frame ends after an end entry, or after its 28th tokens entry when
    // that entry is full. A short 28th entry is the segment's last, so its
    // end joins the frame. Each finished frame leaves a record in a 16-entry
    // distributed RAM of its ring, written a cycle after the frame's last
    // entry, and the ring's frame count moves on the same edge.
    typedef struct packed {
        logic [3:0] error;
        logic [1:0] result;
        logic       cut;
        logic       last;
        logic       start;
        logic [6:0] tokens;
        logic [4:0] entries;
    } record_t;

    logic [4:0] frame_entries [RINGS];
    logic [4:0] frame_full    [RINGS];      // tokens entries so far
    logic [6:0] frame_tokens  [RINGS];
    logic [RINGS-1:0] frame_start;
    logic       cut_write;
    logic [2:0] cut_ring;
    record_t    cut_record;

    wire [2:0] write_ring    = memory_write_ring;
    wire [1:0] write_kind    = memory_write_data[71:70];
    wire [1:0] write_count   = memory_write_data[69:68];
    wire [4:0] entries_after = frame_entries[write_ring] + 5'd1;
    wire [4:0] full_after    = frame_full[write_ring] + 5'(write_kind == KIND_TOKENS);
    wire [6:0] tokens_after  = frame_tokens[write_ring] + (write_kind == KIND_TOKENS ? 7'(write_count) : 7'd0);
    wire       start_after   = frame_entries[write_ring] == 5'd0 ? write_kind == KIND_START : frame_start[write_ring];
    wire       frame_closes  = write_kind == KIND_END
                            || (write_kind == KIND_TOKENS && full_after == 5'd28 && write_count == 2'd3);

    always_ff @(posedge clock) begin
        cut_ring           <= write_ring;
        cut_record.entries <= entries_after;
        cut_record.tokens  <= tokens_after;
        cut_record.start   <= start_after;
        cut_record.last    <= write_kind == KIND_END;
        cut_record.cut     <= write_kind == KIND_END && memory_write_data[6];
        cut_record.result  <= write_kind == KIND_END ? memory_write_data[1:0] : 2'd0;
        cut_record.error   <= write_kind == KIND_END ? memory_write_data[5:2] : 4'd0;
    end

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            cut_write   <= 1'b0;
            frame_start <= '0;
            for (int r = 0; r < RINGS; r++) begin
                frame_entries[r]  <= '0;
                frame_full[r]     <= '0;
                frame_tokens[r]   <= '0;
                frames_written[r] <= '0;
            end
        end else begin
            cut_write <= memory_write && frame_closes;
            if (memory_write) begin
                frame_entries[write_ring] <= frame_closes ? 5'd0 : entries_after;
                frame_full[write_ring]    <= frame_closes ? 5'd0 : full_after;
                frame_tokens[write_ring]  <= frame_closes ? 7'd0 : tokens_after;
                frame_start[write_ring]   <= start_after;
            end
            if (cut_write)
                frames_written[cut_ring] <= frames_written[cut_ring] + 5'd1;
        end
    end

    for (genvar r = 0; r < RINGS; r++) begin : frame_records
        record_t memory_records [16];

        always_ff @(posedge clock)
            if (cut_write && cut_ring == 3'(r))
                memory_records[frames_written[r][3:0]] <= cut_record;

        assign records[r] = memory_records[record_index[r]];
    end

    // LEVELS
    // A ring's level counts every entry granted a cycle ago or earlier and
    // not yet released by the mover, and its frames held every finished
    // frame not yet released. Its ends held count the segment ends taken and
    // not yet released. A release is registered on arrival, so the counts
    // give space back a cycle late.
    logic [6:0] level [RINGS];
    logic [4:0] frames_released [RINGS];
    logic [2:0] ends_held [RINGS];
    logic       released;
    logic [2:0] released_ring;
    logic [4:0] released_entries;
    logic       released_last;

    always_ff @(posedge clock) begin
        released_ring    <= release_ring;
        released_entries <= release_entries;
        released_last    <= release_last;
    end

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            released <= 1'b0;
            for (int r = 0; r < RINGS; r++) begin
                level[r]           <= '0;
                frames_released[r] <= '0;
                ends_held[r]       <= '0;
                write_address[r]   <= ring_base(r);
            end
        end else begin
            released <= release_valid;
            for (int r = 0; r < RINGS; r++) begin
                automatic logic granted_here = granted && granted_ring == 3'(r);
                automatic logic release_here = released && released_ring == 3'(r);
                level[r] <= level[r] + 7'(granted_here) - (release_here ? 7'(released_entries) : 7'd0);
                if (release_here)
                    frames_released[r] <= frames_released[r] + 5'd1;
                ends_held[r] <= ends_held[r] + 3'(mark_end && in_mark_slot == 3'(r))
                              - 3'(release_here && released_last);
                if (granted_here)
                    write_address[r] <= write_address[r] == ring_last(r) ? ring_base(r) : write_address[r] + 9'd1;
            end
        end
    end

    // ROOM
    // A ring has room while it can take what one more turn of its slot can
    // bring: a partial pack, an end and the next start. A waiting start
    // counts as an entry. A ring with a mark on its way or an end waiting
    // gets no turns, so the next segment's start never overtakes the end.
    // ring_room is registered, so it holds one entry back for a token that
    // is on the input in the cycle it is formed. The frame limit keeps the
    // ring's 16 records from filling, because every entry still to be
    // written can close a frame.
    //
    // Outside a purge a ring also has room only while at most one of its
    // segments owes a last or abort frame, counting the mover's queued
    // aborts. A flush can then always move every such frame of the ring
    // into the mover's abort queue of two without FIFO room, so a slot that
    // faces a full ring gets its turns again during a purge with the link
    // held still. During the purge the rule is dropped, because every
    // segment is cut and adds only its start and end entries, and the ends
    // that find the queue full wait in the ring.
    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            ring_room <= '0;
        end else begin
            for (int r = 0; r < RINGS; r++) begin
                automatic logic [2:0] terms = 3'(tokens_pending[r]) + 3'(pack_count[r] != 2'd0)
                                            + 3'(in_token_valid && in_token_slot == 3'(r))
                                            + 3'(granted && granted_ring == 3'(r)) + 3'(start_pending[r]);
                automatic logic [4:0] held = frames_written[r] - frames_released[r];
                ring_room[r] <= !flush_hold && level[r] + 7'(terms) <= 7'(ROOM_LIMIT)
                             && held <= 5'(FRAMES_LIMIT) && !end_pending[r]
                             && (3'(ends_held[r]) + 3'(aborts_waiting[r]) <= 3'd1 || purging)
                             && !(in_mark_valid && in_mark_slot == 3'(r))
                             && !(mark_valid && mark_slot == 3'(r));
            end
        end
    end

endmodule
