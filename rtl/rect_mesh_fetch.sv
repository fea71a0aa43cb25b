// Reads the mesh for one output row and forms the vertical sums V one grid column ahead of use.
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
    localparam logic [4:0] READS = 5'd16;       // 4 components, 2 columns, 2 grid rows
    localparam logic [4:0] READ_LATENCY = 5'd3;
    localparam logic [4:0] RESULT_DELAY = 5'd7;  // issue of a top word to its V
    localparam logic [4:0] LAST_PHASE = READS + RESULT_DELAY - 5'd2;

    // COLUMN ENTRY
    // Beats of a row come with consecutive indices from 0, so a new grid column
    // starts every 32 beats. The preload and the row start both enter column 0.
    // Only the first entry after a mesh start loads the port, and the second
    // leaves it holding the same V(0) and V(1) - V(0).
    logic [4:0] read_column;
    logic       column_entry;
    logic       fresh;  // no column entered since the mesh start
    logic       advance;

    assign read_column = beat_index[9:5];
    assign column_entry = beat_valid && beat_index[4:0] == 5'd0;
    assign advance = column_entry && (fresh || read_column != 5'd0);

    always_ff @(posedge clk_mesh or negedge rst_n) begin
        if (!rst_n)
            fresh <= 1'b0;
        else if (mesh_start)
            fresh <= 1'b1;
        else if (advance)
            fresh <= 1'b0;
    end

    // SEQUENCER
    // A fetch for column k forms V(k) and V(k+1) - V(k) of the four components.
    // A mesh start fetches column 0 and the entry of column j fetches j + 1,
    // which the entry of column j + 1 then sends.
    logic       busy;
    logic [4:0] column;
    logic [4:0] phase;
    logic       fetch_start;

    assign fetch_start = advance && read_column < 5'(COLUMNS - 2);

    always_ff @(posedge clk_mesh or negedge rst_n) begin
        if (!rst_n) begin
            busy   <= 1'b0;
            column <= '0;
            phase  <= '0;
        end else if (mesh_start || fetch_start) begin
            busy   <= 1'b1;
            column <= mesh_start ? 5'd0 : read_column + 5'd1;
            phase  <= '0;
        end else if (busy) begin
            if (phase == LAST_PHASE)
                busy <= 1'b0;
            phase <= phase + 5'd1;
        end
    end

    // MESH READ
    // Read r of a fetch takes component r[3:2] of column k + r[1] in grid row
    // gy + r[0]. Each component reads its words again, so only one 16-bit
    // value is held between the top and the bottom word.
    logic       issue;
    logic [4:0] grid_row;
    logic [4:0] grid_column;
    logic [8:0] read_address;

    assign issue = busy && phase < READS;
    assign grid_row = {1'b0, row_gy} + {4'b0, phase[0]};
    assign grid_column = column + {4'b0, phase[1]};
    assign read_address = 9'(grid_row * 9'd21) + {4'b0, grid_column};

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

    // COMPONENT SELECT
    // Read r is on mesh_rd_data three phases after its issue.
    logic [4:0]         word_index;
    logic               word_valid;
    logic signed [15:0] word_value;

    assign word_index = phase - READ_LATENCY;
    assign word_valid = busy && phase >= READ_LATENCY && phase < READS + READ_LATENCY;

    always_comb begin
        case (word_index[3:2])
            2'd0:    word_value = mesh_rd_data[15:0];
            2'd1:    word_value = mesh_rd_data[31:16];
            2'd2:    word_value = mesh_rd_data[47:32];
            default: word_value = mesh_rd_data[63:48];
        endcase
    end

    // DIFFERENCE STAGE
    logic signed [15:0] top_value;
    logic signed [16:0] difference;

    always_ff @(posedge clk_mesh or negedge rst_n) begin
        if (!rst_n) begin
            top_value  <= '0;
            difference <= '0;
        end else if (word_valid) begin
            if (!word_index[0])
                top_value <= word_value;
            else
                difference <= 17'(word_value) - 17'(top_value);
        end
    end

    // SHARED MULTIPLIER
    // V = 64 top + fy (bottom - top) is formed in two phases, with the high and
    // then the low three bits of fy. The sum is kept to 22 bits, which is exact
    // because V fits in 22 bits. The digit product is taken unsigned, which
    // gives the same 22 bits, because Verilator 5.046 with line coverage
    // extends $signed({1'b0, digit}) as a negative number when digit[2] is set.
    logic               high_digit;
    logic [2:0]         digit;
    logic signed [21:0] partial;
    logic signed [21:0] partial_sum;

    assign high_digit = !word_index[0];
    assign digit = high_digit ? row_fy[5:3] : row_fy[2:0];
    assign partial_sum = ((high_digit ? 22'(top_value) : partial) <<< 3)
                       + 22'(difference) * 22'(digit);

    always_ff @(posedge clk_mesh or negedge rst_n) begin
        if (!rst_n)
            partial <= '0;
        else
            partial <= partial_sum;
    end

    // V REGISTERS
    // near holds V(k) and step_ahead V(k+1) - V(k) of the fetched column. A
    // result is in partial RESULT_DELAY phases after the issue of its top word.
    logic [4:0]         result_index;
    logic               result_valid;
    logic [1:0]         result_component;
    logic signed [21:0] near [4];
    logic signed [22:0] step_ahead [4];
    logic signed [22:0] result_step;

    assign result_index = phase - RESULT_DELAY;
    assign result_valid = busy && phase >= RESULT_DELAY && !result_index[0];
    assign result_component = result_index[3:2];
    assign result_step = 23'(partial) - 23'(near[result_component]);

    for (genvar c = 0; c < 4; c++) begin : g_component
        always_ff @(posedge clk_mesh or negedge rst_n) begin
            if (!rst_n)
                near[c] <= '0;
            else if (result_valid && result_component == 2'(c) && !result_index[1])
                near[c] <= partial;
        end

        always_ff @(posedge clk_mesh or negedge rst_n) begin
            if (!rst_n)
                step_ahead[c] <= '0;
            else if (result_valid && result_component == 2'(c) && result_index[1])
                step_ahead[c] <= result_step;
        end
    end

    assign clock_request = mesh_start | busy | advance;

    // READ PORT
    // The step V(j+1) - V(j) is sent rather than V(j+1) to keep the subtract
    // out of the stage-3 multiply of every lane.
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
        end else if (advance) begin
            v_left_dx0      <= near[0];
            v_left_dx_step  <= step_ahead[0];
            v_left_dy0      <= near[1];
            v_left_dy_step  <= step_ahead[1];
            v_right_dx0     <= near[2];
            v_right_dx_step <= step_ahead[2];
            v_right_dy0     <= near[3];
            v_right_dy_step <= step_ahead[3];
        end
    end

endmodule
