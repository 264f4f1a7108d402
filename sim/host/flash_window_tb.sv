// Self-checking testbench of the flash window against a part that is still busy when a command arrives.
`timescale 1ns/1ps

module flash_window_tb;

    // The give-up time is cut to 4,096 poll cycles (about 42 us), so that a
    // 100 us erase outlasts it and a 20 us program does not.
    localparam int POLL_LIMIT_LOG2 = 12;

    logic clock = 0;
    logic reset = 1;

    always #5.0 clock = ~clock;

    // WINDOW
    logic        command_valid = 0;
    logic [1:0]  command_operation = 0;
    logic [23:0] command_address = 0;
    logic        busy, timed_out;
    logic [5:0]  buffer_address = 0;
    logic        buffer_write = 0;
    logic [31:0] buffer_write_data = 0;
    logic [31:0] buffer_read_data;
    logic        flash_clock, flash_cs_n, flash_mosi, flash_miso;

    host_flash #(.POLL_LIMIT_LOG2(POLL_LIMIT_LOG2)) window (
        .clock(clock),
        .reset(reset),
        .command_valid(command_valid),
        .command_operation(command_operation),
        .command_address(command_address),
        .busy(busy),
        .timed_out(timed_out),
        .buffer_address(buffer_address),
        .buffer_write(buffer_write),
        .buffer_write_data(buffer_write_data),
        .buffer_read_data(buffer_read_data),
        .flash_clock(flash_clock),
        .flash_cs_n(flash_cs_n),
        .flash_mosi(flash_mosi),
        .flash_miso(flash_miso)
    );

    // PINS AND PART
    // One register on every flash signal, as in the top level
    logic pin_clock = 0, pin_cs_n = 1, pin_mosi = 0;
    logic pin_miso;
    int   flash_errors, flash_programs, flash_erases;

    always @(posedge clock) begin
        pin_clock  <= flash_clock;
        pin_cs_n   <= flash_cs_n;
        pin_mosi   <= flash_mosi;
        flash_miso <= pin_miso;
    end

    flash_model #(.PROGRAM_US(20), .ERASE_US(100)) flash (
        .clock(pin_clock),
        .cs_n(pin_cs_n),
        .mosi(pin_mosi),
        .miso(pin_miso),
        .errors(flash_errors),
        .programs(flash_programs),
        .erases(flash_erases)
    );

    // CHECKS
    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("%t: ERROR %s", $time, message);
    endtask

    function automatic logic [31:0] pattern(input int page, input int index);
        return 32'(page) * 32'h01000193 ^ 32'(index) * 32'h9E3779B1;
    endfunction

    // Inputs change 1 ns after an edge
    task automatic command(input int operation, input logic [23:0] address);
        @(posedge clock) #1;
        command_valid     = 1;
        command_operation = 2'(operation);
        command_address   = address;
        @(posedge clock) #1;
        command_valid = 0;
        @(posedge clock);
    endtask

    task automatic finish_command(input string what, input bit expect_timeout);
        while (busy) @(posedge clock);
        if (timed_out !== expect_timeout)
            fail($sformatf("%s: timeout flag %b, expected %b", what, timed_out, expect_timeout));
    endtask

    task automatic fill(input int page);
        for (int i = 0; i < 64; i++) begin
            @(posedge clock) #1;
            buffer_write      = 1;
            buffer_address    = 6'(i);
            buffer_write_data = pattern(page, i);
        end
        @(posedge clock) #1;
        buffer_write = 0;
    endtask

    task automatic expect_buffer(input string what, input int page, input bit erased);
        logic [31:0] expected;
        int wrong;
        wrong = 0;
        for (int i = 0; i < 64; i++) begin
            @(posedge clock) #1;
            buffer_address = 6'(i);
            repeat (3) @(posedge clock);
            expected = erased ? 32'hFFFFFFFF : pattern(page, i);
            if (buffer_read_data !== expected) begin
                if (wrong == 0)
                    fail($sformatf("%s: word %0d reads %h, expected %h", what, i, buffer_read_data, expected));
                wrong++;
            end
        end
    endtask

    task automatic expect_part_errors(input string what, input int expected);
        if (flash.errors != expected)
            fail($sformatf("%s: the flash model found %0d errors, expected %0d", what, flash.errors, expected));
    endtask

    // SEQUENCE
    initial begin
        repeat (4) @(posedge clock) #1;
        reset = 0;
        repeat (4) @(posedge clock);

        // An erase that outlasts the give-up time ends with the timeout flag,
        // and so does a read issued at once, which must never reach the part
        command(3, 24'h400000);
        finish_command("erase past the give-up time", 1);
        command(1, 24'h400000);
        finish_command("read while the part still erases", 1);
        expect_part_errors("read while the part still erases", 0);
        $display("%t: give-up done", $time);

        // Once the part is idle the same read goes through
        wait (!flash.busy);
        command(1, 24'h400000);
        finish_command("read after the erase", 0);
        expect_buffer("read after the erase", 0, 1);

        // Program and read back
        fill(5);
        command(2, 24'h400100);
        finish_command("program", 0);
        fill(0);
        command(1, 24'h400100);
        finish_command("read back", 0);
        expect_buffer("read back", 5, 0);
        $display("%t: program done", $time);

        // A reset cuts a program 5 us in, and the read that follows waits
        // for the part to finish it
        fill(6);
        command(2, 24'h400200);
        wait (flash.busy);
        #(5us);
        @(posedge clock) #1;
        reset = 1;
        repeat (3) @(posedge clock) #1;
        reset = 0;
        @(posedge clock);
        command(1, 24'h400100);
        finish_command("read after a cut program", 0);
        expect_buffer("read after a cut program", 5, 0);
        expect_part_errors("read after a cut program", 0);
        command(1, 24'h400200);
        finish_command("read of the cut program's page", 0);
        expect_buffer("read of the cut program's page", 6, 0);
        $display("%t: cut program done", $time);

        expect_part_errors("end", 0);
        if (flash.programs != 2 || flash.erases != 1)
            fail($sformatf("the part saw %0d programs and %0d erases, expected 2 and 1", flash.programs, flash.erases));
        if (errors == 0)
            $display("PASS flash_window_tb");
        else
            $fatal(1, "FAIL flash_window_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #5ms;
        $fatal(1, "FAIL flash_window_tb: watchdog");
    end

endmodule
