// Self-checking top-level testbench of the decoder card.
module tb_top #(
    parameter bit UPGRADE_SLOT = 1'b0       // set with -GUPGRADE_SLOT=1 for the upgrade build
);

    import sim_link::*;
    import sim_cases::*;

    // REGISTERS
    localparam logic [11:0] IDENT            = 12'h000;
    localparam logic [11:0] VERSION          = 12'h001;
    localparam logic [11:0] CONTROL          = 12'h002;
    localparam logic [11:0] KEY              = 12'h003;
    localparam logic [11:0] PORT_STATUS      = 12'h004;
    localparam logic [11:0] NEXT_IMAGE       = 12'h005;
    localparam logic [11:0] FREE_SPACE       = 12'h006;
    localparam logic [11:0] IMAGES_STARTED   = 12'h010;
    localparam logic [11:0] IMAGES_STORED    = 12'h011;
    localparam logic [11:0] IMAGES_DECODED   = 12'h012;
    localparam logic [11:0] IMAGES_REFUSED   = 12'h013;
    localparam logic [11:0] IMAGES_ABORTED   = 12'h014;
    localparam logic [11:0] BAD_WORDS        = 12'h015;
    localparam logic [11:0] PACKET_TIMEOUTS  = 12'h016;
    localparam logic [11:0] PROTECTED_REFUSED = 12'h017;
    localparam logic [11:0] FLASH_REFUSED    = 12'h018;
    localparam logic [11:0] REPLIES_DROPPED  = 12'h019;
    localparam logic [11:0] TOKENS_SENT      = 12'h020;
    localparam logic [11:0] FRAMES_RESENT    = 12'h021;
    localparam logic [11:0] RETRAINS         = 12'h022;
    localparam logic [11:0] SEGMENT_ERRORS   = 12'h023;
    localparam logic [11:0] FLASH_ADDRESS    = 12'h030;
    localparam logic [11:0] FLASH_COMMAND    = 12'h031;
    localparam logic [11:0] FLASH_BUFFER     = 12'h100;
    localparam logic [11:0] LOG_STATE        = 12'h400;
    localparam logic [31:0] KEY_WORD         = 32'h4B45_593A;
    localparam logic [31:0] LINK_ENABLE      = 32'h100;

    localparam int STATE_DONE    = 4;
    localparam int STATE_REFUSED = 5;
    localparam int STATE_ABORTED = 6;

    // BOARD
    logic        board_clock = 1'b0;
    logic        board_reset_n = 1'b0;
    wire         program_n;
    logic [4:0]  led;
    logic [13:0] link_data_p;
    logic        link_clock_p;
    logic        link_framing_p;
    logic        credit_p;
    logic        sdram_clk;
    logic        sdram_cke;
    logic        sdram_cs_n;
    logic        sdram_ras_n;
    logic        sdram_cas_n;
    logic        sdram_we_n;
    logic [1:0]  sdram_ba;
    logic [11:0] sdram_a;
    logic [3:0]  sdram_dqm;
    wire  [31:0] sdram_dq;
    logic        bridge_clk;
    wire  [31:0] bridge_data;
    wire  [3:0]  bridge_be;
    logic        bridge_rxf_n;
    logic        bridge_txe_n;
    logic        bridge_rd_n;
    logic        bridge_wr_n;
    logic        bridge_oe_n;
    logic        bridge_siwu_n;
    logic        bridge_reset_n;
    wire         bridge_wakeup_n;
    logic        flash_cs_n;
    logic        flash_mosi;
    logic        flash_wp_n;
    logic        flash_miso;

    pullup (program_n);

    // The oscillator drifts by up to 250 ppm on a slow sine, at another
    // rate than the bridge clock, so every crossing sees the phases move.
    real oscillator_ppm = 250;

    initial forever begin
        #(20ns * (1.0 + oscillator_ppm * 1.0e-6 * $sin(6.283185307 * $realtime / 130us)));
        board_clock = !board_clock;
    end

`ifdef NETLIST
    diskos_top dut (.*);
`else
    diskos_top #(.UPGRADE_SLOT(UPGRADE_SLOT)) dut (.*);
