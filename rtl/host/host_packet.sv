// Host packet parser: headers, image words, register accesses, replies and the packet timeout.
module host_packet #(
    parameter int TIMEOUT_CYCLES = 100000
) (
    input  logic        clock,
    input  logic        reset,

    // Words from the bridge
    input  logic        receive_valid,
    output logic        receive_ready,
    input  logic [31:0] receive_data,

    // Reply words to the bridge
    output logic        send_valid,
    input  logic        send_ready,
    output logic [31:0] send_data,
    output logic        send_last,

    // Image FIFO
    output logic        image_write_valid,
    input  logic        image_write_ready,
    output logic [33:0] image_write_data,
    input  logic [9:0]  image_write_free,
    input  logic        memory_ok,
    input  logic [5:0]  ring_starts,        // from the ring snapshot
    input  logic        ring_fresh,

    // Register bus
    output logic        register_valid,
    input  logic        register_ready,
    output logic        register_write,
    output logic [11:0] register_address,
    output logic        register_address_load,
    output logic [31:0] register_data,
    input  logic        response_valid,
    input  logic [31:0] response_data,

    // Log requests
    output logic        log_valid,
    input  logic        log_ready,
    output logic [1:0]  log_kind,
    output logic [15:0] log_number,

    // Status and counts
    output logic        image_active,
    output logic [15:0] image_number,
    output logic [15:0] next_number,
    output logic [5:0]  starts_sent,
    output logic        starts_rebasing,
    output logic        count_bad_word,
    output logic        count_timeout,
    output logic        count_started,
    output logic        count_reply_dropped
);

    localparam logic [15:0] SYNC = 16'hA55A;

    localparam logic [3:0] COMMAND_START = 4'd1;
    localparam logic [3:0] COMMAND_DATA  = 4'd2;
    localparam logic [3:0] COMMAND_ABORT = 4'd3;
    localparam logic [3:0] COMMAND_WRITE = 4'd4;
    localparam logic [3:0] COMMAND_READ  = 4'd5;

    localparam logic [1:0] LOG_START   = 2'd0;
    localparam logic [1:0] LOG_REFUSED = 2'd1;
    localparam logic [1:0] LOG_TIMEOUT = 2'd2;

    typedef enum logic [4:0] {
        HUNT,
        START_LENGTH,
        START_ROOM,
        START_LOG,
        START_WORD,
        START_NUMBER,
        REFUSE_LOG,
        DATA_ROOM,
        DATA,
        DROP,
        TIMEOUT_LOG,
        WRITE_ADDRESS,
        WRITE_DATA,
        WRITE_ISSUE,
        READ_ADDRESS,
        READ_ISSUE,
        READ_WAIT,
        REPLY_HEADER,
        REPLY_ADDRESS,
        REPLY_DATA
    } state_t;

    state_t      state;
    logic [8:0]  payload_left;
    logic [21:0] image_left;
    logic        image_left_any;    // image_left is not zero
    logic [8:0]  data_need;         // words of the data packet that go to the image
    logic [23:0] start_length;
    localparam int TIMER_BITS = $clog2(TIMEOUT_CYCLES);

    logic [TIMER_BITS-1:0] timer;
    logic        abort_pending;
    logic [15:0] abort_number;
    logic        abort_rebase;
    logic [5:0]  abort_count;
    logic        rebase_armed;
    logic [31:0] read_result;

    // The image number survives every reset, so numbers stay unique among
    // the images that the card still holds.
    /* verilator lint_off PROCASSINIT */
    logic [15:0] number_counter = '0;
    /* verilator lint_on PROCASSINIT */
    logic        number_advance;

    always_ff @(posedge clock) begin
        if (number_advance)
            number_counter <= number_counter + 1'b1;
    end

    assign next_number    = number_counter;
    assign number_advance = (state == REFUSE_LOG && log_ready) ||
                            (state == START_NUMBER && image_write_ready);

    // HEADER DECODE
    wire [3:0] header_command = receive_data[15:12];
    wire [8:0] header_length  = receive_data[8:0];
    wire       header_sync    = receive_data[31:16] == SYNC && receive_data[11:9] == 3'b000;

    logic header_good;

    always_comb begin
        case (header_command)
            COMMAND_START: header_good = header_length == 9'd1;
            COMMAND_DATA:  header_good = header_length != 0 && header_length <= 9'd256;
            COMMAND_ABORT: header_good = header_length == 9'd0;
            COMMAND_WRITE: header_good = header_length == 9'd2;
            COMMAND_READ:  header_good = header_length == 9'd1;
            default:       header_good = 1'b0;
        endcase
        header_good = header_good && header_sync;
    end

    // REPLY FIFO
    // Five replies of three words.
    logic [32:0] reply_memory [16];
    logic [3:0]  reply_write;
    logic [3:0]  reply_read;
    logic [4:0]  reply_count;
    logic        reply_push;
    logic [32:0] reply_word;

    assign send_valid = reply_count != 0;
    assign {send_last, send_data} = reply_memory[reply_read];

    always_ff @(posedge clock) begin
        if (reply_push)
            reply_memory[reply_write] <= reply_word;
    end

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            reply_write <= '0;
            reply_read  <= '0;
            reply_count <= '0;
        end else begin
            if (reply_push)
                reply_write <= reply_write + 1'b1;
            if (send_valid && send_ready)
                reply_read <= reply_read + 1'b1;
            reply_count <= reply_count + 5'(reply_push) - 5'(send_valid && send_ready);
        end
    end

    always_comb begin
        reply_push = 1'b0;
        reply_word = '0;
        case (state)
            REPLY_HEADER: begin
                reply_push = 1'b1;
                reply_word = {1'b0, SYNC, COMMAND_READ, 3'b000, 9'd2};
            end
            REPLY_ADDRESS: begin
                reply_push = 1'b1;
                reply_word = {1'b0, 20'd0, register_address};
            end
            REPLY_DATA: begin
                reply_push = 1'b1;
                reply_word = {1'b1, read_result};
            end
            default: ;
        endcase
    end

    // WORD INTAKE
    wire payload_state = state == START_LENGTH || state == DATA || state == DROP ||
                         state == WRITE_ADDRESS || state == WRITE_DATA || state == READ_ADDRESS;

    assign receive_ready = state == HUNT || payload_state;

    wire take = receive_valid && receive_ready;

    // timed_out is the registered form of timer == TIMEOUT_CYCLES - 1
    logic timed_out;
    wire  timer_clear = take || state == HUNT || !(payload_state || state == START_ROOM || state == DATA_ROOM);

    wire [21:0] start_words = 22'((25'(start_length) + 25'd3) >> 2);
    wire        start_bad   = start_length == 0 || start_length > 24'h800000;

    // IMAGE FIFO WRITES
    // The abort word always goes first, and every state that writes image
    // words waits until it has gone.
    always_comb begin
        image_write_valid = 1'b0;
        image_write_data  = '0;
        if (abort_pending) begin
            image_write_valid = 1'b1;
            image_write_data  = {2'd2, 7'd0, abort_rebase, 2'd0, abort_count, abort_number};
        end else if (state == START_WORD) begin
            image_write_valid = 1'b1;
            image_write_data  = {2'd1, 8'd0, start_length};
        end else if (state == START_NUMBER) begin
            image_write_valid = 1'b1;
            image_write_data  = {2'd1, 16'd0, number_counter};
        end else if (state == DATA && receive_valid && image_active && image_left_any) begin
            image_write_valid = 1'b1;
            image_write_data  = {2'd0, receive_data};
        end
    end

    // LOG AND REGISTER REQUESTS
    always_comb begin
        log_valid  = 1'b0;
        log_kind   = LOG_START;
        log_number = number_counter;
        case (state)
            START_LOG: log_valid = 1'b1;
            REFUSE_LOG: begin
                log_valid = 1'b1;
                log_kind  = LOG_REFUSED;
            end
            TIMEOUT_LOG: begin
                log_valid  = 1'b1;
                log_kind   = LOG_TIMEOUT;
                log_number = image_number;
            end
            default: ;
        endcase
    end

    assign register_valid = state == WRITE_ISSUE || state == READ_ISSUE;
    assign register_address_load = take && (state == WRITE_ADDRESS || state == READ_ADDRESS);
    assign register_write = state == WRITE_ISSUE;

    // PARSER
    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            state               <= HUNT;
            payload_left        <= '0;
            image_left          <= '0;
            image_left_any      <= 1'b0;
            data_need           <= '0;
            timed_out           <= 1'b0;
            image_active        <= 1'b0;
            image_number        <= '0;
            timer               <= '0;
            abort_pending       <= 1'b0;
            abort_number        <= 16'hFFFF;
            abort_rebase        <= 1'b0;
            abort_count         <= '0;
            starts_sent         <= '0;
            starts_rebasing     <= 1'b1;
            rebase_armed        <= 1'b0;
            count_bad_word      <= 1'b0;
            count_timeout       <= 1'b0;
            count_started       <= 1'b0;
            count_reply_dropped <= 1'b0;
            register_address    <= '0;
            register_data       <= '0;
            start_length        <= '0;
            read_result         <= '0;
        end else begin
            count_bad_word      <= 1'b0;
            count_timeout       <= 1'b0;
            count_started       <= 1'b0;
            count_reply_dropped <= 1'b0;

            if (abort_pending && image_write_ready) begin
                abort_pending <= 1'b0;
                abort_rebase  <= 1'b0;
                abort_count   <= '0;
            end

            // Timer runs while a packet waits for a word or for FIFO room
            if (timer_clear) begin
                timer     <= '0;
                timed_out <= 1'b0;
            end else if (!timed_out) begin
                timer     <= timer + 1'b1;
                timed_out <= timer == TIMER_BITS'(TIMEOUT_CYCLES - 2);
            end

            // The ring is lost while the SDRAM side is down
            if (!memory_ok)
                image_active <= 1'b0;

            case (state)
                HUNT: begin
                    if (take) begin
                        payload_left <= header_length;
                        data_need    <= (image_left < 22'(header_length)) ? image_left[8:0] : header_length;
                        if (!header_good) begin
                            count_bad_word <= 1'b1;
                        end else begin
                            case (header_command)
                                COMMAND_START: state <= START_LENGTH;
                                COMMAND_DATA:  state <= (image_active && memory_ok) ? DATA_ROOM : DROP;
                                COMMAND_ABORT: begin
                                    if (image_active) begin
                                        abort_pending <= 1'b1;
                                        abort_number  <= image_number;
                                        image_active  <= 1'b0;
                                    end
                                end
                                COMMAND_WRITE: state <= WRITE_ADDRESS;
                                default:       state <= READ_ADDRESS;
                            endcase
                        end
                    end
                end

                START_LENGTH: begin
                    if (take) begin
                        start_length <= receive_data[23:0];
                        if (receive_data[31:24] != 0)
                            start_length <= 24'hFFFFFF;
                        state <= START_ROOM;
                    end else if (timed_out) begin
                        count_timeout <= 1'b1;
                        state         <= HUNT;
                    end
                end

                START_ROOM: begin
                    if (image_active) begin
                        abort_pending <= 1'b1;
                        abort_number  <= image_number;
                        image_active  <= 1'b0;
                    end else if (start_bad || !memory_ok || timed_out) begin
                        state <= REFUSE_LOG;
                    end else if (!abort_pending && !starts_rebasing && image_write_free >= 10'd2 &&
                                 image_write_ready) begin
                        state <= START_LOG;
                    end
                end

                REFUSE_LOG: begin
                    if (log_ready) begin
                        count_started  <= 1'b1;
                        state          <= HUNT;
                    end
                end

                START_LOG: begin
                    if (log_ready)
                        state <= START_WORD;
                end

                START_WORD: begin
                    if (image_write_ready)
                        state <= START_NUMBER;
                end

                START_NUMBER: begin
                    if (image_write_ready) begin
                        image_active   <= memory_ok;
                        image_number   <= number_counter;
                        image_left     <= start_words;
                        image_left_any <= start_words != 0;
                        starts_sent    <= starts_sent + 1'b1;
                        count_started  <= 1'b1;
                        state          <= HUNT;
                    end
                end

                DATA_ROOM: begin
                    if (!image_active) begin
                        state <= DROP;
                    end else if (timed_out) begin
                        count_timeout <= 1'b1;
                        abort_pending <= 1'b1;
                        abort_number  <= image_number;
                        image_active  <= 1'b0;
                        state         <= TIMEOUT_LOG;
                    end else if (!abort_pending && image_write_free >= 10'(data_need)) begin
                        state <= DATA;
                    end
                end

                DATA: begin
                    if (take) begin
                        if (image_active && image_left_any) begin
                            image_left     <= image_left - 1'b1;
                            image_left_any <= image_left != 22'd1;
                            if (image_left == 1)
                                image_active <= 1'b0;
                        end else begin
                            count_bad_word <= 1'b1;
                        end
                        payload_left <= payload_left - 1'b1;
                        if (payload_left == 1)
                            state <= HUNT;
                    end else if (timed_out) begin
                        count_timeout <= 1'b1;
                        if (image_active) begin
                            abort_pending <= 1'b1;
                            abort_number  <= image_number;
                            image_active  <= 1'b0;
                            state         <= TIMEOUT_LOG;
                        end else begin
                            state <= HUNT;
                        end
                    end
                end

                DROP: begin
                    if (take) begin
                        count_bad_word <= 1'b1;
                        payload_left   <= payload_left - 1'b1;
                        if (payload_left == 1)
                            state <= HUNT;
                    end else if (timed_out) begin
                        count_timeout <= 1'b1;
                        state         <= HUNT;
                    end
                end

                TIMEOUT_LOG: begin
                    if (log_ready)
                        state <= HUNT;
                end

                WRITE_ADDRESS: begin
                    if (take) begin
                        register_address <= receive_data[11:0];
                        state            <= WRITE_DATA;
                    end else if (timed_out) begin
                        count_timeout <= 1'b1;
                        state         <= HUNT;
                    end
                end

                WRITE_DATA: begin
                    if (take) begin
                        register_data <= receive_data;
                        state         <= WRITE_ISSUE;
                    end else if (timed_out) begin
                        count_timeout <= 1'b1;
                        state         <= HUNT;
                    end
                end

                WRITE_ISSUE: begin
                    if (register_ready)
                        state <= HUNT;
                end

                READ_ADDRESS: begin
                    if (take) begin
                        register_address <= receive_data[11:0];
                        state            <= READ_ISSUE;
                    end else if (timed_out) begin
                        count_timeout <= 1'b1;
                        state         <= HUNT;
                    end
                end

                READ_ISSUE: begin
                    if (register_ready)
                        state <= READ_WAIT;
                end

                READ_WAIT: begin
                    if (response_valid) begin
                        read_result <= response_data;
                        if (reply_count <= 5'd13) begin
                            state <= REPLY_HEADER;
                        end else begin
                            count_reply_dropped <= 1'b1;
                            state               <= HUNT;
                        end
                    end
                end

                REPLY_HEADER:  state <= REPLY_ADDRESS;
                REPLY_ADDRESS: state <= REPLY_DATA;
                REPLY_DATA:    state <= HUNT;

                default: state <= HUNT;
            endcase

            // START COUNT RE-BASE
            // After a bridge reset or a loss of the SDRAM side the ring's
            // start count is unknown here. The port takes a snapshot that
            // arrived while the SDRAM side was ready, moves its count half the
            // range away from it, and sends the new count in an abort word.
            // The ring adopts it behind every start word ahead of it, and
            // until then the old count can't match by chance.
            if (!memory_ok) begin
                starts_rebasing <= 1'b1;
                rebase_armed    <= 1'b0;
            end else if (starts_rebasing && !abort_pending) begin
                rebase_armed <= 1'b1;
                if (rebase_armed && ring_fresh) begin
                    starts_rebasing <= 1'b0;
                    starts_sent     <= ring_starts + 6'd32;
                    abort_pending   <= 1'b1;
                    abort_rebase    <= 1'b1;
                    abort_number    <= 16'hFFFF;
                    abort_count     <= ring_starts + 6'd32;
                end
            end
        end
    end

endmodule
