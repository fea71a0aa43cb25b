// Reads the mesh for one output row and forms the vertical sums V per grid column.
module rect_mesh_fetch (
    input  logic               clk_mesh,
    input  logic               clk_line,
    input  logic               rst_n,
    input  logic               mesh_start,
    input  logic [5:0]         row_fy,
    input  logic [3:0]         row_gy,
    output logic               mesh_rd_en,
    output logic [8:0]         mesh_rd_addr,
    input  logic [63:0]        mesh_rd_data,
    input  logic               beat_valid,
    input  logic [9:0]         beat_index,
    output logic               clock_request,
    output logic signed [21:0] v_left_dx0,
    output logic signed [22:0] v_left_dx_step,
    output logic signed [21:0] v_left_dy0,
    output logic signed [22:0] v_left_dy_step,
    output logic signed [21:0] v_right_dx0,
    output logic signed [22:0] v_right_dx_step,
    output logic signed [21:0] v_right_dy0,
    output logic signed [22:0] v_right_dy_step
);

    localparam int COLUMNS = 21;

    // SEQUENCER
    // Each grid column takes five cycles, two reads and then four products that
    // overlap the next column's reads. The fifth cycle keeps the top word of a
    // column in place until its last product.
    logic       busy;
    logic [4:0] column;  // column being read, lags the products by one
    logic [2:0] phase;   // 0..4

    always_ff @(posedge clk_mesh or negedge rst_n) begin
        if (!rst_n) begin
            busy   <= 1'b0;
            column <= '0;
            phase  <= '0;
        end else if (mesh_start) begin
            busy   <= 1'b1;
            column <= '0;
            phase  <= '0;
        end else if (busy) begin
            if (phase == 3'd4) begin
                phase  <= '0;
                column <= column + 5'd1;
            end else begin
                phase <= phase + 3'd1;
            end
            if (column == 5'(COLUMNS) && phase == 3'd3)
                busy <= 1'b0;
        end
    end

    // MESH READ
    // The row context can change in the mesh_start cycle itself, so row_gy is
    // first used one cycle later.
    logic       issue;
    logic [4:0] grid_row;
    logic [8:0] read_address;

    assign issue = busy && column < 5'(COLUMNS) && phase < 3'd2;
    assign grid_row = {1'b0, row_gy} + {4'b0, phase[0]};
    assign read_address = 9'(grid_row * 9'd21) + {4'b0, column};

    always_ff @(posedge clk_mesh or negedge rst_n) begin
        if (!rst_n) begin
            mesh_rd_en   <= 1'b0;
            mesh_rd_addr <= '0;
        end else begin
            mesh_rd_en <= issue;
            if (issue)
                mesh_rd_addr <= read_address;
        end
    end

    // WORD CAPTURE
    // A word whose address is issued in phase p is on mesh_rd_data in phase p+3.
    logic [63:0] word_top;
    logic [63:0] word_bottom;

    always_ff @(posedge clk_mesh or negedge rst_n) begin
        if (!rst_n) begin
            word_top    <= '0;
            word_bottom <= '0;
        end else if (busy) begin
            if (phase == 3'd3)
                word_top <= mesh_rd_data;
            if (phase == 3'd4)
                word_bottom <= mesh_rd_data;
        end
    end

    // COMPONENT SELECT
    logic signed [15:0] top_value;
    logic signed [15:0] bottom_value;

    always_comb begin
        case (phase[1:0])
            2'd0:    top_value = word_top[15:0];
            2'd1:    top_value = word_top[31:16];
            2'd2:    top_value = word_top[47:32];
            default: top_value = word_top[63:48];
        endcase
        case (phase[1:0])
            2'd0:    bottom_value = word_bottom[15:0];
            2'd1:    bottom_value = word_bottom[31:16];
            2'd2:    bottom_value = word_bottom[47:32];
            default: bottom_value = word_bottom[63:48];
        endcase
    end

    // DIFFERENCE STAGE
    logic               product_valid;
    logic [1:0]         product_component;
    logic signed [15:0] product_top;
    logic signed [16:0] product_difference;

    always_ff @(posedge clk_mesh or negedge rst_n) begin
        if (!rst_n) begin
            product_valid      <= 1'b0;
            product_component  <= '0;
            product_top        <= '0;
            product_difference <= '0;
        end else begin
            product_valid <= busy && column != 5'd0 && phase < 3'd4;
            if (busy && column != 5'd0 && phase < 3'd4) begin
                product_component  <= phase[1:0];
                product_top        <= top_value;
                product_difference <= 17'(bottom_value) - 17'(top_value);
            end
        end
    end

    // SHARED MULTIPLIER
    logic signed [23:0] top_scaled;
    logic signed [23:0] weighted_difference;
    logic signed [23:0] vertical_sum;

    assign top_scaled = {{2{product_top[15]}}, product_top, 6'b0};
    assign weighted_difference = $signed({1'b0, row_fy}) * product_difference;
    assign vertical_sum = top_scaled + weighted_difference;

    // COLUMN ADVANCE
    // Beats of a row come with consecutive indices from 0. The read port takes
    // V(j) and V(j+1) from entries 1 and 2 when a beat enters column j > 0, and
    // the chains move by one column on the next edge.
    logic [4:0] read_column;
    logic       column_entry;
    logic       row_advance;

    assign read_column = beat_index[9:5];
    assign column_entry = beat_valid && beat_index[4:0] == 5'd0;
    assign row_advance = column_entry && read_column != 5'd0;

    // RESULT STAGE
    logic signed [21:0] result_value;
    logic [3:0]         shift;  // one chain enable per component

    always_ff @(posedge clk_mesh or negedge rst_n) begin
        if (!rst_n)
            result_value <= '0;
        else if (product_valid)
            result_value <= vertical_sum[21:0];
    end

    for (genvar c = 0; c < 4; c++) begin : g_shift
        always_ff @(posedge clk_mesh or negedge rst_n) begin
            if (!rst_n)
                shift[c] <= 1'b0;
            else
                shift[c] <= (product_valid && product_component == 2'(c)) || row_advance;
        end
    end

    // V REGISTER FILE
    // Results of one component enter at column 20 in column order, so after a
    // fetch entry j of each chain holds V(j). Loading by shift keeps one
    // enable mux per bit and no write decode.
    logic signed [21:0] vertical [4][COLUMNS];
    logic signed [21:0] next [4][COLUMNS];

    for (genvar c = 0; c < 4; c++) begin : g_next
        for (genvar j = 0; j < COLUMNS - 1; j++) begin : g_column
            assign next[c][j] = vertical[c][j + 1];
        end
        assign next[c][COLUMNS - 1] = result_value;
    end

    for (genvar c = 0; c < 4; c++) begin : g_component
        for (genvar j = 0; j < COLUMNS; j++) begin : g_column
            always_ff @(posedge clk_mesh or negedge rst_n) begin
                if (!rst_n)
                    vertical[c][j] <= '0;
                else if (shift[c])
                    vertical[c][j] <= next[c][j];
            end
        end
    end

    assign clock_request = mesh_start | busy | product_valid | (|shift) | row_advance;

    // READ PORT
    // Send V(j+1) - V(j) rather than V(j+1) to keep the subtract out of the
    // stage-3 multiply of every lane. Both differences are formed from the
    // chain registers and selected afterwards, because the column select
    // drives every bit of the port and arrives late.
    logic signed [21:0] near [4];
    logic signed [22:0] first_step [4];
    logic signed [22:0] next_step [4];
    logic signed [22:0] step [4];

    for (genvar c = 0; c < 4; c++) begin : g_read
        assign first_step[c] = 23'(vertical[c][1]) - 23'(vertical[c][0]);
        assign next_step[c] = 23'(vertical[c][2]) - 23'(vertical[c][1]);
        assign near[c] = read_column == 5'd0 ? vertical[c][0] : vertical[c][1];
        assign step[c] = read_column == 5'd0 ? first_step[c] : next_step[c];
    end

    always_ff @(posedge clk_line or negedge rst_n) begin
        if (!rst_n) begin
            v_left_dx0      <= '0;
            v_left_dx_step  <= '0;
            v_left_dy0      <= '0;
            v_left_dy_step  <= '0;
            v_right_dx0     <= '0;
            v_right_dx_step <= '0;
            v_right_dy0     <= '0;
            v_right_dy_step <= '0;
        end else if (column_entry) begin
            v_left_dx0      <= near[0];
            v_left_dx_step  <= step[0];
            v_left_dy0      <= near[1];
            v_left_dy_step  <= step[1];
            v_right_dx0     <= near[2];
            v_right_dx_step <= step[2];
            v_right_dy0     <= near[3];
            v_right_dy_step <= step[3];
        end
    end

endmodule
