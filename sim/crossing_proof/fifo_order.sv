// Bounded check of dc_fifo: every word read was written, in order, with the bits of each crossing arriving apart.
module fifo_order (
    input logic write_clock,
    input logic read_clock,
    input logic write_reset,
    input logic read_reset,
    input logic write_valid,
    input logic read_ready
);

    localparam int WIDTH      = 4;
    localparam int DEPTH_LOG2 = 1;

    logic                write_ready;
    logic [WIDTH-1:0]    write_data;
    logic [DEPTH_LOG2:0] write_free;
    logic                write_flushing;
    logic                read_valid;
    logic [WIDTH-1:0]    read_data;
    logic                read_more;
    logic [DEPTH_LOG2:0] read_level;
    logic                read_flushing;

    dc_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (.*);

    // WRITER
    // Each word carries its own number, so the reader can tell a word that
    // was never written, one read twice and one skipped.
    logic [WIDTH-1:0] pushed = '0;

    assign write_data = pushed;

    always @($global_clock)
        if ($rose(write_clock) && $past(write_valid && write_ready))
            pushed <= pushed + 1'b1;

    // RESETS
    // Both start in reset, held while each clock makes three edges so that
    // the synchronizers hold known levels. Later a reset asserts at any step
    // and falls only with a rising edge of its own clock after two edges
    // have seen it, as reset_sync releases it. Every step moves a clock.
    logic [2:0] start = '0;

    always @($global_clock)
        if (start != 3'd6)
            start <= start + 3'd1;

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
        if (start != 3'd6) begin
            assume (write_reset && read_reset);
            assume (write_clock == start[0] && read_clock == start[0]);
        end else begin
            assume (!$stable(write_clock) || !$stable(read_clock));
        end
        if (!$initstate && $fell(write_reset))
            assume ($past(write_reset_edges) == 2'd2 && $past(write_clock) && $stable(write_clock));
        if (!$initstate && $fell(read_reset))
            assume ($past(read_reset_edges) == 2'd2 && $past(read_clock) && $stable(read_clock));
`ifdef STREAM
        // one reset at the start only
        if (!$initstate && ($rose(write_reset) || $rose(read_reset)))
            assume (0);
`endif
    end

    // READER
    // A word read must have been written and must follow the last one read.
    // Only a flush seen by the read side may skip words.
    logic [WIDTH-1:0] last_read = '0;
    logic [WIDTH-1:0] words_read = '0;
    logic             started   = 1'b0;
    logic             flushed   = 1'b0;

    always @($global_clock)
        if ($rose(read_clock)) begin
            if ($past(read_valid && read_ready)) begin
                last_read  <= $past(read_data);
                words_read <= words_read + 1'b1;
                started    <= 1'b1;
                flushed    <= 1'b0;
            end else if ($past(read_flushing)) begin
                flushed <= 1'b1;
            end
        end

    always @($global_clock)
        if (start == 3'd6 && $rose(read_clock) && $past(read_valid && read_ready)) begin
            assert ($past(read_data) < $past(pushed));
            if (started)
                assert ($past(read_data) > last_read);
            if (started && !flushed)
                assert ($past(read_data) == last_read + 1'b1);
        end

    // The read side never counts more words than the memory and its two
    // output stages hold, which a write pointer seen going backwards breaks.
    always @($global_clock)
        if (start == 3'd6 && !read_flushing)
            assert (read_level <= (1 << DEPTH_LOG2) + 2);

`ifdef STREAM
    // With no reset after the start, the read side never counts more words
    // than were written and not yet read.
    always @($global_clock)
        if (start == 3'd6 && !read_flushing)
            assert (read_level <= pushed - words_read);
`endif

endmodule
