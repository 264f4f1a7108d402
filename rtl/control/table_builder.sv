// Entropy-code section decoder that writes an image's tables into engine banks.
module table_builder #(
    parameter logic UPGRADE_SLOT = 1'b0
) (
    input  logic        clock,
    input  logic        reset,
    input  logic        clear,

    // JOB
    input  logic        start_valid,
    output logic        start_ready,
    input  logic [2:0]  start_tag,
    input  logic [24:0] start_base,
    input  logic [13:0] start_section,      // E in bytes, 1 to 8,192
    input  logic [1:0]  start_planes,
    input  logic [5:0]  start_clusters,
    input  logic        start_profile,
    input  logic        start_lz77,
    input  logic [3:0]  start_link,
    input  logic [3:0]  start_bank,         // bank of each engine
    input  logic [3:0]  start_mask,         // zero for a check without writes

    output logic        finish_valid,
    output logic [3:0]  finish_code,

    input  logic        forget_valid,
    input  logic [2:0]  forget_tag,

    // SECTION READS
    output logic        read_valid,
    input  logic        read_ready,
    output logic [24:0] read_address,
    output logic [17:0] read_length,        // bytes minus one
    input  logic        word_valid,
    input  logic [31:0] word_data,

    // TABLE WRITES
    output logic [3:0]  table_write,
    output logic [3:0]  table_bank,
    output logic [1:0]  table_select,
    output logic [11:0] table_address,
    output logic [35:0] table_data
);

    localparam logic [3:0] BAD_CONTEXT_MAP   = 4'd3;
    localparam logic [3:0] BAD_DISTRIBUTION  = 4'd4;
    localparam logic [3:0] BAD_HYBRID_CONFIG = 4'd5;
    localparam logic [3:0] SECTION_OVERRUN   = 4'd6;

    localparam logic [1:0] SELECT_ALIAS    = 2'd0;
    localparam logic [1:0] SELECT_MAP      = 2'd1;
    localparam logic [1:0] SELECT_CLUSTER  = 2'd2;
    localparam logic [1:0] SELECT_IMAGE    = 2'd3;

    // FLAT DISTRIBUTION TABLE
    // Entry n - 1 holds 512 % n in bits 15:10 and 512 / n in bits 9:0.
    function automatic logic [63:0][15:0] flat_table();
        for (int count = 1; count <= 64; count++)
            flat_table[count-1] = {6'(512 % count), 10'(512 / count)};
    endfunction

    localparam logic [63:0][15:0] FLAT = flat_table();

    typedef enum logic [4:0] {
        IDLE, PRIME, LZ_MIN, LZ_CONFIG, LZ_CHECK, SETTINGS, MAP, CONFIG, CONFIG_CHECK,
        KIND, COUNT, TABLE, SYMBOLS, PAIR_START, NEXT_SET, DRAIN, FINISH
    } state_t;

    state_t state;

    // JOB REGISTERS
    logic [24:0] base;
    logic [13:0] section;
    logic [1:0]  planes;
    logic [5:0]  clusters;
    logic        profile;
    logic        lz77;
    logic [3:0]  link;
    logic [3:0]  bank;
    logic [3:0]  mask;

    // SECTION COPY
    // The copy runs beside the decode, which reads a word only once it has
    // landed. A job that fails early still waits for its copy to finish
    // before the next job, because the reads already requested must land.
    logic        copy_active;
    logic        copy_keep;                 // tag not retired during the copy

    assign start_ready = state == IDLE && !copy_active && !clear;

    // SECTION BUFFER
    logic [31:0] buffer [2048];
    logic [31:0] buffer_read_data;
    logic [10:0] buffer_read_address;        // combinational, data on the next cycle
    logic        buffer_valid;
    logic [2:0]  buffer_tag;

    logic [11:0] copy_total;
    logic [11:0] requested;
    logic [11:0] received;
    logic [13:0] left_bytes;

    assign left_bytes = section - {requested, 2'b00};

    always_ff @(posedge clock) begin
        if (word_valid && copy_active)
            buffer[received[10:0]] <= word_data;
        buffer_read_data <= buffer[buffer_read_address];
    end

    // BIT BUFFER
    // The next section bit is always bit 0 of the buffer, so every field is
    // read straight from a register and a field only shifts the buffer right.
    // A word from the section buffer is merged at the fill level when fewer
    // than 13 bits are left, in a cycle that reads no field. That keeps the
    // variable-position merge out of the shift loop, at one cycle for every
    // 32 bits read. The map is the exception, because its fields have a
    // fixed width.
    logic [43:0] bit_buffer;
    logic [43:0] shifted;
    logic [6:0]  bit_count;
    logic [31:0] held_word;                 // next word, from the block RAM output
    logic        held_valid;
    logic        read_pending;
    logic [10:0] fetch_index;
    logic [16:0] remaining;                 // section bits not yet read
    logic [12:0] peek;
    logic [3:0]  consume;
    logic        advance;
    logic        reading;                   // state reads a field this cycle

    assign peek = bit_buffer[12:0];

    // A map field is read from 6 bits up, also in a merge cycle, where the
    // merged buffer is shifted by the field's constant width. The map has a
    // flag of its own to keep the state decode out of the field test.
    logic        map_phase;

    wire decoding     = state != IDLE && state != PRIME;
    wire field_ready  = map_phase ? bit_count >= 7'd6 : bit_count >= 7'd13;
    wire merge        = decoding && held_valid && bit_count < 7'd13;
    wire [43:0] merged = bit_buffer | (44'(held_word) << bit_count);
    wire word_landed  = !copy_active || 12'(fetch_index) < received;
    wire read_issue   = decoding && !held_valid && !read_pending && word_landed;

    assign buffer_read_address = fetch_index;

    // FIELD DECODE
    logic [3:0]  length_code;
    logic [3:0]  explicit_bits;
    logic [9:0]  explicit_freq;
    logic        explicit_large;            // frequency above 512
    logic [10:0] config_field;
    logic        config_valid;

    always_comb begin
        length_code   = peek[3:0];
        explicit_bits = (length_code <= 4'd1) ? 4'd4 : 4'd3 + length_code;
        explicit_freq = 10'(length_code);
        for (int b = 2; b <= 10; b++)
            if (length_code == 4'(b))
                explicit_freq = 10'(1 << (b - 1)) | 10'(peek[12:4] & 9'((1 << (b - 1)) - 1));
        explicit_large = length_code == 4'd10 && peek[12:4] != 9'd0;
        config_valid = config_field[4:0] <= 5'd17
            && 5'(config_field[7:5]) + 5'(config_field[10:8]) <= config_field[4:0];
    end

    // DISTRIBUTION STATE
    logic [5:0]  context_limit;
    logic [8:0]  context_index;
    logic [8:0]  context_last;
    logic [5:0]  cluster;
    logic [1:0]  kind;
    logic [5:0]  symbol;
    logic [6:0]  alphabet;                  // n, 1 to 64
    logic        explicit_symbol;           // symbol of an explicit table below n
    logic [5:0]  single;                    // symbol, or n - 1
    logic [9:0]  flat_base;
    logic [5:0]  flat_extra;

    always_ff @(posedge clock) begin
        flat_base  <= FLAT[single][9:0];
        flat_extra <= FLAT[single][15:10];
    end

    logic [10:0] sum;
    logic [5:0]  min_symbol;
    logic [10:0] length_config;

    logic        classify_ready;
    logic        begin_cluster;
    logic        freq_valid;
    logic [9:0]  freq;
    logic        pair_start;
    logic        pair_busy;
    logic        entry_valid;
    logic [5:0]  entry_cluster;
    logic [5:0]  entry_bucket;
    logic [35:0] entry_data;

    // The pairing of a cluster runs on after the decoder has moved on, so the
    // alias builder is held in reset while the builder is idle. That stops a
    // failed job's pairing together with its port writes.
    alias_builder alias_table (
        .clock(clock), .reset(reset || clear || state == IDLE),
        .classify_ready(classify_ready), .begin_cluster(begin_cluster), .begin_index(cluster),
        .freq_valid(freq_valid), .freq(freq), .pair_start(pair_start), .pair_busy(pair_busy),
        .entry_valid(entry_valid), .entry_cluster(entry_cluster), .entry_bucket(entry_bucket),
        .entry_data(entry_data));

    // DECODER WRITES
    // Alias entries take the port first. A decoder write waits in these
    // registers for a cycle without one.
    logic        decode_write;
    logic [1:0]  decode_select;
    logic [11:0] decode_address;
    logic [35:0] decode_data;

    // MAIN SEQUENCE
    always_ff @(posedge clock) begin
        if (reset || clear) begin
            state         <= IDLE;
            buffer_valid  <= 1'b0;
            copy_active   <= 1'b0;
            read_valid    <= 1'b0;
            finish_valid  <= 1'b0;
            read_pending  <= 1'b0;
            bit_count     <= '0;
            held_valid    <= 1'b0;
            map_phase     <= 1'b0;
            decode_write  <= 1'b0;
            begin_cluster <= 1'b0;
            freq_valid    <= 1'b0;
            pair_start    <= 1'b0;
        end else begin
            finish_valid  <= 1'b0;
            begin_cluster <= 1'b0;
            freq_valid    <= 1'b0;
            pair_start    <= 1'b0;
            if (!entry_valid)
                decode_write <= 1'b0;

            if (forget_valid && forget_tag == buffer_tag) begin
                buffer_valid <= 1'b0;
                copy_keep    <= 1'b0;
            end
            if (freq_valid)
                sum <= sum + 11'(freq);

            // bit buffer
            read_pending <= read_issue;
            if (read_issue)
                fetch_index <= fetch_index + 11'd1;
            if (read_pending) begin
                held_word  <= buffer_read_data;
                held_valid <= 1'b1;
            end
            if (!decoding) begin
                bit_count  <= '0;
                held_valid <= 1'b0;
            end else if (merge && advance) begin
                bit_buffer <= merged >> 6;
                bit_count  <= bit_count + 7'd26;
                held_valid <= 1'b0;
                remaining  <= remaining - 17'd6;
            end else if (merge) begin
                bit_buffer <= merged;
                bit_count  <= bit_count + 7'd32;
                held_valid <= 1'b0;
            end else if (advance) begin
                bit_buffer <= shifted;
                bit_count  <= bit_count - 7'(consume);
                remaining  <= remaining - 17'(consume);
            end

            // section copy
            if (copy_active) begin
                if (read_valid && read_ready) begin
                    read_valid <= 1'b0;
                    requested  <= requested + 12'(read_length[17:2]) + 12'd1;
                end else if (!read_valid && requested == received && requested != copy_total) begin
                    read_valid   <= 1'b1;
                    read_address <= base + 25'd32 + 25'({requested, 2'b00});
                    read_length  <= (left_bytes > 14'd512) ? 18'd511 : 18'(left_bytes - 14'd1);
                end
                if (word_valid)
                    received <= received + 12'd1;
                if (received == copy_total) begin
                    copy_active  <= 1'b0;
                    buffer_valid <= copy_keep && !(forget_valid && forget_tag == buffer_tag);
                end
            end

            case (state)
                IDLE: if (start_valid) begin
                    base     <= start_base;
                    section  <= start_section;
                    planes   <= start_planes;
                    clusters <= start_clusters;
                    profile  <= start_profile;
                    lz77     <= start_lz77;
                    link     <= start_link;
                    bank     <= start_bank;
                    mask     <= start_mask;
                    copy_total <= 12'((15'(start_section) + 15'd3) >> 2);
                    requested  <= '0;
                    received   <= '0;
                    state      <= PRIME;
                    if (!(buffer_valid && buffer_tag == start_tag)) begin
                        buffer_valid <= 1'b0;
                        buffer_tag   <= start_tag;
                        copy_active  <= 1'b1;
                        copy_keep    <= 1'b1;
                    end
                end

                PRIME: begin
                    bit_buffer    <= '0;
                    fetch_index   <= '0;
                    remaining     <= {section, 3'b000};
                    context_index <= '0;
                    if (UPGRADE_SLOT && profile)
                        context_last <= (planes == 2'd1) ? 9'd158 : (planes == 2'd2) ? 9'd315 : 9'd472;
                    else
                        context_last <= (planes == 2'd1) ? 9'd143 : (planes == 2'd2) ? 9'd286 : 9'd429;
                    context_limit <= clusters;
                    cluster       <= '0;
                    min_symbol    <= '0;
                    length_config <= '0;
                    state         <= lz77 ? LZ_MIN : SETTINGS;
                end

                LZ_MIN: if (field_ready) begin
                    if (remaining < 17'd6)
                        fail(SECTION_OVERRUN);
                    else if (peek[5:0] == 6'd0)
                        fail(BAD_HYBRID_CONFIG);
                    else begin
                        min_symbol <= peek[5:0];
                        state      <= LZ_CONFIG;
                    end
                end

                LZ_CONFIG: if (field_ready) begin
                    if (remaining < 17'd11)
                        fail(SECTION_OVERRUN);
                    else begin
                        config_field <= peek[10:0];
                        state        <= LZ_CHECK;
                    end
                end

                LZ_CHECK: begin
                    if (!config_valid)
                        fail(BAD_HYBRID_CONFIG);
                    else begin
                        length_config <= config_field;
                        state         <= SETTINGS;
                    end
                end

                SETTINGS: begin
                    decode_write   <= 1'b1;
                    decode_select  <= SELECT_IMAGE;
                    decode_address <= '0;
                    decode_data    <= 36'({UPGRADE_SLOT && profile, link, planes, length_config, min_symbol, lz77});
                    map_phase      <= 1'b1;
                    state          <= MAP;
                end

                MAP: if (field_ready) begin
                    if (remaining < 17'd6)
                        fail(SECTION_OVERRUN);
                    else if (peek[5:0] >= context_limit)
                        fail(BAD_CONTEXT_MAP);
                    else begin
                        decode_write   <= 1'b1;
                        decode_select  <= SELECT_MAP;
                        decode_address <= {2'd0, UPGRADE_SLOT && profile, context_index};
                        decode_data    <= 36'(peek[5:0]);
                        context_index  <= context_index + 9'd1;
                        if (context_index == context_last) begin
                            map_phase <= 1'b0;
                            state     <= CONFIG;
                        end
                    end
                end

                CONFIG: if (field_ready) begin
                    if (remaining < 17'd11)
                        fail(SECTION_OVERRUN);
                    else begin
                        config_field <= peek[10:0];
                        state        <= CONFIG_CHECK;
                    end
                end

                CONFIG_CHECK: if (!(decode_write && entry_valid)) begin
                    if (!config_valid)
                        fail(BAD_HYBRID_CONFIG);
                    else begin
                        decode_write   <= 1'b1;
                        decode_select  <= SELECT_CLUSTER;
                        decode_address <= 12'(cluster);
                        decode_data    <= 36'(config_field);
                        begin_cluster  <= 1'b1;
                        state          <= KIND;
                    end
                end

                KIND: if (field_ready) begin
                    if (remaining < 17'd2)
                        fail(SECTION_OVERRUN);
                    else if (peek[1:0] == 2'd3)
                        fail(BAD_DISTRIBUTION);
                    else begin
                        kind  <= peek[1:0];
                        state <= COUNT;
                    end
                end

                COUNT: if (field_ready) begin
                    if (remaining < 17'd6)
                        fail(SECTION_OVERRUN);
                    else begin
                        single     <= peek[5:0];
                        alphabet   <= 7'(peek[5:0]) + 7'd1;
                        symbol     <= '0;
                        sum        <= '0;
                        explicit_symbol <= kind == 2'd2;
                        state      <= TABLE;
                    end
                end

                // the flat table entry of n settles in this cycle
                TABLE: state <= SYMBOLS;

                SYMBOLS: if (field_ready) begin
                    if (explicit_symbol && remaining < 17'd4)
                        fail(SECTION_OVERRUN);
                    else if (explicit_symbol && length_code > 4'd10)
                        fail(BAD_DISTRIBUTION);
                    else if (explicit_symbol && remaining < 17'(explicit_bits))
                        fail(SECTION_OVERRUN);
                    else if (explicit_symbol && explicit_large)
                        fail(BAD_DISTRIBUTION);
                    else begin
                        freq_valid <= 1'b1;
                        case (kind)
                            2'd0:    freq <= (symbol == single) ? 10'd512 : 10'd0;
                            2'd1:    freq <= (7'(symbol) >= alphabet) ? 10'd0
                                             : flat_base + 10'(symbol < flat_extra);
                            default: freq <= explicit_symbol ? explicit_freq : 10'd0;
                        endcase
                        next_symbol();
                    end
                end

                PAIR_START: begin
                    if (kind == 2'd2 && sum + 11'(freq) != 11'd512)
                        fail(BAD_DISTRIBUTION);
                    else begin
                        pair_start <= 1'b1;
                        state      <= NEXT_SET;
                    end
                end

                // the next cluster is classified while this one is paired
                NEXT_SET: if (!pair_start && classify_ready) begin
                    cluster <= cluster + 6'd1;
                    state   <= (cluster + 6'd1 == clusters) ? DRAIN : CONFIG;
                end

                // The last alias entry is on the port when the drain ends, as
                // the engine's margin before a bank's first read assumes.
                DRAIN: if (!pair_busy && !decode_write && !entry_valid)
                    state <= FINISH;

                FINISH: begin
                    finish_valid <= 1'b1;
                    finish_code  <= '0;
                    state        <= IDLE;
                end

                default: state <= IDLE;
            endcase
        end
    end

    // Symbols past the last one coded are zero, and the alias builder
    // takes them as a run without classifying them.
    task automatic next_symbol();
        symbol          <= symbol + 6'd1;
        explicit_symbol <= kind == 2'd2 && 7'(symbol) + 7'd1 < alphabet;
        if (symbol == single)
            state <= PAIR_START;
    endtask

    task automatic fail(input logic [3:0] code);
        map_phase    <= 1'b0;
        finish_valid <= 1'b1;
        finish_code  <= code;
        state        <= IDLE;
    endtask

    // CONSUMPTION
    // A field is consumed whether or not it passes its checks, because a
    // failed check ends the job. That keeps the checks off the shift loop.
    always_comb begin
        reading = 1'b0;
        consume = 4'd0;
        case (state)
            LZ_MIN, MAP, COUNT:  begin reading = 1'b1; consume = 4'd6; end
            LZ_CONFIG, CONFIG:   begin reading = 1'b1; consume = 4'd11; end
            KIND:                begin reading = 1'b1; consume = 4'd2; end
            SYMBOLS:             begin reading = explicit_symbol; consume = explicit_bits; end
            default: ;
        endcase
        advance = reading && field_ready;
    end

    // An explicit symbol's shift is selected by its length code directly,
    // with no decode in between, because this is the loop that sets Fmax.
    always_comb begin
        case (state)
            LZ_MIN, MAP, COUNT: shifted = bit_buffer >> 6;
            LZ_CONFIG, CONFIG:  shifted = bit_buffer >> 11;
            KIND:               shifted = bit_buffer >> 2;
            default: begin
                shifted = bit_buffer >> 4;
                for (int b = 2; b <= 10; b++)
                    if (bit_buffer[3:0] == 4'(b))
                        shifted = bit_buffer >> (3 + b);
            end
        endcase
    end

    // TABLE WRITE PORT
    always_ff @(posedge clock) begin
        if (reset || clear) begin
            table_write <= '0;
        end else begin
            table_write <= (state != IDLE && (entry_valid || decode_write)) ? mask : 4'd0;
            table_bank  <= bank;
            if (entry_valid) begin
                table_select  <= SELECT_ALIAS;
                table_address <= {entry_cluster, entry_bucket};
                table_data    <= entry_data;
            end else begin
                table_select  <= decode_select;
                table_address <= decode_address;
                table_data    <= decode_data;
            end
        end
    end

endmodule
