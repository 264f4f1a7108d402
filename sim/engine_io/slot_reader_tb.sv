// Self-checking testbench for one slot_reader against a byte-level model.
`timescale 1ns/1ps
module slot_reader_tb;

    // CLOCKS
    realtime write_period  = 10.0ns;
    realtime engine_period = 11.111ns;
    int      segment_count = 400;
    int      failures = 0;

    initial begin
        if ($value$plusargs("write_period=%f", write_period)) ;
        if ($value$plusargs("engine_period=%f", engine_period)) ;
        if ($value$plusargs("segments=%d", segment_count)) ;
    end

    logic write_clock = 0;
    logic clock = 0;

    always #(write_period / 2)  write_clock = !write_clock;
    always #(engine_period / 2) clock = !clock;

    logic write_reset_raw = 1;
    logic engine_reset_raw = 1;
    logic write_reset;
    logic reset;

    reset_sync write_reset_sync  (.clock(write_clock), .reset_in(write_reset_raw),  .reset_out(write_reset));
    reset_sync engine_reset_sync (.clock(clock),       .reset_in(engine_reset_raw), .reset_out(reset));

    // DUT
    logic        write_valid = 0;
    logic        write_ready;
    logic [35:0] write_data = '0;
    logic [9:0]  write_free;
    logic        start = 0;
    logic        start_cut = 0;
    logic [32:0] bits;
    logic        bits_ready;
    logic [6:0]  bits_left;
    logic        last_in;
    logic        consume = 0;
    logic [5:0]  consume_count = 0;
    logic        finish = 0;
    logic        idle;
    logic        flushed;
    logic        flushing;

    slot_reader dut (.*);

    // SEGMENTS
    // Sizes run through every byte alignment, and the last word carries
    // random bytes past the segment end that the reader must hide.
    typedef byte unsigned segment_t[];

    segment_t segments[$];
    int       plan_bits[$];          // bits the loop takes before finish

    function automatic int pick_size(int index);
        int base;
        case (index % 5)
            0: base = 4 * $urandom_range(1, 4);
            1: base = 4 * $urandom_range(5, 40);
            2: base = 4 * $urandom_range(40, 400);
            3: base = 4 * $urandom_range(500, 800);
            default: base = 4 * $urandom_range(1, 16);
        endcase
        return base + (index / 5) % 4;
    endfunction

    initial begin
        for (int i = 0; i < segment_count; i++) begin
            segment_t bytes;
            int size;
            int mode;
            size = pick_size(i);
            mode = $urandom_range(9);
            bytes = new[size];
            foreach (bytes[k]) bytes[k] = 8'($urandom);
            segments.push_back(bytes);
            // full length, early finish, or a few bits past the end
            if (mode < 5)
                plan_bits.push_back(8 * size);
            else if (mode < 8)
                plan_bits.push_back($urandom_range(8 * size - 1, 32));
            else
                plan_bits.push_back(8 * size + $urandom_range(40, 1));
        end
    end

    // WRITER
    // The writer runs ahead into later segments, as bursts of a following
    // request would. After a flush it restarts at the segment the loop will
    // start next, because the flush took everything after it.
    int      write_segment = 0;
    int      write_word = 0;
    int      write_stall = 50;
    int      next_start = 0;
    bit      writer_in_flush = 0;

    function automatic logic [35:0] make_word(int segment, int word);
        logic [35:0] value;
        int size;
        int words;
        size  = segments[segment].size();
        words = (size + 3) / 4;
        value = {4'b0, $urandom};
        for (int k = 0; k < 4; k++)
            if (4 * word + k < size)
                value[8*k +: 8] = segments[segment][4 * word + k];
        value[33:32] = (word == words - 1) ? 2'((size - 1) % 4) : 2'd3;
        value[34]    = (word == words - 1);
        return value;
    endfunction

    always @(posedge write_clock) begin
        if (dut.fifo.write_flushing) begin
            if (!writer_in_flush) begin
                if (trace_to > 0) $display("%t writer restarts at %0d (was %0d/%0d)", $realtime, next_start, write_segment, write_word);
                write_segment <= next_start;
                write_word    <= 0;
            end
            writer_in_flush <= 1;
            write_valid     <= 0;
        end else begin
            writer_in_flush <= 0;
            if (write_valid && write_ready) begin
                if (write_word == (segments[write_segment].size() + 3) / 4 - 1) begin
                    write_segment <= write_segment + 1;
                    write_word    <= 0;
                end else begin
                    write_word <= write_word + 1;
                end
            end
            if (!write_valid || write_ready) begin
                int segment;
                int word;
                segment = write_segment;
                word    = write_word;
                if (write_valid && write_ready) begin
                    if (word == (segments[segment].size() + 3) / 4 - 1) begin
                        segment++;
                        word = 0;
                    end else begin
                        word++;
                    end
                end
                write_valid <= segment < segment_count && ($urandom_range(99) >= write_stall);
                if (segment < segment_count)
                    write_data <= make_word(segment, word);
            end
        end
    end

    // LOOP MODEL
    // One turn every six cycles: stage 1 samples bits_ready, stage 6 five
    // cycles later samples bits and consumes.
    longint  cycle = 0;
    int      current = -1;           // segment being read
    longint  position = 0;           // bits taken from it
    bit      first_turn = 0;
    bit      turn_live = 0;
    bit      waiting_idle = 0;
    bit      drain_mode = 0;
    int      turns = 0;
    int      bubbles = 0;
    int      needless_bubbles = 0;
    int      excused_bubbles = 0;
    int      allowance = 0;
    int      early_finishes = 0;
    int      cut_segments = 0;
    int      done_segments = 0;
    longint  check_position = 0;

    function automatic logic [32:0] expect_bits(int segment, longint from);
        logic [32:0] value;
        longint p;
        value = '0;
        for (int b = 0; b < 33; b++) begin
            p = from + b;
            if (p < 8 * segments[segment].size())
                value[b] = segments[segment][p / 8][p % 8];
        end
        return value;
    endfunction

    function automatic int choose_count();
        if (first_turn)
            return 32;
        if (drain_mode)
            return 33;
        case ($urandom_range(3))
            0: return 33;
            1: return 16;
            default: return $urandom_range(33);
        endcase
    endfunction

    always @(posedge clock) begin
        int count;
        longint remaining;
        cycle <= cycle + 1;
        start   <= 0;
        consume <= 0;
        finish  <= 0;

        if (reset) begin
            current     <= -1;
            turn_live   <= 0;
            waiting_idle <= 0;
        end else if (current < 0) begin
            // NEXT SEGMENT
            // No start while a flush runs, as control assigns nothing then.
            if (!finish && next_start < segment_count && !dut.fifo.write_flushing && !dut.fifo_flushing
                    && (idle || (!waiting_idle && $urandom_range(3) == 0))) begin
                if (!idle && !dut.discarding) begin
                    $display("FAIL %t idle low with nothing to discard", $realtime);
                    failures++;
                end
                if (idle && dut.discarding) begin
                    $display("FAIL %t idle high while discarding", $realtime);
                    failures++;
                end
                start      <= 1;
                current    <= next_start;
                next_start <= next_start + 1;
                position   <= 0;
                first_turn <= 1;
                allowance  <= 1;
            end
        end else if (cycle % 6 == 0) begin
            // STAGE 1
            remaining = 8 * segments[current].size() - position;
            allowance <= 0;
            if (bits_ready) begin
                turn_live <= 1;
                turns++;
            end else begin
                turn_live <= 0;
                bubbles++;
                if (dut.fifo.read_level >= 3 && !dut.cut && !dut.discarding && !dut.taken_last) begin
                    if (allowance > 0) begin
                        if (trace_to > 0) $display("%t excused bubble at position %0d", $realtime, position);
                        excused_bubbles++;
                    end else begin
                        needless_bubbles++;
                        $display("FAIL %t needless bubble, segment %0d position %0d level %0d", $realtime, current, position, dut.fifo.read_level);
                        failures++;
                    end
                end
            end
            if (bits_ready && last_in && bits_left != (remaining > 64 ? 64 : (remaining < 0 ? 0 : remaining))) begin
                $display("FAIL %t bits_left %0d, %0d bits remain", $realtime, bits_left, remaining);
                failures++;
            end
            if (bits_ready && !last_in && (remaining < 33 || bits_left < 33)) begin
                $display("FAIL %t bits_ready without 33 bits (%0d left, bits_left %0d)", $realtime, remaining, bits_left);
                failures++;
            end
            if (last_in && remaining > 64) begin
                $display("FAIL %t last_in with %0d bits remaining", $realtime, remaining);
                failures++;
            end
            if (flushed) begin
                // The segment lost words to a flush and ends as aborted.
                finish    <= 1;
                current   <= -1;
                turn_live <= 0;
                cut_segments++;
                waiting_idle <= $urandom_range(1);
            end
        end else if (cycle % 6 == 4 && turn_live) begin
            // STAGE 6
            // consume is driven for the cycle ahead, in which bits is checked.
            count = choose_count();
            if (position + count > plan_bits[current])
                count = plan_bits[current] - position;
            if (count < 0)
                count = 0;
            consume        <= 1;
            consume_count  <= 6'(count);
            check_position <= position;
            position       <= position + count;
            first_turn     <= 0;
        end else if (cycle % 6 == 5 && turn_live) begin
            // A flush may take the bits of a cut segment, which then ends.
            if (!flushed && bits !== expect_bits(current, check_position)) begin
                $display("FAIL %t segment %0d position %0d bits %h expected %h", $realtime, current, check_position, bits, expect_bits(current, check_position));
                $display("     low_valid %b s %0d low_end %0d usable %b head_valid %b taken_last %b last_in %b size %0d", dut.low_valid, dut.s, dut.low_end, dut.usable, dut.head_valid, dut.taken_last, last_in, segments[current].size());
                failures++;
            end
            turn_live <= 0;
            if (position >= plan_bits[current]) begin
                if (plan_bits[current] < 8 * segments[current].size())
                    early_finishes++;
                done_segments++;
                finish       <= 1;
                current      <= -1;
                waiting_idle <= $urandom_range(3) != 0;
            end
        end
    end

    // TRACE
    realtime trace_from = 0;
    realtime trace_to = 0;

    initial begin
        if ($value$plusargs("trace_from=%f", trace_from)) ;
        if ($value$plusargs("trace_to=%f", trace_to)) ;
    end

    always @(posedge clock)
        if ($realtime >= trace_from && $realtime <= trace_to)
            $display("%t c%0d st%b fi%b co%b/%0d rdy%b lv%b s%0d more%b early%b hv%b us%b take%b bits %h pos %0d cur %0d lvl %0d", $realtime, cycle % 6,
                     start, finish, consume, consume_count, bits_ready, dut.low_valid, dut.s, dut.head_more, dut.early, dut.head_valid, dut.usable, dut.head_take, bits, position, current, dut.fifo.read_level);

    // SEQUENCE
    int reset_kind;

    initial begin
        #(100ns);
        write_reset_raw  = 0;
        engine_reset_raw = 0;

        // mixed traffic
        wait (next_start >= segment_count / 2);

        // drain phase: 33 bits a turn against random refill
        drain_mode = 1;
        write_stall = 40;
        begin
            int drain_end;
            drain_end = next_start + segment_count / 8;
            wait (next_start >= drain_end);
        end
        drain_mode = 0;
        write_stall = 70;

        // resets of each domain while a segment is open
        for (int r = 0; r < 12; r++) begin
            @(posedge clock iff (current >= 0 && position > 64));
            #($urandom_range(200, 1) * 1ns);
            reset_kind = r % 2;
            if (reset_kind == 0) write_reset_raw = 1; else engine_reset_raw = 1;
            #($urandom_range(80, 5) * 1ns);
            write_reset_raw  = 0;
            engine_reset_raw = 0;
            repeat (3) @(posedge clock iff (current < 0));
        end

        write_stall = 20;
        wait (next_start >= segment_count && current < 0);
        repeat (20) @(posedge clock);

        $display("slot_reader_tb periods %0.3f/%0.3f ns: %0d segments, %0d turns, %0d bubbles (%0d on the first turn after a start), %0d early finishes, %0d cut by resets, %0d failures",
                 write_period, engine_period, segment_count, turns, bubbles, excused_bubbles, early_finishes, cut_segments, failures);
        if (failures != 0)
            $fatal(1, "slot_reader_tb FAILED");
        $display("PASS");
        $finish;
    end

    // WATCHDOG
    int turns_before = -1;

    initial forever begin
        #(500us);
        if (turns == turns_before)
            $fatal(1, "FAIL %t no turn for 500 us", $realtime);
        turns_before = turns;
    end

endmodule
