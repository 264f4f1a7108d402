// First-cycle test of a sync_bit level crossing across a reset of the far side.
`timescale 1ns/1ps
module level_first_cycle;

    parameter string BENCH = "";

    // SETTINGS
    string   name               = "level";
    realtime source_period      = 10.0ns;
    realtime destination_period = 6.667ns;
    realtime destination_phase  = 0.0ns;
    int      changes            = 2000;
    int      failures           = 0;

    string bench;
    bit    selected = 0;

    initial selected = $value$plusargs("bench=%s", bench) && bench == BENCH;

    initial begin
        if ($value$plusargs("name=%s", name)) ;
        if ($value$plusargs("source_period=%f", source_period)) ;
        if ($value$plusargs("destination_period=%f", destination_period)) ;
        if ($value$plusargs("destination_phase=%f", destination_phase)) ;
    end

    task automatic fail(string message);
        if (failures < 20)
            $display("FAIL %s %0t: %s", name, $realtime, message);
        failures++;
    endtask

    // CLOCKS
    logic source_clock      = 0;
    logic destination_clock = 0;

    initial begin
        wait (selected);
        forever #(source_period / 2) source_clock = !source_clock;
    end
    initial begin
        wait (selected);
        #(destination_phase);
        forever #(destination_period / 2) destination_clock = !destination_clock;
    end

    // DESTINATION RESET
    // The synchronizer has no reset of its own, so the logic behind it sees
    // the source's level in its first cycle out of reset.
    logic       reset_request = 0;
    logic [1:0] chain = 0;

    always @(posedge destination_clock or posedge reset_request)
        if (reset_request) chain <= 2'b11;
        else               chain <= {chain[0], 1'b0};

    wire destination_reset = chain[1];

    // DUT
    logic data_in = 0;
    logic data_out;

    sync_bit dut (.clock(destination_clock), .data_in(data_in), .data_out(data_out));

    // SOURCE
    // The level changes on source edges and holds for at least two
    // destination periods, as every level crossing of the design does.
    realtime changed_at = 0;

    always @(posedge source_clock)
        if ($realtime - changed_at > 2 * destination_period + source_period && $urandom_range(3) == 0) begin
            data_in    <= !data_in;
            changed_at  = $realtime;
        end

    // CHECK
    // The output must show the input as it was two destination edges
    // earlier, or three when the change came too close to an edge, and
    // never a value the input did not have.
    logic [3:0] history = 0;
    int         first_cycles = 0;

    always @(posedge destination_clock) begin
        if (data_out != history[1] && data_out != history[2])
            fail($sformatf("output %b, input two and three edges ago %b %b", data_out, history[1], history[2]));
        if (chain == 2'b00 && history[3:1] == {3{data_in}} && data_out != data_in)
            fail("output differs from a steady input");
        if (chain == 2'b10)
            first_cycles++;
        history <= {history[2:0], data_in};
    end

    initial begin
        wait (selected);
        for (int e = 0; e < 200; e++) begin
            #($urandom_range(2000, 100) * 1ns + $urandom_range(999) * 1ps);
            reset_request = 1;
            #($urandom_range(100, 1) * 1ns);
            reset_request = 0;
        end
        #(100ns);
        $display("%s: 200 destination resets; periods %0.3f/%0.3f ns, phase %0.3f ns; %0d first cycles checked; %0d failures",
                 name, source_period, destination_period, destination_phase, first_cycles, failures);
        if (failures != 0)
            $fatal(1, "FAILED %s", name);
        $display("PASS %s", name);
        $finish;
    end

endmodule
