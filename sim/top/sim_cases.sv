// Case files, expected tokens and the scoreboard of the top-level testbench.
package sim_cases;

    import sim_link::*;

    // EXPECTED IMAGES
    class expected_segment;
        int          index;
        int          gx;
        int          gy;
        int          plane;
        int          first_row;
        int          rows;
        int          columns;
        int          result;
        int          code;
        int          turns;
        logic [19:0] tokens [$];
        bit          seen;
        bit          whole;            // arrived with every token, not aborted
        int          epoch;            // receiver epoch of its first frame
        bit          late_closed;      // its late abort frame has arrived
    endclass

    class expected_image;
        string           name;
        int              host_number;
        int              error;
        int              mask;
        expected_segment segments [$];
        int              received;
        bit              lenient;          // touched by an abort or a reset
        bit              closed;           // cut image whose test has moved on
        int              link_number;
        int              bytes;
        longint          token_count;
        realtime         sent_time;
    endclass

    function automatic expected_image load_expected(input string path, input string name);
        expected_image image;
        int file;
        int count;
        string word;
        file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "cannot open expected-token file %s", path);
        image = new;
        image.name = name;
        image.link_number = -1;
        image.token_count = 0;
        if ($fscanf(file, "%s %h %h %h", word, image.error, image.mask, count) != 4 || word != "image")
            $fatal(1, "%s: bad image line", path);
        for (int s = 0; s < count; s++) begin
            expected_segment segment;
            int tokens;
            segment = new;
            if ($fscanf(file, "%s %h %h %h %h %h %h %h %h %h %h %h", word, segment.index, segment.gx, segment.gy,
                        segment.plane, segment.first_row, segment.rows, segment.columns, segment.result,
                        segment.code, tokens, segment.turns) != 12 || word != "segment")
                $fatal(1, "%s: bad segment line %0d", path, s);
            for (int t = 0; t < tokens; t++) begin
                logic [19:0] token;
                if ($fscanf(file, "%h", token) != 1)
                    $fatal(1, "%s: segment %0d ends after %0d tokens", path, s, t);
                segment.tokens.push_back(token);
            end
            image.token_count += tokens;
            image.segments.push_back(segment);
        end
        $fclose(file);
        return image;
    endfunction

    function automatic void load_codestream(input string path, ref logic [31:0] words [$], output int bytes);
        int file;
        int value;
        logic [31:0] word;
        int position;
        file = $fopen(path, "rb");
        if (file == 0)
            $fatal(1, "cannot open codestream %s", path);
        words.delete();
        bytes = 0;
        position = 0;
        word = '0;
        while (1) begin
            value = $fgetc(file);
            if (value < 0)
                break;
            word[8 * position +: 8] = 8'(value);
            position++;
            bytes++;
            if (position == 4) begin
                words.push_back(word);
                word = '0;
                position = 0;
            end
        end
        if (position != 0)
            words.push_back(word);
        $fclose(file);
    endfunction

    // SCOREBOARD
    // Segments are matched to images by content, because the link image
    // number is the card's own choice. A link number stays bound to one
    // image until all of that image's segments have arrived.
    class scoreboard;
        int            frame_count_fault;    // planted wrong expectation of frames per segment
        expected_image pending [$];
        expected_image done [$];
        int            errors;
        longint        segments_matched;
        longint        tokens_matched;
        int            reported;
        int            late_aborts;

        function new();
            errors = 0;
            segments_matched = 0;
            tokens_matched = 0;
            reported = 0;
            late_aborts = 0;
            frame_count_fault = 0;
        endfunction

        function void fail(input string message);
            errors++;
            if (reported < 40)
                $display("ERROR scoreboard: %s at %0t", message, $realtime);
            reported++;
        endfunction

        function void expect_image(input expected_image image);
            pending.push_back(image);
            if (image.segments.size() == 0)
                done.push_back(image);
        endfunction

        function bit same_position(input expected_segment expected, input segment_record record);
            return expected.index == record.segment && expected.gx == record.gx && expected.gy == record.gy
                   && expected.plane == record.plane && expected.first_row == record.first_row
                   && expected.rows == record.rows && expected.columns == record.columns;
        endfunction

        function int first_difference(input expected_segment expected, input segment_record record);
            int count;
            count = expected.tokens.size() < record.tokens.size() ? expected.tokens.size() : record.tokens.size();
            for (int t = 0; t < count; t++)
                if (expected.tokens[t] != record.tokens[t])
                    return t;
            return expected.tokens.size() == record.tokens.size() ? -1 : count;
        endfunction

        function bit is_prefix(input expected_segment expected, input segment_record record);
            if (record.tokens.size() > expected.tokens.size())
                return 0;
            foreach (record.tokens[t])
                if (record.tokens[t] != expected.tokens[t])
                    return 0;
            return 1;
        endfunction

        // An aborted segment fits an image whose tokens it begins, any other
        // segment one whose tokens it equals.
        function bit fits(input expected_segment expected, input segment_record record);
            if (record.aborted || record.result == 3)
                return is_prefix(expected, record);
            return first_difference(expected, record) < 0;
        endfunction

        function void take(input segment_record record);
            expected_image   image;
            expected_segment segment;
            int              best;

            // Bound link number first, then the oldest image with an unseen
            // segment at that index. A closed image takes a segment only
            // when no open image can, so that a test which sends a case
            // again after a reset never has its segments taken by the cut one.
            best = -1;
            foreach (pending[i])
                if (!pending[i].closed && pending[i].link_number == record.image
                        && segment_at(pending[i], record) != null) begin
                    best = i;
                    break;
                end
            if (best < 0)
                foreach (pending[i])
                    if (!pending[i].closed && pending[i].link_number < 0 && segment_at(pending[i], record) != null
                            && fits(segment_at(pending[i], record), record)) begin
                        best = i;
                        break;
                    end
            if (best < 0)
                foreach (pending[i])
                    if (!pending[i].closed && pending[i].link_number < 0 && segment_at(pending[i], record) != null) begin
                        best = i;
                        break;
                    end
            if (best < 0)
                foreach (pending[i])
                    if (pending[i].closed && segment_at(pending[i], record) != null
                            && fits(segment_at(pending[i], record), record)) begin
                        best = i;
                        break;
                    end
            if (best < 0 && late_abort(record))
                return;
            if (best < 0) begin
                fail($sformatf("link image %0d segment %0d (gx %0d gy %0d plane %0d) matches no expected image",
                               record.image, record.segment, record.gx, record.gy, record.plane));
                return;
            end

            image = pending[best];
            segment = segment_at(image, record);
            if (image.link_number < 0 && !image.closed) begin
                foreach (pending[i])
                    if (pending[i].link_number == record.image)
                        fail($sformatf("link image %0d taken by %s while %s still has it", record.image, image.name,
                                       pending[i].name));
                image.link_number = record.image;
            end
            segment.seen = 1;
            segment.whole = !record.aborted && record.result != 3 && record.tokens.size() == segment.tokens.size();
            segment.epoch = record.epoch;
            image.received++;

            if (record.aborted || record.result == 3) begin
                if (!image.lenient)
                    fail($sformatf("%s segment %0d aborted with %0d of %0d tokens", image.name, segment.index,
                                   record.tokens.size(), segment.tokens.size()));
                else if (!is_prefix(segment, record))
                    fail($sformatf("%s segment %0d: aborted tokens are not a prefix, first difference at %0d",
                                   image.name, segment.index, first_difference(segment, record)));
            end else begin
                int difference;
                difference = first_difference(segment, record);
                if (difference >= 0) begin
                    if (difference < segment.tokens.size() && difference < record.tokens.size())
                        fail($sformatf("%s segment %0d: token %0d is %05x, expected %05x (%0d tokens, %0d expected)",
                                       image.name, segment.index, difference, record.tokens[difference],
                                       segment.tokens[difference], record.tokens.size(), segment.tokens.size()));
                    else
                        fail($sformatf("%s segment %0d: %0d tokens, expected %0d", image.name, segment.index,
                                       record.tokens.size(), segment.tokens.size()));
                end else if (record.result != segment.result || record.code != segment.code)
                    fail($sformatf("%s segment %0d: result %0d code %0d, expected %0d and %0d", image.name,
                                   segment.index, record.result, record.code, segment.result, segment.code));
                else if (record.frames != record.tokens.size() / FRAME_TOKENS + 1 + frame_count_fault)
                    fail($sformatf("%s segment %0d: %0d tokens in %0d frames, expected %0d", image.name,
                                   segment.index, record.tokens.size(), record.frames,
                                   record.tokens.size() / FRAME_TOKENS + 1 + frame_count_fault));
                else begin
                    segments_matched++;
                    tokens_matched += record.tokens.size();
                end
            end

            if (image.received == image.segments.size()) begin
                image.link_number = -2;
                done.push_back(image);
            end
        endfunction

        // A segment that a link reset cut at the engine ends with an abort
        // frame in the new epoch, after the receiver has already ended its
        // first frames at the epoch change. The abort frame then closes a
        // segment that the scoreboard holds as seen but not whole, once.
        function bit late_abort(input segment_record record);
            if (!record.aborted || record.tokens.size() != 0)
                return 0;
            foreach (pending[i])
                if (pending[i].lenient)
                    foreach (pending[i].segments[s])
                        if (pending[i].segments[s].seen && !pending[i].segments[s].whole
                                && !pending[i].segments[s].late_closed
                                && pending[i].segments[s].epoch != record.epoch
                                && same_position(pending[i].segments[s], record)) begin
                            pending[i].segments[s].late_closed = 1;
                            late_aborts++;
                            return 1;
                        end
            return 0;
        endfunction

        function expected_segment segment_at(input expected_image image, input segment_record record);
            foreach (image.segments[s])
                if (!image.segments[s].seen && same_position(image.segments[s], record))
                    return image.segments[s];
            return null;
        endfunction

        // A cut image frees its link number and gives way to open images.
        function void close(input expected_image image);
            image.closed = 1;
            image.link_number = -2;
        endfunction

        // DONE ENTRIES
        // A done entry without the aborted bit promises that the receiver
        // holds every segment of the image whole. Images that the testbench
        // did not send as expected images are not known here.
        int done_checked = 0;

        function expected_image find(input logic [15:0] host_number);
            for (int i = pending.size() - 1; i >= 0; i--)
                if (16'(pending[i].host_number) == host_number)
                    return pending[i];
            return null;
        endfunction

        function void check_done(input logic [31:0] state, input logic [31:0] mask);
            expected_image image;
            int missing;
            if (state[18:16] != 3'd4 || mask[14])
                return;
            image = find(state[15:0]);
            if (image == null)
                return;
            done_checked++;
            missing = 0;
            foreach (image.segments[s])
                if (!image.segments[s].whole)
                    missing++;
            if (missing > 0)
                fail($sformatf("%s: log shows done with mask %04x while %0d of %0d segments are not whole at the receiver",
                               image.name, mask[15:0], missing, image.segments.size()));
        endfunction

        function int segment_errors();
            int count;
            count = 0;
            foreach (pending[i])
                foreach (pending[i].segments[s])
                    if (pending[i].segments[s].result == 1 || pending[i].segments[s].result == 2)
                        count++;
            return count;
        endfunction

        function bit complete(input expected_image image);
            return image.received == image.segments.size();
        endfunction

        function bit all_complete();
            foreach (pending[i])
                if (!pending[i].lenient && !complete(pending[i]))
                    return 0;
            return 1;
        endfunction

        function void final_check();
            foreach (pending[i])
                if (!complete(pending[i]) && !pending[i].lenient)
                    fail($sformatf("%s: %0d of %0d segments arrived", pending[i].name, pending[i].received,
                                   pending[i].segments.size()));
        endfunction
    endclass

endpackage
