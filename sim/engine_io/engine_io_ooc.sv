// Six slot readers and one set of output rings, as one engine holds them.
module engine_io_ooc (
    input  logic                 sdram_clock,
    input  logic                 sdram_reset,
    input  logic                 engine_clock,
    input  logic                 engine_reset,
    input  logic                 link_clock,
    input  logic                 link_reset,

    // FETCH FIFO WRITE PORTS
    input  logic [5:0]           write_valid,
    output logic [5:0]           write_ready,
    input  logic [5:0][35:0]     write_data,
    output logic [5:0][9:0]      write_free,

    // READERS
    input  logic [5:0]           start,
    output logic [5:0][32:0]     bits,
    output logic [5:0]           bits_ready,
    output logic [5:0][6:0]      bits_left,
    output logic [5:0]           last_in,
    input  logic [5:0]           consume,
    input  logic [5:0][5:0]      consume_count,
    input  logic [5:0]           finish,
    output logic [5:0]           idle,
    output logic [5:0]           flushed,

    // RINGS
    input  logic                 token_valid,
    input  logic [2:0]           token_slot,
    input  logic [19:0]          token,
    input  logic                 mark_valid,
    input  logic [2:0]           mark_slot,
    input  logic [1:0]           mark_kind,
    input  logic [47:0]          mark_data,
    input  logic                 purge,
    output logic [5:0]           ring_room,
    output logic [5:0]           frame_ready,
    output logic [5:0][6:0]      ring_level,
    input  logic                 read_enable,
    input  logic [2:0]           read_slot,
    output logic [71:0]          read_data,
    output logic [5:0]           flushing
);

    for (genvar s = 0; s < 6; s++) begin : slot
        slot_reader reader (
            .write_clock   (sdram_clock),
            .write_reset   (sdram_reset),
            .write_valid   (write_valid[s]),
            .write_ready   (write_ready[s]),
            .write_data    (write_data[s]),
            .write_free    (write_free[s]),
            .clock         (engine_clock),
            .reset         (engine_reset),
            .start         (start[s]),
            .bits          (bits[s]),
            .bits_ready    (bits_ready[s]),
            .bits_left     (bits_left[s]),
            .last_in       (last_in[s]),
            .consume       (consume[s]),
            .consume_count (consume_count[s]),
            .finish        (finish[s]),
            .idle          (idle[s]),
            .flushed       (flushed[s])
        );
    end

    output_rings rings (
        .clock       (engine_clock),
        .reset       (engine_reset),
        .token_valid (token_valid),
        .token_slot  (token_slot),
        .token       (token),
        .mark_valid  (mark_valid),
        .mark_slot   (mark_slot),
        .mark_kind   (mark_kind),
        .mark_data   (mark_data),
        .purge       (purge),
        .ring_room   (ring_room),
        .link_clock  (link_clock),
        .link_reset  (link_reset),
        .frame_ready (frame_ready),
        .ring_level  (ring_level),
        .read_enable (read_enable),
        .read_slot   (read_slot),
        .read_data   (read_data),
        .flushing    (flushing)
    );

endmodule
