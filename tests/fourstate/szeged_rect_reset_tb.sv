// Four-state check that no control output is unknown once the reset has acted.
`timescale 1ns/1ps
module szeged_rect_reset_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [15:0] s_axis_tdata = 16'hxxxx;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tlast = 1'bx;
    logic [1:0]  s_axis_tuser = 2'bxx;
    logic [31:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tlast;
    logic [1:0]  m_axis_tuser;
    logic        status_error;
    logic [7:0]  scan_out;
    integer      unknown = 0;

    szeged_rect dut (
        .clk(clk),
        .rst_n(rst_n),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tuser(s_axis_tuser),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tlast(m_axis_tlast),
        .m_axis_tuser(m_axis_tuser),
        .status_error(status_error),
        .scan_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(8'h00),
        .scan_out(scan_out)
    );

    always #5.88 clk = ~clk;

    // Inputs other than tvalid stay unknown, so only the reset can make the outputs known.
    initial begin
        repeat (2) @(posedge clk);
        #1 rst_n = 1'b1;
        repeat (200) begin
            @(negedge clk);
            // The reduction XOR is unknown when any bit is; Icarus mis-evaluates $isunknown on a concatenation.
            if ((^{m_axis_tvalid, m_axis_tlast, m_axis_tuser, status_error}) === 1'bx) begin
                unknown = unknown + 1;
            end
        end
        if (unknown == 0) begin
            $display("FOURSTATE PASS: control outputs known in 200 cycles after reset");
        end else begin
            $display("FOURSTATE FAIL: control outputs unknown in %0d of 200 cycles", unknown);
        end
        $finish;
    end

endmodule
