// Unit testbench of the control front end: AHB registers and crossing,
// command input, list builder and vector unit, with a stub cache side
module fmc_front_tb;

    localparam int CLK_HALF = 4235;
    localparam int HCLK_HALF = 5000;

    // Clocks and resets
    logic clk;
    logic hclk;
    logic rst_n;
    logic hresetn;
    logic core_rst_n;

    initial begin
        clk = 1'b0;
        forever #(CLK_HALF) clk = ~clk;
    end

    initial begin
        hclk = 1'b0;
        #1300;
        forever #(HCLK_HALF) hclk = ~hclk;
    end

    fmc_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (1'b0),
        .rst_sync_n (core_rst_n)
    );

    // AHB master signals
    logic        ahb_hsel;
    logic [11:0] ahb_haddr;
    logic [1:0]  ahb_htrans;
    logic        ahb_hwrite;
    logic [2:0]  ahb_hsize;
    logic [31:0] ahb_hwdata;
    logic        ahb_hreadyout;
    logic [31:0] ahb_hrdata;
    logic        ahb_hresp;
    logic        ahb_irq;

    // Crossing
    logic        wr_push;
    logic [43:0] wr_data_ahb;
    logic        wr_full;
    logic        w_clear;
    logic        w_peer_rst;
    logic        w_rd_req;
    logic        w_rd_ack;
    logic [11:0] rd_addr;
    logic        wr_pop;
    logic [43:0] wr_data_core;
    logic        wr_empty;
    logic        r_clear;
    logic        r_rd_req;
    logic        r_rd_ack;
    logic [31:0] rd_data;
    logic        irq_level;

    // Core side
    logic [1:0]   set_full;
    logic [95:0]  set_pic;
    logic [783:0] set_ref;
    logic [1:0]   set_release;
    logic [2:0]   cmd_error_inc;
    logic         stray_pulse;
    logic         axi_error_pulse;

    logic        cmd_valid;
    logic        cmd_ready;
    logic [63:0] cmd_data;
    logic        cmd_idle;

    logic        part_valid;
    logic        part_ready;
    logic        part_stream;
    logic [10:0] part_x0;
    logic [9:0]  part_y0;
    logic        part_w16;
    logic        part_h16;
    logic [1:0]  part_mode;
    logic        part_flat;
    logic [2:0]  part_fw_ref;
    logic [2:0]  part_bw_ref;
    logic [23:0] part_fw_mv;
    logic [23:0] part_bw_mv;
    logic        part_error;
    logic        part_last;

    logic        start_req;
    logic        start_stream;
    logic        start_done;

    logic        lt_wr_valid;
    logic        lt_wr_ready;
    logic [5:0]  lt_wr_addr;
    logic [63:0] lt_wr_data;
    logic        pipe_idle;
    logic        inv_req;
    logic        inv_done;

    logic [1:0]  cur_bank;
    logic [1:0]  cur_started;
    logic [1:0]  cur_type;
    logic [1:0]  cur_parity;
    logic [7:0]  cur_fw_len;
    logic [7:0]  cur_bw_len;
    logic [23:0] cur_stride;
    logic [13:0] cur_width_mb;
    logic [11:0] cur_height_mb;

    logic        job_valid;
    logic        job_ready;
    logic        job_stream;
    logic [19:0] job_luma_base;
    logic [19:0] job_chroma_base;
    logic [11:0] job_stride;
    logic [6:0]  job_width_mb;
    logic [5:0]  job_height_mb;
    logic [10:0] job_x0;
    logic [9:0]  job_y0;
    logic        job_w16;
    logic        job_h16;
    logic [11:0] job_mvx;
    logic [11:0] job_mvy;
    logic [1:0]  job_pass;
    logic        job_flat;
    logic        job_error;
    logic        job_last;
    logic        vec_idle;

    // Units under test
    fmc_ahb_regs u_ahb_regs (
        .hclk          (hclk),
        .hresetn       (hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hburst    (3'd0),
        .ahb_hprot     (4'd3),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hreadyout),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .ahb_irq       (ahb_irq),
        .wr_push       (wr_push),
        .wr_data       (wr_data_ahb),
        .wr_full       (wr_full),
        .x_clear       (w_clear),
        .x_peer_rst    (w_peer_rst),
        .rd_req        (w_rd_req),
        .rd_addr       (rd_addr),
        .rd_ack        (w_rd_ack),
        .rd_data       (rd_data),
        .irq_level     (irq_level),
        .scan_en       (1'b0)
    );

    fmc_async_fifo u_crossing (
        .hclk       (hclk),
        .hresetn    (hresetn),
        .w_push     (wr_push),
        .w_data     (wr_data_ahb),
        .w_full     (wr_full),
        .w_clear    (w_clear),
        .w_peer_rst (w_peer_rst),
        .w_rd_req   (w_rd_req),
        .w_rd_ack   (w_rd_ack),
        .clk        (clk),
        .rst_n      (core_rst_n),
        .r_pop      (wr_pop),
        .r_data     (wr_data_core),
        .r_empty    (wr_empty),
        .r_clear    (r_clear),
        .r_rd_req   (r_rd_req),
        .r_rd_ack   (r_rd_ack),
        .scan_en    (1'b0)
    );

    fmc_desc_regs u_desc_regs (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (1'b0),
        .wr_empty        (wr_empty),
        .wr_data         (wr_data_core),
        .wr_pop          (wr_pop),
        .x_clear         (r_clear),
        .rd_req          (r_rd_req),
        .rd_addr         (rd_addr),
        .rd_ack          (r_rd_ack),
        .rd_data         (rd_data),
        .irq_level       (irq_level),
        .set_full        (set_full),
        .set_pic         (set_pic),
        .set_ref         (set_ref),
        .set_release     (set_release),
        .cur_started     (cur_started),
        .cmd_error_inc   (cmd_error_inc),
        .stray_pulse     (stray_pulse),
        .axi_error_pulse (axi_error_pulse)
    );

    fmc_cmd_in u_cmd_in (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (1'b0),
        .cmd_valid     (cmd_valid),
        .cmd_ready     (cmd_ready),
        .cmd_data      (cmd_data),
        .part_valid    (part_valid),
        .part_ready    (part_ready),
        .part_stream   (part_stream),
        .part_x0       (part_x0),
        .part_y0       (part_y0),
        .part_w16      (part_w16),
        .part_h16      (part_h16),
        .part_mode     (part_mode),
        .part_flat     (part_flat),
        .part_fw_ref   (part_fw_ref),
        .part_bw_ref   (part_bw_ref),
        .part_fw_mv    (part_fw_mv),
        .part_bw_mv    (part_bw_mv),
        .part_error    (part_error),
        .part_last     (part_last),
        .start_req     (start_req),
        .start_stream  (start_stream),
        .start_done    (start_done),
        .cur_type      (cur_type),
        .cur_fw_len    (cur_fw_len),
        .cur_bw_len    (cur_bw_len),
        .cur_width_mb  (cur_width_mb),
        .cur_height_mb (cur_height_mb),
        .cmd_error_inc (cmd_error_inc),
        .cmd_idle      (cmd_idle)
    );

    fmc_list_build u_list_build (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (1'b0),
        .start_req     (start_req),
        .start_stream  (start_stream),
        .start_done    (start_done),
        .set_full      (set_full),
        .set_pic       (set_pic),
        .set_ref       (set_ref),
        .set_release   (set_release),
        .lt_wr_valid   (lt_wr_valid),
        .lt_wr_ready   (lt_wr_ready),
        .lt_wr_addr    (lt_wr_addr),
        .lt_wr_data    (lt_wr_data),
        .pipe_idle     (pipe_idle),
        .inv_req       (inv_req),
        .inv_done      (inv_done),
        .cur_bank      (cur_bank),
        .cur_started   (cur_started),
        .cur_type      (cur_type),
        .cur_parity    (cur_parity),
        .cur_fw_len    (cur_fw_len),
        .cur_bw_len    (cur_bw_len),
        .cur_stride    (cur_stride),
        .cur_width_mb  (cur_width_mb),
        .cur_height_mb (cur_height_mb)
    );

    fmc_vector u_vector (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (1'b0),
        .part_valid      (part_valid),
        .part_ready      (part_ready),
        .part_stream     (part_stream),
        .part_x0         (part_x0),
        .part_y0         (part_y0),
        .part_w16        (part_w16),
        .part_h16        (part_h16),
        .part_mode       (part_mode),
        .part_flat       (part_flat),
        .part_fw_ref     (part_fw_ref),
        .part_bw_ref     (part_bw_ref),
        .part_fw_mv      (part_fw_mv),
        .part_bw_mv      (part_bw_mv),
        .part_error      (part_error),
        .part_last       (part_last),
        .job_valid       (job_valid),
        .job_ready       (job_ready),
        .job_stream      (job_stream),
        .job_luma_base   (job_luma_base),
        .job_chroma_base (job_chroma_base),
        .job_stride      (job_stride),
        .job_width_mb    (job_width_mb),
        .job_height_mb   (job_height_mb),
        .job_x0          (job_x0),
        .job_y0          (job_y0),
        .job_w16         (job_w16),
        .job_h16         (job_h16),
        .job_mvx         (job_mvx),
        .job_mvy         (job_mvy),
        .job_pass        (job_pass),
        .job_flat        (job_flat),
        .job_error       (job_error),
        .job_last        (job_last),
        .lt_wr_valid     (lt_wr_valid),
        .lt_wr_ready     (lt_wr_ready),
        .lt_wr_addr      (lt_wr_addr),
        .lt_wr_data      (lt_wr_data),
        .cur_bank        (cur_bank),
        .cur_parity      (cur_parity),
        .cur_stride      (cur_stride),
        .cur_width_mb    (cur_width_mb),
        .cur_height_mb   (cur_height_mb),
        .vec_idle        (vec_idle)
    );

    // Bookkeeping
    int errors;
    int checks;
    int cycle;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic check(input bit condition, input string what);
        checks++;
        if (!condition) begin
            errors++;
            $display("FAIL %0t: %s", $time, what);
        end
    endtask

    // Watchdog: a run that hangs is a failure
    initial begin
        #(400_000_000);
        $display("FAIL: watchdog expired");
        $display("UNIT FAIL");
        $fatal(1, "watchdog");
    end

    // Stub cache side: the job sink takes jobs with random back-pressure,
    // pipe_idle is high in random cycles while everything is empty, and
    // inv_done follows inv_req after a few cycles.
    typedef struct packed {
        logic        stream;
        logic [19:0] luma;
        logic [19:0] chroma;
        logic [10:0] x0;
        logic [9:0]  y0;
        logic        w16;
        logic        h16;
        logic [11:0] mvx;
        logic [11:0] mvy;
        logic [1:0]  pass;
        logic        flat;
        logic        error;
        logic        last;
    } job_t;

    job_t received [$];
    logic [24:0] received_picture [$];
    bit sink_busy_random;
    bit idle_random;
    bit pipe_idle_hold;
    int inv_delay;

    always @(negedge clk) begin
        job_ready = sink_busy_random ? ($urandom_range(0, 3) != 0) : 1'b1;
        if (job_valid && job_ready && core_rst_n) begin
            received.push_back({job_stream, job_luma_base, job_chroma_base, job_x0, job_y0,
                                job_w16, job_h16, job_mvx, job_mvy, job_pass, job_flat,
                                job_error, job_last});
            received_picture.push_back({job_stride, job_width_mb, job_height_mb});
        end
        pipe_idle = vec_idle && cmd_idle && (pipe_idle_hold || (idle_random ? ($urandom_range(0, 7) == 0) : 1'b1));
    end

    always @(negedge clk) begin
        inv_done = 1'b0;
        if (inv_req) begin
            inv_delay++;
            if (inv_delay == 5) begin
                inv_done = 1'b1;
                inv_delay = 0;
            end
        end
    end

    // Vector unit invariant: the builder never writes in a cycle where the
    // vector unit reads the list table.
    always @(posedge clk) begin
        if (core_rst_n && lt_wr_valid && lt_wr_ready && u_vector.read_enable) begin
            errors++;
            $display("FAIL %0t: list table write during a vector read", $time);
        end
    end

    // AHB master, driving on the falling edge
    int last_waits;

    task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, input bit at_once,
                              output logic [31:0] rdata, output bit error);
        bit previous_resp;
        if (!at_once) begin
            @(negedge hclk);
        end
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = addr;
        ahb_hwrite = write;
        ahb_hsize = size;
        // Set just after a rising edge, the address phase is sampled at the next one.
        if (at_once) begin
            @(negedge hclk);
        end
        while (!ahb_hreadyout) begin
            @(negedge hclk);
        end
        @(negedge hclk);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = write ? wdata : 32'hDEAD_BEEF;
        last_waits = 0;
        previous_resp = 1'b0;
        while (!ahb_hreadyout) begin
            previous_resp = ahb_hresp;
            last_waits++;
            if (last_waits > 5000) begin
                break;
            end
            @(negedge hclk);
        end
        check(last_waits <= 5000, "AHB transfer never completed");
        error = ahb_hresp;
        rdata = ahb_hrdata;
        if (error) begin
            check(previous_resp == 1'b1 && last_waits >= 1, "ERROR response is not two cycles");
        end
    endtask

    task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
        logic [31:0] unused;
        bit error;
        ahb_access(1'b1, addr, data, 3'd2, 1'b0, unused, error);
        check(!error, $sformatf("write 0x%03x got ERROR", addr));
    endtask

    task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
        bit error;
        ahb_access(1'b0, addr, 32'd0, 3'd2, 1'b0, data, error);
        check(!error, $sformatf("read 0x%03x got ERROR", addr));
    endtask

    task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
        logic [31:0] value;
        ahb_read(addr, value);
        check(value == expected, $sformatf("%s: read 0x%03x = 0x%08x, expected 0x%08x",
                                           what, addr, value, expected));
    endtask

    // Command driver
    task automatic send(input logic [63:0] word);
        int waits;
        @(negedge clk);
        cmd_valid = 1'b1;
        cmd_data = word;
        waits = 0;
        while (!cmd_ready) begin
            @(negedge clk);
            waits++;
            if (waits > 20000) begin
                break;
            end
        end
        check(waits <= 20000, "command never accepted");
        @(negedge clk);
        cmd_valid = 1'b0;
        cmd_data = $urandom();
    endtask

    function automatic logic [63:0] word_start(input bit stream);
        return {2'b00, stream, 61'd0};
    endfunction

    function automatic logic [63:0] word_header(input bit stream, input int kind, input int mb_x, input int mb_y);
        return {2'b01, stream, 2'(kind), 7'(mb_x), 6'(mb_y), 46'd0};
    endfunction

    function automatic logic [63:0] word_vector(input bit stream, input int index, input int mode,
                                                input int fw_ref, input int bw_ref,
                                                input int fw_mvx, input int fw_mvy,
                                                input int bw_mvx, input int bw_mvy);
        return {2'b10, stream, 2'(index), 2'(mode), 3'(fw_ref), 3'(bw_ref), 3'b101,
                12'(fw_mvx), 12'(fw_mvy), 12'(bw_mvx), 12'(bw_mvy)};
    endfunction

    // Expected jobs
    function automatic job_t make_job(input bit stream, input int luma, input int chroma,
                                      input int x0, input int y0, input bit w16, input bit h16,
                                      input int mvx, input int mvy, input int pass,
                                      input bit flat, input bit error, input bit last);
        return {stream, 20'(luma), 20'(chroma), 11'(x0), 10'(y0), w16, h16, 12'(mvx), 12'(mvy),
                2'(pass), flat, error, last};
    endfunction

    logic [24:0] stream_picture [2];

    task automatic expect_job(input job_t expected, input string what);
        job_t got;
        logic [24:0] picture;
        int waits;
        waits = 0;
        while (received.size() == 0 && waits < 3000) begin
            @(negedge clk);
            waits++;
        end
        if (received.size() == 0) begin
            check(1'b0, {what, ": no job"});
            return;
        end
        got = received.pop_front();
        picture = received_picture.pop_front();
        if (expected.flat) begin
            got.luma = expected.luma;
            got.chroma = expected.chroma;
        end
        check(got == expected, $sformatf("%s: job %h, expected %h", what, got, expected));
        check(picture == stream_picture[expected.stream],
              $sformatf("%s: picture parameters %h, expected %h", what, picture,
                        stream_picture[expected.stream]));
    endtask

    task automatic expect_no_job(input string what);
        repeat (40) @(negedge clk);
        check(received.size() == 0, $sformatf("%s: %0d unexpected jobs", what, received.size()));
        received.delete();
        received_picture.delete();
    endtask

    // Reference of the symmetric vector, used to confirm the hand-worked values
    function automatic int offset(input bit current, input bit reference);
        if (current == reference) begin
            return 0;
        end
        return current ? -2 : 2;
    endfunction

    function automatic int floor_shift9(input longint value);
        return int'(value >>> 9);
    endfunction

    function automatic int clip12(input int value);
        return (value > 2047) ? 2047 : ((value < -2048) ? -2048 : value);
    endfunction

    // List table contents
    function automatic logic [63:0] table_word(input int addr);
        return u_vector.u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[addr];
    endfunction

    function automatic logic [63:0] entry_word(input int luma, input int chroma, input bit parity,
                                               input int distance, input int scale);
        return {20'(luma), 20'(chroma), parity, 7'(distance), 16'(scale)};
    endfunction

    // Register offsets
    localparam logic [11:0] ID          = 12'h000;
    localparam logic [11:0] STATUS      = 12'h004;
    localparam logic [11:0] IRQ_ENABLE  = 12'h008;
    localparam logic [11:0] IRQ_STATUS  = 12'h00C;
    localparam logic [11:0] COMMIT      = 12'h010;
    localparam logic [11:0] CMD_ERRORS  = 12'h014;
    localparam logic [11:0] STRAY_BEATS = 12'h018;
    localparam logic [11:0] AXI_ERRORS  = 12'h01C;
    localparam logic [11:0] PIC_FIELD   = 12'h040;
    localparam logic [11:0] PIC_SIZE    = 12'h044;

    function automatic logic [11:0] ref_luma(input int slot);
        return 12'h080 + 12'(16 * slot);
    endfunction

    function automatic logic [11:0] ref_chroma(input int slot);
        return 12'h084 + 12'(16 * slot);
    endfunction

    function automatic logic [11:0] ref_field(input int slot);
        return 12'h088 + 12'(16 * slot);
    endfunction

    task automatic write_picture(input int cur, input bit parity, input bit b_field, input int valid,
                                 input int stride, input int width_mb, input int height_mb);
        ahb_write(PIC_FIELD, {8'd0, 8'(valid), 6'd0, b_field, parity, 8'(cur)});
        ahb_write(PIC_SIZE, {2'd0, 6'(height_mb), 1'b0, 7'(width_mb), 4'd0, 12'(stride)});
    endtask

    task automatic write_reference(input int slot, input int d, input bit parity,
                                   input int luma, input int chroma);
        ahb_write(ref_luma(slot), 32'(luma));
        ahb_write(ref_chroma(slot), 32'(chroma));
        ahb_write(ref_field(slot), {23'd0, parity, 8'(d)});
    endtask

    task automatic wait_started(input int stream, input int count_before, output bit ok);
        int waits;
        waits = 0;
        while (start_done_count[stream] == count_before && waits < 20000) begin
            @(negedge clk);
            waits++;
        end
        ok = (start_done_count[stream] != count_before);
    endtask

    int start_done_count [2];

    always @(posedge clk) begin
        if (start_done) begin
            start_done_count[start_stream] <= start_done_count[start_stream] + 1;
        end
    end

    // Serial divider on its own, over every forward distance
    logic divider_start;
    logic [6:0] divider_divisor;
    logic divider_done;
    logic [9:0] divider_quotient;

    fmc_div_serial #(.DIVIDEND_WIDTH(10), .DIVISOR_WIDTH(7)) u_divider_check (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .scan_en  (1'b0),
        .start    (divider_start),
        .dividend (10'd512),
        .divisor  (divider_divisor),
        .done     (divider_done),
        .quotient (divider_quotient)
    );

    task automatic divider_sweep();
        int steps;
        for (int divisor = 1; divisor < 128; divisor++) begin
            @(negedge clk);
            divider_start = 1'b1;
            divider_divisor = 7'(divisor);
            @(negedge clk);
            divider_start = 1'b0;
            divider_divisor = 7'd0;
            steps = 1;
            while (!divider_done && steps < 20) begin
                @(negedge clk);
                steps++;
            end
            check(steps == 11, $sformatf("divider done %0d cycles after start", steps));
            check(divider_quotient == 10'(512 / divisor),
                  $sformatf("512 / %0d gave %0d", divisor, divider_quotient));
        end
    endtask

    // Counter preset for the carry and saturation cases. It sets the split
    // counter's registers as counting up to the value would have left them.
    task automatic preset_counter(input int index, input logic [31:0] preset);
        logic [15:0] high_plus;
        logic high_full;
        high_plus = preset[31:16] + 16'd1;
        high_full = &preset[31:16];
        @(negedge clk);
        case (index)
            0: begin
                force u_desc_regs.g_counter[0].low_q = preset[15:0];
                force u_desc_regs.g_counter[0].high_q = preset[31:16];
                force u_desc_regs.g_counter[0].high_plus_q = high_plus;
                force u_desc_regs.g_counter[0].high_full_q = high_full;
                @(negedge clk);
                release u_desc_regs.g_counter[0].low_q;
                release u_desc_regs.g_counter[0].high_q;
                release u_desc_regs.g_counter[0].high_plus_q;
                release u_desc_regs.g_counter[0].high_full_q;
            end
            1: begin
                force u_desc_regs.g_counter[1].low_q = preset[15:0];
                force u_desc_regs.g_counter[1].high_q = preset[31:16];
                force u_desc_regs.g_counter[1].high_plus_q = high_plus;
                force u_desc_regs.g_counter[1].high_full_q = high_full;
                @(negedge clk);
                release u_desc_regs.g_counter[1].low_q;
                release u_desc_regs.g_counter[1].high_q;
                release u_desc_regs.g_counter[1].high_plus_q;
                release u_desc_regs.g_counter[1].high_full_q;
            end
            default: begin
                force u_desc_regs.g_counter[2].low_q = preset[15:0];
                force u_desc_regs.g_counter[2].high_q = preset[31:16];
                force u_desc_regs.g_counter[2].high_plus_q = high_plus;
                force u_desc_regs.g_counter[2].high_full_q = high_full;
                @(negedge clk);
                release u_desc_regs.g_counter[2].low_q;
                release u_desc_regs.g_counter[2].high_q;
                release u_desc_regs.g_counter[2].high_plus_q;
                release u_desc_regs.g_counter[2].high_full_q;
            end
        endcase
    endtask

    // Lower halves alone, so the upper halves keep what counting left in
    // them
    task automatic preset_lower(input logic [15:0] stray_low, input logic [15:0] axi_low);
        @(negedge clk);
        force u_desc_regs.g_counter[1].low_q = stray_low;
        force u_desc_regs.g_counter[2].low_q = axi_low;
        @(negedge clk);
        release u_desc_regs.g_counter[1].low_q;
        release u_desc_regs.g_counter[2].low_q;
    endtask

    task automatic pulse_counters(input int cycles);
        @(negedge clk);
        stray_pulse = 1'b1;
        axi_error_pulse = 1'b1;
        repeat (cycles) @(negedge clk);
        stray_pulse = 1'b0;
        axi_error_pulse = 1'b0;
    endtask

    // Main sequence
    logic [31:0] value;
    bit error;
    bit ok;
    int done_before;
    int start_cycle;
    int inv_cycle;
    int expected_errors;
    logic [31:0] error_base;

    // Picture A of stream 0, the hand-worked B field
    int a_d      [8] = '{7, 9, 12, 11, 3, 13, 9, 10};
    bit a_parity [8] = '{1, 1, 0, 1, 1, 1, 0, 0};

    function automatic int a_luma(input int slot);
        return 32'h10000 + 32'h111 * slot;
    endfunction

    function automatic int a_chroma(input int slot);
        return 32'h20000 + 32'h111 * slot;
    endfunction

    initial begin
        errors = 0;
        checks = 0;
        cycle = 0;
        rst_n = 1'b0;
        hresetn = 1'b0;
        ahb_hsel = 1'b0;
        ahb_haddr = 12'd0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
        ahb_hwdata = 32'd0;
        cmd_valid = 1'b0;
        cmd_data = 64'd0;
        stray_pulse = 1'b0;
        axi_error_pulse = 1'b0;
        divider_start = 1'b0;
        divider_divisor = 7'd0;
        sink_busy_random = 1'b1;
        idle_random = 1'b1;
        pipe_idle_hold = 1'b0;
        inv_delay = 0;
        start_done_count[0] = 0;
        start_done_count[1] = 0;
        stream_picture[0] = 25'd0;
        stream_picture[1] = 25'd0;

        repeat (5) @(posedge clk);
        check(cmd_ready == 1'b0, "cmd_ready high in reset");
        rst_n = 1'b1;
        @(posedge hclk);
        #100;
        hresetn = 1'b1;
        repeat (10) @(posedge clk);

        $display("test: serial divider");
        divider_sweep();

        // Identification, status and access errors
        $display("test: registers");
        ahb_expect(ID, 32'h4B4D_0100, "ID");
        ahb_expect(STATUS, 32'h0000_0008, "STATUS after reset");
        ahb_access(1'b0, ID, 32'd0, 3'd1, 1'b0, value, error);
        check(error, "halfword read not rejected");
        ahb_access(1'b1, 12'h042, 32'd1, 3'd2, 1'b0, value, error);
        check(error, "unaligned write not rejected");
        ahb_expect(12'h020, 32'd0, "unlisted address");
        ahb_write(IRQ_ENABLE, 32'h0000_000F);
        ahb_expect(IRQ_ENABLE, 32'h0000_000F, "IRQ_ENABLE");

        // Staging set of picture A, read back
        $display("test: picture A of stream 0");
        write_picture(10, 1'b0, 1'b1, 8'hFF, 120, 8, 4);
        for (int slot = 0; slot < 8; slot++) begin
            write_reference(slot, a_d[slot], a_parity[slot], a_luma(slot), a_chroma(slot));
        end
        ahb_expect(PIC_FIELD, 32'h00FF_020A, "PIC_FIELD");
        ahb_expect(PIC_SIZE, 32'h0408_0078, "PIC_SIZE");
        ahb_expect(ref_luma(5), 32'h0001_0555, "REF_LUMA[5]");
        ahb_expect(ref_field(3), 32'h0000_010B, "REF_FIELD[3]");

        // A start waits for its commit
        pipe_idle_hold = 1'b1;
        idle_random = 1'b0;
        send(word_start(1'b0));
        start_cycle = cycle;
        repeat (60) @(negedge clk);
        check(start_req == 1'b1 && start_done_count[0] == 0, "start went ahead without a commit");
        check(cmd_ready == 1'b0, "cmd_ready high while start_req is high");
        ahb_expect(STATUS, 32'h0000_0008, "STATUS before commit");
        ahb_write(COMMIT, 32'd0);

        // Build time from the commit reaching the core to inv_req
        @(posedge set_full[0]);
        start_cycle = cycle;
        @(posedge inv_req);
        inv_cycle = cycle;
        $display("list build, 7 entries with 3 divisions: %0d cycles", inv_cycle - start_cycle);
        check(inv_cycle - start_cycle == 18 + 7 + 12 * 3,
              $sformatf("build took %0d cycles", inv_cycle - start_cycle));
        wait_started(0, 0, ok);
        check(ok, "picture A never started");
        stream_picture[0] = {12'd120, 7'd8, 6'd4};
        ahb_expect(STATUS, 32'h0000_0018, "STATUS after start A");
        check(ahb_irq == 1'b1, "commit_taken did not raise ahb_irq");
        ahb_expect(IRQ_STATUS, 32'h0000_0008, "IRQ_STATUS after start A");
        ahb_write(IRQ_STATUS, 32'h0000_0008);
        ahb_expect(IRQ_STATUS, 32'h0000_0000, "IRQ_STATUS after W1C");
        repeat (8) @(posedge hclk);
        check(ahb_irq == 1'b0, "ahb_irq still high after W1C");

        // Lists of picture A in bank 1
        check(cur_bank[0] == 1'b1, "bank of stream 0 not swapped");
        check(cur_fw_len[3:0] == 4'd4 && cur_bw_len[3:0] == 4'd3, "list lengths of picture A");
        check(table_word(16) == entry_word(a_luma(1), a_chroma(1), 1, 1, 512), "forward entry 0");
        check(table_word(17) == entry_word(a_luma(6), a_chroma(6), 0, 1, 1024), "forward entry 1");
        check(table_word(18) == entry_word(a_luma(0), a_chroma(0), 1, 3, 510), "forward entry 2");
        check(table_word(19) == entry_word(a_luma(4), a_chroma(4), 1, 7, 0), "forward entry 3");
        check(table_word(24) == entry_word(a_luma(3), a_chroma(3), 1, 1, 0), "backward entry 0");
        check(table_word(25) == entry_word(a_luma(2), a_chroma(2), 0, 2, 0), "backward entry 1");
        check(table_word(26) == entry_word(a_luma(5), a_chroma(5), 1, 3, 0), "backward entry 2");

        // Hand-worked symmetric vectors agree with the formula
        check(-floor_shift9(37 * 510 + 256) == -37, "reference bx");
        check(-floor_shift9((-21 + offset(0, 1)) * 510 + 256) - offset(0, 1) == 17, "reference by");
        check(clip12(-floor_shift9(-2048 * 1024 + 256)) == 2047, "reference saturation");

        // Macroblocks of picture A
        $display("test: jobs and vectors");
        idle_random = 1'b1;
        pipe_idle_hold = 1'b0;
        send(word_header(0, 0, 2, 1));
        send(word_vector(0, 0, 2, 2, 7, 37, -21, 99, 99));
        expect_job(make_job(0, a_luma(0), a_chroma(0), 32, 16, 1, 1, 37, -21, 1, 0, 0, 0), "MB1 forward");
        expect_job(make_job(0, a_luma(5), a_chroma(5), 32, 16, 1, 1, -37, 17, 2, 0, 0, 1), "MB1 backward");

        send(word_header(0, 3, 7, 3));
        send(word_vector(0, 0, 0, 3, 0, 100, -100, 0, 0));
        send(word_vector(0, 1, 1, 0, 1, 0, 0, -3, 4));
        send(word_vector(0, 2, 3, 0, 2, 1, 2, 3, 4));
        send(word_vector(0, 3, 2, 1, 0, -2048, 2047, 0, 0));
        expect_job(make_job(0, a_luma(4), a_chroma(4), 112, 48, 0, 0, 100, -100, 0, 0, 0, 0), "MB2 p0");
        expect_job(make_job(0, a_luma(2), a_chroma(2), 120, 48, 0, 0, -3, 4, 0, 0, 0, 0), "MB2 p1");
        expect_job(make_job(0, a_luma(1), a_chroma(1), 112, 56, 0, 0, 1, 2, 1, 0, 0, 0), "MB2 p2 forward");
        expect_job(make_job(0, a_luma(5), a_chroma(5), 112, 56, 0, 0, 3, 4, 2, 0, 0, 0), "MB2 p2 backward");
        expect_job(make_job(0, a_luma(6), a_chroma(6), 120, 56, 0, 0, -2048, 2047, 1, 0, 0, 0), "MB2 p3 forward");
        expect_job(make_job(0, a_luma(2), a_chroma(2), 120, 56, 0, 0, 2047, -2048, 2, 0, 0, 1), "MB2 p3 backward");

        // Checks and error substitution
        $display("test: command checks");
        ahb_expect(CMD_ERRORS, 32'd0, "CMD_ERRORS before checks");
        error_base = 32'h0000_FFF7;
        preset_counter(0, error_base);
        send(word_header(0, 1, 0, 0));
        send(word_vector(0, 0, 0, 0, 0, 5, 5, 0, 0));
        send(word_vector(0, 0, 0, 1, 0, 9, 9, 0, 0));
        expect_job(make_job(0, a_luma(1), a_chroma(1), 0, 0, 1, 0, 5, 5, 0, 0, 1, 0), "MB3 p0");
        expect_job(make_job(0, a_luma(1), a_chroma(1), 0, 8, 1, 0, 0, 0, 0, 0, 1, 1), "MB3 p1 substituted");

        send(word_header(0, 2, 1, 0));
        send(word_vector(0, 0, 2, 0, 0, -5, 6, 0, 0));
        send(word_header(0, 0, 8, 0));
        send(word_vector(0, 0, 0, 0, 0, 7, 7, 0, 0));
        expect_job(make_job(0, a_luma(1), a_chroma(1), 16, 0, 0, 1, -5, 6, 1, 0, 1, 0), "MB4 p0 forward");
        expect_job(make_job(0, a_luma(3), a_chroma(3), 16, 0, 0, 1, 5, -10, 2, 0, 1, 0), "MB4 p0 backward");
        expect_job(make_job(0, a_luma(1), a_chroma(1), 24, 0, 0, 1, 0, 0, 0, 0, 1, 1), "MB4 p1 missing");
        expect_job(make_job(0, a_luma(1), a_chroma(1), 128, 0, 1, 1, 7, 7, 0, 0, 1, 1), "MB5 header error");

        send(word_vector(0, 0, 0, 0, 0, 1, 1, 0, 0));
        send({2'b11, 62'h1234});
        expect_no_job("dropped words");

        send(word_header(0, 0, 0, 1));
        send(word_vector(1, 0, 0, 0, 0, 3, 3, 0, 0));
        expect_job(make_job(0, a_luma(1), a_chroma(1), 0, 16, 1, 1, 0, 0, 0, 0, 1, 1), "MB6 wrong stream");
        send(word_header(0, 0, 1, 1));
        send(word_vector(0, 0, 2, 3, 0, 3, 3, 0, 0));
        expect_job(make_job(0, a_luma(1), a_chroma(1), 16, 16, 1, 1, 0, 0, 0, 0, 1, 1), "MB7 no backward partner");
        send(word_header(0, 3, 3, 2));
        send(word_vector(0, 0, 0, 0, 0, 1, 1, 0, 0));
        send(word_header(0, 0, 4, 2));
        send(word_vector(0, 0, 0, 1, 0, 2, 2, 0, 0));
        expect_job(make_job(0, a_luma(1), a_chroma(1), 48, 32, 0, 0, 1, 1, 0, 0, 1, 0), "MB8 p0");
        expect_job(make_job(0, a_luma(1), a_chroma(1), 56, 32, 0, 0, 0, 0, 0, 0, 1, 0), "MB8 p1 missing");
        expect_job(make_job(0, a_luma(1), a_chroma(1), 48, 40, 0, 0, 0, 0, 0, 0, 1, 0), "MB8 p2 missing");
        expect_job(make_job(0, a_luma(1), a_chroma(1), 56, 40, 0, 0, 0, 0, 0, 0, 1, 1), "MB8 p3 missing");
        expect_job(make_job(0, a_luma(6), a_chroma(6), 64, 32, 1, 1, 2, 2, 0, 0, 0, 1), "MB9 after MB8");
        expected_errors = 10;
        ahb_expect(CMD_ERRORS, error_base + 32'(expected_errors), "CMD_ERRORS after checks");
        ahb_expect(IRQ_STATUS, 32'h0000_0001, "cmd_error interrupt");
        ahb_write(IRQ_STATUS, 32'h0000_0001);

        // Stream 1 before its first picture: every sample flat
        send(word_header(1, 0, 0, 0));
        send(word_vector(1, 0, 0, 0, 0, 3, 3, 0, 0));
        expect_job(make_job(1, 0, 0, 0, 0, 1, 1, 0, 0, 0, 1, 1, 1), "stream 1 flat");
        expected_errors += 2;
        ahb_expect(CMD_ERRORS, error_base + 32'(expected_errors), "CMD_ERRORS after flat");

        // Counters and their interrupts
        @(negedge clk);
        stray_pulse = 1'b1;
        @(negedge clk);
        stray_pulse = 1'b0;
        axi_error_pulse = 1'b1;
        @(negedge clk);
        @(negedge clk);
        axi_error_pulse = 1'b0;
        ahb_expect(STRAY_BEATS, 32'd1, "STRAY_BEATS");
        ahb_expect(AXI_ERRORS, 32'd2, "AXI_ERRORS");
        ahb_expect(IRQ_STATUS, 32'h0000_0007, "counter interrupts");
        ahb_write(IRQ_STATUS, 32'h0000_000F);

        // Carry into the upper half, and saturation
        preset_counter(1, 32'h0000_FFFF);
        preset_counter(2, 32'h0001_FFFE);
        pulse_counters(2);
        ahb_expect(STRAY_BEATS, 32'h0001_0001, "STRAY_BEATS carry");
        ahb_expect(AXI_ERRORS, 32'h0002_0000, "AXI_ERRORS carry");
        preset_lower(16'hFFFF, 16'hFFFF);
        pulse_counters(1);
        ahb_expect(STRAY_BEATS, 32'h0002_0000, "STRAY_BEATS second carry");
        ahb_expect(AXI_ERRORS, 32'h0003_0000, "AXI_ERRORS second carry");
        preset_counter(1, 32'hFFFE_FFFE);
        preset_counter(2, 32'hFFFE_FFFF);
        pulse_counters(2);
        ahb_expect(STRAY_BEATS, 32'hFFFF_0000, "STRAY_BEATS carry to the top");
        ahb_expect(AXI_ERRORS, 32'hFFFF_0001, "AXI_ERRORS carry to the top");
        preset_lower(16'hFFFE, 16'hFFFF);
        pulse_counters(3);
        ahb_expect(STRAY_BEATS, 32'hFFFF_FFFF, "STRAY_BEATS saturated");
        ahb_expect(AXI_ERRORS, 32'hFFFF_FFFF, "AXI_ERRORS saturated");
        ahb_write(IRQ_STATUS, 32'h0000_0006);

        // Stream 1, P field: forward list only, mode checks
        $display("test: picture of stream 1, P field");
        write_picture(5, 1'b1, 1'b0, 8'h0F, 64, 4, 2);
        write_reference(0, 4, 0, 32'h30000, 32'h40000);
        write_reference(1, 3, 1, 32'h30101, 32'h40101);
        write_reference(2, 6, 0, 32'h30202, 32'h40202);
        write_reference(3, 133, 0, 32'h30303, 32'h40303);
        ahb_write(COMMIT, 32'd1);
        done_before = start_done_count[1];
        send(word_start(1'b1));
        wait_started(1, done_before, ok);
        check(ok, "stream 1 picture never started");
        stream_picture[1] = {12'd64, 7'd4, 6'd2};
        check(cur_fw_len[7:4] == 4'd2 && cur_bw_len[7:4] == 4'd0, "list lengths of stream 1");
        check(table_word(48) == entry_word(32'h30000, 32'h40000, 0, 1, 0), "stream 1 forward entry 0");
        check(table_word(49) == entry_word(32'h30101, 32'h40101, 1, 2, 0), "stream 1 forward entry 1");
        send(word_header(1, 0, 1, 1));
        send(word_vector(1, 0, 1, 0, 0, 0, 0, 4, 4));
        expect_job(make_job(1, 32'h30000, 32'h40000, 16, 16, 1, 1, 0, 0, 0, 0, 1, 1), "P field backward mode");
        send(word_header(1, 0, 3, 1));
        send(word_vector(1, 0, 0, 1, 0, -8, 12, 0, 0));
        expect_job(make_job(1, 32'h30101, 32'h40101, 48, 16, 1, 1, -8, 12, 0, 0, 0, 1), "P field forward");
        expected_errors += 1;

        // Commit order: picture B committed, picture C pending behind it
        $display("test: commit and start order");
        write_picture(20, 1'b1, 1'b1, 8'h03, 100, 6, 3);
        write_reference(0, 21, 0, 32'h50000, 32'h60000);
        write_reference(1, 23, 1, 32'h50101, 32'h60101);
        ahb_write(COMMIT, 32'd0);
        ahb_expect(STATUS, 32'h0000_0039, "STATUS with B committed");
        write_picture(40, 1'b0, 1'b0, 8'h01, 100, 6, 3);
        write_reference(0, 39, 1, 32'h70000, 32'h78000);
        ahb_write(COMMIT, 32'd0);
        ahb_expect(STATUS, 32'h0000_003D, "STATUS with C pending");

        // Interrupt writes behind the pending commit go in at once, more of
        // them than the FIFO holds
        ahb_expect(IRQ_STATUS, 32'h0000_0009, "IRQ_STATUS with C pending");
        check(ahb_irq == 1'b1, "ahb_irq low with C pending");
        ahb_write(IRQ_STATUS, 32'h0000_000F);
        check(last_waits == 0, "W1C behind a pending commit waited");
        repeat (12) @(negedge hclk);
        check(ahb_irq == 1'b0, "ahb_irq still high after W1C behind a pending commit");
        for (int index = 0; index < 10; index++) begin
            ahb_write(IRQ_ENABLE, 32'(index));
            check(last_waits == 0, "IRQ_ENABLE write behind a pending commit waited");
        end
        ahb_expect(IRQ_ENABLE, 32'h0000_0009, "last IRQ_ENABLE write behind a pending commit");
        ahb_expect(IRQ_STATUS, 32'h0000_0000, "IRQ_STATUS after W1C behind a pending commit");
        ahb_write(IRQ_ENABLE, 32'h0000_000F);
        ahb_expect(STATUS, 32'h0000_003D, "STATUS after interrupt writes behind a pending commit");

        // A staging write behind the pending commit goes into C
        ahb_write(PIC_SIZE, {2'd0, 6'd5, 1'b0, 7'd7, 4'd0, 12'd200});
        ahb_expect(PIC_SIZE, 32'h0507_00C8, "staging write behind a pending commit");

        // A second COMMIT waits in the FIFO, with the writes behind it, until
        // the start of B has freed the set for C. The FIFO then fills, and
        // the ninth word waits for the start too.
        ahb_read(ref_field(7), value);
        ahb_write(COMMIT, 32'd0);
        ahb_write(ref_field(7), 32'h0000_0155);
        ahb_expect(STATUS, 32'h0000_0035, "STATUS with a second COMMIT waiting");
        ahb_expect(ref_field(7), value, "write behind a waiting COMMIT");
        fork
            begin
                for (int index = 0; index < 7; index++) begin
                    ahb_write(IRQ_ENABLE, 32'(index));
                end
                check(last_waits > 0, "ninth word behind a waiting COMMIT without wait states");
            end
            begin
                repeat (200) @(negedge clk);
                check(start_done_count[0] == 1, "picture B started early");
                done_before = start_done_count[0];
                send(word_start(1'b0));
                wait_started(0, done_before, ok);
                check(ok, "picture B never started");
            end
        join
        stream_picture[0] = {12'd100, 7'd6, 6'd3};
        ahb_expect(ref_field(7), 32'h0000_0155, "write behind the second COMMIT after the start");
        ahb_expect(IRQ_ENABLE, 32'h0000_0006, "last write to the full FIFO");
        ahb_write(IRQ_ENABLE, 32'h0000_000F);
        ahb_expect(STATUS, 32'h0000_003D, "STATUS with C committed and the second commit pending");

        // Picture B: no forward list, so an error partition uses backward entry 0
        check(cur_bank[0] == 1'b0, "bank of stream 0 not swapped back");
        check(table_word(8) == entry_word(32'h50000, 32'h60000, 0, 1, 0), "picture B backward entry 0");
        check(table_word(9) == entry_word(32'h50101, 32'h60101, 1, 3, 0), "picture B backward entry 1");
        send(word_header(0, 0, 0, 0));
        send(word_vector(0, 0, 0, 0, 0, 1, 1, 0, 0));
        expect_job(make_job(0, 32'h50000, 32'h60000, 0, 0, 1, 1, 0, 0, 0, 0, 1, 1), "backward substitution");
        send(word_header(0, 0, 5, 2));
        send(word_vector(0, 0, 1, 0, 1, 0, 0, -1, -2));
        expect_job(make_job(0, 32'h50101, 32'h60101, 80, 32, 1, 1, -1, -2, 0, 0, 0, 1), "picture B backward");
        expected_errors += 1;
        ahb_expect(CMD_ERRORS, error_base + 32'(expected_errors), "CMD_ERRORS before resets");

        // hresetn alone with a COMMIT and three words waiting in the FIFO
        $display("test: hresetn alone");
        write_picture(60, 1'b1, 1'b1, 8'h01, 100, 6, 3);
        ahb_write(COMMIT, 32'd0);
        ahb_write(ref_luma(0), 32'hA_AAAA);
        ahb_write(ref_luma(1), 32'hB_BBBB);
        ahb_write(PIC_FIELD, 32'h0000_0077);
        ahb_expect(STATUS, 32'h0000_0035, "STATUS with words held");
        @(posedge hclk);
        #100;
        hresetn = 1'b0;
        repeat (3) @(posedge hclk);
        #100;
        hresetn = 1'b1;
        ahb_access(1'b1, IRQ_ENABLE, 32'h0000_0005, 3'd2, 1'b1, value, error);
        check(!error, "write in the first cycle after hresetn got ERROR");
        $display("write after hresetn: %0d wait states", last_waits);
        ahb_expect(STATUS, 32'h0000_003D, "core state kept over hresetn");
        done_before = start_done_count[0];
        send(word_start(1'b0));
        wait_started(0, done_before, ok);
        check(ok, "picture C never started");

        // Picture C with the size written while its commit was pending
        check(cur_stride[11:0] == 12'd200 && cur_width_mb[6:0] == 7'd7 && cur_height_mb[5:0] == 6'd5,
              "picture C size");
        check(cur_type[0] == 1'b0 && cur_parity[0] == 1'b0 && cur_fw_len[3:0] == 4'd1 && cur_bw_len[3:0] == 4'd0,
              "picture C field and list lengths");
        check(table_word({cur_bank[0], 4'd0}) == entry_word(32'h70000, 32'h78000, 1, 1, 0),
              "picture C forward entry 0");
        ahb_expect(IRQ_ENABLE, 32'h0000_0005, "write after hresetn read back");
        ahb_expect(ref_luma(0), 32'h0007_0000, "write lost in hresetn");
        ahb_expect(ref_luma(1), 32'h0005_0101, "write lost in hresetn");
        ahb_expect(PIC_FIELD, 32'h0001_033C, "write lost in hresetn");
        ahb_expect(CMD_ERRORS, error_base + 32'(expected_errors), "CMD_ERRORS kept over hresetn");
        check(cur_started == 2'b11, "lists lost in hresetn");

        // A one-cycle hresetn pulse while a read is waiting
        fork
            begin
                ahb_access(1'b0, STATUS, 32'd0, 3'd2, 1'b0, value, error);
            end
            begin
                repeat (2) @(posedge hclk);
                #100;
                hresetn = 1'b0;
                @(posedge hclk);
                #100;
                hresetn = 1'b1;
            end
        join
        ahb_write(IRQ_ENABLE, 32'h0000_0009);
        ahb_expect(IRQ_ENABLE, 32'h0000_0009, "access after a short hresetn");

        // CMD_ERRORS saturation, by two dropped words
        preset_counter(0, 32'hFFFF_FFFE);
        send(word_vector(0, 0, 0, 0, 0, 1, 1, 0, 0));
        send(word_vector(0, 0, 0, 0, 0, 1, 1, 0, 0));
        expect_no_job("dropped words at saturation");
        ahb_expect(CMD_ERRORS, 32'hFFFF_FFFF, "CMD_ERRORS saturated");

        // rst_n alone, in mid-traffic
        $display("test: rst_n alone");
        sink_busy_random = 1'b0;
        fork
            begin
                for (int index = 0; index < 6; index++) begin
                    send(word_header(0, 0, index, 0));
                    send(word_vector(0, 0, 0, 0, 0, index, index, 0, 0));
                end
            end
            begin
                for (int index = 0; index < 4; index++) begin
                    ahb_write(ref_luma(index), 32'(index));
                end
            end
            begin
                repeat (30) @(negedge clk);
                rst_n = 1'b0;
            end
        join_any
        wait (rst_n == 1'b0);
        disable fork;
        cmd_valid = 1'b0;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        repeat (6) @(posedge hclk);
        ahb_access(1'b0, ID, 32'd0, 3'd2, 1'b0, value, error);
        check(error && last_waits == 1, "read during core reset not answered at once with ERROR");
        ahb_access(1'b1, IRQ_ENABLE, 32'h3, 3'd2, 1'b0, value, error);
        check(error && last_waits == 1, "write during core reset not answered at once with ERROR");
        for (int index = 0; index < 10; index++) begin
            @(negedge clk);
            check(cmd_ready == 1'b0, "cmd_ready high during core reset");
        end
        @(posedge hclk);
        #100;
        rst_n = 1'b1;
        ahb_access(1'b1, IRQ_ENABLE, 32'h0000_0006, 3'd2, 1'b1, value, error);
        check(error, "write in the first cycle after rst_n was served before the core left reset");
        for (int tries = 0; tries < 20 && error; tries++) begin
            ahb_access(1'b1, IRQ_ENABLE, 32'h0000_0006, 3'd2, 1'b0, value, error);
        end
        check(!error, "write after rst_n never served");
        received.delete();
        received_picture.delete();
        ahb_expect(IRQ_ENABLE, 32'h0000_0006, "write after rst_n read back");
        ahb_expect(STATUS, 32'h0000_0008, "STATUS after core reset");
        ahb_expect(CMD_ERRORS, 32'd0, "CMD_ERRORS after core reset");
        ahb_expect(PIC_FIELD, 32'd0, "staging after core reset");

        // First command after the core reset: no picture, so flat
        @(negedge clk);
        while (!cmd_ready) begin
            @(negedge clk);
        end
        cmd_valid = 1'b1;
        cmd_data = word_header(0, 0, 0, 0);
        @(negedge clk);
        cmd_valid = 1'b0;
        send(word_vector(0, 0, 0, 0, 0, 1, 1, 0, 0));
        stream_picture[0] = 25'd0;
        stream_picture[1] = 25'd0;
        expect_job(make_job(0, 0, 0, 0, 0, 1, 1, 0, 0, 0, 1, 1, 1), "first command after rst_n");
        ahb_expect(CMD_ERRORS, 32'd2, "CMD_ERRORS after first command");

        repeat (20) @(negedge clk);
        check(received.size() == 0, "jobs left over");
        $display("%0d checks, %0d failed", checks, errors);
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL");
        end
        $finish;
    end

endmodule
