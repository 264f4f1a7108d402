// Self-checking testbench for the output rings and frame mover against a frame FIFO model.
`timescale 1ns/1ps
module output_path_tb;

    int run_segments = 3000;
    bit purge_assign = 0;           // keep assigning while the purge is high
    int read_stall   = 20;          // percent of cycles the FIFO reader waits
    int failures     = 0;

    initial
    begin
        if ($value$plusargs("segments=%d", run_segments)) ;
        if ($value$plusargs("purge_assign=%d", purge_assign)) ;
    end

    logic clock = 0;
    always #5.5555 clock = !clock;

    logic reset_raw = 1;
    logic reset;

    reset_sync reset_sync (.clock(clock), .reset_in(reset_raw), .reset_out(reset));

    task automatic fail(string message);
        $display("FAIL %t %s", $realtime, message);
        failures++;
    endtask

    // DUT
    logic             token_valid = 0;
    logic [2:0]       token_slot = 0;
    logic [19:0]      token = 0;
    logic             mark_valid = 0;
    logic [2:0]       mark_slot = 0;
    logic [1:0]       mark_kind = 0;
    logic [47:0]      mark_data = 0;
    logic [5:0]       ring_room;
    logic             purge = 0;
    logic             frame_flushing = 1;
    logic             frame_room = 0;
    logic             frame_write;
    logic [71:0]      frame_data;
    logic             frame_end;
    logic             output_pending;

    logic             flush_hold;
    logic             flush_boundary;
    logic [5:0][4:0]  frames_written;
    logic [5:0][3:0]  record_index;
    logic [5:0][20:0] records;
    logic [8:0]       read_address;
    logic [71:0]      read_entry;
    logic             release_valid;
    logic [2:0]       release_ring;
    logic [4:0]       release_entries;
    logic             release_last;
    logic [5:0][1:0]  aborts_waiting;

    output_rings rings (
        .clock, .reset, .token_valid, .token_slot, .token, .mark_valid, .mark_slot, .mark_kind, .mark_data,
        .ring_room, .purge, .frame_flushing, .flush_hold, .flush_boundary, .frames_written, .record_index,
        .records, .read_address, .read_entry, .release_valid, .release_ring, .release_entries, .release_last, .aborts_waiting
    );

    frame_mover mover (
        .clock, .reset, .flush_hold, .flush_boundary, .frames_written, .record_index, .records,
        .read_address, .read_entry, .release_valid, .release_ring, .release_entries, .release_last, .aborts_waiting,
        .frame_write, .frame_data, .frame_end, .frame_room, .frame_flushing, .output_pending
    );

    // SEGMENT RECORDS
    typedef struct {
        int          slot;
        logic [47:0] start_fields;
        logic [5:0]  end_fields;
        int          token_total;
        logic [19:0] tokens[$];
        bit          ended;
        bit          cut;           // open at a flush, or started during a purge
        bit          touched;       // a flush came before its last frame was written
        bit          purged;        // started while the purge was high
        bit          lost;          // in flight at an engine reset
        int          frames;        // frames written
        int          received;      // tokens written
        int          terminals;     // last and abort frames written
        bit          aborted;
    } segment_t;

    segment_t segments[$];

    // ENGINE MODEL
    // Slot s has stage 1 on cycles 6n + s and stage 6 five cycles later. A
    // turn emits a token, or the end once the segment has no tokens left.
    longint cycle = 0;
    int     slot_segment [6] = '{default: -1};
    bit     slot_live    [6];
    bit     slot_started [6];
    int     emitted_tokens = 0;
    int     room_bubbles = 0;
    bit     engine_stop = 0;
    bit     purge_wanted = 0;

    function automatic int pick_tokens();
        case ($urandom_range(5))
            0: return $urandom_range(3);
            1: return $urandom_range(12, 4);
            2: return 3 * $urandom_range(40);
            3: return 84 * $urandom_range(3) + $urandom_range(2);
            default: return $urandom_range(300);
        endcase
    endfunction

    always @(posedge clock) begin
        int stage1;
        int stage6;
        bit mark_used;
        cycle <= cycle + 1;
        token_valid <= 0;
        mark_valid  <= 0;
        purge       <= purge_wanted;
        mark_used = 0;

        if (reset) begin
            for (int s = 0; s < 6; s++) begin
                slot_segment[s] = -1;
                slot_live[s]    = 0;
            end
        end else begin
            stage1 = int'((cycle + 1) % 6);
            stage6 = int'((cycle + 1 + 1) % 6);

            // STAGE 6
            if (slot_live[stage6] && slot_segment[stage6] >= 0) begin
                int index;
                index = slot_segment[stage6];
                slot_live[stage6] = 0;
                if (!slot_started[stage6]) begin
                    slot_started[stage6] = 1;
                    mark_valid <= 1;
                    mark_slot  <= 3'(stage6);
                    mark_kind  <= 1;
                    mark_data  <= segments[index].start_fields;
                    mark_used = 1;
                end else if (segments[index].tokens.size() < segments[index].token_total) begin
                    logic [19:0] value;
                    value = 20'($urandom);
                    segments[index].tokens.push_back(value);
                    token_valid <= 1;
                    token_slot  <= 3'(stage6);
                    token       <= value;
                    emitted_tokens++;
                end else begin
                    segments[index].end_fields = 6'($urandom_range(63));
                    segments[index].ended = 1;
                    mark_valid <= 1;
                    mark_slot  <= 3'(stage6);
                    mark_kind  <= 2;
                    mark_data  <= {42'($urandom), segments[index].end_fields};
                    mark_used = 1;
                    slot_segment[stage6] = -1;
                end
            end

            // STAGE 1
            if (slot_segment[stage1] >= 0) begin
                slot_live[stage1] = ring_room[stage1];
                if (!ring_room[stage1])
                    room_bubbles++;
            end

            // ASSIGNMENT
            // None while the purge is high, as control stops assigning for
            // the whole memory abort, unless +purge_assign=1.
            if (!engine_stop && (!purge_wanted || purge_assign) && $urandom_range(7) == 0) begin
                int s;
                s = $urandom_range(5);
                if (slot_segment[s] < 0 && s != stage6) begin
                    segment_t record;
                    record.slot         = s;
                    record.start_fields = {16'($urandom), 32'(segments.size())};
                    record.token_total  = pick_tokens();
                    record.ended        = 0;
                    record.cut          = 0;
                    record.touched      = 0;
                    record.purged       = 0;
                    record.lost         = 0;
                    record.frames       = 0;
                    record.received     = 0;
                    record.terminals    = 0;
                    record.aborted      = 0;
                    segments.push_back(record);
                    slot_segment[s]  = segments.size() - 1;
                    slot_started[s] = 0;
                end
            end
        end
    end

    // FLUSH AND RESET MARKS
    // Every segment whose start the rings have taken and whose last frame
    // has not been written is touched by a flush. One that is open on the
    // ring side is cut and must end with an abort frame, and so must one
    // that starts while the purge is high.
    int ring_open [6] = '{default: -1};
    int purged_segments = 0;
    int flushes = 0;

    always @(posedge clock) begin
        if (reset) begin
            foreach (segments[i])
                if (segments[i].terminals == 0)
                    segments[i].lost = 1;
            for (int s = 0; s < 6; s++)
                ring_open[s] = -1;
        end else begin
            if (rings.flush_start) begin
                flushes++;
                foreach (segments[i])
                    if (segments[i].terminals == 0)
                        segments[i].touched = 1;
                for (int s = 0; s < 6; s++)
                    if (ring_open[s] >= 0)
                        segments[ring_open[s]].cut = 1;
            end
            if (rings.mark_start) begin
                automatic int index = int'(rings.in_mark_data[31:0]);
                ring_open[rings.in_mark_slot] = index;
                if (rings.purging) begin
                    segments[index].purged  = 1;
                    segments[index].cut     = 1;
                    segments[index].touched = 1;
                    purged_segments++;
                end
            end
            if (rings.mark_end)
                ring_open[rings.in_mark_slot] = -1;
        end
    end

    // FRAME FIFO MODEL
    // 1024 entries, write_room registered from the count of free entries
    // and four cycles late, a frame published with its last entry, and a
    // flush that drops every entry and every write while it lasts.
    localparam int FIFO_ENTRIES = 1024;

    int     fifo_used = 0;          // written, published or not
    int     fifo_published = 0;     // entries of published frames
    int     fifo_partial = 0;       // entries of the frame being written
    int     frames_read = 0;
    bit     link_reset_wanted = 0;
    bit     room_pipe [4];
    bit     flushing_before = 1;

    always @(posedge clock) begin
        bit flushing_now;
        flushing_now = frame_flushing;
        if (frame_write && frame_flushing)
            fail("frame_write while frame_flushing is high");
        if (frame_write && flushing_before)
            fail("frame_write in the cycle after frame_flushing was high");
        flushing_before = flushing_now;

        if (flushing_now) begin
            fifo_used      = 0;
            fifo_published = 0;
            fifo_partial   = 0;
        end else begin
            if (frame_write) begin
                fifo_used++;
                fifo_partial++;
                if (fifo_used > FIFO_ENTRIES)
                    fail("frame FIFO overflow");
                if (frame_end) begin
                    fifo_published += fifo_partial;
                    fifo_partial = 0;
                end
            end
            if (fifo_published > 0 && $urandom_range(99) >= read_stall) begin
                fifo_published--;
                fifo_used--;
            end
        end
        room_pipe[0] <= !flushing_now && FIFO_ENTRIES - fifo_used >= 64;
        for (int k = 1; k < 4; k++)
            room_pipe[k] <= room_pipe[k - 1];
        frame_room     <= room_pipe[3] && !flushing_now;
        frame_flushing <= link_reset_wanted || reset;
    end

    // FRAME CHECKER
    // Frames are checked as the mover writes them. A frame cut short by a
    // FIFO flush is forgotten, as the FIFO forgets it.
    int          frame_left = -1;   // tokens entries still to come, -1 before a head
    int          frame_segment;
    int          frame_tokens;
    int          frame_taken;
    logic [71:0] frame_head;
    int          frames_total = 0;
    int          data_frames = 0;
    int          last_frames = 0;
    int          abort_frames = 0;
    int          delivered = 0;

    function automatic int segment_of(logic [47:0] identity);
        automatic int index = int'(identity[31:0]);
        if (index < 0 || index >= segments.size() || segments[index].start_fields != identity)
            return -1;
        return index;
    endfunction

    task automatic finish_frame();
        automatic int index = frame_segment;
        automatic int kind = int'(frame_head[49:48]);
        segments[index].frames++;
        segments[index].received += frame_tokens;
        frames_total++;
        if (kind == 0) begin
            data_frames++;
        end else if (kind == 1) begin
            last_frames++;
            segments[index].terminals++;
            if (segments[index].received != segments[index].token_total)
                fail($sformatf("segment %0d: last frame after %0d of %0d tokens", index,
                               segments[index].received, segments[index].token_total));
            if (frame_head[70:65] != {segments[index].end_fields[5:2], segments[index].end_fields[1:0]})
                fail($sformatf("segment %0d: result and code %h, expected %h", index, frame_head[70:65],
                               segments[index].end_fields));
            if (segments[index].cut)
                fail($sformatf("segment %0d: last frame of a cut segment", index));
            delivered++;
        end else begin
            abort_frames++;
            segments[index].terminals++;
            segments[index].aborted = 1;
            if (!segments[index].touched)
                fail($sformatf("segment %0d: abort frame without a flush", index));
        end
        frame_left = -1;
    endtask

    always @(posedge clock) begin
        if (reset || frame_flushing) begin
            frame_left = -1;
        end else if (frame_write) begin
            if (frame_left < 0) begin
                automatic int index = segment_of(frame_data[47:0]);
                automatic int kind  = int'(frame_data[49:48]);
                automatic int count = int'(frame_data[56:50]);
                frame_head    = frame_data;
                frame_segment = index;
                frame_tokens  = count;
                frame_taken   = 0;
                frame_left    = (count + 2) / 3;
                if (index < 0) begin
                    fail($sformatf("head %018h with an unknown identity", frame_data));
                    frame_left = -2;
                end else begin
                    if (frame_data[71] || kind == 3 || count > 84)
                        fail($sformatf("segment %0d: bad head %018h", index, frame_data));
                    if (kind == 0 && (count != 84 || frame_data[70:65] != 0))
                        fail($sformatf("segment %0d: data frame head %018h", index, frame_data));
                    if (kind == 2 && (count != 0 || frame_data[70:65] != 6'b000011))
                        fail($sformatf("segment %0d: abort frame head %018h", index, frame_data));
                    if (int'(frame_data[64:57]) != segments[index].frames % 256)
                        fail($sformatf("segment %0d: frame index %0d, expected %0d", index, frame_data[64:57],
                                       segments[index].frames));
                    if (segments[index].terminals != 0)
                        fail($sformatf("segment %0d: frame after its last or abort frame", index));
                    if (segments[index].purged && kind != 2)
                        fail($sformatf("segment %0d: started during a purge, frame kind %0d", index, kind));
                end
                if ((frame_left == 0) != frame_end)
                    fail($sformatf("head %018h: frame_end %b with %0d tokens", frame_data, frame_end, count));
                if (frame_left == 0)
                    finish_frame();
            end else if (frame_left > 0) begin
                automatic int index = frame_segment;
                for (int k = 0; k < 3; k++) begin
                    automatic int place = segments[index].received + frame_taken;
                    if (frame_taken < frame_tokens) begin
                        if (place >= segments[index].tokens.size() || frame_data[20*k +: 20] != segments[index].tokens[place])
                            fail($sformatf("segment %0d: token %0d is %05h", index, place, frame_data[20*k +: 20]));
                        frame_taken++;
                    end else if (frame_data[20*k +: 20] != 0) begin
                        fail($sformatf("segment %0d: bits past the last token in %018h", index, frame_data));
                    end
                end
                if (frame_data[71:60] != 0)
                    fail($sformatf("segment %0d: tokens entry %018h", index, frame_data));
                frame_left--;
                if ((frame_left == 0) != frame_end)
                    fail($sformatf("segment %0d: frame_end %b with %0d entries left", index, frame_end, frame_left));
                if (frame_left == 0)
                    finish_frame();
            end else if (frame_end) begin
                frame_left = -1;
            end
        end
    end

    // RING LEVELS
    always @(posedge clock)
        if (!reset)
            for (int r = 0; r < 6; r++)
                if (rings.level[r] > 85)
                    fail($sformatf("ring %0d holds %0d entries", r, rings.level[r]));

    // SEQUENCE
    int resets = 0;
    int link_resets = 0;
    int purges = 0;
    int purges_link_off = 0;

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clock);
    endtask

    // A purge with the reader stopped: every slot must still end its open
    // segment while the purge is high.
    task automatic purge_with_link_off();
        int open_at [6];
        read_stall = 100;
        wait_cycles($urandom_range(6000, 2000));
        purge_wanted = 1;
        wait_cycles(4);
        for (int s = 0; s < 6; s++)
            open_at[s] = slot_segment[s];
        wait_cycles(3000);
        for (int s = 0; s < 6; s++)
            if (open_at[s] >= 0 && !segments[open_at[s]].ended) begin
                fail($sformatf("slot %0d: segment %0d did not end in a purge with the link off", s, open_at[s]));
                $display("  ring %0d: level %0d, frames %0d/%0d released %0d, abort %b, busy %b, drop %b until %0d, record %h, room %b, eligible %b",
                         s, rings.level[s], rings.frames_written[s], mover.frames_read[s], rings.frames_released[s],
                         mover.abort_count[s], mover.busy[s], mover.drop_valid[s], mover.drop_until[s], records[s],
                         ring_room[s], mover.eligible[s]);
            end
        purge_wanted = 0;
        purges_link_off++;
        read_stall = 20;
    endtask

    initial begin
        #(100ns);
        reset_raw = 0;
        wait_cycles(20);
        link_reset_wanted = 0;

        wait (segments.size() > run_segments / 6);
        read_stall = 97;
        wait (segments.size() > run_segments / 4);
        read_stall = 20;

        // link-domain resets, seen as FIFO flushes, in mid-traffic
        for (int r = 0; r < 8; r++) begin
            wait_cycles($urandom_range(3000, 300));
            link_reset_wanted = 1;
            wait_cycles($urandom_range(40, 1));
            link_reset_wanted = 0;
            link_resets++;
        end

        // purges, with the reader slowed so that rings are full
        read_stall = 90;
        for (int p = 0; p < 6; p++) begin
            wait_cycles($urandom_range(2000, 300));
            purge_wanted = 1;
            wait_cycles($urandom_range(300, 1));
            purge_wanted = 0;
            purges++;
        end
        read_stall = 20;

        purge_with_link_off();
        purge_with_link_off();

        // a FIFO flush during a purge, and an engine reset
        wait_cycles(2000);
        purge_wanted = 1;
        wait_cycles(50);
        link_reset_wanted = 1;
        wait_cycles(10);
        link_reset_wanted = 0;
        wait_cycles(100);
        purge_wanted = 0;
        for (int r = 0; r < 3; r++) begin
            wait_cycles($urandom_range(5000, 500));
            reset_raw = 1;
            #($urandom_range(60, 5) * 1ns);
            reset_raw = 0;
            resets++;
        end

        wait (segments.size() > run_segments);
        engine_stop = 1;
        wait_cycles(20000);

        foreach (segments[i]) begin
            if (segments[i].lost)
                continue;
            if (segments[i].ended && segments[i].terminals != 1)
                fail($sformatf("segment %0d of slot %0d: %0d last or abort frames", i, segments[i].slot,
                               segments[i].terminals));
        end
        if (output_pending)
            fail("output_pending high with the mover idle");
        if (purged_segments == 0)
            fail("no segment started during a purge");

        $display("output_path_tb: %0d segments, %0d delivered, %0d aborted, %0d tokens, %0d frames (%0d data, %0d last, %0d abort), %0d turns without room, %0d flushes, %0d link resets, %0d purges, %0d with the link off, %0d segments started in one, %0d engine resets, %0d failures",
                 segments.size(), delivered, abort_frames, emitted_tokens, frames_total, data_frames, last_frames,
                 abort_frames, room_bubbles, flushes, link_resets, purges, purges_link_off, purged_segments, resets,
                 failures);
        if (failures != 0)
            $fatal(1, "output_path_tb FAILED");
        $display("PASS");
        $finish;
    end

    // WATCHDOG
    int frames_before = -1;

    initial forever begin
        #(400us);
        if (frames_total == frames_before && !engine_stop)
            $fatal(1, "FAIL %t no frame written for 400 us", $realtime);
        frames_before = frames_total;
    end

    initial begin
        #(200ms);
        $fatal(1, "FAIL time-out");
    end

endmodule
