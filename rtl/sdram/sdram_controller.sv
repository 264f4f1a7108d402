// SDR SDRAM command sequencer: initialization, refresh and one burst at a time.
module sdram_controller #(
    parameter int CAS_LATENCY      = 3,
    parameter int CAPTURE_CYCLES   = 2,
    parameter int T_RCD            = 2,
    parameter int T_RP             = 2,
    parameter int T_RAS            = 5,
    parameter int T_RC             = 7,
    parameter int T_WR             = 2,
    parameter int T_RFC            = 7,
    parameter int T_MRD            = 2,
    parameter int INIT_CYCLES      = 20000,
    parameter int INIT_REFRESHES   = 8,
    parameter int REFRESH_INTERVAL = 1500
) (
    input  logic        clock,
    input  logic        reset,

    // Burst port
    input  logic        burst_valid,
    output logic        burst_ready,
    input  logic        burst_write,
    input  logic [22:0] burst_address,    // word address
    input  logic [5:0]  burst_words,      // 1 to 32, never across a 32-word boundary
    input  logic [4:0]  burst_reader,
    input  logic        burst_last,       // burst ends its request
    input  logic [1:0]  burst_last_bytes, // valid bytes minus one of the request's last word

    // Write data, shown ahead
    input  logic [31:0] write_data,
    output logic        write_pop,

    // Read words
    input  logic        cancel,
    output logic        read_valid,
    output logic [4:0]  read_reader,
    output logic [35:0] read_word,
    output logic        read_burst_end,

    output logic        init_done,
    output logic        busy,

    // Pins, through the top level's I/O registers
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [11:0] sdram_a,
    output logic [3:0]  sdram_dqm,
    output logic [31:0] sdram_dq_out,
    output logic        sdram_dq_oe,
    input  logic [31:0] sdram_dq_in
);

    // Tag k of a READ that leaves in cycle n is in stage k during cycle n + k.
    localparam int TAG_STAGES = CAS_LATENCY + CAPTURE_CYCLES + 1;

    // {cs_n, ras_n, cas_n, we_n}
    localparam logic [3:0] COMMAND_DESELECT  = 4'b1111;
    localparam logic [3:0] COMMAND_NOP       = 4'b0111;
    localparam logic [3:0] COMMAND_ACTIVE    = 4'b0011;
    localparam logic [3:0] COMMAND_READ      = 4'b0101;
    localparam logic [3:0] COMMAND_WRITE     = 4'b0100;
    localparam logic [3:0] COMMAND_PRECHARGE = 4'b0010;
    localparam logic [3:0] COMMAND_REFRESH   = 4'b0001;
    localparam logic [3:0] COMMAND_MODE      = 4'b0000;

    // Burst length 1, sequential, CAS latency, programmed write burst
    localparam logic [11:0] MODE_WORD = {5'b00000, 3'(CAS_LATENCY), 4'b0000};

    // NOP with cke high after a reset, for tRAS, tWR and the power-down exit
    localparam int RESTART_CYCLES = T_RAS;

    typedef enum logic [3:0] {
        RESTART,
        INIT_WAIT,
        INIT_PRECHARGE,
        INIT_REFRESH,
        INIT_MODE,
        IDLE,
        OPEN,
        ACCESS,
        CLOSE
    } state_t;

    state_t state;

    logic [14:0] wait_timer;        // idle cycles before the next command
    logic [3:0]  ras_timer;
    logic [3:0]  rc_timer;
    logic [3:0]  turn_timer;        // READ to WRITE spacing
    logic [3:0]  refresh_count;
    logic [10:0] refresh_timer;
    logic        refresh_due;

    // Set by the first mode-register load and cleared only by configuration,
    // so a later reset skips the power-up wait.
    /* verilator lint_off PROCASSINIT */
    logic        part_initialized = 1'b0;
    /* verilator lint_on PROCASSINIT */

    // CURRENT BURST
    logic        current_write;
    logic [22:0] current_address;
    logic [5:0]  current_left;
    logic [4:0]  current_reader;
    logic        current_last;
    logic [1:0]  current_last_bytes;

    wire open_ok  = wait_timer == 0 && rc_timer == 0;
    wire accept   = state == IDLE && init_done && open_ok && !refresh_due && burst_valid;
    wire issue    = state == ACCESS;
    wire final_word = current_left == 1;
    wire refresh_go = init_done && open_ok && refresh_due;
    wire close_go   = wait_timer == 0 && ras_timer == 0;

    assign burst_ready = accept;
    assign write_pop   = issue && current_write;
    assign busy        = state != IDLE;

    // COMMAND SEQUENCE
    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            state         <= RESTART;
            wait_timer    <= 15'(RESTART_CYCLES);
            ras_timer     <= '0;
            rc_timer      <= '0;
            turn_timer    <= '0;
            refresh_count <= '0;
            init_done     <= 1'b0;
        end else begin
            if (wait_timer != 0)
                wait_timer <= wait_timer - 1'b1;
            if (ras_timer != 0)
                ras_timer <= ras_timer - 1'b1;
            if (rc_timer != 0)
                rc_timer <= rc_timer - 1'b1;
            if (turn_timer != 0)
                turn_timer <= turn_timer - 1'b1;

            case (state)
                // The part is not reset with the controller, and a row open at
                // the reset is still open, so PRECHARGE ALL comes first. Only
                // the start after configuration waits the 200 us of power-up.
                RESTART: begin
                    if (wait_timer == 0) begin
                        if (part_initialized) begin
                            state <= INIT_PRECHARGE;
                        end else begin
                            wait_timer <= 15'(INIT_CYCLES);
                            state      <= INIT_WAIT;
                        end
                    end
                end

                INIT_WAIT: begin
                    if (wait_timer == 0)
                        state <= INIT_PRECHARGE;
                end

                INIT_PRECHARGE: begin
                    wait_timer    <= 15'(T_RP - 1);
                    refresh_count <= 4'(INIT_REFRESHES);
                    state         <= INIT_REFRESH;
                end

                INIT_REFRESH: begin
                    if (wait_timer == 0) begin
                        if (refresh_count == 0) begin
                            state <= INIT_MODE;
                        end else begin
                            wait_timer    <= 15'(T_RFC - 1);
                            refresh_count <= refresh_count - 1'b1;
                        end
                    end
                end

                INIT_MODE: begin
                    wait_timer <= 15'(T_MRD - 1);
                    state      <= IDLE;
                end

                IDLE: begin
                    if (wait_timer == 0)
                        init_done <= 1'b1;
                    if (refresh_go) begin
                        wait_timer <= 15'(T_RFC - 1);
                        rc_timer   <= 4'(T_RFC - 1);
                    end else if (accept) begin
                        wait_timer <= 15'(T_RCD - 1);
                        ras_timer  <= 4'(T_RAS - 1);
                        rc_timer   <= 4'(T_RC - 1);
                        state      <= OPEN;
                    end
                end

                OPEN: begin
                    if (wait_timer == 0 && (!current_write || turn_timer == 0))
                        state <= ACCESS;
                end

                ACCESS: begin
                    if (!current_write)
                        turn_timer <= 4'(CAS_LATENCY + 1);
                    if (final_word) begin
                        wait_timer <= current_write ? 15'(T_WR - 1) : 15'd0;
                        state      <= CLOSE;
                    end
                end

                CLOSE: begin
                    if (close_go) begin
                        wait_timer  <= 15'(T_RP - 1);
                        state       <= IDLE;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

    always_ff @(posedge clock) begin
        if (state == INIT_MODE)
            part_initialized <= 1'b1;
    end

    // PIN COMMANDS
    logic [3:0]  command_next;
    logic [1:0]  bank_next;
    logic [11:0] address_next;
    logic [3:0]  mask_next;

    always_comb begin
        command_next = COMMAND_NOP;
        bank_next    = sdram_ba;
        address_next = sdram_a;
        mask_next    = sdram_dqm;

        case (state)
            INIT_PRECHARGE: begin
                command_next     = COMMAND_PRECHARGE;
                address_next[10] = 1'b1;
            end

            INIT_REFRESH:
                if (wait_timer == 0 && refresh_count != 0)
                    command_next = COMMAND_REFRESH;

            INIT_MODE: begin
                command_next = COMMAND_MODE;
                bank_next    = 2'b00;
                address_next = MODE_WORD;
            end

            IDLE:
                if (refresh_go) begin
                    command_next = COMMAND_REFRESH;
                end else if (accept) begin
                    command_next = COMMAND_ACTIVE;
                    bank_next    = burst_address[10:9];
                    address_next = burst_address[22:11];
                    mask_next    = 4'h0;
                end

            ACCESS: begin
                command_next = current_write ? COMMAND_WRITE : COMMAND_READ;
                address_next = {3'b000, current_address[8:0]};
            end

            CLOSE:
                if (close_go) begin
                    command_next     = COMMAND_PRECHARGE;
                    address_next[10] = 1'b1;
                end

            default: ;
        endcase
    end

    // PARK DURING RESET
    // The pin registers take the reset as a synchronous input, so the part is
    // parked however long the reset lasts: DESELECT, PRECHARGE ALL once the
    // command cut by the reset has had tRC, tRP, then clock enable low
    // (precharge power-down). No row can then outlive the tRAS maximum.
    typedef enum logic [1:0] {
        PARK_WAIT,
        PARK_CLOSE,
        PARKED
    } park_t;

    /* verilator lint_off PROCASSINIT */
    park_t      park_step  = PARK_WAIT;
    logic [3:0] park_timer = 4'(T_RC);
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clock) begin
        sdram_cke <= 1'b1;

        if (reset) begin
            sdram_dq_oe <= 1'b0;
            {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_DESELECT;
            sdram_ba  <= '0;
            sdram_a   <= '0;
            sdram_dqm <= 4'hF;
            if (park_timer != 0)
                park_timer <= park_timer - 1'b1;

            case (park_step)
                // Before the first initialization the part may be in its
                // power-up wait, which no PRECHARGE may cut.
                PARK_WAIT:
                    if (park_timer == 0) begin
                        if (part_initialized) begin
                            {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_PRECHARGE;
                            sdram_a[10] <= 1'b1;
                            park_timer  <= 4'(T_RP);
                            park_step   <= PARK_CLOSE;
                        end else begin
                            park_step <= PARKED;
                        end
                    end

                PARK_CLOSE:
                    if (park_timer == 0)
                        park_step <= PARKED;

                default:
                    sdram_cke <= 1'b0;
            endcase
        end else begin
            {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= command_next;
            sdram_ba    <= bank_next;
            sdram_a     <= address_next;
            sdram_dqm   <= mask_next;
            sdram_dq_oe <= state == ACCESS && current_write;
            park_step   <= PARK_WAIT;
            park_timer  <= 4'(T_RC);
        end
    end

    always_ff @(posedge clock) begin
        if (accept) begin
            current_write      <= burst_write;
            current_address    <= burst_address;
            current_left       <= burst_words;
            current_reader     <= burst_reader;
            current_last       <= burst_last;
            current_last_bytes <= burst_last_bytes;
        end else if (issue) begin
            current_address <= current_address + 1'b1;
            current_left    <= current_left - 1'b1;
        end
    end

    always_ff @(posedge clock) begin
        if (write_pop)
            sdram_dq_out <= write_data;
    end

    // REFRESH TIMER
    // The timer keeps running while a refresh waits for the burst in progress,
    // so refreshes average exactly one per interval.
    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            refresh_timer <= '0;
            refresh_due   <= 1'b0;
        end else begin
            if (refresh_timer == 11'(REFRESH_INTERVAL - 1)) begin
                refresh_timer <= '0;
                if (init_done)
                    refresh_due <= 1'b1;
            end else begin
                refresh_timer <= refresh_timer + 1'b1;
            end
            if (state == IDLE && refresh_go)
                refresh_due <= 1'b0;
        end
    end

    // READ RETURN
    // A tag follows each READ through the CAS latency and the two I/O
    // registers, and meets its word at sdram_dq_in.
    typedef struct packed {
        logic       valid;
        logic [4:0] reader;
        logic       request_last;
        logic [1:0] bytes;
        logic       burst_end;
    } tag_t;

    tag_t tags [TAG_STAGES];

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            for (int i = 0; i < TAG_STAGES; i++)
                tags[i] <= '0;
        end else begin
            tags[0].valid        <= issue && !current_write && !cancel;
            tags[0].reader       <= current_reader;
            tags[0].request_last <= final_word && current_last;
            tags[0].bytes        <= (final_word && current_last) ? current_last_bytes : 2'd3;
            tags[0].burst_end    <= final_word;
            for (int i = 1; i < TAG_STAGES; i++) begin
                tags[i] <= tags[i-1];
                if (cancel)
                    tags[i].valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            read_valid     <= 1'b0;
            read_burst_end <= 1'b0;
        end else begin
            read_valid     <= tags[TAG_STAGES-1].valid && !cancel;
            read_burst_end <= tags[TAG_STAGES-1].valid && !cancel && tags[TAG_STAGES-1].burst_end;
        end
    end

    always_ff @(posedge clock) begin
        read_reader <= tags[TAG_STAGES-1].reader;
        read_word   <= {1'b0, tags[TAG_STAGES-1].request_last, tags[TAG_STAGES-1].bytes, sdram_dq_in};
    end

endmodule
