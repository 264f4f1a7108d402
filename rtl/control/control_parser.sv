// Header and segment table checks, staging refills and section reads over the control reader.
module control_parser #(
    parameter logic UPGRADE_SLOT = 1'b0
) (
    input  logic        clock,
    input  logic        reset,
    input  logic        clear,
    input  logic        enable,

    // PARSE JOBS
    input  logic        job_valid,
    output logic        job_ready,
    input  logic [2:0]  job_tag,
    input  logic [24:0] job_base,
    input  logic [22:0] job_length,         // stored length modulo 2^23

    output logic        result_valid,
    output logic [2:0]  result_tag,
    output logic [3:0]  result_code,
    output logic [14:0] result_width,
    output logic [1:0]  result_planes,
    output logic [5:0]  result_clusters,
    output logic        result_profile,
    output logic        result_lz77,
    output logic [13:0] result_section,
    output logic [15:0] result_segments,

    // STAGING WRITES
    output logic        stage_valid,
    output logic [2:0]  stage_tag,
    output logic [5:0]  stage_slot,
    output logic [64:0] stage_entry,

    // STAGING REFILLS
    input  logic        refill_valid,
    output logic        refill_ready,
    input  logic [2:0]  refill_tag,
    input  logic [5:0]  refill_slot,
    input  logic [17:0] refill_length,      // bytes minus one, 32 entries at most
    input  logic [24:0] refill_address,
    input  logic        parse_hold,         // a first load is about to read its section

    // SECTION READS
    input  logic        section_valid,
    output logic        section_ready,
    input  logic [24:0] section_address,
    input  logic [17:0] section_length,
    output logic        section_word_valid,
    output logic [31:0] section_word_data,

    // CONTROL READER
    output logic        read_valid,
    input  logic        read_ready,
    output logic [24:0] read_address,
    output logic [17:0] read_length,        // bytes minus one
    input  logic        word_valid,
    output logic        word_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [35:0] word_data           // byte count and bit 35 unused: lengths come from the table
    /* verilator lint_on UNUSEDSIGNAL */
);

    localparam logic [3:0] NONE              = 4'd0;
    localparam logic [3:0] BAD_MAGIC         = 4'd1;
    localparam logic [3:0] BAD_HEADER        = 4'd2;
    localparam logic [3:0] BAD_SEGMENT_TABLE = 4'd7;
    localparam logic [3:0] TRUNCATED         = 4'd15;

    localparam int CHUNK_ENTRIES = 64;

    typedef enum logic [1:0] {OWNER_HEADER, OWNER_TABLE, OWNER_REFILL, OWNER_SECTION} owner_t;
    typedef enum logic [1:0] {READER_IDLE, READER_REQUEST, READER_RECEIVE} reader_t;
    typedef enum logic [3:0] {
        PARSE_IDLE, PARSE_HEADER, PARSE_CHECK, PARSE_SUM, PARSE_RANGE, PARSE_DECIDE, PARSE_CHUNK,
        PARSE_TABLE, PARSE_FINAL
    } parse_t;

    reader_t reader;
    owner_t  owner;
    parse_t  parse;
    logic    parse_wants;                   // parse job waits for the reader

    // JOB REGISTERS
    logic [2:0]  tag;
    logic [24:0] base;
    logic [23:0] stored_length;

    // HEADER WORDS
    logic [31:0] header [8];
    logic [2:0]  header_count;

    wire [31:0] magic     = header[0];
    wire [31:0] length    = header[1];
    wire [15:0] width     = header[2][15:0];
    wire [15:0] height    = header[2][31:16];
    wire [7:0]  planes    = header[3][7:0];
    wire [7:0]  profile   = header[3][15:8];
    wire [7:0]  clusters  = header[3][23:16];
    wire [7:0]  flags     = header[3][31:24];
    wire [31:0] section   = header[4];
    wire [31:0] segments  = header[5];

    // HEADER CHECK
    logic        magic_ok;
    logic        fields_ok;
    logic        length_ok;
    logic        stored_ok;
    logic [20:0] data_offset;
    logic [19:0] table_bytes;               // 12 S
    logic [7:0]  group_columns;
    logic [7:0]  group_rows;
    logic [7:0]  last_group_row;
    logic [4:0]  last_block_rows;           // block rows of the last group row
    logic [3:0]  last_rows_less_one;

    assign last_rows_less_one = height[6:3] - {3'd0, height[2:0] == 3'd0};
    logic [23:0] table_offset;              // from the image base

    // TABLE CHECK
    logic [15:0] index;
    logic [6:0]  chunk_entries;             // 1 to 64
    logic [17:0] chunk_length;              // bytes minus one
    logic [1:0]  phase;
    logic        table_bad;
    logic [23:0] expected;
    logic [23:0] expected_next;             // end of the entry whose size word came last
    logic [18:0] previous_size;
    logic [22:0] offset_word;
    logic [31:0] size_word;
    logic        offset_ok;
    logic        size_ok;

    // REFILL
    logic [2:0]  refill_tag_held;
    logic [5:0]  slot;

    // READER REQUEST
    // Refills come first because an engine may be waiting for them, then
    // section reads, then the parse job, one request at a time. A parse read
    // is not started while the hold is up, because the section read that
    // follows would wait for every word of it.
    wire reader_free  = reader == READER_IDLE && enable && !clear;
    wire pick_refill  = reader_free && refill_valid;
    wire pick_section = reader_free && !refill_valid && section_valid;
    wire pick_parse   = reader_free && !refill_valid && !section_valid && parse_wants && !parse_hold;

    always_ff @(posedge clock) begin
        if (reset || clear) begin
            reader       <= READER_IDLE;
            read_valid   <= 1'b0;
        end else begin
            case (reader)
                READER_IDLE: begin
                    if (pick_refill) begin
                        owner           <= OWNER_REFILL;
                        refill_tag_held <= refill_tag;
                        read_address    <= refill_address;
                        read_length     <= refill_length;
                        read_valid      <= 1'b1;
                        reader          <= READER_REQUEST;
                    end else if (pick_section) begin
                        owner        <= OWNER_SECTION;
                        read_address <= section_address;
                        read_length  <= section_length;
                        read_valid   <= 1'b1;
                        reader       <= READER_REQUEST;
                    end else if (pick_parse && parse == PARSE_HEADER) begin
                        owner        <= OWNER_HEADER;
                        read_address <= base;
                        read_length  <= 18'd31;
                        read_valid   <= 1'b1;
                        reader       <= READER_REQUEST;
                    end else if (pick_parse) begin
                        owner        <= OWNER_TABLE;
                        read_address <= base + 25'(table_offset);
                        read_length  <= chunk_length;
                        read_valid   <= 1'b1;
                        reader       <= READER_REQUEST;
                    end
                end

                READER_REQUEST: if (read_ready) begin
                    read_valid <= 1'b0;
                    reader     <= READER_RECEIVE;
                end

                READER_RECEIVE: if (word_valid && word_data[34])
                    reader <= READER_IDLE;

                default: reader <= READER_IDLE;
            endcase
        end
    end

    assign refill_ready  = reader_free;
    assign section_ready = reader_free && !refill_valid;
    assign word_ready    = 1'b1;

    wire receiving = reader == READER_RECEIVE && word_valid;

    assign section_word_valid = receiving && owner == OWNER_SECTION;
    assign section_word_data  = word_data[31:0];

    // ENTRY ASSEMBLY
    // Words of the table and of refills arrive three to an entry. Stray words
    // (no request of ours outstanding) are taken and dropped, because the
    // SDRAM side may land bursts of a cancelled read before its abort ends.
    wire entry_word = receiving && (owner == OWNER_TABLE || owner == OWNER_REFILL);

    logic [7:0]  group_x;
    logic [7:0]  group_y;
    logic [7:0]  plane_byte;
    logic [3:0]  first_row;
    logic [3:0]  rows_minus_one;
    logic [4:0]  block_rows;
    logic        group_ok;

    always_comb begin
        group_x        = word_data[7:0];
        group_y        = word_data[15:8];
        plane_byte     = word_data[23:16];
        first_row      = word_data[27:24];
        rows_minus_one = word_data[31:28];
        block_rows     = (group_y == last_group_row) ? last_block_rows : 5'd16;
        group_ok = group_x < group_columns && group_y < group_rows
            && plane_byte[7:2] == 6'd0 && plane_byte[1:0] < planes[1:0]
            && 5'(first_row) + 5'(rows_minus_one) + 5'd1 <= block_rows;
    end

    always_ff @(posedge clock) begin
        stage_valid <= 1'b0;
        if (pick_refill)
            slot <= refill_slot;
        if (entry_word) begin
            case (phase)
                2'd0: begin
                    offset_word <= word_data[22:0];
                    offset_ok   <= word_data[31:0] == 32'(expected);
                    phase       <= 2'd1;
                end
                2'd1: begin
                    size_word     <= word_data[31:0];
                    expected_next <= expected + 24'({word_data[18:2] + 17'(word_data[1:0] != 2'd0), 2'b00});
                    size_ok   <= word_data[31:0] >= 32'd4 && word_data[31:0] <= 32'd262144
                        && (index == 16'd0 || word_data[18:0] <= previous_size);
                    phase     <= 2'd2;
                end
                default: begin
                    phase       <= 2'd0;
                    stage_entry <= {offset_word, 18'(size_word - 32'd1), group_x[6:0], group_y[6:0],
                                    plane_byte[1:0], first_row, rows_minus_one};
                    if (owner == OWNER_REFILL) begin
                        stage_valid <= 1'b1;
                        stage_tag   <= refill_tag_held;
                        stage_slot  <= slot;
                        slot        <= slot + 6'd1;
                    end else begin
                        stage_valid <= index < 16'd64;
                        stage_tag   <= tag;
                        stage_slot  <= index[5:0];
                    end
                end
            endcase
        end
        if (reader == READER_IDLE)
            phase <= 2'd0;
    end

    // PARSE SEQUENCE
    assign job_ready = parse == PARSE_IDLE && !clear;

    always_ff @(posedge clock) begin
        if (reset || clear) begin
            parse        <= PARSE_IDLE;
            parse_wants  <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            result_valid <= 1'b0;

            if (pick_parse)
                parse_wants <= 1'b0;

            case (parse)
                PARSE_IDLE: if (job_valid) begin
                    tag           <= job_tag;
                    base          <= job_base;
                    stored_length <= {job_length == 23'd0, job_length};
                    header_count  <= '0;
                    // The tag register loads in this same cycle, so a result given
                    // here must carry the job's tag rather than the last image's.
                    if (job_length < 23'd32 && job_length != 23'd0) begin
                        finish(job_tag, TRUNCATED);
                    end else begin
                        parse       <= PARSE_HEADER;
                        parse_wants <= 1'b1;
                    end
                end

                PARSE_HEADER: if (receiving && owner == OWNER_HEADER) begin
                    header[header_count] <= word_data[31:0];
                    header_count <= header_count + 3'd1;
                    if (word_data[34])
                        parse <= PARSE_CHECK;
                end

                PARSE_CHECK: begin
                    magic_ok  <= magic == 32'h534E4144;
                    fields_ok <= width >= 16'd1 && width <= 16'd16384
                        && height >= 16'd1 && height <= 16'd16384
                        && planes >= 8'd1 && planes <= 8'd3
                        && (profile == 8'd0 && clusters >= 8'd1 && clusters <= 8'd36
                            || UPGRADE_SLOT && profile == 8'd1 && clusters >= 8'd1 && clusters <= 8'd40)
                        && flags[7:1] == 7'd0
                        && section >= 32'd1 && section <= 32'd8192
                        && segments >= 32'd1 && segments <= 32'd65535
                        && header[6] == 32'd0 && header[7] == 32'd0;
                    table_bytes   <= {segments[15:0], 3'b000} + {1'b0, segments[15:0], 2'b00};
                    table_offset  <= 24'd32 + 24'({section[13:2] + 12'(section[1:0] != 2'd0), 2'b00});
                    group_columns <= 8'((17'(width) + 17'd127) >> 7);
                    group_rows    <= 8'((17'(height) + 17'd127) >> 7);
                    last_block_rows <= {1'b0, last_rows_less_one} + 5'd1;
                    stored_ok     <= length == 32'(stored_length);
                    parse         <= PARSE_SUM;
                end

                PARSE_SUM: begin
                    data_offset    <= 21'(table_offset) + 21'(table_bytes);
                    last_group_row <= group_rows - 8'd1;
                    parse          <= PARSE_RANGE;
                end

                PARSE_RANGE: begin
                    length_ok <= 32'(data_offset) + 32'd4 <= length && length <= 32'd8388608;
                    parse     <= PARSE_DECIDE;
                end

                PARSE_DECIDE: begin
                    if (!magic_ok) begin
                        finish(tag, BAD_MAGIC);
                    end else if (!fields_ok || !length_ok) begin
                        finish(tag, BAD_HEADER);
                    end else if (!stored_ok) begin
                        finish(tag, TRUNCATED);
                    end else begin
                        index         <= '0;
                        table_bad     <= 1'b0;
                        expected      <= 24'(data_offset);
                        chunk_entries <= (segments[15:0] > 16'(CHUNK_ENTRIES)) ? 7'(CHUNK_ENTRIES) : 7'(segments[15:0]);
                        parse         <= PARSE_CHUNK;
                    end
                end

                PARSE_TABLE: begin
                    if (entry_word && owner == OWNER_TABLE && phase == 2'd2) begin
                        index         <= index + 16'd1;
                        table_offset  <= table_offset + 24'd12;
                        expected      <= expected_next;
                        previous_size <= size_word[18:0];
                        if (!offset_ok || !size_ok || !group_ok || expected_next > 24'(length))
                            table_bad <= 1'b1;
                    end
                    if (receiving && owner == OWNER_TABLE && word_data[34])
                        parse <= PARSE_FINAL;
                end

                PARSE_FINAL: begin
                    if (table_bad) begin
                        finish(tag, BAD_SEGMENT_TABLE);
                    end else if (index == segments[15:0]) begin
                        finish(tag, expected == 24'(length) ? NONE : BAD_SEGMENT_TABLE);
                    end else begin
                        chunk_entries <= (segments[15:0] - index > 16'(CHUNK_ENTRIES)) ? 7'(CHUNK_ENTRIES)
                                         : 7'(segments[15:0] - index);
                        parse         <= PARSE_CHUNK;
                    end
                end

                PARSE_CHUNK: begin
                    chunk_length <= 18'({chunk_entries, 3'b000}) + 18'({chunk_entries, 2'b00}) - 18'd1;
                    parse        <= PARSE_TABLE;
                    parse_wants  <= 1'b1;
                end

                default: parse <= PARSE_IDLE;
            endcase
        end
    end

    task automatic finish(input logic [2:0] image, input logic [3:0] code);
        result_valid <= 1'b1;
        result_tag   <= image;
        result_code  <= code;
        parse        <= PARSE_IDLE;
        parse_wants  <= 1'b0;
    endtask

    assign result_width    = width[14:0];
    assign result_planes   = planes[1:0];
    assign result_clusters = clusters[5:0];
    assign result_profile  = UPGRADE_SLOT && profile[0];
    assign result_lz77     = flags[0];
    assign result_section  = section[13:0];
    assign result_segments = segments[15:0];

endmodule
