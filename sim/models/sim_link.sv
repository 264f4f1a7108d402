// Link word formats, checksums and the segment records that the receiver hands on.
package sim_link;

    localparam logic [3:0]  FRAMING_IDLE   = 4'b0001;
    localparam logic [3:0]  FRAMING_HEADER = 4'b0111;
    localparam logic [3:0]  FRAMING_BODY   = 4'b0011;
    localparam logic [3:0]  FRAMING_SYNC   = 4'b0101;
    localparam logic [55:0] TRAINING_WORD  = 56'hAA_AAAA_A555_5555;
    localparam logic [23:0] SYNC_MARKER    = 24'hC5A93E;
    localparam int          FRAME_WORDS    = 32;        // longest frame
    localparam int          FRAME_TOKENS   = 84;

    function automatic int frame_length(input int count);
        return 2 + (20 * count + 55) / 56;
    endfunction

    // CHECKSUMS
    function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [55:0] word);
        for (int i = 0; i < 56; i++) begin
            logic feedback;
            feedback = crc[31] ^ word[i];
            crc = {crc[30:0], 1'b0};
            if (feedback)
                crc ^= 32'h04C1_1DB7;
        end
        return crc;
    endfunction

    function automatic logic [31:0] frame_crc(input logic [55:0] words [FRAME_WORDS], input int length);
        logic [31:0] crc;
        crc = 32'hFFFF_FFFF;
        for (int w = 0; w < length; w++)
            crc = crc32_word(crc, w == length - 1 ? {words[w][55:32], 32'h0} : words[w]);
        return crc;
    endfunction

    function automatic logic [7:0] crc8(input logic [47:0] bits, input int count);
        logic [7:0] crc;
        crc = '0;
        for (int i = 0; i < count; i++) begin
            logic feedback;
            feedback = crc[7] ^ bits[i];
            crc = {crc[6:0], 1'b0};
            if (feedback)
                crc ^= 8'h07;
        end
        return crc;
    endfunction

    function automatic logic [29:0] credit_message(input logic [7:0] expected, input logic [4:0] free,
                                                   input logic resend, input logic [7:0] epoch);
        logic [21:0] fields;
        fields = {epoch, resend, free, expected};
        return {crc8({26'b0, fields}, 22), fields};
    endfunction

    function automatic logic [55:0] sync_word(input logic [7:0] epoch, input logic [7:0] sequence_number);
        logic [47:0] fields;
        fields = {8'b0, sequence_number, epoch, SYNC_MARKER};
        return {crc8(fields, 48), fields};
    endfunction

    // FRAME FIELDS
    typedef struct packed {
        logic [3:0]  first_row;
        logic [6:0]  gx;
        logic [15:0] segment;
        logic [3:0]  image;
        logic [7:0]  frame_index;
        logic [6:0]  count;
        logic [7:0]  sequence_number;
        logic [1:0]  kind;
    } header_t;

    typedef struct packed {
        logic        zero;
        logic [3:0]  code;
        logic [1:0]  result;
        logic [3:0]  columns_minus_one;
        logic [3:0]  rows_minus_one;
        logic [1:0]  plane;
        logic [6:0]  gy;
    } tail_t;

    function automatic logic [19:0] frame_token(input logic [55:0] words [FRAME_WORDS], input int index);
        logic [19:0] token;
        for (int b = 0; b < 20; b++) begin
            int p;
            p = 20 * index + b;
            token[b] = words[1 + p / 56][p % 56];
        end
        return token;
    endfunction

    // SEGMENT RECORDS
    class segment_record;
        int          epoch;
        int          image;
        int          segment;
        int          gx;
        int          gy;
        int          plane;
        int          first_row;
        int          rows;
        int          columns;
        int          result;
        int          code;
        bit          aborted;            // ended by an abort frame, a reset frame or a new epoch
        string       ended_by;           // "last", "abort", "reset" or "epoch"
        int          frames;
        realtime     first_time;
        realtime     last_time;
        logic [19:0] tokens [$];
    endclass

endpackage
