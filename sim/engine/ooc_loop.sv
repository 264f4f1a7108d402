// Out-of-context harness for the decode loop and its tables, without readers and rings.
module ooc_loop #(
    parameter logic UPGRADE_SLOT = 1'b0
) (
    input  logic engine_clock,
    input  logic reset,
    input  logic engine_in,
    output logic engine_out
);

    logic engine_reset;

    reset_sync engine_sync (.clock(engine_clock), .reset_in(reset), .reset_out(engine_reset));

    // INPUT SHIFT REGISTER
    logic [255:0] in;

    always_ff @(posedge engine_clock)
        in <= {in[254:0], engine_in};

    // LOOP AND TABLES
    logic        assign_ready, done_valid, done_bank;
    logic [2:0]  done_slot, done_tag;
    logic [1:0]  done_result;
    logic [3:0]  done_code;
    logic [5:0]  slot_busy;
    logic [10:0] map_address;
    logic [5:0]  map_cluster;
    logic [8:0]  alias_address;
    logic [3:0]  alias_block;
    logic [35:0] alias_entry;
    logic [6:0]  settings_address;
    logic [34:0] settings_layout;
    logic [34:0] length_layout [2];
    logic [23:0] image_settings [2];
    logic        image_profile [2];
    logic [5:0]  reader_start, reader_consume, reader_finish;
    logic [5:0]  reader_consume_count [6];
    logic [32:0] reader_bits [6];
    logic [6:0]  reader_bits_left [6];
    logic        token_valid, mark_valid;
    logic [2:0]  token_slot, mark_slot;
    logic [19:0] token;
    logic [1:0]  mark_kind;
    logic [47:0] mark_data;

    // Each slot's bits differ, so the six-way selects are not folded away.
    always_comb begin
        for (int s = 0; s < 6; s++) begin
            reader_bits[s]      = in[33 * s + 7 +: 33] ^ {33{in[s]}};
            reader_bits_left[s] = in[7 * s + 200 +: 7];
        end
    end

    engine_loop #(.UPGRADE_SLOT(UPGRADE_SLOT)) loop (
        .clock(engine_clock), .reset(engine_reset),
        .assign_valid(in[0]), .assign_ready, .assign_slot(in[3:1]), .assign_bank(in[4]), .assign_tag(in[7:5]),
        .assign_segment(in[23:8]), .assign_gx(in[30:24]), .assign_gy(in[37:31]), .assign_plane(in[39:38]),
        .assign_first_row(in[43:40]), .assign_rows(in[47:44]), .assign_columns(in[51:48]),
        .slot_busy, .slot_free(),
        .done_valid, .done_ready(in[53]), .done_slot, .done_bank, .done_tag, .done_result, .done_code,
        .map_address, .map_cluster, .alias_address, .alias_block, .alias_entry,
        .settings_address, .settings_layout, .length_layout, .image_settings, .image_profile,
        .reader_start, .reader_bits, .reader_bits_ready(in[59:54]), .reader_bits_left, .reader_last_in(in[65:60]),
        .reader_consume, .reader_consume_count, .reader_finish, .reader_idle(in[71:66]),
        .reader_flushed({5'd0, in[52]}),
        .token_valid, .token_slot, .token, .mark_valid, .mark_slot, .mark_kind, .mark_data,
        .ring_room(in[77:72])
    );

    engine_tables #(.UPGRADE_SLOT(UPGRADE_SLOT)) tables (
        .clock(engine_clock), .reset(engine_reset),
        .table_write(in[78]), .table_bank(in[79]), .table_select(in[81:80]), .table_address(in[93:82]),
        .table_data(in[129:94]),
        .map_address, .map_cluster, .alias_address, .alias_block, .alias_entry,
        .settings_address, .settings_layout, .length_layout, .image_settings, .image_profile
    );

    // OUTPUT REGISTERS
    logic [63:0] hold;

    always_ff @(posedge engine_clock) begin
        hold <= {assign_ready, done_valid, done_bank, done_slot, done_tag, done_result, done_code, slot_busy,
                 reader_start, reader_consume, reader_consume_count[0] ^ reader_consume_count[5], reader_finish,
                 token_valid, mark_valid}
                ^ {token_slot, mark_slot, token, mark_kind} ^ mark_data;
        engine_out <= ^hold;
    end

endmodule
