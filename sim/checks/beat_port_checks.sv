// Beat port rules of link_core against the frame headers it sends.
module beat_port_checks (
    input logic        link_clock,
    input logic        link_reset,
    input logic [55:0] tx_word,
    input logic [3:0]  tx_framing,
    input logic        acked_valid,
    input logic        acked_fence,
    input logic [15:0] acked_segment,
    input logic [3:0]  acked_image,
    input logic        acked_ready,
    input logic        fence_request
);

    localparam logic [3:0] FRAMING_HEADER = 4'b0111;

    // FRAMES SENT
    // Header fields by sequence number, from the output word, for every
    // frame from the next beat's search start on.
    bit          sent    [256];
    logic [1:0]  kind    [256];
    logic [15:0] segment [256];
    logic [3:0]  image   [256];
    // Frame counts since the link reset, whose low eight bits are the
    // sequence numbers.
    longint      next_count = 0;    // where the next beat's frame is searched from
    longint      top_count  = 0;    // one past the highest frame sent
    longint      fence_mark = 0;    // top_count when the request rose
    bit          request_before = 0;
    int          answers = 0;
    int          released = 0;      // cycles since link_reset fell
    bit          offer_before = 0;
    logic [20:0] offer_fields;
    int          beats = 0;
    logic        reset_before = 1'b1;

    initial
        foreach (sent[n])
            sent[n] = 0;

    // Last and abort frames give beats; data and reset frames do not.
    function automatic bit gives_beat(input logic [1:0] frame_kind);
        return frame_kind == 2'd1 || frame_kind == 2'd2;
    endfunction

    task automatic clear();
        foreach (sent[n])
            sent[n] = 0;
        next_count = 0;
        top_count  = 0;
        fence_mark = 0;
        answers    = 0;
    endtask

    // Sampled at the falling edge, after the rising edge's registers and
    // any asynchronous reset have settled. A testbench may drive the reset
    // on this edge, so the reset check waits for a second sample.
    always @(negedge link_clock) begin
        automatic logic [7:0] seq;
        automatic longint     count;
        automatic bit         found;

        if (link_reset) begin
            if (reset_before && acked_valid)
                $error("beat check: beat offered in link reset");
            clear();
            released     = 0;
            offer_before = 0;
        end else begin
            released++;

            // The beat logic leaves reset on a registered copy a cycle later.
            if (released == 1 && acked_valid)
                $error("beat check: beat offered in the first cycle after link reset");

            // A beat on offer holds until taken.
            if (offer_before && (!acked_valid || {acked_fence, acked_segment, acked_image} != offer_fields))
                $error("beat check: beat withdrawn or changed before it was taken");

            // BEATS
            // The beats name the last and abort frames in sequence order,
            // one each.
            if (acked_valid && acked_ready && !acked_fence) begin
                beats++;
                found = 0;
                count = next_count;
                for (int step = 0; step < 17 && !found; step++) begin
                    seq = 8'(count);
                    if (!sent[seq] || count >= top_count) begin
                        $error("beat check: beat of image %0d segment %0d with frame %0d not sent",
                               acked_image, acked_segment, seq);
                        found = 1;
                    end else if (!gives_beat(kind[seq])) begin
                        sent[seq] = 0;
                        count++;
                    end else begin
                        if (segment[seq] != acked_segment || image[seq] != acked_image)
                            $error("beat check: beat of image %0d segment %0d, frame %0d is of image %0d segment %0d",
                                   acked_image, acked_segment, seq, image[seq], segment[seq]);
                        sent[seq]  = 0;
                        next_count = count + 1;
                        found      = 1;
                    end
                end
                if (!found)
                    $error("beat check: beat of image %0d segment %0d past 16 frames without a beat", acked_image, acked_segment);
            end

            // FENCE ANSWER
            // Every last or abort frame sent before the request rose has
            // given its beat by the time the answer is taken.
            if (fence_request && !request_before) begin
                fence_mark = top_count;
                answers    = 0;
            end
            if (acked_valid && acked_ready && acked_fence) begin
                answers++;
                if (answers > 1)
                    $error("beat check: %0d fence answers to one request", answers);
                for (longint n = next_count; n < fence_mark; n++)
                    if (sent[8'(n)] && gives_beat(kind[8'(n)]))
                        $error("beat check: fence answer before the beat of frame %0d, sent before the request", 8'(n));
            end
            request_before = fence_request;

            // A copy that started before its acknowledgement can leave the
            // sender's pipeline after its beat, so headers behind the beats
            // are ignored.
            if (tx_framing == FRAMING_HEADER && 8'(tx_word[9:2] - 8'(next_count)) < 8'd128) begin
                seq          = tx_word[9:2];
                count        = next_count + longint'(8'(seq - 8'(next_count)));
                sent[seq]    = 1;
                kind[seq]    = tx_word[1:0];
                image[seq]   = tx_word[28:25];
                segment[seq] = tx_word[44:29];
                if (count >= top_count)
                    top_count = count + 1;

                // The replay window ends 16 frames past the beats, so data
                // and reset frames further back have been passed without a beat.
                while (top_count - next_count > 16 && sent[8'(next_count)] && !gives_beat(kind[8'(next_count)])) begin
                    sent[8'(next_count)] = 0;
                    next_count++;
                end
                if (top_count - next_count > 16)
                    $error("beat check: frame %0d sent more than 16 frames past the beat of frame %0d", seq, 8'(next_count));
            end

            offer_before = acked_valid && !acked_ready;
            offer_fields = {acked_fence, acked_segment, acked_image};
        end
        reset_before = link_reset;
    end

endmodule

bind link_core beat_port_checks beat_checks (
    .link_clock, .link_reset, .tx_word, .tx_framing, .acked_valid, .acked_fence, .acked_segment, .acked_image,
    .acked_ready, .fence_request
);
