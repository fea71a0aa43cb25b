// Word cache, miss queue and macro port of one band macro.
module rect_tap_cache #(
    parameter int MACRO = 0,
    parameter int SLOTS = 6,
    parameter int QUEUE_DEPTH = 2,
    parameter int SLOT_BITS = $clog2(SLOTS)
) (
    input  logic                    clk,
    input  logic                    clk_line,
    input  logic                    scan_en,
    input  logic                    rst_n,
    input  logic                    flush,
    input  logic                    invalidate,

    // stage 4 lookahead point of both lanes
    input  logic                    look0_valid,
    input  logic                    look0_border,
    input  logic [7:0]              look0_xa_word,
    input  logic [7:0]              look0_xb_word,
    input  logic [9:0]              look0_ya,
    input  logic [9:0]              look0_yb,
    input  logic                    look1_valid,
    input  logic                    look1_border,
    input  logic [7:0]              look1_xa_word,
    input  logic [7:0]              look1_xb_word,
    input  logic [9:0]              look1_ya,
    input  logic [9:0]              look1_yb,

    // write side (free clock)
    input  logic [9:0]              commit_row,
    input  logic [7:0]              commit_count,
    input  logic                    write_force,
    input  logic                    write_ready,
    input  logic [10:0]             write_addr,
    input  logic [63:0]             write_data,
    output logic                    write_taken,

    // macro port
    output logic                    men,
    output logic                    wen,
    output logic                    ren,
    output logic [10:0]             addr,
    output logic [63:0]             din,
    input  logic [63:0]             dout,

    // slot of each lane word for stage 6
    output logic [SLOT_BITS-1:0]    slot0_a,
    output logic [SLOT_BITS-1:0]    slot0_b,
    output logic [SLOT_BITS-1:0]    slot1_a,
    output logic [SLOT_BITS-1:0]    slot1_b,
    output logic                    fail0_a,
    output logic                    fail0_b,
    output logic                    fail1_a,
    output logic                    fail1_b,

    // slot contents for stage 11
    output logic [SLOTS*64-1:0]     slot_data,
    output logic [SLOTS-1:0]        slot_pending,
    output logic                    arrive_valid,
    output logic [SLOT_BITS-1:0]    arrive_slot
);

    localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
    localparam logic PARITY = 1'(MACRO);

    // REQUEST STATE
    logic [SLOTS-1:0]     tag_valid;
    logic [8:0]           tag_row [SLOTS];   // row >> 1
    logic [7:0]           tag_word [SLOTS];
    logic [SLOTS-1:0]     pending;
    logic [2:0]           busy [SLOTS];
    logic [63:0]          data [SLOTS];

    logic [SLOT_BITS-1:0] queue_slot [QUEUE_DEPTH];
    logic [8:0]           queue_row [QUEUE_DEPTH];   // row >> 1
    logic [7:0]           queue_word [QUEUE_DEPTH];
    logic [COUNT_BITS-1:0] queue_count;

    // MACRO SIDE
    logic [SLOT_BITS-1:0] port_slot;
    logic                 read1_valid;
    logic [SLOT_BITS-1:0] read1_slot;
    logic                 read2_valid;
    logic [SLOT_BITS-1:0] read2_slot;

    // STAGE 5 COPY OF THE LOOKAHEAD POINT
    // Each cache registers its own copy, so that the compare and allocation start from nearby flops
    // and not from the coordinate registers. The keep on the block stops flat synthesis from
    // merging the word and invalidate bits, which are equal in the two caches.
    // yb is ya or ya + 1, so the row of this parity that a lane needs is yb in the even macro and
    // ya in the odd macro. That keeps the parity select out of the tag compare.
    logic       need0;
    logic       need1;
    logic [8:0] half_row0;   // row >> 1
    logic [8:0] half_row1;
    logic [7:0] xa_word0;
    logic [7:0] xb_word0;
    logic [7:0] xa_word1;
    logic [7:0] xb_word1;
    logic       invalidate_tags;

    (* keep *)
    always_ff @(posedge clk_line or negedge rst_n) begin
        if (!rst_n) begin
            need0           <= 1'b0;
            need1           <= 1'b0;
            half_row0       <= '0;
            half_row1       <= '0;
            xa_word0        <= '0;
            xb_word0        <= '0;
            xa_word1        <= '0;
            xb_word1        <= '0;
            invalidate_tags <= 1'b0;
        end else begin
            need0           <= ~flush & look0_valid & ~look0_border & (look0_ya[0] == PARITY | look0_yb[0] == PARITY);
            need1           <= ~flush & look1_valid & ~look1_border & (look1_ya[0] == PARITY | look1_yb[0] == PARITY);
            half_row0       <= PARITY ? look0_ya[9:1] : look0_yb[9:1];
            half_row1       <= PARITY ? look1_ya[9:1] : look1_yb[9:1];
            xa_word0        <= look0_xa_word;
            xb_word0        <= look0_xb_word;
            xa_word1        <= look1_xa_word;
            xb_word1        <= look1_xb_word;
            invalidate_tags <= ~flush & invalidate;
        end
    end

    // CANDIDATE WORDS
    logic [9:0] row0;
    logic [9:0] row1;

    assign row0 = {half_row0, PARITY};
    assign row1 = {half_row1, PARITY};

    logic [9:0]  cand_row [4];
    logic [7:0]  cand_word [4];
    logic [3:0]  cand_valid;
    logic        same_rows;
    logic        same_1a_0a;
    logic        same_1a_0b;
    logic        same_1b_0a;
    logic        same_1b_0b;

    assign cand_row[0] = row0;
    assign cand_row[1] = row0;
    assign cand_row[2] = row1;
    assign cand_row[3] = row1;
    assign cand_word[0] = xa_word0;
    assign cand_word[1] = xb_word0;
    assign cand_word[2] = xa_word1;
    assign cand_word[3] = xb_word1;

    assign same_rows = need0 & row1[9:1] == row0[9:1];
    assign same_1a_0a = same_rows & cand_word[2] == cand_word[0];
    assign same_1a_0b = same_rows & cand_word[2] == cand_word[1];
    assign same_1b_0a = same_rows & cand_word[3] == cand_word[0];
    assign same_1b_0b = same_rows & cand_word[3] == cand_word[1];

    assign cand_valid[0] = need0;
    assign cand_valid[1] = need0 & cand_word[1] != cand_word[0];
    assign cand_valid[2] = need1 & ~same_1a_0a & ~same_1a_0b;
    assign cand_valid[3] = need1 & cand_word[3] != cand_word[2] & ~same_1b_0a & ~same_1b_0b;

    // TAG COMPARE
    // A word named twice in a beat matches the same slot both times, so hit_any only needs the lane
    // enables and the duplicate checks join later at miss. At most one slot holds a word.
    logic [SLOTS-1:0]     hit_vector [4];
    logic [3:0]           hit;
    logic [3:0]           miss;
    logic [SLOT_BITS-1:0] hit_slot [4];
    logic [SLOTS-1:0]     hit_any;

    always_comb begin
        hit_any = '0;
        for (int c = 0; c < 4; c++) begin
            hit_slot[c] = '0;
            for (int s = 0; s < SLOTS; s++) begin
                hit_vector[c][s] = (c < 2 ? need0 : need1) & tag_valid[s] & ~invalidate_tags
                                 & tag_row[s] == cand_row[c][9:1] & tag_word[s] == cand_word[c];
                hit_slot[c] = hit_slot[c] | (hit_vector[c][s] ? SLOT_BITS'(s) : '0);
            end
            hit[c] = |hit_vector[c];
            miss[c] = cand_valid[c] & ~hit[c];
            hit_any = hit_any | hit_vector[c];
        end
    end

    // RING ADDRESS AND WRITE-POINTER WAIT
    // Both words of a lane share the row part of the address.
    logic [10:0] row_base [2];
    logic [10:0] cand_addr [4];
    logic [3:0]  cand_wait;

    assign row_base[0] = {half_row0[3:0], 7'b0} + {half_row0[5:0], 5'b0};
    assign row_base[1] = {half_row1[3:0], 7'b0} + {half_row1[5:0], 5'b0};

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            cand_addr[c] = row_base[c / 2] + {3'b0, cand_word[c]};
            cand_wait[c] = cand_row[c] > commit_row | (cand_row[c] == commit_row & cand_word[c] >= commit_count);
        end
    end

    // MISS ORDER
    // order[q] marks the candidate that is the q-th miss of the beat.
    logic [1:0] miss_rank [4];
    logic [3:0] order [4];
    logic [3:0] miss_count;   // thermometer, bit q set for more than q misses
    logic [9:0] order_row [4];
    logic [7:0] order_word [4];
    logic [10:0] first_addr;
    logic       first_wait;

    always_comb begin
        miss_rank[0] = 2'd0;
        for (int c = 1; c < 4; c++) begin
            miss_rank[c] = miss_rank[c-1] + 2'(miss[c-1]);
        end
        for (int q = 0; q < 4; q++) begin
            order_row[q] = '0;
            order_word[q] = '0;
            for (int c = 0; c < 4; c++) begin
                order[q][c] = miss[c] & miss_rank[c] == 2'(q);
                order_row[q] = order_row[q] | (order[q][c] ? cand_row[c] : '0);
                order_word[q] = order_word[q] | (order[q][c] ? cand_word[c] : '0);
            end
            miss_count[q] = |order[q];
        end
        first_addr = '0;
        for (int c = 0; c < 4; c++) begin
            first_addr = first_addr | (order[0][c] ? cand_addr[c] : '0);
        end
        first_wait = |(order[0] & cand_wait);
    end

    // FREE SLOT RANKS
    // rank[q] marks the q-th lowest free slot, which is the victim of the q-th miss. The number of
    // free slots below each slot is a saturating thermometer count built as a tree of pairs and quads.
    logic [SLOTS-1:0]     free;
    logic [SLOTS-1:0]     rank [4];
    logic [SLOT_BITS-1:0] rank_slot [4];
    logic [3:0]           rank_found;

    function automatic logic [3:0] merge_count(input logic [3:0] a, input logic [3:0] b);
        logic [4:0] x;
        logic [4:0] y;
        logic [3:0] sum;

        x = {a, 1'b1};
        y = {b, 1'b1};
        for (int k = 1; k <= 4; k++) begin
            sum[k-1] = 1'b0;
            for (int i = 0; i <= k; i++) begin
                sum[k-1] = sum[k-1] | (x[i] & y[k-i]);
            end
        end
        return sum;
    endfunction

    always_comb begin
        logic [3:0] single [8];
        logic [3:0] pair [4];
        logic [3:0] quad [2];

        for (int s = 0; s < SLOTS; s++) begin
            free[s] = ~pending[s] & busy[s] == 3'd0 & ~hit_any[s];
        end
        for (int s = 0; s < 8; s++) begin
            single[s] = {3'b0, s < SLOTS ? free[s % SLOTS] : 1'b0};
        end
        for (int i = 0; i < 4; i++) begin
            pair[i] = merge_count(single[2*i], single[2*i+1]);
        end
        quad[0] = merge_count(pair[0], pair[1]);
        quad[1] = merge_count(pair[2], pair[3]);
        for (int q = 0; q < 4; q++) begin
            rank[q] = '0;
            rank_slot[q] = '0;
        end
        for (int s = 0; s < SLOTS; s++) begin
            logic [3:0] below;

            below = 4'b0;
            if (s >= 4) begin
                below = quad[0];
            end
            if ((s & 2) != 0) begin
                below = merge_count(below, pair[(s >> 1) & 2]);
            end
            if ((s & 1) != 0) begin
                below = merge_count(below, single[s & 6]);
            end
            rank[0][s] = free[s] & ~below[0];
            rank[1][s] = free[s] & below[0] & ~below[1];
            rank[2][s] = free[s] & below[1] & ~below[2];
            rank[3][s] = free[s] & below[2] & ~below[3];
            for (int q = 0; q < 4; q++) begin
                rank_slot[q] = rank_slot[q] | (rank[q][s] ? SLOT_BITS'(s) : '0);
            end
        end
        rank_found = merge_count(quad[0], quad[1]);
    end

    // ISSUE DECISION
    // Flush only acts at the register inputs, so that it stays out of the compare and allocation cone.
    logic       queue_empty;
    logic [9:0] head_row;
    logic       head_wait;
    logic       pop;
    logic       direct;
    logic [3:0] within_limit;
    logic [3:0] allocated;   // per miss, in miss order

    assign queue_empty = queue_count == '0;
    assign head_row = {queue_row[0], PARITY};
    assign head_wait = head_row > commit_row | (head_row == commit_row & queue_word[0] >= commit_count);
    assign pop = ~queue_empty & ~head_wait & ~write_force;
    assign direct = queue_empty & miss_count[0] & rank_found[0] & ~first_wait & ~write_force;

    always_comb begin
        for (int q = 0; q < 4; q++) begin
            if (queue_empty) begin
                within_limit[q] = q < QUEUE_DEPTH + 32'(direct);
            end else begin
                within_limit[q] = q + 32'(queue_count) < QUEUE_DEPTH + 32'(pop);
            end
            allocated[q] = miss_count[q] & rank_found[q] & within_limit[q];
        end
    end

    // ALLOCATION
    logic [SLOTS-1:0] take [4];
    logic [SLOTS-1:0] victim_used;

    always_comb begin
        victim_used = '0;
        for (int q = 0; q < 4; q++) begin
            take[q] = allocated[q] ? rank[q] : '0;
            victim_used = victim_used | take[q];
        end
    end

    // SLOT OF EACH LANE WORD
    logic [SLOT_BITS-1:0] cand_slot [4];
    logic [3:0]           cand_fail;

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            cand_slot[c] = hit[c] ? hit_slot[c] : rank_slot[miss_rank[c]];
            cand_fail[c] = miss[c] & ~allocated[miss_rank[c]];
        end
    end

    assign slot0_a = cand_slot[0];
    assign fail0_a = cand_fail[0];
    assign slot0_b = cand_valid[1] ? cand_slot[1] : cand_slot[0];
    assign fail0_b = cand_valid[1] ? cand_fail[1] : cand_fail[0];

    always_comb begin
        if (cand_valid[2]) begin
            slot1_a = cand_slot[2];
            fail1_a = cand_fail[2];
        end else if (same_1a_0a) begin
            slot1_a = cand_slot[0];
            fail1_a = cand_fail[0];
        end else begin
            slot1_a = slot0_b;
            fail1_a = fail0_b;
        end
        if (cand_valid[3]) begin
            slot1_b = cand_slot[3];
            fail1_b = cand_fail[3];
        end else if (cand_word[3] == cand_word[2]) begin
            slot1_b = slot1_a;
            fail1_b = fail1_a;
        end else if (same_1b_0a) begin
            slot1_b = cand_slot[0];
            fail1_b = cand_fail[0];
        end else begin
            slot1_b = slot0_b;
            fail1_b = fail0_b;
        end
    end

    // MACRO PORT
    // The direct path takes the first miss to the port in the cycle after stage 5, because a
    // third word of one beat only arrives in time for stage 11 when its request leaves then.
    // Address, data and slot load in every cycle, because the macro ignores them while men is low.
    // The queue keeps no address, so the head address is formed from its row and word, in parallel
    // with the write-pointer compare of the same entry.
    logic                 read_go;
    logic [SLOT_BITS-1:0] read_slot;
    logic [10:0]          head_addr;
    logic [10:0]          read_addr;

    assign read_go = (pop | direct) & ~flush;
    assign read_slot = pop ? queue_slot[0] : rank_slot[0];
    assign head_addr = {queue_row[0][3:0], 7'b0} + {queue_row[0][5:0], 5'b0} + {3'b0, queue_word[0]};
    assign read_addr = pop ? head_addr : first_addr;
    assign write_taken = write_force | (~read_go & write_ready);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            men       <= 1'b0;
            wen       <= 1'b0;
            ren       <= 1'b0;
            addr      <= '0;
            din       <= '0;
            port_slot <= '0;
        end else begin
            men       <= write_taken | read_go;
            wen       <= write_taken;
            ren       <= ~write_taken & read_go;
            addr      <= write_taken ? write_addr : read_addr;
            din       <= write_data;
            port_slot <= read_slot;
        end
    end

    // READ TRACKING
    // ren is only set without wen and always with men, so it alone marks a read.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read1_valid <= 1'b0;
            read1_slot  <= '0;
            read2_valid <= 1'b0;
            read2_slot  <= '0;
        end else begin
            read1_valid <= ren & ~flush;
            read1_slot  <= port_slot;
            read2_valid <= read1_valid & ~flush;
            read2_slot  <= read1_slot;
        end
    end

    assign arrive_valid = read2_valid;
    assign arrive_slot = read2_slot;

    // QUEUE UPDATE
    // Entry p behind the kept ones takes the miss of order p - kept, or p + 1 after a direct issue,
    // whether or not that miss was allocated, because queue_count alone tells which entries are valid.
    logic [SLOT_BITS-1:0]  next_slot [QUEUE_DEPTH];
    logic [8:0]            next_row [QUEUE_DEPTH];
    logic [7:0]            next_word [QUEUE_DEPTH];
    logic [COUNT_BITS:0]   kept;
    logic [COUNT_BITS:0]   next_count;

    always_comb begin
        kept = (COUNT_BITS+1)'(queue_count) - (COUNT_BITS+1)'(pop);
        next_count = kept - (COUNT_BITS+1)'(direct);
        for (int q = 0; q < 4; q++) begin
            next_count = next_count + (COUNT_BITS+1)'(allocated[q]);
        end
        for (int p = 0; p < QUEUE_DEPTH; p++) begin
            logic [1:0] q;

            q = direct ? 2'(p + 1) : 2'(p - 32'(kept));
            if (32'(kept) > p) begin
                if (pop & p < QUEUE_DEPTH - 1) begin
                    next_slot[p] = queue_slot[p+1];
                    next_row[p]  = queue_row[p+1];
                    next_word[p] = queue_word[p+1];
                end else begin
                    next_slot[p] = queue_slot[p];
                    next_row[p]  = queue_row[p];
                    next_word[p] = queue_word[p];
                end
            end else begin
                next_slot[p] = rank_slot[q];
                next_row[p]  = order_row[q][9:1];
                next_word[p] = order_word[q];
            end
        end
    end

    always_ff @(posedge clk_line or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= '0;
            for (int p = 0; p < QUEUE_DEPTH; p++) begin
                queue_slot[p] <= '0;
                queue_row[p]  <= '0;
                queue_word[p] <= '0;
            end
        end else if (flush) begin
            queue_count <= '0;
        end else begin
            queue_count <= COUNT_BITS'(next_count);
            for (int p = 0; p < QUEUE_DEPTH; p++) begin
                queue_slot[p] <= next_slot[p];
                queue_row[p]  <= next_row[p];
                queue_word[p] <= next_word[p];
            end
        end
    end

    // TAGS AND SLOT STATE
    // A slot read by a beat is kept for BUSY more cycles, so that no later beat can reload it
    // before the stage-11 select of that beat.
    localparam logic [2:0] BUSY = 3'd4;

    always_ff @(posedge clk_line or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= '0;
            pending   <= '0;
            for (int s = 0; s < SLOTS; s++) begin
                tag_row[s]  <= '0;
                tag_word[s] <= '0;
                busy[s]     <= '0;
            end
        end else if (flush) begin
            tag_valid <= '0;
            pending   <= '0;
            for (int s = 0; s < SLOTS; s++) begin
                busy[s] <= '0;
            end
        end else begin
            for (int s = 0; s < SLOTS; s++) begin
                if (hit_any[s] | victim_used[s]) begin
                    busy[s] <= BUSY;
                end else if (busy[s] != 3'd0) begin
                    busy[s] <= busy[s] - 3'd1;
                end
                if (invalidate_tags) begin
                    tag_valid[s] <= 1'b0;
                end
                if (read2_valid & read2_slot == SLOT_BITS'(s)) begin
                    pending[s] <= 1'b0;
                end
                if (victim_used[s]) begin
                    tag_valid[s] <= 1'b1;
                    pending[s]   <= 1'b1;
                end
                for (int q = 0; q < 4; q++) begin
                    if (take[q][s]) begin
                        tag_row[s]  <= order_row[q][9:1];
                        tag_word[s] <= order_word[q];
                    end
                end
            end
        end
    end

    // CROSSING REGISTERS
    // Each slot has a gate of its own below the line clock and takes dout at every edge that it passes.
    logic [SLOTS-1:0] slot_load;
    logic [SLOTS-1:0] slot_clock;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        assign slot_load[s] = read2_valid & read2_slot == SLOT_BITS'(s);

        rect_clock_gate u_gate (
            .clk    (clk_line),
            .enable (slot_load[s]),
            .scan_en(scan_en),
            .gclk   (slot_clock[s])
        );

        logic [63:0] word;

        always_ff @(posedge slot_clock[s] or negedge rst_n) begin
            if (!rst_n) begin
                word <= '0;
            end else begin
                word <= dout;
            end
        end

        assign data[s] = word;
    end

`ifndef SYNTHESIS
    // SLOT GATE CHECK
    always @(posedge clk_line) begin
        for (int s = 0; s < SLOTS; s++) begin
            if (rst_n && read2_valid && read2_slot == SLOT_BITS'(s) && dout !== data[s]) begin
                assert (slot_load[s])
                else $fatal(1, "crossing register gate: slot %0d of macro %0d closed on a load", s, MACRO);
            end
        end
    end
`endif

    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            slot_data[64*s +: 64] = data[s];
        end
    end

    assign slot_pending = pending;

endmodule
