// SPI NOR flash model for the flash window, flagging any change to the golden region.
module flash_model #(
    parameter int PROGRAM_US = 20,
    parameter int ERASE_US   = 200
) (
    input  logic clock,     // SPI clock at the flash pin
    input  logic cs_n,
    input  logic mosi,
    output logic miso,
    output int   errors,
    output int   programs,
    output int   erases
);

    localparam int UPGRADE_BASE = 24'h400000;
    localparam int UPGRADE_END  = 24'h800000;

    logic [7:0] memory [int];

    logic        write_enable = 0;
    logic        busy = 0;
    int          bit_count;
    logic [7:0]  shift;
    logic [7:0]  command;
    logic [23:0] address;
    logic [7:0]  out_byte;
    int          byte_count;
    logic        ignored;       // command other than a status read while busy

    initial begin
        errors   = 0;
        programs = 0;
        erases   = 0;
        miso     = 1'b0;
    end

    task automatic fail(input string message);
        errors++;
        $display("flash_model: %t: %s", $time, message);
    endtask

    function automatic logic [7:0] read_byte(input logic [23:0] where);
        return memory.exists(int'(where)) ? memory[int'(where)] : 8'hFF;
    endfunction

    always @(negedge cs_n) begin
        bit_count  = 0;
        byte_count = 0;
        ignored    = 0;
    end

    // A command ends when cs_n rises
    always @(posedge cs_n) begin
        if (!ignored && byte_count >= 4 && command == 8'h02) begin
            write_enable = 0;
            busy = 1;
            #(PROGRAM_US * 1us);
            busy = 0;
        end else if (!ignored && byte_count == 4 && command == 8'hD8) begin
            write_enable = 0;
            busy = 1;
            #(ERASE_US * 1us);
            busy = 0;
        end
    end

    always @(posedge clock) begin
        if (!cs_n) begin
            shift = {shift[6:0], mosi};
            bit_count++;
            if (bit_count % 8 == 0) begin
                // A part that programs or erases ignores every command
                // but a status read, as an SPI NOR part does.
                if (byte_count == 0) begin
                    command = shift;
                    ignored = busy && shift != 8'h05;
                    if (ignored)
                        fail($sformatf("command %h while busy", shift));
                    else case (shift)
                        8'h06: write_enable = 1;
                        8'h05, 8'h03, 8'h02, 8'hD8: ;
                        default: fail($sformatf("unknown command %h", shift));
                    endcase
                end else if (!ignored && byte_count <= 3) begin
                    address = {address[15:0], shift};
                    if (byte_count == 3 && command == 8'hD8) begin
                        if (!write_enable)
                            fail("erase without write enable");
                        if (address < UPGRADE_BASE || address >= UPGRADE_END)
                            fail($sformatf("erase at %h outside the upgrade slot", address));
                        for (int i = 0; i < 65536; i++)
                            memory.delete(int'({address[23:16], 16'd0}) + i);
                        erases++;
                    end
                end else if (!ignored && command == 8'h02) begin
                    logic [23:0] where;
                    where = {address[23:8], 8'(address[7:0] + (byte_count - 4))};
                    if (!write_enable)
                        fail("program without write enable");
                    if (where < UPGRADE_BASE || where >= UPGRADE_END)
                        fail($sformatf("program at %h outside the upgrade slot", where));
                    memory[int'(where)] = read_byte(where) & shift;
                    if (byte_count == 4)
                        programs++;
                end
                byte_count++;
            end
        end
    end

    // Output changes after the falling clock edge
    always @(negedge clock) begin
        if (!cs_n) begin
            if (bit_count % 8 == 0) begin
                if (ignored)
                    out_byte = 8'hFF;
                else if (command == 8'h05 && byte_count >= 1)
                    out_byte = {6'd0, write_enable, busy};
                else if (command == 8'h03 && byte_count >= 4)
                    out_byte = read_byte(address + 24'(byte_count - 4));
                else
                    out_byte = 8'h00;
            end
            #8 miso = out_byte[7 - (bit_count % 8)];
        end
    end

endmodule
