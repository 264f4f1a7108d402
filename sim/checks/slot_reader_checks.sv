// Bits, readiness and hold rules of one slot reader against the words written to it.
module slot_reader_checks (
    input logic        write_clock,
    input logic        write_reset,
    input logic        write_valid,
    input logic        write_ready,
    input logic [35:0] write_data,

    input logic        clock,
    input logic        reset,
    input logic        start,
    input logic [32:0] bits,
    input logic        bits_ready,
    input logic [6:0]  bits_left,
    input logic        last_in,
    input logic        consume,
    input logic [5:0]  consume_count,
    input logic        finish,
    input logic        flushed
);

    // WORDS IN THE FIFO
    // Every word written and not yet dropped, oldest first. The current
    // segment's words start at the front. After a reset of either side the
    // words are known again once write_ready has been low and high again,
    // because the write side holds write_ready low through the flush.
    logic [34:0] words [$];
    bit          dropping     = 0;      // an early finish drops up to a last word
    bit          synced       = 0;
    bit          flush_seen   = 0;      // write_ready low since the reset

    always @(negedge write_clock) begin
        if (write_reset || reset) begin
            words.delete();
            dropping   = 0;
            synced     = 0;
            flush_seen = 0;
        end else if (!synced) begin
            if (!write_ready) begin
                words.delete();
                flush_seen = 1;
            end else if (flush_seen)
                synced = 1;
        end
        if (!write_reset && !reset && write_valid && write_ready) begin
            if (dropping)
                dropping = !write_data[34];
            else
                words.push_back(write_data[34:0]);
        end
    end

    // SEGMENT
    bit     open    = 0;        // between start and finish
    bit     checked = 0;        // started in sync and not flushed
    longint position;           // bits consumed past the front word
    int     streak  = 0;        // cycles of bits_ready since the last consume, start or finish
    bit     event_before = 1;
    logic        ready_before;
    logic [6:0]  left_before;
    logic        last_before;
    logic [32:0] bits_before;
    longint checks = 0;

    // Bits written for the segment from the front of the FIFO, and whether
    // its last word is among them. Counting stops well past the 64 bits of
    // the reader's buffer.
    function automatic void written(output longint total, output bit ended);
        total = 0;
        ended = 0;
        foreach (words[k]) begin
            total += 8 * (int'(words[k][33:32]) + 1);
            if (words[k][34]) begin
                ended = 1;
                break;
            end
            if (total >= position + 128)
                break;
        end
    endfunction

    // Segment bit n; zero past the last word's valid bytes.
    function automatic logic segment_bit(longint n);
        longint word = n / 32;
        int     place = int'(n % 32);
        for (longint k = 0; k < word && k < words.size(); k++)
            if (words[k][34])
                return 1'b0;
        if (word >= words.size())
            return 1'b0;
        if (place >= 8 * (int'(words[word][33:32]) + 1))
            return 1'b0;
        return words[word][place];
    endfunction

    // Drop the segment's words up to its last word.
    task automatic drop_segment();
        while (words.size() > 0) begin
            automatic logic [34:0] word = words.pop_front();
            if (word[34])
                return;
        end
        dropping = 1;
    endtask

    // Sampled at the falling edge, after the rising edge's registers and
    // any asynchronous reset have settled.
    always @(negedge clock) begin
        automatic longint total;
        automatic bit     ended;
        automatic logic [32:0] expected;

        if (reset || write_reset) begin
            open         = 0;
            checked      = 0;
            streak       = 0;
            event_before = 1;
        end else begin
            streak = bits_ready ? (event_before ? 1 : streak + 1) : 0;

            // HOLD UNTIL CONSUME
            // Once bits_ready is high, what the loop samples stays until the
            // next consume, start or finish. bits_left and last_in settle a
            // cycle after bits_ready and bits a cycle later, for the turn that
            // emptied the low word and the head.
            if (open && !event_before && !flushed) begin
                if (ready_before && !bits_ready)
                    $error("reader check: bits_ready fell with no consume");
                if (streak >= 3 && (bits_left != left_before || last_in != last_before))
                    $error("reader check: bits_left %0d->%0d or last_in %0b->%0b changed with no consume",
                           left_before, bits_left, last_before, last_in);
                if (streak >= 4 && bits != bits_before)
                    $error("reader check: bits changed with no consume");
            end

            // AGAINST THE WORDS WRITTEN
            if (open && checked && synced && !flushed && streak >= 1) begin
                written(total, ended);
                checks++;
                if (!last_in && total - position < 33)
                    $error("reader check: bits_ready with %0d bits written past bit %0d", total - position, position);
                if (last_in && !ended)
                    $error("reader check: last_in before the segment's last word was written");
                // A turn may consume past the end, and bits_left then reads 0.
                if (streak >= 2 && last_in && ended && longint'(bits_left) != (total > position ? total - position : 0))
                    $error("reader check: bits_left %0d, segment has %0d bits left", bits_left, total - position);
                if (streak >= 2 && !last_in && (bits_left < 33 || bits_left > 64
                                                || (bits_left != 64 && longint'(bits_left) > total - position)))
                    $error("reader check: bits_left %0d without last_in, %0d bits written past bit %0d",
                           bits_left, total - position, position);
                if (streak >= 3 && (ended || total - position >= 33)) begin
                    for (int i = 0; i < 33; i++)
                        expected[i] = segment_bit(position + i);
                    if (bits != expected)
                        $error("reader check: bits %09h at bit %0d, segment gives %09h", bits, position, expected);
                end
            end
            if (flushed)
                checked = 0;

            // EVENTS
            // Whole words behind the position leave the model.
            if (consume && !start && !finish) begin
                position += consume_count;
                while (open && position >= 32 && words.size() > 0 && !words[0][34]) begin
                    void'(words.pop_front());
                    position -= 32;
                end
            end
            if (finish) begin
                if (open && !flushed)
                    drop_segment();
                open    = 0;
                checked = 0;
            end
            if (start) begin
                open     = 1;
                checked  = synced;
                position = 0;
            end
            event_before = consume || start || finish;
        end
        ready_before = bits_ready;
        left_before  = bits_left;
        last_before  = last_in;
        bits_before  = bits;
    end

endmodule

bind slot_reader slot_reader_checks reader_checks (
    .write_clock, .write_reset, .write_valid, .write_ready, .write_data,
    .clock, .reset, .start, .bits, .bits_ready, .bits_left, .last_in, .consume, .consume_count, .finish, .flushed
);
