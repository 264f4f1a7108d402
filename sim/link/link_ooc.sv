// Link core with the four frame FIFOs, for out-of-context place and route.
module link_ooc (
    // ENGINE DOMAIN
    input  logic             engine_clock,
    input  logic             engine_reset,
    input  logic [3:0]       frame_write,
    input  logic [3:0][71:0] frame_write_data,
    input  logic [3:0]       frame_end,
    output logic [3:0]       frame_room,
    output logic [3:0]       frame_write_flushing,

    // LINK DOMAIN
    input  logic             link_clock,
    input  logic             link_reset,
    input  logic             link_enable,
    output logic [55:0]      tx_word,
    output logic [3:0]       tx_framing,
    input  logic             credit_sample,
    output logic             acked_valid,
    output logic             acked_fence,
    output logic [15:0]      acked_segment,
    output logic [3:0]       acked_image,
    input  logic             acked_ready,
    input  logic             fence_request,
    output logic [1:0]       link_state,
    output logic             link_trained,
    output logic [7:0]       link_epoch,
    output logic [95:0]      link_counters
);

    logic [3:0]       frame_available;
    logic [3:0]       frame_read;
    logic [3:0][71:0] frame_data;
    logic [3:0]       frame_flushing;
    logic [3:0]       fifo_write_reset;
    logic [3:0]       fifo_read_reset;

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

    link_core link (
        .link_clock, .link_reset, .link_enable,
        .frame_available, .frame_read, .frame_data, .frame_flushing,
        .tx_word, .tx_framing, .credit_sample,
        .acked_valid, .acked_fence, .acked_segment, .acked_image, .acked_ready, .fence_request,
        .link_state, .link_trained, .link_epoch, .link_counters
    );

endmodule
