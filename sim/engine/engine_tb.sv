// Self-checking testbench of one engine with its readers, rings and frame mover, across two clocks.
`timescale 1ns/1ps
module engine_tb;

    // CLOCKS
    logic clock = 1'b0;
    logic sdram_clock = 1'b0;
    logic reset = 1'b1;
    logic sdram_reset = 1'b1;

    always #5.55 clock = ~clock;
    always #5.0  sdram_clock = ~sdram_clock;

    // DUT SIGNALS
    logic        table_write;
    logic        table_bank;
    logic [1:0]  table_select;
    logic [11:0] table_address;
    logic [35:0] table_data;
    logic        assign_valid;
    logic        assign_ready;
    logic [2:0]  assign_slot;
    logic        assign_bank;
    logic [2:0]  assign_tag;
    logic [15:0] assign_segment;
    logic [6:0]  assign_gx, assign_gy;
    logic [1:0]  assign_plane;
    logic [3:0]  assign_first_row, assign_rows, assign_columns;
    logic [5:0]  slot_busy;
    logic        done_valid, done_ready;
    logic [2:0]  done_slot;
    logic        done_bank;
    logic [2:0]  done_tag;
    logic [1:0]  done_result;
    logic [3:0]  done_code;
    logic [5:0]  slot_write_valid;
    logic [5:0]  slot_write_ready;
    logic [5:0][35:0] slot_write_data;
    logic [5:0][9:0]  slot_write_free;
    logic        frame_write;
    logic [71:0] frame_data;
    logic        frame_end;
    logic        frame_room;
    logic        frame_flushing;
    logic        output_pending;
    logic        ring_purge = 1'b0;           // with +purge=1, high through the SDRAM reset's drain

    engine dut (.*);

    // STIMULUS
    int          image_write_first[$], image_write_count[$];
    int          image_segment_first[$], image_segment_count[$];
    logic [1:0]  write_select_list[$];
    logic [11:0] write_address_list[$];
    logic [35:0] write_data_list[$];
    int          segment_image[$], segment_size[$];
    int          segment_word_first[$], segment_token_first[$], segment_token_count[$];
    logic [47:0] segment_start[$];
    int          segment_result[$], segment_code[$];
    logic [31:0] word_list[$];
    logic [19:0] token_list[$];

    task automatic load_stimulus(string path);
        int    file, status;
        string keyword, name;
        int    writes, segments;
        int    select, address;
        logic [35:0] data;
        int    fields[11];
        logic [31:0] word;
        logic [19:0] value;

        file = $fopen(path, "r");
        if (file == 0) begin
            $display("FAIL cannot open %s", path);
            $finish;
        end
        forever begin
            status = $fscanf(file, "%s", keyword);
            if (status != 1 || keyword == "end")
                break;
            if (keyword == "image") begin
                status = $fscanf(file, "%d %d %s", writes, segments, name);
                image_write_first.push_back(write_data_list.size());
                image_write_count.push_back(writes);
                image_segment_first.push_back(segment_size.size());
                image_segment_count.push_back(segments);
            end else if (keyword == "write") begin
                status = $fscanf(file, "%h %h %h", select, address, data);
                write_select_list.push_back(2'(select));
                write_address_list.push_back(12'(address));
                write_data_list.push_back(data);
            end else if (keyword == "segment") begin
                status = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h", fields[0], fields[1],
                                 fields[2], fields[3], fields[4], fields[5], fields[6], fields[7],
                                 fields[8], fields[9], fields[10]);
                segment_image.push_back(image_segment_first.size() - 1);
                segment_start.push_back({4'(fields[6]), 4'(fields[5]), 4'(fields[4]), 2'(fields[3]),
                                         7'(fields[2]), 7'(fields[1]), 16'(fields[0]),
                                         4'((image_segment_first.size() - 1) % 16)});
                segment_size.push_back(fields[7]);
                segment_result.push_back(fields[8]);
                segment_code.push_back(fields[9]);
                segment_token_count.push_back(fields[10]);
                segment_word_first.push_back(word_list.size());
                segment_token_first.push_back(token_list.size());
            end else if (keyword == "data") begin
                status = $fscanf(file, "%h", word);
                word_list.push_back(word);
            end else if (keyword == "token") begin
                status = $fscanf(file, "%h", value);
                token_list.push_back(value);
            end else begin
                $display("FAIL unknown stimulus line %s", keyword);
                $finish;
            end
        end
        $fclose(file);
    endtask

    // KNOBS
    int     seed = 1;
    int     fetch_rate = 50;         // percent of sdram cycles a word is offered
    int     read_rate = 80;          // percent of engine cycles the FIFO reader takes an entry
    int     done_rate = 70;
    int     assign_rate = 50;
    int     queue_rate = 0;          // percent of assignments made to a slot that still runs a segment
    int     queue_reset = 0;         // the SDRAM reset may cancel the reads of queued assignments
    longint assign_waits = 0;        // cycles an assignment beat waited for assign_ready
    int     engine_resets = 0;
    int     link_resets = 0;
    int     prefetch = 0;            // feed each slot's next segment ahead of its assignment
    int     purge = 0;               // raise ring_purge for the SDRAM reset's drain, as control does
    longint sdram_reset_at = -1;     // engine cycle of an SDRAM-domain reset
    longint sdram_reset_cycle = -1;  // engine cycle it went in
    bit     sdram_reset_driven = 1'b0;
    longint engine_reset_at = -1;    // engine cycle of an engine-domain reset
    longint link_reset_at = -1;      // engine cycle of a link-domain reset, seen as a FIFO flush

    function automatic int chance(int percent);
        return ($urandom % 100) < percent;
    endfunction

    int     errors = 0;
    longint cycle = 0;
    longint last_progress = 0;

    task automatic fail(string message);
        errors++;
        if (errors <= 20)
            $display("FAIL cycle %0d: %s", cycle, message);
    endtask

    int trace_slot = -1;

    // CONTROL MODEL
    int  next_image = 0;
    int  write_index = 0;
    int  loaded_images = 0;
    int  next_segment = 0;              // next segment not yet assigned or reserved
    int  offer_segment;
    int  assigned = 0;
    int  reserved [6] = '{default: -1};
    // Segments accepted for each slot, oldest first, until their done beat,
    // and their assignment cycles, until their initial turn
    int     slot_list   [6][4];
    int     slot_head   [6] = '{default: 0};
    int     slot_tail   [6] = '{default: 0};
    longint assign_list [6][4];
    int     assign_head [6] = '{default: 0};
    int     assign_tail [6] = '{default: 0};
    int  segments_done = 0;
    int  aborted_segments = 0;
    int  image_done_count [256] = '{default: 0};
    bit  draining = 1'b0;
    longint tokens_seen = 0;

    // Segments handed to each slot's SDRAM-side feeder and to the frame
    // checker (fixed rings of 64 rather than queues, one per slot)
    int  feed_list [6][64];
    int  feed_head [6] = '{default: 0};
    int  feed_tail [6] = '{default: 0};
    int  ring_list [6][64];
    int  ring_flushes = 0;
    bit  segment_finished [];
    int  ring_head [6] = '{default: 0};
    int  ring_tail [6] = '{default: 0};
    int  feed_segment [6] = '{default: -1};
    int  feed_word    [6] = '{default: 0};
    bit  feed_cancel  = 1'b0;

    always @(posedge clock) begin
        if (reset) begin
            table_write  <= 1'b0;
            assign_valid <= 1'b0;
            done_ready   <= 1'b0;

            // An engine reset loses every segment in flight. They are assigned
            // again from the first one not done, after the tables of its image
            // and the next are written again.
            for (int s = 0; s < 6; s++) begin
                slot_head[s]   = slot_tail[s];
                assign_head[s] = assign_tail[s];
                reserved[s]    = -1;
                ring_head[s]   = ring_tail[s];
            end
            begin
                automatic int first = 0;
                while (first < segment_size.size() && segment_finished[first])
                    first++;
                next_segment <= first;
                if (first < segment_size.size()) begin
                    next_image    <= segment_image[first];
                    loaded_images <= segment_image[first];
                    write_index   <= 0;
                end
            end
        end else begin
            cycle <= cycle + 1;

            // table writes once the bank's previous image is done
            table_write <= 1'b0;
            if (late_write && dut.loop.info6.turn == dut.loop.TURN_INIT && dut.loop.mark_valid_next) begin
                // the same image settings again, which the margin check must catch
                automatic int slot = dut.loop.state6.slot;
                automatic int image = segment_image[slot_list[slot][slot_head[slot] % 4]];
                automatic int w = image_write_first[image];
                while (write_select_list[w] != 2'd3)
                    w++;
                table_write   <= 1'b1;
                table_bank    <= dut.loop.info6.bank;
                table_select  <= 2'd3;
                table_address <= write_address_list[w];
                table_data    <= write_data_list[w] | (36'(image % 16) << 20);
            end else if (next_image < image_write_first.size() && !draining
                    && (next_image < 2 || image_done_count[next_image - 2] == image_segment_count[next_image - 2])) begin
                if (write_index < image_write_count[next_image]) begin
                    automatic int w = image_write_first[next_image] + write_index;
                    table_write   <= 1'b1;
                    table_bank    <= 1'(next_image % 2);
                    table_select  <= write_select_list[w];
                    table_address <= write_address_list[w];
                    table_data    <= write_data_list[w];
                    if (write_select_list[w] == 2'd3)
                        table_data <= write_data_list[w] | (36'(next_image % 16) << 20);
                    write_index   <= write_index + 1;
                end else begin
                    loaded_images <= next_image + 1;
                    next_image    <= next_image + 1;
                    write_index   <= 0;
                end
            end

            // assignment, with the slot's words handed to its feeder; a new
            // beat may follow an accepted one directly. With prefetch on, a
            // slot's next segment is chosen when its current one is assigned
            // and its words are fed behind the current segment's.
            begin
                automatic int upcoming = next_segment;
                automatic int taken_slot = -1;
                if (assign_valid && assign_ready) begin
                    automatic int s = assign_slot;
                    if (trace_slot >= 0)
                        $display("%0d assign segment %0d to slot %0d", cycle, offer_segment, s);
                    taken_slot = s;
                    slot_list[s][slot_tail[s] % 4] = offer_segment;
                    slot_tail[s] = slot_tail[s] + 1;
                    assign_list[s][assign_tail[s] % 4] = cycle;
                    assign_tail[s] = assign_tail[s] + 1;
                    ring_list[s][ring_tail[s] % 64] = offer_segment;
                    ring_tail[s] = ring_tail[s] + 1;
                    if (reserved[s] == offer_segment) begin
                        reserved[s] = -1;
                    end else begin
                        feed_list[s][feed_tail[s] % 64] = offer_segment;
                        feed_tail[s] = feed_tail[s] + 1;
                        upcoming++;
                        while (upcoming < segment_size.size() && segment_finished[upcoming])
                            upcoming++;
                    end
                    if (prefetch && upcoming < segment_size.size()) begin
                        reserved[s] = upcoming;
                        feed_list[s][feed_tail[s] % 64] = upcoming;
                        feed_tail[s] = feed_tail[s] + 1;
                        upcoming++;
                    end
                    assigned <= assigned + 1;
                    assign_valid <= 1'b0;
                end
                next_segment <= upcoming;
                if ((!assign_valid || assign_ready) && !draining && chance(assign_rate)) begin
                    automatic int free = -1;
                    automatic int segment = -1;
                    automatic int first = $urandom % 6;
                    automatic bit queue = chance(queue_rate)
                        && (queue_reset || !(sdram_reset_at >= 0 && cycle >= sdram_reset_at));
                    for (int i = 0; i < 6; i++) begin
                        automatic int s = (first + i) % 6;
                        automatic int held = slot_tail[s] - slot_head[s];
                        automatic int candidate = reserved[s] >= 0 ? reserved[s] : upcoming;
                        if (free < 0 && s != taken_slot && candidate < segment_size.size()
                                && segment_image[candidate] < loaded_images
                                && (queue ? held == 1 : !slot_busy[s] && held == 0)) begin
                            free = s;
                            segment = candidate;
                        end
                    end
                    if (free >= 0) begin
                        automatic int image = segment_image[segment];
                        offer_segment <= segment;
                        assign_valid  <= 1'b1;
                        assign_slot   <= 3'(free);
                        assign_bank   <= 1'(image % 2);
                        assign_tag    <= 3'(image % 8);
                        {assign_columns, assign_rows, assign_first_row, assign_plane, assign_gy,
                         assign_gx, assign_segment} <= segment_start[segment][47:4];
                    end
                end
            end

            if (assign_valid && !assign_ready)
                assign_waits <= assign_waits + 1;

            // segment ends
            done_ready <= chance(done_rate);
            if (done_valid && done_ready) begin
                automatic int s = done_slot;
                automatic int segment = slot_head[s] != slot_tail[s] ? slot_list[s][slot_head[s] % 4] : -1;
                last_progress <= cycle;
                if (segment < 0) begin
                    fail($sformatf("done beat for idle slot %0d", s));
                end else begin
                    automatic int image = segment_image[segment];
                    if (done_bank != 1'(image % 2) || done_tag != 3'(image % 8))
                        fail($sformatf("segment %0d done with bank %0d tag %0d", segment, done_bank, done_tag));
                    if (done_result == 2'd3) begin
                        aborted_segments <= aborted_segments + 1;
                        if (!draining)
                            fail($sformatf("segment %0d aborted without an SDRAM reset", segment));
                    end else if (done_result != 2'(segment_result[segment]) || done_code != 4'(segment_code[segment])) begin
                        fail($sformatf("segment %0d done result %0d code %0d, expected %0d %0d", segment,
                                       done_result, done_code, segment_result[segment], segment_code[segment]));
                    end
                    segments_done <= segments_done + 1;
                    segment_finished[segment] = 1'b1;
                    image_done_count[image] <= image_done_count[image] + 1;
                    slot_head[s] = slot_head[s] + 1;
                end
            end

            // SDRAM reset: no assignment until every slot is idle again
            // A pending offer is withdrawn as the reset starts, as control
            // does. Taken later, it would start after the FIFO flush, and
            // its words would be a read request served before the drain.
            // With queue_reset the reset goes in as soon as it is due, and
            // then waits for a queued assignment to be held behind a busy
            // slot, whose read the reset cancels. The engine must start that
            // segment cut.
            if (sdram_reset_at >= 0 && sdram_reset_cycle < 0 && cycle >= sdram_reset_at) begin
                automatic bit waiting = 1'b0;
                for (int s = 0; s < 6; s++)
                    if (slot_tail[s] - slot_head[s] > 1)
                        waiting = 1'b1;
                if (queue_reset ? waiting : !waiting) begin
                    sdram_reset_cycle = cycle;
                    draining     <= 1'b1;
                    assign_valid <= 1'b0;
                end
            end
            else if (draining && !sdram_reset && slot_busy == 6'd0 && !assign_valid)
                draining <= 1'b0;
            ring_purge <= purge != 0 && draining;
        end
    end

    // SDRAM-SIDE FEEDERS
    // Each slot's segment words go in as fetch words with the byte count and
    // last-word flag, at random, and the whole segment even after an early end.
    always @(posedge sdram_clock) begin
        for (int s = 0; s < 6; s++) begin
            if (feed_segment[s] < 0 && feed_head[s] != feed_tail[s]) begin
                feed_segment[s] = feed_list[s][feed_head[s] % 64];
                feed_head[s]    = feed_head[s] + 1;
                feed_word[s]    = 0;
            end
            if (sdram_reset || feed_cancel) begin
                slot_write_valid[s] <= 1'b0;
            end else if (slot_write_valid[s] && !slot_write_ready[s]) begin
                // hold the word
            end else if (feed_segment[s] >= 0 && chance(fetch_rate)) begin
                automatic int segment = feed_segment[s];
                automatic int words = (segment_size[segment] + 3) / 4;
                automatic int word = feed_word[s];
                automatic int bytes = (word == words - 1) ? segment_size[segment] - 4 * word : 4;
                slot_write_valid[s] <= 1'b1;
                slot_write_data[s]  <= {1'b0, word == words - 1, 2'(bytes - 1),
                                        word_list[segment_word_first[segment] + word]};
                if (word == words - 1)
                    feed_segment[s] = -1;
                else
                    feed_word[s] = word + 1;
            end else begin
                slot_write_valid[s] <= 1'b0;
            end
            if (feed_cancel) begin
                feed_segment[s] = -1;
                feed_head[s] = feed_tail[s];
            end
        end
    end

    // FRAME FIFO MODEL
    // 1024 entries. write_room is registered from the free entries and four
    // cycles late, a frame is published with its last entry, and a flush
    // (the engine reset or a link-domain reset) drops every entry and every
    // write while it lasts. The reader takes a published entry with a chance
    // of read_rate percent a cycle.
    localparam int FIFO_ENTRIES = 1024;

    logic [71:0] fifo [$];
    int          fifo_published = 0;
    int          fifo_partial = 0;
    bit          room_pipe [4];
    bit          flushing_before = 1'b1;
    int          link_flush_left = 0;

    initial begin
        frame_room     = 1'b0;
        frame_flushing = 1'b1;
    end

    // Each head entry carries the count of ring flushes when the mover
    // loaded its copy or abort, from a queue of the loads in order.
    int load_flushes [$];
    int fifo_tags [$];

    always @(posedge clock) begin
        if (reset || dut.mover.abandon)
            load_flushes.delete();
        else if (dut.mover.load && dut.mover.chosen_job != dut.mover.JOB_SKIP)
            load_flushes.push_back(ring_flushes);
    end

    always @(posedge clock) begin
        automatic bit flushing_now = frame_flushing || reset;     // the engine reset also resets the FIFO
        if (frame_write && frame_flushing)
            fail("frame_write while frame_flushing is high");
        if (frame_write && flushing_before)
            fail("frame_write in the cycle after frame_flushing was high");
        flushing_before = frame_flushing;

        if (flushing_now) begin
            fifo.delete();
            fifo_tags.delete();
            fifo_published = 0;
            fifo_partial   = 0;
        end else begin
            if (frame_write) begin
                fifo.push_back(frame_data);
                if (fifo_partial == 0) begin
                    if (load_flushes.size() == 0)
                        fail("head entry written with no copy or abort loaded");
                    else
                        fifo_tags.push_back(load_flushes.pop_front());
                end
                fifo_partial++;
                if (fifo.size() > FIFO_ENTRIES)
                    fail("frame FIFO overflow");
                if (frame_end) begin
                    fifo_published += fifo_partial;
                    fifo_partial = 0;
                end
            end
            if (fifo_published > 0 && chance(read_rate)) begin
                take_entry(fifo.pop_front(), head_left < 0 && fifo_tags.size() != 0 ? fifo_tags.pop_front() : -1);
                fifo_published--;
            end
        end
        room_pipe[0] <= !flushing_now && FIFO_ENTRIES - fifo.size() >= 64;
        for (int k = 1; k < 4; k++)
            room_pipe[k] <= room_pipe[k - 1];
        frame_room     <= room_pipe[3] && !flushing_now;
        frame_flushing <= reset || link_flush_left > 0;
        if (link_flush_left > 0)
            link_flush_left <= link_flush_left - 1;
    end

    // FRAME CHECKER
    // Each segment is tagged with the count of ring flushes when its start
    // entry came in. Frames of a segment come in order with their indexes
    // from 0, its tokens bit for bit, and one last frame with the model's
    // result. A segment that started before a ring flush can only have an
    // abort frame loaded after it. Started segments wait for their frames by
    // identity.
    int          segment_flush [];          // ring flushes before its start, -1 before it starts
    int          segment_frames [];
    int          segment_tokens [];
    int          started_segments [logic [47:0]][$];
    int          head_left = -1;            // tokens entries of the frame being read, -1 before a head
    int          head_segment;
    int          head_count;
    int          head_kind;
    int          frames_read = 0;
    int          last_frames = 0;
    int          abort_frames = 0;
    int          frame_segments_ended = 0;

    task automatic take_entry(logic [71:0] entry, int loaded_flushes);
        if (trace_slot >= 0)
            $display("%0d FIFO entry %018x", cycle, entry);
        last_progress <= cycle;
        if (head_left < 0) begin
            automatic logic [47:0] identity = entry[47:0];
            automatic int kind  = entry[49:48];
            automatic int count = entry[56:50];
            automatic int index = entry[64:57];
            automatic int segment = -1;
            frames_read++;
            if (started_segments.exists(identity) && started_segments[identity].size() != 0)
                segment = started_segments[identity][0];
            head_segment = segment;
            head_kind    = kind;
            head_count   = count;
            head_left    = (count + 2) / 3;
            if (segment < 0) begin
                fail($sformatf("head %018x for no started segment", entry));
            end else begin
                if (entry[71] || kind == 3 || count > 84)
                    fail($sformatf("segment %0d: head %018x", segment, entry));
                if (kind != 2 && segment_flush[segment] < loaded_flushes)
                    fail($sformatf("segment %0d: frame of kind %0d after a ring flush cut it", segment, kind));
                if (kind == 0 && (count != 84 || entry[70:65] != '0))
                    fail($sformatf("segment %0d: data frame head %018x", segment, entry));
                if (kind == 2 && (count != 0 || entry[70:65] != 6'b000011))
                    fail($sformatf("segment %0d: abort frame head %018x", segment, entry));
                if (kind == 2 ? index < segment_frames[segment] : index != segment_frames[segment])
                    fail($sformatf("segment %0d: frame index %0d after %0d frames", segment, index,
                                   segment_frames[segment]));
                if (kind == 1) begin
                    last_frames++;
                    if (entry[66:65] != 2'd3 && segment_tokens[segment] + count != segment_token_count[segment])
                        fail($sformatf("segment %0d: %0d tokens, expected %0d", segment,
                                       segment_tokens[segment] + count, segment_token_count[segment]));
                    if (entry[66:65] != 2'd3 && (entry[66:65] != 2'(segment_result[segment])
                            || entry[70:67] != 4'(segment_code[segment])))
                        fail($sformatf("segment %0d last frame result %0d code %0d, expected %0d %0d", segment,
                                       entry[66:65], entry[70:67], segment_result[segment], segment_code[segment]));
                end
                if (kind == 2)
                    abort_frames++;
                segment_frames[segment]++;
            end
        end else begin
            automatic int segment = head_segment;
            if (segment >= 0) begin
                for (int i = 0; i < 3; i++) begin
                    automatic logic [19:0] value = entry[20 * i +: 20];
                    automatic int seen = segment_tokens[segment];
                    if (head_count > 0) begin
                        if (seen >= segment_token_count[segment])
                            fail($sformatf("segment %0d: extra token %05x", segment, value));
                        else if (value !== token_list[segment_token_first[segment] + seen])
                            fail($sformatf("segment %0d token %0d: %05x, expected %05x", segment, seen,
                                           value, token_list[segment_token_first[segment] + seen]));
                        segment_tokens[segment]++;
                        head_count--;
                        tokens_seen++;
                    end else if (value != '0) begin
                        fail($sformatf("segment %0d: bits past the frame's last token in %018x", segment, entry));
                    end
                end
                if (entry[71:60] != '0)
                    fail($sformatf("segment %0d: tokens entry %018x", segment, entry));
            end
            head_left--;
        end
        if (head_left == 0) begin
            if (head_segment >= 0 && head_kind != 0) begin
                void'(started_segments[segment_start[head_segment]].pop_front());
                frame_segments_ended++;
            end
            head_left = -1;
        end
    endtask

    // A frame cut short by a flush is forgotten, as the FIFO forgets it.
    always @(posedge clock)
        if (frame_flushing)
            head_left = -1;

    // TABLE MARGIN
    // A table write at the engine port has reached every table memory and
    // register five cycles later. The first decode turn of a segment reads
    // the tables in its stage 1 and must come at least that long after the
    // bank's last write, and at least eight cycles after its assignment beat.
    localparam int WRITE_LANDS = 5;
    localparam int FIRST_READ  = 8;

    longint bank_write_cycle [2] = '{default: -1000};
    longint first_read_due [6] = '{default: -1};    // assignment cycle of a started segment
    longint first_read_least = 1000000;
    int     late_write = 0;              // rewrite the image settings at each initial turn

    always @(posedge clock) begin
        if (!reset) begin
            if (table_write)
                bank_write_cycle[table_bank] = cycle;

            if (dut.loop.info6.turn == dut.loop.TURN_INIT && dut.loop.mark_valid_next) begin
                automatic int s = dut.loop.state6.slot;
                if (assign_head[s] == assign_tail[s]) begin
                    fail($sformatf("initial turn on slot %0d without an assignment", s));
                end else begin
                    first_read_due[s] = assign_list[s][assign_head[s] % 4];
                    assign_head[s] = assign_head[s] + 1;
                end
            end

            if (dut.loop.info1.turn == dut.loop.TURN_DECODE || dut.loop.info1.turn == dut.loop.TURN_COPY) begin
                automatic int s = dut.loop.state1.slot;
                automatic int b = dut.loop.info1.bank;
                if (cycle - bank_write_cycle[b] < WRITE_LANDS)
                    fail($sformatf("slot %0d reads bank %0d %0d cycles after a table write", s, b,
                                   cycle - bank_write_cycle[b]));
                if (first_read_due[s] >= 0) begin
                    if (cycle - first_read_due[s] < FIRST_READ)
                        fail($sformatf("slot %0d reads the tables %0d cycles after its assignment", s,
                                       cycle - first_read_due[s]));
                    if (cycle - first_read_due[s] < first_read_least)
                        first_read_least = cycle - first_read_due[s];
                    first_read_due[s] = -1;
                end
            end
        end else begin
            for (int s = 0; s < 6; s++)
                first_read_due[s] = -1;
            if (assign_ready || done_valid)
                fail($sformatf("assignment or done port open during an engine reset: ready %b done %b", assign_ready, done_valid));
        end
    end

    // WRITES IN FLIGHT
    // A write counts per bank from its beat at the engine port until the
    // cycle whose edge stores it in its memory, or in the LZ77 length layout
    // for the image settings. No turn may read a bank that has a write in
    // flight. The reads are those of decode and copy turns in stages 1 to 3
    // and the link image of an initial turn's start entry in stage 6.
    int     writes_in_flight [2] = '{default: 0};
    bit     image_landing [2][2];           // image settings write one and two cycles back
    int     flight_reads = 0;               // reads checked against the count
    int     flight_writes = 0;

    always @(posedge clock) begin
        automatic int pending [2];
        automatic int landed [2];
        for (int b = 0; b < 2; b++) begin
            pending[b] = writes_in_flight[b] + int'(table_write && table_bank == 1'(b));
            landed[b]  = int'(dut.tables.map_write_a && dut.tables.map_address_a[10] == 1'(b))
                       + int'(dut.tables.alias_write_b[5 * b +: 5] != 5'd0)
                       + int'(dut.tables.layout_write_b && dut.tables.layout_address_b[6] == 1'(b))
                       + int'(image_landing[b][1]);
        end
        flight_writes = flight_writes + int'(table_write);

        if (!reset) begin
            check_flight(1, dut.loop.info1.turn, dut.loop.info1.bank, dut.loop.state1.slot, pending);
            check_flight(2, dut.loop.info2.turn, dut.loop.info2.bank, dut.loop.state2.slot, pending);
            check_flight(3, dut.loop.info3.turn, dut.loop.info3.bank, dut.loop.state3.slot, pending);
            if (dut.loop.info6.turn == dut.loop.TURN_INIT) begin
                flight_reads++;
                if (pending[dut.loop.info6.bank] != 0)
                    fail($sformatf("slot %0d: initial turn reads bank %0d with %0d table writes in flight",
                                   dut.loop.state6.slot, dut.loop.info6.bank, pending[dut.loop.info6.bank]));
            end
        end

        for (int b = 0; b < 2; b++) begin
            writes_in_flight[b] = pending[b] - landed[b];
            if (writes_in_flight[b] < 0)
                fail($sformatf("bank %0d: more table writes stored than sent", b));
            image_landing[b][1] = image_landing[b][0];
            image_landing[b][0] = dut.tables.image_write_b && dut.tables.image_bank_b == 1'(b);
        end
    end

    task automatic check_flight(int stage, logic [2:0] turn, logic bank, logic [2:0] slot, int pending [2]);
        if (turn == dut.loop.TURN_DECODE || turn == dut.loop.TURN_COPY) begin
            flight_reads++;
            if (pending[bank] != 0)
                fail($sformatf("slot %0d: stage %0d reads bank %0d with %0d table writes in flight",
                               slot, stage, bank, pending[bank]));
        end
    endtask

    // START ENTRIES AND RING FLUSHES
    // A start that comes in with the flush's first cycle is cut, because its
    // slot's segment is open from the start on. An engine reset loses every
    // segment that has not ended with its last or abort frame.
    always @(posedge clock) begin
        if (reset) begin
            started_segments.delete();
            head_left = -1;
        end else begin
            if (dut.rings.flush_start)
                ring_flushes++;
            if (dut.rings.mark_start) begin
                automatic int s = dut.rings.in_mark_slot;
                automatic int segment = -1;
                if (ring_head[s] != ring_tail[s]) begin
                    segment = ring_list[s][ring_head[s] % 64];
                    ring_head[s] = ring_head[s] + 1;
                end
                if (segment < 0) begin
                    fail($sformatf("ring %0d: start entry %012x without an assignment", s, dut.rings.in_mark_data));
                end else begin
                    if (segment_start[segment] !== dut.rings.in_mark_data)
                        fail($sformatf("segment %0d start mark %012x, expected %012x", segment,
                                       dut.rings.in_mark_data, segment_start[segment]));
                    segment_flush[segment]  = ring_flushes;
                    segment_frames[segment] = 0;
                    segment_tokens[segment] = 0;
                    started_segments[segment_start[segment]].push_back(segment);
                end
            end
        end
    end

    // RENORMALIZATION TEST
    // Stage 5 forms renorm from the products and the offset beside the
    // adder. It must equal the zero test of the registered step's high half.
    longint renorm_checks = 0;

    always @(posedge clock) begin
        if (!reset && dut.loop.renorm != (dut.loop.x_step6[31:16] == 16'd0)) begin
            fail($sformatf("renorm %b for step %08x", dut.loop.renorm, dut.loop.x_step6));
        end else if (!reset && dut.loop.renorm) begin
            renorm_checks++;
        end
    end

    // READER SAMPLES IN USE
    // The go decision and the bits come from samples taken in stages 2 to 4.
    // A turn that takes bits must find the reader still showing them in
    // stage 6, or a sample was used stale. A flush may empty the reader in
    // between, and the slot's next turn then ends the segment, so a mismatch
    // counts only if the reader is not flushed in the cycle after.
    longint stale_checks = 0;
    int     stale_slot = -1;
    string  stale_message;

    always @(posedge clock) begin
        if (stale_slot >= 0 && !dut.reader_flushed[stale_slot])
            fail(stale_message);
        stale_slot = -1;
        if (!reset && (dut.loop.start_load6 || dut.loop.start_short6 || dut.loop.decode_take6)) begin
            automatic int s = dut.loop.state6.slot;
            stale_checks++;
            if (!dut.reader_bits_ready[s] || dut.reader_bits[s] != dut.loop.bits6) begin
                stale_slot    = s;
                stale_message = $sformatf("slot %0d takes a turn on a stale sample: ready %b, bits %09x, sampled %09x",
                                          s, dut.reader_bits_ready[s], dut.reader_bits[s], dut.loop.bits6);
            end
        end
    end

    // TURN ACCOUNTING
    // Stage 6 holds one turn every cycle. While all six slots hold segments
    // and more segments wait, each turn is counted by what it did or by what
    // it waited for.
    localparam int OUTCOMES = 11;
    localparam string OUTCOME_NAME [OUTCOMES] = '{
        "token", "length or distance", "error or abort", "idle", "initial",
        "initial waiting", "end", "end waiting", "ring_room low", "bits_ready low", "both low"};

    longint outcome_count [OUTCOMES] = '{default: 0};
    bit     all_busy_seen = 1'b0;
    bit     measuring = 1'b0;
    int     segments_in_window = 0;
    int     rate_floor = 0;                 // per mille of turns that must be tokens
    bit     room_seen, bits_ready_seen;     // the stage 5 samples of the turn in stage 6

    always @(posedge clock) begin
        room_seen       <= dut.loop.room5;
        bits_ready_seen <= dut.loop.bits_ready5;
    end

    always @(posedge clock) begin
        if (!reset) begin
            if (slot_busy == 6'h3f)
                all_busy_seen <= 1'b1;
            measuring <= (all_busy_seen || slot_busy == 6'h3f) && assigned < segment_size.size() && !draining;
        end else begin
            measuring <= 1'b0;
        end
        if (measuring) begin
            automatic int outcome;
            case (dut.loop.info6.turn)
                dut.loop.TURN_NONE:  outcome = 3;
                dut.loop.TURN_INIT:  outcome = dut.loop.mark_valid_next ? 4 : 5;
                dut.loop.TURN_FINAL: outcome = dut.loop.mark_valid_next ? 6 : 7;
                default:
                    if (dut.loop.run_abort6 || (dut.loop.run_take6 && dut.loop.turn_error))
                        outcome = 2;
                    else if (dut.loop.run_take6)
                        outcome = dut.loop.token_valid_next ? 0 : 1;
                    else if (!room_seen && (bits_ready_seen || dut.loop.info6.turn == dut.loop.TURN_COPY))
                        outcome = 8;
                    else if (room_seen)
                        outcome = 9;
                    else
                        outcome = 10;
            endcase
            outcome_count[outcome]++;
            if (dut.loop.info6.turn == dut.loop.TURN_FINAL && dut.loop.mark_valid_next)
                segments_in_window++;
        end
    end

    task automatic report_turns();
        longint turns = 0;
        for (int i = 0; i < OUTCOMES; i++)
            turns += outcome_count[i];
        if (turns == 0) begin
            if (rate_floor > 0)
                fail("no turn was counted with all six slots busy");
            return;
        end
        $display("turns with six slots busy: %0d, %0d segments ended", turns, segments_in_window);
        for (int i = 0; i < OUTCOMES; i++)
            $display("  %-20s %9d  %6.3f%%", OUTCOME_NAME[i], outcome_count[i],
                     100.0 * real'(outcome_count[i]) / real'(turns));
        $display("tokens per turn %0.4f", real'(outcome_count[0]) / real'(turns));
        if (rate_floor > 0 && outcome_count[0] * 1000 < longint'(rate_floor) * turns)
            fail($sformatf("%0.4f tokens per turn, below %0.3f", real'(outcome_count[0]) / real'(turns),
                           real'(rate_floor) / 1000.0));
    endtask

    always @(posedge clock) begin
        if (trace_slot >= 0 && cycle < 3400) begin
            if (dut.reader_consume[trace_slot])
                $display("%0d consume %0d", cycle, dut.reader_consume_count[trace_slot]);
            if (dut.reader_start[trace_slot])
                $display("%0d start", cycle);
            $display("%0d ready %b left %0d last %b bits %09x", cycle, dut.reader_bits_ready[trace_slot],
                     dut.reader_bits_left[trace_slot], dut.reader_last_in[trace_slot], dut.reader_bits[trace_slot]);
        end
    end

    // RUN
    initial begin
        string path;
        if (!$value$plusargs("stimulus=%s", path))
            path = "build/engine/cases/stimulus.txt";
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("fetch_rate=%d", fetch_rate));
        void'($value$plusargs("read_rate=%d", read_rate));
        void'($value$plusargs("sdram_reset_at=%d", sdram_reset_at));
        void'($value$plusargs("engine_reset_at=%d", engine_reset_at));
        void'($value$plusargs("link_reset_at=%d", link_reset_at));
        void'($value$plusargs("done_rate=%d", done_rate));
        void'($value$plusargs("assign_rate=%d", assign_rate));
        void'($value$plusargs("queue_rate=%d", queue_rate));
        void'($value$plusargs("queue_reset=%d", queue_reset));
        void'($value$plusargs("late_write=%d", late_write));
        void'($value$plusargs("prefetch=%d", prefetch));
        void'($value$plusargs("purge=%d", purge));
        void'($value$plusargs("rate_floor=%d", rate_floor));
        void'($value$plusargs("trace_slot=%d", trace_slot));
        void'($urandom(seed));
        load_stimulus(path);
        segment_finished = new[segment_size.size()];
        $display("loaded %0d images, %0d segments, %0d tokens", image_segment_count.size(),
                 segment_size.size(), token_list.size());
        segment_flush  = new[segment_size.size()];
        segment_frames = new[segment_size.size()];
        segment_tokens = new[segment_size.size()];
        foreach (segment_flush[i])
            segment_flush[i] = -1;
        slot_write_valid = '0;

        repeat (4) @(posedge clock);
        reset <= 1'b0;
        @(posedge sdram_clock) sdram_reset <= 1'b0;

        while (segments_done < segment_size.size() && cycle - last_progress < 200000) begin
            @(posedge clock);
            if (sdram_reset_cycle >= 0 && !sdram_reset_driven) begin
                sdram_reset_driven = 1'b1;
                @(posedge sdram_clock);
                sdram_reset <= 1'b1;
                feed_cancel <= 1'b1;
                repeat (20) @(posedge sdram_clock);
                sdram_reset <= 1'b0;
                feed_cancel <= 1'b0;
            end
            // The reset is driven between edges, as an asynchronous reset
            // arrives, so every process sees it at the same edge.
            if (cycle == engine_reset_at) begin
                engine_resets++;
                @(negedge clock);
                reset       <= 1'b1;
                feed_cancel <= 1'b1;
                repeat (8) @(negedge clock);
                reset       <= 1'b0;
                feed_cancel <= 1'b0;
            end
            if (cycle == link_reset_at) begin
                link_resets++;
                link_flush_left = 12;
            end
        end
        // let the mover and the reader take what is still in the rings; a
        // segment's end can reach its ring after its done beat
        for (int wait_cycles = 0, quiet = 0; wait_cycles < 200000 && quiet < 100; wait_cycles++) begin
            quiet = (!output_pending && fifo.size() == 0) ? quiet + 1 : 0;
            @(posedge clock);
        end
        repeat (20) @(posedge clock);

        if (segments_done < segment_size.size())
            fail($sformatf("timeout with %0d of %0d segments done", segments_done, segment_size.size()));
`ifdef DEBUG_END
        for (int r = 0; r < 6; r++)
            $display("ring %0d: level %0d frames %0d/%0d busy %b aborts %0d drop %b until %0d record %h eligible %b job %0d room %b ends %0d",
                     r, dut.rings.level[r], dut.rings.frames_written[r], dut.mover.frames_read[r], dut.mover.busy[r],
                     dut.mover.abort_count[r], dut.mover.drop_valid[r], dut.mover.drop_until[r], dut.rings.records[r],
                     dut.mover.eligible[r], dut.mover.ring_job[r], dut.frame_room, dut.rings.ends_held[r]);
        $display("issue %b left %0d read %b entry %b pub %0d", dut.mover.issue_valid, dut.mover.issue_left, dut.mover.read_valid, dut.mover.entry_valid, fifo_published);
