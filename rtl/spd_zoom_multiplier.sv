// Two-stage signed multiplier
// Each stage has its own clock, so that a gate can stop a stage whose input has not changed.

module spd_zoom_multiplier (
    input  logic               partial_clk,
    input  logic               product_clk,
    input  logic signed [15:0] multiplicand,
    input  logic signed [15:0] multiplier,
    output logic signed [31:0] product
);

    logic signed [23:0] partial_low;
    logic signed [23:0] partial_high;

    // Multiply by each byte of the multiplier, the low byte unsigned
    always_ff @(posedge partial_clk) begin
        partial_low <= multiplicand * $signed({1'b0, multiplier[7:0]});
        partial_high <= multiplicand * $signed(multiplier[15:8]);
    end

    // Add the two partial products
    always_ff @(posedge product_clk) begin
        product <= {partial_high, 8'd0} + 32'(partial_low);
    end

endmodule
