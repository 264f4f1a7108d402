// First-cycle and phase sweeps of frame_fifo: resets of either side at each phase of the other clock, with frames written and read in the first cycle allowed.
`timescale 1ns/1ps
module frame_fifo_phases;

    localparam int STEPS = 16;              // assertion phases per clock period

    // SETTINGS
    string   name          = "frame_fifo_phases";
    realtime engine_period = 11.111ns;
    realtime link_period   = 6.667ns;
    realtime link_phase    = 0.0ns;
    int      rounds        = 3;
    int      write_gaps    = 0;             // percent of cycles inside a frame without a write
    int      read_gaps     = 0;             // percent of cycles without a read
    bit      early_read    = 0;             // the first tokens entry is read in the cycle the head arrives
    bit      hold_reads    = 1;             // no head is read, so that the FIFO fills
    int      head_gap      = 0;             // cycles between a head's arrival and the first tokens read
    int      failures      = 0;

    // A far reset reaches the other side through the flush handshake: a
    // two-stage synchronizer, which may take one edge more when its input
    // changes near an edge, the busy level and the registered status. A
    // status output may therefore show the old state up to five edges after
    // the far reset asserts. With +strict it must fall by the first edge
    // after it, so that transfers are refused from the far reset's assertion.
    int      far_edges     = 5;

    // An engine reset raises the flush level only at the next engine edge,
    // so read_frame may stay high for one engine period more.
    int      far_read_edges_limit;

    initial begin
        if ($test$plusargs("strict"))
            far_edges = 1;
        if ($value$plusargs("name=%s", name)) ;
        if ($value$plusargs("engine_period=%f", engine_period)) ;
        if ($value$plusargs("link_period=%f", link_period)) ;
        if ($value$plusargs("link_phase=%f", link_phase)) ;
        if ($value$plusargs("rounds=%d", rounds)) ;
        if ($value$plusargs("write_gaps=%d", write_gaps)) ;
        if ($value$plusargs("read_gaps=%d", read_gaps)) ;
        early_read = $test$plusargs("early_read");
        if ($value$plusargs("head_gap=%d", head_gap)) ;
        far_read_edges_limit = $test$plusargs("strict") ? far_edges : far_edges + $rtoi($ceil(engine_period / link_period));
    end

    task automatic fail(string message);
        if (failures < 20)
            $display("FAIL %s %0t: %s", name, $realtime, message);
        failures++;
    endtask

    // CLOCKS
    logic clock      = 0;
    logic link_clock = 0;

    initial forever #(engine_period / 2) clock = !clock;
    initial begin
        #(link_phase);
        forever #(link_period / 2) link_clock = !link_clock;
    end

    // RESETS
    // Asserted at once and released on the second edge after the request
    // falls, as reset_sync gives them.
    logic       engine_reset_request = 1;
    logic       link_reset_request   = 1;
    logic [1:0] engine_chain = 2'b11;
    logic [1:0] link_chain   = 2'b11;

    always @(posedge clock or posedge engine_reset_request)
        if (engine_reset_request) engine_chain <= 2'b11;
        else                      engine_chain <= {engine_chain[0], 1'b0};

    always @(posedge link_clock or posedge link_reset_request)
        if (link_reset_request) link_chain <= 2'b11;
        else                    link_chain <= {link_chain[0], 1'b0};

    wire engine_reset = engine_chain[1];
    wire link_reset   = link_chain[1];

    // DUT
    logic        write_intent = 0;
    logic        write_valid;
    logic [71:0] write_data  = '0;
    logic        write_end   = 0;
    logic        write_room;
    logic        write_flushing;
    logic        read_frame;
    logic        read_enable;
    logic        read_enable_register = 0;
    logic        head_now = 0;              // the head of a read is on read_data in this cycle
    logic [71:0] read_data;
    logic        read_flushing;

    // A write never reaches the FIFO while it flushes, as the port requires.
    assign write_valid = write_intent && !write_flushing;

    // With +early_read the first tokens entry is read as soon as the head is
    // on read_data, the earliest that a framer can know the frame's length.
    wire read_early = early_read && head_now && read_data[56:50] != '0 && !read_flushing && !link_reset;

    assign read_enable = read_enable_register || read_early;

    frame_fifo dut (
        .write_clock(clock), .write_reset(engine_reset),
        .write_valid, .write_data, .write_end, .write_room, .write_flushing,
        .read_clock(link_clock), .read_reset(link_reset),
        .read_frame, .read_enable, .read_data, .read_flushing
    );

    // FRAMES
    // Frame k has a head with kind, count and index from k, and tokens that
    // hold k, so a stale or mixed entry shows. Published frames wait in a
    // list in order, and only frames marked below may be missing.
    typedef struct {
        int  serial;
        int  count;
        bit  droppable;
    } frame_t;

    frame_t published [$];
    int     serial       = 0;
    int     frames_read  = 0;
    int     frames_lost  = 0;

    function automatic logic [71:0] head_of(int k, int count);
        logic [71:0] head;
        head        = '0;
        head[47:0]  = 48'(k);
        head[49:48] = count == 84 ? 2'd0 : 2'd1;
        head[56:50] = 7'(count);
        head[64:57] = 8'(k);
        if (count != 84) begin
            head[66:65] = 2'(k);
            head[70:67] = 4'(k >> 2);
        end
        return head;
    endfunction

    function automatic logic [71:0] entry_of(int k, int count, int position);
        logic [71:0] entry;
        entry = '0;
        for (int t = 0; t < 3; t++)
            if (3 * position + t < count)
                entry[20*t +: 20] = {8'(k), 12'(3 * position + t)};
        return entry;
    endfunction

    function automatic int count_of(int k);
        case (k % 7)
            0:       return 84;
            1:       return 0;
            2:       return 1;
            3:       return 83;
            4:       return 2;
            5:       return 84;
            default: return (k * 13) % 84;
        endcase
    endfunction

    // A frame published before either side's flush starts may be flushed,
    // because a far reset reaches the other side some cycles later.
    always @(posedge engine_reset or posedge link_reset or posedge write_flushing or posedge read_flushing)
        foreach (published[i]) published[i].droppable = 1;

    // WRITER
    // A frame starts on write_room, in the first cycle that shows it after
    // a reset, and its entries follow one a cycle with optional gaps. A
    // frame cut by write_flushing is dropped from the writer's list, so
    // any part of it that arrives is an error.
    int  writing      = -1;             // position of the next entry, -1 between frames
    int  write_count  = 0;
    int  first_writes = 0;              // frames started in the first cycle write_room rose after a reset
    int  cut_frames   = 0;
    bit  room_before  = 0;
    bit  write_after_reset = 0;
    int  far_write_edges = 100;         // write edges since the link reset asserted
    int  room_most    = 0;              // most write edges with write_room high into a link reset
    bit  link_reset_seen = 0;

    always @(posedge link_reset) begin
        far_write_edges = 0;
        link_reset_seen = 1;
    end

    // The FIFO takes write_valid at this edge, so a frame is published, or
    // cut by a write that the flush gating kept back, here.
    bit  frame_cut = 0;                 // a write of the frame being written was not made

    bit  fill_seen = 0;                 // write_room fell with no flush

    always @(posedge clock) begin
        if (!write_room && !write_flushing && !engine_reset && room_before)
            fill_seen = 1;
        if (engine_reset && write_room)
            fail("write_room high in the engine-domain reset");
        if (write_flushing && write_room)
            fail("write_room high while write_flushing");
        if (link_reset_seen) begin
            far_write_edges++;
            if (write_room && !write_flushing) begin
                if (far_write_edges > room_most)
                    room_most = far_write_edges;
                if (far_write_edges > far_edges)
                    fail($sformatf("write_room high %0d engine edges into a link-domain reset", far_write_edges));
            end else begin
                link_reset_seen = 0;
            end
        end

        // the write offered in the cycle before this edge
        if (write_intent && !engine_reset) begin
            if (!write_valid)
                frame_cut = 1;
            else if (write_end && !frame_cut)
                published.push_back('{serial - 1, count_of(serial - 1), 0});
            if (write_end)
                frame_cut = 0;
        end

        write_intent <= 0;
        write_end    <= 0;
        if (engine_reset || write_flushing) begin
            if (writing >= 0 || frame_cut)
                cut_frames++;
            writing   = -1;
            frame_cut = 0;
            write_after_reset = 1;
        end else if (writing < 0) begin
            if (write_room) begin
                write_count = count_of(serial);
                write_intent <= 1;
                write_data   <= head_of(serial, write_count);
                write_end    <= write_count == 0;
                if (write_after_reset && !room_before)
                    first_writes++;
                write_after_reset = 0;
                serial++;
                if (write_count != 0)
                    writing = 0;
            end
        end else if (write_gaps == 0 || $urandom_range(99) >= write_gaps) begin
            write_intent <= 1;
            write_data   <= entry_of(serial - 1, write_count, writing);
            writing++;
            if (writing == (write_count + 2) / 3) begin
                write_end <= 1;
                writing = -1;
            end
        end
        room_before = write_room && !engine_reset && !write_flushing;
    end

    // READER
    // A head is read in the first cycle read_frame shows, and its tokens
    // entries once the head has arrived, two edges after its read, or
    // +head_gap cycles later. The
    // reader keeps a FIFO out of its choice for three cycles after a
    // frame's last read, and drops a frame partly read when a flush shows.
    int  state       = 0;               // 0 idle, 1 head in flight, 2 reading, 3 settling
    int  wait_count  = 0;
    int  to_read     = 0;
    int  gap_left    = 0;
    int  arrived     = 0;               // tokens entries of the frame arrived
    int  frame_serial = -1;
    int  frame_count = 0;
    logic [71:0] head;
    bit  issued [1:3];
    bit  issued_head [1:3];
    bit  read_after_reset = 0;
    bit  read_flush_before = 0;
    bit  frame_before = 0;
    int  first_reads  = 0;              // heads read in the first cycle read_frame rose after a reset
    int  partial_drops = 0;
    int  far_read_edges = 100;          // read edges since the engine reset asserted
    int  flush_wait_most = 0;           // most read edges from an engine reset to read_flushing
    int  window_frames = 0;             // frames read whole after an engine reset asserted, before read_flushing
    bit  engine_reset_seen = 0;
    int  flush_events = 0;

    always @(posedge engine_reset) begin
        far_read_edges    = 0;
        engine_reset_seen = 1;
        flush_events++;
    end

    task automatic frame_arrived();
        frames_read++;
        while (published.size() > 0 && published[0].serial != frame_serial && published[0].droppable) begin
            void'(published.pop_front());
            frames_lost++;
        end
        if (published.size() == 0 || published[0].serial != frame_serial)
            fail($sformatf("frame %0d read, frame %0d is next", frame_serial,
                           published.size() > 0 ? published[0].serial : -1));
        else
            void'(published.pop_front());
        if (engine_reset_seen)
            window_frames++;
    endtask

    always @(posedge link_clock) begin
        automatic logic [71:0] entry = read_data;
        if (link_reset && read_frame)
            fail("read_frame high in the link-domain reset");
        if (read_flushing && read_frame)
            fail("read_frame high while read_flushing");
        if (engine_reset_seen) begin
            far_read_edges++;
            if (read_flushing || link_reset) begin
                engine_reset_seen = 0;
                if (far_read_edges > flush_wait_most)
                    flush_wait_most = far_read_edges;
            end else if (far_read_edges > far_read_edges_limit && read_frame) begin
                fail($sformatf("read_frame high %0d link edges into an engine-domain reset with no flush shown",
                               far_read_edges));
            end
        end

        read_enable_register <= 0;
        head_now <= issued[2] && issued_head[2] && !link_reset && !read_flushing;
        if (link_reset || read_flushing) begin
            if (!read_flush_before && (state == 1 || state == 2))
                partial_drops++;
            // Frames published before the reset are flushed with it.
            if (!read_flush_before)
                while (published.size() > 0 && published[0].droppable) begin
                    void'(published.pop_front());
                    frames_lost++;
                end
            state     = 0;
            issued[1] = 0;
            issued[2] = 0;
            issued[3] = 0;
            read_after_reset = 1;
        end else begin
            // the entry of the read that the FIFO took two edges ago
            if (issued[3]) begin
                if (issued_head[3]) begin
                    head         = entry;
                    frame_count  = int'(entry[56:50]);
                    frame_serial = int'(entry[31:0]);
                    if (entry != head_of(frame_serial, count_of(frame_serial)))
                        fail($sformatf("head %h read, frame %0d has head %h", entry, frame_serial,
                                       head_of(frame_serial, count_of(frame_serial))));
                    to_read = (frame_count + 2) / 3;
                    arrived = 0;
                    gap_left = head_gap;
                    if (read_early)
                        to_read--;
                    state   = to_read == 0 ? 3 : 2;
                    wait_count = 0;
                    if (to_read == 0)
                        frame_arrived();
                end else begin
                    if (entry != entry_of(frame_serial, frame_count, arrived))
                        fail($sformatf("entry %0d of frame %0d is %h, expected %h", arrived, frame_serial, entry,
                                       entry_of(frame_serial, frame_count, arrived)));
                    arrived++;
                    if (arrived == (frame_count + 2) / 3)
                        frame_arrived();
                end
            end

            issued[3]      = issued[2];
            issued_head[3] = issued_head[2];
            issued[2]      = issued[1];
            issued_head[2] = issued_head[1];
            issued[1]      = read_early;
            issued_head[1] = 0;
            case (state)
                0: if (read_frame && !hold_reads && (read_gaps == 0 || $urandom_range(99) >= read_gaps)) begin
                    read_enable_register <= 1;
                    issued[1]      = 1;
                    issued_head[1] = 1;
                    if (read_after_reset && !frame_before)
                        first_reads++;
                    read_after_reset = 0;
                    state = 1;
                end
                1: ;
                2: if (gap_left > 0) begin
                    gap_left--;
                end else if (to_read > 0 && (read_gaps == 0 || $urandom_range(99) >= read_gaps)) begin
                    read_enable_register <= 1;
                    issued[1]      = 1;
                    issued_head[1] = 0;
                    to_read--;
                end else if (to_read == 0 && arrived == (frame_count + 2) / 3) begin
                    state = 3;
                    wait_count = 0;
                end
                default: begin
                    wait_count++;
                    if (wait_count >= 3)
                        state = 0;
                end
            endcase
        end
        frame_before      = read_frame && !read_flushing && !link_reset;
        read_flush_before = read_flushing || link_reset;
    end

    task automatic pulse_reset(bit on_engine, realtime length);
        if (on_engine) engine_reset_request = 1;
        else           link_reset_request   = 1;
        #(length);
        if (on_engine) engine_reset_request = 0;
        else           link_reset_request   = 0;
    endtask

    // SEQUENCE
    // Each round asserts an engine reset at every sixteenth of the link
    // period and a link reset at every sixteenth of the engine period while
    // frames flow, each held for the shortest time its synchronizer gives or
    // a few cycles longer, and then a second reset of either side at an
    // eighth of the two periods apart through the first one's flush.
    initial begin
        #(20 * engine_period + 20 * link_period + 2.3ns);
        engine_reset_request = 0;
        link_reset_request   = 0;

        // The FIFO fills until write_room falls, and then drains.
        #(1500 * engine_period);
        if (!fill_seen)
            fail("write_room never fell while the reader held off");
        hold_reads = 0;
        #(300 * engine_period);

        for (int round = 0; round < rounds; round++)
            for (int k = 0; k < STEPS; k++) begin
                wait (read_enable_register);
                @(posedge link_clock);
                #(link_period * (k + 0.5) / STEPS);
                pulse_reset(1, (round % 3) * engine_period + 0.1ns);
                #(200 * engine_period);

                wait (write_intent);
                @(posedge clock);
                #(engine_period * (k + 0.5) / STEPS);
                pulse_reset(0, (round % 3) * link_period + 0.1ns);
                #(200 * engine_period);
            end

        for (int first = 0; first < 2; first++)
            for (int second = 0; second < 2; second++)
                for (int k = 0; k < 24; k++) begin
                    @(posedge clock);
                    #(0.3ns);
                    pulse_reset(first == 0, 1.0ns);
                    if (first == 0) @(negedge engine_reset);
                    else            @(negedge link_reset);
                    #(k * (engine_period + link_period) / 8.0 + 0.1ns);
                    pulse_reset(second == 0, ((k % 3) + 0.5) * (second == 0 ? engine_period : link_period));
                    #(200 * engine_period);
                end

        // Let the last frames drain.
        #(200 * engine_period);
        if (frames_read < 100 || first_writes == 0 || first_reads == 0 || flush_events == 0)
            fail($sformatf("too little traffic: %0d frames read, %0d first-cycle writes, %0d first-cycle reads",
                           frames_read, first_writes, first_reads));
        $display("%s: periods %0.3f/%0.3f ns, phase %0.3f ns; %0d frames written, %0d read, %0d lost to resets, %0d cut by the writer, %0d dropped part-read; first-cycle writes %0d, reads %0d; read_flushing at most %0d link edges after an engine reset; %0d frames read whole in that window; write_room high at most %0d engine edges into a link reset; %0d failures",
                 name, engine_period, link_period, link_phase, serial, frames_read, frames_lost, cut_frames,
                 partial_drops, first_writes, first_reads, flush_wait_most, window_frames, room_most, failures);
        if (failures != 0)
            $fatal(1, "FAILED %s", name);
        $display("PASS %s", name);
        $finish;
    end

endmodule
