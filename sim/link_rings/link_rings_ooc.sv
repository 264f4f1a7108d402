// Link core with the four engines' output rings, for out-of-context place and route.
module link_rings_ooc (
    // ENGINE DOMAIN
    input  logic                  engine_clock,
    input  logic                  engine_reset,
    input  logic [3:0]            token_valid,
    input  logic [3:0][2:0]       token_slot,
    input  logic [3:0][19:0]      token,
    input  logic [3:0]            mark_valid,
    input  logic [3:0][2:0]       mark_slot,
    input  logic [3:0][1:0]       mark_kind,
    input  logic [3:0][47:0]      mark_data,
    input  logic [3:0]            purge,
    output logic [3:0][5:0]       ring_room,

    // LINK DOMAIN
    input  logic                  link_clock,
    input  logic                  link_reset,
    input  logic                  link_enable,
    output logic [55:0]           tx_word,
    output logic [3:0]            tx_framing,
    input  logic                  credit_sample,
    output logic                  acked_valid,
    output logic                  acked_fence,
    output logic [15:0]           acked_segment,
    output logic [3:0]            acked_image,
    input  logic                  acked_ready,
    input  logic                  fence_request,
    output logic [1:0]            link_state,
    output logic                  link_trained,
    output logic [7:0]            link_epoch,
    output logic [95:0]           link_counters
);

    logic [3:0][5:0]      frame_ready;
    logic [3:0][5:0]      flushing;
    logic [3:0][5:0][6:0] ring_level;
    logic [3:0]           read_enable;
    logic [3:0][2:0]      read_slot;
    logic [3:0][71:0]     read_data;

    for (genvar e = 0; e < 4; e++) begin : engines
        output_rings rings (
            .clock(engine_clock), .reset(engine_reset),
            .token_valid(token_valid[e]), .token_slot(token_slot[e]), .token(token[e]),
            .mark_valid(mark_valid[e]), .mark_slot(mark_slot[e]), .mark_kind(mark_kind[e]),
            .mark_data(mark_data[e]), .purge(purge[e]), .ring_room(ring_room[e]),
            .link_clock, .link_reset,
            .frame_ready(frame_ready[e]), .ring_level(ring_level[e]),
            .read_enable(read_enable[e]), .read_slot(read_slot[e]), .read_data(read_data[e]),
            .flushing(flushing[e])
        );
    end

    link_core link (
        .link_clock, .link_reset, .link_enable,
        .frame_ready, .flushing, .ring_level, .read_enable, .read_slot, .read_data,
        .tx_word, .tx_framing, .credit_sample,
        .acked_valid, .acked_fence, .acked_segment, .acked_image, .acked_ready, .fence_request,
        .link_state, .link_trained, .link_epoch, .link_counters
    );

endmodule