`endif

    bridge_host host (
        .clock(bridge_clk), .data(bridge_data), .byte_enable(bridge_be), .rxf_n(bridge_rxf_n),
        .txe_n(bridge_txe_n), .rd_n(bridge_rd_n), .wr_n(bridge_wr_n), .oe_n(bridge_oe_n),
        .siwu_n(bridge_siwu_n), .reset_n(bridge_reset_n), .wakeup_n(bridge_wakeup_n)
    );

    sdram_model memory (
        .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
        .we_n(sdram_we_n), .ba(sdram_ba), .a({1'b0, sdram_a}), .dqm(sdram_dqm), .dq(sdram_dq)
    );

    link_receiver receiver (
        .data_pad(link_data_p), .clock_pad(link_clock_p), .framing_pad(link_framing_p), .credit_pad(credit_p)
    );

    spi_flash flash (
        .clock(dut.flash_clock_out.MCLK), .cs_n(flash_cs_n), .mosi(flash_mosi), .wp_n(flash_wp_n),
        .miso(flash_miso)
    );

    // BOOKKEEPING
    scoreboard   board;
    string       case_directory;
    string       case_list;
    int          next_host_number;
    int          failures;
    realtime     last_progress;
    longint      progress_mark;

    initial begin
        board = new;
        failures = 0;
        last_progress = 0;
        progress_mark = 0;
        if (!$value$plusargs("cases=%s", case_directory))
            case_directory = "tests/cases";
        if (!$value$plusargs("list=%s", case_list))
            case_list = "cases.list";
    end

    function automatic void fail(input string message);
        failures++;
        $display("ERROR tb_top: %s at %0t", message, $realtime);
    endfunction

    // Received segments go to the scoreboard as they arrive.
    // +fault=unreceived loses the first one, to show the done check failing.
    // +fault=frame_count expects one frame more per segment than is sent.
    string fault;
    bit    lose_next_segment;

    initial begin
        if (!$value$plusargs("fault=%s", fault))
            fault = "";
        lose_next_segment = fault == "unreceived";
    end

    // +fault=late_abort_twice hands each late abort frame over twice.
    always @(posedge bridge_clk)
        while (receiver.finished.size() > 0)
            if (lose_next_segment) begin
                void'(receiver.finished.pop_front());
                lose_next_segment = 0;
            end else begin
                segment_record record;
                int late;
                record = receiver.finished.pop_front();
                late = board.late_aborts;
                board.take(record);
                if (fault == "late_abort_twice" && board.late_aborts != late)
                    board.take(record);
            end

    // WATCHDOG
    // Work is pending while an image lacks segments or the host has words
    // queued. With work pending, something must move every 2 ms. Rate runs
    // count only the host's words in and the tokens out, against their own
    // limit, and keep the longest wait for their report.
    realtime watchdog_limit = 2ms;
    bit      watchdog_bytes_tokens = 0;
    realtime longest_wait = 0;

    always @(posedge bridge_clk) begin
        longint mark;
        mark = receiver.tokens_received + host.words_to_card;
        if (!watchdog_bytes_tokens)
            mark += host.words_from_card + receiver.frames_good;
        if (mark != progress_mark || (board.all_complete() && host.to_card.size() == 0)) begin
            if ($realtime - last_progress > longest_wait)
                longest_wait = $realtime - last_progress;
            progress_mark = mark;
            last_progress = $realtime;
        end else if ($realtime - last_progress > watchdog_limit) begin
            if (watchdog_bytes_tokens)
                fail($sformatf("neither bytes in nor tokens out for %0.1f ms with work pending: the card hangs",
                               watchdog_limit / 1ms));
            else
                fail($sformatf("no progress for %0t with work pending: the card hangs", watchdog_limit));
            finish_test();
        end
    end

    // A planted stall stops the engine clock at +stall=MS milliseconds, to
    // show the watchdog firing.
`ifndef NETLIST
    initial begin
        real stall_ms;
        if ($value$plusargs("stall=%f", stall_ms)) begin
            #(stall_ms * 1ms);
            force dut.engine_clock = 1'b0;
            $display("tb_top: engine clock stopped at %0t (+stall)", $realtime);
        end
    end
