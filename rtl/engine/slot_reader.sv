// Fetch FIFO and bit buffer of one engine slot.
module slot_reader (
    // SDRAM DOMAIN
    input  logic        write_clock,
    input  logic        write_reset,
    input  logic        write_valid,
    output logic        write_ready,
    input  logic [35:0] write_data,
    output logic [9:0]  write_free,

    // ENGINE DOMAIN
    input  logic        clock,
    input  logic        reset,
    input  logic        start,
    input  logic        start_cut,      // the segment's read was cancelled before its start
    output logic [32:0] bits,
    output logic        bits_ready,
    output logic [6:0]  bits_left,
    output logic        last_in,
    input  logic        consume,
    input  logic [5:0]  consume_count,
    input  logic        finish,
    output logic        idle,
    output logic        flushed,
    output logic        flushing
);

    // FETCH FIFO
    logic        head_valid;
    logic        head_more;         // a second word stands behind the head
    logic        head_take;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] head;              // bit 35 is always zero
    /* verilator lint_on UNUSEDSIGNAL */
    logic        fifo_flushing;

    dc_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) fifo (
        .write_clock    (write_clock),
        .write_reset    (write_reset),
        .write_valid    (write_valid),
        .write_ready    (write_ready),
        .write_data     (write_data),
        .write_free     (write_free),
        .write_flushing (),
        .read_clock     (clock),
        .read_reset     (reset),
        .read_valid     (head_valid),
        .read_ready     (head_take),
        .read_data      (head),
        .read_more      (head_more),
        .read_level     (),
        .read_flushing  (fifo_flushing)
    );

    // SEGMENT STATE
    logic        active;            // between start and finish
    logic        discarding;        // dropping words up to a last word
    logic        taken_last;        // the segment's last word has left the FIFO
    logic        cut;               // a flush took words of this segment
    logic        open;              // active, not discarding, last word not taken, not cut
    logic        occupied;          // active or discarding

    // LOW WORD
    // The buffer is the low word plus the FIFO's output register. Bits are
    // never moved: s is the offset of the next bit in the low word, and the
    // head word supplies the bits above it.
    logic [31:0] low;
    logic        low_valid;
    logic        low_last;
    logic [1:0]  low_count;         // valid bytes of the low word minus one
    logic [4:0]  s;

    // HEAD WORD
    wire         head_last  = head[34];
    wire  [1:0]  head_count = head[33:32];
    wire  [5:0]  head_end   = {head_count + 3'd1, 3'b000};
    wire         usable     = head_valid && open;
    logic [31:0] head_bytes;

    // Bytes past a partial last word read as zero.
    always_comb begin
        head_bytes = head[31:0];
        for (int k = 1; k < 4; k++)
            if (head[33:32] < 2'(k))
                head_bytes[8*k +: 8] = 8'h00;
    end

    // CONSUME
    wire  [6:0]  after      = {2'b00, s} + {1'b0, consume_count};
    // Word ends are multiples of 8 bits, so the bounds compare whole bytes.
    wire         in_low     = after[6:5] == 2'b00 && after[4:3] <= low_count;
    wire         hold       = start || finish;
    wire         step       = consume && low_valid && !hold;
    wire         advance    = step && !in_low && !low_last && usable;
    wire         reload     = advance && !after[6] && after[4:3] <= head_count;
    wire         refill     = !low_valid && usable && !hold;
    wire         discard    = head_valid && discarding;

    // Every word but a segment's last holds four bytes, so while low_last is
    // low the consume leaves the low word exactly when it carries past bit 32.
    wire         leave      = after[6] || after[5];

    // The FIFO ignores read_ready while it shows no word, so the take leaves
    // out the FIFO's valid and flush flags, which stay on the state updates.
    assign head_take = (step && leave && !low_last && open) || (!low_valid && open && !hold) || discarding;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            low_valid <= 1'b0;
            low_last  <= 1'b0;
            low_count <= 2'd3;
            s         <= '0;
        end else if (start || finish) begin
            low_valid <= 1'b0;
            low_last  <= 1'b0;
            s         <= '0;
        end else if (step && in_low) begin
            s <= after[4:0];
        end else if (reload) begin
            low_valid <= 1'b1;
            low_last  <= head_last;
            low_count <= head_count;
            s         <= after[4:0];
        end else if (step) begin
            low_valid <= 1'b0;
            low_last  <= 1'b0;
            s         <= '0;
        end else if (refill) begin
            low_valid <= 1'b1;
            low_last  <= head_last;
            low_count <= head_count;
            s         <= '0;
        end
    end

    // The low word takes the head whenever it is empty or the consume passes
    // bit 32, and low_valid masks it in the funnel, so no clear of the 32
    // flops waits for the reload test. A last low word left below bit 32 is
    // not reloaded, and low_valid falls with it.
    always_ff @(posedge clock) begin
        if (!low_valid || (consume && leave))
            low <= head_bytes;
    end

    // SEGMENT FLAGS
    // open and occupied are registers of their own, formed from the next
    // state of the four flags, so no wide AND of flags reaches the funnel or
    // the loop.
    logic active_next, discarding_next, taken_last_next, cut_next;

    always_comb begin
        active_next     = active;
        discarding_next = discarding;
        taken_last_next = taken_last;
        cut_next        = cut;

        if (start) begin
            active_next     = 1'b1;
            taken_last_next = 1'b0;
            cut_next        = fifo_flushing || start_cut;
        end else if (finish) begin
            active_next     = 1'b0;
            taken_last_next = 1'b0;
            cut_next        = 1'b0;
            discarding_next = !taken_last && !cut && !fifo_flushing;
        end else begin
            if ((advance || refill) && head_last)
                taken_last_next = 1'b1;
            if (fifo_flushing && active)
                cut_next = 1'b1;
        end

        // A start may come while the previous segment is discarded.
        if (discard && head_last)
            discarding_next = 1'b0;

        // A flush removes every word that a discard waits for.
        if (fifo_flushing && !finish)
            discarding_next = 1'b0;
    end

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            active     <= 1'b0;
            discarding <= 1'b0;
            taken_last <= 1'b0;
            cut        <= 1'b0;
            open       <= 1'b0;
            occupied   <= 1'b0;
        end else begin
            active     <= active_next;
            discarding <= discarding_next;
            taken_last <= taken_last_next;
            cut        <= cut_next;
            open       <= active_next && !discarding_next && !taken_last_next && !cut_next;
            occupied   <= active_next || discarding_next;
        end
    end

    // OUTPUTS
    // bits is registered, so it shows a consume two cycles later. The loop
    // samples it in stage 4, three cycles after the consume, and the bits it
    // needs are held still from the cycle in which bits_ready is high.
    //
    // The head is cleared by open alone and the low word by low_valid, so
    // bits past the segment end read zero. Where open is high and the FIFO
    // shows no word, bits_ready and last_in are low, so the loop never uses
    // the bits or bits_left that the stale head gives.
    wire  [31:0] high   = open ? head_bytes : 32'h0;
    wire  [63:0] window = {high, low_valid ? low : 32'h0};
    wire  [5:0]  low_end  = {low_count + 3'd1, 3'b000};
    wire  [5:0]  low_bits = low_valid ? low_end - {1'b0, s} : 6'd0;

    // Funnel in five steps, each only as wide as the steps after it need.
    wire  [47:0] by16 = s[4] ? window[63:16] : window[47:0];
    wire  [39:0] by8  = s[3] ? by16[47:8]    : by16[39:0];
    wire  [35:0] by4  = s[2] ? by8[39:4]     : by8[35:0];
    wire  [33:0] by2  = s[1] ? by4[35:2]     : by4[33:0];
    wire  [32:0] by1  = s[0] ? by2[33:1]     : by2[32:0];

    always_ff @(posedge clock)
        bits <= by1;

    // After a turn that empties both the low word and the head, the low word
    // refills in the next cycle, so the head and one word behind it count as
    // ready. Otherwise that turn would cost the slot its next turn.
    wire   early = !low_valid && open && !head_last && head_more;

    assign last_in    = taken_last || (usable && head_last);
    assign bits_ready = last_in || (usable && (low_valid || head_more));
    assign bits_left  = early ? 7'd64 : {1'b0, low_bits} + (open ? {1'b0, head_end} : 7'd0);
    assign idle       = !occupied;
    assign flushed    = cut;
    assign flushing   = fifo_flushing;

endmodule
