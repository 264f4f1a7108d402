// Phase sweeps of one handshake: back-pressure patterns and a reset of either side in each phase of a transfer.
`timescale 1ns/1ps
module handshake_phases;

    parameter int WIDTH = 25;
    parameter string BENCH = "";

    localparam int STEPS    = 8;            // assertion phases per source period
    localparam int SPAN     = 10;           // source periods swept after a take
    localparam int FAR_HOLD = 3;            // source edges that stay refused after a destination reset falls
    localparam int FAR_WINDOW = 3;          // source edges of a destination reset at which source_ready may be high

    // SETTINGS
    string   name               = "handshake_phases";
    realtime source_period      = 11.111ns;
    realtime destination_period = 10.0ns;
    realtime destination_phase  = 0.0ns;
    int      failures           = 0;

    initial begin
        if ($value$plusargs("name=%s", name)) ;
        if ($value$plusargs("source_period=%f", source_period)) ;
        if ($value$plusargs("destination_period=%f", destination_period)) ;
        if ($value$plusargs("destination_phase=%f", destination_phase)) ;
    end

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
    logic             source_valid = 0;
    logic             source_ready;
    logic [WIDTH-1:0] source_data = '0;
    logic             destination_valid;
    logic             destination_ready = 0;
    logic [WIDTH-1:0] destination_data;

    handshake #(.WIDTH(WIDTH)) dut (.*);

    // SCOREBOARD
    // Only a destination reset may lose a word, and only one taken before it
    // asserted. A source reset lets the word in flight arrive.
    typedef struct {
        logic [WIDTH-1:0] data;
        bit               droppable;
    } entry_t;

    entry_t expected [$];
    int     words_received = 0;
    int     words_lost     = 0;

    always @(posedge destination_reset)
        foreach (expected[i]) expected[i].droppable = 1;

    // DRIVE PATTERNS
    logic [7:0] source_mask      = 8'hFF;
    logic [7:0] destination_mask = 8'hFF;
    bit         source_stop = 1;
    int         source_cycle = 0;
    int         destination_cycle = 0;

    // SOURCE
    int  far_release_edges  = 1000;
    bit  source_first_cycle = 0;
    int  offers_in_reset    = 0;
    int  first_cycle_takes  = 0;

    int  far_edges = 1000;                  // source edges since the destination reset asserted
    int  window_takes = 0;

    always @(negedge destination_reset) far_release_edges = 0;
    always @(posedge destination_reset) far_edges = 0;

    // READY AT EDGES
    // source_ready may change only at a source edge or as the source reset
    // asserts. It may stay high for up to FAR_WINDOW source edges of a
    // destination reset, and a word taken then may be delivered or lost.
    realtime source_edge_time = -1.0;

    always @(posedge source_clock) source_edge_time = $realtime;

    always @(source_ready)
        if (selected && $realtime > 0 && !source_reset && $realtime != source_edge_time)
            fail("source_ready changed between source edges");

    always @(posedge source_clock) begin
        if (source_ready && source_reset)
            fail("source_ready high in source reset");
        if (source_ready && destination_reset && far_edges >= FAR_WINDOW)
            fail($sformatf("source_ready high %0d source edges into a destination reset", far_edges + 1));
        if (source_ready && far_release_edges < FAR_HOLD && far_edges >= FAR_WINDOW)
            fail($sformatf("source_ready high %0d source edges after the destination reset fell", far_release_edges + 1));
        if (source_valid && (source_reset || destination_reset))
            offers_in_reset++;

        far_release_edges++;
        far_edges++;
        source_cycle++;

        if (source_valid && source_ready) begin
            if (destination_reset && far_edges <= FAR_WINDOW)
                window_takes++;
            expected.push_back('{data: source_data, droppable: destination_reset && far_edges <= FAR_WINDOW});
            if (source_first_cycle)
                first_cycle_takes++;
            source_data <= source_data + 1'b1;
        end

        source_first_cycle <= source_release_next;
        if (!source_valid || source_ready)
            source_valid <= !source_stop && source_mask[source_cycle % 8];
    end

    // DESTINATION
    bit     destination_first_cycle = 0;
    bit     held_valid = 0;
    logic [WIDTH-1:0] held_data;
    int     held_checks = 0;
    entry_t head;

    always @(posedge destination_clock) begin
        if (destination_valid && destination_reset)
            fail("destination_valid high in destination reset");
        if (destination_first_cycle && destination_valid)
            fail("destination_valid high in the first cycle after the destination reset");

        if (held_valid && !destination_reset) begin
            held_checks++;
            if (!destination_valid)
                fail($sformatf("destination_valid fell under back-pressure with word %h on offer", held_data));
            else if (destination_data != held_data)
                fail($sformatf("destination_data changed from %h to %h under back-pressure", held_data, destination_data));
        end
        held_valid = destination_valid && !destination_ready;
        held_data  = destination_data;

        if (destination_valid && destination_ready) begin
            while (expected.size() != 0 && expected[0].droppable && expected[0].data != destination_data) begin
                void'(expected.pop_front());
                words_lost++;
            end
            if (expected.size() == 0) begin
                fail($sformatf("word %h received, none expected", destination_data));
            end else begin
                head = expected.pop_front();
                if (head.data != destination_data)
                    fail($sformatf("word %h received, expected %h", destination_data, head.data));
            end
            words_received++;
        end

        destination_cycle++;
        destination_first_cycle <= destination_release_next;
        destination_ready <= destination_mask[destination_cycle % 8];
    end

    // SEQUENCE
    task automatic drain();
        source_stop = 1;
        destination_mask = 8'hFF;
        #(40 * source_period + 40 * destination_period);
        while (expected.size() != 0 && expected[0].droppable) begin
            void'(expected.pop_front());
            words_lost++;
        end
        if (expected.size() != 0)
            fail($sformatf("%0d words taken and never delivered, first %h", expected.size(), expected[0].data));
        expected.delete();
        source_stop = 0;
    endtask

    localparam logic [7:0] MASKS [9] = '{8'hFF, 8'h55, 8'hAA, 8'h33, 8'h01, 8'hFE, 8'h80, 8'h7F, 8'h0F};

    int      pattern_words;
    int      sweep_events = 0;
    realtime length;
    bit      idle_source;

    initial begin
        wait (selected);
        #(20 * source_period + 20 * destination_period + 3.7ns);
        source_reset_request      = 0;
        destination_reset_request = 0;
        #(40 * source_period + 40 * destination_period);
        drain();

        // BACK-PRESSURE
        for (int s = 0; s < 9; s++)
            for (int d = 0; d < 9; d++) begin
                source_mask      = MASKS[s];
                destination_mask = MASKS[d];
                #(60 * source_period + 60 * destination_period);
            end
        pattern_words = words_received;
        drain();

        // A RESET IN EACH PHASE OF A TRANSFER
        // The source offers in every cycle. A reset of the source, the
        // destination or both asserts an eighth of a source period later each
        // time, from the edge that took a word through the round trip and
        // the next take, and lasts from the shortest that the synchronizer
        // gives to a few cycles.
        for (int side = 0; side < 3; side++)
            for (int k = 0; k < STEPS * SPAN; k++) begin
                source_mask      = 8'hFF;
                destination_mask = k % 5 == 0 ? 8'h11 : 8'hFF;
                #(20 * source_period + 20 * destination_period);
                wait (source_valid && source_ready);
                @(posedge source_clock);
                #(source_period * k / STEPS + 0.05ns);
                length = (k % 3) * destination_period + 0.1ns;

                // Every fourth reset of either side alone meets an idle
                // source, which then offers a word through the reset.
                idle_source = side != 2 && k % 4 == 3;
                if (idle_source) begin
                    source_stop = 1;
                    #(20 * source_period + 20 * destination_period);
                end
                if (side != 1) source_reset_request = 1;
                if (side != 0) destination_reset_request = 1;
                source_stop = 0;
                #(length);
                source_reset_request      = 0;
                destination_reset_request = 0;
                sweep_events++;
                destination_mask = 8'hFF;
                #(30 * source_period + 30 * destination_period);
                drain();
            end

        if (offers_in_reset == 0 || first_cycle_takes == 0 || held_checks == 0 || window_takes == 0)
            fail($sformatf("sweep did not offer words in reset (%0d), take one in a first cycle (%0d), hold one under back-pressure (%0d) or take one in a destination reset (%0d)",
                           offers_in_reset, first_cycle_takes, held_checks, window_takes));
        $display("%s: periods %0.3f/%0.3f ns, phase %0.3f ns; %0d words in patterns, %0d phase resets; %0d words received, %0d lost to destination resets; %0d offers in reset, %0d taken in a first cycle, %0d held beats checked; %0d failures",
                 name, source_period, destination_period, destination_phase, pattern_words, sweep_events,
                 words_received, words_lost, offers_in_reset, first_cycle_takes, held_checks, failures);
        if (failures != 0)
            $fatal(1, "FAILED %s", name);
        $display("PASS %s", name);
        $finish;
    end

endmodule
