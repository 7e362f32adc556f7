// Korat-MC field motion compensator. Commands enter on the west edge, the
// reference cache fetches over AXI4 on the north edge, the prediction leaves
// on the east edge, and descriptors arrive over AHB-Lite on the south edge.
// The top only wires the units and holds the hit latency assertion.
module avs_fmc #(
    parameter int LANES = 6
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hclk,
    input  logic        hresetn,

    input  logic        cmd_valid,
    output logic        cmd_ready,
    input  logic [63:0] cmd_data,

    output logic        pred_valid,
    input  logic        pred_ready,
    output logic [63:0] pred_data,
    output logic        pred_last,
    output logic        pred_stream,
    output logic        pred_error,

    output logic        m_axi_arvalid,
    input  logic        m_axi_arready,
    output logic [31:0] m_axi_araddr,
    output logic [2:0]  m_axi_arid,
    output logic [7:0]  m_axi_arlen,
    output logic [2:0]  m_axi_arsize,
    output logic [1:0]  m_axi_arburst,
    output logic [3:0]  m_axi_arcache,
    output logic [2:0]  m_axi_arprot,
    input  logic        m_axi_rvalid,
    output logic        m_axi_rready,
    input  logic [63:0] m_axi_rdata,
    input  logic [2:0]  m_axi_rid,
    input  logic [1:0]  m_axi_rresp,
    input  logic        m_axi_rlast,

    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [2:0]  ahb_hburst,
    input  logic [3:0]  ahb_hprot,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hresp,
    output logic        ahb_irq,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    logic core_rst_n;

    // Core reset
    fmc_reset_sync u_core_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (core_rst_n)
    );

    // Every clock gate is held open while the core is in reset, so that a
    // gated register bank sees clock edges during reset like any other.
    logic gate_open;

    assign gate_open = scan_en | ~core_rst_n;

    // Scan chains are stitched after placement; until then the outputs are tied.
    assign scan_out = 8'd0;

    // Register crossing
    logic        wr_push;
    logic [43:0] wr_word_h;
    logic        wr_full;
    logic        h_clear;
    logic        h_peer_rst;
    logic        h_rd_req;
    logic        h_rd_ack;
    logic [11:0] reg_rd_addr;
    logic [31:0] reg_rd_data;
    logic        irq_level;
    logic        wr_pop;
    logic [43:0] wr_word_c;
    logic        wr_empty;
    logic        c_clear;
    logic        c_rd_req;
    logic        c_rd_ack;

    fmc_ahb_regs u_ahb_regs (
        .hclk          (hclk),
        .hresetn       (hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_htrans    (ahb_htrans),
        .ahb_hburst    (ahb_hburst),
        .ahb_hprot     (ahb_hprot),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .ahb_irq       (ahb_irq),
        .wr_push       (wr_push),
        .wr_data       (wr_word_h),
        .wr_full       (wr_full),
        .x_clear       (h_clear),
        .x_peer_rst    (h_peer_rst),
        .rd_req        (h_rd_req),
        .rd_addr       (reg_rd_addr),
        .rd_ack        (h_rd_ack),
        .rd_data       (reg_rd_data),
        .irq_level     (irq_level),
        .scan_en       (scan_en)
    );

    fmc_async_fifo u_crossing (
        .hclk       (hclk),
        .hresetn    (hresetn),
        .w_push     (wr_push),
        .w_data     (wr_word_h),
        .w_full     (wr_full),
        .w_clear    (h_clear),
        .w_peer_rst (h_peer_rst),
        .w_rd_req   (h_rd_req),
        .w_rd_ack   (h_rd_ack),
        .clk        (clk),
        .rst_n      (core_rst_n),
        .r_pop      (wr_pop),
        .r_data     (wr_word_c),
        .r_empty    (wr_empty),
        .r_clear    (c_clear),
        .r_rd_req   (c_rd_req),
        .r_rd_ack   (c_rd_ack),
        .scan_en    (scan_en)
    );

    // Descriptor sets and status
    logic [1:0]   set_full;
    logic [95:0]  set_pic;
    logic [783:0] set_ref;
    logic [1:0]   set_release;
    logic [1:0]   cur_started;
    logic [2:0]   cmd_error_inc;
    logic         stray_pulse;
    logic         axi_error_pulse;

    fmc_desc_regs u_desc_regs (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (gate_open),
        .wr_empty        (wr_empty),
        .wr_data         (wr_word_c),
        .wr_pop          (wr_pop),
        .x_clear         (c_clear),
        .rd_req          (c_rd_req),
        .rd_addr         (reg_rd_addr),
        .rd_ack          (c_rd_ack),
        .rd_data         (reg_rd_data),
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

    // Command input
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
    logic        cmd_idle;
    logic [1:0]  cur_bank;
    logic [1:0]  cur_type;
    logic [1:0]  cur_parity;
    logic [7:0]  cur_fw_len;
    logic [7:0]  cur_bw_len;
    logic [23:0] cur_stride;
    logic [13:0] cur_width_mb;
    logic [11:0] cur_height_mb;

    fmc_cmd_in u_cmd_in (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (gate_open),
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

    // List builder
    logic        lt_wr_valid;
    logic        lt_wr_ready;
    logic [5:0]  lt_wr_addr;
    logic [63:0] lt_wr_data;
    logic        pipe_idle;
    logic        inv_req;
    logic        inv_done;

    fmc_list_build u_list_build (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (gate_open),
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

    // Vector unit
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

    fmc_vector u_vector (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (gate_open),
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

    // Fetch planner
    logic        lk_valid;
    logic        lk_ready;
    logic [31:4] lk_addr;
    logic        lk_word;
    logic        lk_flat;
    logic        pd_valid;
    logic        pd_ready;
    logic        pd_chroma;
    logic        pd_wide;
    logic        pd_tall;
    logic [2:0]  pd_offset;
    logic [4:0]  pd_left;
    logic [4:0]  pd_span;
    logic [2:0]  pd_slots;
    logic [2:0]  pd_first_slots;
    logic [2:0]  pd_fx;
    logic [2:0]  pd_fy;
    logic [1:0]  pd_pass;
    logic        pd_last;
    logic        pd_error;
    logic        pd_stream;
    logic        plan_idle;

    fmc_fetch_plan #(
        .LANES (LANES)
    ) u_fetch_plan (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (gate_open),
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
        .lk_valid        (lk_valid),
        .lk_ready        (lk_ready),
        .lk_addr         (lk_addr),
        .lk_word         (lk_word),
        .lk_flat         (lk_flat),
        .pd_valid        (pd_valid),
        .pd_ready        (pd_ready),
        .pd_chroma       (pd_chroma),
        .pd_wide         (pd_wide),
        .pd_tall         (pd_tall),
        .pd_offset       (pd_offset),
        .pd_left         (pd_left),
        .pd_span         (pd_span),
        .pd_slots        (pd_slots),
        .pd_first_slots  (pd_first_slots),
        .pd_fx           (pd_fx),
        .pd_fy           (pd_fy),
        .pd_pass         (pd_pass),
        .pd_last         (pd_last),
        .pd_error        (pd_error),
        .pd_stream       (pd_stream),
        .plan_idle       (plan_idle)
    );

    // Reference cache: tag probe and lookup queue
    logic        cache_idle;
    logic        miss_valid;
    logic        miss_ready;
    logic [31:4] miss_addr;
    logic [1:0]  miss_way;
    logic [7:0]  miss_set;
    logic [2:0]  miss_id;
    logic [7:0]  miss_busy;
    logic [63:0] miss_busy_set;
    logic [15:0] miss_busy_way;
    logic        fill_done;
    logic [2:0]  fill_id;
    logic        fill_req;
    logic [1:0]  fill_req_way;
    logic        fill_full;
    logic        fill_grant;
    logic        fill_wr_valid;
    logic [1:0]  fill_wr_way;
    logic [8:0]  fill_wr_addr;
    logic [63:0] fill_wr_data;
    logic        q_valid;
    logic [7:0]  q_set;
    logic [1:0]  q_way;
    logic        q_word;
    logic        q_wait;
    logic        q_flat;
    logic        q_pop;
    logic        pix_credit;
    logic        rd_issue;
    logic        rd_valid;
    logic [63:0] rd_data;

    fmc_cache_probe u_cache_probe (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (gate_open),
        .lk_valid      (lk_valid),
        .lk_ready      (lk_ready),
        .lk_addr       (lk_addr),
        .lk_word       (lk_word),
        .lk_flat       (lk_flat),
        .inv_req       (inv_req),
        .inv_done      (inv_done),
        .cache_idle    (cache_idle),
        .miss_valid    (miss_valid),
        .miss_ready    (miss_ready),
        .miss_addr     (miss_addr),
        .miss_way      (miss_way),
        .miss_set      (miss_set),
        .miss_id       (miss_id),
        .miss_busy     (miss_busy),
        .miss_busy_set (miss_busy_set),
        .miss_busy_way (miss_busy_way),
        .fill_done     (fill_done),
        .fill_id       (fill_id),
        .fill_wr_valid (fill_wr_valid),
        .fill_wr_way   (fill_wr_way),
        .fill_wr_set   (fill_wr_addr[8:1]),
        .q_valid       (q_valid),
        .q_set         (q_set),
        .q_way         (q_way),
        .q_word        (q_word),
        .q_wait        (q_wait),
        .q_flat        (q_flat),
        .q_pop         (q_pop)
    );

    // Miss registers and the AXI4 read master
    fmc_cache_miss u_cache_miss (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (gate_open),
        .miss_valid      (miss_valid),
        .miss_ready      (miss_ready),
        .miss_addr       (miss_addr),
        .miss_way        (miss_way),
        .miss_set        (miss_set),
        .miss_id         (miss_id),
        .miss_busy       (miss_busy),
        .miss_busy_set   (miss_busy_set),
        .miss_busy_way   (miss_busy_way),
        .m_axi_arvalid   (m_axi_arvalid),
        .m_axi_arready   (m_axi_arready),
        .m_axi_araddr    (m_axi_araddr),
        .m_axi_arid      (m_axi_arid),
        .m_axi_arlen     (m_axi_arlen),
        .m_axi_arsize    (m_axi_arsize),
        .m_axi_arburst   (m_axi_arburst),
        .m_axi_arcache   (m_axi_arcache),
        .m_axi_arprot    (m_axi_arprot),
        .m_axi_rvalid    (m_axi_rvalid),
        .m_axi_rready    (m_axi_rready),
        .m_axi_rdata     (m_axi_rdata),
        .m_axi_rid       (m_axi_rid),
        .m_axi_rresp     (m_axi_rresp),
        .m_axi_rlast     (m_axi_rlast),
        .fill_req        (fill_req),
        .fill_req_way    (fill_req_way),
        .fill_full       (fill_full),
        .fill_grant      (fill_grant),
        .fill_wr_valid   (fill_wr_valid),
        .fill_wr_way     (fill_wr_way),
        .fill_wr_addr    (fill_wr_addr),
        .fill_wr_data    (fill_wr_data),
        .fill_done       (fill_done),
        .fill_id         (fill_id),
        .stray_pulse     (stray_pulse),
        .axi_error_pulse (axi_error_pulse)
    );

    // Data array read (E1 to E3)
    fmc_cache_read u_cache_read (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (gate_open),
        .q_valid       (q_valid),
        .q_set         (q_set),
        .q_way         (q_way),
        .q_word        (q_word),
        .q_wait        (q_wait),
        .q_flat        (q_flat),
        .q_pop         (q_pop),
        .pix_credit    (pix_credit),
        .rd_issue      (rd_issue),
        .rd_valid      (rd_valid),
        .rd_data       (rd_data),
        .fill_req      (fill_req),
        .fill_req_way  (fill_req_way),
        .fill_full     (fill_full),
        .fill_grant    (fill_grant),
        .fill_wr_valid (fill_wr_valid),
        .fill_wr_way   (fill_wr_way),
        .fill_wr_addr  (fill_wr_addr),
        .fill_wr_data  (fill_wr_data)
    );

    // Row alignment shifter (E4)
    logic                   filt_valid;
    logic                   step_valid;
    logic [(LANES+4)*8-1:0] step_samples;
    logic [1:0]             step_index;
    logic                   step_chroma;
    logic                   step_wide;
    logic [2:0]             step_fx;
    logic [2:0]             step_fy;
    logic                   step_emit;
    logic                   step_end;
    logic [1:0]             step_pass;
    logic                   step_last;
    logic                   step_error;
    logic                   step_stream;

    fmc_align #(
        .LANES (LANES)
    ) u_align (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (gate_open),
        .pd_valid       (pd_valid),
        .pd_ready       (pd_ready),
        .pd_chroma      (pd_chroma),
        .pd_wide        (pd_wide),
        .pd_tall        (pd_tall),
        .pd_offset      (pd_offset),
        .pd_left        (pd_left),
        .pd_span        (pd_span),
        .pd_slots       (pd_slots),
        .pd_first_slots (pd_first_slots),
        .pd_fx          (pd_fx),
        .pd_fy          (pd_fy),
        .pd_pass        (pd_pass),
        .pd_last        (pd_last),
        .pd_error       (pd_error),
        .pd_stream      (pd_stream),
        .rd_valid       (rd_valid),
        .rd_data        (rd_data),
        .filt_valid     (filt_valid),
        .step_valid     (step_valid),
        .step_samples   (step_samples),
        .step_index     (step_index),
        .step_chroma    (step_chroma),
        .step_wide      (step_wide),
        .step_fx        (step_fx),
        .step_fy        (step_fy),
        .step_emit      (step_emit),
        .step_end       (step_end),
        .step_pass      (step_pass),
        .step_last      (step_last),
        .step_error     (step_error),
        .step_stream    (step_stream)
    );

    // Interpolator
    logic        beat_valid;
    logic [63:0] beat_data;
    logic [1:0]  beat_pass;
    logic        beat_end;
    logic        beat_last;
    logic        beat_error;
    logic        beat_stream;

    fmc_interp #(
        .LANES (LANES)
    ) u_interp (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (gate_open),
        .step_valid   (step_valid),
        .step_samples (step_samples),
        .step_index   (step_index),
        .step_chroma  (step_chroma),
        .step_wide    (step_wide),
        .step_fx      (step_fx),
        .step_fy      (step_fy),
        .step_emit    (step_emit),
        .step_end     (step_end),
        .step_pass    (step_pass),
        .step_last    (step_last),
        .step_error   (step_error),
        .step_stream  (step_stream),
        .beat_valid   (beat_valid),
        .beat_data    (beat_data),
        .beat_pass    (beat_pass),
        .beat_end     (beat_end),
        .beat_last    (beat_last),
        .beat_error   (beat_error),
        .beat_stream  (beat_stream)
    );

    // Averager and prediction output
    fmc_avg u_avg (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (gate_open),
        .beat_valid  (beat_valid),
        .beat_data   (beat_data),
        .beat_pass   (beat_pass),
        .beat_end    (beat_end),
        .beat_last   (beat_last),
        .beat_error  (beat_error),
        .beat_stream (beat_stream),
        .pred_valid  (pred_valid),
        .pred_ready  (pred_ready),
        .pred_data   (pred_data),
        .pred_last   (pred_last),
        .pred_stream (pred_stream),
        .pred_error  (pred_error),
        .pix_credit  (pix_credit)
    );

    // The planner, vector unit and cache must all be empty before a picture
    // start may invalidate the cache.
    assign pipe_idle = vec_idle & plan_idle & cache_idle;

    // Hit latency: the data macro registers the lookup address (E1), and the
    // word reaches the filter input register (E4) three cycles later, so a
    // hit takes four cycles. The check waits until the core reset has been
    // high over the whole lookback, since a reset drops lookups in flight.
    logic [1:0] hit_settled;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            hit_settled <= 2'd0;
        end else if (hit_settled != 2'd3) begin
            hit_settled <= hit_settled + 2'd1;
        end
    end

    hit_latency : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
        hit_settled == 2'd3 |-> filt_valid == $past(rd_issue, 3));

endmodule
