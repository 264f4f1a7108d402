// Image list, table banks and slot assignment of the four engines.
module control_scheduler #(
    parameter logic UPGRADE_SLOT = 1'b0
) (
    input  logic        clock,
    input  logic        reset,
    input  logic        enable,             // engine abort handshake over
    input  logic        discard,            // engine abort handshake in progress
    input  logic        abort_request,      // memory abort, synchronized
    output logic        abort_ack,
    output logic        clear,

    // COMPLETE IMAGES
    input  logic        complete_valid,
    output logic        complete_ready,
    input  logic [63:0] complete_data,

    // PARSE JOBS
    output logic        parse_valid,
    input  logic        parse_ready,
    output logic [2:0]  parse_tag,
    output logic [24:0] parse_base,
    output logic [22:0] parse_length,

    input  logic        parsed_valid,
    input  logic [2:0]  parsed_tag,
    input  logic [3:0]  parsed_code,
    input  logic [14:0] parsed_width,
    input  logic [1:0]  parsed_planes,
    input  logic [5:0]  parsed_clusters,
    input  logic        parsed_profile,
    input  logic        parsed_lz77,
    input  logic [13:0] parsed_section,
    input  logic [15:0] parsed_segments,

    // STAGING
    input  logic        stage_valid,
    input  logic [2:0]  stage_tag,
    input  logic [5:0]  stage_slot,
    input  logic [64:0] stage_entry,

    output logic        refill_valid,
    input  logic        refill_ready,
    output logic [2:0]  refill_tag,
    output logic [5:0]  refill_slot,
    output logic [17:0] refill_length,      // bytes minus one
    output logic [24:0] refill_address,
    output logic        parse_hold,         // parse reads wait for a first load

    // TABLE BUILDER
    output logic        build_valid,
    input  logic        build_ready,
    output logic [2:0]  build_tag,
    output logic [24:0] build_base,
    output logic [13:0] build_section,
    output logic [1:0]  build_planes,
    output logic [5:0]  build_clusters,
    output logic        build_profile,
    output logic        build_lz77,
    output logic [3:0]  build_link,
    output logic [3:0]  build_bank,         // bank of each engine
    output logic [3:0]  build_mask,
    input  logic        built_valid,
    input  logic [3:0]  built_code,
    output logic        forget_valid,
    output logic [2:0]  forget_tag,

    // ASSIGNMENT ISSUE
    output logic        issue_valid,
    input  logic        issue_fire,
    output logic [1:0]  issue_engine,
    output logic [2:0]  issue_slot,
    output logic        issue_bank,
    output logic [2:0]  issue_tag,
    output logic [15:0] issue_segment,
    output logic [6:0]  issue_gx,
    output logic [6:0]  issue_gy,
    output logic [1:0]  issue_plane,
    output logic [3:0]  issue_first_row,
    output logic [3:0]  issue_rows,
    output logic [3:0]  issue_columns,
    output logic [17:0] issue_size,
    output logic [63:0] issue_request,

    // ENGINES
    input  logic [3:0][5:0] slot_busy,
    input  logic [3:0]      done_valid,
    output logic [3:0]      done_ready,
    input  logic [3:0][2:0] done_slot,
    input  logic [3:0][3:0] done_code,

    // LINK ACKNOWLEDGEMENTS
    input  logic        acked_valid,
    input  logic        acked_fence,        // answer to fence_request
    input  logic [15:0] acked_segment,
    input  logic [3:0]  acked_image,
    input  logic        link_touch,         // link-domain reset seen rising
    input  logic [3:0]  output_pending,     // a finished frame waits in an engine's rings or mover
    output logic        fence_request,

    // STATUS AND RELEASE
    output logic        status_valid,
    input  logic        status_ready,
    output logic [35:0] status_data,
    output logic        release_valid,
    input  logic        release_ready,
    output logic [24:0] release_base
);

    localparam logic [3:0] EVENT_ABORTED = 4'd3;
    localparam logic [3:0] EVENT_OPENED  = 4'd4;
    localparam logic [3:0] EVENT_DONE    = 4'd5;

    localparam logic [3:0] NONE              = 4'd0;
    localparam logic [3:0] BAD_SEGMENT_TABLE = 4'd7;
    localparam logic [3:0] ABORTED           = 4'd14;

    typedef enum logic [2:0] {
        IMAGE_FREE, IMAGE_PARSING, IMAGE_SECTION_CHECK, IMAGE_READY, IMAGE_RETIRE
    } image_t;

    typedef enum logic [1:0] {BANK_FREE, BANK_LOADING, BANK_READY} bank_t;

    // IMAGE LIST
    image_t      image_state    [8];
    logic [24:0] image_base     [8];
    logic [15:0] image_host     [8];
    logic [3:0]  image_link     [8];
    logic [14:0] image_width    [8];
    logic [1:0]  image_planes   [8];
    logic [5:0]  image_clusters [8];
    logic        image_profile  [8];
    logic        image_lz77     [8];
    logic [13:0] image_section  [8];
    logic [15:0] image_segments [8];
    logic [15:0] image_mask     [8];
    logic [15:0] image_fetched  [8];        // table entries written to staging
    logic [15:0] image_handed   [8];        // segments assigned
    logic [15:0] image_ended    [8];        // segment ends taken
    logic [6:0]  image_staged   [8];        // entries in staging not yet assigned
    logic [15:0] image_acked    [8];        // acknowledged segment beats
    logic [7:0]  image_touched;             // in the list at a link-domain reset
    logic [7:0]  image_numbered;            // holds a link image number
    logic [7:0]  has_staged;

    logic [2:0]  next_tag;                  // oldest tag when in use

    // The link image number is not cleared by the engine-domain reset, so a
    // beat of a frame sent before that reset cannot match an image taken after.
    /* verilator lint_off PROCASSINIT */
    logic [3:0]  link_counter = 4'd0;
    /* verilator lint_on PROCASSINIT */
    logic        build_numbered;            // the load in progress took a number

    // BANKS AND SLOTS
    bank_t       bank_state  [4][2];
    logic [2:0]  bank_tag    [4][2];
    logic [3:0]  bank_active [4][2];       // segments of the bank held by the engine's slots, up to 12
    logic [5:0]  slot_held   [4];
    logic [2:0]  slot_tag    [4][6];
    logic        slot_bank   [4][6];
    logic [5:0]  slot_queued [4];           // the slot holds its next segment as well
    logic [2:0]  queued_tag  [4][6];
    logic        queued_bank [4][6];

    // DERIVED FLAGS
    logic [7:0] waiting;
    logic [7:0] held;
    logic [7:0] finished;
    logic [7:0] waiting_flag;               // registered copies for the scans
    logic [7:0] finished_flag;
    logic [7:0] unfetched_flag;
    logic [7:0] few_flag;                   // fewer than QUEUE_SEGMENTS segments, some not handed out
    logic [2:0] age [8];

    // Segments of an image with fewer than two a slot are not queued behind
    // busy slots. Most of them would wait there while other slots free, and
    // the image would keep its banks up to a segment time longer.
    localparam logic [15:0] QUEUE_SEGMENTS = 16'd48;

    always_comb begin
        for (int t = 0; t < 8; t++) begin
            waiting[t] = image_handed[t] != image_segments[t];
            held[t]    = 1'b0;
            for (int e = 0; e < 4; e++)
                for (int b = 0; b < 2; b++)
                    if (bank_state[e][b] != BANK_FREE && bank_tag[e][b] == 3'(t))
                        held[t] = 1'b1;
            finished[t] = image_state[t] == IMAGE_RETIRE
                || (image_state[t] == IMAGE_READY && !waiting[t]
                    && image_ended[t] == image_segments[t] && !held[t]
                    && (image_acked[t] >= image_segments[t] || image_touched[t]));
        end
    end

    // The scans read these one cycle late. A stale waiting flag can only start
    // a load that the bank release rule undoes, and a stale finished flag of a
    // tag freed in the cycle before is masked by the free state.
    always_ff @(posedge clock) begin
        for (int t = 0; t < 8; t++) begin
            age[t]            <= 3'(t) - next_tag;
            waiting_flag[t]   <= waiting[t];
            finished_flag[t]  <= finished[t];
            unfetched_flag[t] <= image_fetched[t] != image_segments[t];
            few_flag[t]       <= waiting[t] && image_segments[t] < QUEUE_SEGMENTS;
        end
    end

    // MEMORY ABORT SEQUENCE
    typedef enum logic [2:0] {
        ABORT_IDLE, ABORT_DRAIN, ABORT_LOOKUP, ABORT_REPORT, ABORT_CLEAR, ABORT_ACK
    } abort_t;

    abort_t     abort_state;
    logic [2:0] report_tag;
    logic       aborting;                   // abort_state is not idle, as a flop of its own

    logic       any_held;

    always_comb begin
        any_held = 1'b0;
        for (int e = 0; e < 4; e++)
            any_held = any_held || slot_held[e] != 6'd0;
    end


    assign clear    = aborting;
    assign abort_ack = abort_state == ABORT_ACK;

    // STAGING MEMORY
    // Entry: offset 64:42, size minus one 41:24, gx 23:17, gy 16:10, plane 9:8,
    // first row 7:4, rows minus one 3:0. Tag t owns words 64 t to 64 t + 63.
    logic [64:0] staging [512];
    logic [8:0]  staging_address;
    logic [64:0] staging_data;
    logic [64:0] staging_held;              // block RAM output register

    always_ff @(posedge clock) begin
        if (stage_valid)
            staging[{stage_tag, stage_slot}] <= stage_entry;
        staging_data <= staging[staging_address];
        staging_held <= staging_data;
    end

    // ASSIGNMENT PICK
    typedef enum logic [2:0] {
        ASSIGN_PICK, ASSIGN_ADDRESS, ASSIGN_READ, ASSIGN_HOLD, ASSIGN_COMPOSE, ASSIGN_ISSUE
    } assign_t;

    assign_t    assign_state;
    logic [1:0] pick_engine;
    logic       pick_found;
    logic [2:0] pick_slot;
    logic       pick_bank;
    logic [2:0] pick_tag;

    // SLOT CHOICE
    // Each engine's slot is chosen a cycle ahead from registers: the lowest
    // free slot, or else the lowest slot with no next segment while no
    // engine has a free slot and a bank to use. The pick moves to another
    // engine after every issue, so the choice it reads for an engine is
    // never older than that engine's last issue.
    //
    // The choice is kept for each bank: a slot with a current record is not
    // chosen for a bank that holds a small image with segments left. The
    // pick reads the entry of the bank it takes, so a small image in the
    // engine's other bank does not bar an older large image. A bank's entry
    // follows its tag from the start of its load, so it is right when the
    // bank turns ready, and falls at most a cycle late.
    //
    // Which bank holds the older image is registered too. A bank's tag only
    // changes when its load starts, and the order of two tags in use does
    // not change as later images take tags, so the register is exact in
    // every cycle that both banks are ready.
    logic [2:0] choice_slot  [4];
    logic [1:0] choice_ok    [4];           // the choice may take bank b's image
    logic [3:0] older_bank;                 // bank 1 holds the older image
    logic [3:0] free_usable;                // an engine has a free slot and a bank to use

    always_ff @(posedge clock) begin
        for (int e = 0; e < 4; e++) begin
            logic [5:0] free_slots;
            logic [5:0] open_slots;
            logic       usable_bank;
            logic       found;

            free_slots  = ~(slot_held[e] | slot_busy[e]);
            open_slots  = slot_held[e] & ~slot_queued[e];
            usable_bank = (bank_state[e][0] == BANK_READY && has_staged[bank_tag[e][0]])
                       || (bank_state[e][1] == BANK_READY && has_staged[bank_tag[e][1]]);
            found       = !reset && (free_slots != 6'd0 || (open_slots != 6'd0 && free_usable == 4'd0));
            free_usable[e] <= free_slots != 6'd0 && usable_bank;
            older_bank[e]  <= age[bank_tag[e][1]] < age[bank_tag[e][0]];
            for (int b = 0; b < 2; b++)
                choice_ok[e][b] <= found && (free_slots != 6'd0
                    || !(bank_state[e][b] != BANK_FREE && few_flag[bank_tag[e][b]]));

            choice_slot[e] <= '0;
            for (int s = 5; s >= 0; s--)
                if (free_slots != 6'd0 ? free_slots[s] : open_slots[s])
                    choice_slot[e] <= 3'(s);
        end
    end

    always_comb begin
        logic       usable [2];

        pick_slot = choice_slot[pick_engine];

        for (int b = 0; b < 2; b++)
            usable[b] = bank_state[pick_engine][b] == BANK_READY && has_staged[bank_tag[pick_engine][b]];

        if (usable[0] && usable[1])
            pick_bank = older_bank[pick_engine];
        else
            pick_bank = usable[1];
        pick_tag   = bank_tag[pick_engine][pick_bank];
        pick_found = usable[pick_bank] && choice_ok[pick_engine][pick_bank];
    end

    logic [24:0] issue_base;
    logic [14:0] issue_width;
    logic [11:0] columns_left;              // block columns right of the group's left edge, less one

    always_comb begin
        columns_left = 12'((issue_width - 15'd1 - {staging_held[23:17], 7'd0}) >> 3);
    end

    // SEGMENT ENDS
    // Engines take turns at done_ready, one a cycle, so at most one end is
    // counted a cycle and a waiting end moves within four cycles. An end is
    // counted two cycles after its beat. Its slot stays held until then, so
    // the slot's record cannot change under it.
    //
    // The slot's tag is decoded into a one-hot image select as it is read, so
    // every image's end count and mask take their enable from a flop of their
    // own rather than from a shared tag that fans out to all eight.
    logic [1:0]  done_engine;
    logic        end_taken;
    logic        end_valid  [2];
    logic [1:0]  end_engine [2];
    logic [2:0]  end_slot   [2];
    logic [3:0]  end_code;
    logic [7:0]  end_count;                 // image whose end is counted
    logic [7:0]  end_mark;                  // the same, for ends with a code
    logic [15:0] end_bit;                   // mask bit of the end's code
    logic        end_bank;

    always_comb begin
        done_ready = 4'b0001 << done_engine;
        end_taken  = done_valid[done_engine];
    end

    always_ff @(posedge clock) begin
        logic [7:0] image_select;

        image_select = 8'd1 << slot_tag[end_engine[0]][end_slot[0]];
        if (reset) begin
            end_valid[0] <= 1'b0;
            end_valid[1] <= 1'b0;
            end_count    <= '0;
            end_mark     <= '0;
        end else begin
            end_valid[0]  <= end_taken;
            end_engine[0] <= done_engine;
            end_slot[0]   <= done_slot[done_engine];
            end_code      <= done_code[done_engine];
            end_valid[1]  <= end_valid[0];
            end_engine[1] <= end_engine[0];
            end_slot[1]   <= end_slot[0];
            end_count     <= end_valid[0] ? image_select : 8'd0;
            end_mark      <= (end_valid[0] && end_code != NONE) ? image_select : 8'd0;
            end_bit       <= 16'd1 << end_code;
            end_bank      <= slot_bank[end_engine[0]][end_slot[0]];
        end
    end

    // BUILD SEARCH
    logic [2:0] build_scan;
    logic [2:0] build_candidate;
    logic [3:0] load_mask;
    logic [3:0] load_bank;
    logic       load_now;
    logic       build_job_check;
    logic       load_blocked;               // an older load waits in this pass
    logic       issue_last;                 // the assignment under way hands out its image's last segment
    logic [2:0] last_since;                 // cycles left until the waiting flag shows it moved
    logic [2:0] last_tag;

    // The scan looks at one tag a cycle and decides a cycle later. Banks only
    // leave the free state through a job start, which the decision itself
    // makes, so a registered view can only miss a bank that freed meanwhile.
    // The image state is read again at the decision, because a check job that
    // ends in between retires its image.
    //
    // One load writes every engine that lacks the image and has a free bank,
    // each into its own free bank. A load waits until every engine that lacks
    // the image has a free bank, so that one decode of the section serves all
    // four, unless an engine with a free bank has run out of work.
    logic [2:0] scan_tag;
    logic       scan_check;
    logic       scan_load;
    logic       scan_now;
    logic [3:0] scan_bank;
    logic [3:0] scan_mask;
    logic [3:0] starving;

    always_comb begin
        logic       holds;
        logic [3:0] needs;

        build_candidate = next_tag + build_scan;
        for (int e = 0; e < 4; e++) begin
            holds    = 1'b0;
            starving[e] = 1'b1;
            for (int b = 0; b < 2; b++) begin
                if (bank_state[e][b] != BANK_FREE && bank_tag[e][b] == build_candidate)
                    holds = 1'b1;
                if (bank_state[e][b] == BANK_LOADING
                    || (bank_state[e][b] == BANK_READY && waiting_flag[bank_tag[e][b]]))
                    starving[e] = 1'b0;
            end
            load_mask[e] = !holds && (bank_state[e][0] == BANK_FREE || bank_state[e][1] == BANK_FREE);
            load_bank[e] = bank_state[e][0] != BANK_FREE;
            needs[e]     = !holds;
        end
        load_now = load_mask == needs || (load_mask & starving) != 4'd0;
    end

    // First loads go in age order, so link image numbers follow the intake
    // order of the images that pass. Images become ready in that order.
    logic number_blocked;                   // an older ready image has no number yet

    always_comb begin
        number_blocked = 1'b0;
        for (int t = 0; t < 8; t++)
            if (image_state[t] == IMAGE_READY && !image_numbered[t] && age[t] < age[build_candidate])
                number_blocked = 1'b1;
    end

    // PARSE HOLD
    // The parser's reads wait while a first load has the banks it needs and
    // only waits for the builder, usually for the fence on its number. Its
    // section read then goes ahead of the next image's segment-table read.
    // The held reads are of younger images, which the load never waits for.
    // The hold is kept a cycle past the start, because the builder raises
    // its read in the cycle that the hold would otherwise fall.
    logic [7:0] first_load;
    logic [3:0] free_bank;
    logic       load_due;
    logic       load_was;

    always_comb begin
        for (int t = 0; t < 8; t++)
            first_load[t] = image_state[t] == IMAGE_READY && !image_numbered[t] && waiting_flag[t];
        for (int e = 0; e < 4; e++)
            free_bank[e] = bank_state[e][0] == BANK_FREE || bank_state[e][1] == BANK_FREE;
        load_due = first_load != 8'd0 && (free_bank == 4'hf || (free_bank & starving) != 4'd0);
    end

    always_ff @(posedge clock) begin
        load_was   <= !reset && load_due;
        parse_hold <= !reset && (load_due || load_was);
    end

    // REFILL SEARCH
    typedef enum logic [2:0] {
        REFILL_SCAN, REFILL_LATCH, REFILL_COUNT, REFILL_ADDRESS, REFILL_SUM, REFILL_OFFER, REFILL_WAIT
    } refill_t;

    refill_t     refill_state;
    logic [2:0]  refill_scan;
    logic [2:0]  refill_candidate;
    logic [15:0] refill_first;
    logic [5:0]  refill_count;
    logic [24:0] refill_base;
    logic [23:0] refill_offset;             // table entry from the image base
    logic [14:0] refill_table;              // segment table from the image base
    logic [15:0] refill_target;
    logic [15:0] refill_segments;
    logic [15:0] refill_left;

    always_comb begin
        refill_candidate = next_tag + refill_scan;
        refill_left      = refill_segments - refill_first;
    end

    // RETIRE
    typedef enum logic [1:0] {RETIRE_SCAN, RETIRE_LOOKUP, RETIRE_EVENT, RETIRE_RELEASE} retire_t;

    retire_t    retire_state;
    logic [2:0] retire_scan;
    logic [2:0] retire_tag;
    wire  [2:0] retire_candidate = next_tag + retire_scan;

    assign build_link = image_numbered[build_tag] ? image_link[build_tag] : link_counter;

    // EVENT LOOKUP
    // The image behind a done or aborted event is read into registers a cycle
    // ahead of the event, so the status word comes from flops.
    logic [15:0] event_host;
    logic [15:0] event_mask;
    logic [24:0] event_base;
    logic        event_live;
    logic        event_touched;

    always_ff @(posedge clock) begin
        logic [2:0] event_tag;
        event_tag  = (abort_state == ABORT_LOOKUP || abort_state == ABORT_REPORT) ? report_tag : retire_tag;
        event_host <= image_host[event_tag];
        event_mask <= image_mask[event_tag];
        event_base <= image_base[event_tag];
        event_live <= image_state[event_tag] != IMAGE_FREE;
        event_touched <= image_touched[event_tag];
    end

    // ACKNOWLEDGEMENT MATCH
    // A beat is matched against the list in the cycle after it arrives and
    // counted a cycle later. Numbers are unique in the list, so at most one
    // bit is set. A beat counts only for a segment already handed out, since
    // segments go out in table order, and a beat that matches nothing is
    // dropped.
    logic [7:0] acked_match;

    always_ff @(posedge clock) begin
        for (int t = 0; t < 8; t++)
            acked_match[t] <= !reset && acked_valid && !acked_fence && image_state[t] != IMAGE_FREE
                && image_numbered[t] && image_link[t] == acked_image && acked_segment < image_handed[t];
    end

    // NUMBER FENCE
    // An image that leaves the list with beats still owed, through a touched
    // retire or a memory abort, can still have frames in the rings or the
    // replay buffer, so its number is fenced. An engine-domain reset fences
    // every number, because the list it clears is lost. A fenced number is
    // not handed out until the link has answered a fence request raised
    // after it was fenced. The request waits FENCE_HOLD cycles, which covers
    // a segment's end from its done signal to a finished frame in its ring.
    // It then waits until every engine's output_pending has been seen low
    // after the hold, so each such frame is in its frame FIFO, and a
    // further FENCE_SETTLE cycles, so its publication reaches the link ahead
    // of the request. The request stays low for FENCE_GUARD cycles after an
    // answer, so the link is idle again before the next one.
    localparam logic [6:0] FENCE_HOLD   = 7'd64;
    localparam logic [6:0] FENCE_SETTLE = 7'd8;
    localparam logic [6:0] FENCE_GUARD  = 7'd16;

    typedef enum logic [1:0] {FENCE_IDLE, FENCE_HOLDING, FENCE_WAITING, FENCE_GUARDING} fence_t;

    fence_t      fence_state;
    logic [15:0] number_fenced;
    logic [15:0] fence_taken;               // numbers that the request in flight covers
    logic [6:0]  fence_timer;
    logic [3:0]  pending_seen;              // output_pending, registered
    logic [3:0]  output_clear;              // engines seen with output_pending low after the hold
    logic        fence_settling;
    logic [7:0]  owes_beats;                // listed, numbered and short of beats, a cycle old
    logic        retired;                   // a tag was freed by its retire in the cycle before
    logic [2:0]  retired_tag;
    logic        cleared;                   // the memory abort cleared the list in the cycle before
    logic [15:0] fence_set;

    wire fence_answer = acked_valid && acked_fence && fence_state == FENCE_WAITING;

    // The fenced numbers are worked out from registers a cycle after the tag
    // leaves and applied a cycle later, which keeps the owed-beat compares out
    // of the path into number_fenced. The counter is at least eight numbers
    // away from any listed one, so none of them is handed out meanwhile.
    always_ff @(posedge clock) begin
        for (int t = 0; t < 8; t++)
            owes_beats[t] <= image_state[t] != IMAGE_FREE && image_numbered[t] && image_acked[t] < image_segments[t];
        retired     <= !reset && retire_state == RETIRE_RELEASE && release_valid && release_ready;
        retired_tag <= retire_tag;
        cleared     <= !reset && abort_state == ABORT_CLEAR && !status_valid;
        fence_set   <= '0;
        if (retired && owes_beats[retired_tag])
            fence_set[image_link[retired_tag]] <= 1'b1;
        if (cleared)
            for (int t = 0; t < 8; t++)
                if (owes_beats[t])
                    fence_set[image_link[t]] <= 1'b1;
    end

    always_ff @(posedge clock)
        pending_seen <= output_pending;

    always_ff @(posedge clock) begin
        if (reset) begin
            number_fenced  <= '1;
            fence_taken    <= '0;
            fence_timer    <= '0;
            fence_request  <= 1'b0;
            fence_state    <= FENCE_IDLE;
            output_clear   <= '0;
            fence_settling <= 1'b0;
        end else begin
            number_fenced <= (number_fenced & ~(fence_answer ? fence_taken : 16'd0)) | fence_set;
            output_clear  <= output_clear | ~pending_seen;
            case (fence_state)
                FENCE_IDLE: if (number_fenced != '0) begin
                    fence_taken    <= number_fenced;
                    fence_timer    <= FENCE_HOLD;
                    fence_state    <= FENCE_HOLDING;
                    output_clear   <= '0;
                    fence_settling <= 1'b0;
                end
                // Marks taken during the hold are dropped, because an end
                // entry still in a ring's write port is not yet pending.
                FENCE_HOLDING: begin
                    if (fence_timer != 7'd0) begin
                        fence_timer  <= fence_timer - 7'd1;
                        output_clear <= '0;
                    end else if (!fence_settling) begin
                        if (output_clear == 4'hf) begin
                            fence_timer    <= FENCE_SETTLE;
                            fence_settling <= 1'b1;
                        end
                    end else begin
                        fence_request <= 1'b1;
                        fence_state   <= FENCE_WAITING;
                    end
                end
                FENCE_WAITING: if (fence_answer) begin
                    fence_request <= 1'b0;
                    fence_timer   <= FENCE_GUARD;
                    fence_state   <= FENCE_GUARDING;
                end
                default: begin
                    fence_timer <= fence_timer - 7'd1;
                    if (fence_timer == 7'd0)
                        fence_state <= FENCE_IDLE;
                end
            endcase
        end
    end

    // INTAKE
    // A complete image is first taken into a register, so the intake decision
    // starts from flops rather than from the FIFO's flush logic.
    logic        held_valid;
    logic [63:0] held_image;

    // The intake acts a cycle after its conditions hold. None of them can
    // turn false in that cycle: only an intake opens the tag or starts the
    // parser, and a retire in its scan needs two more cycles before its
    // status event.
    logic intake;

    wire intake_ready = enable && !aborting && held_valid && image_state[next_tag] == IMAGE_FREE
        && parse_ready && !parse_valid && !status_valid
        && retire_state != RETIRE_LOOKUP && retire_state != RETIRE_EVENT;

    assign complete_ready = discard || (enable && !aborting && !held_valid);

    always_ff @(posedge clock) begin
        intake <= !reset && intake_ready && !intake;
        if (reset || discard || aborting)
            held_valid <= 1'b0;
        else if (complete_valid && complete_ready) begin
            held_valid <= 1'b1;
            held_image <= complete_data;
        end else if (intake)
            held_valid <= 1'b0;
    end

    // END COUNTS AND MASKS
    // These take no reset, to keep the control reset net out of their
    // enables. Only a listed image's count and mask are ever read, and the
    // intake clears both before its tag is listed. Writes are in the order of
    // the main sequence, so an end still wins over an earlier result.
    always_ff @(posedge clock) begin
        for (int t = 0; t < 8; t++) begin
            if (intake && next_tag == 3'(t)) begin
                image_mask[t]  <= '0;
                image_ended[t] <= '0;
            end
            if (parsed_valid && parsed_tag == 3'(t))
                image_mask[t] <= (parsed_code == NONE) ? 16'd0 : 16'(1) << parsed_code;
            if (built_valid && build_tag == 3'(t)) begin
                if (build_job_check)
                    image_mask[t] <= 16'(1) << ((built_code == NONE) ? BAD_SEGMENT_TABLE : built_code);
                else if (built_code != NONE)
                    image_mask[t] <= 16'(1) << built_code;
            end
            if (end_count[t])
                image_ended[t] <= image_ended[t] + 16'd1;
            if (end_mark[t])
                image_mask[t] <= image_mask[t] | end_bit;
        end
    end

    // MAIN SEQUENCE
    always_ff @(posedge clock) begin
        if (reset) begin
            for (int t = 0; t < 8; t++) begin
                image_state[t]    <= IMAGE_FREE;
                image_segments[t] <= '0;
                image_fetched[t]  <= '0;
                image_handed[t]   <= '0;
                image_staged[t]   <= '0;
                image_acked[t]    <= '0;
                has_staged[t]     <= 1'b0;
            end
            image_touched  <= '0;
            image_numbered <= '0;
            build_numbered <= 1'b0;
            for (int e = 0; e < 4; e++) begin
                slot_held[e]   <= '0;
                slot_queued[e] <= '0;
                for (int b = 0; b < 2; b++) begin
                    bank_state[e][b]  <= BANK_FREE;
                    bank_active[e][b] <= '0;
                end
            end
            next_tag      <= '0;
            abort_state   <= ABORT_IDLE;
            aborting      <= 1'b0;
            assign_state  <= ASSIGN_PICK;
            refill_state  <= REFILL_SCAN;
            retire_state  <= RETIRE_SCAN;
            pick_engine   <= '0;
            done_engine   <= '0;
            build_scan    <= '0;
            load_blocked  <= 1'b0;
            last_since    <= '0;
            refill_scan   <= '0;
            retire_scan   <= '0;
            parse_valid   <= 1'b0;
            refill_valid  <= 1'b0;
            build_valid   <= 1'b0;
            issue_valid   <= 1'b0;
            status_valid  <= 1'b0;
            release_valid <= 1'b0;
            forget_valid  <= 1'b0;
        end else begin
            forget_valid <= 1'b0;
            done_engine  <= done_engine + 2'd1;

            // acknowledgements and link resets
            // The count holds at its top, because a stray beat would otherwise
            // wrap it below the segment count of an image of 65,535 segments.
            // An image with no segment handed out has no frame to lose. A
            // segment being issued counts too, so that every segment left out
            // reaches its ring after the flush and is sent whole.
            for (int t = 0; t < 8; t++) begin
                if (acked_match[t] && image_acked[t] != 16'hffff)
                    image_acked[t] <= image_acked[t] + 16'd1;
                if (link_touch && image_state[t] != IMAGE_FREE
                    && (image_handed[t] != 16'd0 || (issue_valid && issue_tag == 3'(t))))
                    image_touched[t] <= 1'b1;
            end

            // intake
            if (intake) begin
                image_state[next_tag]    <= IMAGE_PARSING;
                image_base[next_tag]     <= held_image[24:0];
                image_host[next_tag]     <= held_image[63:48];
                image_segments[next_tag] <= '0;
                image_fetched[next_tag]  <= '0;
                image_handed[next_tag]   <= '0;
                image_acked[next_tag]    <= '0;
                image_touched[next_tag]  <= 1'b0;
                image_numbered[next_tag] <= 1'b0;
                parse_valid  <= 1'b1;
                parse_tag    <= next_tag;
                parse_base   <= held_image[24:0];
                parse_length <= held_image[47:25];
                status_valid <= 1'b1;
                status_data  <= {EVENT_OPENED, held_image[63:48], 16'd0};
                next_tag     <= next_tag + 3'd1;
            end
            if (parse_valid && parse_ready)
                parse_valid <= 1'b0;

            // parse results
            // The parser and the builder are held clear during an abort, so a
            // result seen then was made before it and is simply recorded.
            if (parsed_valid) begin
                image_width[parsed_tag]    <= parsed_width;
                image_planes[parsed_tag]   <= parsed_planes;
                image_clusters[parsed_tag] <= parsed_clusters;
                image_profile[parsed_tag]  <= UPGRADE_SLOT && parsed_profile;
                image_lz77[parsed_tag]     <= parsed_lz77;
                image_section[parsed_tag]  <= parsed_section;
                if (parsed_code == NONE) begin
                    image_state[parsed_tag]    <= IMAGE_READY;
                    image_segments[parsed_tag] <= parsed_segments;
                end else if (parsed_code == BAD_SEGMENT_TABLE) begin
                    image_state[parsed_tag] <= IMAGE_SECTION_CHECK;
                end else begin
                    image_state[parsed_tag] <= IMAGE_RETIRE;
                end
            end

            // staging writes and staged counts
            if (stage_valid)
                image_fetched[stage_tag] <= image_fetched[stage_tag] + 16'd1;
            // issue_fire comes late from the request port, so it only picks
            // between counts worked out without it.
            for (int t = 0; t < 8; t++) begin
                logic [6:0] staged_up;
                staged_up = image_staged[t] + 7'(stage_valid && stage_tag == 3'(t));
                if (intake && next_tag == 3'(t)) begin
                    image_staged[t] <= '0;
                    has_staged[t]   <= 1'b0;
                end else if (issue_fire && issue_tag == 3'(t)) begin
                    image_staged[t] <= staged_up - 7'd1;
                    has_staged[t]   <= staged_up != 7'd1;
                end else begin
                    image_staged[t] <= staged_up;
                    has_staged[t]   <= staged_up != 7'd0;
                end
            end

            // build search and start
            // The scan restarts from the oldest tag after every job, so the
            // oldest image that can use a free bank is loaded first.
            if (build_valid && build_ready) begin
                build_valid  <= 1'b0;
                build_scan   <= '0;
                load_blocked <= 1'b0;
                for (int e = 0; e < 4; e++)
                    if (build_mask[e]) begin
                        bank_state[e][build_bank[e]] <= BANK_LOADING;
                        bank_tag[e][build_bank[e]]   <= build_tag;
                    end
            end else if (!build_valid && build_ready && !built_valid && !aborting && enable) begin
                build_tag      <= scan_tag;
                build_base     <= image_base[scan_tag];
                build_section  <= image_section[scan_tag];
                build_planes   <= image_planes[scan_tag];
                build_clusters <= image_clusters[scan_tag];
                build_profile  <= UPGRADE_SLOT && image_profile[scan_tag];
                build_lz77     <= image_lz77[scan_tag];
                build_bank     <= scan_bank;
                build_mask     <= scan_mask;
                if (scan_check && image_state[scan_tag] == IMAGE_SECTION_CHECK) begin
                    build_valid     <= 1'b1;
                    build_mask      <= '0;
                    build_job_check <= 1'b1;
                end else if (scan_load && image_state[scan_tag] == IMAGE_READY && scan_mask != 4'd0
                             && scan_now && !load_blocked
                             && !(issue_last && issue_tag == scan_tag
                                  && (assign_state == ASSIGN_COMPOSE || assign_state == ASSIGN_ISSUE))
                             && !(last_since != 3'd0 && last_tag == scan_tag)) begin
                    build_valid     <= 1'b1;
                    build_job_check <= 1'b0;
                end else begin
                    build_scan <= build_scan + 3'd1;
                    if (build_scan == 3'd0)
                        load_blocked <= 1'b0;
                    else if (scan_load && scan_mask != 4'd0)
                        load_blocked <= 1'b1;
                end
            end
            scan_tag   <= build_candidate;
            scan_check <= image_state[build_candidate] == IMAGE_SECTION_CHECK;
            scan_load  <= image_state[build_candidate] == IMAGE_READY && waiting_flag[build_candidate]
                && (image_numbered[build_candidate] || (!number_blocked && !number_fenced[link_counter]));
            scan_now   <= load_now;
            scan_bank  <= load_bank;
            scan_mask  <= load_mask;

            // build results
            if (built_valid) begin
                if (build_job_check || built_code != NONE)
                    image_state[build_tag] <= IMAGE_RETIRE;
                for (int e = 0; e < 4; e++)
                    if (build_mask[e] && bank_state[e][build_bank[e]] == BANK_LOADING)
                        bank_state[e][build_bank[e]] <= (built_code == NONE) ? BANK_READY : BANK_FREE;
            end

            // link image numbers
            // An image takes its number at the start of its first load, because
            // the load writes it into the image settings word. A failed load
            // gives it back, which is safe because the builder runs one job at
            // a time, so an image that fails any check holds no number.
            if (build_valid && build_ready) begin
                build_numbered <= !build_job_check && !image_numbered[build_tag];
                if (!build_job_check && !image_numbered[build_tag]) begin
                    image_link[build_tag]     <= link_counter;
                    image_numbered[build_tag] <= 1'b1;
                    link_counter              <= link_counter + 4'd1;
                end
            end
            if (built_valid && build_numbered && built_code != NONE) begin
                image_numbered[build_tag] <= 1'b0;
                link_counter              <= link_counter - 4'd1;
            end

            // refill search
            case (refill_state)
                REFILL_SCAN: if (!aborting && enable) begin
                    if (image_state[refill_candidate] == IMAGE_READY && unfetched_flag[refill_candidate]
                        && image_staged[refill_candidate] <= 7'd32) begin
                        refill_tag   <= refill_candidate;
                        refill_state <= REFILL_LATCH;
                    end
                    refill_scan <= refill_scan + 3'd1;
                end

                // The scan reads a flag one cycle late, so the count is checked
                // again here. A refill of no entries would become a 256 KiB read.
                REFILL_LATCH: begin
                    refill_first    <= image_fetched[refill_tag];
                    refill_segments <= image_segments[refill_tag];
                    refill_table    <= 15'd32 + {image_section[refill_tag][13:2]
                                       + 12'(image_section[refill_tag][1:0] != 2'd0), 2'b00};
                    refill_state    <= REFILL_COUNT;
                end

                REFILL_COUNT: begin
                    refill_count  <= (refill_left > 16'd32) ? 6'd32 : 6'(refill_left);
                    refill_target <= (refill_left > 16'd32) ? refill_first + 16'd32 : refill_segments;
                    refill_state  <= (refill_left == 16'd0) ? REFILL_SCAN : REFILL_ADDRESS;
                end

                REFILL_ADDRESS: begin
                    refill_slot     <= refill_first[5:0];
                    refill_length   <= {9'd0, refill_count, 3'b000} + {10'd0, refill_count, 2'b00} - 18'd1;
                    refill_base     <= image_base[refill_tag];
                    refill_offset   <= 24'(refill_table) + 24'({refill_first, 3'b000}) + 24'({refill_first, 2'b00});
                    refill_state    <= REFILL_SUM;
                end

                REFILL_SUM: begin
                    refill_address <= refill_base + 25'(refill_offset);
                    refill_valid   <= 1'b1;
                    refill_state   <= REFILL_OFFER;
                end

                REFILL_OFFER: if (refill_ready) begin
                    refill_valid <= 1'b0;
                    refill_state <= REFILL_WAIT;
                end

                REFILL_WAIT: if (image_fetched[refill_tag] == refill_target)
                    refill_state <= REFILL_SCAN;

                default: refill_state <= REFILL_SCAN;
            endcase

            // assignment
            if (last_since != 3'd0)
                last_since <= last_since - 3'd1;
            case (assign_state)
                ASSIGN_PICK: if (!aborting && enable) begin
                    if (pick_found) begin
                        issue_engine <= pick_engine;
                        issue_slot   <= pick_slot;
                        issue_bank   <= pick_bank;
                        issue_tag    <= pick_tag;
                        assign_state <= ASSIGN_ADDRESS;
                    end else begin
                        pick_engine <= pick_engine + 2'd1;
                    end
                end

                ASSIGN_ADDRESS: begin
                    issue_segment   <= image_handed[issue_tag];
                    issue_base      <= image_base[issue_tag];
                    issue_width     <= image_width[issue_tag];
                    staging_address <= {issue_tag, image_handed[issue_tag][5:0]};
                    assign_state    <= ASSIGN_READ;
                end

                // The scans see the waiting flag three cycles after the last
                // segment moves. A load of its image decided in that window
                // would write banks that are freed at once, so it is held off.
                ASSIGN_READ: begin
                    issue_last   <= issue_segment + 16'd1 == image_segments[issue_tag];
                    assign_state <= ASSIGN_HOLD;
                end

                ASSIGN_HOLD: assign_state <= ASSIGN_COMPOSE;

                ASSIGN_COMPOSE: begin
                    issue_gx        <= staging_held[23:17];
                    issue_gy        <= staging_held[16:10];
                    issue_plane     <= staging_held[9:8];
                    issue_first_row <= staging_held[7:4];
                    issue_rows      <= staging_held[3:0];
                    issue_columns   <= (columns_left >= 12'd15) ? 4'd15 : columns_left[3:0];
                    issue_size      <= staging_held[41:24];
                    issue_request   <= {16'd0, staging_held[41:24],
                                        issue_base + 25'(staging_held[64:42]),
                                        {issue_engine, 2'b00} + {1'b0, issue_engine, 1'b0} + 5'(issue_slot)};
                    issue_valid     <= 1'b1;
                    assign_state    <= ASSIGN_ISSUE;
                end

                ASSIGN_ISSUE: if (issue_fire) begin
                    issue_valid  <= 1'b0;
                    last_tag     <= issue_tag;
                    if (issue_last)
                        last_since <= 3'd4;
                    pick_engine  <= pick_engine + 2'd1;
                    assign_state <= ASSIGN_PICK;
                end

                default: assign_state <= ASSIGN_PICK;
            endcase

            if (aborting) begin
                issue_valid  <= 1'b0;
                assign_state <= ASSIGN_PICK;
            end

            // slot and bank bookkeeping
            // A slot keeps a current and a next record. An end moves the next
            // record up, and an issue fills the current record if the slot
            // has none after that end, the next record otherwise.
            for (int e = 0; e < 4; e++)
                for (int s = 0; s < 6; s++) begin
                    logic ending;
                    logic issuing;
                    logic current;

                    ending  = end_valid[1] && end_engine[1] == 2'(e) && end_slot[1] == 3'(s);
                    issuing = issue_fire && issue_engine == 2'(e) && issue_slot == 3'(s);
                    current = slot_held[e][s] && (!ending || slot_queued[e][s]);

                    if (ending) begin
                        slot_held[e][s]   <= slot_queued[e][s];
                        slot_queued[e][s] <= 1'b0;
                        slot_tag[e][s]    <= queued_tag[e][s];
                        slot_bank[e][s]   <= queued_bank[e][s];
                    end
                    if (issuing && !current) begin
                        slot_held[e][s] <= 1'b1;
                        slot_tag[e][s]  <= issue_tag;
                        slot_bank[e][s] <= issue_bank;
                    end
                    if (issuing && current) begin
                        slot_queued[e][s] <= 1'b1;
                        queued_tag[e][s]  <= issue_tag;
                        queued_bank[e][s] <= issue_bank;
                    end
                end
            if (issue_fire)
                image_handed[issue_tag] <= image_handed[issue_tag] + 16'd1;
            for (int e = 0; e < 4; e++)
                for (int b = 0; b < 2; b++) begin
                    bank_active[e][b] <= bank_active[e][b]
                        + 4'(issue_fire && issue_engine == 2'(e) && issue_bank == 1'(b))
                        - 4'(end_valid[1] && end_engine[1] == 2'(e) && end_bank == 1'(b));
                    if (bank_state[e][b] == BANK_READY && !waiting_flag[bank_tag[e][b]]
                        && bank_active[e][b] == 4'd0)
                        bank_state[e][b] <= BANK_FREE;
                end

            // retire
            case (retire_state)
                RETIRE_SCAN: if (!aborting) begin
                    if (finished_flag[retire_candidate] && image_state[retire_candidate] != IMAGE_FREE) begin
                        retire_tag   <= retire_candidate;
                        retire_state <= RETIRE_LOOKUP;
                    end else begin
                        retire_scan <= retire_scan + 3'd1;
                    end
                end

                RETIRE_LOOKUP: retire_state <= RETIRE_EVENT;

                RETIRE_EVENT: if (!status_valid) begin
                    status_valid  <= 1'b1;
                    status_data   <= {event_touched ? EVENT_ABORTED : EVENT_DONE, event_host,
                                      event_mask | (16'(event_touched) << ABORTED)};
                    release_base  <= event_base;
                    retire_state  <= RETIRE_RELEASE;
                end

                // The release waits until the host port has taken the event.
                // The port keeps its events through an engine-domain reset,
                // and the ring reports a released image only as released, so
                // a release ahead of its event would leave the image open.
                RETIRE_RELEASE: if (!release_valid) begin
                    release_valid <= !status_valid;
                end else if (release_ready) begin
                    release_valid <= 1'b0;
                    image_state[retire_tag] <= IMAGE_FREE;
                    forget_valid  <= 1'b1;
                    forget_tag    <= retire_tag;
                    retire_state  <= RETIRE_SCAN;
                end

                default: retire_state <= RETIRE_SCAN;
            endcase

            if (status_valid && status_ready)
                status_valid <= 1'b0;

            // memory abort
            case (abort_state)
                ABORT_IDLE: if (abort_request) begin
                    abort_state <= ABORT_DRAIN;
                    aborting    <= 1'b1;
                end

                ABORT_DRAIN: begin
                    report_tag <= '0;
                    if (slot_busy == '0 && !any_held && done_valid == 4'd0 && !end_valid[0] && !end_valid[1]
                        && retire_state == RETIRE_SCAN && !status_valid)
                        abort_state <= ABORT_LOOKUP;
                end

                ABORT_LOOKUP: abort_state <= ABORT_REPORT;

                ABORT_REPORT: if (!status_valid) begin
                    if (event_live) begin
                        status_valid <= 1'b1;
                        status_data  <= {EVENT_ABORTED, event_host, event_mask | (16'(1) << ABORTED)};
                    end
                    report_tag  <= report_tag + 3'd1;
                    abort_state <= (report_tag == 3'd7) ? ABORT_CLEAR : ABORT_LOOKUP;
                end

                ABORT_CLEAR: if (!status_valid) begin
                    for (int t = 0; t < 8; t++)
                        image_state[t] <= IMAGE_FREE;
                    for (int e = 0; e < 4; e++)
                        for (int b = 0; b < 2; b++) begin
                            bank_state[e][b]  <= BANK_FREE;
                            bank_active[e][b] <= '0;
                        end
                    parse_valid  <= 1'b0;
                    build_valid  <= 1'b0;
                    refill_valid <= 1'b0;
                    refill_state <= REFILL_SCAN;
                    build_scan   <= '0;
                    load_blocked <= 1'b0;
                    next_tag     <= '0;
                    abort_state  <= ABORT_ACK;
                end

                ABORT_ACK: if (!abort_request) begin
                    abort_state <= ABORT_IDLE;
                    aborting    <= 1'b0;
                end

                default: abort_state <= ABORT_IDLE;
            endcase
        end
    end

endmodule
