// Behavioral 18-kbit block RAM in the widths that synthesis uses: 1 to 18 bits a port,
// or 36 bits with port A writing and port B reading.
module DP16KD #(
    parameter DATA_WIDTH_A        = 18,
    parameter DATA_WIDTH_B        = 18,
    parameter REGMODE_A           = "NOREG",
    parameter REGMODE_B           = "NOREG",
    parameter RESETMODE           = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter WRITEMODE_A         = "NORMAL",
    parameter WRITEMODE_B         = "NORMAL",
    parameter CSDECODE_A          = "0b000",
    parameter CSDECODE_B          = "0b000",
    parameter CLKAMUX             = "CLKA",
    parameter CLKBMUX             = "CLKB",
    parameter GSR                 = "ENABLED",
    parameter INIT_DATA           = "STATIC",
    parameter INITVAL_00          = 320'h0,
    parameter INITVAL_01          = 320'h0,
    parameter INITVAL_02          = 320'h0,
    parameter INITVAL_03          = 320'h0,
    parameter INITVAL_04          = 320'h0,
    parameter INITVAL_05          = 320'h0,
    parameter INITVAL_06          = 320'h0,
    parameter INITVAL_07          = 320'h0,
    parameter INITVAL_08          = 320'h0,
    parameter INITVAL_09          = 320'h0,
    parameter INITVAL_0A          = 320'h0,
    parameter INITVAL_0B          = 320'h0,
    parameter INITVAL_0C          = 320'h0,
    parameter INITVAL_0D          = 320'h0,
    parameter INITVAL_0E          = 320'h0,
    parameter INITVAL_0F          = 320'h0,
    parameter INITVAL_10          = 320'h0,
    parameter INITVAL_11          = 320'h0,
    parameter INITVAL_12          = 320'h0,
    parameter INITVAL_13          = 320'h0,
    parameter INITVAL_14          = 320'h0,
    parameter INITVAL_15          = 320'h0,
    parameter INITVAL_16          = 320'h0,
    parameter INITVAL_17          = 320'h0,
    parameter INITVAL_18          = 320'h0,
    parameter INITVAL_19          = 320'h0,
    parameter INITVAL_1A          = 320'h0,
    parameter INITVAL_1B          = 320'h0,
    parameter INITVAL_1C          = 320'h0,
    parameter INITVAL_1D          = 320'h0,
    parameter INITVAL_1E          = 320'h0,
    parameter INITVAL_1F          = 320'h0,
    parameter INITVAL_20          = 320'h0,
    parameter INITVAL_21          = 320'h0,
    parameter INITVAL_22          = 320'h0,
    parameter INITVAL_23          = 320'h0,
    parameter INITVAL_24          = 320'h0,
    parameter INITVAL_25          = 320'h0,
    parameter INITVAL_26          = 320'h0,
    parameter INITVAL_27          = 320'h0,
    parameter INITVAL_28          = 320'h0,
    parameter INITVAL_29          = 320'h0,
    parameter INITVAL_2A          = 320'h0,
    parameter INITVAL_2B          = 320'h0,
    parameter INITVAL_2C          = 320'h0,
    parameter INITVAL_2D          = 320'h0,
    parameter INITVAL_2E          = 320'h0,
    parameter INITVAL_2F          = 320'h0,
    parameter INITVAL_30          = 320'h0,
    parameter INITVAL_31          = 320'h0,
    parameter INITVAL_32          = 320'h0,
    parameter INITVAL_33          = 320'h0,
    parameter INITVAL_34          = 320'h0,
    parameter INITVAL_35          = 320'h0,
    parameter INITVAL_36          = 320'h0,
    parameter INITVAL_37          = 320'h0,
    parameter INITVAL_38          = 320'h0,
    parameter INITVAL_39          = 320'h0,
    parameter INITVAL_3A          = 320'h0,
    parameter INITVAL_3B          = 320'h0,
    parameter INITVAL_3C          = 320'h0,
    parameter INITVAL_3D          = 320'h0,
    parameter INITVAL_3E          = 320'h0,
    parameter INITVAL_3F          = 320'h0
) (
    input  logic ADA13,
    input  logic ADA12,
    input  logic ADA11,
    input  logic ADA10,
    input  logic ADA9,
    input  logic ADA8,
    input  logic ADA7,
    input  logic ADA6,
    input  logic ADA5,
    input  logic ADA4,
    input  logic ADA3,
    input  logic ADA2,
    input  logic ADA1,
    input  logic ADA0,
    input  logic DIA17,
    input  logic DIA16,
    input  logic DIA15,
    input  logic DIA14,
    input  logic DIA13,
    input  logic DIA12,
    input  logic DIA11,
    input  logic DIA10,
    input  logic DIA9,
    input  logic DIA8,
    input  logic DIA7,
    input  logic DIA6,
    input  logic DIA5,
    input  logic DIA4,
    input  logic DIA3,
    input  logic DIA2,
    input  logic DIA1,
    input  logic DIA0,
    input  logic CEA,
    input  logic OCEA,
    input  logic CLKA,
    input  logic WEA,
    input  logic RSTA,
    input  logic CSA2,
    input  logic CSA1,
    input  logic CSA0,
    input  logic ADB13,
    input  logic ADB12,
    input  logic ADB11,
    input  logic ADB10,
    input  logic ADB9,
    input  logic ADB8,
    input  logic ADB7,
    input  logic ADB6,
    input  logic ADB5,
    input  logic ADB4,
    input  logic ADB3,
    input  logic ADB2,
    input  logic ADB1,
    input  logic ADB0,
    input  logic DIB17,
    input  logic DIB16,
    input  logic DIB15,
    input  logic DIB14,
    input  logic DIB13,
    input  logic DIB12,
    input  logic DIB11,
    input  logic DIB10,
    input  logic DIB9,
    input  logic DIB8,
    input  logic DIB7,
    input  logic DIB6,
    input  logic DIB5,
    input  logic DIB4,
    input  logic DIB3,
    input  logic DIB2,
    input  logic DIB1,
    input  logic DIB0,
    input  logic CEB,
    input  logic OCEB,
    input  logic CLKB,
    input  logic WEB,
    input  logic RSTB,
    input  logic CSB2,
    input  logic CSB1,
    input  logic CSB0,
    output logic DOA17,
    output logic DOA16,
    output logic DOA15,
    output logic DOA14,
    output logic DOA13,
    output logic DOA12,
    output logic DOA11,
    output logic DOA10,
    output logic DOA9,
    output logic DOA8,
    output logic DOA7,
    output logic DOA6,
    output logic DOA5,
    output logic DOA4,
    output logic DOA3,
    output logic DOA2,
    output logic DOA1,
    output logic DOA0,
    output logic DOB17,
    output logic DOB16,
    output logic DOB15,
    output logic DOB14,
    output logic DOB13,
    output logic DOB12,
    output logic DOB11,
    output logic DOB10,
    output logic DOB9,
    output logic DOB8,
    output logic DOB7,
    output logic DOB6,
    output logic DOB5,
    output logic DOB4,
    output logic DOB3,
    output logic DOB2,
    output logic DOB1,
    output logic DOB0
);

    // SETTINGS
    integer width;
    bit     output_register_a;
    bit     output_register_b;
    bit     clock_a_inverted;
    bit     clock_b_inverted;
    bit     reset_async;
    logic [2:0] select_a;
    logic [2:0] select_b;
    string  write_mode_a;
    string  write_mode_b;

    function automatic logic [2:0] decode(input string setting);
        logic [2:0] value;
        value = '0;
        for (int i = 0; i < 3; i++)
            value[2 - i] = setting.getc(2 + i) == "1";
        return value;
    endfunction

    initial begin
        string text;
        width = DATA_WIDTH_A;
        if (DATA_WIDTH_A != DATA_WIDTH_B)
            $fatal(1, "DP16KD model: port widths %0d and %0d differ", DATA_WIDTH_A, DATA_WIDTH_B);
        text = REGMODE_A;
        output_register_a = text == "OUTREG";
        text = REGMODE_B;
        output_register_b = text == "OUTREG";
        if (DATA_WIDTH_B == 36 && output_register_a != output_register_b)
            $fatal(1, "DP16KD model: the 36-bit mode needs the same REGMODE on both ports");
        text = CLKAMUX;
        clock_a_inverted = text == "INV";
        text = CLKBMUX;
        clock_b_inverted = text == "INV";
        text = RESETMODE;
        reset_async = text == "ASYNC";
        select_a = decode(CSDECODE_A);
        select_b = decode(CSDECODE_B);
        write_mode_a = WRITEMODE_A;
        write_mode_b = WRITEMODE_B;
    end

    // STORAGE
    // 1,024 words of 18 bits, two 9-bit bytes each, as the initial values give them.
    logic [17:0] words [1024];

    initial begin
        logic [319:0] slices [64];

        slices[0] = INITVAL_00;
        slices[1] = INITVAL_01;
        slices[2] = INITVAL_02;
        slices[3] = INITVAL_03;
        slices[4] = INITVAL_04;
        slices[5] = INITVAL_05;
        slices[6] = INITVAL_06;
        slices[7] = INITVAL_07;
        slices[8] = INITVAL_08;
        slices[9] = INITVAL_09;
        slices[10] = INITVAL_0A;
        slices[11] = INITVAL_0B;
        slices[12] = INITVAL_0C;
        slices[13] = INITVAL_0D;
        slices[14] = INITVAL_0E;
        slices[15] = INITVAL_0F;
        slices[16] = INITVAL_10;
        slices[17] = INITVAL_11;
        slices[18] = INITVAL_12;
        slices[19] = INITVAL_13;
        slices[20] = INITVAL_14;
        slices[21] = INITVAL_15;
        slices[22] = INITVAL_16;
        slices[23] = INITVAL_17;
        slices[24] = INITVAL_18;
        slices[25] = INITVAL_19;
        slices[26] = INITVAL_1A;
        slices[27] = INITVAL_1B;
        slices[28] = INITVAL_1C;
        slices[29] = INITVAL_1D;
        slices[30] = INITVAL_1E;
        slices[31] = INITVAL_1F;
        slices[32] = INITVAL_20;
        slices[33] = INITVAL_21;
        slices[34] = INITVAL_22;
        slices[35] = INITVAL_23;
        slices[36] = INITVAL_24;
        slices[37] = INITVAL_25;
        slices[38] = INITVAL_26;
        slices[39] = INITVAL_27;
        slices[40] = INITVAL_28;
        slices[41] = INITVAL_29;
        slices[42] = INITVAL_2A;
        slices[43] = INITVAL_2B;
        slices[44] = INITVAL_2C;
        slices[45] = INITVAL_2D;
        slices[46] = INITVAL_2E;
        slices[47] = INITVAL_2F;
        slices[48] = INITVAL_30;
        slices[49] = INITVAL_31;
        slices[50] = INITVAL_32;
        slices[51] = INITVAL_33;
        slices[52] = INITVAL_34;
        slices[53] = INITVAL_35;
        slices[54] = INITVAL_36;
        slices[55] = INITVAL_37;
        slices[56] = INITVAL_38;
        slices[57] = INITVAL_39;
        slices[58] = INITVAL_3A;
        slices[59] = INITVAL_3B;
        slices[60] = INITVAL_3C;
        slices[61] = INITVAL_3D;
        slices[62] = INITVAL_3E;
        slices[63] = INITVAL_3F;
        for (int k = 0; k < 64; k++)
            for (int i = 0; i < 16; i++)
                words[16 * k + i] = slices[k][20 * i +: 18];
    end

    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [17:0] data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [2:0]  chip_a    = {CSA2, CSA1, CSA0};
    wire [2:0]  chip_b    = {CSB2, CSB1, CSB0};
    logic [17:0] out_a = '0;
    logic [17:0] out_b = '0;
    logic [17:0] out_wide = '0;      // low half of a 36-bit read, from port B
    bit          wide_read_mode;
    bit          read_before_write_a;
    bit          read_before_write_b;
    bit          write_through_a;
    bit          write_through_b;

    initial begin
        wide_read_mode = DATA_WIDTH_B == 36;
    end

    always @* begin
        read_before_write_a = write_mode_a == "READBEFOREWRITE";
        read_before_write_b = write_mode_b == "READBEFOREWRITE";
        write_through_a = write_mode_a == "WRITETHROUGH";
        write_through_b = write_mode_b == "WRITETHROUGH";
    end


    // Bit position of a narrow word within the 18-bit words: the data
    // bits of each 9-bit byte come first, its ninth bit is parity.
    function automatic int narrow_bit(input int index, input int bits);
        int per_byte;
        per_byte = 8 / bits;
        return 9 * ((index / per_byte) % 2) + bits * (index % per_byte);
    endfunction

    function automatic int narrow_word(input int index, input int bits);
        return index / (2 * (8 / bits));
    endfunction

    function automatic logic [17:0] read_port(input logic [13:0] address);
        logic [17:0] value;
        value = '0;
        case (width)
            18: value = words[address[13:4]];
            9:  value[8:0] = words[address[13:4]][9 * address[3] +: 9];
            default: begin
                int index;
                index = address >> $clog2(width);
                for (int b = 0; b < width; b++)
                    value[b] = words[narrow_word(index, width)][narrow_bit(index, width) + b];
            end
        endcase
        return value;
    endfunction

    function automatic void write_port(input logic [13:0] address, input logic [17:0] data);
        case (width)
            18: begin
                if (address[0])
                    words[address[13:4]][8:0] = data[8:0];
                if (address[1])
                    words[address[13:4]][17:9] = data[17:9];
            end
            9:  words[address[13:4]][9 * address[3] +: 9] = data[8:0];
            default: begin
                int index;
                index = address >> $clog2(width);
                for (int b = 0; b < width; b++)
                    words[narrow_word(index, width)][narrow_bit(index, width) + b] = data[b];
            end
        endcase
    endfunction

    // PORT A
    // In the 36-bit mode port A only writes, with its byte enables on
    // address bits 3 to 0, and port B reads both halves.
    wire clock_a = CLKA ^ clock_a_inverted;
    wire clock_b = CLKB ^ clock_b_inverted;

    // Resets are taken as asynchronous in both reset modes.
    always @(posedge clock_a or posedge RSTA) begin
        if (RSTA)
            out_a <= '0;
        else if (CEA && chip_a == select_a) begin
            if (width == 36) begin
                if (WEA)
                    for (int b = 0; b < 4; b++)
                        if (address_a[b])
                            words[2 * address_a[13:5] + b / 2][9 * (b % 2) +: 9] =
                                b < 2 ? data_a[9 * b +: 9] : data_b[9 * (b - 2) +: 9];
            end else begin
                if (!WEA || read_before_write_a)
                    out_a <= read_port(address_a);
                if (WEA) begin
                    write_port(address_a, data_a);
                    if (write_through_a)
                        out_a <= read_port(address_a);
                end
            end
        end
    end

    // PORT B
    always @(posedge clock_b or posedge RSTB) begin
        if (RSTB) begin
            out_b <= '0;
            out_wide <= '0;
        end else if (CEB && chip_b == select_b) begin
            if (width == 36) begin
                out_wide <= words[2 * address_b[13:5]];
                out_b <= words[2 * address_b[13:5] + 1];
            end else begin
                if (!WEB || read_before_write_b)
                    out_b <= read_port(address_b);
                if (WEB) begin
                    write_port(address_b, data_b);
                    if (write_through_b)
                        out_b <= read_port(address_b);
                end
            end
        end
    end

    // OUTPUT REGISTERS (REGMODE OUTREG), enabled by OCE; in the 36-bit mode
    // both halves belong to port B.
    logic [17:0] held_a = '0;
    logic [17:0] held_b = '0;
    logic [17:0] held_wide = '0;

    always @(posedge clock_a or posedge RSTA)
        if (RSTA)
            held_a <= '0;
        else if (OCEA)
            held_a <= out_a;

    always @(posedge clock_b or posedge RSTB)
        if (RSTB) begin
            held_b    <= '0;
            held_wide <= '0;
        end else if (OCEB) begin
            held_b    <= out_b;
            held_wide <= out_wide;
        end

    wire [17:0] shown_a    = output_register_a ? held_a : out_a;
    wire [17:0] shown_b    = output_register_b ? held_b : out_b;
    wire [17:0] shown_wide = output_register_b ? held_wide : out_wide;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = wide_read_mode ? shown_wide : shown_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = shown_b;

endmodule
