// Host port: bridge bus, packets, registers, status log and flash window.
module host_unit #(
    parameter int          TIMEOUT_CYCLES  = 100000,
    parameter int          POLL_LIMIT_LOG2 = 28,
    parameter logic        UPGRADE_SLOT    = 1'b0
) (
    input  logic        bridge_clock,
    input  logic        bridge_reset,

    // Bridge pins, one I/O register away
    input  logic [31:0] bridge_data_in,
    input  logic        bridge_rxf_n,
    input  logic        bridge_txe_n,
    output logic [31:0] bridge_data_out,
    output logic [3:0]  bridge_be_out,
    output logic        bridge_data_oe,
    output logic        bridge_oe_n,
    output logic        bridge_rd_n,
    output logic        bridge_wr_n,
    output logic        bridge_siwu_n,
    output logic        bridge_reset_n,
    output logic        bridge_wakeup_n,

    // Image FIFO write port (bridge domain)
    output logic        image_write_valid,
    input  logic        image_write_ready,
    output logic [33:0] image_write_data,
    input  logic [9:0]  image_write_free,

    // SDRAM domain
    input  logic        sdram_clock,
    input  logic        sdram_reset,
    input  logic        sdram_event_valid,
    output logic        sdram_event_ready,
    input  logic [35:0] sdram_event_data,
    input  logic        memory_ready,
    input  logic [31:0] ring_status,

    // Engine domain
    input  logic        engine_clock,
    input  logic        engine_reset,
    input  logic        control_event_valid,
    output logic        control_event_ready,
    input  logic [35:0] control_event_data,
    input  logic [31:0] control_counters,

    // Link domain
    input  logic        link_clock,
    input  logic        link_reset,
    input  logic [95:0] link_counters,

    // Control outputs (bridge domain)
    output logic [3:0]  soft_reset,
    output logic        link_enable,
    output logic        reboot_n,

    // Flash, clock through USRMCLK
    output logic        flash_clock,
    output logic        flash_clock_tristate,
    output logic        flash_cs_n,
    output logic        flash_mosi,
    input  logic        flash_miso,
    output logic        flash_wp_n
);

    assign bridge_be_out        = 4'hF;
    assign bridge_reset_n       = 1'b1;
    assign bridge_wakeup_n      = 1'b1;
    assign flash_clock_tristate = 1'b0;
    assign flash_wp_n           = 1'b1;

    // BRIDGE BUS
    logic        receive_valid;
    logic        receive_ready;
    logic [31:0] receive_data;
    logic        send_valid;
    logic        send_ready;
    logic [31:0] send_data;
    logic        send_last;

    host_bridge bridge (
        .clock(bridge_clock),
        .reset(bridge_reset),
        .bridge_data_in(bridge_data_in),
        .bridge_rxf_n(bridge_rxf_n),
        .bridge_txe_n(bridge_txe_n),
        .bridge_data_out(bridge_data_out),
        .bridge_data_oe(bridge_data_oe),
        .bridge_oe_n(bridge_oe_n),
        .bridge_rd_n(bridge_rd_n),
        .bridge_wr_n(bridge_wr_n),
        .bridge_siwu_n(bridge_siwu_n),
        .receive_valid(receive_valid),
        .receive_ready(receive_ready),
        .receive_data(receive_data),
        .send_valid(send_valid),
        .send_ready(send_ready),
        .send_data(send_data),
        .send_last(send_last)
    );

    // PACKETS
    logic        memory_ok;
    logic        register_valid;
    logic        register_ready;
    logic        register_write;
    logic [11:0] register_address;
    logic        register_address_load;
    logic [31:0] register_data;
    logic        response_valid;
    logic [31:0] response_data;
    logic        log_valid;
    logic        log_ready;
    logic [1:0]  log_kind;
    logic [15:0] log_number;
    logic        image_active;
    logic [15:0] image_number;
    logic [15:0] next_number;
    logic [5:0]  starts_sent;
    logic        starts_rebasing;
    logic [31:0] ring_status_seen;
    logic        ring_fresh;
    logic        count_bad_word;
    logic        count_timeout;
    logic        count_started;
    logic        count_reply_dropped;

    host_packet #(.TIMEOUT_CYCLES(TIMEOUT_CYCLES)) packet (
        .clock(bridge_clock),
        .reset(bridge_reset),
        .receive_valid(receive_valid),
        .receive_ready(receive_ready),
        .receive_data(receive_data),
        .send_valid(send_valid),
        .send_ready(send_ready),
        .send_data(send_data),
        .send_last(send_last),
        .image_write_valid(image_write_valid),
        .image_write_ready(image_write_ready),
        .image_write_data(image_write_data),
        .image_write_free(image_write_free),
        .memory_ok(memory_ok),
        .ring_starts(ring_status_seen[31:26]),
        .ring_fresh(ring_fresh),
        .register_valid(register_valid),
        .register_ready(register_ready),
        .register_write(register_write),
        .register_address(register_address),
        .register_address_load(register_address_load),
        .register_data(register_data),
        .response_valid(response_valid),
        .response_data(response_data),
        .log_valid(log_valid),
        .log_ready(log_ready),
        .log_kind(log_kind),
        .log_number(log_number),
        .image_active(image_active),
        .image_number(image_number),
        .next_number(next_number),
        .starts_sent(starts_sent),
        .starts_rebasing(starts_rebasing),
        .count_bad_word(count_bad_word),
        .count_timeout(count_timeout),
        .count_started(count_started),
        .count_reply_dropped(count_reply_dropped)
    );

    // CROSSINGS
    logic        sdram_event_out_valid;
    logic        sdram_event_out_ready;
    logic [35:0] sdram_event_out_data;
    logic        control_event_out_valid;
    logic        control_event_out_ready;
    logic [35:0] control_event_out_data;

    dc_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) sdram_event_fifo (
        .write_clock(sdram_clock),
        .write_reset(sdram_reset),
        .write_valid(sdram_event_valid),
        .write_ready(sdram_event_ready),
        .write_data(sdram_event_data),
        .write_free(),
        .write_flushing(),
        .read_clock(bridge_clock),
        .read_reset(bridge_reset),
        .read_valid(sdram_event_out_valid),
        .read_ready(sdram_event_out_ready),
        .read_data(sdram_event_out_data),
        .read_more(),
        .read_level(),
        .read_flushing()
    );

    // CONTROL EVENT INTAKE
    // The control event FIFO keeps its words through an engine-domain reset,
    // because the ring may already hold the release of an image whose done
    // event is still in the FIFO. Its write side takes the bridge-domain
    // reset instead, which configuration asserts too. The synchronizer keeps
    // the name that the crossing check gives a FIFO side's far reset.
    logic control_write_reset;

    reset_sync read_reset_sync (
        .clock(engine_clock), .reset_in(bridge_reset), .reset_out(control_write_reset));

    // Control clears its outputs with a synchronous reset, so a word that it
    // forms at the edge where the reset arrives may be torn. The port refuses
    // from the moment engine_reset asserts to the first cycle after it ends,
    // and that level reaches only intake_valid, never the FIFO's pointers,
    // so one flop decides whether the last word went in. The register moves
    // a word a cycle whenever the FIFO can take one.
    logic        control_hold;
    logic        intake_valid;
    logic        intake_ready;
    logic [35:0] intake_data;

    always_ff @(posedge engine_clock or posedge engine_reset) begin
        if (engine_reset)
            control_hold <= 1'b1;
        else
            control_hold <= 1'b0;
    end

    assign control_event_ready = !control_hold && intake_ready;

    always_ff @(posedge engine_clock or posedge control_write_reset) begin
        if (control_write_reset)
            intake_valid <= 1'b0;
        else if (control_event_valid && control_event_ready)
            intake_valid <= 1'b1;
        else if (intake_ready)
            intake_valid <= 1'b0;
    end

    always_ff @(posedge engine_clock) begin
        if (!intake_valid || intake_ready)
            intake_data <= control_event_data;
    end

    dc_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) control_event_fifo (
        .write_clock(engine_clock),
        .write_reset(control_write_reset),
        .write_valid(intake_valid),
        .write_ready(intake_ready),
        .write_data(intake_data),
        .write_free(),
        .write_flushing(),
        .read_clock(bridge_clock),
        .read_reset(bridge_reset),
        .read_valid(control_event_out_valid),
        .read_ready(control_event_out_ready),
        .read_data(control_event_out_data),
        .read_more(),
        .read_level(),
        .read_flushing()
    );

    logic        memory_ready_seen;
    logic [95:0] link_counters_seen;
    logic [31:0] control_counters_seen;

    sync_bit memory_ready_sync (
        .clock(bridge_clock), .data_in(memory_ready), .data_out(memory_ready_seen));

    counter_snapshot #(.COUNT(1)) ring_snapshot (
        .source_clock(sdram_clock),
        .source_reset(sdram_reset),
        .source_counters(ring_status),
        .destination_clock(bridge_clock),
        .destination_reset(bridge_reset),
        .destination_counters(ring_status_seen),
        .destination_fresh(ring_fresh)
    );

    counter_snapshot #(.COUNT(3)) link_snapshot (
        .source_clock(link_clock),
        .source_reset(link_reset),
        .source_counters(link_counters),
        .destination_clock(bridge_clock),
        .destination_reset(bridge_reset),
        .destination_counters(link_counters_seen),
        .destination_fresh()
    );

    counter_snapshot #(.COUNT(1)) control_snapshot (
        .source_clock(engine_clock),
        .source_reset(engine_reset),
        .source_counters(control_counters),
        .destination_clock(bridge_clock),
        .destination_reset(bridge_reset),
        .destination_counters(control_counters_seen),
        .destination_fresh()
    );

    // REGISTERS
    logic        flash_command_valid;
    logic [1:0]  flash_command_operation;
    logic [23:0] flash_command_address;
    logic        flash_busy;
    logic        flash_timed_out;
    logic [5:0]  flash_buffer_address;
    logic        flash_buffer_write;
    logic [31:0] flash_buffer_write_data;
    logic [31:0] flash_buffer_read_data;

    host_registers #(.UPGRADE_SLOT(UPGRADE_SLOT)) registers (
        .clock(bridge_clock),
        .reset(bridge_reset),
        .register_valid(register_valid),
        .register_ready(register_ready),
        .register_write(register_write),
        .register_address(register_address),
        .register_address_load(register_address_load),
        .register_address_next(receive_data[11:0]),
        .register_data(register_data),
        .response_valid(response_valid),
        .response_data(response_data),
        .log_valid(log_valid),
        .log_ready(log_ready),
        .log_kind(log_kind),
        .log_number(log_number),
        .sdram_event_valid(sdram_event_out_valid),
        .sdram_event_ready(sdram_event_out_ready),
        .sdram_event_data(sdram_event_out_data),
        .control_event_valid(control_event_out_valid),
        .control_event_ready(control_event_out_ready),
        .control_event_data(control_event_out_data),
        .image_active(image_active),
        .image_number(image_number),
        .next_number(next_number),
        .starts_sent(starts_sent),
        .starts_rebasing(starts_rebasing),
        .count_bad_word(count_bad_word),
        .count_timeout(count_timeout),
        .count_started(count_started),
        .count_reply_dropped(count_reply_dropped),
        .memory_ready(memory_ready_seen),
        .memory_ok(memory_ok),
        .ring_status(ring_status_seen),
        .link_counters(link_counters_seen),
        .control_counters(control_counters_seen),
        .flash_command_valid(flash_command_valid),
        .flash_command_operation(flash_command_operation),
        .flash_command_address(flash_command_address),
        .flash_busy(flash_busy),
        .flash_timed_out(flash_timed_out),
        .flash_buffer_address(flash_buffer_address),
        .flash_buffer_write(flash_buffer_write),
        .flash_buffer_write_data(flash_buffer_write_data),
        .flash_buffer_read_data(flash_buffer_read_data),
        .soft_reset(soft_reset),
        .link_enable(link_enable),
        .reboot_n(reboot_n)
    );

    // FLASH WINDOW
    host_flash #(.POLL_LIMIT_LOG2(POLL_LIMIT_LOG2)) flash (
        .clock(bridge_clock),
        .reset(bridge_reset),
        .command_valid(flash_command_valid),
        .command_operation(flash_command_operation),
        .command_address(flash_command_address),
        .busy(flash_busy),
        .timed_out(flash_timed_out),
        .buffer_address(flash_buffer_address),
        .buffer_write(flash_buffer_write),
        .buffer_write_data(flash_buffer_write_data),
        .buffer_read_data(flash_buffer_read_data),
        .flash_clock(flash_clock),
        .flash_cs_n(flash_cs_n),
        .flash_mosi(flash_mosi),
        .flash_miso(flash_miso)
    );

endmodule
