// Self-checking testbench of the decode loop and table memories against the model's tokens.
module engine_loop_tb;

    logic clock = 1'b0;
    logic reset = 1'b1;

    always #5 clock = ~clock;

    // DUT SIGNALS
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
    logic [5:0]  slot_free;
    logic        done_valid, done_ready;
    logic [2:0]  done_slot;
    logic        done_bank;
    logic [2:0]  done_tag;
    logic [1:0]  done_result;
    logic [3:0]  done_code;

    logic        table_write;
    logic        table_bank;
    logic [1:0]  table_select;
    logic [11:0] table_address;
    logic [35:0] table_data;

    logic [10:0] map_address;
    logic [5:0]  map_cluster;
    logic [8:0]  alias_address;
    logic [3:0]  alias_block;
    logic [35:0] alias_entry;
    logic [6:0]  settings_address;
    logic [34:0] settings_layout;
    logic [34:0] length_layout [2];
    logic [23:0] image_settings [2];
    logic        image_profile [2];

    logic [5:0]  reader_start;
    logic [32:0] reader_bits [6];
    logic [5:0]  reader_bits_ready;
    logic [6:0]  reader_bits_left [6];
    logic [5:0]  reader_last_in;
    logic [5:0]  reader_consume;
    logic [5:0]  reader_consume_count [6];
    logic [5:0]  reader_finish;
    logic [5:0]  reader_idle;
    logic [5:0]  reader_flushed;
    logic [32:0] reader_window [6];

    logic        token_valid;
    logic [2:0]  token_slot;
    logic [19:0] token;
    logic        mark_valid;
    logic [2:0]  mark_slot;
    logic [1:0]  mark_kind;
    logic [47:0] mark_data;
    logic [5:0]  ring_room;

    engine_loop loop (.*);

    engine_tables tables (
        .clock, .reset,
        .table_write, .table_bank, .table_select, .table_address, .table_data,
        .map_address, .map_cluster, .alias_address, .alias_block, .alias_entry,
        .settings_address, .settings_layout, .length_layout, .image_settings, .image_profile
    );

    // STIMULUS
    int          image_write_first[$], image_write_count[$];
    int          image_segment_first[$], image_segment_count[$];
    logic [1:0]  write_select_list[$];
    logic [11:0] write_address_list[$];
    logic [35:0] write_data_list[$];
    int          segment_image[$], segment_number[$], segment_size[$];
    int          segment_word_first[$], segment_token_first[$], segment_token_count[$];
    logic [47:0] segment_start[$];     // start entry fields, as the ring sees them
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
                segment_number.push_back(fields[0]);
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

    // RANDOM KNOBS
    int seed = 1;
    int fetch_rate = 60;         // percent of cycles a fetch word arrives
    int starve_rate = 2;         // per mille of cycles a long fetch gap starts
    int room_rate = 97;          // percent of cycles a ring has room
    int done_rate = 70;          // percent of cycles done_ready is high
    int assign_rate = 50;        // percent of cycles an assignment is offered
    longint flush_at = -1;       // cycle of a fetch FIFO flush on one busy slot
    longint flush_all_at = -1;   // cycle of a flush of every fetch FIFO, as an SDRAM reset does

    function automatic int chance(int percent);
        return ($urandom % 100) < percent;
    endfunction

    // READER MODEL
    // A fetch FIFO that fills at random and a 64-bit window onto it, with the
    // bits_ready, bits_left and last_in rules of the reader. Like the reader,
    // the model shows bits one cycle after the buffer state that bits_ready
    // follows.
    int  reader_segment  [6];
    int  reader_position [6];   // bits consumed
    int  reader_buffered [6];   // end of the buffered bits
    int  reader_arrived  [6];   // words in the fetch FIFO or buffer
    int  reader_gap      [6];
    int  reader_drain    [6];
    bit  reader_active   [6];

    function automatic int segment_words(int segment);
        return (segment_size[segment] + 3) / 4;
    endfunction

    function automatic logic [7:0] segment_byte(int segment, int index);
        logic [31:0] word;
        if (index >= segment_size[segment])
            return 8'd0;
        word = word_list[segment_word_first[segment] + index / 4];
        return word[8 * (index % 4) +: 8];
    endfunction

    always_comb begin
        for (int s = 0; s < 6; s++) begin
            reader_window[s]     = '0;
            reader_bits_ready[s] = 1'b0;
            reader_bits_left[s]  = '0;
            reader_last_in[s]    = 1'b0;
            if (reader_active[s]) begin
                for (int i = 0; i < 33; i++) begin
                    automatic int position = reader_position[s] + i;
                    if (position < reader_buffered[s])
                        reader_window[s][i] = segment_byte(reader_segment[s], position / 8)[position % 8];
                end
                reader_last_in[s]    = reader_buffered[s] == 8 * segment_size[reader_segment[s]];
                reader_bits_left[s]  = 7'(reader_buffered[s] - reader_position[s]);
                reader_bits_ready[s] = !reader_flushed[s]
                                       && (reader_last_in[s] || reader_buffered[s] - reader_position[s] >= 33);
            end
        end
    end

    always_ff @(posedge clock) begin
        for (int s = 0; s < 6; s++)
            reader_bits[s] <= reader_window[s];
    end

    // CONTROL MODEL
    int  next_image = 0;            // image whose tables load next
    int  write_index = 0;           // next write of that image
    int  loaded_images = 0;         // images whose tables are in place
    int  next_segment = 0;
    int  slot_segment [6];
    int  segments_done = 0;
    int  segments_open [2] = '{0, 0};   // per bank
    int  image_done_count [256] = '{default: 0};
    int  errors = 0;
    longint cycle;
    longint tokens_seen = 0;
    longint last_progress = 0;
    int  collected [6];
    bit  started [6];
    bit  aborting;
    int  aborted_segments = 0;

    task automatic fail(string message);
        errors++;
        if (errors <= 20)
            $display("FAIL cycle %0d: %s", cycle, message);
    endtask

    always_ff @(posedge clock) begin
        if (reset) begin
            cycle         <= 0;
            table_write   <= 1'b0;
            assign_valid  <= 1'b0;
            done_ready    <= 1'b0;
            ring_room     <= '0;
            reader_idle   <= '1;
            reader_flushed <= '0;
            for (int s = 0; s < 6; s++) begin
                reader_active[s] <= 1'b0;
                slot_segment[s]  <= -1;
                collected[s]     <= 0;
                started[s]       <= 1'b0;
            end
        end else begin
            automatic int open_change [2] = '{0, 0};
            cycle <= cycle + 1;

            // table writes, one bank at a time, once the bank's images are done
            table_write <= 1'b0;
            if (next_image < image_write_first.size()
                    && segments_open[next_image % 2] == 0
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

            // segment assignment
            if (assign_valid && assign_ready) begin
                automatic int s = assign_slot;
                slot_segment[s]    <= next_segment;
                reader_segment[s]  <= next_segment;
                reader_position[s] <= 0;
                reader_buffered[s] <= 0;
                reader_arrived[s]  <= 0;
                reader_gap[s]      <= 0;
                reader_active[s]   <= 1'b1;
                reader_idle[s]     <= 1'b0;
                reader_flushed[s]  <= 1'b0;
                collected[s]       <= 0;
                started[s]         <= 1'b0;
                open_change[segment_image[next_segment] % 2] += 1;
                next_segment       <= next_segment + 1;
                assign_valid       <= 1'b0;
            end else if (!assign_valid && !aborting && next_segment < segment_size.size()
                         && segment_image[next_segment] < loaded_images && chance(assign_rate)) begin
                automatic int free = -1;
                automatic int first = $urandom % 6;
                for (int i = 0; i < 6; i++)
                    if (free < 0 && !slot_busy[(first + i) % 6])
                        free = (first + i) % 6;
                if (free >= 0) begin
                    automatic int image = segment_image[next_segment];
                    assign_valid     <= 1'b1;
                    assign_slot      <= 3'(free);
                    assign_bank      <= 1'(image % 2);
                    assign_tag       <= 3'(image % 8);
                    {assign_columns, assign_rows, assign_first_row, assign_plane, assign_gy,
                     assign_gx, assign_segment} <= segment_start[next_segment][47:4];
                end
            end

            // fetch words and the 64-bit window
            for (int s = 0; s < 6; s++) begin
                if (reader_active[s]) begin
                    automatic int segment = reader_segment[s];
                    automatic int arrived = reader_arrived[s];
                    automatic int buffered = reader_buffered[s];
                    automatic int position = reader_position[s];
                    if (reader_gap[s] > 0)
                        reader_gap[s] <= reader_gap[s] - 1;
                    else if (($urandom % 1000) < starve_rate)
                        reader_gap[s] <= $urandom % 400;
                    else if (arrived < segment_words(segment) && chance(fetch_rate))
                        arrived++;
                    if (reader_consume[s]) begin
                        position += reader_consume_count[s];
                        if (position > buffered)
                            fail($sformatf("slot %0d consumed %0d bits past its buffer", s, position - buffered));
                    end
                    if (buffered - position <= 32 && buffered < 8 * segment_size[segment]
                            && buffered / 32 < arrived)
                        buffered = (buffered / 32 + 1) * 32 > 8 * segment_size[segment]
                                   ? 8 * segment_size[segment] : (buffered / 32 + 1) * 32;
                    reader_arrived[s]  <= arrived;
                    reader_buffered[s] <= buffered;
                    reader_position[s] <= position;
                end else if (reader_consume[s]) begin
                    fail($sformatf("consume on idle slot %0d", s));
                end
                if (reader_finish[s]) begin
                    if (!reader_active[s])
                        fail($sformatf("finish on idle slot %0d", s));
                    reader_active[s] <= 1'b0;
                    reader_drain[s]  <= $urandom % 20;
                end else if (!reader_active[s] && !reader_idle[s]) begin
                    if (reader_drain[s] == 0)
                        reader_idle[s] <= 1'b1;
                    else
                        reader_drain[s] <= reader_drain[s] - 1;
                end
            end

            // output rings
            for (int s = 0; s < 6; s++)
                ring_room[s] <= chance(room_rate);

            if (token_valid) begin
                automatic int s = token_slot;
                automatic int segment = slot_segment[s];
                tokens_seen <= tokens_seen + 1;
                last_progress <= cycle;
                if (segment < 0 || !started[s])
                    fail($sformatf("token on slot %0d without a segment", s));
                else if (collected[s] >= segment_token_count[segment])
                    fail($sformatf("segment %0d: extra token %05x", segment, token));
                else if (token !== token_list[segment_token_first[segment] + collected[s]])
                    fail($sformatf("segment %0d token %0d: %05x, expected %05x", segment, collected[s],
                                   token, token_list[segment_token_first[segment] + collected[s]]));
                collected[s] <= collected[s] + 1;
            end

            if (mark_valid) begin
                automatic int s = mark_slot;
                automatic int segment = slot_segment[s];
                last_progress <= cycle;
                if (segment < 0) begin
                    fail($sformatf("mark on slot %0d without a segment", s));
                end else if (mark_kind == 2'd1) begin
                    if (started[s])
                        fail($sformatf("second start mark on slot %0d", s));
                    if (mark_data !== segment_start[segment])
                        fail($sformatf("segment %0d start entry %012x, expected %012x", segment,
                                       mark_data, segment_start[segment]));
                    started[s] <= 1'b1;
                end else if (mark_kind == 2'd2) begin
                    if (!started[s])
                        fail($sformatf("segment %0d ended without a start", segment));
                    if (mark_data[1:0] == 2'd3) begin
                        if (!aborting && !reader_flushed[s])
                            fail($sformatf("segment %0d aborted without a request or flush", segment));
                        if (mark_data[5:2] != 4'd14)
                            fail($sformatf("segment %0d aborted with code %0d", segment, mark_data[5:2]));
                    end else begin
                        if (collected[s] != segment_token_count[segment])
                            fail($sformatf("segment %0d: %0d tokens, expected %0d", segment,
                                           collected[s], segment_token_count[segment]));
                        if (mark_data[1:0] != 2'(segment_result[segment]) || mark_data[5:2] != 4'(segment_code[segment]))
                            fail($sformatf("segment %0d end entry result %0d code %0d, expected %0d %0d",
                                           segment, mark_data[1:0], mark_data[5:2],
                                           segment_result[segment], segment_code[segment]));
                    end
                end else begin
                    fail($sformatf("mark kind %0d", mark_kind));
                end
            end

            // segment end
            done_ready <= chance(done_rate);
            if (done_valid && done_ready) begin
                automatic int s = done_slot;
                automatic int segment = slot_segment[s];
                last_progress <= cycle;
                if (segment < 0) begin
                    fail($sformatf("done beat for idle slot %0d", s));
                end else begin
                    automatic int image = segment_image[segment];
                    if (done_bank != 1'(image % 2) || done_tag != 3'(image % 8))
                        fail($sformatf("segment %0d done with bank %0d tag %0d", segment, done_bank, done_tag));
                    if (done_result == 2'd3) begin
                        aborted_segments <= aborted_segments + 1;
                        if (!aborting && !reader_flushed[s])
                            fail($sformatf("segment %0d aborted without a request or flush", segment));
                    end else if (done_result != 2'(segment_result[segment]) || done_code != 4'(segment_code[segment])) begin
                        fail($sformatf("segment %0d done result %0d code %0d, expected %0d %0d", segment,
                                       done_result, done_code, segment_result[segment], segment_code[segment]));
                    end
                    segments_done <= segments_done + 1;
                    open_change[image % 2] -= 1;
                    image_done_count[image] <= image_done_count[image] + 1;
                    slot_segment[s] <= -1;
                end
            end

            segments_open[0] <= segments_open[0] + open_change[0];
            segments_open[1] <= segments_open[1] + open_change[1];

            // one slot's fetch FIFO flushed
            if (cycle == flush_at) begin
                automatic int victim = -1;
                for (int s = 0; s < 6; s++)
                    if (victim < 0 && reader_active[s])
                        victim = s;
                if (victim >= 0)
                    reader_flushed[victim] <= 1'b1;
                else
                    flush_at <= flush_at + 100;
            end

            // every fetch FIFO flushed, and no assignment until every slot is idle
            if (cycle == flush_all_at) begin
                aborting <= 1'b1;
                for (int s = 0; s < 6; s++)
                    if (reader_active[s])
                        reader_flushed[s] <= 1'b1;
            end else if (aborting && slot_busy == 6'd0 && !assign_valid) begin
                aborting <= 1'b0;
            end
        end
    end

    // RENORMALIZATION TEST
    // Stage 5 forms renorm from the products and the offset beside the
    // adder. It must equal the zero test of the registered step's high half.
    longint renorm_checks = 0;

    always @(posedge clock) begin
        if (!reset && loop.renorm != (loop.x_step6[31:16] == 16'd0)) begin
            fail($sformatf("renorm %b for step %08x", loop.renorm, loop.x_step6));
        end else if (!reset && loop.renorm) begin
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
        if (stale_slot >= 0 && !reader_flushed[stale_slot])
            fail(stale_message);
        stale_slot = -1;
        if (!reset && (loop.start_load6 || loop.start_short6 || loop.decode_take6)) begin
            automatic int s = loop.state6.slot;
            stale_checks++;
            if (!reader_bits_ready[s] || reader_bits[s] != loop.bits6) begin
                stale_slot    = s;
                stale_message = $sformatf("slot %0d takes a turn on a stale sample: ready %b, bits %09x, sampled %09x",
                                          s, reader_bits_ready[s], reader_bits[s], loop.bits6);
            end
        end
    end

    // RUN
    initial begin
        string path;
        if (!$value$plusargs("stimulus=%s", path))
            path = "build/engine/cases/stimulus.txt";
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("fetch_rate=%d", fetch_rate));
        void'($value$plusargs("room_rate=%d", room_rate));
        void'($value$plusargs("flush_all_at=%d", flush_all_at));
        void'($value$plusargs("flush_at=%d", flush_at));
        void'($urandom(seed));
        load_stimulus(path);
        $display("loaded %0d images, %0d segments, %0d tokens", image_segment_count.size(),
                 segment_size.size(), token_list.size());

        repeat (5) @(posedge clock);
        reset <= 1'b0;

        while (segments_done < segment_size.size() && cycle - last_progress < 200000)
            @(posedge clock);
        repeat (20) @(posedge clock);

        if (segments_done < segment_size.size())
            $display("next image %0d, write %0d, loaded %0d, next segment %0d, open %0d %0d, busy %b, slots %0d %0d %0d %0d %0d %0d",
                     next_image, write_index, loaded_images, next_segment, segments_open[0], segments_open[1], slot_busy,
                     slot_segment[0], slot_segment[1], slot_segment[2], slot_segment[3], slot_segment[4], slot_segment[5]);
        if (segments_done < segment_size.size())
            fail($sformatf("timeout with %0d of %0d segments done", segments_done, segment_size.size()));
        $display("%0d cycles with renorm high, renorm checked on every cycle", renorm_checks);
        if (renorm_checks == 0)
            fail("renorm never high");
        $display("%0d turns took the reader's bits, each checked against its live outputs", stale_checks);
        if (stale_checks == 0)
            fail("no turn took the reader's bits");
        $display("%0d segments, %0d aborted, %0d tokens in %0d cycles, %0.3f tokens a cycle",
                 segments_done, aborted_segments, tokens_seen, cycle, real'(tokens_seen) / real'(cycle));
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

endmodule
