// Bunch alignment and lane arbiter

module evb_arbiter (
    input  wire         clk,
    input  wire         rst_n,
    // FIFO heads
    input  wire [7:0]   head_valid,
    input  wire [255:0] head_word,
    input  wire [7:0]   group_active,
    input  wire [7:0]   group_drop,
    output wire [7:0]   pop,
    // lane buses to the allocator
    output wire [1:0]   lane_valid,
    output wire [9:0]   lane_slot,
    output wire [59:0]  lane_hit,
    // slot window and positions for the join
    input  wire [5:0]   free_slot,
    output wire [47:0]  group_slot,
    output wire [5:0]   open_slot,
    // sequencer reads
    input  wire [4:0]   read_slot,
    output wire [11:0]  read_bunch_id,
    output wire [7:0]   read_missing,
    // counter increments
    output wire [3:0]   count_discarded,
    output wire [3:0]   count_missing
);

    genvar g;
    integer i;

    // Slot table
    reg  [5:0]   open_pointer;
    reg  [383:0] bunch_ids;
    reg  [255:0] missing;

    // Group positions: the slot of the next word, and the bunch ID its words are compared with
    reg  [47:0]  position;
    reg  [95:0]  compare_id;
    reg  [7:0]   at_open;
    reg  [11:0]  youngest_id;

    // A group that has just become active opens no slot while a settled group is active,
    // so that a group ahead of the others cannot make their bunches look older
    reg  [7:0]   joining;
    wire         any_settled = |(group_active & ~joining);

    wire [5:0]   in_flight = open_pointer - free_slot;
    wire         in_use = (in_flight != 6'd0);
    wire         window_open = ~in_flight[5];

    // Classify each group's head word against its slot
    wire [7:0]   want_open;
    wire [7:0]   request;
    wire [7:0]   close;
    wire [7:0]   discard;
    wire [7:0]   skip;

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_classify
            wire        eob = head_word[32 * g + 31];
            wire [11:0] bunch_id = head_word[32 * g + 19 +: 12];
            wire [11:0] slot_id = compare_id[12 * g +: 12];
            wire [11:0] distance = bunch_id - slot_id;
            wire        equal = (bunch_id == slot_id);
            wire        behind = (distance >= 12'h800);
            wire        newer = ~equal & ~behind;
            wire        older = ~equal & behind;
            wire        live = group_active[g] & head_valid[g];

            // An unopened slot takes only a bunch newer than the youngest one in use
            wire        stale = in_use & ~newer;

            assign want_open[g] = live & at_open[g] & ~stale & window_open & ~(joining[g] & any_settled);
            assign request[g] = live & ~at_open[g] & equal & ~eob;
            assign close[g] = live & ~at_open[g] & equal & eob;
            assign discard[g] = live & ((at_open[g] & stale) | (~at_open[g] & older));
            assign skip[g] = live & ~at_open[g] & newer;
        end
    endgenerate

    // Open the next slot for the lowest group that asks
    reg  [7:0]   open_grant;

    always @* begin
        open_grant = 8'd0;
        for (i = 7; i >= 0; i = i - 1) begin
            if (want_open[i]) begin
                open_grant = 8'd1 << i;
            end
        end
    end

    wire         opening = |want_open;
    reg  [11:0]  open_id;

    always @* begin
        open_id = 12'd0;
        for (i = 0; i < 8; i = i + 1) begin
            if (open_grant[i]) begin
                open_id = open_id | head_word[32 * i + 19 +: 12];
            end
        end
    end

    // Grant two lanes round robin, from the rotate pointer upwards
    reg  [2:0]   rotate;
    reg  [7:0]   upper_mask;

    always @* begin
        for (i = 0; i < 8; i = i + 1) begin
            upper_mask[i] = (i >= rotate);
        end
    end

    wire [7:0]   upper = request & upper_mask;
    wire [7:0]   lower = request & ~upper_mask;
    wire [7:0]   upper_first = upper & (~upper + 8'd1);
    wire [7:0]   lower_first = lower & (~lower + 8'd1);
    wire [7:0]   upper_rest = upper & ~upper_first;
    wire [7:0]   lower_rest = lower & ~lower_first;
    wire [7:0]   upper_second = upper_rest & (~upper_rest + 8'd1);
    wire [7:0]   lower_second = lower_rest & (~lower_rest + 8'd1);
    wire [7:0]   grant_first = (|upper) ? upper_first : lower_first;
    wire [7:0]   grant_second = (|upper) ? ((|upper_rest) ? upper_second : lower_first) : lower_second;
    wire [7:0]   grant_last = (|grant_second) ? grant_second : grant_first;

    reg  [2:0]   last_index;

    always @* begin
        last_index = 3'd0;
        for (i = 0; i < 8; i = i + 1) begin
            if (grant_last[i]) begin
                last_index = i[2:0];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotate <= 3'd0;
        end else if (|request) begin
            rotate <= last_index + 3'd1;
        end
    end

    // Put the slot and stored fields of the granted heads on the lane buses
    reg  [34:0]  bus_first;
    reg  [34:0]  bus_second;

    always @* begin
        bus_first = 35'd0;
        bus_second = 35'd0;
        for (i = 0; i < 8; i = i + 1) begin
            if (grant_first[i]) begin
                bus_first = bus_first | {position[6 * i +: 5], head_word[32 * i + 19 +: 8], i[2:0], head_word[32 * i +: 19]};
            end
            if (grant_second[i]) begin
                bus_second = bus_second | {position[6 * i +: 5], head_word[32 * i + 19 +: 8], i[2:0], head_word[32 * i +: 19]};
            end
        end
    end

    assign lane_valid = {|grant_second, |grant_first};
    assign lane_slot = {bus_second[34:30], bus_first[34:30]};
    assign lane_hit = {bus_second[29:0], bus_first[29:0]};
    assign pop = grant_first | grant_second | close | discard;

    // Advance positions; an inactive group waits at the next unopened slot
    wire [5:0]   open_next = open_pointer + {5'd0, opening};
    wire [7:0]   advance = close | skip;
    reg  [47:0]  position_next;
    reg  [7:0]   at_open_next;

    always @* begin
        for (i = 0; i < 8; i = i + 1) begin
            if (!group_active[i]) begin
                position_next[6 * i +: 6] = open_next;
            end else if (advance[i]) begin
                position_next[6 * i +: 6] = position[6 * i +: 6] + 6'd1;
            end else begin
                position_next[6 * i +: 6] = position[6 * i +: 6];
            end
            at_open_next[i] = (position_next[6 * i +: 6] == open_next);
        end
    end

    // Load the compare ID for the next cycle: the youngest bunch at an unopened slot, a
    // slot opened in this cycle, or the slot ahead. Reading the slot ahead in parallel
    // keeps the slot table read off the path from the FIFO heads to the grants.
    reg  [95:0]  compare_next;
    reg  [4:0]   ahead;

    always @* begin
        for (i = 0; i < 8; i = i + 1) begin
            ahead = position[6 * i +: 5] + 5'd1;
            if (at_open_next[i]) begin
                compare_next[12 * i +: 12] = opening ? open_id : youngest_id;
            end else if (position_next[6 * i +: 6] == open_pointer) begin
                compare_next[12 * i +: 12] = open_id;
            end else if (advance[i]) begin
                compare_next[12 * i +: 12] = bunch_ids[12 * ahead +: 12];
            end else begin
                compare_next[12 * i +: 12] = compare_id[12 * i +: 12];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_pointer <= 6'd0;
            position <= 48'd0;
            at_open <= 8'hFF;
            joining <= 8'hFF;
        end else begin
            joining <= ~group_active | (joining & ~(request | close | open_grant));
            open_pointer <= open_next;
            position <= position_next;
            at_open <= at_open_next;
        end
    end

    always @(posedge clk) begin
        compare_id <= compare_next;
        if (opening) begin
            youngest_id <= open_id;
        end
    end

    // Record the bunch ID of an opened slot
    always @(posedge clk) begin
        if (opening) begin
            bunch_ids[12 * open_pointer[4:0] +: 12] <= open_id;
        end
    end

    // Mark the groups that skipped a slot
    always @(posedge clk) begin
        for (i = 0; i < 8; i = i + 1) begin
            if (skip[i]) begin
                missing[8 * position[6 * i +: 5] + i] <= 1'b1;
            end
        end
        if (opening) begin
            missing[8 * open_pointer[4:0] +: 8] <= 8'd0;
        end
    end

    // Count discards with one bit per group: a group drops words only while inactive,
    // and discards them only while active
    reg  [3:0]   discarded_count;
    reg  [3:0]   missing_count;
    reg  [3:0]   discarded_sum;
    reg  [3:0]   missing_sum;

    always @* begin
        discarded_sum = 4'd0;
        missing_sum = 4'd0;
        for (i = 0; i < 8; i = i + 1) begin
            discarded_sum = discarded_sum + {3'd0, discard[i] | group_drop[i]};
            missing_sum = missing_sum + {3'd0, skip[i]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            discarded_count <= 4'd0;
            missing_count <= 4'd0;
        end else begin
            discarded_count <= discarded_sum;
            missing_count <= missing_sum;
        end
    end

    assign count_discarded = discarded_count;
    assign count_missing = missing_count;
    assign group_slot = position;
    assign open_slot = open_pointer;
    assign read_bunch_id = bunch_ids[12 * read_slot +: 12];
    assign read_missing = missing[8 * read_slot +: 8];

endmodule
