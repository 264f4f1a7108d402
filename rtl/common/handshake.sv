// Four-phase request/acknowledge crossing for one data word at a time.
module handshake #(
    parameter int WIDTH = 32
) (
    input  logic             source_clock,
    input  logic             source_reset,
    input  logic             source_valid,
    output logic             source_ready,
    input  logic [WIDTH-1:0] source_data,

    input  logic             destination_clock,
    input  logic             destination_reset,
    output logic             destination_valid,
    input  logic             destination_ready,
    output logic [WIDTH-1:0] destination_data
);

    // request has no reset, so a source reset lets a word in flight finish.
    // Dropping it instead could pair a late acknowledge with the next word.
    // acknowledge has none either, because a reset may raise it only for a
    // request in flight.
    /* verilator lint_off PROCASSINIT */
    logic             request     = 1'b0;
    logic             acknowledge = 1'b0;
    /* verilator lint_on PROCASSINIT */
    logic [WIDTH-1:0] held_data;
    logic             request_seen;
    logic             acknowledge_seen;

    sync_bit request_sync (
        .clock(destination_clock), .data_in(request), .data_out(request_seen));
    sync_bit acknowledge_sync (
        .clock(source_clock), .data_in(acknowledge), .data_out(acknowledge_seen));

    // DESTINATION RESET ON THE SOURCE SIDE
    // The mark catches a destination reset of any length, and the
    // synchronizer behind it lowers source_ready at a source edge, so every
    // flop of the user sees the same ready. A word taken before that edge
    // is either completed by the acknowledge that the reset raises or
    // delivered after the release, and never both.
    logic destination_reset_mark;
    logic destination_reset_seen;

    always_ff @(posedge source_clock or posedge destination_reset) begin
        if (destination_reset)
            destination_reset_mark <= 1'b1;
        else
            destination_reset_mark <= 1'b0;
    end

    sync_bit destination_reset_sync (
        .clock(source_clock), .data_in(destination_reset_mark), .data_out(destination_reset_seen));

    // SOURCE
    // held_data is stable from the edge that raises request until the
    // acknowledge comes back, so the destination may sample it as a bus.
    wire source_idle = !request && !acknowledge_seen && !source_reset;

    assign source_ready = source_idle && !destination_reset_seen;

    always_ff @(posedge source_clock) begin
        if (source_valid && source_ready)
            request <= 1'b1;
        else if (acknowledge_seen)
            request <= 1'b0;
    end

    always_ff @(posedge source_clock) begin
        if (source_valid && source_ready)
            held_data <= source_data;
    end

    // DESTINATION
    // A destination reset raises acknowledge only while it sees a request,
    // which completes that request and drops its word. An acknowledge
    // raised without a request could reach the source after its next
    // request and complete that one instead.
    logic holding;
    logic destination_resetting;    // destination reset, held to the edge after its release

    always_ff @(posedge destination_clock or posedge destination_reset) begin
        if (destination_reset)
            destination_resetting <= 1'b1;
        else
            destination_resetting <= 1'b0;
    end

    always_ff @(posedge destination_clock or posedge destination_reset) begin
        if (destination_reset)
            holding <= 1'b0;
        else if (holding) begin
            if (destination_ready)
                holding <= 1'b0;
        end else if (!acknowledge && request_seen && !destination_resetting) begin
            holding <= 1'b1;
        end
    end

    always_ff @(posedge destination_clock) begin
        if (destination_resetting)
            acknowledge <= request_seen;
        else if (holding) begin
            if (destination_ready)
                acknowledge <= 1'b1;
        end else if (acknowledge) begin
            if (!request_seen)
                acknowledge <= 1'b0;
        end
    end

    always_ff @(posedge destination_clock) begin
        if (!holding && !acknowledge && request_seen && !destination_resetting)
            destination_data <= held_data;
    end

    assign destination_valid = holding;

endmodule
