// Four-phase flush handshake that either side's reset starts.
module flush_handshake (
    input  logic write_clock,
    input  logic write_reset,
    input  logic write_purge,       // starts a flush without a reset
    output logic write_busy,
    output logic write_clear,
    output logic write_far_reset,   // read reset, seen on the write clock

    input  logic read_clock,
    input  logic read_reset,
    output logic read_busy,
    output logic read_clear,
    output logic read_far_reset     // write reset, seen on the read clock
);

    logic write_flush;              // write side holds both sides flushed
    logic read_flush;               // read side echo of write_flush
    logic read_request;             // read side asks for a flush after its reset
    logic write_flush_seen;
    logic read_flush_seen;
    logic read_request_seen;

    sync_bit write_flush_sync (
        .clock(read_clock), .data_in(write_flush), .data_out(write_flush_seen));
    sync_bit read_flush_sync (
        .clock(write_clock), .data_in(read_flush), .data_out(read_flush_seen));
    sync_bit read_request_sync (
        .clock(write_clock), .data_in(read_request), .data_out(read_request_seen));

    // FAR RESETS
    // Each side also sees the other side's reset with asynchronous assertion
    // and synchronous release, for its ready and status outputs only. The
    // flush levels above stay the only way a far reset reaches the pointers
    // and the segment cut, which are formed in several registers that must
    // agree.
    reset_sync #(.STAGES(3)) read_reset_sync (
        .clock(write_clock), .reset_in(read_reset), .reset_out(write_far_reset));
    reset_sync #(.STAGES(3)) write_reset_sync (
        .clock(read_clock), .reset_in(write_reset), .reset_out(read_far_reset));

    // WRITE SIDE
    // The write side leads. It raises write_flush on its own reset or on a
    // read-side request and clears its pointers only once the read side
    // echoes, because the read side then ignores them until write_flush
    // falls. write_flush falls one cycle after the clear, so the cleared
    // pointers reach the read side ahead of the fall.
    logic write_release;
    logic write_cleared;

    always_ff @(posedge write_clock or posedge write_reset) begin
        if (write_reset) begin
            write_flush   <= 1'b1;
            write_cleared <= 1'b0;
            write_release <= 1'b0;
        end else if (write_flush) begin
            if (read_flush_seen)
                write_cleared <= 1'b1;
            if (write_cleared && read_flush_seen && !read_request_seen) begin
                write_flush   <= 1'b0;
                write_cleared <= 1'b0;
                write_release <= 1'b1;
            end
        end else if (write_release) begin
            if (!read_flush_seen)
                write_release <= 1'b0;
        end else if (read_request_seen || write_purge) begin
            write_flush <= 1'b1;
        end
    end

    assign write_busy  = write_flush || write_release;
    assign write_clear = write_flush && read_flush_seen;

    // READ SIDE
    // The read side clears its pointers when it sees write_flush and echoes
    // one cycle later, for the same reason.
    logic read_cleared;

    always_ff @(posedge read_clock or posedge read_reset) begin
        if (read_reset) begin
            read_request <= 1'b1;
            read_cleared <= 1'b0;
            read_flush   <= 1'b0;
        end else begin
            read_cleared <= write_flush_seen;
            read_flush   <= write_flush_seen && read_cleared;
            if (write_flush_seen)
                read_request <= 1'b0;
        end
    end

    assign read_busy  = read_request || read_flush || write_flush_seen;
    assign read_clear = write_flush_seen;

endmodule
