// Link transmitter: framer, replay buffer, sender and credit receiver in the link domain.
module link_core (
    input  logic                 link_clock,
    input  logic                 link_reset,
    input  logic                 link_enable,       // bridge-domain register level

    // FRAME FIFO READ SIDES, engine e in [e]
    input  logic [3:0]           frame_available,
    output logic [3:0]           frame_read,
    input  logic [3:0][71:0]     frame_data,
    input  logic [3:0]           frame_flushing,

    // PADS
    output logic [55:0]          tx_word,
    output logic [3:0]           tx_framing,
    input  logic                 credit_sample,

    // ACKNOWLEDGED SEGMENTS
    output logic                 acked_valid,
    output logic                 acked_fence,       // the beat answers a fence request
    output logic [15:0]          acked_segment,
    output logic [3:0]           acked_image,
    input  logic                 acked_ready,
    input  logic                 fence_request,     // engine-domain level

    // STATUS
    output logic [1:0]           link_state,
    output logic                 link_trained,
    output logic [7:0]           link_epoch,
    output logic [95:0]          link_counters       // tokens sent, frames resent, retrains
);

    import link_types::*;

    // EPOCH
    // The epoch outlives link-domain resets, so it has no reset of its own
    // and starts from its configuration value. It advances at a reset
    // release only if the sender has run in the current epoch. Until then
    // no frame of the epoch has been sent, so a receiver that holds it also
    // holds sequence number 0, where the sender starts again. Advancing at
    // every release would let quick resets bring the epoch round to the
    // receiver's while its expected number is elsewhere.
    /* verilator lint_off PROCASSINIT */
    logic [7:0] epoch = 8'd0;
    logic       reset_seen = 1'b1;
    logic       epoch_used = 1'b1;          // the sender has run in this epoch
    /* verilator lint_on PROCASSINIT */

    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge link_clock) begin
        reset_seen <= link_reset;
        if (reset_seen && !link_reset) begin
            if (epoch_used)
                epoch <= epoch + 8'd1;
            epoch_used <= 1'b0;
        end else if (link_trained) begin
            epoch_used <= 1'b1;
        end
    end
    /* verilator lint_on SYNCASYNCNET */

    assign link_epoch = epoch;

    // RESET COPIES
    // Each block takes its own registered copy of the link reset, placed
    // beside it, so no single reset net spans the link. The copies release
    // a cycle after link_reset, all in the same cycle, and the epoch has
    // moved by then.
    logic credit_reset;
    logic framer_reset;
    logic sender_reset;
    logic beat_reset;

    reset_copy credit_reset_copy (.clock(link_clock), .reset_in(link_reset), .reset_out(credit_reset));
    reset_copy framer_reset_copy (.clock(link_clock), .reset_in(link_reset), .reset_out(framer_reset));
    reset_copy sender_reset_copy (.clock(link_clock), .reset_in(link_reset), .reset_out(sender_reset));
    reset_copy beat_reset_copy (.clock(link_clock), .reset_in(link_reset), .reset_out(beat_reset));

    logic enable;

    sync_bit #(.WIDTH(1), .STAGES(2)) enable_sync (
        .clock(link_clock), .data_in(link_enable), .data_out(enable)
    );

    // CREDIT RECEIVER
    logic       credit_valid;
    logic [7:0] credit_ack;
    logic [4:0] credit_free;
    logic       credit_resend;
    logic [7:0] credit_epoch;

    link_credit_receiver credit_receiver (
        .link_clock, .link_reset(credit_reset), .credit_sample,
        .credit_valid, .credit_ack, .credit_free, .credit_resend, .credit_epoch
    );

    // REPLAY BUFFER
    // Slot s holds its token entries at 32 s to 32 s + 27; the header and
    // tail fields sit in a small distributed memory beside it.
    // The two block RAMs are instantiated so that their output registers
    // are used, which synthesis does not infer. Without them the data
    // leaves the block 4.3 ns after the clock. In the 36-bit mode the low
    // half leaves through port A's output, so both ports take OUTREG. The
    // read data is valid two cycles after the address, in simulation too.
    logic        replay_write;
    logic [8:0]  replay_write_address;
    logic [59:0] replay_write_data;
    logic        replay_read;
    logic [8:0]  replay_read_address;
    logic [59:0] replay_read_data;

