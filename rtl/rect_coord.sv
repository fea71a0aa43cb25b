// Horizontal mesh interpolation, source point, clamps and border test for one lane.
module rect_coord #(
    parameter int LANE = 0
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               beat_valid,
    input  logic               beat_preload,
    input  logic [9:0]         beat_index,
    input  logic signed [21:0] v_dx0,
    input  logic signed [21:0] v_dx1,
    input  logic signed [21:0] v_dy0,
    input  logic signed [21:0] v_dy1,
    input  logic [9:0]         row_index,
    input  logic [5:0]         row_fy,  // already folded into V
    input  logic [9:0]         band_lo,
    input  logic [9:0]         band_hi,
    output logic               look_valid,
    output logic               look_preload,
    output logic [10:0]        look_xa,
    output logic [10:0]        look_xb,
    output logic [9:0]         look_ya,
    output logic [9:0]         look_yb,
    output logic [4:0]         look_wx,
    output logic [4:0]         look_wy,
    output logic               look_border
);

    localparam logic LANE_BIT = 1'(LANE);

    // STAGE 2 BEAT COPY
    // Each interpolator has its own weight register, because flat synthesis
    // would otherwise merge the copies of all lanes into one heavily loaded flop.
    logic       beat2_valid;
    logic       beat2_preload;
    logic [9:0] beat2_index;
    logic [4:0] weight_dx;
    logic [4:0] weight_dy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat2_valid   <= 1'b0;
            beat2_preload <= 1'b0;
            beat2_index   <= '0;
        end else begin
            beat2_valid <= beat_valid;
            if (beat_valid) begin
                beat2_preload <= beat_preload;
                beat2_index   <= beat_index;
            end
        end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            weight_dx <= '0;
        else if (beat_valid)
            weight_dx <= beat_index[4:0];
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            weight_dy <= '0;
        else if (beat_valid)
            weight_dy <= beat_index[4:0];
    end

    // STAGE 3 HORIZONTAL INTERPOLATION
    logic [5:0]         fx_dx;
    logic [5:0]         fx_dy;
    logic signed [22:0] slope_dx;
    logic signed [22:0] slope_dy;
    logic signed [29:0] numerator_dx;
    logic signed [29:0] numerator_dy;

    assign fx_dx = {weight_dx, LANE_BIT};
    assign fx_dy = {weight_dy, LANE_BIT};
    assign slope_dx = 23'(v_dx1) - 23'(v_dx0);
    assign slope_dy = 23'(v_dy1) - 23'(v_dy0);
    assign numerator_dx = $signed({{2{v_dx0[21]}}, v_dx0, 6'b0}) + $signed({1'b0, fx_dx}) * slope_dx + 30'sd2048;
    assign numerator_dy = $signed({{2{v_dy0[21]}}, v_dy0, 6'b0}) + $signed({1'b0, fx_dy}) * slope_dy + 30'sd2048;

    logic               beat3_valid;
    logic               beat3_preload;
    logic [9:0]         beat3_index;
    logic signed [15:0] dx;
    logic signed [15:0] dy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat3_valid   <= 1'b0;
            beat3_preload <= 1'b0;
            beat3_index   <= '0;
            dx            <= '0;
            dy            <= '0;
        end else begin
            beat3_valid <= beat2_valid;
            if (beat2_valid) begin
                beat3_preload <= beat2_preload;
                beat3_index   <= beat2_index;
                dx            <= numerator_dx[27:12];
                dy            <= numerator_dy[27:12];
            end
        end
    end

    // STAGE 4 SOURCE POINT
    logic signed [17:0] sx;
    logic signed [17:0] sy;
    logic signed [12:0] x0;
    logic signed [12:0] y0;
    logic signed [12:0] x1;
    logic signed [12:0] y1;

    assign sx = $signed({2'b0, beat3_index, LANE_BIT, 5'b0}) + 18'(dx);
    assign sy = $signed({3'b0, row_index, 5'b0}) + 18'(dy);
    assign x0 = sx[17:5];
    assign y0 = sy[17:5];
    assign x1 = x0 + 13'sd1;
    assign y1 = y0 + 13'sd1;

    // CLAMPS AND BORDER
    logic signed [12:0] band_low;
    logic signed [12:0] band_high;
    logic [10:0]        xa;
    logic [10:0]        xb;
    logic [9:0]         ya;
    logic [9:0]         yb;
    logic               border;

    assign band_low  = $signed({3'b0, band_lo});
    assign band_high = $signed({3'b0, band_hi});

    always_comb begin
        if (x0 < 13'sd0)
            xa = 11'd0;
        else if (x0 > 13'sd1279)
            xa = 11'd1279;
        else
            xa = x0[10:0];

        if (x1 < 13'sd0)
            xb = 11'd0;
        else if (x1 > 13'sd1279)
            xb = 11'd1279;
        else
            xb = x1[10:0];

        if (y0 > band_high)
            ya = band_hi;
        else if (y0 < band_low)
            ya = band_lo;
        else
            ya = y0[9:0];

        if (y1 > band_high)
            yb = band_hi;
        else if (y1 < band_low)
            yb = band_lo;
        else
            yb = y1[9:0];

        border = x0 < -13'sd1 || x0 > 13'sd1279 || y0 < -13'sd1 || y0 > 13'sd799;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            look_valid   <= 1'b0;
            look_preload <= 1'b0;
            look_xa      <= '0;
            look_xb      <= '0;
            look_ya      <= '0;
            look_yb      <= '0;
            look_wx      <= '0;
            look_wy      <= '0;
            look_border  <= 1'b0;
        end else begin
            look_valid <= beat3_valid;
            if (beat3_valid) begin
                look_preload <= beat3_preload;
                look_xa      <= xa;
                look_xb      <= xb;
                look_ya      <= ya;
                look_yb      <= yb;
                look_wx      <= sx[4:0];
                look_wy      <= sy[4:0];
                look_border  <= border;
            end
        end
    end

endmodule
