// Checks bound into decoder_core that no frame of a fenced link image number reaches a frame FIFO while the fence covers it.
module fence_checks (
    input logic             engine_clock,
    input logic             control_reset,
    input logic [3:0]       frame_write,
    input logic [3:0][71:0] frame_write_data,
    input logic [3:0]       frame_end,
    input logic [3:0]       frame_write_flushing,
    input logic [1:0]       fence_state,
    input logic [15:0]      fence_taken,
    input logic [3:0]       output_clear,
    input logic             fence_request,
    input logic [3:0]       end_mark                // the loop's end mark, per engine
);

    localparam logic [1:0] HOLDING = 2'd1;
    localparam logic [1:0] WAITING = 2'd2;

    int unsigned cycle       = 0;
    int unsigned runs        = 0;
    int unsigned hold_start  = 0;
    int unsigned in_hold     = 0;   // fenced heads written in the hold, engine not yet seen clear
    int unsigned after_clear = 0;   // fenced heads written in the hold after the engine was counted clear
    int unsigned in_request  = 0;   // fenced heads written with the request up
    int unsigned latest      = 0;   // most cycles from a hold's start to a fenced head
    logic [1:0]  state_before = '0;
    logic [3:0]  in_frame     = '0;
    logic [3:0]  clear_before = '0;
    int unsigned recent_ends [4][16];   // end marks of each engine in the last 16 cycles
    int unsigned clears      = 0;       // engines counted clear in a hold
    int unsigned clears_open = 0;       // of them, with an end mark in the 16 cycles before

    always @(posedge engine_clock) begin
        cycle++;
        if (fence_state == HOLDING && state_before != HOLDING) begin
            runs++;
            hold_start = cycle;
        end
        for (int e = 0; e < 4; e++) begin
            if (frame_write[e] && !in_frame[e] && !control_reset
                && fence_taken[frame_write_data[e][3:0]] && fence_state inside {HOLDING, WAITING}) begin
                if (cycle - hold_start > latest)
                    latest = cycle - hold_start;
                if (fence_state == WAITING || fence_request) begin
                    in_request++;
                    $display("fence_checks ERROR engine cycle %0d: engine %0d writes a kind %0d frame of fenced number %0d, index %0d, %0d cycles after the hold began, with fence_request up",
                             cycle, e, frame_write_data[e][49:48], frame_write_data[e][3:0], frame_write_data[e][64:57],
                             cycle - hold_start);
                end else if (output_clear[e]) begin
                    after_clear++;
                    $display("fence_checks NOTE engine cycle %0d: engine %0d writes a kind %0d frame of fenced number %0d, %0d cycles into the hold, after its output_pending was seen low",
                             cycle, e, frame_write_data[e][49:48], frame_write_data[e][3:0], cycle - hold_start);
                end else begin
                    in_hold++;
                end
            end
            if (frame_write_flushing[e] || control_reset)
                in_frame[e] = 1'b0;
            else if (frame_write[e])
                in_frame[e] = !frame_end[e];
        end
        // An end mark needs up to 16 cycles to become a finished frame that
        // output_pending counts, so an engine counted clear that soon after
        // one relies on the retire path being longer.
        for (int e = 0; e < 4; e++) begin
            automatic int unsigned ends = 0;
            for (int k = 0; k < 16; k++)
                ends += recent_ends[e][k];
            if (fence_state == HOLDING && output_clear[e] && !clear_before[e]) begin
                clears++;
                if (ends != 0) begin
                    clears_open++;
                    $display("fence_checks NOTE engine cycle %0d: engine %0d counted clear %0d cycles into the hold with %0d end marks in the 16 cycles before",
                             cycle, e, cycle - hold_start, ends);
                end
            end
            for (int k = 15; k > 0; k--)
                recent_ends[e][k] = recent_ends[e][k-1];
            recent_ends[e][0] = end_mark[e];
            clear_before[e] = fence_state == HOLDING && output_clear[e];
        end
        state_before = fence_state;
    end

    final
        $display("fence_checks: %0d fence runs, fenced heads written in the hold %0d before and %0d after the engine was counted clear, %0d with the request up, latest %0d cycles after the hold began; %0d engines counted clear, %0d of them within 16 cycles of an end mark",
                 runs, in_hold, after_clear, in_request, latest, clears, clears_open);

endmodule

bind decoder_core fence_checks review_fence_checks (
    .engine_clock, .control_reset,
    .frame_write, .frame_write_data, .frame_end, .frame_write_flushing,
    .fence_state(control.scheduler.fence_state), .fence_taken(control.scheduler.fence_taken),
    .output_clear(control.scheduler.output_clear), .fence_request(control.scheduler.fence_request),
    .end_mark({engines[3].engine.mark_valid && engines[3].engine.mark_kind == 2'd2,
               engines[2].engine.mark_valid && engines[2].engine.mark_kind == 2'd2,
               engines[1].engine.mark_valid && engines[1].engine.mark_kind == 2'd2,
               engines[0].engine.mark_valid && engines[0].engine.mark_kind == 2'd2})
);
