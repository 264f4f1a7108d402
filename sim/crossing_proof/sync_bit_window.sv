// Formal model of sync_bit whose first stage takes each bit's old or new value when it changed in the step before the edge.
module sync_bit #(
    parameter int WIDTH  = 1,
    parameter int STAGES = 2
) (
    input  logic             clock,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    logic [WIDTH-1:0] stage [STAGES];
    logic [WIDTH-1:0] previous;
    (* anyseq *) logic [WIDTH-1:0] late;    // bits that arrive after the edge

    always @($global_clock)
        previous <= data_in;

    always_ff @(posedge clock) begin
        stage[0] <= (data_in & ~late) | (previous & late);
        for (int i = 1; i < STAGES; i++)
            stage[i] <= stage[i-1];
    end

    assign data_out = stage[STAGES-1];

endmodule
