// Band writes, word caches and tap selection of one camera.
module rect_tap_fetch #(
    parameter int SLOTS = 6,
    parameter int QUEUE_DEPTH = 2
) (
    input  logic        clk,
    input  logic        clk_line,
    input  logic        clk_write,
    input  logic        scan_en,
    input  logic        rst_n,

    input  logic        wr_valid,
    input  logic [9:0]  wr_row,
    input  logic [10:0] wr_col,
    input  logic [7:0]  wr_pixel,
    input  logic        tap_flush,

    input  logic        look0_valid,
    input  logic        look0_preload,
    input  logic [10:0] look0_xa,
    input  logic [10:0] look0_xb,
    input  logic [9:0]  look0_ya,
    input  logic [9:0]  look0_yb,
    input  logic [4:0]  look0_wx,
    input  logic [4:0]  look0_wy,
    input  logic        look0_border,
    input  logic        look1_valid,
    input  logic        look1_preload,
    input  logic [10:0] look1_xa,
    input  logic [10:0] look1_xb,
    input  logic [9:0]  look1_ya,
    input  logic [9:0]  look1_yb,
    input  logic [4:0]  look1_wx,
    input  logic [4:0]  look1_wy,
    input  logic        look1_border,

    output logic        even_men,
    output logic        even_wen,
    output logic        even_ren,
    output logic [10:0] even_addr,
    output logic [63:0] even_din,
    input  logic [63:0] even_dout,
    output logic        odd_men,
    output logic        odd_wen,
    output logic        odd_ren,
    output logic [10:0] odd_addr,
    output logic [63:0] odd_din,
    input  logic [63:0] odd_dout,

    output logic [7:0]  tap0_p00,
    output logic [7:0]  tap0_p10,
    output logic [7:0]  tap0_p01,
    output logic [7:0]  tap0_p11,
    output logic [4:0]  tap0_wx,
    output logic [4:0]  tap0_wy,
    output logic        tap0_border,
    output logic [7:0]  tap1_p00,
    output logic [7:0]  tap1_p10,
    output logic [7:0]  tap1_p01,
    output logic [7:0]  tap1_p11,
    output logic [4:0]  tap1_wx,
    output logic [4:0]  tap1_wy,
    output logic        tap1_border,
    output logic        tap_miss
);

    localparam int SLOT_BITS = $clog2(SLOTS);

    // WRITE PACKING
    logic [55:0] packed_pixels;

    rect_write_pack u_write_pack (
        .clk_write    (clk_write),
        .rst_n        (rst_n),
        .wr_valid     (wr_valid),
        .wr_byte      (wr_col[2:0]),
        .wr_pixel     (wr_pixel),
        .packed_pixels(packed_pixels)
    );

    // WRITE BUFFER
    logic        push;
    logic [10:0] push_addr;
    logic [7:0]  push_word;
    logic [63:0] push_data;

    assign push = wr_valid & wr_col[2:0] == 3'd7;
    assign push_word = wr_col[10:3];
    assign push_addr = {wr_row[4:1], 7'b0} + {wr_row[6:1], 5'b0} + {3'b0, push_word};
    assign push_data = {wr_pixel, packed_pixels};

    logic [1:0]  buffer_count;
    logic        buffer_head;   // entry written first
    logic        buffer_tail;   // entry for the next push
    logic        head_odd;      // macro of the head entry
    logic [10:0] buffer_addr [2];
    logic [9:0]  buffer_row [2];
    logic [7:0]  buffer_word [2];
    logic [63:0] buffer_data [2];

    logic [10:0] head_addr;
    logic [9:0]  head_row;
    logic [7:0]  head_word;
    logic [63:0] head_data;
    logic        force_write;
    logic        even_taken;
    logic        odd_taken;
    logic        write_taken;

    assign head_addr = buffer_addr[buffer_head];
    assign head_row = buffer_row[buffer_head];
    assign head_word = buffer_word[buffer_head];
    assign head_data = buffer_data[buffer_head];

    // A full buffer takes the macro cycle when the next word arrives, so that no write is dropped.
    assign force_write = buffer_count == 2'd2 & push;
    assign write_taken = even_taken | odd_taken;

    // Entries stay in place and two pointers move, so that the late write_taken only reaches
    // the pointers and the count, not the 93 bits of every entry. The head macro has its own
    // register because it steers both request decisions and the pointer drives the data select.
    logic [1:0] remaining;

    assign remaining = buffer_count - 2'(write_taken);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_count <= '0;
            buffer_head  <= 1'b0;
            buffer_tail  <= 1'b0;
            head_odd     <= 1'b0;
        end else begin
            buffer_count <= remaining + 2'(push);
            buffer_head  <= buffer_head ^ write_taken;
            buffer_tail  <= buffer_tail ^ push;
            if (remaining == 2'd0) begin
                head_odd <= wr_row[0];
            end else if (write_taken) begin
                head_odd <= buffer_row[~buffer_head][0];
            end
        end
    end

    // Each entry has a gate of its own and takes the pushed word at every edge that it passes.
    logic [1:0] entry_load;
    logic [1:0] entry_clock;

    for (genvar e = 0; e < 2; e++) begin : g_entry
        assign entry_load[e] = push & buffer_tail == 1'(e);

        rect_clock_gate u_gate (
            .clk    (clk),
            .enable (entry_load[e]),
            .scan_en(scan_en),
            .gclk   (entry_clock[e])
        );

        logic [10:0] addr;
        logic [9:0]  row;
        logic [7:0]  word;
        logic [63:0] data;

        always_ff @(posedge entry_clock[e] or negedge rst_n) begin
            if (!rst_n) begin
                addr <= '0;
                row  <= '0;
                word <= '0;
                data <= '0;
            end else begin
                addr <= push_addr;
                row  <= wr_row;
                word <= push_word;
                data <= push_data;
            end
        end

        assign buffer_addr[e] = addr;
        assign buffer_row[e]  = row;
        assign buffer_word[e] = word;
        assign buffer_data[e] = data;
    end

`ifndef SYNTHESIS
    // ENTRY GATE CHECK
    always @(posedge clk) begin
        for (int e = 0; e < 2; e++) begin
            if (rst_n && wr_valid && wr_col[2:0] == 3'd7 && buffer_tail == 1'(e)
                && {push_addr, wr_row, push_word, push_data}
                   !== {buffer_addr[e], buffer_row[e], buffer_word[e], buffer_data[e]}) begin
                assert (entry_load[e])
                else $fatal(1, "write buffer gate: entry %0d closed on a push", e);
            end
        end
    end
`endif

    // WRITE POINTER
    // write_taken comes late out of the allocation cone of both caches, so the gate opens whenever
    // the buffer holds a word, which every taken write needs, and the registers keep their enable.
    logic [9:0] commit_row;
    logic [7:0] commit_count;
    logic       commit_open;
    logic       commit_clock;

    assign commit_open = buffer_count != 2'd0;

    rect_clock_gate u_gate_commit (
        .clk    (clk),
        .enable (commit_open),
        .scan_en(scan_en),
        .gclk   (commit_clock)
    );

    always_ff @(posedge commit_clock or negedge rst_n) begin
        if (!rst_n) begin
            commit_row   <= '0;
            commit_count <= '0;
        end else if (write_taken) begin
            commit_row   <= head_row;
            commit_count <= head_word + 8'd1;
        end
    end

`ifndef SYNTHESIS
    // WRITE POINTER GATE CHECK
    always @(posedge clk) begin
        if (rst_n && write_taken && {commit_row, commit_count} !== {head_row, head_word + 8'd1}) begin
            assert (commit_open)
            else $fatal(1, "write pointer gate: closed on a taken write");
        end
    end
`endif

    // ROW START
    // The first preload beat of a row drops every tag, because row numbers restart with each frame.
    logic preload_run;
    logic invalidate;

    assign invalidate = look0_valid & look0_preload & ~preload_run;

    always_ff @(posedge clk_line or negedge rst_n) begin
        if (!rst_n) begin
            preload_run <= 1'b0;
        end else if (tap_flush) begin
            preload_run <= 1'b0;
        end else if (look0_valid) begin
            preload_run <= look0_preload;
        end
    end

    // MACRO CACHES
    // Index 0 is the even macro, 1 the odd macro.
    logic [SLOT_BITS-1:0] even_slot [4];
    logic [SLOT_BITS-1:0] odd_slot [4];
    logic [3:0]           even_fail;
    logic [3:0]           odd_fail;
    logic [SLOTS*64-1:0]  slot_data [2];
    logic [SLOTS-1:0]     slot_pending [2];
    logic                 arrive [2];
    logic [SLOT_BITS-1:0] arrive_slot [2];
    logic [63:0]          pin_data [2];

    assign pin_data[0] = even_dout;
    assign pin_data[1] = odd_dout;

    rect_tap_cache #(
        .MACRO      (0),
        .SLOTS      (SLOTS),
        .QUEUE_DEPTH(QUEUE_DEPTH)
    ) u_even (
        .clk          (clk),
        .clk_line     (clk_line),
        .scan_en      (scan_en),
        .rst_n        (rst_n),
        .flush        (tap_flush),
        .invalidate   (invalidate),
        .look0_valid  (look0_valid),
        .look0_border (look0_border),
        .look0_xa_word (look0_xa[10:3]),
        .look0_xb_word (look0_xb[10:3]),
        .look0_ya     (look0_ya),
        .look0_yb     (look0_yb),
        .look1_valid  (look1_valid),
        .look1_border (look1_border),
        .look1_xa_word (look1_xa[10:3]),
        .look1_xb_word (look1_xb[10:3]),
        .look1_ya     (look1_ya),
        .look1_yb     (look1_yb),
        .commit_row   (commit_row),
        .commit_count (commit_count),
        .write_force  (force_write & ~head_odd),
        .write_ready  (buffer_count != 2'd0 & ~head_odd),
        .write_addr   (head_addr),
        .write_data   (head_data),
        .write_taken  (even_taken),
        .men          (even_men),
        .wen          (even_wen),
        .ren          (even_ren),
        .addr         (even_addr),
        .din          (even_din),
        .dout         (even_dout),
        .slot0_a      (even_slot[0]),
        .slot0_b      (even_slot[1]),
        .slot1_a      (even_slot[2]),
        .slot1_b      (even_slot[3]),
        .fail0_a      (even_fail[0]),
        .fail0_b      (even_fail[1]),
        .fail1_a      (even_fail[2]),
        .fail1_b      (even_fail[3]),
        .slot_data    (slot_data[0]),
        .slot_pending (slot_pending[0]),
        .arrive_valid (arrive[0]),
        .arrive_slot  (arrive_slot[0])
    );

    rect_tap_cache #(
        .MACRO      (1),
        .SLOTS      (SLOTS),
        .QUEUE_DEPTH(QUEUE_DEPTH)
    ) u_odd (
        .clk          (clk),
        .clk_line     (clk_line),
        .scan_en      (scan_en),
        .rst_n        (rst_n),
        .flush        (tap_flush),
        .invalidate   (invalidate),
        .look0_valid  (look0_valid),
        .look0_border (look0_border),
        .look0_xa_word (look0_xa[10:3]),
        .look0_xb_word (look0_xb[10:3]),
        .look0_ya     (look0_ya),
        .look0_yb     (look0_yb),
        .look1_valid  (look1_valid),
        .look1_border (look1_border),
        .look1_xa_word (look1_xa[10:3]),
        .look1_xb_word (look1_xb[10:3]),
        .look1_ya     (look1_ya),
        .look1_yb     (look1_yb),
        .commit_row   (commit_row),
        .commit_count (commit_count),
        .write_force  (force_write & head_odd),
        .write_ready  (buffer_count != 2'd0 & head_odd),
        .write_addr   (head_addr),
        .write_data   (head_data),
        .write_taken  (odd_taken),
        .men          (odd_men),
        .wen          (odd_wen),
        .ren          (odd_ren),
        .addr         (odd_addr),
        .din          (odd_din),
        .dout         (odd_dout),
        .slot0_a      (odd_slot[0]),
        .slot0_b      (odd_slot[1]),
        .slot1_a      (odd_slot[2]),
        .slot1_b      (odd_slot[3]),
        .fail0_a      (odd_fail[0]),
        .fail0_b      (odd_fail[1]),
        .fail1_a      (odd_fail[2]),
        .fail1_b      (odd_fail[3]),
        .slot_data    (slot_data[1]),
        .slot_pending (slot_pending[1]),
        .arrive_valid (arrive[1]),
        .arrive_slot  (arrive_slot[1])
    );

    // STAGE 5 LANE REGISTERS
    // Per lane: yb[0], ya[0], xb step, xa[2:0], wy, wx, border. The coordinate unit gives xb = xa or
    // xa + 1, so bit 0 of the two tells the step and the byte of xb follows from it.
    localparam int POINT_BITS = 3 + 3 + 10 + 1;
    localparam int AT_BYTE = 11;
    localparam int AT_STEP = 14;
    localparam int AT_YA = 15;
    localparam int AT_YB = 16;

    logic                  point_valid;
    logic                  point_preload;
    logic [POINT_BITS-1:0] point_lane [2];

    // The lane bits load in every cycle, because only a valid beat ever carries them to stage 11.
    always_ff @(posedge clk_line or negedge rst_n) begin
        if (!rst_n) begin
            point_valid   <= 1'b0;
            point_preload <= 1'b0;
            point_lane[0] <= '0;
            point_lane[1] <= '0;
        end else begin
            point_valid   <= look0_valid & ~tap_flush;
            point_preload <= look0_preload;
            point_lane[0] <= {look0_yb[0], look0_ya[0], look0_xb[0] ^ look0_xa[0], look0_xa[2:0], look0_wy,
                              look0_wx, look0_border};
            point_lane[1] <= {look1_yb[0], look1_ya[0], look1_xb[0] ^ look1_xa[0], look1_xa[2:0], look1_wy,
                              look1_wx, look1_border};
        end
    end

    // STAGES 6 TO 10
    // Per lane: fails, odd slots b/a, even slots b/a, then the stage 5 lane bits.
    localparam int AT_SLOT = POINT_BITS;
    localparam int AT_FAIL = POINT_BITS + 4 * SLOT_BITS;
    localparam int LANE_BITS = 4 + 4 * SLOT_BITS + POINT_BITS;

    logic [LANE_BITS-1:0] look_lane [2];
    logic [LANE_BITS-1:0] stage_lane [5][2];
    logic [4:0]           stage_valid;
    logic [4:0]           stage_preload;

    assign look_lane[0] = {odd_fail[1:0], even_fail[1:0], odd_slot[1], odd_slot[0], even_slot[1], even_slot[0],
                           point_lane[0]};
    assign look_lane[1] = {odd_fail[3:2], even_fail[3:2], odd_slot[3], odd_slot[2], even_slot[3], even_slot[2],
                           point_lane[1]};

    always_ff @(posedge clk_line or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid   <= '0;
            stage_preload <= '0;
            for (int s = 0; s < 5; s++) begin
                stage_lane[s][0] <= '0;
                stage_lane[s][1] <= '0;
            end
        end else begin
            stage_valid      <= tap_flush ? 5'd0 : {stage_valid[3:0], point_valid};
            stage_preload    <= {stage_preload[3:0], point_preload};
            stage_lane[0][0] <= look_lane[0];
            stage_lane[0][1] <= look_lane[1];
            for (int s = 1; s < 5; s++) begin
                stage_lane[s][0] <= stage_lane[s-1][0];
                stage_lane[s][1] <= stage_lane[s-1][1];
            end
        end
    end

    // STAGE 11 TAP SELECT
    // Word b differs from word a only when xa is byte 7 of its word, and then xb is byte 0 of word b.
    // Each lane and macro therefore selects word a in full and byte 0 of word b, and both taps of a
    // row come from these 72 bits. Equal words get the same slot from the cache, so selecting the
    // byte 0 slot by split changes no tap. It stays because synthesis then merges byte 0 with word a
    // and maps the select into far fewer cells.
    // A word that reaches the pin-edge register in the cycle before stage 11 is taken from there,
    // in parallel with its load into the slot. The bypass comes right before the byte select, so that
    // the path from the pin-edge register only adds one multiplexer to it.
    logic [7:0] pick_a [2][2];   // lane, macro
    logic [7:0] pick_b [2][2];
    logic       ok_a [2][2];
    logic       ok_b [2][2];
    logic [7:0] tap [2][4];
    logic [1:0] lane_ok;

    always_comb begin
        for (int l = 0; l < 2; l++) begin
            logic [2:0] xa_byte;
            logic [2:0] xb_byte;
            logic       split;

            xa_byte = stage_lane[4][l][AT_BYTE +: 3];
            xb_byte = xa_byte + 3'(stage_lane[4][l][AT_STEP]);
            split = stage_lane[4][l][AT_STEP] & xa_byte == 3'd7;
            for (int m = 0; m < 2; m++) begin
                logic [SLOT_BITS-1:0] slot_a;
                logic [SLOT_BITS-1:0] slot_b;
                logic [SLOT_BITS-1:0] slot_first;
                logic                 arriving_a;
                logic                 arriving_b;
                logic                 arriving_first;
                logic [63:0]          stored_a;
                logic [7:0]           stored_b;
                logic [63:0]          word_a;
                logic [63:0]          bytes_b;   // byte 0 of word b, then bytes 1 to 7 of word a

                slot_a = stage_lane[4][l][AT_SLOT + 2 * m * SLOT_BITS +: SLOT_BITS];
                slot_b = stage_lane[4][l][AT_SLOT + (2 * m + 1) * SLOT_BITS +: SLOT_BITS];
                slot_first = split ? slot_b : slot_a;
                arriving_a = arrive[m] & arrive_slot[m] == slot_a;
                arriving_b = arrive[m] & arrive_slot[m] == slot_b;
                arriving_first = split ? arriving_b : arriving_a;

                stored_a = '0;
                stored_b = '0;
                for (int s = 0; s < SLOTS; s++) begin
                    stored_a = stored_a | (slot_a == SLOT_BITS'(s) ? slot_data[m][64 * s +: 64] : 64'd0);
                    stored_b = stored_b | (slot_first == SLOT_BITS'(s) ? slot_data[m][64 * s +: 8] : 8'd0);
                end
                word_a = arriving_a ? pin_data[m] : stored_a;
                bytes_b = {word_a[63:8], arriving_first ? pin_data[m][7:0] : stored_b};

                pick_a[l][m] = word_a[8 * xa_byte +: 8];
                pick_b[l][m] = bytes_b[8 * xb_byte +: 8];
                ok_a[l][m] = (~slot_pending[m][slot_a] | arriving_a) & ~stage_lane[4][l][AT_FAIL + 2 * m];
                ok_b[l][m] = (~slot_pending[m][slot_b] | arriving_b) & ~stage_lane[4][l][AT_FAIL + 2 * m + 1];
            end
        end
        for (int l = 0; l < 2; l++) begin
            logic ya_odd;
            logic yb_odd;

            ya_odd = stage_lane[4][l][AT_YA];
            yb_odd = stage_lane[4][l][AT_YB];
            tap[l][0] = pick_a[l][ya_odd];
            tap[l][1] = pick_b[l][ya_odd];
            tap[l][2] = pick_a[l][yb_odd];
            tap[l][3] = pick_b[l][yb_odd];
            lane_ok[l] = stage_lane[4][l][0]
                       | (ok_a[l][ya_odd] & ok_b[l][ya_odd] & ok_a[l][yb_odd] & ok_b[l][yb_odd]);
        end
    end

    // STAGE 11 REGISTERS
    logic [LANE_BITS-1:0] last_lane [2];

    assign last_lane[0] = stage_lane[4][0];
    assign last_lane[1] = stage_lane[4][1];

    always_ff @(posedge clk_line or negedge rst_n) begin
        if (!rst_n) begin
            tap0_p00    <= '0;
            tap0_p10    <= '0;
            tap0_p01    <= '0;
            tap0_p11    <= '0;
            tap0_wx     <= '0;
            tap0_wy     <= '0;
            tap0_border <= 1'b0;
            tap1_p00    <= '0;
            tap1_p10    <= '0;
            tap1_p01    <= '0;
            tap1_p11    <= '0;
            tap1_wx     <= '0;
            tap1_wy     <= '0;
            tap1_border <= 1'b0;
            tap_miss    <= 1'b0;
        end else begin
            tap_miss <= stage_valid[4] & ~stage_preload[4] & ~tap_flush & ~(&lane_ok);
            if (stage_valid[4]) begin
                tap0_p00    <= tap[0][0];
                tap0_p10    <= tap[0][1];
                tap0_p01    <= tap[0][2];
                tap0_p11    <= tap[0][3];
                tap0_wx     <= last_lane[0][5:1];
                tap0_wy     <= last_lane[0][10:6];
                tap0_border <= last_lane[0][0];
                tap1_p00    <= tap[1][0];
                tap1_p10    <= tap[1][1];
                tap1_p01    <= tap[1][2];
                tap1_p11    <= tap[1][3];
                tap1_wx     <= last_lane[1][5:1];
                tap1_wy     <= last_lane[1][10:6];
                tap1_border <= last_lane[1][0];
            end
        end
    end

endmodule
