// Dual-clock FIFO of whole link frames from one engine to the link.
module frame_fifo (
    input  logic        write_clock,
    input  logic        write_reset,
    input  logic        write_valid,
    input  logic [71:0] write_data,
    input  logic        write_end,
    output logic        write_room,
    output logic        write_flushing,

    input  logic        read_clock,
    input  logic        read_reset,
    output logic        read_frame,
    input  logic        read_enable,
    output logic [71:0] read_data,
    output logic        read_flushing
);

    typedef logic [10:0] pointer_t;

    function automatic pointer_t to_gray(pointer_t value);
        return value ^ (value >> 1);
    endfunction

    // Each bit is the parity of the bits above it, formed as its own tree.
    // The running form was mapped as a chain of eight LUTs, which missed the
    // engine clock once the write side was placed in the link region.
    function automatic pointer_t from_gray(pointer_t value);
        pointer_t result;
        for (int i = 0; i <= 10; i++)
            result[i] = ^(value >> i);
        return result;
    endfunction

    localparam int ROOM_LIMIT = 1024 - 64;  // entries in use with write_room still high

    // FLUSH HANDSHAKE
    logic write_busy;
    logic write_clear;
    logic read_busy;
    logic read_clear;

    // The far-reset outputs assert without regard to the other clock, and
    // the mover and the framer are not in reset then, so both sides take the
    // far reset only through the synchronized flush levels.
    /* verilator lint_off PINCONNECTEMPTY */
    flush_handshake flush (
        .write_clock, .write_reset, .write_purge(1'b0),
        .write_busy, .write_clear, .write_far_reset(),
        .read_clock, .read_reset,
        .read_busy, .read_clear, .read_far_reset()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // CROSSING POINTERS
    // The published count crosses in frames, not entries. A frame end moves
    // the entry pointer by up to 29, which a Gray code cannot carry, while
    // the frame count moves by one. The read side never needs the entry
    // pointer, because it takes each frame's length from its head.
    pointer_t frames_gray;              // frames written, write clock
    pointer_t read_gray;                // entries read, read clock
    pointer_t frames_gray_seen;
    pointer_t read_gray_seen;

    sync_bit #(.WIDTH(11)) frames_sync (
        .clock(read_clock), .data_in(frames_gray), .data_out(frames_gray_seen));
    sync_bit #(.WIDTH(11)) read_sync (
        .clock(write_clock), .data_in(read_gray), .data_out(read_gray_seen));

    // WRITE SIDE
    // write_flushing is the handshake's busy level a cycle late. A write in
    // that cycle is taken and then cleared with the rest by the flush, which
    // comes several cycles later.
    always_ff @(posedge write_clock or posedge write_reset)
        if (write_reset)
            write_flushing <= 1'b1;
        else
            write_flushing <= write_busy;

    wire accept = write_valid && !write_flushing;

    // Room counts entries from their acceptance at the input, so the two
    // pipeline stages need no margin of their own.
    pointer_t accepted;
    pointer_t read_pointer_seen;

    always_ff @(posedge write_clock)
        read_pointer_seen <= from_gray(read_gray_seen);

    pointer_t accepted_next;
    pointer_t used_next;

    assign accepted_next = accepted + pointer_t'(accept);
    assign used_next     = accepted_next - read_pointer_seen;

    always_ff @(posedge write_clock or posedge write_reset) begin
        if (write_reset) begin
            accepted   <= '0;
            write_room <= 1'b0;
        end else if (write_clear) begin
            accepted   <= '0;
            write_room <= 1'b0;
        end else begin
            accepted   <= accepted_next;
            write_room <= !write_busy && used_next <= pointer_t'(ROOM_LIMIT);
        end
    end

    // WRITE PIPELINE
    // Two engine-domain stages carry each entry from the mover to the block
    // RAMs, which sit beside the link at the left of the die. The carry
    // stage is placed between the two, the ram stage beside the block RAMs.
    logic        carry_valid;
    logic [71:0] carry_data;
    logic        carry_end;
    logic        ram_write;
    logic [71:0] ram_data;
    logic        ram_end;

    always_ff @(posedge write_clock or posedge write_reset) begin
        if (write_reset) begin
            carry_valid <= 1'b0;
            ram_write   <= 1'b0;
        end else if (write_clear) begin
            carry_valid <= 1'b0;
            ram_write   <= 1'b0;
        end else begin
            carry_valid <= accept;
            ram_write   <= carry_valid;
        end
    end

    always_ff @(posedge write_clock) begin
        carry_data <= write_data;
        carry_end  <= write_end;
        ram_data   <= carry_data;
        ram_end    <= carry_end;
    end

    // A frame is published with its last entry. The Gray count has no
    // asynchronous reset, so a reset never makes it jump while the read
    // side may sample it. The flush clears it while the read side ignores it.
    pointer_t write_pointer;
    pointer_t frames;

    always_ff @(posedge write_clock) begin
        if (write_clear) begin
            write_pointer <= '0;
            frames        <= '0;
            frames_gray   <= '0;
        end else if (ram_write) begin
            write_pointer <= write_pointer + 11'd1;
            if (ram_end) begin
                frames      <= frames + 11'd1;
                frames_gray <= to_gray(frames + 11'd1);
            end
        end
    end

    // READ SIDE
    // read_frame and read_flushing are registered from the same busy level,
    // so read_frame is low in every cycle that read_flushing is high.
    pointer_t read_pointer;
    pointer_t started;                  // heads read
    pointer_t started_gray;
    pointer_t started_gray_after;       // started + 1, Gray
    // The rest of a frame is counted in tokens, three a read, so no
    // division by three is needed.
    logic [6:0] tokens_left;            // tokens of the frame not yet read
    logic [2:0] head_wait;              // a head read one, two and three cycles ago
    logic [6:0] head_count;
    logic       boundary;               // the next read is a head

    wire head_read   = read_enable && boundary;
    wire tokens_read = read_enable && !boundary;

    // Both compares are formed from registers, and the late head read only
    // picks one of them. Each compare is built as six LUTs of two bit pairs
    // and their OR, and kept so, because synthesis otherwise chains it and
    // folds the head read into it.
    function automatic logic [5:0] pair_differs(input pointer_t left, input pointer_t right);
        logic [5:0] differs;
        for (int k = 0; k < 6; k++)
            differs[k] = left[2*k] != right[2*k] || (k < 5 && left[2*k+1] != right[2*k+1]);
        return differs;
    endfunction

    (* keep *) wire [5:0] now_differs   = pair_differs(frames_gray_seen, started_gray);
    (* keep *) wire [5:0] after_differs = pair_differs(frames_gray_seen, started_gray_after);
    (* keep *) wire       unread_now    = now_differs != '0;
    (* keep *) wire       unread_after  = after_differs != '0;

    always_ff @(posedge read_clock or posedge read_reset) begin
        if (read_reset) begin
            read_flushing <= 1'b1;
            read_frame    <= 1'b0;
        end else begin
            read_flushing <= read_busy;
            read_frame    <= !read_busy && (head_read ? unread_after : unread_now);
        end
    end

    always_ff @(posedge read_clock) begin
        if (read_clear) begin
            read_pointer       <= '0;
            read_gray          <= '0;
            started            <= '0;
            started_gray       <= '0;
            started_gray_after <= to_gray(11'd1);
        end else begin
            if (read_enable) begin
                read_pointer <= read_pointer + 11'd1;
                read_gray    <= to_gray(read_pointer + 11'd1);
            end
            if (head_read) begin
                started            <= started + 11'd1;
                started_gray       <= started_gray_after;
                started_gray_after <= to_gray(started + 11'd2);
            end
        end
    end

    // The head is on read_data two cycles after its read, and its token
    // count gives the length of the rest. The count is registered a cycle
    // later, because the block RAM output is late. The framer never reads
    // in the three cycles after a head.
    always_ff @(posedge read_clock)
        head_count <= read_data[56:50];

    // Every term but read_enable is formed from registers, because
    // read_enable comes from the framer's register across the link region.
    wire [6:0] tokens_after = tokens_left[6:2] == '0 ? 7'd0 : tokens_left - 7'd3;
    wire [6:0] tokens_held  = head_wait[2] ? head_count : tokens_left;
    wire       settled      = head_wait[1:0] == '0;
    wire       rest_after   = settled && (head_wait[2] ? head_count == '0 : tokens_left[6:2] == '0);
    wire       rest_held    = settled && (head_wait[2] ? head_count == '0 : tokens_left == '0);

    always_ff @(posedge read_clock or posedge read_reset) begin
        if (read_reset) begin
            tokens_left <= '0;
            head_wait   <= '0;
            boundary    <= 1'b1;
        end else if (read_clear) begin
            tokens_left <= '0;
            head_wait   <= '0;
            boundary    <= 1'b1;
        end else begin
            head_wait   <= {head_wait[1:0], head_read};
            tokens_left <= tokens_read && !head_wait[2] ? tokens_after : tokens_held;
            boundary    <= read_enable ? !boundary && rest_after : rest_held;
        end
    end

    // STORAGE
    // Four 1024 x 18 block RAMs, written on the engine clock and read on the
    // link clock through the output register, which synthesis does not
    // infer. read_data is valid two cycles after read_enable, in simulation
    // too.
    wire [9:0] write_address = write_pointer[9:0];
    wire [9:0] read_address  = read_pointer[9:0];

`ifdef SYNTHESIS
    for (genvar part = 0; part < 4; part++) begin : storage
        wire [17:0] write_word = ram_data[18*part +: 18];
        wire [17:0] read_word;

        DP16KD #(
            .DATA_WIDTH_A(18), .DATA_WIDTH_B(18),
            .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
            .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
            .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
            .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
            .GSR("DISABLED")
        ) ram (
            .CLKA(write_clock), .WEA(1'b1), .CEA(ram_write), .OCEA(1'b1), .RSTA(1'b0),
            .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
            .ADA0(1'b1),
            .ADA1(1'b1),
            .ADA2(1'b0),
            .ADA3(1'b0),
            .ADA4(write_address[0]),
            .ADA5(write_address[1]),
            .ADA6(write_address[2]),
            .ADA7(write_address[3]),
            .ADA8(write_address[4]),
            .ADA9(write_address[5]),
            .ADA10(write_address[6]),
            .ADA11(write_address[7]),
            .ADA12(write_address[8]),
            .ADA13(write_address[9]),
            .DIA0(write_word[0]),
            .DIA1(write_word[1]),
            .DIA2(write_word[2]),
            .DIA3(write_word[3]),
            .DIA4(write_word[4]),
            .DIA5(write_word[5]),
            .DIA6(write_word[6]),
            .DIA7(write_word[7]),
            .DIA8(write_word[8]),
            .DIA9(write_word[9]),
            .DIA10(write_word[10]),
            .DIA11(write_word[11]),
            .DIA12(write_word[12]),
            .DIA13(write_word[13]),
            .DIA14(write_word[14]),
            .DIA15(write_word[15]),
            .DIA16(write_word[16]),
            .DIA17(write_word[17]),
            .CLKB(read_clock), .WEB(1'b0), .CEB(read_enable), .OCEB(1'b1), .RSTB(1'b0),
            .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
            .ADB0(1'b0),
            .ADB1(1'b0),
            .ADB2(1'b0),
            .ADB3(1'b0),
            .ADB4(read_address[0]),
            .ADB5(read_address[1]),
            .ADB6(read_address[2]),
            .ADB7(read_address[3]),
            .ADB8(read_address[4]),
            .ADB9(read_address[5]),
            .ADB10(read_address[6]),
            .ADB11(read_address[7]),
            .ADB12(read_address[8]),
            .ADB13(read_address[9]),
            .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0),
            .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0),
            .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
            .DOA0(), .DOA1(), .DOA2(), .DOA3(), .DOA4(), .DOA5(), .DOA6(), .DOA7(), .DOA8(),
            .DOA9(), .DOA10(), .DOA11(), .DOA12(), .DOA13(), .DOA14(), .DOA15(), .DOA16(), .DOA17(),
            .DOB0(read_word[0]),
            .DOB1(read_word[1]),
            .DOB2(read_word[2]),
            .DOB3(read_word[3]),
            .DOB4(read_word[4]),
            .DOB5(read_word[5]),
            .DOB6(read_word[6]),
            .DOB7(read_word[7]),
            .DOB8(read_word[8]),
            .DOB9(read_word[9]),
            .DOB10(read_word[10]),
            .DOB11(read_word[11]),
            .DOB12(read_word[12]),
            .DOB13(read_word[13]),
            .DOB14(read_word[14]),
            .DOB15(read_word[15]),
            .DOB16(read_word[16]),
            .DOB17(read_word[17])
        );

        assign read_data[18*part +: 18] = read_word;
    end
`else
    logic [71:0] memory [1024];
    logic [71:0] read_latch;

    always_ff @(posedge write_clock)
        if (ram_write)
            memory[write_address] <= ram_data;

    always_ff @(posedge read_clock) begin
        if (read_enable)
            read_latch <= memory[read_address];
        read_data <= read_latch;
    end

    // PORT RULES
    // A head is read only while a published frame is unread, nothing is
    // read while the head is on its way, and no write finds the FIFO full.
    // Yosys cannot read $error, so the four-state run's export leaves these
    // to the Verilator benches.
`ifdef VERILATOR
    always_ff @(posedge read_clock)
        if (!read_flushing && !read_clear) begin
            if (head_read && frames_gray_seen == started_gray)
                $error("frame_fifo: head read with no published frame unread");
            if (read_enable && head_wait != '0)
                $error("frame_fifo: read while a head is on its way");
        end

    always_ff @(posedge write_clock)
        if (accept && accepted - read_pointer_seen >= 11'd1024)
            $error("frame_fifo: write to a full FIFO");
`endif
`endif

endmodule