`ifdef SYNTHESIS
    for (genvar half = 0; half < 2; half++) begin : replay_block
        wire [35:0] write_word = half == 0 ? replay_write_data[35:0] : {12'd0, replay_write_data[59:36]};
        wire [35:0] read_word;

        DP16KD #(
            .DATA_WIDTH_A(36), .DATA_WIDTH_B(36),
            .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
            .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
            .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
            .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
            .GSR("DISABLED")
        ) ram (
            .CLKA(link_clock), .WEA(1'b1), .CEA(replay_write), .OCEA(1'b1), .RSTA(1'b0),
            .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
            .ADA0(1'b1),
            .ADA1(1'b1),
            .ADA2(1'b1),
            .ADA3(1'b1),
            .ADA4(1'b0),
            .ADA5(replay_write_address[0]),
            .ADA6(replay_write_address[1]),
            .ADA7(replay_write_address[2]),
            .ADA8(replay_write_address[3]),
            .ADA9(replay_write_address[4]),
            .ADA10(replay_write_address[5]),
            .ADA11(replay_write_address[6]),
            .ADA12(replay_write_address[7]),
            .ADA13(replay_write_address[8]),
            .DIA0(write_word[0]),
            .DIA1(write_word[1]),
            .DIA2(write_word[2]),
            .DIA3(write_word[3]),
            .DIA4(write_word[4]),
            .DIA5(write_word[5]),
            .DIA6(write_word[6]),
            .DIA7(write_word[7]),
            .DIA8(write_word[8]),
            .DIA9(write_word[9]),
            .DIA10(write_word[10]),
            .DIA11(write_word[11]),
            .DIA12(write_word[12]),
            .DIA13(write_word[13]),
            .DIA14(write_word[14]),
            .DIA15(write_word[15]),
            .DIA16(write_word[16]),
            .DIA17(write_word[17]),
            .DIB0(write_word[18]),
            .DIB1(write_word[19]),
            .DIB2(write_word[20]),
            .DIB3(write_word[21]),
            .DIB4(write_word[22]),
            .DIB5(write_word[23]),
            .DIB6(write_word[24]),
            .DIB7(write_word[25]),
            .DIB8(write_word[26]),
            .DIB9(write_word[27]),
            .DIB10(write_word[28]),
            .DIB11(write_word[29]),
            .DIB12(write_word[30]),
            .DIB13(write_word[31]),
            .DIB14(write_word[32]),
            .DIB15(write_word[33]),
            .DIB16(write_word[34]),
            .DIB17(write_word[35]),
            .CLKB(link_clock), .WEB(1'b0), .CEB(replay_read), .OCEB(1'b1), .RSTB(1'b0),
            .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
            .ADB0(1'b0),
            .ADB1(1'b0),
            .ADB2(1'b0),
            .ADB3(1'b0),
            .ADB4(1'b0),
            .ADB5(replay_read_address[0]),
            .ADB6(replay_read_address[1]),
            .ADB7(replay_read_address[2]),
            .ADB8(replay_read_address[3]),
            .ADB9(replay_read_address[4]),
            .ADB10(replay_read_address[5]),
            .ADB11(replay_read_address[6]),
            .ADB12(replay_read_address[7]),
            .ADB13(replay_read_address[8]),
            .DOA0(read_word[0]),
            .DOA1(read_word[1]),
            .DOA2(read_word[2]),
            .DOA3(read_word[3]),
            .DOA4(read_word[4]),
            .DOA5(read_word[5]),
            .DOA6(read_word[6]),
            .DOA7(read_word[7]),
            .DOA8(read_word[8]),
            .DOA9(read_word[9]),
            .DOA10(read_word[10]),
            .DOA11(read_word[11]),
            .DOA12(read_word[12]),
            .DOA13(read_word[13]),
            .DOA14(read_word[14]),
            .DOA15(read_word[15]),
            .DOA16(read_word[16]),
            .DOA17(read_word[17]),
            .DOB0(read_word[18]),
            .DOB1(read_word[19]),
            .DOB2(read_word[20]),
            .DOB3(read_word[21]),
            .DOB4(read_word[22]),
            .DOB5(read_word[23]),
            .DOB6(read_word[24]),
            .DOB7(read_word[25]),
            .DOB8(read_word[26]),
            .DOB9(read_word[27]),
            .DOB10(read_word[28]),
            .DOB11(read_word[29]),
            .DOB12(read_word[30]),
            .DOB13(read_word[31]),
            .DOB14(read_word[32]),
            .DOB15(read_word[33]),
            .DOB16(read_word[34]),
            .DOB17(read_word[35])
        );

        if (half == 0) begin : low
            assign replay_read_data[35:0] = read_word;
        end else begin : high
            assign replay_read_data[59:36] = read_word[23:0];
        end
    end
`else
    logic [59:0] replay_memory [512];
    logic [59:0] replay_latch;

    always_ff @(posedge link_clock) begin
        if (replay_write)
            replay_memory[replay_write_address] <= replay_write_data;
        if (replay_read)
            replay_latch <= replay_memory[replay_read_address];
        replay_read_data <= replay_latch;
    end
