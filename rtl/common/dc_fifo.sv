// Dual-clock FIFO with Gray pointers, block RAM storage and a flush handshake.
module dc_fifo #(
    parameter int WIDTH      = 36,
    parameter int DEPTH_LOG2 = 9
) (
    input  logic                  write_clock,
    input  logic                  write_reset,
    input  logic                  write_valid,
    output logic                  write_ready,      // a register
    input  logic [WIDTH-1:0]      write_data,
    output logic [DEPTH_LOG2:0]   write_free,       // a register
    output logic                  write_flushing,

    input  logic                  read_clock,
    input  logic                  read_reset,
    output logic                  read_valid,
    input  logic                  read_ready,
    output logic [WIDTH-1:0]      read_data,
    output logic                  read_more,
    output logic [DEPTH_LOG2:0]   read_level,
    output logic                  read_flushing
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    typedef logic [DEPTH_LOG2:0] pointer_t;

    function automatic [DEPTH_LOG2:0] to_gray(input [DEPTH_LOG2:0] value);
        to_gray = value ^ (value >> 1);
    endfunction

    function automatic [DEPTH_LOG2:0] from_gray(input [DEPTH_LOG2:0] value);
        from_gray[DEPTH_LOG2] = value[DEPTH_LOG2];
        for (int i = DEPTH_LOG2 - 1; i >= 0; i--)
            from_gray[i] = from_gray[i+1] ^ value[i];
    endfunction

    logic [WIDTH-1:0] memory [DEPTH];

    // CROSSING SIGNALS
    // The flush levels move only at clock edges and in the four-phase order,
    // so no reset cuts a phase short and neither side can take an echo or
    // a request of an earlier flush for the current one.
    /* verilator lint_off PROCASSINIT */
    logic     write_flush   = 1'b0; // write side holds both sides flushed
    logic     write_cleared = 1'b0;
    logic     write_release = 1'b0;
    logic     read_flush    = 1'b0; // read side echo of write_flush
    logic     read_cleared  = 1'b0;
    /* verilator lint_on PROCASSINIT */
    logic     write_owed;           // write reset seen, flush not yet begun
    logic     read_request;         // read side asks for a flush after its reset
    pointer_t write_gray;
    pointer_t read_gray;

    logic     write_flush_seen;
    logic     read_flush_seen;
    logic     read_request_seen;
    pointer_t write_gray_seen;
    pointer_t read_gray_seen;

    sync_bit #(.WIDTH(1)) write_flush_sync (
        .clock(read_clock), .data_in(write_flush), .data_out(write_flush_seen));
    sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) write_gray_sync (
        .clock(read_clock), .data_in(write_gray), .data_out(write_gray_seen));
    sync_bit #(.WIDTH(1)) read_flush_sync (
        .clock(write_clock), .data_in(read_flush), .data_out(read_flush_seen));
    sync_bit #(.WIDTH(1)) read_request_sync (
        .clock(write_clock), .data_in(read_request), .data_out(read_request_seen));
    sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) read_gray_sync (
        .clock(write_clock), .data_in(read_gray), .data_out(read_gray_seen));

    // WRITE SIDE FLUSH
    // A read reset reaches the write side only as read_request, so
    // write_ready falls at a write edge. Words taken before that edge are
    // dropped by the flush that the request starts. A write reset in the
    // release waits there for the echo to fall before it raises write_flush
    // again.
    logic write_flush_next;
    logic write_release_next;
    logic write_cleared_next;
    logic write_owed_next;

    wire write_start = write_owed || read_request_seen;

    always_comb begin
        write_flush_next   = write_flush;
        write_release_next = write_release;
        write_cleared_next = write_cleared;
        write_owed_next    = write_owed && !write_flush;
        if (write_flush) begin
            if (read_flush_seen)
                write_cleared_next = 1'b1;
            if (write_cleared && read_flush_seen && !read_request_seen && !write_owed) begin
                write_flush_next   = 1'b0;
                write_cleared_next = 1'b0;
                write_release_next = 1'b1;
            end
        end else if (write_release) begin
            if (!read_flush_seen) begin
                write_release_next = 1'b0;
                write_flush_next   = write_start;
            end
        end else if (write_start) begin
            write_flush_next = 1'b1;
        end
    end

    always_ff @(posedge write_clock or posedge write_reset) begin
        if (write_reset)
            write_owed <= 1'b1;
        else
            write_owed <= write_owed_next;
    end

    always_ff @(posedge write_clock) begin
        write_flush   <= write_flush_next;
        write_cleared <= write_cleared_next;
        write_release <= write_release_next;
    end

    wire write_busy      = write_flush || write_release || write_owed;
    wire write_busy_next = write_flush_next || write_release_next || write_owed_next;

    assign write_flushing = write_busy;

    // WRITE POINTER
    // The Gray pointer has no asynchronous reset, so a reset never makes it
    // jump while the read side may be sampling it. The decoded read pointer
    // is registered once more to keep the Gray decode off the full flag.
    //
    // A write reset ends push without regard to the clock, so the binary
    // pointer can take a torn value at that edge. The flush that follows
    // clears it before the next push.
    pointer_t write_pointer;
    pointer_t write_used;
    pointer_t read_pointer_seen;

    always_ff @(posedge write_clock)
        read_pointer_seen <= from_gray(read_gray_seen);

    wire push = write_valid && write_ready;

    // WRITE FLAGS
    // Both flags are registers formed for the pointer after the edge, with
    // and without a push, so the user's valid only selects between them. The
    // read pointer is the one seen before the edge, so room is never
    // overstated.
    assign write_used = write_pointer - read_pointer_seen;

    wire      room_after_hold = !write_used[DEPTH_LOG2];
    wire      room_after_push = write_used < pointer_t'(DEPTH - 1);
    pointer_t free_after_hold;
    pointer_t free_after_push;

    assign free_after_hold = pointer_t'(DEPTH) - write_used;
    assign free_after_push = pointer_t'(DEPTH - 1) - write_used;

    always_ff @(posedge write_clock or posedge write_reset) begin
        if (write_reset) begin
            write_ready <= 1'b0;
            write_free  <= '0;
        end else if (write_busy_next) begin
            write_ready <= 1'b0;
            write_free  <= '0;
        end else if (push) begin
            write_ready <= room_after_push;
            write_free  <= free_after_push;
        end else begin
            write_ready <= room_after_hold;
            write_free  <= free_after_hold;
        end
    end

    always_ff @(posedge write_clock) begin
        if (write_flush && read_flush_seen) begin
            write_pointer <= '0;
            write_gray    <= '0;
        end else if (push) begin
            write_pointer <= write_pointer + 1'b1;
            write_gray    <= to_gray(write_pointer + 1'b1);
        end
    end

    always_ff @(posedge write_clock) begin
        if (push)
            memory[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
    end

    // READ SIDE FLUSH
    // The read side clears its pointer while it sees write_flush and echoes
    // one cycle after the first clear. A read reset only raises the request,
    // which holds write_flush up until the read side has cleared again.
    always_ff @(posedge read_clock or posedge read_reset) begin
        if (read_reset)
            read_request <= 1'b1;
        else if (write_flush_seen)
            read_request <= 1'b0;
    end

    always_ff @(posedge read_clock) begin
        read_cleared <= write_flush_seen;
        read_flush   <= write_flush_seen && read_cleared;
    end

    wire read_busy = read_request || read_flush || write_flush_seen;

    assign read_flushing = read_busy;

    // READ POINTER AND STAGES
    // The block RAM output register is the first stage, and read_data is a
    // second fabric register, so a word is shown ahead of read_ready.
    pointer_t   fetch_pointer;
    logic [WIDTH-1:0] fetch_data;
    logic       fetch_valid;
    logic       output_valid;
    logic [WIDTH-1:0] output_data;

    pointer_t write_pointer_seen;

    always_ff @(posedge read_clock)
        write_pointer_seen <= from_gray(write_gray_seen);

    wire not_empty = fetch_pointer != write_pointer_seen;
    wire advance   = fetch_valid && (!output_valid || read_ready);
    wire fetch     = !read_busy && not_empty && (!fetch_valid || advance);

    always_ff @(posedge read_clock) begin
        if (fetch)
            fetch_data <= memory[fetch_pointer[DEPTH_LOG2-1:0]];
    end

    always_ff @(posedge read_clock) begin
        if (write_flush_seen) begin
            fetch_pointer <= '0;
            read_gray     <= '0;
        end else if (fetch) begin
            fetch_pointer <= fetch_pointer + 1'b1;
            read_gray     <= to_gray(fetch_pointer + 1'b1);
        end
    end

    always_ff @(posedge read_clock or posedge read_reset) begin
        if (read_reset) begin
            fetch_valid  <= 1'b0;
            output_valid <= 1'b0;
        end else if (read_busy) begin
            fetch_valid  <= 1'b0;
            output_valid <= 1'b0;
        end else begin
            if (fetch)
                fetch_valid <= 1'b1;
            else if (advance)
                fetch_valid <= 1'b0;

            if (advance)
                output_valid <= 1'b1;
            else if (read_ready)
                output_valid <= 1'b0;
        end
    end

    always_ff @(posedge read_clock) begin
        if (advance)
            output_data <= fetch_data;
    end

    assign read_valid = output_valid && !read_busy;
    assign read_more  = fetch_valid && !read_busy;
    assign read_data  = output_data;
    assign read_level = read_busy ? '0 :
        (write_pointer_seen - fetch_pointer) + pointer_t'(fetch_valid) + pointer_t'(output_valid);

endmodule
