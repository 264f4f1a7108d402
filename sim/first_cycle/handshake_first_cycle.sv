// First-cycle test of one handshake instance across resets of either side.
`timescale 1ns/1ps
module handshake_first_cycle;

    parameter int WIDTH = 25;
    parameter string BENCH = "";

    // SETTINGS
    string   name               = "handshake";
    realtime source_period      = 11.111ns;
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

    wire source_reset              = source_chain[1];
    wire destination_reset         = destination_chain[1];
    wire source_release_next       = source_chain[1] && !source_chain[0];
    wire destination_release_next  = destination_chain[1] && !destination_chain[0];

    // DUT
    logic             source_valid = 0;
    logic             source_ready;
    logic [WIDTH-1:0] source_data = 0;
    logic             destination_valid;
    logic             destination_ready = 0;
    logic [WIDTH-1:0] destination_data;

    handshake #(.WIDTH(WIDTH)) dut (.*);

    // SCOREBOARD
    // A destination reset may lose the word in flight when it asserts. The
    // source must take no word from that moment until the destination is out
    // of reset, and every word that it takes must arrive exactly once and in
    // order.
    typedef struct {
        logic [WIDTH-1:0] data;
        bit               droppable;
    } entry_t;

    entry_t expected [$];
    int     words_sent     = 0;
    int     words_received = 0;
    int     words_lost     = 0;

    int  event_index  = 0;
    int  source_stall = 0;
    int  destination_stall = 0;
    bit  source_rise  = 0;
    bit  destination_rise = 0;
    bit  source_stop  = 0;

    // SOURCE
    int  source_edges_since_destination_reset = 1000;
    bit  source_first_cycle = 0;
    bit  source_first_offer = 0;
    bit  first_taken = 0;

    int  far_offers = 0;            // words offered in the first four source edges of a destination reset
    int  far_idle   = 0;            // of those, with no word in flight before the reset
    int  far_taken  = 0;            // words taken in a destination reset
    bit  idle_at_destination_reset = 0;
    bit  idle_before = 0;

    always @(posedge destination_reset) begin
        source_edges_since_destination_reset = 0;
        idle_at_destination_reset = idle_before;
        foreach (expected[i]) expected[i].droppable = 1;
    end

    // READY AT EDGES
    // source_ready may change only at a source edge or as the source reset
    // asserts. It may stay high for up to three source edges of a
    // destination reset, and a word taken then may be delivered or lost.
    localparam int FAR_WINDOW = 3;

    realtime source_edge_time = -1.0;

    always @(posedge source_clock) source_edge_time = $realtime;

    always @(source_ready)
        if (selected && $realtime > 0 && !source_reset && $realtime != source_edge_time)
            fail("source_ready changed between source edges");

    always @(posedge source_clock) begin
        if (source_ready && source_reset)
            fail("source_ready high in source reset");
        if (source_ready && destination_reset && source_edges_since_destination_reset >= FAR_WINDOW)
            fail($sformatf("source_ready high %0d source edges into a destination reset",
                           source_edges_since_destination_reset + 1));
        if (source_valid && destination_reset && source_edges_since_destination_reset < 4) begin
            far_offers++;
            if (idle_at_destination_reset)
                far_idle++;
        end
        idle_before = source_ready && !source_valid;

        if (source_valid && source_ready && destination_reset)
            far_taken++;

        if (source_valid && source_ready) begin
            expected.push_back('{data: source_data,
                                 droppable: destination_reset && source_edges_since_destination_reset < FAR_WINDOW});
            words_sent++;
            if (source_first_cycle)
                first_taken = 1;
            source_data <= source_data + 1'b1;
        end
        source_edges_since_destination_reset++;

        source_first_cycle <= source_release_next;
        if (source_release_next)
            source_valid <= !source_stop;
        else if (source_reset && source_rise)
            source_valid <= 0;
        else if (!source_valid || source_ready)
            source_valid <= !source_stop && $urandom_range(99) >= source_stall;
    end

    // DESTINATION
    bit     destination_first_cycle = 0;
    entry_t head;

    always @(posedge destination_clock) begin
        if (destination_valid && destination_reset)
            fail("destination_valid high in destination reset");
        if (destination_first_cycle && destination_valid)
            fail("destination_valid high in the first cycle after the destination reset");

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

        destination_first_cycle <= destination_release_next;
        if (destination_release_next)
            destination_ready <= 1;
        else if (destination_reset && destination_rise)
            destination_ready <= 0;
        else
            destination_ready <= $urandom_range(99) >= destination_stall;
    end

    // SEQUENCE
    int kind;
    int counts [3] = '{0, 0, 0};
    int first_cycle_words = 0;

    task automatic drain();
        source_stop = 1;
        destination_stall = 0;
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

    initial begin
        wait (selected);
        #(20 * source_period + 20 * destination_period + 3.7ns);
        source_reset_request      = 0;
        destination_reset_request = 0;
        #(40 * source_period + 40 * destination_period);
        drain();

        for (int e = 1; e <= events; e++) begin
            event_index = e;
            kind        = e % 3;
            counts[kind]++;
            source_rise      = $urandom_range(1);
            destination_rise = $urandom_range(1);
            first_taken      = 0;

            source_stall      = $urandom_range(2) == 0 ? 0 : $urandom_range(60);
            destination_stall = $urandom_range(2) == 0 ? 100 : $urandom_range(60);
            #($urandom_range(400, 30) * 1ns + $urandom_range(999) * 1ps);

            // A destination reset alone asserts at a phase of the source
            // clock that steps through the period from one event to the next,
            // with words offered and, in most events, none in flight.
            source_stall      = 0;
            destination_stall = 0;
            if (kind != 1) source_reset_request = 1;
            if (kind == 1) begin
                source_stop = $urandom_range(3) != 0;
                #(10 * source_period + 10 * destination_period);
                source_stop = 0;
                wait (source_valid);
                #(source_period * ((e * 7) % 20 + 0.5) / 20.0);
            end else begin
                #($urandom_range(3) * 1ns + $urandom_range(999, 1) * 1ps);
            end
            if (kind != 0) destination_reset_request = 1;
            #($urandom_range(40, 1) * 1ns + $urandom_range(999) * 1ps);
            source_reset_request = 0;
            #($urandom_range(kind == 2 ? 30 : 0) * 1ns + $urandom_range(999, 1) * 1ps);
            destination_reset_request = 0;

            #(30 * source_period + 30 * destination_period);
            if (first_taken)
                first_cycle_words++;
            drain();
        end

        if (far_idle == 0)
            fail("no word offered to an idle source in the first source edges of a destination reset");
        $display("%s: %0d source, %0d destination, %0d both resets; periods %0.3f/%0.3f ns, phase %0.3f ns; %0d words, %0d lost to destination resets, %0d taken in the first source cycle; %0d offers in the first four source edges of a destination reset, %0d to an idle source, %0d taken in a destination reset; %0d failures",
                 name, counts[0], counts[1], counts[2], source_period, destination_period, destination_phase,
                 words_received, words_lost, first_cycle_words, far_offers, far_idle, far_taken, failures);
        if (failures != 0)
            $fatal(1, "FAILED %s", name);
        $display("PASS %s", name);
        $finish;
    end

endmodule
