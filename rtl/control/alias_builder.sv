// Alias tables of two clusters at once: one classified while the other is paired.
module alias_builder (
    input  logic        clock,
    input  logic        reset,

    // CLASSIFICATION
    output logic        classify_ready,     // the next stack set is free
    input  logic        begin_cluster,      // empties the next stack set
    input  logic [5:0]  begin_index,
    input  logic        freq_valid,         // symbol 0 first, up to the last one coded
    input  logic [9:0]  freq,
    input  logic        pair_start,         // classification over, symbols above are zero

    // PAIRING
    output logic        pair_busy,          // a stack set is waiting or being paired

    output logic        entry_valid,
    output logic [5:0]  entry_cluster,
    output logic [5:0]  entry_bucket,
    output logic [35:0] entry_data
);

    // STACK SETS
    // Each set has an underfull, an overfull and a full stack in LUT memory,
    // addressed by set and depth. Classification writes one set while pairing
    // reads the other, so the memories need one write port and one read port.
    // Below the top an entry's cutoff still equals its frequency.
    logic [8:0]  under_memory [128];        // index, frequency
    logic [15:0] over_memory  [128];        // index, frequency
    logic [5:0]  full_memory  [128];        // index

    logic        class_set;
    logic [6:0]  symbol;
    logic [6:0]  class_under;
    logic [6:0]  class_over;
    logic [6:0]  class_full;

    logic [1:0]  set_busy;
    logic [6:0]  set_under [2];
    logic [6:0]  set_over  [2];
    logic [6:0]  set_full  [2];
    logic [5:0]  set_under_top [2];         // memory addresses of the tops
    logic [5:0]  set_over_top  [2];
    logic [5:0]  set_full_top  [2];
    logic [6:0]  set_run   [2];             // first zero symbol past the classified ones
    logic [5:0]  set_index [2];

    assign classify_ready = !set_busy[class_set];
    assign pair_busy      = set_busy != 2'b00;

    // CLASSIFICATION
    always_ff @(posedge clock) begin
        if (freq_valid) begin
            if (freq > 10'd8)
                over_memory[{class_set, class_over[5:0]}] <= {symbol[5:0], freq};
            else if (freq < 10'd8)
                under_memory[{class_set, class_under[5:0]}] <= {symbol[5:0], freq[2:0]};
            else
                full_memory[{class_set, class_full[5:0]}] <= symbol[5:0];
        end
    end

    // PAIRING REGISTERS
    typedef enum logic {PAIR_LOAD, PAIR_RUN} pair_t;

    pair_t      pair_state;
    logic       pair_set;

    logic       under_valid;                // underfull top present
    logic [5:0] under_top;
    logic [2:0] under_top_cutoff;
    logic [9:0] under_top_freq;
    logic [6:0] under_depth;                // memory entries below the top
    logic [5:0] under_address;              // the highest of them
    logic [6:0] run_left;                   // zero symbols below the top, above the memory
    logic [5:0] run_next;

    logic       over_valid;
    logic [5:0] over_top;
    logic [9:0] over_top_cutoff;
    logic [9:0] over_top_freq;
    logic [6:0] over_depth;
    logic [5:0] over_address;

    logic [6:0] full_depth;
    logic [5:0] full_address;
    logic       full_pending;               // bucket of o left exactly full
    logic [5:0] full_index;
    logic [9:0] full_freq;
    logic [5:0] entry_count;                // buckets written from this set

    // MEMORY READS
    // The load cycle reads the tops of the set's stacks, later cycles the
    // entry below each working top. Every read address comes straight from a
    // register, because the read feeds the pairing step's top registers.
    logic [5:0]  under_read;
    logic [5:0]  over_read;
    logic [8:0]  under_word;
    logic [15:0] over_word;
    logic [5:0]  full_word;

    always_comb begin
        under_read = (pair_state == PAIR_LOAD) ? set_under_top[pair_set] : under_address;
        over_read  = (pair_state == PAIR_LOAD) ? set_over_top[pair_set] : over_address;
        under_word = under_memory[{pair_set, under_read}];
        over_word  = over_memory[{pair_set, over_read}];
        full_word  = full_memory[{pair_set, full_address}];
    end

    // PAIRING STEP
    logic [9:0] new_cutoff;
    logic [8:0] right_offset;
    logic [8:0] own_field;

    always_comb begin
        new_cutoff   = over_top_cutoff + 10'(under_top_cutoff) - 10'd8;
        right_offset = new_cutoff[8:0] - 9'(under_top_cutoff);
        own_field    = (under_top_freq == 10'd0) ? 9'd0 : 9'(under_top_freq - 10'd1);
    end

    wire step = !full_pending && over_valid && under_valid;
    wire bucket_write = full_pending || step || full_depth != 7'd0;

    // CLASSIFICATION AND PAIRING
    always_ff @(posedge clock) begin
        if (reset) begin
            class_set    <= 1'b0;
            symbol       <= '0;
            set_busy     <= '0;
            pair_state   <= PAIR_LOAD;
            pair_set     <= 1'b0;
            full_pending <= 1'b0;
            entry_valid  <= 1'b0;
        end else begin
            entry_valid <= 1'b0;

            // classification
            if (begin_cluster) begin
                class_under <= '0;
                class_over  <= '0;
                class_full  <= '0;
                symbol      <= '0;
                set_index[class_set] <= begin_index;
            end else if (freq_valid) begin
                symbol <= symbol + 7'd1;
                if (freq > 10'd8)
                    class_over <= class_over + 7'd1;
                else if (freq < 10'd8)
                    class_under <= class_under + 7'd1;
                else
                    class_full <= class_full + 7'd1;
            end else if (pair_start) begin
                set_busy[class_set]  <= 1'b1;
                set_under[class_set] <= class_under;
                set_over[class_set]  <= class_over;
                set_full[class_set]  <= class_full;
                set_under_top[class_set] <= 6'(class_under - 7'd1);
                set_over_top[class_set]  <= 6'(class_over - 7'd1);
                set_full_top[class_set]  <= 6'(class_full - 7'd1);
                set_run[class_set]   <= symbol;
                class_set            <= !class_set;
            end

            // pairing
            case (pair_state)
                // The zero symbols past the classified ones were pushed last,
                // so the highest of them is the first underfull top.
                PAIR_LOAD: if (set_busy[pair_set]) begin
                    entry_cluster <= set_index[pair_set];
                    if (set_run[pair_set] != 7'd64) begin
                        under_valid      <= 1'b1;
                        under_top        <= 6'd63;
                        under_top_cutoff <= 3'd0;
                        under_top_freq   <= 10'd0;
                        run_left         <= 7'd63 - set_run[pair_set];
                        run_next         <= 6'd62;
                        under_depth      <= set_under[pair_set];
                        under_address    <= set_under_top[pair_set];
                    end else begin
                        under_valid      <= set_under[pair_set] != 7'd0;
                        under_top        <= under_word[8:3];
                        under_top_cutoff <= under_word[2:0];
                        under_top_freq   <= 10'(under_word[2:0]);
                        run_left         <= '0;
                        under_depth      <= set_under[pair_set] - 7'(set_under[pair_set] != 7'd0);
                        under_address    <= set_under_top[pair_set] - 6'd1;
                    end
                    over_valid      <= set_over[pair_set] != 7'd0;
                    over_top        <= over_word[15:10];
                    over_top_cutoff <= over_word[9:0];
                    over_top_freq   <= over_word[9:0];
                    over_depth      <= set_over[pair_set] - 7'(set_over[pair_set] != 7'd0);
                    over_address    <= set_over_top[pair_set] - 6'd1;
                    full_depth      <= set_full[pair_set];
                    full_address    <= set_full_top[pair_set];
                    entry_count     <= '0;
                    full_pending    <= 1'b0;
                    pair_state      <= PAIR_RUN;
                end

                PAIR_RUN: begin
                    // The set is released with its 64th bucket, so the next set
                    // loads in the cycle after it and not one cycle later.
                    if (bucket_write) begin
                        entry_count <= entry_count + 6'd1;
                        if (entry_count == 6'd63) begin
                            set_busy[pair_set] <= 1'b0;
                            pair_set           <= !pair_set;
                            pair_state         <= PAIR_LOAD;
                        end
                    end

                    if (full_pending) begin
                        full_pending <= 1'b0;
                        entry_valid  <= 1'b1;
                        entry_bucket <= full_index;
                        entry_data   <= {9'(full_freq - 10'd1), 9'(full_freq - 10'd1), 9'd0, full_index, 3'd0};
                    end else if (step) begin
                        entry_valid  <= 1'b1;
                        entry_bucket <= under_top;
                        entry_data   <= {9'(over_top_freq - 10'd1), own_field, right_offset, over_top, under_top_cutoff};

                        if (new_cutoff < 10'd8) begin
                            under_top        <= over_top;
                            under_top_cutoff <= new_cutoff[2:0];
                            under_top_freq   <= over_top_freq;
                        end else if (run_left != 7'd0) begin
                            under_top        <= run_next;
                            under_top_cutoff <= 3'd0;
                            under_top_freq   <= 10'd0;
                            run_left         <= run_left - 7'd1;
                            run_next         <= run_next - 6'd1;
                        end else begin
                            under_valid      <= under_depth != 7'd0;
                            under_depth      <= under_depth - 7'(under_depth != 7'd0);
                            under_address    <= under_address - 6'd1;
                            under_top        <= under_word[8:3];
                            under_top_cutoff <= under_word[2:0];
                            under_top_freq   <= 10'(under_word[2:0]);
                        end

                        if (new_cutoff > 10'd8) begin
                            over_top_cutoff <= new_cutoff;
                        end else begin
                            over_valid      <= over_depth != 7'd0;
                            over_depth      <= over_depth - 7'(over_depth != 7'd0);
                            over_address    <= over_address - 6'd1;
                            over_top        <= over_word[15:10];
                            over_top_cutoff <= over_word[9:0];
                            over_top_freq   <= over_word[9:0];
                        end

                        if (new_cutoff == 10'd8) begin
                            full_pending <= 1'b1;
                            full_index   <= over_top;
                            full_freq    <= over_top_freq;
                        end
                    end else if (full_depth != 7'd0) begin
                        full_depth   <= full_depth - 7'd1;
                        full_address <= full_address - 6'd1;
                        entry_valid  <= 1'b1;
                        entry_bucket <= full_word;
                        entry_data   <= {9'd7, 9'd7, 9'd0, full_word, 3'd0};
                    end else begin
                        // Pairing also ends with one stack left over, which only a
                        // bad sum can cause, so a rejected distribution never hangs it.
                        set_busy[pair_set] <= 1'b0;
                        pair_set           <= !pair_set;
                        pair_state         <= PAIR_LOAD;
                    end
                end

                default: pair_state <= PAIR_LOAD;
            endcase
        end
    end

endmodule
