// Self-checking testbench of the output path: rings, movers and frame FIFOs, read by link_core or by a reader model.
module tb_output_path #(
    parameter bit LINK = 1              // 0: a reader model takes the FIFOs' read sides
);

    import link_types::*;

    localparam logic [1:0] KIND_RESET = 2'd3;

    // TEST SETTINGS (plusargs)
    int unsigned seed          = 1;
    int          engines       = 4;     // engines whose slots write, 1 to 4
    int          segments_each = 12;    // segments a slot
    int          max_tokens    = 700;
    int          bubble_rate   = 5;     // percent of token turns that emit nothing
    int          stall_rate    = 0;     // per mille of turns that start a stall of a slot
    int          stall_turns   = 200;
    int          pause_max     = 40;    // turns between a slot's segments, 1 to this
    int          sweep_lengths = 0;     // 1: segment n has n mod 255 tokens
    real         engine_period = 11.1107;
    real         link_period   = 6.66723;
    int          limit_cycles  = 2000000;
    string       frame_file    = "";
    string       entry_file    = "";
    string       segment_file  = "";
    int          fixed_count   = -1;    // every segment this long
    int          other_count   = -1;    // with fixed, every second segment of a slot this long
    int          engine_reset_at = -1;  // link cycle of an engine-domain reset
    int          link_reset_at   = -1;  // link cycle of a link-domain reset
    int          purge_at        = -1;  // link cycle at which ring_purge rises
    int          reset_length    = 100; // link cycles a reset request is held
    int          purge_length    = 400; // engine cycles ring_purge is held
    int          read_stall      = 0;   // reader model: percent of cycles without a read
    int          head_gap        = 0;   // reader model: cycles between a head's arrival and the first tokens read
    int          room_check      = 0;   // 1: the loop must never lose a turn to ring_room
    int          need_held       = 0;   // 1: a last frame must wait in a FIFO when the link reset asserts
    int          need_full       = 0;   // 1: a FIFO must fill until write_room falls
    int          need_inside     = 0;   // 1: a segment must start inside a purge
    int          plant           = 0;   // planted faults, listed under PLANTED FAULTS in run_tests.sh
    int          phases          = 0;   // resets and purges in turn, each at its own phase of the other clock
    int          phase_kinds     = 15;  // of them, 1 engine resets, 2 link resets, 4 purges, 8 purges right after engine resets
    string       name            = "";  // with phases, the first-cycle run's name

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("engines=%d", engines));
        void'($value$plusargs("segments=%d", segments_each));
        void'($value$plusargs("tokens=%d", max_tokens));
        void'($value$plusargs("bubbles=%d", bubble_rate));
        void'($value$plusargs("stalls=%d", stall_rate));
        void'($value$plusargs("stall_turns=%d", stall_turns));
        void'($value$plusargs("pause=%d", pause_max));
        void'($value$plusargs("sweep_lengths=%d", sweep_lengths));
        void'($value$plusargs("engine_period=%f", engine_period));
        void'($value$plusargs("link_period=%f", link_period));
        void'($value$plusargs("cycles=%d", limit_cycles));
        void'($value$plusargs("frames=%s", frame_file));
        void'($value$plusargs("entries=%s", entry_file));
        void'($value$plusargs("segment_list=%s", segment_file));
        void'($value$plusargs("fixed=%d", fixed_count));
        void'($value$plusargs("other=%d", other_count));
        void'($value$plusargs("engine_reset_at=%d", engine_reset_at));
        void'($value$plusargs("link_reset_at=%d", link_reset_at));
        void'($value$plusargs("purge_at=%d", purge_at));
        void'($value$plusargs("reset_length=%d", reset_length));
        void'($value$plusargs("purge_length=%d", purge_length));
        void'($value$plusargs("read_stall=%d", read_stall));
        void'($value$plusargs("head_gap=%d", head_gap));
        void'($value$plusargs("room_check=%d", room_check));
        void'($value$plusargs("need_held=%d", need_held));
        void'($value$plusargs("need_full=%d", need_full));
        void'($value$plusargs("need_inside=%d", need_inside));
        void'($value$plusargs("plant=%d", plant));
        void'($value$plusargs("phases=%d", phases));
        void'($value$plusargs("phase_kinds=%d", phase_kinds));
        void'($value$plusargs("name=%s", name));
        void'($urandom(seed));
    end

    // CLOCKS AND RESETS
    // The two clocks start at an odd offset and drift against each other.
    // Each reset asserts at once and releases through two flops of its own
    // clock, as reset_sync gives it.
    logic engine_clock = 1'b0;
    logic link_clock   = 1'b0;
    logic engine_reset_request = 1'b1;
    logic link_reset_request   = 1'b1;
    logic [1:0] engine_chain = 2'b11;
    logic [1:0] link_chain   = 2'b11;
    int   engine_cycle = 0;
    int   link_cycle   = 0;

    initial begin
        #1.37;
        forever #(engine_period / 2.0) engine_clock = ~engine_clock;
    end

    initial
        forever #(link_period / 2.0) link_clock = ~link_clock;

    always @(posedge engine_clock or posedge engine_reset_request)
        if (engine_reset_request) engine_chain <= 2'b11;
        else                      engine_chain <= {engine_chain[0], 1'b0};

    always @(posedge link_clock or posedge link_reset_request)
        if (link_reset_request) link_chain <= 2'b11;
        else                    link_chain <= {link_chain[0], 1'b0};

    wire engine_reset = engine_chain[1];
    wire link_reset   = link_chain[1];

    always @(posedge engine_clock)
        engine_cycle <= engine_cycle + 1;

    always @(posedge link_clock)
        link_cycle <= link_cycle + 1;

    logic ring_purge = 1'b0;

    // SEGMENTS
    localparam int MAX_SEGMENTS = 16384;
    localparam int MAX_EACH     = 512;

    int          segment_total = 0;
    int          seg_ring     [MAX_SEGMENTS];
    logic [47:0] seg_identity [MAX_SEGMENTS];
    int          seg_count    [MAX_SEGMENTS];
    logic [1:0]  seg_result   [MAX_SEGMENTS];
    logic [3:0]  seg_error    [MAX_SEGMENTS];
    bit          seg_at_risk  [MAX_SEGMENTS];  // open or started near a reset or purge; may be cut
    bit          seg_epoch_risk [MAX_SEGMENTS]; // a link reset may have flushed some of its frames
    bit          seg_purge_only [MAX_SEGMENTS]; // only a purge touched it, so it must end with a frame
    bit          seg_reset_touched [MAX_SEGMENTS]; // open or started near a reset of either domain
    int          seg_start_cycle [MAX_SEGMENTS];
    int          seg_outcome  [MAX_SEGMENTS];   // 0 none, 1 last, 2 abort, 3 reset frame, 4 epoch, 5 no frame
    int          ring_list    [24][MAX_EACH];
    int          ring_total   [24];
    bit          in_reset_window = 0;
    bit          in_purge_only   = 0;
    bit          in_link_window  = 0;
    longint      total_tokens = 0;

    localparam int OUT_NONE = 0, OUT_LAST = 1, OUT_ABORT = 2, OUT_RESET = 3, OUT_EPOCH = 4, OUT_SKIPPED = 5;

    // Each token names its segment in its top bits, so a token that strays
    // into another segment's frame shows where it came from.
    function automatic logic [19:0] token_of(int number, int position);
        return {8'(number), 12'(position * 5 + number)};
    endfunction

    function automatic int pick_count(int number, int position);
        if (sweep_lengths != 0)
            return number % 255;
        if (fixed_count >= 0)
            return other_count >= 0 && position % 2 == 1 ? other_count : fixed_count;
        case ($urandom_range(15))
            0:       return 0;
            1:       return 1;
            2:       return 83;
            3:       return 84;
            4:       return 85;
            5:       return 168;
            6:       return 84 * (2 + $urandom_range(6));
            7:       return 82;
            8:       return 84 * (1 + $urandom_range(4)) - 1 - $urandom_range(2);
            default: return 1 + $urandom_range(max_tokens - 1);
        endcase
    endfunction

    function automatic logic [47:0] make_identity(int number);
        logic [47:0] identity;
        identity        = 48'($urandom) << 20;
        identity[3:0]   = 4'(number % 13);
        identity[19:4]  = 16'(number);
        return identity;
    endfunction

    // SCOREBOARD
    int  failures      = 0;
    int  ring_next     [24];            // index into ring_list of the segment being received
    int  next_index    [24];
    int  received      [24];
    int  ended_number  [24];            // last segment of the ring ended by a reset frame or an epoch
    int  ended_how     [24];
    int  finished      = 0;
    int  aborted       = 0;
    int  late_aborts   = 0;             // abort frames of segments that an epoch had ended
    int  early_aborts  = 0;             // abort frames at index 0
    int  reset_ended   = 0;             // segments ended by a reset frame or a FIFO flush
    int  epoch_ended   = 0;
    int  skipped       = 0;
    int  data_frames   = 0;
    int  last_frames   = 0;
    int  reset_frames  = 0;
    longint tokens_received = 0;
    int  first_frame_cycle = -1;
    int  last_frame_cycle  = 0;
    int  residues_seen [84];            // last frames seen with each token count

    task automatic fail(string message);
        failures++;
        if (failures <= 40)
            $display("ERROR link cycle %0d: %s", link_cycle, message);
    endtask

    task automatic skip_segment(int r, int how);
        automatic int number = ring_list[r][ring_next[r]];
        if (how == OUT_SKIPPED && next_index[r] > 0)
            fail($sformatf("segment %0d: still open at the receiver with %0d frames when it was passed over",
                           number, next_index[r]));
        seg_outcome[number] = how;
        if (how == OUT_SKIPPED)
            skipped++;
        if (how == OUT_RESET || how == OUT_EPOCH) begin
            ended_number[r] = number;
            ended_how[r]    = how;
        end
        ring_next[r]++;
        next_index[r] = 0;
        received[r]   = 0;
    endtask

    // A reset frame, a FIFO flush of the reader model or a new epoch ends
    // every segment that is partly received.
    task automatic end_open(int first_ring, int rings, int how);
        for (int r = first_ring; r < first_ring + rings; r++)
            if (ring_next[r] < ring_total[r] && next_index[r] > 0) begin
                if (!seg_at_risk[ring_list[r][ring_next[r]]])
                    fail($sformatf("segment %0d: ended by a %0s without a reset", ring_list[r][ring_next[r]],
                                   how == OUT_EPOCH ? "new epoch" : "reset frame"));
                if (how == OUT_EPOCH) epoch_ended++;
                else                  reset_ended++;
                skip_segment(r, how);
            end
    endtask

    // One frame as the receiver or the reader model takes it, with the fields
    // of its header and tail.
    task automatic take_frame(logic [1:0] kind, int count, int index, logic [47:0] identity, logic [1:0] result,
                              logic [3:0] error, logic [83:0][19:0] tokens);
        automatic int number = int'(identity[19:4]);
        automatic int r;
        automatic int due;

        if (first_frame_cycle < 0)
            first_frame_cycle = link_cycle;
        last_frame_cycle = link_cycle;

        if (kind == KIND_RESET) begin
            reset_frames++;
            if (engine_resets == 0)
                fail("reset frame without an engine-domain reset");
            if (count != 0 || index != 0 || identity != '0 || result != '0 || error != '0)
                fail("reset frame with fields other than its kind");
            end_open(0, 24, OUT_RESET);
            return;
        end

        if (number >= segment_total) begin
            fail($sformatf("frame of unknown segment %0d", number));
            return;
        end
        r   = seg_ring[number];

        // An abort frame of a segment that a new epoch ended comes in the
        // new epoch, because the link reset cut the segment on the engine side.
        if (number == ended_number[r] && ended_how[r] == OUT_EPOCH && kind == KIND_ABORT) begin
            if (count != 0 || result != RESULT_ABORTED || error != '0)
                fail($sformatf("segment %0d: malformed abort frame", number));
            if (identity != seg_identity[number])
                fail($sformatf("segment %0d: identity %h, expected %h", number, identity, seg_identity[number]));
            seg_outcome[number] = OUT_ABORT;
            ended_number[r] = -1;
            late_aborts++;
            return;
        end

        due = ring_next[r] < ring_total[r] ? ring_list[r][ring_next[r]] : -1;
        while (number != due && due >= 0 && seg_at_risk[due] && next_index[r] == 0) begin
            skip_segment(r, OUT_SKIPPED);
            due = ring_next[r] < ring_total[r] ? ring_list[r][ring_next[r]] : -1;
        end
        if (number != due) begin
            fail($sformatf("slot %0d: frame %0d (kind %0d) of segment %0d where segment %0d is due%0s", r, index,
                           kind, number, due, number == ended_number[r] ? ", after a reset ended it" : ""));
            return;
        end
        if (identity != seg_identity[number])
            fail($sformatf("segment %0d: identity %h, expected %h", number, identity, seg_identity[number]));
        if (kind == KIND_ABORT && seg_epoch_risk[number] ? index < next_index[r] : index != next_index[r])
            fail($sformatf("segment %0d: frame index %0d, expected %0d", number, index, next_index[r]));
        next_index[r] = index + 1;

        for (int i = 0; i < count && i < 84; i++) begin
            if (received[r] >= seg_count[number]) begin
                fail($sformatf("segment %0d: token %0d past its %0d tokens", number, received[r], seg_count[number]));
                break;
            end
            if (tokens[i] != token_of(number, received[r])) begin
                fail($sformatf("segment %0d: token %0d is %h, expected %h (segment tag %0d)",
                               number, received[r], tokens[i], token_of(number, received[r]), tokens[i][19:12]));
                break;
            end
            received[r]++;
        end
        tokens_received += count;

        case (kind)
            KIND_DATA: begin
                data_frames++;
                if (count != 84)
                    fail($sformatf("segment %0d: data frame %0d with %0d tokens", number, index, count));
                if (result != '0 || error != '0)
                    fail($sformatf("segment %0d: result fields in a data frame", number));
            end
            KIND_LAST: begin
                last_frames++;
                if (received[r] != seg_count[number])
                    fail($sformatf("segment %0d: %0d tokens received, %0d sent", number, received[r], seg_count[number]));
                if (result != seg_result[number] || error != seg_error[number])
                    fail($sformatf("segment %0d: result %0d code %0d, expected %0d and %0d", number,
                                   result, error, seg_result[number], seg_error[number]));
                if (count > 83)
                    fail($sformatf("segment %0d: last frame with %0d tokens", number, count));
                else
                    residues_seen[count]++;
                if (index != seg_count[number] / 84)
                    fail($sformatf("segment %0d: last frame index %0d for %0d tokens", number, index, seg_count[number]));
                finished++;
                seg_outcome[number] = OUT_LAST;
                ring_next[r]++;
                next_index[r] = 0;
                received[r]   = 0;
            end
            KIND_ABORT: begin
                if (!seg_at_risk[number])
                    fail($sformatf("segment %0d: abort frame without a reset or purge", number));
                if (count != 0 || result != RESULT_ABORTED || error != '0)
                    fail($sformatf("segment %0d: malformed abort frame", number));
                aborted++;
                if (index == 0)
                    early_aborts++;
                seg_outcome[number] = OUT_ABORT;
                ring_next[r]++;
                next_index[r] = 0;
                received[r]   = 0;
            end
            default: ;
        endcase
    endtask

    // ENGINE SIDE
    logic [3:0]           token_valid;
    logic [3:0][2:0]      token_slot;
    logic [3:0][19:0]     token;
    logic [3:0]           mark_valid;
    logic [3:0][2:0]      mark_slot;
    logic [3:0][1:0]      mark_kind;
    logic [3:0][47:0]     mark_data;
    logic [3:0][5:0]      ring_room;
    logic [3:0]           output_pending;
    logic [3:0]           pending_seen;

    // FRAME FIFOS
    logic [3:0]           write_valid;
    logic [3:0][71:0]     write_data;
    logic [3:0]           write_end;
    logic [3:0]           write_room;
    logic [3:0]           write_flushing;
    logic [3:0]           read_frame;
    logic [3:0]           read_enable;
    logic [3:0][71:0]     read_data;
    logic [3:0]           read_flushing;

    // Plant 3 ties output_pending low, and plant 9 shows it only in cycles
    // with a FIFO write.
    assign pending_seen = plant == 3 ? 4'd0 : plant == 9 ? output_pending & write_valid : output_pending;

    int write_in_flush   = 0;           // writes offered while write_flushing
    int room_in_reset    = 0;           // ring_room high in an engine reset
    int frame_in_flush   = 0;           // read_frame high while read_flushing or in a link reset
    int pending_errors   = 0;
    int over_reads       = 0;
    int fifo_mismatches  = 0;
    int held_last_frames = 0;           // last frames in a FIFO when the link reset asserted
    int held_frames      = 0;
    int first_writes     = 0;           // FIFO writes in the first cycle write_room rose after a flush
    int first_reads      = 0;           // heads read in the first cycle read_frame rose after a flush
    int most_entries     = 0;           // FIFO entries written and not yet read
    int room_errors      = 0;
    int fifo_frames      = 0;           // whole frames read from the FIFOs
    logic [71:0] frame_entries [4][29];
    int          queued_frames [4];     // published and unread, with the kinds below
    int          queued_last [4];
    int          ends_written [4];      // last and abort frames written, since the last flush
    int          entries_out = 0;

    for (genvar e = 0; e < 4; e++) begin : engine
        logic [71:0] fifo_data;

        engine_output path (
            .clock(engine_clock), .reset(engine_reset),
            .token_valid(token_valid[e]), .token_slot(token_slot[e]), .token(token[e]),
            .mark_valid(mark_valid[e]), .mark_slot(mark_slot[e]), .mark_kind(mark_kind[e]),
            .mark_data(mark_data[e]), .ring_purge, .ring_room(ring_room[e]),
            .frame_write(write_valid[e]), .frame_data(write_data[e]), .frame_end(write_end[e]),
            .frame_room(write_room[e]), .frame_flushing(write_flushing[e]), .output_pending(output_pending[e])
        );

        frame_fifo fifo (
            .write_clock(engine_clock), .write_reset(engine_reset),
            .write_valid(write_valid[e]), .write_data(fifo_data), .write_end(write_end[e]),
            .write_room(write_room[e]), .write_flushing(write_flushing[e]),
            .read_clock(link_clock), .read_reset(link_reset),
            .read_frame(read_frame[e]), .read_enable(read_enable[e]), .read_data(read_data[e]),
            .read_flushing(read_flushing[e])
        );

        // FIFO CONTENTS
        // Every entry written is expected once, in order, at the read side.
        // A flush of either side empties the list, and reads that a flush
        // overtakes are compared only while entries are left.
        logic [71:0] written [$];
        int          frames_published = 0;
        int          heads_read   = 0;
        logic [1:0]  kinds [$];             // kind of every published frame not yet read
        logic [1:0]  head_kind    = '0;
        bit          in_frame     = 0;
        bit          room_before  = 0;
        bit          flush_before = 0;
        bit          room_rose    = 0;
        bit          write_after_flush = 0;
        int          recent_writes [4];
        bit          planted      = 0;

        // PLANTED FIFO FAULTS
        // The first last frame with tokens of engine 0 leaves the mover with
        // its frame index one higher (plant 2) or its token count one lower
        // (plant 4). With plant 8 one tokens entry of engine 1 changes on its
        // way into the FIFO after the list of written entries took it.
        always_comb begin
            fifo_data = write_data[e];
            if (e == 0 && !planted && !in_frame && write_valid[e] && write_data[e][49:48] == KIND_LAST
                && write_data[e][56:50] != '0) begin
                if (plant == 2) fifo_data[64:57] = write_data[e][64:57] + 8'd1;
                if (plant == 4) fifo_data[56:50] = write_data[e][56:50] - 7'd1;
            end
            if (plant == 8 && e == 1 && !planted && in_frame && write_valid[e] && engine_cycle > 1000)
                fifo_data[0] = !write_data[e][0];
        end

        always @(posedge engine_clock) begin
            automatic int late = 0;
            if (engine_reset && ring_room[e] != '0)
                room_in_reset++;
            if (write_valid[e] && (write_flushing[e] || engine_reset)) begin
                write_in_flush++;
                if (write_in_flush <= 5)
                    $display("ERROR engine cycle %0d: engine %0d writes its FIFO while it flushes", engine_cycle, e);
            end
            // write_room may leave out the writes of the last four cycles.
            for (int k = 0; k < 4; k++)
                late += recent_writes[k];
            if (write_room[e] && !engine_reset && !write_flushing[e] && written.size() - late > 1024 - 64) begin
                room_errors++;
                if (room_errors <= 5)
                    $display("ERROR engine cycle %0d: FIFO %0d write_room high with %0d entries held", engine_cycle, e,
                             written.size());
            end
            for (int k = 3; k > 0; k--)
                recent_writes[k] = recent_writes[k-1];
            recent_writes[0] = 0;
            if (write_flushing[e] || engine_reset) begin
                if (!flush_before) begin
                    written.delete();
                    kinds.delete();
                    frames_published = 0;
                end
                in_frame = 0;
                write_after_flush = 1;
            end else if (write_valid[e]) begin
                recent_writes[0] = 1;
                if (!in_frame) begin
                    head_kind = fifo_data[49:48];
                    if (room_rose && write_after_flush)
                        first_writes++;
                    write_after_flush = 0;
                end
                if (fifo_data != write_data[e])
                    planted = 1;
                in_frame = !write_end[e];
                written.push_back(plant == 8 ? write_data[e] : fifo_data);
                if (written.size() > most_entries)
                    most_entries = written.size();
                if (written.size() > 1024) begin
                    room_errors++;
                    $display("ERROR engine cycle %0d: FIFO %0d holds %0d entries", engine_cycle, e, written.size());
                end
                if (write_end[e]) begin
                    frames_published++;
                    kinds.push_back(head_kind);
                    if (head_kind != KIND_DATA)
                        ends_written[e]++;
                end
            end
            queued_frames[e] = kinds.size();
            queued_last[e]   = 0;
            foreach (kinds[i])
                if (kinds[i] == KIND_LAST)
                    queued_last[e]++;
            room_rose    = write_room[e] && !room_before && !write_flushing[e];
            if (write_valid[e])
                room_rose = 0;
            flush_before = write_flushing[e] || engine_reset;
            room_before  = write_room[e];
        end

        // READ SIDE
        // read_data holds the entry of the read_enable two link edges before.
        // A read is a head read when no frame is being read. Its entry gives
        // the frame's length, and an entry read before it arrives is an error.
        bit          issued [1:2];
        bit          issued_head [1:2];
        bit          head_waiting = 0;
        int          to_issue     = 0;      // tokens entries still to read for this frame
        int          left         = 0;      // tokens entries still to arrive
        int          frame_count  = 0;
        logic [71:0] head;
        logic [83:0][19:0] frame_tokens;
        bit          read_flush_before = 0;
        bit          frame_rose   = 0;
        bit          frame_before = 0;
        bit          after_flush  = 0;      // no head read since the last flush
        int          frames_published_seen = 0;

        always @(negedge link_clock)
            frames_published_seen = frames_published;

        task automatic check_entry(logic [71:0] entry);
            if (written.size() > 0) begin
                if (entry != written[0]) begin
                    fifo_mismatches++;
                    if (fifo_mismatches <= 5)
                        $display("ERROR link cycle %0d: FIFO %0d gave %h, %h was written", link_cycle, e, entry,
                                 written[0]);
                end
                void'(written.pop_front());
            end else if (!write_flushing[e] && !read_flushing[e] && !engine_reset && !link_reset) begin
                fifo_mismatches++;
                if (fifo_mismatches <= 5)
                    $display("ERROR link cycle %0d: FIFO %0d gave %h, nothing was written", link_cycle, e, entry);
            end
        endtask

        task automatic frame_done();
            if (entries_out != 0) begin
                $fwrite(entries_out, "%0d %018h", e, head);
                for (int k = 0; k < frame_count; k++)
                    $fwrite(entries_out, " %018h", frame_entries[e][k]);
                $fwrite(entries_out, "\n");
            end
            fifo_frames++;
            if (!LINK)
                take_frame(head[49:48], int'(head[56:50]), int'(head[64:57]), head[47:0], head[66:65], head[70:67],
                           frame_tokens);
        endtask

        always @(posedge link_clock) begin
            automatic logic [71:0] entry = read_data[e];
            if ((read_flushing[e] || link_reset) && read_frame[e])
                frame_in_flush++;

            if (read_flushing[e] || link_reset) begin
                if (!read_flush_before) begin
                    // A flush ends the open segments of the engine's slots
                    // for the reader model, as a reset frame or an epoch does
                    // at the receiver.
                    if (!LINK)
                        end_open(6 * e, 6, link_reset ? OUT_EPOCH : OUT_RESET);
                    written.delete();
                    kinds.delete();
                    heads_read = 0;
                end
                after_flush  = 1;
                issued[1]    = 0;
                issued[2]    = 0;
                head_waiting = 0;
                to_issue     = 0;
                left         = 0;
            end else begin
                // entry of the read two edges ago
                if (issued[2]) begin
                    check_entry(entry);
                    if (issued_head[2]) begin
                        head         = entry;
                        left         = (int'(entry[56:50]) + 2) / 3;
                        to_issue     = to_issue + left;
                        head_waiting = 0;
                        frame_count  = 0;
                        frame_tokens = '0;
                        if (entry[71] != 1'b0 || entry[49:48] == KIND_RESET || entry[56:50] > 7'd84
                            || (entry[49:48] == KIND_DATA && entry[56:50] != 7'd84)
                            || (entry[49:48] == KIND_ABORT && entry[56:50] != 7'd0)
                            || (entry[49:48] == KIND_DATA && entry[70:65] != '0))
                            fail($sformatf("FIFO %0d: malformed head entry %h", e, entry));
                        if (left == 0)
                            frame_done();
                    end else if (left > 0) begin
                        automatic int in_entry = int'(head[56:50]) - 3 * frame_count;
                        if (in_entry > 3)
                            in_entry = 3;
                        if (entry[71:60] != '0 || (in_entry < 3 && (entry[59:0] >> (20 * in_entry)) != '0))
                            fail($sformatf("FIFO %0d: tokens entry %h with bits past its %0d tokens", e, entry,
                                           in_entry));
                        for (int k = 0; k < 3 && 3 * frame_count + k < 84; k++)
                            frame_tokens[3 * frame_count + k] = entry[20*k +: 20];
                        frame_entries[e][frame_count] = entry;
                        frame_count++;
                        left--;
                        if (left == 0)
                            frame_done();
                    end
                end

                // read made at this edge
                issued[2]      = issued[1];
                issued_head[2] = issued_head[1];
                issued[1]      = read_enable[e];
                issued_head[1] = 0;
                if (read_enable[e]) begin
                    if (head_waiting) begin
                        fail($sformatf("FIFO %0d: entry read before the head's count arrived", e));
                    end else if (to_issue > 0) begin
                        to_issue--;
                    end else begin
                        issued_head[1] = 1;
                        head_waiting   = 1;
                        if (heads_read >= frames_published_seen && !write_flushing[e] && !engine_reset) begin
                            over_reads++;
                            if (over_reads <= 5)
                                $display("ERROR link cycle %0d: FIFO %0d head read with no whole frame published",
                                         link_cycle, e);
                        end
                        if (frame_rose && after_flush)
                            first_reads++;
                        after_flush = 0;
                        heads_read++;
                        if (kinds.size() > 0)
                            void'(kinds.pop_front());
                    end
                end
            end
            frame_rose        = read_frame[e] && !frame_before && !read_flushing[e];
            if (read_enable[e])
                frame_rose = 0;
            read_flush_before = read_flushing[e] || link_reset;
            frame_before      = read_frame[e];
        end
    end


    // Each slot emits at most one token or mark on its turn, which comes
    // every sixth engine cycle. Its ring_room bit is sampled in the cycle
    // before the turn and the output is registered, as the loop does.
    localparam int WAIT = 0, START = 1, TOKENS = 2, FINISH = 3, DONE = 4;

    int   quiet_from = 200;                 // engine cycle after which ring_room and output_pending are checked

    int   writer_phase    [24];
    int   writer_segment  [24];          // index into ring_list
    int   writer_position [24];
    int   writer_pause    [24];
    int   writer_stall    [24];
    logic [3:0] room_seen;
    longint     room_waits = 0;             // turns lost to ring_room
    longint     token_room_waits = 0;       // of them inside a segment, between its start and end
    int   first_marks = 0;                  // starts in a slot's first turn with room after a reset
    bit   first_turn [24];

    function automatic int ring_of(int e, int s);
        return 6 * e + s;
    endfunction

    always @(posedge engine_clock) begin
        automatic int slot = engine_cycle % 6;
        for (int e = 0; e < 4; e++) begin
            automatic int r = ring_of(e, slot);
            automatic int number;
            token_valid[e] <= 1'b0;
            mark_valid[e]  <= 1'b0;
            token_slot[e]  <= 3'(slot);
            mark_slot[e]   <= 3'(slot);
            // The loop loses every open segment to an engine-domain reset,
            // and each slot starts its next one as soon as it may.
            if (engine_reset && e < engines)
                for (int k = 0; k < 6; k++) begin
                    automatic int q = ring_of(e, k);
                    if (writer_phase[q] == TOKENS || writer_phase[q] == FINISH || writer_phase[q] == START) begin
                        writer_segment[q]++;
                        writer_pause[q] = 0;
                        writer_phase[q] = writer_segment[q] == ring_total[q] ? DONE : WAIT;
                    end
                end
            if (!engine_reset && e < engines && writer_phase[r] != DONE) begin
                number = ring_list[r][writer_segment[r]];
                if (writer_stall[r] > 0) begin
                    writer_stall[r]--;
                end else if (stall_rate > 0 && $urandom_range(999) < stall_rate) begin
                    writer_stall[r] = $urandom_range(stall_turns);
                end else if (writer_phase[r] == WAIT) begin
                    if (writer_pause[r] > 0)
                        writer_pause[r]--;
                    else
                        writer_phase[r] = START;
                end
                if (writer_stall[r] == 0 && writer_phase[r] != WAIT) begin
                    if (!room_seen[e]) begin
                        if (!in_reset_window && engine_cycle > quiet_from) begin
                            room_waits++;
                            if (writer_phase[r] == TOKENS)
                                token_room_waits++;
                        end
                    end else begin
                        case (writer_phase[r])
                            START: begin
                                if (in_reset_window) begin
                                    if (!in_purge_only)
                                        seg_reset_touched[number] = 1;
                                    seg_at_risk[number] = 1;
                                    if (in_link_window)
                                        seg_epoch_risk[number] = 1;
                                    if (in_purge_only)
                                        seg_purge_only[number] = 1;
                                end
                                if (first_turn[r])
                                    first_marks++;
                                seg_start_cycle[number] = engine_cycle;
                                mark_valid[e] <= 1'b1;
                                mark_kind[e]  <= 2'd1;
                                mark_data[e]  <= seg_identity[number];
                                writer_phase[r]    = seg_count[number] > 0 ? TOKENS : FINISH;
                                writer_position[r] = 0;
                            end
                            TOKENS: begin
                                if ($urandom_range(99) >= bubble_rate) begin
                                    automatic logic [19:0] value = token_of(number, writer_position[r]);
                                    if (plant == 1 && r == 0 && writer_segment[r] == 0 && writer_position[r] == 0)
                                        value[0] = !value[0];
                                    token_valid[e] <= 1'b1;
                                    token[e]       <= value;
                                    writer_position[r]++;
                                    if (writer_position[r] == seg_count[number])
                                        writer_phase[r] = FINISH;
                                end
                            end
                            default: begin
                                mark_valid[e] <= 1'b1;
                                mark_kind[e]  <= 2'd2;
                                mark_data[e]  <= {42'd0, seg_error[number], seg_result[number]};
                                writer_segment[r]++;
                                writer_pause[r] = $urandom_range(pause_max - 1);
                                writer_phase[r] = writer_segment[r] == ring_total[r] ? DONE : WAIT;
                                end_marks[e]++;
                            end
                        endcase
                    end
                end
            end
            if (room_seen[e] && !engine_reset && writer_stall[r] == 0 && writer_phase[r] != WAIT)
                first_turn[r] = 0;
            if (engine_reset || link_reset || write_flushing[e])
                first_turn[r] = 1;
            room_seen[e] = ring_room[e][(slot + 1) % 6];
        end
    end

    // OUTPUT PENDING
    // output_pending is registered and covers a finished frame in a ring, a
    // copy and the pipeline to the FIFO. A write to the FIFO with
    // output_pending low in that cycle and the one before is an error, and so
    // is output_pending low while the last frame of a segment that ended 16
    // engine cycles ago (write arbiter, memory write and cut) is not in the
    // FIFO. The second test is left out near resets and purges, which drop
    // ends in the rings.
    int     end_marks [4];
    int     end_history [4][16];
    bit     pending_before [4];

    always @(posedge engine_clock) begin
        for (int e = 0; e < 4; e++) begin
            if (!engine_reset && write_valid[e] && !pending_seen[e] && !pending_before[e]) begin
                pending_errors++;
                if (pending_errors <= 5)
                    $display("ERROR engine cycle %0d: engine %0d writes its FIFO with output_pending low", engine_cycle, e);
            end
            if (!engine_reset && !pending_seen[e] && !in_reset_window && engine_cycle > quiet_from
                && ends_written[e] < end_history[e][15]) begin
                pending_errors++;
                if (pending_errors <= 5)
                    $display("ERROR engine cycle %0d: engine %0d output_pending low with %0d segment ends not in its FIFO",
                             engine_cycle, e, end_history[e][15] - ends_written[e]);
            end
            for (int k = 15; k > 0; k--)
                end_history[e][k] = end_history[e][k-1];
            end_history[e][0] = end_marks[e];
            pending_before[e] = pending_seen[e];
            if (engine_reset || write_flushing[e]) begin
                end_marks[e]    = 0;
                ends_written[e] = 0;
                for (int k = 0; k < 16; k++)
                    end_history[e][k] = 0;
            end
        end
    end

    // READER MODEL
    // Without the link, each FIFO is read as the framer reads it: a head
    // when read_frame shows a whole frame, at least three cycles after the
    // last read of the frame before, then exactly ceil(n / 3) entries once
    // the head has arrived, with random gaps anywhere. The first tokens
    // entry is read in the cycle after the head arrives, or +head_gap cycles
    // later, because frame_fifo refuses a read in the three cycles after a
    // head read, a rule that its port table does not give.
    if (!LINK) begin : reader
        for (genvar e = 0; e < 4; e++) begin : fifo
            int  state = 0;                 // 0 idle, 1 head issued, 2 reading, 3 settling
            int  wait_count = 0;
            int  to_read = 0;
            int  gap_left = 0;
            bit  over_planted = 0;
            logic [71:0] arrived;

            always @(posedge link_clock) begin
                automatic bit stall = read_stall > 0 && $urandom_range(99) < read_stall;
                read_enable[e] <= 1'b0;
                if (link_reset || read_flushing[e]) begin
                    state = 0;
                end else begin
                    case (state)
                        // Plant 7 reads a head of engine 0 once with no frame shown.
                        0: if ((read_frame[e] || (plant == 7 && e == 0 && !over_planted && link_cycle > 3000))
                               && !stall) begin
                            if (!read_frame[e])
                                over_planted = 1;
                            read_enable[e] <= 1'b1;
                            state      = 1;
                            wait_count = 0;
                        end
                        // read_data holds the head two edges after the read
                        // and may change after that
                        1: begin
                            wait_count++;
                            if (wait_count == 3) begin
                                arrived = read_data[e];
                                to_read = (int'(arrived[56:50]) + 2) / 3;
                                state   = to_read == 0 ? 3 : 2;
                                wait_count = 0;
                                gap_left   = head_gap;
                                // the earliest tokens read is in this cycle
                                if (to_read > 0 && head_gap == 0 && !stall) begin
                                    read_enable[e] <= 1'b1;
                                    to_read--;
                                    if (to_read == 0)
                                        state = 3;
                                end
                            end
                        end
                        2: if (gap_left > 0) begin
                            gap_left--;
                        end else if (!stall) begin
                            read_enable[e] <= 1'b1;
                            to_read--;
                            if (to_read == 0) begin
                                state = 3;
                                wait_count = 0;
                            end
                        end
                        default: begin
                            wait_count++;
                            if (wait_count >= 3)
                                state = 0;
                        end
                    endcase
                end
            end
        end
    end

    // LINK
    logic [55:0] tx_word;
    logic [3:0]  tx_framing;
    logic        credit_sample;
    logic [1:0]  link_state;
    logic        link_trained;
    logic [7:0]  link_epoch;
    logic [95:0] link_counters;
    logic        acked_valid;
    logic        acked_fence;
    logic [15:0] acked_segment;
    logic [3:0]  acked_image;
    logic        acked_ready;
    logic [3:0]  link_read_enable;

    if (LINK) begin : link
        link_core dut (
            .link_clock, .link_reset, .link_enable(1'b1),
            .frame_available(read_frame), .frame_read(link_read_enable), .frame_data(read_data),
            .frame_flushing(read_flushing),
            .tx_word, .tx_framing, .credit_sample,
            .acked_valid, .acked_fence, .acked_segment, .acked_image, .acked_ready, .fence_request(1'b0),
            .link_state, .link_trained, .link_epoch, .link_counters
        );

        assign read_enable = link_read_enable;
    end else begin : quiet
        assign tx_word       = '0;
        assign tx_framing    = FRAMING_IDLE;
        assign acked_valid   = 1'b0;
        assign acked_image   = '0;
        assign link_counters = '0;
    end

    frame_receiver receiver (
        .link_clock, .link_reset, .tx_word, .tx_framing, .credit_sample,
        .acked_valid, .acked_image, .acked_ready
    );

    int frames_out = 0;
    bit abort_dropped = 0;

    task automatic receive_frame(logic [31:0][55:0] words, int length);
        automatic logic [1:0]  kind     = words[0][1:0];
        automatic int          count    = int'(words[0][16:10]);
        automatic logic [55:0] tail     = words[length - 1];
        automatic logic [47:0] identity = {tail[48:41], words[0][55:52], tail[40:32], words[0][51:25]};
        automatic logic [1679:0] payload = '0;
        automatic logic [83:0][19:0] tokens;

        if (frames_out != 0)
            for (int w = 0; w < length; w++)
                $fwrite(frames_out, "%014h%s", words[w], w == length - 1 ? "\n" : " ");
        if (length != int'(payload_words(7'(count))) + 2)
            fail($sformatf("frame of %0d tokens in %0d words", count, length));
        for (int w = 0; w < length - 2; w++)
            payload[56*w +: 56] = words[1 + w];
        if (count < 84 && (payload >> (20 * count)) != '0)
            fail($sformatf("segment %0d: payload bits past the last token", identity[19:4]));
        if (tail[55])
            fail("tail bit 55 set");
        tokens = payload[1679:0];
        take_frame(kind, count, int'(words[0][24:17]), identity, tail[50:49], tail[54:51], tokens);
    endtask

    always @(posedge link_clock) begin
        while (receiver.accepted_frames.size() > 0) begin
            automatic logic [31:0][55:0] words  = receiver.accepted_frames.pop_front();
            automatic int                length = receiver.accepted_lengths.pop_front();
            automatic logic [7:0]        what   = receiver.accepted_kinds.pop_front();
            // Plant 5 loses every reset frame and plant 6 the first abort
            // frame at the receiver.
            if (what != 8'd0 && plant == 5 && words[0][1:0] == KIND_RESET)
                ;
            else if (what != 8'd0 && plant == 6 && words[0][1:0] == KIND_ABORT && !abort_dropped)
                abort_dropped = 1;
            else if (what != 8'd0)
                receive_frame(words, length);
            else if (receiver.adoptions > link_resets + 1)
                fail("epoch adopted again without a link reset");
            else begin
                if (frames_out != 0)
                    $fwrite(frames_out, "epoch\n");
                end_open(0, 24, OUT_EPOCH);
            end
        end
    end

    // DISTURBANCES
    // Every segment started and not yet received may be cut by a reset or a
    // purge, and so may every segment that starts until the flush is over.
    task automatic mark_started(bit link_side, bit purge_only);
        for (int r = 0; r < 24; r++)
            for (int k = ring_next[r]; k < ring_total[r]; k++)
                if (k < writer_segment[r] || (k == writer_segment[r] && writer_phase[r] != WAIT
                                              && writer_phase[r] != DONE)) begin
                    automatic int number = ring_list[r][k];
                    if (!seg_at_risk[number] && purge_only)
                        seg_purge_only[number] = 1;
                    else if (!purge_only) begin
                        seg_purge_only[number] = 0;
                        seg_reset_touched[number] = 1;
                    end
                    seg_at_risk[number] = 1;
                    if (link_side)
                        seg_epoch_risk[number] = 1;
                end
    endtask

    int purge_rises [$];                // engine cycles
    int purge_falls [$];
    int engine_resets = 0;
    int link_resets   = 0;
    bit sequence_done = 1;

    task automatic disturb(int kind);
        // kind 0 engine reset, 1 link reset, 2 purge, 3 engine reset and a
        // purge from the first cycle after its release
        if (kind == 0 || kind == 3)
            engine_resets++;
        if (kind == 1)
            link_resets++;
        in_reset_window = 1;
        in_link_window  = kind == 1;
        in_purge_only   = kind == 2;
        mark_started(kind == 1, kind == 2);
        if (kind == 3) begin
            engine_reset_request = 1'b1;
            repeat (reset_length) @(posedge link_clock);
            engine_reset_request = 1'b0;
            @(negedge engine_reset);
            kind = 2;
        end
        if (kind == 1) begin
            for (int e = 0; e < 4; e++) begin
                held_frames      += queued_frames[e];
                held_last_frames += queued_last[e];
            end
        end
        case (kind)
            0: engine_reset_request = 1'b1;
            1: link_reset_request   = 1'b1;
            default: begin
                @(posedge engine_clock);
                ring_purge <= 1'b1;
                purge_rises.push_back(engine_cycle);
            end
        endcase
        if (kind == 2) begin
            repeat (purge_length) @(posedge engine_clock);
            ring_purge <= 1'b0;
            purge_falls.push_back(engine_cycle);
        end else begin
            repeat (reset_length) @(posedge link_clock);
            engine_reset_request = 1'b0;
            link_reset_request   = 1'b0;
        end
        repeat (600) @(posedge engine_clock);
        in_reset_window = 0;
        in_link_window  = 0;
        in_purge_only   = 0;
        quiet_from      = engine_cycle + 32;
    endtask

    // STIMULUS
    initial begin
        automatic int list;
        for (int r = 0; r < 24; r++) begin
            ring_total[r]      = 0;
            ring_next[r]       = 0;
            next_index[r]      = 0;
            received[r]        = 0;
            ended_number[r]    = -1;
            ended_how[r]       = OUT_NONE;
            writer_phase[r]    = WAIT;
            writer_segment[r]  = 0;
            writer_position[r] = 0;
            writer_pause[r]    = 0;
            writer_stall[r]    = 0;
            first_turn[r]      = 0;
        end
        for (int e = 0; e < 4; e++) begin
            end_marks[e]      = 0;
            ends_written[e]   = 0;
            pending_before[e] = 0;
            for (int k = 0; k < 16; k++)
                end_history[e][k] = 0;
        end
        for (int c = 0; c < 84; c++)
            residues_seen[c] = 0;
        token_valid = '0;
        mark_valid  = '0;
        token_slot  = '0;
        token       = '0;
        mark_slot   = '0;
        mark_kind   = '0;
        mark_data   = '0;
        room_seen   = '0;
        if (!LINK)
            read_enable = '0;

        #0.1;
        for (int r = 0; r < 6 * engines; r++)
            for (int k = 0; k < segments_each; k++) begin
                seg_ring[segment_total]        = r;
                seg_identity[segment_total]    = make_identity(segment_total);
                seg_count[segment_total]       = pick_count(segment_total, k);
                seg_result[segment_total]      = 2'($urandom_range(2));
                seg_error[segment_total]       = 4'($urandom);
                seg_at_risk[segment_total]     = 0;
                seg_epoch_risk[segment_total]  = 0;
                seg_purge_only[segment_total]  = 0;
                seg_reset_touched[segment_total] = 0;
                seg_outcome[segment_total]     = OUT_NONE;
                seg_start_cycle[segment_total] = -1;
                total_tokens += seg_count[segment_total];
                ring_list[r][ring_total[r]] = segment_total;
                ring_total[r]++;
                segment_total++;
            end
        for (int r = 0; r < 24; r++) begin
            writer_pause[r] = $urandom_range(pause_max - 1);
            if (ring_total[r] == 0)
                writer_phase[r] = DONE;
        end
        $display("seed %0d: %0s, %0d engines, %0d segments, %0d tokens", seed, LINK ? "link_core" : "reader model",
                 engines, segment_total, total_tokens);

        if (segment_file != "") begin
            list = $fopen(segment_file, "w");
            for (int n = 0; n < segment_total; n++) begin
                $fwrite(list, "%0d %012h %0d %0d %0d", n, seg_identity[n], seg_result[n], seg_error[n], seg_count[n]);
                for (int i = 0; i < seg_count[n]; i++)
                    $fwrite(list, " %05h", token_of(n, i));
                $fwrite(list, "\n");
            end
            $fclose(list);
        end
        if (frame_file != "")
            frames_out = $fopen(frame_file, "w");
        if (entry_file != "")
            entries_out = $fopen(entry_file, "w");

        repeat (7) @(posedge link_clock);
        link_reset_request <= 1'b0;
        repeat (3) @(posedge engine_clock);
        engine_reset_request <= 1'b0;

        fork
            if (engine_reset_at >= 0) begin
                wait (link_cycle == engine_reset_at);
                disturb(0);
            end
            if (link_reset_at >= 0) begin
                wait (link_cycle == link_reset_at);
                disturb(1);
            end
            if (purge_at >= 0) begin
                wait (link_cycle == purge_at);
                disturb(2);
            end
            if (phases > 0) begin
                sequence_done = 0;
                repeat (3000) @(posedge link_clock);
                for (int i = 0; i < phases; i++) begin
                    // each kind meets the phases in its own order
                    automatic int step = (i / 4 + 5 * (i % 4)) % 16;
                    if (!phase_kinds[i % 4])
                        continue;
                    reset_length = i % 3 + 2;
                    purge_length = 60 + 40 * (i % 5);
                    if (i % 4 == 1) begin
                        @(posedge engine_clock);
                        #(engine_period * (step + 0.5) / 16.0);
                    end else begin
                        @(posedge link_clock);
                        #(link_period * (step + 0.5) / 16.0);
                    end
                    disturb(i % 4 == 1 ? 1 : i % 4 == 0 ? 0 : i % 4);
                    repeat (2500) @(posedge link_clock);
                end
                sequence_done = 1;
            end
        join_none

        forever begin
            @(posedge link_clock);
            if (link_cycle > limit_cycles || failures > 40 || all_finished())
                break;
        end
        // The last acknowledgements are at most two message periods away.
        if (LINK)
            for (int i = 0; i < 2000 && receiver.beat_seqs.size() > 0; i++)
                @(posedge link_clock);
        repeat (200) @(posedge link_clock);
        report();
        $finish;
    end

    function automatic bit all_finished();
        if (in_reset_window || !sequence_done)
            return 0;
        for (int r = 0; r < 24; r++) begin
            if (writer_phase[r] != DONE)
                return 0;
            for (int k = ring_next[r]; k < ring_total[r]; k++)
                if (!seg_at_risk[ring_list[r][k]] || seg_purge_only[ring_list[r][k]])
                    return 0;
        end
        return 1;
    endfunction

    task automatic report();
        automatic int busy = last_frame_cycle - first_frame_cycle;
        automatic int residues = 0;
        automatic int purge_inside = 0;
        for (int r = 0; r < 24; r++)
            while (ring_next[r] < ring_total[r] && seg_at_risk[ring_list[r][ring_next[r]]]
                   && !seg_purge_only[ring_list[r][ring_next[r]]])
                skip_segment(r, OUT_SKIPPED);
        for (int r = 0; r < 24; r++)
            if (ring_next[r] != ring_total[r])
                fail($sformatf("slot %0d: %0d of %0d segments ended, writer at segment %0d phase %0d, %0d frames of the next received",
                               r, ring_next[r], ring_total[r], writer_segment[r], writer_phase[r], next_index[r]));
        // A purge closes every segment that it cuts with an abort frame, and
        // a segment that starts well inside it is cut at its start.
        for (int n = 0; n < segment_total; n++) begin
            if (seg_purge_only[n] && seg_outcome[n] != OUT_LAST && seg_outcome[n] != OUT_ABORT)
                fail($sformatf("segment %0d: cut by the purge without an abort frame (outcome %0d)", n, seg_outcome[n]));
            foreach (purge_rises[i])
                if (seg_start_cycle[n] > purge_rises[i] + 8 && seg_start_cycle[n] < purge_falls[i] - 8
                    && !seg_reset_touched[n]) begin
                    purge_inside++;
                    if (seg_outcome[n] != OUT_ABORT)
                        fail($sformatf("segment %0d: started inside a purge and not aborted (outcome %0d)", n,
                                       seg_outcome[n]));
                end
        end
        if ((need_inside != 0 || phases != 0) && purge_rises.size() != 0 && purge_inside == 0)
            fail("no segment started inside a purge");
        if (LINK && reset_frames < engine_resets)
            fail($sformatf("%0d reset frames after %0d engine-domain resets", reset_frames, engine_resets));
        if (phases != 0 && (first_marks == 0 || (!LINK && first_reads == 0)))
            fail($sformatf("no access in a first cycle: %0d starts, %0d head reads", first_marks, first_reads));
        if (need_held != 0 && held_last_frames == 0)
            fail("no last frame waited in a FIFO when the link reset asserted");
        if (need_full != 0 && most_entries < 1024 - 64)
            fail($sformatf("no FIFO filled past %0d entries (most %0d)", 1024 - 64, most_entries));
        // A segment's end and the next start may cost a turn or two, which
        // the engine budget counts with group starts.
        if (room_check != 0 && token_room_waits != 0)
            fail($sformatf("the loop lost %0d turns to ring_room inside segments", token_room_waits));
        if (write_in_flush != 0 || room_in_reset != 0 || frame_in_flush != 0)
            fail($sformatf("ports in reset: %0d FIFO writes while flushing, %0d cycles of ring_room in an engine reset, %0d cycles of read_frame while flushing",
                           write_in_flush, room_in_reset, frame_in_flush));
        if (pending_errors != 0)
            fail($sformatf("%0d output_pending errors", pending_errors));
        if (room_errors != 0)
            fail($sformatf("%0d write_room errors", room_errors));
        if (over_reads != 0 || fifo_mismatches != 0)
            fail($sformatf("%0d reads with no whole frame, %0d FIFO entries that differ from those written",
                           over_reads, fifo_mismatches));
        if (LINK) begin
            if (receiver.overruns != 0)
                fail("frames arrived to a full receiver buffer");
            if (receiver.beat_errors != 0 || receiver.beat_seqs.size() != 0)
                fail($sformatf("%0d beat errors, %0d last or abort frames without a beat",
                               receiver.beat_errors, receiver.beat_seqs.size()));
            if (receiver.length_errors != 0 || receiver.crc_errors != 0)
                fail($sformatf("%0d frame length errors, %0d CRC errors on undamaged frames",
                               receiver.length_errors, receiver.crc_errors));
            $display("link cycles %0d; frames accepted %0d, dropped %0d; credit messages %0d; resent %0d, retrains %0d",
                     link_cycle, receiver.accepted, receiver.dropped, receiver.messages, link_counters[63:32],
                     link_counters[95:64]);
        end
        for (int c = 0; c < 84; c++)
            if (residues_seen[c] != 0)
                residues++;
        $display("segments %0d: %0d finished, %0d aborted (%0d at index 0, %0d after their epoch), %0d ended by a reset frame or flush, %0d by an epoch, %0d cut without a frame",
                 segment_total, finished, aborted, early_aborts, late_aborts, reset_ended, epoch_ended, skipped);
        $display("frames: data %0d, last %0d, reset %0d; last frame token counts seen %0d of 84; tokens %0d of %0d",
                 data_frames, last_frames, reset_frames, residues, tokens_received, total_tokens);
        $display("rate: %0.3f tokens a link cycle over %0d cycles; loop turns lost to ring_room %0d (%0d inside segments); most FIFO entries %0d",
                 busy > 0 ? real'(tokens_received) / busy : 0.0, busy, room_waits, token_room_waits, most_entries);
        $display("first cycle: starts %0d, FIFO writes %0d, head reads %0d; at the link reset %0d frames (%0d last) waited in FIFOs",
                 first_marks, first_writes, first_reads, held_frames, held_last_frames);
        if (entries_out != 0)
            $fclose(entries_out);
        if (frames_out != 0)
            $fclose(frames_out);
        if (name != "")
            $display("%s: %0d engine-domain resets, %0d link-domain resets, %0d purges at phases of the other clock; %0d segments finished, %0d aborted, %0d ended by a reset or flush, %0d by an epoch; first-cycle starts %0d, head reads %0d",
                     name, engine_resets, link_resets, purge_rises.size(), finished, aborted, reset_ended, epoch_ended,
                     first_marks, first_reads);
        if (failures == 0) begin
            $display("PASS");
            if (name != "")
                $display("PASS %s", name);
        end else begin
            $display("FAIL: %0d errors", failures);
        end
    endtask

endmodule
