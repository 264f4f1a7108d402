// SPI master of the flash window: page read, page program and sector erase through a one-page buffer.
module host_flash #(
    parameter int POLL_LIMIT_LOG2 = 28
) (
    input  logic        clock,
    input  logic        reset,

    // Commands, already checked against the upgrade slot
    input  logic        command_valid,
    input  logic [1:0]  command_operation,  // 1 read page, 2 program page, 3 erase sector
    input  logic [23:0] command_address,
    output logic        busy,
    output logic        timed_out,

    // Page buffer, register side
    input  logic [5:0]  buffer_address,
    input  logic        buffer_write,
    input  logic [31:0] buffer_write_data,
    output logic [31:0] buffer_read_data,

    // Flash pins
    output logic        flash_clock,
    output logic        flash_cs_n,
    output logic        flash_mosi,
    input  logic        flash_miso
);

    localparam logic [7:0] FLASH_READ         = 8'h03;
    localparam logic [7:0] FLASH_PROGRAM      = 8'h02;
    localparam logic [7:0] FLASH_ERASE        = 8'hD8;
    localparam logic [7:0] FLASH_WRITE_ENABLE = 8'h06;
    localparam logic [7:0] FLASH_STATUS       = 8'h05;

    localparam logic [1:0] OPERATION_READ    = 2'd1;
    localparam logic [1:0] OPERATION_PROGRAM = 2'd2;

    // PAGE BUFFER
    // The register side owns the buffer while the window is idle.
    logic [31:0] buffer [64];
    logic [5:0]  engine_address;
    logic        engine_write;
    logic [31:0] engine_write_data;
    logic [31:0] buffer_q;

    wire [5:0] port_address = busy ? engine_address : buffer_address;

    always_ff @(posedge clock) begin
        if (busy ? engine_write : buffer_write)
            buffer[port_address] <= busy ? engine_write_data : buffer_write_data;
        buffer_q <= buffer[port_address];
    end

    // Registered once more for both users, since a block RAM read ends late
    // in its cycle: a register read sees the word two cycles after it
    // presents the address.
    logic [31:0] buffer_word;

    always_ff @(posedge clock) begin
        buffer_read_data <= busy ? 32'd0 : buffer_q;
        buffer_word      <= buffer_q;
    end

    // BIT ENGINE
    // One bit takes eight cycles: the clock falls and mosi changes at phase
    // 0, the clock rises at phase 4 and miso is sampled at phase 7, late
    // enough to cover the I/O registers on both paths.
    logic        shift_active;
    logic [5:0]  shift_left;
    logic [2:0]  phase;
    logic [31:0] shift_out;
    logic [31:0] shift_in;
    logic        shift_start;
    logic [5:0]  shift_bits;
    logic [31:0] shift_load;

    wire shift_done = shift_active && phase == 3'd7 && shift_left == 1;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            shift_active <= 1'b0;
            shift_left   <= '0;
            phase        <= '0;
            flash_clock  <= 1'b0;
            flash_mosi   <= 1'b0;
            shift_out    <= '0;
            shift_in     <= '0;
        end else if (shift_start) begin
            shift_active <= 1'b1;
            shift_left   <= shift_bits;
            shift_out    <= shift_load;
            phase        <= '0;
            flash_clock  <= 1'b0;
        end else if (shift_active) begin
            phase <= phase + 1'b1;
            case (phase)
                3'd0: flash_mosi  <= shift_out[31];
                3'd4: flash_clock <= 1'b1;
                3'd7: begin
                    flash_clock <= 1'b0;
                    shift_in    <= {shift_in[30:0], flash_miso};
                    shift_out   <= {shift_out[30:0], 1'b0};
                    shift_left  <= shift_left - 1'b1;
                    if (shift_left == 1)
                        shift_active <= 1'b0;
                end
                default: ;
            endcase
        end
    end

    // Flash bytes go out in address order, each most significant bit first
    function automatic logic [31:0] swap_bytes(input logic [31:0] word);
        return {word[7:0], word[15:8], word[23:16], word[31:24]};
    endfunction

    // COMMAND SEQUENCE
    typedef enum logic [3:0] {
        IDLE,
        START_GAP,
        ENABLE,
        ENABLE_GAP,
        COMMAND,
        FETCH,
        FETCH_MORE,
        WORD,
        WORD_STORE,
        END_GAP,
        POLL,
        POLL_READ,
        POLL_CHECK,
        DONE_GAP
    } state_t;

    state_t      state;
    logic [1:0]  operation;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [23:0] address;           // pages and sectors ignore the low bits
    /* verilator lint_on UNUSEDSIGNAL */
    logic [6:0]  word_count;
    logic [3:0]  gap;
    logic [POLL_LIMIT_LOG2-1:0] poll_timer;
    logic        before_command;    // the poll waits for the part to be idle

    assign busy = state != IDLE;

    always_comb begin
        shift_start = 1'b0;
        shift_bits  = 6'd32;
        shift_load  = '0;
        case (state)
            ENABLE: if (!shift_active) begin
                shift_start = 1'b1;
                shift_bits  = 6'd8;
                shift_load  = {FLASH_WRITE_ENABLE, 24'd0};
            end
            COMMAND: if (!shift_active) begin
                shift_start = 1'b1;
                case (operation)
                    OPERATION_READ:    shift_load = {FLASH_READ, address[23:8], 8'd0};
                    OPERATION_PROGRAM: shift_load = {FLASH_PROGRAM, address[23:8], 8'd0};
                    default:           shift_load = {FLASH_ERASE, address[23:16], 16'd0};
                endcase
            end
            WORD: if (!shift_active) begin
                shift_start = 1'b1;
                shift_load  = swap_bytes(buffer_word);
            end
            POLL: if (!shift_active) begin
                shift_start = 1'b1;
                shift_bits  = 6'd8;
                shift_load  = {FLASH_STATUS, 24'd0};
            end
            POLL_READ: if (!shift_active) begin
                shift_start = 1'b1;
                shift_bits  = 6'd8;
            end
            default: ;
        endcase
    end

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            state        <= IDLE;
            flash_cs_n   <= 1'b1;
            timed_out    <= 1'b0;
            engine_write <= 1'b0;
            gap          <= '0;
            operation    <= '0;
            address      <= '0;
            engine_address    <= '0;
            engine_write_data <= '0;
            poll_timer   <= '0;
            word_count   <= '0;
            before_command <= 1'b0;
        end else begin
            engine_write <= 1'b0;
            if (gap != 0)
                gap <= gap - 1'b1;

            case (state)
                // A reset can cut a program or erase that the part carries
                // on with, and a busy part ignores every command but a status
                // read, so each command first polls until the part is idle.
                IDLE: begin
                    if (command_valid) begin
                        operation      <= command_operation;
                        address        <= command_address;
                        timed_out      <= 1'b0;
                        flash_cs_n     <= 1'b0;
                        poll_timer     <= '0;
                        before_command <= 1'b1;
                        state          <= POLL;
                    end
                end

                START_GAP: begin
                    if (gap == 0) begin
                        flash_cs_n <= 1'b0;
                        state      <= operation == OPERATION_READ ? COMMAND : ENABLE;
                    end
                end

                ENABLE: begin
                    if (shift_done) begin
                        flash_cs_n <= 1'b1;
                        gap        <= 4'd8;
                        state      <= ENABLE_GAP;
                    end
                end

                ENABLE_GAP: begin
                    if (gap == 0) begin
                        flash_cs_n <= 1'b0;
                        state      <= COMMAND;
                    end
                end

                COMMAND: begin
                    if (shift_done) begin
                        word_count     <= '0;
                        engine_address <= '0;
                        if (operation == OPERATION_READ || operation == OPERATION_PROGRAM) begin
                            state <= FETCH;
                        end else begin
                            flash_cs_n <= 1'b1;
                            gap        <= 4'd8;
                            state      <= END_GAP;
                        end
                    end
                end

                // buffer_word holds the word at engine_address two cycles later
                FETCH: begin
                    state <= FETCH_MORE;
                end

                FETCH_MORE: begin
                    state <= WORD;
                end

                WORD: begin
                    if (shift_done)
                        state <= WORD_STORE;
                end

                WORD_STORE: begin
                    if (operation == OPERATION_READ) begin
                        engine_write      <= 1'b1;
                        engine_write_data <= swap_bytes(shift_in);
                    end
                    word_count <= word_count + 1'b1;
                    if (word_count == 7'd63) begin
                        flash_cs_n <= 1'b1;
                        gap        <= 4'd8;
                        state      <= END_GAP;
                    end else begin
                        state <= FETCH;
                    end
                end

                END_GAP: begin
                    if (gap == 0) begin
                        if (operation == OPERATION_READ) begin
                            state <= IDLE;
                        end else begin
                            flash_cs_n <= 1'b0;
                            poll_timer <= '0;
                            state      <= POLL;
                        end
                    end
                end

                // The status register repeats while cs_n stays low.
                POLL: begin
                    if (shift_done)
                        state <= POLL_READ;
                end

                POLL_READ: begin
                    if (poll_timer != '1)
                        poll_timer <= poll_timer + 1'b1;
                    if (shift_done)
                        state <= POLL_CHECK;
                end

                // Bit 0 of the status byte is write in progress. A part still
                // busy at the give-up time ends the command unsent.
                POLL_CHECK: begin
                    if (!shift_in[0] || poll_timer == '1) begin
                        flash_cs_n     <= 1'b1;
                        gap            <= 4'd8;
                        before_command <= 1'b0;
                        if (before_command && !shift_in[0]) begin
                            state <= START_GAP;
                        end else begin
                            timed_out <= shift_in[0];
                            state     <= DONE_GAP;
                        end
                    end else begin
                        state <= POLL_READ;
                    end
                end

                DONE_GAP: begin
                    if (gap == 0)
                        state <= IDLE;
                end

                default: state <= IDLE;
            endcase

            if ((state == WORD_STORE && operation != OPERATION_READ) || engine_write)
                engine_address <= engine_address + 1'b1;
        end
    end

endmodule
