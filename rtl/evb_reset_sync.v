// Reset synchronizer

module evb_reset_sync (
    input  wire clk,
    input  wire arst_n,
    input  wire test_mode,
    output wire rst_n
);

    reg stage1;
    reg stage2;

    // Assert at once, release two edges after the pin rises
    always @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Bypass in test mode
    assign rst_n = test_mode ? arst_n : stage2;

endmodule