`endif

    // PORTS IN RESET
    // A port accepts nothing while the logic behind it is in reset: the
    // bridge strobes and the SDRAM command pins stay idle.
`ifndef NETLIST
    always @(posedge bridge_clk)
        if (dut.bridge_reset && (!bridge_rd_n || !bridge_wr_n || !bridge_oe_n))
            fail("bridge strobe active while the bridge domain is in reset");

    // The controller parks the part during its reset, so PRECHARGE ALL may
    // appear. The commands that were in the controller's and the pads'
    // registers when the reset came still reach the pins, at the first two
    // SDRAM clock edges of the reset.
    int sdram_reset_edges = 0;

    always @(posedge sdram_clk) begin
        if (dut.sdram_reset && sdram_reset_edges >= 2 && !sdram_cs_n &&
            !({sdram_ras_n, sdram_cas_n, sdram_we_n} == 3'b010 && sdram_a[10]))
            fail("SDRAM command other than PRECHARGE ALL while the SDRAM domain is in reset");
        sdram_reset_edges = dut.sdram_reset ? sdram_reset_edges + 1 : 0;
    end
`endif

    // ROWS OPEN THROUGH A RESET
    // The model checks the tRAS maximum only at a PRECHARGE. This one also
    // catches a row that stays open past it while the part sees nothing.
    realtime ras_limit = 100us;
    int      rows_open_at_sdram_reset = 0;

`ifndef NETLIST
    initial if (fault == "ras")
        ras_limit = 2us;

    always @(posedge dut.sdram_reset)
        rows_open_at_sdram_reset += $countones(memory.bank_open);
`endif

    realtime ras_reported [4] = '{default: -1};

    always @(posedge sdram_clk)
        for (int b = 0; b < 4; b++)
            if (memory.bank_open[b] && $realtime - memory.active_time[b] > ras_limit
                    && ras_reported[b] != memory.active_time[b]) begin
                fail($sformatf("bank %0d row open for over %0t", b, ras_limit));
                ras_reported[b] = memory.active_time[b];
            end

    // LINK RESET
    // The link goes idle at once in its reset, so a frame on the line is cut.
    // The receiver drops a frame cut within 1 us of the reset without an error.
`ifndef NETLIST
    always @(posedge dut.link_reset)
        receiver.cut_allowed_until = $realtime + 1us;
`endif

    // SLOT OCCUPANCY
    // The most engine slots that held a segment at once, from the engines'
    // own busy flags, so a test can show that all 24 were in use together.
    int most_slots_busy = 0;
    int slots_busy_now = 0;

`ifndef NETLIST
    always @(posedge dut.engine_clock) begin
        int busy;
        busy = $countones(dut.core.slot_busy);
        slots_busy_now = busy;
        if (busy > most_slots_busy)
            most_slots_busy = busy;
    end
`endif

    // LOST TURNS
    // Every engine cycle gives one slot its turn in stage 5 of the loop. The
    // turns that leave no token are counted by cause between the first and
    // the last token that any engine writes, and the link cycles by what the
    // sender does, so that a rate run can say where its missing tokens went.
    // An empty slot is put down to the scheduler when its engine has a ready
    // bank with segments to hand out, to the table load when one of its banks
    // is loading, to a load not yet started when a ready image with segments
    // left is missing from its banks, and otherwise to the lack of an image.
    typedef enum int {
        TURN_TOKEN, TURN_LZ77, TURN_SEGMENT_EDGES, TURN_RING_FULL, TURN_FETCH_START, TURN_FETCH_RUN, TURN_ABORTED,
        TURN_EMPTY_STAGED, TURN_EMPTY_UNSTAGED, TURN_EMPTY_LOADING, TURN_EMPTY_BUILDER, TURN_EMPTY_BANKS,
        TURN_EMPTY_IMAGE, TURN_CAUSES
    } turn_cause_t;

    typedef enum int {
        LINK_SENDING, LINK_NOTHING_BUILT, LINK_CREDITS, LINK_OTHER, LINK_CAUSES
    } link_cause_t;

    longint cycles_now = 1;

    longint turn_count [4][TURN_CAUSES];
    longint turn_kept  [4][TURN_CAUSES];    // at the last token so far
    longint turn_assigned [4][TURN_CAUSES]; // at the last assignment so far
    longint link_count [LINK_CAUSES];
    longint link_kept  [LINK_CAUSES];
    bit     turns_open;
    longint slot_gap_sum;                   // cycles from a slot's end beat to its next assignment
    longint slot_gap_count;
    longint slot_start_sum;                 // cycles from an assignment to its first turn taken
    longint slot_start_count;
    realtime slot_word_sum;                 // from an assignment to its first word in the slot's FIFO
    longint  slot_word_count;
    realtime read_phase_sum [3];            // assignment to queue, queue to first burst, burst to first word
    longint  read_phase_count [3];
    realtime reader_assigned [24];
    realtime reader_queued [24];
    realtime reader_granted [24];
    bit      reader_queue_due [24];
    bit      reader_grant_due [24];

    task automatic clear_turns();
        foreach (turn_count[e, c])
            turn_count[e][c] = 0;
        foreach (link_count[c])
            link_count[c] = 0;
        turn_kept  = turn_count;
        turn_assigned = turn_count;
        link_kept  = link_count;
        turns_open = 0;
        slot_gap_sum = 0;
        slot_gap_count = 0;
        slot_start_sum = 0;
        slot_start_count = 0;
        slot_word_sum = 0;
        slot_word_count = 0;
        foreach (read_phase_sum[i]) begin
            read_phase_sum[i] = 0;
            read_phase_count[i] = 0;
        end
    endtask

    task automatic print_turns(input string selection);
        longint total;
        longint cause_total;
        string  names [TURN_CAUSES] = '{"token", "LZ77 distance or length symbol", "segment start or end",
            "output ring full", "fetch FIFO short, segment start", "fetch FIFO short, in a segment", "aborted segment",
            "empty slot, entry staged", "empty slot, entry not staged", "empty slot, table load",
            "empty slot, next load, builder busy", "empty slot, next load not started", "empty slot, no image"};
        string  link_names [LINK_CAUSES] = '{"sending a frame", "no frame built", "frame built, no credit",
            "other (acknowledgement, start)"};
        total = 0;
        foreach (turn_kept[e, c])
            total += turn_kept[e][c];
        for (int c = 0; c < TURN_CAUSES; c++) begin
            cause_total = 0;
            for (int e = 0; e < 4; e++)
                cause_total += turn_kept[e][c];
            $display("TURNS %s: %-34s %10d turns %6.2f%% %6.1f M/s (engines %0d %0d %0d %0d)", selection,
                     names[c], cause_total, 100.0 * cause_total / total, 360.0 * cause_total / total,
                     turn_kept[0][c], turn_kept[1][c], turn_kept[2][c], turn_kept[3][c]);
        end
        cause_total = 0;
        for (int e = 0; e < 4; e++)
            cause_total += turn_assigned[e][TURN_EMPTY_IMAGE];
        $display("TURNS %s: %0d of the empty-slot turns with no image come before the last assignment", selection,
                 cause_total);
        total = 0;
        foreach (link_kept[c])
            total += link_kept[c];
        for (int c = 0; c < LINK_CAUSES; c++)
            $display("LINK %s: %-34s %10d cycles %6.2f%%", selection, link_names[c], link_kept[c],
                     100.0 * link_kept[c] / total);
        $display("SLOTS %s: %0d assignments %0.1f cycles after the slot's end beat, %0d starts %0.1f cycles after the assignment",
                 selection, slot_gap_count, real'(slot_gap_sum) / slot_gap_count, slot_start_count,
                 real'(slot_start_sum) / slot_start_count);
        $display("SLOTS %s: %0d first words in the slot's fetch FIFO %0.1f ns after the assignment", selection,
                 slot_word_count, slot_word_sum / slot_word_count / 1ns);
        $display("SLOTS %s: first read queued in the SDRAM unit %0.1f ns after the assignment, its first burst granted %0.1f ns later, its first word in the FIFO %0.1f ns after the grant",
                 selection, read_phase_sum[0] / read_phase_count[0] / 1ns, read_phase_sum[1] / read_phase_count[1] / 1ns,
                 read_phase_sum[2] / read_phase_count[2] / 1ns);
    endtask

`ifndef NETLIST
    always @(posedge dut.engine_clock)
        cycles_now <= cycles_now + 1;

    always @(posedge dut.sdram_clock) begin
        if (dut.core.sdram.readers.request_valid && dut.core.sdram.readers.request_ready) begin
            automatic int reader = dut.core.sdram.readers.request_data[4:0];
            if (reader < 24 && reader_queue_due[reader]) begin
                reader_queue_due[reader] = 0;
                reader_grant_due[reader] = 1;
                reader_queued[reader] = $realtime;
                if (turns_open) begin
                    read_phase_sum[0] += $realtime - reader_assigned[reader];
                    read_phase_count[0]++;
                end
            end
        end
        if (dut.core.sdram.burst_valid && dut.core.sdram.burst_ready && !dut.core.sdram.burst_write) begin
            automatic int reader = dut.core.sdram.burst_reader;
            if (reader < 24 && reader_grant_due[reader]) begin
                reader_grant_due[reader] = 0;
                reader_granted[reader] = $realtime;
                if (turns_open) begin
                    read_phase_sum[1] += $realtime - reader_queued[reader];
                    read_phase_count[1]++;
                end
            end
        end
    end

    for (genvar e = 0; e < 4; e++) begin : turn_probe
        longint  ended_at [6];
        longint  assigned_at [6];
        realtime assigned_time [6];
        bit      word_due [6];

        always @(posedge dut.sdram_clock)
            for (int s = 0; s < 6; s++)
                if (word_due[s] && dut.core.engines[e].engine.slot_write_valid[s]
                        && dut.core.engines[e].engine.slot_write_ready[s]) begin
                    word_due[s] = 0;
                    if (turns_open) begin
                        slot_word_sum += $realtime - assigned_time[s];
                        slot_word_count++;
                        if (!reader_grant_due[6 * e + s] && reader_granted[6 * e + s] > assigned_time[s]) begin
                            read_phase_sum[2] += $realtime - reader_granted[6 * e + s];
                            read_phase_count[2]++;
                        end
                    end
                end

        always @(posedge dut.engine_clock) begin
            if (turns_open && dut.core.engines[e].engine.done_valid && dut.core.engines[e].engine.done_ready)
                ended_at[dut.core.engines[e].engine.done_slot] = cycles_now;
            if (dut.core.engines[e].engine.assign_valid && dut.core.engines[e].engine.assign_ready) begin
                if (turns_open && ended_at[dut.core.engines[e].engine.assign_slot] > 0) begin
                    slot_gap_sum += cycles_now - ended_at[dut.core.engines[e].engine.assign_slot];
                    slot_gap_count++;
                end
                assigned_at[dut.core.engines[e].engine.assign_slot] = cycles_now;
                if (turns_open)
                    turn_assigned = turn_count;
                assigned_time[dut.core.engines[e].engine.assign_slot] = $realtime;
                word_due[dut.core.engines[e].engine.assign_slot] = 1;
                reader_assigned[6 * e + dut.core.engines[e].engine.assign_slot] = $realtime;
                reader_queue_due[6 * e + dut.core.engines[e].engine.assign_slot] = 1;
            end
            if (turns_open && dut.core.engines[e].engine.loop.info5.turn == 3'd1
                    && dut.core.engines[e].engine.loop.ready5 && assigned_at[dut.core.engines[e].engine.loop.state5.slot] > 0) begin
                slot_start_sum += cycles_now - assigned_at[dut.core.engines[e].engine.loop.state5.slot];
                slot_start_count++;
                assigned_at[dut.core.engines[e].engine.loop.state5.slot] = 0;
            end
        end

        always @(posedge dut.engine_clock) begin
            automatic turn_cause_t cause;
            automatic logic [2:0]  kind  = dut.core.engines[e].engine.loop.info5.turn;
            automatic bit          ready_work = 0;
            automatic bit          staged     = 0;
            automatic bit          loading    = 0;
            automatic bit          missing    = 0;      // a ready image with segments left is in no bank here
            for (int b = 0; b < 2; b++) begin
                automatic logic [2:0] tag = dut.core.control.scheduler.bank_tag[e][b];
                if (dut.core.control.scheduler.bank_state[e][b] == 2'd2 && dut.core.control.scheduler.waiting_flag[tag]) begin
                    ready_work = 1;
                    if (dut.core.control.scheduler.has_staged[tag])
                        staged = 1;
                end
                if (dut.core.control.scheduler.bank_state[e][b] == 2'd1)
                    loading = 1;
            end
            for (int t = 0; t < 8; t++) begin
                automatic bit held = 0;
                for (int b = 0; b < 2; b++)
                    if (dut.core.control.scheduler.bank_state[e][b] != 2'd0 && dut.core.control.scheduler.bank_tag[e][b] == 3'(t))
                        held = 1;
                if (dut.core.control.scheduler.image_state[t] == 3'd3 && dut.core.control.scheduler.waiting_flag[t] && !held)
                    missing = 1;
            end
            if (kind == 3'd0)
                cause = ready_work ? (staged ? TURN_EMPTY_STAGED : TURN_EMPTY_UNSTAGED)
                      : loading ? TURN_EMPTY_LOADING
                      : !missing ? TURN_EMPTY_IMAGE
                      : dut.core.control.build_ready ? TURN_EMPTY_BANKS : TURN_EMPTY_BUILDER;
            else if (dut.core.engines[e].engine.loop.flushed5)
                cause = TURN_ABORTED;
            else if (!dut.core.engines[e].engine.loop.room5)
                cause = TURN_RING_FULL;
            else if (kind == 3'd1 && !dut.core.engines[e].engine.loop.bits_ready5)
                cause = TURN_FETCH_START;
            else if (kind == 3'd2 && !dut.core.engines[e].engine.loop.bits_ready5)
                cause = TURN_FETCH_RUN;
            else if (kind == 3'd1 || kind == 3'd4)
                cause = TURN_SEGMENT_EDGES;
            else if (dut.core.engines[e].engine.loop.value_turn)
                cause = TURN_TOKEN;
            else
                cause = TURN_LZ77;
            if (dut.engine_reset)
                turns_open = 0;
            else if (turns_open || dut.core.engines[e].engine.loop.token_valid) begin
                if (!turns_open) begin
                    clear_turns();
                    turns_open = 1;
                end
                turn_count[e][cause]++;
                if (dut.core.engines[e].engine.loop.token_valid) begin
                    turn_kept = turn_count;
                    link_kept = link_count;
                end
            end
        end
    end

    always @(posedge dut.link_clock) begin
        automatic link_cause_t cause;
        if (dut.core.link.sender.a_busy)
            cause = LINK_SENDING;
        else if (dut.core.link.sender.send_seq == dut.core.link.sender.build_seq)
            cause = LINK_NOTHING_BUILT;
        else if (dut.core.link.sender.state == 2'd2 && !dut.core.link.sender.room)
            cause = LINK_CREDITS;
        else
            cause = LINK_OTHER;
        if (turns_open)
            link_count[cause]++;
    end
`endif

    // FIRST ACCESS AFTER A RESET
    // Cycles from the end of each domain reset to its first transfer, which
    // the reset tests print to show how soon after the reset traffic resumed.
`ifndef NETLIST
    int engine_since = -1;
    int bridge_since = -1;
    int sdram_since = -1;

    always @(posedge dut.engine_clock) begin
        if (dut.engine_reset)
            engine_since = 0;
        else if (engine_since >= 0) begin
            engine_since++;
            if (|(dut.core.assign_valid & dut.core.assign_ready)) begin
                $display("tb_top: first segment assigned %0d engine cycles after the engine reset at %0t",
                         engine_since, $realtime);
                engine_since = -1;
            end
        end
    end

    always @(posedge bridge_clk) begin
        if (dut.bridge_reset)
            bridge_since = 0;
        else if (bridge_since >= 0) begin
            bridge_since++;
            if (!bridge_rd_n && !bridge_rxf_n) begin
                $display("tb_top: first bridge word %0d bridge cycles after the bridge reset at %0t", bridge_since,
                         $realtime);
                bridge_since = -1;
            end
        end
    end

    always @(posedge dut.sdram_clock) begin
        if (dut.sdram_reset)
            sdram_since = 0;
        else if (sdram_since >= 0) begin
            sdram_since++;
            if (!sdram_cs_n && !sdram_cas_n) begin
                $display("tb_top: first SDRAM read or write %0d cycles after the SDRAM reset at %0t", sdram_since,
                         $realtime);
                sdram_since = -1;
            end
        end
    end
`endif

    // HEARTBEAT
    initial forever begin
        #100us;
        $display("tb_top: %0t, %0d tokens received, %0d words in, %0d of %0d images done", $realtime,
                 receiver.tokens_received, host.words_to_card, board.done.size(), board.pending.size());
    end

    // REGISTER ACCESS
    // Every read of a done log entry also reads its mask and puts both to
    // the scoreboard. The mask is read second, because it can only gain bits.
    task automatic read_register(input logic [11:0] address, output logic [31:0] value);
        logic [31:0] mask;
        host.register_read(address, value);
        if (address >= LOG_STATE && address < LOG_STATE + 12'h200 && !address[0] && value[18:16] == 3'd4) begin
            host.register_read(address + 12'd1, mask);
            board.check_done(value, mask);
        end
    endtask

    task automatic write_protected(input logic [11:0] address, input logic [31:0] value);
        host.register_write(KEY, KEY_WORD);
        host.register_write(address, value);
    endtask

    function automatic int log_state(input logic [31:0] value);
        return int'(value[18:16]);
    endfunction

    // IMAGES
    // Data packets have random lengths, and a register read sometimes goes
    // between them, as a host may do.
    int packet_limit = 256;
    int read_between_percent = 10;
    bit full_packets = 0;            // every data packet but the last holds packet_limit words

    task automatic send_words(input logic [31:0] words [$], input int length_bytes,
                              input int stop_after_words = -1);
        int position;
        logic [31:0] scratch;
        host.image_start(length_bytes);
        position = 0;
        while (position < words.size()) begin
            logic [31:0] packet [$];
            int count;
            count = full_packets ? packet_limit : $urandom_range(packet_limit < 16 ? packet_limit : 16, packet_limit);
            if (count > words.size() - position)
                count = words.size() - position;
            for (int w = 0; w < count; w++)
                packet.push_back(words[position + w]);
            if (stop_after_words >= 0 && position + count > stop_after_words) begin
                // The header promises the whole packet and only part of it follows.
                host.raw_word({16'hA55A, 4'd2, 3'd0, 9'(count)});
                for (int w = 0; w < stop_after_words - position; w++)
                    host.raw_word(packet[w]);
                return;
            end
            host.image_data(packet);
            position += count;
            if ($urandom_range(99) < read_between_percent)
                host.register_read_request(FREE_SPACE);
            while (host.to_card.size() > 2048)
                @(posedge bridge_clk);
        end
    endtask

    task automatic send_image(input string codestream, input string tokens, input string name,
                              input bit lenient = 0, output expected_image image);
        logic [31:0] words [$];
        int bytes;
        load_codestream(codestream, words, bytes);
        image = load_expected(tokens, name);
        image.host_number = next_host_number;
        image.lenient = lenient;
        image.bytes = bytes;
        image.sent_time = $realtime;
        // A planted fault shows that the scoreboard can fail.
        if ($test$plusargs("plant") && next_host_number == 0 && image.segments.size() > 0)
            image.segments[0].tokens[0] ^= 20'h1;
        next_host_number++;
        board.expect_image(image);
        send_words(words, bytes);
    endtask

    // CASE LIST
    typedef struct {
        string name;
        string codestream;
        string tokens;
    } listed_t;

    listed_t listed [$];

    task automatic read_case_list(input string selection);
        int file;
        string name;
        int index;
        string codestream;
        string tokens;
        int size;
        file = $fopen({case_directory, "/", case_list}, "r");
        if (file == 0)
            $fatal(1, "cannot open %s/%s", case_directory, case_list);
        while ($fscanf(file, "%s %d %s %s %d", name, index, codestream, tokens, size) == 5) begin
            listed_t entry;
            if (selection != "" && !selected(name, selection))
                continue;
            entry.name = $sformatf("%s/%0d", name, index);
            entry.codestream = {case_directory, "/", codestream};
            entry.tokens = {case_directory, "/", tokens};
            listed.push_back(entry);
        end
        $fclose(file);
        if (listed.size() == 0)
            $fatal(1, "no case selected by '%s'", selection);
    endtask

    function automatic bit selected(input string name, input string selection);
        string item;
        item = "";
        for (int i = 0; i <= selection.len(); i++)
            if (i == selection.len() || selection[i] == ",") begin
                if (item == name)
                    return 1;
                item = "";
            end else
                item = {item, selection[i]};
        return 0;
    endfunction

    // WAITING AND STATUS
    task automatic wait_images(input realtime limit);
        realtime start;
        start = $realtime;
        while (!board.all_complete() && $realtime - start < limit)
            #10us;
        if (!board.all_complete())
            fail($sformatf("images incomplete after %0t", limit));
    endtask

    // The log keeps 256 entries, so only the last 256 images are checked.
    task automatic check_log(input expected_image image);
        logic [31:0] state;
        logic [31:0] mask;
        int expected_state;
        realtime start;
        start = $realtime;
        do begin
            read_register(LOG_STATE + 12'(2 * (image.host_number % 256)), state);
            if (log_state(state) >= STATE_DONE || $realtime - start > 200us)
                break;
            #5us;
        end while (1);
        read_register(LOG_STATE + 12'(2 * (image.host_number % 256)) + 12'd1, mask);
        if (state[15:0] != 16'(image.host_number))
            fail($sformatf("%s: log entry holds image %0d, expected %0d", image.name, state[15:0], image.host_number));
        expected_state = STATE_DONE;
        if (image.lenient) begin
            if (log_state(state) != STATE_DONE && log_state(state) != STATE_ABORTED
                    && log_state(state) != STATE_REFUSED)
                fail($sformatf("%s: log state %0d", image.name, log_state(state)));
        end else if (log_state(state) != expected_state || mask[15:0] != 16'(image.mask))
            fail($sformatf("%s: log state %0d mask %04x, expected state %0d mask %04x", image.name,
                           log_state(state), mask[15:0], expected_state, image.mask));
    endtask

    task automatic check_logs();
        int first;
        first = board.pending.size() > 256 ? board.pending.size() - 256 : 0;
        for (int i = first; i < board.pending.size(); i++)
            check_log(board.pending[i]);
    endtask

    // START-UP
    task automatic start_card();
        logic [31:0] value;
        realtime start;
        #1us;
        board_reset_n = 1'b1;
        start = $realtime;
        do begin
            #20us;
            read_register(PORT_STATUS, value);
        end while (!value[0] && $realtime - start < 1ms);
        if (!value[0])
            fail("SDRAM side not ready 1 ms after reset");
        read_register(IDENT, value);
        if (value != 32'h534E_4144)
            fail($sformatf("IDENT reads %08x", value));
        read_register(NEXT_IMAGE, value);
        next_host_number = value[15:0];
    endtask

    // RESETS
    task automatic domain_reset(input int bit_index, input realtime length);
        logic [31:0] value;
        write_protected(CONTROL, LINK_ENABLE | (32'h1 << bit_index));
        host.wait_sent();

        // The bridge reset is a 16-cycle pulse that clears CONTROL itself. A
        // read is queued while it lasts, so the card finds a word waiting in
        // the first cycle after the reset. The read waits for the reset to
        // begin, because the CONTROL write can take longer than a fixed count
        // of cycles to work through the port, and a read header taken before
        // the reset is lost with it.
        if (bit_index == 0) begin
`ifndef NETLIST
            for (int c = 0; c < 1000 && !dut.bridge_reset; c++)
                @(posedge bridge_clk);
            if (!dut.bridge_reset)
                fail("no bridge reset 1,000 cycles after the CONTROL write");
`else
            repeat (6) @(posedge bridge_clk);
`endif
            host.forget_replies();
            read_register(IDENT, value);
            if (value != 32'h534E_4144)
                fail($sformatf("IDENT reads %08x in the first access after a bridge reset", value));
            #(length);
        end else begin
            #(length);
            write_protected(CONTROL, LINK_ENABLE);
        end
        host.wait_sent();
    endtask

    // TESTS
    `include "tb_tests.svh"

    // END
    // On a failure the card's own view of the images goes to the log.
    task automatic report_status();
        logic [31:0] value;
        int first;
        read_register(PORT_STATUS, value);
        $display("tb_top: PORT_STATUS %08x", value);
        for (logic [11:0] address = IMAGES_STARTED; address <= 12'h019; address++) begin
            read_register(address, value);
            $display("tb_top: register %03x reads %0d", address, value);
        end
        read_register(TOKENS_SENT, value);
        $display("tb_top: TOKENS_SENT %0d", value);
        // From two images before the first incomplete one, up to 40 images
        first = board.pending.size();
        foreach (board.pending[i])
            if (!board.complete(board.pending[i]) && i < first)
                first = i;
        first = first > 2 ? first - 2 : 0;
        for (int i = first; i < board.pending.size() && i < first + 40; i++) begin
            logic [31:0] state;
            read_register(LOG_STATE + 12'(2 * (board.pending[i].host_number % 256)), state);
            read_register(LOG_STATE + 12'(2 * (board.pending[i].host_number % 256)) + 12'd1, value);
            $display("tb_top: %s: image %0d, log state %0d, flags %b, mask %04x, %0d of %0d segments, link number %0d",
                     board.pending[i].name, state[15:0], log_state(state), state[21:19], value[15:0],
                     board.pending[i].received, board.pending[i].segments.size(), board.pending[i].link_number);
        end
    endtask

    // OPEN SEGMENTS AT THE END
    // Every segment whose first frame reached the receiver ends with its last
    // frame, an abort frame, a reset frame or a new epoch, so none may stay
    // open once the images are in. Frames of cut images may still be on
    // their way, so the check waits a while before it fails.
    task automatic check_no_open_segments(input string where, input realtime limit = 500us);
        realtime start;
        start = $realtime;
        while (receiver.open_segment_count() != 0 && $realtime - start < limit)
            #5us;
        void'(receiver.check_no_open_segments(where));
    endtask

    bit finishing = 0;

    task automatic finish_test();
        if (finishing)
            return;
        finishing = 1;
        if (failures == 0 && board.all_complete())
            check_no_open_segments({"end of ", test_name});
        if (!board.all_complete() || failures != 0 || board.errors != 0)
            report_status();
        board.final_check();
        if (flash.busy_commands != 0)
            fail($sformatf("%0d flash commands other than a status read reached the part while it was busy",
                           flash.busy_commands));
        failures += board.errors + memory.errors + receiver.errors + host.errors + flash.errors;
        $display("tb_top: %0d segments and %0d tokens matched, %0d images", board.segments_matched,
                 board.tokens_matched, board.pending.size());
        $display("tb_top: receiver %0d tokens in %0t", receiver.tokens_received,
                 receiver.last_token_time - receiver.first_token_time);
        $display("tb_top: at most %0d of 24 slots busy at once", most_slots_busy);
        if (board.late_aborts > 0)
            $display("tb_top: %0d abort frames of cut segments arrived after the receiver had ended them",
                     board.late_aborts);
        if (failures == 0)
            $display("PASS tb_top %s", test_name);
        else
            $display("FAIL tb_top %s: %0d errors", test_name, failures);
        $finish;
    endtask

    string test_name;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "cases";
        receiver.drain_time = 60ns;
        board.frame_count_fault = $test$plusargs("fault=frame_count");
        for (int l = 0; l < 15; l++)
            receiver.lane_skew[l] = real'($urandom_range(800)) * 1ps - 400ps;
        run_test(test_name);
        finish_test();
    end

endmodule
