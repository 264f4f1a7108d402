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

    // The two flush levels move only at clock edges and only in the
    // four-phase order, so a reset never cuts a phase short. A level that a
    // reset raised or dropped could leave the far side holding an echo of
    // the earlier flush and taking it for the next one.
    /* verilator lint_off PROCASSINIT */
    logic write_flush   = 1'b0;     // write side holds both sides flushed
    logic write_cleared = 1'b0;
    logic write_release = 1'b0;
    logic read_flush    = 1'b0;     // read side echo of write_flush
    logic read_cleared  = 1'b0;
    /* verilator lint_on PROCASSINIT */
    logic write_owed;               // write reset seen, flush not yet begun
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
    // A reset in the release waits there for the echo to fall before it
    // raises write_flush again. A purge instead starts its flush from rest,
    // because the rings count a flush from the rise of write_busy and clear
    // the purge request there.
    always_ff @(posedge write_clock or posedge write_reset) begin
        if (write_reset)
            write_owed <= 1'b1;
        else if (write_flush)
            write_owed <= 1'b0;
    end

    wire write_start = write_owed || read_request_seen || write_purge;

    always_ff @(posedge write_clock) begin
        if (write_flush) begin
            if (read_flush_seen)
                write_cleared <= 1'b1;
            if (write_cleared && read_flush_seen && !read_request_seen && !write_owed) begin
                write_flush   <= 1'b0;
                write_cleared <= 1'b0;
                write_release <= 1'b1;
            end
        end else if (write_release) begin
            if (!read_flush_seen) begin
                write_release <= 1'b0;
                write_flush   <= write_owed || read_request_seen;
            end
        end else if (write_start) begin
            write_flush <= 1'b1;
        end
    end

    assign write_busy  = write_flush || write_release || write_owed;
    assign write_clear = write_flush && read_flush_seen;

    // READ SIDE
    // The read side clears its pointers while it sees write_flush and echoes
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

    assign read_busy  = read_request || read_flush || write_flush_seen;
    assign read_clear = write_flush_seen;

endmodule
