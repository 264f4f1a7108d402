// Link frame fields, sizes and check codes shared by the link modules.
package link_types;

    localparam logic [10:0] TRAINING_WORDS = 11'd1024;
    localparam logic [9:0]  ACK_TIMEOUT    = 10'd600;   // link cycles
    localparam logic [10:0] CREDIT_TIMEOUT = 11'd1200;

    localparam logic [55:0] TRAINING_WORD = 56'hAA_AAAA_A555_5555;
    localparam logic [23:0] SYNC_MARKER   = 24'hC5A93E;

    localparam logic [3:0] FRAMING_IDLE   = 4'b0001;
    localparam logic [3:0] FRAMING_BODY   = 4'b0011;
    localparam logic [3:0] FRAMING_SYNC   = 4'b0101;
    localparam logic [3:0] FRAMING_HEADER = 4'b0111;

    // The testbenches use every kind, the design only some.
    /* verilator lint_off UNUSEDPARAM */
    localparam logic [1:0] KIND_DATA  = 2'd0;
    localparam logic [1:0] KIND_LAST  = 2'd1;
    localparam logic [1:0] KIND_ABORT = 2'd2;
    localparam logic [1:0] KIND_RESET = 2'd3;

    localparam logic [1:0] RESULT_ABORTED = 2'd3;
    /* verilator lint_on UNUSEDPARAM */

    // Header and tail fields of one replay slot; the identity is the start
    // entry's bits 47:0.
    typedef struct packed {
        logic [4:0]  payload;       // payload words, 0 to 30
        logic [4:0]  entries;       // token entries in the slot, 0 to 28
        logic [3:0]  error;
        logic [1:0]  result;
        logic [47:0] identity;
        logic [7:0]  index;
        logic [6:0]  count;
        logic [1:0]  kind;
    } frame_meta_t;

    // Payload words of a frame of count tokens, ceil(20 count / 56), as a
    // table so that synthesis builds no divider.
    function automatic logic [127:0][4:0] payload_table();
        logic [127:0][4:0] table_words;
        for (int count = 0; count < 128; count++)
            table_words[count] = count > 84 ? 5'd30 : 5'((20 * count + 55) / 56);
        return table_words;
    endfunction

    localparam logic [127:0][4:0] PAYLOAD_WORDS = payload_table();

    function automatic logic [4:0] payload_words(input logic [6:0] count);
        return PAYLOAD_WORDS[count];
    endfunction

    // CHECK CODES
    // The serial forms define the codes. The parallel forms XOR fixed bit
    // sets taken from them, so that synthesis builds balanced trees.
    function automatic logic [31:0] crc32_serial(input logic [31:0] crc, input logic [55:0] data);
        logic [31:0] register;
        logic        feedback;
        register = crc;
        for (int i = 0; i < 56; i++) begin
            feedback = register[31] ^ data[i];
            register = {register[30:0], 1'b0} ^ (feedback ? 32'h04C11DB7 : 32'h0);
        end
        return register;
    endfunction

    function automatic logic [7:0] crc8_serial(input logic [47:0] data, input int count);
        logic [7:0] register;
        logic       feedback;
        register = 8'h00;
        for (int i = 0; i < 48; i++) begin
            if (i < count) begin
                feedback = register[7] ^ data[i];
                register = {register[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
            end
        end
        return register;
    endfunction

    function automatic logic [31:0][87:0] crc32_masks();
        logic [31:0][87:0] masks;
        logic [31:0]       column;
        for (int j = 0; j < 88; j++) begin
            column = j < 32 ? crc32_serial(32'd1 << j, 56'd0) : crc32_serial(32'd0, 56'd1 << (j - 32));
            for (int i = 0; i < 32; i++)
                masks[i][j] = column[i];
        end
        return masks;
    endfunction

    function automatic logic [7:0][47:0] crc8_masks(input int count);
        logic [7:0][47:0] masks;
        logic [7:0]       column;
        for (int j = 0; j < 48; j++) begin
            column = crc8_serial(48'd1 << j, count);
            for (int i = 0; i < 8; i++)
                masks[i][j] = column[i];
        end
        return masks;
    endfunction

    localparam logic [31:0][87:0] CRC32_MASKS    = crc32_masks();
    localparam logic [7:0][47:0]  CRC8_MASKS_48  = crc8_masks(48);
    localparam logic [7:0][47:0]  CRC8_MASKS_22  = crc8_masks(22);

    function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [55:0] data);
        logic [31:0] result;
        for (int i = 0; i < 32; i++)
            result[i] = ^({data, crc} & CRC32_MASKS[i]);
        return result;
    endfunction

    // The CRC is linear, so the data's share and the register's share can
    // be formed apart and XORed.
    function automatic logic [31:0] crc32_data(input logic [55:0] data);
        return crc32_word(32'd0, data);
    endfunction

    function automatic logic [31:0] crc32_state(input logic [31:0] crc);
        return crc32_word(crc, 56'd0);
    endfunction

    function automatic logic [7:0] crc8_48(input logic [47:0] data);
        logic [7:0] result;
        for (int i = 0; i < 8; i++)
            result[i] = ^(data & CRC8_MASKS_48[i]);
        return result;
    endfunction

    function automatic logic [7:0] crc8_22(input logic [21:0] data);
        logic [7:0] result;
        for (int i = 0; i < 8; i++)
            result[i] = ^({26'd0, data} & CRC8_MASKS_22[i]);
        return result;
    endfunction

    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic [55:0] header_word(input frame_meta_t meta, input logic [7:0] seq);
        return {meta.identity[39:36], meta.identity[26:20], meta.identity[19:4], meta.identity[3:0],
                meta.index, meta.count, seq, meta.kind};
    endfunction

    // Tail word with the CRC field zero.
    function automatic logic [55:0] tail_word(input frame_meta_t meta);
        return {1'b0, meta.error, meta.result, meta.identity[47:44], meta.identity[43:40],
                meta.identity[35:34], meta.identity[33:27], 32'd0};
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    function automatic logic [55:0] sync_word(input logic [7:0] epoch, input logic [7:0] seq);
        logic [47:0] low;
        low = {8'd0, seq, epoch, SYNC_MARKER};
        return {crc8_48(low), low};
    endfunction

endpackage
