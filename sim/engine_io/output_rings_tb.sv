// Self-checking testbench for output_rings with six slots and a framer-like reader.
`timescale 1ns/1ps
module output_rings_tb;

    // CLOCKS
    realtime engine_period = 11.111ns;
    realtime link_period   = 6.667ns;
    int      run_segments  = 3000;
    int      read_stall    = 20;
    int      failures      = 0;

    initial begin
        if ($value$plusargs("engine_period=%f", engine_period)) ;
        if ($value$plusargs("link_period=%f", link_period)) ;
        if ($value$plusargs("segments=%d", run_segments)) ;
    end

    logic clock = 0;
    logic link_clock = 0;

    always #(engine_period / 2) clock = !clock;
    always #(link_period / 2)   link_clock = !link_clock;

    logic engine_reset_raw = 1;
    logic link_reset_raw = 1;
    logic reset;
    logic link_reset;

    reset_sync engine_reset_sync (.clock(clock),      .reset_in(engine_reset_raw), .reset_out(reset));
    reset_sync link_reset_sync   (.clock(link_clock), .reset_in(link_reset_raw),   .reset_out(link_reset));

    // DUT
    logic             token_valid = 0;
    logic [2:0]       token_slot = 0;
    logic [19:0]      token = 0;
    logic             mark_valid = 0;
    logic [2:0]       mark_slot = 0;
    logic [1:0]       mark_kind = 0;
    logic [47:0]      mark_data = 0;
    logic             purge = 0;
    logic [5:0]       ring_room;
    logic [5:0]       frame_ready;
    logic [5:0][6:0]  ring_level;
    logic             read_enable = 0;
    logic [2:0]       read_slot = 0;
    logic [71:0]      read_data;
    logic [5:0]       flushing;

    output_rings dut (.*);

    // SEGMENT RECORDS
    typedef struct {
        int          slot;
        logic [47:0] start_fields;
        logic [5:0]  end_fields;
        int          token_total;
        logic [19:0] tokens[$];
        bit          ended;
        bit          touched;       // a flush came while it was in flight
        bit          purged;        // started while a purge was high
        bit          delivered;
    } segment_t;

    segment_t segments[$];

    // ENGINE MODEL
    // Slot s has stage 1 on cycles 6n + s and stage 6 five cycles later. A
    // turn emits a token, or the end once the segment has no tokens left.
    longint cycle = 0;
    int     slot_segment [6] = '{default: -1};
    bit     slot_live    [6];
    int     emitted_tokens = 0;
    int     room_bubbles = 0;
    bit     engine_stop = 0;

    function automatic int pick_tokens();
        case ($urandom_range(5))
            0: return $urandom_range(3);
            1: return $urandom_range(12, 4);
            2: return 3 * $urandom_range(40);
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
        mark_used = 0;

        if (reset) begin
            for (int s = 0; s < 6; s++) begin
                if (slot_segment[s] >= 0)
                    segments[slot_segment[s]].touched = 1;
                slot_segment[s] = -1;
                slot_live[s]    = 0;
            end
        end else begin
            // These drives land in cycle + 1.
            stage1 = int'((cycle + 1) % 6);
            stage6 = int'((cycle + 1 + 1) % 6);

            // STAGE 6
            if (slot_live[stage6] && slot_segment[stage6] >= 0) begin
                int index;
                index = slot_segment[stage6];
                slot_live[stage6] = 0;
                if (segments[index].tokens.size() < segments[index].token_total) begin
                    logic [19:0] value;
                    value = 20'($urandom);
                    segments[index].tokens.push_back(value);
                    token_valid <= 1;
                    token_slot  <= 3'(stage6);
                    token       <= value;
                    emitted_tokens++;
                end else begin
                    segments[index].end_fields = 6'($urandom);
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
            // ring_room is read in the cycle that the drives land in, which
            // the sampled value of the cycle before stands for here.
            if (slot_segment[stage1] >= 0) begin
                slot_live[stage1] = ring_room[stage1];
                if (!ring_room[stage1])
                    room_bubbles++;
            end

            // ASSIGNMENT
            if (!mark_used && !engine_stop && $urandom_range(7) == 0) begin
                int s;
                s = $urandom_range(5);
                if (slot_segment[s] < 0 && s != stage6) begin
                    segment_t record;
                    record.slot         = s;
                    record.start_fields = {16'($urandom), 32'(segments.size())};
                    record.token_total  = pick_tokens();
                    record.ended        = 0;
                    record.touched      = 0;
                    record.purged       = 0;
                    record.delivered    = 0;
                    segments.push_back(record);
                    slot_segment[s] = segments.size() - 1;
                    mark_valid <= 1;
                    mark_slot  <= 3'(s);
                    mark_kind  <= 1;
                    mark_data  <= record.start_fields;
                end
            end
        end
    end

    // Every segment in flight when a flush starts may be cut.
    always @(posedge clock)
        if (dut.flush_start || reset)
            foreach (segments[i])
                if (!segments[i].delivered)
                    segments[i].touched = 1;

    // PURGE
    // A segment whose start the rings take while the purge is high must not
    // reach the reader at all.
    int purges = 0;
    int purged_segments = 0;
    bit purge_wanted = 0;

    always @(posedge clock)
        purge <= purge_wanted;

    always @(posedge clock)
        if (!reset && dut.mark_start && dut.purging && slot_segment[dut.in_mark_slot] >= 0) begin
            segments[slot_segment[dut.in_mark_slot]].purged  = 1;
            segments[slot_segment[dut.in_mark_slot]].touched = 1;
            purged_segments++;
        end

    // FRAMER MODEL
    // A ready ring is read in a burst of exactly ring_level back-to-back
    // reads, its oldest finished frame. The framer leaves at least two idle
    // cycles after a burst and looks at a ring's status no sooner than six
    // cycles after its last read, because the status shows a read four
    // cycles after read_enable.
    typedef enum {LOOK, BURST, READ, WAIT, PAUSE, SETTLE} framer_state_t;

    framer_state_t framer = LOOK;
    int      frame_ring = 0;
    int      frame_reads = 0;
    int      open_segment [6] = '{default: -1};
    logic [19:0] received_tokens [6][1024];
    int      received_count [6];
    bit      expect_start [6] = '{default: 1};
    int      delivered = 0;
    int      frames = 0;
    int      bursts = 0;
    int      flush_seen = 0;
    bit      flushing_before = 0;
    int      ends_taken [6] = '{default: 0};
    longint  link_cycle = 0;
    longint  last_read [6] = '{default: -10};

    task automatic take_entry(int ring, logic [71:0] entry);
        case (entry[71:70])
            2'd1: begin
                int index;
                index = int'(entry[31:0]);
                if (open_segment[ring] >= 0) begin
                    $display("FAIL %t ring %0d start of %0d inside segment %0d", $realtime, ring, index, open_segment[ring]);
                    failures++;
                end
                if (index < segments.size() && segments[index].purged) begin
                    $display("FAIL %t ring %0d start of segment %0d, taken during a purge", $realtime, ring, index);
                    failures++;
                end
                if (index >= segments.size() || segments[index].slot != ring || segments[index].start_fields != entry[47:0]) begin
                    $display("FAIL %t ring %0d bad start entry %h", $realtime, ring, entry);
                    failures++;
                end else begin
                    open_segment[ring] = index;
                    received_count[ring] = 0;
                end
                expect_start[ring] = 0;
            end
            2'd0: begin
                int count;
                count = int'(entry[69:68]);
                if (open_segment[ring] < 0 || count == 0) begin
                    $display("FAIL %t ring %0d tokens entry %h outside a segment", $realtime, ring, entry);
                    failures++;
                end else begin
                    if (received_count[ring] % 3 != 0) begin
                        $display("FAIL %t ring %0d partial tokens entry before the last", $realtime, ring);
                        failures++;
                    end
                    for (int k = 0; k < count; k++) begin
                        if (received_count[ring] < 1024)
                            received_tokens[ring][received_count[ring]] = entry[20*k +: 20];
                        received_count[ring]++;
                    end
                end
            end
            2'd2: begin
                int index;
                index = open_segment[ring];
                if (index < 0) begin
                    $display("FAIL %t ring %0d end entry outside a segment", $realtime, ring);
                    failures++;
                end else begin
                    bit same;
                    same = received_count[ring] == segments[index].tokens.size();
                    for (int k = 0; same && k < received_count[ring]; k++)
                        same = received_tokens[ring][k] == segments[index].tokens[k];
                    if (!same || entry[5:0] != segments[index].end_fields) begin
                        $display("FAIL %t ring %0d segment %0d: %0d tokens received, %0d sent, end %h/%h",
                                 $realtime, ring, index, received_count[ring], segments[index].tokens.size(),
                                 entry[5:0], segments[index].end_fields);
                        failures++;
                    end
                    segments[index].delivered = 1;
                    delivered++;
                end
                open_segment[ring] = -1;
                ends_taken[ring]++;
            end
            default: begin
                $display("FAIL %t ring %0d entry of kind 3", $realtime, ring);
                failures++;
            end
        endcase
        if (expect_start[ring] && entry[71:70] != 2'd1) begin
            $display("FAIL %t ring %0d first entry after a flush is not a start", $realtime, ring);
            failures++;
        end
    endtask

    always @(posedge link_clock) begin
        read_enable <= 0;
        link_cycle++;
        if (read_enable)
            last_read[read_slot] = link_cycle - 1;

        if (flushing != 6'h00 && flushing != 6'h3f) begin
            $display("FAIL %t flushing bits differ", $realtime);
            failures++;
        end
        if (flushing[0] && frame_ready != 0) begin
            $display("FAIL %t frame_ready during a flush", $realtime);
            failures++;
        end

        if (link_reset || flushing[0]) begin
            if (!flushing_before)
                flush_seen++;
            flushing_before = 1;
            for (int r = 0; r < 6; r++) begin
                open_segment[r] = -1;
                expect_start[r] = 1;
                ends_taken[r]   = 0;
            end
            framer <= LOOK;
        end else begin
            flushing_before = 0;

            // A ready ring must offer a frame of 1 to 30 entries, and a read
            // must find an entry written.
            for (int r = 0; r < 6; r++)
                if (frame_ready[r] && link_cycle - last_read[r] > 5 && (ring_level[r] == 0 || ring_level[r] > 30)) begin
                    $display("FAIL %t ring %0d offered with a frame of %0d entries", $realtime, r, ring_level[r]);
                    failures++;
                end
            if (dut.read_go && dut.read_pointer[dut.request_slot] == dut.write_pointer[dut.request_slot]) begin
                $display("FAIL %t read of empty ring %0d", $realtime, dut.request_slot);
                failures++;
            end

            case (framer)
                LOOK: begin
                    if ($urandom_range(1))
                        frame_ring = $urandom_range(5);
                    if (frame_ready[frame_ring] && link_cycle - last_read[frame_ring] > 5
                            && $urandom_range(99) >= read_stall) begin
                        frame_reads = int'(ring_level[frame_ring]);
                        bursts++;
                        framer <= BURST;
                    end
                end
                BURST: begin
                    read_enable <= 1;
                    read_slot   <= 3'(frame_ring);
                    frame_reads--;
                    if (frame_reads == 0) begin
                        frames++;
                        framer <= PAUSE;
                    end
                end
                READ, WAIT: framer <= LOOK;
                PAUSE: framer <= SETTLE;
                SETTLE: framer <= LOOK;
            endcase
        end
    end

    // The entry is on read_data three cycles after read_enable. An entry
    // that a flush kept the ring from reading has bit 67 set.
    logic [2:0] read_before = '0;
    logic [2:0][2:0] read_before_slot;

    always @(posedge link_clock) begin
        read_before      <= {read_before[1:0], read_enable && !flushing[0]};
        read_before_slot <= {read_before_slot[1:0], read_slot};
        if (read_before[2] && !flushing[0] && !link_reset && !read_data[67])
            take_entry(int'(read_before_slot[2]), read_data);
    end

    // TRACE
    bit trace = 0;
    initial trace = $test$plusargs("trace");

    always @(posedge clock)
        if (trace && dut.memory_write)
            $display("%t write %0d/%0d %h", $realtime, dut.memory_write_address[8:6], dut.memory_write_address[5:0], dut.memory_write_data);

    always @(posedge link_clock)
        if (trace && read_before[2])
            $display("%t read %0d %h", $realtime, read_before_slot[2], read_data);

    // SEQUENCE
    int reset_count = 0;

    initial begin
        #(100ns);
        engine_reset_raw = 0;
        link_reset_raw   = 0;

        // free running, then a slow link so the rings fill
        wait (segments.size() > run_segments / 3);
        read_stall = 97;
        wait (segments.size() > run_segments / 2);
        read_stall = 20;

        // resets of each domain in mid-traffic
        for (int r = 0; r < 10; r++) begin
            #($urandom_range(30000, 3000) * 1ns);
            if (r % 2 == 0) link_reset_raw = 1; else engine_reset_raw = 1;
            #($urandom_range(100, 5) * 1ns + $urandom_range(999) * 1ps);
            link_reset_raw   = 0;
            engine_reset_raw = 0;
            reset_count++;
        end

        // purges with the reader slowed, so that rings are full when they come
        read_stall = 97;
        for (int p = 0; p < 6; p++) begin
            #($urandom_range(20000, 3000) * 1ns);
            purge_wanted = 1;
            #($urandom_range(3000, 200) * 1ns);
            purge_wanted = 0;
            purges++;
        end
        read_stall = 20;

        wait (segments.size() > run_segments);
        engine_stop = 1;
        #(200us);

        foreach (segments[i])
            if (segments[i].ended && !segments[i].touched && !segments[i].delivered) begin
                $display("FAIL segment %0d of slot %0d never delivered", i, segments[i].slot);
                failures++;
            end

        if (purged_segments == 0) begin
            $display("FAIL no segment started during a purge");
            failures++;
        end
        $display("output_rings_tb periods %0.3f/%0.3f ns: %0d segments, %0d delivered, %0d tokens, %0d frames (%0d bursts), %0d turns without room, %0d resets, %0d flushes seen, %0d purges, %0d segments started in one, %0d failures",
                 engine_period, link_period, segments.size(), delivered, emitted_tokens, frames, bursts, room_bubbles, reset_count, flush_seen, purges, purged_segments, failures);
        if (failures != 0)
            $fatal(1, "output_rings_tb FAILED");
        $display("PASS");
        $finish;
    end

    // WATCHDOG
    int delivered_before = -1;

    initial forever begin
        #(300us);
        if (delivered == delivered_before && !engine_stop)
            $fatal(1, "FAIL %t no segment delivered for 300 us", $realtime);
        delivered_before = delivered;
    end

endmodule
