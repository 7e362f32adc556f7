// Four-state reset check of a netlist in Icarus: after both resets have
// acted, no control output may be unknown while the inputs idle.
`timescale 1ns/1ps
module xcheck_tb;

    reg clk = 1'b0;
    reg hclk = 1'b0;
    reg rst_n = 1'b0;
    reg hresetn = 1'b0;
    integer cycle;
    integer errors;

    wire cmd_ready;
    wire pred_valid;
    wire [63:0] pred_data;
    wire pred_last;
    wire pred_stream;
    wire pred_error;
    wire m_axi_arvalid;
    wire [31:0] m_axi_araddr;
    wire [2:0] m_axi_arid;
    wire [7:0] m_axi_arlen;
    wire [2:0] m_axi_arsize;
    wire [1:0] m_axi_arburst;
    wire [3:0] m_axi_arcache;
    wire [2:0] m_axi_arprot;
    wire m_axi_rready;
    wire ahb_hreadyout;
    wire [31:0] ahb_hrdata;
    wire ahb_hresp;
    wire ahb_irq;
    wire [7:0] scan_out;

    always #4.235 clk = ~clk;
    always #5.0 hclk = ~hclk;

    avs_fmc dut (
        .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
        .cmd_valid(1'b0), .cmd_ready(cmd_ready), .cmd_data(64'd0),
        .pred_valid(pred_valid), .pred_ready(1'b1), .pred_data(pred_data),
        .pred_last(pred_last), .pred_stream(pred_stream), .pred_error(pred_error),
        .m_axi_arvalid(m_axi_arvalid), .m_axi_arready(1'b1), .m_axi_araddr(m_axi_araddr),
        .m_axi_arid(m_axi_arid), .m_axi_arlen(m_axi_arlen), .m_axi_arsize(m_axi_arsize),
        .m_axi_arburst(m_axi_arburst), .m_axi_arcache(m_axi_arcache), .m_axi_arprot(m_axi_arprot),
        .m_axi_rvalid(1'b0), .m_axi_rready(m_axi_rready), .m_axi_rdata(64'd0),
        .m_axi_rid(3'd0), .m_axi_rresp(2'd0), .m_axi_rlast(1'b0),
        .ahb_hsel(1'b0), .ahb_haddr(12'd0), .ahb_htrans(2'd0), .ahb_hwrite(1'b0),
        .ahb_hsize(3'd2), .ahb_hburst(3'd0), .ahb_hprot(4'd3), .ahb_hwdata(32'd0),
        .ahb_hready(1'b1), .ahb_hreadyout(ahb_hreadyout), .ahb_hrdata(ahb_hrdata),
        .ahb_hresp(ahb_hresp), .ahb_irq(ahb_irq),
        .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out)
    );

    // Control outputs, one bit each
    wire [10:0] control = {cmd_ready, pred_valid, pred_last, m_axi_arvalid, m_axi_rready,
                           ahb_hreadyout, ahb_hresp, ahb_irq, pred_stream & pred_valid,
                           pred_error & pred_valid, ^scan_out};

    initial begin
        errors = 0;
        repeat (8) @(posedge clk);
        rst_n = 1'b1;
        @(posedge hclk);
        hresetn = 1'b1;
        repeat (20) @(posedge clk);
        for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
            @(negedge clk);
            if (^control === 1'bx) begin
                if (errors < 10)
                    $display("XCHECK unknown control output at cycle %0d: %b", cycle, control);
                errors = errors + 1;
            end
        end
        if (errors == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL %0d cycles with an unknown control output", errors);
        $finish;
    end

endmodule
