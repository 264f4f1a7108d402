module tb_control;

    // RUN SETTINGS
    string  run_folder;
    string  test_name;
    int     seed;
    int     stall_percent;
    int     slow;                       // decode time per segment byte, in quarter cycles
    int     ack_delay;                  // longest acknowledgement delay, in link cycles
    longint cycle;

    localparam int MAX_IMAGES   = 128;
    localparam int MAX_SEGMENTS = 70000;
    localparam int MAX_WRITES   = 200000;

    // CLOCKS AND RESETS
    // The two periods share no small multiple, so the crossings see every phase.
    logic engine_clock = 1'b0;
    logic sdram_clock  = 1'b0;
    logic link_clock   = 1'b0;
    logic engine_reset = 1'b1;
    logic sdram_reset  = 1'b1;
    logic link_reset   = 1'b1;

    always #5.556 engine_clock = ~engine_clock;
    always #5.000 sdram_clock  = ~sdram_clock;
    always #3.333 link_clock   = ~link_clock;

    always @(posedge engine_clock)
        cycle <= cycle + 1;

    // DUT
    logic        complete_valid;
    logic        complete_ready;
    logic [63:0] complete_data;
    logic        control_write_valid;
    logic        control_write_ready;
    logic [35:0] control_write_data;
    logic [9:0]  control_write_free;
    logic        request_valid;
    logic        request_ready;
    logic [63:0] request_data;
    logic        release_valid;
    logic        release_ready;
    logic [24:0] release_base;
    logic        status_valid;
    logic        status_ready;
    logic [35:0] status_data;
    logic        engine_abort_request;
    logic        engine_abort_ack;
    logic        memory_abort_request;
    logic        memory_abort_ack;
    logic        ring_purge;
    logic [3:0]  table_write;
    logic [3:0]  table_bank;
    logic [1:0]  table_select;
    logic [11:0] table_address;
    logic [35:0] table_data;
    logic [3:0]  assign_valid;
    logic [3:0]  assign_ready;
    logic [2:0]  assign_slot;
    logic        assign_bank;
    logic [2:0]  assign_tag;
    logic [15:0] assign_segment;
    logic [6:0]  assign_gx;
    logic [6:0]  assign_gy;
    logic [1:0]  assign_plane;
    logic [3:0]  assign_first_row;
    logic [3:0]  assign_rows;
    logic [3:0]  assign_columns;
    logic [17:0] assign_size;
    logic [3:0][5:0] slot_busy;
    logic [3:0]      done_valid;
    logic [3:0]      done_ready;
    logic [3:0][2:0] done_slot;
    logic [3:0]      done_bank;
    logic [3:0][2:0] done_tag;
    logic [3:0][1:0] done_result;
    logic [3:0][3:0] done_code;
    logic [31:0]     control_counters;
    logic            acked_valid;
    logic            acked_ready;
    logic            acked_fence;
    logic [15:0]     acked_segment;
    logic [3:0]      acked_image;
    logic            fence_request;
    logic [3:0]      output_pending = '0;

    control_unit dut (.*);

    // FAILURES
    int errors;

    function automatic void fail(input string message);
        errors++;
        $display("ERROR %0d at cycle %0d: %s", errors, cycle, message);
        if (errors >= 20) begin
            $display("FAIL %s: too many errors", test_name);
            $finish;
        end
    endfunction

    // EXPECTED IMAGES
    int          image_count;
    logic [24:0] image_base     [MAX_IMAGES];
    logic [23:0] image_length   [MAX_IMAGES];
    logic [15:0] image_host     [MAX_IMAGES];
    logic [15:0] image_mask     [MAX_IMAGES];
    logic [3:0]  image_error    [MAX_IMAGES];
    int          image_segments [MAX_IMAGES];
    int          image_first    [MAX_IMAGES];   // first segment row
    int          table_first    [MAX_IMAGES];
    int          table_count    [MAX_IMAGES];

    int          segment_count;
    logic [22:0] segment_offset  [MAX_SEGMENTS];
    logic [18:0] segment_size    [MAX_SEGMENTS];
    logic [6:0]  segment_gx      [MAX_SEGMENTS];
    logic [6:0]  segment_gy      [MAX_SEGMENTS];
    logic [1:0]  segment_plane   [MAX_SEGMENTS];
    logic [3:0]  segment_row     [MAX_SEGMENTS];
    logic [3:0]  segment_rows    [MAX_SEGMENTS];
    logic [3:0]  segment_columns [MAX_SEGMENTS];
    logic [1:0]  segment_result  [MAX_SEGMENTS];
    logic [3:0]  segment_code    [MAX_SEGMENTS];

    int          model_errors;              // segments of good images with result 1 or 2
    int          delivered_errors;          // such ends moved since the last engine reset

    int          write_count;
    logic [13:0] write_key   [MAX_WRITES];
    logic [35:0] write_value [MAX_WRITES];

    logic [7:0]  ring [1 << 25];

    // IMAGE PROGRESS
    typedef enum int {WAITING, SENT, OPENED, DONE, LOST, DROPPED} progress_t;

    progress_t   progress   [MAX_IMAGES];
    bit          released   [MAX_IMAGES];
    bit          aborted    [MAX_IMAGES];   // reported aborted by control
    int          next_index [MAX_IMAGES];   // next segment in table order
    int          ended      [MAX_IMAGES];
    int          intake     [MAX_IMAGES];   // order taken by control
    int          link_seen  [MAX_IMAGES];
    longint      opened_at  [MAX_IMAGES];
    longint      first_assign_at [MAX_IMAGES];
    int          intake_count;
    int          aborted_count;

    int          link_number     [MAX_IMAGES];  // as written into its tables
    longint      listed_at       [MAX_IMAGES];  // cycle its opened event was first offered
    longint      retire_offered_at [MAX_IMAGES];
    int          beats_queued    [MAX_IMAGES];
    int          acked_moved     [MAX_IMAGES];  // its own beats taken by control
    int          touched_count;
    int          untouched_count;               // listed at the link reset with no segment handed out

    // Link image numbers go to the images that pass every check, in intake
    // order. After an engine or memory reset the count goes on from a value
    // that the testbench does not know, so it is learned from the first
    // image of the new run.
    int          number_index [MAX_IMAGES];     // place among the passing images of its run
    int          number_run   [MAX_IMAGES];
    int          run_base     [16];
    int          run_low      [16];             // counter at the start of the run, if known
    int          run_span     [16];             // images of the run before that may have taken one
    int          current_run;
    int          passing_count;                 // passing images taken in the current run

    // The counter keeps its value across the reset. Numbers go out in order,
    // so the images of the old run up to the last one seen with a number
    // have taken theirs, and the rest may have.
    function automatic void next_run();
        int numbered = 0;
        run_low[current_run + 1]  = -1;
        run_span[current_run + 1] = 0;
        if (run_base[current_run] >= 0) begin
            for (int i = 0; i < image_count; i++)
                if (number_run[i] == current_run && link_number[i] >= 0 && number_index[i] + 1 > numbered)
                    numbered = number_index[i] + 1;
            run_low[current_run + 1]  = (run_base[current_run] + numbered) % 16;
            run_span[current_run + 1] = passing_count - numbered;
        end
        current_run++;
        passing_count = 0;
    endfunction

    initial begin
        int file, image, select, address, count;
        logic [35:0] value;
        logic [24:0] base;
        logic [23:0] length;
        logic [15:0] host, mask;
        logic [3:0]  error;
        int index, offset, size, gx, gy, plane, row, rows, columns, result, code;

        if (!$value$plusargs("dir=%s", run_folder))
            $fatal(1, "no +dir");
        if (!$value$plusargs("test=%s", test_name))
            test_name = "cases";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("stall=%d", stall_percent))
            stall_percent = 20;
        if (!$value$plusargs("slow=%d", slow))
            slow = 2;
        if (!$value$plusargs("ackdelay=%d", ack_delay))
            ack_delay = 1500;
        void'($urandom(seed));

        file = $fopen({run_folder, "/images.txt"}, "r");
        if (file == 0)
            $fatal(1, "no images.txt");
        image_count = 0;
        while ($fscanf(file, "%h %h %h %h %h %h", base, length, host, mask, error, count) == 6) begin
            image_base[image_count]     = base;
            image_length[image_count]   = length;
            image_host[image_count]     = host;
            image_mask[image_count]     = mask;
            image_error[image_count]    = error;
            image_segments[image_count] = count;
            table_count[image_count]    = 0;
            image_count++;
        end
        $fclose(file);

        file = $fopen({run_folder, "/segments.txt"}, "r");
        segment_count = 0;
        model_errors  = 0;
        while ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h", image, index, offset, size, gx, gy,
                       plane, row, rows, columns, result, code) == 12) begin
            if (index == 0)
                image_first[image] = segment_count;
            segment_offset[segment_count]  = 23'(offset);
            segment_size[segment_count]    = 19'(size);
            segment_gx[segment_count]      = 7'(gx);
            segment_gy[segment_count]      = 7'(gy);
            segment_plane[segment_count]   = 2'(plane);
            segment_row[segment_count]     = 4'(row);
            segment_rows[segment_count]    = 4'(rows);
            segment_columns[segment_count] = 4'(columns);
            segment_result[segment_count]  = 2'(result);
            segment_code[segment_count]    = 4'(code);
            if (image_error[image] == 4'd0 && (result == 1 || result == 2))
                model_errors++;
            segment_count++;
        end
        $fclose(file);

        file = $fopen({run_folder, "/tables.txt"}, "r");
        write_count = 0;
        while ($fscanf(file, "%h %h %h %h", image, select, address, value) == 4) begin
            if (table_count[image] == 0)
                table_first[image] = write_count;
            table_count[image]++;
            write_key[write_count]   = {2'(select), 12'(address)};
            write_value[write_count] = value;
            write_count++;
        end
        $fclose(file);

        $readmemh({run_folder, "/memory.hex"}, ring);

        for (int i = 0; i < image_count; i++) begin
            progress[i]   = WAITING;
            released[i]   = 1'b0;
            aborted[i]    = 1'b0;
            next_index[i] = 0;
            ended[i]      = 0;
            intake[i]     = -1;
            link_seen[i]  = -1;
            first_assign_at[i] = -1;
            link_number[i]     = -1;
            listed_at[i]       = -1;
            retire_offered_at[i] = -1;
            number_index[i]    = -1;
            number_run[i]      = -1;
            beats_queued[i]    = 0;
            acked_moved[i]     = 0;
        end
        $display("run %s: %0d images, %0d segments, %0d table writes, seed %0d",
                 test_name, image_count, segment_count, write_count, seed);
    end

    function automatic int image_at(logic [24:0] address);
        for (int i = 0; i < image_count; i++)
            if (progress[i] != WAITING && 25'(address - image_base[i]) < 25'(image_length[i]))
                return i;
        return -1;
    endfunction

    function automatic int image_of_host(logic [15:0] host);
        for (int i = 0; i < image_count; i++)
            if (image_host[i] == host)
                return i;
        return -1;
    endfunction

    function automatic int image_of_base(logic [24:0] base);
        for (int i = 0; i < image_count; i++)
            if (image_base[i] == base && progress[i] != WAITING)
                return i;
        return -1;
    endfunction

    // ABORT STATE OF THE SDRAM SIDE
    // abort_blocked is set while the SDRAM side must not send images or
    // words: from a reset of either domain until its handshake is over.
    bit   engine_abort_seen;
    bit   memory_abort_active;
    logic engine_request_sdram [2];
    logic memory_ack_sdram [2];

    always @(posedge sdram_clock) begin
        engine_request_sdram[0] <= engine_abort_request;
        engine_request_sdram[1] <= engine_request_sdram[0];
        memory_ack_sdram[0]     <= memory_abort_ack;
        memory_ack_sdram[1]     <= memory_ack_sdram[0];
    end

    wire abort_blocked = engine_request_sdram[1] || engine_abort_ack || memory_abort_active
        || sdram_reset;

    // COMPLETE IMAGES
    int next_send;
    int send_gap;

    always @(posedge sdram_clock) begin
        if (sdram_reset) begin
            complete_valid <= 1'b0;
            send_gap <= 0;
        end else begin
            if (complete_valid && complete_ready) begin
                if (progress[next_send] == WAITING)
                    progress[next_send] = SENT;
                next_send++;
                complete_valid <= 1'b0;
                send_gap <= $urandom_range(300, 0);
            end else if (abort_blocked) begin
                send_gap <= 0;
            end else if (send_gap != 0) begin
                send_gap <= send_gap - 1;
            end else if (!complete_valid && next_send < image_count && !abort_blocked) begin
                complete_valid <= 1'b1;
                complete_data  <= {image_host[next_send], image_length[next_send][22:0],
                                         image_base[next_send]};
            end
            if (complete_valid && abort_blocked && !complete_ready)
                complete_valid <= 1'b0;
        end
    end

    // CONTROL READER
    // Requests of reader 24 are served in order with random gaps, which
    // models the arbiter and the burst latency.
    typedef struct packed {
        logic [24:0] address;
        logic [18:0] length;
    } read_t;

    read_t       reads [$];
    bit          serving;
    logic [24:0] serve_address;
    int          serve_left;
    int          serve_gap;

    always @(posedge sdram_clock) begin
        if (sdram_reset || engine_request_sdram[1]) begin
            control_write_valid <= 1'b0;
            serving   <= 1'b0;
            serve_gap <= 0;
            reads.delete();
        end else begin
            if (control_write_valid && control_write_ready) begin
                control_write_valid <= 1'b0;
                serve_address <= serve_address + 25'd4;
                serve_left    <= serve_left - 4;
                if (serve_left <= 4)
                    serving <= 1'b0;
                serve_gap <= ($urandom_range(99, 0) < stall_percent) ? $urandom_range(40, 1) : 0;
            end else if (serve_gap != 0) begin
                serve_gap <= serve_gap - 1;
            end else if (serving && !control_write_valid) begin
                logic [31:0] word;
                for (int b = 0; b < 4; b++)
                    word[8*b +: 8] = (b < serve_left) ? ring[25'(serve_address + 25'(b))] : 8'h00;
                control_write_valid <= 1'b1;
                control_write_data  <= {1'b0, (serve_left <= 4), 2'((serve_left > 4 ? 4 : serve_left) - 1), word};
            end else if (!serving && reads.size() != 0) begin
                automatic read_t next = reads.pop_front();
                serving       <= 1'b1;
                serve_address <= next.address;
                serve_left    <= int'(next.length);
                serve_gap     <= $urandom_range(60, 10);
            end
        end
    end

    // LINK SIDE
    // Last frames are acknowledged in sequence order, so beats leave in the
    // order they were queued, each no sooner than its due link cycle. Stray
    // beats carry a number that no image in the list holds.
    typedef struct {
        longint      due;
        int          image;             // -1 for a stray beat
        logic [3:0]  number;
        logic [15:0] segment;
        bit          fence;             // the answer to a fence request
    } beat_t;

    beat_t  beats [$];
    longint link_cycle;
    longint last_due;
    bit     link_paused;
    int     beat_image;                 // image of the beat on the port
    longint stray_next;
    int     stray_count;
    int     stale_count;
    int     extra_count;                // second beats for an image's last segment
    longint link_reset_at = -1;
    bit     extra_beat [MAX_IMAGES];

    function automatic void queue_number(int image, logic [3:0] number, int segment, int delay, bit fence = 0);
        beat_t beat;
        beat.due     = (link_cycle + delay > last_due) ? link_cycle + delay : last_due;
        beat.image   = image;
        beat.number  = number;
        beat.segment = 16'(segment);
        beat.fence   = fence;
        last_due     = beat.due;
        beats.push_back(beat);
    endfunction

    function automatic void queue_beat(int image, int segment, int delay);
        queue_number(image, 4'(link_number[image]), segment, delay);
        beats_queued[image]++;
    endfunction

    // FENCE ANSWERS
    // OUTPUT PENDING
    // Each engine's output_pending is high for up to 300 cycles after a
    // segment end, as its last frame is moved, and now and then for 2,000
    // cycles, as behind a held link. The request must never rise while an
    // engine has shown output_pending high for the whole of a hold.
    int  pending_left [4] = '{default: 0};
    int  pending_run [4] = '{default: 0};       // cycles output_pending has been high
    bit  request_before = 1'b0;

    always @(posedge engine_clock) begin
        for (int e = 0; e < 4; e++) begin
            if (done_valid[e] && done_ready[e] && pending_left[e] == 0)
                pending_left[e] = $urandom_range(99) < 3 ? 2000 : $urandom_range(300, 0);
            output_pending[e] <= pending_left[e] > 0;
            if (pending_left[e] > 0)
                pending_left[e]--;
            pending_run[e] = output_pending[e] ? pending_run[e] + 1 : 0;
        end
        if (fence_request && !request_before)
            for (int e = 0; e < 4; e++)
                if (pending_run[e] > 64 + 8 + 2)
                    fail($sformatf("fence request raised with engine %0d output_pending high for %0d cycles",
                                   e, pending_run[e]));
        request_before = fence_request;
    end

    // A fence request is answered behind every beat queued when the link
    // sees it, once per rise. A link reset loses a queued answer, which is
    // then queued again.
    logic [1:0] fence_sync;
    bit         fence_queued;
    bit         fence_answered;
    int         fence_count;

    always @(posedge link_clock) begin
        fence_sync <= {fence_sync[0], fence_request};
        if (link_reset) begin
            fence_queued   = 0;
            fence_answered = 0;
        end else if (!fence_sync[1]) begin
            fence_answered = 0;
        end else if (!fence_queued && !fence_answered) begin
            queue_number(-1, 4'd0, 0, $urandom_range(ack_delay, 0), 1);
            fence_queued = 1;
        end
    end

    function automatic int expected_number(int image);
        if (number_index[image] < 0 || run_base[number_run[image]] < 0)
            return -1;
        return (run_base[number_run[image]] + number_index[image]) % 16;
    endfunction

    // A number held by no image in the list nor by the next four to be
    // numbered. Numbers eight away from a listed one come first, because a
    // match on three bits would take them. None is sent while the numbers
    // of the current run are not known.
    function automatic int stray_number();
        bit taken [16];
        int preferred [$];
        int others [$];
        if (run_base[current_run] < 0)
            return -1;
        for (int i = 0; i < image_count; i++)
            if (listed_at[i] >= 0 && (progress[i] == OPENED || (progress[i] == DONE && !released[i]))) begin
                if (link_number[i] >= 0)
                    taken[link_number[i]] = 1'b1;
                else if (number_index[i] >= 0 && expected_number(i) < 0)
                    return -1;
                else if (number_index[i] >= 0)
                    taken[expected_number(i)] = 1'b1;
            end
        for (int k = 0; k < 4; k++)
            taken[(run_base[current_run] + passing_count + k) % 16] = 1'b1;
        for (int x = 0; x < 16; x++)
            if (!taken[x]) begin
                if (taken[(x + 8) % 16])
                    preferred.push_back(x);
                else
                    others.push_back(x);
            end
        if (preferred.size() != 0)
            return preferred[$urandom_range(preferred.size() - 1, 0)];
        if (others.size() != 0)
            return others[$urandom_range(others.size() - 1, 0)];
        return -1;
    endfunction

    // A listed image with a number and fewer than 65,000 segments, or -1.
    int unhanded_count;

    function automatic int stray_owner();
        int owners [$];
        for (int i = 0; i < image_count; i++)
            if (listed_at[i] >= 0 && progress[i] == OPENED && link_number[i] >= 0 && image_segments[i] < 65000)
                owners.push_back(i);
        if (owners.size() == 0)
            return -1;
        return owners[$urandom_range(owners.size() - 1, 0)];
    endfunction

    always @(posedge link_clock) begin
        link_cycle++;
        if (link_reset) begin
            acked_valid <= 1'b0;
            beats.delete();
            last_due = 0;
        end else if (acked_valid && acked_ready) begin
            if (acked_fence) begin
                fence_queued   = 0;
                fence_answered = 1;
                fence_count++;
            end else if (beat_image >= 0)
                acked_moved[beat_image]++;
            acked_valid <= 1'b0;
        end else if (!acked_valid && !link_paused) begin
            if (beats.size() != 0 && beats[0].due <= link_cycle) begin
                automatic beat_t beat = beats.pop_front();
                acked_valid   <= 1'b1;
                acked_fence   <= beat.fence;
                acked_image   <= beat.number;
                acked_segment <= beat.segment;
                beat_image    = beat.image;
            end else if (link_cycle >= stray_next) begin
                automatic int number = stray_number();
                automatic int owner  = stray_owner();
                stray_next = link_cycle + longint'($urandom_range(4000, 2000));
                // Every other stray beat carries the number of a listed image
                // with a segment index that the image has not handed out.
                if (stray_count % 2 == 1 && owner >= 0) begin
                    acked_valid   <= 1'b1;
                    acked_fence   <= 1'b0;
                    acked_image   <= 4'(link_number[owner]);
                    acked_segment <= 16'(image_segments[owner] + $urandom_range(40, 0));
                    beat_image    = -1;
                    stray_count++;
                    unhanded_count++;
                end else if (number >= 0) begin
                    acked_valid   <= 1'b1;
                    acked_fence   <= 1'b0;
                    acked_image   <= 4'(number);
                    acked_segment <= 16'($urandom);
                    beat_image    = -1;
                    stray_count++;
                end
            end
        end
    end

    // ENGINE MODELS
    typedef enum int {SLOT_IDLE, SLOT_DECODE, SLOT_DONE, SLOT_DISCARD} slot_phase_t;

    slot_phase_t slot_phase   [4][6];
    int          slot_image   [4][6];
    int          slot_segment [4][6];
    int          slot_delay   [4][6];
    logic [2:0]  slot_tag     [4][6];
    logic        slot_bank    [4][6];
    int          presenting   [4];      // slot whose end beat is on the port
    bit          slot_cut     [4][6];   // started before a link reset's ring flush
    bit          slot_aborted [4][6];   // its read was cancelled while it was queued

    // Each slot takes one more segment while it decodes, as the engine's next
    // register does. The queued segment starts when the slot would go idle,
    // and one queued across a memory abort ends aborted.
    bit          queued       [4][6];
    bit          queued_aborted [4][6];
    int          queued_image   [4][6];
    int          queued_segment [4][6];
    int          queued_delay   [4][6];
    logic [2:0]  queued_tag     [4][6];
    logic        queued_bank    [4][6];

    logic [35:0] bank_table   [4][2][16384];
    int          bank_verified[4][2];   // image whose tables were checked, or -1
    longint      bank_written [4][2];   // cycle of the last write

    // Slot states change with blocking assignments inside the engine model,
    // so the ports see a registered copy to avoid a race with the DUT's flops.
    logic [3:0][5:0] slot_free;
    logic [3:0][5:0] slot_open;             // decoding with no segment queued

    always @(posedge engine_clock) begin
        for (int e = 0; e < 4; e++)
            for (int s = 0; s < 6; s++) begin
                slot_free[e][s] <= engine_reset || slot_phase[e][s] == SLOT_IDLE;
                slot_open[e][s] <= !engine_reset && slot_phase[e][s] != SLOT_IDLE && !queued[e][s];
            end
    end

    always_comb begin
        for (int e = 0; e < 4; e++) begin
            assign_ready[e] = !engine_reset && assign_slot < 3'd6
                && (slot_free[e][assign_slot] || slot_open[e][assign_slot]);
            slot_busy[e]    = ~slot_free[e];
        end
    end

    function automatic bit tables_match(int e, int b, int image, bit report);
        for (int i = table_first[image]; i < table_first[image] + table_count[image]; i++) begin
            automatic logic [35:0] have = bank_table[e][b][write_key[i]];
            automatic logic [35:0] want = write_value[i];
            if (write_key[i][13:12] == 2'd3) begin
                have[23:20] = 4'd0;    // link image number, checked on its own
            end
            if (have !== want) begin
                if (report)
                    fail($sformatf("engine %0d bank %0d: image %0d table %0d:%03x is %09x, model %09x",
                                   e, b, image, write_key[i][13:12], write_key[i][11:0], have, want));
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // MEMORY RESET AS SEEN BY THE ENGINES
    // A reset of the SDRAM domain flushes every slot's fetch FIFO, so each
    // busy slot ends with result aborted a few cycles later.
    logic sdram_reset_engine [2];

    always @(posedge engine_clock) begin
        sdram_reset_engine[0] <= sdram_reset;
        sdram_reset_engine[1] <= sdram_reset_engine[0];
    end

    // ASSIGNMENTS, REQUESTS AND ENDS
    longint assign_cycles;
    int     assign_total;
    longint busy_slot_cycles;
    int     queued_count;
    int     queued_aborted_count;
    longint last_assign;
    longint max_gap;
    int     inversions;
    longint fill_start;
    longint fill_cycles;
    bit     memory_abort_seen_engine;
    longint memory_abort_since;

    always @(posedge engine_clock) begin
        if (engine_reset) begin
            for (int e = 0; e < 4; e++) begin
                presenting[e]  <= -1;
                done_valid[e]  <= 1'b0;
                for (int s = 0; s < 6; s++) begin
                    slot_phase[e][s] = SLOT_IDLE;
                    queued[e][s]     = 1'b0;
                end
                for (int b = 0; b < 2; b++)
                    bank_verified[e][b] = -1;
            end
            request_ready <= 1'b0;
            status_ready  <= 1'b0;
            release_ready <= 1'b0;
            delivered_errors = 0;
        end else begin
            automatic int fired_engine = -1;

            // table writes
            for (int e = 0; e < 4; e++)
                if (table_write[e]) begin
                    for (int s = 0; s < 6; s++)
                        if ((slot_phase[e][s] inside {SLOT_DECODE, SLOT_DONE} && slot_bank[e][s] == table_bank[e])
                            || (queued[e][s] && queued_bank[e][s] == table_bank[e]))
                            fail($sformatf("engine %0d bank %0d written while slot %0d holds a segment of it",
                                           e, table_bank[e], s));
                    bank_table[e][table_bank[e]][{table_select, table_address}] = table_data;
                    bank_verified[e][table_bank[e]] = -1;
                    bank_written[e][table_bank[e]]  = cycle;
                end

            // assignment with its read request
            for (int e = 0; e < 4; e++)
                if (assign_valid[e] && assign_ready[e]) begin
                    if (fired_engine != -1)
                        fail("two assignments in one cycle");
                    fired_engine = e;
                end
            if (memory_abort_seen_engine && fired_engine != -1 && cycle > memory_abort_since + 4)
                fail("assignment during a memory abort");

            if (request_valid && request_ready) begin
                automatic logic [4:0]  reader  = request_data[4:0];
                automatic logic [24:0] address = request_data[29:5];
                automatic logic [17:0] length  = request_data[47:30];
                if (request_data[63:48] != 16'd0)
                    fail("request bits 63:48 not zero");
                if (engine_abort_request || engine_abort_ack)
                    fail("read request before the engine abort acknowledgement");
                if (reader == 5'd24) begin
                    automatic int image = image_at(address);
                    if (fired_engine != -1)
                        fail("control read moved with an assignment");
                    if (image < 0 || 25'(address - image_base[image]) + 25'(length) >= 25'(image_length[image]))
                        fail($sformatf("control read %07x+%0d outside every image in flight", address, length + 1));
                    reads.push_back({address, 19'(length) + 19'd1});
                end else if (fired_engine == -1 || reader != 5'(6 * fired_engine + int'(assign_slot))) begin
                    fail($sformatf("slot read for reader %0d without its assignment", reader));
                end else begin
                    check_assignment(fired_engine, address, length);
                end
            end else if (fired_engine != -1) begin
                fail("assignment without its read request");
            end

            // segment ends
            for (int e = 0; e < 4; e++) begin
                if (done_valid[e] && done_ready[e]) begin
                    automatic int s = presenting[e];
                    automatic int image = slot_image[e][s];
                    if (done_result[e] inside {2'd1, 2'd2})
                        delivered_errors++;
                    ended[image]++;
                    if (slot_cut[e][s]) begin
                        slot_cut[e][s] = 1'b0;
                    end else begin
                        if (first_assign_at[image] >= 0 && first_assign_at[image] <= link_reset_at)
                            stale_count++;
                        queue_beat(image, slot_segment[e][s], $urandom_range(ack_delay, 0));
                        if (ended[image] == image_segments[image] && extra_beat[image]) begin
                            queue_number(-1, 4'(link_number[image]), slot_segment[e][s], 0);
                            extra_count++;
                        end
                    end
                    slot_phase[e][s] = SLOT_DISCARD;
                    slot_delay[e][s] = $urandom_range(4, 0);
                    done_valid[e] <= 1'b0;
                    presenting[e] <= -1;
                end
                for (int s = 0; s < 6; s++) begin
                    if (queued[e][s] && sdram_reset_engine[1] && !queued_aborted[e][s]) begin
                        queued_aborted[e][s] = 1'b1;
                        queued_aborted_count++;
                    end
                    case (slot_phase[e][s])
                        SLOT_DECODE:
                            if (sdram_reset_engine[1] && slot_delay[e][s] > 3)
                                slot_delay[e][s] = 3;
                            else if (slot_delay[e][s] > 0)
                                slot_delay[e][s]--;
                            else
                                slot_phase[e][s] = SLOT_DONE;
                        SLOT_DISCARD:
                            if (slot_delay[e][s] > 0) begin
                                slot_delay[e][s]--;
                            end else if (queued[e][s]) begin
                                slot_phase[e][s]   = SLOT_DECODE;
                                slot_cut[e][s]     = 1'b0;
                                slot_aborted[e][s] = queued_aborted[e][s];
                                slot_image[e][s]   = queued_image[e][s];
                                slot_segment[e][s] = queued_segment[e][s];
                                slot_tag[e][s]     = queued_tag[e][s];
                                slot_bank[e][s]    = queued_bank[e][s];
                                slot_delay[e][s]   = queued_aborted[e][s] ? 3 : queued_delay[e][s];
                                queued[e][s]       = 1'b0;
                            end else begin
                                slot_phase[e][s] = SLOT_IDLE;
                            end
                        default: ;
                    endcase
                end
                if (presenting[e] == -1 || (done_valid[e] && done_ready[e])) begin
                    for (int s = 0; s < 6; s++)
                        if (slot_phase[e][s] == SLOT_DONE && !(done_valid[e] && done_ready[e] && presenting[e] == s)) begin
                            automatic int g = image_first[slot_image[e][s]] + slot_segment[e][s];
                            presenting[e]     <= s;
                            done_valid[e]     <= 1'b1;
                            done_slot[e]      <= 3'(s);
                            done_bank[e]      <= slot_bank[e][s];
                            done_tag[e]       <= slot_tag[e][s];
                            done_result[e]    <= (sdram_reset_engine[1] || slot_aborted[e][s]) ? 2'd3
                                                                                                : segment_result[g];
                            done_code[e]      <= (sdram_reset_engine[1] || slot_aborted[e][s]) ? 4'd14
                                                                                                : segment_code[g];
                            break;
                        end
                end
                for (int s = 0; s < 6; s++)
                    if (slot_phase[e][s] != SLOT_IDLE)
                        busy_slot_cycles++;
            end

            request_ready <= $urandom_range(99, 0) >= stall_percent;
            status_ready  <= $urandom_range(99, 0) >= stall_percent;
            release_ready <= $urandom_range(99, 0) >= stall_percent;
        end
    end

    task automatic check_assignment(int e, logic [24:0] address, logic [17:0] length);
        int image = image_at(address);
        int s = int'(assign_slot);
        int g;
        if (image < 0) begin
            fail($sformatf("assignment reads %07x outside every image", address));
            return;
        end
        if (next_index[image] >= image_segments[image]) begin
            fail($sformatf("image %0d: more assignments than segments", image));
            return;
        end
        g = image_first[image] + next_index[image];
        if (first_assign_at[image] < 0)
            first_assign_at[image] = cycle;
        if (int'(assign_segment) != next_index[image])
            fail($sformatf("image %0d: segment %0d assigned, table order wants %0d",
                           image, assign_segment, next_index[image]));
        if (address != 25'(image_base[image] + 25'(segment_offset[g])) || 19'(length) + 19'd1 != segment_size[g])
            fail($sformatf("image %0d segment %0d: read %07x+%0d, want %07x+%0d", image, next_index[image],
                           address, length + 1, image_base[image] + 25'(segment_offset[g]), segment_size[g]));
        if (assign_gx != segment_gx[g] || assign_gy != segment_gy[g] || assign_plane != segment_plane[g]
            || assign_first_row != segment_row[g] || assign_rows != segment_rows[g]
            || assign_columns != segment_columns[g] || 19'(assign_size) + 19'd1 != segment_size[g])
            fail($sformatf("image %0d segment %0d: assignment fields differ from the table", image, next_index[image]));
        if (progress[image] != OPENED)
            fail($sformatf("image %0d assigned before its opened event", image));

        // tables of the bank
        if (bank_verified[e][assign_bank] != image) begin
            if (tables_match(e, int'(assign_bank), image, 1'b1))
                bank_verified[e][assign_bank] = image;
        end
        if (link_seen[image] < 0) begin
            link_seen[image] = int'(bank_table[e][assign_bank][{2'd3, 12'd0}][23:20]);
            link_number[image] = link_seen[image];
            if (number_index[image] < 0)
                fail($sformatf("image %0d failed a check in the model but was assigned", image));
            else if (run_base[number_run[image]] < 0) begin
                automatic int run = number_run[image];
                run_base[run] = (link_seen[image] - number_index[image] + 16) % 16;
                if (run_low[run] >= 0 && (run_base[run] - run_low[run] + 16) % 16 > run_span[run])
                    fail($sformatf("image %0d: link image number %0d, the counter kept across the reset gives %0d to %0d",
                                   image, link_seen[image], (run_low[run] + number_index[image]) % 16,
                                   (run_low[run] + run_span[run] + number_index[image]) % 16));
            end
            else if (link_seen[image] != expected_number(image))
                fail($sformatf("image %0d: link image number %0d, order of the passing images gives %0d",
                               image, link_seen[image], expected_number(image)));
        end else if (link_seen[image] != int'(bank_table[e][assign_bank][{2'd3, 12'd0}][23:20]))
            fail($sformatf("image %0d: link image numbers differ between banks", image));

        // an older image with staged segments in the other bank goes first
        if (bank_verified[e][!assign_bank] >= 0) begin
            automatic int older = bank_verified[e][!assign_bank];
            if (older != image && intake[older] >= 0 && intake[older] < intake[image]
                && progress[older] == OPENED && next_index[older] < image_segments[older]
                && next_index[older] < 64) begin
                inversions++;
                fail($sformatf("engine %0d: image %0d assigned while older image %0d waits in the other bank",
                               e, image, older));
            end
        end

        queue_rule(e, s, image);

        if (slot_phase[e][s] == SLOT_IDLE) begin
            slot_phase[e][s]   = SLOT_DECODE;
            slot_cut[e][s]     = 1'b0;
            slot_aborted[e][s] = 1'b0;
            slot_image[e][s]   = image;
            slot_segment[e][s] = next_index[image];
            slot_tag[e][s]     = assign_tag;
            slot_bank[e][s]    = assign_bank;
            slot_delay[e][s]   = $urandom_range(20 + int'(segment_size[g]) * slow / 4, 2);
        end else begin
            if (queued[e][s])
                fail($sformatf("engine %0d slot %0d: a third segment while one is queued", e, s));
            queued[e][s]         = 1'b1;
            queued_aborted[e][s] = 1'b0;
            queued_image[e][s]   = image;
            queued_segment[e][s] = next_index[image];
            queued_tag[e][s]     = assign_tag;
            queued_bank[e][s]    = assign_bank;
            queued_delay[e][s]   = $urandom_range(20 + int'(segment_size[g]) * slow / 4, 2);
            queued_count++;
        end
        next_index[image]++;
        assign_total++;
        if (last_assign != 0 && cycle - last_assign > max_gap)
            max_gap = cycle - last_assign;
        last_assign = cycle;
        if (assign_total == 1)
            fill_start = cycle;
        if (assign_total == 24)
            fill_cycles = cycle - fill_start;
    endtask

    // STATUS EVENTS AND RELEASES
    // An event is offered in the cycle its image is taken or retired, so the
    // first cycle it is offered stands for that step. The reset is not looked
    // at here, because an image taken in the cycle before a reset still used
    // its link image number.
    int     list_size;
    int     list_largest;

    always @(posedge engine_clock) begin
        if (status_valid) begin
            automatic int image = image_of_host(status_data[31:16]);
            if (image >= 0 && status_data[35:32] == 4'd4 && listed_at[image] < 0) begin
                listed_at[image] = cycle;
                if (image_error[image] == 4'd0) begin
                    number_index[image] = passing_count++;
                    number_run[image]   = current_run;
                    extra_beat[image]   = extra_count == 0 || $urandom_range(1, 0) == 1;
                end
            end
            if (image >= 0 && status_data[35:32] inside {4'd3, 4'd5} && !memory_abort_seen_engine
                && retire_offered_at[image] < 0)
                retire_offered_at[image] = cycle;
        end
        list_size = 0;
        for (int i = 0; i < image_count; i++)
            if (listed_at[i] >= 0 && (progress[i] == OPENED || (progress[i] == DONE && !released[i])))
                list_size++;
        if (list_size > list_largest)
            list_largest = list_size;
        if (list_size > 8)
            fail($sformatf("%0d images in the list", list_size));
    end

    always @(posedge engine_clock) begin
        if (!engine_reset && status_valid && status_ready) begin
            automatic int image = image_of_host(status_data[31:16]);
            automatic logic [3:0]  event_code = status_data[35:32];
            automatic logic [15:0] payload    = status_data[15:0];
            if (image < 0) begin
                fail($sformatf("status event for unknown host image %04x", status_data[31:16]));
            end else begin
                case (event_code)
                    4'd4: begin
                        if (progress[image] != SENT)
                            fail($sformatf("image %0d opened in state %s", image, progress[image].name()));
                        if (payload != 16'd0)
                            fail("opened event with a payload");
                        progress[image] = OPENED;
                        intake[image]   = intake_count++;
                        opened_at[image] = cycle;
                    end
                    // A retire gives the done event, or the aborted event with
                    // bit 14 for an image that a link reset touched. The mark
                    // lands a few cycles after link_reset_at, so images with a
                    // first segment or a retire near it may go either way.
                    4'd5, 4'd3: if (event_code == 4'd3 && memory_abort_seen_engine) begin
                        if (progress[image] != OPENED)
                            fail($sformatf("image %0d aborted in state %s", image, progress[image].name()));
                        if (!payload[14])
                            fail("aborted event without the ABORTED bit");
                        aborted[image]  = 1'b1;
                        aborted_count++;
                        progress[image] = LOST;
                    end else begin
                        automatic bit touched    = event_code == 4'd3;
                        automatic bit may_touch  = link_reset_at >= 0 && first_assign_at[image] >= 0
                            && first_assign_at[image] <= link_reset_at + 8;
                        automatic bit must_touch = may_touch && listed_at[image] <= link_reset_at
                            && first_assign_at[image] <= link_reset_at
                            && retire_offered_at[image] > link_reset_at + 10;
                        if (progress[image] != OPENED)
                            fail($sformatf("image %0d retired in state %s", image, progress[image].name()));
                        if ((payload & ~16'h4000) != image_mask[image])
                            fail($sformatf("image %0d: retire mask %04x, model %04x", image, payload, image_mask[image]));
                        if (payload[14] != touched)
                            fail($sformatf("image %0d: event %0d with mask %04x, a touched image must be reported aborted",
                                           image, event_code, payload));
                        if (touched && !may_touch)
                            fail($sformatf("image %0d reported aborted, but had no segment handed out at the link reset",
                                           image));
                        if (!touched && must_touch)
                            fail($sformatf("image %0d had segments out at the link reset, reported done", image));
                        if (touched) begin
                            touched_count++;
                            aborted[image] = 1'b1;
                        end
                        if (!touched && image_error[image] == 4'd0 && acked_moved[image] < image_segments[image])
                            fail($sformatf("image %0d done after %0d of %0d segment acknowledgements", image,
                                           acked_moved[image], image_segments[image]));
                        if (ended[image] != image_segments[image] && image_error[image] == 4'd0)
                            fail($sformatf("image %0d retired after %0d of %0d segment ends", image, ended[image],
                                           image_segments[image]));
                        progress[image] = DONE;
                    end
                    default: fail($sformatf("unexpected event %0d", event_code));
                endcase
            end
        end
        if (!engine_reset && release_valid && release_ready) begin
            automatic int image = image_of_base(release_base);
            if (image < 0)
                fail($sformatf("release of unknown base %07x", release_base));
            else if (released[image])
                fail($sformatf("image %0d released twice", image));
            else if (image_error[image] == 4'd0 && ended[image] != image_segments[image])
                fail($sformatf("image %0d released with segments still running", image));
            else if (progress[image] != DONE && progress[image] != LOST)
                fail($sformatf("image %0d released before the host port took its final event", image));
            else
                released[image] = 1'b1;
        end
    end

    // SEGMENT END ACCOUNTING
    // A retire reads its image's end count and mask from its decision to its
    // status event, and an abort report reads every image's. Neither may
    // happen while one of the image's segments still holds its slot, because
    // that end would change the count and mask after they were read.
    localparam logic [1:0] RETIRE_LOOKUP = 2'd1;
    localparam logic [1:0] RETIRE_EVENT  = 2'd2;
    localparam logic [2:0] ABORT_LOOKUP  = 3'd2;
    localparam logic [2:0] ABORT_REPORT  = 3'd3;
    localparam logic [2:0] IMAGE_READY   = 3'd3;

    function automatic bit end_pending(input int tag);
        bit pending = dut.scheduler.end_count[tag] || dut.scheduler.end_mark[tag];
        for (int e = 0; e < 4; e++)
            for (int s = 0; s < 6; s++)
                if ((dut.scheduler.slot_held[e][s] && int'(dut.scheduler.slot_tag[e][s]) == tag)
                        || (dut.scheduler.slot_queued[e][s] && int'(dut.scheduler.queued_tag[e][s]) == tag))
                    pending = 1'b1;
        return pending;
    endfunction

    always @(posedge engine_clock) begin
        if (!engine_reset) begin
            if (dut.scheduler.retire_state == RETIRE_LOOKUP || dut.scheduler.retire_state == RETIRE_EVENT) begin
                automatic int tag = int'(dut.scheduler.retire_tag);
                if (end_pending(tag))
                    fail($sformatf("tag %0d retiring with a segment end still to be counted", tag));
                else if (dut.scheduler.image_state[tag] == IMAGE_READY
                         && dut.scheduler.image_ended[tag] != dut.scheduler.image_segments[tag])
                    fail($sformatf("tag %0d retiring with %0d of %0d segment ends counted", tag,
                                   dut.scheduler.image_ended[tag], dut.scheduler.image_segments[tag]));
            end
            if (dut.scheduler.abort_state == ABORT_LOOKUP || dut.scheduler.abort_state == ABORT_REPORT)
                for (int t = 0; t < 8; t++)
                    if (end_pending(t))
                        fail($sformatf("abort report with a segment end of tag %0d still to be counted", t));
        end
    end

    // TABLE LOAD TIMES
    longint load_start;
    longint load_last;
    int     load_writes;
    longint load_longest;
    int     loads;

    always @(posedge engine_clock) begin
        // every load starts with the image settings word
        if (table_write != 4'd0) begin
            if (table_select == 2'd3) begin
                loads++;
                load_start  = cycle;
                load_writes = 0;
            end
            load_writes++;
            load_last = cycle;
            if (load_last - load_start > load_longest)
                load_longest = load_last - load_start;
        end
    end

    // BUILDER JOBS
    // A model of the bank release rule, kept from the ports, gives the
    // engines that a load must write: those without the image that have had a
    // free bank for some cycles when the job starts, while the image still has
    // segments to hand out. The margin covers the scheduler's registered view
    // of the banks, which also lets a load start in the cycle that hands out
    // the image's last segment.
    localparam int FREE_MARGIN = 16;

    typedef enum int {TB_FREE, TB_LOADING, TB_READY} tb_bank_t;

    tb_bank_t tb_bank_state [4][2];
    int       tb_bank_image [4][2];
    int       tb_last_image [4][2];     // image of the bank before it was freed
    longint   tb_free_since [4][2];
    longint   tb_taken_at   [4][2];     // cycle its load started

    bit       job_active;
    bit       job_load;
    int       job_image;
    logic [3:0] job_mask;
    logic [3:0] job_bank;
    longint   job_start;
    int       job_writes [4];
    int       jobs_load;
    int       jobs_check;
    longint   job_cycles_total;
    longint   job_cycles_longest;
    int       job_longest_section;
    int       loads_of_image [MAX_IMAGES];
    int       missed_engines;

    initial begin
        for (int e = 0; e < 4; e++)
            for (int b = 0; b < 2; b++) begin
                tb_bank_state[e][b] = TB_FREE;
                tb_bank_image[e][b] = -1;
                tb_last_image[e][b] = -1;
                tb_free_since[e][b] = 0;
                tb_taken_at[e][b]   = 0;
            end
        for (int i = 0; i < MAX_IMAGES; i++)
            loads_of_image[i] = 0;
    end

    function automatic void tb_bank_free(int e, int b);
        if (tb_bank_state[e][b] != TB_FREE) begin
            tb_bank_state[e][b] = TB_FREE;
            tb_last_image[e][b] = tb_bank_image[e][b];
            tb_bank_image[e][b] = -1;
            tb_free_since[e][b] = cycle;
        end
    endfunction

    always @(posedge engine_clock) begin
        if (engine_reset || (memory_abort_ack && memory_abort_seen_engine)) begin
            for (int e = 0; e < 4; e++)
                for (int b = 0; b < 2; b++)
                    tb_bank_free(e, b);
            job_active = 1'b0;
        end else begin
            // release rule
            for (int e = 0; e < 4; e++)
                for (int b = 0; b < 2; b++)
                    if (tb_bank_state[e][b] == TB_READY) begin
                        automatic int image = tb_bank_image[e][b];
                        automatic bit used = next_index[image] < image_segments[image] && progress[image] == OPENED;
                        for (int s = 0; s < 6; s++)
                            if ((slot_phase[e][s] inside {SLOT_DECODE, SLOT_DONE} && slot_bank[e][s] == 1'(b))
                                || (queued[e][s] && queued_bank[e][s] == 1'(b)))
                                used = 1'b1;
                        if (!used)
                            tb_bank_free(e, b);
                    end

            // writes of the job in progress
            if (job_active)
                for (int e = 0; e < 4; e++)
                    if (table_write[e])
                        job_writes[e]++;

            // job end
            if (job_active && dut.built_valid) begin
                automatic longint length = cycle - job_start;
                job_active = 1'b0;
                job_cycles_total += length;
                if (length > job_cycles_longest) begin
                    job_cycles_longest  = length;
                    job_longest_section = int'(dut.build_section);
                end
                if (job_load) begin
                    for (int e = 0; e < 4; e++)
                        if (job_mask[e]) begin
                            if (dut.built_code == 4'd0 && job_writes[e] != table_count[job_image])
                                fail($sformatf("load of image %0d wrote engine %0d %0d times, model has %0d writes",
                                               job_image, e, job_writes[e], table_count[job_image]));
                            if (dut.built_code == 4'd0)
                                tb_bank_state[e][job_bank[e]] = TB_READY;
                            else
                                tb_bank_free(e, int'(job_bank[e]));
                        end else if (job_writes[e] != 0) begin
                            fail($sformatf("load of image %0d wrote engine %0d outside its mask", job_image, e));
                        end
                end
            end

            // job start
            if (dut.build_valid && dut.build_ready) begin
                job_active = 1'b1;
                job_start  = cycle;
                job_load   = dut.build_mask != 4'd0;
                job_mask   = dut.build_mask;
                job_bank   = dut.build_bank;
                job_image  = image_of_base(dut.build_base);
                for (int e = 0; e < 4; e++)
                    job_writes[e] = 0;
                if (job_load) begin
                    jobs_load++;
                    if (job_image < 0) begin
                        fail($sformatf("load job for unknown base %07x", dut.build_base));
                        job_active = 1'b0;
                    end else begin
                        loads_of_image[job_image]++;
                        for (int e = 0; e < 4; e++) begin
                            automatic bit holds = 1'b0;
                            automatic bit free  = 1'b0;
                            for (int b = 0; b < 2; b++) begin
                                if (tb_bank_state[e][b] != TB_FREE && tb_bank_image[e][b] == job_image)
                                    holds = 1'b1;
                                if (tb_bank_state[e][b] == TB_FREE && cycle - tb_free_since[e][b] < FREE_MARGIN
                                    && tb_last_image[e][b] == job_image)
                                    holds = 1'b1;
                                if (tb_bank_state[e][b] == TB_FREE && cycle - tb_free_since[e][b] >= FREE_MARGIN)
                                    free = 1'b1;
                            end
                            if (!holds && free && !job_mask[e] && next_index[job_image] < image_segments[job_image]) begin
                                missed_engines++;
                                fail($sformatf("load of image %0d leaves out engine %0d, which lacks it and has a free bank",
                                               job_image, e));
                            end
                            if (job_mask[e]) begin
                                if (tb_bank_state[e][job_bank[e]] != TB_FREE)
                                    fail($sformatf("load of image %0d into engine %0d bank %0d, which holds image %0d",
                                                   job_image, e, job_bank[e], tb_bank_image[e][job_bank[e]]));
                                tb_bank_state[e][job_bank[e]] = TB_LOADING;
                                tb_bank_image[e][job_bank[e]] = job_image;
                                tb_taken_at[e][job_bank[e]]   = cycle;
                            end
                        end
                    end
                end else begin
                    jobs_check++;
                end
            end
        end
    end

    // QUEUE RULE
    // A slot with a current record is taken only for an image of 48 segments
    // or more. Both views of the slot count: the scheduler's record at the
    // issue, and the engine model's slot, which may still be ending a
    // segment whose record has already gone.
    localparam int         QUEUE_SEGMENTS = 48;
    localparam logic [2:0] ASSIGN_PICK    = 3'd0;

    longint pick_at;                    // last cycle the pick found a slot and bank
    int     small_queued;
    int     queued_beside_small;
    int     queued_beside_ready;        // the small image's tables loaded

    always @(posedge engine_clock)
        if (dut.scheduler.assign_state == ASSIGN_PICK && dut.scheduler.pick_found
            && !dut.scheduler.aborting && dut.scheduler.enable)
            pick_at = cycle;

    // The other bank counts only if its load started at least three cycles
    // before the pick. Its bank state turns a cycle after the start and the
    // slot choice that the pick reads is a cycle older, so a pick closer to
    // the start may still see the bank free. One cycle is kept in hand.
    function automatic void queue_rule(int e, int s, int image);
        bit ending = dut.scheduler.end_valid[1] && int'(dut.scheduler.end_engine[1]) == e
            && int'(dut.scheduler.end_slot[1]) == s;
        bit record = dut.scheduler.slot_held[e][s] && (!ending || dut.scheduler.slot_queued[e][s]);
        int other  = int'(!assign_bank);
        int beside = tb_bank_image[e][other];

        if (!record && slot_phase[e][s] == SLOT_IDLE)
            return;
        if (image_segments[image] < QUEUE_SEGMENTS) begin
            small_queued++;
            if (record)
                fail($sformatf("engine %0d slot %0d: image %0d of %0d segments queued behind a current record",
                               e, s, image, image_segments[image]));
            else
                fail($sformatf("engine %0d slot %0d: image %0d of %0d segments queued behind a segment still ending",
                               e, s, image, image_segments[image]));
        end else if (tb_bank_state[e][other] != TB_FREE && beside >= 0 && beside != image
                     && image_segments[beside] < QUEUE_SEGMENTS && next_index[beside] < image_segments[beside]
                     && pick_at - tb_taken_at[e][other] >= 3) begin
            queued_beside_small++;
            if (tb_bank_state[e][other] == TB_READY)
                queued_beside_ready++;
        end
    endfunction

    // RESET SEQUENCES
    // Engine abort: the SDRAM side answers the request after a delay, and
    // every image it had sent is dropped and reported aborted by it.
    always @(posedge sdram_clock) begin
        if (engine_request_sdram[1] && !engine_abort_ack && !engine_abort_seen) begin
            engine_abort_seen <= 1'b1;
            for (int i = 0; i < image_count; i++)
                if (progress[i] inside {SENT, OPENED} || (progress[i] == DONE && !released[i]))
                    progress[i] = DROPPED;
            repeat ($urandom_range(50, 5)) @(posedge sdram_clock);
            engine_abort_ack <= 1'b1;
        end else if (!engine_request_sdram[1] && engine_abort_ack) begin
            engine_abort_ack  <= 1'b0;
            engine_abort_seen <= 1'b0;
        end
    end

    always @(posedge engine_clock) begin
        if (memory_abort_request && !memory_abort_seen_engine) begin
            memory_abort_seen_engine <= 1'b1;
            memory_abort_since       <= cycle;
        end
        if (memory_abort_ack && !memory_abort_request)
            memory_abort_seen_engine <= 1'b0;
        if (memory_abort_ack && memory_abort_seen_engine) begin
            for (int e = 0; e < 4; e++)
                for (int s = 0; s < 6; s++)
                    if (slot_phase[e][s] != SLOT_IDLE)
                        fail("memory abort acknowledged with a busy slot");
        end
    end

    // The link is held still for the whole abort, so images that wait for
    // acknowledgement must be reported without any beat arriving.
    task automatic memory_reset_pulse();
        int waiting = 0;
        for (int i = 0; i < image_count; i++)
            if (progress[i] == OPENED && image_error[i] == 4'd0 && ended[i] == image_segments[i]
                && acked_moved[i] < image_segments[i])
                waiting++;
        $display("memory reset with %0d images waiting for acknowledgement", waiting);
        link_paused = 1'b1;

        // images in the complete-image FIFO are flushed and never opened
        @(posedge sdram_clock);
        sdram_reset <= 1'b1;
        memory_abort_active = 1'b1;
        repeat (20) @(posedge sdram_clock);
        for (int i = 0; i < image_count; i++)
            if (progress[i] == SENT)
                progress[i] = LOST;
        sdram_reset <= 1'b0;
        memory_abort_request <= 1'b1;
        while (!memory_ack_sdram[1])
            @(posedge sdram_clock);
        memory_abort_request <= 1'b0;
        while (memory_ack_sdram[1])
            @(posedge sdram_clock);
        next_run();
        memory_abort_active = 1'b0;
        link_paused = 1'b0;
    endtask

    // Segments of the images in the list still have frames in the rings and
    // the replay buffer, whose beats arrive after the reset. They are queued
    // behind the beats already waiting, as the link sends them first.
    task automatic engine_reset_pulse();
        @(posedge engine_clock);
        #1 engine_reset = 1'b1;
        intake_count = 0;
        next_run();
        for (int i = 0; i < image_count; i++)
            if (progress[i] == OPENED)
                for (int n = beats_queued[i]; n < next_index[i]; n++) begin
                    queue_beat(i, n, $urandom_range(4 * ack_delay, 0));
                    stale_count++;
                end
        repeat (10) @(posedge engine_clock);
        engine_reset <= 1'b0;
    endtask

    // The ring flush cuts every segment already started, whose last frame
    // then never comes. A segment handed out shortly before may not have
    // started yet, and is then sent whole after the flush, so its beat comes
    // late and belongs to an image that no longer waits for it.
    task automatic link_reset_pulse();
        @(posedge engine_clock);
        link_reset_at = cycle;
        for (int i = 0; i < image_count; i++)
            if (progress[i] == OPENED && first_assign_at[i] < 0)
                untouched_count++;
        for (int e = 0; e < 4; e++)
            for (int s = 0; s < 6; s++)
                if (slot_phase[e][s] inside {SLOT_DECODE, SLOT_DONE})
                    slot_cut[e][s] = $urandom_range(1, 0) == 1;
        @(posedge link_clock);
        link_reset <= 1'b1;
        repeat (20) @(posedge link_clock);
        link_reset <= 1'b0;
    endtask

    task automatic link_pause(int cycles);
        link_paused = 1'b1;
        repeat (cycles) @(posedge engine_clock);
        link_paused = 1'b0;
    endtask

    function automatic bit unassigned_listed();
        for (int i = 0; i < image_count; i++)
            if (progress[i] == OPENED && first_assign_at[i] < 0)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic bit waiting_for_ack();
        for (int i = 0; i < image_count; i++)
            if (progress[i] == OPENED && image_error[i] == 4'd0 && ended[i] == image_segments[i]
                && acked_moved[i] < image_segments[i])
                return 1'b1;
        return 1'b0;
    endfunction

    initial begin
        wait (cycle > 4200000);
        $display("FAIL %s: no progress by cycle %0d", test_name, cycle);
        $finish;
    end

    // SEQUENCE
    function automatic bit all_settled();
        for (int i = 0; i < image_count; i++) begin
            if (progress[i] inside {WAITING, SENT, OPENED})
                return 1'b0;
            if (progress[i] == DONE && !released[i])
                return 1'b0;
        end
        return 1'b1;
    endfunction

    // Slots with a queued segment behind one that runs for a while yet
    function automatic int queued_slots();
        int count = 0;
        for (int e = 0; e < 4; e++)
            for (int s = 0; s < 6; s++)
                if (queued[e][s] && slot_phase[e][s] == SLOT_DECODE && slot_delay[e][s] > 50)
                    count++;
        return count;
    endfunction

    function automatic int busy_slots();
        int count = 0;
        for (int e = 0; e < 4; e++)
            for (int s = 0; s < 6; s++)
                if (slot_phase[e][s] != SLOT_IDLE)
                    count++;
        return count;
    endfunction

    initial begin
        longint limit;
        bit     reset_done;
        int     reset_after;
        bit     reset_queued;               // the reset waits for a queued segment

        memory_abort_request = 1'b0;
        engine_abort_ack     = 1'b0;
        next_send            = 0;
        cycle                = 0;
        errors               = 0;
        link_cycle           = 0;
        last_due             = 0;
        link_paused          = 1'b0;
        stray_next           = 1000;
        current_run          = 0;
        passing_count        = 0;
        run_base[0]          = 0;
        run_low[0]           = -1;
        for (int k = 1; k < 16; k++)
            run_base[k] = -1;
        repeat (5) @(posedge engine_clock);
        sdram_reset <= 1'b0;
        engine_reset <= 1'b0;
        link_reset <= 1'b0;

        // the request stays up from reset until the SDRAM side answers
        repeat (2) @(posedge engine_clock);
        if (!engine_abort_request)
            fail("engine abort request low after reset");

        limit = 4000000;
        reset_after = $urandom_range(60, 20);
        reset_queued = $test$plusargs("reset_queued");
        reset_done = test_name == "cases";
        while (!all_settled() && cycle < limit) begin
            @(posedge engine_clock);
            if (!reset_done && test_name == "link_reset" && assign_total >= reset_after && waiting_for_ack()
                && (!reset_queued || queued_slots() != 0)
                && unassigned_listed()) begin
                $display("link_reset at cycle %0d with %0d busy slots", cycle, busy_slots());
                link_reset_pulse();
                reset_done = 1'b1;
            end
            if (!reset_done && test_name == "link_pause" && assign_total >= reset_after) begin
                $display("link_pause at cycle %0d for 150000 cycles", cycle);
                list_largest = 0;
                link_pause(150000);
                if (list_largest < 8)
                    fail($sformatf("the list held at most %0d images while the link was still", list_largest));
                reset_done = 1'b1;
            end
            if (!reset_done && test_name inside {"engine_reset", "engine_reset_load", "memory_reset"}
                && assign_total >= reset_after && busy_slots() != 0
                && (test_name != "engine_reset_load" || table_write != 4'd0)
                && (test_name != "memory_reset" || waiting_for_ack())
                && (!reset_queued || queued_slots() != 0)) begin
                $display("%s at cycle %0d with %0d busy slots and table writes %s", test_name, cycle,
                         busy_slots(), table_write != 4'd0 ? "running" : "idle");
                if (busy_slots() == 0)
                    fail("reset test found no busy slot");
                if (test_name == "memory_reset")
                    memory_reset_pulse();
                else
                    engine_reset_pulse();
                reset_done = 1'b1;
            end
        end
        if (!reset_done)
            fail("the reset was never applied");
        if (test_name == "memory_reset" && aborted_count == 0)
            fail("memory reset reported no image aborted");
        if (test_name == "link_reset" && touched_count == 0)
            fail("link reset gave no image the aborted bit");
        if (test_name == "link_reset" && untouched_count == 0)
            fail("link reset found no listed image without a segment handed out");
        if (extra_count == 0 && passing_count != 0 && test_name == "cases")
            fail("no image was given more beats than segments");

        if (!all_settled())
            fail("time-out with images unsettled");
        for (int i = 0; i < image_count; i++) begin
            if (progress[i] == DONE && !released[i])
                fail($sformatf("image %0d done but never released", i));
            if (progress[i] == LOST && !aborted[i] && test_name != "memory_reset")
                fail($sformatf("image %0d lost", i));
        end
        repeat (50) @(posedge engine_clock);

        // segment error counter
        if (control_counters != 32'(delivered_errors))
            fail($sformatf("segment error counter %0d, ends with result 1 or 2 since reset %0d",
                           control_counters, delivered_errors));
        if (test_name == "cases" && control_counters != 32'(model_errors))
            fail($sformatf("segment error counter %0d, model %0d", control_counters, model_errors));
        $display("segment errors %0d, model %0d", control_counters, model_errors);
        $display("acknowledgements: %0d stray and %0d stale beats, %0d images with the aborted bit, list up to %0d, %0d extra beats, %0d listed without segments at the link reset",
                 stray_count, stale_count, touched_count, list_largest, extra_count, untouched_count);
        $display("acknowledgements: %0d stray beats of unhanded segments, %0d fences answered", unhanded_count,
                 fence_count);

        $display("assignments %0d (%0d queued, %0d of them aborted), %0d queued beside a small image (%0d loaded), %0d small queued, first 24 in %0d cycles, longest gap %0d, slot occupancy %0.1f%%, table loads %0d, longest %0d cycles",
                 assign_total, queued_count, queued_aborted_count, queued_beside_small, queued_beside_ready, small_queued, fill_cycles, max_gap,
                 100.0 * busy_slot_cycles / (24.0 * cycle), loads, load_longest);
        begin
            int images_loaded = 0;
            int loads_most    = 0;
            for (int i = 0; i < image_count; i++)
                if (loads_of_image[i] != 0) begin
                    images_loaded++;
                    if (loads_of_image[i] > loads_most)
                        loads_most = loads_of_image[i];
                end
            $display("builder jobs %0d (%0d loads, %0d checks), %0d cycles a job on average, longest %0d cycles (section %0d bytes), %0d images loaded, at most %0d loads an image",
                     jobs_load + jobs_check, jobs_load, jobs_check,
                     (jobs_load + jobs_check) != 0 ? job_cycles_total / (jobs_load + jobs_check) : 0,
                     job_cycles_longest, job_longest_section, images_loaded, loads_most);
        end
        for (int i = 0; i < image_count; i++)
            $display("image %0d: %s mask %04x segments %0d opened %0d first assignment %0d%s",
                     i, progress[i].name(), image_mask[i], image_segments[i], opened_at[i],
                     first_assign_at[i], aborted[i] ? " aborted" : "");
        if (errors == 0)
            $display("PASS %s", test_name);
        else
            $display("FAIL %s: %0d errors", test_name, errors);
        $finish;
    end

endmodule
