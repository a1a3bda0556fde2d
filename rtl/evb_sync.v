// Two-flop synchronizer

module evb_sync #(
    parameter WIDTH = 1,
    parameter CLEAR = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] stage1;
    reg [WIDTH-1:0] stage2;

    generate
        if (CLEAR) begin : g_clear
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    stage1 <= {WIDTH{1'b0}};
                    stage2 <= {WIDTH{1'b0}};
                end else begin
                    stage1 <= d;
                    stage2 <= stage1;
                end
            end
        end else begin : g_free
            // Follow the source through the reset of this side, so that the first
            // cycle after that reset already reads the source's state
            always @(posedge clk) begin
                stage1 <= d;
                stage2 <= stage1;
            end
        end
    endgenerate

    assign q = stage2;

endmodule
