// Oversampling receiver for the credit pair, three link cycles a bit.
module link_credit_receiver (
    input  logic       link_clock,
    input  logic       link_reset,
    input  logic       credit_sample,       // pad register, not yet synchronized

    output logic       credit_valid,        // one cycle, fields below
    output logic [7:0] credit_ack,
    output logic [4:0] credit_free,
    output logic       credit_resend,
    output logic [7:0] credit_epoch
);

    import link_types::*;

    // SYNCHRONIZER
    logic level;

    sync_bit #(.WIDTH(1), .STAGES(2)) credit_sync (
        .clock(link_clock), .data_in(credit_sample), .data_out(level)
    );

    // BIT SAMPLING
    // Inside a message the line is never high for more than three bits, so
    // twelve high samples mark it idle. The next falling edge starts a
    // message, and bit k is sample 3k + 1 after the edge, near its middle.
    logic [3:0]  high_run;                  // saturates at 12
    logic        active;
    logic [1:0]  phase;
    logic [5:0]  bit_count;
    logic [39:0] bits;                      // first line bit ends in bit 0
    logic        message_done;

    wire [1:0] next_phase = phase == 2'd2 ? 2'd0 : phase + 2'd1;

    always_ff @(posedge link_clock or posedge link_reset) begin
        if (link_reset) begin
            high_run     <= '0;
            active       <= 1'b0;
            phase        <= '0;
            bit_count    <= '0;
            bits         <= '0;
            message_done <= 1'b0;
        end else begin
            message_done <= 1'b0;
            if (!active) begin
                if (high_run == 4'd12 && !level) begin
                    active    <= 1'b1;
                    phase     <= '0;
                    bit_count <= '0;
                end
                if (!level)
                    high_run <= '0;
                else if (high_run != 4'd12)
                    high_run <= high_run + 4'd1;
            end else begin
                phase <= next_phase;
                if (next_phase == 2'd1) begin
                    bits      <= {level, bits[39:1]};
                    bit_count <= bit_count + 6'd1;
                    if (bit_count == 6'd39) begin
                        active       <= 1'b0;
                        high_run     <= '0;
                        message_done <= 1'b1;
                    end
                end
            end
        end
    end

    // MESSAGE CHECK
    // Each group is a 0 bit and three data bits.
    logic [29:0] data;
    logic        framed;

    always_comb begin
        framed = 1'b1;
        for (int g = 0; g < 10; g++) begin
            framed = framed && !bits[4*g];
            data[3*g +: 3] = bits[4*g + 1 +: 3];
        end
    end

    // The check is split over two registers. The bits hold still for at
    // least twelve samples after a message, so the first stage may take
    // them in the cycle after message_done.
    logic [7:0] crc_formed;
    logic [7:0] crc_sent;
    logic       framed_seen;
    logic       free_legal;
    logic       message_seen;

    always_ff @(posedge link_clock) begin
        crc_formed  <= crc8_22(data[21:0]);
        crc_sent    <= data[29:22];
        framed_seen <= framed;
        free_legal  <= data[12:8] <= 5'd16;
    end

    wire good = framed_seen && free_legal && crc_formed == crc_sent;

    always_ff @(posedge link_clock or posedge link_reset) begin
        if (link_reset) begin
            message_seen  <= 1'b0;
            credit_valid  <= 1'b0;
            credit_ack    <= '0;
            credit_free   <= '0;
            credit_resend <= 1'b0;
            credit_epoch  <= '0;
        end else begin
            message_seen <= message_done;
            credit_valid <= message_seen && good;
            if (message_seen) begin
                credit_ack    <= data[7:0];
                credit_free   <= data[12:8];
                credit_resend <= data[13];
                credit_epoch  <= data[21:14];
            end
        end
    end

endmodule
