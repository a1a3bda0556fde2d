// Bunch counter

module evb_bunch_counter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        bcr,
    output wire [11:0] count
);

    reg [11:0] count_value;
    reg        phase;

    // Step every second cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_value <= 12'd0;
            phase <= 1'b0;
        end else if (bcr) begin
            count_value <= 12'd0;
            phase <= 1'b0;
        end else begin
            phase <= ~phase;
            if (phase) begin
                count_value <= count_value + 12'd1;
            end
        end
    end

    assign count = count_value;

endmodule
