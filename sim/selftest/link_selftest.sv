// Loopback of the reference transmitter and the receiver model with skew, errors and credit loss.
module link_selftest;

    import sim_link::*;

    logic [13:0] data_pad;
    logic        clock_pad;
    logic        framing_pad;
    logic        credit_pad;
    logic        link_clock;
    int          failures = 0;

    link_tx_bfm transmitter (.data_pad, .clock_pad, .framing_pad, .credit_pad, .link_clock);
    link_receiver receiver (.data_pad, .clock_pad, .framing_pad, .credit_pad);

    segment_record sent [$];

    function automatic segment_record make_segment(input int image, input int index, input int count);
        segment_record segment;
        segment = new;
        segment.image = image;
        segment.segment = index;
        segment.gx = index % 128;
        segment.gy = (index * 7) % 128;
        segment.plane = index % 3;
        segment.first_row = index % 16;
        segment.rows = 1 + index % 16;
        segment.columns = 16 - index % 16;
        segment.result = index % 4 == 3 ? 2 : 0;
        segment.code = index % 4 == 3 ? 8 : 0;
        for (int t = 0; t < count; t++)
            segment.tokens.push_back(20'($urandom));
        return segment;
    endfunction

    task automatic send(input int image, input int first, input int count, input int length);
        for (int s = first; s < first + count; s++) begin
            segment_record segment;
            segment = make_segment(image, s, length + s % 97);
            sent.push_back(segment);
            transmitter.add_segment(segment);
        end
    endtask

    task automatic wait_idle(input realtime limit);
        realtime start;
        start = $realtime;
        while ((transmitter.pending.size() > 0 || transmitter.ack_seq != transmitter.build_seq)
                && $realtime - start < limit)
            #1us;
        #3us;
    endtask

    task automatic check(input string what);
        int matched;
        matched = 0;
        while (receiver.finished.size() > 0) begin
            segment_record record;
            segment_record expected;
            record = receiver.finished.pop_front();
            if (sent.size() == 0) begin
                $display("FAIL %s: segment %0d not sent", what, record.segment);
                failures++;
                continue;
            end
            expected = sent.pop_front();
            // A planted fault shows that the comparison can fail.
            if ($test$plusargs("plant") && matched == 2)
                expected.tokens[0] ^= 20'h1;
            if (record.image != expected.image || record.segment != expected.segment
                    || record.gx != expected.gx || record.gy != expected.gy || record.plane != expected.plane
                    || record.first_row != expected.first_row || record.rows != expected.rows
                    || record.columns != expected.columns || record.result != expected.result
                    || record.code != expected.code || record.tokens != expected.tokens) begin
                $display("FAIL %s: segment %0d differs (%0d tokens, %0d expected)", what, record.segment,
                         record.tokens.size(), expected.tokens.size());
                failures++;
            end else
                matched++;
        end
        if (sent.size() != 0) begin
            $display("FAIL %s: %0d segments missing", what, sent.size());
            failures++;
            sent.delete();
        end
        $display("%s %s: %0d segments", failures == 0 ? "ok  " : "FAIL", what, matched);
    endtask

    // The first segment arrives whole and the second is cut by the reset, so
    // the reset frame must end it with a prefix of its tokens.
    task automatic engine_reset_run();
        int start;
        int matched;
        segment_record record;
        segment_record expected [$];
        expected = sent;
        sent.delete();
        start = transmitter.frames_sent;
        wait (transmitter.frames_sent >= start + 7);
        transmitter.engine_reset();
        wait_idle(200us);
        if (receiver.check_no_open_segments("after the reset frame") != 0)
            failures++;
        matched = 0;
        while (receiver.finished.size() > 0) begin
            record = receiver.finished.pop_front();
            if (matched == 0 && record.ended_by == "last" && record.tokens == expected[0].tokens)
                matched++;
            else if (matched == 1 && record.ended_by == "reset" && record.segment == expected[1].segment
                    && record.aborted && record.tokens.size() > 0
                    && record.tokens == expected[1].tokens[0:record.tokens.size() - 1])
                matched++;
            else begin
                $display("FAIL engine-domain reset: segment %0d ended by %s with %0d tokens", record.segment,
                         record.ended_by, record.tokens.size());
                failures++;
            end
        end
        if (matched != 2 || transmitter.reset_frames != 1 || receiver.reset_frames != 1) begin
            $display("FAIL engine-domain reset: %0d of 2 segments as expected, %0d reset frames sent, %0d received",
                     matched, transmitter.reset_frames, receiver.reset_frames);
            failures++;
        end

        // The same segment index after the reset is a new segment.
        send(6, 1, 1, 100);
        wait_idle(200us);
        check("new segment after the reset");
        $display("%s engine-domain reset: %0d segments ended by the reset frame, %0d open", failures == 0 ? "ok  " : "FAIL",
                 receiver.segments_reset, receiver.open_segment_count());
    endtask

    initial begin
        receiver.verbose = $test$plusargs("verbose");
        receiver.lane_skew[0] = 400ps;
        receiver.lane_skew[5] = -450ps;
        receiver.lane_skew[9] = 1200ps;
        receiver.lane_skew[13] = -1000ps;
        receiver.lane_skew[14] = 250ps;
        receiver.drain_time = 50ns;

        send(1, 0, 6, 300);
        send(1, 6, 2, 84);
        send(2, 8, 2, 0);
        wait_idle(200us);
        check("clean run with skew");

        send(5, 0, 84, 0);
        wait_idle(200us);
        check("last frames of 0 to 83 tokens");

        receiver.corrupt_frames = 3;
        send(3, 0, 8, 200);
        wait_idle(200us);
        check("CRC errors while credits flow");

        receiver.drop_messages = 4;
        send(3, 8, 8, 400);
        wait_idle(200us);
        check("dropped credit messages");

        receiver.drain_time = 2us;
        send(4, 0, 4, 1000);
        #10us;
        receiver.credit_stop_until = $realtime + 12us;
        wait_idle(400us);
        check("back-pressure and credit stop");

        receiver.drain_time = 50ns;
        send(6, 0, 3, 400);
        engine_reset_run();

        if (transmitter.retrains == 0) begin
            $display("FAIL credit stop caused no retrain");
            failures++;
        end
        if (receiver.frames_misframed != 0) begin
            $display("FAIL receiver dropped %0d frames whose length disagrees with the framing",
                     receiver.frames_misframed);
            failures++;
        end
        if (receiver.errors != 0) begin
            $display("FAIL receiver reported %0d errors", receiver.errors);
            failures++;
        end
        $display("link_selftest: %0d frames sent, %0d rewinds, %0d retrains, %0d failures",
                 transmitter.frames_sent, transmitter.rewinds, transmitter.retrains, failures);
        if (failures != 0)
            $fatal(1, "link_selftest failed");
        $finish;
    end

    initial begin
        #2ms;
        $fatal(1, "link_selftest: time-out");
    end

endmodule