`endif

    logic        meta_write;
    logic [3:0]  meta_write_slot;
    frame_meta_t meta_write_data;
    logic [3:0]  meta_slot;
    frame_meta_t meta_memory [16];

    always_ff @(posedge link_clock)
        if (meta_write)
            meta_memory[meta_write_slot] <= meta_write_data;

    // FRAMER AND SENDER
    logic       publish;
    logic [7:0] ack_seq;
    logic [7:0] beat_seq;
    logic [7:0] build_seq;
    logic       sending;
    logic [3:0] sending_slot;
    logic [1:0] builds_in_flight;
    logic       build_ending;
    logic       reset_pending;

    link_framer framer (
        .link_clock, .link_reset(framer_reset),
        .frame_available, .frame_flushing, .frame_read, .frame_data,
        .beat_seq, .build_seq, .sending, .sending_slot,
        .replay_write, .replay_write_address, .replay_write_data,
        .meta_write, .meta_write_slot, .meta_write_data, .publish,
        .builds_in_flight, .build_ending, .reset_pending
    );

    link_sender sender (
        .link_clock, .link_reset(sender_reset), .enable, .epoch,
        .credit_valid, .credit_ack, .credit_free, .credit_resend, .credit_epoch,
        .publish, .ack_seq, .build_seq, .sending, .sending_slot,
        .replay_read, .replay_read_address, .replay_read_data,
        .meta_slot, .meta(meta_memory[meta_slot]),
        .tx_word, .tx_framing,
        .link_state,
        .tokens_sent(link_counters[31:0]), .frames_resent(link_counters[63:32]), .retrains(link_counters[95:64])
    );

    assign link_trained = link_state == 2'd2;

    // ACKNOWLEDGED SEGMENTS
    // beat_seq follows ack_seq one frame at a time and stops at a last or
    // abort frame until its beat has moved. The framer counts its replay
    // window from beat_seq, so a slot is not refilled before its beat leaves.
    // A beat names its frame's segment index and link image number. A reset
    // frame names no segment and gives no beat.
    logic [20:0] beat_memory [16];          // beat wanted, segment, link image number

    always_ff @(posedge link_clock)
        if (meta_write)
            beat_memory[meta_write_slot] <= {meta_write_data.kind == KIND_LAST || meta_write_data.kind == KIND_ABORT,
                                             meta_write_data.identity[19:0]};

    // BEAT LOOKAHEAD
    // The port acts on registers only, because the sender, the beat memory
    // and the port are placed apart. ack_seq is copied beside the port, and
    // the pending test and the slot's entry are registered from beat_seq.
    // Both are then a cycle old, so after beat_seq moves the port waits a
    // cycle (beat_fresh low) and passes at most one frame every two cycles.
    // ack_seq only moves forward, and a link reset clears it together with
    // the copy and beat_seq, so an old copy can only delay a beat.
    logic [7:0]  ack_copy;
    logic        beat_pending;              // beat_seq differed from ack_copy a cycle ago
    logic        beat_fresh;                // beat_seq has not moved since that test
    logic [20:0] beat_entry;                // slot beat_seq a cycle ago

    always_ff @(posedge link_clock)
        beat_entry <= beat_memory[beat_seq[3:0]];

    // NUMBER FENCE
    // A fence request is answered by a beat of its own once every frame FIFO
    // has shown no whole frame, the framer has ended every build and reset
    // frame under way at that point, and every beat of a frame built before
    // then has moved. Builds are counted out rather than waited for to go
    // idle, because a framer under full load is never idle. Control
    // raises the request only after the segments of the numbers it fences
    // have ended long enough for their last frames to be published in the
    // FIFOs. The answer leaves through the beat port, so it reaches control
    // behind every beat that it covers.
    typedef enum logic [2:0] {
        FENCE_IDLE, FENCE_FIFOS, FENCE_FLIGHT, FENCE_SETTLE, FENCE_BEATS, FENCE_ANSWER, FENCE_DONE
    } fence_t;

    fence_t      fence_state;
    logic        fence_answering;           // fence_state is FENCE_ANSWER
    logic        fence_reached;             // beat_seq met fence_seq in FENCE_BEATS a cycle ago
    logic        fence_seen;
    logic [3:0]  fence_drained;             // FIFO seen with no whole frame
    logic        fence_all_drained;
    logic [7:0]  fence_seq;
    logic [1:0]  fence_builds;              // builds under way at the drain, not yet ended
    logic        fence_reset_frame;         // reset frame pending at the drain
    logic        fence_flight_clear;        // no counted build or reset frame left in FENCE_FLIGHT a cycle ago

    sync_bit fence_sync (.clock(link_clock), .data_in(fence_request), .data_out(fence_seen));

    always_ff @(posedge link_clock or posedge beat_reset) begin
        if (beat_reset) begin
            fence_state        <= FENCE_IDLE;
            fence_answering    <= 1'b0;
            fence_reached      <= 1'b0;
            fence_drained      <= '0;
            fence_all_drained  <= 1'b0;
            fence_seq          <= '0;
            fence_builds       <= '0;
            fence_reset_frame  <= 1'b0;
            fence_flight_clear <= 1'b0;
        end else begin
            fence_all_drained  <= fence_drained == '1;
            fence_flight_clear <= fence_state == FENCE_FLIGHT && fence_builds == 2'd0 && !fence_reset_frame;
            fence_reached      <= fence_state == FENCE_BEATS && beat_seq == fence_seq;
            // A request withdrawn by an engine-domain reset ends the run, so
            // an answer never covers frames built after that reset.
            if (!fence_seen && (fence_state == FENCE_FIFOS || fence_state == FENCE_FLIGHT
                                || fence_state == FENCE_SETTLE || fence_state == FENCE_BEATS))
                fence_state <= FENCE_IDLE;
            else case (fence_state)
                FENCE_IDLE: if (fence_seen) begin
                    fence_drained     <= '0;
                    fence_all_drained <= 1'b0;
                    fence_state       <= FENCE_FIFOS;
                end
                FENCE_FIFOS: begin
                    fence_drained     <= fence_drained | ~frame_available;
                    fence_builds      <= builds_in_flight - 2'(build_ending);
                    fence_reset_frame <= reset_pending;
                    if (fence_all_drained)
                        fence_state <= FENCE_FLIGHT;
                end
                // The counts only fall in this state, so a clear test a
                // cycle old still holds.
                FENCE_FLIGHT: begin
                    if (build_ending && fence_builds != 2'd0)
                        fence_builds <= fence_builds - 2'd1;
                    fence_reset_frame <= fence_reset_frame && reset_pending;
                    if (fence_flight_clear)
                        fence_state <= FENCE_SETTLE;
                end
                FENCE_SETTLE: begin
                    fence_seq   <= build_seq;
                    fence_state <= FENCE_BEATS;
                end
                // beat_seq never moves back, so a match seen a cycle ago
                // still means every frame before fence_seq has been passed.
                FENCE_BEATS: if (fence_reached) begin
                    fence_state     <= FENCE_ANSWER;
                    fence_answering <= 1'b1;
                end
                FENCE_ANSWER: if (acked_valid && acked_ready && acked_fence) begin
                    fence_state     <= FENCE_DONE;
                    fence_answering <= 1'b0;
                end
                FENCE_DONE: if (!fence_seen)
                    fence_state <= FENCE_IDLE;
                default: begin
                    fence_state     <= FENCE_IDLE;
                    fence_answering <= 1'b0;
                end
            endcase
        end
    end

    // BEAT PORT
    always_ff @(posedge link_clock or posedge beat_reset) begin
        if (beat_reset) begin
            beat_seq      <= '0;
            ack_copy      <= '0;
            beat_pending  <= 1'b0;
            beat_fresh    <= 1'b0;
            acked_valid   <= 1'b0;
            acked_fence   <= 1'b0;
            acked_segment <= '0;
            acked_image   <= '0;
        end else begin
            ack_copy     <= ack_seq;
            beat_pending <= beat_seq != ack_copy;
            beat_fresh   <= 1'b1;

            if (acked_valid) begin
                if (acked_ready) begin
                    acked_valid <= 1'b0;
                    if (!acked_fence) begin
                        beat_seq   <= beat_seq + 8'd1;
                        beat_fresh <= 1'b0;
                    end
                end
            end else if (fence_answering) begin
                acked_valid <= 1'b1;
                acked_fence <= 1'b1;
            end else if (beat_fresh && beat_pending) begin
                acked_fence <= 1'b0;
                if (beat_entry[20]) begin
                    acked_valid   <= 1'b1;
                    acked_segment <= beat_entry[19:4];
                    acked_image   <= beat_entry[3:0];
                end else begin
                    beat_seq   <= beat_seq + 8'd1;
                    beat_fresh <= 1'b0;
                end
            end
        end
    end

endmodule
