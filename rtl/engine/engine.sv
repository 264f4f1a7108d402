// One entropy engine: six slot readers, the decode loop, its tables, the output rings and the frame mover.
module engine #(
    parameter logic UPGRADE_SLOT = 1'b0
) (
    // ENGINE DOMAIN
    input  logic                clock,
    input  logic                reset,

    input  logic                table_write,
    input  logic                table_bank,
    input  logic [1:0]          table_select,
    input  logic [11:0]         table_address,
    input  logic [35:0]         table_data,

    input  logic                assign_valid,
    output logic                assign_ready,
    input  logic [2:0]          assign_slot,
    input  logic                assign_bank,
    input  logic [2:0]          assign_tag,
    input  logic [15:0]         assign_segment,
    input  logic [6:0]          assign_gx,
    input  logic [6:0]          assign_gy,
    input  logic [1:0]          assign_plane,
    input  logic [3:0]          assign_first_row,
    input  logic [3:0]          assign_rows,
    input  logic [3:0]          assign_columns,
    output logic [5:0]          slot_busy,

    output logic                done_valid,
    input  logic                done_ready,
    output logic [2:0]          done_slot,
    output logic                done_bank,
    output logic [2:0]          done_tag,
    output logic [1:0]          done_result,
    output logic [3:0]          done_code,

    // SDRAM DOMAIN
    input  logic                sdram_clock,
    input  logic                sdram_reset,
    input  logic [5:0]          slot_write_valid,
    output logic [5:0]          slot_write_ready,
    input  logic [5:0][35:0]    slot_write_data,
    output logic [5:0][9:0]     slot_write_free,

    // OUTPUT
    input  logic                ring_purge,
    output logic                frame_write,
    output logic [71:0]         frame_data,
    output logic                frame_end,
    input  logic                frame_room,
    input  logic                frame_flushing,
    output logic                output_pending
);

    // RESET COPIES
    // The engine-domain reset enters through one register and each block
    // takes its own copy, so no reset net leaves the engine's own area. The
    // copies assert with the reset and all release two cycles after it.
    logic       reset_entry;
    logic       port_reset;
    logic       loop_reset;
    logic       tables_reset;
    logic       rings_reset;
    logic [5:0] reader_reset;

    always_ff @(posedge clock or posedge reset) begin
        if (reset)
            reset_entry <= 1'b1;
        else
            reset_entry <= 1'b0;
    end

    // keep stops Yosys from merging the equal copies back into one
    (* keep *)
    always_ff @(posedge clock or posedge reset_entry) begin
        if (reset_entry)
            {port_reset, loop_reset, tables_reset, rings_reset, reader_reset} <= '1;
        else
            {port_reset, loop_reset, tables_reset, rings_reset, reader_reset} <= '0;
    end

    // TABLE WRITE REGISTER
    // Not reset: a write in flight across a reset goes to a bank that control
    // reloads before its next use, and a write in the first cycles after the
    // reset still lands.
    logic        table_write_in;
    logic        table_bank_in;
    logic [1:0]  table_select_in;
    logic [11:0] table_address_in;
    logic [35:0] table_data_in;

    always_ff @(posedge clock) begin
        table_write_in   <= table_write;
        table_bank_in    <= table_bank;
        table_select_in  <= table_select;
        table_address_in <= table_address;
        table_data_in    <= table_data;
    end

    // ASSIGNMENT REGISTER SLICE
    // Two entries, so assign_ready is a register and the slice still takes a
    // beat every cycle. The held entry moves to its slot's next register once
    // that register is empty, and only waits here behind a third entry for
    // one slot.
    typedef struct packed {
        logic [2:0]  slot;
        logic        bank;
        logic [2:0]  tag;
        logic [15:0] segment;
        logic [6:0]  gx;
        logic [6:0]  gy;
        logic [1:0]  plane;
        logic [3:0]  first_row;
        logic [3:0]  rows;
        logic [3:0]  columns;
    } assignment_t;

    assignment_t incoming, held, spare;
    logic        held_valid, spare_valid;
    logic [5:0]  held_slot, spare_slot;     // one-hot copies of held.slot and spare.slot
    logic        held_cut, spare_cut;       // a flush of the slot's FIFO was seen while the entry waited
    logic [5:0]  loop_free;
    logic [5:0]  loop_busy;
    logic [5:0]  reader_flushing;
    logic [5:0]  next_valid;

    assign incoming = {assign_slot, assign_bank, assign_tag, assign_segment, assign_gx, assign_gy,
                       assign_plane, assign_first_row, assign_rows, assign_columns};

    wire assign_take = assign_valid && assign_ready;
    wire held_stays  = held_valid && (next_valid & held_slot) != 6'd0;

    always_ff @(posedge clock or posedge port_reset) begin
        if (port_reset) begin
            held_valid   <= 1'b0;
            spare_valid  <= 1'b0;
            assign_ready <= 1'b0;
        end else begin
            if (!held_stays)
                held_valid <= spare_valid || assign_take;
            spare_valid  <= held_stays && (spare_valid || assign_take);
            assign_ready <= !(held_stays && (spare_valid || assign_take));
        end
    end

    always_ff @(posedge clock) begin
        if (!held_stays) begin
            held      <= spare_valid ? spare : incoming;
            held_slot <= spare_valid ? spare_slot : 6'd1 << assign_slot;
            held_cut  <= spare_valid ? spare_cut || (reader_flushing & spare_slot) != 6'd0
                                     : reader_flushing[assign_slot];
        end else begin
            held_cut  <= held_cut || (reader_flushing & held_slot) != 6'd0;
        end
        if (!spare_valid) begin
            spare      <= incoming;
            spare_slot <= 6'd1 << assign_slot;
            spare_cut  <= reader_flushing[assign_slot];
        end else begin
            spare_cut  <= spare_cut || (reader_flushing & spare_slot) != 6'd0;
        end
    end

    // NEXT ASSIGNMENT PER SLOT
    // Each slot keeps one entry for the segment after the one it decodes, so
    // that its read and its first words are ready when the slot frees. A
    // flush of the slot's FIFO while the entry waits has cancelled that read,
    // so the entry starts cut and its segment ends aborted at once.
    assignment_t next_entry [6];
    logic [5:0]  next_cut;
    assignment_t offer_next;
    logic        offer_cut_next;

    // OFFER TO THE LOOP
    // The offer is chosen from registers a cycle ahead, among the next
    // entries whose slot the loop's free register shows. A free bit falls
    // only at an accept of its own slot or two cycles later at the reader's
    // start, and the slot offered is left out of the next choice, so a slot
    // still shows free when its offer reaches the loop.
    assignment_t offer;
    logic        offer_valid;
    logic [5:0]  offer_slot;                // one-hot copy of offer.slot
    logic        offer_cut;
    logic [5:0]  start_cut;                 // with the loop's start of each reader

    wire  [5:0]  offer_taken = offer_valid ? offer_slot & loop_free : 6'd0;
    wire  [5:0]  candidates  = next_valid & loop_free & ~(offer_valid ? offer_slot : 6'd0);
    wire  [5:0]  choice      = candidates & (~candidates + 6'd1);

    always_ff @(posedge clock or posedge port_reset) begin
        if (port_reset) begin
            next_valid  <= '0;
            offer_valid <= 1'b0;
            start_cut   <= '0;
        end else begin
            next_valid  <= (next_valid & ~offer_taken) | (held_valid && !held_stays ? held_slot : 6'd0);
            offer_valid <= candidates != 6'd0;
            start_cut   <= (offer_cut || (reader_flushing & offer_slot) != 6'd0) ? offer_taken : 6'd0;
        end
    end

    always_ff @(posedge clock) begin
        for (int s = 0; s < 6; s++) begin
            if (held_valid && !held_stays && held_slot[s]) begin
                next_entry[s] <= held;
                next_cut[s]   <= held_cut || reader_flushing[s];
            end else begin
                next_cut[s]   <= next_cut[s] || reader_flushing[s];
            end
        end
    end

    always_comb begin
        offer_next     = '0;
        offer_cut_next = 1'b0;
        for (int s = 0; s < 6; s++)
            if (choice[s]) begin
                offer_next     = offer_next | next_entry[s];
                offer_cut_next = offer_cut_next || next_cut[s] || reader_flushing[s];
            end
    end

    always_ff @(posedge clock) begin
        offer      <= offer_next;
        offer_slot <= choice;
        offer_cut  <= offer_cut_next;
    end

    // SLOT BUSY
    // A slot reads busy from two cycles after its assignment beat until its
    // done beat has moved and its reader has discarded the rest of the
    // segment, and stays busy while a next entry waits for it.
    always_ff @(posedge clock or posedge port_reset) begin
        if (port_reset)
            slot_busy <= '0;
        else
            slot_busy <= loop_busy | next_valid | (held_valid ? held_slot : 6'd0)
                         | (spare_valid ? spare_slot : 6'd0);
    end

    // SLOT READERS
    logic [5:0]        reader_start;
    logic [32:0]       reader_bits      [6];
    logic [5:0]        reader_bits_ready;
    logic [6:0]        reader_bits_left [6];
    logic [5:0]        reader_last_in;
    logic [5:0]        reader_consume;
    logic [5:0]        reader_consume_count [6];
    logic [5:0]        reader_finish;
    logic [5:0]        reader_idle;
    logic [5:0]        reader_flushed;

    for (genvar s = 0; s < 6; s++) begin : readers
        slot_reader reader (
            .write_clock   (sdram_clock),
            .write_reset   (sdram_reset),
            .write_valid   (slot_write_valid[s]),
            .write_ready   (slot_write_ready[s]),
            .write_data    (slot_write_data[s]),
            .write_free    (slot_write_free[s]),
            .clock         (clock),
            .reset         (reader_reset[s]),
            .start         (reader_start[s]),
            .start_cut     (start_cut[s]),
            .bits          (reader_bits[s]),
            .bits_ready    (reader_bits_ready[s]),
            .bits_left     (reader_bits_left[s]),
            .last_in       (reader_last_in[s]),
            .consume       (reader_consume[s]),
            .consume_count (reader_consume_count[s]),
            .finish        (reader_finish[s]),
            .idle          (reader_idle[s]),
            .flushed       (reader_flushed[s]),
            .flushing      (reader_flushing[s])
        );
    end

    // TABLES
    logic [10:0]       map_address;
    logic [5:0]        map_cluster;
    logic [8:0]        alias_address;
    logic [3:0]        alias_block;
    logic [35:0]       alias_entry;
    logic [6:0]        settings_address;
    logic [34:0]       settings_layout;
    logic [34:0]       length_layout [2];
    logic [23:0]       image_settings [2];
    logic              image_profile [2];

    engine_tables #(.UPGRADE_SLOT(UPGRADE_SLOT)) tables (
        .clock, .reset(tables_reset),
        .table_write(table_write_in), .table_bank(table_bank_in), .table_select(table_select_in),
        .table_address(table_address_in), .table_data(table_data_in),
        .map_address, .map_cluster, .alias_address, .alias_block, .alias_entry,
        .settings_address, .settings_layout, .length_layout, .image_settings, .image_profile
    );

    // LOOP
    logic              token_valid;
    logic [2:0]        token_slot;
    logic [19:0]       token;
    logic              mark_valid;
    logic [2:0]        mark_slot;
    logic [1:0]        mark_kind;
    logic [47:0]       mark_data;
    logic [5:0]        ring_room;

    engine_loop #(.UPGRADE_SLOT(UPGRADE_SLOT)) loop (
        .clock, .reset(loop_reset),
        .assign_valid(offer_valid), .assign_ready(), .assign_slot(offer.slot),
        .assign_bank(offer.bank), .assign_tag(offer.tag), .assign_segment(offer.segment),
        .assign_gx(offer.gx), .assign_gy(offer.gy), .assign_plane(offer.plane),
        .assign_first_row(offer.first_row), .assign_rows(offer.rows), .assign_columns(offer.columns),
        .slot_busy(loop_busy), .slot_free(loop_free),
        .done_valid, .done_ready, .done_slot, .done_bank, .done_tag, .done_result, .done_code,
        .map_address, .map_cluster, .alias_address, .alias_block, .alias_entry,
        .settings_address, .settings_layout, .length_layout, .image_settings, .image_profile,
        .reader_start, .reader_bits, .reader_bits_ready, .reader_bits_left, .reader_last_in,
        .reader_consume, .reader_consume_count, .reader_finish, .reader_idle, .reader_flushed,
        .token_valid, .token_slot, .token,
        .mark_valid, .mark_slot, .mark_kind, .mark_data,
        .ring_room
    );

    // OUTPUT RINGS
    logic             flush_hold;
    logic             flush_boundary;
    logic [5:0][4:0]  frames_written;
    logic [5:0][3:0]  record_index;
    logic [5:0][20:0] records;
    logic [8:0]       ring_read_address;
    logic [71:0]      ring_read_entry;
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
        .read_address(ring_read_address), .read_entry(ring_read_entry),
        .release_valid, .release_ring, .release_entries, .release_last, .aborts_waiting
    );

    // FRAME MOVER
    frame_mover mover (
        .clock, .reset(rings_reset),
        .flush_hold, .flush_boundary, .frames_written, .record_index, .records,
        .read_address(ring_read_address), .read_entry(ring_read_entry),
        .release_valid, .release_ring, .release_entries, .release_last, .aborts_waiting,
        .frame_write, .frame_data, .frame_end, .frame_room, .frame_flushing, .output_pending
    );

endmodule
