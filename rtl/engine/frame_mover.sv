// Frame mover: copies finished frames from the six rings into the frame FIFO behind a head entry.
module frame_mover (
    input  logic             clock,
    input  logic             reset,

    // RINGS
    input  logic             flush_hold,
    input  logic             flush_boundary,
    input  logic [5:0][4:0]  frames_written,
    output logic [5:0][3:0]  record_index,
    input  logic [5:0][20:0] records,
    output logic [8:0]       read_address,
    input  logic [71:0]      read_entry,
    output logic             release_valid,
    output logic [2:0]       release_ring,
    output logic [4:0]       release_entries,
    output logic             release_last,
    output logic [5:0][1:0]  aborts_waiting,

    // FRAME FIFO
    output logic             frame_write,
    output logic [71:0]      frame_data,
    output logic             frame_end,
    input  logic             frame_room,
    input  logic             frame_flushing,
    output logic             output_pending
);

    localparam int RINGS = 6;
    localparam int RING_ENTRIES = 85;

    localparam logic [1:0] HEAD_DATA  = 2'd0;
    localparam logic [1:0] HEAD_LAST  = 2'd1;
    localparam logic [1:0] HEAD_ABORT = 2'd2;
    localparam logic [1:0] RESULT_ABORTED = 2'd3;

    typedef enum logic [1:0] { JOB_COPY, JOB_SKIP, JOB_ABORT } job_t;

    typedef struct packed {
        logic [3:0] error;
        logic [1:0] result;
        logic       cut;
        logic       last;
        logic       start;
        logic [6:0] tokens;
        logic [4:0] entries;
    } record_t;

    function automatic logic [8:0] ring_base(int ring);
        return 9'(RING_ENTRIES * ring);
    endfunction

    function automatic logic [8:0] ring_last(int ring);
        return 9'(RING_ENTRIES * ring + RING_ENTRIES - 1);
    endfunction

    function automatic logic [RINGS-1:0] first_one(logic [RINGS-1:0] value);
        logic [RINGS-1:0] result;
        logic             seen;
        seen = 1'b0;
        for (int r = 0; r < RINGS; r++) begin
            result[r] = value[r] && !seen;
            seen      = seen || value[r];
        end
        return result;
    endfunction

    // FIFO SIDE INPUTS
    // frame_flushing is used as it arrives as well, so that no write and no
    // commit is made while it is high.
    logic room_seen;
    logic flushing_seen;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            room_seen     <= 1'b0;
            flushing_seen <= 1'b1;
        end else begin
            room_seen     <= frame_room;
            flushing_seen <= frame_flushing;
        end
    end

    // A FIFO flush abandons every copy and abort under way. Their frames
    // stay in the rings and are flushed there.
    wire abandon = frame_flushing && !flushing_seen;

    // PER-RING STATE
    logic [4:0]       frames_read [RINGS];
    logic [8:0]       ring_read_address [RINGS];
    logic [RINGS-1:0] busy;                 // a job of the ring is under way
    logic [RINGS-1:0] drop_valid;
    logic [4:0]       drop_until [RINGS];   // frames before this count are flushed
    logic [4:0]       drop_last [RINGS];    // drop_until - 1
    // Each ring queues up to two abort frames, the oldest at abort_first.
    logic [1:0]       abort_count [RINGS];
    logic [RINGS-1:0] abort_first;
    logic [7:0]       abort_index [RINGS][2];
    logic [47:0]      abort_identity [16];
    logic [7:0]       slot_index [RINGS];
    logic [47:0]      slot_identity [8];

    for (genvar r = 0; r < RINGS; r++) begin : indexes
        assign record_index[r] = frames_read[r][3:0];
    end

    // CHOICE
    // Each ring's next job is worked out into registers from the head
    // record: an abort waiting goes first, a flushed or cut frame is skipped
    // without room, and a frame is copied while the FIFO has room. A ring
    // with a job under way waits for its commit.
    logic [RINGS-1:0] eligible;
    job_t             ring_job [RINGS];
    record_t          ring_record [RINGS];
    logic [4:0]       ring_reads [RINGS];
    logic [RINGS-1:0] loaded_ring;          // one-hot, the ring loaded in the cycle before

    wire room_ok = room_seen && !flushing_seen && !frame_flushing;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            eligible <= '0;
        end else begin
            for (int r = 0; r < RINGS; r++) begin
                /* verilator lint_off UNUSEDSIGNAL */
                automatic record_t head     = records[r];
                /* verilator lint_on UNUSEDSIGNAL */
                automatic logic    has      = frames_written[r] != frames_read[r];
                automatic logic    dropped  = drop_valid[r] && frames_read[r] != drop_until[r];
                automatic logic    skip     = dropped || head.cut;
                automatic logic    can_skip = has && skip && !(head.last && abort_count[r] == 2'd2);
                automatic logic    can_copy = has && !skip && room_ok && abort_count[r] == 2'd0;
                automatic logic    can_abort = abort_count[r] != 2'd0 && room_ok;
                eligible[r] <= !busy[r] && !loaded_ring[r] && !flush_hold && (can_abort || can_skip || can_copy);
                ring_job[r] <= can_abort ? JOB_ABORT : can_skip ? JOB_SKIP : JOB_COPY;
            end
        end
    end

    always_ff @(posedge clock) begin
        for (int r = 0; r < RINGS; r++) begin
            automatic record_t head = records[r];
            ring_record[r] <= head;
            ring_reads[r]  <= 5'd1 + head.entries - 5'(head.start) - 5'(head.last);
        end
    end

    // ISSUE
    // One ring read a cycle. A copy reads its start entry, or repeats its
    // first address when it has none, for the head's place and then its
    // tokens entries, so it writes 1 + ceil(n / 3) entries in as many
    // cycles. Skips and aborts take one cycle. The next job is loaded in
    // the last cycle of the one before.
    logic [RINGS-1:0] after_last;
    logic             issue_valid;
    logic             issue_first;
    logic [4:0]       issue_left;
    logic [2:0]       issue_ring;
    job_t             issue_job;
    record_t          issue_record;
    logic [8:0]       issue_address;
    logic [8:0]       issue_base;
    logic [8:0]       issue_last;
    logic [8:0]       issue_start;

    wire [RINGS-1:0] offered = eligible & ~loaded_ring;
    wire [RINGS-1:0] chosen  = |(offered & after_last) ? first_one(offered & after_last) : first_one(offered);
    wire             issue_free = !issue_valid || issue_left == 5'd1;
    wire             load = |chosen && issue_free && !flush_hold && !abandon;

    // The job's fields are chosen through the one-hot choice as an AND-OR,
    // which keeps an encoder and a multiplexer out of the load path.
    logic [2:0] chosen_ring;
    job_t       chosen_job;
    record_t    chosen_record;
    logic [4:0] chosen_reads;
    logic [8:0] chosen_address;
    logic [8:0] chosen_base;
    logic [8:0] chosen_last;

    always_comb begin
        chosen_ring    = '0;
        chosen_job     = JOB_COPY;
        chosen_record  = '0;
        chosen_reads   = '0;
        chosen_address = '0;
        chosen_base    = '0;
        chosen_last    = '0;
        for (int r = 0; r < RINGS; r++) begin
            chosen_ring    = chosen_ring | (chosen[r] ? 3'(r) : 3'd0);
            chosen_job     = job_t'(chosen_job | (chosen[r] ? ring_job[r] : JOB_COPY));
            chosen_record  = chosen_record | (chosen[r] ? ring_record[r] : '0);
            chosen_reads   = chosen_reads | (chosen[r] ? ring_reads[r] : 5'd0);
            chosen_address = chosen_address | (chosen[r] ? ring_read_address[r] : 9'd0);
            chosen_base    = chosen_base | (chosen[r] ? ring_base(r) : 9'd0);
            chosen_last    = chosen_last | (chosen[r] ? ring_last(r) : 9'd0);
        end
    end

    assign read_address = issue_address;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            issue_valid <= 1'b0;
            issue_left  <= '0;
            loaded_ring <= '0;
            after_last  <= '0;
        end else begin
            loaded_ring <= load ? chosen : '0;
            if (abandon) begin
                issue_valid <= 1'b0;
            end else if (load) begin
                issue_valid <= 1'b1;
                issue_left  <= chosen_job == JOB_COPY ? chosen_reads : 5'd1;
                for (int r = 0; r < RINGS; r++)
                    after_last[r] <= r > 0 && |(chosen & ((RINGS)'(1) << r) - 1'b1);
            end else if (issue_valid) begin
                issue_valid <= issue_left != 5'd1;
                issue_left  <= issue_left - 5'd1;
            end
        end
    end

    always_ff @(posedge clock) begin
        if (load) begin
            issue_first   <= 1'b1;
            issue_ring    <= chosen_ring;
            issue_job     <= chosen_job;
            issue_record  <= chosen_record;
            issue_address <= chosen_address;
            issue_base    <= chosen_base;
            issue_last    <= chosen_last;
            issue_start   <= chosen_address;
        end else if (issue_valid) begin
            issue_first <= 1'b0;
            if (!issue_first || issue_record.start)
                issue_address <= issue_address == issue_last ? issue_base : issue_address + 9'd1;
        end
    end

    // The address after the frame, for the commit.
    wire [9:0] issue_sum   = {1'b0, issue_start} + 10'(issue_record.entries);
    wire [8:0] issue_after = issue_sum > {1'b0, issue_last} ? 9'(issue_sum - 10'(RING_ENTRIES)) : issue_sum[8:0];

    // READ
    logic       read_valid;
    logic       read_first;
    logic       read_final;
    logic [2:0] read_ring;
    job_t       read_job;
    record_t    read_record;
    logic [8:0] read_next;

    always_ff @(posedge clock or posedge reset) begin
        if (reset)
            read_valid <= 1'b0;
        else
            read_valid <= issue_valid && !abandon;
    end

    always_ff @(posedge clock) begin
        read_first  <= issue_first;
        read_final  <= issue_left == 5'd1;
        read_ring   <= issue_ring;
        read_job    <= issue_job;
        read_record <= issue_record;
        read_next   <= issue_after;
    end

    // ENTRY
    logic        entry_valid;
    logic        entry_first;
    logic        entry_final;
    logic [2:0]  entry_ring;
    job_t        entry_job;
    logic [8:0]  entry_next;
    /* verilator lint_off UNUSEDSIGNAL */
    record_t     entry_record;          // the cut flag only chose the job
    logic [71:0] entry_data;            // bits 71:60 are the ring entry's kind and count
    /* verilator lint_on UNUSEDSIGNAL */
    logic [47:0] entry_slot_identity;
    logic [7:0]  entry_slot_index;
    logic [47:0] entry_abort_identity;
    logic [7:0]  entry_abort_index;

    always_ff @(posedge clock or posedge reset) begin
        if (reset)
            entry_valid <= 1'b0;
        else
            entry_valid <= read_valid && !abandon;
    end

    always_ff @(posedge clock) begin
        entry_first          <= read_first;
        entry_final          <= read_final;
        entry_ring           <= read_ring;
        entry_job            <= read_job;
        entry_record         <= read_record;
        entry_next           <= read_next;
        entry_data           <= read_entry;
        entry_slot_identity  <= slot_identity[read_ring];
        entry_slot_index     <= slot_index[read_ring];
        entry_abort_identity <= abort_identity[{read_ring, abort_first[read_ring]}];
        entry_abort_index    <= abort_index[read_ring][abort_first[read_ring]];
    end

    // HEAD AND TOKENS ENTRIES
    logic [47:0] head_identity;
    logic [7:0]  head_index;
    logic [1:0]  head_kind;
    logic [6:0]  head_tokens;
    logic [1:0]  head_result;
    logic [3:0]  head_error;

    always_comb begin
        head_identity = entry_record.start ? entry_data[47:0] : entry_slot_identity;
        head_index    = entry_record.start ? 8'd0 : entry_slot_index;
        head_kind     = entry_record.last ? HEAD_LAST : HEAD_DATA;
        head_tokens   = entry_record.tokens;
        head_result   = entry_record.result;
        head_error    = entry_record.error;
        if (entry_job == JOB_ABORT) begin
            head_identity = entry_abort_identity;
            head_index    = entry_abort_index;
            head_kind     = HEAD_ABORT;
            head_tokens   = '0;
            head_result   = RESULT_ABORTED;
            head_error    = '0;
        end
    end

    wire [71:0] head   = {1'b0, head_error, head_result, head_index, head_tokens, head_kind, head_identity};

    // The head's identity and index are kept for the commit at the copy's
    // last entry.
    logic [47:0] kept_identity;
    logic [7:0]  kept_index;

    always_ff @(posedge clock)
        if (entry_first) begin
            kept_identity <= head_identity;
            kept_index    <= head_index;
        end

    wire [47:0] frame_identity = entry_first ? head_identity : kept_identity;
    wire [7:0]  frame_index    = entry_first ? head_index : kept_index;
    wire [71:0] tokens = {12'h000, entry_data[59:0]};

    // OUTPUT REGISTERS
    // The write strobe is gated by frame_flushing as it arrives, after its
    // register, because the FIFO's flush can rise in the cycle after the
    // write was registered and the FIFO must see no write while it flushes.
    // It is the one output that is not a plain register.
    wire  writes = entry_valid && entry_job != JOB_SKIP && !frame_flushing;
    logic write_out;
    logic end_out;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            write_out <= 1'b0;
            end_out   <= 1'b0;
        end else begin
            write_out <= writes;
            end_out   <= writes && entry_final;
        end
    end

    assign frame_write = write_out && !frame_flushing;
    assign frame_end   = end_out && !frame_flushing;

    always_ff @(posedge clock)
        frame_data <= entry_first ? head : tokens;

    // COMMIT
    // A job commits with its last entry, and only then does its ring give
    // back the frame's entries and the slot's identity and index move on.
    wire commit = entry_valid && entry_final && (entry_job == JOB_SKIP || !frame_flushing) && !abandon;

    assign release_valid   = commit && entry_job != JOB_ABORT;
    assign release_ring    = entry_ring;
    assign release_entries = entry_record.entries;
    assign release_last    = entry_record.last;

    for (genvar r = 0; r < RINGS; r++) begin : waiting
        assign aborts_waiting[r] = abort_count[r];
    end

    wire abort_tail = abort_first[entry_ring] ^ (abort_count[entry_ring] == 2'd1);

    always_ff @(posedge clock) begin
        if (commit && entry_job == JOB_COPY)
            slot_identity[entry_ring] <= frame_identity;
        if (commit && entry_job == JOB_SKIP && entry_record.start)
            slot_identity[entry_ring] <= entry_data[47:0];
        if (commit && entry_job == JOB_SKIP && entry_record.last)
            abort_identity[{entry_ring, abort_tail}] <= head_identity;
    end

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            busy          <= '0;
            drop_valid    <= '0;
            abort_first   <= '0;
            for (int r = 0; r < RINGS; r++) begin
                frames_read[r]       <= '0;
                ring_read_address[r] <= ring_base(r);
                drop_until[r]        <= '0;
                drop_last[r]         <= '1;
                abort_count[r]       <= '0;
                abort_index[r]       <= '{default: '0};
                slot_index[r]        <= '0;
            end
        end else begin
            for (int r = 0; r < RINGS; r++) begin
                automatic logic here  = commit && entry_ring == 3'(r);
                automatic logic moves = here && entry_job != JOB_ABORT;

                if (abandon)
                    busy[r] <= 1'b0;
                else if (load && chosen[r])
                    busy[r] <= 1'b1;
                else if (here)
                    busy[r] <= 1'b0;

                if (moves) begin
                    frames_read[r]       <= frames_read[r] + 5'd1;
                    ring_read_address[r] <= entry_next;
                end

                if (flush_boundary) begin
                    drop_until[r] <= frames_written[r];
                    drop_last[r]  <= frames_written[r] - 5'd1;
                    drop_valid[r] <= moves ? frames_written[r] != frames_read[r] + 5'd1
                                           : frames_written[r] != frames_read[r];
                end else if (moves && frames_read[r] == drop_last[r]) begin
                    drop_valid[r] <= 1'b0;
                end

                if (here && entry_job == JOB_COPY)
                    slot_index[r] <= frame_index + 8'd1;
                if (here && entry_job == JOB_SKIP && entry_record.start)
                    slot_index[r] <= 8'd0;

                if (here && entry_job == JOB_SKIP && entry_record.last) begin
                    abort_count[r]              <= abort_count[r] + 2'd1;
                    abort_index[r][abort_tail] <= head_index;
                end else if (here && entry_job == JOB_ABORT) begin
                    abort_count[r] <= abort_count[r] - 2'd1;
                    abort_first[r] <= !abort_first[r];
                end
            end
        end
    end

    // OUTPUT PENDING
    logic [RINGS-1:0] holding;

    always_comb
        for (int r = 0; r < RINGS; r++)
            holding[r] = frames_written[r] != frames_read[r] || abort_count[r] != 2'd0;

    always_ff @(posedge clock or posedge reset) begin
        if (reset)
            output_pending <= 1'b0;
        else
            output_pending <= |holding || issue_valid || read_valid || entry_valid || write_out;
    end

endmodule
