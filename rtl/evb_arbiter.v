// Bunch alignment and lane arbiter

module evb_arbiter (
    input  wire         clk,
    input  wire         rst_n,
    // words from the input FIFOs
    input  wire [7:0]   fifo_send,
    input  wire [255:0] fifo_word,
    input  wire [7:0]   cfg_enable,
    input  wire         hold_hits,
    output wire [7:0]   credit,
    // lane buses to the allocator
    output wire [1:0]   lane_valid,
    output wire [9:0]   lane_slot,
    output wire [59:0]  lane_hit,
    // slot window and positions for the join
    input  wire [5:0]   free_slot,
    output wire [7:0]   group_active,
    output wire [47:0]  group_slot,
    output wire [5:0]   open_slot,
    // sequencer reads
    input  wire [4:0]   read_slot,
    output wire [11:0]  read_bunch_id,
    output wire [7:0]   read_missing,
    output wire         read_partial,
    // counter increments
    output wire [3:0]   count_discarded,
    output wire [3:0]   count_missing
);

    genvar g;
    integer i;
    integer entry;

    // Compare two unsigned values as a sum of products
    function at_least;
        input [10:0] x;
        input [10:0] y;
        integer k;
        reg [10:0] same;
        reg [10:0] above;
        begin
            same = ~(x ^ y);
            above = x & ~y;
            at_least = &same;
            for (k = 0; k < 11; k = k + 1) begin
                at_least = at_least | (above[k] & (&(same | ~(11'h7FF << (k + 1)))));
            end
        end
    endfunction

    // Head buffers of two words, one per group. The FIFOs stand under their pins, so
    // a pop returns to them as a registered credit and the grant loop stays here.
    wire [7:0]   head_valid;
    wire [255:0] head_word;
    wire [7:0]   pop;
    reg  [7:0]   pop_taken;

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_head
            reg  [31:0] entry0;
            reg  [31:0] entry1;
            reg  [12:0] first;
            reg         write_pointer;
            reg         read_pointer;
            reg         first_valid;
            reg         second_valid;

            wire        move = pop[g] | ~first_valid;
            wire        to_first = move & ~second_valid;
            wire [31:0] oldest = read_pointer ? entry1 : entry0;
            wire [31:0] younger = read_pointer ? entry0 : entry1;

            // Write each word at the write pointer and pop by moving the read pointer, so
            // that the late pop reaches few flops. A word may arrive into a full buffer
            // only in the cycle of a pop, and it then takes the entry being read.
            always @(posedge clk) begin
                if (fifo_send[g] & ~write_pointer) begin
                    entry0 <= fifo_word[32 * g +: 32];
                end
                if (fifo_send[g] & write_pointer) begin
                    entry1 <= fifo_word[32 * g +: 32];
                end
            end

            // Keep the EOB flag and bunch ID of the oldest word in a register of their own,
            // so that the classify starts from a flop and not from the entry multiplexer
            always @(posedge clk) begin
                if (move) begin
                    first <= second_valid ? younger[31:19] : fifo_word[32 * g + 19 +: 13];
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    write_pointer <= 1'b0;
                    read_pointer <= 1'b0;
                    first_valid <= 1'b0;
                    second_valid <= 1'b0;
                end else begin
                    write_pointer <= write_pointer ^ fifo_send[g];
                    read_pointer <= read_pointer ^ pop[g];
                    first_valid <= ~move | second_valid | fifo_send[g];
                    second_valid <= (fifo_send[g] & ~to_first) | (second_valid & ~move);
                end
            end

            assign head_valid[g] = first_valid;
            assign head_word[32 * g +: 32] = {first, oldest[18:0]};
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pop_taken <= 8'd0;
        end else begin
            pop_taken <= pop;
        end
    end

    // Copy the group enables here as well as in the FIFOs, to keep them off the long wires
    reg  [7:0]   enabled;
    reg  [7:0]   idle_before;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enabled <= 8'd0;
            idle_before <= 8'hFF;
        end else begin
            enabled <= cfg_enable;
            idle_before <= ~enabled;
        end
    end

    assign group_active = enabled;

    // Drop the words of a disabled group
    wire [7:0]   drop = ~group_active & head_valid;

    // Slot table
    reg  [5:0]   open_pointer;
    reg  [383:0] bunch_ids;
    reg  [255:0] missing;
    reg  [31:0]  partial;
    reg          table_write;
    reg  [4:0]   table_slot;

    // Group positions: the slot of the next word, and the bunch ID its words are compared with.
    // A group that was inactive in the last cycle stands at the open pointer, whatever its
    // position register holds, so that the opening of a slot does not reach the register.
    reg  [47:0]  position;
    reg  [95:0]  slot_ids;
    reg  [7:0]   at_open;
    reg  [11:0]  youngest_id;

    // A group that has just become active opens no slot while a settled group is active,
    // so that a group ahead of the others cannot make their bunches look older
    reg  [7:0]   joining;
    wire         any_settled = |(group_active & ~joining);

    reg  [47:0]  place;

    always @* begin
        for (i = 0; i < 8; i = i + 1) begin
            place[6 * i +: 6] = idle_before[i] ? open_pointer : position[6 * i +: 6];
        end
    end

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
            wire [11:0] slot_id = slot_ids[12 * g +: 12];
            wire        equal = (bunch_id == slot_id);

            // Take bit 11 of the distance from a flat compare of the low bits, because a
            // carry chain through twelve bits does not fit in front of the grants
            wire        behind = ~(bunch_id[11] ^ slot_id[11] ^ at_least(bunch_id[10:0], slot_id[10:0]));
            wire        newer = ~equal & ~behind;
            wire        older = ~equal & behind;
            wire        live = group_active[g] & head_valid[g];

            // An unopened slot takes only a bunch newer than the youngest one in use
            wire        stale = in_use & ~newer;

            assign want_open[g] = live & at_open[g] & ~stale & window_open & ~(joining[g] & any_settled);
            assign request[g] = live & ~at_open[g] & equal & ~eob & ~hold_hits;
            assign close[g] = live & ~at_open[g] & equal & eob;
            assign discard[g] = live & ((at_open[g] & stale) | (~at_open[g] & older));
            assign skip[g] = live & ~at_open[g] & newer;
        end
    endgenerate

    // Close the opened slot of a group once three steps of a free-running
    // prescaler, 2,049 to 3,072 cycles, have passed both since the group's last
    // word and since the slot was opened. The group's count goes on when it
    // leaves a slot by the timeout, and each slot keeps its own age, so that a
    // silent group closes slots opened long ago one after the other instead of
    // waiting the full time at each. Every input is a flop, so the close reaches
    // the position update no later than a word's compare.
    reg  [9:0]   prescale;
    reg          step;
    reg  [15:0]  quiet;
    reg  [63:0]  age;
    reg  [7:0]   aged_two;
    reg  [7:0]   aged_three;
    reg  [7:0]   moved;
    reg  [7:0]   expire;
    wire [7:0]   idle = group_active & ~at_open & ~head_valid;

    always @* begin
        for (i = 0; i < 8; i = i + 1) begin
            expire[i] = idle[i] & quiet[2 * i + 1] & (quiet[2 * i] | step) & (aged_three[i] | (aged_two[i] & step)) & ~moved[i];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prescale <= 10'd0;
            step <= 1'b0;
            quiet <= 16'd0;
        end else begin
            prescale <= prescale + 10'd1;
            step <= &prescale;
            for (i = 0; i < 8; i = i + 1) begin
                if (!idle[i]) begin
                    quiet[2 * i +: 2] <= 2'd0;
                end else if (step && quiet[2 * i +: 2] != 2'd3) begin
                    quiet[2 * i +: 2] <= quiet[2 * i +: 2] + 2'd1;
                end
            end
        end
    end

    // Age each slot from its table write, in steps up to three
    reg  [63:0]  age_next;

    always @* begin
        for (entry = 0; entry < 32; entry = entry + 1) begin
            age_next[2 * entry +: 2] = age[2 * entry +: 2];
            if (table_write && table_slot == entry[4:0]) begin
                age_next[2 * entry +: 2] = 2'd0;
            end else if (step && age[2 * entry +: 2] != 2'd3) begin
                age_next[2 * entry +: 2] = age[2 * entry +: 2] + 2'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            age <= 64'd0;
        end else begin
            age <= age_next;
        end
    end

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

    // Grant two lanes round robin, from the rotate mask upwards. The requests are laid
    // out twice, those at and above the mask first, and the first two are found by
    // prefix reductions rather than by two find-first steps in series.
    reg  [7:0]   upper_mask;
    wire [15:0]  ordered = {request & ~upper_mask, request & upper_mask};
    reg  [15:0]  one_below;
    reg  [15:0]  two_below;

    always @* begin
        for (i = 0; i < 16; i = i + 1) begin
            one_below[i] = |(ordered & ((16'd1 << i) - 16'd1));
        end
        for (i = 0; i < 16; i = i + 1) begin
            two_below[i] = |(ordered & one_below & ((16'd1 << i) - 16'd1));
        end
    end

    wire [15:0]  first_ordered = ordered & ~one_below;
    wire [15:0]  second_ordered = ordered & one_below & ~two_below;
    wire [7:0]   grant_first = first_ordered[7:0] | first_ordered[15:8];
    wire [7:0]   grant_second = second_ordered[7:0] | second_ordered[15:8];
    wire [7:0]   grant_last = (|grant_second) ? grant_second : grant_first;

    // Pop from fewer than two requests ahead, apart from the lane bus selects
    wire [15:0]  granted_ordered = ordered & ~two_below;
    wire [7:0]   granted = granted_ordered[7:0] | granted_ordered[15:8];

    // Move the mask above the last grant
    reg  [7:0]   mask_next;

    always @* begin
        mask_next = 8'd0;
        for (i = 1; i < 8; i = i + 1) begin
            mask_next[i] = |(grant_last & ((8'd1 << i) - 8'd1));
        end
        if (grant_last[7]) begin
            mask_next = 8'hFF;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            upper_mask <= 8'hFF;
        end else if (|request) begin
            upper_mask <= mask_next;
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
                bus_first = bus_first | {place[6 * i +: 5], head_word[32 * i + 19 +: 8], i[2:0], head_word[32 * i +: 19]};
            end
            if (grant_second[i]) begin
                bus_second = bus_second | {place[6 * i +: 5], head_word[32 * i + 19 +: 8], i[2:0], head_word[32 * i +: 19]};
            end
        end
    end

    assign lane_valid = {|grant_second, |grant_first};
    assign lane_slot = {bus_second[34:30], bus_first[34:30]};
    assign lane_hit = {bus_second[29:0], bus_first[29:0]};
    assign pop = granted | close | discard | drop;

    // Advance positions; an inactive group waits at the next unopened slot
    wire [5:0]   open_next = open_pointer + {5'd0, opening};
    wire [7:0]   leave_missing = skip | expire;
    wire [7:0]   advance = close | leave_missing;
    reg  [47:0]  position_next;
    reg  [7:0]   at_open_next;

    // An active group never passes the open pointer, so whether it stands at the open
    // slot next follows from flags of this cycle's registers and not from an adder
    reg  [7:0]   behind_one;
    reg  [7:0]   at_flag;

    always @* begin
        for (i = 0; i < 8; i = i + 1) begin
            behind_one[i] = (place[6 * i +: 6] + 6'd1 == open_pointer);
            position_next[6 * i +: 6] = place[6 * i +: 6] + {5'd0, advance[i]};
            at_flag[i] = ~group_active[i] | (advance[i] ? behind_one[i] : at_open[i]);
            at_open_next[i] = ~group_active[i] | (at_flag[i] & ~opening);
        end
    end

    // Load the compare ID for the next cycle: the youngest bunch at the open slot, whether
    // opened in this cycle or not, or the slot ahead. Reading the slot ahead in parallel
    // keeps the slot table read off the path from the FIFO heads to the grants, and
    // choosing the youngest bunch here keeps that choice off it as well. The ID of a slot
    // opened in this cycle comes last, because it waits for the open grant.
    reg  [95:0]  compare_next;
    reg  [11:0]  ahead_id;
    reg  [39:0]  ahead;
    reg  [39:0]  ahead_next;

    // Write the slot table a cycle after the opening, and read around the late write
    reg  [11:0]  table_id;

    always @* begin
        for (i = 0; i < 8; i = i + 1) begin
            ahead_id = (table_write && table_slot == ahead[5 * i +: 5]) ? table_id : bunch_ids[12 * ahead[5 * i +: 5] +: 12];
            if (at_flag[i] & opening) begin
                compare_next[12 * i +: 12] = open_id;
            end else if (at_flag[i]) begin
                compare_next[12 * i +: 12] = youngest_id;
            end else if (advance[i]) begin
                compare_next[12 * i +: 12] = ahead_id;
            end else begin
                compare_next[12 * i +: 12] = slot_ids[12 * i +: 12];
            end
        end
    end

    // A word that lands in a slot: a hit or EOB marker of its bunch, or the word that opens it
    wire [7:0]   landing = request | close | open_grant;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_pointer <= 6'd0;
            position <= 48'd0;
            at_open <= 8'hFF;
            joining <= 8'hFF;
        end else begin
            joining <= ~group_active | (joining & ~landing);
            open_pointer <= open_next;
            position <= position_next;
            at_open <= at_open_next;
        end
    end

    // Read the age of each group's slot a cycle ahead, because the read does not fit in
    // front of the position update. The copy holds for the slot where the group stands
    // now, so a group that moves waits a cycle before its next close. A slot opened in
    // this cycle reads 0, as its table write comes next.
    reg  [1:0]   age_ahead;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aged_two <= 8'd0;
            aged_three <= 8'd0;
            moved <= 8'd0;
        end else begin
            for (i = 0; i < 8; i = i + 1) begin
                age_ahead = age_next[2 * place[6 * i +: 5] +: 2];
                if (opening && open_pointer[4:0] == place[6 * i +: 5]) begin
                    age_ahead = 2'd0;
                end
                aged_two[i] <= age_ahead[1];
                aged_three[i] <= &age_ahead;
                moved[i] <= advance[i];
            end
        end
    end

    // Keep the slot ahead of each group in a register. A group that was inactive stands at
    // the open slot and does not advance, so its stale value is never read.
    always @* begin
        for (i = 0; i < 8; i = i + 1) begin
            ahead_next[5 * i +: 5] = place[6 * i +: 5] + (advance[i] ? 5'd2 : 5'd1);
        end
    end

    always @(posedge clk) begin
        ahead <= ahead_next;
        slot_ids <= compare_next;
        if (opening) begin
            youngest_id <= open_id;
        end
    end

    // Record the bunch ID of an opened slot
    reg  [7:0]   skip_taken;
    reg  [7:0]   first_taken;
    reg  [39:0]  taken_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_write <= 1'b0;
            skip_taken <= 8'd0;
            first_taken <= 8'd0;
        end else begin
            table_write <= opening;
            skip_taken <= leave_missing;
            first_taken <= joining & landing;
        end
    end

    always @(posedge clk) begin
        table_slot <= open_pointer[4:0];
        table_id <= open_id;
        for (i = 0; i < 8; i = i + 1) begin
            taken_slot[5 * i +: 5] <= place[6 * i +: 5];
        end
    end

    // Write each slot's ID at its own entry. An indexed part-select write becomes a
    // shift that some simulators evaluate wrongly once the RTL is flattened.
    always @(posedge clk) begin
        for (entry = 0; entry < 32; entry = entry + 1) begin
            if (table_write && table_slot == entry[4:0]) begin
                bunch_ids[12 * entry +: 12] <= table_id;
            end
        end
    end

    // Mark the groups that closed a slot as missing, after clearing a slot opened a cycle before
    always @(posedge clk) begin
        for (entry = 0; entry < 32; entry = entry + 1) begin
            if (table_write && table_slot == entry[4:0]) begin
                missing[8 * entry +: 8] <= 8'd0;
            end
        end
        for (i = 0; i < 8; i = i + 1) begin
            if (skip_taken[i]) begin
                missing[8 * taken_slot[5 * i +: 5] + i] <= 1'b1;
            end
        end
    end

    // Flag a slot that takes the first word of a group since a core reset or its enable
    always @(posedge clk) begin
        for (entry = 0; entry < 32; entry = entry + 1) begin
            if (table_write && table_slot == entry[4:0]) begin
                partial[entry] <= 1'b0;
            end
        end
        for (i = 0; i < 8; i = i + 1) begin
            if (first_taken[i]) begin
                partial[taken_slot[5 * i +: 5]] <= 1'b1;
            end
        end
    end

    // Count discards with one bit per group: a group drops words only while inactive,
    // and discards them only while active. Missing closes are counted from their marks,
    // a cycle later, so that the timeout adds no gate behind the compare.
    reg  [3:0]   discarded_count;
    reg  [3:0]   missing_count;
    reg  [3:0]   discarded_sum;
    reg  [3:0]   missing_sum;

    always @* begin
        discarded_sum = 4'd0;
        missing_sum = 4'd0;
        for (i = 0; i < 8; i = i + 1) begin
            discarded_sum = discarded_sum + {3'd0, discard[i] | drop[i]};
            missing_sum = missing_sum + {3'd0, skip_taken[i]};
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

    assign credit = pop_taken;
    assign count_discarded = discarded_count;
    assign count_missing = missing_count;
    assign group_slot = place;
    assign open_slot = open_pointer;
    assign read_bunch_id = bunch_ids[12 * read_slot +: 12];
    assign read_missing = missing[8 * read_slot +: 8];
    assign read_partial = partial[read_slot];

endmodule
