// Collects the first seven pixels of a band word on the write clock.
module rect_write_pack (
    input  logic        clk_write,
    input  logic        rst_n,
    input  logic        wr_valid,
    input  logic [2:0]  wr_byte,
    input  logic [7:0]  wr_pixel,
    output logic [55:0] packed_pixels
);

    // The clock only ticks after a cycle with wr_valid high, so the enable here is for the ungated case.
    always_ff @(posedge clk_write or negedge rst_n) begin
        if (!rst_n) begin
            packed_pixels <= '0;
        end else if (wr_valid) begin
            for (int i = 0; i < 7; i++) begin
                if (wr_byte == 3'(i)) begin
                    packed_pixels[8*i +: 8] <= wr_pixel;
                end
            end
        end
    end

endmodule
