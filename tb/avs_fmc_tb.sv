// Self-checking top-level testbench of avs_fmc
module avs_fmc_tb;

    localparam int MAX_WORDS    = 65536;
    localparam int BEATS_PER_MB = 48;
    localparam int STALL_LIMIT  = 30000;
    localparam int CYCLE_LIMIT  = 3000000;
    localparam int STRAY_BEATS  = 400;

    // A picture start invalidates the cache one set a cycle before it takes
    // effect. The counters carry into their upper half after 65,535, and
    // the upper half's own increment is first used at the second carry.
    localparam int INVALIDATION_CYCLES = 256;
    localparam int CARRY_EVENTS        = 132000;

    localparam logic [11:0] REG_ID          = 12'h000;
    localparam logic [11:0] REG_STATUS      = 12'h004;
    localparam logic [11:0] REG_IRQ_ENABLE  = 12'h008;
    localparam logic [11:0] REG_COMMIT      = 12'h010;
    localparam logic [11:0] REG_CMD_ERRORS  = 12'h014;
    localparam logic [11:0] REG_STRAY_BEATS = 12'h018;
    localparam logic [11:0] REG_AXI_ERRORS  = 12'h01C;
    localparam logic [31:0] ID_VALUE        = 32'h4B4D_0100;

    localparam logic [1:0] TIMING_FIXED  = 2'd0;
    localparam logic [1:0] TIMING_STRESS = 2'd1;
    localparam logic [1:0] TIMING_HELD   = 2'd2;

    // Commands and resets change 1 ns after an edge, as the AHB master does,
    // because Verilator would let a change at the edge into the same edge.
    localparam realtime DRIVE_DELAY = 1.0;

    // clocks and resets
    real  period_ns;
    logic clk     = 1'b0;
    logic hclk    = 1'b0;
    logic rst_n   = 1'b1;
    logic hresetn = 1'b1;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 8.47;
        end
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // hclk starts 3.1 ns late so that its edges drift against clk
    initial begin
        #3.1;
        forever #5.0 hclk = ~hclk;
    end

    // design ports
    logic        cmd_valid = 1'b0;
    logic        cmd_ready;
    logic [63:0] cmd_data  = '0;

    logic        pred_valid;
    logic        pred_ready = 1'b0;
    logic [63:0] pred_data;
    logic        pred_last;
    logic        pred_stream;
    logic        pred_error;

    logic        m_axi_arvalid;
    logic        m_axi_arready;
    logic [31:0] m_axi_araddr;
    logic [2:0]  m_axi_arid;
    logic [7:0]  m_axi_arlen;
    logic [2:0]  m_axi_arsize;
    logic [1:0]  m_axi_arburst;
    logic [3:0]  m_axi_arcache;
    logic [2:0]  m_axi_arprot;
    logic        m_axi_rvalid;
    logic        m_axi_rready;
    logic [63:0] m_axi_rdata;
    logic [2:0]  m_axi_rid;
    logic [1:0]  m_axi_rresp;
    logic        m_axi_rlast;

    logic        ahb_hsel;
    logic [11:0] ahb_haddr;
    logic [1:0]  ahb_htrans;
    logic        ahb_hwrite;
    logic [2:0]  ahb_hsize;
    logic [2:0]  ahb_hburst;
    logic [3:0]  ahb_hprot;
    logic [31:0] ahb_hwdata;
    logic        ahb_hready;
    logic        ahb_hreadyout;
    logic [31:0] ahb_hrdata;
    logic        ahb_hresp;
    logic        ahb_irq;

    logic        scan_mode = 1'b0;
    logic [7:0]  scan_out;

    // single slave on the bus, so HREADY is its own HREADYOUT
    assign ahb_hready = ahb_hreadyout;

    avs_fmc dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .cmd_valid     (cmd_valid),
        .cmd_ready     (cmd_ready),
        .cmd_data      (cmd_data),
        .pred_valid    (pred_valid),
        .pred_ready    (pred_ready),
        .pred_data     (pred_data),
        .pred_last     (pred_last),
        .pred_stream   (pred_stream),
        .pred_error    (pred_error),
        .m_axi_arvalid (m_axi_arvalid),
        .m_axi_arready (m_axi_arready),
        .m_axi_araddr  (m_axi_araddr),
        .m_axi_arid    (m_axi_arid),
        .m_axi_arlen   (m_axi_arlen),
        .m_axi_arsize  (m_axi_arsize),
        .m_axi_arburst (m_axi_arburst),
        .m_axi_arcache (m_axi_arcache),
        .m_axi_arprot  (m_axi_arprot),
        .m_axi_rvalid  (m_axi_rvalid),
        .m_axi_rready  (m_axi_rready),
        .m_axi_rdata   (m_axi_rdata),
        .m_axi_rid     (m_axi_rid),
        .m_axi_rresp   (m_axi_rresp),
        .m_axi_rlast   (m_axi_rlast),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hburst    (ahb_hburst),
        .ahb_hprot     (ahb_hprot),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .ahb_irq       (ahb_irq),
        .scan_en       (1'b0),
        .scan_mode     (scan_mode),
        .scan_in       (8'h00),
        .scan_out      (scan_out)
    );

    // frame store
    logic [1:0]  memory_timing  = TIMING_FIXED;
    int          memory_latency = 20;
    logic [31:0] memory_seed    = 32'd0;
    logic        stray_enable   = 1'b0;
    logic        stray_flood    = 1'b0;
    logic        data_errors    = 1'b0;
    int          outstanding;
    int          stray_sent;
    int          error_beats;
    int          reads_done;

    fmc_tb_axi_mem u_memory (
        .clk          (clk),
        .rst_n        (rst_n),
        .timing       (memory_timing),
        .latency      (memory_latency),
        .seed         (memory_seed),
        .stray_enable (stray_enable),
        .stray_flood  (stray_flood),
        .data_errors  (data_errors),
        .arvalid      (m_axi_arvalid),
        .arready      (m_axi_arready),
        .araddr       (m_axi_araddr),
        .arid         (m_axi_arid),
        .arlen        (m_axi_arlen),
        .arsize       (m_axi_arsize),
        .arburst      (m_axi_arburst),
        .arcache      (m_axi_arcache),
        .arprot       (m_axi_arprot),
        .rvalid       (m_axi_rvalid),
        .rready       (m_axi_rready),
        .rdata        (m_axi_rdata),
        .rid          (m_axi_rid),
        .rresp        (m_axi_rresp),
        .rlast        (m_axi_rlast),
        .outstanding  (outstanding),
        .stray_sent   (stray_sent),
        .error_beats  (error_beats),
        .reads_done   (reads_done),
        .failed       (memory_failed)
    );

    // register port master
    int ahb_transfers;

    fmc_tb_ahb_master u_ahb (
        .hclk      (hclk),
        .hresetn   (hresetn),
        .hsel      (ahb_hsel),
        .haddr     (ahb_haddr),
        .htrans    (ahb_htrans),
        .hwrite    (ahb_hwrite),
        .hsize     (ahb_hsize),
        .hburst    (ahb_hburst),
        .hprot     (ahb_hprot),
        .hwdata    (ahb_hwdata),
        .hready    (ahb_hready),
        .hrdata    (ahb_hrdata),
        .hresp     (ahb_hresp),
        .transfers (ahb_transfers),
        .failed    (ahb_failed)
    );

    // run state
    string  test_name;
    int     seed;
    longint cycle = 0;
    longint last_progress = 0;
    logic   outputs_checked = 1'b0;
    logic   random_ready = 1'b0;
    logic [31:0] random_state = 32'h2545_F491;

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
    end

    function automatic logic [31:0] next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    // $finish lets the current time step run on, so later checks report nothing
    // and BENCH PASS needs every failed flag clear.
    logic failed = 1'b0;
    logic memory_failed;
    logic ahb_failed;

    task automatic fail(input string message);
        if (!failed) begin
            $display("BENCH FAIL %s: %s (cycle %0d, time %0t)", test_name, message, cycle, $time);
        end
        failed = 1'b1;
        $finish;
    endtask

    // case files
    // Bit 67 (44, 64) marks a word that the file did not fill.
    logic [44:0] ahb_words [0:MAX_WORDS];
    logic [64:0] cmd_words [0:MAX_WORDS];
    logic [67:0] exp_words [0:MAX_WORDS];
    int          ahb_count;
    int          cmd_count;
    int          exp_count;
    int          mb_count;
    string       case_name;

    task automatic load_case(input string name);
        string directory;
        directory = {"tests/cases/", name, "/"};
        case_name = name;

        for (int i = 0; i <= MAX_WORDS; i++) begin
            ahb_words[i] = {1'b1, 44'h0};
            cmd_words[i] = {1'b1, 64'h0};
            exp_words[i] = {1'b1, 67'h0};
        end
        $readmemh({directory, "ahb.hex"}, ahb_words);
        $readmemh({directory, "cmd.hex"}, cmd_words);
        $readmemh({directory, "exp.hex"}, exp_words);

        if (ahb_words[0][44] || cmd_words[0][64] || exp_words[0][67]) begin
            fail($sformatf("case %s: a file of %s is missing or empty", name, directory));
            return;
        end
        if (ahb_words[0] > 45'(MAX_WORDS) || cmd_words[0] > 65'(MAX_WORDS) || exp_words[0] > 68'(MAX_WORDS)) begin
            fail($sformatf("case %s: a count exceeds the bench's %0d words", name, MAX_WORDS));
            return;
        end
        ahb_count = int'(ahb_words[0]);
        cmd_count = int'(cmd_words[0]);
        exp_count = int'(exp_words[0]);
        check_filled(name, "ahb.hex", ahb_count, ahb_words[ahb_count][44], ahb_count < MAX_WORDS && !ahb_words[ahb_count + 1][44]);
        check_filled(name, "cmd.hex", cmd_count, cmd_words[cmd_count][64], cmd_count < MAX_WORDS && !cmd_words[cmd_count + 1][64]);
        check_filled(name, "exp.hex", exp_count, exp_words[exp_count][67], exp_count < MAX_WORDS && !exp_words[exp_count + 1][67]);
        if (cmd_count == 0 || exp_count == 0 || exp_count % BEATS_PER_MB != 0) begin
            fail($sformatf("case %s: %0d commands and %0d beats", name, cmd_count, exp_count));
            return;
        end
        mb_count = exp_count / BEATS_PER_MB;
        analyse_commands();
        derive_registers();
        $display("case %s: %0d register writes, %0d commands, %0d macroblocks, %0d failed command checks",
                 name, ahb_count, cmd_count, mb_count, expected_cmd_errors);
    endtask

    task automatic check_filled(input string name, input string file, input int count, input logic short_file,
                                input logic long_file);
        if (short_file || long_file) begin
            fail($sformatf("case %s: %s does not hold the %0d words of its first line", name, file, count));
        end
    endtask

    // Macroblocks of the command stream, their number since the last picture
    // start, and the pairs of identical ones that follow each other (the
    // second copy of a pair hits every line).
    int   mb_first_word [0:MAX_WORDS];
    int   mb_word_count [0:MAX_WORDS];
    int   mb_in_picture [0:MAX_WORDS];
    logic mb_second_copy [0:MAX_WORDS];
    logic mb_field_b [0:MAX_WORDS];
    int   pair_count;

    task automatic analyse_commands();
        int headers;
        int since_start;
        headers     = 0;
        since_start = 0;
        for (int i = 1; i <= cmd_count; i++) begin
            if (cmd_words[i][63:62] == 2'b00) begin
                since_start = 0;
            end else if (cmd_words[i][63:62] == 2'b01) begin
                mb_first_word[headers] = i;
                mb_word_count[headers] = 1;
                mb_in_picture[headers] = since_start;
                since_start++;
                headers++;
            end else if (cmd_words[i][63:62] == 2'b10 && headers > 0 && mb_first_word[headers - 1] + mb_word_count[headers - 1] == i) begin
                mb_word_count[headers - 1]++;
            end
        end
        if (headers != mb_count) begin
            fail($sformatf("case %s: %0d headers but %0d macroblocks of beats", case_name, headers, mb_count));
        end

        pair_count = 0;
        for (int m = 0; m < mb_count; m++) begin
            mb_second_copy[m] = 1'b0;
            if (m > 0 && !mb_second_copy[m - 1] && mb_word_count[m] == mb_word_count[m - 1]) begin
                logic same;
                same = 1'b1;
                for (int k = 0; k < mb_word_count[m]; k++) begin
                    if (cmd_words[mb_first_word[m] + k] != cmd_words[mb_first_word[m - 1] + k]) begin
                        same = 1'b0;
                    end
                end
                mb_second_copy[m] = same;
                pair_count += int'(same);
            end
        end

    endtask

    // Register outcome of a whole case, worked out from the interface page:
    // descriptor sets taken in commit order by each stream's picture starts,
    // and the command checks counted once for each failing word and missing
    // partition.
    int          expected_cmd_errors;
    int          commits [2];
    int          starts [2];
    logic [31:0] staging_value [0:63];
    logic        staging_written [0:63];

    function automatic int partitions_of(input logic [1:0] part_type);
        return part_type == 2'd0 ? 1 : part_type == 2'd3 ? 4 : 2;
    endfunction

    task automatic derive_registers();
        logic [31:0] pic_field;
        logic [31:0] pic_size;
        logic [7:0]  ref_distance [8];
        logic [21:0] set_queue [2][0:255];
        int          list_fw [2];
        int          list_bw [2];
        logic        field_b [2];
        int          width_mb [2];
        int          height_mb [2];
        logic        waiting;
        logic        mb_stream;
        int          mb_expected;
        int          mb_received;
        int          errors;
        int          headers;

        pic_field = '0;
        pic_size  = '0;
        for (int i = 0; i < 8; i++) begin
            ref_distance[i] = '0;
        end
        for (int i = 0; i < 64; i++) begin
            staging_written[i] = 1'b0;
        end
        for (int stream = 0; stream < 2; stream++) begin
            commits[stream]   = 0;
            starts[stream]    = 0;
            list_fw[stream]   = 0;
            list_bw[stream]   = 0;
            field_b[stream]   = 1'b0;
            width_mb[stream]  = 0;
            height_mb[stream] = 0;
        end

        // descriptor sets in commit order, as {B field, fw length, bw length, width, height}
        for (int i = 1; i <= ahb_count; i++) begin
            logic [11:0] address;
            logic [31:0] data;
            address = ahb_words[i][43:32];
            data    = ahb_words[i][31:0];
            if (address >= 12'h040 && address < 12'h100) begin
                staging_value[address[7:2]]   = data;
                staging_written[address[7:2]] = 1'b1;
            end
            if (address == 12'h040) begin
                pic_field = data;
            end else if (address == 12'h044) begin
                pic_size = data;
            end else if (address >= 12'h080 && address < 12'h100 && address[3:0] == 4'h8) begin
                ref_distance[address[6:4]] = data[7:0];
            end else if (address == REG_COMMIT) begin
                int forward;
                int backward;
                forward  = 0;
                backward = 0;
                for (int slot = 0; slot < 8; slot++) begin
                    logic [7:0] f;
                    logic [7:0] b;
                    f = pic_field[7:0] - ref_distance[slot];
                    b = ref_distance[slot] - pic_field[7:0];
                    if (pic_field[16 + slot] && f >= 1 && f <= 127) begin
                        forward++;
                    end
                    if (pic_field[16 + slot] && pic_field[9] && b >= 1 && b <= 127) begin
                        backward++;
                    end
                end
                set_queue[data[0]][commits[data[0]] % 256] = {pic_field[9], 4'(forward), 4'(backward),
                                                             pic_size[22:16], pic_size[29:24]};
                commits[data[0]]++;
            end
        end

        // command checks
        errors  = 0;
        headers = 0;
        waiting = 1'b0;
        mb_stream   = 1'b0;
        mb_expected = 0;
        mb_received = 0;
        for (int i = 1; i <= cmd_count; i++) begin
            logic [63:0] word;
            logic        stream;
            word   = cmd_words[i][63:0];
            stream = word[61];
            case (word[63:62])
                2'b00: begin
                    if (waiting) begin
                        errors += mb_expected - mb_received;
                        waiting = 1'b0;
                    end
                    if (starts[stream] < commits[stream]) begin
                        logic [21:0] set;
                        set = set_queue[stream][starts[stream] % 256];
                        field_b[stream]   = set[21];
                        list_fw[stream]   = int'(set[20:17]);
                        list_bw[stream]   = int'(set[16:13]);
                        width_mb[stream]  = int'(set[12:6]);
                        height_mb[stream] = int'(set[5:0]);
                    end
                    starts[stream]++;
                end
                2'b01: begin
                    if (waiting) begin
                        errors += mb_expected - mb_received;
                    end
                    if (int'(word[58:52]) >= width_mb[stream] || int'(word[51:46]) >= height_mb[stream]) begin
                        errors++;
                    end
                    mb_field_b[headers] = field_b[stream];
                    headers++;
                    waiting     = 1'b1;
                    mb_stream   = stream;
                    mb_expected = partitions_of(word[60:59]);
                    mb_received = 0;
                end
                2'b10: begin
                    if (!waiting) begin
                        errors++;
                    end else begin
                        logic ok;
                        int   fw_ref;
                        int   bw_ref;
                        fw_ref = int'(word[56:54]);
                        bw_ref = int'(word[53:51]);
                        ok = int'(word[60:59]) == mb_received && stream == mb_stream;
                        if (!field_b[mb_stream] && word[58:57] != 2'd0) begin
                            ok = 1'b0;
                        end
                        case (word[58:57])
                            2'd0:    ok = ok && fw_ref < list_fw[mb_stream];
                            2'd1:    ok = ok && bw_ref < list_bw[mb_stream];
                            2'd2:    ok = ok && fw_ref < list_fw[mb_stream] && fw_ref < list_bw[mb_stream];
                            default: ok = ok && fw_ref < list_fw[mb_stream] && bw_ref < list_bw[mb_stream];
                        endcase
                        errors += int'(!ok);
                        mb_received++;
                        if (mb_received == mb_expected) begin
                            waiting = 1'b0;
                        end
                    end
                end
                default: begin
                    errors++;
                end
            endcase
        end
        expected_cmd_errors = errors;
    endtask

    // prediction checker
    int     beat_index = 0;
    int     beat_limit = 0;
    logic   beat_check = 1'b0;
    logic   mb_stream;
    logic   mb_error;
    longint last_beat_cycle [0:MAX_WORDS];
    longint first_command_cycle = -1;
    logic   pred_waiting = 1'b0;
    logic [66:0] pred_held;

    always @(posedge clk) begin
        if (rst_n && outputs_checked) begin
            if (pred_waiting && (!pred_valid || {pred_stream, pred_error, pred_last, pred_data} != pred_held)) begin
                fail("pred_valid dropped or the beat changed before pred_ready");
            end
            pred_waiting <= pred_valid && !pred_ready;
            pred_held    <= {pred_stream, pred_error, pred_last, pred_data};

            if (pred_valid && pred_ready) begin
                check_beat();
            end
        end else begin
            pred_waiting <= 1'b0;
        end
    end

    task automatic check_beat();
        logic [66:0] expected;
        logic [66:0] received;
        int          mb;
        int          beat;

        if (!beat_check || beat_index >= beat_limit) begin
            fail($sformatf("beat beyond the %0d expected of case %s (data %h last %b)",
                           beat_limit, case_name, pred_data, pred_last));
        end
        mb       = beat_index / BEATS_PER_MB;
        beat     = beat_index % BEATS_PER_MB;
        expected = exp_words[1 + beat_index][66:0];
        received = {pred_stream, pred_error, pred_last, pred_data};

        if (beat == 0) begin
            mb_stream = pred_stream;
            mb_error  = pred_error;
        end else if (pred_stream != mb_stream || pred_error != mb_error) begin
            fail($sformatf("macroblock %0d beat %0d: pred_stream %b pred_error %b changed within the macroblock",
                           mb, beat, pred_stream, pred_error));
        end

        if (received != expected) begin
            fail($sformatf("case %s beat %0d (macroblock %0d, beat %0d): got stream %b error %b last %b data %h, expected stream %b error %b last %b data %h",
                           case_name, beat_index, mb, beat, pred_stream, pred_error, pred_last, pred_data,
                           expected[66], expected[65], expected[64], expected[63:0]));
        end

        if (pred_last) begin
            last_beat_cycle[mb] = cycle;
        end
        beat_index++;
        last_progress = cycle;
    endtask

    task automatic start_beat_check(input int limit);
        beat_index = 0;
        beat_limit = limit;
        beat_check = 1'b1;
    endtask

    // Random back-pressure comes in single cycles and in stalls of up to 40 cycles.
    int stall_left = 0;

    // Long stalls hold pred_ready low for 64 cycles after runs of 40 to 167
    // cycles. The head of the lookup queue then waits while the probe fills
    // the queue behind it and the fills of its misses land.
    logic long_stalls = 1'b0;
    int   run_left    = 0;

    // sparse back-pressure, pred_ready 1 in about one cycle in five
    logic sparse_ready = 1'b0;

    // Held heads. Once in each picture pred_ready is held low for 64 cycles,
    // from a delay after a given beat of a given macroblock of the picture.
    // As every picture runs the same way from its start, the read stage then
    // stops at the same lookup of each picture while the probe runs on behind
    // it. Only some delays stop it at the last reader of a line, so the evict
    // case is run once at +hold_delay and then once at every other delay of
    // the sweep. +hold_spread=N adds the picture number modulo N, and a
    // negative delay leaves pred_ready at 1.
    localparam int HOLD_SWEEP_FIRST = 14;
    localparam int HOLD_SWEEP_LAST  = 25;

    logic hold_heads      = 1'b0;
    int   hold_macroblock = 1;
    int   hold_beat       = 36;
    int   hold_delay      = 18;
    int   hold_spread     = 1;
    int   hold_sweep      = 1;
    int   hold_pass_delay = 18;
    int   hold_beats      = 0;
    int   hold_picture    = 0;
    int   hold_wait       = -1;

    always_ff @(posedge clk) begin
        if (!hold_heads) begin
            hold_beats   <= 0;
            hold_picture <= 0;
            hold_wait    <= -1;
        end

        if (hold_heads) begin
            if (stall_left > 0) begin
                pred_ready <= 1'b0;
                stall_left <= stall_left - 1;
            end else if (hold_wait == 0) begin
                pred_ready <= 1'b0;
                stall_left <= 63;
                hold_wait  <= -1;
            end else begin
                pred_ready <= 1'b1;
                if (hold_wait > 0) begin
                    hold_wait <= hold_wait - 1;
                end
            end
            if (pred_valid && pred_ready) begin
                hold_beats <= hold_beats + 1;
                if (hold_beats % BEATS_PER_MB == hold_beat
                    && mb_in_picture[hold_beats / BEATS_PER_MB] == hold_macroblock) begin
                    hold_wait    <= hold_pass_delay < 0 ? -1 : hold_pass_delay + hold_picture % hold_spread;
                    hold_picture <= hold_picture + 1;
                end
            end
        end else if (long_stalls) begin
            if (stall_left > 0) begin
                pred_ready <= 1'b0;
                stall_left <= stall_left - 1;
            end else if (run_left > 0) begin
                pred_ready <= 1'b1;
                run_left   <= run_left - 1;
            end else begin
                pred_ready <= 1'b0;
                stall_left <= 63;
                run_left   <= 40 + int'(next_random() % 128);
            end
        end else if (sparse_ready) begin
            pred_ready <= next_random() % 5 == 0;
        end else if (!random_ready) begin
            pred_ready <= 1'b1;
        end else if (stall_left > 0) begin
            pred_ready <= 1'b0;
            stall_left <= stall_left - 1;
        end else if (next_random() % 32 == 0) begin
            pred_ready <= 1'b0;
            stall_left <= int'(next_random() % 40);
        end else begin
            pred_ready <= next_random() % 4 != 0;
        end
    end

    // Held last readers. A probe that leaves the queue head out of the ways
    // in use (mutant 27 does so for way 2 in entries 0 to 3) shows only when
    // such a head is held, is the last reader of its line, the set's pointer
    // would reach its way first without it, and the fill of a miss of its set
    // lands before the head is read. We count these events by the head's way
    // from the probe's own tables, so that a change of pipeline timing that
    // loses them fails the run instead of passing it. The monitor reads the
    // RTL's internal names, so it is built only by make sim and sim-all
    // (BENCH_PROBE_MONITOR), never against a netlist.
    int         held_last_reader [4]       = '{0, 0, 0, 0};
    int         held_last_reader_first [4] = '{0, 0, 0, 0};
    logic       credit_before = 1'b1;
    logic       watch_valid   = 1'b0;
    logic [2:0] watch_id;
    logic [1:0] watch_way;
    logic       watch_first;

`ifdef BENCH_PROBE_MONITOR
    always @(posedge clk) begin
        logic [7:0] set;
        logic [1:0] way;
        logic [3:0] other_used;
        logic [1:0] candidate;
        logic       found;
        logic       exposed;

        credit_before <= dut.pix_credit;

        // fill of the watched miss against the head's read
        if (!rst_n || dut.q_pop) begin
            watch_valid <= 1'b0;
        end else if (watch_valid && dut.fill_wr_valid && dut.fill_id == watch_id) begin
            held_last_reader[watch_way]++;
            if (watch_first) begin
                held_last_reader_first[watch_way]++;
            end
            watch_valid <= 1'b0;
        end

        // allocation in the set of a head held since the tag read
        set = dut.u_cache_probe.probe_set;
        way = dut.q_way;
        if (rst_n && hold_heads && !watch_valid && dut.u_cache_probe.allocate
            && dut.q_valid && !dut.q_flat && !dut.q_wait && dut.q_set == set
            && !dut.pix_credit && !credit_before) begin
            other_used = 4'b0000;
            for (int i = 0; i < $bits(dut.u_cache_probe.queue_used); i++) begin
                if (dut.u_cache_probe.queue_used[i] && !dut.u_cache_probe.queue_flat[i]
                    && dut.u_cache_probe.queue_set[i] == set && i != int'(dut.u_cache_probe.queue_head)) begin
                    other_used[dut.u_cache_probe.queue_way[i]] = 1'b1;
                end
            end
            if (dut.u_cache_probe.dec_valid && !dut.u_cache_probe.dec_flat && dut.u_cache_probe.dec_set == set) begin
                other_used[dut.u_cache_probe.dec_way] = 1'b1;
            end
            for (int m = 0; m < 8; m++) begin
                if (dut.miss_busy[m] && dut.miss_busy_set[8 * m +: 8] == set) begin
                    other_used[dut.miss_busy_way[2 * m +: 2]] = 1'b1;
                end
            end

            // the way the pointer reaches first once the head is left out
            found   = 1'b0;
            exposed = 1'b0;
            for (int k = 0; k < 4; k++) begin
                candidate = dut.u_cache_probe.pointer + 2'(k);
                if (!found && !other_used[candidate]) begin
                    found   = 1'b1;
                    exposed = candidate == way;
                end
            end
            if (exposed && dut.u_cache_probe.way_valid == 4'hf) begin
                watch_valid <= 1'b1;
                watch_id    <= dut.u_cache_probe.miss_id;
                watch_way   <= way;
                watch_first <= dut.u_cache_probe.queue_head < 4;
            end
        end
    end
`endif

    // output checks
    int core_reset_cycles = 0;

    always @(posedge clk) begin
        if (outputs_checked) begin
            if ($isunknown({cmd_ready, pred_valid, m_axi_arvalid, m_axi_rready})) begin
                fail($sformatf("unknown output: cmd_ready %b pred_valid %b arvalid %b rready %b",
                               cmd_ready, pred_valid, m_axi_arvalid, m_axi_rready));
            end
            if (pred_valid && $isunknown({pred_data, pred_last, pred_stream, pred_error})) begin
                fail("unknown pred_data or sideband under pred_valid");
            end
            if (m_axi_arvalid && $isunknown({m_axi_araddr, m_axi_arid, m_axi_arlen, m_axi_arsize, m_axi_arburst})) begin
                fail("unknown AR fields under arvalid");
            end
        end

        if (!rst_n) begin
            core_reset_cycles <= core_reset_cycles + 1;
            if (core_reset_cycles >= 3 && (cmd_ready || pred_valid || m_axi_arvalid || m_axi_rready)) begin
                fail($sformatf("rst_n asserted but cmd_ready %b pred_valid %b arvalid %b rready %b",
                               cmd_ready, pred_valid, m_axi_arvalid, m_axi_rready));
            end
        end else begin
            core_reset_cycles <= 0;
        end
    end

    always @(posedge hclk) begin
        if (outputs_checked && $isunknown({ahb_hreadyout, ahb_irq})) begin
            fail($sformatf("unknown output: hreadyout %b irq %b", ahb_hreadyout, ahb_irq));
        end
        if (outputs_checked && ahb_hreadyout && $isunknown(ahb_hresp)) begin
            fail("unknown hresp");
        end
    end

    // watchdog
    int last_ahb_transfers = 0;

    always @(posedge clk) begin
        if ((cmd_valid && cmd_ready) || (m_axi_rvalid && m_axi_rready)) begin
            last_progress <= cycle;
        end
        if (ahb_transfers != last_ahb_transfers) begin
            last_ahb_transfers <= ahb_transfers;
            last_progress      <= cycle;
        end
        if (cycle - last_progress > STALL_LIMIT) begin
            fail($sformatf("no beat, command, AXI beat or AHB transfer for %0d cycles (beat %0d of %0d, %0d reads outstanding)",
                           STALL_LIMIT, beat_index, beat_limit, outstanding));
        end
        if (cycle > CYCLE_LIMIT) begin
            fail($sformatf("run longer than %0d cycles", CYCLE_LIMIT));
        end
    end

    // command driver
    logic command_abort = 1'b0;
    logic command_done  = 1'b1;
    logic random_gaps   = 1'b0;

    task automatic drive_commands(input int first);
        int     headers;
        int     headers_before_start;
        logic   start_open;
        longint start_cycle;

        headers    = 0;
        start_open = 1'b0;
        command_done = 1'b0;
        for (int i = first; i <= cmd_count && !command_abort; i++) begin
            #DRIVE_DELAY;
            cmd_valid = 1'b1;
            cmd_data  = cmd_words[i][63:0];
            do begin
                @(posedge clk);
            end while (!cmd_ready && !command_abort);
            if (!cmd_ready) begin
                break;
            end
            if (first_command_cycle < 0) begin
                first_command_cycle = cycle;
            end
            if (start_open) begin
                check_start_effect(start_cycle, headers_before_start);
                start_open = 1'b0;
            end
            if (cmd_words[i][63:62] == 2'b00) begin
                start_open  = 1'b1;
                start_cycle = cycle;
                headers_before_start = headers;
            end else if (cmd_words[i][63:62] == 2'b01) begin
                headers++;
            end
            if (random_gaps && next_random() % 4 == 0) begin
                #DRIVE_DELAY;
                cmd_valid = 1'b0;
                repeat (1 + next_random() % 6) @(posedge clk);
            end
        end
        #DRIVE_DELAY;
        cmd_valid    = 1'b0;
        command_done = 1'b1;
    endtask

    // The word after a picture start is accepted once the start has taken
    // effect: every macroblock before the start has left the cache lookup and
    // the whole cache has been invalidated after that. With pred_ready always
    // 1, their last beats are out within a few cycles of the last lookup, so
    // they all come before that word.
    task automatic check_start_effect(input longint start_cycle, input int headers_before);
        if (cycle - start_cycle < INVALIDATION_CYCLES) begin
            fail($sformatf("command accepted %0d cycles after a picture start, before the cache can be invalidated",
                           cycle - start_cycle));
        end
        if (!random_ready && !long_stalls && !hold_heads && !sparse_ready
            && beat_index < BEATS_PER_MB * headers_before) begin
            fail($sformatf("command after a picture start accepted with %0d of the %0d beats before the start sent",
                           beat_index, BEATS_PER_MB * headers_before));
        end
    endtask

    // register writer
    logic writer_done   = 1'b1;
    logic core_in_reset = 1'b0;

    // As the interface page asks of software, the next set is written only
    // once STATUS shows no commit pending.
    task automatic write_registers(input int first);
        logic        response;
        int          wait_states;
        logic        after_commit;
        logic [31:0] status;
        writer_done = 1'b0;
        after_commit = 1'b0;
        @(posedge hclk);
        for (int i = first; i <= ahb_count; i++) begin
            if (after_commit) begin
                status = 32'h4;
                for (int polls = 0; status[2] && !core_in_reset; polls++) begin
                    if (polls > 20000) begin
                        fail("a pending commit was never taken while the next set waited");
                    end
                    u_ahb.read_word(REG_STATUS, status, response, wait_states);
                    status = response ? 32'h4 : status;
                end
                after_commit = 1'b0;
            end
            u_ahb.write_word(ahb_words[i][43:32], ahb_words[i][31:0], response, wait_states);
            after_commit = ahb_words[i][43:32] == REG_COMMIT;
            if (response) begin
                if (core_in_reset) begin
                    break;
                end
                fail($sformatf("register write %0d (%h = %h) got ERROR", i, ahb_words[i][43:32], ahb_words[i][31:0]));
            end
        end
        writer_done = 1'b1;
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        logic response;
        int   wait_states;
        @(posedge hclk);
        u_ahb.read_word(address, data, response, wait_states);
        if (response) begin
            fail($sformatf("read of %h got ERROR", address));
        end
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        logic response;
        int   wait_states;
        @(posedge hclk);
        u_ahb.write_word(address, data, response, wait_states);
        if (response) begin
            fail($sformatf("write of %h to %h got ERROR", data, address));
        end
    endtask

    // resets
    task automatic initial_reset();
        // Both resets start high and fall, so that every asynchronous reset
        // sees its edge, as a power-on reset gives it.
        #1;
        rst_n   = 1'b0;
        hresetn = 1'b0;
        repeat (4) @(posedge clk);
        outputs_checked = 1'b1;
        repeat (6) @(posedge clk);
        @(posedge hclk);
        #DRIVE_DELAY;
        hresetn = 1'b1;
        @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b1;
        repeat (8) @(posedge clk);
    endtask

    // One whole case. Cases run one after another in a run keep the state of
    // the earlier ones, so their starts and failed checks are carried on.
    int earlier_starts [2] = '{0, 0};
    int earlier_cmd_errors = 0;

    // Both resets again between the parts of a run that must each start
    // from a reset block, with the record of earlier cases cleared
    task automatic fresh_start();
        case_name          = "";
        earlier_starts     = '{0, 0};
        earlier_cmd_errors = 0;
        initial_reset();
    endtask

    task automatic run_case(input string name);
        if (case_name != "") begin
            earlier_starts[0] += starts[0];
            earlier_starts[1] += starts[1];
            earlier_cmd_errors += expected_cmd_errors;
        end
        load_case(name);
        start_beat_check(exp_count);
        fork
            write_registers(1);
            drive_commands(1);
        join_none
        wait_case_end();
    endtask

    task automatic wait_case_end();
        wait (beat_index == beat_limit);
        repeat (200) @(posedge clk);
        wait (command_done && writer_done);
        $display("case %s: %0d beats checked, %0d reads", case_name, beat_index, reads_done);
    endtask

    task automatic check_id();
        logic [31:0] data;
        read_register(REG_ID, data);
        if (data != ID_VALUE) begin
            fail($sformatf("ID reads %h, expected %h", data, ID_VALUE));
        end
    endtask

    // figures
    // Each run of macroblocks of one field type is timed from the last beat
    // before it to its own last beat.
    task automatic report_workload();
        longint span;
        longint type_span [2];
        int     type_count [2];
        longint run_start;
        span = last_beat_cycle[mb_count - 1] - first_command_cycle;
        $display("FIGURE mb_cycles %0d", (span + mb_count - 1) / mb_count);

        type_span  = '{0, 0};
        type_count = '{0, 0};
        run_start  = first_command_cycle;
        for (int m = 0; m < mb_count; m++) begin
            type_count[mb_field_b[m]]++;
            if (m == mb_count - 1 || mb_field_b[m + 1] != mb_field_b[m]) begin
                type_span[mb_field_b[m]] += last_beat_cycle[m] - run_start;
                run_start = last_beat_cycle[m];
            end
        end
        if (type_count[0] > 0) begin
            $display("FIGURE mb_cycles_p %0d", (type_span[0] + type_count[0] - 1) / type_count[0]);
        end
        if (type_count[1] > 0) begin
            $display("FIGURE mb_cycles_b %0d", (type_span[1] + type_count[1] - 1) / type_count[1]);
        end
    endtask

    task automatic report_hit();
        longint longest;
        if (pair_count == 0) begin
            fail($sformatf("case %s has no pair of identical macroblocks", case_name));
        end
        longest = 0;
        for (int m = 1; m < mb_count; m++) begin
            if (mb_second_copy[m] && last_beat_cycle[m] - last_beat_cycle[m - 1] > longest) begin
                longest = last_beat_cycle[m] - last_beat_cycle[m - 1];
            end
        end
        $display("pairs of identical macroblocks: %0d", pair_count);
        $display("FIGURE hit_mb_cycles %0d", longest);
    endtask

    // Evict at +hold_delay, then at the other delays of the sweep. The lookup
    // count of the case is a multiple of the queue depth, so every pass puts
    // the same lookups in the same queue entries.
    task automatic run_evict();
        int delays [$];
        int counted [4];
        int counted_first [4];

        delays.push_back(hold_delay);
        for (int delay = HOLD_SWEEP_FIRST; hold_sweep != 0 && delay <= HOLD_SWEEP_LAST; delay++) begin
            if (delay != hold_delay) begin
                delays.push_back(delay);
            end
        end

        foreach (delays[pass]) begin
            counted       = held_last_reader;
            counted_first = held_last_reader_first;
            hold_pass_delay = delays[pass];
            hold_heads      = 1'b1;
            run_case("evict");
            hold_heads = 1'b0;
            repeat (2) @(posedge clk);
`ifdef BENCH_PROBE_MONITOR
            $display("hold delay %0d: held last readers by way %0d %0d %0d %0d, in entries 0 to 3 %0d %0d %0d %0d",
                     hold_pass_delay,
                     held_last_reader[0] - counted[0], held_last_reader[1] - counted[1],
                     held_last_reader[2] - counted[2], held_last_reader[3] - counted[3],
                     held_last_reader_first[0] - counted_first[0], held_last_reader_first[1] - counted_first[1],
                     held_last_reader_first[2] - counted_first[2], held_last_reader_first[3] - counted_first[3]);
`endif
        end
    endtask

    task automatic report_held_heads();
`ifdef BENCH_PROBE_MONITOR
        logic missing;
        missing = 1'b0;
        for (int w = 0; w < 4; w++) begin
            $display("FIGURE held_last_reader_way%0d %0d", w, held_last_reader[w]);
            $display("FIGURE held_last_reader_way%0d_entries_0_to_3 %0d", w, held_last_reader_first[w]);
            missing |= held_last_reader_first[w] == 0;
        end
        if (missing) begin
            fail($sformatf("held last readers in queue entries 0 to 3 by way %0d %0d %0d %0d, every way needs one",
                           held_last_reader_first[0], held_last_reader_first[1],
                           held_last_reader_first[2], held_last_reader_first[3]));
        end
`endif
    endtask

    // Registers after a case. Counters and IRQ_STATUS are left out after a core
    // reset, because the interface page does not list them among what rst_n resets.
    localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;

    function automatic logic [31:0] staging_mask(input logic [5:0] index);
        if (index == 6'h10) begin
            return 32'h00FF_03FF;
        end else if (index == 6'h11) begin
            return 32'h3F7F_0FFF;
        end else if (index >= 6'h20 && index[1:0] != 2'd3) begin
            return index[1:0] == 2'd2 ? 32'h0000_01FF : 32'h000F_FFFF;
        end
        return 32'h0;
    endfunction

    task automatic check_registers(input logic counters_kept);
        logic [31:0] data;
        logic [31:0] expected;
        logic [3:0]  irq_status;
        int          cmd_errors;

        expected = 32'h8;
        for (int stream = 0; stream < 2; stream++) begin
            expected[stream]     = commits[stream] > starts[stream];
            expected[4 + stream] = starts[stream] + earlier_starts[stream] > 0;
            if (commits[stream] - starts[stream] >= 2) begin
                expected[2] = 1'b1;
            end
        end
        read_register(REG_STATUS, data);
        if (data[5:0] != expected[5:0] && !(expected[2] && data[5:0] == (expected[5:0] & 6'b110111))) begin
            fail($sformatf("STATUS %h at the end, expected %h", data, expected));
        end

        for (int index = 16; index < 64; index++) begin
            logic [31:0] mask;
            mask = staging_mask(6'(index));
            if (staging_written[index] && mask != 0) begin
                read_register(12'(4 * index), data);
                if ((data & mask) != (staging_value[index] & mask)) begin
                    fail($sformatf("staging register %h reads %h, written %h", 12'(4 * index), data,
                                   staging_value[index]));
                end
            end
        end

        if (!counters_kept) begin
            return;
        end
        cmd_errors = earlier_cmd_errors + expected_cmd_errors;
        check_counter(REG_CMD_ERRORS, "CMD_ERRORS", cmd_errors);
        check_counter(REG_STRAY_BEATS, "STRAY_BEATS", stray_sent);
        check_counter(REG_AXI_ERRORS, "AXI_ERRORS", error_beats);

        irq_status = {starts[0] + starts[1] + earlier_starts[0] + earlier_starts[1] > 0, error_beats > 0,
                      stray_sent > 0, cmd_errors > 0};
        read_register(REG_IRQ_STATUS, data);
        if (data[3:0] != irq_status) begin
            fail($sformatf("IRQ_STATUS %h, expected %h", data, irq_status));
        end

        // interrupt output follows IRQ_STATUS and IRQ_ENABLE
        write_register(REG_IRQ_ENABLE, 32'hF);
        read_register(REG_IRQ_ENABLE, data);
        if (data[3:0] != 4'hF) begin
            fail($sformatf("IRQ_ENABLE reads %h after writing f", data));
        end
        repeat (8) @(posedge hclk);
        if (ahb_irq != (irq_status != 0)) begin
            fail($sformatf("ahb_irq %b with IRQ_STATUS %h enabled", ahb_irq, irq_status));
        end
        write_register(REG_IRQ_STATUS, 32'hF);
        read_register(REG_IRQ_STATUS, data);
        if (data[3:0] != 4'h0) begin
            fail($sformatf("IRQ_STATUS %h after writing ones to clear", data));
        end
        repeat (8) @(posedge hclk);
        if (ahb_irq) begin
            fail("ahb_irq stays 1 after IRQ_STATUS is cleared");
        end
    endtask

    task automatic check_counter(input logic [11:0] address, input string name, input int expected);
        logic [31:0] count;
        read_register(address, count);
        $display("%s %0d, expected %0d", name, count, expected);
        if (count != 32'(expected)) begin
            fail($sformatf("%s reads %0d, expected %0d", name, count, expected));
        end
    endtask

    // Accesses that are not a whole aligned word get ERROR and change nothing
    localparam logic [11:0] REG_PIC_FIELD = 12'h040;

    task automatic check_bad_accesses();
        logic [11:0] targets [2];
        logic [31:0] masks [2];
        int          count;

        targets = '{REG_IRQ_ENABLE, REG_PIC_FIELD};
        masks   = '{32'h0000_000F, 32'h00FF_03FF};
        count   = 0;
        foreach (targets[t]) begin
            for (int form = 0; form < 10; form++) begin
                logic [2:0]  size;
                logic [1:0]  low;
                logic [31:0] kept;
                logic [31:0] now;
                logic [31:0] data;
                logic        response;
                int          wait_states;

                // hsize 0, 1 and 3 to 7 at the word address, then hsize 2 off it
                size = form < 7 ? (form < 2 ? 3'(form) : 3'(form + 1)) : 3'd2;
                low  = form < 7 ? 2'd0 : 2'(form - 6);
                read_register(targets[t], kept);

                @(posedge hclk);
                u_ahb.transfer(1'b1, targets[t] | 12'(low), ~kept, size, data, response, wait_states);
                if (!response) begin
                    fail($sformatf("write of hsize %0d to %h got OKAY, expected ERROR", size, targets[t] | 12'(low)));
                end
                u_ahb.transfer(1'b0, targets[t] | 12'(low), 32'h0, size, data, response, wait_states);
                if (!response) begin
                    fail($sformatf("read of hsize %0d from %h got OKAY, expected ERROR", size, targets[t] | 12'(low)));
                end

                read_register(targets[t], now);
                if ((now & masks[t]) != (kept & masks[t])) begin
                    fail($sformatf("register %h reads %h after a refused write, %h before it", targets[t], now, kept));
                end
                count += 2;
            end
        end
        $display("%0d accesses of a wrong size or alignment refused", count);
    endtask

    // core reset in mid-traffic
    task automatic run_core_reset();
        logic [31:0] data;
        logic        response;
        int          wait_states;
        longint      deadline;

        // traffic with long reads so that eight are outstanding
        memory_latency = 60;
        load_case("workload");
        start_beat_check(exp_count);
        fork
            write_registers(1);
            drive_commands(1);
        join_none
        deadline = cycle + 200000;
        while (!(beat_index >= BEATS_PER_MB && outstanding == 8)) begin
            @(posedge clk);
            if (cycle > deadline) begin
                fail($sformatf("eight reads never outstanding after the first macroblock (%0d beats)", beat_index));
            end
        end
        $display("core reset after %0d beats with %0d reads outstanding", beat_index, outstanding);

        // assert rst_n alone
        command_abort = 1'b1;
        core_in_reset = 1'b1;
        #(period_ns / 3.0);
        rst_n = 1'b0;
        wait (command_done);
        command_abort = 1'b0;
        wait (writer_done);
        repeat (10) @(posedge hclk);

        // every access answered at once with ERROR
        @(posedge hclk);
        u_ahb.read_word(REG_ID, data, response, wait_states);
        if (!response || wait_states > 1) begin
            fail($sformatf("read during core reset: hresp %b after %0d wait states, expected ERROR at once",
                           response, wait_states));
        end
        u_ahb.write_word(REG_IRQ_ENABLE, 32'h0000_000F, response, wait_states);
        if (!response || wait_states > 1) begin
            fail($sformatf("write during core reset: hresp %b after %0d wait states, expected ERROR at once",
                           response, wait_states));
        end
        repeat (40) @(posedge clk);
        if (outstanding != 0) begin
            fail("the memory kept reads over the core reset");
        end

        // release with a command and an access waiting
        memory_latency = 20;
        load_case("alias");
        start_beat_check(exp_count);
        first_command_cycle = -1;
        @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b1;
        core_in_reset = 1'b0;
        fork
            drive_commands(1);
        join_none
        check_release_access();
        @(posedge hclk);
        fork
            write_registers(1);
        join_none
        wait_case_end();
    endtask

    // The AHB side sees rst_n through a synchroniser, so an access in the first
    // cycles after the release may still get ERROR. It is retried for eight
    // cycles, and a transfer with OKAY must be served correctly.
    task automatic check_release_access();
        logic [31:0] data;
        logic        response;
        int          wait_states;
        int          tries;
        tries = 0;
        forever begin
            u_ahb.read_word(REG_ID, data, response, wait_states);
            if (!response) begin
                break;
            end
            tries++;
            if (tries > 8) begin
                fail("AHB reads still get ERROR eight cycles after rst_n is released");
            end
        end
        if (data != ID_VALUE) begin
            fail($sformatf("ID reads %h after the core reset, expected %h", data, ID_VALUE));
        end
        $display("first read after the core reset: %0d ERROR responses before OKAY", tries);
    endtask

    // Short core resets. The edges case runs with sparse back-pressure, and
    // rst_n is asserted 0 to 7 cycles after a vector word of stream 1 (a B
    // field) is accepted and held over 1 to 3 edges, every pair of length and
    // delay once, in a drawn order. The case then runs at full rate and rst_n
    // is pulsed between two edges. Each reset restarts the case, and each of
    // the two parts ends with the whole case.
    localparam int SHORT_RESET_LENGTHS = 3;
    localparam int SHORT_RESET_DELAYS  = 8;
    localparam int RESET_PULSES        = 4;

    // The tags are cleared for 256 cycles after a core reset, and the
    // fabric relies on seeing no read meanwhile.
    longint quiet_until = 0;

    always @(posedge clk) begin
        if (cycle < quiet_until && m_axi_arvalid) begin
            fail($sformatf("arvalid in cycle %0d after the release of rst_n",
                           cycle + INVALIDATION_CYCLES + 1 - quiet_until));
        end
    end

    task automatic assert_core_reset();
        command_abort = 1'b1;
        core_in_reset = 1'b1;
        rst_n         = 1'b0;
    endtask

    task automatic check_outputs_in_reset();
        if (cmd_ready || pred_valid || m_axi_arvalid || m_axi_rready) begin
            fail($sformatf("rst_n asserted but cmd_ready %b pred_valid %b arvalid %b rready %b",
                           cmd_ready, pred_valid, m_axi_arvalid, m_axi_rready));
        end
    endtask

    // rst_n stays low over the given number of edges, or for width ns before
    // the next edge when that number is 0. At the release the case restarts
    // with an ID read in the first cycle.
    task automatic release_core_reset(input int edges, input realtime width);
        if (edges == 0) begin
            #(width);
        end else begin
            repeat (edges) begin
                @(posedge clk);
                check_outputs_in_reset();
            end
            #(period_ns / 4.0);
        end
        check_outputs_in_reset();
        rst_n       = 1'b1;
        quiet_until = cycle + INVALIDATION_CYCLES;

        // the driver of the old run leaves at the next edge
        fork
            check_release_access();
            begin
                wait (command_done);
                command_abort = 1'b0;
                start_beat_check(exp_count);
                fork
                    drive_commands(1);
                join_none
            end
        join
        core_in_reset = 1'b0;
        @(posedge hclk);
        fork
            write_registers(1);
        join_none
    endtask

    // Under back-pressure the command input holds the next header until the
    // vector unit takes the last partition of its macroblock, and the first
    // vector word after that header is accepted two cycles later. We wait for
    // such a word of stream 1 after a stream 1 macroblock that ends with a
    // pair, so that the reset falls a few cycles after the pair is taken.
    logic header_stream = 1'b0;
    logic header_pair   = 1'b0;
    logic pair_before   = 1'b0;

    always @(posedge clk) begin
        if (cmd_valid && cmd_ready) begin
            if (cmd_data[63:62] == 2'b01) begin
                pair_before   <= header_stream && header_pair;
                header_stream <= cmd_data[61];
                header_pair   <= 1'b0;
            end else if (cmd_data[63:62] == 2'b10) begin
                header_pair <= cmd_data[58];
            end else begin
                header_stream <= 1'b0;
            end
        end
    end

    task automatic wait_word_after_pair();
        do begin
            @(posedge clk);
        end while (!(cmd_valid && cmd_ready && cmd_data[63:59] == 5'b10100 && pair_before));
    endtask

    // The reads of the cache run back to back while beats leave in
    // consecutive cycles, so a pulse after two beats in a row finds lookups
    // in flight.
    task automatic wait_beat_run(input logic stream);
        logic beat_before;
        logic beat_now;
        beat_before = 1'b0;
        forever begin
            @(posedge clk);
            beat_now = pred_valid && pred_ready && pred_stream == stream;
            if (beat_before && beat_now) begin
                break;
            end
            beat_before = beat_now;
        end
    endtask

    task automatic run_short_reset();
        int draws [SHORT_RESET_LENGTHS * SHORT_RESET_DELAYS];
        int stream_first;

        load_case("edges");
        stream_first = -1;
        for (int i = exp_count - 1; i >= 0; i--) begin
            if (exp_words[1 + i][66]) begin
                stream_first = i;
            end
        end
        if (stream_first < 0) begin
            fail("case edges has no beat of stream 1");
        end

        // every length and delay once, shuffled
        foreach (draws[i]) begin
            draws[i] = i;
        end
        for (int i = $size(draws) - 1; i > 0; i--) begin
            int pick;
            int kept;
            pick        = int'(next_random() % 32'(i + 1));
            kept        = draws[i];
            draws[i]    = draws[pick];
            draws[pick] = kept;
        end

        // resets of 1 to 3 edges after a vector word of stream 1
        sparse_ready = 1'b1;
        start_beat_check(exp_count);
        fork
            write_registers(1);
            drive_commands(1);
        join_none
        foreach (draws[d]) begin
            int length;
            int delay;
            int window;
            length = 1 + draws[d] / SHORT_RESET_DELAYS;
            delay  = draws[d] % SHORT_RESET_DELAYS;
            window = 300 + int'(next_random() % 1201);

            wait (beat_index > 0);
            repeat (window) @(posedge clk);
            wait (writer_done);
            wait_word_after_pair();
            repeat (delay) @(posedge clk);
            #(period_ns / 3.0);
            $display("short reset %0d: rst_n low over %0d edges from %0d cycles after a vector word of stream 1, beat %0d",
                     d, length, delay, beat_index);
            assert_core_reset();
            release_core_reset(length, 0.0);
        end
        wait_case_end();

        // pulses between two edges with both streams busy
        sparse_ready = 1'b0;
        start_beat_check(exp_count);
        fork
            write_registers(1);
            drive_commands(1);
        join_none
        for (int pulse = 0; pulse < RESET_PULSES; pulse++) begin
            int      window;
            realtime width;
            window = int'(next_random() % 1024);
            width  = period_ns * real'(1 + next_random() % 4) / 10.0;

            wait (beat_index > stream_first);
            repeat (window) @(posedge clk);
            wait (writer_done);
            wait_beat_run(pulse % 2 == 1);
            #DRIVE_DELAY;
            $display("reset pulse %0d: rst_n low for %0.2f ns after two beats of stream %0d, beat %0d",
                     pulse, width, pulse % 2, beat_index);
            assert_core_reset();
            release_core_reset(0, width);
        end
        wait_case_end();
    endtask

    // Counter carry. Stray beats with an error response, one a cycle, take
    // STRAY_BEATS and AXI_ERRORS past 65,535, so that both carry into their
    // upper half.
    task automatic flood_counters();
        int first;
        first = stray_sent;
        stray_flood = 1'b1;
        wait (stray_sent >= first + CARRY_EVENTS - 1);
        stray_flood = 1'b0;
        repeat (20) @(posedge clk);
        $display("%0d stray beats with an error response in a row", stray_sent - first);
    endtask

    // Scan mode bypasses the core's reset synchroniser, so the core leaves
    // reset with rst_n itself, and the register port must serve accesses
    // again once the AHB side has seen the release.
    task automatic check_scan_reset();
        logic [31:0] data;
        #DRIVE_DELAY;
        scan_mode = 1'b1;
        repeat (4) @(posedge clk);
        #(period_ns / 3.0);
        rst_n = 1'b0;
        repeat (6) @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b1;
        @(posedge hclk);
        check_release_access();
        read_register(REG_STATUS, data);
        if (data[5:0] != 6'b001000) begin
            fail($sformatf("STATUS %h after a core reset in scan mode, expected 8", data));
        end
        repeat (4) @(posedge clk);
        #DRIVE_DELAY;
        scan_mode = 1'b0;
        repeat (4) @(posedge clk);
        check_id();
    endtask

    // AHB reset with register writes in the FIFO. The case is written as the
    // interface page asks, each set once no commit is pending. Only a COMMIT
    // written while another is pending stays in the FIFO, so at the first
    // pending commit the run writes that COMMIT a second time, with up to four
    // writes of the next set behind it. hresetn must drop them all, or the
    // stream would get one set too many and a later picture would use it.
    string ahb_reset_case = "order";

    task automatic run_ahb_reset();
        logic [31:0] data;
        logic        response;
        int          wait_states;
        int          pending_stream;
        int          held_writes;
        logic [31:0] irq_enable;
        logic        done;

        load_case(ahb_reset_case);
        start_beat_check(exp_count);
        fork
            drive_commands(1);
        join_none

        done       = 1'b0;
        irq_enable = 32'h0;
        writer_done = 1'b0;
        @(posedge hclk);
        for (int i = 1; i <= ahb_count; i++) begin
            if (i > 1 && ahb_words[i - 1][43:32] == REG_COMMIT) begin
                wait_commit_taken();
            end
            u_ahb.write_word(ahb_words[i][43:32], ahb_words[i][31:0], response, wait_states);
            if (response) begin
                fail($sformatf("register write %0d got ERROR", i));
            end
            if (ahb_words[i][43:32] == REG_IRQ_ENABLE) begin
                irq_enable = ahb_words[i][31:0];
            end
            if (done || ahb_words[i][43:32] != REG_COMMIT) begin
                continue;
            end

            u_ahb.read_word(REG_STATUS, data, response, wait_states);
            if (response || !data[2]) begin
                continue;
            end

            // the same COMMIT again, and the next set's first writes behind it
            pending_stream = int'(ahb_words[i][0]);
            u_ahb.write_word(REG_COMMIT, ahb_words[i][31:0], response, wait_states);
            if (response) begin
                fail("second COMMIT got ERROR");
            end
            held_writes = 0;
            while (held_writes < 4 && i + held_writes < ahb_count
                   && ahb_words[i + held_writes + 1][43:32] != REG_COMMIT) begin
                held_writes++;
                u_ahb.write_word(ahb_words[i + held_writes][43:32], ahb_words[i + held_writes][31:0], response,
                                 wait_states);
                if (response) begin
                    fail($sformatf("register write %0d got ERROR", i + held_writes));
                end
            end
            u_ahb.read_word(REG_STATUS, data, response, wait_states);
            if (response || !data[2] || data[3]) begin
                fail($sformatf("STATUS %h after a second COMMIT, expected a commit pending and the FIFO not empty",
                               data));
            end
            $display("hresetn with commit %0d pending, a second COMMIT and %0d writes after it in the FIFO (STATUS %h)",
                     i, held_writes, data);

            // hresetn alone, released synchronously, then a write at once
            #DRIVE_DELAY;
            hresetn = 1'b0;
            repeat (4) @(posedge hclk);
            #DRIVE_DELAY;
            hresetn = 1'b1;
            u_ahb.write_word(REG_IRQ_ENABLE, 32'h0000_000A, response, wait_states);
            if (response) begin
                fail("write in the first cycle after hresetn got ERROR");
            end
            irq_enable = 32'h0000_000A;

            // The FIFO must be empty, since the second COMMIT, had it
            // survived, would wait at its head.
            u_ahb.read_word(REG_STATUS, data, response, wait_states);
            if (response) begin
                fail("STATUS read after hresetn got ERROR");
            end
            if (!data[pending_stream] || !data[3]) begin
                fail($sformatf("STATUS %h after hresetn, expected the committed set of stream %0d and the FIFO empty",
                               data, pending_stream));
            end

            // the next set is written again in full
            done = 1'b1;
        end
        writer_done = 1'b1;
        if (!done) begin
            fail($sformatf("case %s never had a commit pending", ahb_reset_case));
        end

        wait_case_end();
        data = 32'h4;

        // the first write after hresetn, read back once the FIFO has drained
        for (int polls = 0; data[2] || !data[3]; polls++) begin
            if (polls > 1000) begin
                fail($sformatf("STATUS %h: the write FIFO never drained", data));
            end
            read_register(REG_STATUS, data);
        end
        read_register(REG_IRQ_ENABLE, data);
        if (data != irq_enable) begin
            fail($sformatf("IRQ_ENABLE reads %h, expected %h written after hresetn", data, irq_enable));
        end
    endtask

    // Writes behind a pending commit. The first three sets of the order case
    // are written before any command, so the third commit waits for the first
    // picture start of stream 0. Interrupt writes must then take effect at
    // once, without wait states. Later sets are written once no commit is
    // pending, and every picture must come out as the case expects.
    localparam int TRANSFER_WAIT_LIMIT = 40;
    localparam int IRQ_CYCLE_LIMIT     = 16;
    localparam int IRQ_ROUNDS          = 4;
    localparam int PENDING_POLLS       = 5000;

    // A held transfer fails here at once instead of at the master's hang limit
    task automatic transfer_unheld(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                                   output logic [31:0] read_data);
        logic response;
        int   wait_states;
        logic finished;
        finished = 1'b0;
        @(posedge hclk);
        fork
            begin
                u_ahb.transfer(write, address, write_data, 3'd2, read_data, response, wait_states);
                finished = 1'b1;
            end
            begin
                for (int waited = 0; !finished && waited < TRANSFER_WAIT_LIMIT; waited++) begin
                    @(posedge hclk);
                end
                if (!finished) begin
                    fail($sformatf("%s of %h still waits after %0d hclk cycles", write ? "write" : "read", address,
                                   TRANSFER_WAIT_LIMIT));
                end
            end
        join
        if (response) begin
            fail($sformatf("%s of %h got ERROR", write ? "write" : "read", address));
        end
        if (write && wait_states != 0) begin
            fail($sformatf("write of %h to %h answered after %0d wait states, expected none", write_data, address,
                           wait_states));
        end
    endtask

    task automatic write_unheld(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        transfer_unheld(1'b1, address, data, unused);
    endtask

    task automatic read_unheld(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
        logic [31:0] data;
        transfer_unheld(1'b0, address, 32'h0, data);
        if ((data & mask) != (expected & mask)) begin
            fail($sformatf("register %h reads %h, expected %h in bits %h", address, data, expected & mask, mask));
        end
    endtask

    task automatic expect_irq(input logic level, input string event_name);
        int waited;
        waited = 0;
        while (ahb_irq !== level && waited < IRQ_CYCLE_LIMIT) begin
            @(posedge hclk);
            waited++;
        end
        if (ahb_irq !== level) begin
            fail($sformatf("ahb_irq still %b %0d hclk cycles after %s", ahb_irq, IRQ_CYCLE_LIMIT, event_name));
        end
    endtask

    // a vector word with no header waiting is dropped as one failed check
    task automatic drop_command_word();
        #DRIVE_DELAY;
        cmd_valid = 1'b1;
        cmd_data  = 64'h8000_0000_0000_0000;
        do begin
            @(posedge clk);
        end while (!cmd_ready);
        #DRIVE_DELAY;
        cmd_valid = 1'b0;
    endtask

    task automatic wait_commit_taken();
        logic [31:0] data;
        data = 32'h4;
        for (int polls = 0; data[2]; polls++) begin
            if (polls > PENDING_POLLS) begin
                fail("a pending commit was never taken");
            end
            read_register(REG_STATUS, data);
        end
    endtask

    task automatic run_pending_writes();
        int third_commit;
        int late_first;
        int commits_seen;
        int dropped;

        load_case("order");
        start_beat_check(exp_count);

        // the third COMMIT, and the reference slot that the third set ends with
        commits_seen = 0;
        third_commit = 0;
        for (int i = 1; i <= ahb_count && third_commit == 0; i++) begin
            commits_seen += int'(ahb_words[i][43:32] == REG_COMMIT);
            third_commit = commits_seen == 3 ? i : 0;
        end
        late_first = third_commit - 3;
        if (third_commit == 0 || ahb_words[late_first][43:32] < 12'h080 || ahb_words[late_first][35:32] != 4'h0
            || ahb_words[late_first + 2][43:32] != ahb_words[late_first][43:32] + 12'h008) begin
            fail("case order: the third set does not end with the three registers of one reference slot");
        end

        // cmd_error enabled, then three sets without the last slot, the third pending
        write_register(REG_IRQ_ENABLE, 32'h1);
        for (int i = 1; i <= third_commit; i++) begin
            if (i < late_first || i == third_commit) begin
                write_register(ahb_words[i][43:32], ahb_words[i][31:0]);
            end
        end
        read_unheld(REG_STATUS, 32'h4, 32'h4);

        // acknowledge and mask with the commit pending
        drop_command_word();
        expect_irq(1'b1, "a dropped command word with cmd_error enabled");
        write_unheld(REG_IRQ_STATUS, 32'h1);
        expect_irq(1'b0, "writing 1 to IRQ_STATUS.cmd_error behind a pending commit");
        drop_command_word();
        expect_irq(1'b1, "a second dropped command word");
        write_unheld(REG_IRQ_ENABLE, 32'h0);
        expect_irq(1'b0, "writing 0 to IRQ_ENABLE behind a pending commit");
        dropped = 2;

        // Three interrupt writes a round, each seen at ahb_irq and read back.
        // The FIFO holds eight words, so held writes would soon fill it.
        for (int round = 0; round < IRQ_ROUNDS; round++) begin
            logic [31:0] enable_off;
            enable_off = 32'(2 * round + 2);

            write_unheld(REG_IRQ_ENABLE, enable_off | 32'h1);
            expect_irq(1'b1, "setting IRQ_ENABLE.cmd_error behind a pending commit");
            read_unheld(REG_IRQ_ENABLE, enable_off | 32'h1, 32'hFFFF_FFFF);

            write_unheld(REG_IRQ_STATUS, 32'h1);
            expect_irq(1'b0, "writing 1 to IRQ_STATUS.cmd_error behind a pending commit");
            read_unheld(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);

            drop_command_word();
            dropped++;
            expect_irq(1'b1, "a dropped command word behind a pending commit");
            read_unheld(REG_IRQ_STATUS, 32'h1, 32'hFFFF_FFFF);

            write_unheld(REG_IRQ_ENABLE, enable_off);
            expect_irq(1'b0, "clearing IRQ_ENABLE.cmd_error behind a pending commit");
            read_unheld(REG_IRQ_ENABLE, enable_off, 32'hFFFF_FFFF);
        end
        earlier_cmd_errors = dropped;

        // still pending, and nothing left in the FIFO
        read_unheld(REG_STATUS, 32'hC, 32'hC);
        $display("%0d interrupt writes and %0d reads behind a pending commit, none held",
                 2 + 3 * IRQ_ROUNDS, 4 * IRQ_ROUNDS + 1);

        // The last slot goes into the staging set while the commit is pending,
        // which the interface page forbids, so that the commit copies it. The
        // second picture of stream 0 only comes out right if it does.
        for (int i = late_first; i < third_commit; i++) begin
            write_unheld(ahb_words[i][43:32], ahb_words[i][31:0]);
        end
        read_unheld(REG_STATUS, 32'hC, 32'hC);

        // the rest with the commands, each set once no commit is pending
        fork
            drive_commands(1);
        join_none
        writer_done = 1'b0;
        for (int i = third_commit + 1; i <= ahb_count; i++) begin
            if (ahb_words[i - 1][43:32] == REG_COMMIT) begin
                wait_commit_taken();
            end
            write_unheld(ahb_words[i][43:32], ahb_words[i][31:0]);
        end
        writer_done = 1'b1;
        wait_case_end();
    endtask

    // Reads of ID and of IRQ_ENABLE with rst_n falling 40 to 140 ns after the
    // address phase in steps of 0.5 ns, across the last wait states before
    // the response. Each must end with ERROR, or with OKAY and the value that
    // the register held.
    localparam int READ_RESET_STEPS = 201;

    task automatic run_read_reset();
        int          okay_count;
        int          error_count;
        logic [31:0] status;

        okay_count  = 0;
        error_count = 0;
        for (int target = 0; target < 2; target++) begin
            for (int step = 0; step < READ_RESET_STEPS; step++) begin
                logic [11:0] address;
                logic [31:0] expected;
                logic [31:0] data;
                logic        response;
                int          wait_states;
                realtime     delay;

                address  = target == 0 ? REG_ID : REG_IRQ_ENABLE;
                expected = target == 0 ? ID_VALUE : 32'h5;
                delay    = 40.0 + 0.5 * step;
                if (target == 1) begin
                    write_register(REG_IRQ_ENABLE, expected);
                end
                @(posedge hclk);
                fork
                    u_ahb.read_word(address, data, response, wait_states);
                    begin
                        wait (ahb_hsel);
                        @(posedge hclk);
                        #(delay);
                        rst_n = 1'b0;
                    end
                join
                if (!response && data != expected) begin
                    fail($sformatf("read of %h ended OKAY with %h after %0d wait states, rst_n falling %0.1f ns after the address phase",
                                   address, data, wait_states, delay));
                end
                okay_count  += int'(!response);
                error_count += int'(response);

                // released, then ID until the AHB side serves reads again
                repeat (3) @(posedge clk);
                #(period_ns / 4.0);
                rst_n = 1'b1;
                response = 1'b1;
                for (int tries = 0; response; tries++) begin
                    if (tries > 8) begin
                        fail("AHB reads still get ERROR eight cycles after rst_n is released");
                    end
                    u_ahb.read_word(REG_ID, data, response, wait_states);
                end
                if (data != ID_VALUE) begin
                    fail($sformatf("ID reads %h after the core reset, expected %h", data, ID_VALUE));
                end
            end
        end
        $display("reads meeting a core reset: %0d ERROR, %0d OKAY with the register's value", error_count, okay_count);
        if (okay_count == 0 || error_count == 0) begin
            fail("the sweep did not reach both outcomes");
        end
        read_register(REG_STATUS, status);
        if (status[5:0] != 6'b001000) begin
            fail($sformatf("STATUS %h after the core resets, expected 8", status));
        end
    endtask

    // main sequence
    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 0;
        end
        random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
        memory_seed  = 32'(seed) * 32'h0101_0101 + 32'h1;
        $display("test %s seed %0d clk %0.3f ns", test_name, seed, period_ns);

        // a seed puts the plain cases under stress timing
        if (test_name == "stress" || seed != 0) begin
            memory_timing = TIMING_STRESS;
            random_ready  = 1'b1;
            random_gaps   = 1'b1;
        end
        if (test_name == "sets") begin
            memory_timing  = TIMING_FIXED;
            memory_latency = 3;
            long_stalls    = 1'b1;
            void'($value$plusargs("hold_delay=%d", hold_delay));
            void'($value$plusargs("hold_spread=%d", hold_spread));
            void'($value$plusargs("hold_sweep=%d", hold_sweep));
        end
        if (test_name == "stray" && seed == 0) begin
            memory_timing = TIMING_HELD;
        end
        if (test_name == "stray") begin
            data_errors = 1'b1;
        end

        initial_reset();
        check_id();

        case (test_name)
            "workload": begin
                run_case("workload");
                report_workload();
                check_registers(1'b1);
            end
            "hit": begin
                run_case("hit");
                report_hit();
                check_registers(1'b1);
                fresh_start();
                run_case("centre");
                check_registers(1'b1);
            end
            "stress", "edges", "alias", "order", "centre": begin
                run_case(test_name);
                check_registers(1'b1);
            end
            "sets": begin
                run_case("sets");
                long_stalls = 1'b0;
                run_evict();
                report_held_heads();
                check_registers(1'b1);
            end
            "errors": begin
                run_case(test_name);
                check_bad_accesses();
                check_registers(1'b1);
            end
            "core_reset": begin
                run_core_reset();
                check_registers(1'b0);
                check_scan_reset();
                fresh_start();
                run_read_reset();
                fresh_start();
                run_short_reset();
                check_registers(1'b0);
            end
            "ahb_reset": begin
                run_ahb_reset();
                check_registers(1'b1);
                fresh_start();
                run_pending_writes();
                check_registers(1'b1);
            end
            "pending_writes": begin
                run_pending_writes();
                check_registers(1'b1);
            end
            "read_reset": begin
                run_read_reset();
            end
            "short_reset": begin
                run_short_reset();
                check_registers(1'b0);
            end
            "stray": begin
                stray_enable = 1'b1;
                fork
                    begin
                        wait (stray_sent >= STRAY_BEATS);
                        stray_enable = 1'b0;
                    end
                join_none
                run_case("alias");
                stray_enable = 1'b0;
                if (stray_sent == 0) begin
                    fail("no stray beat was injected");
                end
                if (error_beats == 0) begin
                    fail("no beat with an error response was sent");
                end
                flood_counters();
                check_registers(1'b1);
            end
            default: begin
                fail("unknown test");
            end
        endcase

        if (!failed && !memory_failed && !ahb_failed) begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
