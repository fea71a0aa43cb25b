// 2x2 bilinear filter with border substitution for one lane and camera.
module rect_bilinear (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [7:0] tap_p00,
    input  logic [7:0] tap_p10,
    input  logic [7:0] tap_p01,
    input  logic [7:0] tap_p11,
    input  logic [4:0] tap_wx,
    input  logic [4:0] tap_wy,
    input  logic       tap_border,
    input  logic [7:0] cfg_border,
    output logic [7:0] pixel
);

    // HORIZONTAL PASS
    logic signed [8:0]  step_upper;
    logic signed [8:0]  step_lower;
    logic signed [13:0] upper;
    logic signed [13:0] lower;

    assign step_upper = $signed({1'b0, tap_p10}) - $signed({1'b0, tap_p00});
    assign step_lower = $signed({1'b0, tap_p11}) - $signed({1'b0, tap_p01});
    assign upper = $signed({1'b0, tap_p00, 5'b0}) + $signed({1'b0, tap_wx}) * step_upper;
    assign lower = $signed({1'b0, tap_p01, 5'b0}) + $signed({1'b0, tap_wx}) * step_lower;

    // VERTICAL PASS AND ROUNDING
    // Both row sums lie in 0..8160, so their sign bits are dropped here.
    logic [5:0]  top_weight;
    logic [17:0] weighted_sum;

    assign top_weight = 6'd32 - {1'b0, tap_wy};
    assign weighted_sum = top_weight * upper[12:0] + tap_wy * lower[12:0] + 18'd512;

    // The border value is selected after the register because cfg_border can
    // change while the line clock is stopped. It is static during a frame.
    logic [7:0] filtered;
    logic       border;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filtered <= '0;
            border   <= 1'b0;
        end else begin
            filtered <= weighted_sum[17:10];
            border   <= tap_border;
        end
    end

    assign pixel = border ? cfg_border : filtered;

endmodule
