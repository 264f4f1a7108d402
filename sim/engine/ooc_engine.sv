// Out-of-context harness that registers every engine port in its own clock domain.
module ooc_engine #(
    parameter logic UPGRADE_SLOT = 1'b0
) (
    input  logic engine_clock,
    input  logic sdram_clock,
    input  logic reset,
    input  logic engine_in,
    input  logic sdram_in,
    output logic engine_out,
    output logic sdram_out
);

    // RESETS
    logic engine_reset, sdram_reset;

    reset_sync engine_sync (.clock(engine_clock), .reset_in(reset), .reset_out(engine_reset));
    reset_sync sdram_sync  (.clock(sdram_clock),  .reset_in(reset), .reset_out(sdram_reset));

    // INPUT SHIFT REGISTERS
    logic [127:0] engine_shift;
    logic [281:0] sdram_shift;

    always_ff @(posedge engine_clock) engine_shift <= {engine_shift[126:0], engine_in};
    always_ff @(posedge sdram_clock)  sdram_shift  <= {sdram_shift[280:0], sdram_in};

    // ENGINE
    logic        assign_ready;
    logic [5:0]  slot_busy;
    logic        done_valid, done_bank;
    logic [2:0]  done_slot, done_tag;
    logic [1:0]  done_result;
    logic [3:0]  done_code;
    logic [5:0]  slot_write_ready;
    logic [5:0][9:0] slot_write_free;
    logic        frame_write, frame_end, output_pending;
    logic [71:0] frame_data;

    engine #(.UPGRADE_SLOT(UPGRADE_SLOT)) dut (
        .clock            (engine_clock),
        .reset            (engine_reset),
        .table_write      (engine_shift[0]),
        .table_bank       (engine_shift[1]),
        .table_select     (engine_shift[3:2]),
        .table_address    (engine_shift[15:4]),
        .table_data       (engine_shift[51:16]),
        .assign_valid     (engine_shift[52]),
        .assign_ready,
        .assign_slot      (engine_shift[55:53]),
        .assign_bank      (engine_shift[56]),
        .assign_tag       (engine_shift[59:57]),
        .assign_segment   (engine_shift[75:60]),
        .assign_gx        (engine_shift[82:76]),
        .assign_gy        (engine_shift[89:83]),
        .assign_plane     (engine_shift[91:90]),
        .assign_first_row (engine_shift[95:92]),
        .assign_rows      (engine_shift[99:96]),
        .assign_columns   (engine_shift[103:100]),
        .slot_busy,
        .done_valid,
        .done_ready       (engine_shift[104]),
        .done_slot, .done_bank, .done_tag, .done_result, .done_code,
        .sdram_clock,
        .sdram_reset,
        .slot_write_valid (sdram_shift[5:0]),
        .slot_write_ready,
        .slot_write_data  (sdram_shift[221:6]),
        .slot_write_free,
        .ring_purge       (engine_shift[105]),
        .frame_write,
        .frame_data,
        .frame_end,
        .frame_room       (engine_shift[106]),
        .frame_flushing   (engine_shift[107]),
        .output_pending
    );

    // OUTPUT REGISTERS
    logic [95:0] engine_hold;
    logic [65:0] sdram_hold;

    always_ff @(posedge engine_clock) begin
        engine_hold <= {assign_ready, slot_busy, done_valid, done_bank, done_slot, done_tag, done_result, done_code,
                        frame_write, frame_end, output_pending, frame_data};
        engine_out  <= ^engine_hold;
    end

    always_ff @(posedge sdram_clock) begin
        sdram_hold <= {slot_write_ready, slot_write_free};
        sdram_out  <= ^sdram_hold;
    end

endmodule
