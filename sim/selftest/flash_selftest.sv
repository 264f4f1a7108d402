// Directed test of the flash model: commands work and golden-region writes are reported.
module flash_selftest;

    logic clock = 1'b0;
    logic cs_n = 1'b1;
    logic mosi = 1'b0;
    logic miso;
    int   failures = 0;

    spi_flash #(.PROGRAM_TIME_NS(2000.0), .ERASE_TIME_NS(5000.0)) flash (.clock, .cs_n, .mosi, .wp_n(1'b1), .miso);

    // MODE 0 MASTER
    task automatic transfer(input logic [7:0] bytes_out [$], input int bytes_in, output logic [7:0] received [$]);
        cs_n = 1'b0;
        #40ns;
        received.delete();
        for (int i = 0; i < bytes_out.size() + bytes_in; i++) begin
            logic [7:0] value;
            logic [7:0] shifted;
            value = i < bytes_out.size() ? bytes_out[i] : 8'h00;
            for (int b = 7; b >= 0; b--) begin
                mosi = value[b];
                #40ns;
                clock = 1'b1;
                shifted[b] = miso;
                #40ns;
                clock = 1'b0;
            end
            if (i >= bytes_out.size())
                received.push_back(shifted);
        end
        #40ns;
        cs_n = 1'b1;
        #80ns;
    endtask

    task automatic wait_idle();
        logic [7:0] status [$];
        do
            transfer('{8'h05}, 1, status);
        while (status[0][0]);
    endtask

    logic [7:0] data [$];

    initial begin
        transfer('{8'h03, 8'h00, 8'h00, 8'h10}, 4, data);
        if (data[0] != 8'(16 * 7 + 3) || data[3] != 8'(19 * 7 + 3)) begin
            $display("FAIL golden read %p", data);
            failures++;
        end else
            $display("ok   golden read");

        transfer('{8'h06}, 0, data);
        transfer('{8'hD8, 8'h42, 8'h00, 8'h00}, 0, data);

        // A read while the erase runs is ignored and counted.
        transfer('{8'h03, 8'h00, 8'h00, 8'h10}, 2, data);
        if (data[0] != 8'hFF || data[1] != 8'hFF || flash.busy_commands != 1 || flash.errors != 0) begin
            $display("FAIL read while busy %p, %0d commands ignored", data, flash.busy_commands);
            failures++;
        end else
            $display("ok   read while busy ignored and counted");
        wait_idle();
        transfer('{8'h06}, 0, data);
        transfer('{8'h02, 8'h42, 8'h01, 8'h00, 8'hA5, 8'h5A, 8'h3C}, 0, data);
        wait_idle();
        transfer('{8'h03, 8'h42, 8'h01, 8'h00}, 4, data);
        if (data[0] != 8'hA5 || data[1] != 8'h5A || data[2] != 8'h3C || data[3] != 8'hFF) begin
            $display("FAIL upgrade slot read back %p", data);
            failures++;
        end else
            $display("ok   erase, program and read back");

        transfer('{8'h06}, 0, data);
        transfer('{8'hD8, 8'h10, 8'h00, 8'h00}, 0, data);
        wait_idle();
        if (flash.golden_writes != 1 || flash.errors != 1) begin
            $display("FAIL golden-region erase not reported");
            failures++;
        end else
            $display("ok   golden-region erase reported");

        $display("flash_selftest: %0d failures", failures);
        if (failures != 0)
            $fatal(1, "flash_selftest failed");
        $finish;
    end

endmodule
