// Bounded check of the flush order: a side clears a nonzero pointer only while the other side ignores pointers.
module flush_order (
    input logic write_clock,
    input logic read_clock,
    input logic write_reset,
    input logic read_reset,
    input logic push
);

    logic write_busy;
    logic write_clear;
    logic read_busy;
    logic read_clear;
    logic write_far_reset;
    logic read_far_reset;
    logic write_purge;

    // A purge enters the same flush as a read-side request. The check holds it
    // low and drives every flush by resets.
    assign write_purge = 1'b0;

    flush_handshake dut (.*);

    // WRITE POINTER
    // It moves only while the write side takes words, as in the rings, and
    // returns to zero on the clear.
    logic [2:0] write_pointer = '0;

    always @(posedge write_clock)
        if (write_clear)
            write_pointer <= '0;
        else if (push && !write_busy && !write_reset)
            write_pointer <= write_pointer + 3'd1;

    // RESETS
    // Both start in reset, held while each clock makes six edges so that
    // the synchronizers hold known levels. Later a reset asserts at any step
    // and falls only with a rising edge of its own clock, as reset_sync
    // releases it.
    logic [3:0] start = '0;

    always @($global_clock)
        if (start != 4'd12)
            start <= start + 4'd1;

    // A reset falls only after two rising edges of its clock have seen it,
    // in the step after the second, which is what reset_sync gives.
    logic [1:0] write_reset_edges = '0;
    logic [1:0] read_reset_edges  = '0;

    always @($global_clock) begin
        if (!write_reset)
            write_reset_edges <= '0;
        else if ($rose(write_clock) && write_reset_edges != 2'd2)
            write_reset_edges <= write_reset_edges + 2'd1;
        if (!read_reset)
            read_reset_edges <= '0;
        else if ($rose(read_clock) && read_reset_edges != 2'd2)
            read_reset_edges <= read_reset_edges + 2'd1;
    end

    always @($global_clock) begin
        if (start != 4'd12) begin
            assume (write_reset && read_reset);
            assume (write_clock == start[0] && read_clock == start[0]);
        end
        if (!$initstate && $fell(write_reset))
            assume ($past(write_reset_edges) == 2'd2 && $past(write_clock) && $stable(write_clock));
        if (!$initstate && $fell(read_reset))
            assume ($past(read_reset_edges) == 2'd2 && $past(read_clock) && $stable(read_clock));
`ifdef RESETS_APART
        // a reset asserts only while both sides are at rest
        if (start == 4'd12 && ($rose(write_reset) || $rose(read_reset)))
            assume ($past(!write_busy && !read_busy));
`endif
    end

    // ORDER
    // The write side clears a pointer that has moved since the last clear
    // only while the read side ignores it. The read side is not checked,
    // because its pointer here moves without the empty test of the rings.
    always @($global_clock)
        if (start == 4'd12 && $rose(write_clock) && $past(write_clear) && $past(write_pointer) != 0)
            assert ($past(read_busy));

endmodule
