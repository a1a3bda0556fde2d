// APB registers and counters

module evb_apb_regs (
    input  wire        pclk,
    input  wire        prst_n,
    input  wire [11:0] paddr,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [31:0] pwdata,
    output wire [31:0] prdata,
    output wire        pready,
    output wire        pslverr,
    input  wire        clk,
    input  wire        rst_n,
    output wire [7:0]  cfg_enable,
    output wire [12:0] cfg_limit,
    output wire        cfg_loaded,
    input  wire [1:0]  count_stored,
    input  wire [1:0]  count_truncated,
    input  wire [1:0]  count_overflow,
    input  wire [3:0]  count_discarded,
    input  wire [3:0]  count_missing,
    input  wire        count_frame,
    input  wire [3:0]  count_check
);

    localparam [31:0] BLOCK_ID = 32'h4556_4201;
    localparam [7:0]  ENABLE_RESET = 8'hFF;
    localparam [12:0] LIMIT_RESET = 13'h1000;

    // APB side state
    reg  [7:0]  group_enable;
    reg  [12:0] trunc_limit;
    reg  [31:0] read_data;
    reg         ready;
    reg         error;

    reg         cfg_request;
    reg         cfg_launch;
    reg         cfg_pending;
    reg         cfg_dirty;
    reg         cfg_carry;
    reg  [7:0]  hold_enable;
    reg  [12:0] hold_limit;

    reg         read_request;
    reg         read_launch;
    reg         read_wait;
    reg  [2:0]  read_select;

    reg         lost_ack;

    // Core side state
    reg         cfg_lost;

    reg         cfg_seen;
    reg         cfg_ack_delay;
    reg         cfg_ack;
    reg  [7:0]  core_enable;
    reg  [12:0] core_limit;
    reg         core_loaded;

    reg         read_seen;
    reg         read_ack_delay;
    reg         read_ack;
    reg  [31:0] snapshot;

    // Crossings into the APB side
    // These follow the core through an APB reset, because the APB side reads them
    // in the first cycle after that reset, and a cleared copy would show an idle
    // core or an acknowledge that the core never gave.
    wire        cfg_lost_apb;
    wire        cfg_ack_apb;
    wire        cfg_loaded_apb;
    wire        read_ack_apb;
    wire [31:0] snapshot_apb;

    evb_sync #(
        .CLEAR (0)
    ) u_sync_cfg_lost (
        .clk   (pclk),
        .rst_n (prst_n),
        .d     (cfg_lost),
        .q     (cfg_lost_apb)
    );

    evb_sync #(
        .CLEAR (0)
    ) u_sync_cfg_ack (
        .clk   (pclk),
        .rst_n (prst_n),
        .d     (cfg_ack),
        .q     (cfg_ack_apb)
    );

    evb_sync #(
        .CLEAR (0)
    ) u_sync_cfg_loaded (
        .clk   (pclk),
        .rst_n (prst_n),
        .d     (core_loaded),
        .q     (cfg_loaded_apb)
    );

    evb_sync #(
        .CLEAR (0)
    ) u_sync_read_ack (
        .clk   (pclk),
        .rst_n (prst_n),
        .d     (read_ack),
        .q     (read_ack_apb)
    );

    evb_sync #(
        .WIDTH (32),
        .CLEAR (0)
    ) u_sync_snapshot (
        .clk   (pclk),
        .rst_n (prst_n),
        .d     (snapshot),
        .q     (snapshot_apb)
    );

    // Crossings into the core side
    wire        lost_ack_core;
    wire        cfg_request_core;
    wire [20:0] hold_core;
    wire        read_request_core;
    wire [2:0]  read_select_core;

    evb_sync u_sync_lost_ack (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (lost_ack),
        .q     (lost_ack_core)
    );

    evb_sync u_sync_cfg_request (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cfg_request),
        .q     (cfg_request_core)
    );

    evb_sync #(
        .WIDTH (21)
    ) u_sync_cfg_hold (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({hold_enable, hold_limit}),
        .q     (hold_core)
    );

    evb_sync u_sync_read_request (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (read_request),
        .q     (read_request_core)
    );

    evb_sync #(
        .WIDTH (3)
    ) u_sync_read_select (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (read_select),
        .q     (read_select_core)
    );

    // Decode the access
    wire [9:0]  word_address = paddr[11:2];
    wire        decide = psel && !ready && !read_wait;
    wire        at_id = (word_address == 10'd0);
    wire        at_enable = (word_address == 10'd1);
    wire        at_limit = (word_address == 10'd2);
    wire        at_status = (word_address == 10'd3);
    wire        at_counter = (word_address >= 10'd4) && (word_address <= 10'd10);
    wire [2:0]  counter_index = word_address[2:0] - 3'd4;
    wire        write_enable = decide && pwrite && at_enable;
    wire        write_limit = decide && pwrite && at_limit;
    wire        cfg_write = write_enable || write_limit;

    wire [7:0]  enable_next = write_enable ? pwdata[7:0] : group_enable;
    wire [12:0] limit_next = write_limit ? pwdata[12:0] : trunc_limit;
    wire        cfg_flight = (cfg_request != cfg_ack_apb);
    wire        read_idle = (read_request == read_ack_apb);
    wire        read_toggle = !cfg_lost_apb && read_launch && read_idle;

    // Report a written value until the core has it
    // STATUS bit 1 follows writes only, not the updates that a reset starts,
    // so it reads 0 in reset as the register map gives.
    wire        cfg_busy = cfg_dirty || cfg_carry;
    wire        cfg_start = !cfg_lost_apb && !cfg_launch && !cfg_flight && (cfg_pending || cfg_write);

    reg  [31:0] register_value;

    always @* begin
        register_value = 32'd0;
        if (at_id) begin
            register_value = BLOCK_ID;
        end
        if (at_enable) begin
            register_value[7:0] = group_enable;
        end
        if (at_limit) begin
            register_value[12:0] = trunc_limit;
        end
        if (at_status) begin
            register_value[1:0] = {cfg_busy, cfg_lost_apb};
        end
    end

    // Load the registers
    always @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            group_enable <= ENABLE_RESET;
            trunc_limit <= LIMIT_RESET;
        end else begin
            group_enable <= enable_next;
            trunc_limit <= limit_next;
        end
    end

    // Answer accesses
    // A register access completes in its first access cycle. An access that
    // began during the APB reset is answered once the reset has ended.
    always @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            read_data <= 32'd0;
            ready <= 1'b0;
            error <= 1'b0;
            read_launch <= 1'b0;
            read_wait <= 1'b0;
            read_select <= 3'd0;
        end else begin
            if (psel && penable && ready) begin
                ready <= 1'b0;
                error <= 1'b0;
            end

            if (decide) begin
                if (pwrite) begin
                    ready <= 1'b1;
                    error <= !(at_enable || at_limit);
                    read_data <= 32'd0;
                end else if (at_counter && !cfg_lost_apb) begin
                    read_wait <= 1'b1;
                    read_launch <= 1'b1;
                    read_select <= counter_index;
                end else begin
                    ready <= 1'b1;
                    error <= !(at_id || at_enable || at_limit || at_status);
                    read_data <= register_value;
                end
            end

            // Toggle the request a cycle after the select
            // The select must settle at the core side before the request
            // arrives. A request cleared for a core reset may still have its
            // acknowledge on the way, so a new one waits until the two agree.
            if (cfg_lost_apb) begin
                read_launch <= 1'b0;
                if (read_wait) begin
                    read_wait <= 1'b0;
                    ready <= 1'b1;
                    error <= 1'b1;
                    read_data <= 32'd0;
                end
            end else if (read_toggle) begin
                read_launch <= 1'b0;
            end else if (read_wait && read_idle) begin
                read_wait <= 1'b0;
                ready <= 1'b1;
                error <= 1'b0;
                read_data <= snapshot_apb;
            end
        end
    end

    // Toggle the requests
    // The requests keep their values through an APB reset, because the core may
    // still be answering them, and only the lost level clears them. A request
    // cleared by the APB reset alone could meet an acknowledge still on its way
    // and be taken as answered.
    always @(posedge pclk) begin
        if (cfg_lost_apb) begin
            read_request <= 1'b0;
        end else if (read_toggle) begin
            read_request <= !read_request;
        end
    end

    always @(posedge pclk) begin
        if (cfg_lost_apb) begin
            cfg_request <= 1'b0;
        end else if (cfg_launch) begin
            cfg_request <= !cfg_request;
        end
    end

    // Acknowledge a core reset
    // The acknowledge rises only once both requests read 0, so that the core
    // leaves its lost state with no request left over from before the reset.
    always @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            lost_ack <= 1'b0;
        end else begin
            lost_ack <= cfg_lost_apb && !cfg_request && !read_request;
        end
    end

    // Send the configuration
    // An update goes out after each write, after the APB reset and once the
    // core's lost level has fallen. While the level is seen, the handshake is
    // dropped and the whole configuration is marked for sending.
    always @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            cfg_launch <= 1'b0;
            cfg_pending <= 1'b1;
            cfg_dirty <= 1'b0;
            cfg_carry <= 1'b0;
        end else if (cfg_lost_apb) begin
            cfg_launch <= 1'b0;
            cfg_pending <= 1'b1;
            cfg_dirty <= cfg_dirty || cfg_carry || cfg_write;
            cfg_carry <= 1'b0;
        end else if (cfg_launch) begin
            cfg_launch <= 1'b0;
            if (cfg_write) begin
                cfg_pending <= 1'b1;
                cfg_dirty <= 1'b1;
            end
        end else if (cfg_start) begin
            cfg_launch <= 1'b1;
            cfg_pending <= 1'b0;
            cfg_carry <= cfg_carry || cfg_dirty || cfg_write;
            cfg_dirty <= 1'b0;
        end else begin
            if (!cfg_flight && cfg_loaded_apb) begin
                cfg_carry <= 1'b0;
            end
            if (cfg_write) begin
                cfg_pending <= 1'b1;
                cfg_dirty <= 1'b1;
            end
        end
    end

    // Hold the handshake data
    // These flops have no reset, because an APB reset must not change data
    // that the core may be sampling.
    always @(posedge pclk) begin
        if (cfg_start) begin
            hold_enable <= enable_next;
            hold_limit <= (limit_next > LIMIT_RESET) ? LIMIT_RESET : limit_next;
        end
    end

    // Mark the configuration lost
    // The level is set by every core reset and held until the APB side has
    // acknowledged it, so a reset shorter than a pclk cycle is still seen there.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_lost <= 1'b1;
        end else if (lost_ack_core) begin
            cfg_lost <= 1'b0;
        end
    end

    // Load the core copy
    // Requests are ignored while the configuration is marked lost, because a
    // toggle left from before the reset would load stale held data.
    wire        cfg_take = !cfg_lost && (cfg_request_core != cfg_seen);
    wire        lost_clear = cfg_lost && lost_ack_core;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_enable <= ENABLE_RESET;
            core_limit <= LIMIT_RESET;
            core_loaded <= 1'b0;
        end else if (cfg_take) begin
            core_enable <= hold_core[20:13];
            core_limit <= hold_core[12:0];
            core_loaded <= 1'b1;
        end
    end

    // Acknowledge an update
    // The acknowledge lags the loaded flag by two cycles to keep their order
    // across the crossing. It has no reset and is cleared only with the lost
    // level, once the APB side has seen that level and cleared its request. A
    // core reset therefore changes no crossing but the lost level, and the APB
    // side cannot take a cleared acknowledge for an answer before it sees the
    // level, however the two synchronizers resolve.
    always @(posedge clk) begin
        if (lost_clear) begin
            cfg_seen <= 1'b0;
            cfg_ack_delay <= 1'b0;
            cfg_ack <= 1'b0;
        end else begin
            if (cfg_take) begin
                cfg_seen <= cfg_request_core;
            end
            cfg_ack_delay <= cfg_seen;
            cfg_ack <= cfg_ack_delay;
        end
    end

    // Count core events
    // The inputs are registered first because they come from across the block.
    reg  [1:0]  stored_step;
    reg  [1:0]  truncated_step;
    reg  [1:0]  overflow_step;
    reg  [3:0]  discarded_step;
    reg  [3:0]  missing_step;
    reg         frame_step;
    reg  [3:0]  check_step;
    reg  [31:0] hits_stored;
    reg  [31:0] hits_truncated;
    reg  [31:0] hits_overflow;
    reg  [31:0] words_discarded;
    reg  [31:0] missing_eob;
    reg  [31:0] frames_sent;
    reg  [31:0] check_errors;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stored_step <= 2'd0;
            truncated_step <= 2'd0;
            overflow_step <= 2'd0;
            discarded_step <= 4'd0;
            missing_step <= 4'd0;
            frame_step <= 1'b0;
            check_step <= 4'd0;
            hits_stored <= 32'd0;
            hits_truncated <= 32'd0;
            hits_overflow <= 32'd0;
            words_discarded <= 32'd0;
            missing_eob <= 32'd0;
            frames_sent <= 32'd0;
            check_errors <= 32'd0;
        end else begin
            stored_step <= count_stored;
            truncated_step <= count_truncated;
            overflow_step <= count_overflow;
            discarded_step <= count_discarded;
            missing_step <= count_missing;
            frame_step <= count_frame;
            check_step <= count_check;
            hits_stored <= hits_stored + {30'd0, stored_step};
            hits_truncated <= hits_truncated + {30'd0, truncated_step};
            hits_overflow <= hits_overflow + {30'd0, overflow_step};
            words_discarded <= words_discarded + {28'd0, discarded_step};
            missing_eob <= missing_eob + {28'd0, missing_step};
            frames_sent <= frames_sent + {31'd0, frame_step};
            check_errors <= check_errors + {28'd0, check_step};
        end
    end

    // Select the counter
    reg  [31:0] counter_value;

    always @* begin
        case (read_select_core)
            3'd0: counter_value = hits_stored;
            3'd1: counter_value = hits_truncated;
            3'd2: counter_value = hits_overflow;
            3'd3: counter_value = words_discarded;
            3'd4: counter_value = missing_eob;
            3'd5: counter_value = frames_sent;
            default: counter_value = check_errors;
        endcase
    end

    // Acknowledge a snapshot
    // The acknowledge lags the snapshot by two cycles, so that the data settles
    // at the APB side first. Requests wait while the configuration is marked
    // lost, and the acknowledge is cleared with the level, as above.
    wire        read_take = !cfg_lost && (read_request_core != read_seen);

    always @(posedge clk) begin
        if (lost_clear) begin
            read_seen <= 1'b0;
            read_ack_delay <= 1'b0;
            read_ack <= 1'b0;
        end else begin
            if (read_take) begin
                read_seen <= read_request_core;
            end
            read_ack_delay <= read_seen;
            read_ack <= read_ack_delay;
        end
    end

    // Capture the snapshot
    // It has no reset, because a core reset must not change it while the APB
    // side samples it.
    always @(posedge clk) begin
        if (read_take) begin
            snapshot <= counter_value;
        end
    end

    assign prdata = read_data;
    assign pready = ready;
    assign pslverr = error;
    assign cfg_enable = core_enable;
    assign cfg_limit = core_limit;
    assign cfg_loaded = core_loaded;

endmodule
