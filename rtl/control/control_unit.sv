// Control unit: image intake, parser, segment scheduler and table builder.
module control_unit #(
    parameter logic UPGRADE_SLOT = 1'b0
) (
    input  logic        engine_clock,
    input  logic        engine_reset,
    input  logic        sdram_clock,
    input  logic        sdram_reset,
    input  logic        link_clock,
    input  logic        link_reset,

    // COMPLETE IMAGES (SDRAM DOMAIN)
    input  logic        complete_valid,
    output logic        complete_ready,
    input  logic [63:0] complete_data,

    // CONTROL READER WORDS (SDRAM DOMAIN)
    input  logic        control_write_valid,
    output logic        control_write_ready,
    input  logic [35:0] control_write_data,
    output logic [9:0]  control_write_free,

    // ACKNOWLEDGED SEGMENTS (LINK DOMAIN)
    input  logic        acked_valid,
    output logic        acked_ready,
    input  logic        acked_fence,
    input  logic [15:0] acked_segment,
    input  logic [3:0]  acked_image,
    output logic        fence_request,          // engine domain, to the link
    input  logic [3:0]  output_pending,         // engine domain, from each engine

    // READ REQUESTS
    output logic        request_valid,
    input  logic        request_ready,
    output logic [63:0] request_data,

    // IMAGE RELEASE
    output logic        release_valid,
    input  logic        release_ready,
    output logic [24:0] release_base,

    // STATUS EVENTS
    output logic        status_valid,
    input  logic        status_ready,
    output logic [35:0] status_data,

    // RESETS ACROSS THE BOUNDARY
    output logic        engine_abort_request,
    input  logic        engine_abort_ack,       // sdram domain
    input  logic        memory_abort_request,   // sdram domain
    output logic        memory_abort_ack,
    output logic        ring_purge,             // to every engine's output rings

    // TABLE WRITES
    output logic [3:0]  table_write,
    output logic [3:0]  table_bank,
    output logic [1:0]  table_select,
    output logic [11:0] table_address,
    output logic [35:0] table_data,

    // SEGMENT ASSIGNMENT
    output logic [3:0]  assign_valid,
    input  logic [3:0]  assign_ready,
    output logic [2:0]  assign_slot,
    output logic        assign_bank,
    output logic [2:0]  assign_tag,
    output logic [15:0] assign_segment,
    output logic [6:0]  assign_gx,
    output logic [6:0]  assign_gy,
    output logic [1:0]  assign_plane,
    output logic [3:0]  assign_first_row,
    output logic [3:0]  assign_rows,
    output logic [3:0]  assign_columns,
    output logic [17:0] assign_size,
    input  logic [3:0][5:0] slot_busy,

    // SEGMENT ENDS
    input  logic [3:0]      done_valid,
    output logic [3:0]      done_ready,
    input  logic [3:0][2:0] done_slot,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]      done_bank,              // control keeps its own slot record
    input  logic [3:0][2:0] done_tag,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [3:0][1:0] done_result,
    input  logic [3:0][3:0] done_code,

    // COUNTERS
    output logic [31:0] control_counters        // segment ends with result 1 or 2
);

    // ENGINE ABORT HANDSHAKE
    // The request flop is set asynchronously, so it is high from the first
    // moment of an engine reset. Nothing is read before the handshake ends,
    // and complete images that arrive meanwhile were sent before the abort,
    // so the SDRAM side reports them aborted and they are dropped here.
    logic engine_ack_seen;

    sync_bit engine_ack_sync (
        .clock(engine_clock), .data_in(engine_abort_ack), .data_out(engine_ack_seen));

    always_ff @(posedge engine_clock or posedge engine_reset) begin
        if (engine_reset)
            engine_abort_request <= 1'b1;
        else if (engine_ack_seen)
            engine_abort_request <= 1'b0;
    end

    wire enable  = !engine_abort_request && !engine_ack_seen;
    wire discard = engine_abort_request;

    // MEMORY ABORT HANDSHAKE
    logic memory_request_seen;
    logic scheduler_ack;

    sync_bit memory_request_sync (
        .clock(engine_clock), .data_in(memory_abort_request), .data_out(memory_request_seen));

    always_ff @(posedge engine_clock or posedge engine_reset) begin
        if (engine_reset)
            memory_abort_ack <= 1'b0;
        else
            memory_abort_ack <= scheduler_ack;
    end

    // The output rings are purged for the whole memory abort. A slot facing
    // a full ring with the link stopped could otherwise never end its
    // segment, and the drain would wait for it.
    always_ff @(posedge engine_clock or posedge engine_reset) begin
        if (engine_reset)
            ring_purge <= 1'b0;
        else
            ring_purge <= memory_request_seen;
    end

    // CROSSING FIFOS
    logic        image_valid;
    logic        image_ready;
    logic [63:0] image_data;

    dc_fifo #(.WIDTH(64), .DEPTH_LOG2(4)) complete_fifo (
        .write_clock(sdram_clock), .write_reset(sdram_reset),
        .write_valid(complete_valid), .write_ready(complete_ready),
        .write_data(complete_data), .write_free(), .write_flushing(),
        .read_clock(engine_clock), .read_reset(engine_reset),
        .read_valid(image_valid), .read_ready(image_ready),
        .read_data(image_data), .read_more(), .read_level(),
        .read_flushing());

    logic        word_valid;
    logic        word_ready;
    logic [35:0] word_data;

    dc_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) fetch_fifo (
        .write_clock(sdram_clock), .write_reset(sdram_reset),
        .write_valid(control_write_valid), .write_ready(control_write_ready),
        .write_data(control_write_data), .write_free(control_write_free),
        .write_flushing(),
        .read_clock(engine_clock), .read_reset(engine_reset),
        .read_valid(word_valid), .read_ready(word_ready),
        .read_data(word_data), .read_more(), .read_level(),
        .read_flushing());

    // The read side takes a beat in every cycle, so the 16 words only have
    // to cover the pointer round trip.
    logic        acked_fifo_valid;
    logic [20:0] acked_fifo_data;
    logic        beat_valid;
    logic        beat_fence;
    logic [15:0] beat_segment;
    logic [3:0]  beat_image;

    dc_fifo #(.WIDTH(21), .DEPTH_LOG2(4)) acked_fifo (
        .write_clock(link_clock), .write_reset(link_reset),
        .write_valid(acked_valid), .write_ready(acked_ready),
        .write_data({acked_fence, acked_segment, acked_image}), .write_free(), .write_flushing(),
        .read_clock(engine_clock), .read_reset(engine_reset),
        .read_valid(acked_fifo_valid), .read_ready(1'b1),
        .read_data(acked_fifo_data), .read_more(), .read_level(),
        .read_flushing());

    always_ff @(posedge engine_clock) begin
        beat_valid <= !engine_reset && acked_fifo_valid;
        {beat_fence, beat_segment, beat_image} <= acked_fifo_data;
    end

    // LINK RESET
    // The reset is copied into a link-domain flop first, so that the net is
    // only ever an asynchronous reset. Its rising level marks every image
    // then in the list.
    logic link_reset_level;
    logic link_reset_seen;
    logic link_reset_was;
    logic link_touch;

    always_ff @(posedge link_clock or posedge link_reset) begin
        if (link_reset)
            link_reset_level <= 1'b1;
        else
            link_reset_level <= 1'b0;
    end

    sync_bit link_reset_sync (
        .clock(engine_clock), .data_in(link_reset_level), .data_out(link_reset_seen));

    always_ff @(posedge engine_clock) begin
        link_reset_was <= link_reset_seen;
        link_touch     <= !engine_reset && link_reset_seen && !link_reset_was;
    end

    // RESET COPIES
    // The parser, builder and scheduler each take a registered copy of the
    // reset, placed beside them, because one net to all three ran about 10 ns
    // across the die. The copies release together, one cycle after the rest of
    // the unit, while the engine abort request still holds every job back.
    logic parser_reset;
    logic builder_reset;
    logic scheduler_reset;

    reset_copy parser_reset_copy (.clock(engine_clock), .reset_in(engine_reset), .reset_out(parser_reset));
    reset_copy builder_reset_copy (.clock(engine_clock), .reset_in(engine_reset), .reset_out(builder_reset));
    reset_copy scheduler_reset_copy (.clock(engine_clock), .reset_in(engine_reset), .reset_out(scheduler_reset));

    // PARSER
    logic        clear;

    logic        parse_valid;
    logic        parse_ready;
    logic [2:0]  parse_tag;
    logic [24:0] parse_base;
    logic [22:0] parse_length;

    logic        parsed_valid;
    logic [2:0]  parsed_tag;
    logic [3:0]  parsed_code;
    logic [14:0] parsed_width;
    logic [1:0]  parsed_planes;
    logic [5:0]  parsed_clusters;
    logic        parsed_profile;
    logic        parsed_lz77;
    logic [13:0] parsed_section;
    logic [15:0] parsed_segments;

    logic        stage_valid;
    logic [2:0]  stage_tag;
    logic [5:0]  stage_slot;
    logic [64:0] stage_entry;

    logic        refill_valid;
    logic        refill_ready;
    logic [2:0]  refill_tag;
    logic [5:0]  refill_slot;
    logic [17:0] refill_length;
    logic [24:0] refill_address;

    logic        section_valid;
    logic        section_ready;
    logic [24:0] section_address;
    logic [17:0] section_length;
    logic        section_word_valid;
    logic [31:0] section_word_data;

    logic        reader_valid;
    logic        reader_ready;
    logic [24:0] reader_address;
    logic [17:0] reader_length;

    control_parser #(.UPGRADE_SLOT(UPGRADE_SLOT)) parser (
        .clock(engine_clock), .reset(parser_reset), .clear(clear), .enable(enable),
        .job_valid(parse_valid), .job_ready(parse_ready), .job_tag(parse_tag),
        .job_base(parse_base), .job_length(parse_length),
        .result_valid(parsed_valid), .result_tag(parsed_tag), .result_code(parsed_code),
        .result_width(parsed_width), .result_planes(parsed_planes),
        .result_clusters(parsed_clusters), .result_profile(parsed_profile), .result_lz77(parsed_lz77),
        .result_section(parsed_section), .result_segments(parsed_segments),
        .stage_valid(stage_valid), .stage_tag(stage_tag), .stage_slot(stage_slot),
        .stage_entry(stage_entry),
        .refill_valid(refill_valid), .refill_ready(refill_ready), .refill_tag(refill_tag),
        .refill_slot(refill_slot), .refill_length(refill_length), .refill_address(refill_address),
        .section_valid(section_valid), .section_ready(section_ready),
        .section_address(section_address), .section_length(section_length),
        .section_word_valid(section_word_valid), .section_word_data(section_word_data),
        .read_valid(reader_valid), .read_ready(reader_ready),
        .read_address(reader_address), .read_length(reader_length),
        .word_valid(word_valid), .word_ready(word_ready), .word_data(word_data));

    // TABLE BUILDER
    logic        build_valid;
    logic        build_ready;
    logic [2:0]  build_tag;
    logic [24:0] build_base;
    logic [13:0] build_section;
    logic [1:0]  build_planes;
    logic [5:0]  build_clusters;
    logic        build_profile;
    logic        build_lz77;
    logic [3:0]  build_link;
    logic [3:0]  build_bank;
    logic [3:0]  build_mask;
    logic        built_valid;
    logic [3:0]  built_code;
    logic        forget_valid;
    logic [2:0]  forget_tag;

    table_builder #(.UPGRADE_SLOT(UPGRADE_SLOT)) builder (
        .clock(engine_clock), .reset(builder_reset), .clear(clear),
        .start_valid(build_valid), .start_ready(build_ready), .start_tag(build_tag),
        .start_base(build_base), .start_section(build_section), .start_planes(build_planes),
        .start_clusters(build_clusters), .start_profile(build_profile), .start_lz77(build_lz77),
        .start_link(build_link),
        .start_bank(build_bank), .start_mask(build_mask),
        .finish_valid(built_valid), .finish_code(built_code),
        .forget_valid(forget_valid), .forget_tag(forget_tag),
        .read_valid(section_valid), .read_ready(section_ready),
        .read_address(section_address), .read_length(section_length),
        .word_valid(section_word_valid), .word_data(section_word_data),
        .table_write(table_write), .table_bank(table_bank), .table_select(table_select),
        .table_address(table_address), .table_data(table_data));

    // SCHEDULER
    logic        issue_valid;
    logic        issue_fire;
    logic [1:0]  issue_engine;
    logic [63:0] issue_request;
    logic [3:0]  scheduler_done_ready;

    control_scheduler #(.UPGRADE_SLOT(UPGRADE_SLOT)) scheduler (
        .clock(engine_clock), .reset(scheduler_reset), .enable(enable), .discard(discard),
        .abort_request(memory_request_seen), .abort_ack(scheduler_ack), .clear(clear),
        .complete_valid(image_valid), .complete_ready(image_ready),
        .complete_data(image_data),
        .parse_valid(parse_valid), .parse_ready(parse_ready), .parse_tag(parse_tag),
        .parse_base(parse_base), .parse_length(parse_length),
        .parsed_valid(parsed_valid), .parsed_tag(parsed_tag), .parsed_code(parsed_code),
        .parsed_width(parsed_width), .parsed_planes(parsed_planes),
        .parsed_clusters(parsed_clusters), .parsed_profile(parsed_profile), .parsed_lz77(parsed_lz77),
        .parsed_section(parsed_section), .parsed_segments(parsed_segments),
        .stage_valid(stage_valid), .stage_tag(stage_tag), .stage_slot(stage_slot),
        .stage_entry(stage_entry),
        .refill_valid(refill_valid), .refill_ready(refill_ready), .refill_tag(refill_tag),
        .refill_slot(refill_slot), .refill_length(refill_length), .refill_address(refill_address),
        .build_valid(build_valid), .build_ready(build_ready), .build_tag(build_tag),
        .build_base(build_base), .build_section(build_section), .build_planes(build_planes),
        .build_clusters(build_clusters), .build_profile(build_profile), .build_lz77(build_lz77),
        .build_link(build_link),
        .build_bank(build_bank), .build_mask(build_mask),
        .built_valid(built_valid), .built_code(built_code),
        .forget_valid(forget_valid), .forget_tag(forget_tag),
        .issue_valid(issue_valid), .issue_fire(issue_fire), .issue_engine(issue_engine),
        .issue_slot(assign_slot), .issue_bank(assign_bank), .issue_tag(assign_tag),
        .issue_segment(assign_segment), .issue_gx(assign_gx), .issue_gy(assign_gy),
        .issue_plane(assign_plane), .issue_first_row(assign_first_row), .issue_rows(assign_rows),
        .issue_columns(assign_columns), .issue_size(assign_size), .issue_request(issue_request),
        .slot_busy(slot_busy), .done_valid(done_valid), .done_ready(scheduler_done_ready),
        .done_slot(done_slot), .done_code(done_code),
        .acked_valid(beat_valid), .acked_fence(beat_fence), .acked_segment(beat_segment),
        .acked_image(beat_image), .link_touch(link_touch), .output_pending(output_pending),
        .fence_request(fence_request),
        .status_valid(status_valid), .status_ready(status_ready), .status_data(status_data),
        .release_valid(release_valid), .release_ready(release_ready), .release_base(release_base));

    assign done_ready = scheduler_reset ? 4'd0 : scheduler_done_ready;

    // SEGMENT ERROR COUNTER
    logic error_end;

    always_ff @(posedge engine_clock) begin
        if (engine_reset) begin
            error_end        <= 1'b0;
            control_counters <= '0;
        end else begin
            error_end <= 1'b0;
            for (int e = 0; e < 4; e++)
                if (done_valid[e] && done_ready[e] && (done_result[e] == 2'd1 || done_result[e] == 2'd2))
                    error_end <= 1'b1;
            if (error_end)
                control_counters <= control_counters + 32'd1;
        end
    end

    // REQUEST PORT
    // The port is held by one source until its beat moves, so neither source
    // ever sees its request withdrawn. A slot's request moves in the same
    // cycle as its assignment: each valid waits for the other side's ready.
    typedef enum logic [1:0] {PORT_IDLE, PORT_PARSER, PORT_SCHEDULER} port_t;

    port_t port_owner;

    always_ff @(posedge engine_clock) begin
        if (engine_reset || clear) begin
            port_owner <= PORT_IDLE;
        end else begin
            case (port_owner)
                PORT_IDLE:
                    if (enable && issue_valid)
                        port_owner <= PORT_SCHEDULER;
                    else if (enable && reader_valid)
                        port_owner <= PORT_PARSER;
                PORT_PARSER:
                    if (request_ready)
                        port_owner <= PORT_IDLE;
                PORT_SCHEDULER:
                    if (issue_fire)
                        port_owner <= PORT_IDLE;
                default:
                    port_owner <= PORT_IDLE;
            endcase
        end
    end

    wire scheduler_port = port_owner == PORT_SCHEDULER && !clear;

    assign issue_fire    = scheduler_port && request_ready && assign_ready[issue_engine];
    assign reader_ready  = port_owner == PORT_PARSER && request_ready;
    assign request_valid = (port_owner == PORT_PARSER)
        || (scheduler_port && assign_ready[issue_engine]);
    assign request_data  = scheduler_port ? issue_request
        : {16'd0, reader_length, reader_address, 5'd24};

    always_comb begin
        assign_valid = '0;
        assign_valid[issue_engine] = scheduler_port && request_ready;
    end

endmodule
