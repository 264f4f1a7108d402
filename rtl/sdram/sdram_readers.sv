// Request queues of the 25 readers and the burst arbiter shared with the host writer.
module sdram_readers #(
    parameter int READERS       = 25,
    parameter int LANDING_DELAY = 3         // cycles from a burst's last word to its FIFO's free count here
) (
    input  logic                    clock,
    input  logic                    reset,

    // Read requests, from the request FIFO; bits 6:5 of the byte address and
    // bits 63:48 are zero
    input  logic                    request_valid,
    output logic                    request_ready,
    input  logic [63:0]             request_data,
    input  logic                    intake_enable,
    input  logic                    cancel,

    input  logic [READERS*10-1:0]   fifo_free,

    // Host writer
    input  logic                    writer_valid,
    input  logic [22:0]             writer_address,
    input  logic [5:0]              writer_words,
    output logic                    writer_grant,

    // Bursts to the controller
    output logic                    burst_valid,
    input  logic                    burst_ready,
    output logic                    burst_write,
    output logic [22:0]             burst_address,
    output logic [5:0]              burst_words,
    output logic [4:0]              burst_reader,
    output logic                    burst_last,
    output logic [1:0]              burst_last_bytes,

    // Read bursts whose last word has left the controller
    input  logic                    landed_valid,
    input  logic [4:0]              landed_reader
);

    // GRANT SEQUENCE STATES
    // The grant goes through a one-hot register (ENCODE), LATCH takes the
    // queue memory output into a register before the burst is worked out,
    // and SETTLE gives the eligibility and pick registers two cycles to see
    // the grant.
    typedef enum logic [2:0] {
        PICK,
        ENCODE,
        FETCH,
        LATCH,
        UPDATE,
        SETTLE,
        SETTLE_MORE
    } grant_state_t;

    grant_state_t grant_state;

    // QUEUE MEMORY
    // Entry {reader, slot}: word address, words left, last word's bytes minus one.
    typedef struct packed {
        logic [22:0] address;
        logic [16:0] words;
        logic [1:0]  last_bytes;
    } entry_t;

    entry_t queue_memory [64];
    entry_t queue_memory_q;
    entry_t queue_read;             // registered once more, see LATCH
    logic   whole_rest;             // the burst ends the request
    logic [5:0] take_words;

    // The burst is worked out while the entry is latched
    wire [5:0] latch_boundary   = 6'd32 - {1'b0, queue_memory_q.address[4:0]};
    wire       latch_whole_rest = {11'd0, latch_boundary} >= queue_memory_q.words;

    logic [READERS-1:0] queue_head;
    logic [1:0]         queue_count [READERS];
    logic [1:0]         in_flight   [READERS];
    logic [9:0]         free_seen   [READERS];

    logic               memory_write;
    logic [5:0]         memory_write_index;
    entry_t             memory_write_entry;
    logic [5:0]         memory_read_index;

    always_ff @(posedge clock) begin
        if (memory_write)
            queue_memory[memory_write_index] <= memory_write_entry;
        queue_memory_q <= queue_memory[memory_read_index];
        if (grant_state == LATCH) begin
            queue_read <= queue_memory_q;
            whole_rest <= latch_whole_rest;
            take_words <= latch_whole_rest ? queue_memory_q.words[5:0] : latch_boundary;
        end
    end

    always_ff @(posedge clock) begin
        for (int r = 0; r < READERS; r++)
            free_seen[r] <= fifo_free[10*r +: 10];
    end

    // ELIGIBILITY
    // A reader asks when its FIFO has room for this burst and the one in
    // flight. Landings are delayed so free_seen always includes their words.
    logic [READERS-1:0] eligible;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            eligible <= '0;
        end else begin
            for (int r = 0; r < READERS; r++)
                eligible[r] <= !cancel && queue_count[r] != 0 &&
                    ((in_flight[r] == 0 && free_seen[r][9:5] != 0) ||
                     (in_flight[r] == 1 && free_seen[r][9:6] != 0));
        end
    end

    logic [LANDING_DELAY-1:0] landed_delay_valid;
    logic [4:0]               landed_delay_reader [LANDING_DELAY];

    always_ff @(posedge clock or posedge reset) begin
        if (reset)
            landed_delay_valid <= '0;
        else
            landed_delay_valid <= {landed_delay_valid[LANDING_DELAY-2:0], landed_valid};
    end

    always_ff @(posedge clock) begin
        landed_delay_reader[0] <= landed_reader;
        for (int i = 1; i < LANDING_DELAY; i++)
            landed_delay_reader[i] <= landed_delay_reader[i-1];
    end

    wire       landing        = landed_delay_valid[LANDING_DELAY-1];
    wire [4:0] landing_reader = landed_delay_reader[LANDING_DELAY-1];

    // ROUND ROBIN
    // The lowest set bit of a vector is v & -v, which runs on the carry chain.
    // mask_above keeps the readers after the last grant.
    logic [READERS-1:0] mask_above;

    wire [READERS-1:0] upper     = eligible & mask_above;
    wire [READERS-1:0] upper_low = upper & (~upper + 1'b1);
    wire [READERS-1:0] all_low   = eligible & (~eligible + 1'b1);

    // The pick is registered too, so a grant sees eligibility two cycles old
    // and SETTLE lasts two cycles.
    logic [READERS-1:0] pick_onehot;
    logic               pick_found;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            pick_onehot <= '0;
            pick_found  <= 1'b0;
        end else begin
            pick_onehot <= upper != 0 ? upper_low : all_low;
            pick_found  <= eligible != 0 && !cancel;
        end
    end

    logic [READERS-1:0] grant_onehot;
    logic [4:0]         grant_index;
    logic               grant_head;

    always_comb begin
        grant_index = '0;
        for (int r = 0; r < READERS; r++)
            if (grant_onehot[r])
                grant_index = grant_index | 5'(r);
        grant_head = |(grant_onehot & queue_head);
    end

    // GRANT SEQUENCE
    logic [4:0]   chosen;
    logic [1:0]   since_writer;


    wire writer_turn = writer_valid && (since_writer == 2 || !pick_found);
    wire pick_now    = grant_state == PICK && !burst_valid && !cancel;

    assign writer_grant = pick_now && writer_turn;

    // INTAKE
    // A request is first taken into a holding register, its reader is
    // decoded to one-hot in the next cycle and its queue is looked up in the
    // one after, so neither the lookup nor the write reaches the request
    // FIFO. Its queue slot does not move when the reader's head request ends
    // meanwhile, because the head and the count change together.
    logic        held_valid;
    logic        held_decoded;
    logic        held_checked;
    logic        held_room;
    logic        held_bad;
    logic [5:0]  held_index;
    logic [READERS-1:0] held_reader;     // one-hot, zero for a bad reader
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] held_data;
    /* verilator lint_on UNUSEDSIGNAL */

    assign request_ready = !held_valid;

    wire [4:0] request_reader = held_data[4:0];
    wire       request_bad    = request_reader >= 5'(READERS);
    wire       intake_slot    = grant_state != UPDATE;

    // Queue count and head of the held reader, as an AND-OR over the one-hot
    logic [1:0] request_count;
    logic       request_head;

    always_comb begin
        request_count = '0;
        request_head  = 1'b0;
        for (int r = 0; r < READERS; r++) begin
            request_count = request_count | (held_reader[r] ? queue_count[r] : 2'd0);
            request_head  = request_head | (held_reader[r] && queue_head[r]);
        end
    end
    wire       held_taken     = held_checked && intake_enable && !cancel && intake_slot &&
                                (held_bad || held_room);
    wire       intake         = held_taken && !held_bad;

    // The queue memory write leaves cancel out, because cancel reaches
    // every reader's state and its fan-out limited the write enable. An entry
    // written during a cancel is never read, since the cancel empties every
    // queue and a reader's next request is written at its head.
    wire       intake_write   = held_checked && intake_enable && intake_slot && !held_bad && held_room;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            held_valid   <= 1'b0;
            held_decoded <= 1'b0;
            held_checked <= 1'b0;
        end else if (cancel || held_taken) begin
            held_valid   <= 1'b0;
            held_decoded <= 1'b0;
            held_checked <= 1'b0;
        end else if (held_decoded) begin
            held_checked <= 1'b1;
        end else if (held_valid) begin
            held_decoded <= 1'b1;
        end else if (request_valid) begin
            held_valid <= 1'b1;
        end
    end

    always_ff @(posedge clock) begin
        if (request_valid && !held_valid)
            held_data <= request_data;
        for (int r = 0; r < READERS; r++)
            held_reader[r] <= request_reader == 5'(r);
        held_bad   <= request_bad;
        held_room  <= request_count != 2;
        held_index <= {request_reader, request_head ^ (request_count == 1)};
    end

    // The entry index is registered in ENCODE, so the head lookup is not in
    // front of the memory read.
    logic [5:0] entry_index;

    always_comb begin
        memory_read_index = entry_index;
        if (grant_state == UPDATE) begin
            memory_write       = 1'b1;
            memory_write_index = entry_index;
            memory_write_entry = '{address: queue_read.address + 23'(take_words),
                                   words: queue_read.words - 17'(take_words),
                                   last_bytes: queue_read.last_bytes};
        end else begin
            memory_write       = intake_write;
            memory_write_index = held_index;
            memory_write_entry = '{address: held_data[29:7],
                                   words: 17'(held_data[47:32]) + 17'd1,
                                   last_bytes: held_data[31:30]};
        end
    end

    // BURSTS IN FLIGHT
    logic [READERS-1:0] flight_up;
    logic [READERS-1:0] flight_down;

    always_comb begin
        for (int r = 0; r < READERS; r++) begin
            flight_up[r]   = grant_state == UPDATE && !cancel && grant_onehot[r];
            flight_down[r] = landing && landing_reader == 5'(r) && in_flight[r] != 0;
        end
    end

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            grant_state  <= PICK;
            chosen       <= '0;
            mask_above   <= '1;
            since_writer <= '0;
            burst_valid  <= 1'b0;
            burst_write  <= 1'b0;
            burst_address <= '0;
            burst_words  <= '0;
            burst_reader <= '0;
            burst_last   <= 1'b0;
            burst_last_bytes <= '0;
            grant_onehot <= '0;
            entry_index  <= '0;
            queue_head   <= '0;
            for (int r = 0; r < READERS; r++) begin
                queue_count[r] <= '0;
                in_flight[r]   <= '0;
            end
        end else begin
            if (burst_valid && burst_ready)
                burst_valid <= 1'b0;

            for (int r = 0; r < READERS; r++) begin
                if (flight_up[r] && !flight_down[r])
                    in_flight[r] <= in_flight[r] + 1'b1;
                else if (flight_down[r] && !flight_up[r])
                    in_flight[r] <= in_flight[r] - 1'b1;
            end

            for (int r = 0; r < READERS; r++)
                if (intake && held_reader[r])
                    queue_count[r] <= queue_count[r] + 1'b1;

            case (grant_state)
                PICK: begin
                    if (pick_now) begin
                        if (writer_turn) begin
                            burst_valid      <= 1'b1;
                            burst_write      <= 1'b1;
                            burst_address    <= writer_address;
                            burst_words      <= writer_words;
                            burst_reader     <= '0;
                            burst_last       <= 1'b0;
                            burst_last_bytes <= 2'd3;
                            since_writer     <= '0;
                        end else if (pick_found) begin
                            grant_onehot <= pick_onehot;
                            grant_state  <= ENCODE;
                        end
                    end
                end

                ENCODE: begin
                    chosen      <= grant_index;
                    entry_index <= {grant_index, grant_head};
                    grant_state <= cancel ? PICK : FETCH;
                end

                FETCH: begin
                    grant_state <= cancel ? PICK : LATCH;
                end

                LATCH: begin
                    grant_state <= cancel ? PICK : UPDATE;
                end

                UPDATE: if (!cancel) begin
                    burst_valid      <= 1'b1;
                    burst_write      <= 1'b0;
                    burst_address    <= queue_read.address;
                    burst_words      <= take_words;
                    burst_reader     <= chosen;
                    burst_last       <= whole_rest;
                    burst_last_bytes <= queue_read.last_bytes;
                    mask_above       <= ~((READERS'(2) << chosen) - 1'b1);
                    if (since_writer != 2)
                        since_writer <= since_writer + 1'b1;
                    // grant_onehot still holds the reader chosen in ENCODE
                    for (int r = 0; r < READERS; r++)
                        if (whole_rest && grant_onehot[r]) begin
                            queue_head[r]  <= !queue_head[r];
                            queue_count[r] <= queue_count[r] - 1'b1;
                        end
                    grant_state <= SETTLE;
                end

                SETTLE: begin
                    grant_state <= SETTLE_MORE;
                end

                SETTLE_MORE: begin
                    grant_state <= PICK;
                end

                default: grant_state <= PICK;
            endcase

            // A cancel empties every queue and drops a read burst that the
            // controller has not taken. Words of bursts already taken are
            // dropped by the controller.
            if (cancel) begin
                for (int r = 0; r < READERS; r++) begin
                    queue_count[r] <= '0;
                    in_flight[r]   <= '0;
                end
                if (burst_valid && !burst_write && !burst_ready)
                    burst_valid <= 1'b0;
                if (grant_state == UPDATE)
                    grant_state <= PICK;
            end
        end
    end

endmodule
