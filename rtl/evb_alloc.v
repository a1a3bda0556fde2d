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
    // fewer free pages than the reserve in the next cycle
    output wire         store_low,
    // counter increments
    output wire [1:0]   count_stored,
    output wire [1:0]   count_truncated,
    output wire [1:0]   count_overflow
);

    genvar e;
    genvar p;
    genvar s;
    integer level;
    integer node;

    // Decode the lane slots in two groups ahead of the lane registers and finish behind
    // them, which splits the decode between the arbiter's path and the allocator's
    wire [7:0]   lane_upper;
    wire [15:0]  lane_lower;

    generate
        for (e = 0; e < 4; e = e + 1) begin : g_upper
            assign lane_upper[e] = lane_valid[0] & (lane_slot[4:3] == e);
            assign lane_upper[4 + e] = lane_valid[1] & (lane_slot[9:8] == e);
        end
        for (e = 0; e < 8; e = e + 1) begin : g_lower
            assign lane_lower[e] = (lane_slot[2:0] == e);
            assign lane_lower[8 + e] = (lane_slot[7:5] == e);
        end
    endgenerate

    // Lane registers. The slot decode is held four times, so that the decision reads do not
    // wait behind the buffer trees of the page field reads and the entry updates.
    reg  [1:0]   request_valid;
    reg  [9:0]   request_slot;
    reg  [59:0]  request_hit;
    reg  [23:0]  decide_decode;
    reg  [23:0]  data_decode;
    reg  [23:0]  entry_decode;
    reg  [23:0]  steer_decode;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 2'b00;
            decide_decode <= 24'd0;
            data_decode <= 24'd0;
            entry_decode <= 24'd0;
            steer_decode <= 24'd0;
        end else begin
            request_valid <= lane_valid;
            decide_decode <= {lane_lower, lane_upper};
            data_decode <= {lane_lower, lane_upper};
            entry_decode <= {lane_lower, lane_upper};
            steer_decode <= {lane_lower, lane_upper};
        end
    end

    wire [63:0]  decide_match;
    wire [63:0]  data_match;
    wire [63:0]  entry_match;
    wire [63:0]  steer_match;

    generate
        for (e = 0; e < 64; e = e + 1) begin : g_match
            localparam integer UPPER = 4 * (e / 32) + (e % 32) / 8;
            localparam integer LOWER = 8 + 8 * (e / 32) + e % 8;
            assign decide_match[e] = decide_decode[UPPER] & decide_decode[LOWER];
            assign data_match[e] = data_decode[UPPER] & data_decode[LOWER];
            assign entry_match[e] = entry_decode[UPPER] & entry_decode[LOWER];
            assign steer_match[e] = steer_decode[UPPER] & steer_decode[LOWER];
        end
    endgenerate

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
    wire [415:0] all_count;
    wire [31:0]  all_lag;
    wire [159:0] all_margin;
    wire [31:0]  all_truncated;
    wire [31:0]  all_overflow;
    wire [63:0]  all_need;
    wire [31:0]  all_at_limit;
    wire [31:0]  all_near_limit;

    // Write positions that each entry forms from its own fields, for the data reads
    wire [447:0] all_base;
    wire [447:0] all_next;
    wire [255:0] all_index;
    wire [63:0]  all_fetch;

    // Flag every entry at and next to the limit one cycle ahead, so that the decision reads
    // registers. The limit is registered here first, because it comes from the far edge of
    // the block. A new limit so takes effect two cycles late, which the configuration
    // crossing hides.
    reg  [12:0]  limit;
    reg  [12:0]  limit_less_one;
    reg          limit_zero;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            limit <= 13'h1000;
            limit_less_one <= 13'h0FFF;
            limit_zero <= 1'b0;
        end else begin
            limit <= cfg_limit;
            limit_less_one <= cfg_limit - 13'd1;
            limit_zero <= (cfg_limit == 13'd0);
        end
    end

    // Read both requests' entries through their slot matches. The data reads take the write
    // positions that each entry forms from its own fields.
    wire [4:0]   slot_r [0:1];
    wire [1:0]   need_r [0:1];
    wire [1:0]   at_limit_r;
    wire [1:0]   near_limit_r;
    wire [1:0]   lag_r;
    wire [4:0]   margin_r [0:1];
    wire [12:0]  count_r [0:1];
    wire [1:0]   lag_data_r;
    wire [4:0]   margin_data_r [0:1];
    wire [1:0]   has_page_r;
    wire [6:0]   last_r [0:1];
    wire [13:0]  base_r [0:1];
    wire [13:0]  next_r [0:1];
    wire [7:0]   index_r [0:1];
    wire [1:0]   fetch_r [0:1];

    generate
        for (p = 0; p < 2; p = p + 1) begin : g_request
            integer i;
            integer j;
            reg  [1:0]  need;
            reg         at_limit;
            reg         near_limit;
            reg         lag;
            reg  [4:0]  margin;
            reg  [12:0] count;
            reg         has_page;
            reg  [6:0]  last;
            reg  [13:0] base;
            reg  [13:0] next;
            reg  [7:0]  index;
            reg  [1:0]  fetch;
            reg         lag_data;
            reg  [4:0]  margin_data;

            // Read the decision flags
            always @* begin
                need = 2'b00;
                at_limit = 1'b0;
                near_limit = 1'b0;
                lag = 1'b0;
                margin = 5'd0;
                count = 13'd0;
                for (i = 0; i < 32; i = i + 1) begin
                    need = need | (all_need[2 * i +: 2] & {2{decide_match[32 * p + i]}});
                    at_limit = at_limit | (all_at_limit[i] & decide_match[32 * p + i]);
                    near_limit = near_limit | (all_near_limit[i] & decide_match[32 * p + i]);
                    lag = lag | (all_lag[i] & decide_match[32 * p + i]);
                    margin = margin | (all_margin[5 * i +: 5] & {5{decide_match[32 * p + i]}});
                    count = count | (all_count[13 * i +: 13] & {13{decide_match[32 * p + i]}});
                end
            end

            // Read the write positions, and the lag once more for the lane choice of the data
            always @* begin
                has_page = 1'b0;
                last = 7'd0;
                base = 14'd0;
                next = 14'd0;
                index = 8'd0;
                fetch = 2'b00;
                lag_data = 1'b0;
                margin_data = 5'd0;
                for (j = 0; j < 32; j = j + 1) begin
                    has_page = has_page | (all_has_page[j] & data_match[32 * p + j]);
                    last = last | (all_last[7 * j +: 7] & {7{data_match[32 * p + j]}});
                    base = base | (all_base[14 * j +: 14] & {14{data_match[32 * p + j]}});
                    next = next | (all_next[14 * j +: 14] & {14{data_match[32 * p + j]}});
                    index = index | (all_index[8 * j +: 8] & {8{data_match[32 * p + j]}});
                    fetch = fetch | (all_fetch[2 * j +: 2] & {2{data_match[32 * p + j]}});
                    lag_data = lag_data | (all_lag[j] & steer_match[32 * p + j]);
                    margin_data = margin_data | (all_margin[5 * j +: 5] & {5{steer_match[32 * p + j]}});
                end
            end

            assign slot_r[p] = request_slot[5 * p +: 5];
            assign need_r[p] = need;
            assign at_limit_r[p] = at_limit;
            assign near_limit_r[p] = near_limit;
            assign lag_r[p] = lag;
            assign margin_r[p] = margin;
            assign count_r[p] = count;
            assign lag_data_r[p] = lag_data;
            assign margin_data_r[p] = margin_data;
            assign has_page_r[p] = has_page;
            assign last_r[p] = last;
            assign base_r[p] = base;
            assign next_r[p] = next;
            assign index_r[p] = index;
            assign fetch_r[p] = fetch;
        end
    endgenerate

    // Steer each hit to the lagging half of its bunch. When both bunches lag on one lane,
    // the one that lags further takes it, which keeps every bunch's halves within a few words.
    function lane_swap;
        input [1:0] valid;
        input       same_bunch;
        input       lag_first;
        input       lag_second;
        input [4:0] margin_first;
        input [4:0] margin_second;
        begin
            case (valid)
                2'b01: lane_swap = lag_first;
                2'b10: lane_swap = ~lag_second;
                2'b11: begin
                    if (same_bunch) begin
                        lane_swap = 1'b0;
                    end else if (lag_first != lag_second) begin
                        lane_swap = lag_first;
                    end else if (margin_second > margin_first) begin
                        lane_swap = ~lag_second;
                    end else begin
                        lane_swap = lag_first;
                    end
                end
                default: lane_swap = 1'b0;
            endcase
        end
    endfunction

    // Choose the lanes twice from separate reads: once for the decision, and once for the
    // write commands, fetches and links, whose wide multiplexers would otherwise load it
    wire same = request_valid[0] & request_valid[1] & (slot_r[0] == slot_r[1]);
    wire swap = lane_swap(request_valid, same, lag_r[0], lag_r[1], margin_r[0], margin_r[1]);
    wire swap_data = lane_swap(request_valid, same, lag_data_r[0], lag_data_r[1], margin_data_r[0], margin_data_r[1]);

    // Two free-page candidates from each end of the map, for the pages of the next cycle
    reg  [127:0] free_map;
    reg  [127:0] low_any;
    reg  [127:0] low_two;
    reg  [895:0] low_first;
    reg  [895:0] low_second;
    reg  [127:0] high_any;
    reg  [127:0] high_two;
    reg  [895:0] high_first;
    reg  [895:0] high_second;

    always @* begin
        low_any = free_map;
        low_two = 128'd0;
        low_first = 896'd0;
        low_second = 896'd0;
        high_any = free_map;
        high_two = 128'd0;
        high_first = 896'd0;
        high_second = 896'd0;
        for (level = 0; level < 7; level = level + 1) begin
            for (node = 0; node < (64 >> level); node = node + 1) begin
                if (low_two[2 * node]) begin
                    low_second[7 * node +: 7] = low_second[7 * (2 * node) +: 7];
                end else if (low_any[2 * node]) begin
                    low_second[7 * node +: 7] = low_first[7 * (2 * node + 1) +: 7] | (7'd1 << level);
                end else begin
                    low_second[7 * node +: 7] = low_second[7 * (2 * node + 1) +: 7] | (7'd1 << level);
                end
                if (low_any[2 * node]) begin
                    low_first[7 * node +: 7] = low_first[7 * (2 * node) +: 7];
                end else begin
                    low_first[7 * node +: 7] = low_first[7 * (2 * node + 1) +: 7] | (7'd1 << level);
                end
                low_two[node] = low_two[2 * node] | low_two[2 * node + 1] | (low_any[2 * node] & low_any[2 * node + 1]);
                low_any[node] = low_any[2 * node] | low_any[2 * node + 1];
                if (high_two[2 * node + 1]) begin
                    high_second[7 * node +: 7] = high_second[7 * (2 * node + 1) +: 7] | (7'd1 << level);
                end else if (high_any[2 * node + 1]) begin
                    high_second[7 * node +: 7] = high_first[7 * (2 * node) +: 7];
                end else begin
                    high_second[7 * node +: 7] = high_second[7 * (2 * node) +: 7];
                end
                if (high_any[2 * node + 1]) begin
                    high_first[7 * node +: 7] = high_first[7 * (2 * node + 1) +: 7] | (7'd1 << level);
                end else begin
                    high_first[7 * node +: 7] = high_first[7 * (2 * node) +: 7];
                end
                high_two[node] = high_two[2 * node] | high_two[2 * node + 1] | (high_any[2 * node] & high_any[2 * node + 1]);
                high_any[node] = high_any[2 * node] | high_any[2 * node + 1];
            end
        end
    end

    wire [6:0]   low_next = low_second[6:0];
    wire [6:0]   high_next = high_second[6:0];

    // Hold the lowest and highest free page and the free page count in registers, so that
    // neither the decision nor the entries wait for a search of the map
    reg  [6:0]   lowest;
    reg  [6:0]   highest;
    reg  [7:0]   free_count;
    wire         any_free = (free_count != 8'd0);
    wire         two_free = (free_count > 8'd1);
    wire         three_free = (free_count > 8'd2);

    // Decide drop and page for both lane choices, so that the swap picks a finished result.
    // Lane 0 counts first, and a lone free page wanted by two bunches goes to lane 0 only,
    // so that no page enters two chains.
    wire [1:0]   accept_s [0:1];
    wire [1:0]   got_s [0:1];
    wire [1:0]   truncate_s [0:1];
    wire [1:0]   overflow_s [0:1];
    wire [1:0]   share_s;

    generate
        for (s = 0; s < 2; s = s + 1) begin : g_choice
            localparam integer FIRST = s;
            localparam integer SECOND = 1 - s;
            wire valid0 = request_valid[FIRST];
            wire valid1 = request_valid[SECOND];
            wire limit0 = at_limit_r[FIRST];
            wire need0 = need_r[FIRST][0];
            wire need1 = need_r[SECOND][1];
            wire page0 = valid0 & ~limit0 & need0;
            wire accept0 = valid0 & ~limit0 & (~need0 | any_free);
            wire limit1 = same ? (limit0 | (accept0 & near_limit_r[FIRST])) : at_limit_r[SECOND];
            wire page1 = valid1 & ~limit1 & need1;
            wire room1 = any_free & (same | ~page0 | two_free);

            assign accept_s[s] = {valid1 & ~limit1 & (~need1 | room1), accept0};
            assign got_s[s] = {page1 & room1, page0 & any_free};
            assign truncate_s[s] = {valid1 & limit1, valid0 & limit0};
            assign overflow_s[s] = {page1 & ~room1, page0 & ~any_free};
            assign share_s[s] = same & page0 & page1;
        end
    endgenerate

    // Take the chosen result per lane
    wire [1:0]   accept_l = swap ? accept_s[1] : accept_s[0];
    wire [1:0]   got_l = swap ? got_s[1] : got_s[0];
    wire [1:0]   truncate_l = swap ? truncate_s[1] : truncate_s[0];
    wire [1:0]   overflow_l = swap ? overflow_s[1] : overflow_s[0];
    wire         share = swap ? share_s[1] : share_s[0];

    // Hand each request its own lane's result. In the same bunch both requests carry the
    // entry, and the entry merges the two.
    wire [1:0]   accept_half [0:1];
    wire [1:0]   got_half [0:1];
    wire [1:0]   truncate_r;
    wire [1:0]   overflow_r;
    wire [12:0]  update_count [0:1];
    wire [1:0]   update_at_limit;
    wire [1:0]   update_near_limit;
    wire [1:0]   update_lag;
    wire [4:0]   update_margin [0:1];

    assign accept_half[0] = {swap & accept_s[1][1], ~swap & accept_s[0][0]};
    assign accept_half[1] = {~swap & accept_s[0][1], swap & accept_s[1][0]};
    assign got_half[0] = {swap & got_s[1][1], ~swap & got_s[0][0]};
    assign got_half[1] = {~swap & got_s[0][1], swap & got_s[1][0]};

    generate
        for (p = 0; p < 2; p = p + 1) begin : g_update
            localparam integer Q = 1 - p;
            wire        accept_own = |accept_half[p];
            wire        accept_other = same & (|accept_half[Q]);
            wire        lane = swap ^ (p == 1);

            assign truncate_r[p] = swap ? truncate_s[1][Q] : truncate_s[0][p];
            assign overflow_r[p] = swap ? overflow_s[1][Q] : overflow_s[0][p];

            // Add the accepted hits, with both sums formed before the decision
            wire [12:0] count_one = count_r[p] + 13'd1;
            wire [12:0] count_two = count_r[p] + 13'd2;
            assign update_count[p] = (accept_own & accept_other) ? count_two : ((accept_own | accept_other) ? count_one : count_r[p]);

            // Compare the counts that this cycle can leave with the limit
            wire [13:0] count_wide = {1'b0, count_r[p]};
            wire [13:0] limit_wide = {1'b0, limit};
            wire [3:0]  reaches;
            assign reaches[0] = (count_wide >= limit_wide);
            assign reaches[1] = (count_wide + 14'd1 >= limit_wide);
            assign reaches[2] = (count_wide + 14'd2 >= limit_wide);
            assign reaches[3] = (count_wide + 14'd3 >= limit_wide);
            assign update_at_limit[p] = (accept_own & accept_other) ? reaches[2] : ((accept_own | accept_other) ? reaches[1] : reaches[0]);
            assign update_near_limit[p] = (accept_own & accept_other) ? reaches[3] : ((accept_own | accept_other) ? reaches[2] : reaches[1]);

            // Track the lagging half and its margin
            wire        single = accept_own ^ accept_other;
            wire        single_lane = accept_own ? lane : ~lane;
            wire        on_lag = (single_lane == lag_r[p]);
            wire        margin_zero = (margin_r[p] == 5'd0);
            wire [4:0]  margin_down = margin_zero ? 5'd1 : margin_r[p] - 5'd1;
            wire [4:0]  margin_up = (margin_r[p] == 5'd31) ? margin_r[p] : margin_r[p] + 5'd1;
            assign update_lag[p] = (single & on_lag & margin_zero) ? ~lag_r[p] : lag_r[p];
            assign update_margin[p] = ~single ? margin_r[p] : (on_lag ? margin_down : margin_up);
        end
    endgenerate

    // Lane results for the write commands, the fetches and the link writes
    wire         source0 = swap_data;
    wire         source1 = ~swap_data;
    wire [4:0]   slot_l [0:1];
    wire [29:0]  hit_l [0:1];
    wire [1:0]   parity_r = {^request_hit[59:30], ^request_hit[29:0]};
    wire [1:0]   parity_l = {parity_r[source1], parity_r[source0]};
    wire [6:0]   new_page_l [0:1];
    wire [6:0]   write_page_l [0:1];
    wire [3:0]   write_index_l [0:1];
    wire [6:0]   next_page_l [0:1];
    wire [1:0]   fetch_l = {fetch_r[source1][1], fetch_r[source0][0]};

    assign slot_l[0] = slot_r[source0];
    assign slot_l[1] = slot_r[source1];
    assign hit_l[0] = request_hit[30 * source0 +: 30];
    assign hit_l[1] = request_hit[30 * source1 +: 30];
    assign new_page_l[0] = lowest;
    assign new_page_l[1] = share ? lowest : highest;
    assign next_page_l[0] = next_r[source0][6:0];
    assign next_page_l[1] = next_r[source1][13:7];
    assign write_page_l[0] = got_l[0] ? new_page_l[0] : base_r[source0][6:0];
    assign write_page_l[1] = got_l[1] ? new_page_l[1] : base_r[source1][13:7];
    assign write_index_l[0] = index_r[source0][3:0];
    assign write_index_l[1] = index_r[source1][7:4];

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
            fetch_valid <= accept_l & fetch_l;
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

    // Bunch table, with one clock gate for the control fields and one for the page fields of
    // each entry. Each entry forms its own next state from the per-request results, so that
    // no update waits for a second read of the table.
    generate
        for (e = 0; e < 32; e = e + 1) begin : g_entry
            localparam [4:0] INDEX = e;
            wire       from_first = entry_match[e];
            wire       from_second = entry_match[32 + e];
            wire       from_loop = from_first | from_second;
            wire       fetch_own0 = fetch_valid[0] & (fetch_slot[0] == INDEX);
            wire       fetch_own1 = fetch_valid[1] & (fetch_slot[1] == INDEX);
            wire       clear = free_slot_valid & (free_slot == INDEX);
            wire       control_enable = from_loop | clear;
            wire       page_enable = from_loop | fetch_own0 | fetch_own1;
            wire       source = ~from_first;
            wire       control_clock;
            wire       page_clock;

            reg        has_page;
            reg  [6:0] head;
            reg  [6:0] last;
            reg  [1:0] started;
            reg  [1:0] at_last;
            reg  [13:0] tail;
            reg  [9:0] fill;
            reg  [13:0] successor;
            reg  [12:0] count;
            reg        lag;
            reg  [4:0] margin;
            reg        truncated;
            reg        overflow;
            reg        at_limit;
            reg        near_limit;

            evb_clock_gate u_control_gate (
                .clk     (clk),
                .enable  (control_enable),
                .scan_en (scan_en),
                .gclk    (control_clock)
            );

            evb_clock_gate u_page_gate (
                .clk     (clk),
                .enable  (page_enable),
                .scan_en (scan_en),
                .gclk    (page_clock)
            );

            // Flags for the decision
            wire [1:0] full = {~started[1] | fill[9], ~started[0] | fill[4]};
            wire [1:0] at_end = {started[1] ? at_last[1] : ~has_page, started[0] ? at_last[0] : ~has_page};
            wire [1:0] moves = full & ~at_end;

            // Find the halves that take a hit or a new page
            wire [1:0] accepted = ({2{from_first}} & accept_half[0]) | ({2{from_second}} & accept_half[1]);
            wire [1:0] got = ({2{from_first}} & got_half[0]) | ({2{from_second}} & got_half[1]);
            wire       grow = |got;
            wire       dropped = (from_first & truncate_r[0]) | (from_second & truncate_r[1]);
            wire       lost = (from_first & overflow_r[0]) | (from_second & overflow_r[1]);

            // Form each half's next page, its write page and index, and its next fill
            wire [13:0] next = {started[1] ? successor[13:7] : head, started[0] ? successor[6:0] : head};
            wire [13:0] base = {full[1] ? next[13:7] : tail[13:7], full[0] ? next[6:0] : tail[6:0]};
            wire [1:0] next_is_last = {next[13:7] == last, next[6:0] == last};
            wire [7:0] index = {full[1] ? 4'd0 : fill[8:5], full[0] ? 4'd0 : fill[3:0]};
            wire [9:0] fill_next = {full[1] ? 5'd1 : fill[9:5] + 5'd1, full[0] ? 5'd1 : fill[4:0] + 5'd1};

            // Advance each half to its new page, and see whether it then stands on the last page
            wire [1:0] on_last = (accepted & moves & next_is_last) | (~(accepted & moves) & at_last);
            wire [1:0] at_last_next = grow ? got : on_last;

            // Control fields, cleared when the sequencer frees the slot
            always @(posedge control_clock or negedge rst_n) begin
                if (!rst_n) begin
                    has_page <= 1'b0;
                    started <= 2'b00;
                    at_last <= 2'b00;
                    count <= 13'd0;
                    lag <= 1'b0;
                    margin <= 5'd0;
                    truncated <= 1'b0;
                    overflow <= 1'b0;
                end else if (from_loop) begin
                    has_page <= has_page | grow;
                    started <= started | accepted;
                    at_last <= at_last_next;
                    count <= update_count[source];
                    lag <= update_lag[source];
                    margin <= update_margin[source];
                    truncated <= truncated | dropped;
                    overflow <= overflow | lost;
                end else if (clear) begin
                    has_page <= 1'b0;
                    started <= 2'b00;
                    at_last <= 2'b00;
                    count <= 13'd0;
                    lag <= 1'b0;
                    margin <= 5'd0;
                    truncated <= 1'b0;
                    overflow <= 1'b0;
                end
            end

            // Limit flags, on the free-running clock because the limit can change in any cycle
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    at_limit <= 1'b0;
                    near_limit <= 1'b0;
                end else if (from_loop) begin
                    at_limit <= update_at_limit[source];
                    near_limit <= update_near_limit[source];
                end else if (clear) begin
                    at_limit <= limit_zero;
                    near_limit <= limit_zero | (limit_less_one == 13'd0);
                end else begin
                    at_limit <= (count >= limit);
                    near_limit <= limit_zero | (count >= limit_less_one);
                end
            end

            // Page fields, meaningful only while has_page and started say so. Lane 0's page
            // is the lowest free one, and lane 1 takes the highest unless it shares lane 0's,
            // so a half that only sees the chain grow links to the other half's page.
            always @(posedge page_clock) begin
                if (!has_page && got[0]) begin
                    head <= lowest;
                end else if (!has_page && got[1]) begin
                    head <= highest;
                end
                if (got[0]) begin
                    last <= lowest;
                end else if (got[1]) begin
                    last <= highest;
                end
                if (got[0]) begin
                    tail[6:0] <= lowest;
                end else if (accepted[0]) begin
                    tail[6:0] <= base[6:0];
                end
                if (got[1] && got[0]) begin
                    tail[13:7] <= lowest;
                end else if (got[1]) begin
                    tail[13:7] <= highest;
                end else if (accepted[1]) begin
                    tail[13:7] <= base[13:7];
                end
                if (accepted[0]) begin
                    fill[4:0] <= fill_next[4:0];
                end
                if (accepted[1]) begin
                    fill[9:5] <= fill_next[9:5];
                end
                if (fetch_own0) begin
                    successor[6:0] <= fetched[0];
                end else if (got[1] && !got[0] && on_last[0]) begin
                    successor[6:0] <= highest;
                end
                if (fetch_own1) begin
                    successor[13:7] <= fetched[1];
                end else if (got[0] && !got[1] && on_last[1]) begin
                    successor[13:7] <= lowest;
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
            assign all_count[13 * e +: 13] = count;
            assign all_lag[e] = lag;
            assign all_margin[5 * e +: 5] = margin;
            assign all_truncated[e] = truncated;
            assign all_overflow[e] = overflow;
            assign all_need[2 * e +: 2] = full & at_end;
            assign all_at_limit[e] = at_limit;
            assign all_near_limit[e] = near_limit;
            assign all_base[14 * e +: 14] = base;
            assign all_next[14 * e +: 14] = next;
            assign all_index[8 * e +: 8] = index;
            assign all_fetch[2 * e +: 2] = moves & ~next_is_last;
        end
    endgenerate

    // Link the new pages one cycle later, off the decision path. A link is read no earlier
    // than two cycles after its page stopped being the last of its chain, so the late write
    // is never read stale.
    reg  [1:0]   link_write;
    reg  [6:0]   link_address [0:1];
    reg  [6:0]   link_data [0:1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_write <= 2'b00;
        end else begin
            link_write[0] <= got_l[0] & has_page_r[source0];
            link_write[1] <= got_l[1] & has_page_r[source1] & ~share;
        end
    end

    always @(posedge clk) begin
        link_address[0] <= last_r[source0];
        link_address[1] <= last_r[source1];
        link_data[0] <= new_page_l[0];
        link_data[1] <= new_page_l[1];
    end

    always @(posedge clk) begin
        if (link_write[0]) begin
            link[link_address[0]] <= link_data[0];
        end
        if (link_write[1]) begin
            link[link_address[1]] <= link_data[1];
        end
    end

    // Check that no fetch reads a link still waiting to be written
    always @(posedge clk) begin
        if (rst_n && fetch_valid[0]) begin
            assert (!(link_write[0] && link_address[0] == fetch_page[0]) && !(link_write[1] && link_address[1] == fetch_page[0]));
        end
        if (rst_n && fetch_valid[1]) begin
            assert (!(link_write[0] && link_address[0] == fetch_page[1]) && !(link_write[1] && link_address[1] == fetch_page[1]));
        end
    end

    // Take the allocated pages and return the sequencer's page
    wire [127:0] taken_low = got_l[0] ? (128'd1 << lowest) : 128'd0;
    wire [127:0] taken_high = (got_l[1] & ~share) ? (128'd1 << highest) : 128'd0;
    wire [127:0] returned = free_page_valid ? (128'd1 << free_page) : 128'd0;

    wire [1:0]   taken_count = {1'b0, got_l[0]} + {1'b0, got_l[1] & ~share};
    wire [7:0]   kept_count = free_count + {7'd0, free_page_valid};

    // Find the next candidates among the two from each end and the returned page, for every
    // way this cycle can take pages, and pick one once the decision is known
    wire         take_low = got_l[0];
    wire         take_high = got_l[1] & ~share;
    wire         return_low_first = free_page_valid & (~any_free | (free_page < lowest));
    wire         return_low_second = free_page_valid & (~two_free | (free_page < low_next));
    wire         return_low_both = free_page_valid & (~three_free | (free_page < low_next));
    wire         return_high_first = free_page_valid & (~any_free | (free_page > highest));
    wire         return_high_second = free_page_valid & (~two_free | (free_page > high_next));
    wire         return_high_both = free_page_valid & (~three_free | (free_page > high_next));
    wire         return_low_other = free_page_valid & (~two_free | (free_page < lowest));
    wire         return_high_other = free_page_valid & (~two_free | (free_page > highest));
    wire [6:0]   low_none = return_low_first ? free_page : lowest;
    wire [6:0]   low_only_low = return_low_second ? free_page : low_next;
    wire [6:0]   low_only_high = return_low_other ? free_page : lowest;
    wire [6:0]   low_both = return_low_both ? free_page : low_next;
    wire [6:0]   high_none = return_high_first ? free_page : highest;
    wire [6:0]   high_only_low = return_high_other ? free_page : highest;
    wire [6:0]   high_only_high = return_high_second ? free_page : high_next;
    wire [6:0]   high_both = return_high_both ? free_page : high_next;
    wire [6:0]   low_chosen = take_low ? (take_high ? low_both : low_only_low) : (take_high ? low_only_high : low_none);
    wire [6:0]   high_chosen = take_low ? (take_high ? high_both : high_only_low) : (take_high ? high_only_high : high_none);

    // Flag a store left with fewer free pages than the reserve. Registered, the flag masks
    // the grants of the next cycle, which take their pages in the cycle after it, so the
    // reserve covers two decisions of two pages each. The compares use the count alone,
    // and the late decision only selects one.
    localparam [7:0] RESERVE = 8'd4;

    wire [2:0]   short_after = {kept_count < RESERVE + 8'd2, kept_count < RESERVE + 8'd1, kept_count < RESERVE};

    assign store_low = (take_low & take_high) ? short_after[2] : ((take_low | take_high) ? short_after[1] : short_after[0]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_map <= {128{1'b1}};
            free_count <= 8'd128;
            lowest <= 7'd0;
            highest <= 7'd127;
        end else begin
            free_map <= (free_map & ~taken_low & ~taken_high) | returned;
            free_count <= kept_count - {6'd0, taken_count};
            lowest <= low_chosen;
            highest <= high_chosen;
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
        if (rst_n) begin
            assert (any_free == (|free_map) && (!any_free || two_free == (lowest != highest)));
        end
        if (rst_n && any_free) begin
            assert (lowest == low_first[6:0] && highest == high_first[6:0]);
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
                command_data[p] <= {parity_l[p], 1'b0, hit_l[p]};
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
