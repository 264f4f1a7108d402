// Codestream ring: image intake, gather buffer, image records, release and abort handling.
module sdram_ring (
    input  logic        clock,
    input  logic        reset,

    // Image FIFO, read side
    input  logic        fifo_valid,
    output logic        fifo_ready,
    input  logic [33:0] fifo_data,

    // Gather buffer to the controller
    output logic [31:0] gather_data,
    input  logic        gather_pop,

    // Host writer to the arbiter
    output logic        writer_valid,
    output logic [22:0] writer_address,
    output logic [5:0]  writer_words,
    input  logic        writer_grant,

    // Complete images
    output logic        complete_valid,
    input  logic        complete_ready,
    output logic [63:0] complete_data,

    // Image release, from the handshake
    input  logic        release_valid,
    output logic        release_ready,
    input  logic [24:0] release_base,

    // Status events
    output logic        event_valid,
    input  logic        event_ready,
    output logic [35:0] event_data,

    // Abort handshakes, synchronized inputs
    input  logic        engine_abort_request,
    output logic        engine_abort_ack,
    output logic        memory_abort_request,
    input  logic        memory_abort_ack,

    // Readers and controller
    input  logic        init_done,
    input  logic        controller_busy,
    input  logic        read_burst_pending,
    output logic        cancel_readers,
    output logic        intake_enable,

    output logic        memory_ready,
    output logic [31:0] ring_status
);

    localparam logic [3:0] EVENT_STORED   = 4'd1;
    localparam logic [3:0] EVENT_REFUSED  = 4'd2;
    localparam logic [3:0] EVENT_ABORTED  = 4'd3;
    localparam logic [3:0] EVENT_RELEASED = 4'd6;
    localparam logic [15:0] ABORTED_MASK  = 16'h4000;

    localparam logic [1:0] KIND_DATA  = 2'd0;
    localparam logic [1:0] KIND_START = 2'd1;
    localparam logic [1:0] KIND_ABORT = 2'd2;

    localparam logic [23:0] RING_WORDS = 24'h800000;

    // IMAGE WORD BUFFER
    // Two words between the image FIFO and the ring, so the ring's task
    // priority never reaches the FIFO's read logic.
    logic [33:0] buffer_word [2];
    logic [1:0]  buffer_data;       // the word is a data word
    logic        buffer_head;
    logic [1:0]  buffer_count;
    logic        image_valid;
    logic        image_ready;
    logic [33:0] image_data;

    wire buffer_push = fifo_valid && fifo_ready;
    wire buffer_pop  = image_valid && image_ready;

    assign fifo_ready  = buffer_count != 2;
    assign image_valid = buffer_count != 0;
    assign image_data  = buffer_word[buffer_head];

    always_ff @(posedge clock) begin
        if (buffer_push) begin
            buffer_word[buffer_head ^ (buffer_count == 1)] <= fifo_data;
            buffer_data[buffer_head ^ (buffer_count == 1)] <= fifo_data[33:32] == KIND_DATA;
        end
    end

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            buffer_head  <= 1'b0;
            buffer_count <= '0;
        end else begin
            if (buffer_pop)
                buffer_head <= !buffer_head;
            buffer_count <= buffer_count + 2'(buffer_push) - 2'(buffer_pop);
        end
    end

    // MEMORY ABORT AND READINESS
    logic memory_acknowledged;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            memory_abort_request <= 1'b1;
            memory_acknowledged  <= 1'b0;
        end else if (memory_abort_request && memory_abort_ack) begin
            memory_abort_request <= 1'b0;
            memory_acknowledged  <= 1'b1;
        end
    end

    // Registered, because it gates every image word into the gather buffer
    always_ff @(posedge clock or posedge reset) begin
        if (reset)
            memory_ready <= 1'b0;
        else
            memory_ready <= memory_acknowledged && init_done;
    end

    // IMAGE RECORDS
    // Pointers carry a wrap bit: head <= sent <= done <= tail in ring order.
    typedef struct packed {
        logic [15:0] number;
        logic [23:0] length;
        logic [23:0] base;     // word address with wrap bit
    } record_t;

    // The record memory's output is registered once more, because a block RAM
    // read ends late in its cycle. A record is in record_read two cycles
    // after its index, which RECORD_WAIT provides.
    record_t    records [64];
    record_t    record_memory_q;
    record_t    record_read;
    logic [5:0] record_read_index;
    logic       record_write;
    record_t    record_write_data;

    logic [6:0]  head, sent, done, tail;
    logic [63:0] released;

    always_ff @(posedge clock) begin
        if (record_write)
            records[tail[5:0]] <= record_write_data;
        record_memory_q <= records[record_read_index];
        record_read     <= record_memory_q;
    end

    function automatic logic [21:0] words_of(input logic [23:0] length);
        return 22'((25'(length) + 25'd3) >> 2);
    endfunction

    // GATHER BUFFER
    logic [31:0] gather_memory [512];
    logic [9:0]  gather_write_pointer;
    logic [9:0]  gather_read_pointer;
    logic [9:0]  gather_level;
    logic [9:0]  gather_level_seen;
    logic        gather_drained;    // level zero in the last two cycles
    logic        gather_push;
    logic [31:0] gather_push_data;

    wire [8:0] gather_read_next = gather_read_pointer[8:0] + 9'(gather_pop);

    always_ff @(posedge clock) begin
        if (gather_push)
            gather_memory[gather_write_pointer[8:0]] <= gather_push_data;
        gather_data <= gather_memory[gather_read_next];
    end

    assign gather_level = gather_write_pointer - gather_read_pointer;

    // WRITER
    // The writer sees the level of the cycle before, so a word is at least two
    // cycles in the buffer before the controller pops it. It waits one cycle
    // after the last pop of a burst, which that level does not show yet.
    logic [23:0] write_pointer;
    logic [5:0]  writer_pending;
    logic        receiving;
    logic        popped_before;

    wire [5:0] writer_boundary = 6'd32 - {1'b0, write_pointer[4:0]};

    // The request is registered, and never raised in the cycle after a
    // grant, so the arbiter sees a short path.
    logic       writer_ask;
    logic [5:0] writer_ask_words;

    // Tail of the oldest image not yet written. When its last words sit in
    // the buffer short of a boundary, they go out as a short burst even
    // while the next image is part-way in, because that image may pause for
    // any time between packets and hold the complete one back.
    logic        tail_gathered;
    logic [5:0]  tail_words;
    logic        done_valid;
    logic [23:0] done_end;
    logic [23:0] gather_end;        // ring address of the next word into the buffer

    wire [4:0] tail_distance = done_end[4:0] - write_pointer[4:0];

    // The buffer holds the tail once its write side has reached done_end.
    // gather_end stands for write_pointer + gather_level, which would put two
    // carry chains in series in front of tail_gathered.
    wire tail_in_buffer = gather_end[23:5] != write_pointer[23:5] || gather_end[4:0] >= done_end[4:0];

    always_ff @(posedge clock) begin
        tail_gathered <= done_valid && done_end[23:5] == write_pointer[23:5] &&
                         done_end[4:0] > write_pointer[4:0] && tail_in_buffer;
        tail_words    <= 6'(tail_distance);
    end

    always_comb begin
        if (gather_level_seen >= 10'(writer_boundary)) begin
            writer_ask_words = writer_boundary;
            writer_ask       = writer_pending == 0 && !popped_before;
        end else if (!receiving) begin
            writer_ask_words = gather_level_seen[5:0];
            writer_ask       = writer_pending == 0 && !popped_before && gather_level_seen != 0;
        end else begin
            writer_ask_words = tail_words;
            writer_ask       = writer_pending == 0 && !popped_before && tail_gathered;
        end
    end

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            writer_valid <= 1'b0;
            writer_words <= '0;
        end else begin
            writer_valid <= writer_ask && !writer_grant;
            writer_words <= writer_ask_words;
        end
    end

    assign writer_address = write_pointer[22:0];

    // TASK SEQUENCER STATES
    typedef enum logic [4:0] {
        IDLE,
        START_NUMBER,
        RESERVE,
        REFUSE,
        ABORT_DRAIN,
        ABORT_REPORT,
        LOAD_DONE_READ,
        LOAD_DONE_SETTLE,
        LOAD_DONE,
        RECORD_WAIT,
        STORED,
        SEND_READ,
        SEND,
        RELEASE_READ,
        RELEASE_COMPARE,
        RELEASE_CHECK,
        FREE_READ,
        FREE,
        ENGINE_WAIT,
        ENGINE_READ,
        ENGINE_ABORTED,
        ENGINE_RELEASED
    } task_t;

    task_t       state;
    task_t       record_next;       // state after RECORD_WAIT

    // INTAKE OF DATA WORDS
    typedef enum logic [1:0] {
        MODE_IDLE,
        MODE_RECEIVING,
        MODE_DISCARD
    } mode_t;

    mode_t       mode;
    logic [21:0] words_left;
    logic        words_last;        // words_left is 1
    logic        control_pop;

    wire [1:0] image_kind  = image_data[33:32];
    wire       host_enable = memory_ready;
    wire       head_data   = image_valid && buffer_data[buffer_head];
    wire       data_word   = head_data && host_enable;
    // Room is judged on last cycle's level, with margin for the push since.
    // gather_open also carries memory_ready, so a push needs only the head
    // word's flag, the mode and this one register. START_NUMBER and RESERVE
    // are never entered while receiving, so the push leaves them out.
    logic      gather_open;
    wire       data_drop   = data_word && state != START_NUMBER && state != RESERVE && mode != MODE_RECEIVING;
    wire       data_take   = gather_push || data_drop;

    assign gather_push      = head_data && mode == MODE_RECEIVING && gather_open;
    assign gather_push_data = image_data[31:0];
    assign image_ready      = data_take || control_pop;
    assign receiving        = mode == MODE_RECEIVING;

    // TASK SEQUENCER
    logic [23:0] allocate_pointer;
    logic [23:0] free_words;
    logic [5:0]  starts_seen;

    logic [23:0] start_length;
    logic [15:0] start_number;

    logic [23:0] done_base;
    logic [21:0] done_words;
    logic [15:0] done_number;

    logic [23:0] current_base;      // image being received
    logic [21:0] current_words;
    logic [15:0] current_number;

    logic [6:0]  scan;
    logic        release_match;

    // The completion test is registered. The write pointer only grows, so a
    // result one cycle old is safe, and LOAD_DONE_SETTLE gives it a cycle
    // to see a newly loaded image.
    logic       done_passed;
    wire        done_reached = done_valid && done_passed;

    always_ff @(posedge clock)
        done_passed <= write_pointer - done_base >= 24'(done_words);
    wire [6:0]  held            = tail - head;

    wire        control_word  = image_valid && image_kind != KIND_DATA && host_enable;
    wire        engine_abort  = engine_abort_request && !engine_abort_ack;
    wire        may_send      = memory_acknowledged && !engine_abort_request && !engine_abort_ack;

    // The fit is registered in START_NUMBER, whose inputs are all settled
    // by then: start_length and start_words load as the start word is
    // picked, and free space and records change only in other tasks.
    logic [21:0] start_words;
    logic        start_fits;

    always_ff @(posedge clock)
        start_fits <= start_length != 0 && start_length <= 24'h800000 &&
                      free_words >= 24'(start_words) && held != 7'd64;

    assign cancel_readers = engine_abort_request;

    // Registered to keep the abort request off the readers' queue memory
    // write. It falls only with the abort request, which the readers also
    // see directly as cancel, or with a reset, so the lag never lets a
    // request in.
    always_ff @(posedge clock or posedge reset) begin
        if (reset)
            intake_enable <= 1'b0;
        else
            intake_enable <= memory_acknowledged && !engine_abort_request && !engine_abort_ack;
    end

    // The order of these tests is the task priority: engine abort, record
    // bookkeeping, release, freeing, sending, then the next control word.
    // The choice is registered and acted on only after a cycle in IDLE with
    // no action, so it never sees the effect of the task before it.
    typedef enum logic [2:0] {
        PICK_NONE,
        PICK_ENGINE,
        PICK_STORED,
        PICK_LOAD,
        PICK_RELEASE,
        PICK_FREE,
        PICK_SEND,
        PICK_CONTROL
    } pick_t;

    // Each task's condition is registered before the priority pick, so the
    // pick sees state two cycles old and IDLE waits two cycles after a task.
    pick_t pick_next;
    pick_t pick;
    logic  idle_before;
    logic  idle_settled;

    logic  want_engine, want_stored, want_load, want_release, want_free, want_send, want_control;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            want_engine  <= 1'b0;
            want_stored  <= 1'b0;
            want_load    <= 1'b0;
            want_release <= 1'b0;
            want_free    <= 1'b0;
            want_send    <= 1'b0;
            want_control <= 1'b0;
        end else begin
            want_engine  <= engine_abort;
            want_stored  <= done_reached;
            want_load    <= !done_valid && done != tail;
            want_release <= release_valid;
            want_free    <= head != sent && released[head[5:0]];
            want_send    <= sent != done && may_send && !complete_valid;
            want_control <= control_word;
        end
    end

    always_comb begin
        if (want_engine)
            pick_next = PICK_ENGINE;
        else if (want_stored)
            pick_next = PICK_STORED;
        else if (want_load)
            pick_next = PICK_LOAD;
        else if (want_release)
            pick_next = PICK_RELEASE;
        else if (want_free)
            pick_next = PICK_FREE;
        else if (want_send)
            pick_next = PICK_SEND;
        else if (want_control)
            pick_next = PICK_CONTROL;
        else
            pick_next = PICK_NONE;
    end

    wire act = state == IDLE && idle_settled && pick != PICK_NONE;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            pick         <= PICK_NONE;
            idle_before  <= 1'b0;
            idle_settled <= 1'b0;
        end else begin
            pick         <= pick_next;
            idle_before  <= state == IDLE && !act;
            idle_settled <= state == IDLE && !act && idle_before;
        end
    end

    wire start_behind_image = image_kind == KIND_START && mode == MODE_RECEIVING;

    always_comb begin
        control_pop = 1'b0;
        if (act && pick == PICK_CONTROL && !start_behind_image)
            control_pop = 1'b1;
        if (state == START_NUMBER && image_valid && image_kind == KIND_START)
            control_pop = 1'b1;

        case (state)
            LOAD_DONE:    record_read_index = done[5:0];
            SEND_READ:    record_read_index = sent[5:0];
            RELEASE_READ: record_read_index = scan[5:0];
            default:      record_read_index = head[5:0];
        endcase

        release_ready = (state == RELEASE_READ && scan == sent) ||
                        (state == RELEASE_CHECK && release_match);
    end

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            state            <= IDLE;
            mode             <= MODE_IDLE;
            words_left       <= '0;
            words_last       <= 1'b0;
            head             <= '0;
            sent             <= '0;
            done             <= '0;
            tail             <= '0;
            released         <= '0;
            allocate_pointer <= '0;
            write_pointer    <= '0;
            gather_end       <= '0;
            writer_pending   <= '0;
            free_words       <= RING_WORDS;
            starts_seen      <= '0;
            done_valid       <= 1'b0;
            event_valid      <= 1'b0;
            complete_valid   <= 1'b0;
            engine_abort_ack <= 1'b0;
            record_write     <= 1'b0;
            gather_write_pointer <= '0;
            gather_read_pointer  <= '0;
            gather_level_seen    <= '0;
            gather_open          <= 1'b0;
            gather_drained       <= 1'b1;
            popped_before        <= 1'b0;
            scan                 <= '0;
            record_next          <= IDLE;
            record_write_data    <= '0;
            release_match        <= 1'b0;
            start_length         <= '0;
            start_words          <= '0;
            start_number         <= '0;
            current_base         <= '0;
            current_words        <= '0;
            current_number       <= '0;
            done_base            <= '0;
            done_words           <= '0;
            done_number          <= '0;
            done_end             <= '0;
            event_data           <= '0;
            complete_data        <= '0;
        end else begin
            popped_before <= gather_pop;
            record_write <= 1'b0;

            if (event_valid && event_ready)
                event_valid <= 1'b0;

            // Gather and writer
            gather_level_seen <= gather_level;
            gather_open       <= memory_ready && gather_level < 10'd508;
            gather_drained    <= gather_level == 0 && gather_level_seen == 0;
            if (gather_push) begin
                gather_write_pointer <= gather_write_pointer + 1'b1;
                gather_end           <= gather_end + 1'b1;
            end
            if (gather_pop) begin
                gather_read_pointer <= gather_read_pointer + 1'b1;
                write_pointer       <= write_pointer + 1'b1;
            end
            if (writer_grant)
                writer_pending <= writer_words;
            else if (gather_pop)
                writer_pending <= writer_pending - 1'b1;

            // Data words
            if (gather_push) begin
                words_left <= words_left - 1'b1;
                words_last <= words_left == 22'd2;
                if (words_last)
                    mode <= MODE_IDLE;
            end

            if (!engine_abort_request && engine_abort_ack)
                engine_abort_ack <= 1'b0;

            case (state)
                IDLE: if (act) begin
                    case (pick)
                        PICK_ENGINE:  state <= ENGINE_WAIT;
                        PICK_STORED:  state <= STORED;
                        PICK_LOAD:    state <= LOAD_DONE;
                        PICK_RELEASE: begin
                            scan  <= head;
                            state <= RELEASE_READ;
                        end
                        PICK_FREE:    state <= FREE;
                        PICK_SEND:    state <= SEND_READ;
                        PICK_CONTROL: begin
                            if (image_kind == KIND_START) begin
                                if (mode == MODE_RECEIVING) begin
                                    mode  <= MODE_IDLE;
                                    state <= ABORT_DRAIN;
                                end else begin
                                    start_length <= image_data[23:0];
                                    start_words  <= words_of(image_data[23:0]);
                                    state        <= START_NUMBER;
                                end
                            end else if (image_kind == KIND_ABORT) begin
                                mode <= MODE_IDLE;
                                if (mode == MODE_RECEIVING)
                                    state <= ABORT_DRAIN;
                                if (image_data[24])
                                    starts_seen <= image_data[21:16];
                            end
                        end
                        default: ;
                    endcase
                end

                START_NUMBER: begin
                    if (image_valid) begin
                        if (image_kind == KIND_START) begin
                            start_number <= image_data[15:0];
                            state        <= RESERVE;
                        end else begin
                            state <= IDLE;
                        end
                    end
                end

                RESERVE: begin
                    starts_seen <= starts_seen + 1'b1;
                    if (start_fits) begin
                        record_write      <= 1'b1;
                        record_write_data <= '{number: start_number, length: start_length,
                                               base: allocate_pointer};
                        current_base      <= allocate_pointer;
                        current_words     <= start_words;
                        current_number    <= start_number;
                        allocate_pointer  <= allocate_pointer + 24'(start_words);
                        free_words        <= free_words - 24'(start_words);
                        words_left        <= start_words;
                        words_last        <= start_words == 22'd1;
                        mode              <= MODE_RECEIVING;
                        state             <= IDLE;
                    end else begin
                        mode  <= MODE_DISCARD;
                        state <= REFUSE;
                    end
                end

                REFUSE: begin
                    if (!event_valid) begin
                        event_valid <= 1'b1;
                        event_data  <= {EVENT_REFUSED, start_number, 16'h0000};
                        state       <= IDLE;
                    end
                end

                ABORT_DRAIN: begin
                    if (gather_drained && writer_pending == 0 && !writer_grant)
                        state <= ABORT_REPORT;
                end

                ABORT_REPORT: begin
                    if (!event_valid) begin
                        event_valid      <= 1'b1;
                        event_data       <= {EVENT_ABORTED, current_number, ABORTED_MASK};
                        tail             <= tail - 1'b1;
                        allocate_pointer <= current_base;
                        write_pointer    <= current_base;
                        gather_end       <= current_base;
                        free_words       <= free_words + 24'(current_words);
                        if (done == tail - 1'b1)
                            done_valid <= 1'b0;
                        state            <= IDLE;
                    end
                end

                LOAD_DONE: begin
                    record_next <= LOAD_DONE_READ;
                    state       <= RECORD_WAIT;
                end

                RECORD_WAIT: begin
                    state <= record_next;
                end

                LOAD_DONE_READ: begin
                    done_base   <= record_read.base;
                    done_words  <= words_of(record_read.length);
                    done_number <= record_read.number;
                    state       <= LOAD_DONE_SETTLE;
                end

                LOAD_DONE_SETTLE: begin
                    done_valid <= 1'b1;
                    done_end   <= done_base + 24'(done_words);
                    state      <= IDLE;
                end

                STORED: begin
                    if (!event_valid) begin
                        event_valid <= 1'b1;
                        event_data  <= {EVENT_STORED, done_number, 16'h0000};
                        done        <= done + 1'b1;
                        done_valid  <= 1'b0;
                        state       <= IDLE;
                    end
                end

                SEND_READ: begin
                    record_next <= SEND;
                    state       <= RECORD_WAIT;
                end

                SEND: begin
                    complete_valid <= 1'b1;
                    complete_data  <= {record_read.number, record_read.length[22:0],
                                       record_read.base[22:0], 2'b00};
                    sent           <= sent + 1'b1;
                    state          <= IDLE;
                end

                RELEASE_READ: begin
                    if (scan == sent) begin
                        state <= IDLE;
                    end else begin
                        record_next <= RELEASE_COMPARE;
                        state       <= RECORD_WAIT;
                    end
                end

                RELEASE_COMPARE: begin
                    release_match <= {record_read.base[22:0], 2'b00} == release_base;
                    state         <= RELEASE_CHECK;
                end

                RELEASE_CHECK: begin
                    if (release_match) begin
                        released[scan[5:0]] <= 1'b1;
                        state               <= IDLE;
                    end else begin
                        scan  <= scan + 1'b1;
                        state <= RELEASE_READ;
                    end
                end

                FREE: begin
                    record_next <= FREE_READ;
                    state       <= RECORD_WAIT;
                end

                FREE_READ: begin
                    if (!event_valid) begin
                        event_valid          <= 1'b1;
                        event_data           <= {EVENT_RELEASED, record_read.number, 16'h0000};
                        free_words           <= free_words + 24'(words_of(record_read.length));
                        released[head[5:0]]  <= 1'b0;
                        head                 <= head + 1'b1;
                        state                <= IDLE;
                    end
                end

                // Engine abort: wait until no read burst can still produce
                // words, then free every sent image from the oldest.
                ENGINE_WAIT: begin
                    if (!controller_busy && !read_burst_pending) begin
                        if (head == sent) begin
                            engine_abort_ack <= 1'b1;
                            state            <= IDLE;
                        end else begin
                            state <= ENGINE_READ;
                        end
                    end
                end

                ENGINE_READ: begin
                    record_next <= released[head[5:0]] ? ENGINE_RELEASED : ENGINE_ABORTED;
                    state       <= RECORD_WAIT;
                end

                ENGINE_ABORTED: begin
                    if (!event_valid) begin
                        event_valid <= 1'b1;
                        event_data  <= {EVENT_ABORTED, record_read.number, ABORTED_MASK};
                        state       <= ENGINE_RELEASED;
                    end
                end

                ENGINE_RELEASED: begin
                    if (!event_valid) begin
                        event_valid          <= 1'b1;
                        event_data           <= {EVENT_RELEASED, record_read.number, 16'h0000};
                        free_words           <= free_words + 24'(words_of(record_read.length));
                        released[head[5:0]]  <= 1'b0;
                        head                 <= head + 1'b1;
                        state                <= ENGINE_WAIT;
                    end
                end

                default: state <= IDLE;
            endcase

            if (record_write)
                tail <= tail + 1'b1;

            // A complete word not yet taken belongs to an image that the
            // engine abort frees, so it must never reach the new control.
            if ((complete_valid && complete_ready) || engine_abort_request)
                complete_valid <= 1'b0;
        end
    end

    // FREE SPACE
    // No image fits while the record table is full, whatever the free bytes.
    always_ff @(posedge clock or posedge reset) begin
        if (reset)
            ring_status <= {6'd0, RING_WORDS, 2'b00};
        else
            ring_status <= {starts_seen, held == 7'd64 ? 24'd0 : free_words, 2'b00};
    end

endmodule