`endif
        if (output_pending || fifo.size() != 0)
            fail($sformatf("output_pending %b with %0d entries in the frame FIFO at the end", output_pending, fifo.size()));
        for (int s = 0; s < 6; s++)
            if (ring_head[s] != ring_tail[s])
                fail($sformatf("slot %0d: segment %0d assigned and never started", s, ring_list[s][ring_head[s] % 64]));
        foreach (started_segments[identity])
            foreach (started_segments[identity][k]) begin
                automatic int segment = started_segments[identity][k];
                if (segment_flush[segment] == ring_flushes)
                    fail($sformatf("segment %0d: no last frame after %0d frames", segment, segment_frames[segment]));
            end
        $display("%0d cycles with renorm high, renorm checked on every cycle", renorm_checks);
        if (renorm_checks == 0)
            fail("renorm never high");
        $display("%0d turns took the reader's bits, each checked against its live outputs", stale_checks);
        if (stale_checks == 0)
            fail("no turn took the reader's bits");
        report_turns();
        $display("first table read at least %0d cycles after the assignment", first_read_least);
        $display("%0d table reads checked against %0d table writes in flight", flight_reads, flight_writes);
        if (flight_reads == 0 || flight_writes == 0)
            fail("no table read or write for the in-flight check");
        for (int b = 0; b < 2; b++)
            if (writes_in_flight[b] != 0)
                fail($sformatf("bank %0d: %0d table writes never stored", b, writes_in_flight[b]));
        if (sdram_reset_at >= 0 && sdram_reset_cycle < 0)
            fail("the SDRAM reset never went in");
        else if (sdram_reset_at >= 0)
            $display("SDRAM reset at cycle %0d, asked for %0d", sdram_reset_cycle, sdram_reset_at);
        $display("%0d cycles with an assignment beat waiting for assign_ready, %0d engine and %0d link resets, %0d ring flushes",
                 assign_waits, engine_resets, link_resets, ring_flushes);
        $display("%0d segments, %0d aborted, %0d frames read (%0d last, %0d abort), %0d tokens read from the frame FIFO in %0d engine cycles, %0.3f tokens a cycle",
                 segments_done, aborted_segments, frames_read, last_frames, abort_frames, tokens_seen, cycle,
                 real'(tokens_seen) / real'(cycle));
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

endmodule
