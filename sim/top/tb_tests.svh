// Named tests of the top-level testbench, selected by +test=NAME.

    localparam string CORRUPTED = {"flip_header,flip_section,flip_table,flip_data,truncated,bad_table,",
                                   "bad_header,bad_section,overrun,value_range,nz_range,distance,",
                                   "copy_past_end,end_state"};
    localparam string GOOD = {"basic,high_entropy,lz77_copies,all_clusters,groups_24,groups_35,",
                              "value_extremes,distributions,single_symbol,segment_alignment,dense_split,",
                              "slots_busy,back_to_back"};

    task automatic run_test(input string name);
        string selection;
        if (!$value$plusargs("select=%s", selection))
            selection = "";
        case (name)
            "cases":            test_cases(selection);
            "cases_good":       test_cases(selection == "" ? GOOD : selection);
            "cases_corrupted":  test_cases(selection == "" ? CORRUPTED : selection);
            "slots_busy":       test_slots_busy();
            "link_errors":      test_link_errors();
            "host_protocol":    test_host_protocol();
            "ring_full":        test_ring_full();
            "resets":           test_resets();
            "retire_window":    test_retire_window();
            "sdram_reset_long": test_sdram_reset_long();
            "sdram_reset_link_off": test_sdram_reset_link_off();
            "flash":            test_flash();
            "smoke":            test_cases("basic,single_symbol");
            "profile0":         test_profile("upgrade.list", "profile0", 1);
            "profile1":         test_profile("upgrade.list", "profile1", 1);
            "profile_limits":   test_profile("upgrade.list", "profile1_bad_header", 1);
            "profile_rejected": test_profile("cases.list", "profile1_refused", 0);
            "rate":             test_rate(selection);
            "engine_reset_open": test_engine_reset_open();
            "link_reset_held":  test_link_reset_held();
            "link_reset_later": test_link_reset_later();
            "segment_residues": test_segment_residues();
            "engine_reset_retire": test_engine_reset_retire();
            "link_reset_epoch": test_link_reset_epoch();
            "flash_cut_erase":  test_flash_cut_erase();
            default:            $fatal(1, "unknown test %s", name);
        endcase
    endtask

    // Sends the listed cases in order, keeping several images ahead of the card.
    task automatic send_listed(input int copies = 1);
        expected_image image;
        for (int c = 0; c < copies; c++)
            foreach (listed[i]) begin
                send_image(listed[i].codestream, listed[i].tokens, listed[i].name, 0, image);
                while (board.pending.size() - board.done.size() > 24)
                    #5us;
            end
    endtask

    // REGISTER VALUES
    task automatic expect_register(input logic [11:0] address, input string name, input longint expected);
        logic [31:0] value;
        read_register(address, value);
        if (value != 32'(expected))
            fail($sformatf("%s reads %0d, expected %0d", name, value, 32'(expected)));
    endtask

    // The link counters against what the receiver saw. Every new frame is
    // taken once, and every other frame on the line is a resend that the
    // receiver dropped or took as a copy. Each training ends in one sync word,
    // and the first training follows the reset rather than a credit timeout.
    task automatic expect_link_counters();
        longint offset;
        offset = fault == "register" ? 1 : 0;
        expect_register(TOKENS_SENT, "TOKENS_SENT", receiver.tokens_received + offset);
        expect_register(FRAMES_RESENT, "FRAMES_RESENT", receiver.frames_dropped + receiver.frames_copied);
        expect_register(RETRAINS, "RETRAINS", receiver.syncs_seen - 1);
        $display("tb_top: link counters against %0d tokens, %0d frames resent, %0d retrains", receiver.tokens_received,
                 receiver.frames_dropped + receiver.frames_copied, receiver.syncs_seen - 1);
    endtask

    task automatic test_cases(input string selection);
        logic [31:0] value;
        read_case_list(selection);
        host.read_stall_percent = 10;
        host.write_stall_percent = 30;
        start_card();
        send_listed();
        host.wait_sent(5ms);
        wait_images(20ms);
        check_logs();

        // Counters with every image retired and the link quiet
        #20us;
        expect_register(SEGMENT_ERRORS, "SEGMENT_ERRORS", board.segment_errors() + (fault == "segment_errors"));
        expect_register(IMAGES_STARTED, "IMAGES_STARTED", board.pending.size());
        expect_register(IMAGES_STORED, "IMAGES_STORED", board.pending.size());
        expect_register(IMAGES_DECODED, "IMAGES_DECODED", board.pending.size());
        expect_register(IMAGES_REFUSED, "IMAGES_REFUSED", 0);
        expect_register(IMAGES_ABORTED, "IMAGES_ABORTED", 0);
        expect_register(BAD_WORDS, "BAD_WORDS", 0);
        expect_register(PACKET_TIMEOUTS, "PACKET_TIMEOUTS", 0);
        expect_register(PROTECTED_REFUSED, "PROTECTED_REFUSED", 0);
        expect_register(FLASH_REFUSED, "FLASH_REFUSED", 0);
        expect_register(REPLIES_DROPPED, "REPLIES_DROPPED", 0);
        expect_link_counters();
        expect_register(NEXT_IMAGE, "NEXT_IMAGE", next_host_number);
        expect_register(FREE_SPACE, "FREE_SPACE", 32'h0200_0000);
        expect_register(CONTROL, "CONTROL", LINK_ENABLE);
        read_register(PORT_STATUS, value);
        if (value[8:0] != 9'h001)
            fail($sformatf("PORT_STATUS %08x with the card idle, expected only bit 0", value));
        read_register(VERSION, value);
        if (value[31:16] != {8'(UPGRADE_SLOT), 7'd0, UPGRADE_SLOT})
            fail($sformatf("VERSION %08x: bits 31:16 must be %04x in this build", value,
                           {8'(UPGRADE_SLOT), 7'd0, UPGRADE_SLOT}));
        $display("tb_top: %0d segment errors, %0d tokens sent, %0d done entries checked", board.segment_errors(),
                 receiver.tokens_received, board.done_checked);
    endtask

    // PROFILES
    // upgrade.list holds the cases whose tokens are the upgrade image's, and
    // the profile-1 cases are named profile1_. An image error must leave its
    // log entry done and closed, and each such case is followed by a good image.
    task automatic test_profile(input string list_name, input string set, input bit upgrade_build);
        string selection;
        string previous;
        int file;
        string name;
        int index;
        string codestream;
        string tokens;
        int size;
        logic [31:0] state;
        int rejected;
        if (UPGRADE_SLOT != upgrade_build)
            $fatal(1, "test of the %s build run on the other build", upgrade_build ? "upgrade" : "shipping");
        file = $fopen({case_directory, "/", list_name}, "r");
        if (file == 0)
            $fatal(1, "cannot open %s/%s", case_directory, list_name);
        selection = "";
        previous = "";
        while ($fscanf(file, "%s %d %s %s %d", name, index, codestream, tokens, size) == 5) begin
            bit profile1;
            profile1 = name.len() > 9 && name.substr(0, 8) == "profile1_";
            if (name == previous)
                continue;
            previous = name;
            if (set == "profile0" ? !profile1 :
                set == "profile1" ? profile1 && name != "profile1_bad_header" : name == set)
                selection = selection == "" ? name : {selection, ",", name};
        end
        $fclose(file);
        if (selection == "")
            $fatal(1, "no case of set %s in %s", set, list_name);
        case_list = list_name;
        test_cases(selection);
        rejected = 0;
        foreach (board.pending[i])
            if (board.pending[i].error != 0) begin
                read_register(LOG_STATE + 12'(2 * (board.pending[i].host_number % 256)), state);
                if (state[20])
                    fail($sformatf("%s: log entry still open after image error %0d", board.pending[i].name,
                                   board.pending[i].error));
                rejected++;
            end
        $display("tb_top: %0d images with an image error, their log entries closed", rejected);
    endtask

    // ALL SLOTS BUSY
    // The receiver takes a frame only every 400 ns, well below the card's
    // rate, so the frame FIFOs and output rings fill and every slot meets
    // back-pressure.
    task automatic test_slots_busy();
        read_case_list("slots_busy,segment_alignment,back_to_back,dense_split");
        start_card();
        receiver.drain_time = 400ns;
        send_listed(2);
        host.wait_sent(5ms);
        #200us;
        receiver.drain_time = 60ns;
        wait_images(20ms);
        check_logs();
`ifndef NETLIST
        if (most_slots_busy != 24)
            fail($sformatf("at most %0d slots were busy at once, not all 24", most_slots_busy));
`endif
    endtask

    // LINK ERRORS
    task automatic test_link_errors();
        expected_image image;
        logic [31:0] value;
        read_case_list("high_entropy,dense_split,slots_busy");
        start_card();

        // CRC errors while credits flow
        receiver.corrupt_frames = 12;
        send_listed();
        host.wait_sent();
        wait_images(5ms);
        if (receiver.frames_corrupted < 12)
            fail($sformatf("only %0d frames corrupted", receiver.frames_corrupted));

        // Credit loss: single messages, then a stop long enough to retrain
        receiver.drop_messages = 6;
        send_listed();
        #20us;
        receiver.credit_stop_until = $realtime + 15us;
        host.wait_sent();
        wait_images(5ms);
        read_register(RETRAINS, value);
        if (value == 0)
            fail("credit stop caused no retrain");
        #20us;
        expect_link_counters();

        // Link reset alone in mid-traffic; the images then in flight may be cut.
        // The images after it are other cases, so that no segment of theirs
        // can be taken for one of a cut image.
        foreach (listed[i])
            send_image(listed[i].codestream, listed[i].tokens, {listed[i].name, " at link reset"}, 1, image);
        #30us;
        domain_reset(3, 2us);
        wait_images(5ms);
        #200us;
        listed.delete();
        read_case_list("groups_24,basic");
        foreach (listed[i])
            send_image(listed[i].codestream, listed[i].tokens, {listed[i].name, " after link reset"}, 0, image);
        host.wait_sent();
        wait_images(5ms);
        if (receiver.syncs_adopted < 2)
            fail("the link reset gave no new epoch at the receiver");
        check_logs();
    endtask

    // HOST PROTOCOL
    task automatic test_host_protocol();
        expected_image image;
        logic [31:0] words [$];
        logic [31:0] value;
        int bytes;
        int number;
        read_case_list("dense_split");
        start_card();
        load_codestream(listed[0].codestream, words, bytes);

        // A register write and reads between the packets of an image
        read_between_percent = 50;
        send_image(listed[0].codestream, listed[0].tokens, "with register traffic", 0, image);
        host.register_write(FLASH_ADDRESS, 32'h0041_2300);
        read_between_percent = 10;
        host.wait_sent();
        read_register(FLASH_ADDRESS, value);
        if (value != 32'h0041_2300)
            fail($sformatf("FLASH_ADDRESS reads %08x after a write between image packets", value));
        wait_images(2ms);

        // A host that stops inside a packet: the packet times out after 1 ms.
        number = next_host_number;
        next_host_number++;
        send_words(words, bytes, words.size() / 2);
        host.wait_sent();
        #1100us;
        read_register(PORT_STATUS, value);
        if (!value[5])
            fail("PORT_STATUS shows no packet time-out");
        read_register(LOG_STATE + 12'(2 * (number % 256)), value);
        if (log_state(value) != STATE_ABORTED || !value[21])
            fail($sformatf("stopped image: log entry %08x, aborted on time-out expected", value));
        send_image(listed[0].codestream, listed[0].tokens, "after a stopped host", 0, image);
        host.wait_sent();
        wait_images(2ms);

        // A host that stops between packets and then starts the next image
        number = next_host_number;
        next_host_number++;
        host.image_start(bytes);
        host.image_data(words[0:99]);
        host.wait_sent();
        #50us;
        read_register(PORT_STATUS, value);
        if (!value[1] || value[31:16] != 16'(number))
            fail($sformatf("PORT_STATUS %08x: image %0d should be open", value, number));
        send_image(listed[0].codestream, listed[0].tokens, "after an image left open", 0, image);
        host.wait_sent();
        wait_images(2ms);
        read_register(LOG_STATE + 12'(2 * (number % 256)), value);
        if (log_state(value) != STATE_ABORTED)
            fail($sformatf("image left open: log entry %08x, aborted expected", value));

        // An abort right behind the last data packet has no effect.
        send_image(listed[0].codestream, listed[0].tokens, "abort after its last packet", 0, image);
        host.image_abort();
        host.wait_sent();
        wait_images(2ms);

        // An abort inside the image aborts it, and the next image decodes.
        number = next_host_number;
        next_host_number++;
        host.image_start(bytes);
        host.image_data(words[0:199]);
        host.image_abort();
        host.wait_sent();
        send_image(listed[0].codestream, listed[0].tokens, "after an abort", 0, image);
        host.wait_sent();
        wait_images(2ms);
        read_register(LOG_STATE + 12'(2 * (number % 256)), value);
        if (log_state(value) != STATE_ABORTED)
            fail($sformatf("aborted image: log entry %08x", value));

        // Stray words are dropped and counted.
        host.raw_word(32'h1234_5678);
        host.raw_word({16'hA55A, 4'd9, 3'd0, 9'd1});
        send_image(listed[0].codestream, listed[0].tokens, "after bad words", 0, image);
        host.wait_sent();
        wait_images(2ms);
        expect_register(BAD_WORDS, "BAD_WORDS", 2);

        // A protected write without the key is refused and changes nothing.
        host.register_write(CONTROL, 32'h0);
        read_register(PORT_STATUS, value);
        if (!value[3])
            fail($sformatf("PORT_STATUS %08x shows no refused protected write", value));
        expect_register(PROTECTED_REFUSED, "PROTECTED_REFUSED", 1);
        expect_register(CONTROL, "CONTROL", LINK_ENABLE);
        expect_register(PACKET_TIMEOUTS, "PACKET_TIMEOUTS", 1);
        expect_register(IMAGES_ABORTED, "IMAGES_ABORTED", 3);
        expect_register(IMAGES_STARTED, "IMAGES_STARTED", next_host_number);
        check_logs();
    endtask

    // RING FULL
    // With the link disabled, decoded tokens stay in the frame FIFOs and
    // output rings, images stay open and the SDRAM ring keeps every stored
    // image until its 64 records are used.
    task automatic test_ring_full();
        expected_image image;
        logic [31:0] words [$];
        logic [31:0] value;
        int bytes;
        int refused;
        expected_image kept [$];
        read_case_list("basic");
        start_card();
        load_codestream(listed[0].codestream, words, bytes);
        write_protected(CONTROL, 32'h0);
        host.wait_sent();

        refused = -1;
        for (int i = 0; i < 72 && refused < 0; i++) begin
            image = load_expected(listed[0].tokens, $sformatf("ring image %0d", i));
            image.host_number = next_host_number;
            next_host_number++;
            send_words(words, bytes);
            host.wait_sent();
            #2us;
            read_register(LOG_STATE + 12'(2 * (image.host_number % 256)), value);
            if (log_state(value) == STATE_REFUSED)
                refused = i;
            else
                kept.push_back(image);
        end
        if (refused < 0)
            fail("no image refused with the link stopped");
        else
            $display("tb_top: image %0d refused with the link stopped", refused);

        // Registers and aborts still get through.
        read_register(IMAGES_REFUSED, value);
        if (value == 0)
            fail("IMAGES_REFUSED reads 0");
        host.image_start(bytes);
        host.image_abort();
        next_host_number++;
        host.wait_sent();
        read_register(PORT_STATUS, value);
        if (value[1])
            fail("image still open after its abort with the ring full");

        foreach (kept[i])
            board.expect_image(kept[i]);
        write_protected(CONTROL, LINK_ENABLE);
        host.wait_sent();
        wait_images(10ms);
        send_image(listed[0].codestream, listed[0].tokens, "after the ring emptied", 0, image);
        host.wait_sent();
        wait_images(2ms);
        check_logs();
    endtask

    // RESETS
    // Each domain is reset alone while images move. Images in flight are
    // lenient, and a later image must decode exactly.
    // The images sent at the reset and those sent after it are different
    // cases, so that no segment of the later ones is taken for a cut one.
    listed_t after_reset [$];

    // A round ends only when the log shows its later images done, because
    // an image retires on the link's acknowledgement, after its last token
    // has reached the receiver, and the next round's reset must not cut it.
    task automatic reset_round(input int bit_index, input realtime delay, input string what,
                               input realtime length = 3us);
        expected_image image;
        expected_image later [$];
        expected_image cut [$];
        logic [31:0] value;
        foreach (listed[i]) begin
            send_image(listed[i].codestream, listed[i].tokens, {listed[i].name, " at ", what}, 1, image);
            cut.push_back(image);
        end
        #(delay);
        domain_reset(bit_index, length);
        do begin
            #10us;
            read_register(PORT_STATUS, value);
        end while (!value[0]);
        #100us;
        foreach (after_reset[i]) begin
            send_image(after_reset[i].codestream, after_reset[i].tokens, {after_reset[i].name, " after ", what}, 0,
                       image);
            later.push_back(image);
        end
        host.wait_sent();
        wait_images(10ms);
        foreach (later[i])
            check_log(later[i]);

        // Every frame of a cut image has left by now.
        foreach (cut[i])
            board.close(cut[i]);
    endtask

    task automatic test_resets();
        expected_image image;
        read_case_list("groups_35,all_clusters");
        after_reset = listed;
        listed.delete();
        read_case_list("dense_split,groups_24");
        start_card();

        reset_round(2, 15us, "engine reset in mid-burst");
        reset_round(2, 2us, "engine reset during a table load");

        // Images wait, stored, through the engine reset, so the scheduler
        // assigns a segment in the first cycle it may.
        write_protected(CONTROL, LINK_ENABLE | 32'h4);
        host.wait_sent();
        foreach (after_reset[i])
            send_image(after_reset[i].codestream, after_reset[i].tokens,
                       {after_reset[i].name, " stored in engine reset"}, 0, image);
        host.wait_sent();
        #20us;
        write_protected(CONTROL, LINK_ENABLE);
        host.wait_sent();
        wait_images(5ms);

        reset_round(1, 10us, "sdram reset");
        reset_round(3, 20us, "link reset");
        reset_round(0, 1us, "bridge reset");
        check_logs();
    endtask

    // An SDRAM reset held ten times past the part's tRAS maximum, which must
    // find a row open to show anything. It is a test of its own to keep each
    // run of the short set short.
    task automatic test_sdram_reset_long();
        read_case_list("groups_35,all_clusters");
        after_reset = listed;
        listed.delete();
        read_case_list("dense_split,groups_24");
        start_card();
        // +fault=idle_reset lets the images finish first, so no row is open.
        reset_round(1, fault == "idle_reset" ? 1ms : 10us, "1 ms sdram reset", 1ms);
        if (rows_open_at_sdram_reset == 0)
            fail("no SDRAM row was open when the 1 ms reset came");
        check_logs();
    endtask

    // An SDRAM reset while the link is stopped and slots wait on full rings.
    // The drain must end and the images be reported aborted before the link
    // runs again, and the SDRAM side must take images again.
    task automatic test_sdram_reset_link_off();
        expected_image image;
        expected_image cut [$];
        expected_image later [$];
        logic [31:0] state;
        logic [31:0] mask;
        realtime start;
        read_case_list("basic,groups_24");
        after_reset = listed;
        listed.delete();
        read_case_list("slots_busy,lz77_copies");
        start_card();
        write_protected(CONTROL, 32'h0);
        host.wait_sent();
        foreach (listed[i]) begin
            send_image(listed[i].codestream, listed[i].tokens, {listed[i].name, " at the reset"}, 1, image);
            cut.push_back(image);
        end
        host.wait_sent();
        #300us;
        $display("tb_top: %0d slots busy with the link stopped at %0t", slots_busy_now, $realtime);
        if (slots_busy_now == 0)
            fail("no slot waits on a full ring with the link stopped");

        write_protected(CONTROL, 32'h2);
        host.wait_sent();
        #3us;
        write_protected(CONTROL, 32'h0);
        host.wait_sent();

        start = $realtime;
        do begin
            #10us;
            read_register(PORT_STATUS, state);
        end while (!state[0] && $realtime - start < 1ms);
        if (!state[0])
            fail("SDRAM side not ready 1 ms after its reset with the link stopped");
        foreach (cut[i]) begin
            read_register(LOG_STATE + 12'(2 * (cut[i].host_number % 256)), state);
            read_register(LOG_STATE + 12'(2 * (cut[i].host_number % 256)) + 12'd1, mask);
            if (!aborted_entry(state, mask))
                fail($sformatf("%s: log state %0d mask %04x with the link stopped, aborted expected", cut[i].name,
                               log_state(state), mask[15:0]));
        end

        write_protected(CONTROL, LINK_ENABLE);
        host.wait_sent();
        foreach (after_reset[i]) begin
            send_image(after_reset[i].codestream, after_reset[i].tokens, {after_reset[i].name, " after the reset"}, 0,
                       image);
            later.push_back(image);
        end
        host.wait_sent();
        wait_images(5ms);
        foreach (later[i])
            check_log(later[i]);
        foreach (cut[i])
            board.close(cut[i]);
        check_logs();
    endtask

    // RETIRE WINDOW
    // The receiver holds its acknowledgements while small images decode, so
    // each image ends its segments in the engines and then waits for the
    // acknowledgement of its last frames, some of them held at the receiver
    // and some still in the replay buffer or a frame FIFO. A reset of one
    // domain there must report each such image aborted, and later images
    // decode.
    function automatic bit aborted_entry(input logic [31:0] state, input logic [31:0] mask);
        return log_state(state) == STATE_ABORTED || (log_state(state) == STATE_DONE && mask[14]);
    endfunction

    task automatic retire_window_round(input listed_t window_cases [$], input int bit_index, input string what);
        expected_image image;
        expected_image window [$];
        expected_image later [$];
        logic [31:0] state;
        logic [31:0] mask;
        realtime start;
        int opened;
        int whole;
        bit early;

        if (fault != "no_hold")
            receiver.ack_hold_until = $realtime + 1s;
        foreach (window_cases[i]) begin
            send_image(window_cases[i].codestream, window_cases[i].tokens,
                       {window_cases[i].name, " in the window of the ", what}, 1, image);
            window.push_back(image);
        end
        host.wait_sent();

        // Every image opened, every slot idle and no image reported
        start = $realtime;
        early = 0;
        do begin
            #10us;
            opened = 0;
            foreach (window[i]) begin
                read_register(LOG_STATE + 12'(2 * (window[i].host_number % 256)), state);
                if (log_state(state) == 3)
                    opened++;
                else if (log_state(state) >= STATE_DONE) begin
                    fail($sformatf("%s: log state %0d with its acknowledgements held", window[i].name,
                                   log_state(state)));
                    early = 1;
                end
            end
        end while ((opened < window.size() || slots_busy_now != 0) && !early && $realtime - start < 500us);
        whole = 0;
        foreach (window[i])
            whole += board.complete(window[i]);
        $display("tb_top: %0d of %0d images opened, %0d whole at the receiver, before the %s at %0t", opened,
                 window.size(), whole, what, $realtime);
        if (opened < window.size() || slots_busy_now != 0)
            fail($sformatf("images not in the retire window before the %s", what));
        if (whole == 0 || whole == window.size())
            fail($sformatf("%0d of %0d window images whole at the receiver, so one of the two kinds is missing",
                           whole, window.size()));

        if (fault != "no_reset")
            domain_reset(bit_index, 3us);
        do begin
            #10us;
            read_register(PORT_STATUS, state);
        end while (!state[0]);
        receiver.ack_hold_until = 0;

        foreach (window[i]) begin
            start = $realtime;
            do begin
                read_register(LOG_STATE + 12'(2 * (window[i].host_number % 256)), state);
                if (log_state(state) >= STATE_DONE || $realtime - start > 500us)
                    break;
                #5us;
            end while (1);
            read_register(LOG_STATE + 12'(2 * (window[i].host_number % 256)) + 12'd1, mask);
            $display("tb_top: %s: log state %0d mask %04x, %0d of %0d segments at the receiver", window[i].name,
                     log_state(state), mask[15:0], window[i].received, window[i].segments.size());
            if (!aborted_entry(state, mask))
                fail($sformatf("%s: log state %0d mask %04x, aborted expected", window[i].name, log_state(state),
                               mask[15:0]));
        end

        foreach (after_reset[i]) begin
            send_image(after_reset[i].codestream, after_reset[i].tokens, {after_reset[i].name, " after the ", what},
                       0, image);
            later.push_back(image);
        end
        host.wait_sent();
        wait_images(5ms);
        foreach (later[i])
            check_log(later[i]);

        // Frames of the window images still held are all out by now.
        foreach (window[i])
            board.close(window[i]);
    endtask

    task automatic test_retire_window();
        listed_t window_cases [$];
        read_case_list("groups_24,basic");
        after_reset = listed;
        listed.delete();
        read_case_list("value_extremes,single_symbol");
        for (int i = 0; i < 5; i++)
            window_cases.push_back(listed[i]);
        window_cases.push_back(listed[listed.size() - 1]);
        start_card();

        retire_window_round(window_cases, 3, "link reset");
        retire_window_round(window_cases, 2, "engine reset");
        retire_window_round(window_cases, 1, "sdram reset");
        check_logs();
    endtask

    // FLASH WINDOW
    task automatic flash_command(input logic [31:0] address, input int command, output logic [31:0] status);
        realtime start;
        host.register_write(FLASH_ADDRESS, address);
        write_protected(FLASH_COMMAND, command);
        host.wait_sent();
        start = $realtime;
        do begin
            #5us;
            read_register(FLASH_COMMAND, status);
        end while (status[0] && $realtime - start < 2ms);
        if (status[0])
            fail($sformatf("flash command %0d at %06x still busy", command, address));
    endtask

    task automatic test_flash();
        logic [31:0] status;
        logic [31:0] value;
        logic [31:0] page [64];
        start_card();

        foreach (page[i])
            page[i] = $urandom;

        // Golden region: erase and program are refused and the flash sees nothing.
        flash_command(32'h10_0000, 3, status);
        if (!status[1])
            fail("erase in the golden region not refused");
        flash_command(32'h3F_FF00, 2, status);
        if (!status[1])
            fail("program in the golden region not refused");
        read_register(FLASH_REFUSED, value);
        if (value != 2)
            fail($sformatf("FLASH_REFUSED reads %0d", value));
        read_register(PORT_STATUS, value);
        if (!value[4])
            fail("PORT_STATUS shows no refused flash command");
        if (flash.golden_writes != 0 || flash.erases != 0 || flash.programs != 0)
            fail("the flash saw a refused command");

        // Upgrade slot: erase, program a page and read it back.
        flash_command(32'h41_0000, 3, status);
        if (status[1])
            fail("erase in the upgrade slot refused");
        foreach (page[i])
            host.register_write(FLASH_BUFFER + 12'(i), page[i]);
        flash_command(32'h41_0100, 2, status);
        foreach (page[i])
            host.register_write(FLASH_BUFFER + 12'(i), 32'h0);
        flash_command(32'h41_0100, 1, status);
        foreach (page[i]) begin
            read_register(FLASH_BUFFER + 12'(i), value);
            if (value != page[i]) begin
                fail($sformatf("flash page word %0d reads %08x, %08x written", i, value, page[i]));
                break;
            end
        end
        for (int i = 0; i < 256; i++)
            if (flash.memory[32'h41_0100 + i] != page[i / 4][8 * (i % 4) +: 8]) begin
                fail($sformatf("flash byte %06x holds %02x", 32'h41_0100 + i, flash.memory[32'h41_0100 + i]));
                break;
            end

        // Golden region reads are allowed.
        flash_command(32'h00_0000, 1, status);
        read_register(FLASH_BUFFER, value);
        if (value != {flash.memory[3], flash.memory[2], flash.memory[1], flash.memory[0]})
            fail($sformatf("golden region read gives %08x", value));
    endtask

    // RATES
    // Full-length runs from build/cases. The output rate is taken from the
    // receiver's tokens over simulated time. The input rate is taken per
    // codestream, from the host words it took, for every codestream after
    // the first, since those arrive while the card decodes the one before.
    longint  rate_boundary [$];
    realtime rate_finished [$];
    longint  middle_bounds [2];      // 20% and 80% of the tokens
    longint  middle_tokens [2];
    realtime middle_time [2];

    task automatic test_rate(input string selection);
        real     token_rate;
        real     input_rate;
        real     slowest;
        real     target;
        int      copies;
        longint  words;
        int      drain_ns;
        bit      middle;
        read_case_list(selection);
        if (!$value$plusargs("copies=%d", copies))
            copies = 1;
        if ($value$plusargs("drain_ns=%d", drain_ns))
            receiver.drain_time = drain_ns * 1ns;
        middle = $test$plusargs("middle_rate");
        host.read_stall_percent = 0;
        host.write_stall_percent = 0;
        read_between_percent = 0;
        full_packets = 1;

        // The longest wait of a working card in a rate run was 6.5 ms without
        // tokens in rate_dense, while its next codestream came in. The time-out
        // counts bytes in as well, and is set well above that wait.
        watchdog_bytes_tokens = 1;
        watchdog_limit = 10ms;
        start_card();

        // Host words up to the end of each codestream: the start packet, the data and a header a data packet
        words = host.words_to_card;
        for (int c = 0; c < copies; c++)
            foreach (listed[i]) begin
                logic [31:0] data [$];
                int bytes;
                load_codestream(listed[i].codestream, data, bytes);
                words += 2 + data.size() + (data.size() + packet_limit - 1) / packet_limit;
                rate_boundary.push_back(words);
            end
        fork
            foreach (rate_boundary[i]) begin
                wait (host.words_to_card >= rate_boundary[i]);
                rate_finished.push_back($realtime);
            end
        join_none

        // +middle_rate takes the output rate between 20% and 80% of the tokens,
        // which leaves out the first table load and the last image's tail.
        send_listed(copies);
        if (middle) begin
            longint total;
            total = 0;
            foreach (board.pending[i])
                total += board.pending[i].token_count;
            middle_bounds = '{total / 5, total * 4 / 5};
            if (receiver.tokens_received > middle_bounds[0])
                fail("more than 20% of the tokens arrived before the last image was sent");
            fork
                begin
                    wait (receiver.tokens_received >= middle_bounds[0]);
                    middle_tokens[0] = receiver.tokens_received;
                    middle_time[0] = $realtime;
                    wait (receiver.tokens_received >= middle_bounds[1]);
                    middle_tokens[1] = receiver.tokens_received;
                    middle_time[1] = $realtime;
                end
            join_none
        end
        host.wait_sent(500ms);
        wait_images(500ms);

        token_rate = receiver.tokens_received / ((receiver.last_token_time - receiver.first_token_time) / 1s);
        if (middle && middle_time[1] == 0)
            fail("the receiver never reached 80% of the tokens");
        else if (middle) begin
            $display("RATE %s: %0.1f million tokens/s out from the first to the last token, receiver drain %0.0f ns",
                     selection, token_rate / 1.0e6, receiver.drain_time / 1ns);
            token_rate = (middle_tokens[1] - middle_tokens[0]) / ((middle_time[1] - middle_time[0]) / 1s);
            $display("RATE %s: %0.1f million tokens/s out between %0d and %0d tokens", selection, token_rate / 1.0e6,
                     middle_tokens[0], middle_tokens[1]);
        end
        slowest = 0;
        for (int i = 1; i < rate_finished.size(); i++) begin
            input_rate = board.pending[i].bytes / ((rate_finished[i] - rate_finished[i - 1]) / 1s);
            $display("RATE %s: codestream %0d, %0d bytes at %0.1f MB/s in", selection, i, board.pending[i].bytes,
                     input_rate / 1.0e6);
            if (slowest == 0 || input_rate < slowest)
                slowest = input_rate;
        end
        $display("RATE %s: %0.1f million tokens/s out, slowest codestream after the first %0.1f MB/s in", selection,
                 token_rate / 1.0e6, slowest / 1.0e6);
        $display("RATE %s: longest wait with neither bytes in nor tokens out %0.3f ms, limit %0.1f ms", selection,
                 longest_wait / 1ms, watchdog_limit / 1ms);
        print_turns(selection);
        if (!$value$plusargs("min_tokens=%f", target))
            target = 0;
        if (target > 0 && token_rate < target * 1.0e6)
            fail($sformatf("output rate %0.1f M tokens/s below %0.1f", token_rate / 1.0e6, target));
        if (!$value$plusargs("min_bytes=%f", target))
            target = 0;
        if (target > 0 && (rate_finished.size() < 2 || slowest < target * 1.0e6))
            fail($sformatf("input rate %0.1f MB/s below %0.1f, or fewer than two codestreams", slowest / 1.0e6,
                           target));
        check_logs();
    endtask

    // OUTPUT PATH
    // Resets of each domain against the frames that the output path holds,
    // and segments whose last frames take every token count.
    task automatic read_residue_cases();
        string folder;
        if (!$value$plusargs("residue_cases=%s", folder))
            folder = "build/residue_cases";
        case_directory = folder;
        case_list = "segment_residues.list";
        read_case_list("");
        case_directory = "tests/cases";
        case_list = "cases.list";
    endtask

    function automatic bit still_open(input segment_record record);
        int key;
        key = receiver.segment_key(record.image, record.segment);
        return receiver.open_segments.exists(key) && receiver.open_segments[key] == record;
    endfunction

    // Waits until the image has left the log's open state, and reports it.
    task automatic wait_retired(input expected_image image, input realtime limit, output logic [31:0] state,
                                output logic [31:0] mask);
        realtime start;
        start = $realtime;
        do begin
            read_register(LOG_STATE + 12'(2 * (image.host_number % 256)), state);
            if (log_state(state) >= STATE_DONE || $realtime - start > limit)
                break;
            #5us;
        end while (1);
        read_register(LOG_STATE + 12'(2 * (image.host_number % 256)) + 12'd1, mask);
    endtask

    task automatic wait_sdram_ready();
        logic [31:0] value;
        do begin
            #10us;
            read_register(PORT_STATUS, value);
        end while (!value[0]);
    endtask

    task automatic send_after_reset(input string what);
        expected_image image;
        expected_image later [$];
        foreach (after_reset[i]) begin
            send_image(after_reset[i].codestream, after_reset[i].tokens, {after_reset[i].name, " after the ", what},
                       0, image);
            later.push_back(image);
        end
        host.wait_sent();
        wait_images(5ms);
        foreach (later[i])
            check_log(later[i]);
    endtask

    // ENGINE RESET WITH SEGMENTS OPEN
    // The receiver drains slowly, so many segments have begun there when the
    // engine domain is reset. Each must end within 200 us, in the same epoch,
    // at the reset frame that follows every frame published before the reset.
    // +reset_open=N resets once N segments are open (8 unless given).
    // +fault=link_reset_instead resets the link domain, which ends them by a
    // new epoch and sends no reset frame.
    task automatic test_engine_reset_open();
        expected_image image;
        expected_image cut [$];
        segment_record open_before [$];
        logic [31:0] state;
        logic [31:0] mask;
        longint syncs;
        longint reset_frames;
        realtime start;
        int left;
        int wanted;
        int ended [string];

        read_case_list("groups_35,all_clusters");
        after_reset = listed;
        listed.delete();
        read_case_list("dense_split,slots_busy,groups_24");
        start_card();
        receiver.drain_time = 300ns;
        foreach (listed[i]) begin
            send_image(listed[i].codestream, listed[i].tokens, {listed[i].name, " at the engine reset"}, 1, image);
            cut.push_back(image);
        end
        if (!$value$plusargs("reset_open=%d", wanted))
            wanted = 8;
        start = $realtime;
        while (receiver.open_segment_count() < wanted && $realtime - start < 2ms)
            #1us;

        // The snapshot is taken as the reset asserts, since the protected
        // write takes a few microseconds to pass the host port.
        syncs = receiver.syncs_adopted;
        reset_frames = receiver.reset_frames;
        fork
            domain_reset(fault == "link_reset_instead" ? 3 : 2, 3us);
            begin
`ifndef NETLIST
                @(posedge dut.engine_reset or posedge dut.link_reset);
`endif
                foreach (receiver.open_segments[key])
                    open_before.push_back(receiver.open_segments[key]);
            end
        join
        $display("tb_top: %0d segments open at the receiver as the engine reset asserted at %0t", open_before.size(),
                 $realtime);
        if (open_before.size() == 0 || open_before.size() < wanted / 2)
            fail($sformatf("only %0d segments open at the receiver at the engine reset", open_before.size()));

        start = $realtime;
        do begin
            #1us;
            left = 0;
            foreach (open_before[i])
                left += still_open(open_before[i]);
        end while (left > 0 && $realtime - start < 200us);
        foreach (open_before[i])
            if (!still_open(open_before[i]))
                ended[open_before[i].ended_by]++;
        $display("tb_top: %0d reset frames; of the segments open at the reset %0d ended by their last frame, %0d by an abort frame, %0d by a reset frame, %0d by a new epoch",
                 receiver.reset_frames - reset_frames, ended["last"], ended["abort"], ended["reset"], ended["epoch"]);
        if (left > 0)
            fail($sformatf("%0d of %0d segments open at the engine reset still open 200 us later", left,
                           open_before.size()));
        if (receiver.reset_frames == reset_frames)
            fail("no reset frame reached the receiver after the engine reset");
        if (ended["reset"] == 0)
            fail("no segment open at the engine reset was ended by a reset frame");
        if (receiver.syncs_adopted != syncs || ended["epoch"] != 0)
            fail("the receiver adopted a new epoch in the engine reset test");
        receiver.drain_time = 60ns;
        wait_sdram_ready();

        // Images open at the reset are reported aborted; a done entry is
        // checked against the receiver when it is read.
        foreach (cut[i]) begin
            wait_retired(cut[i], 1ms, state, mask);
            $display("tb_top: %s: log state %0d mask %04x, %0d of %0d segments at the receiver", cut[i].name,
                     log_state(state), mask[15:0], cut[i].received, cut[i].segments.size());
            if (!aborted_entry(state, mask) && log_state(state) != STATE_DONE)
                fail($sformatf("%s: log state %0d after the engine reset", cut[i].name, log_state(state)));
        end
        send_after_reset("engine reset");
        foreach (cut[i])
            board.close(cut[i]);
        check_no_open_segments("after the images that followed the engine reset");
    endtask

    // LINK RESET WITH LAST FRAMES IN A FRAME FIFO
    // The receiver frees a frame only every 100 us, so it holds 16 frames, the
    // replay buffer fills and the last frames of the short segments wait in
    // the frame FIFOs. The reset waits until every slot is idle, so each lost
    // frame belongs to a segment that has ended and will get no abort frame.
    // The image must retire aborted after the link reset.
    // +hold_extra=US waits that much longer before the reset.
    // +fault=no_hold leaves the receiver draining, to show the hold check.
    function automatic bit frame_fifo_shows_frame();
`ifndef NETLIST
        return dut.core.frame_fifos[0].fifo.read_frame || dut.core.frame_fifos[1].fifo.read_frame
               || dut.core.frame_fifos[2].fifo.read_frame || dut.core.frame_fifos[3].fifo.read_frame;
`else
        return 1'b0;
`endif
    endfunction

    task automatic test_link_reset_held();
        expected_image image;
        logic [31:0] state;
        logic [31:0] mask;
        realtime start;
        bit held;
        int extra;

        read_case_list("groups_35,basic");
        after_reset = listed;
        listed.delete();
        read_case_list("back_to_back");
        start_card();
        if (fault != "no_hold")
            receiver.drain_time = 100us;
        send_image(listed[0].codestream, listed[0].tokens, "back_to_back held at the link reset", 1, image);
        host.wait_sent();

        start = $realtime;
        do begin
            #5us;
            held = receiver.held >= 16 && slots_busy_now == 0 && frame_fifo_shows_frame();
        end while (!held && $realtime - start < 1ms);
        read_register(LOG_STATE + 12'(2 * (image.host_number % 256)), state);
        $display("tb_top: receiver holds %0d frames, %0d slots busy, frame FIFO frame %0b, log state %0d, %0d of %0d segments at the receiver before the link reset at %0t",
                 receiver.held, slots_busy_now, frame_fifo_shows_frame(), log_state(state), image.received,
                 image.segments.size(), $realtime);
        if (!held)
            fail("no last frame held in a frame FIFO behind a full receiver");
        if ($value$plusargs("hold_extra=%d", extra) && extra > 0)
            #(extra * 1us);
        if (log_state(state) != 3)
            fail($sformatf("log state %0d before the link reset, open expected", log_state(state)));

        domain_reset(3, 3us);
        receiver.drain_time = 60ns;
        wait_sdram_ready();
        wait_retired(image, 2ms, state, mask);
        $display("tb_top: %s: log state %0d mask %04x, %0d of %0d segments at the receiver", image.name,
                 log_state(state), mask[15:0], image.received, image.segments.size());
        if (!aborted_entry(state, mask))
            fail($sformatf("%s: log state %0d mask %04x after the link reset, aborted expected", image.name,
                           log_state(state), mask[15:0]));
        if (board.complete(image))
            fail("every segment of the held image reached the receiver, so no last frame was flushed");
        send_after_reset("link reset");
        board.close(image);
    endtask

    // LINK RESET WITH SEGMENTS STILL TO HAND OUT
    // The link is reset once the first segments of a 216-segment image have
    // reached the receiver. Segments handed out after the reset must arrive
    // whole in the new epoch, and the log must show the image aborted.
    // +reset_after=N resets once N segments have arrived (4 unless given).
    // +fault=late_reset waits for the whole image before the reset.
    task automatic test_link_reset_later();
        expected_image image;
        logic [31:0] state;
        logic [31:0] mask;
        longint syncs;
        int epoch_before;
        int later_whole;
        int earlier_whole;
        int wanted;
        realtime start;

        read_case_list("groups_24,basic");
        after_reset = listed;
        listed.delete();
        read_residue_cases();
        start_card();
        receiver.drain_time = 200ns;
        send_image(listed[0].codestream, listed[0].tokens, "residues 0 at the link reset", 1, image);
        host.wait_sent();

        if (!$value$plusargs("reset_after=%d", wanted))
            wanted = 4;
        if (fault == "late_reset")
            wanted = image.segments.size();
        start = $realtime;
        while (image.received < wanted && $realtime - start < 2ms)
            #500ns;
        $display("tb_top: %0d of %0d segments at the receiver before the link reset at %0t", image.received,
                 image.segments.size(), $realtime);
        epoch_before = receiver.epoch;
        syncs = receiver.syncs_adopted;
        domain_reset(3, 3us);
        receiver.drain_time = 60ns;
        wait_sdram_ready();
        wait_retired(image, 2ms, state, mask);

        later_whole = 0;
        earlier_whole = 0;
        foreach (image.segments[s])
            if (image.segments[s].whole) begin
                if (image.segments[s].epoch == epoch_before)
                    earlier_whole++;
                else
                    later_whole++;
            end
        $display("tb_top: %s: log state %0d mask %04x, %0d segments whole before the reset, %0d after, %0d late aborts",
                 image.name, log_state(state), mask[15:0], earlier_whole, later_whole, board.late_aborts);
        if (receiver.syncs_adopted == syncs)
            fail("the link reset gave no new epoch at the receiver");
        if (later_whole == 0)
            fail("no segment of the image arrived whole in the new epoch");
        if (!aborted_entry(state, mask))
            fail($sformatf("%s: log state %0d mask %04x after the link reset, aborted expected", image.name,
                           log_state(state), mask[15:0]));
        send_after_reset("link reset");
        board.close(image);
    endtask

    // SEGMENT LENGTHS
    // Two generated images whose segments end in last frames of every count
    // from 0 to 83. The first goes at the normal drain. For the second the
    // receiver drains slowly, loses credit messages and has its
    // acknowledgements held for a while, so the frame FIFOs fill.
    // +fault=residue_gap leaves count 41 out of the tally.
    task automatic test_segment_residues();
        expected_image image;
        bit residues [int];
        read_residue_cases();
        host.read_stall_percent = 10;
        host.write_stall_percent = 30;
        start_card();

        send_image(listed[0].codestream, listed[0].tokens, listed[0].name, 0, image);
        host.wait_sent();
        wait_images(5ms);
        receiver.drain_time = 600ns;
        receiver.drop_messages = 4;
        receiver.ack_hold_until = $realtime + 20us;
        send_image(listed[1].codestream, listed[1].tokens, listed[1].name, 0, image);
        host.wait_sent();
        #200us;
        receiver.drain_time = 60ns;
        wait_images(10ms);
        check_logs();

        foreach (board.pending[i])
            foreach (board.pending[i].segments[s])
                if (board.pending[i].segments[s].whole
                        && !(fault == "residue_gap" && board.pending[i].segments[s].tokens.size() % FRAME_TOKENS == 41))
                    residues[board.pending[i].segments[s].tokens.size() % FRAME_TOKENS] = 1;
        $display("tb_top: %0d of %0d last-frame token counts seen whole", residues.size(), FRAME_TOKENS);
        if (residues.size() != FRAME_TOKENS)
            fail($sformatf("only %0d of %0d last-frame token counts arrived whole", residues.size(), FRAME_TOKENS));
    endtask

    // ENGINE RESET AFTER THE LAST ACKNOWLEDGEMENT
    // Small images decode one at a time, and each is followed by an engine
    // reset of about 200 ns. The CONTROL write lands at a swept delay after
    // the end of the credit message that acknowledges the image's last frame,
    // where the done event and the release are on their way to the host port.
    // Every image must end in the log, and the image counters must count the
    // entries that ended done and aborted.
    // The sweep runs from 150 to 400 ns in steps of 5 ns, which +reset_from=NS,
    // +reset_to=NS and +reset_step=NS change. Resets much earlier come before
    // the done event, as in retire_window, and resets much later after it has
    // reached the log.
    task automatic test_engine_reset_retire();
        expected_image image;
        logic [31:0] state;
        logic [31:0] mask;
        realtime start;
        realtime latency;
        int from_ns;
        int to_ns;
        int step_ns;
        int round;
        int ended [string];
        realtime landings [$];

        read_case_list("basic,single_symbol");
        if (!$value$plusargs("reset_from=%d", from_ns))
            from_ns = 150;
        if (!$value$plusargs("reset_to=%d", to_ns))
            to_ns = 400;
        if (!$value$plusargs("reset_step=%d", step_ns))
            step_ns = 5;
        start_card();
        latency = 60ns;
        round = 0;

        for (int delay = from_ns; delay <= to_ns; delay += step_ns) begin
            logic [7:0] acknowledgement;
            realtime    message_end;
            realtime    queued;
            realtime    landed;
            realtime    released;
            string      outcome;

            send_image(listed[round % listed.size()].codestream, listed[round % listed.size()].tokens,
                       $sformatf("%s, reset %0d ns after its acknowledgement", listed[round % listed.size()].name,
                                 delay), 0, image);
            round++;
            host.wait_sent();
            start = $realtime;
            while (!board.complete(image) && $realtime - start < 1ms)
                #100ns;
            if (!board.complete(image)) begin
                fail($sformatf("%s: %0d of %0d segments at the receiver after 1 ms", image.name, image.received,
                               image.segments.size()));
                break;
            end

            // The key goes first, so that only the CONTROL write is timed.
            acknowledgement = receiver.expected_seq;
            host.register_write(KEY, KEY_WORD);
            host.wait_sent();
            start = $realtime;
            while (receiver.new_ack != acknowledgement && $realtime - start < 20us)
                #10ns;
            if (receiver.new_ack != acknowledgement) begin
                fail($sformatf("%s: no credit message acknowledged frame %0d", image.name,
                               8'(acknowledgement - 1)));
                break;
            end
            message_end = receiver.new_ack_end;
            if (message_end + delay * 1ns - latency > $realtime)
                #(message_end + delay * 1ns - latency - $realtime);
            queued = $realtime;
            host.register_write(CONTROL, LINK_ENABLE | 32'h4);
            landed = 0;
`ifndef NETLIST
            while (!dut.engine_soft_reset && $realtime - queued < 2us)
                @(posedge bridge_clk);
            landed = $realtime;
            if (!dut.engine_soft_reset)
                fail("CONTROL bit 2 not set 2 us after its write");
`endif
            latency = landed - queued;
            landings.push_back(landed - message_end);
            if (latency < 170ns)
                #(170ns - latency);
            write_protected(CONTROL, LINK_ENABLE);
            released = 0;
`ifndef NETLIST
            while (dut.engine_soft_reset && $realtime - landed < 2us)
                @(posedge bridge_clk);
            released = $realtime;
`endif
            host.wait_sent();

            wait_retired(image, 200us, state, mask);
            outcome = log_state(state) == STATE_ABORTED ? "aborted"
                    : log_state(state) == STATE_DONE ? (mask[14] ? "done, bit 14" : "done") : "open";
            ended[outcome]++;
            $display("tb_top: %s: CONTROL bit 2 set %0.1f ns after the message end for %0.1f ns, LOG_STATE %08x mask %04x",
                     image.name, (landed - message_end) / 1ns, (released - landed) / 1ns, state, mask[15:0]);
            if (log_state(state) < STATE_DONE || state[20])
                fail($sformatf("%s: LOG_STATE %08x 200 us after the engine reset, the image never ended", image.name,
                               state));
            wait_sdram_ready();
        end

        landings.sort();
        if (landings.size() == 0)
            landings.push_back(0);
        $display("tb_top: %0d rounds, CONTROL bit 2 set from %0.1f to %0.1f ns after the message end; %0d done, %0d done with bit 14, %0d aborted, %0d open",
                 round, landings[0] / 1ns, landings[landings.size() - 1] / 1ns, ended["done"], ended["done, bit 14"],
                 ended["aborted"], ended["open"]);
        for (int i = 1; i < landings.size(); i++)
            if (landings[i] - landings[i - 1] > 12ns)
                fail($sformatf("no reset landed between %0.1f and %0.1f ns after the message end", landings[i - 1] / 1ns,
                               landings[i] / 1ns));
        expect_register(IMAGES_DECODED, "IMAGES_DECODED", ended["done"] + ended["done, bit 14"]);
        expect_register(IMAGES_ABORTED, "IMAGES_ABORTED", ended["aborted"]);
        check_no_open_segments("after the engine resets");
    endtask

    // QUICK LINK RESETS
    // Once the receiver expects a sequence number other than 0, the link
    // domain is reset 255, 256 and 257 times in turn (+link_resets=N for one
    // count), about 0.16 us apart, far closer than one training, so no sync
    // word goes out between two resets. A small image sent then must end done
    // within the time the same image took before the resets plus the link's
    // restart: a training of 1,024 words (6.83 us), the sync word and a credit
    // loop of one message period, one message and its decoding (1.77 us), and
    // once more after a credit timeout (8.0 us) for a first message lost,
    // 25.2 us in all. An image that misses the bound is left as cut, and the
    // next round goes on from the receiver's state.
`ifndef NETLIST
    int      link_resets_seen = 0;
    realtime link_reset_first = 0;
    realtime link_reset_last = 0;
    longint  syncs_at_first_reset = 0;
    longint  syncs_at_last_reset = 0;

    always @(posedge dut.link_soft_reset) begin
        if (link_resets_seen == 0) begin
            link_reset_first = $realtime;
            syncs_at_first_reset = receiver.syncs_seen;
        end
        link_reset_last = $realtime;
        syncs_at_last_reset = receiver.syncs_seen;
        link_resets_seen++;
    end
`endif

    task automatic test_link_reset_epoch();
        expected_image image;
        logic [31:0] state;
        logic [31:0] mask;
        realtime start;
        realtime earlier;
        realtime bound;
        longint  adopted;
        int      counts [$];
        int      count;
        bit      carried;

        read_case_list("single_symbol");
        if ($value$plusargs("link_resets=%d", count))
            counts.push_back(count);
        else
            counts = '{255, 256, 257};
        start_card();
        carried = 1;
        earlier = 0;

        foreach (counts[round]) begin
            // An image before the resets, while the link carries them
            for (int i = 0; carried && i < 4 && (i == 0 || receiver.expected_seq == 0); i++) begin
                start = $realtime;
                send_image(listed[0].codestream, listed[0].tokens,
                           $sformatf("%s before %0d link resets", listed[0].name, counts[round]), 0, image);
                host.wait_sent();
                wait_retired(image, 1ms, state, mask);
                earlier = $realtime - start;
                check_log(image);
            end
            $display("tb_top: receiver expects %0d in epoch %0d; the last image before the resets took %0.1f us to show done",
                     receiver.expected_seq, receiver.epoch, earlier / 1us);
            if (receiver.expected_seq == 0)
                fail("the receiver still expects sequence number 0");

            // Resets as fast as the port takes the writes
            adopted = receiver.syncs_adopted;
`ifndef NETLIST
            link_resets_seen = 0;
`endif
            for (int r = 0; r < counts[round]; r++) begin
                write_protected(CONTROL, LINK_ENABLE | 32'h8);
                write_protected(CONTROL, LINK_ENABLE);
            end
            host.wait_sent();
            #2us;
`ifndef NETLIST
            $display("tb_top: %0d link resets from %0t to %0t, %0.3f us apart, %0d sync words between the first and the last",
                     link_resets_seen, link_reset_first, link_reset_last,
                     (link_reset_last - link_reset_first) / (link_resets_seen - 1) / 1us,
                     syncs_at_last_reset - syncs_at_first_reset);
            if (link_resets_seen != counts[round])
                fail($sformatf("%0d link resets seen, %0d written", link_resets_seen, counts[round]));
            if (syncs_at_last_reset != syncs_at_first_reset)
                fail("a training ended between two of the link resets");
`endif

            start = $realtime;
            bound = earlier + 25.2us;
            send_image(listed[0].codestream, listed[0].tokens,
                       $sformatf("%s after %0d link resets", listed[0].name, counts[round]), 0, image);
            host.wait_sent();
            wait_retired(image, bound, state, mask);
            $display("tb_top: %s: LOG_STATE %08x mask %04x %0.1f us after the last reset, %0d of %0d segments; receiver epoch %0d expects %0d, %0d sync words adopted since the resets",
                     image.name, state, mask[15:0], ($realtime - start) / 1us, image.received, image.segments.size(),
                     receiver.epoch, receiver.expected_seq, receiver.syncs_adopted - adopted);
            carried = log_state(state) == STATE_DONE && board.complete(image);
            if (carried)
                check_log(image);
            else begin
                fail($sformatf("%s: not done %0.1f us after the resets", image.name, bound / 1us));
                image.lenient = 1;
                board.close(image);
            end
        end
    endtask

    // FLASH WINDOW AFTER A CUT ERASE
    // A sector erase of the upgrade slot is cut by a bridge-domain reset once
    // the erase has reached the part and the window polls it, 6, 16 and 26 us
    // after the FLASH_COMMAND write. A page read written as soon as the port
    // takes words again must return the page's bytes, and no command but a
    // status read may reach the part while it erases. The page lies in the
    // golden region, which the flash model preloads.
    task automatic test_flash_cut_erase();
        logic [31:0] status;
        logic [31:0] value;
        realtime     start;
        int          cuts [3] = '{6, 16, 26};
        int          ignored;
        int          wrong;
        logic [23:0] page;

        start_card();
        page = 24'h12_3700;
        foreach (cuts[c]) begin
            ignored = flash.busy_commands;
            host.register_write(FLASH_ADDRESS, 32'h41_0000 + 32'h1_0000 * c);
            write_protected(FLASH_COMMAND, 3);
            host.wait_sent();
            #(cuts[c] * 1us);
            if (!flash.busy)
                fail($sformatf("no erase running at the part %0d us after its command", cuts[c]));

            // Bridge reset, then the page read in the first words the port takes
            write_protected(CONTROL, LINK_ENABLE | 32'h1);
            host.wait_sent();
`ifndef NETLIST
            for (int i = 0; i < 1000 && !dut.bridge_reset; i++)
                @(posedge bridge_clk);
            if (!dut.bridge_reset)
                fail("no bridge reset 1,000 cycles after the CONTROL write");
`else
            repeat (6) @(posedge bridge_clk);
`endif
            host.forget_replies();
            host.register_write(FLASH_ADDRESS, 32'(page));
            write_protected(FLASH_COMMAND, 1);
            host.wait_sent();

            start = $realtime;
            do begin
                #1us;
                read_register(PORT_STATUS, value);
            end while (value[7] && $realtime - start < 2ms);
            read_register(FLASH_COMMAND, status);
            $display("tb_top: erase cut %0d us after its command: page read done %0.1f us after the reset, FLASH_COMMAND %08x, part busy %0b",
                     cuts[c], ($realtime - start) / 1us, status, flash.busy);
            if (value[7])
                fail("flash window still busy 2 ms after the page read");
            if (status[2:0] != 0)
                fail($sformatf("FLASH_COMMAND reads %08x after the page read", status));

            wrong = 0;
            for (int i = 0; i < 64; i++) begin
                logic [31:0] expected;
                for (int b = 0; b < 4; b++)
                    expected[8 * b +: 8] = flash.memory[page + 4 * i + b];
                read_register(FLASH_BUFFER + 12'(i), value);
                if (value != expected) begin
                    if (wrong == 0)
                        fail($sformatf("FLASH_BUFFER word %0d reads %08x, the page holds %08x", i, value, expected));
                    wrong++;
                end
            end
            if (wrong > 0)
                fail($sformatf("%0d of 64 FLASH_BUFFER words wrong after the erase cut at %0d us", wrong, cuts[c]));
            if (flash.busy_commands != ignored)
                fail($sformatf("%0d commands other than a status read reached the flash while it erased",
                               flash.busy_commands - ignored));

            start = $realtime;
            while (flash.busy && $realtime - start < 1ms)
                #5us;
        end
    endtask
