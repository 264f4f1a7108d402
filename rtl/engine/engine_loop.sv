// Six-slot rANS decode loop with context selection, hybrid-uint values and LZ77 copies.
module engine_loop #(
    parameter logic UPGRADE_SLOT = 1'b0
) (
    input  logic        clock,
    input  logic        reset,

    // SEGMENT ASSIGNMENT
    input  logic        assign_valid,
    output logic        assign_ready,
    input  logic [2:0]  assign_slot,
    input  logic        assign_bank,
    input  logic [2:0]  assign_tag,
    input  logic [15:0] assign_segment,
    input  logic [6:0]  assign_gx,
    input  logic [6:0]  assign_gy,
    input  logic [1:0]  assign_plane,
    input  logic [3:0]  assign_first_row,
    input  logic [3:0]  assign_rows,
    input  logic [3:0]  assign_columns,
    output logic [5:0]  slot_busy,
    output logic [5:0]  slot_free,          // a register, assign_ready is slot_free[assign_slot]

    // SEGMENT END
    output logic        done_valid,
    input  logic        done_ready,
    output logic [2:0]  done_slot,
    output logic        done_bank,
    output logic [2:0]  done_tag,
    output logic [1:0]  done_result,
    output logic [3:0]  done_code,

    // TABLE READ PORTS
    output logic [10:0] map_address,        // stage 1, registered in the block RAM
    input  logic [5:0]  map_cluster,        // stage 2
    output logic [8:0]  alias_address,      // stage 2, registered in the block RAMs
    output logic [3:0]  alias_block,        // stage 2, bank and cluster / 8
    input  logic [35:0] alias_entry,        // stage 4
    output logic [6:0]  settings_address,   // stage 2, registered in the block RAM
    input  logic [34:0] settings_layout,    // stage 3
    input  logic [34:0] length_layout [2],
    input  logic [23:0] image_settings [2],
    input  logic        image_profile [2],      // upgrade build only

    // SLOT READERS
    output logic [5:0]  reader_start,
    input  logic [32:0] reader_bits [6],
    input  logic [5:0]  reader_bits_ready,
    input  logic [6:0]  reader_bits_left [6],
    input  logic [5:0]  reader_last_in,
    output logic [5:0]  reader_consume,
    output logic [5:0]  reader_consume_count [6],
    output logic [5:0]  reader_finish,
    input  logic [5:0]  reader_idle,
    input  logic [5:0]  reader_flushed,

    // OUTPUT RINGS
    output logic        token_valid,
    output logic [2:0]  token_slot,
    output logic [19:0] token,
    output logic        mark_valid,
    output logic [2:0]  mark_slot,
    output logic [1:0]  mark_kind,
    output logic [47:0] mark_data,
    input  logic [5:0]  ring_room
);

    localparam logic [31:0] END_STATE = 32'h0013_0000;

    localparam logic [3:0] CODE_NONE          = 4'd0;
    localparam logic [3:0] CODE_OVERRUN       = 4'd8;
    localparam logic [3:0] CODE_VALUE_RANGE   = 4'd9;
    localparam logic [3:0] CODE_NZ_RANGE      = 4'd10;
    localparam logic [3:0] CODE_BAD_DISTANCE  = 4'd11;
    localparam logic [3:0] CODE_COPY_PAST_END = 4'd12;
    localparam logic [3:0] CODE_BAD_END_STATE = 4'd13;
    localparam logic [3:0] CODE_ABORTED       = 4'd14;

    typedef enum logic [1:0] {
        PHASE_IDLE, PHASE_RUN, PHASE_FINAL
    } phase_t;

    typedef enum logic [2:0] {
        TURN_NONE, TURN_INIT, TURN_DECODE, TURN_COPY, TURN_FINAL
    } turn_t;

    // Slot state. It travels the six stages with its turn, and stage 6 writes
    // the next turn's copy straight into the stage 1 register.
    // Hybrid-uint layout of a configuration, as engine_tables stores it
    typedef struct packed {
        logic              all_direct;     // e above 5, every token is its value
        logic [5:0]        direct_mask;    // t is below 2^e when t & ~mask is zero
        logic [2:0]        msb;            // m
        logic [2:0]        lsb;            // l
        logic [3:0]        shift;          // s = m + l
        logic signed [5:0] bias;           // K, so that n = (t >> s) + K
        logic signed [5:0] bias_lsb;       // K + l
        logic signed [5:0] bias_shift;     // K + s
    } layout_t;

    typedef struct packed {
        logic [2:0]  slot;
        phase_t      phase;
        logic [31:0] x;
        logic [3:0]  column;
        logic [3:0]  row;
        logic        coefficient;       // next value is a coefficient
        logic [5:0]  position;          // k
        logic [5:0]  remaining;         // nonzeros still to come
        logic        previous_zero;
        logic [5:0]  left_count;        // count of the block to the left
        logic [5:0]  above_count;       // count above the next block
        logic        distance_next;     // next symbol is a distance
        logic        length_pending;    // copy_left still lacks the 64
        logic [18:0] copy_left;
        logic [9:0]  distance;          // distance minus one
        logic        distance_far;
        logic        distance_check;
        logic [10:0] produced;          // saturates at 1024
        logic [9:0]  window_pointer;
        logic [3:0]  code;
    } state_t;

    typedef struct packed {
        turn_t       turn;
        logic        bank;
        logic [3:0]  rows;
        logic [3:0]  columns;
    } turn_info_t;

    state_t     state1, state2, state3, state4, state5, state6;
    state_t     state1_next;
    turn_info_t info2, info3, info4, info5;
    /* verilator lint_off UNUSEDSIGNAL */
    turn_info_t info6;                  // stage 6 keeps the bank and columns
    /* verilator lint_on UNUSEDSIGNAL */

    // SEGMENT REGISTERS
    logic        segment_bank      [6];
    logic [1:0]  segment_plane     [6];
    logic [3:0]  segment_rows      [6];
    logic [3:0]  segment_columns   [6];

    // Fields that only the start mark and the done beat read are taken a
    // cycle after the accept, from a copy of the assignment. The accept then
    // reaches only the decode side, not the mark logic, which is placed
    // towards the rings. The start mark leaves stage 6 at least six cycles
    // after the accept.
    logic [5:0]  late_take;
    logic [2:0]  late_tag;
    logic [15:0] late_segment;
    logic [6:0]  late_gx;
    logic [6:0]  late_gy;
    logic [1:0]  late_plane;
    logic [3:0]  late_first_row;
    logic [3:0]  late_rows;
    logic [3:0]  late_columns;
    logic [2:0]  segment_tag       [6];
    logic [15:0] segment_index     [6];
    logic [6:0]  segment_gx        [6];
    logic [6:0]  segment_gy        [6];
    logic [3:0]  segment_first_row [6];
    logic [1:0]  mark_plane        [6];
    logic [3:0]  mark_rows         [6];
    logic [3:0]  mark_columns      [6];

    logic [5:0]  busy;
    logic [5:0]  start_pending;
    logic [5:0]  done_pending;
    logic [2:0]  done_next;             // lowest slot with a beat waiting
    logic [1:0]  end_result [6];
    logic [3:0]  end_code   [6];

    logic [5:0]  free;                  // registered, see SLOT BOOKKEEPING
    logic [5:0]  busy_next;

    wire assign_accept = assign_valid && assign_ready;

    always_comb begin
        for (int s = 0; s < 6; s++)
            slot_busy[s] = busy[s] || !reader_idle[s];
    end

    assign assign_ready = free[assign_slot];
    assign slot_free    = free;

    always_ff @(posedge clock) begin
        if (assign_accept) begin
            segment_bank[assign_slot]    <= assign_bank;
            segment_plane[assign_slot]   <= assign_plane;
            segment_rows[assign_slot]    <= assign_rows;
            segment_columns[assign_slot] <= assign_columns;
        end
    end

    always_ff @(posedge clock or posedge reset) begin
        if (reset)
            late_take <= 6'd0;
        else
            late_take <= assign_accept ? 6'd1 << assign_slot : 6'd0;
    end

    always_ff @(posedge clock) begin
        late_tag       <= assign_tag;
        late_segment   <= assign_segment;
        late_gx        <= assign_gx;
        late_gy        <= assign_gy;
        late_plane     <= assign_plane;
        late_first_row <= assign_first_row;
        late_rows      <= assign_rows;
        late_columns   <= assign_columns;
        for (int s = 0; s < 6; s++)
            if (late_take[s]) begin
                segment_tag[s]       <= late_tag;
                segment_index[s]     <= late_segment;
                segment_gx[s]        <= late_gx;
                segment_gy[s]        <= late_gy;
                segment_first_row[s] <= late_first_row;
                mark_plane[s]        <= late_plane;
                mark_rows[s]         <= late_rows;
                mark_columns[s]      <= late_columns;
            end
    end

    // IMAGE SETTINGS PER BANK
    logic        lz77_enable   [2];
    logic [5:0]  min_symbol    [2];
    logic [1:0]  planes        [2];
    logic [3:0]  link_image    [2];
    logic        profile       [2];

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            lz77_enable[b]   = image_settings[b][0];
            min_symbol[b]    = image_settings[b][6:1];
            planes[b]        = image_settings[b][19:18];
            link_image[b]    = image_settings[b][23:20];
            profile[b]       = UPGRADE_SLOT && image_profile[b];
        end
    end

    // NEIGHBOR COUNTS
    // One row of nonzero counts per slot. Stage 6 writes the count of the
    // block just started. Every turn reads the count above the next block in
    // stage 2, and stage 6 puts it in the slot state when the turn is taken,
    // so stage 1 reads no memory. A bubble keeps the old count, which its
    // own repeat still needs.
    logic [5:0] above_memory [128];
    logic       above_write;
    logic [6:0] above_write_address;
    logic [5:0] above_write_data;

    always_ff @(posedge clock) begin
        if (above_write)
            above_memory[above_write_address] <= above_write_data;
    end

    // LZ77 WINDOWS
    logic [5:0][17:0] window_read;
    logic [9:0]  window_read_address;
    logic [5:0]  window_write;
    logic [9:0]  window_write_address;
    logic [17:0] window_write_data;

    // Stage 6 writes the window of one slot while stage 1 reads the shared
    // address in all six, and only the stage 1 slot's word is used, so a
    // read that meets the write needs no bypass.
    for (genvar s = 0; s < 6; s++) begin : windows
        (* no_rw_check *)
        logic [17:0] window_memory [1024];

        always_ff @(posedge clock) begin
            if (window_write[s])
                window_memory[window_write_address] <= window_write_data;
        end

        always_ff @(posedge clock)
            window_read[s] <= window_memory[window_read_address];
    end

    // STAGE 1: TURN KIND AND CONTEXT
    turn_info_t info1;
    logic [5:0] above_count;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [6:0] pair_sum;               // halved
    /* verilator lint_on UNUSEDSIGNAL */
    logic [5:0] prediction;
    logic [3:0] nonzero_bucket;
    logic       one_neighbor;
    logic [2:0] position_band;
    logic [2:0] remaining_band;
    logic [7:0] context_offset;
    logic [1:0] context_plane;

    always_comb begin
        info1.bank    = segment_bank[state1.slot];
        info1.rows    = segment_rows[state1.slot];
        info1.columns = segment_columns[state1.slot];
        case (state1.phase)
            // An assignment is picked up by the slot's next stage 1.
            PHASE_IDLE:
                if (start_pending[state1.slot])
                    info1.turn = TURN_INIT;
                else
                    info1.turn = TURN_NONE;
            PHASE_FINAL: info1.turn = TURN_FINAL;
            PHASE_RUN:
                if (!state1.distance_next && state1.copy_left != 0)
                    info1.turn = TURN_COPY;
                else
                    info1.turn = TURN_DECODE;
            default:     info1.turn = TURN_NONE;
        endcase

        above_count = state1.above_count;
        pair_sum    = {1'b0, above_count} + {1'b0, state1.left_count} + 7'd1;
        if (state1.row != 0 && state1.column != 0)
            prediction = pair_sum[6:1];
        else if (state1.row != 0)
            prediction = above_count;
        else if (state1.column != 0)
            prediction = state1.left_count;
        else
            prediction = 6'd32;
        nonzero_bucket = (prediction < 6'd8) ? prediction[3:0] : 4'd7 + {1'b0, prediction[5:3]};
        one_neighbor   = profile[info1.bank] && (state1.row != 0) != (state1.column != 0);

        if (state1.position >= 6'd36)      position_band = 3'd7;
        else if (state1.position >= 6'd21) position_band = 3'd6;
        else if (state1.position >= 6'd13) position_band = 3'd5;
        else if (state1.position >= 6'd8)  position_band = 3'd4;
        else if (state1.position >= 6'd5)  position_band = 3'd3;
        else if (state1.position >= 6'd3)  position_band = 3'd2;
        else if (state1.position >= 6'd2)  position_band = 3'd1;
        else                               position_band = 3'd0;

        if (state1.remaining >= 6'd23)      remaining_band = 3'd7;
        else if (state1.remaining >= 6'd14) remaining_band = 3'd6;
        else if (state1.remaining >= 6'd9)  remaining_band = 3'd5;
        else if (state1.remaining >= 6'd6)  remaining_band = 3'd4;
        else if (state1.remaining >= 6'd4)  remaining_band = 3'd3;
        else if (state1.remaining >= 6'd3)  remaining_band = 3'd2;
        else if (state1.remaining >= 6'd2)  remaining_band = 3'd1;
        else                                remaining_band = 3'd0;

        // The map holds each plane's nonzero-count contexts at 0 to 14 and its
        // coefficient contexts at 128 and up, and the distance context at
        // offset 0 of plane P, so that no adder sits in front of the block RAM.
        // Profile 1 adds the one-neighbor counts at 16 to 29 and a second
        // distance context at offset 1 for a copy read in a coefficient
        // context. A length turn leaves the coefficient bit as it was.
        if (state1.distance_next) begin
            context_plane  = planes[info1.bank];
            context_offset = {7'd0, profile[info1.bank] && state1.coefficient};
        end else if (state1.coefficient) begin
            context_plane  = segment_plane[state1.slot];
            context_offset = {1'b1, position_band, remaining_band, state1.previous_zero};
        end else if (one_neighbor) begin
            context_plane  = segment_plane[state1.slot];
            context_offset = {4'd1, nonzero_bucket == 4'd14 ? 4'd13 : nonzero_bucket};
        end else begin
            context_plane  = segment_plane[state1.slot];
            context_offset = {4'd0, nonzero_bucket};
        end
    end

    assign map_address         = {info1.bank, context_plane, context_offset};
    assign window_read_address = state1.window_pointer + ~state1.distance;

    always_ff @(posedge clock)
        info2 <= info1;

    // STAGE 2: CLUSTER MAP AND WINDOW READ
    logic [17:0] copy_value3;
    state_t      state2_fixed;

    always_comb begin
        state2_fixed = state2;
        if (state2.length_pending) begin
            state2_fixed.copy_left      = state2.copy_left + 19'd64;
            state2_fixed.length_pending = 1'b0;
        end
    end

    assign alias_address    = {map_cluster[2:0], state2.x[8:3]};
    assign settings_address = {info2.bank, map_cluster};
    assign alias_block      = {info2.bank, map_cluster[5:3]};

    logic [5:0] above_next3, above_next4, above_next5, above_next6;

    always_ff @(posedge clock) begin
        above_next3 <= above_memory[{state2.slot, (state2.column == info2.columns) ? 4'd0 : state2.column + 4'd1}];
        above_next4 <= above_next3;
        above_next5 <= above_next4;
        above_next6 <= above_next5;
    end

    logic bits_ready3, bits_ready4, bits_ready5;

    always_ff @(posedge clock) begin
        bits_ready3 <= reader_bits_ready[state2.slot];
        bits_ready4 <= bits_ready3;
        bits_ready5 <= bits_ready4;
    end

    always_ff @(posedge clock) begin
        info3       <= info2;
        copy_value3 <= window_read[state2.slot];
    end

    // STAGE 3: CLUSTER SETTINGS, OWN-SYMBOL COPY TEST AND COPY VALUE TESTS
    layout_t     cluster_layout4;
    layout_t     length_layout4;
    logic        own_copy4;
    logic [5:0]  own_token4;
    logic        lz77_check4;
    logic [5:0]  min_symbol4;
    logic [17:0] copy_value4;
    logic        copy_zero4, copy_large4;
    logic        own_copy3;

    assign own_copy3 = lz77_enable[info3.bank] && !state3.distance_next
                       && state3.x[8:3] >= min_symbol[info3.bank];

    logic [6:0] bits_left4;
    logic       last_in4;

    always_ff @(posedge clock) begin
        bits_left4 <= reader_bits_left[state3.slot];
        last_in4   <= reader_last_in[state3.slot];
    end

    always_ff @(posedge clock) begin
        info4           <= info3;
        cluster_layout4 <= layout_t'(settings_layout);
        length_layout4  <= layout_t'(length_layout[info3.bank]);
        own_copy4       <= own_copy3;
        own_token4      <= own_copy3 ? state3.x[8:3] - min_symbol[info3.bank] : state3.x[8:3];
        lz77_check4     <= lz77_enable[info3.bank] && !state3.distance_next;
        min_symbol4     <= min_symbol[info3.bank];
        copy_value4     <= copy_value3;
        copy_zero4      <= copy_value3 == 18'd0;
        copy_large4     <= copy_value3[17:6] != 12'd0;
    end

    // STAGE 4: ALIAS ENTRY, SYMBOL, OVERRUN LIMITS AND READER SAMPLE
    // The loop reads bits_ready in stage 2, bits_left and last_in in stage 3
    // and the bits here, two cycles after bits_ready, because the reader's
    // bits register trails bits_ready by up to two cycles. Once bits_ready is
    // high nothing of the three changes before this turn's own consume.
    logic [2:0] cutoff;
    logic [5:0] right_symbol;
    logic [8:0] right_offset;
    logic [9:0] own_frequency, right_frequency;
    logic [2:0] slot_position;
    logic       take_own;
    logic       right_copy;
    logic [5:0] right_token;
    logic       copy_symbol;
    logic signed [7:0] plain_limit_cluster, plain_limit_length;
    logic signed [7:0] both_limit_cluster, both_limit_length;

    always_comb begin
        cutoff          = alias_entry[2:0];
        right_symbol    = alias_entry[8:3];
        right_offset    = alias_entry[17:9];
        own_frequency   = {1'b0, alias_entry[26:18]} + 10'd1;
        right_frequency = {1'b0, alias_entry[35:27]} + 10'd1;
        slot_position   = state4.x[2:0];
        take_own        = slot_position < cutoff;
        right_copy      = lz77_check4 && right_symbol >= min_symbol4;
        right_token     = right_copy ? right_symbol - min_symbol4 : right_symbol;
        copy_symbol     = take_own ? own_copy4 : right_copy;

        // n > bits_left is (t >> s) > bits_left - K, formed for both layouts
        plain_limit_cluster = $signed({1'b0, bits_left4}) - 8'(cluster_layout4.bias);
        plain_limit_length  = $signed({1'b0, bits_left4}) - 8'(length_layout4.bias);
        both_limit_cluster  = plain_limit_cluster - 8'sd16;
        both_limit_length   = plain_limit_length - 8'sd16;
    end

    logic [8:0]  offset5;
    logic [5:0]  symbol5;
    logic        copy_symbol5;
    layout_t     layout5;
    logic [17:0] copy_value5;
    logic        copy_zero5, copy_large5;
    logic [32:0] bits5;
    logic [6:0]  bits_left5;
    logic        last_in5;
    logic signed [7:0] plain_limit5;     // t >> s above this overruns without renormalization
    logic signed [7:0] both_limit5;      // and above this with it

    always_ff @(posedge clock) begin
        info5        <= info4;
        offset5      <= take_own ? {6'd0, slot_position} : right_offset + {6'd0, slot_position};
        symbol5      <= take_own ? own_token4 : right_token;
        copy_symbol5 <= copy_symbol;
        layout5      <= copy_symbol ? length_layout4 : cluster_layout4;
        copy_value5  <= copy_value4;
        copy_zero5   <= copy_zero4;
        copy_large5  <= copy_large4;
        bits5        <= reader_bits[state4.slot];
        bits_left5   <= bits_left4;
        last_in5     <= last_in4;
        plain_limit5 <= copy_symbol ? plain_limit_length : plain_limit_cluster;
        both_limit5  <= copy_symbol ? both_limit_length : both_limit_cluster;
    end

    // MULTIPLY
    // frequency and x >> 9 go from stage 4 into the multipliers' own input
    // registers, and the products come out in stage 5. x >> 9 is split into
    // 18 and 5 bits.
    logic [9:0]  frequency;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] product_low5, product_high5;   // the step keeps 32 bits
    /* verilator lint_on UNUSEDSIGNAL */

    assign frequency = take_own ? own_frequency : right_frequency;

    engine_multiply multiply_low (
        .clock, .a({8'd0, frequency}), .b(state4.x[26:9]), .product(product_low5));

    engine_multiply multiply_high (
        .clock, .a({8'd0, frequency}), .b({13'd0, state4.x[31:27]}), .product(product_high5));

    // STAGE 5: RANS STEP, HYBRID-UINT LAYOUT AND NEXT POSITION
    // The offset is below 512, so it fills the nine zero bits below the high
    // partial product and the step needs one adder.
    logic [31:0] x_step;

    assign x_step = product_low5[31:0] + {product_high5[13:0], 9'd0, offset5};

    // The step is below 2^16 exactly when the high product is zero, the low
    // product is below 2^16 and adding the offset to its low half does not
    // carry. Testing that beside the adder registers renorm with the step,
    // so stage 6 does not wait for a 16-bit zero test of the sum.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0] step_low_sum;          // only the carry is used
    /* verilator lint_on UNUSEDSIGNAL */
    logic        renorm_next;

    assign step_low_sum = {1'b0, product_low5[15:0]} + {8'd0, offset5};
    assign renorm_next  = product_high5[13:0] == 14'd0 && product_low5[31:16] == 16'd0 && !step_low_sum[16];

    logic              direct;
    logic              value_turn, value_zero, block_end, last_block;
    logic signed [7:0] token_high;        // t >> s
    logic signed [7:0] extra_count;       // n
    logic signed [7:0] value_top;         // bit of the value's leading one, n + s
    logic [5:0]        high_part;
    logic [5:0]        low_part;

    always_comb begin
        direct      = layout5.all_direct || (symbol5 & ~layout5.direct_mask) == 6'd0;
        token_high  = 8'(symbol5 >> layout5.shift);
        extra_count = token_high + 8'(layout5.bias);
        value_top   = token_high + 8'(layout5.bias_shift);
        high_part   = (6'd1 << layout5.msb) | ((symbol5 >> layout5.lsb) & ((6'd1 << layout5.msb) - 6'd1));
        low_part    = symbol5 & ((6'd1 << layout5.lsb) - 6'd1);

        value_turn  = info5.turn == TURN_COPY
                      || (info5.turn == TURN_DECODE && !state5.distance_next && !copy_symbol5);
        value_zero  = (info5.turn == TURN_COPY) ? copy_zero5 : direct && symbol5 == 6'd0;
        block_end   = state5.coefficient ? !value_zero && state5.remaining == 6'd1 : value_zero;
        last_block  = state5.column == info5.columns && state5.row == info5.rows;
    end

    // READINESS
    // Every input of the go decision is sampled by stage 5 (bits_ready in
    // stage 2, the ring's room and the flushed flag here), so stage 6 gets
    // the decision as registered strobes, one per kind of taken turn, and
    // no readiness logic sits between state6 and state1.
    logic room5, flushed5, short_state5, ready5;
    logic run_take5, decode_take5;

    always_comb begin
        room5        = ring_room[state5.slot];
        flushed5     = reader_flushed[state5.slot];
        short_state5 = last_in5 && bits_left5 < 7'd32;
        case (info5.turn)
            TURN_INIT, TURN_DECODE: ready5 = room5 && bits_ready5;
            TURN_COPY, TURN_FINAL:  ready5 = room5;
            default:                ready5 = 1'b0;
        endcase
        decode_take5 = info5.turn == TURN_DECODE && !flushed5 && ready5;
        run_take5    = (info5.turn == TURN_DECODE || info5.turn == TURN_COPY) && !flushed5 && ready5;
    end

    logic start_mark6;                  // initial turn writes its start entry
    logic start_load6;                  // and loads the state
    logic start_short6;                 // and ends on too few bits
    logic start_abort6;                 // and ends on a flushed FIFO
    logic run_abort6;                   // decode or copy turn ends on a flushed FIFO
    logic run_take6, decode_take6, copy_take6;
    logic value_take6, distance_take6, length_take6;
    logic final_take6;
    logic copy_turn6, final_turn6;

    always_ff @(posedge clock) begin
        start_mark6    <= info5.turn == TURN_INIT && room5 && (flushed5 || bits_ready5);
        start_load6    <= info5.turn == TURN_INIT && !flushed5 && ready5 && !short_state5;
        start_short6   <= info5.turn == TURN_INIT && !flushed5 && ready5 && short_state5;
        start_abort6   <= info5.turn == TURN_INIT && room5 && flushed5;
        run_abort6     <= (info5.turn == TURN_DECODE || info5.turn == TURN_COPY) && flushed5;
        run_take6      <= run_take5;
        decode_take6   <= decode_take5;
        copy_take6     <= info5.turn == TURN_COPY && run_take5;
        value_take6    <= value_turn && run_take5;
        distance_take6 <= decode_take5 && state5.distance_next;
        length_take6   <= decode_take5 && !state5.distance_next && copy_symbol5;
        final_take6    <= info5.turn == TURN_FINAL && ready5;
        copy_turn6     <= info5.turn == TURN_COPY;
        final_turn6    <= info5.turn == TURN_FINAL;
    end

    logic [31:0] x_step6;
    logic        renorm;
    logic        direct6;
    logic [5:0]  symbol6;
    logic [5:0]  high_part6;
    logic [4:0]  high_shift6;
    logic [5:0]  low_part6;
    logic [17:0] low_bits6, high_bits6;   // extra bits at their place, without and with renormalization
    logic [17:0] extra_place6;           // where the n extra bits go
    logic [5:0]  consume_plain6, consume_renorm6;
    logic        extra_wide6, value_wide6, value_far6, value_large6;
    logic        short_plain6, short_both6;
    logic        value_zero6, position_last6;
    logic        block_end6, past_end6;
    logic [9:0]  window_pointer_next6;
    logic [17:0] copy_value6;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [32:0] bits6;                 // stage 6 takes the low 32
    /* verilator lint_on UNUSEDSIGNAL */
    logic        short_renorm6;
    logic [3:0]  column_next6, row_next6;
    logic        last_block6;
    logic [5:0]  position_next6, remaining_less6;
    logic [18:0] copy_left_less6;
    logic [10:0] produced_next6;
    logic        distance_bad6;
    logic        end_state_ok6;

    always_ff @(posedge clock) begin
        info6          <= info5;
        x_step6        <= x_step;
        renorm         <= renorm_next;
        direct6        <= direct;
        symbol6        <= symbol5;
        high_part6     <= high_part;
        high_shift6    <= 5'(token_high + 8'(layout5.bias_lsb));
        low_part6      <= low_part;
        low_bits6      <= 18'({1'b0, bits5[16:0]} << layout5.lsb);
        high_bits6     <= 18'({1'b0, bits5[32:16]} << layout5.lsb);
        for (int i = 0; i < 18; i++)
            extra_place6[i] <= 8'(i) >= 8'(layout5.lsb) && 8'(i) < token_high + 8'(layout5.bias_lsb);
        consume_plain6  <= direct ? 6'd0 : 6'(extra_count);
        consume_renorm6 <= direct ? 6'd16 : 6'(extra_count) + 6'd16;
        extra_wide6    <= !direct && extra_count > 8'sd17;
        value_wide6    <= !direct && value_top > 8'sd17;
        value_far6     <= !direct && value_top > 8'sd9;
        value_large6   <= (info5.turn == TURN_COPY) ? copy_large5 : !direct && value_top > 8'sd5;
        short_plain6   <= last_in5 && !direct && token_high > plain_limit5;
        short_both6    <= last_in5 && (direct ? bits_left5 < 7'd16 : token_high > both_limit5);
        value_zero6    <= value_zero;
        block_end6     <= block_end;
        position_last6 <= state5.position == 6'd63;
        past_end6      <= info5.turn == TURN_COPY && block_end && last_block && state5.copy_left != 19'd1;
        window_pointer_next6 <= state5.window_pointer + 10'd1;
        copy_value6    <= copy_value5;
        bits6          <= bits5;
        short_renorm6  <= last_in5 && bits_left5 < 7'd16;
        column_next6   <= (state5.column == info5.columns) ? 4'd0 : state5.column + 4'd1;
        row_next6      <= (state5.column == info5.columns) ? state5.row + 4'd1 : state5.row;
        last_block6    <= last_block;
        position_next6 <= state5.position + 6'd1;
        remaining_less6 <= state5.remaining - 6'd1;
        copy_left_less6 <= state5.copy_left - 19'd1;
        produced_next6 <= state5.produced[10] ? state5.produced : state5.produced + 11'd1;
        distance_bad6  <= state5.distance_check
                          && (state5.distance_far || {1'b0, state5.distance} >= state5.produced);
        end_state_ok6  <= state5.x == END_STATE;
    end

    // STAGE 6: RENORMALIZE, VALUE, ERRORS AND STATE UPDATE
    logic        context_error;
    logic [17:0] decoded_value;
    logic [17:0] value;
    logic [3:0]  renorm_code, plain_code, copy_code, error_code;
    logic        renorm_error, plain_error, copy_error, decode_error, turn_error;
    logic [5:0]  consume_count;
    logic [1:0]  final_result;
    logic [3:0]  final_code;

    logic        token_valid_next;
    logic [19:0] token_next;
    logic        mark_valid_next;
    logic [1:0]  mark_kind_next;
    logic [47:0] mark_data_next;
    logic        consume_next;
    logic        finish_next;
    logic        done_set;
    logic        start_taken;

    always_comb begin
        decoded_value = direct6 ? {12'd0, symbol6}
                                : ({12'd0, high_part6} << high_shift6) | {12'd0, low_part6}
                                  | ((renorm ? high_bits6 : low_bits6) & extra_place6);

        value = copy_turn6 ? copy_value6 : decoded_value;

        context_error = value_take6 && (state6.coefficient ? position_last6 && !block_end6 : value_large6);

        // Errors in the order the format checks them. Both renormalization
        // cases are formed from registered flags, and the late renorm bit
        // only picks one.
        if (short_renorm6)        renorm_code = CODE_OVERRUN;
        else if (extra_wide6)     renorm_code = CODE_VALUE_RANGE;
        else if (short_both6)     renorm_code = CODE_OVERRUN;
        else if (value_wide6)     renorm_code = CODE_VALUE_RANGE;
        else if (context_error)   renorm_code = CODE_NZ_RANGE;
        else                      renorm_code = CODE_NONE;

        if (extra_wide6)          plain_code = CODE_VALUE_RANGE;
        else if (short_plain6)    plain_code = CODE_OVERRUN;
        else if (value_wide6)     plain_code = CODE_VALUE_RANGE;
        else if (context_error)   plain_code = CODE_NZ_RANGE;
        else                      plain_code = CODE_NONE;

        if (distance_bad6)        copy_code = CODE_BAD_DISTANCE;
        else if (context_error)   copy_code = CODE_NZ_RANGE;
        else if (past_end6)       copy_code = CODE_COPY_PAST_END;
        else                      copy_code = CODE_NONE;

        renorm_error = short_renorm6 || extra_wide6 || short_both6 || value_wide6 || context_error;
        plain_error  = extra_wide6 || short_plain6 || value_wide6 || context_error;
        copy_error   = distance_bad6 || context_error || past_end6;
        decode_error = renorm ? renorm_error : plain_error;
        turn_error   = copy_turn6 ? copy_error : decode_error;
        error_code   = copy_turn6 ? copy_code : renorm ? renorm_code : plain_code;

        final_code   = state6.code;
        if (state6.code == CODE_NONE && !end_state_ok6)
            final_code = CODE_BAD_END_STATE;
        case (final_code)
            CODE_NONE:          final_result = 2'd0;
            CODE_BAD_END_STATE: final_result = 2'd1;
            CODE_ABORTED:       final_result = 2'd3;
            default:            final_result = 2'd2;
        endcase

        // Outputs
        token_valid_next = value_take6 && !turn_error;
        token_next       = {1'b0, state6.coefficient, value};
        mark_valid_next  = start_mark6 || final_take6;
        mark_kind_next   = final_turn6 ? 2'd2 : 2'd1;
        mark_data_next   = final_turn6 ? {42'd0, final_code, final_result}
                                       : {mark_columns[state6.slot], mark_rows[state6.slot],
                                          segment_first_row[state6.slot], mark_plane[state6.slot],
                                          segment_gy[state6.slot], segment_gx[state6.slot],
                                          segment_index[state6.slot], link_image[info6.bank]};
        start_taken      = start_mark6;
        finish_next      = final_take6;
        done_set         = final_take6;
        consume_next     = start_load6 || (decode_take6 && !decode_error);
        if (start_load6)
            consume_count = 6'd32;
        else if (decode_take6)
            consume_count = renorm ? consume_renorm6 : consume_plain6;
        else
            consume_count = 6'd0;

        above_write          = value_take6 && !state6.coefficient;
        above_write_address  = {state6.slot, state6.column};
        above_write_data     = value[5:0];
        window_write         = value_take6 ? 6'd1 << state6.slot : 6'd0;
        window_write_address = state6.window_pointer;
        window_write_data    = value;

        // Initial turn
        state1_next = state6;
        if (start_load6) begin
            state1_next.x              = bits6[31:0];
            state1_next.column         = 4'd0;
            state1_next.row            = 4'd0;
            state1_next.coefficient    = 1'b0;
            state1_next.position       = 6'd1;
            state1_next.remaining      = 6'd0;
            state1_next.previous_zero  = 1'b0;
            state1_next.left_count     = 6'd0;
            state1_next.distance_next  = 1'b0;
            state1_next.length_pending = 1'b0;
            state1_next.copy_left      = 19'd0;
            state1_next.distance       = 10'd0;
            state1_next.distance_far   = 1'b0;
            state1_next.distance_check = 1'b0;
            state1_next.produced       = 11'd0;
            state1_next.window_pointer = 10'd0;
        end

        // Decode and copy turns
        // Only the phase, code, token and consume wait for the error test. A
        // turn that fails ends its segment, so the other fields it changes
        // are never used.
        if (run_take6)
            state1_next.above_count = above_next6;

        if (decode_take6)
            state1_next.x = renorm ? {x_step6[15:0], bits6[15:0]} : x_step6;

        if (distance_take6) begin
            state1_next.distance_next  = 1'b0;
            state1_next.distance       = value[9:0];
            state1_next.distance_far   = value_far6;
            state1_next.distance_check = 1'b1;
        end

        if (length_take6) begin
            state1_next.distance_next  = 1'b1;
            state1_next.length_pending = 1'b1;
            state1_next.copy_left      = {1'b0, value};
        end

        if (value_take6) begin
            if (!state6.coefficient) begin
                state1_next.left_count    = value[5:0];
                state1_next.remaining     = value[5:0];
                state1_next.position      = 6'd1;
                state1_next.previous_zero = 1'b0;
                state1_next.coefficient   = !value_zero6;
                if (info6.columns == 4'd0)
                    state1_next.above_count = value[5:0];
            end else begin
                state1_next.previous_zero = value_zero6;
                state1_next.position      = position_next6;
                if (!value_zero6)
                    state1_next.remaining = remaining_less6;
            end

            if (block_end6) begin
                state1_next.coefficient = 1'b0;
                state1_next.column      = column_next6;
                state1_next.row         = row_next6;
            end

            state1_next.produced       = produced_next6;
            state1_next.window_pointer = window_pointer_next6;
        end

        if (copy_take6) begin
            state1_next.copy_left      = copy_left_less6;
            state1_next.distance_check = 1'b0;
        end

        // Phase and code
        if (start_abort6 || run_abort6) begin
            state1_next.phase = PHASE_FINAL;
            state1_next.code  = CODE_ABORTED;
        end else if (start_short6) begin
            state1_next.phase = PHASE_FINAL;
            state1_next.code  = CODE_OVERRUN;
        end else if (start_load6) begin
            state1_next.phase = PHASE_RUN;
            state1_next.code  = CODE_NONE;
        end else if (run_take6 && turn_error) begin
            state1_next.phase = PHASE_FINAL;
            state1_next.code  = error_code;
        end else if (value_take6 && block_end6 && last_block6) begin
            state1_next.phase = PHASE_FINAL;
            state1_next.code  = CODE_NONE;
        end else if (final_take6) begin
            state1_next.phase = PHASE_IDLE;
        end
    end

    // Only the phase and slot number are reset, and synchronously through a
    // register of their own, which keeps the reset off the other 750 state
    // registers. The rest of a slot's state is loaded by its first turn.
    logic ring_reset;

    always_ff @(posedge clock or posedge reset) begin
        if (reset)
            ring_reset <= 1'b1;
        else
            ring_reset <= 1'b0;
    end

    always_ff @(posedge clock) begin
        state1 <= state1_next;
        state2 <= state1;
        state3 <= state2_fixed;
        state4 <= state3;
        state5 <= state4;
        state6 <= state5;
        if (ring_reset) begin
            {state1.slot, state1.phase} <= {3'd0, PHASE_IDLE};
            {state2.slot, state2.phase} <= {3'd5, PHASE_IDLE};
            {state3.slot, state3.phase} <= {3'd4, PHASE_IDLE};
            {state4.slot, state4.phase} <= {3'd3, PHASE_IDLE};
            {state5.slot, state5.phase} <= {3'd2, PHASE_IDLE};
            {state6.slot, state6.phase} <= {3'd1, PHASE_IDLE};
        end
    end

    // OUTPUT REGISTERS
    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            token_valid          <= 1'b0;
            mark_valid           <= 1'b0;
            reader_consume       <= 6'd0;
            reader_finish        <= 6'd0;
            reader_start         <= 6'd0;
        end else begin
            token_valid          <= token_valid_next;
            mark_valid           <= mark_valid_next;
            reader_consume       <= consume_next ? 6'd1 << state6.slot : 6'd0;
            reader_finish        <= finish_next ? 6'd1 << state6.slot : 6'd0;
            reader_start         <= assign_accept ? 6'd1 << assign_slot : 6'd0;
        end
    end

    always_ff @(posedge clock) begin
        token_slot           <= state6.slot;
        token                <= token_next;
        mark_slot            <= state6.slot;
        mark_kind            <= mark_kind_next;
        mark_data            <= mark_data_next;
    end

    // One count register per reader, so no register drives all six funnels
    always_ff @(posedge clock) begin
        for (int s = 0; s < 6; s++)
            if (state6.slot == 3'(s))
                reader_consume_count[s] <= consume_count;
    end

    // SLOT BOOKKEEPING AND SEGMENT END
    wire done_move = done_valid && done_ready;

    always_comb begin
        busy_next = busy;
        if (assign_accept)
            busy_next[assign_slot] = 1'b1;
        if (done_move)
            busy_next[done_slot] = 1'b0;
    end

    // free is formed from the next busy bits and the reader's idle flag of
    // this cycle, so the port never waits on a reader. An idle flag falls
    // only at the reader's start, two cycles after the accept that has
    // already set busy, and busy holds until the done beat, so an idle flag
    // one cycle old can only keep a free slot closed for one more cycle.
    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            busy          <= 6'd0;
            free          <= 6'd0;
            start_pending <= 6'd0;
            done_pending  <= 6'd0;
            done_valid    <= 1'b0;
            done_slot     <= 3'd0;
        end else begin
            busy <= busy_next;
            free <= ~busy_next & reader_idle;

            if (assign_accept)
                start_pending[assign_slot] <= 1'b1;
            if (start_taken)
                start_pending[state6.slot] <= 1'b0;
            if (done_set)
                done_pending[state6.slot] <= 1'b1;

            if (done_move) begin
                done_valid              <= 1'b0;
                done_pending[done_slot] <= 1'b0;
            end else if (!done_valid && done_pending != 6'd0) begin
                done_valid <= 1'b1;
                done_slot  <= done_next;
            end
        end
    end

    always_comb begin
        done_next = '0;
        for (int s = 5; s >= 0; s--)
            if (done_pending[s])
                done_next = 3'(s);
    end

    always_ff @(posedge clock) begin
        if (done_set) begin
            end_result[state6.slot] <= final_result;
            end_code[state6.slot]   <= final_code;
        end
    end

    // The beat's fields are registered with done_valid, so the port is
    // driven from registers only.
    always_ff @(posedge clock) begin
        if (!done_valid) begin
            done_bank   <= segment_bank[done_next];
            done_tag    <= segment_tag[done_next];
            done_result <= end_result[done_next];
            done_code   <= end_code[done_next];
        end
    end

endmodule
