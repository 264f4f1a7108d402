// SPI NOR flash of 16 MB (assumed size) with a golden region that must never be written.
module spi_flash #(
    parameter int      SIZE          = 16 * 1024 * 1024,
    parameter int      GOLDEN_END    = 32'h40_0000,
    parameter real     PROGRAM_TIME_NS = 20000.0,   // shortened for simulation
    parameter real     ERASE_TIME_NS   = 100000.0   // shortened for simulation
) (
    input  logic clock,
    input  logic cs_n,
    input  logic mosi,
    input  logic wp_n,
    output logic miso
);

    logic [7:0] memory [SIZE];
    logic       write_enable;
    logic       busy;
    int         errors;
    int         golden_writes;
    int         programs;
    int         erases;
    int         reads;
    int         busy_commands;      // commands other than a status read while busy, ignored

    initial begin
        for (int i = 0; i < SIZE; i++)
            memory[i] = i < GOLDEN_END ? 8'(i * 7 + 3) : 8'hFF;
        write_enable = 0;
        busy = 0;
        errors = 0;
        golden_writes = 0;
        programs = 0;
        erases = 0;
        reads = 0;
        busy_commands = 0;
        miso = 1'b0;
    end

    function automatic void fail(input string message);
        errors++;
        $display("ERROR spi_flash: %s at %0t", message, $realtime);
    endfunction

    // SERIAL SHIFT
    logic [7:0]  shift_in;
    int          bit_count;
    logic [7:0]  command;
    logic [23:0] address;
    logic [7:0]  page [256];
    int          page_bytes;
    logic [7:0]  shift_out;
    bit          ignored;

    always @(negedge cs_n) begin
        bit_count = 0;
        command = 8'h00;
        page_bytes = 0;
        ignored = 0;
    end

    always @(posedge clock) begin
        if (!cs_n) begin
            shift_in = {shift_in[6:0], mosi};
            bit_count++;
            if (bit_count % 8 == 0)
                take_byte(bit_count / 8 - 1, shift_in);
        end
    end

    // Mode 0: the flash changes miso only after a falling clock edge, so the
    // master's rising edge and its register behind it see a stable bit.
    always @(negedge clock)
        if (!cs_n) begin
            miso <= shift_out[7];
            shift_out = {shift_out[6:0], 1'b0};
        end

    function automatic void take_byte(input int index, input logic [7:0] value);
        // A part that programs or erases ignores every command but a status
        // read and leaves its output high, so the master reads ones.
        if (index == 0 && busy && value != 8'h05) begin
            command = value;
            ignored = 1;
            busy_commands++;
            $display("spi_flash: command %02x ignored while busy at %0t", command, $realtime);
        end
        if (ignored)
            shift_out = 8'hFF;
        else if (index == 0) begin
            command = value;
            case (command)
                8'h06: write_enable = 1;
                8'h04: write_enable = 0;
                8'h05: shift_out = {6'b0, write_enable, busy};
                8'h03, 8'h02, 8'hD8: ;
                default: fail($sformatf("unknown command %02x", command));
            endcase
        end else if (index <= 3 && (command == 8'h03 || command == 8'h02 || command == 8'hD8)) begin
            address = {address[15:0], value};
            if (index == 3 && command == 8'h03) begin
                shift_out = memory[address];
                reads++;
            end
        end else if (command == 8'h05)
            shift_out = {6'b0, write_enable, busy};
        else if (command == 8'h03) begin
            address++;
            shift_out = memory[address];
        end else if (command == 8'h02) begin
            if (page_bytes < 256)
                page[page_bytes] = value;
            page_bytes++;
        end
    endfunction

    always @(posedge cs_n) begin
        if (ignored)
            ;
        else if (command == 8'h02 && bit_count >= 32) begin
            if (!write_enable)
                fail("page program without write enable");
            else begin
                check_address("page program");
                for (int i = 0; i < page_bytes && i < 256; i++)
                    if (address >= GOLDEN_END) begin
                        int where;
                        where = {address[23:8], 8'(address[7:0] + i)};
                        memory[where] &= page[i];
                    end
                programs++;
                start_busy(PROGRAM_TIME_NS * 1ns);
            end
        end else if (command == 8'hD8 && bit_count >= 32) begin
            if (!write_enable)
                fail("block erase without write enable");
            else begin
                check_address("block erase");
                if (address >= GOLDEN_END)
                    for (int i = 0; i < 65536; i++)
                        memory[{address[23:16], 16'(i)}] = 8'hFF;
                erases++;
                start_busy(ERASE_TIME_NS * 1ns);
            end
        end
        // A read may stop at any bit, as when a bridge-domain reset cuts the
        // window's status polling.
        if (bit_count % 8 != 0 && !ignored && command != 8'h03 && command != 8'h05)
            fail($sformatf("command %02x ended after %0d bits", command, bit_count));
    end

    function automatic void check_address(input string what);
        if (address < GOLDEN_END) begin
            golden_writes++;
            fail($sformatf("%s at 0x%06x in the golden region", what, address));
        end
        if (!wp_n)
            fail("write protect low");
    endfunction

    task automatic start_busy(input realtime duration);
        busy = 1;
        write_enable = 0;
        fork
            begin
                #(duration);
                busy = 0;
            end
        join_none
    endtask

    final
        $display("spi_flash: %0d reads, %0d programs, %0d erases, %0d golden-region writes, %0d commands ignored while busy, %0d errors",
                 reads, programs, erases, golden_writes, busy_commands, errors);

endmodule
