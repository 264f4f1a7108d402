// Six slot readers, one set of output rings and a frame mover, as one engine holds them.
module engine_io_ooc (
    input  logic                 sdram_clock,
    input  logic                 sdram_reset,
    input  logic                 engine_clock,
    input  logic                 engine_reset,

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

    // FRAME FIFO WRITE PORT
    output logic                 frame_write,
    output logic [71:0]          frame_data,
    output logic                 frame_end,
    input  logic                 frame_room,
    input  logic                 frame_flushing,
    output logic                 output_pending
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
            .start_cut     (1'b0),
            .bits          (bits[s]),
            .bits_ready    (bits_ready[s]),
            .bits_left     (bits_left[s]),
            .last_in       (last_in[s]),
            .consume       (consume[s]),
            .consume_count (consume_count[s]),
            .finish        (finish[s]),
            .idle          (idle[s]),
            .flushed       (flushed[s]),
            .flushing      ()
        );
    end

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
        .clock(engine_clock), .reset(engine_reset),
        .token_valid, .token_slot, .token, .mark_valid, .mark_slot, .mark_kind, .mark_data, .ring_room,
        .purge, .frame_flushing, .flush_hold, .flush_boundary, .frames_written, .record_index, .records,
        .read_address, .read_entry, .release_valid, .release_ring, .release_entries, .release_last,
        .aborts_waiting
    );

    frame_mover mover (
        .clock(engine_clock), .reset(engine_reset),
        .flush_hold, .flush_boundary, .frames_written, .record_index, .records, .read_address, .read_entry,
        .release_valid, .release_ring, .release_entries, .release_last, .aborts_waiting,
        .frame_write, .frame_data, .frame_end, .frame_room, .frame_flushing, .output_pending
    );

endmodule
