// Self-checking testbench of one engine with its readers and rings, across the three clocks.
`timescale 1ns/1ps
module engine_tb;

    // CLOCKS
    logic clock = 1'b0;
    logic sdram_clock = 1'b0;
    logic link_clock = 1'b0;
    logic reset = 1'b1;
    logic sdram_reset = 1'b1;
    logic link_reset = 1'b1;

    always #5.55 clock = ~clock;
    always #5.0  sdram_clock = ~sdram_clock;
    always #3.33 link_clock = ~link_clock;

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
    logic [5:0]  frame_ready;
    logic [5:0][6:0] ring_level;
    logic [5:0]  flushing;
    logic        read_enable;
    logic [2:0]  read_slot;
    logic [71:0] read_data;
    logic        ring_purge = 1'b0;           // ring purges run in the output-rings testbench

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
    int     read_rate = 80;          // percent of link cycles a frame may start
    int     done_rate = 70;
    int     assign_rate = 50;
    int     queue_rate = 0;          // percent of assignments made to a slot that still runs a segment
    longint assign_waits = 0;        // cycles an assignment beat waited for assign_ready
    int     engine_resets = 0;
    int     link_resets = 0;
    int     prefetch = 0;            // feed each slot's next segment ahead of its assignment
    longint sdram_reset_at = -1;     // engine cycle of an SDRAM-domain reset
    longint sdram_reset_cycle = -1;  // engine cycle it went in
    bit     sdram_reset_driven = 1'b0;
    longint engine_reset_at = -1;    // engine cycle of an engine-domain reset
    longint link_reset_at = -1;      // engine cycle of a link-domain reset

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

    // Segments handed to each slot's SDRAM-side feeder and to the ring checker
    // (fixed rings of 64 rather than queues, one per slot)
    int  feed_list [6][64];
    int  feed_head [6] = '{default: 0};
    int  feed_tail [6] = '{default: 0};
    int  ring_list [6][64];
    int  ring_tag [6][64];              // ring flushes begun before its start entry came in
    int  ring_marked [6] = '{default: 0};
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
                for (int k = ring_head[s]; k != ring_tail[s]; k++)
                    ring_tag[s][k % 64] = -1;
                ring_marked[s] = ring_tail[s];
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
                    ring_tag[s][ring_tail[s] % 64] = 1 << 30;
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
                    automatic bit queue = chance(queue_rate) && !(sdram_reset_at >= 0 && cycle >= sdram_reset_at);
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
            // With queue_rate the reset also waits until no assignment
            // waits behind a busy slot. Control never queues one, and the
            // reset would cancel its words while the engine still starts it
            // after the flush, so the slot would wait for them for ever.
            if (sdram_reset_at >= 0 && sdram_reset_cycle < 0 && cycle >= sdram_reset_at) begin
                automatic bit waiting = 1'b0;
                for (int s = 0; s < 6; s++)
                    if (slot_tail[s] - slot_head[s] > 1)
                        waiting = 1'b1;
                if (!waiting) begin
                    sdram_reset_cycle = cycle;
                    draining     <= 1'b1;
                    assign_valid <= 1'b0;
                end
            end
            else if (draining && !sdram_reset && slot_busy == 6'd0 && !assign_valid)
                draining <= 1'b0;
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

    // LINK-SIDE RING READER
    // Reads a frame the framer's way: the next ready ring not read in the
    // last seven cycles, exactly as many back-to-back reads as its level
    // shows (30 at most), and frame_gap idle cycles before the next pick. A
    // frame starts with a chance of read_rate percent a cycle. Entries come
    // back three cycles after their read. One with bit 67 set was dropped by
    // a flush, and entries still on their way when a flush shows are lost
    // with the segments it cuts.
    int  ring_slot = 0;
    int  ring_budget = 0;
    int  gap_left = 0;
    int  frame_gap = 4;
    bit  ring_busy = 1'b0;
    int  since_read [6] = '{default: 100};
    bit  [2:0] data_pipe = '0;
    int  slot_pipe [3];
    bit  data_due;
    int  data_slot;
    int  collected [6] = '{default: 0};
    bit  opened [6] = '{default: 1'b0};
    int  ring_segment [6] = '{default: -1};

    always @(posedge link_clock) begin
        data_due  = data_pipe[2] && !read_data[67] && flushing == 6'd0;
        data_slot = slot_pipe[2];
        if (link_reset) begin
            read_enable <= 1'b0;
            ring_busy   <= 1'b0;
            data_pipe   <= '0;
            gap_left    <= 0;
        end else begin
            read_enable  <= 1'b0;
            data_pipe    <= {data_pipe[1:0], read_enable};
            slot_pipe[2] <= slot_pipe[1];
            slot_pipe[1] <= slot_pipe[0];
            slot_pipe[0] <= int'(read_slot);
            for (int r = 0; r < 6; r++)
                since_read[r] <= (read_enable && int'(read_slot) == r) ? 0 : since_read[r] + 1;

            // A ring flush loses every segment whose start entry came in
            // before the flush began, and an engine reset every segment
            // assigned before it.
            if (flushing != 6'd0) begin
                for (int s = 0; s < 6; s++) begin
                    while (ring_head[s] != ring_tail[s] && ring_tag[s][ring_head[s] % 64] < ring_flushes)
                        ring_head[s] = ring_head[s] + 1;
                    opened[s] = 1'b0;
                end
                data_pipe <= '0;
            end

            if (gap_left > 0) begin
                gap_left <= gap_left - 1;
            end else if (!ring_busy) begin
                if (frame_ready[ring_slot] && !flushing[ring_slot] && since_read[ring_slot] >= 7
                    && ring_level[ring_slot] != 0) begin
                    if (chance(read_rate)) begin
                        ring_busy   <= 1'b1;
                        ring_budget <= ring_level[ring_slot] < 30 ? int'(ring_level[ring_slot]) : 30;
                    end
                end else begin
                    ring_slot <= (ring_slot + 1) % 6;
                end
            end else if (ring_budget > 0) begin
                read_enable <= 1'b1;
                read_slot   <= 3'(ring_slot);
                ring_budget <= ring_budget - 1;
            end else begin
                ring_busy <= 1'b0;
                gap_left  <= frame_gap;
                ring_slot <= (ring_slot + 1) % 6;
            end

            if (data_due) begin
                automatic int s = data_slot;
                automatic int kind = read_data[71:70];
                if (trace_slot >= 0)
                    $display("%0d ring %0d entry %018x", cycle, s, read_data);
                last_progress <= cycle;
                if (kind == 1) begin
                    automatic int segment = -1;
                    if (ring_head[s] != ring_tail[s]) begin
                        segment = ring_list[s][ring_head[s] % 64];
                        ring_head[s] = ring_head[s] + 1;
                    end
                    if (opened[s])
                        fail($sformatf("ring %0d: start entry inside a segment", s));
                    if (segment < 0)
                        fail($sformatf("ring %0d: start entry %012x without an assignment", s, read_data[47:0]));
                    else if (segment_start[segment] !== read_data[47:0])
                        fail($sformatf("segment %0d start entry %012x, expected %012x", segment,
                                       read_data[47:0], segment_start[segment]));
                    opened[s]       <= 1'b1;
                    ring_segment[s] <= segment;
                    collected[s]    <= 0;
                end else if (kind == 0) begin
                    automatic int segment = ring_segment[s];
                    automatic int count = read_data[69:68];
                    automatic int seen = collected[s];
                    if (!opened[s] || count == 0 || count > 3)
                        fail($sformatf("ring %0d: token entry %018x outside a segment", s, read_data));
                    for (int i = 0; i < 3; i++) begin
                        if (i < count && opened[s]) begin
                            automatic logic [19:0] value = read_data[20 * i +: 20];
                            if (seen >= segment_token_count[segment])
                                fail($sformatf("segment %0d: extra token %05x", segment, value));
                            else if (value !== token_list[segment_token_first[segment] + seen])
                                fail($sformatf("segment %0d token %0d: %05x, expected %05x", segment, seen,
                                               value, token_list[segment_token_first[segment] + seen]));
                            seen++;
                        end
                    end
                    collected[s] <= seen;
                    tokens_seen  <= tokens_seen + count;
                end else if (kind == 2) begin
                    automatic int segment = ring_segment[s];
                    if (!opened[s]) begin
                        fail($sformatf("ring %0d: end entry outside a segment", s));
                    end else if (read_data[1:0] != 2'd3) begin
                        if (collected[s] != segment_token_count[segment])
                            fail($sformatf("segment %0d: %0d tokens, expected %0d", segment, collected[s],
                                           segment_token_count[segment]));
                        if (read_data[1:0] != 2'(segment_result[segment]) || read_data[5:2] != 4'(segment_code[segment]))
                            fail($sformatf("segment %0d end entry result %0d code %0d, expected %0d %0d", segment,
                                           read_data[1:0], read_data[5:2], segment_result[segment],
                                           segment_code[segment]));
                    end
                    opened[s] <= 1'b0;
                end else begin
                    fail($sformatf("ring %0d: entry kind 3", s));
                end
            end
        end
    end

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
    // A start that comes in with the flush's first cycle is kept.
    always @(posedge clock) begin
        if (!reset) begin
            if (dut.rings.flush_start)
                ring_flushes++;
            if (dut.rings.mark_start) begin
                automatic int s = dut.rings.in_mark_slot;
                ring_tag[s][ring_marked[s] % 64] = ring_flushes;
                ring_marked[s]++;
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
        void'($value$plusargs("late_write=%d", late_write));
        void'($value$plusargs("prefetch=%d", prefetch));
        void'($value$plusargs("rate_floor=%d", rate_floor));
        void'($value$plusargs("frame_gap=%d", frame_gap));
        void'($value$plusargs("trace_slot=%d", trace_slot));
        void'($urandom(seed));
        load_stimulus(path);
        segment_finished = new[segment_size.size()];
        $display("loaded %0d images, %0d segments, %0d tokens", image_segment_count.size(),
                 segment_size.size(), token_list.size());
        slot_write_valid = '0;
        read_enable = 1'b0;

        repeat (4) @(posedge clock);
        reset <= 1'b0;
        @(posedge sdram_clock) sdram_reset <= 1'b0;
        @(posedge link_clock) link_reset <= 1'b0;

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
                @(negedge link_clock);
                link_reset <= 1'b1;
                repeat (8) @(negedge link_clock);
                link_reset <= 1'b0;
            end
        end
        // let the link side read what is still in the rings
        for (int wait_cycles = 0; wait_cycles < 200000; wait_cycles++) begin
            automatic bit pending = 1'b0;
            for (int s = 0; s < 6; s++)
                if (opened[s] || ring_head[s] != ring_tail[s])
                    pending = 1'b1;
            if (!pending)
                break;
            @(posedge clock);
        end
        repeat (20) @(posedge clock);

        if (segments_done < segment_size.size())
            fail($sformatf("timeout with %0d of %0d segments done", segments_done, segment_size.size()));
        for (int s = 0; s < 6; s++)
            if (opened[s])
                fail($sformatf("ring %0d: segment %0d never ended on the link side", s, ring_segment[s]));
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
        $display("%0d segments, %0d aborted, %0d tokens read from the rings in %0d engine cycles, %0.3f tokens a cycle",
                 segments_done, aborted_segments, tokens_seen, cycle, real'(tokens_seen) / real'(cycle));
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

endmodule
