// SDRAM unit: codestream ring, 25 burst readers and the SDR SDRAM controller.
module sdram_unit #(
    parameter int CAS_LATENCY      = 3,
    parameter int CAPTURE_CYCLES   = 2,
    parameter int T_RCD            = 2,
    parameter int T_RP             = 2,
    parameter int T_RAS            = 5,
    parameter int T_RC             = 7,
    parameter int T_WR             = 2,
    parameter int T_RFC            = 7,
    parameter int INIT_CYCLES      = 20000,
    parameter int REFRESH_INTERVAL = 1500
) (
    input  logic            sdram_clock,
    input  logic            sdram_reset,
    input  logic            sdram_pad_reset,    // reset of the top level's SDRAM pin registers

    // Image FIFO write side (bridge domain)
    input  logic            bridge_clock,
    input  logic            bridge_reset,
    input  logic            image_write_valid,
    output logic            image_write_ready,
    input  logic [33:0]     image_write_data,
    output logic [9:0]      image_write_free,

    // Status events and ring state (sdram domain)
    output logic            event_valid,
    input  logic            event_ready,
    output logic [35:0]     event_data,
    output logic            memory_ready,
    output logic [31:0]     ring_status,

    // Engine domain sources
    input  logic            engine_clock,
    input  logic            engine_reset,
    input  logic            request_valid,
    output logic            request_ready,
    input  logic [63:0]     request_data,
    input  logic            release_valid,
    output logic            release_ready,
    input  logic [24:0]     release_base,

    // Complete images (sdram domain)
    output logic            complete_valid,
    input  logic            complete_ready,
    output logic [63:0]     complete_data,

    // Fetch FIFO write ports (sdram domain). Ready is low only while a FIFO
    // flushes, when its reader is cancelled and its words are dropped anyway.
    output logic [23:0]     slot_write_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [23:0]     slot_write_ready,
    output logic [24*36-1:0] slot_write_data,
    input  logic [24*10-1:0] slot_write_free,
    output logic            control_write_valid,
    input  logic            control_write_ready,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [35:0]     control_write_data,
    input  logic [9:0]      control_write_free,

    // Abort handshakes
    input  logic            engine_abort_request,
    output logic            engine_abort_ack,
    output logic            memory_abort_request,
    input  logic            memory_abort_ack,

    // SDRAM pins, through the top level's I/O registers
    output logic            sdram_cke,
    output logic            sdram_cs_n,
    output logic            sdram_ras_n,
    output logic            sdram_cas_n,
    output logic            sdram_we_n,
    output logic [1:0]      sdram_ba,
    output logic [11:0]     sdram_a,
    output logic [3:0]      sdram_dqm,
    output logic [31:0]     sdram_dq_out,
    output logic            sdram_dq_oe,
    input  logic [31:0]     sdram_dq_in
);

    // RESET COPIES
    // The ring and controller sit along the pins and the readers and fetch
    // registers spread towards the engines, so each block takes its reset
    // from a copy of its own, placed beside it.
    logic crossing_reset;
    logic ring_reset;
    logic readers_reset;
    // The controller's pin registers sample their reset synchronously, which
    // is safe because the copy releases on the sdram clock.
    /* verilator lint_off SYNCASYNCNET */
    logic controller_reset;
    /* verilator lint_on SYNCASYNCNET */

    reset_copy crossing_reset_copy (.clock(sdram_clock), .reset_in(sdram_reset), .reset_out(crossing_reset));
    reset_copy ring_reset_copy (.clock(sdram_clock), .reset_in(sdram_reset), .reset_out(ring_reset));
    reset_copy readers_reset_copy (.clock(sdram_clock), .reset_in(sdram_reset), .reset_out(readers_reset));
    reset_copy controller_reset_copy (.clock(sdram_clock), .reset_in(sdram_reset), .reset_out(controller_reset));

    // CROSSINGS
    logic        image_valid;
    logic        image_ready;
    logic [33:0] image_data;

    dc_fifo #(.WIDTH(34), .DEPTH_LOG2(9)) image_fifo (
        .write_clock(bridge_clock),
        .write_reset(bridge_reset),
        .write_valid(image_write_valid),
        .write_ready(image_write_ready),
        .write_data(image_write_data),
        .write_free(image_write_free),
        .write_flushing(),
        .read_clock(sdram_clock),
        .read_reset(crossing_reset),
        .read_valid(image_valid),
        .read_ready(image_ready),
        .read_data(image_data),
        .read_more(),
        .read_level(),
        .read_flushing()
    );

    logic        queue_request_valid;
    logic        queue_request_ready;
    logic [63:0] queue_request_data;

    dc_fifo #(.WIDTH(64), .DEPTH_LOG2(4)) request_fifo (
        .write_clock(engine_clock),
        .write_reset(engine_reset),
        .write_valid(request_valid),
        .write_ready(request_ready),
        .write_data(request_data),
        .write_free(),
        .write_flushing(),
        .read_clock(sdram_clock),
        .read_reset(crossing_reset),
        .read_valid(queue_request_valid),
        .read_ready(queue_request_ready),
        .read_data(queue_request_data),
        .read_more(),
        .read_level(),
        .read_flushing()
    );

    logic        ring_release_valid;
    logic        ring_release_ready;
    logic [24:0] ring_release_base;

    handshake #(.WIDTH(25)) release_crossing (
        .source_clock(engine_clock),
        .source_reset(engine_reset),
        .source_valid(release_valid),
        .source_ready(release_ready),
        .source_data(release_base),
        .destination_clock(sdram_clock),
        .destination_reset(crossing_reset),
        .destination_valid(ring_release_valid),
        .destination_ready(ring_release_ready),
        .destination_data(ring_release_base)
    );

    logic engine_abort_seen;
    logic memory_abort_ack_seen;

    sync_bit engine_abort_sync (
        .clock(sdram_clock), .data_in(engine_abort_request), .data_out(engine_abort_seen));
    sync_bit memory_ack_sync (
        .clock(sdram_clock), .data_in(memory_abort_ack), .data_out(memory_abort_ack_seen));

    // RING
    logic [31:0] gather_data;
    logic        gather_pop;
    logic        writer_valid;
    logic [22:0] writer_address;
    logic [5:0]  writer_words;
    logic        writer_grant;
    logic        init_done;
    logic        controller_busy;
    logic        cancel;
    logic        intake_enable;
    logic        burst_valid;
    logic        burst_ready;
    logic        burst_write;

    sdram_ring ring (
        .clock(sdram_clock),
        .reset(ring_reset),
        .fifo_valid(image_valid),
        .fifo_ready(image_ready),
        .fifo_data(image_data),
        .gather_data(gather_data),
        .gather_pop(gather_pop),
        .writer_valid(writer_valid),
        .writer_address(writer_address),
        .writer_words(writer_words),
        .writer_grant(writer_grant),
        .complete_valid(complete_valid),
        .complete_ready(complete_ready),
        .complete_data(complete_data),
        .release_valid(ring_release_valid),
        .release_ready(ring_release_ready),
        .release_base(ring_release_base),
        .event_valid(event_valid),
        .event_ready(event_ready),
        .event_data(event_data),
        .engine_abort_request(engine_abort_seen),
        .engine_abort_ack(engine_abort_ack),
        .memory_abort_request(memory_abort_request),
        .memory_abort_ack(memory_abort_ack_seen),
        .init_done(init_done),
        .controller_busy(controller_busy),
        .read_burst_pending(burst_valid && !burst_write),
        .cancel_readers(cancel),
        .intake_enable(intake_enable),
        .memory_ready(memory_ready),
        .ring_status(ring_status)
    );

    // READERS
    logic [22:0] burst_address;
    logic [5:0]  burst_words;
    logic [4:0]  burst_reader;
    logic        burst_last;
    logic [1:0]  burst_last_bytes;
    logic        read_valid;
    logic [4:0]  read_reader;
    logic [35:0] read_word;
    logic        read_burst_end;

    // Landings wait for the two fetch registers, the FIFO's free count and
    // the readers' own copy of it.
    sdram_readers #(.LANDING_DELAY(4)) readers (
        .clock(sdram_clock),
        .reset(readers_reset),
        .request_valid(queue_request_valid),
        .request_ready(queue_request_ready),
        .request_data(queue_request_data),
        .intake_enable(intake_enable),
        .cancel(cancel),
        .fifo_free({control_write_free, slot_write_free}),
        .writer_valid(writer_valid),
        .writer_address(writer_address),
        .writer_words(writer_words),
        .writer_grant(writer_grant),
        .burst_valid(burst_valid),
        .burst_ready(burst_ready),
        .burst_write(burst_write),
        .burst_address(burst_address),
        .burst_words(burst_words),
        .burst_reader(burst_reader),
        .burst_last(burst_last),
        .burst_last_bytes(burst_last_bytes),
        .landed_valid(read_burst_end),
        .landed_reader(read_reader)
    );

    // CONTROLLER
    sdram_controller #(
        .CAS_LATENCY(CAS_LATENCY),
        .CAPTURE_CYCLES(CAPTURE_CYCLES),
        .T_RCD(T_RCD),
        .T_RP(T_RP),
        .T_RAS(T_RAS),
        .T_RC(T_RC),
        .T_WR(T_WR),
        .T_RFC(T_RFC),
        .INIT_CYCLES(INIT_CYCLES),
        .REFRESH_INTERVAL(REFRESH_INTERVAL)
    ) controller (
        .clock(sdram_clock),
        .reset(controller_reset),
        .pad_reset(sdram_pad_reset),
        .burst_valid(burst_valid),
        .burst_ready(burst_ready),
        .burst_write(burst_write),
        .burst_address(burst_address),
        .burst_words(burst_words),
        .burst_reader(burst_reader),
        .burst_last(burst_last),
        .burst_last_bytes(burst_last_bytes),
        .write_data(gather_data),
        .write_pop(gather_pop),
        .cancel(cancel),
        .read_valid(read_valid),
        .read_reader(read_reader),
        .read_word(read_word),
        .read_burst_end(read_burst_end),
        .init_done(init_done),
        .busy(controller_busy),
        .sdram_cke(sdram_cke),
        .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n),
        .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba),
        .sdram_a(sdram_a),
        .sdram_dqm(sdram_dqm),
        .sdram_dq_out(sdram_dq_out),
        .sdram_dq_oe(sdram_dq_oe),
        .sdram_dq_in(sdram_dq_in)
    );

    // FETCH FIFO WRITES
    // Each engine's six FIFOs and control's FIFO take the word through their
    // own two registers, so that the copies can sit along the way to FIFOs in
    // four quarters of the die. A group's first register loads only for its
    // own readers, which keeps synthesis from merging the five copies.
    //
    // A word that meets a flushing FIFO is dropped, which only happens while
    // its reader is cancelled.
    localparam int GROUPS = 5;                  // four engines, then control

    logic [24:0]             fetch_valid;
    logic [GROUPS-1:0][35:0] fetch_word;
    logic [24:0]             write_valid;
    logic [GROUPS-1:0][35:0] write_word;

    always_ff @(posedge sdram_clock or posedge readers_reset) begin
        if (readers_reset)
            fetch_valid <= '0;
        else
            for (int r = 0; r < 25; r++)
                fetch_valid[r] <= read_valid && !cancel && read_reader == 5'(r);
    end

    // write_valid has no reset, to keep the unit's reset net from following
    // the copies across the die. It clears at the first edge of a reset, when
    // the FIFOs' write sides are already held in their own resets.
    always_ff @(posedge sdram_clock) begin
        for (int g = 0; g < GROUPS; g++)
            if (read_valid && read_reader >= 5'(6 * g) && read_reader < 5'(6 * g + 6))
                fetch_word[g] <= read_word;
        write_valid <= fetch_valid;
        write_word  <= fetch_word;
    end

    assign slot_write_valid    = write_valid[23:0];
    assign control_write_valid = write_valid[24];
    assign control_write_data  = write_word[4];

    always_comb begin
        for (int s = 0; s < 24; s++)
            slot_write_data[36*s +: 36] = write_word[s / 6];
    end

endmodule
