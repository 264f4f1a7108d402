// slot_busy and reset rules at the engine's own ports.
module engine_port_checks (
    input logic       clock,
    input logic       reset,
    input logic       assign_valid,
    input logic       assign_ready,
    input logic [2:0] assign_slot,
    input logic [5:0] slot_busy,
    input logic       done_valid,
    input logic       done_ready,
    input logic [2:0] done_slot
);

    // Segments owed a done beat per slot (one may wait in the slice behind
    // a running one), as they stood one and two cycles ago.
    int         owed [6];
    int         owed_before [6];
    int         owed_two_ago [6];
    logic [5:0] taken_before  = '0;
    logic [5:0] taken_two_ago = '0;
    logic [5:0] busy_before   = '0;
    int         since_reset   = 0;
    logic       reset_before  = 1'b1;

    initial
        for (int s = 0; s < 6; s++) begin
            owed[s]         = 0;
            owed_before[s]  = 0;
            owed_two_ago[s] = 0;
        end

    // Sampled at the falling edge, after the rising edge's registers and
    // any asynchronous reset have settled. A testbench may drive the reset
    // on this edge, so the reset checks wait for a second sample.
    always @(negedge clock) begin
        if (reset) begin
            if (reset_before && assign_ready)
                $error("slot check: assign_ready high in reset");
            if (reset_before && done_valid)
                $error("slot check: done_valid high in reset");
            for (int s = 0; s < 6; s++) begin
                owed[s]         = 0;
                owed_before[s]  = 0;
                owed_two_ago[s] = 0;
            end
            taken_before  = '0;
            taken_two_ago = '0;
            busy_before   = '0;
            since_reset   = 0;
        end else begin
            since_reset++;

            // The boundary's reset copies release two cycles after the input.
            if (since_reset <= 2 && assign_ready)
                $error("slot check: assign_ready high %0d cycles after reset", since_reset);

            // SLOT BUSY
            // High two cycles after an assignment beat and until two cycles
            // after the done beat, and rising only at the first of these.
            for (int s = 0; s < 6; s++) begin
                if (owed_two_ago[s] > 0 && !slot_busy[s])
                    $error("slot check: slot_busy[%0d] low with a segment owed a done beat two cycles ago", s);
                if (slot_busy[s] && !busy_before[s] && !taken_two_ago[s])
                    $error("slot check: slot_busy[%0d] rose with no assignment beat two cycles before", s);
            end

            if (done_valid && done_ready) begin
                if (owed[done_slot] == 0)
                    $error("slot check: done beat of slot %0d, which holds no segment", done_slot);
                else
                    owed[done_slot]--;
            end

            taken_two_ago = taken_before;
            taken_before  = '0;
            if (assign_valid && assign_ready) begin
                owed[assign_slot]++;
                taken_before[assign_slot] = 1'b1;
            end
            for (int s = 0; s < 6; s++) begin
                owed_two_ago[s] = owed_before[s];
                owed_before[s]  = owed[s];
            end
            busy_before = slot_busy;
        end
        reset_before = reset;
    end

endmodule

bind engine engine_port_checks port_checks (
    .clock, .reset, .assign_valid, .assign_ready, .assign_slot, .slot_busy, .done_valid, .done_ready, .done_slot
);
