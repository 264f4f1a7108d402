// Output side of one engine as engine.sv wires it: reset copy, output rings and frame mover.
module engine_output (
    input  logic             clock,
    input  logic             reset,
    input  logic             token_valid,
    input  logic [2:0]       token_slot,
    input  logic [19:0]      token,
    input  logic             mark_valid,
    input  logic [2:0]       mark_slot,
    input  logic [1:0]       mark_kind,
    input  logic [47:0]      mark_data,
    output logic [5:0]       ring_room,
    input  logic             ring_purge,
    output logic             frame_write,
    output logic [71:0]      frame_data,
    output logic             frame_end,
    input  logic             frame_room,
    input  logic             frame_flushing,
    output logic             output_pending
);

    // RESET COPY
    logic reset_entry;
    logic rings_reset;

    always_ff @(posedge clock or posedge reset)
        if (reset) reset_entry <= 1'b1;
        else       reset_entry <= 1'b0;

    always_ff @(posedge clock or posedge reset_entry)
        if (reset_entry) rings_reset <= 1'b1;
        else             rings_reset <= 1'b0;

    // RINGS AND MOVER
    logic             flush_hold;
    logic             flush_boundary;
    logic [5:0][4:0]  frames_written;
    logic [5:0][3:0]  record_index;
    logic [5:0][20:0] records;
    logic [8:0]       read_address;
    logic [71:0]      read_entry;
    logic             release_valid;
    logic [2:0]       release_ring;
    logic [4:0]       release_entries;
    logic             release_last;
    logic [5:0][1:0]  aborts_waiting;

    output_rings rings (
        .clock, .reset(rings_reset),
        .token_valid, .token_slot, .token,
        .mark_valid, .mark_slot, .mark_kind, .mark_data, .ring_room,
        .purge(ring_purge), .frame_flushing, .flush_hold, .flush_boundary,
        .frames_written, .record_index, .records,
        .read_address, .read_entry,
        .release_valid, .release_ring, .release_entries, .release_last, .aborts_waiting
    );

    frame_mover mover (
        .clock, .reset(rings_reset),
        .flush_hold, .flush_boundary, .frames_written, .record_index, .records,
        .read_address, .read_entry,
        .release_valid, .release_ring, .release_entries, .release_last, .aborts_waiting,
        .frame_write, .frame_data, .frame_end, .frame_room, .frame_flushing, .output_pending
    );

endmodule
