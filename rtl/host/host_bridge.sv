// Bus sequencer for the 245-style synchronous FIFO bridge, behind the top level's I/O registers.
module host_bridge (
    input  logic        clock,
    input  logic        reset,

    // Bridge pins, one register away
    input  logic [31:0] bridge_data_in,
    input  logic        bridge_rxf_n,
    input  logic        bridge_txe_n,
    output logic [31:0] bridge_data_out,
    output logic        bridge_data_oe,
    output logic        bridge_oe_n,
    output logic        bridge_rd_n,
    output logic        bridge_wr_n,
    output logic        bridge_siwu_n,

    // Words from the host
    output logic        receive_valid,
    input  logic        receive_ready,
    output logic [31:0] receive_data,

    // Reply words to the host
    input  logic        send_valid,
    output logic        send_ready,
    input  logic [31:0] send_data,
    input  logic        send_last
);

    // RECEIVE BUFFER
    // Sixteen words, and reads stop at eight, so the three words that can
    // still arrive after rd_n rises always fit. An output register follows,
    // so the parser starts from a flop.
    logic [31:0] buffer [16];
    logic [3:0]  buffer_write;
    logic [3:0]  buffer_read;
    logic [4:0]  buffer_count;

    logic        rd_n_delayed [2];
    wire         word_in  = !rd_n_delayed[1] && !bridge_rxf_n;
    wire         refill   = !receive_valid || receive_ready;
    wire         word_out = buffer_count != 0 && refill;
    wire         room     = buffer_count <= 5'd8;

    always_ff @(posedge clock) begin
        if (word_in)
            buffer[buffer_write] <= bridge_data_in;
        if (word_out)
            receive_data <= buffer[buffer_read];
    end

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            buffer_write    <= '0;
            buffer_read     <= '0;
            buffer_count    <= '0;
            receive_valid   <= 1'b0;
            rd_n_delayed[0] <= 1'b1;
            rd_n_delayed[1] <= 1'b1;
        end else begin
            rd_n_delayed[0] <= bridge_rd_n;
            rd_n_delayed[1] <= rd_n_delayed[0];
            if (word_in)
                buffer_write <= buffer_write + 1'b1;
            if (word_out)
                buffer_read <= buffer_read + 1'b1;
            buffer_count <= buffer_count + 5'(word_in) - 5'(word_out);
            if (refill)
                receive_valid <= buffer_count != 0;
        end
    end

    // BUS SEQUENCE
    typedef enum logic [3:0] {
        IDLE,
        READ,
        READ_END,
        WRITE_OPEN,
        WRITE_WORD,
        WRITE_WAIT,
        WRITE_WAIT_MORE,
        WRITE_WAIT_LAST,
        WRITE_CHECK,
        WRITE_RETRY,
        WRITE_END,
        TURN
    } state_t;

    state_t     state;
    logic [1:0] settle;
    logic [5:0] read_cycles;
    logic       word_last;

    // txe_n is registered once more here, because its pad register sits at
    // the far edge of the die. WRITE_WAIT_LAST makes up for the extra cycle.
    logic txe_n_seen;

    assign send_ready = state == WRITE_CHECK && !txe_n_seen;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            state          <= IDLE;
            txe_n_seen     <= 1'b1;
            settle         <= '0;
            read_cycles    <= '0;
            word_last      <= 1'b0;
            bridge_data_oe <= 1'b0;
            bridge_oe_n    <= 1'b1;
            bridge_rd_n    <= 1'b1;
            bridge_wr_n    <= 1'b1;
            bridge_siwu_n  <= 1'b1;
            bridge_data_out <= '0;
        end else begin
            bridge_wr_n   <= 1'b1;
            bridge_siwu_n <= 1'b1;
            txe_n_seen    <= bridge_txe_n;

            case (state)
                IDLE: begin
                    if (send_valid && !txe_n_seen) begin
                        bridge_data_oe <= 1'b1;
                        state          <= WRITE_OPEN;
                    end else if (!bridge_rxf_n && room) begin
                        bridge_oe_n <= 1'b0;
                        read_cycles <= '0;
                        state       <= READ;
                    end
                end

                // A waiting reply ends the read after 64 cycles.
                READ: begin
                    if (send_valid && read_cycles != 6'd63)
                        read_cycles <= read_cycles + 1'b1;
                    if (bridge_rxf_n || !room || (send_valid && read_cycles == 6'd63)) begin
                        bridge_rd_n <= 1'b1;
                        bridge_oe_n <= 1'b1;
                        settle      <= 2'd1;
                        state       <= READ_END;
                    end else begin
                        bridge_rd_n <= 1'b0;
                    end
                end

                READ_END: begin
                    if (settle == 0)
                        state <= IDLE;
                    else
                        settle <= settle - 1'b1;
                end

                WRITE_OPEN: begin
                    state <= WRITE_WORD;
                end

                WRITE_WORD: begin
                    bridge_wr_n     <= 1'b0;
                    bridge_data_out <= send_data;
                    word_last       <= send_last;
                    state           <= WRITE_WAIT;
                end

                WRITE_WAIT: begin
                    state <= WRITE_WAIT_MORE;
                end

                WRITE_WAIT_MORE: begin
                    state <= WRITE_WAIT_LAST;
                end

                WRITE_WAIT_LAST: begin
                    state <= WRITE_CHECK;
                end

                // txe_n seen now is what the bridge saw with the word's wr_n,
                // two cycles after wr_n left the unit.
                WRITE_CHECK: begin
                    if (!txe_n_seen)
                        state <= word_last ? WRITE_END : WRITE_WORD;
                    else
                        state <= WRITE_RETRY;
                end

                WRITE_RETRY: begin
                    if (!txe_n_seen)
                        state <= WRITE_WORD;
                end

                WRITE_END: begin
                    bridge_siwu_n  <= 1'b0;
                    bridge_data_oe <= 1'b0;
                    state          <= TURN;
                end

                TURN: begin
                    state <= IDLE;
                end

                default: state <= IDLE;
            endcase
        end
    end

endmodule
