// Slot assignment, reader start and done beat rules at the engine loop's ports.
module engine_loop_checks (
    input logic       clock,
    input logic       reset,
    input logic       assign_valid,
    input logic       assign_ready,
    input logic [2:0] assign_slot,
    input logic       done_valid,
    input logic       done_ready,
    input logic [2:0] done_slot,
    input logic [5:0] reader_start,
    input logic [5:0] reader_idle,
    input logic [5:0] slot_busy
);

    logic [5:0] done_owed  = '0;    // accepted, done beat not yet moved
    logic [5:0] start_owed = '0;    // accepted, start not yet sent
    int         accepted   = 0;
    logic       reset_before = 1'b1;

    // Sampled at the falling edge, after the rising edge's registers and
    // any asynchronous reset have settled. A testbench may drive the reset
    // on this edge, so the reset check waits for a second sample.
    always @(negedge clock) begin
        if (reset) begin
            if (reset_before && assign_valid && assign_ready)
                $error("slot check: assignment of slot %0d accepted in reset", assign_slot);
            done_owed  = '0;
            start_owed = '0;
        end else begin
            // ACCEPTANCE
            if (assign_valid && assign_ready) begin
                if (!reader_idle[assign_slot])
                    $error("slot check: assignment of slot %0d accepted while its reader is not idle", assign_slot);
                if (done_owed[assign_slot])
                    $error("slot check: assignment of slot %0d accepted before the done beat of its last segment moved",
                           assign_slot);
            end

            // BUSY VIEW
            for (int s = 0; s < 6; s++) begin
                if (!reader_idle[s] && !slot_busy[s])
                    $error("slot check: slot_busy[%0d] low while its reader is not idle", s);
                if (done_owed[s] && !slot_busy[s])
                    $error("slot check: slot_busy[%0d] low with a segment owed its done beat", s);
            end

            // READER START
            for (int s = 0; s < 6; s++)
                if (reader_start[s] && !start_owed[s])
                    $error("slot check: start of reader %0d with no accepted assignment", s);

            // DONE BEAT
            if (done_valid && done_ready && !done_owed[done_slot])
                $error("slot check: done beat of slot %0d, which holds no segment", done_slot);

            // BOOKKEEPING
            start_owed &= ~reader_start;
            if (done_valid && done_ready)
                done_owed[done_slot] = 1'b0;
            if (assign_valid && assign_ready) begin
                done_owed[assign_slot]  = 1'b1;
                start_owed[assign_slot] = 1'b1;
                accepted++;
            end
        end
        reset_before = reset;
    end

endmodule

bind engine_loop engine_loop_checks slot_checks (
    .clock, .reset, .assign_valid, .assign_ready, .assign_slot, .done_valid, .done_ready, .done_slot,
    .reader_start, .reader_idle, .slot_busy
);
