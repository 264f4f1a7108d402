// Link transmitter: framer, replay buffer, sender and credit receiver in the link domain.
module link_core (
    input  logic                 link_clock,
    input  logic                 link_reset,
    input  logic                 link_enable,       // bridge-domain register level

    // OUTPUT RINGS, engine e in [e]
    input  logic [3:0][5:0]      frame_ready,
    input  logic [3:0][5:0]      flushing,
    input  logic [3:0][5:0][6:0] ring_level,
    output logic [3:0]           read_enable,
    output logic [3:0][2:0]      read_slot,
    input  logic [3:0][71:0]     read_data,

    // PADS
    output logic [55:0]          tx_word,
    output logic [3:0]           tx_framing,
    input  logic                 credit_sample,

    // ACKNOWLEDGED SEGMENTS
    output logic                 acked_valid,
    output logic [3:0]           acked_image,
    input  logic                 acked_ready,

    // STATUS
    output logic [1:0]           link_state,
    output logic                 link_trained,
    output logic [7:0]           link_epoch,
    output logic [95:0]          link_counters       // tokens sent, frames resent, retrains
);

    import link_types::*;

    // EPOCH
    // The epoch counts link-domain resets, so it has no reset of its own and
    // starts from its configuration value.
    /* verilator lint_off PROCASSINIT */
    logic [7:0] epoch = 8'd0;
    logic       reset_seen = 1'b1;
    /* verilator lint_on PROCASSINIT */

    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge link_clock) begin
        reset_seen <= link_reset;
        if (reset_seen && !link_reset)
            epoch <= epoch + 8'd1;
    end
    /* verilator lint_on SYNCASYNCNET */

    assign link_epoch = epoch;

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
        .link_clock, .link_reset, .credit_sample,
        .credit_valid, .credit_ack, .credit_free, .credit_resend, .credit_epoch
    );

    // REPLAY BUFFER
    // Slot s holds its token entries at 32 s to 32 s + 27; the header and
    // tail fields sit in a small distributed memory beside it.
    logic        replay_write;
    logic [8:0]  replay_write_address;
    logic [59:0] replay_write_data;
    logic        replay_read;
    logic [8:0]  replay_read_address;
    logic [59:0] replay_read_data;
    logic [59:0] replay_memory [512];

    always_ff @(posedge link_clock) begin
        if (replay_write)
            replay_memory[replay_write_address] <= replay_write_data;
        if (replay_read)
            replay_read_data <= replay_memory[replay_read_address];
    end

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

    link_framer framer (
        .link_clock, .link_reset,
        .frame_ready, .flushing, .ring_level, .read_enable, .read_slot, .read_data,
        .beat_seq, .build_seq, .sending, .sending_slot,
        .replay_write, .replay_write_address, .replay_write_data,
        .meta_write, .meta_write_slot, .meta_write_data, .publish
    );

    link_sender sender (
        .link_clock, .link_reset, .enable, .epoch,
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
    logic [4:0] beat_memory [16];           // beat wanted, link image number

    always_ff @(posedge link_clock)
        if (meta_write)
            beat_memory[meta_write_slot] <= {meta_write_data.kind != KIND_DATA, meta_write_data.identity[3:0]};

    wire [4:0] beat_entry = beat_memory[beat_seq[3:0]];

    always_ff @(posedge link_clock or posedge link_reset) begin
        if (link_reset) begin
            beat_seq    <= '0;
            acked_valid <= 1'b0;
            acked_image <= '0;
        end else if (acked_valid) begin
            if (acked_ready) begin
                acked_valid <= 1'b0;
                beat_seq    <= beat_seq + 8'd1;
            end
        end else if (beat_seq != ack_seq) begin
            if (beat_entry[4]) begin
                acked_valid <= 1'b1;
                acked_image <= beat_entry[3:0];
            end else begin
                beat_seq <= beat_seq + 8'd1;
            end
        end
    end

endmodule
