// Read address copy of one memory stack

module evb_read_address (
    input  wire       clk,
    input  wire [8:0] address_next,
    output wire [8:0] address
);

    // Each stack keeps its own copy of the address, so that the wires to the
    // memory pins stay beside them and only the copy's inputs cross the die
    reg  [8:0]  address_copy;

    always @(posedge clk) begin
        address_copy <= address_next;
    end

    assign address = address_copy;

endmodule
