// First-cycle test of a counter_snapshot instance across resets of either side.
`timescale 1ns/1ps
module snapshot_first_cycle;

    parameter int COUNT = 1;
    parameter string BENCH = "";

    // SETTINGS
    string   name               = "snapshot";
    realtime source_period      = 10.0ns;
    realtime destination_period = 10.0ns;
    realtime destination_phase  = 0.0ns;
    int      events             = 120;
    int      failures           = 0;

    initial begin
        if ($value$plusargs("name=%s", name)) ;
        if ($value$plusargs("source_period=%f", source_period)) ;
        if ($value$plusargs("destination_period=%f", destination_period)) ;
        if ($value$plusargs("destination_phase=%f", destination_phase)) ;
        if ($value$plusargs("events=%d", events)) ;
    end

    // One binary holds every variant, and +bench= picks the one that runs.
    string bench;
    bit    selected = 0;

    initial selected = $value$plusargs("bench=%s", bench) && bench == BENCH;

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

    // RESETS
    logic       source_reset_request      = 1;
    logic       destination_reset_request = 1;
    logic [1:0] source_chain;
    logic [1:0] destination_chain;

    always @(posedge source_clock or posedge source_reset_request)
        if (source_reset_request) source_chain <= 2'b11;
        else                      source_chain <= {source_chain[0], 1'b0};

    always @(posedge destination_clock or posedge destination_reset_request)
        if (destination_reset_request) destination_chain <= 2'b11;
        else                           destination_chain <= {destination_chain[0], 1'b0};

    wire source_reset             = source_chain[1];
    wire destination_reset        = destination_chain[1];
    wire source_release_next      = source_chain[1] && !source_chain[0];
    wire destination_release_next = destination_chain[1] && !destination_chain[0];

    // DUT
    logic [COUNT*32-1:0] source_counters;
    logic [COUNT*32-1:0] destination_counters;
    logic                destination_fresh;

    counter_snapshot #(.COUNT(COUNT)) dut (.*);

    // SOURCE COUNTERS
    // Counter k holds 4 c + k in source cycle c, so a snapshot names the cycle
    // it was taken in and shows whether its counters came from one cycle.
    // Cycle numbers start at 1, because a snapshot of zero means none yet.
    int      cycle = 1;
    bit      cycle_in_reset [int];
    realtime cycle_time     [int];
    int      first_cycles   [$];

    always_comb
        for (int k = 0; k < COUNT; k++)
            source_counters[32*k +: 32] = 32'(4 * cycle + k);

    always @(posedge source_clock) begin
        cycle_in_reset[cycle] = source_reset;
        cycle_time[cycle]     = $realtime;
        if (source_release_next)
            first_cycles.push_back(cycle + 1);
        cycle <= cycle + 1;
    end

    // DESTINATION
    int  last_cycle = 0;
    int  snapshots  = 0;
    int  first_cycle_snapshots = 0;
    bit  destination_first_cycle = 0;
    int  taken;
    realtime age;
    realtime oldest = 0;

    always @(posedge destination_clock) begin
        if (destination_reset && (destination_counters != 0 || destination_fresh))
            fail("snapshot not clear in destination reset");
        if (destination_first_cycle && (destination_counters != 0 || destination_fresh))
            fail("snapshot not clear in the first cycle after the destination reset");
        destination_first_cycle <= destination_release_next;

        if (destination_fresh) begin
            taken = int'(destination_counters[31:0]) / 4;
            snapshots++;
            for (int k = 0; k < COUNT; k++)
                if (destination_counters[32*k +: 32] != 32'(4 * taken + k))
                    fail($sformatf("counter %0d is %h in a snapshot of cycle %0d", k, destination_counters[32*k +: 32], taken));
            if (!cycle_in_reset.exists(taken))
                fail($sformatf("snapshot of cycle %0d, which has not happened", taken));
            else if (cycle_in_reset[taken])
                fail($sformatf("snapshot of cycle %0d, taken in source reset", taken));
            else begin
                age = $realtime - cycle_time[taken];
                if (age > oldest)
                    oldest = age;
            end
            if (taken <= last_cycle)
                fail($sformatf("snapshot of cycle %0d after one of cycle %0d", taken, last_cycle));
            foreach (first_cycles[i])
                if (first_cycles[i] == taken)
                    first_cycle_snapshots++;
            last_cycle = taken;
        end
    end

    // STALE SNAPSHOTS
    // While both sides run, a snapshot must land at least every 20 cycles of
    // the slower clock, and in source reset none may be taken.
    realtime last_landing = 0;
    realtime slower;

    always @(posedge destination_clock) begin
        slower = source_period > destination_period ? source_period : destination_period;
        if (destination_fresh || source_reset || destination_reset)
            last_landing = $realtime;
        else if ($realtime - last_landing > 20 * slower)
            fail("no snapshot for 20 cycles of the slower clock");
    end

    // SEQUENCE
    int kind;
    int counts [3] = '{0, 0, 0};

    initial begin
        wait (selected);
        #(20 * source_period + 20 * destination_period + 3.7ns);
        source_reset_request      = 0;
        destination_reset_request = 0;

        for (int e = 1; e <= events; e++) begin
            kind = e % 3;
            counts[kind]++;
            #($urandom_range(400, 30) * 1ns + $urandom_range(999) * 1ps);
            if (kind != 1) source_reset_request = 1;
            #($urandom_range(3) * 1ns + $urandom_range(999, 1) * 1ps);
            if (kind != 0) destination_reset_request = 1;
            #($urandom_range(40, 1) * 1ns + $urandom_range(999) * 1ps);
            source_reset_request = 0;
            #($urandom_range(kind == 2 ? 30 : 0) * 1ns + $urandom_range(999, 1) * 1ps);
            destination_reset_request = 0;
        end
        #(40 * source_period + 40 * destination_period);

        $display("%s: %0d source, %0d destination, %0d both resets; periods %0.3f/%0.3f ns, phase %0.3f ns; %0d snapshots, %0d taken in the first source cycle after a release, oldest %0.1f ns; %0d failures",
                 name, counts[0], counts[1], counts[2], source_period, destination_period, destination_phase,
                 snapshots, first_cycle_snapshots, oldest, failures);
        if (failures != 0)
            $fatal(1, "FAILED %s", name);
        $display("PASS %s", name);
        $finish;
    end

endmodule
