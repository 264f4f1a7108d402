// Testbench of the field upgrade: the upgrade slot written through the flash window, reboot and fallback.
module tb_boot;

    // REGISTERS
    localparam logic [11:0] IDENT         = 12'h000;
    localparam logic [11:0] VERSION       = 12'h001;
    localparam logic [11:0] KEY           = 12'h003;
    localparam logic [11:0] FLASH_ADDRESS = 12'h030;
    localparam logic [11:0] FLASH_COMMAND = 12'h031;
    localparam logic [11:0] REBOOT        = 12'h032;
    localparam logic [11:0] FLASH_BUFFER  = 12'h100;
    localparam logic [31:0] KEY_WORD      = 32'h4B45_593A;

    // FLASH MAP
    localparam int          GOLDEN_START  = 32'h00_0000;
    localparam int          UPGRADE_START = 32'h40_0000;
    localparam logic [31:0] IDCODE        = 32'h4111_3043;     // LFE5U-85F
    localparam logic [31:0] OTHER_IDCODE  = 32'h4111_2043;     // LFE5U-45F

    // BOARD
    logic board_clock = 1'b0;
    wire  program_n;

    pullup (program_n);

    initial forever #20ns board_clock = !board_clock;

    // Host side of the bridge. The card's outputs come from the build that is
    // configured, and stay idle while none is.
    logic        bridge_clk;
    wire  [31:0] bridge_data;
    wire  [3:0]  bridge_be;
    logic        bridge_rxf_n;
    logic        bridge_txe_n;
    logic        bridge_rd_n;
    logic        bridge_wr_n;
    logic        bridge_oe_n;
    logic        bridge_siwu_n;
    logic        bridge_reset_n;
    wire         bridge_wakeup_n;
    logic        flash_clock;
    logic        flash_cs_n;
    logic        flash_mosi;
    logic        flash_wp_n;
    logic        flash_miso;

    bridge_host host (
        .clock(bridge_clk), .data(bridge_data), .byte_enable(bridge_be), .rxf_n(bridge_rxf_n),
        .txe_n(bridge_txe_n), .rd_n(bridge_rd_n), .wr_n(bridge_wr_n), .oe_n(bridge_oe_n),
        .siwu_n(bridge_siwu_n), .reset_n(bridge_reset_n), .wakeup_n(bridge_wakeup_n)
    );

    spi_flash flash (
        .clock(flash_clock), .cs_n(flash_cs_n), .mosi(flash_mosi), .wp_n(flash_wp_n), .miso(flash_miso)
    );

    // BUILDS
    // One instance of each build. Only the configured one leaves reset and
    // reaches the pins, as if the device had loaded its image. The SDRAM and
    // link pins are left open, because the flash window needs neither.
    typedef enum int {NONE, GOLDEN, UPGRADE} build_t;

    build_t running = NONE;
    logic   golden_reset_n = 1'b0;
    logic   upgrade_reset_n = 1'b0;

    typedef struct packed {
        logic rd_n;
        logic wr_n;
        logic oe_n;
        logic siwu_n;
        logic reset_n;
        logic wakeup_n;
        logic cs_n;
        logic mosi;
        logic wp_n;
    } pins_t;

    localparam pins_t IDLE = '{rd_n: 1, wr_n: 1, oe_n: 1, siwu_n: 1, reset_n: 1, wakeup_n: 1, cs_n: 1, mosi: 0,
                               wp_n: 1};

    pins_t golden_pins;
    pins_t upgrade_pins;
    pins_t pins;

    diskos_top #(.UPGRADE_SLOT(1'b0)) golden (
        .board_clock, .board_reset_n(golden_reset_n), .program_n, .led(), .link_data_p(), .link_clock_p(),
        .link_framing_p(), .credit_p(1'b0), .sdram_clk(), .sdram_cke(), .sdram_cs_n(), .sdram_ras_n(),
        .sdram_cas_n(), .sdram_we_n(), .sdram_ba(), .sdram_a(), .sdram_dqm(), .sdram_dq(),
        .bridge_clk, .bridge_data, .bridge_be, .bridge_rxf_n, .bridge_txe_n,
        .bridge_rd_n(golden_pins.rd_n), .bridge_wr_n(golden_pins.wr_n), .bridge_oe_n(golden_pins.oe_n),
        .bridge_siwu_n(golden_pins.siwu_n), .bridge_reset_n(golden_pins.reset_n),
        .bridge_wakeup_n(golden_pins.wakeup_n), .flash_cs_n(golden_pins.cs_n), .flash_mosi(golden_pins.mosi),
        .flash_wp_n(golden_pins.wp_n), .flash_miso
    );

    diskos_top #(.UPGRADE_SLOT(1'b1)) upgrade (
        .board_clock, .board_reset_n(upgrade_reset_n), .program_n, .led(), .link_data_p(), .link_clock_p(),
        .link_framing_p(), .credit_p(1'b0), .sdram_clk(), .sdram_cke(), .sdram_cs_n(), .sdram_ras_n(),
        .sdram_cas_n(), .sdram_we_n(), .sdram_ba(), .sdram_a(), .sdram_dqm(), .sdram_dq(),
        .bridge_clk, .bridge_data, .bridge_be, .bridge_rxf_n, .bridge_txe_n,
        .bridge_rd_n(upgrade_pins.rd_n), .bridge_wr_n(upgrade_pins.wr_n), .bridge_oe_n(upgrade_pins.oe_n),
        .bridge_siwu_n(upgrade_pins.siwu_n), .bridge_reset_n(upgrade_pins.reset_n),
        .bridge_wakeup_n(upgrade_pins.wakeup_n), .flash_cs_n(upgrade_pins.cs_n), .flash_mosi(upgrade_pins.mosi),
        .flash_wp_n(upgrade_pins.wp_n), .flash_miso
    );

    assign pins = running == GOLDEN ? golden_pins : running == UPGRADE ? upgrade_pins : IDLE;
    assign {bridge_rd_n, bridge_wr_n, bridge_oe_n, bridge_siwu_n, bridge_reset_n} =
           {pins.rd_n, pins.wr_n, pins.oe_n, pins.siwu_n, pins.reset_n};
    assign bridge_wakeup_n = pins.wakeup_n;
    assign {flash_cs_n, flash_mosi, flash_wp_n} = {pins.cs_n, pins.mosi, pins.wp_n};
    assign flash_clock = running == GOLDEN ? golden.flash_clock_out.MCLK
                       : running == UPGRADE ? upgrade.flash_clock_out.MCLK : 1'b0;

    // BOOKKEEPING
    // +fault=no_fallback boots whatever the upgrade slot holds, to show the
    // fallback checks failing.
    int    failures = 0;
    int    fallbacks = 0;
    string fault;

    initial
        if (!$value$plusargs("fault=%s", fault))
            fault = "";

    function automatic void fail(input string message);
        failures++;
        $display("ERROR tb_boot: %s at %0t", message, $realtime);
    endfunction

    // BITSTREAMS
    // A short image in the ECP5 command format: preamble, CRC reset, IDCODE
    // check, control register 0 with multi-boot on, USERCODE with a CRC16
    // check and DONE. It stands for a whole bitstream, which would take some
    // 7,500 page programs through the window.
    function automatic logic [15:0] crc16(input logic [7:0] bytes [$]);
        logic [15:0] crc;
        crc = 16'h0000;
        foreach (bytes[i])
            for (int b = 7; b >= 0; b--) begin
                logic top;
                top = crc[15];
                crc = {crc[14:0], bytes[i][b]};
                if (top)
                    crc ^= 16'h8005;
            end
        for (int b = 0; b < 16; b++)
            crc = crc[15] ? {crc[14:0], 1'b0} ^ 16'h8005 : {crc[14:0], 1'b0};
        return crc;
    endfunction

    function automatic void make_bitstream(input logic [31:0] idcode, input logic [31:0] usercode,
                                           output logic [7:0] bytes [$]);
        logic [7:0] covered [$];
        logic [15:0] crc;
        covered = {8'hE2, 8'h00, 8'h00, 8'h00, idcode[31:24], idcode[23:16], idcode[15:8], idcode[7:0],
                   8'h22, 8'h00, 8'h00, 8'h00, 8'h40, 8'h10, 8'h00, 8'h00,
                   8'hC2, 8'h80, 8'h00, 8'h00, usercode[31:24], usercode[23:16], usercode[15:8], usercode[7:0]};
        crc = crc16(covered);
        bytes = {8'hFF, 8'h00, 8'hFF, 8'hFF, 8'hFF, 8'hBD, 8'hB3, 8'hFF, 8'hFF, 8'hFF, 8'hFF,
                 8'h3B, 8'h00, 8'h00, 8'h00};
        bytes = {bytes, covered, crc[15:8], crc[7:0], 8'h5E, 8'h00, 8'h00, 8'h00, 8'hFF, 8'hFF, 8'hFF, 8'hFF};
    endfunction

    // The configuration engine's checks of an image at a flash address.
    function automatic bit valid_image(input int start, output string reason);
        int position;
        int found;
        logic [7:0] covered [$];
        logic [31:0] idcode;
        bit crc_checked;
        found = -1;
        for (int i = 0; i < 4096 && found < 0; i++)
            if ({flash.memory[start + i], flash.memory[start + i + 1], flash.memory[start + i + 2],
                 flash.memory[start + i + 3]} == 32'hFFFF_BDB3)
                found = i;
        if (found < 0) begin
            reason = "no preamble";
            return 0;
        end
        position = start + found + 4;
        idcode = '0;
        crc_checked = 0;
        while (position < start + 4096) begin
            logic [7:0] command;
            command = flash.memory[position];
            case (command)
                8'hFF: begin
                    covered.push_back(command);
                    position++;
                end
                8'h3B: begin
                    covered.delete();
                    position += 4;
                end
                8'hE2, 8'h22: begin
                    for (int i = 0; i < 8; i++)
                        covered.push_back(flash.memory[position + i]);
                    if (command == 8'hE2)
                        idcode = {flash.memory[position + 4], flash.memory[position + 5], flash.memory[position + 6],
                                  flash.memory[position + 7]};
                    position += 8;
                end
                8'hC2: begin
                    for (int i = 0; i < 8; i++)
                        covered.push_back(flash.memory[position + i]);
                    if (flash.memory[position + 1][7]) begin
                        if (crc16(covered) != {flash.memory[position + 8], flash.memory[position + 9]}) begin
                            reason = "CRC error";
                            return 0;
                        end
                        crc_checked = 1;
                        covered.delete();
                        position += 2;
                    end
                    position += 8;
                end
                8'h5E: begin
                    if (idcode != IDCODE) begin
                        reason = $sformatf("IDCODE %08x", idcode);
                        return 0;
                    end
                    if (!crc_checked) begin
                        reason = "no CRC check";
                        return 0;
                    end
                    reason = "";
                    return 1;
                end
                default: begin
                    reason = $sformatf("command %02x", command);
                    return 0;
                end
            endcase
        end
        reason = "no DONE";
        return 0;
    endfunction

    // CONFIGURATION ENGINE
    // At power-up the device loads the golden image at the base. PROGRAMN
    // low clears it, and it then loads the image at the boot address of the
    // build that ran: the golden image's is the upgrade slot, the upgrade
    // image's the golden region. An image that fails the checks gives way to
    // the golden one. That fallback is the device's dual-boot behaviour and
    // is modelled here, not simulated.
    realtime configuration_time = 20us;

    task automatic configure(input int address);
        string reason;
        build_t chosen;
        #(configuration_time);
        if (valid_image(address, reason) || (fault == "no_fallback" && address == UPGRADE_START))
            chosen = address == UPGRADE_START ? UPGRADE : GOLDEN;
        else begin
            $display("tb_boot: image at %06x rejected (%s), the golden image boots", address, reason);
            fallbacks++;
            if (!valid_image(GOLDEN_START, reason))
                fail($sformatf("golden image rejected (%s)", reason));
            chosen = GOLDEN;
        end
        if (chosen == UPGRADE)
            $display("tb_boot: upgrade image configured at %0t", $realtime);
        else
            $display("tb_boot: golden image configured at %0t", $realtime);
        running = chosen;
        #1us;
        if (chosen == GOLDEN)
            golden_reset_n = 1'b1;
        else
            upgrade_reset_n = 1'b1;
    endtask

    initial begin
        logic [7:0] image [$];
        #1ns;
        make_bitstream(IDCODE, 32'h0, image);
        foreach (image[i])
            flash.memory[GOLDEN_START + i] = image[i];
        configure(GOLDEN_START);
    end

    always @(negedge program_n) begin
        build_t from;
        from = running;
        running = NONE;
        golden_reset_n = 1'b0;
        upgrade_reset_n = 1'b0;
        wait (program_n);
        configure(from == GOLDEN ? UPGRADE_START : GOLDEN_START);
    end

    // HOST ACCESS
    task automatic write_protected(input logic [11:0] address, input logic [31:0] value);
        host.register_write(KEY, KEY_WORD);
        host.register_write(address, value);
    endtask

    task automatic flash_command(input logic [31:0] address, input int command);
        logic [31:0] status;
        realtime start;
        host.register_write(FLASH_ADDRESS, address);
        write_protected(FLASH_COMMAND, command);
        host.wait_sent();
        start = $realtime;
        do begin
            #5us;
            host.register_read(FLASH_COMMAND, status);
        end while (status[0] && $realtime - start < 2ms);
        if (status[2:0] != 3'b000)
            fail($sformatf("flash command %0d at %06x ends with status %03b", command, address, status[2:0]));
    endtask

    // Erases the slot's first sector, programs the image one page at a time
    // and reads each page back.
    task automatic write_slot(input logic [7:0] image [$]);
        flash_command(UPGRADE_START, 3);
        for (int page = 0; page * 256 < image.size(); page++) begin
            logic [31:0] words [64];
            logic [31:0] value;
            foreach (words[w])
                for (int b = 0; b < 4; b++)
                    words[w][8 * b +: 8] = page * 256 + 4 * w + b < image.size() ? image[page * 256 + 4 * w + b]
                                                                                  : 8'hFF;
            foreach (words[w])
                host.register_write(FLASH_BUFFER + 12'(w), words[w]);
            flash_command(UPGRADE_START + page * 256, 2);
            flash_command(UPGRADE_START + page * 256, 1);
            foreach (words[w]) begin
                host.register_read(FLASH_BUFFER + 12'(w), value);
                if (value != words[w]) begin
                    fail($sformatf("upgrade slot page %0d word %0d reads %08x, %08x written", page, w, value,
                                   words[w]));
                    break;
                end
            end
        end
    endtask

    // Waits for the next image to run and reads VERSION bit 16 from it.
    task automatic reboot_and_expect(input bit upgrade_slot, input string what);
        logic [31:0] value;
        write_protected(REBOOT, 32'd1);
        host.wait_sent();
        wait (running == NONE);
        wait (golden_reset_n || upgrade_reset_n);
        #20us;
        host.forget_replies();
        host.register_read(IDENT, value);
        if (value != 32'h534E_4144)
            fail($sformatf("%s: IDENT reads %08x", what, value));
        host.register_read(VERSION, value);
        $display("tb_boot: %s: VERSION %08x", what, value);
        if (value[16] != upgrade_slot)
            fail($sformatf("%s: VERSION bit 16 is %0d, expected %0d", what, value[16], upgrade_slot));
    endtask

    // TEST
    initial begin
        logic [7:0] image [$];
        logic [31:0] value;
        host.read_stall_percent = 10;
        host.write_stall_percent = 10;

        wait (golden_reset_n);
        #20us;
        host.register_read(VERSION, value);
        $display("tb_boot: power-up: VERSION %08x", value);
        if (value[16])
            fail("power-up: VERSION bit 16 set in the golden image");

        // A good upgrade image boots, and its own reboot returns to golden.
        make_bitstream(IDCODE, 32'h1, image);
        write_slot(image);
        reboot_and_expect(1, "good upgrade image");
        reboot_and_expect(0, "reboot from the upgrade image");

        // Bad images leave the golden one to boot.
        image[30] ^= 8'h04;
        write_slot(image);
        reboot_and_expect(0, "upgrade image with a flipped bit");
        make_bitstream(OTHER_IDCODE, 32'h1, image);
        write_slot(image);
        reboot_and_expect(0, "upgrade image for another device");
        flash_command(UPGRADE_START, 3);
        reboot_and_expect(0, "erased upgrade slot");
        if (fallbacks != 3)
            fail($sformatf("%0d fallbacks to the golden image, expected 3", fallbacks));

        if (flash.busy_commands != 0)
            fail($sformatf("%0d flash commands other than a status read reached the part while it was busy",
                           flash.busy_commands));
        failures += host.errors + flash.errors;
        if (failures == 0)
            $display("PASS tb_boot boot");
        else
            $display("FAIL tb_boot boot: %0d errors", failures);
        $finish;
    end

    initial begin
        #20ms;
        fail("no end after 20 ms");
        $display("FAIL tb_boot boot: %0d errors", failures);
        $finish;
    end

endmodule
