// Register map, key, counters, status log and flash window control of the host port.
module host_registers #(
    parameter logic [15:0] DESIGN_VERSION = 16'h0201,     // release 2.1, major and minor
    parameter logic        UPGRADE_SLOT   = 1'b0
) (
    input  logic        clock,
    input  logic        reset,

    // Register bus
    input  logic        register_valid,
    output logic        register_ready,
    input  logic        register_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] register_address,   // decoded from register_address_next
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        register_address_load,
    input  logic [11:0] register_address_next,
    input  logic [31:0] register_data,
    output logic        response_valid,
    output logic [31:0] response_data,

    // Log requests from the parser
    input  logic        log_valid,
    output logic        log_ready,
    input  logic [1:0]  log_kind,
    input  logic [15:0] log_number,

    // Status events
    input  logic        sdram_event_valid,
    output logic        sdram_event_ready,
    input  logic [35:0] sdram_event_data,
    input  logic        control_event_valid,
    output logic        control_event_ready,
    input  logic [35:0] control_event_data,

    // Parser state and counts
    input  logic        image_active,
    input  logic [15:0] image_number,
    input  logic [15:0] next_number,
    input  logic [5:0]  starts_sent,
    input  logic        starts_rebasing,
    input  logic        count_bad_word,
    input  logic        count_timeout,
    input  logic        count_started,
    input  logic        count_reply_dropped,

    // Other domains
    input  logic        memory_ready,
    output logic        memory_ok,
    input  logic [31:0] ring_status,
    input  logic [95:0] link_counters,
    input  logic [31:0] control_counters,

    // Flash window
    output logic        flash_command_valid,
    output logic [1:0]  flash_command_operation,
    output logic [23:0] flash_command_address,
    input  logic        flash_busy,
    input  logic        flash_timed_out,
    output logic [5:0]  flash_buffer_address,
    output logic        flash_buffer_write,
    output logic [31:0] flash_buffer_write_data,
    input  logic [31:0] flash_buffer_read_data,

    // Control outputs
    output logic [3:0]  soft_reset,
    output logic        link_enable,
    output logic        reboot_n
);

    localparam logic [31:0] IDENT     = 32'h534E4144;
    localparam logic [31:0] KEY_VALUE = 32'h4B45593A;

    localparam logic [2:0] STATE_EMPTY     = 3'd0;
    localparam logic [2:0] STATE_RECEIVING = 3'd1;
    localparam logic [2:0] STATE_STORED    = 3'd2;
    localparam logic [2:0] STATE_OPENED    = 3'd3;
    localparam logic [2:0] STATE_DONE      = 3'd4;
    localparam logic [2:0] STATE_REFUSED   = 3'd5;
    localparam logic [2:0] STATE_ABORTED   = 3'd6;

    localparam logic [15:0] ABORTED_MASK = 16'h4000;

    // REGISTER DECODE
    // Every address compare is registered as the parser loads the address,
    // like the read selects below, so a write reaches its target through
    // one or two LUTs.
    logic access_log;
    logic access_buffer;
    logic select_control;
    logic select_key;
    logic select_flash_address;
    logic select_command;
    logic select_reboot;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            access_log           <= 1'b0;
            access_buffer        <= 1'b0;
            select_control       <= 1'b0;
            select_key           <= 1'b0;
            select_flash_address <= 1'b0;
            select_command       <= 1'b0;
            select_reboot        <= 1'b0;
        end else if (register_address_load) begin
            access_log           <= register_address_next[11:9] == 3'b010;
            access_buffer        <= register_address_next[11:6] == 6'b000100;
            select_control       <= register_address_next == 12'h002;
            select_key           <= register_address_next == 12'h003;
            select_flash_address <= register_address_next == 12'h030;
            select_command       <= register_address_next == 12'h031;
            select_reboot        <= register_address_next == 12'h032;
        end
    end

    wire write_access  = register_valid && register_write && register_ready;
    wire read_access   = register_valid && !register_write && register_ready;

    logic key_armed;
    wire  protected_ok = key_armed;

    // STICKY STATUS AND KEY
    logic protected_refused;
    logic flash_refused;
    logic timeout_seen;
    logic reply_dropped_seen;
    logic flash_last_refused;
    logic [23:0] flash_address;
    logic [2:0]  reset_levels;

    wire write_control = write_access && select_control;
    wire write_key     = write_access && select_key;
    wire write_command = write_access && select_command;
    wire write_reboot  = write_access && select_reboot;
    wire protected_write = write_control || write_command || write_reboot;

    wire [1:0] command_operation = register_data[1:0];
    wire       command_program   = command_operation == 2'd2 || command_operation == 2'd3;
    wire       command_in_slot   = flash_address[23:22] == 2'b01;
    wire       command_go        = write_command && protected_ok && command_operation != 0 && !flash_busy;
    wire       command_refused   = command_go && command_program && !command_in_slot;

    // The command is registered on its way to the flash window, which then
    // shows busy a cycle after the write. No register access can follow a
    // write that closely, because the next one needs a packet header first.
    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            flash_command_valid     <= 1'b0;
            flash_command_operation <= '0;
        end else begin
            flash_command_valid     <= command_go && !command_refused;
            flash_command_operation <= command_operation;
        end
    end

    assign flash_command_address   = flash_address;
    assign flash_buffer_address    = register_address[5:0];
    assign flash_buffer_write      = write_access && access_buffer;
    assign flash_buffer_write_data = register_data;

    // The address is decoded to one-hot selects as the parser loads it, so
    // the address compare stays out of the read multiplexer.
    localparam int READ_SOURCES = 22;
    localparam logic [11:0] READ_MAP [READ_SOURCES] = '{
        12'h000, 12'h001, 12'h002, 12'h004, 12'h005, 12'h006,
        12'h010, 12'h011, 12'h012, 12'h013, 12'h014, 12'h015, 12'h016, 12'h017, 12'h018, 12'h019,
        12'h020, 12'h021, 12'h022, 12'h023, 12'h030, 12'h031};
    localparam int SELECT_PORT_STATUS = 3;

    logic [READ_SOURCES-1:0] read_select;

    wire read_port_status = read_access && read_select[SELECT_PORT_STATUS];

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            key_armed          <= 1'b0;
            protected_refused  <= 1'b0;
            flash_refused      <= 1'b0;
            timeout_seen       <= 1'b0;
            reply_dropped_seen <= 1'b0;
            flash_last_refused <= 1'b0;
            flash_address      <= '0;
            reset_levels       <= '0;
            link_enable        <= 1'b1;
            reboot_n           <= 1'b1;
        end else begin
            if (read_port_status) begin
                protected_refused  <= 1'b0;
                flash_refused      <= 1'b0;
                timeout_seen       <= 1'b0;
                reply_dropped_seen <= 1'b0;
            end

            if (write_access)
                key_armed <= write_key && register_data == KEY_VALUE;

            if (protected_write && !protected_ok)
                protected_refused <= 1'b1;

            if (write_control && protected_ok) begin
                reset_levels <= register_data[3:1];
                link_enable  <= register_data[8];
            end

            if (write_reboot && protected_ok && register_data == 32'd1)
                reboot_n <= 1'b0;

            if (write_access && select_flash_address)
                flash_address <= register_data[23:0];

            if (command_go)
                flash_last_refused <= command_refused;
            if (command_refused)
                flash_refused <= 1'b1;

            if (count_timeout)
                timeout_seen <= 1'b1;
            if (count_reply_dropped)
                reply_dropped_seen <= 1'b1;
        end
    end

    // BRIDGE SOFT RESET
    // A sixteen-cycle pulse from flops that the bridge reset leaves alone, so
    // the pulse outlives the reset that it causes.
    /* verilator lint_off PROCASSINIT */
    logic [4:0] bridge_reset_timer = '0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clock) begin
        if (write_control && protected_ok && register_data[0])
            bridge_reset_timer <= 5'd16;
        else if (bridge_reset_timer != 0)
            bridge_reset_timer <= bridge_reset_timer - 1'b1;
    end

    assign soft_reset = {reset_levels, bridge_reset_timer != 0};

    // COUNTERS
    logic [31:0] counters [10];
    logic [9:0]  counter_step;
    logic [9:0]  counter_step_q;     // counts land a cycle after their event
    logic        log_stored;
    logic        log_decoded;
    logic        log_refused;
    logic        log_aborted;

    assign counter_step = {count_reply_dropped, command_refused, protected_write && !protected_ok,
                           count_timeout, count_bad_word, log_aborted, log_refused, log_decoded,
                           log_stored, count_started};

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            counter_step_q <= '0;
            for (int i = 0; i < 10; i++)
                counters[i] <= '0;
        end else begin
            counter_step_q <= counter_step;
            for (int i = 0; i < 10; i++)
                if (counter_step_q[i])
                    counters[i] <= counters[i] + 1'b1;
        end
    end

    // SWEEP
    // When the SDRAM side goes down, every open image is lost with the ring.
    // Image starts wait for the whole sweep, and PORT_STATUS bit 0 and
    // FREE_SPACE bit 30 show memory_ok rather than memory_ready, so a host
    // never sees the port ready while it would refuse a start.
    logic       memory_ready_before;
    logic       sweep_active;
    logic [7:0] sweep_index;
    logic       sweep_issue;

    assign memory_ok = memory_ready && !sweep_active;

    // STATUS LOG
    typedef struct packed {
        logic        timeout;
        logic        released;
        logic [2:0]  state;
        logic [14:0] mask;      // codes 15 to 1
        logic [15:0] number;
    } entry_t;

    // The block RAM output is registered once more before an update uses it,
    // and the entry's tests are registered from that copy, so an operation
    // takes four cycles: read, register, test, update.
    entry_t     log_memory [256];
    entry_t     log_memory_q;
    entry_t     log_q;
    logic [7:0] log_index;
    logic       log_write;
    entry_t     log_write_entry;

    always_ff @(posedge clock) begin
        if (log_write)
            log_memory[log_index] <= log_write_entry;
        log_memory_q <= log_memory[log_index];
        log_q        <= log_memory_q;
    end

    typedef enum logic [2:0] {
        OPERATION_START,
        OPERATION_REFUSED,
        OPERATION_TIMEOUT,
        OPERATION_EVENT,
        OPERATION_SWEEP,
        OPERATION_READ
    } operation_t;

    logic        stage_busy;         // an operation is under way
    logic [1:0]  stage_wait;         // cycles until the entry's tests are registered
    logic        stage_update;       // its last cycle, with the entry in log_q
    operation_t  stage_operation;
    logic [15:0] stage_number;
    logic [3:0]  stage_event;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] stage_payload;      // bit 0 is code NONE
    /* verilator lint_on UNUSEDSIGNAL */
    logic        stage_field;
    logic        event_turn;         // alternates between the two event FIFOs

    // Parser and log read requests are served once they are a cycle old.
    // An event may be taken only when no request was waiting in the cycle
    // before, which event_open registers together with the stage and sweep
    // state of this cycle. This keeps the event FIFOs' ready a single LUT
    // from flops. An event can win over a request that appears in the same
    // cycle, and the request then goes next.
    wire log_read      = register_valid && !register_write && access_log;
    logic request_seen;
    logic event_open;

    wire take_parser  = !stage_busy && request_seen && log_valid;
    wire take_read    = !stage_busy && request_seen && !log_valid && log_read;
    wire take_sweep   = !stage_busy && !request_seen && sweep_active;
    wire take_sdram   = event_open && sdram_event_valid && (!control_event_valid || !event_turn);
    wire take_control = event_open && control_event_valid && !take_sdram;

    assign log_ready           = take_parser;
    assign sdram_event_ready   = take_sdram;
    assign control_event_ready = take_control;
    assign sweep_issue         = take_sweep;

    wire [35:0] taken_event = take_sdram ? sdram_event_data : control_event_data;

    // The memory is addressed from the stage register only, one cycle after
    // the operation is taken.
    assign log_index = stage_number[7:0];

    // Updates of one entry: the state only moves forward, and the first
    // final state stays.
    logic entry_match;
    logic entry_final;
    logic entry_open;
    logic entry_before_stored;
    logic entry_before_opened;

    always_ff @(posedge clock) begin
        entry_match         <= log_q.number == stage_number && log_q.state != STATE_EMPTY;
        entry_final         <= log_q.state >= STATE_DONE;
        entry_open          <= log_q.state == STATE_RECEIVING || log_q.state == STATE_STORED ||
                               log_q.state == STATE_OPENED;
        entry_before_stored <= log_q.state < STATE_STORED;
        entry_before_opened <= log_q.state < STATE_OPENED;
    end

    always_comb begin
        log_write       = 1'b0;
        log_write_entry = log_q;
        log_stored      = 1'b0;
        log_decoded     = 1'b0;
        log_refused     = 1'b0;
        log_aborted     = 1'b0;

        if (stage_update) begin
            case (stage_operation)
                OPERATION_START: begin
                    log_write       = 1'b1;
                    log_write_entry = '{timeout: 1'b0, released: 1'b0, state: STATE_RECEIVING,
                                        mask: '0, number: stage_number};
                end

                OPERATION_REFUSED: begin
                    log_write       = 1'b1;
                    log_refused     = 1'b1;
                    log_write_entry = '{timeout: 1'b0, released: 1'b0, state: STATE_REFUSED,
                                        mask: '0, number: stage_number};
                end

                OPERATION_TIMEOUT: begin
                    log_write               = entry_match;
                    log_write_entry.timeout = 1'b1;
                end

                OPERATION_SWEEP: begin
                    log_write = entry_open;
                    if (entry_open) begin
                        log_aborted                = 1'b1;
                        log_write_entry.state      = STATE_ABORTED;
                        log_write_entry.mask[13]   = 1'b1;
                    end
                end

                OPERATION_EVENT: begin
                    log_write = entry_match;
                    if (entry_match) begin
                        case (stage_event)
                            4'd1: begin
                                log_stored = 1'b1;
                                if (entry_before_stored)
                                    log_write_entry.state = STATE_STORED;
                            end
                            4'd2: if (!entry_final) begin
                                log_refused           = 1'b1;
                                log_write_entry.state = STATE_REFUSED;
                            end
                            4'd3: begin
                                log_write_entry.mask = log_q.mask | stage_payload[15:1] | ABORTED_MASK[15:1];
                                if (!entry_final) begin
                                    log_aborted           = 1'b1;
                                    log_write_entry.state = STATE_ABORTED;
                                end
                            end
                            4'd4: if (entry_before_opened)
                                log_write_entry.state = STATE_OPENED;
                            4'd5: begin
                                log_write_entry.mask = log_q.mask | stage_payload[15:1];
                                if (!entry_final) begin
                                    log_decoded           = 1'b1;
                                    log_write_entry.state = STATE_DONE;
                                end
                            end
                            4'd6: log_write_entry.released = 1'b1;
                            default: log_write = 1'b0;
                        endcase
                    end
                end

                default: ;
            endcase
        end
    end

    // Stage and sweep of the next cycle, for event_open
    wire stage_free_next = stage_update || (!stage_busy && !(take_parser || take_read || take_sweep ||
                                                             take_sdram || take_control));
    wire sweep_done_next = !(memory_ready_before && !memory_ready) &&
                           (!sweep_active || (sweep_issue && sweep_index == 8'd255));

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            stage_busy          <= 1'b0;
            stage_wait          <= '0;
            request_seen        <= 1'b0;
            event_open          <= 1'b0;
            stage_update        <= 1'b0;
            event_turn          <= 1'b0;
            sweep_active        <= 1'b0;
            sweep_index         <= '0;
            memory_ready_before <= 1'b0;
        end else begin
            memory_ready_before <= memory_ready;
            if (memory_ready_before && !memory_ready) begin
                sweep_active <= 1'b1;
                sweep_index  <= '0;
            end else if (sweep_issue) begin
                sweep_index <= sweep_index + 1'b1;
                if (sweep_index == 8'd255)
                    sweep_active <= 1'b0;
            end

            if (stage_update) begin
                stage_busy   <= 1'b0;
                stage_update <= 1'b0;
            end else if (stage_busy) begin
                stage_wait <= stage_wait - 1'b1;
                if (stage_wait == 1)
                    stage_update <= 1'b1;
            end else if (take_parser || take_read || take_sweep || take_sdram || take_control) begin
                stage_busy <= 1'b1;
                stage_wait <= 2'd3;
                if (take_sdram)
                    event_turn <= 1'b1;
                else if (take_control)
                    event_turn <= 1'b0;
            end

            request_seen <= log_valid || log_read;
            event_open   <= stage_free_next && sweep_done_next && !(log_valid || log_read);
        end
    end

    always_ff @(posedge clock) begin
        if (!stage_busy) begin
            stage_field <= register_address[0];
            if (take_parser) begin
                stage_number <= log_number;
                case (log_kind)
                    2'd0:    stage_operation <= OPERATION_START;
                    2'd1:    stage_operation <= OPERATION_REFUSED;
                    default: stage_operation <= OPERATION_TIMEOUT;
                endcase
            end else if (take_read) begin
                stage_operation <= OPERATION_READ;
                stage_number    <= {8'd0, register_address[8:1]};
            end else if (take_sweep) begin
                stage_operation <= OPERATION_SWEEP;
                stage_number    <= {8'd0, sweep_index};
            end else begin
                stage_operation <= OPERATION_EVENT;
                stage_number    <= taken_event[31:16];
                stage_event     <= taken_event[35:32];
                stage_payload   <= taken_event[15:0];
            end
        end
    end

    // REGISTER READS
    wire [31:0] free_space = {ring_status[31:26] != starts_sent || starts_rebasing, !memory_ok, 4'd0,
                              ring_status[25:0]};

    assign register_ready = register_valid && (!access_log || register_write || take_read);

    // Reads answer two cycles after they are taken: the selected value is
    // registered first, in the same edge that clears PORT_STATUS bits.
    logic [31:0] read_source [READ_SOURCES];
    logic [31:0] read_value;
    logic [31:0] read_value_q;
    logic        read_plain;
    logic [1:0]  read_pending;      // buffer reads take two cycles

    always_comb begin
        read_source[0]  = IDENT;
        read_source[1]  = {8'(UPGRADE_SLOT), 7'd0, UPGRADE_SLOT, DESIGN_VERSION};
        read_source[2]  = {23'd0, link_enable, 4'd0, reset_levels, 1'b0};
        read_source[3]  = {image_number, 7'd0, flash_timed_out, flash_busy, reply_dropped_seen,
                           timeout_seen, flash_refused, protected_refused, key_armed,
                           image_active, memory_ok};
        read_source[4]  = {16'd0, next_number};
        read_source[5]  = free_space;
        for (int i = 0; i < 10; i++)
            read_source[6 + i] = counters[i];
        read_source[16] = link_counters[31:0];
        read_source[17] = link_counters[63:32];
        read_source[18] = link_counters[95:64];
        read_source[19] = control_counters;
        read_source[20] = {8'd0, flash_address};
        read_source[21] = {29'd0, flash_timed_out, flash_last_refused, flash_busy};
    end

    always_comb begin
        read_value = '0;
        for (int i = 0; i < READ_SOURCES; i++)
            if (read_select[i])
                read_value = read_value | read_source[i];
    end

    always_ff @(posedge clock)
        read_value_q <= read_value;

    // The parser's address register resets to 0, which selects IDENT
    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            read_select <= READ_SOURCES'(1);
        end else if (register_address_load) begin
            for (int i = 0; i < READ_SOURCES; i++)
                read_select[i] <= register_address_next == READ_MAP[i];
        end
    end

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            response_valid <= 1'b0;
            response_data  <= '0;
            read_pending   <= '0;
            read_plain     <= 1'b0;
        end else begin
            response_valid <= 1'b0;
            read_pending   <= {read_pending[0], read_access && access_buffer};
            read_plain     <= read_access && !access_log && !access_buffer;
            if (read_plain) begin
                response_valid <= 1'b1;
                response_data  <= read_value_q;
            end
            if (read_pending[1]) begin
                response_valid <= 1'b1;
                response_data  <= flash_buffer_read_data;
            end
            if (stage_update && stage_operation == OPERATION_READ) begin
                response_valid <= 1'b1;
                response_data  <= stage_field ?
                    {16'd0, log_q.mask, 1'b0} :
                    {10'd0, log_q.timeout,
                     log_q.state == STATE_RECEIVING || log_q.state == STATE_STORED || log_q.state == STATE_OPENED,
                     log_q.released, log_q.state, log_q.number};
            end
        end
    end

endmodule
