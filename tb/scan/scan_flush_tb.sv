// Scan shift of the avs_fmc netlist: a flush of every chain at 25 MHz
`timescale 1ns/1ps
module scan_flush_tb;

    localparam int CHAINS = 8;
    localparam int MARGIN = 64;
    localparam time HALF_PERIOD = 20ns;

    logic       clk = 1'b0;
    logic       hclk = 1'b0;
    logic [7:0] scan_in = '0;
    wire  [7:0] scan_out;

    wire        cmd_ready;
    wire        pred_valid;
    wire [63:0] pred_data;
    wire        pred_last;
    wire        pred_stream;
    wire        pred_error;
    wire        m_axi_arvalid;
    wire [31:0] m_axi_araddr;
    wire [2:0]  m_axi_arid;
    wire [7:0]  m_axi_arlen;
    wire [2:0]  m_axi_arsize;
    wire [1:0]  m_axi_arburst;
    wire [3:0]  m_axi_arcache;
    wire [2:0]  m_axi_arprot;
    wire        m_axi_rready;
    wire        ahb_hreadyout;
    wire [31:0] ahb_hrdata;
    wire        ahb_hresp;
    wire        ahb_irq;

    // Shift mode with both resets released; scan_mode hands the reset ports
    // straight to the flops, so the synchronisers need no clocks first.
    avs_fmc dut (
        .clk(clk), .rst_n(1'b1), .hclk(hclk), .hresetn(1'b1),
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
        .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
    );

    // Both shift clocks in phase
    always #HALF_PERIOD begin
        clk = ~clk;
        hclk = ~hclk;
    end

    int length [CHAINS];
    bit invert [CHAINS];
    int cycles;
    bit pattern [CHAINS][];
    bit observed [CHAINS][];
    bit done = 1'b0;

    // Chain lengths from the netlist trace
    task automatic read_chains();
        string path;
        int file;
        int chain;
        int chain_length;
        int inversion;
        int found [CHAINS];
        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "scan flush: FAIL, no +chains file given");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "scan flush: FAIL, cannot open %s", path);
        end
        found = '{default: 0};
        while ($fscanf(file, "%d %d %d", chain, chain_length, inversion) == 3) begin
            if (chain < 0 || chain >= CHAINS || chain_length < 1) begin
                $fatal(1, "scan flush: FAIL, bad line for chain %0d in %s", chain, path);
            end
            length[chain] = chain_length;
            invert[chain] = inversion[0];
            found[chain]++;
        end
        $fclose(file);
        for (int index = 0; index < CHAINS; index++) begin
            if (found[index] != 1) begin
                $fatal(1, "scan flush: FAIL, chain %0d is listed %0d times in %s", index, found[index], path);
            end
        end
    endtask

    // A 0011 header, then a 32-bit LFSR seeded by the chain number
    task automatic make_patterns();
        logic [31:0] lfsr;
        for (int chain = 0; chain < CHAINS; chain++) begin
            pattern[chain] = new[cycles + 1];
            observed[chain] = new[cycles + 1];
            lfsr = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
            for (int bit_index = 0; bit_index <= cycles; bit_index++) begin
                if (bit_index < 4) begin
                    pattern[chain][bit_index] = bit_index >= 2;
                end else begin
                    pattern[chain][bit_index] = lfsr[0];
                    lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
                end
            end
        end
    endtask

    // Delay, in clocks, at which the output matches the input, or -1
    function automatic int arrival(int chain);
        for (int delay = 0; delay + 16 <= cycles; delay++) begin
            bit match = 1'b1;
            for (int cycle = delay; cycle <= cycles && match; cycle++) begin
                match = observed[chain][cycle] == (pattern[chain][cycle - delay] ^ invert[chain]);
            end
            if (match) begin
                return delay;
            end
        end
        return -1;
    endfunction

    initial begin
        int passed;
        read_chains();
        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            cycles = length[chain] > cycles ? length[chain] : cycles;
        end
        cycles += MARGIN;
        make_patterns();

        // Bit k enters on rising edge k + 1, so after edge k the tail holds bit k - length.
        for (int chain = 0; chain < CHAINS; chain++) begin
            scan_in[chain] = pattern[chain][0];
        end
        for (int cycle = 1; cycle <= cycles; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                observed[chain][cycle] = scan_out[chain];
                scan_in[chain] = pattern[chain][cycle];
            end
        end
        done = 1'b1;

        // Variables of a static block keep their values, so every count is reset by hand.
        passed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int errors;
            int first;
            int delay;
            string cause;
            errors = 0;
            first = -1;
            for (int cycle = length[chain]; cycle <= cycles; cycle++) begin
                if (observed[chain][cycle] != (pattern[chain][cycle - length[chain]] ^ invert[chain])) begin
                    errors++;
                    if (first < 0) begin
                        first = cycle;
                    end
                end
            end
            if (errors == 0) begin
                passed++;
                $display("scan flush: chain %0d, %0d flops, PASS", chain, length[chain]);
            end else begin
                delay = arrival(chain);
                if (delay >= 0) begin
                    cause = $sformatf("data arrives after %0d clocks", delay);
                end else begin
                    cause = $sformatf("first wrong bit after clock %0d", first);
                end
                $display("scan flush: chain %0d, %0d flops, FAIL (%0d of %0d bits wrong, %s)",
                         chain, length[chain], errors, cycles - length[chain] + 1, cause);
            end
        end

        $display("scan flush: %0d of %0d chains pass, %0d shift clocks at 25 MHz", passed, CHAINS, cycles);
        if (passed != CHAINS) begin
            $display("SCAN FLUSH FAIL");
            $fatal(1, "scan flush: %0d chains failed", CHAINS - passed);
        end
        $display("SCAN FLUSH PASS");
        $finish;
    end

    // Watchdog
    initial begin
        #1ms;
        if (!done) begin
            $display("SCAN FLUSH FAIL");
            $fatal(1, "scan flush: time-out after 1 ms");
        end
    end

endmodule
