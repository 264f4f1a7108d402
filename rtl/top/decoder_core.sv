// Decoder units joined together, with the pad-side signals of every interface.
module decoder_core #(
    parameter logic UPGRADE_SLOT = 1'b0
) (
    // CLOCKS AND RESETS
    input  logic        bridge_clock,
    input  logic        bridge_reset,
    input  logic        lights_reset,       // copy of bridge_reset beside the status pads
    input  logic        sdram_clock,
    input  logic        sdram_reset,
    input  logic        sdram_pad_reset,
    input  logic        engine_clock,
    input  logic        engine_reset,
    input  logic        link_clock,
    input  logic        link_reset,
    output logic        bridge_soft_reset,      // bridge-domain register levels
    output logic        sdram_soft_reset,
    output logic        engine_soft_reset,
    output logic        link_soft_reset,

    // HOST BRIDGE (bridge domain, one register stage at the pads)
    input  logic [31:0] bridge_data_in,
    input  logic        bridge_rxf_n,
    input  logic        bridge_txe_n,
    output logic [31:0] bridge_data_out,
    output logic [3:0]  bridge_be_out,
    output logic        bridge_data_oe,         // drive data and byte enables
    output logic        bridge_rd_n,
    output logic        bridge_wr_n,
    output logic        bridge_oe_n,
    output logic        bridge_siwu_n,
    output logic        bridge_reset_n,
    output logic        bridge_wakeup_n,

    // FLASH (bridge domain)
    output logic        flash_clock,
    output logic        flash_cs_n,
    output logic        flash_mosi,
    output logic        flash_wp_n,
    input  logic        flash_miso,
    output logic        reboot_n,               // drives PROGRAMN low

    // SDRAM (sdram domain, one register stage at the pads)
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [11:0] sdram_a,
    output logic [3:0]  sdram_dqm,
    output logic [31:0] sdram_dq_out,
    output logic        sdram_dq_oe,
    input  logic [31:0] sdram_dq_in,

    // LINK (link domain)
    output logic [55:0] tx_word,
    output logic [3:0]  tx_framing,
    input  logic        credit_sample,

    // STATUS (bridge domain)
    output logic [4:0]  led
);

    // RESET COPIES
    // In the engine and SDRAM domains each unit takes its own registered copy
    // of the reset, so that no single net runs from the clock block to every
    // flop of the domain. Every copy asserts with its reset and releases one
    // cycle after it, all copies of a domain in the same cycle.
    // Control samples its reset synchronously, except for the abort request
    // flop, which is safe because the copy releases on the engine clock.
    /* verilator lint_off SYNCASYNCNET */
    logic       control_reset;
    /* verilator lint_on SYNCASYNCNET */
    logic [3:0] engine_unit_reset;
    logic       engine_side_reset;          // host, SDRAM and light logic of the engine domain

    reset_copy control_reset_copy (.clock(engine_clock), .reset_in(engine_reset), .reset_out(control_reset));
    reset_copy side_reset_copy (.clock(engine_clock), .reset_in(engine_reset), .reset_out(engine_side_reset));

    for (genvar e = 0; e < 4; e++) begin : engine_reset_copies
        reset_copy copy (.clock(engine_clock), .reset_in(engine_reset), .reset_out(engine_unit_reset[e]));
    end

    // The SDRAM unit makes copies of its own, one for each of its blocks.
    logic [3:0] sdram_engine_reset;         // fetch FIFO write sides of each engine
    logic       sdram_side_reset;           // host, control and light logic of the SDRAM domain

    reset_copy sdram_side_reset_copy (.clock(sdram_clock), .reset_in(sdram_reset), .reset_out(sdram_side_reset));

    for (genvar e = 0; e < 4; e++) begin : sdram_reset_copies
        reset_copy copy (.clock(sdram_clock), .reset_in(sdram_reset), .reset_out(sdram_engine_reset[e]));
    end

    // HOST PORT
    logic        image_write_valid;
    logic        image_write_ready;
    logic [33:0] image_write_data;
    logic [9:0]  image_write_free;
    logic        sdram_event_valid;
    logic        sdram_event_ready;
    logic [35:0] sdram_event_data;
    logic        control_event_valid;
    logic        control_event_ready;
    logic [35:0] control_event_data;
    logic        memory_ready;
    logic [31:0] ring_status;
    logic [31:0] control_counters;
    logic [95:0] link_counters;
    logic [3:0]  soft_reset;
    logic        link_enable;

    host_unit #(.UPGRADE_SLOT(UPGRADE_SLOT)) host (
        .bridge_clock, .bridge_reset,
        .bridge_data_in, .bridge_rxf_n, .bridge_txe_n,
        .bridge_data_out, .bridge_be_out, .bridge_data_oe, .bridge_oe_n, .bridge_rd_n, .bridge_wr_n,
        .bridge_siwu_n, .bridge_reset_n, .bridge_wakeup_n,
        .image_write_valid, .image_write_ready, .image_write_data, .image_write_free,
        .sdram_clock, .sdram_reset(sdram_side_reset),
        .sdram_event_valid, .sdram_event_ready, .sdram_event_data, .memory_ready, .ring_status,
        .engine_clock, .engine_reset(engine_side_reset),
        .control_event_valid, .control_event_ready, .control_event_data, .control_counters,
        .link_clock, .link_reset, .link_counters,
        .soft_reset, .link_enable, .reboot_n,
        .flash_clock, .flash_clock_tristate(), .flash_cs_n, .flash_mosi, .flash_miso, .flash_wp_n
    );

    assign bridge_soft_reset = soft_reset[0];
    assign sdram_soft_reset  = soft_reset[1];
    assign engine_soft_reset = soft_reset[2];
    assign link_soft_reset   = soft_reset[3];

    // SDRAM
    logic                request_valid;
    logic                request_ready;
    logic [63:0]         request_data;
    logic                release_valid;
    logic                release_ready;
    logic [24:0]         release_base;
    logic                complete_valid;
    logic                complete_ready;
    logic [63:0]         complete_data;
    logic                control_write_valid;
    logic                control_write_ready;
    logic [35:0]         control_write_data;
    logic [9:0]          control_write_free;
    logic                engine_abort_request;
    logic                engine_abort_ack;
    logic                memory_abort_request;
    logic                memory_abort_ack;
    logic                ring_purge;
    logic [23:0]         slot_write_valid;
    logic [24*36-1:0]    slot_write_data;
    logic [23:0]         slot_write_ready;
    logic [24*10-1:0]    slot_write_free;

    sdram_unit sdram (
        .sdram_clock, .sdram_reset, .sdram_pad_reset,
        .bridge_clock, .bridge_reset,
        .image_write_valid, .image_write_ready, .image_write_data, .image_write_free,
        .event_valid(sdram_event_valid), .event_ready(sdram_event_ready), .event_data(sdram_event_data),
        .memory_ready, .ring_status,
        .engine_clock, .engine_reset(engine_side_reset),
        .request_valid, .request_ready, .request_data,
        .release_valid, .release_ready, .release_base,
        .complete_valid, .complete_ready, .complete_data,
        .slot_write_valid, .slot_write_ready, .slot_write_data, .slot_write_free,
        .control_write_valid, .control_write_ready, .control_write_data, .control_write_free,
        .engine_abort_request, .engine_abort_ack, .memory_abort_request, .memory_abort_ack,
        .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_a, .sdram_dqm,
        .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in
    );

    // CONTROL
    logic [3:0]          table_write;
    logic [3:0]          table_bank;
    logic [1:0]          table_select;
    logic [11:0]         table_address;
    logic [35:0]         table_data;
    logic [3:0]          assign_valid;
    logic [3:0]          assign_ready;
    logic [2:0]          assign_slot;
    logic                assign_bank;
    logic [2:0]          assign_tag;
    logic [15:0]         assign_segment;
    logic [6:0]          assign_gx;
    logic [6:0]          assign_gy;
    logic [1:0]          assign_plane;
    logic [3:0]          assign_first_row;
    logic [3:0]          assign_rows;
    logic [3:0]          assign_columns;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0]         assign_size;           // the engines take the size from the fetch words
    /* verilator lint_on UNUSEDSIGNAL */
    logic [3:0][5:0]     slot_busy;
    logic [3:0]          done_valid;
    logic [3:0]          done_ready;
    logic [3:0][2:0]     done_slot;
    logic [3:0]          done_bank;
    logic [3:0][2:0]     done_tag;
    logic [3:0][1:0]     done_result;
    logic [3:0][3:0]     done_code;

    // ACKNOWLEDGED SEGMENTS
    logic                acked_valid;
    logic                acked_ready;
    logic                acked_fence;
    logic [15:0]         acked_segment;
    logic [3:0]          acked_image;
    logic                fence_request;
    logic [3:0]          output_pending;

    control_unit #(.UPGRADE_SLOT(UPGRADE_SLOT)) control (
        .engine_clock, .engine_reset(control_reset), .sdram_clock, .sdram_reset(sdram_side_reset),
        .link_clock, .link_reset,
        .acked_valid, .acked_ready, .acked_fence, .acked_segment, .acked_image, .fence_request, .output_pending,
        .complete_valid, .complete_ready, .complete_data,
        .control_write_valid, .control_write_ready, .control_write_data, .control_write_free,
        .request_valid, .request_ready, .request_data,
        .release_valid, .release_ready, .release_base,
        .status_valid(control_event_valid), .status_ready(control_event_ready), .status_data(control_event_data),
        .engine_abort_request, .engine_abort_ack, .memory_abort_request, .memory_abort_ack, .ring_purge,
        .table_write, .table_bank, .table_select, .table_address, .table_data,
        .assign_valid, .assign_ready, .assign_slot, .assign_bank, .assign_tag, .assign_segment,
        .assign_gx, .assign_gy, .assign_plane, .assign_first_row, .assign_rows, .assign_columns, .assign_size,
        .slot_busy,
        .done_valid, .done_ready, .done_slot, .done_bank, .done_tag, .done_result, .done_code,
        .control_counters
    );

    // ENGINES
    logic [3:0]          frame_write;
    logic [3:0][71:0]    frame_write_data;
    logic [3:0]          frame_end;
    logic [3:0]          frame_room;
    logic [3:0]          frame_write_flushing;

    for (genvar e = 0; e < 4; e++) begin : engines
        engine #(.UPGRADE_SLOT(UPGRADE_SLOT)) engine (
            .clock(engine_clock), .reset(engine_unit_reset[e]),
            .table_write(table_write[e]), .table_bank(table_bank[e]), .table_select, .table_address, .table_data,
            .assign_valid(assign_valid[e]), .assign_ready(assign_ready[e]),
            .assign_slot, .assign_bank, .assign_tag, .assign_segment, .assign_gx, .assign_gy,
            .assign_plane, .assign_first_row, .assign_rows, .assign_columns,
            .slot_busy(slot_busy[e]),
            .done_valid(done_valid[e]), .done_ready(done_ready[e]), .done_slot(done_slot[e]),
            .done_bank(done_bank[e]), .done_tag(done_tag[e]), .done_result(done_result[e]),
            .done_code(done_code[e]),
            .sdram_clock, .sdram_reset(sdram_engine_reset[e]),
            .slot_write_valid(slot_write_valid[6*e +: 6]), .slot_write_ready(slot_write_ready[6*e +: 6]),
            .slot_write_data(slot_write_data[216*e +: 216]), .slot_write_free(slot_write_free[60*e +: 60]),
            .ring_purge,
            .frame_write(frame_write[e]), .frame_data(frame_write_data[e]), .frame_end(frame_end[e]),
            .frame_room(frame_room[e]), .frame_flushing(frame_write_flushing[e]),
            .output_pending(output_pending[e])
        );
    end

    // FRAME FIFOS
    // Each side of a FIFO takes its own reset copy, placed with the block
    // RAMs beside the link.
    logic [3:0]          frame_available;
    logic [3:0]          frame_read;
    logic [3:0][71:0]    frame_data;
    logic [3:0]          frame_flushing;
    logic [3:0]          fifo_write_reset;
    logic [3:0]          fifo_read_reset;

    for (genvar e = 0; e < 4; e++) begin : frame_fifos
        reset_copy write_reset_copy (.clock(engine_clock), .reset_in(engine_reset), .reset_out(fifo_write_reset[e]));
        reset_copy read_reset_copy (.clock(link_clock), .reset_in(link_reset), .reset_out(fifo_read_reset[e]));

        frame_fifo fifo (
            .write_clock(engine_clock), .write_reset(fifo_write_reset[e]),
            .write_valid(frame_write[e]), .write_data(frame_write_data[e]), .write_end(frame_end[e]),
            .write_room(frame_room[e]), .write_flushing(frame_write_flushing[e]),
            .read_clock(link_clock), .read_reset(fifo_read_reset[e]),
            .read_frame(frame_available[e]), .read_enable(frame_read[e]), .read_data(frame_data[e]),
            .read_flushing(frame_flushing[e])
        );
    end

    // LINK
    logic                link_trained;

    link_core link (
        .link_clock, .link_reset, .link_enable,
        .frame_available, .frame_read, .frame_data, .frame_flushing,
        .tx_word, .tx_framing, .credit_sample,
        .acked_valid, .acked_fence, .acked_segment, .acked_image, .acked_ready, .fence_request,
        .link_state(), .link_trained, .link_epoch(), .link_counters
    );

    // STATUS LIGHTS
    wire sdram_error  = sdram_event_valid && sdram_event_ready &&
                        (sdram_event_data[35:32] == 4'd2 || sdram_event_data[35:32] == 4'd3);
    wire engine_error = control_event_valid && control_event_ready &&
                        ((control_event_data[35:32] == 4'd5 && control_event_data[15:0] != '0) ||
                         control_event_data[35:32] == 4'd3);

    status_lights lights (
        .bridge_clock, .bridge_reset(lights_reset), .sdram_clock, .sdram_reset(sdram_side_reset),
        .engine_clock, .engine_reset(engine_side_reset), .link_clock, .link_reset,
        .sdram_error, .engine_error, .link_trained, .led
    );

endmodule
