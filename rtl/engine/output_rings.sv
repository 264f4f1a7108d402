// Six per-slot token rings in one block RAM, written by the engine and read by the link.
module output_rings (
    // ENGINE DOMAIN
    input  logic             clock,
    input  logic             reset,
    input  logic             token_valid,
    input  logic [2:0]       token_slot,
    input  logic [19:0]      token,
    input  logic             mark_valid,
    input  logic [2:0]       mark_slot,
    input  logic [1:0]       mark_kind,
    input  logic [47:0]      mark_data,
    input  logic             purge,         // from a register
    output logic [5:0]       ring_room,

    // LINK DOMAIN
    input  logic             link_clock,
    input  logic             link_reset,
    output logic [5:0]       frame_ready,
    output logic [5:0][6:0]  ring_level,
    input  logic             read_enable,
    input  logic [2:0]       read_slot,
    output logic [71:0]      read_data,
    output logic [5:0]       flushing
);

    localparam int RINGS = 6;

    localparam logic [1:0] KIND_TOKENS = 2'd0;
    localparam logic [1:0] KIND_START  = 2'd1;
    localparam logic [1:0] KIND_END    = 2'd2;

    typedef logic [6:0] pointer_t;

    function automatic pointer_t to_gray(pointer_t value);
        return value ^ (value >> 1);
    endfunction

    function automatic pointer_t from_gray(pointer_t value);
        pointer_t result;
        result[6] = value[6];
        for (int i = 5; i >= 0; i--)
            result[i] = result[i+1] ^ value[i];
        return result;
    endfunction

    // LINK RESET
    // The link side takes its own registered copy of the link reset, placed
    // beside the rings, as the framer and sender do.
    logic read_reset;

    reset_copy link_reset_copy (.clock(link_clock), .reset_in(link_reset), .reset_out(read_reset));

    // FLUSH
    logic write_busy;
    logic write_clear;
    logic write_far_reset;
    logic read_busy;
    logic read_clear;
    logic read_far_reset;
    logic purge_request;

    flush_handshake flush (
        .write_clock     (clock),
        .write_reset     (reset),
        .write_purge     (purge_request),
        .write_busy      (write_busy),
        .write_clear     (write_clear),
        .write_far_reset (write_far_reset),
        .read_clock      (link_clock),
        .read_reset      (read_reset),
        .read_busy       (read_busy),
        .read_clear      (read_clear),
        .read_far_reset  (read_far_reset)
    );

    // CROSSING SIGNALS
    pointer_t read_gray [RINGS];        // entries read
    pointer_t read_gray_seen [RINGS];

    for (genvar r = 0; r < RINGS; r++) begin : crossing
        sync_bit #(.WIDTH(7)) read_sync (
            .clock(clock), .data_in(read_gray[r]), .data_out(read_gray_seen[r]));
    end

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
    logic [5:0]  end_fields [RINGS];
    logic [RINGS-1:0] start_pending;
    logic [RINGS-1:0] open;             // start taken, end not yet
    logic [RINGS-1:0] cut;              // open segment lost its entries to a flush

    logic write_busy_before;
    wire  flush_start = write_busy && !write_busy_before;

    // PURGE
    // A purge runs one flush from its rise and then cuts every segment that
    // starts while it lasts, so nothing reaches a ring until it falls. The
    // request waits for a flush already under way to end, because a start
    // taken during that flush would otherwise survive.
    logic purging;
    logic purge_before;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            purging       <= 1'b0;
            purge_before  <= 1'b0;
            purge_request <= 1'b0;
        end else begin
            purging       <= purge;
            purge_before  <= purging;
            purge_request <= (purge_request && !flush_start) || (purging && !purge_before);
        end
    end

    // A flush cuts every open segment. The segment's later tokens and its
    // end are dropped, and the link closes it with an abort frame.
    logic [RINGS-1:0] dropping;

    always_comb
        for (int r = 0; r < RINGS; r++)
            dropping[r] = cut[r] || (flush_start && open[r]);

    wire       token_take = in_token_valid && !dropping[in_token_slot];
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
    // and the end for the tokens. A full pack waits at most twelve cycles.
    // The three picks are formed side by side and the grant is registered;
    // the entry is read and registered in the next cycle.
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
    logic [RINGS-1:0] start_pick;
    logic [RINGS-1:0] token_pick;
    logic [RINGS-1:0] end_pick;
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
        start_pick   = round_robin(start_ready, after_last);
        token_pick   = round_robin(tokens_ready, after_last);
        end_pick     = round_robin(end_ready, after_last);
        if (|start_ready) begin
            pick       = start_pick;
            grant_kind = KIND_START;
        end else if (|tokens_ready) begin
            pick       = token_pick;
            grant_kind = KIND_TOKENS;
        end else begin
            pick       = end_pick;
            grant_kind = KIND_END;
        end
        grant      = |(tokens_pending | end_pending | start_pending) && !write_busy;
        grant_ring = '0;
        for (int r = 0; r < RINGS; r++)
            if (pick[r])
                grant_ring = 3'(r);
    end

    // RING STATE
    pointer_t write_pointer [RINGS];

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            write_busy_before <= 1'b1;
            after_last        <= '0;
            tokens_pending    <= '0;
            tokens_bank       <= '0;
            pack_bank         <= '0;
            end_pending       <= '0;
            start_pending     <= '0;
            open              <= '0;
            cut               <= '0;
            for (int r = 0; r < RINGS; r++) begin
                pack_count[r]   <= '0;
                tokens_count[r] <= '0;
            end
        end else begin
            write_busy_before <= write_busy;

            if (flush_start) begin
                cut            <= open;
                tokens_pending <= '0;
                end_pending    <= '0;
                start_pending  <= '0;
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
                start_pending[in_mark_slot] <= !purging;
                open[in_mark_slot]          <= 1'b1;
                cut[in_mark_slot]           <= purging;
            end

            // An end flushes a partial pack ahead of itself.
            if (mark_end) begin
                open[in_mark_slot] <= 1'b0;
                cut[in_mark_slot]  <= 1'b0;
                if (!dropping[in_mark_slot]) begin
                    end_pending[in_mark_slot] <= 1'b1;
                    if (pack_count[in_mark_slot] != 2'd0) begin
                        pack_count[in_mark_slot]     <= '0;
                        pack_bank[in_mark_slot]      <= !pack_bank[in_mark_slot];
                        tokens_pending[in_mark_slot] <= 1'b1;
                        tokens_bank[in_mark_slot]    <= pack_bank[in_mark_slot];
                        tokens_count[in_mark_slot]   <= pack_count[in_mark_slot];
                    end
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
    logic        memory_write;
    logic [8:0]  memory_write_address;
    logic [71:0] memory_write_data;
    logic [71:0] entry;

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
    end

    wire [3:0] read_address = {granted_tokens[2], granted_ring};

    always_comb begin
        case (granted_kind)
            KIND_TOKENS: entry = {KIND_TOKENS, granted_tokens[1:0], 8'h00,
                                  column2[read_address], column1[read_address], column0[read_address]};
            KIND_END:    entry = {KIND_END, 64'h0, end_fields[granted_ring]};
            default:     entry = {KIND_START, 22'h0, start_fields[granted_ring]};
        endcase
    end

    always_ff @(posedge clock) begin
        memory_write_address <= {granted_ring, write_pointer[granted_ring][5:0]};
        memory_write_data    <= entry;
    end

    // FRAME CUTS
    // The write side marks where each frame of a ring ends, so the link
    // reads exactly one frame at a time and never waits for an entry's kind.
    // A frame ends after an end entry, or after its 28th tokens entry when
    // that entry is full. A short 28th entry is the segment's last, so its
    // end joins the frame. The length of each finished frame goes into a
    // small memory of its ring, indexed by the frame count, and the count
    // crosses as a Gray code one cycle after the length is written.
    logic [4:0] frame_entries  [RINGS];
    logic [4:0] frame_tokens   [RINGS];
    pointer_t   frames_written [RINGS];
    pointer_t   frames_gray    [RINGS];     // frames finished
    pointer_t   frames_gray_seen [RINGS];
    logic       cut_write;
    logic [2:0] cut_ring;
    logic [4:0] cut_length;
    logic [4:0] cut_index;

    wire [2:0] write_ring    = memory_write_address[8:6];
    wire [1:0] write_kind    = memory_write_data[71:70];
    wire [4:0] entries_after = frame_entries[write_ring] + 5'd1;
    wire [4:0] tokens_after  = frame_tokens[write_ring] + 5'(write_kind == KIND_TOKENS);
    wire       frame_closes  = write_kind == KIND_END
                            || (write_kind == KIND_TOKENS && tokens_after == 5'd28 && memory_write_data[69:68] == 2'd3);

    always_ff @(posedge clock) begin
        cut_write  <= memory_write && frame_closes;
        cut_ring   <= write_ring;
        cut_length <= entries_after;
        cut_index  <= frames_written[write_ring][4:0];

        for (int r = 0; r < RINGS; r++) begin
            if (write_clear) begin
                write_pointer[r]  <= '0;
                frame_entries[r]  <= '0;
                frame_tokens[r]   <= '0;
                frames_written[r] <= '0;
                frames_gray[r]    <= '0;
            end else begin
                if (granted && granted_ring == 3'(r))
                    write_pointer[r] <= write_pointer[r] + 1'b1;
                if (memory_write && write_ring == 3'(r)) begin
                    frame_entries[r] <= frame_closes ? 5'd0 : entries_after;
                    frame_tokens[r]  <= frame_closes ? 5'd0 : tokens_after;
                end
                if (cut_write && cut_ring == 3'(r))
                    frames_written[r] <= frames_written[r] + 1'b1;
                frames_gray[r] <= to_gray(frames_written[r]);
            end
        end
    end

    // A ring holds at most 32 finished frames, because every frame but a
    // segment's empty last one has two entries or more and such a frame
    // follows a frame of 28 entries or more.
    logic [4:0] length_now  [RINGS];
    pointer_t   frames_read [RINGS];

    for (genvar r = 0; r < RINGS; r++) begin : lengths
        logic [4:0] memory [32];

        always_ff @(posedge clock)
            if (cut_write && cut_ring == 3'(r))
                memory[cut_index] <= cut_length;

        assign length_now[r] = memory[frames_read[r][4:0]];

        sync_bit #(.WIDTH(7)) frames_sync (
            .clock(link_clock), .data_in(frames_gray[r]), .data_out(frames_gray_seen[r]));
    end

    // ROOM
    // A ring has room while it can take what one more turn of its slot can
    // bring: a partial pack, an end and the next start. A waiting start
    // counts as an entry. A ring with a mark on its way or an end waiting
    // gets no turns, so the next segment's start never overtakes the end.
    // A mark on its way is gone into the pending flags before the slot's
    // next turn reads ring_room, so only the waiting end costs turns.
    // ring_room is registered, so it holds one entry back for a token that
    // is on the input in the cycle it is formed.
    //
    // The test is written level + terms <= 60, with the five one-bit terms
    // compared through a table rather than added, which keeps a chain of
    // adders out of the path.
    pointer_t read_pointer_seen [RINGS];

    always_ff @(posedge clock)
        for (int r = 0; r < RINGS; r++)
            read_pointer_seen[r] <= from_gray(read_gray_seen[r]);

    function automatic logic [31:0] at_most(int limit);
        logic [31:0] result;
        for (int value = 0; value < 32; value++) begin
            int ones;
            ones = 0;
            for (int bit_index = 0; bit_index < 5; bit_index++)
                ones += (value >> bit_index) & 1;
            result[value] = ones <= limit;
        end
        return result;
    endfunction

    localparam logic [31:0] AT_MOST_0 = at_most(0);
    localparam logic [31:0] AT_MOST_1 = at_most(1);
    localparam logic [31:0] AT_MOST_2 = at_most(2);
    localparam logic [31:0] AT_MOST_3 = at_most(3);
    localparam logic [31:0] AT_MOST_4 = at_most(4);

    // ring_room also falls as the link reset asserts, ahead of the flush
    // that the reset starts.
    wire room_reset = reset || write_far_reset;

    always_ff @(posedge clock or posedge room_reset) begin
        if (room_reset) begin
            ring_room <= '0;
        end else begin
            for (int r = 0; r < RINGS; r++) begin
                pointer_t   level;
                logic [4:0] terms;
                logic       fits;
                level = write_pointer[r] - read_pointer_seen[r];
                terms = {tokens_pending[r], pack_count[r] != 2'd0, in_token_valid && in_token_slot == 3'(r),
                         granted && granted_ring == 3'(r), start_pending[r]};
                case (level[2:0])       // 56 to 60 in the low bits as 0 to 4
                    3'd0:    fits = AT_MOST_4[terms];
                    3'd1:    fits = AT_MOST_3[terms];
                    3'd2:    fits = AT_MOST_2[terms];
                    3'd3:    fits = AT_MOST_1[terms];
                    3'd4:    fits = AT_MOST_0[terms];
                    default: fits = 1'b0;
                endcase
                ring_room[r] <= !write_busy && (level <= 7'd55 || (level <= 7'd60 && fits)) && !end_pending[r]
                             && !(in_mark_valid && in_mark_slot == 3'(r))
                             && !(mark_valid && mark_slot == 3'(r));
            end
        end
    end

    // MEMORY
    // Four 1024x18 block RAMs, written on the engine clock and read on the
    // link clock. The read leaves through the block's output register, which
    // synthesis does not infer, so the blocks are instantiated. The entry is
    // on read_data three link cycles after read_enable, in simulation too.
    logic        read_go;
    logic [8:0]  link_address;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [71:0] memory_read_data;      // bit 67 is zero in every entry
    /* verilator lint_on UNUSEDSIGNAL */

`ifdef SYNTHESIS
    for (genvar part = 0; part < 4; part++) begin : memory_block
        wire [17:0] write_word = memory_write_data[18*part +: 18];
        wire [17:0] read_word;

        DP16KD #(
            .DATA_WIDTH_A(18), .DATA_WIDTH_B(18),
            .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
            .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
            .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
            .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
            .GSR("DISABLED")
        ) ram (
            .CLKA(clock), .WEA(1'b1), .CEA(memory_write), .OCEA(1'b1), .RSTA(1'b0),
            .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
            .ADA0(1'b1),
            .ADA1(1'b1),
            .ADA2(1'b0),
            .ADA3(1'b0),
            .ADA4(memory_write_address[0]),
            .ADA5(memory_write_address[1]),
            .ADA6(memory_write_address[2]),
            .ADA7(memory_write_address[3]),
            .ADA8(memory_write_address[4]),
            .ADA9(memory_write_address[5]),
            .ADA10(memory_write_address[6]),
            .ADA11(memory_write_address[7]),
            .ADA12(memory_write_address[8]),
            .ADA13(1'b0),
            .DIA0(write_word[0]),
            .DIA1(write_word[1]),
            .DIA2(write_word[2]),
            .DIA3(write_word[3]),
            .DIA4(write_word[4]),
            .DIA5(write_word[5]),
            .DIA6(write_word[6]),
            .DIA7(write_word[7]),
            .DIA8(write_word[8]),
            .DIA9(write_word[9]),
            .DIA10(write_word[10]),
            .DIA11(write_word[11]),
            .DIA12(write_word[12]),
            .DIA13(write_word[13]),
            .DIA14(write_word[14]),
            .DIA15(write_word[15]),
            .DIA16(write_word[16]),
            .DIA17(write_word[17]),
            .DIB0(1'b0),
            .DIB1(1'b0),
            .DIB2(1'b0),
            .DIB3(1'b0),
            .DIB4(1'b0),
            .DIB5(1'b0),
            .DIB6(1'b0),
            .DIB7(1'b0),
            .DIB8(1'b0),
            .DIB9(1'b0),
            .DIB10(1'b0),
            .DIB11(1'b0),
            .DIB12(1'b0),
            .DIB13(1'b0),
            .DIB14(1'b0),
            .DIB15(1'b0),
            .DIB16(1'b0),
            .DIB17(1'b0),
            .CLKB(link_clock), .WEB(1'b0), .CEB(read_go), .OCEB(1'b1), .RSTB(1'b0),
            .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
            .ADB0(1'b0),
            .ADB1(1'b0),
            .ADB2(1'b0),
            .ADB3(1'b0),
            .ADB4(link_address[0]),
            .ADB5(link_address[1]),
            .ADB6(link_address[2]),
            .ADB7(link_address[3]),
            .ADB8(link_address[4]),
            .ADB9(link_address[5]),
            .ADB10(link_address[6]),
            .ADB11(link_address[7]),
            .ADB12(link_address[8]),
            .ADB13(1'b0),
            .DOB0(read_word[0]),
            .DOB1(read_word[1]),
            .DOB2(read_word[2]),
            .DOB3(read_word[3]),
            .DOB4(read_word[4]),
            .DOB5(read_word[5]),
            .DOB6(read_word[6]),
            .DOB7(read_word[7]),
            .DOB8(read_word[8]),
            .DOB9(read_word[9]),
            .DOB10(read_word[10]),
            .DOB11(read_word[11]),
            .DOB12(read_word[12]),
            .DOB13(read_word[13]),
            .DOB14(read_word[14]),
            .DOB15(read_word[15]),
            .DOB16(read_word[16]),
            .DOB17(read_word[17])
        );

        assign memory_read_data[18*part +: 18] = read_word;
    end
`else
    logic [71:0] memory [512];
    logic [71:0] memory_latch;

    always_ff @(posedge clock)
        if (memory_write)
            memory[memory_write_address] <= memory_write_data;

    always_ff @(posedge link_clock) begin
        if (read_go)
            memory_latch <= memory[link_address];
        memory_read_data <= memory_latch;
    end
`endif

    // LINK SIDE
    // read_enable and read_slot come from a framer register and are
    // registered again here, and every status output leaves from a register,
    // so each signal to and from the framer crosses the distance between
    // two flip-flops. The framer reads one frame per run of read_enable,
    // exactly as many entries as ring_level gave, and leaves at least one
    // idle cycle between runs.
    //
    // A run that meets a flush reads nothing more until read_enable falls,
    // because the ring it was reading has been cleared. Each entry not read
    // returns with bit 67 set, which is zero in every entry written.
    logic             request;
    logic             request_valid;    // request of one of the six rings
    logic [RINGS-1:0] request_ring;     // one-hot
    logic [2:0]       request_slot;
    logic             run_cut;
    logic [1:0]       dropped;

    // A read is allowed by a register formed a cycle ahead from the flush
    // state, so the pointer enables start at local flops. It misses only the
    // first cycle of a flush, whose read still finds the ring whole, because
    // the write side clears it only after the echo. The rest of that run is
    // cut.
    logic may_read;

    // flushing leaves through a register, so a reader may still see it high
    // two cycles after read_busy falls. A read set up from it then is not
    // made either. frame_ready stays low as long, which also gives the frame
    // count, cleared in several bits at once by the flush, time to settle
    // through its synchronizer and register.
    logic [1:0] busy_before;

    always_ff @(posedge link_clock or posedge read_reset) begin
        if (read_reset) begin
            request       <= 1'b0;
            request_valid <= 1'b0;
            request_ring  <= '0;
            run_cut       <= 1'b0;
            dropped       <= '0;
            may_read      <= 1'b0;
            busy_before   <= '1;
        end else begin
            request       <= read_enable;
            request_valid <= read_enable && read_slot < 3'd6;
            for (int r = 0; r < RINGS; r++)
                request_ring[r] <= read_enable && read_slot == 3'(r);
            run_cut       <= request && (run_cut || read_busy);
            dropped       <= {dropped[0], request && !read_go};
            may_read      <= !read_busy && !busy_before[0] && !(request && run_cut);
            busy_before   <= {busy_before[0], read_busy};
        end
    end

    always_ff @(posedge link_clock)
        request_slot <= read_slot;

    pointer_t read_pointer [RINGS];
    pointer_t frames_seen  [RINGS];
    logic [4:0] frame_left;             // reads left in the frame being read

    always_ff @(posedge link_clock)
        for (int r = 0; r < RINGS; r++)
            frames_seen[r] <= from_gray(frames_gray_seen[r]);

    assign read_go      = request_valid && may_read;
    assign link_address = {request_slot, read_pointer[request_slot][5:0]};

    // One-entry frames and the last read of a frame are flagged in registers
    // beside ring_level and frame_left, so the frame's end needs no compare.
    logic [RINGS-1:0] length_one;
    logic             left_zero;
    logic             left_one;

    wire [4:0] slot_length = ring_level[request_slot][4:0];

    // The clear is registered beside the pointers and drives their
    // synchronous resets only, never an enable. It then acts a cycle late,
    // which read_busy covers, since it falls a cycle after read_clear. The
    // engine side may see the echo of the flush before the cleared read
    // pointers, which only holds ring_room low for longer.
    logic clear_local;

    always_ff @(posedge link_clock)
        clear_local <= read_clear;

    // The end of a frame is registered for each ring before it moves the
    // ring's count of frames read, which keeps the length compare out of the
    // counters' enables. The status then counts a read a cycle later.
    logic [RINGS-1:0] frame_end;

    always_ff @(posedge link_clock) begin
        for (int r = 0; r < RINGS; r++) begin
            frame_end[r] <= request_ring[r] && may_read && (left_zero ? length_one[r] : left_one);

            if (clear_local) begin
                read_pointer[r] <= '0;
                read_gray[r]    <= '0;
                frames_read[r]  <= '0;
            end else begin
                if (request_ring[r] && may_read) begin
                    read_pointer[r] <= read_pointer[r] + 1'b1;
                    read_gray[r]    <= to_gray(read_pointer[r] + 1'b1);
                end
                if (frame_end[r])
                    frames_read[r] <= frames_read[r] + 1'b1;
            end
        end

        if (clear_local) begin
            frame_left <= '0;
            left_zero  <= 1'b1;
            left_one   <= 1'b0;
        end else if (read_go) begin
            frame_left <= left_zero ? slot_length - 5'd1 : frame_left - 5'd1;
            left_zero  <= left_zero ? length_one[request_slot] : left_one;
            left_one   <= left_zero ? slot_length == 5'd2 : frame_left == 5'd2;
        end
    end

    // STATUS
    // ring_level gives the entries of the ring's oldest finished frame, and
    // frame_ready is high while there is such a frame. Both count a read
    // three cycles after it reaches the ring.
    logic [RINGS-1:0] frame_ok;

    always_comb
        for (int r = 0; r < RINGS; r++)
            frame_ok[r] = !read_busy && busy_before == '0 && frames_seen[r] != frames_read[r];

    // frame_ready also falls as the engine reset asserts, ahead of the flush
    // that the reset starts. ring_level and length_one keep the link reset
    // alone, because a read run that starts in that window still takes its
    // length from them, and the flush then cuts the run.
    always_ff @(posedge link_clock or posedge read_reset) begin
        if (read_reset) begin
            flushing   <= '1;               // a link reset starts a flush
            length_one <= '0;
            for (int r = 0; r < RINGS; r++)
                ring_level[r] <= '0;
        end else begin
            flushing <= {RINGS{read_busy}};
            for (int r = 0; r < RINGS; r++) begin
                ring_level[r] <= frame_ok[r] ? {2'd0, length_now[r]} : 7'd0;
                length_one[r] <= frame_ok[r] && length_now[r] == 5'd1;
            end
        end
    end

    wire status_reset = read_reset || read_far_reset;

    always_ff @(posedge link_clock or posedge status_reset) begin
        if (status_reset)
            frame_ready <= '0;
        else
            frame_ready <= frame_ok;
    end

    assign read_data = {memory_read_data[71:68], dropped[1], memory_read_data[66:0]};

endmodule
