// First-cycle test of the credit input across link-domain resets.
`timescale 1ns/1ps
module credit_first_cycle;

    localparam int MESSAGES = 4096;

    // SETTINGS
    // The line runs at 50 Mb/s from the receiver chip's own clock, 200 ppm
    // off the link clock in either direction (the specification's bound).
    string   name        = "credit";
    realtime link_period = 6.667ns;
    realtime bit_time    = 20.0ns;
    real     offset_ppm  = 200.0;
    int      events      = 150;
    int      failures    = 0;

    initial begin
        if ($value$plusargs("name=%s", name)) ;
        if ($value$plusargs("link_period=%f", link_period)) ;
        if ($value$plusargs("offset_ppm=%f", offset_ppm)) ;
        if ($value$plusargs("events=%d", events)) ;
        bit_time = bit_time * (1.0 + offset_ppm * 1.0e-6);
    end

    task automatic fail(string message);
        if (failures < 20)
            $display("FAIL %s %0t: %s", name, $realtime, message);
        failures++;
    endtask

    // CLOCK AND RESET
    logic link_clock = 0;

    initial forever #(link_period / 2) link_clock = !link_clock;

    logic       reset_request = 1;
    logic [1:0] chain;

    always @(posedge link_clock or posedge reset_request)
        if (reset_request) chain <= 2'b11;
        else               chain <= {chain[0], 1'b0};

    wire link_reset = chain[1];

    // DUT
    // The pad register samples the line on the link clock, as link_phy does.
    logic       line = 1;
    logic       credit_sample = 1;
    logic       credit_valid;
    logic [7:0] credit_ack;
    logic [4:0] credit_free;
    logic       credit_resend;
    logic [7:0] credit_epoch;

    always @(posedge link_clock)
        credit_sample <= line;

    link_credit_receiver dut (.*);

    // MESSAGES
    // CRC-8, polynomial 0x07, initial value 0, data bit 0 first, each bit
    // XORed into bit 7 before the feedback.
    function automatic logic [7:0] crc8(logic [21:0] data);
        logic [7:0] register;
        logic       feedback;
        register = 8'h00;
        for (int i = 0; i < 22; i++) begin
            feedback = register[7] ^ data[i];
            register = {register[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
        end
        return register;
    endfunction

    logic [29:0] sent_data  [MESSAGES];
    realtime     sent_start [MESSAGES];
    bit          required   [MESSAGES];
    bit          corrupt    [MESSAGES];       // CRC-8 wrong, must be dropped
    realtime     after_release [MESSAGES];
    int          received   [MESSAGES];
    int          sent = 0;

    // A message must arrive when it starts at least 16 link cycles after the
    // last release (two for the synchronizer, twelve idle samples and two in
    // hand) and no reset comes before it is decoded, which is up to eight
    // link cycles after its end.
    realtime release_time = 0;

    realtime reset_times [$];

    always @(negedge link_reset) release_time = $realtime;
    always @(posedge link_reset) reset_times.push_back($realtime);

    // LINE
    // Ten groups of a 0 bit and three data bits, data bit 0 first, then at
    // least six idle bits. One message in eight has a bad CRC-8.
    initial begin
        logic [29:0] data;
        int          flip;
        #(37.3ns);
        forever begin
            #(($urandom_range(3) == 0 ? 6 + $urandom_range(4) : 6) * bit_time);
            data[7:0]   = 8'($urandom);
            data[12:8]  = 5'($urandom_range(16));
            data[13]    = 1'($urandom);
            data[21:14] = 8'($urandom);
            data[29:22] = crc8(data[21:0]);
            corrupt[sent] = $urandom_range(7) == 0;
            flip = 22 + $urandom_range(7);
            if (corrupt[sent])
                data[flip] = !data[flip];
            sent_data[sent]  = data;
            sent_start[sent] = $realtime;
            required[sent]   = !link_reset && $realtime - release_time >= 16 * link_period && !corrupt[sent];
            after_release[sent] = $realtime - release_time;
            received[sent]   = 0;
            for (int g = 0; g < 10; g++) begin
                line = 0;
                #(bit_time);
                for (int k = 0; k < 3; k++) begin
                    line = data[3 * g + k];
                    #(bit_time);
                end
            end
            line = 1;
            sent++;
        end
    end

    // RECEIVER CHECKS
    // A message is decoded as its last bit is sampled. Nothing is decoded
    // in reset or in the first cycle after it.
    bit first_cycle = 0;
    int decoded = 0;
    int found;

    always @(posedge link_clock) begin
        if (link_reset && credit_valid)
            fail("credit_valid in link reset");
        if (first_cycle && credit_valid)
            fail("credit_valid in the first cycle after the link reset");
        first_cycle <= chain == 2'b10;

        if (credit_valid) begin
            decoded++;
            // The last bit is sampled a third of the way in, so the message
            // on the line may not have ended yet.
            found = -1;
            for (int m = sent; m >= 0 && m >= sent - 1 && found < 0; m--)
                if ($realtime - (sent_start[m] + 40 * bit_time) < 10 * link_period
                    && $realtime - (sent_start[m] + 40 * bit_time) > -bit_time)
                    found = m;
            if (found < 0)
                fail($sformatf("message decoded with none ending just before (ack %h free %0d)", credit_ack, credit_free));
            else if ({credit_epoch, credit_resend, credit_free, credit_ack} != sent_data[found][21:0])
                fail($sformatf("message %0d decoded as %h, sent %h", found,
                               {credit_epoch, credit_resend, credit_free, credit_ack}, sent_data[found][21:0]));
            else
                received[found]++;
        end
    end

    // SEQUENCE
    // Resets of random length land at random points of the line, in the
    // middle of messages and in the gaps between them.
    int required_count;
    int received_count;

    initial begin
        #(30 * link_period + 1.3ns);
        reset_request = 0;
        for (int e = 0; e < events; e++) begin
            #($urandom_range(6000, 1500) * 1ns + $urandom_range(999) * 1ps);
            reset_request = 1;
            #($urandom_range(1000, 1) * 1ns + $urandom_range(999) * 1ps);
            reset_request = 0;
        end
        #(5us);

        required_count = 0;
        received_count = 0;
        foreach (reset_times[r])
            for (int m = 0; m < sent; m++)
                if (reset_times[r] > sent_start[m] && reset_times[r] < sent_start[m] + 40 * bit_time + 8 * link_period)
                    required[m] = 0;
        for (int m = 0; m < sent - 2; m++) begin
            if (received[m] > 1)
                fail($sformatf("message %0d decoded %0d times", m, received[m]));
            if (corrupt[m] && received[m] != 0)
                fail($sformatf("message %0d with a bad CRC-8 decoded", m));
            if (required[m]) begin
                required_count++;
                if (received[m] != 1)
                    fail($sformatf("message %0d, sent %0.1f ns after a release, never decoded",
                                   m, after_release[m]));
            end
            received_count += received[m];
        end
        $display("%s: %0d resets; link period %0.3f ns, bit time %0.4f ns; %0d messages sent, %0d required, %0d decoded; %0d failures",
                 name, events, link_period, bit_time, sent, required_count, received_count, failures);
        if (failures != 0)
            $fatal(1, "FAILED %s", name);
        $display("PASS %s", name);
        $finish;
    end

endmodule
