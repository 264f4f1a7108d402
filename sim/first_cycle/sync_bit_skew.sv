// Simulation model of sync_bit in which every bit of data_in arrives after its own random delay.
`timescale 1ns/1ps
module sync_bit #(
    parameter int WIDTH  = 1,
    parameter int STAGES = 2
) (
    input  logic             clock,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    // Each change of a bit reaches the first stage a random 0 to +sync_skew
    // ns later, drawn per bit and per change, so a sample can mix old and new
    // bits of one word. A Gray step is then still seen whole or not at all,
    // while a pointer that jumps in several bits can be seen torn.
    realtime skew = 0.0;

    initial
        if ($value$plusargs("sync_skew=%f", skew)) ;

    logic [WIDTH-1:0] current = '0;
    logic [WIDTH-1:0] settled  = '0;
    realtime          arrival [WIDTH];

    initial
        for (int i = 0; i < WIDTH; i++)
            arrival[i] = 0.0;

    always @(data_in)
        for (int i = 0; i < WIDTH; i++)
            if (data_in[i] !== current[i]) begin
                settled[i]  = $realtime >= arrival[i] ? current[i] : settled[i];
                current[i] = data_in[i];
                arrival[i] = $realtime + skew * $urandom_range(1000) / 1000.0;
            end

    function automatic logic [WIDTH-1:0] arrived();
        logic [WIDTH-1:0] value;
        for (int i = 0; i < WIDTH; i++)
            value[i] = $realtime >= arrival[i] ? current[i] : settled[i];
        return value;
    endfunction

    logic [WIDTH-1:0] stage [STAGES];

    always @(posedge clock) begin
        stage[0] <= arrived();
        for (int i = 1; i < STAGES; i++)
            stage[i] <= stage[i-1];
    end

    assign data_out = stage[STAGES-1];

endmodule
