// Page allocator

module evb_alloc (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [12:0]  cfg_limit,
    // lane buses from the arbiter
    input  wire [1:0]   lane_valid,
    input  wire [9:0]   lane_slot,
    input  wire [59:0]  lane_hit,
    // releases from the sequencer
    input  wire         free_slot_valid,
    input  wire [4:0]   free_slot,
    input  wire         free_page_valid,
    input  wire [6:0]   free_page,
    // entry and link reads of the sequencer
    input  wire [4:0]   read_slot,
    output wire         read_has_page,
    output wire [6:0]   read_head,
    output wire [6:0]   read_last,
    output wire [1:0]   read_started,
    output wire [13:0]  read_tail,
    output wire [9:0]   read_fill,
    output wire [12:0]  read_count,
    output wire         read_truncated,
    output wire         read_overflow,
    input  wire [6:0]   link_page,
    output wire [6:0]   link_next,
    // write commands to the page memories
    output wire [7:0]   write_enable,
    output wire [17:0]  write_address,
    output wire [63:0]  write_data,
    // counter increments
    output wire [1:0]   count_stored,
    output wire [1:0]   count_truncated,
    output wire [1:0]   count_overflow
);

    genvar e;
    genvar p;
    integer level;
    integer node;

    // Lane registers
    reg  [1:0]   request_valid;
    reg  [9:0]   request_slot;
    reg  [59:0]  request_hit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 2'b00;
        end else begin
            request_valid <= lane_valid;
        end
    end

    always @(posedge clk) begin
        request_slot <= lane_slot;
        request_hit <= lane_hit;
    end

    // Bunch table, flattened
    wire [31:0]  all_has_page;
    wire [223:0] all_head;
    wire [223:0] all_last;
    wire [63:0]  all_started;
    wire [447:0] all_tail;
    wire [319:0] all_fill;
    wire [447:0] all_successor;
    wire [415:0] all_count;
    wire [31:0]  all_lag;
    wire [159:0] all_margin;
    wire [31:0]  all_truncated;
    wire [31:0]  all_overflow;

    // Read both requests' entries
    wire [4:0]   slot_r [0:1];
    wire         has_page_r [0:1];
    wire [6:0]   head_r [0:1];
    wire [6:0]   last_r [0:1];
    wire [1:0]   started_r [0:1];
    wire [13:0]  tail_r [0:1];
    wire [9:0]   fill_r [0:1];
    wire [13:0]  successor_r [0:1];
    wire [12:0]  count_r [0:1];
    wire         lag_r [0:1];
    wire [4:0]   margin_r [0:1];
    wire         truncated_r [0:1];
    wire         overflow_r [0:1];

    generate
        for (p = 0; p < 2; p = p + 1) begin : g_request
            assign slot_r[p] = request_slot[5 * p +: 5];
            assign has_page_r[p] = all_has_page[slot_r[p]];
            assign head_r[p] = all_head[7 * slot_r[p] +: 7];
            assign last_r[p] = all_last[7 * slot_r[p] +: 7];
            assign started_r[p] = all_started[2 * slot_r[p] +: 2];
            assign tail_r[p] = all_tail[14 * slot_r[p] +: 14];
            assign fill_r[p] = all_fill[10 * slot_r[p] +: 10];
            assign successor_r[p] = all_successor[14 * slot_r[p] +: 14];
            assign count_r[p] = all_count[13 * slot_r[p] +: 13];
            assign lag_r[p] = all_lag[slot_r[p]];
            assign margin_r[p] = all_margin[5 * slot_r[p] +: 5];
            assign truncated_r[p] = all_truncated[slot_r[p]];
            assign overflow_r[p] = all_overflow[slot_r[p]];
        end
    endgenerate

    // Steer each hit to the lagging half of its bunch. When both bunches lag on one lane,
    // the one that lags further takes it, which keeps every bunch's halves within a few words.
    wire same = request_valid[0] & request_valid[1] & (slot_r[0] == slot_r[1]);
    wire prefer_second = margin_r[1] > margin_r[0];
    reg  swap;

    always @* begin
        case (request_valid)
            2'b01: swap = lag_r[0];
            2'b10: swap = ~lag_r[1];
            2'b11: begin
                if (same) begin
                    swap = 1'b0;
                end else if (lag_r[0] != lag_r[1]) begin
                    swap = lag_r[0];
                end else if (prefer_second) begin
                    swap = ~lag_r[1];
                end else begin
                    swap = lag_r[0];
                end
            end
            default: swap = 1'b0;
        endcase
    end

    // Free-page candidates from both ends of the map
    reg  [127:0] free_map;
    reg  [127:0] low_any;
    reg  [895:0] low_index;
    reg  [127:0] high_any;
    reg  [895:0] high_index;

    always @* begin
        low_any = free_map;
        high_any = free_map;
        low_index = 896'd0;
        high_index = 896'd0;
        for (level = 0; level < 7; level = level + 1) begin
            for (node = 0; node < (64 >> level); node = node + 1) begin
                if (low_any[2 * node]) begin
                    low_index[7 * node +: 7] = low_index[7 * (2 * node) +: 7];
                end else begin
                    low_index[7 * node +: 7] = low_index[7 * (2 * node + 1) +: 7] | (7'd1 << level);
                end
                low_any[node] = low_any[2 * node] | low_any[2 * node + 1];
                if (high_any[2 * node + 1]) begin
                    high_index[7 * node +: 7] = high_index[7 * (2 * node + 1) +: 7] | (7'd1 << level);
                end else begin
                    high_index[7 * node +: 7] = high_index[7 * (2 * node) +: 7];
                end
                high_any[node] = high_any[2 * node] | high_any[2 * node + 1];
            end
        end
    end

    wire [6:0]   lowest = low_index[6:0];
    wire [6:0]   highest = high_index[6:0];
    wire         any_free = low_any[0];
    wire         one_free = (lowest == highest);

    // Compare with the limit; lane 0 counts first
    wire [12:0]  limit_less_one = cfg_limit - 13'd1;
    wire         limit_zero = (cfg_limit == 13'd0);
    wire         near_limit = limit_zero | (count_r[0] >= limit_less_one);

    // Decide position, drop and page per write lane
    wire [1:0]   valid_l;
    wire [4:0]   slot_l [0:1];
    wire [29:0]  hit_l [0:1];
    wire [1:0]   full_l;
    wire [1:0]   at_end_l;
    wire [1:0]   truncate_l;
    wire [1:0]   need_l;
    wire [1:0]   got_l;
    wire [1:0]   overflow_l;
    wire [1:0]   accept_l;
    wire [6:0]   new_page_l [0:1];
    wire [6:0]   write_page_l [0:1];
    wire [3:0]   write_index_l [0:1];
    wire [6:0]   next_page_l [0:1];
    wire [1:0]   next_is_last_l;
    wire [1:0]   move_l;
    wire [1:0]   at_limit_l;
    wire         share = same & need_l[0] & need_l[1];

    // Entry of each write lane's bunch after this cycle
    wire [1:0]   has_page_n;
    wire [6:0]   head_n [0:1];
    wire [6:0]   last_n [0:1];
    wire [1:0]   started_n [0:1];
    wire [13:0]  tail_n [0:1];
    wire [9:0]   fill_n [0:1];
    wire [13:0]  successor_n [0:1];
    wire [12:0]  count_n [0:1];
    wire [1:0]   lag_n;
    wire [4:0]   margin_n [0:1];
    wire [1:0]   truncated_n;
    wire [1:0]   overflow_n;

    // Own-half results, which the other lane takes over when both carry one bunch
    wire [1:0]   own_started;
    wire [6:0]   own_tail [0:1];
    wire [4:0]   own_fill [0:1];
    wire [6:0]   own_successor [0:1];

    generate
        for (p = 0; p < 2; p = p + 1) begin : g_lane
            localparam integer Q = 1 - p;
            localparam LANE = (p == 1);
            wire       source = swap ^ LANE;

            // Pick the entry of the request on this lane
            wire       has_page = has_page_r[source];
            wire [6:0] head = head_r[source];
            wire [6:0] last = last_r[source];
            wire [1:0] started = started_r[source];
            wire [13:0] tail = tail_r[source];
            wire [9:0] fill = fill_r[source];
            wire [13:0] successor = successor_r[source];
            wire [12:0] count = count_r[source];
            wire       lag = lag_r[source];
            wire [4:0] margin = margin_r[source];

            assign valid_l[p] = request_valid[source];
            assign slot_l[p] = slot_r[source];
            assign hit_l[p] = request_hit[30 * source +: 30];

            wire       started_own = started[p];
            wire [6:0] tail_own = tail[7 * p +: 7];
            wire [4:0] fill_own = fill[5 * p +: 5];
            wire [6:0] successor_own = successor[7 * p +: 7];
            wire       started_other = started[Q];
            wire [6:0] tail_other = tail[7 * Q +: 7];
            wire [4:0] fill_other = fill[5 * Q +: 5];
            wire [6:0] successor_other = successor[7 * Q +: 7];

            wire       own_at_end = started_own & (tail_own == last);
            wire       other_at_end = started_other & (tail_other == last);

            assign full_l[p] = ~started_own | fill_own[4];
            assign at_end_l[p] = started_own ? (tail_own == last) : ~has_page;
            assign next_page_l[p] = started_own ? successor_own : head;
            assign next_is_last_l[p] = (next_page_l[p] == last);
            assign at_limit_l[p] = (count >= cfg_limit);

            // Give both lanes of one bunch the same new page. A lone free page wanted by two
            // bunches goes to lane 0 only, so that no page enters two chains.
            assign need_l[p] = valid_l[p] & ~truncate_l[p] & full_l[p] & at_end_l[p];
            assign new_page_l[p] = (p == 0 || share) ? lowest : highest;
            assign overflow_l[p] = need_l[p] & ~got_l[p];
            assign accept_l[p] = valid_l[p] & ~truncate_l[p] & ~overflow_l[p];
            assign move_l[p] = accept_l[p] & full_l[p] & ~at_end_l[p];
            assign write_page_l[p] = ~full_l[p] ? tail_own : (at_end_l[p] ? new_page_l[p] : next_page_l[p]);
            assign write_index_l[p] = full_l[p] ? 4'd0 : fill_own[3:0];

            // Find the chain growth of this bunch
            wire       grow = got_l[p] | (same & got_l[Q]);
            wire [6:0] grown_page = got_l[p] ? new_page_l[p] : new_page_l[Q];

            // Advance the own half's write position
            wire       own_stays_at_end = move_l[p] ? next_is_last_l[p] : (~got_l[p] & own_at_end);
            assign own_started[p] = started_own | accept_l[p];
            assign own_tail[p] = accept_l[p] ? write_page_l[p] : tail_own;
            assign own_fill[p] = ~accept_l[p] ? fill_own : (full_l[p] ? 5'd1 : fill_own + 5'd1);
            assign own_successor[p] = (grow & own_stays_at_end) ? grown_page : successor_own;

            // Take the other half from the other lane, or point it at the grown chain
            wire       other_started = same ? own_started[Q] : started_other;
            wire [6:0] other_tail = same ? own_tail[Q] : tail_other;
            wire [4:0] other_fill = same ? own_fill[Q] : fill_other;
            wire [6:0] other_successor = same ? own_successor[Q] : ((got_l[p] & other_at_end) ? new_page_l[p] : successor_other);

            if (p == 0) begin : g_low
                assign started_n[p] = {other_started, own_started[p]};
                assign tail_n[p] = {other_tail, own_tail[p]};
                assign fill_n[p] = {other_fill, own_fill[p]};
                assign successor_n[p] = {other_successor, own_successor[p]};
            end else begin : g_high
                assign started_n[p] = {own_started[p], other_started};
                assign tail_n[p] = {own_tail[p], other_tail};
                assign fill_n[p] = {own_fill[p], other_fill};
                assign successor_n[p] = {own_successor[p], other_successor};
            end

            // Update the common fields
            wire       accept_here_q = same & accept_l[Q];
            wire [1:0] accepted = {1'b0, accept_l[p]} + {1'b0, accept_here_q};
            assign has_page_n[p] = has_page | grow;
            assign head_n[p] = has_page ? head : grown_page;
            assign last_n[p] = grow ? grown_page : last;
            assign count_n[p] = count + {11'd0, accepted};
            assign truncated_n[p] = truncated_r[source] | truncate_l[p] | (same & truncate_l[Q]);
            assign overflow_n[p] = overflow_r[source] | overflow_l[p] | (same & overflow_l[Q]);

            // Track the lagging half and its margin
            wire       single = accept_l[p] ^ accept_here_q;
            wire       single_lane = accept_l[p] ? LANE : ~LANE;
            wire       on_lag = (single_lane == lag);
            assign lag_n[p] = (single & on_lag & (margin == 5'd0)) ? ~lag : lag;
            assign margin_n[p] = ~single ? margin :
                                 on_lag ? ((margin == 5'd0) ? 5'd1 : margin - 5'd1) :
                                 ((margin == 5'd31) ? margin : margin + 5'd1);
        end
    endgenerate

    assign truncate_l[0] = valid_l[0] & at_limit_l[0];
    assign truncate_l[1] = valid_l[1] & (same ? (accept_l[0] ? near_limit : at_limit_l[1]) : at_limit_l[1]);
    assign got_l[0] = need_l[0] & any_free;
    assign got_l[1] = need_l[1] & any_free & ~(need_l[0] & one_free & ~share);

    // Map the lane results back to the requests; lane 0 holds the merge for a shared bunch
    wire [1:0]   update_has_page;
    wire [6:0]   update_head [0:1];
    wire [6:0]   update_last [0:1];
    wire [1:0]   update_started [0:1];
    wire [13:0]  update_tail [0:1];
    wire [9:0]   update_fill [0:1];
    wire [13:0]  update_successor [0:1];
    wire [12:0]  update_count [0:1];
    wire [1:0]   update_lag;
    wire [4:0]   update_margin [0:1];
    wire [1:0]   update_truncated;
    wire [1:0]   update_overflow;

    generate
        for (p = 0; p < 2; p = p + 1) begin : g_update
            localparam LANE = (p == 1);
            wire lane = swap ^ LANE;
            assign update_has_page[p] = has_page_n[lane];
            assign update_head[p] = head_n[lane];
            assign update_last[p] = last_n[lane];
            assign update_started[p] = started_n[lane];
            assign update_tail[p] = tail_n[lane];
            assign update_fill[p] = fill_n[lane];
            assign update_successor[p] = successor_n[lane];
            assign update_count[p] = count_n[lane];
            assign update_lag[p] = lag_n[lane];
            assign update_margin[p] = margin_n[lane];
            assign update_truncated[p] = truncated_n[lane];
            assign update_overflow[p] = overflow_n[lane];
        end
    endgenerate

    // Fetch the successor of a half that moved to an inner page. A half moves at most once
    // every 16 of its hits, so the fetched value lands long before it is used, and the link
    // of an inner page no longer changes.
    reg  [1:0]   fetch_valid;
    reg  [4:0]   fetch_slot [0:1];
    reg  [6:0]   fetch_page [0:1];
    reg  [6:0]   link [0:127];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid <= 2'b00;
        end else begin
            fetch_valid <= move_l & ~next_is_last_l;
        end
    end

    always @(posedge clk) begin
        fetch_slot[0] <= slot_l[0];
        fetch_slot[1] <= slot_l[1];
        fetch_page[0] <= next_page_l[0];
        fetch_page[1] <= next_page_l[1];
    end

    wire [6:0]   fetched [0:1];
    assign fetched[0] = link[fetch_page[0]];
    assign fetched[1] = link[fetch_page[1]];

    // Bunch table, one clock gate per entry
    generate
        for (e = 0; e < 32; e = e + 1) begin : g_entry
            localparam [4:0] INDEX = e;
            wire       from_first = request_valid[0] & (slot_r[0] == INDEX);
            wire       from_second = request_valid[1] & (slot_r[1] == INDEX);
            wire       from_loop = from_first | from_second;
            wire       fetch_own0 = fetch_valid[0] & (fetch_slot[0] == INDEX);
            wire       fetch_own1 = fetch_valid[1] & (fetch_slot[1] == INDEX);
            wire       clear = free_slot_valid & (free_slot == INDEX);
            wire       enable = from_loop | fetch_own0 | fetch_own1 | clear;
            wire       source = ~from_first;
            wire       gated_clock;

            reg        has_page;
            reg  [6:0] head;
            reg  [6:0] last;
            reg  [1:0] started;
            reg  [13:0] tail;
            reg  [9:0] fill;
            reg  [13:0] successor;
            reg  [12:0] count;
            reg        lag;
            reg  [4:0] margin;
            reg        truncated;
            reg        overflow;

            evb_clock_gate u_clock_gate (
                .clk     (clk),
                .enable  (enable),
                .scan_en (scan_en),
                .gclk    (gated_clock)
            );

            // Control fields, cleared when the sequencer frees the slot
            always @(posedge gated_clock or negedge rst_n) begin
                if (!rst_n) begin
                    has_page <= 1'b0;
                    started <= 2'b00;
                    count <= 13'd0;
                    lag <= 1'b0;
                    margin <= 5'd0;
                    truncated <= 1'b0;
                    overflow <= 1'b0;
                end else if (clear) begin
                    has_page <= 1'b0;
                    started <= 2'b00;
                    count <= 13'd0;
                    lag <= 1'b0;
                    margin <= 5'd0;
                    truncated <= 1'b0;
                    overflow <= 1'b0;
                end else if (from_loop) begin
                    has_page <= update_has_page[source];
                    started <= update_started[source];
                    count <= update_count[source];
                    lag <= update_lag[source];
                    margin <= update_margin[source];
                    truncated <= update_truncated[source];
                    overflow <= update_overflow[source];
                end
            end

            // Page fields, meaningful only while has_page and started say so
            always @(posedge gated_clock) begin
                if (from_loop) begin
                    head <= update_head[source];
                    last <= update_last[source];
                    tail <= update_tail[source];
                    fill <= update_fill[source];
                end
                if (fetch_own0) begin
                    successor[6:0] <= fetched[0];
                end else if (from_loop) begin
                    successor[6:0] <= update_successor[source][6:0];
                end
                if (fetch_own1) begin
                    successor[13:7] <= fetched[1];
                end else if (from_loop) begin
                    successor[13:7] <= update_successor[source][13:7];
                end
            end

            // Check that nothing writes a slot while the sequencer frees it
            always @(posedge clk) begin
                if (clear) begin
                    assert (!from_loop && !fetch_own0 && !fetch_own1);
                end
            end

            assign all_has_page[e] = has_page;
            assign all_head[7 * e +: 7] = head;
            assign all_last[7 * e +: 7] = last;
            assign all_started[2 * e +: 2] = started;
            assign all_tail[14 * e +: 14] = tail;
            assign all_fill[10 * e +: 10] = fill;
            assign all_successor[14 * e +: 14] = successor;
            assign all_count[13 * e +: 13] = count;
            assign all_lag[e] = lag;
            assign all_margin[5 * e +: 5] = margin;
            assign all_truncated[e] = truncated;
            assign all_overflow[e] = overflow;
        end
    endgenerate

    // Link the new pages
    wire [1:0]   link_write;
    assign link_write[0] = got_l[0] & has_page_r[swap];
    assign link_write[1] = got_l[1] & has_page_r[~swap] & ~share;

    always @(posedge clk) begin
        if (link_write[0]) begin
            link[last_r[swap]] <= new_page_l[0];
        end
        if (link_write[1]) begin
            link[last_r[~swap]] <= new_page_l[1];
        end
    end

    // Take the allocated pages and return the sequencer's page
    wire [127:0] taken_low = got_l[0] ? (128'd1 << lowest) : 128'd0;
    wire [127:0] taken_high = (got_l[1] & ~share) ? (128'd1 << highest) : 128'd0;
    wire [127:0] returned = free_page_valid ? (128'd1 << free_page) : 128'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_map <= {128{1'b1}};
        end else begin
            free_map <= (free_map & ~taken_low & ~taken_high) | returned;
        end
    end

    // Check that a page is taken only when free, and once
    always @(posedge clk) begin
        if (rst_n && got_l[0]) begin
            assert (free_map[lowest]);
        end
        if (rst_n && got_l[1] && !share) begin
            assert (free_map[highest] && !(got_l[0] && lowest == highest));
        end
        if (rst_n && free_page_valid) begin
            assert (!free_map[free_page]);
        end
    end

    // Register the write commands, one set per lane
    reg  [3:0]   command_enable [0:1];
    reg  [8:0]   command_address [0:1];
    reg  [31:0]  command_data [0:1];

    generate
        for (p = 0; p < 2; p = p + 1) begin : g_command
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    command_enable[p] <= 4'd0;
                end else begin
                    command_enable[p] <= accept_l[p] ? (4'd1 << write_index_l[p][1:0]) : 4'd0;
                end
            end

            // Store the hit with even parity over the whole word
            always @(posedge clk) begin
                command_address[p] <= {write_page_l[p], write_index_l[p][3:2]};
                command_data[p] <= {^hit_l[p], 1'b0, hit_l[p]};
            end

            assign write_address[9 * p +: 9] = command_address[p];
            assign write_data[32 * p +: 32] = command_data[p];
        end
    endgenerate

    assign write_enable = {command_enable[1][3], command_enable[0][3],
                           command_enable[1][2], command_enable[0][2],
                           command_enable[1][1], command_enable[0][1],
                           command_enable[1][0], command_enable[0][0]};

    // Register the counter increments
    reg  [1:0]   stored_count;
    reg  [1:0]   truncated_count;
    reg  [1:0]   overflow_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stored_count <= 2'd0;
            truncated_count <= 2'd0;
            overflow_count <= 2'd0;
        end else begin
            stored_count <= {1'b0, accept_l[0]} + {1'b0, accept_l[1]};
            truncated_count <= {1'b0, truncate_l[0]} + {1'b0, truncate_l[1]};
            overflow_count <= {1'b0, overflow_l[0]} + {1'b0, overflow_l[1]};
        end
    end

    assign count_stored = stored_count;
    assign count_truncated = truncated_count;
    assign count_overflow = overflow_count;

    // Serve the sequencer's reads
    assign read_has_page = all_has_page[read_slot];
    assign read_head = all_head[7 * read_slot +: 7];
    assign read_last = all_last[7 * read_slot +: 7];
    assign read_started = all_started[2 * read_slot +: 2];
    assign read_tail = all_tail[14 * read_slot +: 14];
    assign read_fill = all_fill[10 * read_slot +: 10];
    assign read_count = all_count[13 * read_slot +: 13];
    assign read_truncated = all_truncated[read_slot];
    assign read_overflow = all_overflow[read_slot];
    assign link_next = link[link_page];

endmodule
