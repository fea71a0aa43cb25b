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

    // The weights are applied bit by bit, because (32-w) a + w b is a plus,
    // for every bit i of w, either a or b shifted by i. Both passes stay in
    // carry-save form up to a single carry chain at the end. Every row is
    // non-negative and the sums stay below 2^13 for a tap row and 2^18 in
    // total, so the carries out of those widths are always zero and are
    // dropped.
    function automatic logic [17:0] majority(logic [17:0] a, logic [17:0] b, logic [17:0] c);
        return (a & b) | (a & c) | (b & c);
    endfunction

    // HORIZONTAL PASS
    // Index 0 is tap row ya, index 1 tap row yb. Both leave in carry-save form.
    logic [12:0] row_sum [2];
    logic [12:0] row_carry [2];

    for (genvar r = 0; r < 2; r++) begin : g_row
        logic [7:0]  left;
        logic [7:0]  right;
        logic [12:0] term [6];
        logic [12:0] first_sum [2];
        logic [12:0] first_carry [2];
        logic [12:0] second_sum;
        logic [12:0] second_carry;

        assign left  = r == 0 ? tap_p00 : tap_p01;
        assign right = r == 0 ? tap_p10 : tap_p11;

        assign term[0] = 13'(left);
        for (genvar i = 0; i < 5; i++) begin : g_weight
            assign term[i + 1] = 13'(tap_wx[i] ? right : left) << i;
        end

        assign first_sum[0]   = term[0] ^ term[1] ^ term[2];
        assign first_carry[0] = 13'(majority(term[0], term[1], term[2]) << 1);
        assign first_sum[1]   = term[3] ^ term[4] ^ term[5];
        assign first_carry[1] = 13'(majority(term[3], term[4], term[5]) << 1);

        assign second_sum   = first_sum[0] ^ first_carry[0] ^ first_sum[1];
        assign second_carry = 13'(majority(first_sum[0], first_carry[0], first_sum[1]) << 1);

        assign row_sum[r]   = second_sum ^ second_carry ^ first_carry[1];
        assign row_carry[r] = 13'(majority(second_sum, second_carry, first_carry[1]) << 1);
    end

    // VERTICAL PASS
    logic [17:0] term [13];

    for (genvar j = 0; j < 5; j++) begin : g_weight
        assign term[2 * j]     = 18'(tap_wy[j] ? row_sum[1] : row_sum[0]) << j;
        assign term[2 * j + 1] = 18'(tap_wy[j] ? row_carry[1] : row_carry[0]) << j;
    end
    assign term[10] = 18'(row_sum[0]);
    assign term[11] = 18'(row_carry[0]);
    assign term[12] = 18'd512;

    logic [17:0] first_sum [4];
    logic [17:0] first_carry [4];
    logic [17:0] second_sum [3];
    logic [17:0] second_carry [3];
    logic [17:0] third_sum [2];
    logic [17:0] third_carry [2];
    logic [17:0] fourth_sum;
    logic [17:0] fourth_carry;
    logic [17:0] total_sum;
    logic [17:0] total_carry;
    logic [17:0] weighted_sum;

    for (genvar k = 0; k < 4; k++) begin : g_first
        assign first_sum[k]   = term[3 * k] ^ term[3 * k + 1] ^ term[3 * k + 2];
        assign first_carry[k] = majority(term[3 * k], term[3 * k + 1], term[3 * k + 2]) << 1;
    end

    assign second_sum[0]   = first_sum[0] ^ first_carry[0] ^ first_sum[1];
    assign second_carry[0] = majority(first_sum[0], first_carry[0], first_sum[1]) << 1;
    assign second_sum[1]   = first_carry[1] ^ first_sum[2] ^ first_carry[2];
    assign second_carry[1] = majority(first_carry[1], first_sum[2], first_carry[2]) << 1;
    assign second_sum[2]   = first_sum[3] ^ first_carry[3] ^ term[12];
    assign second_carry[2] = majority(first_sum[3], first_carry[3], term[12]) << 1;

    assign third_sum[0]   = second_sum[0] ^ second_carry[0] ^ second_sum[1];
    assign third_carry[0] = majority(second_sum[0], second_carry[0], second_sum[1]) << 1;
    assign third_sum[1]   = second_carry[1] ^ second_sum[2] ^ second_carry[2];
    assign third_carry[1] = majority(second_carry[1], second_sum[2], second_carry[2]) << 1;

    assign fourth_sum   = third_sum[0] ^ third_carry[0] ^ third_sum[1];
    assign fourth_carry = majority(third_sum[0], third_carry[0], third_sum[1]) << 1;

    assign total_sum   = fourth_sum ^ fourth_carry ^ third_carry[1];
    assign total_carry = majority(fourth_sum, fourth_carry, third_carry[1]) << 1;

    assign weighted_sum = total_sum + total_carry;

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
