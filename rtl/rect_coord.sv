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
    input  logic signed [22:0] v_dx_step,  // V(j+1) - V(j)
    input  logic signed [21:0] v_dy0,
    input  logic signed [22:0] v_dy_step,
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
    // The source point is summed in units of 1/4096 pixel with 32 x or 32 n
    // and the rounding half as one more term, so sx and sy are bits [29:12]
    // of the total. Index 0 is the x axis, index 1 the y axis.
    logic signed [21:0] origin [2];
    logic signed [22:0] step [2];
    logic [5:0]         fx [2];
    logic [29:0]        offset [2];

    assign origin[0] = v_dx0;
    assign origin[1] = v_dy0;
    assign step[0]   = v_dx_step;
    assign step[1]   = v_dy_step;
    assign fx[0]     = {weight_dx, LANE_BIT};
    assign fx[1]     = {weight_dy, LANE_BIT};
    assign offset[0] = {2'b0, beat2_index, LANE_BIT, 5'b0, 1'b1, 11'b0};
    assign offset[1] = {3'b0, row_index, 5'b0, 1'b1, 11'b0};

    function automatic logic [29:0] majority(logic [29:0] a, logic [29:0] b, logic [29:0] c);
        return (a & b) | (a & c) | (b & c);
    endfunction

    // The total leaves stage 3 in carry-save form, with only the carry out of
    // the 12 fraction bits resolved, because the full carry chain does not fit
    // behind the compressor tree. Stage 4 adds the two halves.
    logic [17:0] source_sum [2];
    logic [17:0] source_carry [2];
    logic        source_round [2];

    for (genvar a = 0; a < 2; a++) begin : g_axis
        logic [29:0] term [8];
        logic [29:0] first_sum [2];
        logic [29:0] first_carry [2];
        logic [29:0] second_sum [2];
        logic [29:0] second_carry [2];
        logic [29:0] third_sum;
        logic [29:0] third_carry;
        logic [29:0] total_sum;
        logic [29:0] total_carry;
        logic [12:0] fraction;

        // PARTIAL PRODUCTS
        assign term[0] = {{2{origin[a][21]}}, origin[a], 6'b0};
        for (genvar i = 0; i < 6; i++) begin : g_product
            assign term[i + 1] = fx[a][i] ? 30'(step[a]) << i : '0;
        end
        assign term[7] = offset[a];

        // COMPRESSOR TREE
        assign first_sum[0]   = term[0] ^ term[1] ^ term[2];
        assign first_carry[0] = majority(term[0], term[1], term[2]) << 1;
        assign first_sum[1]   = term[3] ^ term[4] ^ term[5];
        assign first_carry[1] = majority(term[3], term[4], term[5]) << 1;

        assign second_sum[0]   = first_sum[0] ^ first_carry[0] ^ first_sum[1];
        assign second_carry[0] = majority(first_sum[0], first_carry[0], first_sum[1]) << 1;
        assign second_sum[1]   = first_carry[1] ^ term[6] ^ term[7];
        assign second_carry[1] = majority(first_carry[1], term[6], term[7]) << 1;

        assign third_sum   = second_sum[0] ^ second_carry[0] ^ second_sum[1];
        assign third_carry = majority(second_sum[0], second_carry[0], second_sum[1]) << 1;

        assign total_sum   = third_sum ^ third_carry ^ second_carry[1];
        assign total_carry = majority(third_sum, third_carry, second_carry[1]) << 1;

        assign fraction = 13'(total_sum[11:0]) + 13'(total_carry[11:0]);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                source_sum[a]   <= '0;
                source_carry[a] <= '0;
                source_round[a] <= 1'b0;
            end else if (beat2_valid) begin
                source_sum[a]   <= total_sum[29:12];
                source_carry[a] <= total_carry[29:12];
                source_round[a] <= fraction[12];
            end
        end
    end

    logic beat3_valid;
    logic beat3_preload;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat3_valid   <= 1'b0;
            beat3_preload <= 1'b0;
        end else begin
            beat3_valid <= beat2_valid;
            if (beat2_valid)
                beat3_preload <= beat2_preload;
        end
    end

    // STAGE 4 SOURCE POINT
    logic signed [17:0] sx;
    logic signed [17:0] sy;
    logic signed [12:0] x0;
    logic signed [12:0] y0;
    logic signed [12:0] x1;
    logic signed [12:0] y1;

    assign sx = source_sum[0] + source_carry[0] + 18'(source_round[0]);
    assign sy = source_sum[1] + source_carry[1] + 18'(source_round[1]);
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
